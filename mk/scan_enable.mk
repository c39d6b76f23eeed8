# Arrival of scan_enable and the tester's rules for it

# This file is read before mk/timing.mk, so the names that it takes from there are expanded only in recipes.
SCAN_ENABLE_DIR = $(TIMING_DIR)/scan_enable
SCAN_ENABLE_NEGATIVE = $(SCAN_ENABLE_DIR)/negative

# Scan-enable pins of flops below which the partitions count as missing
SCAN_ENABLE_MIN_FLOPS := 16000

# Tester rules in ns at the pins: scan_enable rises this long before the first shift pulse, stays high this long
# after the last one, and falls one clk period before the capture pulse
SCAN_ENABLE_LEAD := 10.0
SCAN_ENABLE_HOLD := 5.0
SCAN_ENABLE_CAPTURE_LEAD := 8.33

scan_enable_settings = SCAN_ENABLE_MIN_FLOPS=$(SCAN_ENABLE_MIN_FLOPS) SCAN_ENABLE_PARTITIONS="$(TIMING_BLOCKS)" \
  SCAN_ENABLE_LEAD=$(SCAN_ENABLE_LEAD) SCAN_ENABLE_HOLD=$(SCAN_ENABLE_HOLD) \
  SCAN_ENABLE_CAPTURE_LEAD=$(SCAN_ENABLE_CAPTURE_LEAD)

scan_enable_head := kind  class          loads    rise    fall  latest    before   after capture  latest pin \
  (rules: need, limit, margin, verdict, load)

.PHONY: scan-enable-arrival scan-enable-arrival-negative

# Check that the snapshot holds the files of the slow corner
scan_enable_snapshot = for file in $(timing_inputs) $(call timing_spefs,slow); do \
  [ -f $$file ] || { echo "$(1): no $$file, run make timing-snapshot first"; exit 1; }; done

scan-enable-arrival:
	@$(call scan_enable_snapshot,scan-enable-arrival)
	@rm -f $(SCAN_ENABLE_DIR)/shift_slow.summary
	$(call timing_session,scan_enable_arrival,shift,slow,$(SCAN_ENABLE_DIR)/shift_slow,$(scan_enable_settings))
	$(call timing_judge,scan-enable-arrival,$(scan_enable_head),$(SCAN_ENABLE_DIR)/shift_slow.summary)

# Time the top with empty partitions, whose loads are then missing, and expect the refusal
scan-enable-arrival-negative:
	@$(call scan_enable_snapshot,scan-enable-arrival-negative)
	@rm -rf $(SCAN_ENABLE_NEGATIVE) && mkdir -p $(SCAN_ENABLE_NEGATIVE)
	@awk '/^ *wire / { exit } { print } END { print "endmodule" }' $(TIMING_SNAPSHOT)/port_partition/final.v \
	  > $(SCAN_ENABLE_NEGATIVE)/port_partition_box.v
	@echo "scan-enable-arrival-negative: partitions as black boxes"
	@if ( $(call timing_command,scan_enable_arrival,shift,slow,$(SCAN_ENABLE_NEGATIVE)/black_box,\
	  $(scan_enable_settings) TIMING_BLOCK_NETLIST=$(SCAN_ENABLE_NEGATIVE)/port_partition_box.v \
	  TIMING_BLOCK_INSTANCES=) ) > /dev/null 2>&1; then \
	  echo "scan-enable-arrival-negative: the black boxes were not refused"; exit 1; fi
	@grep -h "^scan_enable_arrival: FAIL: .* scan-enable pins of flops found" $(SCAN_ENABLE_NEGATIVE)/black_box.log || \
	  { tail -5 $(SCAN_ENABLE_NEGATIVE)/black_box.log; \
	  echo "scan-enable-arrival-negative: refused, but not for the missing loads"; exit 1; }
	@echo "scan-enable-arrival-negative: black boxes refused"

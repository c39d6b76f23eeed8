# Clock arrival and slack of each flop, for balancing the top's clock

.PHONY: clock-leaves

# Arrival, branch and slack of every clk flop, in a mode and corner each: clock_leaves_rule MODE CORNER
define clock_leaves_rule
$(TIMING_DIR)/leaves/$(1)_$(2).flops: scripts/clock_leaves.tcl $(TIMING_SCRIPTS) $(timing_inputs) $(call timing_spefs,$(2))
	$$(call timing_session,clock_leaves,$(1),$(2),$(TIMING_DIR)/leaves/$(1)_$(2),TIMING_CLOCKS=clk)
endef
CLOCK_LEAVES_RUNS := func_slow func_fast capture_slow capture_fast
$(foreach run,$(CLOCK_LEAVES_RUNS),$(eval $(call clock_leaves_rule,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))

clock-leaves: $(CLOCK_LEAVES_RUNS:%=$(TIMING_DIR)/leaves/%.flops)

# Netlist equivalence

# Equivalence of two routed netlists of one level, register by register, with the partitions and SRAMs compared at
# their pins by their timing views. The inputs lie one folder below the run's folder.
# run_equiv_netlists FOLDER GOLDEN CANDIDATE TOP LIBS CLOCKS
define run_equiv_netlists
@rm -rf $(1) && mkdir -p $(1)/in
@cp $(2) $(1)/in/golden.v && cp $(3) $(1)/in/candidate.v
@cd -P $(1) && $(EQUIV) in/golden.v in/candidate.v --top $(4) $(foreach lib,$(5),--lib $(abspath $(lib))) \
  --paired $(foreach clock,$(6),--clock $(clock)) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) \
  --report report.txt > equiv.log 2>&1; status=$$?; grep -E "^[A-Z-]+ \(mode" equiv.log \
  || tail -5 equiv.log; exit $$status
endef

# The project's own checks beside signoff: scan shift, reset, survivor loop, the final layout targets and the
# clock trees

FLOW_BUILD ?= build/flow
CHECKS_BUILD ?= build/checks
# Optional CPU pinning, for example PIN="taskset -c 10-11"
PIN ?=
# The build folder, chain table and design description checked (the ECO's checks point them at its own)
CHECK_FLOW ?= $(FLOW_BUILD)
CHECK_NETLIST := $(CHECK_FLOW)/views/pscch_dec.v
CHECK_CHAINS ?= $(CHECK_FLOW)/6_stitch.chains.tsv
CHECK_DESIGN ?= design.json

.PHONY: scan-sim reset-sim survivor-loop check-final check-clocks project-checks

scan-sim: $(CHECK_NETLIST) $(CHECK_CHAINS)
	$(PIN) tclsh scripts/scan_shift_sim.tcl $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECKS_BUILD)/scan_sim

reset-sim: $(CHECK_NETLIST)
	CHECK_DESIGN=$(CHECK_DESIGN) $(PIN) tclsh scripts/reset_sim.tcl $(CHECK_NETLIST) $(CHECKS_BUILD)/reset_sim

survivor-loop:
	CHECK_DESIGN=$(CHECK_DESIGN) $(PIN) tclsh scripts/survivor_loop.tcl $(CHECKS_BUILD)/survivor_loop

# The SPEF of the views is read when it exists, otherwise the register-file path is an estimate
check-final: $(CHECK_FLOW)/9_final.odb
	FLOW_BUILD=$(CHECK_FLOW) CHECK_OUT=$(CHECKS_BUILD)/final $(PIN) openroad -no_init -no_splash -exit \
		scripts/check_final.tcl

# Clock arrival over every register and SRAM, and the crossings between clk and cfg_clk, one session a corner
check-clocks: $(CHECK_FLOW)/9_final.odb
	@status=0; \
	for corner in SS FF; do \
	  FLOW_BUILD=$(CHECK_FLOW) CORNER=$$corner $(PIN) openroad -no_init -no_splash -exit scripts/check_clocks.tcl || status=1; \
	done; \
	exit $$status

# Every check line counts. A target that fails without a FAIL line, or prints no check at all, counts as one
# failure. CHECK_TARGETS names the targets (the 1 GHz grade runs its own timing checks in place of the last two).
CHECK_TARGETS ?= scan-sim reset-sim survivor-loop check-final check-clocks
project-checks:
	@mkdir -p $(CHECKS_BUILD); \
	passed=0; \
	failed=0; \
	for target in $(CHECK_TARGETS); do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory $$target 2>&1 | tee $(CHECKS_BUILD)/$$target.log; \
	  status=$${PIPESTATUS[0]}; \
	  target_passed=$$(grep -c '^check [a-z_]*: PASS' $(CHECKS_BUILD)/$$target.log); \
	  target_failed=$$(grep -c '^check [a-z_]*: FAIL' $(CHECKS_BUILD)/$$target.log); \
	  if [ $$target_failed -eq 0 ] && { [ $$status -ne 0 ] || [ $$target_passed -eq 0 ]; }; then \
	    target_failed=1; \
	  fi; \
	  passed=$$((passed + target_passed)); \
	  failed=$$((failed + target_failed)); \
	done; \
	echo "project checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

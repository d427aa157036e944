# The project's own checks, and each one's run on a bad input, which must fail

FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR := $(BUILD)/checks
CHECK_OPENROAD := PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -exit -no_init -no_splash -threads 4
CHECK_STA := PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) sta -no_init -exit -threads 4

# Routed databases of both levels, judged by the cell, scan and bump checks. The top is the one that
# ECO 1 makes from the top's routed database.
FINAL_SLICE_ODB ?= $(BUILD)/l3_slice/6_final.odb
FINAL_QUADRANT_ODB ?= $(BUILD)/l3_quadrant_eco1/6_final.odb
CHECK_DATABASES ?= $(FINAL_SLICE_ODB) $(FINAL_QUADRANT_ODB)

# The clock and flat checks read the netlists and extracted SPEFs of each level's whole signoff run.
# A database gives only placement estimates, so the clock check reads one only for its bad input.
FLAT_SLICE_OUT ?= $(BUILD)/signoff/l3_slice
FLAT_QUADRANT_OUT ?= $(BUILD)/signoff/l3_quadrant_eco1
RELEASED_QUADRANT_OUT ?= $(BUILD)/signoff/l3_quadrant
CLOCK_SLICE_ODB ?= $(FINAL_SLICE_ODB)

# A bad input passes when its check fails and says why: the command's output must match the pattern.
# Arguments: name, pattern, command.
expect_failure = mkdir -p $(CHECKS_DIR); \
  if $(3) > $(CHECKS_DIR)/$(1).bad.log 2>&1; then \
    echo "$(1): the bad input passed (log $(CHECKS_DIR)/$(1).bad.log)"; exit 1; \
  elif ! grep -q -E '$(2)' $(CHECKS_DIR)/$(1).bad.log; then \
    echo "$(1): the bad input failed for another reason (log $(CHECKS_DIR)/$(1).bad.log)"; exit 1; \
  else \
    grep -E '$(2)' $(CHECKS_DIR)/$(1).bad.log | head -3; echo "$(1): bad input failed as it must"; \
  fi

CHECKS := check-four-state check-scan-shift check-slvt check-hold-buffers check-clock-skew check-flat-timing \
  check-bumps

.PHONY: checks checks-bad $(CHECKS) check-clock-skew-slice
checks: $(CHECKS)

check-four-state:
	scripts/four_state.sh

check-scan-shift:
	SLICE_ODB=$(FINAL_SLICE_ODB) QUADRANT_ODB=$(FINAL_QUADRANT_ODB) scripts/scan_shift.sh all

# One log for each database, named after its level's build folder
check-slvt:
	@mkdir -p $(CHECKS_DIR); failed=0; \
	for database in $(CHECK_DATABASES); do \
	  log=$(CHECKS_DIR)/slvt_share.$$(basename $$(dirname $$database)).log; \
	  CHECK_ODB=$$database $(CHECK_OPENROAD) scripts/slvt_share.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(slvt_share|SLVT)' $$log || tail -5 $$log; \
	done; \
	exit $$failed

check-hold-buffers:
	@mkdir -p $(CHECKS_DIR); failed=0; \
	for database in $(CHECK_DATABASES); do \
	  log=$(CHECKS_DIR)/hold_buffers.$$(basename $$(dirname $$database)).log; \
	  CHECK_ODB=$$database $(CHECK_OPENROAD) scripts/hold_buffers.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(hold_buffers|HOLD)' $$log || tail -5 $$log; \
	done; \
	exit $$failed

# One session a corner, both side by side. The limits are the SS targets, and FF is reported for
# integration.
check-clock-skew check-clock-skew-slice: check-clock-%:
	@mkdir -p $(CHECKS_DIR); rm -f $(CHECKS_DIR)/clock_$*.*.log $(CHECKS_DIR)/clock_$*.*.failed; \
	for corner in SS FF; do \
	  CLOCK_SCOPE=$(if $(filter skew-slice,$*),slice,quadrant) CLOCK_CORNER=$$corner \
	    SLICE_NETLIST=$(FLAT_SLICE_OUT)/layout/final.v SLICE_SPEF=$(FLAT_SLICE_OUT)/parasitics/$$corner.spef \
	    QUADRANT_NETLIST=$(FLAT_QUADRANT_OUT)/layout/final.v QUADRANT_SPEF=$(FLAT_QUADRANT_OUT)/parasitics/$$corner.spef \
	    $(CHECK_STA) scripts/clock_skew.tcl > $(CHECKS_DIR)/clock_$*.$$corner.log 2>&1 \
	    || touch $(CHECKS_DIR)/clock_$*.$$corner.failed & \
	done; \
	wait; failed=0; \
	for corner in SS FF; do \
	  log=$(CHECKS_DIR)/clock_$*.$$corner.log; \
	  grep -E '^(flat|clock_skew|CLOCK)' $$log || tail -5 $$log; \
	  if [ -e $(CHECKS_DIR)/clock_$*.$$corner.failed ]; then failed=1; fi; \
	done; \
	exit $$failed

# One session for each mode and corner, all four side by side
check-flat-timing:
	@mkdir -p $(CHECKS_DIR); rm -f $(CHECKS_DIR)/flat_timing_*.log $(CHECKS_DIR)/flat_timing_*.failed; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      SLICE_NETLIST=$(FLAT_SLICE_OUT)/layout/final.v SLICE_SPEF=$(FLAT_SLICE_OUT)/parasitics/$$corner.spef \
	      QUADRANT_NETLIST=$(FLAT_QUADRANT_OUT)/layout/final.v \
	      QUADRANT_SPEF=$(FLAT_QUADRANT_OUT)/parasitics/$$corner.spef \
	      $(CHECK_STA) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing_$${mode}_$${corner}.log 2>&1 \
	      || touch $(CHECKS_DIR)/flat_timing_$${mode}_$${corner}.failed & \
	  done; \
	done; \
	wait; failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(CHECKS_DIR)/flat_timing_$${mode}_$${corner}.log; \
	    grep -E '^(flat|FLAT)' $$log || tail -5 $$log; \
	    if [ -e $(CHECKS_DIR)/flat_timing_$${mode}_$${corner}.failed ]; then failed=1; fi; \
	  done; \
	done; \
	exit $$failed

# The bumps' feed points must lie on M9 straps of their own rail in the routed top.
check-bumps:
	@mkdir -p $(CHECKS_DIR); \
	BUMP_CHECK=1 BUMP_ODB=$(FINAL_QUADRANT_ODB) BUMP_TOML=signoff/l3_quadrant.bumps.toml \
	  $(CHECK_OPENROAD) scripts/bump_sources.tcl > $(CHECKS_DIR)/bump_sources.log 2>&1; status=$$?; \
	grep -E '^(bump_sources|BUMP)' $(CHECKS_DIR)/bump_sources.log || tail -5 $(CHECKS_DIR)/bump_sources.log; \
	exit $$status

# Bad inputs
.PHONY: check-four-state-bad check-scan-shift-bad check-slvt-bad check-hold-buffers-bad \
  check-clock-skew-bad check-flat-timing-bad check-floorplan-bad check-bumps-bad check-port-budgets-bad \
  check-port-budget-table-bad check-port-budget-misses-bad check-lef-pins-bad
checks-bad: check-four-state-bad check-scan-shift-bad check-slvt-bad check-hold-buffers-bad \
  check-clock-skew-bad check-flat-timing-bad check-floorplan-bad check-bumps-bad check-port-budgets-bad \
  check-port-budget-table-bad check-port-budget-misses-bad check-lef-pins-bad

check-floorplan-bad:
	@$(call expect_failure,check_floorplan,^FAIL +data SRAM 1 .*orientation,CHECK_CASE=tests/cases/floorplan_sram_flipped.tcl \
	  SLICE_BUILD=$(abspath $(BUILD)/l3_slice) $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

check-four-state-bad:
	@$(call expect_failure,four_state,^UNKNOWN reg_ack,scripts/four_state.sh --patch tests/cases/four_state_reg_ack_unreset.patch)

check-scan-shift-bad:
	@$(call expect_failure,scan_shift,CHAIN 3 length -1 FAIL: output unknown,scripts/scan_shift.sh slice --case tests/cases/scan_chain_cut.tcl)

check-slvt-bad:
	@$(call expect_failure,slvt_share,^SLVT SHARE FAIL,CHECK_ODB=$(word 1,$(CHECK_DATABASES)) \
	  CHECK_CASE=tests/cases/slvt_all_rvt_swapped.tcl $(CHECK_OPENROAD) scripts/slvt_share.tcl)

check-hold-buffers-bad:
	@$(call expect_failure,hold_buffers,^HOLD BUFFERS FAIL,CHECK_ODB=$(word 1,$(CHECK_DATABASES)) \
	  CHECK_CASE=tests/cases/hold_buffers_added.tcl $(CHECK_OPENROAD) scripts/hold_buffers.tcl)

check-clock-skew-bad:
	@$(call expect_failure,clock_skew,latest .* at u_data_array.g_sram.*u_macro/clk,CLOCK_SCOPE=slice \
	  SLICE_ODB=$(CLOCK_SLICE_ODB) SLICE_CASE=tests/cases/clock_sram_detour.tcl $(CHECK_STA) scripts/clock_skew.tcl)

# The slice's parasitics are a SPEF that holds its clock net alone, so the slices are left unannotated.
check-flat-timing-bad:
	@$(call expect_failure,flat_timing,drivers without parasitics \([1-9][0-9]* with loads\),FLAT_MODE=func FLAT_CORNER=SS \
	  SLICE_NETLIST=$(FLAT_SLICE_OUT)/layout/final.v SLICE_SPEF=tests/cases/flat_slice_clock_only.spef \
	  QUADRANT_NETLIST=$(FLAT_QUADRANT_OUT)/layout/final.v QUADRANT_SPEF=$(FLAT_QUADRANT_OUT)/parasitics/SS.spef \
	  $(CHECK_STA) scripts/flat_timing.tcl)

# The two rails' lists swap names, so every point lies on the other rail's strap.
# Cells of each routed database by kind (a report for the run records, not a check)
.PHONY: cell-kinds
cell-kinds:
	@mkdir -p $(CHECKS_DIR); failed=0; \
	for database in $(CHECK_DATABASES); do \
	  log=$(CHECKS_DIR)/cell_kinds.$$(basename $$(dirname $$database)).log; \
	  CHECK_ODB=$$database $(CHECK_OPENROAD) scripts/cell_kinds.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(cell_kinds|CELL)' $$log || tail -5 $$log; \
	done; \
	exit $$failed

check-bumps-bad:
	@mkdir -p $(CHECKS_DIR); \
	sed -e 's/^sources\.VDD /sources.SWAP /' -e 's/^sources\.VSS /sources.VDD /' -e 's/^sources\.SWAP /sources.VSS /' \
	  signoff/l3_quadrant.bumps.toml > $(CHECKS_DIR)/bumps_swapped.toml
	@$(call expect_failure,bump_sources,^bump_sources: [0-9]+ VDD and [0-9]+ VSS points .* [1-9][0-9]* off their straps,BUMP_CHECK=1 \
	  BUMP_ODB=$(FINAL_QUADRANT_ODB) BUMP_TOML=$(CHECKS_DIR)/bumps_swapped.toml $(CHECK_OPENROAD) scripts/bump_sources.tcl)

# The port budget measurement on the same clock-only slice parasitics must stop before it writes a figure.
check-port-budgets-bad:
	@$(call expect_failure,port_budgets,drivers without parasitics \([1-9][0-9]* with loads\),BUDGET_STEP=slice \
	  BUDGET_MODE=func BUDGET_CORNER=SS BUDGET_DIR=$(abspath $(CHECKS_DIR))/port_budgets \
	  SLICE_NETLIST=$(FLAT_SLICE_OUT)/layout/final.v SLICE_SPEF=tests/cases/flat_slice_clock_only.spef \
	  $(CHECK_STA) scripts/port_budgets.tcl)

# A slice view's latency file from before the port group lines must stop the table before it reads
# any measurement.
check-port-budget-table-bad:
	@$(call expect_failure,port_budget_table,^port_budgets: .*has no line for port group,BUDGET_STEP=table \
	  BUDGET_DIR=$(abspath $(CHECKS_DIR))/port_budget_table BUDGET_RUN=tests/cases \
	  BUDGET_INCLUDE=flow/l3_slice/port_budgets.tcl BUDGET_TABLE=$(abspath $(CHECKS_DIR))/port_budget_table/table.rst \
	  BUDGET_LATENCY_SS=tests/cases/slice_latency_without_groups.latency \
	  BUDGET_LATENCY_FF=tests/cases/slice_latency_without_groups.latency $(CHECK_STA) scripts/port_budgets.tcl)

# The top as its own flow builds it, before ECO 1, missed some budgets on every build so far: its
# table must fail on them.
check-port-budget-misses-bad:
	@$(call expect_failure,port_budget_misses,^PORT BUDGETS FAIL: [0-9]+ of [0-9]+ copy figures beyond,$(MAKE) --no-print-directory \
	  port-budget-table BUDGET_TABLE_DIR=$(abspath $(CHECKS_DIR))/port_budget_misses FLAT_QUADRANT_OUT=$(RELEASED_QUADRANT_OUT))

# The abstract's pin check on a LEF with one signal pin moved to the east edge
check-lef-pins-bad:
	@$(call expect_failure,lef_pins,^lef_pins: off the south edge: ring_tx_credit,tclsh scripts/lef_pins.tcl \
	  tests/cases/lef_pin_off_edge.lef l3_quadrant south)

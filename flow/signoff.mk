# Sign-off of both levels and of the top's ECO from a clean checkout, and the hand-off views

# signoff's parallel jobs: the slice's whole run goes beside the top's flow (at most 8 router threads),
# the released top's whole run beside the ECO's flow, and the ECO'd top's whole run alone.
SIGNOFF_SLICE_JOBS := 6
SIGNOFF_RELEASED_JOBS := 8
SIGNOFF_QUADRANT_JOBS := 12
SIGNOFF_STEPS_DIR := $(BUILD)/signoff/steps
SIGNOFF_SLICE_VIEWS := $(BUILD)/l3_slice/views

# Steps in order. Each one runs even when an earlier one failed, and the last line counts them. A step
# after the colon in the pairs below starts with the one before it and runs beside it. The ECO needs the
# slice's whole run, which ends within the top's flow. The checks that read only databases go beside
# the ECO'd top's whole run, and those that read its netlist and extraction come after it, side by side.
SIGNOFF_STEPS := signoff-slice-flow signoff-quadrant-flow signoff-slice-run signoff-eco1-flow signoff-quadrant-run \
  signoff-eco1-run check-four-state check-scan-shift check-slvt check-hold-buffers check-bumps \
  port-budget-table-released check-flat-timing check-clock-skew port-budget-table
SIGNOFF_BESIDE := signoff-quadrant-flow:signoff-slice-run signoff-eco1-flow:signoff-quadrant-run \
  signoff-eco1-run:check-four-state signoff-eco1-run:check-scan-shift signoff-eco1-run:check-slvt \
  signoff-eco1-run:check-hold-buffers signoff-eco1-run:check-bumps signoff-eco1-run:port-budget-table-released \
  check-flat-timing:check-clock-skew check-flat-timing:port-budget-table

.PHONY: signoff $(filter signoff-%,$(SIGNOFF_STEPS))
signoff:
	@rm -rf $(SIGNOFF_STEPS_DIR); mkdir -p $(SIGNOFF_STEPS_DIR); start=$$SECONDS; \
	run_step() { \
	  local begin=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$1 > $(SIGNOFF_STEPS_DIR)/$$1.log 2>&1; then \
	    echo "passed $$((SECONDS - begin))" > $(SIGNOFF_STEPS_DIR)/$$1.result; \
	  else \
	    echo "FAILED $$((SECONDS - begin))" > $(SIGNOFF_STEPS_DIR)/$$1.result; \
	  fi; \
	}; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -e $(SIGNOFF_STEPS_DIR)/$$step.started ]; then continue; fi; \
	  touch $(SIGNOFF_STEPS_DIR)/$$step.started; \
	  for pair in $(SIGNOFF_BESIDE); do \
	    beside=$${pair#*:}; \
	    if [ "$${pair%%:*}" = "$$step" ] && [ ! -e $(SIGNOFF_STEPS_DIR)/$$beside.started ]; then \
	      touch $(SIGNOFF_STEPS_DIR)/$$beside.started; run_step $$beside & \
	    fi; \
	  done; \
	  run_step $$step; \
	  wait; \
	done; \
	passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  read verdict seconds < $(SIGNOFF_STEPS_DIR)/$$step.result || verdict=FAILED; \
	  last=$$(grep -v -E '^make(\[[0-9]+\])?: \*\*\* \[.*\] Error [0-9]+$$' $(SIGNOFF_STEPS_DIR)/$$step.log | tail -n 1); \
	  printf 'signoff: %-26s %-6s in %6s s  %s\n' $$step $$verdict "$$seconds" "$$last"; \
	  if [ "$$verdict" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: $$((SECONDS - start)) s in all, logs in $(SIGNOFF_STEPS_DIR)"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Flow of each level, to GDS and its views
signoff-slice-flow:
	$(MAKE) --no-print-directory slice-views

signoff-quadrant-flow:
	$(MAKE) --no-print-directory quadrant-views

signoff-eco1-flow:
	$(MAKE) --no-print-directory quadrant-eco1-views

# Whole runs, slice first. A level counts as signed off only with SIGNOFF PASS, so an open item fails
# the step here although signoff itself exits with 0.
signoff-slice-run:
	mkdir -p $(SIGNOFF_STEPS_DIR)
	set -o pipefail; signoff run -j $(SIGNOFF_SLICE_JOBS) --out $(FLAT_SLICE_OUT) signoff/l3_slice.toml \
	  | tee $(SIGNOFF_STEPS_DIR)/l3_slice.run.log
	tail -n 1 $(SIGNOFF_STEPS_DIR)/l3_slice.run.log | grep -q '^SIGNOFF PASS l3_slice:'

# The top is judged against the routed slice's views, which the top's flow must also have used. The
# released top is judged as its flow builds it, and the ECO'd top with its frozen check.
signoff-quadrant-run:
	mkdir -p $(SIGNOFF_STEPS_DIR)
	set -o pipefail; signoff run -j $(SIGNOFF_RELEASED_JOBS) --out $(RELEASED_QUADRANT_OUT) -D slice_views=$(SIGNOFF_SLICE_VIEWS) \
	  signoff/l3_quadrant.toml | tee $(SIGNOFF_STEPS_DIR)/l3_quadrant.run.log
	tail -n 1 $(SIGNOFF_STEPS_DIR)/l3_quadrant.run.log | grep -q '^SIGNOFF PASS l3_quadrant:'

signoff-eco1-run:
	mkdir -p $(SIGNOFF_STEPS_DIR)
	set -o pipefail; signoff run -j $(SIGNOFF_QUADRANT_JOBS) --out $(FLAT_QUADRANT_OUT) -D slice_views=$(SIGNOFF_SLICE_VIEWS) \
	  signoff/l3_quadrant_eco1.toml | tee $(SIGNOFF_STEPS_DIR)/l3_quadrant_eco1.run.log
	tail -n 1 $(SIGNOFF_STEPS_DIR)/l3_quadrant_eco1.run.log | grep -q '^SIGNOFF PASS l3_quadrant_eco1:'

# Bump feed points for the top's drop analysis, from its power grid
BUMP_ODB ?= $(FINAL_QUADRANT_ODB)

.PHONY: quadrant-bumps
quadrant-bumps:
	BUMP_ODB=$(BUMP_ODB) BUMP_TOML=signoff/l3_quadrant.bumps.toml $(CHECK_OPENROAD) scripts/bump_sources.tcl

# Slice port budgets from both whole runs' netlists and extractions, written to
# flow/l3_slice/port_budgets.tcl. Each mode and corner of the slice alone and of the flat quadrant
# takes a session of its own, and the derivation comes last.
BUDGET_DIR := $(abspath $(BUILD))/port_budgets
BUDGET_RUN ?= $(FLAT_QUADRANT_OUT) flat with $(FLAT_SLICE_OUT)

# One slice and one flat session for each mode and corner. Arguments: folder, modes.
measure_budgets = mkdir -p $(1); \
	for mode in $(2); do \
	  for corner in SS FF; do \
	    for step in slice flat; do \
	      log=$(1)/$${step}_$${mode}_$${corner}.log; \
	      BUDGET_STEP=$$step BUDGET_MODE=$$mode BUDGET_CORNER=$$corner BUDGET_DIR=$(1) \
	        SLICE_NETLIST=$(FLAT_SLICE_OUT)/layout/final.v SLICE_SPEF=$(FLAT_SLICE_OUT)/parasitics/$$corner.spef \
	        QUADRANT_NETLIST=$(FLAT_QUADRANT_OUT)/layout/final.v \
	        QUADRANT_SPEF=$(FLAT_QUADRANT_OUT)/parasitics/$$corner.spef \
	        $(CHECK_STA) scripts/port_budgets.tcl > $$log 2>&1; status=$$?; \
	      grep -E '^port_budgets' $$log | tail -n 1; \
	      if [ $$status -ne 0 ]; then tail -n 3 $$log; exit 1; fi; \
	    done; \
	  done; \
	done

.PHONY: port-budgets
port-budgets:
	@$(call measure_budgets,$(BUDGET_DIR),func shift); \
	BUDGET_STEP=derive BUDGET_DIR=$(BUDGET_DIR) BUDGET_RUN="$(BUDGET_RUN)" \
	  BUDGET_INCLUDE=flow/l3_slice/port_budgets.tcl $(CHECK_STA) scripts/port_budgets.tcl

# Table of the slice port budgets for the hand-off, and its check: the budgets in force, the port
# register latency from the slice's views, and each copy's outside delay and flat slack, measured on
# both whole runs' netlists and extractions in both modes at SS and FF. It fails when a copy's delay
# lies beyond its group's budget. The budgets themselves stay as they are.
BUDGET_TABLE_DIR := $(abspath $(BUILD))/port_budget_table
BUDGET_TABLE := $(BUDGET_TABLE_DIR)/l3_slice_port_budgets.rst

.PHONY: port-budget-table port-budget-table-released
port-budget-table:
	@$(call measure_budgets,$(BUDGET_TABLE_DIR),func shift); \
	BUDGET_STEP=table BUDGET_DIR=$(BUDGET_TABLE_DIR) BUDGET_RUN="$(BUDGET_RUN)" \
	  BUDGET_INCLUDE=flow/l3_slice/port_budgets.tcl BUDGET_TABLE=$(BUDGET_TABLE) \
	  BUDGET_LATENCY_SS=$(SIGNOFF_SLICE_VIEWS)/l3_slice_SS.latency BUDGET_LATENCY_FF=$(SIGNOFF_SLICE_VIEWS)/l3_slice_FF.latency \
	  $(CHECK_STA) scripts/port_budgets.tcl

# The same table of the top as its own flow builds it, which gives ECO 1's figures before. Its misses
# are figures of the record, so the step fails only when the table cannot be made.
BUDGET_RELEASED_DIR := $(abspath $(BUILD))/port_budget_table_released
port-budget-table-released:
	@mkdir -p $(BUDGET_RELEASED_DIR); \
	$(MAKE) --no-print-directory port-budget-table BUDGET_TABLE_DIR=$(BUDGET_RELEASED_DIR) \
	  FLAT_QUADRANT_OUT=$(RELEASED_QUADRANT_OUT) > $(BUDGET_RELEASED_DIR)/table.log 2>&1; status=$$?; \
	grep -E '^(port_budgets: (beyond|not judged|table)|PORT BUDGETS)' $(BUDGET_RELEASED_DIR)/table.log; \
	if [ $$status -ne 0 ] && ! grep -q -E '^PORT BUDGETS FAIL: [0-9]+ of [0-9]+ copy figures beyond' $(BUDGET_RELEASED_DIR)/table.log; then \
	  tail -n 5 $(BUDGET_RELEASED_DIR)/table.log; exit 1; \
	fi

# Hand-off views
# Netlists and SPEFs are the ones that the whole signoff runs wrote and judged. Each entry is
# source:name, and a missing source fails the target.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_l3_slice := $(BUILD)/l3_slice/6_final.gds:l3_slice.gds \
  $(SIGNOFF_SLICE_VIEWS)/l3_slice.lef:l3_slice.lef \
  $(foreach corner,SS TT FF,$(SIGNOFF_SLICE_VIEWS)/l3_slice_$(corner).lib:l3_slice_$(corner).lib) \
  $(foreach corner,SS TT FF,$(SIGNOFF_SLICE_VIEWS)/l3_slice_$(corner).latency:l3_slice_$(corner).latency) \
  $(FLAT_SLICE_OUT)/layout/final.v:l3_slice.v \
  $(foreach corner,SS TT FF,$(FLAT_SLICE_OUT)/parasitics/$(corner).spef:l3_slice_$(corner).spef) \
  $(foreach mode,func shift,flow/l3_slice/l3_slice.$(mode).sdc:l3_slice.$(mode).sdc) \
  flow/l3_slice/port_budgets.tcl:port_budgets.tcl \
  $(BUDGET_TABLE):l3_slice_port_budgets.rst
HANDOFF_l3_quadrant := $(ECO1_BUILD)/6_final.gds:l3_quadrant.gds \
  $(ECO1_BUILD)/views/l3_quadrant.lef:l3_quadrant.lef \
  $(foreach corner,SS TT FF,$(ECO1_BUILD)/views/l3_quadrant_$(corner).lib:l3_quadrant_$(corner).lib) \
  $(FLAT_QUADRANT_OUT)/layout/final.v:l3_quadrant.v \
  $(foreach corner,SS TT FF,$(FLAT_QUADRANT_OUT)/parasitics/$(corner).spef:l3_quadrant_$(corner).spef) \
  $(foreach mode,func shift,flow/l3_quadrant/l3_quadrant.$(mode).sdc:l3_quadrant.$(mode).sdc)

.PHONY: handoff
handoff:
	@failed=0; \
	$(foreach level,l3_slice l3_quadrant, \
	  rm -rf $(HANDOFF_DIR)/$(level); mkdir -p $(HANDOFF_DIR)/$(level); \
	  for entry in $(HANDOFF_$(level)); do \
	    file=$${entry%:*}; \
	    if [ -s $$file ]; then \
	      cp $$file $(HANDOFF_DIR)/$(level)/$${entry##*:}; \
	    else \
	      echo "handoff: $(level): $$file missing"; failed=1; \
	    fi; \
	  done; \
	  echo "handoff: $(level): $$(ls $(HANDOFF_DIR)/$(level) | wc -l) of $(words $(HANDOFF_$(level))) files in $(HANDOFF_DIR)/$(level)";) \
	test $$failed -eq 0

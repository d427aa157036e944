# Sign-off of both levels and of the top's ECO from a clean checkout, and the hand-off views

# signoff's parallel jobs. The slice's whole run goes beside the top's flow (at most 8 router threads);
# each whole run of the top takes most of the machine.
SIGNOFF_SLICE_JOBS := 6
SIGNOFF_RELEASED_JOBS := 12
SIGNOFF_QUADRANT_JOBS := 12
SIGNOFF_STEPS_DIR := $(BUILD)/signoff/steps
SIGNOFF_SLICE_VIEWS := $(BUILD)/l3_slice/views

# SIGNOFF_RECORD = --record renews each level's figures in runs/signoff.csv, which the check 'record'
# compares with, after a change that moves them.
SIGNOFF_RECORD ?=

# Steps in order, and what each needs (STEP:NEED,NEED). flow/run_steps.sh starts a step as soon as the
# steps that it needs have passed, beside the others, and refuses it when one of them failed; the last
# line counts them. The ECO needs the slice's whole run, and the checks that read only databases need
# the ECO's database. The rest of the order is set by memory on a machine of 47 GB: a whole run of the
# top reaches 31 GB, the ECO's detailed route 25 GB and each flat timing session 2.6 GB, so the two
# whole runs of the top and the ECO go one after another, and the flat checks (four sessions at once)
# one at a time beside the released top's whole run.
SIGNOFF_STEPS := check-four-state signoff-slice-flow signoff-quadrant-flow signoff-slice-run signoff-eco1-flow \
  signoff-eco1-run signoff-eco1-views check-scan-shift check-slvt check-hold-buffers check-bumps \
  signoff-quadrant-run check-flat-timing check-clock-skew port-budget-table port-budget-table-released
SIGNOFF_NEEDS := signoff-quadrant-flow:signoff-slice-flow signoff-slice-run:signoff-slice-flow \
  signoff-eco1-flow:signoff-quadrant-flow,signoff-slice-run signoff-eco1-run:signoff-eco1-flow \
  signoff-eco1-views:signoff-eco1-flow check-scan-shift:signoff-eco1-views check-slvt:signoff-eco1-flow \
  check-hold-buffers:check-slvt check-bumps:check-hold-buffers signoff-quadrant-run:signoff-eco1-run \
  check-flat-timing:signoff-eco1-run check-clock-skew:check-flat-timing port-budget-table:check-clock-skew \
  port-budget-table-released:signoff-quadrant-run,port-budget-table

.PHONY: signoff $(filter signoff-%,$(SIGNOFF_STEPS))
signoff:
	@MAKE="$(MAKE)" bash flow/run_steps.sh $(SIGNOFF_STEPS_DIR) "$(SIGNOFF_STEPS)" "$(SIGNOFF_NEEDS)"

# Flow of each level, to GDS and its views
signoff-slice-flow:
	$(MAKE) --no-print-directory slice-views

signoff-quadrant-flow:
	$(MAKE) --no-print-directory quadrant-views

signoff-eco1-flow:
	$(MAKE) --no-print-directory quadrant-eco1

signoff-eco1-views:
	$(MAKE) --no-print-directory quadrant-eco1-views

# Whole runs, slice first. A level counts as signed off only with SIGNOFF PASS, so an open item fails
# the step here although signoff itself exits with 0.
signoff-slice-run:
	mkdir -p $(SIGNOFF_STEPS_DIR)
	set -o pipefail; signoff run -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_RECORD) --out $(FLAT_SLICE_OUT) signoff/l3_slice.toml \
	  | tee $(SIGNOFF_STEPS_DIR)/l3_slice.run.log
	tail -n 1 $(SIGNOFF_STEPS_DIR)/l3_slice.run.log | grep -q '^SIGNOFF PASS l3_slice:'

# The top is judged against the routed slice's views, which the top's flow must also have used. The
# released top is judged as its flow builds it, and the ECO'd top with its frozen check.
signoff-quadrant-run:
	mkdir -p $(SIGNOFF_STEPS_DIR)
	set -o pipefail; signoff run -j $(SIGNOFF_RELEASED_JOBS) $(SIGNOFF_RECORD) --out $(RELEASED_QUADRANT_OUT) -D slice_views=$(SIGNOFF_SLICE_VIEWS) \
	  signoff/l3_quadrant.toml | tee $(SIGNOFF_STEPS_DIR)/l3_quadrant.run.log
	tail -n 1 $(SIGNOFF_STEPS_DIR)/l3_quadrant.run.log | grep -q '^SIGNOFF PASS l3_quadrant:'

signoff-eco1-run:
	mkdir -p $(SIGNOFF_STEPS_DIR)
	set -o pipefail; signoff run -j $(SIGNOFF_QUADRANT_JOBS) $(SIGNOFF_RECORD) --out $(FLAT_QUADRANT_OUT) -D slice_views=$(SIGNOFF_SLICE_VIEWS) \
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

# One slice and one flat session for each mode and corner. The mode and corner pairs go side by side,
# the slice's session ahead of the flat one in each, and the logs are read in order once all have ended.
# A session that failed, or never ran, fails the measurement. Arguments: folder, modes, the top's
# netlist, and its SPEF's path ahead of and after the corner's name.
measure_budgets = mkdir -p $(1); rm -f $(1)/*.failed $(1)/slice_*.log $(1)/flat_*.log; \
	for mode in $(2); do \
	  for corner in SS FF; do \
	    ( for step in slice flat; do \
	        BUDGET_STEP=$$step BUDGET_MODE=$$mode BUDGET_CORNER=$$corner BUDGET_DIR=$(1) \
	          SLICE_NETLIST=$(FLAT_SLICE_OUT)/layout/final.v SLICE_SPEF=$(FLAT_SLICE_OUT)/parasitics/$$corner.spef \
	          QUADRANT_NETLIST=$(3) QUADRANT_SPEF=$(4)$$corner$(5) \
	          $(CHECK_STA) scripts/port_budgets.tcl > $(1)/$${step}_$${mode}_$${corner}.log 2>&1 \
	          || { touch $(1)/$${step}_$${mode}_$${corner}.failed; exit 1; }; \
	      done ) & \
	  done; \
	done; \
	wait; failed=0; \
	for mode in $(2); do \
	  for corner in SS FF; do \
	    for step in slice flat; do \
	      log=$(1)/$${step}_$${mode}_$${corner}.log; \
	      if [ ! -e $$log ]; then echo "port_budgets: $$step $$mode $$corner: not run"; failed=1; continue; fi; \
	      grep -E "^port_budgets" $$log | tail -n 1; \
	      if [ -e $(1)/$${step}_$${mode}_$${corner}.failed ]; then tail -n 3 $$log; failed=1; fi; \
	    done; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi

.PHONY: port-budgets
port-budgets:
	@$(call measure_budgets,$(BUDGET_DIR),func shift,$(FLAT_QUADRANT_OUT)/layout/final.v,$(FLAT_QUADRANT_OUT)/parasitics/,.spef); \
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
	@$(call measure_budgets,$(BUDGET_TABLE_DIR),func shift,$(FLAT_QUADRANT_OUT)/layout/final.v,$(FLAT_QUADRANT_OUT)/parasitics/,.spef); \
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

# ==== l3_quadrant ECO 1: slice boundary timing on the routed top ================================
# The ECO starts from the top's routed database as the top's flow builds it, and has its own build
# folder, final database, GDS, picture and views. Its stages rerun when their inputs' content changes,
# like the top's.

ECO1_BUILD := $(BUILD)/l3_quadrant_eco1
ECO1_STAGE := STAGE_LOGS=$(ECO1_BUILD)/logs $(QUAD_STAGE)
ECO1_MEASURED := $(abspath $(ECO1_BUILD))/released
ECO1_WITH := env ECO_BUILD=$(ECO1_BUILD) ECO_BUDGET_DIR=$(ECO1_MEASURED) $(QUAD_WITH_VIEWS)

.PHONY: quadrant-eco1-measure quadrant-eco1 quadrant-eco1-views

# The port budget measurement of the top as its flow built it, timed flat with the slice's whole run
# in both modes, as the port budget table measures it (the four mode and corner pairs side by side).
# The ECO takes each pin's lack from it.
quadrant-eco1-measure: quadrant-final
	$(ECO1_STAGE) eco1_measure $(ECO1_MEASURED)/flat_shift_FF.tcl $(FLAT_SLICE_OUT)/layout/final.v \
	  $(FLAT_SLICE_OUT)/parasitics/SS.spef $(FLAT_SLICE_OUT)/parasitics/FF.spef $(QUAD_BUILD)/6_final.v \
	  $(QUAD_BUILD)/6_final_SS.spef $(QUAD_BUILD)/6_final_FF.spef scripts/port_budgets.tcl scripts/flat_design.tcl \
	  $(QUAD_SDC) flow/l3_slice/l3_slice.func.sdc flow/l3_slice/l3_slice.shift.sdc flow/l3_slice/port_budgets.tcl -- \
	  bash -c '$(call measure_budgets,$(ECO1_MEASURED),func shift,$(QUAD_BUILD)/6_final.v,$(QUAD_BUILD)/6_final_,.spef)'

# Detailed routing of the changed nets takes the top's router threads, and the count stays out of
# the stage's key.
quadrant-eco1: export ROUTE_THREADS = $(QUAD_ROUTE_THREADS)
quadrant-eco1: quadrant-eco1-measure
	$(ECO1_STAGE) eco1_extract $(ECO1_BUILD)/start.spef $(QUAD_BUILD)/6_final.odb eco/extract.tcl -- \
	  $(ECO1_WITH) $(QUAD_OPENROAD) eco/extract.tcl
	$(ECO1_STAGE) eco1 $(ECO1_BUILD)/6_final.odb $(QUAD_BUILD)/6_final.odb $(ECO1_BUILD)/start.spef \
	  $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO1_MEASURED)/slice_$(mode)_$(corner).tcl \
	    $(ECO1_MEASURED)/flat_$(mode)_$(corner).tcl)) $(QUAD_VIEW_INPUTS) $(QUAD_LATENCY_INPUTS) \
	  $(QUAD_CLOCK) flow/common/finish.tcl flow/common/eco.tcl flow/l3_slice/port_budgets.tcl eco/boundary_timing.tcl -- \
	  $(ECO1_WITH) $(QUAD_OPENROAD) eco/boundary_timing.tcl
	$(call quadrant_gds,$(ECO1_BUILD),eco1_gds,$(ECO1_STAGE))
	$(ECO1_STAGE) eco1_picture $(ECO1_BUILD)/6_final.png $(ECO1_BUILD)/6_final.odb $(QUAD_FLOW)/layout_picture.tcl -- \
	  env $(QUAD_PICTURE_ENV) LAYOUT_DB=$(ECO1_BUILD)/6_final.odb LAYOUT_PNG=$(ECO1_BUILD)/6_final.png \
	  openroad -threads 4 -no_init -no_splash $(QUAD_FLOW)/layout_picture.tcl

# Hand-off views of the ECO'd top, by the top's own view script
quadrant-eco1-views: quadrant-eco1
	$(ECO1_STAGE) eco1_views $(ECO1_BUILD)/views/l3_quadrant.lef $(ECO1_BUILD)/6_final.odb $(QUAD_VIEW_INPUTS) \
	  $(QUAD_FLOW)/common.tcl $(QUAD_FLOW)/views.tcl eco/views.tcl $(QUAD_FLOW)/l3_quadrant.func.sdc scripts/lef_pins.tcl -- \
	  bash -c 'rm -rf $(ECO1_BUILD)/views && \
	    for corner in SS TT FF; do VIEW_CORNER=$$corner $(ECO1_WITH) $(QUAD_OPENROAD) eco/views.tcl || exit 1; done && \
	    tclsh scripts/lef_pins.tcl $(ECO1_BUILD)/views/l3_quadrant.unchecked.lef l3_quadrant south && \
	    mv $(ECO1_BUILD)/views/l3_quadrant.unchecked.lef $(ECO1_BUILD)/views/l3_quadrant.lef'

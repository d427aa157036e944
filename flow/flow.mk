# flow targets

# ---------------------------------------------------------------------------
# l3_slice: synthesis, floorplan, power grid, placement, clock tree, routing, GDS and views
# ---------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
SLICE_BUILD := $(abspath $(BUILD))/l3_slice
SLICE_FLOW := $(CURDIR)/flow/l3_slice
SLICE_RTL_DIR ?= $(CURDIR)/rtl
SLICE_THREADS := 4
SLICE_ECO ?= repair

SLICE_ORFS := $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(SLICE_FLOW)/config.mk \
  PROJECT_ROOT=$(CURDIR) \
  SLICE_RTL_DIR=$(SLICE_RTL_DIR) \
  WORK_HOME=$(SLICE_BUILD) \
  RESULTS_DIR=$(SLICE_BUILD)/synth \
  OBJECTS_DIR=$(SLICE_BUILD)/objects \
  REPORTS_DIR=$(SLICE_BUILD)/reports \
  LOG_DIR=$(SLICE_BUILD)/logs \
  NUM_CORES=$(SLICE_THREADS)

SLICE_OPENROAD := PROJECT_ROOT=$(CURDIR) SLICE_BUILD=$(SLICE_BUILD) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -exit -no_init -no_splash -threads $(SLICE_THREADS)

# The detailed router runs on 8 threads, since it takes most of the slice's flow time.
SLICE_ROUTER := PROJECT_ROOT=$(CURDIR) SLICE_BUILD=$(SLICE_BUILD) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -exit -no_init -no_splash -threads 8

# A stage runs again when the sha256 of its inputs' contents differs from the hash that its output
# was built with, whatever their dates. The stage depends on its .sha file, which make rewrites as it
# reads this file when the hash has changed. A built stage keeps its hash in a .built file, and when
# the hash returns to that one (a change that was undone) the .sha file takes the output's date.
slice_hash = $(shell sha256sum $(1) 2>&1 | sha256sum | cut -c1-64)
slice_stamp = $(shell mkdir -p $(SLICE_BUILD)/stamps; cd $(SLICE_BUILD)/stamps; \
  if echo $(2) | cmp -s - $(1).built && [ -e $(3) ]; then \
    echo $(2) | cmp -s - $(1).sha || echo $(2) > $(1).sha; touch -r $(3) $(1).sha; \
  elif ! echo $(2) | cmp -s - $(1).sha; then \
    echo $(2) > $(1).sha; \
  fi)
slice_built = cp $(SLICE_BUILD)/stamps/$(1).sha $(SLICE_BUILD)/stamps/$(1).built

SLICE_RTL := $(addprefix $(SLICE_RTL_DIR)/, l3_pkg.sv l3_slice.sv l3_slice_ingress.sv \
  l3_tag_pipe.sv l3_tracker.sv l3_resp.sv l3_alloc.sv l3_data_array.sv l3_slice_link.sv \
  l3_slice_regs.sv l3_beat_fifo.sv l3_sram_tag.sv l3_sram_data.sv l3_clock_gate.sv l3_sync.sv)
SLICE_COMMON := $(CURDIR)/flow/common/asap7.tcl $(SLICE_FLOW)/settings.tcl \
  $(SLICE_FLOW)/l3_slice.func.sdc $(SLICE_FLOW)/port_budgets.tcl

SLICE_SYNTH_SHA := $(call slice_hash,$(SLICE_RTL) $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/synth_canonicalize.tcl $(SLICE_FLOW)/l3_slice.func.sdc $(SLICE_FLOW)/port_budgets.tcl)
SLICE_FLOORPLAN_SHA := $(call slice_hash,$(SLICE_COMMON) $(CURDIR)/flow/common/scan.tcl $(SLICE_FLOW)/floorplan.tcl) $(SLICE_SYNTH_SHA)
SLICE_PDN_SHA := $(call slice_hash,$(SLICE_COMMON) $(SLICE_FLOW)/pdn.tcl) $(SLICE_FLOORPLAN_SHA)
SLICE_PLACE_SHA := $(call slice_hash,$(SLICE_COMMON) $(CURDIR)/flow/common/scan.tcl $(CURDIR)/flow/common/scan_order.tcl $(SLICE_FLOW)/place.tcl $(SLICE_FLOW)/picture.py) $(SLICE_PDN_SHA)
SLICE_CTS_SHA := $(call slice_hash,$(SLICE_COMMON) $(SLICE_FLOW)/common.tcl $(CURDIR)/flow/common/report.tcl $(CURDIR)/flow/common/scan_order.tcl $(SLICE_FLOW)/cts.tcl) $(SLICE_PLACE_SHA)
SLICE_GRT_SHA := $(call slice_hash,$(SLICE_COMMON) $(SLICE_FLOW)/common.tcl $(CURDIR)/flow/common/report.tcl $(SLICE_FLOW)/grt.tcl) $(SLICE_CTS_SHA)
SLICE_ROUTE_SHA := $(call slice_hash,$(SLICE_COMMON) $(SLICE_FLOW)/common.tcl $(CURDIR)/flow/common/report.tcl $(CURDIR)/flow/common/finish.tcl $(SLICE_FLOW)/route.tcl) $(SLICE_GRT_SHA)
SLICE_ECO_SHA := $(call slice_hash,$(SLICE_COMMON) $(SLICE_FLOW)/common.tcl $(CURDIR)/flow/common/report.tcl $(CURDIR)/flow/common/eco.tcl $(SLICE_FLOW)/eco.tcl) $(SLICE_ROUTE_SHA) $(SLICE_ECO)
SLICE_FINAL_SHA := $(call slice_hash,$(SLICE_COMMON) $(CURDIR)/flow/common/finish.tcl $(SLICE_FLOW)/final.tcl $(SLICE_FLOW)/picture.py) $(SLICE_ECO_SHA)
SLICE_VIEWS_SHA := $(call slice_hash,$(SLICE_COMMON) $(SLICE_FLOW)/common.tcl $(CURDIR)/flow/common/report.tcl $(SLICE_FLOW)/views.tcl) $(SLICE_FINAL_SHA)

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-cts slice-grt slice-route slice-eco slice-final slice-views slice-check
slice-synth: $(SLICE_BUILD)/1_synth.odb
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-pdn: $(SLICE_BUILD)/2_pdn.odb
slice-place: $(SLICE_BUILD)/3_place.odb
slice-cts: $(SLICE_BUILD)/4_cts.odb
slice-grt: $(SLICE_BUILD)/5_1_grt.odb
slice-route: $(SLICE_BUILD)/5_route.odb
slice-eco: $(SLICE_BUILD)/5_2_eco.odb
slice-final: $(SLICE_BUILD)/6_final.gds
slice-views: $(SLICE_BUILD)/views/l3_slice_FF.lib

$(call slice_stamp,synth,$(SLICE_SYNTH_SHA),$(SLICE_BUILD)/1_synth.odb)
$(call slice_stamp,floorplan,$(SLICE_FLOORPLAN_SHA),$(SLICE_BUILD)/2_floorplan.odb)
$(call slice_stamp,pdn,$(SLICE_PDN_SHA),$(SLICE_BUILD)/2_pdn.odb)
$(call slice_stamp,place,$(SLICE_PLACE_SHA),$(SLICE_BUILD)/3_place.odb)
$(call slice_stamp,cts,$(SLICE_CTS_SHA),$(SLICE_BUILD)/4_cts.odb)
$(call slice_stamp,grt,$(SLICE_GRT_SHA),$(SLICE_BUILD)/5_1_grt.odb)
$(call slice_stamp,route,$(SLICE_ROUTE_SHA),$(SLICE_BUILD)/5_route.odb)
$(call slice_stamp,eco,$(SLICE_ECO_SHA),$(SLICE_BUILD)/5_2_eco.odb)
$(call slice_stamp,final,$(SLICE_FINAL_SHA),$(SLICE_BUILD)/6_final.gds)
$(call slice_stamp,views,$(SLICE_VIEWS_SHA),$(SLICE_BUILD)/views/l3_slice_FF.lib)

# ORFS judges its own steps by date, so its results are cleared before each run. A later stage
# waits for the one before it but goes by the hashes alone.
$(SLICE_BUILD)/1_synth.odb: $(SLICE_BUILD)/stamps/synth.sha
	rm -rf $(SLICE_BUILD)/synth $(SLICE_BUILD)/objects
	$(SLICE_ORFS) synth
	cp $(SLICE_BUILD)/synth/1_synth.odb $@
	$(call slice_built,synth)

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/stamps/floorplan.sha | $(SLICE_BUILD)/1_synth.odb
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/2_floorplan.log $(SLICE_FLOW)/floorplan.tcl
	$(call slice_built,floorplan)

$(SLICE_BUILD)/2_pdn.odb: $(SLICE_BUILD)/stamps/pdn.sha | $(SLICE_BUILD)/2_floorplan.odb
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/2_pdn.log $(SLICE_FLOW)/pdn.tcl
	$(call slice_built,pdn)

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/stamps/place.sha | $(SLICE_BUILD)/2_pdn.odb
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/3_place.log $(SLICE_FLOW)/place.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF=$(SLICE_BUILD)/3_place.def PNG=$(SLICE_BUILD)/3_place.png \
	  klayout -zz -r $(SLICE_FLOW)/picture.py
	$(call slice_built,place)

$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/stamps/cts.sha | $(SLICE_BUILD)/3_place.odb
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/4_cts.log $(SLICE_FLOW)/cts.tcl
	$(call slice_built,cts)

$(SLICE_BUILD)/5_1_grt.odb: $(SLICE_BUILD)/stamps/grt.sha | $(SLICE_BUILD)/4_cts.odb
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/5_1_grt.log $(SLICE_FLOW)/grt.tcl
	$(call slice_built,grt)

$(SLICE_BUILD)/5_route.odb: $(SLICE_BUILD)/stamps/route.sha | $(SLICE_BUILD)/5_1_grt.odb
	$(SLICE_ROUTER) -log $(SLICE_BUILD)/logs/5_route.log $(SLICE_FLOW)/route.tcl
	$(call slice_built,route)

# SLICE_ECO = repair buffers any input that still meets logic and repairs the last timing misses on
# the routed database, and passes a slice that needs neither on unchanged. SLICE_ECO = report only
# measures the routed slice. The choice is part of the stage's key.
$(SLICE_BUILD)/5_2_eco.odb: $(SLICE_BUILD)/stamps/eco.sha | $(SLICE_BUILD)/5_route.odb
	ECO_MODE=$(SLICE_ECO) $(SLICE_ROUTER) -log $(SLICE_BUILD)/logs/5_2_eco.log $(SLICE_FLOW)/eco.tcl
	$(call slice_built,eco)

# The GDS is streamed by the kit's KLayout technology with the platform's layer map and every LEF
# named by its full path. The SRAMs have no layout, so their cells stay empty.
SLICE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_64x64.lef fakeram_256x128.lef)
SLICE_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/, asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/stamps/final.sha | $(SLICE_BUILD)/5_2_eco.odb
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/6_final.log $(SLICE_FLOW)/final.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(SLICE_BUILD)/objects/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_BUILD)
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=l3_slice -rd in_def=$(SLICE_BUILD)/6_final.def \
	  -rd in_files="$(SLICE_GDS)" -rd seal_file= -rd out_file=$(SLICE_BUILD)/6_final.part.gds \
	  -rd tech_file=$(SLICE_BUILD)/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE_BUILD)/logs/6_gds.log
	mv $(SLICE_BUILD)/6_final.part.gds $@
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF=$(SLICE_BUILD)/6_final.def PNG=$(SLICE_BUILD)/6_final.png \
	  klayout -zz -r $(SLICE_FLOW)/picture.py
	$(call slice_built,final)

# Timing views are written one corner to a session, because with several corners loaded every view
# gets the slow corner's clock-to-output.
$(SLICE_BUILD)/views/l3_slice_FF.lib: $(SLICE_BUILD)/stamps/views.sha | $(SLICE_BUILD)/6_final.gds
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/7_views_$$corner.log $(SLICE_FLOW)/views.tcl || exit 1; \
	done
	$(call slice_built,views)

slice-check: $(SLICE_BUILD)/3_place.odb
	$(SLICE_OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl


# ==== l3_quadrant (top) =========================================================================
# Top stages after synthesis are the project's own Tcl. Each one reruns only when the content of its
# inputs changes (flow/l3_quadrant/stage.sh).

FLOW_HOME ?= /opt/orfs/flow
QUAD_BUILD := $(BUILD)/l3_quadrant
QUAD_FLOW := flow/l3_quadrant
QUAD_STAGE := bash $(QUAD_FLOW)/stage.sh
QUAD_OPENROAD := openroad -threads 4 -no_init -no_splash -exit
QUAD_RTL := rtl/l3_pkg.sv $(filter-out rtl/l3_pkg.sv,$(wildcard rtl/*.sv))
QUAD_SDC := $(QUAD_FLOW)/l3_quadrant.func.sdc $(QUAD_FLOW)/l3_quadrant.shift.sdc
QUAD_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(QUAD_FLOW)/config.mk) WORK_HOME=$(abspath $(QUAD_BUILD)/orfs) NUM_CORES=4
QUAD_YOSYS_NETLIST := $(QUAD_BUILD)/orfs/results/asap7/l3_quadrant/base/1_2_yosys.v

# Slice databases that the top's trial view is written from. The slice with its clock tree comes
# first, because the placed slice's clock pin carries its whole unbuffered clock net (about 1.5 pF)
# and the top's tree could not be balanced against it.
QUAD_SLICE_TREE ?= $(BUILD)/l3_slice/4_cts.odb
QUAD_SLICE_PLACED ?= $(BUILD)/l3_slice/3_place.odb
QUAD_SLICE_NETLIST ?= $(BUILD)/l3_slice/synth/1_2_yosys.v
QUAD_SLICE_VIEW := $(QUAD_BUILD)/slice_view
QUAD_VIEW_SOURCE = $(firstword $(wildcard $(QUAD_SLICE_TREE) $(QUAD_SLICE_PLACED)) $(QUAD_SLICE_NETLIST))

# Slice views that the top's stages read: the routed slice's own once all four files are there, the
# trial view until then. The folder goes into each stage's command line, so the choice is part of its
# key, and the stage's log names it.
QUAD_ROUTED_VIEWS := $(BUILD)/l3_slice/views
QUAD_VIEW_FILES := l3_slice.lef l3_slice_SS.lib l3_slice_TT.lib l3_slice_FF.lib
QUAD_VIEWS := $(if $(strip $(foreach file,$(QUAD_VIEW_FILES),$(if $(wildcard $(QUAD_ROUTED_VIEWS)/$(file)),,$(file)))),$(QUAD_SLICE_VIEW),$(QUAD_ROUTED_VIEWS))
QUAD_VIEW_INPUTS := $(addprefix $(QUAD_VIEWS)/,$(QUAD_VIEW_FILES))
QUAD_WITH_VIEWS := env SLICE_VIEWS=$(QUAD_VIEWS)

# With the routed views, the slice's mean clock latency comes from the views' latency files.
QUAD_LATENCY_INPUTS := $(if $(filter $(QUAD_SLICE_VIEW),$(QUAD_VIEWS)),,$(addprefix $(QUAD_VIEWS)/,l3_slice_SS.latency l3_slice_FF.latency))
QUAD_CLOCK := $(QUAD_FLOW)/common.tcl $(QUAD_FLOW)/clock.tcl flow/common/report.tcl $(QUAD_SDC)

.PHONY: quadrant-synth quadrant-view quadrant-floorplan quadrant-pdn quadrant-place quadrant-picture quadrant-early
.PHONY: quadrant-cts quadrant-route quadrant-eco quadrant-final quadrant-views

quadrant-synth:
	$(QUAD_STAGE) synth $(QUAD_BUILD)/1_synth.v $(QUAD_RTL) $(QUAD_FLOW)/config.mk $(QUAD_FLOW)/l3_quadrant.func.sdc \
	  $(QUAD_FLOW)/netlist.tcl -- \
	  bash -c '$(QUAD_ORFS) clean_synth && $(QUAD_ORFS) $(abspath $(QUAD_YOSYS_NETLIST)) && \
	    tclsh $(QUAD_FLOW)/netlist.tcl $(QUAD_YOSYS_NETLIST) $(QUAD_BUILD)/1_synth.v'

# Trial view of the slice, labelled as such inside the files, until the routed slice hands off its own.
quadrant-view:
	$(QUAD_STAGE) slice_view $(QUAD_SLICE_VIEW)/l3_slice_FF.lib $(QUAD_VIEW_SOURCE) $(QUAD_FLOW)/slice_view.tcl \
	  flow/l3_slice/l3_slice.func.sdc -- \
	  bash -c 'for corner in SS TT FF; do SLICE_SOURCE=$(QUAD_VIEW_SOURCE) VIEW_DIR=$(QUAD_SLICE_VIEW) VIEW_CORNER=$$corner \
	    $(QUAD_OPENROAD) $(QUAD_FLOW)/slice_view.tcl || exit 1; done'

quadrant-floorplan: quadrant-synth quadrant-view
	$(QUAD_STAGE) floorplan $(QUAD_BUILD)/2_floorplan.odb $(QUAD_BUILD)/1_synth.v $(QUAD_VIEW_INPUTS) \
	  $(QUAD_FLOW)/common.tcl flow/common/scan.tcl $(QUAD_FLOW)/floorplan.tcl $(QUAD_SDC) -- \
	  $(QUAD_WITH_VIEWS) $(QUAD_OPENROAD) $(QUAD_FLOW)/floorplan.tcl

quadrant-pdn: quadrant-floorplan
	$(QUAD_STAGE) pdn $(QUAD_BUILD)/3_pdn.odb $(QUAD_BUILD)/2_floorplan.odb $(QUAD_FLOW)/common.tcl $(QUAD_FLOW)/pdn.tcl -- \
	  $(QUAD_OPENROAD) $(QUAD_FLOW)/pdn.tcl

quadrant-place: quadrant-pdn
	$(QUAD_STAGE) place $(QUAD_BUILD)/4_place.odb $(QUAD_BUILD)/3_pdn.odb $(QUAD_VIEW_INPUTS) \
	  $(QUAD_FLOW)/common.tcl flow/common/scan.tcl flow/common/scan_order.tcl $(QUAD_FLOW)/place.tcl \
	  $(QUAD_FLOW)/mirror.tcl $(QUAD_SDC) -- \
	  bash -c '$(QUAD_WITH_VIEWS) $(QUAD_OPENROAD) $(QUAD_FLOW)/place.tcl && \
	    $(QUAD_WITH_VIEWS) $(QUAD_OPENROAD) $(QUAD_FLOW)/mirror.tcl'

quadrant-picture: quadrant-place
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp openroad -threads 4 -no_init -no_splash $(QUAD_FLOW)/picture.tcl

quadrant-cts: quadrant-place
	$(QUAD_STAGE) cts $(QUAD_BUILD)/4_cts.odb $(QUAD_BUILD)/4_place.odb $(QUAD_VIEW_INPUTS) $(QUAD_LATENCY_INPUTS) \
	  $(QUAD_CLOCK) flow/common/scan_order.tcl $(QUAD_FLOW)/cts.tcl -- \
	  $(QUAD_WITH_VIEWS) $(QUAD_OPENROAD) $(QUAD_FLOW)/cts.tcl

# Detailed routing takes 8 threads, and no other stage of the quadrant runs beside it. The count is
# passed outside the command line, so that it is no part of the stage's key.
QUAD_ROUTE_THREADS ?= 8
quadrant-route: export ROUTE_THREADS = $(QUAD_ROUTE_THREADS)
quadrant-route: quadrant-cts
	$(QUAD_STAGE) route $(QUAD_BUILD)/5_route.odb $(QUAD_BUILD)/4_cts.odb $(QUAD_VIEW_INPUTS) $(QUAD_LATENCY_INPUTS) \
	  $(QUAD_CLOCK) flow/common/finish.tcl $(QUAD_FLOW)/route.tcl -- \
	  $(QUAD_WITH_VIEWS) $(QUAD_OPENROAD) $(QUAD_FLOW)/route.tcl

# The GDS is streamed like the slice's, with the slice's own GDS merged in when it exists. Without it
# the l3_slice cells stay empty, and the log says so.
QUAD_SLICE_GDS := $(BUILD)/l3_slice/6_final.gds
QUAD_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) \
  $(abspath $(QUAD_VIEWS)/l3_slice.lef)
QUAD_GDS_INPUTS := $(SLICE_GDS) $(abspath $(wildcard $(QUAD_SLICE_GDS)))
QUAD_GDS_EMPTY := $(if $(wildcard $(QUAD_SLICE_GDS)),fake.*,fake.*|l3_slice)
QUAD_PICTURE_ENV := QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp

# The last timing misses are repaired on the routed database, which is then routed again. A routed
# top that meets timing passes on unchanged. QUAD_ECO = report measures the routed top and passes it
# on with its misses, for a build that has no time for the reroute; the choice is part of the key.
QUAD_ECO ?= repair
quadrant-eco: export ROUTE_THREADS = $(QUAD_ROUTE_THREADS)
quadrant-eco: quadrant-route
	$(QUAD_STAGE) eco $(QUAD_BUILD)/5_2_eco.odb $(QUAD_BUILD)/5_route.odb $(QUAD_VIEW_INPUTS) $(QUAD_LATENCY_INPUTS) \
	  $(QUAD_CLOCK) flow/common/finish.tcl flow/common/eco.tcl $(QUAD_FLOW)/eco.tcl -- \
	  env ECO_MODE=$(QUAD_ECO) $(QUAD_WITH_VIEWS) $(QUAD_OPENROAD) $(QUAD_FLOW)/eco.tcl

# GDS of a top's final DEF in a build folder. Arguments: build folder, stage name, stage command.
define quadrant_gds
$(3) $(2) $(1)/6_final.gds $(1)/6_final.def $(QUAD_GDS_INPUTS) $(QUAD_VIEWS)/l3_slice.lef -- \
	  bash -c 'echo "slice GDS: $(if $(wildcard $(QUAD_SLICE_GDS)),$(QUAD_SLICE_GDS),none; the l3_slice cells stay empty)" && \
	    python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	      --output $(abspath $(1))/klayout.lyt --lef-files $(QUAD_LEFS) --reference-dir $(abspath $(1)) && \
	    GDS_ALLOW_EMPTY="$(QUAD_GDS_EMPTY)" klayout -zz -rd design_name=l3_quadrant -rd in_def=$(abspath $(1))/6_final.def \
	      -rd in_files="$(QUAD_GDS_INPUTS)" -rd seal_file= -rd out_file=$(abspath $(1))/6_final.part.gds \
	      -rd tech_file=$(abspath $(1))/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py && \
	    mv $(1)/6_final.part.gds $(1)/6_final.gds'
endef

quadrant-final: quadrant-eco
	$(QUAD_STAGE) final $(QUAD_BUILD)/6_final.odb $(QUAD_BUILD)/5_2_eco.odb $(QUAD_VIEW_INPUTS) $(QUAD_LATENCY_INPUTS) \
	  $(QUAD_CLOCK) flow/common/finish.tcl $(QUAD_FLOW)/final.tcl -- \
	  $(QUAD_WITH_VIEWS) $(QUAD_OPENROAD) $(QUAD_FLOW)/final.tcl
	$(call quadrant_gds,$(QUAD_BUILD),gds,$(QUAD_STAGE))
	$(QUAD_STAGE) picture $(QUAD_BUILD)/6_final.png $(QUAD_BUILD)/6_final.odb $(QUAD_FLOW)/layout_picture.tcl -- \
	  env $(QUAD_PICTURE_ENV) LAYOUT_DB=$(QUAD_BUILD)/6_final.odb LAYOUT_PNG=$(QUAD_BUILD)/6_final.png \
	  openroad -threads 4 -no_init -no_splash $(QUAD_FLOW)/layout_picture.tcl

# Hand-off views of the routed top, one corner to a session like the slice's, against the slice views
# that its stages read. The abstract becomes l3_quadrant.lef only once every signal pin is found on
# the south edge.
QUAD_VIEW_DIR := $(QUAD_BUILD)/views
quadrant-views: quadrant-final
	$(QUAD_STAGE) views $(QUAD_VIEW_DIR)/l3_quadrant.lef $(QUAD_BUILD)/6_final.odb $(QUAD_VIEW_INPUTS) \
	  $(QUAD_FLOW)/common.tcl $(QUAD_FLOW)/views.tcl $(QUAD_FLOW)/l3_quadrant.func.sdc scripts/lef_pins.tcl -- \
	  bash -c 'rm -rf $(QUAD_VIEW_DIR) && \
	    for corner in SS TT FF; do VIEW_CORNER=$$corner $(QUAD_WITH_VIEWS) $(QUAD_OPENROAD) $(QUAD_FLOW)/views.tcl || exit 1; done && \
	    tclsh scripts/lef_pins.tcl $(QUAD_VIEW_DIR)/l3_quadrant.unchecked.lef l3_quadrant south && \
	    mv $(QUAD_VIEW_DIR)/l3_quadrant.unchecked.lef $(QUAD_VIEW_DIR)/l3_quadrant.lef'

# Constraints and exceptions of the top, read on its synthesized netlist against the slice view
quadrant-early: quadrant-synth quadrant-view
	signoff run -j 4 signoff/l3_quadrant.toml --early $(QUAD_BUILD)/1_synth.v --out $(BUILD)/early/l3_quadrant

# Listing of what each stage of both levels and ECO 1 wrote: the sha256 of each database and of the
# DEF and netlist written from it (scripts/stage_hashes.sh). Two builds of one commit are compared by
# their listings. A stage that is not built is listed as such.
STAGE_HASH_DIR := $(abspath $(BUILD))/stage_hashes
SLICE_STAGE_FILES := 1_synth 2_floorplan 2_pdn 3_place 4_cts 5_1_grt 5_route 5_2_eco 6_final
QUAD_STAGE_FILES := 2_floorplan 3_pdn 4_place_legal 4_place 4_cts 5_1_grt 5_route 5_2_eco 6_final

.PHONY: stage-hashes
stage-hashes:
	@bash scripts/stage_hashes.sh $(STAGE_HASH_DIR) \
	  $(foreach stage,$(SLICE_STAGE_FILES),slice_$(stage):$(SLICE_BUILD)/$(stage).odb) \
	  $(foreach file,l3_slice.lef l3_slice_SS.lib l3_slice_TT.lib l3_slice_FF.lib,slice_view_$(file):$(SLICE_BUILD)/views/$(file)) \
	  quadrant_1_synth:$(abspath $(QUAD_BUILD))/1_synth.v \
	  $(foreach stage,$(QUAD_STAGE_FILES),quadrant_$(stage):$(abspath $(QUAD_BUILD))/$(stage).odb) \
	  eco1_6_final:$(abspath $(BUILD))/l3_quadrant_eco1/6_final.odb

# ==== continuous integration ===================================================================
# Two lanes run side by side: the function checks (bench, coverage and mutants of both levels, the
# four-state run) and the flow (slice placement, early checks, floorplan check). Each step runs even
# when an earlier one failed, its log goes to build/ci/, and the last line counts the steps.

CI_FUNCTION_STEPS := ci-slice-function ci-quadrant-function ci-four-state
CI_FLOW_STEPS := ci-slice-place ci-slice-early ci-floorplan-check ci-quadrant-early
CI_DIR := $(BUILD)/ci

define ci_lane
for step in $(1); do \
  begin=$$SECONDS; \
  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
    echo "passed $$((SECONDS - begin))" > $(CI_DIR)/$$step.result; \
  else \
    echo "FAILED $$((SECONDS - begin))" > $(CI_DIR)/$$step.result; \
  fi; \
done
endef

.PHONY: ci $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS)
ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); start=$$SECONDS; \
	( $(call ci_lane,$(CI_FUNCTION_STEPS)) ) & \
	( $(call ci_lane,$(CI_FLOW_STEPS)) ) & \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS); do \
	  echo "==== $$step"; \
	  tail -n 40 $(CI_DIR)/$$step.log; \
	  read verdict seconds < $(CI_DIR)/$$step.result || verdict=FAILED; \
	  echo "ci: $$step $$verdict in $$seconds s"; \
	  if [ "$$verdict" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$((SECONDS - start)) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Mutants and coverage take most of this lane's time, so it gets more cores than the flow lane.
# Each run writes under build/ci, so that a whole sign-off run's folder is never emptied by it.
ci-slice-function:
	signoff run -j 6 signoff/l3_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff/l3_slice

ci-quadrant-function:
	signoff run -j 6 signoff/l3_quadrant.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff/l3_quadrant

ci-four-state:
	scripts/four_state.sh

ci-slice-place:
	$(MAKE) --no-print-directory slice-place

ci-slice-early:
	signoff run -j 4 signoff/l3_slice.toml --early $(QUAD_SLICE_PLACED) --out $(BUILD)/early/l3_slice

ci-quadrant-early:
	$(MAKE) --no-print-directory quadrant-early

ci-floorplan-check:
	$(MAKE) --no-print-directory slice-check

# ==== end of l3_quadrant and continuous integration ============================================

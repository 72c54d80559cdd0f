JDE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8

# the platform sets DONT_USE_CELLS itself, so it is given on the command line. DFFHQx4 has no
# scan twin. synthesis maps to LVT alone and leaves SLVT to timing repair.
COMMON_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
SYNTH_DONT_USE = $(COMMON_DONT_USE) SDF* *_ASAP7_75t_SL
PLACE_DONT_USE = $(COMMON_DONT_USE)

LANE_WORK = $(JDE_ROOT)/build/jde_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/jde_lane
LANE_FLOW = mkdir -p $(LANE_WORK) && $(MAKE) --no-print-directory -C $(LANE_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(JDE_ROOT)/flow/jde_lane/config.mk WORK_HOME=$(LANE_WORK) NUM_CORES=$(FLOW_THREADS)

TOP_WORK = $(JDE_ROOT)/build/jde_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/jde_top
TOP_FLOW = mkdir -p $(TOP_WORK) && $(MAKE) --no-print-directory -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(JDE_ROOT)/flow/jde_top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(FLOW_THREADS)

SCAN_REPLACE = run RUN_SCRIPT=$(JDE_ROOT)/flow/scan_replace.tcl RUN_LOG_NAME_STEM=1_3_scan_replace
CHECK_FLOORPLAN = run RUN_SCRIPT=$(JDE_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-route2 lane-final lane-eco lane-eco2 lane-eco3 lane-eco4 lane-eco5 lane-vt lane-abstract lane-check
.PHONY: top-macros top-synth top-floorplan top-place top-check top-cts top-grt top-route top-final top-abstract top-eco top-eco2 ci-flow

# stages with content stamps
# each stage runs the flow's own step targets, which ignore dates, and records a stamp of its inputs
# (flow/stage.sh). a stage runs again only when its stamp changes, so a new checkout of the same
# files keeps every result.
STAGE = sh $(JDE_ROOT)/flow/stage.sh
define stage
	@mkdir -p $(dir $(1))
	stamp=$$($(STAGE) $(2) $(3) "$(4)" $(5)); \
	if [ "$$stamp" = "$$(cat $(1) 2>/dev/null)" ]; then echo "$(notdir $(1)) is up to date"; \
	else rm -f $(1) && $(6) && echo $$stamp > $(1); fi
endef

# lane
LANE_CONFIG = $(JDE_ROOT)/flow/jde_lane/config.mk
LANE_STAMPS = $(LANE_RESULTS)/base/stamps
LANE_RTL = $(addprefix $(JDE_ROOT)/rtl/,jde_pkg.sv clock_gate.sv clock_mux.sv reset_sync.sv sync_cell.sv jde_lane.sv) \
  $(sort $(wildcard $(JDE_ROOT)/rtl/lane_*.sv))
LANE_SDC = $(sort $(wildcard $(JDE_ROOT)/constraints/jde_lane*.sdc))
LANE_FLOORPLAN_TCL = $(addprefix $(JDE_ROOT)/flow/jde_lane/,floorplan.tcl footprint.tcl pdn.tcl) $(JDE_ROOT)/flow/pin_order.tcl
LANE_PLACE_TCL = $(addprefix $(JDE_ROOT)/flow/,scan_stitch.tcl connect_supplies.tcl post_place.tcl report_timing.tcl \
  jde_lane/padding.tcl)
LANE_CTS_TCL = $(addprefix $(JDE_ROOT)/flow/,pre_cts.tcl post_cts.tcl report_timing.tcl jde_lane/post_cts.tcl \
  jde_lane/scan_clock_balance.tcl jde_lane/port_clock_balance.tcl jde_lane/padding.tcl)

lane-synth:
	$(call stage,$(LANE_STAMPS)/synth,none,$(LANE_CONFIG),sources synthesis timing_corners,$(LANE_RTL) $(LANE_SDC) $(JDE_ROOT)/flow/scan_replace.tcl,\
	  $(LANE_FLOW) clean_synth && $(LANE_FLOW) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth && $(LANE_FLOW) $(SCAN_REPLACE))

lane-floorplan: lane-synth
	$(call stage,$(LANE_STAMPS)/floorplan,$(LANE_STAMPS)/synth,$(LANE_CONFIG),floorplan,$(LANE_FLOORPLAN_TCL),\
	  $(LANE_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-floorplan)

lane-place: lane-floorplan
	$(call stage,$(LANE_STAMPS)/place,$(LANE_STAMPS)/floorplan,$(LANE_CONFIG),placement,$(LANE_PLACE_TCL),\
	  $(LANE_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-place)

lane-check: lane-place
	$(LANE_FLOW) $(CHECK_FLOORPLAN) CHECK_DB=3_place.odb

lane-cts: lane-place
	$(call stage,$(LANE_STAMPS)/cts,$(LANE_STAMPS)/place,$(LANE_CONFIG),clock_tree,$(LANE_CTS_TCL),\
	  $(LANE_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-cts)

# global routing is a stage of its own, so that the lane is judged on its global routes and its
# detailed routing can change without routing it globally again
lane-grt: lane-cts
	$(call stage,$(LANE_STAMPS)/grt,$(LANE_STAMPS)/cts,$(LANE_CONFIG),routing,$(JDE_ROOT)/flow/jde_lane/pre_grt.tcl $(JDE_ROOT)/flow/jde_lane/padding.tcl,\
	  $(LANE_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-5_1_grt)

# detailed routing runs in two rounds. the first keeps its database as 5_2_route_1, from which the
# second routes on and repairs antennas into 5_2_route
lane-route: lane-grt
	$(call stage,$(LANE_STAMPS)/route,$(LANE_STAMPS)/grt,$(LANE_CONFIG),detailed_routing,/dev/null,\
	  $(LANE_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-5_2_route && \
	  cp $(LANE_RESULTS)/base/5_2_route.odb $(LANE_RESULTS)/base/5_2_route_1.odb && \
	  if [ -f $(LANE_WORK)/reports/asap7/jde_lane/base/5_route_drc.rpt ]; then \
	    cp $(LANE_WORK)/reports/asap7/jde_lane/base/5_route_drc.rpt $(LANE_WORK)/reports/asap7/jde_lane/base/5_route_drc_1.rpt; fi)

lane-route2: lane-route
	$(call stage,$(LANE_STAMPS)/route2,$(LANE_STAMPS)/route,$(LANE_CONFIG),second_round,$(JDE_ROOT)/flow/jde_lane/route_on.tcl,\
	  $(LANE_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" run RUN_SCRIPT=$(JDE_ROOT)/flow/jde_lane/route_on.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_2 && \
	  $(LANE_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-5_3_fillcell do-5_route do-5_route.sdc)

lane-final: lane-route2
	$(call stage,$(LANE_STAMPS)/final,$(LANE_STAMPS)/route2,$(LANE_CONFIG),routing,$(LANE_CONFIG),\
	  $(LANE_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-finish do-gds)

# lane ECO
# a scripted round on the routed lane repairs it (flow/jde_lane/eco.tcl) and routes it again
# (flow/eco_route.tcl) into 6_1_fill of its own variant, from which the flow's final report
# and GDS steps write 6_final
LANE_ECO_TCL = $(addprefix $(JDE_ROOT)/flow/,jde_lane/eco.tcl eco_route.tcl report_timing.tcl)
LANE_ECO = $(LANE_FLOW) FLOW_VARIANT=eco DONT_USE_CELLS="$(PLACE_DONT_USE)"

lane-eco: lane-final
	$(call stage,$(LANE_STAMPS)/eco,$(LANE_STAMPS)/final,$(LANE_CONFIG),routing,$(LANE_ECO_TCL) $(LANE_SDC),\
	  $(LANE_ECO) ECO_SOURCE_DB=$(LANE_RESULTS)/base/6_final.odb run RUN_SCRIPT=$(JDE_ROOT)/flow/jde_lane/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco && \
	  $(LANE_ECO) run RUN_SCRIPT=$(JDE_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route && \
	  $(LANE_ECO) do-6_report do-gds)

# second lane ECO
# a round on the routed ECO lane chooses threshold-voltage swaps for setup (flow/jde_lane/eco2.tcl)
# and makes them on the routed database, whose wires they keep (flow/jde_lane/eco2_apply.tcl), into
# 6_1_fill of the variant eco2
LANE_ECO2_TCL = $(addprefix $(JDE_ROOT)/flow/,jde_lane/eco2.tcl jde_lane/eco2_apply.tcl report_timing.tcl)
LANE_ECO2 = $(LANE_FLOW) FLOW_VARIANT=eco2 DONT_USE_CELLS="$(PLACE_DONT_USE)"

lane-eco2: lane-eco
	$(call stage,$(LANE_STAMPS)/eco2,$(LANE_STAMPS)/eco,$(LANE_CONFIG),routing,$(LANE_ECO2_TCL) $(LANE_SDC),\
	  $(LANE_ECO2) ECO_SOURCE_DB=$(LANE_RESULTS)/eco/6_final.odb run RUN_SCRIPT=$(JDE_ROOT)/flow/jde_lane/eco2.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco2 && \
	  $(LANE_ECO2) ECO_SOURCE_DB=$(LANE_RESULTS)/eco/6_final.odb run RUN_SCRIPT=$(JDE_ROOT)/flow/jde_lane/eco2_apply.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco2_apply && \
	  $(LANE_ECO2) do-6_report do-gds)

# third lane ECO
# a round on the routed lane of the second round splits the grant fan-outs by place, repairs slew,
# setup and hold (flow/jde_lane/eco3.tcl) and routes every net again (flow/eco_route.tcl)
# into 6_1_fill of the variant eco3
LANE_ECO3_TCL = $(addprefix $(JDE_ROOT)/flow/,jde_lane/eco3.tcl eco_route.tcl report_timing.tcl)
LANE_ECO3 = $(LANE_FLOW) FLOW_VARIANT=eco3 DONT_USE_CELLS="$(PLACE_DONT_USE)"

lane-eco3: lane-eco2
	$(call stage,$(LANE_STAMPS)/eco3,$(LANE_STAMPS)/eco2,$(LANE_CONFIG),routing,$(LANE_ECO3_TCL) $(LANE_SDC),\
	  $(LANE_ECO3) ECO_SOURCE_DB=$(LANE_RESULTS)/eco2/6_final.odb run RUN_SCRIPT=$(JDE_ROOT)/flow/jde_lane/eco3.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco3 && \
	  $(LANE_ECO3) run RUN_SCRIPT=$(JDE_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route && \
	  $(LANE_ECO3) do-6_report do-gds)

# fourth lane ECO
# the threshold-voltage swaps of the second round (flow/jde_lane/eco2.tcl, eco2_apply.tcl) on the
# routed lane of the third round, into the variant eco4. the scripts keep their 6_0_eco2 file names.
LANE_ECO4 = $(LANE_FLOW) FLOW_VARIANT=eco4 DONT_USE_CELLS="$(PLACE_DONT_USE)"

lane-eco4: lane-eco3
	$(call stage,$(LANE_STAMPS)/eco4,$(LANE_STAMPS)/eco3,$(LANE_CONFIG),routing,$(LANE_ECO2_TCL) $(LANE_SDC),\
	  $(LANE_ECO4) ECO_SOURCE_DB=$(LANE_RESULTS)/eco3/6_final.odb run RUN_SCRIPT=$(JDE_ROOT)/flow/jde_lane/eco2.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco2 && \
	  $(LANE_ECO4) ECO_SOURCE_DB=$(LANE_RESULTS)/eco3/6_final.odb run RUN_SCRIPT=$(JDE_ROOT)/flow/jde_lane/eco2_apply.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco2_apply && \
	  $(LANE_ECO4) do-6_report do-gds)

# fifth lane ECO
# a round on the routed lane of the fourth round delays the clock of the queue registers that the
# grant inputs reach late, by a chain of buffers beside each as far as its launch paths allow,
# repairs hold and setup (flow/jde_lane/eco5.tcl) and routes every net again (flow/eco_route.tcl)
# into 6_1_fill of the variant eco5
LANE_ECO5_TCL = $(addprefix $(JDE_ROOT)/flow/,jde_lane/eco5.tcl eco_route.tcl report_timing.tcl)
LANE_ECO5 = $(LANE_FLOW) FLOW_VARIANT=eco5 DONT_USE_CELLS="$(PLACE_DONT_USE)"

lane-eco5: lane-eco4
	$(call stage,$(LANE_STAMPS)/eco5,$(LANE_STAMPS)/eco4,$(LANE_CONFIG),routing,$(LANE_ECO5_TCL) $(LANE_SDC),\
	  $(LANE_ECO5) ECO_SOURCE_DB=$(LANE_RESULTS)/eco4/6_final.odb run RUN_SCRIPT=$(JDE_ROOT)/flow/jde_lane/eco5.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco5 && \
	  $(LANE_ECO5) run RUN_SCRIPT=$(JDE_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route && \
	  $(LANE_ECO5) do-6_report do-gds)

# threshold-voltage round on the flow's routed lane
# the swaps of flow/jde_lane/eco2.tcl, made on the flow's routed lane (variant base) by
# flow/jde_lane/eco2_apply.tcl, which keeps every wire, into the variant vt
LANE_VT = $(LANE_FLOW) FLOW_VARIANT=vt DONT_USE_CELLS="$(PLACE_DONT_USE)"

lane-vt: lane-final
	$(call stage,$(LANE_STAMPS)/vt,$(LANE_STAMPS)/final,$(LANE_CONFIG),routing,$(LANE_ECO2_TCL) $(LANE_SDC),\
	  $(LANE_VT) ECO_SOURCE_DB=$(LANE_RESULTS)/base/6_final.odb run RUN_SCRIPT=$(JDE_ROOT)/flow/jde_lane/eco2.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco2 && \
	  $(LANE_VT) ECO_SOURCE_DB=$(LANE_RESULTS)/base/6_final.odb run RUN_SCRIPT=$(JDE_ROOT)/flow/jde_lane/eco2_apply.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco2_apply && \
	  $(LANE_VT) do-6_report do-gds)

# lane views
# the top's timing views and abstract come from the routed lane (LANE_VIEW_STAGE = 6_final), or from
# the lane after its clock tree (4_cts) for an early top; before the tree the clock nets are
# unbuffered and the view would carry their delay as insertion. the routed lane's parasitics go with
# it, or the views would be timed on placement estimates. one corner a session, since with
# both corners loaded the fast view would get the slow clock-to-output. the constraints are read
# without port drivers. the stage follows the content of the routed lane's database.
LANE_VIEW_STAGE ?= 6_final
# the routed lane comes from the flow (base) or from an ECO round (eco to eco5); the GDS goes with the
# views. the ECO rounds were written for the lane before the queue found each bank's successor ahead
# of the grant (runs/lane_eco.rst); the present lane is the flow's own
LANE_FINAL_VARIANT ?= base
# the routed top comes from the flow (base) or from its ECO round (eco)
TOP_FINAL_VARIANT ?= base
LANE_VIEW_VARIANT = $(if $(filter 4_cts,$(LANE_VIEW_STAGE)),base,$(LANE_FINAL_VARIANT))
LANE_VIEW_AFTER = $(if $(filter 4_cts,$(LANE_VIEW_STAGE)),cts,$(if $(filter eco eco2 eco3 eco4 eco5 vt,$(LANE_FINAL_VARIANT)),$(LANE_FINAL_VARIANT),final))
LANE_VIEW_SOURCE = $(LANE_RESULTS)/$(LANE_VIEW_VARIANT)/$(LANE_VIEW_STAGE)

# the routed lane also gets a timing view of each sign-off mode for the hand-off, from that mode's
# constraints; the top's flow and sign-off read the views of the flow's constraints, in which
# test_mode and scan_en are free
LANE_VIEW_MODES = $(if $(filter 6_final,$(LANE_VIEW_STAGE)),func shift)

lane-abstract: lane-$(LANE_VIEW_AFTER)
	$(call stage,$(LANE_STAMPS)/abstract,$(LANE_STAMPS)/$(LANE_VIEW_AFTER),$(LANE_CONFIG),views,$(LANE_SDC) $(LANE_VIEW_SOURCE).odb,\
	  rm -f $(LANE_RESULTS)/views/jde_lane.gds $(LANE_RESULTS)/views/jde_lane_*.lib && \
	  for variant in views $(addprefix views_,$(LANE_VIEW_MODES)); do \
	    mkdir -p $(LANE_RESULTS)/$$variant && \
	    cp $(LANE_VIEW_SOURCE).odb $(LANE_RESULTS)/$$variant/$(LANE_VIEW_STAGE).odb && \
	    rm -f $(LANE_RESULTS)/$$variant/$(LANE_VIEW_STAGE).spef && \
	    if [ -f $(LANE_VIEW_SOURCE).spef ]; then cp $(LANE_VIEW_SOURCE).spef $(LANE_RESULTS)/$$variant/; fi || exit 1; \
	  done && \
	  cp $(JDE_ROOT)/constraints/jde_lane_flow.sdc $(LANE_RESULTS)/views/$(LANE_VIEW_STAGE).sdc && \
	  for mode in $(LANE_VIEW_MODES); do \
	    printf 'source $$::env(JDE_ROOT)/constraints/%s\n' jde_lane_$$mode.sdc jde_lane.sdc jde_lane_scan.sdc \
	      > $(LANE_RESULTS)/views_$$mode/$(LANE_VIEW_STAGE).sdc || exit 1; \
	  done && \
	  if [ -f $(LANE_VIEW_SOURCE).gds ]; then cp $(LANE_VIEW_SOURCE).gds $(LANE_RESULTS)/views/jde_lane.gds; fi && \
	  for variant in views $(addprefix views_,$(LANE_VIEW_MODES)); do \
	    for corner in slow fast typical; do \
	      $(LANE_FLOW) FLOW_VARIANT=$$variant ABSTRACT_SOURCE=$(LANE_VIEW_STAGE) CORNERS=$$corner WRITE_VIEWS=1 \
	        do-generate_abstract || exit 1; \
	    done; \
	  done && \
	  for mode in $(LANE_VIEW_MODES); do \
	    for corner in slow fast typical; do \
	      cp $(LANE_RESULTS)/views_$$mode/jde_lane_$$corner.lib $(LANE_RESULTS)/views/jde_lane_$${mode}_$$corner.lib || exit 1; \
	    done; \
	  done)

# top
# each corner reads its views under a library name of its own, since OpenSTA keeps only the first
# library of a name. the memory's one typical view serves every corner.
MEMORY_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
TOP_MACROS = $(foreach corner,slow fast typical,$(TOP_WORK)/macros/jde_lane_$(corner).lib $(TOP_WORK)/macros/fakeregfile_32x46_$(corner).lib)

$(TOP_WORK)/macros/fakeregfile_32x46_%.lib: $(MEMORY_LIB)
	mkdir -p $(dir $@)
	sed 's/^library *(fakeregfile_32x46)/library(fakeregfile_32x46_$*)/' $< > $@

$(TOP_WORK)/macros/jde_lane_%.lib: $(LANE_RESULTS)/views/jde_lane_%.lib
	mkdir -p $(dir $@)
	sed 's/^library *(jde_lane)/library(jde_lane_$*)/' $< > $@

# KEEP_LANE_VIEWS = 1 runs the top on the lane views already written, while the lane is rebuilt
top-macros: $(if $(KEEP_LANE_VIEWS),,lane-abstract)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(TOP_MACROS)

TOP_CONFIG = $(JDE_ROOT)/flow/jde_top/config.mk
TOP_STAMPS = $(TOP_RESULTS)/base/stamps
TOP_RTL = $(filter-out $(LANE_RTL),$(sort $(wildcard $(JDE_ROOT)/rtl/*.sv))) $(JDE_ROOT)/rtl/jde_pkg.sv
TOP_SDC = $(sort $(wildcard $(JDE_ROOT)/constraints/jde_top*.sdc))
TOP_FLOORPLAN_TCL = $(addprefix $(JDE_ROOT)/flow/jde_top/,floorplan.tcl placement.tcl lane_column.tcl pdn.tcl) \
  $(JDE_ROOT)/flow/check_supplies.tcl $(JDE_ROOT)/flow/pin_order.tcl
TOP_VIEWS = $(TOP_MACROS) $(LANE_RESULTS)/views/jde_lane.lef

top-synth: top-macros
	$(call stage,$(TOP_STAMPS)/synth,none,$(TOP_CONFIG),sources blocks_and_memories synthesis timing_corners,$(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS) $(JDE_ROOT)/flow/synth_memories.tcl $(JDE_ROOT)/flow/scan_replace.tcl,\
	  $(TOP_FLOW) clean_synth && $(TOP_FLOW) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth && $(TOP_FLOW) $(SCAN_REPLACE))

top-floorplan: top-synth
	$(call stage,$(TOP_STAMPS)/floorplan,$(TOP_STAMPS)/synth,$(TOP_CONFIG),floorplan,$(TOP_FLOORPLAN_TCL),\
	  $(TOP_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-floorplan)

TOP_PLACE_TCL = $(LANE_PLACE_TCL) $(JDE_ROOT)/flow/jde_top/post_global_place.tcl $(JDE_ROOT)/flow/jde_top/post_place.tcl

top-place: top-floorplan
	$(call stage,$(TOP_STAMPS)/place,$(TOP_STAMPS)/floorplan,$(TOP_CONFIG),placement,$(TOP_PLACE_TCL),\
	  $(TOP_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-place)

top-check: top-place
	$(TOP_FLOW) $(CHECK_FLOORPLAN) CHECK_DB=3_place.odb

TOP_CTS_TCL = $(addprefix $(JDE_ROOT)/flow/,pre_cts.tcl post_cts.tcl report_timing.tcl jde_top/pre_cts.tcl \
  jde_top/post_cts.tcl jde_top/memory_clocks.tcl jde_top/lane_clocks.tcl jde_top/lockup_clocks.tcl \
  jde_top/lane_realign.tcl)

top-cts: top-place
	$(call stage,$(TOP_STAMPS)/cts,$(TOP_STAMPS)/place,$(TOP_CONFIG),clock_tree,$(TOP_CTS_TCL),\
	  $(TOP_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-cts)

# global routing is a stage of its own, so that the top is judged on its global routes, and routed in
# detail only with no overflow and timing nearly met, and never beside the lane's detailed routing
top-grt: top-cts
	$(call stage,$(TOP_STAMPS)/grt,$(TOP_STAMPS)/cts,$(TOP_CONFIG),routing,$(TOP_CONFIG) $(JDE_ROOT)/flow/jde_top/pre_grt.tcl $(JDE_ROOT)/flow/jde_top/post_grt.tcl,\
	  $(TOP_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-5_1_grt)

top-route: top-grt
	$(call stage,$(TOP_STAMPS)/route,$(TOP_STAMPS)/grt,$(TOP_CONFIG),routing,$(TOP_CONFIG),\
	  $(TOP_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

TOP_FINAL_TCL = $(JDE_ROOT)/flow/jde_top/pre_final_report.tcl

top-final: top-route
	$(call stage,$(TOP_STAMPS)/final,$(TOP_STAMPS)/route,$(TOP_CONFIG),routing,$(TOP_CONFIG) $(TOP_FINAL_TCL),\
	  $(TOP_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" PRE_FINAL_REPORT_TCL=$(TOP_FINAL_TCL) do-finish do-gds)

# top views
# the routed top's abstract, and a timing view of each sign-off mode at each corner for the hand-off,
# written from that mode's constraints without port drivers, one corner a session
TOP_VIEW_AFTER = $(if $(filter eco eco2,$(TOP_FINAL_VARIANT)),$(TOP_FINAL_VARIANT),final)
TOP_VIEW_SOURCE = $(TOP_RESULTS)/$(TOP_FINAL_VARIANT)/6_final

top-abstract: top-$(TOP_VIEW_AFTER)
	$(call stage,$(TOP_STAMPS)/abstract,$(TOP_STAMPS)/$(TOP_VIEW_AFTER),$(TOP_CONFIG),views,$(TOP_SDC) $(TOP_VIEWS) $(TOP_VIEW_SOURCE).odb,\
	  mkdir -p $(TOP_RESULTS)/views && rm -f $(TOP_RESULTS)/views/jde_top* && \
	  for mode in func shift; do \
	    mkdir -p $(TOP_RESULTS)/views_$$mode && \
	    cp $(TOP_VIEW_SOURCE).odb $(TOP_RESULTS)/views_$$mode/6_final.odb && \
	    rm -f $(TOP_RESULTS)/views_$$mode/6_final.spef $(TOP_RESULTS)/views_$$mode/jde_top* && \
	    if [ -f $(TOP_VIEW_SOURCE).spef ]; then cp $(TOP_VIEW_SOURCE).spef $(TOP_RESULTS)/views_$$mode/; fi && \
	    printf 'source $$::env(JDE_ROOT)/constraints/%s\n' jde_top_$$mode.sdc jde_top.sdc jde_top_scan.sdc \
	      > $(TOP_RESULTS)/views_$$mode/6_final.sdc && \
	    for corner in slow fast typical; do \
	      $(TOP_FLOW) FLOW_VARIANT=views_$$mode ABSTRACT_SOURCE=6_final CORNERS=$$corner WRITE_VIEWS=1 \
	        do-generate_abstract && \
	      cp $(TOP_RESULTS)/views_$$mode/jde_top_$$corner.lib $(TOP_RESULTS)/views/jde_top_$${mode}_$$corner.lib || exit 1; \
	    done; \
	  done && \
	  cp $(TOP_RESULTS)/views_func/jde_top.lef $(TOP_RESULTS)/views/jde_top.lef)

# top ECO
# a scripted round on the routed top repairs it on its extracted wires (flow/jde_top/eco.tcl),
# routes every net globally and repairs it again on those routes (flow/jde_top/eco_grt.tcl), and
# routes every net in detail (flow/eco_route.tcl) into 6_1_fill of the variant eco, from which the
# flow's final report and GDS steps write 6_final. the round reads the lane views as they stand, so
# its stamp follows them too.
TOP_ECO_TCL = $(addprefix $(JDE_ROOT)/flow/,jde_top/eco.tcl jde_top/eco_grt.tcl eco_route.tcl report_timing.tcl) \
  $(TOP_FINAL_TCL)
TOP_ECO = $(TOP_FLOW) FLOW_VARIANT=eco DONT_USE_CELLS="$(PLACE_DONT_USE)"

top-eco: top-final
	$(call stage,$(TOP_STAMPS)/eco,$(TOP_STAMPS)/final,$(TOP_CONFIG),routing,$(TOP_ECO_TCL) $(TOP_SDC) $(TOP_VIEWS),\
	  $(TOP_ECO) ECO_SOURCE_DB=$(TOP_RESULTS)/base/6_final.odb run RUN_SCRIPT=$(JDE_ROOT)/flow/jde_top/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco && \
	  $(TOP_ECO) run RUN_SCRIPT=$(JDE_ROOT)/flow/jde_top/eco_grt.tcl RUN_LOG_NAME_STEM=6_0_eco_grt && \
	  $(TOP_ECO) run RUN_SCRIPT=$(JDE_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route && \
	  $(TOP_ECO) PRE_FINAL_REPORT_TCL=$(TOP_FINAL_TCL) do-6_report do-gds)

# second top ECO
# a round on the routed top of the first round, with the lane views as they stand, delays the clock
# of the top registers that capture late paths, by a chain of buffers beside each as far as its
# launch paths allow, repairs on the extracted wires (flow/jde_top/eco2.tcl), repairs again on new
# global routes (flow/jde_top/eco_grt.tcl) and routes every net in detail (flow/eco_route.tcl)
# into 6_1_fill of the variant eco2
TOP_ECO2_TCL = $(addprefix $(JDE_ROOT)/flow/,jde_top/eco2.tcl jde_top/eco_grt.tcl eco_route.tcl report_timing.tcl) \
  $(TOP_FINAL_TCL)
TOP_ECO2 = $(TOP_FLOW) FLOW_VARIANT=eco2 DONT_USE_CELLS="$(PLACE_DONT_USE)"

top-eco2: top-eco
	$(call stage,$(TOP_STAMPS)/eco2,$(TOP_STAMPS)/eco,$(TOP_CONFIG),routing,$(TOP_ECO2_TCL) $(TOP_SDC) $(TOP_VIEWS),\
	  $(TOP_ECO2) ECO_SOURCE_DB=$(TOP_RESULTS)/eco/6_final.odb run RUN_SCRIPT=$(JDE_ROOT)/flow/jde_top/eco2.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco2 && \
	  $(TOP_ECO2) run RUN_SCRIPT=$(JDE_ROOT)/flow/jde_top/eco_grt.tcl RUN_LOG_NAME_STEM=6_0_eco_grt && \
	  $(TOP_ECO2) run RUN_SCRIPT=$(JDE_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route && \
	  $(TOP_ECO2) PRE_FINAL_REPORT_TCL=$(TOP_FINAL_TCL) do-6_report do-gds)

# continuous integration: the lane through detailed placement in its own variant. the floorplan and
# scan targets are checked on the legal placement, since global placement left a register 3 nm past
# the core's east edge on the 190-row lane
CI_FLOW = $(LANE_FLOW) FLOW_VARIANT=ci SKIP_REPORT_METRICS=1 DONT_USE_CELLS="$(PLACE_DONT_USE)"

ci-flow:
	rm -rf $(LANE_RESULTS)/ci $(LANE_WORK)/logs/asap7/jde_lane/ci
	$(LANE_FLOW) FLOW_VARIANT=ci SKIP_REPORT_METRICS=1 DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	$(CI_FLOW) $(SCAN_REPLACE)
	$(CI_FLOW) floorplan
	$(CI_FLOW) 3_3_place_gp
	$(CI_FLOW) 3_5_place_dp
	! grep -HE "STA-[0-9]+\] .*(not found|no valid objects)" $(LANE_WORK)/logs/asap7/jde_lane/ci/*.log
	$(CI_FLOW) $(CHECK_FLOORPLAN) CHECK_DB=3_5_place_dp.odb

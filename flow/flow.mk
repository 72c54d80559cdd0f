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

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-abstract lane-check
.PHONY: top-macros top-synth top-floorplan top-place top-check ci-flow

# the flow tracks neither its configuration nor the constraint files that the flow's own constraints
# read, so a newer one of either starts a level again from synthesis
LANE_SETTINGS = $(JDE_ROOT)/flow/jde_lane/config.mk $(wildcard $(JDE_ROOT)/constraints/jde_lane*.sdc)
TOP_SETTINGS = $(JDE_ROOT)/flow/jde_top/config.mk $(wildcard $(JDE_ROOT)/constraints/jde_top*.sdc)

# lane
lane-synth:
	for file in $(LANE_SETTINGS); do [ $$file -nt $(LANE_RESULTS)/base/1_2_yosys.v ] && $(LANE_FLOW) clean_synth && break; done; true
	$(LANE_FLOW) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	$(LANE_FLOW) $(SCAN_REPLACE)

lane-floorplan: lane-synth
	$(LANE_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" floorplan

lane-place: lane-floorplan
	$(LANE_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" place

lane-check: lane-place
	$(LANE_FLOW) $(CHECK_FLOORPLAN) CHECK_DB=3_place.odb

# the views come from the lane after its clock tree, because before it the clock nets are unbuffered
# and the timing model would carry their delay as insertion. one corner a session, since with both
# corners loaded the fast view would get the slow clock-to-output. the constraints are read without
# port drivers.
lane-cts: lane-place
	$(LANE_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" cts

lane-abstract: lane-cts
	mkdir -p $(LANE_RESULTS)/views
	cp $(LANE_RESULTS)/base/4_cts.odb $(LANE_RESULTS)/views/4_cts.odb
	cp $(JDE_ROOT)/constraints/jde_lane_flow.sdc $(LANE_RESULTS)/views/4_cts.sdc
	for corner in slow fast; do \
	  $(LANE_FLOW) FLOW_VARIANT=views ABSTRACT_SOURCE=4_cts CORNERS=$$corner WRITE_VIEWS=1 \
	    do-generate_abstract || exit 1; \
	done

# top
# each corner reads its views under a library name of its own, since OpenSTA keeps only the first
# library of a name. the memory's one typical view serves both corners.
MEMORY_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
TOP_MACROS = $(foreach corner,slow fast,$(TOP_WORK)/macros/jde_lane_$(corner).lib $(TOP_WORK)/macros/fakeregfile_32x46_$(corner).lib)

$(TOP_WORK)/macros/fakeregfile_32x46_%.lib: $(MEMORY_LIB)
	mkdir -p $(dir $@)
	sed 's/^library *(fakeregfile_32x46)/library(fakeregfile_32x46_$*)/' $< > $@

$(TOP_WORK)/macros/jde_lane_%.lib: $(LANE_RESULTS)/views/jde_lane_%.lib
	mkdir -p $(dir $@)
	sed 's/^library *(jde_lane)/library(jde_lane_$*)/' $< > $@

top-macros: lane-abstract
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(TOP_MACROS)

top-synth: top-macros
	for file in $(TOP_SETTINGS); do [ $$file -nt $(TOP_RESULTS)/base/1_2_yosys.v ] && $(TOP_FLOW) clean_synth && break; done; true
	$(TOP_FLOW) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	$(TOP_FLOW) $(SCAN_REPLACE)

top-floorplan: top-synth
	$(TOP_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" floorplan

top-place: top-floorplan
	$(TOP_FLOW) DONT_USE_CELLS="$(PLACE_DONT_USE)" place

top-check: top-place
	$(TOP_FLOW) $(CHECK_FLOORPLAN) CHECK_DB=3_place.odb

# continuous integration: the lane through global placement in its own variant
CI_FLOW = $(LANE_FLOW) FLOW_VARIANT=ci SKIP_REPORT_METRICS=1 DONT_USE_CELLS="$(PLACE_DONT_USE)"

ci-flow:
	rm -rf $(LANE_RESULTS)/ci $(LANE_WORK)/logs/asap7/jde_lane/ci
	$(LANE_FLOW) FLOW_VARIANT=ci SKIP_REPORT_METRICS=1 DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	$(CI_FLOW) $(SCAN_REPLACE)
	$(CI_FLOW) floorplan
	$(CI_FLOW) 3_3_place_gp
	! grep -HE "STA-[0-9]+\] .*(not found|no valid objects)" $(LANE_WORK)/logs/asap7/jde_lane/ci/*.log
	$(CI_FLOW) $(CHECK_FLOORPLAN) CHECK_DB=3_3_place_gp.odb

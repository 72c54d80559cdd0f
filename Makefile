SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 8
OUT = build/signoff

include flow/flow.mk

.PHONY: all bench bench-lane queue-age-check ci ci-function ci-early top-synth-ci model

all: top-place

# testbench and design checks, both levels
bench:
	$(SIGNOFF) run signoff/jde_top.toml --only lock,design,bench --out $(OUT)/bench-top

bench-lane:
	$(SIGNOFF) run signoff/jde_lane.toml --only lock,design,bench --out $(OUT)/bench-lane

# the queue's second-record age read through the pop port against the search it replaced
queue-age-check:
	QUEUE_AGE_OUT=build/queue_age_check sh scripts/queue_age_check.sh

# continuous integration
ci: ci-function ci-flow ci-early

ci-function:
	$(SIGNOFF) run signoff/jde_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(OUT)/ci-top

ci-early: ci-flow top-synth-ci
	$(SIGNOFF) run signoff/jde_lane.toml --early $(LANE_WORK)/results/asap7/jde_lane/ci/3_3_place_gp.odb --out $(OUT)/ci-early-lane
	$(SIGNOFF) run signoff/jde_top.toml --early $(TOP_CI_NETLIST) --out $(OUT)/ci-early-top

# the top's own logic, with the lanes as black boxes of their RTL ports, so that CI needs no lane views
TOP_CI_NETLIST = $(TOP_WORK)/results/asap7/jde_top/ci/1_2_yosys.v
TOP_CI_FILES = $(JDE_ROOT)/rtl/jde_pkg.sv $(filter-out %/jde_pkg.sv,$(sort $(wildcard $(JDE_ROOT)/rtl/*.sv)))

top-synth-ci: $(TOP_WORK)/macros/fakeregfile_32x46_slow.lib
	rm -rf $(TOP_WORK)/results/asap7/jde_top/ci $(TOP_WORK)/logs/asap7/jde_top/ci
	$(TOP_FLOW) FLOW_VARIANT=ci SKIP_REPORT_METRICS=1 DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  VERILOG_FILES="$(TOP_CI_FILES)" SYNTH_BLACKBOXES=jde_lane \
	  ADDITIONAL_LIBS=$(TOP_WORK)/macros/fakeregfile_32x46_slow.lib \
	  ADDITIONAL_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef $(TOP_CI_NETLIST)
	# the black box keeps a generate index of the lane as a parameter, which OpenSTA cannot read
	perl -0pi -e 's/jde_lane #\(\n\s*\.r\([^)]*\)\n\s*\) (u_lane_\d)/jde_lane $$1/g' $(TOP_CI_NETLIST)
	! grep -q "jde_lane #(" $(TOP_CI_NETLIST)

# bin-path loss model, outside CI
model:
	$(MAKE) -C model/binpath run

# scan shift through every chain of the final netlists, and the cut and exchanged chains it must reject
SCAN_LANE = -lane $(LANE_RESULTS)/$(LANE_FINAL_VARIANT)/6_final.v $(LANE_RESULTS)/base/scan_chains.txt
SCAN_TOP = -top $(TOP_RESULTS)/$(TOP_FINAL_VARIANT)/6_final.v $(TOP_RESULTS)/base/scan_chains.txt

.PHONY: scan-shift scan-shift-lane scan-shift-cases
scan-shift-lane:
	tclsh scripts/scan_shift.tcl -out build/scan_shift/lane $(SCAN_LANE)

scan-shift: scan-shift-lane
	tclsh scripts/scan_shift.tcl -out build/scan_shift/top $(SCAN_LANE) $(SCAN_TOP)

scan-shift-cases:
	for case in cut swap; do \
	  ! tclsh scripts/scan_shift.tcl -out build/scan_shift/$$case $(SCAN_LANE) -case tests/cases/scan_$$case.txt || exit 1; \
	done

# the project's own checks: hold-buffer area, SLVT share, clock skew and insertion, flat timing and
# the four-state reset simulation
OWN_CHECK_DB ?= 6_final.odb
own_check = run RUN_SCRIPT=$(JDE_ROOT)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1) CHECK_DB=$(OWN_CHECK_DB)
LANE_CLOCK_FILE = $(LANE_RESULTS)/base/clock_insertion.tcl
# flat timing reads the final netlists and parasitics that sign-off writes for each level
FLAT_TOP_NETLIST ?= $(OUT)/jde_top/layout/final.v
FLAT_TOP_SPEF ?= $(OUT)/jde_top/parasitics/%s.spef
FLAT_LANE_NETLIST ?= $(OUT)/jde_lane/layout/final.v
FLAT_LANE_SPEF ?= $(OUT)/jde_lane/parasitics/%s.spef

.PHONY: own-checks lane-hold-buffers lane-slvt lane-clocks top-hold-buffers top-slvt top-clocks flat-timing four-state-reset
own-checks: lane-hold-buffers lane-slvt lane-clocks top-hold-buffers top-slvt top-clocks flat-timing four-state-reset

lane-hold-buffers:
	$(LANE_FLOW) FLOW_VARIANT=$(LANE_FINAL_VARIANT) $(call own_check,hold_buffer_area)

lane-slvt:
	$(LANE_FLOW) FLOW_VARIANT=$(LANE_FINAL_VARIANT) $(call own_check,slvt_share)

lane-clocks:
	rm -f $(LANE_CLOCK_FILE)
	status=0; for corner in slow fast; do \
	  $(LANE_FLOW) FLOW_VARIANT=$(LANE_FINAL_VARIANT) $(call own_check,clock_skew_insertion) CORNERS=$$corner \
	    LANE_CLOCK_FILE=$(LANE_CLOCK_FILE) || status=1; \
	done; exit $$status

top-hold-buffers:
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_FINAL_VARIANT) $(call own_check,hold_buffer_area)

top-slvt:
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_FINAL_VARIANT) $(call own_check,slvt_share)

top-clocks:
	status=0; for corner in slow fast; do \
	  $(TOP_FLOW) FLOW_VARIANT=$(TOP_FINAL_VARIANT) $(call own_check,clock_skew_insertion) CORNERS=$$corner LANE_CLOCK_FILE=$(LANE_CLOCK_FILE) || status=1; \
	done; exit $$status

flat-timing: $(foreach corner,slow fast typical,$(TOP_WORK)/macros/fakeregfile_32x46_$(corner).lib)
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_THREADS=$(FLOW_THREADS) scripts/flat_timing.sh

four-state-reset:
	scripts/four_state_reset.sh

# each case leaves out a reset, and the check must fail on it
.PHONY: four-state-reset-cases
four-state-reset-cases:
	mkdir -p build
	for case in never_asserted without_core without_ctl without_adc; do \
	  ! scripts/four_state_reset.sh $$(cat tests/cases/four_state_reset_$$case.args) \
	    > build/four_state_reset_$$case.log 2>&1 || exit 1; \
	  grep "^RESULT four_state_reset" build/four_state_reset_$$case.log || exit 1; \
	done

# the [power] sources of signoff/jde_top.toml, from the top's supply mesh after its floorplan
.PHONY: bump-sites
bump-sites:
	mkdir -p build
	BUMP_DB=$(TOP_RESULTS)/base/2_floorplan.odb BUMP_OUT=build/bump_sites.toml openroad -no_init -exit scripts/bump_sites.tcl
	cat build/bump_sites.toml

# sign-off of every level from the committed files, then the project's own checks. each step runs
# even when an earlier one fails, and the target fails if any did. SIGNOFF_FLAGS = --record renews
# runs/signoff.csv.
.PHONY: signoff signoff-lane signoff-top
signoff-lane: lane-$(if $(filter eco eco2 eco3 eco4 eco5 vt,$(LANE_FINAL_VARIANT)),$(LANE_FINAL_VARIANT),final)
	$(SIGNOFF) run signoff/jde_lane.toml -D variant=$(LANE_FINAL_VARIANT) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  --out $(OUT)/jde_lane

signoff-top: top-$(if $(filter eco eco2,$(TOP_FINAL_VARIANT)),$(TOP_FINAL_VARIANT),final)
	$(SIGNOFF) run signoff/jde_top.toml -D variant=$(TOP_FINAL_VARIANT) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(OUT)/jde_top

signoff:
	status=0; \
	for target in signoff-lane signoff-top top-abstract own-checks scan-shift scan-shift-cases four-state-reset-cases; do \
	  $(MAKE) -k $$target || status=1; \
	done; exit $$status

SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 8
OUT = build/signoff

include flow/flow.mk

.PHONY: all bench bench-lane ci ci-function ci-early top-synth-ci model

all: top-place

# testbench and design checks, both levels
bench:
	$(SIGNOFF) run signoff/jde_top.toml --only lock,design,bench --out $(OUT)/bench-top

bench-lane:
	$(SIGNOFF) run signoff/jde_lane.toml --only lock,design,bench --out $(OUT)/bench-lane

# continuous integration
ci: ci-function ci-flow ci-early

ci-function:
	$(SIGNOFF) run signoff/jde_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out $(OUT)/ci-top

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
SCAN_LANE = -lane $(LANE_RESULTS)/base/6_final.v $(LANE_RESULTS)/base/scan_chains.txt
SCAN_TOP = -top $(TOP_RESULTS)/base/6_final.v $(TOP_RESULTS)/base/scan_chains.txt

.PHONY: scan-shift scan-shift-lane scan-shift-cases
scan-shift-lane:
	tclsh scripts/scan_shift.tcl -out build/scan_shift/lane $(SCAN_LANE)

scan-shift: scan-shift-lane
	tclsh scripts/scan_shift.tcl -out build/scan_shift/top $(SCAN_LANE) $(SCAN_TOP)

scan-shift-cases:
	for case in cut swap; do \
	  ! tclsh scripts/scan_shift.tcl -out build/scan_shift/$$case $(SCAN_LANE) -case tests/cases/scan_$$case.txt || exit 1; \
	done

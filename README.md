# Lassen-JDE

Lassen-JDE is the PAM4 jitter decomposition engine of one 64 GS/s oscilloscope channel, in ASAP7 at
1.0 GHz. Eight identical lane partitions each take eight 10-bit ADC samples a cycle, find the crossings
of three programmable thresholds, time up to six of them to 1/64 sample, tag each with its transition
class, parity and symbol history, and send every record east at a fixed latency. The top holds the CDR
loop that steers the lanes, the bin path into twenty 32x46 SRAM banks, a normal-equation engine for the
controller's least-squares solution, and a 16-bit packet link for configuration and readout. The
specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the integration notes are in
[doc/integration.rst](doc/integration.rst).

![placed lane](runs/jde_lane_place.png)

The picture is one lane after detailed placement (run lane_place_4), 233.66 um by 41.04 um, west edge
on the left.

## State

The design is **not signed off**. Both levels exist at full size in RTL and lint clean. The lane is
placed on its floorplan within the placement target. The top has reached placement once, far from
timing. The testbench has seven runs, of which six pass (workload, slow_rate, cdr_step, resets,
reset_min, link) and one fails (bin_path). Nothing is routed, so no level has a
GDS or a full sign-off run. Every open item stands in [signoff/pending](signoff/pending) with its
figure.

Closed:
- specification, interface, review record (R1 to R18, C1 to C4), integration notes;
- the bin-path loss model: 0 records lost in 10^9 crossings at 14.1 GBd with the RTL's rules
  ([runs/binpath_model.rst](runs/binpath_model.rst));
- the lane placed at -21.6 ps worst setup slack, slow corner, ideal clocks, scan flops and 5% OCV
  ([runs/lane_placement.rst](runs/lane_placement.rst));
- `signoff run --early` passes at both levels (lane on its placed database, top on its synthesized
  netlist) and CI holds the lane's placed floorplan to its targets ([runs/ci_flow.rst](runs/ci_flow.rst)).

Open:
- the bench run bin_path fails: the reference model still has the one-stage arbiter, so the queue-full
  and saturation counts differ by 2 under a flood of two banks;
- the workload bins 16,515 records per kcycle against at least 17,400, because with the 14-frame loop
  delay about 1.1 records a frame come out unclassified;
- the top's placement (-2.09 ns worst slack in its first run), then clock trees, routing and GDS at both
  levels, scan chains, the project's own checks and `make signoff`;
- sizes: the lane is about 42,000 cells (lane_queue about half), twice the plan, so the die is about
  291 by 377 um against the plan's 195 by 255 um; N_TIMERS stays 6 (see the trial-synthesis record);
- the changes to the bin path made after the design review (two-stage arbiter, staged entry, sixteen
  queue columns, CDR loop delay of 14 frames) have not had a review of their own.

## Targets

Figures come from the runs named in the last column; none is from a routed database. Bench figures are
from `make bench` on the commit that carries this README.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, adc_clk_k | 1.0 GHz | lane -21.6 ps WNS after placement; top -2,086 ps | lane_place_4, top first placement |
| Hold, SS/TT/FF | met | not measured (no clock tree) | |
| Sample-to-TIE latency | at most 12 cycles, equal on all lanes | 11 on every lane, spread 0 | bench test=workload |
| CDR correction to lanes | within 8 cycles | 5 | bench test=workload |
| Dropped crossings at 14.1 GBd | 0 | 0 of 148,619 (RTL); 0 in 10^9 (loss model) | bench test=workload; binpath_model, seed 1 |
| Binned per kcycle | at least 17,400 | 16,515 (RTL, missed); 17,625 mean (loss model) | bench test=workload; binpath_model, seed 1 |
| Lane cells | 44,000 (limit), about 22,000 (plan) | 41,886 before scan | lane_trial_synthesis |
| Lane utilization | 58% at start | 59.0% after global placement | ci_flow_1 |
| SLVT share | at most 32% | 5.7% (lane, placement) | lane_place_3 |
| Clock skew, insertion | 100 / 595 ps core, 80 / 350 ps adc | not measured | |
| Hold-buffer area | 8% lane, 10% top | not measured | |
| Static IR drop | 0.5% lane, 2.0% top | not measured | |

The run table is [runs/runs.csv](runs/runs.csv).

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`, `PDK_ROOT`), Yosys with read_slang, OpenROAD, Verilator and make.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make bench` | sign-off's lock, design and bench checks of the top |
| `make ci-flow` | the lane through global placement and the floorplan check |
| `make lane-place`, `make top-place` | the flow of each level through placement |
| `make model` | the bin-path loss model (about 3 minutes, outside CI) |

`make ci` runs the function checks, the lane through global placement with the floorplan and scan
target check, the top's synthesis with the lanes as black boxes, and `signoff run --early` on both
levels. Build output goes to build/, which may be a link to a scratch disk.

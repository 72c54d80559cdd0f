# Lassen-JDE

Lassen-JDE is the PAM4 jitter decomposition engine of one 64 GS/s oscilloscope channel, in ASAP7 at
1.0 GHz. Eight identical lane partitions each take eight 10-bit ADC samples a cycle, find the crossings
of three programmable thresholds, time up to six of them to 1/64 sample, tag each with its transition
class, parity and symbol history, and send every record east at a fixed latency. The top holds the CDR
loop that steers the lanes, the bin path into twenty 32x46 SRAM banks, a normal-equation engine for the
controller's least-squares solution, and a 16-bit packet link for configuration and readout. The
specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the integration notes are in
[doc/integration.rst](doc/integration.rst), and the review record is
[doc/design_review.rst](doc/design_review.rst).

![lane after global routing](runs/jde_lane_grt.png)

The picture is one lane of the current RTL after global routing (run lane_queue_age_grt in the run
table, commit eb24647), 240.35 um by 54.00 um, west edge on the left: its placed cells, drawn
without M1, M2 and M5, and its M6 supply pins across it. The padded lane after its first round of detailed
routing (run lane_pad_drt1, commit a59ae64) is in [runs/jde_lane_route1.png](runs/jde_lane_route1.png). The routed lane and top of the previous RTL
are in [runs/jde_lane_route.png](runs/jde_lane_route.png) and [runs/jde_top_route.png](runs/jde_top_route.png).

## State

The design is **not signed off**, and at this commit neither level has a routed database or a
sign-off run. The RTL changed twice after the freeze. Commit c452a35 changed the grant loop between
the lanes' queues and the top's arbiter, whose setup misses at both levels were the reason
([runs/grant_loop_rtl.rst](runs/grant_loop_rtl.rst), [runs/lane_eco.rst](runs/lane_eco.rst)).
Commit eb24647 reads the second record's age through the queue's pop port instead of searching it
over all 48 slots for every bank, because the lane's detailed-routing violations lay in that
search ([runs/queue_age.rst](runs/queue_age.rst)). Where a figure below comes from the previous RTL
(commit 5acdd1a) it says so; those runs are described in their records and no longer describe the
RTL on main.

- the lane (commits eb24647 and 16c4ce5, `make lane-final FLOW_THREADS=10`): at 58% utilization the lane of
  commit c452a35 did not route at 160 or 190 rows, and at 200 rows and 52% detailed routing still
  left 5,133 violations after eight passes of 40 to 60 minutes ([runs/lane_height.rst](runs/lane_height.rst)).
  With the queue's age search removed (commit eb24647), the lane has 6,224 um2 of cells with scan
  and keeps the 240.35 um by 54.00 um outline at 48.9%; its detailed routing fell to 129
  violations after twelve passes of 18 to 34 minutes, and was stopped without a routed database
  ([runs/queue_age.rst](runs/queue_age.rst)). Most of what was left lay in a band of the queue's
  many-input selection gates, so legalization now keeps a free site beside every combinational
  gate with four or more inputs (commit 16c4ce5, [runs/lane_route.rst](runs/lane_route.rst)). The
  padded lane (run lane_pad) met setup after the tree (+0.224 ps at SS, 1,518 hold buffers, +6.0 ps
  of hold) and on the global routes (+0.080 ps, +6.0 ps, estimated parasitics), with no overflow
  after 3 extra rounds. Detailed routing now runs in rounds that save their database: the first
  round (`make lane-route FLOW_THREADS=11`, commit a59ae64) left 35,591 violations after its first
  pass, 11,469 after its second, 9,625 after its third and 1,935 after its fourth (36,552, 12,471,
  10,487 and 2,532 without padding), and saved its database; 1,101 of them still lie in the band of
  the queue's selection logic. The round that routes on from that database is not written yet.
  No sign-off has run on this lane;
- the top (run 15, `make top-cts` and `make top-grt` with `KEEP_LANE_VIEWS=1 LANE_VIEW_STAGE=4_cts`
  at commit 16c4ce5, on the post-CTS views of the current lane before padding): the die is
  360.23 um by 481.14 um, 1.34 to 1. After the tree the grants into the lanes missed setup by
  64.9 ps (TNS -0.95 ns, with the flow's 45 ps lane-input margin in), as in run 14 (-64.6 ps),
  although the new lane view asks 414.9 ps of setup at its grant pins where the old one asked
  486.1 ps; hold repair left +15.0 ps with 9,178 buffers. Global routing ended with no overflow,
  and on the global routes the flow's repair left -4.9 ps on two grant endpoints (TNS -5.6 ps) and
  +15.0 ps of hold (331 buffers). The post-route long-wire repair (100 buffers on 90 nets) then left -10.1 ps, and the
  new setup repair after it -4.76 ps (TNS -5.37 ps) and +13.87 ps of hold, with two pins up to
  351.5 ps of slew against 320 ps. The top is not routed in detail, and it must be built
  again on the routed lane's views ([runs/top_run15.rst](runs/top_run15.rst));
- the bench, coverage and mutants on the current RTL (`make ci-function` in the CI runs on commits
  6fe85cc and a59ae64): the bench passes (20 of 20 items), and coverage and mutants pass, with the
  same three survivors in both runs, listed below. The bench's runs took 56 s together on a loaded
  machine, against 40 s ([runs/bench_time.rst](runs/bench_time.rst));
- the four-state reset check on the current RTL (commit eb24647) passes, and fails on each of its four cases.

The last complete pair, on the previous RTL, was the lane's fourth ECO round (recorded sign-off
at commit 1d8137e: **OPEN** on slack alone, -21.1 ps at SS, 25 checks passing) and the top's ECO
round on run 10 (sign-off at commit 80a7c19: **OPEN** on slack, -21.8 ps at SS, and levels alone,
28 checks passing), with flat timing at -87.4 ps ([runs/lane_eco.rst](runs/lane_eco.rst),
[runs/top_eco.rst](runs/top_eco.rst)). `make signoff` from a clean clone was last run on commit
97f4567 ([runs/top_signoff.rst](runs/top_signoff.rst)).

RTL freeze: the RTL was frozen at commit 5acdd1a and changed twice since, at c452a35 and eb24647, for
the reasons above. The die outline that the floorplan gives is 360.23 um by 481.14 um, with the lane
240.35 um by 54.00 um, sized at 52% utilization and now at 48.9%. At the specification's starting
58% the lane did not route (above).

Closed:
- specification, interface, integration notes, review record (R1 to R22, C1 to C4), with the bin-path
  changes after the first review worked through in ten cases (R22 corrects the specification);
- RTL of both levels at full size, N_TIMERS = 6; the top's bench passes all twenty items with
  99.4% of lines and 97.4% of branches, and its mutant check catches 29 of 30 (19 of 20
  control), on commit f925111; coverage and mutants run in CI;
- the bench's workload figures meet every locked goal;
- the four-state reset check on the current RTL;
- CI: the function checks with coverage and mutants, the lane through detailed placement with the
  floorplan and scan target check, and `signoff run --early` at both levels; `.ci/run` passed on a
  clean clone of commit a59ae64 with an empty HOME in 69 minutes 16 seconds, beside the lane's
  11-thread detailed routing and the top's 4-thread global routing. The commits after a59ae64
  change documents, run records, signoff/pending and one comment in the lane's configuration only.

Open:
- the lane of the current RTL: the rest of detailed routing (the first round's database is
  saved; a round that routes on from it is not written yet), GDS, its sign-off, its timing views
  from the routed lane, and the own checks that read its final database (hold-buffer area, SLVT share, clock
  skew and insertion, scan shift);
- the lane's utilization: the specification starts partitions at 58%, and the lane is at 48.9%,
  in the outline that was sized at 52% because at 58% it did not route;
- the top of the current RTL: after the clock tree of run 15 the grants into the lanes miss setup
  by 64.9 ps with the flow's 45 ps lane-input margin, as in run 14 (-64.6 ps), although the new
  lane view asks 71 ps less setup at its grant pins; in run 14 the worst grant left its register
  574.5 ps into the cycle, 245 ps after lane 0's clock pin, while the requests in the other
  direction had about 1 ps left, so the loop through the arbiter and the lanes' queues has little
  margin at this die size. On the global routes of run 15 the repairs leave -4.76 ps on the grants
  (TNS -5.37 ps) and two pins over the slew limit. Detailed routing, sign-off, flat timing and the
  top's own checks have not run on this RTL;
- the bench's runs take 56 s together at both levels on a loaded machine (sign-off bench runs on
  commit e7c7201; 84 s in the CI run on commit a59ae64 beside 11 threads of detailed routing),
  against 40 s. The reference model's bin path and signature were made cheaper
  without changing any result (76 s to 63 s in the same conditions), and the queue's age search is
  gone from the RTL. What is left is mostly the RTL, with the lane queue's other searches over all
  48 slots ([runs/bench_time.rst](runs/bench_time.rst));
- the core_clk skew across lanes and top, last read at 187.0 ps and 693.1 ps of insertion at SS on
  the previous RTL, against 100 ps and 595 ps;
- three mutants of the top survived on the previous RTL, and three on the current one (CI runs on
  6fe85cc and a59ae64): the link reset clear with core_hold stuck at 1 and an arbiter staging reset, which show
  only under resets shorter than the 16 ns minimum ([runs/top_mutants.rst](runs/top_mutants.rst)),
  and one slot's stepped age inverted in lane 2's queue, which can change a request's age class and
  so the arbitration order. The bench does not compare requests and grants cycle by cycle, and saw
  no difference in records or bins. A scratch bench that compares them with the model catches 107
  and 96, but sign-off rejects a bench that reaches inside the design, so it is not in the
  repository ([runs/top_mutants.rst](runs/top_mutants.rst)); the lane's timer-select usable bit cannot be seen through the top
  ([runs/lane_mutants.rst](runs/lane_mutants.rst));
- that scratch bench also found two cycles in which the model granted a bank that the design did
  not, each during a link access to a bank, where the specification withholds the grant as the
  design does. It was not confirmed that the accesses were to those banks, and records and bins
  agree ([runs/top_mutants.rst](runs/top_mutants.rst));
- sizes: the lane synthesizes to 49,179 cells and the top's own logic to 64,132, against the plan's
  estimates of half that, so the die is 360.23 by 481.14 um against the plan's 195 by 255 um;
- the four-state reset check runs Icarus on a copy of the RTL with constructs that Icarus 13 cannot
  read rewritten by a patch. Core reset alone leaves no unknown state where ctl or adc reset is left
  out, so these two are found only by `link_reset` and `frame_valid` before their late release.
  `link_tx_data` is unknown after reset while `link_tx_valid` is low, which the interface allows
  (data is defined only with its valid), and the check leaves it out.

Every open item stands in [signoff/pending](signoff/pending) with its figure.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, adc_clk_k | 1.0 GHz | current RTL: lane +0.080 ps setup at SS after repair on the global routes (estimated, padded lane); top -64.9 ps after the clock tree and -4.76 ps after repair on the global routes (estimated, lane views of the unpadded lane after its tree). Previous RTL, signed off: lane -21.1 ps, top -21.8 ps (missed) | lane_pad_grt, top_run15_cts, top_run15_grt; previous: lane sign-off (fourth ECO round), top sign-off (ECO round on run 10) |
| Hold, SS/TT/FF | met | current RTL: lane +6.0 ps at SS after repair on the global routes; top +15.0 ps after the clock tree and +13.87 ps on the global routes. Previous RTL: met at both levels in both modes at every corner | same |
| Sample-to-TIE latency | at most 12 cycles, equal on all lanes | 11 on every lane, spread 0 | bench test=workload (commit f925111) |
| CDR correction to lanes | within 8 cycles | 5 | bench test=workload (commit f925111) |
| Dropped crossings at 14.1 GBd | 0 | 0 (RTL); 0 in 10^9 (loss model) | bench test=workload (commit f925111); binpath_model, seed 1 |
| Binned per kcycle | at least 17,400 | 17,607 | bench test=workload (commit f925111) |
| Lane cells | 44,000 (1.5 times allowed) | 49,179 synthesized (6,224 um2 with scan; 52,292 before the age change) | lane synthesis (commit eb24647) |
| Top cells (own) | 40,000 (1.5 times allowed) | 64,132 synthesized | top synthesis (commit c1e6b74) |
| Lane utilization | 58% at start | started at 58% (160 and 190 rows), which did not route, then 52% at 200 rows; now 48.9% at the floorplan in the same outline (missed, listed) | lane_160rows, lane_190rows, lane_200rows; lane floorplan (commit eb24647) |
| Top channels | at most 12 um | 3.24 um | top floorplan (commit a52be5d) |
| Outline | about 1.3 to 1, long north-south | 360.23 um by 481.14 um, 1.34 to 1 | top floorplan (commit a52be5d) |
| SLVT share | at most 32% | not read on the current RTL; previous RTL lane 8.73%, top 1.22% | `make lane-slvt`, `make top-slvt` |
| Clock skew, insertion | 100 / 595 ps core, 80 / 350 ps adc | not read on the current RTL; previous RTL: core_clk across lanes and top 187.0 / 693.1 ps at SS (missed), lane alone 84.2 / 368.4 ps, adc_clk_k 11.8 / 92.8 ps | `make lane-clocks`, `make top-clocks` (commit 8238407) |
| Hold-buffer area | 8% lane, 10% top | not read on the current RTL; previous RTL lane 4.71%, top 6.34% | `make lane-hold-buffers`, `make top-hold-buffers` |
| Four-state reset | no unknown control output or state | 0 unknown and 0 reset state misses from 20 to 280 ns; each of the four reset cases fails | `make four-state-reset`, `make four-state-reset-cases` (RTL of commit eb24647) |
| Scan chains | 16 chains, lockups at branch changes | not shifted on the current RTL; previous RTL: lane 2 x 2,018 with 2 lockup latches, top 16 chains of 2,597 or 2,598 registers, shift passed through every chain | `make scan-shift-lane`, `make scan-shift` |
| Static IR drop | 0.5% lane, 2.0% top | not read on the current RTL; previous RTL lane 0.46%, top 1.85% VDD, 1.68% VSS | lane and top sign-off |
| Power | | not read on the current RTL; previous RTL lane 12.13 mW, top with eight lanes 277.5 mW | lane and top sign-off |

The run table is [runs/runs.csv](runs/runs.csv).

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`, `PDK_ROOT`), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, Tcl
and make.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make bench` | sign-off's lock, design and bench checks of the top |
| `make ci-flow` | the lane through detailed placement and the floorplan check |
| `make lane-final`, `make top-final` | the flow of each level to GDS; each stage runs again only when its inputs' content changes |
| `make lane-grt`, `make top-grt` | each level through global routing and the repair on the global routes, where runs are judged before detailed routing (`make lane-route`, `make top-route`); the lane's detailed routing stops after the passes that `DETAILED_ROUTE_END_ITERATION` allows and saves its database |
| `make lane-eco` | the scripted ECO round on the routed lane (repair, then routing of every net from its guides), then its final report and GDS (variant eco) |
| `make lane-eco2` | a second round on the routed ECO lane that swaps threshold voltages and keeps every wire (variant eco2) |
| `make lane-eco3`, `make lane-eco4` | a third round that splits the grant fan-out by place, repairs and routes every net again (variant eco3), and a fourth that swaps threshold voltages on it (variant eco4); written for the lane of the previous RTL. Sign-off and the lane views take the variant named by `LANE_FINAL_VARIANT` (default base, the flow's own lane) |
| `make lane-eco5`, `make top-eco2` | trials of useful skew: clock delay chains on the registers that capture late paths, repair and routing of every net, on the lane's fourth round and on the top's first round; not handed over |
| `make top-eco` | the scripted ECO round on the routed top (repair on the extracted wires with the global router closed, a new global route of every net and a second repair on it, then routing of every net), then its final report and GDS (variant eco; `TOP_FINAL_VARIANT`, default base) |
| `make lane-abstract` | the lane's LEF and its Liberty views at the slow, fast and typical corners, one corner a session, and the GDS that goes with them; `LANE_VIEW_STAGE=4_cts` writes them from the lane after its clock tree, so that the top can start early |
| `make bump-sites` | the [power] sources of signoff/jde_top.toml: points under the 20 um bump pads on the top's M9 straps, from its floorplan |
| `make signoff` | every level to GDS, `signoff run` at the lane and the top, then the project's own checks and the scan shift; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks` | hold-buffer area, SLVT share, clock skew and insertion, flat timing and the four-state reset simulation |
| `make scan-shift`, `make scan-shift-cases` | the shift simulation through every chain, and the cut and exchanged chains it must reject |
| `make four-state-reset-cases` | the four-state reset simulation with each reset left out, which it must reject |
| `make model` | the bin-path loss model (about 3 minutes, outside CI) |

`make ci` runs the function checks with mutants, the lane through detailed placement with the floorplan
and scan target check, the top's synthesis with the lanes as black boxes, and `signoff run --early` on
both levels. Build output goes to build/, which may be a link to a scratch disk.

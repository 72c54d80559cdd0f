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

![routed lane](runs/jde_lane_route.png)

The picture is one lane of the current RTL after detailed routing and fill (its sign-off at commit
5bdc419), 240.35 um by 54.00 um, west edge on the left: its cells and supply shapes, drawn without
M1, M2, M5 and the signal wires, and its M6 supply pins across it. The lane after global routing
(commit eb24647) is in [runs/jde_lane_grt.png](runs/jde_lane_grt.png), and the padded lane after
its first four passes of detailed routing (commit a59ae64) in
[runs/jde_lane_route1.png](runs/jde_lane_route1.png). The routed top of run 17 (its eight lanes west,
its memories east, drawn without M1, M2, M5, M8, M9 and the signal wires) is in
[runs/jde_top_route.png](runs/jde_top_route.png).

## State

The design is **not signed off**. The lane of the current RTL is routed and fails its sign-off (laid
out again at commit 3dd0daa with repair margins and balanced port clocks: 21 checks pass, setup
-24.7 ps at SS, one clock-net short, [runs/lane_margins.rst](runs/lane_margins.rst); the lane item
below is the earlier lane, whose views the top of run 17 read), and
the top of the current RTL is routed and misses setup and hold in sign-off. The RTL changed three times after the freeze. Commit c452a35 changed the grant loop
between the lanes' queues and the top's arbiter, whose setup misses at both levels were the reason
([runs/grant_loop_rtl.rst](runs/grant_loop_rtl.rst), [runs/lane_eco.rst](runs/lane_eco.rst)).
Commit eb24647 reads the second record's age through the queue's pop port instead of searching it
over all 48 slots for every bank, because the lane's detailed-routing violations lay in that
search ([runs/queue_age.rst](runs/queue_age.rst)). Commit 46f4fb8 raises `link_reset` in the cycle
in which the link closes: before it, a response word held at `link_tx` was withdrawn one ctl_clk
cycle before `link_reset` rose, which the interface allows only while `link_reset` is high. Where a
figure below comes from the previous RTL (commit 5acdd1a) it says so; those runs are described in
their records and no longer describe the RTL on main.

- the lane (lane RTL of commit eb24647, padded gates of commit 16c4ce5): built again from synthesis
  on a new machine at commit c4c4d6d, it gave every figure of run lane_pad again (+0.080 ps of setup
  and +6.0 ps of hold on the global routes with no overflow). Detailed routing is one run to the
  router's sixteenth pass (commit d0e8c0e, `make lane-route FLOW_THREADS=11`, 3 h 32 min), which
  left 5 router violations. Sign-off's routing check finds four of them, and its LVS two shorts
  (VDD to a payload clock net and to a queue net, and two queue nets to each other), where the M3
  pads of the supply via stacks meet the densest cells of the queue. Second rounds that routed
  again the nets in them, or every net within 1 um, made the lane worse (17 violations and 4 shorts
  after the round of the seven nets), so the second round routes no net (commit 5bdc419,
  [runs/lane_route.rst](runs/lane_route.rst)). The lane's sign-off at commit 5bdc419
  (`make signoff-lane SIGNOFF_THREADS=6`) is **FAIL** with 20 checks passing: setup at SS
  -54.3 ps on 414 endpoints (TNS -7.59 ns, the grants into the queue), hold at FF -0.6 ps on one
  scan input, slew over the limit at 278 pins at SS, `scan_out` without port buffers, core_clk port
  skew 55.9 ps against 50 ps, the four routing violations and two shorts, and a crossing: the adc
  reset synchronizer's first stage ends the adc_clk segment of a scan chain, which the stitching
  script does not prevent (it moves a first stage only away from the end of the whole chain). Its
  power is 11.99 mW at TT; IR drop, DRC, equivalence, gate simulation and the function checks
  pass. The own checks on it: hold-buffer area 2.49%, SLVT 4.49%, core_clk skew at SS 102.9 ps
  against 100 ps (missed) with 370.8 ps of insertion, and scan shift through both chains passes.
  Its func and shift views at SS, TT and FF and the flow views that the top reads are written
  from this routed database (`make lane-abstract`);
- the top (run 17, RTL of commit 46f4fb8, on the routed lane's views written at commit 5bdc419,
  `make top-grt FLOW_THREADS=8`): the routed lane's LEF obstructs M1 to M6 over each lane and its
  views carry more clock insertion, so the top's tree was delayed at its root by 116.5 ps to meet
  the lanes. After the tree the grants into lane 7 missed setup by 94.6 ps (TNS -3.93 ns) with
  8,080 hold buffers and +13.5 ps of hold. Global routing needed 27 extra rounds and ended with no
  overflow; after the repairs on it setup reads -6.56 ps (TNS -17.6 ps, the grant into lane 7) and
  hold +5.55 ps at SS on estimated parasitics. Detailed routing (`make top-route FLOW_THREADS=14`,
  64 minutes) converged to no violation in eight passes, with no antenna violation. `make
  top-final` wrote its GDS and `make top-abstract` its LEF and its func and shift views at SS, TT
  and FF. The own checks on it: hold-buffer area 5.94% and SLVT 1.72% pass; core_clk across lanes
  and top reads 186.9 ps of skew and 741.8 ps of insertion at SS and 115.4 ps of skew at FF
  (missed); scan shift passes through all 16 chains of the top with the lanes' netlists. Its first
  sign-off run was killed by the out-of-memory handler, beside other runs, before its verdict; it
  read setup -63.3 ps at SS (102 endpoints, the lanes' age requests into the arbiter), hold -6.2 to
  -7.4 ps at SS, TT and FF on scan inputs between bin banks, output hold in shift -19.1 ps at FF on
  `link_tx_data[4]`, and slew over the limit at 6 pins (329.6 ps). A second run alone passed LVS,
  IR drop (1.72% VDD, 1.76% VSS against 2.0%), power, equivalence, crossings, gate simulation, the
  bench, coverage and mutants, and failed routing on one M3 corner-spacing marker; it was ended during its DRC, which alone
  (`--only drc`) failed on one M3 corner-to-corner marker at the same place, so the top does not
  pass sign-off, though no run gave it a full verdict. Flat timing across the
  hierarchy on its SPEF: func setup -63.2 ps at SS, +305.9 ps at FF and +192.0 ps at TT; func hold
  -6.2 ps at SS, -16.7 ps at FF and -7.4 ps at TT; shift setup met, shift hold +2.0 ps at SS,
  -19.1 ps at TT and -29.1 ps at FF ([runs/top_run17.rst](runs/top_run17.rst));
- the bench, coverage and mutants at commit 46f4fb8 (`make ci-function SIGNOFF_THREADS=4`, beside the
  lane's clock tree): the bench passes (20 of 20 items), lines 99.4% and branches 97.4%, and
  mutants 29 of 30 (18 of 20 control), with the three survivors listed below. The bench's seven
  runs took 35.5 s of simulation, against 40 s. Its resets run holds the first response word of a READ_REG with
  `link_tx_ready` low through twelve ctl resets and twelve core resets at phases spread over a
  ctl_clk cycle, and its link monitor fails on a word that leaves `link_tx` while `link_reset` is
  low. On the RTL before commit 46f4fb8 the run failed at each of its first eight resets, where it
  stops;
- the four-state reset check at commit 46f4fb8 passes, and fails on each of its four cases;
- hand-off views: `make lane-abstract` and `make top-abstract` write each level's LEF and its
  Liberty views of func and shift at SS, TT and FF from its routed database, and each level's pin
  script writes its pin order file (553 lane pins and 1,685 top pins in this build).

The last complete pair, on the previous RTL, was the lane's fourth ECO round (recorded sign-off
at commit 1d8137e: **OPEN** on slack alone, -21.1 ps at SS, 25 checks passing) and the top's ECO
round on run 10 (sign-off at commit 80a7c19: **OPEN** on slack, -21.8 ps at SS, and levels alone,
28 checks passing), with flat timing at -87.4 ps ([runs/lane_eco.rst](runs/lane_eco.rst),
[runs/top_eco.rst](runs/top_eco.rst)). The lane's ECO rounds (`make lane-eco` to `make lane-eco5`)
and the top's (`make top-eco`, `make top-eco2`) were written for that RTL and run at commit cba70c2, its last, where
their scripts are the same as now; they stay in the tree outside the build and CI. `make signoff` from a clean clone was last run on commit 97f4567
([runs/top_signoff.rst](runs/top_signoff.rst)).

RTL freeze: the RTL was frozen at commit 5acdd1a and changed three times since, at c452a35, eb24647
and 46f4fb8, for the reasons above. The die outline that the floorplan gives is 360.23 um by
481.14 um, with the lane 240.35 um by 54.00 um, sized at 52% utilization and now at 48.9%. At the
specification's starting 58% the lane did not route (above).

Closed:
- specification, interface, integration notes, review record (R1 to R22, C1 to C4), with the bin-path
  changes after the first review worked through in ten cases (R22 corrects the specification);
- RTL of both levels at full size, N_TIMERS = 6; at commit 46f4fb8 the top's bench passes all twenty
  items with 99.4% of lines and 97.4% of branches, and its mutant check catches 29 of 30 (18 of 20
  control); coverage and mutants run in CI;
- the bench's workload figures meet every locked goal;
- the four-state reset check on the current RTL;
- CI: the function checks with coverage and mutants, the lane through detailed placement with the
  floorplan and scan target check, and `signoff run --early` at both levels; `.ci/run` passed on a
  clean clone of commit d8c4f55 with an empty HOME in 40 minutes 26 seconds, with
  `SIGNOFF_THREADS=4` beside the lane's detailed routing at 14 threads;

Open:
- the lane of the current RTL fails its sign-off. The earlier lane (above, commit 5bdc419) missed setup at SS by 54.3 ps, hold at FF by
  0.6 ps, slew at 278 pins, the scan_out port buffers, core_clk port skew, four routing violations
  and two shorts, and the synchronizer stage at the end of a chain segment; its core_clk skew at SS (102.9 ps)
  misses the 100 ps target. The flow changes of commit 3dd0daa address each of these but the
  routing violations. The lane laid out with them (+28.0 ps of setup and +10.0 ps of hold on its
  global routes, 4 router violations after sixteen passes) signed off at commit 3dd0daa as
  **FAIL** with 21 checks passing: crossings and port skew now pass and hold is met at every
  corner (+0.5 ps at FF); setup misses by 24.7 ps at SS on 34 endpoints, 8 pins break the slew
  limit (337.9 ps), and one short between two payload clock nets on M4 fails routing and LVS and
  gives 4 clock pins 61.1 ps of slew at TT. Own checks: hold buffers 2.96%, SLVT 9.46%, scan shift
  passes, core_clk skew 103.7 ps at SS (missed). Its views and the top on them have not run, and
  the README's other lane figures are those of the earlier lane
  ([runs/lane_margins.rst](runs/lane_margins.rst));
- the bench's run time against the specification's 40 s: its seven runs took 35.5 s of simulation
  in the function run on commit 46f4fb8 and 37.1 s in the CI run on commit d0e8c0e, but 50.3 s in
  the CI run on commit 5bdc419, which shared the machine with the top's clock tree and the lane's
  sign-off, whose own bench and mutant runs ran at the same time, 48.3 s in the CI run on
  commit 3dd0daa beside the lane's clock tree and global routing at 14 threads, and 43.3 s in the
  CI run on commit d8c4f55 beside the lane's detailed routing at 14 threads. On the first machine they took
  56 s when it was loaded (commit e7c7201) and 84 s in the CI run on commit a59ae64 beside 11
  threads of detailed routing ([runs/bench_time.rst](runs/bench_time.rst));
- the lane's utilization: the specification starts partitions at 58%, and the lane is at 48.9%,
  in the outline that was sized at 52% because at 58% it did not route;
- the top of the current RTL: built through global routing on the routed lane's views (run 17),
  routed in detail with no router violation: setup misses by 63.3 ps at SS, hold by up to 7.4 ps on scan
  inputs and 19.1 ps on a link output in shift, 6 pins over the slew limit, and core_clk skew and
  insertion across lanes and top miss their targets; flat timing misses hold at every corner in
  func and at FF in shift; sign-off's routing check and DRC each find one M3 corner-spacing
  marker, at (254.80, 71.22) um in bin bank 2. The tree builder had moved the clock muxes'
  output gates away from their ports; the flow holds them in place from commit d8c4f55, which no
  top run has used yet;
- three mutants of the top survive on the current RTL (function run on commit 46f4fb8, as in the CI
  runs on 6fe85cc and a59ae64): the link reset clear with core_hold stuck at 1 and an arbiter
  staging reset, which show only under resets shorter than the 16 ns minimum
  ([runs/top_mutants.rst](runs/top_mutants.rst)), and one slot's stepped age inverted in lane 2's
  queue, which can change a request's age class and so the arbitration order. The bench does not
  compare requests and grants cycle by cycle, and saw no difference in records or bins. A scratch
  bench that compares them with the model catches the staging reset and the inverted age, but
  sign-off rejects a bench that reaches inside the design, so it is not in the repository
  ([runs/top_mutants.rst](runs/top_mutants.rst)); the lane's timer-select usable bit cannot be seen
  through the top ([runs/lane_mutants.rst](runs/lane_mutants.rst));
- that scratch bench also found two cycles in which the model granted a bank that the design did
  not, each during a link access to a bank, where the specification withholds the grant as the
  design does. It was not confirmed that the accesses were to those banks, and records and bins
  agree ([runs/top_mutants.rst](runs/top_mutants.rst));
- sizes: the lane synthesizes to 49,179 cells and the top's own logic to 64,161, against the plan's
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
| core_clk, adc_clk_k | 1.0 GHz | current RTL: lane -54.3 ps at SS in its sign-off (routed, 414 endpoints, the grants into the queue; the flow estimated +0.080 ps on the global routes); top -94.6 ps after the clock tree and -6.56 ps after repair on the global routes (estimated, on the routed lane's views). Previous RTL, signed off: lane -21.1 ps, top -21.8 ps (missed) | lane sign-off at 5bdc419 (lane_drt16_signoff), top_run17_cts, top_run17_grt; previous: lane sign-off (fourth ECO round), top sign-off (ECO round on run 10) |
| Hold, SS/TT/FF | met | current RTL: lane +10.0 ps at SS, +6.4 ps at TT, -0.6 ps at FF on one scan input (sign-off, missed); top +13.5 ps after the clock tree and +5.55 ps at SS on the global routes. Previous RTL: met at both levels in both modes at every corner | same |
| Sample-to-TIE latency | at most 12 cycles, equal on all lanes | 11 on every lane, spread 0 | bench test=workload (function run on commit 46f4fb8) |
| CDR correction to lanes | within 8 cycles | 5 | bench test=workload (function run on commit 46f4fb8) |
| Dropped crossings at 14.1 GBd | 0 | 0 (RTL); 0 in 10^9 (loss model) | bench test=workload (function run on commit 46f4fb8); binpath_model, seed 1 |
| Binned per kcycle | at least 17,400 | 17,605 (17,607 before commit 46f4fb8) | bench test=workload (function run on commit 46f4fb8) |
| Lane cells | 44,000 (1.5 times allowed) | 49,179 synthesized (6,224 um2 with scan; 52,292 before the age change) | lane synthesis (commit eb24647) |
| Top cells (own) | 40,000 (1.5 times allowed) | 64,161 synthesized | top synthesis (run 16, commit 46f4fb8) |
| Lane utilization | 58% at start | started at 58% (160 and 190 rows), which did not route, then 52% at 200 rows; now 48.9% at the floorplan in the same outline (missed, listed) | lane_160rows, lane_190rows, lane_200rows; lane floorplan (commit eb24647) |
| Top channels | at most 12 um | 3.24 um | top floorplan (commit a52be5d) |
| Outline | about 1.3 to 1, long north-south | 360.23 um by 481.14 um, 1.34 to 1 | top floorplan (commit a52be5d) |
| SLVT share | at most 32% | current RTL: lane 4.49%, top 1.72% (routed). Previous RTL lane 8.73%, top 1.22% | `make lane-slvt` at 5bdc419, `make top-slvt` on run 17 |
| Clock skew, insertion | 100 / 595 ps core, 80 / 350 ps adc | current RTL: core_clk across lanes and top 186.9 / 741.8 ps at SS and 115.4 / 465.4 ps at FF (missed); lane alone 102.9 / 370.8 ps at SS (skew missed); adc_clk_k 9.9 / 92.1 ps at SS. Previous RTL: core_clk across lanes and top 187.0 / 693.1 ps at SS (missed) | `make lane-clocks` at 5bdc419, `make top-clocks` on run 17 |
| Hold-buffer area | 8% lane, 10% top | current RTL: lane 2.49% (2,409 buffers), top 5.94% (8,737 buffers). Previous RTL lane 4.71%, top 6.34% | `make lane-hold-buffers` at 5bdc419, `make top-hold-buffers` on run 17 |
| Flat timing across the hierarchy | hold met at SS, TT and FF | current RTL (run 17 with the lane of 5bdc419): func hold -6.2 ps at SS, -7.4 ps at TT, -16.7 ps at FF; shift hold +2.0 ps at SS, -19.1 ps at TT, -29.1 ps at FF (missed); func setup -63.2 ps at SS | `make flat-timing` on the SPEF of the first sign-off run of run 17 |
| Four-state reset | no unknown control output or state | 0 unknown and 0 reset state misses from 20 to 280 ns; each of the four reset cases fails | `make four-state-reset`, `make four-state-reset-cases` (RTL of commit 46f4fb8) |
| Scan chains | 16 chains, lockups at branch changes | current RTL: shift passes through the lane's 2 chains and the top's 16 chains of the final netlists | `make scan-shift-lane` at 5bdc419, `make scan-shift` on run 17 |
| Static IR drop | 0.5% lane, 2.0% top | current RTL: lane 0.395% VDD (2.77 mV), 0.364% VSS; top 1.72% VDD, 1.76% VSS (run 17). Previous RTL lane 0.46%, top 1.85% VDD, 1.68% VSS | lane sign-off at 5bdc419; top sign-off |
| Power | | current RTL: lane 11.99 mW at TT; top not read. Previous RTL lane 12.13 mW, top with eight lanes 277.5 mW | lane sign-off at 5bdc419; top sign-off |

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
| `make lane-grt`, `make top-grt` | each level through global routing and the repair on the global routes, where runs are judged before detailed routing (`make lane-route`, `make top-route`) |
| `make lane-route2` | the lane's second routing round: the nets that the last report of detailed routing names are routed again among the other wires (`ROUTE_ON_ROUNDS` times), then antennas are repaired |
| `make lane-eco` | the scripted ECO round on the routed lane (repair, then routing of every net from its guides), then its final report and GDS (variant eco) |
| `make lane-eco2` | a second round on the routed ECO lane that swaps threshold voltages and keeps every wire (variant eco2) |
| `make lane-eco3`, `make lane-eco4` | a third round that splits the grant fan-out by place, repairs and routes every net again (variant eco3), and a fourth that swaps threshold voltages on it (variant eco4); written for the lane of the previous RTL. Sign-off and the lane views take the variant named by `LANE_FINAL_VARIANT` (default base, the flow's own lane) |
| `make lane-eco5`, `make top-eco2` | trials of useful skew: clock delay chains on the registers that capture late paths, repair and routing of every net, on the lane's fourth round and on the top's first round; not handed over |
| `make top-eco` | the scripted ECO round on the routed top (repair on the extracted wires with the global router closed, a new global route of every net and a second repair on it, then routing of every net), then its final report and GDS (variant eco; `TOP_FINAL_VARIANT`, default base) |
| `make lane-abstract` | the lane's LEF, its Liberty views of the flow's constraints at the slow, typical and fast corners, which the top reads, and of func and shift at each corner for the hand-off, one corner a session, and the GDS that goes with them; `LANE_VIEW_STAGE=4_cts` writes the top's views from the lane after its clock tree, so that the top can start early |
| `make top-abstract` | the routed top's LEF and its Liberty views of func and shift at the slow, typical and fast corners, one corner a session |
| `make bump-sites` | the [power] sources of signoff/jde_top.toml: points under the 20 um bump pads on the top's M9 straps, from its floorplan |
| `make signoff` | every level to GDS, `signoff run` at the lane and the top, the top's views, then the project's own checks and the scan shift; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks` | hold-buffer area, SLVT share, clock skew and insertion, flat timing and the four-state reset simulation |
| `make scan-shift`, `make scan-shift-cases` | the shift simulation through every chain, and the cut and exchanged chains it must reject |
| `make four-state-reset-cases` | the four-state reset simulation with each reset left out, which it must reject |
| `make model` | the bin-path loss model (about 3 minutes, outside CI) |

`make ci` runs the function checks with mutants, the lane through detailed placement with the floorplan
and scan target check, the top's synthesis with the lanes as black boxes, and `signoff run --early` on
both levels. Build output goes to build/, which may be a link to a scratch disk.

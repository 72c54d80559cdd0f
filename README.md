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

The picture is one routed lane (run lane_final_10, before its ECO round), 245.21 um by 43.20 um, west edge on the left,
with its M6 supply pins across it.

## State

The design is **not signed off**. Both levels have been routed and run through `signoff`, and both
fail. The lane handed to the top is the routed lane after its scripted ECO round, whose full sign-off
run passes every check but slack and electrical ([runs/lane_eco.rst](runs/lane_eco.rst)). The top of
run 6 was routed, finished and signed off without drc ([runs/top_signoff.rst](runs/top_signoff.rst)),
and its fixes went into runs 7 to 9. Run 8 overflowed in global routing, and run 9, with the grid
corrected, is through its clock tree at -89.2 ps setup and +8.3 ps hold and ended global routing
without overflow.
Figures below come from the runs named in the table, on the commits of this branch up to the one that
carries this README.

RTL freeze: the RTL is frozen at its last change (commit 5acdd1a). The routed runs and both sign-off
runs called for no further change, and the differences that the top's rtl check found came from
synthesis naming, not from the RTL ([runs/top_rtl_check.rst](runs/top_rtl_check.rst)). An RTL change
now needs a reason from a report, a review finding or a failing test. The die outline that the
floorplan gives at 58% lane utilization is 365.09 um by 394.74 um (lane 245.21 um by 43.20 um).

Closed:
- specification, interface, integration notes, review record (R1 to R21, C1 to C4);
- RTL of both levels at full size, N_TIMERS = 6, frozen; the testbench passes all seven runs at
  both levels, with 99.4% of lines and 97.5% of branches at the top, and the lane's run reaches
  100% and 99.3%, 90% of mutants and 95% of control mutants; coverage and mutants run in CI;
- the bench's workload figures meet every locked goal;
- the lane (ECO round, sign-off run recorded in [runs/signoff.csv](runs/signoff.csv)): design,
  bench, coverage, mutants, gate simulation, equivalence, rtl, structure, size, crossings, placement,
  grid, routing, power (12.07 mW), static IR (0.47%), DRC, LVS, parasitics, corners, clocks, sdc,
  constrained and exceptions pass, hold is met at every corner, and the scan shift passes on its
  final netlist;
- the lane's timing views are written from the routed ECO lane, one corner a session, and the GDS
  goes with them;
- the top's grid: every memory reaches VDD and VSS, checked after the grid is built
  (`flow/check_supplies.tcl`, seen to fail on the grid of run 6);
- the top's constraints in both modes, crossings, equivalence and the rtl check of its synthesized
  netlist pass on the routed top of run 6 with the present configuration
  ([runs/top_signoff_constraints.rst](runs/top_signoff_constraints.rst));
- CI: the function checks with coverage and mutants, the lane through global placement with the
  floorplan and scan target check, and `signoff run --early` at both levels.

Open:
- the lane misses setup by 86.6 ps at SS on the grant fan-out into the queue (189 endpoints,
  -2.31 ns), which the ECO round's rerouting left behind a 52-load buffer with 379 ps of input slew,
  and 29 pins exceed the slew limit; a second ECO round is needed;
- the lane's core_clk skew is 109.0 ps at SS and 100.5 ps at FF against 100 ps;
- the top has no sign-off run on a routed database of the present flow. The routed top of run 6
  missed setup by 108.2 ps on a grant wire, hold by 54.9 ps on bank scan inputs, the slew limit on
  129 pins, and left eight memories off the grid. Run 8 (grid with M8 every 12.5 um, long-wire
  repair, 20 ps hold margin) ended global routing with 195 overflows, 116 of them on M6 over the memory column,
  and took 13,380 hold buffers at its clock tree. The grid is now back at 25 um with the memory rows
  placed under the M8 pairs. Run 9 on that grid passed the supply check and global routing without
  overflow, with -197.9 ps setup left on the grants to the lanes (150 endpoints), and has not yet
  been routed in detail or signed off;
- the core_clk skew across lanes and top was 233.7 ps and the insertion 781.6 ps at SS (run 6),
  against 100 ps and 595 ps; the lanes' feeds arrive at about 300 ps and the lane's own tree adds
  up to 400 ps, so the feed and the lane tree both need shortening;
- flat timing has run on the routed top of run 6 with the ECO lane (functional SS: -214.0 ps setup,
  -17.3 ps hold; shift SS hold -145.5 ps) with 2,801 drivers short of parasitics, so its figures are
  not yet a judgement of the design ([runs/top_signoff.rst](runs/top_signoff.rst));
- the top's scan shift on a final netlist, `make signoff` from a clean checkout and a drc run of the
  top have not run;
- three of the lane's four surviving mutants now fail the bench (the adc reset report and
  synchronizer, and the queue list head of bank 16); the timer-select usable bit cannot be seen
  through the top ([runs/lane_mutants.rst](runs/lane_mutants.rst));
- the lane timer-select term of the top's draw now fails the bench, through an adc reset that
  reaches lane 5 a frame before lane 6; the link reset clear, the arbiter staging reset and the bin
  path's access-step reset show only under resets shorter than the 16 ns minimum and survive, and the
  lane queue pop on an empty bank list (108) now fails the bench through a bank-14 record that lane 4
  drops from its full queue ([runs/top_mutants.rst](runs/top_mutants.rst));
- the bin-path changes made after the first design review have not had a review of their own;
- sizes: the lane synthesizes to 46,606 cells and the top's own logic to 62,424, against the plan's
  estimates of half that, so the die is 365.09 by 394.74 um against the plan's 195 by 255 um;
- the four-state reset check runs Icarus on a copy of the RTL with constructs that Icarus 13 cannot
  read rewritten by a patch, and leaving out only one of the three resets was not seen to fail it.

Every open item stands in [signoff/pending](signoff/pending) with its figure.

![routed top](runs/jde_top_route.png)

The routed top of run 6 (365.09 um by 394.74 um): the lane column on the west, the top column with
the five memory groups, and the M7 to M9 supply mesh over both.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, adc_clk_k | 1.0 GHz | lane -86.6 ps setup at SS (missed); top -108.2 ps at SS between registers (missed) | lane sign-off (ECO round); top sign-off of run 6 |
| Hold, SS/TT/FF | met | lane met at every corner; top -54.9 ps at FF (missed) | lane sign-off; top sign-off of run 6 |
| Sample-to-TIE latency | at most 12 cycles, equal on all lanes | 11 on every lane, spread 0 | bench test=workload |
| CDR correction to lanes | within 8 cycles | 5 | bench test=workload |
| Dropped crossings at 14.1 GBd | 0 | 0 (RTL); 0 in 10^9 (loss model) | bench test=workload; binpath_model, seed 1 |
| Binned per kcycle | at least 17,400 | 17,607 | bench test=workload |
| Lane cells | 44,000 (1.5 times allowed) | 46,606 synthesized (42,214 logic), 54,137 placed | lane sign-off |
| Top cells (own) | 40,000 (1.5 times allowed) | 62,424 synthesized | top synthesis of run 8 |
| Lane utilization | 58% at start | 58% at the floorplan, 65.5% routed | lane floorplan, lane sign-off |
| Top channels | at most 12 um | 3.24 um | top floorplan |
| SLVT share | at most 32% | lane 5.45%; top 1.70% | lane ECO round, top_cts_6 (`make lane-slvt`, `make top-slvt`) |
| Clock skew, insertion | 100 / 595 ps core, 80 / 350 ps adc | lane core_clk 109.0 / 399.4 ps at SS (skew missed); core_clk across lanes and top 233.7 / 781.6 ps at SS (missed); lane adc_clk 11.6 / 89.1 ps | lane ECO round, top_cts_6 (`make lane-clocks`, `make top-clocks`) |
| Hold-buffer area | 8% lane, 10% top | lane 4.70%; top 2.88% | lane ECO round, top_cts_6 (`make lane-hold-buffers`, `make top-hold-buffers`) |
| Four-state reset | no unknown control output | 0 unknown in 200 cycles | `make four-state-reset` |
| Scan chains | 16 chains, lockups at branch changes | lane 2 x 2,018 with 2 lockup latches, shift passes on the final ECO netlist; top 16 x 2,571 or 2,572 in a trial placement | `make scan-shift-lane` |
| Static IR drop | 0.5% lane, 2.0% top | lane 0.47%; top not measured (grid cut off in run 6) | lane sign-off |
| Power | | lane 12.07 mW on the workload; top of run 6 with eight lanes 273.96 mW | lane sign-off, top sign-off of run 6 |

The top's own checks ran on its 4_cts database of run 6 (`OWN_CHECK_DB=4_cts.odb`). The run table is
[runs/runs.csv](runs/runs.csv).

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`, `PDK_ROOT`), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, Tcl
and make.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make bench` | sign-off's lock, design and bench checks of the top |
| `make ci-flow` | the lane through global placement and the floorplan check |
| `make lane-final`, `make top-final` | the flow of each level to GDS; each stage runs again only when its inputs' content changes |
| `make lane-eco` | the scripted ECO round on the routed lane (repair, then routing of every net from its guides), then its final report and GDS (variant eco), which sign-off and the views take (`LANE_FINAL_VARIANT`) |
| `make lane-abstract` | the lane's LEF and its Liberty views at the slow, fast and typical corners, one corner a session, and the GDS that goes with them |
| `make signoff` | every level to GDS, `signoff run` at the lane and the top, then the project's own checks |
| `make own-checks` | hold-buffer area, SLVT share, clock skew and insertion, flat timing and the four-state reset simulation |
| `make scan-shift`, `make scan-shift-cases` | the shift simulation through every chain, and the cut and exchanged chains it must reject |
| `make model` | the bin-path loss model (about 3 minutes, outside CI) |

`make ci` runs the function checks with mutants, the lane through global placement with the floorplan
and scan target check, the top's synthesis with the lanes as black boxes, and `signoff run --early` on
both levels. Build output goes to build/, which may be a link to a scratch disk.

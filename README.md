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

The picture is one routed lane (its fourth ECO round, lane_eco4 in the run table), 245.21 um by
43.20 um, west edge on the left, with its M6 supply pins across it.

## State

The design is **not signed off**. Both levels are routed to GDS and have had full `signoff` runs in
both modes at every corner. The lane's figures come from its recorded sign-off at commit 1d8137e,
on its fourth ECO round. The top's come from an ECO round on routed run 10 and from its recorded
sign-off, own checks and flat timing at commit d75a2ab. Run 10 was built with the flow of commit
5b7dc91 (its bump sites from 114be91) on the lane views of the lane's second ECO round. The
round's first repair read those views, and its second repair, routing, report and sign-off read the
fourth round's.

- the lane: its fourth ECO round (`LANE_FINAL_VARIANT = eco4`: the grant fan-out split by place and
  every net routed again, then threshold-voltage swaps), `make signoff-lane SIGNOFF_FLAGS=--record`:
  **OPEN** on slack alone (-21.1 ps at SS), 25 checks passing
  ([runs/lane_eco.rst](runs/lane_eco.rst)). `make signoff-lane` again at commit 655c591, not
  recorded: **OPEN** on slack alone, 26 checks passing, its figures equal to the recorded ones;
- the top: the ECO round on run 10 (`TOP_FINAL_VARIANT = eco`: repair on the extracted wires and on
  new global routes, every net routed again), `signoff run signoff/jde_top.toml -D variant=eco
  --record`: **FAIL**, 24 checks passing. clocks, routing and drc failed only because they passed
  under pending rows left from run 10; slack is open on setup alone (-21.8 ps at SS, 18 endpoints,
  the grants into lane 7), and levels on the lane's open slack. Hold is met in both modes at every
  corner. With the rows corrected, a run of clocks, routing, drc, slack and levels alone reads
  clocks, routing and drc PASS and slack and levels OPEN ([runs/top_eco.rst](runs/top_eco.rst)).
  The full run again at commit 80a7c19 (`-D variant=eco`, not recorded): **OPEN** on slack
  (-21.8 ps at SS, 18 endpoints) and levels alone, 28 checks passing, its figures equal to the
  recorded ones.

The round ran outside `make top-eco`, whose stages would first rebuild the top from synthesis,
since the lane views have changed since run 10 was built.

Two useful-skew rounds were tried after these runs and are kept as trials, not handed over: the
lane's fifth ECO round (`make lane-eco5`: clock delay chains on the capture registers of the grant
paths, -14.7 ps, but 23 clock nets left without wires) and a second top round on its views
(`top-eco2`, routed -22.0 ps). Together they show that the grant loop, from the lanes' request ages
through the top's arbiter and back into the lanes' queues, misses at both levels and that useful skew
only moves the miss between them ([runs/lane_eco.rst](runs/lane_eco.rst),
[runs/top_eco.rst](runs/top_eco.rst)). The clock skew and insertion figures below are read on the
extracted wires of the routed databases (commit 8238407); before, the check read placement
estimates.

`make signoff` from a clean clone was last run on commit 97f4567 (run 9, [runs/top_signoff.rst](runs/top_signoff.rst));
it has not been repeated since.

RTL freeze: the RTL is frozen at its last change (commit 5acdd1a). An RTL change now needs a reason
from a report, a review finding or a failing test. The grant loop's misses are such a reason for a
change in the lane's queue or the top's arbiter. A first candidate, which finds every bank's
successor ahead of the grant, passes both benches but grows the lane by 28% and moves the miss at
placement; it stays on the branch grant-loop, not merged ([runs/lane_eco.rst](runs/lane_eco.rst)),
so the RTL on main is still that of 5acdd1a. The die outline that the floorplan gives at 58% lane utilization is
365.09 um by 394.74 um (lane 245.21 um by 43.20 um).

Closed:
- specification, interface, integration notes, review record (R1 to R22, C1 to C4), with the bin-path
  changes after the first review worked through in ten cases (R22 corrects the specification);
- RTL of both levels at full size, N_TIMERS = 6, frozen; the testbench passes all seven runs at
  both levels, with 99.4% of lines and 97.4% of branches at the top and 100% and 99.3% in the lane;
  the lane's mutant check catches 30 of 30 (19 of 20 control), the top's 29 of 30 (18 of 20);
  coverage and mutants run in CI;
- the bench's workload figures meet every locked goal;
- the lane (fourth ECO round): 25 checks pass, among them gate simulation, equivalence, rtl,
  crossings, grid, routing, electrical (no pin over the slew or capacitance limit at any corner),
  power (12.13 mW), static IR (0.46%), DRC, LVS, clocks, mutants and the constraints checks; hold is
  met at every corner;
- the lane's timing views are written from the routed lane of the fourth round, one corner a
  session, and the GDS goes with them;
- the top (ECO round on run 10): detailed routing ends with no violation and no antenna violation;
  hold met in both modes at every corner, among them the shift paths into the link FIFO's
  synchronizers that missed by 37.3 ps at FF in run 10; every core_clk port register within 50 ps of
  the mean; no pin over the slew or capacitance limit; routing and DRC clean, the M2 corner-spacing
  marker of run 10 gone; static IR 1.85% on VDD and 1.68% on VSS against 2.0%, with each bump site a
  20 um pad over the M9 straps of its rail ([runs/top_grid.rst](runs/top_grid.rst)); design,
  structure, size, placement, grid, macros, crossings, equivalence, bench, parasitics, corners,
  coverage, gate simulation, lvs, power (277.5 mW), rtl, exceptions, constrained, sdc, mutants,
  goals and lock pass;
- the scan shift passes through every chain of the final netlists of the lane's fourth ECO round
  (2 chains of 2,018 registers) and of the top's ECO round (16 chains of 2,597 or 2,598, `make scan-shift`),
  and the check rejects a cut chain and an exchanged listing on the lane's final netlist
  (`make scan-shift-cases`);
- hold-buffer area (lane 4.71%, top 6.34%) and SLVT share (lane 8.73%, top 1.22%) on the final
  databases;
- the lane's clock tree on its extracted wires (fourth ECO round): core_clk skew 84.2 ps at SS and
  68.8 ps at FF against 100 ps, insertion 368.4 ps, adc_clk 11.8 ps and 88.4 ps;
- the bench's seven runs took 32.4 s together in the top's sign-off run, against 40 s;
- CI: the function checks with coverage and mutants, the lane through global placement with the
  floorplan and scan target check, and `signoff run --early` at both levels; `.ci/run` passed on a
  clean clone of commit 265789a with an empty HOME in 24 minutes 20 seconds.

Open:
- the lane misses setup by 21.1 ps at SS on the grant decode into the queue (58 endpoints,
  -0.37 ns): after the 150 ps grant budget the path from the pin runs 770 ps of logic, most of it
  already SLVT. The path is one leg of the grant loop across the partition edge; the fifth ECO
  round's clock delay chains took the lane to -14.7 ps and the top's paths out of the lanes' request
  ages to -35.2 ps before repair, so closing the loop needs a shorter path in it (the queue's grant
  decode or the arbiter's staging), an RTL change for which these reports are the reason
  ([runs/lane_eco.rst](runs/lane_eco.rst));
- the top misses setup by 21.8 ps at SS (18 endpoints, -0.12 ns): the grants into lane 7 read
  against the lane view, then the bin path's read data and the CDR loop's phase-detector sum;
- the core_clk skew across lanes and top is 187.0 ps and the insertion 693.1 ps at SS (123.9 and
  445.5 ps at FF), against 100 ps and 595 ps, read on the extracted wires;
- flat timing of the top's ECO round with the lane's fourth round misses setup by 87.4 ps at SS
  (TNS -91.7 ns, in lane 7's queue behind the grants), and meets hold in both modes at both corners
  and setup everywhere else; every driver with a load has parasitics. On lane 7's worst grant path
  65.7 ps of the difference from the top's -21.8 ps lie inside the lane: the lane's timing views
  are written without its on-chip variation derates (the view is the same with them unset), which
  accounts for about 50 ps, so the top's sign-off on the views reads paths into and out of the lanes
  better than flat timing does ([runs/top_eco.rst](runs/top_eco.rst));
- three mutants of the top survive: the link reset clear with core_hold stuck at 1, an arbiter
  staging reset and the bin path's access-step reset, which show only under resets shorter than the
  16 ns minimum ([runs/top_mutants.rst](runs/top_mutants.rst)); the lane's timer-select usable bit
  cannot be seen through the top ([runs/lane_mutants.rst](runs/lane_mutants.rst));
- sizes: the lane synthesizes to 46,606 cells and the top's own logic to 62,396, against the plan's
  estimates of half that, so the die is 365.09 by 394.74 um against the plan's 195 by 255 um;
- the four-state reset check runs Icarus on a copy of the RTL with constructs that Icarus 13 cannot
  read rewritten by a patch. Core reset alone leaves no unknown state where ctl or adc reset is left
  out, so these two are found only by `link_reset` and `frame_valid` before their late release.
  `link_tx_data` is unknown after reset while `link_tx_valid` is low, which the interface allows
  (data is defined only with its valid), and the check leaves it out.

Every open item stands in [signoff/pending](signoff/pending) with its figure.

![routed top](runs/jde_top_route.png)

The routed top of the ECO round on run 10 (365.09 um by 394.74 um), drawn without M8 and M9: the
eight lanes in the west column, the five memory groups in the top column, and the M7 supply straps
every 5.4 um.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, adc_clk_k | 1.0 GHz | lane -21.1 ps setup at SS (missed); top -21.8 ps at SS (missed) | lane sign-off (fourth ECO round); top sign-off (ECO round on run 10) |
| Hold, SS/TT/FF | met | lane met at every corner (12.6 ps); top met in both modes at every corner (5.9 ps) | same |
| Sample-to-TIE latency | at most 12 cycles, equal on all lanes | 11 on every lane, spread 0 | bench test=workload |
| CDR correction to lanes | within 8 cycles | 5 | bench test=workload |
| Dropped crossings at 14.1 GBd | 0 | 0 (RTL); 0 in 10^9 (loss model) | bench test=workload; binpath_model, seed 1 |
| Binned per kcycle | at least 17,400 | 17,607 | bench test=workload |
| Lane cells | 44,000 (1.5 times allowed) | 46,606 synthesized (42,214 logic), 54,230 placed | lane sign-off |
| Top cells (own) | 40,000 (1.5 times allowed) | 62,396 synthesized (57,628 logic), 80,690 placed | top sign-off (ECO round) |
| Lane utilization | 58% at start | 58% at the floorplan, 65.4% routed | lane floorplan, lane sign-off |
| Top channels | at most 12 um | 3.24 um | top floorplan |
| SLVT share | at most 32% | lane 8.73%; top 1.22% | `make lane-slvt`, `make top-slvt` on the final databases |
| Clock skew, insertion | 100 / 595 ps core, 80 / 350 ps adc | lane core_clk 84.2 / 368.4 ps at SS and 68.8 / 238.0 ps at FF; core_clk across lanes and top 187.0 / 693.1 ps at SS and 123.9 / 445.5 ps at FF (skew missed, insertion missed at SS); adc_clk_k 11.8 / 92.8 ps at SS, all on extracted wires | `make lane-clocks`, `make top-clocks` (commit 8238407, lane fourth ECO round, top ECO round on run 10) |
| Hold-buffer area | 8% lane, 10% top | lane 4.71%; top 6.34% | `make lane-hold-buffers`, `make top-hold-buffers` |
| Four-state reset | no unknown control output or state | 0 unknown and 0 reset state misses from 20 to 280 ns; each of the four reset cases fails | `make four-state-reset` |
| Scan chains | 16 chains, lockups at branch changes | lane 2 x 2,018 with 2 lockup latches; top 16 chains of 2,597 or 2,598 registers; shift passes through every chain of the lane's and the top's final netlists | `make scan-shift-lane`, `make scan-shift` |
| Static IR drop | 0.5% lane, 2.0% top | lane 0.46%; top 1.85% VDD, 1.68% VSS | lane sign-off; top sign-off (ECO round) |
| Power | | lane 12.13 mW on the workload; top with eight lanes 277.5 mW | lane and top sign-off |

The run table is [runs/runs.csv](runs/runs.csv).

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
| `make lane-eco` | the scripted ECO round on the routed lane (repair, then routing of every net from its guides), then its final report and GDS (variant eco) |
| `make lane-eco2` | a second round on the routed ECO lane that swaps threshold voltages and keeps every wire (variant eco2) |
| `make lane-eco3`, `make lane-eco4` | a third round that splits the grant fan-out by place, repairs and routes every net again (variant eco3), and a fourth that swaps threshold voltages on it (variant eco4), which sign-off and the lane views take (`LANE_FINAL_VARIANT`, default eco4) |
| `make lane-eco5`, `make top-eco2` | trials of useful skew: clock delay chains on the registers that capture late paths, repair and routing of every net, on the lane's fourth round and on the top's first round; not handed over |
| `make top-eco` | the scripted ECO round on the routed top (repair on the extracted wires with the global router closed, a new global route of every net and a second repair on it, then routing of every net), then its final report and GDS (variant eco, `TOP_FINAL_VARIANT`, default eco) |
| `make lane-abstract` | the lane's LEF and its Liberty views at the slow, fast and typical corners, one corner a session, and the GDS that goes with them |
| `make bump-sites` | the [power] sources of signoff/jde_top.toml: points under the 20 um bump pads on the top's M9 straps, from its floorplan |
| `make signoff` | every level to GDS, `signoff run` at the lane and the top, then the project's own checks and the scan shift; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks` | hold-buffer area, SLVT share, clock skew and insertion, flat timing and the four-state reset simulation |
| `make scan-shift`, `make scan-shift-cases` | the shift simulation through every chain, and the cut and exchanged chains it must reject |
| `make four-state-reset-cases` | the four-state reset simulation with each reset left out, which it must reject |
| `make model` | the bin-path loss model (about 3 minutes, outside CI) |

`make ci` runs the function checks with mutants, the lane through global placement with the floorplan
and scan target check, the top's synthesis with the lanes as black boxes, and `signoff run --early` on
both levels. Build output goes to build/, which may be a link to a scratch disk.

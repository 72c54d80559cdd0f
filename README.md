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

The design is **not signed off**. Both levels are routed to GDS and have had full `signoff` runs in
both modes at every corner. `make signoff SIGNOFF_FLAGS=--record` ran once from a clean clone of
commit 97f4567, with build/ linked to the stage results, so that every flow stage was found up to
date by its content stamp and the sign-off runs and the project's checks ran in full
([runs/top_signoff.rst](runs/top_signoff.rst), section Sign-off). The lane's run (the routed lane
after its scripted ECO round) is OPEN on slack and electrical alone, and its figures are recorded.
The top's run (routed run 9) ended FAIL: its grid, macros, lvs and rtl checks passed but still
carried pending rows from run 6, its routing check was killed for memory while another run shared the
machine, and its IR check read supply sources of an older grid. The rows and sources are corrected
since. Run again alone, the routing check passes (6 of 6), and `signoff run --only ir` with the
corrected sources is still open (10.2%). Figures below come from these runs unless the table names another. The IR and routing checks run again alone and the flat timing figures come from the same databases, with the configuration and scripts of the commit that carries this README.

RTL freeze: the RTL is frozen at its last change (commit 5acdd1a). The routed runs and both sign-off
runs called for no further change. An RTL change now needs a reason from a report, a review finding
or a failing test. The die outline that the floorplan gives at 58% lane utilization is 365.09 um by
394.74 um (lane 245.21 um by 43.20 um).

Closed:
- specification, interface, integration notes, review record (R1 to R21, C1 to C4);
- RTL of both levels at full size, N_TIMERS = 6, frozen; the testbench passes all seven runs at
  both levels, with 99.4% of lines and 97.4% of branches at the top and 100% and 99.3% in the lane;
  the lane's mutant check catches 30 of 30 (19 of 20 control), the top's 29 of 30 (18 of 20);
  coverage and mutants run in CI;
- the bench's workload figures meet every locked goal;
- the lane (ECO round): 23 checks pass, among them gate simulation, equivalence, rtl, crossings,
  grid, routing, power (12.07 mW), static IR (0.47%), DRC, LVS, clocks and the constraints checks,
  hold is met at every corner, and the scan shift passes on its final netlist;
- the lane's timing views are written from the routed ECO lane, one corner a session, and the GDS
  goes with them;
- the top (run 9): detailed routing ends with no violation and no antenna violation; design,
  structure, size, placement, crossings, equivalence, bench, parasitics, corners, coverage, gate
  simulation, power (276.9 mW), exceptions, constrained, sdc, mutants and goals pass, and grid,
  macros, lvs and rtl pass apart from their stale rows, and routing passes when run alone; every
  memory reaches VDD and VSS; hold is within 6 ps of closure at every corner in both modes;
- the scan shift passes through every chain of the final netlists: the lane's 2 chains of 2,018
  registers and the top's 16 chains of 2,597 or 2,598 (`make scan-shift`), and the check rejects a
  cut chain and an exchanged listing;
- hold-buffer area (lane 4.70%, top 6.06%) and SLVT share (lane 5.45%, top 1.67%) on the final
  databases;
- CI: the function checks with coverage and mutants, the lane through global placement with the
  floorplan and scan target check, and `signoff run --early` at both levels.

Open:
- the lane misses setup by 86.6 ps at SS on the grant fan-out into the queue (189 endpoints,
  -2.31 ns), behind a 52-load buffer with 379 ps of input slew, and 29 pins exceed the slew limit.
  A second ECO round that swaps threshold voltages on the routed lane (`make lane-eco2`, variant
  eco2) reaches -28.2 ps and 28 slew pins at its own sign-off, and is not yet the lane handed to the
  top; splitting the fan-out failed in detailed routing ([runs/lane_eco.rst](runs/lane_eco.rst));
- the lane's core_clk skew is 109.0 ps at SS and 100.5 ps at FF against 100 ps;
- the top misses setup by 201.0 ps at SS on the grants from the arbiter to the lanes (142
  endpoints, -4.50 ns): the grant registers sit in the arbiter about 100 um from the lane pins and
  are clocked 360 ps after the lanes' core_clk pins, behind the lane's own grant fan-out. Hold misses
  by 5.9 ps at FF (24 endpoints) and 1.5 ps at TT, 16 pins exceed the slew limit at SS, and four
  port registers are 67.6 ps from the mean clock arrival against 50 ps;
- the top's static IR drop is 10.2% on VDD and 9.3% on VSS against 2%: the top column's cells lie
  45 to 55 mV below the supply, so its feed from the M8 and M9 mesh through the M5 straps is too weak;
- the top's DRC finds 424 M6.W.2 markers (in 296 of 1,480 windows) on the M6 pieces of the via
  stacks from M5 to M8, which take the M8 strap's 1.6 um width. The grid now limits those stacks to
  seven rows of cuts (M6 pieces of 534 nm at pdngen), which no routed run carries yet;
- the core_clk skew across lanes and top is 184.6 ps and the insertion 781.6 ps at SS (166.5 and
  558.8 ps at FF), against 100 ps and 595 ps;
- flat timing of routed run 9 with the ECO lane misses setup by 296.7 ps at SS (TNS -337.9 ns, in
  lane 7's queue behind the grants) and hold by 7.9 ps in shift at SS, 5.9 ps at FF and 4.4 ps in
  shift at FF; every driver with a load has parasitics, and the 2,799 without drive no load;
- three mutants of the top survive: the link reset clear with core_hold stuck at 1, an arbiter
  staging reset and the bin path's access-step reset, which show only under resets shorter than the
  16 ns minimum ([runs/top_mutants.rst](runs/top_mutants.rst)); the lane's timer-select usable bit
  cannot be seen through the top ([runs/lane_mutants.rst](runs/lane_mutants.rst)). The bench's seven runs
  took 36.6 s together on an unloaded machine, and sign-off's bench check counted 41 s in the
  `make signoff` run and 40 s in a CI run, both beside other work, against a budget of 40 s;
- the bin-path changes made after the first design review have not had a review of their own;
- sizes: the lane synthesizes to 46,606 cells and the top's own logic to 62,396, against the plan's
  estimates of half that, so the die is 365.09 by 394.74 um against the plan's 195 by 255 um;
- the four-state reset check runs Icarus on a copy of the RTL with constructs that Icarus 13 cannot
  read rewritten by a patch, and leaving out only one of the three resets was not seen to fail it.

Every open item stands in [signoff/pending](signoff/pending) with its figure.

![routed top](runs/jde_top_route.png)

The routed top of run 9 (365.09 um by 394.74 um): the lane column on the west, the top column with
the five memory groups, and the M8 and M9 supply mesh over both.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, adc_clk_k | 1.0 GHz | lane -86.6 ps setup at SS (missed); top -201.0 ps at SS on the grants to the lanes (missed) | `make signoff` (lane ECO round, top run 9) |
| Hold, SS/TT/FF | met | lane met at every corner; top -5.9 ps at FF, -1.5 ps at TT (missed) | `make signoff` |
| Sample-to-TIE latency | at most 12 cycles, equal on all lanes | 11 on every lane, spread 0 | bench test=workload |
| CDR correction to lanes | within 8 cycles | 5 | bench test=workload |
| Dropped crossings at 14.1 GBd | 0 | 0 (RTL); 0 in 10^9 (loss model) | bench test=workload; binpath_model, seed 1 |
| Binned per kcycle | at least 17,400 | 17,607 | bench test=workload |
| Lane cells | 44,000 (1.5 times allowed) | 46,606 synthesized (42,214 logic), 54,137 placed | lane sign-off |
| Top cells (own) | 40,000 (1.5 times allowed) | 62,396 synthesized | top sign-off of run 9 |
| Lane utilization | 58% at start | 58% at the floorplan, 65.5% routed | lane floorplan, lane sign-off |
| Top channels | at most 12 um | 3.24 um | top floorplan |
| SLVT share | at most 32% | lane 5.45%; top 1.67% | `make signoff` (`make lane-slvt`, `make top-slvt`) |
| Clock skew, insertion | 100 / 595 ps core, 80 / 350 ps adc | lane core_clk 109.0 / 399.4 ps at SS (skew missed); core_clk across lanes and top 184.6 / 781.6 ps at SS and 166.5 / 558.8 ps at FF (skew missed, insertion missed at SS); adc_clk_k 11.6 / 93.8 ps at SS | `make signoff` (`make lane-clocks`, `make top-clocks`) |
| Hold-buffer area | 8% lane, 10% top | lane 4.70%; top 6.06% | `make signoff` (`make lane-hold-buffers`, `make top-hold-buffers`) |
| Four-state reset | no unknown control output | 0 unknown in 200 cycles after release | `make four-state-reset` |
| Scan chains | 16 chains, lockups at branch changes | lane 2 x 2,018 with 2 lockup latches; top 16 chains of 2,597 or 2,598 registers; shift passes through every chain of both final netlists | `make scan-shift-lane`, `make scan-shift` |
| Static IR drop | 0.5% lane, 2.0% top | lane 0.47%; top 10.2% VDD, 9.3% VSS (missed) | lane sign-off; `signoff run --only ir` on run 9 |
| Power | | lane 12.07 mW on the workload; top with eight lanes 276.9 mW | `make signoff` |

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
| `make lane-eco` | the scripted ECO round on the routed lane (repair, then routing of every net from its guides), then its final report and GDS (variant eco), which sign-off and the views take (`LANE_FINAL_VARIANT`) |
| `make lane-eco2` | a second round on the routed ECO lane that swaps threshold voltages and keeps every wire (variant eco2, taken with `LANE_FINAL_VARIANT=eco2`) |
| `make lane-abstract` | the lane's LEF and its Liberty views at the slow, fast and typical corners, one corner a session, and the GDS that goes with them |
| `make signoff` | every level to GDS, `signoff run` at the lane and the top, then the project's own checks and the scan shift; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks` | hold-buffer area, SLVT share, clock skew and insertion, flat timing and the four-state reset simulation |
| `make scan-shift`, `make scan-shift-cases` | the shift simulation through every chain, and the cut and exchanged chains it must reject |
| `make model` | the bin-path loss model (about 3 minutes, outside CI) |

`make ci` runs the function checks with mutants, the lane through global placement with the floorplan
and scan target check, the top's synthesis with the lanes as black boxes, and `signoff run --early` on
both levels. Build output goes to build/, which may be a link to a scratch disk.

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

The picture is one routed lane (run lane_final_10), 245.21 um by 43.20 um, west edge on the left,
with its M6 supply pins across it.

## State

The design is **not signed off**. The lane is routed to GDS and has had one full `signoff` run
(SIGNOFF FAIL, [runs/lane_signoff.rst](runs/lane_signoff.rst)). The top is placed, clocked and
globally routed without overflow on a die of 365.09 by 394.74 um
([runs/top_routing.rst](runs/top_routing.rst)); its detailed routing ended with no router violation, and its final report, GDS and sign-off run have not run yet. Figures below come from the runs
named in the table, on the commits of this branch up to the one that carries this README.

Closed:
- specification, interface, integration notes, review record (R1 to R21, C1 to C4); R21 is settled
  in the specification and the reference model to the RTL's grant timing after a bin clear
  ([runs/r21_grant_after_clear.rst](runs/r21_grant_after_clear.rst));
- RTL of both levels at full size, N_TIMERS = 6; the testbench passes all seven runs at both levels
  (`make bench`, `make bench-lane`), with 99.4% of lines and 97.5% of branches at the top, and
  29 of 30 mutants killed ([runs/bench_throughput.rst](runs/bench_throughput.rst)); coverage and
  mutants run in CI;
- the bench's workload figures meet every locked goal;
- the lane routed with no router or DRC violation, and in its full sign-off run: design, bench,
  coverage, mutants, gate simulation, equivalence, structure, size, placement, grid, routing,
  antenna, power, static IR (0.46% against its 0.5% share), DRC and LVS pass; the scan shift passes
  on its final netlist;
- the lane's timing views are written from the routed lane's parasitics, one corner a session and
  without port drivers;
- the top's clock tree: each lane clock runs on a trunk of its own from its port, with delay chains
  that bring the lanes' core_clk pins within 18 ps and their scan_clk pins within 21 ps of each
  other, and the top's and the link's trees are delayed at their roots to the lanes' arrival;
  hold is met at both corners after the tree with 3,873 buffers (2.88% of the top's cell area)
  ([runs/top_clock_tree.rst](runs/top_clock_tree.rst));
- CI: the function checks with coverage and mutants, the lane through global placement with the
  floorplan and scan target check, and `signoff run --early` at both levels.

Open:
- the lane misses setup by 48.2 ps at SS on its grant paths into the queue and hold by 3.6 ps at FF on
  a few tagger inputs, 58 pins exceed the slew limit, its two scan outputs have no port buffer, and
  its core_clk skew is 109.5 ps against 100 ps; the scripted ECO round (`make lane-eco`) repairs the
  timing to +8.7 ps setup and +16.0 ps hold before routing, but its routing has not yet run to the
  end ([runs/lane_eco.rst](runs/lane_eco.rst));
- the top misses setup by 114.4 ps at SS after global routing on the grants to the outer lanes,
  where one repeater drives 230 um of wire, and hold by 45.4 ps on a few bank scan inputs; the
  core_clk skew across lanes and top is 233.7 ps (slow) against 100 ps and the insertion 781.6 ps
  against 595 ps, from the spread of the top's own tree;
- the top has no GDS and no sign-off run yet, so flat timing and the top's scan shift on its final
  netlist have not run;
- `make signoff` from a clean checkout has not been run, and the RTL freeze is not declared;
- the bin arbiter's grant stage and the CDR loop still have synthesized logic paths of 761 ps and
  about 700 ps;
- the bin-path changes made after the first design review (two-stage arbiter, staged entry, sixteen
  queue columns, CDR loop delay of 14 frames) have not had a review of their own;
- sizes: the lane synthesizes to 46,606 cells and the top's own logic to 62,839 (about 58,000 without
  buffers and ties), twice the plan's estimates, so the die is 365.09 by 394.74 um against the plan's
  195 by 255 um; the top column was widened from 50.22 um to 110.16 um after global routing
  overflowed in it;
- the four-state reset check runs Icarus on a copy of the RTL with constructs that Icarus 13 cannot
  read rewritten by a patch, and leaving out only one of the three resets was not seen to fail it.

Every open item stands in [signoff/pending](signoff/pending) with its figure.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, adc_clk_k | 1.0 GHz | lane -48.2 ps setup at SS after routing (missed); top -114.4 ps at SS after global routing (missed) | lane sign-off (runs/lane_signoff.rst), top_grt_6 |
| Hold, SS/TT/FF | met | lane -3.6 ps at FF on 7 func and 16 shift endpoints (missed); top -45.4 ps after global routing (missed), +4.0 ps after its clock tree | lane sign-off, top_grt_6, top_cts_6 |
| Sample-to-TIE latency | at most 12 cycles, equal on all lanes | 11 on every lane, spread 0 | bench test=workload |
| CDR correction to lanes | within 8 cycles | 5 | bench test=workload |
| Dropped crossings at 14.1 GBd | 0 | 0 (RTL); 0 in 10^9 (loss model) | bench test=workload; binpath_model, seed 1 |
| Binned per kcycle | at least 17,400 | 17,607 | bench test=workload |
| Lane cells | 44,000 (1.5 times allowed) | 46,606 synthesized (42,214 logic), 51,804 placed | lane sign-off |
| Top cells (own) | 40,000 (1.5 times allowed) | 62,839 synthesized, about 58,000 without buffers and ties; 72,260 after the clock tree | top-synth-ci, top_cts_6 |
| Lane utilization | 58% at start | 58% at the floorplan, 63.7% routed | lane floorplan, lane sign-off |
| Top channels | at most 12 um | 3.24 um | top floorplan |
| SLVT share | at most 32% | lane 3.39%, top 1.70% | lane_cts_9, top_cts_6 (`make lane-slvt`, `make top-slvt`) |
| Clock skew, insertion | 100 / 595 ps core, 80 / 350 ps adc | lane core_clk 109.5 / 399.9 ps (missed); core_clk across lanes and top 233.7 / 781.6 ps at SS (missed); adc_clk 15.1 / 97.4 ps | lane_cts_9, top_cts_6 (`make lane-clocks`, `make top-clocks`) |
| Hold-buffer area | 8% lane, 10% top | lane 1.98%, top 2.88% | lane_cts_9, top_cts_6 (`make lane-hold-buffers`, `make top-hold-buffers`) |
| Four-state reset | no unknown control output | 0 unknown in 200 cycles | `make four-state-reset` |
| Scan chains | 16 chains, lockups at branch changes | lane 2 x 2,018 with 2 lockup latches; top 16 x 2,571 or 2,572 with 21 in a trial placement; the shift simulation passes on the final lane netlist | `make scan-shift-lane` |
| Static IR drop | 0.5% lane, 2.0% top | lane 0.46%; top not measured | lane sign-off |
| Power | | lane 11.87 mW on the workload | lane sign-off |

The top's own checks after its clock tree ran on its 4_cts database (`OWN_CHECK_DB=4_cts.odb`). The
run table is [runs/runs.csv](runs/runs.csv).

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
| `make lane-eco` | the scripted ECO round on the routed lane, then its final report and GDS (variant eco); its routing has not yet run to the end, so sign-off and the views still take the lane without it |
| `make lane-abstract` | the lane's LEF and its Liberty views at the slow, fast and typical corners, one corner a session |
| `make signoff` | every level to GDS, `signoff run` at the lane and the top, then the project's own checks |
| `make own-checks` | hold-buffer area, SLVT share, clock skew and insertion, flat timing and the four-state reset simulation |
| `make scan-shift`, `make scan-shift-cases` | the shift simulation through every chain, and the cut and exchanged chains it must reject |
| `make model` | the bin-path loss model (about 3 minutes, outside CI) |

`make ci` runs the function checks with mutants, the lane through global placement with the floorplan
and scan target check, the top's synthesis with the lanes as black boxes, and `signoff run --early` on
both levels. Build output goes to build/, which may be a link to a scratch disk.

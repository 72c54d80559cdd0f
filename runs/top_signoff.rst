Top sign-off
============

First run
---------

The top of run 6 (column 110.16 um, routed with no router violation) was finished with the flow's
final report and GDS, and then run through ``signoff run signoff/jde_top.toml`` with every check but
lock, design, bench, coverage, mutants and drc (``--only``, 8 threads, about 23 minutes). The
function checks had passed in CI, and drc is left out until the rest passes, since it takes most of
a top's run.

The flow's final report stopped first on the supply grid::

   [WARNING PSM-0039] Unconnected instance u_bin_path/g_bank\[2\].u_bank/u_ram/u_macro/VDD at location (263.374um, 48.096um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The memories' own M5 straps join the M8 mesh only where an M8 strap crosses them. With a VDD and a
VSS strap every 25 um, eight of the twenty memories (16.8 um tall) lay between two VDD straps and
others between two VSS straps. The M8 pitch is now 12.5 um, which puts a strap of each supply
across every memory, and ``flow/check_supplies.tcl`` checks every supply after the grid is built
and stops the floorplan on a cut-off pin. It failed on the old grid (VDD and VSS, PSM-0069) and
passes on the new one. To read the rest of the run, the final report of this top was written
without its drop analysis, and sign-off judged the grid as it was.

.. list-table:: Sign-off figures of the routed top of run 6
   :header-rows: 1

   * - Figure
     - Value
   * - synth_cells
     - 62,811
   * - die area, cell area of the top's own cells
     - 144,120 um2, 9,933 um2
   * - wire length
     - 1,040,100 um
   * - power, eight lanes at 11.87 mW each included
     - 273.96 mW
   * - worst setup, func, SS
     - -273.3 ps (scan_in[0] to its chain's entry latch), -108.2 ps between registers
   * - worst hold, FF
     - -54.9 ps

Misses
------

- Grid, macros, IR and LVS: the eight memories off the grid, as above.
- Setup at SS: the grant to lane 0 left a BUFx16f across 230 um of wire and reached the pin with
  612 ps of slew (-108.2 ps), since the lane's timing view puts no slew limit on its pins. The
  placement now splits every wire over 100 um. The scan ports' bound in functional mode counted
  from the clock's mean arrival (0.62 ns) plus the port budget, which left the wire to each chain's
  entry latch less than 0.1 ns (-273.3 ps); that bound is now two cycles, and shift judges those
  paths.
- Hold at FF: 135 scan inputs of bank registers, up to -54.9 ps. The bank registers sit behind a
  clock gate (ICGx1) at the end of a 49 fF net from a BUFx16f that repair added to the clock tree,
  and are clocked up to 160 ps after the registers that feed their chain. The last hold repair on
  the global routes stopped at -45.4 ps with RSZ-0064. Output hold at FF misses by up to 21.5 ps
  on link_tx_data.
- Slew: 129 pins over 320 ps at SS, worst 403.5 ps in the CDR loop. Repair now keeps a 20% margin.
- Clocks: one NEQ register 70.5 ps from the mean arrival at the ports (50 ps allowed); 15 lockup
  latch clock pins with up to 154.7 ps of slew in shift (60 ps allowed).
- Crossings and constrained: the top's configuration has no crossing entries yet, and some clock
  pins of the lockup latches and the lanes take no clock in one of the modes.
- Gate simulation: from one of the three random start states the synthesized netlist held
  ``link_reset`` high for one ctl_clk cycle at 8.4 ns, before the power-up reset reached it. The
  specification leaves the outputs undefined until a reset has lasted its minimum length (16 ns),
  and the testbench now judges the pulses only from then on. The final netlist passed.
- rtl: 1,485 of 8,397 registers' next states and ``link_rx_ready`` differ from the RTL, with 1,257
  registers of the RTL and 1,026 of the netlist left without a partner, most of them in arrays of
  two dimensions (``staged_ahead``, ``last_win``, ``centre``). The cause is not yet known.
- equiv and rtl: the sixteen lane scan inputs, which the chains now reach through entry latches,
  differ from the synthesized netlist.
- levels: the lane's own run is not PASS.

The next top run (run 7) carries the grid, long-wire, margin and constraint fixes.

Run 7
-----

Run 7 was placed with the new grid (the supply check passed on VDD and VSS) and the long-wire
repair, which split 2,411 wires over 100 um with 2,422 buffers and left placement at -1.9 ps
(ideal clocks). Its clock tree came out as in run 6: lane core_clk pins at 293.0 to 310.6 ps, the
top's tree delayed at its root by five buffers and the link's by seventeen. Hold repair with the
new 20 ps margin found 8,457 endpoints and had added 7,020 buffers after 50 minutes, worst still
-53.8 ps on a CDR scan input. The run was stopped there, because the top's synthesis changed
(runs/top_rtl_check.rst), and the top is built again from synthesis as run 8.

Run 8
-----

Run 8 was synthesized with the register names kept, and placed at -5.2 ps with ideal clocks. After
its clock tree and repair it stood at -131.6 ps setup (TNS -3.45 ns) and -25.2 ps hold, after 13,380
hold buffers for the 20 ps margin (3,873 in run 6 for 5 ps). Global routing then ended with
overflow, after 47 minutes::

   M6             1051459        147926           14.07%             3 /  0 / 116
   Total          8537640       1935769           22.67%             5 /  5 / 195
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 150 congested regions in the report, 124 lie between x = 240 and 280 um and y = 160 and
260 um, over the memory column, where the memories' M5 straps and the top's M5 straps now rise to
an M8 strap every 12.5 um. The stacked vias through M6 and M7 take the tracks that the bank and
record wires use there. The grid is back at an M8 pitch of 25 um, and the memory rows are placed
so that each is crossed by one VDD and one VSS pair (``flow/jde_top/placement.tcl``). The supply
check passes on a trial floorplan of that arrangement. The hold margin of 20 ps is to be weighed
against the hold-buffer count before the next run.

To see whether detailed routing could absorb the overflow, global routing of run 8 was run once
more outside the stage scripts with ``-allow_congestion`` and ten extra iterations. It ended with
389 overflows, and the incremental routing after repair stopped with GRT-0232 (routing congestion
too high), so run 8 has no routed database.

Flat timing
-----------

``make flat-timing`` read the routed top of run 6 and eight copies of the ECO lane, each with the
SPEF that its sign-off run wrote, under the constraints of each mode (4 threads, about 25 minutes).
The first run found no parasitics, because the script asked for the corner by its flow name (slow)
where sign-off names it SS, and it failed, as it must. 2,801 drivers, the nets across the lane
boundary, still lack full parasitics, so the check fails on that count as well.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, TNS
     - Hold WNS, TNS
   * - func, SS
     - -214.0 ps, -173.2 ns
     - -17.3 ps, -0.06 ns
   * - func, FF
     - -142.4 ps, -2.05 ns
     - -54.9 ps, -1.80 ns
   * - shift, SS
     - met
     - -145.5 ps, -1.27 ns
   * - shift, FF
     - met
     - -109.7 ps, -1.05 ns

Of the 200 worst setup endpoints at SS (the report's limit), 199 lie in lane 0's queue (column_rank,
linked_q, head, head_age and the port registers), behind the 230 um grant wire of run 6, and one in
lane 6's queue. The shift hold misses are the link FIFO pointer synchronizers and
the link hold synchronizer under scan_clk, which the constraints of run 6 had excepted and which the
flow of the next run repairs.

Run 9
-----

Run 9 carries the grid at an M8 pitch of 25 um with the memory rows under the M8 pairs, the
synthesis that keeps register names, the lane views of the ECO lane, the constraints of both modes
as they now stand, the lockup latches on their lanes' scan_clk feeds, and a hold margin of 10 ps.
Its supply check passed on VDD and VSS, placement ended at -1.8 ps with ideal clocks (rows
top_run9_place and top_run9_cts of the run table), and after its clock tree and repair it stood at
-89.2 ps setup (TNS -1.69 ns) and +8.3 ps hold, with 6,233 hold buffers. The lanes' scan_clk pins
arrive at 393.8 to 414.0 ps. Global routing then ended without overflow::

   Total          8573656       1856411           21.65%             0 /  0 /  0

Setup read -197.9 ps on the global routes, and the repair there left it at -197.9 ps on 150
endpoints (TNS -1.62 ns), worst at ``u_lane_7/bin_grant_bank[1]``. The ECO lane's view asks more of
the grant pins than the flow's lane did, since the grant fan-out inside the lane misses by 86.6 ps
at its own sign-off, so the top's grant paths and the lane's second ECO round are one problem. The route stage was later run again from the clock tree, as below.

Run 9 routed
~~~~~~~~~~~~

The route stage ran again from the saved clock tree (8 threads). Global routing and its repair came
out as before, -197.9 ps setup on 150 endpoints, worst at ``u_lane_7/bin_grant_bank[1]``. Hold
repair then worked through the 1,537 endpoints and stopped with 115 hold buffers and -0.6 ps
against its 10 ps margin::

   final |       0 |     115 |            0 |    +0.2% |  -0.584 |  -0.584 | u_cdr_loop/phase_period[164]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The first detailed route was killed by the kernel for memory at 30 GB, while a lane ECO round ran
beside it, and the second ran alone from the saved global routes in 75 minutes and converged::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The final report then stopped at the drop analysis, because the platform gives M8 and M9 no
resistance (PSM-0021). ``flow/jde_top/pre_final_report.tcl`` now gives them the extraction rules'
values ahead of that report, and the final stage and the GDS followed.

The grant paths were read on the clock tree's database with placement parasitics. Each grant leaves
a register of the arbiter (``u_bin_path/u_arbiter/g_class[c].u_class/grant_bank[b]``), not a register
beside the lane, and crosses about 100 um of wire to the lane pin. The register's clock arrives at
710 ps, the lane's core_clk pin at 346 ps, and the lane view asks 469 ps of setup at the pin, which
is its own grant fan-out into the queue less its insertion::

   709.7  709.7   clock network delay (propagated)
   ...
   330.7  109.4  911.2 ^ u_lane_7/bin_grant_bank[1] (jde_lane)
   346.5 1346.5   clock network delay (propagated)
  -468.8  847.7   library setup time
                 -63.5   slack (VIOLATED)

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8 FLOW_THREADS=8`` ran from a clean clone of
commit 97f4567, with build/ linked to the stage results, so that every flow stage was found up to
date by its content stamp and only the sign-off runs and the project's checks ran. The lane's run
was OPEN (23 checks passed, slack and electrical open, figures recorded). The top's run ended FAIL
for reasons of the run's setup as well as of the design:

- grid, macros, lvs and rtl passed, and failed only on their pending rows, which run 6 had left;
- routing stopped with an error, since one of its rule checks was killed for memory while another
  sign-off run shared the machine (``openroad exited with -9``);
- ir read 11.9% on VDD and 9.6% on VSS, with the supply sources of an older grid whose M9 straps
  ended at x = 283 um.

The whole ``make signoff`` took 1 h 56 min and ended with a failure, from the top's sign-off run, the
skew and insertion checks and flat timing. The scan shift passed through the lane's 2 chains of 2,018
registers and the top's 16 chains of 2,597 or 2,598, and rejected the cut chain and the exchanged
listing of ``make scan-shift-cases``. The routing check, run again alone afterwards
(``--only routing``), passed 6 of 6.

The sources now follow ``make bump-sites`` on run 9's floorplan, with sites to the east edge, and the
stale rows are gone. ``signoff run signoff/jde_top.toml --only ir`` with those sources still reads
10.2% on VDD (71.3 mV at ``g_bank[5]``) and 9.3% on VSS, against 2%. The cells of the top column
lie 45 to 55 mV below the supply on average, while the few top cells in the lane column stay within
2 mV, so the drop is in the top column's own feed from the M8 and M9 mesh through its M5 straps to
the rails, not at the bumps.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 6
     - Run 9
   * - setup, func SS
     - -108.2 ps, 82 endpoints
     - -201.0 ps, 142 endpoints, -4.50 ns (grants to the lanes)
   * - hold, func FF
     - -54.9 ps, 136 endpoints
     - -5.9 ps, 24 endpoints
   * - hold, func TT
     - -22.6 ps, 74 endpoints
     - -1.5 ps, 2 endpoints
   * - hold, shift FF
     - -161.2 ps, 170 endpoints
     - -5.9 ps, 27 endpoints
   * - slew over 320 ps (SS, TT, FF)
     - 129, 36, 33 pins
     - 16, 7, 6 pins (worst the input of hold buffer ``u_bin_path/hold27263``, 512 ps)
   * - core_clk port register skew (SS, TT)
     - 70.5, 52.1 ps
     - 67.6, 52.5 ps (4 and 3 of 966 registers)
   * - lockup latch clock slew, shift TT
     - 154.7 ps on 15 pins
     - 68.7 ps on 1 pin
   * - memories on the grid
     - 16 supply pins cut off
     - all connected
   * - static IR drop
     - not run (grid in pieces)
     - 10.2% VDD, 9.3% VSS
   * - rtl, equivalence, crossings, gate simulation
     - rtl open
     - pass

The project's own checks in the same ``make signoff`` run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hold-buffer area
     - lane 4.70% of 8%, top 6.06% of 10% (8,663 buffers, 631.75 of 10,419.44 um2)
   * - SLVT share
     - lane 5.45%, top 1.67% (1,316 of 78,872 cells), against 32%
   * - core_clk across lanes and top, slow
     - skew 184.6 ps, insertion 781.6 ps (40,715 sinks, 597.0 to 781.6 ps), against 100 and 595 ps
   * - core_clk across lanes and top, fast
     - skew 166.5 ps, insertion 558.8 ps
   * - adc_clk_k at the top, slow
     - skew 11.6 ps, insertion 93.8 ps, against 80 and 350 ps
   * - four-state reset
     - 0 unknown control outputs in 200 cycles after release
   * - flat timing, func SS
     - setup -296.7 ps (TNS -338.1 ns), hold +1.4 ps
   * - flat timing, func FF
     - setup -143.1 ps (TNS -2.01 ns), hold -5.9 ps
   * - flat timing, shift SS and FF
     - setup met, hold -7.9 ps and -4.4 ps

Flat timing still finds 2,799 drivers without full parasitics, as on run 6. Its setup miss at FF
(-143.1 ps) has no counterpart in either level's sign-off. Its worst endpoints at FF are lane scan
inputs behind the lanes' lockup latches (``u_lane_3/u_capture/transfer_samples[59]$_DFF_P_/SI``,
from ``capture_samples`` through ``scan_chain_1_lockup_0``), which the lane's own scan constraints
bound by a set_max_delay through the latches, while flat timing reads the top's constraints alone.
The paths at SS were not read, so flat timing stays without a judgement until it applies the lanes'
exceptions to their instances and reads every parasitic.

After run 9
~~~~~~~~~~~

The M6.W.2 markers lie on the M6 pieces of the grid's via stacks from M5 to M8, which take the
1.6 um width of the M8 strap across the M6 track (for example a VDD piece at x = 309.35 um, 1.574 um
tall). pdngen on run 9's database before its grid, with the present ``flow/jde_top/pdn.tcl``, gives
M6 pieces up to 1.574 um tall, and with seven rows of cuts on the connections from M5 to M8 (top and
memory grids), up to 0.534 um, under the 640 nm of the rule. The grid now carries that limit, which
no routed run has yet, and which leaves fewer cuts between M5 and M8 where the top column's drop is
already too high.

Flat timing now applies each lane's functional-mode exception through its lockup latches to the lane
instances, and counts only drivers that have loads (``scripts/flat_timing.tcl``). The 2,799 drivers
without parasitics were the tree's dummy loads (``clkload*``, 510 in the top and 1,632 in the lanes)
and buffers left without a load (``place*``, 656 in the lanes and 1 in the top), whose nets have no
wire. ``make flat-timing`` on the same netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, TNS
     - Hold WNS, TNS
   * - func, SS
     - -296.7 ps, -337.9 ns
     - +1.4 ps
   * - func, FF
     - +73.5 ps
     - -5.9 ps, -53.4 ps
   * - shift, SS
     - +810.1 ps
     - -7.9 ps, -185.9 ps
   * - shift, FF
     - +891.2 ps
     - -4.4 ps, -19.9 ps

Every driver with a load had parasitics at every corner. The count was seen to fail on a bad input:
a scratch copy of the script that leaves lane 0's parasitics out reported 53,720 loaded drivers
without parasitics at func SS, and failed. The worst setup endpoints at SS lie in
lane 7's queue (``u_lane_7/u_queue/bin_req_age[1]``, ``head_age``), the registers that the grants
reach inside the lane, so flat timing and the top's sign-off point at the same grant paths.

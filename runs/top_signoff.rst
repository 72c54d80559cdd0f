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
at its own sign-off, so the top's grant paths and the lane's second ECO round are one problem. Hold
repair on the global routes (1,537 endpoints) and detailed routing were still running when this
record was written, and the session's end stops them; the route stage of run 9 starts again from
its clock tree.

Top run 17
==========

Run 17 builds the top from synthesis (RTL of commit 46f4fb8) on the views of the routed lane: the
lane of the sixteen passes of detailed routing, finished at commit 5bdc419 and written by ``make
lane-abstract FLOW_THREADS=8``, one corner a session (*Lane routing with padded gates*). The top
ran ``make top-grt FLOW_THREADS=8``, and then ``make top-route``, ``make top-final`` and ``make
top-abstract`` at 14 threads.

Views of the routed lane
------------------------

The routed lane's LEF obstructs M1 to M6 over the whole lane, since its own wires use every one of
them; the post-CTS lane of run 16 had no signal wires. The views' clock insertion is larger too:
the top's feed reached the lane pins at 330.1 to 339.8 ps against a target of 223.3 ps (the top's
mean register arrival less the lane's insertion), so the top's own tree was delayed at its root by
6 buffers for 116.5 ps, and the link's by 19 buffers for 379.5 ps.

Placement and clock tree
------------------------

The top synthesized to 64,161 cells of its own, as in run 16, and placed at -4.5 ps of setup (TNS
-9.7 ps, ideal clocks); synthesis to placement took 18 minutes. After the tree, hold repair
inserted 8,080 buffers in 46 minutes, and for 4,590 of its 6,130 iterations its worst endpoint
stayed at -87.4 ps on the first stage of the link transmit
FIFO's gray-pointer synchronizer (``u_link_port/u_tx_fifo/gen_pointer_sync[0].u_read_gray_sync/stage[0]``),
as in run 16 at -64.4 ps. The stage's report reads::

    worst slack max -94.6
    tns max -3929.9
    worst slack min 13.5

The worst path is the grant into lane 7 (``u_bin_path/u_arbiter/g_class[0].u_class/grant_member[3]``
to ``u_lane_7/bin_grant_bank[3]``), with 526.9 ps of slew and 174.4 ps of wire at the lane pin.
The same report has the inverted test_mode of the core clock mux at 1,128.5 ps of slew
(``u_core_clock_mux/_4_/A2``, 59.6 fF on ``_2_/Y`` against 46.1 fF): the mux's AO21 stood beside
the core_clk port after placement and at (298.35, 243.54) um after the clock tree stage, 340 um
from its inverter. What moved it was not found. The stage took 57 minutes at 8 threads.

Global routing
--------------

Global routing needed 27 extra rounds (16 in run 16) and ended with no overflow, 19.24% of all
layers in use and 1,332,727 um of wire. The repair on the global routes fixed 187 slew violations
and inserted 400 hold buffers, and the post-route script put 128 buffers on 120 long wires. The
stage's last report, on estimated global-route parasitics at the slow corner, reads::

    worst slack max -6.56
    tns max -17.62
    worst slack min 5.55

with the grant into lane 7 (``u_lane_7/bin_grant_bank[5]``) worst. The stage took 64 minutes at 8
threads. Setup was within 20 ps, the bound the run set itself for routing in detail.

Detailed routing
----------------

``make top-route FLOW_THREADS=14`` routed the top from the saved global routes in 64 minutes (38.7 GB
at its peak), alone on the machine. Its passes left 33,224, 6,630, 5,484, 246, 9, 8, 8 and 0
violations, and the antenna check found no violation. The fill followed in the same stage.

The routed top, drawn from its final database without M1, M2, M5, M8, M9 and the signal wires by
``scripts/layout_picture.tcl`` (``PICTURE_HIDE="M8 M9"``), is ``runs/jde_top_route.png``.

Final report, views and own checks
----------------------------------

``make top-final FLOW_THREADS=14`` wrote the GDS in 10 minutes. ``make top-abstract
FLOW_THREADS=2`` wrote the top's LEF and its six Liberty views (func and shift at SS, TT and FF,
one corner a session, each 1.45 to 1.47 MB) in 9 minutes. The project's own checks on the final
database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hold-buffer area
     - pass, 5.94% against 10% (8,737 buffers, 636.93 of 10,726.55 um2)
   * - SLVT share
     - pass, 1.72% against 32% (1,412 of 81,871 cells)
   * - core_clk across lanes and top, SS
     - skew **fail**, 186.9 ps against 100 ps; insertion **fail**, 741.8 ps against 595 ps (41,363
       sinks, 554.9 to 741.8 ps)
   * - core_clk across lanes and top, FF
     - skew **fail**, 115.4 ps; insertion pass, 465.4 ps
   * - adc_clk_0 to adc_clk_7
     - pass, 9.9 ps and 92.1 ps at SS, 6.0 ps and 54.0 ps at FF

First sign-off run
------------------

``make signoff-top SIGNOFF_THREADS=12`` ran beside ``make top-abstract`` at 2 threads and a layout
picture, and was killed by the kernel's out-of-memory handler after 11 minutes, while a 15.8 GB
process of its own was running; it gave no verdict. The checks that had ended passed, apart from
these:

* slack (open under its pending row): setup at SS in func -63.3 ps on 102 of 21,769 endpoints (TNS
  -2.43 ns), worst ``u_lane_0/bin_req_age[33]`` to
  ``u_bin_path/u_arbiter/g_class[3].u_class/staged_second[4]``; hold -6.2 ps at SS, -7.4 ps at TT
  and -6.6 ps at FF in func and shift, on scan inputs between the bin banks
  (``u_bin_path/g_bank[15].u_bank/store_word[25]`` to the scan input of
  ``u_bin_path/g_bank[13].u_bank/store_word[21]``); output hold in shift -8.1 ps at TT and -19.1 ps
  at FF on ``link_tx_data[4]``;
* electrical: slew over 320 ps at 6 pins at SS, worst 329.6 ps at ``u_bin_path/place16236/A``.

Passed before the kill: lock, size, placement, structure, design, crossings, bench, equiv,
coverage, grid, parasitics, corners, macros, gatesim and power. A second run, alone at 6 threads,
was started into its own folder.

Scan shift and flat timing
--------------------------

``make scan-shift`` shifted through the lane's 2 chains and the top's 16 chains of the final
netlists, with the lanes' netlists in place: all pass. ``make flat-timing FLOW_THREADS=8`` read both
final netlists with the SPEF that the first sign-off run had written for each corner (that run
wrote them before it was killed), in both modes, about 4 to 5 minutes a corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup WNS
     - hold WNS (TNS)
   * - func SS
     - -63.2 ps (TNS -51.7 ns)
     - -6.2 ps (-6.2 ps)
   * - func TT
     - +192.0 ps
     - -7.4 ps (-16.1 ps)
   * - func FF
     - +305.9 ps
     - -16.7 ps (-65.2 ps)
   * - shift SS
     - +749.6 ps
     - +2.0 ps
   * - shift TT
     - +818.4 ps
     - -19.1 ps (-33.4 ps)
   * - shift FF
     - +855.0 ps
     - -29.1 ps (-58.7 ps)

Second sign-off run
-------------------

``signoff run signoff/jde_top.toml -j 6 --out build/signoff/jde_top_full`` ran alone on the
routed top of run 17. Up to 3,211 s it had passed lock, size, placement, crossings, design,
structure, equiv, grid, parasitics, corners, bench, power, lvs, macros, coverage, gatesim, clocks,
exceptions, constrained, sdc, rtl and ir (static drop 1.72% on VDD and 1.76% on VSS against 2.0%),
and had failed electrical (the 6 slew pins) and routing: one M3 corner-spacing marker between
``net21421`` and ``u_bin_path/g_bank[2].u_bank/_0229_`` at (254.80, 71.22) um. Slack is open under
its pending row with the figures of the first run. Its mutant check passed at 4,035 s. The run was ended with its
session while its DRC was on window 322 of 363, so it printed no verdict, and frozen, antenna,
rebuilt, levels, goals and faults had not reported.

DRC alone
---------

``signoff run signoff/jde_top.toml -D variant=base --only drc -j 14 --out build/signoff/jde_top_drc``
ran the deck alone on the same GDS, on 363 of the die's 1,813 windows, in 1,877 s: **FAIL**, 3 of
4 items, with one M3.S.6 marker (corner-to-corner spacing between two M3 shapes, 20 nm) at
(254.80, 71.22) um, the place of the routing check's marker. A run with --only is no sign-off.
With electrical and routing failed and slack open in the second run and DRC failed here, the top of
run 17 does not pass sign-off; no run gave it a full verdict.

The clock muxes and the tree
----------------------------

Placement left ``u_core_clock_mux/_4_`` (the AO21 that drives core_clk's tree) at (191.54, 477.09)
um beside the core_clk port, and the routed top has it at (298.35, 243.54) um, with two long-wire
buffers between the port and it; ``u_ctl_clock_mux/_4_`` went from (193.05, 477.36) to
(290.20, 447.66) um. A probe that loaded run 17's placement, ran the top's tree hook and then only
``repair_clock_inverters`` and ``clock_tree_synthesis`` with the flow's arguments, single-threaded
and writing nothing, found the two gates in place before the tree and at (298.41, 244.33) and
(291.01, 446.83) um after it: the tree builder moves the gate that drives a root toward its sinks.
With the muxes' cells held FIRM in the tree hook (``flow/jde_top/pre_cts.tcl``, commit d8c4f55),
the same probe left both where placement put them. No top has been built with the hold.

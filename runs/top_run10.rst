Top run 10
==========

Run 10 is the top on the grid of runs/top_grid.rst (variant e8), with the lane of the second ECO
round (``LANE_FINAL_VARIANT = eco2``, lane setup -28.2 ps at its own sign-off), and three changes to
the flow, each from a report of run 9:

- the grants to the lanes: in run 9 the worst grant (to lane 6) left its register at 651 ps and
  reached the lane's pin at 1,008 ps. Of that, 122 ps lay in one unbuffered wire with 366 ps of
  slew at its end, and the grant to lane 7 crossed 59.7 fF from one BUFx16f in 227 ps and reached
  the pin with 681 ps of slew. The lane views give their pins no slew limit, so no repair saw it.
  The flow's constraints (``constraints/jde_top_flow.sdc``) now hold every pin to the cells' 320 ps,
  global routing weighs each layer's resistance (``ENABLE_RESISTANCE_AWARE``), and after the repairs on
  the global routes ``flow/jde_top/post_grt.tcl`` repairs slew and capacitance again with the
  placement's long-wire limit of 100 um, since the hold buffers and the rebuffering of the timing
  repair come after the flow's own slew repair;
- hold: run 9's routed top missed hold by 5.9 ps at FF with a margin of 10 ps and used 6.06% of the
  top's cell area for hold buffers against 10%, so the margin is 15 ps;
- the arbiter's path into its grant registers was read at -9.3 ps on run 9's routed database, so a
  grant register cannot move to its lane without breaking that side; the grants are mended on
  the wire.

Stages (8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold
     - Notes
   * - placement (3_place)
     - -7.3 ps
     - -36.1 ps (ideal clocks)
     - grid built and the supply check passed; bump sites regenerated (``make bump-sites``)
   * - clock tree (4_cts)
     - -58.9 ps (TNS -0.96 ns)
     - -55.4 ps at FF
     - 101 hold buffers; see below
   * - global route, after its repair
     - -7.3 ps on 4 endpoints (TNS -12.7 ps)
     - +15.0 ps
     - no overflow after 30 extra iterations; 436 buffers for slew, 585 hold buffers; then 954
       buffers on 918 wires over 100 um in ``post_grt.tcl``

Setup on the global routes read -27.5 ps before repair, against -197.9 ps in run 9, and the worst
endpoints were still the grants to the outer lanes (``u_lane_7/bin_grant_bank[7]``,
``u_lane_0/bin_grant_bank[6]``).

At the clock tree, hold repair met 4,861 endpoints within its margin and stopped at -55.4 ps on the
link FIFO pointers in shift: under scan_clk the link registers that launch the Gray pointers
arrived at 444.9 ps at FF and the core registers of the synchronizers at 598.9 ps. The link's
tree is delayed at its root by 21 buffers (419.0 ps at SS), to the core registers' mean scan_clk
arrival at SS. The repair on the global routes met these paths (+15.0 ps at its end), but sign-off
reads them as the worst hold misses (below).

Global routing ended without overflow; the last cells to clear lay in the channel of bank 8
(x 259 to 266 um, y 178 to 181 um)::

   M6             1068946        186698           17.47%             0 /  0 /  0
   M7              881549        157573           17.87%             0 /  0 /  0
   Total          8462014       1828177           21.60%             0 /  0 /  0

The long-wire repair after the timing repair was not followed by a timing report on the global
routes; the routed database is the next measurement.

Routed
------

Detailed routing ran from the saved global routes in 69 minutes on 8 threads (32 GB at its peak)
and converged from 28,227 violations after its first pass to none, with no antenna violation. The
final report and the GDS followed.

Sign-off
--------

``make signoff-top SIGNOFF_FLAGS=--record`` ran on the routed top of run 10 (8 threads, 62 minutes),
with the lane's recorded sign-off run of the second ECO round. Its verdict is FAIL: 22 checks pass,
ir and electrical fail only because they passed under pending rows that run 9 had left (the rows
are removed since), routing fails on one marker that no row listed (listed since), and drc,
slack, clocks and levels are open.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 9
     - Run 10
   * - ir (against 2.0%)
     - 10.19% VDD, 9.31% VSS
     - 1.85% VDD (12.9 mV), 1.68% VSS (11.7 mV): passes
   * - electrical (slew 320 ps)
     - 16 pins at SS, 7 at TT, 6 at FF
     - none at any corner: passes
   * - drc
     - 424 M6.W.2 markers in 296 of 1,480 windows
     - one M2.S.6 marker at (275.93, 80.67) um
   * - routing
     - passes (run alone)
     - one Corner_Spacing marker on M2 at (275.931, 80.667) um, between the wires of
       ``u_bin_path/g_bank[3].u_bank/_0193_`` and ``_0366_``
   * - setup, SS
     - -201.0 ps, 142 endpoints, -4.50 ns
     - -69.3 ps, 95 endpoints, -1.99 ns
   * - hold, func
     - -5.9 ps at FF, -1.5 ps at TT
     - -0.04 ps at FF (1 endpoint)
   * - hold, shift
     - -7.9 ps at SS, -4.4 ps at FF (flat timing)
     - -15.7 ps at SS, -27.3 ps at TT, -37.3 ps at FF
   * - clocks, port registers
     - 67.6 ps from the mean (4 of 966)
     - 57.2 ps (6 of 968)
   * - power
     - 276.9 mW
     - 277.2 mW

The worst setup path now runs from ``u_bin_path/g_bank[18].u_bank/forward_written`` in the north
memory group across the bin path to ``u_bin_path/access_rdata[21]`` (-69.3 ps); the grants to the
outer lanes follow (-54.5 ps at ``u_lane_7``, -52.2 ps at ``u_lane_6``, -48.7 ps at ``u_lane_0``), and
the arbiter's staging registers (-50.0 ps). Setup on the global routes had read -7.3 ps before
the long-wire repair of ``post_grt.tcl``, after which no timing was read until sign-off.

The shift hold misses are the link FIFO's Gray pointers into the first stages of their
synchronizers under scan_clk: at FF the link register ``u_link_port/u_rx_fifo/write_pointer[3]``
sees scan_clk at 422.6 ps and the synchronizer at 580.0 ps. The link's tree is delayed at its root
by 21 buffers to the core registers' mean arrival at SS, a balance that does not hold at FF. The
flow's hold repair on the global routes had read these paths met. Read again on the routed
database with the sign-off parasitics at FF, the flow's own constraints give the same -37.3 ps as
sign-off's shift mode: scan_clk reaches the link's clock mux at 169.1 ps and the core's at
301.1 ps, behind two buffers added at the clock tree stage (``u_core_clock_mux/wire19543`` and
``wire19542``, 84.8 ps together), so the miss lies in the trees and not in the constraints.

Own checks on the same databases: hold buffers 6.15% of the top's cell area (8,934 buffers,
651.30 of 10,588.20 um2) against 10%; SLVT 1.00% of cells (800 of 79,858); core_clk across lanes
and top 183.4 ps skew and 780.2 ps insertion at SS, 154.8 ps and 557.4 ps at FF; adc_clk_k 11.6 ps
and 93.8 ps at SS. Flat timing (``make flat-timing``, both netlists with their sign-off parasitics):
func SS setup -117.4 ps (TNS -138.8 ns, lane 7's queue behind its grants), hold +13.2 ps; func FF
setup +240.2 ps, hold -0.0 ps as printed; shift SS setup +766.9 ps, hold -15.7 ps; shift FF hold
-37.3 ps (TNS -302.6 ps); every driver with a load has parasitics.

With the pending rows corrected, ``signoff run signoff/jde_top.toml --only ir,electrical,routing,drc``
on the same database (6 threads, its own output folder) read electrical and ir PASS and routing and
drc OPEN on their rows (verdict PARTIAL, as every run of some checks is).

Top supply grid for run 10
==========================

Routed run 9 read a static drop of 10.19% on VDD (71.3 mV at the memory of bank 5) and 9.31% on
VSS against the top's share of 2.0%. The grid was studied on run 9's routed database before run 10
was started, and the grid of run 10 is the variant e8 below.

Method
------

Each variant was built on a copy of run 9's final database: its VDD and VSS wires and supply pins
were removed, ``flow/jde_top/pdn.tcl`` in the variant's form was read and ``pdngen`` built the grid
again. The drop was then solved with OpenROAD's ``analyze_power_grid``, with the same instance
powers (run 9's workload) and layer resistances that sign-off's IR check had used on run 9, and
with supply sources from ``scripts/bump_sites.tcl`` on the variant's M9 straps: a square of the
strap's width at each point, as sign-off feeds them. The study reproduced sign-off's figure on run 9's
own grid to the reported 0.1 mV (71.3 mV on VDD, single source points at the bump sites). The
signal wires of run 9 stayed in place and were not checked against the new straps; only the
drop was judged.

Where the drop was
------------------

Sign-off reads M8 and M9 at 0.4 ohm a square. With one 1.6 um strap of each net every 25 um on both
layers, the mesh between the bump sites is about 6 ohm a square for each net, and the whole die
read 30 to 45 mV below the supply: the eight lanes, whose 12.1 mW each the solver feeds at one point
near each lane's centre, read 30 to 36 mV, and the memories 45 to 71 mV. A memory joins the mesh
only through its own 0.12 um M5 straps to the one M8 crossing on each of its rows, which added
about 25 mV on top of the mesh.

Variants
--------

Each variant keeps the rails, the top's M5 straps (0.12 um every 5.4 um) and the stacks from M5 to M8
with at most seven rows of cuts. The kit allows M8 and M9 no wider than 2 um, and 1 um between two
such straps.

.. list-table::
   :header-rows: 1

   * - Variant
     - M7 pitch
     - M8
     - M9
     - Memory M5
     - VDD drop
     - VSS drop
   * - run 9
     - 10.8 um
     - 1.6 um pair every 25 um
     - 1.6 um pair every 25 um
     - 0.12 um
     - 10.19%
     - 9.31%
   * - e5
     - 10.8 um
     - 2 um pair every 25 um
     - 2 um every 3 um, nets alternate
     - 0.408 um
     - 2.65%
     - 3.08%
   * - e7
     - 5.4 um
     - as e5
     - as e5
     - 0.408 um
     - 2.62%
     - 3.07%
   * - e6
     - 5.4 um
     - 2 um pair every 12.5 um
     - as e5
     - 0.408 um
     - 2.40%
     - 2.22%
   * - e8
     - 5.4 um
     - two 2 um pairs every 25 um, centred on the memory rows
     - as e5
     - 0.408 um
     - 1.77%
     - 1.56%
   * - e9
     - 5.4 um
     - as e8
     - as e5
     - 0.6 um
     - 1.76%
     - 1.50%

Three earlier builds (e1 to e4) kept run 9's supply pins in the database, which stopped ``pdngen``
from building 26 of the 60 M9 straps of each net; their figures are left out. For e3 to e9 the
source points were read from the console, which broke the lines of about 57,000 characters, so a
few points of each list were lost (2,235 VDD points read for e8's layout, where the script now
writes 2,230 to a file).

In e8 the worst instances were ``core_clk_pin_driver_7`` and its neighbours on VDD (12.4 mV, in the
channel at the lane column's east edge by lane 7) and the memory of bank 5 on VSS (10.9 mV). The
lanes read 5.3 to 6.1 mV on VDD and 8.8 to 10.0 mV on VSS, and the memories at most 11.3 mV. Wider memory straps (e9) gained little, so run 10 keeps 0.408 um,
which leaves more of M5 over the memories to signals.

Run 10
------

Run 10 carries e8 (``flow/jde_top/pdn.tcl``). Its bump sites are pads of 20 um square at the same
places as before, and each feeds every M9 strap of its net under it, at points 2 um apart along
each strap: 2,230 points on VDD and 2,200 on VSS (``make bump-sites`` on run 10's floorplan).
Sign-off's IR check on run 10's routed database is the measurement; the figures above are
estimates on run 9's placement and power.

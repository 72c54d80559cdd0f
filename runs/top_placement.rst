Top placement
=============

The top was synthesized with the lanes as hardened blocks, read from their slow view, and placed with
``make top-place`` on the RTL snapshot of lane runs 3 to 5. The lane views came from the lane after its
clock tree (see Lane views below). Timing is at the slow corner with ideal clocks, 5% derates, 30 ps
of setup uncertainty and 10% on the memories, which have a typical view only.

Size
----

The top's own logic is 73,228 cells and 9,221 um2 before scan replacement, with 9,337 registers and
80 clock gates, against the plan's 20,000 instances. The bin path takes about 5,800 um2 of it (twenty
banks at 125 um2, four class arbiters at 455 um2, the normal-equation engine at 989 um2), and the CDR
loop 2,080 um2 in 12,057 cells.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 293.60 um by 377.46 um (1.29 to 1)
   * - Lane
     - 233.66 um by 41.04 um, eight in a column, lane 0 south
   * - Lane channel
     - 3.24 um, wires only
   * - West strip for the adc port buffers
     - 4.32 um
   * - Top column
     - 50.22 um
   * - North strip
     - 19.98 um
   * - Memories
     - five groups of two by two, 6.48 um bank channels on their pin side

With a top column of 34.56 um the top's cells did not fit, so the column was widened to 50.22 um and
the lane made taller to keep the outline at 1.3 to 1.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Worst hold (ps)
     - Note
   * - 1
     - 2_1_floorplan
     -
     -
     -
     - the netlist did not load, OpenSTA cannot read the blackbox's parameter
   * - 2
     - 2_1_floorplan
     -
     -
     -
     - constraint on inner pins lost by scan replacement
   * - 3
     - 3_4_place_resized
     - -2,045.7
     -
     -
     - lane views written before the lane's clock tree
   * - 4
     - 2_4_floorplan_pdn
     -
     -
     -
     - PDN-0179, lane channels without straps
   * - 5
     - 3_5_place_dp
     -
     -
     -
     - DPL-0036, 83 adc port buffers found no row
   * - 6
     - 3_place
     - -672.1
     - -221.0
     - -10.3
     - placed

Run 1 synthesized the lanes as black boxes of their RTL. The black box kept a generate index as a
parameter (``jde_lane #(.r(...)) u_lane_0``), which OpenSTA cannot read (STA-0171). The top now takes
the lane from its slow view in synthesis, which the flow blackboxes by itself.

In run 2 the scan replacement still ran inside the floorplan step, after the constraints had been read.
The crossing exceptions on the synchronizers and fifo words then lost their rebuilt registers and were
written back as exceptions without objects::

   set_max_delay -ignore_clock_latency 1000.0000
   set_false_path -hold\
       -from
   [ERROR STA-0560] set_false_path -from missing value.

Scan replacement is now a step of its own on the synthesized database, before any constraint is read,
at both levels.

In run 3 the lane views came from the placed lane, whose clock nets are unbuffered, and every lane
arc carried about 2.2 ns of clock insertion::

   970.0 ^ u_lane_0/core_clk (jde_lane)
   -2232.4 -1262.4   macro clock tree delay
   -2077.6   slack (VIOLATED)

The views now come from the lane after its clock tree. The same run showed that the lane's shift leg
of ``adc_data``, timed at the pin, had taken up to 450 ps of hold buffers per bit in the lane, which
raised the lane's setup at the adc pins to 530 ps. In shift the samples now count from the mean
arrival of scan_clk at both levels, and the lane's hold buffers fell from 3,007 to 1,707.

In run 4 the channels between the lanes had rows but no strap could reach them once M6 carried no
strap, and PDN-0179 stopped the grid. The row halo of the lanes is now as tall as half a channel, so
the channels carry wires only. In run 5 the 648 adc port buffers did not fit the 1.08 um of rows left
in the west strip, and the strip was widened to 4.32 um.

Run 6
-----

Setup repair after placement took the worst slack from -1,063.8 ps to -655.5 ps. The failing endpoints
by unit, with their worst slack:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - WNS (ps)
   * - u_cdr_loop
     - 667
     - -672.1
   * - u_symbol_context
     - 33
     - -297.3
   * - u_bin_path banks
     - 100
     - -291.5
   * - u_bin_path arbiter
     - 412
     - -264.6
   * - lane input pins
     - 92
     - -262.7
   * - u_event_counters
     - 7
     - -148.2
   * - u_bin_path neq engine
     - 8
     - -64.3

The worst path runs inside the CDR loop from ``state_carry`` through the candidate sums and the
past-frame compare to ``state_sum``, 1.6 ns of logic and wire in one cycle. The lane input pins fail
mostly on ``phase_period``, which one register of the CDR loop drives to all eight lanes across the
die, and on ``ctx_in_sample``, which one register of the context unit drives the same way. Each needs a
register per lane beside the lane's pins.

The adc pins meet their budget (``adc_data_0[66]`` at +319.4 ps). The memories' 50 ps input hold
shows as -10.3 ps before the clock tree.

Open
----

- The top misses the -50 ps target by 622 ps. The fixes are in the RTL of the CDR loop, the context
  unit, the bin banks and the class arbiters, and per-lane registers for the phase and the boundary
  sample.
- ``scan_out`` has no constraint that reaches a register until the chains are stitched, so the
  constraint item of the floorplan check fails at the top.
- The top grid had no supply pins in run 6, so ``check_power_grid`` found no terminal (PSM-0025). The
  M9 straps are now the top's supply pins, and the run after it is recorded below.

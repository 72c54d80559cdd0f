Lane trial synthesis
====================

The lane was synthesized with ``make lane-synth`` at N_TIMERS = 6, at the slow corner (CORNER = WC),
LVT only, an empty adder map, ``SYNTH_ARGS = -noabc`` and hierarchical synthesis with every module
kept, so the counts below are per module. Two RTL snapshots were run while the lane RTL was still
being written. The cell count is that of the netlist before scan replacement, buffers and ties
included.

.. list-table:: Lane cells by module, second snapshot
   :header-rows: 1

   * - Module
     - Instances
     - Cells
     - Area (um2)
   * - lane_queue
     - 1
     - 21,106
     - 2,600
   * - lane_interpolator
     - 6
     - 11,172
     - 1,301
   * - lane_tie
     - 1
     - 3,098
     - 362
   * - lane_timer_select
     - 1
     - 2,130
     - 274
   * - lane_slicer
     - 1
     - 1,842
     - 255
   * - lane_tagger
     - 1
     - 1,741
     - 217
   * - lane_capture
     - 1
     - 414
     - 65
   * - lane_delay
     - 2
     - 288
     - 47
   * - jde_lane
     - 1
     - 41,886
     - 5,145

The netlist holds 3,900 registers (DFFHQNx1) and 77 clock gates (ICGx1). The first snapshot gave
39,832 cells, 4,768 um2 and 3,297 registers, of which lane_queue alone took 24,222 cells and 2,830 um2.

Outcome
-------

The lane is about twice the planned size (22,000 cells and 2,400 um2 of cells). The bin queue is more
than half of it and does not scale with N_TIMERS, so a smaller N_TIMERS saves at most the interpolators
and part of lane_tie, about 2,000 cells per timer. Scan replacement adds 0.073 um2 per register, which
brings the second snapshot to 5,429 um2.

At 58% utilization the lane needs 9,360 um2 of core. Kept 27 um tall, it would be 350 um wide and the
die would be wider than it is tall, against the outline of about 1.3 to 1 that the specification asks
for. The lane height was therefore raised to 38.88 um (144 rows), which gives a lane of 246.35 um by
38.88 um and a die of about 290 um by 360 um with the plan's channels, north strip and top column.

Testbench against the full RTL
==============================

The self-checking bench was first run against the full-size RTL with
``signoff run signoff/jde_top.toml --only lock,design,bench`` (seven runs, about 80 s of simulation
after a two-minute Verilator build). Every run failed at first, and three causes were found in turn.

Frame validity after core reset
-------------------------------

All runs stopped at cycle 35, where the design sent classified records and the model expected empty
ones::

   error: 36.0 ns, cycle 35: record mismatch, 5 candidates, the first differs in
     frame 25 lane 2 timer 0: design bank 1 tie 46 parity 0 p1 1 p2 1, model bank 31 tie 0 ...

The specification holds frame_valid low until the bin clear that follows core reset is over, since no
grant is issued during it. jde_top released the lanes as soon as core reset and the adc reset reports
allowed. A register that stays set from core reset until the clear ends now gates frame_valid.

Recovered clock loop delay
--------------------------

The records then agreed for 305 frames of the workload, and the TIE values parted by 2 to 7 LSB at the
first closed-loop frame, growing from lane 2 to lane 7::

   frame 305 lane 2 timer 0: design bank 3 tie 25 ..., model bank 3 tie 23 ...
   frame 305 lane 7 timer 0: design bank 10 tie 92 ..., model bank 10 tie 85 ...

The reference model applied a frame's phase-detector sum to the period 10 frames later, as first
planned. The CDR loop was pipelined deeper to close its recurrence at 1 GHz and uses it 14 frames
later, which the specification now states. The model follows the specification, and the bench derives
cdr_to_lanes_cycles from the filter register of cycle n + 12.

Refused banks
-------------

The link run expected the normal response for READ_BIN and WRITE_BIN of banks 20 to 31, which the
specification refuses with the error word. The bench now expects the error word there.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - First run
     - Now
   * - test=workload
     - fail, cycle 35
     - pass
   * - test=slow_rate
     - fail, cycle 35
     - pass
   * - test=cdr_step
     - fail, cycle 35
     - pass
   * - test=resets
     - fail, cycle 35
     - pass
   * - test=reset_min
     - fail, cycle 30
     - pass
   * - test=link
     - fail, cycle 35
     - pass
   * - test=bin_path
     - fail, cycle 35
     - fail, cycle 6271

The workload printed::

   FIGURE cdr_to_lanes_cycles 5
   FIGURE dropped_crossings 0
   FIGURE binned_per_kcycle 16515
   FIGURE sample_to_tie_cycles 11
   FIGURE sample_to_tie_spread_cycles 0

Still open
----------

test=bin_path reads QUEUE_FULL 1998 where the model has 1996, and SATURATED_DISCARD 1164 where it has
1166, in a flood of banks 0 and 6. The model keeps the one-stage arbiter of the first plan, while the RTL
grants from requests two cycles old, so the two cannot agree under overload. binned_per_kcycle misses
17,400 because about 1.1 records a frame come out unclassified with the loop delay of 14 frames and the
workload's gains. Coverage, mutants and gate-level simulation have not run.

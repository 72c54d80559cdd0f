Bench run time
==============

The top's seven bench runs took 32.4 s together on the previous RTL and now take about 80 s, against
the 40 s that the specification allows. The cause was measured on the RTL of commit c452a35 and its
predecessor 5acdd1a, with sign-off's own Verilator command and build options (``-O1``), on a loaded
machine (load average 3 to 15). Wall times were taken one run at a time in two rounds, and
instruction counts with ``valgrind --tool=callgrind`` on builds with ``--prof-cfuncs``, which do not
depend on the load. Four builds were compared: bench and model of 5acdd1a with its RTL (old), of
c452a35 with its RTL (new), the c452a35 bench and model with the 5acdd1a RTL (mix), and the new bench
with the lane queue's searches rewritten (below).

Cause
-----

About half of the added time comes from the bench and the reference model, and half from the RTL.

* The bench's ``bin_path`` run now simulates 29.0 us where it simulated 8.0 us, and the model's bin
  path grew from 5.6 thousand to 115.7 thousand instructions a call (``jde_model::bin_cycle``, 32.5%
  of the ``cdr_step`` run, with ``signature`` at 23.6% and ``clone`` at 10.1%, of which two thirds
  go to a constructor whose state is overwritten at once). With the old RTL the new bench takes
  49 to 57 s.
* In the RTL, the queue's search for each bank's second record (``second_slot`` and ``second_age``
  in ``lane_queue``) tests every one of the 48 slots for each of the 20 banks, 5.96% of all
  instructions. Three smaller searches of the same kind (``advanced``, ``head_column``,
  ``bank_space``) add 2.6%. The instructions grow by only 8.5%, but the unrolled searches are long
  straight-line code: instruction-cache misses on ``cdr_step`` rose from 324 M to 467 M, and the lane
  queue's own from 39.5 M to 149.7 M (cachegrind). Hardware counters are not available on this machine, so the
  link between the misses and the wall time is inferred.
* The arbiters cost nothing measurable (7.25 G against 7.32 G instructions), and a build without
  ``-Wno-UNOPTFLAT`` shows no combinational loop.

.. list-table:: Seven runs, wall time in s, two rounds
   :header-rows: 1

   * - Build
     - Total
     - Instructions (G)
   * - old
     - 26.5 / 25.1
     - 75.9
   * - mix (new bench, old RTL)
     - 52.5 / 49.2
     - 186.0
   * - new
     - 81.5 / 83.9
     - 201.8
   * - new, second-record search decoded once per slot
     - 60.7 / 60.0
     - 190.9
   * - new, all four searches rewritten
     - 52.3 / 50.4
     - 186.2

In the rewritten queue each slot decodes its own bank once and sets that bank's second record,
instead of each bank testing every slot. The rewrite was compared with the c452a35 forms of all four
blocks by a checker bound into the queue before every clock edge of all seven runs (844,000
lane-cycles, no difference), and all seven runs pass with it. It is not in the RTL on main. It would
change the lane's netlist, the ``advanced`` term sits behind the grant, the lane's critical input,
and synthesis, timing, equivalence, the lane's bench, coverage and mutants have not been run on it.

Not done
--------

* No change to the model has been tried, so no measured change yet meets 40 s: the rewritten RTL
  still leaves about 50 s, and the model's bin path would have to lose 10 to 17 s more.
* No figure was taken on an idle machine.
* The 5acdd1a bench built here printed BENCH FAIL in ``bin_path`` (two register reads at 6272.4 and
  6344.4 ns), and the 32.4 s of its recorded run was not reproduced (26.5 s and 25.1 s here). The
  cause has not been looked into.

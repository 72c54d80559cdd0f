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

Model
-----

Most of the model's instructions went to three places, all repeated for every candidate in every
frame:

* The column allocation filled a queue with every open column of every lane and sorted it each
  cycle, whether or not a record was staged. The queue's ``std::deque`` accesses alone were 16% of the
  instructions of ``cdr_step``.
* ``clone()`` ran the constructor, whose reset of the whole state (random under ``--x-initial unique``)
  was overwritten at once.
* The hash step of the signature was a class method, which Verilator does not inline, and Verilator
  unrolled the constant loops of the signature, the bin cycle and ``finish_frame`` into about
  220,000 lines of C++. With the first two causes removed, those functions still took 180 M of the
  run's 530 M instruction-cache misses.

The allocation now takes each staged record's column directly (the open column with the most free
slots in the cycle before, ties to the lower column, which is the order the sort gave), the request
count takes the staged records per bank in one pass, ``clone()`` is a shallow copy, the hash step is
a package function, and the outer loops of the per-candidate code carry ``unroll_disable``. The
model's C++ is now about 18,000 lines. On ``cdr_step`` under callgrind the run falls from 14.8 G to
8.0 G instructions, and its instruction-cache misses from 530 M to 351 M, about 3 M of them in the
model.

Nothing that the model computes has changed. A scratch copy of the bench printed, after every frame
and for every candidate and the loop-step shadow model, the signature, the frame's predicted
records, a hash of all bins, of the request, grant, update and empty-grant state, of the NEQ values
(every eighth frame), and the loop, idle, clear, counter and uncertainty state, and after every
record check the candidate count and the mismatch text. All seven runs (about 541,000 lines) are
identical between the old and the new model, apart from the simulator's time and memory lines. So
are the logs of sign-off's own bench runs, and the figures line. The same comparison reports a
difference when the arbiter's discount of seen requests is changed in a scratch copy of the model.

.. list-table:: Sign-off bench runs of the top, wall time in s (``-j 2``, loaded machine)
   :header-rows: 1

   * - Run
     - Before
     - After
   * - bin_path
     - 22.8
     - 19.6
   * - cdr_step
     - 4.8
     - 3.2
   * - link
     - 10.5
     - 9.9
   * - reset_min
     - 8.5
     - 6.6
   * - resets
     - 4.0
     - 3.1
   * - slow_rate
     - 10.1
     - 7.0
   * - workload
     - 15.2
     - 14.1
   * - all seven
     - 76
     - 63

The lane's sign-off runs the same seven runs and read 71 s before and 67 s after. The same build's
``workload`` run took 15.2 s in one sign-off and 12.6 s in the other, so the smaller changes in
``link`` and ``workload`` are within the noise of this machine.

These figures were taken at commit 3f80750. With the queue that reads its second record's age
through the pop port (*Lane queue: second record's age through the pop port*, commit eb24647) and
the faster model (commit e7c7201), sign-off's bench runs took 56 s together at both levels, on a
machine loaded by two place-and-route runs.

Second machine
--------------

The runs of commit 46f4fb8, whose resets run holds a response word through 24 resets (4.65 us more
simulated time), took 35.5 s of simulation in ``make ci-function SIGNOFF_THREADS=4`` beside the
lane's clock tree, and 37.1 s in the CI run on a clean clone of commit d0e8c0e beside 11 threads
of detailed routing, on the machine that replaced the first one. The other runs are those of the
56 s figure, apart from the change to ``link_reset``.

The CI run on a clean clone of commit 5bdc419 (``SIGNOFF_THREADS=4``) took 50.3 s of simulation for
the same runs, while the top's clock tree ran at 8 threads and the lane's sign-off at 6, with its
own bench and mutant runs at the same time. The figure follows the machine's load: the 40 s were
met beside one other run and missed beside these two.

The CI run on a clean clone of commit 3dd0daa (``SIGNOFF_THREADS=4``, same RTL and bench) took
48.3 s (Verilator's walltime of the seven runs: 13.7, 2.8, 6.2, 5.6, 5.0, 5.7 and 9.3 s), beside
the lane's clock-tree repair and global routing at 14 threads. The CI run on commit d8c4f55 took 43.3 s beside the
lane's detailed routing at 14 threads.

Not done
--------

* On the first machine the runs took 56 s against 40 s. What is left is mostly the RTL: in
  ``cdr_step`` the model keeps about 3 G instructions with few cache misses, while the RTL's 351 M
  instruction-cache misses remain (figures of commit 3f80750), and the rest of the lane queue's
  searches over all 48 slots are as they were.
* No figure was taken on an idle machine.
* The 5acdd1a bench built here printed BENCH FAIL in ``bin_path`` (two register reads at 6272.4 and
  6344.4 ns), and the 32.4 s of its recorded run was not reproduced (26.5 s and 25.1 s here). The
  cause has not been looked into.

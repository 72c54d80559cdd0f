========================
Lassen-JDE specification
========================

Lassen-JDE is the jitter decomposition engine of one 64 GS/s PAM4 acquisition
channel. The acquisition ASIC carries one engine per channel. The engine finds
every crossing of three programmable thresholds in the sampled waveform, times
it to 1/64 of a sample against a recovered clock, and tags it with its
transition class and the symbols around it. Each record goes east to the
acquisition memory at a fixed latency, and the same records are accumulated
into 640 histogram bins. On request the engine streams the normal-equation sums
of a least-squares jitter model over the frozen bins, which the instrument
controller solves. Configuration and readout travel as packets on a 16-bit link
in each direction.

One core_clk cycle of 1 ns carries one frame of 64 samples. Eight identical
lane partitions each process eight samples of every frame. Lane k holds frame
samples 8k to 8k+7, so lane 0 has the oldest samples and lane 7 the newest. The
top level holds the units that need the whole frame or the whole channel. The
ports, packets and registers are specified in *Lassen-JDE interface*.

Levels and parameters
=====================

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Cells
     - Signal layers
     - Supply
   * - ``jde_lane``
     - ``u_lane_0`` to ``u_lane_7``
     - about 42,000 each (trial synthesis)
     - M1 to M6
     - pins on M6
   * - ``jde_top``
     - the block
     - 20,000 own (first estimate)
     - M1 to M7
     - M8 and M9 mesh

The first estimate gave each lane 22,000 cells. Trial synthesis found about
twice that, and the sizes derived from it are given under
`Main sizes and margins`_.

The lane is hardened once and placed eight times with no parameter override.
Every value that differs between lanes (its recovered-clock phase, its
neighbours' samples and symbols) reaches it on ports, so the eight copies are
identical.

The package ``jde_pkg`` holds the sizes that the RTL, the reference model and
the testbench share.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``N_TIMERS``
     - 6 (range 4 to 8)
     - crossing timers per lane, records per lane per cycle
   * - ``N_LANES``
     - 8
     - lanes per frame
   * - ``N_BANKS``
     - 20
     - class-and-threshold banks
   * - ``N_CLASSES``, ``BANKS_PER_CLASS``
     - 4, 5
     - bin port classes, banks sharing a port
   * - ``N_BINS``
     - 32
     - bins per bank
   * - ``QUEUE_SLOTS``
     - 48
     - record slots in each lane queue
   * - ``SAMPLE_BITS``
     - 10
     - unsigned sample code, 0 to 1023
   * - ``TIE_BITS``
     - 10
     - signed TIE in 1/64 sample
   * - ``RECORD_BITS``
     - 20
     - record width
   * - ``BANK_EMPTY``
     - 31
     - bank code of an empty record
   * - ``BANK_UNCLASSIFIED``
     - 30
     - bank code of an unclassified crossing
   * - ``COUNT_BITS``, ``SUM_BITS``
     - 18, 28
     - bin word fields

Time and units
==============

A sample period is 15.625 ps. Times inside a lane are counted in samples from
the lane's first own sample, so its samples x0 to x7 lie at lane times 0 to 7.
The boundary sample x(-1) lies at lane time -1. It is lane k-1's x7 of the same
frame, or for lane 0, lane 7's x7 of the previous frame. The top counts frame
time from sample 0 of the frame, so lane k's x0 lies at frame time 8k.

Crossing times and TIE are held in units of 1/64 sample (0.244 ps). The
recovered clock is held in units of 2^-16 sample. Every calculation below is
exact in these units, so the reference model and the RTL must agree bit for
bit.

Lane function
=============

Levels and crossings
--------------------

The three thresholds thr0, thr1 and thr2 are 10-bit configuration values and
are meant to satisfy thr0 < thr1 < thr2. The design does not check the order.
A sample is above threshold j when its code is greater than or equal to thr(j),
and the level of a sample is the number of thresholds it is above (0 to 3).

Interval i (i = 0 to 7) lies between x(i-1) and x(i). Threshold j is crossed in
interval i when exactly one of the two samples is above it. The crossing is
rising when x(i) is above. A lane therefore has 24 candidate crossings, eight
intervals of three thresholds. There is no ninth interval because the interval
after x7 belongs to the next lane, or for lane 7 to lane 0 of the next frame,
and every crossing must be found exactly once.

Candidates are taken in sample order: by interval, then by threshold. The
candidate index is 3i + j.

Timer select
------------

The first ``N_TIMERS`` candidates in sample order that are crossings get timers
0 to ``N_TIMERS`` - 1 in that order. Further crossings of the lane's window in
that frame are not timed, and their number is counted as timer overflow.

The operands of a timed crossing are s0 = x(i-1), s1 = x(i) and t = thr(j).

Interpolation
-------------

The fraction of the interval at which the crossing lies is computed from the
operands::

    rising  (s0 < t <= s1):  n = t - s0,  d = s1 - s0
    falling (s0 >= t > s1):  n = s0 - t,  d = s0 - s1
    f = floor(64 * n / d), 6 bits

Because 0 <= n <= d and d >= 1, six restoring division steps give f directly.
When n equals d the quotient 64 does not fit, and the restoring steps produce
63, which is the defined result. The steps are split three and three over
cycles 5 and 6.

The crossing time in lane time is t_c = (i - 1) + f/64 samples, held as the
integer 64(i - 1) + f in 1/64 sample, range -64 to 447.

Recovered clock and symbols
---------------------------

The recovered clock is a sequence of symbol centres, each one unit interval T
after the one before it. Its generation is described under `Clock recovery`_.
For the frame that it slices, lane k receives three values aligned to its
cycle 3:

.. list-table::
   :header-rows: 1

   * - Port
     - Format
     - Meaning
   * - ``phase_centre``
     - signed, 8 integer and 16 fraction bits
     - the first centre after the boundary sample, in lane time (greater than -1)
   * - ``phase_period``
     - unsigned, 7 integer and 16 fraction bits
     - T of this frame, 4.0 to 64.0 samples
   * - ``phase_parity``
     - 1 bit
     - parity of the symbol at ``phase_centre``

The lane forms the centres c(j) = ``phase_centre`` + j T for j = 0, 1, 2. It owns
the centres with -1 < c(j) <= 7. Because T is at least 4 samples a lane owns
none, one or two centres (n_own = 0, 1 or 2), and c(2) is never owned.

The symbol at an owned centre is the level of sample x(s), where s = ceil(c(j))
is the first own sample at or after the centre (s is 0 to 7). The parity of
centre c(j) is ``phase_parity`` XOR (j AND 1).

Symbol context
--------------

A crossing is classified by the symbol before it and the symbol after it, and
binned by the two symbols before those. The lane alone cannot always supply
them. A crossing before the lane's first owned centre needs the last three
symbols decided below the lane's window, and a crossing after its last owned
centre needs the first symbol decided above the window. The context therefore
carries three symbols back and one ahead, one more back than the two preceding
symbols of the record.

Each lane sends the top its last sample with its valid bit, and its n_own, its
owned symbols and its frame-valid bit. The top returns, for each lane and
frame, the boundary sample x(-1) with its valid bit, and four context symbols,
each with a valid bit:

* back3, back2 and back1, the three symbols decided before the lane's first
  owned centre (back1 the latest). They are searched through the lower lanes
  of the frame and then earlier frames.
* ahead, the first symbol decided after the lane's window. It is searched
  through the higher lanes of the frame and then all lanes of the next frame.

At the rates served (T of 64 samples or less) the centre after any window lies
in the same frame or the next, so a one-frame look-ahead is always enough.

The lane's symbol list is S(-3), S(-2), S(-1) = back3, back2, back1, then
S(0) to S(n_own - 1) = its owned symbols, then S(n_own) = ahead.

TIE, class and bank
-------------------

For a timed crossing at t_c the lane takes q, the smallest j in 0, 1, 2 with
c(j) >= t_c, compared at full precision. Because c(n_own) > 7 > t_c, q is at
most n_own, so the centre after the crossing always exists and its symbol is
S(q).

::

    a  = S(q-1)      symbol before the crossing
    b  = S(q)        symbol after the crossing
    p1 = S(q-2)      first preceding symbol
    p2 = S(q-3)      second preceding symbol

    TIE_raw = t_c - (c(q) - T/2)          in 2^-16 sample
    TIE     = TIE_raw >>> 10              in 1/64 sample, floor
    TIE is clamped to -512 .. +511, and the record is marked clamped when it was

    parity  = phase_parity XOR (q AND 1)

The ideal edge is half a unit interval before the centre that follows the
crossing, so a positive TIE is a late crossing. T/2 is truncated to 2^-16
sample. This gives the same TIE as the exact half, because the floor to 1/64
sample discards the half unit.

The class is valid when a differs from b and threshold j lies between them in
the crossing's direction. A rising crossing needs a < b and a <= j < b, and a
falling crossing needs a > b and b <= j < a. Twelve ordered level pairs crossing
one, two or three thresholds give 20 banks, numbered in order of the
from-level, then the to-level, then the threshold.

====  ====  ==  =========  ====  ====  ==  =========
Bank  From  To  Threshold  Bank  From  To  Threshold
====  ====  ==  =========  ====  ====  ==  =========
0     0     1   0          10    2     0   0
1     0     2   0          11    2     0   1
2     0     2   1          12    2     1   1
3     0     3   0          13    2     3   2
4     0     3   1          14    3     0   0
5     0     3   2          15    3     0   1
6     1     0   0          16    3     0   2
7     1     2   1          17    3     1   1
8     1     3   1          18    3     1   2
9     1     3   2          19    3     2   2
====  ====  ==  =========  ====  ====  ==  =========

The bank code of a record is decided in this order:

1. 31 (empty) when the timer slot holds no crossing, the frame is invalid,
   either of the crossing's two samples is invalid, or any of S(q-3) to S(q)
   is invalid. An empty record is 20'hF8000 (bank 31, all other bits zero).
2. 30 (unclassified) when the context is valid but the class is not. TIE,
   parity and the preceding symbols are filled in as computed.
3. 0 to 19 from the table above.

Unclassified crossings come from ringing and noise near a threshold. They go
east with their TIE so that the acquisition memory sees them, but they are
never binned and never reach the phase detector.

Record format
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [19:15]
     - bank code (0 to 19, 30 or 31)
   * - [14:5]
     - TIE, two's complement, 1/64 sample
   * - [4]
     - parity
   * - [3:2]
     - p1
   * - [1:0]
     - p2

The bin index is the low five bits {parity, p1, p2}, so the 32 bins of a bank
are fully used. Timer r occupies bits [20r+19:20r] of the lane's record bus
and of the ``tie_k`` pins, so records are in sample order. A record is
binnable when its bank is 0 to 19 and its TIE was not clamped.

Phase-detector value
--------------------

The lane's phase-detector value ``pd_value`` is the sum of the TIE (after the
clamp) over its records with bank 0 to 19, clamped ones included. Empty and
unclassified records add nothing. It is signed, 13 bits.

Lane pipeline
-------------

Frame n's cycle c is core cycle n + c. The register of stage c is loaded at
the end of cycle c. The ADC launches a frame on the adc_clk edge inside
cycle 0, and the capture register (stage 0) takes it on the next adc_clk edge,
inside cycle 1 and the adc-to-core phase before its end (250 ps at the
bring-up setting).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``lane_capture``
     - adc_clk register beside the west pins, with the adc-valid bit
   * - 1
     - ``lane_capture``, ``lane_slicer``
     - core_clk transfer register, flop to flop, with the valid bit gated by
       ``frame_valid``. x7 also leaves on ``ctx_out_sample``. The lane's
       threshold register takes ``cfg_threshold``.
   * - 2
     - ``lane_slicer``
     - own samples compared with the thresholds, crossings of intervals 1 to
       7 counted, hold register. The boundary sample passes the top.
   * - 3
     - ``lane_slicer``
     - boundary sample compared, interval 0, rank of each interval's first
       crossing, levels, centres and symbols from the phase copy, slicer
       register with the summary for ``ctx_out``
   * - 4
     - ``lane_timer_select``
     - first ``N_TIMERS`` crossings, operands selected (a falling crossing
       mirrored), overflow counted
   * - 5, 6
     - ``lane_interpolator`` (one per timer)
     - restoring division, three steps per stage
   * - 7
     - ``lane_tie``
     - centre choice q, TIE and clamp, context symbols registered from the top
   * - 8
     - ``lane_tagger``
     - class, bank, parity, bin index, record, phase-detector terms
   * - 9
     - lane output register
     - records, ``pd_value`` and the record counts leave the lane, binnable
       flags for the queue
   * - 10
     - ``east_pipeline`` (top), ``lane_queue``
     - one register at the ``tie_k`` pins. The queue packs the binnable
       records into its entry stage.
   * - 11
     - ``lane_queue``
     - staged records written into slots

``lane_tie`` forms the centre and ideal edge times of the frame from the
slicer register in cycles 4 to 6, beside the timer select and the
interpolators, so that cycle 7 holds only the compare, the subtraction and
the clamp.

Every unit of a lane uses the thresholds with which the frame was sliced. The
lane's threshold register is loaded at the end of cycle 1 and the values
travel with the frame from there, so a configuration write never gives a
frame one threshold in the compare and another in the interpolator.

Top units
=========

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``symbol_context``
     - boundary samples and the four context symbols of every lane
   * - ``cdr_loop``
     - phase-detector sum, loop filter, NCO, phase copies to the lanes
   * - ``east_pipeline``
     - one register for the 960 record bits at the east pins
   * - ``bin_path``
     - ``bin_arbiter`` with one ``bin_class_arbiter`` per port class, 20
       ``bin_bank`` with their ``bin_ram``, ``neq_engine``
   * - ``event_counters``
     - the eight status counters
   * - ``link_port``
     - link FIFOs, link reset, packet framing, registers, bin and status
       readout

Context search
--------------

The boundary sample of lane k (k = 1 to 7) is lane k-1's x7 of the same frame
through one top register. Lane 0's boundary sample is lane 7's x7 of the
previous frame, which passes two top registers, a one-frame hold and then the
register that every lane has. Every lane therefore receives its boundary
sample in its cycle 3. Each lane's register has no fanout to another lane, so
it can be placed beside the lane's pins.

The lanes' symbol summaries of frame n are registered at the end of its
cycle 3, and those of frame n+1 one cycle later. The top searches the
context of frame n in cycles 5 and 6 and presents it at every lane in
cycle 7. It keeps the last three symbols decided and their valid bits from
frame to frame, because at 1 GBd the three symbols before a lane's window span
up to three frames. A symbol from an invalid frame is carried with its valid
bit cleared.

In cycle 5 the top forms two results for every lane from the summaries of
frame n. The first is the run below the lane, which is the last three symbols
decided by the lower lanes of the frame and their number (0 to 3). It is a
parallel prefix over the eight lanes. The second is the first symbol decided by
a higher lane of the frame. In cycle 6 the lane's back symbols are the history
followed by its run, and its ahead symbol is the one found in the frame or else
the first symbol of frame n+1, whose summaries are held in that cycle. The
history takes the run of the whole frame at the end of cycle 6. Because of this
one-cycle lag, core reset clears the history one cycle after each cycle in
which the reset is asserted.

Clock recovery
--------------

``pd_total`` is the sum of the eight lanes' ``pd_value`` of one frame (signed,
16 bits). The loop filter is proportional-integral. The proportional term
changes the period of one frame and so shifts the phase of every later
centre, and the integral term follows the frequency::

    closed loop (CONTROL.CDR_CLOSED = 1), once per cycle:
        P       = (pd_total * 1024) >>> PROP_SHIFT
        I       = (pd_total * 1024) >>> INT_SHIFT
        T_frame = clamp(T_int + P, 4.0, 64.0)
        T_int  <= clamp(T_int + I, 4.0, 64.0)

    open loop (CDR_CLOSED = 0):
        T_frame = clamp(CDR_PERIOD, 4.0, 64.0)
        T_int  <= clamp(CDR_PERIOD, 4.0, 64.0)

The shifts are arithmetic (floor). P, I, T_int and T_frame are in 2^-16
sample. T_frame is the loop filter register, and each value of it is the
period of one frame.

The NCO holds the recovered clock in the time domain, as the first centre c0
of each frame in frame time and the parity p0 of its symbol. It advances one
frame per cycle, with T the period of that frame::

    J   = smallest j >= 1 with c0 + j*T > 63
    c0' = c0 + J*T - 64
    p0' = p0 XOR (J AND 1)

For lane k the top derives the phase copy from the same state::

    J_k            = smallest j >= 0 with c0 + j*T > 8k - 1
    phase_centre_k = c0 + J_k*T - 8k
    phase_period_k = T
    phase_parity_k = p0 XOR (J_k AND 1)

Every centre is one member of one sequence, each one T after the one before
it, with the T of the frame in which the earlier centre lies. Lane k's window
is the fixed span (8k - 1, 8k + 7] of frame time, and the windows of the eight
lanes and of successive frames tile the time axis. Every centre therefore
falls in exactly one lane's window, whatever the period does from one frame to
the next, and the parity alternates along the sequence because it comes from
the NCO's count of centres. A lane never derives its centres from a
first-sample phase and a step of its own, which could lose or repeat a symbol
at a frame boundary when the step changes.

Core reset sets T_int and T_frame to the reset value of CDR_PERIOD. It sets
the NCO to c0 = 0 and p0 = 0 for frame 0, the frame whose cycle 0 is the first
cycle in which the top's synchronized core reset is low. The NCO runs in every cycle
after release, with valid frames or not.

The NCO state is held as c0 + 1 - 2^-16 - 64 samples, in 27 bits of 2^-16
sample. Candidate j is the state plus j T (j = 1 to 16), and it is past the
frame (c0 + j T > 63) exactly when it is not negative. The first such
candidate lies below 64 samples, so the next state is its low 22 bits with
every higher bit set. The candidates rise with j and do not overflow, so the
first one is found from the signs of neighbouring candidates. The register
ahead of the NCO holds T and its odd multiples up to 15 T, and the even
multiples are shifts of these. The same candidates, with the state itself as
centre 0, are registered as the centres 0 to 14 of the frame. In this form a
centre lies above 8k - 1 in frame time exactly when it is not negative or its
integer part is at least 8k - 64, so lane k finds J_k among centres 0 to 2k
from its integer bits. Each lane has its own copy register for
``phase_centre`` and ``phase_parity`` and its own delivery register for every
``phase_`` port. The period is copied once and reaches the eight delivery
registers without logic.

The loop delay is fixed by the pipeline. For the ``pd_value`` of frame n the
registers below are loaded at the end of the core cycle given.

.. list-table::
   :header-rows: 1

   * - Core cycle
     - Register
   * - n + 9
     - lane output register, ``pd_value``
   * - n + 10
     - ``pd_total``
   * - n + 11
     - P and I, with the gains of this cycle
   * - n + 12
     - loop filter register (T_frame and T_int), with CDR_CLOSED and
       CDR_PERIOD of this cycle
   * - n + 13
     - T and its odd multiples for the NCO
   * - n + 14
     - NCO state and the centres of frame n + 14
   * - n + 15
     - phase copy of each lane
   * - n + 16
     - delivery register beside each lane, the ``phase_`` ports
   * - n + 17
     - slicer register of frame n + 14 (its cycle 3)

The value of ``pd_total`` from frame n therefore sets the period of frame
n + 14 and every later frame (D = 14 frames). From the filter register the
correction passes four register stages to the lanes, and the slicers use it
five cycles after the filter register is loaded, eight after the lane output
register. All eight lanes receive a new period in the same cycle. The delay
from the lane output register to the filter register is three cycles, so a
testbench that finds the first corrected frame m after a timing step in frame
n measures the filter-to-lane delay as (m + 3) - (n + 12).

Because the gains are applied in the stage ahead of the filter register, a
write to CDR_GAIN reaches the filter one cycle after a write to CONTROL or
CDR_PERIOD made in the same cycle.

Loop gains
~~~~~~~~~~

The gains are programmed by the user in CDR_GAIN and must be chosen for the
symbol rate. With a phase error of e samples every classified record has a
TIE of 64e, so pd_total is 64Ne, where N is the number of classified records
in a frame. P is then Ne / 2^PROP_SHIFT samples and lengthens each of the
M = 64/T unit intervals of one frame, which moves every later centre by Ke
with::

    K = M × N / 2^PROP_SHIFT          (per frame, N = 1.25 M for random PAM4)

The loop is a first-order loop of gain K behind the loop delay D = 14 frames,
with the integral path added. Its crossover lies near K rad per frame, where
the delay costs K × D rad. The integral's zero at 2^(PROP_SHIFT - INT_SHIFT)
rad per frame costs another atan(2^(PROP_SHIFT - INT_SHIFT) / K), and the
phase margin is 90° less both. The gains are chosen by this rule:

* PROP_SHIFT is the smallest value with K × D <= π/6, which leaves 60° of
  margin against the delay alone;
* INT_SHIFT is PROP_SHIFT + 7.

A larger INT_SHIFT does not help. I is floored, so T_int steps down whenever
pd_total is negative but up only when pd_total reaches 2^(INT_SHIFT - 10), and
with a weaker integral the period wanders further before the proportional
term brings it back.

.. list-table::
   :header-rows: 1

   * - Rate
     - M
     - PROP_SHIFT
     - INT_SHIFT
     - CDR_GAIN
     - K
     - Phase margin
   * - 14.1 GBd
     - 14.1
     - 13
     - 20
     - 0x0000_140D
     - 0.030
     - 51°
   * - 2 GBd
     - 2
     - 8
     - 15
     - 0x0000_0F08
     - 0.020
     - 52°
   * - 1 GBd
     - 1
     - 6
     - 13
     - 0x0000_0D06
     - 0.020
     - 52°

The reset value 0x0000_140C leaves about 38° at 14.1 GBd. With 0x0000_120B
(PROP_SHIFT 11) K × D is 1.70 rad, beyond the 90° at which the loop stops
being stable, and the recovered clock then oscillates with a period of about
four loop delays (run record *Bench throughput and bin-path model*).

Bin path
--------

Lane queue
~~~~~~~~~~

Each lane has one queue of 48 record slots, the capacity of eight entries of
six records. The slots are arranged as 16 columns of three. A slot holds the
bin index and the TIE (15 bits), the record's age, its bank and its place in
the bank's list, the number of the bank's records ahead of it. The records of
each bank form a ready list of their own, oldest first. A pop moves every
record of its bank one place up. The slot of each bank's second
record, and whether and where its pop would open a column, are found from the
slot registers alone, so that a grant only chooses among the five banks of its
class. The age of the popped bank's second record, which becomes its head, is
read through the pop's port from that slot, as the payload is read from the
head's slot. The grant reaches the lane one-hot, one bit per bank and at most one in
each class, so the lane needs no decode. The queue is shared by the lane's four bin ports and
does not depend on ``N_TIMERS``, because the load on the banks does not.

The queue takes the binnable records of the lane output register in cycle 10,
packs them in record order and loads them into its entry stage at the end of
cycle 10. They are written into slots at the end of cycle 11. A column takes
at most one record a cycle, so the k-th staged record goes to the k-th open
column. A column is open when it has a free slot at the start of cycle 11.
The open columns are ranked by the free slots they had at the start of cycle
10, emptier first and ties to the lower column. The ranking lags the writes
and pops by one cycle to keep it off the paths from the grant and the write.
A slot popped in a cycle can be written from the next cycle on.

Records are discarded instead, and counted, in two cases:

* FREEZE is set when they are presented in cycle 10 (FROZEN_DISCARD);
* fewer columns are open in cycle 11 than records are staged (QUEUE_FULL).
  The later records in record order are discarded.

No discard depends on the TIE value, so bin means stay unbiased.

Requests
~~~~~~~~

The port class of bank b is b / 5 (banks 0 to 4 are class 0, banks 15 to 19
class 3). Each lane has one bin port per class, and a port carries at most one
record per cycle.

Per lane and bank the request register holds four fields:

* valid, more and many, set when at least one, two and three records of the
  bank are held or staged;
* the age class of the bank's oldest written record, min(3, age / 4) with the
  age in cycles since its write, and 0 when the bank's records are all
  staged. A record written at the end of cycle w has age c - w in the
  register loaded at the end of cycle c, so age 0 at its own write edge.

The request register loaded at the end of cycle c shows the queue after the
pops and writes of cycle c, together with the records loaded into the entry
stage at that edge. A staged record counts because it is written one cycle
before any grant based on that register can pop it. A staged record that is
requested and then discarded leaves the lane one grant more than its records.
That grant pops the bank's next record if one has been written by the grant's
edge, and otherwise it finds the list empty and the bank idles for that cycle.
The records that follow get no extra grant, because their requests are
discounted against that grant like any other.

Each lane also registers its fill class ``bin_req_fill``, the number of the
thresholds 30, 36 and 42 that its record count reaches. The count is taken
like the requests, after the cycle's pops and writes and with the staged
records.

Arbitration
~~~~~~~~~~~

The arbiter has two register stages and one section per port class. A grant
registered at the end of cycle t is decided from the request registers
loaded at the end of cycle t - 2. The grants registered at the end of cycles
t - 1 and t - 2 are not yet seen in those requests, so the arbiter discounts
them. A lane's request for a bank counts when valid is set if neither of those
grants gave it that bank, when more is set if one did, and when many is set
if both did. A discounted request keeps its fill class and ranks with age
class 0.

In cycle t a section serves its five banks one after another, starting at
bank (t mod 5) of the class. Here t is 0 in the first cycle in which the top's
synchronized core reset is low, the same cycle 0 from which the bin clear and
``frame_valid`` are counted under `Frame validity`_, so the records of the
first valid frame after a core release reach the queue in cycle t = 44. Each
bank is granted to the lane, among those whose port of this class is still
free in this cycle and whose request for the bank counts, with the highest
fill class, and among equal fill classes the highest age class. Remaining
ties go to the first lane in a priority order that starts at lane (t mod 8).
A bank gets no grant at the end of cycle t when a clear is pending or
running in cycle t, or when in cycle t - 1 an NEQ run was starting or running
or a link access to that bank was accepted.

The fill class is compared ahead of the age class because with age alone a
bank can idle while every lane that requests it has already given its port of
that class to another bank, and the deepest queues then overflow. The
bin-path loss model (run record *Bin-path loss model*) lost 155 records in
10^8 crossings at 14.1 GBd with age alone under the one-stage arbiter first
specified, and none with the fill class.
With the queue, requests and arbiter described here it lost no record in
10^9 crossings, and the largest lane occupancy was 46 records.

Bank pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - g
     - arbiter decides, grant registered
   * - g+1
     - lane pops the record and registers the payload (bin and TIE) on its
       port
   * - g+2
     - bank selects the payload into its lookup register, which drives the
       SRAM read pins
   * - g+3
     - SRAM read, registered in the macro, forwarding compare registered
   * - g+4
     - forwarding select, 28-bit add and count increment, saturation check,
       store register loaded
   * - g+5
     - store register drives the SRAM write pins, write at the end of the
       cycle

A read and a write of one address at one clock edge return the old word. An
update can therefore find its bin still being changed by either of the two
updates ahead of it, the one in the store register and the one written at its
own read edge. The bank compares the read address with both as the read is
registered and selects the newer word in the accumulate cycle, so that cycle
holds only the select and the add.

The bank word is a count (18 bits, unsigned) and a TIE sum (28 bits, signed).
An update adds one to the count and the TIE to the sum. When the count is
already 2^18 - 1 the update is dropped and counted (SATURATED_DISCARD), and
count and sum stay as they are. Stopping the whole word keeps count and sum
consistent and keeps the sum within 511 × (2^18 - 1), inside 28 bits. A sum
carried past 28 bits wraps (two's complement). Only a WRITE_BIN value can
bring it that close.

A link access accepted in cycle a reserves its bank, which gets no grant at
the end of cycle a+1. The access enters the lookup register at the end of
cycle a+3, in the slot that the grant would have used. A read word is
registered at the end of cycle a+5 and ``access_done`` is high in cycle a+6.
A write reaches the SRAM at the end of cycle a+6.

The SRAM is the kit's fakeregfile_32x46 two-port macro behind the ``bin_ram``
wrapper. The kit's simulation model ORs a write into the old word, so the
project simulates its own model of the macro's pins, in which a write stores
wdata under wmask.

Clear and freeze
~~~~~~~~~~~~~~~~

A clear stops the grants, waits until the updates already granted have been
written, and then writes zero to all 32 bins of every bank at once over 32
cycles. Records wait in the lane queues meanwhile and are binned after it. A
clear runs after every core reset and on a CLEAR_BINS request.

A CLEAR_BINS request that the link logic passes to the bin path in cycle s
makes the clear pending from cycle s + 1, so the last grant before the clear
is registered at the end of cycle s. Let d be the first cycle in which the clear is pending and the bin path
has drained. In that cycle no grant was registered at the end of d - 1 or
d - 2, no bank pipeline stage holds an update, a read or a write, and no link
access waits. An update granted at the end of cycle g is written at the
end of g + 5, so d is at least g + 6. The clear runs in cycles d + 1 to
d + 32 and writes bin k of every bank at the end of cycle d + 2 + k. In cycle
d + 33 it is neither pending nor running, so the first grant after it can be
registered at the end of that cycle. An update granted then is read at the
end of cycle d + 36, three cycles after the last zero was written.

Every update granted up to the end of cycle s is therefore written and
counted in BINNED before the first zero is written, and the clear removes it.
Every update granted from the end of cycle d + 33 on is read after the last
zero and kept. No update is granted in between, and no update meets a zero
word in the store register, which the bank does not forward. When the last
grant before the clear was registered at the end of a cycle g of s - 5 or
later, d is g + 6, and the first grant after the clear follows that grant by
exactly 39 cycles.

After core reset the clear is pending in cycle 0, counted from the first
cycle in which the top's synchronized reset is low. It runs in cycles 1 to
32, and the first grant can be registered at the end of cycle 33, well before
the first valid records reach the queues in cycle 44.

FREEZE stops records from entering the queues. Records already queued are
still binned. The bin path is idle when every lane queue is empty, no update
is in flight between grant and write, and no clear is pending or running.

Normal-equation engine
----------------------

The engine fits every binned record with the model::

    TIE = mu(b) + e*delta + x1*h1 + x2*h2 + residual

    mu(b)  level-dependent mean of bank b (20 unknowns)
    delta  even-odd term,   e  = +1 for parity 1, -1 for parity 0
    h1, h2 linear-response taps, x1 = lvl(p1), x2 = lvl(p2)
    lvl(0), lvl(1), lvl(2), lvl(3) = -3, -1, +1, +3

There are 23 unknowns. Every record in one bin has the same regressors, so
the sums over records reduce to sums over bins of the count and the TIE sum.
The engine walks bank 0 to 19 and bin 0 to 31 within each bank, and streams
109 values, each a 48-bit two's complement integer, in this order.

.. list-table::
   :header-rows: 1

   * - Index
     - Value
     - Sum over bins
   * - 5b
     - N(b)
     - count, over bank b
   * - 5b + 1
     - P(b)
     - count × e, over bank b
   * - 5b + 2
     - X1(b)
     - count × x1, over bank b
   * - 5b + 3
     - X2(b)
     - count × x2, over bank b
   * - 5b + 4
     - S(b)
     - sum, over bank b
   * - 100
     - NN
     - count, over all banks
   * - 101
     - NPX1
     - count × e × x1
   * - 102
     - NPX2
     - count × e × x2
   * - 103
     - NX11
     - count × x1 × x1
   * - 104
     - NX12
     - count × x1 × x2
   * - 105
     - NX22
     - count × x2 × x2
   * - 106
     - SP
     - sum × e
   * - 107
     - SX1
     - sum × x1
   * - 108
     - SX2
     - sum × x2

With the unknowns ordered mu(0) to mu(19), delta, h1, h2, the normal matrix
has N(b) on the mean diagonal, P(b), X1(b) and X2(b) in the mean rows, NN,
NPX1, NPX2, NX11, NX12 and NX22 in the lower right block, and the right-hand
side is S(b), SP, SX1 and SX2. The value for (e, e) is NN because e squared is
one. The engine runs only with the bins frozen and the bin path idle, and
holds every bank busy while it runs.

Link port
---------

The link port carries 16-bit words on ctl_clk in each direction. Each
direction has an asynchronous FIFO with Gray-coded pointers between ctl_clk
and core_clk. Requests are executed on the core side one at a time, in
arrival order, and a request starts only when the response of the one before
it has been taken for sending. The two directions otherwise run
independently. A link reset returns the packet framing to word 0 on both
sides. A bin access or an NEQ run that was under way inside the bin path
still completes, its result is dropped, and the next bin request waits for
it. Packets, registers and counters are specified in
*Lassen-JDE interface*.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contents
   * - ``bin_ram``
     - fakeregfile_32x46, read and write clocks tied to the bank clock tap
   * - ``clock_gate``
     - ICG cell with its test enable on scan_en
   * - ``clock_mux``
     - functional clock or scan_clk, selected by test_mode
   * - ``reset_sync``
     - synchronizer of a raw reset pin into one clock domain
   * - ``sync_cell``
     - two-flop synchronizer (three stages where the parameter asks)

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Mode
     - Contents
   * - core_clk
     - ``core_clk``, north
     - 1.0 ns
     - func
     - lane back ends, top, SRAMs
   * - adc_clk_0 to adc_clk_7
     - ``adc_clk_k``, west, with lane k
     - 1.0 ns
     - func
     - lane k's capture register only
   * - ctl_clk
     - ``ctl_clk``, north
     - 4.0 ns, asynchronous
     - func
     - link port's ctl side
   * - scan_clk
     - ``scan_clk``, north
     - 10 ns
     - shift
     - every scan flop, through the clock muxes

Inside a lane the capture clock is named adc_clk. The modes are func
(test_mode 0, scan_en 0) and shift (test_mode 1, scan_en 1).

Every level muxes its own clocks with scan_clk. A lane receives core_clk
straight from the top's ``core_clk`` port, and muxes it with scan_clk in its
own ``clock_mux``, as it does adc_clk. The top's own registers sit behind the
top's muxes of core_clk and ctl_clk. test_mode selects every mux together.

Each adc_clk_k is frequency-locked to core_clk and is timed as synchronous to
it. Its bring-up setting is a lag of 750 ps behind core_clk at the block pins,
held within +-120 ps. The setting places the capture-to-core transfer near
mid-cycle at the typical corner. The constraints give adc_clk_k a source
latency of 750 ps and charge the +-120 ps only between adc_clk_k and core_clk,
as inter-clock uncertainty of 150 ps for setup and 128 ps for hold in both
directions (the window plus the 30 ps and 8 ps clock uncertainty). A spread on
the source latency would also be charged against the ADC pins, where data and
clock travel together and no such window exists. A testbench models the
bring-up setting by driving adc_clk_k as core_clk delayed by 750 ps.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - adc_clk_k to core_clk, 80 sample bits and the valid bit
     - synchronous transfer timed with the +-120 ps window, sample bits flop
       to flop
   * - ctl_clk and core_clk, link words
     - asynchronous FIFO with Gray pointers through two-flop synchronizers
   * - reset pins into each domain
     - ``reset_sync`` on assertion and release
   * - lane adc reset state into core_clk
     - ``sync_cell``
   * - link reset state between ctl_clk and core_clk
     - ``sync_cell`` in each direction

Resets
======

``core_rst_n``, ``ctl_rst_n`` and ``adc_rst_n`` are active low and
asynchronous at the pins. Each passes a ``reset_sync`` in every domain it
resets, and both assertion and release are synchronized. Registers use
synchronous resets from these outputs, because no ASAP7 scan flop has an
asynchronous reset, and because a reset edge that reached part of a word
asynchronously could leave a register that the reset does not clear half
written. Every clock must run while its resets are asserted.

Every reset must be asserted for at least 16 ns. This is long enough for
every synchronizer, pipeline and handshake behind it:

* core_clk: 16 cycles cover three for the synchronizer, one for the
  registers that carry the reset and ``frame_valid`` to the lanes, and eleven
  for the lane pipeline and the east register to fill with invalid frames.
  Every record at the ``tie_k`` pins is therefore empty before the minimum
  reset ends, whatever the state at assertion. The lane queues, the arbiter
  and the bank pipelines are cleared by the reset itself.
* ctl_clk: 16 ns is four ctl_clk periods, so whatever the phase at least
  three ctl_clk edges sample the reset well away from its assertion and
  release. The synchronized reset is then asserted for at least three ctl_clk
  cycles, which clears the link's ctl side and is seen by the core side
  through its own synchronizer.
* adc_clk: the lane's synchronizer asserts within three adc_clk cycles, and
  the lane's reset state reaches the top in three more core cycles, well
  inside 16 ns.

.. list-table::
   :header-rows: 1

   * - State
     - core reset alone
     - ctl reset alone
     - adc reset alone
   * - configuration registers
     - reset values
     - kept
     - kept
   * - counters
     - cleared
     - kept
     - kept
   * - bins
     - cleared by the 32-cycle clear after release
     - kept
     - kept
   * - lane queues, grants, bank pipelines
     - emptied
     - kept
     - kept, queued records are binned
   * - loop filter and NCO
     - T_int = CDR_PERIOD, c0 = 0, p0 = 0
     - kept
     - running, with zero phase-detector input
   * - link FIFOs and packet framing, both sides
     - reset
     - reset
     - not affected
   * - ``link_reset``
     - high
     - high
     - low
   * - ``frame_valid``
     - low
     - not affected
     - low
   * - capture registers
     - not affected
     - not affected
     - zero, adc-valid bit 0

Each link FIFO is one reset unit. A reset of either domain resets both halves,
and both halves are released only after both domains' synchronizers have
released. ``link_rx_ready`` and ``link_tx_valid`` are low while ``link_reset``
is high, and packet framing restarts on both sides. A configuration register
is written in one core cycle from a complete packet, so a ctl reset during a
write leaves it either untouched or fully written.

No port accepts a transfer while the logic behind it is in reset. The link
takes and sends no word while ``link_reset`` is high. Samples are not taken
while the lane is in adc reset, and frames are invalid while the core is in
reset. A lane's frames are invalid while that lane is in adc reset, and every
lane's frames are invalid from the fall of ``frame_valid`` until all lanes
leave adc reset, in the same frame.

Frame validity
==============

A valid bit travels with the samples of every frame. The capture register
clears it while the lane is in adc reset. Each lane reports its adc reset
state, synchronized into core_clk, on ``stat_adc_reset``. The top drives
``frame_valid`` to all lanes through registers of equal depth. It raises
``frame_valid`` only when the core is out of reset, the bin clear after core
reset has finished and every lane reports its adc reset released, and it
drops it as soon as any lane reports reset. A lane combines ``frame_valid``
with the frame's adc-valid bit as the frame enters the core transfer register
(cycle 1). A sample is valid when that combined bit is set, and a frame is
valid when its own samples are.

Counted from the first cycle in which the top's synchronized core reset is
low, the bin clear runs in cycles 1 to 32 and ``frame_valid`` is high at the
lanes from cycle 35 on, when no lane is in adc reset. ``frame_valid`` follows
the lanes' ``stat_adc_reset`` two cycles later, through one register that
collects the eight reports and the register that drives the lanes.

An invalid frame gives empty records, a ``pd_value`` of zero and nothing to
the bins, and its symbols are sent to the top as invalid. A record needs the
four symbols S(q-3) to S(q) to be valid, so after any release the records stay
empty until three symbols have been decided from valid samples before the
crossing and one after it. All lanes leave reset in the same frame. Waiting
for the bin clear keeps the first valid records from piling up in the queues
while no grant can be issued.

Test
====

The design has full scan with 16 chains. Chain 2k + j runs from ``scan_in``
bit 2k + j through lane k's chain j and then through one sixteenth of the
top's flops to ``scan_out`` bit 2k + j. Every chain therefore crosses adc_clk,
core_clk and partition boundaries.

In test mode every scan flop is clocked by scan_clk through the ``clock_mux``
cells of its own level. Shift is timed at 100 MHz. Every clock gate is an ICG
whose test enable is driven by scan_en, so every gated register shifts. The
flow's constraints leave scan_en and test_mode free, so that shift paths
through the clock gates get hold repair. Only the sign-off modes fix them by
case analysis.

Chain order
-----------

Every register is an SDFHx1 flop, which has only a QN output, so each register
inverts the chain. The chains are stitched after global placement. The
registers of a level are sorted by height and divided into equal shares, one
for each chain, from south to north. In a lane chain 0 takes the southern half
and chain 1 the northern half. In the top chain 2k + j takes share 2k + j,
which lies near lane k, so the top part of every chain stays beside its lane.

Within its share a chain passes the clock branches in a fixed order, adc_clk
before core_clk in a lane and core_clk before ctl_clk in the top. A branch is
named by the ``clock_mux`` that drives it, and a register behind a clock gate
belongs to the branch of its gate. The registers of one branch are visited in
columns from west to east, alternately northward and southward, and a column
is twice the mean register pitch of the share wide. The last register of a
chain is never the first stage of a ``sync_cell``, because that stage must
feed only its second stage.

A lockup latch (DLLx1, open while its clock is low) is placed wherever a chain
changes clock branch and wherever a top chain leaves its lane. It is clocked
from the clock net of the register that launches into it, or from the lane's
``scan_clk`` pin after a lane, so the last bit of a branch is held for half a
shift cycle after the clock edge. A lockup latch adds no shift cycle and does
not invert. It is first placed on a neighbouring register and then legalized
with the other cells. Note that the path through a lockup latch is also timed
with the functional clocks while scan_en is free, and it must be excluded
there, because it carries data only in shift.

Chain listing
-------------

The stitching step writes ``scan_chains.txt`` to the results folder of its
level. Each chain is one block of lines, in shift order from ``scan_in``.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``chain C scan_in[C] scan_out[C]``
     - start of chain C, with its ports
   * - ``lane U J``
     - the chain first passes chain J of lane instance U (top only)
   * - ``flop NAME``
     - a register of this level
   * - ``latch NAME``
     - a lockup latch
   * - ``end flops N inverting P``
     - N registers of this level, and P equal to N modulo 2

Shift simulation
----------------

The shift simulation runs a placed or final netlist with Verilator. Cells are
modelled from the kit's typical Liberty, and the ICG from its own model. The
top is simulated with its eight lanes' netlist. test_mode and scan_en are held
at 1, and scan_clk runs at 100 MHz. Every chain receives its own random bit
stream for the length of the longest chain plus 64 cycles, and scan_out is
sampled while scan_clk is low. A chain passes when both of these hold:

* The delay from ``scan_in`` to ``scan_out`` equals the number of registers
  in the listing, and the stream arrives inverted exactly when that number is
  odd. The delay and the inversion are found from the stream alone.
* In each of the last 16 cycles, every listed register holds the bit that was
  shifted in at its position, inverted once for each register ahead of it.

A cut chain fails the first rule. Two registers that are exchanged in the
listing fail the second, and escape it with odds of 2^-16.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Registers
     - Chain length
     - Lockup latches
     - Shift simulation
   * - ``jde_lane``
     - global placement
     - 4,036
     - 2,018 (both chains)
     - 2
     - pass
   * - ``jde_top``
     - global placement, with the lane's placed netlist
     - 8,850 own
     - 2,571 (chains 7 and 15: 2,572), of which 2,018 in the lane
     - 21 (16 after the lanes, 5 from core_clk to ctl_clk in chains 11 to 15)
     - pass

These figures come from the lane and top databases after global placement,
before clock tree synthesis and routing. The final netlists have not been
simulated yet.

Floorplan
=========

The lane size below comes from synthesis of the RTL and the routing runs of
the lane (run record *Lane height and routing reserve*), and the die from the
top's floorplan script with that lane.

The die is a rectangle of 360.23 um by 481.14 um (1.34 to 1), long
north-south, so the west and east edges hold the lane buses. The eight lanes
form a column on the west, lane 0 south, each 240.35 um by 54.00 um (200
rows), with channels of 3.24 um between them (the specification's limit is
12 um). Samples enter a lane at its west edge. Its records, context, phase,
bin, configuration, status, clock and test ports leave at its east edge, so
data flows west to east. A lane started at 58% utilization and is now at 52%,
and its width is set by its cell area at that utilization. The capture, transfer and hold
registers are kept in a band of 8.64 um beside the lane's west pins.

The top owns a column of 110.16 um on the east, a strip of 4.32 um on the west
for the ADC port buffers, and a north strip of 19.98 um for the link, the
clock entry, the clock muxes and the reset synchronizers. In the top column,
``symbol_context``, ``cdr_loop`` and ``bin_arbiter`` sit near mid-height beside
the lanes, and the east output registers sit on the die's east edge at each
lane's height. Each ``tie_k`` and ``adc_data_k`` pin faces the matching lane
pin on the same layer and the nearest track.

The 20 SRAMs (6.08 um by 16.8 um each) are spread along the lane column's
height in five groups of four, one group under each row of bump sites, so
that their 40 mW is not drawn through one bump. Every signal pin of the macro
is on M4 on its west edge. Each group holds two columns of two macros, all
R0, and each macro column has a channel of 6.48 um on its west side for its
bank logic and hold buffers. M5 and M7 are vertical and M1 to M4 are blocked
over a macro, so records cross the SRAM groups on M6 only. M6 therefore
carries no supply strap over the SRAMs, and each bank selects its payload on
the lanes' side of its macro. Every macro has a halo of 0.54 um, and soft
blockages of 2.16 um at both ends of each group keep the placer out of the
channel mouths.

Lanes route signals on M1 to M6 and have their supply pins on M6. The top
routes signals on M1 to M7. M8 and M9 carry the supply mesh.

Supply and IR drop
==================

The M8 and M9 mesh is fed at bump sites on a 50 um pitch for each rail, with
sites over every SRAM group. It drops through M7 to the lanes' M6 supply pins
and to the top's own straps. The specification's static IR limit of 2.5% per
rail is shared between the levels, because their drops add. A lane gets 0.5%,
and the top gets 2.0% because it carries the 40 mW of the SRAMs (2 mW each)
and the current of every lane. If the top's drop exceeds its share, denser bump
sites over the SRAM groups and wider M8 and M9 straps come before any other
change.

Each bump site is a pad of 20 um square that feeds every M9 strap of its rail
under it. M8 and M9 are at most 2 um wide in the kit and read 0.4 ohm a square,
so the mesh is built of many narrow straps:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Joins
   * - M9, vertical
     - 2 um, every 3 um, VDD and VSS alternate
     - the bump pads; M8 with at most 6 by 6 cuts a crossing
   * - M8, horizontal
     - two pairs of 2 um straps every 25 um, centred on the two rows of each
       SRAM group
     - M7; the top's and the SRAMs' M5 straps by stacked vias of at most
       seven rows of cuts
   * - M7, vertical
     - 0.544 um pair every 5.4 um
     - the lanes' M6 supply pins
   * - M5, vertical
     - top: 0.12 um pair every 5.4 um; over each SRAM: 0.408 um pair every
       1.536 um
     - the rails on M1 and M2; the SRAM's M4 supply pins

The top routes no signal on M8 or M9. On the power of an earlier routed top,
this grid read 1.77% on VDD and 1.56% on VSS, where one 1.6 um strap of each
rail every 25 um on M8 and M9 had read 10.2%.

Clock trees
===========

core_clk enters north and runs a trunk of buffers beside the lane column's
east edge to mid-height, where it splits into a north and a south branch with
one stage at each lane. Each stage drives its lane's ``core_clk`` pin through
a chain of delay buffers and a pin driver beside the pin. The lanes are fed
ahead of the top's ``clock_mux``, because each lane muxes core_clk with
scan_clk itself, and scan_clk reaches the lanes' ``scan_clk`` pins by a
second trunk of the same form. The top's own registers hang on the tree that
the tree builder makes behind the top's mux. Each lane builds its own core
tree, and its timing view gives the lane's insertion delay. The delay chains
are set so that every lane pin sees the clock at the top registers' mean
arrival less the lane's mean insertion, within half a delay buffer (about
12 ps). Where the farthest lane cannot be reached that early, the top's tree
is delayed at its root by the difference instead. The adc tree of a lane serves only the 80-bit
capture register and its lockup latches beside the west pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Skew
     - Insertion
   * - core_clk, across lanes and top
     - 100 ps
     - 595 ps
   * - each adc_clk_k
     - 80 ps
     - 350 ps (about 150 ps planned)

The link's registers sit on a tree of their own behind the ctl_clk mux. In
shift both of the top's trees carry scan_clk, and the link's ports are timed
from the mean over all the top's registers, so the link tree is delayed at its
root to the core registers' mean scan_clk arrival.

The SRAM clock pins are left out of the tree build and hung, through a driver
of their own beside each macro, on a tap about 60 ps ahead of the bank
registers. This meets the macros' 50 ps input hold
without buffers and gives the read path the same time back.

Hold plan
---------

.. list-table::
   :header-rows: 1

   * - Risk
     - Plan
   * - 80-bit adc-to-core transfer with +-120 ps
     - flop to flop, mid-cycle bring-up setting, both registers beside the
       west edge
   * - ADC pins timed at the pin
     - shallow adc tree, capture flops at the pins, hold buffers on the data
       only
   * - SRAM input hold
     - early SRAM clock tap, bank registers beside the macro pins
   * - scan chains across clocks and partitions
     - lockup latches, chains ordered by placement
   * - boundary samples and symbols through the top
     - registered in lane and top, lane clock pins balanced within 30 ps

Hold inside a lane is closed with 6 ps of margin, because flat timing across
the hierarchy reads worse than the lane alone.

Main sizes and margins
======================

Throughput
----------

In random PAM4 every ordered pair of levels occurs with probability 1/16, and a
pair crosses as many thresholds as its levels differ. The mean is

::

    (2 × (3 × 1 + 2 × 2 + 1 × 3)) / 16 = 1.25 crossings per symbol

At 14.1 GBd a 1 ns frame holds 14.1 symbols, so 1.25 × 14.1 = 17.6 crossings
arrive per cycle, about 2.2 per lane. The 20 banks take one update each per
cycle. Each class-and-threshold pair has the same probability, so every bank
sees 0.88 updates per cycle. The highest full-capture rate is set by this
margin and by the timers.

The lane queues absorb the backlog of the banks, which exceeds ten records
about 5% of the time. The bin-path model, with the queue, request, grant and
payload timing of the RTL, lost no record at 14.1 GBd in 10^9 crossings with
one seed and in 10^8 with each of two others. The largest lane occupancy was
46 of the 48 slots and the mean 15.4, and the banks took an update in 88.1% of
their cycles. The margin is small, because at 14.6 GBd the same model lost 6
records in 3 × 10^7 crossings. The model ran only with 0.3 UI edges and no
jitter. The testbench's sustained run must drop nothing.

At T = 4.54 samples a lane window of 8 samples contains at most two edges,
and two full-swing edges give six crossings. Six to eight timers therefore time
every crossing up to 14.1 GBd. With four or five timers the full-capture rate
falls to 8 GBd, because two full-swing edges can share a lane window above
that rate. Below about 0.5 GBd the next centre can lie two frames ahead, so
the served range is 1 to 14.1 GBd (T = 64 to 4.54 samples). The period
register accepts 4.0 to 64.0 samples.

TIE range and bin widths
------------------------

A TIE of 10 bits at 1/64 sample covers -8 to +7.98 samples, which is +-125 ps
at 64 GS/s. The raw TIE always lies within +-T/2, so at 14.1 GBd (T/2 = 2.27
samples) nothing is clamped. Clamping starts below 4 GBd (T above 16
samples), where large level-dependent offsets can leave the range, and the
CLAMPED counter shows it.

With the count stopped at 2^18 - 1, the sum magnitude stays below
511 × 2^18 < 2^27, so 28 signed bits hold it. At 0.88 updates per bank per
cycle spread over 32 bins, a bin saturates after about 9.5 ms of 14.1 GBd
random data.

The largest NEQ value is a TIE sum weighted by 3 over 640 bins, below
640 × 3 × 2^27 < 2^38, so 48 bits never overflow.

Latency
-------

The record of a frame leaves the east register at the end of cycle 10. The ADC
launched the frame inside cycle 0, one adc_clk period before the capture edge,
which lies the adc-to-core phase before the end of cycle 1. ADC pin to TIE pin
is therefore 10 core cycles plus the adc-to-core phase, 10.25 ns at the
bring-up setting and at most 11 cycles. Counted in core_clk edges, the record
is launched at the eleventh core_clk edge after the adc_clk edge that launched
the sample. The path has the same registers on every lane, so the latency is
identical on all eight, within the specification's 12 cycles.

A CDR correction reaches the slicers of all lanes five cycles after the loop
filter register is loaded (eight after the lane output register holds the
phase-detector value), within the specification's 8 cycles.

Capture-to-core transfer
------------------------

The transfer is launched by adc_clk_k at 750 ps and captured by the next
core_clk edge at 1000 ps, both measured at the pins. With L_c and L_a the core
and adc clock insertion delays at the two registers and D = L_c - L_a::

    setup slack = 1000 + L_c - (750 + L_a) - t_cq - t_setup - 150
                = 100 + D - t_cq - t_setup                        (ps)
    hold slack  = 750 + L_a + t_cq - (L_c + t_hold + 128)
                = 622 - D + t_cq - t_hold                         (ps)

The two slacks are equal when D is about 300 ps, for example with about
450 ps of core insertion at the lane against about 150 ps of adc insertion.
Both slacks stay positive for D between about -30 ps and 650 ps, and at the
insertion targets (595 ps and 150 ps) the hold slack is still about 200 ps.

ADC pins
--------

The ADC data are timed at the pins, 60 ps to 450 ps after adc_clk_k. Setup has
over 500 ps of slack. Hold needs the data to arrive later than the capture
clock's insertion plus the flop's hold time plus 8 ps, so with about 150 ps of
adc insertion each bit needs about 100 ps of delay at the fast corner, about
four hold buffers. Every 10 ps of adc insertion costs another 10 ps of hold
delay on each of the 80 bits, which is why the adc tree stays shallow.

Pins per lane edge
------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Pins (``N_TIMERS`` = 6)
   * - records
     - 120
   * - context out and in
     - 41
   * - phase copy
     - 48
   * - phase-detector value
     - 13
   * - bin requests, grants and payloads
     - 186
   * - configuration
     - 31
   * - status
     - 22
   * - clocks, reset, frame valid, test
     - 10
   * - east edge total
     - 471
   * - west edge (adc_clk, adc_data, adc_rst_n)
     - 82

Each ``N_TIMERS`` step adds 20 pins. The 54.0 um east edge has 1,125 tracks on
M4 (48 nm pitch) and 843 on M6 (64 nm pitch). Pins alternate between M4 and
M6, each on a track of its layer, and fill 24% of the 1,968 tracks. On the
41.04 um edge of the first placement the flow's stock spacing of two M4 tracks
gave about 427 slots, too few for the east pins.

Hold-buffer and SLVT budgets
----------------------------

From trial synthesis and placement a lane has about 5,500 um2 of cells, so the
specification's 8% allows about 440 um2 of hold buffers, about 7,500 of the
kit's smallest hold buffer (0.058 um2). The ADC pins take about 320 of them
(80 bits × 4, under 0.4% of the lane's cell area). The rest is left for scan
paths, the boundary ports and the transfer at the fast corner. The top's 10%
of about 9,500 um2 is spent mainly at the SRAM inputs, which the early SRAM
clock tap keeps small, and on scan paths.

SLVT is limited to 32% of cells, about 13,000 cells in a lane. LVT is used by
default, and SLVT only on paths that miss setup with LVT. In the lane these
are mainly the paths from the grant inputs through the queue's pops to its
request registers, and 5.7% of the placed cells were SLVT in the third lane
placement.

Area
----

Trial synthesis at ``N_TIMERS`` = 6 gave a lane of 41,886 cells and 5,145 um2
before scan replacement, and 5,429 um2 with it, about twice the first estimate of
22,000 cells and 2,400 um2. ``lane_queue`` takes 21,106 of the cells and the six
interpolators 11,172. The queue does not scale with ``N_TIMERS``, and a timer
costs about 2,000 cells, so four timers would still leave about 38,000 cells.
Fewer than six timers would also lose the specification's full capture at
14.1 GBd. ``N_TIMERS`` therefore stays 6.

At 58% a lane needs about 11,400 um2 of core. At the planned 27 um height it
would be about 420 um wide and the die wider than tall, so the lane was made
51.3 um tall (190 rows), 227.07 um wide for 52,292 synthesized cells (6,620 um2
with scan). At 160 rows the queue's horizontal wires overflowed global routing,
and at 190 rows detailed routing still left 38,937 violations after two passes.
The lane is therefore 54.0 um tall (200 rows) at 52% utilization, 240.35 um
wide. Detailed routing of that lane still left 5,133 violations after eight
passes, most of them where each bank's second record and its age were searched
over all 48 slots. The queue now reads that age through the pop's port, which
leaves a lane of 6,224 um2 with scan. The outline is kept, so the lane is at
48.9% utilization. The top column was first 50.22 um wide, from
the top's own cell area of about 9,500 um2. Global routing of the placed top
then overflowed in thousands of cells, and its routes spilled over the lanes,
where only M7 is free, because the column carries every lane's bin-path, record
and phase wires north and south past the memories. The column is therefore
110.16 um wide. The die is then::

    width  = 1.08 + 4.32 + 240.35 + 3.24 + 110.16 + 1.08       = 360.23 um
    height = 1.08 + 1.08 + 8 × 54.0 + 8 × 3.24 + 19.98 + 1.08   = 481.14 um

which is 1.34 to 1. The SRAMs take 2,040 um2 of the top column.

========================
Lassen-JDE design review
========================

The design was reviewed against the requirements before any design work, by
working concrete cases through its plan and recomputing its budgets. Findings
R1 to R17 come from that review, and C1 to C4 from a second reading of the
plan. R18 was found by the bin-path loss model after the RTL was written.
Every fix is part of *Lassen-JDE specification*.

The state column says what has run. A finding is planned while nothing that
covers it has run. The testbench has seven runs (test=workload, slow_rate,
cdr_step, resets, reset_min, bin_path and link), and all of them pass against
the RTL. R19 to R21 were found while taking the lane through its clock tree.
Where a model, a synthesis or a check has run, the state gives its result.

The bin-path changes made after the first review (two-stage arbiter, staged
entry, sixteen queue columns) and the clock recovery's loop delay of 14 frames
were then reviewed in turn. The review read the specification's sections Bin
path and Clock recovery, the interface's section Requests that meet, the RTL
of lane_queue, bin_arbiter, bin_class_arbiter, bin_path and bin_bank, the
register chain of cdr_loop and the bin cycle of the reference model. It worked
the cases listed under `Bin-path review cases`_ cycle by cycle through the RTL
and looked for each in the bench runs. The RTL does what the specification
requires in every case. R22 is a sentence of the specification that one case
contradicts.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 20 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Lanes 1 to 7 compared the first sample of frame n with the boundary
       sample of frame n-1, because that sample reached core_clk only at the
       end of cycle 1 and then passed a top register. About 11% of crossings
       were lost or false.
     - Serious
     - Each lane holds its own samples one register and slices in cycle 3,
       with the boundary sample through one top register (two for lane 0). The
       east path keeps one top register, so the latency stays at 11 cycles or
       less.
     - Bench test=slow_rate, crossings in the first interval of every lane,
       lane 0 across the frame edge included, against the reference model.
     - bench run passes
   * - R2
     - Four fixed 12-record port queues per lane lost several records per
       million at 14.1 GBd (about 53 in a million cycles), against the goal of
       no loss.
     - Serious
     - One 48-record queue per lane, shared by the four ports, with one ready
       list per bank.
     - Bin-path loss model over at least 10^8 crossings with the exact grant
       timing. Bench test=workload, dropped_crossings = 0.
     - model run, no loss in 10^9 crossings; bench test=workload passes with dropped_crossings 0
   * - R3
     - A registered grant left the record in the next request, so the arbiter
       granted it twice. Bank capacity fell to about 0.5 a cycle and about 40%
       of records were lost.
     - Serious
     - The request carries, per bank, valid, more, many and the oldest
       record's age class. The arbiter discounts the two grants of its own
       that the requests do not yet show.
     - Bench test=bin_path, one record for a bank in each of two lanes, one
       update per record and no idle bank cycle. Bin-path loss model with the
       exact loop.
     - model run, its checks passed, and bench test=bin_path passes with the two-stage arbiter in the reference model
   * - R4
     - The five banks of a port class chose lanes independently, so a bank
       that lost a port conflict idled while other lanes held its records.
       Banks were served 78% of cycles against 88% needed.
     - Serious
     - Within a class the banks are served in rotating order, each taking the
       best free lane port that requests it.
     - Bin-path loss model throughput. Bench test=workload, binned_per_kcycle.
     - model run, updates in 88.1% of bank cycles; bench test=workload passes, but binned_per_kcycle is 16,515 against 17,400
   * - R5
     - A +-120 ps spread on the adc_clk source latency was charged to both
       launch and capture at the ADC pins, so every ADC bit needed over 350 ps
       of hold delay and missed setup by 155 to 186 ps.
     - Serious
     - adc_clk_k has one source latency (the bring-up setting), and the window
       is inter-clock uncertainty between adc_clk_k and core_clk (150 ps
       setup, 128 ps hold), with its reason in the constraints.
     - Sign-off timing in func mode at SS and FF, lane and top.
     - planned
   * - R6
     - Only lane 7 searched the next frame for the symbol ahead, so at 2 GBd a
       crossing in lane 5 or 6 with no centre above it in the frame had no
       class (about 12% of crossings).
     - Serious
     - For every lane the search runs through the lanes above and then all
       lanes of the next frame.
     - Bench test=slow_rate at 2 GBd and 1 GBd against the reference model.
     - bench run passes
   * - R7
     - A 10-bit TIE covers +-125 ps. At 2 GBd some level-dependent offsets
       leave that range, and clipped values bias their bins.
     - Serious
     - TIE is clamped to -512 and +511. A clamped record goes east, is not
       binned and is counted in CLAMPED.
     - Bench test=bin_path, a TIE beyond the range, checking the record, the
       unchanged bin and the counter.
     - bench run passes
   * - R8
     - With each half of a link FIFO reset by its own domain, a ctl reset
       alone made the core replay stale words as packets, and a core reset
       alone let the link take packets while the core was in reset.
     - Serious
     - Each link FIFO is one reset unit. Either reset resets both halves,
       release waits for both, ready and valid stay low meanwhile, and framing
       restarts on both sides.
     - Bench test=resets and test=reset_min, each reset alone in mid-packet
       and in each cycle of a pointer transfer, and an access in the first
       cycle after each reset.
     - bench run passes
   * - R9
     - Without a valid flag an adc reset alone turned a steady level 3 into a
       3-to-0 step, whose three false records were sent east, binned and fed
       to the CDR. Lanes could also leave adc reset in different frames.
     - Serious
     - The top brings each lane's adc reset state into core_clk and restarts
       all lanes in one frame. A valid bit travels with the samples, and
       invalid frames give empty records and a zero phase-detector value until
       three symbols are decided from valid samples.
     - Bench test=resets, adc reset alone and core reset alone in mid-traffic,
       with no record, bin or CDR change from invalid frames and an equal
       restart on all lanes.
     - bench run passes
   * - R10
     - With four timers, two full-swing edges can share a lane window above 8
       GBd, and about 4% of crossings at 14.1 GBd go untimed.
     - Serious
     - Full capture is stated as 14.1 GBd for 6 to 8 timers and 8 GBd for 4 or
       5. The sign-off goals assume 6 or more. Trial synthesis kept N_TIMERS
       at 6, because the lane queue does not scale with it.
     - Trial synthesis report of cells per N_TIMERS and the choice made.
     - synthesized at 6 timers only (41,886 cells), other values estimated
   * - R11
     - Twenty SRAMs in one strip of about 24 um by 170 um drew 40 mW through
       few bumps, and the drop exceeded a 1.5% share for the top.
     - Serious
     - Five groups of four SRAMs under the bump rows with sites over them. The
       2.5% limit is shared as 0.5% in a lane and 2.0% in the top.
     - Sign-off IR at lane and top with sources at the stated bump sites.
     - planned
   * - R12
     - A ninth interval per lane would time a crossing twice.
     - Minor
     - Eight intervals and 24 candidates per lane.
     - The specification's count. Bench first-interval case (R1).
     - stated in the specification, and the bench run passes
   * - R13
     - Saturating only the count lets the sum drift and overflow.
     - Minor
     - The whole bin word stops at count 2^18 - 1, and the dropped update is
       counted.
     - Bench test=bin_path, a bin preset by WRITE_BIN near saturation and
       driven past it.
     - bench run passes
   * - R14
     - Records can cross the SRAM groups only on M6, because M5 and M7 are
       vertical and M1 to M4 are blocked over the macros.
     - Minor
     - Banks select their payload on the lanes' side, and M6 carries no strap
       over the SRAMs.
     - Global route overflow map of the top.
     - planned
   * - R15
     - At the stock pin spacing the lane's east edge has too few slots for its
       east pins, about 266 on the 27 um edge first estimated and about 427 on
       the 41.04 um edge for 467 pins.
     - Minor
     - Pins alternate between M4 and M6, each on a track of its layer.
     - Floorplan script and the floorplan check in CI.
     - CI check passed on the lane, top not checked
   * - R16
     - If the flow's constraints fix scan_en, no clock passes the clock gates
       in shift and the gated registers get no hold repair.
     - Minor
     - The flow leaves scan_en and test_mode free. Only the sign-off modes fix
       them.
     - Sign-off hold in shift mode at FF.
     - planned
   * - R17
     - Below about 0.5 GBd the next centre can lie two frames ahead, beyond
       the context search.
     - Minor
     - The served range is stated as 1 to 14.1 GBd.
     - The specification's range. Bench test=slow_rate (R6).
     - stated in the specification, and the bench run passes
   * - R18
     - With the age class alone a bank can idle while every lane that requests
       it has already given its port of that class to another bank, and the
       deepest lane queues overflow. The loss model lost 155 records in 10^8
       crossings at 14.1 GBd under the one-stage arbiter first specified, and
       778 under the RTL as first written.
     - Serious
     - Each lane sends the fill class of its queue, which the arbiter compares
       ahead of the age class. The queue columns, the fill thresholds and the
       requests were then adjusted until the model lost no record.
     - Run record *Bin-path loss model*. Bench test=workload,
       dropped_crossings = 0.
     - model run, no loss in 10^9 crossings; bench test=workload passes with dropped_crossings 0
   * - C1
     - With each lane deriving its centres from a first-sample phase and a
       step, a step change at the frame boundary could lose or repeat a
       symbol. A centre at phase 1.0 with the step going from 0.2200 to 0.2198
       fell between lane 7 of one frame and lane 0 of the next.
     - Serious
     - The NCO holds the recovered clock in the time domain. Every centre is
       one member of one sequence, each lane's window is a fixed span of
       sample times, and parity comes from the NCO's symbol count.
     - Bench test=cdr_step, with centres that cross the frame boundary while
       the period steps.
     - bench run passes
   * - C2
     - A reset asserted asynchronously into synchronous-reset logic could
       clear part of a word in mid-write. ctl_rst_n alone during a
       configuration write could corrupt a register that the ctl reset does
       not clear.
     - Serious
     - Every reset is synchronized on assertion and release before it drives
       any register. Configuration is reset by core reset only.
     - Bench test=resets (ctl reset in mid-packet, configuration kept). The
       metastability itself is not visible in RTL simulation, and the
       crossings check of sign-off covers the structure.
     - bench test=resets passes, and sign-off planned
   * - C3
     - The controller could not tell a link reset from back-pressure, so
       packet framing was lost.
     - Serious
     - New output link_reset, high for at least two ctl_clk cycles around
       every link reset, after which the controller drops partial packets in
       both directions.
     - Bench test=resets and test=reset_min.
     - bench run passes
   * - C4
     - A crossing whose symbol pair does not span the crossed threshold in its
       direction had no defined record.
     - Serious
     - Bank code 30 (unclassified), sent east with its TIE, not binned, not in
       the phase detector, counted in UNCLASSIFIED.
     - Bench test=bin_path, an unclassified glitch.
     - bench run passes
   * - R19
     - In shift, scan_clk reaches a lane's capture registers through the
       shallow adc tree and their transfer registers through the core tree,
       73 ps later at the fast corner. Hold repair then puts up to 300 ps (slow
       corner) into the 80 transfer paths, and functional setup across the adc
       window fails by 69 ps.
     - Serious
     - Buffers on the adc clock mux's scan_clk leg bring both branches to the
       same arrival in shift. Functional clocks do not pass them.
     - Lane timing after the clock tree, and sign-off timing of both modes.
     - lane routed and signed off once: the transfer paths meet in both modes at every corner
   * - R20
     - A grant reaches the lane 250 ps into the cycle and must select, unlink
       and age a queue record in the same cycle, which took 787 ps inside the
       lane (-89 ps after placement).
     - Serious
     - The grant inputs get a budget of 150 ps, and the top drives them from a
       register per lane beside the lane's east edge.
     - Lane placement, and the top's timing at the lane's grant pins.
     - lane placed at -5.1 ps, but -48.2 ps at SS after routing on the grant paths (missed); the top is not yet timed against the new budget
   * - R21
     - After a bin clear the RTL granted again one cycle earlier than the
       specification's rule (no grant at the end of cycle t when a clear ran
       in cycle t - 1). No update was lost, and the testbench could not see
       the difference.
     - Minor
     - The specification takes the RTL's rule. A clear pending or running in
       cycle t holds the grant at the end of cycle t, so the first grant after
       a clear is registered at the end of the first cycle after it, and its
       update is read three cycles after the last zero is written. The
       reference model follows the same rule.
     - Bench test=bin_path, a bin clear in the 16 GBd overload. The records
       dropped while the clear holds the grants show in QUEUE_FULL, BINNED and
       the NEQ sums, which must match the reference model.
     - bench run passes, and fails when the model resumes the grants one
       cycle later or one cycle earlier
   * - R22
     - A record for bank b is staged at the end of cycle c, requested in the
       register of that edge and discarded in cycle c + 1 for want of an open
       column. A second record for b is staged at the end of c + 1 and
       written at the end of c + 2. The grant registered at the end of c + 2,
       made for the discarded record, pops the second record in c + 3, so the
       bank does not idle. The specification said that such a grant finds no
       record and the bank idles.
     - Minor
     - The specification now says that the grant pops the bank's next record
       if one is written by the grant's edge, and otherwise finds the list
       empty. The RTL and the reference model already did so, and the records
       that follow get no extra grant because their requests are discounted
       against it.
     - Bench test=bin_path, which counts in the reference model the grants
       that took a record written at their own grant edge and fails if there
       are none. QUEUE_FULL, BINNED and the NEQ sums of the overload must
       match the model.
     - specification corrected, and the bench run passes with 5 such grants

Bin-path review cases
=====================

Each case was worked through the RTL by hand and then looked for in the bench
runs. Every run named passes.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Case
     - Required
     - RTL and bench
   * - Two lanes request one bank for the same cycle
     - One lane is granted, by fill class, age class and the rotating lane
       order, and each record is applied once.
     - Each class section grants a bank to one lane in its slot, and a lane
       granted that bank at t - 1 or t - 2 needs more or many. Bench
       test=bin_path, the R3 case.
   * - A grant pops a slot of the column that the staged entry writes in the
       same cycle
     - Both take effect, and the popped slot can be written from the next
       cycle on.
     - The written row was free at the start of the cycle and the popped row
       was held, so they differ, and the release enters the next cycle's
       ranking. The floods of test=bin_path, whose drops match the model
       exactly, keep columns full and should meet this often, but no count
       shows it.
   * - A full queue with a pop and a new staged record in one cycle
     - The record is discarded and counted in QUEUE_FULL.
     - A column opened by a pop is open from the next cycle. The floods of
       test=bin_path compare QUEUE_FULL exactly with the reference model.
   * - A staged record requested and then discarded
     - The grant made for it pops the next record or finds the list empty.
     - R22. In test=bin_path 79 grants of bank 14 to lane 4 find the list
       empty in the alternating flood, and 5 grants take a later record by
       the end of the random overload.
   * - Updates of one bin 1, 2 and 3 cycles apart
     - Each update sees the one before it.
     - At 1 cycle the store register and at 2 cycles the word written at the
       read edge are forwarded, and at 3 cycles the SRAM holds the word. A
       copy of bin_bank without the 2-cycle forwarding fails test=bin_path
       (first error in cycle 1,367) and test=workload, so both runs reach it.
   * - Saturation inside the forwarding window
     - Updates after the one that fills the bin are dropped and counted in
       SATURATED_DISCARD. A dropped update is neither written nor forwarded.
     - The saturation step of test=bin_path drives one bin through the
       filling write, a drop 1 cycle later, a drop 2 cycles later with a
       dropped update between, and SRAM reads after them. A directed case
       with each gap alone and another bin between passed and was not kept,
       because it reaches no bank state that this step does not.
   * - A clear requested while updates are in flight
     - Granted updates are written first, and no grant is made until the
       clear has ended.
     - The clear starts only when no grant of the last two edges, no bank
       stage and no access is left. Bench test=bin_path, the R21 case.
   * - FREEZE set or cleared while records flow
     - Records presented in cycle 10 while FREEZE is set are discarded, and
       queued records are binned.
     - FREEZE acts only on the entry stage. Bench test=bin_path, the FREEZE
       case against traffic.
   * - Core reset with records staged
     - The staged records are lost with the rest of the bin path.
     - The entry stage's valid bits are reset with the queue. Bench
       test=resets, core reset at 8 GBd.
   * - Loop delay of 13, 14 or 15 frames
     - The pd_total of frame n sets the period of frame n + 14.
     - The registers from pd_total to the phase ports match the table in
       Clock recovery. In test=workload a timing step in frame 1,503 is first
       corrected in frame 1,517, which gives cdr_to_lanes_cycles of 5, where
       13 or 15 frames would give 4 or 6.

====================
Lassen-JDE interface
====================

The chip sees ``jde_top`` through pins on three edges: eight ADC slices on the
west edge, eight TIE record buses on the east edge, and the control link,
clocks, resets and scan pins on the north edge. Inside the block the eight
``jde_lane`` partitions connect to the top through their own ports, listed
here for the lane's sign-off and for testbench probes. The function behind
every port is given in *Lassen-JDE specification*. Widths below are for
``N_TIMERS`` = 6.

Block ports
===========

Budgets are input and output delays, minimum to maximum. The ADC inputs are
timed against adc_clk_k at the pin. Every other budget counts from the mean
clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - ``core_clk``
     - in
     - 1
     - 1.0 ns
     - clock, north
   * - ``adc_clk_0`` to ``adc_clk_7``
     - in
     - 1 each
     - 1.0 ns
     - 750 ps +-120 ps after core_clk at the pins, west
   * - ``ctl_clk``
     - in
     - 1
     - 4.0 ns
     - asynchronous clock, north
   * - ``scan_clk``
     - in
     - 1
     - 10 ns
     - shift mode only, north. May run or stop in func, where it has no effect
   * - ``adc_data_0`` to ``adc_data_7``
     - in
     - 80 each
     - adc_clk_k
     - input 60 to 450 ps
   * - ``tie_0`` to ``tie_7``
     - out
     - 120 each
     - core_clk
     - output 40 to 500 ps
   * - ``link_rx_data``
     - in
     - 16
     - ctl_clk
     - input 0 to 1.6 ns
   * - ``link_rx_valid``
     - in
     - 1
     - ctl_clk
     - input 0 to 1.6 ns
   * - ``link_rx_ready``
     - out
     - 1
     - ctl_clk
     - output 0 to 1.6 ns
   * - ``link_tx_data``
     - out
     - 16
     - ctl_clk
     - output 0 to 1.6 ns
   * - ``link_tx_valid``
     - out
     - 1
     - ctl_clk
     - output 0 to 1.6 ns
   * - ``link_tx_ready``
     - in
     - 1
     - ctl_clk
     - input 0 to 1.6 ns
   * - ``link_reset``
     - out
     - 1
     - ctl_clk
     - output 0 to 1.6 ns
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - asserted for at least 16 ns
   * - ``ctl_rst_n``
     - in
     - 1
     - asynchronous
     - asserted for at least 16 ns
   * - ``adc_rst_n``
     - in
     - 1
     - asynchronous
     - asserted for at least 16 ns
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in func, 1 in shift
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in func, 1 in shift
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - shift mode only
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - shift mode only

Sample i of ``adc_data_k`` is in bits [10i+9:10i], and sample 0 is the oldest.
Record r of ``tie_k`` is in bits [20r+19:20r]. The records of one frame appear
on all eight ``tie_k`` buses in the same cycle. ADC pin to TIE pin takes 10
core cycles plus the adc-to-core phase on every lane, so a record is launched
at the eleventh core_clk edge after the adc_clk_k edge that launched its
samples. Chain c of the scan chains runs from ``scan_in[c]`` to
``scan_out[c]``.

Lane ports
==========

Every lane output is driven straight from a register in the lane.
``scan_out`` is tied low in the RTL and is connected when the chains are
stitched. Four inputs go straight to a register: ``ctx_in_sample_valid``,
``ctx_in_symbols``, ``ctx_in_symbols_valid`` and ``cfg_threshold``.
``adc_rst_n`` goes straight to the first flop of its synchronizer. Every other
input passes logic before its first register.

.. list-table::
   :header-rows: 1

   * - Input
     - Logic ahead of the first register
   * - ``adc_data``
     - synchronous reset of the capture register
   * - ``ctx_in_sample``
     - threshold compare of interval 0, beside the slicer register
   * - ``phase_centre``, ``phase_period``, ``phase_parity``
     - ownership compare and symbol select of the centres
   * - ``frame_valid``
     - AND with the adc-valid bit into the transfer register
   * - ``core_reset``
     - synchronous reset of the lane's control registers
   * - ``cfg_freeze``
     - discard of the entering records and their count
   * - ``bin_grant_bank``
     - pop of the queue, in the cycle in which the grant arrives
   * - ``test_mode``, ``scan_en``
     - clock mux select and clock-gate test enable

The lane's constraints time every east port against the mean core_clk
arrival at the lane's registers. The west ports carry the block's ADC budget
at the lane pins, widened by 20 ps each way for a mismatch between the top's
port buffers on a lane's data and its clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget, max and min (ps)
   * - ``ctx_in_*``, ``phase_*``, ``cfg_*``, ``core_reset``,
       ``frame_valid``
     - input 250 and -15
   * - ``bin_grant_*``
     - input 200 and -15
   * - ``rec_records``
     - output 300 and -30
   * - ``bin_data_*``, ``stat_*``
     - output 400 and -30
   * - ``ctx_out_*``
     - output 500 and -30
   * - ``pd_value``, ``bin_req_*``
     - output 600 and -30
   * - ``adc_data``
     - input 470 and 40 from adc_clk

The frame cycle column gives the cycle of frame n in which a port carries that
frame's values (see the lane pipeline in *Lassen-JDE specification*). An
input with a frame cycle is used for that frame in that cycle and registered
at its end. The bin ports follow the timing of the bin path in the same
document.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Frame cycle
     - Contents
   * - ``adc_clk``
     - in
     - 1
     -
     -
     - capture clock, west
   * - ``adc_data``
     - in
     - 80
     - adc_clk
     - 0, captured in 1
     - samples, west
   * - ``adc_rst_n``
     - in
     - 1
     - asynchronous
     -
     - raw adc reset, synchronized in the lane, west
   * - ``rec_records``
     - out
     - 120
     - core_clk
     - 10
     - records, timer r in [20r+19:20r]
   * - ``pd_value``
     - out
     - 13
     - core_clk
     - 10
     - phase-detector value, signed
   * - ``ctx_out_sample``
     - out
     - 10
     - core_clk
     - 2
     - x7 from the core transfer register
   * - ``ctx_out_sample_valid``
     - out
     - 1
     - core_clk
     - 2
     - valid bit of x7
   * - ``ctx_out_count``
     - out
     - 2
     - core_clk
     - 4
     - n_own, owned centres (0 to 2)
   * - ``ctx_out_symbols``
     - out
     - 4
     - core_clk
     - 4
     - {second owned symbol, first owned symbol}
   * - ``ctx_out_valid``
     - out
     - 1
     - core_clk
     - 4
     - frame valid
   * - ``ctx_in_sample``
     - in
     - 10
     - core_clk
     - 3
     - boundary sample x(-1)
   * - ``ctx_in_sample_valid``
     - in
     - 1
     - core_clk
     - 3
     - valid bit of x(-1)
   * - ``ctx_in_symbols``
     - in
     - 8
     - core_clk
     - 7
     - {ahead, back1, back2, back3}, 2 bits each
   * - ``ctx_in_symbols_valid``
     - in
     - 4
     - core_clk
     - 7
     - valid bits, same order
   * - ``phase_centre``
     - in
     - 24
     - core_clk
     - 3
     - first centre after x(-1), signed, 16 fraction bits
   * - ``phase_period``
     - in
     - 23
     - core_clk
     - 3
     - unit interval T, 16 fraction bits
   * - ``phase_parity``
     - in
     - 1
     - core_clk
     - 3
     - parity of the symbol at ``phase_centre``
   * - ``bin_req_valid``
     - out
     - 20
     - core_clk
     -
     - bank b in bit b, at least one record for bank b
   * - ``bin_req_more``
     - out
     - 20
     - core_clk
     -
     - bank b in bit b, at least two records
   * - ``bin_req_many``
     - out
     - 20
     - core_clk
     -
     - bank b in bit b, at least three records
   * - ``bin_req_age``
     - out
     - 40
     - core_clk
     -
     - bank b in [2b+1:2b], age class of its oldest written record
   * - ``bin_req_fill``
     - out
     - 2
     - core_clk
     -
     - fill class of the lane's queue
   * - ``bin_grant_bank``
     - in
     - 20
     - core_clk
     -
     - bank b in bit b, one-hot within each class (class c in [5c+4:5c]);
       all zero in a class without a grant
   * - ``bin_data_valid``
     - out
     - 4
     - core_clk
     -
     - class c in bit c
   * - ``bin_data_bin``
     - out
     - 20
     - core_clk
     -
     - class c in [5c+4:5c], bin index
   * - ``bin_data_tie``
     - out
     - 40
     - core_clk
     -
     - class c in [10c+9:10c], TIE
   * - ``cfg_threshold``
     - in
     - 30
     - core_clk
     - 1
     - thr(j) in [10j+9:10j]
   * - ``cfg_freeze``
     - in
     - 1
     - core_clk
     - 10
     - FREEZE
   * - ``stat_overflow``
     - out
     - 5
     - core_clk
     - 5
     - crossings of a valid frame left without a timer (0 to 18)
   * - ``stat_crossings``
     - out
     - 3
     - core_clk
     - 10
     - records with bank 0 to 19
   * - ``stat_unclassified``
     - out
     - 3
     - core_clk
     - 10
     - records with bank 30
   * - ``stat_clamped``
     - out
     - 3
     - core_clk
     - 10
     - records with bank 0 to 19 and a clamped TIE
   * - ``stat_frozen``
     - out
     - 3
     - core_clk
     - 11
     - records discarded because of FREEZE
   * - ``stat_queue_full``
     - out
     - 3
     - core_clk
     - 12
     - records discarded for want of an open column
   * - ``stat_adc_reset``
     - out
     - 1
     - core_clk
     -
     - lane's adc reset state, synchronized
   * - ``stat_queue_empty``
     - out
     - 1
     - core_clk
     -
     - lane queue holds no record, staged ones included
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, straight from the top's ``core_clk`` port
   * - ``core_reset``
     - in
     - 1
     - core_clk
     -
     - synchronized core reset, active high
   * - ``frame_valid``
     - in
     - 1
     - core_clk
     - 1
     - frames valid, sampled as the frame enters the transfer register
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - shift clock
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - selects scan_clk at the lane's clock muxes
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - shift enable, clock-gate test enable
   * - ``scan_in``
     - in
     - 2
     - scan_clk
     -
     - chain inputs, chain j in bit j
   * - ``scan_out``
     - out
     - 2
     - scan_clk
     -
     - chain outputs

In ``ctx_in_symbols_valid`` bit 3 belongs to ahead and bit 0 to back3. The
bin port payload carries no bank, because the top already knows which bank it
granted.

Link
====

Signalling
----------

Each direction is a 16-bit valid/ready channel on ctl_clk. A word moves when
valid and ready are both high at a rising ctl_clk edge. A source keeps valid
and data stable until its word moves. The block does so on ``link_tx``, and
the controller must do so on ``link_rx``, each except while ``link_reset`` is
high, when a word that has not moved is dropped.
``link_rx_ready`` and ``link_tx_valid`` never depend on ``link_rx_valid`` or
``link_tx_ready`` in the same cycle. The depth of the link FIFOs is not part of
the interface, and a controller must follow ready.

The two directions are independent. The block takes request words while it
sends responses, and it stops taking them only when its receive FIFO is full.
A controller may send further requests before earlier responses arrive. It must
keep accepting responses while it waits to send, because the block executes
one request at a time and a request whose response cannot be sent holds up
the requests behind it.

Link reset
----------

``link_reset`` is high while either half of the link is in reset. It rises
within five ctl_clk cycles after ``core_rst_n`` or ``ctl_rst_n`` is asserted
and falls at least two ctl_clk cycles after both halves have been released,
so a reset of the minimum length gives a pulse that the controller cannot
miss. While it is high, ``link_rx_ready`` and ``link_tx_valid`` are low. When
the controller sees it, the controller drops any partly sent request and any
partly received response, and starts its next request with word 0 once
``link_reset`` is low. ``link_rx_ready`` can be high in the first cycle in
which ``link_reset`` is low, and a request taken then is executed normally.
``adc_rst_n`` does not affect the link.

Packets
-------

Word 0 of every request is {opcode[3:0], field[11:0]}. Multi-word values are
sent high word first.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Request
     - Request words
     - Response words
   * - 0x1
     - WRITE_REG
     - {4'h1, addr[11:0]}, data[31:16], data[15:0]
     - {4'h1, addr}
   * - 0x2
     - READ_REG
     - {4'h2, addr[11:0]}
     - {4'h2, addr}, data[31:16], data[15:0]
   * - 0x3
     - READ_BIN
     - {4'h3, 2'b00, bank[4:0], bin[4:0]}
     - word 0 as received, V[47:32], V[31:16], V[15:0]
   * - 0x4
     - NEQ
     - {4'h4, 12'h000}
     - {4'h4, 12'd109}, then 109 values of three words each
   * - 0x5
     - CLEAR_BINS
     - {4'h5, 12'h000}
     - {4'h5, 12'h000} once the clear has finished
   * - 0x6
     - WRITE_BIN
     - {4'h6, 2'b00, bank[4:0], bin[4:0]}, V[47:32], V[31:16], V[15:0]
     - word 0 as received
   * - 0x0, 0x7 to 0xF
     - unknown
     - word 0 only
     - {4'hF, opcode, 8'h00}

The bin word is V = {2'b00, count[17:0], sum[27:0]}. WRITE_BIN ignores
V[47:46], and READ_BIN returns them as zero. Bits [11:10] of a READ_BIN or
WRITE_BIN word 0 are ignored and echoed where word 0 is returned. The field of
NEQ and CLEAR_BINS is ignored and never echoed.

Some requests are refused, and then the response is the error word
{4'hE, opcode, 8'h00} alone:

* READ_BIN and WRITE_BIN that name bank 20 or above, which does not exist
  (16'hE300 or 16'hE600);
* NEQ and WRITE_BIN unless CONTROL.FREEZE is 1 and STATUS.BIN_PATH_IDLE is 1
  (16'hE400 or 16'hE600).

A refused WRITE_BIN still consumes its three value words and changes no bin. The 109 NEQ values are
48-bit two's complement, in the order given in *Lassen-JDE specification*,
section Normal-equation engine.

An unknown opcode consumes only word 0, so the words that the controller sends
after it are read as new requests. Every request gets exactly one response
packet, in request order, unless ``link_reset`` intervenes.

Registers
=========

Registers are 32 bits wide at 12-bit word addresses. Unused bits read as zero
and ignore writes. Addresses not listed read as zero and ignore writes, with
the normal response. A write to a read-only register other than a counter is
ignored. A READ_REG returns all 32 bits as sampled in one core cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4A44_0106
     - [31:16] 0x4A44, [15:8] version 0x01, [7:0] ``N_TIMERS``
   * - 0x001
     - CONTROL
     - RW
     - 0x0000_0000
     - [0] CDR_CLOSED, [1] FREEZE
   * - 0x002
     - STATUS
     - RO
     - 0x0000_0004 during the clear after reset
     - [0] FRAMES_VALID, [1] BIN_PATH_IDLE, [2] CLEAR_BUSY, [3] NEQ_BUSY
   * - 0x003
     - THRESHOLD_0
     - RW
     - 0x0000_0100 (256)
     - [9:0] thr0
   * - 0x004
     - THRESHOLD_1
     - RW
     - 0x0000_0200 (512)
     - [9:0] thr1
   * - 0x005
     - THRESHOLD_2
     - RW
     - 0x0000_0300 (768)
     - [9:0] thr2
   * - 0x006
     - CDR_PERIOD
     - RW
     - 0x0004_89FF (4.5390 samples, 14.1 GBd)
     - [22:0] T, 7 integer and 16 fraction bits
   * - 0x007
     - CDR_GAIN
     - RW
     - 0x0000_140C
     - [4:0] PROP_SHIFT (12), [12:8] INT_SHIFT (20)
   * - 0x008
     - CDR_PERIOD_NOW
     - RO
     - CDR_PERIOD reset value
     - [22:0] T_int, 7 integer and 16 fraction bits
   * - 0x010 to 0x017
     - counters
     - RO, a write clears
     - 0
     - [31:0] count

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - CONTROL.CDR_CLOSED
     - 1 closes the clock recovery loop. With 0 the period is CDR_PERIOD.
   * - CONTROL.FREEZE
     - 1 stops records from entering the lane queues. Queued records are
       still binned.
   * - STATUS.FRAMES_VALID
     - the top's ``frame_valid``
   * - STATUS.BIN_PATH_IDLE
     - every lane queue empty, no update between grant and write, and no
       clear pending or running
   * - STATUS.CLEAR_BUSY
     - a bin clear is pending or running
   * - STATUS.NEQ_BUSY
     - an NEQ run is in progress
   * - CDR_PERIOD
     - period used in open loop and loaded into T_int there, and the value
       of T_int after core reset. It is clamped to 4.0 to 64.0 samples when
       used and read back as written.
   * - CDR_GAIN
     - arithmetic right shifts of the proportional and integral terms,
       applied one stage ahead of the loop filter register. They must suit
       the symbol rate, as given in *Lassen-JDE specification*, section
       Loop gains.
   * - CDR_PERIOD_NOW
     - the loop's current T_int, clamped in open loop as in closed loop

Because requests execute one at a time, a STATUS read never overlaps a
CLEAR_BINS clear or an NEQ run. Through the link CLEAR_BUSY is therefore seen
only during the clear after core reset, and NEQ_BUSY reads 0, unless a link
reset cut such a request short while it was still running.

Counters
--------

Each counter is 32 bits, counts events of valid frames, and stops at
2^32 - 1. A write of any value clears it. When a clear and events fall in the
same cycle, the counter restarts with that cycle's events, so none is lost.
At 14.1 GBd CROSSINGS and BINNED reach 2^32 - 1 after about 0.24 s.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Counts
   * - 0x010
     - CROSSINGS
     - records with bank 0 to 19 sent east, clamped ones included
   * - 0x011
     - UNCLASSIFIED
     - records with bank 30
   * - 0x012
     - CLAMPED
     - records with bank 0 to 19 whose TIE was clamped
   * - 0x013
     - TIMER_OVERFLOW
     - crossings left without a timer
   * - 0x014
     - QUEUE_FULL
     - binnable records discarded for want of an open queue column
   * - 0x015
     - FROZEN_DISCARD
     - binnable records discarded because FREEZE was set
   * - 0x016
     - SATURATED_DISCARD
     - updates dropped at a bin whose count is 2^18 - 1
   * - 0x017
     - BINNED
     - updates written into a bin

Every record with bank 0 to 19 is counted in exactly one of CLAMPED,
FROZEN_DISCARD, QUEUE_FULL, SATURATED_DISCARD and BINNED once it has left the
bin path. A lane reports these counts of one frame in different cycles (the
frame cycles of the ``stat_`` ports), so the sums agree only while nothing is
in flight. When the counters were cleared while no crossings arrived and the
bin path was idle, and are read in that state again, CROSSINGS equals the sum
of those five. WRITE_BIN and clears are not counted.

Requests that meet
==================

Every case below in which two requests or a request and traffic reach the same
address or resource has either a defined outcome or an order that is free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - READ_BIN while records are queued or updates are in flight
     - The read takes the bank for one slot between updates, and the bank
       issues no grant for that slot. The word returned is the bin's count and
       sum after some whole number of its updates, never a mix of two. Which
       of the queued and in-flight updates it includes is free. The bin path
       accepts the read in the cycle in which the link logic passes it on,
       unless a clear or an NEQ run is pending or running, so updates never
       delay it.
   * - READ_BIN with FREEZE set and the bin path idle
     - The word returned includes every update of every record that entered
       the queues.
   * - Two updates of one bin in successive cycles
     - Both are applied, through the bank's forwarding.
   * - CLEAR_BINS during traffic
     - Updates already granted are written first, then every bin is cleared.
       Records still queued, and records that enter during the 32 cycles, are
       binned after the clear, or discarded and counted in QUEUE_FULL if a
       queue fills meanwhile (expected at rates near 14.1 GBd). Which records
       fall before the clear is free.
   * - FREEZE set during traffic
     - From one frame on, the same frame for every lane, records are
       discarded and counted in FROZEN_DISCARD. Records already queued are
       binned, and BIN_PATH_IDLE rises when they have been written.
   * - FREEZE cleared
     - From one frame on, the same frame for every lane, records enter the
       queues again.
   * - WRITE_BIN against updates
     - It runs only when frozen and idle, so it never meets an update.
       Otherwise it gets the error response and changes nothing.
   * - NEQ against updates
     - It runs only when frozen and idle and holds every bank busy, so the
       values come from the frozen bins alone. Otherwise it gets the error
       response.
   * - A bin request during the clear after core reset
     - READ_BIN waits until the clear has finished and then reads a cleared
       bin. CLEAR_BINS waits and then runs its own clear. WRITE_BIN and NEQ
       get the error response, because BIN_PATH_IDLE is low while a clear
       runs.
   * - Configuration write in mid-traffic
     - The new value takes effect in one frame, the same for every lane and
       unit. Which frame is free, but the value is in use before the first
       word of the response appears on ``link_tx_data``. A frame uses one set
       of thresholds throughout the lane pipeline.
   * - CDR_PERIOD written while CDR_CLOSED is 1
     - The register changes and the loop does not. Setting CDR_CLOSED to 0
       then loads it.
   * - Counter clear during traffic
     - The counter restarts with the events of the cycle of the clear.
       Events between a READ_REG and a later clear are lost to the reader.
   * - Requests sent back to back
     - They are executed in arrival order, one at a time, and answered in
       that order.
   * - Both link directions at once
     - Independent. Request words are taken while responses are sent.
   * - Request during a core or ctl reset
     - Not taken, because ``link_rx_ready`` is low while ``link_reset`` is
       high.
   * - Request during an adc reset
     - Executed normally. Bins, counters and configuration are not touched
       by the adc reset.
   * - ``link_reset`` with a request partly received
     - The partial request is dropped and never executed.
   * - ``link_reset`` with a response partly sent
     - The rest of the response is dropped. An NEQ run or a bin access
       already under way completes inside the block with its result dropped,
       and the next READ_BIN, WRITE_BIN or NEQ waits for it. A write that was
       fully received has been applied in full, a bin clear in progress
       completes, and any other effect of that request is free.
   * - Core reset during any request
     - The request is lost with the link, and the registers, counters, bins
       and bin path return to their reset state.

Outputs during reset
====================

While ``core_rst_n`` is asserted, and from the end of its minimum length on,
every record on the ``tie_k`` pins is empty (20'hF8000). Records stay empty
until valid frames with a valid context reach them. ``link_rx_ready`` and
``link_tx_valid`` are low while ``link_reset`` is high. No control output is
unknown after a reset of the minimum length. ``link_tx_data`` is defined only
while ``link_tx_valid`` is high, and it can be unknown after a reset until the
first response word. Before the first reset after power-up has
lasted its minimum length, the outputs are not defined: a block that starts
from arbitrary register values can show ``link_reset`` high for a single
ctl_clk cycle before the reset reaches it, and the controller must ignore the
link until then.

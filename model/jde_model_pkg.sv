package jde_model_pkg;

  import jde_pkg::*;

  // units and limits
  localparam longint SAMPLE_UNIT = 64'd65536;
  localparam int FRAME_SAMPLES = N_LANES * SAMPLES_PER_LANE;
  localparam longint PERIOD_MIN = 4 * SAMPLE_UNIT;
  localparam longint PERIOD_MAX = 64 * SAMPLE_UNIT;
  localparam int COUNT_MAX = (1 << COUNT_BITS) - 1;
  localparam int TIE_MIN = -512;
  localparam int TIE_MAX = 511;
  localparam int LOOP_DELAY = 14;
  localparam int QUEUE_ENTRY_CYCLE = 10;
  localparam int COUNT_REPORT_CYCLE = 10;
  localparam int CLEAR_CYCLES = 32;
  localparam int NEQ_VALUES = 5 * N_BANKS + 9;

  // bin path
  localparam int QUEUE_COLUMNS = 16;
  localparam int QUEUE_ROWS = QUEUE_SLOTS / QUEUE_COLUMNS;
  localparam int FILL_THRESHOLD[3] = '{30, 36, 42};
  localparam int GRANT_TO_WRITE = 5;
  localparam int VALID_AFTER_RELEASE = 34;
  localparam int CLEAR_IDLE = 0;
  localparam int CLEAR_PENDING = 1;
  localparam int CLEAR_RUNNING = 2;

  // register map
  localparam int REG_ID = 'h000;
  localparam int REG_CONTROL = 'h001;
  localparam int REG_STATUS = 'h002;
  localparam int REG_THRESHOLD_0 = 'h003;
  localparam int REG_CDR_PERIOD = 'h006;
  localparam int REG_CDR_GAIN = 'h007;
  localparam int REG_CDR_PERIOD_NOW = 'h008;
  localparam int REG_COUNTER_0 = 'h010;

  // CONTROL.FREEZE acts on the records of a frame as they enter the queue, QUEUE_ENTRY_CYCLE after the frame
  localparam int REG_FREEZE_AT_QUEUE = 'h1001;
  localparam logic [31:0] ID_VALUE = {16'h4A44, 8'h01, 8'(N_TIMERS)};
  localparam longint PERIOD_RESET = 'h0489FF;
  localparam int PROP_SHIFT_RESET = 12;
  localparam int INT_SHIFT_RESET = 20;

  // counters, in register order
  localparam int COUNT_CROSSINGS = 0;
  localparam int COUNT_UNCLASSIFIED = 1;
  localparam int COUNT_CLAMPED = 2;
  localparam int COUNT_TIMER_OVERFLOW = 3;
  localparam int COUNT_QUEUE_FULL = 4;
  localparam int COUNT_FROZEN_DISCARD = 5;
  localparam int COUNT_SATURATED_DISCARD = 6;
  localparam int COUNT_BINNED = 7;
  localparam int N_COUNTERS = 8;

  // link opcodes
  localparam int OP_WRITE_REG = 1;
  localparam int OP_READ_REG = 2;
  localparam int OP_READ_BIN = 3;
  localparam int OP_NEQ = 4;
  localparam int OP_CLEAR_BINS = 5;
  localparam int OP_WRITE_BIN = 6;

  // events whose frame the ports do not fix
  localparam int EVENT_REGISTER = 0;
  localparam int EVENT_ADC_INVALID = 1;
  localparam int EVENT_ADC_VALID = 2;
  localparam int EVENT_TOP_VALID = 3;
  localparam int EVENT_NCO_RUN = 4;
  localparam int EVENT_CORE_RESET = 5;
  localparam int EVENT_CLEAR_BINS = 6;

  localparam int HISTORY = 256;
  localparam int PREDICTIONS = 64;
  localparam int BIN_CHANGES = 8;

  typedef logic [RECORD_BITS-1:0] record_t;
  localparam record_t RECORD_EMPTY = {BANK_EMPTY, 15'd0};

  typedef struct {
    int threshold[3];
    bit cdr_closed;
    bit freeze;
    longint period;
    int prop_shift;
    int int_shift;
  } settings_t;

  typedef struct {
    int kind;
    int address;
    longint data;
    longint first;
    longint last;
    int tag;
  } event_t;

  typedef struct {
    int value;
    bit valid;
  } symbol_t;

  typedef struct {
    int sample[9];
    bit sample_valid[9];
    bit frame_valid;
    int threshold[3];
    longint centre;
    longint period;
    bit parity;
    int owned;
    symbol_t own[2];
    symbol_t back[3];
  } lane_frame_t;

  typedef struct {
    record_t record[N_TIMERS];
    bit binnable[N_TIMERS];
    bit clamped[N_TIMERS];
    int pd;
    int crossings;
    int overflow;
    int classified;
    int unclassified;
    int clamped_count;
  } lane_result_t;

  typedef struct packed {
    logic [4:0] bank;
    logic [4:0] bin;
    logic signed [9:0] tie;
    logic [3:0] column;
    logic [31:0] written;
  } slot_t;

  typedef struct {
    longint cycle;
    int old_count;
    int old_sum;
    int new_count;
    int new_sum;
  } bin_change_t;

  typedef struct {
    longint frame;
    settings_t settings;
    event_t pending[$];
    bit adc_valid;
    bit top_valid;
    bit nco_hold;

    // lanes whose capture cleared one frame before the others
    bit [N_LANES-1:0] adc_leading;

    // loop filter and nco
    longint t_int;
    longint c0;
    bit p0;
    longint pd_total[16];

    // slicing
    lane_frame_t previous[N_LANES];
    bit previous_ready;
    symbol_t history[3];
    int last_sample;
    bit last_sample_valid;

    // records not yet compared
    record_t predicted[PREDICTIONS][N_LANES][N_TIMERS];
    longint predicted_frame[PREDICTIONS];
    bit predicted_flexible[PREDICTIONS];
    longint flexible_first;
    longint flexible_last;

    // bin path
    slot_t entering[16][N_LANES][N_TIMERS];
    int entering_size[16][N_LANES];
    slot_t staged[N_LANES][N_TIMERS];
    int staged_size[N_LANES];
    slot_t ready[N_LANES][N_BANKS][QUEUE_SLOTS];
    int ready_head[N_LANES][N_BANKS];
    int ready_size[N_LANES][N_BANKS];
    int occupancy[N_LANES];
    int column_free[N_LANES][QUEUE_COLUMNS];
    int column_free_before[N_LANES][QUEUE_COLUMNS];
    bit request_valid[2][N_LANES][N_BANKS];
    bit request_more[2][N_LANES][N_BANKS];
    bit request_many[2][N_LANES][N_BANKS];
    int request_age[2][N_LANES][N_BANKS];
    int request_fill[2][N_LANES];
    int grant[2][N_LANES][N_CLASSES];
    bit update_valid[8][N_BANKS];
    slot_t update[8][N_BANKS];
    int bin_count[N_BANKS][N_BINS];
    int bin_sum[N_BANKS][N_BINS];
    longint arbiter_cycle;
    bit arbiter_restart;
    int clear_state;
    int clear_step;
    longint clear_started;

    // status
    longint counter[N_COUNTERS];
    longint reported[16][4];
    bit counter_uncertain[N_COUNTERS];
    longint counter_offset[N_COUNTERS];
    bit counter_ranged[N_COUNTERS];
    longint counter_base_low[N_COUNTERS];
    longint counter_base_high[N_COUNTERS];
    longint pd_ignored_from;
    bit bins_uncertain;
    bit exact_drops;
    longint empty_grants[N_LANES][N_BANKS];
    longint late_pops;

    // history for reads whose cycle the link does not fix
    longint history_counter[HISTORY][N_COUNTERS];
    longint history_total[HISTORY][N_COUNTERS];
    longint history_t_int[HISTORY];
    bit history_idle[HISTORY];
    bit history_frames_valid[HISTORY];
    bin_change_t bin_changes[N_BANKS][N_BINS][BIN_CHANGES];
    int bin_change_count[N_BANKS][N_BINS];
  } state_t;

  function automatic int level_of(int sample, int threshold[3]);
    int level = 0;
    for (int j = 0; j < 3; j++)
      if (sample >= threshold[j])
        level++;
    return level;
  endfunction

  // six restoring steps, so n == d gives 63
  function automatic int fraction_of(int numerator, int denominator);
    int remainder = numerator;
    int quotient = 0;
    for (int step = 0; step < 6; step++) begin
      remainder = remainder * 2;
      quotient = quotient * 2;
      if (remainder >= denominator) begin
        remainder -= denominator;
        quotient += 1;
      end
    end
    return quotient;
  endfunction

  // The loops that every candidate runs each frame carry unroll_disable. Unrolled by Verilator, they fill
  // the instruction cache that the simulated RTL needs, and the bench runs slower.
  function automatic int bank_of(int from, int to, int threshold);
    int bank = 0;
    /*verilator unroll_disable*/
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++) begin
        int low = (a < b) ? a : b;
        int high = (a < b) ? b : a;
        if (a == b)
          continue;
        for (int j = low; j < high; j++) begin
          if (a == from && b == to && j == threshold)
            return bank;
          bank++;
        end
      end
    return -1;
  endfunction

  function automatic longint clamp_period(longint period);
    if (period < PERIOD_MIN)
      return PERIOD_MIN;
    if (period > PERIOD_MAX)
      return PERIOD_MAX;
    return period;
  endfunction

  function automatic int wrap_sum(longint sum);
    longint low = sum & ((64'd1 << SUM_BITS) - 1);
    if (low >= (64'd1 << (SUM_BITS - 1)))
      low -= (64'd1 << SUM_BITS);
    return int'(low);
  endfunction

  function automatic int level_weight(int symbol);
    return 2 * symbol - 3;
  endfunction

  function automatic settings_t reset_settings();
    settings_t settings;
    settings.threshold[0] = 256;
    settings.threshold[1] = 512;
    settings.threshold[2] = 768;
    settings.cdr_closed = 0;
    settings.freeze = 0;
    settings.period = PERIOD_RESET;
    settings.prop_shift = PROP_SHIFT_RESET;
    settings.int_shift = INT_SHIFT_RESET;
    return settings;
  endfunction

  // first centre of lane k's window and its parity
  function automatic void lane_phase(longint c0, bit p0, longint period, int lane,
                                     output longint centre, output bit parity);
    int steps = 0;
    while (c0 + steps * period <= (8 * lane - 1) * SAMPLE_UNIT)
      steps++;
    centre = c0 + steps * period - 8 * lane * SAMPLE_UNIT;
    parity = p0 ^ steps[0];
  endfunction

  // owned centres and their symbols
  function automatic void lane_symbols(ref lane_frame_t lane);
    lane.owned = 0;
    for (int j = 0; j < 2; j++) begin
      longint centre = lane.centre + j * lane.period;
      if (centre <= 7 * SAMPLE_UNIT) begin
        int index = int'((centre + SAMPLE_UNIT - 1) >>> 16);
        lane.own[j].value = level_of(lane.sample[index + 1], lane.threshold);
        lane.own[j].valid = lane.frame_valid;
        lane.owned = j + 1;
      end
    end
  endfunction

  // records of one lane and frame, from its samples, centres and context
  function automatic lane_result_t lane_records(lane_frame_t lane, symbol_t ahead);
    lane_result_t result;
    symbol_t list[6];
    int timer = 0;
    for (int j = 0; j < 3; j++)
      list[j] = lane.back[j];
    for (int j = 0; j < lane.owned; j++)
      list[3 + j] = lane.own[j];
    list[3 + lane.owned] = ahead;
    result.pd = 0;
    result.crossings = 0;
    result.overflow = 0;
    result.classified = 0;
    result.unclassified = 0;
    result.clamped_count = 0;
    for (int r = 0; r < N_TIMERS; r++) begin
      result.record[r] = RECORD_EMPTY;
      result.binnable[r] = 0;
      result.clamped[r] = 0;
    end

    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 3; j++) begin
        int s0 = lane.sample[i];
        int s1 = lane.sample[i + 1];
        int threshold = lane.threshold[j];
        bit rising = s1 >= threshold;
        int numerator, denominator, fraction, q, tie, from, to, bank;
        longint time_fine, tie_raw;
        bit clamped, context_valid, class_valid;
        if ((s0 >= threshold) == rising)
          continue;
        result.crossings++;
        if (timer == N_TIMERS) begin
          result.overflow++;
          continue;
        end

        // interpolation
        numerator = rising ? threshold - s0 : s0 - threshold;
        denominator = rising ? s1 - s0 : s0 - s1;
        fraction = fraction_of(numerator, denominator);
        time_fine = longint'(64 * (i - 1) + fraction) * 1024;

        // centre after the crossing
        q = 0;
        while (q < 2 && lane.centre + q * lane.period < time_fine)
          q++;
        context_valid = lane.frame_valid && lane.sample_valid[i] && lane.sample_valid[i + 1];
        for (int back = 0; back < 4; back++)
          context_valid &= list[q + back].valid;
        if (!context_valid) begin
          timer++;
          continue;
        end

        tie_raw = time_fine - (lane.centre + q * lane.period) + (lane.period >>> 1);
        tie = int'(tie_raw >>> 10);
        clamped = 0;
        if (tie < TIE_MIN) begin
          tie = TIE_MIN;
          clamped = 1;
        end else if (tie > TIE_MAX) begin
          tie = TIE_MAX;
          clamped = 1;
        end
        from = list[q + 2].value;
        to = list[q + 3].value;
        class_valid = rising ? (from < to && from <= j && j < to) : (from > to && to <= j && j < from);
        bank = class_valid ? bank_of(from, to, j) : int'(BANK_UNCLASSIFIED);
        result.record[timer] = {5'(bank), 10'(tie), lane.parity ^ q[0], 2'(list[q + 1].value), 2'(list[q].value)};
        if (class_valid) begin
          result.pd += tie;
          result.classified++;
          result.clamped[timer] = clamped;
          result.binnable[timer] = !clamped;
          if (clamped)
            result.clamped_count++;
        end else begin
          result.unclassified++;
        end
        timer++;
      end
    return result;
  endfunction

  // a package function rather than a class method, so that Verilator inlines it into the signature
  function automatic longint mix(longint hash, longint value);
    hash = hash ^ value;
    hash = hash * 64'h100000001b3;
    return hash ^ (hash >> 29);
  endfunction

  function automatic string record_text(record_t record);
    return $sformatf("bank %0d tie %0d parity %0d p1 %0d p2 %0d", record[19:15], $signed(record[14:5]),
                     record[4], record[3:2], record[1:0]);
  endfunction

  class jde_model;

    state_t s;

    function new();
      s.frame = 0;
      s.settings = reset_settings();
      s.adc_valid = 0;
      s.top_valid = 0;
      s.adc_leading = '0;
      s.nco_hold = 1;
      s.previous_ready = 0;
      s.flexible_first = 1;
      s.flexible_last = 0;
      s.pd_ignored_from = 64'h7FFFFFFFFFFFFFFF;
      for (int index = 0; index < PREDICTIONS; index++)
        s.predicted_frame[index] = -1;
      core_reset();
    endfunction

    // a shallow copy, since the state holds only values and the constructor's reset would be overwritten
    function jde_model clone();
      jde_model copy = new this;
      return copy;
    endfunction

    function void core_reset();
      s.settings = reset_settings();
      s.top_valid = 0;
      s.nco_hold = 1;
      s.t_int = PERIOD_RESET;
      s.c0 = 0;
      s.p0 = 0;
      for (int index = 0; index < 16; index++)
        s.pd_total[index] = 0;
      for (int j = 0; j < 3; j++)
        s.history[j] = '{0, 0};
      s.last_sample_valid = 0;
      for (int lane = 0; lane < N_LANES; lane++)
        s.previous[lane].frame_valid = 0;
      for (int index = 0; index < 16; index++)
        for (int lane = 0; lane < N_LANES; lane++)
          s.entering_size[index][lane] = 0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        s.occupancy[lane] = 0;
        s.staged_size[lane] = 0;
        for (int column = 0; column < QUEUE_COLUMNS; column++) begin
          s.column_free[lane][column] = QUEUE_ROWS;
          s.column_free_before[lane][column] = QUEUE_ROWS;
        end
        for (int bank = 0; bank < N_BANKS; bank++) begin
          s.ready_head[lane][bank] = 0;
          s.ready_size[lane][bank] = 0;
        end
        for (int index = 0; index < 2; index++) begin
          s.request_fill[index][lane] = 0;
          for (int bank = 0; bank < N_BANKS; bank++) begin
            s.request_valid[index][lane][bank] = 0;
            s.request_more[index][lane][bank] = 0;
            s.request_many[index][lane][bank] = 0;
            s.request_age[index][lane][bank] = 0;
          end
          for (int port = 0; port < N_CLASSES; port++)
            s.grant[index][lane][port] = -1;
        end
      end
      for (int bank = 0; bank < N_BANKS; bank++) begin
        for (int index = 0; index < 8; index++)
          s.update_valid[index][bank] = 0;
        for (int bin = 0; bin < N_BINS; bin++) begin
          s.bin_count[bank][bin] = 0;
          s.bin_sum[bank][bin] = 0;
        end
      end
      s.arbiter_cycle = 0;
      s.arbiter_restart = 1;
      s.clear_state = CLEAR_IDLE;
      s.clear_step = 0;
      s.clear_started = -1;
      for (int index = 0; index < N_COUNTERS; index++) begin
        s.counter_offset[index] = 0;
        s.counter_ranged[index] = 0;
        s.counter[index] = 0;
        s.counter_uncertain[index] = 0;
      end
      for (int index = 0; index < 16; index++)
        for (int counter = 0; counter < 4; counter++)
          s.reported[index][counter] = 0;
      s.bins_uncertain = 0;
      forget_bin_changes();
    endfunction

    function void add_event(int kind, int address, longint data, longint first, longint last, int tag = 0);
      event_t item;
      item.tag = tag;
      item.kind = kind;
      item.address = address;
      item.data = data;
      item.first = first;
      item.last = last;
      s.pending.push_back(item);
    endfunction

    // register writes as the lanes and the loop see them
    function void apply_register(int address, longint data);
      case (address)
        REG_CONTROL:
          s.settings.cdr_closed = data[0];
        REG_FREEZE_AT_QUEUE:
          s.settings.freeze = data[1];
        REG_THRESHOLD_0, REG_THRESHOLD_0 + 1, REG_THRESHOLD_0 + 2:
          s.settings.threshold[address - REG_THRESHOLD_0] = int'(data & 'h3FF);
        REG_CDR_PERIOD:
          s.settings.period = data & 'h7FFFFF;
        REG_CDR_GAIN: begin
          s.settings.prop_shift = int'(data & 'h1F);
          s.settings.int_shift = int'((data >> 8) & 'h1F);
        end
        default: ;
      endcase
    endfunction

    function void apply_event(event_t item);
      case (item.kind)
        EVENT_REGISTER: apply_register(item.address, item.data);
        // data names the lanes that clear a frame ahead of the rest, which then follow in the next frame
        EVENT_ADC_INVALID: begin
          if (item.data != 0) begin
            s.adc_leading = N_LANES'(item.data);
          end else begin
            s.adc_valid = 0;
            s.top_valid = 0;
          end
        end
        EVENT_ADC_VALID: s.adc_valid = 1;
        EVENT_TOP_VALID: begin
          s.top_valid = 1;
          // after a core release the first valid frame fixes the arbiter's rotation
          if (s.arbiter_restart) begin
            s.arbiter_cycle = VALID_AFTER_RELEASE;
            s.arbiter_restart = 0;
          end
        end
        EVENT_NCO_RUN: s.nco_hold = 0;
        EVENT_CLEAR_BINS: begin
          s.clear_state = CLEAR_PENDING;
          s.clear_started = s.frame;
        end
        EVENT_CORE_RESET: begin
          core_reset();
          for (int index = s.pending.size() - 1; index >= 0; index--)
            if (s.pending[index].kind == EVENT_REGISTER)
              s.pending.delete(index);
        end
        default: ;
      endcase
    endfunction

    function void mark_flexible(longint first, longint last);
      s.flexible_first = first;
      s.flexible_last = last;
      for (int slot = 0; slot < PREDICTIONS; slot++)
        if (s.predicted_frame[slot] >= first && s.predicted_frame[slot] <= last)
          s.predicted_flexible[slot] = 1;
    endfunction

    // one frame: slice frame n, finish frame n-1, one bin-path cycle
    function void step(int samples[FRAME_SAMPLES]);
      lane_frame_t lanes[N_LANES];
      longint period, pd;
      bit valid = s.adc_valid && s.top_valid;
      symbol_t recent[3];

      // loop filter
      pd = s.pd_total[(s.frame - LOOP_DELAY) & 15];
      if (s.nco_hold) begin
        period = clamp_period(PERIOD_RESET);
      end else if (s.settings.cdr_closed) begin
        period = clamp_period(s.t_int + ((pd * 1024) >>> s.settings.prop_shift));
        s.t_int = clamp_period(s.t_int + ((pd * 1024) >>> s.settings.int_shift));
      end else begin
        period = clamp_period(s.settings.period);
        s.t_int = period;
      end
      if (s.nco_hold) begin
        s.c0 = 0;
        s.p0 = 0;
        s.t_int = PERIOD_RESET;
      end

      // slicing and owned symbols
      /*verilator unroll_disable*/
      for (int lane = 0; lane < N_LANES; lane++) begin
        bit captured = s.adc_valid && !s.adc_leading[lane];
        lanes[lane].frame_valid = valid && captured;
        lanes[lane].threshold = s.settings.threshold;
        lanes[lane].period = period;
        for (int i = 0; i < SAMPLES_PER_LANE; i++) begin
          lanes[lane].sample[i + 1] = captured ? samples[8 * lane + i] : 0;
          lanes[lane].sample_valid[i + 1] = lanes[lane].frame_valid;
        end
        if (lane == 0) begin
          lanes[lane].sample[0] = s.last_sample;
          lanes[lane].sample_valid[0] = s.last_sample_valid;
        end else begin
          lanes[lane].sample[0] = lanes[lane - 1].sample[8];
          lanes[lane].sample_valid[0] = lanes[lane - 1].sample_valid[8];
        end
        lane_phase(s.c0, s.p0, period, lane, lanes[lane].centre, lanes[lane].parity);
        lane_symbols(lanes[lane]);
      end
      s.last_sample = lanes[N_LANES - 1].sample[8];
      s.last_sample_valid = lanes[N_LANES - 1].sample_valid[8];
      if (s.adc_leading != 0) begin
        s.adc_leading = '0;
        s.adc_valid = 0;
        s.top_valid = 0;
      end

      // back context of frame n
      recent = s.history;
      /*verilator unroll_disable*/
      for (int lane = 0; lane < N_LANES; lane++) begin
        lanes[lane].back = recent;
        for (int j = 0; j < lanes[lane].owned; j++) begin
          recent[0] = recent[1];
          recent[1] = recent[2];
          recent[2] = lanes[lane].own[j];
        end
      end
      s.history = recent;

      // frame n-1 with its ahead symbols
      if (s.previous_ready)
        finish_frame(lanes);

      s.previous = lanes;
      s.previous_ready = 1;

      // nco
      if (!s.nco_hold) begin
        int steps = 1;
        while (s.c0 + steps * period <= 63 * SAMPLE_UNIT)
          steps++;
        s.c0 = s.c0 + steps * period - 64 * SAMPLE_UNIT;
        s.p0 = s.p0 ^ steps[0];
      end

      bin_cycle();
      note_history();
      s.frame++;
    endfunction

    function void finish_frame(lane_frame_t next[N_LANES]);
      longint frame = s.frame - 1;
      int slot = int'(frame % PREDICTIONS);
      longint pd_total = 0;
      bit flexible = frame >= s.flexible_first && frame <= s.flexible_last;
      /*verilator unroll_disable*/
      for (int lane = 0; lane < N_LANES; lane++) begin
        lane_result_t result;
        symbol_t ahead;
        bit found = 0;
        for (int above = lane + 1; above < N_LANES && !found; above++)
          if (s.previous[above].owned > 0) begin
            ahead = s.previous[above].own[0];
            found = 1;
          end
        for (int above = 0; above < N_LANES && !found; above++)
          if (next[above].owned > 0) begin
            ahead = next[above].own[0];
            found = 1;
          end
        if (!found)
          ahead = '{0, 0};
        result = lane_records(s.previous[lane], ahead);
        for (int r = 0; r < N_TIMERS; r++)
          s.predicted[slot][lane][r] = result.record[r];
        pd_total += result.pd;

        // counters and queue entries
        if (s.previous[lane].frame_valid) begin
          int report = int'((frame + COUNT_REPORT_CYCLE) & 15);
          s.reported[report][COUNT_CROSSINGS] += result.classified;
          s.reported[report][COUNT_UNCLASSIFIED] += result.unclassified;
          s.reported[report][COUNT_CLAMPED] += result.clamped_count;
          s.reported[report][COUNT_TIMER_OVERFLOW] += result.overflow;
        end
        for (int r = 0; r < N_TIMERS; r++)
          if (result.binnable[r]) begin
            slot_t entry;
            int entry_slot = int'((frame + QUEUE_ENTRY_CYCLE) & 15);
            entry.bank = result.record[r][19:15];
            entry.bin = result.record[r][4:0];
            entry.tie = result.record[r][14:5];
            entry.column = 0;
            entry.written = 0;
            s.entering[entry_slot][lane][s.entering_size[entry_slot][lane]] = entry;
            s.entering_size[entry_slot][lane]++;
          end
      end
      s.predicted_frame[slot] = frame;
      s.predicted_flexible[slot] = flexible;
      s.pd_total[frame & 15] = (frame >= s.pd_ignored_from) ? 0 : pd_total;
    endfunction

    // one core cycle of queues, arbiter and banks, cycle c holding the entry of frame c - 10
    function void bin_cycle();
      longint cycle = s.frame;
      int now = int'(cycle & 1);
      int last = 1 - now;
      int free_start[N_LANES][QUEUE_COLUMNS];
      int next_grant[N_LANES][N_CLASSES];
      bit writing = 0;

      // per-record counts of the frame leaving the lanes
      for (int index = 0; index < 4; index++) begin
        s.counter[index] += s.reported[cycle & 15][index];
        s.reported[cycle & 15][index] = 0;
      end

      // bank writes, five cycles after the grant
      /*verilator unroll_disable*/
      for (int bank = 0; bank < N_BANKS; bank++)
        if (s.update_valid[cycle & 7][bank]) begin
          slot_t update = s.update[cycle & 7][bank];
          int old_count = s.bin_count[bank][update.bin];
          int old_sum = s.bin_sum[bank][update.bin];
          if (s.bin_count[bank][update.bin] == COUNT_MAX) begin
            s.counter[COUNT_SATURATED_DISCARD]++;
          end else begin
            s.bin_count[bank][update.bin]++;
            s.bin_sum[bank][update.bin] = wrap_sum(longint'(s.bin_sum[bank][update.bin]) + longint'(update.tie));
            s.counter[COUNT_BINNED]++;
          end
          note_bin_change(bank, update.bin, old_count, old_sum);
          s.update_valid[cycle & 7][bank] = 0;
          writing = 1;
        end

      // pops on the grant registered last cycle
      free_start = s.column_free;
      /*verilator unroll_disable*/
      for (int lane = 0; lane < N_LANES; lane++)
        for (int port = 0; port < N_CLASSES; port++)
          if (s.grant[last][lane][port] >= 0) begin
            int bank = port * BANKS_PER_CLASS + s.grant[last][lane][port];
            if (s.ready_size[lane][bank] > 0) begin
              slot_t record = s.ready[lane][bank][s.ready_head[lane][bank]];
              int write_slot = int'((cycle - 1 + GRANT_TO_WRITE) & 7);
              // a grant made for a record that was then discarded takes the next record written by now
              if (longint'(record.written) == cycle - 1)
                s.late_pops++;
              s.ready_head[lane][bank] = (s.ready_head[lane][bank] + 1) % QUEUE_SLOTS;
              s.ready_size[lane][bank]--;
              s.occupancy[lane]--;
              s.column_free[lane][record.column]++;
              s.update_valid[write_slot][bank] = 1;
              s.update[write_slot][bank] = record;
            end else begin
              s.empty_grants[lane][bank]++;
            end
          end

      // arbiter on the requests of two cycles ago, less the two grants not yet seen in them
      foreach (next_grant[lane, port])
        next_grant[lane][port] = -1;
      // a clear pending or running in this cycle holds this cycle's grant
      if (s.clear_state == CLEAR_IDLE) begin
        int start_bank = int'(s.arbiter_cycle % BANKS_PER_CLASS);
        int first_lane = int'(s.arbiter_cycle % N_LANES);
        /*verilator unroll_disable*/
        for (int port = 0; port < N_CLASSES; port++) begin
          bit port_free[N_LANES];
          foreach (port_free[lane])
            port_free[lane] = 1;
          for (int turn = 0; turn < BANKS_PER_CLASS; turn++) begin
            int offset = (start_bank + turn) % BANKS_PER_CLASS;
            int bank = port * BANKS_PER_CLASS + offset;
            int best_lane = -1;
            int best_fill = -1;
            int best_age = -1;
            /*verilator unroll_disable*/
            for (int step = 0; step < N_LANES; step++) begin
              int lane = (first_lane + step) % N_LANES;
              int seen = int'(s.grant[last][lane][port] == offset) + int'(s.grant[now][lane][port] == offset);
              int fill = s.request_fill[now][lane];
              int age = (seen > 0) ? 0 : s.request_age[now][lane][bank];
              bit counts = (seen == 0) ? s.request_valid[now][lane][bank]
                         : (seen == 1) ? s.request_more[now][lane][bank] : s.request_many[now][lane][bank];
              if (!counts || !port_free[lane])
                continue;
              if (fill > best_fill || (fill == best_fill && age > best_age)) begin
                best_lane = lane;
                best_fill = fill;
                best_age = age;
              end
            end
            if (best_lane >= 0) begin
              next_grant[best_lane][port] = offset;
              port_free[best_lane] = 0;
            end
          end
        end
      end
      s.arbiter_cycle++;

      // bin clear once the granted updates have been written, an update written in this cycle included
      if (s.clear_state == CLEAR_RUNNING) begin
        s.clear_step++;
        if (s.clear_step == CLEAR_CYCLES)
          s.clear_state = CLEAR_IDLE;
      end else if (s.clear_state == CLEAR_PENDING && !writing && !updates_in_flight(cycle)) begin
        s.clear_state = CLEAR_RUNNING;
        s.clear_step = 0;
        clear_bins();
      end

      // staged records into the open columns, emptier columns of the cycle before first, ties to the lower column
      /*verilator unroll_disable*/
      for (int lane = 0; lane < N_LANES; lane++) begin
        bit taken[QUEUE_COLUMNS];
        foreach (taken[column])
          taken[column] = 0;
        for (int index = 0; index < s.staged_size[lane]; index++) begin
          slot_t entry = s.staged[lane][index];
          int chosen = -1;
          for (int column = 0; column < QUEUE_COLUMNS; column++)
            if (free_start[lane][column] > 0 && !taken[column]
                && (chosen < 0 || s.column_free_before[lane][column] > s.column_free_before[lane][chosen]))
              chosen = column;
          if (chosen < 0) begin
            s.counter[COUNT_QUEUE_FULL]++;
            // which records fall out of a full queue follows the arbiter's rotation, so only a run that
            // knows the rotation and meets no link access in the flood can predict them
            if (!s.exact_drops) begin
              s.bins_uncertain = 1;
              s.counter_uncertain[COUNT_QUEUE_FULL] = 1;
              s.counter_uncertain[COUNT_SATURATED_DISCARD] = 1;
              s.counter_uncertain[COUNT_BINNED] = 1;
            end
          end else begin
            int bank = int'(entry.bank);
            taken[chosen] = 1;
            entry.column = 4'(chosen);
            entry.written = 32'(cycle);
            s.column_free[lane][chosen]--;
            s.ready[lane][bank][(s.ready_head[lane][bank] + s.ready_size[lane][bank]) % QUEUE_SLOTS] = entry;
            s.ready_size[lane][bank]++;
            s.occupancy[lane]++;
          end
        end
        s.column_free_before[lane] = free_start[lane];
        s.staged_size[lane] = 0;
      end

      // entry stage, FREEZE as the records are presented
      /*verilator unroll_disable*/
      for (int lane = 0; lane < N_LANES; lane++) begin
        int entry_slot = int'(cycle & 15);
        for (int index = 0; index < s.entering_size[entry_slot][lane]; index++)
          if (s.settings.freeze) begin
            s.counter[COUNT_FROZEN_DISCARD]++;
          end else begin
            s.staged[lane][s.staged_size[lane]] = s.entering[entry_slot][lane][index];
            s.staged_size[lane]++;
          end
        s.entering_size[entry_slot][lane] = 0;
      end

      // request registers after the pops and writes, with the staged records
      /*verilator unroll_disable*/
      for (int lane = 0; lane < N_LANES; lane++) begin
        int held = s.occupancy[lane] + s.staged_size[lane];
        int fill = 0;
        int staged_count[N_BANKS];
        for (int j = 0; j < 3; j++)
          if (held >= FILL_THRESHOLD[j])
            fill++;
        s.request_fill[now][lane] = fill;
        foreach (staged_count[bank])
          staged_count[bank] = 0;
        for (int index = 0; index < s.staged_size[lane]; index++)
          if (s.staged[lane][index].bank < N_BANKS)
            staged_count[s.staged[lane][index].bank]++;
        for (int bank = 0; bank < N_BANKS; bank++) begin
          int size = s.ready_size[lane][bank] + staged_count[bank];
          longint age = 0;
          if (s.ready_size[lane][bank] > 0)
            age = (cycle - longint'(s.ready[lane][bank][s.ready_head[lane][bank]].written)) / 4;
          s.request_valid[now][lane][bank] = size > 0;
          s.request_more[now][lane][bank] = size > 1;
          s.request_many[now][lane][bank] = size > 2;
          s.request_age[now][lane][bank] = (age > 3) ? 3 : int'(age);
        end
      end
      s.grant[now] = next_grant;
    endfunction

    // a grant of the last two cycles or an update not yet written
    function bit updates_in_flight(longint cycle);
      /*verilator unroll_disable*/
      for (int lane = 0; lane < N_LANES; lane++)
        for (int index = 0; index < 2; index++)
          for (int port = 0; port < N_CLASSES; port++)
            if (s.grant[index][lane][port] >= 0)
              return 1;
      /*verilator unroll_disable*/
      for (int index = 0; index < 8; index++)
        for (int bank = 0; bank < N_BANKS; bank++)
          if (s.update_valid[index][bank])
            return 1;
      return 0;
    endfunction

    function bit idle();
      if (s.clear_state != CLEAR_IDLE)
        return 0;
      /*verilator unroll_disable*/
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (s.occupancy[lane] > 0 || s.staged_size[lane] > 0)
          return 0;
        for (int index = 0; index < 2; index++)
          for (int port = 0; port < N_CLASSES; port++)
            if (s.grant[index][lane][port] >= 0)
              return 0;
      end
      /*verilator unroll_disable*/
      for (int index = 0; index < 8; index++)
        for (int bank = 0; bank < N_BANKS; bank++)
          if (s.update_valid[index][bank])
            return 0;
      return 1;
    endfunction

    // records still in the lane pipeline are not in the bin path yet
    function bit drained();
      if (!idle())
        return 0;
      /*verilator unroll_disable*/
      for (int index = 0; index < 16; index++) begin
        for (int lane = 0; lane < N_LANES; lane++)
          if (s.entering_size[index][lane] > 0)
            return 0;
        for (int counter = 0; counter < 4; counter++)
          if (s.reported[index][counter] != 0)
            return 0;
      end
      return 1;
    endfunction

    function void note_bin_change(int bank, int bin, int old_count, int old_sum);
      bin_change_t change;
      change.cycle = s.frame;
      change.old_count = old_count;
      change.old_sum = old_sum;
      change.new_count = s.bin_count[bank][bin];
      change.new_sum = s.bin_sum[bank][bin];
      s.bin_changes[bank][bin][s.bin_change_count[bank][bin] % BIN_CHANGES] = change;
      s.bin_change_count[bank][bin]++;
    endfunction

    function void forget_bin_changes();
      for (int bank = 0; bank < N_BANKS; bank++)
        for (int bin = 0; bin < N_BINS; bin++)
          s.bin_change_count[bank][bin] = 0;
    endfunction

    function void note_history();
      int index = int'(s.frame % HISTORY);
      for (int counter = 0; counter < N_COUNTERS; counter++)
        s.history_counter[index][counter] = s.counter[counter];
      for (int counter = 0; counter < N_COUNTERS; counter++)
        s.history_total[index][counter] = s.counter[counter] + s.counter_offset[counter];
      s.history_t_int[index] = s.t_int;
      s.history_idle[index] = idle();
      s.history_frames_valid[index] = s.top_valid;
    endfunction

    // link-side changes, applied when the response arrives
    function void clear_bins();
      for (int bank = 0; bank < N_BANKS; bank++)
        for (int bin = 0; bin < N_BINS; bin++) begin
          s.bin_count[bank][bin] = 0;
          s.bin_sum[bank][bin] = 0;
        end
      s.bins_uncertain = 0;
      forget_bin_changes();
    endfunction

    function void write_bin(int bank, int bin, int count, int sum);
      s.bin_count[bank][bin] = count;
      s.bin_sum[bank][bin] = sum;
      s.bin_change_count[bank][bin] = 0;
    endfunction

    // a counter clear restarts the count in one cycle of its window, so later reads are judged against
    // the counts since the window's first and last cycles
    function void clear_counter(int index, longint first, longint last);
      if (last >= s.frame)
        last = s.frame - 1;
      s.counter_offset[index] += s.counter[index];
      s.counter[index] = 0;
      s.counter_uncertain[index] = 0;
      for (int cycle = 0; cycle < HISTORY; cycle++)
        s.history_counter[cycle][index] = 0;
      if (first - 1 <= s.frame - HISTORY || first < 1) begin
        s.counter_uncertain[index] = 1;
        return;
      end
      s.counter_ranged[index] = 1;
      s.counter_base_low[index] = s.history_total[(first - 1) % HISTORY][index];
      s.counter_base_high[index] = s.history_total[last % HISTORY][index];
    endfunction

    // whether a read in the window may return this word: the bin before the window plus any of the window's updates
    function bit bin_held(int bank, int bin, longint word, longint first, longint last);
      int count = s.bin_count[bank][bin];
      int sum = s.bin_sum[bank][bin];
      int delta_count[$];
      int delta_sum[$];
      int total = s.bin_change_count[bank][bin];
      int oldest = (total > BIN_CHANGES) ? total - BIN_CHANGES : 0;
      bit complete = 0;
      if (s.bins_uncertain)
        return 1;
      for (int index = total - 1; index >= oldest; index--) begin
        bin_change_t change = s.bin_changes[bank][bin][index % BIN_CHANGES];
        if (change.cycle < first) begin
          complete = 1;
          break;
        end
        count = change.old_count;
        sum = change.old_sum;
        if (change.cycle <= last) begin
          delta_count.push_back(change.new_count - change.old_count);
          delta_sum.push_back(change.new_sum - change.old_sum);
        end
      end
      // an older update than the history holds may also be left out
      if (!complete && oldest > 0)
        return 1;
      for (int subset = 0; subset < (1 << delta_count.size()); subset++) begin
        int subset_count = count;
        longint subset_sum = sum;
        for (int index = 0; index < delta_count.size(); index++)
          if (subset[index]) begin
            subset_count += delta_count[index];
            subset_sum += delta_sum[index];
          end
        if (word_of(subset_count, wrap_sum(subset_sum)) == word)
          return 1;
      end
      return 0;
    endfunction

    static function longint word_of(int count, int sum);
      return (longint'(count) << SUM_BITS) | (longint'(sum) & ((64'd1 << SUM_BITS) - 1));
    endfunction

    // events of one cycle are not placed exactly, so any value between the window's least and greatest will do
    function bit counter_held(int index, longint value, longint first, longint last);
      longint least = 64'h7FFFFFFFFFFFFFFF;
      longint greatest = -1;
      if (s.counter_uncertain[index])
        return 1;
      if (last >= s.frame)
        last = s.frame - 1;
      if (s.counter_ranged[index]) begin
        if (first < 0 || first <= s.frame - HISTORY || last < first)
          return 1;
        return value >= s.history_total[first % HISTORY][index] - s.counter_base_high[index]
            && value <= s.history_total[last % HISTORY][index] - s.counter_base_low[index];
      end
      for (longint cycle = first; cycle <= last; cycle++)
        if (cycle >= 0 && cycle > s.frame - HISTORY) begin
          longint held = s.history_counter[cycle % HISTORY][index];
          if (held < least)
            least = held;
          if (held > greatest)
            greatest = held;
        end
      return value >= least && value <= greatest;
    endfunction

    function bit t_int_held(longint value, longint first, longint last);
      if (last >= s.frame)
        last = s.frame - 1;
      for (longint cycle = first; cycle <= last; cycle++)
        if (cycle >= 0 && cycle > s.frame - HISTORY && s.history_t_int[cycle % HISTORY] == value)
          return 1;
      return 0;
    endfunction

    function void neq_values(output longint value[NEQ_VALUES]);
      for (int index = 0; index < NEQ_VALUES; index++)
        value[index] = 0;
      for (int bank = 0; bank < N_BANKS; bank++)
        for (int bin = 0; bin < N_BINS; bin++) begin
          longint count = s.bin_count[bank][bin];
          longint sum = s.bin_sum[bank][bin];
          longint e = bin[4] ? 1 : -1;
          longint x1 = level_weight(bin / 4 % 4);
          longint x2 = level_weight(bin % 4);
          value[5 * bank] += count;
          value[5 * bank + 1] += count * e;
          value[5 * bank + 2] += count * x1;
          value[5 * bank + 3] += count * x2;
          value[5 * bank + 4] += sum;
          value[100] += count;
          value[101] += count * e * x1;
          value[102] += count * e * x2;
          value[103] += count * x1 * x1;
          value[104] += count * x1 * x2;
          value[105] += count * x2 * x2;
          value[106] += sum * e;
          value[107] += sum * x1;
          value[108] += sum * x2;
        end
    endfunction

    function bit prediction(longint frame, output record_t records[N_LANES][N_TIMERS], output bit flexible);
      int slot = int'(frame % PREDICTIONS);
      flexible = 0;
      if (frame < 0 || s.predicted_frame[slot] != frame)
        return 0;
      records = s.predicted[slot];
      flexible = s.predicted_flexible[slot];
      return 1;
    endfunction

    // state that decides later outputs, for merging equal candidates
    function longint signature();
      longint hash = 64'hcbf29ce484222325;
      hash = mix(hash, s.frame);
      for (int j = 0; j < 3; j++)
        hash = mix(hash, s.settings.threshold[j]);
      hash = mix(hash, {s.settings.cdr_closed, s.settings.freeze, s.adc_valid, s.top_valid, s.nco_hold, s.adc_leading});
      hash = mix(hash, s.settings.period);
      hash = mix(hash, s.settings.prop_shift * 64 + s.settings.int_shift);
      hash = mix(hash, s.pending.size());
      foreach (s.pending[index]) begin
        hash = mix(hash, s.pending[index].kind * 4096 + s.pending[index].address);
        hash = mix(hash, s.pending[index].data);
        hash = mix(hash, s.pending[index].first * 65536 + s.pending[index].last);
      end
      hash = mix(hash, s.arbiter_cycle);
      hash = mix(hash, s.clear_state * 256 + s.clear_step);
      /*verilator unroll_disable*/
      for (int index = 0; index < 8; index++)
        for (int bank = 0; bank < N_BANKS; bank++)
          if (s.update_valid[(s.frame + index) & 7][bank])
            hash = mix(mix(hash, index * N_BANKS + bank), s.update[(s.frame + index) & 7][bank]);
      hash = mix(hash, s.t_int);
      hash = mix(hash, s.c0);
      hash = mix(hash, s.p0);
      /*verilator unroll_disable*/
      for (int index = 0; index < 16; index++)
        hash = mix(hash, s.pd_total[index]);
      for (int j = 0; j < 3; j++)
        hash = mix(hash, s.history[j].value * 2 + s.history[j].valid);
      hash = mix(hash, s.last_sample * 2 + s.last_sample_valid);
      /*verilator unroll_disable*/
      for (int lane = 0; lane < N_LANES; lane++) begin
        hash = mix(hash, s.previous[lane].frame_valid);
        hash = mix(hash, s.previous[lane].centre);
        hash = mix(hash, s.previous[lane].owned);
        for (int j = 0; j < 3; j++)
          hash = mix(hash, s.previous[lane].threshold[j]);
        for (int j = 0; j < s.previous[lane].owned; j++)
          hash = mix(hash, s.previous[lane].own[j].value * 2 + s.previous[lane].own[j].valid);
        for (int j = 0; j < 3; j++)
          hash = mix(hash, s.previous[lane].back[j].value * 2 + s.previous[lane].back[j].valid);
        hash = mix(hash, s.occupancy[lane]);
        for (int column = 0; column < QUEUE_COLUMNS; column++)
          hash = mix(hash, s.column_free[lane][column] * 4 + s.column_free_before[lane][column]);
        for (int index = 0; index < s.staged_size[lane]; index++)
          hash = mix(hash, s.staged[lane][index]);
        for (int index = 0; index < 2; index++) begin
          hash = mix(hash, s.request_fill[(s.frame + index) & 1][lane]);
          for (int port = 0; port < N_CLASSES; port++)
            hash = mix(hash, s.grant[(s.frame + index) & 1][lane][port]);
          for (int bank = 0; bank < N_BANKS; bank++)
            hash = mix(hash, {s.request_valid[(s.frame + index) & 1][lane][bank], s.request_more[(s.frame + index) & 1][lane][bank],
                              s.request_many[(s.frame + index) & 1][lane][bank], 2'(s.request_age[(s.frame + index) & 1][lane][bank])});
        end
        for (int bank = 0; bank < N_BANKS; bank++)
          for (int index = 0; index < s.ready_size[lane][bank]; index++)
            hash = mix(hash, s.ready[lane][bank][(s.ready_head[lane][bank] + index) % QUEUE_SLOTS]);
        for (int index = 0; index < 16; index++)
          for (int entry = 0; entry < s.entering_size[index][lane]; entry++)
            hash = mix(hash, s.entering[index][lane][entry]);
      end
      /*verilator unroll_disable*/
      for (int slot = 0; slot < PREDICTIONS; slot++)
        if (s.predicted_frame[slot] >= s.frame - 16)
          for (int lane = 0; lane < N_LANES; lane++)
            for (int r = 0; r < N_TIMERS; r++)
              hash = mix(hash, s.predicted[slot][lane][r]);
      for (int index = 0; index < N_COUNTERS; index++)
        hash = mix(hash, s.counter[index]);
      /*verilator unroll_disable*/
      for (int index = 0; index < 16; index++)
        for (int counter = 0; counter < 4; counter++)
          hash = mix(hash, s.reported[index][counter]);
      /*verilator unroll_disable*/
      for (int bank = 0; bank < N_BANKS; bank++)
        for (int bin = 0; bin < N_BINS; bin++)
          hash = mix(hash, s.bin_count[bank][bin] * 64'd1000003 + s.bin_sum[bank][bin]);
      return hash;
    endfunction

  endclass

  // candidates for the frames at which unobserved events took effect
  class jde_model_set;

    jde_model candidate[$];
    int most_candidates;
    string mismatch;

    function new();
      jde_model first = new();
      candidate.push_back(first);
      most_candidates = 1;
    endfunction

    function jde_model primary();
      return candidate[0];
    endfunction

    function int size();
      return candidate.size();
    endfunction

    function void add_event(int kind, int address, longint data, longint first, longint last, int tag = 0);
      foreach (candidate[index])
        candidate[index].add_event(kind, address, data, first, last, tag);
    endfunction

    // the response has shown that the event has taken effect
    function void close_event(int tag, longint last);
      foreach (candidate[index])
        foreach (candidate[index].s.pending[item])
          if (candidate[index].s.pending[item].tag == tag && candidate[index].s.pending[item].last > last)
            candidate[index].s.pending[item].last = last;
    endfunction

    function void mark_flexible(longint first, longint last);
      foreach (candidate[index])
        candidate[index].mark_flexible(first, last);
    endfunction

    // fork every candidate over the events that may take effect at this frame
    function void step(int samples[FRAME_SAMPLES]);
      jde_model work[$] = candidate;
      int start[$];
      jde_model done[$];
      foreach (work[index])
        start.push_back(0);
      while (work.size() > 0) begin
        jde_model model = work.pop_front();
        int index = start.pop_front();
        longint frame = model.s.frame;
        while (index < model.s.pending.size()) begin
          event_t item = model.s.pending[index];
          if (item.first > frame) begin
            index++;
          end else if (item.last <= frame) begin
            model.s.pending.delete(index);
            model.apply_event(item);
          end else begin
            jde_model copy = model.clone();
            copy.s.pending.delete(index);
            copy.apply_event(item);
            work.push_back(copy);
            start.push_back(index);
            index++;
          end
        end
        done.push_back(model);
      end
      foreach (done[index])
        done[index].step(samples);
      candidate = done;
      if (candidate.size() > most_candidates)
        most_candidates = candidate.size();
    endfunction

    // keep the candidates that predict these records, then merge equal ones
    function bit check_frame(longint frame, record_t observed[N_LANES][N_TIMERS], output bit flexible_nonempty);
      jde_model kept[$];
      longint seen[longint];
      mismatch = "";
      flexible_nonempty = 0;
      foreach (candidate[index]) begin
        record_t expected[N_LANES][N_TIMERS];
        bit flexible, match = 1;
        if (!candidate[index].prediction(frame, expected, flexible)) begin
          kept.push_back(candidate[index]);
          continue;
        end
        for (int lane = 0; lane < N_LANES; lane++) begin
          bit lane_match = 1;
          bit lane_empty = 1;
          for (int r = 0; r < N_TIMERS; r++) begin
            lane_match &= observed[lane][r] == expected[lane][r];
            lane_empty &= observed[lane][r] == RECORD_EMPTY;
          end
          // a frame caught by a core reset may give anything until the reset has cleared the pipeline
          if (flexible) begin
            lane_match = 1;
            flexible_nonempty |= !lane_empty;
          end
          if (!lane_match && index == 0)
            for (int r = 0; r < N_TIMERS; r++)
              if (observed[lane][r] != expected[lane][r])
                mismatch = {mismatch, $sformatf("\n  frame %0d lane %0d timer %0d: design %s, model %s", frame, lane, r,
                                                record_text(observed[lane][r]), record_text(expected[lane][r]))};
          match &= lane_match;
        end
        if (match)
          kept.push_back(candidate[index]);
      end
      if (kept.size() == 0) begin
        mismatch = {$sformatf("%0d candidates, the first differs in", candidate.size()), mismatch};
        return 0;
      end
      candidate = kept;
      if (candidate.size() > 1) begin
        kept.delete();
        foreach (candidate[index]) begin
          longint key = candidate[index].signature();
          if (!seen.exists(key)) begin
            seen[key] = 1;
            kept.push_back(candidate[index]);
          end
        end
        candidate = kept;
      end
      return 1;
    endfunction

    // a bin clear answers only after its 32 cycles, which rules out candidates that started it later
    function bit keep_clear_before(int tag, longint latest);
      jde_model kept[$];
      foreach (candidate[index]) begin
        bit waiting = 0;
        foreach (candidate[index].s.pending[item])
          waiting |= candidate[index].s.pending[item].tag == tag;
        if (!waiting && candidate[index].s.clear_started <= latest)
          kept.push_back(candidate[index]);
      end
      if (kept.size() == 0)
        return 0;
      candidate = kept;
      return 1;
    endfunction

    // keep the candidates whose bins give these normal-equation values
    function int keep_neq(longint observed[NEQ_VALUES], output int compared);
      jde_model kept[$];
      compared = 0;
      foreach (candidate[index]) begin
        longint expected[NEQ_VALUES];
        bit match = 1;
        if (candidate[index].s.bins_uncertain) begin
          kept.push_back(candidate[index]);
          continue;
        end
        compared++;
        candidate[index].neq_values(expected);
        for (int value = 0; value < NEQ_VALUES; value++)
          match &= 48'(observed[value]) == 48'(expected[value]);
        if (match)
          kept.push_back(candidate[index]);
      end
      if (kept.size() > 0)
        candidate = kept;
      return kept.size();
    endfunction

    function void write_bin(int bank, int bin, int count, int sum);
      foreach (candidate[index])
        candidate[index].write_bin(bank, bin, count, sum);
    endfunction

    function void clear_counter(int counter, longint first, longint last);
      foreach (candidate[index])
        candidate[index].clear_counter(counter, first, last);
    endfunction

    function void set_counter_uncertain();
      foreach (candidate[index])
        for (int counter = 0; counter < N_COUNTERS; counter++)
          candidate[index].s.counter_uncertain[counter] = 1;
    endfunction

  endclass

endpackage

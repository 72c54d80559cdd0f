  // controller side of the link
  localparam int EXPECT_OK = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_UNKNOWN = 2;
  localparam int REQUEST_PENDING = 0;
  localparam int REQUEST_DONE = 1;
  localparam int REQUEST_LOST = 2;
  localparam int FREEZE_TAG = 1 << 24;

  // a read may leave out updates of records that were still queued, so updates this many cycles back count as optional
  localparam int READ_BIN_LAG = 64;

  typedef struct {
    int id;
    logic [15:0] word[4];
    int words;
    int opcode;
    int address;
    longint data;
    int expect_kind;
    bit model_event;
    longint accepted_cycle;
    real accepted_time;
  } request_t;

  request_t send_queue[$];
  request_t wait_queue[$];
  int send_index = 0;
  int next_id = 1;
  int request_status[int];
  longint request_value[int];
  logic [15:0] response_words[$];
  int rx_gap_percent = 10;
  int tx_stall_percent = 10;
  longint ctl_edges = 0;
  longint responses_checked = 0;

  // link reset watch
  bit last_link_reset = 0;
  int link_reset_length = 0;
  localparam real RESET_MINIMUM_NS = 16.0;
  int shortest_link_reset = 1000000;
  longint link_reset_pulses = 0;
  longint link_reset_due = -1;
  bit tx_held = 0;
  logic [15:0] tx_held_data;
  longint withdrawn_words = 0;
  bit hold_responses = 0;

  real last_core_reset_time = -1000.0;

  // register shadow
  longint shadow_value[int];
  longint shadow_other[int];

  function automatic longint register_mask(int address);
    case (address)
      REG_CONTROL: return 'h3;
      REG_THRESHOLD_0, REG_THRESHOLD_0 + 1, REG_THRESHOLD_0 + 2: return 'h3FF;
      REG_CDR_PERIOD: return 'h7FFFFF;
      REG_CDR_GAIN: return 'h1F1F;
      default: return 0;
    endcase
  endfunction

  function automatic void reset_register_shadow();
    shadow_value.delete();
    shadow_other.delete();
    shadow_value[REG_CONTROL] = 0;
    shadow_value[REG_THRESHOLD_0] = 256;
    shadow_value[REG_THRESHOLD_0 + 1] = 512;
    shadow_value[REG_THRESHOLD_0 + 2] = 768;
    shadow_value[REG_CDR_PERIOD] = PERIOD_RESET;
    shadow_value[REG_CDR_GAIN] = 'h140C;
  endfunction

  function automatic int post(int words, logic [15:0] word0, logic [15:0] word1 = 0, logic [15:0] word2 = 0,
                              logic [15:0] word3 = 0, int expect_kind = EXPECT_OK, bit model_event = 1);
    request_t request;
    request.id = next_id++;
    request.words = words;
    request.word[0] = word0;
    request.word[1] = word1;
    request.word[2] = word2;
    request.word[3] = word3;
    request.opcode = int'(word0[15:12]);
    request.address = int'(word0[11:0]);
    request.data = {word1, word2};
    if (request.opcode == OP_WRITE_BIN)
      request.data = {word1, word2, word3};
    request.expect_kind = expect_kind;
    request.model_event = model_event;
    request.accepted_cycle = -1;
    request_status[request.id] = REQUEST_PENDING;
    send_queue.push_back(request);
    return request.id;
  endfunction

  task automatic wait_request(int id, int limit_ns = 200000);
    real give_up = $realtime + limit_ns;
    while (request_status[id] == REQUEST_PENDING && $realtime < give_up)
      @(posedge ctl_clk);
    if (request_status[id] == REQUEST_PENDING)
      fail($sformatf("request %0d got no response within %0d ns", id, limit_ns));
  endtask

  task automatic link_drain(int limit_ns = 400000);
    real give_up = $realtime + limit_ns;
    while ((send_queue.size() > 0 || wait_queue.size() > 0) && $realtime < give_up)
      @(posedge ctl_clk);
    if (send_queue.size() > 0 || wait_queue.size() > 0)
      fail($sformatf("link did not drain: %0d to send, %0d awaiting responses", send_queue.size(), wait_queue.size()));
  endtask

  task automatic write_register(int address, longint data, bit model_event = 1);
    int id = post(3, {4'(OP_WRITE_REG), 12'(address)}, data[31:16], data[15:0], 0, EXPECT_OK, model_event);
    wait_request(id);
  endtask

  task automatic read_register(int address, output longint value);
    int id = post(1, {4'(OP_READ_REG), 12'(address)});
    wait_request(id);
    value = request_value[id];
  endtask

  task automatic read_bin(int bank, int bin, output longint value);
    // banks 20 to 31 do not exist and are refused with the error word
    int id = post(1, {4'(OP_READ_BIN), 2'b00, 5'(bank), 5'(bin)}, 0, 0, 0, bank >= N_BANKS ? EXPECT_ERROR : EXPECT_OK);
    wait_request(id);
    value = request_value[id];
  endtask

  task automatic write_bin(int bank, int bin, longint count, longint sum, int expect_kind = EXPECT_OK);
    logic [47:0] word = {2'b00, 18'(count), 28'(sum)};
    int id = post(4, {4'(OP_WRITE_BIN), 2'b00, 5'(bank), 5'(bin)}, word[47:32], word[31:16], word[15:0],
                  bank >= N_BANKS ? EXPECT_ERROR : expect_kind);
    wait_request(id);
  endtask

  task automatic clear_bins();
    int id = post(1, {4'(OP_CLEAR_BINS), 12'h000});
    wait_request(id);
  endtask

  task automatic run_neq(int expect_kind = EXPECT_OK);
    int id = post(1, {4'(OP_NEQ), 12'h000}, 0, 0, 0, expect_kind);
    wait_request(id, 400000);
  endtask

  // model events when a request has been taken whole
  function automatic void request_taken(ref request_t request);
    if (request.opcode == OP_WRITE_REG && request.model_event)
      case (request.address)
        REG_CONTROL: begin
          models.add_event(EVENT_REGISTER, REG_CONTROL, request.data, cycle - 3, cycle + 400, request.id);
          models.add_event(EVENT_REGISTER, REG_FREEZE_AT_QUEUE, request.data, cycle - 3 + QUEUE_ENTRY_CYCLE,
                           cycle + 400, request.id + FREEZE_TAG);
        end
        REG_THRESHOLD_0, REG_THRESHOLD_0 + 1, REG_THRESHOLD_0 + 2, REG_CDR_PERIOD, REG_CDR_GAIN:
          models.add_event(EVENT_REGISTER, request.address, request.data, cycle - 3, cycle + 400, request.id);
        default: ;
      endcase
    if (request.opcode == OP_CLEAR_BINS && request.model_event)
      models.add_event(EVENT_CLEAR_BINS, 0, 0, cycle - 3, cycle + 400, request.id);
  endfunction

  function automatic void link_lost();
    foreach (wait_queue[index]) begin
      request_t request = wait_queue[index];
      request_status[request.id] = REQUEST_LOST;
      if (request.opcode == OP_WRITE_REG && register_mask(request.address) != 0 && $realtime > last_core_reset_time + 80.0)
        shadow_other[request.address] = request.data & register_mask(request.address);
      if (request.opcode == OP_WRITE_REG && request.address >= REG_COUNTER_0 && request.address < REG_COUNTER_0 + N_COUNTERS)
        models.set_counter_uncertain();
    end
    wait_queue.delete();
    response_words.delete();
    if (send_index > 0) begin
      request_status[send_queue[0].id] = REQUEST_LOST;
      void'(send_queue.pop_front());
      send_index = 0;
    end
  endfunction

  always @(posedge ctl_clk) begin
    ctl_edges++;

    // link reset
    if (link_reset && (link_rx_ready || link_tx_valid))
      fail("link_rx_ready or link_tx_valid high while link_reset is high");
    if (link_reset)
      link_reset_due = -1;
    if (link_reset_due >= 0 && ctl_edges > link_reset_due) begin
      fail("link_reset did not rise within five ctl_clk cycles of a core or ctl reset");
      link_reset_due = -1;
    end
    if (link_reset && !last_link_reset) begin
      link_reset_pulses++;
      link_lost();
    end
    if (link_reset)
      link_reset_length++;
    // a pulse that ends before the power-up reset has lasted its minimum length is not judged: the
    // outputs are defined only from the end of that length on (specification, Resets), and a
    // netlist started from random register values can hold link_reset high until its first edge
    if (!link_reset && last_link_reset && $realtime >= RESET_MINIMUM_NS) begin
      if (link_reset_length < 2)
        fail($sformatf("link_reset high for %0d ctl_clk cycles", link_reset_length));
      if (link_reset_length < shortest_link_reset)
        shortest_link_reset = link_reset_length;
    end
    if (!link_reset && last_link_reset) begin
      link_reset_length = 0;
    end
    last_link_reset = link_reset;

    // request words
    if (link_rx_valid && link_rx_ready && send_queue.size() > 0) begin
      send_index++;
      if (send_index == send_queue[0].words) begin
        request_t request;
        request = send_queue.pop_front();
        request.accepted_cycle = cycle;
        request.accepted_time = $realtime;
        request_taken(request);
        wait_queue.push_back(request);
        send_index = 0;
      end
    end
    // word 0 of the next request waits at the pins through a link reset, so it is taken in the first cycle allowed
    if (link_reset) begin
      link_rx_valid <= send_queue.size() > 0;
      if (send_queue.size() > 0)
        link_rx_data <= send_queue[0].word[0];
    end else if (!(link_rx_valid && !link_rx_ready)) begin
      if (send_queue.size() > 0 && random.below(100) >= rx_gap_percent) begin
        link_rx_valid <= 1;
        link_rx_data <= send_queue[0].word[send_index];
      end else begin
        link_rx_valid <= 0;
        link_rx_data <= 16'(random.next());
      end
    end

    // response words
    // the outputs are defined only once the power-up reset, asserted from time 0, has lasted its
    // minimum length of 16 ns; before that a block that starts from arbitrary register values may
    // show anything on the link, and the controller ignores it
    // a word that did not move may leave link_tx only in a cycle in which link_reset is high
    if (tx_held && link_reset !== 1'b1 && !(link_tx_valid === 1'b1 && link_tx_data === tx_held_data)) begin
      withdrawn_words++;
      fail($sformatf("link_tx word %h withdrawn before it moved, now valid %b data %h, link_reset %b", tx_held_data,
                     link_tx_valid, link_tx_data, link_reset));
    end
    if (link_tx_valid && link_tx_ready && !link_reset && $realtime >= 16.0)
      take_response_word(link_tx_data);
    tx_held = link_tx_valid && !link_tx_ready && !link_reset && $realtime >= 16.0;
    tx_held_data = link_tx_data;
    link_tx_ready <= random.below(100) >= tx_stall_percent && !hold_responses;
  end

  function automatic int response_length(request_t request, logic [15:0] header);
    case (request.opcode)
      OP_READ_REG: return (header[15:12] == 4'(OP_READ_REG)) ? 3 : 1;
      OP_READ_BIN: return (header[15:12] == 4'(OP_READ_BIN)) ? 4 : 1;
      OP_NEQ: return (header == {4'(OP_NEQ), 12'(NEQ_VALUES)}) ? 1 + 3 * NEQ_VALUES : 1;
      default: return 1;
    endcase
  endfunction

  function automatic void take_response_word(logic [15:0] word);
    request_t request;
    if (wait_queue.size() == 0) begin
      fail($sformatf("response word %h with no request outstanding", word));
      return;
    end
    response_words.push_back(word);
    request = wait_queue[0];
    if (response_words.size() == response_length(request, response_words[0])) begin
      check_response(request);
      void'(wait_queue.pop_front());
      response_words.delete();
    end
  endfunction

  function automatic void check_response(request_t request);
    logic [15:0] header = response_words[0];
    longint first = request.accepted_cycle;
    longint last = cycle;
    longint value = 0;
    string what = $sformatf("request %0d (word 0 %h)", request.id, request.word[0]);
    responses_checked++;
    request_status[request.id] = REQUEST_DONE;

    if (request.expect_kind == EXPECT_UNKNOWN) begin
      if (header != {4'hF, 4'(request.opcode), 8'h00})
        fail($sformatf("%s: response %h, expected %h", what, header, {4'hF, 4'(request.opcode), 8'h00}));
      return;
    end
    if (request.expect_kind == EXPECT_ERROR) begin
      if (header != {4'hE, 4'(request.opcode), 8'h00})
        fail($sformatf("%s: response %h, expected the error word %h", what, header, {4'hE, 4'(request.opcode), 8'h00}));
      return;
    end

    case (request.opcode)
      OP_WRITE_REG: begin
        if (header != request.word[0])
          fail($sformatf("%s: response %h", what, header));
        // a core reset after the request was taken has returned the register to its reset value
        if (last_core_reset_time > request.accepted_time)
          return;
        if (register_mask(request.address) != 0) begin
          shadow_value[request.address] = request.data & register_mask(request.address);
          shadow_other.delete(request.address);
        end
        if (request.address >= REG_COUNTER_0 && request.address < REG_COUNTER_0 + N_COUNTERS)
          models.clear_counter(request.address - REG_COUNTER_0, first - 2, last + 2);
        if (request.model_event) begin
          longint close = (frame_driven + 1 > cycle + 2) ? frame_driven + 1 : cycle + 2;
          models.close_event(request.id, close);
          models.close_event(request.id + FREEZE_TAG, close + QUEUE_ENTRY_CYCLE);
        end
      end

      OP_READ_REG: begin
        if (header != request.word[0])
          fail($sformatf("%s: response %h", what, header));
        value = {response_words[1], response_words[2]};
        check_register(request.address, value, first, last, what);
      end

      OP_READ_BIN: begin
        int bank = int'(request.word[0][9:5]);
        int bin = int'(request.word[0][4:0]);
        bit held = 0;
        if (header != request.word[0])
          fail($sformatf("%s: response %h", what, header));
        value = {response_words[1], response_words[2], response_words[3]};
        if (bank >= N_BANKS)
          held = value == 0;
        else if (value[47:46] == 0)
          foreach (models.candidate[index])
            held |= models.candidate[index].bin_held(bank, bin, value, first - READ_BIN_LAG, last + 8);
        if (!held)
          fail($sformatf("%s: bank %0d bin %0d read count %0d sum %0d, model has count %0d sum %0d", what, bank, bin,
                         value[45:28], $signed(value[27:0]), models.primary().s.bin_count[bank < N_BANKS ? bank : 0][bin],
                         models.primary().s.bin_sum[bank < N_BANKS ? bank : 0][bin]));
      end

      OP_NEQ: begin
        longint observed[NEQ_VALUES];
        longint expected[NEQ_VALUES];
        int compared;
        if (header != {4'(OP_NEQ), 12'(NEQ_VALUES)}) begin
          fail($sformatf("%s: NEQ header %h", what, header));
          return;
        end
        for (int index = 0; index < NEQ_VALUES; index++)
          observed[index] = $signed({response_words[1 + 3 * index], response_words[2 + 3 * index], response_words[3 + 3 * index]});
        models.primary().neq_values(expected);
        if (models.keep_neq(observed, compared) == 0) begin
          int wrong = 0;
          while (wrong < NEQ_VALUES - 1 && 48'(observed[wrong]) == 48'(expected[wrong]))
            wrong++;
          fail($sformatf("%s: no model candidate gives these NEQ values, value %0d is %0d, first candidate %0d", what,
                         wrong, observed[wrong], expected[wrong]));
        end else if (compared == 0) begin
          note("NEQ values not compared, because a queue overflowed under load since the last clear");
        end
        value = expected[100];
      end

      OP_CLEAR_BINS: begin
        if (header != {4'(OP_CLEAR_BINS), 12'h000})
          fail($sformatf("%s: response %h", what, header));
        if (request.model_event) begin
          if (!models.keep_clear_before(request.id, cycle + 2 - CLEAR_CYCLES))
            fail($sformatf("%s: the clear answered before its %0d cycles could have passed", what, CLEAR_CYCLES));
        end
      end

      OP_WRITE_BIN: begin
        int bank = int'(request.word[0][9:5]);
        int bin = int'(request.word[0][4:0]);
        if (header != request.word[0])
          fail($sformatf("%s: response %h", what, header));
        if (bank < N_BANKS)
          models.write_bin(bank, bin, int'(request.data[45:28]), int'($signed(request.data[27:0])));
      end

      default:
        fail($sformatf("%s: no response expected for this opcode", what));
    endcase
    request_value[request.id] = value;
  endfunction

  function automatic void check_register(int address, longint value, longint first, longint last, string what);
    bit good = 0;
    string expected = "";
    case (address)
      REG_ID: begin
        good = value == ID_VALUE;
        expected = $sformatf("%h", ID_VALUE);
      end
      REG_CONTROL, REG_THRESHOLD_0, REG_THRESHOLD_0 + 1, REG_THRESHOLD_0 + 2, REG_CDR_PERIOD, REG_CDR_GAIN: begin
        good = value == shadow_value[address] || (shadow_other.exists(address) && value == shadow_other[address]);
        expected = $sformatf("%h", shadow_value[address]);
      end
      REG_STATUS: begin
        bit idle_seen = 0;
        bit valid_seen = 0;
        bit clear_allowed = last <= core_release_cycle + 80;
        foreach (models.candidate[index])
          for (longint at = first - 8; at <= last + 8; at++)
            if (at >= 0 && at < models.candidate[index].s.frame && at > models.candidate[index].s.frame - HISTORY) begin
              idle_seen |= models.candidate[index].s.history_idle[at % HISTORY] == value[1];
              valid_seen |= models.candidate[index].s.history_frames_valid[at % HISTORY] == value[0];
            end
        good = value[31:4] == 0 && !value[3] && (clear_allowed || !value[2]) && idle_seen && valid_seen;
        expected = $sformatf("idle %0d valid %0d in the window", models.primary().idle(), models.primary().s.top_valid);
      end
      REG_CDR_PERIOD_NOW: begin
        foreach (models.candidate[index])
          good |= models.candidate[index].t_int_held(value, first - 4, last + 4);
        expected = $sformatf("%h", models.primary().s.t_int);
      end
      default:
        if (address >= REG_COUNTER_0 && address < REG_COUNTER_0 + N_COUNTERS) begin
          foreach (models.candidate[index])
            good |= models.candidate[index].counter_held(address - REG_COUNTER_0, value, first - 4, last + 4);
          expected = $sformatf("%0d", models.primary().s.counter[address - REG_COUNTER_0]);
        end else begin
          good = value == 0;
          expected = "0";
        end
    endcase
    if (!good)
      fail($sformatf("%s: register %h read %h, expected %s", what, address, value, expected));
  endfunction

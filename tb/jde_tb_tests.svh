  // test programs

  function automatic real test_watchdog_ns(string name);
    case (name)
      "workload": return 150000.0;
      "reset_min": return 120000.0;
      "resets": return 100000.0;
      default: return 80000.0;
    endcase
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "slow_rate": test_slow_rate();
      "cdr_step": test_cdr_step();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "bin_path": test_bin_path();
      "link": test_link();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_final();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // every event has taken effect, and the records have decided between the candidates; with the loop closed,
  // candidates whose phases differ by less than the TIE step give equal records and may stay
  task automatic wait_resolved(int limit = 3000);
    int waited = 0;
    wait_events();
    while (models.size() > 1 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (models.size() > 1)
      note($sformatf("%0d model candidates give equal records", models.size()));
  endtask

  // every register write and reset event has taken effect in every candidate
  task automatic wait_events(int limit = 3000);
    int waited = 0;
    while (pending_events() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (pending_events())
      fail($sformatf("model events still pending after %0d cycles", limit));
  endtask

  function automatic bit pending_events();
    foreach (models.candidate[index])
      if (models.candidate[index].s.pending.size() > 0)
        return 1;
    return 0;
  endfunction

  // no record left between the pins and the bins
  task automatic wait_drained(int limit = 3000);
    longint status;
    int waited = 0;
    while (!models.primary().drained() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (!models.primary().drained())
      fail("the model's bin path did not drain");
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_register(REG_STATUS, status);
      if (status[1])
        return;
    end
    fail("STATUS.BIN_PATH_IDLE did not rise");
  endtask

  // symbol clock on, from a boundary safely after the samples already made
  task automatic start_random(real period);
    signal.pattern.delete();
    signal.quiet = 0;
    signal.ui = period;
    if (!signal.random_on)
      signal.start_symbols(real'(signal.next_sample) + 140.0, period);
  endtask

  task automatic go_quiet();
    signal.pattern.delete();
    signal.quiet = 1;
  endtask

  // symbol boundaries half a period before the model's centres, for an open loop whose period divides a frame
  task automatic align_symbols(int period_samples, int pattern[$]);
    jde_model model = models.primary();
    real centre = real'(model.s.c0) / real'(SAMPLE_UNIT);
    longint frame = (signal.next_sample + 200) / FRAME_SAMPLES;
    signal.stop_symbols();
    signal.jitter = 0.0;
    signal.pattern = pattern;
    signal.quiet = 0;
    signal.start_symbols(real'(frame * FRAME_SAMPLES) + centre - period_samples / 2.0, real'(period_samples));
  endtask

  task automatic bring_up();
    #(20.3 * core_period);
    set_adc_reset(0);
    set_core_reset(0);
    #(0.6 * core_period);
    set_ctl_reset(0);
  endtask

  task automatic write_control(bit closed, bit freeze);
    write_register(REG_CONTROL, {freeze, closed});
  endtask

  task automatic clear_counters();
    for (int index = 0; index < N_COUNTERS; index++)
      write_register(REG_COUNTER_0 + index, 0);
  endtask

  // counters read back, and every record with bank 0 to 19 accounted for
  task automatic check_counters(output longint value[N_COUNTERS]);
    for (int index = 0; index < N_COUNTERS; index++)
      read_register(REG_COUNTER_0 + index, value[index]);
    if (value[COUNT_CROSSINGS] != value[COUNT_CLAMPED] + value[COUNT_FROZEN_DISCARD] + value[COUNT_QUEUE_FULL]
        + value[COUNT_SATURATED_DISCARD] + value[COUNT_BINNED])
      fail($sformatf("CROSSINGS %0d is not CLAMPED %0d + FROZEN_DISCARD %0d + QUEUE_FULL %0d + SATURATED_DISCARD %0d + BINNED %0d",
                     value[COUNT_CROSSINGS], value[COUNT_CLAMPED], value[COUNT_FROZEN_DISCARD], value[COUNT_QUEUE_FULL],
                     value[COUNT_SATURATED_DISCARD], value[COUNT_BINNED]));
  endtask

  // every bin through the link, each against the model
  task automatic read_all_bins(output longint total);
    int id[N_BANKS * N_BINS];
    total = 0;
    for (int bank = 0; bank < N_BANKS; bank++)
      for (int bin = 0; bin < N_BINS; bin++)
        id[bank * N_BINS + bin] = post(1, {4'(OP_READ_BIN), 2'b00, 5'(bank), 5'(bin)});
    link_drain();
    foreach (id[index])
      total += request_value[id[index]][45:28];
  endtask

  task automatic check_final();
    wait_cycles(30);
    link_drain();
    if (link_reset_pulses > 0)
      $display("link_reset pulses %0d, shortest %0d ctl_clk cycles", link_reset_pulses, shortest_link_reset);
    $display("responses checked %0d", responses_checked);
    if (nonempty_records == 0)
      fail("no record ever reached the tie pins");
  endtask

  // sustained 14.1 GBd random PAM4 with the loop closed
  task automatic test_workload();
    longint value[N_COUNTERS];
    longint total, status;
    longint first_frame, last_frame;
    int latency[N_LANES];
    int matched;
    int longest = 0;
    int shortest = 1000;
    int traffic_frames = 9000;
    int gain = 'h140D;

    // +gain and +jitter repeat the run with other loop gains or edge jitter
    signal.level = '{96.0, 352.0, 608.0, 864.0};
    signal.rise = 1.8;
    signal.jitter = 0.08;
    void'($value$plusargs("gain=%h", gain));
    void'($value$plusargs("jitter=%f", signal.jitter));
    start_random(64.0 / 14.1);
    bring_up();
    wait_resolved();

    // thresholds between the levels, loop closed
    go_quiet();
    wait_cycles(40);
    write_register(REG_THRESHOLD_0, 224);
    write_register(REG_THRESHOLD_0 + 1, 480);
    write_register(REG_THRESHOLD_0 + 2, 736);
    write_register(REG_CDR_GAIN, gain);
    write_control(1, 0);
    wait_events();
    start_random(64.0 / 14.1);
    wait_cycles(1200);
    measure_loop_step();
    wait_cycles(400);

    // measured run from cleared bins and counters
    go_quiet();
    wait_cycles(40);
    wait_drained();
    clear_bins();
    clear_counters();
    count_binnable = 1;
    first_frame = frame_driven;
    start_random(64.0 / 14.1);
    wait_cycles(600);
    for (int lane = 0; lane < N_LANES; lane++) begin
      int delay = lane_latency(lane, cycle - 1, 40, matched);
      longint frame = cycle - 1 - delay;
      if (delay < 0) begin
        fail($sformatf("lane %0d: no fixed delay matches its records to the model", lane));
        latency[lane] = 99;
      end else begin
        latency[lane] = $rtoi($ceil((record_time[(frame + delay) % 1024] - launch_time[frame % 1024]) / core_period - 0.001));
      end
      if (latency[lane] > longest)
        longest = latency[lane];
      if (latency[lane] < shortest)
        shortest = latency[lane];
    end
    $display("sample to tie latency per lane %p", latency);
    wait_cycles(traffic_frames - 600);
    go_quiet();
    last_frame = frame_driven;
    wait_cycles(40);
    wait_drained();
    wait_cycles(20);
    count_binnable = 0;

    // frozen readout
    write_control(1, 1);
    wait_events();
    read_register(REG_STATUS, status);
    rx_gap_percent = 0;
    tx_stall_percent = 0;
    read_all_bins(total);
    check_counters(value);
    run_neq(EXPECT_OK);
    if (value[COUNT_BINNED] != total)
      fail($sformatf("BINNED %0d but the bins hold %0d", value[COUNT_BINNED], total));

    $display("binnable records at the pins %0d, in the bins %0d, over %0d frames", binnable_at_pins, total, last_frame - first_frame);
    $display("counters %p", value);
    report_loop_error();
    $display("FIGURE dropped_crossings %0d", binnable_at_pins - total);
    $display("FIGURE binned_per_kcycle %0d", total * 1000 / (last_frame - first_frame));
    $display("FIGURE sample_to_tie_cycles %0d", longest);
    $display("FIGURE sample_to_tie_spread_cycles %0d", longest - shortest);
    if (binnable_at_pins != total)
      fail($sformatf("%0d binnable records at the pins did not reach a bin", binnable_at_pins - total));
  endtask

  // rms of the frame mean TIE, and the lag at which it is most anticorrelated (half a ringing period)
  task automatic report_loop_error();
    int size = frame_mean_tie.size();
    real mean = 0.0;
    real power = 0.0;
    real lowest = 1.0;
    int half_period = 0;
    foreach (frame_mean_tie[index])
      mean += frame_mean_tie[index] / size;
    foreach (frame_mean_tie[index])
      power += (frame_mean_tie[index] - mean) ** 2 / size;
    for (int lag = 1; lag <= 100; lag++) begin
      real product = 0.0;
      for (int index = 0; index + lag < size; index++)
        product += (frame_mean_tie[index] - mean) * (frame_mean_tie[index + lag] - mean);
      product = product / (size - lag) / power;
      if (product < lowest) begin
        lowest = product;
        half_period = lag;
      end
    end
    $display("frame mean TIE %0.2f LSB, rms %0.2f LSB, lowest autocorrelation %0.2f at %0d frames", mean, $sqrt(power),
             lowest, half_period);
  endtask

  // the loop's delay: a timing step at a known frame, then the first frame that differs
  // from a model whose loop ignores the phase-detector values from that frame on
  task automatic measure_loop_step();
    int waited = 0;
    wait_resolved();
    shadow_step_frame = frame_driven + 8;
    shadow_found_frame = -1;
    signal.step_at = real'(shadow_step_frame * FRAME_SAMPLES);
    signal.step_by = 1.0;
    shadow_armed = 1;
    while (shadow_found_frame < 0 && waited < 60) begin
      wait_cycles(1);
      waited++;
    end
    shadow_on = 0;
    if (shadow_found_frame < 0) begin
      fail("no frame showed the loop's correction of the timing step");
      return;
    end
    // the filter register holds frame n's sum at the end of its cycle 12, and frame m is sliced in its cycle 3,
    // so the correction reaches the lanes (m + 3) - (n + 12) cycles after the filter register is loaded
    $display("timing step in frame %0d, first corrected frame %0d", shadow_step_frame, shadow_found_frame);
    $display("FIGURE cdr_to_lanes_cycles %0d", (shadow_found_frame + 3) - (shadow_step_frame + 12));
  endtask

  // 2 GBd and 1 GBd, and edges in the first interval of every lane
  task automatic test_slow_rate();
    longint value[N_COUNTERS];
    int covered[N_LANES];
    signal.rise = 4.0;
    signal.jitter = 0.2;
    start_random(64.0 / 14.1);
    bring_up();
    wait_resolved();

    // 2 GBd, the period set in open loop and the loop closed while quiet
    go_quiet();
    wait_cycles(10);
    write_register(REG_CDR_PERIOD, 32 * SAMPLE_UNIT);
    write_register(REG_CDR_GAIN, 'h0F08);
    start_random(32.04);
    wait_resolved();
    go_quiet();
    wait_cycles(40);
    wait_drained();
    write_control(1, 0);
    clear_counters();
    wait_events();
    start_random(32.0);
    wait_cycles(900);

    // 1 GBd
    go_quiet();
    wait_cycles(80);
    write_control(0, 0);
    write_register(REG_CDR_PERIOD, 64 * SAMPLE_UNIT);
    write_register(REG_CDR_GAIN, 'h0D06);
    signal.rise = 8.0;
    start_random(64.08);
    wait_resolved();
    go_quiet();
    wait_cycles(80);
    write_control(1, 0);
    wait_events();
    start_random(64.0);
    wait_cycles(900);

    // open loop at 2 GBd, one fast edge a frame in the first interval of lane f mod 8
    go_quiet();
    wait_cycles(80);
    write_control(0, 0);
    write_register(REG_CDR_PERIOD, 32 * SAMPLE_UNIT);
    wait_events();
    signal.stop_symbols();
    signal.rise = 0.5;
    for (int lane = 0; lane < N_LANES; lane++)
      covered[lane] = 0;
    for (int edge_index = 0; edge_index < 240; edge_index++) begin
      longint frame = (signal.next_sample + 200) / FRAME_SAMPLES;
      int lane = edge_index % N_LANES;
      int level = random.below(4);
      real settled = signal.settled();
      if (signal.level[level] == settled)
        level = (level + 1 + random.below(3)) % 4;
      signal.add_edge(real'(frame * FRAME_SAMPLES + 8 * lane) - 0.5, signal.level[level]);
      first_interval_frame[frame % 1024] = frame;
      first_interval_lane[frame % 1024] = lane;
      wait_cycles(2);
    end
    wait_resolved();
    wait_cycles(60);
    for (int lane = 0; lane < N_LANES; lane++)
      $display("lane %0d: %0d classified records from the first interval", lane, first_interval_hits[lane]);
    for (int lane = 0; lane < N_LANES; lane++)
      if (first_interval_hits[lane] < 3)
        fail($sformatf("lane %0d: too few classified first-interval records to cover the case", lane));
    wait_drained();
    check_counters(value);
    $display("counters %p", value);
    if (value[COUNT_CLAMPED] == 0)
      fail("the slow rates gave no clamped record");
    freeze_and_check_neq();
  endtask

  // first-interval edges placed by the slow-rate test
  longint first_interval_frame [1024] = '{default: -1};
  int first_interval_lane [1024];
  int first_interval_hits [N_LANES];

  always @(negedge core_clk)
    if (started && cycle >= PIPELINE_CYCLES) begin
      longint frame;
      int lane;
      frame = cycle - PIPELINE_CYCLES;
      lane = first_interval_lane[frame % 1024];
      if (first_interval_frame[frame % 1024] == frame && tie[lane][19:15] < N_BANKS)
        first_interval_hits[lane]++;
    end

  task automatic freeze_and_check_neq();
    write_control(0, 1);
    wait_events();
    wait_drained();
    run_neq(EXPECT_OK);
    write_control(0, 0);
    wait_events();
  endtask

  // centres that cross the frame boundary while the period steps
  task automatic test_cdr_step();
    int near_boundary = 0;
    signal.rise = 1.2;
    signal.jitter = 0.05;
    start_random(64.0 / 14.0);
    bring_up();
    wait_resolved();

    // open loop at a period 13/65536 sample over 64/14, so the last centre of a frame creeps over sample 63
    go_quiet();
    wait_cycles(10);
    write_register(REG_CDR_PERIOD, 'h49249 + 13);
    start_random(64.0 / 14.0);
    wait_resolved();
    boundary_watch = 1;
    wait_cycles(1600);

    // closed loop, timing steps every 60 frames; the symbols run 100 ppm slow, so the locked centres keep
    // creeping over the frame boundary
    go_quiet();
    wait_cycles(40);
    write_register(REG_CDR_GAIN, 'h140D);
    write_control(1, 0);
    wait_events();
    start_random(64.0 / 14.0 * 1.0001);
    for (int step = 0; step < 24; step++) begin
      signal.step_at = real'((frame_driven + 8) * FRAME_SAMPLES);
      signal.step_by = (step % 2 == 0) ? 1.3 : -1.3;
      wait_cycles(60);
    end
    boundary_watch = 0;
    go_quiet();
    wait_cycles(40);
    $display("frames with a centre within 1/64 sample of the frame boundary: %0d, after a period change: %0d",
             boundary_frames, boundary_changed_frames);
    if (boundary_frames < 4 || boundary_changed_frames < 2)
      fail("too few centres near the frame boundary to cover the case");
    wait_drained();
    freeze_and_check_neq();
  endtask

  // centres near the frame boundary in the model's own nco
  bit boundary_watch = 0;
  int boundary_frames = 0;
  int boundary_changed_frames = 0;
  longint previous_period = 0;

  // a frame counts when every candidate that still agrees with the records has a centre there
  always @(negedge core_clk)
    if (started && boundary_watch) begin
      bit near;
      longint period, c0, last_centre;
      near = 1;
      foreach (models.candidate[index]) begin
        c0 = models.candidate[index].s.c0;
        last_centre = c0 + 64 * SAMPLE_UNIT - models.candidate[index].s.previous[0].period;
        near &= c0 < -SAMPLE_UNIT + SAMPLE_UNIT / 64 || last_centre > 63 * SAMPLE_UNIT - SAMPLE_UNIT / 64;
      end
      period = models.primary().s.previous[0].period;
      if (near) begin
        boundary_frames++;
        if (period != previous_period)
          boundary_changed_frames++;
      end
      previous_period = period;
    end

  // each reset alone in mid-traffic and mid-packet, and an access right after it
  task automatic test_resets();
    longint value;
    signal.rise = 1.5;
    signal.jitter = 0.05;
    start_random(8.0);
    bring_up();
    wait_resolved();
    start_random(8.0);
    rx_gap_percent = 30;
    tx_stall_percent = 30;

    for (int round = 0; round < 2; round++) begin
      // ctl reset: configuration kept
      write_register(REG_THRESHOLD_0, 250 + round, 1);
      wait_resolved();
      busy_link(12);
      wait_cycles(3 + random.below(6));
      #(random.uniform() * core_period);
      reset_pulse(0, 1, 0, 20.0 + random.below(20));
      access_after_reset();
      read_register(REG_THRESHOLD_0, value);
      if (value != 250 + round)
        fail($sformatf("THRESHOLD_0 %0d after a ctl reset, written %0d", value, 250 + round));
      wait_cycles(100);

      // adc reset: link and bins untouched, frames invalid meanwhile
      busy_link(12);
      wait_cycles(2 + random.below(6));
      #(random.uniform() * core_period);
      reset_pulse(0, 0, 1, 20.0 + random.below(30));
      access_after_reset();
      wait_resolved();
      wait_cycles(100);

      // adc reset held across a STATUS read
      set_adc_reset(1);
      wait_cycles(12);
      read_register(REG_STATUS, value);
      if (value[0])
        fail("STATUS.FRAMES_VALID is high while adc_rst_n is held low");
      set_adc_reset(0);
      wait_resolved();
      wait_cycles(20);

      // core reset: everything returns to reset values
      busy_link(12);
      wait_cycles(2 + random.below(6));
      #(random.uniform() * core_period);
      reset_pulse(1, 0, 0, 20.0 + random.below(30));
      access_after_reset();
      read_register(REG_THRESHOLD_0, value);
      if (value != 256)
        fail($sformatf("THRESHOLD_0 %0d after a core reset", value));
      for (int index = 0; index < N_COUNTERS; index++)
        read_register(REG_COUNTER_0 + index, value);
      wait_resolved();
      start_random(8.0);
      wait_cycles(150);
    end
    held_response_resets();
    lane_5_leading();
    go_quiet();
    wait_cycles(40);
    wait_drained();
    freeze_and_check_neq();
  endtask

  // an adc reset that falls between the adc_clk edges of lane 5 and the other lanes clears lane 5 alone for
  // one frame; at 2 GBd with the centres c0 and c0 + 32 in lanes 2 to 3 and 6 to 7, every frame takes lane 6
  // from the zeroed boundary sample to level 2 after a valid level-1 centre, so a threshold-1 crossing timed
  // in its interval 0 would give a classified record where lane 6 must stay empty; levels 1 and 2 give one
  // record an edge, so that no queue fills and the final NEQ values are still compared
  task automatic lane_5_leading();
    int pattern[$] = '{1, 2};
    int waited = 0;
    longint c0;

    // drift the centres by 1/16 sample a frame until c0 lies near 20 samples
    write_register(REG_CDR_PERIOD, 32 * SAMPLE_UNIT + SAMPLE_UNIT / 32);
    start_random(32.04);
    wait_resolved();
    while (waited < 800 && (models.primary().s.c0 < 18 * SAMPLE_UNIT || models.primary().s.c0 > 22 * SAMPLE_UNIT)) begin
      wait_cycles(1);
      waited++;
    end
    write_register(REG_CDR_PERIOD, 32 * SAMPLE_UNIT);
    wait_resolved();
    c0 = models.primary().s.c0;
    if (c0 < 16 * SAMPLE_UNIT || c0 > 30 * SAMPLE_UNIT) begin
      fail($sformatf("c0 is %0.2f samples, so lane 5 may hold a centre", real'(c0) / real'(SAMPLE_UNIT)));
      return;
    end

    align_symbols(32, pattern);
    wait_cycles(20);
    @(posedge adc_clk);
    #(lane_5_lag / 2);
    set_adc_reset(1);
    #(20.0);
    set_adc_reset(0);
    wait_resolved();
    wait_cycles(60);
  endtask

  // a response word held at link_tx through a ctl reset or a core reset alone, at twelve phases of ctl_clk
  task automatic held_response_resets();
    int phases = 12;
    int caught[2] = '{0, 0};
    for (int which = 0; which < 2; which++)
      for (int phase = 0; phase < phases; phase++) begin
        int waited = 0;
        longint pulses = link_reset_pulses;
        longint withdrawn = withdrawn_words;
        link_drain();
        hold_responses = 1;
        void'(post(1, {4'(OP_READ_REG), 12'(REG_ID)}));
        while (!link_tx_valid && waited < 100) begin
          @(negedge ctl_clk);
          waited++;
        end
        if (!link_tx_valid) begin
          fail("no response word was presented on link_tx");
          hold_responses = 0;
          return;
        end
        if (link_tx_data !== {4'(OP_READ_REG), 12'(REG_ID)})
          fail($sformatf("first response word %h, expected %h", link_tx_data, {4'(OP_READ_REG), 12'(REG_ID)}));

        repeat (1 + random.below(41))
          @(posedge ctl_clk);
        #((phase + 0.5) * ctl_period / phases);
        reset_pulse(which == 1, which == 0, 0, 16.0 + 4.0 * random.uniform());

        waited = 0;
        while (link_reset_pulses == pulses && waited < 10) begin
          @(negedge ctl_clk);
          waited++;
        end
        hold_responses = 0;
        access_after_reset();
        if (which == 1)
          wait_resolved();
        if (withdrawn_words > withdrawn)
          caught[which]++;
      end
    $display("held response word withdrawn without link_reset after %0d of %0d ctl resets and %0d of %0d core resets",
             caught[0], phases, caught[1], phases);
  endtask

  // a mix of requests that keeps both link directions busy
  task automatic busy_link(int count);
    for (int index = 0; index < count; index++)
      case (random.below(5))
        0: void'(post(1, {4'(OP_READ_REG), 12'(REG_ID)}));
        1: void'(post(1, {4'(OP_READ_REG), 12'(REG_THRESHOLD_0 + random.below(3))}));
        2: void'(post(1, {4'(OP_READ_BIN), 2'b00, 5'(random.below(N_BANKS)), 5'(random.below(N_BINS))}));
        3: void'(post(1, {4'(OP_READ_REG), 12'(REG_CDR_GAIN)}));
        default: begin
          logic [31:0] gain = {19'd0, 5'(random.below(32)), 3'd0, 5'(random.below(32))};
          void'(post(3, {4'(OP_WRITE_REG), 12'(REG_CDR_GAIN)}, gain[31:16], gain[15:0], 0, EXPECT_OK, 0));
        end
      endcase
  endtask

  // resets asserted together at an arbitrary time and released after length_ns
  task automatic reset_pulse(bit core, bit ctl, bit adc, real length_ns);
    if (core)
      set_core_reset(1);
    if (ctl)
      set_ctl_reset(1);
    if (adc)
      set_adc_reset(1);
    #(length_ns);
    if (adc)
      set_adc_reset(0);
    if (core)
      set_core_reset(0);
    if (ctl)
      set_ctl_reset(0);
  endtask

  // a request waiting at the pins when the reset ends, taken in the first cycle the link allows
  task automatic access_after_reset();
    int id = post(1, {4'(OP_READ_REG), 12'(REG_ID)});
    wait_request(id);
    if (request_status[id] != REQUEST_DONE)
      fail("the first request after a reset was not answered");
    link_drain();
  endtask

  // minimum-length resets from a random state, alone, together and in each cycle of a link transfer
  task automatic test_reset_min();
    longint value;
    signal.rise = 1.5;
    signal.jitter = 0.05;
    start_random(8.0);
    #(16.0 * core_period);
    set_adc_reset(0);
    set_core_reset(0);
    set_ctl_reset(0);
    access_after_reset();
    check_reset_values();
    wait_resolved();
    start_random(8.0);

    // each alone, then all together, in mid-traffic
    rx_gap_percent = 20;
    tx_stall_percent = 20;
    for (int which = 0; which < 4; which++) begin
      busy_link(6);
      wait_cycles(5 + random.below(10));
      #(random.uniform() * core_period);
      reset_pulse(which == 0 || which == 3, which == 1 || which == 3, which == 2 || which == 3, 16.0);
      access_after_reset();
      if (which == 0 || which == 3)
        check_reset_values();
      wait_resolved();
      start_random(8.0);
      wait_cycles(60);
    end

    // a ctl reset and a core reset at each ctl_clk cycle of a request's crossing into the core and back
    for (int offset = 0; offset < 8; offset++) begin
      for (int which = 0; which < 2; which++) begin
        int id;
        link_drain();
        @(posedge ctl_clk);
        id = post(3, {4'(OP_WRITE_REG), 12'(REG_CDR_GAIN)}, 16'h0000, 16'(16'h0A00 + offset), 0, EXPECT_OK, 0);
        while (send_queue.size() > 0)
          @(posedge ctl_clk);
        repeat (offset)
          @(posedge ctl_clk);
        #(0.3 + ctl_period / 4);
        reset_pulse(which == 1, which == 0, 0, 16.0);
        access_after_reset();
        read_register(REG_CDR_GAIN, value);
        if (which == 1) begin
          check_reset_values();
          wait_resolved();
          start_random(8.0);
        end
        wait_cycles(10);
      end
    end
    go_quiet();
    wait_cycles(40);
    wait_drained();
    freeze_and_check_neq();
  endtask

  // registers and counters as a core reset leaves them
  task automatic check_reset_values();
    longint value;
    for (int address = REG_ID; address <= REG_CDR_GAIN; address++)
      if (address != REG_STATUS)
        read_register(address, value);
    for (int index = 0; index < N_COUNTERS; index++)
      read_register(REG_COUNTER_0 + index, value);
  endtask

  // directed cases of the bin path
  task automatic test_bin_path();
    longint value[N_COUNTERS];
    longint full_before;
    longint empty_before;
    longint word;
    int pattern[$];
    signal.rise = 1.0;
    signal.jitter = 0.05;
    start_random(64.0 / 14.1);
    bring_up();
    wait_resolved();

    // open loop at exactly 8 samples, symbols half a period from the centres
    go_quiet();
    wait_cycles(10);
    write_register(REG_CDR_PERIOD, 8 * SAMPLE_UNIT);
    start_random(8.0);
    wait_resolved();
    wait_cycles(100);
    go_quiet();
    wait_cycles(40);
    wait_drained();
    clear_counters();

    // a record for bank 0 in two lanes of one frame, with no other record for it
    pattern = '{0, 1, 0, 0, 1, 0, 0, 0};
    align_symbols(8, pattern);
    wait_cycles(6);
    go_quiet();
    wait_cycles(60);

    // one bin updated in successive cycles
    pattern = '{0, 0, 0, 1};
    align_symbols(8, pattern);
    wait_cycles(30);
    go_quiet();
    wait_cycles(60);
    wait_drained();
    check_counters(value);

    ringing_pairs();

    // saturation of a bin preset while frozen
    write_control(0, 1);
    wait_events();
    wait_drained();
    for (int bank = 0; bank < 2; bank++)
      for (int bin = 0; bin < N_BINS; bin++)
        if (models.primary().s.bin_count[bank == 0 ? 0 : 6][bin] > 0)
          write_bin(bank == 0 ? 0 : 6, bin, COUNT_MAX - 3, -1000 + bin);
    write_control(0, 0);
    wait_events();
    align_symbols(8, pattern);
    wait_cycles(12);
    go_quiet();
    wait_cycles(60);
    wait_drained();
    check_counters(value);
    if (value[COUNT_SATURATED_DISCARD] == 0)
      fail("no update reached a saturated bin");

    // crossings beyond the TIE range at 2 GBd, an unclassified glitch and an overflow of the timers
    write_register(REG_CDR_PERIOD, 32 * SAMPLE_UNIT);
    start_random(32.04);
    wait_resolved();
    go_quiet();
    wait_cycles(20);
    signal.stop_symbols();
    signal.rise = 0.5;
    for (int index = 0; index < 12; index++) begin
      longint frame = (signal.next_sample + 200) / FRAME_SAMPLES;
      real base = real'(frame * FRAME_SAMPLES) + real'(models.primary().s.c0) / real'(SAMPLE_UNIT);
      real low = signal.level[0];
      real high = signal.level[3];
      case (index % 3)
        // edge 10.5 samples early, beyond the TIE range
        0: begin
          signal.add_edge(base - 16.0 - 10.5, signal.settled() == low ? high : low);
        end
        // a pulse over one threshold between two centres, so both symbols are equal
        1: begin
          real start = base + 8.0;
          real level = signal.settled();
          signal.add_edge(start, level == low ? signal.level[1] : signal.level[2]);
          signal.add_edge(start + 2.0, level);
        end
        // three full swings in one lane window
        default: begin
          real start = base + 40.0 - real'((int'(base) + 40) % 8) + 0.25;
          real level = signal.settled();
          signal.add_edge(start + 0.5, level == low ? high : low);
          signal.add_edge(start + 2.8, level);
          signal.add_edge(start + 5.1, level == low ? high : low);
        end
      endcase
      wait_cycles(3);
    end
    wait_cycles(60);
    wait_drained();
    check_counters(value);
    $display("counters %p", value);
    if (value[COUNT_CLAMPED] == 0 || value[COUNT_UNCLASSIFIED] == 0 || value[COUNT_TIMER_OVERFLOW] == 0)
      fail("the directed crossings gave no clamped, unclassified or timer-overflow count");

    // full queues: alternate symbols at 8 samples put a bank-0 record in every even lane and a bank-6 record in every odd
    // one, and every fourth frame lane 4 falls from level 3 instead
    write_register(REG_CDR_PERIOD, 8 * SAMPLE_UNIT);
    signal.rise = 1.0;
    start_random(8.0);
    wait_resolved();
    go_quiet();
    wait_cycles(40);
    wait_drained();
    clear_counters();
    pattern.delete();
    for (int index = 0; index < 32; index++)
      pattern.push_back(index % 2);
    fall_in_lane_4(pattern);
    empty_before = models.primary().s.empty_grants[4][14];
    foreach (models.candidate[index])
      models.candidate[index].s.exact_drops = 1;
    align_symbols(8, pattern);
    wait_cycles(400);
    go_quiet();
    wait_cycles(60);
    wait_drained();
    check_counters(value);
    $display("counters %p", value);
    $display("grants of bank 14 to lane 4 that found no record: %0d", models.primary().s.empty_grants[4][14] - empty_before);
    if (value[COUNT_QUEUE_FULL] == 0)
      fail("the flood did not fill a queue");
    if (models.primary().s.empty_grants[4][14] == empty_before)
      fail("no grant of bank 14 to lane 4 found the bank's list empty");
    freeze_and_check_neq();

    // full swings between levels 0 and 3 give each lane three records a frame for banks 3 to 5 or 14 to 16,
    // so records that were requested while staged are then discarded, in both phases of the pattern
    for (int phase = 0; phase < 2; phase++) begin
      clear_bins();
      pattern = (phase == 0) ? '{0, 3} : '{3, 0};
      align_symbols(8, pattern);
      signal.jitter = 0.25;
      wait_cycles(200);
      go_quiet();
      wait_cycles(60);
      wait_drained();
      check_counters(value);
      $display("counters %p", value);
      freeze_and_check_neq();
    end

    // random symbols at 16 GBd load every bank at its full rate, so queues fill in every lane, and the
    // jittered edges give each record its own TIE, so the NEQ sums show which records were dropped
    clear_bins();
    clear_counters();
    write_register(REG_CDR_PERIOD, 4 * SAMPLE_UNIT);
    pattern.delete();
    align_symbols(4, pattern);
    signal.jitter = 0.25;
    wait_cycles(1000);
    go_quiet();
    wait_cycles(60);
    wait_drained();
    check_counters(value);
    $display("counters %p", value);
    if (value[COUNT_QUEUE_FULL] == 0)
      fail("the random overload did not fill a queue");
    $display("grants that took a record written at their own grant edge: %0d", models.primary().s.late_pops);
    if (models.primary().s.late_pops == 0)
      fail("no grant made for a discarded record took the next record of its bank");
    freeze_and_check_neq();

    // a bin clear in the same overload drops records while it holds the grants, so the NEQ sums show the
    // cycles in which the grants stopped and resumed
    full_before = value[COUNT_QUEUE_FULL];
    align_symbols(4, pattern);
    signal.jitter = 0.25;
    wait_cycles(50);
    clear_bins();
    wait_cycles(40);
    go_quiet();
    wait_cycles(60);
    wait_drained();
    check_counters(value);
    $display("counters %p", value);
    if (value[COUNT_QUEUE_FULL] == full_before)
      fail("no record was dropped in the overload around the clear");
    freeze_and_check_neq();
    if (models.primary().s.bins_uncertain)
      fail("the bins after the clear in the overload were not compared");
    requests_against_traffic();
  endtask

  // in the last frame of the 32 symbols, lane 4 falls from level 3 to 0 and gets records for banks 16, 15 and 14
  // in that order. in a full queue the bank-14 record is requested while staged and then dropped, and its grant
  // must pop nothing from the bank's empty list
  task automatic fall_in_lane_4(ref int pattern[$]);
    real centre = real'(models.primary().s.c0) / real'(SAMPLE_UNIT);
    int fall = -1;
    for (int index = 1; index < 8; index++) begin
      real boundary = centre - 4.0 + 8.0 * index;
      if (boundary >= 32.0 && boundary <= 38.0)
        fall = index;
    end
    if (fall < 0) begin
      fail($sformatf("centre %0.2f leaves no symbol boundary clear inside lane 4", centre));
      return;
    end
    pattern[24 + fall - 1] = 3;
    pattern[24 + fall] = 0;
  endtask

  // an edge that rings back across its first threshold between two centres gives two records of one bank
  // around an unclassified one, so that the first two staged entries of the lane share a bank; the edges
  // step through levels 0, 1, 0, 3 and 0, ringing at threshold 0 except on the fall from 3, which rings at
  // threshold 2, so the pairs fall in banks 0, 6, 3 and 16; they come one to three frames apart at random
  // places, so that earlier pairs still fill some columns when the next pair is ranked and every pair has
  // its own TIE values; lane 0 is used because the lane's own mutant check mutates that instance alone
  task automatic ringing_pairs();
    int lane = 0;
    int from_level[4] = '{0, 1, 0, 3};
    int ring_level[4] = '{1, 0, 1, 2};
    int to_level[4] = '{1, 0, 3, 0};
    int banks[4] = '{0, 6, 3, 16};
    signal.stop_symbols();
    signal.rise = 0.5;
    if (signal.settled() != signal.level[0]) begin
      signal.add_edge(real'(signal.next_sample + 200), signal.level[0]);
      wait_cycles(12);
    end
    for (int index = 0; index < 32; index++) begin
      int kind = index % 4;
      int span = (to_level[kind] == ring_level[kind]) ? 3 : 4;
      longint frame = (signal.next_sample + 200) / FRAME_SAMPLES;
      real base = real'(frame * FRAME_SAMPLES) + real'(models.primary().s.c0) / real'(SAMPLE_UNIT);
      longint starts[$];
      longint start;

      // first samples after a centre from which every crossing stays inside the lane
      for (int centre = 0; centre < 8; centre++)
        for (int offset = 0; offset <= 8 - span; offset++) begin
          longint sample = longint'($ceil(base + 8.0 * centre)) + offset;
          if (sample - frame * FRAME_SAMPLES >= 8 * lane - 1 && sample - frame * FRAME_SAMPLES <= 8 * lane + 7 - span)
            starts.push_back(sample);
        end
      if (starts.size() == 0) begin
        fail("no place for the ringing edge in the lane");
        break;
      end
      start = starts[random.below(starts.size())];
      signal.add_edge(real'(start) + 0.5, signal.level[ring_level[kind]]);
      signal.add_edge(real'(start) + 1.5, signal.level[from_level[kind]]);
      signal.add_edge(real'(start) + 2.5, signal.level[ring_level[kind]]);
      if (span == 4)
        signal.add_edge(real'(start) + 3.5, signal.level[to_level[kind]]);
      wait_cycles(1 + random.below(3));
    end
    wait_cycles(60);
    wait_drained();

    // the four banks read back against the model
    for (int bin = 0; bin < N_BINS; bin++)
      foreach (banks[kind])
        void'(post(1, {4'(OP_READ_BIN), 2'b00, 5'(banks[kind]), 5'(bin)}));
    link_drain();
    signal.rise = 1.0;
  endtask

  // thresholds, counter clears, a bin clear and FREEZE while records flow, at 3.2 GBd so that no queue fills
  // while the clear holds the grants; each case ends frozen and idle, where the NEQ values leave only the
  // candidates whose bins agree with the design
  task automatic requests_against_traffic();
    longint value;
    longint counted[N_COUNTERS];
    write_register(REG_CDR_PERIOD, 20 * SAMPLE_UNIT);
    signal.rise = 1.5;
    start_random(20.0);
    wait_resolved();
    wait_cycles(80);

    // configuration write between frames in flight
    write_register(REG_THRESHOLD_0 + 1, 470);
    write_register(REG_THRESHOLD_0, 200);
    wait_resolved();
    write_register(REG_THRESHOLD_0 + 1, 512);
    write_register(REG_THRESHOLD_0, 256);
    wait_resolved();

    // counter clear during traffic, read back while crossings still arrive
    for (int index = 0; index < N_COUNTERS; index++)
      read_register(REG_COUNTER_0 + index, counted[index]);
    clear_counters();
    wait_cycles(40);
    for (int index = 0; index < N_COUNTERS; index++)
      read_register(REG_COUNTER_0 + index, value);
    read_register(REG_COUNTER_0 + COUNT_CROSSINGS, value);
    if (value >= counted[COUNT_CROSSINGS])
      fail($sformatf("CROSSINGS reads %0d after its clear, %0d before it", value, counted[COUNT_CROSSINGS]));

    // bin clear during traffic
    clear_bins();
    wait_cycles(150);
    settle_frozen();

    // FREEZE set during traffic, then cleared during traffic
    start_random(20.0);
    wait_cycles(120);
    write_control(0, 1);
    wait_cycles(100);
    settle_frozen();
    start_random(20.0);
    wait_cycles(60);
    write_control(0, 0);
    wait_cycles(100);
    settle_frozen();
    if (models.primary().s.bins_uncertain)
      fail("a queue overflowed, so the bins after the clear and FREEZE cases were not compared");
  endtask

  // traffic stopped and drained, then frozen, NEQ values and counters compared, and FREEZE released
  task automatic settle_frozen();
    longint value;
    go_quiet();
    wait_cycles(40);
    wait_drained();
    write_control(0, 1);
    wait_events();
    run_neq(EXPECT_OK);
    for (int index = 0; index < N_COUNTERS; index++)
      read_register(REG_COUNTER_0 + index, value);
    $display("%0d model candidates after the NEQ values", models.size());
    write_control(0, 0);
    wait_events();
  endtask

  // registers, every opcode, errors, bin reads against traffic, both directions stalled at random
  task automatic test_link();
    longint value;
    signal.rise = 1.5;
    signal.jitter = 0.05;
    start_random(8.0);
    bring_up();
    wait_resolved();
    start_random(8.0);
    rx_gap_percent = 35;
    tx_stall_percent = 45;

    // registers written while frames run; thresholds and the loop left as they are
    for (int round = 0; round < 3; round++) begin
      write_register(REG_CDR_GAIN, {19'd0, 5'(random.below(32)), 3'd0, 5'(random.below(32))});
      read_register(REG_CDR_GAIN, value);
      write_register(REG_CDR_PERIOD, 'h048000 + random.below(4096));
      read_register(REG_CDR_PERIOD, value);
      wait_resolved();
    end
    write_register(REG_CDR_PERIOD, PERIOD_RESET);
    wait_resolved();
    start_random(8.0);
    write_register(REG_ID, 'h12345678);
    write_register(REG_STATUS, 'hFFFFFFFF);
    write_register(REG_CDR_PERIOD_NOW, 'h1);
    for (int address = 0; address < 'h20; address++)
      void'(post(1, {4'(OP_READ_REG), 12'(address)}));
    void'(post(1, {4'(OP_READ_REG), 12'hFFF}));
    void'(post(3, {4'(OP_WRITE_REG), 12'h0A5}, 16'hDEAD, 16'hBEEF));
    void'(post(1, {4'(OP_READ_REG), 12'h0A5}));
    link_drain();

    // unknown opcodes, one word each, and the errors of NEQ and WRITE_BIN while not frozen
    void'(post(1, {4'h0, 12'h123}, 0, 0, 0, EXPECT_UNKNOWN));
    for (int opcode = 7; opcode < 16; opcode++)
      void'(post(1, {4'(opcode), 12'(random.below(4096))}, 0, 0, 0, EXPECT_UNKNOWN));
    void'(post(1, {4'(OP_NEQ), 12'h000}, 0, 0, 0, EXPECT_ERROR));
    void'(post(4, {4'(OP_WRITE_BIN), 2'b00, 5'd3, 5'd4}, 16'h0000, 16'h0010, 16'h0000, EXPECT_ERROR));
    void'(post(1, {4'(OP_READ_REG), 12'(REG_ID)}));
    link_drain();

    // bin reads against updates, both directions busy
    for (int round = 0; round < 200; round++)
      void'(post(1, {4'(OP_READ_BIN), 2'(random.below(4)), 5'(random.below(N_BANKS)), 5'(random.below(N_BINS))}));
    // banks 20 to 31 do not exist and are refused with the error word
    for (int round = 0; round < 20; round++)
      void'(post(1, {4'(OP_READ_BIN), 2'b00, 5'(N_BANKS + random.below(12)), 5'(random.below(N_BINS))}, 0, 0, 0, EXPECT_ERROR));
    busy_link(40);
    link_drain();

    // counters read while frames run
    for (int index = 0; index < N_COUNTERS; index++)
      read_register(REG_COUNTER_0 + index, value);

    // clear, freeze, WRITE_BIN and NEQ
    go_quiet();
    wait_cycles(40);
    wait_drained();
    clear_bins();
    clear_counters();
    start_random(8.0);
    wait_cycles(800);
    go_quiet();
    wait_cycles(40);
    wait_drained();
    write_control(0, 1);
    wait_events();
    for (int index = 0; index < 16; index++)
      write_bin(random.below(N_BANKS), random.below(N_BINS), random.below(1 << 18), random.below(1 << 28) - (1 << 27));
    write_bin(N_BANKS + 3, 5, 77, 77);
    write_bin(2, 9, COUNT_MAX, -(1 << 27));
    for (int index = 0; index < 40; index++)
      void'(post(1, {4'(OP_READ_BIN), 2'b00, 5'(random.below(N_BANKS)), 5'(random.below(N_BINS))}));
    read_bin(2, 9, value);
    run_neq(EXPECT_OK);
    write_control(0, 0);
    wait_events();
    start_random(8.0);
    wait_cycles(300);
    void'(post(4, {4'(OP_WRITE_BIN), 2'b00, 5'd1, 5'd1}, 16'h0000, 16'h0010, 16'h0000, EXPECT_ERROR));
    void'(post(1, {4'(OP_NEQ), 12'h000}, 0, 0, 0, EXPECT_ERROR));
    link_drain();
    go_quiet();
    wait_cycles(40);
    wait_drained();
    freeze_and_check_neq();
  endtask

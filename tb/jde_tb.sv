`timescale 1ns/1ps

module jde_tb;

  import jde_pkg::*;
  import jde_model_pkg::*;
  import jde_signal_pkg::*;

  localparam int PIPELINE_CYCLES = 10;
  localparam int RESET_EMPTY_CYCLES = 16;

  // clocks
  real core_period = 1.0;
  real ctl_period = 4.0;
  real ctl_offset = 0.37;
  logic core_clk = 0;
  logic adc_clk = 0;
  logic ctl_clk = 0;
  logic scan_clk = 0;

  // lane 5's adc_clk lags the others by 100 ps, inside the phase range of the forwarded clocks, so that an
  // adc reset falling between the edges reaches lane 5 one frame before the others
  real lane_5_lag = 0.1;
  real adc_rise_time = 0.0;
  logic adc_clk_5 = 0;
  logic [79:0] lane_5_next = '0;
  logic [79:0] lane_5_data = '0;

  // pins
  logic core_rst_n = 0;
  logic ctl_rst_n = 0;
  logic adc_rst_n = 0;
  logic [79:0] adc_data [N_LANES];
  wire [RECORD_BITS*N_TIMERS-1:0] tie [N_LANES];
  logic [15:0] link_rx_data = 0;
  logic link_rx_valid = 0;
  wire link_rx_ready;
  wire [15:0] link_tx_data;
  wire link_tx_valid;
  logic link_tx_ready = 0;
  wire link_reset;
  wire [15:0] scan_out;

  jde_top dut (
    .core_clk (core_clk),
    .ctl_clk (ctl_clk),
    .scan_clk (scan_clk),
    .adc_clk_0 (adc_clk),
    .adc_clk_1 (adc_clk),
    .adc_clk_2 (adc_clk),
    .adc_clk_3 (adc_clk),
    .adc_clk_4 (adc_clk),
    .adc_clk_5 (adc_clk_5),
    .adc_clk_6 (adc_clk),
    .adc_clk_7 (adc_clk),
    .adc_data_0 (adc_data[0]),
    .adc_data_1 (adc_data[1]),
    .adc_data_2 (adc_data[2]),
    .adc_data_3 (adc_data[3]),
    .adc_data_4 (adc_data[4]),
    .adc_data_5 (lane_5_data),
    .adc_data_6 (adc_data[6]),
    .adc_data_7 (adc_data[7]),
    .tie_0 (tie[0]),
    .tie_1 (tie[1]),
    .tie_2 (tie[2]),
    .tie_3 (tie[3]),
    .tie_4 (tie[4]),
    .tie_5 (tie[5]),
    .tie_6 (tie[6]),
    .tie_7 (tie[7]),
    .link_rx_data (link_rx_data),
    .link_rx_valid (link_rx_valid),
    .link_rx_ready (link_rx_ready),
    .link_tx_data (link_tx_data),
    .link_tx_valid (link_tx_valid),
    .link_tx_ready (link_tx_ready),
    .link_reset (link_reset),
    .core_rst_n (core_rst_n),
    .ctl_rst_n (ctl_rst_n),
    .adc_rst_n (adc_rst_n),
    .test_mode (1'b0),
    .scan_en (1'b0),
    .scan_in (16'h0000),
    .scan_out (scan_out)
  );

  // run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit started = 0;
  longint cycle = -1;
  longint adc_edge = -1;
  longint frame_driven = -1;
  longint checked_frames = 0;
  longint nonempty_records = 0;
  real watchdog_ns = 200000.0;
  jde_model_set models;
  jde_signal signal;
  jde_random random;

  // per-frame times and the records at the pins, for the latency measurement
  real launch_time [1024];
  real record_time [1024];
  record_t observed_ring [1024][N_LANES][N_TIMERS];

  // binnable records seen at the pins, and each frame's mean TIE for the loop's phase error
  bit count_binnable = 0;
  longint binnable_at_pins = 0;
  real frame_mean_tie[$];

  // core reset bookkeeping
  longint core_release_cycle = 0;
  longint adc_release_edge = 0;
  bit core_in_reset = 1;
  bit adc_in_reset = 1;

  // loop step measurement against a model whose loop ignores the step
  jde_model shadow;
  bit shadow_on = 0;
  bit shadow_armed = 0;
  longint shadow_step_frame = 0;
  longint shadow_found_frame = -1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 8)
      $display("error: %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("note: cycle %0d: %s", cycle, message);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #(1.25 * core_period);
    forever begin
      adc_clk = 1;
      adc_rise_time = $realtime;
      #(core_period / 2);
      adc_clk = 0;
      #(core_period / 2);
    end
  end

  initial begin
    void'($value$plusargs("ctl_ns=%f", ctl_period));
    #(ctl_offset);
    forever begin
      ctl_clk = 1;
      #(ctl_period / 2);
      ctl_clk = 0;
      #(ctl_period / 2);
    end
  end

  initial begin
    #(1.25 * core_period + lane_5_lag);
    forever begin
      adc_clk_5 = 1;
      #(core_period / 2);
      adc_clk_5 = 0;
      #(core_period / 2);
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // frames to the adc pins, and the same frames to the model
  task automatic drive_frame();
    int samples[FRAME_SAMPLES];
    signal.frame(samples);
    for (int lane = 0; lane < N_LANES; lane++)
      for (int i = 0; i < SAMPLES_PER_LANE; i++)
        if (lane == 5)
          lane_5_next[10*i +: 10] = 10'(samples[8 * lane + i]);
        else
          adc_data[lane][10*i +: 10] <= 10'(samples[8 * lane + i]);
    frame_driven++;
    launch_time[frame_driven % 1024] = $realtime;
    if (shadow_armed && frame_driven == shadow_step_frame) begin
      if (models.size() != 1)
        fail("the loop step needs one model candidate");
      shadow = models.primary().clone();
      shadow.s.pd_ignored_from = shadow_step_frame;
      shadow_on = 1;
      shadow_armed = 0;
    end
    models.step(samples);
    if (shadow_on)
      shadow.step(samples);
  endtask

  always @(posedge adc_clk) begin
    adc_edge <= adc_edge + 1;
    if (started)
      drive_frame();
  end

  always @(posedge adc_clk_5)
    lane_5_data <= lane_5_next;

  // records at the tie pins against the model
  always @(negedge core_clk) begin
    longint frame;
    record_t observed[N_LANES][N_TIMERS];
    bit flexible_nonempty;
    frame = cycle - PIPELINE_CYCLES;
    if (started && frame >= 0) begin
      for (int lane = 0; lane < N_LANES; lane++)
        for (int r = 0; r < N_TIMERS; r++) begin
          observed[lane][r] = tie[lane][20*r +: 20];
          observed_ring[cycle % 1024][lane][r] = observed[lane][r];
          if (observed[lane][r] != RECORD_EMPTY)
            nonempty_records++;
          // at 14.1 GBd the TIE stays within half a period, so a record at the clamp values is counted as clamped
          if (count_binnable && observed[lane][r][19:15] < N_BANKS && $signed(observed[lane][r][14:5]) > TIE_MIN
              && $signed(observed[lane][r][14:5]) < TIE_MAX)
            binnable_at_pins++;
        end
      if (count_binnable) begin
        int classified, tie_sum;
        classified = 0;
        tie_sum = 0;
        for (int lane = 0; lane < N_LANES; lane++)
          for (int r = 0; r < N_TIMERS; r++)
            if (observed[lane][r][19:15] < N_BANKS) begin
              classified++;
              tie_sum += $signed(observed[lane][r][14:5]);
            end
        if (classified > 0)
          frame_mean_tie.push_back(real'(tie_sum) / classified);
      end
      record_time[cycle % 1024] = $realtime - core_period / 2;
      if (!models.check_frame(frame, observed, flexible_nonempty)) begin
        fail($sformatf("record mismatch, %s", models.mismatch));
        finish_run();
      end
      checked_frames++;
      if (shadow_on && shadow_found_frame < 0 && frame >= shadow_step_frame)
        check_shadow(frame, observed);
    end
  end

  task automatic check_shadow(longint frame, record_t observed[N_LANES][N_TIMERS]);
    record_t expected[N_LANES][N_TIMERS];
    bit flexible;
    if (!shadow.prediction(frame, expected, flexible))
      return;
    if (observed != expected)
      shadow_found_frame = frame;
  endtask

  // lane latency: the delay at which each lane's records match the model's frames
  function automatic int lane_latency(int lane, longint last_cycle, int span, output int matched);
    jde_model model = models.primary();
    matched = 0;
    for (int delay = 4; delay <= 20; delay++) begin
      int hits = 0;
      bit agree = 1;
      for (longint at = last_cycle - span; at <= last_cycle; at++) begin
        record_t expected[N_LANES][N_TIMERS];
        bit flexible, nonempty = 0;
        if (!model.prediction(at - delay, expected, flexible)) begin
          agree = 0;
          break;
        end
        for (int r = 0; r < N_TIMERS; r++) begin
          agree &= observed_ring[at % 1024][lane][r] == expected[lane][r];
          nonempty |= expected[lane][r] != RECORD_EMPTY;
        end
        if (nonempty)
          hits++;
      end
      if (agree && hits >= 8) begin
        matched = hits;
        return delay;
      end
    end
    return -1;
  endfunction

  `include "jde_tb_link.svh"

  // reset pins and the frames they touch
  task automatic set_core_reset(bit asserted);
    longint edge_index = cycle + 1;
    core_rst_n = !asserted;
    if (asserted) begin
      core_in_reset = 1;
      last_core_reset_time = $realtime;
      if (link_reset_due < 0 && !link_reset)
        link_reset_due = ctl_edges + 6;
      models.mark_flexible(edge_index - PIPELINE_CYCLES, edge_index + RESET_EMPTY_CYCLES - PIPELINE_CYCLES);
      models.add_event(EVENT_CORE_RESET, 0, 0, edge_index + RESET_EMPTY_CYCLES - PIPELINE_CYCLES,
                       edge_index + RESET_EMPTY_CYCLES - PIPELINE_CYCLES);
      reset_register_shadow();
    end else begin
      core_in_reset = 0;
      core_release_cycle = edge_index;
      models.add_event(EVENT_NCO_RUN, 0, 0, edge_index - 3, edge_index + 5);
      if (!adc_in_reset)
        add_top_valid();
    end
  endtask

  task automatic set_adc_reset(bit asserted);
    longint edge_index = adc_edge + 1;
    bit lane_5_first = $realtime - adc_rise_time < lane_5_lag;
    adc_rst_n = !asserted;
    if (asserted && lane_5_first) begin
      adc_in_reset = 1;
      models.add_event(EVENT_ADC_INVALID, 0, 1 << 5, edge_index - 1, edge_index + 3);
    end else if (asserted) begin
      adc_in_reset = 1;
      models.add_event(EVENT_ADC_INVALID, 0, 0, edge_index, edge_index + 4);
    end else begin
      adc_in_reset = 0;
      adc_release_edge = edge_index;
      models.add_event(EVENT_ADC_VALID, 0, 0, edge_index, edge_index + 4);
      if (!core_in_reset)
        add_top_valid();
    end
  endtask

  // frame_valid waits for the adc release and for the bin clear after core release
  function automatic void add_top_valid();
    longint first = adc_release_edge + 1;
    longint last = adc_release_edge + 14;
    if (core_release_cycle + 28 > first)
      first = core_release_cycle + 28;
    if (core_release_cycle + 50 > last)
      last = core_release_cycle + 50;
    models.add_event(EVENT_TOP_VALID, 0, 0, first, last);
  endfunction

  task automatic set_ctl_reset(bit asserted);
    ctl_rst_n = !asserted;
    if (asserted && link_reset_due < 0 && !link_reset)
      link_reset_due = ctl_edges + 6;
  endtask

  `include "jde_tb_tests.svh"

  task automatic finish_run();
    if (models != null && models.size() > 1)
      note($sformatf("%0d model candidates remain", models.size()));
    $display("checked %0d frames, %0d non-empty records at the pins, at most %0d model candidates",
             checked_frames, nonempty_records, models == null ? 0 : models.most_candidates);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // watchdog
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    watchdog_ns = test_watchdog_ns(test_name);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s did not end within %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // a failing run stops at its eighth error, because the model candidates that a mismatch leaves slow it down
  initial begin
    wait (errors >= 8);
    finish_run();
  end

  // bring-up and test program
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    signal = new(seed + 1000);
    models = new();
    reset_register_shadow();
    models.mark_flexible(-PIPELINE_CYCLES, RESET_EMPTY_CYCLES - PIPELINE_CYCLES);
    for (int lane = 0; lane < N_LANES; lane++)
      adc_data[lane] = '0;
    started = 1;
    drive_frame();
    run_test();
    finish_run();
  end

endmodule

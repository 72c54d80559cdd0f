module jde_lane
  import jde_pkg::*;
(
  // west
  input  logic                              adc_clk,
  input  logic [79:0]                       adc_data,
  input  logic                              adc_rst_n,

  // records and phase detector
  output logic [RECORD_BITS*N_TIMERS-1:0]   rec_records,
  output logic [PD_BITS-1:0]                pd_value,

  // symbol context
  output logic [9:0]                        ctx_out_sample,
  output logic                              ctx_out_sample_valid,
  output logic [1:0]                        ctx_out_count,
  output logic [3:0]                        ctx_out_symbols,
  output logic                              ctx_out_valid,
  input  logic [9:0]                        ctx_in_sample,
  input  logic                              ctx_in_sample_valid,
  input  logic [7:0]                        ctx_in_symbols,
  input  logic [3:0]                        ctx_in_symbols_valid,

  // recovered clock
  input  logic [23:0]                       phase_centre,
  input  logic [22:0]                       phase_period,
  input  logic                              phase_parity,

  // bin path
  output logic [19:0]                       bin_req_valid,
  output logic [39:0]                       bin_req_age,
  output logic [19:0]                       bin_req_more,
  output logic [19:0]                       bin_req_many,
  output logic [1:0]                        bin_req_fill,
  input  logic [19:0]                       bin_grant_bank,
  output logic [3:0]                        bin_data_valid,
  output logic [19:0]                       bin_data_bin,
  output logic [39:0]                       bin_data_tie,

  // configuration and status
  input  logic [29:0]                       cfg_threshold,
  input  logic                              cfg_freeze,
  output logic [4:0]                        stat_overflow,
  output logic [2:0]                        stat_unclassified,
  output logic [2:0]                        stat_clamped,
  output logic [2:0]                        stat_crossings,
  output logic [2:0]                        stat_queue_full,
  output logic [2:0]                        stat_frozen,
  output logic                              stat_adc_reset,
  output logic                              stat_queue_empty,

  // clocks, reset and test
  input  logic                              core_clk,
  input  logic                              scan_clk,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [1:0]                        scan_in,
  output logic [1:0]                        scan_out,
  input  logic                              core_reset,
  input  logic                              frame_valid
);

  logic                                      lane_clk;
  logic                                      capture_clk;

  logic [79:0]                               transfer_samples;
  logic                                      transfer_valid;

  logic [23:0]                               slice_crossing;
  logic [23:0]                               slice_rising;
  logic [N_TIMERS*8-1:0]                     slice_first_rank;
  logic [4:0]                                slice_crossing_total;
  logic [89:0]                               slice_window;
  logic [29:0]                               slice_threshold;
  logic                                      slice_valid;
  logic                                      slice_boundary_valid;
  logic [CENTRE_BITS-1:0]                    slice_centre;
  logic [PERIOD_BITS-1:0]                    slice_period;
  logic                                      slice_parity;

  logic [N_TIMERS-1:0]                       timer_valid;
  logic [3*N_TIMERS-1:0]                     timer_interval;
  logic [2*N_TIMERS-1:0]                     timer_threshold;
  logic [N_TIMERS-1:0]                       timer_rising;
  logic [SAMPLE_BITS*N_TIMERS-1:0]           timer_start;
  logic [SAMPLE_BITS*N_TIMERS-1:0]           timer_end;
  logic [SAMPLE_BITS*N_TIMERS-1:0]           timer_level;

  logic [N_TIMERS-1:0]                       timed_valid;
  logic [2*N_TIMERS-1:0]                     timed_threshold;
  logic [N_TIMERS-1:0]                       timed_rising;
  logic [10*N_TIMERS-1:0]                    crossing_time;

  logic [N_TIMERS-1:0]                       tie_valid;
  logic [TIE_BITS*N_TIMERS-1:0]              tie;
  logic [N_TIMERS-1:0]                       tie_clamped;
  logic [2*N_TIMERS-1:0]                     tie_centre_index;
  logic [N_TIMERS-1:0]                       tie_record_parity;
  logic [2*N_TIMERS-1:0]                     tie_threshold;
  logic [N_TIMERS-1:0]                       tie_rising;

  logic [1:0]                                tag_own_count;
  logic [3:0]                                tag_own_symbols;

  logic [N_TIMERS-1:0]                       entry_valid;
  logic [5*N_TIMERS-1:0]                     entry_bank;
  logic [5*N_TIMERS-1:0]                     entry_bin;
  logic [TIE_BITS*N_TIMERS-1:0]              entry_tie;

  // test clock selection
  clock_mux u_core_clock_mux (
    .functional_clk(core_clk),
    .test_clk      (scan_clk),
    .test_mode     (test_mode),
    .clk           (lane_clk)
  );

  clock_mux u_adc_clock_mux (
    .functional_clk(adc_clk),
    .test_clk      (scan_clk),
    .test_mode     (test_mode),
    .clk           (capture_clk)
  );

  // cycles 0 and 1
  lane_capture u_capture (
    .adc_clk         (capture_clk),
    .adc_rst_n       (adc_rst_n),
    .adc_data        (adc_data),
    .core_clk        (lane_clk),
    .frame_valid     (frame_valid),
    .transfer_samples(transfer_samples),
    .transfer_valid  (transfer_valid),
    .adc_in_reset    (stat_adc_reset)
  );

  assign ctx_out_sample = transfer_samples[79:70];
  assign ctx_out_sample_valid = transfer_valid;

  // cycles 2 and 3
  lane_slicer u_slicer (
    .clk                  (lane_clk),
    .reset                (core_reset),
    .samples              (transfer_samples),
    .samples_valid        (transfer_valid),
    .boundary_sample      (ctx_in_sample),
    .boundary_valid       (ctx_in_sample_valid),
    .cfg_threshold        (cfg_threshold),
    .phase_centre         (phase_centre),
    .phase_period         (phase_period),
    .phase_parity         (phase_parity),
    .crossing             (slice_crossing),
    .rising               (slice_rising),
    .first_rank           (slice_first_rank),
    .crossing_total       (slice_crossing_total),
    .window               (slice_window),
    .threshold            (slice_threshold),
    .window_valid         (slice_valid),
    .window_boundary_valid(slice_boundary_valid),
    .centre               (slice_centre),
    .period               (slice_period),
    .parity               (slice_parity),
    .own_count            (ctx_out_count),
    .own_symbols          (ctx_out_symbols)
  );

  assign ctx_out_valid = slice_valid;

  // cycle 4
  lane_timer_select u_timer_select (
    .clk            (lane_clk),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .crossing       (slice_crossing),
    .rising         (slice_rising),
    .first_rank     (slice_first_rank),
    .crossing_total (slice_crossing_total),
    .window         (slice_window),
    .threshold      (slice_threshold),
    .window_valid   (slice_valid),
    .boundary_valid (slice_boundary_valid),
    .timer_valid    (timer_valid),
    .timer_interval (timer_interval),
    .timer_threshold(timer_threshold),
    .timer_rising   (timer_rising),
    .timer_start    (timer_start),
    .timer_end      (timer_end),
    .timer_level    (timer_level),
    .overflow_count (stat_overflow)
  );

  // cycles 5 and 6
  for (genvar r = 0; r < N_TIMERS; r++) begin : g_interpolator
    lane_interpolator u_interpolator (
      .clk          (lane_clk),
      .reset        (core_reset),
      .test_enable  (scan_en),
      .in_valid     (timer_valid[r]),
      .in_interval  (timer_interval[3*r +: 3]),
      .in_threshold (timer_threshold[2*r +: 2]),
      .in_rising    (timer_rising[r]),
      .in_start     (timer_start[SAMPLE_BITS*r +: SAMPLE_BITS]),
      .in_end       (timer_end[SAMPLE_BITS*r +: SAMPLE_BITS]),
      .in_level     (timer_level[SAMPLE_BITS*r +: SAMPLE_BITS]),
      .out_valid    (timed_valid[r]),
      .out_threshold(timed_threshold[2*r +: 2]),
      .out_rising   (timed_rising[r]),
      .out_time     (crossing_time[10*r +: 10])
    );
  end

  // cycles 4 to 7
  lane_tie u_tie (
    .clk             (lane_clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .centre          (slice_centre),
    .period          (slice_period),
    .parity          (slice_parity),
    .in_valid        (timed_valid),
    .in_threshold    (timed_threshold),
    .in_rising       (timed_rising),
    .in_time         (crossing_time),
    .out_valid       (tie_valid),
    .out_tie         (tie),
    .out_clamped     (tie_clamped),
    .out_centre_index(tie_centre_index),
    .out_parity      (tie_record_parity),
    .out_threshold   (tie_threshold),
    .out_rising      (tie_rising)
  );

  // own symbols, from cycle 3 to cycle 8
  lane_delay #(
    .WIDTH(6),
    .DEPTH(4)
  ) u_symbol_delay (
    .clk     (lane_clk),
    .data_in ({ctx_out_count, ctx_out_symbols}),
    .data_out({tag_own_count, tag_own_symbols})
  );

  // cycles 8 and 9
  lane_tagger u_tagger (
    .clk               (lane_clk),
    .reset             (core_reset),
    .in_valid          (tie_valid),
    .in_tie            (tie),
    .in_clamped        (tie_clamped),
    .in_centre_index   (tie_centre_index),
    .in_parity         (tie_record_parity),
    .in_threshold      (tie_threshold),
    .in_rising         (tie_rising),
    .own_count         (tag_own_count),
    .own_symbols       (tag_own_symbols),
    .context_symbols   (ctx_in_symbols),
    .context_valid     (ctx_in_symbols_valid),
    .records           (rec_records),
    .binnable          (entry_valid),
    .pd_value          (pd_value),
    .crossing_count    (stat_crossings),
    .unclassified_count(stat_unclassified),
    .clamped_count     (stat_clamped)
  );

  // binnable records to the queue
  for (genvar r = 0; r < N_TIMERS; r++) begin : g_entry
    assign entry_bank[5*r +: 5] = rec_records[RECORD_BITS*r+15 +: 5];
    assign entry_tie[TIE_BITS*r +: TIE_BITS] = rec_records[RECORD_BITS*r+5 +: TIE_BITS];
    assign entry_bin[5*r +: 5] = rec_records[RECORD_BITS*r +: 5];
  end

  lane_queue u_queue (
    .clk             (lane_clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .freeze          (cfg_freeze),
    .entry_valid     (entry_valid),
    .entry_bank      (entry_bank),
    .entry_bin       (entry_bin),
    .entry_tie       (entry_tie),
    .bin_req_valid   (bin_req_valid),
    .bin_req_age     (bin_req_age),
    .bin_req_more    (bin_req_more),
    .bin_req_many    (bin_req_many),
    .bin_req_fill    (bin_req_fill),
    .bin_grant_bank  (bin_grant_bank),
    .bin_data_valid  (bin_data_valid),
    .bin_data_bin    (bin_data_bin),
    .bin_data_tie    (bin_data_tie),
    .queue_full_count(stat_queue_full),
    .frozen_count    (stat_frozen),
    .queue_empty     (stat_queue_empty)
  );

  // chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule

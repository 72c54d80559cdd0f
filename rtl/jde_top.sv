module jde_top (
  input  logic                                              core_clk,
  input  logic                                              ctl_clk,
  input  logic                                              scan_clk,
  input  logic                                              adc_clk_0,
  input  logic                                              adc_clk_1,
  input  logic                                              adc_clk_2,
  input  logic                                              adc_clk_3,
  input  logic                                              adc_clk_4,
  input  logic                                              adc_clk_5,
  input  logic                                              adc_clk_6,
  input  logic                                              adc_clk_7,
  input  logic [79:0]                                       adc_data_0,
  input  logic [79:0]                                       adc_data_1,
  input  logic [79:0]                                       adc_data_2,
  input  logic [79:0]                                       adc_data_3,
  input  logic [79:0]                                       adc_data_4,
  input  logic [79:0]                                       adc_data_5,
  input  logic [79:0]                                       adc_data_6,
  input  logic [79:0]                                       adc_data_7,
  output logic [jde_pkg::RECORD_BITS*jde_pkg::N_TIMERS-1:0] tie_0,
  output logic [jde_pkg::RECORD_BITS*jde_pkg::N_TIMERS-1:0] tie_1,
  output logic [jde_pkg::RECORD_BITS*jde_pkg::N_TIMERS-1:0] tie_2,
  output logic [jde_pkg::RECORD_BITS*jde_pkg::N_TIMERS-1:0] tie_3,
  output logic [jde_pkg::RECORD_BITS*jde_pkg::N_TIMERS-1:0] tie_4,
  output logic [jde_pkg::RECORD_BITS*jde_pkg::N_TIMERS-1:0] tie_5,
  output logic [jde_pkg::RECORD_BITS*jde_pkg::N_TIMERS-1:0] tie_6,
  output logic [jde_pkg::RECORD_BITS*jde_pkg::N_TIMERS-1:0] tie_7,
  input  logic [15:0]                                       link_rx_data,
  input  logic                                              link_rx_valid,
  output logic                                              link_rx_ready,
  output logic [15:0]                                       link_tx_data,
  output logic                                              link_tx_valid,
  input  logic                                              link_tx_ready,
  output logic                                              link_reset,
  input  logic                                              core_rst_n,
  input  logic                                              ctl_rst_n,
  input  logic                                              adc_rst_n,
  input  logic                                              test_mode,
  input  logic                                              scan_en,
  input  logic [15:0]                                       scan_in,
  output logic [15:0]                                       scan_out
);

  localparam int LANES = jde_pkg::N_LANES;
  localparam int RECORD_WIDTH = jde_pkg::RECORD_BITS * jde_pkg::N_TIMERS;

  logic                    top_clk;
  logic                    link_clk;
  logic                    core_reset;
  logic [RECORD_WIDTH-1:0] lane_records [LANES];
  logic [103:0]            lane_pd;
  logic [79:0]             lane_sample_out;
  logic [7:0]              lane_sample_out_valid;
  logic [15:0]             lane_symbol_count;
  logic [31:0]             lane_symbols;
  logic [7:0]              lane_symbols_valid;
  logic [79:0]             lane_sample_in;
  logic [7:0]              lane_sample_in_valid;
  logic [63:0]             lane_context;
  logic [31:0]             lane_context_valid;
  logic [191:0]            phase_centre;
  logic [183:0]            phase_period;
  logic [7:0]              phase_parity;
  logic [159:0]            bin_req_valid;
  logic [319:0]            bin_req_age;
  logic [159:0]            bin_req_more;
  logic [159:0]            bin_req_many;
  logic [15:0]             bin_req_fill;
  logic [31:0]             bin_grant_valid;
  logic [95:0]             bin_grant_bank;
  logic [159:0]            bin_grant_onehot;
  logic [31:0]             bin_data_valid;
  logic [159:0]            bin_data_bin;
  logic [319:0]            bin_data_tie;
  logic [39:0]             stat_overflow;
  logic [23:0]             stat_unclassified;
  logic [23:0]             stat_clamped;
  logic [23:0]             stat_crossings;
  logic [23:0]             stat_queue_full;
  logic [23:0]             stat_frozen;
  logic [7:0]              stat_adc_reset;
  logic [7:0]              stat_queue_empty;
  logic [7:0]              lane_core_reset;
  logic [7:0]              lane_frame_valid;
  logic                    frames_valid;
  logic [LANES-1:0][29:0]  lane_threshold;
  logic [7:0]              lane_freeze;
  logic                    adc_reset_seen;
  logic                    cdr_closed;
  logic                    freeze;
  logic [29:0]             threshold;
  logic [22:0]             cdr_period;
  logic [4:0]              prop_shift;
  logic [4:0]              int_shift;
  logic [22:0]             period_now;
  logic [255:0]            counter_value;
  logic [7:0]              counter_clear;
  logic                    access_valid;
  logic                    access_write;
  logic [4:0]              access_bank;
  logic [4:0]              access_bin;
  logic [45:0]             access_wdata;
  logic                    access_ready;
  logic                    access_done;
  logic [45:0]             access_rdata;
  logic                    clear_start;
  logic                    clear_busy;
  logic                    startup_clear;
  logic                    neq_start;
  logic                    neq_valid;
  logic [47:0]             neq_value;
  logic                    neq_ready;
  logic                    neq_busy;
  logic                    bin_path_idle;
  logic [4:0]              binned_count;
  logic [4:0]              saturated_count;

  // test clock selection
  clock_mux u_core_clock_mux (
    .functional_clk(core_clk),
    .test_clk      (scan_clk),
    .test_mode     (test_mode),
    .clk           (top_clk)
  );

  clock_mux u_ctl_clock_mux (
    .functional_clk(ctl_clk),
    .test_clk      (scan_clk),
    .test_mode     (test_mode),
    .clk           (link_clk)
  );

  reset_sync u_core_reset_sync (
    .clk       (top_clk),
    .reset_n_in(core_rst_n),
    .reset     (core_reset)
  );

  // lane release and configuration, one register for every lane
  // reset, frame valid and configuration reach all lanes through registers of
  // equal depth, so the lanes restart and change settings in the same frame.
  always_ff @(posedge top_clk) begin
    adc_reset_seen <= |stat_adc_reset;
  end

  // frames stay invalid until the bin clear that follows core reset is over,
  // because no grant is issued during it and the lane queues would overflow
  always_ff @(posedge top_clk) begin
    if (core_reset) begin
      startup_clear <= 1'b1;
    end else if (!clear_busy) begin
      startup_clear <= 1'b0;
    end
  end

  // the keep attribute stops synthesis from merging the eight copies into one
  // register that would drive every lane across the die
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_control
    (* keep *)
    always_ff @(posedge top_clk) begin
      lane_core_reset[lane] <= core_reset;
      lane_frame_valid[lane] <= !core_reset && !adc_reset_seen && !startup_clear;
      lane_threshold[lane] <= threshold;
      lane_freeze[lane] <= freeze;
    end
  end

  // the status copy of frame valid has its own register, so no lane register
  // also drives the link
  (* keep *)
  always_ff @(posedge top_clk) begin
    frames_valid <= !core_reset && !adc_reset_seen && !startup_clear;
  end

  // lanes, lane 0 at the south end
  // scan chain 2k+j runs through chain j of lane k, and the top's own flops join
  // the chains when scan is inserted.
  jde_lane u_lane_0 (
    .adc_clk             (adc_clk_0),
    .adc_data            (adc_data_0),
    .adc_rst_n           (adc_rst_n),
    .rec_records         (lane_records[0]),
    .pd_value            (lane_pd[12:0]),
    .ctx_out_sample      (lane_sample_out[9:0]),
    .ctx_out_sample_valid(lane_sample_out_valid[0]),
    .ctx_out_count       (lane_symbol_count[1:0]),
    .ctx_out_symbols     (lane_symbols[3:0]),
    .ctx_out_valid       (lane_symbols_valid[0]),
    .ctx_in_sample       (lane_sample_in[9:0]),
    .ctx_in_sample_valid (lane_sample_in_valid[0]),
    .ctx_in_symbols      (lane_context[7:0]),
    .ctx_in_symbols_valid(lane_context_valid[3:0]),
    .phase_centre        (phase_centre[23:0]),
    .phase_period        (phase_period[22:0]),
    .phase_parity        (phase_parity[0]),
    .bin_req_valid       (bin_req_valid[19:0]),
    .bin_req_age         (bin_req_age[39:0]),
    .bin_req_more        (bin_req_more[19:0]),
    .bin_req_many        (bin_req_many[19:0]),
    .bin_req_fill        (bin_req_fill[1:0]),
    .bin_grant_bank      (bin_grant_onehot[19:0]),
    .bin_data_valid      (bin_data_valid[3:0]),
    .bin_data_bin        (bin_data_bin[19:0]),
    .bin_data_tie        (bin_data_tie[39:0]),
    .cfg_threshold       (lane_threshold[0]),
    .cfg_freeze          (lane_freeze[0]),
    .stat_overflow       (stat_overflow[4:0]),
    .stat_unclassified   (stat_unclassified[2:0]),
    .stat_clamped        (stat_clamped[2:0]),
    .stat_crossings      (stat_crossings[2:0]),
    .stat_queue_full     (stat_queue_full[2:0]),
    .stat_frozen         (stat_frozen[2:0]),
    .stat_adc_reset      (stat_adc_reset[0]),
    .stat_queue_empty    (stat_queue_empty[0]),
    .core_clk            (core_clk),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1:0]),
    .scan_out            (scan_out[1:0]),
    .core_reset          (lane_core_reset[0]),
    .frame_valid         (lane_frame_valid[0])
  );

  jde_lane u_lane_1 (
    .adc_clk             (adc_clk_1),
    .adc_data            (adc_data_1),
    .adc_rst_n           (adc_rst_n),
    .rec_records         (lane_records[1]),
    .pd_value            (lane_pd[25:13]),
    .ctx_out_sample      (lane_sample_out[19:10]),
    .ctx_out_sample_valid(lane_sample_out_valid[1]),
    .ctx_out_count       (lane_symbol_count[3:2]),
    .ctx_out_symbols     (lane_symbols[7:4]),
    .ctx_out_valid       (lane_symbols_valid[1]),
    .ctx_in_sample       (lane_sample_in[19:10]),
    .ctx_in_sample_valid (lane_sample_in_valid[1]),
    .ctx_in_symbols      (lane_context[15:8]),
    .ctx_in_symbols_valid(lane_context_valid[7:4]),
    .phase_centre        (phase_centre[47:24]),
    .phase_period        (phase_period[45:23]),
    .phase_parity        (phase_parity[1]),
    .bin_req_valid       (bin_req_valid[39:20]),
    .bin_req_age         (bin_req_age[79:40]),
    .bin_req_more        (bin_req_more[39:20]),
    .bin_req_many        (bin_req_many[39:20]),
    .bin_req_fill        (bin_req_fill[3:2]),
    .bin_grant_bank      (bin_grant_onehot[39:20]),
    .bin_data_valid      (bin_data_valid[7:4]),
    .bin_data_bin        (bin_data_bin[39:20]),
    .bin_data_tie        (bin_data_tie[79:40]),
    .cfg_threshold       (lane_threshold[1]),
    .cfg_freeze          (lane_freeze[1]),
    .stat_overflow       (stat_overflow[9:5]),
    .stat_unclassified   (stat_unclassified[5:3]),
    .stat_clamped        (stat_clamped[5:3]),
    .stat_crossings      (stat_crossings[5:3]),
    .stat_queue_full     (stat_queue_full[5:3]),
    .stat_frozen         (stat_frozen[5:3]),
    .stat_adc_reset      (stat_adc_reset[1]),
    .stat_queue_empty    (stat_queue_empty[1]),
    .core_clk            (core_clk),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:2]),
    .scan_out            (scan_out[3:2]),
    .core_reset          (lane_core_reset[1]),
    .frame_valid         (lane_frame_valid[1])
  );

  jde_lane u_lane_2 (
    .adc_clk             (adc_clk_2),
    .adc_data            (adc_data_2),
    .adc_rst_n           (adc_rst_n),
    .rec_records         (lane_records[2]),
    .pd_value            (lane_pd[38:26]),
    .ctx_out_sample      (lane_sample_out[29:20]),
    .ctx_out_sample_valid(lane_sample_out_valid[2]),
    .ctx_out_count       (lane_symbol_count[5:4]),
    .ctx_out_symbols     (lane_symbols[11:8]),
    .ctx_out_valid       (lane_symbols_valid[2]),
    .ctx_in_sample       (lane_sample_in[29:20]),
    .ctx_in_sample_valid (lane_sample_in_valid[2]),
    .ctx_in_symbols      (lane_context[23:16]),
    .ctx_in_symbols_valid(lane_context_valid[11:8]),
    .phase_centre        (phase_centre[71:48]),
    .phase_period        (phase_period[68:46]),
    .phase_parity        (phase_parity[2]),
    .bin_req_valid       (bin_req_valid[59:40]),
    .bin_req_age         (bin_req_age[119:80]),
    .bin_req_more        (bin_req_more[59:40]),
    .bin_req_many        (bin_req_many[59:40]),
    .bin_req_fill        (bin_req_fill[5:4]),
    .bin_grant_bank      (bin_grant_onehot[59:40]),
    .bin_data_valid      (bin_data_valid[11:8]),
    .bin_data_bin        (bin_data_bin[59:40]),
    .bin_data_tie        (bin_data_tie[119:80]),
    .cfg_threshold       (lane_threshold[2]),
    .cfg_freeze          (lane_freeze[2]),
    .stat_overflow       (stat_overflow[14:10]),
    .stat_unclassified   (stat_unclassified[8:6]),
    .stat_clamped        (stat_clamped[8:6]),
    .stat_crossings      (stat_crossings[8:6]),
    .stat_queue_full     (stat_queue_full[8:6]),
    .stat_frozen         (stat_frozen[8:6]),
    .stat_adc_reset      (stat_adc_reset[2]),
    .stat_queue_empty    (stat_queue_empty[2]),
    .core_clk            (core_clk),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[5:4]),
    .scan_out            (scan_out[5:4]),
    .core_reset          (lane_core_reset[2]),
    .frame_valid         (lane_frame_valid[2])
  );

  jde_lane u_lane_3 (
    .adc_clk             (adc_clk_3),
    .adc_data            (adc_data_3),
    .adc_rst_n           (adc_rst_n),
    .rec_records         (lane_records[3]),
    .pd_value            (lane_pd[51:39]),
    .ctx_out_sample      (lane_sample_out[39:30]),
    .ctx_out_sample_valid(lane_sample_out_valid[3]),
    .ctx_out_count       (lane_symbol_count[7:6]),
    .ctx_out_symbols     (lane_symbols[15:12]),
    .ctx_out_valid       (lane_symbols_valid[3]),
    .ctx_in_sample       (lane_sample_in[39:30]),
    .ctx_in_sample_valid (lane_sample_in_valid[3]),
    .ctx_in_symbols      (lane_context[31:24]),
    .ctx_in_symbols_valid(lane_context_valid[15:12]),
    .phase_centre        (phase_centre[95:72]),
    .phase_period        (phase_period[91:69]),
    .phase_parity        (phase_parity[3]),
    .bin_req_valid       (bin_req_valid[79:60]),
    .bin_req_age         (bin_req_age[159:120]),
    .bin_req_more        (bin_req_more[79:60]),
    .bin_req_many        (bin_req_many[79:60]),
    .bin_req_fill        (bin_req_fill[7:6]),
    .bin_grant_bank      (bin_grant_onehot[79:60]),
    .bin_data_valid      (bin_data_valid[15:12]),
    .bin_data_bin        (bin_data_bin[79:60]),
    .bin_data_tie        (bin_data_tie[159:120]),
    .cfg_threshold       (lane_threshold[3]),
    .cfg_freeze          (lane_freeze[3]),
    .stat_overflow       (stat_overflow[19:15]),
    .stat_unclassified   (stat_unclassified[11:9]),
    .stat_clamped        (stat_clamped[11:9]),
    .stat_crossings      (stat_crossings[11:9]),
    .stat_queue_full     (stat_queue_full[11:9]),
    .stat_frozen         (stat_frozen[11:9]),
    .stat_adc_reset      (stat_adc_reset[3]),
    .stat_queue_empty    (stat_queue_empty[3]),
    .core_clk            (core_clk),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:6]),
    .scan_out            (scan_out[7:6]),
    .core_reset          (lane_core_reset[3]),
    .frame_valid         (lane_frame_valid[3])
  );

  jde_lane u_lane_4 (
    .adc_clk             (adc_clk_4),
    .adc_data            (adc_data_4),
    .adc_rst_n           (adc_rst_n),
    .rec_records         (lane_records[4]),
    .pd_value            (lane_pd[64:52]),
    .ctx_out_sample      (lane_sample_out[49:40]),
    .ctx_out_sample_valid(lane_sample_out_valid[4]),
    .ctx_out_count       (lane_symbol_count[9:8]),
    .ctx_out_symbols     (lane_symbols[19:16]),
    .ctx_out_valid       (lane_symbols_valid[4]),
    .ctx_in_sample       (lane_sample_in[49:40]),
    .ctx_in_sample_valid (lane_sample_in_valid[4]),
    .ctx_in_symbols      (lane_context[39:32]),
    .ctx_in_symbols_valid(lane_context_valid[19:16]),
    .phase_centre        (phase_centre[119:96]),
    .phase_period        (phase_period[114:92]),
    .phase_parity        (phase_parity[4]),
    .bin_req_valid       (bin_req_valid[99:80]),
    .bin_req_age         (bin_req_age[199:160]),
    .bin_req_more        (bin_req_more[99:80]),
    .bin_req_many        (bin_req_many[99:80]),
    .bin_req_fill        (bin_req_fill[9:8]),
    .bin_grant_bank      (bin_grant_onehot[99:80]),
    .bin_data_valid      (bin_data_valid[19:16]),
    .bin_data_bin        (bin_data_bin[99:80]),
    .bin_data_tie        (bin_data_tie[199:160]),
    .cfg_threshold       (lane_threshold[4]),
    .cfg_freeze          (lane_freeze[4]),
    .stat_overflow       (stat_overflow[24:20]),
    .stat_unclassified   (stat_unclassified[14:12]),
    .stat_clamped        (stat_clamped[14:12]),
    .stat_crossings      (stat_crossings[14:12]),
    .stat_queue_full     (stat_queue_full[14:12]),
    .stat_frozen         (stat_frozen[14:12]),
    .stat_adc_reset      (stat_adc_reset[4]),
    .stat_queue_empty    (stat_queue_empty[4]),
    .core_clk            (core_clk),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[9:8]),
    .scan_out            (scan_out[9:8]),
    .core_reset          (lane_core_reset[4]),
    .frame_valid         (lane_frame_valid[4])
  );

  jde_lane u_lane_5 (
    .adc_clk             (adc_clk_5),
    .adc_data            (adc_data_5),
    .adc_rst_n           (adc_rst_n),
    .rec_records         (lane_records[5]),
    .pd_value            (lane_pd[77:65]),
    .ctx_out_sample      (lane_sample_out[59:50]),
    .ctx_out_sample_valid(lane_sample_out_valid[5]),
    .ctx_out_count       (lane_symbol_count[11:10]),
    .ctx_out_symbols     (lane_symbols[23:20]),
    .ctx_out_valid       (lane_symbols_valid[5]),
    .ctx_in_sample       (lane_sample_in[59:50]),
    .ctx_in_sample_valid (lane_sample_in_valid[5]),
    .ctx_in_symbols      (lane_context[47:40]),
    .ctx_in_symbols_valid(lane_context_valid[23:20]),
    .phase_centre        (phase_centre[143:120]),
    .phase_period        (phase_period[137:115]),
    .phase_parity        (phase_parity[5]),
    .bin_req_valid       (bin_req_valid[119:100]),
    .bin_req_age         (bin_req_age[239:200]),
    .bin_req_more        (bin_req_more[119:100]),
    .bin_req_many        (bin_req_many[119:100]),
    .bin_req_fill        (bin_req_fill[11:10]),
    .bin_grant_bank      (bin_grant_onehot[119:100]),
    .bin_data_valid      (bin_data_valid[23:20]),
    .bin_data_bin        (bin_data_bin[119:100]),
    .bin_data_tie        (bin_data_tie[239:200]),
    .cfg_threshold       (lane_threshold[5]),
    .cfg_freeze          (lane_freeze[5]),
    .stat_overflow       (stat_overflow[29:25]),
    .stat_unclassified   (stat_unclassified[17:15]),
    .stat_clamped        (stat_clamped[17:15]),
    .stat_crossings      (stat_crossings[17:15]),
    .stat_queue_full     (stat_queue_full[17:15]),
    .stat_frozen         (stat_frozen[17:15]),
    .stat_adc_reset      (stat_adc_reset[5]),
    .stat_queue_empty    (stat_queue_empty[5]),
    .core_clk            (core_clk),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:10]),
    .scan_out            (scan_out[11:10]),
    .core_reset          (lane_core_reset[5]),
    .frame_valid         (lane_frame_valid[5])
  );

  jde_lane u_lane_6 (
    .adc_clk             (adc_clk_6),
    .adc_data            (adc_data_6),
    .adc_rst_n           (adc_rst_n),
    .rec_records         (lane_records[6]),
    .pd_value            (lane_pd[90:78]),
    .ctx_out_sample      (lane_sample_out[69:60]),
    .ctx_out_sample_valid(lane_sample_out_valid[6]),
    .ctx_out_count       (lane_symbol_count[13:12]),
    .ctx_out_symbols     (lane_symbols[27:24]),
    .ctx_out_valid       (lane_symbols_valid[6]),
    .ctx_in_sample       (lane_sample_in[69:60]),
    .ctx_in_sample_valid (lane_sample_in_valid[6]),
    .ctx_in_symbols      (lane_context[55:48]),
    .ctx_in_symbols_valid(lane_context_valid[27:24]),
    .phase_centre        (phase_centre[167:144]),
    .phase_period        (phase_period[160:138]),
    .phase_parity        (phase_parity[6]),
    .bin_req_valid       (bin_req_valid[139:120]),
    .bin_req_age         (bin_req_age[279:240]),
    .bin_req_more        (bin_req_more[139:120]),
    .bin_req_many        (bin_req_many[139:120]),
    .bin_req_fill        (bin_req_fill[13:12]),
    .bin_grant_bank      (bin_grant_onehot[139:120]),
    .bin_data_valid      (bin_data_valid[27:24]),
    .bin_data_bin        (bin_data_bin[139:120]),
    .bin_data_tie        (bin_data_tie[279:240]),
    .cfg_threshold       (lane_threshold[6]),
    .cfg_freeze          (lane_freeze[6]),
    .stat_overflow       (stat_overflow[34:30]),
    .stat_unclassified   (stat_unclassified[20:18]),
    .stat_clamped        (stat_clamped[20:18]),
    .stat_crossings      (stat_crossings[20:18]),
    .stat_queue_full     (stat_queue_full[20:18]),
    .stat_frozen         (stat_frozen[20:18]),
    .stat_adc_reset      (stat_adc_reset[6]),
    .stat_queue_empty    (stat_queue_empty[6]),
    .core_clk            (core_clk),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[13:12]),
    .scan_out            (scan_out[13:12]),
    .core_reset          (lane_core_reset[6]),
    .frame_valid         (lane_frame_valid[6])
  );

  jde_lane u_lane_7 (
    .adc_clk             (adc_clk_7),
    .adc_data            (adc_data_7),
    .adc_rst_n           (adc_rst_n),
    .rec_records         (lane_records[7]),
    .pd_value            (lane_pd[103:91]),
    .ctx_out_sample      (lane_sample_out[79:70]),
    .ctx_out_sample_valid(lane_sample_out_valid[7]),
    .ctx_out_count       (lane_symbol_count[15:14]),
    .ctx_out_symbols     (lane_symbols[31:28]),
    .ctx_out_valid       (lane_symbols_valid[7]),
    .ctx_in_sample       (lane_sample_in[79:70]),
    .ctx_in_sample_valid (lane_sample_in_valid[7]),
    .ctx_in_symbols      (lane_context[63:56]),
    .ctx_in_symbols_valid(lane_context_valid[31:28]),
    .phase_centre        (phase_centre[191:168]),
    .phase_period        (phase_period[183:161]),
    .phase_parity        (phase_parity[7]),
    .bin_req_valid       (bin_req_valid[159:140]),
    .bin_req_age         (bin_req_age[319:280]),
    .bin_req_more        (bin_req_more[159:140]),
    .bin_req_many        (bin_req_many[159:140]),
    .bin_req_fill        (bin_req_fill[15:14]),
    .bin_grant_bank      (bin_grant_onehot[159:140]),
    .bin_data_valid      (bin_data_valid[31:28]),
    .bin_data_bin        (bin_data_bin[159:140]),
    .bin_data_tie        (bin_data_tie[319:280]),
    .cfg_threshold       (lane_threshold[7]),
    .cfg_freeze          (lane_freeze[7]),
    .stat_overflow       (stat_overflow[39:35]),
    .stat_unclassified   (stat_unclassified[23:21]),
    .stat_clamped        (stat_clamped[23:21]),
    .stat_crossings      (stat_crossings[23:21]),
    .stat_queue_full     (stat_queue_full[23:21]),
    .stat_frozen         (stat_frozen[23:21]),
    .stat_adc_reset      (stat_adc_reset[7]),
    .stat_queue_empty    (stat_queue_empty[7]),
    .core_clk            (core_clk),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:14]),
    .scan_out            (scan_out[15:14]),
    .core_reset          (lane_core_reset[7]),
    .frame_valid         (lane_frame_valid[7])
  );

  // records to the east pins
  east_pipeline u_east_pipeline_0 (
    .clk    (top_clk),
    .records(lane_records[0]),
    .tie    (tie_0)
  );

  east_pipeline u_east_pipeline_1 (
    .clk    (top_clk),
    .records(lane_records[1]),
    .tie    (tie_1)
  );

  east_pipeline u_east_pipeline_2 (
    .clk    (top_clk),
    .records(lane_records[2]),
    .tie    (tie_2)
  );

  east_pipeline u_east_pipeline_3 (
    .clk    (top_clk),
    .records(lane_records[3]),
    .tie    (tie_3)
  );

  east_pipeline u_east_pipeline_4 (
    .clk    (top_clk),
    .records(lane_records[4]),
    .tie    (tie_4)
  );

  east_pipeline u_east_pipeline_5 (
    .clk    (top_clk),
    .records(lane_records[5]),
    .tie    (tie_5)
  );

  east_pipeline u_east_pipeline_6 (
    .clk    (top_clk),
    .records(lane_records[6]),
    .tie    (tie_6)
  );

  east_pipeline u_east_pipeline_7 (
    .clk    (top_clk),
    .records(lane_records[7]),
    .tie    (tie_7)
  );

  symbol_context u_symbol_context (
    .clk             (top_clk),
    .reset           (core_reset),
    .sample_out      (lane_sample_out),
    .sample_out_valid(lane_sample_out_valid),
    .summary_count   (lane_symbol_count),
    .summary_symbols (lane_symbols),
    .summary_valid   (lane_symbols_valid),
    .sample_in       (lane_sample_in),
    .sample_in_valid (lane_sample_in_valid),
    .symbols_in      (lane_context),
    .symbols_in_valid(lane_context_valid)
  );

  cdr_loop u_cdr_loop (
    .clk           (top_clk),
    .reset         (core_reset),
    .pd_value      (lane_pd),
    .closed        (cdr_closed),
    .period_setting(cdr_period),
    .prop_shift    (prop_shift),
    .int_shift     (int_shift),
    .period_now    (period_now),
    .phase_centre  (phase_centre),
    .phase_period  (phase_period),
    .phase_parity  (phase_parity)
  );

  bin_path u_bin_path (
    .clk             (top_clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .bin_req_valid   (bin_req_valid),
    .bin_req_age     (bin_req_age),
    .bin_req_more    (bin_req_more),
    .bin_req_many    (bin_req_many),
    .bin_req_fill    (bin_req_fill),
    .bin_grant_valid (bin_grant_valid),
    .bin_grant_bank  (bin_grant_bank),
    .bin_grant_onehot(bin_grant_onehot),
    .bin_data_valid  (bin_data_valid),
    .bin_data_bin    (bin_data_bin),
    .bin_data_tie    (bin_data_tie),
    .lane_queue_empty(stat_queue_empty),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_bank     (access_bank),
    .access_bin      (access_bin),
    .access_wdata    (access_wdata),
    .access_ready    (access_ready),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy),
    .neq_start       (neq_start),
    .neq_valid       (neq_valid),
    .neq_value       (neq_value),
    .neq_ready       (neq_ready),
    .neq_busy        (neq_busy),
    .idle            (bin_path_idle),
    .binned_count    (binned_count),
    .saturated_count (saturated_count)
  );

  event_counters u_event_counters (
    .clk              (top_clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .crossings        (stat_crossings),
    .unclassified     (stat_unclassified),
    .clamped          (stat_clamped),
    .timer_overflow   (stat_overflow),
    .queue_full       (stat_queue_full),
    .frozen_discard   (stat_frozen),
    .saturated_discard(saturated_count),
    .binned           (binned_count),
    .clear            (counter_clear),
    .value            (counter_value)
  );

  link_port u_link_port (
    .core_clk     (top_clk),
    .ctl_clk      (link_clk),
    .core_rst_n   (core_rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .core_reset   (core_reset),
    .test_enable  (scan_en),
    .link_rx_data (link_rx_data),
    .link_rx_valid(link_rx_valid),
    .link_rx_ready(link_rx_ready),
    .link_tx_data (link_tx_data),
    .link_tx_valid(link_tx_valid),
    .link_tx_ready(link_tx_ready),
    .link_reset   (link_reset),
    .cdr_closed   (cdr_closed),
    .freeze       (freeze),
    .threshold    (threshold),
    .cdr_period   (cdr_period),
    .prop_shift   (prop_shift),
    .int_shift    (int_shift),
    .frames_valid (frames_valid),
    .period_now   (period_now),
    .counter_value(counter_value),
    .counter_clear(counter_clear),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_bank  (access_bank),
    .access_bin   (access_bin),
    .access_wdata (access_wdata),
    .access_ready (access_ready),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .clear_start  (clear_start),
    .clear_busy   (clear_busy),
    .neq_start    (neq_start),
    .neq_valid    (neq_valid),
    .neq_value    (neq_value),
    .neq_ready    (neq_ready),
    .neq_busy     (neq_busy),
    .bin_path_idle(bin_path_idle)
  );

endmodule

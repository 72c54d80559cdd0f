module link_port (
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  input  logic         core_reset,
  input  logic         test_enable,

  input  logic [15:0]  link_rx_data,
  input  logic         link_rx_valid,
  output logic         link_rx_ready,
  output logic [15:0]  link_tx_data,
  output logic         link_tx_valid,
  input  logic         link_tx_ready,
  output logic         link_reset,

  output logic         cdr_closed,
  output logic         freeze,
  output logic [29:0]  threshold,
  output logic [22:0]  cdr_period,
  output logic [4:0]   prop_shift,
  output logic [4:0]   int_shift,

  input  logic         frames_valid,
  input  logic [22:0]  period_now,
  input  logic [255:0] counter_value,
  output logic [7:0]   counter_clear,

  output logic         access_valid,
  output logic         access_write,
  output logic [4:0]   access_bank,
  output logic [4:0]   access_bin,
  output logic [45:0]  access_wdata,
  input  logic         access_ready,
  input  logic         access_done,
  input  logic [45:0]  access_rdata,
  output logic         clear_start,
  input  logic         clear_busy,
  output logic         neq_start,
  input  logic         neq_valid,
  input  logic [47:0]  neq_value,
  output logic         neq_ready,
  input  logic         neq_busy,
  input  logic         bin_path_idle
);

  logic        core_blocked;
  logic        core_clear;
  logic        ctl_clear;
  logic        ctl_port_enable;
  logic        request_valid;
  logic [15:0] request_data;
  logic        request_ready;
  logic        response_load;
  logic [63:0] response_words;
  logic [2:0]  response_count;
  logic        response_ready;
  logic        response_word_valid;
  logic [15:0] response_word;
  logic        response_word_ready;
  logic        register_write;
  logic [11:0] register_address;
  logic [22:0] register_write_data;
  logic [31:0] register_read_data;

  link_reset_control u_reset_control (
    .core_clk       (core_clk),
    .ctl_clk        (ctl_clk),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .core_reset     (core_reset),
    .core_blocked   (core_blocked),
    .core_clear     (core_clear),
    .ctl_clear      (ctl_clear),
    .ctl_port_enable(ctl_port_enable),
    .link_reset     (link_reset)
  );

  // requests, ctl_clk to core_clk
  link_fifo u_rx_fifo (
    .test_enable (test_enable),
    .write_clk   (ctl_clk),
    .write_clear (ctl_clear),
    .write_enable(ctl_port_enable),
    .write_valid (link_rx_valid),
    .write_data  (link_rx_data),
    .write_ready (link_rx_ready),
    .read_clk    (core_clk),
    .read_clear  (core_clear),
    .read_enable (!core_blocked),
    .read_valid  (request_valid),
    .read_data   (request_data),
    .read_ready  (request_ready)
  );

  // responses, core_clk to ctl_clk
  link_fifo u_tx_fifo (
    .test_enable (test_enable),
    .write_clk   (core_clk),
    .write_clear (core_clear),
    .write_enable(!core_blocked),
    .write_valid (response_word_valid),
    .write_data  (response_word),
    .write_ready (response_word_ready),
    .read_clk    (ctl_clk),
    .read_clear  (ctl_clear),
    .read_enable (ctl_port_enable),
    .read_valid  (link_tx_valid),
    .read_data   (link_tx_data),
    .read_ready  (link_tx_ready)
  );

  link_decoder u_decoder (
    .clk                (core_clk),
    .core_reset         (core_reset),
    .link_reset         (core_blocked),
    .test_enable        (test_enable),
    .request_valid      (request_valid),
    .request_data       (request_data),
    .request_ready      (request_ready),
    .response_load      (response_load),
    .response_words     (response_words),
    .response_count     (response_count),
    .response_ready     (response_ready),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_read_data (register_read_data),
    .freeze             (freeze),
    .bin_path_idle      (bin_path_idle),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_bank        (access_bank),
    .access_bin         (access_bin),
    .access_wdata       (access_wdata),
    .access_ready       (access_ready),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy),
    .neq_start          (neq_start),
    .neq_valid          (neq_valid),
    .neq_value          (neq_value),
    .neq_ready          (neq_ready)
  );

  link_encoder u_encoder (
    .clk        (core_clk),
    .reset      (core_blocked),
    .test_enable(test_enable),
    .load       (response_load),
    .load_words (response_words),
    .load_count (response_count),
    .load_ready (response_ready),
    .word_valid (response_word_valid),
    .word_data  (response_word),
    .word_ready (response_word_ready)
  );

  // configuration survives a link reset
  link_registers u_registers (
    .clk          (core_clk),
    .reset        (core_reset),
    .test_enable  (test_enable),
    .write_valid  (register_write),
    .address      (register_address),
    .write_data   (register_write_data),
    .read_data    (register_read_data),
    .cdr_closed   (cdr_closed),
    .freeze       (freeze),
    .threshold    (threshold),
    .cdr_period   (cdr_period),
    .prop_shift   (prop_shift),
    .int_shift    (int_shift),
    .frames_valid (frames_valid),
    .bin_path_idle(bin_path_idle),
    .clear_busy   (clear_busy),
    .neq_busy     (neq_busy),
    .period_now   (period_now),
    .counter_value(counter_value),
    .counter_clear(counter_clear)
  );

endmodule

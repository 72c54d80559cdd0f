`timescale 1ns/1ps

module four_state_tb;

  import jde_pkg::*;

  localparam int CHECK_CYCLES = 200;

  // clocks
  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.25;
    forever #0.5 adc_clk = ~adc_clk;
  end

  initial begin
    #0.37;
    forever #2.0 ctl_clk = ~ctl_clk;
  end

  always #5.0 scan_clk = ~scan_clk;

  // pins
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic adc_rst_n = 1'b0;
  logic [79:0] adc_data [N_LANES];
  wire [RECORD_BITS*N_TIMERS-1:0] tie [N_LANES];
  wire link_rx_ready;
  wire [15:0] link_tx_data;
  wire link_tx_valid;
  wire link_reset;
  wire [15:0] scan_out;

  jde_top dut (
    .core_clk     (core_clk),
    .ctl_clk      (ctl_clk),
    .scan_clk     (scan_clk),
    .adc_clk_0    (adc_clk),
    .adc_clk_1    (adc_clk),
    .adc_clk_2    (adc_clk),
    .adc_clk_3    (adc_clk),
    .adc_clk_4    (adc_clk),
    .adc_clk_5    (adc_clk),
    .adc_clk_6    (adc_clk),
    .adc_clk_7    (adc_clk),
    .adc_data_0   (adc_data[0]),
    .adc_data_1   (adc_data[1]),
    .adc_data_2   (adc_data[2]),
    .adc_data_3   (adc_data[3]),
    .adc_data_4   (adc_data[4]),
    .adc_data_5   (adc_data[5]),
    .adc_data_6   (adc_data[6]),
    .adc_data_7   (adc_data[7]),
    .tie_0        (tie[0]),
    .tie_1        (tie[1]),
    .tie_2        (tie[2]),
    .tie_3        (tie[3]),
    .tie_4        (tie[4]),
    .tie_5        (tie[5]),
    .tie_6        (tie[6]),
    .tie_7        (tie[7]),
    .link_rx_data (16'h0000),
    .link_rx_valid(1'b0),
    .link_rx_ready(link_rx_ready),
    .link_tx_data (link_tx_data),
    .link_tx_valid(link_tx_valid),
    .link_tx_ready(1'b1),
    .link_reset   (link_reset),
    .core_rst_n   (core_rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .adc_rst_n    (adc_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // samples
  initial begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      adc_data[lane] = '0;
    end
  end

  always @(posedge adc_clk) begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      adc_data[lane] <= {$urandom, $urandom, $urandom};
    end
  end

  // resets
  // +never_assert=core, ctl, adc or all holds that pin high from time zero
  // ctl and adc reset are released well after core reset, because core reset alone also holds the
  // link and the frame valid bits, which would hide a ctl or adc reset that never arrives.
  localparam real CORE_RELEASE_NS = 16.0;
  localparam real LATE_RELEASE_NS = 80.0;
  localparam real CHECK_START_NS = 20.0;

  string never_assert = "";
  int unknown = 0;
  int missed = 0;
  int checked = 0;

  initial begin
    void'($value$plusargs("never_assert=%s", never_assert));
    if (never_assert == "core" || never_assert == "all") core_rst_n = 1'b1;
    if (never_assert == "ctl" || never_assert == "all") ctl_rst_n = 1'b1;
    if (never_assert == "adc" || never_assert == "all") adc_rst_n = 1'b1;

    #(CORE_RELEASE_NS);
    core_rst_n = 1'b1;
    $display("core reset released at %0.3f ns", $realtime);

    #(LATE_RELEASE_NS - CORE_RELEASE_NS);
    ctl_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    $display("ctl and adc reset released at %0.3f ns", $realtime);

    repeat (CHECK_CYCLES) @(posedge core_clk);

    $display("RESULT four_state_reset %0d unknown values and %0d reset state misses in %0d cycles from %0.0f to %0.0f ns",
             unknown, missed, checked, CHECK_START_NS, $realtime);
    if (unknown != 0 || missed != 0) begin
      $display("FAIL four_state_reset");
      $fatal(1);
    end
    $display("PASS four_state_reset");
    $finish;
  end

  // checks on every core_clk cycle
  // checking starts five ctl_clk cycles into the reset, the latest rise of link_reset
  always @(negedge core_clk) begin
    if ($realtime >= CHECK_START_NS) begin
      checked++;
      check_outputs();
      check_state();
      if ($realtime < LATE_RELEASE_NS) begin
        check_held();
      end
    end
  end

  task automatic report(input string name, input string value);
    unknown++;
    if (unknown <= 20) begin
      $display("unknown %s = %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  task automatic miss(input string text);
    missed++;
    if (missed <= 20) begin
      $display("reset state missed: %s at %0.3f ns", text, $realtime);
    end
  endtask

  `define CHECK(signal) if ($isunknown(signal)) report(`"signal`", $sformatf("%b", signal));

  // pins
  task automatic check_outputs();
    `CHECK(link_rx_ready)
    `CHECK(link_tx_valid)
    `CHECK(link_reset)
    `CHECK(scan_out)
    for (int lane = 0; lane < N_LANES; lane++) begin
      logic [RECORD_BITS*N_TIMERS-1:0] records;

      // copy first, because icarus reports a part-select of a net array element as unknown when it is not
      records = tie[lane];
      if ($isunknown(records)) report($sformatf("tie_%0d", lane), $sformatf("%h", records));
    end
  endtask

  // control state behind the pins
  // icarus takes the else branch of an if on an unknown condition, so an unknown valid or count can
  // still give empty records at the pins, and the registers are checked directly.
  `define LANE_STATE(lane) \
    `CHECK(dut.u_lane_``lane.frame_valid) \
    `CHECK(dut.u_lane_``lane.transfer_valid) \
    `CHECK(dut.u_lane_``lane.slice_valid) \
    `CHECK(dut.u_lane_``lane.slice_boundary_valid) \
    `CHECK(dut.u_lane_``lane.timer_valid) \
    `CHECK(dut.u_lane_``lane.timed_valid) \
    `CHECK(dut.u_lane_``lane.tie_valid) \
    `CHECK(dut.u_lane_``lane.entry_valid) \
    `CHECK(dut.u_lane_``lane.ctx_out_valid) \
    `CHECK(dut.u_lane_``lane.ctx_out_count)

  task automatic check_state();
    `CHECK(dut.core_reset)
    `CHECK(dut.lane_core_reset)
    `CHECK(dut.adc_reset_seen)
    `CHECK(dut.startup_clear)
    `CHECK(dut.lane_frame_valid)
    `CHECK(dut.frames_valid)
    `CHECK(dut.stat_adc_reset)
    `CHECK(dut.stat_queue_empty)
    `CHECK(dut.lane_threshold)
    `CHECK(dut.lane_freeze)
    `CHECK(dut.cdr_period)
    `CHECK(dut.prop_shift)
    `CHECK(dut.int_shift)
    `CHECK(dut.cdr_closed)
    `CHECK(dut.lane_sample_out_valid)
    `CHECK(dut.lane_sample_in_valid)
    `CHECK(dut.lane_symbol_count)
    `CHECK(dut.lane_symbols_valid)
    `CHECK(dut.lane_context_valid)
    `CHECK(dut.u_symbol_context.count_held)
    `CHECK(dut.u_symbol_context.valid_held)
    `CHECK(dut.bin_req_valid)
    `CHECK(dut.bin_grant_valid)
    `CHECK(dut.bin_data_valid)
    `CHECK(dut.clear_start)
    `CHECK(dut.clear_busy)
    `CHECK(dut.bin_path_idle)
    `CHECK(dut.access_valid)
    `CHECK(dut.access_write)
    `CHECK(dut.access_ready)
    `CHECK(dut.access_done)
    `CHECK(dut.neq_start)
    `CHECK(dut.neq_valid)
    `CHECK(dut.neq_ready)
    `CHECK(dut.neq_busy)
    `CHECK(dut.counter_clear)
    `CHECK(dut.u_link_port.request_valid)
    `CHECK(dut.u_link_port.response_word_valid)
    `CHECK(dut.u_link_port.u_decoder.state)
    `CHECK(dut.u_link_port.u_rx_fifo.write_pointer)
    `CHECK(dut.u_link_port.u_rx_fifo.read_pointer)
    `CHECK(dut.u_link_port.u_tx_fifo.write_pointer)
    `CHECK(dut.u_link_port.u_tx_fifo.read_pointer)
    `LANE_STATE(0)
    `LANE_STATE(1)
    `LANE_STATE(2)
    `LANE_STATE(3)
    `LANE_STATE(4)
    `LANE_STATE(5)
    `LANE_STATE(6)
    `LANE_STATE(7)
  endtask

  // while ctl and adc reset are held after core release
  task automatic check_held();
    if (link_reset !== 1'b1) miss($sformatf("link_reset = %b", link_reset));
    if (link_rx_ready !== 1'b0) miss($sformatf("link_rx_ready = %b", link_rx_ready));
    if (link_tx_valid !== 1'b0) miss($sformatf("link_tx_valid = %b", link_tx_valid));
    if (dut.frames_valid !== 1'b0) miss($sformatf("frames_valid = %b", dut.frames_valid));
    if (dut.lane_frame_valid !== '0) miss($sformatf("lane frame_valid = %b", dut.lane_frame_valid));
    for (int lane = 0; lane < N_LANES; lane++) begin
      logic [RECORD_BITS*N_TIMERS-1:0] records;

      records = tie[lane];
      if (records !== {N_TIMERS{BANK_EMPTY, 15'd0}}) miss($sformatf("tie_%0d = %h", lane, records));
    end
  endtask

endmodule

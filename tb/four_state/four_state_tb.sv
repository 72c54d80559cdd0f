`timescale 1ns/1ps

module four_state_tb;

  import jde_pkg::*;

  localparam real RESET_NS = 16.0;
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
  string never_assert = "";
  int unknown = 0;
  int checked = 0;

  initial begin
    void'($value$plusargs("never_assert=%s", never_assert));
    if (never_assert == "core" || never_assert == "all") core_rst_n = 1'b1;
    if (never_assert == "ctl" || never_assert == "all") ctl_rst_n = 1'b1;
    if (never_assert == "adc" || never_assert == "all") adc_rst_n = 1'b1;

    #(RESET_NS);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      check_outputs();
    end

    $display("RESULT four_state_reset %0d unknown control outputs in %0d cycles after release", unknown, checked);
    if (unknown != 0) begin
      $display("FAIL four_state_reset");
      $fatal(1);
    end
    $display("PASS four_state_reset");
    $finish;
  end

  // control outputs
  task automatic report(input string name, input logic [4:0] value);
    unknown++;
    if (unknown <= 20) begin
      $display("unknown %s = %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  task automatic check_outputs();
    checked++;
    if ($isunknown(link_rx_ready)) report("link_rx_ready", 5'(link_rx_ready));
    if ($isunknown(link_tx_valid)) report("link_tx_valid", 5'(link_tx_valid));
    if ($isunknown(link_reset)) report("link_reset", 5'(link_reset));
    for (int lane = 0; lane < N_LANES; lane++) begin
      logic [RECORD_BITS*N_TIMERS-1:0] records;

      // copy first, because icarus reports a part-select of a net array element as unknown when it is not
      records = tie[lane];
      for (int record = 0; record < N_TIMERS; record++) begin
        logic [4:0] bank;

        bank = records[RECORD_BITS*record+15 +: 5];
        if ($isunknown(bank)) begin
          report($sformatf("tie_%0d[%0d:%0d]", lane, RECORD_BITS*record+19, RECORD_BITS*record+15), bank);
        end
      end
    end
  endtask

endmodule

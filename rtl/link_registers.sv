module link_registers (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         write_valid,
  input  logic [11:0]  address,
  input  logic [22:0]  write_data,
  output logic [31:0]  read_data,

  output logic         cdr_closed,
  output logic         freeze,
  output logic [29:0]  threshold,
  output logic [22:0]  cdr_period,
  output logic [4:0]   prop_shift,
  output logic [4:0]   int_shift,

  input  logic         frames_valid,
  input  logic         bin_path_idle,
  input  logic         clear_busy,
  input  logic         neq_busy,
  input  logic [22:0]  period_now,

  input  logic [255:0] counter_value,
  output logic [7:0]   counter_clear
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS = 12'h002;
  localparam logic [11:0] ADDRESS_THRESHOLD_0 = 12'h003;
  localparam logic [11:0] ADDRESS_CDR_PERIOD = 12'h006;
  localparam logic [11:0] ADDRESS_CDR_GAIN = 12'h007;
  localparam logic [11:0] ADDRESS_CDR_PERIOD_NOW = 12'h008;
  localparam logic [11:0] ADDRESS_COUNTER_0 = 12'h010;

  localparam logic [31:0] ID_VALUE = {16'h4A44, 8'h01, 8'(jde_pkg::N_TIMERS)};
  localparam logic [9:0]  THRESHOLD_DEFAULT [3] = '{10'd256, 10'd512, 10'd768};
  localparam logic [22:0] CDR_PERIOD_DEFAULT = 23'h0489FF;
  localparam logic [4:0]  PROP_SHIFT_DEFAULT = 5'd12;
  localparam logic [4:0]  INT_SHIFT_DEFAULT = 5'd20;

  logic        period_clk;
  logic        gain_clk;
  logic [31:0] read_next;

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      cdr_closed <= 1'b0;
      freeze <= 1'b0;
    end else if (write_valid && address == ADDRESS_CONTROL) begin
      cdr_closed <= write_data[0];
      freeze <= write_data[1];
    end
  end

  // thresholds
  for (genvar index = 0; index < 3; index++) begin : gen_threshold
    logic       threshold_clk;
    logic [9:0] threshold_value;

    clock_gate u_threshold_gate (
      .clk        (clk),
      .enable     (reset || (write_valid && address == ADDRESS_THRESHOLD_0 + 12'(index))),
      .test_enable(test_enable),
      .gated_clk  (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (reset) begin
        threshold_value <= THRESHOLD_DEFAULT[index];
      end else begin
        threshold_value <= write_data[9:0];
      end
    end

    assign threshold[10*index +: 10] = threshold_value;
  end

  // loop settings
  clock_gate u_period_gate (
    .clk        (clk),
    .enable     (reset || (write_valid && address == ADDRESS_CDR_PERIOD)),
    .test_enable(test_enable),
    .gated_clk  (period_clk)
  );

  always_ff @(posedge period_clk) begin
    if (reset) begin
      cdr_period <= CDR_PERIOD_DEFAULT;
    end else begin
      cdr_period <= write_data[22:0];
    end
  end

  clock_gate u_gain_gate (
    .clk        (clk),
    .enable     (reset || (write_valid && address == ADDRESS_CDR_GAIN)),
    .test_enable(test_enable),
    .gated_clk  (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (reset) begin
      prop_shift <= PROP_SHIFT_DEFAULT;
      int_shift <= INT_SHIFT_DEFAULT;
    end else begin
      prop_shift <= write_data[4:0];
      int_shift <= write_data[12:8];
    end
  end

  // counters clear on any write
  for (genvar index = 0; index < 8; index++) begin : gen_counter_clear
    assign counter_clear[index] = write_valid && address == ADDRESS_COUNTER_0 + 12'(index);
  end

  // read data, registered
  always_comb begin
    read_next = 32'h0000_0000;
    case (address)
      ADDRESS_ID: read_next = ID_VALUE;
      ADDRESS_CONTROL: read_next = {30'd0, freeze, cdr_closed};
      ADDRESS_STATUS: read_next = {28'd0, neq_busy, clear_busy, bin_path_idle, frames_valid};
      ADDRESS_THRESHOLD_0: read_next = {22'd0, threshold[9:0]};
      ADDRESS_THRESHOLD_0 + 12'd1: read_next = {22'd0, threshold[19:10]};
      ADDRESS_THRESHOLD_0 + 12'd2: read_next = {22'd0, threshold[29:20]};
      ADDRESS_CDR_PERIOD: read_next = {9'd0, cdr_period};
      ADDRESS_CDR_GAIN: read_next = {19'd0, int_shift, 3'd0, prop_shift};
      ADDRESS_CDR_PERIOD_NOW: read_next = {9'd0, period_now};
      default: begin
        if (address[11:3] == ADDRESS_COUNTER_0[11:3]) begin
          read_next = counter_value[32*address[2:0] +: 32];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    read_data <= read_next;
  end

endmodule

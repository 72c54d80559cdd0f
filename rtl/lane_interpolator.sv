module lane_interpolator
  import jde_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   in_valid,
  input  logic [2:0]             in_interval,
  input  logic [1:0]             in_threshold,
  input  logic                   in_rising,
  input  logic [SAMPLE_BITS-1:0] in_start,
  input  logic [SAMPLE_BITS-1:0] in_end,
  input  logic [SAMPLE_BITS-1:0] in_level,
  output logic                   out_valid,
  output logic [1:0]             out_threshold,
  output logic                   out_rising,
  output logic [9:0]             out_time
);

  localparam int TRIAL_BITS = SAMPLE_BITS + 4;

  // quotient digit from the signs of the trials 8r - kd, k = 1 to 7, which
  // fall as k rises: the digit counts the trials that are not negative
  function automatic logic [2:0] digit(input logic [7:1] positive);
    digit[2] = positive[4];
    digit[1] = positive[4] ? positive[6] : positive[2];
    digit[0] = (positive[1] & ~positive[2]) | (positive[3] & ~positive[4]) | (positive[5] & ~positive[6]) | positive[7];
  endfunction

  logic signed [TRIAL_BITS-1:0] first_trial [8];
  logic [7:1]                   first_positive;
  logic [7:0]                   first_select;
  logic [2:0]                   first_digit;
  logic [SAMPLE_BITS-1:0]       first_remainder;
  logic                         middle_valid;
  logic [3:0]                   middle_sample;
  logic [1:0]                   middle_threshold;
  logic                         middle_rising;
  logic [SAMPLE_BITS-1:0]       middle_remainder;
  logic [SAMPLE_BITS-1:0]       middle_divisor;
  logic [2:0]                   middle_digit;
  logic signed [TRIAL_BITS-1:0] second_trial [1:7];
  logic [7:1]                   second_positive;
  logic                         middle_clk;
  logic                         out_clk;
  logic signed [TRIAL_BITS-1:0] start;
  logic signed [TRIAL_BITS-1:0] finish;
  logic signed [TRIAL_BITS-1:0] level;
  logic signed [TRIAL_BITS-1:0] remainder;
  logic signed [TRIAL_BITS-1:0] divisor;

  // first stage, steps 1 to 3
  // three restoring steps are taken at once: with n = level - start and
  // d = end - start, every trial 8n - kd is summed straight from the operands
  // so that no subtraction waits for another
  assign start = TRIAL_BITS'(in_start);
  assign finish = TRIAL_BITS'(in_end);
  assign level = TRIAL_BITS'(in_level);

  assign first_trial[0] = (level <<< 3) - (start <<< 3);
  assign first_trial[1] = (level <<< 3) - finish - (start <<< 3) + start;
  assign first_trial[2] = (level <<< 3) - (finish <<< 1) - (start <<< 2) - (start <<< 1);
  assign first_trial[3] = (level <<< 3) - (finish <<< 1) - finish - (start <<< 2) - start;
  assign first_trial[4] = (level <<< 3) - (finish <<< 2) - (start <<< 2);
  assign first_trial[5] = (level <<< 3) - (finish <<< 2) - finish - (start <<< 1) - start;
  assign first_trial[6] = (level <<< 3) - (finish <<< 2) - (finish <<< 1) - (start <<< 1);
  assign first_trial[7] = (level <<< 3) - (finish <<< 3) + finish - start;

  // the remainder is the last trial that is not negative, picked one-hot
  // straight from the signs so that it does not wait for the digit
  always_comb begin
    for (int k = 1; k < 8; k++) begin
      first_positive[k] = !first_trial[k][TRIAL_BITS-1];
    end
    first_digit = digit(first_positive);
    first_select[0] = !first_positive[1];
    for (int k = 1; k < 7; k++) begin
      first_select[k] = first_positive[k] & !first_positive[k+1];
    end
    first_select[7] = first_positive[7];
    first_remainder = '0;
    for (int k = 0; k < 8; k++) begin
      first_remainder = first_remainder | ({SAMPLE_BITS{first_select[k]}} & first_trial[k][SAMPLE_BITS-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= in_valid;
    end
  end

  clock_gate u_middle_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(test_enable),
    .gated_clk  (middle_clk)
  );

  // the crossing time leaves as (i - 1) * 64 + fraction, in 1/64 sample
  always_ff @(posedge middle_clk) begin
    middle_sample <= {in_interval == 3'd0, in_interval - 3'd1};
    middle_threshold <= in_threshold;
    middle_rising <= in_rising;
    middle_remainder <= first_remainder;
    middle_divisor <= in_end - in_start;
    middle_digit <= first_digit;
  end

  // second stage, steps 4 to 6
  assign remainder = TRIAL_BITS'(middle_remainder);
  assign divisor = TRIAL_BITS'(middle_divisor);

  assign second_trial[1] = (remainder <<< 3) - divisor;
  assign second_trial[2] = (remainder <<< 3) - (divisor <<< 1);
  assign second_trial[3] = (remainder <<< 3) - (divisor <<< 1) - divisor;
  assign second_trial[4] = (remainder <<< 3) - (divisor <<< 2);
  assign second_trial[5] = (remainder <<< 3) - (divisor <<< 2) - divisor;
  assign second_trial[6] = (remainder <<< 3) - (divisor <<< 2) - (divisor <<< 1);
  assign second_trial[7] = (remainder <<< 3) - (divisor <<< 3) + divisor;

  always_comb begin
    for (int k = 1; k < 8; k++) begin
      second_positive[k] = !second_trial[k][TRIAL_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= middle_valid;
    end
  end

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (middle_valid),
    .test_enable(test_enable),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_threshold <= middle_threshold;
    out_rising <= middle_rising;
    out_time <= {middle_sample, middle_digit, digit(second_positive)};
  end

endmodule

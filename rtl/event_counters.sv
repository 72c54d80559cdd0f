module event_counters
  import jde_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  input  logic [3*N_LANES-1:0] crossings,
  input  logic [3*N_LANES-1:0] unclassified,
  input  logic [3*N_LANES-1:0] clamped,
  input  logic [5*N_LANES-1:0] timer_overflow,
  input  logic [3*N_LANES-1:0] queue_full,
  input  logic [3*N_LANES-1:0] frozen_discard,
  input  logic [4:0]           saturated_discard,
  input  logic [4:0]           binned,

  input  logic [7:0]           clear,
  output logic [255:0]         value
);

  localparam int COUNTERS = 8;
  localparam int INCREMENT_BITS = 8;

  logic [3*N_LANES-1:0]      crossings_q;
  logic [3*N_LANES-1:0]      unclassified_q;
  logic [3*N_LANES-1:0]      clamped_q;
  logic [5*N_LANES-1:0]      timer_overflow_q;
  logic [3*N_LANES-1:0]      queue_full_q;
  logic [3*N_LANES-1:0]      frozen_discard_q;
  logic [4:0]                saturated_discard_q;
  logic [4:0]                binned_q;
  logic [INCREMENT_BITS-1:0] lane_total [6];
  logic [INCREMENT_BITS-1:0] increment [COUNTERS];

  // capture beside the lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      crossings_q <= '0;
      unclassified_q <= '0;
      clamped_q <= '0;
      timer_overflow_q <= '0;
      queue_full_q <= '0;
      frozen_discard_q <= '0;
      saturated_discard_q <= '0;
      binned_q <= '0;
    end else begin
      crossings_q <= crossings;
      unclassified_q <= unclassified;
      clamped_q <= clamped;
      timer_overflow_q <= timer_overflow;
      queue_full_q <= queue_full;
      frozen_discard_q <= frozen_discard;
      saturated_discard_q <= saturated_discard;
      binned_q <= binned;
    end
  end

  // sum over the lanes
  always_comb begin
    for (int counter = 0; counter < 6; counter++) begin
      lane_total[counter] = '0;
    end
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_total[0] = lane_total[0] + INCREMENT_BITS'(crossings_q[3*lane +: 3]);
      lane_total[1] = lane_total[1] + INCREMENT_BITS'(unclassified_q[3*lane +: 3]);
      lane_total[2] = lane_total[2] + INCREMENT_BITS'(clamped_q[3*lane +: 3]);
      lane_total[3] = lane_total[3] + INCREMENT_BITS'(timer_overflow_q[5*lane +: 5]);
      lane_total[4] = lane_total[4] + INCREMENT_BITS'(queue_full_q[3*lane +: 3]);
      lane_total[5] = lane_total[5] + INCREMENT_BITS'(frozen_discard_q[3*lane +: 3]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        increment[counter] <= '0;
      end
    end else begin
      for (int counter = 0; counter < 6; counter++) begin
        increment[counter] <= lane_total[counter];
      end
      increment[6] <= INCREMENT_BITS'(saturated_discard_q);
      increment[7] <= INCREMENT_BITS'(binned_q);
    end
  end

  // saturating accumulators
  // the upper 24 bits only ever count the carry out of the low byte. Their
  // increment is formed beside the low add, and whether they are all ones is
  // kept in a register of its own, so saturation does not wait for a 24-bit AND.
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : gen_counter
    logic [INCREMENT_BITS:0]    low_sum;
    logic [31:INCREMENT_BITS]   upper_next;
    logic                       upper_almost;
    logic                       upper_full;
    logic                       update;
    logic                       counter_clk;
    logic [31:0]                count;

    assign low_sum = {1'b0, count[INCREMENT_BITS-1:0]} + (INCREMENT_BITS+1)'(increment[counter]);
    assign upper_next = count[31:INCREMENT_BITS] + 1'b1;
    assign upper_almost = &count[31:INCREMENT_BITS+1] && !count[INCREMENT_BITS];
    assign update = reset || clear[counter] || increment[counter] != '0;

    clock_gate u_counter_gate (
      .clk        (clk),
      .enable     (update),
      .test_enable(test_enable),
      .gated_clk  (counter_clk)
    );

    // a write that clears keeps the events of its own cycle
    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= '0;
      end else if (clear[counter]) begin
        count <= 32'(increment[counter]);
      end else if (low_sum[INCREMENT_BITS] && upper_full) begin
        count <= '1;
      end else if (low_sum[INCREMENT_BITS]) begin
        count <= {upper_next, low_sum[INCREMENT_BITS-1:0]};
      end else begin
        count <= {count[31:INCREMENT_BITS], low_sum[INCREMENT_BITS-1:0]};
      end
    end

    always_ff @(posedge counter_clk) begin
      if (reset || clear[counter]) begin
        upper_full <= 1'b0;
      end else if (low_sum[INCREMENT_BITS]) begin
        upper_full <= upper_full || upper_almost;
      end
    end

    assign value[32*counter +: 32] = count;
  end

endmodule

module lane_tie
  import jde_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_enable,
  input  logic [CENTRE_BITS-1:0]    centre,
  input  logic [PERIOD_BITS-1:0]    period,
  input  logic                      parity,
  input  logic [N_TIMERS-1:0]       in_valid,
  input  logic [2*N_TIMERS-1:0]     in_threshold,
  input  logic [N_TIMERS-1:0]       in_rising,
  input  logic [10*N_TIMERS-1:0]    in_time,
  output logic [N_TIMERS-1:0]       out_valid,
  output logic [TIE_BITS*N_TIMERS-1:0] out_tie,
  output logic [N_TIMERS-1:0]       out_clamped,
  output logic [2*N_TIMERS-1:0]     out_centre_index,
  output logic [N_TIMERS-1:0]       out_parity,
  output logic [2*N_TIMERS-1:0]     out_threshold,
  output logic [N_TIMERS-1:0]       out_rising
);

  // times in 1/64 sample, the unit of a crossing time
  localparam int WIDE_BITS = CENTRE_BITS + 2;
  localparam int SHIFT = FRACTION_BITS - 6;
  localparam int WHOLE_BITS = WIDE_BITS - SHIFT;
  localparam int CENTRE_TIME_BITS = 10;
  localparam int EDGE_TIME_BITS = 12;
  localparam int OFFSET_BITS = EDGE_TIME_BITS + 1;
  localparam logic signed [OFFSET_BITS-1:0] TIE_MAX = OFFSET_BITS'((1 << (TIE_BITS - 1)) - 1);
  localparam logic signed [OFFSET_BITS-1:0] TIE_MIN = -OFFSET_BITS'(1 << (TIE_BITS - 1));

  // saturate a time to a narrower signed field
  function automatic logic [EDGE_TIME_BITS-1:0] narrow(input logic [WHOLE_BITS-1:0] value, input int bits);
    logic fits;
    fits = 1'b1;
    for (int i = bits - 1; i < WHOLE_BITS - 1; i++) begin
      fits = fits & (value[i] == value[WHOLE_BITS-1]);
    end
    if (fits) begin
      narrow = EDGE_TIME_BITS'(signed'(value[EDGE_TIME_BITS-1:0]));
    end else if (value[WHOLE_BITS-1]) begin
      narrow = EDGE_TIME_BITS'(-(1 << (bits - 1)));
    end else begin
      narrow = EDGE_TIME_BITS'((1 << (bits - 1)) - 1);
    end
  endfunction

  logic signed [WIDE_BITS-1:0]        centre_wide;
  logic signed [WIDE_BITS-1:0]        period_wide;
  logic signed [WIDE_BITS-1:0]        half_down;
  logic signed [WIDE_BITS-1:0]        half_carry;
  logic signed [WIDE_BITS-1:0]        centre_sum [2];
  logic signed [WIDE_BITS-1:0]        edge_sum [3];
  logic                               sum_parity;
  logic signed [CENTRE_TIME_BITS-1:0] whole_centre_time [2];
  logic signed [EDGE_TIME_BITS-1:0]   whole_edge_time [3];
  logic                               whole_parity;
  logic signed [CENTRE_TIME_BITS-1:0] centre_time [2];
  logic signed [EDGE_TIME_BITS-1:0]   edge_time [3];
  logic                               frame_parity;
  logic signed [CENTRE_TIME_BITS-1:0] crossing_time [N_TIMERS];
  logic signed [OFFSET_BITS-1:0]      offset [N_TIMERS][3];
  logic [TIE_BITS-1:0]                offset_tie [N_TIMERS][3];
  logic                               offset_clamped [N_TIMERS][3];
  logic                               after_first [N_TIMERS];
  logic                               after_second [N_TIMERS];
  logic [1:0]                         index_now [N_TIMERS];
  logic                               clamped_now [N_TIMERS];
  logic [TIE_BITS-1:0]                tie_now [N_TIMERS];
  logic [N_TIMERS-1:0]                gated_clk;

  // centre and ideal edge times of the frame, cycles 4 to 6
  // centres are rounded down and edges up to 1/64 sample, which keeps the
  // full-precision result: for an integer t, t <= c holds exactly when
  // t <= floor(c), and floor(t - e) equals t - ceil(e)
  assign centre_wide = WIDE_BITS'(signed'(centre));
  assign period_wide = WIDE_BITS'(period);
  assign half_down = WIDE_BITS'(period[PERIOD_BITS-1:1]);
  assign half_carry = WIDE_BITS'(period[0]);

  // floor(T/2) gives the TIE of the exact half period, because an odd T puts
  // the exact edge halfway between two steps, never on a 1/64 boundary
  always_ff @(posedge clk) begin
    centre_sum[0] <= centre_wide;
    centre_sum[1] <= centre_wide + period_wide;
    edge_sum[0] <= centre_wide - half_down;
    edge_sum[1] <= centre_wide + half_down + half_carry;
    edge_sum[2] <= centre_wide + period_wide + half_down + half_carry;
    sum_parity <= parity;
  end

  // saturation keeps every compare and clamp result, since a crossing
  // time lies between -64 and 447
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      whole_centre_time[j] <= CENTRE_TIME_BITS'(narrow(centre_sum[j][WIDE_BITS-1:SHIFT], CENTRE_TIME_BITS));
    end
    for (int j = 0; j < 3; j++) begin
      whole_edge_time[j] <= narrow(edge_sum[j][WIDE_BITS-1:SHIFT] + WHOLE_BITS'(|edge_sum[j][SHIFT-1:0]), EDGE_TIME_BITS);
    end
    whole_parity <= sum_parity;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      centre_time[j] <= whole_centre_time[j];
    end
    for (int j = 0; j < 3; j++) begin
      edge_time[j] <= whole_edge_time[j];
    end
    frame_parity <= whole_parity;
  end

  // per timer, cycle 7: first centre at or after the crossing, TIE and clamp
  always_comb begin
    for (int r = 0; r < N_TIMERS; r++) begin
      crossing_time[r] = in_time[10*r +: 10];
      after_first[r] = crossing_time[r] > centre_time[0];
      after_second[r] = crossing_time[r] > centre_time[1];
      for (int j = 0; j < 3; j++) begin
        offset[r][j] = OFFSET_BITS'(crossing_time[r]) - OFFSET_BITS'(edge_time[j]);
        offset_clamped[r][j] = offset[r][j] > TIE_MAX || offset[r][j] < TIE_MIN;
        if (offset[r][j] > TIE_MAX) begin
          offset_tie[r][j] = TIE_MAX[TIE_BITS-1:0];
        end else if (offset[r][j] < TIE_MIN) begin
          offset_tie[r][j] = TIE_MIN[TIE_BITS-1:0];
        end else begin
          offset_tie[r][j] = offset[r][j][TIE_BITS-1:0];
        end
      end
      if (!after_first[r]) begin
        index_now[r] = 2'd0;
      end else if (!after_second[r]) begin
        index_now[r] = 2'd1;
      end else begin
        index_now[r] = 2'd2;
      end
      tie_now[r] = offset_tie[r][index_now[r]];
      clamped_now[r] = offset_clamped[r][index_now[r]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  for (genvar r = 0; r < N_TIMERS; r++) begin : g_timer
    logic [TIE_BITS-1:0] tie_q;
    logic                clamped_q;
    logic [1:0]          index_q;
    logic                parity_q;
    logic [1:0]          threshold_q;
    logic                rising_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (in_valid[r]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk[r])
    );

    always_ff @(posedge gated_clk[r]) begin
      tie_q <= tie_now[r];
      clamped_q <= clamped_now[r];
      index_q <= index_now[r];
      parity_q <= frame_parity ^ index_now[r][0];
      threshold_q <= in_threshold[2*r +: 2];
      rising_q <= in_rising[r];
    end

    assign out_tie[TIE_BITS*r +: TIE_BITS] = tie_q;
    assign out_clamped[r] = clamped_q;
    assign out_centre_index[2*r +: 2] = index_q;
    assign out_parity[r] = parity_q;
    assign out_threshold[2*r +: 2] = threshold_q;
    assign out_rising[r] = rising_q;
  end

endmodule

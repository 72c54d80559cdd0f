module cdr_loop (
  input  logic         clk,
  input  logic         reset,

  input  logic [103:0] pd_value,

  input  logic         closed,
  input  logic [22:0]  period_setting,
  input  logic [4:0]   prop_shift,
  input  logic [4:0]   int_shift,
  output logic [22:0]  period_now,

  output logic [191:0] phase_centre,
  output logic [183:0] phase_period,
  output logic [7:0]   phase_parity
);

  localparam int LANES = jde_pkg::N_LANES;
  localparam int PD_BITS = jde_pkg::PD_BITS;
  localparam int FRACTION_BITS = jde_pkg::FRACTION_BITS;
  localparam int CENTRE_BITS = jde_pkg::CENTRE_BITS;
  localparam int PERIOD_BITS = jde_pkg::PERIOD_BITS;
  localparam int SUM_BITS = 16;
  localparam int SCALED_BITS = SUM_BITS + 10;
  localparam int FILTER_BITS = SCALED_BITS + 1;
  localparam int MULTIPLES = 16;
  localparam int CENTRES = 2 * LANES - 1;
  localparam int STATE_BITS = FRACTION_BITS + 12;
  localparam logic [PERIOD_BITS-1:0] PERIOD_MIN = PERIOD_BITS'(4 << FRACTION_BITS);
  localparam logic [PERIOD_BITS-1:0] PERIOD_MAX = PERIOD_BITS'(64 << FRACTION_BITS);
  localparam logic [FILTER_BITS-1:0] BELOW_MIN = FILTER_BITS'(-(4 << FRACTION_BITS));
  localparam logic [FILTER_BITS-1:0] ABOVE_MAX = FILTER_BITS'(-((64 << FRACTION_BITS) + 1));
  localparam logic [STATE_BITS-1:0] PAST_FRAME = STATE_BITS'((1 << FRACTION_BITS) - 1);
  localparam logic [STATE_BITS-1:0] FRAME_BACK = STATE_BITS'(-(64 << FRACTION_BITS));

  logic signed [SUM_BITS-1:0]    pd_total;
  logic signed [SUM_BITS-1:0]    pd_sum;
  logic signed [SCALED_BITS-1:0] pd_scaled;
  logic signed [SCALED_BITS-1:0] proportional;
  logic signed [SCALED_BITS-1:0] integral;
  logic [FILTER_BITS-1:0]        integral_held;
  logic [PERIOD_BITS-1:0]        frame_sum;
  logic [PERIOD_BITS-1:0]        integral_sum;
  logic                          frame_below_min;
  logic                          frame_at_most_max;
  logic                          integral_below_min;
  logic                          integral_at_most_max;
  logic [PERIOD_BITS-1:0]        setting_clamped;
  logic [PERIOD_BITS-1:0]        period_integral;
  logic [PERIOD_BITS-1:0]        period_frame;
  logic [STATE_BITS-1:0]         offset [1:MULTIPLES];
  logic [PERIOD_BITS-1:0]        multiples_period;
  logic [STATE_BITS-1:0]         state_sum;
  logic [STATE_BITS-1:0]         state_carry;
  logic                          first_parity;
  logic [STATE_BITS-1:0]         candidate_sum [MULTIPLES+1];
  logic [STATE_BITS-1:0]         candidate_carry [MULTIPLES+1];
  logic [MULTIPLES:0]            before_end;
  logic [MULTIPLES:1]            next_index;
  logic [STATE_BITS-1:0]         next_sum;
  logic [STATE_BITS-1:0]         next_carry;
  logic                          next_odd;
  logic signed [CENTRE_BITS-1:0] centre [CENTRES];
  logic                          frame_parity;
  logic [PERIOD_BITS-1:0]        frame_period;

  // phase-detector sum
  always_comb begin
    pd_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pd_sum = pd_sum + SUM_BITS'($signed(pd_value[PD_BITS*lane +: PD_BITS]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pd_total <= '0;
    end else begin
      pd_total <= pd_sum;
    end
  end

  // gains, one stage ahead of the filter
  assign pd_scaled = {pd_total, 10'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      proportional <= '0;
      integral <= '0;
    end else begin
      proportional <= pd_scaled >>> prop_shift;
      integral <= pd_scaled >>> int_shift;
    end
  end

  // proportional-integral filter
  // the clamp decisions come from the sign of each sum against its bound,
  // formed beside the adder and not behind it.
  assign integral_held = FILTER_BITS'(period_integral);
  assign frame_sum = period_integral + proportional[PERIOD_BITS-1:0];
  assign integral_sum = period_integral + integral[PERIOD_BITS-1:0];

  sum_sign #(.WIDTH(FILTER_BITS)) u_frame_min (
    .first   (integral_held),
    .second  (FILTER_BITS'(proportional)),
    .third   (BELOW_MIN),
    .negative(frame_below_min)
  );

  sum_sign #(.WIDTH(FILTER_BITS)) u_frame_max (
    .first   (integral_held),
    .second  (FILTER_BITS'(proportional)),
    .third   (ABOVE_MAX),
    .negative(frame_at_most_max)
  );

  sum_sign #(.WIDTH(FILTER_BITS)) u_integral_min (
    .first   (integral_held),
    .second  (FILTER_BITS'(integral)),
    .third   (BELOW_MIN),
    .negative(integral_below_min)
  );

  sum_sign #(.WIDTH(FILTER_BITS)) u_integral_max (
    .first   (integral_held),
    .second  (FILTER_BITS'(integral)),
    .third   (ABOVE_MAX),
    .negative(integral_at_most_max)
  );

  always_comb begin
    if (period_setting < PERIOD_MIN) begin
      setting_clamped = PERIOD_MIN;
    end else if (period_setting > PERIOD_MAX) begin
      setting_clamped = PERIOD_MAX;
    end else begin
      setting_clamped = period_setting;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !closed) begin
      period_integral <= setting_clamped;
      period_frame <= setting_clamped;
    end else begin
      if (integral_below_min) begin
        period_integral <= PERIOD_MIN;
      end else if (!integral_at_most_max) begin
        period_integral <= PERIOD_MAX;
      end else begin
        period_integral <= integral_sum;
      end
      if (frame_below_min) begin
        period_frame <= PERIOD_MIN;
      end else if (!frame_at_most_max) begin
        period_frame <= PERIOD_MAX;
      end else begin
        period_frame <= frame_sum;
      end
    end
  end

  assign period_now = period_integral;

  // multiples of T, less one frame, are registered ahead of the NCO. They are
  // exact up to 16T, so the candidates below rise with j and the first one
  // beyond the frame is found from neighbouring pairs alone.
  always_ff @(posedge clk) begin
    for (int index = 1; index <= MULTIPLES; index++) begin
      offset[index] <= STATE_BITS'(index) * STATE_BITS'(period_frame) - STATE_BITS'(64 << FRACTION_BITS);
    end
    multiples_period <= period_frame;
  end

  // NCO, one frame a cycle
  // the first centre c0 is held as a carry-save pair, so the recurrence has one
  // carry-save level, a sign tree and a select, and no full add. Candidate j is
  // c0 + j*T - 64; the next frame starts at the first candidate above -1.
  always_comb begin
    candidate_sum[0] = state_sum ^ state_carry ^ FRAME_BACK;
    candidate_carry[0] = {(state_sum[STATE_BITS-2:0] & state_carry[STATE_BITS-2:0]) |
                          (state_sum[STATE_BITS-2:0] & FRAME_BACK[STATE_BITS-2:0]) |
                          (state_carry[STATE_BITS-2:0] & FRAME_BACK[STATE_BITS-2:0]), 1'b0};
    for (int index = 1; index <= MULTIPLES; index++) begin
      candidate_sum[index] = state_sum ^ state_carry ^ offset[index];
      candidate_carry[index] = {(state_sum[STATE_BITS-2:0] & state_carry[STATE_BITS-2:0]) |
                                (state_sum[STATE_BITS-2:0] & offset[index][STATE_BITS-2:0]) |
                                (state_carry[STATE_BITS-2:0] & offset[index][STATE_BITS-2:0]), 1'b0};
    end
  end

  assign before_end[0] = 1'b1;

  for (genvar index = 1; index <= MULTIPLES; index++) begin : gen_candidate
    sum_sign #(.WIDTH(STATE_BITS)) u_past_frame (
      .first   (candidate_sum[index]),
      .second  (candidate_carry[index]),
      .third   (PAST_FRAME),
      .negative(before_end[index])
    );

    assign next_index[index] = before_end[index-1] && !before_end[index];
  end

  always_comb begin
    next_sum = '0;
    next_carry = '0;
    next_odd = 1'b0;
    for (int index = 1; index <= MULTIPLES; index++) begin
      next_sum = next_sum | ({STATE_BITS{next_index[index]}} & candidate_sum[index]);
      next_carry = next_carry | ({STATE_BITS{next_index[index]}} & candidate_carry[index]);
      next_odd = next_odd | (next_index[index] && index[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_sum <= '0;
      state_carry <= '0;
      first_parity <= 1'b0;
    end else begin
      state_sum <= next_sum;
      state_carry <= next_carry;
      first_parity <= first_parity ^ next_odd;
    end
  end

  // candidates of this frame, resolved outside the recurrence
  // they are the centres less 64 samples, which the lane constants allow for.
  always_ff @(posedge clk) begin
    for (int index = 0; index < CENTRES; index++) begin
      centre[index] <= CENTRE_BITS'(candidate_sum[index] + candidate_carry[index]);
    end
    frame_parity <= first_parity;
    frame_period <= multiples_period;
  end

  // lane phase, then one delivery register beside every lane
  // lane k owns at most 2k centres below its window because T is at least four
  // samples, so its first centre is one of centres 0 to 2k. Every centre here is
  // held 64 samples early.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    localparam logic signed [CENTRE_BITS-1:0] WINDOW_START = CENTRE_BITS'((8 * lane - 65) * (1 << FRACTION_BITS));
    localparam logic [7:0] LANE_OFFSET = 8'(8 * lane - 64);

    logic [2*lane:0]        after;
    logic [2*lane:0]        first;
    logic                   after_below;
    logic [CENTRE_BITS-1:0] selected;
    logic                   selected_odd;
    logic [CENTRE_BITS-1:0] lane_centre;
    logic                   lane_parity;
    logic [PERIOD_BITS-1:0] lane_period;

    always_comb begin
      for (int index = 0; index <= 2 * lane; index++) begin
        after[index] = centre[index] > WINDOW_START;
      end
      after_below = 1'b0;
      for (int index = 0; index <= 2 * lane; index++) begin
        first[index] = after[index] && !after_below;
        after_below = after_below || after[index];
      end
      selected = '0;
      selected_odd = 1'b0;
      for (int index = 0; index <= 2 * lane; index++) begin
        selected = selected | ({CENTRE_BITS{first[index]}} & centre[index]);
        selected_odd = selected_odd | (first[index] && index[0]);
      end
    end

    // only the integer bits change when the lane offset is taken off
    always_ff @(posedge clk) begin
      lane_centre <= {selected[CENTRE_BITS-1:FRACTION_BITS] - LANE_OFFSET, selected[FRACTION_BITS-1:0]};
      lane_parity <= frame_parity ^ selected_odd;
      lane_period <= frame_period;
    end

    always_ff @(posedge clk) begin
      phase_centre[CENTRE_BITS*lane +: CENTRE_BITS] <= lane_centre;
      phase_parity[lane] <= lane_parity;
      phase_period[PERIOD_BITS*lane +: PERIOD_BITS] <= lane_period;
    end
  end

endmodule

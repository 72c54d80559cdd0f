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
  localparam int ODD_MULTIPLES = MULTIPLES / 2;
  localparam int CENTRES = 2 * LANES - 1;
  localparam int STATE_BITS = FRACTION_BITS + 11;
  localparam int SAMPLE = 1 << FRACTION_BITS;
  localparam int FRAME_BIT = FRACTION_BITS + 6;
  localparam logic [PERIOD_BITS-1:0] PERIOD_MIN = PERIOD_BITS'(4 << FRACTION_BITS);
  localparam logic [PERIOD_BITS-1:0] PERIOD_MAX = PERIOD_BITS'(64 << FRACTION_BITS);
  localparam logic [FILTER_BITS-1:0] BELOW_MIN = FILTER_BITS'(-(4 << FRACTION_BITS));
  localparam logic [FILTER_BITS-1:0] ABOVE_MAX = FILTER_BITS'(-((64 << FRACTION_BITS) + 1));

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
  logic [STATE_BITS-1:0]         odd_multiple [ODD_MULTIPLES];
  logic [STATE_BITS-1:0]         multiple [1:MULTIPLES];
  logic [STATE_BITS-1:0]         state;
  logic                          first_parity;
  logic [STATE_BITS-1:0]         candidate [1:MULTIPLES];
  logic [MULTIPLES:0]            before_end;
  logic [MULTIPLES:1]            next_index;
  logic [FRAME_BIT-1:0]          next_low;
  logic                          next_odd;
  logic [CENTRE_BITS-1:0]        centre [CENTRES];
  logic [CENTRES-1:0]            centre_negative;
  logic [CENTRE_BITS-1:0]        early [CENTRES];
  logic                          frame_parity;
  logic [PERIOD_BITS-1:0]        frame_period;
  logic [PERIOD_BITS-1:0]        lane_period;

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

  // odd multiples of T, ahead of the NCO
  // the even multiples are shifts of these
  always_ff @(posedge clk) begin
    odd_multiple[0] <= STATE_BITS'(period_frame);
    odd_multiple[1] <= STATE_BITS'({period_frame, 1'b0}) + STATE_BITS'(period_frame);
    odd_multiple[2] <= STATE_BITS'({period_frame, 2'b0}) + STATE_BITS'(period_frame);
    odd_multiple[3] <= STATE_BITS'({period_frame, 3'b0}) - STATE_BITS'(period_frame);
    odd_multiple[4] <= STATE_BITS'({period_frame, 3'b0}) + STATE_BITS'(period_frame);
    odd_multiple[5] <= STATE_BITS'({period_frame, 3'b0}) + STATE_BITS'({period_frame, 1'b0}) + STATE_BITS'(period_frame);
    odd_multiple[6] <= STATE_BITS'({period_frame, 3'b0}) + STATE_BITS'({period_frame, 2'b0}) + STATE_BITS'(period_frame);
    odd_multiple[7] <= STATE_BITS'({period_frame, 4'b0}) - STATE_BITS'(period_frame);
  end

  for (genvar index = 1; index <= MULTIPLES; index++) begin : gen_multiple
    localparam int SHIFT = (index % 16 == 0) ? 4 : (index % 8 == 0) ? 3 : (index % 4 == 0) ? 2 : (index % 2 == 0) ? 1 : 0;

    assign multiple[index] = odd_multiple[(index >> SHIFT) / 2] << SHIFT;
  end

  // NCO, one frame a cycle
  // the state is held as c0 + 1 - 2^-16 - 64, so candidate j (state + j*T) is past
  // the frame exactly when it is not negative, and the next state is the first such
  // candidate with its bits from 64 samples up set. No candidate overflows, so the
  // signs rise with j.
  always_comb begin
    for (int index = 1; index <= MULTIPLES; index++) begin
      candidate[index] = state + multiple[index];
    end
  end

  assign before_end[0] = 1'b1;

  for (genvar index = 1; index <= MULTIPLES; index++) begin : gen_candidate
    assign before_end[index] = candidate[index][STATE_BITS-1];
    assign next_index[index] = before_end[index-1] && !before_end[index];
  end

  always_comb begin
    next_low = '0;
    next_odd = 1'b0;
    for (int index = 1; index <= MULTIPLES; index++) begin
      next_low = next_low | ({FRAME_BIT{next_index[index]}} & candidate[index][FRAME_BIT-1:0]);
      next_odd = next_odd | (next_index[index] && index[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_BITS'(SAMPLE - 1 - 64 * SAMPLE);
      first_parity <= 1'b0;
    end else begin
      state <= {{(STATE_BITS-FRAME_BIT){1'b1}}, next_low};
      first_parity <= first_parity ^ next_odd;
    end
  end

  // centres of this frame, 64 samples early and in the NCO's offset form
  // a centre that is not negative lies past every lane window, so its sign and
  // the low 24 bits are enough for the lane choice.
  always_ff @(posedge clk) begin
    centre[0] <= CENTRE_BITS'(state);
    centre_negative[0] <= 1'b1;
    for (int index = 1; index < CENTRES; index++) begin
      centre[index] <= CENTRE_BITS'(candidate[index]);
      centre_negative[index] <= candidate[index][STATE_BITS-1];
    end
    frame_parity <= first_parity;
    frame_period <= PERIOD_BITS'(odd_multiple[0]);
  end

  // back to c0 + j*T - 64
  always_comb begin
    for (int index = 0; index < CENTRES; index++) begin
      early[index][FRACTION_BITS-1:0] = centre[index][FRACTION_BITS-1:0] + 1'b1;
      if (&centre[index][FRACTION_BITS-1:0]) begin
        early[index][CENTRE_BITS-1:FRACTION_BITS] = centre[index][CENTRE_BITS-1:FRACTION_BITS];
      end else begin
        early[index][CENTRE_BITS-1:FRACTION_BITS] = centre[index][CENTRE_BITS-1:FRACTION_BITS] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_period <= frame_period;
  end

  // lane phase, then one delivery register beside every lane
  // lane k owns at most 2k centres below its window because T is at least four
  // samples, so its first centre is one of centres 0 to 2k. In offset form a centre
  // lies above 8k - 1 in frame time when its integer part is at least 8k - 64.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    localparam logic signed [CENTRE_BITS-FRACTION_BITS-1:0] WINDOW_START = 8 * lane - 64;
    localparam logic [CENTRE_BITS-FRACTION_BITS-1:0] LANE_OFFSET = 8 * lane - 64;

    logic [2*lane:0]        after;
    logic [2*lane:0]        first;
    logic [CENTRE_BITS-1:0] selected;
    logic                   selected_odd;
    logic [CENTRE_BITS-1:0] lane_centre;
    logic                   lane_parity;

    always_comb begin
      for (int index = 0; index <= 2 * lane; index++) begin
        after[index] = !centre_negative[index] || $signed(centre[index][CENTRE_BITS-1:FRACTION_BITS]) >= WINDOW_START;
      end
      first[0] = after[0];
      for (int index = 1; index <= 2 * lane; index++) begin
        first[index] = after[index] && !after[index-1];
      end
      selected = '0;
      selected_odd = 1'b0;
      for (int index = 0; index <= 2 * lane; index++) begin
        selected = selected | ({CENTRE_BITS{first[index]}} & early[index]);
        selected_odd = selected_odd | (first[index] && index[0]);
      end
    end

    always_ff @(posedge clk) begin
      lane_centre <= selected;
      lane_parity <= frame_parity ^ selected_odd;
    end

    // the keep attribute gives every lane its own delivery register, because
    // synthesis would otherwise merge the eight period copies into one register
    // that drives all lanes across the die. Only the integer bits change when the
    // lane offset is taken off.
    (* keep *)
    always_ff @(posedge clk) begin
      phase_centre[CENTRE_BITS*lane +: CENTRE_BITS] <= {lane_centre[CENTRE_BITS-1:FRACTION_BITS] - LANE_OFFSET, lane_centre[FRACTION_BITS-1:0]};
      phase_parity[lane] <= lane_parity;
      phase_period[PERIOD_BITS*lane +: PERIOD_BITS] <= lane_period;
    end
  end

endmodule

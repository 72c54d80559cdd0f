module lane_timer_select
  import jde_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         test_enable,
  input  logic [3*SAMPLES_PER_LANE-1:0]                crossing,
  input  logic [3*SAMPLES_PER_LANE-1:0]                rising,
  input  logic [N_TIMERS*SAMPLES_PER_LANE-1:0]         first_rank,
  input  logic [4:0]                                   crossing_total,
  input  logic [(SAMPLES_PER_LANE+1)*SAMPLE_BITS-1:0]  window,
  input  logic [3*SAMPLE_BITS-1:0]                     threshold,
  input  logic                                         window_valid,
  input  logic                                         boundary_valid,
  output logic [N_TIMERS-1:0]                          timer_valid,
  output logic [3*N_TIMERS-1:0]                        timer_interval,
  output logic [2*N_TIMERS-1:0]                        timer_threshold,
  output logic [N_TIMERS-1:0]                          timer_rising,
  output logic [SAMPLE_BITS*N_TIMERS-1:0]              timer_start,
  output logic [SAMPLE_BITS*N_TIMERS-1:0]              timer_end,
  output logic [SAMPLE_BITS*N_TIMERS-1:0]              timer_level,
  output logic [4:0]                                   overflow_count
);

  localparam int CANDIDATES = 3 * SAMPLES_PER_LANE;

  logic [N_TIMERS-1:0] rank_onehot [CANDIDATES];
  logic [CANDIDATES-1:0] hit [N_TIMERS];
  logic [SAMPLES_PER_LANE-1:0] interval_hit [N_TIMERS];
  logic [2:0] threshold_hit [N_TIMERS];
  logic [N_TIMERS-1:0] found;
  logic [N_TIMERS-1:0] samples_usable;
  logic [N_TIMERS-1:0] rising_now;
  logic [2:0] interval_now [N_TIMERS];
  logic [1:0] threshold_now [N_TIMERS];
  logic [SAMPLE_BITS-1:0] start_now [N_TIMERS];
  logic [SAMPLE_BITS-1:0] end_now [N_TIMERS];
  logic [SAMPLE_BITS-1:0] level_now [N_TIMERS];
  logic [N_TIMERS-1:0] gated_clk;

  // rank of every candidate, from the rank of its interval's first crossing
  always_comb begin
    for (int i = 0; i < SAMPLES_PER_LANE; i++) begin
      rank_onehot[3*i] = first_rank[N_TIMERS*i +: N_TIMERS];
      rank_onehot[3*i+1] = first_rank[N_TIMERS*i +: N_TIMERS] << crossing[3*i];
      rank_onehot[3*i+2] = first_rank[N_TIMERS*i +: N_TIMERS] << (2'(crossing[3*i]) + 2'(crossing[3*i+1]));
    end
  end

  // timer r takes the crossing of rank r
  always_comb begin
    for (int r = 0; r < N_TIMERS; r++) begin
      for (int k = 0; k < CANDIDATES; k++) begin
        hit[r][k] = crossing[k] & rank_onehot[k][r];
      end
      for (int i = 0; i < SAMPLES_PER_LANE; i++) begin
        interval_hit[r][i] = |hit[r][3*i +: 3];
      end
      for (int j = 0; j < 3; j++) begin
        threshold_hit[r][j] = 1'b0;
        for (int i = 0; i < SAMPLES_PER_LANE; i++) begin
          threshold_hit[r][j] = threshold_hit[r][j] | hit[r][3*i+j];
        end
      end
      found[r] = |hit[r];
      rising_now[r] = |(hit[r] & rising);
    end
  end

  // operand multiplexers
  always_comb begin
    for (int r = 0; r < N_TIMERS; r++) begin
      interval_now[r] = 3'd0;
      start_now[r] = '0;
      end_now[r] = '0;
      for (int i = 0; i < SAMPLES_PER_LANE; i++) begin
        interval_now[r] = interval_now[r] | ({3{interval_hit[r][i]}} & 3'(i));
        start_now[r] = start_now[r] | ({SAMPLE_BITS{interval_hit[r][i]}} & window[i*SAMPLE_BITS +: SAMPLE_BITS]);
        end_now[r] = end_now[r] | ({SAMPLE_BITS{interval_hit[r][i]}} & window[(i+1)*SAMPLE_BITS +: SAMPLE_BITS]);
      end
      threshold_now[r] = {threshold_hit[r][2], threshold_hit[r][1]};
      level_now[r] = '0;
      for (int j = 0; j < 3; j++) begin
        level_now[r] = level_now[r] | ({SAMPLE_BITS{threshold_hit[r][j]}} & threshold[j*SAMPLE_BITS +: SAMPLE_BITS]);
      end
    end
  end

  // an interval 0 crossing also needs the boundary sample
  always_comb begin
    for (int r = 0; r < N_TIMERS; r++) begin
      samples_usable[r] = window_valid & (boundary_valid | ~interval_hit[r][0]);
    end
  end

  // timer registers
  always_ff @(posedge clk) begin
    if (reset) begin
      timer_valid <= '0;
    end else begin
      timer_valid <= found & samples_usable;
    end
  end

  // falling crossings are mirrored (all operands inverted), so that the
  // interpolator always sees level - start as numerator and end - start as divisor
  for (genvar r = 0; r < N_TIMERS; r++) begin : g_timer
    logic [2:0]             interval_q;
    logic [1:0]             threshold_q;
    logic                   rising_q;
    logic [SAMPLE_BITS-1:0] start_q;
    logic [SAMPLE_BITS-1:0] end_q;
    logic [SAMPLE_BITS-1:0] level_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (found[r] & samples_usable[r]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk[r])
    );

    always_ff @(posedge gated_clk[r]) begin
      interval_q <= interval_now[r];
      threshold_q <= threshold_now[r];
      rising_q <= rising_now[r];
      start_q <= start_now[r] ^ {SAMPLE_BITS{~rising_now[r]}};
      end_q <= end_now[r] ^ {SAMPLE_BITS{~rising_now[r]}};
      level_q <= level_now[r] ^ {SAMPLE_BITS{~rising_now[r]}};
    end

    assign timer_interval[3*r +: 3] = interval_q;
    assign timer_threshold[2*r +: 2] = threshold_q;
    assign timer_rising[r] = rising_q;
    assign timer_start[SAMPLE_BITS*r +: SAMPLE_BITS] = start_q;
    assign timer_end[SAMPLE_BITS*r +: SAMPLE_BITS] = end_q;
    assign timer_level[SAMPLE_BITS*r +: SAMPLE_BITS] = level_q;
  end

  // timer overflow
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_count <= 5'd0;
    end else if (window_valid && crossing_total > 5'(N_TIMERS)) begin
      overflow_count <= crossing_total - 5'(N_TIMERS);
    end else begin
      overflow_count <= 5'd0;
    end
  end

endmodule

module lane_slicer
  import jde_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic [SAMPLES_PER_LANE*SAMPLE_BITS-1:0]     samples,
  input  logic                                        samples_valid,
  input  logic [SAMPLE_BITS-1:0]                      boundary_sample,
  input  logic                                        boundary_valid,
  input  logic [3*SAMPLE_BITS-1:0]                    cfg_threshold,
  input  logic [CENTRE_BITS-1:0]                      phase_centre,
  input  logic [PERIOD_BITS-1:0]                      phase_period,
  input  logic                                        phase_parity,
  output logic [3*SAMPLES_PER_LANE-1:0]               crossing,
  output logic [3*SAMPLES_PER_LANE-1:0]               rising,
  output logic [N_TIMERS*SAMPLES_PER_LANE-1:0]        first_rank,
  output logic [4:0]                                  crossing_total,
  output logic [(SAMPLES_PER_LANE+1)*SAMPLE_BITS-1:0] window,
  output logic [3*SAMPLE_BITS-1:0]                    threshold,
  output logic                                        window_valid,
  output logic                                        window_boundary_valid,
  output logic [CENTRE_BITS-1:0]                      centre,
  output logic [PERIOD_BITS-1:0]                      period,
  output logic                                        parity,
  output logic [1:0]                                  own_count,
  output logic [3:0]                                  own_symbols
);

  localparam int LANE_BITS = SAMPLES_PER_LANE * SAMPLE_BITS;
  localparam logic signed [CENTRE_BITS:0] LAST_SAMPLE_TIME = (CENTRE_BITS+1)'(SAMPLES_PER_LANE - 1) <<< FRACTION_BITS;

  logic [3*SAMPLE_BITS-1:0]       threshold_now;
  logic [2:0]                     own_above [SAMPLES_PER_LANE];
  logic [2:0]                     own_crossing [1:SAMPLES_PER_LANE-1];
  logic [1:0]                     interval_count [1:SAMPLES_PER_LANE-1];
  logic [2:0]                     own_pair [3];
  logic [LANE_BITS-1:0]           held_samples;
  logic [2:0]                     held_above [SAMPLES_PER_LANE];
  logic [2:0]                     held_crossing [1:SAMPLES_PER_LANE-1];
  logic [1:0]                     held_odd_count [SAMPLES_PER_LANE/2];
  logic [2:0]                     held_pair [3];
  logic [3*SAMPLE_BITS-1:0]       held_threshold;
  logic                           held_valid;
  logic [2:0]                     boundary_above;
  logic [2:0]                     first_crossing;
  logic [1:0]                     first_count;
  logic [1:0]                     level [SAMPLES_PER_LANE];
  logic [3*SAMPLES_PER_LANE-1:0]  crossing_now;
  logic [3*SAMPLES_PER_LANE-1:0]  rising_now;
  logic [4:0]                     upper_count [1:SAMPLES_PER_LANE-1];
  logic [4:0]                     preceding [SAMPLES_PER_LANE];
  logic [N_TIMERS*SAMPLES_PER_LANE-1:0] first_rank_now;
  logic signed [CENTRE_BITS:0]    first_centre;
  logic signed [CENTRE_BITS:0]    second_centre;
  logic                           first_owned;
  logic                           second_owned;
  logic [2:0]                     first_position;
  logic [2:0]                     second_position;
  logic [1:0]                     first_symbol;
  logic [1:0]                     second_symbol;

  // threshold register
  always_ff @(posedge clk) begin
    threshold_now <= cfg_threshold;
  end

  // own samples against the thresholds, cycle 2
  // intervals 1 to 7 lie between own samples, so their crossings and
  // counts are formed here, a cycle ahead of the boundary sample
  always_comb begin
    for (int s = 0; s < SAMPLES_PER_LANE; s++) begin
      for (int j = 0; j < 3; j++) begin
        own_above[s][j] = samples[s*SAMPLE_BITS +: SAMPLE_BITS] >= threshold_now[j*SAMPLE_BITS +: SAMPLE_BITS];
      end
    end
    for (int i = 1; i < SAMPLES_PER_LANE; i++) begin
      own_crossing[i] = own_above[i-1] ^ own_above[i];
      interval_count[i] = 2'(own_crossing[i][0]) + 2'(own_crossing[i][1]) + 2'(own_crossing[i][2]);
    end
    for (int p = 0; p < 3; p++) begin
      own_pair[p] = 3'(interval_count[2*p+1]) + 3'(interval_count[2*p+2]);
    end
  end

  // hold register
  always_ff @(posedge clk) begin
    held_samples <= samples;
    for (int s = 0; s < SAMPLES_PER_LANE; s++) begin
      held_above[s] <= own_above[s];
    end
    for (int i = 1; i < SAMPLES_PER_LANE; i++) begin
      held_crossing[i] <= own_crossing[i];
    end
    for (int m = 0; m < SAMPLES_PER_LANE/2; m++) begin
      held_odd_count[m] <= interval_count[2*m+1];
    end
    for (int p = 0; p < 3; p++) begin
      held_pair[p] <= own_pair[p];
    end
    held_threshold <= threshold_now;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= samples_valid;
    end
  end

  // boundary sample and interval 0, cycle 3
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      boundary_above[j] = boundary_sample >= held_threshold[j*SAMPLE_BITS +: SAMPLE_BITS];
    end
    first_crossing = boundary_above ^ held_above[0];
    first_count = 2'(first_crossing[0]) + 2'(first_crossing[1]) + 2'(first_crossing[2]);
    crossing_now[2:0] = first_crossing;
    for (int i = 1; i < SAMPLES_PER_LANE; i++) begin
      crossing_now[3*i +: 3] = held_crossing[i];
    end
    for (int i = 0; i < SAMPLES_PER_LANE; i++) begin
      rising_now[3*i +: 3] = held_above[i];
    end
  end

  // crossings ahead of each interval
  // interval 0 waits for the boundary compare, so it joins every sum last
  always_comb begin
    upper_count[1] = 5'd0;
    upper_count[2] = 5'(held_odd_count[0]);
    upper_count[3] = 5'(held_pair[0]);
    upper_count[4] = 5'(held_pair[0]) + 5'(held_odd_count[1]);
    upper_count[5] = 5'(held_pair[0]) + 5'(held_pair[1]);
    upper_count[6] = 5'(held_pair[0]) + 5'(held_pair[1]) + 5'(held_odd_count[2]);
    upper_count[7] = 5'(held_pair[0]) + 5'(held_pair[1]) + 5'(held_pair[2]);
    preceding[0] = 5'd0;
    for (int i = 1; i < SAMPLES_PER_LANE; i++) begin
      preceding[i] = 5'(first_count) + upper_count[i];
    end
  end

  // rank of each interval's first crossing, one-hot over the timers
  always_comb begin
    for (int i = 0; i < SAMPLES_PER_LANE; i++) begin
      for (int r = 0; r < N_TIMERS; r++) begin
        first_rank_now[N_TIMERS*i+r] = preceding[i] == 5'(r);
      end
    end
  end

  // levels of own samples
  always_comb begin
    for (int s = 0; s < SAMPLES_PER_LANE; s++) begin
      level[s] = 2'(held_above[s][0]) + 2'(held_above[s][1]) + 2'(held_above[s][2]);
    end
  end

  // owned centres and their symbols
  assign first_centre = (CENTRE_BITS+1)'(signed'(phase_centre));
  assign second_centre = first_centre + (CENTRE_BITS+1)'(phase_period);
  assign first_owned = first_centre <= LAST_SAMPLE_TIME;
  assign second_owned = second_centre <= LAST_SAMPLE_TIME;

  // the symbol is the first own sample at or after the centre
  assign first_position = first_centre[FRACTION_BITS +: 3] + 3'(|first_centre[FRACTION_BITS-1:0]);
  assign second_position = second_centre[FRACTION_BITS +: 3] + 3'(|second_centre[FRACTION_BITS-1:0]);
  assign first_symbol = first_owned ? level[first_position] : 2'd0;
  assign second_symbol = second_owned ? level[second_position] : 2'd0;

  // slicer register
  always_ff @(posedge clk) begin
    crossing <= crossing_now;
    rising <= rising_now;
    first_rank <= first_rank_now;
    crossing_total <= 5'(first_count) + upper_count[SAMPLES_PER_LANE-1] + 5'(held_odd_count[3]);
    window <= {held_samples, boundary_sample};
    threshold <= held_threshold;
    window_boundary_valid <= boundary_valid;
    centre <= phase_centre;
    period <= phase_period;
    parity <= phase_parity;
    own_count <= 2'(first_owned) + 2'(second_owned);
    own_symbols <= {second_symbol, first_symbol};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= held_valid;
    end
  end

endmodule

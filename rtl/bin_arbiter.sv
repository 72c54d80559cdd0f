module bin_arbiter
  import jde_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  input  logic [N_LANES*N_BANKS-1:0]       request_valid,
  input  logic [2*N_LANES*N_BANKS-1:0]     request_age,
  input  logic [N_LANES*N_BANKS-1:0]       request_more,
  input  logic [N_LANES*N_BANKS-1:0]       request_many,
  input  logic [2*N_LANES-1:0]             request_fill,
  input  logic [N_BANKS-1:0]               bank_busy_next,

  output logic [N_LANES*N_CLASSES-1:0]     grant_valid,
  output logic [3*N_LANES*N_CLASSES-1:0]   grant_bank,
  output logic [N_LANES*N_BANKS-1:0]       grant_onehot
);

  // rotating bank and lane order
  logic [BANKS_PER_CLASS-1:0] start_bank;
  logic [N_LANES-1:0]         first_lane;
  logic [N_LANES-1:0]         first_lane_next;

  assign first_lane_next = reset ? N_LANES'(1) : {first_lane[N_LANES-2:0], first_lane[N_LANES-1]};

  always_ff @(posedge clk) begin
    first_lane <= first_lane_next;
    if (reset) begin
      start_bank <= BANKS_PER_CLASS'(1);
    end else begin
      start_bank <= {start_bank[BANKS_PER_CLASS-2:0], start_bank[BANKS_PER_CLASS-1]};
    end
  end

  // lane tables shared by every class, bit N_LANES*i + l for lane i against lane l
  // lane i precedes lane l when the first lane does not lie in (i, l] going round from i
  logic [N_LANES*N_LANES-1:0] lane_before_next;
  logic [N_LANES*N_LANES-1:0] fill_above_next;
  logic [N_LANES*N_LANES-1:0] fill_above;
  logic [N_LANES*N_LANES-1:0] level_before_next;
  logic [N_LANES*N_LANES-1:0] level_before;

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      for (int l = 0; l < N_LANES; l++) begin
        logic crossed;
        crossed = 1'b0;
        for (int step = 1; step < N_LANES; step++) begin
          if (step <= (l - i + N_LANES) % N_LANES) begin
            crossed = crossed | first_lane_next[(i + step) % N_LANES];
          end
        end
        lane_before_next[N_LANES*i + l] = (i != l) & ~crossed;
        fill_above_next[N_LANES*i + l] = request_fill[2*i +: 2] > request_fill[2*l +: 2];
      end
    end
    for (int i = 0; i < N_LANES; i++) begin
      for (int l = 0; l < N_LANES; l++) begin
        level_before_next[N_LANES*i + l] = ~fill_above_next[N_LANES*i + l] & ~fill_above_next[N_LANES*l + i] &
                                           lane_before_next[N_LANES*i + l];
      end
    end
  end

  // the later slots need the lane order only among equal fill classes
  always_ff @(posedge clk) begin
    fill_above <= fill_above_next;
    level_before <= level_before_next;
  end

  for (genvar c = 0; c < N_CLASSES; c++) begin : g_class
    logic [N_LANES-1:0] valid [BANKS_PER_CLASS];
    logic [1:0]         age [BANKS_PER_CLASS][N_LANES];
    logic [N_LANES-1:0] more [BANKS_PER_CLASS];
    logic [N_LANES-1:0] many [BANKS_PER_CLASS];
    logic [N_LANES-1:0]         class_grant_valid;
    logic [2:0]                 class_grant_bank [N_LANES];
    logic [BANKS_PER_CLASS-1:0] class_grant_member [N_LANES];

    always_comb begin
      for (int j = 0; j < BANKS_PER_CLASS; j++) begin
        for (int l = 0; l < N_LANES; l++) begin
          valid[j][l] = request_valid[N_BANKS*l + BANKS_PER_CLASS*c + j];
          age[j][l] = request_age[2*(N_BANKS*l + BANKS_PER_CLASS*c + j) +: 2];
          more[j][l] = request_more[N_BANKS*l + BANKS_PER_CLASS*c + j];
          many[j][l] = request_many[N_BANKS*l + BANKS_PER_CLASS*c + j];
        end
      end
    end

    bin_class_arbiter u_class (
      .clk               (clk),
      .reset             (reset),
      .request_valid     (valid),
      .request_age       (age),
      .request_more      (more),
      .request_many      (many),
      .bank_busy_next    (bank_busy_next[BANKS_PER_CLASS*c +: BANKS_PER_CLASS]),
      .start_bank        (start_bank),
      .fill_above_next   (fill_above_next),
      .lane_before_next  (lane_before_next),
      .level_before_next (level_before_next),
      .fill_above        (fill_above),
      .level_before      (level_before),
      .grant_valid       (class_grant_valid),
      .grant_bank        (class_grant_bank),
      .grant_member      (class_grant_member)
    );

    for (genvar l = 0; l < N_LANES; l++) begin : g_lane
      assign grant_valid[N_CLASSES*l + c] = class_grant_valid[l];
      assign grant_bank[3*(N_CLASSES*l + c) +: 3] = class_grant_bank[l];
      assign grant_onehot[N_BANKS*l + BANKS_PER_CLASS*c +: BANKS_PER_CLASS] = class_grant_member[l];
    end
  end

endmodule

module bin_class_arbiter
  import jde_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  input  logic [N_LANES-1:0]           request_valid [BANKS_PER_CLASS],
  input  logic [1:0]                   request_age [BANKS_PER_CLASS][N_LANES],
  input  logic [N_LANES-1:0]           request_more [BANKS_PER_CLASS],
  input  logic [N_LANES-1:0]           request_many [BANKS_PER_CLASS],
  input  logic [BANKS_PER_CLASS-1:0]   bank_busy_next,
  input  logic [BANKS_PER_CLASS-1:0]   start_bank,
  input  logic [N_LANES*N_LANES-1:0]   fill_above_next,
  input  logic [N_LANES*N_LANES-1:0]   lane_before_next,
  input  logic [N_LANES*N_LANES-1:0]   level_before_next,
  input  logic [N_LANES*N_LANES-1:0]   fill_above,
  input  logic [N_LANES*N_LANES-1:0]   level_before,

  output logic [N_LANES-1:0]           grant_valid,
  output logic [2:0]                   grant_bank [N_LANES],
  output logic [BANKS_PER_CLASS-1:0]   grant_member [N_LANES]
);

  localparam int SLOTS = BANKS_PER_CLASS;
  localparam int PAIRS = N_LANES * N_LANES;

  // rank of lane i over lane l, bit N_LANES*i + l: higher fill class, then higher age class, then
  // the rotating lane order
  function automatic logic [PAIRS-1:0] ranking(
    input logic [2*N_LANES-1:0] age,
    input logic [PAIRS-1:0]     higher,
    input logic [PAIRS-1:0]     order
  );
    logic [PAIRS-1:0] result;
    result = '0;
    for (int i = 0; i < N_LANES; i++) begin
      for (int l = i + 1; l < N_LANES; l++) begin
        logic level;
        logic older;
        logic same;
        level = ~higher[N_LANES*i + l] & ~higher[N_LANES*l + i];
        older = age[2*i +: 2] > age[2*l +: 2];
        same = age[2*i +: 2] == age[2*l +: 2];
        result[N_LANES*i + l] = higher[N_LANES*i + l] | (level & (older | (same & order[N_LANES*i + l])));
        result[N_LANES*l + i] = ~result[N_LANES*i + l];
      end
    end
    return result;
  endfunction

  // rank of lane i over lane l when lane i ranks with age class 0, from the fill table and the
  // lane order among equal fill classes
  function automatic logic [PAIRS-1:0] demoted(
    input logic [N_LANES-1:0] zero,
    input logic [PAIRS-1:0]   higher,
    input logic [PAIRS-1:0]   level_order
  );
    logic [PAIRS-1:0] result;
    result = '0;
    for (int i = 0; i < N_LANES; i++) begin
      for (int l = 0; l < N_LANES; l++) begin
        if (i != l) begin
          result[N_LANES*i + l] = higher[N_LANES*i + l] | (level_order[N_LANES*i + l] & zero[l]);
        end
      end
    end
    return result;
  endfunction

  function automatic logic [N_LANES-1:0] age_zero(input logic [2*N_LANES-1:0] age);
    logic [N_LANES-1:0] result;
    for (int l = 0; l < N_LANES; l++) begin
      result[l] = age[2*l +: 2] == 2'd0;
    end
    return result;
  endfunction

  // slot s of a cycle serves bank (start + s) mod 5, and the start turns by one bank a cycle,
  // so slot s of one cycle is slot s + 1 of the cycle before
  logic [2:0]         slot_code [SLOTS];
  logic [N_LANES-1:0] slot_win [SLOTS];
  logic [N_LANES-1:0] last_win [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_code[s] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (start_bank[(j - s + SLOTS) % SLOTS]) begin
          slot_code[s] = slot_code[s] | 3'(j);
        end
      end
    end
  end

  // banks of next cycle's slots, one register per slot because each bit selects 40 request bits
  logic [SLOTS-1:0] slot_bank_next [SLOTS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        slot_bank_next[s] <= SLOTS'(1) << ((s + 1) % SLOTS);
      end else begin
        slot_bank_next[s] <= {slot_bank_next[s][SLOTS-2:0], slot_bank_next[s][SLOTS-1]};
      end
    end
  end

  // stage 1: requests in next cycle's slot order, with the grant registered at the last edge
  // discounted; the grant being chosen now is discounted in stage 2
  logic [N_LANES-1:0]   plain_next [SLOTS];
  logic [N_LANES-1:0]   once_next [SLOTS];
  logic [2*N_LANES-1:0] age_next [SLOTS];
  logic [SLOTS-1:0]     busy_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [N_LANES-1:0] valid;
      logic [N_LANES-1:0] more;
      logic [N_LANES-1:0] many;
      logic [N_LANES-1:0] granted;
      valid = '0;
      more = '0;
      many = '0;
      age_next[s] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (slot_bank_next[s][j]) begin
          valid = valid | request_valid[j];
          more = more | request_more[j];
          many = many | request_many[j];
          for (int l = 0; l < N_LANES; l++) begin
            age_next[s][2*l +: 2] = age_next[s][2*l +: 2] | request_age[j][l];
          end
        end
      end
      granted = last_win[(s + 2) % SLOTS];
      busy_next[s] = |(slot_bank_next[s] & bank_busy_next);
      plain_next[s] = (valid & ~granted) | (more & granted);
      once_next[s] = (more & ~granted) | (many & granted);
      for (int l = 0; l < N_LANES; l++) begin
        if (granted[l]) begin
          age_next[s][2*l +: 2] = 2'd0;
        end
      end
    end
  end

  // the first slot is solved here: its best lane, the second best, and whether the best lane still
  // wins with age class 0 in case the chain now running grants it this bank
  logic [PAIRS-1:0]   first_ahead;
  logic [PAIRS-1:0]   first_demoted;
  logic [N_LANES-1:0] first_eligible;
  logic [N_LANES-1:0] first_rest;
  logic [N_LANES-1:0] first_best_next;
  logic [N_LANES-1:0] first_second_next;
  logic [N_LANES-1:0] first_beats_all;
  logic               first_keep_next;

  // a busy bank is applied in stage 2, which keeps the busy terms off this path
  assign first_ahead = ranking(age_next[0], fill_above_next, lane_before_next);
  assign first_demoted = demoted(age_zero(age_next[0]), fill_above_next, level_before_next);
  assign first_eligible = plain_next[0];
  assign first_rest = first_eligible & ~first_best_next;
  assign first_keep_next = |(first_best_next & once_next[0] & first_beats_all);

  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      logic beaten;
      beaten = 1'b0;
      for (int i = 0; i < N_LANES; i++) begin
        beaten = beaten | (first_eligible[i] & first_ahead[N_LANES*i + l]);
      end
      first_best_next[l] = first_eligible[l] & ~beaten;
    end
    for (int l = 0; l < N_LANES; l++) begin
      logic beaten_rest;
      beaten_rest = 1'b0;
      for (int i = 0; i < N_LANES; i++) begin
        beaten_rest = beaten_rest | (first_rest[i] & first_ahead[N_LANES*i + l]);
      end
      first_second_next[l] = first_rest[l] & ~beaten_rest;
    end
    for (int i = 0; i < N_LANES; i++) begin
      first_beats_all[i] = 1'b1;
      for (int l = 0; l < N_LANES; l++) begin
        if (l != i) begin
          first_beats_all[i] = first_beats_all[i] & (~first_eligible[l] | first_demoted[N_LANES*i + l]);
        end
      end
    end
  end

  logic [N_LANES-1:0]   staged_plain [SLOTS];
  logic [N_LANES-1:0]   staged_once [SLOTS];
  logic [N_LANES-1:0]   staged_zero [SLOTS];
  logic [PAIRS-1:0]     staged_ahead [SLOTS];
  logic [SLOTS-1:0]     staged_busy;
  logic [N_LANES-1:0]   staged_best;
  logic [N_LANES-1:0]   staged_second;
  logic                 staged_keep;

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_busy <= '0;
      staged_best <= '0;
      staged_second <= '0;
      staged_keep <= 1'b0;
      for (int s = 1; s < SLOTS; s++) begin
        staged_plain[s] <= '0;
        staged_once[s] <= '0;
      end
    end else begin
      staged_busy <= busy_next;
      staged_best <= first_best_next;
      staged_second <= first_second_next;
      staged_keep <= first_keep_next;
      for (int s = 1; s < SLOTS; s++) begin
        staged_plain[s] <= plain_next[s];
        staged_once[s] <= once_next[s];
      end
    end
  end

  // only the pairs i < l are kept, since lane l leads lane i exactly when lane i does not lead lane l
  logic [PAIRS-1:0] ahead_next [SLOTS];

  always_comb begin
    ahead_next[0] = first_ahead;
    for (int s = 1; s < SLOTS; s++) begin
      ahead_next[s] = ranking(age_next[s], fill_above_next, lane_before_next);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s < SLOTS; s++) begin
      staged_zero[s] <= age_zero(age_next[s]);
      for (int i = 0; i < N_LANES; i++) begin
        for (int l = i + 1; l < N_LANES; l++) begin
          staged_ahead[s][N_LANES*i + l] <= ahead_next[s][N_LANES*i + l];
        end
      end
    end
  end

  // stage 2: rank tables of the later slots, with the lane granted this bank at the last edge ranked
  // at age class 0 and needing one record more
  logic [N_LANES-1:0] slot_base [SLOTS];
  logic [PAIRS-1:0]   slot_lead [SLOTS];

  always_comb begin
    slot_base[0] = '0;
    slot_lead[0] = '0;
    for (int s = 1; s < SLOTS; s++) begin
      logic [N_LANES-1:0] granted;
      logic [PAIRS-1:0]   ahead;
      logic [PAIRS-1:0]   lowered;
      granted = last_win[(s + 1) % SLOTS];
      ahead = '0;
      for (int i = 0; i < N_LANES; i++) begin
        for (int l = i + 1; l < N_LANES; l++) begin
          ahead[N_LANES*i + l] = staged_ahead[s][N_LANES*i + l];
          ahead[N_LANES*l + i] = ~staged_ahead[s][N_LANES*i + l];
        end
      end
      lowered = demoted(staged_zero[s], fill_above, level_before);
      slot_base[s] = ~{N_LANES{staged_busy[s]}} & ((staged_plain[s] & ~granted) | (staged_once[s] & granted));
      for (int i = 0; i < N_LANES; i++) begin
        for (int l = 0; l < N_LANES; l++) begin
          logic lead;
          if (i == l) begin
            lead = 1'b0;
          end else if (granted[i]) begin
            lead = lowered[N_LANES*i + l];
          end else if (granted[l]) begin
            lead = ~lowered[N_LANES*l + i];
          end else begin
            lead = ahead[N_LANES*i + l];
          end
          slot_lead[s][N_LANES*i + l] = slot_base[s][i] & lead;
        end
      end
    end
  end

  // slots in order, each taking the best lane whose port is still free
  // a grant of last cycle only lowers the lane it names, so the first slot keeps its best lane
  // unless that lane was just granted this bank
  logic [N_LANES-1:0] port_free [SLOTS+1];

  always_comb begin
    if (staged_busy[0]) begin
      slot_win[0] = '0;
    end else if ((last_win[1] & staged_best) == '0 || staged_keep) begin
      slot_win[0] = staged_best;
    end else begin
      slot_win[0] = staged_second;
    end
    port_free[1] = ~slot_win[0];
    for (int s = 1; s < SLOTS; s++) begin
      for (int l = 0; l < N_LANES; l++) begin
        logic beaten;
        beaten = 1'b0;
        for (int i = 0; i < N_LANES; i++) begin
          beaten = beaten | (port_free[s][i] & slot_lead[s][N_LANES*i + l]);
        end
        slot_win[s][l] = port_free[s][l] & slot_base[s][l] & ~beaten;
      end
      port_free[s+1] = port_free[s] & ~slot_win[s];
    end
  end

  // grants in lane terms: the bank's number for the payload, and the bank one-hot for the lane,
  // which pops its queue in the cycle in which the grant arrives and so is spared a decode
  logic [2:0]                 grant_bank_next [N_LANES];
  logic [BANKS_PER_CLASS-1:0] grant_member_next [N_LANES];

  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      grant_bank_next[l] = '0;
      grant_member_next[l] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_win[s][l]) begin
          grant_bank_next[l] = grant_bank_next[l] | slot_code[s];
          grant_member_next[l] = grant_member_next[l] | (BANKS_PER_CLASS'(1) << slot_code[s]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= '0;
      for (int l = 0; l < N_LANES; l++) begin
        grant_member[l] <= '0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        last_win[s] <= '0;
      end
    end else begin
      grant_valid <= ~port_free[SLOTS];
      for (int l = 0; l < N_LANES; l++) begin
        grant_member[l] <= grant_member_next[l];
      end
      for (int s = 0; s < SLOTS; s++) begin
        last_win[s] <= slot_win[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      grant_bank[l] <= grant_bank_next[l];
    end
  end

endmodule

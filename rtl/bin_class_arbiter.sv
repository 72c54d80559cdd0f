module bin_class_arbiter
  import jde_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  input  logic [N_LANES-1:0]         request_valid [BANKS_PER_CLASS],
  input  logic [1:0]                 request_age [BANKS_PER_CLASS][N_LANES],
  input  logic [N_LANES-1:0]         request_more [BANKS_PER_CLASS],
  input  logic [N_LANES-1:0]         request_many [BANKS_PER_CLASS],
  input  logic [N_LANES-1:0]         fill_above_next [N_LANES],
  input  logic [N_LANES-1:0]         fill_above [N_LANES],
  input  logic [BANKS_PER_CLASS-1:0] bank_busy_next,
  input  logic [BANKS_PER_CLASS-1:0] start_bank,
  input  logic [N_LANES-1:0]         lane_before [N_LANES],
  input  logic [N_LANES-1:0]         lane_before_next [N_LANES],

  output logic [N_LANES-1:0]         grant_valid,
  output logic [2:0]                 grant_bank [N_LANES]
);

  localparam int SLOTS = BANKS_PER_CLASS;
  localparam int PAIRS = N_LANES * (N_LANES - 1) / 2;

  function automatic int pair(input int first, input int second);
    return first * N_LANES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // slot s of a cycle serves bank (start + s) mod 5, and the start turns by one bank a cycle,
  // so slot s of one cycle is slot s + 1 of the cycle before
  logic [SLOTS-1:0]   start_next;
  logic [SLOTS-1:0]   slot_bank_next [SLOTS];
  logic [SLOTS-1:0]   slot_bank [SLOTS];
  logic [N_LANES-1:0] slot_win [SLOTS];
  logic [N_LANES-1:0] last_win [SLOTS];

  assign start_next = {start_bank[SLOTS-2:0], start_bank[SLOTS-1]};

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < SLOTS; j++) begin
        slot_bank_next[s][j] = start_next[(j - s + SLOTS) % SLOTS];
        slot_bank[s][j] = start_bank[(j - s + SLOTS) % SLOTS];
      end
    end
  end

  // winner of one slot from its staged table, given the lane granted last cycle and the free ports
  // a lane granted last cycle keeps its fill class, ranks with age class 0 and needs one record more
  function automatic logic [N_LANES-1:0] slot_winner(
    input logic [N_LANES-1:0]         plain,
    input logic [N_LANES-1:0]         once,
    input logic [N_LANES-1:0]         zero,
    input logic [PAIRS-1:0]           ahead,
    input logic                       busy,
    input logic [N_LANES-1:0]         granted,
    input logic [N_LANES*N_LANES-1:0] order,
    input logic [N_LANES*N_LANES-1:0] above,
    input logic [N_LANES-1:0]         free
  );
    logic [N_LANES-1:0] eligible;
    logic [N_LANES-1:0] win;
    eligible = ~{N_LANES{busy}} & ((plain & ~granted) | (once & granted)) & free;
    for (int l = 0; l < N_LANES; l++) begin
      logic beaten;
      beaten = 1'b0;
      for (int i = 0; i < N_LANES; i++) begin
        logic leads;
        logic level;
        level = ~above[N_LANES*i + l] & ~above[N_LANES*l + i];
        if (i == l) begin
          leads = 1'b0;
        end else if (granted[i]) begin
          leads = above[N_LANES*i + l] | (level & zero[l] & order[N_LANES*i + l]);
        end else if (granted[l]) begin
          leads = above[N_LANES*i + l] | (level & (~zero[i] | order[N_LANES*i + l]));
        end else if (i < l) begin
          leads = ahead[pair(i, l)];
        end else begin
          leads = ~ahead[pair(l, i)];
        end
        beaten = beaten | (eligible[i] & leads);
      end
      win[l] = eligible[l] & ~beaten;
    end
    return win;
  endfunction

  logic [N_LANES*N_LANES-1:0] before_now;
  logic [N_LANES*N_LANES-1:0] above_now;
  logic [N_LANES*N_LANES-1:0] above_next;

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      before_now[N_LANES*i +: N_LANES] = lane_before[i];
      above_now[N_LANES*i +: N_LANES] = fill_above[i];
      above_next[N_LANES*i +: N_LANES] = fill_above_next[i];
    end
  end

  // stage 1: requests registered by the lanes last cycle, put in next cycle's slot order,
  // with this cycle's grant discounted, while the grant being chosen now is discounted in stage 2
  logic [N_LANES-1:0] plain_next [SLOTS];
  logic [N_LANES-1:0] once_next [SLOTS];
  logic [N_LANES-1:0] zero_next [SLOTS];
  logic [PAIRS-1:0]   ahead_next [SLOTS];
  logic [SLOTS-1:0]   busy_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [N_LANES-1:0] valid;
      logic [N_LANES-1:0] more;
      logic [N_LANES-1:0] many;
      logic [1:0]         age [N_LANES];
      logic [N_LANES-1:0] granted;
      valid = '0;
      more = '0;
      many = '0;
      for (int l = 0; l < N_LANES; l++) begin
        age[l] = '0;
      end
      for (int j = 0; j < SLOTS; j++) begin
        if (slot_bank_next[s][j]) begin
          valid = valid | request_valid[j];
          more = more | request_more[j];
          many = many | request_many[j];
          for (int l = 0; l < N_LANES; l++) begin
            age[l] = age[l] | request_age[j][l];
          end
        end
      end
      granted = last_win[(s + 2) % SLOTS];
      busy_next[s] = |(slot_bank_next[s] & bank_busy_next);
      plain_next[s] = (valid & ~granted) | (more & granted);
      once_next[s] = (more & ~granted) | (many & granted);
      for (int i = 0; i < N_LANES; i++) begin
        if (granted[i]) begin
          age[i] = 2'd0;
        end
      end
      for (int i = 0; i < N_LANES; i++) begin
        zero_next[s][i] = (age[i] == 2'd0);
        for (int l = i + 1; l < N_LANES; l++) begin
          logic level;
          level = ~above_next[N_LANES*i + l] & ~above_next[N_LANES*l + i];
          ahead_next[s][pair(i, l)] = above_next[N_LANES*i + l] |
                                      (level & ((age[i] > age[l]) | ((age[i] == age[l]) & lane_before_next[i][l])));
        end
      end
    end
  end

  // the first slot is solved here: the best lane, the second best, and whether the best still wins
  // as age class 0 if the chain now running grants it this bank
  logic [N_LANES-1:0] eligible_first;
  logic [N_LANES-1:0] first_best_next;
  logic [N_LANES-1:0] first_second_next;
  logic               first_keep_next;

  always_comb begin
    eligible_first = plain_next[0] & ~{N_LANES{busy_next[0]}};
    first_keep_next = 1'b0;
    for (int l = 0; l < N_LANES; l++) begin
      logic [N_LANES-1:0] beaten_by;
      for (int i = 0; i < N_LANES; i++) begin
        logic leads;
        if (i == l) begin
          leads = 1'b0;
        end else if (i < l) begin
          leads = ahead_next[0][pair(i, l)];
        end else begin
          leads = ~ahead_next[0][pair(l, i)];
        end
        beaten_by[i] = eligible_first[i] & leads;
      end
      first_best_next[l] = eligible_first[l] & ~|beaten_by;
      first_second_next[l] = eligible_first[l] & (beaten_by != '0) & ((beaten_by & (beaten_by - 1'b1)) == '0);
    end
    for (int i = 0; i < N_LANES; i++) begin
      for (int l = 0; l < N_LANES; l++) begin
        logic level;
        level = ~above_next[N_LANES*i + l] & ~above_next[N_LANES*l + i];
        if (i != l && first_best_next[i] && first_second_next[l] && once_next[0][i]) begin
          first_keep_next = first_keep_next | above_next[N_LANES*i + l] |
                            (level & zero_next[0][l] & lane_before_next[i][l]);
        end
      end
      if (first_best_next[i] && once_next[0][i] && first_second_next == '0) begin
        first_keep_next = 1'b1;
      end
    end
  end

  logic [N_LANES-1:0] staged_plain [SLOTS];
  logic [N_LANES-1:0] staged_once [SLOTS];
  logic [N_LANES-1:0] staged_zero [SLOTS];
  logic [PAIRS-1:0]   staged_ahead [SLOTS];
  logic [SLOTS-1:0]   staged_busy;
  logic [N_LANES-1:0] staged_best;
  logic [N_LANES-1:0] staged_second;
  logic               staged_keep;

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

  always_ff @(posedge clk) begin
    for (int s = 1; s < SLOTS; s++) begin
      staged_zero[s] <= zero_next[s];
      staged_ahead[s] <= ahead_next[s];
    end
  end

  // stage 2: slots in order, each taking the best lane whose port is still free
  // a grant of last cycle only lowers the lane it names, so the first slot keeps its best lane
  // unless that lane was just granted this bank
  always_comb begin
    logic [N_LANES-1:0] port_free;
    if ((last_win[1] & staged_best) == '0 || staged_keep) begin
      slot_win[0] = staged_best;
    end else begin
      slot_win[0] = staged_second;
    end
    port_free = ~slot_win[0];
    for (int s = 1; s < SLOTS; s++) begin
      slot_win[s] = slot_winner(staged_plain[s], staged_once[s], staged_zero[s], staged_ahead[s], staged_busy[s],
                                last_win[(s + 1) % SLOTS], before_now, above_now, port_free);
      port_free = port_free & ~slot_win[s];
    end
  end

  // grants in lane terms
  logic [N_LANES-1:0] grant_valid_next;
  logic [2:0]         grant_bank_next [N_LANES];

  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      grant_valid_next[l] = 1'b0;
      grant_bank_next[l] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (slot_win[s][l] && slot_bank[s][j]) begin
            grant_valid_next[l] = 1'b1;
            grant_bank_next[l] = grant_bank_next[l] | 3'(j);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        last_win[s] <= '0;
      end
    end else begin
      grant_valid <= grant_valid_next;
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

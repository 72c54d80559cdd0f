module lane_tagger
  import jde_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic [N_TIMERS-1:0]           in_valid,
  input  logic [TIE_BITS*N_TIMERS-1:0]  in_tie,
  input  logic [N_TIMERS-1:0]           in_clamped,
  input  logic [2*N_TIMERS-1:0]         in_centre_index,
  input  logic [N_TIMERS-1:0]           in_parity,
  input  logic [2*N_TIMERS-1:0]         in_threshold,
  input  logic [N_TIMERS-1:0]           in_rising,
  input  logic [1:0]                    own_count,
  input  logic [3:0]                    own_symbols,
  input  logic [7:0]                    context_symbols,
  input  logic [3:0]                    context_valid,
  output logic [RECORD_BITS*N_TIMERS-1:0] records,
  output logic [N_TIMERS-1:0]           binnable,
  output logic [PD_BITS-1:0]            pd_value,
  output logic [2:0]                    crossing_count,
  output logic [2:0]                    unclassified_count,
  output logic [2:0]                    clamped_count
);

  logic [1:0]                    back_symbol [3];
  logic [2:0]                    back_valid;
  logic [1:0]                    ahead_symbol;
  logic                          ahead_valid;
  logic [1:0]                    list_symbol [6];
  logic [5:0]                    list_valid;
  logic [2:0]                    first [N_TIMERS];
  logic [1:0]                    before_2 [N_TIMERS];
  logic [1:0]                    before_1 [N_TIMERS];
  logic [1:0]                    from_level [N_TIMERS];
  logic [1:0]                    to_level [N_TIMERS];
  logic [1:0]                    threshold [N_TIMERS];
  logic                          context_ok [N_TIMERS];
  logic                          class_ok [N_TIMERS];
  logic [4:0]                    bank [N_TIMERS];
  logic [RECORD_BITS-1:0]        record_now [N_TIMERS];
  logic [RECORD_BITS*N_TIMERS-1:0] held_records;
  logic [N_TIMERS-1:0]           held_clamped;
  logic [N_TIMERS-1:0]           held_classified;
  logic [N_TIMERS-1:0]           held_unclassified;
  logic [TIE_BITS-1:0]           held_pd_term [N_TIMERS];
  logic [PD_BITS-1:0]            pd_term [N_TIMERS];
  logic [PD_BITS-1:0]            pd_sum;
  logic [2:0]                    crossing_sum;
  logic [2:0]                    unclassified_sum;
  logic [2:0]                    clamped_sum;

  // context register, end of cycle 7
  always_ff @(posedge clk) begin
    back_symbol[0] <= context_symbols[1:0];
    back_symbol[1] <= context_symbols[3:2];
    back_symbol[2] <= context_symbols[5:4];
    ahead_symbol <= context_symbols[7:6];
    back_valid <= context_valid[2:0];
    ahead_valid <= context_valid[3];
  end

  // symbol list from three back, with the ahead symbol after the owned ones
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      list_symbol[k] = back_symbol[k];
      list_valid[k] = back_valid[k];
    end
    list_symbol[3] = own_count != 2'd0 ? own_symbols[1:0] : ahead_symbol;
    list_valid[3] = own_count != 2'd0 ? 1'b1 : ahead_valid;
    list_symbol[4] = own_count == 2'd2 ? own_symbols[3:2] : ahead_symbol;
    list_valid[4] = own_count == 2'd2 ? 1'b1 : ahead_valid;
    list_symbol[5] = ahead_symbol;
    list_valid[5] = ahead_valid;
  end

  // transition class and bank
  always_comb begin
    for (int r = 0; r < N_TIMERS; r++) begin
      first[r] = {1'b0, in_centre_index[2*r +: 2]};
      before_2[r] = list_symbol[first[r]];
      before_1[r] = list_symbol[first[r] + 3'd1];
      from_level[r] = list_symbol[first[r] + 3'd2];
      to_level[r] = list_symbol[first[r] + 3'd3];
      context_ok[r] = &list_valid[first[r] +: 4];
      threshold[r] = in_threshold[2*r +: 2];
      if (in_rising[r]) begin
        class_ok[r] = from_level[r] <= threshold[r] && threshold[r] < to_level[r];
      end else begin
        class_ok[r] = to_level[r] <= threshold[r] && threshold[r] < from_level[r];
      end
      case ({from_level[r], to_level[r], threshold[r]})
        {2'd0, 2'd1, 2'd0}: bank[r] = 5'd0;
        {2'd0, 2'd2, 2'd0}: bank[r] = 5'd1;
        {2'd0, 2'd2, 2'd1}: bank[r] = 5'd2;
        {2'd0, 2'd3, 2'd0}: bank[r] = 5'd3;
        {2'd0, 2'd3, 2'd1}: bank[r] = 5'd4;
        {2'd0, 2'd3, 2'd2}: bank[r] = 5'd5;
        {2'd1, 2'd0, 2'd0}: bank[r] = 5'd6;
        {2'd1, 2'd2, 2'd1}: bank[r] = 5'd7;
        {2'd1, 2'd3, 2'd1}: bank[r] = 5'd8;
        {2'd1, 2'd3, 2'd2}: bank[r] = 5'd9;
        {2'd2, 2'd0, 2'd0}: bank[r] = 5'd10;
        {2'd2, 2'd0, 2'd1}: bank[r] = 5'd11;
        {2'd2, 2'd1, 2'd1}: bank[r] = 5'd12;
        {2'd2, 2'd3, 2'd2}: bank[r] = 5'd13;
        {2'd3, 2'd0, 2'd0}: bank[r] = 5'd14;
        {2'd3, 2'd0, 2'd1}: bank[r] = 5'd15;
        {2'd3, 2'd0, 2'd2}: bank[r] = 5'd16;
        {2'd3, 2'd1, 2'd1}: bank[r] = 5'd17;
        {2'd3, 2'd1, 2'd2}: bank[r] = 5'd18;
        {2'd3, 2'd2, 2'd2}: bank[r] = 5'd19;
        default: bank[r] = BANK_UNCLASSIFIED;
      endcase
      if (!(in_valid[r] && context_ok[r])) begin
        record_now[r] = {BANK_EMPTY, 15'd0};
      end else if (!class_ok[r]) begin
        record_now[r] = {BANK_UNCLASSIFIED, in_tie[TIE_BITS*r +: TIE_BITS], in_parity[r], before_1[r], before_2[r]};
      end else begin
        record_now[r] = {bank[r], in_tie[TIE_BITS*r +: TIE_BITS], in_parity[r], before_1[r], before_2[r]};
      end
    end
  end

  // tagger register, end of cycle 8
  always_ff @(posedge clk) begin
    for (int r = 0; r < N_TIMERS; r++) begin
      held_records[RECORD_BITS*r +: RECORD_BITS] <= record_now[r];
      held_classified[r] <= in_valid[r] & context_ok[r] & class_ok[r];
      held_pd_term[r] <= (in_valid[r] && context_ok[r] && class_ok[r]) ? in_tie[TIE_BITS*r +: TIE_BITS] : '0;
      held_unclassified[r] <= in_valid[r] & context_ok[r] & ~class_ok[r];
    end
    held_clamped <= in_clamped;
  end

  // phase-detector sum and counts
  always_comb begin
    for (int r = 0; r < N_TIMERS; r++) begin
      pd_term[r] = PD_BITS'(signed'(held_pd_term[r]));
    end
    pd_sum = '0;
    crossing_sum = 3'd0;
    unclassified_sum = 3'd0;
    clamped_sum = 3'd0;
    for (int r = 0; r < N_TIMERS; r++) begin
      pd_sum = pd_sum + pd_term[r];
      crossing_sum = crossing_sum + 3'(held_classified[r]);
      unclassified_sum = unclassified_sum + 3'(held_unclassified[r]);
      clamped_sum = clamped_sum + 3'(held_classified[r] & held_clamped[r]);
    end
  end

  // lane output register, end of cycle 9
  always_ff @(posedge clk) begin
    records <= held_records;
    pd_value <= pd_sum;
    crossing_count <= crossing_sum;
    unclassified_count <= unclassified_sum;
    clamped_count <= clamped_sum;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      binnable <= '0;
    end else begin
      binnable <= held_classified & ~held_clamped;
    end
  end

endmodule

module symbol_context (
  input  logic        clk,
  input  logic        reset,

  input  logic [79:0] sample_out,
  input  logic [7:0]  sample_out_valid,
  input  logic [15:0] summary_count,
  input  logic [31:0] summary_symbols,
  input  logic [7:0]  summary_valid,

  output logic [79:0] sample_in,
  output logic [7:0]  sample_in_valid,
  output logic [63:0] symbols_in,
  output logic [31:0] symbols_in_valid
);

  localparam int LANES = 8;

  // symbol with its valid bit in the top position
  typedef logic [2:0] symbol_t;

  logic [9:0]  previous_sample;
  logic        previous_sample_valid;
  logic [15:0] count_held;
  logic [31:0] symbols_held;
  logic [7:0]  valid_held;
  symbol_t     own_first [LANES];
  symbol_t     own_second [LANES];
  symbol_t     history [3];
  symbol_t     back [LANES+1][3];
  logic        ahead_found [LANES];
  symbol_t     ahead_symbol [LANES];
  symbol_t     back_held [LANES][3];
  logic        ahead_found_held [LANES];
  symbol_t     ahead_symbol_held [LANES];
  symbol_t     next_frame_first;
  logic        next_frame_found;

  // boundary samples
  // lane 0 reads lane 7 of the previous frame, so its sample waits one frame
  // ahead of the register that every lane has.
  always_ff @(posedge clk) begin
    previous_sample <= sample_out[79:70];
    previous_sample_valid <= sample_out_valid[7];
    sample_in[9:0] <= previous_sample;
    sample_in_valid[0] <= previous_sample_valid;
    sample_in[79:10] <= sample_out[69:0];
    sample_in_valid[7:1] <= sample_out_valid[6:0];
  end

  // lane summaries
  always_ff @(posedge clk) begin
    count_held <= summary_count;
    symbols_held <= summary_symbols;
    if (reset) begin
      valid_held <= '0;
    end else begin
      valid_held <= summary_valid;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      own_first[lane] = {valid_held[lane], symbols_held[4*lane +: 2]};
      own_second[lane] = {valid_held[lane], symbols_held[4*lane+2 +: 2]};
    end
  end

  // three symbols back, carried across frames
  always_comb begin
    back[0] = history;
    for (int lane = 0; lane < LANES; lane++) begin
      if (count_held[2*lane+1]) begin
        back[lane+1][0] = back[lane][2];
        back[lane+1][1] = own_first[lane];
        back[lane+1][2] = own_second[lane];
      end else if (count_held[2*lane]) begin
        back[lane+1][0] = back[lane][1];
        back[lane+1][1] = back[lane][2];
        back[lane+1][2] = own_first[lane];
      end else begin
        back[lane+1] = back[lane];
      end
    end
  end

  // first symbol ahead within the frame
  always_comb begin
    ahead_found[LANES-1] = 1'b0;
    ahead_symbol[LANES-1] = '0;
    for (int lane = LANES - 2; lane >= 0; lane--) begin
      if (count_held[2*lane+2 +: 2] != 2'd0) begin
        ahead_found[lane] = 1'b1;
        ahead_symbol[lane] = own_first[lane+1];
      end else begin
        ahead_found[lane] = ahead_found[lane+1];
        ahead_symbol[lane] = ahead_symbol[lane+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < 3; index++) begin
        history[index] <= '0;
      end
    end else begin
      history <= back[LANES];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      back_held[lane] <= back[lane];
      ahead_found_held[lane] <= ahead_found[lane];
      ahead_symbol_held[lane] <= ahead_symbol[lane];
    end
  end

  // the next frame's summaries are held now, so its first symbol ends the
  // ahead search for every lane that found none above it.
  always_comb begin
    next_frame_found = 1'b0;
    next_frame_first = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (count_held[2*lane +: 2] != 2'd0) begin
        next_frame_found = 1'b1;
        next_frame_first = own_first[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      symbol_t ahead;

      ahead = ahead_found_held[lane] ? ahead_symbol_held[lane] : next_frame_first;
      if (!ahead_found_held[lane] && !next_frame_found) begin
        ahead[2] = 1'b0;
      end
      symbols_in[8*lane +: 8] <= {ahead[1:0], back_held[lane][2][1:0], back_held[lane][1][1:0], back_held[lane][0][1:0]};
      symbols_in_valid[4*lane +: 4] <= {ahead[2], back_held[lane][2][2], back_held[lane][1][2], back_held[lane][0][2]};
    end
  end

endmodule

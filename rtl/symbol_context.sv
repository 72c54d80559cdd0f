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
  localparam int LEVELS = 3;

  // symbol with its valid bit in the top position
  typedef logic [2:0] symbol_t;

  // the last three symbols of a run of lanes, latest in position 2, and how many
  // of them the run decided (0 to 3)
  typedef symbol_t [2:0] symbols_t;

  typedef struct packed {
    symbols_t   symbol;
    logic [1:0] count;
  } tail_t;

  logic [9:0]  previous_sample;
  logic        previous_sample_valid;
  logic [15:0] count_held;
  logic [31:0] symbols_held;
  logic [7:0]  valid_held;
  symbol_t     own_first [LANES];
  symbol_t     own_second [LANES];
  tail_t       lane_tail [LANES];
  tail_t       scan [LEVELS+1][LANES];
  tail_t       below [LANES+1];
  tail_t       below_held [LANES+1];
  symbols_t    history;
  logic        history_reset;
  logic        ahead_found [LANES];
  symbol_t     ahead_symbol [LANES];
  logic        ahead_found_held [LANES];
  symbol_t     ahead_symbol_held [LANES];
  symbol_t     next_frame_first;
  logic        next_frame_found;

  // a later run appended to earlier symbols
  function automatic symbols_t append(symbols_t earlier, tail_t later);
    case (later.count)
      2'd0: return earlier;
      2'd1: return {later.symbol[2], earlier[2], earlier[1]};
      2'd2: return {later.symbol[2], later.symbol[1], earlier[2]};
      default: return later.symbol;
    endcase
  endfunction

  function automatic tail_t join_tails(tail_t earlier, tail_t later);
    tail_t joined;
    joined.symbol = append(earlier.symbol, later);
    joined.count = (3'(earlier.count) + 3'(later.count) > 3'd3) ? 2'd3 : earlier.count + later.count;
    return joined;
  endfunction

  // boundary samples, one register beside every lane
  // lane 0 reads lane 7 of the previous frame, so its sample waits one frame
  // ahead of the register that every lane has.
  always_ff @(posedge clk) begin
    previous_sample <= sample_out[79:70];
    previous_sample_valid <= sample_out_valid[7];
  end

  always_ff @(posedge clk) begin
    sample_in[9:0] <= previous_sample;
    sample_in_valid[0] <= previous_sample_valid;
  end

  for (genvar lane = 1; lane < LANES; lane++) begin : gen_sample
    always_ff @(posedge clk) begin
      sample_in[10*lane +: 10] <= sample_out[10*(lane-1) +: 10];
      sample_in_valid[lane] <= sample_out_valid[lane-1];
    end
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
      lane_tail[lane].symbol[0] = '0;
      if (count_held[2*lane+1]) begin
        lane_tail[lane].symbol[1] = own_first[lane];
        lane_tail[lane].symbol[2] = own_second[lane];
        lane_tail[lane].count = 2'd2;
      end else begin
        lane_tail[lane].symbol[1] = '0;
        lane_tail[lane].symbol[2] = own_first[lane];
        lane_tail[lane].count = {1'b0, count_held[2*lane]};
      end
    end
  end

  // symbols below each lane within the frame, as a prefix over the lanes
  // every lane in the upper half of a group joins the last lane of the lower half
  always_comb begin
    scan[0] = lane_tail;
    for (int level = 0; level < LEVELS; level++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (((lane >> level) & 1) == 1) begin
          scan[level+1][lane] = join_tails(scan[level][((lane >> level) << level) - 1], scan[level][lane]);
        end else begin
          scan[level+1][lane] = scan[level][lane];
        end
      end
    end
    below[0] = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      below[lane+1] = scan[LEVELS][lane];
    end
  end

  // first symbol ahead within the frame
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ahead_found[lane] = 1'b0;
      ahead_symbol[lane] = '0;
      for (int other = LANES - 1; other > lane; other--) begin
        if (count_held[2*other +: 2] != 2'd0) begin
          ahead_found[lane] = 1'b1;
          ahead_symbol[lane] = own_first[other];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    below_held <= below;
    ahead_found_held <= ahead_found;
    ahead_symbol_held <= ahead_symbol;
  end

  // three symbols back, carried across frames
  // the history takes a frame one cycle after that frame's search, so its reset
  // is delayed by one cycle to clear it for the same frames as before.
  always_ff @(posedge clk) begin
    history_reset <= reset;
  end

  always_ff @(posedge clk) begin
    if (history_reset) begin
      history <= '0;
    end else begin
      history <= append(history, below_held[LANES]);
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

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_context
    symbols_t back;
    symbol_t  ahead;

    always_comb begin
      back = append(history, below_held[lane]);
      ahead = ahead_found_held[lane] ? ahead_symbol_held[lane] : next_frame_first;
      if (!ahead_found_held[lane] && !next_frame_found) begin
        ahead[2] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      symbols_in[8*lane +: 8] <= {ahead[1:0], back[2][1:0], back[1][1:0], back[0][1:0]};
      symbols_in_valid[4*lane +: 4] <= {ahead[2], back[2][2], back[1][2], back[0][2]};
    end
  end

endmodule

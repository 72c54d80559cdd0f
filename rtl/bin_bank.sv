module bin_bank
  import jde_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  input  logic                 update_valid,
  input  logic                 read_valid,
  input  logic                 write_valid,
  input  logic [4:0]           op_bin,
  input  logic [TIE_BITS-1:0]  op_tie,
  input  logic [WORD_BITS-1:0] write_word,

  input  logic                 clear_write,
  input  logic [4:0]           clear_bin,

  output logic                 read_done,
  output logic [WORD_BITS-1:0] read_word,
  output logic                 binned,
  output logic                 saturated,
  output logic                 update_pending,
  output logic                 busy
);

  logic                 lookup_enable;
  logic                 lookup_update;
  logic                 lookup_read;
  logic                 lookup_write;
  logic [4:0]           lookup_bin;
  logic [TIE_BITS-1:0]  lookup_tie;

  logic                 accumulate_update;
  logic                 accumulate_read;
  logic                 accumulate_write;
  logic [4:0]           accumulate_bin;
  logic [TIE_BITS-1:0]  accumulate_tie;
  logic                 forward_write;
  logic                 forward_written;

  logic                 store_enable;
  logic                 store_write;
  logic                 store_update;
  logic [4:0]           store_bin;
  logic [WORD_BITS-1:0] store_word;
  logic [WORD_BITS-1:0] stored_word;

  logic [WORD_BITS-1:0] ram_word;
  logic [WORD_BITS-1:0] current_word;
  logic [COUNT_BITS-1:0] current_count;
  logic [SUM_BITS-1:0]  current_sum;
  logic                 count_full;
  logic [WORD_BITS-1:0] updated_word;
  logic                 store_load;
  logic [WORD_BITS-1:0] store_next;
  logic                 store_clk;
  logic                 stored_clk;

  // lookup register, drives the read pins
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_enable <= 1'b0;
      lookup_update <= 1'b0;
      lookup_read <= 1'b0;
      lookup_write <= 1'b0;
    end else begin
      lookup_enable <= update_valid | read_valid;
      lookup_update <= update_valid;
      lookup_read <= read_valid;
      lookup_write <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_bin <= op_bin;
    lookup_tie <= op_tie;
  end

  bin_ram u_ram (
    .clk         (clk),
    .read_enable (lookup_enable),
    .read_bin    (lookup_bin),
    .read_word   (ram_word),
    .write_enable(store_write),
    .write_bin   (store_bin),
    .write_word  (store_word)
  );

  // accumulate register with the forwarding decision
  // the macro returns the old word when a read meets a write on one edge, so the word
  // now in the store register and the one stored at the read's own edge are both forwarded
  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_update <= 1'b0;
      accumulate_read <= 1'b0;
      accumulate_write <= 1'b0;
    end else begin
      accumulate_update <= lookup_update;
      accumulate_read <= lookup_read;
      accumulate_write <= lookup_write;
    end
  end

  always_ff @(posedge clk) begin
    accumulate_bin <= lookup_bin;
    accumulate_tie <= lookup_tie;
    forward_write <= ((accumulate_update & ~count_full) | accumulate_write) & (accumulate_bin == lookup_bin);
    forward_written <= store_write & (store_bin == lookup_bin);
  end

  // forward, add, saturate
  always_comb begin
    if (forward_write) begin
      current_word = store_word;
    end else if (forward_written) begin
      current_word = stored_word;
    end else begin
      current_word = ram_word;
    end
  end

  assign current_count = current_word[WORD_BITS-1:SUM_BITS];
  assign current_sum = current_word[SUM_BITS-1:0];
  assign count_full = &current_count;

  // the TIE moves the upper sum bits by -1, 0 or +1; both neighbours are formed from AND terms
  // beside the low add and selected by its carry, which keeps the path from the macro's read
  // pins short whatever adder the mapper would choose
  logic [TIE_BITS:0]             sum_low;
  logic [SUM_BITS-TIE_BITS-1:0]  sum_high;
  logic [SUM_BITS-TIE_BITS-1:0]  sum_high_up;
  logic [SUM_BITS-TIE_BITS-1:0]  sum_high_down;
  logic [SUM_BITS-TIE_BITS-1:0]  sum_high_next;

  always_comb begin
    sum_low = (TIE_BITS+1)'(current_sum[TIE_BITS-1:0]) + (TIE_BITS+1)'(accumulate_tie);
    sum_high = current_sum[SUM_BITS-1:TIE_BITS];
    for (int i = 0; i < SUM_BITS - TIE_BITS; i++) begin
      logic below_ones;
      logic below_zeros;
      below_ones = 1'b1;
      below_zeros = 1'b1;
      for (int j = 0; j < i; j++) begin
        below_ones = below_ones & sum_high[j];
        below_zeros = below_zeros & ~sum_high[j];
      end
      sum_high_up[i] = sum_high[i] ^ below_ones;
      sum_high_down[i] = sum_high[i] ^ below_zeros;
    end
    case ({accumulate_tie[TIE_BITS-1], sum_low[TIE_BITS]})
      2'b01: sum_high_next = sum_high_up;
      2'b10: sum_high_next = sum_high_down;
      default: sum_high_next = sum_high;
    endcase
    updated_word = {current_count + 1'b1, sum_high_next, sum_low[TIE_BITS-1:0]};
  end

  assign read_done = accumulate_read;
  assign read_word = current_word;

  // store register, drives the write pins
  // an update that finds its bin full still loads the store register, but its word is neither
  // written nor forwarded, which keeps the count test off the path into the register
  always_comb begin
    store_load = clear_write | accumulate_update | accumulate_write;
    if (accumulate_update) begin
      store_next = updated_word;
    end else begin
      store_next = write_word;
    end
  end

  assign store_write = store_enable & ~saturated;

  always_ff @(posedge clk) begin
    if (reset) begin
      store_enable <= 1'b0;
      store_update <= 1'b0;
      binned <= 1'b0;
      saturated <= 1'b0;
    end else begin
      store_enable <= store_load;
      store_update <= accumulate_update;
      binned <= accumulate_update & ~count_full;
      saturated <= accumulate_update & count_full;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_write) begin
      store_bin <= clear_bin;
    end else begin
      store_bin <= accumulate_bin;
    end
  end

  clock_gate u_store_gate (
    .clk        (clk),
    .enable     (store_load),
    .test_enable(test_enable),
    .gated_clk  (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_word <= store_next;
  end

  // word stored at the last edge
  clock_gate u_stored_gate (
    .clk        (clk),
    .enable     (store_write),
    .test_enable(test_enable),
    .gated_clk  (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored_word <= store_word;
  end

  assign update_pending = lookup_update | accumulate_update | store_update;
  assign busy = lookup_update | lookup_read | lookup_write | accumulate_update | accumulate_read | accumulate_write | store_enable;

endmodule

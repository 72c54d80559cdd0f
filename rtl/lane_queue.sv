module lane_queue
  import jde_pkg::*;
#(
  localparam int DISCARD_BITS = (N_TIMERS > 7) ? 4 : 3
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,
  input  logic                          freeze,

  input  logic [N_TIMERS-1:0]           entry_valid,
  input  logic [5*N_TIMERS-1:0]         entry_bank,
  input  logic [5*N_TIMERS-1:0]         entry_bin,
  input  logic [TIE_BITS*N_TIMERS-1:0]  entry_tie,

  output logic [N_BANKS-1:0]            bin_req_valid,
  output logic [2*N_BANKS-1:0]          bin_req_age,
  output logic [N_BANKS-1:0]            bin_req_more,
  output logic [N_BANKS-1:0]            bin_req_many,
  output logic [1:0]                    bin_req_fill,
  input  logic [N_BANKS-1:0]            bin_grant_bank,
  output logic [N_CLASSES-1:0]          bin_data_valid,
  output logic [5*N_CLASSES-1:0]        bin_data_bin,
  output logic [TIE_BITS*N_CLASSES-1:0] bin_data_tie,

  output logic [DISCARD_BITS-1:0]       queue_full_count,
  output logic [DISCARD_BITS-1:0]       frozen_count,
  output logic                          queue_empty
);

  // sixteen columns of three slots, a slot named {column, row}
  localparam int COLUMNS = 16;
  localparam int ROWS = QUEUE_SLOTS / COLUMNS;
  localparam int COLUMN_BITS = 4;
  localparam int ROW_BITS = 2;
  localparam int SLOT_BITS = COLUMN_BITS + ROW_BITS;
  localparam int AGE_BITS = 4;
  localparam int RANK_BITS = 4;
  localparam int LIST_BITS = 6;
  localparam int FILL_LOW = 30;
  localparam int FILL_MIDDLE = 36;
  localparam int FILL_HIGH = 42;

  logic [ROWS-1:0]      slot_free [COLUMNS];
  logic [AGE_BITS-1:0]  slot_age_step [COLUMNS][ROWS];
  logic [4:0]           slot_bin [COLUMNS][ROWS];
  logic [TIE_BITS-1:0]  slot_tie [COLUMNS][ROWS];
  logic [4:0]           slot_bank [COLUMNS][ROWS];
  logic [LIST_BITS-1:0] slot_place [COLUMNS][ROWS];

  logic [SLOT_BITS-1:0] head [N_BANKS];
  logic [AGE_BITS-1:0]  head_age [N_BANKS];
  logic [LIST_BITS-1:0] list_count [N_BANKS];
  logic [N_BANKS-1:0]   list_filled;
  logic [N_BANKS-1:0]   list_double;

  // allocation for this cycle, prepared from the last cycle's free slots
  logic [N_TIMERS-1:0]  column_rank [COLUMNS];
  logic [ROWS-1:0]      column_row [COLUMNS];
  logic [N_TIMERS-1:0]  open_columns;
  logic [ROW_BITS-1:0]  column_row_index [COLUMNS];
  logic [SLOT_BITS-1:0] rank_slot [N_TIMERS];

  function automatic logic [AGE_BITS-1:0] age_step(input logic [AGE_BITS-1:0] age);
    if (&age) begin
      return age;
    end
    return age + 1'b1;
  endfunction

  // whether this cycle's grant pops a bank; the grant names the bank one-hot, bank b in bit b
  function automatic logic grant_pops(input logic [4:0] bank, input logic [N_BANKS-1:0] grant);
    logic hit;
    hit = 1'b0;
    for (int b = 0; b < N_BANKS; b++) begin
      if (bank == 5'(b)) begin
        hit = grant[b];
      end
    end
    return hit;
  endfunction

  // ones of a column vector, added as a balanced tree
  function automatic logic [4:0] count_ones(input logic [COLUMNS-1:0] bits);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] halves [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = 4'(quads[2*i]) + 4'(quads[2*i + 1]);
    end
    return 5'(halves[0]) + 5'(halves[1]);
  endfunction

  // entries packed in record order and staged one cycle
  logic [N_TIMERS-1:0]  entry_open;
  logic [RANK_BITS-1:0] entry_rank [N_TIMERS];
  logic [RANK_BITS-1:0] open_count;
  logic [RANK_BITS-1:0] valid_count;
  logic [N_TIMERS-1:0]  packed_valid;
  logic [4:0]           packed_bank [N_TIMERS];
  logic [4:0]           packed_bin [N_TIMERS];
  logic [TIE_BITS-1:0]  packed_tie [N_TIMERS];
  logic [N_TIMERS-1:0]  packed_same [N_TIMERS];

  always_comb begin
    open_count = '0;
    valid_count = '0;
    for (int r = 0; r < N_TIMERS; r++) begin
      entry_open[r] = entry_valid[r] & ~freeze;
      entry_rank[r] = open_count;
      open_count = open_count + RANK_BITS'(entry_open[r]);
      valid_count = valid_count + RANK_BITS'(entry_valid[r]);
    end
  end

  always_comb begin
    for (int k = 0; k < N_TIMERS; k++) begin
      packed_valid[k] = 1'b0;
      packed_bank[k] = '0;
      packed_bin[k] = '0;
      packed_tie[k] = '0;
      for (int r = k; r < N_TIMERS; r++) begin
        if (entry_open[r] && entry_rank[r] == RANK_BITS'(k)) begin
          packed_valid[k] = 1'b1;
          packed_bank[k] = packed_bank[k] | entry_bank[5*r +: 5];
          packed_bin[k] = packed_bin[k] | entry_bin[5*r +: 5];
          packed_tie[k] = packed_tie[k] | entry_tie[TIE_BITS*r +: TIE_BITS];
        end
      end
    end
    for (int k = 0; k < N_TIMERS; k++) begin
      for (int other = 0; other < N_TIMERS; other++) begin
        packed_same[k][other] = (other != k) & (packed_bank[other] == packed_bank[k]);
      end
    end
  end

  logic [N_TIMERS-1:0]  staged_valid;
  logic [4:0]           staged_bank [N_TIMERS];
  logic [4:0]           staged_bin [N_TIMERS];
  logic [TIE_BITS-1:0]  staged_tie [N_TIMERS];
  logic [N_TIMERS-1:0]  staged_same [N_TIMERS];
  logic                 staged_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= '0;
    end else begin
      staged_valid <= packed_valid;
    end
  end

  clock_gate u_staged_gate (
    .clk        (clk),
    .enable     (|entry_open),
    .test_enable(test_enable),
    .gated_clk  (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    for (int k = 0; k < N_TIMERS; k++) begin
      staged_bank[k] <= packed_bank[k];
      staged_bin[k] <= packed_bin[k];
      staged_tie[k] <= packed_tie[k];
      staged_same[k] <= packed_same[k];
    end
  end

  // slot that the k-th staged entry would take
  always_comb begin
    for (int k = 0; k < N_TIMERS; k++) begin
      rank_slot[k] = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (column_rank[c][k]) begin
          rank_slot[k] = rank_slot[k] | {COLUMN_BITS'(c), column_row_index[c]};
        end
      end
    end
  end

  // the k-th staged entry goes to the k-th open column, one entry at most in each column
  // staged entries form a prefix, so their valid bits are already a thermometer of their count
  logic [N_TIMERS-1:0]  accepted;
  logic [COLUMNS-1:0]   column_take;

  always_comb begin
    accepted = staged_valid & open_columns;
    for (int c = 0; c < COLUMNS; c++) begin
      column_take[c] = |(column_rank[c] & accepted);
    end
  end

  // the second record of each bank, which a pop of the bank makes its head, found from the
  // registers alone, so that the grant only chooses it. only its slot is searched for every bank;
  // its age is read through the pop's port from that slot (pop_next_age), since an age search over
  // all 48 slots for every bank was the lane's densest wiring
  logic [SLOT_BITS-1:0] second_slot [N_BANKS];
  logic [COLUMNS-1:0]   second_column [N_BANKS];
  logic [ROWS-1:0]      second_row [N_BANKS];

  always_comb begin
    for (int b = 0; b < N_BANKS; b++) begin
      second_slot[b] = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        for (int r = 0; r < ROWS; r++) begin
          if (!slot_free[c][r] && slot_bank[c][r] == 5'(b) && slot_place[c][r] == LIST_BITS'(1)) begin
            second_slot[b] = second_slot[b] | {COLUMN_BITS'(c), ROW_BITS'(r)};
          end
        end
      end
      for (int c = 0; c < COLUMNS; c++) begin
        second_column[b][c] = (second_slot[b][SLOT_BITS-1:ROW_BITS] == COLUMN_BITS'(c));
      end
      for (int r = 0; r < ROWS; r++) begin
        second_row[b][r] = (second_slot[b][ROW_BITS-1:0] == ROW_BITS'(r));
      end
    end
  end

  // pops, one per port on the registered grant
  // each bank's head is decoded to its column and row ahead of the grant, its column only while the
  // bank holds a record, so that the grant selects among the five banks of its class
  logic [COLUMNS-1:0]   head_column [N_BANKS];
  logic [ROWS-1:0]      head_row [N_BANKS];
  logic [N_BANKS-1:0]   bank_popped;
  logic [N_CLASSES-1:0] pop;
  logic [COLUMNS-1:0]   pop_column [N_CLASSES];
  logic [ROWS-1:0]      pop_row [N_CLASSES];
  logic [4:0]           pop_bin [N_CLASSES];
  logic [TIE_BITS-1:0]  pop_tie [N_CLASSES];
  logic [COLUMNS-1:0]   pop_next_column [N_CLASSES];
  logic [ROWS-1:0]      pop_next_row [N_CLASSES];
  logic [AGE_BITS-1:0]  pop_next_age [N_CLASSES];
  logic [ROWS-1:0]      slot_released [COLUMNS];

  always_comb begin
    for (int b = 0; b < N_BANKS; b++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        head_column[b][c] = list_filled[b] & (head[b][SLOT_BITS-1:ROW_BITS] == COLUMN_BITS'(c));
      end
      for (int r = 0; r < ROWS; r++) begin
        head_row[b][r] = (head[b][ROW_BITS-1:0] == ROW_BITS'(r));
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      slot_released[c] = '0;
    end
    for (int p = 0; p < N_CLASSES; p++) begin
      pop[p] = 1'b0;
      pop_column[p] = '0;
      pop_row[p] = '0;
      pop_next_column[p] = '0;
      pop_next_row[p] = '0;
      for (int j = 0; j < BANKS_PER_CLASS; j++) begin
        bank_popped[BANKS_PER_CLASS*p + j] = bin_grant_bank[BANKS_PER_CLASS*p + j] & list_filled[BANKS_PER_CLASS*p + j];
        pop[p] = pop[p] | bank_popped[BANKS_PER_CLASS*p + j];
        if (bin_grant_bank[BANKS_PER_CLASS*p + j]) begin
          pop_column[p] = pop_column[p] | head_column[BANKS_PER_CLASS*p + j];
          pop_row[p] = pop_row[p] | head_row[BANKS_PER_CLASS*p + j];
          pop_next_column[p] = pop_next_column[p] | second_column[BANKS_PER_CLASS*p + j];
          pop_next_row[p] = pop_next_row[p] | second_row[BANKS_PER_CLASS*p + j];
        end
      end

      // the stepped age of the popped bank's second record, its head from the next cycle
      pop_next_age[p] = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        logic [AGE_BITS-1:0] row_age;
        row_age = '0;
        for (int r = 0; r < ROWS; r++) begin
          if (pop_next_row[p][r]) begin
            row_age = row_age | slot_age_step[c][r];
          end
        end
        if (pop_next_column[p][c]) begin
          pop_next_age[p] = pop_next_age[p] | row_age;
        end
      end

      pop_bin[p] = '0;
      pop_tie[p] = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        logic [4:0]          row_bin;
        logic [TIE_BITS-1:0] row_tie;
        row_bin = '0;
        row_tie = '0;
        for (int r = 0; r < ROWS; r++) begin
          if (pop_row[p][r]) begin
            row_bin = row_bin | slot_bin[c][r];
            row_tie = row_tie | slot_tie[c][r];
          end
        end
        if (pop_column[p][c]) begin
          pop_bin[p] = pop_bin[p] | row_bin;
          pop_tie[p] = pop_tie[p] | row_tie;
        end
        if (pop_column[p][c]) begin
          slot_released[c] = slot_released[c] | pop_row[p];
        end
      end
    end
  end

  logic [N_BANKS-1:0] remaining_one;

  always_comb begin
    for (int b = 0; b < N_BANKS; b++) begin
      remaining_one[b] = bank_popped[b] ? list_double[b] : list_filled[b];
    end
  end

  // each accepted entry takes its place in its bank's list behind the records left after this
  // cycle's pop and the earlier entries of its bank in this cycle
  logic [N_TIMERS-1:0]  earlier_same;
  logic [RANK_BITS-1:0] earlier_count [N_TIMERS];
  logic [LIST_BITS-1:0] entry_place [N_TIMERS];

  always_comb begin
    for (int k = 0; k < N_TIMERS; k++) begin
      logic [LIST_BITS-1:0] place_kept;
      earlier_same[k] = 1'b0;
      earlier_count[k] = '0;
      for (int other = 0; other < N_TIMERS; other++) begin
        if (other < k && staged_same[k][other]) begin
          earlier_same[k] = 1'b1;
          earlier_count[k] = earlier_count[k] + 1'b1;
        end
      end
      place_kept = list_count[staged_bank[k]] + LIST_BITS'(earlier_count[k]);
      if (list_filled[staged_bank[k]] && grant_pops(staged_bank[k], bin_grant_bank)) begin
        entry_place[k] = place_kept - 1'b1;
      end else begin
        entry_place[k] = place_kept;
      end
    end
  end

  logic [RANK_BITS-1:0] bank_entries [N_BANKS];
  logic [SLOT_BITS-1:0] bank_first [N_BANKS];

  always_comb begin
    for (int b = 0; b < N_BANKS; b++) begin
      bank_entries[b] = '0;
      bank_first[b] = '0;
      for (int k = 0; k < N_TIMERS; k++) begin
        if (accepted[k] && staged_bank[k] == 5'(b)) begin
          bank_entries[b] = bank_entries[b] + 1'b1;
          if (!earlier_same[k]) begin
            bank_first[b] = bank_first[b] | rank_slot[k];
          end
        end
      end
    end
  end

  // records of each bank entering the stage, counted before packing
  logic [2:0] packed_entries [N_BANKS];

  always_comb begin
    for (int b = 0; b < N_BANKS; b++) begin
      packed_entries[b] = '0;
      for (int r = 0; r < N_TIMERS; r++) begin
        packed_entries[b] = packed_entries[b] + 3'(entry_open[r] && entry_bank[5*r +: 5] == 5'(b));
      end
    end
  end

  // lists and requests after this cycle's pops and entries
  logic [LIST_BITS-1:0] list_count_next [N_BANKS];
  logic [N_BANKS-1:0]   request_valid_next;
  logic [N_BANKS-1:0]   request_more_next;
  logic [N_BANKS-1:0]   request_many_next;
  logic [SLOT_BITS-1:0] head_next [N_BANKS];
  logic [AGE_BITS-1:0]  head_age_next [N_BANKS];

  // requests also count the records staged this cycle, since they are written before any grant
  // that these requests can give returns
  always_comb begin
    for (int b = 0; b < N_BANKS; b++) begin
      logic [LIST_BITS-1:0] entered_count;
      logic [4:0]           request_count;
      entered_count = list_count[b] + LIST_BITS'(bank_entries[b]);
      request_count = (list_count[b] > LIST_BITS'(3)) ? 5'd4 : 5'(list_count[b]);
      request_count = request_count + 5'(bank_entries[b]) + 5'(packed_entries[b]);
      if (bank_popped[b]) begin
        list_count_next[b] = entered_count - 1'b1;
        request_valid_next[b] = request_count > 5'd1;
        request_more_next[b] = request_count > 5'd2;
        request_many_next[b] = request_count > 5'd3;
      end else begin
        list_count_next[b] = entered_count;
        request_valid_next[b] = request_count > 5'd0;
        request_more_next[b] = request_count > 5'd1;
        request_many_next[b] = request_count > 5'd2;
      end
      if (!remaining_one[b]) begin
        head_next[b] = bank_first[b];
        head_age_next[b] = '0;
      end else if (bank_popped[b]) begin
        head_next[b] = second_slot[b];
        head_age_next[b] = pop_next_age[b / BANKS_PER_CLASS];
      end else begin
        head_next[b] = head[b];
        head_age_next[b] = age_step(head_age[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bin_req_valid <= '0;
      bin_req_more <= '0;
      bin_req_many <= '0;
      bin_req_age <= '0;
      queue_empty <= 1'b1;
      for (int b = 0; b < N_BANKS; b++) begin
        list_count[b] <= '0;
      end
    end else begin
      bin_req_valid <= request_valid_next;
      bin_req_more <= request_more_next;
      bin_req_many <= request_many_next;
      for (int b = 0; b < N_BANKS; b++) begin
        bin_req_age[2*b +: 2] <= head_age_next[b][AGE_BITS-1 -: 2];
        list_count[b] <= list_count_next[b];
      end
      queue_empty <= ~|request_valid_next & ~|packed_valid;
    end
  end

  always_comb begin
    for (int b = 0; b < N_BANKS; b++) begin
      list_filled[b] = list_count[b] != '0;
      list_double[b] = list_count[b] > LIST_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < N_BANKS; b++) begin
      head[b] <= head_next[b];
      head_age[b] <= head_age_next[b];
    end
  end

  // emptier columns are taken first, ranked by their free slots at the start of this cycle with
  // ties going to the lower column; the ranking lags the writes and pops by a cycle, which keeps
  // it off the paths from the grant and from the write
  logic [ROWS-1:0]    column_remaining [COLUMNS];
  logic [COLUMNS-1:0] column_kept_open;
  logic [1:0]         column_space [COLUMNS];
  logic [COLUMNS-1:0] column_ahead [COLUMNS];

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_remaining[c] = slot_free[c] & ~({ROWS{column_take[c]}} & column_row[c]);
      column_kept_open[c] = |column_remaining[c];
      column_space[c] = '0;
      for (int r = 0; r < ROWS; r++) begin
        column_space[c] = column_space[c] + 2'(slot_free[c][r]);
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      for (int d = 0; d < COLUMNS; d++) begin
        column_ahead[c][d] = (column_space[d] > column_space[c]) | ((column_space[d] == column_space[c]) & (d < c));
      end
    end
  end

  // columns opened by this cycle's pops, each counted once, at most one a port
  // a pop reopens its head's column when the column is not kept open and no pop of a lower port
  // takes the same column. each bank's head column, its free slots and whether it is kept open are
  // found ahead of the grant, which then only chooses among the five banks of a class
  logic [1:0]             bank_space [N_BANKS];
  logic [N_BANKS-1:0]     bank_reopens;
  logic [COLUMN_BITS-1:0] pop_column_index [N_CLASSES];
  logic [1:0]             pop_space [N_CLASSES];
  logic [N_CLASSES-1:0]   pop_reopens;

  always_comb begin
    for (int b = 0; b < N_BANKS; b++) begin
      bank_space[b] = '0;
      bank_reopens[b] = 1'b0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (head[b][SLOT_BITS-1:ROW_BITS] == COLUMN_BITS'(c)) begin
          bank_space[b] = column_space[c];
          bank_reopens[b] = list_filled[b] & ~column_kept_open[c];
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < N_CLASSES; p++) begin
      logic opens;
      logic taken;
      pop_column_index[p] = '0;
      pop_space[p] = '0;
      opens = 1'b0;
      for (int j = 0; j < BANKS_PER_CLASS; j++) begin
        if (bin_grant_bank[BANKS_PER_CLASS*p + j]) begin
          pop_column_index[p] = pop_column_index[p] | head[BANKS_PER_CLASS*p + j][SLOT_BITS-1:ROW_BITS];
          pop_space[p] = pop_space[p] | bank_space[BANKS_PER_CLASS*p + j];
          opens = opens | bank_reopens[BANKS_PER_CLASS*p + j];
        end
      end
      taken = 1'b0;
      for (int q = 0; q < p; q++) begin
        taken = taken | (pop[q] & (pop_column_index[q] == pop_column_index[p]));
      end
      pop_reopens[p] = opens & ~taken;
    end
  end

  // allocation for the next cycle from the free slots after this cycle
  // the open columns ahead of each column are counted in two parts, those open before the pops,
  // which are known early, and up to four reopened by the pops, which come late from the grant
  logic [ROWS-1:0]      slot_free_next [COLUMNS];
  logic [COLUMNS-1:0]   column_open_next;
  logic [ROWS-1:0]      column_row_next [COLUMNS];
  logic [ROW_BITS-1:0]  column_row_index_next [COLUMNS];
  logic [N_TIMERS-1:0]  column_rank_next [COLUMNS];
  logic [N_TIMERS-1:0]  open_columns_next;

  // the number of hits among the four ports, one-hot, from the counts of the two pairs
  function automatic logic [N_CLASSES:0] reopened_number(input logic [N_CLASSES-1:0] hits);
    logic [2:0] low;
    logic [2:0] high;
    low = {hits[0] & hits[1], hits[0] ^ hits[1], ~(hits[0] | hits[1])};
    high = {hits[2] & hits[3], hits[2] ^ hits[3], ~(hits[2] | hits[3])};
    return {low[2] & high[2],
            (low[2] & high[1]) | (low[1] & high[2]),
            (low[2] & high[0]) | (low[1] & high[1]) | (low[0] & high[2]),
            (low[1] & high[0]) | (low[0] & high[1]),
            low[0] & high[0]};
  endfunction

  always_comb begin
    logic [N_CLASSES-1:0] hits;
    logic [N_CLASSES:0]   late;
    logic [4:0]           early;

    for (int c = 0; c < COLUMNS; c++) begin
      slot_free_next[c] = column_remaining[c] | slot_released[c];
      column_open_next[c] = |slot_free_next[c];
      column_row_next[c] = '0;
      column_row_index_next[c] = '0;
      for (int r = ROWS - 1; r >= 0; r--) begin
        if (slot_free_next[c][r]) begin
          column_row_next[c] = '0;
          column_row_next[c][r] = 1'b1;
          column_row_index_next[c] = ROW_BITS'(r);
        end
      end
    end

    for (int p = 0; p < N_CLASSES; p++) begin
      hits[p] = pop_reopens[p];
    end
    late = reopened_number(hits);
    early = count_ones(column_kept_open);
    for (int k = 0; k < N_TIMERS; k++) begin
      open_columns_next[k] = 1'b0;
      for (int n = 0; n <= N_CLASSES; n++) begin
        open_columns_next[k] = open_columns_next[k] | (late[n] & (early + 5'(n) > 5'(k)));
      end
    end

    for (int c = 0; c < COLUMNS; c++) begin
      for (int p = 0; p < N_CLASSES; p++) begin
        // the column of each reopening pop is ahead of this one as column_ahead orders them
        hits[p] = pop_reopens[p] & ((pop_space[p] > column_space[c]) |
                                    ((pop_space[p] == column_space[c]) & (pop_column_index[p] < COLUMN_BITS'(c))));
      end
      late = reopened_number(hits);
      early = count_ones(column_kept_open & column_ahead[c]);
      for (int k = 0; k < N_TIMERS; k++) begin
        column_rank_next[c][k] = 1'b0;
        for (int n = 0; n <= N_CLASSES; n++) begin
          column_rank_next[c][k] = column_rank_next[c][k] | (late[n] & (early + 5'(n) == 5'(k)));
        end
        column_rank_next[c][k] = column_open_next[c] & column_rank_next[c][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_columns <= '1;
      for (int c = 0; c < COLUMNS; c++) begin
        column_row[c] <= ROWS'(1);
        column_row_index[c] <= '0;
        column_rank[c] <= (c < N_TIMERS) ? N_TIMERS'(1) << c : '0;
      end
    end else begin
      open_columns <= open_columns_next;
      for (int c = 0; c < COLUMNS; c++) begin
        column_row[c] <= column_row_next[c];
        column_row_index[c] <= column_row_index_next[c];
        column_rank[c] <= column_rank_next[c];
      end
    end
  end

  // slots, written through one bus per column
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [4:0]           bus_bin;
    logic [TIE_BITS-1:0]  bus_tie;
    logic [4:0]           bus_bank;
    logic [LIST_BITS-1:0] bus_place;

    always_comb begin
      bus_bin = '0;
      bus_tie = '0;
      bus_bank = '0;
      bus_place = '0;
      for (int k = 0; k < N_TIMERS; k++) begin
        if (column_rank[c][k]) begin
          bus_bin = bus_bin | staged_bin[k];
          bus_tie = bus_tie | staged_tie[k];
          bus_bank = bus_bank | staged_bank[k];
          bus_place = bus_place | entry_place[k];
        end
      end
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic                 written;
      logic                 advanced;
      logic                 payload_clk;
      logic                 free_q;
      logic [AGE_BITS-1:0]  age_q;
      logic [AGE_BITS-1:0]  age_step_q;
      logic [4:0]           bin_q;
      logic [TIE_BITS-1:0]  tie_q;
      logic [4:0]           bank_q;
      logic [LIST_BITS-1:0] place_q;

      assign written = column_take[c] & column_row[c][r];
      assign age_step_q = age_step(age_q);

      // a held record moves one place up when its bank pops; the popped head itself is released
      assign advanced = ~free_q & grant_pops(bank_q, bin_grant_bank);

      always_ff @(posedge clk) begin
        if (reset) begin
          free_q <= 1'b1;
        end else begin
          free_q <= slot_free_next[c][r];
        end
      end

      always_ff @(posedge clk) begin
        age_q <= written ? '0 : age_step_q;
        if (written) begin
          place_q <= bus_place;
        end else if (advanced) begin
          place_q <= place_q - 1'b1;
        end
      end

      clock_gate u_payload_gate (
        .clk        (clk),
        .enable     (written),
        .test_enable(test_enable),
        .gated_clk  (payload_clk)
      );

      always_ff @(posedge payload_clk) begin
        bin_q <= bus_bin;
        tie_q <= bus_tie;
        bank_q <= bus_bank;
      end

      assign slot_free[c][r] = free_q;
      assign slot_age_step[c][r] = age_step_q;
      assign slot_bin[c][r] = bin_q;
      assign slot_tie[c][r] = tie_q;
      assign slot_bank[c][r] = bank_q;
      assign slot_place[c][r] = place_q;
    end
  end

  // payload to the bank, one cycle after the grant
  for (genvar p = 0; p < N_CLASSES; p++) begin : g_port
    logic                data_clk;
    logic [4:0]          bin_q;
    logic [TIE_BITS-1:0] tie_q;

    clock_gate u_data_gate (
      .clk        (clk),
      .enable     (pop[p]),
      .test_enable(test_enable),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      bin_q <= pop_bin[p];
      tie_q <= pop_tie[p];
    end

    assign bin_data_bin[5*p +: 5] = bin_q;
    assign bin_data_tie[TIE_BITS*p +: TIE_BITS] = tie_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bin_data_valid <= '0;
    end else begin
      bin_data_valid <= pop;
    end
  end

  // discards
  logic [RANK_BITS-1:0] staged_count;
  logic [RANK_BITS-1:0] accepted_count;

  always_comb begin
    staged_count = '0;
    accepted_count = '0;
    for (int k = 0; k < N_TIMERS; k++) begin
      staged_count = staged_count + RANK_BITS'(staged_valid[k]);
      accepted_count = accepted_count + RANK_BITS'(accepted[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frozen_count <= '0;
      queue_full_count <= '0;
    end else begin
      frozen_count <= freeze ? DISCARD_BITS'(valid_count) : '0;
      queue_full_count <= DISCARD_BITS'(staged_count) - DISCARD_BITS'(accepted_count);
    end
  end

  // fill class from the records held after this cycle and those staged for the next
  // the thresholds are compared for every number of pops before the pops are known, because the
  // pops come late from the grant
  localparam int FILL_THRESHOLD [3] = '{FILL_LOW, FILL_MIDDLE, FILL_HIGH};

  logic [LIST_BITS-1:0] held;
  logic [LIST_BITS-1:0] held_next;
  logic [LIST_BITS-1:0] held_early;
  logic [LIST_BITS-1:0] filled_early;
  logic [N_CLASSES:0]   pop_number;
  logic [1:0]           fill_by_pops [N_CLASSES+1];
  logic [1:0]           fill_next;

  always_comb begin
    logic [2:0] pop_count;
    pop_count = '0;
    for (int p = 0; p < N_CLASSES; p++) begin
      pop_count = pop_count + 3'(pop[p]);
    end
    for (int n = 0; n <= N_CLASSES; n++) begin
      pop_number[n] = (pop_count == 3'(n));
    end
    held_early = held + LIST_BITS'(accepted_count);
    held_next = held_early - LIST_BITS'(pop_count);
    filled_early = held_early + LIST_BITS'(open_count);
    fill_next = '0;
    for (int n = 0; n <= N_CLASSES; n++) begin
      fill_by_pops[n] = '0;
      for (int j = 0; j < 3; j++) begin
        fill_by_pops[n] = fill_by_pops[n] + 2'(filled_early >= LIST_BITS'(FILL_THRESHOLD[j] + n));
      end
      if (pop_number[n]) begin
        fill_next = fill_by_pops[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      bin_req_fill <= '0;
    end else begin
      held <= held_next;
      bin_req_fill <= fill_next;
    end
  end

endmodule

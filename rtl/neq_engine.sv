module neq_engine
  import jde_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  input  logic                 start,
  input  logic                 drained,
  output logic                 busy,

  output logic                 read_valid,
  output logic [4:0]           read_bank,
  output logic [4:0]           read_bin,
  input  logic                 word_valid,
  input  logic [WORD_BITS-1:0] word,

  output logic                 value_valid,
  output logic [47:0]          value,
  input  logic                 value_ready
);

  localparam int VALUE_BITS = 48;
  localparam int BANK_VALUES = 5;
  localparam int TOTAL_VALUES = 9;

  // accumulator widths from 32 bins per bank and 640 bins in all, 2^18 - 1 counts and 28-bit sums,
  // and regressor products of at most 9 in magnitude
  localparam int BANK_COUNT_BITS = 27;
  localparam int BANK_SUM_BITS = 34;
  localparam int TOTAL_COUNT_BITS = 34;
  localparam int TOTAL_SUM_BITS = 40;
  localparam int PRODUCT_BITS = 32;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    READ,
    WAIT,
    EMIT_BANK,
    EMIT_TOTAL,
    FINISH
  } state_t;

  state_t     state;
  logic [4:0] bank;
  logic [4:0] issue_bin;
  logic [4:0] receive_bin;
  logic [5:0] accumulated;
  logic [3:0] emit_index;
  logic       emit_load;

  assign emit_load = ~value_valid | value_ready;

  // walk and emit sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      bank <= '0;
      issue_bin <= '0;
      emit_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            bank <= '0;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= READ;
            issue_bin <= '0;
          end
        end
        READ: begin
          issue_bin <= issue_bin + 1'b1;
          if (&issue_bin) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (accumulated == 6'(N_BINS)) begin
            state <= EMIT_BANK;
            emit_index <= '0;
          end
        end
        EMIT_BANK: begin
          if (emit_load) begin
            emit_index <= emit_index + 1'b1;
            if (emit_index == 4'(BANK_VALUES - 1)) begin
              emit_index <= '0;
              if (bank == 5'(N_BANKS - 1)) begin
                state <= EMIT_TOTAL;
              end else begin
                state <= READ;
                bank <= bank + 1'b1;
                issue_bin <= '0;
              end
            end
          end
        end
        EMIT_TOTAL: begin
          if (emit_load) begin
            emit_index <= emit_index + 1'b1;
            if (emit_index == 4'(TOTAL_VALUES - 1)) begin
              state <= FINISH;
            end
          end
        end
        FINISH: begin
          if (emit_load) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);
  assign read_valid = (state == READ);
  assign read_bank = bank;
  assign read_bin = issue_bin;

  logic bank_restart;
  logic total_restart;

  assign bank_restart = (state == EMIT_BANK) & emit_load & (emit_index == 4'(BANK_VALUES - 1));
  assign total_restart = (state == IDLE) & start;

  // products of the word with the bin's regressors
  // e = +1 for parity 1, x1 and x2 the levels -3, -1, +1, +3 of the two preceding symbols
  logic                          product_valid;
  logic [4:0]                    product_bin;
  logic [PRODUCT_BITS-1:0]       count_one;
  logic [PRODUCT_BITS-1:0]       count_three;
  logic [PRODUCT_BITS-1:0]       count_nine;
  logic signed [PRODUCT_BITS+7:0] sum_one;
  logic signed [PRODUCT_BITS+7:0] sum_three;
  logic                          product_clk;

  always_ff @(posedge clk) begin
    if (reset || total_restart) begin
      product_valid <= 1'b0;
      receive_bin <= '0;
    end else begin
      product_valid <= word_valid & busy;
      if (word_valid && busy) begin
        receive_bin <= receive_bin + 1'b1;
      end
    end
  end

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (word_valid),
    .test_enable(test_enable),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    logic [COUNT_BITS-1:0] count;
    logic signed [SUM_BITS-1:0] sum;
    count = word[WORD_BITS-1:SUM_BITS];
    sum = word[SUM_BITS-1:0];
    product_bin <= receive_bin;
    count_one <= PRODUCT_BITS'(count);
    count_three <= PRODUCT_BITS'(count) + (PRODUCT_BITS'(count) << 1);
    count_nine <= PRODUCT_BITS'(count) + (PRODUCT_BITS'(count) << 3);
    sum_one <= (PRODUCT_BITS+8)'(sum);
    sum_three <= (PRODUCT_BITS+8)'(sum) + ((PRODUCT_BITS+8)'(sum) <<< 1);
  end

  // signed terms, one per accumulator
  localparam int TERM_BITS = PRODUCT_BITS + 8;

  logic parity_negative;
  logic first_negative;
  logic second_negative;
  logic first_three;
  logic second_three;

  assign parity_negative = ~product_bin[4];
  assign first_negative = ~product_bin[3];
  assign second_negative = ~product_bin[1];
  assign first_three = (product_bin[3:2] == 2'd0) | (product_bin[3:2] == 2'd3);
  assign second_three = (product_bin[1:0] == 2'd0) | (product_bin[1:0] == 2'd3);

  function automatic logic signed [TERM_BITS-1:0] signed_term(
    input logic signed [TERM_BITS-1:0] magnitude,
    input logic                        negative
  );
    return negative ? -magnitude : magnitude;
  endfunction

  logic [PRODUCT_BITS-1:0] count_cross;

  always_comb begin
    if (first_three && second_three) begin
      count_cross = count_nine;
    end else if (first_three || second_three) begin
      count_cross = count_three;
    end else begin
      count_cross = count_one;
    end
  end

  logic                        term_valid;
  logic signed [BANK_COUNT_BITS-1:0] term_count;
  logic signed [BANK_COUNT_BITS-1:0] term_parity;
  logic signed [BANK_COUNT_BITS-1:0] term_first;
  logic signed [BANK_COUNT_BITS-1:0] term_second;
  logic signed [BANK_SUM_BITS-1:0] term_sum;
  logic signed [TOTAL_COUNT_BITS-1:0] term_parity_first;
  logic signed [TOTAL_COUNT_BITS-1:0] term_parity_second;
  logic signed [TOTAL_COUNT_BITS-1:0] term_first_first;
  logic signed [TOTAL_COUNT_BITS-1:0] term_first_second;
  logic signed [TOTAL_COUNT_BITS-1:0] term_second_second;
  logic signed [TOTAL_SUM_BITS-1:0] term_sum_parity;
  logic signed [TOTAL_SUM_BITS-1:0] term_sum_first;
  logic signed [TOTAL_SUM_BITS-1:0] term_sum_second;
  logic                        term_clk;

  always_ff @(posedge clk) begin
    if (reset || total_restart) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
  end

  clock_gate u_term_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(test_enable),
    .gated_clk  (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_count <= BANK_COUNT_BITS'(TERM_BITS'(count_one));
    term_parity <= BANK_COUNT_BITS'(signed_term(TERM_BITS'(count_one), parity_negative));
    term_first <= BANK_COUNT_BITS'(signed_term(TERM_BITS'(first_three ? count_three : count_one), first_negative));
    term_second <= BANK_COUNT_BITS'(signed_term(TERM_BITS'(second_three ? count_three : count_one), second_negative));
    term_sum <= BANK_SUM_BITS'(sum_one);
    term_parity_first <= TOTAL_COUNT_BITS'(signed_term(TERM_BITS'(first_three ? count_three : count_one), parity_negative ^ first_negative));
    term_parity_second <= TOTAL_COUNT_BITS'(signed_term(TERM_BITS'(second_three ? count_three : count_one), parity_negative ^ second_negative));
    term_first_first <= TOTAL_COUNT_BITS'(TERM_BITS'(first_three ? count_nine : count_one));
    term_first_second <= TOTAL_COUNT_BITS'(signed_term(TERM_BITS'(count_cross), first_negative ^ second_negative));
    term_second_second <= TOTAL_COUNT_BITS'(TERM_BITS'(second_three ? count_nine : count_one));
    term_sum_parity <= TOTAL_SUM_BITS'(signed_term(sum_one, parity_negative));
    term_sum_first <= TOTAL_SUM_BITS'(signed_term(first_three ? sum_three : sum_one, first_negative));
    term_sum_second <= TOTAL_SUM_BITS'(signed_term(second_three ? sum_three : sum_one, second_negative));
  end

  // accumulators: five per bank, nine over all banks
  logic signed [BANK_COUNT_BITS-1:0]  bank_count;
  logic signed [BANK_COUNT_BITS-1:0]  bank_parity;
  logic signed [BANK_COUNT_BITS-1:0]  bank_first;
  logic signed [BANK_COUNT_BITS-1:0]  bank_second;
  logic signed [BANK_SUM_BITS-1:0]    bank_sum;
  logic signed [TOTAL_COUNT_BITS-1:0] total_count;
  logic signed [TOTAL_COUNT_BITS-1:0] total_parity_first;
  logic signed [TOTAL_COUNT_BITS-1:0] total_parity_second;
  logic signed [TOTAL_COUNT_BITS-1:0] total_first_first;
  logic signed [TOTAL_COUNT_BITS-1:0] total_first_second;
  logic signed [TOTAL_COUNT_BITS-1:0] total_second_second;
  logic signed [TOTAL_SUM_BITS-1:0]   total_sum_parity;
  logic signed [TOTAL_SUM_BITS-1:0]   total_sum_first;
  logic signed [TOTAL_SUM_BITS-1:0]   total_sum_second;
  logic                               accumulate_clk;

  clock_gate u_accumulate_gate (
    .clk        (clk),
    .enable     (term_valid | bank_restart | total_restart),
    .test_enable(test_enable),
    .gated_clk  (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (bank_restart || total_restart) begin
      bank_count <= '0;
      bank_parity <= '0;
      bank_first <= '0;
      bank_second <= '0;
      bank_sum <= '0;
    end else begin
      bank_count <= bank_count + term_count;
      bank_parity <= bank_parity + term_parity;
      bank_first <= bank_first + term_first;
      bank_second <= bank_second + term_second;
      bank_sum <= bank_sum + term_sum;
    end
    if (total_restart) begin
      total_count <= '0;
      total_parity_first <= '0;
      total_parity_second <= '0;
      total_first_first <= '0;
      total_first_second <= '0;
      total_second_second <= '0;
      total_sum_parity <= '0;
      total_sum_first <= '0;
      total_sum_second <= '0;
    end else if (term_valid) begin
      total_count <= total_count + TOTAL_COUNT_BITS'(term_count);
      total_parity_first <= total_parity_first + term_parity_first;
      total_parity_second <= total_parity_second + term_parity_second;
      total_first_first <= total_first_first + term_first_first;
      total_first_second <= total_first_second + term_first_second;
      total_second_second <= total_second_second + term_second_second;
      total_sum_parity <= total_sum_parity + term_sum_parity;
      total_sum_first <= total_sum_first + term_sum_first;
      total_sum_second <= total_sum_second + term_sum_second;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || total_restart || bank_restart) begin
      accumulated <= '0;
    end else if (term_valid) begin
      accumulated <= accumulated + 1'b1;
    end
  end

  // output register, values sign-extended to 48 bits
  logic [VALUE_BITS-1:0] value_next;

  always_comb begin
    value_next = '0;
    if (state == EMIT_BANK) begin
      case (emit_index)
        4'd0: value_next = VALUE_BITS'(bank_count);
        4'd1: value_next = VALUE_BITS'(bank_parity);
        4'd2: value_next = VALUE_BITS'(bank_first);
        4'd3: value_next = VALUE_BITS'(bank_second);
        default: value_next = VALUE_BITS'(bank_sum);
      endcase
    end else begin
      case (emit_index)
        4'd0: value_next = VALUE_BITS'(total_count);
        4'd1: value_next = VALUE_BITS'(total_parity_first);
        4'd2: value_next = VALUE_BITS'(total_parity_second);
        4'd3: value_next = VALUE_BITS'(total_first_first);
        4'd4: value_next = VALUE_BITS'(total_first_second);
        4'd5: value_next = VALUE_BITS'(total_second_second);
        4'd6: value_next = VALUE_BITS'(total_sum_parity);
        4'd7: value_next = VALUE_BITS'(total_sum_first);
        default: value_next = VALUE_BITS'(total_sum_second);
      endcase
    end
  end

  logic emitting;
  logic value_clk;

  assign emitting = ((state == EMIT_BANK) | (state == EMIT_TOTAL)) & emit_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      value_valid <= 1'b0;
    end else if (emitting) begin
      value_valid <= 1'b1;
    end else if (value_ready) begin
      value_valid <= 1'b0;
    end
  end

  clock_gate u_value_gate (
    .clk        (clk),
    .enable     (emitting),
    .test_enable(test_enable),
    .gated_clk  (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value <= value_next;
  end

endmodule

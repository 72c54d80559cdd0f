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

  // regressors of a bin, decoded before the product register to keep them off the adders' path
  // e = +1 for parity 1, x1 and x2 the levels -3, -1, +1, +3 of the two preceding symbols
  typedef struct packed {
    logic parity_negative;
    logic first_negative;
    logic second_negative;
    logic first_three;
    logic second_three;
  } regressor_t;

  function automatic regressor_t regressors(input logic [4:0] bin);
    regressor_t result;
    result.parity_negative = ~bin[4];
    result.first_negative = ~bin[3];
    result.second_negative = ~bin[1];
    result.first_three = (bin[3:2] == 2'd0) | (bin[3:2] == 2'd3);
    result.second_three = (bin[1:0] == 2'd0) | (bin[1:0] == 2'd3);
    return result;
  endfunction

  // word registered with its multiples: count by 3 and 9, the sum by 3 in its low 20 bits
  localparam int LOW_BITS = 20;

  logic                       product_valid;
  regressor_t                 product_regressors;
  logic [COUNT_BITS-1:0]      count_one;
  logic [COUNT_BITS+1:0]      count_three;
  logic [COUNT_BITS+3:0]      count_nine;
  logic signed [SUM_BITS-1:0] sum_one;
  logic [LOW_BITS-1:0]        sum_three_low;
  logic                       sum_three_carry;
  logic                       product_clk;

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
    logic [SUM_BITS-1:0]   sum;
    count = word[WORD_BITS-1:SUM_BITS];
    sum = word[SUM_BITS-1:0];
    product_regressors <= regressors(receive_bin);
    count_one <= count;
    count_three <= (COUNT_BITS+2)'(count) + {count, 1'b0};
    count_nine <= (COUNT_BITS+4)'(count) + {count, 3'b000};
    sum_one <= sum;
    {sum_three_carry, sum_three_low} <= (LOW_BITS+1)'(sum[LOW_BITS-1:0]) + (LOW_BITS+1)'({sum[LOW_BITS-2:0], 1'b0});
  end

  // upper bits of the multiples, one cycle later for the upper halves of the sums
  logic                       delayed_valid;
  regressor_t                 delayed_regressors;
  logic [1:0]                 count_nine_high;
  logic [SUM_BITS-LOW_BITS-1:0] sum_one_high;
  logic [9:0]                 sum_three_high;
  logic                       delayed_clk;

  always_ff @(posedge clk) begin
    if (reset || total_restart) begin
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= product_valid;
    end
  end

  clock_gate u_delayed_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(test_enable),
    .gated_clk  (delayed_clk)
  );

  always_ff @(posedge delayed_clk) begin
    delayed_regressors <= product_regressors;
    count_nine_high <= count_nine[COUNT_BITS+3:LOW_BITS];
    sum_one_high <= sum_one[SUM_BITS-1:LOW_BITS];
    sum_three_high <= {{2{sum_one[SUM_BITS-1]}}, sum_one[SUM_BITS-1:LOW_BITS]} +
                      {sum_one[SUM_BITS-1], sum_one[SUM_BITS-1:LOW_BITS-1]} + 10'(sum_three_carry);
  end

  // widths from 32 bins per bank and 640 in all, 2^18 - 1 counts, 28-bit sums and weights up to 9
  localparam int SUMS = BANK_VALUES + TOTAL_VALUES;
  localparam int WIDTH [SUMS] = '{27, 27, 27, 27, 34, 34, 34, 34, 34, 34, 34, 40, 40, 40};

  // weight of a bin in each sum: from the sum word or the count, by 1, 3 or 9, and its sign

  typedef struct packed {
    logic from_sum;
    logic three;
    logic nine;
    logic negative;
  } weight_t;

  function automatic weight_t weight(input int index, input regressor_t bin);
    logic    parity_negative;
    logic    first_negative;
    logic    second_negative;
    logic    first_three;
    logic    second_three;
    weight_t result;
    parity_negative = bin.parity_negative;
    first_negative = bin.first_negative;
    second_negative = bin.second_negative;
    first_three = bin.first_three;
    second_three = bin.second_three;
    result = '0;
    case (index)
      1: result.negative = parity_negative;
      2: result = '{1'b0, first_three, 1'b0, first_negative};
      3: result = '{1'b0, second_three, 1'b0, second_negative};
      4: result.from_sum = 1'b1;
      6: result = '{1'b0, first_three, 1'b0, parity_negative ^ first_negative};
      7: result = '{1'b0, second_three, 1'b0, parity_negative ^ second_negative};
      8: result.nine = first_three;
      9: result = '{1'b0, first_three ^ second_three, first_three & second_three, first_negative ^ second_negative};
      10: result.nine = second_three;
      11: result = '{1'b1, 1'b0, 1'b0, parity_negative};
      12: result = '{1'b1, first_three, 1'b0, first_negative};
      13: result = '{1'b1, second_three, 1'b0, second_negative};
      default: result = '0;
    endcase
    return result;
  endfunction

  // accumulators: five per bank, nine over all banks
  // each adds its low 20 bits with the product and its upper bits a cycle later with the carry,
  // so no carry chain is longer than 20 bits; a negative term is added as its complement plus one
  logic signed [47:0] sum_value [SUMS];
  logic               bank_clear;
  logic               low_clk;
  logic               high_clk;

  assign bank_clear = bank_restart | total_restart;

  clock_gate u_low_gate (
    .clk        (clk),
    .enable     (product_valid | bank_clear),
    .test_enable(test_enable),
    .gated_clk  (low_clk)
  );

  clock_gate u_high_gate (
    .clk        (clk),
    .enable     (delayed_valid | bank_clear),
    .test_enable(test_enable),
    .gated_clk  (high_clk)
  );

  for (genvar a = 0; a < SUMS; a++) begin : g_sum
    localparam int HIGH = WIDTH[a] - LOW_BITS;

    weight_t             low_weight;
    weight_t             high_weight;
    logic [LOW_BITS-1:0] low_term;
    logic [HIGH-1:0]     high_term;
    logic [LOW_BITS-1:0] low_q;
    logic [HIGH-1:0]     high_q;
    logic                carry_q;
    logic                clear;

    assign clear = (a < BANK_VALUES) ? bank_clear : total_restart;
    assign low_weight = weight(a, product_regressors);
    assign high_weight = weight(a, delayed_regressors);

    always_comb begin
      logic [LOW_BITS-1:0] magnitude;
      if (low_weight.from_sum) begin
        magnitude = low_weight.three ? sum_three_low : sum_one[LOW_BITS-1:0];
      end else if (low_weight.nine) begin
        magnitude = count_nine[LOW_BITS-1:0];
      end else if (low_weight.three) begin
        magnitude = count_three[LOW_BITS-1:0];
      end else begin
        magnitude = LOW_BITS'(count_one);
      end
      low_term = magnitude ^ {LOW_BITS{low_weight.negative}};
    end

    always_comb begin
      logic [HIGH-1:0] magnitude;
      if (high_weight.from_sum) begin
        magnitude = high_weight.three ? HIGH'(signed'(sum_three_high)) : HIGH'(signed'(sum_one_high));
      end else if (high_weight.nine) begin
        magnitude = HIGH'(count_nine_high);
      end else begin
        magnitude = '0;
      end
      high_term = magnitude ^ {HIGH{high_weight.negative}};
    end

    always_ff @(posedge low_clk) begin
      if (clear) begin
        low_q <= '0;
        carry_q <= 1'b0;
      end else if (product_valid) begin
        {carry_q, low_q} <= (LOW_BITS+1)'(low_q) + (LOW_BITS+1)'(low_term) + (LOW_BITS+1)'(low_weight.negative);
      end
    end

    always_ff @(posedge high_clk) begin
      if (clear) begin
        high_q <= '0;
      end else if (delayed_valid) begin
        high_q <= high_q + high_term + HIGH'(carry_q);
      end
    end

    assign sum_value[a] = 48'(signed'({high_q, low_q}));
  end

  always_ff @(posedge clk) begin
    if (reset || total_restart || bank_restart) begin
      accumulated <= '0;
    end else if (delayed_valid) begin
      accumulated <= accumulated + 1'b1;
    end
  end

  // output register
  logic [VALUE_BITS-1:0] value_next;

  always_comb begin
    if (state == EMIT_BANK) begin
      value_next = sum_value[emit_index];
    end else begin
      value_next = sum_value[BANK_VALUES + int'(emit_index)];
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

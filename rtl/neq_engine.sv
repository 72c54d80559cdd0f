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

  // word registered with the low parts of its multiples: count by 3 and 9, the sum by 3
  // every sum is added in parts of 14 bits on successive cycles, so no carry chain is longer than
  // 14 bits; the last part of a bank is written the cycle before its first value is emitted
  localparam int PART_BITS = 14;

  logic                       product_valid;
  regressor_t                 product_regressors;
  logic [COUNT_BITS-1:0]      count_one;
  logic [PART_BITS-1:0]       count_three_low;
  logic                       count_three_carry;
  logic [PART_BITS-1:0]       count_nine_low;
  logic                       count_nine_carry;
  logic [SUM_BITS-1:0]        sum_one;
  logic [PART_BITS-1:0]       sum_three_low;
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
    {count_three_carry, count_three_low} <= (PART_BITS+1)'(count[PART_BITS-1:0]) + (PART_BITS+1)'({count[PART_BITS-2:0], 1'b0});
    {count_nine_carry, count_nine_low} <= (PART_BITS+1)'(count[PART_BITS-1:0]) + (PART_BITS+1)'({count[PART_BITS-4:0], 3'b000});
    sum_one <= sum;
    {sum_three_carry, sum_three_low} <= (PART_BITS+1)'(sum[PART_BITS-1:0]) + (PART_BITS+1)'({sum[PART_BITS-2:0], 1'b0});
  end

  // middle part of every multiple, one cycle later
  localparam int UPPER_BITS = SUM_BITS + 2 - PART_BITS;

  logic                       delayed_valid;
  regressor_t                 delayed_regressors;
  logic [PART_BITS-1:0]       count_one_middle;
  logic [PART_BITS-1:0]       count_three_middle;
  logic [PART_BITS-1:0]       count_nine_middle;
  logic [PART_BITS-1:0]       sum_one_middle;
  logic [PART_BITS-1:0]       sum_three_middle;
  logic [1:0]                 sum_three_upper;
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
    logic [UPPER_BITS-1:0] sum_three_upper_bits;
    sum_three_upper_bits = UPPER_BITS'(signed'(sum_one[SUM_BITS-1:PART_BITS])) +
                           UPPER_BITS'(signed'(sum_one[SUM_BITS-1:PART_BITS-1])) + UPPER_BITS'(sum_three_carry);
    delayed_regressors <= product_regressors;
    count_one_middle <= PART_BITS'(count_one[COUNT_BITS-1:PART_BITS]);
    count_three_middle <= PART_BITS'(count_one[COUNT_BITS-1:PART_BITS]) + PART_BITS'(count_one[COUNT_BITS-1:PART_BITS-1]) +
                          PART_BITS'(count_three_carry);
    count_nine_middle <= PART_BITS'(count_one[COUNT_BITS-1:PART_BITS]) + PART_BITS'(count_one[COUNT_BITS-1:PART_BITS-3]) +
                         PART_BITS'(count_nine_carry);
    sum_one_middle <= sum_one[SUM_BITS-1:PART_BITS];
    sum_three_middle <= sum_three_upper_bits[PART_BITS-1:0];
    sum_three_upper <= sum_three_upper_bits[UPPER_BITS-1:PART_BITS];
  end

  // top part, where a sum only extends its sign
  logic       top_valid;
  regressor_t top_regressors;
  logic       sum_one_sign;
  logic [1:0] sum_three_top;
  logic       top_stage_clk;

  always_ff @(posedge clk) begin
    if (reset || total_restart) begin
      top_valid <= 1'b0;
    end else begin
      top_valid <= delayed_valid;
    end
  end

  clock_gate u_top_stage_gate (
    .clk        (clk),
    .enable     (delayed_valid),
    .test_enable(test_enable),
    .gated_clk  (top_stage_clk)
  );

  always_ff @(posedge top_stage_clk) begin
    top_regressors <= delayed_regressors;
    sum_one_sign <= sum_one_middle[PART_BITS-1];
    sum_three_top <= sum_three_upper;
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

  // one part of an accumulator, with the upper half formed for both carries from the lower half
  localparam int HALF_BITS = PART_BITS / 2;

  function automatic logic [PART_BITS:0] part_add(
    input logic [PART_BITS-1:0] augend,
    input logic [PART_BITS-1:0] addend,
    input logic                 carry
  );
    logic [HALF_BITS:0]           lower;
    logic [PART_BITS-HALF_BITS:0] upper_zero;
    logic [PART_BITS-HALF_BITS:0] upper_one;
    lower = (HALF_BITS+1)'(augend[HALF_BITS-1:0]) + (HALF_BITS+1)'(addend[HALF_BITS-1:0]) + (HALF_BITS+1)'(carry);
    upper_zero = (PART_BITS-HALF_BITS+1)'(augend[PART_BITS-1:HALF_BITS]) + (PART_BITS-HALF_BITS+1)'(addend[PART_BITS-1:HALF_BITS]);
    upper_one = (PART_BITS-HALF_BITS+1)'(augend[PART_BITS-1:HALF_BITS]) + (PART_BITS-HALF_BITS+1)'(addend[PART_BITS-1:HALF_BITS]) +
                (PART_BITS-HALF_BITS+1)'(1);
    return {lower[HALF_BITS] ? upper_one : upper_zero, lower[HALF_BITS-1:0]};
  endfunction

  // accumulators: five per bank, nine over all banks
  // a negative term is added as its complement, with the one carried into the low part
  logic signed [47:0] sum_value [SUMS];
  logic               bank_clear;
  logic               low_clk;
  logic               middle_clk;
  logic               top_clk;

  assign bank_clear = bank_restart | total_restart;

  clock_gate u_low_gate (
    .clk        (clk),
    .enable     (product_valid | bank_clear),
    .test_enable(test_enable),
    .gated_clk  (low_clk)
  );

  clock_gate u_middle_gate (
    .clk        (clk),
    .enable     (delayed_valid | bank_clear),
    .test_enable(test_enable),
    .gated_clk  (middle_clk)
  );

  clock_gate u_top_gate (
    .clk        (clk),
    .enable     (top_valid | bank_clear),
    .test_enable(test_enable),
    .gated_clk  (top_clk)
  );

  for (genvar a = 0; a < SUMS; a++) begin : g_sum
    localparam int MIDDLE = (WIDTH[a] - PART_BITS < PART_BITS) ? WIDTH[a] - PART_BITS : PART_BITS;
    localparam int TOP = WIDTH[a] - 2 * PART_BITS;

    weight_t              low_weight;
    weight_t              middle_weight;
    logic [PART_BITS-1:0] low_term;
    logic [MIDDLE-1:0]    middle_term;
    logic [PART_BITS-1:0] low_q;
    logic [MIDDLE-1:0]    middle_q;
    logic                 low_carry;
    logic                 clear;

    assign clear = (a < BANK_VALUES) ? bank_clear : total_restart;
    assign low_weight = weight(a, product_regressors);
    assign middle_weight = weight(a, delayed_regressors);

    always_comb begin
      logic [PART_BITS-1:0] magnitude;
      if (low_weight.from_sum) begin
        magnitude = low_weight.three ? sum_three_low : sum_one[PART_BITS-1:0];
      end else if (low_weight.nine) begin
        magnitude = count_nine_low;
      end else if (low_weight.three) begin
        magnitude = count_three_low;
      end else begin
        magnitude = count_one[PART_BITS-1:0];
      end
      low_term = magnitude ^ {PART_BITS{low_weight.negative}};
    end

    always_comb begin
      logic [PART_BITS-1:0] magnitude;
      if (middle_weight.from_sum) begin
        magnitude = middle_weight.three ? sum_three_middle : sum_one_middle;
      end else if (middle_weight.nine) begin
        magnitude = count_nine_middle;
      end else if (middle_weight.three) begin
        magnitude = count_three_middle;
      end else begin
        magnitude = count_one_middle;
      end
      middle_term = magnitude[MIDDLE-1:0] ^ {MIDDLE{middle_weight.negative}};
    end

    always_ff @(posedge low_clk) begin
      if (clear) begin
        low_q <= '0;
        low_carry <= 1'b0;
      end else if (product_valid) begin
        {low_carry, low_q} <= part_add(low_q, low_term, low_weight.negative);
      end
    end

    if (TOP > 0) begin : g_top
      weight_t        top_weight;
      logic [TOP-1:0] top_term;
      logic [TOP-1:0] top_q;
      logic           middle_carry;

      assign top_weight = weight(a, top_regressors);

      always_comb begin
        logic [TOP-1:0] magnitude;
        if (top_weight.from_sum) begin
          magnitude = top_weight.three ? TOP'(signed'(sum_three_top)) : {TOP{sum_one_sign}};
        end else begin
          magnitude = '0;
        end
        top_term = magnitude ^ {TOP{top_weight.negative}};
      end

      always_ff @(posedge middle_clk) begin
        if (clear) begin
          middle_q <= '0;
          middle_carry <= 1'b0;
        end else if (delayed_valid) begin
          {middle_carry, middle_q} <= part_add(middle_q, middle_term, low_carry);
        end
      end

      always_ff @(posedge top_clk) begin
        if (clear) begin
          top_q <= '0;
        end else if (top_valid) begin
          top_q <= top_q + top_term + TOP'(middle_carry);
        end
      end

      assign sum_value[a] = 48'(signed'({top_q, middle_q, low_q}));
    end else begin : g_two_parts
      always_ff @(posedge middle_clk) begin
        if (clear) begin
          middle_q <= '0;
        end else if (delayed_valid) begin
          middle_q <= MIDDLE'(part_add(PART_BITS'(middle_q), PART_BITS'(middle_term), low_carry));
        end
      end

      assign sum_value[a] = 48'(signed'({middle_q, low_q}));
    end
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

module sum_sign #(
  parameter int WIDTH = 25
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  output logic             negative
);

  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;
  logic [WIDTH-1:0] total;

  // one carry-save level, then only the sign of the final sum is used
  assign partial_sum = first ^ second ^ third;
  assign partial_carry = {(first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
  assign total = partial_sum + partial_carry;
  assign negative = total[WIDTH-1];

endmodule

module lane_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    stage[0] <= data_in;
    for (int k = 1; k < DEPTH; k++) begin
      stage[k] <= stage[k-1];
    end
  end

  assign data_out = stage[DEPTH-1];

endmodule

module east_pipeline (
  input  logic                                               clk,
  input  logic [jde_pkg::N_TIMERS*jde_pkg::RECORD_BITS-1:0] records,
  output logic [jde_pkg::N_TIMERS*jde_pkg::RECORD_BITS-1:0] tie
);

  always_ff @(posedge clk) begin
    tie <= records;
  end

endmodule

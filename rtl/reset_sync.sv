module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  // assertion and release both pass the synchronizer: every register behind it
  // uses a synchronous reset, and an unsynchronized edge could clear only part of a word
  logic reset_n_synced;

  sync_cell #(.STAGES(STAGES)) u_sync (
    .clk     (clk),
    .data_in (reset_n_in),
    .data_out(reset_n_synced)
  );

  assign reset = ~reset_n_synced;

endmodule

module link_reset_control (
  input  logic core_clk,
  input  logic ctl_clk,
  input  logic core_rst_n,
  input  logic ctl_rst_n,
  input  logic core_reset,

  output logic core_blocked,
  output logic core_clear,

  output logic ctl_clear,
  output logic ctl_port_enable,
  output logic link_reset
);

  logic       ctl_reset;
  logic       core_reset_at_ctl;
  logic       ctl_reset_at_core;
  logic       ctl_hold;
  logic       ctl_blocked;
  logic       core_hold;
  logic       ctl_hold_at_core;
  logic       core_hold_at_ctl;
  logic [1:0] reset_stretch;
  logic       link_reset_tail;

  // both resets in each domain
  reset_sync u_ctl_reset_sync (
    .clk       (ctl_clk),
    .reset_n_in(ctl_rst_n),
    .reset     (ctl_reset)
  );

  reset_sync u_core_reset_at_ctl_sync (
    .clk       (ctl_clk),
    .reset_n_in(core_rst_n),
    .reset     (core_reset_at_ctl)
  );

  reset_sync u_ctl_reset_at_core_sync (
    .clk       (core_clk),
    .reset_n_in(ctl_rst_n),
    .reset     (ctl_reset_at_core)
  );

  always_ff @(posedge ctl_clk) begin
    ctl_hold <= ctl_reset || core_reset_at_ctl;
  end

  always_ff @(posedge core_clk) begin
    core_hold <= core_reset || ctl_reset_at_core;
  end

  // each side sees the other one hold
  sync_cell u_core_hold_sync (
    .clk     (ctl_clk),
    .data_in (core_hold),
    .data_out(core_hold_at_ctl)
  );

  sync_cell u_ctl_hold_sync (
    .clk     (core_clk),
    .data_in (ctl_hold),
    .data_out(ctl_hold_at_core)
  );

  // a side clears its FIFO state only while it knows the other side is held,
  // so neither side ever reads a pointer that jumped back while it was running.
  assign core_blocked = core_hold || ctl_hold_at_core;
  assign core_clear = core_hold && ctl_hold_at_core;
  assign ctl_blocked = ctl_hold || core_hold_at_ctl;
  assign ctl_clear = ctl_hold && core_hold_at_ctl;

  // link_reset is high from the first ctl_clk cycle of the hold, the cycle in which both link
  // directions close, so a response word is withdrawn only while link_reset is high. it stays
  // high for three ctl_clk cycles after the hold ends.
  always_ff @(posedge ctl_clk) begin
    reset_stretch <= {reset_stretch[0], ctl_blocked};
    link_reset_tail <= ctl_blocked || (|reset_stretch);
  end

  assign link_reset = ctl_blocked || link_reset_tail;
  assign ctl_port_enable = !link_reset;

endmodule

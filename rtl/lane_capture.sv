module lane_capture
  import jde_pkg::*;
(
  input  logic                                    adc_clk,
  input  logic                                    adc_rst_n,
  input  logic [SAMPLES_PER_LANE*SAMPLE_BITS-1:0] adc_data,
  input  logic                                    core_clk,
  input  logic                                    frame_valid,
  output logic [SAMPLES_PER_LANE*SAMPLE_BITS-1:0] transfer_samples,
  output logic                                    transfer_valid,
  output logic                                    adc_in_reset
);

  localparam int LANE_BITS = SAMPLES_PER_LANE * SAMPLE_BITS;

  logic                 adc_reset;
  logic [LANE_BITS-1:0] capture_samples;
  logic                 capture_valid;

  // adc domain
  reset_sync u_adc_reset_sync (
    .clk       (adc_clk),
    .reset_n_in(adc_rst_n),
    .reset     (adc_reset)
  );

  always_ff @(posedge adc_clk) begin
    if (adc_reset) begin
      capture_samples <= '0;
      capture_valid <= 1'b0;
    end else begin
      capture_samples <= adc_data;
      capture_valid <= 1'b1;
    end
  end

  // adc to core transfer
  // samples go flop to flop with no reset or logic in between, because this
  // crossing carries the adc_clk phase window, and only the valid bit takes frame_valid
  always_ff @(posedge core_clk) begin
    transfer_samples <= capture_samples;
    transfer_valid <= capture_valid & frame_valid;
  end

  // adc reset state for the top
  sync_cell u_adc_reset_report (
    .clk     (core_clk),
    .data_in (adc_reset),
    .data_out(adc_in_reset)
  );

endmodule

module link_encoder (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        load,
  input  logic [63:0] load_words,
  input  logic [2:0]  load_count,
  output logic        load_ready,

  output logic        word_valid,
  output logic [15:0] word_data,
  input  logic        word_ready
);

  logic [63:0] buffer;
  logic [2:0]  remaining;
  logic        load_accept;
  logic        shift;
  logic        buffer_clk;

  assign load_ready = remaining == 3'd0;
  assign load_accept = load && load_ready;
  assign word_valid = remaining != 3'd0;
  assign word_data = buffer[63:48];
  assign shift = word_valid && word_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= 3'd0;
    end else if (load_accept) begin
      remaining <= load_count;
    end else if (shift) begin
      remaining <= remaining - 3'd1;
    end
  end

  // response words, first word in the top slice
  clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (load_accept || shift),
    .test_enable(test_enable),
    .gated_clk  (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (load_accept) begin
      buffer <= load_words;
    end else begin
      buffer <= {buffer[47:0], 16'h0000};
    end
  end

endmodule

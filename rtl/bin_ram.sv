module bin_ram
  import jde_pkg::*;
(
  input  logic                 clk,
  input  logic                 read_enable,
  input  logic [4:0]           read_bin,
  output logic [WORD_BITS-1:0] read_word,
  input  logic                 write_enable,
  input  logic [4:0]           write_bin,
  input  logic [WORD_BITS-1:0] write_word
);

  // both clock pins share one net here, and the flow moves it to the early tap
  fakeregfile_32x46 u_macro (
    .rdata_out(read_word),
    .raddr_in (read_bin),
    .ren_in   (read_enable),
    .wdata_in (write_word),
    .waddr_in (write_bin),
    .wen_in   (write_enable),
    .wmask_in ({WORD_BITS{1'b1}}),
    .rclk     (clk),
    .wclk     (clk)
  );

endmodule

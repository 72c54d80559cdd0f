`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  // each chain is flushed once and then observed for this many further cycles. the registers are
  // read in the last cycles, so that an exchange of two registers is missed with odds of 2^-PEEKS.
  localparam int OBSERVED = 64;
  localparam int PEEKS = 16;
  localparam int CYCLES = LONGEST + OBSERVED;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bit applied  [CHAINS][CYCLES];
  bit observed [CHAINS][CYCLES + 1];
  bit state    [CHAINS][LONGEST];
  bit wrong    [CHAINS][LONGEST];

  `SCAN_DESIGN dut (
    .scan_clk (scan_clk),
    .test_mode(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // every listed register must hold the bit shifted in at its position, after the inversions of
  // the registers ahead of it
  function automatic void check_registers(int edges);
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (state[chain][position] != (applied[chain][edges - 1 - position] ^ ~position[0])) begin
          wrong[chain][position] = 1'b1;
        end
      end
    end
  endfunction

  // shift at 10 ns. the scan inputs change and scan_out is sampled while scan_clk is low, when
  // every lockup latch is open.
  initial begin
    int failures;

    #20;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[chain][cycle] = 1'($urandom);
        scan_in[chain] = applied[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      if (cycle > CYCLES - PEEKS) begin
        check_registers(cycle);
      end
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    #4;
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain][CYCLES] = scan_out[chain];
    end
    check_registers(CYCLES);

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      bit measured_inversion;
      int wrong_count;
      int first_wrong;

      // delay and inversion from scan_in to scan_out, found from the stream alone
      measured = 0;
      measured_inversion = 1'b0;
      for (int delay = 1; delay <= CYCLES - OBSERVED / 2 && measured == 0; delay++) begin
        for (int inversion = 0; inversion < 2 && measured == 0; inversion++) begin
          bit match;
          match = 1'b1;
          for (int cycle = delay; cycle <= CYCLES && match; cycle++) begin
            match = observed[chain][cycle] == (applied[chain][cycle - delay] ^ inversion[0]);
          end
          if (match) begin
            measured = delay;
            measured_inversion = inversion[0];
          end
        end
      end

      wrong_count = 0;
      first_wrong = -1;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (wrong[chain][position]) begin
          wrong_count++;
          if (first_wrong < 0) begin
            first_wrong = position;
          end
        end
      end

      $display("chain %0d: listed %0d registers inverting %0d, measured %0d cycles inverting %0d, %0d registers wrong, first wrong %0d",
               chain, LENGTH[chain], INVERTING[chain], measured, measured_inversion, wrong_count, first_wrong);
      if (measured != LENGTH[chain] || measured_inversion != INVERTING[chain] || wrong_count != 0) begin
        failures++;
      end
    end

    $display("SCAN SHIFT %s: %0d of %0d chains failed", failures == 0 ? "PASS" : "FAIL", failures, CHAINS);
    $finish;
  end

endmodule

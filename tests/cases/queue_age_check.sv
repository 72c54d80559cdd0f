// the queue before its change searched every bank's second-record age over all 48 slots; this
// check repeats that search beside each lane's queue and compares it with the age the pop reads,
// for every bank that pops with a second record. the first reset arms it, since a random start
// state can hold a bank with no record or two at place 1. +queue_age_check_flip inverts one bit of
// the searched age at the 1,000th comparison, so that the check is seen to fail.
module queue_age_check
  import jde_pkg::*;
(
  input logic                 clk,
  input logic                 reset,
  input logic [2:0]           slot_free [16],
  input logic [4:0]           slot_bank [16][3],
  input logic [5:0]           slot_place [16][3],
  input logic [3:0]           slot_age_step [16][3],
  input logic [N_BANKS-1:0]   bank_popped,
  input logic [N_BANKS-1:0]   remaining_one,
  input logic [3:0]           head_age_next [N_BANKS]
);

  longint compared = 0;
  longint differed = 0;
  bit     armed = 0;
  bit     flip = $test$plusargs("queue_age_check_flip");

  always @(posedge clk) begin
    if (reset) begin
      armed = 1;
    end else if (armed) begin
      for (int b = 0; b < N_BANKS; b++) begin
        logic [3:0] searched;
        searched = '0;
        for (int c = 0; c < 16; c++) begin
          for (int r = 0; r < 3; r++) begin
            if (!slot_free[c][r] && slot_bank[c][r] == 5'(b) && slot_place[c][r] == 6'(1)) begin
              searched = searched | slot_age_step[c][r];
            end
          end
        end
        if (bank_popped[b] && remaining_one[b]) begin
          compared++;
          if (flip && compared == 1000) begin
            searched[0] = ~searched[0];
          end
          if (searched !== head_age_next[b]) begin
            differed++;
            if (differed <= 5) begin
              $display("QUEUE AGE CHECK mismatch %m bank %0d at %t: read %0d, searched %0d", b, $time, head_age_next[b], searched);
            end
          end
        end
      end
    end
  end

  final $display("QUEUE AGE CHECK compared %0d differed %0d", compared, differed);

endmodule

bind lane_queue queue_age_check u_queue_age_check (
  .clk          (clk),
  .reset        (reset),
  .slot_free    (slot_free),
  .slot_bank    (slot_bank),
  .slot_place   (slot_place),
  .slot_age_step(slot_age_step),
  .bank_popped  (bank_popped),
  .remaining_one(remaining_one),
  .head_age_next(head_age_next)
);

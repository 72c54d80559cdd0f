module bin_path
  import jde_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    test_enable,

  input  logic [N_LANES*N_BANKS-1:0]              bin_req_valid,
  input  logic [2*N_LANES*N_BANKS-1:0]            bin_req_age,
  input  logic [N_LANES*N_BANKS-1:0]              bin_req_more,
  input  logic [N_LANES*N_BANKS-1:0]              bin_req_many,
  input  logic [2*N_LANES-1:0]                    bin_req_fill,
  output logic [N_LANES*N_CLASSES-1:0]            bin_grant_valid,
  output logic [3*N_LANES*N_CLASSES-1:0]          bin_grant_bank,
  output logic [N_LANES*N_BANKS-1:0]              bin_grant_onehot,
  input  logic [N_LANES*N_CLASSES-1:0]            bin_data_valid,
  input  logic [5*N_LANES*N_CLASSES-1:0]          bin_data_bin,
  input  logic [TIE_BITS*N_LANES*N_CLASSES-1:0]   bin_data_tie,
  input  logic [N_LANES-1:0]                      lane_queue_empty,

  input  logic                                    access_valid,
  input  logic                                    access_write,
  input  logic [4:0]                              access_bank,
  input  logic [4:0]                              access_bin,
  input  logic [WORD_BITS-1:0]                    access_wdata,
  output logic                                    access_ready,
  output logic                                    access_done,
  output logic [WORD_BITS-1:0]                    access_rdata,

  input  logic                                    clear_start,
  output logic                                    clear_busy,

  input  logic                                    neq_start,
  output logic                                    neq_valid,
  output logic [47:0]                             neq_value,
  input  logic                                    neq_ready,
  output logic                                    neq_busy,

  output logic                                    idle,
  output logic [4:0]                              binned_count,
  output logic [4:0]                              saturated_count
);

  logic [N_BANKS-1:0]   bank_busy_next;
  logic                 drained;

  // arbiter
  bin_arbiter u_arbiter (
    .clk           (clk),
    .reset         (reset),
    .request_valid (bin_req_valid),
    .request_age   (bin_req_age),
    .request_more  (bin_req_more),
    .request_many  (bin_req_many),
    .request_fill  (bin_req_fill),
    .bank_busy_next(bank_busy_next),
    .grant_valid   (bin_grant_valid),
    .grant_bank    (bin_grant_bank),
    .grant_onehot  (bin_grant_onehot)
  );

  // grants one cycle old name the bank of each payload now arriving
  logic [N_LANES*N_CLASSES-1:0]   payload_valid;
  logic [3*N_LANES*N_CLASSES-1:0] payload_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      payload_valid <= '0;
    end else begin
      payload_valid <= bin_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    payload_bank <= bin_grant_bank;
  end

  // access slot: the bank gets no grant in the cycle after acceptance, which frees
  // its lookup register three cycles later for the access
  logic                 access_pending;
  logic                 access_write_q;
  logic [4:0]           access_bank_q;
  logic [4:0]           access_bin_q;
  logic [WORD_BITS-1:0] access_wdata_q;
  logic [4:0]           access_step;
  logic                 access_accept;
  logic                 access_clk;

  assign access_accept = access_valid & access_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_pending <= 1'b0;
      access_step <= '0;
      access_done <= 1'b0;
    end else begin
      access_step <= {access_step[3:0], access_accept};
      access_done <= access_step[4];
      if (access_accept) begin
        access_pending <= 1'b1;
      end else if (access_step[4]) begin
        access_pending <= 1'b0;
      end
    end
  end

  clock_gate u_access_gate (
    .clk        (clk),
    .enable     (access_accept),
    .test_enable(test_enable),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write_q <= access_write;
    access_bank_q <= access_bank;
    access_bin_q <= access_bin;
  end

  // clear, also run once after core reset
  logic       clear_pending;
  logic       clear_active;
  logic [4:0] clear_bin;
  logic       clear_pending_next;
  logic       clear_active_next;

  always_comb begin
    clear_pending_next = clear_pending | clear_start;
    clear_active_next = clear_active;
    if (clear_active && &clear_bin) begin
      clear_pending_next = clear_start;
      clear_active_next = 1'b0;
    end else if (clear_pending && !clear_active && drained) begin
      clear_active_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b1;
      clear_active <= 1'b0;
      clear_bin <= '0;
    end else begin
      clear_pending <= clear_pending_next;
      clear_active <= clear_active_next;
      if (clear_active) begin
        clear_bin <= clear_bin + 1'b1;
      end else begin
        clear_bin <= '0;
      end
    end
  end

  assign clear_busy = clear_pending | clear_active;

  // the write word is zeroed while a clear waits, so a clear writes it like an access write
  logic word_clear;
  logic word_clk;

  assign word_clear = clear_pending & ~access_pending;

  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (access_accept | word_clear),
    .test_enable(test_enable),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (access_accept) begin
      access_wdata_q <= access_wdata;
    end else begin
      access_wdata_q <= '0;
    end
  end

  // no grants while a clear or the normal-equation walk runs
  logic neq_read_valid;
  logic [4:0] neq_read_bank;
  logic [4:0] neq_read_bin;
  logic neq_word_valid;

  // a clear pending or running in the next cycle, written without the drained test, which only
  // moves a clear from pending to running and would bring every bank's state into the arbiter
  logic clear_next;

  assign clear_next = (clear_active && &clear_bin) ? clear_start : (clear_pending | clear_start | clear_active);

  always_comb begin
    for (int b = 0; b < N_BANKS; b++) begin
      bank_busy_next[b] = clear_next | neq_busy | neq_start | (access_accept & (access_bank == 5'(b)));
    end
  end

  assign access_ready = ~access_pending & ~clear_busy & ~neq_busy;

  // banks
  logic [N_BANKS-1:0]   bank_read_done;
  logic [WORD_BITS-1:0] bank_read_word [N_BANKS];
  logic [N_BANKS-1:0]   bank_binned;
  logic [N_BANKS-1:0]   bank_saturated;
  logic [N_BANKS-1:0]   bank_update_pending;
  logic [N_BANKS-1:0]   bank_busy;

  for (genvar b = 0; b < N_BANKS; b++) begin : g_bank
    localparam int CLASS = b / BANKS_PER_CLASS;
    localparam int OFFSET = b % BANKS_PER_CLASS;

    logic                update_valid;
    logic [4:0]          update_bin;
    logic [TIE_BITS-1:0] update_tie;
    logic                access_here;
    logic                neq_here;

    // payload select on the lanes' side of the bank
    // the lane's valid bit only qualifies the update, because a payload that is not valid reaches
    // neither the macro nor the accumulator, and the lane data then pass two gates to the register
    always_comb begin
      update_valid = 1'b0;
      update_bin = '0;
      update_tie = '0;
      for (int l = 0; l < N_LANES; l++) begin
        int port;
        port = N_CLASSES * l + CLASS;
        if (payload_valid[port] && payload_bank[3*port +: 3] == 3'(OFFSET)) begin
          update_valid = update_valid | bin_data_valid[port];
          update_bin = update_bin | bin_data_bin[5*port +: 5];
          update_tie = update_tie | bin_data_tie[TIE_BITS*port +: TIE_BITS];
        end
      end
    end

    assign access_here = access_step[2] & (access_bank_q == 5'(b));
    assign neq_here = neq_read_valid & (neq_read_bank == 5'(b));

    bin_bank u_bank (
      .clk           (clk),
      .reset         (reset),
      .test_enable   (test_enable),
      .update_valid  (update_valid),
      .read_valid    ((access_here & ~access_write_q) | neq_here),
      .write_valid   (access_here & access_write_q),
      .op_bin        (update_bin | ({5{access_here}} & access_bin_q) | ({5{neq_here}} & neq_read_bin)),
      .op_tie        (update_tie),
      .write_word    (access_wdata_q),
      .clear_write   (clear_active),
      .clear_bin     (clear_bin),
      .read_done     (bank_read_done[b]),
      .read_word     (bank_read_word[b]),
      .binned        (bank_binned[b]),
      .saturated     (bank_saturated[b]),
      .update_pending(bank_update_pending[b]),
      .busy          (bank_busy[b])
    );
  end

  // read words back to the access port and the walk
  logic [WORD_BITS-1:0] read_word;
  logic                 read_clk;
  logic [2:0]           neq_pipe;

  always_comb begin
    read_word = '0;
    for (int b = 0; b < N_BANKS; b++) begin
      if (bank_read_done[b]) begin
        read_word = read_word | bank_read_word[b];
      end
    end
  end

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (|bank_read_done),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_rdata <= read_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      neq_pipe <= '0;
    end else begin
      neq_pipe <= {neq_pipe[1:0], neq_read_valid};
    end
  end

  assign neq_word_valid = neq_pipe[2];

  // normal-equation walk
  neq_engine u_neq (
    .clk        (clk),
    .reset      (reset),
    .test_enable(test_enable),
    .start      (neq_start),
    .drained    (drained),
    .busy       (neq_busy),
    .read_valid (neq_read_valid),
    .read_bank  (neq_read_bank),
    .read_bin   (neq_read_bin),
    .word_valid (neq_word_valid),
    .word       (access_rdata),
    .value_valid(neq_valid),
    .value      (neq_value),
    .value_ready(neq_ready)
  );

  // status
  logic [4:0] binned_sum;
  logic [4:0] saturated_sum;

  // counted per group of four memories first, so that each group sums beside its banks
  always_comb begin
    binned_sum = '0;
    saturated_sum = '0;
    for (int group = 0; group < N_BANKS / 4; group++) begin
      logic [2:0] binned_group;
      logic [2:0] saturated_group;
      binned_group = '0;
      saturated_group = '0;
      for (int b = 4 * group; b < 4 * group + 4; b++) begin
        binned_group = binned_group + 3'(bank_binned[b]);
        saturated_group = saturated_group + 3'(bank_saturated[b]);
      end
      binned_sum = binned_sum + 5'(binned_group);
      saturated_sum = saturated_sum + 5'(saturated_group);
    end
  end

  assign drained = ~|bin_grant_valid & ~|payload_valid & ~|bank_busy & ~access_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      binned_count <= '0;
      saturated_count <= '0;
      idle <= 1'b0;
    end else begin
      binned_count <= binned_sum;
      saturated_count <= saturated_sum;
      idle <= &lane_queue_empty & ~|bin_grant_valid & ~|payload_valid & ~|bank_update_pending & ~clear_busy;
    end
  end

endmodule

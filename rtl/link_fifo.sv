module link_fifo #(
  parameter int WIDTH = 16,
  parameter int ADDRESS_BITS = 3
) (
  input  logic             test_enable,

  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [WIDTH-1:0]        storage [DEPTH];
  logic                    full;
  logic                    empty;
  logic                    write_accept;
  logic                    output_load;
  logic                    output_valid;
  logic                    output_clk;

  // write side
  assign full = write_gray == {~read_gray_synced[POINTER_BITS-1 -: 2], read_gray_synced[POINTER_BITS-3:0]};
  assign write_ready = write_enable && !full;
  assign write_accept = write_ready && write_valid;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_load;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_word;

    assign entry_load = write_accept && write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry);

    clock_gate u_entry_gate (
      .clk        (write_clk),
      .enable     (entry_load),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= write_data;
    end

    assign storage[entry] = entry_word;
  end

  // pointer crossings
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : gen_pointer_sync
    sync_cell u_write_gray_sync (
      .clk     (read_clk),
      .data_in (write_gray[bit_index]),
      .data_out(write_gray_synced[bit_index])
    );

    sync_cell u_read_gray_sync (
      .clk     (write_clk),
      .data_in (read_gray[bit_index]),
      .data_out(read_gray_synced[bit_index])
    );
  end

  // read side with an output register
  assign empty = read_gray == write_gray_synced;
  assign read_valid = read_enable && output_valid;
  assign output_load = read_enable && !empty && (!output_valid || read_ready);
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
      output_valid <= 1'b0;
    end else begin
      if (output_load) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      if (output_load) begin
        output_valid <= 1'b1;
      end else if (read_enable && read_ready) begin
        output_valid <= 1'b0;
      end
    end
  end

  clock_gate u_output_gate (
    .clk        (read_clk),
    .enable     (output_load),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  // the storage word is stable here: its pointer reached this side through the synchronizers
  always_ff @(posedge output_clk) begin
    read_data <= storage[read_pointer[ADDRESS_BITS-1:0]];
  end

endmodule

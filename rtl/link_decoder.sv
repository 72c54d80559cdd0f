module link_decoder (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        link_reset,
  input  logic        test_enable,

  input  logic        request_valid,
  input  logic [15:0] request_data,
  output logic        request_ready,

  output logic        response_load,
  output logic [63:0] response_words,
  output logic [2:0]  response_count,
  input  logic        response_ready,

  output logic        register_write,
  output logic [11:0] register_address,
  output logic [22:0] register_write_data,
  input  logic [31:0] register_read_data,

  input  logic        freeze,
  input  logic        bin_path_idle,

  output logic        access_valid,
  output logic        access_write,
  output logic [4:0]  access_bank,
  output logic [4:0]  access_bin,
  output logic [45:0] access_wdata,
  input  logic        access_ready,
  input  logic        access_done,
  input  logic [45:0] access_rdata,

  output logic        clear_start,
  input  logic        clear_busy,

  output logic        neq_start,
  input  logic        neq_valid,
  input  logic [47:0] neq_value,
  output logic        neq_ready
);

  localparam logic [3:0] OPCODE_WRITE_REG = 4'h1;
  localparam logic [3:0] OPCODE_READ_REG = 4'h2;
  localparam logic [3:0] OPCODE_READ_BIN = 4'h3;
  localparam logic [3:0] OPCODE_NEQ = 4'h4;
  localparam logic [3:0] OPCODE_CLEAR_BINS = 4'h5;
  localparam logic [3:0] OPCODE_WRITE_BIN = 4'h6;
  localparam logic [3:0] CODE_ERROR = 4'hE;
  localparam logic [3:0] CODE_UNKNOWN = 4'hF;
  localparam logic [6:0] NEQ_VALUES = 7'd109;

  typedef enum logic [3:0] {
    HEADER,
    DATA,
    REGISTER_WRITE,
    REGISTER_READ,
    REGISTER_DATA,
    BIN_CHECK,
    ACCESS_REQUEST,
    ACCESS_WAIT,
    NEQ_CHECK,
    NEQ_HEADER,
    NEQ_STREAM,
    CLEAR_IDLE,
    CLEAR_BUSY,
    CLEAR_DONE,
    RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  opcode;
  logic [11:0] field;
  logic [1:0]  words_left;
  logic [45:0] packet_data;
  logic        packet_clk;
  logic        word_accept;
  logic        bank_valid;
  logic        access_pending;
  logic        access_accept;
  logic [6:0]  neq_remaining;
  logic        neq_accept;
  logic        neq_owned;
  logic        response_set;
  logic [63:0] response_next;
  logic [2:0]  response_count_next;
  logic [63:0] response_held;
  logic [2:0]  response_count_held;
  logic        response_clk;

  assign word_accept = request_valid && request_ready;
  assign bank_valid = field[9:5] < 5'(jde_pkg::N_BANKS);
  assign access_accept = access_valid && access_ready;
  assign neq_accept = neq_valid && neq_ready;
  assign neq_owned = state == NEQ_HEADER || state == NEQ_STREAM;

  assign register_address = field;
  assign register_write_data = packet_data[22:0];
  assign access_bank = field[9:5];
  assign access_bin = field[4:0];
  assign access_wdata = packet_data[45:0];
  assign access_write = opcode == OPCODE_WRITE_BIN;

  // packet state
  always_comb begin
    state_next = state;
    request_ready = 1'b0;
    register_write = 1'b0;
    access_valid = 1'b0;
    clear_start = 1'b0;
    neq_start = 1'b0;
    response_set = 1'b0;
    response_next = {CODE_ERROR, opcode, 8'h00, 48'h0};
    response_count_next = 3'd1;

    case (state)
      HEADER: begin
        request_ready = 1'b1;
        if (request_valid) begin
          case (request_data[15:12])
            OPCODE_WRITE_REG: state_next = DATA;
            OPCODE_READ_REG: state_next = REGISTER_READ;
            OPCODE_READ_BIN: state_next = BIN_CHECK;
            OPCODE_NEQ: state_next = NEQ_CHECK;
            OPCODE_CLEAR_BINS: state_next = CLEAR_IDLE;
            OPCODE_WRITE_BIN: state_next = DATA;
            default: begin
              response_set = 1'b1;
              response_next = {CODE_UNKNOWN, request_data[15:12], 8'h00, 48'h0};
              state_next = RESPOND;
            end
          endcase
        end
      end

      DATA: begin
        request_ready = 1'b1;
        if (request_valid && words_left == 2'd1) begin
          state_next = opcode == OPCODE_WRITE_REG ? REGISTER_WRITE : BIN_CHECK;
        end
      end

      REGISTER_WRITE: begin
        register_write = 1'b1;
        response_set = 1'b1;
        response_next = {opcode, field, 48'h0};
        state_next = RESPOND;
      end

      REGISTER_READ: begin
        state_next = REGISTER_DATA;
      end

      REGISTER_DATA: begin
        response_set = 1'b1;
        response_next = {opcode, field, register_read_data, 16'h0};
        response_count_next = 3'd3;
        state_next = RESPOND;
      end

      // a bin write needs frozen and idle bins, a bin read only a bank that exists
      BIN_CHECK: begin
        if (bank_valid && (opcode == OPCODE_READ_BIN || (freeze && bin_path_idle))) begin
          state_next = ACCESS_REQUEST;
        end else begin
          response_set = 1'b1;
          state_next = RESPOND;
        end
      end

      // an access left over from before a link reset must finish first
      ACCESS_REQUEST: begin
        access_valid = !access_pending;
        if (access_valid && access_ready) begin
          state_next = ACCESS_WAIT;
        end
      end

      ACCESS_WAIT: begin
        if (access_done) begin
          response_set = 1'b1;
          if (opcode == OPCODE_READ_BIN) begin
            response_next = {opcode, field, 2'b00, access_rdata};
            response_count_next = 3'd4;
          end else begin
            response_next = {opcode, field, 48'h0};
          end
          state_next = RESPOND;
        end
      end

      NEQ_CHECK: begin
        if (neq_remaining == 7'd0) begin
          response_set = 1'b1;
          state_next = RESPOND;
          if (freeze && bin_path_idle) begin
            neq_start = 1'b1;
            response_next = {opcode, 12'(NEQ_VALUES), 48'h0};
            state_next = NEQ_HEADER;
          end
        end
      end

      NEQ_HEADER: begin
        if (response_ready) begin
          state_next = NEQ_STREAM;
        end
      end

      NEQ_STREAM: begin
        if (neq_accept && neq_remaining == 7'd1) begin
          state_next = HEADER;
        end
      end

      CLEAR_IDLE: begin
        if (!clear_busy) begin
          clear_start = 1'b1;
          state_next = CLEAR_BUSY;
        end
      end

      CLEAR_BUSY: begin
        if (clear_busy) begin
          state_next = CLEAR_DONE;
        end
      end

      CLEAR_DONE: begin
        if (!clear_busy) begin
          response_set = 1'b1;
          response_next = {opcode, 12'h000, 48'h0};
          state_next = RESPOND;
        end
      end

      RESPOND: begin
        if (response_ready) begin
          state_next = HEADER;
        end
      end

      default: begin
        state_next = HEADER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (link_reset) begin
      state <= HEADER;
      opcode <= 4'h0;
      field <= 12'h000;
      words_left <= 2'd0;
    end else begin
      state <= state_next;
      if (state == HEADER && request_valid) begin
        opcode <= request_data[15:12];
        field <= request_data[11:0];
        words_left <= request_data[15:12] == OPCODE_WRITE_BIN ? 2'd3 : 2'd2;
      end else if (state == DATA && request_valid) begin
        words_left <= words_left - 2'd1;
      end
    end
  end

  // packet data words
  clock_gate u_packet_gate (
    .clk        (clk),
    .enable     (state == DATA && word_accept),
    .test_enable(test_enable),
    .gated_clk  (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_data <= {packet_data[29:0], request_data};
  end

  // response held for the encoder
  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_set),
    .test_enable(test_enable),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_held <= response_next;
    response_count_held <= response_count_next;
  end

  always_comb begin
    response_load = 1'b0;
    response_words = response_held;
    response_count = response_count_held;
    if (state == RESPOND || state == NEQ_HEADER) begin
      response_load = 1'b1;
    end else if (state == NEQ_STREAM) begin
      response_load = neq_valid;
      response_words = {neq_value, 16'h0};
      response_count = 3'd3;
    end
  end

  // work handed to the bin path is tracked under core reset alone: after a link
  // reset its results are drained and dropped, and new work waits for them.
  assign neq_ready = neq_owned ? state == NEQ_STREAM && response_ready : neq_remaining != 7'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_pending <= 1'b0;
      neq_remaining <= 7'd0;
    end else begin
      if (access_accept) begin
        access_pending <= 1'b1;
      end else if (access_done) begin
        access_pending <= 1'b0;
      end
      if (neq_start) begin
        neq_remaining <= NEQ_VALUES;
      end else if (neq_accept) begin
        neq_remaining <= neq_remaining - 7'd1;
      end
    end
  end

endmodule

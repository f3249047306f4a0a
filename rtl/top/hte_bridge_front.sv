module hte_bridge_front (
  input  logic        reg_clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [13:0] csr_addr,
  input  logic [63:0] csr_wdata,
  output logic        csr_ack,
  output logic        csr_err,
  output logic [63:0] csr_rdata,

  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [63:0] request_data,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        response_error,
  input  logic [63:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    ACKNOWLEDGE
  } state_t;

  // pin registers
  logic pin_request;
  logic words_clk;

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      pin_request <= 1'b0;
    end
    else begin
      pin_request <= csr_req;
    end
  end

  // the words load at the edge that first sees the request, so they are
  // stable a full reg_clk period before the request leaves for the clk side
  hte_clock_gate u_words_gate (
    .clk       (reg_clk),
    .enable    (csr_req & ~pin_request),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (words_clk)
  );

  always_ff @(posedge words_clk) begin
    request_write   <= csr_we;
    request_address <= csr_addr;
    request_data    <= csr_wdata;
  end

  // completion from the clk side
  logic busy_seen;
  logic done_seen;

  hte_sync #(
    .WIDTH (2)
  ) u_reply_sync (
    .clk      (reg_clk),
    .async_in ({core_busy, core_done}),
    .sync_out ({busy_seen, done_seen})
  );

  // handshake
  state_t state;
  logic   acknowledge;
  logic   load;
  logic   clear;

  assign load  = (state == SEND) & done_seen;
  assign clear = (state == ACKNOWLEDGE) & ~pin_request;

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      state       <= IDLE;
      request     <= 1'b0;
      acknowledge <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          // an access cut off by a reset here may still run on the clk side
          if (pin_request & ~busy_seen & ~done_seen) begin
            state   <= SEND;
            request <= 1'b1;
          end
        end
        SEND: begin
          if (done_seen) begin
            state       <= ACKNOWLEDGE;
            request     <= 1'b0;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (~pin_request) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // response, zero while csr_ack is low
  logic        response_clk;
  logic        error;
  logic [63:0] read_data;

  hte_clock_gate u_response_gate (
    .clk       (reg_clk),
    .enable    (load | clear),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (load & ~rst) begin
      error     <= response_error;
      read_data <= response_data;
    end
    else begin
      error     <= 1'b0;
      read_data <= '0;
    end
  end

  // gated so that csr_ack is low from the first edge of a reset
  assign csr_ack   = acknowledge & ~rst;
  assign csr_err   = error & ~rst;
  assign csr_rdata = read_data & {64{~rst}};

endmodule

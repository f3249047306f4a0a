module hte_bridge_core #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  engine_ready,

  input  logic                  request,
  input  logic                  request_write,
  input  logic [13:0]           request_address,
  input  logic [63:0]           request_data,
  output logic                  busy,
  output logic                  done,
  output logic                  response_error,
  output logic [63:0]           response_data,

  output logic                  table_write,
  output logic [7:0]            table_station,
  output logic [2:0]            table_lane,
  input  logic [2:0]            table_read_lane,

  output logic [7:0]            lane_request,
  output logic                  lane_write,
  output logic [9:0]            lane_address,
  output logic [63:0]           lane_data,
  input  logic [7:0]            lane_ack,
  input  logic [7:0][63:0]      lane_read_data
);

  // The logic takes its reset a cycle after the synchroniser, from a flop of
  // its own, so that the synchroniser drives a few loads across the top
  // rather than every register of it.
  logic local_rst;

  always_ff @(posedge clk) begin
    local_rst <= rst;
  end

  localparam logic [31:0] IDENTITY = 32'h48544530;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    DECODE,
    LANE,
    COLLECT,
    REPLY
  } state_t;

  logic request_seen;

  hte_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  // command words, taken once from the held words of the reg_clk side
  state_t      state;
  logic        accept;
  logic        command_clk;
  logic        command_write;
  logic [13:0] command_address;
  logic [63:0] command_data;

  assign accept = (state == IDLE) & request_seen & ~local_rst;

  hte_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (accept),
    .rst       (local_rst),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write   <= request_write;
    command_address <= request_address;
    command_data    <= request_data;
  end

  // decode
  logic       to_top;
  logic       to_table;
  logic       to_identity;
  logic       to_status;
  logic [2:0] lane_index;
  logic       lane_exists;
  logic       value_fits;
  logic       refuse;

  assign to_top      = command_address[13];
  assign to_table    = to_top & (command_address[12:8] == 5'h00);
  assign to_identity = to_top & (command_address[12:0] == 13'h0100);
  assign to_status   = to_top & (command_address[12:0] == 13'h0101);
  assign lane_index  = command_address[12:10];
  assign lane_exists = {1'b0, lane_index} < 4'(LANES);
  assign value_fits  = {1'b0, command_data[2:0]} < 4'(LANES);

  assign refuse = ~engine_ready
                | (to_top & ~to_table & ~to_identity & ~to_status)
                | (to_top & command_write & (to_identity | to_status))
                | (to_table & command_write & ~value_fits)
                | (~to_top & ~lane_exists);

  // station table
  assign table_write   = (state == DECODE) & ~local_rst & ~refuse & to_table & command_write;
  assign table_station = command_address[7:0];
  assign table_lane    = command_data[2:0];

  // command words stay put for the whole lane access
  assign lane_write   = command_write;
  assign lane_address = command_address[9:0];
  assign lane_data    = command_data;

  // Answer of the lane in hand. The register stages hold their read data
  // from their acknowledge on, and the answer is taken a cycle after the
  // acknowledge is seen (COLLECT), so that the stages' words and the lane
  // target, set at DECODE, have two cycles to cross the band: a multicycle
  // path in the functional constraints.
  logic [7:0]  lane_target;
  logic [63:0] lane_answer;

  always_comb begin
    lane_answer = '0;
    for (int l = 0; l < 8; l++) begin
      lane_answer = lane_answer | ({64{lane_target[l]}} & lane_read_data[l]);
    end
  end

  // At the edge that takes the answer, its inputs are those of the cycle
  // before. Simulation checks it here; synthesis drops the check, and with
  // it the history registers, which drive nothing.
  logic [7:0]       lane_target_1;
  logic [7:0][63:0] lane_read_data_1;

  always_ff @(posedge clk) begin
    lane_target_1    <= lane_target;
    lane_read_data_1 <= lane_read_data;
  end

  // The check waits for the first reset, since a simulation may start from
  // any state. Synthesis drops the flag with the check.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      reset_seen <= 1'b1;
    end
  end

  lane_answer_settled: assert property (@(posedge clk) disable iff (local_rst || !reset_seen)
    !(state == COLLECT) || (lane_target == lane_target_1 && lane_read_data == lane_read_data_1));

  // next state and response
  state_t      state_next;
  logic        response_load;
  logic        response_error_next;
  logic [63:0] response_data_next;
  logic [7:0]  lane_request_next;

  always_comb begin
    state_next          = state;
    response_load       = 1'b0;
    response_error_next = 1'b0;
    response_data_next  = '0;
    lane_request_next   = '0;

    if (local_rst) begin
      // requests are still answered in reset, with an error, to keep the
      // register port from hanging, and a response already given is held by
      // hand because the gates are open in reset
      if (state == REPLY) begin
        response_error_next = response_error;
        response_data_next  = response_data;
        if (~request_seen) begin
          state_next = IDLE;
        end
      end
      else if (request_seen) begin
        state_next          = REPLY;
        response_load       = 1'b1;
        response_error_next = 1'b1;
      end
      else begin
        state_next = IDLE;
      end
    end
    else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state_next = SETTLE;
          end
        end
        // table decodes the register station
        SETTLE: begin
          state_next = DECODE;
        end
        DECODE: begin
          if (refuse) begin
            state_next          = REPLY;
            response_load       = 1'b1;
            response_error_next = 1'b1;
          end
          else if (~to_top) begin
            state_next                    = LANE;
            lane_request_next[lane_index] = 1'b1;
          end
          else begin
            state_next    = REPLY;
            response_load = 1'b1;
            if (to_table & ~command_write) begin
              response_data_next[2:0] = table_read_lane;
            end
            if (to_identity) begin
              response_data_next[63:32] = IDENTITY;
              response_data_next[3:0]   = 4'(LANES);
            end
            if (to_status) begin
              response_data_next[0] = engine_ready;
            end
          end
        end
        LANE: begin
          if (|(lane_ack & lane_target)) begin
            state_next = COLLECT;
          end
        end
        COLLECT: begin
          state_next         = REPLY;
          response_load      = 1'b1;
          response_data_next = lane_answer;
        end
        default: begin
          if (~request_seen) begin
            state_next = IDLE;
          end
        end
      endcase
    end
  end

  // the response is loaded a cycle before done rises, so that it has settled
  // when the reg_clk side takes it
  logic response_clk;

  hte_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_load),
    .rst       (local_rst),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= response_error_next;
    response_data  <= response_data_next;
  end

  always_ff @(posedge clk) begin
    state        <= state_next;
    busy         <= state_next != IDLE;
    done         <= (state == REPLY) & request_seen;
    lane_request <= lane_request_next;
    if (state == DECODE) begin
      lane_target <= lane_request_next;
    end
  end

endmodule

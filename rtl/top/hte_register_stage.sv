module hte_register_stage (
  input  logic        clk,
  input  logic        rst,

  input  logic        request,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic        ack,
  output logic [63:0] read_data,

  output logic        lane_request,
  output logic        lane_write,
  output logic [9:0]  lane_address,
  output logic [63:0] lane_write_data,
  input  logic        lane_ack,
  input  logic [63:0] lane_read_data
);

  logic local_rst;

  always_ff @(posedge clk) begin
    local_rst <= rst;
  end

  // command to the lane, a cycle later
  always_ff @(posedge clk) begin
    if (local_rst) begin
      lane_request <= 1'b0;
    end
    else begin
      lane_request <= request;
    end
  end

  always_ff @(posedge clk) begin
    lane_write      <= write;
    lane_address    <= address;
    lane_write_data <= write_data;
  end

  // response to the bridge, gated by its acknowledge
  always_ff @(posedge clk) begin
    if (local_rst) begin
      ack <= 1'b0;
    end
    else begin
      ack <= lane_ack;
    end
  end

  // The read data is held from the acknowledge until the next one, so that
  // the bridge can take it over two cycles (a multicycle path in the
  // functional constraints).
  always_ff @(posedge clk) begin
    if (lane_ack) begin
      read_data <= lane_read_data;
    end
  end

endmodule

module hte_lane_counter_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic        push_request,
  input  logic [7:0]  push_station,
  input  logic [15:0] push_bytes,
  input  logic        pop,
  output logic        empty,
  output logic        head_request,
  output logic [7:0]  head_station,
  output logic [15:0] head_bytes
);

  localparam int DEPTH = 4;
  localparam int INDEX = $clog2(DEPTH);

  logic [INDEX:0] head;
  logic [INDEX:0] tail;
  logic           full;

  logic        entry_request [DEPTH];
  logic [7:0]  entry_station [DEPTH];
  logic [15:0] entry_bytes [DEPTH];

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
    end
    else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
    end
  end

  assign empty = head == tail;
  assign full = (head[INDEX-1:0] == tail[INDEX-1:0]) && (head[INDEX] != tail[INDEX]);

  // The check waits for the first reset, since a simulation may start from
  // any state. Synthesis drops the flag with the check.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst || !reset_seen) !(push && full));

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        load;
    logic        entry_clk;
    logic        request;
    logic [7:0]  station;
    logic [15:0] bytes;

    assign load = push && (tail[INDEX-1:0] == i);

    hte_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      request <= push_request;
      station <= push_station;
      bytes <= push_bytes;
    end

    assign entry_request[i] = request;
    assign entry_station[i] = station;
    assign entry_bytes[i] = bytes;
  end

  // head
  assign head_request = entry_request[head[INDEX-1:0]];
  assign head_station = entry_station[head[INDEX-1:0]];
  assign head_bytes = entry_bytes[head[INDEX-1:0]];

endmodule

module hte_lane_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         advance,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_keep,
  input  logic         beat_last,
  input  logic [39:0]  beat_user,

  output logic [127:0] eth_tdata,
  output logic [15:0]  eth_tkeep,
  output logic [39:0]  eth_tuser,
  output logic         eth_tlast,
  output logic         eth_tvalid,
  input  logic         eth_tready
);

  // A two-entry output queue. eth_tready reaches only the queue's count,
  // read pointer and entry selects, which are plain registers: the entries
  // are loaded from the pipeline alone, through clock gates whose enables
  // come from registers, and the pipeline stalls on the registered count.
  // The port shows the entry that its registered select names, or zeros
  // while the queue is empty, so that each output bit is one gate from a
  // register.
  logic [1:0]   count;
  logic         read_pointer;
  logic         write_pointer;
  logic         show0;
  logic         show1;
  logic         push;
  logic         pop;
  logic [1:0]   next_count;
  logic         next_read;
  logic [184:0] beat;
  logic [184:0] entry0;
  logic [184:0] entry1;
  logic [184:0] head;

  assign advance = ~count[1];
  assign push = advance & beat_valid;
  assign pop = (count != 2'd0) & eth_tready;
  assign next_count = count + {1'b0, push} - {1'b0, pop};
  assign next_read = read_pointer ^ pop;
  assign beat = {beat_last, beat_user, beat_keep, beat_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      show0 <= 1'b0;
      show1 <= 1'b0;
    end
    else begin
      count <= next_count;
      read_pointer <= next_read;
      write_pointer <= write_pointer ^ push;
      show0 <= (next_count != 2'd0) & ~next_read;
      show1 <= (next_count != 2'd0) & next_read;
    end
  end

  logic entry0_clock;
  logic entry1_clock;

  // No reset on the entries: their gates are open during reset, when push is
  // low once the valid bits behind it have cleared, so that they load zeros.
  hte_clock_gate u_entry0_gate (
    .clk       (clk),
    .enable    (push & ~write_pointer),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (entry0_clock)
  );

  always_ff @(posedge entry0_clock) begin
    entry0 <= {185{push}} & beat;
  end

  hte_clock_gate u_entry1_gate (
    .clk       (clk),
    .enable    (push & write_pointer),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (entry1_clock)
  );

  always_ff @(posedge entry1_clock) begin
    entry1 <= {185{push}} & beat;
  end

  // the port is gated by the reset too, for the first cycle of a reset
  // before the registers have cleared
  assign head = ({185{show0}} & entry0 | {185{show1}} & entry1) & {185{~rst}};
  assign eth_tvalid = (show0 | show1) & ~rst;
  assign eth_tdata = head[127:0];
  assign eth_tkeep = head[143:128];
  assign eth_tuser = head[183:144];
  assign eth_tlast = head[184];

endmodule

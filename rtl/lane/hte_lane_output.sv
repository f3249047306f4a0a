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

  // the skid register takes the beat that arrives in the cycle the port
  // stalls, and the pipeline stops while it is full, so that eth_tready
  // reaches flops only
  logic         out_valid;
  logic [184:0] out_beat;
  logic         skid_valid;
  logic [184:0] skid_beat;
  logic         incoming;
  logic         take;
  logic [184:0] next_beat;

  assign advance = ~skid_valid;
  assign incoming = advance & beat_valid;
  assign take = ~out_valid | eth_tready;
  assign next_beat = skid_valid ? skid_beat : {185{incoming}} & {beat_last, beat_user, beat_keep, beat_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else if (take) begin
      out_valid <= skid_valid | incoming;
      skid_valid <= 1'b0;
    end
    else if (incoming) begin
      skid_valid <= 1'b1;
    end
  end

  logic out_clock;
  logic skid_clock;

  hte_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (take & (out_valid | skid_valid | incoming)),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  // no reset here, because the gate is open during reset and the register
  // loads zeros once the valid bits behind it have cleared
  always_ff @(posedge out_clock) begin
    out_beat <= next_beat;
  end

  hte_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (~take & incoming),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_beat <= {beat_last, beat_user, beat_keep, beat_data};
  end

  // the port is gated by the reset too, for the first cycle of a reset
  // before the registers have cleared
  assign eth_tvalid = out_valid & ~rst;
  assign eth_tdata = out_beat[127:0] & {128{~rst}};
  assign eth_tkeep = out_beat[143:128] & {16{~rst}};
  assign eth_tuser = out_beat[183:144] & {40{~rst}};
  assign eth_tlast = out_beat[184] & ~rst;

endmodule

module hte_lane_builder (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              advance,

  input  logic              parse_valid,
  input  logic              translated,
  input  logic              tag_added,
  input  logic              ipv4,
  input  logic              runt,
  input  logic              mismatch,
  input  logic [5:0]        shift,
  input  logic [15:0]       ethertype,
  input  logic [2:0]        da_select,
  input  logic [4:0]        sa_select,
  input  logic [7:0]        mesh_select,
  input  logic [15:0]       tci,
  input  logic [7:0]        station,
  input  logic [7:0]        flags,

  input  logic [4:2][127:0] window_data,
  input  logic [2:1][127:0] delay_data,

  output logic              frame_valid,
  output logic [3:0]        frame_select,
  output logic [3:0]        frame_rotate,
  output logic              frame_translated,
  output logic              frame_tagged,
  output logic              frame_ipv4,
  output logic              frame_runt,
  output logic              frame_mismatch,
  output logic [7:0]        frame_station,
  output logic [7:0]        frame_flags,
  output logic [127:0]      header
);

  function automatic int mesh_position(input int k);
    return k == 7 ? 44 : k < 2 ? 26 + 4*k : 28 + 2*k;
  endfunction

  // first five beats, two beats after the parse started
  logic [639:0] head;
  logic [47:0]  address1;
  logic [47:0]  address2;
  logic [47:0]  address3;
  logic [47:0]  address4;
  logic [47:0]  address5;
  logic [47:0]  address6;
  logic [47:0]  destination;
  logic [47:0]  source;

  assign head = {window_data[2], window_data[3], window_data[4], delay_data[1], delay_data[2]};
  assign address1 = head[8*4 +: 48];
  assign address2 = head[8*10 +: 48];
  assign address3 = head[8*16 +: 48];
  assign address4 = head[8*24 +: 48];

  // A5 and the extended A4 share their offset in mesh control
  always_comb begin
    address5 = 48'd0;
    address6 = 48'd0;
    for (int k = 0; k < 8; k++) begin
      address5 = address5 | {48{mesh_select[k]}} & head[8*(mesh_position(k)+6) +: 48];
      address6 = address6 | {48{mesh_select[k]}} & head[8*(mesh_position(k)+12) +: 48];
    end
  end

  assign destination = {48{da_select[0]}} & address1
                     | {48{da_select[1]}} & address3
                     | {48{da_select[2]}} & address5;
  assign source = {48{sa_select[0]}} & address2
                | {48{sa_select[1]}} & address3
                | {48{sa_select[2]}} & address4
                | {48{sa_select[3]}} & address5
                | {48{sa_select[4]}} & address6;

  logic build_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid <= 1'b0;
    end
    else if (advance) begin
      frame_valid <= parse_valid;
    end
  end

  hte_clock_gate u_gate (
    .clk       (clk),
    .enable    (advance & parse_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (build_clock)
  );

  always_ff @(posedge build_clock) begin
    for (int k = 0; k < 4; k++) begin
      frame_select[k] <= shift[5:4] == 2'(k);
    end
    frame_rotate <= shift[3:0];
    frame_translated <= translated;
    frame_tagged <= tag_added;
    frame_ipv4 <= ipv4;
    frame_runt <= runt;
    frame_mismatch <= mismatch;
    frame_station <= station;
    frame_flags <= flags;
    header <= {ethertype, tci[7:0], tci[15:8], source, destination};
  end

endmodule

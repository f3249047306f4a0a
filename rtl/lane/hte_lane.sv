module hte_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic [15:0]  in_user,
  input  logic         in_last,
  output logic         credit,
  output logic         ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [63:0]  reg_wdata,
  output logic         reg_ack,
  output logic [63:0]  reg_rdata,

  output logic [127:0] eth_tdata,
  output logic [15:0]  eth_tkeep,
  output logic [39:0]  eth_tuser,
  output logic         eth_tlast,
  output logic         eth_tvalid,
  input  logic         eth_tready
);

  logic rst;
  logic advance;

  hte_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // chains are stitched by the flow
  assign scan_out = 4'd0;

  // lane input register
  logic         input_valid;
  logic [127:0] input_data;
  logic [15:0]  input_keep;
  logic [15:0]  input_user;
  logic         input_last;
  logic         input_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= in_valid;
    end
  end

  hte_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (in_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= in_data;
    input_keep <= in_keep;
    input_user <= in_user;
    input_last <= in_last;
  end

  // register slave input register
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [63:0] request_data;
  logic        request_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end
    else begin
      request <= reg_req;
    end
  end

  hte_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (reg_req),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= reg_we;
    request_address <= reg_addr;
    request_data <= reg_wdata;
  end

  // context unit
  logic        lookup_valid;
  logic [7:0]  lookup_station;
  logic        context_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] context_word0;
  logic [63:0] context_word1;
  // verilator lint_on UNUSEDSIGNAL
  logic        count_valid;
  logic [7:0]  count_station;
  logic [15:0] count_bytes;

  hte_lane_context u_context (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ready          (ready),
    .lookup_valid   (lookup_valid),
    .lookup_station (lookup_station),
    .context_valid  (context_valid),
    .context_word0  (context_word0),
    .context_word1  (context_word1),
    .count_valid    (count_valid),
    .count_station  (count_station),
    .count_bytes    (count_bytes),
    .reg_req        (request),
    .reg_we         (request_write),
    .reg_addr       (request_address),
    .reg_wdata      (request_data),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  // input buffer
  logic         accept;
  logic         pop;
  logic [127:0] head_data;
  logic [4:0]   head_length;
  logic         head_first;
  logic         head_last;
  logic         head_bad;
  logic [15:0]  head_user;

  hte_lane_buffer u_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .advance        (advance),
    .write_valid    (input_valid),
    .write_data     (input_data),
    .write_keep     (input_keep),
    .write_user     (input_user),
    .write_last     (input_last),
    .accept         (accept),
    .pop            (pop),
    .head_data      (head_data),
    .head_length    (head_length),
    .head_first     (head_first),
    .head_last      (head_last),
    .head_bad       (head_bad),
    .head_user      (head_user),
    .credit         (credit),
    .lookup_valid   (lookup_valid),
    .lookup_station (lookup_station),
    .count_valid    (count_valid),
    .count_station  (count_station),
    .count_bytes    (count_bytes)
  );

  // header window and delay line
  logic                 head_release;
  logic [15:0]          release_user;
  logic                 entry_valid;
  logic [4:3]           exit_valid;
  logic [4:0]           window_last;
  logic [4:0][4:0]      window_length;
  logic [4:3]           exit_bad;
  logic [4:0][127:0]    window_data;
  logic [2:1]           delay_valid;
  logic [3:1]           delay_last;
  logic [3:1][4:0]      delay_length;
  logic [3:1]           delay_bad;
  logic [3:1][127:0]    delay_data;

  hte_lane_window u_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .advance       (advance),
    .pop           (pop),
    .head_data     (head_data),
    .head_length   (head_length),
    .head_first    (head_first),
    .head_last     (head_last),
    .head_bad      (head_bad),
    .head_user     (head_user),
    .accept        (accept),
    .head_release  (head_release),
    .release_user  (release_user),
    .entry_valid   (entry_valid),
    .exit_valid    (exit_valid),
    .window_last   (window_last),
    .window_length (window_length),
    .exit_bad      (exit_bad),
    .window_data   (window_data),
    .delay_valid   (delay_valid),
    .delay_last    (delay_last),
    .delay_length  (delay_length),
    .delay_bad     (delay_bad),
    .delay_data    (delay_data)
  );

  // header parser
  logic        parse_valid;
  logic        translated;
  logic        tag_added;
  logic        ipv4;
  logic        runt;
  logic        mismatch;
  logic [5:0]  shift;
  logic [7:0]  version_ihl;
  logic [15:0] ethertype;
  logic [2:0]  da_select;
  logic [4:0]  sa_select;
  logic [7:0]  mesh_select;
  logic [15:0] tci;
  logic [7:0]  station;
  logic [7:0]  flags;

  hte_lane_parser u_parser (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .advance         (advance),
    .head_release    (head_release),
    .release_user    (release_user),
    .entry_valid     (entry_valid),
    .window_last     (window_last),
    .window_length   (window_length),
    .window_data     (window_data),
    .exit_data       (delay_data[1]),
    .context_valid   (context_valid),
    .context_address (context_word0[47:0]),
    .context_tag     (context_word1[16:0]),
    .parse_valid     (parse_valid),
    .translated      (translated),
    .tag_added          (tag_added),
    .ipv4            (ipv4),
    .runt            (runt),
    .mismatch        (mismatch),
    .shift           (shift),
    .version_ihl     (version_ihl),
    .ethertype       (ethertype),
    .da_select       (da_select),
    .sa_select       (sa_select),
    .mesh_select     (mesh_select),
    .tci             (tci),
    .station         (station),
    .flags           (flags)
  );

  // header builder
  logic         frame_valid;
  logic [3:0]   frame_select;
  logic [3:0]   frame_rotate;
  logic         frame_translated;
  logic         frame_tagged;
  logic         frame_ipv4;
  logic         frame_runt;
  logic         frame_mismatch;
  logic [7:0]   frame_station;
  logic [7:0]   frame_flags;
  logic [127:0] header;

  hte_lane_builder u_builder (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .advance          (advance),
    .parse_valid      (parse_valid),
    .translated       (translated),
    .tag_added           (tag_added),
    .ipv4             (ipv4),
    .runt             (runt),
    .mismatch         (mismatch),
    .shift            (shift),
    .ethertype        (ethertype),
    .da_select        (da_select),
    .sa_select        (sa_select),
    .mesh_select      (mesh_select),
    .tci              (tci),
    .station          (station),
    .flags            (flags),
    .window_data      (window_data[4:2]),
    .delay_data       (delay_data[2:1]),
    .frame_valid      (frame_valid),
    .frame_select     (frame_select),
    .frame_rotate     (frame_rotate),
    .frame_translated (frame_translated),
    .frame_tagged     (frame_tagged),
    .frame_ipv4       (frame_ipv4),
    .frame_runt       (frame_runt),
    .frame_mismatch   (frame_mismatch),
    .frame_station    (frame_station),
    .frame_flags      (frame_flags),
    .header           (header)
  );

  // byte shifter
  logic         take_start;
  logic         take_beat;
  logic [127:0] current_data;
  logic         current_last;
  logic [4:0]   current_length;
  logic         previous_last;
  logic [15:0]  previous_word;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic         beat_first;
  logic         beat_translated;
  logic         beat_tagged;
  logic         beat_ipv4;
  logic         beat_runt;
  logic         beat_mismatch;
  logic         beat_bad;
  logic [7:0]   beat_station;
  logic [7:0]   beat_flags;

  hte_lane_shifter u_shifter (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .advance          (advance),
    .frame_valid      (frame_valid),
    .frame_select     (frame_select),
    .frame_rotate     (frame_rotate),
    .frame_translated (frame_translated),
    .frame_tagged     (frame_tagged),
    .frame_ipv4       (frame_ipv4),
    .frame_runt       (frame_runt),
    .frame_mismatch   (frame_mismatch),
    .frame_station    (frame_station),
    .frame_flags      (frame_flags),
    .header           (header),
    .window_valid     (exit_valid),
    .window_last      (window_last[4:3]),
    .window_length    (window_length[4:3]),
    .window_bad       (exit_bad),
    .window_data      (window_data[4:3]),
    .delay_valid      (delay_valid),
    .delay_last       (delay_last),
    .delay_length     (delay_length),
    .delay_bad        (delay_bad),
    .delay_data       (delay_data),
    .take_start       (take_start),
    .take_beat        (take_beat),
    .current_data     (current_data),
    .current_last     (current_last),
    .current_length   (current_length),
    .previous_last    (previous_last),
    .previous_word    (previous_word),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_keep        (beat_keep),
    .beat_last        (beat_last),
    .beat_first       (beat_first),
    .beat_translated  (beat_translated),
    .beat_tagged      (beat_tagged),
    .beat_ipv4        (beat_ipv4),
    .beat_runt        (beat_runt),
    .beat_mismatch    (beat_mismatch),
    .beat_bad         (beat_bad),
    .beat_station     (beat_station),
    .beat_flags       (beat_flags)
  );

  // checksum unit
  logic        ipv4_good;
  logic [15:0] l4_sum;

  hte_lane_checksum u_checksum (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .advance        (advance),
    .parse_valid    (parse_valid),
    .translated     (translated),
    .tag_added         (tag_added),
    .ipv4           (ipv4),
    .rotate         (shift[3:0]),
    .version_ihl    (version_ihl),
    .start          (take_start),
    .consume        (take_beat),
    .current_data   (current_data),
    .current_last   (current_last),
    .current_length (current_length),
    .previous_last  (previous_last),
    .previous_word  (previous_word),
    .ipv4_good      (ipv4_good),
    .l4_sum         (l4_sum)
  );

  // output stage
  logic [39:0] beat_user;

  assign beat_user = {
    beat_last ? l4_sum : 16'd0,
    beat_mismatch,
    beat_last & beat_bad,
    beat_runt,
    beat_last & ipv4_good,
    beat_ipv4,
    beat_tagged,
    beat_translated,
    beat_first,
    beat_flags,
    beat_station
  };

  hte_lane_output u_output (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .advance    (advance),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_keep  (beat_keep),
    .beat_last  (beat_last),
    .beat_user  (beat_user),
    .eth_tdata  (eth_tdata),
    .eth_tkeep  (eth_tkeep),
    .eth_tuser  (eth_tuser),
    .eth_tlast  (eth_tlast),
    .eth_tvalid (eth_tvalid),
    .eth_tready (eth_tready)
  );

endmodule

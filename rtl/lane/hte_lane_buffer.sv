module hte_lane_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic [15:0]  write_keep,
  input  logic [15:0]  write_user,
  input  logic         write_last,

  input  logic         accept,
  output logic         pop,
  output logic [127:0] head_data,
  output logic [4:0]   head_length,
  output logic         head_first,
  output logic         head_last,
  output logic         head_bad,
  output logic [15:0]  head_user,

  output logic         credit,
  output logic         lookup_valid,
  output logic [7:0]   lookup_station,
  output logic         count_valid,
  output logic [7:0]   count_station,
  output logic [15:0]  count_bytes
);

  // keep decode
  logic [15:0]  keep_prefix;
  logic [4:0]   keep_length;
  logic [15:0]  byte_enable;
  logic [127:0] masked_data;
  logic [4:0]   beat_length;
  logic         beat_bad;

  assign keep_prefix[0] = write_keep[0];

  for (genvar i = 1; i < 16; i++) begin : g_prefix
    assign keep_prefix[i] = keep_prefix[i-1] & write_keep[i];
  end

  always_comb begin
    keep_length = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (keep_prefix[i]) begin
        keep_length = 5'(i + 1);
      end
    end
  end

  // bytes past the end of the frame are cleared, so that everything
  // downstream sees zeros beyond N
  assign byte_enable = write_last ? keep_prefix : 16'hffff;
  assign beat_length = write_last ? keep_length : 5'd16;
  assign beat_bad = write_last ? (write_keep != keep_prefix) | ~write_keep[0] : write_keep != 16'hffff;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      masked_data[8*i +: 8] = write_data[8*i +: 8] & {8{byte_enable[i]}};
    end
  end

  // storage
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [127:0] entry_data [8];
  logic [4:0]   entry_length [8];
  logic         entry_last [8];
  logic         entry_bad [8];
  logic [15:0]  entry_user [8];

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic         entry_clock;
    logic [127:0] data;
    logic [4:0]   length;
    logic         last;
    logic         bad;
    logic [15:0]  user;

    hte_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid & (write_pointer[2:0] == 3'(i))),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= masked_data;
      length <= beat_length;
      last <= write_last;
      bad <= beat_bad;
      user <= write_user;
    end

    assign entry_data[i] = data;
    assign entry_length[i] = length;
    assign entry_last[i] = last;
    assign entry_bad[i] = bad;
    assign entry_user[i] = user;
  end

  // read side
  logic        empty;
  logic        in_frame;
  logic [2:0]  start_gap;
  logic [11:0] beat_index;
  logic        bad_so_far;

  assign empty = write_pointer == read_pointer;
  assign head_data = entry_data[read_pointer[2:0]];
  assign head_length = entry_length[read_pointer[2:0]];
  assign head_last = entry_last[read_pointer[2:0]];
  assign head_user = entry_user[read_pointer[2:0]];
  assign head_first = ~in_frame;
  assign head_bad = entry_bad[read_pointer[2:0]] | (in_frame & bad_so_far);

  // frame starts leave at least 8 advancing cycles apart
  assign pop = advance & ~empty & accept & (in_frame | start_gap == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      in_frame <= 1'b0;
      start_gap <= 3'd7;
      beat_index <= 12'd0;
      bad_so_far <= 1'b0;
      credit <= 1'b0;
      lookup_valid <= 1'b0;
      count_valid <= 1'b0;
    end
    else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
        in_frame <= ~head_last;
        beat_index <= head_last ? 12'd0 : beat_index + 12'd1;
        bad_so_far <= ~head_last & head_bad;
      end

      if (pop & head_first) begin
        start_gap <= 3'd0;
      end
      else if (advance & start_gap != 3'd7) begin
        start_gap <= start_gap + 3'd1;
      end

      credit <= pop;
      lookup_valid <= pop & head_first;
      count_valid <= pop & head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & head_first) begin
      lookup_station <= head_user[7:0];
    end

    if (pop & head_last) begin
      count_station <= head_user[7:0];
      count_bytes <= {beat_index, 4'd0} + 16'(head_length);
    end
  end

endmodule

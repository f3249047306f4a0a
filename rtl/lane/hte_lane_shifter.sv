module hte_lane_shifter (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              advance,

  input  logic              frame_valid,
  input  logic [3:0]        frame_select,
  input  logic [3:0]        frame_rotate,
  input  logic              frame_translated,
  input  logic              frame_tagged,
  input  logic              frame_ipv4,
  input  logic              frame_runt,
  input  logic              frame_mismatch,
  input  logic [7:0]        frame_station,
  input  logic [7:0]        frame_flags,
  input  logic [127:0]      header,

  input  logic [4:3]        window_valid,
  input  logic [4:3]        window_last,
  input  logic [4:3][4:0]   window_length,
  input  logic [4:3]        window_bad,
  input  logic [4:3][127:0] window_data,
  input  logic [2:1]        delay_valid,
  input  logic [3:1]        delay_last,
  input  logic [3:1][4:0]   delay_length,
  input  logic [3:1]        delay_bad,
  input  logic [3:1][127:0] delay_data,

  output logic              take_start,
  output logic              take_beat,
  output logic [127:0]      current_data,
  output logic              current_last,
  output logic [4:0]        current_length,
  output logic              previous_last,
  output logic [15:0]       previous_word,

  output logic              beat_valid,
  output logic [127:0]      beat_data,
  output logic [15:0]       beat_keep,
  output logic              beat_last,
  output logic              beat_first,
  output logic              beat_translated,
  output logic              beat_tagged,
  output logic              beat_ipv4,
  output logic              beat_runt,
  output logic              beat_mismatch,
  output logic              beat_bad,
  output logic [7:0]        beat_station,
  output logic [7:0]        beat_flags
);

  // whole beats, the frame's beats q and q+1 taken from where the delay
  // line holds them when the frame starts here
  logic [127:0] previous_data;
  logic [4:0]   previous_length;
  logic         previous_bad;
  logic         current_valid;
  logic         current_bad;

  assign previous_data = {128{frame_select[0]}} & delay_data[3]
                       | {128{frame_select[1]}} & delay_data[2]
                       | {128{frame_select[2]}} & delay_data[1]
                       | {128{frame_select[3]}} & window_data[4];
  assign previous_length = {5{frame_select[0]}} & delay_length[3]
                         | {5{frame_select[1]}} & delay_length[2]
                         | {5{frame_select[2]}} & delay_length[1]
                         | {5{frame_select[3]}} & window_length[4];
  assign previous_last = frame_select[0] & delay_last[3]
                       | frame_select[1] & delay_last[2]
                       | frame_select[2] & delay_last[1]
                       | frame_select[3] & window_last[4];
  assign previous_bad = frame_select[0] & delay_bad[3]
                      | frame_select[1] & delay_bad[2]
                      | frame_select[2] & delay_bad[1]
                      | frame_select[3] & window_bad[4];
  assign previous_word = {previous_data[119:112], previous_data[127:120]};

  assign current_data = {128{frame_select[0]}} & delay_data[2]
                      | {128{frame_select[1]}} & delay_data[1]
                      | {128{frame_select[2]}} & window_data[4]
                      | {128{frame_select[3]}} & window_data[3];
  assign current_length = {5{frame_select[0]}} & delay_length[2]
                        | {5{frame_select[1]}} & delay_length[1]
                        | {5{frame_select[2]}} & window_length[4]
                        | {5{frame_select[3]}} & window_length[3];
  assign current_valid = frame_select[0] & delay_valid[2]
                       | frame_select[1] & delay_valid[1]
                       | frame_select[2] & window_valid[4]
                       | frame_select[3] & window_valid[3];
  assign current_last = frame_select[0] & delay_last[2]
                      | frame_select[1] & delay_last[1]
                      | frame_select[2] & window_last[4]
                      | frame_select[3] & window_last[3];
  assign current_bad = frame_select[0] & delay_bad[2]
                     | frame_select[1] & delay_bad[1]
                     | frame_select[2] & window_bad[4]
                     | frame_select[3] & window_bad[3];

  // realignment state
  logic         active;
  logic         pending;
  logic [4:0]   flush_length;
  logic [1:0]   emitted;
  logic         start;
  logic         consume;
  logic         flush;
  logic         step;
  logic [3:0]   rotate;
  logic [3:0]   rotate_now;
  logic         ends_here;
  logic         only_previous;
  logic [4:0]   ending_length;
  logic         spill;
  logic [4:0]   final_length;

  // the checksum takes the same beats and holds its own registers while
  // the lane is stalled
  assign take_start = frame_valid;
  assign take_beat = ~frame_valid & ~pending & active & current_valid;
  assign start = advance & take_start;
  assign flush = advance & ~frame_valid & pending;
  assign consume = advance & take_beat;
  assign step = start | flush | consume;

  assign rotate_now = start ? frame_rotate : rotate;
  assign only_previous = start & previous_last;
  assign ends_here = only_previous | current_last;
  assign ending_length = only_previous ? previous_length : current_length;
  assign spill = ~only_previous & ending_length > 5'(rotate_now);
  assign final_length = only_previous ? ending_length - 5'(rotate_now) : 5'd16 + ending_length - 5'(rotate_now);

  logic         emit_valid;
  logic         emit_first;
  logic         emit_second;
  logic         emit_last;
  logic [4:0]   emit_length;
  logic         translated;
  logic         tag_added;
  logic         ipv4;
  logic         runt;
  logic         mismatch;
  logic         last_bad;
  logic [7:0]   station;
  logic [7:0]   flags;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      pending <= 1'b0;
      emitted <= 2'd0;
      emit_valid <= 1'b0;
    end
    else if (advance) begin
      emit_valid <= step;
      if (start) begin
        active <= ~ends_here;
        pending <= ends_here & spill;
        emitted <= 2'd1;
      end
      else if (flush) begin
        pending <= 1'b0;
        emitted <= emitted == 2'd0 ? 2'd1 : 2'd2;
      end
      else if (consume) begin
        active <= ~ends_here;
        pending <= ends_here & spill;
        emitted <= emitted == 2'd0 ? 2'd1 : 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance & step) begin
      emit_first <= start;
      emit_second <= ~start & emitted == 2'd1;
      if (flush) begin
        emit_last <= 1'b1;
        emit_length <= flush_length;
      end
      else begin
        emit_last <= ends_here & ~spill;
        emit_length <= ends_here & ~spill ? final_length : 5'd16;
      end
      flush_length <= ending_length - 5'(rotate_now);
    end

    if (start) begin
      rotate <= frame_rotate;
      translated <= frame_translated;
      tag_added <= frame_tagged;
      ipv4 <= frame_ipv4;
      runt <= frame_runt;
      mismatch <= frame_mismatch;
      station <= frame_station;
      flags <= frame_flags;
    end

    if (start) begin
      last_bad <= previous_last ? previous_bad : current_bad;
    end
    else if (consume) begin
      last_bad <= current_bad;
    end
  end

  // pair registers, with bytes 0 to 15 from the earlier beat
  logic         pair_clock;
  logic [127:0] pair_previous;
  logic [127:0] pair_current;

  hte_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (step),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_previous <= start ? previous_data : pair_current;
    pair_current <= start & ~previous_last | consume ? current_data : 128'd0;
  end

  // first rotate, by 0, 4, 8 or 12 bytes
  logic [255:0] pair;
  logic [151:0] middle_next;

  assign pair = {pair_current, pair_previous};

  always_comb begin
    for (int j = 0; j < 19; j++) begin
      middle_next[8*j +: 8] = {8{rotate[3:2] == 2'd0}} & pair[8*j +: 8]
                            | {8{rotate[3:2] == 2'd1}} & pair[8*(j+4) +: 8]
                            | {8{rotate[3:2] == 2'd2}} & pair[8*(j+8) +: 8]
                            | {8{rotate[3:2] == 2'd3}} & pair[8*(j+12) +: 8];
    end
  end

  logic         middle_clock;
  logic [151:0] middle;
  logic [1:0]   rotate_low;
  logic         middle_second;
  logic [4:0]   middle_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end
    else if (advance) begin
      beat_valid <= emit_valid;
    end
  end

  hte_clock_gate u_middle_gate (
    .clk       (clk),
    .enable    (advance & emit_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (middle_clock)
  );

  always_ff @(posedge middle_clock) begin
    middle <= middle_next;
    rotate_low <= rotate[1:0];
    beat_first <= emit_first;
    middle_second <= emit_second;
    beat_last <= emit_last;
    middle_length <= emit_length;
    beat_translated <= translated;
    beat_tagged <= tag_added;
    beat_ipv4 <= ipv4;
    beat_runt <= runt;
    beat_mismatch <= mismatch;
    beat_bad <= last_bad;
    beat_station <= station;
    beat_flags <= flags;
  end

  // second rotate, by 0 to 3 bytes, then the new header over the first bytes
  logic [127:0] rotated;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      rotated[8*j +: 8] = {8{rotate_low == 2'd0}} & middle[8*j +: 8]
                        | {8{rotate_low == 2'd1}} & middle[8*(j+1) +: 8]
                        | {8{rotate_low == 2'd2}} & middle[8*(j+2) +: 8]
                        | {8{rotate_low == 2'd3}} & middle[8*(j+3) +: 8];
    end
  end

  always_comb begin
    beat_data = rotated;
    if (beat_first & beat_translated) begin
      beat_data[95:0] = header[95:0];
      if (beat_tagged) begin
        beat_data[127:96] = {header[111:96], 16'h0081};
      end
      else begin
        beat_data[111:96] = header[127:112];
      end
    end
    if (middle_second & beat_tagged) begin
      beat_data[15:0] = header[127:112];
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      beat_keep[j] = 5'(j) < middle_length;
    end
  end

endmodule

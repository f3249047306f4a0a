module hte_lane_checksum (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         parse_valid,
  input  logic         translated,
  input  logic         tag_added,
  input  logic         ipv4,
  input  logic [3:0]   rotate,
  input  logic [7:0]   version_ihl,

  input  logic         start,
  input  logic         consume,
  input  logic [127:0] current_data,
  input  logic         current_last,
  input  logic [4:0]   current_length,
  input  logic         previous_last,
  input  logic [15:0]  previous_word,

  output logic         ipv4_good,
  output logic [15:0]  l4_sum
);

  // sums are kept modulo 0xffff in carry-save form, with the carry out of
  // bit 15 fed back into bit 0
  // a separate flag tells an all-zero sum (0) from a nonzero multiple of
  // 0xffff (0xffff)
  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = a ^ b ^ c;
    carry = a & b | a & c | b & c;
    return {carry[14:0], carry[15], sum};
  endfunction

  // a + b is a multiple of 0xffff when a + b is 0, 0xffff or 0x1fffe
  function automatic logic multiple(input logic [15:0] a, input logic [15:0] b);
    return &(a ^ b) | ~|(a | b) | &(a & b);
  endfunction

  // offsets count from the first byte of the beat that the shifter takes
  // first (beat q of the frame), and the IPv4 header runs from start_offset
  // to end_offset
  logic [5:0] header_bytes;
  logic [5:0] start_offset;
  logic [7:0] end_offset;
  logic       prepare_clock;
  logic [7:0] start_mask;
  logic       start_in_previous;
  logic [6:0] start_remaining;
  logic [7:0] start_header_mask;
  logic       start_checked;
  logic [6:0] first_remaining;

  assign header_bytes = tag_added ? 6'd18 : 6'd14;
  assign start_offset = 6'(rotate) + header_bytes;
  assign end_offset = 8'(start_offset) + {4'd0, version_ihl[3:0]} * 8'd4;
  assign first_remaining = end_offset > 8'd32 ? 7'(end_offset - 8'd32) : 7'd0;

  hte_clock_gate u_prepare_gate (
    .clk       (clk),
    .enable    (advance & parse_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (prepare_clock)
  );

  always_ff @(posedge prepare_clock) begin
    for (int w = 0; w < 8; w++) begin
      start_mask[w] <= 6'(16 + 2*w) >= start_offset;
    end
    start_in_previous <= start_offset == 6'd14;
    start_remaining <= first_remaining;
    for (int w = 0; w < 8; w++) begin
      start_header_mask[w] <= 7'(2*w) < first_remaining;
    end
    start_checked <= translated & ipv4 & version_ihl[7:4] == 4'd4 & version_ihl[3:0] >= 4'd5;
  end

  // words taken this cycle, with header_mask marking the IPv4 header words
  // of the next beat
  logic [6:0]       remaining;
  logic [6:0]       next_remaining;
  logic [7:0]       header_mask;
  logic [7:0][15:0] word;
  logic [7:0]       header_take;
  logic [7:0]       payload_take;
  logic [8:0][15:0] header_word;
  logic [7:0][15:0] payload_word;

  assign next_remaining = remaining > 7'd16 ? remaining - 7'd16 : 7'd0;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      word[w] = {current_data[16*w +: 8], current_data[16*w+8 +: 8]};
      header_take[w] = start ? start_mask[w] & ~previous_last : consume & header_mask[w];
      payload_take[w] = consume & ~header_mask[w];
      header_word[w] = header_take[w] ? word[w] : 16'd0;
      payload_word[w] = payload_take[w] ? word[w] : 16'd0;
    end
    header_word[8] = start & start_in_previous ? previous_word : 16'd0;
  end

  // beat sums
  logic [31:0] header_a;
  logic [31:0] header_b;
  logic [31:0] header_c;
  logic [31:0] header_d;
  logic [31:0] header_e;
  logic [31:0] header_f;
  logic [31:0] header_g;
  logic [31:0] payload_a;
  logic [31:0] payload_b;
  logic [31:0] payload_c;
  logic [31:0] payload_d;
  logic [31:0] payload_e;
  logic [31:0] payload_f;

  assign header_a = compress(header_word[0], header_word[1], header_word[2]);
  assign header_b = compress(header_word[3], header_word[4], header_word[5]);
  assign header_c = compress(header_word[6], header_word[7], header_word[8]);
  assign header_d = compress(header_a[15:0], header_a[31:16], header_b[15:0]);
  assign header_e = compress(header_b[31:16], header_c[15:0], header_c[31:16]);
  assign header_f = compress(header_d[15:0], header_d[31:16], header_e[15:0]);
  assign header_g = compress(header_f[15:0], header_f[31:16], header_e[31:16]);

  assign payload_a = compress(payload_word[0], payload_word[1], payload_word[2]);
  assign payload_b = compress(payload_word[3], payload_word[4], payload_word[5]);
  assign payload_c = compress(payload_a[15:0], payload_a[31:16], payload_b[15:0]);
  assign payload_d = compress(payload_b[31:16], payload_word[6], payload_word[7]);
  assign payload_e = compress(payload_c[15:0], payload_c[31:16], payload_d[15:0]);
  assign payload_f = compress(payload_e[15:0], payload_e[31:16], payload_d[31:16]);

  // running sums, the total being the sum of both register pairs
  logic [31:0] beat_header;
  logic [31:0] beat_payload;
  logic        beat_header_nonzero;
  logic        beat_payload_nonzero;
  logic [31:0] total_header;
  logic [31:0] total_payload;
  logic        total_header_nonzero;
  logic        total_payload_nonzero;
  logic        whole;
  logic        checked;
  logic [31:0] header_next;
  logic [31:0] payload_next;

  logic        stage_clock;

  assign header_next = compress(total_header[15:0], total_header[31:16], beat_header[15:0]);
  assign payload_next = compress(total_payload[15:0], total_payload[31:16], beat_payload[15:0]);

  hte_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (rst) begin
      beat_header <= 32'd0;
      beat_payload <= 32'd0;
      beat_header_nonzero <= 1'b0;
      beat_payload_nonzero <= 1'b0;
      total_header <= 32'd0;
      total_payload <= 32'd0;
      total_header_nonzero <= 1'b0;
      total_payload_nonzero <= 1'b0;
      remaining <= 7'd0;
      header_mask <= 8'd0;
      whole <= 1'b0;
      checked <= 1'b0;
    end
    else begin
      beat_header <= header_g;
      beat_payload <= payload_f;
      beat_header_nonzero <= |header_word;
      beat_payload_nonzero <= |payload_word;

      if (start) begin
        total_header <= 32'd0;
        total_payload <= 32'd0;
        total_header_nonzero <= 1'b0;
        total_payload_nonzero <= 1'b0;
        remaining <= start_remaining;
        header_mask <= start_header_mask;
        whole <= 1'b0;
        checked <= start_checked;
      end
      else begin
        total_header <= compress(header_next[15:0], header_next[31:16], beat_header[31:16]);
        total_payload <= compress(payload_next[15:0], payload_next[31:16], beat_payload[31:16]);
        total_header_nonzero <= total_header_nonzero | beat_header_nonzero;
        total_payload_nonzero <= total_payload_nonzero | beat_payload_nonzero;
        if (consume) begin
          remaining <= next_remaining;
          for (int w = 0; w < 8; w++) begin
            header_mask[w] <= 7'(2*w) < next_remaining;
          end
          whole <= current_last & remaining <= 7'(current_length);
        end
      end
    end
  end

  // results, one cycle behind the last beat taken
  logic [31:0] header_sum;
  logic [31:0] payload_sum;
  logic        header_nonzero;
  logic        payload_nonzero;

  assign header_sum = compress(header_next[15:0], header_next[31:16], beat_header[31:16]);
  assign payload_sum = compress(payload_next[15:0], payload_next[31:16], beat_payload[31:16]);
  assign header_nonzero = total_header_nonzero | beat_header_nonzero;
  assign payload_nonzero = total_payload_nonzero | beat_payload_nonzero;

  // the L4 sum is finished on its way to the output register, and each byte
  // of the last end-around-carry add is prepared here for both carries in
  logic [8:0] low_sum;
  logic [7:0] low_sum_plus;
  logic [8:0] high_sum;
  logic [7:0] high_sum_plus;
  logic [7:0] low;
  logic [7:0] low_plus;
  logic       low_carry;
  logic       low_full;
  logic [7:0] high;
  logic [7:0] high_plus;
  logic       high_carry;
  logic       high_full;
  logic       payload_zero;
  logic       payload_given;
  logic       carry_in;
  logic       carry_middle;

  assign low_sum = {1'b0, payload_sum[7:0]} + {1'b0, payload_sum[23:16]};
  assign low_sum_plus = payload_sum[7:0] + payload_sum[23:16] + 8'd1;
  assign high_sum = {1'b0, payload_sum[15:8]} + {1'b0, payload_sum[31:24]};
  assign high_sum_plus = payload_sum[15:8] + payload_sum[31:24] + 8'd1;

  always_ff @(posedge stage_clock) begin
    if (rst) begin
      ipv4_good <= 1'b0;
      payload_given <= 1'b0;
    end
    else begin
      ipv4_good <= checked & whole & header_nonzero & multiple(header_sum[15:0], header_sum[31:16]);
      payload_given <= checked & whole & payload_nonzero;
    end
  end

  always_ff @(posedge stage_clock) begin
    low <= low_sum[7:0];
    low_plus <= low_sum_plus;
    low_carry <= low_sum[8];
    low_full <= low_sum[7:0] == 8'hff;
    high <= high_sum[7:0];
    high_plus <= high_sum_plus;
    high_carry <= high_sum[8];
    high_full <= high_sum[7:0] == 8'hff;
    payload_zero <= payload_sum == 32'd0;
  end

  // a nonzero sum that is a multiple of 0xffff is given as 0xffff
  assign carry_in = high_carry | high_full & low_carry;
  assign carry_middle = low_carry | low_full & carry_in;

  always_comb begin
    if (~payload_given) begin
      l4_sum = 16'd0;
    end
    else if (payload_zero) begin
      l4_sum = 16'hffff;
    end
    else begin
      l4_sum = {carry_middle ? high_plus : high, carry_in ? low_plus : low};
    end
  end

endmodule

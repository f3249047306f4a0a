module hte_lane_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic [7:0]  clear_address,
  input  logic        count_valid,
  input  logic [7:0]  count_station,
  input  logic [15:0] count_bytes,
  input  logic        request_start,
  input  logic        request_write,
  input  logic        request_word,
  input  logic [7:0]  request_station,
  input  logic [63:0] request_data,
  output logic        request_done,
  output logic [63:0] request_read_data
);

  logic        request_waiting;
  logic        request_push;
  logic        push;
  logic [7:0]  push_station;
  logic        queue_empty;
  logic        head_request;
  logic [7:0]  head_station;
  logic [15:0] head_bytes;
  logic        issue;

  logic        read_valid;
  logic        read_request;
  logic [7:0]  read_station;
  logic [15:0] read_bytes;
  logic        read_forward;
  logic        read_frames_set;
  logic        read_bytes_set;
  logic        read_clk;
  logic [63:0] frames_read;
  logic [63:0] bytes_read;

  logic        low_valid;
  logic        low_request;
  logic [7:0]  low_station;
  logic [15:0] low_bytes;
  logic        low_frames_set;
  logic        low_bytes_set;
  logic        low_forward;
  logic [63:0] frames_data;
  logic [63:0] bytes_data;
  logic [31:0] frames_operand_low;
  logic [31:0] frames_low_add;
  logic [31:0] frames_low_next;
  logic        frames_carry_next;
  logic [31:0] bytes_operand_low;
  logic [31:0] bytes_low_add;
  logic [31:0] bytes_low_next;
  logic        bytes_carry_next;
  logic        low_clk;

  logic        high_valid;
  logic        high_request;
  logic [7:0]  high_station;
  logic        high_frames_set;
  logic        high_bytes_set;
  logic        high_forward;
  logic [31:0] frames_low_sum;
  logic        frames_carry;
  logic [31:0] frames_high_data;
  logic [31:0] bytes_low_sum;
  logic        bytes_carry;
  logic [31:0] bytes_high_data;
  logic [31:0] frames_operand_high;
  logic [31:0] frames_high_add;
  logic [31:0] frames_high_next;
  logic [31:0] bytes_operand_high;
  logic [31:0] bytes_high_add;
  logic [31:0] bytes_high_next;
  logic        high_clk;

  logic        write_valid;
  logic        write_request;
  logic [7:0]  write_station;
  logic        write_frames;
  logic        write_bytes;
  logic [63:0] frames_sum;
  logic [63:0] bytes_sum;

  logic        frames_store;
  logic        bytes_store;
  logic [7:0]  address;
  logic        frames_enable;
  logic        frames_write;
  logic [63:0] frames_write_data;
  logic        bytes_enable;
  logic        bytes_write;
  logic [63:0] bytes_write_data;

  // register requests wait for a cycle without a frame update
  assign request_push = request_waiting && !count_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_waiting <= 1'b0;
    end
    else if (request_start) begin
      request_waiting <= 1'b1;
    end
    else if (request_push) begin
      request_waiting <= 1'b0;
    end
  end

  // update queue
  assign push = count_valid || request_push;
  assign push_station = count_valid ? count_station : request_station;

  hte_lane_counter_queue u_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (push),
    .push_request (!count_valid),
    .push_station (push_station),
    .push_bytes   (count_bytes),
    .pop          (issue),
    .empty        (queue_empty),
    .head_request (head_request),
    .head_station (head_station),
    .head_bytes   (head_bytes)
  );

  // An operation starts only while no other is past the read stage. The one
  // stale read is then that of the operation just before, whose sums are
  // forwarded from fixed stages, and no write-back falls on a read.
  assign issue = !clearing && !queue_empty && !low_valid && !high_valid && !write_valid;

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_request <= head_request;
    read_station <= head_station;
    read_bytes <= head_bytes;
    read_forward <= read_valid && (read_station == head_station);
  end

  assign read_frames_set = read_request && request_write && !request_word;
  assign read_bytes_set = read_request && request_write && request_word;

  hte_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    frames_data <= frames_read;
    bytes_data <= bytes_read;
  end

  // low stage
  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid <= 1'b0;
    end
    else begin
      low_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    low_request <= read_request;
    low_station <= read_station;
    low_bytes <= read_request ? '0 : read_bytes;
    low_frames_set <= read_frames_set;
    low_bytes_set <= read_bytes_set;
    low_forward <= read_forward;
  end

  // A written value bypasses the adders, which leaves an increment of at
  // most 16 bits on the low half and the carry alone on the high half.
  assign frames_operand_low = low_forward ? frames_low_sum : frames_data[31:0];
  assign {frames_carry_next, frames_low_add} = {1'b0, frames_operand_low} + {32'd0, !low_request};
  assign frames_low_next = low_frames_set ? request_data[31:0] : frames_low_add;

  assign bytes_operand_low = low_forward ? bytes_low_sum : bytes_data[31:0];
  assign {bytes_carry_next, bytes_low_add} = {1'b0, bytes_operand_low} + {17'd0, low_bytes};
  assign bytes_low_next = low_bytes_set ? request_data[31:0] : bytes_low_add;

  hte_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (low_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    frames_low_sum <= frames_low_next;
    frames_carry <= frames_carry_next;
    frames_high_data <= frames_data[63:32];
    bytes_low_sum <= bytes_low_next;
    bytes_carry <= bytes_carry_next;
    bytes_high_data <= bytes_data[63:32];
  end

  // high stage
  always_ff @(posedge clk) begin
    if (rst) begin
      high_valid <= 1'b0;
    end
    else begin
      high_valid <= low_valid;
    end
  end

  always_ff @(posedge clk) begin
    high_request <= low_request;
    high_station <= low_station;
    high_frames_set <= low_frames_set;
    high_bytes_set <= low_bytes_set;
    high_forward <= low_forward;
  end

  assign frames_operand_high = high_forward ? frames_sum[63:32] : frames_high_data;
  assign frames_high_add = frames_operand_high + {31'd0, frames_carry};
  assign frames_high_next = high_frames_set ? request_data[63:32] : frames_high_add;

  assign bytes_operand_high = high_forward ? bytes_sum[63:32] : bytes_high_data;
  assign bytes_high_add = bytes_operand_high + {31'd0, bytes_carry};
  assign bytes_high_next = high_bytes_set ? request_data[63:32] : bytes_high_add;

  hte_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (high_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge high_clk) begin
    frames_sum <= {frames_high_next, frames_low_sum};
    bytes_sum <= {bytes_high_next, bytes_low_sum};
  end

  // write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= high_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_request <= high_request;
    write_station <= high_station;
    write_frames <= !high_request || high_frames_set;
    write_bytes <= !high_request || high_bytes_set;
  end

  assign request_done = write_valid && write_request;
  assign request_read_data = request_word ? bytes_sum : frames_sum;

  // counter srams
  assign frames_store = write_valid && write_frames;
  assign bytes_store = write_valid && write_bytes;
  assign address = clearing ? clear_address : (write_valid ? write_station : head_station);

  assign frames_enable = issue || frames_store || clearing;
  assign frames_write = frames_store || clearing;
  assign frames_write_data = clearing ? '0 : frames_sum;

  assign bytes_enable = issue || bytes_store || clearing;
  assign bytes_write = bytes_store || clearing;
  assign bytes_write_data = clearing ? '0 : bytes_sum;

  hte_sram_256x64 u_frames (
    .clk        (clk),
    .enable     (frames_enable),
    .write      (frames_write),
    .address    (address),
    .write_data (frames_write_data),
    .read_data  (frames_read)
  );

  hte_sram_256x64 u_bytes (
    .clk        (clk),
    .enable     (bytes_enable),
    .write      (bytes_write),
    .address    (address),
    .write_data (bytes_write_data),
    .read_data  (bytes_read)
  );

endmodule

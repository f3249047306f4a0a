module hte_lane_context (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        ready,
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_station,
  output logic        context_valid,
  output logic [63:0] context_word0,
  output logic [63:0] context_word1,
  input  logic        count_valid,
  input  logic [7:0]  count_station,
  input  logic [15:0] count_bytes,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_ack,
  output logic [63:0] reg_rdata
);

  logic        clearing;
  logic [7:0]  clear_address;

  logic        lookup_delayed;

  logic        request_clk;
  logic        request_write;
  logic [8:0]  request_address;
  logic [63:0] request_data;
  logic        request_word;
  logic [7:0]  request_station;
  logic        context_waiting;
  logic        context_go;
  logic        request_read;
  logic        request_read_returned;
  logic        request_read_done;

  logic        held_load;
  logic        held_clk;
  logic        held_valid;
  logic [7:0]  held_station;
  logic [63:0] held_word;
  logic        held_match;

  logic [7:0]  other_address;
  logic [7:0]  context_address;
  logic        word0_access;
  logic        word0_enable;
  logic        word0_write;
  logic [63:0] word0_write_data;
  logic [63:0] word0_read_data;
  logic        word1_enable;
  logic        word1_write;
  logic [63:0] word1_write_data;
  logic [63:0] word1_read_data;
  logic        word0_read;
  logic        word1_read;
  logic        word0_returned;
  logic        word1_returned;
  logic        word0_clk;
  logic        word1_clk;

  logic        counter_done;
  logic [63:0] counter_data;
  logic        ack_next;
  logic [63:0] rdata_next;
  logic        rdata_clk;

  // sram clear
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      clear_address <= '0;
    end
    else if (!ready) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        ready <= 1'b1;
      end
    end
  end

  assign clearing = !ready;

  // The check waits for the first reset, since a simulation may start from
  // any state. Synthesis drops the flag with the check.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  no_early_lookup: assert property (@(posedge clk) disable iff (rst || !reset_seen) !(lookup_valid && clearing));

  // lookup timing
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_delayed <= 1'b0;
      context_valid <= 1'b0;
    end
    else begin
      lookup_delayed <= lookup_valid;
      context_valid <= lookup_delayed;
    end
  end

  // register request
  hte_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (reg_req),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_we;
    request_address <= reg_addr[8:0];
    request_data <= reg_wdata;
  end

  assign request_word = request_address[0];
  assign request_station = request_address[8:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      context_waiting <= 1'b0;
    end
    else if (reg_req) begin
      context_waiting <= !reg_addr[9];
    end
    else if (context_go) begin
      context_waiting <= 1'b0;
    end
  end

  // lookups take the context srams first
  assign context_go = context_waiting && !lookup_valid;
  assign request_read = context_go && !request_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_read_returned <= 1'b0;
      request_read_done <= 1'b0;
    end
    else begin
      request_read_returned <= request_read;
      request_read_done <= request_read_returned;
    end
  end

  // held word 0
  assign held_load = reg_req && reg_we && !reg_addr[9] && !reg_addr[0];
  assign held_match = held_valid && (held_station == request_station);

  hte_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (held_load),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_station <= reg_addr[8:1];
    held_word <= reg_wdata;
  end

  // The held word stays valid once written to the sram. A repeated word-1
  // write then rewrites word 0 with the value it already holds.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end
    else if (held_load) begin
      held_valid <= 1'b1;
    end
  end

  // context srams
  assign other_address = clearing ? clear_address : request_station;
  assign context_address = lookup_valid ? lookup_station : other_address;

  assign word0_access = request_write ? (request_word && held_match) : !request_word;
  assign word0_enable = lookup_valid || clearing || (context_waiting && word0_access);
  assign word0_write = !lookup_valid && (clearing || (context_waiting && request_write && request_word && held_match));
  assign word0_write_data = clearing ? '0 : held_word;

  assign word1_enable = lookup_valid || clearing || (context_waiting && request_word);
  assign word1_write = !lookup_valid && (clearing || (context_waiting && request_write && request_word));
  assign word1_write_data = clearing ? '0 : request_data;

  hte_sram_256x64 u_word0 (
    .clk        (clk),
    .enable     (word0_enable),
    .write      (word0_write),
    .address    (context_address),
    .write_data (word0_write_data),
    .read_data  (word0_read_data)
  );

  hte_sram_256x64 u_word1 (
    .clk        (clk),
    .enable     (word1_enable),
    .write      (word1_write),
    .address    (context_address),
    .write_data (word1_write_data),
    .read_data  (word1_read_data)
  );

  // Register reads of a context share these registers with lookups, so the
  // words are held only until the next read of either kind.
  assign word0_read = lookup_valid || (request_read && !request_word);
  assign word1_read = lookup_valid || (request_read && request_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      word0_returned <= 1'b0;
      word1_returned <= 1'b0;
    end
    else begin
      word0_returned <= word0_read;
      word1_returned <= word1_read;
    end
  end

  hte_clock_gate u_word0_gate (
    .clk       (clk),
    .enable    (word0_returned),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (word0_clk)
  );

  hte_clock_gate u_word1_gate (
    .clk       (clk),
    .enable    (word1_returned),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (word1_clk)
  );

  always_ff @(posedge word0_clk) begin
    context_word0 <= word0_read_data;
  end

  always_ff @(posedge word1_clk) begin
    context_word1 <= word1_read_data;
  end

  // counters
  hte_lane_counter u_counter (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .clearing          (clearing),
    .clear_address     (clear_address),
    .count_valid       (count_valid),
    .count_station     (count_station),
    .count_bytes       (count_bytes),
    .request_start     (reg_req && reg_addr[9]),
    .request_write     (request_write),
    .request_word      (request_word),
    .request_station   (request_station),
    .request_data      (request_data),
    .request_done      (counter_done),
    .request_read_data (counter_data)
  );

  // acknowledge
  assign ack_next = (context_go && request_write) || request_read_done || counter_done;
  assign rdata_next = ({64{request_read_done && !request_word}} & context_word0)
                    | ({64{request_read_done && request_word}} & context_word1)
                    | ({64{counter_done && !request_write}} & counter_data);

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end
    else begin
      reg_ack <= ack_next;
    end
  end

  hte_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (ack_next),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= rdata_next;
  end

endmodule

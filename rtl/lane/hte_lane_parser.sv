module hte_lane_parser (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              advance,

  input  logic              head_release,
  input  logic [15:0]       release_user,
  input  logic              entry_valid,
  input  logic [4:0]        window_last,
  input  logic [4:0][4:0]   window_length,
  input  logic [4:0][127:0] window_data,
  input  logic [127:0]      exit_data,

  input  logic              context_valid,
  input  logic [47:0]       context_address,
  input  logic [16:0]       context_tag,

  output logic              parse_valid,
  output logic              translated,
  output logic              tag_added,
  output logic              ipv4,
  output logic              runt,
  output logic              mismatch,
  output logic [5:0]        shift,
  output logic [7:0]        version_ihl,
  output logic [15:0]       ethertype,
  output logic [2:0]        da_select,
  output logic [4:0]        sa_select,
  output logic [7:0]        mesh_select,
  output logic [15:0]       tci,
  output logic [7:0]        station,
  output logic [7:0]        flags
);

  // offsets that mesh control and LLC/SNAP can start at
  function automatic int mesh_position(input int k);
    return k == 7 ? 44 : k < 2 ? 26 + 4*k : 28 + 2*k;
  endfunction

  function automatic int llc_position(input int k);
    return k == 18 ? 62 : 24 + 2*k;
  endfunction

  // context of each frame, in lookup order
  logic [64:0] queue_entry [2];
  logic        queue_write;
  logic        queue_read;
  logic [64:0] queue_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end
    else begin
      if (context_valid) begin
        queue_write <= ~queue_write;
      end
      if (head_release) begin
        queue_read <= ~queue_read;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic        queue_clock;
    logic [64:0] entry;

    hte_clock_gate u_gate (
      .clk       (clk),
      .enable    (context_valid & queue_write == 1'(i)),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      entry <= {context_tag, context_address};
    end

    assign queue_entry[i] = entry;
  end

  assign queue_head = queue_entry[queue_read];

  // first stage, on the window as the frame leaves it
  logic [639:0] head;
  logic         to_ds_bit;
  logic         from_ds_bit;
  logic         has_a4;
  logic         has_qos;
  logic         has_ht;
  logic         ext_iv;
  logic [5:0]   security_offset;
  logic [5:0]   security_length;
  logic [5:0]   next_mesh_offset;
  logic [1:0]   next_extension;
  logic [18:0]  next_llc_match;
  logic [6:0]   next_head_length;
  logic         next_ends_in_head;

  assign head = {window_data[0], window_data[1], window_data[2], window_data[3], window_data[4]};
  assign to_ds_bit = head[8];
  assign from_ds_bit = head[9];
  assign has_a4 = to_ds_bit & from_ds_bit;
  assign has_qos = head[7];
  assign has_ht = has_qos & head[15];

  always_comb begin
    case ({has_a4, has_qos, has_ht})
      3'b010: ext_iv = head[8*29 + 5];
      3'b011: ext_iv = head[8*33 + 5];
      3'b100: ext_iv = head[8*33 + 5];
      3'b101: ext_iv = head[8*33 + 5];
      3'b110: ext_iv = head[8*35 + 5];
      3'b111: ext_iv = head[8*39 + 5];
      default: ext_iv = head[8*27 + 5];
    endcase
  end

  assign security_offset = 6'd24 + (has_a4 ? 6'd6 : 6'd0) + (has_qos ? 6'd2 : 6'd0) + (has_ht ? 6'd4 : 6'd0);
  assign security_length = ~head[14] ? 6'd0 : ext_iv ? 6'd8 : 6'd4;
  assign next_mesh_offset = security_offset + security_length;

  always_comb begin
    next_extension = 2'd0;
    for (int k = 0; k < 8; k++) begin
      if (next_mesh_offset == 6'(mesh_position(k))) begin
        next_extension = head[8*mesh_position(k) +: 2];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 19; k++) begin
      next_llc_match[k] = head[8*llc_position(k) +: 40] == 40'h00_00_03_aa_aa
                        & (head[8*(llc_position(k)+5) +: 8] == 8'h00 | head[8*(llc_position(k)+5) +: 8] == 8'hf8);
    end
  end

  // the window holds the whole frame when it ends within 80 bytes
  always_comb begin
    next_ends_in_head = 1'b1;
    if (window_last[4]) begin
      next_head_length = 7'(window_length[4]);
    end
    else if (window_last[3]) begin
      next_head_length = 7'd16 + 7'(window_length[3]);
    end
    else if (window_last[2]) begin
      next_head_length = 7'd32 + 7'(window_length[2]);
    end
    else if (window_last[1]) begin
      next_head_length = 7'd48 + 7'(window_length[1]);
    end
    else if (entry_valid & window_last[0]) begin
      next_head_length = 7'd64 + 7'(window_length[0]);
    end
    else begin
      next_head_length = 7'd80;
      next_ends_in_head = 1'b0;
    end
  end

  logic        first_valid;
  logic        is_data;
  logic        to_ds;
  logic        from_ds;
  logic        mesh_present;
  logic [1:0]  extension;
  logic [5:0]  mesh_offset;
  logic [18:0] llc_match;
  logic [6:0]  head_length;
  logic        ends_in_head;
  logic        differs;
  logic        tag_enable;
  logic [15:0] first_tci;
  logic [15:0] first_user;
  logic        first_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end
    else if (advance) begin
      first_valid <= head_release;
    end
  end

  hte_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (head_release),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (first_clock)
  );

  always_ff @(posedge first_clock) begin
    is_data <= head[3:0] == 4'b1000 & ~head[6];
    to_ds <= to_ds_bit;
    from_ds <= from_ds_bit;
    mesh_present <= has_qos & (has_a4 ? head[8*31] : head[8*25]);
    extension <= next_extension;
    mesh_offset <= next_mesh_offset;
    llc_match <= next_llc_match;
    head_length <= next_head_length;
    ends_in_head <= next_ends_in_head;
    differs <= head[80 +: 48] != queue_head[47:0];
    tag_enable <= queue_head[64];
    first_tci <= queue_head[63:48];
    first_user <= release_user;
  end

  // second stage, with the window one beat further on
  logic [639:0] late_head;
  logic [5:0]   mesh_length;
  logic [5:0]   llc_offset;
  logic [6:0]   header_length;
  logic [18:0]  llc_hit;
  logic [15:0]  next_ethertype;
  logic [7:0]   next_version_ihl;
  logic         extension_ok;
  logic         next_runt;
  logic         next_translated;

  assign late_head = {window_data[1], window_data[2], window_data[3], window_data[4], exit_data};
  assign mesh_length = ~mesh_present ? 6'd0 : extension == 2'd1 ? 6'd12 : extension == 2'd2 ? 6'd18 : 6'd6;
  assign llc_offset = mesh_offset + mesh_length;
  assign header_length = 7'(llc_offset) + 7'd8;

  always_comb begin
    next_ethertype = 16'd0;
    next_version_ihl = 8'd0;
    for (int k = 0; k < 19; k++) begin
      llc_hit[k] = llc_offset == 6'(llc_position(k));
      next_ethertype = next_ethertype | {16{llc_hit[k]}} & late_head[8*(llc_position(k)+6) +: 16];
      next_version_ihl = next_version_ihl | {8{llc_hit[k]}} & late_head[8*(llc_position(k)+8) +: 8];
    end
  end

  assign extension_ok = ~mesh_present
                      | extension == 2'd0
                      | extension == 2'd1 & ~to_ds & from_ds
                      | extension == 2'd2 & to_ds & from_ds;
  assign next_runt = ends_in_head & head_length < header_length;
  assign next_translated = is_data & extension_ok & |(llc_hit & llc_match) & ~next_runt;

  logic parse_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_valid <= 1'b0;
    end
    else if (advance) begin
      parse_valid <= first_valid;
    end
  end

  hte_clock_gate u_parse_gate (
    .clk       (clk),
    .enable    (advance & first_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (parse_clock)
  );

  always_ff @(posedge parse_clock) begin
    translated <= next_translated;
    tag_added <= next_translated & tag_enable;
    ipv4 <= next_translated & next_ethertype == 16'h0008;
    runt <= next_runt;
    mismatch <= next_translated & differs;
    shift <= next_translated ? 6'(header_length - (tag_enable ? 7'd18 : 7'd14)) : 6'd0;
    version_ihl <= next_version_ihl;
    ethertype <= next_ethertype;
    da_select[0] <= ~to_ds;
    da_select[1] <= to_ds & ~(from_ds & mesh_present & extension == 2'd2);
    da_select[2] <= to_ds & from_ds & mesh_present & extension == 2'd2;
    sa_select[0] <= ~from_ds;
    sa_select[1] <= ~to_ds & from_ds & ~(mesh_present & extension == 2'd1);
    sa_select[2] <= to_ds & from_ds & ~(mesh_present & extension == 2'd2);
    sa_select[3] <= ~to_ds & from_ds & mesh_present & extension == 2'd1;
    sa_select[4] <= to_ds & from_ds & mesh_present & extension == 2'd2;
    for (int k = 0; k < 8; k++) begin
      mesh_select[k] <= mesh_offset == 6'(mesh_position(k));
    end
    tci <= first_tci;
    station <= first_user[7:0];
    flags <= first_user[15:8];
  end

endmodule

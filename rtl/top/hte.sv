module hte (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [127:0] wlan0_tdata,
  input  logic [15:0]  wlan0_tkeep,
  input  logic [15:0]  wlan0_tuser,
  input  logic         wlan0_tlast,
  input  logic         wlan0_tvalid,
  output logic         wlan0_tready,

  input  logic [127:0] wlan1_tdata,
  input  logic [15:0]  wlan1_tkeep,
  input  logic [15:0]  wlan1_tuser,
  input  logic         wlan1_tlast,
  input  logic         wlan1_tvalid,
  output logic         wlan1_tready,

  input  logic [127:0] wlan2_tdata,
  input  logic [15:0]  wlan2_tkeep,
  input  logic [15:0]  wlan2_tuser,
  input  logic         wlan2_tlast,
  input  logic         wlan2_tvalid,
  output logic         wlan2_tready,

  input  logic [127:0] wlan3_tdata,
  input  logic [15:0]  wlan3_tkeep,
  input  logic [15:0]  wlan3_tuser,
  input  logic         wlan3_tlast,
  input  logic         wlan3_tvalid,
  output logic         wlan3_tready,

  input  logic [127:0] wlan4_tdata,
  input  logic [15:0]  wlan4_tkeep,
  input  logic [15:0]  wlan4_tuser,
  input  logic         wlan4_tlast,
  input  logic         wlan4_tvalid,
  output logic         wlan4_tready,

  input  logic [127:0] wlan5_tdata,
  input  logic [15:0]  wlan5_tkeep,
  input  logic [15:0]  wlan5_tuser,
  input  logic         wlan5_tlast,
  input  logic         wlan5_tvalid,
  output logic         wlan5_tready,

  input  logic [127:0] wlan6_tdata,
  input  logic [15:0]  wlan6_tkeep,
  input  logic [15:0]  wlan6_tuser,
  input  logic         wlan6_tlast,
  input  logic         wlan6_tvalid,
  output logic         wlan6_tready,

  input  logic [127:0] wlan7_tdata,
  input  logic [15:0]  wlan7_tkeep,
  input  logic [15:0]  wlan7_tuser,
  input  logic         wlan7_tlast,
  input  logic         wlan7_tvalid,
  output logic         wlan7_tready,

  output logic [127:0] eth0_tdata,
  output logic [15:0]  eth0_tkeep,
  output logic [39:0]  eth0_tuser,
  output logic         eth0_tlast,
  output logic         eth0_tvalid,
  input  logic         eth0_tready,

  output logic [127:0] eth1_tdata,
  output logic [15:0]  eth1_tkeep,
  output logic [39:0]  eth1_tuser,
  output logic         eth1_tlast,
  output logic         eth1_tvalid,
  input  logic         eth1_tready,

  output logic [127:0] eth2_tdata,
  output logic [15:0]  eth2_tkeep,
  output logic [39:0]  eth2_tuser,
  output logic         eth2_tlast,
  output logic         eth2_tvalid,
  input  logic         eth2_tready,

  output logic [127:0] eth3_tdata,
  output logic [15:0]  eth3_tkeep,
  output logic [39:0]  eth3_tuser,
  output logic         eth3_tlast,
  output logic         eth3_tvalid,
  input  logic         eth3_tready,

  output logic [127:0] eth4_tdata,
  output logic [15:0]  eth4_tkeep,
  output logic [39:0]  eth4_tuser,
  output logic         eth4_tlast,
  output logic         eth4_tvalid,
  input  logic         eth4_tready,

  output logic [127:0] eth5_tdata,
  output logic [15:0]  eth5_tkeep,
  output logic [39:0]  eth5_tuser,
  output logic         eth5_tlast,
  output logic         eth5_tvalid,
  input  logic         eth5_tready,

  output logic [127:0] eth6_tdata,
  output logic [15:0]  eth6_tkeep,
  output logic [39:0]  eth6_tuser,
  output logic         eth6_tlast,
  output logic         eth6_tvalid,
  input  logic         eth6_tready,

  output logic [127:0] eth7_tdata,
  output logic [15:0]  eth7_tkeep,
  output logic [39:0]  eth7_tuser,
  output logic         eth7_tlast,
  output logic         eth7_tvalid,
  input  logic         eth7_tready,

  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [13:0]  csr_addr,
  input  logic [63:0]  csr_wdata,
  output logic         csr_ack,
  output logic         csr_err,
  output logic [63:0]  csr_rdata,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]  scan_out
);

  localparam int LANES = 8;
  localparam int PORTS = 8;

  // resets
  logic rst;
  logic reg_rst;

  hte_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  hte_reset_sync u_reg_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (reg_rst)
  );

  // top chains are stitched by the flow
  assign scan_out[3:0] = '0;

  // lanes out of reset and cleared
  logic [LANES-1:0] lane_ready;
  logic             engine_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_ready <= 1'b0;
    end
    else begin
      engine_ready <= &lane_ready;
    end
  end

  // input ports
  logic [PORTS-1:0][127:0] wlan_data;
  logic [PORTS-1:0][15:0]  wlan_keep;
  logic [PORTS-1:0][15:0]  wlan_user;
  logic [PORTS-1:0]        wlan_last;
  logic [PORTS-1:0]        wlan_valid;
  logic [PORTS-1:0]        wlan_ready;

  assign wlan_data[0] = wlan0_tdata;
  assign wlan_data[1] = wlan1_tdata;
  assign wlan_data[2] = wlan2_tdata;
  assign wlan_data[3] = wlan3_tdata;
  assign wlan_data[4] = wlan4_tdata;
  assign wlan_data[5] = wlan5_tdata;
  assign wlan_data[6] = wlan6_tdata;
  assign wlan_data[7] = wlan7_tdata;

  assign wlan_keep[0] = wlan0_tkeep;
  assign wlan_keep[1] = wlan1_tkeep;
  assign wlan_keep[2] = wlan2_tkeep;
  assign wlan_keep[3] = wlan3_tkeep;
  assign wlan_keep[4] = wlan4_tkeep;
  assign wlan_keep[5] = wlan5_tkeep;
  assign wlan_keep[6] = wlan6_tkeep;
  assign wlan_keep[7] = wlan7_tkeep;

  assign wlan_user[0] = wlan0_tuser;
  assign wlan_user[1] = wlan1_tuser;
  assign wlan_user[2] = wlan2_tuser;
  assign wlan_user[3] = wlan3_tuser;
  assign wlan_user[4] = wlan4_tuser;
  assign wlan_user[5] = wlan5_tuser;
  assign wlan_user[6] = wlan6_tuser;
  assign wlan_user[7] = wlan7_tuser;

  assign wlan_last[0] = wlan0_tlast;
  assign wlan_last[1] = wlan1_tlast;
  assign wlan_last[2] = wlan2_tlast;
  assign wlan_last[3] = wlan3_tlast;
  assign wlan_last[4] = wlan4_tlast;
  assign wlan_last[5] = wlan5_tlast;
  assign wlan_last[6] = wlan6_tlast;
  assign wlan_last[7] = wlan7_tlast;

  assign wlan_valid[0] = wlan0_tvalid;
  assign wlan_valid[1] = wlan1_tvalid;
  assign wlan_valid[2] = wlan2_tvalid;
  assign wlan_valid[3] = wlan3_tvalid;
  assign wlan_valid[4] = wlan4_tvalid;
  assign wlan_valid[5] = wlan5_tvalid;
  assign wlan_valid[6] = wlan6_tvalid;
  assign wlan_valid[7] = wlan7_tvalid;

  assign wlan0_tready = wlan_ready[0];
  assign wlan1_tready = wlan_ready[1];
  assign wlan2_tready = wlan_ready[2];
  assign wlan3_tready = wlan_ready[3];
  assign wlan4_tready = wlan_ready[4];
  assign wlan5_tready = wlan_ready[5];
  assign wlan6_tready = wlan_ready[6];
  assign wlan7_tready = wlan_ready[7];

  logic [PORTS-1:0][15:0]  lookup_row;
  logic [PORTS-1:0][15:0]  lookup_column;
  logic [PORTS-1:0][2:0]   lookup_lane;
  logic [PORTS-1:0]        take;
  logic [PORTS-1:0]        head_valid;
  logic [PORTS-1:0]        head_last;
  logic [PORTS-1:0]        head_end;
  logic [PORTS-1:0][7:0]   head_start;
  logic [PORTS-1:0][7:0]   next_start;
  logic [PORTS-1:0][127:0] head_data;
  logic [PORTS-1:0][15:0]  head_keep;
  logic [PORTS-1:0][15:0]  head_user;

  for (genvar p = 0; p < PORTS; p++) begin : port
    hte_ingress u_ingress (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .engine_ready   (engine_ready),
      .tdata          (wlan_data[p]),
      .tkeep          (wlan_keep[p]),
      .tuser          (wlan_user[p]),
      .tlast          (wlan_last[p]),
      .tvalid         (wlan_valid[p]),
      .tready         (wlan_ready[p]),
      .lookup_row     (lookup_row[p]),
      .lookup_column  (lookup_column[p]),
      .lookup_lane    (lookup_lane[p]),
      .take           (take[p]),
      .head_valid     (head_valid[p]),
      .head_last      (head_last[p]),
      .head_end       (head_end[p]),
      .head_start     (head_start[p]),
      .next_start     (next_start[p]),
      .head_data      (head_data[p]),
      .head_keep      (head_keep[p]),
      .head_user      (head_user[p])
    );
  end

  // station-to-lane table
  logic       table_write;
  logic [7:0] table_station;
  logic [2:0] table_lane;
  logic [2:0] table_read_lane;

  hte_station_table #(
    .LANES (LANES),
    .PORTS (PORTS)
  ) u_station_table (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .port_row         (lookup_row),
    .port_column      (lookup_column),
    .port_lane        (lookup_lane),
    .register_station (table_station),
    .register_lane    (table_read_lane),
    .write            (table_write),
    .write_station    (table_station),
    .write_lane       (table_lane)
  );

  // allocator, hub and transit of each lane
  logic [LANES-1:0][PORTS-1:0] select;
  logic [LANES-1:0]            lane_credit;
  logic [LANES-1:0]            lane_valid;
  logic [LANES-1:0][127:0]     lane_data;
  logic [LANES-1:0][15:0]      lane_keep;
  logic [LANES-1:0][15:0]      lane_user;
  logic [LANES-1:0]            lane_last;

  for (genvar l = 0; l < LANES; l++) begin : steer
    logic [PORTS-1:0] head_here;
    logic [PORTS-1:0] next_here;

    for (genvar p = 0; p < PORTS; p++) begin : port
      assign head_here[p] = head_start[p][l];
      assign next_here[p] = next_start[p][l];
    end

    hte_allocator u_allocator (
      .clk        (clk),
      .rst        (rst),
      .head_valid (head_valid),
      .head_end   (head_end),
      .head_here  (head_here),
      .next_here  (next_here),
      .take       (take),
      .credit     (lane_credit[l]),
      .select     (select[l])
    );

    hte_hub u_hub (
      .clk        (clk),
      .rst        (rst),
      .select     (select[l]),
      .port_valid (head_valid),
      .port_last  (head_last),
      .port_data  (head_data),
      .port_keep  (head_keep),
      .port_user  (head_user),
      .lane_valid (lane_valid[l]),
      .lane_data  (lane_data[l]),
      .lane_keep  (lane_keep[l]),
      .lane_user  (lane_user[l]),
      .lane_last  (lane_last[l])
    );
  end

  always_comb begin
    take = '0;
    for (int l = 0; l < LANES; l++) begin
      take = take | select[l];
    end
  end

  // register bridge
  logic        request;
  logic        request_write;
  logic [13:0] request_address;
  logic [63:0] request_data;
  logic        core_busy;
  logic        core_done;
  logic        response_error;
  logic [63:0] response_data;

  hte_bridge_front u_bridge_front (
    .reg_clk         (reg_clk),
    .rst             (reg_rst),
    .scan_en         (scan_en),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_err         (csr_err),
    .csr_rdata       (csr_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .core_busy       (core_busy),
    .core_done       (core_done),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  logic [LANES-1:0]       lane_request;
  logic                   lane_write;
  logic [9:0]             lane_address;
  logic [63:0]            lane_write_data;
  logic [LANES-1:0]       lane_ack;
  logic [LANES-1:0][63:0] lane_read_data;

  hte_bridge_core #(
    .LANES (LANES)
  ) u_bridge_core (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .engine_ready    (engine_ready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .busy            (core_busy),
    .done            (core_done),
    .response_error  (response_error),
    .response_data   (response_data),
    .table_write     (table_write),
    .table_station   (table_station),
    .table_lane      (table_lane),
    .table_read_lane (table_read_lane),
    .lane_request    (lane_request),
    .lane_write      (lane_write),
    .lane_address    (lane_address),
    .lane_data       (lane_write_data),
    .lane_ack        (lane_ack),
    .lane_read_data  (lane_read_data)
  );

  // Register bus stages, one above each lane, so that the bridge's command
  // and a lane's response each take a cycle to cross the band.
  logic [LANES-1:0]        stage_request;
  logic [LANES-1:0]        stage_write;
  logic [LANES-1:0][9:0]   stage_address;
  logic [LANES-1:0][63:0]  stage_write_data;
  logic [LANES-1:0]        stage_ack;
  logic [LANES-1:0][63:0]  stage_read_data;

  for (genvar l = 0; l < LANES; l++) begin : register_bus
    hte_register_stage u_stage (
      .clk             (clk),
      .rst             (rst),
      .request         (lane_request[l]),
      .write           (lane_write),
      .address         (lane_address),
      .write_data      (lane_write_data),
      .ack             (lane_ack[l]),
      .read_data       (lane_read_data[l]),
      .lane_request    (stage_request[l]),
      .lane_write      (stage_write[l]),
      .lane_address    (stage_address[l]),
      .lane_write_data (stage_write_data[l]),
      .lane_ack        (stage_ack[l]),
      .lane_read_data  (stage_read_data[l])
    );
  end

  // The bridge's command words reach the register stages over two cycles, a
  // multicycle path in the functional constraints. The bridge loads them two
  // cycles before a lane's request leaves it (SETTLE, DECODE), and a lane
  // takes them from its stage only with that request a cycle later, so at an
  // edge at which a request leaves, the words are those of the two cycles
  // before. Simulation checks it here; synthesis drops the check, and with
  // it the history registers, which drive nothing.
  logic [74:0] command_words;
  logic [74:0] command_words_1;
  logic [74:0] command_words_2;

  assign command_words = {lane_write, lane_address, lane_write_data};

  always_ff @(posedge clk) begin
    command_words_1 <= command_words;
    command_words_2 <= command_words_1;
  end

  // The check waits for the first reset, since a simulation may start from
  // any state. Synthesis drops the flag with the check.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  command_words_settled: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(|lane_request) || (command_words == command_words_1 && command_words_1 == command_words_2));

  // lanes
  hte_lane u_lane0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .in_valid   (lane_valid[0]),
    .in_data    (lane_data[0]),
    .in_keep    (lane_keep[0]),
    .in_user    (lane_user[0]),
    .in_last    (lane_last[0]),
    .credit     (lane_credit[0]),
    .ready      (lane_ready[0]),
    .reg_req    (stage_request[0]),
    .reg_we     (stage_write[0]),
    .reg_addr   (stage_address[0]),
    .reg_wdata  (stage_write_data[0]),
    .reg_ack    (stage_ack[0]),
    .reg_rdata  (stage_read_data[0]),
    .eth_tdata  (eth0_tdata),
    .eth_tkeep  (eth0_tkeep),
    .eth_tuser  (eth0_tuser),
    .eth_tlast  (eth0_tlast),
    .eth_tvalid (eth0_tvalid),
    .eth_tready (eth0_tready)
  );

  hte_lane u_lane1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .in_valid   (lane_valid[1]),
    .in_data    (lane_data[1]),
    .in_keep    (lane_keep[1]),
    .in_user    (lane_user[1]),
    .in_last    (lane_last[1]),
    .credit     (lane_credit[1]),
    .ready      (lane_ready[1]),
    .reg_req    (stage_request[1]),
    .reg_we     (stage_write[1]),
    .reg_addr   (stage_address[1]),
    .reg_wdata  (stage_write_data[1]),
    .reg_ack    (stage_ack[1]),
    .reg_rdata  (stage_read_data[1]),
    .eth_tdata  (eth1_tdata),
    .eth_tkeep  (eth1_tkeep),
    .eth_tuser  (eth1_tuser),
    .eth_tlast  (eth1_tlast),
    .eth_tvalid (eth1_tvalid),
    .eth_tready (eth1_tready)
  );

  hte_lane u_lane2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .in_valid   (lane_valid[2]),
    .in_data    (lane_data[2]),
    .in_keep    (lane_keep[2]),
    .in_user    (lane_user[2]),
    .in_last    (lane_last[2]),
    .credit     (lane_credit[2]),
    .ready      (lane_ready[2]),
    .reg_req    (stage_request[2]),
    .reg_we     (stage_write[2]),
    .reg_addr   (stage_address[2]),
    .reg_wdata  (stage_write_data[2]),
    .reg_ack    (stage_ack[2]),
    .reg_rdata  (stage_read_data[2]),
    .eth_tdata  (eth2_tdata),
    .eth_tkeep  (eth2_tkeep),
    .eth_tuser  (eth2_tuser),
    .eth_tlast  (eth2_tlast),
    .eth_tvalid (eth2_tvalid),
    .eth_tready (eth2_tready)
  );

  hte_lane u_lane3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .in_valid   (lane_valid[3]),
    .in_data    (lane_data[3]),
    .in_keep    (lane_keep[3]),
    .in_user    (lane_user[3]),
    .in_last    (lane_last[3]),
    .credit     (lane_credit[3]),
    .ready      (lane_ready[3]),
    .reg_req    (stage_request[3]),
    .reg_we     (stage_write[3]),
    .reg_addr   (stage_address[3]),
    .reg_wdata  (stage_write_data[3]),
    .reg_ack    (stage_ack[3]),
    .reg_rdata  (stage_read_data[3]),
    .eth_tdata  (eth3_tdata),
    .eth_tkeep  (eth3_tkeep),
    .eth_tuser  (eth3_tuser),
    .eth_tlast  (eth3_tlast),
    .eth_tvalid (eth3_tvalid),
    .eth_tready (eth3_tready)
  );

  hte_lane u_lane4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20]),
    .in_valid   (lane_valid[4]),
    .in_data    (lane_data[4]),
    .in_keep    (lane_keep[4]),
    .in_user    (lane_user[4]),
    .in_last    (lane_last[4]),
    .credit     (lane_credit[4]),
    .ready      (lane_ready[4]),
    .reg_req    (stage_request[4]),
    .reg_we     (stage_write[4]),
    .reg_addr   (stage_address[4]),
    .reg_wdata  (stage_write_data[4]),
    .reg_ack    (stage_ack[4]),
    .reg_rdata  (stage_read_data[4]),
    .eth_tdata  (eth4_tdata),
    .eth_tkeep  (eth4_tkeep),
    .eth_tuser  (eth4_tuser),
    .eth_tlast  (eth4_tlast),
    .eth_tvalid (eth4_tvalid),
    .eth_tready (eth4_tready)
  );

  hte_lane u_lane5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24]),
    .in_valid   (lane_valid[5]),
    .in_data    (lane_data[5]),
    .in_keep    (lane_keep[5]),
    .in_user    (lane_user[5]),
    .in_last    (lane_last[5]),
    .credit     (lane_credit[5]),
    .ready      (lane_ready[5]),
    .reg_req    (stage_request[5]),
    .reg_we     (stage_write[5]),
    .reg_addr   (stage_address[5]),
    .reg_wdata  (stage_write_data[5]),
    .reg_ack    (stage_ack[5]),
    .reg_rdata  (stage_read_data[5]),
    .eth_tdata  (eth5_tdata),
    .eth_tkeep  (eth5_tkeep),
    .eth_tuser  (eth5_tuser),
    .eth_tlast  (eth5_tlast),
    .eth_tvalid (eth5_tvalid),
    .eth_tready (eth5_tready)
  );

  hte_lane u_lane6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28]),
    .in_valid   (lane_valid[6]),
    .in_data    (lane_data[6]),
    .in_keep    (lane_keep[6]),
    .in_user    (lane_user[6]),
    .in_last    (lane_last[6]),
    .credit     (lane_credit[6]),
    .ready      (lane_ready[6]),
    .reg_req    (stage_request[6]),
    .reg_we     (stage_write[6]),
    .reg_addr   (stage_address[6]),
    .reg_wdata  (stage_write_data[6]),
    .reg_ack    (stage_ack[6]),
    .reg_rdata  (stage_read_data[6]),
    .eth_tdata  (eth6_tdata),
    .eth_tkeep  (eth6_tkeep),
    .eth_tuser  (eth6_tuser),
    .eth_tlast  (eth6_tlast),
    .eth_tvalid (eth6_tvalid),
    .eth_tready (eth6_tready)
  );

  hte_lane u_lane7 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[35:32]),
    .scan_out   (scan_out[35:32]),
    .in_valid   (lane_valid[7]),
    .in_data    (lane_data[7]),
    .in_keep    (lane_keep[7]),
    .in_user    (lane_user[7]),
    .in_last    (lane_last[7]),
    .credit     (lane_credit[7]),
    .ready      (lane_ready[7]),
    .reg_req    (stage_request[7]),
    .reg_we     (stage_write[7]),
    .reg_addr   (stage_address[7]),
    .reg_wdata  (stage_write_data[7]),
    .reg_ack    (stage_ack[7]),
    .reg_rdata  (stage_read_data[7]),
    .eth_tdata  (eth7_tdata),
    .eth_tkeep  (eth7_tkeep),
    .eth_tuser  (eth7_tuser),
    .eth_tlast  (eth7_tlast),
    .eth_tvalid (eth7_tvalid),
    .eth_tready (eth7_tready)
  );

endmodule

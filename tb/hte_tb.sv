module hte_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int LANES = 8;
  localparam int STATIONS = 256;
  localparam int VARIANTS = 4;
  localparam int CANDIDATES = PORTS * VARIANTS;

  localparam int MAX_IN_BEATS = 32768;
  localparam int MAX_TEMPLATES = 8192;
  localparam int MAX_EXPECT_BEATS = 32768;
  localparam int MAX_EXPECT_FRAMES = 8192;
  localparam int MAX_ITEMS = 16384;
  localparam int MAX_OPS = 1024;

  localparam real REG_HALF = 2.0;
  localparam real REG_START = 1.37;
  localparam real NEVER = 1.0e30;

  // tready may first be seen high at these edges after the reset ends
  localparam int CLEAR_FIRST = 257;
  localparam int CLEAR_LAST = 261;
  localparam int LATENCY_LIMIT = 18;
  localparam int START_SPACING = 8;
  // frames may leave closer than START_SPACING when the output was stalled
  // while they were in the lane, so the spacing is judged only after
  // eth_tready has been high for longer than any frame stays in the lane
  localparam int STEADY_READY = 32;
  localparam real LANE_RATE_GOAL = 149.5;

  // response of an access in flight when rst_n starts may still be on its
  // way back through the synchroniser
  localparam real RESET_MARGIN = 6 * 2 * REG_HALF;

  // script operations, as written by model/cases.py
  localparam int OP_END = 0;
  localparam int OP_CSR = 1;
  localparam int OP_CSR_WAIT = 2;
  localparam int OP_WAIT = 3;
  localparam int OP_WAIT_PS = 4;
  localparam int OP_RELEASE = 5;
  localparam int OP_DRAIN = 6;
  localparam int OP_RESET = 7;
  localparam int OP_WAIT_RESET_END = 8;
  localparam int OP_REG_RESET = 9;
  localparam int OP_WAIT_REG_RESET_END = 10;
  localparam int OP_ETH_READY = 11;
  localparam int OP_INPUT_GAP = 12;
  localparam int OP_CHECK_VALID = 13;
  localparam int OP_MEASURE = 14;
  localparam int OP_LATENCY = 15;
  localparam int OP_WAIT_READY = 16;
  localparam int OP_CHECK_READY = 17;
  localparam int OP_STEADY = 18;
  localparam int OP_LIMIT = 19;
  localparam int OP_READ_COUNTERS = 20;

  localparam int CHECK_EXACT = 0;
  localparam int CHECK_ERR = 1;
  localparam int CHECK_EITHER = 2;
  localparam int CHECK_COUNTER = 3;
  localparam int CHECK_NONE = 4;
  localparam int CHECK_RESET = 5;

  localparam int ITEM_END = 0;
  localparam int ITEM_FRAME = 1;
  localparam int ITEM_BARRIER = 2;

  localparam int NO_TAG = 'hFFFF;

  // ports

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [127:0] wlan_tdata [PORTS];
  logic [15:0] wlan_tkeep [PORTS];
  logic [15:0] wlan_tuser [PORTS];
  logic wlan_tlast [PORTS];
  logic wlan_tvalid [PORTS];
  logic wlan_tready [PORTS];

  logic [127:0] eth_tdata [LANES];
  logic [15:0] eth_tkeep [LANES];
  logic [39:0] eth_tuser [LANES];
  logic eth_tlast [LANES];
  logic eth_tvalid [LANES];
  logic eth_tready [LANES];

  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [13:0] csr_addr = '0;
  logic [63:0] csr_wdata = '0;
  logic csr_ack;
  logic csr_err;
  logic [63:0] csr_rdata;

  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  hte dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .wlan0_tdata  (wlan_tdata[0]),
    .wlan0_tkeep  (wlan_tkeep[0]),
    .wlan0_tuser  (wlan_tuser[0]),
    .wlan0_tlast  (wlan_tlast[0]),
    .wlan0_tvalid (wlan_tvalid[0]),
    .wlan0_tready (wlan_tready[0]),
    .wlan1_tdata  (wlan_tdata[1]),
    .wlan1_tkeep  (wlan_tkeep[1]),
    .wlan1_tuser  (wlan_tuser[1]),
    .wlan1_tlast  (wlan_tlast[1]),
    .wlan1_tvalid (wlan_tvalid[1]),
    .wlan1_tready (wlan_tready[1]),
    .wlan2_tdata  (wlan_tdata[2]),
    .wlan2_tkeep  (wlan_tkeep[2]),
    .wlan2_tuser  (wlan_tuser[2]),
    .wlan2_tlast  (wlan_tlast[2]),
    .wlan2_tvalid (wlan_tvalid[2]),
    .wlan2_tready (wlan_tready[2]),
    .wlan3_tdata  (wlan_tdata[3]),
    .wlan3_tkeep  (wlan_tkeep[3]),
    .wlan3_tuser  (wlan_tuser[3]),
    .wlan3_tlast  (wlan_tlast[3]),
    .wlan3_tvalid (wlan_tvalid[3]),
    .wlan3_tready (wlan_tready[3]),
    .wlan4_tdata  (wlan_tdata[4]),
    .wlan4_tkeep  (wlan_tkeep[4]),
    .wlan4_tuser  (wlan_tuser[4]),
    .wlan4_tlast  (wlan_tlast[4]),
    .wlan4_tvalid (wlan_tvalid[4]),
    .wlan4_tready (wlan_tready[4]),
    .wlan5_tdata  (wlan_tdata[5]),
    .wlan5_tkeep  (wlan_tkeep[5]),
    .wlan5_tuser  (wlan_tuser[5]),
    .wlan5_tlast  (wlan_tlast[5]),
    .wlan5_tvalid (wlan_tvalid[5]),
    .wlan5_tready (wlan_tready[5]),
    .wlan6_tdata  (wlan_tdata[6]),
    .wlan6_tkeep  (wlan_tkeep[6]),
    .wlan6_tuser  (wlan_tuser[6]),
    .wlan6_tlast  (wlan_tlast[6]),
    .wlan6_tvalid (wlan_tvalid[6]),
    .wlan6_tready (wlan_tready[6]),
    .wlan7_tdata  (wlan_tdata[7]),
    .wlan7_tkeep  (wlan_tkeep[7]),
    .wlan7_tuser  (wlan_tuser[7]),
    .wlan7_tlast  (wlan_tlast[7]),
    .wlan7_tvalid (wlan_tvalid[7]),
    .wlan7_tready (wlan_tready[7]),
    .eth0_tdata   (eth_tdata[0]),
    .eth0_tkeep   (eth_tkeep[0]),
    .eth0_tuser   (eth_tuser[0]),
    .eth0_tlast   (eth_tlast[0]),
    .eth0_tvalid  (eth_tvalid[0]),
    .eth0_tready  (eth_tready[0]),
    .eth1_tdata   (eth_tdata[1]),
    .eth1_tkeep   (eth_tkeep[1]),
    .eth1_tuser   (eth_tuser[1]),
    .eth1_tlast   (eth_tlast[1]),
    .eth1_tvalid  (eth_tvalid[1]),
    .eth1_tready  (eth_tready[1]),
    .eth2_tdata   (eth_tdata[2]),
    .eth2_tkeep   (eth_tkeep[2]),
    .eth2_tuser   (eth_tuser[2]),
    .eth2_tlast   (eth_tlast[2]),
    .eth2_tvalid  (eth_tvalid[2]),
    .eth2_tready  (eth_tready[2]),
    .eth3_tdata   (eth_tdata[3]),
    .eth3_tkeep   (eth_tkeep[3]),
    .eth3_tuser   (eth_tuser[3]),
    .eth3_tlast   (eth_tlast[3]),
    .eth3_tvalid  (eth_tvalid[3]),
    .eth3_tready  (eth_tready[3]),
    .eth4_tdata   (eth_tdata[4]),
    .eth4_tkeep   (eth_tkeep[4]),
    .eth4_tuser   (eth_tuser[4]),
    .eth4_tlast   (eth_tlast[4]),
    .eth4_tvalid  (eth_tvalid[4]),
    .eth4_tready  (eth_tready[4]),
    .eth5_tdata   (eth_tdata[5]),
    .eth5_tkeep   (eth_tkeep[5]),
    .eth5_tuser   (eth_tuser[5]),
    .eth5_tlast   (eth_tlast[5]),
    .eth5_tvalid  (eth_tvalid[5]),
    .eth5_tready  (eth_tready[5]),
    .eth6_tdata   (eth_tdata[6]),
    .eth6_tkeep   (eth_tkeep[6]),
    .eth6_tuser   (eth_tuser[6]),
    .eth6_tlast   (eth_tlast[6]),
    .eth6_tvalid  (eth_tvalid[6]),
    .eth6_tready  (eth_tready[6]),
    .eth7_tdata   (eth_tdata[7]),
    .eth7_tkeep   (eth_tkeep[7]),
    .eth7_tuser   (eth_tuser[7]),
    .eth7_tlast   (eth_tlast[7]),
    .eth7_tvalid  (eth_tvalid[7]),
    .eth7_tready  (eth_tready[7]),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_err      (csr_err),
    .csr_rdata    (csr_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // cases

  logic [163:0] in_beats [MAX_IN_BEATS];
  logic [31:0] templates [MAX_TEMPLATES];
  logic [187:0] expect_beats [MAX_EXPECT_BEATS];
  logic [223:0] expect_frames [MAX_EXPECT_FRAMES];
  logic [87:0] items [MAX_ITEMS];
  logic [263:0] script [MAX_OPS];
  logic [31:0] sizes [6];

  string test;
  real period_ns = 0.833;
  longint period_ps;

  class frame_record;
    int expect_id;
    int port;
    int lane;
    int station;
    int length;
    real t_accept;
    longint accept_cycle;
    real t_in_last = NEVER;
    real t_first_out;
    longint first_out_cycle;
    real t_out_last;
    bit any_station;
  endclass

  typedef struct {
    int lane;
    int station;
    int tag;
    real t_req;
    real t_ack;
  } version_event_t;

  typedef struct {
    int lane;
    int station;
    int word;
    logic [63:0] value;
    real t_req;
    real t_ack;
    bit open;
  } counter_event_t;

  typedef struct {
    int op;
    int lane;
    int station;
    int word;
    logic [63:0] value;
    real t_req;
    real t_ack;
    bit exact;
    logic [63:0] expected;
  } counter_read_t;

  typedef struct {
    real t_start;
    real t_end;
    real t_done;
  } reset_window_t;

  typedef struct {
    int op;
    logic write;
    logic [13:0] address;
    logic [63:0] wdata;
    logic [63:0] expected;
    logic [63:0] alternate;
    int check;
    bit expect_err;
    bit exact;
    bit after_reset;
    bit decoy;
    int tag;
  } access_t;

  // frame state
  frame_record lane_queue [LANES][PORTS][$];
  frame_record done_log [$];
  frame_record port_current [PORTS];
  bit port_synced [PORTS] = '{default: 1'b0};
  bit port_in_frame [PORTS] = '{default: 1'b0};
  int lane_table [STATIONS] = '{default: 0};
  version_event_t version_events [$];
  counter_event_t counter_events [$];
  counter_read_t counter_reads [$];
  reset_window_t reset_windows [$];
  int epoch = 0;

  // output matching
  bit out_active [LANES] = '{default: 1'b0};
  int out_index [LANES] = '{default: 0};
  int candidate_port [LANES][CANDIDATES] = '{default: '{default: 0}};
  int candidate_variant [LANES][CANDIDATES] = '{default: '{default: 0}};
  int candidate_count [LANES] = '{default: 0};
  real out_first_time [LANES] = '{default: 0.0};
  longint out_first_cycle [LANES] = '{default: 0};
  bit out_stalled [LANES] = '{default: 1'b0};
  longint last_start_cycle [LANES] = '{default: -1};
  longint ready_low_cycle [LANES] = '{default: 0};
  logic [184:0] out_stalled_beat [LANES] = '{default: '0};

  // clk domain view of the reset synchroniser
  bit sync1 = 1'b0;
  bit sync2 = 1'b0;
  bit first_reset_cycle = 1'b0;
  bit checking = 1'b0;
  bit clearing = 1'b0;
  longint reset_end_cycle = 0;
  bit port_risen [PORTS] = '{default: 1'b0};
  int reset_starts = 0;
  int reset_ends = 0;
  longint cycle = 0;

  bit reg_sync1 = 1'b0;
  bit reg_sync2 = 1'b0;
  bit reg_checking = 1'b0;
  int reg_reset_ends = 0;

  // drivers
  int item_list [PORTS][$];
  int drive_pointer [PORTS] = '{default: 0};
  int drive_beat [PORTS] = '{default: 0};
  int drive_gap [PORTS] = '{default: 0};
  int drive_stall [PORTS] = '{default: 0};
  bit drive_started [PORTS] = '{default: 1'b0};
  bit accepted [PORTS] = '{default: 1'b0};
  int gap_percent [PORTS] = '{default: 0};
  int ready_mode [LANES] = '{default: 0};
  int ready_percent [LANES] = '{default: 0};
  logic [31:0] random_state [PORTS + LANES + 1] = '{default: '0};
  int released = 0;
  int release_at_reset_end = 0;

  // measurement
  bit steady_on [PORTS] = '{default: 1'b0};
  bit latency_on = 1'b0;
  int latency_max = 0;
  int latency_frames = 0;
  bit measure_on = 1'b0;
  int measure_kind = 0;
  int measure_window = 0;
  int measure_warmup = 0;
  int measure_count [LANES] = '{default: 0};
  bit window_running = 1'b0;
  longint window_start = 0;
  int window_frames = 0;
  real figure_rate = 0.0;
  int frames_in = 0;
  int frames_out = 0;

  // register agent
  access_t csr_queue [$];
  access_t current;
  int agent_state = 0;
  real t_req = 0.0;
  real t_ack_rise = NEVER;
  real t_ack = 0.0;
  int ack_wait = 0;
  logic captured_err = '0;
  logic [63:0] captured_rdata = '0;
  int version_index = 0;
  int counter_index = 0;
  int agent_epoch = 0;
  int accesses = 0;
  localparam int AGENT_IDLE = 0;
  localparam int AGENT_WAIT_ACK = 1;
  localparam int AGENT_DROP = 2;
  localparam int AGENT_WAIT_LOW = 3;
  localparam int AGENT_ABORT = 4;

  int limit_cycles = 0;
  int ops = 0;

  // reporting

  task automatic fail(input string message);
    $display("BENCH ERROR at %0.3f ns (cycle %0d, script op %0d): %s", $realtime, cycle, ops - 1, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string beat_text(logic [127:0] data, logic [15:0] keep, logic [39:0] user, logic last);
    return $sformatf("tdata %032h tkeep %04h tuser %010h tlast %0d", data, keep, user, last);
  endfunction

  function automatic string expect_text(int index);
    logic [187:0] e;
    e = expect_beats[index];
    return beat_text(e[127:0], e[143:128], e[183:144], e[184]);
  endfunction

  function automatic logic [31:0] next_random(int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  // expected frames

  function automatic int variant_count(int id);
    return int'(expect_frames[id][223:220]);
  endfunction

  function automatic int variant_tag(int id, int variant);
    return int'(expect_frames[id][191 - 48 * variant -: 16]);
  endfunction

  function automatic int variant_start(int id, int variant);
    return int'(expect_frames[id][175 - 48 * variant -: 20]);
  endfunction

  function automatic int variant_beats(int id, int variant);
    return int'(expect_frames[id][155 - 48 * variant -: 12]);
  endfunction

  // whole beats are compared: bytes past tkeep must be 0 as well
  function automatic bit beat_equal(int index, frame_record record, logic [127:0] data, logic [15:0] keep,
                                    logic [39:0] user, logic last);
    logic [187:0] e;
    e = expect_beats[index];
    if (record.any_station) begin
      e[151:144] = 8'(record.station);
    end
    return e[184] == last && e[183:144] == user && e[143:128] == keep && e[127:0] == data;
  endfunction

  // context a frame may use: from the last word-1 write acknowledged before
  // its first beat was taken to the last one requested before it left
  function automatic bit tag_allowed(int lane, int station, int tag, real t_accept, real t_first);
    int low;
    int high;
    int index;
    int tags [$];
    tags.push_back(0);
    low = 0;
    high = 0;
    foreach (version_events[i]) begin
      if (version_events[i].lane == lane && version_events[i].station == station) begin
        tags.push_back(version_events[i].tag);
        index = tags.size() - 1;
        if (version_events[i].t_ack < t_accept) begin
          low = index;
        end
        if (version_events[i].t_req < t_first) begin
          high = index;
        end
      end
    end
    for (int i = low; i <= high; i++) begin
      if (tags[i] == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string tag_window(int lane, int station, real t_accept, real t_first);
    string text;
    text = "tag 0";
    foreach (version_events[i]) begin
      if (version_events[i].lane == lane && version_events[i].station == station) begin
        text = {text, $sformatf(", tag %0d requested %0.3f acknowledged %0.3f", version_events[i].tag,
                                version_events[i].t_req, version_events[i].t_ack)};
      end
    end
    return $sformatf("%s; frame taken %0.3f, first beat out %0.3f", text, t_accept, t_first);
  endfunction

  // counters: frames in a lane's order, each either before or after a
  // write's cut and a read's cut, within the bounds of the two accesses

  task automatic judge_read(counter_read_t read);
    real t_write_req;
    real t_write_ack;
    logic [63:0] base;
    bit open;
    bit found;
    int n;
    logic [63:0] amounts [$];
    real in_last [$];
    real out_last [$];
    bit write_cut_ok;
    bit read_cut_ok;
    logic [63:0] sum;
    string text;

    base = '0;
    t_write_req = -NEVER;
    t_write_ack = -NEVER;
    open = 1'b0;
    foreach (counter_events[i]) begin
      if (counter_events[i].lane == read.lane && counter_events[i].station == read.station
          && counter_events[i].word == read.word && counter_events[i].t_req < read.t_req) begin
        base = counter_events[i].value;
        t_write_req = counter_events[i].t_req;
        t_write_ack = counter_events[i].t_ack;
        open = counter_events[i].open;
      end
    end
    if (open) begin
      $display("note: counter read of op %0d not judged, its last write was cut by reg_rst_n", read.op);
      return;
    end

    foreach (done_log[i]) begin
      if (done_log[i].lane == read.lane && done_log[i].station == read.station) begin
        amounts.push_back(read.word == 0 ? 64'd1 : 64'(done_log[i].length));
        in_last.push_back(done_log[i].t_in_last);
        out_last.push_back(done_log[i].t_out_last);
      end
    end
    n = amounts.size();

    found = 1'b0;
    for (int w = 0; w <= n && !found; w++) begin
      write_cut_ok = 1'b1;
      if (t_write_req > -NEVER) begin
        for (int i = 0; i < w; i++) begin
          if (in_last[i] > t_write_ack) write_cut_ok = 1'b0;
        end
        for (int i = w; i < n; i++) begin
          if (out_last[i] < t_write_req) write_cut_ok = 1'b0;
        end
      end
      else if (w != 0) begin
        write_cut_ok = 1'b0;
      end
      if (write_cut_ok) begin
        sum = base;
        for (int r = w; r <= n && !found; r++) begin
          if (r > w) sum = sum + amounts[r - 1];
          read_cut_ok = 1'b1;
          for (int i = 0; i < r; i++) begin
            if (in_last[i] > read.t_ack) read_cut_ok = 1'b0;
          end
          for (int i = r; i < n; i++) begin
            if (out_last[i] < read.t_req) read_cut_ok = 1'b0;
          end
          if (read_cut_ok && sum == read.value) found = 1'b1;
        end
      end
    end

    if (!found) begin
      text = $sformatf("op %0d: counter lane %0d station %0d word %0d read %0d, which no order of its %0d frames gives (base %0d written %0.3f..%0.3f, read %0.3f..%0.3f)",
                       read.op, read.lane, read.station, read.word, read.value, n, base, t_write_req, t_write_ack,
                       read.t_req, read.t_ack);
      fail(text);
    end
    if (read.exact && read.value != read.expected) begin
      fail($sformatf("op %0d: counter lane %0d station %0d word %0d read %0d, model gives %0d",
                     read.op, read.lane, read.station, read.word, read.value, read.expected));
    end
  endtask

  task automatic judge_reads();
    while (counter_reads.size() > 0) begin
      judge_read(counter_reads.pop_front());
    end
  endtask

  // clocks

  initial begin
    longint high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(REG_START);
    forever begin
      reg_clk = 1'b1;
      #(REG_HALF);
      reg_clk = 1'b0;
      #(REG_HALF);
    end
  end

  // input drivers and eth tready, changed on the falling edge

  task automatic present_idle(int p);
    logic [31:0] noise;
    wlan_tvalid[p] = 1'b0;
    noise = next_random(p);
    wlan_tdata[p] = {4{noise}};
    wlan_tkeep[p] = noise[15:0];
    wlan_tuser[p] = noise[31:16];
    wlan_tlast[p] = noise[3];
  endtask

  task automatic drive_port(int p);
    logic [87:0] item;
    logic [163:0] beat;
    int count;
    if (wlan_tvalid[p] && !accepted[p]) begin
      return;
    end

    if (accepted[p]) begin
      accepted[p] = 1'b0;
      item = items[item_list[p][drive_pointer[p]]];
      drive_beat[p]++;
      count = int'(templates[int'(item[79:64])][11:0]);
      if (drive_beat[p] == count) begin
        drive_pointer[p]++;
        drive_beat[p] = 0;
        drive_started[p] = 1'b0;
      end
      else if (drive_beat[p] == int'(item[31:24]) && item[23:16] != 0) begin
        drive_stall[p] = int'(item[23:16]);
      end
    end

    forever begin
      item = items[item_list[p][drive_pointer[p]]];
      if (int'(item[83:80]) == ITEM_END) begin
        present_idle(p);
        return;
      end
      if (int'(item[83:80]) == ITEM_FRAME) begin
        break;
      end
      if (released < int'(item[79:64])) begin
        present_idle(p);
        return;
      end
      drive_pointer[p]++;
    end

    if (!drive_started[p]) begin
      drive_started[p] = 1'b1;
      drive_gap[p] = int'(item[47:32]);
    end
    if (drive_gap[p] > 0) begin
      drive_gap[p]--;
      present_idle(p);
      return;
    end
    if (drive_stall[p] > 0) begin
      drive_stall[p]--;
      present_idle(p);
      return;
    end
    if (gap_percent[p] > 0 && next_random(p) % 100 < gap_percent[p]) begin
      present_idle(p);
      return;
    end

    beat = in_beats[int'(templates[int'(item[79:64])][31:12]) + drive_beat[p]];
    wlan_tvalid[p] = 1'b1;
    wlan_tdata[p] = beat[127:0];
    wlan_tkeep[p] = beat[143:128];
    wlan_tuser[p] = beat[159:144];
    wlan_tlast[p] = beat[160];

    // a frame sent for many stations carries its station in the item
    if (drive_beat[p] == 0 && item[8]) begin
      wlan_tuser[p][7:0] = item[7:0];
    end
  endtask

  function automatic bit port_idle(int p);
    logic [87:0] item;
    item = items[item_list[p][drive_pointer[p]]];
    if (wlan_tvalid[p] || drive_beat[p] != 0) return 1'b0;
    if (int'(item[83:80]) == ITEM_END) return 1'b1;
    return int'(item[83:80]) == ITEM_BARRIER && released < int'(item[79:64]);
  endfunction

  always @(negedge clk) begin
    if (ops > 0) begin
      for (int p = 0; p < PORTS; p++) begin
        drive_port(p);
      end
      for (int l = 0; l < LANES; l++) begin
        case (ready_mode[l])
          0: eth_tready[l] = 1'b1;
          1: eth_tready[l] = 1'b0;
          default: eth_tready[l] = next_random(PORTS + l) % 100 >= ready_percent[l];
        endcase
      end
    end
  end

  // frames taken on the inputs

  task automatic take_beat(int p);
    logic [87:0] item;
    logic [15:0] user;
    frame_record record;
    int id;
    user = wlan_tuser[p];
    if (!port_in_frame[p]) begin
      if (!port_synced[p] && !user[15]) begin
        return;
      end
      port_synced[p] = 1'b1;
      item = items[item_list[p][drive_pointer[p]]];
      if (drive_beat[p] != 0) begin
        fail($sformatf("port %0d: a beat in mid-frame was taken as a first beat, which the cases do not allow for", p));
      end
      id = int'(item[63:48]);
      record = new;
      record.expect_id = id;
      record.port = p;
      record.station = int'(user[7:0]);
      record.lane = lane_table[record.station];
      record.length = int'(expect_frames[id][207:192]);
      record.t_accept = $realtime;
      record.accept_cycle = cycle;
      record.any_station = item[8];
      if (!record.any_station && (int'(expect_frames[id][219:216]) != record.lane
                                  || int'(expect_frames[id][215:208]) != record.station)) begin
        fail($sformatf("port %0d: frame of station %0d steered to lane %0d, the cases assumed lane %0d",
                       p, record.station, record.lane, int'(expect_frames[id][219:216])));
      end
      lane_queue[record.lane][p].push_back(record);
      port_current[p] = record;
      frames_in++;
      port_in_frame[p] = 1'b1;
    end
    else begin
      record = port_current[p];
    end
    if (wlan_tlast[p]) begin
      record.t_in_last = $realtime;
      port_in_frame[p] = 1'b0;
    end
  endtask

  // frames leaving on the outputs

  task automatic mismatch(int l, int index, logic [127:0] data, logic [15:0] keep, logic [39:0] user, logic last,
                          int reference_port, int reference_variant);
    frame_record head;
    int id;
    string text;
    text = $sformatf("eth%0d beat %0d of a frame matches no expected frame\n  seen     %s", l, index,
                     beat_text(data, keep, user, last));
    if (reference_port >= 0) begin
      head = lane_queue[l][reference_port][0];
      id = head.expect_id;
      if (index < variant_beats(id, reference_variant)) begin
        text = {text, $sformatf("\n  expected %s\n  (head of port %0d, station %0d, %0d bytes in, variant %0d of %0d, taken at %0.3f)",
                                expect_text(variant_start(id, reference_variant) + index), reference_port,
                                head.station, head.length, reference_variant, variant_count(id), head.t_accept)};
      end
      else begin
        text = {text, $sformatf("\n  expected the frame of port %0d to end after %0d beats", reference_port,
                                variant_beats(id, reference_variant))};
      end
    end
    else begin
      text = {text, "\n  no frame is expected on this lane"};
    end
    fail(text);
  endtask

  task automatic finish_frame(int l);
    frame_record record;
    int p;
    int id;
    int chosen;
    chosen = -1;
    for (int c = 0; c < candidate_count[l] && chosen < 0; c++) begin
      record = lane_queue[l][candidate_port[l][c]][0];
      id = record.expect_id;
      if (record.any_station || tag_allowed(l, record.station, variant_tag(id, candidate_variant[l][c]),
                                            record.t_accept, out_first_time[l])) begin
        chosen = c;
      end
    end
    if (chosen < 0) begin
      record = lane_queue[l][candidate_port[l][0]][0];
      id = record.expect_id;
      fail($sformatf("eth%0d: frame of port %0d station %0d left with the context of tag %0d; allowed: %s", l,
                     record.port, record.station, variant_tag(id, candidate_variant[l][0]),
                     tag_window(l, record.station, record.t_accept, out_first_time[l])));
    end

    p = candidate_port[l][chosen];
    record = lane_queue[l][p].pop_front();
    if (record.t_in_last == NEVER) begin
      fail($sformatf("eth%0d: frame of port %0d ended before its last input beat was taken", l, p));
    end
    record.t_first_out = out_first_time[l];
    record.first_out_cycle = out_first_cycle[l];
    record.t_out_last = $realtime;
    done_log.push_back(record);
    frames_out++;
    out_active[l] = 1'b0;

    if (latency_on) begin
      latency_frames++;
      if (int'(record.first_out_cycle - 1 - record.accept_cycle) > latency_max) begin
        latency_max = int'(record.first_out_cycle - 1 - record.accept_cycle);
      end
    end
    if (measure_on) begin
      measure_count[l]++;
      if (window_running && cycle > window_start && cycle <= window_start + longint'(measure_window)) begin
        window_frames++;
      end
    end
  endtask

  task automatic output_beat(int l);
    logic [127:0] data;
    logic [15:0] keep;
    logic [39:0] user;
    logic last;
    frame_record head;
    int id;
    int kept;
    int reference_port;
    data = eth_tdata[l];
    keep = eth_tkeep[l];
    user = eth_tuser[l];
    last = eth_tlast[l];

    if (!out_active[l]) begin
      candidate_count[l] = 0;
      reference_port = -1;
      for (int p = 0; p < PORTS; p++) begin
        if (lane_queue[l][p].size() > 0) begin
          head = lane_queue[l][p][0];
          id = head.expect_id;
          if (reference_port < 0 || p == int'(user[10:8])) begin
            reference_port = p;
          end
          for (int v = 0; v < variant_count(id); v++) begin
            if (beat_equal(variant_start(id, v), head, data, keep, user, last)) begin
              candidate_port[l][candidate_count[l]] = p;
              candidate_variant[l][candidate_count[l]] = v;
              candidate_count[l]++;
            end
          end
        end
      end
      if (candidate_count[l] == 0) begin
        mismatch(l, 0, data, keep, user, last, reference_port, 0);
      end
      if (last_start_cycle[l] >= 0 && ready_low_cycle[l] + STEADY_READY < last_start_cycle[l]
          && cycle - last_start_cycle[l] < START_SPACING) begin
        fail($sformatf("eth%0d: frames started %0d cycles apart with tready high, less than %0d", l,
                       cycle - last_start_cycle[l], START_SPACING));
      end
      last_start_cycle[l] = cycle;
      out_active[l] = 1'b1;
      out_index[l] = 1;
      out_first_time[l] = $realtime;
      out_first_cycle[l] = cycle;
    end
    else begin
      kept = 0;
      for (int c = 0; c < candidate_count[l]; c++) begin
        head = lane_queue[l][candidate_port[l][c]][0];
        id = head.expect_id;
        if (out_index[l] < variant_beats(id, candidate_variant[l][c])
            && beat_equal(variant_start(id, candidate_variant[l][c]) + out_index[l], head, data, keep, user, last)) begin
          candidate_port[l][kept] = candidate_port[l][c];
          candidate_variant[l][kept] = candidate_variant[l][c];
          kept++;
        end
      end
      if (kept == 0) begin
        mismatch(l, out_index[l], data, keep, user, last, candidate_port[l][0], candidate_variant[l][0]);
      end
      candidate_count[l] = kept;
      out_index[l]++;
    end

    if (last) begin
      finish_frame(l);
    end
  endtask

  // a reset of the clk domain loses every frame in flight

  task automatic clk_reset_started();
    reset_window_t window;
    judge_reads();
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < PORTS; p++) begin
        lane_queue[l][p].delete();
      end
      out_active[l] = 1'b0;
      out_stalled[l] = 1'b0;
      last_start_cycle[l] = -1;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_synced[p] = 1'b0;
      port_in_frame[p] = 1'b0;
    end
    for (int s = 0; s < STATIONS; s++) begin
      lane_table[s] = s % LANES;
    end
    done_log.delete();
    version_events.delete();
    counter_events.delete();
    epoch++;
    window.t_start = $realtime;
    window.t_end = NEVER;
    window.t_done = NEVER;
    reset_windows.push_back(window);
    reset_starts++;
    checking = 1'b1;
  endtask

  // main clk-edge monitor: every output is judged on every edge against the
  // values before the edge

  always @(posedge clk) begin
    bit was_reset;
    bit all_risen;
    longint since_end;
    cycle++;
    was_reset = sync2;
    sync2 = sync1;
    sync1 = !rst_n;

    if (checking) begin
      // the words are 0 from the first cycle of a clk reset, a held beat too
      for (int l = 0; l < LANES; l++) begin
        if (!eth_tvalid[l] && (eth_tdata[l] != '0 || eth_tkeep[l] != '0 || eth_tuser[l] != '0 || eth_tlast[l])) begin
          fail($sformatf("eth%0d: tvalid low with %s", l, beat_text(eth_tdata[l], eth_tkeep[l], eth_tuser[l],
                                                                    eth_tlast[l])));
        end
        if (out_stalled[l] && !was_reset) begin
          if (!eth_tvalid[l] || {eth_tlast[l], eth_tuser[l], eth_tkeep[l], eth_tdata[l]} != out_stalled_beat[l]) begin
            fail($sformatf("eth%0d: beat changed or withdrawn while tready was low", l));
          end
        end
      end

      if (was_reset) begin
        for (int p = 0; p < PORTS; p++) begin
          if (wlan_tready[p]) fail($sformatf("wlan%0d_tready high in reset", p));
        end
        for (int l = 0; l < LANES; l++) begin
          if (eth_tvalid[l]) fail($sformatf("eth%0d_tvalid high in reset", l));
        end
      end
      else if (clearing) begin
        since_end = cycle - reset_end_cycle;
        all_risen = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          if (wlan_tready[p] && !port_risen[p]) begin
            if (since_end < longint'(CLEAR_FIRST)) begin
              fail($sformatf("wlan%0d_tready high %0d cycles after the reset ended, before the clear can be done",
                             p, since_end - 1));
            end
            port_risen[p] = 1'b1;
          end
          all_risen &= port_risen[p];
        end
        for (int l = 0; l < LANES; l++) begin
          if (eth_tvalid[l]) fail($sformatf("eth%0d_tvalid high during the clear", l));
        end
        if (all_risen) begin
          clearing = 1'b0;
          reset_windows[reset_windows.size() - 1].t_done = $realtime;
        end
        else if (since_end >= longint'(CLEAR_LAST)) begin
          fail($sformatf("wlan tready still low %0d cycles after the reset ended", since_end - 1));
        end
      end

      for (int p = 0; p < PORTS; p++) begin
        if (steady_on[p] && wlan_tvalid[p] && !wlan_tready[p]) begin
          fail($sformatf("wlan%0d: a beat waited while the lane should take one beat a cycle", p));
        end
      end
    end

    // transfers
    for (int p = 0; p < PORTS; p++) begin
      if (wlan_tvalid[p] && wlan_tready[p]) begin
        accepted[p] = 1'b1;
        take_beat(p);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (checking && eth_tvalid[l] && eth_tready[l]) begin
        output_beat(l);
      end
      out_stalled[l] = checking && eth_tvalid[l] && !eth_tready[l];
      if (!eth_tready[l]) ready_low_cycle[l] = cycle;
      out_stalled_beat[l] = {eth_tlast[l], eth_tuser[l], eth_tkeep[l], eth_tdata[l]};
    end

    // throughput window
    if (measure_on && !window_running) begin
      window_running = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        if (measure_count[l] < measure_warmup) window_running = 1'b0;
      end
      window_start = cycle;
    end
    if (measure_on && window_running && cycle == window_start + longint'(measure_window)) begin
      figure_rate = window_frames * 1000.0 / (measure_window * period_ns);
      measure_on = 1'b0;
      if (measure_kind == 0) begin
        $display("FIGURE mframes_per_s %0.2f", figure_rate);
        $display("FIGURE lanes %0d", LANES);
        if (window_frames > LANES * (measure_window / 8 + 1)) begin
          fail($sformatf("%0d frames out in %0d cycles: some lane started frames less than 8 cycles apart",
                         window_frames, measure_window));
        end
        if (figure_rate < LANE_RATE_GOAL * LANES) begin
          fail($sformatf("%0d frames out in %0d cycles: %0.2f Mframe/s, below %0.1f for each of %0d lanes",
                         window_frames, measure_window, figure_rate, LANE_RATE_GOAL, LANES));
        end
      end
      else begin
        $display("FIGURE uniform_mframes_per_s %0.2f", figure_rate);
      end
    end

    first_reset_cycle = !was_reset && sync2;
    if (first_reset_cycle) begin
      clk_reset_started();
    end
    if (was_reset && !sync2) begin
      reset_end_cycle = cycle;
      reset_windows[reset_windows.size() - 1].t_end = $realtime;
      clearing = 1'b1;
      if (release_at_reset_end > released) released = release_at_reset_end;
      for (int p = 0; p < PORTS; p++) begin
        port_risen[p] = 1'b0;
      end
      reset_ends++;
    end
  end

  // register agent: four-phase requests on reg_clk

  function automatic bit must_refuse(real t_request, real t_acknowledge, output bit may_refuse);
    bit refuse;
    refuse = 1'b0;
    may_refuse = 1'b0;
    foreach (reset_windows[i]) begin
      if (t_request >= reset_windows[i].t_start && t_acknowledge <= reset_windows[i].t_done) begin
        refuse = 1'b1;
      end
      if (t_request < reset_windows[i].t_start && t_acknowledge > reset_windows[i].t_start + RESET_MARGIN) begin
        refuse = 1'b1;
      end
      if (t_request <= reset_windows[i].t_done + RESET_MARGIN && t_acknowledge >= reset_windows[i].t_start) begin
        may_refuse = 1'b1;
      end
    end
    return refuse;
  endfunction

  task automatic judge_access();
    bit refuse;
    bit may_refuse;
    bit top;
    int lane;
    int station;
    int word;
    string what;
    counter_read_t read;
    what = $sformatf("op %0d: %s of %04h", current.op, current.write ? "write" : "read", current.address);
    accesses++;

    if (captured_err && captured_rdata != '0) begin
      fail($sformatf("%s refused with csr_rdata %016h", what, captured_rdata));
    end

    case (current.check)
      CHECK_EXACT: begin
        if (captured_err != current.expect_err) begin
          fail($sformatf("%s: csr_err %0d, expected %0d", what, captured_err, current.expect_err));
        end
        if (!current.write && !captured_err && captured_rdata != current.expected) begin
          fail($sformatf("%s: csr_rdata %016h, expected %016h", what, captured_rdata, current.expected));
        end
      end
      CHECK_ERR: begin
        if (!captured_err) fail($sformatf("%s: not refused", what));
      end
      CHECK_EITHER: begin
        if (captured_err) fail($sformatf("%s: refused", what));
        if (!current.write && captured_rdata != current.expected && captured_rdata != current.alternate) begin
          fail($sformatf("%s: csr_rdata %016h, expected %016h or %016h", what, captured_rdata, current.expected,
                         current.alternate));
        end
      end
      CHECK_COUNTER: begin
        if (captured_err) fail($sformatf("%s: refused", what));
        read.op = current.op;
        read.lane = int'(current.address[12:10]);
        read.station = int'(current.address[8:1]);
        read.word = int'(current.address[0]);
        read.value = captured_rdata;
        read.t_req = t_req;
        read.t_ack = t_ack;
        read.exact = current.exact;
        read.expected = current.expected;
        counter_reads.push_back(read);
      end
      CHECK_RESET: begin
        refuse = must_refuse(t_req, t_ack, may_refuse);
        if (refuse && !captured_err) begin
          fail($sformatf("%s (requested %0.3f, acknowledged %0.3f) completed during a clk reset or clear without csr_err",
                         what, t_req, t_ack));
        end
        if (!may_refuse && captured_err) begin
          fail($sformatf("%s (requested %0.3f, acknowledged %0.3f) refused away from any clk reset", what, t_req,
                         t_ack));
        end
        if (!current.write && !captured_err && captured_rdata != current.expected && captured_rdata != current.alternate) begin
          fail($sformatf("%s: csr_rdata %016h, expected %016h or %016h", what, captured_rdata, current.expected,
                         current.alternate));
        end
      end
      default: begin
      end
    endcase

    // what a completed write changed
    top = current.address[13];
    lane = int'(current.address[12:10]);
    station = int'(current.address[8:1]);
    word = int'(current.address[0]);
    if (agent_epoch == epoch) begin
      if (version_index >= 0) begin
        if (captured_err) version_events.delete(version_index);
        else version_events[version_index].t_ack = t_ack;
      end
      if (counter_index >= 0) begin
        if (captured_err) counter_events.delete(counter_index);
        else counter_events[counter_index].t_ack = t_ack;
      end
    end
    if (current.write && !captured_err && top && current.address[12:8] == 5'd0) begin
      lane_table[int'(current.address[7:0])] = int'(current.wdata[2:0]);
    end
  endtask

  task automatic start_access();
    version_event_t version_event;
    counter_event_t counter_event;
    current = csr_queue.pop_front();
    csr_req = 1'b1;
    csr_we = current.write;
    csr_addr = current.address;
    csr_wdata = current.wdata;
    t_req = $realtime;
    t_ack_rise = NEVER;
    ack_wait = 0;
    agent_epoch = epoch;
    version_index = -1;
    counter_index = -1;
    if (current.write && !current.address[13]) begin
      if (current.address[9]) begin
        counter_event.lane = int'(current.address[12:10]);
        counter_event.station = int'(current.address[8:1]);
        counter_event.word = int'(current.address[0]);
        counter_event.value = current.wdata;
        counter_event.t_req = t_req;
        counter_event.t_ack = NEVER;
        counter_event.open = 1'b0;
        counter_events.push_back(counter_event);
        counter_index = counter_events.size() - 1;
      end
      else if (current.tag != NO_TAG) begin
        version_event.lane = int'(current.address[12:10]);
        version_event.station = int'(current.address[8:1]);
        version_event.tag = current.tag;
        version_event.t_req = t_req;
        version_event.t_ack = NEVER;
        version_events.push_back(version_event);
        version_index = version_events.size() - 1;
      end
    end
    agent_state = AGENT_WAIT_ACK;
  endtask

  always @(posedge csr_ack) begin
    t_ack_rise = $realtime;
  end

  always @(negedge reg_clk) begin
    case (agent_state)
      AGENT_IDLE: begin
        // an access marked after_reset waits for the end of the clk reset,
        // so that it is offered in the first reg_clk cycle after it
        if (!reg_sync2 && csr_queue.size() > 0) begin
          if (!csr_queue[0].after_reset || (!sync2 && reset_ends == reset_starts)) begin
            start_access();
          end
        end
      end
      AGENT_DROP: begin
        csr_req = 1'b0;
        agent_state = AGENT_WAIT_LOW;
        ack_wait = 0;
      end
      AGENT_ABORT: begin
        csr_req = 1'b0;

        // words are free while csr_req is low: an access already handed over
        // must still complete with the words it was taken with
        if (current.decoy) begin
          csr_addr = current.alternate[13:0];
          csr_wdata = ~current.wdata;
        end
        agent_state = AGENT_IDLE;
      end
      default: begin
      end
    endcase
  end

  always @(posedge reg_clk) begin
    bit was_reset;
    was_reset = reg_sync2;
    reg_sync2 = reg_sync1;
    reg_sync1 = !reg_rst_n;

    if (reg_checking) begin
      if (!csr_ack && (csr_err || csr_rdata != '0)) begin
        fail($sformatf("csr_err %0d and csr_rdata %016h while csr_ack is low", csr_err, csr_rdata));
      end
      if (was_reset && csr_ack) begin
        fail("csr_ack high during reg_rst_n");
      end
    end

    if (!was_reset) begin
      case (agent_state)
        AGENT_IDLE: begin
          if (reg_checking && csr_ack) fail("csr_ack high with no request");
        end
        AGENT_WAIT_ACK: begin
          if (csr_ack) begin
            captured_err = csr_err;
            captured_rdata = csr_rdata;
            t_ack = t_ack_rise;
            agent_state = AGENT_DROP;
          end
          else begin
            ack_wait++;
            if (ack_wait > 2000) fail($sformatf("op %0d: no csr_ack for %04h within 2000 reg_clk cycles", current.op, current.address));
          end
        end
        AGENT_DROP, AGENT_WAIT_LOW: begin
          if (csr_ack && (csr_err != captured_err || csr_rdata != captured_rdata)) begin
            fail($sformatf("op %0d: csr_err or csr_rdata changed while csr_ack was high", current.op));
          end
          if (agent_state == AGENT_WAIT_LOW && !csr_ack) begin
            judge_access();
            agent_state = AGENT_IDLE;
          end
          else if (agent_state == AGENT_WAIT_LOW) begin
            ack_wait++;
            if (ack_wait > 200) fail($sformatf("op %0d: csr_ack still high 200 cycles after csr_req fell", current.op));
          end
        end
        default: begin
        end
      endcase
    end

    // reg_rst_n drops the access in progress; the requester starts afresh
    if (!was_reset && reg_sync2) begin
      reg_checking = 1'b1;
      if (agent_state != AGENT_IDLE) begin
        if (agent_epoch == epoch && counter_index >= 0) begin
          counter_events[counter_index].open = 1'b1;
        end
        agent_state = AGENT_ABORT;
      end
    end
    if (was_reset && !reg_sync2) begin
      reg_reset_ends++;
    end
  end

  // script

  task automatic load_cases();
    string folder;
    int items_total;
    folder = {"tests/cases/", test, "/"};
    $readmemh({folder, "sizes.hex"}, sizes);
    if (sizes[0] > MAX_IN_BEATS || sizes[1] > MAX_TEMPLATES || sizes[2] > MAX_EXPECT_BEATS
        || sizes[3] > MAX_EXPECT_FRAMES || sizes[4] > MAX_ITEMS || sizes[5] > MAX_OPS) begin
      fail($sformatf("cases of %s exceed the bench's memories", test));
    end
    $readmemh({folder, "in_beats.hex"}, in_beats, 0, sizes[0] - 1);
    $readmemh({folder, "templates.hex"}, templates, 0, sizes[1] - 1);
    $readmemh({folder, "expect_beats.hex"}, expect_beats, 0, sizes[2] - 1);
    $readmemh({folder, "expect_frames.hex"}, expect_frames, 0, sizes[3] - 1);
    $readmemh({folder, "items.hex"}, items, 0, sizes[4] - 1);
    $readmemh({folder, "script.hex"}, script, 0, sizes[5] - 1);
    items_total = int'(sizes[4]);
    for (int i = 0; i < items_total; i++) begin
      item_list[int'(items[i][87:84])].push_back(i);
    end
  endtask

  task automatic queue_access(int op, logic [263:0] line);
    access_t access;
    access.op = op;
    access.write = line[240];
    access.check = int'(line[247:244]);
    access.expect_err = line[249];
    access.exact = line[250];
    access.after_reset = line[251];
    access.decoy = line[252];
    access.tag = int'(line[223:208]);
    access.address = line[205:192];
    access.wdata = line[191:128];
    access.expected = line[127:64];
    access.alternate = line[63:0];
    csr_queue.push_back(access);
  endtask

  function automatic bit drained();
    for (int p = 0; p < PORTS; p++) begin
      if (!port_idle(p)) return 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      if (out_active[l] || eth_tvalid[l]) return 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (lane_queue[l][p].size() > 0) return 1'b0;
      end
    end
    return !sync2 && !clearing;
  endfunction

  task automatic drain(int timeout);
    int waited;
    int quiet;
    string text;
    waited = 0;
    quiet = 0;
    while (quiet < 24) begin
      @(posedge clk);
      quiet = drained() ? quiet + 1 : 0;

      // an idle engine has room on every port
      if (quiet > 16) begin
        for (int p = 0; p < PORTS; p++) begin
          if (!wlan_tready[p]) fail($sformatf("wlan%0d_tready low on an idle engine", p));
        end
      end
      waited++;
      if (waited > timeout) begin
        text = "frames still expected:";
        for (int l = 0; l < LANES; l++) begin
          for (int p = 0; p < PORTS; p++) begin
            if (lane_queue[l][p].size() > 0) begin
              text = {text, $sformatf(" eth%0d from wlan%0d: %0d;", l, p, lane_queue[l][p].size())};
            end
          end
        end
        for (int p = 0; p < PORTS; p++) begin
          if (!port_idle(p)) text = {text, $sformatf(" wlan%0d still sending;", p)};
        end
        fail($sformatf("no drain within %0d cycles; %s", timeout, text));
      end
    end
    judge_reads();
  endtask

  // both counter words of every station that has had a frame since the reset
  task automatic read_all_counters(int op);
    bit seen [LANES][STATIONS] = '{default: '{default: 1'b0}};
    access_t access;
    foreach (done_log[i]) begin
      seen[done_log[i].lane][done_log[i].station] = 1'b1;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < STATIONS; s++) begin
        if (seen[l][s]) begin
          for (int w = 0; w < 2; w++) begin
            access = '{op: op, write: 1'b0, address: 14'((l << 10) | (1 << 9) | (s << 1) | w), wdata: '0,
                       expected: '0, alternate: '0, check: CHECK_COUNTER, expect_err: 1'b0, exact: 1'b0,
                       after_reset: 1'b0, decoy: 1'b0, tag: NO_TAG};
            csr_queue.push_back(access);
          end
        end
      end
    end
    csr_wait();
  endtask

  task automatic csr_wait();
    while (csr_queue.size() > 0 || agent_state != AGENT_IDLE) @(posedge reg_clk);
  endtask

  task automatic run_script();
    logic [263:0] line;
    int op;
    int flags;
    int argument;
    int target;
    longint offset_ps;
    for (int index = 0; index < int'(sizes[5]); index++) begin
      line = script[index];
      op = int'(line[263:256]);
      flags = int'(line[255:240]);
      argument = int'(line[239:208]);
      ops = index + 1;
      case (op)
        OP_END: begin
          break;
        end
        OP_LIMIT: begin
          limit_cycles = argument;
        end
        OP_CSR: begin
          queue_access(index, line);
          if (line[248]) begin
            csr_wait();
          end
        end
        OP_CSR_WAIT: begin
          csr_wait();
        end
        OP_WAIT: begin
          repeat (argument) @(posedge clk);
        end
        OP_WAIT_PS: begin
          #(argument / 1000.0);
        end
        OP_RELEASE: begin
          if (flags[0]) release_at_reset_end = argument;
          else released = argument;
        end
        OP_DRAIN: begin
          drain(argument);
        end
        OP_RESET: begin
          offset_ps = longint'(flags);
          @(negedge clk);
          #(offset_ps / 1000.0);
          rst_n = 1'b0;
          repeat (argument) @(negedge clk);
          #(offset_ps / 1000.0);
          rst_n = 1'b1;
        end
        OP_WAIT_RESET_END: begin
          while (reset_ends != reset_starts || sync1 || sync2) @(posedge clk);
        end
        OP_REG_RESET: begin
          offset_ps = longint'(flags);
          @(negedge reg_clk);
          #(offset_ps / 1000.0);
          reg_rst_n = 1'b0;
          repeat (argument) @(negedge reg_clk);
          #(offset_ps / 1000.0);
          reg_rst_n = 1'b1;
        end
        OP_WAIT_REG_RESET_END: begin
          while (reg_sync1 || reg_sync2) @(posedge reg_clk);
        end
        OP_ETH_READY: begin
          for (int l = 0; l < LANES; l++) begin
            if (flags[l]) begin
              ready_mode[l] = argument & 'hFF;
              ready_percent[l] = (argument >> 8) & 'hFF;
            end
          end
        end
        OP_INPUT_GAP: begin
          for (int p = 0; p < PORTS; p++) begin
            if (flags[p]) gap_percent[p] = argument;
          end
        end
        OP_CHECK_VALID: begin
          @(posedge clk);
          for (int l = 0; l < LANES; l++) begin
            if (flags[l] && !eth_tvalid[l]) fail($sformatf("eth%0d_tvalid low while frames wait behind tready", l));
          end
        end
        OP_MEASURE: begin
          measure_kind = flags;
          measure_window = argument;
          measure_warmup = int'(line[207:192]);
          for (int l = 0; l < LANES; l++) measure_count[l] = 0;
          window_running = 1'b0;
          window_frames = 0;
          measure_on = 1'b1;
        end
        OP_LATENCY: begin
          latency_on = argument != 0;
          if (!latency_on) begin
            $display("FIGURE latency_cycles %0d", latency_max);
            if (latency_frames == 0) fail("no frame measured for latency");
            if (latency_max > LATENCY_LIMIT) begin
              fail($sformatf("latency of %0d cycles, above %0d", latency_max, LATENCY_LIMIT));
            end
          end
        end
        OP_WAIT_READY: begin
          target = 0;
          forever begin
            @(posedge clk);
            if (!sync2 && !clearing) break;
            target++;
            if (target > argument) fail("wlan tready did not rise after the reset");
          end
        end
        OP_CHECK_READY: begin
          @(posedge clk);
          for (int p = 0; p < PORTS; p++) begin
            if (!wlan_tready[p]) fail($sformatf("wlan%0d_tready low on an idle engine", p));
          end
        end
        OP_STEADY: begin
          for (int p = 0; p < PORTS; p++) begin
            if (flags[p]) steady_on[p] = argument != 0;
          end
        end
        OP_READ_COUNTERS: begin
          read_all_counters(index);
        end
        default: begin
          fail($sformatf("unknown script operation %0d", op));
        end
      endcase
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    for (int i = 0; i < PORTS + LANES + 1; i++) begin
      random_state[i] = 32'h9E3779B9 ^ (32'(i + 1) * 32'h85EBCA6B);
    end
    for (int p = 0; p < PORTS; p++) begin
      present_idle(p);
    end
    for (int l = 0; l < LANES; l++) begin
      eth_tready[l] = 1'b1;
    end
    for (int s = 0; s < STATIONS; s++) begin
      lane_table[s] = s % LANES;
    end
    load_cases();

    // both resets from time 0, so that no output is judged before they act
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    while (reset_ends < 1 || reg_reset_ends < 1 || clearing) @(posedge clk);
    ops = 1;

    run_script();

    @(posedge clk);
    judge_reads();
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (lane_queue[l][p].size() > 0) fail($sformatf("eth%0d: frames of wlan%0d never left", l, p));
      end
    end
    if (measure_on) fail("the throughput window did not close");
    $display("run %s: %0d frames in, %0d out, %0d register accesses, %0d cycles", test, frames_in, frames_out,
             accesses, cycle);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    while (limit_cycles == 0) @(posedge clk);
    repeat (limit_cycles) @(posedge clk);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test, limit_cycles));
  end

endmodule

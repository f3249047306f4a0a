module hte_lane_window (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 advance,

  input  logic                 pop,
  input  logic [127:0]         head_data,
  input  logic [4:0]           head_length,
  input  logic                 head_first,
  input  logic                 head_last,
  input  logic                 head_bad,
  input  logic [15:0]          head_user,
  output logic                 accept,

  output logic                 head_release,
  output logic [15:0]          release_user,
  output logic                 entry_valid,
  output logic [4:3]           exit_valid,
  output logic [4:0]           window_last,
  output logic [4:0][4:0]      window_length,
  output logic [4:3]           exit_bad,
  output logic [4:0][127:0]    window_data,

  output logic [2:1]           delay_valid,
  output logic [3:1]           delay_last,
  output logic [3:1][4:0]      delay_length,
  output logic [3:1]           delay_bad,
  output logic [3:1][127:0]    delay_data
);

  // a first beat waits at the exit (position 4) until the first five beats
  // of its frame, or all of a shorter frame, stand behind it without a gap
  // it also waits until 8 advancing cycles have passed since the previous
  // frame left, so that the stages behind see frames at least 8 cycles apart
  logic [4:0]  window_valid;
  logic [4:0]  window_first;
  logic [4:0]  window_bad;
  logic [15:0] window_user [5];
  logic        complete;
  logic        release_ok;
  logic        exit;
  logic [3:0]  move;
  logic [4:0]  load;
  logic [2:0]  release_gap;

  assign complete = window_last[4]
                  | window_valid[3] & (window_last[3]
                  | window_valid[2] & (window_last[2]
                  | window_valid[1] & (window_last[1]
                  | window_valid[0])));
  assign release_ok = release_gap == 3'd7;
  assign exit = advance & window_valid[4] & (~window_first[4] | complete & release_ok);
  assign move[3] = advance & window_valid[3] & (~window_valid[4] | exit);
  assign move[2] = advance & window_valid[2] & (~window_valid[3] | move[3]);
  assign move[1] = advance & window_valid[1] & (~window_valid[2] | move[2]);
  assign move[0] = advance & window_valid[0] & (~window_valid[1] | move[1]);
  assign accept = ~window_valid[0] | move[0];
  assign head_release = exit & window_first[4];
  assign release_user = window_user[4];
  assign load = {move, pop};
  assign exit_bad = window_bad[4:3];
  assign entry_valid = window_valid[0];
  assign exit_valid = window_valid[4:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 5'd0;
      release_gap <= 3'd7;
    end
    else begin
      window_valid[0] <= pop | window_valid[0] & ~move[0];
      for (int i = 1; i < 4; i++) begin
        window_valid[i] <= move[i-1] | window_valid[i] & ~move[i];
      end
      window_valid[4] <= move[3] | window_valid[4] & ~exit;

      if (head_release) begin
        release_gap <= 3'd0;
      end
      else if (advance & release_gap != 3'd7) begin
        release_gap <= release_gap + 3'd1;
      end
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_position
    logic         position_clock;
    logic [127:0] data;
    logic [4:0]   length;
    logic         first;
    logic         last;
    logic         bad;
    logic [15:0]  user;

    hte_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[i]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (position_clock)
    );

    if (i == 0) begin : g_entry
      always_ff @(posedge position_clock) begin
        data <= head_data;
        length <= head_length;
        first <= head_first;
        last <= head_last;
        bad <= head_bad;
        user <= head_user;
      end
    end
    else begin : g_shift
      always_ff @(posedge position_clock) begin
        data <= window_data[i-1];
        length <= window_length[i-1];
        first <= window_first[i-1];
        last <= window_last[i-1];
        bad <= window_bad[i-1];
        user <= window_user[i-1];
      end
    end

    assign window_data[i] = data;
    assign window_length[i] = length;
    assign window_first[i] = first;
    assign window_last[i] = last;
    assign window_bad[i] = bad;
    assign window_user[i] = user;
  end

  // delay line behind the exit
  logic [3:1] delay_load;

  assign delay_load[1] = exit;
  assign delay_load[2] = advance & delay_valid[1];
  assign delay_load[3] = advance & delay_valid[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= 2'd0;
    end
    else if (advance) begin
      delay_valid <= {delay_valid[1], exit};
    end
  end

  for (genvar i = 1; i < 4; i++) begin : g_delay
    logic         delay_clock;
    logic [127:0] data;
    logic [4:0]   length;
    logic         last;
    logic         bad;

    hte_clock_gate u_gate (
      .clk       (clk),
      .enable    (delay_load[i]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (delay_clock)
    );

    if (i == 1) begin : g_exit
      always_ff @(posedge delay_clock) begin
        data <= window_data[4];
        length <= window_length[4];
        last <= window_last[4];
        bad <= window_bad[4];
      end
    end
    else begin : g_shift
      always_ff @(posedge delay_clock) begin
        data <= delay_data[i-1];
        length <= delay_length[i-1];
        last <= delay_last[i-1];
        bad <= delay_bad[i-1];
      end
    end

    assign delay_data[i] = data;
    assign delay_length[i] = length;
    assign delay_last[i] = last;
    assign delay_bad[i] = bad;
  end

endmodule

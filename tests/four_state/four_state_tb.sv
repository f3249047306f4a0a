`timescale 1ps/1ps
module four_state_tb;
  parameter int CONTROLS = 1;
  parameter int CLEAR_LIMIT = 4000;
  parameter int AFTER_CLEAR = 300;

  logic                clk = 1'b0;
  logic                reg_clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                reg_rst_n = 1'b0;
  logic                checking = 1'b0;
  logic [CONTROLS-1:0] control;
  logic [CONTROLS-1:0] seen_unknown = '0;
  logic                cleared;
  int                  cycle = 0;
  int                  checked = 0;
  int                  cleared_at = -1;

  // clk at 1.2 GHz, reg_clk at 250 MHz
  always #417 clk = ~clk;
  always #2000 reg_clk = ~reg_clk;

  four_state_dut dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .control   (control),
    .cleared   (cleared)
  );

  // every control output sampled between edges once the resets have acted
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1 && !seen_unknown[index]) begin
          seen_unknown[index] = 1'b1;
          $display("FOUR-STATE unknown %0d value %b at clk cycle %0d", index, control[index], cycle);
        end
      end
    end
  end

  initial begin
    repeat (4) @(posedge reg_clk);
    checking = 1'b1;
    repeat (4) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    for (int wait_cycle = 0; wait_cycle < CLEAR_LIMIT && cleared_at < 0; wait_cycle++) begin
      @(posedge clk);
      if (cleared === 1'b1) begin
        cleared_at = cycle;
      end
    end
    repeat (AFTER_CLEAR) @(posedge clk);
    $display("FOUR-STATE DONE checked %0d cycles, cleared at cycle %0d, %0d outputs unknown",
             checked, cleared_at, $countones(seen_unknown));
    $finish;
  end
endmodule

module hte_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // assertion is synchronised too, so that no output or clock-gate
  // enable moves between clock edges when the reset pin falls
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule

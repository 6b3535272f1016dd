module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // scan mode takes the reset from the pin so that the tester controls it
  assign rst_n = scan_mode ? rst_pin_n : stage2;

endmodule

module ring_sram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);

  fakeram7_64x256 u_mem (
    .rd_out  (rd_data),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wr_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam real FABRIC_OFFSET = 2.5;
  localparam int ALTERNATING_BITS = 64;
  localparam int SINGLE_ONE = ALTERNATING_BITS + 16;
  localparam int PATTERN_BITS = ALTERNATING_BITS + 48;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_core_in = '0;
  logic         scan_fabric_in = 1'b0;
  wire  [7:0]   scan_core_out;
  wire          scan_fabric_out;
  wire          out_valid;
  wire          out_first;
  wire  [127:0] out_data;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  jacopever_fec dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .in_valid        (1'b0),
    .in_first        (1'b0),
    .in_data         (128'd0),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_data        (out_data),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (8'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_core_in    (scan_core_in),
    .scan_core_out   (scan_core_out),
    .scan_fabric_in  (scan_fabric_in),
    .scan_fabric_out (scan_fabric_out)
  );

  // 0011 repeated, then a single 1 in zeros
  function automatic logic pattern(int shift);
    if (shift < 0 || shift >= PATTERN_BITS) begin
      return 1'b0;
    end
    if (shift < ALTERNATING_BITS) begin
      return 1'(shift % 4 >= 2);
    end
    return 1'(shift == SINGLE_ONE);
  endfunction

  int errors = 0;
  int checked [9];

  task automatic compare(int chain, int length, bit inverted, int shift, logic observed);
    int position;
    logic expected;
    position = shift - length + 1;
    if (position < 0 || position >= PATTERN_BITS) begin
      return;
    end
    expected = pattern(position) ^ inverted;
    checked[chain]++;
    if (observed !== expected) begin
      if (errors < 20) begin
        $display("chain %0d: shift %0d shows %b, expected %b (pattern bit %0d of %0d flops)",
                 chain, shift, observed, expected, position, length);
      end
      errors++;
    end
  endtask

  task automatic flush_core(int pass);
    for (int shift = 0; shift < LONGEST + PATTERN_BITS; shift++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < 8; chain++) begin
        scan_core_in[chain] = pattern(shift);
      end
      @(posedge core_clk);
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < 8; chain++) begin
        compare(chain, CORE_LENGTH[chain], CORE_INVERTED[chain], shift, scan_core_out[chain]);
      end
    end
  endtask

  task automatic flush_fabric(int pass);
    for (int shift = 0; shift < LONGEST + PATTERN_BITS; shift++) begin
      @(negedge fabric_clk);
      scan_fabric_in = pattern(shift);
      @(posedge fabric_clk);
      #(SHIFT_PERIOD / 4);
      compare(8, FABRIC_LENGTH, FABRIC_INVERTED, shift, scan_fabric_out);
    end
  endtask

  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(FABRIC_OFFSET);
    forever #(SHIFT_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // Every chain is flushed twice, first with both resets asserted at the pins and then with both
  // released, because scan_mode routes the pins past the synchronizers and scan_en must win over either.
  initial begin
    for (int pass = 0; pass < 2; pass++) begin
      core_rst_n = 1'(pass);
      fabric_rst_n = 1'(pass);
      checked = '{default: 0};
      fork
        flush_core(pass);
        flush_fabric(pass);
      join
      for (int chain = 0; chain < 9; chain++) begin
        if (checked[chain] != PATTERN_BITS) begin
          $display("chain %0d: %0d bits checked, expected %0d", chain, checked[chain], PATTERN_BITS);
          errors++;
        end
      end
      $display("pass %0d (resets %s): %0d mismatches so far", pass, pass ? "released" : "asserted", errors);
    end

    for (int chain = 0; chain < 8; chain++) begin
      $display("scan_core_in[%0d]: %0d flops, %s", chain, CORE_LENGTH[chain], CORE_INVERTED[chain] ? "inverted" : "true");
    end
    $display("scan_fabric_in: %0d flops, %s", FABRIC_LENGTH, FABRIC_INVERTED ? "inverted" : "true");
    if (errors != 0) begin
      $error("SCAN SHIFT FAIL: %0d mismatches", errors);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule

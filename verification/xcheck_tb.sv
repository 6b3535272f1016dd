`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 0.833;
  localparam real FABRIC_PERIOD = 2.0;
  localparam real FABRIC_HOLD = 0.3;
  localparam int RESET_CYCLES = 16;
  localparam int SYNCHRONIZER_EDGES = 3;
  localparam int CORE_WATCH_CYCLES = 600;

  localparam logic [31:0] ID_VALUE = 32'h4A464543;
  localparam logic [31:0] CONTROL_RESET = 32'h00000001;
  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h04;
  localparam logic [7:0] STATUS_ADDRESS = 8'h08;
  localparam logic [7:0] LAST_ADDRESS = 8'h20;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire          out_valid;
  wire          out_first;
  wire  [127:0] out_data;
  wire  [7:0]   scan_core_out;
  wire          scan_fabric_out;

  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_core_in    (8'd0),
    .scan_core_out   (scan_core_out),
    .scan_fabric_in  (1'b0),
    .scan_fabric_out (scan_fabric_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // rising edges seen with each reset pin low and high
  int core_low_edges = 0;
  int core_high_edges = 0;
  int fabric_low_edges = 0;
  int fabric_high_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) core_high_edges <= core_high_edges + 1;
    else core_low_edges <= core_low_edges + 1;
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_n) fabric_high_edges <= fabric_high_edges + 1;
    else fabric_low_edges <= fabric_low_edges + 1;
  end

  int errors = 0;
  int core_checks = 0;
  int fabric_checks = 0;
  bit read_data_phase = 1'b0;

  task automatic report(string message);
    if (errors < 30) begin
      $display("%0.3f ns: %s", $realtime, message);
    end
    errors++;
  endtask

  // Outputs are judged mid-cycle, once the domain has been in reset for the synchronizer's three
  // edges, both while the reset holds and after it ends.
  always @(negedge core_clk) begin
    if (core_low_edges >= SYNCHRONIZER_EDGES) begin
      core_checks++;
      if ($isunknown(out_valid)) report($sformatf("out_valid is %b", out_valid));
      if ($isunknown(out_first)) report($sformatf("out_first is %b", out_first));
      if (out_valid === 1'b1 && $isunknown(out_data)) report($sformatf("out_data is %h with out_valid high", out_data));
      if (out_valid === 1'b0 && (out_data !== '0 || out_first !== 1'b0)) begin
        report($sformatf("out_first %b and out_data %h with out_valid low", out_first, out_data));
      end
      if (!core_rst_n && core_high_edges == 0 && out_valid !== 1'b0) report("out_valid is not low in core reset");
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_low_edges >= SYNCHRONIZER_EDGES) begin
      fabric_checks++;
      if ($isunknown(ahb_hreadyout)) report($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report($sformatf("ahb_hresp is %b", ahb_hresp));
      if (read_data_phase && $isunknown(ahb_hrdata)) report($sformatf("ahb_hrdata is %h in a read data phase", ahb_hrdata));
      if (!read_data_phase && ahb_hrdata !== '0) report($sformatf("ahb_hrdata is %h outside a read data phase", ahb_hrdata));
      if (!fabric_rst_n && fabric_high_edges == 0) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0) begin
          report($sformatf("fabric reset shows hreadyout %b hresp %b hrdata %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
        end
      end
    end
  end

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    @(posedge fabric_clk);
    #(FABRIC_HOLD);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge fabric_clk);
    #(FABRIC_HOLD);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    read_data_phase = 1'b1;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge fabric_clk);
      #(FABRIC_HOLD);
    end
    value = ahb_hrdata;
    if (ahb_hresp !== 1'b0) report($sformatf("read of 0x%02h gets hresp %b", address, ahb_hresp));
    @(posedge fabric_clk);
    #(FABRIC_HOLD);
    read_data_phase = 1'b0;
  endtask

  logic [31:0] value;

  initial begin
    // both resets from power-up, released apart
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #(CORE_PERIOD / 3);
    core_rst_n = 1'b1;
    repeat (5) @(posedge fabric_clk);
    #(FABRIC_HOLD);
    fabric_rst_n = 1'b1;
    wait (fabric_high_edges >= SYNCHRONIZER_EDGES);

    // idle reads once the core has sent its first snapshot
    repeat (40) @(posedge fabric_clk);
    for (logic [7:0] address = ID_ADDRESS; address <= LAST_ADDRESS; address += 8'd4) begin
      read_register(address, value);
      $display("read 0x%02h: %h", address, value);
      if ($isunknown(value)) report($sformatf("register 0x%02h reads %h", address, value));
      if (address == ID_ADDRESS && value !== ID_VALUE) report($sformatf("ID reads %h", value));
      if (address == CONTROL_ADDRESS && value !== CONTROL_RESET) report($sformatf("CONTROL reads %h", value));
    end
    read_register(STATUS_ADDRESS, value);
    $display("read 0x%02h: %h", STATUS_ADDRESS, value);
    if ($isunknown(value)) report($sformatf("STATUS reads %h", value));

    wait (core_high_edges >= CORE_WATCH_CYCLES);
    @(negedge fabric_clk);

    $display("scan outputs after reset: core %b, fabric %b", scan_core_out, scan_fabric_out);
    $display("%0d core and %0d fabric cycles checked", core_checks, fabric_checks);
    if (core_checks < CORE_WATCH_CYCLES || fabric_checks < CORE_WATCH_CYCLES / 3) begin
      report("too few cycles checked");
    end
    if (errors != 0) begin
      $error("XCHECK FAIL: %0d findings", errors);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule

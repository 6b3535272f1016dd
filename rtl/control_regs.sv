module control_regs (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        core_enable,
  input  logic        core_enable_active,
  input  logic        core_overrun,
  input  logic [15:0] core_enable_tile,
  input  logic [31:0] core_tiles,
  input  logic [31:0] core_corrected_bits,
  input  logic [31:0] core_failed_decodes,
  input  logic [31:0] core_sweep_max,
  input  logic [31:0] core_stall_cycles,
  input  logic [31:0] core_restarts,
  input  logic [22:0] core_restart_point
);

  localparam logic [31:0] DESIGN_ID = 32'h4A46_4543;

  localparam logic [5:0] WORD_ID             = 6'd0;
  localparam logic [5:0] WORD_CONTROL        = 6'd1;
  localparam logic [5:0] WORD_STATUS         = 6'd2;
  localparam logic [5:0] WORD_ENABLE_TILE    = 6'd3;
  localparam logic [5:0] WORD_TILES          = 6'd4;
  localparam logic [5:0] WORD_CORRECTED_BITS = 6'd5;
  localparam logic [5:0] WORD_FAILED_DECODES = 6'd6;
  localparam logic [5:0] WORD_SWEEP_MAX      = 6'd7;
  localparam logic [5:0] WORD_STALL_CYCLES   = 6'd8;
  localparam logic [5:0] WORD_RESTARTS       = 6'd9;
  localparam logic [5:0] WORD_RESTART_POINT  = 6'd10;

  // address phase
  logic       transfer;
  logic [5:0] word;
  logic       bad_request;
  logic       read_request;
  logic       write_request;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word = ahb_haddr[7:2];
  assign bad_request = (ahb_haddr[1:0] != 2'b00)
                     | (word > WORD_RESTART_POINT)
                     | (ahb_hsize != 3'b010)
                     | (ahb_hwrite & (word != WORD_CONTROL));
  assign read_request = transfer & !ahb_hwrite & !bad_request;
  assign write_request = transfer & ahb_hwrite & !bad_request;

  // response
  logic error_first;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      error_first <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (error_first) begin
      error_first <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
    end else begin
      error_first <= transfer & bad_request;
      ahb_hreadyout <= !(transfer & bad_request);
      ahb_hresp <= transfer & bad_request;
    end
  end

  // control register, written in the data phase
  logic control_write;
  logic control_enable;
  logic control_next;
  logic unused_inputs;

  // only ENABLE is stored, and htrans[1] alone tells a transfer
  assign unused_inputs = ^{ahb_htrans[0], ahb_hwdata[31:1]};

  assign control_next = control_write ? ahb_hwdata[0] : control_enable;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      control_write <= 1'b0;
      control_enable <= 1'b1;
    end else begin
      control_write <= write_request;
      control_enable <= control_next;
    end
  end

  // enable and core reset crossings
  sync_cell u_enable_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (control_enable),
    .data_out (core_enable)
  );

  logic core_ready;

  sync_cell u_core_ready_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .data_in  (core_rst_n),
    .data_out (core_ready)
  );

  // core snapshot
  logic        request;
  logic        acknowledge_synced;
  logic [4:0]  settle_count;
  logic        take_snapshot;
  logic        snapshot_clk;
  logic        snapshot_enable_active;
  logic        snapshot_overrun;
  logic [15:0] snapshot_enable_tile;
  logic [31:0] snapshot_tiles;
  logic [31:0] snapshot_corrected_bits;
  logic [31:0] snapshot_failed_decodes;
  logic [31:0] snapshot_sweep_max;
  logic [31:0] snapshot_stall_cycles;
  logic [31:0] snapshot_restarts;
  logic [22:0] snapshot_restart_point;
  logic        request_seen;

  sync_cell u_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (request_seen),
    .data_out (acknowledge_synced)
  );

  // A core reset drops the request toggle while the fabric may still be
  // copying on its last change. The core waits 31 cycles after the reset,
  // longer than that copy and the acknowledge's return, before it moves
  // the snapshot again.
  assign take_snapshot = (&settle_count) & (request == acknowledge_synced);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle_count <= 5'd0;
      request <= 1'b0;
    end else begin
      if (!(&settle_count)) begin
        settle_count <= settle_count + 5'd1;
      end
      if (take_snapshot) begin
        request <= !request;
      end
    end
  end

  clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (take_snapshot),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_enable_active <= core_enable_active;
    snapshot_overrun <= core_overrun;
    snapshot_enable_tile <= core_enable_tile;
    snapshot_tiles <= core_tiles;
    snapshot_corrected_bits <= core_corrected_bits;
    snapshot_failed_decodes <= core_failed_decodes;
    snapshot_sweep_max <= core_sweep_max;
    snapshot_stall_cycles <= core_stall_cycles;
    snapshot_restarts <= core_restarts;
    snapshot_restart_point <= core_restart_point;
  end

  // fabric shadows
  logic        request_synced;
  logic        copy;
  logic        shadow_loaded;
  logic        shadow_clk;
  logic        shadow_enable_active;
  logic        shadow_overrun;
  logic [15:0] shadow_enable_tile;
  logic [31:0] shadow_tiles;
  logic [31:0] shadow_corrected_bits;
  logic [31:0] shadow_failed_decodes;
  logic [31:0] shadow_sweep_max;
  logic [31:0] shadow_stall_cycles;
  logic [31:0] shadow_restarts;
  logic [22:0] shadow_restart_point;

  sync_cell u_request_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign copy = request_synced != request_seen;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      request_seen <= 1'b0;
      shadow_loaded <= 1'b0;
    end else if (copy) begin
      request_seen <= request_synced;
      shadow_loaded <= 1'b1;
    end
  end

  clock_gate u_shadow_gate (
    .clk         (fabric_clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_enable_active <= snapshot_enable_active;
    shadow_overrun <= snapshot_overrun;
    shadow_enable_tile <= snapshot_enable_tile;
    shadow_tiles <= snapshot_tiles;
    shadow_corrected_bits <= snapshot_corrected_bits;
    shadow_failed_decodes <= snapshot_failed_decodes;
    shadow_sweep_max <= snapshot_sweep_max;
    shadow_stall_cycles <= snapshot_stall_cycles;
    shadow_restarts <= snapshot_restarts;
    shadow_restart_point <= snapshot_restart_point;
  end

  // read data, registered in the address phase
  logic [31:0] shadow_mask;
  logic [31:0] read_value;

  assign shadow_mask = {32{shadow_loaded}};

  always_comb begin
    case (word)
      WORD_ID:             read_value = DESIGN_ID;
      WORD_CONTROL:        read_value = {31'd0, control_next};
      WORD_STATUS:         read_value = {29'd0, shadow_overrun & shadow_loaded, core_ready, shadow_enable_active & shadow_loaded};
      WORD_ENABLE_TILE:    read_value = {16'd0, shadow_enable_tile & shadow_mask[15:0]};
      WORD_TILES:          read_value = shadow_tiles & shadow_mask;
      WORD_CORRECTED_BITS: read_value = shadow_corrected_bits & shadow_mask;
      WORD_FAILED_DECODES: read_value = shadow_failed_decodes & shadow_mask;
      WORD_SWEEP_MAX:      read_value = shadow_sweep_max & shadow_mask;
      WORD_STALL_CYCLES:   read_value = shadow_stall_cycles & shadow_mask;
      WORD_RESTARTS:       read_value = shadow_restarts & shadow_mask;
      WORD_RESTART_POINT:  read_value = {shadow_restarts[7:0], 1'b0, shadow_restart_point} & shadow_mask;
      default:             read_value = 32'd0;
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= read_request ? read_value : 32'd0;
    end
  end

endmodule

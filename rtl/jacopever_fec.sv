module jacopever_fec (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic         out_first,
  output logic [127:0] out_data,
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_core_in,
  output logic [7:0]   scan_core_out,
  input  logic         scan_fabric_in,
  output logic         scan_fabric_out
);

  // resets
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_sync_n)
  );

  reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_pin_n (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (fabric_rst_sync_n)
  );

  // scan chains are stitched after placement
  logic unused_scan_inputs;

  assign unused_scan_inputs = ^{scan_core_in, scan_fabric_in};
  assign scan_core_out = '0;
  assign scan_fabric_out = 1'b0;

  // sweep and hold
  logic        advance;
  logic [3:0]  bank_hold;
  logic [3:0]  bank_drain;
  logic        router_hold;
  logic        router_flips_clear;
  logic        sweep_start;
  logic [15:0] sweep_tile;
  logic        sweep_started;
  logic [6:0]  sweep_index;
  logic        flips_done;
  logic        tile_ready;
  logic        tile_handed_off;
  logic        overrun;
  logic        window_restart;
  logic        restart_current;
  logic        sweep_issuing;
  logic        work_current;
  logic        work_previous;
  logic        output_waiting;
  logic        core_enable;

  // stage I
  logic             issue_valid;
  logic [6:0]       issue_address;
  logic             issue_age0;
  logic             issue_enabled;
  logic             acc_rd_en;
  logic             acc_rd_half;
  logic [1:0]       acc_rd_quarter;
  logic [7:0][16:0] acc_rd_data;

  // decoders
  logic [3:0]           decode_frozen;
  logic                 decode_skip;
  logic                 route_skip;
  logic                 route_drop;
  logic                 route_drop_fresh;
  logic [7:0][16:0]     decode_syndrome;
  logic [7:0]           decode_enable;
  logic [7:0]           decode_attempt;
  logic [7:0]           decode_accept;
  logic [7:0][1:0]      decode_flip_valid;
  logic [7:0][1:0][7:0] decode_flip_bit;
  logic [7:0][1:0][5:0] decode_flip_residue;
  logic [7:0][1:0][7:0] decode_flip_ahead;

  // stage F and R
  logic                  route_half;
  logic [1:0]            route_quarter;
  logic [3:0][3:0]       route_tile_after;
  logic [3:0][3:0]       route_tile_before;
  logic [3:0]            route_live;
  logic [3:0]            route_kept;
  logic [2:0]            route_own_offset;
  logic [5:0]            route_own_base;
  logic [1:0][3:0][5:0]  route_half_sram;
  logic [1:0][3:0][5:0]  route_half_address;
  logic [6:0]            write_address;
  logic                  purge;
  logic [3:0]            purge_slot;
  logic [3:0]            delta_accept;
  logic [3:0]            delta_load;
  logic [3:0][3:0]       delta_valid;
  logic [3:0][3:0][6:0]  delta_address;
  logic [3:0][3:0]       delta_slot;
  logic [3:0][3:0][16:0] delta_value;
  logic [5:0][3:0]       flip_valid;
  logic [5:0][3:0][5:0]  flip_addr;
  logic [5:0][3:0][7:0]  flip_bit;
  logic [5:0]            flip_ready;
  logic [5:0][5:0]       flip_writes;
  logic [5:0][2:0]       writes_in_lanes;
  logic [5:0][4:0]       writes_held;
  logic [5:0][4:0]       writes_next;

  // register values
  logic        enable_active;
  logic [15:0] enable_tile;
  logic [31:0] tiles;
  logic [31:0] corrected_bits;
  logic [31:0] failed_decodes;
  logic [31:0] sweep_max;
  logic [31:0] stall_cycles;
  logic [31:0] restarts;
  logic [22:0] restart_point;

  decode_scheduler u_scheduler (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .tile_ready         (tile_ready),
    .tile_handed_off    (tile_handed_off),
    .core_enable        (core_enable),
    .bank_hold          (bank_hold),
    .bank_drain         (bank_drain),
    .router_hold        (router_hold),
    .router_flips_clear (router_flips_clear),
    .window_restart     (window_restart),
    .restart_current    (restart_current),
    .output_waiting     (output_waiting),
    .advance            (advance),
    .sweep_start        (sweep_start),
    .sweep_tile         (sweep_tile),
    .sweep_started      (sweep_started),
    .sweep_index        (sweep_index),
    .flips_done         (flips_done),
    .sweep_issuing      (sweep_issuing),
    .work_current       (work_current),
    .work_previous      (work_previous),
    .issue_valid        (issue_valid),
    .issue_address      (issue_address),
    .issue_age0         (issue_age0),
    .issue_enabled      (issue_enabled),
    .acc_rd_en          (acc_rd_en),
    .acc_rd_half        (acc_rd_half),
    .acc_rd_quarter     (acc_rd_quarter),
    .decode_frozen      (decode_frozen),
    .decode_skip        (decode_skip),
    .route_skip         (route_skip),
    .route_drop         (route_drop),
    .route_drop_fresh   (route_drop_fresh),
    .route_half         (route_half),
    .route_quarter      (route_quarter),
    .route_tile_after   (route_tile_after),
    .route_tile_before  (route_tile_before),
    .route_live         (route_live),
    .route_kept         (route_kept),
    .route_own_offset   (route_own_offset),
    .route_own_base     (route_own_base),
    .route_half_sram    (route_half_sram),
    .route_half_address (route_half_address),
    .write_address      (write_address),
    .purge              (purge),
    .purge_slot         (purge_slot),
    .enable_active      (enable_active),
    .enable_tile        (enable_tile),
    .tiles              (tiles),
    .sweep_max          (sweep_max),
    .stall_cycles       (stall_cycles),
    .restarts           (restarts),
    .restart_point      (restart_point)
  );

  // bank b holds rows 2b and 2b + 1 of every group of eight
  for (genvar b = 0; b < 4; b++) begin : g_bank
    syndrome_bank u_bank (
      .clk             (core_clk),
      .rst_n           (core_rst_sync_n),
      .scan_en         (scan_en),
      .advance         (advance),
      .issue_valid     (issue_valid),
      .issue_address   (issue_address),
      .issue_age0      (issue_age0),
      .issue_enabled   (issue_enabled),
      .intake_syndrome (acc_rd_data[2 * b +: 2]),
      .decode_syndrome (decode_syndrome[2 * b +: 2]),
      .decode_enable   (decode_enable[2 * b +: 2]),
      .decode_attempt  (decode_attempt[2 * b +: 2]),
      .decode_accept   (decode_accept[2 * b +: 2]),
      .write_address   (write_address),
      .purge           (purge),
      .purge_slot      (purge_slot),
      .delta_drop      (window_restart),
      .delta_load      (delta_load[b]),
      .delta_valid     (delta_valid[b]),
      .delta_address   (delta_address[b]),
      .delta_slot      (delta_slot[b]),
      .delta_value     (delta_value[b]),
      .delta_accept    (delta_accept[b]),
      .drain_request   (bank_drain[b]),
      .hold_request    (bank_hold[b])
    );
  end

  for (genvar d = 0; d < 8; d++) begin : g_decoder
    component_decoder u_decoder (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .scan_en        (scan_en),
      .advance        (advance),
      .in_decode      (decode_enable[d]),
      .in_syndrome    (decode_syndrome[d]),
      .in_frozen      (decode_frozen),
      .in_skip        (decode_skip),
      .out_attempt    (decode_attempt[d]),
      .out_accept     (decode_accept[d]),
      .out_flip_valid (decode_flip_valid[d]),
      .out_flip_bit   (decode_flip_bit[d]),
      .out_flip_residue (decode_flip_residue[d]),
      .flip_bit_ahead (decode_flip_ahead[d])
    );
  end

  correction_router u_router (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .decode_attempt     (decode_attempt),
    .decode_accept      (decode_accept),
    .decode_flip_valid  (decode_flip_valid),
    .decode_flip_bit    (decode_flip_bit),
    .decode_flip_residue (decode_flip_residue),
    .decode_flip_ahead  (decode_flip_ahead),
    .route_skip         (route_skip),
    .route_drop         (route_drop),
    .route_drop_fresh   (route_drop_fresh),
    .route_restart      (window_restart),
    .route_half         (route_half),
    .route_quarter      (route_quarter),
    .route_tile_after   (route_tile_after),
    .route_tile_before  (route_tile_before),
    .route_live         (route_live),
    .route_kept         (route_kept),
    .route_own_offset   (route_own_offset),
    .route_own_base     (route_own_base),
    .route_half_sram    (route_half_sram),
    .route_half_address (route_half_address),
    .delta_accept       (delta_accept),
    .delta_load         (delta_load),
    .delta_valid        (delta_valid),
    .delta_address      (delta_address),
    .delta_slot         (delta_slot),
    .delta_value        (delta_value),
    .flip_valid         (flip_valid),
    .flip_addr          (flip_addr),
    .flip_bit           (flip_bit),
    .flip_ready         (flip_ready),
    .hold_request       (router_hold),
    .flips_clear        (router_flips_clear),
    .writes_held        (writes_held),
    .writes_next        (writes_next),
    .writes_in_lanes    (writes_in_lanes),
    .corrected_bits     (corrected_bits),
    .failed_decodes     (failed_decodes)
  );

  // ring side
  logic [5:0]   ring_write_soon;
  logic [5:0]   ring_write;
  logic [5:0]   ring_write_address;
  logic [255:0] ring_write_data;
  logic         ring_request;
  logic [5:0]   ring_request_sram;
  logic [5:0]   ring_request_address;
  logic [1:0]   ring_request_group;
  logic         ring_return_valid;
  logic [4:0]   ring_return_word;
  logic [255:0] ring_return_data;
  logic [5:0]   ring_read_want;
  logic [5:0]   ring_read_want_address;
  logic [5:0]   ring_read_clear;
  logic [5:0]   ring_read_soon;
  logic [5:0]   ring_read;
  logic [5:0]   ring_read_address;
  logic [255:0] ring_read_data;

  tile_intake u_intake (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .in_valid             (in_valid),
    .in_first             (in_first),
    .in_data              (in_data),
    .sweep_start          (sweep_start),
    .sweep_started        (sweep_started),
    .sweep_tile           (sweep_tile),
    .sweep_index          (sweep_index),
    .sweep_issuing        (sweep_issuing),
    .work_current         (work_current),
    .work_previous        (work_previous),
    .flip_writes          (flip_writes),
    .writes_in_lanes      (writes_in_lanes),
    .writes_held          (writes_held),
    .writes_next          (writes_next),
    .tile_ready           (tile_ready),
    .tile_handed_off      (tile_handed_off),
    .overrun              (overrun),
    .window_restart       (window_restart),
    .restart_current      (restart_current),
    .acc_rd_en            (acc_rd_en),
    .acc_rd_half          (acc_rd_half),
    .acc_rd_quarter       (acc_rd_quarter),
    .acc_rd_data          (acc_rd_data),
    .ring_write_soon      (ring_write_soon),
    .ring_write           (ring_write),
    .ring_write_address   (ring_write_address),
    .ring_write_data      (ring_write_data),
    .ring_request         (ring_request),
    .ring_request_sram    (ring_request_sram),
    .ring_request_address (ring_request_address),
    .ring_request_group   (ring_request_group),
    .ring_return_valid    (ring_return_valid),
    .ring_return_word     (ring_return_word),
    .ring_return_data     (ring_return_data),
    .output_read          (ring_read)
  );

  tile_ring u_ring (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .scan_en                (scan_en),
    .flip_valid             (flip_valid),
    .flip_addr              (flip_addr),
    .flip_bit               (flip_bit),
    .flip_ready             (flip_ready),
    .flip_writes            (flip_writes),
    .ring_write_soon        (ring_write_soon),
    .ring_write             (ring_write),
    .ring_write_address     (ring_write_address),
    .ring_write_data        (ring_write_data),
    .ring_request           (ring_request),
    .ring_request_sram      (ring_request_sram),
    .ring_request_address   (ring_request_address),
    .ring_request_group     (ring_request_group),
    .ring_return_valid      (ring_return_valid),
    .ring_return_word       (ring_return_word),
    .ring_return_data       (ring_return_data),
    .ring_read_want         (ring_read_want),
    .ring_read_want_address (ring_read_want_address),
    .ring_read_clear        (ring_read_clear),
    .ring_read_soon         (ring_read_soon),
    .ring_read              (ring_read),
    .ring_read_address      (ring_read_address),
    .ring_read_data         (ring_read_data)
  );

  tile_output u_output (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .scan_en                (scan_en),
    .sweep_start            (sweep_start),
    .sweep_started          (sweep_started),
    .sweep_tile             (sweep_tile),
    .flips_done             (flips_done),
    .ring_write_soon        (ring_write_soon),
    .tile_waiting           (output_waiting),
    .out_valid              (out_valid),
    .out_first              (out_first),
    .out_data               (out_data),
    .ring_read_want         (ring_read_want),
    .ring_read_want_address (ring_read_want_address),
    .ring_read_clear        (ring_read_clear),
    .ring_read_soon         (ring_read_soon),
    .ring_read              (ring_read),
    .ring_read_address      (ring_read_address),
    .ring_read_data         (ring_read_data)
  );

  // registers
  control_regs u_control (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_sync_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .scan_en             (scan_en),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .core_enable         (core_enable),
    .core_enable_active  (enable_active),
    .core_overrun        (overrun),
    .core_enable_tile    (enable_tile),
    .core_tiles          (tiles),
    .core_corrected_bits (corrected_bits),
    .core_failed_decodes (failed_decodes),
    .core_sweep_max      (sweep_max),
    .core_stall_cycles   (stall_cycles),
    .core_restarts       (restarts),
    .core_restart_point  (restart_point)
  );

endmodule

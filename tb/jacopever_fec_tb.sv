`timescale 1ns/1ps

module jacopever_fec_tb;

  import jfec_model_pkg::*;
  import jfec_bench_pkg::*;

  // sustained workload error rate
  localparam int unsigned THRESHOLD_PPM = 7500;

  localparam int TILE_PERIOD = 85;
  localparam int SWEEP_LIMIT = 85;
  localparam int STEADY_TILE = 17;
  localparam int WINDOW = 10;
  localparam int LAG_TOLERANCE = 2;
  localparam int INVERTED_SPACING = 150;
  localparam int OVERLOAD_SPACING = 200;
  localparam real FABRIC_PERIOD = 2.0;
  localparam real FABRIC_HOLD = 0.3;
  localparam int WATCHDOG_CYCLES = 40000;

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h04;
  localparam logic [7:0] STATUS_ADDRESS = 8'h08;
  localparam logic [7:0] ENABLE_TILE_ADDRESS = 8'h0C;
  localparam logic [7:0] TILES_ADDRESS = 8'h10;
  localparam logic [7:0] CORRECTED_ADDRESS = 8'h14;
  localparam logic [7:0] FAILED_ADDRESS = 8'h18;
  localparam logic [7:0] SWEEP_MAX_ADDRESS = 8'h1C;
  localparam logic [7:0] STALL_ADDRESS = 8'h20;
  localparam logic [7:0] RESTARTS_ADDRESS = 8'h24;
  localparam logic [7:0] RESTART_POINT_ADDRESS = 8'h28;
  localparam logic [7:0] UNMAPPED_ADDRESS = 8'h2C;
  localparam logic [31:0] ID_VALUE = 32'h4A464543;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  localparam int PROBE_DELTAS = 0;
  localparam int PROBE_FLIPS = 1;
  localparam int PROBE_FAILED = 2;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic [127:0] in_data = '0;
  logic         out_valid;
  logic         out_first;
  logic [127:0] out_data;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_core_in = '0;
  logic [7:0]   scan_core_out;
  logic         scan_fabric_in = 1'b0;
  logic         scan_fabric_out;

  // hready of the bus is low while another slave inserts a wait state
  logic other_slave_wait = 1'b0;
  assign ahb_hready = ahb_hreadyout & !other_slave_wait;

  jacopever_fec dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_data         (in_data),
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
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_core_in    (scan_core_in),
    .scan_core_out   (scan_core_out),
    .scan_fabric_in  (scan_fabric_in),
    .scan_fabric_out (scan_fabric_out)
  );

  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 0.833;
  int failures = 0;
  int data_failures = 0;

  jfec_rng rng;
  jfec_rng bus_rng;
  jfec_encoder encoder;
  jfec_channel channel;
  jfec_model model;
  error_plan plan;
  int unsigned ber_ppm = 0;

  // current core reset epoch
  logic [127:0] sent_words [$];
  logic [127:0] clean_words [$];
  int tiles_sent = 0;
  int tiles_started = 0;
  logic [127:0] received_words [$];
  logic [127:0] expected_words [$];
  int received_in_tile = 0;
  int enable_change_tile [$];
  bit enable_change_value [$];
  bit control_value = 1'b1;
  int core_releases = 0;
  longint release_cycle = 0;

  // window restarts read from RESTART_POINT: tile R and cut index
  int restart_tile [$];
  int restart_cut [$];
  int restart_count_seen = 0;

  int probe_kind [$];
  int probe_tile [$];
  int probe_index [$];
  int probe_bank [$];
  int probe_value [$];
  bit expect_rejection_at_enable = 1'b0;
  int minimum_stalls = 0;
  int minimum_sweep_max = 0;

  // core cycles of each tile's last input word and first output word
  longint core_cycle = 0;
  longint first_word_cycle [$];
  longint last_word_cycle [$];
  longint output_start_cycle [$];
  int lag_events [$];
  bit whole_tiles = 1'b0;
  bit probes_to_cut = 1'b0;
  int last_word_gap = 0;
  bit overrun_read = 1'b0;

  // clocks
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core clock period %0.3f ns", core_period);
    end
    period_ps = $rtoi(core_period * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // fabric clock with an odd offset to the core clock
  initial begin
    #0.377;
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  initial begin
    #1;
    #(WATCHDOG_CYCLES * core_period - 1);
    fail("watchdog expired");
    $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

  function automatic void fail(string message);
    failures++;
    if (failures - data_failures <= 100) $display("FAIL %0t %s", $time, message);
  endfunction

  // output words get fewer lines, so that the other failures stay visible
  function automatic void fail_data(string message);
    failures++;
    data_failures++;
    if (data_failures <= 24) $display("FAIL %0t %s", $time, message);
    if (data_failures == 24) $display("FAIL further output words are counted only");
  endfunction

  // core domain reset state
  logic [1:0] core_sync_view = 2'b11;
  bit core_in_reset = 1'b0;
  bit core_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    check_output();
    core_cycle++;
    core_in_reset = !core_sync_view[1];
    if (core_in_reset) core_reset_seen = 1'b1;
    core_sync_view = {core_sync_view[0], core_rst_n};
  end

  function automatic string restart_list();
    string text;
    if (restart_tile.size() == 0) return "none";
    text = "";
    foreach (restart_tile[i]) text = {text, i == 0 ? "" : ", ", $sformatf("tile %0d cut %0d", restart_tile[i], restart_cut[i])};
    return text;
  endfunction

  function automatic void check_output();
    if (!core_reset_seen) return;
    if (out_valid === 1'b1) begin
      if (core_in_reset) fail("out_valid high while the core is in reset");
      if (out_first === 1'b1) begin
        if (received_words.size() / 64 + WINDOW >= tiles_sent)
          fail($sformatf("output tile %0d starts before input tile %0d is complete", received_words.size() / 64, received_words.size() / 64 + WINDOW));
        if (received_in_tile != 0) begin
          fail($sformatf("output tile %0d ended after %0d words", received_words.size() / 64, received_in_tile));
          repeat (received_in_tile) void'(received_words.pop_back());
          void'(output_start_cycle.pop_back());
        end
        received_words.push_back(out_data);
        received_in_tile = 1;
        output_start_cycle.push_back(core_cycle);
      end else if (out_first !== 1'b0) begin
        fail("out_first unknown while out_valid is high");
      end else if (received_in_tile == 0) begin
        fail($sformatf("output word after tile %0d without out_first", received_words.size() / 64));
      end else begin
        received_words.push_back(out_data);
        received_in_tile = (received_in_tile == 63) ? 0 : received_in_tile + 1;
      end
    end else if (out_valid === 1'b0) begin
      if (out_first !== 1'b0) fail("out_first high while out_valid is low");
      if (out_data !== '0) fail("out_data not zero while out_valid is low");
    end else begin
      fail("out_valid unknown");
    end
  endfunction

  // fabric domain reset state
  logic [1:0] fabric_sync_view = 2'b11;
  bit fabric_in_reset = 1'b0;
  bit fabric_reset_seen = 1'b0;

  bit read_data_phase = 1'b0;

  always @(posedge fabric_clk) begin
    if (fabric_reset_seen && fabric_in_reset) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)
        fail($sformatf("AHB outputs in fabric reset: hreadyout %b hresp %b hrdata %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end else if (fabric_reset_seen && !read_data_phase && ahb_hrdata !== '0) begin
      fail($sformatf("ahb_hrdata %h outside the data phase of a read", ahb_hrdata));
    end
    fabric_in_reset = !fabric_sync_view[1];
    if (fabric_in_reset) fabric_reset_seen = 1'b1;
    if (!(read_data_phase && ahb_hreadyout === 1'b0))
      read_data_phase = !fabric_in_reset && ahb_hsel && ahb_hready && ahb_htrans[1] && !ahb_hwrite;
    fabric_sync_view = {fabric_sync_view[0], fabric_rst_n};
  end

  // Inputs change a little after the rising edge and outputs are sampled at
  // the edge. Verilator lets the design see, at the same edge, a nonblocking
  // assignment made by a process that resumes on that edge.
  task automatic core_step();
    @(posedge core_clk);
    #(0.2 * core_period);
  endtask

  task automatic fabric_step();
    @(posedge fabric_clk);
    #(FABRIC_HOLD);
  endtask

  // stream driver
  task automatic drive_word(bit valid, bit first, logic [127:0] data);
    in_valid <= valid;
    in_first <= first;
    in_data <= data;
    core_step();
  endtask

  function automatic logic [127:0] garbage();
    logic [127:0] value;
    for (int i = 0; i < 4; i++) value[32 * i +: 32] = rng.next32();
    return value;
  endfunction

  // idle runs between words
  function automatic void make_gaps(int spacing, output int gaps [65]);
    int budget;
    int run;
    int position;
    for (int i = 0; i < 65; i++) gaps[i] = 0;
    budget = spacing - 64;
    if (whole_tiles) begin
      gaps[63] = last_word_gap;
      gaps[64] = budget - last_word_gap;
      budget = 0;
    end
    while (budget > 0) begin
      run = 1 + rng.next32() % 4;
      if (run > budget) run = budget;
      position = 1 + rng.next32() % 64;
      gaps[position] += run;
      budget -= run;
    end
  endfunction

  task automatic send_tile(int spacing);
    logic [127:0] words [64];
    int gaps [65];
    encoder.next_tile(words);
    for (int w = 0; w < 64; w++) clean_words.push_back(words[w]);
    if (ber_ppm > 0) void'(channel.corrupt(words));
    plan.apply(tiles_sent, words);
    make_gaps(spacing, gaps);
    tiles_started = tiles_sent + 1;
    for (int w = 0; w < 64; w++) begin
      repeat (gaps[w]) drive_word(1'b0, 1'b0, garbage());
      drive_word(1'b1, w == 0, words[w]);
      if (w == 0) first_word_cycle.push_back(core_cycle);
    end
    for (int w = 0; w < 64; w++) sent_words.push_back(words[w]);
    last_word_cycle.push_back(core_cycle);
    tiles_sent++;
    repeat (gaps[64]) drive_word(1'b0, 1'b0, garbage());
  endtask

  task automatic send_tiles(int count, int spacing_min, int spacing_max);
    for (int t = 0; t < count; t++) send_tile(spacing_min + rng.next32() % (spacing_max - spacing_min + 1));
    in_valid <= 1'b0;
    in_first <= 1'b0;
  endtask

  function automatic void set_error_rate(int unsigned ppm);
    ber_ppm = ppm;
    channel = new(64'(seed) * 7919 + 64'(ppm), ppm);
  endfunction

  function automatic void start_epoch(bit restart_encoder = 1'b1);
    sent_words.delete();
    clean_words.delete();
    received_words.delete();
    received_in_tile = 0;
    first_word_cycle.delete();
    last_word_cycle.delete();
    output_start_cycle.delete();
    tiles_sent = 0;
    tiles_started = 0;
    enable_change_tile.delete();
    enable_change_value.delete();
    enable_change_tile.push_back(0);
    enable_change_value.push_back(control_value);
    restart_tile.delete();
    restart_cut.delete();
    restart_count_seen = 0;
    probe_kind.delete();
    probe_tile.delete();
    probe_index.delete();
    probe_bank.delete();
    probe_value.delete();
    plan.clear();
    if (restart_encoder) encoder.reset();
  endfunction

  // releases a pin between edges, then offers a tile start at the first two
  // edges, which the domain must ignore
  task automatic release_core_reset();
    #(0.4 * core_period);
    core_rst_n = 1'b1;
    drive_word(1'b1, 1'b1, garbage());
    drive_word(1'b1, 1'b1, garbage());
    core_releases++;
    release_cycle = core_cycle;
  endtask

  // core reset in mid-tile; the far encoder goes on through it unless it is
  // restarted with the decoder
  task automatic core_reset_in_tile(int words_before, int hold_cycles, bit restart_encoder = 1'b1, bit clean_line = 1'b0);
    logic [127:0] words [64];
    encoder.next_tile(words);
    for (int w = 0; w < words_before; w++) drive_word(1'b1, w == 0, words[w]);
    #(0.4 * core_period);
    core_rst_n = 1'b0;
    for (int w = words_before; w < 64; w++) drive_word(1'b1, 1'b0, words[w]);
    check_epoch(1'b1);
    if (clean_line) check_clean(0, received_words.size() / 64 - 1);
    if (restart_encoder) $display("core reset: epoch closed after %0d input tiles, encoder restarted", tiles_sent);
    else $display("core reset: epoch closed after %0d input tiles, encoder running on", tiles_sent);
    start_epoch(restart_encoder);
    for (int c = 0; c < hold_cycles; c++) begin
      bit valid;
      bit first;
      valid = 1'(rng.next32() % 2);
      first = 1'(rng.next32() % 2);
      drive_word(valid, first, garbage());
    end
    release_core_reset();
  endtask

  function automatic bit enable_of(int tile);
    bit value;
    value = 1'b1;
    foreach (enable_change_tile[i]) if (enable_change_tile[i] <= tile) value = enable_change_value[i];
    return value;
  endfunction

  function automatic void add_probe(int kind, int tile, int index, int bank, int value);
    probe_kind.push_back(kind);
    probe_tile.push_back(tile);
    probe_index.push_back(index);
    probe_bank.push_back(bank);
    probe_value.push_back(value);
  endfunction

  // Stage R passes four deltas a bank each cycle, and the banks go in
  // parallel, so every index with more holds the pipeline. Indices past 71
  // are left out because their holds can fall after the end of the sweep.
  // SWEEP_MAX takes only the sweeps from tile 17 on.
  function automatic int hold_floor(int cut);
    int holds;
    holds = 0;
    for (int i = 0; i < 72 && i < cut; i++) begin
      int most;
      most = 0;
      for (int b = 0; b < 4; b++) if ((model.deltas_at(i, b) + 3) / 4 - 1 > most) most = (model.deltas_at(i, b) + 3) / 4 - 1;
      holds += most;
    end
    return holds;
  endfunction

  function automatic void count_holds(int tile);
    int sweep_holds;
    if (model.cut_of_sweep(tile) < 80) return;
    sweep_holds = hold_floor(80);
    minimum_stalls += sweep_holds;
    if (tile >= model.window_start + STEADY_TILE && 80 + sweep_holds > minimum_sweep_max) minimum_sweep_max = 80 + sweep_holds;
  endfunction

  // planned events in the model
  function automatic void check_probes(int tile);
    foreach (probe_tile[i]) begin
      int seen;
      string what;
      if (probe_tile[i] != tile) continue;
      if (probes_to_cut && probe_index[i] >= model.cut_of_sweep(tile)) continue;
      case (probe_kind[i])
        PROBE_DELTAS: begin
          seen = model.deltas_at(probe_index[i], probe_bank[i]);
          what = $sformatf("deltas to bank %0d at index %0d", probe_bank[i], probe_index[i]);
        end
        PROBE_FLIPS: begin
          seen = model.flips_at(probe_index[i]);
          what = $sformatf("flips at index %0d", probe_index[i]);
        end
        default: begin
          seen = int'(model.failed_decodes);
          what = "failed decodes so far";
        end
      endcase
      if (seen != probe_value[i])
        fail($sformatf("stimulus: the model's sweep of tile %0d has %0d %s, %0d planned", tile, seen, what, probe_value[i]));
    end
  endfunction

  function automatic bit tile_equal(int received, int expected);
    if (expected < 0 || 64 * expected + 63 >= expected_words.size()) return 1'b0;
    for (int w = 0; w < 64; w++) if (received_words[64 * received + w] !== expected_words[64 * expected + w]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void compare_tile(int tile, int count);
    int wrong;
    wrong = 0;
    for (int w = 0; w < count; w++) begin
      logic [127:0] got;
      logic [127:0] expected;
      logic [127:0] difference;
      got = received_words[64 * tile + w];
      expected = expected_words[64 * tile + w];
      difference = got ^ expected;
      if (difference !== '0) begin
        int first_bit;
        first_bit = -1;
        for (int b = 127; b >= 0; b--) if (difference[b] !== 1'b0) first_bit = b;
        fail_data($sformatf("output tile %0d word %0d bit %0d (row %0d column %0d): %0d bits differ, got %h expected %h",
                            tile, w, first_bit, first_bit % 64, 2 * w + first_bit / 64, $countones(difference), got, expected));
        wrong++;
      end
    end
    if (wrong > 0 && count == 64) begin
      if (tile_equal(tile, tile - 1)) fail($sformatf("output tile %0d equals the model's tile %0d", tile, tile - 1));
      if (tile_equal(tile, tile + 1)) fail($sformatf("output tile %0d equals the model's tile %0d", tile, tile + 1));
    end
  endfunction

  // model run over the epoch
  function automatic void check_epoch(bit cut);
    logic [127:0] words [64];
    int complete;
    int partial;
    int needed;
    int limit;
    longint unsigned failed_before;
    complete = received_words.size() / 64;
    partial = received_in_tile;
    needed = complete + (partial > 0 ? 1 : 0);
    limit = tiles_sent > WINDOW ? tiles_sent - WINDOW : 0;
    if (!cut && (complete != limit || partial != 0))
      fail($sformatf("%0d output tiles and %0d words seen after %0d input tiles, %0d tiles expected", complete, partial, tiles_sent, limit));
    if (needed > limit) begin
      fail($sformatf("%0d output tiles seen after %0d input tiles", needed, tiles_sent));
      needed = limit;
      if (complete > limit) complete = limit;
    end

    model.reset();
    foreach (restart_tile[i]) model.add_restart(restart_tile[i], restart_cut[i]);
    minimum_stalls = 0;
    minimum_sweep_max = 0;
    for (int t = 0; t < tiles_sent; t++) begin
      if (cut && model.output_pending() >= needed) break;
      for (int w = 0; w < 64; w++) words[w] = sent_words[64 * t + w];
      failed_before = model.failed_decodes;
      model.push_tile(words, enable_of(t));
      check_probes(t);
      count_holds(t);
      if (expect_rejection_at_enable && t > 0 && enable_of(t) && !enable_of(t - 1)) begin
        if (model.failed_decodes == failed_before)
          fail($sformatf("stimulus: the first enabled sweep (tile %0d) rejects nothing", t));
        else
          $display("first enabled sweep, tile %0d: %0d decodes fail or are rejected", t, model.failed_decodes - failed_before);
      end
    end

    expected_words.delete();
    while (model.pop_output(words)) for (int w = 0; w < 64; w++) expected_words.push_back(words[w]);
    if (expected_words.size() < 64 * needed) fail($sformatf("model has %0d output tiles, %0d needed", expected_words.size() / 64, needed));
    for (int k = 0; k < needed && 64 * k < expected_words.size(); k++) compare_tile(k, k < complete ? 64 : partial);
  endfunction

  // AHB-Lite master
  task automatic ahb_transfer(input logic [7:0] address, input bit write, input logic [31:0] data,
                              input logic [2:0] size, input logic [1:0] trans,
                              output logic [31:0] read_data, output bit error);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= trans;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    @(posedge fabric_clk);
    if (ahb_hready !== 1'b1) fail($sformatf("address phase at %h sampled with hready %b", address, ahb_hready));
    #(FABRIC_HOLD);

    ahb_hsel <= 1'b0;
    ahb_htrans <= IDLE;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= 8'(bus_rng.next32());
    ahb_hwdata <= write ? data : bus_rng.next32();
    @(posedge fabric_clk);
    read_data = ahb_hrdata;
    error = 1'b0;
    if (ahb_hreadyout === 1'b1) begin
      if (ahb_hresp !== 1'b0) fail($sformatf("one-cycle response at %h with hresp %b", address, ahb_hresp));
    end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
      @(posedge fabric_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
        fail($sformatf("second ERROR cycle at %h: hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
      error = 1'b1;
    end else begin
      fail($sformatf("data phase at %h: hreadyout %b hresp %b, a wait state or unknown", address, ahb_hreadyout, ahb_hresp));
      while (ahb_hreadyout !== 1'b1) @(posedge fabric_clk);
    end
    #(FABRIC_HOLD);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    bit error;
    ahb_transfer(address, 1'b0, '0, 3'd2, NONSEQ, value, error);
    if (error) fail($sformatf("read of %h gets ERROR", address));
    if ($isunknown(value)) fail($sformatf("read of %h returns %h", address, value));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    ahb_transfer(address, 1'b1, value, 3'd2, NONSEQ, unused, error);
    if (error) fail($sformatf("write of %h gets ERROR", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic expect_error(input logic [7:0] address, input bit write, input logic [2:0] size);
    logic [31:0] unused;
    bit error;
    ahb_transfer(address, write, 32'h0, size, NONSEQ, unused, error);
    if (!error) fail($sformatf("%s at %h size %0d gets OKAY, ERROR expected", write ? "write" : "read", address, size));
    expect_register(CONTROL_ADDRESS, {31'd0, control_value});
  endtask

  // pipelined reads
  task automatic read_burst(input logic [7:0] addresses [], output logic [31:0] values []);
    values = new[addresses.size()];
    for (int i = 0; i <= addresses.size(); i++) begin
      if (i < addresses.size()) begin
        ahb_hsel <= 1'b1;
        ahb_haddr <= addresses[i];
        ahb_htrans <= (i == 0) ? NONSEQ : SEQ;
        ahb_hwrite <= 1'b0;
        ahb_hsize <= 3'd2;
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= IDLE;
      end
      @(posedge fabric_clk);
      if (i > 0) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("pipelined read of %h: hreadyout %b hresp %b", addresses[i - 1], ahb_hreadyout, ahb_hresp));
        values[i - 1] = ahb_hrdata;
      end
      #(FABRIC_HOLD);
    end
  endtask

  // read right after a write
  task automatic write_then_read(input logic [7:0] address, input logic [31:0] value, input logic [31:0] expected);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= NONSEQ;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    fabric_step();
    ahb_hwdata <= value;
    ahb_hwrite <= 1'b0;
    @(posedge fabric_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail($sformatf("write of %h before a read: hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
    #(FABRIC_HOLD);
    ahb_hsel <= 1'b0;
    ahb_htrans <= IDLE;
    @(posedge fabric_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== expected)
      fail($sformatf("read of %h right after its write: hreadyout %b hresp %b data %h, %h expected", address, ahb_hreadyout, ahb_hresp, ahb_hrdata, expected));
    #(FABRIC_HOLD);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) fabric_step();
  endtask

  // enable history from ENABLE_TILE
  task automatic resolve_enable(bit value);
    logic [31:0] status;
    logic [31:0] tile;
    int polls;
    polls = 0;
    status = '0;
    while (polls < 1000) begin
      read_register(STATUS_ADDRESS, status);
      if (status[0] == value && status[1]) break;
      wait_fabric(1);
      polls++;
    end
    if (status[0] != value || !status[1]) begin
      fail($sformatf("ENABLE_ACTIVE stays %b after CONTROL %b", status[0], value));
      return;
    end
    read_register(ENABLE_TILE_ADDRESS, tile);
    if (int'(tile) < enable_change_tile[$] || int'(tile) > tiles_started)
      fail($sformatf("ENABLE_TILE %0d outside tiles %0d to %0d", tile, enable_change_tile[$], tiles_started));
    enable_change_tile.push_back(int'(tile[15:0]));
    enable_change_value.push_back(value);
    $display("enable %b from the sweep of tile %0d, while tile %0d arrives", value, tile, tiles_started - 1);
  endtask

  task automatic change_enable(bit value);
    control_value = value;
    write_register(CONTROL_ADDRESS, {31'd0, value});
    resolve_enable(value);
  endtask

  task automatic wait_tile(int tile);
    wait (tiles_started >= tile + 1);
    fabric_step();
  endtask

  task automatic release_fabric_reset();
    #(0.35 * FABRIC_PERIOD);
    fabric_rst_n = 1'b1;
  endtask

  task automatic finish_run();
    logic [31:0] value;
    logic [31:0] stalls;
    int expected;
    int waited;
    expected = tiles_sent > WINDOW ? tiles_sent - WINDOW : 0;
    waited = 0;
    while ((received_words.size() / 64 < expected || received_in_tile != 0) && waited < 40 * TILE_PERIOD) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (3 * TILE_PERIOD) @(posedge core_clk);
    wait_fabric(60);
    check_epoch(1'b0);

    read_register(TILES_ADDRESS, value);
    if (value !== 32'(tiles_sent)) fail($sformatf("TILES reads %0d, %0d tiles sent", value, tiles_sent));
    if (longint'(value) != model.tiles) fail($sformatf("TILES reads %0d, model %0d", value, model.tiles));
    read_register(CORRECTED_ADDRESS, value);
    if (longint'(value) != saturate(model.corrected_bits))
      fail($sformatf("CORRECTED_BITS reads %0d, model %0d", value, model.corrected_bits));
    read_register(FAILED_ADDRESS, value);
    if (longint'(value) != saturate(model.failed_decodes))
      fail($sformatf("FAILED_DECODES reads %0d, model %0d", value, model.failed_decodes));
    read_register(RESTARTS_ADDRESS, value);
    if (longint'(value) != model.restarts)
      fail($sformatf("RESTARTS reads %0d, model %0d", value, model.restarts));
    expect_register(ID_ADDRESS, ID_VALUE);
    expect_register(CONTROL_ADDRESS, {31'd0, control_value});
    read_register(STATUS_ADDRESS, value);
    overrun_read = value[2];
    if (value[2]) fail("STATUS.OVERRUN is set, the decoder fell behind the stream");
    if (value !== {29'd0, value[2], 1'b1, enable_of(tiles_sent - 1)}) fail($sformatf("STATUS reads %h at the end", value));
    read_register(STALL_ADDRESS, stalls);
    read_register(SWEEP_MAX_ADDRESS, value);
    $display("tiles in %0d, out %0d, corrected bits %0d, failed decodes %0d, longest sweep %0d cycles, stall cycles %0d (%0d from deltas)",
             tiles_sent, received_words.size() / 64, model.corrected_bits, model.failed_decodes, value, stalls, minimum_stalls);

    // a sweep issues 80 indices, and only hold cycles lengthen it
    if (stalls < minimum_stalls)
      fail($sformatf("STALL_CYCLES %0d, the model's deltas alone hold %0d cycles", stalls, minimum_stalls));
    if (tiles_sent <= STEADY_TILE && value != 0)
      fail($sformatf("SWEEP_MAX %0d after %0d tiles, 0 until the sweep of tile %0d", value, tiles_sent, STEADY_TILE));
    if (tiles_sent > STEADY_TILE && (value < minimum_sweep_max || value > 81 + stalls))
      fail($sformatf("SWEEP_MAX %0d with STALL_CYCLES %0d, %0d or more expected", value, stalls, minimum_sweep_max));
    if (test_name == "overload" && value > OVERLOAD_SPACING)
      fail($sformatf("longest sweep %0d cycles, more than the tile spacing of %0d", value, OVERLOAD_SPACING));
    if (test_name == "inverted" && value > INVERTED_SPACING)
      fail($sformatf("longest sweep %0d cycles, more than the tile spacing of %0d", value, INVERTED_SPACING));
    if (test_name == "workload") begin
      $display("FIGURE sweep_cycles_max %0d", value);
      if (value > SWEEP_LIMIT) fail($sformatf("longest sweep %0d cycles, limit %0d", value, SWEEP_LIMIT));
    end
  endtask

  function automatic longint unsigned saturate(longint unsigned count);
    return count > 64'hFFFFFFFF ? 64'hFFFFFFFF : count;
  endfunction

  // What SWEEP_MAX must read in traffic: 0 until tile 17 is complete, and 80
  // or more once the output of tile 8, which runs in the sweep of tile 18,
  // started long enough ago for a snapshot. The margin after a core release
  // covers the first snapshot and a copy that was under way at the reset.
  localparam int SNAPSHOT_MARGIN = 100;
  localparam int SWEEP_MAX_FREE = 0;
  localparam int SWEEP_MAX_ZERO = 1;
  localparam int SWEEP_MAX_SET = 2;
  int sweep_max_checked [3] = '{0, 0, 0};

  function automatic int sweep_max_rule();
    if (core_rst_n !== 1'b1 || core_in_reset || core_cycle < release_cycle + 2 * SNAPSHOT_MARGIN) return SWEEP_MAX_FREE;
    if (tiles_sent <= STEADY_TILE) return SWEEP_MAX_ZERO;
    if (output_start_cycle.size() > STEADY_TILE + 1 - WINDOW && core_cycle > output_start_cycle[STEADY_TILE + 1 - WINDOW] + SNAPSHOT_MARGIN)
      return SWEEP_MAX_SET;
    return SWEEP_MAX_FREE;
  endfunction

  function automatic void check_sweep_max(int rule, logic [31:0] value);
    sweep_max_checked[rule]++;
    if (rule == SWEEP_MAX_ZERO && value !== 32'd0)
      fail($sformatf("SWEEP_MAX reads %0d with %0d tiles in, 0 until the sweep of tile %0d", value, tiles_sent, STEADY_TILE));
    if (rule == SWEEP_MAX_SET && value < 80)
      fail($sformatf("SWEEP_MAX reads %0d after the sweep of tile %0d", value, STEADY_TILE));
  endfunction

  task automatic read_sweep_max(output logic [31:0] value);
    int rule;
    rule = sweep_max_rule();
    read_register(SWEEP_MAX_ADDRESS, value);
    check_sweep_max(rule, value);
  endtask

  // counters never go back
  task automatic workload_control(int tiles);
    logic [31:0] value;
    logic [31:0] last [3];
    logic [7:0] addresses [3] = '{TILES_ADDRESS, SWEEP_MAX_ADDRESS, STALL_ADDRESS};
    last = '{0, 0, 0};
    while (tiles_sent < tiles) begin
      wait_fabric(150);
      for (int i = 0; i < 3; i++) begin
        if (addresses[i] == SWEEP_MAX_ADDRESS) read_sweep_max(value);
        else read_register(addresses[i], value);
        if (value < last[i]) fail($sformatf("register %h goes back from %0d to %0d", addresses[i], last[i], value));
        last[i] = value;
      end
    end
  endtask

  task automatic run_workload();
    set_error_rate(THRESHOLD_PPM);
    fork
      send_tiles(50, TILE_PERIOD, TILE_PERIOD);
      workload_control(50);
    join
    if (sweep_max_checked[SWEEP_MAX_ZERO] == 0 || sweep_max_checked[SWEEP_MAX_SET] == 0)
      fail($sformatf("stimulus: SWEEP_MAX read %0d times before tile %0d and %0d times after its sweep", sweep_max_checked[SWEEP_MAX_ZERO], STEADY_TILE, sweep_max_checked[SWEEP_MAX_SET]));
  endtask

  // Sixteen deltas go to one bank from one issue cycle, in each plane. The
  // holds and drains that follow make a sweep far longer than 85 cycles, so
  // the tiles come slower to keep the intake from an overrun. The last burst
  // leaves bank 2's entry 13 full of a delta for tile n - 2 when the sweep of
  // tile n starts, and the slot of tile n - 10 has bit 3 clear there, so that
  // the purge compare of every entry is tried against its neighbour slot.
  // The burst of tile 38 is the worst case of the correction latency: its
  // sixteen deltas reach bank 1 while that buffer holds twelve entries, and
  // stage R held for none of the six indices before it. The bursts of tiles
  // 46 and 54 send banks 2 and 3 the deltas of 32 words in one sweep, and
  // each buffer peaks at 27 entries while it drains.
  localparam int CARRIED_BURST = 29;
  localparam int THRESHOLD_BURST = 38;
  localparam int THRESHOLD_BANK = 1;
  localparam int DEEP_BURSTS [2] = '{46, 54};

  task automatic run_bank_burst();
    int events [4] = '{8, 13, 18, 23};
    for (int e = 0; e < 4; e++) begin
      plan.add_bank_burst(events[e], 0, e);
      plan.add_bank_burst(events[e], 1, 3 - e);
      add_probe(PROBE_DELTAS, events[e], 4, e, 16);
      add_probe(PROBE_DELTAS, events[e], 12, 3 - e, 16);
    end
    plan.add_carried_burst(CARRIED_BURST, 0);
    add_probe(PROBE_DELTAS, CARRIED_BURST, 68, 2, 16);
    add_probe(PROBE_FLIPS, CARRIED_BURST + 1, 36, 0, 2);
    add_probe(PROBE_FLIPS, CARRIED_BURST + 1, 37, 0, 2);
    plan.add_threshold_burst(THRESHOLD_BURST, THRESHOLD_BANK);
    add_probe(PROBE_DELTAS, THRESHOLD_BURST, 4, THRESHOLD_BANK, 8);
    add_probe(PROBE_DELTAS, THRESHOLD_BURST, 14, THRESHOLD_BANK, 4);
    add_probe(PROBE_DELTAS, THRESHOLD_BURST, 15, THRESHOLD_BANK, 16);
    for (int i = 9; i < 15; i++) add_probe(PROBE_FLIPS, THRESHOLD_BURST, i, 0, i == 14 ? 4 : 0);
    foreach (DEEP_BURSTS[e]) begin
      plan.add_deep_burst(DEEP_BURSTS[e], 2 + e);
      add_probe(PROBE_DELTAS, DEEP_BURSTS[e], 5, 2 + e, 8);
      add_probe(PROBE_DELTAS, DEEP_BURSTS[e], 7, 2 + e, 16);
      add_probe(PROBE_DELTAS, DEEP_BURSTS[e], 12, 2 + e, 16);
      add_probe(PROBE_DELTAS, DEEP_BURSTS[e], 13, 2 + e, 8);
    end
    fork
      send_tiles(62, 140, 150);
      begin
        logic [31:0] stalls_first;
        logic [31:0] stalls_last;
        for (int e = 0; e < 4; e++) begin
          wait_tile(events[e]);
          read_register(STALL_ADDRESS, stalls_first);
          wait_tile(events[e] + 2);
          wait_fabric(40);
          read_register(STALL_ADDRESS, stalls_last);
          $display("sweep of tile %0d: STALL_CYCLES %0d to %0d", events[e], stalls_first, stalls_last);
          if (stalls_last < stalls_first + 6) fail($sformatf("STALL_CYCLES grows by %0d over the burst of tile %0d, 6 or more expected", stalls_last - stalls_first, events[e]));
        end
      end
    join
  endtask

  // Tiles come at the line rate, and one sweep in nine is stretched by a
  // bank burst in one plane to about 108 cycles. Only the spare cycles of
  // the sweeps that follow can make up the lag, and six bursts without that
  // would add up to more than a tile period.
  // The first four bursts come with flips into the half-columns of the tile
  // under construction from ages 0 to 3, in the other plane, whose ring words
  // the intake asks for while the long sweep runs.
  task automatic run_lag();
    int construction_indices [2][4] = '{'{6, 20, 37, 55}, '{14, 28, 45, 63}};
    whole_tiles = 1'b1;
    for (int e = 0; e < 6; e++) begin
      lag_events.push_back(12 + 9 * e);
      plan.add_bank_burst(lag_events[e], e % 2, e % 4);
      add_probe(PROBE_DELTAS, lag_events[e], 4 + 8 * (e % 2), e % 4, 16);
      if (e < 4) begin
        plan.add_construction(lag_events[e], 1 - e % 2);
        foreach (construction_indices[1 - e % 2][i]) add_probe(PROBE_FLIPS, lag_events[e], construction_indices[1 - e % 2][i], 0, 2);
      end
    end
    add_purge_survivor(33);
    send_tiles(67, TILE_PERIOD, TILE_PERIOD);
  endtask

  // At the start of the sweep of tile n, bank 2 holds a live delta for tile
  // n - 2, and tile n - 10 takes a bank slot with bit 3 clear. Row 9 of tile
  // n - 3 fails at ages 0 and 1 and corrects two bits at age 2, once row 17 of
  // tile n - 1 has taken one of its three errors. One of them is bit 128 + 9
  // of row 4 of tile n - 2, whose own two errors then decode at age 2 in the
  // sweep of tile n. Were that delta dropped, row 4 would later decode the
  // flipped bit again from a stale syndrome.
  function automatic void add_purge_survivor(int n);
    plan.add(n - 3, 9, 4);
    plan.add(n - 3, 9, 49);
    plan.add(n - 3, 9, 100);
    plan.add(n - 2, 4, 100);
    plan.add(n - 2, 4, 110);
    add_probe(PROBE_FLIPS, n - 1, 6, 0, 1);
    add_probe(PROBE_DELTAS, n - 1, 37, 2, 1);
    add_probe(PROBE_FLIPS, n, 36, 0, 2);
  endfunction

  // The output of tile t starts in the sweep of tile t + 10, so the time
  // from the last word of tile t + 10 to that start shows how late the
  // sweep began. It must rise after each burst and be back at its floor by
  // the sweep of the next burst.
  function automatic int output_lag(int tile);
    return int'(output_start_cycle[tile] - last_word_cycle[tile + WINDOW]);
  endfunction

  function automatic void check_lag();
    int lowest;
    int outputs;
    outputs = output_start_cycle.size();
    if (outputs == 0 || outputs + WINDOW > last_word_cycle.size()) begin
      fail($sformatf("lag: %0d output tiles for %0d input tiles", outputs, last_word_cycle.size()));
      return;
    end
    lowest = output_lag(0);
    for (int t = 1; t < outputs; t++) if (output_lag(t) < lowest) lowest = output_lag(t);
    foreach (lag_events[e]) begin
      int first;
      int last;
      int peak;
      first = lag_events[e] + 1 - WINDOW;
      last = (e + 1 < lag_events.size()) ? lag_events[e + 1] - WINDOW : lag_events[e] + 9 - WINDOW;
      if (last >= outputs) begin
        fail($sformatf("lag after the burst in the sweep of tile %0d: no output tile %0d to measure it", lag_events[e], last));
        continue;
      end
      peak = lowest;
      for (int t = first; t < last; t++) begin
        if (output_lag(t) > peak) peak = output_lag(t);
        if (output_lag(t + 1) > output_lag(t))
          fail($sformatf("lag grows from %0d to %0d cycles at the sweep of tile %0d, with no burst", output_lag(t), output_lag(t + 1), t + 1 + WINDOW));
      end
      $display("lag after the burst in the sweep of tile %0d: %0d cycles above the floor of %0d, then %0d at tile %0d",
               lag_events[e], peak - lowest, lowest, output_lag(last) - lowest, last + WINDOW);
      if (peak < lowest + 10)
        fail($sformatf("stimulus: the burst in the sweep of tile %0d delays the next sweep by %0d cycles, 10 or more planned", lag_events[e], peak - lowest));
      if (output_lag(last) > lowest + LAG_TOLERANCE)
        fail($sformatf("lag not made up: the sweep of tile %0d starts %0d cycles after the floor, %0d tiles after a burst",
                       last + WINDOW, output_lag(last) - lowest, last + WINDOW - lag_events[e]));
    end
  endfunction

  // output tiles first to last against the encoder's words
  function automatic void check_clean(int first, int last);
    int wrong_tiles;
    wrong_tiles = 0;
    if (64 * (last + 1) > received_words.size() || 64 * (last + 1) > clean_words.size()) begin
      fail($sformatf("clean data: output tiles %0d to %0d not all received", first, last));
      return;
    end
    for (int t = first; t <= last; t++) begin
      int wrong_bits;
      wrong_bits = 0;
      for (int w = 0; w < 64; w++) wrong_bits += $countones(received_words[64 * t + w] ^ clean_words[64 * t + w]);
      if (wrong_bits > 0) begin
        fail($sformatf("output tile %0d differs from the data sent in %0d bits", t, wrong_bits));
        wrong_tiles++;
      end
    end
    $display("output tiles %0d to %0d against the data sent: %0d differ", first, last, wrong_tiles);
  endfunction

  // An inverted input word puts two errors into every row of its tile. The
  // age-0 decodes correct them all, sixteen flips a cycle to one ring word
  // and no delta, because the crossing codewords have not arrived. The flip
  // unit writes them four at a time, and the sweep takes about 130 cycles.
  // One such tile at the line rate is made up by the sweeps after it. Three
  // in a row are far above the threshold, and the tiles that come while they
  // are in the window are spaced to cover that sweep length.
  localparam int INVERTED_ALONE = 18;

  task automatic run_inverted();
    int inverted_tiles [4] = '{INVERTED_ALONE, 34, 35, 36};
    int inverted_words [4] = '{20, 7, 45, 63};
    whole_tiles = 1'b1;
    foreach (inverted_tiles[e]) begin
      plan.add_inverted_word(inverted_tiles[e], inverted_words[e]);
      for (int i = 4; i < 16; i++) begin
        if (i >= 8 && i < 12) continue;
        add_probe(PROBE_FLIPS, inverted_tiles[e], i, 0, 16);
        for (int b = 0; b < 4; b++) add_probe(PROBE_DELTAS, inverted_tiles[e], i, b, 0);
      end
    end
    for (int t = 0; t < 48; t++) begin
      int spacing;
      spacing = TILE_PERIOD;
      foreach (inverted_tiles[e]) if (e > 0 && t > inverted_tiles[e] && t <= inverted_tiles[e] + WINDOW) spacing = INVERTED_SPACING;
      send_tile(spacing);
    end
    in_valid <= 1'b0;
    in_first <= 1'b0;
  endtask

  // Bursts of 2, 4 and 8 inverted words in consecutive tiles at the line
  // rate, each followed by the threshold error rate, make the block restart
  // its window. RESTART_POINT is read more often than two restarts can
  // follow each other, and the model is told each restart tile and cut index.
  localparam int RESTART_POLL = 60;
  localparam int RESTART_TILES = 134;
  localparam int RECOVERY_TILES = 16;
  localparam int RESTART_DISTURBANCE = 7;
  localparam int BURST_REACH = 8;
  int burst_first [3] = '{18, 54, 90};
  int burst_length [3] = '{2, 4, 8};

  task automatic read_restart_point();
    logic [31:0] value;
    int count;
    read_register(RESTART_POINT_ADDRESS, value);
    count = int'(value[31:24]);
    if (count == restart_count_seen % 256) return;
    if (count != (restart_count_seen + 1) % 256)
      fail($sformatf("RESTART_POINT count goes from %0d to %0d, a restart was missed", restart_count_seen % 256, count));
    restart_count_seen++;
    restart_tile.push_back(int'(value[15:0]));
    restart_cut.push_back(int'(value[22:16]));
    $display("restart %0d at tile %0d, the sweep of tile %0d cut at index %0d, while tile %0d arrives",
             restart_count_seen, value[15:0], int'(value[15:0]) - 1, value[22:16], tiles_started - 1);
    if (value[22:16] > 7'd80) fail($sformatf("RESTART_POINT cut index %0d", value[22:16]));
  endtask

  task automatic poll_restarts(int tiles);
    while (tiles_sent < tiles) begin
      read_restart_point();
      wait_fabric(RESTART_POLL);
    end
  endtask

  task automatic run_restart();
    set_error_rate(THRESHOLD_PPM);
    for (int e = 0; e < 3; e++)
      for (int t = 0; t < burst_length[e]; t++) plan.add_inverted_word(burst_first[e] + t, (17 * (e + 1) + 5 * t) % 64);
    fork
      send_tiles(RESTART_TILES, TILE_PERIOD, TILE_PERIOD);
      poll_restarts(RESTART_TILES);
    join
    wait_fabric(RESTART_POLL);
    read_restart_point();
  endtask

  // The output keeps its framing throughout, which check_output and
  // check_epoch see. From each restart tile R on it equals a model reset
  // before tile R, and from R + 16 on it equals the data sent, up to the
  // tiles that the next burst disturbs. At the threshold rate a burst of two
  // is sometimes made up without a restart, so a burst without one is a
  // fault of the stimulus.
  task automatic check_restarts();
    logic [31:0] value;
    read_register(RESTARTS_ADDRESS, value);
    if (int'(value) != restart_tile.size())
      fail($sformatf("RESTARTS reads %0d, %0d restarts seen in RESTART_POINT", value, restart_tile.size()));
    foreach (burst_first[e]) begin
      int seen;
      seen = 0;
      foreach (restart_tile[i])
        if (restart_tile[i] > burst_first[e] && (e == 2 || restart_tile[i] <= burst_first[e + 1])) seen++;
      $display("burst of %0d inverted words from tile %0d: %0d restarts", burst_length[e], burst_first[e], seen);
      if (seen == 0) fail($sformatf("stimulus: the burst of %0d inverted words from tile %0d caused no restart", burst_length[e], burst_first[e]));
    end
    foreach (restart_tile[i]) begin
      jfec_model restarted;
      logic [127:0] words [64];
      int first;
      int last;
      int compared;
      // the tiles up to the next restart, which the next model takes on
      last = received_words.size() / 64 - 1;
      if (i + 1 < restart_tile.size() && restart_tile[i + 1] - 1 < last) last = restart_tile[i + 1] - 1;
      restarted = new();
      for (int j = i + 1; j < restart_tile.size(); j++) restarted.add_restart(restart_tile[j] - restart_tile[i], restart_cut[j]);
      for (int t = restart_tile[i]; t < tiles_sent && t <= last + WINDOW; t++) begin
        for (int w = 0; w < 64; w++) words[w] = sent_words[64 * t + w];
        restarted.push_tile(words, 1'b1);
      end
      compared = 0;
      for (int t = restart_tile[i]; t <= last; t++) begin
        int wrong;
        void'(restarted.pop_output(words));
        wrong = 0;
        for (int w = 0; w < 64; w++) if (received_words[64 * t + w] !== words[w]) wrong++;
        if (wrong > 0) fail_data($sformatf("output tile %0d differs in %0d words from a model restarted at tile %0d", t, wrong, restart_tile[i]));
        compared++;
      end
      $display("output tiles %0d to %0d against a model restarted at tile %0d", restart_tile[i], restart_tile[i] + compared - 1, restart_tile[i]);

      first = restart_tile[i] + RECOVERY_TILES;
      last = received_words.size() / 64 - 1;
      if (i + 1 < restart_tile.size()) last = restart_tile[i + 1] - RESTART_DISTURBANCE - 1;
      foreach (burst_first[e]) if (burst_first[e] > restart_tile[i] && burst_first[e] - BURST_REACH - 1 < last) last = burst_first[e] - BURST_REACH - 1;
      if (i + 1 < restart_tile.size() && restart_tile[i + 1] <= first) continue;
      if (last < first) fail($sformatf("restart at tile %0d: no output tile from %0d to check against the data sent", restart_tile[i], first));
      else check_clean(first, last);
    end
  endtask

  // The long sweep of the lone inverted tile delays the start of the next
  // sweep, which shows in the output of tile INVERTED_ALONE - 9. The delay
  // must shrink with every sweep after it and be gone thirteen tiles later,
  // since a sweep of 81 cycles makes up 4 of about 50.
  function automatic void check_inverted_lag();
    int lowest;
    int first;
    int last;
    first = INVERTED_ALONE + 1 - WINDOW;
    last = INVERTED_ALONE + 13 - WINDOW;
    if (output_start_cycle.size() <= last) begin
      fail($sformatf("inverted: %0d output tiles, the lag is measured up to tile %0d", output_start_cycle.size(), last));
      return;
    end
    lowest = output_lag(0);
    for (int t = 1; t < first; t++) if (output_lag(t) < lowest) lowest = output_lag(t);
    $display("lag after the inverted word of tile %0d: %0d cycles above the floor of %0d, then %0d at tile %0d",
             INVERTED_ALONE, output_lag(first) - lowest, lowest, output_lag(last) - lowest, last + WINDOW);
    if (output_lag(first) < lowest + 30)
      fail($sformatf("stimulus: the inverted word of tile %0d delays the next sweep by %0d cycles, 30 or more planned", INVERTED_ALONE, output_lag(first) - lowest));
    for (int t = first; t < last; t++)
      if (output_lag(t + 1) > output_lag(t))
        fail($sformatf("lag grows from %0d to %0d cycles at the sweep of tile %0d", output_lag(t), output_lag(t + 1), t + 1 + WINDOW));
    if (output_lag(last) > lowest + LAG_TOLERANCE)
      fail($sformatf("lag not made up: the sweep of tile %0d starts %0d cycles after the floor", last + WINDOW, output_lag(last) - lowest));
  endfunction

  // Errors above the threshold with room between tiles: holds, drains, full
  // buffers. The room stays until the last tile above the threshold has left
  // the window, and SWEEP_MAX is held below it.
  task automatic run_overload();
    set_error_rate(3 * THRESHOLD_PPM / 2);
    send_tiles(14, OVERLOAD_SPACING, OVERLOAD_SPACING + 10);
    set_error_rate(THRESHOLD_PPM / 2);
    send_tiles(WINDOW, OVERLOAD_SPACING, OVERLOAD_SPACING + 10);
    send_tiles(12, 110, 120);
  endtask

  // frozen targets, the extended parity bit and the first locators of the
  // half-columns; the rows of tiles 0 to 3 that would propose a correction
  // are skipped and count nothing
  task automatic run_frozen();
    plan.add_misdecode(0, 3, 170, -1, 40);
    plan.add_misdecode(0, 44, 231, 60, 5);
    plan.add_misdecode(1, 20, 163, -1, 77);
    plan.add_misdecode(1, 40, 222, 100, 9);
    plan.add_misdecode(2, 7, 192, -1, 50);
    plan.add_misdecode(3, 63, 255, -1, 110);
    add_probe(PROBE_FAILED, 3, 0, 0, 0);

    plan.add(11, 31, 100);
    plan.add(11, 31, 115);
    plan.add(11, 31, 127);
    plan.add(11, 37, 127);
    plan.add(11, 37, 104);
    plan.add(11, 37, 108);
    plan.add(12, 0, 2);
    plan.add(12, 0, 5);
    plan.add(12, 0, 9);
    plan.add(12, 45, 127);
    plan.add(12, 50, 126);
    add_probe(PROBE_FLIPS, 12, 13, 0, 1);
    add_probe(PROBE_FLIPS, 12, 14, 0, 1);
    add_probe(PROBE_FLIPS, 13, 4, 0, 2);
    add_probe(PROBE_FLIPS, 13, 5, 0, 1);
    add_probe(PROBE_FLIPS, 15, 4, 0, 1);
    add_probe(PROBE_FLIPS, 15, 6, 0, 1);
    add_probe(PROBE_FLIPS, 15, 7, 0, 1);
    add_probe(PROBE_FLIPS, 15, 13, 0, 2);
    add_probe(PROBE_FLIPS, 15, 15, 0, 1);

    plan.add_scattered(18, 33, 5, rng);
    expect_rejection_at_enable = 1'b1;
    fork
      send_tiles(44, TILE_PERIOD, TILE_PERIOD + 10);
      begin
        wait_tile(18);
        change_enable(1'b0);
        wait_tile(32);
        change_enable(1'b1);
      end
    join
  endtask

  task automatic run_enable();
    set_error_rate(THRESHOLD_PPM / 2);
    fork
      send_tiles(30, 90, 100);
      begin
        wait_tile(6);
        change_enable(1'b0);
        wait_tile(10);
        change_enable(1'b1);
        wait_tile(16);
        change_enable(1'b0);
        wait_tile(18);
        change_enable(1'b1);
      end
    join
  endtask

  // A single enabled sweep between disabled ones leaves deltas for tiles
  // that then leave the window unread, and their bank slots come back with
  // tile t + 16. That sweep is the first to decode tiles 4 to 13, so the
  // bursts planted in them reach the buffers at known indices. Bank 2 takes
  // deltas to 51 new words at indices 0, 4, 8 and 12 and passes 28 entries,
  // so it refuses lanes. The last burst has nine deltas, which leaves one
  // lane to be refused for one cycle at a time, because longer refusals
  // break the correction latency bound. Bank 3 takes 24 deltas at indices
  // 68 and 76, after the reads of their words, and its upper entries then
  // hold deltas of tiles 5 to 7 until the purges drop them. The tile of the
  // enabled sweep is followed by a long gap, so that the sweep issues index
  // 15 before the restart limit. From tile 36 the tiles come whole at the
  // line rate, and the block is disabled again until the sweep of tile
  // HOLD_SWEEP, which decodes a window that no sweep has decoded. Its
  // bursts from index 16 on hold it for 90 cycles, long enough that the
  // next sweep cannot start by edge 60 of its tile.
  localparam int STALE_SWEEP = 13;
  localparam int REFUSAL_DELTAS [4] = '{14, 14, 14, 9};
  localparam int STALE_SPACING = 250;
  localparam int HOLD_SWEEP = 48;
  localparam int HOLD_BURSTS = 30;
  localparam int HOLD_TAIL = 12;
  int planned_holds;

  task automatic run_stale();
    int last;
    int hold_index [$];
    int hold_bank [$];
    for (int t = 0; t < 36; t++) plan.add_late_deltas(t);
    plan.add_hold_bursts(HOLD_SWEEP, HOLD_BURSTS, hold_index, hold_bank);
    // each burst of sixteen deltas to one bank holds three cycles; a restart
    // can cut the sweep before its last bursts, whose decodes it drops
    planned_holds = 0;
    foreach (hold_index[i]) begin
      add_probe(PROBE_DELTAS, HOLD_SWEEP, hold_index[i], hold_bank[i], 16);
      if (hold_index[i] < 72) planned_holds += 3;
    end
    probes_to_cut = 1'b1;
    foreach (REFUSAL_DELTAS[i]) begin
      plan.add_first_sweep_burst(STALE_SWEEP, 5 * (1 - i % 2), i / 2, 2, REFUSAL_DELTAS[i], 1'b0);
      add_probe(PROBE_DELTAS, STALE_SWEEP, 4 * i, 2, REFUSAL_DELTAS[i]);
    end
    for (int plane = 0; plane < 2; plane++) begin
      plan.add_first_sweep_burst(STALE_SWEEP, 4, plane, 3, 12, 1'b1);
      add_probe(PROBE_DELTAS, STALE_SWEEP, 68 + 8 * plane, 3, 12);
    end
    fork
      begin
        send_tiles(STALE_SWEEP, 100, 105);
        whole_tiles = 1'b1;
        send_tile(STALE_SPACING);
        whole_tiles = 1'b0;
        send_tiles(35 - STALE_SWEEP, 100, 105);
        whole_tiles = 1'b1;
        send_tiles(HOLD_SWEEP + HOLD_TAIL - 35, TILE_PERIOD, TILE_PERIOD);
      end
      begin
        wait_tile(1);
        change_enable(1'b0);
        wait_tile(STALE_SWEEP);
        change_enable(1'b1);
        change_enable(1'b0);
        last = enable_change_tile[$] - 1;
        if (last != enable_change_tile[$ - 1] || last != STALE_SWEEP)
          fail($sformatf("stimulus: sweeps %0d to %0d enabled, only %0d planned", enable_change_tile[$ - 1], last, STALE_SWEEP));
        for (int i = 0; i < 3; i++) begin
          add_probe(PROBE_DELTAS, last, 69 + i, 2, 1);
          add_probe(PROBE_DELTAS, last, 77 + i, 2, 1);
        end
        $display("deltas for tile %0d wait for a read that the disabled sweeps skip", last - 8);
        wait_tile(last + 4);
        change_enable(1'b1);

        wait_tile(36);
        change_enable(1'b0);
        if (enable_change_tile[$] > HOLD_SWEEP - WINDOW + 1)
          fail($sformatf("stimulus: disabled from the sweep of tile %0d, tile %0d planned", enable_change_tile[$], HOLD_SWEEP - WINDOW + 1));
        wait_tile(HOLD_SWEEP);
        change_enable(1'b1);
        if (enable_change_tile[$] != HOLD_SWEEP)
          fail($sformatf("stimulus: enabled from the sweep of tile %0d, tile %0d planned", enable_change_tile[$], HOLD_SWEEP));
        poll_restarts(HOLD_SWEEP + HOLD_TAIL + 1);
      end
    join
    wait_fabric(RESTART_POLL);
    read_restart_point();
  endtask

  // The sweep of tile HOLD_SWEEP starts after the last word of its tile and
  // issues 80 indices, and every planned hold of an index before 72 stops
  // issue, so it cannot end before earliest_end. When that is after edge 60
  // of the next tile, the sweep of that tile has not started at edge 60, and
  // the window must restart at that tile, at edge 60 or earlier. A restart
  // raised only at edge 76 would find that sweep started and name the tile
  // after it.
  function automatic void check_hold_restart();
    longint earliest_end;
    longint edge_60;
    int first_after;
    earliest_end = last_word_cycle[HOLD_SWEEP] + 81 + planned_holds;
    edge_60 = first_word_cycle[HOLD_SWEEP + 2] + 60;
    $display("sweep of tile %0d: %0d hold cycles, ends at cycle %0d at the earliest, edge 60 of tile %0d at cycle %0d",
             HOLD_SWEEP, planned_holds, earliest_end, HOLD_SWEEP + 1, edge_60);
    if (earliest_end <= edge_60 + 2)
      fail($sformatf("stimulus: the sweep of tile %0d can end by edge 60 of tile %0d", HOLD_SWEEP, HOLD_SWEEP + 1));
    first_after = -1;
    foreach (restart_tile[i]) if (first_after < 0 && restart_tile[i] > HOLD_SWEEP) first_after = restart_tile[i];
    if (first_after != HOLD_SWEEP + 1)
      fail($sformatf("window restart at tile %0d after the sweep of tile %0d, %0d expected", first_after, HOLD_SWEEP, HOLD_SWEEP + 1));
  endfunction

  // The block is disabled from the sweep of tile 1 to that of tile
  // BUDGET_TILE - 2, so that the next sweep decodes a window that no sweep
  // has decoded, and its flips to one ring SRAM at ages 0 to 2 hold it long.
  // Its age-9 decodes of tile BUDGET_TILE - 10 send flips to the SRAM of word
  // 0 of that tile, behind flips to other words (+test=ring_budget) or as
  // the 128 flips of every row to word 0 itself (+test=ring_budget_word).
  // Tile BUDGET_TILE + 2 comes at the line rate and writes word 0 of the
  // same ring slot at edge 88. With a window restart only at edge 60, the
  // read of word 0 came after that write. The ring watch must restart the
  // window at tile BUDGET_TILE early enough that every word of tile
  // BUDGET_TILE - 10 is read before it is written again; the planned flips
  // are checked up to the cut.
  localparam int BUDGET_TILE = 24;
  localparam int BUDGET_TAIL = 14;
  localparam int BUDGET_LOAD [2][3] = '{'{3, 2, 0}, '{2, 2, 1}};
  localparam int BUDGET_GAP [2] = '{87, 94};

  task automatic run_ring_budget(bit own_word);
    int tile;
    int stall_sram;
    tile = BUDGET_TILE - WINDOW;
    // the load holds the sweep through an SRAM other than that of word 0
    stall_sram = (32 * (tile % RING_SLOTS) + 2) % RING_SRAMS;
    for (int age = 0; age < 3; age++)
      if (BUDGET_LOAD[own_word][age] > 0) plan.add_flip_load(BUDGET_TILE - 1, age, stall_sram, BUDGET_LOAD[own_word][age]);
    if (own_word) plan.add_word_load(tile);
    else plan.add_queue_ahead(tile);
    probes_to_cut = 1'b1;

    // every planned error is corrected by its own row, and nothing else
    for (int i = 0; i < 80; i++) begin
      int planned;
      planned = 0;
      foreach (plan.error_tile[e])
        if (plan.error_tile[e] == BUDGET_TILE - 1 - block_age(i / 4) && plan.error_row[e] / 32 == block_plane(i / 4)
            && plan.error_row[e] % 32 / 8 == i % 4)
          planned++;
      add_probe(PROBE_FLIPS, BUDGET_TILE - 1, i, 0, planned);
    end

    whole_tiles = 1'b1;
    fork
      begin
        send_tiles(BUDGET_TILE, TILE_PERIOD, TILE_PERIOD);
        send_tile(BUDGET_GAP[own_word]);
        send_tiles(BUDGET_TAIL, TILE_PERIOD, TILE_PERIOD);
      end
      begin
        wait_tile(1);
        change_enable(1'b0);
        wait_tile(BUDGET_TILE - 1);
        change_enable(1'b1);
        if (enable_change_tile[$ - 1] > tile || enable_change_tile[$] != BUDGET_TILE - 1)
          fail($sformatf("stimulus: disabled from the sweep of tile %0d to that of tile %0d, %0d to %0d planned",
                         enable_change_tile[$ - 1], enable_change_tile[$] - 1, tile, BUDGET_TILE - 2));
        poll_restarts(BUDGET_TILE + BUDGET_TAIL + 1);
      end
    join
    wait_fabric(RESTART_POLL);
    read_restart_point();
  endtask

  // Output tile BUDGET_TILE - 10 leaves in the sweep of tile BUDGET_TILE,
  // which starts after the restart. Its start is given from edge 0 of tile
  // BUDGET_TILE, the edge that takes the first word of the next tile.
  function automatic void check_ring_budget();
    int cut;
    string restart;
    string start;
    cut = -1;
    foreach (restart_tile[i]) if (restart_tile[i] == BUDGET_TILE) cut = restart_cut[i];
    if (cut < 0)
      fail($sformatf("no window restart at tile %0d", BUDGET_TILE));
    start = "not seen";
    if (output_start_cycle.size() > BUDGET_TILE - WINDOW && first_word_cycle.size() > BUDGET_TILE + 2)
      start = $sformatf("at edge %0d, tile %0d comes from edge %0d",
                        output_start_cycle[BUDGET_TILE - WINDOW] - first_word_cycle[BUDGET_TILE + 1], BUDGET_TILE + 2,
                        first_word_cycle[BUDGET_TILE + 2] - first_word_cycle[BUDGET_TILE + 1]);
    restart = cut < 0 ? $sformatf("no restart at tile %0d", BUDGET_TILE) : $sformatf("restart at tile %0d, cut index %0d", BUDGET_TILE, cut);
    $display("ring budget: %s; output tile %0d starts %s; OVERRUN %s; %0d output words differ from the model",
             restart, BUDGET_TILE - WINDOW, start, overrun_read ? "set" : "clear", data_failures);
  endfunction

  // The sweep of tile EDGE_TILE must issue index 15 by edge 76 of its tile,
  // or the window restarts there. An inverted word in tile EDGE_TILE - 1
  // delays the start of this sweep to near edge 40, and rows 0 to 31 of an
  // inverted word in tile EDGE_TILE hold it at indices 4 to 7. The SRAM of
  // the word in tile EDGE_TILE - 1 sets the start within a cycle: index 15 at
  // edge 76 for +test=restart_issued, which must not restart, and index 14
  // there for +test=restart_late, which must restart at edge 76, at tile
  // EDGE_TILE + 1 with a cut index of 15 or less. Rows 32 to 63 stay clean,
  // since their flips would still be queued after edge 76 and trip the ring
  // watch. The long gap after tile EDGE_TILE + 1 lets the held sweep end
  // without a restart of its own.
  localparam int EDGE_TILE = 76;
  localparam int EDGE_HOLD = 6;
  localparam int EDGE_WORDS [2] = '{20, 4};
  localparam int EDGE_SECOND_WORD = 0;
  localparam int EDGE_GAP = 200;
  localparam int EDGE_TAIL = 10;

  task automatic run_restart_edge(bit late);
    // the late run cuts the sweep of tile EDGE_TILE at index 15 or before
    probes_to_cut = 1'b1;
    plan.add_inverted_word(EDGE_TILE - 1, EDGE_WORDS[late]);
    for (int row = 0; row < 32; row++) begin
      plan.add(EDGE_TILE, row, 2 * EDGE_SECOND_WORD);
      plan.add(EDGE_TILE, row, 2 * EDGE_SECOND_WORD + 1);
    end
    for (int i = 4; i < 8; i++) begin
      add_probe(PROBE_FLIPS, EDGE_TILE - 1, i, 0, 16);
      add_probe(PROBE_FLIPS, EDGE_TILE - 1, i + 8, 0, 16);
      add_probe(PROBE_FLIPS, EDGE_TILE, i, 0, 16);
      add_probe(PROBE_FLIPS, EDGE_TILE, i + 8, 0, 0);
    end

    whole_tiles = 1'b1;
    fork
      begin
        send_tiles(EDGE_TILE - 1, TILE_PERIOD, TILE_PERIOD);
        last_word_gap = EDGE_HOLD;
        send_tile(TILE_PERIOD);
        last_word_gap = 0;
        send_tile(TILE_PERIOD);
        send_tile(EDGE_GAP);
        send_tiles(EDGE_TAIL, TILE_PERIOD, TILE_PERIOD);
      end
      poll_restarts(EDGE_TILE + EDGE_TAIL + 2);
    join
    wait_fabric(RESTART_POLL);
    read_restart_point();
  endtask

  // the edges of the sweep's issues are checked by the schedule monitor
  function automatic void check_restart_edge(bit late);
    $display("restart edge: restarts: %s; OVERRUN %s; %0d output words differ from the model",
             restart_list(), overrun_read ? "set" : "clear", data_failures);
    if (!late && restart_tile.size() != 0)
      fail($sformatf("window restart at %s, none expected after index 15 at edge 76", restart_list()));
    if (late && (restart_tile.size() != 1 || restart_tile[0] != EDGE_TILE + 1 || restart_cut[0] > 15))
      fail($sformatf("window restarts: %s; one at tile %0d with a cut index of 15 or less expected", restart_list(), EDGE_TILE + 1));
  endfunction

  // Re-enable at the line rate with random errors, from a far encoder that
  // was running before the reset. The sweeps of tiles REENABLE_OFF to
  // REENABLE_ON - 1 are disabled, so the first enabled sweep decodes a
  // window that no sweep has decoded, and its drains and flips can hold it
  // past edge 60 of the next tile. A restart there leaves the output of tile
  // REENABLE_ON - 9 behind the flips queued by the cut sweep, and the intake
  // must still not write over a word of that tile before it is sent.
  localparam int REENABLE_PPM = 6648;
  localparam int REENABLE_OFF = 13;
  localparam int REENABLE_ON = 26;
  localparam int REENABLE_TILES = 45;
  localparam int ENCODER_LEAD = 4;

  task automatic run_reenable();
    logic [127:0] words [64];
    logic [31:0] value;
    // tiles sent before the reset
    for (int t = 0; t < ENCODER_LEAD; t++) encoder.next_tile(words);
    set_error_rate(REENABLE_PPM);

    whole_tiles = 1'b1;
    fork
      send_tiles(REENABLE_TILES, TILE_PERIOD, TILE_PERIOD);
      begin
        wait_tile(REENABLE_OFF);
        change_enable(1'b0);
        wait_tile(REENABLE_ON);
        change_enable(1'b1);
        if (enable_change_tile[$ - 1] != REENABLE_OFF || enable_change_tile[$] != REENABLE_ON)
          fail($sformatf("stimulus: disabled from the sweep of tile %0d to that of tile %0d, %0d to %0d planned",
                         enable_change_tile[$ - 1], enable_change_tile[$] - 1, REENABLE_OFF, REENABLE_ON - 1));
        poll_restarts(REENABLE_TILES);
      end
    join
    wait_fabric(RESTART_POLL);
    read_restart_point();

    read_register(ENABLE_TILE_ADDRESS, value);
    if (value != REENABLE_ON) fail($sformatf("stimulus: ENABLE_TILE reads %0d at the end, %0d planned", value, REENABLE_ON));
  endtask

  function automatic void check_reenable();
    $display("reenable: %0d ppm, disabled from the sweep of tile %0d, enabled from that of tile %0d; restarts: %s; OVERRUN %s; %0d output words differ from the model",
             REENABLE_PPM, enable_change_tile[1], enable_change_tile[$], restart_list(), overrun_read ? "set" : "clear", data_failures);
  endfunction

  // A flip burst to one ring word holds stage R while the deltas of the next
  // age-0 block wait in the pipeline. Rows 37 and 41 of tile MERGE_TILE - 1
  // hold errors in columns 0 to 31 and one more each, so they fail at age 0.
  // In the sweep of tile MERGE_TILE, rows 0 to 31 correct columns 40 and 41
  // (ring word 10) at indices 4 to 7, sixteen flips an index to one word of
  // one SRAM, and rows 32 to 63 each correct their half-column bits of rows
  // 37 and 41 at indices 12 to 15, eight deltas an index to bank 2 and eight
  // to bank 0. The tiles around the burst come far apart, so that nothing
  // else meets it.
  localparam int MERGE_TILE = 20;
  localparam int MERGE_SPACING = 400;
  localparam int MERGE_ROWS [2] = '{37, 41};
  localparam int MERGE_EXTRA [2] = '{100, 110};
  localparam int MERGE_TAIL = 10;

  task automatic run_merge_window();
    // errors of the two tiles
    foreach (MERGE_ROWS[i]) begin
      for (int column = 0; column < 32; column++) plan.add(MERGE_TILE - 1, MERGE_ROWS[i], column);
      plan.add(MERGE_TILE - 1, MERGE_ROWS[i], MERGE_EXTRA[i]);
    end
    for (int row = 0; row < 32; row++) begin
      plan.add(MERGE_TILE, row, 40);
      plan.add(MERGE_TILE, row, 41);
    end

    // planned decodes in the model
    add_probe(PROBE_FAILED, MERGE_TILE - 1, 0, 0, 2);
    add_probe(PROBE_FAILED, MERGE_TILE, 0, 0, 2);
    for (int i = 4; i < 8; i++) add_probe(PROBE_FLIPS, MERGE_TILE, i, 0, 16);
    for (int i = 12; i < 16; i++) begin
      add_probe(PROBE_FLIPS, MERGE_TILE, i, 0, 16);
      add_probe(PROBE_DELTAS, MERGE_TILE, i, 2, 8);
      add_probe(PROBE_DELTAS, MERGE_TILE, i, 0, 8);
    end

    whole_tiles = 1'b1;
    send_tiles(MERGE_TILE - 2, TILE_PERIOD, TILE_PERIOD);
    send_tiles(4, MERGE_SPACING, MERGE_SPACING);
    send_tiles(MERGE_TAIL, TILE_PERIOD, TILE_PERIOD);
  endtask

  // register reads all through the core reset, one of them right after it
  task automatic core_reset_control();
    logic [31:0] value;
    bit ready_low_seen;
    bit first_after_done;
    ready_low_seen = 1'b0;
    first_after_done = 1'b0;
    fabric_step();
    while (!(core_releases >= 4 && tiles_sent >= 16)) begin
      if (core_releases >= 2 && !first_after_done) begin
        expect_register(ID_ADDRESS, ID_VALUE);
        first_after_done = 1'b1;
      end
      expect_register(ID_ADDRESS, ID_VALUE);
      expect_register(CONTROL_ADDRESS, 32'h1);
      read_register(STATUS_ADDRESS, value);
      if (!value[1]) ready_low_seen = 1'b1;
      if (core_in_reset) begin
        read_register(TILES_ADDRESS, value);
        if (core_in_reset && value < 12) fail($sformatf("TILES reads %0d in core reset, the last snapshot is lost", value));
      end
      read_sweep_max(value);
      wait_fabric(bus_rng.next32() % 4);
    end
    if (!ready_low_seen) fail("STATUS.CORE_READY never reads 0 in core reset");
    if (sweep_max_checked[SWEEP_MAX_ZERO] == 0 || sweep_max_checked[SWEEP_MAX_SET] == 0)
      fail($sformatf("stimulus: SWEEP_MAX read %0d times before tile %0d and %0d times after its sweep", sweep_max_checked[SWEEP_MAX_ZERO], STEADY_TILE, sweep_max_checked[SWEEP_MAX_SET]));
  endtask

  // The first reset restarts the far encoder as well. The others leave it
  // running, so that tiles 0 to 3 after them hold half-columns of tiles that
  // the decoder never saw, first on an error-free line and then with errors.
  // The first stretch runs past the sweep of tile 17, so that the reset has a
  // SWEEP_MAX to clear, and the last one ends before it.
  task automatic run_core_reset();
    set_error_rate(THRESHOLD_PPM / 2);
    fork
      begin
        send_tiles(21, TILE_PERIOD, TILE_PERIOD + 8);
        core_reset_in_tile(30, 60);
        send_tiles(16, TILE_PERIOD, TILE_PERIOD + 8);
        core_reset_in_tile(45, 40, 1'b0);
        set_error_rate(0);
        send_tiles(15, TILE_PERIOD, TILE_PERIOD + 8);
        core_reset_in_tile(20, 30, 1'b0, 1'b1);
        set_error_rate(THRESHOLD_PPM / 2);
        plan.add(0, 7, 12);
        plan.add(0, 40, 100);
        plan.add(1, 33, 70);
        plan.add(2, 2, 40);
        plan.add(3, 60, 5);
        send_tiles(16, TILE_PERIOD, TILE_PERIOD + 8);
      end
      core_reset_control();
    join
  endtask

  // fabric reset while the stream runs, with the block disabled beforehand
  task automatic run_fabric_reset();
    logic [31:0] value;
    set_error_rate(THRESHOLD_PPM / 2);
    fork
      send_tiles(26, 90, 100);
      begin
        wait_tile(6);
        change_enable(1'b0);
        wait_tile(11);
        read_register(TILES_ADDRESS, value);

        // transfers keep coming while the pin is low and in the two edges after
        #(0.35 * FABRIC_PERIOD);
        fabric_rst_n = 1'b0;
        for (int c = 0; c < 14; c++) begin
          ahb_hsel <= 1'b1;
          ahb_haddr <= CONTROL_ADDRESS;
          ahb_htrans <= NONSEQ;
          ahb_hwrite <= 1'b1;
          ahb_hsize <= 3'd2;
          ahb_hwdata <= '0;
          fabric_step();
        end
        release_fabric_reset();
        fabric_step();
        fabric_step();
        control_value = 1'b1;

        // first cycle after the reset
        ahb_hsel <= 1'b1;
        ahb_haddr <= CONTROL_ADDRESS;
        ahb_htrans <= NONSEQ;
        ahb_hwrite <= 1'b0;
        fabric_step();
        ahb_hsel <= 1'b0;
        ahb_htrans <= IDLE;
        @(posedge fabric_clk);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h1)
          fail($sformatf("first read after the fabric reset: hreadyout %b hresp %b CONTROL %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
        #(FABRIC_HOLD);

        expect_register(ID_ADDRESS, ID_VALUE);
        resolve_enable(1'b1);
        read_register(TILES_ADDRESS, value);
        if (value == 0 || value > tiles_started) fail($sformatf("TILES reads %0d after the fabric reset", value));
      end
    join
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    logic [31:0] unused;
    logic [7:0] addresses [];
    logic [31:0] values [];
    bit error;
    int polls;

    // reset values
    fabric_step();
    expect_register(ID_ADDRESS, ID_VALUE);
    expect_register(CONTROL_ADDRESS, 32'h1);
    polls = 0;
    read_register(STATUS_ADDRESS, value);
    while (value !== 32'h3 && polls < 100) begin
      wait_fabric(2);
      read_register(STATUS_ADDRESS, value);
      polls++;
    end
    if (value !== 32'h3) fail($sformatf("STATUS reads %h after reset, 3 expected", value));
    expect_register(ENABLE_TILE_ADDRESS, 32'h0);
    expect_register(TILES_ADDRESS, 32'h0);
    expect_register(CORRECTED_ADDRESS, 32'h0);
    expect_register(FAILED_ADDRESS, 32'h0);
    expect_register(SWEEP_MAX_ADDRESS, 32'h0);
    expect_register(STALL_ADDRESS, 32'h0);
    expect_register(RESTARTS_ADDRESS, 32'h0);
    expect_register(RESTART_POINT_ADDRESS, 32'h0);

    // ERROR responses, none with an effect
    expect_error(UNMAPPED_ADDRESS, 1'b0, 3'd2);
    expect_error(UNMAPPED_ADDRESS, 1'b1, 3'd2);
    expect_error(8'h80, 1'b1, 3'd2);
    expect_error(8'hFC, 1'b0, 3'd2);
    expect_error(8'h01, 1'b0, 3'd2);
    expect_error(8'h06, 1'b0, 3'd2);
    expect_error(8'h05, 1'b1, 3'd2);
    expect_error(8'h07, 1'b1, 3'd2);
    expect_error(ID_ADDRESS, 1'b0, 3'd0);
    expect_error(STATUS_ADDRESS, 1'b0, 3'd1);
    expect_error(CONTROL_ADDRESS, 1'b0, 3'd3);
    expect_error(CONTROL_ADDRESS, 1'b1, 3'd0);
    expect_error(CONTROL_ADDRESS, 1'b1, 3'd1);
    expect_error(CONTROL_ADDRESS, 1'b1, 3'd3);
    expect_error(CONTROL_ADDRESS, 1'b1, 3'd5);
    for (logic [7:0] address = ID_ADDRESS; address <= RESTART_POINT_ADDRESS; address += 4)
      if (address != CONTROL_ADDRESS) expect_error(address, 1'b1, 3'd2);
    expect_register(ID_ADDRESS, ID_VALUE);
    expect_register(TILES_ADDRESS, 32'h0);

    // IDLE, BUSY, no select and another slave's wait state have no effect
    ahb_transfer(CONTROL_ADDRESS, 1'b1, 32'h0, 3'd2, IDLE, unused, error);
    if (error) fail("IDLE gets ERROR");
    ahb_transfer(CONTROL_ADDRESS, 1'b1, 32'h0, 3'd2, BUSY, unused, error);
    if (error) fail("BUSY gets ERROR");
    ahb_transfer(UNMAPPED_ADDRESS, 1'b1, 32'h0, 3'd2, BUSY, unused, error);
    if (error) fail("BUSY to an unmapped address gets ERROR");
    expect_register(CONTROL_ADDRESS, 32'h1);
    ahb_hsel <= 1'b0;
    ahb_haddr <= CONTROL_ADDRESS;
    ahb_htrans <= NONSEQ;
    ahb_hwrite <= 1'b1;
    fabric_step();
    ahb_htrans <= IDLE;
    ahb_hwdata <= '0;
    fabric_step();
    expect_register(CONTROL_ADDRESS, 32'h1);
    other_slave_wait <= 1'b1;
    ahb_hsel <= 1'b1;
    ahb_haddr <= CONTROL_ADDRESS;
    ahb_htrans <= NONSEQ;
    ahb_hwrite <= 1'b1;
    fabric_step();
    other_slave_wait <= 1'b0;
    ahb_hsel <= 1'b0;
    ahb_htrans <= IDLE;
    ahb_hwdata <= '0;
    fabric_step();
    expect_register(CONTROL_ADDRESS, 32'h1);

    // CONTROL keeps bit 0 only
    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFE);
    expect_register(CONTROL_ADDRESS, 32'h0);
    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFF);
    expect_register(CONTROL_ADDRESS, 32'h1);
    write_then_read(CONTROL_ADDRESS, 32'h0, 32'h0);
    write_then_read(CONTROL_ADDRESS, 32'h3, 32'h1);

    // pipelined reads
    addresses = new[9];
    for (int i = 0; i < 9; i++) addresses[i] = 8'(4 * i);
    read_burst(addresses, values);
    if (values[0] !== ID_VALUE) fail($sformatf("pipelined ID reads %h", values[0]));
    if (values[1] !== 32'h1) fail($sformatf("pipelined CONTROL reads %h", values[1]));
    if (values[2] !== 32'h3) fail($sformatf("pipelined STATUS reads %h", values[2]));
    for (int i = 3; i < 9; i++) if (values[i] !== 32'h0) fail($sformatf("pipelined read of %h gives %h", addresses[i], values[i]));

    // reads and errors while the stream runs
    set_error_rate(THRESHOLD_PPM / 3);
    core_step();
    fork
      send_tiles(STEADY_TILE, TILE_PERIOD, TILE_PERIOD + 20);
      begin
        fabric_step();
        while (tiles_sent < STEADY_TILE) begin
          int rule;
          addresses = new[4];
          for (int i = 0; i < 4; i++) addresses[i] = 8'(4 * (bus_rng.next32() % 9));
          rule = sweep_max_rule();
          read_burst(addresses, values);
          foreach (addresses[i]) begin
            if (addresses[i] == SWEEP_MAX_ADDRESS) check_sweep_max(rule, values[i]);
            if (addresses[i] == ID_ADDRESS && values[i] !== ID_VALUE) fail($sformatf("ID reads %h in traffic", values[i]));
            if (addresses[i] == CONTROL_ADDRESS && values[i] !== 32'h1) fail($sformatf("CONTROL reads %h in traffic", values[i]));
          end
          if (bus_rng.next32() % 8 == 0) expect_error(UNMAPPED_ADDRESS, 1'(bus_rng.next32() % 2), 3'd2);
          if (bus_rng.next32() % 8 == 0) write_register(CONTROL_ADDRESS, 32'h1);
          wait_fabric(bus_rng.next32() % 8);
        end
      end
    join

    // The sweep of tile 16 ends with the output of tile 6 and leaves
    // SWEEP_MAX at 0. Tile 17 then comes alone, and finish_run expects its
    // sweep in SWEEP_MAX.
    wait (received_words.size() >= 64 * (STEADY_TILE - WINDOW));
    repeat (2 * TILE_PERIOD) @(posedge core_clk);
    wait_fabric(40);
    read_sweep_max(value);
    if (sweep_max_checked[SWEEP_MAX_ZERO] == 0) fail("stimulus: SWEEP_MAX not read with tile 16 in");
    core_step();
    send_tiles(1, TILE_PERIOD, TILE_PERIOD);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("test %s seed %0d", test_name, seed);
    rng = new(64'(seed));
    bus_rng = new(64'(seed) + 64'd1000003);
    encoder = new(64'(seed) * 31 + 7);
    model = new();
    plan = new();
    set_error_rate(0);
    start_epoch();

    // Both resets are held from time zero and released between edges. The
    // first AHB address phase and the first tile word meet the third edge
    // after each release, and the fabric goes first so that they do not wait
    // for each other.
    fork
      begin
        repeat (30) @(posedge core_clk);
        release_core_reset();
      end
      begin
        repeat (6) @(posedge fabric_clk);
        release_fabric_reset();
        fabric_step();
        fabric_step();
        expect_register(ID_ADDRESS, ID_VALUE);
      end
    join

    case (test_name)
      "workload": run_workload();
      "bank_burst": run_bank_burst();
      "overload": run_overload();
      "lag": run_lag();
      "inverted": run_inverted();
      "ring_budget": run_ring_budget(1'b0);
      "ring_budget_word": run_ring_budget(1'b1);
      "restart": run_restart();
      "reenable": run_reenable();
      "merge_window": run_merge_window();
      "restart_issued": run_restart_edge(1'b0);
      "restart_late": run_restart_edge(1'b1);
      "frozen": run_frozen();
      "enable": run_enable();
      "stale": run_stale();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "ahb": run_ahb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
    if (test_name == "lag") check_lag();
    if (test_name == "restart") check_restarts();
    if (test_name == "reenable") check_reenable();
    if (test_name == "restart_issued" || test_name == "restart_late") check_restart_edge(test_name == "restart_late");
    if (test_name == "stale") check_hold_restart();
    if (test_name == "ring_budget" || test_name == "ring_budget_word") check_ring_budget();
    if (test_name == "inverted") begin
      check_clean(0, tiles_sent - WINDOW - 1);
      check_inverted_lag();
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule

module decode_scheduler (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 tile_ready,
  input  logic                 tile_handed_off,
  input  logic                 core_enable,
  input  logic [3:0]           bank_hold,
  input  logic [3:0]           bank_drain,
  input  logic                 router_hold,
  input  logic                 router_flips_clear,
  input  logic                 window_restart,
  input  logic                 restart_current,
  input  logic                 output_waiting,
  output logic                 advance,
  output logic                 sweep_start,
  output logic [15:0]          sweep_tile,
  output logic                 sweep_started,
  output logic [6:0]           sweep_index,
  output logic                 flips_done,
  output logic                 sweep_issuing,
  output logic                 work_current,
  output logic                 work_previous,
  output logic                 issue_valid,
  output logic [6:0]           issue_address,
  output logic                 issue_age0,
  output logic                 issue_enabled,
  output logic                 acc_rd_en,
  output logic                 acc_rd_half,
  output logic [1:0]           acc_rd_quarter,
  output logic [3:0]           decode_frozen,
  output logic                 decode_skip,
  output logic                 route_skip,
  output logic                 route_drop,
  output logic                 route_drop_fresh,
  output logic                 route_half,
  output logic [1:0]           route_quarter,
  output logic [3:0][3:0]      route_tile_after,
  output logic [3:0][3:0]      route_tile_before,
  output logic [3:0]           route_live,
  output logic [3:0]           route_kept,
  output logic [2:0]           route_own_offset,
  output logic [5:0]           route_own_base,
  output logic [1:0][3:0][5:0] route_half_sram,
  output logic [1:0][3:0][5:0] route_half_address,
  output logic [6:0]           write_address,
  output logic                 purge,
  output logic [3:0]           purge_slot,
  output logic                 enable_active,
  output logic [15:0]          enable_tile,
  output logic [31:0]          tiles,
  output logic [31:0]          sweep_max,
  output logic [31:0]          stall_cycles,
  output logic [31:0]          restarts,
  output logic [22:0]          restart_point
);

  // hold; a drain holds issue only, and the stages behind it keep moving
  logic hold;
  logic drain;

  assign hold = |bank_hold || router_hold;
  assign advance = !hold;
  assign drain = |bank_drain;

  // sweep start and issue index
  logic        active;
  logic        pending;
  logic        waiting;
  logic        handed_off;
  logic        active_next;
  logic [6:0]  issue_index;
  logic        issuing;
  logic        last_index;
  logic [6:0]  index_next;
  logic [15:0] since_start;
  logic        purge_wait;
  logic        next_skipped;

  // a sweep waits for the drop of the last one and for an idle output
  // backlog, which only the sweeps of skipped tiles can reach
  assign sweep_start = tile_ready && !active && !purge_wait && !output_waiting && !window_restart;

  // the sweep of a skipped tile issues nothing and ends where it starts
  assign pending = active || (sweep_start && !next_skipped);
  assign issue_valid = pending && !waiting && !drain && !window_restart;
  assign issuing = issue_valid && advance;
  assign sweep_issuing = issuing;
  assign last_index = issue_index == 7'd79;
  assign index_next = last_index ? 7'd0 : issue_index + 7'd1;
  assign active_next = pending && !(issuing && last_index) && !window_restart;

  // the first read of the new tile waits for its last half-column group;
  // the hand-off is taken a cycle late, and never from the previous sweep,
  // which is safe because index 4 comes at least four cycles after the start
  assign waiting = issue_age0 && !handed_off;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handed_off <= 1'b0;
    end else begin
      handed_off <= tile_handed_off && !sweep_start;
    end
  end

  // tile of the sweep, its ring slot and the count of tiles from the window
  // start up to 17 for the skip test, each with the value for the next
  // sweep ready
  logic [15:0] tile;
  logic [15:0] tile_next;
  logic [3:0]  ring_slot;
  logic [3:0]  ring_slot_next;
  logic [4:0]  tile_count;
  logic [4:0]  tile_count_next;
  logic        tag;

  assign next_skipped = tile_count_next < 5'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_started <= 1'b0;
      active <= 1'b0;
      issue_index <= '0;
      since_start <= '0;
      tile <= '0;
      tile_next <= '0;
      ring_slot <= '0;
      ring_slot_next <= '0;
      tile_count <= '0;
      tile_count_next <= '0;
      tag <= 1'b0;
    end else begin
      active <= active_next;
      if (window_restart) begin
        issue_index <= '0;
      end else if (issuing) begin
        issue_index <= index_next;
      end
      if (sweep_start) begin
        sweep_started <= 1'b1;
        since_start <= 16'd1;
        tile <= tile_next;
        tile_next <= tile_next + 16'd1;
        ring_slot <= ring_slot_next;
        ring_slot_next <= ring_slot_next == 4'd11 ? 4'd0 : ring_slot_next + 4'd1;
        tile_count <= tile_count_next;
        tile_count_next <= tile_count_next == 5'd17 ? 5'd17 : tile_count_next + 5'd1;
        tag <= !tag;
      end else if (since_start != 16'hFFFF) begin
        since_start <= since_start + 16'd1;
      end
      // the sweep after a restart is that of tile R, or of R + 1 when R is
      // the tile of the sweep that was ended
      if (window_restart) begin
        tile_count_next <= restart_current ? 5'd1 : 5'd0;
      end
    end
  end

  logic [3:0] ring_now;
  logic [4:0] count_now;
  logic       tag_now;

  assign sweep_tile = sweep_start ? tile_next : tile;
  assign ring_now = sweep_start ? ring_slot_next : ring_slot;
  assign count_now = sweep_start ? tile_count_next : tile_count;
  assign tag_now = sweep_start ? !tag : tag;
  assign sweep_index = active ? issue_index : sweep_start ? 7'd0 : 7'd80;

  // stage I: block of the index, kept ready in registers for the next
  // index, so that the bank lookups start from flops
  typedef struct packed {
    logic [3:0] age;
    logic [3:0] tile16;
    logic [3:0] tile12;
    logic [3:0] frozen;
    logic       skip;
    logic [3:0] cross_skip;
  } fields_t;

  // positions 4s + 1 and 4s + 3 have age s, positions 4s and 4s + 2 age s + 5
  function automatic fields_t block_fields(input logic [2:0] step, input logic odd, input logic [3:0] base16,
                                           input logic [3:0] base12, input logic [4:0] count);
    fields_t    fields;
    logic [4:0] difference;
    fields.age = odd ? {1'b0, step} : {1'b0, step} + 4'd5;
    fields.tile16 = base16 - fields.age;
    difference = {1'b0, base12} - {1'b0, fields.age};
    fields.tile12 = difference[4] ? difference[3:0] + 4'd12 : difference[3:0];
    for (int k = 1; k <= 4; k++) begin
      fields.frozen[k - 1] = fields.age + 4'(k) >= 4'd10;
    end

    // tiles 0 to 3 after a reset or a restart hold half-columns of tiles
    // that the window does not decode, so their codewords are not decoded
    // and get no deltas, and neither are those of older tiles
    fields.skip = count < {1'b0, fields.age} + 5'd4;
    for (int k = 1; k <= 4; k++) begin
      fields.cross_skip[k - 1] = count < {1'b0, fields.age} + 5'(k + 4);
    end
    return fields;
  endfunction

  fields_t    issue_fields;
  logic [3:0]  tile_after;
  logic [3:0]  ring_slot_after;
  logic [4:0]  tile_count_after;

  // the sweep after a skipped one
  assign tile_after = tile_next[3:0] + 4'd1;
  assign ring_slot_after = ring_slot_next == 4'd11 ? 4'd0 : ring_slot_next + 4'd1;
  assign tile_count_after = tile_count_next == 5'd17 ? 5'd17 : tile_count_next + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_fields <= block_fields(3'd0, 1'b0, 4'd0, 4'd0, 5'd0);
    end else if (sweep_start && next_skipped) begin
      issue_fields <= block_fields(3'd0, 1'b0, tile_after, ring_slot_after, tile_count_after);
    end else if (issuing) begin
      if (last_index) begin
        issue_fields <= block_fields(index_next[6:4], index_next[2], tile_next[3:0], ring_slot_next, tile_count_next);
      end else begin
        issue_fields <= block_fields(index_next[6:4], index_next[2], sweep_tile[3:0], ring_now, count_now);
      end
    end
  end

  logic [1:0] quarter;
  logic       half;
  logic [3:0] age;
  logic [3:0] tile16;
  logic [3:0] tile12;
  logic [3:0] frozen;

  assign quarter = issue_index[1:0];
  assign half = issue_index[3];
  assign age = issue_fields.age;
  assign tile16 = issue_fields.tile16;
  assign tile12 = issue_fields.tile12;
  assign frozen = issue_fields.frozen;

  assign issue_address = {tile16, half, quarter};
  assign issue_age0 = age == 4'd0;
  assign issue_enabled = sweep_start ? core_enable : enable_active;
  assign acc_rd_en = issuing && issue_age0;
  assign acc_rd_half = half;
  assign acc_rd_quarter = quarter;

  // block of each pipeline stage: M to D4, then F and R
  typedef struct packed {
    logic       tag;
    logic [3:0] age;
    logic       half;
    logic [1:0] quarter;
    logic [3:0] tile16;
    logic [3:0] tile12;
    logic       skip;
    logic [3:0] cross_skip;
    logic [6:0] index;
  } block_t;

  typedef struct packed {
    logic       tag;
    logic       half;
    logic [1:0] quarter;
    logic [3:0] tile16;
    logic [6:0] index;
  } route_t;

  block_t [4:0] stage;
  route_t [1:0] late;
  logic   [6:0] stage_valid;
  logic   [3:0] frozen_m;
  logic         stage_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[5:0], issue_valid};
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage <= {stage[3:0], block_t'{tag_now, age, half, quarter, tile16, tile12, issue_fields.skip, issue_fields.cross_skip,
                                   issue_index}};
    late <= {late[0], route_t'{stage[4].tag, stage[4].half, stage[4].quarter, stage[4].tile16, stage[4].index}};
    frozen_m <= frozen;
    decode_frozen <= frozen_m;
    route_skip <= stage[4].skip;
  end

  assign decode_skip = stage[1].skip;

  // stage F values, made from stage D4 so that the router starts from flops;
  // ring word w of slot s is word (32 s + w) div 6 of SRAM (32 s + w) mod 6,
  // and a half-column flip of decoder d in tile T - k is in ring word
  // 8 (k - 1) + 2 quarter + d div 4
  always_ff @(posedge stage_clock) begin
    for (int k = 0; k < 4; k++) begin
      route_tile_after[k] <= stage[4].tile16 + 4'(k + 1);
      route_tile_before[k] <= stage[4].tile16 - 4'(k + 1);
      route_live[k] <= stage[4].age > 4'(k);
      route_kept[k] <= !stage[4].cross_skip[k];
    end
    route_own_offset <= 3'((32 * int'(stage[4].tile12)) % 6);
    route_own_base <= 6'((32 * int'(stage[4].tile12)) / 6);
    for (int k = 0; k < 4; k++) begin
      int slot;
      slot = (int'(stage[4].tile12) + 11 - k) % 12;
      for (int high = 0; high < 2; high++) begin
        int linear;
        linear = 32 * slot + 8 * k + 2 * int'(stage[4].quarter) + high;
        route_half_sram[high][k] <= 6'b000001 << (linear % 6);
        route_half_address[high][k] <= 6'(linear / 6);
      end
    end
  end

  assign route_half = late[0].half;
  assign route_quarter = late[0].quarter;
  assign write_address = {late[1].tile16, late[1].half, late[1].quarter};

  // Items dropped by a window restart: each item up to stage F and one that
  // entered stage R at the edge before the restart cycle, since none of them
  // has passed a flip to the ring yet. A restart of tile R drops the items of
  // the sweep of R - 1, and those of the sweep of R as well when that sweep
  // was the one ended. Dropped items still move through the stages, so that
  // the drop of tile n - 10 waits for them, but the router passes on nothing
  // of theirs, and flips_done passes them.
  logic       fresh;
  logic [6:0] drop_hit;
  logic [4:0] stage_drop;
  logic       late_drop;

  // last flip of the previous sweep
  logic old_in_flight;
  logic old_in_router;
  logic old_gone;
  logic flips_wait;
  logic flips_now;
  logic purge_now;

  always_comb begin
    old_in_flight = stage_valid[5] && late[0].tag != tag_now && !(late_drop || drop_hit[5]);
    for (int s = 0; s < 5; s++) begin
      old_in_flight = old_in_flight || (stage_valid[s] && stage[s].tag != tag_now && !(stage_drop[s] || drop_hit[s]));
    end
  end

  assign old_in_router = stage_valid[6] && late[1].tag != tag_now && !router_flips_clear;
  assign flips_now = !old_in_flight && !old_in_router;
  assign flips_done = (flips_wait || sweep_start) && flips_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flips_wait <= 1'b0;
    end else begin
      flips_wait <= (flips_wait || sweep_start) && !flips_now;
    end
  end

  // no sweep starts in the restart cycle, so the current sweep's tag is that
  // of the register
  always_comb begin
    for (int s = 0; s < 5; s++) begin
      drop_hit[s] = window_restart && stage_valid[s] && (restart_current || stage[s].tag == tag);
    end
    drop_hit[5] = window_restart && stage_valid[5] && (restart_current || late[0].tag == tag);
    drop_hit[6] = window_restart && stage_valid[6] && fresh && (restart_current || late[1].tag == tag);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      stage_drop <= '0;
      late_drop <= 1'b0;
    end else begin
      fresh <= advance;
      if (advance) begin
        stage_drop <= {stage_drop[3:0] | drop_hit[3:0], 1'b0};
        late_drop <= stage_drop[4] || drop_hit[4];
      end else begin
        stage_drop <= stage_drop | drop_hit[4:0];
        late_drop <= late_drop || drop_hit[5];
      end
    end
  end

  assign route_drop = late_drop || drop_hit[5];
  assign route_drop_fresh = drop_hit[6];

  // work that a restart can still drop, for the intake's ring watch
  always_comb begin
    work_current = pending;
    work_previous = 1'b0;
    for (int s = 0; s < 5; s++) begin
      work_current = work_current || (stage_valid[s] && stage[s].tag == tag_now);
      work_previous = work_previous || (stage_valid[s] && stage[s].tag != tag_now);
    end
    work_current = work_current || (stage_valid[5] && late[0].tag == tag_now)
                   || (stage_valid[6] && fresh && late[1].tag == tag_now);
    work_previous = work_previous || (stage_valid[5] && late[0].tag != tag_now)
                    || (stage_valid[6] && fresh && late[1].tag != tag_now);
  end

  // The pending deltas of tile n - 10 are dropped, since a disabled sweep can
  // leave some that are never read. The drop waits until the last item of
  // the previous sweep has left stage R and no bank holds, because a sweep
  // ended by a restart can still have deltas to that tile in flight or in a
  // bank's lanes.
  assign old_gone = !old_in_flight && !(stage_valid[6] && late[1].tag != tag_now);
  assign purge_now = (purge_wait || sweep_start) && old_gone && !(|bank_hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      purge_wait <= 1'b0;
      purge <= 1'b0;
      purge_slot <= '0;
    end else begin
      purge_wait <= (purge_wait || sweep_start) && !purge_now;
      purge <= purge_now;
      if (sweep_start) begin
        purge_slot <= tile_next[3:0] + 4'd6;
      end
    end
  end

  // register values
  // The longest sweep is kept from the sweep of tile W + 17 on, the first
  // whose window holds no codeword that crosses a skipped one.
  logic        tile_ready_seen;
  logic        sweep_steady;
  logic [15:0] sweep_longest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_active <= 1'b1;
      enable_tile <= '0;
      tile_ready_seen <= 1'b0;
      tiles <= '0;
      sweep_steady <= 1'b0;
      sweep_longest <= '0;
      stall_cycles <= '0;
    end else begin
      if (sweep_start) begin
        enable_active <= core_enable;
        if (core_enable != enable_active) begin
          enable_tile <= tile_next;
        end
      end
      tile_ready_seen <= tile_ready;
      if (tile_ready && !tile_ready_seen && tiles != 32'hFFFF_FFFF) begin
        tiles <= tiles + 32'd1;
      end
      if (window_restart) begin
        sweep_steady <= 1'b0;
      end else if (sweep_start && tile_count_next == 5'd17) begin
        sweep_steady <= 1'b1;
      end
      if (sweep_steady && issuing && last_index && since_start >= sweep_longest && since_start != 16'hFFFF) begin
        sweep_longest <= since_start + 16'd1;
      end
      if ((hold || waiting || drain) && pending && stall_cycles != 32'hFFFF_FFFF) begin
        stall_cycles <= stall_cycles + 32'd1;
      end
    end
  end

  assign sweep_max = {16'h0000, sweep_longest};

  // window restarts: the restart tile is the next sweep's, or the current
  // one's when that sweep was ended, and the cut index is the first index of
  // the sweep before it that was dropped, else the first that it did not issue
  logic [15:0] restart_tile;
  logic [6:0]  restart_cut;
  logic [6:0]  cut_index;

  always_comb begin
    logic ended_tag;
    ended_tag = restart_current ? !tag : tag;
    cut_index = !restart_current && active ? issue_index : 7'd80;
    for (int s = 0; s < 5; s++) begin
      if (drop_hit[s] && stage[s].tag == ended_tag) begin
        cut_index = stage[s].index;
      end
    end
    if (drop_hit[5] && late[0].tag == ended_tag) begin
      cut_index = late[0].index;
    end
    if (drop_hit[6] && late[1].tag == ended_tag) begin
      cut_index = late[1].index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restarts <= '0;
      restart_tile <= '0;
      restart_cut <= '0;
    end else if (window_restart) begin
      if (restarts != 32'hFFFF_FFFF) begin
        restarts <= restarts + 32'd1;
      end
      restart_tile <= restart_current ? tile : tile_next;
      restart_cut <= cut_index;
    end
  end

  assign restart_point = {restart_cut, restart_tile};

  // The ring slot is the true tile index mod 12, which the 16-bit index no
  // longer gives after it wraps, because 65536 mod 12 is 4. The wraps are
  // counted mod 3 for the check alone.
  logic [1:0] wraps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wraps <= '0;
    end else if (sweep_start && tile_next == 16'hFFFF) begin
      wraps <= wraps == 2'd2 ? 2'd0 : wraps + 2'd1;
    end
  end

  ring_slot_of_true_tile: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    32'(ring_slot_next) == (32'(tile_next) + 32'd4 * 32'(wraps)) % 32'd12);

  first_read_after_hand_off: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    acc_rd_en |-> tile_handed_off);

  sweep_after_previous_end: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    sweep_start |-> !active && issue_index == 7'd0);

  flips_done_before_next_sweep: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    sweep_start |-> !flips_wait);

  skipped_sweep_issues_nothing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    issue_valid |-> count_now >= 5'd4);

  no_issue_in_restart_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    window_restart |-> !issue_valid && !sweep_start);

  sweep_after_previous_drop: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    sweep_start |-> !purge_wait && !output_waiting);

endmodule

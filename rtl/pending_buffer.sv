module pending_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             delta_drop,
  input  logic             delta_load,
  input  logic [3:0]       delta_valid,
  input  logic [3:0][6:0]  delta_address,
  input  logic [3:0]       delta_slot,
  input  logic [3:0][16:0] delta_value,
  output logic             delta_accept,
  input  logic [6:0]       lookup_address,
  output logic             lookup_hit,
  input  logic             retire,
  input  logic             purge,
  input  logic [3:0]       purge_slot,
  output logic [1:0]       taken_valid,
  output logic [1:0][16:0] taken_delta,
  output logic [6:0]       taken_address,
  output logic             drain_read,
  output logic [6:0]       drain_address,
  input  logic             advance,
  input  logic             read_issued,
  input  logic             write_back_next,
  output logic             drain_write,
  output logic             drain_request,
  output logic             hold_request
);

  localparam int ENTRIES = 32;

  // the first four requests in index order, one one-hot select each
  function automatic logic [4:1] count_add(input logic [4:1] left, input logic [4:1] right);
    logic [4:0] left_least;
    logic [4:0] right_least;
    logic [4:1] sum;
    left_least = {left, 1'b1};
    right_least = {right, 1'b1};
    for (int m = 1; m <= 4; m++) begin
      sum[m] = 1'b0;
      for (int x = 0; x <= m; x++) begin
        sum[m] = sum[m] | (left_least[x] & right_least[m - x]);
      end
    end
    return sum;
  endfunction

  function automatic logic [3:0][15:0] first_four(input logic [15:0] request);
    logic [3:0][4:1]  group_total;
    logic [3:0][4:1]  group_below;
    logic [15:0][4:1] below;
    logic [4:1]       local_count;
    logic [3:0][15:0] select;
    for (int group = 0; group < 4; group++) begin
      group_total[group] = '0;
      for (int i = 0; i < 4; i++) begin
        group_total[group] = count_add(group_total[group], {3'b000, request[4 * group + i]});
      end
    end
    group_below[0] = '0;
    group_below[1] = group_total[0];
    group_below[2] = count_add(group_total[0], group_total[1]);
    group_below[3] = count_add(group_below[2], group_total[2]);
    for (int group = 0; group < 4; group++) begin
      local_count = '0;
      for (int i = 0; i < 4; i++) begin
        below[4 * group + i] = count_add(group_below[group], local_count);
        local_count = count_add(local_count, {3'b000, request[4 * group + i]});
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 16; i++) begin
        if (k == 0) begin
          select[k][i] = request[i] & !below[i][1];
        end else begin
          select[k][i] = request[i] & below[i][k] & !below[i][k + 1];
        end
      end
    end
    return select;
  endfunction

  function automatic logic [4:1] count_of(input logic [15:0] request);
    logic [15:0][4:1] level;
    for (int i = 0; i < 16; i++) begin
      level[i] = {3'b000, request[i]};
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level[i] = count_add(level[2 * i], level[2 * i + 1]);
      end
    end
    return level[0];
  endfunction

  function automatic logic [3:0][31:0] first_four_wide(input logic [31:0] request);
    logic [3:0][15:0] lower;
    logic [3:0][15:0] upper;
    logic [4:0]       below;
    logic [3:0][31:0] select;
    lower = first_four(request[15:0]);
    upper = first_four(request[31:16]);
    below = {count_of(request[15:0]), 1'b1};
    for (int k = 0; k < 4; k++) begin
      select[k] = {16'h0000, lower[k]};
      for (int m = 0; m <= k; m++) begin
        select[k][31:16] = select[k][31:16] | ({16{below[m] && !below[m + 1]}} & upper[k - m]);
      end
    end
    return select;
  endfunction

  // entry picked by a one-hot select, through a balanced tree of ors
  function automatic logic [42:0] pick_entry(input logic [ENTRIES - 1:0] select, input logic [ENTRIES - 1:0][42:0] entry);
    logic [ENTRIES - 1:0][42:0] word;
    for (int e = 0; e < ENTRIES; e++) begin
      word[e] = {43{select[e]}} & entry[e];
    end
    for (int width = ENTRIES / 2; width >= 1; width = width / 2) begin
      for (int e = 0; e < width; e++) begin
        word[e] = word[2 * e] | word[2 * e + 1];
      end
    end
    return word[0];
  endfunction

  function automatic logic [6:0] pick_address(input logic [ENTRIES - 1:0] select, input logic [ENTRIES - 1:0][6:0] address);
    logic [ENTRIES - 1:0][6:0] word;
    for (int e = 0; e < ENTRIES; e++) begin
      word[e] = {7{select[e]}} & address[e];
    end
    for (int width = ENTRIES / 2; width >= 1; width = width / 2) begin
      for (int e = 0; e < width; e++) begin
        word[e] = word[2 * e] | word[2 * e + 1];
      end
    end
    return word[0];
  endfunction

  // lanes from the router; a window restart drops the deltas still in them,
  // which reach only codewords of tiles that are no longer decoded, so that
  // no bank holds the pipeline after a restart
  logic [3:0]       lane_valid;
  logic [3:0][6:0]  lane_address;
  logic [3:0]       lane_slot;
  logic [3:0][16:0] lane_value;
  logic             lane_clock;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (delta_load),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else if (delta_drop) begin
      lane_valid <= '0;
    end else if (delta_load) begin
      lane_valid <= delta_valid;
    end
  end

  always_ff @(posedge lane_clock) begin
    lane_address <= delta_address;
    lane_slot <= delta_slot;
    lane_value <= delta_value;
  end

  // entries
  logic [ENTRIES - 1:0]            entry_valid;
  logic [ENTRIES - 1:0][1:0]       entry_slot_valid;
  logic [ENTRIES - 1:0][6:0]       entry_address;
  logic [ENTRIES - 1:0][1:0][16:0] entry_delta;
  logic [5:0]                      occupancy;
  logic                            draining;

  // address compare
  logic [3:0][ENTRIES - 1:0] match;
  logic [3:0]       matched;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match[k][e] = entry_valid[e] && entry_address[e] == lane_address[k];
      end
      matched[k] = |match[k];
    end
  end

  // lanes to one word merge behind the lowest of them
  logic [3:0][3:0]       same_word;
  logic [3:0]            leader;
  logic [3:0][1:0]       group_valid;
  logic [3:0][1:0][16:0] group_delta;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        same_word[k][j] = (j == k) || lane_address[j] == lane_address[k];
      end
    end
    for (int k = 0; k < 4; k++) begin
      leader[k] = lane_valid[k];
      for (int j = 0; j < k; j++) begin
        if (lane_valid[j] && same_word[k][j]) begin
          leader[k] = 1'b0;
        end
      end
      for (int s = 0; s < 2; s++) begin
        group_valid[k][s] = 1'b0;
        group_delta[k][s] = '0;
        for (int j = k; j < 4; j++) begin
          if (lane_valid[j] && same_word[k][j] && lane_slot[j] == 1'(s)) begin
            group_valid[k][s] = 1'b1;
            group_delta[k][s] = group_delta[k][s] ^ lane_value[j];
          end
        end
      end
    end
  end

  // target entry of each leader: its word's entry or a free one
  logic [3:0][ENTRIES - 1:0] free_pick;
  logic [3:0]       allocate;
  logic [3:0][ENTRIES - 1:0] hit;

  assign free_pick = first_four_wide(~entry_valid);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      allocate[k] = leader[k] && !matched[k];
      for (int e = 0; e < ENTRIES; e++) begin
        hit[k][e] = leader[k] && (match[k][e] || (!matched[k] && free_pick[k][e]));
      end
    end
  end

  // taken entry: retired by an issued read or picked by the drain
  logic [ENTRIES - 1:0] lookup_match;
  logic [ENTRIES - 1:0] drain_last;
  logic [ENTRIES - 1:0] drain_pickable;
  logic [ENTRIES - 1:0] drain_pick;
  logic [ENTRIES - 1:0] taken_select;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      lookup_match[e] = entry_valid[e] && entry_address[e] == lookup_address;
    end
  end

  // entries of the tile that left the window
  logic [ENTRIES - 1:0] purged;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      purged[e] = purge && entry_valid[e] && entry_address[e][6:3] == purge_slot;
    end
  end

  // the word drained in the last cycle is being written now, so its entry
  // waits a cycle to avoid a read of the word under write
  assign drain_pickable = entry_valid & ~purged & ~(drain_write ? drain_last : '0);
  assign drain_pick = drain_pickable & (~drain_pickable + 1'b1);

  // the pipeline keeps moving during a drain, and a drain write must not
  // meet the write-back of the word at stage F, which follows an advance
  assign drain_read = draining && |drain_pickable && !(advance && write_back_next);
  assign lookup_hit = |lookup_match;
  assign taken_select = (retire ? lookup_match : '0) | (drain_read ? drain_pick : '0);

  logic [ENTRIES - 1:0][42:0] entry_whole;
  logic [42:0]                taken_entry;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_whole[e] = {entry_address[e], entry_slot_valid[e], entry_delta[e]};
    end
  end

  assign taken_entry = pick_entry(taken_select, entry_whole);
  assign drain_address = pick_address(drain_pick, entry_address);

  // A free entry takes the address and deltas of the lane that picks it
  // whether or not that lane finds its word elsewhere, and becomes valid only
  // when the lane allocates it. The data path then waits only for the compare
  // of its own entry, not for the search over all entries.
  logic [3:0][ENTRIES - 1:0] steer;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      steer[k] = (match[k] & {ENTRIES{leader[k]}}) | free_pick[k];
    end
  end

  // entry update
  logic [ENTRIES - 1:0]            touched;
  logic [ENTRIES - 1:0][1:0]       kept;
  logic [ENTRIES - 1:0][1:0]       added_valid;
  logic [ENTRIES - 1:0][1:0][16:0] added_delta;
  logic [ENTRIES - 1:0][6:0]       added_address;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      touched[e] = 1'b0;
      added_address[e] = '0;
      for (int s = 0; s < 2; s++) begin
        kept[e][s] = entry_slot_valid[e][s] && !taken_select[e] && !purged[e];
        added_valid[e][s] = 1'b0;
        added_delta[e][s] = '0;
      end
      for (int k = 0; k < 4; k++) begin
        touched[e] = touched[e] | hit[k][e];
        added_address[e] = added_address[e] | (steer[k][e] ? lane_address[k] : 7'h00);
        for (int s = 0; s < 2; s++) begin
          added_valid[e][s] = added_valid[e][s] | (hit[k][e] & group_valid[k][s]);
          added_delta[e][s] = added_delta[e][s] | (steer[k][e] ? group_delta[k][s] : 17'h00000);
        end
      end
    end
  end

  // the lanes find their targets whether or not there is room, and the room
  // only gates the update at the end, so that the loop starts from flops
  logic [ENTRIES - 1:0] stored;

  assign stored = touched & {ENTRIES{delta_accept}};

  // the clock of an entry opens for every entry that a lane could reach,
  // which is known before the merge, and an entry left out rewrites its value
  logic [ENTRIES - 1:0] reachable;

  always_comb begin
    reachable = '0;
    for (int k = 0; k < 4; k++) begin
      reachable = reachable | (match[k] & {ENTRIES{lane_valid[k]}}) | (free_pick[k] & {ENTRIES{|lane_valid}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_slot_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~taken_select & ~purged) | stored;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_slot_valid[e] <= kept[e] | (added_valid[e] & {2{delta_accept}});
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic             entry_clock;
    logic [6:0]       address;
    logic [1:0][16:0] delta;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (reachable[e] && delta_accept),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      address <= added_address[e];
      for (int s = 0; s < 2; s++) begin
        delta[s] <= (kept[e][s] ? delta[s] : 17'h00000) ^ added_delta[e][s];
      end
    end

    assign entry_address[e] = address;
    assign entry_delta[e] = delta;
  end

  // taken register: forward into stage M, or the delta of a drain write
  logic [1:0]       taken_valid_next;
  logic [1:0][16:0] taken_delta_next;
  logic             taken_clock;

  assign taken_valid_next = taken_entry[35:34];
  assign taken_delta_next = taken_entry[33:0];

  clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (retire || drain_read),
    .test_enable (scan_en),
    .gated_clk   (taken_clock)
  );

  always_ff @(posedge taken_clock) begin
    taken_address <= taken_entry[42:36];
    taken_valid <= taken_valid_next;
    taken_delta <= taken_delta_next;
    drain_last <= drain_pick;
  end

  // occupancy, room and drain, kept in flops; the removal of a taken entry
  // comes late, through advance, so both outcomes are ready before it
  logic [2:0]           allocations;
  logic [5:0]           purges;
  logic                 removal;
  logic [ENTRIES - 1:0] matched_entry;
  logic [5:0]           occupancy_kept;
  logic [5:0]           occupancy_less;

  always_comb begin
    allocations = '0;
    matched_entry = '0;
    for (int k = 0; k < 4; k++) begin
      allocations = allocations + {2'b00, allocate[k] && delta_accept};
      matched_entry = matched_entry | (match[k] & {ENTRIES{lane_valid[k] && delta_accept}});
    end
    purges = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      purges = purges + {5'h00, purged[e]};
    end
  end

  // a taken entry stays when a lane of this cycle matches it
  assign removal = |(taken_select & ~matched_entry);

  // the purged entries leave the count a cycle late, which keeps their count
  // off the path to the room and drain flags; the count is high for that cycle
  logic [5:0] purged_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      purged_count <= '0;
    end else begin
      purged_count <= purges;
    end
  end

  assign occupancy_kept = occupancy + {3'b000, allocations} - purged_count;
  assign occupancy_less = occupancy_kept - 6'd1;

  // Room is kept for a full set of lanes. A drain starts at 14 entries, so
  // that the deltas still in the pipeline when issue stops find room, and
  // stops below 12, since an entry left alone retires for free at its read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      delta_accept <= 1'b1;
      draining <= 1'b0;
      drain_write <= 1'b0;
    end else begin
      if (removal) begin
        occupancy <= occupancy_less;
        delta_accept <= occupancy_less <= 6'(ENTRIES - 4);
        draining <= occupancy_less >= 6'd14 || (draining && occupancy_less >= 6'd12);
      end else begin
        occupancy <= occupancy_kept;
        delta_accept <= occupancy_kept <= 6'(ENTRIES - 4);
        draining <= occupancy_kept >= 6'd14 || (draining && occupancy_kept >= 6'd12);
      end
      drain_write <= drain_read;
    end
  end

  assign drain_request = draining || drain_write;
  assign hold_request = |lane_valid && !delta_accept;

  occupancy_counts_entries: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    occupancy == 6'($countones(entry_valid)) + purged_count);

  allocation_finds_free_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    delta_accept |-> (allocate[0] -> |free_pick[0]) && (allocate[1] -> |free_pick[1])
    && (allocate[2] -> |free_pick[2]) && (allocate[3] -> |free_pick[3]));

  no_delta_dropped_at_buffer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    delta_load && |lane_valid |-> delta_accept);

  open_clock_only_rewrites_free_entries: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    delta_accept |-> (reachable & entry_valid & ~touched) == '0);

  no_delta_to_purged_tile: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (purged & (touched | taken_select)) == '0);

  one_entry_per_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $countones(lookup_match) <= 1);

  // Every delta is merged within eight pipeline advances of the read of its
  // index, the condition on which bit-exactness rests. The lanes take the
  // deltas of an item as it leaves stage F, at the seventh advance after its
  // read, and those beyond four a bank come in the hold cycles after it.
  logic [5:0] read_history;
  logic [3:0] lane_advances;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_history <= '0;
      lane_advances <= '0;
    end else begin
      if (advance) begin
        read_history <= {read_history[4:0], read_issued};
      end
      if (delta_load && |delta_valid && advance) begin
        lane_advances <= 4'd7;
      end else if (advance && lane_advances != 4'hF) begin
        lane_advances <= lane_advances + 4'd1;
      end
    end
  end

  lanes_hold_a_read_item: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    delta_load && |delta_valid && advance |-> read_history[5]);

  merge_within_eight_advances: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    |lane_valid && delta_accept |-> lane_advances <= 4'd7);

endmodule

module pending_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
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
  output logic             drain_write,
  output logic             hold_request
);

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

  // entry picked by a one-hot select, through a balanced tree of ors
  function automatic logic [42:0] pick_entry(input logic [15:0] select, input logic [15:0][42:0] entry);
    logic [15:0][42:0] word;
    for (int e = 0; e < 16; e++) begin
      word[e] = {43{select[e]}} & entry[e];
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int e = 0; e < width; e++) begin
        word[e] = word[2 * e] | word[2 * e + 1];
      end
    end
    return word[0];
  endfunction

  function automatic logic [6:0] pick_address(input logic [15:0] select, input logic [15:0][6:0] address);
    logic [15:0][6:0] word;
    for (int e = 0; e < 16; e++) begin
      word[e] = {7{select[e]}} & address[e];
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int e = 0; e < width; e++) begin
        word[e] = word[2 * e] | word[2 * e + 1];
      end
    end
    return word[0];
  endfunction

  // lanes from the router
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
  logic [15:0]            entry_valid;
  logic [15:0][1:0]       entry_slot_valid;
  logic [15:0][6:0]       entry_address;
  logic [15:0][1:0][16:0] entry_delta;
  logic [4:0]             occupancy;
  logic                   draining;

  // address compare
  logic [3:0][15:0] match;
  logic [3:0]       matched;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < 16; e++) begin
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
  logic [3:0][15:0] free_pick;
  logic [3:0]       allocate;
  logic [3:0][15:0] hit;

  assign free_pick = first_four(~entry_valid);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      allocate[k] = leader[k] && !matched[k];
      for (int e = 0; e < 16; e++) begin
        hit[k][e] = leader[k] && (match[k][e] || (!matched[k] && free_pick[k][e]));
      end
    end
  end

  // taken entry: retired by an issued read or picked by the drain
  logic [15:0] lookup_match;
  logic [15:0] drain_last;
  logic [15:0] drain_pickable;
  logic [15:0] drain_pick;
  logic [15:0] taken_select;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      lookup_match[e] = entry_valid[e] && entry_address[e] == lookup_address;
    end
  end

  // entries of the tile that left the window
  logic [15:0] purged;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      purged[e] = purge && entry_valid[e] && entry_address[e][6:3] == purge_slot;
    end
  end

  // the word drained in the last cycle is being written now, so its entry
  // waits a cycle to avoid a read of the word under write
  assign drain_pickable = entry_valid & ~purged & ~(drain_write ? drain_last : 16'h0000);
  assign drain_pick = drain_pickable & (~drain_pickable + 16'h0001);
  assign drain_read = draining && |drain_pickable;
  assign lookup_hit = |lookup_match;
  assign taken_select = (retire ? lookup_match : 16'h0000) | (drain_read ? drain_pick : 16'h0000);

  logic [15:0][42:0] entry_whole;
  logic [42:0]       taken_entry;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      entry_whole[e] = {entry_address[e], entry_slot_valid[e], entry_delta[e]};
    end
  end

  assign taken_entry = pick_entry(taken_select, entry_whole);
  assign drain_address = pick_address(drain_pick, entry_address);

  // entry update
  logic [15:0]            touched;
  logic [15:0][1:0]       kept;
  logic [15:0][1:0]       added_valid;
  logic [15:0][1:0][16:0] added_delta;
  logic [15:0][6:0]       added_address;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      touched[e] = 1'b0;
      added_address[e] = '0;
      for (int s = 0; s < 2; s++) begin
        kept[e][s] = entry_slot_valid[e][s] && !taken_select[e] && !purged[e];
        added_valid[e][s] = 1'b0;
        added_delta[e][s] = '0;
      end
      for (int k = 0; k < 4; k++) begin
        touched[e] = touched[e] | hit[k][e];
        added_address[e] = added_address[e] | (hit[k][e] ? lane_address[k] : 7'h00);
        for (int s = 0; s < 2; s++) begin
          added_valid[e][s] = added_valid[e][s] | (hit[k][e] & group_valid[k][s]);
          added_delta[e][s] = added_delta[e][s] | (hit[k][e] ? group_delta[k][s] : 17'h00000);
        end
      end
    end
  end

  // the lanes find their targets whether or not there is room, and the room
  // only gates the update at the end, so that the loop starts from flops
  logic [15:0] stored;

  assign stored = touched & {16{delta_accept}};

  // the clock of an entry opens for every entry that a lane could reach,
  // which is known before the merge, and an entry left out rewrites its value
  logic [15:0] reachable;

  always_comb begin
    reachable = '0;
    for (int k = 0; k < 4; k++) begin
      reachable = reachable | (match[k] & {16{lane_valid[k]}}) | (free_pick[k] & {16{|lane_valid}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_slot_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~taken_select & ~purged) | stored;
      for (int e = 0; e < 16; e++) begin
        entry_slot_valid[e] <= kept[e] | (added_valid[e] & {2{delta_accept}});
      end
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry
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
  logic [2:0]  allocations;
  logic [4:0]  purges;
  logic        removal;
  logic [15:0] matched_entry;
  logic [4:0]  occupancy_kept;
  logic [4:0]  occupancy_less;

  always_comb begin
    allocations = '0;
    matched_entry = '0;
    for (int k = 0; k < 4; k++) begin
      allocations = allocations + {2'b00, allocate[k] && delta_accept};
      matched_entry = matched_entry | (match[k] & {16{lane_valid[k] && delta_accept}});
    end
    purges = '0;
    for (int e = 0; e < 16; e++) begin
      purges = purges + {4'h0, purged[e]};
    end
  end

  // a taken entry stays when a lane of this cycle matches it
  assign removal = |(taken_select & ~matched_entry);
  assign occupancy_kept = occupancy + {2'b00, allocations} - purges;
  assign occupancy_less = occupancy_kept - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      delta_accept <= 1'b1;
      draining <= 1'b0;
      drain_write <= 1'b0;
    end else begin
      if (removal) begin
        occupancy <= occupancy_less;
        delta_accept <= occupancy_less <= 5'd12;
        draining <= occupancy_less >= 5'd12 || (draining && occupancy_less >= 5'd8);
      end else begin
        occupancy <= occupancy_kept;
        delta_accept <= occupancy_kept <= 5'd12;
        draining <= occupancy_kept >= 5'd12 || (draining && occupancy_kept >= 5'd8);
      end
      drain_write <= drain_read;
    end
  end

  assign hold_request = draining || drain_write || (|lane_valid && !delta_accept);

  occupancy_counts_entries: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    occupancy == 5'($countones(entry_valid)));

  allocation_finds_free_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    delta_accept |-> (allocate[0] -> |free_pick[0]) && (allocate[1] -> |free_pick[1])
    && (allocate[2] -> |free_pick[2]) && (allocate[3] -> |free_pick[3]));

  no_delta_dropped_at_buffer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    delta_load && |lane_valid |-> delta_accept);

  open_clock_only_rewrites_free_entries: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    delta_accept |-> (reachable & entry_valid & ~touched) == 16'h0000);

  no_delta_to_purged_tile: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (purged & (touched | taken_select)) == 16'h0000);

  one_entry_per_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $countones(lookup_match) <= 1);

endmodule

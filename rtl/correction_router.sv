module correction_router (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic [7:0]            decode_attempt,
  input  logic [7:0]            decode_accept,
  input  logic [7:0][1:0]       decode_flip_valid,
  input  logic [7:0][1:0][7:0]  decode_flip_bit,
  input  logic [7:0][1:0][5:0]  decode_flip_residue,
  input  logic [7:0][1:0][7:0]  decode_flip_ahead,
  input  logic                  route_skip,
  input  logic                  route_drop,
  input  logic                  route_drop_fresh,
  input  logic                  route_restart,
  input  logic                  route_half,
  input  logic [1:0]            route_quarter,
  input  logic [3:0][3:0]       route_tile_after,
  input  logic [3:0][3:0]       route_tile_before,
  input  logic [3:0]            route_live,
  input  logic [3:0]            route_kept,
  input  logic [2:0]            route_own_offset,
  input  logic [5:0]            route_own_base,
  input  logic [1:0][3:0][5:0]  route_half_sram,
  input  logic [1:0][3:0][5:0]  route_half_address,
  input  logic [3:0]            delta_accept,
  output logic [3:0]            delta_load,
  output logic [3:0][3:0]       delta_valid,
  output logic [3:0][3:0][6:0]  delta_address,
  output logic [3:0][3:0]       delta_slot,
  output logic [3:0][3:0][16:0] delta_value,
  output logic [5:0][3:0]       flip_valid,
  output logic [5:0][3:0][5:0]  flip_addr,
  output logic [5:0][3:0][7:0]  flip_bit,
  input  logic [5:0]            flip_ready,
  output logic                  hold_request,
  output logic                  flips_clear,
  output logic [5:0][4:0]       writes_held,
  output logic [5:0][4:0]       writes_next,
  output logic [5:0][2:0]       writes_in_lanes,
  output logic [31:0]           corrected_bits,
  output logic [31:0]           failed_decodes
);

  function automatic logic [7:0] field_power(input int exponent);
    logic [8:0] value;
    value = 9'h001;
    for (int step = 0; step < exponent % 255; step++) begin
      value = {value[7:0], 1'b0};
      if (value[8]) begin
        value = value ^ 9'h11D;
      end
    end
    return value[7:0];
  endfunction

  // syndrome delta of every flip of one decoder, by {own bit, k - 1, quarter};
  // the crossing bit of an own bit has exponent 127 + its column, and a
  // half-column bit has the exponent of its column, with column 127 parity only
  function automatic logic [31:0][16:0] delta_table(input int decoder);
    logic [31:0][16:0] table_value;
    int column;
    int exponent;
    for (int index = 0; index < 32; index++) begin
      column = 32 * ((index / 4) % 4) + 8 * (index % 4) + decoder;
      exponent = (index >= 16) ? column + 127 : column;
      if (index < 16 && column == 127) begin
        table_value[index] = 17'h10000;
      end else begin
        table_value[index] = {1'b1, field_power(3 * exponent), field_power(exponent)};
      end
    end
    return table_value;
  endfunction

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

  // Writes that flips will need in the ring, at most: a run of flips to one
  // word in a row takes one write for every four, so r runs of n flips take
  // at most (3 r + n) / 4 writes, rounded up.
  function automatic logic [4:0] write_estimate(input logic [15:0] valid, input logic [15:0][5:0] word);
    logic [4:0] runs;
    logic [4:0] flips;
    logic [6:0] sum;
    runs = '0;
    flips = '0;
    for (int i = 0; i < 16; i++) begin
      flips = flips + 5'(valid[i]);
      runs = runs + 5'(valid[i] && (i == 0 || !valid[i - 1] || word[i] != word[i - 1]));
    end
    sum = 7'd3 * 7'(runs) + 7'(flips) + 7'd3;
    return 5'(sum / 7'd4);
  endfunction

  // the same, from the flips and the runs that they start, in a tree
  function automatic logic [4:0] run_estimate(input logic [15:0] valid, input logic [15:0] starts);
    logic [15:0][6:0] weight;
    for (int i = 0; i < 16; i++) begin
      weight[i] = !valid[i] ? 7'd0 : starts[i] ? 7'd4 : 7'd1;
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        weight[i] = weight[2 * i] + weight[2 * i + 1];
      end
    end
    return 5'((weight[0] + 7'd3) / 7'd4);
  endfunction

  typedef struct packed {
    logic [5:0]  word;
    logic [5:0]  sram;
    logic [5:0]  ring_address;
    logic [7:0]  ring_bit;
    logic [1:0]  bank;
    logic [6:0]  address;
    logic        slot;
    logic [16:0] value;
  } item_t;

  // the item picked by a one-hot select, through a balanced tree of ors
  function automatic logic [24:0] pick_delta(input logic [15:0] select, input item_t [15:0] item);
    logic [15:0][24:0] word;
    for (int i = 0; i < 16; i++) begin
      word[i] = {25{select[i]}} & {item[i].address, item[i].slot, item[i].value};
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        word[i] = word[2 * i] | word[2 * i + 1];
      end
    end
    return word[0];
  endfunction

  function automatic logic [13:0] pick_flip(input logic [15:0] select, input item_t [15:0] item);
    logic [15:0][13:0] word;
    for (int i = 0; i < 16; i++) begin
      word[i] = {14{select[i]}} & {item[i].ring_address, item[i].ring_bit};
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        word[i] = word[2 * i] | word[2 * i + 1];
      end
    end
    return word[0];
  endfunction

  // stage F: ring flip and crossing delta of each decoder flip
  item_t [15:0] routed;
  logic  [15:0] routed_flip;
  logic  [15:0] routed_delta;

  for (genvar d = 0; d < 8; d++) begin : g_decoder
    localparam logic [31:0][16:0] DELTA = delta_table(d);

    for (genvar f = 0; f < 2; f++) begin : g_flip
      logic [7:0] flipped;
      logic       own;
      logic [1:0] group;
      logic [5:0] own_word;
      logic [5:0] own_rest;
      logic [5:0] own_sram;

      assign flipped = decode_flip_bit[d][f];
      assign own = !flipped[7];
      assign group = flipped[6:5];
      assign own_word = {1'b0, flipped[6:2]} + {3'b000, route_own_offset};

      // the offset is 0, 2 or 4, so the SRAM is the word's own residue turned
      // by it, which keeps the adder off the path to the lane selects
      assign own_rest = decode_flip_residue[d][f];
      assign own_sram = route_own_offset[2] ? {own_rest[1:0], own_rest[5:2]}
                      : route_own_offset[1] ? {own_rest[3:0], own_rest[5:4]} : own_rest;

      always_comb begin
        // the ring word within the item: an own bit's column group, or the
        // group and decoder half of a half-column bit, which lies in another tile
        routed[2 * d + f].word = own ? {1'b1, flipped[6:2]} : {3'b000, 1'(d / 4), group};
        if (own) begin
          routed[2 * d + f].sram = own_sram;
          routed[2 * d + f].ring_address = route_own_base + own_word / 6'd6;
          routed[2 * d + f].ring_bit = {flipped[1:0], route_half, route_quarter, 3'(d)};
          routed[2 * d + f].address = {route_tile_after[group], route_half, flipped[4:3]};
        end else begin
          routed[2 * d + f].sram = route_half_sram[d / 4][group];
          routed[2 * d + f].ring_address = route_half_address[d / 4][group];
          routed[2 * d + f].ring_bit = {2'(d % 4), route_half, flipped[4:0]};
          routed[2 * d + f].address = {route_tile_before[group], route_half, flipped[4:3]};
        end
        routed[2 * d + f].bank = flipped[2:1];
        routed[2 * d + f].slot = flipped[0];
        routed[2 * d + f].value = DELTA[{own, group, route_quarter}];
      end

      assign routed_flip[2 * d + f] = decode_flip_valid[d][f] && !route_drop;
      assign routed_delta[2 * d + f] = decode_flip_valid[d][f] && !route_drop && (own ? route_live[group] : route_kept[group]);
    end
  end

  // stage R store: what is left of the item after this cycle's lanes
  item_t [15:0] held;
  logic [15:0]  flip_left;
  logic [15:0]  delta_left;
  logic         held_clock;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= routed;
  end

  // the lanes take the store while it has items left, else the new item; the
  // choice rests on the store's own flops and not on advance, which comes
  // late, so advance only gates what is taken
  item_t [15:0] source;
  logic         busy;
  logic         taking;
  logic [15:0]  source_flip;
  logic [15:0]  source_delta;

  assign busy = |flip_left || |delta_left;
  assign taking = busy || advance;
  assign source = busy ? held : routed;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      source_flip[i] = busy ? flip_left[i] : advance && routed_flip[i];
      source_delta[i] = busy ? delta_left[i] : advance && routed_delta[i];
    end
  end

  // deltas to banks, four per bank and cycle
  logic [3:0][15:0] delta_taken;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [15:0]      request_new;
    logic [15:0]      request_held;
    logic [3:0][15:0] select;

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        request_new[i] = routed_delta[i] && routed[i].bank == 2'(b);
        request_held[i] = delta_left[i] && held[i].bank == 2'(b);
      end
    end

    assign select = busy ? first_four(request_held) : first_four(request_new);
    assign delta_load[b] = advance || delta_accept[b];

    always_comb begin
      delta_taken[b] = '0;
      for (int k = 0; k < 4; k++) begin
        delta_valid[b][k] = |select[k] && taking;
        {delta_address[b][k], delta_slot[b][k], delta_value[b][k]} = pick_delta(select[k], source);
        delta_taken[b] = delta_taken[b] | (select[k] & {16{delta_load[b]}});
      end
    end
  end

  // flips to the ring, four per SRAM and cycle
  logic [5:0][15:0] flip_taken;
  logic [5:0][3:0]  lane_valid;
  logic [5:0]       lane_stuck;

  for (genvar r = 0; r < 6; r++) begin : g_sram
    logic [15:0]      request_new;
    logic [15:0]      request_held;
    logic [3:0][15:0] select;
    logic             load;
    logic [3:0][5:0]  lane_address;
    logic [3:0][7:0]  lane_bit;
    logic [3:0][5:0]  lane_address_held;
    logic [3:0][7:0]  lane_bit_held;
    logic             lane_clock;

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        request_new[i] = routed_flip[i] && routed[i].sram[r];
        request_held[i] = flip_left[i] && held[i].sram[r];
      end
    end

    assign select = busy ? first_four(request_held) : first_four(request_new);
    assign load = advance || flip_ready[r];

    always_comb begin
      flip_taken[r] = '0;
      for (int k = 0; k < 4; k++) begin
        {lane_address[k], lane_bit[k]} = pick_flip(select[k], source);
        flip_taken[r] = flip_taken[r] | (select[k] & {16{load}});
      end
    end

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[r] <= '0;
      end else if (route_drop_fresh) begin
        lane_valid[r] <= '0;
      end else if (load) begin
        for (int k = 0; k < 4; k++) begin
          lane_valid[r][k] <= |select[k] && taking;
        end
      end
    end

    always_ff @(posedge lane_clock) begin
      lane_address_held <= lane_address;
      lane_bit_held <= lane_bit;
    end

    assign flip_addr[r] = lane_address_held;
    assign flip_bit[r] = lane_bit_held;

    assign flip_valid[r] = lane_valid[r] & {4{flip_ready[r] && !route_drop_fresh}};
    assign lane_stuck[r] = |lane_valid[r] && !flip_ready[r] && !route_drop_fresh;

    always_comb begin
      logic [15:0][5:0] word;
      word = '0;
      for (int k = 0; k < 4; k++) begin
        word[k] = lane_address_held[k];
      end
      writes_in_lanes[r] = 3'(write_estimate({12'd0, lane_valid[r]}, word));
    end

    // a lane is loaded again only in the cycle in which its queue takes its flips
    flip_lanes_accepted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(load && |lane_valid[r] && !flip_ready[r] && !route_drop_fresh));
  end

  // what stays for the next cycles
  logic [15:0] flip_gone;
  logic [15:0] delta_gone;

  always_comb begin
    flip_gone = '0;
    delta_gone = '0;
    for (int r = 0; r < 6; r++) begin
      flip_gone = flip_gone | flip_taken[r];
    end
    for (int b = 0; b < 4; b++) begin
      delta_gone = delta_gone | delta_taken[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip_left <= '0;
      delta_left <= '0;
    end else begin
      flip_left <= route_drop_fresh ? '0 : source_flip & ~flip_gone;
      delta_left <= route_drop_fresh || route_restart ? '0 : source_delta & ~delta_gone;
    end
  end

  assign flips_clear = !(|flip_left) && !(|lane_stuck);

  // writes of the flips not yet queued, for the intake's ring watch, by
  // SRAM: those of the item in stage F, and those of the item in stage R,
  // taken as it entered, while some of its flips are still left. A run is
  // cut wherever the flip before goes to another SRAM, which can only count
  // more writes than the queue takes.
  logic [5:0][4:0] writes_entered;

  // The item in stage F is counted from the decoders alone, since a drop
  // comes only in a restart cycle, in which the watch raises nothing.
  // a flip goes to the word of the flip before it, compared from the
  // decoders' bits as they enter stage F
  logic [15:0] same_word;
  logic [15:0] same_word_ahead;
  logic        ahead_clock;

  always_comb begin
    logic [15:0][5:0] word_ahead;
    for (int i = 0; i < 16; i++) begin
      logic [7:2] flipped;
      flipped = decode_flip_ahead[i / 2][i % 2][7:2];
      word_ahead[i] = !flipped[7] ? {1'b1, flipped[6:2]} : {3'b000, 1'((i / 2) / 4), flipped[6:5]};
    end
    same_word_ahead[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      same_word_ahead[i] = word_ahead[i] == word_ahead[i - 1];
    end
  end

  clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (ahead_clock)
  );

  always_ff @(posedge ahead_clock) begin
    same_word <= same_word_ahead;
  end

  always_comb begin
    logic [15:0] decoded_flip;
    logic [15:0] starts;
    logic [15:0] to_sram;
    for (int i = 0; i < 16; i++) begin
      decoded_flip[i] = decode_flip_valid[i / 2][i % 2];
    end
    starts[0] = 1'b1;
    for (int i = 1; i < 16; i++) begin
      starts[i] = !decoded_flip[i - 1] || !same_word[i];
    end
    for (int r = 0; r < 6; r++) begin
      for (int i = 0; i < 16; i++) begin
        to_sram[i] = decoded_flip[i] && routed[i].sram[r];
      end
      writes_next[r] = run_estimate(to_sram, starts);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_entered <= '0;
    end else if (advance) begin
      writes_entered <= writes_next;
    end
  end

  // while no flip is left, the last lanes still count: up to four writes
  always_comb begin
    for (int r = 0; r < 6; r++) begin
      writes_held[r] = |flip_left || writes_entered[r] < 5'd4 ? writes_entered[r] : 5'd4;
    end
  end
  assign hold_request = |flip_left || |delta_left || |lane_stuck;

  // counters
  function automatic logic [31:0] saturated_sum(input logic [31:0] count, input logic [4:0] step);
    logic [32:0] sum;
    sum = {1'b0, count} + {28'h0000000, step};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  logic [4:0] corrected_count;
  logic [4:0] failed_count;
  logic [4:0] corrected_step;
  logic [4:0] failed_step;

  always_comb begin
    corrected_count = '0;
    failed_count = '0;
    for (int d = 0; d < 8; d++) begin
      corrected_count = corrected_count + {4'h0, decode_flip_valid[d][0] && !route_drop}
                        + {4'h0, decode_flip_valid[d][1] && !route_drop};
      failed_count = failed_count + {4'h0, decode_attempt[d] && !decode_accept[d] && !route_skip && !route_drop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_step <= '0;
      failed_step <= '0;
      corrected_bits <= '0;
      failed_decodes <= '0;
    end else begin
      corrected_step <= advance ? corrected_count : 5'd0;
      failed_step <= advance ? failed_count : 5'd0;
      corrected_bits <= saturated_sum(corrected_bits, route_drop_fresh ? 5'd0 : corrected_step);
      failed_decodes <= saturated_sum(failed_decodes, route_drop_fresh ? 5'd0 : failed_step);
    end
  end

  skipped_codeword_unchanged: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    route_skip |-> !(|decode_accept) && !(|decode_flip_valid));

  // a dropped item takes its lanes in the cycle after it entered stage R
  dropped_item_fresh: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    route_drop_fresh |-> !$past(busy));

  no_flip_dropped: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    advance |-> !(|flip_left) && !(|lane_stuck));

  // the words compared a stage early are those of the flips in stage F
  for (genvar i = 1; i < 16; i++) begin : g_same_word
    same_word_taken_early: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      decode_flip_valid[i / 2][i % 2] && decode_flip_valid[(i - 1) / 2][(i - 1) % 2]
      |-> same_word[i] == (routed[i].word == routed[i - 1].word));
  end

endmodule

module tile_intake (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [127:0]       in_data,
  input  logic               sweep_start,
  input  logic               sweep_started,
  input  logic [15:0]        sweep_tile,
  input  logic [6:0]         sweep_index,
  input  logic               sweep_issuing,
  input  logic               work_current,
  input  logic               work_previous,
  input  logic [5:0][5:0]    flip_writes,
  input  logic [5:0][2:0]    writes_in_lanes,
  input  logic [5:0][4:0]    writes_held,
  input  logic [5:0][4:0]    writes_next,
  output logic               tile_ready,
  output logic               tile_handed_off,
  output logic               overrun,
  output logic               window_restart,
  output logic               restart_current,
  input  logic               acc_rd_en,
  input  logic               acc_rd_half,
  input  logic [1:0]         acc_rd_quarter,
  output logic [7:0][16:0]   acc_rd_data,
  output logic [5:0]         ring_write_soon,
  output logic [5:0]         ring_write,
  output logic [5:0]         ring_write_address,
  output logic [255:0]       ring_write_data,
  output logic               ring_request,
  output logic [5:0]         ring_request_sram,
  output logic [5:0]         ring_request_address,
  output logic [1:0]         ring_request_group,
  input  logic               ring_return_valid,
  input  logic [4:0]         ring_return_word,
  input  logic [255:0]       ring_return_data,
  input  logic [5:0]         output_read
);

  // field arithmetic, GF(2^8) modulo x^8+x^4+x^3+x^2+1
  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] field_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = left;
    for (int position = 0; position < 8; position++) begin
      if (right[position]) begin
        product = product ^ shifted;
      end
      shifted = times_alpha(shifted);
    end
    return product;
  endfunction

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < exponent % 255; step++) begin
      value = times_alpha(value);
    end
    return value;
  endfunction

  // half-column bit j of group k has exponent 127 + 32 (k - 1) + j
  function automatic logic [31:0][7:0] half_column_powers(input int multiple);
    logic [31:0][7:0] powers;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      powers[bit_index] = alpha_power(multiple * (127 + bit_index));
    end
    return powers;
  endfunction

  function automatic logic [3:0][7:0] group_scales(input int multiple);
    logic [3:0][7:0] scales;
    for (int group = 0; group < 4; group++) begin
      scales[group] = alpha_power(multiple * 32 * group);
    end
    return scales;
  endfunction

  localparam logic [31:0][7:0] HALF_S1 = half_column_powers(1);
  localparam logic [31:0][7:0] HALF_S3 = half_column_powers(3);
  localparam logic [3:0][7:0]  SCALE_S1 = group_scales(1);
  localparam logic [3:0][7:0]  SCALE_S3 = group_scales(3);
  localparam logic [7:0]       ALPHA_2 = alpha_power(2);
  localparam logic [7:0]       ALPHA_3 = alpha_power(3);
  localparam logic [7:0]       ALPHA_6 = alpha_power(6);


  // group k is flipped by the own rows of tile U - k, issued up to index
  // 16k - 1 of the sweep of tile U - 1, so it is asked for once index
  // 16k + 7 is issued, when those flips have left stage R
  localparam logic [3:0][6:0] GROUP_INDEX = {7'd71, 7'd55, 7'd39, 7'd23};

  // lag watch, in cycles from the edge that takes the first word of the
  // next tile: a tile's sweep must have started by the first and issued
  // index 15 by the second
  localparam int START_LIMIT = 60;
  localparam int READ_LIMIT = 76;

  // ring watch: a restart is raised before the ring writes that the flips
  // still to be written would take, at four cycles a write, reach the ring
  // time limit, 71 cycles after the earliest edge 0 of the tile (see the
  // Ring budget of the specification)
  localparam int RING_EARLIEST = 85;
  localparam int RING_LIMIT = 157;
  localparam int WRITE_CYCLES = 4;
  localparam int EARLY_ROOM = (RING_LIMIT + WRITE_CYCLES - 1) / WRITE_CYCLES;

  // input register
  logic         word_valid;
  logic         word_first;
  logic [127:0] word_data;
  logic         word_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      word_valid <= in_valid;
      word_first <= in_valid && in_first;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_data <= in_data;
  end

  // tiles: tile U is built in accumulator U mod 2, from its first word until
  // the sweep of tile U has read it at index 15; the words of tile U + 1 can
  // come in while group 4 of tile U is still being added
  logic       receiving;
  logic       word_acc;
  logic [6:0] word_count;
  logic       any_tile;
  logic [1:0] quiet;
  logic [2:0] quiet_left;
  logic [1:0] held;
  logic [1:0] filled;
  logic [1:0] swept;
  logic [1:0][3:0] group_done;
  logic       any_sweep;
  logic       sweep_acc;

  logic accept;
  logic start;
  logic restart;
  logic start_acc;

  assign restart = receiving && word_first;
  assign start = word_valid && word_first;
  assign accept = word_valid && (word_first || receiving);
  assign start_acc = restart ? word_acc : any_tile && !word_acc;

  logic [5:0] word_index;

  assign word_index = word_first ? 6'd0 : word_count[5:0];

  // ring positions: ring word w of slot s has the index L = 32 s + w and lies
  // in SRAM L mod 6 at address L div 6; a position is kept as a one-hot SRAM
  // and an address, and the next tile is 32 words, two SRAMs and five
  // addresses further on
  logic [5:0]      newest_sram;
  logic [5:0]      newest_address;
  logic [5:0]      start_sram;
  logic [5:0]      start_address;
  logic [1:0][5:0] group_sram;
  logic [1:0][5:0] group_base;

  always_comb begin
    if (restart) begin
      start_sram = newest_sram;
      start_address = newest_address;
    end else if (!any_tile) begin
      start_sram = 6'd1;
      start_address = '0;
    end else begin
      start_sram = {newest_sram[3:0], newest_sram[5:4]};
      start_address = newest_address + 6'd5 + 6'(newest_sram[5] || newest_sram[4]);
    end
  end

  // own columns: word i adds column 2i with exponent 2i and column 2i + 1
  // with exponent 2i + 1, except column 127, which is parity only
  logic [7:0] step_s1;
  logic [7:0] step_s3;
  logic [7:0] base_s1;
  logic [7:0] base_s3;
  logic [7:0] even_s1;
  logic [7:0] even_s3;
  logic [7:0] odd_s1;
  logic [7:0] odd_s3;
  logic       odd_located;
  logic       step_clock;

  always_comb begin
    base_s1 = word_first ? 8'h01 : step_s1;
    base_s3 = word_first ? 8'h01 : step_s3;
    odd_located = accept && word_index != 6'd63;
    even_s1 = accept ? base_s1 : 8'h00;
    even_s3 = accept ? base_s3 : 8'h00;
    odd_s1 = odd_located ? times_alpha(base_s1) : 8'h00;
    odd_s3 = odd_located ? field_multiply(base_s3, ALPHA_3) : 8'h00;
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    step_s1 <= field_multiply(base_s1, ALPHA_2);
    step_s3 <= field_multiply(base_s3, ALPHA_6);
  end

  // each row adds one of four values, picked by its two bits; the values are
  // zero for the accumulator that takes no word in this cycle
  logic [1:0][15:0]  even_value;
  logic [1:0][15:0]  odd_value;
  logic [1:0][15:0]  both_value;
  logic [1:0]        own_parity;
  logic [1:0][63:0][16:0] own_term;
  logic              word_target;

  assign word_target = start ? start_acc : word_acc;

  always_comb begin
    for (int acc = 0; acc < 2; acc++) begin
      logic taken;
      taken = word_target == 1'(acc);
      even_value[acc] = taken ? {even_s3, even_s1} : 16'd0;
      odd_value[acc] = taken ? {odd_s3, odd_s1} : 16'd0;
      both_value[acc] = even_value[acc] ^ odd_value[acc];
      own_parity[acc] = accept && taken;
    end
    for (int row = 0; row < 64; row++) begin
      logic even_only;
      logic odd_only;
      logic both;
      even_only = word_data[row] && !word_data[64 + row];
      odd_only = !word_data[row] && word_data[64 + row];
      both = word_data[row] && word_data[64 + row];
      for (int acc = 0; acc < 2; acc++) begin
        own_term[acc][row][15:0] = ({16{even_only}} & even_value[acc]) | ({16{odd_only}} & odd_value[acc])
                                   | ({16{both}} & both_value[acc]);
        own_term[acc][row][16] = own_parity[acc] && (even_only || odd_only);
      end
    end
  end

  // half-column words: lane 4h + q is column q of the ring word, half h,
  // and feeds row 32h + 4 (word mod 8) + q
  logic [7:0][16:0] lane_sum;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_sum[lane] = '0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (ring_return_data[64 * (lane % 4) + 32 * (lane / 4) + bit_index]) begin
          lane_sum[lane] = lane_sum[lane] ^ {1'b1, HALF_S3[bit_index], HALF_S1[bit_index]};
        end
      end
    end
  end

  // a returned word is added in the cycle after it arrives, to the
  // accumulator of the tile asked for; a restart of that tile drops it.
  // The groups are asked for independently, but each group number once.
  logic [3:0]      asking;
  logic [3:0]      asking_acc;
  logic [3:0][2:0] returns;
  logic [3:0]      dropping;
  logic [1:0]      return_group;
  logic            return_acc;
  logic            take;

  assign return_group = ring_return_word[4:3];
  assign return_acc = asking_acc[return_group];
  assign take = ring_return_valid && !dropping[return_group] && !(start && start_acc == return_acc);

  logic [7:0][16:0] lane_value;
  logic [4:0]       lane_word;
  logic             lane_acc;
  logic             lane_last;
  logic             lane_valid;
  logic             lane_apply;
  logic             lane_clock;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    lane_value <= lane_sum;
    lane_word <= ring_return_word;
    lane_acc <= return_acc;
    lane_last <= returns[return_group] == 3'd7;
  end

  assign lane_apply = lane_valid && !(start && start_acc == lane_acc);

  // group scales: group k is multiplied by alpha^(32 (k - 1)) and alpha^(96 (k - 1))
  logic [7:0][16:0]       lane_scaled;
  logic [1:0][63:0][16:0] half_term;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_scaled[lane][16] = lane_value[lane][16];
      case (lane_word[4:3])
        2'd0: begin
          lane_scaled[lane][7:0] = lane_value[lane][7:0];
          lane_scaled[lane][15:8] = lane_value[lane][15:8];
        end
        2'd1: begin
          lane_scaled[lane][7:0] = field_multiply(lane_value[lane][7:0], SCALE_S1[1]);
          lane_scaled[lane][15:8] = field_multiply(lane_value[lane][15:8], SCALE_S3[1]);
        end
        2'd2: begin
          lane_scaled[lane][7:0] = field_multiply(lane_value[lane][7:0], SCALE_S1[2]);
          lane_scaled[lane][15:8] = field_multiply(lane_value[lane][15:8], SCALE_S3[2]);
        end
        default: begin
          lane_scaled[lane][7:0] = field_multiply(lane_value[lane][7:0], SCALE_S1[3]);
          lane_scaled[lane][15:8] = field_multiply(lane_value[lane][15:8], SCALE_S3[3]);
        end
      endcase
    end
    for (int acc = 0; acc < 2; acc++) begin
      for (int row = 0; row < 64; row++) begin
        if (lane_apply && lane_acc == 1'(acc) && lane_word[2:0] == 3'((row % 32) / 4)) begin
          half_term[acc][row] = lane_scaled[(row % 4) + 4 * (row / 32)];
        end else begin
          half_term[acc][row] = '0;
        end
      end
    end
  end

  // accumulators: each has its own update path, so that the words of one
  // tile and the returned words of the tile before can be added in the same
  // cycle
  logic [1:0][63:0][16:0] acc_rows;

  for (genvar acc = 0; acc < 2; acc++) begin : g_acc
    logic              acc_clock;
    logic              clear;
    logic [63:0][16:0] rows;

    assign clear = start && start_acc == 1'(acc);

    clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (own_parity[acc] || (lane_apply && lane_acc == 1'(acc))),
      .test_enable (scan_en),
      .gated_clk   (acc_clock)
    );

    always_ff @(posedge acc_clock) begin
      for (int row = 0; row < 64; row++) begin
        rows[row] <= (clear ? 17'd0 : rows[row]) ^ own_term[acc][row] ^ half_term[acc][row];
      end
    end

    assign acc_rows[acc] = rows;
  end

  // age-0 reads of the tile of the current sweep
  logic read_clock;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (acc_rd_en),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    for (int row = 0; row < 8; row++) begin
      acc_rd_data[row] <= acc_rows[sweep_acc][{acc_rd_half, acc_rd_quarter, 3'(row)}];
    end
  end

  // half-column requests, one group at a time: group 4 of the tile of the
  // current sweep, which the sweep waits for at index 4, or else the groups
  // of the next tile in the sweep of the tile before it. Group k is words
  // 8 (k - 1) to 8 (k - 1) + 7 of tile U - k, which start 24k + 8 words
  // before tile U, four SRAMs on.
  logic       next_acc;
  logic       current_open;
  logic       group_acc;
  logic [3:0] group_want;
  logic [3:0] group_pick;

  assign next_acc = any_sweep && !sweep_acc;
  assign current_open = any_sweep && swept[sweep_acc] && held[sweep_acc] && !(&group_done[sweep_acc]);
  assign group_acc = current_open ? sweep_acc : next_acc;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_want[group] = !asking[group] && held[group_acc] && !group_done[group_acc][group]
                          && !(start && start_acc == group_acc)
                          && (current_open || (any_sweep && sweep_index >= GROUP_INDEX[group]));
    end
    group_pick = group_want & ~(group_want - 4'd1);
  end

  // the pick is registered, and the request goes out in the cycle after it
  logic       picked;
  logic [1:0] picked_group;
  logic       picked_acc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked <= 1'b0;
      picked_group <= '0;
      picked_acc <= 1'b0;
      ring_request <= 1'b0;
      ring_request_sram <= '0;
      ring_request_address <= '0;
      ring_request_group <= '0;
    end else begin
      picked <= |group_pick;
      if (|group_pick) begin
        picked_group <= group_pick[3] ? 2'd3 : group_pick[2] ? 2'd2 : group_pick[1] ? 2'd1 : 2'd0;
        picked_acc <= group_acc;
      end
      ring_request <= picked;
      ring_request_sram <= group_sram[picked_acc];
      ring_request_address <= group_base[picked_acc] - {2'b00, picked_group, 2'b00};
      ring_request_group <= picked_group;
    end
  end

  // tile and sweep bookkeeping; a skipped tile, which is quiet here, needs
  // no group, and the next four tiles after a core reset are skipped
  logic [3:0] finished;
  logic       start_quiet;
  logic       release_current;

  // a group is finished when its last word is added, or dropped
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      finished[group] = (ring_return_valid && !take && return_group == 2'(group) && returns[group] == 3'd7)
                        || (lane_valid && lane_last && lane_word[4:3] == 2'(group));
    end
  end

  assign start_quiet = restart ? quiet[word_acc] : quiet_left != 3'd0;
  assign release_current = any_sweep && swept[sweep_acc] && sweep_index >= 7'd16;

  logic [1:0]      held_next;
  logic [1:0]      filled_next;
  logic [1:0]      swept_next;
  logic [1:0][3:0] done_next;
  logic [1:0]      quiet_next;
  logic [1:0]      unswept;
  logic [2:0]      quiet_left_next;

  always_comb begin
    held_next = held;
    filled_next = filled;
    swept_next = swept;
    done_next = group_done;
    if (release_current) begin
      held_next[sweep_acc] = 1'b0;
    end
    for (int acc = 0; acc < 2; acc++) begin
      if (lane_apply && lane_last && lane_acc == 1'(acc)) begin
        done_next[acc][lane_word[4:3]] = 1'b1;
      end
    end
    if (accept && word_index == 6'd63) begin
      filled_next[word_acc] = 1'b1;
    end
    if (sweep_start) begin
      swept_next[next_acc] = 1'b1;
    end
    quiet_next = quiet;
    quiet_left_next = quiet_left;
    if (start) begin
      held_next[start_acc] = 1'b1;
      filled_next[start_acc] = 1'b0;
      swept_next[start_acc] = 1'b0;
      done_next[start_acc] = {4{start_quiet}};
      quiet_next[start_acc] = start_quiet;
      if (!restart && quiet_left != 3'd0) begin
        quiet_left_next = quiet_left - 3'd1;
      end
    end

    // a window restart skips the tiles not yet swept and the next ones up
    // to four, and asks for no further group of them
    unswept = held_next & ~swept_next;
    if (window_restart) begin
      for (int acc = 0; acc < 2; acc++) begin
        if (unswept[acc] || (restart_current && sweep_acc == 1'(acc))) begin
          quiet_next[acc] = 1'b1;
          done_next[acc] = 4'b1111;
        end
      end
      quiet_left_next = 3'd4 - 3'(restart_current) - 3'(unswept[0]) - 3'(unswept[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      word_acc <= 1'b0;
      word_count <= '0;
      any_tile <= 1'b0;
      quiet <= '0;
      quiet_left <= 3'd4;
      held <= '0;
      filled <= '0;
      swept <= '0;
      group_done <= '0;
      any_sweep <= 1'b0;
      sweep_acc <= 1'b0;
      asking <= '0;
      asking_acc <= '0;
      returns <= '0;
      dropping <= '0;
      lane_valid <= 1'b0;
      tile_ready <= 1'b0;
      tile_handed_off <= 1'b0;
      overrun <= 1'b0;
      newest_sram <= 6'd1;
      newest_address <= '0;
    end else begin
      receiving <= start || (receiving && !(accept && word_index == 6'd63));
      word_count <= start ? 7'd1 : word_count + 7'(accept);
      if (start) begin
        word_acc <= start_acc;
        any_tile <= 1'b1;
        newest_sram <= start_sram;
        newest_address <= start_address;
      end
      quiet <= quiet_next;
      quiet_left <= quiet_left_next;
      held <= held_next;
      filled <= filled_next;
      swept <= swept_next;
      group_done <= done_next;
      any_sweep <= any_sweep || sweep_start;
      if (sweep_start) begin
        sweep_acc <= next_acc;
      end
      for (int group = 0; group < 4; group++) begin
        asking[group] <= group_pick[group] || (asking[group] && !finished[group]);
        if (group_pick[group]) begin
          asking_acc[group] <= group_acc;
        end
        if (ring_return_valid && return_group == 2'(group)) begin
          returns[group] <= returns[group] + 3'd1;
        end
        dropping[group] <= asking[group] && !finished[group] && (dropping[group] || (start && start_acc == asking_acc[group]));
      end
      lane_valid <= take;
      tile_ready <= !sweep_start && held[next_acc] && filled[next_acc] && &group_done[next_acc][2:0] && !swept[next_acc];
      // the sweep waits for the hand-off at index 4, so it is taken from the
      // group flags as they are written
      tile_handed_off <= !sweep_start && any_sweep && swept[sweep_acc] && filled[sweep_acc] && &done_next[sweep_acc];
      overrun <= overrun || (start && !restart && held[start_acc] && !(release_current && sweep_acc == start_acc))
                 || (|ring_write_soon && ring_full);
    end
  end

  // lag watch: an accumulator counts from the first word of the tile after
  // its own while it is held, and a late tile raises a restart one cycle
  // on, unless it is already skipped
  logic [1:0][6:0] waited;
  logic [1:0]      watched;
  logic [1:0]      start_late;
  logic [1:0]      read_late;

  always_comb begin
    for (int acc = 0; acc < 2; acc++) begin
      start_late[acc] = held[acc] && watched[acc] && !quiet[acc] && !swept[acc] && !(sweep_start && next_acc == 1'(acc))
                        && waited[acc] == 7'(START_LIMIT - 2);
      read_late[acc] = held[acc] && watched[acc] && !quiet[acc] && !(release_current && sweep_acc == 1'(acc))
                       && !(sweep_issuing && sweep_index == 7'd15 && swept[acc] && sweep_acc == 1'(acc))
                       && waited[acc] == 7'(READ_LIMIT - 2);
    end
  end

  // ring watch: tile m + 2 writes ring word w into the slot of tile m - 10
  // from edge 88 + 2w of tile m on, and the output of tile m - 10 starts
  // once the items of the sweep of tile m - 1 have left stage R. While a
  // restart could still drop some of them, the writes of the flips that it
  // could not drop must fit before the output's first read, so a restart
  // is raised one cycle before they might not. The ring time counts from
  // the first word of tile m and stands at 85, the earliest edge 0, until
  // tile m + 1 begins. The writes are counted for each SRAM, whose flip unit
  // writes at least three times in any twelve cycles. The flips of the item
  // in stage F are counted ahead, since a restart one cycle later could no
  // longer drop it. The queues' writes are taken a cycle late, which the
  // item in stage R covers, and one more counts a group split at the head.
  //
  // Before tile m begins, its accumulator is not yet taken, and the early
  // watch stands in for it from the start of the sweep of tile m - 1, with
  // the ring time that tile m would have if it began now (-1), so that no
  // flip to tile m - 10 is queued unwatched. It keeps quiet while the next
  // tile is to be skipped, whose watch would be quiet too.
  logic [1:0][7:0] ring_time;
  logic [1:0]      ring_open;
  logic [1:0]      ring_current;
  logic [1:0]      ring_acting;
  logic            early_open;
  logic [5:0][6:0] writes_queued;
  logic [5:0][7:0] writes_known;
  logic [5:0][8:0] next_limit;
  logic [5:0][8:0] next_limit_current;
  logic [5:0]      room_all;
  logic [5:0]      room_current;
  logic [5:0]      sram_late;
  logic [5:0]      sram_late_current;
  logic            ring_late;
  logic            ring_late_current;

  // writes that a watch allows at a ring time: ring time + 4 W must stay
  // below the limit, so W below (limit - ring time) / 4, rounded up
  function automatic logic [5:0] ring_room(input logic [7:0] time_value);
    logic [9:0] left;
    left = 10'(RING_LIMIT - 1) - 10'(time_value);
    return $signed(left) <= 0 ? 6'd0 : 6'((left + 10'(WRITE_CYCLES - 1)) / 10'(WRITE_CYCLES));
  endfunction

  function automatic logic [5:0] smaller(input logic [5:0] left, input logic [5:0] right);
    return left < right ? left : right;
  endfunction

  // Every watch that acts is folded into one room, the least, and the
  // writes known from the queues and stage R are taken off it for each
  // SRAM, which leaves a single compare of the late item in stage F.
  always_comb begin
    for (int acc = 0; acc < 2; acc++) begin
      ring_current[acc] = (swept[acc] && sweep_acc == 1'(acc)) || (sweep_start && next_acc == 1'(acc));
      ring_open[acc] = ring_current[acc] ? work_previous : !swept[acc] && work_current;
      ring_acting[acc] = held[acc] && !quiet[acc] && ring_open[acc];
    end
    early_open = any_sweep && swept[sweep_acc] && !quiet[sweep_acc] && quiet_left == 3'd0
                 && !(held[!sweep_acc] && !swept[!sweep_acc]) && work_current;
    room_all = early_open ? 6'(EARLY_ROOM) : 6'd63;
    room_current = 6'd63;
    for (int acc = 0; acc < 2; acc++) begin
      if (ring_acting[acc]) begin
        room_all = smaller(room_all, ring_room(ring_time[acc]));
      end
      if (ring_acting[acc] && ring_current[acc]) begin
        room_current = smaller(room_current, ring_room(ring_time[acc]));
      end
    end
    for (int sram = 0; sram < 6; sram++) begin
      writes_known[sram] = 8'(writes_queued[sram]) + 8'd1 + 8'(writes_held[sram]);
      next_limit[sram] = 9'(room_all) - 9'(writes_known[sram]);
      next_limit_current[sram] = 9'(room_current) - 9'(writes_known[sram]);
      sram_late[sram] = room_all != 6'd63 && $signed(next_limit[sram]) <= $signed({4'd0, writes_next[sram]});
      sram_late_current[sram] = room_current != 6'd63
                                && $signed(next_limit_current[sram]) <= $signed({4'd0, writes_next[sram]});
    end
    ring_late = |sram_late;
    ring_late_current = |sram_late_current;
  end

  always_ff @(posedge clk) begin
    for (int sram = 0; sram < 6; sram++) begin
      if (!rst_n) begin
        writes_queued[sram] <= '0;
      end else begin
        writes_queued[sram] <= 7'(flip_writes[sram]) + 7'(writes_in_lanes[sram]);
      end
    end
    for (int acc = 0; acc < 2; acc++) begin
      if (!rst_n) begin
        ring_time[acc] <= '0;
      end else if (start && start_acc == 1'(acc)) begin
        ring_time[acc] <= '0;
      end else if ((ring_time[acc] < 8'(RING_EARLIEST) || watched[acc]) && ring_time[acc] != 8'hFF) begin
        ring_time[acc] <= ring_time[acc] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waited <= '0;
      watched <= '0;
      window_restart <= 1'b0;
      restart_current <= 1'b0;
    end else begin
      for (int acc = 0; acc < 2; acc++) begin
        if (start) begin
          watched[acc] <= start_acc != 1'(acc);
        end
        if (start && start_acc != 1'(acc)) begin
          waited[acc] <= '0;
        end else if (held[acc] && watched[acc] && waited[acc] != 7'd127) begin
          waited[acc] <= waited[acc] + 7'd1;
        end
      end
      window_restart <= (|start_late || |read_late || ring_late) && !window_restart;
      restart_current <= ring_late_current && !window_restart;
    end
  end

  // the position of group 1 of a tile, kept from its first word
  for (genvar acc = 0; acc < 2; acc++) begin : g_place
    always_ff @(posedge clk) begin
      if (start && start_acc == 1'(acc)) begin
        group_sram[acc] <= {start_sram[1:0], start_sram[5:2]};
        group_base[acc] <= start_address - 6'd6 + 6'(!(start_sram[0] || start_sram[1]));
      end
    end
  end

  // ring words written and not yet sent. The ring holds 384 words, so a
  // write while all of them wait for the output overwrites one that has not
  // been sent. The words of a dropped tile are taken off, because the new
  // tile overwrites them in place.
  logic [8:0] unsent;
  logic       sent;
  logic       ring_full;

  assign sent = |output_read;
  assign ring_full = unsent == 9'd384 && !sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsent <= '0;
    end else begin
      unsent <= unsent + 9'(|ring_write_soon) - 9'(sent) - (restart ? 9'(word_count[6:1]) : 9'd0);
    end
  end

  // ring writes: two input words make one ring word, written in the cycle
  // after the second, which the ring is told one cycle ahead. The words are
  // held inverted, because the kit's flip-flops have only an inverted output
  // and true copies would need an inverter on every bit.
  logic         low_clock;
  logic         high_clock;
  logic [127:0] low_word;
  logic [127:0] high_word;
  logic [5:0]   write_sram;
  logic [5:0]   write_address;

  assign ring_write_soon = accept && word_index[0] ? write_sram : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sram <= 6'd1;
      write_address <= '0;
      ring_write <= '0;
      ring_write_address <= '0;
    end else begin
      if (start) begin
        write_sram <= start_sram;
        write_address <= start_address;
      end else if (accept && word_index[0]) begin
        write_sram <= {write_sram[4:0], write_sram[5]};
        write_address <= write_address + 6'(write_sram[5]);
      end
      ring_write <= ring_write_soon;
      ring_write_address <= write_address;
    end
  end

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (accept && !word_index[0]),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (accept && word_index[0]),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge low_clock) begin
    low_word <= ~word_data;
  end

  always_ff @(posedge high_clock) begin
    high_word <= ~word_data;
  end

  assign ring_write_data = ~{high_word, low_word};

  // checks
  intake_sweep_takes_ready_tile: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(sweep_start && !tile_ready));

  intake_first_read_handed_off: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(acc_rd_en && !tile_handed_off));

  intake_return_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(ring_return_valid && !asking[return_group]));

  for (genvar group = 0; group < 4; group++) begin : g_check
    intake_request_after_its_flips: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(group_pick[group] && !current_open && sweep_index < GROUP_INDEX[group]));
  end

  intake_ring_holds_unsent: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    overrun || unsent <= 9'd384);

  // The output must read every word of a slot before the intake writes it
  // again. The ring watch keeps it so (specification, Ring budget); a miss
  // is flagged here and not only in OVERRUN.
  intake_ring_budget: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(|ring_write_soon && ring_full));

  intake_first_sweep_tile_zero: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(sweep_start && (sweep_started != any_sweep || (!sweep_started && sweep_tile != 16'd0))));

  intake_sweep_tile_parity: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(sweep_start && sweep_tile[0] != next_acc));

  intake_no_group_of_skipped_tile: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(|group_pick && quiet[group_acc]));

endmodule

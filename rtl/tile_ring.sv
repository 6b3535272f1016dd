module tile_ring (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [5:0][3:0]      flip_valid,
  input  logic [5:0][3:0][5:0] flip_addr,
  input  logic [5:0][3:0][7:0] flip_bit,
  output logic [5:0]           flip_ready,
  output logic [5:0][5:0]      flip_writes,
  input  logic [5:0]           ring_write_soon,
  input  logic [5:0]           ring_write,
  input  logic [5:0]           ring_write_address,
  input  logic [255:0]         ring_write_data,
  input  logic                 ring_request,
  input  logic [5:0]           ring_request_sram,
  input  logic [5:0]           ring_request_address,
  input  logic [1:0]           ring_request_group,
  output logic                 ring_return_valid,
  output logic [4:0]           ring_return_word,
  output logic [255:0]         ring_return_data,
  input  logic [5:0]           ring_read_want,
  input  logic [5:0]           ring_read_want_address,
  output logic [5:0]           ring_read_clear,
  input  logic [5:0]           ring_read_soon,
  input  logic [5:0]           ring_read,
  input  logic [5:0]           ring_read_address,
  output logic [255:0]         ring_read_data
);

  logic [5:0][255:0] sram_read_data;
  logic [5:0]        group_eligible;
  logic [5:0]        group_grant;
  logic [5:0][4:0]   grant_word;
  logic [5:0]        flip_wanted;
  logic [5:0]        flip_read;
  logic [5:0]        flip_pending;
  logic [5:0][3:0][7:0] lane_bit;
  logic [5:0][3:0]   lane_applied;
  logic [2:0][255:0] pair_write_data;
  logic [5:0]        pair_bus_busy_next;

  // a flip to the word is queued
  function automatic logic holds_flip(input logic [31:0][14:0] entries, input logic [31:0] valid,
                                      input logic [5:0] address);
    logic found;
    found = 1'b0;
    for (int position = 0; position < 32; position++) begin
      found = found | (valid[position] && entries[position][13:8] == address);
    end
    return found;
  endfunction

  function automatic logic [255:0] entry_mask(input logic [3:0][14:0] front, input logic [2:0] count);
    logic [255:0] mask;
    mask = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (3'(lane) < count) begin
        mask[front[lane][7:0]] = !mask[front[lane][7:0]];
      end
    end
    return mask;
  endfunction

  // one intake return per cycle, lowest SRAM first
  always_comb begin
    group_grant = '0;
    for (int sram = 5; sram >= 0; sram--) begin
      if (group_eligible[sram]) begin
        group_grant = '0;
        group_grant[sram] = 1'b1;
      end
    end
  end

  for (genvar sram = 0; sram < 6; sram++) begin : g_sram
    logic [3:0][14:0]  front;
    logic [3:0]        front_valid;
    logic [5:0]        head_address;
    logic              empty;
    logic              flip_write;
    logic [2:0]        merge_count;
    logic [2:0]        flip_count;
    logic [31:0][14:0] queued;
    logic [31:0]       occupied;
    logic [31:0]       staying;

    // operation queue, flips only; entry is {group start, word address, bit}.
    // A group is the flips to one word that one write can take, up to four
    // in a row, so the queue needs at most one write a group and one more,
    // for a group split by flips that come after its head was read.
    logic [3:0][14:0] insert_data;
    logic [3:0]       insert_start;
    logic [5:0]       tail_address;
    logic [2:0]       tail_run;
    logic [5:0]       last_address;
    logic [2:0]       last_run;
    logic [2:0]       starts_in;
    logic [2:0]       starts_out;
    logic [5:0]       groups;

    always_comb begin
      last_address = tail_address;
      last_run = empty ? 3'd4 : tail_run;
      starts_in = '0;
      for (int item = 0; item < 4; item++) begin
        insert_start[item] = flip_valid[sram][item] && (flip_addr[sram][item] != last_address || last_run == 3'd4);
        if (flip_valid[sram][item]) begin
          last_run = insert_start[item] ? 3'd1 : last_run + 3'd1;
          last_address = flip_addr[sram][item];
        end
        starts_in = starts_in + 3'(insert_start[item]);
        insert_data[item] = {insert_start[item], flip_addr[sram][item], flip_bit[sram][item]};
      end
      starts_out = '0;
      for (int lane = 0; lane < 4; lane++) begin
        starts_out = starts_out + 3'(flip_write && 3'(lane) < flip_count && front[lane][14]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail_address <= '0;
        tail_run <= '0;
        groups <= '0;
      end else begin
        if (|flip_valid[sram]) begin
          tail_address <= last_address;
          tail_run <= last_run;
        end
        groups <= groups + 6'(starts_in) - 6'(starts_out);
      end
    end

    assign flip_writes[sram] = groups;

    op_queue #(
      .WIDTH (15),
      .ROWS  (8)
    ) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .insert_valid (flip_valid[sram]),
      .insert_data  (insert_data),
      .retire_count (flip_write ? flip_count : 3'd0),
      .front        (front),
      .front_valid  (front_valid),
      .empty        (empty),
      .room         (flip_ready[sram]),
      .entries      (queued),
      .occupied     (occupied),
      .staying      (staying)
    );

    // intake read requests, one slot per group, so that a group can be asked
    // for while earlier ones still wait for flips. The eight words of a group
    // stripe over the six SRAMs from the base SRAM on, so this SRAM holds word
    // j = (sram - base) mod 6, and word j + 6 as well when j is 0 or 1; its
    // address steps by one when the stripe has wrapped past SRAM 5.
    logic [3:0]      slot_busy;
    logic [3:0][2:0] slot_word;
    logic [3:0][5:0] slot_address;
    logic [3:0]      slot_second;
    logic [3:0]      slot_clear;
    logic [3:0]      slot_waiting;
    logic [3:0]      slot_eligible;
    logic [1:0]      slot_granted;
    logic [2:0]      offset;
    logic            wrapped;
    logic [5:0]      asked_address;

    always_comb begin
      offset = '0;
      wrapped = 1'b0;
      for (int base = 0; base < 6; base++) begin
        if (ring_request_sram[base]) begin
          offset = 3'((sram - base + 6) % 6);
          wrapped = (sram < base);
        end
      end
    end

    assign asked_address = ring_request_address + 6'(wrapped);
    assign slot_waiting = slot_busy & ~slot_clear;
    assign slot_eligible = slot_busy & slot_clear;

    // the latest group first, since the sweep waits for group 4
    always_comb begin
      slot_granted = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_eligible[slot]) begin
          slot_granted = 2'(slot);
        end
      end
    end

    assign grant_word[sram] = {slot_granted, slot_word[slot_granted]};

    // One compare serves the output word, a new request and the slots. A
    // word found clear stays clear, because no flip to it comes after it is
    // asked for, so they can take turns. The output word goes first, so that
    // a read follows its word's last flip within two cycles; a new request
    // that finds the compare taken starts as not clear and waits for a turn
    // of its own.
    logic       read_waiting;
    logic       probe_read;
    logic [1:0] probe_slot;
    logic [1:0] probe_pointer;
    logic [5:0] probe_address;
    logic       probe_hit;

    assign read_waiting = ring_read_want[sram] && !ring_read_clear[sram];
    assign probe_read = read_waiting;

    always_comb begin
      probe_slot = probe_pointer;
      for (int step = 3; step >= 0; step--) begin
        if (slot_waiting[probe_pointer + 2'(step)]) begin
          probe_slot = probe_pointer + 2'(step);
        end
      end
    end

    always_comb begin
      if (probe_read) begin
        probe_address = ring_read_want_address;
      end else if (ring_request) begin
        probe_address = asked_address;
      end else begin
        probe_address = slot_address[probe_slot];
      end
    end

    assign probe_hit = holds_flip(queued, staying, probe_address);

    // port, in priority order: intake write, output read, flip write, flip
    // read, intake read; a flip read is issued only in its SRAM's read cycle
    // (see the pairs below) and only when the next cycle is free for its
    // write, so the intake and output announce their cycles ahead. An intake
    // read takes only a cycle that the flip unit cannot use, so that each
    // write of the flip unit waits for the intake's writes and the output's
    // reads alone. An intake or output read waits while a flip to its word is
    // queued.
    logic port_taken;

    assign port_taken = ring_write[sram] || ring_read[sram];
    assign head_address = front[0][13:8];

    // A flip write takes the head and the entries right behind it that flip
    // the same word, up to four, and retires them together.
    always_comb begin
      logic same;
      same = 1'b1;
      merge_count = 3'd1;
      for (int lane = 1; lane < 4; lane++) begin
        same = same && front_valid[lane] && front[lane][13:8] == head_address;
        merge_count = merge_count + 3'(same);
      end
    end

    // Flips of one bit cancel in pairs. They are resolved here, so that the
    // write cycle can OR the lanes' bits into its mask instead of XORing them.
    always_comb begin
      for (int lane = 0; lane < 4; lane++) begin
        logic first;
        logic odd;
        first = 1'b1;
        odd = 1'b1;
        for (int other = 0; other < 4; other++) begin
          if (other < lane && front[other][7:0] == front[lane][7:0]) begin
            first = 1'b0;
          end
          if (other > lane && 3'(other) < merge_count && front[other][7:0] == front[lane][7:0]) begin
            odd = !odd;
          end
        end
        lane_bit[sram][lane] = front[lane][7:0];
        lane_applied[sram][lane] = 3'(lane) < merge_count && first && odd;
      end
    end

    assign flip_write = flip_pending[sram];
    assign group_eligible[sram] = |slot_eligible && !port_taken && !flip_pending[sram] && !flip_read[sram];
    assign flip_wanted[sram] = !port_taken && !flip_pending[sram] && !empty
                               && !pair_bus_busy_next[sram] && !ring_read_soon[sram];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flip_pending[sram] <= 1'b0;
        flip_count <= '0;
      end else begin
        flip_pending[sram] <= flip_read[sram];
        if (flip_read[sram]) begin
          flip_count <= merge_count;
        end
      end
    end

    // a clear flag is taken one cycle ahead from the entries that stay, and a
    // word that has just changed waits for its own compare
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_busy[slot] <= 1'b0;
          slot_word[slot] <= '0;
          slot_address[slot] <= '0;
          slot_second[slot] <= 1'b0;
          slot_clear[slot] <= 1'b0;
        end else if (ring_request && ring_request_group == 2'(slot)) begin
          slot_busy[slot] <= 1'b1;
          slot_word[slot] <= offset;
          slot_address[slot] <= asked_address;
          slot_second[slot] <= (offset < 3'd2);
          slot_clear[slot] <= !probe_read && !probe_hit;
        end else if (group_grant[sram] && slot_granted == 2'(slot)) begin
          slot_word[slot] <= slot_word[slot] + 3'd6;
          slot_address[slot] <= slot_address[slot] + 6'd1;
          slot_second[slot] <= 1'b0;
          slot_busy[slot] <= slot_second[slot];
          slot_clear[slot] <= 1'b0;
        end else if (!ring_request && !probe_read && probe_slot == 2'(slot) && slot_waiting[slot]) begin
          slot_clear[slot] <= !probe_hit;
        end
      end
    end

    // the output word changes only after its read, which moves the output to
    // the next SRAM, or while no word is wanted
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_read_clear[sram] <= 1'b0;
        probe_pointer <= '0;
      end else begin
        ring_read_clear[sram] <= ring_read_want[sram] && (ring_read_clear[sram] || (probe_read && !probe_hit));
        if (!ring_request && !probe_read && |slot_waiting) begin
          probe_pointer <= probe_slot + 2'd1;
        end
      end
    end

    // memory port
    logic [5:0] sram_address;

    always_comb begin
      if (ring_write[sram]) begin
        sram_address = ring_write_address;
      end else if (ring_read[sram]) begin
        sram_address = ring_read_address;
      end else if (group_grant[sram]) begin
        sram_address = slot_address[slot_granted];
      end else begin
        sram_address = head_address;
      end
    end

    ring_sram u_sram (
      .clk     (clk),
      .enable  (port_taken || flip_write || group_grant[sram] || flip_read[sram]),
      .write   (ring_write[sram] || flip_write),
      .addr    (sram_address),
      .wr_data (pair_write_data[sram % 3]),
      .rd_data (sram_read_data[sram])
    );

    // checks
    ring_flip_write_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(flip_pending[sram] && port_taken));

    ring_write_read_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(ring_write[sram] && ring_read[sram]));

    ring_flips_with_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(|flip_valid[sram]) || flip_ready[sram]);

    // the entries of a flip write hold one word, the one at the port
    ring_groups_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      empty |-> groups == '0);

    ring_merge_one_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      flip_write |-> flip_count >= 3'd1 && flip_count <= 3'd4
                     && (flip_count < 3'd2 || (front_valid[1] && front[1][13:8] == sram_address))
                     && (flip_count < 3'd3 || (front_valid[2] && front[2][13:8] == sram_address))
                     && (flip_count < 3'd4 || (front_valid[3] && front[3][13:8] == sram_address))
                     && head_address == sram_address);

    ring_request_when_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(ring_request && slot_busy[ring_request_group]));

    // a read never passes a queued flip to its word, and no flip to a word
    // comes after the word is asked for
    ring_intake_read_after_flips: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(group_grant[sram] && holds_flip(queued, occupied, slot_address[slot_granted])));

    ring_output_read_after_flips: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(ring_read[sram] && holds_flip(queued, occupied, ring_read_address)));

    for (genvar item = 0; item < 4; item++) begin : g_asked
      logic [5:0] address;
      logic       asked;

      assign address = flip_addr[sram][item];

      always_comb begin
        asked = ring_read_want[sram] && address == ring_read_want_address;
        asked = asked || (ring_request && (address == asked_address || (offset < 3'd2 && address == asked_address + 6'd1)));
        for (int slot = 0; slot < 4; slot++) begin
          asked = asked || (slot_busy[slot] && (address == slot_address[slot]
                                                || (slot_second[slot] && address == slot_address[slot] + 6'd1)));
        end
      end

      ring_no_flip_to_asked_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(flip_valid[sram][item] && asked));
    end
  end

  // SRAMs p and p + 3 face each other and share one write path: the intake
  // word, or the word read in the cycle before with the flipped bit
  // inverted. The flip unit of SRAM p owns the even cycles and that of SRAM
  // p + 3 the odd ones: a unit reads in the other's cycle only when the other
  // has no read to make, so at most one of them writes, and neither ever
  // waits for the other in its own cycle. A flip read then waits only for
  // the intake's writes to the pair and the output's reads of its own SRAM:
  // in any twelve cycles the intake writes each SRAM once and the output
  // reads it once, so each costs the unit at most one of its six own read
  // cycles, and the unit writes at least three times in any twelve cycles in
  // which it has flips to write.
  logic read_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= 1'b0;
    end else begin
      read_phase <= !read_phase;
    end
  end

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    logic         second_writes;
    logic [255:0] flip_word;
    logic [3:0][7:0] flip_position;
    logic [3:0]   flip_lane;
    logic [255:0] flip_mask;

    assign pair_bus_busy_next[pair] = ring_write_soon[pair] || ring_write_soon[pair + 3];
    assign pair_bus_busy_next[pair + 3] = pair_bus_busy_next[pair];
    assign flip_read[pair] = flip_wanted[pair] && (!read_phase || !flip_wanted[pair + 3]);
    assign flip_read[pair + 3] = flip_wanted[pair + 3] && (read_phase || !flip_wanted[pair]);

    // the bits to flip are taken with the read, off the queue's path to the write
    always_ff @(posedge clk) begin
      if (flip_read[pair]) begin
        flip_position <= lane_bit[pair];
      end else if (flip_read[pair + 3]) begin
        flip_position <= lane_bit[pair + 3];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flip_lane <= '0;
      end else if (flip_read[pair]) begin
        flip_lane <= lane_applied[pair];
      end else if (flip_read[pair + 3]) begin
        flip_lane <= lane_applied[pair + 3];
      end
    end

    assign second_writes = flip_pending[pair + 3];
    assign flip_word = second_writes ? sram_read_data[pair + 3] : sram_read_data[pair];

    always_comb begin
      for (int position = 0; position < 256; position++) begin
        flip_mask[position] = (flip_lane[0] && flip_position[0] == 8'(position))
                              || (flip_lane[1] && flip_position[1] == 8'(position))
                              || (flip_lane[2] && flip_position[2] == 8'(position))
                              || (flip_lane[3] && flip_position[3] == 8'(position));
      end
    end

    assign pair_write_data[pair] = ring_write[pair] || ring_write[pair + 3] ? ring_write_data : flip_word ^ flip_mask;

    // the mask of a flip write is the XOR of the bits it retires
    ring_merge_mask: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      flip_pending[pair] |-> flip_mask == entry_mask(g_sram[pair].front, g_sram[pair].flip_count));
    ring_merge_mask_second: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      flip_pending[pair + 3] |-> flip_mask == entry_mask(g_sram[pair + 3].front, g_sram[pair + 3].flip_count));

    ring_pair_one_writer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      32'(ring_write[pair]) + 32'(ring_write[pair + 3]) + 32'(flip_pending[pair]) + 32'(flip_pending[pair + 3]) <= 32'd1);
  end

  // returns are taken in the cycle after the read
  logic [5:0] return_select;
  logic [5:0] read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_select <= '0;
      read_select <= '0;
      ring_return_valid <= 1'b0;
      ring_return_word <= '0;
    end else begin
      return_select <= group_grant;
      read_select <= ring_read;
      ring_return_valid <= |group_grant;
      for (int sram = 0; sram < 6; sram++) begin
        if (group_grant[sram]) begin
          ring_return_word <= grant_word[sram];
        end
      end
    end
  end

  always_comb begin
    ring_return_data = '0;
    ring_read_data = '0;
    for (int sram = 0; sram < 6; sram++) begin
      ring_return_data = ring_return_data | (sram_read_data[sram] & {256{return_select[sram]}});
      ring_read_data = ring_read_data | (sram_read_data[sram] & {256{read_select[sram]}});
    end
  end

endmodule

`timescale 1ns/1ps

// Ring budget of the first window restart, in core-clock edges from edge 0
// of the restart tile R, the edge that takes the first word of tile R + 1.
// Each flip queue is followed entry by entry, so that the entries ahead of
// the last flip to word 0 of tile R - 10 are known when the output asks for
// that word. A signal sampled here was set in the cycle that ends at this
// edge, so an SRAM access, a queue insert or a retire seen here is at this
// edge.
module ring_budget_monitor;

  typedef struct {
    int     address;
    longint queued;
    int     ahead;
    int     other;
  } entry_t;

  longint cycle = 0;
  longint first_word_edge [$];
  entry_t queue [6][$];
  entry_t last_entry [6][64];
  int     flips [6][64];

  bit     restart_seen = 1'b0;
  int     restart_tile = -1;
  int     restart_cut = -1;
  longint restart_edge = -1;
  longint flips_done_edge = -1;
  int     holds_after = 0;

  int     watch_sram = -1;
  int     watch_address = -1;
  int     slot_linear = 0;
  longint asked_edge = -1;
  int     asked_ahead = 0;
  int     asked_other = 0;
  entry_t last_flip;
  int     word_flips = 0;
  longint written_edge = -1;
  longint read_edge [32];
  longint write_edge [32];

  logic [5:0][3:0]      lane_valid;
  logic [5:0][3:0][5:0] lane_address;
  logic [5:0]           flip_write;
  logic [5:0][2:0]      flip_count;

  assign lane_valid = jacopever_fec_tb.dut.u_ring.flip_valid;
  assign lane_address = jacopever_fec_tb.dut.u_ring.flip_addr;

  for (genvar s = 0; s < 6; s++) begin : g_sram
    assign flip_write[s] = jacopever_fec_tb.dut.u_ring.g_sram[s].flip_write;
    assign flip_count[s] = jacopever_fec_tb.dut.u_ring.g_sram[s].flip_count;
  end

  function automatic longint relative(longint at);
    if (at < 0 || first_word_edge.size() <= restart_tile + 1) return at;
    return at - first_word_edge[restart_tile + 1];
  endfunction

  // entries ahead of the last entry for the word
  function automatic void count_ahead(int s, int address, output int ahead, output int other);
    ahead = 0;
    other = 0;
    foreach (queue[s][i]) begin
      if (queue[s][i].address == address) begin
        ahead = i;
        other = 0;
        for (int j = 0; j < i; j++) if (queue[s][j].address != address) other++;
      end
    end
  endfunction

  always @(posedge jacopever_fec_tb.core_clk) begin
    if (jacopever_fec_tb.dut.core_rst_sync_n !== 1'b1) begin
      first_word_edge.delete();
      for (int s = 0; s < 6; s++) queue[s].delete();
    end else begin

      // the intake's start flag follows the edge that took the word
      if (jacopever_fec_tb.dut.u_intake.start) first_word_edge.push_back(cycle - 1);

      // flips counted from the start of each sweep up to the restart
      if (!restart_seen && jacopever_fec_tb.dut.u_scheduler.sweep_start)
        for (int s = 0; s < 6; s++) for (int a = 0; a < 64; a++) flips[s][a] = 0;

      // retires, then inserts in lane order
      for (int s = 0; s < 6; s++) begin
        if (flip_write[s]) begin
          for (int k = 0; k < int'(flip_count[s]) && queue[s].size() > 0; k++) begin
            entry_t gone;
            gone = queue[s].pop_front();
            if (s == watch_sram && gone.address == watch_address && read_edge[0] < 0) written_edge = cycle;
          end
        end
        for (int k = 0; k < 4; k++) begin
          if (lane_valid[s][k]) begin
            entry_t entry;
            entry.address = int'(lane_address[s][k]);
            entry.queued = cycle;
            entry.ahead = queue[s].size();
            entry.other = 0;
            foreach (queue[s][i]) if (queue[s][i].address != entry.address) entry.other++;
            queue[s].push_back(entry);
            last_entry[s][entry.address] = entry;
            flips[s][entry.address]++;
          end
        end
      end

      if (!restart_seen && jacopever_fec_tb.dut.u_scheduler.window_restart) begin
        restart_seen = 1'b1;
        restart_edge = cycle - 1;
        restart_tile = int'(jacopever_fec_tb.dut.u_scheduler.restart_current ? jacopever_fec_tb.dut.u_scheduler.tile
                                                                               : jacopever_fec_tb.dut.u_scheduler.tile_next);
        restart_cut = int'(jacopever_fec_tb.dut.u_scheduler.cut_index);
        slot_linear = 32 * ((restart_tile - 10) % 12);
        watch_sram = slot_linear % 6;
        watch_address = slot_linear / 6;
        for (int w = 0; w < 32; w++) begin
          read_edge[w] = -1;
          write_edge[w] = -1;
        end
      end

      if (restart_seen) begin
        if (flips_done_edge < 0) begin
          if (jacopever_fec_tb.dut.u_scheduler.hold) holds_after++;
          if (jacopever_fec_tb.dut.u_scheduler.flips_done) flips_done_edge = cycle;
        end

        if (asked_edge < 0 && jacopever_fec_tb.dut.u_ring.ring_read_want[watch_sram]
            && int'(jacopever_fec_tb.dut.u_ring.ring_read_want_address) == watch_address) begin
          asked_edge = cycle;
          count_ahead(watch_sram, watch_address, asked_ahead, asked_other);
          word_flips = flips[watch_sram][watch_address];
          last_flip = last_entry[watch_sram][watch_address];
        end

        // reads of tile R - 10 and writes of tile R + 2 to the same slot
        for (int w = 0; w < 32; w++) begin
          int s;
          int address;
          s = (slot_linear + w) % 6;
          address = (slot_linear + w) / 6;
          if (read_edge[w] < 0 && jacopever_fec_tb.dut.u_ring.ring_read[s]
              && int'(jacopever_fec_tb.dut.u_ring.ring_read_address) == address)
            read_edge[w] = cycle;
          if (write_edge[w] < 0 && jacopever_fec_tb.dut.u_ring.ring_write[s]
              && int'(jacopever_fec_tb.dut.u_ring.ring_write_address) == address)
            write_edge[w] = cycle;
        end
      end
    end
    cycle++;
  end

  final begin
    int overwritten;
    int first_overwritten;
    if (!restart_seen) begin
      $display("ring: no window restart");
    end else begin
      overwritten = 0;
      first_overwritten = -1;
      for (int w = 0; w < 32; w++) begin
        if (write_edge[w] >= 0 && (read_edge[w] < 0 || write_edge[w] < read_edge[w])) begin
          overwritten++;
          if (first_overwritten < 0) first_overwritten = w;
        end
      end
      $display("ring: restart at edge %0d of tile %0d, cut index %0d, %0d hold cycles after the last issue, flips done at edge %0d",
               relative(restart_edge), restart_tile, restart_cut, holds_after, relative(flips_done_edge));
      $display("ring: word 0 of tile %0d (SRAM %0d, address %0d) takes %0d flips in the cut sweep, the last queued at edge %0d behind %0d entries (%0d to other words)",
               restart_tile - 10, watch_sram, watch_address, word_flips, relative(last_flip.queued), last_flip.ahead, last_flip.other);
      $display("ring: the output asks for word 0 at edge %0d, %0d entries ahead of its last flip (%0d to other words), which is written at edge %0d",
               relative(asked_edge), asked_ahead, asked_other, relative(written_edge));
      $display("ring: the output reads word 0 at edge %0d against edge 87, tile %0d writes it at edge %0d; %0d words of tile %0d are written over before they are read%s",
               relative(read_edge[0]), restart_tile + 2, relative(write_edge[0]), overwritten, restart_tile - 10,
               first_overwritten < 0 ? "" : $sformatf(", from word %0d", first_overwritten));
    end
  end

endmodule

bind jacopever_fec_tb ring_budget_monitor u_ring_budget_monitor ();

module tile_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sweep_start,
  input  logic         sweep_started,
  input  logic [15:0]  sweep_tile,
  input  logic         flips_done,
  input  logic [5:0]   ring_write_soon,
  output logic         tile_waiting,
  output logic         out_valid,
  output logic         out_first,
  output logic [127:0] out_data,
  output logic [5:0]   ring_read_want,
  output logic [5:0]   ring_read_want_address,
  input  logic [5:0]   ring_read_clear,
  output logic [5:0]   ring_read_soon,
  output logic [5:0]   ring_read,
  output logic [5:0]   ring_read_address,
  input  logic [255:0] ring_read_data
);

  // ring position of word 0 of tile n - 10 for the last sweep n, in slot
  // (n + 2) mod 12, and of the next word to read. Ring word w of slot s has
  // the index L = 32 s + w and lies in SRAM L mod 6 at address L div 6, so a
  // tile further on is two SRAMs and five addresses further on.
  logic [5:0] slot_sram;
  logic [5:0] slot_address;
  logic [5:0] slot_sram_next;
  logic [5:0] slot_address_next;
  logic [5:0] send_sram;
  logic [5:0] send_address;
  logic       swept;
  logic       tenth_seen;
  logic       sending;
  logic       flips_seen;
  logic       started;
  logic [5:0] issued;
  logic       spacing;
  logic       pending;
  logic       pending_flips_seen;

  assign slot_sram_next = !swept ? 6'b010000 : {slot_sram[3:0], slot_sram[5:4]};
  assign slot_address_next = !swept ? 6'd10 : slot_address + 6'd5 + 6'(slot_sram[5] || slot_sram[4]);

  // sweeps from tile 10 on send; the count of tiles can wrap, so the first
  // sweep of tile 10 is remembered instead of compared again
  logic sweep_sends;

  assign sweep_sends = tenth_seen || sweep_tile == 16'd10;

  // a tile is read once every flip of the sweep before is queued, and each
  // word once its queue holds no flip to it. The word is named to the ring
  // only from then on, because the ring keeps a word clear once it has found
  // it clear. A sweep that starts while a tile is still being read waits for
  // it. An intake write to the SRAM takes the port and moves the read one
  // cycle later. The ring is told of a possible read from registers only,
  // which keeps the path from the intake out of the ring's port logic.
  logic go;
  logic read_possible;
  logic read_next;
  logic reading;
  logic finish;

  assign go = sending && started;
  assign read_possible = go && !spacing && !issued[5] && |(ring_read_clear & send_sram);
  assign read_next = read_possible && !(|(ring_write_soon & send_sram));
  assign reading = sending && !issued[5];
  assign finish = sending && issued[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_sram <= 6'b010000;
      slot_address <= 6'd10;
      send_sram <= 6'b010000;
      send_address <= 6'd10;
      swept <= 1'b0;
      tenth_seen <= 1'b0;
      sending <= 1'b0;
      flips_seen <= 1'b0;
      started <= 1'b0;
      issued <= '0;
      spacing <= 1'b0;
      pending <= 1'b0;
      pending_flips_seen <= 1'b0;
    end else begin
      spacing <= read_next;
      if (read_next) begin
        issued <= issued + 6'd1;
        send_sram <= {send_sram[4:0], send_sram[5]};
        send_address <= send_address + 6'(send_sram[5]);
      end
      started <= started || (sending && flips_seen);
      if (pending) begin
        pending_flips_seen <= pending_flips_seen || flips_done;
      end else begin
        flips_seen <= flips_seen || flips_done;
      end

      if (sweep_start) begin
        slot_sram <= slot_sram_next;
        slot_address <= slot_address_next;
        swept <= 1'b1;
        tenth_seen <= sweep_sends;
      end

      if (finish && pending) begin
        sending <= 1'b1;
        send_sram <= slot_sram;
        send_address <= slot_address;
        flips_seen <= pending_flips_seen || (flips_done && !sweep_start);
        pending <= sweep_start && sweep_sends;
        pending_flips_seen <= flips_done;
        started <= 1'b0;
        issued <= '0;
        spacing <= 1'b0;
      end else if (sweep_start && reading) begin
        pending <= sweep_sends;
        pending_flips_seen <= flips_done;
      end else if (sweep_start) begin
        sending <= sweep_sends;
        send_sram <= slot_sram_next;
        send_address <= slot_address_next;
        flips_seen <= flips_done;
        started <= 1'b0;
        issued <= '0;
        spacing <= 1'b0;
      end else if (finish) begin
        sending <= 1'b0;
      end
    end
  end

  assign tile_waiting = pending;

  assign ring_read_want = go && !issued[5] ? send_sram : 6'd0;
  assign ring_read_want_address = send_address;
  assign ring_read_soon = read_possible ? send_sram : 6'd0;

  logic read_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read <= '0;
      ring_read_address <= '0;
      read_first <= 1'b0;
    end else begin
      ring_read <= read_next ? send_sram : 6'd0;
      ring_read_address <= send_address;
      read_first <= read_next && issued == 6'd0;
    end
  end

  // stream: the low half of a ring word goes out in the cycle after its
  // read, the high half one cycle later. The high half is held inverted,
  // because the kit's flip-flops have only an inverted output.
  logic         low_half;
  logic         high_half;
  logic         first_word;
  logic [127:0] high_data;
  logic         high_clock;
  logic         data_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_half <= 1'b0;
      high_half <= 1'b0;
      first_word <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      low_half <= |ring_read;
      high_half <= low_half;
      first_word <= read_first;
      out_valid <= low_half || high_half;
      out_first <= low_half && first_word;
    end
  end

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (low_half),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge high_clock) begin
    high_data <= ~ring_read_data[255:128];
  end

  // out_data is zero whenever out_valid is low, in reset too
  logic low_select;
  logic high_select;

  assign low_select = low_half && rst_n;
  assign high_select = high_half && rst_n;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (low_half || high_half || out_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    out_data <= (ring_read_data[127:0] & {128{low_select}}) | (~high_data & {128{high_select}});
  end

  output_sweep_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(sweep_start && sweep_started != swept));

  output_at_most_one_tile_behind: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(sweep_start && pending && !finish));

endmodule

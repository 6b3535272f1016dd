module tile_ring (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [5:0][3:0]      flip_valid,
  input  logic [5:0][3:0][5:0] flip_addr,
  input  logic [5:0][3:0][7:0] flip_bit,
  output logic [5:0]           flip_ready,
  input  logic                 flips_done,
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
  input  logic [5:0]           ring_read_soon,
  input  logic [5:0]           ring_read,
  input  logic [5:0]           ring_read_address,
  output logic [255:0]         ring_read_data,
  output logic [5:0]           ring_drained
);

  logic [5:0][255:0] sram_read_data;
  logic [5:0]        group_eligible;
  logic [5:0]        group_grant;
  logic [5:0]        request_busy;
  logic [1:0]        request_group;
  logic [5:0][2:0]   request_word;
  logic [5:0]        flip_wanted;
  logic [5:0]        flip_read;
  logic [5:0]        flip_pending;
  logic [5:0][7:0]   head_bit;
  logic [2:0][255:0] pair_write_data;
  logic [5:0]        pair_bus_busy_next;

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
    logic [13:0] head;
    logic        empty;
    logic [5:0]  level_next;
    logic        flip_write;

    // operation queue, flips only; entry is {word address, bit}
    logic [3:0][13:0] insert_data;

    always_comb begin
      for (int item = 0; item < 4; item++) begin
        insert_data[item] = {flip_addr[sram][item], flip_bit[sram][item]};
      end
    end

    op_queue #(
      .WIDTH (14),
      .ROWS  (8)
    ) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .insert_valid (flip_valid[sram]),
      .insert_data  (insert_data),
      .retire       (flip_write),
      .head         (head),
      .empty        (empty),
      .level_next   (level_next),
      .room         (flip_ready[sram])
    );

    // intake read request, served once every flip queued before it is
    // applied. The eight words of a group stripe over the six SRAMs from the
    // base SRAM on, so this SRAM holds word j = (sram - base) mod 6, and word
    // j + 6 as well when j is 0 or 1; its address steps by one when the
    // stripe has wrapped past SRAM 5.
    logic [5:0] request_ahead;
    logic [5:0] request_address;
    logic       request_second;
    logic [2:0] offset;
    logic       wrapped;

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

    // port, in priority order: intake write, output read, flip write, intake
    // read, flip read; a flip read is issued only when the next cycle is free
    // for its write, so the intake and output announce their cycles ahead
    logic port_taken;

    assign port_taken = ring_write[sram] || ring_read[sram];
    assign head_bit[sram] = head[7:0];

    assign flip_write = flip_pending[sram];
    assign group_eligible[sram] = request_busy[sram] && request_ahead == 6'd0 && !port_taken && !flip_pending[sram];
    assign flip_wanted[sram] = !port_taken && !flip_pending[sram] && !group_grant[sram] && !empty
                               && !pair_bus_busy_next[sram] && !ring_read_soon[sram];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flip_pending[sram] <= 1'b0;
      end else begin
        flip_pending[sram] <= flip_read[sram];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_busy[sram] <= 1'b0;
        request_word[sram] <= '0;
        request_address <= '0;
        request_second <= 1'b0;
        request_ahead <= '0;
      end else if (ring_request) begin
        request_busy[sram] <= 1'b1;
        request_word[sram] <= offset;
        request_address <= ring_request_address + 6'(wrapped);
        request_second <= (offset < 3'd2);
        request_ahead <= level_next;
      end else begin
        if (group_grant[sram]) begin
          request_word[sram] <= request_word[sram] + 3'd6;
          request_address <= request_address + 6'd1;
          request_second <= 1'b0;
          request_busy[sram] <= request_second;
        end
        if (flip_write && request_ahead != 6'd0) begin
          request_ahead <= request_ahead - 6'd1;
        end
      end
    end

    // flips queued up to the last flips_done
    logic [5:0] drain_ahead;
    logic [5:0] drain_ahead_next;

    always_comb begin
      if (flips_done) begin
        drain_ahead_next = level_next;
      end else if (flip_write && drain_ahead != 6'd0) begin
        drain_ahead_next = drain_ahead - 6'd1;
      end else begin
        drain_ahead_next = drain_ahead;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_ahead <= '0;
        ring_drained[sram] <= 1'b0;
      end else begin
        drain_ahead <= drain_ahead_next;
        ring_drained[sram] <= (drain_ahead_next == 6'd0);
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
        sram_address = request_address;
      end else begin
        sram_address = head[13:8];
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

    ring_request_when_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(ring_request && request_busy[sram]));

    for (genvar item = 0; item < 4; item++) begin : g_asked
      ring_no_flip_to_asked_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(flip_valid[sram][item] && request_busy[sram]
          && (flip_addr[sram][item] == request_address
              || (request_second && flip_addr[sram][item] == request_address + 6'd1))));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_group <= '0;
    end else if (ring_request) begin
      request_group <= ring_request_group;
    end
  end

  // SRAMs p and p + 3 face each other and share one write path: the intake
  // word, or the word read in the cycle before with the flipped bit
  // inverted. Their flip units take turns, so at most one of them writes.
  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    logic         turn;
    logic         second_writes;
    logic [255:0] flip_word;
    logic [7:0]   flip_position;
    logic [255:0] flip_mask;

    assign pair_bus_busy_next[pair] = ring_write_soon[pair] || ring_write_soon[pair + 3];
    assign pair_bus_busy_next[pair + 3] = pair_bus_busy_next[pair];
    assign flip_read[pair] = flip_wanted[pair] && !(flip_wanted[pair + 3] && turn);
    assign flip_read[pair + 3] = flip_wanted[pair + 3] && !(flip_wanted[pair] && !turn);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turn <= 1'b0;
      end else if (flip_read[pair]) begin
        turn <= 1'b1;
      end else if (flip_read[pair + 3]) begin
        turn <= 1'b0;
      end
    end

    // the bit to flip is taken with the read, off the queue's path to the write
    always_ff @(posedge clk) begin
      if (flip_read[pair]) begin
        flip_position <= head_bit[pair];
      end else if (flip_read[pair + 3]) begin
        flip_position <= head_bit[pair + 3];
      end
    end

    assign second_writes = flip_pending[pair + 3];
    assign flip_word = second_writes ? sram_read_data[pair + 3] : sram_read_data[pair];

    always_comb begin
      flip_mask = '0;
      flip_mask[flip_position] = 1'b1;
    end

    assign pair_write_data[pair] = ring_write[pair] || ring_write[pair + 3] ? ring_write_data : flip_word ^ flip_mask;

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
          ring_return_word <= {request_group, request_word[sram]};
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

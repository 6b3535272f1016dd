`timescale 1ns/1ps

package jfec_bench_pkg;

  import jfec_model_pkg::*;

  logic [7:0] alpha_table [255];
  bit alpha_ready = 0;

  function automatic void build_alpha_table();
    logic [8:0] value;
    if (alpha_ready) return;
    value = 9'd1;
    for (int e = 0; e < 255; e++) begin
      alpha_table[e] = value[7:0];
      value = {value[7:0], 1'b0};
      if (value[8]) value = value ^ 9'h11D;
    end
    alpha_ready = 1;
  endfunction

  // {S3, S1} of one set bit, zero for bit 127
  function automatic logic [15:0] single_bit_syndrome(int b);
    int e;
    build_alpha_table();
    if (b == 127) return 16'd0;
    e = (b < 127) ? b : b - 1;
    return {alpha_table[(3 * e) % 255], alpha_table[e]};
  endfunction

  // sets bits 111 to 127 so that the word has the syndrome (0, 0, 0)
  function automatic logic [255:0] complete_codeword(logic [255:0] word);
    logic [15:0] target;
    logic [16:0] equations [16];
    logic [16:0] swap;
    logic [15:0] column_syndrome [16];
    int pivot;
    word[127:111] = '0;
    target = '0;
    for (int b = 0; b < 256; b++) if (word[b]) target ^= single_bit_syndrome(b);

    // one equation per syndrome bit, unknowns are parity bits 111 to 126
    for (int i = 0; i < 16; i++) column_syndrome[i] = single_bit_syndrome(111 + i);
    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < 16; i++) equations[s][i] = column_syndrome[i][s];
      equations[s][16] = target[s];
    end

    for (int column = 0; column < 16; column++) begin
      pivot = -1;
      for (int s = column; s < 16; s++) if (pivot < 0 && equations[s][column]) pivot = s;
      swap = equations[column];
      equations[column] = equations[pivot];
      equations[pivot] = swap;
      for (int s = 0; s < 16; s++) if (s != column && equations[s][column]) equations[s] ^= equations[column];
    end

    for (int i = 0; i < 16; i++) word[111 + i] = equations[i][16];
    word[127] = ^word;
    return word;
  endfunction

  class error_plan;
    int error_tile [$];
    int error_row [$];
    int error_column [$];

    function void clear();
      error_tile.delete();
      error_row.delete();
      error_column.delete();
    endfunction

    function void add(int tile, int row, int column);
      error_tile.push_back(tile);
      error_row.push_back(row);
      error_column.push_back(column);
    endfunction

    function void apply(int tile, ref logic [127:0] words [64]);
      foreach (error_tile[i]) begin
        if (error_tile[i] == tile) begin
          int column;
          column = error_column[i];
          words[column / 2][64 * (column % 2) + error_row[i]] ^= 1'b1;
        end
      end
    endfunction

    // The age-0 rows 8q to 8q+7 of tile n each correct two half-column bits
    // whose crossing rows all sit in one bank and in sixteen different words.
    // Each crossing row carries two more errors so that it fails until then,
    // and those are corrected by later rows of tile n.
    function void add_bank_burst(int n, int plane, int bank);
      for (int d = 0; d < 8; d++) begin
        int k;
        k = 1 + d / 2;
        for (int e = 0; e < 2; e++) begin
          int j;
          int rank;
          j = 16 * (d % 2) + 8 * e + 2 * bank;
          rank = 4 * (k - 1) + 2 * (d % 2) + e;
          add(n - k, 32 * plane + j, 32 * (k - 1) + d);
          for (int x = 0; x < 2; x++) add(n - k, 32 * plane + j, 32 * (k - 1) + 8 + (2 * rank + x) % 24);
        end
      end
    endfunction

    // The age-4 rows 0 to 7 of a plane in the sweep of tile n each correct
    // two own bits whose crossing rows sit in bank 2, sixteen words of tiles
    // n - 3 to n, all read earlier in the sweep. The buffer takes them four a
    // cycle into entries 0 to 15 and drains the lowest nine, so the deltas of
    // decoder 6 (tile n - 1) stay in entries 12 and 13 until the next sweep
    // starts. Each age-4 row fails until a lone error in a row of tile n
    // corrects its third bit at age 0. Each crossing row carries two more
    // errors whose own crossing rows arrive later, so it fails until then,
    // and a lost delta leaves it with a stale syndrome.
    function void add_carried_burst(int n, int plane);
      int keys [8] = '{0, 1, 2, 3, 8, 9, 10, 11};
      int next_combination;
      next_combination = 0;
      for (int d = 0; d < 8; d++) begin
        add(n - 4, 32 * plane + d, 96 + keys[d]);
        for (int f = 0; f < 2; f++) begin
          int k;
          int quarter;
          if (d == 6) begin
            k = 3;
            quarter = f;
          end else begin
            if (next_combination == 8) next_combination = 10;
            k = 1 + next_combination / 4;
            quarter = next_combination % 4;
            next_combination++;
          end
          add(n - 4, 32 * plane + d, 32 * (k - 1) + 8 * quarter + 4);
          for (int x = 0; x < 2; x++) add(n - 4 + k, 32 * plane + 8 * quarter + 4, 96 + 2 * quarter + x);
        end
      end
    endfunction

    // A crossing row that fails with three errors until the age-0 row of
    // tile n corrects the first, with the other two in its own columns 96 and
    // up, whose own crossing rows arrive after tile n.
    function void add_crossing(int n, int k, int row, int column, int extra);
      add(n - k, row, column);
      add(n - k, row, 96 + extra);
      add(n - k, row, 97 + extra);
    endfunction

    // Bank b holds twelve entries when the age-0 rows 24 to 31 of plane 1 in
    // the sweep of tile n send it sixteen deltas at index 15. Eight come from
    // plane 0 at index 4 (tiles n - 2 and n - 3, read late in the sweep) and
    // four from plane 1 at index 14 (tile n - 1), four a cycle at most, so
    // that stage R holds for none of the six indices before the burst.
    function void add_threshold_burst(int n, int bank);
      int extra [4];
      extra = '{0, 0, 0, 0};
      for (int f = 0; f < 8; f++) begin
        int k;
        k = 2 + f / 4;
        add_crossing(n, k, 8 * (f % 4) + 2 * bank, 32 * (k - 1) + f, extra[k]);
        extra[k] += 2;
      end
      for (int f = 0; f < 4; f++) begin
        add_crossing(n, 1, 32 + 8 * f + 2 * bank + 1, 16 + f, extra[1]);
        extra[1] += 2;
      end
      for (int d = 0; d < 8; d++) begin
        for (int e = 0; e < 2; e++) begin
          int target;
          int k;
          int quarter;
          int slot;
          target = 2 * d + e;
          k = (target < 4) ? 1 : (target < 12) ? 2 : 3;
          quarter = (target < 4) ? target : (target < 12) ? (target - 4) / 2 : target - 12;
          slot = (target >= 4 && target < 12) ? target % 2 : 0;
          add_crossing(n, k, 32 + 8 * quarter + 2 * bank + slot, 32 * (k - 1) + 24 + d, extra[k]);
          extra[k] += 2;
        end
      end
    endfunction

    // The age-0 rows 24 to 31 of plane 0 (index 7) and 32 to 39 of plane 1
    // (index 12) in the sweep of tile n each correct two half-column bits,
    // whose crossing rows are the sixteen words of bank b in each plane. The
    // second burst comes while the bank drains the first, so the buffer
    // takes its entries above 16. The extras of the rows of tile n - 4 are
    // corrected by single errors in rows 8 to 15 of tile n, so those rows
    // decode nothing of their own, and the plane 1 burst sends their deltas
    // first, which leaves the entries taken last to rows that do.
    function void add_deep_burst(int n, int bank);
      for (int plane = 0; plane < 2; plane++) begin
        for (int d = 0; d < 8; d++) begin
          for (int e = 0; e < 2; e++) begin
            int k;
            int quarter;
            k = (plane == 0) ? 1 + (2 * d + e) / 4 : 4 - (2 * d + e) / 4;
            quarter = (2 * d + e) % 4;
            add_crossing(n, k, 32 * plane + 8 * quarter + 2 * bank, 32 * (k - 1) + 24 * (1 - plane) + d, 8 + 2 * quarter);
          end
        end
      end
    endfunction

    // In the first enabled sweep of tile n after disabled ones, rows 0 to 7
    // of a plane at age 0, 4 or 5 (index 4, 12, 68, 76, 0 or 8) decode for
    // the first time, and each corrects two half-column bits, one in each of
    // count words of bank b in the four tiles before their own. Row 5 keeps
    // the late deltas of the stale run, whose crossing bits lie in the even
    // rows of quarters 1 to 3 of bank 2, so the odd rows are taken there.
    // The rows that hold the bits carry no other error, so they read clean
    // later in the sweep, and a lost delta would make them flip their bit
    // back. A stranded burst comes after the reads of its words instead. It
    // starts one tile further back, and its rows carry two more errors in
    // half-column bits of tiles n - age - 6 and older, which are skipped in
    // the stale run, so they fail at their read and the deltas wait in the
    // buffer until their tiles leave the window.
    function void add_first_sweep_burst(int n, int age, int plane, int bank, int count, bit stranded);
      int decoders [7] = '{0, 1, 2, 3, 4, 6, 7};
      for (int word = 0; word < count; word++) begin
        int k;
        int quarter;
        int row;
        k = 1 + stranded + word / 4;
        quarter = word % 4;
        row = 8 * quarter + 2 * bank + (quarter == 0 ? 0 : 1);
        add(n - age - k, 32 * plane + row, 32 * (k - 1) + decoders[word / 2]);
        if (stranded) for (int x = 0; x < 2; x++) add(n - age - 4 - k, 32 * plane + x, 96 + row);
      end
    endfunction

    // In the first enabled sweep of tile n after disabled ones, each of the
    // first count blocks from index 16 on, leaving out quarter 3 and age 9,
    // decodes its eight rows for the first time, and each row corrects two
    // half-column bits of tile n - age - 1. All sixteen bits lie in the word
    // of bank b in quarter 3 of that tile, so the index holds stage R for
    // three cycles and opens one buffer entry, with no drain. Those rows
    // carry eight errors from each block and fail until it corrects them.
    function void add_hold_bursts(int n, int count, output int index [$], output int bank [$]);
      index.delete();
      bank.delete();
      for (int i = 16; i < 72 && index.size() < count; i++) begin
        int age;
        int plane;
        int quarter;
        int b;
        age = block_age(i / 4);
        plane = block_plane(i / 4);
        quarter = i % 4;
        if (quarter == 3 || age == 9) continue;
        b = index.size() % 4;
        for (int d = 0; d < 8; d++)
          for (int s = 0; s < 2; s++) add(n - age - 1, 32 * plane + 24 + 2 * b + s, 8 * quarter + d);
        index.push_back(i);
        bank.push_back(b);
      end
    endfunction

    // Rows of ages 0 to 3 in the sweep of tile n flip bits of the half-columns
    // of tile n + 1, group k from the age k - 1 row. The older rows fail until
    // a single error in a row of tile n is corrected at age 0.
    function void add_construction(int n, int plane);
      int base;
      base = 32 * plane;
      add(n, base + 20, 3);
      add(n, base + 20, 17);
      add(n - 1, base + 5, 1);
      add(n - 1, base + 5, 34);
      add(n - 1, base + 5, 61);
      add(n - 2, base + 13, 41);
      add(n - 2, base + 13, 71);
      add(n - 2, base + 13, 82);
      add(n - 3, base + 30, 90);
      add(n - 3, base + 30, 107);
      add(n - 3, base + 30, 127);
    endfunction

    // Own-row errors whose syndrome equals that of flips first and second
    // (second < 0 for one flip), so the decode of (tile, row) proposes them.
    function void add_misdecode(int tile, int row, int first, int second, int extra);
      logic [255:0] word;
      word = '0;
      word[first] = 1'b1;
      if (second >= 0) word[second] = 1'b1;
      word[extra] = 1'b1;
      word = complete_codeword(word);
      word[first] = 1'b0;
      if (second >= 0) word[second] = 1'b0;
      for (int b = 0; b < 128; b++) if (word[b]) add(tile, row, b);
    endfunction

    // Row 5 of each plane carries three errors whose crossing rows, four
    // tiles on, hold one each. In a sweep after disabled ones the row fails
    // at age 8 and the crossing rows correct at age 4, which leaves deltas
    // for an age-9 read. The columns follow the tile so that deltas left
    // over for tile t would not cancel the errors of tile t + 16.
    function void add_late_deltas(int tile);
      for (int plane = 0; plane < 2; plane++)
        for (int i = 0; i < 3; i++) add(tile, 32 * plane + 5, 96 + 10 + 8 * i + tile % 3);
    endfunction

    // Rows of tile n - age that no sweep has decoded yet, with two errors
    // each in columns whose crossing codewords arrive after tile n + 1
    // (32 age + 32 and up), so that the sweep of tile n corrects both at that
    // age, makes no delta and delays no half-column read of tile n + 1. The
    // errors lie in the first and last such word of one ring SRAM, so that
    // no two flips in its queue merge. Each quarter of both planes has
    // count of these rows.
    function void add_flip_load(int n, int age, int sram, int count);
      int words [$];
      for (int w = 8 * age + 8; w < 32; w++)
        if ((32 * floor_mod(n - age, RING_SLOTS) + w) % RING_SRAMS == sram) words.push_back(w);
      for (int plane = 0; plane < 2; plane++)
        for (int quarter = 0; quarter < 4; quarter++)
          for (int d = 0; d < count; d++) begin
            add(n - age, 32 * plane + 8 * quarter + d, 4 * words[0] + d % 4);
            add(n - age, 32 * plane + 8 * quarter + d, 4 * words[$] + (d + 1) % 4);
          end
    endfunction

    // Three rows of one half with errors in the same two columns. The
    // crossing codeword of each column then holds three errors and fails,
    // so that the rows keep both errors for their own decodes.
    function void add_row_triple(int tile, int row, int step, int first, int second);
      for (int i = 0; i < 3; i++) begin
        add(tile, row + step * i, first);
        add(tile, row + step * i, second);
      end
    endfunction

    // Triples of rows of tile t that correct two bits each at age 9, in
    // words 6 to 30, which share the ring SRAM of word 0, at indices 64 to
    // 67 and 72 to 75. The last triple, rows 47, 55 and 63, flips word 0
    // itself, last in its indices, so that those flips queue behind the
    // others.
    function void add_queue_ahead(int tile);
      add_row_triple(tile, 0, 8, 24, 48);
      add_row_triple(tile, 9, 8, 72, 96);
      add_row_triple(tile, 10, 8, 120, 25);
      add_row_triple(tile, 32, 8, 49, 73);
      add_row_triple(tile, 41, 8, 97, 121);
      add_row_triple(tile, 47, 8, 1, 2);
    endfunction

    // Two errors in every row of tile t within columns 0 to 3 (ring word 0),
    // which its decodes at age 9 correct with 128 flips to that word. The
    // columns hold 15, 17, 15 and 17 errors in each half, an odd count, so
    // that their crossing codewords fail ahead of the rows.
    function void add_word_load(int tile);
      for (int plane = 0; plane < 2; plane++)
        for (int row = 0; row < 32; row++) begin
          add(tile, 32 * plane + row, row < 15 ? 0 : row < 30 ? 2 : 1);
          add(tile, 32 * plane + row, row < 15 ? 1 : 3);
        end
    endfunction

    // all 128 bits of input word (tile, word), two errors in every row
    function void add_inverted_word(int tile, int word);
      for (int row = 0; row < 64; row++) begin
        add(tile, row, 2 * word);
        add(tile, row, 2 * word + 1);
      end
    endfunction

    function void add_scattered(int first_tile, int last_tile, int per_tile, jfec_rng rng);
      for (int t = first_tile; t <= last_tile; t++) begin
        for (int i = 0; i < per_tile; i++) begin
          int row;
          int column;
          row = rng.next32() % 64;
          column = rng.next32() % 128;
          add(t, row, column);
        end
      end
    endfunction
  endclass

endpackage

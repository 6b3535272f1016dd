package jfec_model_pkg;

  localparam int TILE_ROWS = 64;
  localparam int TILE_COLUMNS = 128;
  localparam int TILE_WORDS = 64;
  localparam int WINDOW_TILES = 10;
  localparam int HISTORY_TILES = 16;
  localparam int SWEEP_POSITIONS = 20;
  localparam int SWEEP_INDICES = 80;
  localparam int BANKS = 4;
  localparam int RING_SLOTS = 12;
  localparam int RING_SRAMS = 6;
  localparam int SKIPPED_TILES = 4;

  // decode results other than a flip count
  localparam int DECODE_FAIL = 0;
  localparam int DECODE_NONE = -1;

  localparam longint unsigned COUNTER_LIMIT = 64'hFFFF_FFFF;

  typedef struct packed {
    int index;
    int bank;
    int tile;
    int row;
  } jfec_delta_t;

  // field and syndrome tables
  bit [7:0] gf_exp [512];
  int gf_log [256];
  bit gf_trace [256];
  bit [7:0] quadratic_root [256];
  bit [16:0] syndrome_part [32][256];
  bit [15:0] parity_solve [65536];
  bit tables_ready;

  function automatic int exponent_of_bit(int b);
    return (b < 127) ? b : b - 1;
  endfunction

  function automatic int bit_of_exponent(int e);
    return (e <= 126) ? e : e + 1;
  endfunction

  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
    if (a == 0 || b == 0)
      return 8'h00;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic bit [7:0] gf_div(bit [7:0] a, bit [7:0] b);
    if (a == 0)
      return 8'h00;
    return gf_exp[gf_log[a] - gf_log[b] + 255];
  endfunction

  // {P, S3, S1} of a single set bit
  function automatic bit [16:0] bit_syndrome(int b);
    int e;
    if (b == 127)
      return 17'h10000;
    e = exponent_of_bit(b);
    return {1'b1, gf_exp[(3 * e) % 255], gf_exp[e]};
  endfunction

  function automatic void build_tables();
    bit [7:0] element;
    bit [15:0] image;
    bit [15:0] solution;
    bit [15:0] parity_column [16];
    int low;

    if (tables_ready)
      return;

    // exponent and logarithm
    element = 8'h01;
    for (int e = 0; e < 255; e++) begin
      gf_exp[e] = element;
      gf_exp[e + 255] = element;
      gf_log[element] = e;
      element = {element[6:0], 1'b0} ^ (element[7] ? 8'h1D : 8'h00);
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    gf_log[0] = 0;

    // absolute trace and roots of z^2 + z = c
    for (int c = 0; c < 256; c++) begin
      element = 8'(c);
      gf_trace[c] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        gf_trace[c] ^= element[0];
        element = gf_mul(element, element);
      end
    end
    for (int z = 255; z >= 0; z--)
      quadratic_root[gf_mul(8'(z), 8'(z)) ^ 8'(z)] = 8'(z);

    // syndrome of each byte of a codeword
    for (int position = 0; position < 32; position++) begin
      syndrome_part[position][0] = '0;
      for (int value = 1; value < 256; value++) begin
        low = 0;
        while (!value[low])
          low++;
        syndrome_part[position][value] = syndrome_part[position][value & (value - 1)]
                                         ^ bit_syndrome(8 * position + low);
      end
    end

    // parity bits 111 to 126 for each {S3, S1}, by Gray-code enumeration
    for (int i = 0; i < 16; i++)
      parity_column[i] = 16'(bit_syndrome(111 + i));
    image = '0;
    solution = '0;
    parity_solve[0] = '0;
    for (int g = 1; g < 65536; g++) begin
      low = 0;
      while (!g[low])
        low++;
      solution[low] = ~solution[low];
      image ^= parity_column[low];
      parity_solve[image] = solution;
    end

    tables_ready = 1'b1;
  endfunction

  function automatic bit [16:0] codeword_syndrome(bit [255:0] cw);
    bit [16:0] sum;
    build_tables();
    sum = '0;
    for (int position = 0; position < 32; position++)
      sum ^= syndrome_part[position][cw[8 * position +: 8]];
    return sum;
  endfunction

  function automatic int floor_mod(int value, int modulus);
    return ((value % modulus) + modulus) % modulus;
  endfunction

  // block order of a sweep
  function automatic int block_plane(int position);
    return (position / 2) % 2;
  endfunction

  function automatic int block_age(int position);
    return (position % 2 == 0) ? 5 + position / 4 : position / 4;
  endfunction

  function automatic int issue_index(int age, int plane, int quarter);
    int position;
    position = (age >= 5) ? 4 * (age - 5) + 2 * plane : 4 * age + 1 + 2 * plane;
    return 4 * position + quarter;
  endfunction

  function automatic int bank_of_row(int row);
    return (row % 8) / 2;
  endfunction

  // ring words are striped over the SRAMs by their linear index
  function automatic int ring_sram_of_bit(int tile, int column);
    return (32 * floor_mod(tile, RING_SLOTS) + column / 4) % RING_SRAMS;
  endfunction

  class jfec_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      longint unsigned z;
      z = seed + 64'h9E37_79B9_7F4A_7C15;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      z = z ^ (z >> 31);
      state = (z == 0) ? 64'h1 : z;
    endfunction

    function int unsigned next32();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction
  endclass

  class jfec_encoder;
    jfec_rng rng;
    bit zero_info;
    int tile_index;
    bit [63:0] history [4][TILE_COLUMNS];

    function new(longint unsigned seed);
      rng = new(seed);
      zero_info = 1'b0;
      build_tables();
      reset();
    endfunction

    function void reset();
      tile_index = 0;
      for (int t = 0; t < 4; t++)
        for (int c = 0; c < TILE_COLUMNS; c++)
          history[t][c] = '0;
    endfunction

    function void set_zero_info(bit zero);
      zero_info = zero;
    endfunction

    function void next_tile(output logic [127:0] words [64]);
      bit [63:0] columns [TILE_COLUMNS];
      bit [255:0] cw;
      bit [16:0] partial;
      int half;
      int m;

      for (int r = 0; r < TILE_ROWS; r++) begin
        half = r / 32;
        m = r % 32;
        cw = '0;

        // information bits
        if (!zero_info) begin
          cw[31:0] = rng.next32();
          cw[63:32] = rng.next32();
          cw[95:64] = rng.next32();
          cw[110:96] = 15'(rng.next32());
        end

        // half-columns of the four previous tiles
        for (int k = 1; k <= 4; k++)
          if (tile_index - k >= 0)
            cw[128 + 32 * (k - 1) +: 32] = history[(tile_index - k) % 4][32 * (k - 1) + m][32 * half +: 32];

        // BCH parity, then extended parity
        partial = codeword_syndrome(cw);
        cw[126:111] = parity_solve[partial[15:0]];
        cw[127] = ^cw;

        for (int c = 0; c < TILE_COLUMNS; c++)
          columns[c][r] = cw[c];
      end

      for (int c = 0; c < TILE_COLUMNS; c++)
        history[tile_index % 4][c] = columns[c];
      for (int i = 0; i < TILE_WORDS; i++)
        words[i] = {columns[2 * i + 1], columns[2 * i]};
      tile_index++;
    endfunction
  endclass

  class jfec_channel;
    jfec_rng rng;
    longint unsigned threshold;

    function new(longint unsigned seed, int unsigned ber_ppm);
      longint unsigned rate;
      rng = new(seed);
      rate = (ber_ppm > 1000000) ? 64'd1000000 : longint'(ber_ppm);
      threshold = ((rate << 32) + 64'd500000) / 64'd1000000;
    endfunction

    function int corrupt(ref logic [127:0] words [64]);
      int flipped;
      flipped = 0;
      for (int i = 0; i < TILE_WORDS; i++)
        for (int b = 0; b < 128; b++)
          if (longint'(rng.next32()) < threshold) begin
            words[i][b] = ~words[i][b];
            flipped++;
          end
      return flipped;
    endfunction
  endclass

  class jfec_tile;
    logic [127:0] words [64];
  endclass

  class jfec_model;
    longint unsigned corrected_bits;
    longint unsigned failed_decodes;
    longint unsigned tiles;
    longint unsigned restarts;
    bit enable_active;
    int unsigned enable_tile;

    // window restarts of the block: tile R and the first index that the
    // sweep of tile R - 1 did not issue
    int restart_tile [$];
    int restart_index [$];
    int window_start;

    // last sweep
    int sweep_tile;
    bit sweep_enable;
    bit word_read [SWEEP_INDICES][BANKS];
    int index_deltas [SWEEP_INDICES][BANKS];
    int index_flips [SWEEP_INDICES];
    int index_ring_flips [SWEEP_INDICES][RING_SRAMS];
    int index_decodes [SWEEP_INDICES];
    jfec_delta_t sweep_deltas [$];

    int next_tile_index;
    bit [127:0] tile_rows [HISTORY_TILES][TILE_ROWS];
    bit [63:0] tile_columns [HISTORY_TILES][TILE_COLUMNS];
    bit row_clean [HISTORY_TILES][TILE_ROWS];
    jfec_tile output_queue [$];

    function new();
      build_tables();
      reset();
    endfunction

    function void reset();
      corrected_bits = 0;
      failed_decodes = 0;
      tiles = 0;
      restarts = 0;
      restart_tile.delete();
      restart_index.delete();
      window_start = 0;
      enable_active = 1'b1;
      enable_tile = 0;
      next_tile_index = 0;
      sweep_tile = -1;
      sweep_enable = 1'b0;
      for (int s = 0; s < HISTORY_TILES; s++) begin
        for (int r = 0; r < TILE_ROWS; r++) begin
          tile_rows[s][r] = '0;
          row_clean[s][r] = 1'b1;
        end
        for (int c = 0; c < TILE_COLUMNS; c++)
          tile_columns[s][c] = '0;
      end
      output_queue.delete();
      clear_sweep_record();
    endfunction

    function void push_tile(input logic [127:0] words [64], input bit enable);
      int n;
      int slot;
      bit restarted;
      jfec_tile finished;

      n = next_tile_index;
      slot = n % HISTORY_TILES;
      for (int i = 0; i < TILE_WORDS; i++) begin
        tile_columns[slot][2 * i] = words[i][63:0];
        tile_columns[slot][2 * i + 1] = words[i][127:64];
      end
      for (int r = 0; r < TILE_ROWS; r++) begin
        for (int c = 0; c < TILE_COLUMNS; c++)
          tile_rows[slot][r][c] = tile_columns[slot][c][r];
        row_clean[slot][r] = 1'b0;
      end
      next_tile_index++;
      tiles = saturate(tiles + 1);
      if (enable != enable_active) begin
        enable_active = enable;
        enable_tile = n % 65536;
      end
      restarted = 1'b0;
      foreach (restart_tile[i])
        restarted = restarted || restart_tile[i] == n;
      window_start = restarted ? n : window_start;
      restarts = restarted ? saturate(restarts + 1) : restarts;

      run_sweep(n, enable);

      // tile n - 9 had its last decode in this sweep
      if (n - 9 >= 0) begin
        finished = new();
        slot = (n - 9) % HISTORY_TILES;
        for (int i = 0; i < TILE_WORDS; i++)
          finished.words[i] = {tile_columns[slot][2 * i + 1], tile_columns[slot][2 * i]};
        output_queue.push_back(finished);
      end
    endfunction

    function bit pop_output(output logic [127:0] words [64]);
      jfec_tile finished;
      if (output_queue.size() == 0) begin
        for (int i = 0; i < TILE_WORDS; i++)
          words[i] = '0;
        return 1'b0;
      end
      finished = output_queue.pop_front();
      words = finished.words;
      return 1'b1;
    endfunction

    // The block ended the sweep of tile - 1 before index cut_index and
    // restarted its window at tile; cut_index 80 means the sweep was whole.
    // Restarts are given before the tiles are pushed, in tile order.
    function void add_restart(int tile, int cut_index);
      restart_tile.push_back(tile);
      restart_index.push_back(cut_index);
    endfunction

    function int cut_of_sweep(int n);
      int cut;
      cut = SWEEP_INDICES;
      foreach (restart_tile[i])
        if (restart_tile[i] == n + 1)
          cut = restart_index[i];
      return cut;
    endfunction

    function int unsigned output_pending();
      return output_queue.size();
    endfunction

    function int deltas_at(int index, int bank);
      if (index < 0 || index >= SWEEP_INDICES || bank < 0 || bank >= BANKS)
        return 0;
      return index_deltas[index][bank];
    endfunction

    function int flips_at(int index);
      if (index < 0 || index >= SWEEP_INDICES)
        return 0;
      return index_flips[index];
    endfunction

    static function void syndrome(input logic [255:0] cw, output logic [7:0] s1, output logic [7:0] s3, output logic p);
      bit [16:0] sum;
      sum = codeword_syndrome(cw);
      s1 = sum[7:0];
      s3 = sum[15:8];
      p = sum[16];
    endfunction

    // flip0 < flip1, unused flips are -1
    static function int decode(input logic [7:0] s1, input logic [7:0] s3, input logic p, output int flip0, output int flip1);
      bit [7:0] cube;
      bit [7:0] c;
      bit [7:0] z;
      int located;
      int first;
      int second;

      build_tables();
      flip0 = -1;
      flip1 = -1;

      if (s1 == 0) begin
        if (s3 != 0)
          return DECODE_FAIL;
        if (p == 1'b0)
          return DECODE_NONE;
        flip0 = 127;
        return 1;
      end

      cube = gf_mul(gf_mul(s1, s1), s1);

      // single error, with or without bit 127
      if (s3 == cube) begin
        located = bit_of_exponent(gf_log[s1]);
        if (p == 1'b1) begin
          flip0 = located;
          return 1;
        end
        flip0 = (located < 127) ? located : 127;
        flip1 = (located < 127) ? 127 : located;
        return 2;
      end

      // two errors
      if (p == 1'b1)
        return DECODE_FAIL;
      c = gf_div(s3, cube) ^ 8'h01;
      if (gf_trace[c])
        return DECODE_FAIL;
      z = quadratic_root[c];
      first = bit_of_exponent(gf_log[gf_mul(s1, z)]);
      second = bit_of_exponent(gf_log[gf_mul(s1, z ^ 8'h01)]);
      flip0 = (first < second) ? first : second;
      flip1 = (first < second) ? second : first;
      return 2;
    endfunction

    function longint unsigned saturate(longint unsigned value);
      return (value > COUNTER_LIMIT) ? COUNTER_LIMIT : value;
    endfunction

    function void clear_sweep_record();
      for (int i = 0; i < SWEEP_INDICES; i++) begin
        index_flips[i] = 0;
        index_decodes[i] = 0;
        for (int b = 0; b < BANKS; b++) begin
          word_read[i][b] = 1'b0;
          index_deltas[i][b] = 0;
        end
        for (int s = 0; s < RING_SRAMS; s++)
          index_ring_flips[i][s] = 0;
      end
      sweep_deltas.delete();
    endfunction

    function bit [255:0] codeword_bits(int tile, int row);
      bit [255:0] cw;
      int half;
      int m;
      half = row / 32;
      m = row % 32;
      cw = '0;
      cw[127:0] = tile_rows[tile % HISTORY_TILES][row];
      for (int k = 1; k <= 4; k++)
        if (tile - k >= 0)
          cw[128 + 32 * (k - 1) +: 32] = tile_columns[(tile - k) % HISTORY_TILES][32 * (k - 1) + m][32 * half +: 32];
      return cw;
    endfunction

    function bit frozen(int age, int b);
      int k;
      if (b < 128)
        return 1'b0;
      k = 1 + (b - 128) / 32;
      return age + k >= WINDOW_TILES;
    endfunction

    // The codewords of tiles 0 to 3 hold half-columns of tiles before the
    // reset, which the far encoder filled but the decoder reads as zeros.
    // After a restart at tile R, tiles before R + 4 are skipped alike.
    function bit skipped(int tile);
      return tile < window_start + SKIPPED_TILES;
    endfunction

    function void flip_tile_bit(int tile, int row, int column);
      int slot;
      slot = tile % HISTORY_TILES;
      tile_rows[slot][row][column] = ~tile_rows[slot][row][column];
      tile_columns[slot][column][row] = ~tile_columns[slot][column][row];
    endfunction

    // Every value is set outside branches here. A local or member that is set in
    // a branch ahead of a method call in that branch reads back stale after the
    // branch in Verilator 5.046.
    function void apply_flip(int index, int tile, int row, int b);
      bit own;
      int half;
      int m;
      int k;
      int cross_tile;
      int cross_row;
      int ring_tile;
      int ring_row;
      int ring_column;
      int sram;
      int bank;
      bit kept;
      jfec_delta_t delta;

      own = (b < 128);
      half = row / 32;
      m = row % 32;
      k = own ? 1 + b / 32 : 1 + (b - 128) / 32;
      cross_tile = own ? tile + k : tile - k;
      cross_row = 32 * half + (own ? b % 32 : (b - 128) % 32);
      ring_tile = own ? tile : cross_tile;
      ring_row = own ? row : cross_row;
      ring_column = own ? b : 32 * (k - 1) + m;
      sram = ring_sram_of_bit(ring_tile, ring_column);
      bank = bank_of_row(cross_row);
      kept = cross_tile <= sweep_tile && !skipped(cross_tile);

      flip_tile_bit(ring_tile, ring_row, ring_column);
      index_flips[index]++;
      index_ring_flips[index][sram]++;

      // no delta and no flag for a tile that has not arrived or is skipped
      if (kept) begin
        row_clean[cross_tile % HISTORY_TILES][cross_row] = 1'b0;
        index_deltas[index][bank]++;
        delta.index = index;
        delta.bank = bank;
        delta.tile = cross_tile;
        delta.row = cross_row;
        sweep_deltas.push_back(delta);
      end
    endfunction

    function void decode_codeword(int index, int tile, int age, int row);
      bit [16:0] sum;
      int count;
      int flip0;
      int flip1;

      row_clean[tile % HISTORY_TILES][row] = 1'b1;
      if (skipped(tile))
        return;

      sum = codeword_syndrome(codeword_bits(tile, row));
      count = decode(sum[7:0], sum[15:8], sum[16], flip0, flip1);
      index_decodes[index]++;

      if (count == DECODE_NONE)
        return;
      if (count == DECODE_FAIL || frozen(age, flip0) || (count == 2 && frozen(age, flip1))) begin
        failed_decodes = saturate(failed_decodes + 1);
        return;
      end

      apply_flip(index, tile, row, flip0);
      if (count == 2)
        apply_flip(index, tile, row, flip1);
      corrected_bits = saturate(corrected_bits + longint'(count));
    endfunction

    function void run_sweep(int n, bit enable);
      int plane;
      int age;
      int tile;
      int index;
      int row;
      int slot;
      int cut;

      clear_sweep_record();
      sweep_tile = n;
      sweep_enable = enable;
      cut = cut_of_sweep(n);
      if (!enable)
        return;

      for (int position = 0; position < SWEEP_POSITIONS && 4 * position < cut; position++) begin
        plane = block_plane(position);
        age = block_age(position);
        tile = n - age;
        if (tile < 0)
          continue;
        slot = tile % HISTORY_TILES;
        for (int q = 0; q < 4 && 4 * position + q < cut; q++) begin
          index = 4 * position + q;
          for (int b = 0; b < BANKS; b++) begin
            row = 32 * plane + 8 * q + 2 * b;
            word_read[index][b] = !(row_clean[slot][row] && row_clean[slot][row + 1]);
          end
          for (int d = 0; d < 8; d++) begin
            row = 32 * plane + 8 * q + d;
            if (!row_clean[slot][row])
              decode_codeword(index, tile, age, row);
          end
        end
      end
    endfunction
  endclass

endpackage

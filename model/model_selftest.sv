module model_selftest;

  import jfec_model_pkg::*;

  // stream of encoder seed 1, recorded once, so that simulators can be compared
  localparam bit [31:0] STREAM_FINGERPRINT = 32'h248909F7;

  int errors;
  int checks;
  bit corrupt_expected;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $display("FAIL %s", what);
    end
  endfunction

  // field arithmetic without the package tables
  function automatic bit [7:0] slow_times_alpha(bit [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic bit [7:0] slow_multiply(bit [7:0] a, bit [7:0] b);
    bit [7:0] product;
    product = '0;
    for (int i = 7; i >= 0; i--) begin
      product = slow_times_alpha(product);
      if (b[i])
        product ^= a;
    end
    return product;
  endfunction

  function automatic bit [16:0] slow_syndrome(bit [255:0] cw);
    bit [7:0] locator;
    bit [7:0] s1;
    bit [7:0] s3;
    bit p;
    s1 = '0;
    s3 = '0;
    p = ^cw;
    locator = 8'h01;
    for (int b = 0; b < 256; b++) begin
      if (b == 127)
        continue;
      if (cw[b]) begin
        s1 ^= locator;
        s3 ^= slow_multiply(slow_multiply(locator, locator), locator);
      end
      locator = slow_times_alpha(locator);
    end
    return {p, s3, s1};
  endfunction

  function automatic bit [16:0] fast_syndrome(bit [255:0] cw);
    logic [7:0] s1;
    logic [7:0] s3;
    logic p;
    jfec_model::syndrome(cw, s1, s3, p);
    return {p, s3, s1};
  endfunction

  // codeword (tile, row) read from the stream through the coupling map
  function automatic bit [255:0] stream_codeword(ref logic [127:0] stream [24][64], input int tile, input int row);
    bit [255:0] cw;
    int half;
    int m;
    int column;
    half = row / 32;
    m = row % 32;
    cw = '0;
    for (int c = 0; c < 128; c++)
      cw[c] = stream[tile][c / 2][64 * (c % 2) + row];
    for (int k = 1; k <= 4; k++)
      for (int j = 0; j < 32; j++)
        if (tile - k >= 0) begin
          column = 32 * (k - 1) + m;
          cw[128 + 32 * (k - 1) + j] = stream[tile - k][column / 2][64 * (column % 2) + 32 * half + j];
        end
    return cw;
  endfunction

  task automatic test_syndrome();
    jfec_rng rng;
    bit [255:0] word;
    rng = new(64'd11);
    for (int b = 0; b < 256; b++) begin
      word = '0;
      word[b] = 1'b1;
      check(fast_syndrome(word) == slow_syndrome(word), $sformatf("syndrome of bit %0d", b));
    end
    for (int trial = 0; trial < 2000; trial++) begin
      for (int i = 0; i < 8; i++)
        word[32 * i +: 32] = rng.next32();
      check(fast_syndrome(word) == slow_syndrome(word), $sformatf("syndrome of random word %0d", trial));
    end
    word = '0;
    word[255] = 1'b1;
    check(fast_syndrome(word) == {1'b1, slow_multiply(slow_multiply(8'h8E, 8'h8E), 8'h8E), 8'h8E}, "bit 255 has locator alpha^254");
    word = '0;
    word[127] = 1'b1;
    check(fast_syndrome(word) == 17'h10000, "bit 127 has no locator");
  endtask

  task automatic test_encoder();
    jfec_encoder encoder;
    logic [127:0] stream [24][64];
    logic [127:0] words [64];
    int ones;
    bit [31:0] fingerprint;
    encoder = new(64'd1);
    ones = 0;
    for (int t = 0; t < 24; t++) begin
      encoder.next_tile(words);
      stream[t] = words;
      for (int i = 0; i < 64; i++)
        ones += $countones(words[i]);
    end
    for (int t = 0; t < 24; t++)
      for (int r = 0; r < 64; r++)
        check(slow_syndrome(stream_codeword(stream, t, r)) == '0, $sformatf("encoded codeword tile %0d row %0d", t, r));
    check(ones > 24 * 8192 / 4, "encoded stream carries information");
    fingerprint = 0;
    for (int t = 0; t < 24; t++)
      for (int i = 0; i < 64; i++)
        for (int j = 0; j < 4; j++)
          fingerprint = fingerprint * 31 + stream[t][i][32 * j +: 32];
    $display("encoder: stream fingerprint %08h", fingerprint);
    check(fingerprint == STREAM_FINGERPRINT, "encoder stream equals the recorded one");

    encoder.reset();
    encoder.set_zero_info(1'b1);
    for (int t = 0; t < 6; t++) begin
      encoder.next_tile(words);
      for (int i = 0; i < 64; i++)
        check(words[i] == '0, "zero information gives zero tiles");
    end
  endtask

  task automatic test_decoder();
    bit [255:0] pattern;
    bit [16:0] sum;
    int count;
    int flip0;
    int flip1;
    int expected;
    int singles;
    int pairs;
    int triples;
    jfec_rng rng;
    int a;
    int b;
    int c;

    count = jfec_model::decode(8'h00, 8'h00, 1'b0, flip0, flip1);
    check(count == DECODE_NONE && flip0 == -1 && flip1 == -1, "zero syndrome needs no flip");

    singles = 0;
    for (int i = 0; i < 256; i++) begin
      pattern = '0;
      pattern[i] = 1'b1;
      sum = fast_syndrome(pattern);
      count = jfec_model::decode(sum[7:0], sum[15:8], sum[16], flip0, flip1);
      expected = (corrupt_expected && i == 255) ? 0 : i;
      check(count == 1 && flip0 == expected && flip1 == -1, $sformatf("single error at bit %0d, decoded %0d flips %0d %0d", i, count, flip0, flip1));
      singles++;
    end

    pairs = 0;
    for (int i = 0; i < 256; i++)
      for (int j = i + 1; j < 256; j++) begin
        pattern = '0;
        pattern[i] = 1'b1;
        pattern[j] = 1'b1;
        sum = fast_syndrome(pattern);
        count = jfec_model::decode(sum[7:0], sum[15:8], sum[16], flip0, flip1);
        check(count == 2 && flip0 == i && flip1 == j, $sformatf("double error at bits %0d %0d, decoded %0d flips %0d %0d", i, j, count, flip0, flip1));
        pairs++;
      end

    // every triple error must be detected at distance 6
    rng = new(64'd12);
    triples = 0;
    while (triples < 20000) begin
      a = rng.next32() % 256;
      b = rng.next32() % 256;
      c = rng.next32() % 256;
      if (a == b || b == c || a == c)
        continue;
      pattern = '0;
      pattern[a] = 1'b1;
      pattern[b] = 1'b1;
      pattern[c] = 1'b1;
      sum = fast_syndrome(pattern);
      count = jfec_model::decode(sum[7:0], sum[15:8], sum[16], flip0, flip1);
      check(count == DECODE_FAIL, $sformatf("triple error at bits %0d %0d %0d, decoded %0d", a, b, c, count));
      triples++;
    end
    $display("decoder: %0d single, %0d double and %0d triple error patterns", singles, pairs, triples);
  endtask

  task automatic test_frozen();
    jfec_model model;
    model = new();
    check(model.frozen(5, 255) == 1'b0, "age 9 through k = 4 is live");
    check(model.frozen(6, 255) == 1'b1, "age 10 through k = 4 is frozen");
    check(model.frozen(8, 159) == 1'b0, "age 9 through k = 1 is live");
    check(model.frozen(9, 128) == 1'b1, "age 10 through k = 1 is frozen");
    check(model.frozen(9, 127) == 1'b0, "own bits are never frozen");
    check(model.frozen(9, 0) == 1'b0, "own bit 0 is never frozen");
    check(model.frozen(0, 255) == 1'b0, "age 0 is live through every group");
    for (int t = 0; t < 12; t++)
      check(model.skipped(t) == (t < 4), $sformatf("tile %0d skipped only below tile 4", t));
  endtask

  // the sweep record agrees with itself
  function automatic void check_record(jfec_model model);
    int ring_total;
    int bank_total [BANKS];
    int age;
    for (int i = 0; i < SWEEP_INDICES; i++) begin
      ring_total = 0;
      for (int s = 0; s < RING_SRAMS; s++)
        ring_total += model.index_ring_flips[i][s];
      check(ring_total == model.flips_at(i), $sformatf("ring flips of index %0d", i));
      for (int b = 0; b < BANKS; b++)
        bank_total[b] = 0;
      foreach (model.sweep_deltas[d])
        if (model.sweep_deltas[d].index == i)
          bank_total[model.sweep_deltas[d].bank]++;
      for (int b = 0; b < BANKS; b++)
        check(bank_total[b] == model.deltas_at(i, b), $sformatf("deltas of index %0d bank %0d", i, b));
    end
    foreach (model.sweep_deltas[d]) begin
      age = model.sweep_tile - model.sweep_deltas[d].tile;
      check(age >= 0 && age < WINDOW_TILES, "delta to a window tile");
      check(!model.skipped(model.sweep_deltas[d].tile), "no delta to a skipped codeword");
      check(model.sweep_deltas[d].bank == (model.sweep_deltas[d].row % 8) / 2, "delta to the row's bank");
    end
  endfunction

  // column c of tile t crosses the codeword of tile t + 1 + c div 32, and
  // with its own row in a skipped tile as well the bit is never corrected
  function automatic bit unprotected_equal(int tile, logic [127:0] decoded [64], logic [127:0] received [64]);
    int column;
    for (int w = 0; w < 64; w++)
      for (int half = 0; half < 2; half++) begin
        column = 2 * w + half;
        if (tile + 1 + column / 32 < 4 && decoded[w][64 * half +: 64] != received[w][64 * half +: 64])
          return 1'b0;
      end
    return 1'b1;
  endfunction

  task automatic test_stream(int unsigned ber_ppm, int disabled_tiles, int tile_count, int first_checked);
    jfec_encoder encoder;
    jfec_channel channel;
    jfec_model model;
    jfec_tile sent [$];
    jfec_tile received [$];
    jfec_tile copy;
    logic [127:0] words [64];
    logic [127:0] decoded [64];
    int output_tile;
    int injected;
    int flips;
    int mismatches;
    int sweep_flips;
    longint unsigned corrected_before;
    bit enable;

    encoder = new(64'd2 + 64'(ber_ppm));
    channel = new(64'd3 + 64'(ber_ppm), ber_ppm);
    model = new();
    output_tile = 0;
    injected = 0;
    mismatches = 0;

    for (int t = 0; t < tile_count; t++) begin
      encoder.next_tile(words);
      copy = new();
      copy.words = words;
      sent.push_back(copy);
      injected += channel.corrupt(words);
      copy = new();
      copy.words = words;
      received.push_back(copy);
      enable = (t >= disabled_tiles);
      corrected_before = model.corrected_bits;
      model.push_tile(words, enable);

      // per-index records add up
      sweep_flips = 0;
      for (int i = 0; i < SWEEP_INDICES; i++) begin
        sweep_flips += model.flips_at(i);
        for (int b = 0; b < BANKS; b++)
          check(model.deltas_at(i, b) <= model.flips_at(i), "deltas never exceed flips");
      end
      check(longint'(sweep_flips) == model.corrected_bits - corrected_before, "flips of a sweep equal its corrected bits");
      check_record(model);

      // positions 0 and 2 find their words clean after an enabled sweep
      if (t > disabled_tiles)
        for (int i = 0; i < 4; i++)
          for (int b = 0; b < BANKS; b++)
            check(!model.word_read[i][b] && !model.word_read[8 + i][b], $sformatf("sweep %0d reads at position 0 or 2", t));

      if (!enable)
        check(model.corrected_bits == 0 && model.failed_decodes == 0, "nothing is counted while disabled");
      check(model.enable_active == enable && model.enable_tile == ((disabled_tiles > 0 && t >= disabled_tiles) ? disabled_tiles : 0),
            "ENABLE_ACTIVE and ENABLE_TILE follow the sweeps");

      while (model.pop_output(decoded)) begin
        flips = 0;
        for (int i = 0; i < 64; i++)
          flips += $countones(decoded[i] ^ sent[output_tile].words[i]);
        if (output_tile < 4)
          check(unprotected_equal(output_tile, decoded, received[output_tile].words),
                $sformatf("tile %0d keeps the bits that no decoded codeword holds", output_tile));
        if (output_tile + 9 < disabled_tiles)
          check(decoded == received[output_tile].words, $sformatf("tile %0d passes a disabled window unchanged", output_tile));
        else if (output_tile >= first_checked) begin
          check(flips == 0, $sformatf("tile %0d decoded with %0d bit errors at %0d ppm", output_tile, flips, ber_ppm));
          mismatches += flips;
        end
        output_tile++;
      end
    end

    check(model.tiles == longint'(tile_count), "TILES counts every tile");
    check(output_tile == tile_count - 9, "one output per sweep from tile 9 on");
    check(model.output_pending() == 0, "outputs drained");
    if (ber_ppm == 0)
      check(model.corrected_bits == 0 && model.failed_decodes == 0, "a clean stream is not corrected");
    else
      check(model.corrected_bits > 0, "errors are corrected");
    $display("stream: %0d ppm, %0d tiles, %0d disabled, %0d errors injected, %0d corrected, %0d failed decodes, %0d output bit errors",
             ber_ppm, tile_count, disabled_tiles, injected, model.corrected_bits, model.failed_decodes, mismatches);
  endtask

  // single errors at bit 127 and at bit 255 of a codeword
  task automatic test_directed();
    jfec_encoder encoder;
    jfec_model model;
    jfec_tile sent [$];
    jfec_tile copy;
    logic [127:0] words [64];
    logic [127:0] decoded [64];
    int output_tile;

    encoder = new(64'd5);
    model = new();
    output_tile = 0;
    for (int t = 0; t < 24; t++) begin
      encoder.next_tile(words);
      copy = new();
      copy.words = words;
      sent.push_back(copy);

      // tile 5 row 3 column 127, bit 127 of its row
      if (t == 5)
        words[63][64 + 3] = ~words[63][64 + 3];

      // bit 255 of codeword (6, 37) is row 63, column 101 of tile 2
      if (t == 2)
        words[50][64 + 63] = ~words[50][64 + 63];

      model.push_tile(words, 1'b1);
      while (model.pop_output(decoded)) begin
        check(decoded == sent[output_tile].words, $sformatf("directed tile %0d", output_tile));
        output_tile++;
      end
    end
    check(model.corrected_bits == 2 && model.failed_decodes == 0, "two single errors, two corrected bits");
  endtask

  // a row with three errors fails, then a crossing decode fixes one bit and
  // sends a delta, and the row's next decode fixes the other two
  task automatic test_delta_path();
    jfec_encoder encoder;
    jfec_model model;
    jfec_tile sent [$];
    jfec_tile copy;
    logic [127:0] words [64];
    logic [127:0] decoded [64];
    int output_tile;

    encoder = new(64'd6);
    model = new();
    output_tile = 0;
    for (int t = 0; t < 24; t++) begin
      encoder.next_tile(words);
      copy = new();
      copy.words = words;
      sent.push_back(copy);

      // tile 7 row 10, columns 5, 40 and 70
      if (t == 7) begin
        words[2][64 + 10] = ~words[2][64 + 10];
        words[20][10] = ~words[20][10];
        words[35][10] = ~words[35][10];
      end

      model.push_tile(words, 1'b1);
      if (t == 7)
        check(model.failed_decodes == 1 && model.corrected_bits == 0, "three errors fail at age 0");
      if (t == 8) begin
        check(model.flips_at(4) == 1 && model.deltas_at(4, 1) == 1 && model.index_ring_flips[4][3] == 1,
              "bit 138 of codeword (8, 5) flips tile 7 and sends a delta to bank 1");
        check(model.flips_at(21) == 2 && model.index_ring_flips[21][0] == 1 && model.index_ring_flips[21][1] == 1 && model.sweep_deltas.size() == 1,
              "codeword (7, 10) at age 1 fixes columns 40 and 70 without deltas");
        check(model.sweep_deltas.size() == 1 && model.sweep_deltas[0].tile == 7 && model.sweep_deltas[0].row == 10,
              "the delta goes to codeword (7, 10)");
      end
      while (model.pop_output(decoded)) begin
        check(decoded == sent[output_tile].words, $sformatf("delta path tile %0d", output_tile));
        output_tile++;
      end
    end
    check(model.corrected_bits == 3 && model.failed_decodes == 1, "three corrected bits and one failure");
  endtask

  // A core reset while the far encoder runs on: tiles 0 to 3 were encoded
  // with half-columns that the decoder reads as zeros. A clean stream must
  // pass unchanged, and an error in tiles 0 to 3 is corrected only through a
  // crossing codeword of tile 4 or later.
  task automatic test_reset_mid_stream();
    jfec_encoder encoder;
    jfec_model model;
    jfec_tile sent [$];
    jfec_tile copy;
    logic [127:0] words [64];
    logic [127:0] decoded [64];
    int output_tile;
    int wrong;

    for (int run = 0; run < 2; run++) begin
      encoder = new(64'd8);
      model = new();
      for (int t = 0; t < 7; t++)
        encoder.next_tile(words);
      model.reset();
      sent.delete();
      output_tile = 0;
      wrong = 0;
      for (int t = 0; t < 24; t++) begin
        encoder.next_tile(words);
        copy = new();
        copy.words = words;
        sent.push_back(copy);

        // tile 0 column 5 row 9 has no decoded codeword, tile 0 column 100
        // row 40 is in codeword (4, 36), tile 3 column 0 row 2 in (4, 0)
        if (run == 1 && t == 0) begin
          words[2][64 + 9] = ~words[2][64 + 9];
          words[50][40] = ~words[50][40];
        end
        if (run == 1 && t == 3)
          words[0][2] = ~words[0][2];

        model.push_tile(words, 1'b1);
        while (model.pop_output(decoded)) begin
          for (int i = 0; i < 64; i++)
            wrong += $countones(decoded[i] ^ sent[output_tile].words[i]);
          if (run == 1 && output_tile == 0)
            check(decoded[2][64 + 9] != sent[0].words[2][64 + 9] && decoded[50][40] == sent[0].words[50][40],
                  "tile 0 keeps its error at column 5 and loses the one at column 100");
          output_tile++;
        end
      end
      if (run == 0)
        check(model.corrected_bits == 0 && model.failed_decodes == 0 && wrong == 0,
              $sformatf("clean stream after a reset: %0d corrected, %0d failed, %0d output errors", model.corrected_bits, model.failed_decodes, wrong));
      else
        check(model.corrected_bits == 2 && model.failed_decodes == 0 && wrong == 1,
              $sformatf("errors in tiles 0 and 3 after a reset: %0d corrected, %0d failed, %0d output errors", model.corrected_bits, model.failed_decodes, wrong));
    end
  endtask

  initial begin
    errors = 0;
    checks = 0;
    corrupt_expected = $test$plusargs("corrupt_expected");

    test_syndrome();
    test_encoder();
    test_decoder();
    test_frozen();
    test_stream(0, 0, 30, 0);
    test_stream(1000, 0, 40, 4);
    test_stream(2000, 15, 40, 20);
    test_directed();
    test_delta_path();
    test_reset_mid_stream();

    if (errors == 0) begin
      $display("PASS model_selftest, %0d checks", checks);
      $finish;
    end
    else
      $fatal(1, "FAIL model_selftest, %0d of %0d checks failed", errors, checks);
  end

endmodule

module model_stats;

  import jfec_model_pkg::*;

  localparam int PERIOD = 85;
  localparam int DELTA_LATENCY = 7;
  localparam int HISTOGRAM_BINS = 17;

  typedef struct packed {
    int arrive;
    int leave;
    int key;
    int bank;
  } pending_arrival_t;

  typedef struct packed {
    int arrive;
    int sram;
    int count;
  } ring_arrival_t;

  // results of one run
  int sweeps;
  int injected_errors;
  int output_errors;
  int introduced_errors;
  int error_tiles;
  int output_bits;
  int decodes_sum;
  int decodes_max;
  int early_reads;
  int late_arrivals;
  int reads_sum [BANKS];
  int reads_max [BANKS];
  int deltas_sum [BANKS];
  int deltas_max [BANKS];
  int index_delta_peak [BANKS];
  int pending_peak [BANKS];
  int ring_sum [RING_SRAMS];
  int ring_max [RING_SRAMS];
  int index_ring_peak [RING_SRAMS];
  int queue_peak [RING_SRAMS];
  int hold_sum;
  int hold_max;
  int delta_hold_sum;
  int delta_hold_max;
  int flip_hold_sum;
  int flip_hold_max;
  int delta_histogram [HISTOGRAM_BINS];
  int flip_histogram [HISTOGRAM_BINS];

  // ideal-timing state
  int pending_leave [int];
  int pending_count [BANKS];
  pending_arrival_t pending_arrivals [$];
  ring_arrival_t ring_arrivals [$];
  int queue_count [RING_SRAMS];
  int queue_timer [RING_SRAMS];

  function automatic int ceiling_quarter(int value);
    return (value + 3) / 4;
  endfunction

  function automatic void clear_results();
    sweeps = 0;
    injected_errors = 0;
    output_errors = 0;
    introduced_errors = 0;
    error_tiles = 0;
    output_bits = 0;
    decodes_sum = 0;
    decodes_max = 0;
    early_reads = 0;
    late_arrivals = 0;
    hold_sum = 0;
    hold_max = 0;
    delta_hold_sum = 0;
    delta_hold_max = 0;
    flip_hold_sum = 0;
    flip_hold_max = 0;
    for (int b = 0; b < BANKS; b++) begin
      reads_sum[b] = 0;
      reads_max[b] = 0;
      deltas_sum[b] = 0;
      deltas_max[b] = 0;
      index_delta_peak[b] = 0;
      pending_peak[b] = 0;
      pending_count[b] = 0;
    end
    for (int s = 0; s < RING_SRAMS; s++) begin
      ring_sum[s] = 0;
      ring_max[s] = 0;
      index_ring_peak[s] = 0;
      queue_peak[s] = 0;
      queue_count[s] = 0;
      queue_timer[s] = 0;
    end
    for (int v = 0; v < HISTOGRAM_BINS; v++) begin
      delta_histogram[v] = 0;
      flip_histogram[v] = 0;
    end
    pending_leave.delete();
    pending_arrivals.delete();
    ring_arrivals.delete();
  endfunction

  // figures of one sweep from the model's record
  function automatic void count_sweep(jfec_model model);
    int reads [BANKS];
    int deltas [BANKS];
    int ring [RING_SRAMS];
    int decodes;
    int hold;
    int delta_hold;
    int flip_hold;
    int delta_extra;
    int flip_extra;
    int index;

    for (int b = 0; b < BANKS; b++) begin
      reads[b] = 0;
      deltas[b] = 0;
    end
    for (int s = 0; s < RING_SRAMS; s++)
      ring[s] = 0;
    decodes = 0;
    hold = 0;
    delta_hold = 0;
    flip_hold = 0;

    for (int position = 0; position < SWEEP_POSITIONS; position++)
      for (int q = 0; q < 4; q++) begin
        index = 4 * position + q;
        decodes += model.index_decodes[index];
        delta_extra = 0;
        flip_extra = 0;
        for (int b = 0; b < BANKS; b++) begin
          if (block_age(position) > 0 && model.word_read[index][b])
            reads[b]++;
          if ((position == 0 || position == 2) && model.word_read[index][b])
            early_reads++;
          deltas[b] += model.index_deltas[index][b];
          if (model.index_deltas[index][b] > index_delta_peak[b])
            index_delta_peak[b] = model.index_deltas[index][b];
          delta_histogram[(model.index_deltas[index][b] < HISTOGRAM_BINS) ? model.index_deltas[index][b] : HISTOGRAM_BINS - 1]++;
          if (ceiling_quarter(model.index_deltas[index][b]) - 1 > delta_extra)
            delta_extra = ceiling_quarter(model.index_deltas[index][b]) - 1;
        end
        for (int s = 0; s < RING_SRAMS; s++) begin
          ring[s] += model.index_ring_flips[index][s];
          if (model.index_ring_flips[index][s] > index_ring_peak[s])
            index_ring_peak[s] = model.index_ring_flips[index][s];
          flip_histogram[(model.index_ring_flips[index][s] < HISTOGRAM_BINS) ? model.index_ring_flips[index][s] : HISTOGRAM_BINS - 1]++;
          if (ceiling_quarter(model.index_ring_flips[index][s]) - 1 > flip_extra)
            flip_extra = ceiling_quarter(model.index_ring_flips[index][s]) - 1;
        end
        delta_hold += delta_extra;
        flip_hold += flip_extra;
        hold += (delta_extra > flip_extra) ? delta_extra : flip_extra;
      end

    sweeps++;
    decodes_sum += decodes;
    if (decodes > decodes_max)
      decodes_max = decodes;
    hold_sum += hold;
    if (hold > hold_max)
      hold_max = hold;
    delta_hold_sum += delta_hold;
    if (delta_hold > delta_hold_max)
      delta_hold_max = delta_hold;
    flip_hold_sum += flip_hold;
    if (flip_hold > flip_hold_max)
      flip_hold_max = flip_hold;
    for (int b = 0; b < BANKS; b++) begin
      reads_sum[b] += reads[b];
      if (reads[b] > reads_max[b])
        reads_max[b] = reads[b];
      deltas_sum[b] += deltas[b];
      if (deltas[b] > deltas_max[b])
        deltas_max[b] = deltas[b];
    end
    for (int s = 0; s < RING_SRAMS; s++) begin
      ring_sum[s] += ring[s];
      if (ring[s] > ring_max[s])
        ring_max[s] = ring[s];
    end
  endfunction

  // deltas enter at index + 7 and leave at the next read of their word
  function automatic void queue_arrivals(jfec_model model);
    pending_arrival_t arrival;
    ring_arrival_t flips;
    int start;
    int age;
    int half;
    int quarter;
    int read_index;

    start = model.sweep_tile * PERIOD;
    foreach (model.sweep_deltas[i]) begin
      age = model.sweep_tile - model.sweep_deltas[i].tile;
      half = model.sweep_deltas[i].row / 32;
      quarter = (model.sweep_deltas[i].row % 32) / 8;
      arrival.arrive = start + model.sweep_deltas[i].index + DELTA_LATENCY;
      arrival.bank = model.sweep_deltas[i].bank;
      arrival.key = model.sweep_deltas[i].tile * 8 + half * 4 + quarter;
      read_index = issue_index(age, half, quarter);
      if (read_index > model.sweep_deltas[i].index + DELTA_LATENCY)
        arrival.leave = start + read_index;
      else begin
        if (age + 1 >= WINDOW_TILES)
          late_arrivals++;
        arrival.leave = start + PERIOD + issue_index(age + 1, half, quarter);
      end
      pending_arrivals.push_back(arrival);
    end

    for (int index = 0; index < SWEEP_INDICES; index++)
      for (int s = 0; s < RING_SRAMS; s++)
        if (model.index_ring_flips[index][s] > 0) begin
          flips.arrive = start + index + DELTA_LATENCY;
          flips.sram = s;
          flips.count = model.index_ring_flips[index][s];
          ring_arrivals.push_back(flips);
        end
  endfunction

  // one flip every two cycles per ring SRAM, without intake or output use of the port
  function automatic void run_period(int start, bit counted);
    int key;
    int expired [$];
    int bank;

    for (int t = start; t < start + PERIOD; t++) begin
      expired.delete();
      foreach (pending_leave[word])
        if (pending_leave[word] <= t)
          expired.push_back(word);
      foreach (expired[i]) begin
        pending_leave.delete(expired[i]);
        pending_count[expired[i] >> 24]--;
      end

      while (pending_arrivals.size() > 0 && pending_arrivals[0].arrive <= t) begin
        key = (pending_arrivals[0].bank << 24) | pending_arrivals[0].key;
        bank = pending_arrivals[0].bank;
        if (!pending_leave.exists(key)) begin
          pending_leave[key] = pending_arrivals[0].leave;
          pending_count[bank]++;
        end
        void'(pending_arrivals.pop_front());
      end

      while (ring_arrivals.size() > 0 && ring_arrivals[0].arrive <= t) begin
        queue_count[ring_arrivals[0].sram] += ring_arrivals[0].count;
        void'(ring_arrivals.pop_front());
      end

      if (counted) begin
        for (int b = 0; b < BANKS; b++)
          if (pending_count[b] > pending_peak[b])
            pending_peak[b] = pending_count[b];
        for (int s = 0; s < RING_SRAMS; s++)
          if (queue_count[s] > queue_peak[s])
            queue_peak[s] = queue_count[s];
      end

      for (int s = 0; s < RING_SRAMS; s++) begin
        if (queue_timer[s] == 0 && queue_count[s] > 0)
          queue_timer[s] = 2;
        if (queue_timer[s] > 0) begin
          queue_timer[s]--;
          if (queue_timer[s] == 0)
            queue_count[s]--;
        end
      end
    end
  endfunction

  task automatic run_rate(int unsigned ber_ppm, int tile_count, int warmup, longint unsigned seed);
    jfec_encoder encoder;
    jfec_channel channel;
    jfec_model model;
    jfec_tile sent [$];
    jfec_tile received [$];
    jfec_tile copy;
    logic [127:0] words [64];
    logic [127:0] decoded [64];
    int output_tile;
    int total;
    int flips;

    clear_results();
    encoder = new(seed);
    channel = new(seed + 64'd1 + (64'(ber_ppm) << 20), ber_ppm);
    model = new();
    output_tile = 0;
    total = warmup + tile_count + WINDOW_TILES - 1;

    for (int n = 0; n < total; n++) begin
      encoder.next_tile(words);
      copy = new();
      copy.words = words;
      sent.push_back(copy);
      injected_errors += channel.corrupt(words);
      copy = new();
      copy.words = words;
      received.push_back(copy);
      model.push_tile(words, 1'b1);

      if (n >= warmup)
        count_sweep(model);
      queue_arrivals(model);
      run_period(n * PERIOD, n >= warmup);

      while (model.pop_output(decoded)) begin
        if (output_tile >= warmup) begin
          flips = 0;
          for (int i = 0; i < 64; i++) begin
            flips += $countones(decoded[i] ^ sent[0].words[i]);
            introduced_errors += $countones((decoded[i] ^ sent[0].words[i]) & ~(received[0].words[i] ^ sent[0].words[i]));
          end
          output_errors += flips;
          output_bits += 8192;
          if (flips > 0)
            error_tiles++;
        end
        void'(sent.pop_front());
        void'(received.pop_front());
        output_tile++;
      end
    end
  endtask

  // A restart at tile R that cut the sweep of tile R - 1 at index cut: output
  // tiles against the data sent, and tiles from R on against a model reset at R
  function automatic int run_restart(int unsigned ber_ppm, longint unsigned seed, int restart, int cut, int after);
    jfec_encoder encoder;
    jfec_channel channel;
    jfec_model model;
    jfec_model fresh;
    logic [127:0] words [64];
    logic [127:0] sent [$];
    logic [127:0] decoded [64];
    logic [127:0] restarted [64];
    int total;
    int output_tile;
    int wrong;
    int last_wrong;
    int differ;
    string line;

    encoder = new(seed);
    channel = new(seed + 64'd1 + (64'(ber_ppm) << 20), ber_ppm);
    model = new();
    fresh = new();
    model.add_restart(restart, cut);
    total = restart + after + WINDOW_TILES - 1;
    output_tile = 0;
    last_wrong = -1;
    differ = 0;
    line = "";

    for (int n = 0; n < total; n++) begin
      encoder.next_tile(words);
      for (int i = 0; i < 64; i++)
        sent.push_back(words[i]);
      void'(channel.corrupt(words));
      model.push_tile(words, 1'b1);
      if (n >= restart)
        fresh.push_tile(words, 1'b1);
      while (model.pop_output(decoded)) begin
        wrong = 0;
        for (int i = 0; i < 64; i++)
          wrong += $countones(decoded[i] ^ sent[64 * output_tile + i]);
        if (output_tile >= restart) begin
          void'(fresh.pop_output(restarted));
          for (int i = 0; i < 64; i++)
            differ += $countones(decoded[i] ^ restarted[i]);
        end
        if (wrong > 0) begin
          last_wrong = output_tile;
          line = {line, $sformatf(" %0d:%0d", output_tile, wrong)};
        end
        output_tile++;
      end
    end
    $display("RESTART ber_ppm %0d seed %0d tile %0d cut %0d: wrong bits by tile%s; last wrong tile R + %0d; bits from tile R on that differ from a model reset at R: %0d",
             ber_ppm, seed, restart, cut, line, last_wrong - restart, differ);
    return last_wrong - restart;
  endfunction

  function automatic real mean(int sum);
    return (sweeps == 0) ? 0.0 : real'(sum) / real'(sweeps);
  endfunction

  function automatic void print_summary(int unsigned ber_ppm, longint unsigned seed);
    int peak_deltas;
    int peak_pending;
    int peak_flips;
    int peak_queue;

    peak_deltas = 0;
    peak_pending = 0;
    peak_flips = 0;
    peak_queue = 0;
    for (int b = 0; b < BANKS; b++) begin
      peak_deltas = (index_delta_peak[b] > peak_deltas) ? index_delta_peak[b] : peak_deltas;
      peak_pending = (pending_peak[b] > peak_pending) ? pending_peak[b] : peak_pending;
    end
    for (int s = 0; s < RING_SRAMS; s++) begin
      peak_flips = (index_ring_peak[s] > peak_flips) ? index_ring_peak[s] : peak_flips;
      peak_queue = (queue_peak[s] > peak_queue) ? queue_peak[s] : peak_queue;
    end
    $display("RATE ber_ppm %0d seed %0d tiles %0d output_bit_errors %0d output_ber %0.3e decodes_per_sweep %0.1f hold_mean %0.3f hold_max %0d delta_hold_mean %0.3f peak_deltas %0d peak_pending %0d peak_flips %0d peak_queue %0d",
             ber_ppm, seed, output_bits / 8192, output_errors, (output_bits == 0) ? 0.0 : real'(output_errors) / real'(output_bits),
             mean(decodes_sum), mean(hold_sum), hold_max, mean(delta_hold_sum), peak_deltas, peak_pending, peak_flips, peak_queue);
  endfunction

  function automatic void print_statistics(int unsigned ber_ppm, longint unsigned seed, int warmup);
    string line;

    $display("run: ber_ppm %0d, seed %0d, %0d warm-up tiles, %0d sweeps counted, %0d output tiles compared",
             ber_ppm, seed, warmup, sweeps, output_bits / 8192);
    $display("input errors %0d (measured rate %0.1f ppm), output bit errors %0d, output bit error rate %0.3e",
             injected_errors, 1.0e6 * real'(injected_errors) / real'((sweeps + warmup) * 8192),
             output_errors, (output_bits == 0) ? 0.0 : real'(output_errors) / real'(output_bits));
    $display("output tiles with errors %0d, output errors that the channel did not make %0d", error_tiles, introduced_errors);
    $display("decodes per sweep: mean %0.1f, max %0d", mean(decodes_sum), decodes_max);
    $display("reads at positions 0 and 2: %0d", early_reads);
    $display("deltas left behind the window: %0d", late_arrivals);
    $display("hold estimate, cycles per sweep (more than four deltas to a bank or flips to an SRAM in one index):");
    $display("  deltas and flips: mean %0.3f, max %0d", mean(hold_sum), hold_max);
    $display("  deltas alone: mean %0.3f, max %0d", mean(delta_hold_sum), delta_hold_max);
    $display("  flips alone: mean %0.3f, max %0d", mean(flip_hold_sum), flip_hold_max);
    $display("bank  reads/sweep mean  max  deltas/sweep mean  max  peak deltas/index  pending peak");
    for (int b = 0; b < BANKS; b++)
      $display("%4d  %16.2f  %3d  %17.2f  %3d  %17d  %12d", b, mean(reads_sum[b]), reads_max[b],
               mean(deltas_sum[b]), deltas_max[b], index_delta_peak[b], pending_peak[b]);
    $display("sram  flips/sweep mean  max  peak flips/index  queue peak");
    for (int s = 0; s < RING_SRAMS; s++)
      $display("%4d  %16.2f  %3d  %16d  %10d", s, mean(ring_sum[s]), ring_max[s], index_ring_peak[s], queue_peak[s]);
    line = "deltas to one bank in one index, histogram 0..16+:";
    for (int v = 0; v < HISTOGRAM_BINS; v++)
      line = {line, $sformatf(" %0d", delta_histogram[v])};
    $display("%s", line);
    line = "flips to one SRAM in one index, histogram 0..16+:";
    for (int v = 0; v < HISTOGRAM_BINS; v++)
      line = {line, $sformatf(" %0d", flip_histogram[v])};
    $display("%s", line);
  endfunction

  initial begin
    int unsigned ber_ppm;
    int unsigned scan_from;
    int unsigned scan_to;
    int unsigned scan_step;
    int tile_count;
    int warmup;
    longint unsigned seed;
    int unsigned threshold;
    int unsigned first_failure;
    int failing;

    if (!$value$plusargs("ber_ppm=%d", ber_ppm))
      ber_ppm = 5000;
    if (!$value$plusargs("tiles=%d", tile_count))
      tile_count = 300;
    if (!$value$plusargs("warmup=%d", warmup))
      warmup = 10;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("scan_from=%d", scan_from))
      scan_from = 1000;
    if (!$value$plusargs("scan_to=%d", scan_to))
      scan_to = 15000;
    if (!$value$plusargs("scan_step=%d", scan_step))
      scan_step = 500;

    if ($test$plusargs("restart")) begin
      int worst;
      int seeds;
      int last;
      if (!$value$plusargs("seeds=%d", seeds))
        seeds = 20;
      worst = -WINDOW_TILES;
      for (int s = 0; s < seeds; s++) begin
        last = run_restart(ber_ppm, seed + longint'(s), 40, 20 + 7 * s % 60, tile_count);
        worst = (last > worst) ? last : worst;
      end
      $display("RESTART SUMMARY ber_ppm %0d seeds %0d: the output equals the data sent from tile R + %0d on", ber_ppm, seeds, worst + 1);
    end
    else if ($test$plusargs("scan")) begin
      threshold = 0;
      first_failure = 0;
      failing = 0;

      // two failing rates in a row end the scan
      for (int unsigned rate = scan_from; rate <= scan_to && failing < 2; rate += scan_step) begin
        run_rate(rate, tile_count, warmup, seed);
        print_summary(rate, seed);
        if (output_errors == 0 && first_failure == 0)
          threshold = rate;
        if (output_errors != 0 && first_failure == 0)
          first_failure = rate;
        failing = (output_errors != 0) ? failing + 1 : 0;
      end
      $display("THRESHOLD ber_ppm %0d, next rate %0d fails, %0d tiles per rate, seed %0d", threshold, first_failure, tile_count, seed);
    end
    else begin
      run_rate(ber_ppm, tile_count, warmup, seed);
      print_statistics(ber_ppm, seed, warmup);
    end
    $finish;
  end

endmodule

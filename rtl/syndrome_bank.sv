module syndrome_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             issue_valid,
  input  logic [6:0]       issue_address,
  input  logic             issue_age0,
  input  logic             issue_enabled,
  input  logic [1:0][16:0] intake_syndrome,
  output logic [1:0][16:0] decode_syndrome,
  output logic [1:0]       decode_enable,
  input  logic [1:0]       decode_attempt,
  input  logic [1:0]       decode_accept,
  input  logic [6:0]       write_address,
  input  logic             purge,
  input  logic [3:0]       purge_slot,
  input  logic             delta_drop,
  input  logic             delta_load,
  input  logic [3:0]       delta_valid,
  input  logic [3:0][6:0]  delta_address,
  input  logic [3:0]       delta_slot,
  input  logic [3:0][16:0] delta_value,
  output logic             delta_accept,
  output logic             drain_request,
  output logic             hold_request
);

  // a word is dirty while the buffer holds an entry for it or while its
  // stored clean flags still ask for a decode (drained or disabled sweep)
  logic [127:0] word_flag;
  logic         lookup_hit;
  logic         word_issue;
  logic         retire;

  assign word_issue = issue_valid && (issue_age0 || (issue_enabled && (lookup_hit || word_flag[issue_address])));

  // a clean word has neither entry nor flag, so the entries and the flag
  // are cleared for every index that may issue, without the dirty test
  assign retire = advance && issue_valid && (issue_age0 || issue_enabled);

  // pending deltas
  logic [1:0]       taken_valid;
  logic [1:0][16:0] taken_delta;
  logic [6:0]       taken_address;
  logic             drain_read;
  logic [6:0]       drain_address;
  logic             drain_write;
  logic             write_back_next;

  pending_buffer u_pending (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .delta_drop      (delta_drop),
    .delta_load      (delta_load),
    .delta_valid     (delta_valid),
    .delta_address   (delta_address),
    .delta_slot      (delta_slot),
    .delta_value     (delta_value),
    .delta_accept    (delta_accept),
    .lookup_address  (issue_address),
    .lookup_hit      (lookup_hit),
    .retire          (retire),
    .purge           (purge),
    .purge_slot      (purge_slot),
    .taken_valid     (taken_valid),
    .taken_delta     (taken_delta),
    .taken_address   (taken_address),
    .drain_read      (drain_read),
    .drain_address   (drain_address),
    .advance         (advance),
    .read_issued     (issue_valid),
    .write_back_next (write_back_next),
    .drain_write     (drain_write),
    .drain_request   (drain_request),
    .hold_request    (hold_request)
  );

  // memory
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [6:0]  memory_write_address;
  logic [63:0] write_data;

  assign read_enable = (advance && word_issue && !issue_age0) || drain_read;
  assign read_address = drain_read ? drain_address : issue_address;

  bank_sram u_memory (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data),
    .wr_en   (write_enable),
    .wr_addr (memory_write_address),
    .wr_data (write_data),
    .wr_mask ({64{1'b1}})
  );

  // stage M
  logic advanced;
  logic m_valid;
  logic m_age0;
  logic m_enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advanced <= 1'b0;
      m_valid <= 1'b0;
    end else begin
      advanced <= advance;
      if (advance) begin
        m_valid <= word_issue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      m_age0 <= issue_age0;
      m_enabled <= issue_enabled;
    end
  end

  // the read word with the taken entry added, for stage M and for a drain
  logic [1:0][16:0] updated_syndrome;
  logic [1:0]       updated_clean;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      updated_syndrome[s] = read_data[32 * s +: 17] ^ (taken_valid[s] ? taken_delta[s] : 17'h00000);
      updated_clean[s] = read_data[32 * s + 17] && !taken_valid[s];
    end
  end

  // merge: an age-0 word takes the intake's syndromes, and is new, so dirty
  logic [1:0][16:0] merged_syndrome;
  logic [1:0]       merged_clean;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      merged_syndrome[s] = m_age0 ? intake_syndrome[s] ^ (taken_valid[s] ? taken_delta[s] : 17'h00000) : updated_syndrome[s];
    end
  end

  assign merged_clean = m_age0 ? 2'b00 : updated_clean;

  // skid: the read data is gone after a hold cycle, because a drain may use
  // the read port, so the merged word of the first stage M cycle is kept
  logic [1:0][16:0] skid_syndrome;
  logic [1:0]       skid_clean;
  logic [1:0][16:0] m_syndrome;
  logic [1:0]       m_clean;
  logic             skid_clock;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (advanced),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_syndrome <= merged_syndrome;
    skid_clean <= merged_clean;
  end

  assign m_syndrome = advanced ? merged_syndrome : skid_syndrome;
  assign m_clean = advanced ? merged_clean : skid_clean;

  // stage M register and its copies up to stage F, kept for the write-back
  logic [4:0]            chain_valid;
  logic [4:0][1:0][16:0] chain_syndrome;
  logic [4:0][1:0]       chain_clean;
  logic                  chain_clock;

  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (chain_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= '0;
      decode_enable <= '0;
    end else if (advance) begin
      chain_valid <= {chain_valid[3:0], m_valid};
      decode_enable <= {2{m_valid && m_enabled}} & ~m_clean;
    end
  end

  always_ff @(posedge chain_clock) begin
    chain_syndrome <= {chain_syndrome[3:0], m_syndrome};
    chain_clean <= {chain_clean[3:0], m_clean};
  end

  assign decode_syndrome = chain_syndrome[0];
  assign write_back_next = chain_valid[4];

  // stage F: value to write back
  logic             back_valid;
  logic [1:0][16:0] back_syndrome;
  logic [1:0]       back_clean;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid <= 1'b0;
    end else if (advance) begin
      back_valid <= chain_valid[4];
    end
  end

  always_ff @(posedge chain_clock) begin
    for (int s = 0; s < 2; s++) begin
      back_syndrome[s] <= decode_accept[s] ? 17'h00000 : chain_syndrome[4][s];
      back_clean[s] <= decode_attempt[s] || chain_clean[4][s];
    end
  end

  // stage R: one write port for the write-back and the drain
  logic back_write;

  assign back_write = advanced && back_valid;

  assign write_enable = back_write || drain_write;
  assign memory_write_address = drain_write ? taken_address : write_address;
  assign write_data = drain_write
    ? {14'h0000, updated_clean[1], updated_syndrome[1], 14'h0000, updated_clean[0], updated_syndrome[0]}
    : {14'h0000, back_clean[1], back_syndrome[1], 14'h0000, back_clean[0], back_syndrome[0]};

  // word flags
  logic       flag_set;
  logic [6:0] flag_set_address;

  assign flag_set = drain_write || (back_write && !(&back_clean));
  assign flag_set_address = drain_write ? taken_address : write_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_flag <= '0;
    end else begin
      for (int w = 0; w < 128; w++) begin
        if (flag_set && flag_set_address == 7'(w)) begin
          word_flag[w] <= 1'b1;
        end else if (retire && issue_address == 7'(w)) begin
          word_flag[w] <= 1'b0;
        end
      end
    end
  end

  age0_read_finds_no_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    retire && issue_age0 |-> !lookup_hit);

  one_write_per_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(back_write && drain_write));

  no_read_of_word_under_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(read_enable && write_enable && read_address == memory_write_address));

endmodule

`timescale 1ns/1ps

// Correction latency, in core cycles from the cycle that issues a read to
// the cycle at whose end its delta is merged into a buffer entry. Each
// pipeline stage from M to F carries the issue cycle of its read, the
// router's stage R store that of the item it still sends, and each bank lane
// that of the delta it holds. One read can be watched (+latency_tile,
// +latency_index, +latency_bank), and then its bank's entries at its first
// merge must equal +latency_entries and its deltas must meet the bound.
module correction_latency_monitor;

  localparam int BOUND = 11;

  longint cycle = 0;
  longint stage_issue [6];
  int     stage_tile [6];
  int     stage_index [6];
  longint store_issue = -1;
  int     store_tile = 0;
  int     store_index = 0;
  longint lane_issue [4][4];
  int     lane_tile [4][4];
  int     lane_index [4][4];

  int longest = 0;
  int longest_tile = 0;
  int longest_index = 0;
  int merges = 0;

  int     watch_tile = -1;
  int     watch_index = -1;
  int     watch_bank = 0;
  int     watch_entries = -1;
  longint watch_issue = -1;
  int     watch_seen_entries = -1;
  int     watch_longest = 0;
  int     watch_merges = 0;

  logic [3:0][3:0] lane_valid;
  logic [3:0]      accept;
  int              entries [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign lane_valid[b] = jacopever_fec_tb.dut.g_bank[b].u_bank.u_pending.lane_valid;
    assign accept[b] = jacopever_fec_tb.dut.g_bank[b].u_bank.u_pending.delta_accept;
    assign entries[b] = int'(jacopever_fec_tb.dut.g_bank[b].u_bank.u_pending.occupancy);
  end

  initial begin
    void'($value$plusargs("latency_tile=%d", watch_tile));
    void'($value$plusargs("latency_index=%d", watch_index));
    void'($value$plusargs("latency_bank=%d", watch_bank));
    void'($value$plusargs("latency_entries=%d", watch_entries));
  end

  always @(posedge jacopever_fec_tb.core_clk) begin
    if (jacopever_fec_tb.dut.core_rst_sync_n !== 1'b1) begin
      for (int s = 0; s < 6; s++) stage_issue[s] = -1;
      store_issue = -1;
      for (int b = 0; b < 4; b++) for (int k = 0; k < 4; k++) lane_issue[b][k] = -1;
    end else begin

      // merges at the end of this cycle
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 4; k++) begin
          if (lane_valid[b][k] && accept[b] && lane_issue[b][k] >= 0) begin
            int latency;
            latency = int'(cycle - lane_issue[b][k]);
            merges++;
            if (latency > longest) begin
              longest = latency;
              longest_tile = lane_tile[b][k];
              longest_index = lane_index[b][k];
            end
            if (lane_issue[b][k] == watch_issue) begin
              if (watch_seen_entries < 0 && b == watch_bank) watch_seen_entries = entries[b];
              if (latency > watch_longest) watch_longest = latency;
              watch_merges++;
            end
          end
        end
      end

      // lanes loaded from stage R, from its store or straight from stage F
      for (int b = 0; b < 4; b++) begin
        if (jacopever_fec_tb.dut.u_router.delta_load[b]) begin
          for (int k = 0; k < 4; k++) begin
            if (!jacopever_fec_tb.dut.u_router.delta_valid[b][k]) begin
              lane_issue[b][k] = -1;
            end else if (jacopever_fec_tb.dut.u_router.busy) begin
              lane_issue[b][k] = store_issue;
              lane_tile[b][k] = store_tile;
              lane_index[b][k] = store_index;
            end else begin
              lane_issue[b][k] = stage_issue[5];
              lane_tile[b][k] = stage_tile[5];
              lane_index[b][k] = stage_index[5];
            end
          end
        end
      end

      if (jacopever_fec_tb.dut.advance) begin
        store_issue = stage_issue[5];
        store_tile = stage_tile[5];
        store_index = stage_index[5];
        for (int s = 5; s > 0; s--) begin
          stage_issue[s] = stage_issue[s - 1];
          stage_tile[s] = stage_tile[s - 1];
          stage_index[s] = stage_index[s - 1];
        end
        stage_issue[0] = jacopever_fec_tb.dut.u_scheduler.issuing ? cycle : -1;
        stage_tile[0] = int'(jacopever_fec_tb.dut.u_scheduler.sweep_tile);
        stage_index[0] = int'(jacopever_fec_tb.dut.u_scheduler.issue_index);
        if (jacopever_fec_tb.dut.u_scheduler.issuing && stage_tile[0] == watch_tile && stage_index[0] == watch_index)
          watch_issue = cycle;
      end
    end
    cycle++;
  end

  final begin
    $display("correction latency: %0d merges, longest %0d cycles, from the read at index %0d of the sweep of tile %0d",
             merges, longest, longest_index, longest_tile);
    if (watch_tile >= 0) begin
      if (watch_issue < 0 || watch_seen_entries < 0) begin
        $error("correction latency: index %0d of the sweep of tile %0d merged no delta in bank %0d", watch_index, watch_tile, watch_bank);
      end else begin
        $display("correction latency: index %0d of the sweep of tile %0d, %0d deltas merged within %0d cycles, bank %0d held %0d entries at the first",
                 watch_index, watch_tile, watch_merges, watch_longest, watch_bank, watch_seen_entries);
        if (watch_entries >= 0 && watch_seen_entries != watch_entries)
          $error("correction latency: bank %0d held %0d entries at the watched read's first merge, %0d planned", watch_bank, watch_seen_entries, watch_entries);
        if (watch_longest > BOUND)
          $error("correction latency: %0d cycles for the watched read, bound %0d", watch_longest, BOUND);
      end
    end
  end

endmodule

bind jacopever_fec_tb correction_latency_monitor u_latency_monitor ();

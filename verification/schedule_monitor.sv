`timescale 1ns/1ps

// Issue edges of one sweep for the runs that build a schedule at one edge,
// in core-clock edges from edge 0 of the sweep's tile, the edge that takes
// the first word of the next tile. A signal sampled here was set in the
// cycle that ends at this edge, so an index is given the edge that ends its
// issue cycle. The runs' outcomes are the testbench's; this monitor checks
// that the stimulus built the planned edges, and where a restart was raised.
module schedule_monitor;

  string  test_name;
  int     watch_tile = -1;
  longint cycle = 0;
  longint start_edge = -1;
  longint issue_edge [80];
  int     holds = 0;
  int     holds_before [80];
  longint restart_raised [$];
  int     faults = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (test_name == "restart_issued" || test_name == "restart_late") watch_tile = jacopever_fec_tb.EDGE_TILE;
    if (test_name == "merge_window") watch_tile = jacopever_fec_tb.MERGE_TILE;
    foreach (issue_edge[i]) begin
      issue_edge[i] = -1;
      holds_before[i] = 0;
    end
  end

  // hold cycles are those in which stage R keeps a ready index from issue
  always @(posedge jacopever_fec_tb.core_clk) begin
    if (watch_tile >= 0 && jacopever_fec_tb.dut.core_rst_sync_n === 1'b1) begin
      if (jacopever_fec_tb.dut.u_scheduler.sweep_start && int'(jacopever_fec_tb.dut.u_scheduler.sweep_tile) == watch_tile)
        start_edge = cycle + 1;
      if (jacopever_fec_tb.dut.u_scheduler.issue_valid && int'(jacopever_fec_tb.dut.u_scheduler.sweep_tile) == watch_tile
          && jacopever_fec_tb.dut.u_scheduler.sweep_index < 80) begin
        if (!jacopever_fec_tb.dut.u_scheduler.advance) begin
          holds++;
        end else begin
          issue_edge[jacopever_fec_tb.dut.u_scheduler.sweep_index] = cycle + 1;
          holds_before[jacopever_fec_tb.dut.u_scheduler.sweep_index] = holds;
        end
      end
      if (jacopever_fec_tb.dut.u_scheduler.window_restart) restart_raised.push_back(cycle);
    end
    cycle++;
  end

  function automatic longint edge_of(longint at);
    if (at < 0 || jacopever_fec_tb.first_word_cycle.size() <= watch_tile + 1) return -1000;
    return at - jacopever_fec_tb.first_word_cycle[watch_tile + 1];
  endfunction

  function automatic string issue_text(longint at);
    return at == -1000 ? "not issued" : $sformatf("issued at edge %0d", at);
  endfunction

  function automatic void fault(string text);
    faults++;
    $display("FAIL %0t %s", $time, text);
  endfunction

  // An index at edge 76 is the boundary of the restart rule: index 15 there
  // must not restart, and index 14 there with index 15 after it must restart
  // at edge 76.
  function automatic void check_edges();
    longint index_14;
    longint index_15;
    string raised;
    bit at_76;
    index_14 = edge_of(issue_edge[14]);
    index_15 = edge_of(issue_edge[15]);
    raised = "";
    at_76 = 1'b0;
    foreach (restart_raised[i]) begin
      raised = {raised, $sformatf(" %0d", edge_of(restart_raised[i]))};
      if (edge_of(restart_raised[i]) == 76) at_76 = 1'b1;
    end
    $display("schedule: the sweep of tile %0d starts at edge %0d, index 14 %s, index 15 %s; restarts raised at edge%s",
             watch_tile, edge_of(start_edge), issue_text(index_14), issue_text(index_15), raised == "" ? " none" : raised);
    if (test_name == "restart_issued" && index_15 != 76)
      fault($sformatf("stimulus: index 15 of the sweep of tile %0d %s, edge 76 planned", watch_tile, issue_text(index_15)));
    if (test_name == "restart_late" && index_14 != 76)
      fault($sformatf("stimulus: index 14 of the sweep of tile %0d %s, edge 76 planned", watch_tile, issue_text(index_14)));
    if (test_name == "restart_late" && !at_76)
      fault($sformatf("no restart raised at edge 76 of tile %0d", watch_tile));
  endfunction

  // Index 12 leaves stage R about when index 19 issues, so the holds between
  // the two issues delay the merge of its deltas. The burst is built for more
  // than four of them.
  function automatic void check_merge();
    int between;
    between = holds_before[19] - holds_before[12];
    $display("schedule: the sweep of tile %0d issues index 19 %0d cycles after index 12, with %0d hold cycles between",
             watch_tile, issue_edge[19] - issue_edge[12], between);
    if (issue_edge[12] < 0 || issue_edge[19] < 0 || between <= 4)
      fault($sformatf("stimulus: %0d hold cycles between indices 12 and 19 of the sweep of tile %0d, more than 4 planned",
                      between, watch_tile));
  endfunction

  final begin
    if (test_name == "restart_issued" || test_name == "restart_late") check_edges();
    if (test_name == "merge_window") check_merge();
  end

endmodule

bind jacopever_fec_tb schedule_monitor u_schedule_monitor ();

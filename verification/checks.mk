# the netlist of the last layout stage built, unless one is named
LAYOUT_NETLIST ?= $(firstword $(wildcard build/final/$(DESIGN).v build/route/$(DESIGN).v build/cts/$(DESIGN).v) build/place/$(DESIGN).v)

CELL_VIEWS := build/cells/asap7_L.v build/cells/asap7_SL.v
MACRO_VIEWS := $(sort $(wildcard rtl/macros/*.sv))

.PHONY: scan_shift xcheck coverage latency directed flip_bound

# The kit has functional views of its RVT cells only. The LVT and SLVT cells share their functions,
# so the views are copied under those names for the run.
build/cells/asap7_%.v:
	@mkdir -p build/cells
	set -o pipefail; cat $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.new
	mv $@.new $@

# chains traced in the netlist, then flushed in shift mode
scan_shift: $(CELL_VIEWS)
	@test -f $(LAYOUT_NETLIST) || { echo "error: netlist $(LAYOUT_NETLIST) is missing"; exit 1; }
	@mkdir -p build/scan_shift
	set -o pipefail; python3 scripts/scan_chains.py $(LAYOUT_NETLIST) --include build/scan_shift/chains.svh \
	  --order build/scan_shift/order.txt | tee build/scan_shift/chains.rpt
	printf '%s\n' +incdir+build/scan_shift $(CELL_VIEWS) $(MACRO_VIEWS) $(LAYOUT_NETLIST) \
	  verification/scan_shift_tb.sv > build/scan_shift/files.f
	$(call gate_simulation,build/scan_shift/files.f,scan_shift_tb,build/scan_shift/simulation.log)
	@grep -E '^(pass|scan_)' build/scan_shift/simulation.log
	@grep -qx 'SCAN SHIFT PASS' build/scan_shift/simulation.log || { tail -n 30 build/scan_shift/simulation.log; exit 1; }
	@echo "SCAN SHIFT PASS on $(LAYOUT_NETLIST)"

# control outputs after reset, from unknown registers
xcheck: $(CELL_VIEWS)
	@test -f $(LAYOUT_NETLIST) || { echo "error: netlist $(LAYOUT_NETLIST) is missing"; exit 1; }
	@mkdir -p build/xcheck
	printf '%s\n' $(CELL_VIEWS) $(MACRO_VIEWS) $(LAYOUT_NETLIST) verification/xcheck_tb.sv > build/xcheck/files.f
	$(call gate_simulation,build/xcheck/files.f,xcheck_tb,build/xcheck/simulation.log)
	@grep -qx 'XCHECK PASS' build/xcheck/simulation.log || { tail -n 40 build/xcheck/simulation.log; exit 1; }
	@grep -E '^(read|scan outputs|[0-9]+ core)' build/xcheck/simulation.log
	@echo "XCHECK PASS on $(LAYOUT_NETLIST)"

# line and branch coverage of the RTL over every run of the testbench, judged by sign-off
coverage: $(MACRO_LIBS)
	signoff run signoff/$(DESIGN).toml --only coverage --out build/coverage
	@echo "not reached by any run:"
	@cat build/coverage/coverage/uncovered.txt

# Correction latency of every testbench run, from a monitor bound into the testbench. The bank
# burst run also watches the read whose sixteen deltas meet bank 1 at its drain threshold.
LATENCY_WATCH := +latency_tile=38 +latency_index=15 +latency_bank=1 +latency_entries=12

latency:
	@mkdir -p build/latency
	printf '%s\n' $(MACRO_VIEWS) tb/cells/*.sv $(RTL_FILES) model/jfec_model_pkg.sv tb/jfec_bench_pkg.sv \
	  tb/jacopever_fec_tb.sv verification/latency_monitor.sv > build/latency/files.f
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > build/latency/runs.txt
	@set -e; while read -r run; do \
	  name=$$(echo "$$run" | sed 's/+//g; s/ /,/g'); \
	  case "$$run" in *bank_burst*) watch="$(LATENCY_WATCH)" ;; *) watch="" ;; esac; \
	  $(call bench_simulation,build/latency/files.f,jacopever_fec_tb,$$run $$watch +period_ns=0.833,build/latency/$$name.log); \
	  grep -qx 'BENCH PASS' build/latency/$$name.log || { tail -n 30 build/latency/$$name.log; exit 1; }; \
	  grep '^correction latency' build/latency/$$name.log | sed "s/^/$$name: /"; \
	done < build/latency/runs.txt

# Directed runs of the testbench outside sign-off's bench, which takes twelve runs at most: window
# restarts whose flips could hold the output's reads past the intake's writes (ring_budget,
# ring_budget_word, reenable), the two sides of the edge-76 restart (restart_issued, restart_late) and a
# flip-queue hold behind the deltas of one read (merge_window). Monitors bound in follow the ring and
# the schedule. Each run prints one line with its outcome, the RTL assertions that fired and its
# figures; a run passes with BENCH PASS, no failure line and no assertion.
DIRECTED_RUNS := +test=ring_budget +seed=1|+test=ring_budget_word +seed=1|+test=reenable +seed=8|+test=restart_issued +seed=1|+test=restart_late +seed=1|+test=merge_window +seed=1

directed:
	@mkdir -p build/directed
	printf '%s\n' $(MACRO_VIEWS) tb/cells/*.sv $(RTL_FILES) model/jfec_model_pkg.sv tb/jfec_bench_pkg.sv \
	  tb/jacopever_fec_tb.sv verification/ring_budget_monitor.sv verification/schedule_monitor.sv verification/latency_monitor.sv \
	  > build/directed/files.f
	echo '$(DIRECTED_RUNS)' | tr '|' '\n' > build/directed/runs.txt
	$(call bench_runs,build/directed/files.f,jacopever_fec_tb,build/directed/runs.txt,build/directed)
	@verdict=0; number=0; while read -r run; do \
	  log=build/directed/$$number.log; \
	  fired=$$(grep -o 'jacopever_fec_tb\.dut\.[][A-Za-z0-9_.]*' $$log | sed 's/.*\.//' | sort | uniq -c | awk '{printf "%s%s x%s", (NR > 1 ? ", " : ""), $$2, $$1}'); \
	  failures=$$(grep -c '^FAIL' $$log); \
	  figures=$$(grep -E '^(ring budget|reenable|restart edge|schedule|correction latency): ' $$log | sed -E 's/^[a-z ]+: //' | paste -sd ';' -); \
	  if ! grep -q '^BENCH' $$log; then outcome="FAIL, did not finish"; verdict=1; \
	  elif grep -qx 'BENCH PASS' $$log && [ -z "$$fired" ] && [ "$$failures" = 0 ]; then outcome=PASS; \
	  else outcome=FAIL; verdict=1; fi; \
	  echo "$$run: $$outcome; assertions: $${fired:-none}; failure lines: $$failures; $${figures:-no figures} ($$log)"; \
	  number=$$((number + 1)); \
	done < build/directed/runs.txt; exit $$verdict

# Worst-case write time of a ring flip unit under the ring's arbitration, against every timing of the
# other port users: W writes within 4 W + 3 cycles, which the ring watch's four cycles a write rest on.
flip_bound:
	@mkdir -p build/flip_bound
	g++ -O2 -std=c++17 -Wall -o build/flip_bound/flip_write_bound verification/flip_write_bound.cpp
	build/flip_bound/flip_write_bound > build/flip_bound/bound.log; verdict=$$?; tail -n 2 build/flip_bound/bound.log; exit $$verdict

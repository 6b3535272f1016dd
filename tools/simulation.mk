# gate-level simulation from X, with the cells' functional views and no timing
GATE_SIMULATION_OPTIONS := -nospecify --threads 4 --build-threads 4 --seed 1

# file list, top module, log
define gate_simulation
	$(SIMULATOR) sim -f $(1) --top $(2) $(GATE_SIMULATION_OPTIONS) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
endef

# testbench run on the RTL: file list, top module, plusargs, log
define bench_simulation
	$(SIMULATOR) sim -f $(1) --top $(2) --threads 4 --build-threads 4 --seed 1 $(3) > $(4) 2>&1 || { tail -n 30 $(4); exit 1; }
endef

# testbench runs on the RTL from one build, two at a time: file list, top module, file of runs (plusargs,
# one run a line), folder. The output of run N, from 0, is left in N.log there, and a run that fails
# does not stop make.
define bench_runs
	rm -rf $(4)/batch $(4)/*.log
	$(SIMULATOR) batch --plain -f $(1) --top $(2) --lanes $(3) --out $(4)/batch -j 2 --threads 2 --build-threads 4 --seed 1 > $(4)/batch.txt 2>&1 || true
	for run in $(4)/batch/rows/*; do cat $$run/stdout $$run/stderr > $(4)/$$(basename $$run).log; done
endef

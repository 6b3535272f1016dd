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

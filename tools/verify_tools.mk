# Simulator command lines of the verification targets

SIM_TOOL := poppy

# Four-state reset check on RTL: $(1) sources, $(2) log
define run_reset_check
	@echo "Four-state reset check on $(words $(1)) files"
	$(SIM_TOOL) sim $(1) tests/reset_xcheck_tb.sv --top reset_xcheck_tb --seed 1 --threads 4 > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	tail -n 1 $(2) | grep -qx 'BENCH PASS'
endef

# The kit has behavioural cell models under RVT names only, so the LVT and SLVT cells of the
# netlist take renamed copies of them in the build folder: $(1) netlist and macro models, $(2) log
define run_reset_check_netlist
	@echo "Four-state reset check on the synthesized netlist"
	for flavour in L SL; do \
		sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v > $(VERIFY_DIR)/cells_$$flavour.v; \
	done
	$(SIM_TOOL) sim $(1) $(VERIFY_DIR)/cells_L.v $(VERIFY_DIR)/cells_SL.v tests/reset_xcheck_tb.sv --top reset_xcheck_tb \
		-nospecify --seed 1 --threads 4 > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	tail -n 1 $(2) | grep -qx 'BENCH PASS'
endef

# Bank latency monitor on the whole design: $(1) sources, $(2) plusargs, $(3) log
define run_bank_latency
	TMPDIR=/tmp $(SIM_TOOL) sim $(1) --top bank_latency_tb --seed 1 --threads 4 --build-threads 4 $(2) > $(3) 2>&1
endef

# Top bench on the RTL in four states. A failed assertion ends the run with exit 1, so the caller
# judges the log: $(1) sources, $(2) plusargs, $(3) log
define run_bench_four_state
	$(SIM_TOOL) sim $(1) --top stereo_rerender_tb --seed 1 --threads 4 $(2) > $(3) 2>&1 || echo "The simulator exited with $$?"
endef

# Top bench with the design in two states, once from each start of $(4) (0, 1 or random:SEED):
# $(1) sources, $(2) plusargs, $(3) log prefix
define run_bench_two_state
	for start in $(4); do \
		log=$(3)_$$(echo $$start | tr : _).log; \
		echo "Two-state run from start $$start"; \
		$(SIM_TOOL) sim $(1) --top stereo_rerender_tb --seed 1 --threads 4 --two-state=$$start --two-state-module $(TOP) $(2) \
			> $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep -E '^cycle [0-9]+: end' $$log; \
		tail -n 1 $$log | grep -qx 'BENCH PASS' || exit 1; \
	done
endef

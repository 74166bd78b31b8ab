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

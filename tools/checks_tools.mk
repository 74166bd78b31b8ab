# Command lines of the project's own checks

CHECKS_LAYOUT_TOOL := /usr/local/bin/laypnr
CHECKS_SIMULATOR := poppy
CHECKS_THREADS := 4

# Layout tool script: $(1) script, $(2) log; the caller sets the script's environment in front
define run_check_script
	TMPDIR=/tmp $(CHECKS_LAYOUT_TOOL) -exit -no_init -threads $(CHECKS_THREADS) $(1) > $(2) 2>&1
endef

# Simulation: $(1) sources, $(2) top, $(3) plusargs, $(4) log, $(5) more options
define run_check_simulation
	TMPDIR=/tmp $(CHECKS_SIMULATOR) sim $(5) $(1) --top $(2) --seed 1 --threads $(CHECKS_THREADS) $(3) > $(4) 2>&1
endef

# A gate-level run leaves out the cells' timing paths and checks
CHECKS_NETLIST_OPTIONS := -nospecify

# Command line of the layout tool for the ECO stage

ECO_LAYOUT_TOOL := /usr/local/bin/laypnr

# ECO script on a routed database: $(1) script, $(2) log; the caller sets the script's environment in front
define run_eco_layout
	TMPDIR=/tmp $(ECO_LAYOUT_TOOL) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

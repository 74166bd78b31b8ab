# Command lines of the synthesis, layout, simulation and equivalence tools

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr
EQUIV_TOOL := eqcheck

# Synthesis: $(1) netlist folder, $(2) sources
define run_synthesis
	mkdir -p $(1)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(abspath $(1)) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TMPDIR=/tmp \
	$(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -40 $(1)/synth.log; false)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(1)/synth.log || true
endef

# Layout through the ORFS makefile with the layout tool in OpenROAD's place: $(1) target, $(2) results
# that the ORFS makefile must take as up to date, since it goes by dates and the checkout is new
# (names in the results folder, or absolute paths)
define run_layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
		WORK_HOME=$(abspath $(LAYOUT_DIR)) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
		REPAIR_OPTIONS_TCL=$(abspath tools/repair_options.tcl) \
		SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
		$(foreach result,1_2_yosys.v 1_2_yosys.sdc $(2),-o $(if $(filter /%,$(result)),$(result),$(abspath $(LAYOUT_RESULTS))/$(result))) $(1)
endef

# DEF of each named stage's database
define write_def
	for stage in $(1); do \
		LAYOUT_DB=$(LAYOUT_RESULTS)/$$stage.odb LAYOUT_DEF=$(LAYOUT_RESULTS)/$$stage.def \
		$(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) flow/write_def.tcl > $(LAYOUT_RESULTS)/$$stage.def.log 2>&1 \
		|| { tail -20 $(LAYOUT_RESULTS)/$$stage.def.log; exit 1; }; \
	done
endef

# Equivalence of the placed netlist and the RTL, with scan held off and the scan outputs left out of both.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder.
EQUIV_LIBS = $(foreach flavour,L SL,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_*.lib.gz)) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib) \
	$(foreach name,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# $(1) equivalence folder, $(2) placed database, $(3) sources, $(4) synthesis hints
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	LAYOUT_DB=$(2) NETLIST_OUT=$(abspath $(1))/in/placed.v $(LAYOUT_TOOL) -exit -no_init flow/write_netlist.tcl > $(1)/netlist.log 2>&1 \
		|| { tail -20 $(1)/netlist.log; exit 1; }
	$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(1)/in/findings.txt -o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1 \
		|| { tail -20 $(1)/reference.log; exit 1; }
	cp -r $(4) $(1)/in/hints
	golden_x=free; if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(1)/in/findings.txt; then golden_x=dont_care; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1; status=$$?; \
		grep -h "Verdict" equivalence.log || tail -5 equivalence.log; \
		if [ $$status -ne 0 ]; then echo "Equivalence check failed with exit $$status"; exit 1; fi
endef

# Hand-off views of one corner, in a session of its own: $(1) corner, $(2) Liberty files, $(3) routed database,
# $(4) constraints without driving cells, $(5) views folder, $(6) parasitics
define write_views
	VIEW_CORNER=$(1) VIEW_LIBS="$(2)" LAYOUT_DB=$(3) VIEW_SDC=$(4) VIEWS_DIR=$(5) VIEW_TOP=$(TOP) VIEW_SPEF=$(6) \
	$(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) flow/views.tcl > $(5)/views_$(1).log 2>&1 \
		|| { tail -20 $(5)/views_$(1).log; exit 1; }
	grep -h "^Views:" $(5)/views_$(1).log
endef

# Project checks: scan shift, targets and bus figures

include tools/checks_tools.mk

CHECKS_DIR := $(BUILD)/checks
STITCH_LOG := $(LAYOUT_DIR)/logs/asap7/$(TOP)/base/3_3_place_gp.log
SIGNOFF_REPORT ?= $(SIGNOFF_DIR)/report.json
CHECK_LEFS := $(foreach name,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(name).lef)

# Check the routed design once it exists, else the placed one with estimated parasitics
ifneq ($(wildcard $(LAYOUT_RESULTS)/6_final.odb),)
CHECK_DB := $(LAYOUT_RESULTS)/6_final.odb
CHECK_SPEF := $(LAYOUT_RESULTS)/6_final.spef
else
CHECK_DB := $(LAYOUT_RESULTS)/3_place.odb
CHECK_SPEF :=
endif

# Scan shift through every chain
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_MODELS := $(SCAN_DIR)/models
SCAN_SOURCES = $(SCAN_MODELS)/*.v rtl/models/fakeram7_256x256.sv rtl/models/fakeram_256x128.sv \
	rtl/models/fakeram_256x64.sv
SCAN_CHAINS_ARGUMENT = +chains=$(SCAN_DIR)/chains.txt

.PHONY: scan-models
scan-models:
	@echo "Renaming the kit's cell models to the LVT and SLVT cell names"
	rm -rf $(SCAN_MODELS) && mkdir -p $(SCAN_MODELS)
	for model in $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v); do \
		for flavour in L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
				> $(SCAN_MODELS)/$$(basename $$model | sed "s/_RVT_/_$${flavour}VT_/"); \
		done; \
	done
	test -n "$$(ls $(SCAN_MODELS))"

.PHONY: scan-chains
scan-chains:
	@echo "Tracing the scan chains of $(CHECK_DB)"
	mkdir -p $(SCAN_DIR)
	test -f $(CHECK_DB) && test -f $(STITCH_LOG)
	PROJECT_ROOT=$(CURDIR) LAYOUT_DB=$(CHECK_DB) STITCH_LOG=$(STITCH_LOG) CHAIN_LIST=$(SCAN_DIR)/chains.txt \
	CHAIN_ORDER=$(SCAN_DIR)/chain_order.txt NETLIST_OUT=$(SCAN_DIR)/$(TOP).v \
	$(call run_check_script,scripts/scan_chains.tcl,$(SCAN_DIR)/chains.log) || { tail -20 $(SCAN_DIR)/chains.log; exit 1; }
	grep "^Scan chains" $(SCAN_DIR)/chains.log

.PHONY: check-scan
check-scan: scan-models scan-chains
	@echo "Shifting through every chain of $(SCAN_DIR)/$(TOP).v"
	$(call run_check_simulation,$(SCAN_SOURCES) $(SCAN_DIR)/$(TOP).v tests/scan_shift_tb.sv,scan_shift_tb,$(SCAN_CHAINS_ARGUMENT),$(SCAN_DIR)/shift.log,$(CHECKS_NETLIST_OPTIONS)) \
		|| { tail -30 $(SCAN_DIR)/shift.log; exit 1; }
	grep -E "^(chain|SCAN)" $(SCAN_DIR)/shift.log
	grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/shift.log

# The shift must fail on a netlist with one flop cut out of chain 5
.PHONY: check-scan-bad
check-scan-bad: scan-models scan-chains
	@echo "Shifting through a netlist with chain 5 broken"
	LAYOUT_DB=$(CHECK_DB) CHAIN_ORDER=$(SCAN_DIR)/chain_order.txt NETLIST_OUT=$(SCAN_DIR)/broken.v \
	$(call run_check_script,tests/cases/scan_broken_chain.tcl,$(SCAN_DIR)/broken.log) || { tail -20 $(SCAN_DIR)/broken.log; exit 1; }
	$(call run_check_simulation,$(SCAN_SOURCES) $(SCAN_DIR)/broken.v tests/scan_shift_tb.sv,scan_shift_tb,$(SCAN_CHAINS_ARGUMENT),$(SCAN_DIR)/shift_broken.log,$(CHECKS_NETLIST_OPTIONS)); \
		test $$? -ne 0
	grep -E "FAIL" $(SCAN_DIR)/shift_broken.log
	grep -q "^chain  5: FAIL" $(SCAN_DIR)/shift_broken.log
	@echo "The scan shift rejected the broken chain as it should"

# Bench logs that the target check reads
BENCH_DIR = $(CHECKS_DIR)/bench_$(GRADE)
COST_STORE_SOURCES := rtl/sre_pkg.sv rtl/clock_gate.sv rtl/sram_256x256.sv rtl/cost_station.sv rtl/cost_store.sv \
	rtl/models/fakeram7_256x256.sv tb/models/ICGx1_ASAP7_75t_L.sv tests/cost_store_tb.sv
WORKLOAD_SOURCES = $(RTL) rtl/models/fakeram7_256x256.sv rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv \
	tb/models/ICGx1_ASAP7_75t_L.sv tb/stereo_rerender_tb.sv

WORKLOAD_PLUSARGS = +test=workload +period_ns=$(GRADE_PERIOD)

.PHONY: check-benches
check-benches:
	@echo "Running the cost store bench and the workload run"
	mkdir -p $(BENCH_DIR)
	-$(call run_check_simulation,$(COST_STORE_SOURCES),cost_store_tb,+period_ns=$(GRADE_PERIOD),$(BENCH_DIR)/cost_store.log,)
	-$(call run_check_simulation,$(WORKLOAD_SOURCES),stereo_rerender_tb,$(WORKLOAD_PLUSARGS),$(BENCH_DIR)/workload.log,)
	grep -h "BENCH" $(BENCH_DIR)/cost_store.log $(BENCH_DIR)/workload.log

# Targets that sign-off does not judge
TARGETS_DIR = $(CHECKS_DIR)/targets_$(GRADE)
# Standard cell power at each grade (Specification, 1.25 GHz grade)
CELL_POWER_MAX_MW_1250 := 28.0
CELL_POWER_MAX_MW_1100 := 24.6
TARGETS_ARGUMENTS = --synth-netlist $(NETLIST) $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --cell-power-max-mw $(CELL_POWER_MAX_MW_$(GRADE))

.PHONY: target-figures
target-figures:
	@echo "Measuring $(CHECK_DB)"
	mkdir -p $(TARGETS_DIR)
	test -f $(CHECK_DB)
	PROJECT_ROOT=$(CURDIR) LAYOUT_DB=$(CHECK_DB) LAYOUT_SPEF=$(CHECK_SPEF) TIMING_SDC=$(CURDIR)/$(GRADE_SDC) FIGURES_OUT=$(TARGETS_DIR)/figures.txt \
	$(call run_check_script,scripts/target_figures.tcl,$(TARGETS_DIR)/figures.log) || { tail -20 $(TARGETS_DIR)/figures.log; exit 1; }
	grep -E "^(Timing|Figures)" $(TARGETS_DIR)/figures.log

.PHONY: check-targets
check-targets: check-benches target-figures
	python3 scripts/check_targets.py --figures $(TARGETS_DIR)/figures.txt $(TARGETS_ARGUMENTS) \
		--cost-store-log $(BENCH_DIR)/cost_store.log --workload-log $(BENCH_DIR)/workload.log \
		--signoff-report $(SIGNOFF_REPORT)

# The target check must report a slow bank, a wrong latency, a high IR drop and high cell power as misses
.PHONY: check-targets-bad
check-targets-bad: target-figures
	@echo "Running the target check on bench logs and a sign-off report that miss their targets"
	python3 scripts/check_targets.py --figures $(TARGETS_DIR)/figures.txt $(TARGETS_ARGUMENTS) \
		--cost-store-log tests/cases/targets/cost_store_slow_bank.log --workload-log tests/cases/targets/workload_late.log \
		--signoff-report tests/cases/targets/report_high_drop.json > $(TARGETS_DIR)/bad.log 2>&1; test $$? -eq 1
	grep -E "^(cost store|end-to-end|static IR|standard cell)" $(TARGETS_DIR)/bad.log
	grep -q "^cost store read latency .* MISS$$" $(TARGETS_DIR)/bad.log
	grep -q "^end-to-end latency .* MISS$$" $(TARGETS_DIR)/bad.log
	grep -q "^static IR drop, block share .* MISS$$" $(TARGETS_DIR)/bad.log
	grep -q "^standard cell power .* MISS$$" $(TARGETS_DIR)/bad.log
	@echo "The target check reported the four misses as it should"

# Bus figures for the bus plan: every register bus with the modules that drive it, setup at SS and hold at FF
BUS_DIR = $(CHECKS_DIR)/buses_$(GRADE)
BUS_FIGURES_FILES := --setup $(BUS_DIR)/slow.jsonl --hold $(BUS_DIR)/fast.jsonl

# One corner a session: $(1) slow or fast
define bus_corner
	PROJECT_ROOT=$(CURDIR) LAYOUT_DB=$(CHECK_DB) LAYOUT_SPEF=$(CHECK_SPEF) TIMING_CORNER=$(1) TIMING_SDC=$(CURDIR)/$(GRADE_SDC) BUS_FIGURES=$(BUS_DIR)/$(1).jsonl \
	$(call run_check_script,scripts/bus_slack.tcl,$(BUS_DIR)/$(1).log) || { grep "ERROR" $(BUS_DIR)/$(1).log; tail -5 $(BUS_DIR)/$(1).log; exit 1; }
	grep "^Bus figures" $(BUS_DIR)/$(1).log
endef

.PHONY: bus-figures
bus-figures:
	@echo "Measuring the buses of $(CHECK_DB)"
	mkdir -p $(BUS_DIR)
	test -f $(CHECK_DB)
	$(call bus_corner,slow)
	$(call bus_corner,fast)
	python3 scripts/bus_tables.py $(BUS_FIGURES_FILES) --summary $(BUS_DIR)/buses.txt

# Tables of doc/bus_plan.rst from the figures at each grade, naming the layout by the hash of its DEF
BUS_DEF = $(CHECK_DB:.odb=.def)
BUS_TABLES_1100 := doc/bus_tables.rst
BUS_TABLES_1250 := doc/bus_tables_1250.rst

.PHONY: bus-tables
bus-tables: bus-figures
	python3 scripts/bus_tables.py $(BUS_FIGURES_FILES) --summary $(BUS_DIR)/buses.txt --rst $(BUS_TABLES_$(GRADE)) \
		--def $(BUS_DEF) --signoff-report $(SIGNOFF_REPORT)

# The bus figures must refuse a netlist that has no placement
.PHONY: bus-figures-bad
bus-figures-bad:
	@echo "Measuring the buses of the unplaced netlist"
	mkdir -p $(BUS_DIR)
	test -f $(LAYOUT_RESULTS)/1_synth.odb
	PROJECT_ROOT=$(CURDIR) LAYOUT_DB=$(LAYOUT_RESULTS)/1_synth.odb TIMING_SDC=$(CURDIR)/$(GRADE_SDC) BUS_FIGURES=$(BUS_DIR)/unplaced.jsonl \
	$(call run_check_script,scripts/bus_slack.tcl,$(BUS_DIR)/unplaced.log); test $$? -ne 0
	grep -m 3 "is not placed" $(BUS_DIR)/unplaced.log
	@echo "The bus figures refused the unplaced netlist as they should"

# The bus figures must fail, naming the segment, on a pin that the layout lacks and on a segment without a path
.PHONY: bus-segment-bad
bus-segment-bad:
	@echo "Timing a segment list with a missing pin and a segment without a path on $(CHECK_DB)"
	mkdir -p $(BUS_DIR)
	test -f $(CHECK_DB)
	PROJECT_ROOT=$(CURDIR) LAYOUT_DB=$(CHECK_DB) LAYOUT_SPEF=$(CHECK_SPEF) TIMING_SDC=$(CURDIR)/$(GRADE_SDC) BUS_SEGMENTS=tests/cases/buses/missing_segment.txt \
	BUS_FIGURES=$(BUS_DIR)/missing_segment.jsonl \
	$(call run_check_script,scripts/bus_slack.tcl,$(BUS_DIR)/missing_segment.log); test $$? -ne 0
	grep "^Bus figures: ERROR" $(BUS_DIR)/missing_segment.log
	grep -q "^Bus figures: ERROR segment ghost_register names u_output.ghost_count.0.\$$_DFF_P_/D, which the layout lacks" \
		$(BUS_DIR)/missing_segment.log
	grep -q "^Bus figures: ERROR segment plane_to_video_valid finds 0 paths to its 1 endpoints" $(BUS_DIR)/missing_segment.log
	@echo "The bus figures failed on both segments by name as they should"

# The bus tables must refuse a group over 150 um that no table takes
.PHONY: bus-groups-bad
bus-groups-bad: bus-figures
	@echo "Placing the bus figures with a stray group added"
	cat $(BUS_DIR)/slow.jsonl tests/cases/buses/stray_group.jsonl > $(BUS_DIR)/stray_slow.jsonl
	cat $(BUS_DIR)/fast.jsonl tests/cases/buses/stray_group.jsonl > $(BUS_DIR)/stray_fast.jsonl
	python3 scripts/bus_tables.py --setup $(BUS_DIR)/stray_slow.jsonl --hold $(BUS_DIR)/stray_fast.jsonl \
		--summary $(BUS_DIR)/stray.txt > $(BUS_DIR)/stray.log 2>&1; test $$? -eq 1
	grep "UNPLACED" $(BUS_DIR)/stray.log
	grep -q "^Bus tables: UNPLACED u_check -> u_input.stray_data" $(BUS_DIR)/stray.log
	@echo "The bus tables refused the stray group as they should"

.PHONY: checks
checks: check-scan check-scan-bad check-targets-bad bus-figures bus-figures-bad bus-segment-bad bus-groups-bad check-targets

# Cell count by unit and kind after synthesis, and what the layout added by cause
SIZE_DIR := $(CHECKS_DIR)/size
SIZE_LOGS := $(LAYOUT_DIR)/logs/asap7/$(TOP)/base
SIZE_STAGES := $(LAYOUT_RESULTS)
SIZE_ARGUMENTS = --netlist $(NETLIST) $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --stages $(SIZE_STAGES)

.PHONY: size-breakdown
size-breakdown:
	@echo "Counting the cells of $(NETLIST) and $(FINAL_DEF)"
	mkdir -p $(SIZE_DIR)
	test -f $(NETLIST) && test -f $(FINAL_DEF)
	python3 scripts/size_breakdown.py $(SIZE_ARGUMENTS) --def $(FINAL_DEF) --logs $(SIZE_LOGS) \
		--out $(SIZE_DIR)/size_breakdown.txt

# The breakdown must refuse a DEF cut inside its components and a cell that no row takes
.PHONY: size-breakdown-bad
size-breakdown-bad:
	@echo "Counting the cells of a cut DEF and of one with a stray cell name"
	mkdir -p $(SIZE_DIR)
	test -f $(NETLIST) && test -f $(FINAL_DEF)
	head -n 200000 $(FINAL_DEF) > $(SIZE_DIR)/cut.def
	python3 scripts/size_breakdown.py $(SIZE_ARGUMENTS) --def $(SIZE_DIR)/cut.def > $(SIZE_DIR)/cut.log 2>&1; test $$? -eq 1
	sed -e '0,/^    - hold[0-9]* /s//    - spare_cell /' -e '/^END COMPONENTS/q' $(FINAL_DEF) > $(SIZE_DIR)/stray.def
	python3 scripts/size_breakdown.py $(SIZE_ARGUMENTS) --def $(SIZE_DIR)/stray.def > $(SIZE_DIR)/stray.log 2>&1; test $$? -eq 1
	grep -h "FAIL" $(SIZE_DIR)/cut.log $(SIZE_DIR)/stray.log
	grep -q "components and [0-9]* were read, without END COMPONENTS" $(SIZE_DIR)/cut.log
	grep -q "1 of the DEF.s cells fit no row, such as spare_cell" $(SIZE_DIR)/stray.log
	rm -f $(SIZE_DIR)/cut.def $(SIZE_DIR)/stray.def
	@echo "The size breakdown refused the cut DEF and the stray cell as it should"

# Threshold flavours of the standard cells after synthesis and after each layout stage
VT_STAGES := 2_floorplan 3_3_place_gp 3_4_place_resized 3_place 4_cts 5_1_grt 6_final

.PHONY: vt-share
vt-share:
	python3 scripts/vt_share.py synthesis=$(NETLIST) $(foreach stage,$(VT_STAGES),$(stage)=$(LAYOUT_RESULTS)/$(stage).def)

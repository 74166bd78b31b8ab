# Build of the stereo baseline re-rendering engine

TOP := stereo_rerender
# Thread count, pinned so that a layout repeats exactly; release 1.5 was laid out with 4
THREADS := 4
BUILD := build
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# The layout closes at the 1.25 GHz grade. Both grades are signed off on its netlist, DEF and GDS, each with its own
# functional constraints and configuration; GRADE picks one for the views and the grade's checks.
FUNC_SDC := constraints/func_1250.sdc
GRADES := 1250 1100
GRADE ?= 1250
GRADE_SDC_1250 := constraints/func_1250.sdc
GRADE_SDC_1100 := constraints/func.sdc
GRADE_CONFIG_1250 := signoff/$(TOP)_1250.toml
GRADE_CONFIG_1100 := signoff/$(TOP).toml
GRADE_PERIOD_1250 := 0.8
GRADE_PERIOD_1100 := 0.909
GRADE_SDC = $(GRADE_SDC_$(GRADE))
GRADE_CONFIG = $(GRADE_CONFIG_$(GRADE))
GRADE_PERIOD = $(GRADE_PERIOD_$(GRADE))
SIGNOFF_DIR = $(BUILD)/signoff_$(GRADE)
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export TMPDIR := /tmp
comma := ,

.PHONY: all
all: place

include tools/tools.mk

# Stamps: each holds the hashes of a stage's inputs and changes only when their content does,
# so a fresh checkout rebuilds nothing that its files did not change
define stamp
	@mkdir -p $(dir $@)
	@(sha256sum $(1); echo "$(2)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
SYNTH_DIR := $(BUILD)/flow/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/synth.inputs: FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(RTL))

$(NETLIST): $(SYNTH_DIR)/synth.inputs
	@echo "Synthesizing $(words $(RTL)) files"
	$(call run_synthesis,$(SYNTH_DIR),$(RTL))

.PHONY: synth
synth: $(NETLIST)

# Floorplan and placement
LAYOUT_DIR := $(BUILD)/flow/layout
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/asap7/$(TOP)/base
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports/asap7/$(TOP)/base
PIN_CONTRACT := flow/pin_contract.def
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.tcl flow/io_place.tcl flow/pin_contract.tcl $(PIN_CONTRACT) \
	flow/scan_swap.tcl flow/macro_place.tcl flow/stage_regions.tcl flow/plane_buffers.tcl flow/pdn.tcl flow/pdn_checks.tcl \
	$(FUNC_SDC) tools/tools.mk
PLACE_INPUTS := tools/repair_options.tcl flow/global_place_post.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/port_buffers.tcl \
	flow/place_repair.tcl flow/place_checks.tcl

$(LAYOUT_DIR)/floorplan.inputs: FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),)

$(LAYOUT_DIR)/place.inputs: FORCE
	$(call stamp,$(PLACE_INPUTS),)

$(LAYOUT_RESULTS)/2_floorplan.odb: $(NETLIST) $(LAYOUT_DIR)/floorplan.inputs
	rm -rf $(LAYOUT_DIR)/results $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/objects
	mkdir -p $(LAYOUT_RESULTS)
	cp $(NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(call run_layout,floorplan)
	$(call write_def,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan)

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_DIR)/place.inputs
	rm -f $(LAYOUT_RESULTS)/3_*
	$(call run_layout,place,2_floorplan.odb 2_floorplan.sdc)
	$(call write_def,3_3_place_gp 3_4_place_resized 3_place)

.PHONY: floorplan place
floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
place: $(LAYOUT_RESULTS)/3_place.odb

# Pin contract with the chip top: the outline and pins of release 1.1's routed layout, which the floorplan takes
PIN_CONTRACT_DIR := $(BUILD)/flow/pin_contract

.PHONY: pin-contract
pin-contract:
	@test -n "$(PIN_CONTRACT_SOURCE)" || { echo "Name the routed DEF of the contract as PIN_CONTRACT_SOURCE"; exit 1; }
	python3 scripts/pin_contract.py $(PIN_CONTRACT_SOURCE) $(PIN_CONTRACT)

# Release 1.1's routed layout, rebuilt from its commit, is the start of sign-off's frozen table and the source of
# the pin contract
RELEASE11_COMMIT := 68fec21
RELEASE11_DIR := $(BUILD)/release11
RELEASE11_DEF := $(RELEASE11_DIR)/build/flow/layout/results/asap7/$(TOP)/base/6_final.def
RELEASE11_DEF_SHA256 := 9e70172a178d25d3

$(RELEASE11_DEF):
	@echo "Rebuilding release 1.1 (commit $(RELEASE11_COMMIT)) in $(RELEASE11_DIR)"
	rm -rf $(RELEASE11_DIR) && mkdir -p $(RELEASE11_DIR)
	git archive $(RELEASE11_COMMIT) | tar -x -C $(RELEASE11_DIR)
	$(MAKE) --no-print-directory -C $(RELEASE11_DIR) gds THREADS=$(THREADS) > $(RELEASE11_DIR).log 2>&1 \
		|| { tail -30 $(RELEASE11_DIR).log; exit 1; }
	sha256sum $@ | grep -q "^$(RELEASE11_DEF_SHA256)" || { echo "FAIL: release 1.1's DEF differs from run 22's"; sha256sum $@; exit 1; }

.PHONY: release11-layout
release11-layout: $(RELEASE11_DEF)

# The committed contract must be what the generator writes from release 1.1's rebuilt DEF
.PHONY: pin-contract-check
pin-contract-check: $(RELEASE11_DEF)
	mkdir -p $(PIN_CONTRACT_DIR)
	python3 scripts/pin_contract.py $(RELEASE11_DEF) $(PIN_CONTRACT_DIR)/written.def
	cmp $(PIN_CONTRACT_DIR)/written.def $(PIN_CONTRACT) && echo "The pin contract is release 1.1's"

# The contract check must fail on a contract with one pin moved
.PHONY: pin-contract-check-bad
pin-contract-check-bad: $(RELEASE11_DEF)
	mkdir -p $(PIN_CONTRACT_DIR)
	python3 scripts/pin_contract.py $(RELEASE11_DEF) $(PIN_CONTRACT_DIR)/written.def
	sed '/^    - vin_valid /,/;$$/s/FIXED ( 0 /FIXED ( 0 4/' $(PIN_CONTRACT) > $(PIN_CONTRACT_DIR)/moved.def
	! cmp -s $(PIN_CONTRACT) $(PIN_CONTRACT_DIR)/moved.def
	! cmp $(PIN_CONTRACT_DIR)/written.def $(PIN_CONTRACT_DIR)/moved.def
	@echo "The contract check failed on a moved pin as it should"

# The pin placement must refuse a contract without vin_valid and one with a port that the netlist lacks
.PHONY: pin-contract-bad
pin-contract-bad: $(LAYOUT_RESULTS)/2_floorplan.odb
	@echo "Placing the pins from contracts that miss a port or name one too many"
	mkdir -p $(PIN_CONTRACT_DIR)
	sed '/^    - vin_valid /,/;$$/d' $(PIN_CONTRACT) \
		| awk '/^PINS /{$$2 = $$2 - 1} {print}' > $(PIN_CONTRACT_DIR)/missing.def
	awk '/^PINS /{$$2 = $$2 + 1} {print} /^PINS /{print "    - vin_spare + NET vin_spare + DIRECTION INPUT + USE SIGNAL"; \
		print "      + PORT"; print "        + LAYER M4 ( -96 -12 ) ( 96 12 )"; print "        + FIXED ( 0 1212 ) N ;"}' \
		$(PIN_CONTRACT) > $(PIN_CONTRACT_DIR)/extra.def
	for contract in missing extra; do \
		PROJECT_ROOT=$(CURDIR) LAYOUT_DB=$(LAYOUT_RESULTS)/2_floorplan.odb PIN_CONTRACT=$(PIN_CONTRACT_DIR)/$$contract.def \
		$(call run_check_script,scripts/check_pin_contract.tcl,$(PIN_CONTRACT_DIR)/$$contract.log); test $$? -ne 0 || exit 1; \
	done
	grep -h "io_place:" $(PIN_CONTRACT_DIR)/missing.log $(PIN_CONTRACT_DIR)/extra.log
	grep -q "1 ports of the netlist are not in the pin contract: vin_valid" $(PIN_CONTRACT_DIR)/missing.log
	grep -q "the pin contract names 1 ports that the netlist lacks: vin_spare" $(PIN_CONTRACT_DIR)/extra.log
	@echo "The pin placement refused both contracts as it should"

# Clock tree, global and detailed routing
CTS_INPUTS := flow/clock_tree_prep.tcl flow/clock_tree_repair.tcl flow/plane_bus_budget.tcl
GRT_INPUTS := flow/global_route_prep.tcl tools/plane_bus_routing.tcl
ROUTE_INPUTS := flow/detail_route_prep.tcl flow/route_eco.tcl flow/extract.tcl tools/plane_bus_routing.tcl

$(LAYOUT_DIR)/cts.inputs: FORCE
	$(call stamp,$(CTS_INPUTS),)

$(LAYOUT_DIR)/grt.inputs: FORCE
	$(call stamp,$(GRT_INPUTS),)

$(LAYOUT_DIR)/route.inputs: FORCE
	$(call stamp,$(ROUTE_INPUTS),)

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_DIR)/cts.inputs
	rm -f $(LAYOUT_RESULTS)/4_* $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*
	$(call run_layout,cts,3_place.odb 3_place.sdc)
	$(call write_def,4_cts)

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_DIR)/grt.inputs
	rm -f $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*
	$(call run_layout,grt,4_cts.odb 4_cts.sdc)
	$(call write_def,5_1_grt)

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_DIR)/route.inputs
	rm -f $(LAYOUT_RESULTS)/5_2_* $(LAYOUT_RESULTS)/5_3_* $(LAYOUT_RESULTS)/5_route* $(LAYOUT_RESULTS)/6_*
	$(call run_layout,route,4_cts.odb 5_1_grt.odb 5_1_grt.sdc)
	$(call write_def,5_route)

.PHONY: cts grt route
cts: $(LAYOUT_RESULTS)/4_cts.odb
grt: $(LAYOUT_RESULTS)/5_1_grt.odb
route: $(LAYOUT_RESULTS)/5_route.odb

# Final database, DEF, netlist and parasitics, then the GDS merge
FINAL_INPUTS := flow/final_checks.tcl flow/extract.tcl
LAYOUT_LOGS := $(abspath $(LAYOUT_DIR))/logs/asap7/$(TOP)/base
FINAL_DEF := $(LAYOUT_RESULTS)/6_final.def
FINAL_GDS := $(LAYOUT_RESULTS)/6_final.gds

$(LAYOUT_DIR)/final.inputs: FORCE
	$(call stamp,$(FINAL_INPUTS),)

$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_DIR)/final.inputs
	rm -f $(LAYOUT_RESULTS)/6_* $(LAYOUT_LOGS)/6_*
	$(call run_layout,$(LAYOUT_LOGS)/6_report.log,5_route.odb 5_route.sdc)
	@grep -h "^Plane bus:" $(LAYOUT_LOGS)/6_report.log

$(FINAL_GDS): $(LAYOUT_RESULTS)/6_final.odb
	rm -f $(LAYOUT_RESULTS)/6_1_merged.gds $(FINAL_GDS)
	$(call run_layout,gds,5_route.odb 5_route.sdc 6_final.odb 6_final.def 6_final.v 6_final.sdc $(LAYOUT_LOGS)/6_report.log)

.PHONY: final gds
final: $(LAYOUT_RESULTS)/6_final.odb
gds: $(FINAL_GDS)

# Hand-off views: abstract, timing models by corner and mode, parasitics, netlist, constraints, GDS and pin order
VIEWS_DIR = $(BUILD)/flow/views_$(GRADE)
VIEW_LIBS_slow := $(filter-out %FAKE.lib,$(foreach flavour,L SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)VT_SS_nldm_*.lib*))) \
	$(foreach name,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
VIEW_LIBS_fast := $(filter-out %FAKE.lib,$(foreach flavour,L SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)VT_FF_nldm_*.lib*))) \
	$(foreach name,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
VIEW_LIBS_typical := $(filter-out %FAKE.lib,$(foreach flavour,L SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)VT_TT_nldm_*.lib*))) \
	$(foreach name,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
# The layout that the views come from
VIEWS_LAYOUT := $(LAYOUT_RESULTS)
VIEWS_SPEF := $(VIEWS_LAYOUT)/6_final.spef

# The stamp names the models as well, so that views written before a model was added are written again
VIEW_MODELS := slow typical fast scan_shift_slow scan_shift_typical scan_shift_fast

$(VIEWS_DIR)/views.inputs: FORCE
	$(call stamp,flow/views.tcl flow/pin_order.py $(GRADE_SDC) constraints/scan_shift.sdc,$(VIEW_MODELS))

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_LAYOUT)/6_final.gds $(VIEWS_DIR)/views.inputs
	@echo "Writing the hand-off views into $(VIEWS_DIR)"
	rm -f $(VIEWS_DIR)/$(TOP)*
	grep -v "set_driving_cell" $(GRADE_SDC) > $(VIEWS_DIR)/views.sdc
	grep -v "set_driving_cell" constraints/scan_shift.sdc > $(VIEWS_DIR)/views_scan_shift.sdc
	cp $(VIEWS_SPEF) $(VIEWS_DIR)/$(TOP).spef
	$(call write_views,slow,$(VIEW_LIBS_slow),$(VIEWS_LAYOUT)/6_final.odb,$(abspath $(VIEWS_DIR))/views.sdc,$(VIEWS_DIR),$(abspath $(VIEWS_DIR))/$(TOP).spef)
	$(call write_views,typical,$(VIEW_LIBS_typical),$(VIEWS_LAYOUT)/6_final.odb,$(abspath $(VIEWS_DIR))/views.sdc,$(VIEWS_DIR),$(abspath $(VIEWS_DIR))/$(TOP).spef)
	$(call write_views,fast,$(VIEW_LIBS_fast),$(VIEWS_LAYOUT)/6_final.odb,$(abspath $(VIEWS_DIR))/views.sdc,$(VIEWS_DIR),$(abspath $(VIEWS_DIR))/$(TOP).spef)
	$(call write_views,scan_shift_slow,$(VIEW_LIBS_slow),$(VIEWS_LAYOUT)/6_final.odb,$(abspath $(VIEWS_DIR))/views_scan_shift.sdc,$(VIEWS_DIR),$(abspath $(VIEWS_DIR))/$(TOP).spef)
	$(call write_views,scan_shift_typical,$(VIEW_LIBS_typical),$(VIEWS_LAYOUT)/6_final.odb,$(abspath $(VIEWS_DIR))/views_scan_shift.sdc,$(VIEWS_DIR),$(abspath $(VIEWS_DIR))/$(TOP).spef)
	$(call write_views,scan_shift_fast,$(VIEW_LIBS_fast),$(VIEWS_LAYOUT)/6_final.odb,$(abspath $(VIEWS_DIR))/views_scan_shift.sdc,$(VIEWS_DIR),$(abspath $(VIEWS_DIR))/$(TOP).spef)
	cp $(VIEWS_LAYOUT)/6_final.gds $(VIEWS_DIR)/$(TOP).gds
	python3 flow/pin_order.py $(VIEWS_LAYOUT)/6_final.def $(VIEWS_DIR)/$(TOP)_pins.txt

# Hand-off constraints, one file for each model (mode and corner), that a top reads without the sign-off
# command's files. The port budgets count from the clock arrival at a register inside the block, so each file
# carries that arrival from the grade's sign-off run, and the views of a grade can only be written after it.
VIEWS_CHECK_DIR = $(BUILD)/views_check_$(GRADE)
VIEWS_CHECK_RUN = $(SIGNOFF_DIR)
VIEWS_CHECK_REFERENCES = $(foreach session,func/SS func/TT func/FF scan_shift/SS scan_shift/TT scan_shift/FF,$(VIEWS_CHECK_DIR)/reference/$(session).log)
HANDOFF_SESSIONS := func:slow:SS func:typical:TT func:fast:FF scan_shift:slow:SS scan_shift:typical:TT scan_shift:fast:FF
HANDOFF_SDCS = $(foreach session,$(HANDOFF_SESSIONS),$(VIEWS_DIR)/$(TOP)_$(word 1,$(subst :, ,$(session)))_$(word 2,$(subst :, ,$(session))).sdc)

$(HANDOFF_SDCS) &: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_CHECK_REFERENCES) $(GRADE_SDC) constraints/scan_shift.sdc scripts/handoff_sdc.tcl
	@echo "Writing the hand-off constraints into $(VIEWS_DIR) from $(VIEWS_CHECK_RUN)"
	rm -f $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_scan_shift.sdc
	for session in $(HANDOFF_SESSIONS); do \
		set -- $$(echo $$session | tr : ' '); \
		if [ $$1 = func ]; then sdc=$(GRADE_SDC); else sdc=constraints/scan_shift.sdc; fi; \
		tclsh scripts/handoff_sdc.tcl $$sdc $$1 $$3 $(VIEWS_CHECK_DIR)/reference/$$1/$$3.log $(VIEWS_CHECK_RUN) \
			$(VIEWS_DIR)/$(TOP)_$$1_$$2.sdc || exit 1; \
	done

# Without a sign-off run there are no arrivals to write
$(BUILD)/signoff_%/report.json:
	@echo "No sign-off run in $(dir $@): the hand-off constraints and the read-back take the clock arrivals from it"
	@false

.PHONY: views
views: $(VIEWS_DIR)/$(TOP).lef $(HANDOFF_SDCS)

# Read-back of the views at a top level, one model and its hand-off constraints a session, against the grade's
# last full sign-off run
VIEWS_CHECK_TOLERANCE_PS := 5
VIEWS_CHECK_ARGUMENTS = --views $(VIEWS_DIR) --signoff $(VIEWS_CHECK_RUN) --reference-dir $(VIEWS_CHECK_DIR)/reference \
	--signed-sdc func=$(notdir $(GRADE_SDC)) \
	--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --tolerance-ps $(VIEWS_CHECK_TOLERANCE_PS) \
	--driver SS=$(filter %INVBUF_LVT_SS_nldm_220122.lib.gz,$(VIEW_LIBS_slow)) \
	--driver TT=$(filter %INVBUF_LVT_TT_nldm_220122.lib.gz,$(VIEW_LIBS_typical)) \
	--driver FF=$(filter %INVBUF_LVT_FF_nldm_220122.lib.gz,$(VIEW_LIBS_fast))

# The run's budgets count from the early and late clock arrival at one register, which its reports do not give
$(VIEWS_CHECK_DIR)/reference/%.log: $(VIEWS_CHECK_RUN)/report.json scripts/signoff_reference.tcl scripts/signoff_session.tcl
	@echo "Measuring the reference clock arrival of $(VIEWS_CHECK_RUN) in $(subst /, at ,$*)"
	mkdir -p $(dir $@)
	SIGNOFF_RUN=$(VIEWS_CHECK_RUN) SIGNOFF_MODE=$(patsubst %/,%,$(dir $*)) SIGNOFF_CORNER=$(notdir $*) \
		openroad -no_init -no_splash -threads 4 -exit scripts/signoff_reference.tcl \
		> $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	grep "^Reference" $@

.PHONY: views-check
views-check: $(VIEWS_CHECK_REFERENCES)
	python3 scripts/views_check.py $(VIEWS_CHECK_ARGUMENTS) --work $(VIEWS_CHECK_DIR)

# The read-back must fail on hand-off constraints with the output budget of the video outputs and scan outputs
# 20 ps too small in the slow func file
.PHONY: views-check-sdc-bad
views-check-sdc-bad: $(VIEWS_CHECK_REFERENCES)
	@echo "Reading back the slow model with one output budget moved by 20 ps"
	mkdir -p $(VIEWS_CHECK_BAD)
	awk '/^set_output_delay .* -max .*vout_valid/ {$$5 = sprintf("%.3f", $$5 - 20)} {print}' \
		$(VIEWS_DIR)/$(TOP)_func_slow.sdc > $(VIEWS_CHECK_BAD)/$(TOP)_func_slow.sdc
	! cmp -s $(VIEWS_DIR)/$(TOP)_func_slow.sdc $(VIEWS_CHECK_BAD)/$(TOP)_func_slow.sdc
	python3 scripts/views_check.py $(VIEWS_CHECK_ARGUMENTS) --work $(VIEWS_CHECK_BAD) \
		--sdc slow=$(VIEWS_CHECK_BAD)/$(TOP)_func_slow.sdc > $(VIEWS_CHECK_BAD)/sdc_check.log; test $$? -eq 1
	grep -E "^vout_data +setup +func +SS .* DIFF$$" $(VIEWS_CHECK_BAD)/sdc_check.log
	grep -E "^scan_out +setup +func +SS .* DIFF$$" $(VIEWS_CHECK_BAD)/sdc_check.log
	grep -E "VIEWS CHECK FAIL" $(VIEWS_CHECK_BAD)/sdc_check.log
	@echo "The read-back rejected the edited constraints as it should"

# The read-back must fail on models with arcs 20 ps too fast: plane bus bit 5 in the slow and typical models,
# and every scan output in the slow and typical scan shift models
VIEWS_CHECK_BAD = $(VIEWS_CHECK_DIR)/bad

.PHONY: views-check-bad
views-check-bad: $(VIEWS_CHECK_REFERENCES)
	@echo "Reading back slow, typical and scan shift models with arcs edited"
	mkdir -p $(VIEWS_CHECK_BAD)
	python3 scripts/shift_liberty_arc.py $(VIEWS_DIR)/$(TOP)_slow.lib 'gfx_plane_out[5]' -20 $(VIEWS_CHECK_BAD)/$(TOP)_slow.lib
	python3 scripts/shift_liberty_arc.py $(VIEWS_DIR)/$(TOP)_typical.lib 'gfx_plane_out[5]' -20 $(VIEWS_CHECK_BAD)/$(TOP)_typical.lib
	for model in scan_shift_slow scan_shift_typical; do \
		cp $(VIEWS_DIR)/$(TOP)_$$model.lib $(VIEWS_CHECK_BAD)/$(TOP)_$$model.lib; \
		for bit in $$(seq 0 15); do \
			python3 scripts/shift_liberty_arc.py $(VIEWS_CHECK_BAD)/$(TOP)_$$model.lib "scan_out[$$bit]" -20 \
				$(VIEWS_CHECK_BAD)/$(TOP)_$$model.lib || exit 1; \
		done; \
	done
	python3 scripts/views_check.py $(VIEWS_CHECK_ARGUMENTS) --work $(VIEWS_CHECK_BAD) \
		$(foreach model,slow typical scan_shift_slow scan_shift_typical,--liberty $(model)=$(VIEWS_CHECK_BAD)/$(TOP)_$(model).lib) \
		> $(VIEWS_CHECK_BAD)/check.log; test $$? -eq 1
	grep -E "^gfx_plane +hold +func +SS .* DIFF$$" $(VIEWS_CHECK_BAD)/check.log
	grep -E "^gfx_plane +hold +func +TT .* DIFF$$" $(VIEWS_CHECK_BAD)/check.log
	grep -E "^scan_out +hold +scan_shift +SS .* DIFF$$" $(VIEWS_CHECK_BAD)/check.log
	grep -E "^scan_out +hold +scan_shift +TT .* DIFF$$" $(VIEWS_CHECK_BAD)/check.log
	@echo "The read-back rejected all four edited models as it should"

# Wire behind each input pin of the sign-off run's layout, beside the read-back's difference from sign-off
.PHONY: views-ports
views-ports:
	python3 scripts/port_wires.py --signoff $(VIEWS_CHECK_RUN) --work $(VIEWS_CHECK_DIR)

# Clock arrival at the registers and macros of the sign-off run at each corner, in the models' terms
.PHONY: views-clock-sinks
views-clock-sinks:
	mkdir -p $(VIEWS_CHECK_DIR)
	for corner in SS TT FF; do \
		SIGNOFF_RUN=$(VIEWS_CHECK_RUN) SIGNOFF_CORNER=$$corner VIEWS_SDC=$(VIEWS_DIR)/views.sdc \
			openroad -no_init -no_splash -threads 4 -exit scripts/clock_sinks.tcl > $(VIEWS_CHECK_DIR)/clock_sinks_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS_CHECK_DIR)/clock_sinks_$$corner.log; exit 1; }; \
		echo "$$corner:"; grep -E "^(Clock sinks|Latest sink):" $(VIEWS_CHECK_DIR)/clock_sinks_$$corner.log; \
	done

# Plane bus crossing, clock arrivals and port slacks of the sign-off run, for the integration notes
.PHONY: port-timing
port-timing:
	python3 scripts/port_timing.py $(VIEWS_CHECK_RUN)

# Worst video output slack in the flow's final timing (the final report's session, again in the layout tool)
# and in the grade's sign-off run, and how much more strictly the flow times them. VIDEO_OUTPUTS_LAYOUT may name
# the layout folder of another build.
VIDEO_OUTPUTS_LAYOUT := $(LAYOUT_DIR)
VIDEO_OUTPUTS_DIR = $(BUILD)/video_outputs_$(GRADE)
VIDEO_OUTPUTS_SESSION = PROJECT_ROOT=$(CURDIR) LAYOUT_RESULTS=$(VIDEO_OUTPUTS_LAYOUT)/results/asap7/$(TOP)/base \
	FINAL_REPORT_LOG=$(VIDEO_OUTPUTS_LAYOUT)/logs/asap7/$(TOP)/base/6_report.log FLOW_PORTS='vout_*'

.PHONY: video-outputs
video-outputs:
	@echo "Timing the video outputs of $(VIDEO_OUTPUTS_LAYOUT) as the flow's final report does"
	mkdir -p $(VIDEO_OUTPUTS_DIR)
	$(VIDEO_OUTPUTS_SESSION) FINAL_TIMING_REPORT=$(VIDEO_OUTPUTS_LAYOUT)/reports/asap7/$(TOP)/base/6_timing.rpt \
		SLACKS_OUT=$(abspath $(VIDEO_OUTPUTS_DIR))/flow_slacks.tsv PATHS_OUT=$(abspath $(VIDEO_OUTPUTS_DIR))/flow_paths.rpt \
		$(call run_check_script,scripts/flow_port_slack.tcl,$(VIDEO_OUTPUTS_DIR)/flow.log) \
		|| { tail -20 $(VIDEO_OUTPUTS_DIR)/flow.log; exit 1; }
	grep "^Flow timing:" $(VIDEO_OUTPUTS_DIR)/flow.log
	python3 scripts/video_output_timing.py --flow-slacks $(VIDEO_OUTPUTS_DIR)/flow_slacks.tsv \
		--flow-sdc $(VIDEO_OUTPUTS_LAYOUT)/results/asap7/$(TOP)/base/6_1_fill.sdc --signoff $(VIEWS_CHECK_RUN)

# The worst video output paths of both sides, split into their terms: period and uncertainty, the launch register's
# clock arrival, the data path, the reference register's arrival, pessimism removal and the output budget.
# Sign-off's side is a session like its own on the grade's run, one corner at a time.
VIDEO_OUTPUTS_CORNERS := slow:SS fast:FF
VIDEO_OUTPUTS_TERMS = python3 scripts/video_output_timing.py --flow-slacks $(VIDEO_OUTPUTS_DIR)/flow_slacks.tsv \
	--flow-sdc $(VIDEO_OUTPUTS_LAYOUT)/results/asap7/$(TOP)/base/6_1_fill.sdc --signoff $(VIEWS_CHECK_RUN) \
	--signoff-paths $(foreach pair,$(VIDEO_OUTPUTS_CORNERS),$(VIDEO_OUTPUTS_DIR)/signoff_paths_$(lastword $(subst :, ,$(pair))).rpt)

.PHONY: video-outputs-terms
video-outputs-terms: video-outputs
	@echo "Timing the same video output paths in sessions like sign-off's on $(VIEWS_CHECK_RUN)"
	for pair in $(VIDEO_OUTPUTS_CORNERS); do \
		flow=$${pair%%:*}; corner=$${pair##*:}; \
		ends() { awk -v corner=$$flow -v side=$$1 '$$1 == corner && $$2 == side {print $$4}' $(VIDEO_OUTPUTS_DIR)/flow_slacks.tsv; }; \
		SIGNOFF_RUN=$(VIEWS_CHECK_RUN) SIGNOFF_CORNER=$$corner PATH_PORTS='vout_*' \
			PATH_ENDS_max="$$(ends max)" PATH_ENDS_min="$$(ends min)" \
			PATHS_OUT=$(abspath $(VIDEO_OUTPUTS_DIR))/signoff_paths_$$corner.rpt \
			openroad -no_init -no_splash -threads 4 -exit scripts/signoff_port_paths.tcl \
			> $(VIDEO_OUTPUTS_DIR)/signoff_paths_$$corner.log 2>&1 \
			|| { tail -20 $(VIDEO_OUTPUTS_DIR)/signoff_paths_$$corner.log; exit 1; }; \
		grep "^Sign-off paths:" $(VIDEO_OUTPUTS_DIR)/signoff_paths_$$corner.log; \
	done
	$(VIDEO_OUTPUTS_TERMS) --flow-paths $(VIDEO_OUTPUTS_DIR)/flow_paths.rpt

# The terms must fail to add up on a flow path report without its pessimism removal lines
.PHONY: video-outputs-terms-bad
video-outputs-terms-bad:
	@echo "Splitting the video output paths with the flow's pessimism removal taken out of its report"
	grep -v "clock reconvergence pessimism" $(VIDEO_OUTPUTS_DIR)/flow_paths.rpt > $(VIDEO_OUTPUTS_DIR)/flow_paths_bad.rpt
	$(VIDEO_OUTPUTS_TERMS) --flow-paths $(VIDEO_OUTPUTS_DIR)/flow_paths_bad.rpt > $(VIDEO_OUTPUTS_DIR)/terms_bad.log 2>&1; \
		test $$? -eq 1 || { cat $(VIDEO_OUTPUTS_DIR)/terms_bad.log; exit 1; }
	grep "do not add up" $(VIDEO_OUTPUTS_DIR)/terms_bad.log
	@echo "The terms refused the report as they should"

# The session must stop where it does not give the final report's worst setup slack, here a report 10 ps better
.PHONY: video-outputs-bad
video-outputs-bad:
	@echo "Timing the video outputs against a final report whose worst setup slack was moved by 10 ps"
	mkdir -p $(VIDEO_OUTPUTS_DIR)
	awk '/^worst slack max / {$$4 = sprintf("%.1f", $$4 + 10)} {print}' \
		$(VIDEO_OUTPUTS_LAYOUT)/reports/asap7/$(TOP)/base/6_timing.rpt > $(VIDEO_OUTPUTS_DIR)/moved_timing.rpt
	$(VIDEO_OUTPUTS_SESSION) FINAL_TIMING_REPORT=$(abspath $(VIDEO_OUTPUTS_DIR))/moved_timing.rpt \
		SLACKS_OUT=$(abspath $(VIDEO_OUTPUTS_DIR))/moved_slacks.tsv \
		$(call run_check_script,scripts/flow_port_slack.tcl,$(VIDEO_OUTPUTS_DIR)/moved.log); test $$? -ne 0
	grep "does not give the final report's worst max slack" $(VIDEO_OUTPUTS_DIR)/moved.log
	@echo "The session refused the moved report as it should"

# Power on a raster case instead of the sustained workload: the sign-off command's power check, run on a copy of
# the grade's configuration whose workload is that case, on the built layout. Only the workload differs, so the
# figures compare with the sign-off run's. raster-power takes a whole raster case with its blanking, and
# raster-power-steady the lines of an eight-row frame where a row arrives, one is in its passes and one leaves.
# RASTER_STEADY_NAME_1100=1080p60_1100 takes the denser raster of the 1.1 GHz grade.
RASTER_POWER_CASE_1250 := raster_1080p60_1250
RASTER_POWER_CASE_1100 := raster_1080p50_1100
RASTER_STEADY_NAME_1250 := 1080p60_1250
RASTER_STEADY_NAME_1100 := 1080p50_1100
RASTER_PERIOD_1250 := 0.8
RASTER_PERIOD_1100 := 0.909
RASTER_POWER_DIR := $(BUILD)/raster_power

define raster_power
	@echo "Power of $(2) at the $(GRADE) MHz grade"
	mkdir -p $(RASTER_POWER_DIR)
	{ cat $(GRADE_CONFIG_$(GRADE)); printf '\n[power]\nworkload = "+test=%s"\n' $(2); $(3) } > $(RASTER_POWER_DIR)/$(1).toml
	signoff run $(RASTER_POWER_DIR)/$(1).toml -j $(THREADS) --only power --out $(RASTER_POWER_DIR)/run_$(1) \
		> $(RASTER_POWER_DIR)/run_$(1).log 2>&1 || { tail -20 $(RASTER_POWER_DIR)/run_$(1).log; exit 1; }
	grep -E "^(PASS|FAIL)  power" $(RASTER_POWER_DIR)/run_$(1).log
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
		print("Raster power: %.2f mW, standard cells %.2f mW, over %.1f us" % (figures["power_mw"], \
		figures["power_mw"] - figures["macro_power_mw"], figures["workload_ns"] / 1000))' \
		$(RASTER_POWER_DIR)/run_$(1)/report.json
endef

.PHONY: raster-power raster-power-steady
raster-power: $(FINAL_GDS)
	$(call raster_power,raster_$(GRADE),$(RASTER_POWER_CASE_$(GRADE)),)

raster-power-steady: $(FINAL_GDS)
	$(call raster_power,steady_$(RASTER_STEADY_NAME_$(GRADE)),raster_rows_$(RASTER_STEADY_NAME_$(GRADE)),\
		(cd model && python3 -c 'import make_cases; print("from_ns = %s\nto_ns = %s" % tuple(make_cases.raster_steady_window("$(RASTER_STEADY_NAME_$(GRADE))", $(RASTER_PERIOD_$(GRADE)))))');)

# The sustained workload itself, within its two lines where a row arrives, one is in its passes and one leaves
.PHONY: workload-power-steady
workload-power-steady: $(FINAL_GDS)
	$(call raster_power,workload_steady_$(GRADE),workload,\
		(cd model && python3 -c 'import make_cases; print("from_ns = %s\nto_ns = %s" % tuple(make_cases.workload_steady_window($(RASTER_PERIOD_$(GRADE)))))');)

# Power by unit and class, clock gating coverage and SRAM clock activity of the sign-off run
POWER_TABLE_DIR := $(BUILD)/power_table

.PHONY: power-table
power-table:
	python3 scripts/power_table.py $(VIEWS_CHECK_RUN)

# The power table must refuse a run whose power report lost instances
.PHONY: power-table-bad
power-table-bad:
	@echo "Reading a sign-off run whose power report is cut short"
	rm -rf $(POWER_TABLE_DIR)/cut && mkdir -p $(POWER_TABLE_DIR)/cut/power
	ln -s $(abspath $(VIEWS_CHECK_RUN))/layout $(abspath $(VIEWS_CHECK_RUN))/activity $(POWER_TABLE_DIR)/cut/
	head -n 200000 $(VIEWS_CHECK_RUN)/power/instances.tsv > $(POWER_TABLE_DIR)/cut/power/instances.tsv
	python3 scripts/power_table.py $(POWER_TABLE_DIR)/cut > $(POWER_TABLE_DIR)/cut.log 2>&1; test $$? -eq 1
	grep "of the netlist's" $(POWER_TABLE_DIR)/cut.log
	@echo "The power table refused the cut report as it should"

# Full sign-off of the routed layout at each grade (SIGNOFF_DIR above). The runs go one after the other with
# SIGNOFF_JOBS jobs each: alone, a run of 12 jobs took about 48 minutes (run 46), and two runs of 8 and 6 jobs
# side by side, 12 minutes apart, peaked at 31 GB (runs 54 and 55).
SIGNOFF_JOBS := 12

# The project's checks that do not depend on the grade
.PHONY: layout-checks
layout-checks:
	$(MAKE) --no-print-directory check-scan check-scan-bad reset-check cost-store-bench bank-latency
	$(MAKE) --no-print-directory pin-contract-check pin-contract-check-bad check-port-buffers check-port-buffers-bad
	$(MAKE) --no-print-directory check-spares check-spares-bad size-breakdown
	$(MAKE) --no-print-directory four-state-limits four-state-short-row four-state-cases four-state-setting

# The project's checks of one grade, against that grade's sign-off run
.PHONY: grade-checks
grade-checks:
	$(MAKE) --no-print-directory check-targets GRADE=$(GRADE)
	$(MAKE) --no-print-directory bus-figures GRADE=$(GRADE)
	$(MAKE) --no-print-directory views-check GRADE=$(GRADE)

# Sign-off of both grades, then the views from their runs and the project's checks. The verdict of each run is
# its report's, and the project's checks run after it either way. Every call writes one new log per grade,
# build/signoff_GRADE.DATE-TIME.log, and stops before starting anything while another call uses the same folders.
# SIGNOFF_SIDE_BY_SIDE=1 runs the two side by side, the second SIGNOFF_STAGGER_S later, with SIGNOFF_JOBS each:
# started together they passed the machine's 47 GB and one was killed, and 10 minutes apart with 6 jobs each
# they still peaked at 45.3 GB (run 48).
SIGNOFF_SIDE_BY_SIDE :=
SIGNOFF_STAGGER_S := 600
SIGNOFF_RUNS = scripts/signoff_runs.sh -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_SIDE_BY_SIDE),-s $(SIGNOFF_STAGGER_S))

.PHONY: signoff
signoff: $(FINAL_GDS) $(RELEASE11_DEF)
	$(SIGNOFF_RUNS) $(foreach grade,$(GRADES),$(GRADE_CONFIG_$(grade)) $(BUILD)/signoff_$(grade))
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory views GRADE=$(grade) &&) true
	$(MAKE) --no-print-directory layout-checks
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory grade-checks GRADE=$(grade) &&) true
	python3 scripts/signoff_verdict.py $(foreach grade,$(GRADES),$(BUILD)/signoff_$(grade)/report.json)

# Release run of both grades, one after the other unless SIGNOFF_SIDE_BY_SIDE is set, as above: the full
# sign-off with the release bars, where nothing may be open
.PHONY: release
release: $(FINAL_GDS) $(RELEASE11_DEF)
	$(SIGNOFF_RUNS) -o --release $(foreach grade,$(GRADES),$(GRADE_CONFIG_$(grade)) $(BUILD)/signoff_release_$(grade))
	python3 scripts/signoff_verdict.py $(foreach grade,$(GRADES),$(BUILD)/signoff_release_$(grade)/report.json)

# A second call on folders that a call is using must stop before it starts a run or writes a log. Both calls run
# only the sign-off command's lock check, into a scratch folder.
SIGNOFF_RUNS_BAD := $(BUILD)/signoff_runs_bad
SIGNOFF_RUNS_LOCK = scripts/signoff_runs.sh -j 1 -o "--only lock"
SIGNOFF_RUNS_BAD_FOLDERS = $(foreach grade,$(GRADES),$(GRADE_CONFIG_$(grade)) $(SIGNOFF_RUNS_BAD)/signoff_$(grade))

.PHONY: signoff-runs-bad
signoff-runs-bad:
	@echo "Starting a second sign-off call while the first holds its folders"
	rm -rf $(SIGNOFF_RUNS_BAD) && mkdir -p $(SIGNOFF_RUNS_BAD)
	$(SIGNOFF_RUNS_LOCK) -s 20 $(SIGNOFF_RUNS_BAD_FOLDERS) > $(SIGNOFF_RUNS_BAD)/first.out 2>&1 & \
		sleep 5; $(SIGNOFF_RUNS_LOCK) $(SIGNOFF_RUNS_BAD_FOLDERS) > $(SIGNOFF_RUNS_BAD)/second.out 2>&1; status=$$?; \
		wait; test $$status -eq 1
	cat $(SIGNOFF_RUNS_BAD)/second.out
	grep -q "^Another sign-off run is using" $(SIGNOFF_RUNS_BAD)/second.out
	test $$(ls $(SIGNOFF_RUNS_BAD)/*.log | wc -l) -eq $(words $(GRADES))
	grep -q "^PASS  lock" $(SIGNOFF_RUNS_BAD)/first.out
	@echo "The second call stopped without a run or a log as it should"

# Picture of the routed layout for the documents, about 1000 pixels wide
.PHONY: layout-picture
layout-picture: $(LAYOUT_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) PICTURE=$(abspath doc/layout.png) PICTURE_RESOLUTION=0.7 \
		PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" openroad -no_init -exit flow/picture.tcl > $(BUILD)/flow/layout_picture.log 2>&1 \
		|| { tail -20 $(BUILD)/flow/layout_picture.log; exit 1; }
	@test -s doc/layout.png && echo "Picture in doc/layout.png"

# Picture of the routed layout with the cells coloured by unit, the macros and the plane bus
UNIT_PICTURE := $(or $(PYTHON_EXE),python3) scripts/unit_picture.py --lef-dir $(PLATFORM_DIR)/lef
UNIT_PICTURE_PNG := doc/floorplan.png
UNIT_PICTURE_DIR := $(BUILD)/picture

.PHONY: unit-picture
unit-picture:
	$(UNIT_PICTURE) $(FINAL_DEF) $(UNIT_PICTURE_PNG)

# The unit picture must refuse a missing, a truncated and an unrouted layout
.PHONY: unit-picture-bad
unit-picture-bad:
	@echo "Drawing the unit picture from layouts without cells or plane bus wires"
	mkdir -p $(UNIT_PICTURE_DIR)
	rm -f $(UNIT_PICTURE_DIR)/missing.def $(UNIT_PICTURE_DIR)/bad.png
	sed '/^COMPONENTS/q' $(FINAL_DEF) > $(UNIT_PICTURE_DIR)/cut_at_components.def
	head -n 400000 $(FINAL_DEF) > $(UNIT_PICTURE_DIR)/cut_before_nets.def
	$(UNIT_PICTURE) $(UNIT_PICTURE_DIR)/missing.def $(UNIT_PICTURE_DIR)/bad.png > $(UNIT_PICTURE_DIR)/missing.log 2>&1; test $$? -eq 1
	grep "does not exist" $(UNIT_PICTURE_DIR)/missing.log
	$(UNIT_PICTURE) $(UNIT_PICTURE_DIR)/cut_at_components.def $(UNIT_PICTURE_DIR)/bad.png > $(UNIT_PICTURE_DIR)/cut_at_components.log 2>&1; test $$? -eq 1
	grep "no placed cells" $(UNIT_PICTURE_DIR)/cut_at_components.log
	$(UNIT_PICTURE) $(UNIT_PICTURE_DIR)/cut_before_nets.def $(UNIT_PICTURE_DIR)/bad.png > $(UNIT_PICTURE_DIR)/cut_before_nets.log 2>&1; test $$? -eq 1
	grep "ends before END DESIGN" $(UNIT_PICTURE_DIR)/cut_before_nets.log
	$(UNIT_PICTURE) $(PLACED_DEF) $(UNIT_PICTURE_DIR)/bad.png > $(UNIT_PICTURE_DIR)/unrouted.log 2>&1; test $$? -eq 1
	grep "no plane bus wire on M7" $(UNIT_PICTURE_DIR)/unrouted.log
	test ! -e $(UNIT_PICTURE_DIR)/bad.png
	@echo "The unit picture refused all four layouts as it should"

# Port buffers: each port's first or last cell within 5 um of its pin in the routed layout
PORT_BUFFER_LIMIT_UM := 5
LAYOUT_CHECKS_DIR := $(BUILD)/flow/layout_checks
LAYOUT_CHECK_LEFS := $(foreach name,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_256x256 \
	fakeram_256x128 fakeram_256x64,--lef $(PLATFORM_DIR)/lef/$(name).lef)

.PHONY: check-port-buffers
check-port-buffers: $(LAYOUT_RESULTS)/6_final.odb
	python3 scripts/check_port_buffers.py $(FINAL_DEF) $(LAYOUT_CHECK_LEFS) --limit-um $(PORT_BUFFER_LIMIT_UM)

# The check must fail on the routed DEF with the scan_out[7] buffer moved 345 um into the block
.PHONY: check-port-buffers-bad
check-port-buffers-bad: $(LAYOUT_RESULTS)/6_final.odb
	@echo "Checking a routed DEF with one port buffer moved away from its pin"
	mkdir -p $(LAYOUT_CHECKS_DIR)
	sed -E '/^ +- scan_out_buffer_7 /s/\( -?[0-9]+ -?[0-9]+ \)/( 345006 90180 )/' $(FINAL_DEF) > $(LAYOUT_CHECKS_DIR)/moved_buffer.def
	python3 scripts/check_port_buffers.py $(LAYOUT_CHECKS_DIR)/moved_buffer.def $(LAYOUT_CHECK_LEFS) \
		--limit-um $(PORT_BUFFER_LIMIT_UM) > $(LAYOUT_CHECKS_DIR)/moved_buffer.log; test $$? -eq 1
	grep "FAIL" $(LAYOUT_CHECKS_DIR)/moved_buffer.log
	grep -q "^Port buffers: worst port scan_out\[7\], scan_out_buffer_7 at" $(LAYOUT_CHECKS_DIR)/moved_buffer.log
	rm -f $(LAYOUT_CHECKS_DIR)/moved_buffer.def
	@echo "The port buffer check failed the moved buffer as it should"

# Spare cells: all 58 groups through routing, inputs tied, outputs open, flops on the register clock tree
.PHONY: check-spares
check-spares: $(LAYOUT_RESULTS)/6_final.odb
	python3 scripts/check_spares.py $(FINAL_DEF) $(LAYOUT_CHECK_LEFS) $(if $(SPARES_USED),--used $(SPARES_USED))

# The check must fail on a routed DEF with a spare resized, one removed and one output tied to its group's net
.PHONY: check-spares-bad
check-spares-bad: $(LAYOUT_RESULTS)/6_final.odb
	@echo "Checking a routed DEF with three spare cells edited"
	mkdir -p $(LAYOUT_CHECKS_DIR)
	sed -e '/^ *- spare_config_1_nand2_0 /s/NAND2xp5_ASAP7_75t_L/NAND2x1_ASAP7_75t_L/' \
		-e '/^ *- spare_station_7_flop /d' \
		-e 's/^\( *- spare_input_2_low \)(/\1( spare_input_2_inv_0 Y ) (/' $(FINAL_DEF) > $(LAYOUT_CHECKS_DIR)/edited_spares.def
	python3 scripts/check_spares.py $(LAYOUT_CHECKS_DIR)/edited_spares.def $(LAYOUT_CHECK_LEFS) \
		> $(LAYOUT_CHECKS_DIR)/edited_spares.log; test $$? -eq 1
	grep "FAIL" $(LAYOUT_CHECKS_DIR)/edited_spares.log
	grep -q "spare_config_1_nand2_0 is NAND2x1_ASAP7_75t_L, not NAND2xp5_ASAP7_75t_L" $(LAYOUT_CHECKS_DIR)/edited_spares.log
	grep -q "spare_station_7_flop is missing" $(LAYOUT_CHECKS_DIR)/edited_spares.log
	grep -q "spare_input_2_inv_0/Y drives net spare_input_2_low" $(LAYOUT_CHECKS_DIR)/edited_spares.log
	rm -f $(LAYOUT_CHECKS_DIR)/edited_spares.def
	@echo "The spare check failed all three edits as it should"

# Table and map of the spare cells in the documents
SPARE_TABLE = $(or $(PYTHON_EXE),python3) scripts/spare_table.py $(FINAL_DEF) --lef-dir $(PLATFORM_DIR)/lef \
	$(if $(SPARES_USED),--used $(SPARES_USED))

.PHONY: spare-table spare-map
spare-table: $(LAYOUT_RESULTS)/6_final.odb
	$(SPARE_TABLE) --table doc/spare_cells.rst

spare-map: $(LAYOUT_RESULTS)/6_final.odb
	$(SPARE_TABLE) --picture doc/spare_map.png

# Checks of the placed layout
PLACED_DEF := $(LAYOUT_RESULTS)/3_place.def

.PHONY: equivalence
equivalence: $(LAYOUT_RESULTS)/3_place.odb
	@echo "Proving the placed netlist equal to the RTL"
	$(call run_equivalence,$(BUILD)/flow/equivalence,$(LAYOUT_RESULTS)/3_place.odb,$(RTL),$(SYNTH_DIR)/hints)

.PHONY: check-floorplan
check-floorplan: $(LAYOUT_RESULTS)/3_place.odb
	openroad -python -no_init -exit scripts/check_floorplan.py -- $(PLACED_DEF) flow/config.mk

# Placed setup slack at the slow corner, after the placement repair, against the specification's target
# (Targets: placed setup slack, 5% of the 1.25 GHz grade's period)
PLACED_TIMING := $(LAYOUT_REPORTS)/3_timing.rpt
PLACED_WNS_LIMIT_PS := -40

.PHONY: check-placed-timing
check-placed-timing: $(LAYOUT_RESULTS)/3_place.odb
	python3 scripts/check_placed_timing.py $(PLACED_TIMING) --limit-ps $(PLACED_WNS_LIMIT_PS)

# The placed timing check must fail on a report that misses the limit and on one that lacks a figure
.PHONY: check-placed-timing-bad
check-placed-timing-bad:
	@echo "Running the placed timing check on reports that miss the limit or lack a figure"
	mkdir -p $(BUILD)/flow
	python3 scripts/check_placed_timing.py tests/cases/targets/placed_timing_late.rpt --limit-ps $(PLACED_WNS_LIMIT_PS) \
		> $(BUILD)/flow/placed_timing_late.log; test $$? -eq 1
	grep "MISS$$" $(BUILD)/flow/placed_timing_late.log
	python3 scripts/check_placed_timing.py tests/cases/targets/placed_timing_truncated.rpt --limit-ps $(PLACED_WNS_LIMIT_PS) \
		> $(BUILD)/flow/placed_timing_truncated.log; test $$? -eq 1
	grep "not one$$" $(BUILD)/flow/placed_timing_truncated.log
	@echo "The placed timing check failed both reports as it should"

# Sign-off's early checks (constraints, exceptions, taps) on the placed layout
EARLY_DIR := $(BUILD)/flow/early

.PHONY: early
early: $(LAYOUT_RESULTS)/3_place.odb
	$(foreach grade,$(GRADES),signoff run $(GRADE_CONFIG_$(grade)) -j $(THREADS) --early $(PLACED_DEF) --out $(EARLY_DIR)_$(grade) &&) true

# The floorplan check must reject a rotated macro and pins on the wrong edges
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@echo "Running the floorplan check on a layout that breaks the floorplan rules"
	openroad -python -no_init -exit scripts/check_floorplan.py -- tests/cases/floorplan_rotated_macro.def flow/config.mk \
		> $(BUILD)/flow/check_floorplan_bad.log 2>&1; test $$? -eq 1
	grep -q "has orientation R270" $(BUILD)/flow/check_floorplan_bad.log
	grep -q "port clk is on the north edge" $(BUILD)/flow/check_floorplan_bad.log
	@echo "The floorplan check rejected the bad layout as it should"

PICTURE := $(BUILD)/flow/stereo_rerender_placed.png

.PHONY: picture
picture: $(LAYOUT_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) PICTURE=$(abspath $(PICTURE)) \
		openroad -no_init -exit flow/picture.tcl > $(BUILD)/flow/picture.log 2>&1 || { tail -20 $(BUILD)/flow/picture.log; exit 1; }
	@test -s $(PICTURE) && echo "Picture in $(PICTURE)"

# The flow part of CI: through placement, then equivalence, early sign-off and the floorplan check
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory check-placed-timing
	$(MAKE) --no-print-directory check-placed-timing-bad
	$(MAKE) --no-print-directory picture

include verify.mk
include checks.mk

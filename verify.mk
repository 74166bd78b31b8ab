# Verification: model, bench, unit benches and the reset check

VERIFY_DIR := $(BUILD)/verify
MODEL_FILES := $(wildcard rtl/models/*.sv)
CELL_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv

include tools/verify_tools.mk

# Model self-test, which must pass on the model and fail on each planted fault
.PHONY: model-test
model-test:
	python3 tests/model_selftest.py
	@for fault in coefficients fit rebuild fill view_map fifo limit pass_through filler line_setting; do \
		echo "Planting fault $$fault in the model"; \
		if python3 tests/model_selftest.py --break $$fault > $(VERIFY_DIR)/model_fault_$$fault.log 2>&1; then \
			echo "The self-test missed the planted fault $$fault"; exit 1; fi; \
	done; echo "The self-test caught every planted fault"

$(VERIFY_DIR):
	mkdir -p $@

model-test: | $(VERIFY_DIR)

# Committed cases equal what the model writes now
.PHONY: cases-check
cases-check:
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases
	@test -z "$$(git status --porcelain -- tests/cases)" || { git status --short -- tests/cases; \
		echo "FAIL: the model writes cases that are not committed"; exit 1; }
	@echo "Committed cases match the model"

# Bench, coverage and mutants through the sign-off command
.PHONY: function
function:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# The bench at the 1.25 GHz grade's period, with its design file
.PHONY: function-1250
function-1250:
	signoff run $(GRADE_CONFIG_1250) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/function_1250

# Cost store unit bench: every bank reads back in exactly 4 cycles
COST_STORE_FILES := rtl/sre_pkg.sv rtl/clock_gate.sv rtl/sram_256x256.sv rtl/cost_station.sv rtl/cost_store.sv \
	rtl/models/fakeram7_256x256.sv $(CELL_MODELS) tests/cost_store_tb.sv

.PHONY: cost-store-bench
cost-store-bench: | $(VERIFY_DIR)
	verilator --binary --timing -j 2 -Wno-fatal --top-module cost_store_tb -Mdir $(VERIFY_DIR)/cost_store $(COST_STORE_FILES) \
		> $(VERIFY_DIR)/cost_store_build.log 2>&1 || { tail -20 $(VERIFY_DIR)/cost_store_build.log; exit 1; }
	$(VERIFY_DIR)/cost_store/Vcost_store_tb +period_ns=0.909 | tee $(VERIFY_DIR)/cost_store.log
	grep -v '^- ' $(VERIFY_DIR)/cost_store.log | tail -n 1 | grep -qx 'BENCH PASS'

# Cost store read latency of every bank in a short-frame run of the whole design, under the top bench's checks
BANK_LATENCY_DIR := $(VERIFY_DIR)/bank_latency
BANK_LATENCY_FILES := $(MODEL_FILES) $(CELL_MODELS) tb/stereo_rerender_tb.sv tests/bank_latency_tb.sv
BANK_LATENCY_PLUSARGS := +test=frames +period_ns=0.909
BANK_LATENCY_LINES := '^(bank |reads:|FAIL|end-to-end|BENCH|BANK)'

.PHONY: bank-latency
bank-latency:
	mkdir -p $(BANK_LATENCY_DIR)
	@echo "Timing every cost store read of the frames run"
	$(call run_bank_latency,$(RTL) $(BANK_LATENCY_FILES),$(BANK_LATENCY_PLUSARGS),$(BANK_LATENCY_DIR)/frames.log); status=$$?; \
		grep -E $(BANK_LATENCY_LINES) $(BANK_LATENCY_DIR)/frames.log || tail -20 $(BANK_LATENCY_DIR)/frames.log; \
		test $$status -eq 0
	grep -qx 'BENCH PASS' $(BANK_LATENCY_DIR)/frames.log
	tail -n 1 $(BANK_LATENCY_DIR)/frames.log | grep -qx 'BANK LATENCY PASS'

# The same run must fail with bank 9 one register stage slower
BANK_LATENCY_BAD_DIR := $(BANK_LATENCY_DIR)/slow_bank

.PHONY: bank-latency-bad
bank-latency-bad:
	mkdir -p $(BANK_LATENCY_BAD_DIR)
	sed -f tests/bank_latency_slow_bank.sed rtl/cost_store.sv > $(BANK_LATENCY_BAD_DIR)/cost_store.sv
	! cmp -s rtl/cost_store.sv $(BANK_LATENCY_BAD_DIR)/cost_store.sv
	@echo "Timing every cost store read of the frames run with a slow bank 9"
	$(call run_bank_latency,$(patsubst rtl/cost_store.sv,$(BANK_LATENCY_BAD_DIR)/cost_store.sv,$(RTL)) $(BANK_LATENCY_FILES),$(BANK_LATENCY_PLUSARGS),$(BANK_LATENCY_BAD_DIR)/frames.log); \
		test $$? -ne 0
	grep -E $(BANK_LATENCY_LINES) $(BANK_LATENCY_BAD_DIR)/frames.log
	grep -qx 'FAIL: bank 9 reads take 5 cycles, not 4' $(BANK_LATENCY_BAD_DIR)/frames.log
	tail -n 1 $(BANK_LATENCY_BAD_DIR)/frames.log | grep -qx 'BANK LATENCY FAIL'
	@echo "The monitor rejected the slow bank as it should"

# The same run with bit 0 of the read data of banks 8 to 11 flipped. The word comparison must catch
# it, while the top bench alone passes on the frames stimulus.
BANK_LATENCY_FLIP_DIR := $(BANK_LATENCY_DIR)/flip_bit
BANK_LATENCY_FLIP_RTL := $(patsubst rtl/cost_station.sv,$(BANK_LATENCY_FLIP_DIR)/cost_station.sv,$(RTL))
BANK_LATENCY_FLIP_LINES := '^(planted|bank |reads:|FAIL|end-to-end|cycle [0-9]+: end|BENCH|BANK)'

$(BANK_LATENCY_FLIP_DIR)/cost_station.sv: rtl/cost_station.sv tests/bank_latency_flip_bit.sed
	mkdir -p $(@D)
	sed -f tests/bank_latency_flip_bit.sed rtl/cost_station.sv > $@.new
	@grep -qF "read_merged ^ 256'(flip_read)" $@.new && grep -qF 'station_path = ' $@.new || { \
		echo "FAIL: rtl/cost_station.sv has no read data register or port list that the fault fits"; exit 1; }
	mv $@.new $@

.PHONY: bank-latency-flip-bad
bank-latency-flip-bad: $(BANK_LATENCY_FLIP_DIR)/cost_station.sv
	@echo "Comparing every cost store word of the frames run with bit 0 of banks 8 to 11 flipped"
	$(call run_bank_latency,$(BANK_LATENCY_FLIP_RTL) $(BANK_LATENCY_FILES),$(BANK_LATENCY_PLUSARGS),$(BANK_LATENCY_FLIP_DIR)/frames.log); \
		test $$? -ne 0
	grep -E $(BANK_LATENCY_FLIP_LINES) $(BANK_LATENCY_FLIP_DIR)/frames.log
	test "$$(grep -c '^planted fault: ' $(BANK_LATENCY_FLIP_DIR)/frames.log)" -eq 1
	test "$$(grep -oE '^FAIL: bank [0-9]+ captured another word' $(BANK_LATENCY_FLIP_DIR)/frames.log | cut -d' ' -f3 | xargs)" = "8 9 10 11"
	tail -n 1 $(BANK_LATENCY_FLIP_DIR)/frames.log | grep -qx 'BANK LATENCY FAIL'
	@echo "The word comparison caught the flipped bit in banks 8 to 11 as it should"

# The top bench alone must catch the same fault at the outputs of the lowbits stimulus
BANK_LATENCY_LOWBITS_PLUSARGS := +test=lowbits +period_ns=0.909

.PHONY: bank-latency-lowbits-bad
bank-latency-lowbits-bad: $(BANK_LATENCY_FLIP_DIR)/cost_station.sv
	@echo "Running the lowbits stimulus with bit 0 of banks 8 to 11 flipped"
	$(call run_bank_latency,$(BANK_LATENCY_FLIP_RTL) $(BANK_LATENCY_FILES),$(BANK_LATENCY_LOWBITS_PLUSARGS),$(BANK_LATENCY_FLIP_DIR)/lowbits.log); \
		test $$? -ne 0
	grep -E $(BANK_LATENCY_FLIP_LINES) $(BANK_LATENCY_FLIP_DIR)/lowbits.log
	grep -E -A2 '^ERROR: cycle [0-9]+: beat of input cycle [0-9]+$$' $(BANK_LATENCY_FLIP_DIR)/lowbits.log | head -n 6
	test "$$(grep -c '^planted fault: ' $(BANK_LATENCY_FLIP_DIR)/lowbits.log)" -eq 1
	grep -qE '^ERROR: cycle [0-9]+: beat of input cycle [0-9]+$$' $(BANK_LATENCY_FLIP_DIR)/lowbits.log
	grep -qx 'BENCH FAIL' $(BANK_LATENCY_FLIP_DIR)/lowbits.log
	@echo "The top bench rejected the flipped bit at the outputs as it should"

# Four-state reset check on the RTL and on the synthesized netlist
.PHONY: reset-check
reset-check: $(NETLIST) | $(VERIFY_DIR)
	$(call run_reset_check,$(RTL) $(MODEL_FILES) $(CELL_MODELS),$(VERIFY_DIR)/reset_rtl.log)
	$(call run_reset_check_netlist,$(NETLIST) $(MODEL_FILES),$(VERIFY_DIR)/reset_netlist.log)

# Everything that CI runs
.PHONY: ci
ci:
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory function-1250
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory cases-check
	$(MAKE) --no-print-directory cost-store-bench
	$(MAKE) --no-print-directory bank-latency
	$(MAKE) --no-print-directory bank-latency-bad
	$(MAKE) --no-print-directory bank-latency-flip-bad
	$(MAKE) --no-print-directory bank-latency-lowbits-bad
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory reset-check
	$(MAKE) --no-print-directory four-state-limits
	$(MAKE) --no-print-directory four-state-limits-bad
	$(MAKE) --no-print-directory four-state-bench
	$(MAKE) --no-print-directory four-state-bench-bad
	$(MAKE) --no-print-directory four-state-short-row
	$(MAKE) --no-print-directory four-state-short-row-bad
	$(MAKE) --no-print-directory four-state-cases
	$(MAKE) --no-print-directory four-state-cases-bad
	$(MAKE) --no-print-directory late-short-bad
	$(MAKE) --no-print-directory four-state-setting
	$(MAKE) --no-print-directory four-state-setting-bad
	$(MAKE) --no-print-directory bench-setting-bad
	$(MAKE) --no-print-directory bench-early-bad
	$(MAKE) --no-print-directory bench-free-bad
	$(MAKE) --no-print-directory bench-loose-bad
	$(MAKE) --no-print-directory four-state-setting-fifo-bad

# The limits case without its first frame, in four states and in two. Its census of row 1 reads the
# late row's last word before any row has written it, so the run shows whether the view side's control
# takes a value from that word (Specification, Video timing and the input window).
FOUR_STATE_DIR := $(VERIFY_DIR)/four_state
FOUR_STATE_SOURCES := $(MODEL_FILES) $(CELL_MODELS) tb/stereo_rerender_tb.sv
FOUR_STATE_STARTS := 0 1 random:1 random:2 random:3
FOUR_STATE_CASES := $(FOUR_STATE_DIR)/cases
FOUR_STATE_PLUSARGS := +test=limits +cases=$(FOUR_STATE_CASES)

$(FOUR_STATE_CASES)/limits/expected.hex: model/make_cases.py model/sre_model.py | $(VERIFY_DIR)
	mkdir -p $(FOUR_STATE_DIR)
	python3 model/make_cases.py --case limits --without-first-frame --out $(FOUR_STATE_CASES) > $(FOUR_STATE_DIR)/cases.log \
		|| { tail -20 $(FOUR_STATE_DIR)/cases.log; exit 1; }

# Check that a four-state log passed with every beat: $(1) log
define check_four_state_pass
	@grep -E '^(cycle [0-9]+: end|BENCH)' $(1) || tail -20 $(1)
	@grep -m 1 '^ERROR: cycle' $(1) || true
	@tail -n 1 $(1) | grep -qx 'BENCH PASS' || { echo "FAIL: the four-state run lost beats"; exit 1; }
endef

.PHONY: four-state-limits
four-state-limits: $(FOUR_STATE_CASES)/limits/expected.hex
	@echo "Running the limits case without its first frame in four states"
	$(call run_bench_four_state,$(RTL) $(FOUR_STATE_SOURCES),$(FOUR_STATE_PLUSARGS),$(FOUR_STATE_DIR)/limits.log)
	$(call check_four_state_pass,$(FOUR_STATE_DIR)/limits.log)
	@echo "Running the same case in two states"
	$(call run_bench_two_state,$(RTL) $(FOUR_STATE_SOURCES),$(FOUR_STATE_PLUSARGS),$(FOUR_STATE_DIR)/limits_two_state,$(FOUR_STATE_STARTS))
	@echo "The case passed in four states and in two states from every start"

# The check must fail on a view side whose occlusion fill reads a pass-through row's disparities
FOUR_STATE_BAD_DIR := $(FOUR_STATE_DIR)/unguarded
FOUR_STATE_BAD_RTL := $(patsubst rtl/view_disparity.sv,$(FOUR_STATE_BAD_DIR)/view_disparity.sv,$(RTL))

.PHONY: four-state-limits-bad
four-state-limits-bad: $(FOUR_STATE_CASES)/limits/expected.hex
	@echo "Running the limits case without its first frame on a view side without the pass-through guard"
	mkdir -p $(FOUR_STATE_BAD_DIR)
	sed 's/head <= late ? .0 : reorder_rd_data;/head <= reorder_rd_data;/' rtl/view_disparity.sv > $(FOUR_STATE_BAD_DIR)/view_disparity.sv
	! cmp -s rtl/view_disparity.sv $(FOUR_STATE_BAD_DIR)/view_disparity.sv
	$(call run_bench_four_state,$(FOUR_STATE_BAD_RTL) $(FOUR_STATE_SOURCES),$(FOUR_STATE_PLUSARGS),$(FOUR_STATE_BAD_DIR)/limits.log)
	! $(MAKE) --no-print-directory four-state-pass-check FOUR_STATE_CHECKED=$(FOUR_STATE_BAD_DIR)/limits.log > $(FOUR_STATE_BAD_DIR)/check.log 2>&1
	grep -E '^(cycle [0-9]+: end|FAIL)' $(FOUR_STATE_BAD_DIR)/check.log
	@echo "The four-state check failed on the unguarded view side as it should"

.PHONY: four-state-pass-check
four-state-pass-check:
	$(call check_four_state_pass,$(FOUR_STATE_CHECKED))

# The short case in four states and in two, on the RTL that RTL names. The census of the row after its
# short row reads line store words that no row has written since power-up (Specification, Video timing
# and the input window). The four-state log is judged last, so that a failing run still shows the two-state runs.
SHORT_ROW_DIR := $(FOUR_STATE_DIR)/short_row
SHORT_ROW_CASES := tests/cases
SHORT_ROW_PLUSARGS = +test=short +cases=$(SHORT_ROW_CASES)

.PHONY: four-state-short-row
four-state-short-row:
	mkdir -p $(SHORT_ROW_DIR)
	@echo "Running the short case in four states on $(words $(RTL)) RTL files"
	$(call run_bench_four_state,$(RTL) $(FOUR_STATE_SOURCES),$(SHORT_ROW_PLUSARGS),$(SHORT_ROW_DIR)/short.log)
	@echo "Running the same case in two states"
	$(call run_bench_two_state,$(RTL) $(FOUR_STATE_SOURCES),$(SHORT_ROW_PLUSARGS),$(SHORT_ROW_DIR)/short_two_state,$(FOUR_STATE_STARTS))
	@echo "Judging the four-state run"
	$(call check_four_state_pass,$(SHORT_ROW_DIR)/short.log)
	@echo "The short case passed in four states and in two states from every start"

# The check must fail on the view side without release 1.4's guard, which takes only the late flag of
# the row's tag as release 1.3 did. The two-state runs must pass there, so that only the four-state loss counts.
SHORT_ROW_BAD_DIR := $(SHORT_ROW_DIR)/unguarded
UNGUARDED_DIR := $(VERIFY_DIR)/unguarded
UNGUARDED_RTL := $(patsubst rtl/view_disparity.sv,$(UNGUARDED_DIR)/view_disparity.sv,$(RTL))

$(UNGUARDED_DIR)/view_disparity.sv: rtl/view_disparity.sv
	mkdir -p $(@D)
	sed 's/late <= tag_output.late | follows_short;/late <= tag_output.late;/' $< > $@.new
	! cmp -s $< $@.new || { echo "FAIL: rtl/view_disparity.sv has no guard that the copy can take out"; exit 1; }
	mv $@.new $@

.PHONY: four-state-short-row-bad
four-state-short-row-bad: $(UNGUARDED_DIR)/view_disparity.sv
	@echo "Running the short-row check on the view side without release 1.4's guard"
	mkdir -p $(SHORT_ROW_BAD_DIR)
	! $(MAKE) --no-print-directory four-state-short-row RTL="$(UNGUARDED_RTL)" SHORT_ROW_DIR=$(SHORT_ROW_BAD_DIR) \
		> $(SHORT_ROW_BAD_DIR)/check.log 2>&1
	grep -E '^(Two-state run|cycle [0-9]+: end|ERROR: cycle|FAIL)' $(SHORT_ROW_BAD_DIR)/check.log
	test "$$(grep -cE '^cycle [0-9]+: end, ([0-9]+) beats seen of \1, 0 errors$$' $(SHORT_ROW_BAD_DIR)/check.log)" -eq $(words $(FOUR_STATE_STARTS))
	grep -qx 'FAIL: the four-state run lost beats' $(SHORT_ROW_BAD_DIR)/check.log
	@echo "The short-row check failed on the unguarded view side as it should"

# The cases of review Q3 in four states and in two, on the RTL that RTL names: a short row that the next
# tick cuts off (short_cut), a short row followed by an internal tick inside its frame (short_internal), and
# rows wider than the first row of their frame (wide). On release 1.4's RTL short_internal loses its rows
# in four states (run 43).
REVIEW_CASES_DIR := $(FOUR_STATE_DIR)/review_cases
REVIEW_CASES_SOURCE := tests/cases

# Check that each log is a run of the committed case that counted all its beats: $(1) case, $(2) logs
define check_case_logs
	@beats=$$(($$(grep -vc '^//' $(REVIEW_CASES_SOURCE)/$(1)/expected.hex) - 1)); \
	test "$$beats" -gt 0 || { echo "FAIL: $(REVIEW_CASES_SOURCE)/$(1) has no expected beats"; exit 1; }; \
	for log in $(2); do \
		grep -qx 'test $(1)' $$log && grep -qE "^cycle [0-9]+: end, [0-9]+ beats seen of $$beats, " $$log \
			|| { echo "FAIL: $$log is no run of the $(1) case with its $$beats beats"; exit 1; }; \
	done
endef

# Run one case in four states and from every two-state start, then judge the four-state log: $(1) case
define run_review_case
	mkdir -p $(REVIEW_CASES_DIR)
	@echo "Running the $(1) case in four states on $(words $(RTL)) RTL files"
	$(call run_bench_four_state,$(RTL) $(FOUR_STATE_SOURCES),+test=$(1) +cases=$(REVIEW_CASES_SOURCE),$(REVIEW_CASES_DIR)/$(1).log)
	@echo "Running the same case in two states"
	$(call run_bench_two_state,$(RTL) $(FOUR_STATE_SOURCES),+test=$(1) +cases=$(REVIEW_CASES_SOURCE),$(REVIEW_CASES_DIR)/$(1)_two_state,$(FOUR_STATE_STARTS))
	$(call check_case_logs,$(1),$(foreach start,$(subst :,_,$(FOUR_STATE_STARTS)),$(REVIEW_CASES_DIR)/$(1)_two_state_$(start).log))
	@echo "Judging the four-state run"
	$(call check_four_state_pass,$(REVIEW_CASES_DIR)/$(1).log)
	$(call check_case_logs,$(1),$(REVIEW_CASES_DIR)/$(1).log)
	@echo "The $(1) case passed in four states and in two states from every start"
endef

.PHONY: four-state-short-cut four-state-short-internal four-state-wide
four-state-short-cut:
	$(call run_review_case,short_cut)

four-state-short-internal:
	$(call run_review_case,short_internal)

four-state-wide:
	$(call run_review_case,wide)

# Any committed case in four states and from every two-state start, judged as above
four-state-case-%:
	$(call run_review_case,$*)

# Run all three, and fail at the end if any failed
REVIEW_CASE_TARGETS := four-state-short-cut four-state-short-internal four-state-wide

.PHONY: four-state-cases
four-state-cases:
	mkdir -p $(REVIEW_CASES_DIR)
	@rm -f $(REVIEW_CASES_DIR)/failed.txt
	@for target in $(REVIEW_CASE_TARGETS); do \
		$(MAKE) --no-print-directory $$target || echo $$target >> $(REVIEW_CASES_DIR)/failed.txt; \
	done
	@test ! -e $(REVIEW_CASES_DIR)/failed.txt || { echo "FAIL: $$(xargs < $(REVIEW_CASES_DIR)/failed.txt) failed"; exit 1; }
	@echo "Every case of review Q3 passed in four states and in two states from every start"

# The judging must fail on a view side without release 1.4's guard, whose fill then takes its control from
# the word that the short row of short_cut left out, in the row after it. The two-state runs must pass
# there, so that the four-state loss alone fails the target.
REVIEW_CASES_BAD_DIR := $(REVIEW_CASES_DIR)/unguarded
REVIEW_CASES_BAD_RTL = $(patsubst rtl/view_disparity.sv,$(REVIEW_CASES_BAD_DIR)/view_disparity.sv,$(RTL))

.PHONY: four-state-cases-bad
four-state-cases-bad:
	@echo "Running the short_cut check on a view side without the guard of the row after a short row"
	mkdir -p $(REVIEW_CASES_BAD_DIR)
	sed 's/late <= tag_output.late | follows_short;/late <= tag_output.late;/' rtl/view_disparity.sv \
		> $(REVIEW_CASES_BAD_DIR)/view_disparity.sv
	! cmp -s rtl/view_disparity.sv $(REVIEW_CASES_BAD_DIR)/view_disparity.sv
	@test "$(REVIEW_CASES_BAD_RTL)" != "$(RTL)" || { echo "FAIL: RTL has no rtl/view_disparity.sv to replace"; exit 1; }
	! $(MAKE) --no-print-directory four-state-short-cut RTL="$(REVIEW_CASES_BAD_RTL)" REVIEW_CASES_DIR=$(REVIEW_CASES_BAD_DIR) \
		> $(REVIEW_CASES_BAD_DIR)/check.log 2>&1
	grep -E '^(Two-state run|cycle [0-9]+: end|ERROR: cycle|FAIL)' $(REVIEW_CASES_BAD_DIR)/check.log
	test "$$(grep -cE '^cycle [0-9]+: end, ([0-9]+) beats seen of \1, 0 errors$$' $(REVIEW_CASES_BAD_DIR)/check.log)" -eq $(words $(FOUR_STATE_STARTS))
	grep -qx 'FAIL: the four-state run lost beats' $(REVIEW_CASES_BAD_DIR)/check.log
	@echo "The short_cut check failed on the unguarded view side as it should"

# The comparison of late_short's parts with short and late must fail on a late part that starts one line
# after the short part's last row, too early for a frame and off the cadence period
LATE_SHORT_BAD_DIR := $(VERIFY_DIR)/late_short_bad

.PHONY: late-short-bad
late-short-bad: | $(VERIFY_DIR)
	@echo "Building late_short with its late part at line 13"
	! python3 model/make_cases.py --case late_short --late-short-line 13 --out $(LATE_SHORT_BAD_DIR) \
		> $(LATE_SHORT_BAD_DIR).log 2>&1
	grep 'late_short: FAIL' $(LATE_SHORT_BAD_DIR).log
	grep -q "^case late_short: FAIL: the late part's row outcomes differ from the late case's$$" $(LATE_SHORT_BAD_DIR).log
	grep -q "^case late_short: FAIL: the late part starts at line 13, not after a whole number of 27-line cadence periods$$" \
		$(LATE_SHORT_BAD_DIR).log
	@echo "The comparison of late_short with its own cases failed as it should"

# Every bench run of the design file in four states. FOUR_STATE_BENCH_RTL can name other RTL, for the bad case below.
FOUR_STATE_BENCH_DIR := $(FOUR_STATE_DIR)/bench
FOUR_STATE_BENCH_RTL = $(RTL)

.PHONY: four-state-bench
four-state-bench:
	mkdir -p $(FOUR_STATE_BENCH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(FOUR_STATE_BENCH_DIR)/runs.txt
	@echo "Running the $$(wc -l < $(FOUR_STATE_BENCH_DIR)/runs.txt) bench runs of design.json in four states"
	@rm -f $(FOUR_STATE_BENCH_DIR)/failed.txt; \
	while read -r plusargs; do \
		name=$${plusargs%% *}; name=$${name#+test=}; log=$(FOUR_STATE_BENCH_DIR)/$$name.log; \
		$(call run_bench_four_state,$(FOUR_STATE_BENCH_RTL) $(FOUR_STATE_SOURCES),$$plusargs,$$log); \
		echo "$$name: $$(grep -E '^cycle [0-9]+: end' $$log | tr '\n' ' ' | grep . || echo 'no end line') $$(tail -n 1 $$log)"; \
		tail -n 1 $$log | grep -qx 'BENCH PASS' || echo $$name >> $(FOUR_STATE_BENCH_DIR)/failed.txt; \
	done < $(FOUR_STATE_BENCH_DIR)/runs.txt
	@test -s $(FOUR_STATE_BENCH_DIR)/runs.txt || { echo "FAIL: the design file has no bench runs"; exit 1; }
	@test ! -e $(FOUR_STATE_BENCH_DIR)/failed.txt || { echo "FAIL: bench runs failed: $$(cat $(FOUR_STATE_BENCH_DIR)/failed.txt | xargs)"; exit 1; }
	@echo "Every bench run passed in four states"

# The same runs on the view side without release 1.4's guard, where exactly the late_short run must fail
FOUR_STATE_BENCH_BAD_DIR := $(FOUR_STATE_DIR)/bench_unguarded

.PHONY: four-state-bench-bad
four-state-bench-bad: $(UNGUARDED_DIR)/view_disparity.sv
	@echo "Running the bench runs of design.json on the view side without release 1.4's guard"
	mkdir -p $(FOUR_STATE_BENCH_BAD_DIR)
	! $(MAKE) --no-print-directory four-state-bench FOUR_STATE_BENCH_RTL="$(UNGUARDED_RTL)" FOUR_STATE_BENCH_DIR=$(FOUR_STATE_BENCH_BAD_DIR) \
		> $(FOUR_STATE_BENCH_BAD_DIR)/check.log 2>&1
	grep -E '^[a-z_0-9,]+: |^FAIL' $(FOUR_STATE_BENCH_BAD_DIR)/check.log
	test "$$(grep -c ': cycle [0-9]*: end, .* BENCH PASS$$' $(FOUR_STATE_BENCH_BAD_DIR)/check.log)" -eq $$(($$(wc -l < $(FOUR_STATE_BENCH_BAD_DIR)/runs.txt) - 1))
	grep -qx 'FAIL: bench runs failed: late_short' $(FOUR_STATE_BENCH_BAD_DIR)/check.log
	@echo "The view side without the guard failed the late_short run alone, as it should"

# Output beats of one case that the flipped cost store bit changes, by the model (CASE names the case)
CASE ?= lowbits

.PHONY: flip-bit-model
flip-bit-model:
	python3 tests/flip_bit_model.py $(CASE)

# The cases of the line period setting in four states and in two, on the RTL that RTL names: the four 1080p
# rasters at their settings, a change of setting in both directions, a reset after a change, values outside
# the range, and short_internal in a later frame. No control output may be unknown after reset or across a
# change of setting.
SETTING_CASES := raster_1080p60_1100 raster_1080p50_1100 raster_1080p60_1250 raster_1080p50_1250 \
	setting_change setting_reset setting_limits setting_late short_internal_later setting_extremes setting_cut \
	longest_period setting_early
SETTING_CASES_DIR := $(FOUR_STATE_DIR)/setting_cases

# Cases of review V4, V5 and V7: late rows inside, at the edge of and beyond the late window at L = 18,522
# with E = 224 and E = 296, cut-off rows at L = 16,400 with E = 100, the timestamp FIFO at its 16 entries and
# one event over them across a change to a smaller D, and the short 1080p59.94 rasters at both clocks
SETTING_CASES += setting_late_window setting_cut_window setting_fifo_limit setting_fifo_over \
	raster_short_1080p5994_1100 raster_short_1080p5994_1250

.PHONY: four-state-setting
four-state-setting:
	mkdir -p $(SETTING_CASES_DIR)
	@rm -f $(SETTING_CASES_DIR)/failed.txt
	@for case in $(SETTING_CASES); do \
		$(MAKE) --no-print-directory four-state-case-$$case REVIEW_CASES_DIR=$(SETTING_CASES_DIR) \
			|| echo $$case >> $(SETTING_CASES_DIR)/failed.txt; \
	done
	@test ! -e $(SETTING_CASES_DIR)/failed.txt || { echo "FAIL: $$(xargs < $(SETTING_CASES_DIR)/failed.txt) failed"; exit 1; }
	@echo "Every case of the line period setting passed in four states and in two states from every start"

# The judging must fail on configuration registers whose active setting keeps its value in reset. From
# power-up the configuration beats before the first frame then leave at an unknown D in four states, while
# the two-state run from all zeros passes, because a setting of zeros gives the reset value's D.
SETTING_BAD_DIR := $(SETTING_CASES_DIR)/active_unreset
SETTING_BAD_RTL = $(patsubst rtl/config_registers.sv,$(SETTING_BAD_DIR)/config_registers.sv,$(RTL))

.PHONY: four-state-setting-bad
four-state-setting-bad:
	@echo "Running raster_1080p60_1250 on configuration registers whose active setting has no reset"
	mkdir -p $(SETTING_BAD_DIR)
	sed 's/schedule_active <= SCHEDULE_RESET;/schedule_active <= schedule_active;/' rtl/config_registers.sv \
		> $(SETTING_BAD_DIR)/config_registers.sv
	! cmp -s rtl/config_registers.sv $(SETTING_BAD_DIR)/config_registers.sv
	@test "$(SETTING_BAD_RTL)" != "$(RTL)" || { echo "FAIL: RTL has no rtl/config_registers.sv to replace"; exit 1; }
	! $(MAKE) --no-print-directory four-state-case-raster_1080p60_1250 RTL="$(SETTING_BAD_RTL)" \
		REVIEW_CASES_DIR=$(SETTING_BAD_DIR) FOUR_STATE_STARTS=0 > $(SETTING_BAD_DIR)/check.log 2>&1
	grep -E '^(Two-state run|cycle [0-9]+: end|ERROR: cycle|FAIL)' $(SETTING_BAD_DIR)/check.log
	test "$$(grep -cE '^cycle [0-9]+: end, ([0-9]+) beats seen of \1, 0 errors$$' $(SETTING_BAD_DIR)/check.log)" -eq 1
	grep -qx 'FAIL: the four-state run lost beats' $(SETTING_BAD_DIR)/check.log
	@echo "The four-state check failed on the unreset active setting as it should"

# The full 1080p59.94 raster cases, with their 45 blank lines and second frame, in four states and in two.
# They take about 28 s together, so CI runs only their short forms, in four-state-setting.
RASTER_5994_CASES := raster_1080p5994_1100 raster_1080p5994_1250

.PHONY: four-state-raster-5994
four-state-raster-5994:
	mkdir -p $(SETTING_CASES_DIR)
	@rm -f $(SETTING_CASES_DIR)/failed_5994.txt
	@for case in $(RASTER_5994_CASES); do \
		$(MAKE) --no-print-directory four-state-case-$$case REVIEW_CASES_DIR=$(SETTING_CASES_DIR) \
			|| echo $$case >> $(SETTING_CASES_DIR)/failed_5994.txt; \
	done
	@test ! -e $(SETTING_CASES_DIR)/failed_5994.txt || { echo "FAIL: $$(xargs < $(SETTING_CASES_DIR)/failed_5994.txt) failed"; exit 1; }
	@echo "Both 1080p59.94 raster cases passed in four states and in two states from every start"

# four-state-raster-5994 must fail, naming both cases, on configuration registers whose active setting keeps
# its value in reset, as in four-state-setting-bad
RASTER_5994_BAD_DIR := $(SETTING_CASES_DIR)/raster_5994_unreset
RASTER_5994_BAD_RTL = $(patsubst rtl/config_registers.sv,$(RASTER_5994_BAD_DIR)/config_registers.sv,$(RTL))

.PHONY: four-state-raster-5994-bad
four-state-raster-5994-bad:
	@echo "Running the 1080p59.94 rasters on configuration registers whose active setting has no reset"
	mkdir -p $(RASTER_5994_BAD_DIR)
	sed 's/schedule_active <= SCHEDULE_RESET;/schedule_active <= schedule_active;/' rtl/config_registers.sv \
		> $(RASTER_5994_BAD_DIR)/config_registers.sv
	! cmp -s rtl/config_registers.sv $(RASTER_5994_BAD_DIR)/config_registers.sv
	@test "$(RASTER_5994_BAD_RTL)" != "$(RTL)" || { echo "FAIL: RTL has no rtl/config_registers.sv to replace"; exit 1; }
	! $(MAKE) --no-print-directory four-state-raster-5994 RTL="$(RASTER_5994_BAD_RTL)" \
		SETTING_CASES_DIR=$(RASTER_5994_BAD_DIR) FOUR_STATE_STARTS=0 > $(RASTER_5994_BAD_DIR)/check.log 2>&1
	grep -E '^(Two-state run|cycle [0-9]+: end|FAIL)' $(RASTER_5994_BAD_DIR)/check.log
	grep -qx 'FAIL: raster_1080p5994_1100 raster_1080p5994_1250 failed' $(RASTER_5994_BAD_DIR)/check.log
	@echo "four-state-raster-5994 failed on both cases as it should"

# setting_fifo_limit must fail on a timestamp FIFO that holds one event fewer. Row 3's line start then finds
# the FIFO full and is discarded, so the row's 1,920 beats are missing. The loss shows in two states, so the
# run from all zeros already fails the target's case and the four-state run is not reached.
SETTING_FIFO_BAD_DIR := $(SETTING_CASES_DIR)/fifo_15
SETTING_FIFO_BAD_RTL = $(patsubst rtl/output_timing.sv,$(SETTING_FIFO_BAD_DIR)/output_timing.sv,$(RTL))

.PHONY: four-state-setting-fifo-bad
four-state-setting-fifo-bad:
	@echo "Running setting_fifo_limit on a timestamp FIFO of 15 entries"
	mkdir -p $(SETTING_FIFO_BAD_DIR)
	sed "s/assign full = (stored == 5'd16) | ((stored == 5'd15) \& retired);/assign full = (stored == 5'd15) | ((stored == 5'd14) \& retired);/" \
		rtl/output_timing.sv > $(SETTING_FIFO_BAD_DIR)/output_timing.sv
	! cmp -s rtl/output_timing.sv $(SETTING_FIFO_BAD_DIR)/output_timing.sv
	@test "$(SETTING_FIFO_BAD_RTL)" != "$(RTL)" || { echo "FAIL: RTL has no rtl/output_timing.sv to replace"; exit 1; }
	! $(MAKE) --no-print-directory four-state-case-setting_fifo_limit RTL="$(SETTING_FIFO_BAD_RTL)" \
		REVIEW_CASES_DIR=$(SETTING_FIFO_BAD_DIR) FOUR_STATE_STARTS=0 > $(SETTING_FIFO_BAD_DIR)/check.log 2>&1
	grep -E '^(Two-state run|cycle [0-9]+: end|beats:|FAIL)' $(SETTING_FIFO_BAD_DIR)/setting_fifo_limit_two_state_0.log $(SETTING_FIFO_BAD_DIR)/check.log
	grep -m 1 '^ERROR: cycle [0-9]*: missing beat' $(SETTING_FIFO_BAD_DIR)/setting_fifo_limit_two_state_0.log
	grep -qE '^cycle [0-9]+: end, 13454 beats seen of 15374, ' $(SETTING_FIFO_BAD_DIR)/setting_fifo_limit_two_state_0.log
	tail -n 1 $(SETTING_FIFO_BAD_DIR)/setting_fifo_limit_two_state_0.log | grep -qx 'BENCH FAIL'
	@echo "setting_fifo_limit failed on the 15-entry FIFO as it should"

# The bench's checks of D must reject expected beats that leave 49,200 cycles after their input across a
# change of setting (fixed_latency, run after lowbits, so that a later case of a run fails the run), and a
# frame whose D = 66,978 is not below four of its 16,296-cycle line periods (long_setting)
BENCH_SETTING_BAD_DIR := $(VERIFY_DIR)/bench_setting_bad
comma := ,

.PHONY: bench-setting-bad
bench-setting-bad: | $(VERIFY_DIR)
	mkdir -p $(BENCH_SETTING_BAD_DIR)
	python3 model/make_cases.py --case lowbits --case fixed_latency --case long_setting --out $(BENCH_SETTING_BAD_DIR)/cases \
		> $(BENCH_SETTING_BAD_DIR)/cases.log 2>&1 || { tail -20 $(BENCH_SETTING_BAD_DIR)/cases.log; exit 1; }
	@echo "Running lowbits, then setting_change with every beat expected at D = 49,200"
	$(call run_bench_four_state,$(RTL) $(FOUR_STATE_SOURCES),+test=lowbits$(comma)fixed_latency +cases=$(BENCH_SETTING_BAD_DIR)/cases,$(BENCH_SETTING_BAD_DIR)/fixed_latency.log)
	grep -E '^(test |cycle [0-9]+: end|beats:|BENCH)' $(BENCH_SETTING_BAD_DIR)/fixed_latency.log
	grep -m 2 '^ERROR: expected beat' $(BENCH_SETTING_BAD_DIR)/fixed_latency.log
	grep -qE '^cycle [0-9]+: end, 289 beats seen of 289, 0 errors$$' $(BENCH_SETTING_BAD_DIR)/fixed_latency.log
	grep -qE '^ERROR: expected beat of input cycle [0-9]+ leaves 49200 cycles later, not D = 66978 of its setting$$' \
		$(BENCH_SETTING_BAD_DIR)/fixed_latency.log
	tail -n 1 $(BENCH_SETTING_BAD_DIR)/fixed_latency.log | grep -qx 'BENCH FAIL'
	@echo "Running a frame at L = 22,226 on 16,296-cycle lines"
	$(call run_bench_four_state,$(RTL) $(FOUR_STATE_SOURCES),+test=long_setting +cases=$(BENCH_SETTING_BAD_DIR)/cases,$(BENCH_SETTING_BAD_DIR)/long_setting.log)
	grep -E '^(cycle [0-9]+: end|beats:|BENCH)' $(BENCH_SETTING_BAD_DIR)/long_setting.log
	grep -m 1 '^ERROR: beat of input cycle' $(BENCH_SETTING_BAD_DIR)/long_setting.log
	grep -qE '^ERROR: beat of input cycle [0-9]+ has D = 66978, not below four line periods of 16296$$' \
		$(BENCH_SETTING_BAD_DIR)/long_setting.log
	tail -n 1 $(BENCH_SETTING_BAD_DIR)/long_setting.log | grep -qx 'BENCH FAIL'
	@echo "The bench rejected both bad cases as it should"

# The judging of a frame that starts early must fail on release 1.5's due test, whose overtaken head waits
# for the stamp counter to come round, and on coded pixels that leave one cycle ahead of their gap, so that
# the early frame's rows run ahead of D
BENCH_EARLY_BAD_DIR := $(VERIFY_DIR)/bench_early_bad

.PHONY: bench-early-bad
bench-early-bad: | $(VERIFY_DIR)
	mkdir -p $(BENCH_EARLY_BAD_DIR)/equal $(BENCH_EARLY_BAD_DIR)/ahead
	sed 's/& !head_wait\[STAMP_BITS-1\];/\& (head_wait == '"'"'0);/' rtl/output_timing.sv > $(BENCH_EARLY_BAD_DIR)/equal/output_timing.sv
	sed "s/(beat_age >= 4'd7 + {2'd0, synth_gap})/(beat_age >= 4'd6 + {2'd0, synth_gap})/" rtl/output_timing.sv \
		> $(BENCH_EARLY_BAD_DIR)/ahead/output_timing.sv
	! cmp -s rtl/output_timing.sv $(BENCH_EARLY_BAD_DIR)/equal/output_timing.sv
	! cmp -s rtl/output_timing.sv $(BENCH_EARLY_BAD_DIR)/ahead/output_timing.sv
	@echo "Running setting_early with the head due only at its stamp"
	$(call run_bench_four_state,$(patsubst rtl/output_timing.sv,$(BENCH_EARLY_BAD_DIR)/equal/output_timing.sv,$(RTL)) $(FOUR_STATE_SOURCES),+test=setting_early +cases=tests/cases,$(BENCH_EARLY_BAD_DIR)/equal.log)
	grep -E '^(early|cycle [0-9]+: end|beats:|BENCH)' $(BENCH_EARLY_BAD_DIR)/equal.log
	grep -qE '^ERROR: cycle [0-9]+: beat of input cycle [0-9]+, in a frame that starts early, has not left in order$$' \
		$(BENCH_EARLY_BAD_DIR)/equal.log
	tail -n 1 $(BENCH_EARLY_BAD_DIR)/equal.log | grep -qx 'BENCH FAIL'
	@echo "Running setting_early with every coded pixel one cycle ahead of its gap"
	$(call run_bench_four_state,$(patsubst rtl/output_timing.sv,$(BENCH_EARLY_BAD_DIR)/ahead/output_timing.sv,$(RTL)) $(FOUR_STATE_SOURCES),+test=setting_early +cases=tests/cases,$(BENCH_EARLY_BAD_DIR)/ahead.log)
	grep -E '^(early|cycle [0-9]+: end|beats:|BENCH)' $(BENCH_EARLY_BAD_DIR)/ahead.log
	grep -qE '^early: 1 frames, [0-9]+ of [0-9]+ beats seen in order, [1-9][0-9]* of them before D, ' $(BENCH_EARLY_BAD_DIR)/ahead.log
	tail -n 1 $(BENCH_EARLY_BAD_DIR)/ahead.log | grep -qx 'BENCH FAIL'
	@echo "The bench rejected the early frame on both copies as it should"

# Frames that start 100 to 45,000 cycles earlier than a fall of D allows, at W = 20 to 1,920, and rows
# that end without vin_line_end. Every beat of an early frame must leave in order and none before its D,
# and every beat of a row without a line end exactly at D with its own sideband bits. Their pixel values
# are free. setting_early_later and every early case after it in the list end with a frame that meets every
# rule, judged exactly. setting_early_long has 22 early rows of 1,920 pixels, the two events cases have
# pixels after long gaps and a packet inside a row, and setting_early_twice has two early frames after two
# falls of D. setting_early_bound and setting_early_codes give a row without gap codes a wait shorter than
# the gap before one of its pixel events, so that its later pixels leave on the 9-cycle bound, and
# setting_early_pending replays rows while the view side is still issuing them. In setting_early_claim the
# FIFO discards the line start of an early row whose next row's line start replays soon after it, and in
# setting_early_discard a pixel event of an early row, so the row must stop at the beat before it. In
# setting_early_discard_kept that row keeps one pixel event before the discarded one. The
# late_tail cases send a full-width row whose tail comes after 48j + 890 and ends 20 to 60 cycles before the
# next line start. That row and the row before it are loose, and every later row is judged exactly. The cases
# that are not listed misses run in four-state-setting and so in CI.
EARLY_AND_LINE_END_CASES := setting_early_far setting_early_drop setting_early_drop_300 setting_early_drop_3000 \
	setting_early_drop_10000 setting_early_full setting_early_wait setting_early_wait_two setting_early_wait_three \
	setting_early_full_15000 setting_early_full_25000 setting_early_five_rows setting_early_full_21577 \
	setting_early_wide_29008 setting_early_narrow_38610 setting_early_later line_end_missing line_end_missing_full \
	line_end_missing_last setting_early_long setting_early_events setting_early_events_27044 setting_early_twice \
	setting_early_bound setting_early_codes setting_early_pending setting_early_claim setting_early_discard \
	setting_early_discard_kept late_tail late_tail_300 late_tail_310

# The free pixel values of an early frame or of a row without a line end must not hide their times or
# sideband bits. free_early is setting_early_drop at 20 cycles early, which rtl/ passes, and it must fail on
# an output side that sends vout_line_end with every coded pixel.
BENCH_FREE_BAD_DIR := $(VERIFY_DIR)/bench_free_bad

.PHONY: bench-free-bad
bench-free-bad: | $(VERIFY_DIR)
	mkdir -p $(BENCH_FREE_BAD_DIR)/line_end
	python3 model/make_cases.py --case free_early --out $(BENCH_FREE_BAD_DIR)/cases > $(BENCH_FREE_BAD_DIR)/cases.log 2>&1 \
		|| { tail -20 $(BENCH_FREE_BAD_DIR)/cases.log; exit 1; }
	sed 's/(coded_due & last_beat & row_line_end);/coded_due;/' rtl/output_timing.sv > $(BENCH_FREE_BAD_DIR)/line_end/output_timing.sv
	! cmp -s rtl/output_timing.sv $(BENCH_FREE_BAD_DIR)/line_end/output_timing.sv
	@echo "Running free_early on rtl/"
	$(call run_bench_four_state,$(RTL) $(FOUR_STATE_SOURCES),+test=free_early +cases=$(BENCH_FREE_BAD_DIR)/cases,$(BENCH_FREE_BAD_DIR)/clean.log)
	grep -E '^(early|free|cycle [0-9]+: end|beats:|BENCH)' $(BENCH_FREE_BAD_DIR)/clean.log
	grep -qE '^free: 200 beats with free pixel values, 200 seen, 0 of them ' $(BENCH_FREE_BAD_DIR)/clean.log
	tail -n 1 $(BENCH_FREE_BAD_DIR)/clean.log | grep -qx 'BENCH PASS'
	@echo "Running free_early with vout_line_end on every coded pixel"
	$(call run_bench_four_state,$(patsubst rtl/output_timing.sv,$(BENCH_FREE_BAD_DIR)/line_end/output_timing.sv,$(RTL)) $(FOUR_STATE_SOURCES),+test=free_early +cases=$(BENCH_FREE_BAD_DIR)/cases,$(BENCH_FREE_BAD_DIR)/line_end.log)
	grep -E '^(early|free|cycle [0-9]+: end|beats:|BENCH)' $(BENCH_FREE_BAD_DIR)/line_end.log
	grep -qE '^free: 200 beats with free pixel values, [0-9]+ seen, [1-9][0-9]* of them ' $(BENCH_FREE_BAD_DIR)/line_end.log
	tail -n 1 $(BENCH_FREE_BAD_DIR)/line_end.log | grep -qx 'BENCH FAIL'
	@echo "The bench rejected the free beats' sideband bits as it should"

# Loose rows, a row later than 48j + 890 and the row before it, may leave at any time before the next beat whose
# time is fixed, or not at all, but no beat beyond them may pass. loose_tail has its row 1 far late early in the
# row, which rtl/ passes, and loose_tail_dropped expects no beat of that row, so its 1,920 beats must be
# rejected as unexpected.
BENCH_LOOSE_BAD_DIR := $(VERIFY_DIR)/bench_loose_bad

.PHONY: bench-loose-bad
bench-loose-bad: | $(VERIFY_DIR)
	mkdir -p $(BENCH_LOOSE_BAD_DIR)
	python3 model/make_cases.py --case loose_tail --case loose_tail_dropped --out $(BENCH_LOOSE_BAD_DIR)/cases \
		> $(BENCH_LOOSE_BAD_DIR)/cases.log 2>&1 || { tail -20 $(BENCH_LOOSE_BAD_DIR)/cases.log; exit 1; }
	@echo "Running loose_tail on rtl/"
	$(call run_bench_four_state,$(RTL) $(FOUR_STATE_SOURCES),+test=loose_tail +cases=$(BENCH_LOOSE_BAD_DIR)/cases,$(BENCH_LOOSE_BAD_DIR)/clean.log)
	grep -E '^(loose|cycle [0-9]+: end|beats:|BENCH)' $(BENCH_LOOSE_BAD_DIR)/clean.log
	grep -qE '^loose: 3840 beats of rows whose output is not specified, ' $(BENCH_LOOSE_BAD_DIR)/clean.log
	tail -n 1 $(BENCH_LOOSE_BAD_DIR)/clean.log | grep -qx 'BENCH PASS'
	@echo "Running loose_tail with the far-late row left out of the expected beats"
	$(call run_bench_four_state,$(RTL) $(FOUR_STATE_SOURCES),+test=loose_tail_dropped +cases=$(BENCH_LOOSE_BAD_DIR)/cases,$(BENCH_LOOSE_BAD_DIR)/dropped.log)
	grep -E '^(loose|cycle [0-9]+: end|beats:|BENCH)' $(BENCH_LOOSE_BAD_DIR)/dropped.log
	grep -m 1 '^ERROR: cycle [0-9]*: unexpected beat' $(BENCH_LOOSE_BAD_DIR)/dropped.log
	grep -qE '^beats: 0 missing, 0 with other data or sideband bits, 1920 unexpected; ' $(BENCH_LOOSE_BAD_DIR)/dropped.log
	tail -n 1 $(BENCH_LOOSE_BAD_DIR)/dropped.log | grep -qx 'BENCH FAIL'
	@echo "The bench rejected the beats beyond the loose rows as it should"

# Listed misses of the RTL: none stands. A case that fails on the RTL goes here with its reason, and leaves
# the list, and so joins CI, once it passes. The target fails while a miss stands, so CI does not run it.
SETTING_MISSES :=
SETTING_MISSES_DIR := $(FOUR_STATE_DIR)/setting_misses
SETTING_CASES += $(filter-out $(SETTING_MISSES),$(EARLY_AND_LINE_END_CASES))

.PHONY: setting-misses
setting-misses:
	mkdir -p $(SETTING_MISSES_DIR)
	@rm -f $(SETTING_MISSES_DIR)/failed.txt
	@for case in $(SETTING_MISSES); do \
		$(MAKE) --no-print-directory four-state-case-$$case REVIEW_CASES_DIR=$(SETTING_MISSES_DIR) \
			|| echo $$case >> $(SETTING_MISSES_DIR)/failed.txt; \
	done
	@test ! -e $(SETTING_MISSES_DIR)/failed.txt || { echo "FAIL: $$(xargs < $(SETTING_MISSES_DIR)/failed.txt) failed"; exit 1; }
	@echo "Every listed miss ($(words $(SETTING_MISSES))) now passes: take it off the list"

# Mutants of the line period setting. Each mutant of the list is planted in a copy of its file in the build
# folder and run in two states from all zeros, one run after another until one fails. Every run of the list
# must pass first without a mutant, and a mutant that survives fails the target unless the list gives a reason.
MUTANTS_SETTING_DIR := $(VERIFY_DIR)/mutants_setting
MUTANTS_SETTING_LIST := tests/mutants_setting.txt

.PHONY: mutants-setting
mutants-setting:
	python3 tests/mutants_setting.py $(MUTANTS_SETTING_LIST) --out $(MUTANTS_SETTING_DIR)

# One bench run for the mutant script: $(MUTANT_RTL) sources, $(MUTANT_PLUSARGS), $(MUTANT_LOG) log prefix
.PHONY: mutant-setting-run
mutant-setting-run:
	$(call run_bench_two_state,$(MUTANT_RTL) $(FOUR_STATE_SOURCES),$(MUTANT_PLUSARGS),$(MUTANT_LOG),0)

# The script must fail on a list whose one mutant changes no output and has no reason given
MUTANTS_SETTING_BAD_DIR := $(VERIFY_DIR)/mutants_setting_bad

.PHONY: mutants-setting-bad
mutants-setting-bad:
	mkdir -p $(MUTANTS_SETTING_BAD_DIR)
	@echo "Running the mutant script on a list with one mutant that changes no output"
	! python3 tests/mutants_setting.py tests/mutants_setting_bad.txt --out $(MUTANTS_SETTING_BAD_DIR) \
		> $(MUTANTS_SETTING_BAD_DIR)/check.log 2>&1
	grep -E '^(clean|mutant|FAIL)' $(MUTANTS_SETTING_BAD_DIR)/check.log
	grep -qx 'mutant period_limit_equal: survived 1 run' $(MUTANTS_SETTING_BAD_DIR)/check.log
	grep -qx 'FAIL: 1 mutant survived without a reason: period_limit_equal' $(MUTANTS_SETTING_BAD_DIR)/check.log
	@echo "The mutant script failed on the surviving mutant as it should"

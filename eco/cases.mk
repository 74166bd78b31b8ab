# Release 1.2 cases and bench runs of the ECO copy

ECO_CASES = $(ECO_SRC)/tests/cases
ECO_CASES_DIR = $(ECO_DIR)/cases
ECO_CASES_WRITTEN = $(ECO_CASES_DIR)/written
ECO_RUNS = $(shell python3 -c 'import json; print(" ".join(run.split()[0].split("=", 1)[1] for run in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))')
ECO_BENCH_MODELS := $(wildcard rtl/models/*.sv) tb/models/ICGx1_ASAP7_75t_L.sv tb/stereo_rerender_tb.sv
ECO_PERIOD := +period_ns=0.909

# Write every case with the copy's model
define write_eco_cases
	@echo "Writing every case with $(ECO_SRC)/model into $(ECO_CASES_WRITTEN)"
	rm -rf $(ECO_CASES_WRITTEN) && mkdir -p $(ECO_CASES_DIR)
	python3 $(ECO_SRC)/model/make_cases.py --out $(ECO_CASES_WRITTEN) > $(ECO_CASES_DIR)/written.log 2>&1 \
		|| { tail -20 $(ECO_CASES_DIR)/written.log; exit 1; }
	grep -E '^case limits: (view|pass-through)' $(ECO_CASES_DIR)/written.log
endef

# Compare the written cases of every bench run with a folder of cases: $(1) folder
define compare_eco_cases
	status=0; \
	written=$$(ls $(ECO_CASES_WRITTEN) | wc -l); \
	if [ $$written -ne $(words $(ECO_RUNS)) ]; then \
		echo "FAIL: the model wrote $$written cases for $(words $(ECO_RUNS)) bench runs"; status=1; \
	fi; \
	for name in $(ECO_RUNS); do \
		same=1; \
		for file in stimulus.hex expected.hex; do \
			if [ ! -f $(ECO_CASES_WRITTEN)/$$name/$$file ] || [ ! -f $(1)/$$name/$$file ]; then \
				echo "FAIL: $$name/$$file is missing"; same=0; \
			elif ! cmp -s $(ECO_CASES_WRITTEN)/$$name/$$file $(1)/$$name/$$file; then \
				echo "FAIL: $$name/$$file: lines that differ: $$(diff $(ECO_CASES_WRITTEN)/$$name/$$file $(1)/$$name/$$file | grep -c '^>')"; \
				same=0; \
			fi; \
		done; \
		if [ $$same -eq 1 ]; then echo "$$name: same"; else status=1; fi; \
	done; \
	exit $$status
endef

# Check the copy's patched cases against its model
.PHONY: eco-cases-check
eco-cases-check: $(ECO_DESIGN)
	$(write_eco_cases)
	@echo "Comparing the $(words $(ECO_RUNS)) cases of the bench runs with $(ECO_CASES)"
	@$(call compare_eco_cases,$(ECO_CASES))
	@echo "The copy's cases match its model"

# Show that the comparison fails when one expected word of the limits case is edited
ECO_CASES_EDITED = $(ECO_CASES_DIR)/edited

.PHONY: eco-cases-check-bad
eco-cases-check-bad: $(ECO_DESIGN)
	$(write_eco_cases)
	@echo "Comparing the cases with a copy whose limits case has one expected word edited"
	rm -rf $(ECO_CASES_EDITED) && mkdir -p $(ECO_CASES_EDITED)
	cp -r $(ECO_CASES)/. $(ECO_CASES_EDITED)/
	sed -i -E '100{s/0$$/1/;t;s/[0-9a-f]$$/0/}' $(ECO_CASES_EDITED)/limits/expected.hex
	diff $(ECO_CASES)/limits/expected.hex $(ECO_CASES_EDITED)/limits/expected.hex; test $$? -eq 1
	($(call compare_eco_cases,$(ECO_CASES_EDITED))) > $(ECO_CASES_DIR)/edited.log 2>&1; test $$? -ne 0
	grep '^FAIL' $(ECO_CASES_DIR)/edited.log
	test "$$(grep -c '^FAIL' $(ECO_CASES_DIR)/edited.log)" -eq 1
	grep -qx 'FAIL: limits/expected.hex: lines that differ: 1' $(ECO_CASES_DIR)/edited.log
	@echo "The comparison rejected the edited word as it should"

# Run the limits case in the simulator on the patched RTL
ECO_LIMITS_DIR = $(ECO_DIR)/limits
ECO_LIMITS_PLUSARGS = +test=limits +cases=$(ECO_CASES) $(ECO_PERIOD)
ECO_MISMATCH := '^ERROR: cycle [0-9]+: beat of input cycle [0-9]+$$'
ECO_ALL_SEEN := '^cycle [0-9]+: end, ([0-9]+) beats seen of \1, '

.PHONY: eco-limits
eco-limits: $(ECO_DESIGN)
	@echo "Running the limits case on the patched RTL"
	mkdir -p $(ECO_LIMITS_DIR)
	$(call run_check_simulation,$(ECO_RTL) $(ECO_BENCH_MODELS),stereo_rerender_tb,$(ECO_LIMITS_PLUSARGS),$(ECO_LIMITS_DIR)/release12.log,) \
		|| { tail -20 $(ECO_LIMITS_DIR)/release12.log; exit 1; }
	grep -E '^(cycle [0-9]+: end|BENCH)' $(ECO_LIMITS_DIR)/release12.log
	tail -n 1 $(ECO_LIMITS_DIR)/release12.log | grep -qx 'BENCH PASS'
	@echo "The patched RTL passed the limits case"

# Run it on release 1.1's RTL, which must fail on mismatched data. Every beat must still leave,
# so that a run that lost beats for another reason does not count.
.PHONY: eco-limits-bad
eco-limits-bad: $(ECO_DESIGN)
	@echo "Running the limits case on release 1.1's RTL"
	mkdir -p $(ECO_LIMITS_DIR)
	-$(call run_check_simulation,$(RTL) $(ECO_BENCH_MODELS),stereo_rerender_tb,$(ECO_LIMITS_PLUSARGS),$(ECO_LIMITS_DIR)/release11.log,)
	grep -E -A2 $(ECO_MISMATCH) $(ECO_LIMITS_DIR)/release11.log | head -n 6
	grep -E '^(cycle [0-9]+: end|BENCH)' $(ECO_LIMITS_DIR)/release11.log
	grep -qE $(ECO_MISMATCH) $(ECO_LIMITS_DIR)/release11.log
	grep -qE $(ECO_ALL_SEEN) $(ECO_LIMITS_DIR)/release11.log
	! grep -qx 'BENCH PASS' $(ECO_LIMITS_DIR)/release11.log
	tail -n 1 $(ECO_LIMITS_DIR)/release11.log | grep -qx 'BENCH FAIL'
	@echo "Release 1.1's RTL failed the limits case as it should"

# Model self-test of the copy, which must pass on the patched model and fail on each planted fault.
# A fault run must end on the self-test's own verdict, so that a copy without the limit faults, whose
# argument parser rejects their names, does not count as caught.
ECO_MODEL_TEST_DIR = $(ECO_DIR)/model_test
ECO_MODEL_FAULTS := coefficients fit rebuild fill view_map fifo limit pass_through

.PHONY: eco-model-test
eco-model-test: $(ECO_DESIGN)
	mkdir -p $(ECO_MODEL_TEST_DIR)
	python3 $(ECO_SRC)/tests/model_selftest.py
	@for fault in $(ECO_MODEL_FAULTS); do \
		echo "Planting fault $$fault in the copy's model"; \
		log=$(ECO_MODEL_TEST_DIR)/fault_$$fault.log; \
		if python3 $(ECO_SRC)/tests/model_selftest.py --break $$fault > $$log 2>&1; then \
			echo "The self-test missed the planted fault $$fault"; exit 1; fi; \
		tail -n 1 $$log | grep '^MODEL SELFTEST FAIL' || { tail -n 5 $$log; exit 1; }; \
	done; echo "The copy's self-test caught every planted fault"

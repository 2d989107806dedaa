VERIF ?= build/verif
VERIF_NETLIST ?= $(FLOW)/final/$(TOP).v
export VERIF_LEVEL := $(LEVEL)

# bad inputs of the checks, which a level may set to its own
SCAN_BAD_NETLIST ?= tests/cases/checks/bad_netlist.v
THROUGHPUT_BAD_CONFIG ?= signoff/frx_130.toml
THROUGHPUT_BAD_PERIOD ?= 8.47
THROUGHPUT_BAD_MINIMUM ?= 130.0
MACRO_POWER_BAD_GRADE ?= frx_130
MACRO_POWER_CORE ?=
export PYTHONDONTWRITEBYTECODE = 1

# the scripts fill in {top} and {files}, and gate-level runs drop the cells' specify blocks
export VERIF_SIM_RTL = $(SIMULATE) --seed 1 --threads 4 --build-threads 4 --top {top} -f {files}
export VERIF_SIM_GATES = $(SIMULATE) -nospecify --seed 1 --threads 4 --build-threads 4 --top {top} -f {files}

.PHONY: verif verif-scan verif-reset verif-reset-gates verif-latency verif-latency-rtl verif-latency-gates verif-throughput \
        test-verif test-verif-scan test-verif-reset test-verif-latency test-verif-throughput

verif: verif-scan verif-reset verif-latency verif-throughput

verif-scan:
	$(PYTHON) verif/scan/run.py --netlist $(VERIF_NETLIST) --work $(VERIF)/scan

verif-reset:
	$(PYTHON) verif/reset/run.py --work $(VERIF)/reset

verif-reset-gates:
	$(PYTHON) verif/reset/run.py --netlist $(VERIF_NETLIST) --work $(VERIF)/reset_gates

verif-latency: verif-latency-rtl verif-latency-gates

verif-latency-rtl:
	$(PYTHON) verif/latency/run.py --work $(VERIF)/latency_rtl

verif-latency-gates:
	$(PYTHON) verif/latency/run.py --netlist $(VERIF_NETLIST) --work $(VERIF)/latency_gates

# the workload at each grade's symbol clock period against that grade's minimum
verif-throughput:
	$(PYTHON) verif/throughput/run.py $(addprefix --config ,$(GRADE_CONFIGS)) --work $(VERIF)/throughput

# each check must fail on its bad input
test-verif: test-verif-scan test-verif-reset test-verif-latency test-verif-throughput

test-verif-scan:
	! $(PYTHON) verif/scan/run.py --netlist $(SCAN_BAD_NETLIST) --work $(VERIF)/scan_bad
	@echo "scan check failed on $(SCAN_BAD_NETLIST) as it must"

test-verif-reset:
	@mkdir -p $(VERIF)
	! $(PYTHON) verif/reset/run.py --patch tests/cases/checks/no_pass_reset.patch --work $(VERIF)/reset_bad > $(VERIF)/reset_bad.txt 2>&1
	! grep -q "does not apply" $(VERIF)/reset_bad.txt
	grep "dfr_pass" $(VERIF)/reset_bad.txt | head -3
	@echo "reset check failed on tests/cases/checks/no_pass_reset.patch as it must"

test-verif-latency:
	! $(PYTHON) verif/latency/run.py --frames tests/cases/checks/bad_frames.txt --work $(VERIF)/latency_bad
	@echo "latency check failed on tests/cases/checks/bad_frames.txt as it must"

# deliberate mutants on copies of the rtl: each of the first list is proved equal to its unit by the
# equivalence tool, and each of the second, given as patch:bench, must fail that unit bench
MUTANTS_EQUAL ?= tests/cases/mutants/lane_axis_bit0.patch
MUTANTS_CAUGHT ?= tests/cases/mutants/track_normal_load.patch:track
MUTATE = $(PYTHON) tools/mutant.py

.PHONY: prove-mutants catch-mutants test-prove-mutants test-catch-mutants

prove-mutants:
	@for patch in $(MUTANTS_EQUAL); do \
	    $(MUTATE) prove --patch $$patch --work $(VERIF)/mutants/$$(basename $$patch .patch) --sdc $(FUNC_SDC) \
	        --clock sym_clk --clock cfg_clk $(DESIGN_FILES) || exit 1; \
	done

catch-mutants:
	@for pair in $(MUTANTS_CAUGHT); do \
	    patch=$${pair%%:*}; \
	    $(MUTATE) catch --patch $$patch --bench $${pair##*:} --simulate "$(SIMULATE)" \
	        --work $(VERIF)/mutants/$$(basename $$patch .patch)_catch || exit 1; \
	done

test-prove-mutants:
	@mkdir -p $(VERIF)
	! $(MUTATE) prove --patch tests/cases/checks/lane_axis_bit1.patch --work $(VERIF)/mutants/lane_axis_bit1 --sdc $(FUNC_SDC) \
	    --clock sym_clk --clock cfg_clk $(DESIGN_FILES) > $(VERIF)/mutants_bad.txt 2>&1
	grep "against the original RTL: NOT equivalent (exit 1)" $(VERIF)/mutants_bad.txt
	@echo "mutant proof failed on tests/cases/checks/lane_axis_bit1.patch as it must"

test-catch-mutants:
	@mkdir -p $(VERIF)
	! $(MUTATE) catch --patch tests/cases/checks/track_sine_sign.patch --bench track --simulate "$(SIMULATE)" \
	    --work $(VERIF)/mutants/track_sine_sign_catch > $(VERIF)/mutants_uncaught.txt 2>&1
	grep "track_sine_sign.patch NOT caught" $(VERIF)/mutants_uncaught.txt
	@echo "mutant catch failed on tests/cases/checks/track_sine_sign.patch as it must"

# each SRAM macro's accesses and pin toggles on the workload at each grade, at the Liberty's energies, beside
# the power list of a sign-off run (POWER_SIGNOFF, so after one)

.PHONY: macro-power test-macro-power

macro-power:
	$(PYTHON) verif/macro_power/run.py $(addprefix --config ,$(GRADE_CONFIGS)) --signoff $(POWER_SIGNOFF) \
	    --work $(VERIF)/macro_power

# the workload count without u_bchbuf_1, then a Liberty whose 256x64 clock pin has no internal power
test-macro-power:
	@test -e $(VERIF)/macro_power/$(MACRO_POWER_BAD_GRADE).log || $(MAKE) --no-print-directory macro-power
	@mkdir -p $(VERIF)/macro_power_bad
	grep -v "u_bchbuf_1\\." $(VERIF)/macro_power/$(MACRO_POWER_BAD_GRADE).log > $(VERIF)/macro_power_bad/no_bchbuf_1.log
	! $(PYTHON) verif/macro_power/run.py --config signoff/$(MACRO_POWER_BAD_GRADE).toml --signoff $(POWER_SIGNOFF) \
	    --counts $(MACRO_POWER_BAD_GRADE)=$(VERIF)/macro_power_bad/no_bchbuf_1.log --work $(VERIF)/macro_power_bad > $(VERIF)/macro_power_bad/missing.txt
	grep "^macro power $(MACRO_POWER_BAD_GRADE): no count for $(MACRO_POWER_CORE)u_bchbuf_1.u_macro in the workload run" $(VERIF)/macro_power_bad/missing.txt
	! $(PYTHON) verif/macro_power/run.py --config signoff/$(MACRO_POWER_BAD_GRADE).toml --signoff $(POWER_SIGNOFF) \
	    --counts $(MACRO_POWER_BAD_GRADE)=$(VERIF)/macro_power/$(MACRO_POWER_BAD_GRADE).log \
	    --liberty RM_IHPSG13_1P_256x64_c2_bm_bist=tests/cases/checks/sram_no_clock_power.lib \
	    --work $(VERIF)/macro_power_bad > $(VERIF)/macro_power_bad/liberty.txt
	grep "^macro power $(MACRO_POWER_BAD_GRADE): .*pin A_CLK has no internal power table" $(VERIF)/macro_power_bad/liberty.txt
	@echo "macro power count failed without u_bchbuf_1 and on tests/cases/checks/sram_no_clock_power.lib as it must"

# frx: the 130 MHz grade's minimum is not met at the 118 MHz grade's period; frx_x2: its own minimum is not
# met at a period 0.03 ns longer than its grade's
test-verif-throughput:
	@mkdir -p $(VERIF)
	! $(PYTHON) verif/throughput/run.py --config $(THROUGHPUT_BAD_CONFIG) --period $(THROUGHPUT_BAD_PERIOD) \
	    --work $(VERIF)/throughput_bad > $(VERIF)/throughput_bad.txt
	grep "^throughput $(basename $(notdir $(THROUGHPUT_BAD_CONFIG))): .* at $(THROUGHPUT_BAD_PERIOD) ns misses the minimum of $(THROUGHPUT_BAD_MINIMUM) Msym/s" \
	    $(VERIF)/throughput_bad.txt
	@echo "throughput check failed at $(THROUGHPUT_BAD_PERIOD) ns against the minimum of $(THROUGHPUT_BAD_MINIMUM) Msym/s as it must"

VERIF ?= build/verif
VERIF_NETLIST ?= $(FLOW)/final/frx.v
export PYTHONDONTWRITEBYTECODE = 1

# the scripts fill in {top} and {files}, and gate-level runs drop the cells' specify blocks
export VERIF_SIM_RTL = $(SIMULATE) --seed 1 --threads 4 --build-threads 4 --top {top} -f {files}
export VERIF_SIM_GATES = $(SIMULATE) -nospecify --seed 1 --threads 4 --build-threads 4 --top {top} -f {files}

.PHONY: verif verif-scan verif-reset verif-reset-gates verif-latency verif-latency-rtl verif-latency-gates \
        test-verif test-verif-scan test-verif-reset test-verif-latency

verif: verif-scan verif-reset verif-latency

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

# each check must fail on its bad input
test-verif: test-verif-scan test-verif-reset test-verif-latency

test-verif-scan:
	! $(PYTHON) verif/scan/run.py --netlist tests/cases/checks/bad_netlist.v --work $(VERIF)/scan_bad
	@echo "scan check failed on tests/cases/checks/bad_netlist.v as it must"

test-verif-reset:
	@mkdir -p $(VERIF)
	! $(PYTHON) verif/reset/run.py --patch tests/cases/checks/no_pass_reset.patch --work $(VERIF)/reset_bad > $(VERIF)/reset_bad.txt 2>&1
	! grep -q "does not apply" $(VERIF)/reset_bad.txt
	grep "dfr_pass" $(VERIF)/reset_bad.txt | head -3
	@echo "reset check failed on tests/cases/checks/no_pass_reset.patch as it must"

test-verif-latency:
	! $(PYTHON) verif/latency/run.py --frames tests/cases/checks/bad_frames.txt --work $(VERIF)/latency_bad
	@echo "latency check failed on tests/cases/checks/bad_frames.txt as it must"

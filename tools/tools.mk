SYNTHESIZE = gatesyn tools/synth.tcl
PNR = FLOW_HOOKS=tools/pnr_hooks.tcl laypnr -exit
SIMULATE = poppy sim
PROVE = $(PYTHON) tools/equiv.py

# unit benches: tb/unit/NAME.f lists the files of a bench, whose top is the first module of tb/unit/NAME_tb.sv;
# NAME_x2.f without a bench of its own runs the bench and vectors script of NAME at two lanes
UNIT_LISTS := $(wildcard tb/unit/*.f)
UNIT_PASSES := $(UNIT_LISTS:tb/unit/%.f=$(FLOW)/unit/%.pass)
unit_base = $(if $(wildcard tb/unit/$*_tb.sv),$*,$(patsubst %_x2,%,$*))
unit_lanes = $(if $(filter-out $*,$(unit_base)),--lanes 2)

$(FLOW)/unit/%.pass: tb/unit/%.f FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $(@D)/$*.sum @$< $(wildcard tb/unit/$(unit_base)_vectors.py) $(wildcard model/frx_model/*.py)
	@if [ ! -e $@ ] || [ $(@D)/$*.sum -nt $@ ]; then \
	    echo "unit $*"; \
	    if [ -e tb/unit/$(unit_base)_vectors.py ]; then $(PYTHON) tb/unit/$(unit_base)_vectors.py $(unit_lanes) > $(@D)/$*.vectors.log 2>&1 || { tail -20 $(@D)/$*.vectors.log; exit 1; }; fi; \
	    $(SIMULATE) -f $< --top $$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tb/unit/$(unit_base)_tb.sv | head -1) --seed 1 > $(@D)/$*.log 2>&1 && touch $@ || { tail -20 $(@D)/$*.log; rm -f $@; exit 1; }; \
	fi

.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck openroad klayout; do \
	    command -v $$tool >/dev/null || { echo "tools: $$tool is not installed on this machine"; exit 1; }; \
	done
include tools/verif.mk

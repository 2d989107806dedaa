PYTHON ?= python3
TOP := frx
FLOW := build/flow
DESIGN_FILES ?= $(shell $(PYTHON) scripts/design_files.py)
CELL_AREA ?= netlist
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/frx.toml

include tools/tools.mk

.PHONY: all synth floorplan place picture check-floorplan test-check-floorplan flow-checks equiv early unit ci-flow ci FORCE

all: place

# synthesis
synth: $(FLOW)/synth/$(TOP).v

$(FLOW)/synth.sum: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(DESIGN_FILES) $(FUNC_SDC) tools/synth.tcl

$(FLOW)/synth/$(TOP).v: $(FLOW)/synth.sum
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(TOP) $(FUNC_SDC) $(@D) $(DESIGN_FILES) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/count_cells.py $@ | tee $(@D)/cells.txt

# floorplan, scan flops and power grid
floorplan: $(FLOW)/floorplan/floorplan.odb

FLOORPLAN_SCRIPTS := flow/settings.tcl flow/load.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl

$(FLOW)/floorplan.sum: $(FLOW)/synth/$(TOP).v FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) CELL_AREA=$(CELL_AREA)

$(FLOW)/floorplan/floorplan.odb: $(FLOW)/floorplan.sum
	@mkdir -p $(@D)
	FLOW_NETLIST=$(FLOW)/synth/$(TOP).v FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D) FLOW_CELL_AREA=$(CELL_AREA) \
	    $(PNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -30 $(@D)/floorplan.log; exit 1; }

# global placement, scan chains, repair and detailed placement
place: $(FLOW)/place/place.odb

PLACE_SCRIPTS := flow/settings.tcl flow/load.tcl flow/place.tcl flow/scan_stitch.tcl

$(FLOW)/place.sum: $(FLOW)/floorplan/floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW)/floorplan/floorplan.def $(FUNC_SDC) $(PLACE_SCRIPTS)

$(FLOW)/place/place.odb: $(FLOW)/place.sum
	@mkdir -p $(@D)
	FLOW_IN=$(FLOW)/floorplan/floorplan.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D) \
	    $(PNR) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -30 $(@D)/place.log; exit 1; }
	grep -E "^(worst slack|tns)" $(@D)/place.log

# checks of the placed design
flow-checks: $(FLOW)/place/place.odb
	FLOW_IN=$(FLOW)/place/place.odb FLOW_FUNC_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
	    $(PNR) flow/checks.tcl > $(FLOW)/place/checks.log 2>&1 || { grep -E "^check" $(FLOW)/place/checks.log; exit 1; }
	grep -E "^check" $(FLOW)/place/checks.log

check-floorplan: $(FLOW)/place/place.odb
	$(PYTHON) flow/check_floorplan.py --cell-area $(CELL_AREA) $(FLOW)/place/place.def

test-check-floorplan:
	$(PYTHON) flow/check_floorplan.py --expect-failure flow/tests/bad_floorplan.def

picture: $(FLOW)/place/place.odb
	PICTURE_DEF=$(FLOW)/place/place.def PICTURE_PNG=$(FLOW)/frx.png klayout -zz -r flow/picture.py

equiv: $(FLOW)/place/place.odb
	$(PROVE) --top $(TOP) --netlist $(FLOW)/place/place.v --stages $(FLOW)/synth/stages \
	    --work $(FLOW)/equiv $(DESIGN_FILES)

early: $(FLOW)/place/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place/place.def | tee $(FLOW)/place/early.log
	! grep -q '^SIGNOFF \(FAIL\|ERROR\)' $(FLOW)/place/early.log

unit:
	@$(MAKE) --no-print-directory -k $(UNIT_PASSES); status=$$?; \
	    echo "unit: $$(ls $(FLOW)/unit/*.pass 2>/dev/null | wc -l) passed, $$(( $(words $(UNIT_LISTS)) - $$(ls $(FLOW)/unit/*.pass 2>/dev/null | wc -l) )) failed"; \
	    exit $$status

ci-flow: place flow-checks check-floorplan test-check-floorplan

ci:
	bash .ci/run

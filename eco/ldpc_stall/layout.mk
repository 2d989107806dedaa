# release 2.1 in metal: spare cells of release 2.0's routed database take the change, and only the wires and
# vias of Metal1 to Metal5 move
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_LAYOUT_SCRIPTS := eco/ldpc_stall/eco.tcl eco/ldpc_stall/find_nets.py verif/netlist.py flow/settings.tcl \
    flow/load.tcl flow/spef_scale.py flow/mode_slacks.tcl
ECO_VARIABLES = FINAL=$(ECO)/final GDS_DIR=$(ECO)/gds VIEWS=$(ECO)/views VIEWS_WORK=$(ECO)/views_work \
    VERIF=$(ECO)/verif VERIF_NETLIST=$(ECO)/final/$(TOP).v VERIF_DESIGN=$(ECO_DESIGN) \
    FLOORPLAN_DEF=$(ECO)/final/$(TOP).def FLOORPLAN_NETLIST=$(ECO)/synth/$(TOP).v SPARE_DEF=$(ECO)/final/$(TOP).def

# the mutant proofs take the lane and tracking units, which the change leaves as they are
ECO_OWN_CHECKS := verif verif-reset-gates clock-report reset-paths exceptions ir test-ir prove-mutants catch-mutants \
    check-floorplan full-nets mode-timing

.PHONY: eco-layout eco-views eco-picture eco-checks mode-timing lef-compare

eco-layout: $(ECO)/final/final.odb

$(ECO)/final.sum: $(FLOW)/final/final.odb FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ $(FLOW)/final/$(TOP).def $(FUNC_SDC) $(SHIFT_SDC) $(ECO_LAYOUT_SCRIPTS)

# nets found by their function in release 2.0's netlist, then the stage on its database, then both modes
$(ECO)/final/final.odb: $(ECO)/final.sum
	@mkdir -p $(@D)
	$(PYTHON) eco/ldpc_stall/find_nets.py $(FLOW)/final/$(TOP).v --liberty $(ECO_LIBERTY) -o $(@D)/nets.tcl
	ECO_NETS=$(@D)/nets.tcl FLOW_IN=$(FLOW)/final/final.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D) \
	    $(PNR) eco/ldpc_stall/eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	grep -E "^(eco: (flag|STATUS|ID|scan|[0-9]+ spares|arrival|antenna)|stage)" $(@D)/eco.log
	$(MAKE) --no-print-directory mode-timing FINAL=$(@D)

# setup and hold of both modes at both corners, on a routed stage's scaled parasitics
mode-timing: $(FINAL)/final.odb
	for mode in func shift; do \
	    FLOW_MODE=$$mode FLOW_IN=$(FINAL)/final.odb FLOW_SDC=constraints/$$mode.sdc \
	        $(PNR) flow/mode_slacks.tcl > $(FINAL)/timing_$$mode.log 2>&1 || { tail -20 $(FINAL)/timing_$$mode.log; exit 1; }; \
	    grep "^mode" $(FINAL)/timing_$$mode.log; \
	done

eco-views: $(ECO)/final/final.odb
	$(MAKE) --no-print-directory gds views $(ECO_VARIABLES)

# the used spares and the new wires, marked on the block
eco-picture: $(ECO)/gds/frx_eco.png

$(ECO)/gds/frx_eco.png: $(ECO)/final/final.odb flow/eco_picture.py
	@mkdir -p $(@D)
	PICTURE_DEF=$(ECO)/final/$(TOP).def PICTURE_SPARES=$(ECO)/final/spares.txt PICTURE_PNG=$@ \
	    klayout -zz -r flow/eco_picture.py > $(@D)/eco_picture.log 2>&1 || { tail -20 $(@D)/eco_picture.log; exit 1; }
	tail -1 $(@D)/eco_picture.log

# outline, pins and obstructions of release 2.1's LEF against release 2.0's
lef-compare:
	$(PYTHON) scripts/lef_compare.py $(VIEWS)/$(TOP).lef $(ECO)/views/$(TOP).lef

# the project's own checks on release 2.1's database, with the masks and the LEF against release 2.0's
eco-checks:
	@mkdir -p $(RESULTS)
	status=0; \
	for target in $(ECO_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$target $(ECO_VARIABLES) > $(RESULTS)/eco_$$target.log 2>&1; then echo "eco $$target: pass"; \
	    else echo "eco $$target: FAIL"; status=1; fi; \
	done; \
	for target in mask-list test-mask-list lef-compare; do \
	    if $(MAKE) --no-print-directory $$target > $(RESULTS)/eco_$$target.log 2>&1; then echo "eco $$target: pass"; \
	    else echo "eco $$target: FAIL"; status=1; fi; \
	done; \
	exit $$status

PYTHON ?= python3
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# levels: frx, release 3.1's macro at one lane and both grades, and frx_x2, the two-lane derivative at 118 MHz,
# each in a flow folder of its own (make LEVEL=frx_x2 place)
LEVEL ?= frx
ifeq ($(LEVEL),frx)
TOP := frx
FLOW ?= build/flow
DESIGN := design.json
# one database serves both grades; the flow closes at the 130 MHz grade's period
SYM_PERIOD ?= 7.69
SIGNOFF_CONFIG := signoff/frx_130.toml
GRADE_CONFIGS := signoff/frx_130.toml signoff/frx.toml
LEVEL_SETTINGS :=
LEVEL_PINS :=
else ifeq ($(LEVEL),frx_x2)
TOP := frx_x2
FLOW ?= build/x2
DESIGN := design_x2.json
SYM_PERIOD ?= 8.47
SIGNOFF_CONFIG := signoff/frx_x2.toml
GRADE_CONFIGS := signoff/frx_x2.toml
LEVEL_SETTINGS := flow/settings_frx_x2.tcl
LEVEL_PINS := flow/pins_x2.txt
VIEWS ?= build/views_x2
RESULTS ?= build/results_x2
HANDOFF_GRADES ?= frx_x2:8.47
POWER_GRADES ?= frx_x2:8.47
CURRENT_DIR ?= build/signoff/frx_x2/ir
CI_SIGNOFF_OUT ?= build/signoff_ci_x2
VERIF ?= build/verif_x2
SCAN_BAD_NETLIST := tests/cases/checks/bad_netlist_x2.v
THROUGHPUT_BAD_CONFIG := signoff/frx_x2.toml
THROUGHPUT_BAD_PERIOD := 8.5
THROUGHPUT_BAD_MINIMUM := 236.0
MACRO_POWER_BAD_GRADE := frx_x2
MACRO_POWER_CORE := u_frx.
else
$(error LEVEL is frx or frx_x2, not $(LEVEL))
endif
export SYM_PERIOD
export FLOW_LEVEL := $(LEVEL)
DESIGN_FILES ?= $(shell $(PYTHON) scripts/design_files.py --design $(DESIGN))
FINAL ?= $(FLOW)/final
GDS_DIR ?= $(FLOW)/gds

include tools/tools.mk

.PHONY: all outline synth floorplan place unit-slacks cts route global-route eco gds clock-report reset-paths test-reset-paths reset-tree test-reset-tree exceptions test-exceptions ir test-ir feed-points views test-handoff-sdc view-tables signoff release model picture check-floorplan test-check-floorplan flow-checks equiv early unit ci-flow signoff-ci ci mode-timing FORCE

all: place

# synthesis
synth: $(FLOW)/synth/$(TOP).v

$(FLOW)/synth.sum: FORCE
	@$(PYTHON) scripts/stamp.py $@ SYM_PERIOD=$(SYM_PERIOD) $(DESIGN_FILES) $(FUNC_SDC) tools/synth.tcl

$(FLOW)/synth/$(TOP).v: $(FLOW)/synth.sum
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(TOP) $(FUNC_SDC) $(@D) $(DESIGN_FILES) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/count_cells.py $@ | tee $(@D)/cells.txt

# floorplan, scan flops and power grid
floorplan: $(FLOW)/floorplan/floorplan.odb

FLOORPLAN_SCRIPTS := flow/settings.tcl flow/load.tcl flow/floorplan.tcl flow/pins.txt flow/scan_swap.tcl flow/pdn.tcl flow/version_ties.tcl $(LEVEL_SETTINGS) $(LEVEL_PINS)

$(FLOW)/floorplan.sum: $(FLOW)/synth/$(TOP).v FORCE
	@$(PYTHON) scripts/stamp.py $@ SYM_PERIOD=$(SYM_PERIOD) $< $(FUNC_SDC) $(SHIFT_SDC) $(FLOORPLAN_SCRIPTS)

$(FLOW)/floorplan/floorplan.odb: $(FLOW)/floorplan.sum
	@mkdir -p $(@D)
	FLOW_NETLIST=$(FLOW)/synth/$(TOP).v FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D) \
	    $(PNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -30 $(@D)/floorplan.log; exit 1; }

# global placement, scan chains, repair and detailed placement
place: $(FLOW)/place/place.odb

PLACE_SCRIPTS := flow/settings.tcl flow/load.tcl flow/place.tcl flow/read_flops.tcl flow/reset_nets.tcl flow/reset_synchronizers.tcl flow/reset_tree.tcl flow/scan_stitch.tcl flow/spares.tcl flow/version_row.tcl $(LEVEL_SETTINGS)

$(FLOW)/place.sum: $(FLOW)/floorplan/floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ SYM_PERIOD=$(SYM_PERIOD) $(FLOW)/floorplan/floorplan.def $(FUNC_SDC) $(SHIFT_SDC) $(PLACE_SCRIPTS)

$(FLOW)/place/place.odb: $(FLOW)/place.sum
	@mkdir -p $(@D)
	FLOW_IN=$(FLOW)/floorplan/floorplan.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D) \
	    $(PNR) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -30 $(@D)/place.log; exit 1; }
	grep -E "^(stage|worst slack|tns)" $(@D)/place.log

# clock trees, timing repair at both corners
cts: $(FLOW)/cts/cts.odb

CTS_SCRIPTS := flow/settings.tcl flow/load.tcl flow/cts.tcl flow/clock_figures.tcl flow/reset_nets.tcl $(LEVEL_SETTINGS)

$(FLOW)/cts.sum: $(FLOW)/place/place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ SYM_PERIOD=$(SYM_PERIOD) $(FLOW)/place/place.def $(FUNC_SDC) $(SHIFT_SDC) $(CTS_SCRIPTS)

$(FLOW)/cts/cts.odb: $(FLOW)/cts.sum
	@mkdir -p $(@D)
	FLOW_IN=$(FLOW)/place/place.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D) \
	    $(PNR) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -30 $(@D)/cts.log; exit 1; }
	grep -E "^(stage|worst slack|tns)" $(@D)/cts.log

# global and detailed routing, antennas, fill
route: $(FLOW)/route/route.odb
global-route: $(FLOW)/global/global.odb

ROUTE_SCRIPTS := flow/settings.tcl flow/load.tcl flow/route.tcl flow/spef_scale.py $(LEVEL_SETTINGS)

$(FLOW)/route.sum: $(FLOW)/cts/cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ SYM_PERIOD=$(SYM_PERIOD) $(FLOW)/cts/cts.def $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_SCRIPTS)

$(FLOW)/route/route.odb: $(FLOW)/route.sum
	@mkdir -p $(@D)
	FLOW_IN=$(FLOW)/cts/cts.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D) \
	    $(PNR) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; }
	grep -E "^(stage|worst slack|tns)" $(@D)/route.log

$(FLOW)/global/global.odb: $(FLOW)/route.sum
	@mkdir -p $(@D)
	FLOW_IN=$(FLOW)/cts/cts.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D) FLOW_GLOBAL_ONLY=1 \
	    $(PNR) flow/route.tcl > $(@D)/global.log 2>&1 || { tail -30 $(@D)/global.log; exit 1; }
	grep -E "^(stage|worst slack|tns)|overflow" $(@D)/global.log

# eco on the routed database for the last design rule misses
eco: $(FLOW)/final/final.odb

ECO_SCRIPTS := flow/settings.tcl flow/load.tcl flow/eco.tcl flow/spef_scale.py $(LEVEL_SETTINGS)

$(FLOW)/final.sum: $(FLOW)/route/route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ SYM_PERIOD=$(SYM_PERIOD) $(FLOW)/route/$(TOP).def $(FUNC_SDC) $(SHIFT_SDC) $(ECO_SCRIPTS)

$(FLOW)/final/final.odb: $(FLOW)/final.sum
	@mkdir -p $(@D)
	FLOW_IN=$(FLOW)/route/route.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D) \
	    $(PNR) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	grep -E "^(eco: [0-9]|stage|worst slack|tns)" $(@D)/eco.log

# layout stream with the kit's cell and sram views, and a small picture of units, macros, straps and pins
gds: $(GDS_DIR)/$(TOP).gds $(GDS_DIR)/$(TOP).png

$(GDS_DIR)/$(TOP).gds: $(FINAL)/final.odb flow/gds.py
	@mkdir -p $(@D)
	GDS_DEF=$(FINAL)/$(TOP).def GDS_OUT=$@ klayout -zz -r flow/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

$(GDS_DIR)/$(TOP).png: $(FINAL)/final.odb flow/picture.py
	@mkdir -p $(@D)
	PICTURE_DEF=$(FINAL)/$(TOP).def PICTURE_PNG=$@ klayout -zz -r flow/picture.py > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	tail -1 $(@D)/picture.log

# clock insertion and skew, and static drop, on the routed layout
clock-report: $(FINAL)/final.odb
	FLOW_IN=$(FINAL)/final.odb FLOW_SDC=$(FUNC_SDC) $(PNR) flow/clock_report.tcl > $(FINAL)/clock.log 2>&1; \
	    status=$$?; grep -E "^(clock|FIGURE)" $(FINAL)/clock.log; exit $$status

# no output port may change through an asynchronous clear or preset; the bad input must fail
reset-paths: $(FINAL)/final.odb
	FLOW_CORNER=slow FLOW_IN=$(FINAL)/final.odb FLOW_SDC=$(FUNC_SDC) $(PNR) flow/reset_paths.tcl > $(FINAL)/reset_paths.log 2>&1; \
	    status=$$?; grep -E "^reset" $(FINAL)/reset_paths.log | tail -20; exit $$status

test-reset-paths:
	@mkdir -p $(FLOW)
	! FLOW_CORNER=slow FLOW_IN=tests/cases/checks/reset_paths_bad.v FLOW_TOP=reset_paths_bad FLOW_SDC=tests/cases/checks/reset_paths_bad.sdc \
	    $(PNR) flow/reset_paths.tcl > $(FLOW)/reset_paths_bad.log 2>&1
	grep -q "^reset: q is driven through a clear or preset" $(FLOW)/reset_paths_bad.log
	@echo "reset path check failed on tests/cases/checks/reset_paths_bad.v as it must"

# the reset, scan-enable and test-mode distribution on the routed layout, each corner in a session of its own;
# the bad input, a clear net behind a string of six buffers on a short period, must fail
RESET_CORNERS := slow typ fast

reset-tree: $(FINAL)/final.odb
	status=0; \
	for corner in $(RESET_CORNERS); do \
	    FLOW_CORNER=$$corner FLOW_IN=$(FINAL)/final.odb FLOW_SDC=$(FUNC_SDC) $(PNR) flow/reset_report.tcl \
	        > $(FINAL)/reset_tree_$$corner.log 2>&1 || status=1; \
	    grep -E "^(reset|FIGURE)" $(FINAL)/reset_tree_$$corner.log; \
	done; \
	exit $$status

test-reset-tree:
	@mkdir -p $(FLOW)
	! FLOW_CORNER=slow FLOW_IN=tests/cases/checks/reset_tree_bad.v FLOW_TOP=reset_tree_bad FLOW_SDC=tests/cases/checks/reset_tree_bad.sdc \
	    FLOW_SHIFT_SDC=tests/cases/checks/reset_tree_bad.sdc $(PNR) flow/reset_report.tcl > $(FLOW)/reset_tree_bad.log 2>&1
	grep -q "^reset: sym_clear holds a string of 6 repeaters, over its aim of 4" $(FLOW)/reset_tree_bad.log
	grep -q "^reset: sym_clear misses its delay aim in slow" $(FLOW)/reset_tree_bad.log
	@echo "reset distribution check failed on tests/cases/checks/reset_tree_bad.v as it must"

# no path launched and captured by sym_clk may lie under an exception, in either mode; the bad input must fail
exceptions: $(FINAL)/final.odb
	status=0; \
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	    log=$(FINAL)/exceptions_$$(basename $$sdc .sdc).log; \
	    FLOW_CORNER=slow FLOW_IN=$(FINAL)/final.odb FLOW_SDC=$$sdc $(PNR) flow/exceptions.tcl > $$log 2>&1 || status=1; \
	    grep -E "^exceptions" $$log | grep -v ":     "; \
	done; \
	exit $$status

test-exceptions:
	@mkdir -p $(FLOW)
	! FLOW_CORNER=slow FLOW_IN=tests/cases/checks/exceptions_bad.v FLOW_TOP=exceptions_bad FLOW_SDC=tests/cases/checks/exceptions_bad.sdc \
	    $(PNR) flow/exceptions.tcl > $(FLOW)/exceptions_bad.log 2>&1
	grep -q "^exceptions: .* covers the sym_clk path from launch_reg/Q to capture_reg/D" $(FLOW)/exceptions_bad.log
	@echo "exception check failed on tests/cases/checks/exceptions_bad.sdc as it must"

# static drop, fed where the chip's TopMetal2 straps cross the block's TopMetal1 straps. The feed points are
# the sign-off's, so the check stops when that list differs from the routed layout's crossings.
FEED_POINTS := signoff/$(TOP).sources.toml

feed-points: $(FINAL)/final.odb
	$(PYTHON) flow/feed_points.py $(FINAL)/$(TOP).def -o $(FEED_POINTS)

ir: $(FINAL)/final.odb
	$(PYTHON) flow/feed_points.py $(FINAL)/$(TOP).def -o $(FINAL)/feed_points.toml
	@cmp -s $(FINAL)/feed_points.toml $(FEED_POINTS) || { echo "ir: $(FEED_POINTS) differs from the crossings of this layout (make feed-points)"; exit 1; }
	FLOW_FEED=$(FEED_POINTS) FLOW_IN=$(FINAL)/final.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(FINAL) $(PNR) flow/ir.tcl > $(FINAL)/ir.log 2>&1; \
	    status=$$?; grep -E "^(ir|FIGURE|Error)" $(FINAL)/ir.log; exit $$status

test-ir: $(FINAL)/final.odb
	@mkdir -p $(FLOW)/ir_bad
	! FLOW_FEED=tests/cases/checks/ir_bad_feed.toml FLOW_IN=$(FINAL)/final.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(FLOW)/ir_bad \
	    $(PNR) flow/ir.tcl > $(FLOW)/ir_bad/ir.log 2>&1
	grep -q "^ir: VDD drops over its limit" $(FLOW)/ir_bad/ir.log
	grep -q "ir: VSS feed point .* lies on no TopMetal1 strap of VSS" $(FLOW)/ir_bad/ir.log
	@echo "drop check failed on tests/cases/checks/ir_bad_feed.toml as it must"

# current density of the supply straps and vias, from the segment currents of the 130 MHz grade's
# sign-off drop check on the routed DEF; another run's files can be given with CURRENT_DIR and CURRENT_DEF
CURRENT_DIR ?= build/signoff/frx_130/ir
CURRENT_DEF ?= $(FINAL)/$(TOP).def
CURRENT_BAD := tests/cases/checks/current_density_bad

.PHONY: current-density test-current-density

current-density:
	$(PYTHON) scripts/current_density.py $(CURRENT_DEF) $(CURRENT_DIR)/VDD.current.csv $(CURRENT_DIR)/VSS.current.csv

test-current-density:
	@mkdir -p $(FLOW)
	! $(PYTHON) scripts/current_density.py $(CURRENT_BAD)/grid.def $(CURRENT_BAD)/VDD.current.csv $(CURRENT_BAD)/VSS.current.csv \
	    > $(FLOW)/current_density_bad.log
	grep "^current density: over the kit's limit on Metal1 wire, TopVia1 via" $(FLOW)/current_density_bad.log
	! $(PYTHON) scripts/current_density.py $(CURRENT_BAD)/grid.def $(CURRENT_BAD)/VSS.unreadable.csv > $(FLOW)/current_density_unreadable.log
	grep "VSS.unreadable.csv:3: cannot read the line" $(FLOW)/current_density_unreadable.log
	@echo "current density check failed on $(CURRENT_BAD) as it must"

# hand-off views; each Liberty corner in a session of its own, timed on its own scaled parasitics, from
# constraints without the driving cell, which would otherwise be counted into every arc of the model
VIEWS ?= build/views
VIEWS_WORK ?= $(FLOW)/views
STA ?= sta

# the functional constraints are written once for each grade with its symbol clock period as a number
# (frx_130_func_slow.sdc), while shift runs at 40 ns in both grades and so gets one file per corner
# (frx_shift_slow.sdc)
HANDOFF_GRADES ?= frx_130:7.69 frx_118:8.47
HANDOFF_CORNERS := slow fast
HANDOFF_SDC := $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/$(firstword $(subst :, ,$(grade)))_func_$(corner).sdc)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/$(TOP)_shift_$(corner).sdc)

views: $(VIEWS)/$(TOP).lef $(VIEWS_WORK)/func_sdc.done $(VIEWS_WORK)/shift_sdc.done
	@for file in $(HANDOFF_SDC); do test -s $$file || { echo "views: $$file was not written"; exit 1; }; done
	@echo "views: $(words $(HANDOFF_SDC)) constraint files, LEF, netlist, and Liberty and SPEF at $(HANDOFF_CORNERS) in $(VIEWS)"

$(VIEWS)/$(TOP).lef: $(FINAL)/final.odb $(GDS_DIR)/$(TOP).gds $(FUNC_SDC) flow/settings.tcl flow/load.tcl flow/views.tcl flow/spef_scale.py
	@mkdir -p $(@D) $(VIEWS_WORK)
	grep -v set_driving_cell $(FUNC_SDC) > $(VIEWS_WORK)/$(TOP)_model.sdc
	for corner in $(HANDOFF_CORNERS); do \
	    FLOW_CORNER=$$corner FLOW_IN=$(FINAL)/final.odb FLOW_SDC=$(VIEWS_WORK)/$(TOP)_model.sdc FLOW_OUT=$(@D) \
	        $(PNR) flow/views.tcl > $(VIEWS_WORK)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS_WORK)/views_$$corner.log; exit 1; }; \
	done
	cp $(GDS_DIR)/$(TOP).gds $(@D)/$(TOP).gds

# constraints for the chip with the clock arrivals of the routed tree at each corner as numbers, each file
# read at its corner in plain OpenSTA with the views' netlist and parasitics, where any warning fails.
# The arrivals do not depend on the period, so one session per mode and corner serves both grades.
$(VIEWS_WORK)/%_sdc.done: constraints/%.sdc $(VIEWS)/$(TOP).lef flow/arrivals.tcl flow/sdc_read.tcl scripts/handoff_sdc.py
	for corner in $(HANDOFF_CORNERS); do \
	    FLOW_CORNER=$$corner FLOW_IN=$(FINAL)/final.odb FLOW_SPEF=$(VIEWS)/$(TOP)_$$corner.spef FLOW_SDC=$< FLOW_OUT=$(VIEWS_WORK)/$*_$$corner.txt \
	        $(PNR) flow/arrivals.tcl > $(VIEWS_WORK)/arrivals_$*_$$corner.log 2>&1 || { tail -20 $(VIEWS_WORK)/arrivals_$*_$$corner.log; exit 1; }; \
	    if grep -q 'env(SYM_PERIOD)' $<; then grades="$(HANDOFF_GRADES)"; else grades=$(TOP); fi; \
	    for grade in $$grades; do \
	        name=$${grade%%:*}_$*_$$corner; period=$${grade#*:}; \
	        $(PYTHON) scripts/handoff_sdc.py $< $$corner=$(VIEWS_WORK)/$*_$$corner.txt --routed $(FINAL)/final.odb \
	            $$([ "$$period" != "$$grade" ] && echo "--set SYM_PERIOD=$$period --grade $${grade%%:*}") \
	            -o $(VIEWS_WORK)/$$name.sdc || exit 1; \
	        $(call read_sdc_alone,$(VIEWS)/$(TOP).v,$(TOP),$(VIEWS_WORK)/$$name.sdc,$$corner,$(VIEWS_WORK)/read_$$name.log,$(VIEWS)/$(TOP)_$$corner.spef) || exit 1; \
	        grep -H -m1 "^set [a-z]*_period" $(VIEWS_WORK)/$$name.sdc; \
	        cp $(VIEWS_WORK)/$$name.sdc $(VIEWS)/; \
	    done; \
	done
	touch $@

# netlist, top, constraints, corner, log and optional parasitics; the period variable is unset so that
# a file that still reads it fails
read_sdc_alone = { env -u SYM_PERIOD SDC_NETLIST=$(1) SDC_TOP=$(2) SDC_FILE=$(3) SDC_CORNER=$(4) $(if $(6),SDC_SPEF=$(6)) \
    $(STA) -no_init -exit flow/sdc_read.tcl > $(5) 2>&1 && ! grep -E "^(Warning|Error)" $(5); }

test-handoff-sdc:
	@mkdir -p $(FLOW)
	! $(call read_sdc_alone,tests/cases/checks/reset_paths_bad.v,reset_paths_bad,tests/cases/checks/handoff_bad.sdc,slow,$(FLOW)/handoff_bad.log)
	grep -q 'invalid command name "at_mean_arrival"' $(FLOW)/handoff_bad.log
	@echo "constraints read check failed on tests/cases/checks/handoff_bad.sdc as it must"
	! $(call read_sdc_alone,tests/cases/checks/reset_paths_bad.v,reset_paths_bad,tests/cases/checks/handoff_unconstrained.sdc,slow,$(FLOW)/handoff_unconstrained.log)
	grep "^Warning: q is an unconstrained endpoint" $(FLOW)/handoff_unconstrained.log
	@echo "constraints read check failed on tests/cases/checks/handoff_unconstrained.sdc as it must"
	! $(call read_sdc_alone,tests/cases/checks/handoff_held_read.v,handoff_held_read,tests/cases/checks/handoff_held_read.sdc,slow,$(FLOW)/handoff_held_read.log)
	grep "^Warning: mixed_reg/D is an unconstrained endpoint" $(FLOW)/handoff_held_read.log
	! grep "read_reg/D" $(FLOW)/handoff_held_read.log
	grep "^sdc: 1 endpoints fed only by macros without a clock" $(FLOW)/handoff_held_read.log
	@echo "constraints read check failed on tests/cases/checks/handoff_held_read.v, where an unconstrained port joins the held macro data, as it must"
	printf "sym_clk 1.0 1.0 1.0 a/CLK\ncfg_clk 1.0 1.0 1.0 b/CLK\n" > $(FLOW)/handoff_arrivals.txt
	! $(PYTHON) scripts/handoff_sdc.py $(FUNC_SDC) slow=$(FLOW)/handoff_arrivals.txt --routed none \
	    -o $(FLOW)/handoff_no_period.sdc 2> $(FLOW)/handoff_no_period.log
	grep -F "no value given for" $(FLOW)/handoff_no_period.log | grep -F "env(SYM_PERIOD)"
	@echo "hand-off constraints without a grade's period were refused as they must be"

# the views' LEF against release 2.0's: outline and pins must be equal, obstructions are reported by layer.
# The reference is a summary of release 2.0's LEF, which make lef-reference rewrites from LEF_RELEASE.
LEF_REFERENCE_frx := signoff/frx_2_0.lef_summary
LEF_REFERENCE_frx_x2 := signoff/frx_x2_4_0.lef_summary
LEF_REFERENCE := $(LEF_REFERENCE_$(LEVEL))
LEF_RELEASE ?=
LEF_RELEASE_SOURCE ?= release 2.0's LEF of release run R23 at commit b9079c7 (byte-identical to release run R20's)

.PHONY: lef-compare lef-reference test-lef-compare

lef-compare: $(VIEWS)/$(TOP).lef
	$(PYTHON) scripts/lef_compare.py $(LEF_REFERENCE) $<

lef-reference:
	@test -n "$(LEF_RELEASE)" || { echo "lef-reference: give release 2.0's LEF with LEF_RELEASE=PATH"; exit 1; }
	$(PYTHON) scripts/lef_compare.py --summarize $(LEF_RELEASE) --source "$(LEF_RELEASE_SOURCE)" -o $(LEF_REFERENCE)

# a LEF written from the reference must compare equal, and the same with sym_clk moved 2 um up the west edge must not
test-lef-compare:
	@mkdir -p $(FLOW)
	awk -v moved= -f tests/cases/checks/summary_to_lef.awk $(LEF_REFERENCE) > $(FLOW)/lef_same.lef
	$(PYTHON) scripts/lef_compare.py $(LEF_REFERENCE) $(FLOW)/lef_same.lef > $(FLOW)/lef_same.log
	awk -v moved=sym_clk -f tests/cases/checks/summary_to_lef.awk $(LEF_REFERENCE) > $(FLOW)/lef_moved_pin.lef
	! $(PYTHON) scripts/lef_compare.py $(LEF_REFERENCE) $(FLOW)/lef_moved_pin.lef > $(FLOW)/lef_moved_pin.log
	grep "^  pin sym_clk: " $(FLOW)/lef_moved_pin.log
	grep "^lef_compare: 1 differences in outline and pins" $(FLOW)/lef_moved_pin.log
	@echo "LEF comparison failed on the reference with sym_clk moved as it must"

# interface tables of the integration notes, from the views of the run named by RUN (make view-tables RUN=R08)
view-tables:
	@test -n "$(RUN)" || { echo "view-tables: name the run of $(VIEWS) with RUN=NAME"; exit 1; }
	$(PYTHON) scripts/view_tables.py --views $(VIEWS) --run $(RUN) -o doc/view_tables.rst

# full rebuild of every level from a clean flow folder to the layout stream, then sign-off and the project's own checks
LEVELS := frx frx_x2
SIGNOFF_NAMES := frx_130 frx frx_x2
RESULTS ?= build/results
SIGNOFF_CORES ?= 8

# the levels build side by side, each at the flow's default thread count, at which its results repeat
SIGNOFF_THREADS ?= 8

# frx_x2 has no LEF of an earlier release to compare with, and the mutant targets judge units at one lane
OWN_CHECKS_frx := verif verif-reset-gates clock-report reset-tree test-reset-tree reset-paths exceptions ir test-ir current-density \
    test-current-density prove-mutants catch-mutants check-floorplan full-nets test-full-nets mode-timing lef-compare power-corners \
    macro-power test-macro-power
OWN_CHECKS_frx_x2 := verif verif-reset-gates clock-report reset-tree reset-paths exceptions ir test-ir current-density \
    check-floorplan full-nets mode-timing lef-compare power-corners macro-power test-macro-power
OWN_CHECKS := $(OWN_CHECKS_$(LEVEL))

# the floorplan check and the count of full nets near the spares read the final layout
FINAL_LAYOUT := FLOORPLAN_DEF=$(FINAL)/$(TOP).def SPARE_DEF=$(FINAL)/$(TOP).def

# --record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: signoff-build signoff-level

signoff:
	for level in $(LEVELS); do $(call level_make,$$level) signoff-build & done; wait
	status=0; \
	for level in $(LEVELS); do \
	    $(call level_make,$$level) signoff-level || status=1; \
	done; \
	exit $$status

signoff-build:
	rm -rf $(FLOW) $(VIEWS) $(RESULTS)
	@mkdir -p $(RESULTS)
	FLOW_THREADS=$(SIGNOFF_THREADS) SYNTH_THREADS=$(SIGNOFF_THREADS) $(MAKE) --no-print-directory gds views > $(RESULTS)/build.log 2>&1 \
	    || { tail -30 $(RESULTS)/build.log; exit 1; }
	grep -E "^(stage|eco: [0-9]|views:)" $(RESULTS)/build.log | sed "s/^/$(LEVEL) /"
	touch $(RESULTS)/built

# each grade judges the level's one routed database, one sign-off at a time, then the project's own checks
signoff-level:
	@mkdir -p $(RESULTS)
	@test -e $(RESULTS)/built || { echo "$(LEVEL): not built, see $(RESULTS)/build.log" | tee $(RESULTS)/summary.txt; exit 1; }
	status=0; \
	for config in $(GRADE_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    signoff run $$config -j $(SIGNOFF_CORES) -D flow=$(FLOW) $(SIGNOFF_FLAGS) > $(RESULTS)/signoff_$$name.log 2>&1 || status=1; \
	    echo "$$name: $$(tail -1 $(RESULTS)/signoff_$$name.log)"; \
	done > $(RESULTS)/summary.txt; \
	for target in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$target $(FINAL_LAYOUT) > $(RESULTS)/$$target.log 2>&1; then echo "$$target: pass"; \
	    else echo "$$target: FAIL"; status=1; fi; \
	done >> $(RESULTS)/summary.txt; \
	sed "s/^/$(LEVEL) /" $(RESULTS)/summary.txt; \
	grep -H "^FIGURE" $(RESULTS)/*.log | tee $(RESULTS)/figures.txt; \
	exit $$status

# the same rebuild and sign-off, judged by the release bars against the figures in runs/signoff.csv, which a
# recording run (make signoff SIGNOFF_FLAGS=--record) must have written for every configuration
release:
	@for name in $(SIGNOFF_NAMES); do \
	    grep -q "^$$name," runs/signoff.csv || { echo "release: runs/signoff.csv holds no figures of $$name"; exit 1; }; \
	done
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# setup and hold of both modes at both corners, on a routed stage's scaled parasitics, with the flow's
# symbol clock period (the 130 MHz grade's unless SYM_PERIOD is given)
mode-timing: $(FINAL)/final.odb
	@echo "mode-timing: sym_clk period $(SYM_PERIOD) ns in func, 40 ns in shift"
	for mode in func shift; do \
	    FLOW_MODE=$$mode FLOW_IN=$(FINAL)/final.odb FLOW_SDC=constraints/$$mode.sdc \
	        $(PNR) flow/mode_slacks.tcl > $(FINAL)/timing_$$mode.log 2>&1 || { tail -20 $(FINAL)/timing_$$mode.log; exit 1; }; \
	    grep "^mode" $(FINAL)/timing_$$mode.log; \
	done

# workload power of the routed database at the typical, slow and fast corners for each grade, from the
# activity that the grade's sign-off power check annotated (so after a sign-off run)
POWER_SIGNOFF ?= build/signoff
POWER_GRADES ?= frx_130:7.69 frx:8.47
OPENROAD ?= openroad -exit

.PHONY: power-corners
power-corners: $(FINAL)/final.odb
	for grade in $(POWER_GRADES); do \
	    name=$${grade%%:*}; period=$${grade##*:}; \
	    for corner in typ slow fast; do \
	        spef=$(FINAL)/$(TOP)_$$corner.spef; [ $$corner = typ ] && spef=$(FINAL)/$(TOP).spef; \
	        SYM_PERIOD=$$period FLOW_CORNER=$$corner FLOW_DEF=$(FINAL)/$(TOP).def FLOW_SDC=$(FUNC_SDC) FLOW_SPEF=$$spef \
	            FLOW_ACTIVITY=$(POWER_SIGNOFF)/$$name/activity/activity.tcl \
	            $(OPENROAD) flow/power_corners.tcl > $(FINAL)/power_$${name}_$$corner.log 2>&1 || { tail -20 $(FINAL)/power_$${name}_$$corner.log; exit 1; }; \
	        grep "^power" $(FINAL)/power_$${name}_$$corner.log | sed "s/^/$$name /"; \
	    done; \
	done

# worst setup slack by unit at the slow corner on the placed database, with ideal clocks
unit-slacks: $(FLOW)/place/place.odb
	FLOW_CORNER=slow FLOW_IN=$< FLOW_SDC=$(FUNC_SDC) $(PNR) flow/unit_slacks.tcl > $(FLOW)/place/unit_slacks.log 2>&1 \
	    || { tail -20 $(FLOW)/place/unit_slacks.log; exit 1; }
	grep -E "^(unit|read) " $(FLOW)/place/unit_slacks.log

# checks of the placed design
flow-checks: $(FLOW)/place/place.odb
	FLOW_IN=$(FLOW)/place/place.odb FLOW_FUNC_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
	    $(PNR) flow/checks.tcl > $(FLOW)/place/checks.log 2>&1 || { grep -E "^check" $(FLOW)/place/checks.log; exit 1; }
	grep -E "^check" $(FLOW)/place/checks.log

FLOORPLAN_DEF ?= $(FLOW)/place/place.def
FLOORPLAN_NETLIST ?= $(FLOW)/synth/$(TOP).v

# the outline that the synthesized netlist asks for; until a level's rtl freezes, OUTLINE_WRITE=1 writes it into
# the level's own settings
outline: $(FLOW)/synth/$(TOP).v
	$(PYTHON) scripts/outline.py $< --settings flow/settings.tcl $(if $(LEVEL_SETTINGS),--settings $(LEVEL_SETTINGS)) \
	    $(if $(and $(OUTLINE_WRITE),$(LEVEL_SETTINGS)),--write $(LEVEL_SETTINGS))

check-floorplan: $(FLOORPLAN_DEF)
	$(PYTHON) flow/check_floorplan.py --netlist $(FLOORPLAN_NETLIST) $(FLOORPLAN_DEF)

test-check-floorplan: $(FLOW)/synth/$(TOP).v
	$(PYTHON) flow/check_floorplan.py --level frx --expect-failure --netlist $< tests/cases/checks/bad_floorplan.def
	$(PYTHON) flow/check_floorplan.py --level frx --expect-failure tests/cases/checks/spare_on_chain.def > $(FLOW)/spare_on_chain.log
	grep "^floorplan check: spare spare_0_flop_1 sits on chain 0" $(FLOW)/spare_on_chain.log
	$(PYTHON) flow/check_floorplan.py --level frx --expect-failure tests/cases/checks/spare_off_chain.def > $(FLOW)/spare_off_chain.log
	grep "^floorplan check: used spare spare_0_flop_1 sits on no chain" $(FLOW)/spare_off_chain.log
	$(PYTHON) flow/check_floorplan.py --level frx --expect-failure tests/cases/checks/spare_tie_fanout.def > $(FLOW)/spare_tie_fanout.log
	grep "^floorplan check: 1 tie cells over the fanout limit of 8, such as \['spare_0_tielo_1 drives 24'\]" $(FLOW)/spare_tie_fanout.log
	$(PYTHON) flow/check_floorplan.py --level frx --expect-failure tests/cases/checks/version_row_wrong.def > $(FLOW)/version_row_wrong.log
	grep "^floorplan check: version bits not wired for 0x04: 2 on low" $(FLOW)/version_row_wrong.log
	grep "^floorplan check: version bit 5: .* do not abut" $(FLOW)/version_row_wrong.log
	$(PYTHON) flow/check_floorplan.py --level frx_x2 --expect-failure tests/cases/checks/bad_floorplan_x2.def > $(FLOW)/bad_floorplan_x2.log
	grep "^floorplan check: u_bank_3 is MX, not R0" $(FLOW)/bad_floorplan_x2.log
	grep "^floorplan check: sym_clk 80.0 um from the southwest corner" $(FLOW)/bad_floorplan_x2.log
	grep "^floorplan check: pin ldpc_llr_valid on the north edge, not east" $(FLOW)/bad_floorplan_x2.log
	grep "^floorplan check: 1 symbol pins above the front-end band" $(FLOW)/bad_floorplan_x2.log

# both routed macros side by side at one scale, for the README
picture:
	$(call level_make,frx) eco
	$(call level_make,frx_x2) eco
	@mkdir -p build
	PICTURE_DEFS="build/flow/final/frx.def build/x2/final/frx_x2.def" PICTURE_PNG=runs/layout.png \
	    klayout -zz -r flow/picture_pair.py > build/picture_pair.log 2>&1 || { tail -20 build/picture_pair.log; exit 1; }
	tail -1 build/picture_pair.log

equiv: $(FLOW)/place/place.odb
	$(PROVE) --top $(TOP) --synth $(FLOW)/synth/$(TOP).v --netlist $(FLOW)/place/place.v --hints $(FLOW)/synth/hints \
	    --work $(FLOW)/equiv $(DESIGN_FILES)

early: $(FLOW)/place/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW)/place/place.def | tee $(FLOW)/place/early.log
	! grep -q '^SIGNOFF \(FAIL\|ERROR\)' $(FLOW)/place/early.log

model:
	cd model && $(PYTHON) -m pytest -q tests

unit:
	@$(MAKE) --no-print-directory -k $(UNIT_PASSES); status=$$?; \
	    echo "unit: $$(ls $(FLOW)/unit/*.pass 2>/dev/null | wc -l) passed, $$(( $(words $(UNIT_LISTS)) - $$(ls $(FLOW)/unit/*.pass 2>/dev/null | wc -l) )) failed"; \
	    exit $$status

ci-flow: place flow-checks check-floorplan test-check-floorplan

# every landing: the lanes run side by side and the steps of a lane in order, each step as LEVEL:TARGET; every
# step runs even when one before it fails, and prints its time. A lane holds all that reads one flow folder.
CI_LANES := flow_x2 bench_x2 bench flow checks
CI_flow_x2 := $(addprefix frx_x2:,place flow-checks check-floorplan test-check-floorplan equiv early)
CI_bench_x2 := frx_x2:signoff-ci
CI_bench := frx:signoff-ci frx:signoff-ci-118
CI_flow := $(addprefix frx:,place flow-checks check-floorplan test-check-floorplan equiv early)
CI_checks := $(addprefix frx:,test-scan-spares test-reset-paths test-reset-tree test-full-nets test-exceptions test-current-density test-handoff-sdc \
    test-lef-compare test-verif-throughput test-bench-faults test-prove-mutants test-catch-mutants unit model) \
    $(addprefix frx_x2:,test-verif-scan test-verif-reset test-verif-latency test-verif-throughput)
CI_LOGS ?= build/ci

# the level's own period comes from its block above, not from the calling make's
level_make = env -u SYM_PERIOD $(MAKE) --no-print-directory LEVEL=$(1)

CI_SIGNOFF_OUT ?= build/signoff_ci

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_OUT)

# the 118 MHz grade's bench on the same rtl; its coverage and mutants run in make signoff
signoff-ci-118:
	signoff run signoff/frx.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_ci_118

# frx's flow and early sign-off run at the 130 MHz grade's period, frx_x2's at 8.47 ns
ci:
	@echo "ci: lanes $(CI_LANES), early sign-off with $(SIGNOFF_CONFIG) and signoff/frx_x2.toml"
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	for lane in $(CI_LANES); do $(MAKE) --no-print-directory ci-lane-$$lane & done; wait; \
	for step in $(foreach lane,$(CI_LANES),$(CI_$(lane))); do \
	    name=$$(echo $$step | tr : -); \
	    grep -q ": pass " $(CI_LOGS)/$$name.result 2>/dev/null && continue; \
	    echo "=== $$step failed, its output:"; cat $(CI_LOGS)/$$name.log 2>/dev/null | tail -40; \
	done; \
	passed=$$(cat $(CI_LOGS)/*.result 2>/dev/null | grep -c ": pass "); \
	failed=$$(( $(words $(foreach lane,$(CI_LANES),$(CI_$(lane)))) - passed )); \
	echo "ci: all lanes took $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-lane-%:
	@for step in $(CI_$*); do \
	    level=$${step%%:*}; target=$${step#*:}; name=$$level-$$target; start=$$(date +%s); \
	    if $(call level_make,$$level) $$target > $(CI_LOGS)/$$name.log 2>&1; then result=pass; else result=FAIL; fi; \
	    echo "=== $$level $$target: $$result ($$(( $$(date +%s) - start )) s, lane $*)" | tee $(CI_LOGS)/$$name.result; \
	done

# testbench checks shown failing: each patch of the fault folder puts one fault into a copy of
# the rtl, which must pass its run unpatched and stop with the listed message once patched
BENCH_FAULT_DIR ?= tests/cases/faults
BENCH_FAULT_SOURCES ?= .
BENCH_FAULTS = $(BENCH_FAULT_DIR)/faults.txt
BENCH_FAULT_WORK ?= build/bench_faults
BENCH_KIT_MODELS := sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

.PHONY: test-bench-faults

test-bench-faults:
	@grep -v '^#' $(BENCH_FAULTS) | while read -r name run message; do \
	    for copy in original $$name; do \
	        work=$(BENCH_FAULT_WORK)/$$name/$$copy; \
	        rm -rf $$work; mkdir -p $$work; cp -r $(BENCH_FAULT_SOURCES)/rtl $$work/; \
	        if [ $$copy != original ]; then \
	            patch -s -p1 -d $$work < $(BENCH_FAULT_DIR)/$$name.patch || { echo "$$name.patch does not apply"; exit 1; }; \
	        fi; \
	        { echo '+define+FUNCTIONAL'; \
	          for model in $(BENCH_KIT_MODELS); do echo '$${PDK_ROOT}/ihp-sg13g2/libs.ref/'$$model; done; \
	          for file in $(DESIGN_FILES); do echo $$work/$$file; done; \
	          echo $(BENCH_FAULT_SOURCES)/tb/frx_tb.sv; } > $$work/files.f; \
	        command=$$(echo "$$VERIF_SIM_RTL" | sed -e "s#{top}#frx_tb#" -e "s#{files}#$$work/files.f#"); \
	        $$command +test=$$run > $$work/run.log 2>&1; \
	        result=$$(grep -a '^BENCH ' $$work/run.log | head -1); \
	        if [ $$copy = original ]; then \
	            [ "$$result" = "BENCH PASS" ] || { echo "$$name: run $$run fails on the original rtl: $$result"; exit 1; }; \
	        elif echo "$$result" | grep -q "^BENCH FAIL $$run: $$message"; then \
	            echo "$$name: $$result"; \
	        else \
	            echo "$$name: run $$run did not stop with \"$$message\": $${result:-no verdict}"; exit 1; \
	        fi; \
	    done; \
	done


# spare cells: the chain trace must fail on an unused spare stitched into a chain, and on a used one left out
.PHONY: test-scan-spares

test-scan-spares:
	@mkdir -p $(FLOW)
	! $(PYTHON) verif/scan/chains.py tests/cases/checks/spare_on_chain.v > $(FLOW)/spare_on_chain_scan.log
	grep "^chain 0 holds spare flops spare_0_flop_1" $(FLOW)/spare_on_chain_scan.log
	! $(PYTHON) verif/scan/chains.py tests/cases/checks/spare_off_chain.v > $(FLOW)/spare_off_chain_scan.log
	grep "^used spare flop spare_0_flop_1 is on no chain" $(FLOW)/spare_off_chain_scan.log
	@echo "chain trace failed on tests/cases/checks/spare_on_chain.v and spare_off_chain.v as it must"

# reset and scan-enable nets at the fanout limit near each spare group, on a placed or routed DEF
.PHONY: full-nets
SPARE_DEF ?= $(FLOW)/place/place.def

full-nets: $(SPARE_DEF)
	$(PYTHON) flow/full_nets.py $(SPARE_DEF)

# a group beside one reset net and one scan-enable net, both at the fanout limit, must fail
.PHONY: test-full-nets
test-full-nets:
	@mkdir -p $(FLOW)
	! $(PYTHON) flow/full_nets.py tests/cases/checks/full_nets_crowded.def > $(FLOW)/full_nets_crowded.log
	grep "^full nets: group(s) 0 see only full reset nets within 150 um" $(FLOW)/full_nets_crowded.log
	grep "^full nets: group(s) 0 see only full scan enable nets within 150 um" $(FLOW)/full_nets_crowded.log
	@echo "full net count failed on tests/cases/checks/full_nets_crowded.def as it must"


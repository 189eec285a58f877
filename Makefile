# bangkok_bss build

TOP := bangkok_bss
SYNTH := build/synth
FLOW := build/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(foreach folder,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))'),$(wildcard $(folder)/*.svh))
CONSTRAINTS := $(wildcard flow/constraints/*.sdc)
VIEWS := flow/views_lef.tcl flow/views_liberty.tcl

.PHONY: synth floorplan place congestion ci-flow check-floorplan check-floorplan-bad picture FORCE

synth: $(SYNTH)/$(TOP).v
floorplan: $(FLOW)/1_floorplan.odb
place: $(FLOW)/4_detail_place.odb
congestion: $(FLOW)/congestion.log

# Content stamps
# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage runs again for new content and never for a new date.
define stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

$(SYNTH)/inputs.stamp: design.json $(RTL) $(RTL_INCLUDES) $(CONSTRAINTS) flow/design_sources.py tools/synth.tcl FORCE
	$(stamp)
$(FLOW)/floorplan.stamp: $(SYNTH)/inputs.stamp flow/floorplan.py flow/floorplan.tcl $(VIEWS) FORCE
	$(stamp)
$(FLOW)/scan_swap.stamp: $(FLOW)/floorplan.stamp flow/scan_swap.tcl FORCE
	$(stamp)
$(FLOW)/pdn.stamp: $(FLOW)/scan_swap.stamp flow/pdn.tcl flow/supply_check.tcl FORCE
	$(stamp)
$(FLOW)/global_place.stamp: $(FLOW)/pdn.stamp flow/global_place.tcl flow/layers.tcl FORCE
	$(stamp)
$(FLOW)/scan_stitch.stamp: $(FLOW)/global_place.stamp flow/scan_stitch.tcl flow/supply_check.tcl FORCE
	$(stamp)
$(FLOW)/detail_place.stamp: $(FLOW)/scan_stitch.stamp flow/detail_place.tcl flow/supply_check.tcl FORCE
	$(stamp)
$(FLOW)/congestion.stamp: $(FLOW)/detail_place.stamp flow/congestion.tcl FORCE
	$(stamp)

# Stages: synthesis, floorplan, scan swap, grid, global placement, scan
# stitch, detailed placement. The commands stand in tools/flow.mk.
include tools/flow.mk
-include tools/sim.mk

# Floorplan and scan check
CHECK_FLOORPLAN := python3 flow/check_floorplan.py --entry-def $(FLOW)/2_pdn.def --floorplan $(FLOW)/floorplan.json --lef $(LEFS)
check-floorplan: $(FLOW)/3_scan_stitch.def
	$(CHECK_FLOORPLAN) --def $<

# The check must fail on a layout with one output pin moved to the north edge
check-floorplan-bad: $(FLOW)/3_scan_stitch.def
	python3 tests/cases/move_pin.py $< out_valid north $(FLOW)/bad_pin.def
	@if $(CHECK_FLOORPLAN) --def $(FLOW)/bad_pin.def > $(FLOW)/bad_pin.log; then \
	  echo "check-floorplan passed a layout with out_valid on the north edge"; exit 1; fi
	@grep -q 'FAIL pin sides' $(FLOW)/bad_pin.log && echo "check-floorplan fails on out_valid moved to the north edge, as it must"

# CI: synthesis through global placement and scan stitch, equivalence of that
# netlist with the RTL, the floorplan check and sign-off's early checks
ci-flow: $(FLOW)/3_scan_stitch.def equivalence check-floorplan check-floorplan-bad
	timeout 1800 signoff run signoff/$(TOP).toml --early $(FLOW)/3_scan_stitch.def --out build/signoff_early

# Picture of the placed layout
picture: $(FLOW)/placed.png
$(FLOW)/placed.png: $(FLOW)/4_detail_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ timeout 600 openroad -no_splash -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1

# Continuous integration: the model and cases, the function checks of the
# sign-off on the RTL, and the flow through global placement
.PHONY: ci ci-function
ci: ci-function ci-flow

ci-function: model-test check-cases
	timeout 3600 signoff run signoff/$(TOP).toml --only lock,design,bench --out build/signoff_function

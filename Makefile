# bangkok_bss build

TOP := bangkok_bss
SYNTH := build/synth
FLOW := build/flow
HANDOFF := build/views
RELEASE_1_1 := aa29255
RELEASE_1_2 := b12f6a1
RELEASE := build/release_1.1
RELEASE_1_2_FOLDER := build/release_1.2
RELEASE_1_2_LAYOUT := $(RELEASE_1_2_FOLDER)/src/build/flow_frozen
RELEASE_1_2_SYNTH := $(RELEASE_1_2_FOLDER)/src/build/synth
RELEASE_1_8 := 91262e2
RELEASE_1_8_FOLDER := build/release_1.8
BASE := $(RELEASE)/src/build/flow_frozen
BASE_SYNTH := $(RELEASE)/src/build/synth
# The current RTL from synthesis in release 1.2's floorplan, and that routed
# layout with the spare cells put in, which is the layout of record
FROZEN := build/flow_frozen
SPARES_LAYOUT := build/flow_spares
# The trial of the metal-only ECO stage on the spares layout
ECO_TRIAL := build/flow_trial
ECO_TRIAL_PATCH := flow/patches/trial.txt
HOLD := build/hold_stages
# The metal-only ECO on the spare cells (make spare-fit, make spare-eco)
SPARE_ECO_BASE := $(SPARES_LAYOUT)
SPARE_ECO_BASE_FOLDER := build/spare_eco_base
SPARE_ECO_BASE_NETLIST := $(SPARE_ECO_BASE_FOLDER)/$(TOP).v
SPARE_ECO ?= build/spare_eco
SPARE_ECO_SYNTH ?= $(SYNTH)/$(TOP).v
SPARE_ECO_PREFIX := eco19
SPARE_REACH_UM ?= 200
SPARE_KIND_CELLS := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xnor2_1 sg13g2_mux2_1 \
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_inv_1 sg13g2_inv_2 sg13g2_buf_1 sg13g2_buf_4
# Mappings of the cones: every spare kind, and sets without the kinds that
# run short first, since a group holds one of each but two nand2 and nor2;
# for area, and for depth, since each link of a chain of spares is a long
# wire on a weak gate
SPARE_MAP_VARIANTS := all no_a21oi no_aoi nand_nor speed speed_no_a21oi
SPARE_MAP_GOAL_speed := speed
SPARE_MAP_GOAL_speed_no_a21oi := speed
SPARE_MAP_BARRED_speed :=
SPARE_MAP_BARRED_speed_no_a21oi := sg13g2_a21oi_1
SPARE_MAP_BARRED_all :=
SPARE_MAP_BARRED_no_a21oi := sg13g2_a21oi_1
SPARE_MAP_BARRED_no_aoi := sg13g2_a21oi_1 sg13g2_o21ai_1
SPARE_MAP_BARRED_nand_nor := sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_mux2_1 sg13g2_xnor2_1
SPARE_MAPPED := $(foreach variant,$(SPARE_MAP_VARIANTS),$(SPARE_ECO)/mapped_$(variant).v)
# Sign-off settings shared by both speed grades
SIGNOFF_COMMON := signoff/$(TOP).common.toml
# The layout of record and its frozen check
SIGNOFF_LAYOUT := signoff/$(TOP).layout.toml

# Layout of record
# Releases 1.1 and 1.2 were built again from synthesis inside the outline,
# macros and pins of the release before them. Releases 1.3 and 1.4 were ECOs
# on the routed layout of the release before them, release 1.5 was built
# again from synthesis in release 1.2's floorplan, which the two ECOs kept,
# release 1.7 put spare cells into that routed layout, and release 1.8 was
# an ECO on it. Release 1.9 is built again from synthesis in the same
# floorplan (FROZEN), with the spare cells put into the routed database
# (SPARES_LAYOUT), so its layout holds no ECO. The floorplan and the frozen
# check's start come from release 1.2 rebuilt from its commit. Releases 1.3,
# 1.4, 1.7 and 1.8 no longer rebuild from their commits (README, section
# Building).
LAYOUT := $(SPARES_LAYOUT)
LAYOUT_FLOORPLAN := $(RELEASE_1_2_LAYOUT)/floorplan.json
FROZEN_FLOORPLAN := $(RELEASE_1_2_LAYOUT)
# Cells by unit are counted against release 1.8
PREVIOUS := $(RELEASE_1_8_FOLDER)
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(foreach folder,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))'),$(wildcard $(folder)/*.svh))
# The flow's constraints; the 126.72 MHz grade's functional SDC is the
# sign-off's and the views' alone, and changes no stage of the layout
CONSTRAINTS := flow/constraints/common.sdc flow/constraints/func.sdc flow/constraints/shift.sdc
VIEWS := flow/views_lef.tcl flow/views_liberty.tcl

.PHONY: synth floorplan place congestion cts global_route detail_route final gds views ci-flow check-floorplan check-floorplan-bad picture FORCE

synth: $(SYNTH)/$(TOP).v
floorplan: $(FLOW)/1_floorplan.odb
place: $(FLOW)/4_detail_place.odb
congestion: $(FLOW)/congestion.log
cts: $(FLOW)/5_cts.odb
global_route: $(FLOW)/5_global_route.odb
detail_route: $(FLOW)/6_detail_route.odb
final: $(FLOW)/6_final.def
gds: $(LAYOUT)/6_final.gds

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
FLOORPLAN_FILES := floorplan_generated.tcl pins_generated.tcl floorplan.json
$(FLOW)/floorplan.stamp: $(SYNTH)/inputs.stamp flow/floorplan.py flow/floorplan.tcl $(VIEWS) \
  $(if $(FLOORPLAN_FROM),$(addprefix $(FLOORPLAN_FROM)/,$(FLOORPLAN_FILES))) FORCE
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
$(FLOW)/cts.stamp: $(FLOW)/detail_place.stamp flow/cts.tcl flow/scan_reorder.tcl flow/corners.tcl flow/layers.tcl flow/supply_check.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW)/global_route.stamp: $(FLOW)/cts.stamp flow/global_route.tcl FORCE
	$(stamp)
$(FLOW)/detail_route.stamp: $(FLOW)/global_route.stamp flow/detail_route.tcl FORCE
	$(stamp)
$(FLOW)/final.stamp: $(FLOW)/detail_route.stamp flow/eco.tcl FORCE
	$(stamp)
$(FLOW)/gds.stamp: $(FLOW)/final.stamp flow/gds.py FORCE
	$(stamp)
$(SPARES_LAYOUT)/final.stamp: $(FROZEN)/final.stamp $(SPARES_LAYOUT)/spare_plan.tcl flow/spares.tcl flow/routed_final.tcl flow/corners.tcl \
  flow/layers.tcl flow/supply_check.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(SPARES_LAYOUT)/gds.stamp: $(SPARES_LAYOUT)/final.stamp flow/gds.py FORCE
	$(stamp)
$(ECO_TRIAL)/final.stamp: $(SPARES_LAYOUT)/final.stamp $(ECO_TRIAL_PATCH) flow/spare_eco.tcl tools/net_layers.tcl flow/routed_final.tcl flow/corners.tcl flow/layers.tcl \
  flow/supply_check.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(ECO_TRIAL)/gds.stamp: $(ECO_TRIAL)/final.stamp flow/gds.py FORCE
	$(stamp)
$(HANDOFF)/views.stamp: $(LAYOUT)/final.stamp flow/handoff_abstract.tcl flow/handoff_liberty.tcl $(CONSTRAINTS) FORCE
	$(stamp)

# Stages: synthesis, floorplan, scan swap, grid, global placement, scan
# stitch, detailed placement. The commands stand in tools/flow.mk.
include tools/flow.mk
-include tools/sim.mk

# Release 1.1, rebuilt from its own commit
# The current release is judged against the routed layout of release 1.1.
# That commit's files are unpacked into a plain folder with a build folder of
# its own and built there by its own Makefile, which in turn builds release
# 1.0 from its commit, out of this repository (GIT_DIR). The unpack is keyed on the commit's tree and the build
# on 1.1's own content stamps, so neither runs again for a new date.
$(RELEASE)/tree.stamp: FORCE
	@mkdir -p $(@D)
	@git rev-parse $(RELEASE_1_1)^{tree} > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(RELEASE)/src/Makefile: $(RELEASE)/tree.stamp
	rm -rf $(RELEASE)/src
	mkdir -p $(RELEASE)/src/build
	git archive $(RELEASE_1_1) | tar -x -C $(RELEASE)/src
	touch $@

$(BASE)/6_final.odb $(BASE)/6_final.def $(BASE_SYNTH)/$(TOP).v &: $(RELEASE)/src/Makefile
	GIT_DIR=$$(git rev-parse --absolute-git-dir) $(MAKE) -C $(RELEASE)/src frozen

.PHONY: release-1.1 release-1.2
release-1.1: $(BASE)/6_final.def

# Release 1.2, rebuilt from its own commit in the same way
# Its routed layout was the start of release 1.3's ECO.
$(RELEASE_1_2_FOLDER)/tree.stamp: FORCE
	@mkdir -p $(@D)
	@git rev-parse $(RELEASE_1_2)^{tree} > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(RELEASE_1_2_FOLDER)/src/Makefile: $(RELEASE_1_2_FOLDER)/tree.stamp
	rm -rf $(RELEASE_1_2_FOLDER)/src
	mkdir -p $(RELEASE_1_2_FOLDER)/src/build
	git archive $(RELEASE_1_2) | tar -x -C $(RELEASE_1_2_FOLDER)/src
	touch $@

$(RELEASE_1_2_LAYOUT)/6_final.odb $(RELEASE_1_2_LAYOUT)/6_final.def $(RELEASE_1_2_SYNTH)/$(TOP).v \
  $(addprefix $(RELEASE_1_2_LAYOUT)/,$(FLOORPLAN_FILES)) &: $(RELEASE_1_2_FOLDER)/src/Makefile
	GIT_DIR=$$(git rev-parse --absolute-git-dir) $(MAKE) -C $(RELEASE_1_2_FOLDER)/src frozen

release-1.2: $(RELEASE_1_2_LAYOUT)/6_final.def

# Release 1.8's sources, unpacked from its commit for the cells by unit
$(RELEASE_1_8_FOLDER)/tree.stamp: FORCE
	@mkdir -p $(@D)
	@git rev-parse $(RELEASE_1_8)^{tree} > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(RELEASE_1_8_FOLDER)/src/Makefile: $(RELEASE_1_8_FOLDER)/tree.stamp
	rm -rf $(RELEASE_1_8_FOLDER)/src
	mkdir -p $(RELEASE_1_8_FOLDER)/src/build
	git archive $(RELEASE_1_8) | tar -x -C $(RELEASE_1_8_FOLDER)/src
	touch $@

# The current RTL built from synthesis in the floorplan of release 1.2, by
# this Makefile's own stages in a folder of their own, for a change too large
# for the ECO
ifneq ($(FLOW),$(FROZEN))
$(FROZEN)/6_final.odb $(FROZEN)/6_final.def $(FROZEN)/6_final.v $(FROZEN)/6_final.spef $(FROZEN)/final.stamp &: \
  $(addprefix $(FROZEN_FLOORPLAN)/,$(FLOORPLAN_FILES)) FORCE
	$(MAKE) FLOW=$(FROZEN) FLOORPLAN_FROM=$(FROZEN_FLOORPLAN) $(FROZEN)/6_final.def
$(FROZEN)/gds.stamp: $(FROZEN)/final.stamp flow/gds.py FORCE
	$(stamp)
$(FROZEN)/6_final.gds: $(FROZEN)/gds.stamp $(FROZEN)/6_final.def
	timeout 900 python3 flow/gds.py --def $(FROZEN)/6_final.def --gds $@ > $(FROZEN)/gds.log 2>&1 || { tail -20 $(FROZEN)/gds.log; exit 1; }
endif
.PHONY: frozen check-floorplan-frozen
frozen: $(FROZEN)/6_final.def

# The floorplan and scan check on that build's own stitched design
check-floorplan-frozen: $(addprefix $(FROZEN_FLOORPLAN)/,$(FLOORPLAN_FILES))
	$(MAKE) FLOW=$(FROZEN) FLOORPLAN_FROM=$(FROZEN_FLOORPLAN) check-floorplan

# Logic cells by unit, the release before against the current RTL, from a
# synthesis of each that keeps the units apart (its totals differ a little
# from the flat synthesis of record)
.PHONY: cells-by-unit
cells-by-unit: $(UNITS_DIR)/previous/cells.rpt $(UNITS_DIR)/current/cells.rpt
	python3 scripts/cells_by_unit.py $^

# Floorplan and scan check
CHECK_FLOORPLAN := python3 flow/check_floorplan.py --entry-def $(FLOW)/2_pdn.def --floorplan $(FLOW)/floorplan.json --lef $(LEFS) \
  $(if $(FLOORPLAN_FROM),--frozen-outline)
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

# GDS merged from the routed database by KLayout, for the layout from
# scratch, the spares layout and the ECO stage's trial
$(FLOW)/6_final.gds $(SPARES_LAYOUT)/6_final.gds $(ECO_TRIAL)/6_final.gds: %/6_final.gds: %/gds.stamp %/6_final.def
	timeout 900 python3 flow/gds.py --def $*/6_final.def --gds $@ > $*/gds.log 2>&1 || { tail -20 $*/gds.log; exit 1; }

# Hand-off views
# GDS, abstract, netlist, parasitics, the constraints of each speed grade and
# mode, and a timing model for each corner and grade. A model's SDC is its
# grade's functional one without the driving cells.
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
views: $(HANDOFF)/bangkok_bss.gds $(HANDOFF)/bangkok_bss.spef $(HANDOFF)/bangkok_bss.lef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/bangkok_bss_$(corner).lib $(HANDOFF)/bangkok_bss_127mhz_$(corner).lib)
$(HANDOFF)/bangkok_bss.gds: $(LAYOUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/bangkok_bss.spef: $(LAYOUT)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/model_common.sdc: flow/constraints/common.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@
$(HANDOFF)/model.sdc $(HANDOFF)/model_127mhz.sdc: $(HANDOFF)/model%.sdc: flow/constraints/func%.sdc $(HANDOFF)/model_common.sdc
	sed 's|flow/constraints/common.sdc|$(HANDOFF)/model_common.sdc|' $< > $@

# Hand-off copies
# make views also writes each committed view in the form that handoff/ holds,
# with our own first line and, in the SDC, each exception's reason from the
# integration notes. make handoff copies them into handoff/, and the sign-off
# compares the two.
HANDOFF_FILES := bangkok_bss.lef $(foreach corner,$(VIEW_CORNERS),bangkok_bss_$(corner).lib bangkok_bss_127mhz_$(corner).lib) \
  bangkok_bss_func.sdc bangkok_bss_shift.sdc bangkok_bss_127mhz_func.sdc bangkok_bss_127mhz_shift.sdc \
  bangkok_bss_spares.csv
HANDOFF_FORMS := $(addprefix $(HANDOFF)/handoff/,$(HANDOFF_FILES))
views: $(HANDOFF_FORMS)

# The spare-cell list of the layout of record, with each cell's kind, group
# and place
$(HANDOFF)/handoff/bangkok_bss_spares.csv: $(LAYOUT)/6_final.def scripts/spare_report.py
	@mkdir -p $(@D)
	$(SPARE_REPORT) --def $< --csv $@ --report $(HANDOFF)/spares.txt

$(HANDOFF)/handoff/%.lef: $(HANDOFF)/%.lef scripts/handoff_views.py
	@mkdir -p $(@D)
	python3 scripts/handoff_views.py $< $@

$(HANDOFF)/handoff/%.lib: $(HANDOFF)/%.lib scripts/handoff_views.py
	@mkdir -p $(@D)
	python3 scripts/handoff_views.py $< $@

$(HANDOFF)/handoff/bangkok_bss_%.sdc: $(HANDOFF)/bangkok_bss.lef scripts/handoff_views.py scripts/sdc_exceptions.py doc/integration.rst
	@mkdir -p $(@D)
	python3 scripts/handoff_views.py --mode $(lastword $(subst _, ,$*)) $(HANDOFF)/bangkok_bss_$*.sdc $@

.PHONY: handoff
handoff: $(HANDOFF_FORMS)
	@mkdir -p handoff
	cp $(HANDOFF_FORMS) handoff/

# Own checks of the routed layout
# Each is a miss when it can't run, and each has a negative test on a spoilt
# copy of its input (the targets ending in -bad).
.PHONY: check-clocks check-clocks-bad check-layout check-layout-bad check-feed-points check-feed-points-bad \
  own-checks own-checks-bad signoff
CHECK_CLOCKS = python3 scripts/check_clocks.py --def $(LAYOUT)/6_final.def
CHECK_LAYOUT = python3 scripts/check_layout.py --floorplan $(LAYOUT_FLOORPLAN)
CHECK_FEED_POINTS = python3 scripts/feed_points.py --def $(LAYOUT)/6_final.def

check-clocks: $(LAYOUT)/6_final.def $(LAYOUT)/6_final.spef
	$(CHECK_CLOCKS) --spef $(LAYOUT)/6_final.spef --out build/check_clocks

# The first channel branch's trunk net gets 200 times its capacitance
check-clocks-bad: $(LAYOUT)/6_final.def $(LAYOUT)/6_final.spef
	@mkdir -p build/check_bad
	python3 scripts/bad_inputs.py spef --net core_clk_channel0_1 $(LAYOUT)/6_final.spef build/check_bad/slow_branch.spef
	@if $(CHECK_CLOCKS) --spef build/check_bad/slow_branch.spef --out build/check_bad/clocks > build/check_bad/clocks.log; then \
	  echo "check-clocks passed a tree with a slowed branch"; exit 1; fi
	@grep -q 'FAIL clocks: func/slow_1p08V_125C: core_clk skew' build/check_bad/clocks.log \
	  && echo "check-clocks fails on a slowed core_clk branch, as it must"

check-layout: $(LAYOUT)/6_final.gds $(LAYOUT_FLOORPLAN)
	$(CHECK_LAYOUT) --gds $<

# A Metal2 square in the keep-out and one TopMetal2 square
check-layout-bad: $(LAYOUT)/6_final.gds $(LAYOUT_FLOORPLAN)
	@mkdir -p build/check_bad
	python3 scripts/bad_inputs.py gds --floorplan $(LAYOUT_FLOORPLAN) $< build/check_bad/intruders.gds
	@if $(CHECK_LAYOUT) --gds build/check_bad/intruders.gds > build/check_bad/layout.log; then \
	  echo "check-layout passed a GDS with shapes in the keep-out and on TopMetal2"; exit 1; fi
	@grep -q 'FAIL layout: 1 shapes on 134/0' build/check_bad/layout.log && grep -q 'FAIL layout: layer 10/0 enters the keep-out' build/check_bad/layout.log \
	  && echo "check-layout fails on a keep-out wire and a TopMetal2 shape, as it must"

check-feed-points: $(LAYOUT)/6_final.def
	$(CHECK_FEED_POINTS) --config $(SIGNOFF_COMMON)

# The feed points follow the grid: write them again after the outline moves
.PHONY: feed-points
feed-points: $(LAYOUT)/6_final.def
	$(CHECK_FEED_POINTS) --config $(SIGNOFF_COMMON) --write

# A configuration with one feed point dropped
check-feed-points-bad: $(LAYOUT)/6_final.def
	@mkdir -p build/check_bad
	awk '/^sources.VDD/ { print; getline; next } { print }' $(SIGNOFF_COMMON) > build/check_bad/feed_points.toml
	@if $(CHECK_FEED_POINTS) --config build/check_bad/feed_points.toml > build/check_bad/feed_points.log; then \
	  echo "check-feed-points passed a configuration without one crossing"; exit 1; fi
	@grep -q 'FAIL feed points' build/check_bad/feed_points.log && echo "check-feed-points fails on a dropped feed point, as it must"

# Layers of a metal-only ECO
# The ECO on the spare cells may change Metal1 to Metal4 and Via1 to Via3. The
# layers above carry the power grid and are held, so every datatype of them
# must keep its shapes between the two GDS files.
SPARES_LAYOUT ?= build/flow_spares
ECO_TRIAL ?= build/flow_trial
GDS_BEFORE ?= $(SPARES_LAYOUT)/6_final.gds
GDS_AFTER ?= $(ECO_TRIAL)/6_final.gds
HELD_LAYERS ?= Via4 Metal5 TopVia1 TopMetal1
PYTHON_EXE ?= python3
GDS_LAYERS_REPORT ?= build/gds_layers/layers.txt
GDS_LAYERS = $(PYTHON_EXE) scripts/gds_layers.py --top $(TOP) --held $(HELD_LAYERS)

.PHONY: check-held-layers check-held-layers-bad
check-held-layers: $(GDS_BEFORE) $(GDS_AFTER)
	@mkdir -p $(dir $(GDS_LAYERS_REPORT))
	$(GDS_LAYERS) --before $(GDS_BEFORE) --after $(GDS_AFTER) --report $(GDS_LAYERS_REPORT)

# One Metal5 square added to the layout before the ECO
check-held-layers-bad: $(GDS_BEFORE)
	@mkdir -p build/check_bad
	$(PYTHON_EXE) scripts/bad_inputs.py metal5 $< build/check_bad/metal5.gds
	@if $(GDS_LAYERS) --before $< --after build/check_bad/metal5.gds > build/check_bad/gds_layers.log; then \
	  echo "check-held-layers passed a GDS with a Metal5 square added"; exit 1; fi
	@grep -q 'FAIL gds layers: held layers changed: Metal5 67/0' build/check_bad/gds_layers.log \
	  && echo "check-held-layers fails on a Metal5 square added, as it must"

# Own checks of the hand-off views
# Each reads the form that handoff/ holds. The Liberty and SDC checks time the
# routed netlist and SPEF in OpenSTA.
.PHONY: check-views check-lef check-liberty check-handoff-sdc check-ring-reads \
  check-views-bad check-lef-bad check-liberty-bad check-handoff-sdc-bad check-ring-reads-bad
CHECK_LEF = python3 scripts/check_lef.py --def $(LAYOUT)/6_final.def --floorplan $(LAYOUT_FLOORPLAN)
CHECK_LIBERTY = timeout 1800 python3 scripts/check_liberty.py --netlist $(HANDOFF)/bangkok_bss.v --spef $(HANDOFF)/bangkok_bss.spef
CHECK_SDC = timeout 1800 python3 scripts/check_sdc.py --netlist $(HANDOFF)/bangkok_bss.v --spef $(HANDOFF)/bangkok_bss.spef
MODELS := $(filter %.lib,$(HANDOFF_FORMS))

check-views: check-lef check-liberty check-handoff-sdc

check-lef: views $(LAYOUT_FLOORPLAN)
	$(CHECK_LEF) --lef $(HANDOFF)/handoff/bangkok_bss.lef

check-liberty: views
	$(CHECK_LIBERTY) --models $(MODELS) --out build/check_views/liberty

check-handoff-sdc: views
	$(CHECK_SDC) --sdc $(filter %.sdc,$(HANDOFF_FORMS)) --out build/check_views/sdc

# Every register of the interface's map is read by some run of the bench
check-ring-reads:
	python3 scripts/ring_reads.py

# Each must fail on a spoilt copy and on a missing input: out_valid moved to
# the north edge, the slow model's setup on src_clk0 made 0.5 ns shorter, a
# register renamed and the sign-off's sdc.tcl sourced in the SDC, the 115.2
# MHz grade's functional SDC given as the 126.72 MHz grade's, every read of
# PARAM sent one stage further round the ring
check-views-bad: check-lef-bad check-liberty-bad check-handoff-sdc-bad

check-lef-bad: views $(LAYOUT_FLOORPLAN)
	@mkdir -p build/check_bad
	python3 scripts/bad_inputs.py lef --pin out_valid $(HANDOFF)/handoff/bangkok_bss.lef build/check_bad/moved_pin.lef
	@if $(CHECK_LEF) --lef build/check_bad/moved_pin.lef > build/check_bad/lef.log; then \
	  echo "check-lef passed an abstract with out_valid on the north edge"; exit 1; fi
	@grep -q 'FAIL lef signal pins: .*out_valid on Metal2 .*north' build/check_bad/lef.log
	@if $(CHECK_LEF) --lef build/check_bad/none.lef > build/check_bad/lef_missing.log; then \
	  echo "check-lef passed without an abstract"; exit 1; fi
	@echo "check-lef fails on out_valid moved to the north edge and on a missing abstract, as it must"

check-liberty-bad: views
	@mkdir -p build/check_bad/models
	python3 scripts/bad_inputs.py liberty --clock src_clk0 $(firstword $(filter %slow_1p08V_125C.lib,$(MODELS))) \
	  build/check_bad/models/bangkok_bss_slow_1p08V_125C.lib
	@if $(CHECK_LIBERTY) --models build/check_bad/models/bangkok_bss_slow_1p08V_125C.lib --out build/check_bad/liberty \
	  > build/check_bad/liberty.log; then echo "check-liberty passed a model with short setup times"; exit 1; fi
	@grep -q 'slow_1p08V_125C *src_soft0_setup .*FAIL' build/check_bad/liberty.log
	@if $(CHECK_LIBERTY) --models build/check_bad/models/bangkok_bss_typ_1p20V_25C.lib --out build/check_bad/liberty \
	  > build/check_bad/liberty_missing.log; then echo "check-liberty passed without a model"; exit 1; fi
	@echo "check-liberty fails on a model with short setup on src_clk0 and on a missing model, as it must"

check-handoff-sdc-bad: views
	@mkdir -p build/check_bad
	python3 scripts/bad_inputs.py sdc --cell 'u_ring.snapshot[0]' $(HANDOFF)/handoff/bangkok_bss_func.sdc build/check_bad/bangkok_bss_func.sdc
	@if $(CHECK_SDC) --sdc build/check_bad/bangkok_bss_func.sdc --out build/check_bad/sdc > build/check_bad/sdc.log; then \
	  echo "check-handoff-sdc passed an SDC with a missing register that sources the sign-off's sdc.tcl"; exit 1; fi
	@grep -q 'FAIL sdc bangkok_bss_func.sdc stands alone' build/check_bad/sdc.log && grep -q 'FAIL sdc bangkok_bss_func.sdc read' build/check_bad/sdc.log
	@mkdir -p build/check_bad/grade
	cp $(HANDOFF)/handoff/bangkok_bss_func.sdc build/check_bad/grade/bangkok_bss_127mhz_func.sdc
	@if $(CHECK_SDC) --sdc build/check_bad/grade/bangkok_bss_127mhz_func.sdc --out build/check_bad/sdc_grade > build/check_bad/sdc_grade.log; then \
	  echo "check-handoff-sdc passed the 115.2 MHz grade's SDC as the 126.72 MHz grade's"; exit 1; fi
	@grep -q 'FAIL sdc bangkok_bss_127mhz_func.sdc grade: core_clk period 8.68 ns' build/check_bad/sdc_grade.log \
	  && grep -q 'FAIL sdc grades: .*bangkok_bss_shift.sdc' build/check_bad/sdc_grade.log
	@if $(CHECK_SDC) --sdc build/check_bad/none.sdc --out build/check_bad/sdc > build/check_bad/sdc_missing.log; then \
	  echo "check-handoff-sdc passed without an SDC"; exit 1; fi
	@mkdir -p build/check_bad/unclocked
	sed 's/^\(create_clock -name ring_clk -period [0-9.]*\) .*/\1/' $(HANDOFF)/handoff/bangkok_bss_func.sdc \
	  > build/check_bad/unclocked/bangkok_bss_func.sdc
	@if $(CHECK_SDC) --sdc build/check_bad/unclocked/bangkok_bss_func.sdc --out build/check_bad/sdc_unclocked \
	  > build/check_bad/sdc_unclocked.log; then echo "check-handoff-sdc passed ring_clk as a virtual clock"; exit 1; fi
	@grep -q 'FAIL sdc bangkok_bss_func.sdc read: .*There are 156 unclocked' build/check_bad/sdc_unclocked.log
	@echo "check-handoff-sdc fails on a renamed register, on a sourced sdc.tcl, on the 115.2 MHz SDC in the 126.72 MHz one's place," \
	  "on SDCs of the grade table left out, on a missing SDC and on the ring's flops unclocked beside the spares, as it must"

check-ring-reads-bad:
	@mkdir -p build/check_bad
	python3 scripts/bad_inputs.py cases --address 0x01 tests/cases build/check_bad/cases
	@if python3 scripts/ring_reads.py --cases build/check_bad/cases > build/check_bad/ring_reads.log; then \
	  echo "check-ring-reads passed cases that never read PARAM"; exit 1; fi
	@grep -q 'FAIL never read: PARAM' build/check_bad/ring_reads.log
	@if python3 scripts/ring_reads.py --cases build/check_bad/no_cases > build/check_bad/ring_reads_missing.log; then \
	  echo "check-ring-reads passed without cases"; exit 1; fi
	@echo "check-ring-reads fails on cases that never read PARAM and on missing cases, as it must"

# Survivors of the sign-off's mutant draw, each as a patch of the RTL
# (tests/mutants), against the RTL itself: every output port in every core
# cycle and every ring read, in every run of the bench and its extra bench
.PHONY: mutant-patches mutant-equivalence mutant-equivalence-bad
MUTANT_CSV := tests/mutants/mutants.csv

mutant-patches:
	python3 scripts/mutant_patches.py $(MUTANT_CSV) --out tests/mutants
	python3 scripts/mutant_patches.py $(MUTANT_CSV) --out tests/mutants/caught --number 1

mutant-equivalence:
	python3 scripts/mutant_equivalence.py --out build/mutants --run-args "$(MUTANT_RUN_ARGS)" $(wildcard tests/mutants/*.patch)

# Mutant 1 of the same draw, which the bench catches, must differ
mutant-equivalence-bad:
	@mkdir -p build/mutants_bad
	@status=0; python3 scripts/mutant_equivalence.py --out build/mutants_bad --run-args "$(MUTANT_RUN_ARGS)" \
	  tests/mutants/caught/1.patch > build/mutants_bad/check.log || status=$$?; \
	cat build/mutants_bad/check.log; \
	if [ $$status -eq 0 ]; then echo "mutant-equivalence passed mutant 1, which the bench catches"; exit 1; fi
	@grep -q '^MUTANT 1 DIFFERS run ' build/mutants_bad/check.log \
	  && echo "mutant-equivalence fails on mutant 1, which the bench catches, as it must"

# Extra rule decks
# The kit's density rules and a stricter copy of its antenna deck on the
# layout of record, unless LAYOUT_GDS names another GDS (with its
# floorplan.json in LAYOUT_FLOORPLAN). The script ends with status
# 2 when the antenna deck is clean and only density minimums are unmet. The
# block leaves fill to the chip, so the target accepts that status and the
# summary lists every unmet layer.
.PHONY: extra-decks extra-decks-bad
LAYOUT_GDS := $(LAYOUT)/6_final.gds
EXTRA_DECKS = python3 scripts/extra_decks.py --top $(TOP) --threads 8 --timeout 3600

extra-decks: $(LAYOUT_GDS)
	@status=0; $(EXTRA_DECKS) --gds $(LAYOUT_GDS) --out build/extra_decks || status=$$?; \
	if [ $$status -eq 2 ]; then echo "extra-decks: antenna clean, density left to the chip (build/extra_decks/summary.txt)"; \
	else exit $$status; fi

# An inverter in the keep-out whose input has 130 um of 1 um Metal2 and no
# diode, through both decks; then that run read again without its antenna
# report and density log
extra-decks-bad: $(LAYOUT_GDS) $(LAYOUT_FLOORPLAN)
	@mkdir -p build/check_bad
	python3 scripts/bad_inputs.py antenna --floorplan $(LAYOUT_FLOORPLAN) $(LAYOUT_GDS) build/check_bad/antenna.gds
	@status=0; $(EXTRA_DECKS) --gds build/check_bad/antenna.gds --out build/check_bad/extra_decks \
	  > build/check_bad/extra_decks.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "extra-decks ended with $$status on a gate without diode under a long Metal2 wire"; exit 1; fi
	@grep -q 'FAIL antenna: .*Ant.b_Metal2' build/check_bad/extra_decks.log && grep -q 'UNMET density' build/check_bad/extra_decks.log
	@rm -rf build/check_bad/extra_decks_missing && cp -r build/check_bad/extra_decks build/check_bad/extra_decks_missing
	@rm build/check_bad/extra_decks_missing/antenna/antenna.lyrdb build/check_bad/extra_decks_missing/density/antenna_$(TOP)_density.log
	@if $(EXTRA_DECKS) --parse-only --out build/check_bad/extra_decks_missing > build/check_bad/extra_decks_missing.log; then \
	  echo "extra-decks passed without an antenna report and a density log"; exit 1; fi
	@grep -q 'FAIL antenna: no report' build/check_bad/extra_decks_missing.log && grep -q 'FAIL density: no log' build/check_bad/extra_decks_missing.log
	@echo "extra-decks fails on a gate without diode under a long Metal2 wire and on a missing report and log, as it must"

# Simulations that the testbench's owners add as scan-sim and reset-sim run
# here once they exist. Until then each is a miss.
SIM_HOOKS := scan-sim reset-sim

own-checks:
	@failed=""; \
	for check in check-floorplan check-floorplan-frozen check-spares check-trial check-clocks check-layout check-feed-points \
	  check-views check-ring-reads check-hold-cells power-groups $(SIM_HOOKS); do \
	  if ! grep -qE "^$$check:" Makefile tools/*.mk; then echo "MISS $$check: no such target yet"; failed="$$failed $$check"; \
	  elif ! $(MAKE) $$check; then failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed or missing:$$failed"; exit 1; fi; echo "own checks passed"

own-checks-bad: check-floorplan-bad check-spares-bad check-trial-bad check-clocks-bad check-layout-bad check-feed-points-bad \
  check-views-bad check-ring-reads-bad check-hold-cells-bad power-groups-bad

# Sign-off: every level to GDS, the views, the whole sign-off run and the own
# checks. The own checks run even when the sign-off fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
# Both speed grades are signed off on the one layout: the 115.2 MHz grade
# into SIGNOFF_OUT and the 126.72 MHz grade into SIGNOFF_OUT_127, side by
# side, each printing its log when it ends. With --record they run one after
# the other, since each rewrites runs/signoff.csv.
SIGNOFF_OUT := build/signoff
SIGNOFF_OUT_127 := build/signoff_127mhz
SIGNOFF_FLAGS :=
SIGNOFF_RUN = timeout 7200 signoff run signoff/$(1).toml --out $(2) $(SIGNOFF_FLAGS) > $(2).log 2>&1; \
  code=$$?; cat $(2).log; exit $$code
signoff: $(LAYOUT)/6_final.gds views $(RELEASE_1_2_LAYOUT)/6_final.def
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@status=0; \
	if echo "$(SIGNOFF_FLAGS)" | grep -q -- --record; then \
	  ( $(call SIGNOFF_RUN,$(TOP),$(SIGNOFF_OUT)) ) || status=1; \
	  ( $(call SIGNOFF_RUN,$(TOP)_127mhz,$(SIGNOFF_OUT_127)) ) || status=1; \
	else \
	  ( $(call SIGNOFF_RUN,$(TOP),$(SIGNOFF_OUT)) ) & first=$$!; \
	  ( $(call SIGNOFF_RUN,$(TOP)_127mhz,$(SIGNOFF_OUT_127)) ) & second=$$!; \
	  wait $$first || status=1; wait $$second || status=1; \
	fi; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Paths of the ring read handshake on the layout of record, at the slow
# corner of each grade, on the parasitics of a sign-off run (RING_RUN, by
# default that of make signoff)
RING_PATHS := build/ring_paths
RING_RUN := $(SIGNOFF_OUT)
.PHONY: ring-paths
ring-paths: $(LAYOUT)/6_final.def flow/ring_paths.tcl flow/read_routed.tcl $(CONSTRAINTS) flow/constraints/func_127mhz.sdc
	@mkdir -p $(RING_PATHS)
	@for grade in func func_127mhz; do \
	  RING_DEF=$(LAYOUT)/6_final.def RING_SPEF=$(RING_RUN)/parasitics/slow_1p08V_125C.spef \
	  RING_SDC=flow/constraints/$$grade.sdc RING_CORNER=slow RING_OUT=$(RING_PATHS)/$$grade.txt \
	  timeout 1800 openroad -no_splash -no_init -threads 4 -exit flow/ring_paths.tcl > $(RING_PATHS)/$$grade.log 2>&1 \
	  || { tail -20 $(RING_PATHS)/$$grade.log; exit 1; }; \
	done
	@cat $(RING_PATHS)/func.txt $(RING_PATHS)/func_127mhz.txt

# Hold buffers of the routed layout by the SRAM pin class they serve
# Power by group and unit of the layout of record under the workload's
# activity, with the typical parasitics and the activity of a sign-off run of
# that layout (POWER_RUN, by default that of make signoff). The stage runs in
# OpenROAD, whose power totals match the sign-off's (tools/README.rst).
.PHONY: power-groups power-groups-bad
POWER := build/power_groups
POWER_RUN := $(SIGNOFF_OUT)
POWER_GROUPS = python3 scripts/power_groups.py --def $(LAYOUT)/6_final.def

$(POWER)/instances.tsv: flow/power_groups.tcl flow/views_lef.tcl $(CONSTRAINTS) $(LAYOUT)/6_final.def \
  $(POWER_RUN)/parasitics/typ_1p20V_25C.spef $(POWER_RUN)/activity/activity.tcl
	@mkdir -p $(POWER)
	POWER_DEF=$(LAYOUT)/6_final.def POWER_SPEF=$(POWER_RUN)/parasitics/typ_1p20V_25C.spef \
	  POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl POWER_OUT=$(POWER) \
	  timeout 900 openroad -no_splash -threads 8 -exit flow/power_groups.tcl > $(POWER)/power_groups.log 2>&1 \
	  || { tail -20 $(POWER)/power_groups.log; exit 1; }

power-groups: $(POWER)/instances.tsv
	@status=0; $(POWER_GROUPS) --tsv $< --report $(POWER_RUN)/report.json --json $(POWER)/power_groups.json \
	  > $(POWER)/power_groups.txt || status=$$?; cat $(POWER)/power_groups.txt; exit $$status

# A table cut after 100,000 lines, and a report without power_mw
power-groups-bad: $(POWER)/instances.tsv
	@mkdir -p build/check_bad
	head -n 100000 $< > build/check_bad/power_cut.tsv
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["power_mw"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(POWER_RUN)/report.json build/check_bad/report_no_power.json
	@if $(POWER_GROUPS) --tsv build/check_bad/power_cut.tsv --report $(POWER_RUN)/report.json > build/check_bad/power_cut.log; then \
	  echo "power-groups passed a cut table"; exit 1; fi
	@grep -q 'FAIL power groups: the table and the DEF differ' build/check_bad/power_cut.log
	@if $(POWER_GROUPS) --tsv $< --report build/check_bad/report_no_power.json > build/check_bad/power_no_report.log; then \
	  echo "power-groups passed a report without power_mw"; exit 1; fi
	@grep -q 'FAIL power groups: .* has no power_mw' build/check_bad/power_no_report.log
	@echo "power-groups fails on a cut table and on a report without power_mw, as it must"

.PHONY: hold-buffers
hold-buffers: $(LAYOUT)/6_final.def
	python3 scripts/hold_buffers.py --def $< --json $(LAYOUT)/hold_buffers.json

# Goal of release 1.2: the hold cells' area at most half of release 1.1's
# 15,823 um2. The release 1.1 layout must fail it, and a cut DEF must fail.
HOLD_AREA_GOAL := 7900
.PHONY: check-hold-cells check-hold-cells-bad
check-hold-cells: $(LAYOUT)/6_final.def
	python3 scripts/hold_buffers.py --def $< --json $(LAYOUT)/hold_buffers.json --max-area $(HOLD_AREA_GOAL)

check-hold-cells-bad: $(LAYOUT)/6_final.def $(BASE)/6_final.def
	@mkdir -p build/check_bad
	@if python3 scripts/hold_buffers.py --def $(BASE)/6_final.def --max-area $(HOLD_AREA_GOAL) > build/check_bad/hold_release.log; then \
	  echo "check-hold-cells passed release 1.1's layout"; exit 1; fi
	@grep -q 'FAIL hold buffers: .* over the goal' build/check_bad/hold_release.log
	head -c 30000000 $(LAYOUT)/6_final.def > build/check_bad/hold_cut.def
	@if python3 scripts/hold_buffers.py --def build/check_bad/hold_cut.def > build/check_bad/hold_cut.log; then \
	  echo "check-hold-cells passed a cut DEF"; exit 1; fi
	@grep -q 'FAIL hold buffers: .* read, .* declared' build/check_bad/hold_cut.log
	@echo "check-hold-cells fails on release 1.1's layout and on a cut DEF, as it must"

# Hold cells by stage, with their slack before repair
# The stage layouts are written as DEFs for the stage of each hold cell. Each
# stage's cells are then timed, one corner a session, on the layout before
# its repair: the clock trees' on 5_tree_built with placement estimates (the
# trees before their padding and SRAM leaves), the global route's on 5_cts
# with global routes, and the routed ECO's on 6_detail_route, extracted. The
# stages are those of the spares' base (HOLD_FLOW).
.PHONY: hold-stages
HOLD_FLOW := $(FROZEN)
HOLD_TABLES := $(foreach stage,cts global_route eco,$(foreach mode,func shift,$(foreach corner,fast slow,\
  $(HOLD)/$(stage).$(mode).$(corner).tsv)))
HOLD_BY_STAGE = python3 scripts/hold_buffers.py --def $(LAYOUT)/6_final.def \
  --stage place=$(HOLD_FLOW)/4_detail_place.def --stage cts=$(HOLD)/5_cts.def \
  --stage global_route=$(HOLD)/5_global_route.def --stage routed=$(HOLD)/6_detail_route.def --final-stage eco
hold_layout.cts := 5_tree_built
hold_layout.global_route := 5_cts
hold_layout.eco := 6_detail_route
hold_wires.cts := placement
hold_wires.global_route := global_route
hold_wires.eco := extraction
hold_part = $(word $(1),$(subst ., ,$*))
# The stage DEFs and the timing of each table: rules in tools/flow.mk

$(HOLD)/ends.tsv: $(LAYOUT)/6_final.def $(addprefix $(HOLD)/,5_cts.def 5_global_route.def 6_detail_route.def) \
  scripts/hold_buffers.py
	$(HOLD_BY_STAGE) --ends $@ > $(HOLD)/ends.log || { cat $(HOLD)/ends.log; exit 1; }

hold-stages: $(HOLD_TABLES)
	@status=0; $(HOLD_BY_STAGE) $(addprefix --slack ,$^) --json $(HOLD)/hold_stages.json \
	  > $(HOLD)/hold_stages.txt || status=$$?; cat $(HOLD)/hold_stages.txt; exit $$status

# Spare cells
# The plan places the groups by the base layout's cells, and the stage puts
# them into the routed base (tools/flow.mk).
$(SPARES_LAYOUT)/spare_plan.tcl: $(FROZEN)/6_final.def scripts/spare_plan.py
	@mkdir -p $(@D)
	python3 scripts/spare_plan.py --def $< --lef $(LEFS) --tcl $@.next --report $(SPARES_LAYOUT)/spare_plan.txt
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

.PHONY: spares trial check-trial check-trial-bad signoff-trial
spares: $(SPARES_LAYOUT)/6_final.gds
trial: $(ECO_TRIAL)/6_final.gds

# The trial of the metal-only ECO stage: the spares layout's cells in their
# places and the grid layers unchanged, read from the two GDS files
check-trial: $(SPARES_LAYOUT)/6_final.gds $(ECO_TRIAL)/6_final.gds
	$(MAKE) check-held-layers GDS_BEFORE=$(SPARES_LAYOUT)/6_final.gds GDS_AFTER=$(ECO_TRIAL)/6_final.gds

# The stage on a patch gate with no free spare of its cell in reach: a cell
# that no group holds, and the trial with a reach of 10 um
check-trial-bad: $(SPARES_LAYOUT)/6_final.def
	@mkdir -p build/check_bad/trial_cell build/check_bad/trial_reach
	sed 's/gate eco_trial_i2 sg13g2_inv_1/gate eco_trial_i2 sg13g2_nand3_1/; s/ A eco_trial_n1 Y / A eco_trial_n1 B eco_trial_n1 C eco_trial_n1 Y /' \
	  $(ECO_TRIAL_PATCH) > build/check_bad/trial_cell.txt
	@if $(MAKE) eco-stage ECO_STAGE_OUT=build/check_bad/trial_cell ECO_STAGE_PATCH=build/check_bad/trial_cell.txt \
	  > build/check_bad/trial_cell.log 2>&1; then echo "the ECO stage took a nand3 that no group holds"; exit 1; fi
	@grep -q 'eco: gate eco_trial_i2 (sg13g2_nand3_1): no free spare of its cell within 200 um' build/check_bad/trial_cell.log
	@if $(MAKE) eco-stage ECO_STAGE_OUT=build/check_bad/trial_reach ECO_STAGE_PATCH=$(ECO_TRIAL_PATCH) ECO_REACH_UM=10 \
	  > build/check_bad/trial_reach.log 2>&1; then echo "the ECO stage took a spare beyond a reach of 10 um"; exit 1; fi
	@grep -q 'eco: gate eco_trial_i1 (sg13g2_inv_1): no free spare of its cell within 10 um' build/check_bad/trial_reach.log
	@echo "the ECO stage fails on a cell that no group holds and on a spare out of reach, as it must"
	$(MAKE) check-held-layers-bad GDS_BEFORE=$(SPARES_LAYOUT)/6_final.gds

# Sign-off of the trial at both grades: frozen, equivalence, timing,
# routing, antennas, DRC and LVS, each grade in a folder of its own
TRIAL_CHECKS := frozen,equiv,slack,corners,parasitics,clocks,electrical,placement,routing,antenna,drc,lvs
signoff-trial: $(ECO_TRIAL)/6_final.gds $(SPARES_LAYOUT)/6_final.def
	@status=0; \
	for grade in $(TOP)_trial $(TOP)_127mhz_trial; do \
	  ( timeout 10800 signoff run signoff/$$grade.toml --only $(TRIAL_CHECKS) --out build/signoff_$$grade > build/signoff_$$grade.log 2>&1; \
	    code=$$?; tail -20 build/signoff_$$grade.log; exit $$code ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; exit $$status

# spare-measure takes the free area of the spares' base layout by unit and
# channel. check-spares lists the spares of the layout that holds
# them and fails on an output that is not open, on a tie cell over the
# library's fanout limit and on a missing kind.
# Every kind that each group holds
SPARE_KINDS := nand2 nor2 and2 or2 xnor2 mux2 a21oi o21ai inv buf sdfrbpq
SPARE_REPORT = python3 scripts/spare_report.py --lef $(LEFS) --kinds $(SPARE_KINDS)
.PHONY: spare-measure check-spares check-spares-bad
spare-measure: $(FROZEN)/6_final.def
	python3 scripts/spare_measure.py --def $< --lef $(LEFS) --out build/spare_measure

check-spares: $(SPARES_LAYOUT)/6_final.def
	@mkdir -p build/check_spares
	$(SPARE_REPORT) --def $< --csv build/check_spares/spares.csv --report build/check_spares/spares.txt

# The base layout, which has no spares, and one spare's output wired to a loaded net
check-spares-bad: $(SPARES_LAYOUT)/6_final.def $(FROZEN)/6_final.def
	@mkdir -p build/check_bad
	@if $(SPARE_REPORT) --def $(FROZEN)/6_final.def --csv build/check_bad/spares_base.csv \
	  --report build/check_bad/spares_base.txt > build/check_bad/spares_base.log; then \
	  echo "check-spares passed a layout without spares"; exit 1; fi
	@grep -q 'FAIL spare report: no spare cells' build/check_bad/spares_base.log
	python3 scripts/bad_inputs.py spare-output $< build/check_bad/spare_wired.def --lef $(LEFS)
	@if $(SPARE_REPORT) --def build/check_bad/spare_wired.def --csv build/check_bad/spare_wired.csv \
	  --report build/check_bad/spare_wired.txt > build/check_bad/spare_wired.log; then \
	  echo "check-spares passed a spare whose output drives a loaded net"; exit 1; fi
	@grep -q 'FAIL spare report: spare_.* drives net .* loads' build/check_bad/spare_wired.log
	@echo "check-spares fails on a layout without spares and on a spare output wired to a loaded net, as it must"

# Pictures of the placed and routed layouts
# doc/layout.png, at 3 um a pixel, is the README's picture of the routed block.
picture: $(FLOW)/placed.png $(FLOW)/final.png doc/layout.png
$(FLOW)/placed.png: $(FLOW)/4_detail_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ timeout 600 openroad -no_splash -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1
$(FLOW)/final.png: $(LAYOUT)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ timeout 600 openroad -no_splash -exit flow/picture.tcl > $(FLOW)/picture_final.log 2>&1
doc/layout.png: $(LAYOUT)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=3.0 timeout 600 openroad -no_splash -exit flow/picture.tcl \
	  > $(LAYOUT)/picture_small.log 2>&1

# Continuous integration: the model and cases, the function checks of the
# sign-off on the RTL, and the flow through global placement
.PHONY: ci ci-function
ci: ci-function ci-flow

ci-function: model-test check-cases
	timeout 3600 signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff_function

# Metal-only ECO on the spare cells of the layout of record
# The base is the spares layout's logic, with the spare cells and their ties
# left out (SPARE_ECO_BASE_NETLIST), compared with SPARE_ECO_SYNTH (the
# tree's synthesis unless told otherwise) in rounds (tools/flow.mk). The cones are mapped onto the kinds that the spare groups hold,
# proved equal to the cones, and each gate and new register is assigned to
# the free spare of its kind nearest its own connections. make spare-fit
# writes the report (fit.txt) and, when everything fits within
# SPARE_REACH_UM, the patch (patch.txt) that make spare-eco routes. A patch
# that loads a net routed on Via4 or above does not fit, since the stage
# routes touched nets below Metal5; SPARE_ALLOW_HELD=1 writes it anyway, for
# a trial of the stage.
$(SPARE_ECO_BASE_FOLDER)/inputs.stamp: $(SPARE_ECO_BASE)/6_final.v scripts/eco_base.py scripts/eco_patch.py FORCE
	$(stamp)
$(SPARE_ECO_BASE_NETLIST): $(SPARE_ECO_BASE_FOLDER)/inputs.stamp
	python3 scripts/eco_base.py --layout $(SPARE_ECO_BASE)/6_final.v --scan-out scan_out --leave-out 'spare_*' --out $@

.PHONY: spare-eco-base check-spare-eco-base check-spare-eco-base-bad spare-fit spare-eco
spare-eco-base: $(SPARE_ECO_BASE_NETLIST)
CHECK_SPARE_ECO_BASE = python3 scripts/check_eco_base.py --layout $(SPARE_ECO_BASE)/6_final.v --lib $(ECO_LIB) --scan-out scan_out
check-spare-eco-base: $(SPARE_ECO_BASE_NETLIST) $(SPARE_ECO_BASE)/6_final.v
	$(CHECK_SPARE_ECO_BASE) --base $<

# The base with one spare inverter wired into a loaded net must be refused
check-spare-eco-base-bad: $(SPARE_ECO_BASE)/6_final.v
	@mkdir -p build/check_bad
	python3 scripts/bad_inputs.py spare-in-use $< build/check_bad/spare_in_use.v
	@if python3 scripts/eco_base.py --layout build/check_bad/spare_in_use.v --scan-out scan_out --leave-out 'spare_*' \
	  --out build/check_bad/spare_in_use_base.v > build/check_bad/spare_in_use.log; then \
	  echo "the spare ECO's base took a spare whose output is read"; exit 1; fi
	@grep -q 'FAIL eco base: spare_.* a spare in use' build/check_bad/spare_in_use.log
	@echo "the spare ECO's base fails on a spare in use, as it must"

$(SPARE_ECO)/base.pass: $(SPARE_ECO_BASE_NETLIST) $(SPARE_ECO_BASE)/6_final.v scripts/check_eco_base.py
	@mkdir -p $(@D)
	$(CHECK_SPARE_ECO_BASE) --base $< > $(SPARE_ECO)/base_check.log || { cat $(SPARE_ECO)/base_check.log; exit 1; }
	@touch $@
$(SPARE_ECO)/compare.stamp: $(SPARE_ECO_BASE_FOLDER)/inputs.stamp $(SPARE_ECO_SYNTH) scripts/eco_patch.py FORCE
	$(stamp)

$(SPARE_ECO)/cones.v $(SPARE_ECO)/cones_logic.v $(SPARE_ECO)/cones.json &: $(SPARE_ECO)/open.txt scripts/spare_patch.py
	python3 scripts/spare_patch.py cones --old $(SPARE_ECO_BASE_NETLIST) --new $(SPARE_ECO_SYNTH) --def $(SPARE_ECO_BASE)/6_final.def \
	  --points $(SPARE_ECO_COMPARE)/points.json --open $< --prefix $(SPARE_ECO_PREFIX) --lib $(ECO_LIB) \
	  --verilog $(SPARE_ECO)/cones.v --logic $(SPARE_ECO)/cones_logic.v --json $(SPARE_ECO)/cones.json

# The report and, when it fits, the patch; chosen.txt names the mapping
$(SPARE_ECO)/fit_settings.stamp: FORCE
	@mkdir -p $(@D)
	@echo "$(SPARE_REACH_UM) $(SPARE_ALLOW_HELD)" > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
$(SPARE_ECO)/fit.txt $(SPARE_ECO)/chosen.txt &: $(SPARE_ECO)/fit_settings.stamp $(SPARE_MAPPED) $(SPARE_ECO)/cones.json $(SPARE_ECO_BASE)/6_final.def scripts/spare_patch.py
	rm -f $(SPARE_ECO)/patch.txt
	python3 scripts/spare_patch.py assign --cones $(SPARE_ECO)/cones.json --mapped $(SPARE_MAPPED) \
	  --def $(SPARE_ECO_BASE)/6_final.def --lef $(LEFS) --prefix $(SPARE_ECO_PREFIX) --reach $(SPARE_REACH_UM) \
	  --chosen $(SPARE_ECO)/chosen.txt --patch $(SPARE_ECO)/patch.txt --report $(SPARE_ECO)/fit.txt $(if $(SPARE_ALLOW_HELD),--allow-held) \
	  > $(SPARE_ECO)/fit.log \
	  || grep -q '^Verdict: does not fit' $(SPARE_ECO)/fit.txt

# The base with the chosen mapping in, which the proof holds to the new synthesis
$(SPARE_ECO)/patched.v: $(SPARE_ECO)/chosen.txt $(SPARE_ECO)/cones.json $(SPARE_ECO_BASE_NETLIST) scripts/spare_patch.py
	python3 scripts/spare_patch.py patched --old $(SPARE_ECO_BASE_NETLIST) --cones $(SPARE_ECO)/cones.json \
	  --mapped $$(cat $(SPARE_ECO)/chosen.txt) --prefix $(SPARE_ECO_PREFIX) --out $@

$(SPARE_ECO)/patch.txt: $(SPARE_ECO)/fit.txt
	@test -f $@ || { grep '^Verdict' $(SPARE_ECO)/fit.txt; exit 1; }
spare-fit: $(SPARE_ECO)/fit.txt $(SPARE_ECO)/proof.pass
	@grep '^Verdict' $(SPARE_ECO)/fit.txt

# The patch on the spares layout by the metal-only ECO stage
spare-eco: $(SPARE_ECO)/patch.txt $(SPARE_ECO)/proof.pass $(SPARES_LAYOUT)/6_final.odb
	$(MAKE) eco-stage ECO_STAGE_OUT=$(SPARE_ECO)/layout ECO_STAGE_PATCH=$(SPARE_ECO)/patch.txt ECO_REACH_UM=$(SPARE_REACH_UM)

# The RTL of another commit (SPARE_COMMIT, such as main before it is
# merged) synthesized in a copy of its tree, against the same spares layout
.PHONY: spare-fit-commit
SPARE_COMMIT ?= HEAD
SPARE_COMMIT_TREE = build/rtl_$(shell git rev-parse --short $(SPARE_COMMIT))
spare-fit-commit:
	@if [ ! -f $(SPARE_COMMIT_TREE)/src/build/synth/$(TOP).v ]; then \
	  rm -rf $(SPARE_COMMIT_TREE) && mkdir -p $(SPARE_COMMIT_TREE)/src/build && \
	  git archive $(SPARE_COMMIT) | tar -x -C $(SPARE_COMMIT_TREE)/src && \
	  $(MAKE) -C $(SPARE_COMMIT_TREE)/src synth; fi
	$(MAKE) spare-fit SPARE_ECO=$(SPARE_COMMIT_TREE)/spare_eco SPARE_ECO_SYNTH=$(SPARE_COMMIT_TREE)/src/build/synth/$(TOP).v

# Synthesis, layout and equivalence commands of the build

GATESYN := timeout 1800 gatesyn
LAYPNR := timeout 3600 laypnr -threads 8 -exit
EQCHECK := timeout 1800 eqcheck
STAGE_ENV := FLOW_OUT=$(FLOW) SYNTH_NETLIST=$(SYNTH)/$(TOP).v

# A stage log that names a constraint without a match fails the stage
define stage
	@mkdir -p $(FLOW)/reports
	$(STAGE_ENV) $(LAYPNR) flow/$(1).tcl > $(FLOW)/$(1).log 2>&1 || { tail -20 $(FLOW)/$(1).log; exit 1; }
	@! grep -E 'STA-0349|STA-0350|STA-0351|STA-0352|STA-0471|is dropped' $(FLOW)/$(1).log
endef

# Synthesis
$(SYNTH)/$(TOP).v: $(SYNTH)/inputs.stamp
	python3 flow/design_sources.py design.json $(SYNTH)/sources.tcl
	$(GATESYN) tools/synth.tcl $(SYNTH)/sources.tcl flow/constraints/func.sdc $@ $(SYNTH) > $(SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH)/synth.log; exit 1; }
	@! grep -E 'SDC-002|OUT-015' $(SYNTH)/synth.log

# Floorplan
# With FLOORPLAN_FROM set, the outline, macros and pins of that build are
# taken as they are.
$(FLOW)/1_floorplan.odb: $(FLOW)/floorplan.stamp $(SYNTH)/$(TOP).v
ifdef FLOORPLAN_FROM
	cp $(addprefix $(FLOORPLAN_FROM)/,$(FLOORPLAN_FILES)) $(FLOW)/
else
	python3 flow/floorplan.py --netlist $(SYNTH)/$(TOP).v --lef $(LEFS) --tcl $(FLOW)/floorplan_generated.tcl \
	  --pins $(FLOW)/pins_generated.tcl --json $(FLOW)/floorplan.json
endif
	$(call stage,floorplan)

$(FLOW)/2_scan_swap.odb: $(FLOW)/scan_swap.stamp $(FLOW)/1_floorplan.odb
	$(call stage,scan_swap)

$(FLOW)/2_pdn.odb: $(FLOW)/pdn.stamp $(FLOW)/2_scan_swap.odb
	$(call stage,pdn)

$(FLOW)/3_global_place.odb: $(FLOW)/global_place.stamp $(FLOW)/2_pdn.odb
	$(call stage,global_place)

# The stitched design is the end of the CI flow, so its endpoints are checked
$(FLOW)/3_scan_stitch.def: $(FLOW)/scan_stitch.stamp $(FLOW)/3_global_place.odb
	$(call stage,scan_stitch)
	@! grep -i -A3 'unconstrained endpoint' $(FLOW)/reports/3_check_setup.rpt

$(FLOW)/4_detail_place.odb $(FLOW)/4_detail_place.def: $(FLOW)/detail_place.stamp $(FLOW)/3_scan_stitch.def
	$(call stage,detail_place)

$(FLOW)/congestion.log: $(FLOW)/congestion.stamp $(FLOW)/4_detail_place.odb
	$(call stage,congestion)

# Clock trees and repair
$(FLOW)/5_cts.odb: $(FLOW)/cts.stamp $(FLOW)/4_detail_place.odb
	$(call stage,cts)

# Routing
$(FLOW)/5_global_route.odb: $(FLOW)/global_route.stamp $(FLOW)/5_cts.odb
	$(call stage,global_route)

$(FLOW)/6_detail_route.odb: $(FLOW)/detail_route.stamp $(FLOW)/5_global_route.odb
	$(call stage,detail_route)

# ECO on the routed database
$(FLOW)/6_final.odb $(FLOW)/6_final.def $(FLOW)/6_final.v $(FLOW)/6_final.spef &: $(FLOW)/final.stamp $(FLOW)/6_detail_route.odb
	$(call stage,eco)

# Equivalence of the stitched netlist with the RTL
# eqcheck refuses inputs behind a link and in its own folder, so it runs in the
# real folder with its inputs one level down. Scan is held off and scan_out,
# which the RTL ties low, is compared on neither side. With six clocks the
# pulse and crossing guard is off: crossings are the sign-off's to judge.
REAL_BUILD := $(shell readlink -f build)
EQUIV := $(REAL_BUILD)/flow/equivalence
.PHONY: equivalence
equivalence: $(EQUIV)/pass
$(EQUIV)/pass: $(FLOW)/3_scan_stitch.def
	@rm -rf $(EQUIV) && mkdir -p $(EQUIV)/in
	$(GATESYN) ref --top $(TOP) --lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	  $(addprefix -I ,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))')) \
	  --remove-port scan_out --findings $(EQUIV)/in/ref.findings -o $(EQUIV)/in/ref.v $(RTL) > $(EQUIV)/ref.log 2>&1
	python3 flow/remove_ports.py $(FLOW)/3_scan_stitch.v $(TOP) scan_out $(EQUIV)/in/net.v
	printf '%s\n' \
	  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(TOP)" "verilog_design2_top: $(TOP)" \
	  "liberty_files: ['$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib']" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" \
	  "clock: [$(shell python3 -c 'import json; print(", ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')]" \
	  "control_rule: off" "constants: {scan_en: 0}" \
	  "hints: ['$(REAL_BUILD)/synth/stages']" "threads: 8" "budget_wall_s: 1200" \
	  "report_json: report.json" > $(EQUIV)/job.yaml
	cd $(EQUIV) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	@touch $@

# Hand-off views, each corner's model in a session of its own
$(HANDOFF)/bangkok_bss.lef: $(HANDOFF)/views.stamp $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.spef
	FLOW_OUT=$(LAYOUT) VIEW_OUT=$(HANDOFF) $(LAYPNR) flow/handoff_abstract.tcl > $(HANDOFF)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF)/abstract.log; exit 1; }

$(HANDOFF)/bangkok_bss_%.lib: $(HANDOFF)/views.stamp $(HANDOFF)/model.sdc $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.spef
	FLOW_OUT=$(LAYOUT) VIEW_OUT=$(HANDOFF) VIEW_CORNER=$* VIEW_NAME=bangkok_bss_$* VIEW_SDC=$(HANDOFF)/model.sdc \
	  $(LAYPNR) flow/handoff_liberty.tcl > $(HANDOFF)/liberty_$*.log 2>&1 || { tail -20 $(HANDOFF)/liberty_$*.log; exit 1; }

$(HANDOFF)/bangkok_bss_127mhz_%.lib: $(HANDOFF)/views.stamp $(HANDOFF)/model_127mhz.sdc $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.spef
	FLOW_OUT=$(LAYOUT) VIEW_OUT=$(HANDOFF) VIEW_CORNER=$* VIEW_NAME=bangkok_bss_127mhz_$* VIEW_SDC=$(HANDOFF)/model_127mhz.sdc \
	  $(LAYPNR) flow/handoff_liberty.tcl > $(HANDOFF)/liberty_127mhz_$*.log 2>&1 || { tail -20 $(HANDOFF)/liberty_127mhz_$*.log; exit 1; }

# Compare of a layout's logic with a new synthesis
# The cut netlists of the layout's logic (written from its routed netlist)
# and of the new synthesis are compared with every register, clock gate and
# macro cut out, so that each register input, macro input and output port is
# one compare point, and so is each net of the new netlist that may reuse a
# gate of the layout. Points that differ are listed and the comparison runs
# again without them, until what is left passes: only proved points are kept.
ECO_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Compare rounds: $(1) the compare folder, $(2) the base netlist, $(3) the
# base's routed DEF, $(4) the new synthesis
define eco_compare
	@rm -rf $(1) && mkdir -p $(1)/in
	python3 scripts/eco_patch.py compare --old $(2) --new $(4) --def $(3) --lib $(ECO_LIB) --out $(1)
	printf '%s\n' "input_paths: [in/old.v, in/new.v]" "verilog_design1_top: $(TOP)" "verilog_design2_top: $(TOP)" \
	  "liberty_files: ['$(ECO_LIB)']" "registers: paired" "mode: strict" "control_rule: off" \
	  "max_reported_differences: 100000" "threads: 8" "budget_wall_s: 1200" "report_json: report.json" > $(1)/job.yaml
	@: > $(1)/open.txt; \
	for round in 1 2 3 4 5 6; do \
	  (cd $(1) && $(EQCHECK) --config job.yaml > eqcheck_$$round.log 2>&1); status=$$?; \
	  echo "eco compare round $$round: exit $$status"; \
	  if [ $$status = 0 ]; then cp $(1)/open.txt $@; exit 0; fi; \
	  if [ $$status != 1 ]; then tail -5 $(1)/eqcheck_$$round.log; exit 1; fi; \
	  before=$$(wc -l < $(1)/open.txt); \
	  grep -o 'Found difference for PO: [A-Za-z0-9_]*' $(1)/eqcheck_$$round.log | awk '{print $$5}' \
	    | sort -u - $(1)/open.txt > $(1)/open.next; \
	  mv $(1)/open.next $(1)/open.txt; \
	  if [ $$(wc -l < $(1)/open.txt) = $$before ]; then echo "eco compare: no new difference named"; exit 1; fi; \
	  python3 scripts/eco_patch.py compare --old $(2) --new $(4) --def $(3) --lib $(ECO_LIB) --out $(1) \
	    --exclude $(1)/open.txt || exit 1; \
	done; echo "eco compare: differences left after 6 rounds"; exit 1
endef

# Hold cells by stage (make hold-stages): each stage's layout as a DEF, and
# the slack before repair of each stage's hold cells, one corner and mode a
# session
$(HOLD)/%.def: $(HOLD_FLOW)/%.odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $(HOLD)/$*.tcl
	$(LAYPNR) $(HOLD)/$*.tcl > $(HOLD)/$*.log 2>&1 || { tail -20 $(HOLD)/$*.log; exit 1; }

$(HOLD)/%.tsv: $(HOLD)/ends.tsv flow/hold_slack.tcl $(CONSTRAINTS)
	HOLD_LAYOUT=$(HOLD_FLOW)/$(hold_layout.$(call hold_part,1)).odb HOLD_STAGE=$(call hold_part,1) \
	  HOLD_PARASITICS=$(hold_wires.$(call hold_part,1)) HOLD_MODE=$(call hold_part,2) HOLD_CORNER=$(call hold_part,3) \
	  HOLD_ENDS=$< HOLD_OUT=$@ $(LAYPNR) flow/hold_slack.tcl > $(HOLD)/$*.log 2>&1 || { tail -20 $(HOLD)/$*.log; exit 1; }

# Synthesis with the units kept apart, of the current RTL and of the release
# before, for the cells that a change adds by unit (make cells-by-unit)
UNITS_DIR := build/synth_units
$(UNITS_DIR)/current/cells.rpt: $(SYNTH)/inputs.stamp tools/synth_units.sh
	tools/synth_units.sh . $(UNITS_DIR)/current
$(UNITS_DIR)/previous/cells.rpt: $(PREVIOUS)/src/Makefile tools/synth_units.sh
	tools/synth_units.sh $(PREVIOUS)/src $(UNITS_DIR)/previous

# Spare cells put into the routed base
$(SPARES_LAYOUT)/6_final.odb $(SPARES_LAYOUT)/6_final.def $(SPARES_LAYOUT)/6_final.v $(SPARES_LAYOUT)/6_final.spef &: \
  $(SPARES_LAYOUT)/final.stamp $(FROZEN)/6_final.odb
	@mkdir -p $(SPARES_LAYOUT)/reports
	SPARES_BASE=$(FROZEN) SPARE_PLAN=$(SPARES_LAYOUT)/spare_plan.tcl FLOW_OUT=$(SPARES_LAYOUT) $(LAYPNR) flow/spares.tcl \
	  > $(SPARES_LAYOUT)/spares.log 2>&1 || { tail -20 $(SPARES_LAYOUT)/spares.log; exit 1; }
	@! grep -E 'STA-0349|STA-0350|STA-0351|STA-0352|STA-0471|is dropped' $(SPARES_LAYOUT)/spares.log

# The metal-only ECO stage: a patch (ECO_STAGE_PATCH) on the spares layout,
# written to ECO_STAGE_OUT; ECO_REACH_UM bounds the distance to a spare
ECO_STAGE_OUT ?= $(ECO_TRIAL)
ECO_STAGE_PATCH ?= $(ECO_TRIAL_PATCH)
.PHONY: eco-stage
eco-stage: $(SPARES_LAYOUT)/6_final.odb
	@mkdir -p $(ECO_STAGE_OUT)/reports
	ECO_START=$(SPARES_LAYOUT) ECO_PATCH=$(ECO_STAGE_PATCH) FLOW_OUT=$(ECO_STAGE_OUT) $(if $(ECO_REACH_UM),ECO_REACH_UM=$(ECO_REACH_UM)) \
	  ROUTE_HOOKS=tools/net_layers.tcl $(LAYPNR) flow/spare_eco.tcl > $(ECO_STAGE_OUT)/eco.log 2>&1 || { tail -20 $(ECO_STAGE_OUT)/eco.log; exit 1; }
	@! grep -E 'STA-0349|STA-0350|STA-0351|STA-0352|STA-0471|is dropped' $(ECO_STAGE_OUT)/eco.log

$(ECO_TRIAL)/6_final.odb $(ECO_TRIAL)/6_final.def $(ECO_TRIAL)/6_final.v $(ECO_TRIAL)/6_final.spef &: \
  $(ECO_TRIAL)/final.stamp $(SPARES_LAYOUT)/6_final.odb
	$(MAKE) eco-stage ECO_STAGE_OUT=$(ECO_TRIAL) ECO_STAGE_PATCH=$(ECO_TRIAL_PATCH)

# Metal-only ECO on the spare cells: the compare rounds against the spares
# layout's base, then the cones mapped onto the spare kinds and proved equal
# to the cones as synthesized
SPARE_ECO_COMPARE = $(REAL_BUILD)/$(patsubst build/%,%,$(SPARE_ECO))/compare
SPARE_MAP = $(REAL_BUILD)/$(patsubst build/%,%,$(SPARE_ECO))/map

$(SPARE_ECO)/open.txt: $(SPARE_ECO)/compare.stamp $(SPARE_ECO)/base.pass $(SPARE_ECO_BASE)/6_final.def $(SPARE_ECO_BASE_NETLIST) $(SPARE_ECO_SYNTH)
	$(call eco_compare,$(SPARE_ECO_COMPARE),$(SPARE_ECO_BASE_NETLIST),$(SPARE_ECO_BASE)/6_final.def,$(SPARE_ECO_SYNTH))

# One mapping for each set of kinds (SPARE_MAP_BARRED_<variant> names the
# kinds left out, SPARE_MAP_GOAL_<variant> the goal, area by default). A
# barred cell left in the netlist (OUT-012) fails it.
$(SPARE_ECO)/mapped_%.v: $(SPARE_ECO)/cones.v $(SPARE_ECO)/cones_logic.v tools/spare_map.tcl
	@rm -rf $(SPARE_MAP)/$* && mkdir -p $(SPARE_MAP)/$*/in
	cp $(SPARE_ECO)/cones.v $(SPARE_ECO)/cones_logic.v $(SPARE_MAP)/$*/in/
	$(GATESYN) tools/spare_map.tcl $(ECO_LIB) $(SPARE_MAP)/$*/in/cones_logic.v $(SPARE_MAP)/$*/in/mapped.v $(SPARE_MAP)/$* \
	  $(or $(SPARE_MAP_GOAL_$*),area) $(filter-out $(SPARE_MAP_BARRED_$*),$(SPARE_KIND_CELLS)) > $(SPARE_MAP)/$*/map.log 2>&1 || { tail -20 $(SPARE_MAP)/$*/map.log; exit 1; }
	@! grep 'OUT-012' $(SPARE_MAP)/$*/map.log
	printf '%s\n' "input_paths: [in/cones.v, in/mapped.v]" "verilog_design1_top: spare_cones" "verilog_design2_top: spare_cones" \
	  "liberty_files: ['$(ECO_LIB)']" "mode: strict" "threads: 8" "budget_wall_s: 600" "report_json: report.json" > $(SPARE_MAP)/$*/job.yaml
	cd $(SPARE_MAP)/$* && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	cp $(SPARE_MAP)/$*/in/mapped.v $@

# The patched base against the new synthesis at every register input and
# output port, in one round: a difference fails
SPARE_PROOF = $(REAL_BUILD)/$(patsubst build/%,%,$(SPARE_ECO))/proof
$(SPARE_ECO)/proof.pass: $(SPARE_ECO)/patched.v $(SPARE_ECO_SYNTH) $(SPARE_ECO_BASE)/6_final.def
	@rm -rf $(SPARE_PROOF) && mkdir -p $(SPARE_PROOF)/in
	python3 scripts/eco_patch.py compare --proof --old $< --new $(SPARE_ECO_SYNTH) --def $(SPARE_ECO_BASE)/6_final.def \
	  --lib $(ECO_LIB) --out $(SPARE_PROOF)
	printf '%s\n' "input_paths: [in/old.v, in/new.v]" "verilog_design1_top: $(TOP)" "verilog_design2_top: $(TOP)" \
	  "liberty_files: ['$(ECO_LIB)']" "registers: paired" "mode: strict" "control_rule: off" \
	  "threads: 8" "budget_wall_s: 1200" "report_json: report.json" > $(SPARE_PROOF)/job.yaml
	cd $(SPARE_PROOF) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { grep -m 10 'Found difference' eqcheck.log; tail -3 eqcheck.log; exit 1; }
	@touch $@

# Both proofs on bad inputs: the chosen mapping with one nand2 made a nor2,
# and the base without the patch, must each show a difference (exit 1)
SPARE_BAD = $(REAL_BUILD)/check_bad/spare_eco
.PHONY: check-spare-eco-bad
check-spare-eco-bad: $(SPARE_ECO)/chosen.txt $(SPARE_ECO)/cones.v $(SPARE_ECO_BASE_NETLIST) $(SPARE_ECO_SYNTH)
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)/map/in $(SPARE_BAD)/proof/in
	cp $(SPARE_ECO)/cones.v $(SPARE_BAD)/map/in/cones.v
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $$(cat $(SPARE_ECO)/chosen.txt) > $(SPARE_BAD)/map/in/mapped.v
	@! cmp -s $$(cat $(SPARE_ECO)/chosen.txt) $(SPARE_BAD)/map/in/mapped.v
	printf '%s\n' "input_paths: [in/cones.v, in/mapped.v]" "verilog_design1_top: spare_cones" "verilog_design2_top: spare_cones" \
	  "liberty_files: ['$(ECO_LIB)']" "mode: strict" "threads: 8" "budget_wall_s: 600" "report_json: report.json" > $(SPARE_BAD)/map/job.yaml
	cd $(SPARE_BAD)/map && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; test $$? = 1
	python3 scripts/eco_patch.py compare --proof --old $(SPARE_ECO_BASE_NETLIST) --new $(SPARE_ECO_SYNTH) \
	  --def $(SPARE_ECO_BASE)/6_final.def --lib $(ECO_LIB) --out $(SPARE_BAD)/proof
	printf '%s\n' "input_paths: [in/old.v, in/new.v]" "verilog_design1_top: $(TOP)" "verilog_design2_top: $(TOP)" \
	  "liberty_files: ['$(ECO_LIB)']" "registers: paired" "mode: strict" "control_rule: off" \
	  "threads: 8" "budget_wall_s: 1200" "report_json: report.json" > $(SPARE_BAD)/proof/job.yaml
	cd $(SPARE_BAD)/proof && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; test $$? = 1
	@echo "the spare ECO's proofs fail on a mapping with one gate changed and on the base without the patch, as they must"

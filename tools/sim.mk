# Simulator command lines for the bench: cases, model checks, Verilator and Poppy runs

PDK_ROOT       ?= /opt/pdk
SRAM_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_DIR      := build/bench
BENCH_TOP      := bangkok_bss_tb
BENCH_PERIOD   := 8.68
BENCH_JOBS     ?= 4
POPPY_SEED     ?= 1
RTL_FILES      = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES    = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_CONFIG  ?= signoff/bangkok_bss.common.toml
# design.json's runs, then the runs of the sign-off's extra benches
BENCH_RUNS    ?= $(shell python3 -c "import json, tomllib; \
  runs = json.load(open('design.json'))['bench']['plusargs']; \
  runs += [a for b in tomllib.load(open('$(BENCH_CONFIG)', 'rb')).get('extra_bench', []) for a in b['plusargs']]; \
  print(' '.join(a.replace(' ', ',') for a in runs))")
KIT_FILES      = $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/kit_cells.sv
# Probes bound into the design, in make bench alone. The sign-off builds the
# bench without them, and Poppy passes over a bind without a warning, so
# bench-4state leaves them out rather than run them unseen.
PROBE_FILES   := tb/dating_probe.sv
# READ_CHECK builds the bench's check of buffer reads, which reaches into the RTL's hierarchy
BENCH_FLAGS   := --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DREAD_CHECK

.PHONY: cases check-cases model-test bench bench-4state

# generated cases
cases:
	python3 model/gen_cases.py

check-cases:
	rm -rf $(BENCH_DIR)/check-cases
	mkdir -p $(BENCH_DIR)/check-cases
	python3 model/gen_cases.py --out $(BENCH_DIR)/check-cases
	for run in $$(ls $(BENCH_DIR)/check-cases); do diff -r tests/cases/$$run $(BENCH_DIR)/check-cases/$$run || exit 1; done

model-test:
	python3 tests/test_model.py

# every run in Verilator, as the sign-off builds and runs it, with the probes bound in
$(BENCH_DIR)/verilator/tb: $(RTL_FILES) $(BENCH_FILES) $(PROBE_FILES) $(KIT_FILES) design.json
	mkdir -p $(BENCH_DIR)/verilator
	verilator $(BENCH_FLAGS) -j $(BENCH_JOBS) -Irtl \
	  --top-module $(BENCH_TOP) $(BENCH_FILES) $(PROBE_FILES) $(RTL_FILES) $(KIT_FILES) \
	  --Mdir $(BENCH_DIR)/verilator -o tb > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/verilator/build.log; exit 1; }

bench: $(BENCH_DIR)/verilator/tb
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(BENCH_DIR)/verilator/$$(echo $$run | tr -c 'a-z0-9=\n' '_').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log \
	    && grep -q '^FIGURE buffer_reads ' $$log; then verdict=pass; \
	  else verdict=FAIL; status=1; fi; \
	  printf '%-24s %s %6.2f s  %s\n' "$$run" $$verdict $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; exit $$status

# The bench on a copy of the RTL in $(MUTANT_DIR)/rtl, for the mutant
# equivalence check, which runs the executable itself
MUTANT_DIR  ?= build/mutants/base
MUTANT_JOBS ?= 1

# A failed assertion of the design stops no run of the mutant check, so that
# the trace still shows whether an output differs
MUTANT_RUN_ARGS := +verilator+error+limit+1000000

.PHONY: mutant-bench
mutant-bench:
	verilator $(BENCH_FLAGS) -j $(MUTANT_JOBS) -I$(MUTANT_DIR)/rtl \
	  --top-module $(BENCH_TOP) $(BENCH_FILES) $(patsubst rtl/%,$(MUTANT_DIR)/rtl/%,$(RTL_FILES)) $(KIT_FILES) \
	  --Mdir $(MUTANT_DIR)/obj -o tb > $(MUTANT_DIR)/build.log 2>&1 \
	  || { tail -20 $(MUTANT_DIR)/build.log; exit 1; }

# every run in Poppy, four-state, from a random start state
bench-4state:
	mkdir -p $(BENCH_DIR)/poppy
	@echo "-DFUNCTIONAL -DREAD_CHECK -Irtl $(BENCH_FILES) $(RTL_FILES) $(KIT_FILES)" | tr ' ' '\n' > $(BENCH_DIR)/poppy/files.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(BENCH_DIR)/poppy/$$(echo $$run | tr -c 'a-z0-9=\n' '_').log; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --seed $(POPPY_SEED) -initreg random:$(POPPY_SEED) \
	    $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$code -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log \
	    && grep -q '^FIGURE buffer_reads ' $$log; then verdict=pass; \
	  else verdict=FAIL; status=1; fi; \
	  printf '%-24s %s %6.2f s\n' "$$run" $$verdict $$seconds; \
	done; exit $$status

# Scan shift and reset checks of the sign-off
.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-bad

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_FILES  := $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_DIR    := build/scan_sim
RESET_DIR   := build/reset_sim

# The netlist of the layout of record once it exists, the stitched one
# before, each with the chain report of its folder. The tree stage rewrites
# that report for the reordered chains, so in a folder where it has run the
# stitched netlist no longer matches it, and the checks fail on the trace.
SCAN_NETLIST      := $(if $(wildcard $(LAYOUT)/6_final.v),$(LAYOUT)/6_final.v,$(FLOW)/3_scan_stitch.v)
SCAN_NETLIST_RULE := $(if $(wildcard $(LAYOUT)/6_final.v),$(LAYOUT)/6_final.v,$(FLOW)/3_scan_stitch.def)
SCAN_REPORT       := $(if $(wildcard $(LAYOUT)/6_final.v),$(LAYOUT)/scan_chains.txt,$(FLOW)/scan_chains.txt)

# Shift through every chain of netlist $(2) in folder $(1)
# The chain report's chains are first traced in SCAN_NETLIST, which it must
# describe (the netlist itself, or the one that the broken copy comes from).
# Timing checks are off: the cells' limits are zero and the delay file gives
# the flops a clock to Q delay only.
define scan_shift
	@rm -rf $(1) && mkdir -p $(1)
	python3 scripts/scan_chains.py --report $(SCAN_REPORT) --report-netlist $(SCAN_NETLIST) --netlist $(2) \
	  --plusargs $(1)/lengths.args --sdf $(1)/flops.sdf
	@printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) $(SRAM_FILES) $(2) tb/scan_shift_tb.sv > $(1)/files.f
	@start=$$(date +%s); \
	timeout 1200 poppy sim -notimingchecks -f $(1)/files.f -f $(1)/lengths.args +sdf=$(1)/flops.sdf \
	  --top scan_shift_tb > $(1)/sim.log 2>&1; echo $$? > $(1)/exit; \
	echo "scan shift: exit $$(cat $(1)/exit) after $$(( $$(date +%s) - start )) s, log $(1)/sim.log"
	@grep -E '^(chain|no clock|SCAN)' $(1)/sim.log || tail -5 $(1)/sim.log
endef

scan-sim: $(SCAN_NETLIST_RULE) tb/scan_shift_tb.sv scripts/scan_chains.py
	$(call scan_shift,$(SCAN_DIR)/run,$(SCAN_NETLIST))
	@if [ "$$(cat $(SCAN_DIR)/run/exit)" = 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/run/sim.log \
	  && [ "$$(grep -c '^chain .*, pass$$' $(SCAN_DIR)/run/sim.log)" = 13 ]; then \
	  echo "scan-sim passed: 13 chains of $(SCAN_NETLIST)"; \
	else echo "FAIL scan-sim: $(SCAN_NETLIST)"; exit 1; fi

# Chains 8 and 9 trade their first scan inputs and chain 12 loses its last flop
scan-sim-bad: $(SCAN_NETLIST_RULE) tb/scan_shift_tb.sv scripts/scan_chains.py tests/cases/break_scan.py
	@mkdir -p $(SCAN_DIR)
	python3 tests/cases/break_scan.py --report $(SCAN_REPORT) --swap 8 9 --bypass 12 \
	  $(SCAN_NETLIST) $(SCAN_DIR)/broken.v
	$(call scan_shift,$(SCAN_DIR)/bad,$(SCAN_DIR)/broken.v)
	@if [ "$$(cat $(SCAN_DIR)/bad/exit)" = 0 ] || grep -q '^SCAN PASS' $(SCAN_DIR)/bad/sim.log; then \
	  echo "scan-sim passed a netlist with broken chains"; exit 1; fi
	@for chain in 8 9 12; do grep -q "^chain $$chain: .*, FAIL$$" $(SCAN_DIR)/bad/sim.log || exit 1; done; \
	[ "$$(grep -c '^chain .*, pass$$' $(SCAN_DIR)/bad/sim.log)" = 10 ] \
	  && echo "scan-sim fails on chains 8, 9 and 12 of the broken netlist and on no other, as it must"

# Reset of the RTL from an unknown state, with the file list $(2) in folder $(1)
# No start state is given, so every register starts at X.
define reset_run
	@mkdir -p $(1)
	@printf '%s\n' -DFUNCTIONAL $(2) $(KIT_FILES) tb/reset_tb.sv > $(1)/files.f
	@start=$$(date +%s); \
	timeout 600 poppy sim --timescale 1ps/1ps -f $(1)/files.f --top reset_tb > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/exit; \
	echo "reset: exit $$(cat $(1)/exit) after $$(( $$(date +%s) - start )) s, log $(1)/sim.log"
	@grep -E '^(at |RESET)' $(1)/sim.log || tail -5 $(1)/sim.log
endef

reset-sim: $(RTL_FILES) $(KIT_FILES) tb/reset_tb.sv
	@rm -rf $(RESET_DIR)/run
	$(call reset_run,$(RESET_DIR)/run,-Irtl $(RTL_FILES))
	@if [ "$$(cat $(RESET_DIR)/run/exit)" = 0 ] && grep -q '^RESET PASS' $(RESET_DIR)/run/sim.log \
	  && ! grep -q '^RESET FAIL' $(RESET_DIR)/run/sim.log; then echo "reset-sim passed"; \
	else echo "FAIL reset-sim"; exit 1; fi

# The combiner's third stage keeps its valid bit through the reset
reset-sim-bad: $(RTL_FILES) $(KIT_FILES) tb/reset_tb.sv tests/cases/drop_reset.py
	@rm -rf $(RESET_DIR)/bad
	python3 tests/cases/drop_reset.py --file rtl/bss_combiner.sv --line "valid3 <= 1'b0;" $(RESET_DIR)/bad/rtl
	$(call reset_run,$(RESET_DIR)/bad,$$(cat $(RESET_DIR)/bad/rtl/files.f))
	@if [ "$$(cat $(RESET_DIR)/bad/exit)" = 0 ] || grep -q '^RESET PASS' $(RESET_DIR)/bad/sim.log; then \
	  echo "reset-sim passed an RTL without the reset of valid3"; exit 1; fi
	@grep -q '^at .*out_valid=x' $(RESET_DIR)/bad/sim.log \
	  && echo "reset-sim fails on an unknown out_valid without the reset of valid3, as it must"

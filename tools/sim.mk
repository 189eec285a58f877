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
BENCH_RUNS    ?= $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
KIT_FILES      = $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/kit_cells.sv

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

# every run in Verilator, as the sign-off builds and runs it
$(BENCH_DIR)/verilator/tb: $(RTL_FILES) $(BENCH_FILES) $(KIT_FILES) design.json
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -Irtl \
	  --top-module $(BENCH_TOP) $(BENCH_FILES) $(RTL_FILES) $(KIT_FILES) \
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
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=pass; \
	  else verdict=FAIL; status=1; fi; \
	  printf '%-24s %s %6.2f s  %s\n' "$$run" $$verdict $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; exit $$status

# every run in Poppy, four-state, from a random start state
bench-4state:
	mkdir -p $(BENCH_DIR)/poppy
	@echo "-DFUNCTIONAL -Irtl $(BENCH_FILES) $(RTL_FILES) $(KIT_FILES)" | tr ' ' '\n' > $(BENCH_DIR)/poppy/files.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(BENCH_DIR)/poppy/$$(echo $$run | tr -c 'a-z0-9=\n' '_').log; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --seed $(POPPY_SEED) -initreg random:$(POPPY_SEED) \
	    $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$code -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then verdict=pass; \
	  else verdict=FAIL; status=1; fi; \
	  printf '%-24s %s %6.2f s\n' "$$run" $$verdict $$seconds; \
	done; exit $$status

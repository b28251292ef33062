# Testbench of prf_top in Verilator, as sign-off builds it, and in the simulator

TB_BUILD := $(BUILD)/tb
TB_PERIOD_NS := 1.176
TB_TOP := prf_tb

# The runs, as in design.json (commas stand for spaces between plusargs)
TB_RUNS := test=workload,seed=1 \
           test=random,seed=1 \
           test=random,seed=2 \
           test=directed,seed=1 \
           test=reset,seed=1 \
           test=reset,seed=2 \
           test=axi,seed=1 \
           test=bist,seed=1 \
           test=mask,seed=1 \
           test=protocol,seed=1 \
           test=capture,seed=1 \
           test=capture_mask,seed=1

TB_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
TB_MACROS := macros/fakeregfile_64x64.v macros/fakeregfile_128x64.v
TB_BENCH := tb/prf_tb_pkg.sv tb/prf_ref_model.sv tb/prf_axi_master.sv tb/prf_tb.sv

# Kit cells instantiated in the RTL. Sign-off brings its own models, so these
# stay out of the bench files of design.json.
TB_CELLS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/prf_tb_cells.sv

TB_SOURCES := $(TB_RTL) $(TB_MACROS) $(TB_CELLS) $(TB_BENCH)

TB_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(TB_TOP) \
    -j $(THREADS) --build-jobs $(THREADS)

# Judge a run's log: the last BENCH line must be BENCH PASS, with no failure or error line
tb_judge = \
    if [ "$$(grep '^BENCH ' $(1) | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(1); \
    then echo "pass"; else echo "FAIL"; fi

.PHONY: tb-build tb-run tb-build-random tb-run-random tb-sim tb-sim-random tb-clean

$(TB_BUILD)/files.f: design.json $(TB_BENCH) $(TB_CELLS) | $(TB_BUILD)
	printf '%s\n' $(TB_SOURCES) > $@

$(TB_BUILD):
	mkdir -p $@

# Verilator, two-state from zero
$(TB_BUILD)/verilator/$(TB_TOP): $(TB_SOURCES) | $(TB_BUILD)
	$(TB_VERILATOR) -Mdir $(TB_BUILD)/verilator -o $(TB_TOP) $(TB_SOURCES) > $(TB_BUILD)/verilator.log 2>&1 \
	  || { grep '%Error' $(TB_BUILD)/verilator.log | head -20; exit 1; }

# Verilator, registers, memories and bench variables from random values
$(TB_BUILD)/verilator_random/$(TB_TOP): $(TB_SOURCES) | $(TB_BUILD)
	$(TB_VERILATOR) --x-assign unique --x-initial unique -Mdir $(TB_BUILD)/verilator_random -o $(TB_TOP) \
	  $(TB_SOURCES) > $(TB_BUILD)/verilator_random.log 2>&1 \
	  || { grep '%Error' $(TB_BUILD)/verilator_random.log | head -20; exit 1; }

tb-build: $(TB_BUILD)/verilator/$(TB_TOP)

tb-build-random: $(TB_BUILD)/verilator_random/$(TB_TOP)

# Every run from the project's root, with its time; the summary fails if any run fails
tb-run: tb-build
	@status=0; total=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/verilator/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/verilator/$(TB_TOP) $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  result=$$($(call tb_judge,$$log)); [ $$result = pass ] || status=1; \
	  printf '%-24s %-5s %6.2f s  %s\n' $$run $$result $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	printf 'total %.2f s\n' $$total; exit $$status

tb-run-random: tb-build-random
	@status=0; \
	for run in $(TB_RUNS); do \
	  for start in 1 2 3; do \
	    log=$(TB_BUILD)/verilator_random/$$run.start$$start.log; \
	    $(TB_BUILD)/verilator_random/$(TB_TOP) $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) \
	      +verilator+rand+reset+2 +verilator+seed+$$start > $$log 2>&1 || true; \
	    result=$$($(call tb_judge,$$log)); [ $$result = pass ] || status=1; \
	    printf '%-24s start %s %s\n' $$run $$start $$result; \
	  done; \
	done; exit $$status

# The simulator, in four states. Its command line comes from tools/tools.mk as
# $(call sim_bench,FILE LIST,TOP,SEED,PLUSARGS) and $(call sim_random_start,SEED,MODULE).
tb-sim: $(TB_BUILD)/files.f
	$(if $(value sim_bench),,$(error tools/tools.mk gives no sim_bench))
	@mkdir -p $(TB_BUILD)/sim; status=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/sim/$$run.log; \
	  plusargs=$$(echo +$$run | sed 's/,/ +/g'); seed=$$(echo $$run | sed 's/.*seed=\([0-9]*\).*/\1/'); \
	  start=$$(date +%s.%N); \
	  $(call sim_bench,$(TB_BUILD)/files.f,$(TB_TOP),$$seed,$$plusargs +period_ns=$(TB_PERIOD_NS)) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  result=$$($(call tb_judge,$$log)); [ $$result = pass ] || status=1; \
	  printf '%-24s %-5s %6.2f s\n' $$run $$result $$seconds; \
	done; exit $$status

tb-sim-random: $(TB_BUILD)/files.f
	$(if $(value sim_bench),,$(error tools/tools.mk gives no sim_bench))
	@mkdir -p $(TB_BUILD)/sim; status=0; \
	for run in test=reset,seed=1 test=reset,seed=2 test=workload,seed=1; do \
	  log=$(TB_BUILD)/sim/$$run.random.log; \
	  plusargs=$$(echo +$$run | sed 's/,/ +/g'); seed=$$(echo $$run | sed 's/.*seed=\([0-9]*\).*/\1/'); \
	  $(call sim_bench,$(TB_BUILD)/files.f,$(TB_TOP),$$seed,$(call sim_random_start,$$seed,prf_top) $$plusargs +period_ns=$(TB_PERIOD_NS)) \
	    > $$log 2>&1 || true; \
	  result=$$($(call tb_judge,$$log)); [ $$result = pass ] || status=1; \
	  printf '%-24s random start %s\n' $$run $$result; \
	done; exit $$status

tb-clean:
	rm -rf $(TB_BUILD)

# Fault bench: the testbench under prf_tb_faults, which plants SRAM faults and counter values
# inside the design, so sign-off's bench can't run it. One run, +test=faults, in the
# simulator (four states), whose command line comes from tools/tools.mk as sim_bench.
TB_FAULTS_TOP := prf_tb_faults
TB_FAULTS_PLUSARGS := +test=faults +seed=1 +period_ns=$(TB_PERIOD_NS)
TB_FAULTS_SOURCES = $(TB_MACROS) $(TB_CELLS) $(TB_BENCH) tb/prf_tb_faults.sv
TB_FAULTS_SECONDS ?= 300

# $(call tb_faults_list,RTL FOLDER,FILE LIST)
tb_faults_list = printf '%s\n' $(patsubst rtl/%,$(1)/%,$(TB_RTL)) $(TB_FAULTS_SOURCES) > $(2)
tb_faults_command = $(call sim_bench,$(1),$(TB_FAULTS_TOP),1,$(TB_FAULTS_PLUSARGS))

.PHONY: tb-faults tb-faults-mutants
tb-faults: $(TB_RTL) $(TB_FAULTS_SOURCES)
	$(if $(value sim_bench),,$(error tools/tools.mk gives no sim_bench))
	mkdir -p $(TB_BUILD)/faults
	$(call tb_faults_list,rtl,$(TB_BUILD)/faults/files.f)
	scripts/run_check.sh "fault bench" $(TB_FAULTS_SECONDS) $(TB_BUILD)/faults/run.log \
	  $(TB_BUILD)/faults/run.log '^BENCH PASS$$' $(call tb_faults_command,$(TB_BUILD)/faults/files.f)
	grep '^CHECKS' $(TB_BUILD)/faults/run.log

# The fault bench against mutants of the RTL (tests/mutants: changes that sign-off's mutant
# draw left alive, kept as patches). Each mutant's fault run must end on BENCH FAIL; one that
# passes, crashes or times out fails the target. The bench must first pass on the RTL itself.
TB_MUTANT_PATCHES ?= $(sort $(wildcard tests/mutants/*.patch))

tb-faults-mutants: tb-faults
	@test -n "$(TB_MUTANT_PATCHES)" || { echo "no mutant patches"; exit 1; }
	@failed=""; \
	for patch in $(TB_MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); dir=$(TB_BUILD)/mutants/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  if ! patch -s -p1 -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	    echo "mutant $$name: FAIL (the patch does not apply)"; failed="$$failed $$name"; continue; \
	  fi; \
	  $(call tb_faults_list,$$dir/rtl,$$dir/files.f); \
	  if scripts/run_check.sh --expect-fail "mutant $$name" $(TB_FAULTS_SECONDS) $$dir/run.log $$dir/run.log \
	       '^BENCH FAIL' $(call tb_faults_command,$$dir/files.f) > $$dir/check.log 2>&1; then \
	    echo "mutant $$name: caught ($$(grep -m1 'BENCH ERROR' $$dir/run.log | cut -c1-150))"; \
	  else \
	    echo "mutant $$name: survived ($$(tail -n 1 $$dir/check.log))"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "fault bench mutants not caught:$$failed"; exit 1; fi; \
	echo "fault bench mutants: all $(words $(TB_MUTANT_PATCHES)) caught"

# Testbench of ECO 1: the patched bench on the patched sources, in the simulator and in
# Verilator, and on the release RTL, where the replay count must fail

ECO1_TB := $(ECO1)/tb
ECO1_DESIGN := eco/prf_top_eco1.json

# Sources, runs (commas for the spaces between plusargs) and time limit of the ECO's design description
eco1_design = $(shell python3 -c 'import json; d = json.load(open("$(ECO1_DESIGN)")); print($(1))' 2>/dev/null)
ECO1_TB_RTL := $(call eco1_design," ".join(d["files"]))
ECO1_TB_BENCH := $(call eco1_design," ".join(d["bench"]["files"]))
ECO1_TB_RUNS := $(shell python3 -c 'import json; d = json.load(open("$(ECO1_DESIGN)")); \
    print(" ".join(a.lstrip("+").replace(" +", ",") for a in d["bench"]["plusargs"]))' 2>/dev/null)
ECO1_TB_LIMIT := $(call eco1_design,d["bench"]["seconds"])

ECO1_TB_CELLS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(ECO1_SRC)/tb/prf_tb_cells.sv
ECO1_TB_SOURCES = $(ECO1_TB_RTL) $(TB_MACROS) $(ECO1_TB_CELLS) $(ECO1_TB_BENCH)
ECO1_TB_FAULTS_SOURCES = $(ECO1_TB_SOURCES) $(ECO1_SRC)/tb/prf_tb_faults.sv
ECO1_TB_SECONDS ?= 300
ECO1_REPLAY_PLUSARGS := +test=replay_count +seed=1 +period_ns=$(TB_PERIOD_NS)

.PHONY: eco1-tb eco1-tb-base

$(ECO1_TB)/verilator/$(TB_TOP): $(ECO1_SRC)/applied $(TB_MACROS)
	@test -n "$(ECO1_TB_RTL)" && test -n "$(ECO1_TB_BENCH)" || { echo "no sources in $(ECO1_DESIGN)"; exit 1; }
	mkdir -p $(ECO1_TB)
	$(TB_VERILATOR) -Mdir $(ECO1_TB)/verilator -o $(TB_TOP) $(ECO1_TB_SOURCES) > $(ECO1_TB)/verilator.log 2>&1 \
	  || { grep '%Error' $(ECO1_TB)/verilator.log | head -20; exit 1; }

# The replay count and the fault bench in the simulator, then the twelve runs in Verilator
# with their time against the design description's limit. Every part runs; any failure
# fails the target.
eco1-tb: $(ECO1_SRC)/applied $(ECO1_TB)/verilator/$(TB_TOP)
	$(if $(value sim_bench),,$(error tools/tools.mk gives no sim_bench))
	@test -n "$(ECO1_TB_RUNS)" && test -n "$(ECO1_TB_LIMIT)" || { echo "no runs in $(ECO1_DESIGN)"; exit 1; }
	@mkdir -p $(ECO1_TB)/sim $(ECO1_TB)/runs
	@printf '%s\n' $(ECO1_TB_SOURCES) > $(ECO1_TB)/sim/files.f
	@printf '%s\n' $(ECO1_TB_FAULTS_SOURCES) > $(ECO1_TB)/sim/faults.f
	@status=0; \
	scripts/run_check.sh "replay count" $(ECO1_TB_SECONDS) $(ECO1_TB)/sim/replay_count.log \
	  $(ECO1_TB)/sim/replay_count.log '^BENCH PASS$$' \
	  $(call sim_bench,$(ECO1_TB)/sim/files.f,$(TB_TOP),1,$(ECO1_REPLAY_PLUSARGS)) || status=1; \
	grep '^CHECKS' $(ECO1_TB)/sim/replay_count.log || true; \
	scripts/run_check.sh "fault bench" $(ECO1_TB_SECONDS) $(ECO1_TB)/sim/faults.log \
	  $(ECO1_TB)/sim/faults.log '^BENCH PASS$$' \
	  $(call sim_bench,$(ECO1_TB)/sim/faults.f,$(TB_FAULTS_TOP),1,$(TB_FAULTS_PLUSARGS)) || status=1; \
	grep '^CHECKS' $(ECO1_TB)/sim/faults.log || true; \
	if [ "$(strip $(ECO1_TB_RUNS))" != "$(strip $(TB_RUNS))" ]; then \
	  echo "the runs of $(ECO1_DESIGN) are not those of design.json"; status=1; \
	fi; \
	total=0; count=0; \
	for run in $(ECO1_TB_RUNS); do \
	  log=$(ECO1_TB)/runs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(ECO1_TB)/verilator/$(TB_TOP) $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  result=$$($(call tb_judge,$$log)); [ $$result = pass ] || status=1; count=$$((count + 1)); \
	  printf '%-24s %-5s %6.2f s\n' $$run $$result $$seconds; \
	done; \
	printf 'total of %d runs %.2f s, limit %s s\n' $$count $$total $(ECO1_TB_LIMIT); \
	if [ $$(echo "$$total >= $(ECO1_TB_LIMIT)" | bc) = 1 ]; then echo "the runs take longer than the limit"; status=1; fi; \
	if [ $$status = 0 ]; then echo "eco1-tb: PASS"; else echo "eco1-tb: FAIL"; fi; \
	exit $$status

# The patched bench on the release RTL, which counts refused requests: the replay count
# must end on BENCH FAIL with a CNT_REPLAY error, and the target fails otherwise
eco1-tb-base: $(ECO1_SRC)/applied
	$(if $(value sim_bench),,$(error tools/tools.mk gives no sim_bench))
	@test -n "$(TB_RTL)" && test -n "$(ECO1_TB_BENCH)" || { echo "no sources in design.json or $(ECO1_DESIGN)"; exit 1; }
	@mkdir -p $(ECO1_TB)/base
	@printf '%s\n' $(TB_RTL) $(TB_MACROS) $(ECO1_TB_CELLS) $(ECO1_TB_BENCH) > $(ECO1_TB)/base/files.f
	scripts/run_check.sh --expect-fail "replay count on the release RTL" $(ECO1_TB_SECONDS) \
	  $(ECO1_TB)/base/replay_count.log $(ECO1_TB)/base/replay_count.log '^BENCH FAIL' \
	  $(call sim_bench,$(ECO1_TB)/base/files.f,$(TB_TOP),1,$(ECO1_REPLAY_PLUSARGS))
	@grep -m 8 '^BENCH ERROR.*CNT_REPLAY' $(ECO1_TB)/base/replay_count.log \
	  || { echo "eco1-tb-base: FAIL (no CNT_REPLAY error in $(ECO1_TB)/base/replay_count.log)"; exit 1; }
	@echo "eco1-tb-base: the release RTL fails the replay count on CNT_REPLAY, as it must"

# The patched fault bench against the kept mutants (tests/mutants), each applied to the
# patched copy: every mutant's fault run must end on BENCH FAIL, as for the release
# (mk/tb.mk, tb-faults-mutants)
.PHONY: eco1-check-faults
eco1-check-faults: eco1-tb
	@test -n "$(TB_MUTANT_PATCHES)" || { echo "no mutant patches"; exit 1; }
	@failed=""; \
	for patch in $(TB_MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); dir=$(ECO1_TB)/mutants/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(ECO1_SRC)/rtl $$dir/rtl; \
	  if ! patch -s -p1 -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	    echo "mutant $$name: FAIL (the patch does not apply)"; failed="$$failed $$name"; continue; \
	  fi; \
	  printf '%s\n' $(patsubst $(ECO1_SRC)/rtl/%,$$dir/rtl/%,$(ECO1_TB_RTL)) $(TB_MACROS) $(ECO1_TB_CELLS) \
	    $(ECO1_TB_BENCH) $(ECO1_SRC)/tb/prf_tb_faults.sv > $$dir/files.f; \
	  if scripts/run_check.sh --expect-fail "mutant $$name" $(ECO1_TB_SECONDS) $$dir/run.log $$dir/run.log \
	       '^BENCH FAIL' $(call sim_bench,$$dir/files.f,$(TB_FAULTS_TOP),1,$(TB_FAULTS_PLUSARGS)) > $$dir/check.log 2>&1; then \
	    echo "mutant $$name: caught ($$(grep -m1 'BENCH ERROR' $$dir/run.log | cut -c1-150))"; \
	  else \
	    echo "mutant $$name: survived ($$(tail -n 1 $$dir/check.log))"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "fault bench mutants not caught:$$failed"; exit 1; fi; \
	echo "fault bench mutants on the patched copy: all $(words $(TB_MUTANT_PATCHES)) caught"

# Testbench of ECO 2: the patched bench on the patched sources of the 1.0 GHz grade, in the
# simulator and in Verilator, and on release 2.1's grade sources, where REFUSED and the ID
# revision must fail

E2_TB := $(E2)/tb
E2_DESIGN := eco/prf_top_1ghz_eco2.json

# Sources, runs (commas for the spaces between plusargs), period and time limit of the
# design description
eco2_design = $(shell python3 -c 'import json; d = json.load(open("$(E2_DESIGN)")); print($(1))' 2>/dev/null)
E2_TB_RTL := $(call eco2_design," ".join(d["files"]))
E2_TB_BENCH := $(call eco2_design," ".join(d["bench"]["files"]))
E2_TB_RUNS := $(call eco2_design," ".join(a.lstrip("+").replace(" +", ",") for a in d["bench"]["plusargs"]))
E2_TB_LIMIT := $(call eco2_design,d["bench"]["seconds"])
E2_PERIOD_NS := $(call eco2_design,d["clocks"][0]["period_ns"])
G1_TB_RUNS := $(call g1_design," ".join(a.lstrip("+").replace(" +", ",") for a in d["bench"]["plusargs"]))
E2_REFUSED_RUN = test=refused,seed=1,period_ns=$(G1_PERIOD_TEXT)
G1_PERIOD_TEXT := $(call g1_design,"%.3f" % d["clocks"][0]["period_ns"])

E2_TB_CELLS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(E2_SRC)/tb/prf_tb_cells.sv
E2_TB_SOURCES = $(E2_TB_RTL) $(TB_MACROS) $(E2_TB_CELLS) $(E2_TB_BENCH)
E2_TB_FAULTS_SOURCES = $(E2_TB_SOURCES) $(E2_SRC)/tb/prf_tb_faults.sv
E2_TB_SECONDS ?= 300
E2_REFUSED_PLUSARGS := +test=refused +seed=1 +period_ns=$(E2_PERIOD_NS)
E2_FAULTS_PLUSARGS := +test=faults +seed=1 +period_ns=$(E2_PERIOD_NS)

.PHONY: eco2-tb eco2-tb-base eco2-check-faults

$(E2_TB)/verilator/$(TB_TOP): $(E2_SRC)/applied $(TB_MACROS)
	@test -n "$(E2_TB_RTL)" && test -n "$(E2_TB_BENCH)" || { echo "no sources in $(E2_DESIGN)"; exit 1; }
	mkdir -p $(E2_TB)
	$(TB_VERILATOR) -Mdir $(E2_TB)/verilator -o $(TB_TOP) $(E2_TB_SOURCES) > $(E2_TB)/verilator.log 2>&1 \
	  || { grep '%Error' $(E2_TB)/verilator.log | head -20; exit 1; }

# The REFUSED run and the fault bench in the simulator, then the runs of the design
# description and the REFUSED run in Verilator, with their time against the description's
# limit. Sign-off takes at most twelve runs, so the description keeps the grade's twelve and
# its directed run includes the REFUSED cases. Every part runs; any failure fails the target.
eco2-tb: $(E2_SRC)/applied $(E2_TB)/verilator/$(TB_TOP)
	$(if $(value sim_bench),,$(error tools/tools.mk gives no sim_bench))
	@test -n "$(E2_TB_RUNS)" && test -n "$(E2_TB_LIMIT)" && test -n "$(E2_PERIOD_NS)" \
	  || { echo "no runs, limit or period in $(E2_DESIGN)"; exit 1; }
	@test -f eco/prf_top_1ghz_eco2.tb.patch || { echo "no bench patch eco/prf_top_1ghz_eco2.tb.patch"; exit 1; }
	@mkdir -p $(E2_TB)/sim $(E2_TB)/runs
	@printf '%s\n' $(E2_TB_SOURCES) > $(E2_TB)/sim/files.f
	@printf '%s\n' $(E2_TB_FAULTS_SOURCES) > $(E2_TB)/sim/faults.f
	@status=0; \
	scripts/run_check.sh "REFUSED run" $(E2_TB_SECONDS) $(E2_TB)/sim/refused.log \
	  $(E2_TB)/sim/refused.log '^BENCH PASS$$' \
	  $(call sim_bench,$(E2_TB)/sim/files.f,$(TB_TOP),1,$(E2_REFUSED_PLUSARGS)) || status=1; \
	grep '^CHECKS refused' $(E2_TB)/sim/refused.log || status=1; \
	scripts/run_check.sh "fault bench" $(E2_TB_SECONDS) $(E2_TB)/sim/faults.log \
	  $(E2_TB)/sim/faults.log '^BENCH PASS$$' \
	  $(call sim_bench,$(E2_TB)/sim/faults.f,$(TB_FAULTS_TOP),1,$(E2_FAULTS_PLUSARGS)) || status=1; \
	grep '^CHECKS' $(E2_TB)/sim/faults.log || true; \
	if [ "$(strip $(E2_TB_RUNS))" != "$(strip $(G1_TB_RUNS))" ]; then \
	  echo "the runs of $(E2_DESIGN) are not those of $(G1_DESIGN)"; status=1; \
	fi; \
	total=0; count=0; \
	for run in $(E2_TB_RUNS) $(E2_REFUSED_RUN); do \
	  log=$(E2_TB)/runs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(E2_TB)/verilator/$(TB_TOP) $$(echo +$$run | sed 's/,/ +/g') > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  result=$$($(call tb_judge,$$log)); [ $$result = pass ] || status=1; count=$$((count + 1)); \
	  printf '%-36s %-5s %6.2f s\n' $$run $$result $$seconds; \
	done; \
	grep -h '^CHECKS refused' $(E2_TB)/runs/test=refused,*.log $(E2_TB)/runs/test=directed,*.log || status=1; \
	printf 'total of %d runs %.2f s, limit %s s\n' $$count $$total $(E2_TB_LIMIT); \
	if [ $$(echo "$$total >= $(E2_TB_LIMIT)" | bc) = 1 ]; then echo "the runs take longer than the limit"; status=1; fi; \
	if [ $$status = 0 ]; then echo "eco2-tb: PASS"; else echo "eco2-tb: FAIL"; fi; \
	exit $$status

# Release 2.1's grade sources (the release with ECO 1's patches) with the patched bench and
# without ECO 2's RTL patch. The REFUSED run must end on BENCH FAIL with errors on both
# REFUSED and the ID revision, and the target fails otherwise.
E2_TB_BASE := $(E2)/base
E2_TB_BASE_PATCHES := $(G1_PATCHES) eco/prf_top_1ghz_eco2.tb.patch

$(E2_TB_BASE)/applied: $(call content,eco2-base,$(ECO1_BASE_SOURCES) $(E2_TB_BASE_PATCHES))
	rm -rf $(E2_TB_BASE)
	mkdir -p $(E2_TB_BASE)
	cp -r rtl tb $(E2_TB_BASE)/
	for patch in $(E2_TB_BASE_PATCHES); do \
	  patch -p1 -d $(E2_TB_BASE) --fuzz=0 --no-backup-if-mismatch --quiet < $$patch; \
	done
	touch $@

eco2-tb-base: $(E2_TB_BASE)/applied
	$(if $(value sim_bench),,$(error tools/tools.mk gives no sim_bench))
	@test -n "$(E2_TB_RTL)" && test -n "$(E2_TB_BENCH)" || { echo "no sources in $(E2_DESIGN)"; exit 1; }
	@mkdir -p $(E2_TB)/base
	@printf '%s\n' $(subst $(E2_SRC)/,$(E2_TB_BASE)/,$(E2_TB_RTL)) $(TB_MACROS) \
	  $(subst $(E2_SRC)/,$(E2_TB_BASE)/,$(E2_TB_CELLS) $(E2_TB_BENCH)) > $(E2_TB)/base/files.f
	scripts/run_check.sh --expect-fail "REFUSED run on release 2.1's grade" $(E2_TB_SECONDS) \
	  $(E2_TB)/base/refused.log $(E2_TB)/base/refused.log '^BENCH FAIL' \
	  $(call sim_bench,$(E2_TB)/base/files.f,$(TB_TOP),1,$(E2_REFUSED_PLUSARGS))
	@grep -m 6 '^BENCH ERROR.*BIST_STATUS.REFUSED [01], expected [01]' $(E2_TB)/base/refused.log \
	  || { echo "eco2-tb-base: FAIL (no REFUSED error in $(E2_TB)/base/refused.log)"; exit 1; }
	@grep -m 4 '^BENCH ERROR.*ID revision 01, expected 02' $(E2_TB)/base/refused.log \
	  || { echo "eco2-tb-base: FAIL (no ID error in $(E2_TB)/base/refused.log)"; exit 1; }
	@echo "eco2-tb-base: release 2.1's grade fails the REFUSED run on REFUSED and on the ID revision, as it must"

# The patched fault bench against the kept mutants (tests/mutants), each applied to the
# patched copy: every mutant's fault run must end on BENCH FAIL, as for ECO 1
eco2-check-faults: eco2-tb
	@test -n "$(TB_MUTANT_PATCHES)" || { echo "no mutant patches"; exit 1; }
	@failed=""; \
	for patch in $(TB_MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); dir=$(E2_TB)/mutants/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(E2_SRC)/rtl $$dir/rtl; \
	  if ! patch -s -p1 -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	    echo "mutant $$name: FAIL (the patch does not apply)"; failed="$$failed $$name"; continue; \
	  fi; \
	  printf '%s\n' $(patsubst $(E2_SRC)/rtl/%,$$dir/rtl/%,$(E2_TB_RTL)) $(TB_MACROS) $(E2_TB_CELLS) \
	    $(E2_TB_BENCH) $(E2_SRC)/tb/prf_tb_faults.sv > $$dir/files.f; \
	  if scripts/run_check.sh --expect-fail "mutant $$name" $(E2_TB_SECONDS) $$dir/run.log $$dir/run.log \
	       '^BENCH FAIL' $(call sim_bench,$$dir/files.f,$(TB_FAULTS_TOP),1,$(E2_FAULTS_PLUSARGS)) > $$dir/check.log 2>&1; then \
	    echo "mutant $$name: caught ($$(grep -m1 'BENCH ERROR' $$dir/run.log | cut -c1-150))"; \
	  else \
	    echo "mutant $$name: survived ($$(tail -n 1 $$dir/check.log))"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "fault bench mutants not caught:$$failed"; exit 1; fi; \
	echo "fault bench mutants on ECO 2's patched copy: all $(words $(TB_MUTANT_PATCHES)) caught"

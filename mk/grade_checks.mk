# Own checks of the 1.0 GHz speed grade on its own views (needs mk/checks.mk and mk/grade.mk)

G1_CHECKS := $(G1)/checks
G1_TB := $(G1)/tb
G1_DESIGN := designs/prf_top_1ghz.json

# The release's checks with the grade's folders, settings, constraints and sources
G1_CHECK_VARS = CHECKS=$(G1_CHECKS) SLICE_PNR=$(G1_SLICE_PNR) SLICE_FINAL=$(G1_SLICE_FINAL) \
    SLICE_VIEWS=$(G1_SLICE_VIEWS) TOP_PNR=$(G1_TOP_PNR) TOP_FINAL=$(G1_TOP_FINAL) \
    SLICE_SETTINGS=$(G1_SLICE_SETTINGS) TOP_SETTINGS=$(G1_TOP_SETTINGS) \
    CHECK_SLICE_VARS=$(G1_SLICE_SETTINGS) CHECK_TOP_VARS=$(G1_TOP_SETTINGS) \
    CHECK_SLICE_CONSTRAINTS=constraints/prf_slice_1ghz CHECK_TOP_CONSTRAINTS=constraints/prf_top_1ghz \
    CHECK_RTL_FILES="$(patsubst rtl/%,$(G1_SRC)/rtl/%,$(CHECK_RTL_FILES))"

G1_OWN_CHECKS = $(subst check-faults,g1-check-faults,$(OWN_CHECKS)) check-floorplans g1-check-spares

.PHONY: g1-own-checks g1-own-checks-placed g1-check-cases g1-tb-faults g1-check-faults check-floorplans

# The views are never built here: a missing one fails its check (make g1-layout first)
g1-own-checks: g1-src
	$(MAKE) --no-print-directory own-checks $(G1_CHECK_VARS) OWN_CHECKS="$(G1_OWN_CHECKS)"

g1-own-checks-placed: g1-src
	$(MAKE) --no-print-directory own-checks $(G1_CHECK_VARS) OWN_CHECKS="$(G1_OWN_CHECKS)" CHECK_VIEWS=placed

# Floorplan check of the placed slice and top, and of the final top once it exists in
# the views checked, each against the settings of its configuration
check-floorplans:
	$(call check_files,$(SLICE_PNR)/2_place.def $(TOP_PNR)/2_place.def $(if $(filter final,$(CHECK_VIEWS)),$(TOP_FINAL)/prf_top.def))
	mkdir -p $(CHECKS)/floorplan
	status=0; \
	$(call check_floorplan,prf_slice,$(SLICE_PNR)/2_place.def) > $(CHECKS)/floorplan/prf_slice_placed.log 2>&1 || status=1; \
	$(call check_floorplan,prf_top,$(TOP_PNR)/2_place.def) > $(CHECKS)/floorplan/prf_top_placed.log 2>&1 || status=1; \
	$(if $(filter final,$(CHECK_VIEWS)),$(call check_floorplan,prf_top,$(TOP_FINAL)/prf_top.def) \
	  > $(CHECKS)/floorplan/prf_top_final.log 2>&1 || status=1;) \
	for log in $(CHECKS)/floorplan/*.log; do \
	  echo "$$log: $$(grep -c '^pass' $$log) passed, $$(grep -c '^FAIL' $$log) failed"; \
	  grep -E '^(FAIL|note)|^pass  (utilization|aspect_ratio|slice_channels|scan_chain)' $$log; \
	done; \
	exit $$status

# Fault bench: the patched bench on the grade's copy of the sources at the grade's period,
# then on each mutant of tests/mutants applied to that copy, each of which must end on
# BENCH FAIL
g1_design = $(shell python3 -c 'import json; d = json.load(open("$(G1_DESIGN)")); print($(1))' 2>/dev/null)
G1_TB_RTL := $(call g1_design," ".join(d["files"]))
G1_TB_BENCH := $(call g1_design," ".join(d["bench"]["files"]))
G1_PERIOD_NS := $(call g1_design,d["clocks"][0]["period_ns"])
G1_TB_CELLS = $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(G1_SRC)/tb/prf_tb_cells.sv
G1_FAULTS_PLUSARGS = +test=faults +seed=1 +period_ns=$(G1_PERIOD_NS)

# $(call g1_faults_list,RTL FOLDER,FILE LIST)
g1_faults_list = printf '%s\n' $(patsubst $(G1_SRC)/rtl/%,$(1)/%,$(G1_TB_RTL)) $(TB_MACROS) $(G1_TB_CELLS) \
    $(G1_TB_BENCH) $(G1_SRC)/tb/prf_tb_faults.sv > $(2)

g1-tb-faults: $(G1_SRC)/applied
	$(if $(value sim_bench),,$(error tools/tools.mk gives no sim_bench))
	@test -n "$(G1_TB_RTL)" && test -n "$(G1_TB_BENCH)" && test -n "$(G1_PERIOD_NS)" \
	  || { echo "no sources or period in $(G1_DESIGN)"; exit 1; }
	mkdir -p $(G1_TB)/faults
	$(call g1_faults_list,$(G1_SRC)/rtl,$(G1_TB)/faults/files.f)
	scripts/run_check.sh "fault bench, 1.0 GHz grade" $(TB_FAULTS_SECONDS) $(G1_TB)/faults/run.log \
	  $(G1_TB)/faults/run.log '^BENCH PASS$$' \
	  $(call sim_bench,$(G1_TB)/faults/files.f,$(TB_FAULTS_TOP),1,$(G1_FAULTS_PLUSARGS))
	grep '^CHECKS' $(G1_TB)/faults/run.log

g1-check-faults: g1-tb-faults
	@test -n "$(TB_MUTANT_PATCHES)" || { echo "no mutant patches"; exit 1; }
	@failed=""; \
	for patch in $(TB_MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); dir=$(G1_TB)/mutants/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(G1_SRC)/rtl $$dir/rtl; \
	  if ! patch -s -p1 -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	    echo "mutant $$name: FAIL (the patch does not apply)"; failed="$$failed $$name"; continue; \
	  fi; \
	  $(call g1_faults_list,$$dir/rtl,$$dir/files.f); \
	  if scripts/run_check.sh --expect-fail "mutant $$name" $(TB_FAULTS_SECONDS) $$dir/run.log $$dir/run.log \
	       '^BENCH FAIL' $(call sim_bench,$$dir/files.f,$(TB_FAULTS_TOP),1,$(G1_FAULTS_PLUSARGS)) > $$dir/check.log 2>&1; then \
	    echo "mutant $$name: caught ($$(grep -m1 'BENCH ERROR' $$dir/run.log | cut -c1-150))"; \
	  else \
	    echo "mutant $$name: survived ($$(tail -n 1 $$dir/check.log))"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "fault bench mutants not caught:$$failed"; exit 1; fi; \
	echo "fault bench mutants on the grade's copy: all $(words $(TB_MUTANT_PATCHES)) caught"

# Bad inputs of the checks that take the grade's files: each must fail for the reason given
G1_CASES := $(G1_CHECKS)/cases

g1-check-cases: g1-src
	$(MAKE) --no-print-directory g1-cases $(G1_CHECK_VARS)

.PHONY: g1-cases
g1-cases: $(VT_MODELS) $(STAND_INS)
	mkdir -p $(G1_CASES)
	sed -f tests/cases/x_ready_unknown.sed $(G1_SRC)/rtl/prf_top_reset.sv > $(G1_CASES)/prf_top_reset.sv
	! cmp -s $(G1_SRC)/rtl/prf_top_reset.sv $(G1_CASES)/prf_top_reset.sv
	printf '%s\n' $(CHECKS)/models/cells_L.v \
	  $(subst $(G1_SRC)/rtl/prf_top_reset.sv,$(G1_CASES)/prf_top_reset.sv,$(CHECK_RTL_FILES)) \
	  $(SRAM_MODELS) $(call check_include,scripts/sim) scripts/sim/x_check_tb.sv > $(G1_CASES)/x.f
	$(expect_failure) "x check, grade's RTL with a ready register that stays unknown" $(SIM_TIMEOUT) \
	  $(G1_CASES)/x.log $(G1_CASES)/x.log '^x check: at .*ready x' \
	  $(call check_simulate,$(G1_CASES)/x.f,x_check_tb,1,+axi_phase=0)
	$(call check_files,$(CHECK_TOP_LAYOUT) $(CHECK_SLICE_LAYOUT) $(CHECK_SLICE_SPEF))
	sed 's#constraints/prf_top/#$(CHECK_TOP_CONSTRAINTS)/#' tests/cases/shift_edges_close.sdc \
	  > $(G1_CASES)/shift_edges_close.sdc
	grep -q '^source $(CHECK_TOP_CONSTRAINTS)/shift.sdc' $(G1_CASES)/shift_edges_close.sdc
	$(call edge_session,$(G1_CASES)/edges,$(G1_CASES)/shift_edges_close.sdc,$(expect_failure),\
	  shift edge check on the grade's top with slice 0 pulsing 1 ns after the top,FAIL .*shift_clk_top to shift_clk_slice0)
	$(call ir_session,prf_slice,$(CHECK_SLICE_LAYOUT),$(CHECK_SLICE_LAYOUT_SPEF),0.6,tests/cases/ir_shift_storm.tcl,\
	  $(G1_CASES)/ir,,$(expect_failure),FAIL V(DD|SS) drop)
	grep -q 'layout $(CHECK_SLICE_LAYOUT)' $(G1_CASES)/ir.log
	awk -f tests/cases/spef_drop_nets.awk $(CHECK_SLICE_SPEF) > $(G1_CASES)/prf_slice_dropped.spef
	$(call flat_session,func,$(G1_CASES)/prf_slice_dropped.spef,$(G1_CASES)/flat,$(expect_failure),FAIL [0-9]+ nets without parasitics)
	grep -q 'constraints $(CHECK_TOP_CONSTRAINTS)/func.sdc' $(G1_CASES)/flat/func.log
	! SETTINGS=tests/cases/floorplan_grade_utilization.tcl LEVEL=prf_slice DEF=$(SLICE_PNR)/2_place.def \
	  PLATFORM_DIR=$(KIT_DIR) SLICE_VIEWS=$(SLICE_VIEWS) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(G1_CASES)/floorplan.log 2>&1
	grep '^FAIL' $(G1_CASES)/floorplan.log
	grep -q '^FAIL  utilization_setting: 50% set, 48.0% specified' $(G1_CASES)/floorplan.log
	awk -v port='opnd_data0[255]' -v dy=5000 -f tests/cases/def_move_port.awk $(TOP_FINAL)/prf_top.def \
	  > $(G1_CASES)/moved_port.def
	! $(call check_floorplan,prf_top,$(G1_CASES)/moved_port.def) > $(G1_CASES)/moved_port.log 2>&1
	grep -q '^FAIL  pins_beside_slices: .* 1 not {opnd_data0\[255\] (5.0 um off)}' $(G1_CASES)/moved_port.log
	! $(MAKE) --no-print-directory g1-check-faults G1_TB=$(G1_CASES)/tb \
	  TB_MUTANT_PATCHES=tests/cases/mutant_slice_bist_done_reset.patch > $(G1_CASES)/mutants.log 2>&1
	grep 'fault bench mutants not caught: mutant_slice_bist_done_reset' $(G1_CASES)/mutants.log
	grep -q '^BENCH PASS' $(G1_CASES)/tb/mutants/mutant_slice_bist_done_reset/run.log
	echo "grade check cases: every check failed on its bad input"

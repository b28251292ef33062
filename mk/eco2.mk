# ECO 2 on the 1.0 GHz grade's routed top (BIST_STATUS.REFUSED and the ID revision), made in
# metal only on the grade's spare cells. The grade's sources, constraints and scripts stay
# as they are; the RTL and bench changes are patches in eco/ applied to a copy of the
# grade's sources.

E2 ?= $(BUILD)/eco2
E2_SRC := $(E2)/src
E2_PATCHES := $(G1_PATCHES) eco/prf_top_1ghz_eco2.rtl.patch $(wildcard eco/prf_top_1ghz_eco2.tb.patch)

.PHONY: eco2-src
eco2-src: $(E2_SRC)/applied

$(E2_SRC)/applied: $(call content,eco2-src,$(ECO1_BASE_SOURCES) $(E2_PATCHES))
	rm -rf $(E2_SRC)
	mkdir -p $(E2_SRC)
	cp -r rtl tb $(E2_SRC)/
	for patch in $(E2_PATCHES); do \
	  patch -p1 -d $(E2_SRC) --fuzz=0 --no-backup-if-mismatch --quiet < $$patch; \
	done
	touch $@

# Synthesis of the patched RTL as the grade's top
E2_SYNTH := $(E2)/synth
E2_RTL_FILES = $(patsubst rtl/%,$(E2_SRC)/rtl/%,$(RTL_FILES))
E2_NETLIST := $(E2_SYNTH)/prf_top.v

.PHONY: eco2-synth
eco2-synth: $(E2_NETLIST)

$(E2_NETLIST): $(E2_SRC)/applied \
    $(call content,eco2-synth,$(wildcard constraints/prf_top_1ghz/*.sdc constraints/prf_top/*.sdc) tools/synth.tcl)
	mkdir -p $(E2_SYNTH)
	$(call synthesize,prf_top,$(E2_RTL_FILES),$(G1_TOP_SDC),$(E2_SYNTH),$(SRAM_LIB_TOP),$(TOP_BLACKBOXES))
	cat $(E2_SYNTH)/prf_top.counts.txt

# The grade's routed top, built by its own rules
.PHONY: eco2-base
eco2-base: g1-layout

# One layout stage of the ECO, with the grade's settings and slice views:
# $(call e2_stage,script,SDC,log name)
E2_PNR := $(E2)/pnr
E2_FINAL := $(E2)/final
e2_stage = SETTINGS=$(G1_TOP_SETTINGS) PLATFORM_DIR=$(KIT_DIR) RESULTS_DIR=$(E2_PNR) NETLIST=$(E2_NETLIST) SDC=$(2) \
    SLICE_VIEWS=$(G1_SLICE_VIEWS) $(PNR) -threads $(THREADS) -exit $(1) > $(E2_PNR)/$(3).log 2>&1 \
    || { tail -30 $(E2_PNR)/$(3).log; exit 1; }
E2_STAGE := $(TOP_FLOW) flow/top_setup.tcl flow/macros.tcl flow/pins.tcl flow/prf_top_1ghz.vars.tcl flow/spare.vars.tcl \
    $(wildcard constraints/prf_top_1ghz/*.sdc)

# The cone on the spare cells: each cell of the cone takes the spare of its type that lies
# nearest the nets it taps and the cells it shares nets with. A tap may add at most
# E2_TAP_BUDGET of wire and pin (the kit's signal wire, 0.173 fF/um), and the register
# takes a flop on the top's clock gate.
E2_START := $(G1_TOP_PNR)/6_final.odb
E2_START_DEF := $(G1_TOP_FINAL)/prf_top.def
E2_CONE_JSON := $(E2)/cone/eco2_cone.json
E2_LEFS = $(KIT_CELL_LEFS) $(SRAM_LEF_TOP) $(G1_SLICE_VIEWS)/prf_slice.lef
E2_TAP_BUDGET ?= 10
E2_WIRE_CAP := 0.173
E2_GRANT_NETS := 'u_arbiter\..*'

# The AXI cluster t06 lies under the input wire of axi_awaddr[4] (input20 to hold8202).
# With the read decode on it, sign-off read that port's hold 0.6 ps later at SS, by
# coupling, which the Liberty model does not see, and the hand-off comparison went from
# 4.7 ps to 5.3 ps against its limit of 5 ps. Its spares are left for a later change.
E2_AVOID ?= spare_t06_*

.PHONY: eco2-assign eco2-patch eco2-preroute
eco2-assign: $(E2_PNR)/eco2_edits.tcl
eco2-patch: $(E2_PNR)/5_eco2_patch.odb

$(E2_PNR)/eco2_edits.tcl $(E2_PNR)/eco2_nets.txt $(E2_PNR)/eco2_used.txt &: $(E2_CONE_JSON) $(call content,eco2-start-def,$(wildcard $(E2_START_DEF))) \
    scripts/eco_spare_assign.py scripts/netlist.py scripts/eco_wiring.py
	mkdir -p $(E2_PNR)
	python3 scripts/eco_spare_assign.py --cone $(E2_CONE_JSON) --def $(E2_START_DEF) --lef $(E2_LEFS) \
	  --liberty $(LIBS_SS) --wire-cap $(E2_WIRE_CAP) --flop-gate u_clocks.u_top_gate.u_icg \
	  --tap-budget $(E2_TAP_BUDGET) --watched $(E2_GRANT_NETS) $(if $(E2_AVOID),--avoid '$(E2_AVOID)') --prefix eco2 \
	  --tcl $(E2_PNR)/eco2_edits.part --nets $(E2_PNR)/eco2_nets.txt --used $(E2_PNR)/eco2_used.txt --report $(E2_PNR)/eco2_assign.txt \
	  || { cat $(E2_PNR)/eco2_assign.txt 2>/dev/null; exit 1; }
	mv $(E2_PNR)/eco2_edits.part $(E2_PNR)/eco2_edits.tcl
	cat $(E2_PNR)/eco2_assign.txt

$(E2_PNR)/5_eco2_patch.odb: $(E2_PNR)/eco2_edits.tcl $(call content,eco2-start,$(wildcard $(E2_START))) $(E2_STAGE) flow/top_eco2.tcl
	ECO_START=$(E2_START) ECO_EDITS=$(E2_PNR)/eco2_edits.tcl ECO_NETS=$(E2_PNR)/eco2_nets.txt \
	  $(call e2_stage,flow/top_eco2.tcl,$(G1_TOP_SDC),5_eco2_patch)
	grep -E '^patch' $(E2_PNR)/5_eco2_patch.log

# Before routing: setup at SS and hold at FF on estimated wires, in each mode, through
# every used spare and through the old loads of every tapped net, against the start. A
# new path must keep E2_SETUP_MIN of setup and the top's routed hold margin (19 ps). A
# tap on the one-cycle grant path, whose flat slack in release 2.1's grade is 76.6 ps,
# may cost it at most E2_TAP_LOSS.
E2_SETUP_MIN ?= 0
E2_HOLD_MIN ?= 19
E2_TAP_LOSS ?= 20
E2_MODES := func capture shift

eco2-preroute: $(foreach mode,$(E2_MODES),$(E2_PNR)/preroute_$(mode).txt)

$(E2_PNR)/preroute_%.txt: $(E2_PNR)/5_eco2_patch.odb flow/top_eco2_timing.tcl scripts/eco_timing_table.py
	DB=$(E2_START) PATCHED=0 ECO_EDITS=$(E2_PNR)/eco2_edits.tcl ECO_PREFIX=eco2 RESULT=$(E2_PNR)/preroute_$*_start.rows \
	  $(call e2_stage,flow/top_eco2_timing.tcl,constraints/prf_top_1ghz/$*.sdc,preroute_$*_start)
	DB=$(E2_PNR)/5_eco2_patch.odb PATCHED=1 ECO_EDITS=$(E2_PNR)/eco2_edits.tcl ECO_PREFIX=eco2 RESULT=$(E2_PNR)/preroute_$*_patch.rows \
	  $(call e2_stage,flow/top_eco2_timing.tcl,constraints/prf_top_1ghz/$*.sdc,preroute_$*_patch)
	python3 scripts/eco_timing_table.py --mode $* --before $(E2_PNR)/preroute_$*_start.rows \
	  --after $(E2_PNR)/preroute_$*_patch.rows --setup-min $(E2_SETUP_MIN) --hold-min $(E2_HOLD_MIN) \
	  --tap-loss $(E2_TAP_LOSS) --watched $(E2_GRANT_NETS) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

# Only the changed nets are routed, on a scratch copy in which every other net is held as
# special wiring, and their wires go into the patched DEF (flow/top_eco2_route.tcl). The
# router's detailed route rewires the neighbours of every net it routes on the whole
# database, which is why ECO 1 changed 858 nets for 37 (make eco1-reroute-causes).
.PHONY: eco2-route
eco2-route: $(E2_PNR)/5_eco2_route.def

$(E2_PNR)/5_eco2_route.def: $(E2_PNR)/5_eco2_patch.odb $(E2_STAGE) flow/top_eco2_route.tcl scripts/eco_splice.py
	ECO_START_DEF=$(E2_START_DEF) ECO_EDITED_DEF=$(E2_PNR)/5_eco2_patch.def ECO_CHANGED_NETS=$(E2_PNR)/eco2_nets.txt \
	  ECO_ROUTED_DEF=$@ $(call e2_stage,flow/top_eco2_route.tcl,$(G1_TOP_SDC),5_eco2_route)
	grep -E '^(held|global route|detailed route|route round|routing faults|spliced)' $(E2_PNR)/5_eco2_route.log

# Final views of the routed patch
E2_SIGNOFF_CONFIG := signoff/prf_top_1ghz_eco2.toml
E2_ROUTED_DEF ?= $(E2_PNR)/5_eco2_route.def

.PHONY: eco2-layout eco2-gds
eco2-layout: $(E2_FINAL)/prf_top.def
eco2-gds: $(E2_FINAL)/prf_top.gds

$(E2_PNR)/6_final.odb $(E2_FINAL)/prf_top.def $(E2_FINAL)/prf_top.chains $(E2_FINAL)/prf_top.v $(E2_FINAL)/prf_top.spef &: \
    $(E2_ROUTED_DEF) $(E2_STAGE) flow/top_eco2_finish.tcl flow/chains.tcl
	mkdir -p $(E2_FINAL)
	FINAL_DIR=$(E2_FINAL) ECO_ROUTED_DEF=$(E2_ROUTED_DEF) $(call e2_stage,flow/top_eco2_finish.tcl,$(G1_TOP_SDC),6_finish)
	grep -E '^(chain|worst slack|tns|Design area)' $(E2_PNR)/6_finish.log

# GDS as the grade's: the kit's cells and the grade's slice GDS merged into the DEF
$(E2_FINAL)/prf_top.gds: $(E2_FINAL)/prf_top.def $(G1_SLICE_FINAL)/prf_slice.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(E2_FINAL)/klayout.lyt --lef-files $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEF_TOP) \
	  $(G1_SLICE_VIEWS)/prf_slice.lef --reference-dir $(E2_FINAL)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=prf_top -rd in_def=$< \
	  -rd in_files="$(KIT_CELL_GDS) $(G1_SLICE_FINAL)/prf_slice.gds" -rd seal_file= -rd out_file=$(@:.gds=.part.gds) \
	  -rd tech_file=$(E2_FINAL)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(E2_FINAL)/gds.log 2>&1 || { tail -20 $(E2_FINAL)/gds.log; exit 1; }
	mv $(@:.gds=.part.gds) $@
	grep -E 'ERROR|WARNING' $(E2_FINAL)/gds.log || true

# Sign-off of the ECO's top, after the grade's slice (whose report the top's levels check reads)
.PHONY: signoff-eco2 early-eco2 ci-bench-eco2
signoff-eco2: eco2-gds eco2-src sram-views
	signoff run $(E2_SIGNOFF_CONFIG) $(SIGNOFF_BARS) -j $(THREADS) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff-eco2.txt

early-eco2: eco2-synth sram-views
	signoff run $(E2_SIGNOFF_CONFIG) --early $(E2_NETLIST) --out $(SIGNOFF_OUT)/prf_top_1ghz_eco2-early

# Sign-off's design, bench and coverage checks on the patched sources, in CI after ECO 1's
# mutant run, so that the two sign-off runs don't overload the machine
ci-bench-eco2: ci-bench-eco1 eco2-src sram-views
	signoff run $(E2_SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/prf_top_1ghz_eco2-ci

# Hand-off views of the ECO's database, in the grade's manner, with release 2.1's chain
# definitions (the ECO moves no flop on its chain)
E2_HANDOFF := $(E2)/handoff
E2_VIEW_VARS = TOP_DB=$(E2_PNR)/6_final.odb HANDOFF_TOP_FINAL=$(E2_FINAL) HANDOFF=$(E2_HANDOFF) \
    HANDOFF_WORK=$(E2_HANDOFF)/work CHECK_TOP_DB=$(E2_PNR)/6_final.odb CHECK_TOP_NETLIST=$(E2_FINAL)/prf_top.v \
    CHECK_TOP_SPEF=$(E2_FINAL)/prf_top.spef CHECK_TOP_LAYOUT=$(E2_FINAL)/prf_top.def
e2_handoff_make = $(MAKE) --no-print-directory $(1) $(G1_HANDOFF_VARS) $(E2_VIEW_VARS)

.PHONY: handoff-eco2 eco2-lef-compare
handoff-eco2: eco2-gds
	status=0; \
	$(call e2_handoff_make,handoff) || status=1; \
	$(call e2_handoff_make,handoff-compare SIGNOFF_REPORT=$(BUILD)/signoff/prf_top_1ghz_eco2/report.json) || status=1; \
	exit $$status

# The ECO's LEF abstract against release 1.2's
eco2-lef-compare: eco2-gds eco1-gds
	$(MAKE) --no-print-directory $(G1_RELEASE_LEF) $(ECO1_VIEW_VARS)
	$(call e2_handoff_make,$(E2_HANDOFF)/prf_top.lef)
	mkdir -p $(E2)/lef_compare
	python3 scripts/lef_compare.py $(G1_RELEASE_LEF) $(E2_HANDOFF)/prf_top.lef --out $(E2)/lef_compare/prf_top.result

# Own checks on the ECO's views: the grade's, with the top's final views from the ECO
E2_OWN_CHECKS = $(subst check-faults,eco2-check-faults,$(OWN_CHECKS)) check-floorplan-eco2 eco2-check-spares

.PHONY: own-checks-eco2 check-floorplan-eco2 eco2-check-spares
own-checks-eco2: eco2-src
	$(MAKE) --no-print-directory own-checks $(G1_CHECK_VARS) $(E2_VIEW_VARS) CHECKS=$(E2)/checks \
	  CHECK_RTL_FILES="$(patsubst rtl/%,$(E2_SRC)/rtl/%,$(CHECK_RTL_FILES))" OWN_CHECKS="$(E2_OWN_CHECKS)" X_ID_VALUE=50524602

check-floorplan-eco2: TOP_SETTINGS := $(G1_TOP_SETTINGS)
check-floorplan-eco2: SLICE_VIEWS := $(G1_SLICE_VIEWS)
check-floorplan-eco2:
	$(call check_floorplan,prf_top,$(E2_FINAL)/prf_top.def)

# The spare check on the ECO's layout: the used spares are those that the patch names
eco2-check-spares:
	mkdir -p $(E2)/checks/spares
	scripts/run_check.sh "spare check, ECO 2" $(SPARE_TIMEOUT) $(E2)/checks/spares/prf_top.log \
	  $(E2)/checks/spares/prf_top.log '^pass  placement ' \
	  $(call spare_check,top,$(E2_FINAL)/prf_top.def,$(G1_TOP_PNR)/1_floorplan.def) --used $(E2_PNR)/eco2_used.txt
	grep -E '^(pass|FAIL|note)' $(E2)/checks/spares/prf_top.log

# The used spares (selected) and the rewired nets (highlighted) in the ECO's final top
# (committed as runs/img/eco2-spares.png)
.PHONY: picture-eco2
picture-eco2: $(E2_FINAL)/prf_top.def
	mkdir -p $(BUILD)/pictures
	DEF=$< PNG=$(BUILD)/pictures/eco2-spares.full.png RESOLUTION=0.03 PATTERN='-' \
	  CELLS="$$(cat $(E2_PNR)/eco2_used.txt)" NETS="$$(cat $(E2_PNR)/eco2_nets.txt)" MARGIN=6 PLATFORM_DIR=$(KIT_DIR) \
	  EXTRA_LEFS="$(SRAM_LEF_TOP) $(G1_SLICE_VIEWS)/prf_slice.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/eco_picture.tcl > $(BUILD)/pictures/eco2-spares.log 2>&1 \
	  || { tail -20 $(BUILD)/pictures/eco2-spares.log; exit 1; }
	grep '^picture' $(BUILD)/pictures/eco2-spares.log
	convert $(BUILD)/pictures/eco2-spares.full.png -resize 480x -colors 64 PNG8:runs/img/eco2-spares.png

# Bad inputs of the ECO's own steps, each of which must fail: the spare assignment with a
# tap budget of 5 fF (the patch's largest tap is 8.8 fF), the timing table with one new
# path's setup made negative, and the spare check of the ECO's layout with no list of used
# spares and with a list that names a spare still on its ties
E2_CASES := $(E2)/cases
.PHONY: eco2-cases
eco2-cases: $(E2_FINAL)/prf_top.def $(E2_PNR)/preroute_func.txt
	mkdir -p $(E2_CASES)
	! python3 scripts/eco_spare_assign.py --cone $(E2_CONE_JSON) --def $(E2_START_DEF) --lef $(E2_LEFS) \
	  --liberty $(LIBS_SS) --wire-cap $(E2_WIRE_CAP) --flop-gate u_clocks.u_top_gate.u_icg \
	  --tap-budget 5 --prefix case --tcl $(E2_CASES)/edits.tcl --nets $(E2_CASES)/nets.txt \
	  --used $(E2_CASES)/used.txt --report $(E2_CASES)/assign.txt > $(E2_CASES)/assign.log 2>&1
	grep 'taps over the budget of 5.0 fF' $(E2_CASES)/assign.log
	awk '$$1 == "spare" && !done { $$5 = "-5.0"; done = 1 } { print }' $(E2_PNR)/preroute_func_patch.rows \
	  > $(E2_CASES)/negative.rows
	! cmp -s $(E2_PNR)/preroute_func_patch.rows $(E2_CASES)/negative.rows
	! python3 scripts/eco_timing_table.py --mode func --before $(E2_PNR)/preroute_func_start.rows \
	  --after $(E2_CASES)/negative.rows --setup-min $(E2_SETUP_MIN) --hold-min $(E2_HOLD_MIN) \
	  --tap-loss $(E2_TAP_LOSS) --watched $(E2_GRANT_NETS) > $(E2_CASES)/timing.log
	grep -E '^miss: spare_\S+: setup -5.0 ps' $(E2_CASES)/timing.log
	! $(call spare_check,top,$(E2_FINAL)/prf_top.def,$(G1_TOP_PNR)/1_floorplan.def) > $(E2_CASES)/spares_unlisted.log
	grep -E '^FAIL  ties .*not on the t0[0-9] tie' $(E2_CASES)/spares_unlisted.log
	echo spare_c00_inv_0 > $(E2_CASES)/tied.txt
	! $(call spare_check,top,$(E2_FINAL)/prf_top.def,$(G1_TOP_PNR)/1_floorplan.def) --used $(E2_CASES)/tied.txt \
	  > $(E2_CASES)/spares_tied.log
	grep -E '^FAIL  ties .*spare_c00_inv_0 is listed as used, but every input is on a tie net' $(E2_CASES)/spares_tied.log
	echo "eco2 cases: each step failed on its bad input"

# Release 2.1's grade beside ECO 2, from their sign-off runs, own checks and final DEFs
# (the table of run record ECO 2); the slice is the same in both
.PHONY: eco2-comparison
eco2-comparison:
	mkdir -p $(E2)
	python3 scripts/compare_grades.py \
	  --base-name 2.1 --base-slice-report $(BUILD)/signoff/prf_slice_1ghz/report.json \
	  --base-top-report $(BUILD)/signoff/prf_top_1ghz/report.json --base-slice-def $(G1_SLICE_FINAL)/prf_slice.def \
	  --base-top-def $(G1_TOP_FINAL)/prf_top.def --base-checks $(G1)/checks \
	  --grade-name eco2 --grade-slice-report $(BUILD)/signoff/prf_slice_1ghz/report.json \
	  --grade-top-report $(BUILD)/signoff/prf_top_1ghz_eco2/report.json --grade-slice-def $(G1_SLICE_FINAL)/prf_slice.def \
	  --grade-top-def $(E2_FINAL)/prf_top.def --grade-checks $(E2)/checks | tee $(E2)/comparison.txt

# Timing at the pins that the ECO changed, in each mode, on release 2.1's grade top and
# on the ECO's, from their final databases and parasitics (for its run record)
E2_PATH_PINS := {u_axi.rdata_q\[0\]*/D} {u_axi.rdata_q\[1\]*/D} {u_axi.rdata_q\[3\]*/D}
.PHONY: eco2-paths
eco2-paths: $(E2_FINAL)/prf_top.def
	mkdir -p $(E2)/paths
	for layout in base eco2; do \
	  if [ $$layout = base ]; then db=$(E2_START); spef=$(G1_TOP_FINAL)/prf_top.spef; \
	    pins='$(E2_PATH_PINS)'; \
	  else db=$(E2_PNR)/6_final.odb; spef=$(E2_FINAL)/prf_top.spef; \
	    pins='$(E2_PATH_PINS) '"$$(sed 's|$$|/D|' $(E2_PNR)/eco2_used.txt | grep flop)"; fi; \
	  for mode in $(E2_MODES); do \
	    SETTINGS=$(G1_TOP_SETTINGS) PLATFORM_DIR=$(KIT_DIR) RESULTS_DIR=$(E2)/paths SLICE_VIEWS=$(G1_SLICE_VIEWS) \
	      DB=$$db SPEF=$$spef SDC=constraints/prf_top_1ghz/$$mode.sdc PINS="$$pins" \
	      RESULT=$(E2)/paths/$${layout}_$$mode.txt \
	      $(PNR) -threads $(THREADS) -exit scripts/eco_paths.tcl > $(E2)/paths/$${layout}_$$mode.log 2>&1 \
	      || { tail -20 $(E2)/paths/$${layout}_$$mode.log; exit 1; }; \
	    sed "s/^/$$layout $$mode: /" $(E2)/paths/$${layout}_$$mode.txt; \
	  done; \
	done

# ECO 1 on the released top (CNT_REPLAY counts arbitration replays only): sources, synthesis,
# the ECO stage on the routed database, and its sign-off. The release's RTL, constraints and
# scripts stay as they are; the RTL and bench changes are patches in eco/ applied to a copy.

ECO1 ?= $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/prf_top_eco1.rtl.patch $(wildcard eco/prf_top_eco1.tb.patch)
ECO1_BASE_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv))

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied

# The copy is made again whenever the release's sources or a patch change in content.
# A hunk that does not apply exactly stops the build.
$(ECO1_SRC)/applied: $(call content,eco1-src,$(ECO1_BASE_SOURCES) $(ECO1_PATCHES))
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -d $(ECO1_SRC) --fuzz=0 --no-backup-if-mismatch --quiet < $$patch; \
	done
	touch $@

# Synthesis of the patched RTL, by the release's script and constraints
ECO1_SYNTH := $(ECO1)/synth
ECO1_RTL_FILES = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)/prf_top.v

$(ECO1_SYNTH)/prf_top.v: $(ECO1_SRC)/applied $(call content,eco1-synth,$(wildcard constraints/prf_top/*.sdc) tools/synth.tcl)
	mkdir -p $(ECO1_SYNTH)
	$(call synthesize,prf_top,$(ECO1_RTL_FILES),constraints/prf_top/func.sdc,$(ECO1_SYNTH),$(SRAM_LIB_TOP),$(TOP_BLACKBOXES))
	cat $(ECO1_SYNTH)/prf_top.counts.txt

# The patch: the changed registers' cones of the new netlist, as edits of the release's
# routed top (its final DEF gives the connections and places)
ECO1_PNR := $(ECO1)/pnr
ECO1_FINAL := $(ECO1)/final
ECO1_START := build/prf_top/pnr/6_final.odb
ECO1_START_DEF := build/prf_top/final/prf_top.def
ECO1_NETLIST := $(ECO1_SYNTH)/prf_top.v
ECO1_LEFS = $(KIT_CELL_LEFS) $(SRAM_LEF_TOP) $(SLICE_VIEWS)/prf_slice.lef

.PHONY: eco1-cone eco1-patch eco1-layout eco1-gds
eco1-cone: $(ECO1_PNR)/eco1_edits.tcl
eco1-patch: $(ECO1_PNR)/5_route.odb
eco1-layout: $(ECO1_FINAL)/prf_top.def
eco1-gds: $(ECO1_FINAL)/prf_top.gds

$(ECO1_PNR)/eco1_edits.tcl: $(ECO1_NETLIST) $(ECO1_START_DEF) scripts/eco_cone.py scripts/netlist.py
	mkdir -p $(ECO1_PNR)
	python3 scripts/eco_cone.py --base-def $(ECO1_START_DEF) --new $(ECO1_NETLIST) --top prf_top \
	  --lef $(ECO1_LEFS) --liberty $(LIBS_SS) --held scan_en --inserted 'scan_out*' --prefix eco1 \
	  --tcl $@.part --report $(ECO1_PNR)/eco1_cone.txt
	mv $@.part $@

# The patch stage on the routed database, then the release's own hold repair in each
# mode and its finish stage, in the ECO's folders
ECO1_STAGE := $(TOP_STAGE) flow/top_eco1.tcl

$(ECO1_PNR)/5_route.odb: $(ECO1_PNR)/eco1_edits.tcl $(ECO1_START) $(ECO1_STAGE)
	ECO_START=$(ECO1_START) ECO_EDITS=$(ECO1_PNR)/eco1_edits.tcl \
	  $(call layout,flow/top_eco1.tcl,$(ECO1_PNR),$(ECO1_NETLIST),$(TOP_SDC),5_patch)
	grep -E '^(patch|flop|  removed|worst slack|tns|Design area)' $(ECO1_PNR)/5_patch.log

$(ECO1_PNR)/5_eco_func.odb: $(ECO1_PNR)/5_route.odb $(TOP_STAGE) flow/top_eco.tcl
	ECO_FROM=5_route ECO_TO=5_eco_func $(call layout,flow/top_eco.tcl,$(ECO1_PNR),$(ECO1_NETLIST),$(TOP_SDC),5_eco_func)
	grep -E '^(worst slack|tns|hold repair|route round)|RSZ-0032' $(ECO1_PNR)/5_eco_func.log

$(ECO1_PNR)/5_eco_shift.odb: $(ECO1_PNR)/5_eco_func.odb $(TOP_STAGE) flow/top_eco.tcl
	ECO_FROM=5_eco_func ECO_TO=5_eco_shift \
	  $(call layout,flow/top_eco.tcl,$(ECO1_PNR),$(ECO1_NETLIST),$(TOP_SHIFT_SDC),5_eco_shift)
	grep -E '^(worst slack|tns|hold repair|route round)|RSZ-0032' $(ECO1_PNR)/5_eco_shift.log

ECO1_SIGNOFF_CONFIG := signoff/prf_top_eco1.toml

$(ECO1_PNR)/6_final.odb $(ECO1_FINAL)/prf_top.def $(ECO1_FINAL)/prf_top.chains &: $(ECO1_PNR)/5_eco_shift.odb \
    $(TOP_STAGE) flow/top_finish.tcl flow/chains.tcl $(ECO1_SIGNOFF_CONFIG)
	mkdir -p $(ECO1_FINAL)
	FINAL_DIR=$(ECO1_FINAL) SIGNOFF_CONFIG=$(ECO1_SIGNOFF_CONFIG) \
	  $(call layout,flow/top_finish.tcl,$(ECO1_PNR),$(ECO1_NETLIST),$(TOP_SDC),5_finish)
	grep -E '^(power sources|chain|worst slack|tns|Design area|Worstcase IR drop|Percentage drop)' $(ECO1_PNR)/5_finish.log

# GDS as the release's: the kit's cells and the slice's GDS merged into the DEF
$(ECO1_FINAL)/prf_top.gds: $(ECO1_FINAL)/prf_top.def $(SLICE_FINAL)/prf_slice.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(ECO1_FINAL)/klayout.lyt --lef-files $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEF_TOP) \
	  $(SLICE_VIEWS)/prf_slice.lef --reference-dir $(ECO1_FINAL)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=prf_top -rd in_def=$< \
	  -rd in_files="$(KIT_CELL_GDS) $(SLICE_FINAL)/prf_slice.gds" -rd seal_file= -rd out_file=$(@:.gds=.part.gds) \
	  -rd tech_file=$(ECO1_FINAL)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_FINAL)/gds.log 2>&1 || { tail -20 $(ECO1_FINAL)/gds.log; exit 1; }
	mv $(@:.gds=.part.gds) $@
	grep -E 'ERROR|WARNING' $(ECO1_FINAL)/gds.log || true

# Sign-off of the ECO's top, with the release bars unless told otherwise (Makefile)
.PHONY: signoff-eco1 handoff-eco1 own-checks-eco1
signoff-eco1: eco1-gds eco1-src $(SRAM_POWER_VIEWS)
	signoff run $(ECO1_SIGNOFF_CONFIG) $(SIGNOFF_BARS) -j $(THREADS) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff-eco1.txt

# Views and own checks on the ECO's database: the release's targets with the top's final
# views and database taken from the ECO's folders. The release's own folders stay as they
# are, so that no rule of the release's stages can act on the ECO's files.
ECO1_VIEW_VARS = TOP_DB=$(ECO1_PNR)/6_final.odb HANDOFF_TOP_FINAL=$(ECO1_FINAL) CHECK_TOP_DB=$(ECO1_PNR)/6_final.odb \
    CHECK_TOP_NETLIST=$(ECO1_FINAL)/prf_top.v CHECK_TOP_SPEF=$(ECO1_FINAL)/prf_top.spef \
    CHECK_TOP_LAYOUT=$(ECO1_FINAL)/prf_top.def

# Sign-off lists a port's hold only among its worst paths. On the ECO's top it lists
# axi_awaddr[3] with its worst at every corner, and axi_wdata[1] with its worst at TT and
# FF, but at SS only into force_replay_q, 16 ps above the port's worst, so axi_wdata[1]'s
# hold is compared at TT and FF.
ECO1_COMPARED_PORTS = $(subst axi_wdata[1]:hold,axi_wdata[1]:hold@TT+FF,$(COMPARED_PORTS))

handoff-eco1: eco1-gds
	status=0; \
	$(MAKE) --no-print-directory handoff $(ECO1_VIEW_VARS) HANDOFF_COMMITTED=eco/handoff || status=1; \
	$(MAKE) --no-print-directory handoff-compare $(ECO1_VIEW_VARS) COMPARED_PORTS="$(ECO1_COMPARED_PORTS)" \
	  SIGNOFF_REPORT=$(BUILD)/signoff/prf_top_eco1/report.json || status=1; \
	exit $$status

# The hold buffers of the ECO's top are the release's and its own repair's
ECO1_REPAIR_LOGS = $(foreach log,3_cts 4_route 5_eco_func 5_eco_shift,$(TOP_PNR)/$(log).log) \
    $(ECO1_PNR)/5_eco_func.log $(ECO1_PNR)/5_eco_shift.log
ECO1_OWN_CHECKS = $(subst check-faults,eco1-check-faults,$(OWN_CHECKS)) check-floorplan-eco1

# The floorplan check on the ECO's final DEF: macros, slices, pins and bands where the
# release put them
.PHONY: check-floorplan-eco1
check-floorplan-eco1:
	$(call check_floorplan,prf_top,$(ECO1_FINAL)/prf_top.def)

own-checks-eco1: eco1-gds eco1-src
	$(MAKE) --no-print-directory own-checks $(ECO1_VIEW_VARS) CHECKS=$(BUILD)/checks-eco1 \
	  CHECK_RTL_FILES="$(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(CHECK_RTL_FILES))" \
	  CHECK_TOP_REPAIR_LOGS="$(ECO1_REPAIR_LOGS)" OWN_CHECKS="$(ECO1_OWN_CHECKS)"

# Timing at the pins that the ECO changed, in each mode, on the release's layout and on
# the ECO's (for its run record)
ECO1_PATH_PINS := {u_status.replay_count_q*/D} {u_status.refuse_q*/D} {u_status.refuse_q*/SI} \
    {u_mask.read_tag_q\[8\]*/SI}
.PHONY: eco1-paths
eco1-paths: $(ECO1_FINAL)/prf_top.def
	mkdir -p $(ECO1)/paths
	for layout in release eco1; do \
	  if [ $$layout = release ]; then db=$(ECO1_START); spef=build/prf_top/final/prf_top.spef; \
	    pins='{u_status.replay_count_q*/D} {u_mask.read_tag_q\[8\]*/SI}'; \
	  else db=$(ECO1_PNR)/6_final.odb; spef=$(ECO1_FINAL)/prf_top.spef; pins='$(ECO1_PATH_PINS)'; fi; \
	  for mode in func capture shift; do \
	    PLATFORM_DIR=$(KIT_DIR) RESULTS_DIR=$(ECO1)/paths SLICE_VIEWS=$(SLICE_VIEWS) DB=$$db SPEF=$$spef \
	      SDC=constraints/prf_top/$$mode.sdc PINS="$$pins" RESULT=$(ECO1)/paths/$${layout}_$$mode.txt \
	      $(PNR) -threads $(THREADS) -exit scripts/eco_paths.tcl > $(ECO1)/paths/$${layout}_$$mode.log 2>&1 \
	      || { tail -20 $(ECO1)/paths/$${layout}_$$mode.log; exit 1; }; \
	    sed "s/^/$$layout $$mode: /" $(ECO1)/paths/$${layout}_$$mode.txt; \
	  done; \
	done

# Bad inputs of the ECO's own steps: the cone script on the release's own netlist, which
# changes nothing, and the patched fault bench on a mutant that it can't catch
.PHONY: eco1-cases
eco1-cases: eco1-src
	mkdir -p $(ECO1)/cases
	! python3 scripts/eco_cone.py --base-def $(ECO1_START_DEF) --new build/prf_top/synth/prf_top.v --top prf_top \
	  --lef $(ECO1_LEFS) --liberty $(LIBS_SS) --held scan_en --inserted 'scan_out*' --prefix case \
	  --tcl $(ECO1)/cases/edits.tcl --report $(ECO1)/cases/cone.txt > $(ECO1)/cases/cone.log 2>&1
	grep 'changes no register, macro input or output' $(ECO1)/cases/cone.log
	! $(MAKE) --no-print-directory eco1-check-faults TB_MUTANT_PATCHES=tests/cases/mutant_slice_bist_done_reset.patch \
	  > $(ECO1)/cases/faults.log 2>&1
	grep 'fault bench mutants not caught: mutant_slice_bist_done_reset' $(ECO1)/cases/faults.log
	echo "eco1 cases: each step failed on its bad input"

# The 1.0 GHz grade's third top base (prf_top_1ghz_base3): release 2.2's top (ECO 2's RTL,
# bench and synthesized netlist) on the grade's second slice base (mk/sbase2.mk), with a
# placement, clock tree, routing and chains of its own in release 1.2's outline and pins.
# Its settings are release 2.3's (flow/prf_top_1ghz_base2.vars.tcl), with the tree views
# measured again on the new slice. Releases 2.1 to 2.3 keep their own folders and rules.

B3 ?= $(BUILD)/base3
B3_TOP_PNR := $(B3)/prf_top/pnr
B3_TOP_FINAL := $(B3)/prf_top/final
B3_TREE_VIEWS := $(B3)/prf_top/tree_views
B3_TOP_SETTINGS := flow/prf_top_1ghz_base3.vars.tcl
B3_TOP_CONFIG := signoff/prf_top_1ghz_base3.toml
B3_NETLIST := $(E2_NETLIST)
B3_SRC := $(S2_SRC)

# The new slice's register means behind its clk pin and the tree builder's copies of its
# models (mk/base3_tree.mk)
include mk/base3_tree.mk
b3_means = PLATFORM_DIR=$(KIT_DIR) CORNER=$(1) SLEWS="$$(python3 scripts/tree_views.py --lib $(S2_SLICE_VIEWS)/prf_slice_$(1).lib --corner $(1) --print-index)" \
    SRAM_LEFS="$(SRAM_LEF_SLICE)" SRAM_LIBS="$(SRAM_LIB_SLICE)" SLICE_NETLIST=$(S2_SLICE_FINAL)/prf_slice.v \
    SLICE_SPEF=$(S2_SLICE_FINAL)/prf_slice.spef SDC=$(S2_SLICE_VIEWS)/sdc/func.sdc SRAM_PATTERN='fakeregfile_*' \
    RESULT=$(B3_TREE_VIEWS)/means_$(1).txt $(PNR) -threads $(THREADS) -exit scripts/slice_clock_means.tcl \
    > $(B3_TREE_VIEWS)/means_$(1).log 2>&1 || { tail -20 $(B3_TREE_VIEWS)/means_$(1).log; exit 1; }
B3_SLICE_MEANS := $(B3_TREE_VIEWS)/means_slow.txt $(B3_TREE_VIEWS)/means_fast.txt

.PHONY: b3-tree-views
b3-tree-views: $(B3_TREE_VIEWS)/prf_slice_slow.lib

$(B3_TREE_VIEWS)/prf_slice_slow.lib $(B3_TREE_VIEWS)/prf_slice_fast.lib $(B3_SLICE_MEANS) &: \
    $(S2_SLICE_FINAL)/prf_slice.def $(S2_SLICE_VIEWS)/prf_slice.lef scripts/slice_clock_means.tcl scripts/tree_views.py \
    $(call content,b3-tree-bias,mk/base3_tree.mk)
	mkdir -p $(B3_TREE_VIEWS)
	for corner in slow fast; do \
	  $(call b3_means,$$corner); \
	  python3 scripts/tree_views.py --lib $(S2_SLICE_VIEWS)/prf_slice_$$corner.lib --corner $$corner \
	    --means $(B3_TREE_VIEWS)/means_$$corner.txt --bias-ps $$( [ $$corner = slow ] && echo $(B3_TREE_BIAS_SS) || echo $(B3_TREE_BIAS_FF) ) \
	    --out $(B3_TREE_VIEWS)/prf_slice_$$corner.lib || exit 1; \
	done

# Layout: the release's top stage rules (mk/pnr.mk) in a make of their own, with the base's
# folders and settings, ECO 2's netlist and the new slice's views
B3_VARS = BUILD=$(B3) SLICE_PNR=$(S2_SLICE_PNR) SLICE_FINAL=$(S2_SLICE_FINAL) SLICE_VIEWS=$(S2_SLICE_VIEWS) \
    SLICE_NETLIST=$(S2_SLICE_NETLIST) SLICE_SDC=$(G1_SLICE_SDC) SLICE_SETTINGS=$(S2_SLICE_SETTINGS) \
    SLICE_FLOW_INPUTS="$(wildcard constraints/prf_slice_1ghz/*.sdc) flow/prf_slice_1ghz.vars.tcl flow/spare.vars.tcl \
      flow/vt_recovery.tcl flow/slice_routed_hold.tcl" \
    TOP_PNR=$(B3_TOP_PNR) TOP_FINAL=$(B3_TOP_FINAL) TOP_NETLIST=$(B3_NETLIST) \
    TOP_SDC=$(G1_TOP_SDC) TOP_SHIFT_SDC=constraints/prf_top_1ghz/shift.sdc \
    TOP_SIGNOFF_CONFIG=$(B3_TOP_CONFIG) TOP_SETTINGS=$(B3_TOP_SETTINGS) \
    TOP_FLOW_INPUTS="$(wildcard constraints/prf_top_1ghz/*.sdc) flow/prf_top_1ghz.vars.tcl flow/prf_top_1ghz_base2.vars.tcl \
      flow/spare.vars.tcl flow/slice_clock_align.tcl flow/vt_recovery.tcl flow/top_recovery.tcl $(B3_TREE_VIEWS)/prf_slice_slow.lib \
      $(B3_TREE_VIEWS)/prf_slice_fast.lib $(B3_SLICE_MEANS)"

b3_make = $(MAKE) --no-print-directory $(1) $(B3_VARS)

B3_STAGES := floorplan-top place-top cts-top route-top eco-top finish-top gds-top check-floorplan-top

.PHONY: $(addprefix b3-,$(B3_STAGES)) b3-layout
$(addprefix b3-,$(B3_STAGES)): s2-layout eco2-synth b3-tree-views
	$(call b3_make,$(@:b3-%=%))

b3-layout: s2-layout eco2-synth b3-tree-views
	$(call b3_make,finish-top gds-top)

# Sign-off, after the new slice's, whose run the top's check of its levels reads
.PHONY: b3-signoff b3-early
b3-signoff: b3-layout eco1-gds $(SRAM_POWER_VIEWS)
	signoff run $(B3_TOP_CONFIG) $(SIGNOFF_BARS) -j $(THREADS) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff-base3.txt

b3-early: eco2-synth s2-src $(SRAM_POWER_VIEWS)
	signoff run $(B3_TOP_CONFIG) --early $(B3_NETLIST) --out $(SIGNOFF_OUT)/prf_top_1ghz_base3-early

# Clock insertion with the group means on the base's final layout; the alignment's limits
# (4 ps at FF, 10 ps at SS) make a miss fail
B3_HANDOFF := $(B3)/handoff
B3_VIEW_VARS = TOP_DB=$(B3_TOP_PNR)/6_final.odb HANDOFF_TOP_FINAL=$(B3_TOP_FINAL) HANDOFF=$(B3_HANDOFF) \
    HANDOFF_WORK=$(B3_HANDOFF)/work CHECK_TOP_DB=$(B3_TOP_PNR)/6_final.odb CHECK_TOP_NETLIST=$(B3_TOP_FINAL)/prf_top.v \
    CHECK_TOP_SPEF=$(B3_TOP_FINAL)/prf_top.spef CHECK_TOP_LAYOUT=$(B3_TOP_FINAL)/prf_top.def
b3_handoff_make = $(MAKE) --no-print-directory $(1) $(G1_HANDOFF_VARS) $(B3_VARS) $(B3_VIEW_VARS) \
    HANDOFF_COMMITTED=handoff/base3 COMPARED_PORTS="$(B3_COMPARED_PORTS)"
# Sign-off lists a port's hold only among its worst paths. On this base it lists
# axi_wdata[1] at every corner, as release 1.2's list asks, but for the AXI address only
# axi_awaddr[4], which stands in for axi_awaddr[3].
B3_COMPARED_PORTS = $(subst axi_awaddr[3]:hold,axi_awaddr[4]:hold,$(COMPARED_PORTS))

.PHONY: b3-clock-insertion
b3-clock-insertion: b3-layout
	status=0; \
	for corner in fast slow; do \
	  limit=$$( [ $$corner = fast ] && echo 4 || echo 10 ); \
	  ALIGN_LIMIT_PS=$$limit $(call b3_handoff_make,clock-insertion INSERTION_CORNERS=$$corner) || status=1; \
	done; \
	exit $$status

# Own checks on both bases' views, with the targets as their limits: hold buffers at most
# 3.1% of the slice's cell area and 4.9% of the top's, SLVT at most 0.5% of the cells of
# each, flat setup at SS at least 40 ps and flat hold at FF at least 5 ps in every mode
B3_CHECKS := $(B3)/checks
B3_FLAT_SETUP_FLOORS := func:40 capture:40 shift:40
B3_CHECK_VARS = $(G1_CHECK_VARS) $(B3_VIEW_VARS) CHECKS=$(B3_CHECKS) \
    SLICE_PNR=$(S2_SLICE_PNR) SLICE_FINAL=$(S2_SLICE_FINAL) SLICE_VIEWS=$(S2_SLICE_VIEWS) \
    SLICE_SETTINGS=$(S2_SLICE_SETTINGS) CHECK_SLICE_VARS=$(S2_SLICE_SETTINGS) \
    TOP_PNR=$(B3_TOP_PNR) TOP_FINAL=$(B3_TOP_FINAL) TOP_SETTINGS=$(B3_TOP_SETTINGS) CHECK_TOP_VARS=$(B3_TOP_SETTINGS) \
    CHECK_RTL_FILES="$(patsubst rtl/%,$(B3_SRC)/rtl/%,$(CHECK_RTL_FILES))" X_ID_VALUE=50524602 \
    FLAT_SETUP_FLOORS="$(B3_FLAT_SETUP_FLOORS)"
B3_OWN_CHECKS = $(filter-out check-hold-buffers check-slvt check-faults,$(OWN_CHECKS)) s2-check-faults \
    b3-check-hold-buffers b3-check-slvt b3-check-floorplan b3-check-spares b3-clock-insertion s2-clock-groups \
    b3-hold-classes b3-top-power

.PHONY: own-checks-b3 b3-check-hold-buffers b3-check-slvt b3-check-floorplan b3-check-spares b3-hold-classes
own-checks-b3: s2-src
	$(MAKE) --no-print-directory own-checks $(B3_CHECK_VARS) OWN_CHECKS="$(B3_OWN_CHECKS)"

b3-check-hold-buffers:
	$(MAKE) --no-print-directory check-hold-buffers $(B3_CHECK_VARS) SLICE_HOLD_LIMIT_PERCENT=3.1 TOP_HOLD_LIMIT_PERCENT=4.9

b3-check-slvt:
	$(MAKE) --no-print-directory check-slvt $(B3_CHECK_VARS) SLICE_SLVT_LIMIT_PERCENT=0.5 TOP_SLVT_LIMIT_PERCENT=0.5

b3-check-floorplan: TOP_SETTINGS := $(B3_TOP_SETTINGS)
b3-check-floorplan: SLICE_SETTINGS := $(S2_SLICE_SETTINGS)
b3-check-floorplan: SLICE_VIEWS := $(S2_SLICE_VIEWS)
b3-check-floorplan:
	$(call check_floorplan,prf_slice,$(S2_SLICE_PNR)/2_place.def)
	$(call check_floorplan,prf_slice,$(S2_SLICE_FINAL)/prf_slice.def)
	$(call check_floorplan,prf_top,$(B3_TOP_PNR)/2_place.def)
	$(call check_floorplan,prf_top,$(B3_TOP_FINAL)/prf_top.def)

# The spare check on both bases, where no spare is used
b3-check-spares:
	mkdir -p $(B3_CHECKS)/spares
	status=0; \
	$(call spare_run,slice,$(S2_SLICE_FINAL)/prf_slice.def,$(S2_SLICE_PNR)/1_floorplan.def,$(B3_CHECKS)/spares/prf_slice.log) \
	  || status=1; \
	$(call spare_run,top,$(B3_TOP_FINAL)/prf_top.def,$(B3_TOP_PNR)/1_floorplan.def,$(B3_CHECKS)/spares/prf_top.log) \
	  || status=1; \
	grep -H -E '^(pass|FAIL|note)' $(B3_CHECKS)/spares/prf_slice.log $(B3_CHECKS)/spares/prf_top.log; \
	exit $$status

# Hold by class on the base, with the new slice's views
b3-hold-classes: G1_SLICE_FINAL := $(S2_SLICE_FINAL)
b3-hold-classes: G1_SLICE_VIEWS := $(S2_SLICE_VIEWS)
b3-hold-classes:
	$(call hold_classes,$(HOLD_CLASSES)/b3,$(B3_TOP_FINAL))

# The top's own power at the workload (the block's less its four slices', each at its own
# sign-off run) not above release 2.3's: 108.3789 mW less four times 23.7369 mW
B3_TOP_POWER_LIMIT_MW ?= 13.4314
b3-top-power:
	python3 scripts/top_power.py --top $(BUILD)/signoff/prf_top_1ghz_base3/report.json \
	  --slice $(BUILD)/signoff/prf_slice_1ghz_base2/report.json --slices 4 --limit-mw $(B3_TOP_POWER_LIMIT_MW)

# The same check must fail on release 2.3's reports against a limit 1 mW under its figure
b3-top-power-case:
	! python3 scripts/top_power.py --top $(BUILD)/signoff/prf_top_1ghz_base2/report.json \
	  --slice $(BUILD)/signoff/prf_slice_1ghz/report.json --slices 4 --limit-mw 12.431
	echo "top power check: failed on release 2.3 against a limit under its figure"

# Hand-off views of the base, read back, then the Liberty against its sign-off; the chain
# definitions are the base's own (handoff/base3)
.PHONY: handoff-b3 b3-lef-compare
handoff-b3: b3-layout
	status=0; \
	$(call b3_handoff_make,handoff) || status=1; \
	$(call b3_handoff_make,handoff-compare SIGNOFF_REPORT=$(BUILD)/signoff/prf_top_1ghz_base3/report.json) || status=1; \
	exit $$status

# Both bases' LEF abstracts against release 1.2's
b3-lef-compare: b3-layout eco1-gds views-slice
	$(MAKE) --no-print-directory $(G1_RELEASE_LEF) $(ECO1_VIEW_VARS)
	$(call b3_handoff_make,$(B3_HANDOFF)/prf_top.lef)
	mkdir -p $(B3)/lef_compare
	status=0; \
	python3 scripts/lef_compare.py $(G1_RELEASE_LEF) $(B3_HANDOFF)/prf_top.lef --out $(B3)/lef_compare/prf_top.result || status=1; \
	python3 scripts/lef_compare.py $(G1_RELEASE_SLICE_LEF) $(S2_SLICE_VIEWS)/prf_slice.lef \
	  --out $(B3)/lef_compare/prf_slice.result || status=1; \
	exit $$status

# Power breakdown of the base (mk/power_breakdown.mk) with the new slice's as its blocks
B3_POWER_VARS = $(S2_POWER_VARS) POWER_TOP_NAME=prf_top_1ghz_base3 POWER_TOP_NETLIST=$(B3_TOP_FINAL)/prf_top.v \
    POWER_TOP_SPEF=$(B3_TOP_FINAL)/prf_top.spef POWER_TOP_HOLD_LISTS="$(wildcard $(B3_TOP_PNR)/hold_cells_*.txt)" \
    POWER_TOP_HOLD_LOGS="$(addprefix $(B3_TOP_PNR)/,3_cts.log 4_route.log 5_eco_func.log 5_eco_shift.log)" \
    POWER_TOP_SOURCES=$(S2_SRC) POWER_TOP_SLICE_VIEWS=$(S2_SLICE_VIEWS) \
    POWER_TOP_SIGNOFF=$(BUILD)/signoff/prf_top_1ghz_base3/report.json

.PHONY: b3-power-breakdown
b3-power-breakdown: s2-src
	$(MAKE) --no-print-directory power-breakdown-top $(B3_POWER_VARS)

# Pictures of the new bases: the top (runs/img/base3.png), and the slice with its clock
# tree's nets and the held entries' four gates picked out (runs/img/sbase2-clock.png)
.PHONY: picture-b3 picture-s2-clock
picture-b3: $(B3_TOP_FINAL)/prf_top.def
	mkdir -p $(BUILD)/pictures
	DEF=$< PNG=$(BUILD)/pictures/base3.full.png RESOLUTION=0.5 PLATFORM_DIR=$(KIT_DIR) \
	  EXTRA_LEFS="$(SRAM_LEF_TOP) $(S2_SLICE_VIEWS)/prf_slice.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/layout_picture.tcl > $(BUILD)/pictures/base3.log 2>&1 \
	  || { tail -20 $(BUILD)/pictures/base3.log; exit 1; }
	convert $(BUILD)/pictures/base3.full.png -resize 300x -colors 64 PNG8:runs/img/base3.png

picture-s2-clock: $(S2_SLICE_FINAL)/prf_slice.def
	mkdir -p $(BUILD)/pictures
	awk '/^NETS /{on=1} /^END NETS/{on=0} on && /^ *- /{name=$$2} on && /USE CLOCK/{print name}' $< \
	  > $(BUILD)/pictures/sbase2-clock.nets
	test -s $(BUILD)/pictures/sbase2-clock.nets
	DEF=$< PNG=$(BUILD)/pictures/sbase2-clock.full.png RESOLUTION=0.1 PATTERN='*u_gate.u_icg' CELLS='' \
	  NETS="$$(cat $(BUILD)/pictures/sbase2-clock.nets)" MARGIN=100 PLATFORM_DIR=$(KIT_DIR) \
	  EXTRA_LEFS="$(SRAM_LEF_SLICE)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/eco_picture.tcl > $(BUILD)/pictures/sbase2-clock.log 2>&1 \
	  || { tail -20 $(BUILD)/pictures/sbase2-clock.log; exit 1; }
	grep '^picture' $(BUILD)/pictures/sbase2-clock.log
	convert $(BUILD)/pictures/sbase2-clock.full.png -trim +repage -resize 560x -colors 64 PNG8:runs/img/sbase2-clock.png

# The floorplan check's chain items must fail on the base's slice with one flop's scan input
# taken off its chain (u_bist.active, the register whose chain a repair put behind two
# inverters)
b3-floorplan-case: SLICE_SETTINGS := $(S2_SLICE_SETTINGS)
b3-floorplan-case: SLICE_VIEWS := $(S2_SLICE_VIEWS)
b3-floorplan-case:
	mkdir -p $(B3_CHECKS)/cases
	sed 's/ ( u_bist\.active\$$_DFFE_PP_ SI )//' $(S2_SLICE_FINAL)/prf_slice.def > $(B3_CHECKS)/cases/chain_cut.def
	! cmp -s $(S2_SLICE_FINAL)/prf_slice.def $(B3_CHECKS)/cases/chain_cut.def
	! $(call check_floorplan,prf_slice,$(B3_CHECKS)/cases/chain_cut.def) > $(B3_CHECKS)/cases/chain_cut.log 2>&1
	grep -E '^FAIL +scan_flops_stitched' $(B3_CHECKS)/cases/chain_cut.log
	echo "floorplan check: failed on the cut chain"

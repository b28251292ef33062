# Rerouted nets: ECO 1's causes, and the held-net route of ECO 2's changed nets

# ECO 1's patch stage again in a folder of its own, with the DEF written after global route
# and the DEF and fault report kept after each detailed route. The copy of the stage differs
# from flow/top_eco1.tcl only in those lines; its last DEF must equal the patch stage's own.
E1_STEPS := $(ECO1)/steps
E1_STEP_EDITS := scripts/eco1_route_steps.sed

.PHONY: eco1-route-steps eco1-reroute-causes
eco1-route-steps: $(E1_STEPS)/5_route.def

$(E1_STEPS)/5_route.def: $(ECO1_PNR)/5_route.def $(ECO1_PNR)/eco1_edits.tcl $(ECO1_START) $(ECO1_STAGE) $(E1_STEP_EDITS)
	mkdir -p $(E1_STEPS)
	sed -f $(E1_STEP_EDITS) flow/top_eco1.tcl > $(E1_STEPS)/top_eco1_steps.tcl
	test $$(grep -c 'write_def $$results_dir/5_route_step' $(E1_STEPS)/top_eco1_steps.tcl) -eq 3
	test $$(grep -c '^write_guides' $(E1_STEPS)/top_eco1_steps.tcl) -eq 2
	ECO_START=$(ECO1_START) ECO_EDITS=$(ECO1_PNR)/eco1_edits.tcl \
	  $(call layout,$(E1_STEPS)/top_eco1_steps.tcl,$(E1_STEPS),$(ECO1_NETLIST),$(TOP_SDC),5_patch)
	cmp $(E1_STEPS)/5_route.def $(ECO1_PNR)/5_route.def

# The causes of ECO 1's rerouted nets, from the release's final DEF through each step of the
# patch stage, the hold stages and the finish stage. The faults are those of the patch
# stage's rounds; its reach and the fault windows are ECO_ROUTE_REACH and the largest
# window that the router's fault repair used there.
E1_CAUSE_LEFS = $(KIT_CELL_LEFS) $(SRAM_LEF_TOP) $(SLICE_VIEWS)/prf_slice.lef
E1_FAULT_WINDOW ?= 25

eco1-reroute-causes: $(ECO1)/reroute_causes.txt

$(ECO1)/reroute_causes.txt: $(E1_STEPS)/5_route.def $(ECO1_FINAL)/prf_top.def scripts/eco_reroute_causes.py \
    scripts/def_wiring_diff.py
	python3 scripts/eco_reroute_causes.py --start $(ECO1_START_DEF) \
	  --step groute=$(E1_STEPS)/5_route_step0.def --step route1=$(E1_STEPS)/5_route_step1.def \
	  --step route2=$(E1_STEPS)/5_route_step2.def --step route3=$(E1_STEPS)/5_route_step3.def \
	  --step hold_func=$(ECO1_PNR)/5_eco_func.def --step hold_shift=$(ECO1_PNR)/5_eco_shift.def \
	  --step finish=$(ECO1_FINAL)/prf_top.def \
	  --guides $(E1_STEPS)/5_route_guides_start.txt $(E1_STEPS)/5_route_guides_step0.txt \
	  --tech-lef $(KIT_TECH_LEF) --lef $(E1_CAUSE_LEFS) \
	  --named route2=$(E1_STEPS)/5_route_step1.drc.rpt --around route3=$(E1_STEPS)/5_route_step2.drc.rpt \
	  --reach 1.0 --window $(E1_FAULT_WINDOW) --out $@.part
	mv $@.part $@

# Trial of the held-net route on the 1.0 GHz grade's routed top: a test edit of spare
# inputs (tests/eco/eco2_route_trial.tcl), routed by the held-net stage and, for
# comparison, as ECO 1 was routed. Each result is compared with the grade's final DEF.
E2_TRIAL := $(BUILD)/eco2-trial
E2_TRIAL_EDITS ?= tests/eco/eco2_route_trial.tcl
E2_TRIAL_START_DEF := $(G1_TOP_FINAL)/prf_top.def
E2_TRIAL_START := $(G1_TOP_PNR)/6_final.odb
E2_ROUTE_STAGE = flow/top_setup.tcl flow/top_eco2_trial_procs.tcl $(G1_TOP_SETTINGS) flow/prf_top.vars.tcl
now = date +%s.%N
seconds = awk "BEGIN { printf \"%.1f\", $$($(now)) - $(1) }"

$(E2_TRIAL)/edited.def $(E2_TRIAL)/held_route.def $(E2_TRIAL)/incremental_route.def: TOP_SETTINGS := $(G1_TOP_SETTINGS)
$(E2_TRIAL)/edited.def $(E2_TRIAL)/held_route.def $(E2_TRIAL)/incremental_route.def: SLICE_VIEWS := $(G1_SLICE_VIEWS)

.PHONY: eco2-route-trial
eco2-route-trial: $(E2_TRIAL)/summary.txt

$(E2_TRIAL)/edited.def $(E2_TRIAL)/changed_nets.txt &: $(E2_TRIAL_START_DEF) $(E2_TRIAL_EDITS) flow/top_eco2_trial_edit.tcl \
    $(E2_ROUTE_STAGE)
	mkdir -p $(E2_TRIAL)
	ECO_START_DEF=$(E2_TRIAL_START_DEF) ECO_EDITS=$(E2_TRIAL_EDITS) ECO_EDITED_DEF=$(E2_TRIAL)/edited.def \
	  ECO_CHANGED_NETS=$(E2_TRIAL)/changed_nets.txt \
	  $(call layout,flow/top_eco2_trial_edit.tcl,$(E2_TRIAL),$(G1_TOP_NETLIST),$(G1_TOP_SDC),edit)
	grep '^edit:' $(E2_TRIAL)/edit.log

$(E2_TRIAL)/held_route.def: $(E2_TRIAL)/edited.def flow/top_eco2_route.tcl scripts/eco_splice.py $(E2_ROUTE_STAGE)
	start=$$($(now)); \
	ECO_START_DEF=$(E2_TRIAL_START_DEF) ECO_EDITED_DEF=$(E2_TRIAL)/edited.def \
	  ECO_CHANGED_NETS=$(E2_TRIAL)/changed_nets.txt ECO_ROUTED_DEF=$@ \
	  $(call layout,flow/top_eco2_route.tcl,$(E2_TRIAL),$(G1_TOP_NETLIST),$(G1_TOP_SDC),held_route); \
	$(call seconds,$$start) > $(E2_TRIAL)/held_route.time
	grep -E '^(held|global route|detailed route|route round|routing faults|spliced)' $(E2_TRIAL)/held_route.log

$(E2_TRIAL)/incremental_route.def: $(E2_TRIAL_START) $(E2_TRIAL_EDITS) flow/top_eco2_trial_incremental.tcl $(E2_ROUTE_STAGE)
	mkdir -p $(E2_TRIAL)
	start=$$($(now)); \
	ECO_START=$(E2_TRIAL_START) ECO_EDITS=$(E2_TRIAL_EDITS) ECO_ROUTED_DEF=$@ \
	  $(call layout,flow/top_eco2_trial_incremental.tcl,$(E2_TRIAL),$(G1_TOP_NETLIST),$(G1_TOP_SDC),incremental_route); \
	$(call seconds,$$start) > $(E2_TRIAL)/incremental_route.time
	grep -E '^(edit|route round|routing faults|incremental)' $(E2_TRIAL)/incremental_route.log

# Each result read back in a fresh session, extracted and timed
$(E2_TRIAL)/%_check.log: $(E2_TRIAL)/%.def flow/top_eco2_trial_check.tcl
	ECO_ROUTED_DEF=$< $(call layout,flow/top_eco2_trial_check.tcl,$(E2_TRIAL),$(G1_TOP_NETLIST),$(G1_TOP_SDC),$*_check.part)
	mv $(E2_TRIAL)/$*_check.part.log $@
$(E2_TRIAL)/held_route_check.log $(E2_TRIAL)/incremental_route_check.log: TOP_SETTINGS := $(G1_TOP_SETTINGS)
$(E2_TRIAL)/held_route_check.log $(E2_TRIAL)/incremental_route_check.log: SLICE_VIEWS := $(G1_SLICE_VIEWS)

$(E2_TRIAL)/summary.txt: $(E2_TRIAL)/held_route_check.log $(E2_TRIAL)/incremental_route_check.log \
    scripts/def_wiring_diff.py
	for method in held_route incremental_route; do \
	  python3 scripts/def_wiring_diff.py --before $(E2_TRIAL_START_DEF) --after $(E2_TRIAL)/$$method.def \
	    --tech-lef $(KIT_TECH_LEF) --changed $(E2_TRIAL)/changed_nets.txt --out $(E2_TRIAL)/$$method.diff.txt \
	    > /dev/null; \
	done
	{ printf '%-18s %8s %8s %8s %8s %8s\n' method changed rerouted beyond faults seconds; \
	  for method in held_route incremental_route; do \
	    printf '%-18s %8s %8s %8s %8s %8.1f\n' $$method $$(wc -l < $(E2_TRIAL)/changed_nets.txt) \
	      $$(sed -n 's/^nets whose wiring differs: //p' $(E2_TRIAL)/$$method.diff.txt) \
	      $$(sed -n 's/^beyond the changed nets: //p' $(E2_TRIAL)/$$method.diff.txt) \
	      $$(sed -n 's/^routing faults after the .* route: //p' $(E2_TRIAL)/$$method.log) \
	      $$(cat $(E2_TRIAL)/$$method.time); \
	  done; } > $@
	grep -H -E '^(nets with pins and no wire|worst slack|tns)|ERROR' $(E2_TRIAL)/*_route_check.log >> $@
	cat $@

# Bad inputs of the trial's own checks: the comparison with a bound under the trial's
# count, and a splice into a DEF whose other nets were rerouted
.PHONY: eco2-route-cases
eco2-route-cases: $(E2_TRIAL)/summary.txt
	mkdir -p $(E2_TRIAL)/cases
	! python3 scripts/def_wiring_diff.py --before $(E2_TRIAL_START_DEF) --after $(E2_TRIAL)/held_route.def \
	  --tech-lef $(KIT_TECH_LEF) --max $$(($$(wc -l < $(E2_TRIAL)/changed_nets.txt) - 1)) > $(E2_TRIAL)/cases/diff.log 2>&1
	grep 'nets rerouted, more than' $(E2_TRIAL)/cases/diff.log
	! python3 scripts/eco_splice.py splice --edited $(E2_TRIAL)/incremental_route.def \
	  --routed $(E2_TRIAL)/eco_routed.def --start $(E2_TRIAL_START_DEF) --changed $(E2_TRIAL)/eco_route_nets.txt \
	  --out $(E2_TRIAL)/cases/spliced.def > $(E2_TRIAL)/cases/splice.log 2>&1
	grep 'statements differ from the start outside the changed nets' $(E2_TRIAL)/cases/splice.log
	echo "eco2 route cases: each check failed on its bad input"

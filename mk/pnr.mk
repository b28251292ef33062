# Layout of both levels; the slice to GDS and its views (needs tools/tools.mk)

SLICE_PNR ?= build/prf_slice/pnr
SLICE_VIEWS ?= build/prf_slice/views
TOP_PNR ?= build/prf_top/pnr
SLICE_NETLIST ?= build/prf_slice/synth/prf_slice.v
TOP_NETLIST ?= build/prf_top/synth/prf_top.v
SLICE_SDC ?= constraints/prf_slice/func.sdc
TOP_SDC ?= constraints/prf_top/func.sdc

# Runs one layout stage: $(call layout,script,results folder,netlist,SDC,log name).
# SLICE_SETTINGS and TOP_SETTINGS name another configuration's settings (the speed
# grade's, mk/grade.mk) for the slice's and the top's stages; both are empty here.
SLICE_SETTINGS ?=
TOP_SETTINGS ?=
layout_settings = $(if $(filter flow/top_%,$(1)),$(if $(TOP_SETTINGS),SETTINGS=$(TOP_SETTINGS)),$(if $(SLICE_SETTINGS),SETTINGS=$(SLICE_SETTINGS)))
layout = $(call layout_settings,$(1)) PLATFORM_DIR=$(KIT_DIR) RESULTS_DIR=$(2) NETLIST=$(3) SDC=$(4) \
    SLICE_VIEWS=$(SLICE_VIEWS) $(PNR) -threads $(THREADS) -exit $(1) > $(2)/$(5).log 2>&1 \
    || { tail -30 $(2)/$(5).log; exit 1; }

SLICE_FLOW := flow/libraries.tcl flow/prf_slice.vars.tcl flow/slice_setup.tcl flow/slice_checks.tcl \
    flow/slice_reports.tcl $(wildcard constraints/prf_slice/*.sdc) $(SLICE_SETTINGS) $(SLICE_FLOW_INPUTS)
TOP_FLOW := flow/libraries.tcl flow/prf_top.vars.tcl $(TOP_SETTINGS) $(TOP_FLOW_INPUTS)
SLICE_FINAL ?= build/prf_slice/final

# Spare cells, placed by the floorplan stage of a configuration that has them
SPARE_FLOW := flow/spare_cells.tcl flow/spare.vars.tcl scripts/spare_plan.py scripts/netlist.py

.PHONY: floorplan-slice place-slice cts-slice route-slice finish-slice views-slice abstract-slice chains-slice \
    picture-slice floorplan-top place-top check-floorplan check-floorplan-top

floorplan-slice: $(SLICE_PNR)/1_floorplan.odb
place-slice: $(SLICE_PNR)/2_place.odb
cts-slice: $(SLICE_PNR)/3_cts.odb
route-slice: $(SLICE_PNR)/4_route.odb
finish-slice: $(SLICE_FINAL)/prf_slice.gds
views-slice: $(SLICE_VIEWS)/prf_slice.lef
abstract-slice: views-slice
chains-slice: $(SLICE_VIEWS)/prf_slice.chains
floorplan-top: $(TOP_PNR)/1_floorplan.odb
place-top: $(TOP_PNR)/2_place.odb

$(SLICE_PNR)/1_floorplan.odb: $(SLICE_NETLIST) $(SLICE_FLOW) flow/slice_floorplan.tcl flow/slice_pdn.tcl \
    flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl $(SPARE_FLOW)
	mkdir -p $(SLICE_PNR)
	$(call layout,flow/slice_floorplan.tcl,$(SLICE_PNR),$(SLICE_NETLIST),$(SLICE_SDC),1_floorplan)
	grep -E '^(die|utilization)' $(SLICE_PNR)/1_floorplan.log

# The floorplan stage on a settings copy whose die is too narrow for the netlist
# must stop on the utilization band, and on nothing else
SLICE_CASE_PNR ?= build/prf_slice/cases
SLICE_CASE_SETTINGS ?= tests/cases/slice_die_narrow.tcl

.PHONY: floorplan-slice-case
floorplan-slice-case: $(SLICE_NETLIST)
	mkdir -p $(SLICE_CASE_PNR)
	if SETTINGS=$(SLICE_CASE_SETTINGS) PLATFORM_DIR=$(KIT_DIR) RESULTS_DIR=$(SLICE_CASE_PNR) NETLIST=$(SLICE_NETLIST) \
	    SDC=$(SLICE_SDC) $(PNR) -threads $(THREADS) -exit flow/slice_floorplan.tcl > $(SLICE_CASE_PNR)/1_floorplan.log 2>&1; then \
	  echo "the floorplan stage took a die that the netlist does not fit"; exit 1; \
	fi
	grep -E '^(die|utilization)|outside' $(SLICE_CASE_PNR)/1_floorplan.log
	grep -q 'utilization .* is outside 47% to 49%' $(SLICE_CASE_PNR)/1_floorplan.log
	echo "floorplan stage stopped on the narrow die"

# The placement stage stops on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply. Its netlist is
# the one that CI proves equal to the RTL.
$(SLICE_PNR)/2_place.odb $(SLICE_PNR)/2_place.v &: $(SLICE_PNR)/1_floorplan.odb $(SLICE_FLOW) flow/slice_place.tcl \
    flow/scan_stitch.tcl flow/slice_crossings.tcl
	$(call layout,flow/slice_place.tcl,$(SLICE_PNR),$(SLICE_NETLIST),$(SLICE_SDC),2_place)
	grep -E '^(check|column|worst slack|tns|Design area|Percentage drop)' $(SLICE_PNR)/2_place.log

$(SLICE_PNR)/3_cts.odb: $(SLICE_PNR)/2_place.odb $(SLICE_FLOW) flow/slice_cts.tcl flow/slice_clocks.tcl
	$(call layout,flow/slice_cts.tcl,$(SLICE_PNR),$(SLICE_NETLIST),$(SLICE_SDC),3_cts)
	grep -E '^(timing|hold cells|check)' $(SLICE_PNR)/3_cts.log

$(SLICE_PNR)/4_route.odb: $(SLICE_PNR)/3_cts.odb $(SLICE_FLOW) flow/slice_route.tcl
	$(call layout,flow/slice_route.tcl,$(SLICE_PNR),$(SLICE_NETLIST),$(SLICE_SDC),4_route)
	grep -E '^(timing|hold cells|check|antenna)|DRT-0199' $(SLICE_PNR)/4_route.log | tail -12

$(SLICE_PNR)/5_final.odb $(SLICE_FINAL)/prf_slice.def &: $(SLICE_PNR)/4_route.odb $(SLICE_FLOW) flow/slice_finish.tcl
	mkdir -p $(SLICE_FINAL)
	FINAL_DIR=$(SLICE_FINAL) $(call layout,flow/slice_finish.tcl,$(SLICE_PNR),$(SLICE_NETLIST),$(SLICE_SDC),5_finish)
	grep -E '^(timing|hold cells|check)|^Design area' $(SLICE_PNR)/5_finish.log

# GDS: the DEF with the kit's cell layouts merged in. The SRAM has no
# layout of its own and stays an empty cell, which sign-off takes as a
# black box. KLayout reads the LEFs from the DEF's folder.
KIT_CELL_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_FINAL)/prf_slice.gds: $(SLICE_FINAL)/prf_slice.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(SLICE_FINAL)/klayout.lyt --lef-files $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEF_SLICE) \
	  --reference-dir $(SLICE_FINAL)
	GDS_ALLOW_EMPTY='$(SRAM_SLICE)' klayout -zz -rd design_name=prf_slice -rd in_def=$< \
	  -rd in_files="$(KIT_CELL_GDS)" -rd seal_file= -rd out_file=$(@:.gds=.part.gds) \
	  -rd tech_file=$(SLICE_FINAL)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_FINAL)/gds.log 2>&1 || { tail -20 $(SLICE_FINAL)/gds.log; exit 1; }
	mv $(@:.gds=.part.gds) $@
	grep -E 'ERROR|WARNING' $(SLICE_FINAL)/gds.log || true

# Views for the top, each corner's timing model in a session of its own
SLICE_VIEW_FILES := prf_slice.lef prf_slice_slow.lib prf_slice_fast.lib prf_slice_typical.lib prf_slice.v \
    prf_slice.spef prf_slice.sdc

$(SLICE_VIEWS)/prf_slice.lef: $(SLICE_PNR)/5_final.odb $(SLICE_FLOW) flow/abstract.tcl
	mkdir -p $(SLICE_VIEWS)
	for view in slow fast typical sdc; do \
	  DB=$(SLICE_PNR)/5_final.odb FINAL_DIR=$(SLICE_FINAL) VIEW=$$view \
	    $(call layout,flow/abstract.tcl,$(SLICE_VIEWS),$(SLICE_NETLIST),$(SLICE_SDC),views_$$view); \
	done
	cp $(SLICE_FINAL)/prf_slice.v $(SLICE_FINAL)/prf_slice.spef $(SLICE_VIEWS)/
	cd $(SLICE_VIEWS) && ls $(SLICE_VIEW_FILES)

# Picture of the west-east congestion of a slice DEF (openroad's global
# router), for the run records
SLICE_PICTURE_DEF ?= $(SLICE_PNR)/2_place.def
SLICE_PICTURE ?= $(SLICE_PNR)/congestion.png

picture-slice: $(SLICE_PICTURE_DEF)
	DEF=$< PNG=$(SLICE_PICTURE).full.png RESOLUTION=0.2 PLATFORM_DIR=$(KIT_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/slice_picture.tcl > $(SLICE_PICTURE).log 2>&1
	convert $(SLICE_PICTURE).full.png -colors 64 PNG8:$(SLICE_PICTURE)
	rm $(SLICE_PICTURE).full.png

# Top, from the floorplan to the finished DEF, and the GDS with the slice's
# own layout in each of its four places. The slice's views are read as they
# stand. TOP_CTS_ARGS is the tree builder's limit on skew, which the tool
# layer sets.
TOP_FINAL ?= build/prf_top/final
TOP_STAGE := $(TOP_FLOW) flow/top_setup.tcl flow/macros.tcl flow/pins.tcl $(wildcard constraints/prf_top/*.sdc)
TOP_CTS_ARGS ?=

.PHONY: cts-top route-top eco-top finish-top gds-top

cts-top: $(TOP_PNR)/3_cts.odb
route-top: $(TOP_PNR)/5_route.odb
eco-top: $(TOP_PNR)/5_eco_shift.odb
gds-top: $(TOP_FINAL)/prf_top.gds

# The GDS follows once the slice has its own; gds-top asks for it outright
finish-top: $(TOP_FINAL)/prf_top.def $(if $(wildcard $(SLICE_FINAL)/prf_slice.gds),$(TOP_FINAL)/prf_top.gds)

$(TOP_PNR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_STAGE) flow/top_floorplan.tcl \
    flow/top_pdn.tcl flow/scan_swap.tcl $(SLICE_VIEWS)/prf_slice.lef $(SPARE_FLOW)
	mkdir -p $(TOP_PNR)
	$(call layout,flow/top_floorplan.tcl,$(TOP_PNR),$(TOP_NETLIST),$(TOP_SDC),1_floorplan)
	grep -E '^(die|top region|utilization|broadcast|bumps)' $(TOP_PNR)/1_floorplan.log

# Chain definition of the slice, traced from its netlist view. The top's stitch takes
# the lengths of the slice's chains from it.
$(SLICE_VIEWS)/prf_slice.chains: $(SLICE_VIEWS)/prf_slice.lef flow/chain_view.tcl flow/chains.tcl
	DESIGN=prf_slice GROUP=slice NETLIST=$(SLICE_VIEWS)/prf_slice.v MACRO_LEFS='$(SRAM_LEF_SLICE)' OUT=$@.part \
	  PLATFORM_DIR=$(KIT_DIR) $(PNR) -threads $(THREADS) -exit flow/chain_view.tcl > $(SLICE_VIEWS)/chains.log 2>&1 \
	  || { tail -20 $(SLICE_VIEWS)/chains.log; exit 1; }
	mv $@.part $@
	grep '^chain' $(SLICE_VIEWS)/chains.log

$(TOP_PNR)/2_place.odb $(TOP_PNR)/prf_top.chains &: $(TOP_PNR)/1_floorplan.odb $(TOP_STAGE) flow/top_place.tcl \
    flow/top_scan_stitch.tcl flow/chains.tcl $(SLICE_VIEWS)/prf_slice.chains
	$(call layout,flow/top_place.tcl,$(TOP_PNR),$(TOP_NETLIST),$(TOP_SDC),2_place)
	grep -E '^(port buffers|channel repeaters|scan chain|worst slack|tns|Design area)' $(TOP_PNR)/2_place.log

$(TOP_PNR)/3_cts.odb: $(TOP_PNR)/2_place.odb $(TOP_STAGE) flow/top_cts.tcl
	CTS_ARGS='$(TOP_CTS_ARGS)' $(call layout,flow/top_cts.tcl,$(TOP_PNR),$(TOP_NETLIST),$(TOP_SDC),3_cts)
	grep -E 'clock delay cells|clocked beside|^(worst slack|tns)' $(TOP_PNR)/3_cts.log

# Detailed routing starts only with no overflow and setup nearly met at
# global route; the script stops before it otherwise.
$(TOP_PNR)/5_route.odb: $(TOP_PNR)/3_cts.odb $(TOP_STAGE) flow/top_route.tcl
	$(call layout,flow/top_route.tcl,$(TOP_PNR),$(TOP_NETLIST),$(TOP_SDC),4_route)
	grep -E 'clock delay cells|^(worst slack|tns)' $(TOP_PNR)/4_route.log
	grep 'Number of violations' $(TOP_PNR)/4_route.log | tail -1

# Hold repair on the routed design, on extracted parasitics, in the functional mode
# and then in shift, each with the routing that it needs. A stage stops on routing
# faults that it cannot clear.
TOP_SHIFT_SDC ?= constraints/prf_top/shift.sdc

$(TOP_PNR)/5_eco_func.odb: $(TOP_PNR)/5_route.odb $(TOP_STAGE) flow/top_eco.tcl
	ECO_FROM=5_route ECO_TO=5_eco_func $(call layout,flow/top_eco.tcl,$(TOP_PNR),$(TOP_NETLIST),$(TOP_SDC),5_eco_func)
	grep -E '^(worst slack|tns|hold repair|route round)|RSZ-0032' $(TOP_PNR)/5_eco_func.log

$(TOP_PNR)/5_eco_shift.odb: $(TOP_PNR)/5_eco_func.odb $(TOP_STAGE) flow/top_eco.tcl
	ECO_FROM=5_eco_func ECO_TO=5_eco_shift \
	  $(call layout,flow/top_eco.tcl,$(TOP_PNR),$(TOP_NETLIST),$(TOP_SHIFT_SDC),5_eco_shift)
	grep -E '^(worst slack|tns|hold repair|route round)|RSZ-0032' $(TOP_PNR)/5_eco_shift.log

# The finish stage stops before it writes anything but the feed points while the
# sign-off configuration's [power] sources differ from them.
TOP_SIGNOFF_CONFIG ?= signoff/prf_top.toml

$(TOP_PNR)/6_final.odb $(TOP_FINAL)/prf_top.def $(TOP_FINAL)/prf_top.chains &: $(TOP_PNR)/5_eco_shift.odb $(TOP_STAGE) \
    flow/top_finish.tcl flow/chains.tcl $(TOP_SIGNOFF_CONFIG)
	mkdir -p $(TOP_FINAL)
	FINAL_DIR=$(TOP_FINAL) SIGNOFF_CONFIG=$(TOP_SIGNOFF_CONFIG) \
	  $(call layout,flow/top_finish.tcl,$(TOP_PNR),$(TOP_NETLIST),$(TOP_SDC),5_finish)
	grep -E '^(power sources|chain|worst slack|tns|Design area|Worstcase IR drop|Percentage drop)' $(TOP_PNR)/5_finish.log

# GDS: the DEF with the kit's cells and the slice's GDS merged in; the mask
# SRAMs and the slices' SRAMs stay empty cells
$(TOP_FINAL)/prf_top.gds: $(TOP_FINAL)/prf_top.def $(SLICE_FINAL)/prf_slice.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_FINAL)/klayout.lyt --lef-files $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEF_TOP) \
	  $(SLICE_VIEWS)/prf_slice.lef --reference-dir $(TOP_FINAL)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=prf_top -rd in_def=$< \
	  -rd in_files="$(KIT_CELL_GDS) $(SLICE_FINAL)/prf_slice.gds" -rd seal_file= -rd out_file=$(@:.gds=.part.gds) \
	  -rd tech_file=$(TOP_FINAL)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_FINAL)/gds.log 2>&1 || { tail -20 $(TOP_FINAL)/gds.log; exit 1; }
	mv $(@:.gds=.part.gds) $@
	grep -E 'ERROR|WARNING' $(TOP_FINAL)/gds.log || true

# Placed design and settings against the floorplan and scan targets
check_floorplan = $(if $(filter prf_top,$(1)),$(if $(TOP_SETTINGS),SETTINGS=$(TOP_SETTINGS)),$(if $(SLICE_SETTINGS),SETTINGS=$(SLICE_SETTINGS))) \
    LEVEL=$(1) DEF=$(2) PLATFORM_DIR=$(KIT_DIR) SLICE_VIEWS=$(SLICE_VIEWS) \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(SLICE_PNR)/2_place.odb
	$(call check_floorplan,prf_slice,$(SLICE_PNR)/2_place.def)

check-floorplan-top: $(TOP_PNR)/2_place.odb
	$(call check_floorplan,prf_top,$(TOP_PNR)/2_place.def)

# The project's own checks, beside sign-off (needs tools/tools.mk)

include tools/checks.mk

ifeq ($(filter 4 5 6 7 8,$(CHECK_THREADS)),)
$(error CHECK_THREADS must be 4 to 8, not '$(CHECK_THREADS)')
endif

BUILD ?= build
CHECKS := $(BUILD)/checks
PYTHON ?= python3 -B
RUN_CHECK := scripts/run_check.sh
SIM_TIMEOUT ?= 1800
SESSION_TIMEOUT ?= 1800
SCRIPT_TIMEOUT ?= 600

# Views
# The checks read the final views of both levels. CHECK_VIEWS=placed takes the placed
# levels instead, until those exist. The flow's outputs are never prerequisites here,
# so that a check never starts a layout run: a view that is missing fails the check.
CHECK_VIEWS ?= final
SLICE_FINAL ?= $(BUILD)/prf_slice/final
TOP_FINAL ?= $(BUILD)/prf_top/final
SLICE_PNR ?= $(BUILD)/prf_slice/pnr
TOP_PNR ?= $(BUILD)/prf_top/pnr
SLICE_VIEWS ?= $(BUILD)/prf_slice/views
PLACED := $(CHECKS)/views_$(CHECK_VIEWS)

# Settings and constraints of each level (another configuration names its own)
CHECK_SLICE_VARS ?= flow/prf_slice.vars.tcl
CHECK_TOP_VARS ?= flow/prf_top.vars.tcl
CHECK_SLICE_CONSTRAINTS ?= constraints/prf_slice
CHECK_TOP_CONSTRAINTS ?= constraints/prf_top
level_vars = $(if $(filter prf_top,$(1)),$(CHECK_TOP_VARS),$(CHECK_SLICE_VARS))
level_constraints = $(if $(filter prf_top,$(1)),$(CHECK_TOP_CONSTRAINTS),$(CHECK_SLICE_CONSTRAINTS))

ifeq ($(CHECK_VIEWS),placed)
CHECK_SLICE_NETLIST := $(PLACED)/prf_slice.v
CHECK_SLICE_SPEF := $(PLACED)/prf_slice.spef
CHECK_SLICE_LAYOUT := $(SLICE_PNR)/2_place.odb
CHECK_SLICE_LAYOUT_SPEF :=
CHECK_SLICE_REPAIRED := $(SLICE_PNR)/3_cts.def
CHECK_SLICE_HOLD_LISTS := $(SLICE_PNR)/hold_cells_cts.txt
CHECK_SLICE_REPAIR_LOGS := $(SLICE_PNR)/3_cts.log
CHECK_TOP_DB := $(TOP_PNR)/2_place.odb
CHECK_TOP_NETLIST := $(PLACED)/prf_top.v
CHECK_TOP_SPEF := $(PLACED)/prf_top.spef
CHECK_TOP_LAYOUT := $(TOP_PNR)/3_cts.odb
CHECK_TOP_LAYOUT_SPEF :=
CHECK_TOP_REPAIRED := $(TOP_PNR)/3_cts.def
CHECK_TOP_REPAIR_LOGS := $(TOP_PNR)/3_cts.log
CHAIN_TOP_VIEW ?= $(TOP_PNR)/2_place.def
CHECK_PROPAGATED := 0
else
CHECK_SLICE_NETLIST ?= $(SLICE_FINAL)/prf_slice.v
CHECK_SLICE_SPEF ?= $(SLICE_FINAL)/prf_slice.spef
CHECK_SLICE_LAYOUT ?= $(SLICE_FINAL)/prf_slice.def
CHECK_SLICE_LAYOUT_SPEF ?= $(CHECK_SLICE_SPEF)
CHECK_SLICE_REPAIRED ?= $(CHECK_SLICE_LAYOUT)
CHECK_SLICE_HOLD_LISTS ?= $(SLICE_PNR)/hold_cells_cts.txt $(SLICE_PNR)/hold_cells_route.txt
CHECK_SLICE_REPAIR_LOGS ?= $(SLICE_PNR)/3_cts.log $(SLICE_PNR)/4_route.log
CHECK_TOP_DB ?= $(TOP_PNR)/6_final.odb
CHECK_TOP_NETLIST ?= $(TOP_FINAL)/prf_top.v
CHECK_TOP_SPEF ?= $(TOP_FINAL)/prf_top.spef
CHECK_TOP_LAYOUT ?= $(TOP_FINAL)/prf_top.def
CHECK_TOP_LAYOUT_SPEF ?= $(CHECK_TOP_SPEF)
CHECK_TOP_REPAIRED ?= $(CHECK_TOP_LAYOUT)
CHECK_TOP_REPAIR_LOGS ?= $(TOP_PNR)/3_cts.log $(TOP_PNR)/4_route.log $(TOP_PNR)/5_eco_func.log $(TOP_PNR)/5_eco_shift.log
CHECK_PROPAGATED ?= 1
endif
CHECK_SLICE_LEF ?= $(SLICE_VIEWS)/prf_slice.lef
CHAIN_SLICE_VIEW ?= $(CHECK_SLICE_NETLIST)
CHAIN_TOP_VIEW ?= $(CHECK_TOP_NETLIST)

SHIFT_TOP_NETLIST := $(CHECK_TOP_NETLIST)

# Fails unless every file given exists
check_files = for file in $(1); do [ -f "$$file" ] || { echo "$$file is missing"; exit 1; }; done

# Stand-in views
# The placed levels give their netlists and parasitics estimated from the placement. Each
# is made again only when its database is newer.
newer = [ ! -f $(1) ] || [ -n "$$(find $(2) -newer $(1))" ]

.PHONY: FORCE
FORCE:

$(PLACED)/prf_slice.v: FORCE
	$(call check_files,$(SLICE_PNR)/2_place.odb)
	mkdir -p $(PLACED)
	if $(call newer,$@,$(SLICE_PNR)/2_place.odb scripts/placed_views.tcl); then \
	  PLATFORM_DIR=$(KIT_DIR) PLACED_DB=$(SLICE_PNR)/2_place.odb VARS=$(CHECK_SLICE_VARS) OUT_DIR=$(PLACED) \
	    $(call check_session,scripts/placed_views.tcl) > $(PLACED)/views_slice.log 2>&1 \
	    || { tail -20 $(PLACED)/views_slice.log; exit 1; }; \
	fi

$(PLACED)/prf_top.v: FORCE
	$(call check_files,$(CHECK_TOP_DB) $(CHECK_SLICE_LEF))
	mkdir -p $(PLACED)
	if $(call newer,$@,$(CHECK_TOP_DB) scripts/placed_views.tcl); then \
	  PLATFORM_DIR=$(KIT_DIR) SLICE_VIEWS=$(SLICE_VIEWS) PLACED_DB=$(CHECK_TOP_DB) VARS=$(CHECK_TOP_VARS) \
	    OUT_DIR=$(PLACED) $(call check_session,scripts/placed_views.tcl) > $(PLACED)/views_top.log 2>&1 \
	    || { tail -20 $(PLACED)/views_top.log; exit 1; }; \
	fi

ifeq ($(CHECK_VIEWS),placed)
STAND_INS := $(PLACED)/prf_slice.v $(PLACED)/prf_top.v
endif

# Simulation files
# The kit gives RVT models only; the LVT and SLVT cells get renamed copies.
CELL_MODEL_DIR ?= $(KIT_DIR)/verilog/stdcell
CELL_MODELS := $(foreach kind,AO INVBUF OA SIMPLE,$(CELL_MODEL_DIR)/asap7sc7p5t_$(kind)_RVT_TT_201020.v) \
    $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CELL_MODEL_DIR)/empty.v
VT_MODELS := $(CHECKS)/models/cells_L.v $(CHECKS)/models/cells_SL.v

$(CHECKS)/models/cells_%.v: $(CELL_MODELS)
	mkdir -p $(CHECKS)/models
	cat $(CELL_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

CHECK_RTL_FILES := rtl/prf_pkg.sv $(filter-out rtl/prf_pkg.sv,$(sort $(wildcard rtl/prf_*.sv)))
SRAM_MODELS := macros/fakeregfile_64x64.v macros/fakeregfile_128x64.v

# File list of a netlist run: $(call netlist_list,file,SRAM models,top netlist,more,testbench)
netlist_list = printf '%s\n' rtl/prf_pkg.sv $(CELL_MODELS) $(VT_MODELS) $(2) $(CHECK_SLICE_NETLIST) $(3) \
    $(call check_include,scripts/sim) $(4) $(5) > $(1)

.PHONY: own-checks check-cases check-x check-chains check-shift check-bist-netlist \
    check-hold-buffers check-slvt check-shift-edges check-ir-shift check-flat-timing check-faults

OWN_CHECKS := check-x check-chains check-shift check-bist-netlist check-hold-buffers check-slvt \
    check-shift-edges check-ir-shift check-flat-timing check-faults

# SRAM faults and counter loads planted from the fault bench, on the RTL and on the
# survivors of sign-off's mutant draw that it must catch (mk/tb.mk)
check-faults: tb-faults-mutants

# Every check runs, and the list at the end says which failed
own-checks:
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# X: the RTL, and the netlists when given, from X with the shortest resets, both AXI phases
X_SLICE_NETLIST ?= $(CHECK_SLICE_NETLIST)
X_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)

# The ID that the x check reads back, as hex
X_ID_VALUE ?= 50524601
check-x: $(VT_MODELS) $(if $(X_TOP_NETLIST),$(STAND_INS))
	mkdir -p $(CHECKS)/x
	printf '%s\n' $(CHECKS)/models/cells_L.v $(CHECK_RTL_FILES) $(SRAM_MODELS) \
	  $(call check_include,scripts/sim) scripts/sim/x_check_tb.sv > $(CHECKS)/x/rtl.f
	for phase in 0 1; do \
	  $(RUN_CHECK) "x check, RTL, AXI phase $$phase" $(SIM_TIMEOUT) $(CHECKS)/x/rtl_$$phase.log \
	    $(CHECKS)/x/rtl_$$phase.log '^x check: PASS' \
	    $(call check_simulate,$(CHECKS)/x/rtl.f,x_check_tb,1,+axi_phase=$$phase +id_value=$(X_ID_VALUE)); \
	done
ifneq ($(X_TOP_NETLIST),)
	$(call check_files,$(X_SLICE_NETLIST) $(X_TOP_NETLIST))
	printf '%s\n' rtl/prf_pkg.sv $(CELL_MODELS) $(VT_MODELS) $(SRAM_MODELS) $(X_SLICE_NETLIST) $(X_TOP_NETLIST) \
	  $(call check_include,scripts/sim) scripts/sim/x_check_tb.sv > $(CHECKS)/x/netlist.f
	for phase in 0 1; do \
	  $(RUN_CHECK) "x check, netlist, AXI phase $$phase" $(SIM_TIMEOUT) $(CHECKS)/x/netlist_$$phase.log \
	    $(CHECKS)/x/netlist_$$phase.log '^x check: PASS' \
	    $(call check_simulate,$(CHECKS)/x/netlist.f,x_check_tb,1,$(CHECK_NETLIST_OPTIONS) +axi_phase=$$phase +id_value=$(X_ID_VALUE)); \
	done
endif

# Chains of both levels; the slice's definition feeds the top's
CHAIN_GATES := --gate '*u_top_gate.u_icg=top' \
    $(foreach k,0 1 2 3,--gate '*g_slice[[]$(k)[]].u_gate.u_icg=slice$(k)')
CHAIN_ORDER := top,slice0,slice1,slice2,slice3
CHAIN_LIMITS := --max-length 800
CHAIN_BALANCE := --balance-percent 5
chain_slice = $(PYTHON) scripts/check_chains.py --level prf_slice --view $(1) \
    --lef $(KIT_CELL_LEFS) $(SRAM_LEF_SLICE) --port-group clk=slice --order slice \
    $(CHAIN_LIMITS) --rtl $(CHECK_RTL_FILES) --out $(2) $(3)
chain_top = $(PYTHON) scripts/check_chains.py --level prf_top --view $(1) \
    --lef $(KIT_CELL_LEFS) $(SRAM_LEF_TOP) $(CHECK_SLICE_LEF) --block prf_slice=$(2) \
    $(CHAIN_GATES) --port-group clk=ungated --order $(CHAIN_ORDER) \
    --unscanned 'u_clocks.ring_q*' --unscanned-count 5 $(CHAIN_LIMITS) $(CHAIN_BALANCE) \
    --rtl $(CHECK_RTL_FILES) --out $(3) $(4)

check-chains: $(STAND_INS)
	$(call check_files,$(CHAIN_SLICE_VIEW) $(CHAIN_TOP_VIEW) $(CHECK_SLICE_LEF))
	mkdir -p $(CHECKS)/chains
	rm -f $(CHECKS)/chains/prf_slice.chains $(CHECKS)/chains/prf_top.chains
	failed=0; \
	$(RUN_CHECK) "chain check, prf_slice" $(SCRIPT_TIMEOUT) $(CHECKS)/chains/prf_slice.log \
	  $(CHECKS)/chains/prf_slice.log '^chain check of prf_slice: PASS' \
	  $(call chain_slice,$(CHAIN_SLICE_VIEW),$(CHECKS)/chains/prf_slice.chains) || failed=1; \
	[ -f $(CHECKS)/chains/prf_slice.chains ] || exit 1; \
	$(RUN_CHECK) "chain check, prf_top" $(SCRIPT_TIMEOUT) $(CHECKS)/chains/prf_top.log \
	  $(CHECKS)/chains/prf_top.log '^chain check of prf_top: PASS' \
	  $(call chain_top,$(CHAIN_TOP_VIEW),$(CHECKS)/chains/prf_slice.chains,$(CHECKS)/chains/prf_top.chains) || failed=1; \
	grep -E '^ +[0-9]+ |^balance|^unscanned|^synchronizers|^FAIL' $(CHECKS)/chains/prf_slice.log $(CHECKS)/chains/prf_top.log; \
	exit $$failed

# Shift: chains traced from the simulated netlists, then load, capture and unload
SHIFT_DIR := $(CHECKS)/shift

# Cell table of a shift run from its netlists: $(call shift_table,folder,slice definition filter)
shift_table = rm -f $(1)/prf_slice.chains $(1)/prf_top.chains $(1)/shift_cells.svh $(1)/shift_cells.hex; \
    $(call chain_slice,$(CHECK_SLICE_NETLIST),$(1)/prf_slice.chains,--definition-only) > $(1)/trace.log && \
    $(call chain_top,$(SHIFT_TOP_NETLIST),$(1)/prf_slice.chains,$(1)/prf_top.chains,--definition-only) >> $(1)/trace.log && \
    $(2) $(PYTHON) scripts/shift_patterns.py --top $(1)/prf_top.chains --block prf_slice=$(1)/prf_slice.chains \
      --include $(1)/shift_cells.svh --table $(1)/shift_cells.hex

check-shift: $(VT_MODELS) $(STAND_INS)
	$(call check_files,$(CHECK_SLICE_NETLIST) $(SHIFT_TOP_NETLIST) $(CHECK_SLICE_LEF))
	mkdir -p $(SHIFT_DIR)
	$(call shift_table,$(SHIFT_DIR),)
	$(call netlist_list,$(SHIFT_DIR)/files.f,$(SRAM_MODELS),$(SHIFT_TOP_NETLIST),$(call check_include,$(SHIFT_DIR)),scripts/sim/shift_tb.sv)
	$(RUN_CHECK) "shift simulation" $(SIM_TIMEOUT) $(SHIFT_DIR)/shift.log $(SHIFT_DIR)/shift.log '^shift check: PASS' \
	  $(call check_simulate,$(SHIFT_DIR)/files.f,shift_tb,1,$(CHECK_NETLIST_OPTIONS) +cell_table=$(SHIFT_DIR)/shift_cells.hex)
	grep -E 'captured a known value' $(SHIFT_DIR)/shift.log

# BIST on the netlists: a clean run, then a stuck bit in each of the 34 SRAMs in turn,
# which must fail in exactly its own slice's bit or the mask bit
BIST_DIR := $(CHECKS)/bist
BIST_SLICE_SRAMS := $(foreach b,0 1,$(foreach c,0 1,$(foreach h,0 1,'g_bank[$(b)].u_bank.g_copy[$(c)].g_half[$(h)]')))
BIST_MASK_SRAMS := 'g_copy[0]' 'g_copy[1]'
STUCK_MODELS = $(addprefix $(1)/,$(notdir $(SRAM_MODELS)))
stuck_models = for model in $(SRAM_MODELS); do \
      sed -f tests/cases/bist_stuck_bit.sed $$model > $(1)/$$(basename $$model); \
      grep -q 'raddr_in == 5' $(1)/$$(basename $$model) || { echo "no stuck bit in the copy of $$model"; exit 1; }; \
    done
bist_run = $(call check_simulate,$(1),bist_tb,1,$(CHECK_NETLIST_OPTIONS) $(2))

check-bist-netlist: $(VT_MODELS) $(STAND_INS)
	$(call check_files,$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST))
	mkdir -p $(BIST_DIR)
	$(call stuck_models,$(BIST_DIR))
	$(call netlist_list,$(BIST_DIR)/clean.f,$(SRAM_MODELS),$(CHECK_TOP_NETLIST),,scripts/sim/bist_tb.sv)
	$(call netlist_list,$(BIST_DIR)/stuck.f,$(call STUCK_MODELS,$(BIST_DIR)),$(CHECK_TOP_NETLIST),,scripts/sim/bist_tb.sv)
	$(RUN_CHECK) "BIST, clean SRAMs" $(SIM_TIMEOUT) $(BIST_DIR)/clean.log $(BIST_DIR)/clean.log '^bist check: PASS' \
	  $(call bist_run,$(BIST_DIR)/clean.f,+expect_fails=00)
	rm -f $(BIST_DIR)/stuck_*.log
	run=0; \
	for slice in 0 1 2 3; do \
	  for macro in $(BIST_SLICE_SRAMS); do \
	    run=$$((run + 1)); \
	    $(RUN_CHECK) "BIST, stuck bit in u_slice$$slice $$macro" $(SIM_TIMEOUT) $(BIST_DIR)/stuck_$$run.log \
	      $(BIST_DIR)/stuck_$$run.log '^bist check: PASS' \
	      $(call bist_run,$(BIST_DIR)/stuck.f,+stuck_block=u_slice$$slice "+stuck_macro=$$macro" \
	        +expect_fails=$$(printf %02x $$((1 << slice)))) | tail -n 1; \
	  done; \
	done; \
	for macro in $(BIST_MASK_SRAMS); do \
	  run=$$((run + 1)); \
	  $(RUN_CHECK) "BIST, stuck bit in u_mask $$macro" $(SIM_TIMEOUT) $(BIST_DIR)/stuck_$$run.log \
	    $(BIST_DIR)/stuck_$$run.log '^bist check: PASS' \
	    $(call bist_run,$(BIST_DIR)/stuck.f,+stuck_block=u_mask "+stuck_macro=$$macro" +expect_fails=10) | tail -n 1; \
	done
	[ $$(grep -l '^stuck bit: ' $(BIST_DIR)/stuck_*.log | wc -l) -eq 34 ] || { echo "a stuck-bit run did not place its bit"; exit 1; }
	echo "BIST: clean run passed, each of 34 stuck bits failed in its own place"

# Hold buffers and SLVT at each level
cell_check = $(PYTHON) scripts/check_cells.py --level $(1) --view $(2) --lef $(KIT_CELL_LEFS) $(3) $(4)
SLICE_HOLD_LIMIT_PERCENT ?= 8
TOP_HOLD_LIMIT_PERCENT ?= 8
SLICE_SLVT_LIMIT_PERCENT ?= 25
TOP_SLVT_LIMIT_PERCENT ?= 25
hold_options = --check hold --limit-percent $(3) --hold-message '$(HOLD_REPAIR_MESSAGE)' \
    $(if $(1),--hold-list $(1)) --hold-log $(2)

check-hold-buffers:
	failed=0; \
	$(RUN_CHECK) "hold buffers, prf_slice" $(SCRIPT_TIMEOUT) $(CHECKS)/cells/hold_prf_slice.log \
	  $(CHECKS)/cells/hold_prf_slice.log '^hold check of prf_slice: PASS' \
	  $(call cell_check,prf_slice,$(CHECK_SLICE_REPAIRED),$(SRAM_LEF_SLICE),$(call hold_options,$(CHECK_SLICE_HOLD_LISTS),$(CHECK_SLICE_REPAIR_LOGS),$(SLICE_HOLD_LIMIT_PERCENT))) \
	  || failed=1; \
	$(RUN_CHECK) "hold buffers, prf_top" $(SCRIPT_TIMEOUT) $(CHECKS)/cells/hold_prf_top.log \
	  $(CHECKS)/cells/hold_prf_top.log '^hold check of prf_top: PASS' \
	  $(call cell_check,prf_top,$(CHECK_TOP_REPAIRED),$(SRAM_LEF_TOP) $(CHECK_SLICE_LEF),$(call hold_options,,$(CHECK_TOP_REPAIR_LOGS),$(TOP_HOLD_LIMIT_PERCENT))) \
	  || failed=1; \
	grep -h -E '^hold' $(CHECKS)/cells/hold_prf_slice.log $(CHECKS)/cells/hold_prf_top.log; \
	exit $$failed

check-slvt: $(STAND_INS)
	failed=0; \
	$(RUN_CHECK) "SLVT share, prf_slice" $(SCRIPT_TIMEOUT) $(CHECKS)/cells/slvt_prf_slice.log \
	  $(CHECKS)/cells/slvt_prf_slice.log '^slvt check of prf_slice: PASS' \
	  $(call cell_check,prf_slice,$(CHECK_SLICE_NETLIST),$(SRAM_LEF_SLICE),--check slvt --limit-percent $(SLICE_SLVT_LIMIT_PERCENT)) || failed=1; \
	$(RUN_CHECK) "SLVT share, prf_top" $(SCRIPT_TIMEOUT) $(CHECKS)/cells/slvt_prf_top.log \
	  $(CHECKS)/cells/slvt_prf_top.log '^slvt check of prf_top: PASS' \
	  $(call cell_check,prf_top,$(CHECK_TOP_NETLIST),$(SRAM_LEF_TOP) $(CHECK_SLICE_LEF),--check slvt --limit-percent $(TOP_SLVT_LIMIT_PERCENT)) || failed=1; \
	grep -h '^SLVT cells' $(CHECKS)/cells/slvt_prf_slice.log $(CHECKS)/cells/slvt_prf_top.log; \
	exit $$failed

# Shift clock edges at the stagger gates and the registers of the top with its clock tree
SHIFT_EDGES_SDC ?= $(CHECK_TOP_CONSTRAINTS)/shift.sdc
edge_session = PLATFORM_DIR=$(KIT_DIR) SLICE_VIEWS=$(SLICE_VIEWS) VARS=$(CHECK_TOP_VARS) LAYOUT=$(CHECK_TOP_LAYOUT) \
    SPEF=$(CHECK_TOP_LAYOUT_SPEF) SDC=$(2) MIN_GAP_NS=1.5 RESULT=$(1).result \
    $(3) "$(strip $(4))" $(SESSION_TIMEOUT) $(1).log $(1).result '$(strip $(5))' $(call check_session,scripts/shift_edges.tcl)

check-shift-edges:
	$(call check_files,$(CHECK_TOP_LAYOUT) $(CHECK_TOP_LAYOUT_SPEF) $(SHIFT_EDGES_SDC))
	mkdir -p $(CHECKS)/edges
	status=0; \
	$(call edge_session,$(CHECKS)/edges/shift,$(SHIFT_EDGES_SDC),$(RUN_CHECK),shift clock edges,^verdict PASS) || status=1; \
	grep -v '^verdict' $(CHECKS)/edges/shift.result 2>/dev/null; \
	exit $$status

# Supply drop in shift: the slice first, whose shift power each slice of the top then
# draws. 0.63 V is the SS corner's supply; the limits are the slice's and the top's
# shares of the 3% drop.
SUPPLY_VOLTAGE := 0.63
SHIFT_ACTIVITY ?= scripts/shift_activity.tcl
ir_session = PLATFORM_DIR=$(KIT_DIR) SLICE_VIEWS=$(SLICE_VIEWS) VARS=$(call level_vars,$(1)) LAYOUT=$(2) SPEF=$(3) \
    SDC=$(call level_constraints,$(1))/shift.sdc SUPPLY_VOLTAGE=$(SUPPLY_VOLTAGE) LIMIT_PERCENT=$(4) ACTIVITY=$(strip $(5)) \
    RESULT=$(strip $(6)).result $(7) \
    $(8) "IR drop in shift, $(1)" $(SESSION_TIMEOUT) $(strip $(6)).log $(strip $(6)).result '$(strip $(9))' \
    $(call check_session,scripts/ir_shift.tcl)

check-ir-shift:
	$(call check_files,$(CHECK_SLICE_LAYOUT) $(CHECK_SLICE_LAYOUT_SPEF) $(CHECK_TOP_LAYOUT) $(CHECK_TOP_LAYOUT_SPEF))
	mkdir -p $(CHECKS)/ir
	rm -f $(CHECKS)/ir/prf_slice.power
	failed=0; \
	$(call ir_session,prf_slice,$(CHECK_SLICE_LAYOUT),$(CHECK_SLICE_LAYOUT_SPEF),0.6,$(SHIFT_ACTIVITY),$(CHECKS)/ir/prf_slice,\
	  POWER_OUT=$(CHECKS)/ir/prf_slice.power,$(RUN_CHECK),^verdict PASS) || failed=1; \
	[ -f $(CHECKS)/ir/prf_slice.power ] || exit 1; \
	$(call ir_session,prf_top,$(CHECK_TOP_LAYOUT),$(CHECK_TOP_LAYOUT_SPEF),1.8,$(SHIFT_ACTIVITY),$(CHECKS)/ir/prf_top,\
	  SLICE_POWER=$(CHECKS)/ir/prf_slice.power,$(RUN_CHECK),^verdict PASS) || failed=1; \
	grep -hv '^verdict' $(CHECKS)/ir/prf_slice.result $(CHECKS)/ir/prf_top.result; \
	exit $$failed

# Flat timing of both levels' netlists, each slice by its own parasitics, in every mode.
# The crossings are those of the chains as joined: chain 12 runs from slice 3 to slice 2
# to the top, chain 13 from slice 1 to slice 0 to the top.
FLAT_MODES := func capture shift
FLAT_CROSSINGS := shift_clk_slice3:shift_clk_slice2 shift_clk_slice2:shift_clk_top \
    shift_clk_slice1:shift_clk_slice0 shift_clk_slice0:shift_clk_top
# FLAT_SETUP_FLOORS gives a mode a floor of setup at SS (mode:ps ...), 0 where none
FLAT_SETUP_FLOORS ?=
close_paren := )
flat_setup_floor = $$(case $(1) in $(foreach floor,$(FLAT_SETUP_FLOORS),\
    $(firstword $(subst :, ,$(floor)))$(close_paren) echo $(lastword $(subst :, ,$(floor)));;) esac)
flat_session = FLAT_SETUP_FLOOR_PS=$(call flat_setup_floor,$(1)) \
    PLATFORM_DIR=$(KIT_DIR) MODE=$(1) SDC=$(CHECK_TOP_CONSTRAINTS)/$(1).sdc RESULT=$(3)/$(1).result CROSSINGS='$(FLAT_CROSSINGS)' \
    SRAM_LEFS="$(SRAM_LEF_SLICE) $(SRAM_LEF_TOP)" SRAM_LIBS="$(SRAM_LIB_SLICE) $(SRAM_LIB_TOP)" \
    SLICE_NETLIST=$(CHECK_SLICE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF) SLICE_SPEF=$(2) \
    PROPAGATED=$(CHECK_PROPAGATED) BROADCAST_PREFIX='g_port[3].u_port.' BROADCAST_TARGET=u_slice3 GRANT_PREFIX='u_arbiter.' \
    $(4) "flat timing, $(1)" $(SESSION_TIMEOUT) $(3)/$(1).log $(3)/$(1).result \
    '$(5)' $(call check_session,scripts/flat_timing.tcl)

check-flat-timing: $(STAND_INS)
	$(call check_files,$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_SLICE_SPEF) $(CHECK_TOP_SPEF))
	mkdir -p $(CHECKS)/flat
	failed=0; \
	for mode in $(FLAT_MODES); do \
	  $(call flat_session,$$mode,$(CHECK_SLICE_SPEF),$(CHECKS)/flat,$(RUN_CHECK),^verdict PASS) || failed=1; \
	  grep -v '^verdict' $(CHECKS)/flat/$$mode.result 2>/dev/null; \
	done; \
	exit $$failed

# Bad inputs: each check must fail on its case under tests/cases, for the reason given
CASES := $(CHECKS)/cases
expect_failure = $(RUN_CHECK) --expect-fail

check-cases: $(VT_MODELS) $(STAND_INS)
	mkdir -p $(CASES)
	sed -f tests/cases/x_ready_unknown.sed rtl/prf_top_reset.sv > $(CASES)/prf_top_reset.sv
	! cmp -s rtl/prf_top_reset.sv $(CASES)/prf_top_reset.sv
	printf '%s\n' $(CHECKS)/models/cells_L.v $(subst rtl/prf_top_reset.sv,$(CASES)/prf_top_reset.sv,$(CHECK_RTL_FILES)) \
	  $(SRAM_MODELS) $(call check_include,scripts/sim) scripts/sim/x_check_tb.sv > $(CASES)/x.f
	$(expect_failure) "x check, ready register that stays unknown" $(SIM_TIMEOUT) $(CASES)/x.log $(CASES)/x.log \
	  '^x check: at .*ready x' $(call check_simulate,$(CASES)/x.f,x_check_tb,1,+axi_phase=0)
	$(expect_failure) "chain check, small top with scan faults" $(SCRIPT_TIMEOUT) $(CASES)/chains.log $(CASES)/chains.log \
	  'FAIL chain 0: runs from slice0 to slice1' \
	  $(PYTHON) scripts/check_chains.py --level prf_top --view tests/cases/chains_bad_top.v --lef $(KIT_CELL_LEFS) \
	    --block mini_slice=tests/cases/chains_bad_block.chains $(CHAIN_GATES) --port-group clk=ungated \
	    --order top,slice0,slice1 --unscanned 'u_clocks.ring_q*' --unscanned-count 1 $(CHAIN_LIMITS) $(CHAIN_BALANCE) \
	    --rtl tests/cases/chains_bad_rtl.sv --out $(CASES)/chains_bad.chains
	grep -E '^FAIL' $(CASES)/chains.log
	grep -q 'FAIL u_clocks.ring_q\[0\] must stay unscanned' $(CASES)/chains.log
	grep -q "FAIL chain 2: ends on u_pulse_sync.stage1_q, a synchronizer's first stage" $(CASES)/chains.log
	$(call check_files,$(CHECK_SLICE_NETLIST) $(SHIFT_TOP_NETLIST))
	$(call shift_table,$(CASES),awk -f tests/cases/shift_swapped_cells.awk $(CASES)/prf_slice.chains > $(CASES)/swapped && \
	  mv $(CASES)/swapped $(CASES)/prf_slice.chains &&) > /dev/null
	$(call netlist_list,$(CASES)/shift.f,$(SRAM_MODELS),$(SHIFT_TOP_NETLIST),$(call check_include,$(CASES)),scripts/sim/shift_tb.sv)
	$(expect_failure) "shift simulation, chain definition with two cells swapped" $(SIM_TIMEOUT) $(CASES)/shift.log \
	  $(CASES)/shift.log 'shift check: FAIL' \
	  $(call check_simulate,$(CASES)/shift.f,shift_tb,1,$(CHECK_NETLIST_OPTIONS) +cell_table=$(CASES)/shift_cells.hex)
	grep -m 3 'load: chain' $(CASES)/shift.log
	$(call stuck_models,$(CASES))
	$(call netlist_list,$(CASES)/bist.f,$(call STUCK_MODELS,$(CASES)),$(CHECK_TOP_NETLIST),,scripts/sim/bist_tb.sv)
	$(expect_failure) "BIST, stuck bit in a run that expects none" $(SIM_TIMEOUT) $(CASES)/bist.log $(CASES)/bist.log \
	  'bist check: FAIL, fail bits 00100' \
	  $(call bist_run,$(CASES)/bist.f,+stuck_block=u_slice2 '+stuck_macro=g_bank[1].u_bank.g_copy[0].g_half[1]' +expect_fails=00)
	printf '%s\n' '$(call hold_repair_line,2)' > $(CASES)/hold_repair.log
	$(expect_failure) "hold buffer check, two large hold buffers" $(SCRIPT_TIMEOUT) $(CASES)/hold.log $(CASES)/hold.log \
	  'FAIL hold buffers take' $(call cell_check,prf_top,tests/cases/cells_bad.def,,$(call hold_options,,$(CASES)/hold_repair.log,$(TOP_HOLD_LIMIT_PERCENT)))
	$(expect_failure) "SLVT check, two SLVT cells of six" $(SCRIPT_TIMEOUT) $(CASES)/slvt.log $(CASES)/slvt.log \
	  'FAIL SLVT cells are' $(call cell_check,prf_top,tests/cases/cells_bad.def,,--check slvt --limit-percent 25)
	$(call check_files,$(CHECK_TOP_LAYOUT) $(CHECK_SLICE_LAYOUT))
	$(call edge_session,$(CASES)/edges,tests/cases/shift_edges_close.sdc,$(expect_failure),\
	  shift edge check on slice 0 pulsing 1 ns after the top,FAIL .*shift_clk_top to shift_clk_slice0)
	$(call ir_session,prf_slice,$(CHECK_SLICE_LAYOUT),$(CHECK_SLICE_LAYOUT_SPEF),0.6,tests/cases/ir_shift_storm.tcl,\
	  $(CASES)/ir,,$(expect_failure),FAIL V(DD|SS) drop)
	$(call check_files,$(CHECK_SLICE_SPEF))
	awk -f tests/cases/spef_drop_nets.awk $(CHECK_SLICE_SPEF) > $(CASES)/prf_slice_dropped.spef
	$(call flat_session,func,$(CASES)/prf_slice_dropped.spef,$(CASES)/flat,$(expect_failure),FAIL [0-9]+ nets without parasitics)
	rm -f $(CASES)/mutants.log
	! $(MAKE) --no-print-directory tb-faults-mutants TB_BUILD=$(CASES)/tb \
	  TB_MUTANT_PATCHES=tests/cases/mutant_slice_bist_done_reset.patch > $(CASES)/mutants.log 2>&1
	grep 'fault bench mutants not caught: mutant_slice_bist_done_reset' $(CASES)/mutants.log
	grep -q '^BENCH PASS' $(CASES)/tb/mutants/mutant_slice_bist_done_reset/run.log
	echo "check cases: every check failed on its bad input"

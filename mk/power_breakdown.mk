# Power breakdown of a final layout by group and by unit (needs tools/tools.mk and mk/checks.mk)

include tools/power.mk

PYTHON ?= python3 -B
POWER_DIR ?= $(BUILD)/power
POWER_SCRIPT := scripts/power_breakdown.py
POWER_PERIOD_NS ?= 1.000
POWER_PLUSARGS ?= +test=workload +seed=1 +period_ns=$(POWER_PERIOD_NS)
POWER_SEED ?= 1
POWER_MIN_ANNOTATED ?= 95
POWER_CASE_TIMEOUT ?= 900

# Release 2.1's grade slice, simulated in place of slice 0 in the top's RTL
POWER_SLICE_NAME ?= prf_slice_1ghz
POWER_SLICE_NETLIST ?= $(BUILD)/1ghz/prf_slice/final/prf_slice.v
POWER_SLICE_SPEF ?= $(BUILD)/1ghz/prf_slice/final/prf_slice.spef
POWER_SLICE_SDC ?= constraints/prf_slice_1ghz/func.sdc
POWER_SLICE_HOLD_LISTS ?= $(BUILD)/1ghz/prf_slice/pnr/hold_cells_cts.txt $(BUILD)/1ghz/prf_slice/pnr/hold_cells_route.txt
POWER_SLICE_HOLD_LOGS ?= $(BUILD)/1ghz/prf_slice/pnr/3_cts.log $(BUILD)/1ghz/prf_slice/pnr/4_route.log
POWER_SLICE_SOURCES ?= $(BUILD)/1ghz/src
POWER_SLICE_RTL ?= $(POWER_SLICE_SOURCES)/rtl/prf_pkg.sv $(filter-out %/prf_pkg.sv %/prf_slice.sv %/prf_slice_bank.sv \
    %/prf_slice_bist.sv %/prf_slice_north_regs.sv %/prf_slice_read_regs.sv %/prf_slice_wb_stages.sv \
    %/prf_slice_xbar.sv %/prf_sram_64x64.sv,$(wildcard $(POWER_SLICE_SOURCES)/rtl/*.sv))
POWER_SLICE_BENCH ?= $(addprefix $(POWER_SLICE_SOURCES)/tb/,prf_tb_pkg.sv prf_ref_model.sv prf_axi_master.sv prf_tb.sv)
POWER_SLICE_SCOPE ?= prf_tb.dut.u_slice0
POWER_SLICE_ACTIVITY_SCOPE ?= $(POWER_SLICE_SCOPE)
POWER_SLICE_OUT ?= $(POWER_DIR)/$(POWER_SLICE_NAME)
POWER_SLICE_ACTIVITY ?= $(POWER_SLICE_OUT)/activity.saif
POWER_SLICE_MACRO_LEFS ?= $(SRAM_LEF_SLICE)
POWER_SLICE_MACRO_LIBS ?= $(KIT_VIEWS)/fakeregfile_64x64.lib
POWER_SLICE_LIMITS ?= signoff/prf_slice_1ghz.limits.toml
POWER_SLICE_SIGNOFF ?= $(BUILD)/signoff/prf_slice_1ghz/report.json
POWER_SLICE_UNITS ?= \
    --unit 'u_wb_stages (write-back stages)=^u_wb_stages\.' \
    --unit 'u_read_regs (read data registers)=^u_read_regs\.' \
    --unit 'g_operand*/u_xbar (crossbar, operand registers)=^g_operand\[[0-9]+\]\.u_xbar\.' \
    --unit 'u_north (north registers)=^u_north\.' \
    --unit 'u_bist (BIST)=^u_bist\.' \
    --unit 'g_bank* (bank glue)=^g_bank\[[0-9]+\]\.' \
    --unit 'spare cells=^spare_'

# Release 2.3's top (the grade's second base), simulated with the slices as RTL
POWER_TOP_NAME ?= prf_top_1ghz_base2
POWER_TOP_NETLIST ?= $(BUILD)/base2/prf_top/final/prf_top.v
POWER_TOP_SPEF ?= $(BUILD)/base2/prf_top/final/prf_top.spef
POWER_TOP_SDC ?= constraints/prf_top_1ghz/func.sdc
POWER_TOP_HOLD_LISTS ?= $(wildcard $(BUILD)/base2/prf_top/pnr/hold_cells_*.txt)
POWER_TOP_HOLD_LOGS ?= $(addprefix $(BUILD)/base2/prf_top/pnr/,3_cts.log 4_route.log 5_eco_func.log 5_eco_shift.log)
POWER_TOP_SOURCES ?= $(BUILD)/eco2/src
POWER_TOP_RTL ?= $(POWER_TOP_SOURCES)/rtl/prf_pkg.sv \
    $(filter-out %/prf_pkg.sv %/prf_top.sv %/prf_top_%.sv,$(wildcard $(POWER_TOP_SOURCES)/rtl/*.sv))
POWER_TOP_BENCH ?= $(addprefix $(POWER_TOP_SOURCES)/tb/,prf_tb_pkg.sv prf_ref_model.sv prf_axi_master.sv prf_tb.sv)
POWER_TOP_SCOPE ?= prf_tb.dut
POWER_TOP_ACTIVITY_SCOPE ?= $(POWER_TOP_SCOPE)
POWER_TOP_OUT ?= $(POWER_DIR)/$(POWER_TOP_NAME)
POWER_TOP_ACTIVITY ?= $(POWER_TOP_OUT)/activity.saif
POWER_TOP_SLICE_VIEWS ?= $(BUILD)/1ghz/prf_slice/views
POWER_TOP_MACRO_LEFS ?= $(SRAM_LEF_TOP) $(POWER_TOP_SLICE_VIEWS)/prf_slice.lef
POWER_TOP_MACRO_LIBS ?= $(KIT_VIEWS)/fakeregfile_128x64.lib $(POWER_TOP_SLICE_VIEWS)/prf_slice_typical.lib
POWER_TOP_LIMITS ?= signoff/prf_top_1ghz.limits.toml
POWER_TOP_SIGNOFF ?= $(BUILD)/signoff/prf_top_1ghz_base2/report.json
POWER_TOP_SLICE_BREAKDOWN ?= $(POWER_SLICE_OUT)/breakdown.json
POWER_TOP_UNITS ?= \
    --unit 'u_mask stage_* (mask bypass stages)=^u_mask\.stage_' \
    --unit 'u_mask (mask unit)=^u_mask\.' \
    --unit 'g_port* (slice ports)=^g_port\[[0-9]+\]\.' \
    --unit 'u_arbiter (arbiter)=^u_arbiter\.' \
    --unit 'u_writeback (write-back)=^u_writeback\.' \
    --unit 'u_axi (AXI)=^u_axi\.' \
    --unit 'u_status (status)=^u_status\.' \
    --unit 'u_bist (BIST)=^u_bist\.' \
    --unit 'u_reset (reset)=^u_reset\.' \
    --unit 'u_clocks (clock gates, ring counter)=^u_clocks\.' \
    --unit 'spare cells=^spare_' \
    --block-input-unit 'slice inputs'

.PHONY: power-breakdown-slice power-breakdown-top power-breakdown-case

power-breakdown-slice: power_name = $(POWER_SLICE_NAME)
power-breakdown-slice: power_level = prf_slice
power-breakdown-slice: power_netlist = $(POWER_SLICE_NETLIST)
power-breakdown-slice: power_spef = $(POWER_SLICE_SPEF)
power-breakdown-slice: power_sdc = $(POWER_SLICE_SDC)
power-breakdown-slice: power_hold_files = $(POWER_SLICE_HOLD_LISTS) $(POWER_SLICE_HOLD_LOGS)
power-breakdown-slice: power_hold = $(addprefix --hold-list ,$(POWER_SLICE_HOLD_LISTS)) $(addprefix --hold-log ,$(POWER_SLICE_HOLD_LOGS))
power-breakdown-slice: power_sim_files = $(POWER_SLICE_RTL) $(CELL_MODELS) $(VT_MODELS) $(SRAM_MODELS) $(POWER_SLICE_NETLIST) $(POWER_SLICE_BENCH)
power-breakdown-slice: power_scope = $(POWER_SLICE_SCOPE)
power-breakdown-slice: power_activity_scope = $(POWER_SLICE_ACTIVITY_SCOPE)
power-breakdown-slice: power_out = $(POWER_SLICE_OUT)
power-breakdown-slice: power_activity = $(POWER_SLICE_ACTIVITY)
power-breakdown-slice: power_macro_lefs = $(POWER_SLICE_MACRO_LEFS)
power-breakdown-slice: power_macro_libs = $(POWER_SLICE_MACRO_LIBS)
power-breakdown-slice: power_limits = $(POWER_SLICE_LIMITS)
power-breakdown-slice: power_signoff = $(POWER_SLICE_SIGNOFF)
power-breakdown-slice: power_options = $(POWER_SLICE_UNITS)

power-breakdown-top: power_name = $(POWER_TOP_NAME)
power-breakdown-top: power_level = prf_top
power-breakdown-top: power_netlist = $(POWER_TOP_NETLIST)
power-breakdown-top: power_spef = $(POWER_TOP_SPEF)
power-breakdown-top: power_sdc = $(POWER_TOP_SDC)
power-breakdown-top: power_hold_files = $(POWER_TOP_HOLD_LISTS) $(POWER_TOP_HOLD_LOGS)
power-breakdown-top: power_hold = $(addprefix --hold-list ,$(POWER_TOP_HOLD_LISTS)) $(addprefix --hold-log ,$(POWER_TOP_HOLD_LOGS))
power-breakdown-top: power_sim_files = $(POWER_TOP_RTL) $(CELL_MODELS) $(VT_MODELS) $(SRAM_MODELS) $(POWER_TOP_NETLIST) $(POWER_TOP_BENCH)
power-breakdown-top: power_scope = $(POWER_TOP_SCOPE)
power-breakdown-top: power_activity_scope = $(POWER_TOP_ACTIVITY_SCOPE)
power-breakdown-top: power_out = $(POWER_TOP_OUT)
power-breakdown-top: power_activity = $(POWER_TOP_ACTIVITY)
power-breakdown-top: power_macro_lefs = $(POWER_TOP_MACRO_LEFS)
power-breakdown-top: power_macro_libs = $(POWER_TOP_MACRO_LIBS)
power-breakdown-top: power_limits = $(POWER_TOP_LIMITS)
power-breakdown-top: power_signoff = $(POWER_TOP_SIGNOFF)
power-breakdown-top: power_options = $(POWER_TOP_UNITS) --block-breakdown $(POWER_TOP_SLICE_BREAKDOWN)

# The top counts each slice at the slice's own breakdown, so that runs first
power-breakdown-top: power-breakdown-slice

# The workload is run twice: once whole, for the bench's verdict and its workload window,
# and once with the activity counted over that window alone. The second run ends at its
# time limit, so the activity step judges it by its status file, not its exit status.
power-breakdown-slice power-breakdown-top: $(VT_MODELS)
	$(call check_files,$(power_sim_files) $(power_spef) $(power_sdc) $(power_macro_lefs) $(power_macro_libs) \
	  $(power_limits) $(power_signoff) $(power_hold_files))
	mkdir -p $(power_out)/session
	rm -f $(addprefix $(power_out)/,full.saif full.status activity.saif activity.status activity.tsv verdict.txt \
	  breakdown.txt breakdown.json) $(power_out)/session/*
	printf '%s\n' $(power_sim_files) > $(power_out)/files.f
	$(call power_simulate,$(power_out)/files.f,prf_tb,$(POWER_SEED),$(POWER_PLUSARGS),$(power_out)/full.saif,\
	  $(power_activity_scope),$(power_out)/full.status,) > $(power_out)/full.log 2>&1 \
	  || { tail -20 $(power_out)/full.log; echo "FAIL workload simulation of $(power_netlist)"; exit 1; }
	window="$$($(PYTHON) $(POWER_SCRIPT) --verdict $(power_out)/verdict.txt window \
	  --log $(power_out)/full.log --saif $(power_out)/full.saif)"; \
	$(call power_simulate,$(power_out)/files.f,prf_tb,$(POWER_SEED),$(POWER_PLUSARGS),$(power_out)/activity.saif,\
	  $(power_activity_scope),$(power_out)/activity.status,$(call power_window,$${window% *},$${window#* })) \
	  > $(power_out)/activity.log 2>&1 || true
	$(PYTHON) $(POWER_SCRIPT) --verdict $(power_out)/verdict.txt activity --saif $(power_activity) \
	  --scope $(power_scope) --log $(power_out)/full.log --status $(power_out)/activity.status \
	  --time-limit-status '$(POWER_TIME_LIMIT_STATUS)' --period-ns $(POWER_PERIOD_NS) --out $(power_out)/activity.tsv
	PLATFORM_DIR=$(KIT_DIR) TOP=$(power_level) NETLIST=$(power_netlist) SPEF=$(power_spef) SDC=$(power_sdc) \
	  MACRO_LEFS="$(power_macro_lefs)" MACRO_LIBS="$(power_macro_libs)" ACTIVITY=$(power_out)/activity.tsv \
	  OUT_DIR=$(power_out)/session $(call power_session,scripts/power_breakdown.tcl) > $(power_out)/session.log 2>&1 \
	  || { tail -20 $(power_out)/session.log; echo "FAIL power session on $(power_netlist)"; exit 1; }
	$(PYTHON) $(POWER_SCRIPT) --verdict $(power_out)/verdict.txt report --name $(power_name) \
	  --session $(power_out)/session --activity $(power_out)/activity.tsv --saif $(power_activity) \
	  --netlist $(power_netlist) --spef $(power_spef) --liberty $(firstword $(LIBS_TT)) --limits $(power_limits) \
	  --signoff $(power_signoff) $(power_hold) --hold-message '$(HOLD_REPAIR_MESSAGE)' \
	  --min-annotated $(POWER_MIN_ANNOTATED) $(power_options) --out-dir $(power_out)

# Bad inputs: the slice's breakdown fed activity of the top's RTL in place of slice 0's, a
# copy of its activity file cut in half, and a copy without every other net; each must
# fail for its own reason
POWER_CASES := $(POWER_DIR)/cases
power-breakdown-case: power-breakdown-slice
	mkdir -p $(POWER_CASES)
	$(RUN_CHECK) --expect-fail "power breakdown, activity of another scope" $(POWER_CASE_TIMEOUT) \
	  $(POWER_CASES)/scope.log $(POWER_CASES)/scope/verdict.txt \
	  '^FAIL activity scope prf_tb\.dut in .* does not match the netlist' \
	  $(MAKE) --no-print-directory power-breakdown-slice POWER_SLICE_OUT=$(POWER_CASES)/scope \
	    POWER_SLICE_ACTIVITY_SCOPE=prf_tb.dut
	mkdir -p $(POWER_CASES)/truncated
	head -c $$(( $$(stat -c %s $(POWER_SLICE_OUT)/activity.saif) / 2 )) $(POWER_SLICE_OUT)/activity.saif \
	  > $(POWER_CASES)/truncated.saif
	$(RUN_CHECK) --expect-fail "power breakdown, activity file cut in half" $(POWER_CASE_TIMEOUT) \
	  $(POWER_CASES)/truncated.log $(POWER_CASES)/truncated/verdict.txt \
	  '^FAIL activity file .* ends inside [0-9]+ open groups' \
	  $(MAKE) --no-print-directory power-breakdown-slice POWER_SLICE_OUT=$(POWER_CASES)/truncated \
	    POWER_SLICE_ACTIVITY=$(POWER_CASES)/truncated.saif
	mkdir -p $(POWER_CASES)/sparse
	awk '!(/^\([^A-Z]/ && NR % 2)' $(POWER_SLICE_OUT)/activity.saif > $(POWER_CASES)/sparse.saif
	$(RUN_CHECK) --expect-fail "power breakdown, activity file without every other net" $(POWER_CASE_TIMEOUT) \
	  $(POWER_CASES)/sparse.log $(POWER_CASES)/sparse/verdict.txt '^FAIL activity annotates .* under 95%' \
	  $(MAKE) --no-print-directory power-breakdown-slice POWER_SLICE_OUT=$(POWER_CASES)/sparse \
	    POWER_SLICE_ACTIVITY=$(POWER_CASES)/sparse.saif
	echo "power breakdown cases: each bad activity file failed for its own reason"

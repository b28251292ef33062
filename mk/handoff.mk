# Hand-off views of the top for the chip, read back once, and the clock insertion delays
# (needs tools/tools.mk and mk/pnr.mk)

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 4
HANDOFF_RUN := scripts/run_check.sh
HANDOFF_TIMEOUT ?= 900
TOP_DB := $(TOP_PNR)/6_final.odb
HANDOFF_TOP_FINAL ?= $(TOP_FINAL)
SLICE_DB := $(SLICE_PNR)/5_final.odb
LIBERTY_CORNERS := slow typical fast
SPEF_CORNERS := slow fast
HANDOFF_MODES := func capture shift
CORNER_TAG_slow := SS
CORNER_TAG_typical := TT
CORNER_TAG_fast := FF
HANDOFF_SRAM_LEFS := $(SRAM_LEF_SLICE) $(SRAM_LEF_TOP)
HANDOFF_SRAM_LIBS := $(SRAM_LIB_SLICE) $(SRAM_LIB_TOP)

# Another configuration (the speed grade's) names its own constraints folder, functional
# constraints, core clock period and top settings; the release's are the defaults
HANDOFF_CONSTRAINTS ?= constraints/prf_top
HANDOFF_PERIOD_PS ?= 1176
HANDOFF_SDC ?= $(TOP_SDC)
handoff_settings = $(if $(TOP_SETTINGS),SETTINGS=$(TOP_SETTINGS))

# One router session: $(call handoff_session,script,log,variables)
handoff_session = $(handoff_settings) PLATFORM_DIR=$(KIT_DIR) RESULTS_DIR=$(HANDOFF_WORK) SLICE_VIEWS=$(SLICE_VIEWS) $(3) \
    $(PNR) -threads $(HANDOFF_THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

HANDOFF_VIEWS := $(HANDOFF)/prf_top.gds $(HANDOFF)/prf_top.lef \
    $(foreach corner,$(LIBERTY_CORNERS),$(HANDOFF)/prf_top_$(corner).lib) \
    $(HANDOFF)/prf_top.v $(HANDOFF)/prf_slice.v \
    $(foreach level,prf_top prf_slice,$(foreach corner,$(SPEF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef)) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/prf_top_$(mode).sdc) \
    $(HANDOFF)/prf_top.chains $(HANDOFF)/prf_slice.chains

.PHONY: handoff handoff-views handoff-check handoff-compare handoff-cases clock-insertion

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views: $(HANDOFF)/views.sha256

$(HANDOFF)/views.sha256: $(HANDOFF_VIEWS)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)) > views.sha256
	cat $@

# GDS: the flow's merge already holds the slice's own GDS in each of its places, and
# the SRAMs as the kit's empty cells
$(HANDOFF)/prf_top.gds: $(HANDOFF_TOP_FINAL)/prf_top.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/prf_top.lef: $(TOP_DB) $(TOP_FLOW) flow/handoff_lef.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_session,flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log,DB=$(TOP_DB) OUT=$@)
	grep -E '^(abstract|obstructions)' $(HANDOFF_WORK)/lef.log

# Timing models in the functional mode, one corner a session, on the hand-off's own
# parasitics. The kit's rules hold one model, so the slow corner's extraction serves
# every corner; the hand-off constraints and the reference registers read it too.
HANDOFF_TIMING_SPEF := $(HANDOFF)/prf_top_slow.spef
$(HANDOFF)/prf_top_%.lib: $(TOP_DB) $(HANDOFF_TIMING_SPEF) $(TOP_STAGE) flow/handoff_timing.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_session,flow/handoff_timing.tcl,$(HANDOFF_WORK)/lib_$*.log,\
	  DB=$(TOP_DB) SPEF=$(HANDOFF_TIMING_SPEF) SDC=$(HANDOFF_SDC) CORNER=$* OUT=$@)

$(HANDOFF)/prf_top.v: $(TOP_DB) flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_session,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist_top.log,DB=$(TOP_DB) OUT=$@)

$(HANDOFF)/prf_slice.v: $(SLICE_DB) flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_session,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist_slice.log,DB=$(SLICE_DB) OUT=$@)

# Parasitics of each corner, extracted by OpenROAD from each level's final DEF (the
# router's own extraction reads more capacitance than sign-off's: flow/handoff_parasitics.tcl)
# $(call extraction,DEF,macro LEFs,corner,log,out)
extraction = PLATFORM_DIR=$(KIT_DIR) MACRO_LEFS="$(strip $(2))" DEF=$(strip $(1)) CORNER=$(strip $(3)) MODEL_INDEX=0 \
    OUT=$(strip $(5)) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_parasitics.tcl \
    > $(strip $(4)) 2>&1 || { tail -20 $(strip $(4)); exit 1; }

$(HANDOFF)/prf_top_%.spef: $(HANDOFF_TOP_FINAL)/prf_top.def $(SLICE_VIEWS)/prf_slice.lef flow/handoff_parasitics.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call extraction,$<,$(SRAM_LEF_SLICE) $(SRAM_LEF_TOP) $(SLICE_VIEWS)/prf_slice.lef,$*,$(HANDOFF_WORK)/spef_top_$*.log,$@)

$(HANDOFF)/prf_slice_%.spef: $(SLICE_FINAL)/prf_slice.def flow/handoff_parasitics.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call extraction,$<,$(SRAM_LEF_SLICE),$*,$(HANDOFF_WORK)/spef_slice_$*.log,$@)

$(HANDOFF)/prf_top_%.sdc: $(TOP_DB) $(HANDOFF_TIMING_SPEF) $(TOP_STAGE) flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_session,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log,\
	  DB=$(TOP_DB) SPEF=$(HANDOFF_TIMING_SPEF) SDC=$(HANDOFF_CONSTRAINTS)/$*.sdc OUT=$@)

$(HANDOFF)/prf_top.chains: $(HANDOFF_TOP_FINAL)/prf_top.chains
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/prf_slice.chains: $(SLICE_VIEWS)/prf_slice.chains
	mkdir -p $(HANDOFF)
	cp $< $@

# Read-back
# Each view is read once by the tool that uses it. The Liberty models are timed in a
# socket at the ports below, counted from the reference registers that the
# constraints choose on the layout.
COMPARED_PORTS ?= req_valid[0] req_tag[20] mask_req_tag[5] mask_wb_valid mask_wb_data[11] \
    wb_data0[5] wb_data1[300] rst_n clk_axi_en axi_bready:hold axi_rready:hold axi_awaddr[3]:hold \
    axi_wdata[1]:hold opnd_data0[5] opnd_data5[400] mask_opnd_data1[7] replay[2] ready \
    mask_replay[1] scan_out[3] axi_rdata[0] axi_rdata[17]
COMPARED_PORT_NAMES = $(foreach spec,$(COMPARED_PORTS),$(firstword $(subst :, ,$(spec))))

# Ports without arcs: scan_en and test_mode are held by the functional mode's case
# analysis, and no register field reads axi_wdata[31:2] (the top's sign-off allows them).
UNTIMED_PORTS := scan_en|test_mode|axi_wdata\[([2-9]|[12][0-9]|3[01])\]

SIGNAL_LAYERS := M1 M2 M3 M4 M5 M6 M7

check_lef = PLATFORM_DIR=$(KIT_DIR) MACRO_LEFS="$(SRAM_LEF_TOP) $(SLICE_VIEWS)/prf_slice.lef" LEF=$(strip $(1)) \
    DEF=$(HANDOFF_TOP_FINAL)/prf_top.def BUMP_LAYER=M9 SIGNAL_LAYERS="$(SIGNAL_LAYERS)" RESULT=$(strip $(2)).result \
    $(strip $(3)) "$(strip $(4))" $(HANDOFF_TIMEOUT) $(strip $(2)).log $(strip $(2)).result '$(strip $(5))' \
    $(PNR) -threads $(HANDOFF_THREADS) -exit scripts/handoff_check_lef.tcl

check_gds = $(strip $(3)) "$(strip $(4))" $(HANDOFF_TIMEOUT) $(strip $(2)).log $(strip $(2)).result '$(strip $(5))' \
    klayout -b -r scripts/handoff_check_gds.py -rd gds=$(strip $(1)) -rd block_gds=$(SLICE_FINAL)/prf_slice.gds \
    -rd top=prf_top -rd block=prf_slice -rd blocks=4 -rd size="$$(sed -n 's/^  SIZE \(.*\) BY \(.*\) ;/\1 \2/p' $(HANDOFF)/prf_top.lef)" \
    -rd empty="$(SRAM_TOP) $(SRAM_SLICE)" -rd result=$(strip $(2)).result

# $(call check_timing,corner,constraints,result stem,runner,name,pattern,slice SPEF)
check_timing = PLATFORM_DIR=$(KIT_DIR) CORNER=$(strip $(1)) SRAM_LEFS="$(HANDOFF_SRAM_LEFS)" SRAM_LIBS="$(HANDOFF_SRAM_LIBS)" \
    SLICE_NETLIST=$(HANDOFF)/prf_slice.v TOP_NETLIST=$(HANDOFF)/prf_top.v TOP_SPEF=$(HANDOFF)/prf_top_$(strip $(1)).spef \
    SLICE_SPEF=$(strip $(7)) CONSTRAINTS=$(strip $(2)) RESULT=$(strip $(3)).result \
    $(strip $(4)) "$(strip $(5))" $(HANDOFF_TIMEOUT) $(strip $(3)).log $(strip $(3)).result '$(strip $(6))' \
    $(PNR) -threads $(HANDOFF_THREADS) -exit scripts/handoff_check_timing.tcl

# $(call reference,corner,sign-off facts or empty,result stem,runner,name,pattern)
reference = $(handoff_settings) PLATFORM_DIR=$(KIT_DIR) RESULTS_DIR=$(HANDOFF_WORK) SLICE_VIEWS=$(SLICE_VIEWS) DB=$(TOP_DB) \
    SPEF=$(HANDOFF_TIMING_SPEF) SDC=$(HANDOFF_SDC) CORNER=$(strip $(1)) SIGNOFF_FACTS=$(strip $(2)) CLOCKS="core_clk axi_clk" \
    MAX_GAP_PS=5 RESULT=$(strip $(3)).result \
    $(strip $(4)) "$(strip $(5))" $(HANDOFF_TIMEOUT) $(strip $(3)).log $(strip $(3)).result '$(strip $(6))' \
    $(PNR) -threads $(HANDOFF_THREADS) -exit scripts/handoff_reference.tcl

# $(call liberty,corner,references,result stem,direction)
liberty = PLATFORM_DIR=$(KIT_DIR) CORNER=$(strip $(1)) PORTS='$(COMPARED_PORT_NAMES)' DIRECTION=$(strip $(4)) REFERENCES=$(strip $(2)) \
    CONSTRAINTS=$(HANDOFF)/prf_top_func.sdc LIB=$(HANDOFF)/prf_top_$(strip $(1)).lib SOCKET=$(HANDOFF_WORK)/prf_top_socket.v \
    PERIOD=$(HANDOFF_PERIOD_PS) RESULT=$(strip $(3)).result \
    $(HANDOFF_RUN) "Liberty at $(strip $(1)) in the socket, $(strip $(4)) ports" $(HANDOFF_TIMEOUT) $(strip $(3)).log $(strip $(3)).result '^verdict PASS' \
    $(PNR) -threads $(HANDOFF_THREADS) -exit scripts/handoff_liberty.tcl

liberty_results = $(foreach corner,$(LIBERTY_CORNERS),--corner \
    $(corner)=$(CORNER_TAG_$(corner))=$(HANDOFF)/prf_top_$(corner).lib=$(strip $(1))_$(corner)_input.result,$(strip $(1))_$(corner)_output.result)

# Built chain definitions against the committed ones (an ECO commits its own)
HANDOFF_COMMITTED ?= handoff
check_chains = for level in prf_top prf_slice; do \
      if cmp -s $(HANDOFF)/$$level.chains $(1)/$$level.chains; then echo "$$level.chains: the same as $(1)"; \
      else echo "FAIL $$level.chains differs from $(1)"; status=1; fi; \
    done

handoff-check: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/handoff_socket.py --netlist $(HANDOFF)/prf_top.v --module prf_top --socket prf_top_socket \
	  --out $(HANDOFF_WORK)/prf_top_socket.v
	status=0; \
	$(call check_lef,$(HANDOFF)/prf_top.lef,$(HANDOFF_WORK)/check_lef,$(HANDOFF_RUN),LEF against the DEF,^verdict PASS) \
	  || status=1; \
	$(call check_gds,$(HANDOFF)/prf_top.gds,$(HANDOFF_WORK)/check_gds,$(HANDOFF_RUN),GDS,^verdict PASS) || status=1; \
	for corner in $(SPEF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    $(call check_timing,$$corner,$(HANDOFF)/prf_top_$$mode.sdc,$(HANDOFF_WORK)/check_timing_$${mode}_$$corner,\
	      $(HANDOFF_RUN),netlists and parasitics at $$corner with the $$mode constraints,^verdict PASS,\
	      $(HANDOFF)/prf_slice_$$corner.spef) || status=1; \
	  done; \
	done; \
	for corner in $(LIBERTY_CORNERS); do \
	  $(call reference,$$corner,,$(HANDOFF_WORK)/reference_$$corner,$(HANDOFF_RUN),reference registers at $$corner,\
	    ^verdict PASS) || status=1; \
	  for direction in input output; do \
	    $(call liberty,$$corner,$(HANDOFF_WORK)/reference_$$corner.result,$(HANDOFF_WORK)/liberty_$${corner}_$$direction,\
	      $$direction) || status=1; \
	  done; \
	done; \
	python3 scripts/handoff_compare.py --ports $(COMPARED_PORTS) --untimed '$(UNTIMED_PORTS)' \
	  $(call liberty_results,$(HANDOFF_WORK)/liberty) --out $(HANDOFF_WORK)/arcs.result > /dev/null || status=1; \
	grep -E '^build|^FAIL|^verdict' $(HANDOFF_WORK)/arcs.result; \
	$(call check_chains,$(HANDOFF_COMMITTED)); \
	grep -hE '^(abstract|pins|obstructions|prf_|build|constraints|netlists|unannotated|setup|hold)' \
	  $(HANDOFF_WORK)/check_*.result; \
	exit $$status

# The Liberty models against the top's sign-off: its reference registers at each
# corner, and its slack at the same ports
SIGNOFF_REPORT ?= $(BUILD)/signoff/prf_top/report.json
SIGNOFF_TIMING = $(dir $(SIGNOFF_REPORT))timing/func
LIBERTY_TOLERANCE_PS := 5

handoff-compare: $(HANDOFF_VIEWS)
	[ -f $(SIGNOFF_REPORT) ] || { echo "no sign-off report $(SIGNOFF_REPORT)"; exit 1; }
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/handoff_socket.py --netlist $(HANDOFF)/prf_top.v --module prf_top --socket prf_top_socket \
	  --out $(HANDOFF_WORK)/prf_top_socket.v
	status=0; \
	for corner in $(LIBERTY_CORNERS); do \
	  case $$corner in slow) tag=SS;; typical) tag=TT;; fast) tag=FF;; esac; \
	  $(call reference,$$corner,$(SIGNOFF_TIMING)/$$tag/sta.tsv,$(HANDOFF_WORK)/signoff_reference_$$corner,\
	    $(HANDOFF_RUN),sign-off's reference registers at $$corner,^verdict PASS) || status=1; \
	  for direction in input output; do \
	    $(call liberty,$$corner,$(HANDOFF_WORK)/signoff_reference_$$corner.result,\
	      $(HANDOFF_WORK)/signoff_liberty_$${corner}_$$direction,$$direction) || status=1; \
	  done; \
	done; \
	python3 scripts/handoff_compare.py --signoff $(SIGNOFF_REPORT) --layout $(HANDOFF_TOP_FINAL)/prf_top.def \
	  --ports $(COMPARED_PORTS) --untimed '$(UNTIMED_PORTS)' $(call liberty_results,$(HANDOFF_WORK)/signoff_liberty) --tolerance-ps $(LIBERTY_TOLERANCE_PS) \
	  --out $(HANDOFF_WORK)/compare.result || status=1; \
	exit $$status

# Clock insertion delay at SS and FF on the final layout, both levels flat
INSERTION_CORNERS := slow fast
insertion = PLATFORM_DIR=$(KIT_DIR) CORNER=$(strip $(1)) SRAM_LEFS="$(HANDOFF_SRAM_LEFS)" SRAM_LIBS="$(HANDOFF_SRAM_LIBS)" \
    SLICE_NETLIST=$(SLICE_FINAL)/prf_slice.v TOP_NETLIST=$(HANDOFF_TOP_FINAL)/prf_top.v TOP_SPEF=$(HANDOFF_TOP_FINAL)/prf_top.spef \
    SLICE_SPEF=$(SLICE_FINAL)/prf_slice.spef SDC=$(strip $(2)) CLOCK_PORT=clk AXI_CLOCK=axi_clk RING_PATTERN='u_clocks.ring_q*' \
    SRAM_PATTERN='fakeregfile_*' SRAM_CLOCK_PINS='rclk wclk' CORE_CLOCK=core_clk RESULT=$(strip $(3)).result \
    $(strip $(4)) "$(strip $(5))" $(HANDOFF_TIMEOUT) $(strip $(3)).log $(strip $(3)).result '$(strip $(6))' \
    $(PNR) -threads $(HANDOFF_THREADS) -exit scripts/clock_insertion.tcl

clock-insertion: $(HANDOFF_TOP_FINAL)/prf_top.def $(SLICE_FINAL)/prf_slice.def
	mkdir -p $(HANDOFF_WORK)
	status=0; \
	for corner in $(INSERTION_CORNERS); do \
	  $(call insertion,$$corner,$(HANDOFF_SDC),$(HANDOFF_WORK)/insertion_$$corner,$(HANDOFF_RUN),\
	    clock insertion at $$corner,^verdict PASS) || status=1; \
	  grep -v '^verdict' $(HANDOFF_WORK)/insertion_$$corner.result; \
	done; \
	exit $$status

# Bad inputs: each read-back check must fail on its case for the reason given
HANDOFF_CASES := $(HANDOFF)/cases
expect_fail = $(HANDOFF_RUN) --expect-fail

handoff-cases: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_CASES)/chains $(HANDOFF_CASES)/sdc
	awk '/^  PIN req_valid\[0\]$$/ {skip = 1} !skip {print} /^  END req_valid\[0\]$$/ {skip = 0}' \
	  $(HANDOFF)/prf_top.lef > $(HANDOFF_CASES)/no_pin.lef
	$(call check_lef,$(HANDOFF_CASES)/no_pin.lef,$(HANDOFF_CASES)/lef,$(expect_fail),\
	  LEF check on an abstract without req_valid[0],FAIL pin req_valid\[0\] is missing)
	$(call check_gds,$(SLICE_FINAL)/prf_slice.gds,$(HANDOFF_CASES)/gds,$(expect_fail),\
	  GDS check on the slice's GDS in place of the top's,FAIL top cells)
	$(call check_timing,slow,$(HANDOFF_SDC),$(HANDOFF_CASES)/sdc_sourced,$(expect_fail),\
	  timing read-back on the committed constraints,does not stand alone,$(HANDOFF)/prf_slice_slow.spef)
	awk -f tests/cases/spef_drop_nets.awk $(HANDOFF)/prf_slice_slow.spef > $(HANDOFF_CASES)/prf_slice_dropped.spef
	$(call check_timing,slow,$(HANDOFF)/prf_top_func.sdc,$(HANDOFF_CASES)/spef_dropped,$(expect_fail),\
	  timing read-back on a slice SPEF without some nets,FAIL [0-9]+ nets without parasitics,\
	  $(HANDOFF_CASES)/prf_slice_dropped.spef)
	$(call reference,slow,$(SIGNOFF_TIMING)/FF/sta.tsv,$(HANDOFF_CASES)/reference,$(expect_fail),\
	  reference registers at SS against sign-off's FF session,FAIL core_clk at)
	$(expect_fail) "Liberty arcs with no port allowed to lack them" 60 $(HANDOFF_CASES)/arcs.log \
	  $(HANDOFF_CASES)/arcs.result 'FAIL .* port scan_en has no arcs' \
	  python3 scripts/handoff_compare.py --ports $(COMPARED_PORTS) $(call liberty_results,$(HANDOFF_WORK)/liberty) \
	  --out $(HANDOFF_CASES)/arcs.result
	$(expect_fail) "Liberty comparison of the FF model with sign-off's SS figures" 60 $(HANDOFF_CASES)/compare.log \
	  $(HANDOFF_CASES)/compare.result 'FAIL .* at SS: model' \
	  python3 scripts/handoff_compare.py --signoff $(SIGNOFF_REPORT) --ports $(COMPARED_PORTS) \
	  --untimed '$(UNTIMED_PORTS)' --tolerance-ps $(LIBERTY_TOLERANCE_PS) \
	  --corner slow=SS=$(HANDOFF)/prf_top_fast.lib=$(HANDOFF_WORK)/liberty_fast_input.result,$(HANDOFF_WORK)/liberty_fast_output.result \
	  --out $(HANDOFF_CASES)/compare.result
	$(expect_fail) "Liberty comparison against a sign-off report of another layout" 60 $(HANDOFF_CASES)/layout.log \
	  $(HANDOFF_CASES)/layout.result 'FAIL the sign-off report judged another' \
	  python3 scripts/handoff_compare.py --signoff $(SIGNOFF_REPORT) --layout $(SLICE_FINAL)/prf_slice.def \
	  --ports $(COMPARED_PORTS) --untimed '$(UNTIMED_PORTS)' $(call liberty_results,$(HANDOFF_WORK)/signoff_liberty) \
	  --tolerance-ps $(LIBERTY_TOLERANCE_PS) --out $(HANDOFF_CASES)/layout.result
	cp $(HANDOFF)/prf_top.chains $(HANDOFF)/prf_slice.chains $(HANDOFF_CASES)/chains/
	sed -i '4s/ 729$$/ 728/' $(HANDOFF_CASES)/chains/prf_top.chains
	status=0; $(call check_chains,$(HANDOFF_CASES)/chains) > $(HANDOFF_CASES)/chains.log; cat $(HANDOFF_CASES)/chains.log; \
	  grep -q '^FAIL prf_top.chains differs' $(HANDOFF_CASES)/chains.log
	cp constraints/prf_top/*.sdc $(HANDOFF_CASES)/sdc/
	sed -i 's/-period 1176 \[get_ports clk\]/-period 1176 [get_ports clk_axi_en]/' $(HANDOFF_CASES)/sdc/clocks_core.sdc
	! cmp -s constraints/prf_top/clocks_core.sdc $(HANDOFF_CASES)/sdc/clocks_core.sdc
	$(call insertion,slow,$(HANDOFF_CASES)/sdc/func.sdc,$(HANDOFF_CASES)/insertion,$(expect_fail),\
	  clock insertion with the core clock on clk_axi_en,FAIL [0-9]+ sinks of the group top registers have no arrival of core_clk)
	echo "handoff cases: every check failed on its bad input"

# Spare-cell check of the 1.0 GHz grade's levels (needs tools/tools.mk and mk/grade.mk)

PYTHON ?= python3 -B
SPARE_CHECKS = $(G1)/checks/spares
SPARE_CASES = $(SPARE_CHECKS)/cases
SPARE_TIMEOUT ?= 600

# Coverage radii (um) of the slice, the top region and the top's channels, the reach of the
# AXI clock from the AXI pins, and the spares' largest share of the standard-cell area (%)
SPARE_RADIUS_SLICE := 20
SPARE_RADIUS_TOP := 25
SPARE_RADIUS_CHANNEL := 35
SPARE_AXI_REACH := 25
SPARE_SHARE_LIMIT := 3.0

SPARE_LEFS_SLICE = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEF_SLICE)
SPARE_LEFS_TOP = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEF_TOP) $(G1_SLICE_VIEWS)/prf_slice.lef

# $(call spare_check,slice|top,DEF,floorplan DEF[,share limit])
spare_check = $(PYTHON) scripts/check_spares.py --level $(1) --def $(2) --floorplan $(3) \
    --share-limit $(or $(4),$(SPARE_SHARE_LIMIT)) \
    $(if $(filter top,$(1)),--lef $(SPARE_LEFS_TOP) --radius top=$(SPARE_RADIUS_TOP) \
      --radius channel=$(SPARE_RADIUS_CHANNEL) --axi-reach $(SPARE_AXI_REACH),\
      --lef $(SPARE_LEFS_SLICE) --radius slice=$(SPARE_RADIUS_SLICE))

# $(call spare_run,slice|top,DEF,floorplan DEF,log): passes only on exit 0 with every item reached
spare_run = scripts/run_check.sh "spare check, $(2)" $(SPARE_TIMEOUT) $(4) $(4) '^pass  placement ' \
    $(call spare_check,$(1),$(2),$(3))

.PHONY: g1-check-spares g1-check-spares-placed g1-spare-cases

g1-check-spares:
	mkdir -p $(SPARE_CHECKS)
	status=0; \
	$(call spare_run,slice,$(G1_SLICE_FINAL)/prf_slice.def,$(G1_SLICE_PNR)/1_floorplan.def,$(SPARE_CHECKS)/prf_slice.log) \
	  || status=1; \
	$(call spare_run,top,$(G1_TOP_FINAL)/prf_top.def,$(G1_TOP_PNR)/1_floorplan.def,$(SPARE_CHECKS)/prf_top.log) \
	  || status=1; \
	grep -H -E '^(pass|FAIL)' $(SPARE_CHECKS)/prf_slice.log $(SPARE_CHECKS)/prf_top.log; \
	exit $$status

g1-check-spares-placed:
	mkdir -p $(SPARE_CHECKS)
	$(call spare_run,slice,$(G1_SLICE_PNR)/2_place.def,$(G1_SLICE_PNR)/1_floorplan.def,$(SPARE_CHECKS)/prf_slice_placed.log)
	grep -E '^(pass|FAIL)' $(SPARE_CHECKS)/prf_slice_placed.log

# Bad inputs, each a small edit of a real DEF: the check must fail with the line given,
# and on exactly the items listed. The slice's cases edit its placed DEF. The top's two
# edit its final DEF and run only where that exists.
# $(call spare_case,name,slice|top,DEF,floorplan DEF,edit,failed items,line looked for)
spare_case = $(5) $(3) > $(SPARE_CASES)/$(1).def && \
  ! cmp -s $(3) $(SPARE_CASES)/$(1).def && \
  scripts/run_check.sh --expect-fail "spare check, $(1)" $(SPARE_TIMEOUT) $(SPARE_CASES)/$(1).log \
    $(SPARE_CASES)/$(1).log '$(7)' $(call spare_check,$(2),$(SPARE_CASES)/$(1).def,$(4)) && \
  failed="$$(sed -n 's/^FAIL  \([a-z_]*\) .*/\1/p' $(SPARE_CASES)/$(1).log | sort -u | xargs)" && \
  { [ "$$failed" = "$(strip $(6))" ] || { echo "spare case $(1): failed on {$$failed}, not on {$(strip $(6))}"; exit 1; }; }

SPARE_SLICE_PLACED = $(G1_SLICE_PNR)/2_place.def
SPARE_SLICE_PLAN = $(G1_SLICE_PNR)/1_floorplan.def
SPARE_TOP_FINAL_DEF = $(G1_TOP_FINAL)/prf_top.def
SPARE_TOP_PLAN = $(G1_TOP_PNR)/1_floorplan.def

g1-spare-cases: g1-check-spares-placed
	mkdir -p $(SPARE_CASES)
	$(call spare_case,no_spare,slice,$(SPARE_SLICE_PLACED),$(SPARE_SLICE_PLAN),\
	  awk -v cluster='[stc][0-9][0-9]' -f tests/cases/spares_remove_cluster.awk,input,^FAIL  input  no spare instance)
	$(call spare_case,hole,slice,$(SPARE_SLICE_PLACED),$(SPARE_SLICE_PLAN),\
	  awk -v cluster=s08 -f tests/cases/spares_remove_cluster.awk,\
	  count coverage_slice,^FAIL  coverage_slice  .* sites beyond)
	grep -q '^FAIL  count  [0-9]* of the floorplan.s spares are gone: spare_s08_' $(SPARE_CASES)/hole.log
	$(call spare_case,supply,slice,$(SPARE_SLICE_PLACED),$(SPARE_SLICE_PLAN),\
	  awk -v 'pin=spare_s01_inv_0 A' -v 'onto=* VSS' -f tests/cases/spares_move_pin.awk,\
	  ties,^FAIL  ties  spare_s01_inv_0.A is on supply net VSS)
	$(call spare_case,other_tie,slice,$(SPARE_SLICE_PLACED),$(SPARE_SLICE_PLAN),\
	  awk -v 'pin=spare_s01_nand2_1 B' -v 'onto=spare_s02_tiehi_0 H' -f tests/cases/spares_move_pin.awk,\
	  ties,^FAIL  ties  spare_s01_nand2_1.B is on the tiehi net of cluster s02)
	$(call spare_case,clock,slice,$(SPARE_SLICE_PLACED),$(SPARE_SLICE_PLAN),\
	  awk -v 'pin=spare_s00_flop_1 CLK' -v 'onto=PIN rst_n' -f tests/cases/spares_move_pin.awk,\
	  flop_clocks,^FAIL  flop_clocks  spare_s00_flop_1.CLK is on port rst_n.* the flops of s00 are on different clocks)
	$(call spare_case,output,slice,$(SPARE_SLICE_PLACED),$(SPARE_SLICE_PLAN),\
	  awk -v 'pin=spare_s01_xor2_0 Y' -v 'onto=PIN rd_en[0]' -f tests/cases/spares_move_pin.awk,\
	  outputs,^FAIL  outputs  spare_s01_xor2_0.Y is on rd_en\[0\])
	$(call spare_case,moved,slice,$(SPARE_SLICE_PLACED),$(SPARE_SLICE_PLAN),\
	  awk -v instance=spare_s01_aoi22_0 -v dx=216 -f tests/cases/spares_shift.awk,\
	  placement,^FAIL  placement  spare_s01_aoi22_0 moved from)
	$(call spare_case,resized,slice,$(SPARE_SLICE_PLACED),$(SPARE_SLICE_PLAN),sed -f tests/cases/spares_resize.sed,\
	  clusters placement,^FAIL  clusters  spare_s02_buf_0 is BUFx4_ASAP7_75t_L)
	$(call spare_case,scan_enable,slice,$(SPARE_SLICE_PLACED),$(SPARE_SLICE_PLAN),\
	  awk -v 'pin=spare_s00_flop_0 SE' -v 'onto=PIN rst_n' -f tests/cases/spares_move_pin.awk,\
	  scan,^FAIL  scan  spare_s00_flop_0.SE is on rst_n)
	scripts/run_check.sh --expect-fail "spare check, share limit of 1%" $(SPARE_TIMEOUT) $(SPARE_CASES)/share.log \
	  $(SPARE_CASES)/share.log '^FAIL  share  .*% \(limit 1%\)' $(call spare_check,slice,$(SPARE_SLICE_PLACED),$(SPARE_SLICE_PLAN),1.0)
	[ "$$(grep -c '^FAIL' $(SPARE_CASES)/share.log)" = 1 ]
	if [ -f $(SPARE_TOP_FINAL_DEF) ]; then \
	  $(call spare_case,slice_gate,top,$(SPARE_TOP_FINAL_DEF),$(SPARE_TOP_PLAN),\
	    awk -v 'pin=spare_t00_flop_0 CLK' -v 'onto=u_clocks.g_slice\\[1\\].u_gate.u_icg GCLK' -f tests/cases/spares_move_pin.awk,\
	    flop_clocks,^FAIL  flop_clocks  spare_t00_flop_0.CLK is on u_clocks.g_slice\[1\].u_gate.u_icg.GCLK \(a slice.s gate\)) && \
	  $(call spare_case,axi_clock,top,$(SPARE_TOP_FINAL_DEF),$(SPARE_TOP_PLAN),\
	    awk -v 'pin=spare_t06_flop_1 CLK' -v 'onto=u_clocks.u_top_gate.u_icg GCLK' -f tests/cases/spares_move_pin.awk,\
	    flop_clocks,^FAIL  flop_clocks  spare_t06_flop_1.CLK is on u_clocks.u_top_gate.u_icg.GCLK. not on axi_clk) && \
	  echo "spare check cases: every case failed as it must (the slice's on its placed DEF, the top's two on its final DEF)"; \
	else \
	  echo "spare check cases: the slice's failed as they must; the top's two did not run, with no $(SPARE_TOP_FINAL_DEF)"; \
	fi

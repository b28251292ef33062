# Hand-off views of the 1.0 GHz grade's top, its LEF against release 1.2's, and its clock
# insertion delays (needs mk/handoff.mk and mk/grade.mk)

# The release's view rules in a make of their own, with the grade's folders, constraints,
# core clock and committed chain definitions
G1_HANDOFF := $(G1)/handoff
G1_CONSTRAINTS := constraints/prf_top_1ghz
G1_PERIOD_PS := $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' $(G1_CONSTRAINTS)/clocks_core.sdc)
G1_HANDOFF_VARS = $(G1_VARS) HANDOFF_TOP_FINAL=$(G1_TOP_FINAL) HANDOFF_CONSTRAINTS=$(G1_CONSTRAINTS) HANDOFF_SDC=$(G1_CONSTRAINTS)/func.sdc \
    HANDOFF_PERIOD_PS=$(G1_PERIOD_PS) HANDOFF_COMMITTED=handoff/1ghz \
    COMPARED_PORTS="$(G1_COMPARED_PORTS)"
G1_SIGNOFF_REPORT ?= $(BUILD)/signoff/prf_top_1ghz/report.json

# Sign-off lists a port's hold slack only where it is among its worst paths. On the
# grade's base with spare cells axi_awaddr[3] is not among them at SS and axi_wdata[1] at
# no corner, so axi_awaddr[4] (listed at every corner) and axi_wdata[0] (at FF only) stand
# in for them; the other AXI inputs compared are there at every corner.
G1_COMPARED_PORTS = $(subst axi_wdata[1]:hold,axi_wdata[0]:hold@FF,$(subst axi_awaddr[3]:hold,axi_awaddr[4]:hold,$(COMPARED_PORTS)))

g1_handoff_make = $(MAKE) --no-print-directory $(1) $(G1_HANDOFF_VARS)

.PHONY: g1-handoff g1-handoff-views g1-handoff-compare g1-clock-insertion g1-lef-compare g1-lef-compare-case

# Views read back, then the Liberty against the grade's sign-off, which follows it
g1-handoff: g1-layout
	status=0; \
	$(call g1_handoff_make,handoff) || status=1; \
	$(call g1_handoff_make,handoff-compare SIGNOFF_REPORT=$(G1_SIGNOFF_REPORT)) || status=1; \
	exit $$status

g1-handoff-views: g1-layout
	$(call g1_handoff_make,handoff-views)

g1-handoff-compare: g1-layout
	$(call g1_handoff_make,handoff-compare SIGNOFF_REPORT=$(G1_SIGNOFF_REPORT))

g1-clock-insertion: g1-layout
	$(call g1_handoff_make,clock-insertion)

# Drop-in: the grade's top and slice against release 1.2's, outline and every pin shape
G1_RELEASE_LEF ?= $(HANDOFF)/prf_top.lef
G1_RELEASE_SLICE_LEF ?= $(SLICE_VIEWS)/prf_slice.lef
G1_LEF_WORK := $(G1)/lef_compare

g1-lef-compare: g1-layout eco1-gds views-slice
	$(MAKE) --no-print-directory $(G1_RELEASE_LEF) $(ECO1_VIEW_VARS)
	$(call g1_handoff_make,$(G1_HANDOFF)/prf_top.lef)
	mkdir -p $(G1_LEF_WORK)
	status=0; \
	python3 scripts/lef_compare.py $(G1_RELEASE_LEF) $(G1_HANDOFF)/prf_top.lef \
	  --out $(G1_LEF_WORK)/prf_top.result || status=1; \
	python3 scripts/lef_compare.py $(G1_RELEASE_SLICE_LEF) $(G1_SLICE_VIEWS)/prf_slice.lef \
	  --out $(G1_LEF_WORK)/prf_slice.result || status=1; \
	exit $$status

# Bad inputs: the grade's LEF with req_valid[0] one M5 track (0.048 um) to the east must
# fail on that pin's shape alone, and a pin statement that the script does not read must
# stop it
G1_LEF_CASES := $(G1)/lef_cases
G1_CASE_PIN := req_valid[0]
G1_CASE_TRACK := 0.048

g1-lef-compare-case: g1-lef-compare
	mkdir -p $(G1_LEF_CASES)
	awk -v pin='$(G1_CASE_PIN)' -v dx=$(G1_CASE_TRACK) -v dy=0 -f tests/cases/lef_move_pin.awk \
	  $(G1_HANDOFF)/prf_top.lef > $(G1_LEF_CASES)/moved_pin.lef
	! python3 scripts/lef_compare.py $(G1_RELEASE_LEF) $(G1_LEF_CASES)/moved_pin.lef \
	  --out $(G1_LEF_CASES)/moved_pin.result > $(G1_LEF_CASES)/moved_pin.log
	cat $(G1_LEF_CASES)/moved_pin.result
	grep -q '^DIFF pin req_valid\[0\]: shape M5 .* only in the reference$$' $(G1_LEF_CASES)/moved_pin.result
	grep -q '^DIFF pin req_valid\[0\]: shape M5 .* only in the candidate$$' $(G1_LEF_CASES)/moved_pin.result
	[ $$(grep -c '^DIFF' $(G1_LEF_CASES)/moved_pin.result) -eq 2 ]
	sed -f tests/cases/lef_pin_shape.sed $(G1_HANDOFF)/prf_top.lef > $(G1_LEF_CASES)/pin_shape.lef
	! python3 scripts/lef_compare.py $(G1_RELEASE_LEF) $(G1_LEF_CASES)/pin_shape.lef \
	  --out $(G1_LEF_CASES)/pin_shape.result > $(G1_LEF_CASES)/pin_shape.log
	cat $(G1_LEF_CASES)/pin_shape.result
	grep -q "^FAIL cannot read .*unparsed statement 'SHAPE' in pin" $(G1_LEF_CASES)/pin_shape.result
	echo "lef compare cases: the comparison failed on both bad inputs for their reasons"

# Hold at FF by class of path in the functional mode, flat timing against the top's own
# timing on the slices' views. The port budgets' mean clock arrival takes in the slices'
# registers in flat timing only, so a class whose worst end moves by more than
# HOLD_CLASSES_LIMIT_PS between the two fails. The layouts are read, never made, here.

HOLD_CLASSES := $(BUILD)/hold_classes
HOLD_CLASSES_SDC := constraints/prf_top_1ghz/func.sdc
HOLD_CLASSES_LIMIT_PS ?= 5
HOLD_CLASSES_SLICE = $(G1_SLICE_FINAL)/prf_slice.v $(G1_SLICE_FINAL)/prf_slice.spef \
    $(G1_SLICE_VIEWS)/prf_slice.lef $(G1_SLICE_VIEWS)/prf_slice_fast.lib

# One session: $(call hold_session,VIEW,folder,top final folder,extra SDC)
hold_session = PLATFORM_DIR=$(KIT_DIR) VIEW=$(1) TOP_NETLIST=$(3)/prf_top.v TOP_SPEF=$(3)/prf_top.spef \
    SLICE_NETLIST=$(G1_SLICE_FINAL)/prf_slice.v SLICE_SPEF=$(G1_SLICE_FINAL)/prf_slice.spef \
    SLICE_LEF=$(G1_SLICE_VIEWS)/prf_slice.lef SLICE_LIB=$(G1_SLICE_VIEWS)/prf_slice_fast.lib \
    SRAM_LEFS="$(if $(filter flat,$(1)),$(SRAM_LEF_SLICE)) $(SRAM_LEF_TOP)" \
    SRAM_LIBS="$(if $(filter flat,$(1)),$(SRAM_LIB_SLICE)) $(SRAM_LIB_TOP)" \
    SDC=$(HOLD_CLASSES_SDC) EXTRA_SDC=$(4) RESULT=$(2)/$(1).txt \
    $(RUN_CHECK) "hold classes, $(1)" $(SESSION_TIMEOUT) $(2)/$(1).log $(2)/$(1).txt '^verdict PASS' \
    $(PNR) -threads $(THREADS) -exit scripts/hold_classes.tcl

hold_table = timeout --kill-after=30 $(SCRIPT_TIMEOUT) $(PYTHON) scripts/hold_classes.py --flat $(1)/flat.txt \
    --top $(1)/top.txt --limit-ps $(HOLD_CLASSES_LIMIT_PS) --out $(1)/table.txt

# Both sessions and the table. The table is made whatever the sessions gave, since it
# names what is missing, and the check passes only on its own pass line.
# $(call hold_classes,folder,top final folder)
hold_classes = $(call check_files,$(2)/prf_top.v $(2)/prf_top.spef $(HOLD_CLASSES_SLICE)); \
    rm -rf $(1); mkdir -p $(1); \
    status=0; \
    $(call hold_session,flat,$(1),$(2),) || status=1; \
    $(call hold_session,top,$(1),$(2),) || status=1; \
    $(call hold_table,$(1)) || status=1; \
    grep -q '^hold by class: PASS' $(1)/table.txt 2>/dev/null || status=1; \
    exit $$status

.PHONY: g1-hold-classes b2-hold-classes hold-classes-case

# Release 2.1's grade, and the grade's second base with the same slice
g1-hold-classes:
	$(call hold_classes,$(HOLD_CLASSES)/g1,$(G1_TOP_FINAL))

b2-hold-classes:
	$(call hold_classes,$(HOLD_CLASSES)/b2,$(B2_TOP_FINAL))

# Bad input: the second base with slice 0's clock 8 ps late in flat timing only. Slice 0's
# classes must fail, and so may a port class whose worst end lies in slice 0 (results, by
# wb_data), but no class whose flat worst end lies elsewhere.
HOLD_CASE := $(HOLD_CLASSES)/case
HOLD_CASE_SDC := tests/cases/hold_classes_slice_clock.sdc

hold-classes-case:
	$(call check_files,$(B2_TOP_FINAL)/prf_top.v $(B2_TOP_FINAL)/prf_top.spef $(HOLD_CLASSES_SLICE) $(HOLD_CASE_SDC))
	rm -rf $(HOLD_CASE)
	mkdir -p $(HOLD_CASE)
	$(call hold_session,flat,$(HOLD_CASE),$(B2_TOP_FINAL),$(HOLD_CASE_SDC))
	grep -q '^slice 0 clock wire .* assigned' $(HOLD_CASE)/flat.log
	$(call hold_session,top,$(HOLD_CASE),$(B2_TOP_FINAL),)
	$(RUN_CHECK) --expect-fail "hold by class, slice 0's clock 8 ps late" $(SCRIPT_TIMEOUT) $(HOLD_CASE)/check.log \
	  $(HOLD_CASE)/table.txt '^FAIL slice0_result_pins: .* over [0-9.]+ ps' $(call hold_table,$(HOLD_CASE))
	grep -q '^hold by class: FAIL' $(HOLD_CASE)/table.txt
	grep -Eq '^FAIL slice0_north_pins: .* over [0-9.]+ ps' $(HOLD_CASE)/table.txt
	! grep '^FAIL' $(HOLD_CASE)/table.txt | grep -v 'flat worst [^ ]* to u_slice0/'
	grep -E '^(class|results|slice0_)|^FAIL|^mean' $(HOLD_CASE)/table.txt
	echo "hold by class: failed on the classes whose worst end is in slice 0, and on no other"

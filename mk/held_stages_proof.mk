# Sequential equivalence of the second base's slice (held write-back stages, S2_SRC) with
# the released slice (ECO 2's sources, E2_SRC) at the slice's ports, scan enable low.
# The project's equivalence checker pairs registers one to one or lets them settle free and
# takes no mapping between registers, so the proof runs in SBY on Yosys instead.

S2_PROOF := $(S2)/proof
S2_PROOF_SECONDS ?= 240

# Cycles of the bounded reach: BYPASS_DEPTH unless given
S2_PROOF_REACH ?=

# Only prf_slice.sv and prf_slice_wb_stages.sv may differ. Both slices read one copy of the
# other files, and the held slice's two modules take names of their own.
S2_PROOF_SHARED := prf_pkg.sv prf_slice_bank.sv prf_slice_bist.sv prf_slice_north_regs.sv prf_slice_read_regs.sv \
    prf_slice_xbar.sv prf_sram_64x64.sv prf_clock_gate.sv
S2_PROOF_RELEASED = $(addprefix $(abspath $(E2_SRC))/rtl/,$(S2_PROOF_SHARED) prf_slice.sv prf_slice_wb_stages.sv)

# $(call held_sources,prf_slice.sv of the held slice,folder)
held_sources = mkdir -p $(2); \
    for file in $(S2_PROOF_SHARED); do cmp $(E2_SRC)/rtl/$$file $(S2_SRC)/rtl/$$file; done; \
    sed -e 's/^module prf_slice$$/module prf_slice_held/' \
      -e 's/^  prf_slice_wb_stages u_wb_stages (/  prf_slice_wb_stages_held u_wb_stages (/' $(1) > $(2)/prf_slice.sv; \
    sed 's/^module prf_slice_wb_stages$$/module prf_slice_wb_stages_held/' $(S2_SRC)/rtl/prf_slice_wb_stages.sv \
      > $(2)/prf_slice_wb_stages.sv; \
    test "$$(cat $(2)/prf_slice.sv $(2)/prf_slice_wb_stages.sv | grep -c '_held\b')" = 3

# $(call proof_job,held sources folder,job file,reach cycles)
proof_job = sed -e 's|@SCRIPTS@|$(CURDIR)/scripts|' -e 's|@SRAM_LIB@|$(SRAM_LIB_SLICE)|' \
    -e 's|@FILES@|$(S2_PROOF_RELEASED) $(abspath $(1))/prf_slice.sv $(abspath $(1))/prf_slice_wb_stages.sv $(CURDIR)/scripts/held_stages_proof.sv|' \
    -e "s|@REACH_CYCLES@|$(3)|" -e "s|@REACH_DEPTH@|$$((2 * $(3)))|" scripts/held_stages_proof.sby > $(2)

bypass_depth = sed -n 's/^ *localparam int BYPASS_DEPTH = \([0-9][0-9]*\);.*/\1/p' $(E2_SRC)/rtl/prf_pkg.sv

.PHONY: s2-proof s2-proof-case

# Induction step, then the bounded reach. A proof passes only on SBY's pass line.
s2-proof: s2-src eco2-src
	$(call held_sources,$(S2_SRC)/rtl/prf_slice.sv,$(S2_PROOF)/held)
	reach=$(or $(S2_PROOF_REACH),$$($(bypass_depth))); test -n "$$reach"; \
	$(call proof_job,$(S2_PROOF)/held,$(S2_PROOF)/held_stages_proof.sby,$$reach); \
	scripts/run_check.sh "held stages, induction step" $(S2_PROOF_SECONDS) $(S2_PROOF)/step.log \
	  $(S2_PROOF)/step/logfile.txt 'DONE \(PASS, rc=0\)' \
	  sby -j 1 -f -d $(S2_PROOF)/step $(S2_PROOF)/held_stages_proof.sby step; \
	scripts/run_check.sh "held stages, bounded reach of $$reach cycles" $(S2_PROOF_SECONDS) $(S2_PROOF)/reach.log \
	  $(S2_PROOF)/reach/logfile.txt 'DONE \(PASS, rc=0\)' \
	  sby -j 1 -f -d $(S2_PROOF)/reach $(S2_PROOF)/held_stages_proof.sby reach

# Operand 0 alone reads its stage from the newest entry, whatever the stage, which must
# fail the induction step with a counterexample at that operand
S2_PROOF_MUTATION := s/POINTER_W'(newest - POINTER_W'(k - 3))/POINTER_W'(newest - ((i == 0) ? POINTER_W'(0) : POINTER_W'(k - 3)))/

s2-proof-case: s2-src eco2-src
	mkdir -p $(S2_PROOF)/case
	sed "$(S2_PROOF_MUTATION)" $(S2_SRC)/rtl/prf_slice.sv > $(S2_PROOF)/case/prf_slice.sv
	diff $(S2_SRC)/rtl/prf_slice.sv $(S2_PROOF)/case/prf_slice.sv > $(S2_PROOF)/case/mutation.diff || test $$? = 1
	test "$$(grep -c '^[<>]' $(S2_PROOF)/case/mutation.diff)" = 2
	grep "^> .*newest - ((i == 0) ? POINTER_W'(0)" $(S2_PROOF)/case/mutation.diff
	$(call held_sources,$(S2_PROOF)/case/prf_slice.sv,$(S2_PROOF)/case/held)
	reach=$$($(bypass_depth)); test -n "$$reach"; \
	$(call proof_job,$(S2_PROOF)/case/held,$(S2_PROOF)/case/held_stages_proof.sby,$$reach)
	scripts/run_check.sh --expect-fail "held stages, operand 0 reading the newest entry" $(S2_PROOF_SECONDS) \
	  $(S2_PROOF)/case/step.log $(S2_PROOF)/case/step/logfile.txt 'failed assertion .*g_step\.operand_ports .*step 1$$' \
	  sby -j 1 -f -d $(S2_PROOF)/case/step $(S2_PROOF)/case/held_stages_proof.sby step
	test -s $(S2_PROOF)/case/step/engine_0/trace.vcd
	grep -E 'summary: +(failed assertion|counterexample trace)' $(S2_PROOF)/case/step/logfile.txt

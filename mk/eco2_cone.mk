# ECO 2's cone, found and mapped by proof (scripts/eco_proof.py): the grade's routed top
# against the synthesized patched RTL, with the spare cells left out and scan enable low

E2_CONE := $(E2)/cone
E2_CONE_CASES := $(E2_CONE)/cases
E2_CONE_SECONDS ?= 900
E2_CONE_LEFS = $(KIT_CELL_LEFS) $(SRAM_LEF_TOP) $(G1_SLICE_VIEWS)/prf_slice.lef
E2_BASE := $(G1_TOP_FINAL)/prf_top.v

# Scan outputs and the slices' scan inputs follow the chains that the layout stitched, so
# they are not compared. Taps on the arbiter's valid flops load the one-cycle grant path.
E2_PROOF_OPTIONS := --top prf_top --patch eco/prf_top_1ghz_eco2.patch --constant scan_en=0 --ignore 'spare_*' \
    --unchecked 'scan_out*' '*/scan_in*' --avoid-tap 'u_arbiter.valid_q*' --prefix eco2

# $(call eco2_proof,base netlist,new netlist,output stem,more options)
eco2_proof = python3 -B scripts/eco_proof.py --base $(1) --new $(2) --liberty $(LIBS_SS) --lef $(E2_CONE_LEFS) \
    $(E2_PROOF_OPTIONS) --json $(3).json --report $(3).txt $(4)

.PHONY: eco2-cone eco2-cone-cases
eco2-cone: $(E2_CONE)/eco2_cone.json

$(E2_BASE):
	@echo "$@ is missing: make g1-layout builds it"; exit 1

$(E2_CONE)/eco2_cone.json: $(E2_NETLIST) $(E2_BASE) scripts/eco_proof.py scripts/netlist.py eco/prf_top_1ghz_eco2.patch
	mkdir -p $(E2_CONE)
	rm -f $@
	scripts/run_check.sh "ECO 2 cone" $(E2_CONE_SECONDS) $(E2_CONE)/eco2_cone.log $(E2_CONE)/eco2_cone.txt \
	  '^result: PASS' $(call eco2_proof,$(E2_BASE),$(E2_NETLIST),$(E2_CONE)/eco2_cone)
	grep -E '^  (checked|changed|new register|total)|^SAT calls' $(E2_CONE)/eco2_cone.txt

# Bad inputs: the grade's own synthesized netlist (nothing changed), a budget of one
# conflict per SAT call, a new netlist with a cell that no Liberty file has, and one in
# which a register of the base was renamed (so the base's is missing)
$(E2_CONE_CASES)/unknown_cell.v: $(E2_NETLIST)
	mkdir -p $(@D)
	sed '0,/NAND2x1_ASAP7_75t_R /s//NAND2x1_ASAP7_75t_X /' $< > $@
	! cmp -s $< $@

$(E2_CONE_CASES)/renamed_register.v: $(E2_NETLIST)
	mkdir -p $(@D)
	sed 's/\\u_axi\.rdata_q\[5\]\$$_DFFE_PP_ /\\u_axi.rdata_copy_q[5] /' $< > $@
	! cmp -s $< $@

# A patch function with the wrong term for ID bit 1 (the BIST_STATUS select in place of
# the ID's) must fail the proof of the patched base
$(E2_CONE_CASES)/wrong.patch: eco/prf_top_1ghz_eco2.patch
	mkdir -p $(@D)
	sed '/^u_axi.rdata_q\[1\]/s/_02268_/_02271_/' $< > $@
	! cmp -s $< $@

eco2-cone-cases: $(E2_NETLIST) $(E2_BASE) $(E2_CONE_CASES)/unknown_cell.v $(E2_CONE_CASES)/renamed_register.v \
    $(E2_CONE_CASES)/wrong.patch
	scripts/run_check.sh --expect-fail "ECO 2 cone, new netlist equal to the base" $(E2_CONE_SECONDS) \
	  $(E2_CONE_CASES)/unchanged.log $(E2_CONE_CASES)/unchanged.txt '^result: FAIL no changed sink' \
	  $(call eco2_proof,$(E2_BASE),$(G1_TOP_NETLIST),$(E2_CONE_CASES)/unchanged)
	scripts/run_check.sh --expect-fail "ECO 2 cone, budget of one conflict" $(E2_CONE_SECONDS) \
	  $(E2_CONE_CASES)/budget.log $(E2_CONE_CASES)/budget.txt '^result: FAIL .*undecided' \
	  $(call eco2_proof,$(E2_BASE),$(E2_NETLIST),$(E2_CONE_CASES)/budget,--budget 1)
	scripts/run_check.sh --expect-fail "ECO 2 cone, unknown cell" $(E2_CONE_SECONDS) \
	  $(E2_CONE_CASES)/unknown_cell.log $(E2_CONE_CASES)/unknown_cell.txt '^result: FAIL .*unknown cell NAND2x1_ASAP7_75t_X' \
	  $(call eco2_proof,$(E2_BASE),$(E2_CONE_CASES)/unknown_cell.v,$(E2_CONE_CASES)/unknown_cell)
	scripts/run_check.sh --expect-fail "ECO 2 cone, renamed register" $(E2_CONE_SECONDS) \
	  $(E2_CONE_CASES)/renamed_register.log $(E2_CONE_CASES)/renamed_register.txt \
	  '^result: FAIL 1 base registers missing' \
	  $(call eco2_proof,$(E2_BASE),$(E2_CONE_CASES)/renamed_register.v,$(E2_CONE_CASES)/renamed_register)
	scripts/run_check.sh --expect-fail "ECO 2 cone, wrong patch function" $(E2_CONE_SECONDS) \
	  $(E2_CONE_CASES)/wrong_patch.log $(E2_CONE_CASES)/wrong_patch.txt \
	  '^result: FAIL patched base differs from the new netlist at u_axi.rdata_q.1' \
	  $(call eco2_proof,$(E2_BASE),$(E2_NETLIST),$(E2_CONE_CASES)/wrong_patch,--patch $(E2_CONE_CASES)/wrong.patch)
	echo "eco2 cone cases: each failed as it must"

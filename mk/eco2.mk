# ECO 2 on the 1.0 GHz grade's routed top (BIST_STATUS.REFUSED and the ID revision), made in
# metal only on the grade's spare cells. The grade's sources, constraints and scripts stay
# as they are; the RTL and bench changes are patches in eco/ applied to a copy of the
# grade's sources.

E2 ?= $(BUILD)/eco2
E2_SRC := $(E2)/src
E2_PATCHES := $(G1_PATCHES) eco/prf_top_1ghz_eco2.rtl.patch $(wildcard eco/prf_top_1ghz_eco2.tb.patch)

.PHONY: eco2-src
eco2-src: $(E2_SRC)/applied

$(E2_SRC)/applied: $(call content,eco2-src,$(ECO1_BASE_SOURCES) $(E2_PATCHES))
	rm -rf $(E2_SRC)
	mkdir -p $(E2_SRC)
	cp -r rtl tb $(E2_SRC)/
	for patch in $(E2_PATCHES); do \
	  patch -p1 -d $(E2_SRC) --fuzz=0 --no-backup-if-mismatch --quiet < $$patch; \
	done
	touch $@

# Synthesis of the patched RTL as the grade's top
E2_SYNTH := $(E2)/synth
E2_RTL_FILES = $(patsubst rtl/%,$(E2_SRC)/rtl/%,$(RTL_FILES))
E2_NETLIST := $(E2_SYNTH)/prf_top.v

.PHONY: eco2-synth
eco2-synth: $(E2_NETLIST)

$(E2_NETLIST): $(E2_SRC)/applied \
    $(call content,eco2-synth,$(wildcard constraints/prf_top_1ghz/*.sdc constraints/prf_top/*.sdc) tools/synth.tcl)
	mkdir -p $(E2_SYNTH)
	$(call synthesize,prf_top,$(E2_RTL_FILES),$(G1_TOP_SDC),$(E2_SYNTH),$(SRAM_LIB_TOP),$(TOP_BLACKBOXES))
	cat $(E2_SYNTH)/prf_top.counts.txt

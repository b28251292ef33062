# ECO 1 on the released top (CNT_REPLAY counts arbitration replays only): sources, synthesis,
# the ECO stage on the routed database, and its sign-off. The release's RTL, constraints and
# scripts stay as they are; the RTL and bench changes are patches in eco/ applied to a copy.

ECO1 ?= $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/prf_top_eco1.rtl.patch $(wildcard eco/prf_top_eco1.tb.patch)
ECO1_BASE_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv))

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied

# The copy is made again whenever the release's sources or a patch change in content.
# A hunk that does not apply exactly stops the build.
$(ECO1_SRC)/applied: $(call content,eco1-src,$(ECO1_BASE_SOURCES) $(ECO1_PATCHES))
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -d $(ECO1_SRC) --fuzz=0 --no-backup-if-mismatch --quiet < $$patch; \
	done
	touch $@

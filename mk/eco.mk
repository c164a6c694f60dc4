# Release 2.1: ERRORS bit 4 as a metal-only ECO on the spare cells of release 2.0's routed top
#
#   make eco-src         the patched copy of the sources (build/lli_top_eco/src)
#   make eco-synth       its synthesis (build/lli_top_eco/synth.v), the reference of equiv
#   make top-eco-final   the metal-only stage on build/lli_top/final.odb, then the final files
#
# The sources stay release 2.0's. Each patch in eco/ applies with patch -p1 to a copy of rtl/,
# tb/ and tests/, and the ECO level reads that copy. The stages below are redone when the
# content of their inputs changes, like those of mk/flow.mk.

ECO := $(BUILD)/lli_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.vh rtl/*/*.v tb/* tests/cases/*))
lli_top_eco_RTL = $(addprefix $(ECO_SRC)/,$(lli_top_RTL))

# Patched copy
$(ECO)/src.hash: FORCE
	$(call hash_inputs,$(ECO_PATCHES) $(ECO_SOURCES),)

$(ECO_SRC)/patched: $(ECO)/src.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# Synthesis of the patched copy, with the script and constraints of release 2.0
# Its digest reads the patched RTL alone, so that a change to the bench redoes no layout.
$(ECO)/synth.hash: $(ECO_SRC)/patched $(SHARD_VIEWS) FORCE
	$(call hash_inputs,$(lli_top_eco_RTL) $(wildcard $(ECO_SRC)/$(RTL_INCLUDE)/*.vh) constraints/lli_top.func.sdc \
	  tools/synth.tcl $(BUILD)/lli_shard/lli_shard_SS.lib,$(THREADS))

$(ECO)/synth.v: $(ECO)/synth.hash | $(ECO_SRC)/patched
	@mkdir -p $(@D)/logs
	set -o pipefail; SYNTH_TOP=lli_top SYNTH_OUT=$(@D) SYNTH_INCLUDE=$(ECO_SRC)/$(RTL_INCLUDE) \
	  SYNTH_FILES="$(lli_top_eco_RTL)" SYNTH_SDC=constraints/lli_top.func.sdc SYNTH_BLACKBOX="" \
	  SYNTH_MACRO_LIBS="$(foreach sram,$(lli_top_SRAMS),$(NLDM)/$(sram).lib) $(filter %.lib,$(lli_top_VIEWS))" \
	  $(SYNTH_RUN) 2>&1 | tee $(@D)/logs/synth.log

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO)/synth.v

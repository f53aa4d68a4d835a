# ECO 2: one core-reset release for the whole block, no stale acknowledge after a core reset, and the
# core-reset bound of one period; on the routed strip of release 1.0 and the routed top of release 1.1

ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_STRIP := $(ECO2)/tpg_strip
ECO2_TOP := $(ECO2)/tpg_top
# the ECO'd strip's abstract and timing views, which the ECO'd top reads
ECO2_STRIP_VIEWS := $(ECO2)/strip_views
ECO2_PATCHES := eco/eco2/rtl.patch eco/eco2/constraints.patch $(wildcard eco/eco2/model.patch eco/eco2/tb.patch)
ECO2_RTL_FILES = $(patsubst %,$(ECO2_SRC)/%,$(RTL_FILES))

.PHONY: eco2-source eco2-synth-strip eco2-synth-top

# Patched copy of the sources: release 1.1's copy (ECO 1's patches), then ECO 2's
eco2-source: $(ECO2_SRC)/applied
$(ECO2_SRC)/applied: $(ECO1_PATCHES) $(ECO2_PATCHES) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv constraints/*.sdc)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl model tb constraints $(ECO2_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; done
	touch $@

$(ECO2)/rtl.list: eco/eco2/rtl.patch eco/eco1/rtl.patch $(RTL_FILES) | $(ECO2_SRC)/applied
	printf '%s\n' $(ECO2_RTL_FILES) > $@

# Synthesis of the patched copy, with the release's script. The strip's constraints are unchanged; the top
# takes the patched copy's, and reads the ECO'd strip by its views.
ECO2_TOP_SDC := $(ECO2_SRC)/constraints/tpg_top.sdc $(ECO2_SRC)/constraints/tpg_top.func.sdc
eco2-synth-strip: $(ECO2_STRIP)/synth/tpg_strip.v
$(ECO2_STRIP)/synth/tpg_strip.v: $(ECO2)/rtl.list tools/synth.tcl constraints/tpg_strip.sdc constraints/tpg_strip.func.sdc build/tech/tech.tcl
	$(call synthesize,tpg_strip,$(ECO2_STRIP)/synth,constraints/tpg_strip.func.sdc,$(ECO2)/rtl.list)
	python3 scripts/check_withdrawn.py $@

eco2-synth-top: $(ECO2_TOP)/synth/tpg_top.v
$(ECO2_TOP)/synth/tpg_top.v: $(ECO2)/rtl.list tools/synth.tcl $(ECO2_TOP_SDC) build/tech/tech.tcl $(ECO2_STRIP_VIEWS)/tpg_strip.slow.lib
	$(call synthesize,tpg_top,$(ECO2_TOP)/synth,$(ECO2_SRC)/constraints/tpg_top.func.sdc,$(ECO2)/rtl.list,block=tpg_strip:$(ECO2_STRIP_VIEWS))
	python3 scripts/check_withdrawn.py $@

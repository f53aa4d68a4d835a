# ECO 2: one core-reset release for the whole block, no stale acknowledge after a core reset, a pending flag
# that the data-path reset clears too, and the core-reset bound of one period; on the routed strip of release
# 1.0 and the routed top of release 1.1

# ECO2, ECO2_SRC, ECO2_STRIP, ECO2_TOP and ECO2_STRIP_VIEWS are set in the Makefile.
ECO2_PATCHES := eco/eco2/rtl.patch eco/eco2/pending_flag.patch eco/eco2/constraints.patch $(wildcard eco/eco2/model.patch eco/eco2/tb.patch)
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

$(ECO2)/rtl.list: eco/eco2/rtl.patch eco/eco2/pending_flag.patch eco/eco1/rtl.patch $(RTL_FILES) | $(ECO2_SRC)/applied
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

# The starts are release 1.0's routed strip and release 1.1's routed top, rebuilt from the frozen inputs and
# ECO 1. Their DEF and GDS must hash to those of the release runs (signoff6 and signoff7), or the ECO would
# patch databases that were never released. Each level's start is checked on its own, so that the strip's
# ECO needs no top.
ECO2_START_HASHES := eco/eco2/start.sha256
# $(call eco2_check_start,FOLDER,LEVEL): the start of LEVEL under FOLDER/build against the release's hashes
eco2_check_start = cd $(1) && grep " build/$(2)/" $(abspath $(ECO2_START_HASHES)) | sha256sum --check --strict
$(ECO2)/strip_start.checked: $(STRIP)/final.def $(STRIP)/final.gds $(ECO2_START_HASHES)
	mkdir -p $(ECO2)
	( $(call eco2_check_start,.,tpg_strip) ) > $(ECO2)/strip_start.hash.txt 2>&1 || \
	    { cat $(ECO2)/strip_start.hash.txt; echo "eco2: the rebuilt strip is not release 1.0's; the ECO stops"; exit 1; }
	cat $(ECO2)/strip_start.hash.txt
	touch $@
$(ECO2)/top_start.checked: $(ECO1)/final.def $(ECO1)/final.gds $(ECO2_START_HASHES)
	mkdir -p $(ECO2)
	( $(call eco2_check_start,.,eco1) ) > $(ECO2)/top_start.hash.txt 2>&1 || \
	    { cat $(ECO2)/top_start.hash.txt; echo "eco2: the rebuilt top is not release 1.1's; the ECO stops"; exit 1; }
	cat $(ECO2)/top_start.hash.txt
	touch $@

# The same check on a strip start whose DEF differs by one placed cell: it must stop the ECO.
.PHONY: eco2-start-fault
eco2-start-fault: $(STRIP)/final.def $(STRIP)/final.gds
	rm -rf build/eco2_start_fault
	mkdir -p build/eco2_start_fault/build/tpg_strip
	cp $(STRIP)/final.gds build/eco2_start_fault/build/tpg_strip/final.gds
	sed '0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( 1\1 /' $(STRIP)/final.def > build/eco2_start_fault/build/tpg_strip/final.def
	if ( $(call eco2_check_start,build/eco2_start_fault,tpg_strip) ); then echo "FAIL  the changed start passed the hash check"; exit 1; \
	else echo "PASS  the changed start stops the ECO"; fi

# ECO stage on the routed strip, its GDS, and its abstract and timing views for the top, one session a corner
.PHONY: eco2-strip eco2-strip-views eco2-top eco2-gds
eco2-strip: $(ECO2_STRIP)/final.gds
$(ECO2_STRIP)/final.odb: $(ECO2)/strip_start.checked eco/eco2/eco_stage.tcl eco/eco2/strip_edits.tcl $(STRIP)/final.odb
	mkdir -p $(ECO2_STRIP)/reports
	cp $(STRIP)/reports/settings.txt $(ECO2_STRIP)/reports/settings.txt
	$(call layout_stage,$(strip_route_env) RESULTS_DIR=$(ECO2_STRIP) START_ODB=$(STRIP)/final.odb EDITS_TCL=eco/eco2/strip_edits.tcl \
	    START_CHAINS=$(STRIP)/reports/scan_chains.txt,eco/eco2/eco_stage.tcl,$(ECO2_STRIP)/logs/eco2.log)
$(ECO2_STRIP)/final.gds: $(ECO2_STRIP)/final.odb flow/gds.tcl
	$(call layout_stage,$(strip_env) RESULTS_DIR=$(ECO2_STRIP),flow/gds.tcl,$(ECO2_STRIP)/logs/gds.log)

eco2-strip-views: $(ECO2_STRIP_VIEWS)/tpg_strip.slow.lib
$(ECO2_STRIP_VIEWS)/tpg_strip.slow.lib: $(ECO2_STRIP)/final.odb flow/tpg_strip/abstract.tcl
	$(call layout_stage,$(strip_env) RESULTS_DIR=$(ECO2_STRIP) CORNER=fast VIEWS_DIR=$(ECO2_STRIP_VIEWS),flow/tpg_strip/abstract.tcl,$(ECO2_STRIP)/logs/12_abstract_fast.log)
	$(call layout_stage,$(strip_env) RESULTS_DIR=$(ECO2_STRIP) CORNER=typ VIEWS_DIR=$(ECO2_STRIP_VIEWS),flow/tpg_strip/abstract.tcl,$(ECO2_STRIP)/logs/12_abstract_typ.log)
	$(call layout_stage,$(strip_env) RESULTS_DIR=$(ECO2_STRIP) CORNER=slow VIEWS_DIR=$(ECO2_STRIP_VIEWS),flow/tpg_strip/abstract.tcl,$(ECO2_STRIP)/logs/12_abstract_slow.log)
$(ECO2_STRIP_VIEWS)/tpg_strip.lef $(ECO2_STRIP_VIEWS)/tpg_strip.typ.lib $(ECO2_STRIP_VIEWS)/tpg_strip.fast.lib: $(ECO2_STRIP_VIEWS)/tpg_strip.slow.lib ;

# ECO stage on the routed top of release 1.1, with the patched copy's constraints and the ECO'd strip's views
eco2_top_env = $(top_route_env) RESULTS_DIR=$(ECO2_TOP) SYNTH_NETLIST=$(ECO2_TOP)/synth/tpg_top.v BLOCKS=tpg_strip:$(ECO2_STRIP_VIEWS) \
               SDC_FILE=$(ECO2_SRC)/constraints/tpg_top.func.sdc SHIFT_SDC_FILE=$(ECO2_SRC)/constraints/tpg_top.shift.sdc
eco2-top: $(ECO2_TOP)/final.odb
$(ECO2_TOP)/final.odb: $(ECO2)/top_start.checked eco/eco2/eco_stage.tcl eco/eco2/top_edits.tcl $(ECO1)/final.odb $(ECO2_TOP)/synth/tpg_top.v \
                       $(ECO2_STRIP_VIEWS)/tpg_strip.slow.lib $(ECO2_TOP_SDC) $(ECO2_SRC)/constraints/tpg_top.shift.sdc
	mkdir -p $(ECO2_TOP)/reports
	cp $(ECO1)/reports/settings.txt $(ECO2_TOP)/reports/settings.txt
	$(call layout_stage,$(eco2_top_env) START_ODB=$(ECO1)/final.odb EDITS_TCL=eco/eco2/top_edits.tcl \
	    START_CHAINS=$(ECO1)/reports/scan_chains.txt,eco/eco2/eco_stage.tcl,$(ECO2_TOP)/logs/eco2.log)
eco2-gds: $(ECO2_TOP)/final.gds
$(ECO2_TOP)/final.gds: $(ECO2_TOP)/final.odb $(ECO2_STRIP)/final.gds flow/gds.tcl
	$(call layout_stage,$(top_env) RESULTS_DIR=$(ECO2_TOP) BLOCKS=tpg_strip:$(ECO2_STRIP_VIEWS) BLOCK_GDS=tpg_strip:$(ECO2_STRIP)/final.gds,flow/gds.tcl,$(ECO2_TOP)/logs/gds.log)

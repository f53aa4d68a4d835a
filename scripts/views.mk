# Hand-off views of both levels of the release for chip integration, all in $(HANDOFF), and their checks

VIEW_LEVELS := tpg_strip tpg_top
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_FILES := $(foreach level,$(VIEW_LEVELS),$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).lef $(HANDOFF)/$(level).v \
                $(HANDOFF)/$(level).pg.v $(HANDOFF)/$(level).nominal.spef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(level).$(corner).lib) \
                $(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(level).$(mode).sdc))
VIEW_CHECKS := build/checks/views
ifeq ($(CHECK_STAGE),final)
OWN_CHECKS += check-views
endif

.PHONY: views view-files check-views check-views-lef check-views-liberty check-views-withdrawn check-views-outline FORCE

# The routed levels first, then each view from them, then the manifest
view-files: layouts
	$(MAKE) --no-print-directory $(HANDOFF)/MANIFEST.tsv

views: view-files
	$(MAKE) --no-print-directory check-views

$(HANDOFF)/MANIFEST.tsv: $(VIEW_FILES) scripts/views_manifest.py FORCE
	python3 scripts/views_manifest.py --out $@ --release "$(RELEASE_DESCRIPTION)" $(VIEW_FILES)

# The release whose top the views hold; it changes only when RELEASE_SET does, and the top's views follow it.
build/release_set: FORCE
	@mkdir -p build; echo $(RELEASE_SET) | cmp -s - $@ || echo $(RELEASE_SET) > $@

# Layouts
$(HANDOFF)/tpg_strip.gds: $(STRIP_FINAL)/final.gds
	mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/tpg_top.gds: $(TOP_FINAL)/final.gds build/release_set
	mkdir -p $(HANDOFF)
	cp $< $@

# The strip's abstract stage writes its LEF and the typ and fast views with the slow one. In release 1.2 the
# ECO'd strip's abstract is written beside the ECO and copied into the hand-off folder.
$(VIEWS)/tpg_strip.lef $(VIEWS)/tpg_strip.typ.lib $(VIEWS)/tpg_strip.fast.lib: $(VIEWS)/tpg_strip.slow.lib ;
ifneq ($(HANDOFF),$(STRIP_ABSTRACT))
$(HANDOFF)/tpg_strip.lef: $(STRIP_ABSTRACT)/tpg_strip.lef
	mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/tpg_strip.%.lib: $(STRIP_ABSTRACT)/tpg_strip.%.lib
	mkdir -p $(HANDOFF)
	cp $< $@
endif

# The top's abstract and timing views, one session per corner, from the release's top, with the release's
# strip views and constraints
top_view_env = $(top_env) RESULTS_DIR=$(TOP_FINAL) BLOCKS=tpg_strip:$(STRIP_ABSTRACT) SDC_FILE=$(TOP_CONSTRAINTS)/tpg_top.func.sdc
TOP_VIEW_INPUTS := $(TOP_FINAL)/final.odb build/release_set flow/tpg_top/abstract.tcl flow/lib.tcl \
                   $(TOP_CONSTRAINTS)/tpg_top.sdc $(TOP_CONSTRAINTS)/tpg_top.func.sdc \
                   $(foreach corner,$(VIEW_CORNERS),$(STRIP_ABSTRACT)/tpg_strip.$(corner).lib)
$(HANDOFF)/tpg_top.lef $(HANDOFF)/tpg_top.slow.lib $(HANDOFF)/tpg_top.typ.lib $(HANDOFF)/tpg_top.fast.lib &: $(TOP_VIEW_INPUTS)
	$(call layout_stage,$(top_view_env) CORNER=fast VIEWS_DIR=$(HANDOFF),flow/tpg_top/abstract.tcl,$(TOP_FINAL)/logs/12_abstract_fast.log)
	$(call layout_stage,$(top_view_env) CORNER=typ VIEWS_DIR=$(HANDOFF),flow/tpg_top/abstract.tcl,$(TOP_FINAL)/logs/12_abstract_typ.log)
	$(call layout_stage,$(top_view_env) CORNER=slow VIEWS_DIR=$(HANDOFF),flow/tpg_top/abstract.tcl,$(TOP_FINAL)/logs/12_abstract_slow.log)

# Netlists and parasitics. The extraction rules that the layout and the sign-off use hold one nominal corner:
# each level is extracted once, into LEVEL.nominal.spef, which the sign-off's corners scale (see the
# manifest's notes).
strip_view_env = $(strip_env) RESULTS_DIR=$(STRIP_FINAL)
$(HANDOFF)/tpg_strip.v $(HANDOFF)/tpg_strip.pg.v $(HANDOFF)/tpg_strip.nominal.spef &: \
        $(STRIP_FINAL)/final.odb build/release_set flow/handoff.tcl flow/lib.tcl flow/wire_rc.tcl
	$(call layout_stage,$(strip_view_env) VIEWS_DIR=$(HANDOFF),flow/handoff.tcl,$(STRIP_FINAL)/logs/13_handoff.log)
$(HANDOFF)/tpg_top.v $(HANDOFF)/tpg_top.pg.v $(HANDOFF)/tpg_top.nominal.spef &: \
        $(TOP_FINAL)/final.odb build/release_set $(STRIP_ABSTRACT)/tpg_strip.slow.lib flow/handoff.tcl flow/lib.tcl flow/wire_rc.tcl
	$(call layout_stage,$(top_view_env) VIEWS_DIR=$(HANDOFF),flow/handoff.tcl,$(TOP_FINAL)/logs/13_handoff.log)

# Plain SDC of each mode, with the three corners loaded and the parasitics read
view_sdc = $(call layout_stage,$(2) CORNERS="$(VIEW_CORNERS)" SPEF=$(HANDOFF)/$(1).nominal.spef SDC_FILE=$(5)/$(1).$(3).sdc \
           SDC_OUT=$(HANDOFF)/$(1).$(3).sdc,flow/handoff_sdc.tcl,$(4)/logs/13_sdc_$(3).log)
$(HANDOFF)/tpg_strip.%.sdc: $(STRIP_FINAL)/final.odb $(HANDOFF)/tpg_strip.nominal.spef constraints/tpg_strip.sdc constraints/tpg_strip.%.sdc flow/handoff_sdc.tcl
	$(call view_sdc,tpg_strip,$(strip_view_env),$*,$(STRIP_FINAL),constraints)
$(HANDOFF)/tpg_top.%.sdc: $(TOP_FINAL)/final.odb build/release_set $(HANDOFF)/tpg_top.nominal.spef $(TOP_CONSTRAINTS)/tpg_top.sdc $(TOP_CONSTRAINTS)/tpg_top.%.sdc flow/handoff_sdc.tcl \
                        $(foreach corner,$(VIEW_CORNERS),$(STRIP_ABSTRACT)/tpg_strip.$(corner).lib)
	$(call view_sdc,tpg_top,$(top_view_env),$*,$(TOP_FINAL),$(TOP_CONSTRAINTS))

# Checks of the views: every check runs, and the target fails if one failed
check-views:
	$(SUBMAKE) check-views-lef check-views-liberty check-views-withdrawn check-views-outline

# LEF pins against the final netlists' ports and the floorplan's pin edges
check-views-lef:
	status=0; for level in $(VIEW_LEVELS); do \
	    python3 scripts/check_block_lef.py --level $$level --lef $(HANDOFF)/$$level.lef \
	        --netlist $(HANDOFF)/$$level.v --pg-netlist $(HANDOFF)/$$level.pg.v || status=1; \
	done; exit $$status

# Each Liberty view read back by the timer alone; a warning fails it
check-views-liberty:
	@mkdir -p $(VIEW_CHECKS); status=0; for level in $(VIEW_LEVELS); do for corner in $(VIEW_CORNERS); do \
	    log=$(VIEW_CHECKS)/liberty_$${level}_$$corner.log; \
	    env LIBERTY=$(HANDOFF)/$$level.$$corner.lib LEVEL=$$level LEF=$(HANDOFF)/$$level.lef \
	        sta -threads 4 -no_splash -exit scripts/check_liberty.tcl > $$log 2>&1 || status=1; \
	    if grep -qiE "warning|error" $$log; then grep -iE "warning|error" $$log | head -5; echo "FAIL  $$log has warnings or errors"; status=1; fi; \
	    grep -E "^(PASS|FAIL)" $$log || { echo "FAIL  $$log has no verdict"; status=1; }; \
	done; done; exit $$status

# No withdrawn SRAM in any file handed over, GDS cell names included
check-views-withdrawn:
	python3 scripts/check_withdrawn.py $(HANDOFF)

# Every layer of each level's GDS inside the outline of its LEF, where the chip's wiring may run right up to it
check-views-outline:
	test -n "$(PYTHON_EXE)" || { echo "FAIL  PYTHON_EXE names no Python with the layout module"; exit 2; }
	status=0; for level in $(VIEW_LEVELS); do \
	    $(PYTHON_EXE) scripts/check_gds_outline.py --gds $(HANDOFF)/$$level.gds --lef $(HANDOFF)/$$level.lef --cell $$level || status=1; \
	done; exit $$status

FORCE:

# Wire capacitance of the routed strip under each extraction rules file of the kit, for the manifest's note
# on the SPEF: make rcx-probe
RCX_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
RCX_PROBE := build/rcx_probe
.PHONY: rcx-probe
rcx-probe:
	test -f $(STRIP)/final.odb || { echo "FAIL  no $(STRIP)/final.odb: build the strip first"; exit 1; }
	$(call layout_stage,DB=$(STRIP)/final.odb OUT=$(RCX_PROBE) RULES="$(foreach name,IHP_rcx_patterns ihp-sg13g2.min.magic ihp-sg13g2.nom.magic ihp-sg13g2.max.magic,$(RCX_KIT)/$(name).rules)",scripts/rcx_rules_probe.tcl,$(RCX_PROBE)/probe.log)
	python3 scripts/spef_total_cap.py $(foreach name,IHP_rcx_patterns ihp-sg13g2.min.magic ihp-sg13g2.nom.magic ihp-sg13g2.max.magic,$(RCX_PROBE)/$(name).spef)

# Waiheke-TPG build: technology views, synthesis and layout of the strip and the top
include tools/tools.mk
-include build/tech/tech.mk

TECH_DIR := $(abspath build/tech)
RTL_FILES := rtl/tpg_pkg.sv $(filter-out rtl/tpg_pkg.sv,$(sort $(wildcard rtl/*.sv)))

STRIP := build/tpg_strip
TOP := build/tpg_top
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_STRIP := $(ECO2)/tpg_strip
ECO2_TOP := $(ECO2)/tpg_top
# the ECO'd strip's abstract and timing views, which the ECO'd top reads
ECO2_STRIP_VIEWS := $(ECO2)/strip_views
# The strip's abstract and timing views from release 1.0's strip, which the release 1.0 top reads
VIEWS := build/views

# The hand-off set: release 1.2 (the strip and the top after ECO 2) unless RELEASE_SET names release 1.1 (the
# strip of release 1.0 and the top after ECO 1) or 1.0, which still rebuild and sign off as released. Each
# level's results, sign-off name and constraints, and the hand-off folder follow it.
RELEASE_SET ?= 1.2
ifeq ($(RELEASE_SET),1.0)
STRIP_SIGNOFF := tpg_strip
STRIP_FINAL := $(STRIP)
STRIP_ABSTRACT := $(VIEWS)
TOP_SIGNOFF := tpg_top
TOP_FINAL := $(TOP)
TOP_CONSTRAINTS := constraints
HANDOFF := $(VIEWS)
RELEASE_DESCRIPTION := 1.0: tpg_strip and tpg_top as frozen
else ifeq ($(RELEASE_SET),1.1)
STRIP_SIGNOFF := tpg_strip
STRIP_FINAL := $(STRIP)
STRIP_ABSTRACT := $(VIEWS)
TOP_SIGNOFF := tpg_top_eco1
TOP_FINAL := $(ECO1)
TOP_CONSTRAINTS := constraints
HANDOFF := $(VIEWS)
RELEASE_DESCRIPTION := 1.1: tpg_strip of release 1.0 and tpg_top after ECO 1 (MONITOR)
else ifeq ($(RELEASE_SET),1.2)
STRIP_SIGNOFF := tpg_strip_eco2
STRIP_FINAL := $(ECO2_STRIP)
STRIP_ABSTRACT := $(ECO2_STRIP_VIEWS)
TOP_SIGNOFF := tpg_top_eco2
TOP_FINAL := $(ECO2_TOP)
TOP_CONSTRAINTS := $(ECO2)/src/constraints
HANDOFF := $(ECO2)/views
RELEASE_DESCRIPTION := 1.2: tpg_strip and tpg_top after ECO 1 and ECO 2 (one core-reset release, transfers keep their acknowledge, pending flag on the data-path reset)
else
$(error RELEASE_SET is 1.0, 1.1 or 1.2, not $(RELEASE_SET))
endif

.PHONY: all tech synth-strip synth-top floorplan-strip place-strip floorplan-top place-top \
        cts-strip route-strip final-strip gds-strip cts-top route-top final-top gds-top \
        abstract-strip check-withdrawn check-floorplan-strip check-floorplan-top equivalence-strip ci-flow clean-strip clean-top
.DELETE_ON_ERROR:

all: place-strip place-top

# Technology views without the withdrawn SRAM
tech: build/tech/tech.tcl
build/tech/tech.tcl: flow/tech_setup.py
	python3 flow/tech_setup.py --out build/tech
	python3 scripts/check_withdrawn.py build/tech/*.list build/tech/tech.mk build/tech/tech.tcl

build/rtl.list: $(RTL_FILES)
	mkdir -p build
	printf '%s\n' $(RTL_FILES) > $@

# Synthesis
synth-strip: $(STRIP)/synth/tpg_strip.v
$(STRIP)/synth/tpg_strip.v: build/rtl.list $(RTL_FILES) tools/synth.tcl constraints/tpg_strip.sdc constraints/tpg_strip.func.sdc build/tech/tech.tcl
	$(call synthesize,tpg_strip,$(STRIP)/synth,constraints/tpg_strip.func.sdc,build/rtl.list)
	python3 scripts/check_withdrawn.py $@

synth-top: $(TOP)/synth/tpg_top.v
# The top reads the strip as a hardened block, by the abstract and timing views that are handed over.
$(TOP)/synth/tpg_top.v: build/rtl.list $(RTL_FILES) tools/synth.tcl constraints/tpg_top.sdc constraints/tpg_top.func.sdc build/tech/tech.tcl \
                        $(VIEWS)/tpg_strip.slow.lib
	$(call synthesize,tpg_top,$(TOP)/synth,constraints/tpg_top.func.sdc,build/rtl.list,block=tpg_strip:$(VIEWS))
	python3 scripts/check_withdrawn.py $@

# Strip layout, one database per stage
strip_env = TECH_DIR=$(TECH_DIR) RESULTS_DIR=$(STRIP) SDC_FILE=constraints/tpg_strip.func.sdc \
            SYNTH_NETLIST=$(STRIP)/synth/tpg_strip.v MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
            PLACE_DENSITY=0.62 SCAN_CHAINS="0 1 2 3" CORNER=slow
STRIP_SDC := constraints/tpg_strip.sdc constraints/tpg_strip.func.sdc

floorplan-strip: $(STRIP)/1_floorplan.odb
$(STRIP)/1_floorplan.odb: $(STRIP)/synth/tpg_strip.v flow/tpg_strip/floorplan.tcl flow/lib.tcl flow/wire_rc.tcl $(STRIP_SDC)
	$(call layout_stage,$(strip_env),flow/tpg_strip/floorplan.tcl,$(STRIP)/logs/1_floorplan.log)
$(STRIP)/2_scan_swap.odb: $(STRIP)/1_floorplan.odb flow/scan_swap.tcl
	$(call layout_stage,$(strip_env),flow/scan_swap.tcl,$(STRIP)/logs/2_scan_swap.log)
$(STRIP)/3_pdn.odb: $(STRIP)/2_scan_swap.odb flow/tpg_strip/pdn.tcl
	$(call layout_stage,$(strip_env),flow/tpg_strip/pdn.tcl,$(STRIP)/logs/3_pdn.log)
$(STRIP)/4_global_place.odb: $(STRIP)/3_pdn.odb flow/global_place.tcl
	$(call layout_stage,$(strip_env),flow/global_place.tcl,$(STRIP)/logs/4_global_place.log)
$(STRIP)/5_scan_stitch.odb: $(STRIP)/4_global_place.odb flow/scan_stitch.tcl
	$(call layout_stage,$(strip_env),flow/scan_stitch.tcl,$(STRIP)/logs/5_scan_stitch.log)
place-strip: $(STRIP)/6_place.odb
$(STRIP)/6_place.odb: $(STRIP)/5_scan_stitch.odb flow/place.tcl
	$(call layout_stage,$(strip_env),flow/place.tcl,$(STRIP)/logs/6_place.log)

# Clock trees and repair at both corners, routing, fill and the final database
strip_route_env = $(strip_env) SHIFT_SDC_FILE=constraints/tpg_strip.shift.sdc CORNERS="slow fast" CTS_MAX_SKEW=0.15 \
                  SETUP_MARGIN=0.05 GRT_SETUP_MARGIN=0.0 HOLD_MARGIN=0.1 ECO_SETUP_MARGIN=0.0 ECO_HOLD_MARGIN=0.05 GRT_METAL2=0.5 GRT_METAL3=0.4 GRT_UPPER=0.15
cts-strip: $(STRIP)/7_cts.odb
$(STRIP)/7_cts.odb: $(STRIP)/6_place.odb flow/cts.tcl
	$(call layout_stage,$(strip_route_env),flow/cts.tcl,$(STRIP)/logs/7_cts.log)
$(STRIP)/8_global_route.odb: $(STRIP)/7_cts.odb flow/global_route.tcl
	$(call layout_stage,$(strip_route_env),flow/global_route.tcl,$(STRIP)/logs/8_global_route.log)
route-strip: $(STRIP)/9_route.odb
$(STRIP)/9_route.odb: $(STRIP)/8_global_route.odb flow/detail_route.tcl
	$(call layout_stage,$(strip_route_env),flow/detail_route.tcl,$(STRIP)/logs/9_route.log)
$(STRIP)/10_eco.odb: $(STRIP)/9_route.odb flow/eco.tcl
	$(call layout_stage,$(strip_route_env),flow/eco.tcl,$(STRIP)/logs/10_eco.log)
final-strip: $(STRIP)/final.odb
$(STRIP)/final.odb: $(STRIP)/10_eco.odb flow/final.tcl
	$(call layout_stage,$(strip_route_env),flow/final.tcl,$(STRIP)/logs/10_final.log)
gds-strip: $(STRIP)/final.gds
$(STRIP)/final.gds: $(STRIP)/final.odb flow/gds.tcl
	$(call layout_stage,$(strip_env),flow/gds.tcl,$(STRIP)/logs/11_gds.log)

# The strip's abstract and timing views, from the routed strip, one session per corner. They are written
# straight into the hand-off folder $(VIEWS), and the top's layout, synthesis and sign-off read them there.
abstract-strip: $(VIEWS)/tpg_strip.slow.lib
$(VIEWS)/tpg_strip.slow.lib: $(STRIP)/final.odb flow/tpg_strip/abstract.tcl
	$(call layout_stage,$(strip_env) CORNER=fast VIEWS_DIR=$(VIEWS),flow/tpg_strip/abstract.tcl,$(STRIP)/logs/12_abstract_fast.log)
	$(call layout_stage,$(strip_env) CORNER=typ VIEWS_DIR=$(VIEWS),flow/tpg_strip/abstract.tcl,$(STRIP)/logs/12_abstract_typ.log)
	$(call layout_stage,$(strip_env) CORNER=slow VIEWS_DIR=$(VIEWS),flow/tpg_strip/abstract.tcl,$(STRIP)/logs/12_abstract_slow.log)

# Top layout with the four strips from their abstract
top_env = TECH_DIR=$(TECH_DIR) RESULTS_DIR=$(TOP) SDC_FILE=constraints/tpg_top.func.sdc \
          SYNTH_NETLIST=$(TOP)/synth/tpg_top.v MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
          PLACE_DENSITY=0.62 SCAN_CHAINS="16 17" BLOCKS=tpg_strip:$(VIEWS) CORNER=slow
TOP_SDC := constraints/tpg_top.sdc constraints/tpg_top.func.sdc

floorplan-top: $(TOP)/1_floorplan.odb
$(TOP)/1_floorplan.odb: $(TOP)/synth/tpg_top.v $(VIEWS)/tpg_strip.slow.lib flow/tpg_top/floorplan.tcl flow/lib.tcl flow/wire_rc.tcl $(TOP_SDC)
	$(call layout_stage,$(top_env),flow/tpg_top/floorplan.tcl,$(TOP)/logs/1_floorplan.log)
$(TOP)/2_scan_swap.odb: $(TOP)/1_floorplan.odb flow/scan_swap.tcl
	$(call layout_stage,$(top_env),flow/scan_swap.tcl,$(TOP)/logs/2_scan_swap.log)
$(TOP)/3_pdn.odb: $(TOP)/2_scan_swap.odb flow/tpg_top/pdn.tcl
	$(call layout_stage,$(top_env),flow/tpg_top/pdn.tcl,$(TOP)/logs/3_pdn.log)
$(TOP)/4_global_place.odb: $(TOP)/3_pdn.odb flow/global_place.tcl
	$(call layout_stage,$(top_env),flow/global_place.tcl,$(TOP)/logs/4_global_place.log)
$(TOP)/5_scan_stitch.odb: $(TOP)/4_global_place.odb flow/scan_stitch.tcl
	$(call layout_stage,$(top_env),flow/scan_stitch.tcl,$(TOP)/logs/5_scan_stitch.log)
place-top: $(TOP)/6_place.odb
$(TOP)/6_place.odb: $(TOP)/5_scan_stitch.odb flow/place.tcl
	$(call layout_stage,$(top_env),flow/place.tcl,$(TOP)/logs/6_place.log)

# The top's trees reach the strips' clock pins early by the insertion delay of their timing views.
# Metal3 keeps 30% of its tracks for pin access at the top: the band's logic uses 18% of the layer, and with
# 35% held back the repairs' cells left one gcell edge beside a TopMetal1 strap one track over the held-back
# capacity (top_route6 in the run records).
top_route_env = $(top_env) SHIFT_SDC_FILE=constraints/tpg_top.shift.sdc CORNERS="slow fast" CTS_MAX_SKEW=0.15 \
                SETUP_MARGIN=0.2 GRT_SETUP_MARGIN=0.2 HOLD_MARGIN=0.1 ECO_SETUP_MARGIN=0.2 ECO_HOLD_MARGIN=0.05 REPAIR_MAX_SLEW=0.6 GRT_METAL2=0.2 GRT_METAL3=0.3 GRT_UPPER=0.1
cts-top: $(TOP)/7_cts.odb
$(TOP)/7_cts.odb: $(TOP)/6_place.odb flow/cts.tcl
	$(call layout_stage,$(top_route_env),flow/cts.tcl,$(TOP)/logs/7_cts.log)
$(TOP)/8_global_route.odb: $(TOP)/7_cts.odb flow/global_route.tcl
	$(call layout_stage,$(top_route_env),flow/global_route.tcl,$(TOP)/logs/8_global_route.log)
route-top: $(TOP)/9_route.odb
$(TOP)/9_route.odb: $(TOP)/8_global_route.odb flow/detail_route.tcl
	$(call layout_stage,$(top_route_env),flow/detail_route.tcl,$(TOP)/logs/9_route.log)
$(TOP)/10_eco.odb: $(TOP)/9_route.odb flow/eco.tcl
	$(call layout_stage,$(top_route_env),flow/eco.tcl,$(TOP)/logs/10_eco.log)
final-top: $(TOP)/final.odb
$(TOP)/final.odb: $(TOP)/10_eco.odb flow/final.tcl
	$(call layout_stage,$(top_route_env),flow/final.tcl,$(TOP)/logs/10_final.log)
gds-top: $(TOP)/final.gds
$(TOP)/final.gds: $(TOP)/final.odb $(STRIP)/final.gds flow/gds.tcl
	$(call layout_stage,$(top_env) BLOCK_GDS=tpg_strip:$(STRIP)/final.gds,flow/gds.tcl,$(TOP)/logs/11_gds.log)

# Clock arrival on the final databases at every corner, for the clocking section of the specification
CLOCK_ARRIVAL := $(foreach level,tpg_strip tpg_top,$(foreach corner,slow typ fast,build/clock_arrival/$(level)_$(corner).txt))
.PHONY: clock-arrival
clock-arrival: $(CLOCK_ARRIVAL)
	cat $^
$(CLOCK_ARRIVAL): THREADS = 4
build/clock_arrival/tpg_strip_%.txt: $(STRIP)/final.odb scripts/clock_arrival.tcl
	$(call layout_stage,$(strip_env) CORNER=$* REPORT=$@,scripts/clock_arrival.tcl,build/clock_arrival/tpg_strip_$*.log)
build/clock_arrival/tpg_top_%.txt: $(TOP)/final.odb $(VIEWS)/tpg_strip.slow.lib scripts/clock_arrival.tcl
	$(call layout_stage,$(top_env) CORNER=$* REPORT=$@,scripts/clock_arrival.tcl,build/clock_arrival/tpg_top_$*.log)

# Pin tables of the integration notes, from the top's routed DEF
.PHONY: pin-table
pin-table: doc/integration_pins.rst
doc/integration_pins.rst: $(TOP)/final.def scripts/pin_table.py
	python3 scripts/pin_table.py $< --out $@

# Checks of the flow
check-withdrawn: build/tech/tech.tcl
	python3 scripts/check_withdrawn.py build/tech/*.list build/tech/tech.mk build/tech/tech.tcl \
	    $(wildcard $(STRIP)/synth/tpg_strip.v $(TOP)/synth/tpg_top.v $(STRIP)/*.def $(TOP)/*.def)

$(STRIP)/reports/ci_checks.txt: $(STRIP)/5_scan_stitch.odb flow/ci_checks.tcl
	$(call layout_stage,$(strip_env) STAGE=5_scan_stitch,flow/ci_checks.tcl,$(STRIP)/logs/ci_checks.log)
	$(call unmatched_constraints,$(STRIP)/logs/ci_checks.log)

# The floorplan and scan targets, on the legalized copy of the stitched stage and on the placed stage
check-floorplan-strip: $(STRIP)/reports/ci_checks.txt
	python3 scripts/check_floorplan.py --level tpg_strip --results $(STRIP) --def $(STRIP)/reports/5_scan_stitch.legal.def
	if [ -f $(STRIP)/6_place.def ]; then python3 scripts/check_floorplan.py --level tpg_strip --results $(STRIP) --stage 6_place; fi

check-floorplan-top: $(TOP)/6_place.odb
	python3 scripts/check_floorplan.py --level tpg_top --results $(TOP) --stage 6_place

# Equivalence of the stitched strip netlist with the RTL, in functional mode
equivalence-strip: $(STRIP)/equivalence/proved
$(STRIP)/equivalence/proved: $(STRIP)/5_scan_stitch.odb flow/write_netlist.tcl tools/equivalence_job.yaml $(RTL_FILES)
	rm -rf $(STRIP)/equivalence
	mkdir -p $(STRIP)/equivalence/net $(STRIP)/equivalence/ref
	$(call layout_stage,$(strip_env) STAGE=5_scan_stitch NETLIST_OUT=$(STRIP)/equivalence/net/tpg_strip.v,flow/write_netlist.tcl,$(STRIP)/logs/equivalence_netlist.log)
	$(call reference,tpg_strip,$(STRIP)/equivalence/ref/tpg_strip.v,$(RTL_FILES))
	cp -r $(STRIP)/synth/stages $(STRIP)/equivalence/stages
	$(call equivalence_job,$(STRIP)/equivalence,tpg_strip,'core_clk'$(comma) 'ring_clk')
	$(call equivalence,$(STRIP)/equivalence)
	touch $@

# CI: the strip through global placement and stitching, its checks, the proof and the floorplan check
ci-flow: tech
	$(MAKE) $(STRIP)/reports/ci_checks.txt
	$(MAKE) check-withdrawn
	$(MAKE) equivalence-strip
	$(MAKE) check-floorplan-strip

clean-strip:
	rm -rf $(STRIP)
clean-top:
	rm -rf $(TOP)

include ci.mk
include scripts/checks.mk
include scripts/views.mk
include eco/eco1/eco1.mk
include eco/eco2/eco2.mk

# Sign-off: every level rebuilt to GDS, the ECOs of the release on them, and the hand-off views written, the
# sign-off of the release's strip and then of its top, each a whole run, then the project's own checks on the
# release's layouts, the views' among them. OWN_CHECKS names the make targets of those checks; every one runs, and
# the target fails unless both levels give SIGNOFF PASS and every own check passed. An OPEN verdict exits 0
# from the command, so the verdict is read from each level's report.
OWN_CHECKS ?=
SIGNOFF_JOBS ?= 8
# RELEASE=1 applies the command's release bars (nothing may be open); RECORD=1 writes the runs' figures
# into runs/signoff.csv, to be committed after a change that moves them.
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)

.PHONY: signoff layouts
# The ECO'd strip's sign-off reads the patched copy's synthesis, which the strip's ECO stage does not need,
# so release 1.2 builds it here.
layouts:
	$(MAKE) gds-strip
	$(MAKE) abstract-strip
	$(MAKE) gds-top
	$(if $(filter 1.1 1.2,$(RELEASE_SET)),$(MAKE) eco1-gds)
	$(if $(filter 1.2,$(RELEASE_SET)),$(MAKE) eco2-synth-strip eco2-strip eco2-strip-views eco2-gds)

# The sign-off runs stand on a line of their own, without $(MAKE), so that make -n prints them and runs
# nothing.
signoff: layouts view-files
	@mkdir -p build/signoff; rm -f build/signoff/failed.txt; \
	signoff run signoff/$(STRIP_SIGNOFF).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(STRIP_SIGNOFF); \
	signoff run signoff/$(TOP_SIGNOFF).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP_SIGNOFF)
	@$(call signoff_verdicts,build/signoff,build/signoff/failed.txt)
	@for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || echo $$check >> build/signoff/failed.txt; \
	done
	@if [ -s build/signoff/failed.txt ]; then echo "signoff: not signed off: $$(tr '\n' ' ' < build/signoff/failed.txt)"; exit 1; fi; \
	echo "signoff: release $(RELEASE_SET), $(STRIP_SIGNOFF) and $(TOP_SIGNOFF) SIGNOFF PASS, every own check passed"

# $(call signoff_verdicts,FOLDER,LIST): appends each level whose report is missing or not PASS to LIST
signoff_verdicts = for level in $(STRIP_SIGNOFF) $(TOP_SIGNOFF); do \
	    verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(1)/$$level/report.json 2>/dev/null || echo "no report"); \
	    [ "$$verdict" = PASS ] || echo "$$level ($$verdict)" >> $(2); \
	done

# Pictures of the routed levels for the run records: make pictures RUN=name
RUN ?= latest
.PHONY: pictures
pictures:
	env QT_QPA_PLATFORM=offscreen TECH_TCL=$(TECH_DIR)/tech.tcl DEF=$(STRIP_FINAL)/final.def IMAGE=runs/pictures/$(STRIP_SIGNOFF)_$(RUN).jpg \
	    openroad -threads 2 -no_splash -exit scripts/layout_picture.tcl > $(STRIP_FINAL)/logs/picture.log 2>&1
	env QT_QPA_PLATFORM=offscreen TECH_TCL=$(TECH_DIR)/tech.tcl DEF=$(TOP_FINAL)/final.def IMAGE=runs/pictures/$(TOP_SIGNOFF)_$(RUN).jpg \
	    EXTRA_LEF=$(STRIP_ABSTRACT)/tpg_strip.lef openroad -threads 2 -no_splash -exit scripts/layout_picture.tcl > $(TOP_FINAL)/logs/picture.log 2>&1
	ls -l runs/pictures/$(STRIP_SIGNOFF)_$(RUN).jpg runs/pictures/$(TOP_SIGNOFF)_$(RUN).jpg

# ECO 1: MONITOR in the spike filter, on the routed top of release 1.0

ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/model.patch eco/eco1/tb.patch)
ECO1_RTL_FILES = $(patsubst %,$(ECO1_SRC)/%,$(RTL_FILES))

.PHONY: eco1-source eco1-synth

# Patched copy of the sources
eco1-source: $(ECO1_SRC)/applied
$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; done
	touch $@

# The synthesis follows the RTL and its patch alone, not the model's or the testbench's.
$(ECO1)/rtl.list: eco/eco1/rtl.patch $(RTL_FILES) | $(ECO1_SRC)/applied
	printf '%s\n' $(ECO1_RTL_FILES) > $@

# Synthesis of the patched copy, with the release's script, constraints and strip views
eco1-synth: $(ECO1)/synth/tpg_top.v
$(ECO1)/synth/tpg_top.v: $(ECO1)/rtl.list tools/synth.tcl constraints/tpg_top.sdc constraints/tpg_top.func.sdc \
                         build/tech/tech.tcl $(VIEWS)/tpg_strip.slow.lib
	$(call synthesize,tpg_top,$(ECO1)/synth,constraints/tpg_top.func.sdc,$(ECO1)/rtl.list,block=tpg_strip:$(VIEWS))
	python3 scripts/check_withdrawn.py $@

# The start is release 1.0's routed top, rebuilt from the frozen inputs. Its DEF and GDS must hash to those
# of the release run (signoff6), or the ECO would patch a database that was never released.
ECO1_START_HASHES := eco/eco1/start.sha256
# $(call eco1_check_start,FOLDER): the start under FOLDER/build/tpg_top against the release's hashes
eco1_check_start = cd $(1) && sha256sum --check --strict $(abspath $(ECO1_START_HASHES))
$(ECO1)/start.checked: $(TOP)/final.def $(TOP)/final.gds $(ECO1_START_HASHES)
	mkdir -p $(ECO1)
	( $(call eco1_check_start,.) ) > $(ECO1)/start.hash.txt 2>&1 || \
	    { cat $(ECO1)/start.hash.txt; echo "eco1: the rebuilt top is not release 1.0's; the ECO stops"; exit 1; }
	cat $(ECO1)/start.hash.txt
	touch $@

# The same check on a start whose DEF differs by one placed cell: it must stop the ECO.
.PHONY: eco1-start-fault
eco1-start-fault: $(TOP)/final.def $(TOP)/final.gds
	rm -rf build/eco1_start_fault
	mkdir -p build/eco1_start_fault/build/tpg_top
	cp $(TOP)/final.gds build/eco1_start_fault/build/tpg_top/final.gds
	sed '0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( 1\1 /' $(TOP)/final.def > build/eco1_start_fault/build/tpg_top/final.def
	if ( $(call eco1_check_start,build/eco1_start_fault) ); then echo "FAIL  the changed start passed the hash check"; exit 1; \
	else echo "PASS  the changed start stops the ECO"; fi

# The patch: new flops, their cones and the monitor gates, from the start's netlist and the new synthesis
ECO1_LIBERTY := $(TECH_CELL_LIB_SLOW) $(VIEWS)/tpg_strip.slow.lib
$(ECO1)/patch/patch.tcl: $(ECO1)/start.checked $(ECO1)/synth/tpg_top.v eco/eco1/patch.py $(TOP)/final.v $(TOP)/reports/scan_chains.txt
	python3 eco/eco1/patch.py --start $(TOP)/final.v --start-def $(TOP)/final.def --new $(ECO1)/synth/tpg_top.v \
	    $(foreach lib,$(ECO1_LIBERTY),--liberty $(lib)) --chains $(TOP)/reports/scan_chains.txt --out $(ECO1)/patch \
	    > $(ECO1)/patch.log 2>&1 || { tail -20 $(ECO1)/patch.log; exit 1; }
	cat $(ECO1)/patch.log

# The ECO stage on the routed top, then its GDS
.PHONY: eco1 eco1-gds
eco1: $(ECO1)/final.odb
$(ECO1)/final.odb: $(ECO1)/patch/patch.tcl eco/eco1/eco_stage.tcl $(TOP)/final.odb
	mkdir -p $(ECO1)/reports
	cp $(TOP)/reports/settings.txt $(ECO1)/reports/settings.txt
	$(call layout_stage,$(top_route_env) RESULTS_DIR=$(ECO1) START_ODB=$(TOP)/final.odb PATCH_TCL=$(ECO1)/patch/patch.tcl,eco/eco1/eco_stage.tcl,$(ECO1)/logs/eco1.log)
	cp $(ECO1)/patch/scan_chains.txt $(ECO1)/reports/scan_chains.txt
eco1-gds: $(ECO1)/final.gds
$(ECO1)/final.gds: $(ECO1)/final.odb $(STRIP)/final.gds flow/gds.tcl
	$(call layout_stage,$(top_env) RESULTS_DIR=$(ECO1) BLOCK_GDS=tpg_strip:$(STRIP)/final.gds,flow/gds.tcl,$(ECO1)/logs/gds.log)

# Own checks of both levels, for what the sign-off command does not measure. The Makefile's signoff target
# runs $(OWN_CHECKS) after the command; CHECK_STAGE=6_place runs them on the placed databases instead.
include tools/checks_tools.mk

CHECK_STAGE ?= final
CHECKS := build/checks/$(CHECK_STAGE)
CHECK_STRIP := $(STRIP_FINAL)
CHECK_TOP := $(TOP_FINAL)
STRIP_VIEWS := $(STRIP_ABSTRACT)
CHECK_TECH := $(abspath build/tech)
# the trees exist from the clock tree stage on
CHECK_CLOCK_TREE ?= $(if $(filter 1_% 2_% 3_% 4_% 5_% 6_%,$(CHECK_STAGE)),0,1)

OWN_CHECKS := check-scan-shift check-reset-x check-flat-timing check-clock-trees check-power-grid \
              check-tm2-spacing check-macro-pin-resets check-floorplan-final \
              $(if $(filter 1.2,$(RELEASE_SET)),check-first-access-skew check-data-path-reset-late)

KIT_MODELS = $(dir $(filter %/sg13g2_stdcell.v,$(TECH_VERILOG)))sg13g2_udp.v $(TECH_VERILOG)
model_words = $(foreach file,$(KIT_MODELS),--model $(file))
corner_libs = $(TECH_CELL_LIB_$(1)) $(TECH_MACRO_LIB_$(1))
upper = $(subst slow,SLOW,$(subst fast,FAST,$(subst typ,TYP,$(1))))
# $(call part,N,MODE-CORNER...): one word of a run's name
part = $(word $(1),$(subst -, ,$(2)))
# the sign-off's names of the corners
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

# Views that the timing and grid checks read: the sign-off's netlist, extracted parasitics and grid analysis
# of the final layout, or our own from the stage's DEF (CHECK_VIEWS=own), whose parasitics are extracted
# with one RC for both corners once routed, estimated from placement before, and whose grid analysis
# takes the timer's default activity
CHECK_VIEWS ?= $(if $(filter final,$(CHECK_STAGE)),signoff,own)
# the sign-off's folder of a level: the release's strip and top sign off as $(STRIP_SIGNOFF) and $(TOP_SIGNOFF)
signoff_dir = build/signoff/$(if $(filter tpg_top,$(1)),$(TOP_SIGNOFF),$(STRIP_SIGNOFF))
# each level's constraints: the top's are the patched copy's in release 1.2
level_constraints = $(if $(filter tpg_top,$(1)),$(TOP_CONSTRAINTS),constraints)
ifeq ($(CHECK_VIEWS),signoff)
timing_netlist = $(call signoff_dir,$(1))/layout/final.v
timing_spef = $(call signoff_dir,$(1))/parasitics/$(SIGNOFF_CORNER_$(2)).spef
power_grid_dir = $(call signoff_dir,$(1))/ir
else
timing_netlist = $(CHECKS)/$(1)/netlist.v
timing_spef = $(CHECKS)/$(1)/parasitics.spef
power_grid_dir = $(CHECKS)/$(1)/power_grid
endif

# Netlists that the simulations and the reset check read; the bad inputs of tests/cases name their own
CHECK_NETLIST_tpg_strip ?= $(CHECKS)/tpg_strip/netlist.v
CHECK_NETLIST_tpg_top ?= $(CHECKS)/tpg_top/netlist.v

.PHONY: own-checks $(OWN_CHECKS) check-first-access-skew check-first-access-skew-rtl check-first-access-skew-final \
        check-first-access-skew-fault check-data-path-reset-late check-data-path-reset-late-rtl \
        check-data-path-reset-late-final check-data-path-reset-late-fault check-scan-shift-strip check-scan-shift-top check-reset-x-strip check-reset-x-top \
        check-macro-pin-resets-synth check-macro-pin-resets-final check-floorplan-final-strip check-floorplan-final-top

# Every check, and every run of a check, goes to its end whatever the others give, one at a time, since each
# takes four threads.
SUBMAKE = $(MAKE) -j1 -k -f $(firstword $(MAKEFILE_LIST))
own-checks:
	$(SUBMAKE) $(OWN_CHECKS)

# Netlists and parasitics of the stage's DEFs
$(CHECKS)/tpg_strip/netlist.v: $(CHECK_STRIP)/$(CHECK_STAGE).def scripts/level_views.tcl
	mkdir -p $(dir $@)
	env TECH_DIR=$(CHECK_TECH) DEF=$< NETLIST=$@ SPEF=$(CHECKS)/tpg_strip/parasitics.spef \
	    openroad -threads 4 -no_splash -exit scripts/level_views.tcl > $(dir $@)views.log 2>&1 || { tail -20 $(dir $@)views.log; exit 1; }
$(CHECKS)/tpg_top/netlist.v: $(CHECK_TOP)/$(CHECK_STAGE).def $(STRIP_VIEWS)/tpg_strip.lef scripts/level_views.tcl
	mkdir -p $(dir $@)
	env TECH_DIR=$(CHECK_TECH) DEF=$< NETLIST=$@ BLOCK_LEFS=$(STRIP_VIEWS)/tpg_strip.lef BLOCK_LIBS=$(STRIP_VIEWS)/tpg_strip.slow.lib \
	    SPEF=$(CHECKS)/tpg_top/parasitics.spef \
	    openroad -threads 4 -no_splash -exit scripts/level_views.tcl > $(dir $@)views.log 2>&1 || { tail -20 $(dir $@)views.log; exit 1; }
$(CHECKS)/tpg_strip/parasitics.spef: $(CHECKS)/tpg_strip/netlist.v
$(CHECKS)/tpg_top/parasitics.spef: $(CHECKS)/tpg_top/netlist.v
build/signoff/%/layout/final.v:
	@echo "FAIL  $@ is missing: the sign-off of that level has not run"; exit 1

# Scan shift through every chain
check-scan-shift:
	$(SUBMAKE) check-scan-shift-strip check-scan-shift-top
check-scan-shift-strip: $(CHECK_NETLIST_tpg_strip)
	python3 scripts/scan_shift.py prepare --top tpg_strip --netlist $< $(model_words) \
	    --chains $(CHECK_STRIP)/reports/scan_chains.txt --out $(CHECKS)/scan_shift/tpg_strip
	$(call gate_simulate,$(CHECKS)/scan_shift/tpg_strip)
	python3 scripts/scan_shift.py judge --out $(CHECKS)/scan_shift/tpg_strip > $(CHECKS)/scan_shift/tpg_strip.txt; \
	    status=$$?; cat $(CHECKS)/scan_shift/tpg_strip.txt; exit $$status
check-scan-shift-top: $(CHECK_NETLIST_tpg_top) $(CHECK_NETLIST_tpg_strip)
	python3 scripts/scan_shift.py prepare --top tpg_top --netlist $< --netlist $(CHECK_NETLIST_tpg_strip) $(model_words) \
	    --chains $(CHECK_TOP)/reports/scan_chains.txt --block-chains $(CHECK_STRIP)/reports/scan_chains.txt \
	    --out $(CHECKS)/scan_shift/tpg_top
	$(call gate_simulate,$(CHECKS)/scan_shift/tpg_top)
	python3 scripts/scan_shift.py judge --out $(CHECKS)/scan_shift/tpg_top > $(CHECKS)/scan_shift/tpg_top.txt; \
	    status=$$?; cat $(CHECKS)/scan_shift/tpg_top.txt; exit $$status

# Control outputs and SRAM enables known after reset, from unknown registers
check-reset-x:
	$(SUBMAKE) check-reset-x-strip check-reset-x-top
check-reset-x-strip: $(CHECK_NETLIST_tpg_strip)
	python3 scripts/reset_x.py prepare --top tpg_strip --netlist $< $(model_words) --out $(CHECKS)/reset_x/tpg_strip
	$(call gate_simulate,$(CHECKS)/reset_x/tpg_strip)
	python3 scripts/reset_x.py judge --out $(CHECKS)/reset_x/tpg_strip > $(CHECKS)/reset_x/tpg_strip.txt; \
	    status=$$?; cat $(CHECKS)/reset_x/tpg_strip.txt; exit $$status
check-reset-x-top: $(CHECK_NETLIST_tpg_top) $(CHECK_NETLIST_tpg_strip)
	python3 scripts/reset_x.py prepare --top tpg_top --netlist $< --netlist $(CHECK_NETLIST_tpg_strip) $(model_words) \
	    --out $(CHECKS)/reset_x/tpg_top
	$(call gate_simulate,$(CHECKS)/reset_x/tpg_top)
	python3 scripts/reset_x.py judge --out $(CHECKS)/reset_x/tpg_top > $(CHECKS)/reset_x/tpg_top.txt; \
	    status=$$?; cat $(CHECKS)/reset_x/tpg_top.txt; exit $$status

# Flat timing of the top with the strips' netlists, both modes at the slow and fast corners
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-$(mode)-$(corner)))
.PHONY: $(FLAT_RUNS)
check-flat-timing:
	$(SUBMAKE) $(FLAT_RUNS)
flat-timing-%: mode = $(call part,1,$*)
flat-timing-%: corner = $(call part,2,$*)
flat-timing-%: run = $(CHECKS)/flat_timing/$(mode)_$(corner)
$(FLAT_RUNS): flat-timing-%: $(call timing_netlist,tpg_top) $(call timing_netlist,tpg_strip)
	mkdir -p $(CHECKS)/flat_timing
	env TOP_NETLIST=$(call timing_netlist,tpg_top) STRIP_NETLIST=$(call timing_netlist,tpg_strip) \
	    TOP_SPEF=$(call timing_spef,tpg_top,$(corner)) STRIP_SPEF=$(call timing_spef,tpg_strip,$(corner)) \
	    LIBERTY="$(call corner_libs,$(call upper,$(corner)))" SDC=$(TOP_CONSTRAINTS)/tpg_top.$(mode).sdc MODE=$(mode) \
	    CORNER=$(corner) REPORT=$(run).txt CLOCK_TREE=$(CHECK_CLOCK_TREE) \
	    sta -threads 4 -no_splash -exit scripts/flat_timing.tcl > $(run).log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(run).log || tail -5 $(run).log; exit $$status

# Clock trees of each level: insertion delay, skew and slew, in both modes at every corner
CLOCK_RUNS := $(foreach level,tpg_strip tpg_top,$(foreach mode,func shift,$(foreach corner,slow typ fast,clock-tree-$(level)-$(mode)-$(corner))))
.PHONY: $(CLOCK_RUNS)
check-clock-trees:
	$(SUBMAKE) $(CLOCK_RUNS)
clock-tree-%: level = $(call part,1,$*)
clock-tree-%: mode = $(call part,2,$*)
clock-tree-%: corner = $(call part,3,$*)
clock-tree-%: run = $(CHECKS)/clock_trees/$(level)_$(mode)_$(corner)
$(CLOCK_RUNS): clock-tree-%: $(call timing_netlist,tpg_top) $(call timing_netlist,tpg_strip)
	mkdir -p $(CHECKS)/clock_trees
	env NETLIST=$(call timing_netlist,$(level)) TOP=$(level) SPEF=$(call timing_spef,$(level),$(corner)) \
	    LIBERTY="$(call corner_libs,$(call upper,$(corner))) $(if $(filter tpg_top,$(level)),$(STRIP_VIEWS)/tpg_strip.$(corner).lib)" \
	    SDC=$(call level_constraints,$(level))/$(level).$(mode).sdc MODE=$(mode) CORNER=$(corner) CLOCK_TREE=$(CHECK_CLOCK_TREE) REPORT=$(run).txt \
	    sta -threads 4 -no_splash -exit scripts/clock_tree.tcl > $(run).log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|N/A)" $(run).log || tail -5 $(run).log; exit $$status

# Static drop of both levels together, and the grids' current density
ifeq ($(CHECK_VIEWS),own)
$(CHECKS)/tpg_strip/power_grid/VDD.current.csv: $(CHECK_STRIP)/$(CHECK_STAGE).def scripts/power_grid.tcl
	mkdir -p $(dir $@)
	env TECH_DIR=$(CHECK_TECH) DEF=$< SDC=constraints/tpg_strip.func.sdc OUT=$(dir $@) \
	    openroad -threads 4 -no_splash -exit scripts/power_grid.tcl > $(dir $@)power_grid.log 2>&1 || { tail -20 $(dir $@)power_grid.log; exit 1; }
$(CHECKS)/tpg_top/power_grid/VDD.current.csv: $(CHECK_TOP)/$(CHECK_STAGE).def $(CHECKS)/tpg_strip/power_grid/VDD.current.csv scripts/power_grid.tcl
	mkdir -p $(dir $@)
	strip_watts=$$(awk '$$1 == "Total" { print $$5 }' $(CHECKS)/tpg_strip/power_grid/power.txt); \
	env TECH_DIR=$(CHECK_TECH) DEF=$< SDC=$(TOP_CONSTRAINTS)/tpg_top.func.sdc OUT=$(dir $@) BLOCK_LEFS=$(STRIP_VIEWS)/tpg_strip.lef \
	    BLOCK_LIBS=$(STRIP_VIEWS)/tpg_strip.typ.lib BLOCK_POWER=tpg_strip:$$strip_watts \
	    openroad -threads 4 -no_splash -exit scripts/power_grid.tcl > $(dir $@)power_grid.log 2>&1 || { tail -20 $(dir $@)power_grid.log; exit 1; }
check-power-grid: $(CHECKS)/tpg_strip/power_grid/VDD.current.csv $(CHECKS)/tpg_top/power_grid/VDD.current.csv
endif
check-power-grid:
	mkdir -p $(CHECKS)
	python3 scripts/check_power_grid.py --supply 1.2 --limit-pct 3.0 \
	    --level tpg_strip $(call power_grid_dir,tpg_strip) $(CHECK_STRIP)/$(CHECK_STAGE).def \
	    --level tpg_top $(call power_grid_dir,tpg_top) $(CHECK_TOP)/$(CHECK_STAGE).def \
	    --tech-lef $(TECH_TECH_LEF) $(foreach lef,$(TECH_CELL_LEF) $(TECH_MACRO_LEF) $(STRIP_VIEWS)/tpg_strip.lef,--lef $(lef)) \
	    > $(CHECKS)/power_grid.txt; status=$$?; cat $(CHECKS)/power_grid.txt; exit $$status

# TopMetal2 wide-line spacing on the layouts: the GDS once it exists, the DEF before
check-tm2-spacing:
	mkdir -p $(CHECKS)
	status=0; for layout in $(foreach dir,$(CHECK_STRIP) $(CHECK_TOP),$(dir)/$(CHECK_STAGE).$(if $(filter final,$(CHECK_STAGE)),gds,def)); do \
	    level=$$(basename $$(dirname $$layout)); \
	    python3 scripts/check_tm2_spacing.py $$layout --map $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	        $(foreach lef,$(TECH_TECH_LEF) $(TECH_CELL_LEF) $(TECH_MACRO_LEF) $(STRIP_VIEWS)/tpg_strip.lef,--lef $(lef)) \
	        --report $(CHECKS)/tm2_spacing_$$level.lyrdb 2> $(CHECKS)/tm2_spacing_$$level.log || status=1; \
	done; exit $$status

# No register on an SRAM pin's fan-in with an asynchronous reset, in the synthesized and the final strip
check-macro-pin-resets:
	$(SUBMAKE) check-macro-pin-resets-synth check-macro-pin-resets-final
check-macro-pin-resets-synth: $(CHECK_STRIP)/synth/tpg_strip.v
	env NETLIST=$< TOP=tpg_strip LIBERTY="$(call corner_libs,SLOW)" sta -threads 4 -no_splash -exit scripts/check_macro_pin_resets.tcl
check-macro-pin-resets-final: $(CHECK_NETLIST_tpg_strip)
	env NETLIST=$< TOP=tpg_strip LIBERTY="$(call corner_libs,SLOW)" sta -threads 4 -no_splash -exit scripts/check_macro_pin_resets.tcl

# The floorplan and scan targets of the CI check, held again on the stage's DEF
check-floorplan-final:
	$(SUBMAKE) check-floorplan-final-strip check-floorplan-final-top
check-floorplan-final-strip:
	python3 scripts/check_floorplan.py --level tpg_strip --results $(CHECK_STRIP) --def $(CHECK_STRIP)/$(CHECK_STAGE).def
check-floorplan-final-top:
	python3 scripts/check_floorplan.py --level tpg_top --results $(CHECK_TOP) --def $(CHECK_TOP)/$(CHECK_STAGE).def

# The testbench's run first_access_skew gives one strip's core reset pin a 2.5 ns late copy of the reset. It
# reaches into the design, which the sign-off's bench rules forbid, so it is built only with TPG_RESET_SKEW and
# runs here: on release 1.2's patched copy and on its final netlists, where TPG_FLAT_TOP names the nets inside
# the flat top that the build's other forcing run reaches. Seen to fail: make
# check-first-access-skew-fault runs it on release 1.1's RTL.
SKEW_RUN := $(CHECKS)/first_access_skew
SKEW_WORDS := +define+TPG_RESET_SKEW +test=first_access_skew
SKEW_BENCH = $(ECO2_SRC)/model/tpg_model_pkg.sv $(ECO2_SRC)/tb/tpg_tb_pkg.sv $(ECO2_SRC)/tb/tpg_top_tb.sv
# $(call skew_judge,DIR,LABEL): passes only on exit 0 and the bench's own verdict
skew_judge = if [ "$$(cat $(1)/sim.status)" = 0 ] && grep -q "^BENCH PASS" $(1)/sim.log; then echo "PASS  first_access_skew on $(2)"; \
	else grep -E "BENCH FAIL|mismatch" $(1)/sim.log | head -5; echo "FAIL  first_access_skew on $(2), see $(1)/sim.log"; exit 1; fi
check-first-access-skew:
	$(SUBMAKE) check-first-access-skew-rtl check-first-access-skew-final
check-first-access-skew-rtl: $(ECO2_SRC)/applied
	mkdir -p $(SKEW_RUN)/rtl
	printf '%s\n' $(abspath $(KIT_MODELS) $(ECO2_RTL_FILES) $(SKEW_BENCH)) > $(SKEW_RUN)/rtl/files.f
	$(call bench_simulate,$(SKEW_RUN)/rtl,$(SKEW_WORDS))
	@$(call skew_judge,$(SKEW_RUN)/rtl,the patched copy's RTL)
check-first-access-skew-final: $(ECO2_SRC)/applied $(CHECK_NETLIST_tpg_top) $(CHECK_NETLIST_tpg_strip)
	mkdir -p $(SKEW_RUN)/final
	printf '%s\n' $(abspath $(KIT_MODELS) $(CHECK_NETLIST_tpg_strip) $(CHECK_NETLIST_tpg_top) $(ECO2_SRC)/rtl/tpg_pkg.sv $(SKEW_BENCH)) > $(SKEW_RUN)/final/files.f
	$(call bench_simulate,$(SKEW_RUN)/final,$(SKEW_WORDS) +define+TPG_FLAT_TOP)
	@$(call skew_judge,$(SKEW_RUN)/final,the final netlists)
check-first-access-skew-fault: $(ECO2_SRC)/applied $(ECO1_SRC)/applied
	mkdir -p $(SKEW_RUN)/fault
	printf '%s\n' $(abspath $(KIT_MODELS) $(ECO1_RTL_FILES) $(SKEW_BENCH)) > $(SKEW_RUN)/fault/files.f
	$(call bench_simulate,$(SKEW_RUN)/fault,$(SKEW_WORDS) +first_access=2)
	@if ( $(call skew_judge,$(SKEW_RUN)/fault,release 1.1's RTL) ); then echo "FAIL  the run passed on release 1.1"; exit 1; \
	else echo "PASS  the run fails on release 1.1's RTL"; fi

# The testbench's run data_path_reset_late gives the top's data-path reset a copy of its synchronizer's output
# one edge late, and clears CORE_RESET_SEEN of the top node while a long core reset is held. It forces a net
# inside the top, so it is built only with TPG_RESET_SKEW (and TPG_FLAT_TOP, which names that net in the
# final netlist) and runs here. Seen to fail: make check-data-path-reset-late-fault runs it on the patched copy
# without the pending flag's data-path reset (eco/eco2/pending_flag.patch), and passes only if the run fails
# on the flag that the host cleared.
LATE_RUN := $(CHECKS)/data_path_reset_late
LATE_WORDS := +define+TPG_RESET_SKEW +test=data_path_reset_late
LATE_MISS := CORE_RESET_SEEN 1 after the host cleared it
# $(call late_judge,DIR,LABEL): passes only on exit 0 and the bench's own verdict
late_judge = if [ "$$(cat $(1)/sim.status)" = 0 ] && grep -q "^BENCH PASS" $(1)/sim.log; then echo "PASS  data_path_reset_late on $(2)"; \
	else grep -E "BENCH FAIL|mismatch|CORE_RESET_SEEN" $(1)/sim.log | head -5; echo "FAIL  data_path_reset_late on $(2), see $(1)/sim.log"; exit 1; fi
check-data-path-reset-late:
	$(SUBMAKE) check-data-path-reset-late-rtl check-data-path-reset-late-final
check-data-path-reset-late-rtl: $(ECO2_SRC)/applied
	mkdir -p $(LATE_RUN)/rtl
	printf '%s\n' $(abspath $(KIT_MODELS) $(ECO2_RTL_FILES) $(SKEW_BENCH)) > $(LATE_RUN)/rtl/files.f
	$(call bench_simulate,$(LATE_RUN)/rtl,$(LATE_WORDS))
	@$(call late_judge,$(LATE_RUN)/rtl,the patched copy's RTL)
check-data-path-reset-late-final: $(ECO2_SRC)/applied $(CHECK_NETLIST_tpg_top) $(CHECK_NETLIST_tpg_strip)
	mkdir -p $(LATE_RUN)/final
	printf '%s\n' $(abspath $(KIT_MODELS) $(CHECK_NETLIST_tpg_strip) $(CHECK_NETLIST_tpg_top) $(ECO2_SRC)/rtl/tpg_pkg.sv $(SKEW_BENCH)) > $(LATE_RUN)/final/files.f
	$(call bench_simulate,$(LATE_RUN)/final,$(LATE_WORDS) +define+TPG_FLAT_TOP)
	@$(call late_judge,$(LATE_RUN)/final,the final netlists)
# the patched copy's RTL without the pending flag's data-path reset
LATE_FAULT_SRC := $(ECO2)/src_without_pending_flag
$(LATE_FAULT_SRC)/applied: $(ECO1_PATCHES) eco/eco2/rtl.patch $(RTL_FILES)
	rm -rf $(LATE_FAULT_SRC)
	mkdir -p $(LATE_FAULT_SRC)
	cp -r rtl $(LATE_FAULT_SRC)/
	for patch in eco/eco1/rtl.patch eco/eco2/rtl.patch; do patch -d $(LATE_FAULT_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; done
	touch $@
check-data-path-reset-late-fault: $(ECO2_SRC)/applied $(LATE_FAULT_SRC)/applied
	mkdir -p $(LATE_RUN)/fault
	printf '%s\n' $(abspath $(KIT_MODELS) $(patsubst %,$(LATE_FAULT_SRC)/%,$(RTL_FILES)) $(SKEW_BENCH)) > $(LATE_RUN)/fault/files.f
	$(call bench_simulate,$(LATE_RUN)/fault,$(LATE_WORDS))
	@if ( $(call late_judge,$(LATE_RUN)/fault,the RTL without the mend) ); then echo "FAIL  the run passed without the mend"; exit 1; \
	elif grep -q "$(LATE_MISS)" $(LATE_RUN)/fault/sim.log; then echo "PASS  the run fails without the mend, on the cleared flag"; \
	else echo "FAIL  the run failed without the mend, but not on the cleared flag"; exit 1; fi

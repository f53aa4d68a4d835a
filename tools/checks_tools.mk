# Simulator command line of the project's own netlist checks (scripts/checks.mk)

CHECK_THREADS := 4

# $(call gate_simulate,DIR): runs DIR/files.f with top tb in DIR, in four states, with the kit models' specify
# paths (the SDF that the check writes) and no timing checks. The log is DIR/sim.log, and DIR/sim.status
# holds 0 only when the run ended cleanly and every SDF entry found its path.
define gate_simulate
	@cd $(1) || exit 1; rm -f sim.status; status=0; \
	$(SIM_TOOL) sim -f files.f --top tb --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	    -notimingchecks +define+FUNCTIONAL > sim.log 2>&1 || status=$$?; \
	if grep -q "entries were not applied" sim.log; then echo "FAIL  simulation: SDF entries not applied, see $(1)/sim.log"; status=1; fi; \
	if [ $$status -ne 0 ]; then tail -5 sim.log; fi; \
	echo $$status > sim.status
endef

# $(call bench_simulate,DIR,WORDS): runs DIR/files.f with the top-level testbench in DIR, in four states, with
# the kit models and no timing checks, and WORDS (defines and plusargs) added. The log is DIR/sim.log, and
# DIR/sim.status holds the simulator's exit status.
define bench_simulate
	@cd $(1) || exit 1; rm -f sim.status; status=0; \
	$(SIM_TOOL) sim -f files.f --top tpg_top_tb --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	    -notimingchecks +define+FUNCTIONAL $(2) > sim.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then tail -5 sim.log; fi; \
	echo $$status > sim.status
endef

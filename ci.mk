# CI: the sign-off's function checks of the release's strip and top on the patched copy, the lock of every
# configuration, the flow gate of the strip, and the early sign-off of every level. The released levels' RTL
# and bench are locked, so their function checks gave way to those of the ECO'd levels. Each step runs on its
# own; the last line counts them.
CI_SIDE_BY_SIDE := ci-function-eco2 ci-function-strip-eco2
CI_STEPS := ci-lock-top ci-flow ci-early-strip ci-early-top ci-early-eco1 ci-early-strip-eco2 ci-early-eco2
CI_LOGS := build/ci
SIGNOFF_CORES := 8

# The two function steps run together and share the machine's 15 cores.
FUNCTION_CORES_TOP := 8
FUNCTION_CORES_STRIP := 7

.PHONY: ci ci-function-top ci-function-eco1 ci-function-strip ci-function-eco2 ci-function-strip-eco2 ci-lock-top \
        ci-early-strip ci-early-top ci-early-eco1 ci-early-strip-eco2 ci-early-eco2

# A side-by-side step writes its output and its exit status to files, which are printed once both have
# ended. A step that leaves no status has not run, and counts as failed. The patched copy that both function
# steps read is made first, so that they never write it at the same time.
ci: eco2-source
	@mkdir -p $(CI_LOGS); passed=0; failed=0; \
	echo "ci: $(CI_SIDE_BY_SIDE) side by side"; \
	for step in $(CI_SIDE_BY_SIDE); do \
	    rm -f $(CI_LOGS)/$$step.log $(CI_LOGS)/$$step.status; \
	    { start=$$(date +%s); $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; \
	      echo "$$? $$(( $$(date +%s) - start ))" > $(CI_LOGS)/$$step.status; } & \
	done; \
	wait; \
	for step in $(CI_SIDE_BY_SIDE); do \
	    cat $(CI_LOGS)/$$step.log; \
	    read status seconds < $(CI_LOGS)/$$step.status || status=missing; \
	    if [ "$$status" = 0 ]; then passed=$$((passed + 1)); echo "ci: $$step passed, $$seconds s"; \
	    else failed=$$((failed + 1)); echo "ci: $$step FAILED (exit $$status)"; fi; \
	done; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed, $$(( $$(date +%s) - start )) s"; \
	    else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Testbench on the RTL, its coverage and its mutants. The strip is tested where it stands in the top, with
# the mutants of its own draw in all four strips.
ci-function-top:
	signoff run signoff/tpg_top.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES_TOP) --out build/signoff/ci_top

ci-function-eco1: eco1-source
	signoff run signoff/tpg_top_eco1.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES_TOP) --out build/signoff/ci_eco1

ci-function-strip:
	signoff run signoff/tpg_strip.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES_STRIP) --out build/signoff/ci_strip

ci-function-eco2: eco2-source
	signoff run signoff/tpg_top_eco2.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES_TOP) --out build/signoff/ci_eco2

ci-function-strip-eco2: eco2-source
	signoff run signoff/tpg_strip_eco2.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES_STRIP) --out build/signoff/ci_strip_eco2

ci-lock-top:
	signoff run signoff/tpg_top.toml --only lock --out build/signoff/ci_top_lock

# Constraints and taps of each level on its placed design
ci-early-strip: place-strip
	signoff run signoff/tpg_strip.toml --early $(STRIP)/6_place.def -j $(SIGNOFF_CORES) --out build/signoff/ci_strip_early

ci-early-top: place-top
	signoff run signoff/tpg_top.toml --early $(TOP)/6_place.def -j $(SIGNOFF_CORES) --out build/signoff/ci_top_early

# The ECO'd top is placed only by the ECO on the routed top, which CI does not build: its early sign-off reads
# the patched copy's synthesized netlist.
ci-early-eco1: eco1-synth
	signoff run signoff/tpg_top_eco1.toml --early $(ECO1)/synth/tpg_top.v -j $(SIGNOFF_CORES) --out build/signoff/ci_eco1_early

# The ECO'd levels are placed only by the ECOs on the routed levels: their early sign-off reads the patched
# copy's synthesized netlists. The top's reads the ECO'd strip's views, so the strip's ECO runs first.
ci-early-strip-eco2: eco2-synth-strip
	signoff run signoff/tpg_strip_eco2.toml --early $(ECO2_STRIP)/synth/tpg_strip.v -j $(SIGNOFF_CORES) --out build/signoff/ci_strip_eco2_early

ci-early-eco2: eco2-synth-top
	signoff run signoff/tpg_top_eco2.toml --early $(ECO2_TOP)/synth/tpg_top.v -j $(SIGNOFF_CORES) --out build/signoff/ci_eco2_early

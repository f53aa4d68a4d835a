# CI: the sign-off's function checks, the flow gate of the strip, and the early sign-off of both levels.
# Each step runs on its own; the last line counts them.
CI_STEPS := ci-function-top ci-function-strip ci-flow ci-early-strip ci-early-top
SIGNOFF_CORES := 8

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Testbench on the RTL, its coverage and its mutants; the strip is tested where it stands in the top
ci-function-top:
	signoff run signoff/tpg_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_top

ci-function-strip:
	signoff run signoff/tpg_strip.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_strip

# Constraints and taps of each level on its placed design
ci-early-strip: place-strip
	signoff run signoff/tpg_strip.toml --early $(STRIP)/6_place.def -j $(SIGNOFF_CORES) --out build/signoff/ci_strip_early

ci-early-top: place-top
	signoff run signoff/tpg_top.toml --early $(TOP)/6_place.def -j $(SIGNOFF_CORES) --out build/signoff/ci_top_early

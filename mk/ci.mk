# continuous integration: every step runs, the summary line counts them. The top's function
# step, whose mutants take about thirteen minutes on six threads, runs beside the others.
CI_BACKGROUND_STEPS := ci-function-top
CI_STEPS := ci-unit ci-function-partition ci-flow-partition ci-early-top ci-latency
CI_TOP_THREADS := 6

.PHONY: ci $(CI_STEPS) $(CI_BACKGROUND_STEPS)
ci:
	@mkdir -p build/ci
	@passed=0; failed=0; missed=""; pids=""; \
	for step in $(CI_BACKGROUND_STEPS); do \
	    $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
	    else failed=$$((failed+1)); missed="$$missed $$step"; fi; \
	done; \
	set -- $(CI_BACKGROUND_STEPS); \
	for pid in $$pids; do \
	    step=$$1; shift; echo "=== $$step"; \
	    if wait $$pid; then passed=$$((passed+1)); else failed=$$((failed+1)); missed="$$missed $$step"; fi; \
	    cat build/ci/$$step.log; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-unit: test-unit test-drc-report test-ahb-crossing test-ahb-crossing-selftest

ci-function-partition:
	signoff run signoff/pcs_partition.toml --only lock,design,bench,coverage,mutants --out build/ci/pcs_partition.function

ci-function-top:
	signoff run signoff/dispur_pcs.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_THREADS) \
	    --out build/ci/dispur_pcs.function

ci-flow-partition: ci-flow

ci-early-top: early-top

ci-latency: check-latency check-latency-selftest

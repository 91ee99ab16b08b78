# continuous integration: every step runs, the summary line counts them
CI_STEPS := ci-unit ci-function-partition ci-function-top ci-flow-partition ci-early-top ci-latency

.PHONY: ci $(CI_STEPS)
ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
	    else failed=$$((failed+1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-unit: test-unit test-drc-report

ci-function-partition:
	signoff run signoff/pcs_partition.toml --only lock,design,bench,coverage,mutants --out build/ci/pcs_partition.function

ci-function-top:
	signoff run signoff/dispur_pcs.toml --only lock,design,bench --out build/ci/dispur_pcs.function

ci-flow-partition: ci-flow

ci-early-top: early-top

ci-latency: check-latency check-latency-selftest

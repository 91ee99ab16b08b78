# Whole build from a clean checkout: both levels to GDS with their ECOs, the partition's routed
# views, the sign-off of each level and the project's own checks. Every step runs, and the
# summary line counts them. Hours on eight threads, so outside CI.
SIGNOFF_STEPS := signoff-partition signoff-top check-sim check-layout

.PHONY: signoff signoff-build signoff-partition signoff-top
signoff-build:
	$(MAKE) --no-print-directory THREADS=$(THREADS) final-views-partition
	$(MAKE) --no-print-directory THREADS=$(THREADS) final-top

signoff-partition:
	signoff run signoff/pcs_partition.toml -j $(FLOW_THREADS)

signoff-top:
	signoff run signoff/dispur_pcs.toml -j $(FLOW_THREADS)

signoff: signoff-build
	@passed=0; failed=0; missed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
	    else failed=$$((failed+1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

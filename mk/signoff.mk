# Whole build from a clean checkout: both levels of A0 to GDS with their ECOs, the partition's
# routed views, B0 of both levels from the A0 databases, the sign-off of every level and the
# project's own checks. Every step runs, and the summary line counts them.
#
# The build is longer than one eight-hour session. Each stage keeps its database and a hash of its
# inputs' content, so `make signoff` started again in the same folder resumes at the first stage
# that did not finish.

.PHONY: signoff signoff-build signoff-a0 signoff-b0 signoff-partition signoff-top

# The top's tree, routing and first ECO read the partition's global-route views, so they run
# beside the partition's detailed routing and ECO. The partition's B0 ECO needs only the A0
# partition, so it runs beside the top's last A0 stages, once the partition's final views, which
# those stages read, are written. The -o options keep each make from judging the other's files
# while they are written.
signoff-build:
	$(MAKE) --no-print-directory THREADS=8 grt-views-partition
	$(MAKE) --no-print-directory THREADS=7 synth-top
	$(MAKE) --no-print-directory THREADS=7 final-views-partition -o $(PARTITION)/5_1_grt.odb > build/signoff_partition.log 2>&1 & \
	partition=$$!; \
	$(MAKE) --no-print-directory THREADS=8 $(TOP)/5_3_eco.odb -o $(PARTITION)/4_2_place.odb -o $(PARTITION)/5_1_grt.odb; \
	top=$$?; wait $$partition; status=$$?; cat build/signoff_partition.log; \
	[ $$top -eq 0 ] && [ $$status -eq 0 ]
	$(MAKE) --no-print-directory THREADS=8 b0-partition > build/signoff_b0_partition.log 2>&1 & \
	partition=$$!; \
	$(MAKE) --no-print-directory THREADS=8 final-top; \
	top=$$?; wait $$partition; status=$$?; cat build/signoff_b0_partition.log; \
	[ $$top -eq 0 ] && [ $$status -eq 0 ]
	$(MAKE) --no-print-directory THREADS=8 b0-top

# Each level alone, in order, as before the two revisions were built side by side.
signoff-a0:
	$(MAKE) --no-print-directory THREADS=8 grt-views-partition
	$(MAKE) --no-print-directory THREADS=7 synth-top
	$(MAKE) --no-print-directory THREADS=7 final-views-partition -o $(PARTITION)/5_1_grt.odb > build/signoff_partition.log 2>&1 & \
	partition=$$!; \
	$(MAKE) --no-print-directory THREADS=8 $(TOP)/5_3_eco.odb -o $(PARTITION)/4_2_place.odb -o $(PARTITION)/5_1_grt.odb; \
	top=$$?; wait $$partition; status=$$?; cat build/signoff_partition.log; \
	[ $$top -eq 0 ] && [ $$status -eq 0 ]
	$(MAKE) --no-print-directory THREADS=8 final-top

signoff-b0:
	$(MAKE) --no-print-directory THREADS=8 b0-partition
	$(MAKE) --no-print-directory THREADS=8 b0-top

signoff-partition:
	signoff run signoff/pcs_partition.toml -j $(FLOW_THREADS)

signoff-top:
	signoff run signoff/dispur_pcs.toml -j $(FLOW_THREADS)

# The steps run in groups, each group's steps side by side on their own build folders: A0 and B0
# of one level together, the partitions' first, since a top's levels check reads its partition's
# whole run. Each step's output goes to its log in build/signoff_steps and is shown when the group
# ends. The thread counts keep each group within fifteen cores.
SIGNOFF_GROUPS := signoff-partition:7,b0-signoff-partition:8 signoff-top:7,b0-signoff-top:8 \
	check-sim:4,check-layout:4,b0-checks:4

signoff: signoff-build
	@mkdir -p build/signoff_steps
	@passed=0; failed=0; missed=""; \
	for group in $(SIGNOFF_GROUPS); do \
	    pids=""; steps=""; \
	    for entry in $${group//,/ }; do \
	        step=$${entry%%:*}; threads=$${entry##*:}; \
	        echo "=== $$step ($$threads threads)"; \
	        $(MAKE) --no-print-directory THREADS=$$threads $$step > build/signoff_steps/$$step.log 2>&1 & \
	        pids="$$pids $$!"; steps="$$steps $$step"; \
	    done; \
	    set -- $$steps; \
	    for pid in $$pids; do \
	        step=$$1; shift; \
	        if wait $$pid; then passed=$$((passed+1)); verdict=passed; \
	        else failed=$$((failed+1)); missed="$$missed $$step"; verdict=failed; fi; \
	        echo "=== $$step $$verdict"; cat build/signoff_steps/$$step.log; \
	    done; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

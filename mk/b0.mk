B0 := build/b0
B0_PARTITION := $(B0)/pcs_partition
B0_TOP := $(B0)/dispur_pcs
B0_VIEWS := $(B0_PARTITION)/final_views

# The ECOs start from the final A0 databases of both levels, as make builds them.
B0_A0_PARTITION ?= $(PARTITION)
B0_A0_TOP ?= $(TOP)
B0_PARTITION_SDC := constraints/pcs_partition.b0.func.sdc
B0_TOP_SDC := constraints/dispur_pcs.b0.func.sdc
B0_PARTITION_FORECAST := 5 changes, 3 hold endpoints under 5 ps at FF and 2 nets over 85 ps at SS (run P21)
B0_TOP_FORECAST := 38 changes, 0 hold endpoints under 5 ps at FF and 38 nets over 85 ps at SS (run T19)

B0_PARTITION_ENV = $(FLOW_ENV) LEVEL=partition RESULT_DIR=$(B0_PARTITION) REPORT_DIR=$(B0_PARTITION)/reports \
	SDC_FILE=$(B0_PARTITION_SDC) MACRO_LEFS="$(REGFILE_LEF)" \
	MACRO_LIB_CORNERS="SS $(REGFILE_LIB) TT $(REGFILE_LIB) FF $(REGFILE_LIB)"
B0_TOP_ENV = $(FLOW_ENV) LEVEL=top RESULT_DIR=$(B0_TOP) REPORT_DIR=$(B0_TOP)/reports \
	SDC_FILE=$(B0_TOP_SDC) MACRO_LEFS="$(B0_VIEWS)/pcs_partition.lef" \
	MACRO_LIB_CORNERS="SS $(B0_VIEWS)/pcs_partition_SS.lib TT $(B0_VIEWS)/pcs_partition_TT.lib FF $(B0_VIEWS)/pcs_partition_FF.lib"

# A top-level router may take 25 GB, so a top-level B0 job starts only with 20 GB free.
define b0_memory_check
	@available=$$(free -g | awk '/^Mem:/ {print $$7}'); \
	if [ $$available -lt 20 ]; then echo "$@: only $$available GB available, 20 GB needed"; exit 1; fi; \
	echo "$@: $$available GB available"
endef

# $(call b0_changes,A0 DATABASE,B0 DATABASE,FORECAST,FOLDER): what the ECO added, resized and
# moved against the A0 database, and the caps
define b0_changes
	@mkdir -p $(4)
	env A0_ODB=$(1) B0_ODB=$(2) FORECAST="$(3)" CHANGES_OUT=$(4)/b0_changes.txt \
	    openroad -no_init -no_splash -exit scripts/b0_changes.tcl 2>&1 | tee $(4)/b0_changes.log | grep "^b0 changes"; \
	    exit $${PIPESTATUS[0]}
endef

.PHONY: b0-partition b0-partition-eco b0-views-partition b0-changes-partition b0-top b0-top-eco b0-changes-top \
	b0-signoff-partition b0-signoff-top b0-check-metrics-partition b0-check-metrics-top b0-check-flat-timing \
	b0-check-scan-partition b0-check-scan-top b0-check-clock-slew-partition b0-check-clock-slew-top b0-checks

# partition: one ECO for all eight placements
$(B0_PARTITION)/eco.hash: FORCE
	$(call content_hash,$(B0_A0_PARTITION)/6_final.odb $(B0_A0_PARTITION)/6_final.spef eco/pcs_partition_b0.tcl flow/drc_mend.tcl \
	    flow/b0_repair.tcl flow/wire_search.tcl flow/partition_routing.tcl $(B0_PARTITION_SDC) flow/kit.tcl flow/repair.tcl)
$(B0_PARTITION)/5_4_b0.odb: $(B0_PARTITION)/eco.hash
	$(call run_stage,$(B0_PARTITION)/logs/5_4_b0.log,env $(B0_PARTITION_ENV) ECO_START=$(B0_A0_PARTITION)/6_final.odb \
	    ECO_SPEF=$(B0_A0_PARTITION)/6_final.spef ECO_OUTPUT=5_4_b0 openroad -no_init -no_splash -exit eco/pcs_partition_b0.tcl)
	@grep -E "^b0 eco [^ ]+:|^b0 eco: [0-9]" $(B0_PARTITION)/logs/5_4_b0.log
b0-partition-eco: $(B0_PARTITION)/5_4_b0.odb

$(B0_PARTITION)/final.hash: FORCE $(B0_PARTITION)/5_4_b0.odb
	$(call content_hash,$(B0_PARTITION)/5_4_b0.odb flow/finish.tcl flow/gds.py flow/timing_report.tcl $(B0_PARTITION_SDC))
$(B0_PARTITION)/6_final.odb: $(B0_PARTITION)/final.hash
	$(call run_stage,$(B0_PARTITION)/logs/6_final.log,env $(B0_PARTITION_ENV) FINISH_INPUT=5_4_b0 \
	    openroad -no_init -no_splash -exit flow/finish.tcl)
	$(call run_stage,$(B0_PARTITION)/logs/6_gds.log,klayout -b -r flow/gds.py -rd design=pcs_partition \
	    -rd def_file=$(B0_PARTITION)/6_final.def -rd gds_file=$(B0_PARTITION)/6_final.gds -rd allow_empty='fakeregfile_.*' \
	    -rd lefs="$(CELL_LEFS) $(REGFILE_LEF)" -rd layouts="$(CELL_GDS)")
	@cat $(B0_PARTITION)/reports/6_final.summary.txt
$(B0_PARTITION)/6_final.gds: $(B0_PARTITION)/6_final.odb

b0-changes-partition: $(B0_PARTITION)/6_final.odb
	$(call b0_changes,$(B0_A0_PARTITION)/6_final.odb,$(B0_PARTITION)/6_final.odb,$(B0_PARTITION_FORECAST),$(B0_PARTITION)/reports)

# Timing views of the B0 partition, by A0's view stage, one corner a session.
$(B0_PARTITION)/views.hash: FORCE $(B0_PARTITION)/6_final.odb
	$(call content_hash,$(B0_PARTITION)/6_final.odb $(B0_PARTITION)/6_final.spef flow/partition_views.tcl $(B0_PARTITION_SDC) flow/kit.tcl)
$(B0_VIEWS)/pcs_partition.lef: $(B0_PARTITION)/views.hash
	@for corner in SS TT FF; do \
	    $(MAKE) --no-print-directory partition-view VIEW_LOGS=$(B0_PARTITION)/logs 'PARTITION_ENV=$$(B0_PARTITION_ENV)' \
	        CORNER=$$corner VIEW_SOURCE=6_final.odb VIEW_SPEF=$(B0_PARTITION)/6_final.spef VIEW_DIR=$(B0_VIEWS) || exit 1; \
	done
b0-views-partition: $(B0_VIEWS)/pcs_partition.lef

b0-partition: $(B0_PARTITION)/6_final.gds $(B0_VIEWS)/pcs_partition.lef
	@$(MAKE) --no-print-directory b0-changes-partition

# the B0 partition's own part of each reset path in shift, for the top's reset budget
$(B0_PARTITION)/reset_paths.hash: FORCE $(B0_PARTITION)/6_final.odb
	$(call content_hash,$(B0_PARTITION)/6_final.odb $(B0_PARTITION)/6_final.spef flow/partition_reset_path.tcl \
	    constraints/pcs_partition.b0.shift.sdc flow/kit.tcl)
$(B0_PARTITION)/reset_paths.txt: $(B0_PARTITION)/reset_paths.hash
	$(call run_stage,$(B0_PARTITION)/logs/reset_paths.log,env $(B0_PARTITION_ENV) PATH_SOURCE=6_final \
	    PATH_SPEF=$(B0_PARTITION)/6_final.spef SHIFT_SDC_FILE=constraints/pcs_partition.b0.shift.sdc RESET_PATHS=$@ \
	    openroad -no_init -no_splash -exit flow/partition_reset_path.tcl)
	@grep "^partition reset path" $(B0_PARTITION)/logs/reset_paths.log

# top, on the partition's B0 views and GDS
$(B0_TOP)/eco.hash: FORCE $(B0_VIEWS)/pcs_partition.lef $(B0_PARTITION)/reset_paths.txt
	$(call content_hash,$(B0_A0_TOP)/6_final.odb $(B0_A0_TOP)/6_final.spef $(B0_VIEWS)/pcs_partition_SS.lib \
	    $(B0_VIEWS)/pcs_partition_FF.lib $(B0_PARTITION)/reset_paths.txt flow/reset_budget.tcl \
	    eco/dispur_pcs_b0.tcl flow/b0_repair.tcl flow/drc_mend.tcl flow/wire_search.tcl flow/top_routing.tcl \
	    $(B0_TOP_SDC) flow/kit.tcl flow/top_settings.tcl flow/repair.tcl)
$(B0_TOP)/5_6_b0.odb: $(B0_TOP)/eco.hash
	$(b0_memory_check)
	$(call run_stage,$(B0_TOP)/logs/5_6_b0.log,env $(B0_TOP_ENV) ECO_START=$(B0_A0_TOP)/6_final.odb \
	    ECO_SPEF=$(B0_A0_TOP)/6_final.spef ECO_OUTPUT=5_6_b0 RESET_PATHS=$(B0_PARTITION)/reset_paths.txt \
	    openroad -no_init -no_splash -exit eco/dispur_pcs_b0.tcl)
	@grep -E "^b0 eco [^ ]+:|^b0 eco: [0-9]" $(B0_TOP)/logs/5_6_b0.log
b0-top-eco: $(B0_TOP)/5_6_b0.odb

# The ECO's routing moves the wires of the nets over its new and resized cells, and those wires
# are judged only once extracted: in run T22's first sign-off, net16959, routed again beside a new
# cell, took place16958/A from 71.5 to 90.7 ps at SS (the flow's extraction and sign-off's read the
# same). As in A0's last stages, drivers of pins over the limit on the extracted wires are upsized
# with only their nets routed again (flow/resize_eco.tcl), and the threshold ECO (flow/vt_eco.tcl)
# then mends slew and hold by swaps, with no wire moved. Both keep clock cells as they are.
$(B0_TOP)/extract_eco.hash: FORCE $(B0_TOP)/5_6_b0.odb
	$(call content_hash,$(B0_TOP)/5_6_b0.odb flow/extract.tcl flow/kit.tcl)
$(B0_TOP)/5_6_b0.spef: $(B0_TOP)/extract_eco.hash
	$(call run_stage,$(B0_TOP)/logs/5_6_extract.log,env $(B0_TOP_ENV) EXTRACT_DB=5_6_b0 \
	    openroad -no_init -no_splash -exit flow/extract.tcl)

$(B0_TOP)/resize.hash: FORCE $(B0_TOP)/5_6_b0.odb $(B0_TOP)/5_6_b0.spef $(B0_PARTITION)/reset_paths.txt
	$(call content_hash,$(B0_TOP)/5_6_b0.odb $(B0_TOP)/5_6_b0.spef $(B0_VIEWS)/pcs_partition_SS.lib \
	    $(B0_VIEWS)/pcs_partition_FF.lib $(B0_PARTITION)/reset_paths.txt flow/resize_eco.tcl flow/reset_budget.tcl \
	    flow/wire_search.tcl flow/top_routing.tcl \
	    $(B0_TOP_SDC) flow/kit.tcl flow/top_settings.tcl flow/repair.tcl)
$(B0_TOP)/5_7_b0_resize.odb: $(B0_TOP)/resize.hash
	$(call run_stage,$(B0_TOP)/logs/5_7_b0_resize.log,env $(B0_TOP_ENV) ECO_INPUT=5_6_b0 ECO_OUTPUT=5_7_b0_resize \
	    RESIZE_SLEW_LIMIT_PS=83 RESIZE_SLEW_TARGET_PS=75 RESET_PATHS=$(B0_PARTITION)/reset_paths.txt \
	    openroad -no_init -no_splash -exit flow/resize_eco.tcl)
	@grep "^resize eco" $(B0_TOP)/logs/5_7_b0_resize.log

$(B0_TOP)/extract_resize.hash: FORCE $(B0_TOP)/5_7_b0_resize.odb
	$(call content_hash,$(B0_TOP)/5_7_b0_resize.odb flow/extract.tcl flow/kit.tcl)
$(B0_TOP)/5_7_b0_resize.spef: $(B0_TOP)/extract_resize.hash
	$(call run_stage,$(B0_TOP)/logs/5_7_extract.log,env $(B0_TOP_ENV) EXTRACT_DB=5_7_b0_resize \
	    openroad -no_init -no_splash -exit flow/extract.tcl)

$(B0_TOP)/vt.hash: FORCE $(B0_TOP)/5_7_b0_resize.odb $(B0_TOP)/5_7_b0_resize.spef $(B0_PARTITION)/reset_paths.txt
	$(call content_hash,$(B0_TOP)/5_7_b0_resize.odb $(B0_TOP)/5_7_b0_resize.spef $(B0_VIEWS)/pcs_partition_SS.lib \
	    $(B0_VIEWS)/pcs_partition_FF.lib $(B0_PARTITION)/reset_paths.txt flow/vt_eco.tcl flow/reset_budget.tcl \
	    $(B0_TOP_SDC) flow/kit.tcl flow/top_settings.tcl flow/repair.tcl)
$(B0_TOP)/5_8_b0_vt.odb: $(B0_TOP)/vt.hash
	$(call run_stage,$(B0_TOP)/logs/5_8_b0_vt.log,env $(B0_TOP_ENV) ECO_INPUT=5_7_b0_resize ECO_OUTPUT=5_8_b0_vt \
	    VT_SLEW_LIMIT_PS=83 VT_HOLD_TARGET_PS=2 RESET_PATHS=$(B0_PARTITION)/reset_paths.txt \
	    openroad -no_init -no_splash -exit flow/vt_eco.tcl)
	@grep "^vt eco" $(B0_TOP)/logs/5_8_b0_vt.log

$(B0_TOP)/final.hash: FORCE $(B0_TOP)/5_8_b0_vt.odb $(B0_PARTITION)/6_final.gds
	$(call content_hash,$(B0_TOP)/5_8_b0_vt.odb $(B0_PARTITION)/6_final.gds flow/finish.tcl flow/gds.py \
	    flow/timing_report.tcl $(B0_TOP_SDC))
$(B0_TOP)/6_final.odb: $(B0_TOP)/final.hash
	$(b0_memory_check)
	$(call run_stage,$(B0_TOP)/logs/6_final.log,env $(B0_TOP_ENV) FINISH_INPUT=5_8_b0_vt \
	    openroad -no_init -no_splash -exit flow/finish.tcl)
	$(call run_stage,$(B0_TOP)/logs/6_gds.log,klayout -b -r flow/gds.py -rd design=dispur_pcs \
	    -rd def_file=$(B0_TOP)/6_final.def -rd gds_file=$(B0_TOP)/6_final.gds -rd allow_empty='fakeregfile_.*' \
	    -rd lefs="$(CELL_LEFS) $(REGFILE_LEF) $(B0_VIEWS)/pcs_partition.lef" \
	    -rd layouts="$(CELL_GDS) $(B0_PARTITION)/6_final.gds")
	@cat $(B0_TOP)/reports/6_final.summary.txt
$(B0_TOP)/6_final.gds: $(B0_TOP)/6_final.odb

b0-changes-top: $(B0_TOP)/6_final.odb
	$(call b0_changes,$(B0_A0_TOP)/6_final.odb,$(B0_TOP)/6_final.odb,$(B0_TOP_FORECAST),$(B0_TOP)/reports)

b0-top: $(B0_TOP)/6_final.gds
	@$(MAKE) --no-print-directory b0-changes-top

# sign-off of each level; the top's levels check reads the partition's whole run
b0-signoff-partition:
	signoff run signoff/pcs_partition_b0.toml -j $(FLOW_THREADS)

b0-signoff-top:
	$(b0_memory_check)
	signoff run signoff/dispur_pcs_b0.toml -j $(FLOW_THREADS)

# own checks of A0, on the B0 files and constraints; the B0 lists hold what still fails B0
B0_CHECKS = CHECKS_BUILD=$(B0)/checks_layout CHECKS_SDC_VARIANT=b0. \
	CHECKS_PARTITION_ODB=$(B0_PARTITION)/6_final.odb CHECKS_TOP_ODB=$(B0_TOP)/6_final.odb \
	CHECKS_FINAL_PARTITION_VIEWS=$(B0_VIEWS) \
	CHECKS_PARTITION_NETLIST=build/signoff/pcs_partition_b0/layout/final.v \
	CHECKS_TOP_NETLIST=build/signoff/dispur_pcs_b0/layout/final.v \
	CHECKS_PARTITION_PARASITICS=build/signoff/pcs_partition_b0/parasitics \
	CHECKS_TOP_PARASITICS=build/signoff/dispur_pcs_b0/parasitics \
	'CHECKS_METRICS_ENV=$$(B0_CHECKS_METRICS_ENV)'
B0_CHECKS_METRICS_ENV = KIT_LIB=$(CHECKS_KIT_LIB) THREADS=$(CHECKS_THREADS) PARTITION_DESIGN=pcs_partition B0_HOLD_PS=0

b0-check-metrics-partition:
	$(MAKE) --no-print-directory check-metrics-partition $(B0_CHECKS)

b0-check-metrics-top:
	$(MAKE) --no-print-directory check-metrics-top $(B0_CHECKS)

b0-check-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing $(B0_CHECKS)

b0-check-clock-slew-partition:
	$(MAKE) --no-print-directory check-clock-slew-partition $(B0_CHECKS)

b0-check-clock-slew-top:
	$(MAKE) --no-print-directory check-clock-slew-top $(B0_CHECKS)

b0-check-scan-partition:
	$(MAKE) --no-print-directory check-scan-partition CHECKS_SIM=$(B0)/checks_sim SCAN_PARTITION_DB=$(B0_PARTITION)/6_final.odb

b0-check-scan-top:
	$(MAKE) --no-print-directory check-scan-top CHECKS_SIM=$(B0)/checks_sim SCAN_PARTITION_DB=$(B0_PARTITION)/6_final.odb \
	    SCAN_TOP_DB=$(B0_TOP)/6_final.odb

B0_CHECK_STEPS := b0-check-metrics-partition b0-check-metrics-top b0-check-scan-partition b0-check-scan-top b0-check-flat-timing \
	b0-check-clock-slew-partition b0-check-clock-slew-top
b0-checks:
	@passed=0; failed=0; missed=""; \
	for step in $(B0_CHECK_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
	    else failed=$$((failed+1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "b0-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

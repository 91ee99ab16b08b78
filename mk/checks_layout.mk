CHECKS_BUILD := build/checks_layout
CHECKS_THREADS := 3
CHECKS_KIT_LIB ?= build/kit/lib
CHECKS_REGFILE_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
CHECKS_SIGNOFF ?= build/signoff
CHECKS_PARTITION_ODB ?= build/pcs_partition/6_final.odb
CHECKS_TOP_ODB ?= build/dispur_pcs/6_final.odb
CHECKS_PARTITION_VIEWS ?= build/pcs_partition/views
CHECKS_FINAL_PARTITION_VIEWS ?= build/pcs_partition/final_views
CHECKS_PARTITION_NETLIST ?= $(CHECKS_SIGNOFF)/pcs_partition/layout/final.v
CHECKS_TOP_NETLIST ?= $(CHECKS_SIGNOFF)/dispur_pcs/layout/final.v
CHECKS_PARTITION_PARASITICS ?= $(CHECKS_SIGNOFF)/pcs_partition/parasitics
CHECKS_TOP_PARASITICS ?= $(CHECKS_SIGNOFF)/dispur_pcs/parasitics
CHECKS_CORNERS ?= SS FF
CHECKS_MODES ?= func shift
# another revision's constraints, named constraints/LEVEL.VARIANT.MODE.sdc (b0. for B0)
CHECKS_SDC_VARIANT ?=

# placed databases for the estimate and the self-tests, which need no final layout
CHECKS_PLACED_PARTITION_ODB ?= build/pcs_partition/4_2_place.odb
CHECKS_PLACED_TOP_ODB ?= build/dispur_pcs/4_2_place.odb
CHECKS_CTS_PARTITION_ODB ?= build/pcs_partition/5_cts.odb

CHECKS_ESTIMATE := $(CHECKS_BUILD)/estimate
CHECKS_SELFTEST := $(CHECKS_BUILD)/selftest
CHECKS_OPENROAD := openroad -no_init -no_splash -exit
CHECKS_STA := sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_PARTITION_LIBS = SS $(CHECKS_REGFILE_LIB) TT $(CHECKS_REGFILE_LIB) FF $(CHECKS_REGFILE_LIB)
CHECKS_TOP_LIBS = SS $(CHECKS_PARTITION_VIEWS)/pcs_partition_SS.lib TT $(CHECKS_PARTITION_VIEWS)/pcs_partition_TT.lib \
	FF $(CHECKS_PARTITION_VIEWS)/pcs_partition_FF.lib
# the routed top is judged on the routed partition's views, as sign-off judges it
CHECKS_FINAL_TOP_LIBS = SS $(CHECKS_FINAL_PARTITION_VIEWS)/pcs_partition_SS.lib TT $(CHECKS_FINAL_PARTITION_VIEWS)/pcs_partition_TT.lib \
	FF $(CHECKS_FINAL_PARTITION_VIEWS)/pcs_partition_FF.lib
CHECKS_METRICS_ENV = KIT_LIB=$(CHECKS_KIT_LIB) THREADS=$(CHECKS_THREADS) PARTITION_DESIGN=pcs_partition
CHECKS_FLAT_ENV = KIT_LIB=$(CHECKS_KIT_LIB) MACRO_LIBS=$(CHECKS_REGFILE_LIB) TOP_DESIGN=dispur_pcs \
	PARTITION_DESIGN=pcs_partition
CHECKS_CLOCK_ENV = KIT_LIB=$(CHECKS_KIT_LIB) THREADS=$(CHECKS_THREADS)

.PHONY: check-layout check-metrics-partition check-metrics-top check-flat-timing check-flat-timing-estimate \
	check-metrics-partition-selftest check-metrics-top-selftest check-flat-timing-selftest \
	check-clock-slew-partition check-clock-slew-top check-clock-slew-selftest

# $(call metrics,LEVEL,DATABASE,LIBRARIES,PARASITICS,EXTRA): B0 lists at FF and SS in both modes,
# then the layout figures and the forecast. Old lists are removed first, so a session that
# fails leaves none behind.
define metrics
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@rm -f $(CHECKS_BUILD)/$(1)/b0_*.txt
	@start=$$(date +%s); status=0; lists=""; \
	for session in FF:func FF:shift SS:func SS:shift; do \
	    corner=$${session%%:*}; mode=$${session##*:}; \
	    list=$(CHECKS_BUILD)/$(1)/b0_$${corner}_$${mode}.txt; \
	    log=$(CHECKS_BUILD)/$(1)/metrics_$${corner}_$${mode}.log; \
	    env $(CHECKS_METRICS_ENV) MACRO_LIB_CORNERS="$(3)" ODB_FILE=$(2) CORNER=$$corner MODE=$$mode \
	        SDC_FILE=constraints/$(1).$(CHECKS_SDC_VARIANT)$$mode.sdc SPEF_FILE=$(4)/$$corner.spef B0_LIST=$$list \
	        $(CHECKS_OPENROAD) scripts/design_metrics.tcl > $$log 2>&1 || { status=1; tail -3 $$log; }; \
	    grep -E "^(note|B0 list)" $$log; \
	    lists="$$lists $$list"; \
	done; \
	log=$(CHECKS_BUILD)/$(1)/metrics.log; \
	env $(CHECKS_METRICS_ENV) ODB_FILE=$(2) B0_LISTS="$$lists" $(5) \
	    $(CHECKS_OPENROAD) scripts/design_metrics.tcl > $$log 2>&1 || status=1; \
	grep -E "^(pass|FAIL|note|b0|design_metrics)" $$log || tail -5 $$log; \
	if [ $$status -eq 0 ]; then verdict=pass; else verdict="FAIL, see $(CHECKS_BUILD)/$(1)"; fi; \
	echo "$@: $$verdict ($$(( $$(date +%s) - start )) s)"; \
	[ $$status -eq 0 ]
endef

check-metrics-partition: kit
	$(call metrics,pcs_partition,$(CHECKS_PARTITION_ODB),$(CHECKS_PARTITION_LIBS),$(CHECKS_PARTITION_PARASITICS),)

check-metrics-top: kit
	$(call metrics,dispur_pcs,$(CHECKS_TOP_ODB),$(CHECKS_FINAL_TOP_LIBS),$(CHECKS_TOP_PARASITICS),PARTITION_ODB=$(CHECKS_PARTITION_ODB))

# $(call clock_slew,LEVEL,DATABASE,LIBRARIES,PARASITICS): clock pin transition at SS on the
# functional constraints and sign-off's SS extraction
define clock_slew
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@start=$$(date +%s); status=0; log=$(CHECKS_BUILD)/$(1)/clock_slew.log; \
	env $(CHECKS_CLOCK_ENV) MACRO_LIB_CORNERS="$(3)" ODB_FILE=$(2) \
	    SDC_FILE=constraints/$(1).$(CHECKS_SDC_VARIANT)func.sdc SPEF_FILE=$(4)/SS.spef \
	    $(CHECKS_OPENROAD) scripts/clock_slew.tcl > $$log 2>&1 || status=1; \
	grep -E "^(pass|FAIL|note|worst|clock_slew)" $$log || tail -5 $$log; \
	if [ $$status -eq 0 ]; then verdict=pass; else verdict="FAIL, see $$log"; fi; \
	echo "$@: $$verdict ($$(( $$(date +%s) - start )) s)"; \
	[ $$status -eq 0 ]
endef

check-clock-slew-partition: kit
	$(call clock_slew,pcs_partition,$(CHECKS_PARTITION_ODB),$(CHECKS_PARTITION_LIBS),$(CHECKS_PARTITION_PARASITICS))

check-clock-slew-top: kit
	$(call clock_slew,dispur_pcs,$(CHECKS_TOP_ODB),$(CHECKS_FINAL_TOP_LIBS),$(CHECKS_TOP_PARASITICS))

# $(call flat_timing,FOLDER,TOP NETLIST,PARTITION NETLIST,PARASITICS,CLOCKS,SPEF FOLDERS): one sta
# session for each corner and mode
define flat_timing
	@mkdir -p $(1)
	@start=$$(date +%s); status=0; \
	for corner in $(CHECKS_CORNERS); do \
	    for mode in $(CHECKS_MODES); do \
	        log=$(1)/flat_$${mode}_$${corner}.log; \
	        env $(CHECKS_FLAT_ENV) CORNER=$$corner MODE=$$mode PARASITICS=$(4) CLOCKS=$(5) REPORT_DIR=$(1) \
	            TOP_NETLIST=$(2) PARTITION_NETLIST=$(3) TOP_SDC=constraints/dispur_pcs.$(CHECKS_SDC_VARIANT)$$mode.sdc \
	            PARTITION_SDC=constraints/pcs_partition.$(CHECKS_SDC_VARIANT)$$mode.sdc $(6) \
	            $(CHECKS_STA) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	        grep -E "^(pass|FAIL|ESTIMATE|flat timing)" $$log || tail -5 $$log; \
	    done; \
	done; \
	if [ $$status -eq 0 ]; then verdict=pass; else verdict="FAIL, see $(1)"; fi; \
	echo "$@: $$verdict ($$(( $$(date +%s) - start )) s)"; \
	[ $$status -eq 0 ]
endef

check-flat-timing: kit
	$(call flat_timing,$(CHECKS_BUILD)/flat,$(CHECKS_TOP_NETLIST),$(CHECKS_PARTITION_NETLIST),extracted,propagated,\
	    TOP_SPEF=$(CHECKS_TOP_PARASITICS)/$$corner.spef PARTITION_SPEF=$(CHECKS_PARTITION_PARASITICS)/$$corner.spef)

# Until the final files exist, the flat run is estimated on netlists and placement parasitics
# written from the placed databases, with ideal clocks.
$(CHECKS_ESTIMATE)/pcs_partition.spef: $(CHECKS_PLACED_PARTITION_ODB) | kit
	@mkdir -p $(@D)
	env KIT_LIB=$(CHECKS_KIT_LIB) THREADS=$(CHECKS_THREADS) MACRO_LIB_CORNERS="$(CHECKS_PARTITION_LIBS)" \
	    ODB_FILE=$< CORNER=SS NETLIST_OUT=$(@D)/pcs_partition.v SPEF_OUT=$@ \
	    $(CHECKS_OPENROAD) scripts/flat_timing.tcl > $(@D)/pcs_partition.log 2>&1 || { tail -5 $(@D)/pcs_partition.log; exit 1; }
$(CHECKS_ESTIMATE)/dispur_pcs.spef: $(CHECKS_PLACED_TOP_ODB) | kit
	@mkdir -p $(@D)
	env KIT_LIB=$(CHECKS_KIT_LIB) THREADS=$(CHECKS_THREADS) MACRO_LIB_CORNERS="$(CHECKS_TOP_LIBS)" \
	    ODB_FILE=$< CORNER=SS NETLIST_OUT=$(@D)/dispur_pcs.v SPEF_OUT=$@ \
	    $(CHECKS_OPENROAD) scripts/flat_timing.tcl > $(@D)/dispur_pcs.log 2>&1 || { tail -5 $(@D)/dispur_pcs.log; exit 1; }

check-flat-timing-estimate: $(CHECKS_ESTIMATE)/pcs_partition.spef $(CHECKS_ESTIMATE)/dispur_pcs.spef
	$(call flat_timing,$(CHECKS_ESTIMATE),$(CHECKS_ESTIMATE)/dispur_pcs.v,$(CHECKS_ESTIMATE)/pcs_partition.v,placement,ideal,\
	    TOP_SPEF=$(CHECKS_ESTIMATE)/dispur_pcs.spef PARTITION_SPEF=$(CHECKS_ESTIMATE)/pcs_partition.spef)

# $(call expect_failure,NAME,PATTERN,COMMAND): the check must fail and say why
define expect_failure
{ if $(3) > $(CHECKS_SELFTEST)/$(1).log 2>&1; then \
    echo "selftest $(1): FAIL, the check passed ($(CHECKS_SELFTEST)/$(1).log)"; false; \
  elif ! grep -q -E '$(2)' $(CHECKS_SELFTEST)/$(1).log; then \
    echo "selftest $(1): FAIL, no '$(2)' in $(CHECKS_SELFTEST)/$(1).log"; false; \
  else \
    echo "selftest $(1): pass, $$(grep -m1 -E '$(2)' $(CHECKS_SELFTEST)/$(1).log)"; \
  fi; }
endef
define selftest_verdict
if [ $$status -eq 0 ]; then echo "$@: pass"; else echo "$@: FAIL"; fi; [ $$status -eq 0 ]
endef

CHECKS_PARTITION_METRICS = env $(CHECKS_METRICS_ENV) ODB_FILE=$(CHECKS_PLACED_PARTITION_ODB)
CHECKS_TOP_METRICS = env $(CHECKS_METRICS_ENV) ODB_FILE=$(CHECKS_PLACED_TOP_ODB) PARTITION_ODB=$(CHECKS_PLACED_PARTITION_ODB)

$(CHECKS_SELFTEST)/bad_partition.odb: $(CHECKS_PLACED_PARTITION_ODB) tests/own_layout/bad_database.tcl
	@mkdir -p $(@D)
	env ODB_FILE=$< BAD_ODB=$@ $(CHECKS_OPENROAD) tests/own_layout/bad_database.tcl > $(@D)/bad_partition.log 2>&1 \
	    || { tail -5 $(@D)/bad_partition.log; rm -f $@; exit 1; }

check-metrics-partition-selftest: $(CHECKS_SELFTEST)/bad_partition.odb
	@status=0; \
	$(call expect_failure,slvt,^FAIL slvt,env $(CHECKS_METRICS_ENV) ODB_FILE=$< $(CHECKS_OPENROAD) scripts/design_metrics.tcl) || status=1; \
	$(call expect_failure,hold_buffers,^FAIL hold_buffers,env $(CHECKS_METRICS_ENV) ODB_FILE=$< $(CHECKS_OPENROAD) scripts/design_metrics.tcl) || status=1; \
	$(call expect_failure,utilization,^FAIL utilization,$(CHECKS_PARTITION_METRICS) UTILIZATION_TARGET=0.80 $(CHECKS_OPENROAD) scripts/design_metrics.tcl) || status=1; \
	$(call expect_failure,b0_list,^FAIL b0 list .* unreadable line,$(CHECKS_PARTITION_METRICS) B0_LISTS=tests/own_layout/b0_unreadable.txt $(CHECKS_OPENROAD) scripts/design_metrics.tcl) || status=1; \
	$(call expect_failure,missing_database,missing database,env $(CHECKS_METRICS_ENV) ODB_FILE=$(CHECKS_SELFTEST)/missing.odb $(CHECKS_OPENROAD) scripts/design_metrics.tcl) || status=1; \
	$(selftest_verdict)

check-metrics-top-selftest:
	@mkdir -p $(CHECKS_SELFTEST); status=0; \
	$(call expect_failure,channel,^FAIL channel,$(CHECKS_TOP_METRICS) CHANNEL_LIMIT=1.0 $(CHECKS_OPENROAD) scripts/design_metrics.tcl) || status=1; \
	$(call expect_failure,aspect,^FAIL aspect die,$(CHECKS_TOP_METRICS) ASPECT_RANGE="7.5 8.5" $(CHECKS_OPENROAD) scripts/design_metrics.tcl) || status=1; \
	$(call expect_failure,top_area,^FAIL top_area,$(CHECKS_TOP_METRICS) UTILIZATION_TARGET=0.10 $(CHECKS_OPENROAD) scripts/design_metrics.tcl) || status=1; \
	$(call expect_failure,partition_database,missing partition database,$(CHECKS_TOP_METRICS) PARTITION_ODB=$(CHECKS_SELFTEST)/missing.odb $(CHECKS_OPENROAD) scripts/design_metrics.tcl) || status=1; \
	$(selftest_verdict)

# The estimate's netlists and top parasitics stand in for the final ones, so that only the bad
# input differs.
CHECKS_FLAT_SELFTEST = env $(CHECKS_FLAT_ENV) CORNER=SS MODE=func PARASITICS=extracted CLOCKS=ideal \
	REPORT_DIR=$(CHECKS_SELFTEST) TOP_SDC=constraints/dispur_pcs.func.sdc PARTITION_SDC=constraints/pcs_partition.func.sdc \
	PARTITION_NETLIST=$(CHECKS_ESTIMATE)/pcs_partition.v TOP_SPEF=$(CHECKS_ESTIMATE)/dispur_pcs.spef

check-flat-timing-selftest: $(CHECKS_ESTIMATE)/pcs_partition.spef $(CHECKS_ESTIMATE)/dispur_pcs.spef
	@mkdir -p $(CHECKS_SELFTEST); status=0; \
	$(call expect_failure,missing_spef,^FAIL missing file .*missing.spef,$(CHECKS_FLAT_SELFTEST) TOP_NETLIST=$(CHECKS_ESTIMATE)/dispur_pcs.v PARTITION_SPEF=$(CHECKS_SELFTEST)/missing.spef $(CHECKS_STA) scripts/flat_timing.tcl) || status=1; \
	$(call expect_failure,no_timing_view,no timing view for missing_timing_view,$(CHECKS_FLAT_SELFTEST) TOP_NETLIST=tests/own_layout/unknown_cell.v PARTITION_SPEF=tests/own_layout/one_net.spef $(CHECKS_STA) scripts/flat_timing.tcl) || status=1; \
	$(call expect_failure,no_parasitics,^FAIL [0-9]{5}[0-9]* loaded drivers without parasitics,$(CHECKS_FLAT_SELFTEST) TOP_NETLIST=$(CHECKS_ESTIMATE)/dispur_pcs.v PARTITION_SPEF=tests/own_layout/one_net.spef $(CHECKS_STA) scripts/flat_timing.tcl) || status=1; \
	$(selftest_verdict)

# The weak buffer goes into the partition's tree as the clock tree stage built it, so the
# self-test needs build/pcs_partition/5_cts.odb and no routed layout. Its runs use placement
# parasitics, apart from the one that is given no SPEF.
CHECKS_CLOCK_SELFTEST = env $(CHECKS_CLOCK_ENV) MACRO_LIB_CORNERS="$(CHECKS_PARTITION_LIBS)" \
	SDC_FILE=constraints/pcs_partition.func.sdc

$(CHECKS_SELFTEST)/weak_clock_partition.odb: $(CHECKS_CTS_PARTITION_ODB) tests/own_layout/weak_clock_buffer.tcl
	@mkdir -p $(@D)
	env ODB_FILE=$< BAD_ODB=$@ $(CHECKS_OPENROAD) tests/own_layout/weak_clock_buffer.tcl > $(@D)/weak_clock_partition.log 2>&1 \
	    || { tail -5 $(@D)/weak_clock_partition.log; rm -f $@; exit 1; }
	@grep "^swapped" $(@D)/weak_clock_partition.log

check-clock-slew-selftest: $(CHECKS_SELFTEST)/weak_clock_partition.odb kit
	@status=0; \
	$(call expect_failure,clock_slew_missing_spef,^FAIL missing SPEF .*missing.spef,$(CHECKS_CLOCK_SELFTEST) ODB_FILE=$(CHECKS_CTS_PARTITION_ODB) SPEF_FILE=$(CHECKS_SELFTEST)/missing.spef $(CHECKS_OPENROAD) scripts/clock_slew.tcl) || status=1; \
	$(call expect_failure,clock_slew_weak_buffer,^FAIL [0-9]+ clock pins over 60.0 ps.* driven by weak_clock_buffer/Y,$(CHECKS_CLOCK_SELFTEST) ODB_FILE=$< PARASITICS=placement $(CHECKS_OPENROAD) scripts/clock_slew.tcl) || status=1; \
	$(call expect_failure,clock_slew_limit,^FAIL [0-9]+ clock pins over 10.0 ps,$(CHECKS_CLOCK_SELFTEST) ODB_FILE=$(CHECKS_CTS_PARTITION_ODB) PARASITICS=placement LIMIT_PS=10 $(CHECKS_OPENROAD) scripts/clock_slew.tcl) || status=1; \
	$(selftest_verdict)

# every check and self-test runs, and the summary line counts them
CHECKS_LAYOUT_STEPS := check-metrics-partition-selftest check-metrics-top-selftest check-flat-timing-selftest \
	check-clock-slew-selftest check-metrics-partition check-metrics-top check-flat-timing \
	check-clock-slew-partition check-clock-slew-top
check-layout:
	@passed=0; failed=0; missed=""; \
	for step in $(CHECKS_LAYOUT_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
	    else failed=$$((failed+1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "check-layout: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

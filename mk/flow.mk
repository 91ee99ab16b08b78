FLOW_THREADS := $(shell t=$(THREADS); echo $$(( t < 8 ? t : 8 )))
PLATFORM := $(FLOW_HOME)/platforms/asap7
REGFILE_LEF := $(PLATFORM)/lef/fakeregfile_64x64.lef
REGFILE_LIB := $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
KIT_LIB := build/kit/lib
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

PARTITION := build/pcs_partition
TOP := build/dispur_pcs
PARTITION_RTL ?= $(shell jq -r '.files[]' designs/pcs_partition.json)
TOP_RTL ?= $(shell jq -r '.files[]' designs/dispur_pcs.json)

# the views of each level, as the OpenROAD stages read them
FLOW_ENV = KIT_LIB=$(KIT_LIB) THREADS=$(FLOW_THREADS)
PARTITION_ENV = $(FLOW_ENV) LEVEL=partition RESULT_DIR=$(PARTITION) REPORT_DIR=$(PARTITION)/reports \
	SDC_FILE=constraints/pcs_partition.func.sdc MACRO_LEFS="$(REGFILE_LEF)" \
	MACRO_LIB_CORNERS="SS $(REGFILE_LIB) TT $(REGFILE_LIB) FF $(REGFILE_LIB)"
TOP_ENV = $(FLOW_ENV) LEVEL=top RESULT_DIR=$(TOP) REPORT_DIR=$(TOP)/reports \
	SDC_FILE=constraints/dispur_pcs.func.sdc MACRO_LEFS="$(PARTITION)/views/pcs_partition.lef" \
	MACRO_LIB_CORNERS="SS $(PARTITION)/views/pcs_partition_SS.lib TT $(PARTITION)/views/pcs_partition_TT.lib FF $(PARTITION)/views/pcs_partition_FF.lib"

# A stage's hash file is rewritten only when the content of its inputs changes, so a stage
# reruns on a changed input and never on a touched one.
define content_hash
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run_stage,LOG,COMMAND): the command's output goes to its log, shown in part on failure
define run_stage
	@mkdir -p $(dir $(1))
	@echo "$(notdir $(basename $(1))): $(1)"
	@start=$$(date +%s); \
	if $(2) > $(1) 2>&1; then echo "  done in $$(( $$(date +%s) - start )) s"; \
	else tail -30 $(1); echo "  failed, see $(1)"; rm -f $@; exit 1; fi
endef

.PHONY: FORCE kit eco-partition resize-partition clock-partition vt-partition eco-top resize-top move-top clock-top hold-top vt-top reset-paths-partition grt-views-partition power-sources-top cts-top global-route-top route-top final-top final-views-partition cts-partition global-route-partition route-partition final-partition synth-partition synth-partition-modules partition-view views-partition floorplan-top global-place-top floorplan-partition global-place-partition place-partition \
	early-partition check-floorplan-partition ci-flow synth-top place-top early-top check-floorplan-top

# run-time copy of the kit's Liberty, uncompressed
kit: $(KIT_LIB)/files.txt
$(KIT_LIB)/files.txt:
	@mkdir -p $(KIT_LIB)
	@for file in $(PLATFORM)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_{SS,TT,FF}_nldm_*.lib*; do \
	    name=$$(basename $$file .gz); \
	    case $$name in *_250407.lib) continue;; esac; \
	    case $$file in *.gz) gunzip -c $$file > $(KIT_LIB)/$$name;; *) cp $$file $(KIT_LIB)/$$name;; esac; \
	    echo $$name; \
	done > $@.new && mv $@.new $@

# partition: synthesis
$(PARTITION)/synth.hash: FORCE
	$(call content_hash,$(PARTITION_RTL) flow/synth.tcl)
$(PARTITION)/synth.v: $(PARTITION)/synth.hash | $(KIT_LIB)/files.txt
	$(call run_stage,$(PARTITION)/logs/1_synth.log,\
	    env DESIGN=pcs_partition RESULT_DIR=$(PARTITION) KIT_LIB=$(KIT_LIB) MACRO_LIBS="$(REGFILE_LIB)" \
	    BLACKBOXES="" PARAMETERS="" RTL_FILES="$(PARTITION_RTL)" yosys -c flow/synth.tcl)
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$|DFF|SDF" $(PARTITION)/synth_stat.txt | tail -4
synth-partition: $(PARTITION)/synth.v

# cells and flops per module, from a mapping that keeps the hierarchy
synth-partition-modules: | $(KIT_LIB)/files.txt
	$(call run_stage,$(PARTITION)/modules/synth.log,\
	    env DESIGN=pcs_partition RESULT_DIR=$(PARTITION)/modules KIT_LIB=$(KIT_LIB) MACRO_LIBS="$(REGFILE_LIB)" \
	    BLACKBOXES="" PARAMETERS="$(SYNTH_PARAMETERS)" RTL_FILES="$(PARTITION_RTL)" SYNTH_KEEP_HIERARCHY=1 \
	    yosys -c flow/synth.tcl)
	@python3 flow/cell_counts.py $(PARTITION)/modules/synth_stat.json | tee $(PARTITION)/modules/cells.txt

# partition: floorplan, grid, placement
PARTITION_FLOW_COMMON := flow/kit.tcl flow/partition_settings.tcl
$(PARTITION)/floorplan.hash: FORCE $(PARTITION)/synth.v
	$(call content_hash,$(PARTITION)/synth.v flow/partition_floorplan.tcl $(PARTITION_FLOW_COMMON))
$(PARTITION)/2_floorplan.odb: $(PARTITION)/floorplan.hash
	$(call run_stage,$(PARTITION)/logs/2_floorplan.log,env $(PARTITION_ENV) openroad -no_init -no_splash -exit flow/partition_floorplan.tcl)
	@grep "^outline" $(PARTITION)/logs/2_floorplan.log

$(PARTITION)/pdn.hash: FORCE $(PARTITION)/2_floorplan.odb
	$(call content_hash,$(PARTITION)/2_floorplan.odb flow/partition_pdn.tcl $(PARTITION_FLOW_COMMON))
$(PARTITION)/3_pdn.odb: $(PARTITION)/pdn.hash
	$(call run_stage,$(PARTITION)/logs/3_pdn.log,env $(PARTITION_ENV) openroad -no_init -no_splash -exit flow/partition_pdn.tcl)
floorplan-partition: $(PARTITION)/3_pdn.odb

$(PARTITION)/global.hash: FORCE $(PARTITION)/3_pdn.odb
	$(call content_hash,$(PARTITION)/3_pdn.odb flow/partition_global_place.tcl flow/scan.tcl \
	    constraints/pcs_partition.func.sdc $(PARTITION_FLOW_COMMON))
$(PARTITION)/4_1_global.odb: $(PARTITION)/global.hash
	$(call run_stage,$(PARTITION)/logs/4_1_global.log,env $(PARTITION_ENV) openroad -no_init -no_splash -exit flow/partition_global_place.tcl)
global-place-partition: $(PARTITION)/4_1_global.odb

$(PARTITION)/place.hash: FORCE $(PARTITION)/4_1_global.odb
	$(call content_hash,$(PARTITION)/4_1_global.odb flow/partition_place.tcl flow/timing_report.tcl \
	    flow/layout_image.py constraints/pcs_partition.func.sdc $(PARTITION_FLOW_COMMON))
$(PARTITION)/4_2_place.odb: $(PARTITION)/place.hash
	$(call run_stage,$(PARTITION)/logs/4_2_place.log,env $(PARTITION_ENV) openroad -no_init -no_splash -exit flow/partition_place.tcl)
	$(call run_stage,$(PARTITION)/logs/4_2_image.log,env MACRO_LEFS="$(REGFILE_LEF)" klayout -b -r flow/layout_image.py \
	    -rd def_file=$(PARTITION)/4_2_place.def -rd png_file=$(PARTITION)/4_2_place.png -rd width=400)
	@cat $(PARTITION)/reports/4_2_place.summary.txt
place-partition: $(PARTITION)/4_2_place.odb

# partition: clock tree and repair at SS and FF
PARTITION_LATE_COMMON := flow/kit.tcl flow/repair.tcl flow/timing_report.tcl constraints/pcs_partition.func.sdc
$(PARTITION)/cts.hash: FORCE $(PARTITION)/4_2_place.odb
	$(call content_hash,$(PARTITION)/4_2_place.odb flow/cts.tcl $(PARTITION_LATE_COMMON))
$(PARTITION)/5_cts.odb: $(PARTITION)/cts.hash
	$(call run_stage,$(PARTITION)/logs/5_cts.log,env $(PARTITION_ENV) openroad -no_init -no_splash -exit flow/cts.tcl)
	@cat $(PARTITION)/reports/5_cts.tree_final.txt $(PARTITION)/reports/5_cts.summary.txt
cts-partition: $(PARTITION)/5_cts.odb

# partition: global and detailed routing, filler, netlist, GDS
$(PARTITION)/grt.hash: FORCE $(PARTITION)/5_cts.odb
	$(call content_hash,$(PARTITION)/5_cts.odb flow/global_route.tcl flow/partition_routing.tcl flow/ports_and_ties.tcl $(PARTITION_LATE_COMMON))
$(PARTITION)/5_1_grt.odb: $(PARTITION)/grt.hash
	$(call run_stage,$(PARTITION)/logs/5_1_grt.log,env $(PARTITION_ENV) openroad -no_init -no_splash -exit flow/global_route.tcl)
	@cat $(PARTITION)/reports/5_1_grt.tree.txt $(PARTITION)/reports/5_1_grt.summary.txt
global-route-partition: $(PARTITION)/5_1_grt.odb

$(PARTITION)/route.hash: FORCE $(PARTITION)/5_1_grt.odb
	$(call content_hash,$(PARTITION)/5_1_grt.odb flow/detail_route.tcl flow/partition_routing.tcl)
$(PARTITION)/5_2_route.odb: $(PARTITION)/route.hash
	$(call run_stage,$(PARTITION)/logs/5_2_route.log,env $(PARTITION_ENV) openroad -no_init -no_splash -exit flow/detail_route.tcl)
route-partition: $(PARTITION)/5_2_route.odb

$(PARTITION)/extract.hash: FORCE $(PARTITION)/5_2_route.odb
	$(call content_hash,$(PARTITION)/5_2_route.odb flow/extract.tcl flow/kit.tcl)
$(PARTITION)/5_2_route.spef: $(PARTITION)/extract.hash
	$(call run_stage,$(PARTITION)/logs/5_2_extract.log,env $(PARTITION_ENV) openroad -no_init -no_splash -exit flow/extract.tcl)

$(PARTITION)/eco.hash: FORCE $(PARTITION)/5_2_route.odb $(PARTITION)/5_2_route.spef
	$(call content_hash,$(PARTITION)/5_2_route.odb $(PARTITION)/5_2_route.spef flow/eco.tcl flow/macro_straps.tcl flow/wire_search.tcl flow/drc_mend.tcl \
	    flow/partition_routing.tcl flow/ports_and_ties.tcl $(PARTITION_LATE_COMMON))
$(PARTITION)/5_3_eco.odb: $(PARTITION)/eco.hash
	$(call run_stage,$(PARTITION)/logs/5_3_eco.log,env $(PARTITION_ENV) openroad -no_init -no_splash -exit flow/eco.tcl)
eco-partition: $(PARTITION)/5_3_eco.odb

# partition: what the ECO left, on its extracted wires, as at the top. Drivers over the slew limit
# are upsized and only their nets routed again (flow/resize_eco.tcl); then threshold swaps, which
# move no wire: clock drivers for the registers' clock pins and the port registers' clock
# arrival (flow/clock_slew_eco.tcl), and the hold and slew swaps (flow/vt_eco.tcl).
$(PARTITION)/extract_eco.hash: FORCE $(PARTITION)/5_3_eco.odb
	$(call content_hash,$(PARTITION)/5_3_eco.odb flow/extract.tcl flow/kit.tcl)
$(PARTITION)/5_3_eco.spef: $(PARTITION)/extract_eco.hash
	$(call run_stage,$(PARTITION)/logs/5_3_extract.log,env $(PARTITION_ENV) EXTRACT_DB=5_3_eco openroad -no_init -no_splash -exit flow/extract.tcl)

$(PARTITION)/resize.hash: FORCE $(PARTITION)/5_3_eco.odb $(PARTITION)/5_3_eco.spef
	$(call content_hash,$(PARTITION)/5_3_eco.odb $(PARTITION)/5_3_eco.spef flow/resize_eco.tcl flow/wire_search.tcl \
	    flow/partition_routing.tcl $(PARTITION_LATE_COMMON))
$(PARTITION)/5_4_resize.odb: $(PARTITION)/resize.hash
	$(call run_stage,$(PARTITION)/logs/5_4_resize.log,env $(PARTITION_ENV) ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_resize \
	    openroad -no_init -no_splash -exit flow/resize_eco.tcl)
	@grep "^resize eco" $(PARTITION)/logs/5_4_resize.log
resize-partition: $(PARTITION)/5_4_resize.odb

$(PARTITION)/extract_resize.hash: FORCE $(PARTITION)/5_4_resize.odb
	$(call content_hash,$(PARTITION)/5_4_resize.odb flow/extract.tcl flow/kit.tcl)
$(PARTITION)/5_4_resize.spef: $(PARTITION)/extract_resize.hash
	$(call run_stage,$(PARTITION)/logs/5_4_resize_extract.log,env $(PARTITION_ENV) EXTRACT_DB=5_4_resize openroad -no_init -no_splash -exit flow/extract.tcl)

# The partition's clock stage judges the registers' and macros' clock pins, which the
# specification holds to 60 ps at SS, and leaves the tree's own buffers as the tree stage built
# them.
$(PARTITION)/clock.hash: FORCE $(PARTITION)/5_4_resize.odb $(PARTITION)/5_4_resize.spef
	$(call content_hash,$(PARTITION)/5_4_resize.odb $(PARTITION)/5_4_resize.spef flow/clock_slew_eco.tcl $(PARTITION_LATE_COMMON))
$(PARTITION)/5_4_clock.odb: $(PARTITION)/clock.hash
	$(call run_stage,$(PARTITION)/logs/5_4_clock.log,env $(PARTITION_ENV) ECO_INPUT=5_4_resize ECO_OUTPUT=5_4_clock \
	    ECO_SPEF=5_4_resize CLOCK_SLEW_SCOPE=sinks openroad -no_init -no_splash -exit flow/clock_slew_eco.tcl)
	@grep "^clock slew eco" $(PARTITION)/logs/5_4_clock.log
clock-partition: $(PARTITION)/5_4_clock.odb

$(PARTITION)/vt.hash: FORCE $(PARTITION)/5_4_clock.odb $(PARTITION)/5_4_resize.spef
	$(call content_hash,$(PARTITION)/5_4_clock.odb $(PARTITION)/5_4_resize.spef flow/vt_eco.tcl $(PARTITION_LATE_COMMON))
$(PARTITION)/5_5_vt.odb: $(PARTITION)/vt.hash
	$(call run_stage,$(PARTITION)/logs/5_5_vt.log,env $(PARTITION_ENV) ECO_INPUT=5_4_clock ECO_OUTPUT=5_5_vt \
	    ECO_SPEF=5_4_resize openroad -no_init -no_splash -exit flow/vt_eco.tcl)
	@grep "^vt eco" $(PARTITION)/logs/5_5_vt.log
vt-partition: $(PARTITION)/5_5_vt.odb

$(PARTITION)/final.hash: FORCE $(PARTITION)/5_5_vt.odb
	$(call content_hash,$(PARTITION)/5_5_vt.odb flow/finish.tcl flow/gds.py flow/layout_image.py $(PARTITION_LATE_COMMON))
$(PARTITION)/6_final.odb: $(PARTITION)/final.hash
	$(call run_stage,$(PARTITION)/logs/6_final.log,env $(PARTITION_ENV) FINISH_INPUT=5_5_vt openroad -no_init -no_splash -exit flow/finish.tcl)
	$(call run_stage,$(PARTITION)/logs/6_gds.log,klayout -b -r flow/gds.py -rd design=pcs_partition \
	    -rd def_file=$(PARTITION)/6_final.def -rd gds_file=$(PARTITION)/6_final.gds -rd allow_empty='fakeregfile_.*' \
	    -rd lefs="$(CELL_LEFS) $(REGFILE_LEF)" -rd layouts="$(CELL_GDS)")
	$(call run_stage,$(PARTITION)/logs/6_image.log,env MACRO_LEFS="$(REGFILE_LEF)" klayout -b -r flow/layout_image.py \
	    -rd def_file=$(PARTITION)/6_final.def -rd png_file=$(PARTITION)/6_final.png -rd width=400)
	@cat $(PARTITION)/reports/6_final.tree.txt $(PARTITION)/reports/6_final.summary.txt
$(PARTITION)/6_final.gds: $(PARTITION)/6_final.odb
final-partition: $(PARTITION)/6_final.odb

# partition: checks
early-partition: $(PARTITION)/4_2_place.odb
	signoff run signoff/pcs_partition.toml --early $(PARTITION)/4_2_place.odb --out $(PARTITION)/early

check-floorplan-partition: $(PARTITION)/4_2_place.odb
	$(call run_stage,$(PARTITION)/logs/check_floorplan.log,env ODB_FILE=$(PARTITION)/4_2_place.odb \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)
	@tail -3 $(PARTITION)/logs/check_floorplan.log

# The CI flow stops after a global placement without the timing loop, where the constraints,
# taps, macros and supplies are all in place.
$(PARTITION)/ci/global.hash: FORCE $(PARTITION)/3_pdn.odb
	$(call content_hash,$(PARTITION)/3_pdn.odb flow/partition_global_place.tcl flow/scan.tcl \
	    constraints/pcs_partition.func.sdc $(PARTITION_FLOW_COMMON))
$(PARTITION)/ci/4_1_global.odb: $(PARTITION)/ci/global.hash
	$(call run_stage,$(PARTITION)/logs/ci_4_1_global.log,env $(PARTITION_ENV) TIMING_DRIVEN=0 \
	    openroad -no_init -no_splash -exit flow/partition_global_place.tcl)

ci-flow: $(PARTITION)/ci/4_1_global.odb
	signoff run signoff/pcs_partition.toml --early $(PARTITION)/ci/4_1_global.odb --out $(PARTITION)/ci/early
	$(call run_stage,$(PARTITION)/logs/ci_check_floorplan.log,env ODB_FILE=$(PARTITION)/ci/4_1_global.odb \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)
	@tail -3 $(PARTITION)/logs/ci_check_floorplan.log

# partition views for the top, one corner a session, from an SDC without drivers: the placed
# views serve the top's floorplan and placement, the routed ones its clock tree, routing and
# sign-off
$(PARTITION)/views.hash: FORCE $(PARTITION)/4_2_place.odb
	$(call content_hash,$(PARTITION)/4_2_place.odb flow/partition_views.tcl flow/view_derates.py constraints/pcs_partition.func.sdc flow/kit.tcl)
$(PARTITION)/views/pcs_partition.lef: $(PARTITION)/views.hash
	@for corner in SS TT FF; do \
	    $(MAKE) --no-print-directory partition-view CORNER=$$corner VIEW_SOURCE=4_2_place.odb VIEW_SPEF= \
	        VIEW_DIR=$(PARTITION)/views || exit 1; \
	done
views-partition: $(PARTITION)/views/pcs_partition.lef

$(PARTITION)/final_views.hash: FORCE $(PARTITION)/6_final.odb
	$(call content_hash,$(PARTITION)/6_final.odb $(PARTITION)/6_final.spef flow/partition_views.tcl flow/view_derates.py \
	    constraints/pcs_partition.func.sdc flow/kit.tcl)
$(PARTITION)/final_views/pcs_partition.lef: $(PARTITION)/final_views.hash
	@for corner in SS TT FF; do \
	    $(MAKE) --no-print-directory partition-view CORNER=$$corner VIEW_SOURCE=6_final.odb \
	        VIEW_SPEF=$(PARTITION)/6_final.spef VIEW_DIR=$(PARTITION)/final_views || exit 1; \
	done
final-views-partition: $(PARTITION)/final_views/pcs_partition.lef

# The partition's own part of each reset path in shift, from its pin to its worst reset register,
# which the top's late stages leave to it (flow/partition_reset_path.tcl, flow/reset_budget.tcl).
$(PARTITION)/reset_paths.hash: FORCE $(PARTITION)/6_final.odb
	$(call content_hash,$(PARTITION)/6_final.odb $(PARTITION)/6_final.spef flow/partition_reset_path.tcl \
	    constraints/pcs_partition.shift.sdc flow/kit.tcl)
$(PARTITION)/reset_paths.txt: $(PARTITION)/reset_paths.hash
	$(call run_stage,$(PARTITION)/logs/reset_paths.log,env $(PARTITION_ENV) PATH_SOURCE=6_final \
	    PATH_SPEF=$(PARTITION)/6_final.spef SHIFT_SDC_FILE=constraints/pcs_partition.shift.sdc RESET_PATHS=$@ \
	    openroad -no_init -no_splash -exit flow/partition_reset_path.tcl)
	@grep "^partition reset path" $(PARTITION)/logs/reset_paths.log
reset-paths-partition: $(PARTITION)/reset_paths.txt

# views from the globally routed partition, which let the top's tree and routing start while
# the partition is in detailed routing (make ... TOP_VIEWS=$(PARTITION)/grt_views)
$(PARTITION)/grt_views.hash: FORCE $(PARTITION)/5_1_grt.odb
	$(call content_hash,$(PARTITION)/5_1_grt.odb flow/partition_views.tcl flow/view_derates.py constraints/pcs_partition.func.sdc flow/kit.tcl)
$(PARTITION)/grt_views/pcs_partition.lef: $(PARTITION)/grt_views.hash
	@for corner in SS TT FF; do \
	    $(MAKE) --no-print-directory partition-view CORNER=$$corner VIEW_SOURCE=5_1_grt.odb VIEW_SPEF= \
	        VIEW_DIR=$(PARTITION)/grt_views || exit 1; \
	done
grt-views-partition: $(PARTITION)/grt_views/pcs_partition.lef

VIEW_LOGS ?= $(PARTITION)/logs
partition-view:
	$(call run_stage,$(VIEW_LOGS)/views_$(notdir $(VIEW_DIR))_$(CORNER).log,env $(PARTITION_ENV) \
	    CORNER=$(CORNER) VIEW_SOURCE=$(VIEW_SOURCE) VIEW_SPEF=$(VIEW_SPEF) VIEW_DIR=$(VIEW_DIR) \
	    openroad -no_init -no_splash -exit flow/partition_views.tcl)
	@python3 flow/view_derates.py $(VIEW_DIR)/propagated/pcs_partition_$(CORNER).lib \
	    $(VIEW_DIR)/ideal/pcs_partition_$(CORNER).lib $(VIEW_DIR)/pcs_partition_$(CORNER).lib

# top: synthesis with the partition as a black box
$(TOP)/synth.hash: FORCE
	$(call content_hash,$(TOP_RTL) flow/synth.tcl)
$(TOP)/synth.v: $(TOP)/synth.hash | $(KIT_LIB)/files.txt
	$(call run_stage,$(TOP)/logs/1_synth.log,\
	    env DESIGN=dispur_pcs RESULT_DIR=$(TOP) KIT_LIB=$(KIT_LIB) MACRO_LIBS="$(REGFILE_LIB)" \
	    BLACKBOXES="pcs_partition" PARAMETERS="" RTL_FILES="$(TOP_RTL)" yosys -c flow/synth.tcl)
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$|DFF|SDF" $(TOP)/synth_stat.txt | tail -4
synth-top: $(TOP)/synth.v

# top: floorplan, grid, placement
TOP_FLOW_COMMON := flow/kit.tcl flow/top_settings.tcl
$(TOP)/floorplan.hash: FORCE $(TOP)/synth.v $(PARTITION)/views/pcs_partition.lef
	$(call content_hash,$(TOP)/synth.v $(PARTITION)/views/pcs_partition.lef flow/top_floorplan.tcl $(TOP_FLOW_COMMON))
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.hash
	$(call run_stage,$(TOP)/logs/2_floorplan.log,env $(TOP_ENV) openroad -no_init -no_splash -exit flow/top_floorplan.tcl)
	@grep "^die" $(TOP)/logs/2_floorplan.log

$(TOP)/pdn.hash: FORCE $(TOP)/2_floorplan.odb
	$(call content_hash,$(TOP)/2_floorplan.odb flow/top_pdn.tcl flow/grid_vias.tcl flow/top_bumps.tcl $(TOP_FLOW_COMMON))
$(TOP)/3_pdn.odb: $(TOP)/pdn.hash
	$(call run_stage,$(TOP)/logs/3_pdn.log,env $(TOP_ENV) openroad -no_init -no_splash -exit flow/top_pdn.tcl)
floorplan-top: $(TOP)/3_pdn.odb

$(TOP)/global.hash: FORCE $(TOP)/3_pdn.odb
	$(call content_hash,$(TOP)/3_pdn.odb $(PARTITION)/views/pcs_partition_SS.lib flow/top_global_place.tcl \
	    flow/scan.tcl constraints/dispur_pcs.func.sdc $(TOP_FLOW_COMMON))
$(TOP)/4_1_global.odb: $(TOP)/global.hash
	$(call run_stage,$(TOP)/logs/4_1_global.log,env $(TOP_ENV) openroad -no_init -no_splash -exit flow/top_global_place.tcl)
global-place-top: $(TOP)/4_1_global.odb

$(TOP)/place.hash: FORCE $(TOP)/4_1_global.odb
	$(call content_hash,$(TOP)/4_1_global.odb flow/top_place.tcl flow/timing_report.tcl \
	    flow/layout_image.py constraints/dispur_pcs.func.sdc $(TOP_FLOW_COMMON))
$(TOP)/4_2_place.odb: $(TOP)/place.hash
	$(call run_stage,$(TOP)/logs/4_2_place.log,env $(TOP_ENV) openroad -no_init -no_splash -exit flow/top_place.tcl)
	$(call run_stage,$(TOP)/logs/4_2_image.log,env MACRO_LEFS="$(PARTITION)/views/pcs_partition.lef" klayout -b -r flow/layout_image.py \
	    -rd def_file=$(TOP)/4_2_place.def -rd png_file=$(TOP)/4_2_place.png -rd width=800)
	@cat $(TOP)/reports/4_2_place.summary.txt
place-top: $(TOP)/4_2_place.odb

# The bump array's feed points, written by the grid stage, are committed for sign-off.
power-sources-top: $(TOP)/3_pdn.odb
	cp $(TOP)/power_sources.toml signoff/dispur_pcs.power.toml

# top: clock tree, routing and first ECO on the globally routed partition's views, so that they
# run while the partition is routed; the later stages on its final views
TREE_VIEWS ?= $(PARTITION)/grt_views
TOP_VIEWS ?= $(PARTITION)/final_views
top_env = $(FLOW_ENV) LEVEL=top RESULT_DIR=$(TOP) REPORT_DIR=$(TOP)/reports \
	SDC_FILE=constraints/dispur_pcs.func.sdc MACRO_LEFS="$(1)/pcs_partition.lef" \
	MACRO_LIB_CORNERS="SS $(1)/pcs_partition_SS.lib TT $(1)/pcs_partition_TT.lib FF $(1)/pcs_partition_FF.lib"
TOP_TREE_ENV = $(call top_env,$(TREE_VIEWS))
TOP_LATE_ENV = $(call top_env,$(TOP_VIEWS))
TOP_LATE_COMMON := flow/kit.tcl flow/top_settings.tcl flow/repair.tcl flow/timing_report.tcl constraints/dispur_pcs.func.sdc

$(TOP)/cts.hash: FORCE $(TOP)/4_2_place.odb $(TREE_VIEWS)/pcs_partition.lef
	$(call content_hash,$(TOP)/4_2_place.odb $(TREE_VIEWS)/pcs_partition_SS.lib $(TREE_VIEWS)/pcs_partition_FF.lib \
	    flow/cts.tcl flow/top_clock.tcl flow/shift_repair.tcl constraints/dispur_pcs.shift.sdc $(TOP_LATE_COMMON))
$(TOP)/5_cts.odb: $(TOP)/cts.hash
	$(call run_stage,$(TOP)/logs/5_cts.log,env $(TOP_TREE_ENV) openroad -no_init -no_splash -exit flow/cts.tcl)
	$(call run_stage,$(TOP)/logs/5_cts_shift.log,env $(TOP_TREE_ENV) SHIFT_SDC_FILE=constraints/dispur_pcs.shift.sdc \
	    openroad -no_init -no_splash -exit flow/shift_repair.tcl)
	@cat $(TOP)/reports/5_cts.tree_final.txt $(TOP)/reports/5_cts.summary.txt
cts-top: $(TOP)/5_cts.odb

$(TOP)/grt.hash: FORCE $(TOP)/5_cts.odb
	$(call content_hash,$(TOP)/5_cts.odb flow/global_route.tcl flow/top_routing.tcl flow/ports_and_ties.tcl $(TOP_LATE_COMMON))
$(TOP)/5_1_grt.odb: $(TOP)/grt.hash
	$(call run_stage,$(TOP)/logs/5_1_grt.log,env $(TOP_TREE_ENV) openroad -no_init -no_splash -exit flow/global_route.tcl)
	@cat $(TOP)/reports/5_1_grt.tree.txt $(TOP)/reports/5_1_grt.summary.txt
global-route-top: $(TOP)/5_1_grt.odb

$(TOP)/route.hash: FORCE $(TOP)/5_1_grt.odb
	$(call content_hash,$(TOP)/5_1_grt.odb flow/detail_route.tcl flow/top_settings.tcl flow/top_routing.tcl)
$(TOP)/5_2_route.odb: $(TOP)/route.hash
	$(call run_stage,$(TOP)/logs/5_2_route.log,env $(TOP_TREE_ENV) openroad -no_init -no_splash -exit flow/detail_route.tcl)
route-top: $(TOP)/5_2_route.odb

$(TOP)/extract.hash: FORCE $(TOP)/5_2_route.odb
	$(call content_hash,$(TOP)/5_2_route.odb flow/extract.tcl flow/kit.tcl)
$(TOP)/5_2_route.spef: $(TOP)/extract.hash
	$(call run_stage,$(TOP)/logs/5_2_extract.log,env $(TOP_TREE_ENV) openroad -no_init -no_splash -exit flow/extract.tcl)

$(TOP)/eco.hash: FORCE $(TOP)/5_2_route.odb $(TOP)/5_2_route.spef
	$(call content_hash,$(TOP)/5_2_route.odb $(TOP)/5_2_route.spef flow/eco.tcl flow/wire_search.tcl flow/drc_mend.tcl flow/top_routing.tcl flow/ports_and_ties.tcl $(TOP_LATE_COMMON))
$(TOP)/5_3_eco.odb: $(TOP)/eco.hash
	$(call run_stage,$(TOP)/logs/5_3_eco.log,env $(TOP_TREE_ENV) openroad -no_init -no_splash -exit flow/eco.tcl)

# The top's first ECO routes every net again (flow/eco.tcl), which moves wires and the clock
# nets' routing; a second ECO on its extracted wires mends what that moved, gives the nets that it
# touches new guides and routes every wire again from the guides.
$(TOP)/extract_eco.hash: FORCE $(TOP)/5_3_eco.odb
	$(call content_hash,$(TOP)/5_3_eco.odb flow/extract.tcl flow/kit.tcl)
$(TOP)/5_3_eco.spef: $(TOP)/extract_eco.hash
	$(call run_stage,$(TOP)/logs/5_3_extract.log,env $(TOP_LATE_ENV) EXTRACT_DB=5_3_eco openroad -no_init -no_splash -exit flow/extract.tcl)

$(TOP)/eco2.hash: FORCE $(TOP)/5_3_eco.odb $(TOP)/5_3_eco.spef
	$(call content_hash,$(TOP)/5_3_eco.odb $(TOP)/5_3_eco.spef flow/eco.tcl flow/wire_search.tcl flow/drc_mend.tcl flow/top_routing.tcl flow/ports_and_ties.tcl $(TOP_LATE_COMMON))
$(TOP)/5_4_eco.odb: $(TOP)/eco2.hash
	$(call run_stage,$(TOP)/logs/5_4_eco.log,env $(TOP_LATE_ENV) ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco ECO_ROUTE=rewire \
	    openroad -no_init -no_splash -exit flow/eco.tcl)
eco-top: $(TOP)/5_4_eco.odb

# Drivers of pins that the second ECO's routing left over the slew limit are upsized, and only
# their nets are routed again (flow/resize_eco.tcl).
$(TOP)/extract_eco2.hash: FORCE $(TOP)/5_4_eco.odb
	$(call content_hash,$(TOP)/5_4_eco.odb flow/extract.tcl flow/kit.tcl)
$(TOP)/5_4_eco.spef: $(TOP)/extract_eco2.hash
	$(call run_stage,$(TOP)/logs/5_4_extract.log,env $(TOP_LATE_ENV) EXTRACT_DB=5_4_eco openroad -no_init -no_splash -exit flow/extract.tcl)

$(TOP)/resize.hash: FORCE $(TOP)/5_4_eco.odb $(TOP)/5_4_eco.spef $(PARTITION)/reset_paths.txt
	$(call content_hash,$(TOP)/5_4_eco.odb $(TOP)/5_4_eco.spef $(PARTITION)/reset_paths.txt $(TOP_VIEWS)/pcs_partition_SS.lib \
	    $(TOP_VIEWS)/pcs_partition_FF.lib flow/resize_eco.tcl flow/reset_budget.tcl flow/wire_search.tcl flow/top_routing.tcl \
	    $(TOP_LATE_COMMON))
$(TOP)/5_4_resize.odb: $(TOP)/resize.hash
	$(call run_stage,$(TOP)/logs/5_4_resize.log,env $(TOP_LATE_ENV) ECO_INPUT=5_4_eco ECO_OUTPUT=5_4_resize \
	    RESET_PATHS=$(PARTITION)/reset_paths.txt openroad -no_init -no_splash -exit flow/resize_eco.tcl)
	@grep "^resize eco" $(TOP)/logs/5_4_resize.log
resize-top: $(TOP)/5_4_resize.odb

# Threshold-voltage swaps on the extracted wires, for what the routing left: no wire is routed
# again (flow/vt_eco.tcl).
$(TOP)/extract_resize.hash: FORCE $(TOP)/5_4_resize.odb
	$(call content_hash,$(TOP)/5_4_resize.odb flow/extract.tcl flow/kit.tcl)
$(TOP)/5_4_resize.spef: $(TOP)/extract_resize.hash
	$(call run_stage,$(TOP)/logs/5_4_resize_extract.log,env $(TOP_LATE_ENV) EXTRACT_DB=5_4_resize openroad -no_init -no_splash -exit flow/extract.tcl)

# The AHB clock port's buffer moves to the bend of its route to the tree's root, tree buffers over
# 83 ps at their input at SS move toward their driver, and only their nets and the resize stage's
# nets are routed again (flow/port_buffer_eco.tcl).
$(TOP)/move.hash: FORCE $(TOP)/5_4_resize.odb $(TOP)/5_4_resize.spef
	$(call content_hash,$(TOP)/5_4_resize.odb $(TOP)/5_4_resize.spef $(TOP_VIEWS)/pcs_partition_SS.lib flow/port_buffer_eco.tcl flow/wire_search.tcl flow/top_routing.tcl $(TOP_LATE_COMMON))
$(TOP)/5_4_move.odb: $(TOP)/move.hash
	$(call run_stage,$(TOP)/logs/5_4_move.log,env $(TOP_LATE_ENV) ECO_INPUT=5_4_resize ECO_OUTPUT=5_4_move \
	    openroad -no_init -no_splash -exit flow/port_buffer_eco.tcl)
	@grep "^port buffer eco" $(TOP)/logs/5_4_move.log | cut -c1-300
move-top: $(TOP)/5_4_move.odb

$(TOP)/extract_move.hash: FORCE $(TOP)/5_4_move.odb
	$(call content_hash,$(TOP)/5_4_move.odb flow/extract.tcl flow/kit.tcl)
$(TOP)/5_4_move.spef: $(TOP)/extract_move.hash
	$(call run_stage,$(TOP)/logs/5_4_move_extract.log,env $(TOP_LATE_ENV) EXTRACT_DB=5_4_move openroad -no_init -no_splash -exit flow/extract.tcl)

# Clock pins over the transition limit at SS: their drivers go to a faster threshold ahead of
# the threshold ECO, whose hold repair then sees the earlier clock (flow/clock_slew_eco.tcl). No
# wire moves.
$(TOP)/clock.hash: FORCE $(TOP)/5_4_move.odb $(TOP)/5_4_move.spef
	$(call content_hash,$(TOP)/5_4_move.odb $(TOP)/5_4_move.spef $(TOP_VIEWS)/pcs_partition_SS.lib \
	    flow/clock_slew_eco.tcl $(TOP_LATE_COMMON))
$(TOP)/5_4_clock.odb: $(TOP)/clock.hash
	$(call run_stage,$(TOP)/logs/5_4_clock.log,env $(TOP_LATE_ENV) ECO_INPUT=5_4_move ECO_OUTPUT=5_4_clock \
	    ECO_SPEF=5_4_move PORT_SKEW_ANCESTORS=1 openroad -no_init -no_splash -exit flow/clock_slew_eco.tcl)
	@grep "^clock slew eco" $(TOP)/logs/5_4_clock.log
clock-top: $(TOP)/5_4_clock.odb

# Hold cells shorter where their paths keep the target, with their nets routed again
# (flow/hold_recovery_eco.tcl).
$(TOP)/hold.hash: FORCE $(TOP)/5_4_clock.odb $(TOP)/5_4_move.spef
	$(call content_hash,$(TOP)/5_4_clock.odb $(TOP)/5_4_move.spef $(TOP_VIEWS)/pcs_partition_SS.lib \
	    $(TOP_VIEWS)/pcs_partition_FF.lib flow/hold_recovery_eco.tcl flow/wire_search.tcl flow/top_routing.tcl $(TOP_LATE_COMMON))
$(TOP)/5_4_hold_routed.odb: $(TOP)/hold.hash
	$(call run_stage,$(TOP)/logs/5_4_hold.log,env $(TOP_LATE_ENV) ECO_INPUT=5_4_clock ECO_OUTPUT=5_4_hold_routed \
	    ECO_SPEF=5_4_move openroad -no_init -no_splash -exit flow/hold_recovery_eco.tcl)
	@grep "^hold recovery eco" $(TOP)/logs/5_4_hold.log

# one mending round on what its router left (flow/route_mend.tcl)
$(TOP)/hold_mend.hash: FORCE $(TOP)/5_4_hold_routed.odb
	$(call content_hash,$(TOP)/5_4_hold_routed.odb $(TOP)/reports/5_4_hold_routed_drc.rpt \
	    $(TOP)/reports/5_4_hold_routed.swaps.txt flow/route_mend.tcl \
	    flow/drc_mend.tcl flow/wire_search.tcl flow/top_routing.tcl $(TOP_LATE_COMMON))
$(TOP)/5_4_hold.odb: $(TOP)/hold_mend.hash
	$(call run_stage,$(TOP)/logs/5_4_hold_mend.log,env $(TOP_LATE_ENV) ECO_INPUT=5_4_hold_routed ECO_OUTPUT=5_4_hold \
	    MEND_REPORT=$(TOP)/reports/5_4_hold_routed_drc.rpt MEND_REVERT=$(TOP)/reports/5_4_hold_routed.swaps.txt \
	    openroad -no_init -no_splash -exit flow/route_mend.tcl)
	@grep "^route mend" $(TOP)/logs/5_4_hold_mend.log
hold-top: $(TOP)/5_4_hold.odb

$(TOP)/extract_hold.hash: FORCE $(TOP)/5_4_hold.odb
	$(call content_hash,$(TOP)/5_4_hold.odb flow/extract.tcl flow/kit.tcl)
$(TOP)/5_4_hold.spef: $(TOP)/extract_hold.hash
	$(call run_stage,$(TOP)/logs/5_4_hold_extract.log,env $(TOP_LATE_ENV) EXTRACT_DB=5_4_hold openroad -no_init -no_splash -exit flow/extract.tcl)

# Threshold swaps, the partitions' reset budget among their targets (flow/reset_budget.tcl), on
# the clock stage's database: the hold cell stage above is not in the chain, since its routing has
# not yet come clean (run record T28 and T29).
$(TOP)/vt.hash: FORCE $(TOP)/5_4_clock.odb $(TOP)/5_4_move.spef $(PARTITION)/reset_paths.txt
	$(call content_hash,$(TOP)/5_4_clock.odb $(TOP)/5_4_move.spef $(PARTITION)/reset_paths.txt $(TOP_VIEWS)/pcs_partition_SS.lib \
	    $(TOP_VIEWS)/pcs_partition_FF.lib flow/vt_eco.tcl flow/reset_budget.tcl $(TOP_LATE_COMMON))
$(TOP)/5_5_vt.odb: $(TOP)/vt.hash
	$(call run_stage,$(TOP)/logs/5_5_vt.log,env $(TOP_LATE_ENV) ECO_INPUT=5_4_clock ECO_OUTPUT=5_5_vt \
	    ECO_SPEF=5_4_move RESET_PATHS=$(PARTITION)/reset_paths.txt openroad -no_init -no_splash -exit flow/vt_eco.tcl)
	@grep "^vt eco" $(TOP)/logs/5_5_vt.log
vt-top: $(TOP)/5_5_vt.odb

$(TOP)/final.hash: FORCE $(TOP)/5_5_vt.odb $(PARTITION)/6_final.gds
	$(call content_hash,$(TOP)/5_5_vt.odb $(PARTITION)/6_final.gds flow/finish.tcl flow/gds.py flow/layout_image.py $(TOP_LATE_COMMON))
$(TOP)/6_final.odb: $(TOP)/final.hash
	$(call run_stage,$(TOP)/logs/6_final.log,env $(TOP_LATE_ENV) FINISH_INPUT=5_5_vt openroad -no_init -no_splash -exit flow/finish.tcl)
	$(call run_stage,$(TOP)/logs/6_gds.log,klayout -b -r flow/gds.py -rd design=dispur_pcs \
	    -rd def_file=$(TOP)/6_final.def -rd gds_file=$(TOP)/6_final.gds -rd allow_empty='fakeregfile_.*' \
	    -rd lefs="$(CELL_LEFS) $(REGFILE_LEF) $(TOP_VIEWS)/pcs_partition.lef" -rd layouts="$(CELL_GDS) $(PARTITION)/6_final.gds")
	$(call run_stage,$(TOP)/logs/6_image.log,env MACRO_LEFS="$(TOP_VIEWS)/pcs_partition.lef" klayout -b -r flow/layout_image.py \
	    -rd def_file=$(TOP)/6_final.def -rd png_file=$(TOP)/6_final.png -rd width=800)
	@cat $(TOP)/reports/6_final.tree.txt $(TOP)/reports/6_final.summary.txt
$(TOP)/6_final.gds: $(TOP)/6_final.odb
final-top: $(TOP)/6_final.odb

check-floorplan-top: $(TOP)/4_2_place.odb
	$(call run_stage,$(TOP)/logs/check_floorplan.log,env ODB_FILE=$(TOP)/4_2_place.odb \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)
	@tail -3 $(TOP)/logs/check_floorplan.log

# The top's early check runs on its netlist, so CI needs no partition layout for it.
early-top: $(TOP)/synth.v
	signoff run signoff/dispur_pcs.toml --early $(TOP)/synth.v --out $(TOP)/early


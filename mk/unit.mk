UNIT_DEPTHS ?= 3 4 5
UNIT_SEED ?= 1
UNIT_JOBS ?= 2
UNIT_BUILD := build/unit
UNIT_SOURCES := tests/unit/lane_fifo_tb.sv tests/unit/ICGx1_ASAP7_75t_L.sv rtl/lane_fifo.sv rtl/sync_cell.sv rtl/clock_gate.sv

.PHONY: test-unit

# every depth runs even when an earlier one fails, and the target fails if any did
test-unit:
	@mkdir -p $(UNIT_BUILD); status=0; \
	for depth in $(UNIT_DEPTHS); do \
	  echo "lane_fifo unit test at DEPTH $$depth"; \
	  verilator --binary --timing -j $(UNIT_JOBS) -Wno-ZERODLY -GDEPTH=$$depth \
	    --top-module lane_fifo_tb -Mdir $(UNIT_BUILD)/depth$$depth $(UNIT_SOURCES) \
	    > $(UNIT_BUILD)/depth$$depth.build.log 2>&1 \
	    || { echo "build failed, see $(UNIT_BUILD)/depth$$depth.build.log"; status=1; continue; }; \
	  $(UNIT_BUILD)/depth$$depth/Vlane_fifo_tb +seed=$(UNIT_SEED) || status=1; \
	done; \
	exit $$status

# the reader of the detailed router's violation report, which the routed ECOs mend from
.PHONY: test-drc-report
test-drc-report:
	@mkdir -p $(UNIT_BUILD)
	UNIT_BUILD=$(UNIT_BUILD) tclsh tests/unit/drc_report_test.tcl

# AHB register handshake across the clock crossing, swept over clock phase, reset cycle, bus
# latency and crossing delays; the delay sets run in AHB_CROSSING_PARTS processes side by side
AHB_CROSSING_PARTS ?= 3
AHB_CROSSING_BUILD = $(UNIT_BUILD)/ahb_crossing
AHB_CROSSING_SOURCES := tests/unit/ahb_crossing_tb.sv tests/unit/ICGx1_ASAP7_75t_L.sv rtl/ahb_slave.sv \
	rtl/reg_bus_master.sv rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv

# $(call ahb_crossing,FOLDER,DEFINES): exit 0 when every part passed, 1 when one failed, and 2
# when one could not build, crashed, timed out or ended without its summary line
define ahb_crossing
	mkdir -p $(1); rm -f $(1)/part*.log $(1)/part*.status; \
	iverilog -g2012 $(2) -s ahb_crossing_tb -o $(1)/tb.vvp $(AHB_CROSSING_SOURCES) > $(1)/build.log 2>&1 \
	    || { cat $(1)/build.log; echo "ahb crossing: build failed, see $(1)/build.log"; exit 2; }; \
	for part in $$(seq 0 $$(( $(AHB_CROSSING_PARTS) - 1 ))); do \
	    ( timeout 900 vvp -n $(1)/tb.vvp +part=$$part +parts=$(AHB_CROSSING_PARTS) > $(1)/part$$part.log 2>&1; \
	      echo $$? > $(1)/part$$part.status ) & \
	done; wait; \
	combinations=0; failures=0; status=0; \
	for part in $$(seq 0 $$(( $(AHB_CROSSING_PARTS) - 1 ))); do \
	    grep '^FAIL' $(1)/part$$part.log | head -n 10; grep -E '^(delays|ahb_crossing_tb with)' $(1)/part$$part.log; \
	    exit_code=$$(cat $(1)/part$$part.status 2>/dev/null || echo none); \
	    summary=$$(sed -n 's/^ahb_crossing_tb: \([0-9]*\) combinations, \([0-9]*\) failed$$/\1 \2/p' $(1)/part$$part.log); \
	    if [ -z "$$summary" ] || { [ "$$exit_code" != 0 ] && [ "$$exit_code" != 1 ]; }; then \
	        echo "part $$part could not run (exit $$exit_code), see $(1)/part$$part.log"; status=2; continue; \
	    fi; \
	    set -- $$summary; combinations=$$(( combinations + $$1 )); failures=$$(( failures + $$2 )); \
	    if [ $$2 -ne 0 ] || [ "$$exit_code" != 0 ]; then [ $$status -eq 2 ] || status=1; fi; \
	done; \
	echo "ahb crossing: $$combinations combinations, $$failures failed"; \
	exit $$status
endef

.PHONY: test-ahb-crossing test-ahb-crossing-selftest

test-ahb-crossing:
	@$(call ahb_crossing,$(AHB_CROSSING_BUILD)/rtl,)

# The fault restores a handshake in which the master withdraws on a synchronized AHB reset and
# the slave takes any acknowledge. The sweep must fail on it (exit 1, not 2) with a read that
# returns the response of the abandoned one.
test-ahb-crossing-selftest:
	@mkdir -p $(AHB_CROSSING_BUILD); \
	( $(call ahb_crossing,$(AHB_CROSSING_BUILD)/fault,-DWITHDRAW_ON_AHB_RESET) ) 2>&1 \
	    | tee $(AHB_CROSSING_BUILD)/selftest.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "$@: FAIL, the check passed the fault"; exit 1; \
	elif [ $$status -ne 1 ]; then echo "$@: FAIL, the check could not run on the fault (exit $$status)"; exit 1; \
	elif grep -q '^FAIL read B.*: read 0x104 returned the response of 0x100$$' $(AHB_CROSSING_BUILD)/selftest.log; then \
	    echo "$@: pass, the check failed on the fault"; \
	else echo "$@: FAIL, the check failed without a read returning the abandoned read's response"; exit 1; fi

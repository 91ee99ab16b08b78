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

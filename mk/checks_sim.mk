CHECKS_SIM := build/checks_sim
CHECKS_SIM_THREADS := 4

# the final databases, which the chains ship in: check-sim runs after both levels are built
# (make signoff); a placed database serves while working (SCAN_PARTITION_DB=...4_2_place.odb)
SCAN_PARTITION_DB ?= build/pcs_partition/6_final.odb
SCAN_TOP_DB ?= build/dispur_pcs/6_final.odb
SCAN_SIMULATOR ?= verilator
SCAN_TOP_BLOCKS ?= flat

# Icarus 13 cannot select a packed sub-array by a variable index, which this file does
FOUR_STATE_YOSYS ?= rtl/residue_ctrl.sv
FOUR_STATE_MUTANT := rtl/reg_station.sv:cfg_enable

SIM_CHECKS := check-scan-partition check-scan-top check-scan-selftest check-four-state \
	check-four-state-selftest check-latency check-latency-selftest check-mutant-proof check-mutant-proof-selftest \
	check-mutant-proof-underflow check-mutant-proof-underflow-selftest

.PHONY: check-sim $(SIM_CHECKS)

# $(call sim_check,NAME,COMMAND): the command's output is shown and kept, then one verdict line
define sim_check
	@mkdir -p $(CHECKS_SIM)
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(CHECKS_SIM)/$(1).log; status=$${PIPESTATUS[0]}; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then echo "$(1): pass in $$seconds s"; \
	else echo "$(1): FAIL, exit $$status after $$seconds s, see $(CHECKS_SIM)/$(1).log"; exit 1; fi
endef

# $(call sim_selftest,NAME,COMMAND,PATTERN): the check must fail on its bad input (exit 1, not 2,
# which is a check that could not run) and print a line matching PATTERN
define sim_selftest
	@mkdir -p $(CHECKS_SIM)
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(CHECKS_SIM)/$(1).log; status=$${PIPESTATUS[0]}; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 1 ] && grep -Eq '$(3)' $(CHECKS_SIM)/$(1).log; then \
	    echo "$(1): pass, the check failed on its bad input in $$seconds s"; \
	elif [ $$status -eq 0 ]; then echo "$(1): FAIL, the check passed its bad input"; exit 1; \
	elif [ $$status -eq 1 ]; then echo "$(1): FAIL, the check failed without the expected finding '$(3)'"; exit 1; \
	else echo "$(1): FAIL, the check could not run (exit $$status), see $(CHECKS_SIM)/$(1).log"; exit 1; fi
endef

# scan shift
check-scan-partition:
	$(call sim_check,$@,python3 -u scripts/scan_shift.py --design designs/pcs_partition.json \
	    --netlist $(SCAN_PARTITION_DB) --simulator $(SCAN_SIMULATOR) --threads $(CHECKS_SIM_THREADS) \
	    --out $(CHECKS_SIM)/scan_partition)

check-scan-top:
	$(call sim_check,$@,python3 -u scripts/scan_shift.py --design designs/dispur_pcs.json \
	    --netlist $(SCAN_TOP_DB) --block pcs_partition=$(SCAN_PARTITION_DB) --blocks $(SCAN_TOP_BLOCKS) \
	    --chains-per-block 6 --simulator $(SCAN_SIMULATOR) --threads $(CHECKS_SIM_THREADS) \
	    --out $(CHECKS_SIM)/scan_top)

# one scan input taken from another chain, which the trace must find, and one scan enable tied
# low, which only the shift itself shows
check-scan-selftest:
	$(call sim_selftest,$@-si,python3 -u scripts/scan_shift.py --design designs/pcs_partition.json \
	    --netlist $(SCAN_PARTITION_DB) --break-chain si --break-index 2 --threads $(CHECKS_SIM_THREADS) \
	    --out $(CHECKS_SIM)/scan_selftest_si,^chain +2: FAIL)
	$(call sim_selftest,$@-se,python3 -u scripts/scan_shift.py --design designs/pcs_partition.json \
	    --netlist $(SCAN_PARTITION_DB) --break-chain se --break-index 2 --threads $(CHECKS_SIM_THREADS) \
	    --out $(CHECKS_SIM)/scan_selftest_se,^chain +2: .*FAIL.*bits differ)
	@echo "$@: pass, both broken chains were found"

# four-state reset
check-four-state:
	$(call sim_check,$@,python3 -u scripts/four_state.py --design designs/dispur_pcs.json \
	    --yosys $(FOUR_STATE_YOSYS) --out $(CHECKS_SIM)/four_state)

check-four-state-selftest:
	$(call sim_selftest,$@,python3 -u scripts/four_state.py --design designs/dispur_pcs.json \
	    --yosys $(FOUR_STATE_YOSYS) --drop-reset $(FOUR_STATE_MUTANT) --idle-cycles 100 \
	    --out $(CHECKS_SIM)/four_state_selftest,^  UNKNOWN)

# ingress to FIFO write latency
check-latency:
	$(call sim_check,$@,python3 -u scripts/latency_check.py --design designs/dispur_pcs.json \
	    --threads $(CHECKS_SIM_THREADS) --out $(CHECKS_SIM)/latency)

# the same output, judged against a limit that it exceeds
check-latency-selftest:
	@[ -f $(CHECKS_SIM)/latency/latency.log ] || $(MAKE) --no-print-directory check-latency
	$(call sim_selftest,$@,python3 -u scripts/latency_check.py --design designs/dispur_pcs.json \
	    --log $(CHECKS_SIM)/latency/latency.log --limit 7 --out $(CHECKS_SIM)/latency_selftest,sampling cycle: FAIL)

# every check runs even when an earlier one fails
check-sim:
	@passed=0; failed=0; missed=""; \
	for check in $(SIM_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed+1)); \
	    else failed=$$((failed+1)); missed="$$missed $$check"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed checks:$$missed"; \
	echo "check-sim: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Survivor ERROR_FIRST of the top's mutant draw lets a transfer start in the slave's first
# error cycle, which needs ahb_hready high while this slave owns the data phase. Two copies on a
# legal AHB-Lite bus must agree at every output; with ahb_hready free they must not.
MUTANT_PROOF := $(CHECKS_SIM)/mutant_proof
$(MUTANT_PROOF)/ahb_slave_mutant.sv: rtl/ahb_slave.sv
	@mkdir -p $(@D)
	sed -e 's/^module ahb_slave (/module ahb_slave_mutant (/' \
	    -e "s/(state != CORE) & (state != ERROR_FIRST);/(state != CORE) \& ({state[1], 1'b1} != ERROR_FIRST);/" $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 2 || { echo "the mutant's two lines were not found in $<"; rm -f $@; exit 2; }

$(MUTANT_PROOF)/ahb_error_first.sby: tests/formal/ahb_error_first.sby
	@mkdir -p $(@D)
	sed -e 's|^rtl/|$(CURDIR)/rtl/|; s|^tests/|$(CURDIR)/tests/|; s|^ahb_slave_mutant|$(CURDIR)/$(@D)/ahb_slave_mutant|' $< > $@

check-mutant-proof: $(MUTANT_PROOF)/ahb_slave_mutant.sv $(MUTANT_PROOF)/ahb_error_first.sby
	$(call sim_check,$@,sby -f $(MUTANT_PROOF)/ahb_error_first.sby prove)

# sby ends a failed property with exit 2, which the self-test takes as a check that could not run
check-mutant-proof-selftest: $(MUTANT_PROOF)/ahb_slave_mutant.sv $(MUTANT_PROOF)/ahb_error_first.sby
	$(call sim_selftest,$@,sh -c 'sby -f $(MUTANT_PROOF)/ahb_error_first.sby free; status=$$?; [ $$status -eq 2 ] && exit 1; exit $$status',DONE .FAIL)

# Survivor of the top's mutant draw with the second stage of a lane FIFO's underflow synchronizer
# inverted. The lane FIFO gets a second underflow chain with that stage inverted, and from any
# initial state both chains must give the same events from the fourth core edge on; from the
# third they must not.
$(MUTANT_PROOF)/lane_fifo_shadow.sv: rtl/lane_fifo.sv tests/formal/underflow_sync_shadow.svh
	@mkdir -p $(@D)
	sed -e 's/^module lane_fifo #(/module lane_fifo_shadow #(/' \
	    -e 's/^  output logic        underflow_event$$/  output logic        underflow_event,\n  output logic        underflow_event_inverted/' \
	    -e '/^  assign underflow_event = /r tests/formal/underflow_sync_shadow.svh' $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq $$(( 3 + $$(wc -l < tests/formal/underflow_sync_shadow.svh) )) \
	    || { echo "the module line, the underflow port or the underflow event was not found in $<"; rm -f $@; exit 2; }

$(MUTANT_PROOF)/underflow_sync.sby: tests/formal/underflow_sync.sby
	@mkdir -p $(@D)
	sed -e 's|^rtl/|$(CURDIR)/rtl/|; s|^tests/|$(CURDIR)/tests/|; s|^lane_fifo_shadow|$(CURDIR)/$(@D)/lane_fifo_shadow|' $< > $@

check-mutant-proof-underflow: $(MUTANT_PROOF)/lane_fifo_shadow.sv $(MUTANT_PROOF)/underflow_sync.sby
	$(call sim_check,$@,sby -f $(MUTANT_PROOF)/underflow_sync.sby prove)

check-mutant-proof-underflow-selftest: $(MUTANT_PROOF)/lane_fifo_shadow.sv $(MUTANT_PROOF)/underflow_sync.sby
	$(call sim_selftest,$@,sh -c 'sby -f $(MUTANT_PROOF)/underflow_sync.sby early; status=$$?; [ $$status -eq 2 ] && exit 1; exit $$status',DONE .FAIL)

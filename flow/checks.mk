# Checks of our own: scan shift through every chain of the final netlists,
# and the four-state reset simulation of the RTL

CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD   ?= $(CHECKS_ROOT)/build/checks
CHECKS_THREADS ?= 2
CHECKS_ENV      = CHECKS_BUILD=$(CHECKS_BUILD) CHECKS_THREADS=$(CHECKS_THREADS)

# Final databases of the three levels. CHECKS_LAYOUTS= checks the databases
# already in build/ without building them.
CHECKS_LAYOUTS ?= $(CHECKS_ROOT)/build/rme_bank/stamps/final $(CHECKS_ROOT)/build/rme_walk/stamps/final \
                  $(CHECKS_ROOT)/build/rme/stamps/final

.PHONY: scan-shift scan-shift-selftest reset-x reset-x-selftest

# Every level runs, and any failure fails the target. SCAN_ODB_<design>=FILE
# checks that database of a design in place of its 6_final.odb (for a placed
# top, SCAN_ODB_rme=.../3_place.odb with CHECKS_LAYOUTS=).
scan-shift: $(CHECKS_LAYOUTS)
	@status=0; \
	for level in rme_bank rme_walk rme; do \
	  $(CHECKS_ENV) $(CHECKS_ROOT)/flow/checks/scan_shift.sh $$level || status=1; \
	done; \
	exit $$status

# Each spoiled input must fail the check, and for its own reason: a flop
# taken out of the bank's own chain, the same in u_bank2 alone at the top
# (chain 2 one stage short, every other chain passing), the place logs in
# tests/cases/scan_shift with a stitching report missing or a partition's
# count changed, and the bank's netlist with a clock gate whose test pin is
# tied low (the chain stops shifting behind it) or whose clock comes from a
# flop's output (the count finds no root clock)
SCAN_SELFTEST = $(CHECKS_BUILD)/scan_shift_selftest
SCAN_CASES    = $(CHECKS_ROOT)/tests/cases/scan_shift

scan-shift-selftest: $(filter %/rme_bank/stamps/final %/rme_walk/stamps/final %/rme/stamps/final,$(CHECKS_LAYOUTS))
	@mkdir -p $(CHECKS_BUILD)
	@result=0; \
	$(CHECKS_ENV) SCAN_BREAK=1 $(CHECKS_ROOT)/flow/checks/scan_shift.sh rme_bank > $(SCAN_SELFTEST)_bank.log; \
	status=$$?; \
	cat $(SCAN_SELFTEST)_bank.log; \
	if [ $$status -eq 1 ] && grep -q '^run [12]: SCAN CHAIN 0 FAIL' $(SCAN_SELFTEST)_bank.log; then \
	  echo "scan-shift-selftest: the stage skipped in the bank is caught, PASS"; \
	else \
	  echo "scan-shift-selftest: the stage skipped in the bank is not caught (status $$status), FAIL"; \
	  result=1; \
	fi; \
	$(CHECKS_ENV) SCAN_BREAK=u_bank2 $(CHECKS_ROOT)/flow/checks/scan_shift.sh rme > $(SCAN_SELFTEST)_top.log; \
	status=$$?; \
	cat $(SCAN_SELFTEST)_top.log; \
	misses=$$(grep -c '^run [12]: SCAN CHAIN 2 FAIL 4810 stages .*expected 4811;' $(SCAN_SELFTEST)_top.log); \
	passes=$$(grep -c '^run [12]: SCAN CHAIN [013-7] PASS' $(SCAN_SELFTEST)_top.log); \
	if [ $$status -eq 1 ] && [ $$misses -eq 2 ] && [ $$passes -eq 14 ]; then \
	  echo "scan-shift-selftest: the stage skipped in u_bank2 is caught as chain 2's miss, PASS"; \
	else \
	  echo "scan-shift-selftest: the stage skipped in u_bank2 is not caught as chain 2's miss (status $$status, $$misses of 2 misses, $$passes of 14 other chains pass), FAIL"; \
	  result=1; \
	fi; \
	for case in 'rme missing_report no stitching report of chain 6' 'rme_bank short_bank rme_bank stitched 4808 flops'; do \
	  read -r design name reason <<< "$$case"; \
	  env $(CHECKS_ENV) SCAN_LOGS_$$design=$(SCAN_CASES)/$$name $(CHECKS_ROOT)/flow/checks/scan_shift.sh rme > $(SCAN_SELFTEST)_$$name.log; \
	  status=$$?; \
	  cat $(SCAN_SELFTEST)_$$name.log; \
	  if [ $$status -eq 2 ] && grep -q "$$reason" $(SCAN_SELFTEST)_$$name.log; then \
	    echo "scan-shift-selftest: the place logs $$name are refused, PASS"; \
	  else \
	    echo "scan-shift-selftest: the place logs $$name are not refused for their fault (status $$status), FAIL"; \
	    result=1; \
	  fi; \
	done; \
	for case in 'gate_test_low|1|^run [12]: SCAN CHAIN 0 FAIL' 'gate_on_data|2|traces to no root clock'; do \
	  name=$${case%%|*}; rest=$${case#*|}; expected=$${rest%%|*}; pattern=$${rest#*|}; \
	  $(CHECKS_ENV) SCAN_PATCH=$(SCAN_CASES)/$$name.py $(CHECKS_ROOT)/flow/checks/scan_shift.sh rme_bank > $(SCAN_SELFTEST)_$$name.log; \
	  status=$$?; \
	  cat $(SCAN_SELFTEST)_$$name.log; \
	  if [ $$status -eq $$expected ] && grep -q "^$$name: " $(SCAN_SELFTEST)_$$name.log && grep -q "$$pattern" $(SCAN_SELFTEST)_$$name.log; then \
	    echo "scan-shift-selftest: the bank patched by $$name is caught, PASS"; \
	  else \
	    echo "scan-shift-selftest: the bank patched by $$name is not caught (status $$status), FAIL"; \
	    result=1; \
	  fi; \
	done; \
	exit $$result

reset-x:
	@$(CHECKS_ENV) $(CHECKS_ROOT)/flow/checks/reset_x.sh

# Each spoiled copy of the RTL must fail, on the outputs that it spoils: the
# reset of ctl_bvalid removed; the scan tail registers loading at every
# edge without reset, which lets the partitions' unknown scan_out through;
# media_req_valid reaching its reset level on the fifth clk edge of rst_n;
# ctl_bvalid reaching it on the second clk_lite edge of ctl_aresetn alone;
# and the control domain taking rst_n through a clk_lite stage, so that
# from a running state its outputs reach their reset levels on the fifth
# edge where the fourth is a clk_lite edge. The last three are still low at
# the end of their reset, and the last is on time from an unknown start.
RESET_SELFTEST_CASES = \
  'lost_reset|^RESET FAIL ctl_bvalid|the lost reset' \
  'scan_tail|^RESET FAIL scan_out\[[0-4]\] is x|a scan tail register without reset' \
  'late_valid|^RESET FAIL media_req_valid is x in reset, 4 clk edges|media_req_valid reset on the fifth edge' \
  'late_ctl|^RESET FAIL ctl_bvalid is x in reset, 0 clk edges after rst_n fell, 1 clk_lite edges|ctl_bvalid reset on the second clk_lite edge' \
  'lite_stage|^RESET FAIL ctl_awready is 1 in reset, 4 clk edges after rst_n fell, .*edge 4 a clk_lite edge, due from edge 4|the control domain reset on the fifth edge where the fourth is a clk_lite edge'
reset-x-selftest:
	@mkdir -p $(CHECKS_BUILD)
	@result=0; \
	for case in $(RESET_SELFTEST_CASES); do \
	  name=$${case%%|*}; rest=$${case#*|}; pattern=$${rest%%|*}; what=$${rest#*|}; \
	  log=$(CHECKS_BUILD)/reset_x_selftest_$$name.log; \
	  $(CHECKS_ENV) RESET_PATCH=$(CHECKS_ROOT)/tests/cases/reset_x_$$name.sed $(CHECKS_ROOT)/flow/checks/reset_x.sh > $$log; \
	  status=$$?; \
	  cat $$log; \
	  if [ $$status -eq 1 ] && grep -q "$$pattern" $$log $(CHECKS_BUILD)/reset_x_$$name/*.log; then \
	    echo "reset-x-selftest: $$what is caught, PASS"; \
	  else \
	    echo "reset-x-selftest: $$what is not caught (status $$status), FAIL"; \
	    result=1; \
	  fi; \
	done; \
	exit $$result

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

# Every level runs, and any failure fails the target
scan-shift: $(CHECKS_LAYOUTS)
	@status=0; \
	for level in rme_bank rme_walk rme; do \
	  $(CHECKS_ENV) $(CHECKS_ROOT)/flow/checks/scan_shift.sh $$level || status=1; \
	done; \
	exit $$status

# The bank's netlist with one flop taken out of its chain must fail the
# shift, and for that reason alone
scan-shift-selftest: $(filter %/rme_bank/stamps/final,$(CHECKS_LAYOUTS))
	@mkdir -p $(CHECKS_BUILD)
	@$(CHECKS_ENV) SCAN_BREAK=1 $(CHECKS_ROOT)/flow/checks/scan_shift.sh rme_bank > $(CHECKS_BUILD)/scan_shift_selftest.log; \
	status=$$?; \
	cat $(CHECKS_BUILD)/scan_shift_selftest.log; \
	if [ $$status -eq 1 ] && grep -q '^run [12]: SCAN CHAIN 0 FAIL' $(CHECKS_BUILD)/scan_shift_selftest.log; then \
	  echo "scan-shift-selftest: the broken chain is caught, PASS"; \
	else \
	  echo "scan-shift-selftest: the broken chain is not caught (status $$status), FAIL"; \
	  exit 1; \
	fi

reset-x:
	@$(CHECKS_ENV) $(CHECKS_ROOT)/flow/checks/reset_x.sh

# The RTL with the reset of ctl_bvalid removed must fail, on that register
reset-x-selftest:
	@mkdir -p $(CHECKS_BUILD)
	@$(CHECKS_ENV) RESET_PATCH=$(CHECKS_ROOT)/tests/cases/reset_x_lost_reset.sed $(CHECKS_ROOT)/flow/checks/reset_x.sh \
	  > $(CHECKS_BUILD)/reset_x_selftest.log; \
	status=$$?; \
	cat $(CHECKS_BUILD)/reset_x_selftest.log; \
	if [ $$status -eq 1 ] && grep -q '^RESET FAIL ctl_bvalid' $(CHECKS_BUILD)/reset_x_selftest.log; then \
	  echo "reset-x-selftest: the lost reset is caught, PASS"; \
	else \
	  echo "reset-x-selftest: the lost reset is not caught (status $$status), FAIL"; \
	  exit 1; \
	fi

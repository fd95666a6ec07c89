# Timing across the levels in OpenSTA: flat timing of the top with the
# partitions' own netlists and parasitics, and clock arrival at each level
# and across each partition boundary

CHECKS_TIMING_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_TIMING_OUT     ?= $(CHECKS_TIMING_ROOT)/build/checks_timing
CHECKS_TIMING_THREADS ?= 4

# Final netlists and parasitics of every level, and the top's constraints
checks_timing_results = $(CHECKS_TIMING_ROOT)/build/$(1)/results/asap7/$(1)/base
CHECKS_TIMING_TOP_NETLIST  ?= $(call checks_timing_results,rme)/6_final.v
CHECKS_TIMING_TOP_SPEF     ?= $(call checks_timing_results,rme)/6_final.spef
CHECKS_TIMING_BANK_NETLIST ?= $(call checks_timing_results,rme_bank)/6_final.v
CHECKS_TIMING_BANK_SPEF    ?= $(call checks_timing_results,rme_bank)/6_final.spef
CHECKS_TIMING_WALK_NETLIST ?= $(call checks_timing_results,rme_walk)/6_final.v
CHECKS_TIMING_WALK_SPEF    ?= $(call checks_timing_results,rme_walk)/6_final.spef
CHECKS_TIMING_FUNC_SDC     ?= $(CHECKS_TIMING_ROOT)/flow/sdc/rme_func.sdc
CHECKS_TIMING_SHIFT_SDC    ?= $(CHECKS_TIMING_ROOT)/flow/sdc/rme_shift.sdc

# The final stage of every level. CHECKS_TIMING_STAMPS= runs on the
# databases already there.
CHECKS_TIMING_STAMPS ?= $(CHECKS_TIMING_ROOT)/build/rme/stamps/final \
                        $(CHECKS_TIMING_ROOT)/build/rme_bank/stamps/final \
                        $(CHECKS_TIMING_ROOT)/build/rme_walk/stamps/final

# Liberty as ORFS resolves it for the levels: the kit's WC and BC lists, and
# the macros' single views from the partitions
checks_timing_orfs = $(shell for level in $(1); do \
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEFILES make --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CHECKS_TIMING_ROOT)/flow/$$level/config.mk WORK_HOME=$(CHECKS_TIMING_ROOT)/build/$$level \
    FLOW_VARIANT=base print-$(2); done | sed 's/^[A-Z_]*: //')
CHECKS_TIMING_LIBS_SS    = $(sort $(call checks_timing_orfs,rme rme_bank rme_walk,WC_NLDM_LIB_FILES))
CHECKS_TIMING_LIBS_FF    = $(sort $(call checks_timing_orfs,rme rme_bank rme_walk,BC_NLDM_LIB_FILES))
CHECKS_TIMING_LIBS_TT    = $(sort $(call checks_timing_orfs,rme rme_bank rme_walk,TC_NLDM_LIB_FILES))
CHECKS_TIMING_MACRO_LIBS = $(sort $(call checks_timing_orfs,rme_bank rme_walk,ADDITIONAL_LIBS))

CHECKS_TIMING_FLAT_NETLISTS = $(CHECKS_TIMING_TOP_NETLIST) $(CHECKS_TIMING_BANK_NETLIST) $(CHECKS_TIMING_WALK_NETLIST)
CHECKS_TIMING_FLAT_SPEF     = rme=$(CHECKS_TIMING_TOP_SPEF) rme_bank=$(CHECKS_TIMING_BANK_SPEF) \
                              rme_walk=$(CHECKS_TIMING_WALK_SPEF)

# One session: $(1) script, $(2) level, $(3) netlists, $(4) parasitics,
# $(5) SDC, $(6) mode, $(7) corner (SS, TT or FF), $(8) report name. A run that
# ends without a table that says PASS fails.
define checks_timing_run
	@mkdir -p $(CHECKS_TIMING_OUT)
	@rm -f $(CHECKS_TIMING_OUT)/$(8).txt
	@echo "$(1) $(2) $(6) $(7): $(CHECKS_TIMING_OUT)/$(8).txt"
	@RME_LEVEL=$(2) RME_NETLISTS='$(3)' RME_PARASITICS='$(4)' RME_SDC='$(5)' RME_MODE=$(6) RME_CORNER=$(7) \
	RME_KIT_LIBS='$(CHECKS_TIMING_LIBS_$(7))' RME_MACRO_LIBS='$(CHECKS_TIMING_MACRO_LIBS)' \
	RME_REPORTS=$(CHECKS_TIMING_OUT) \
	  sta -threads $(CHECKS_TIMING_THREADS) -no_init -no_splash -exit $(CHECKS_TIMING_ROOT)/flow/checks/$(1).tcl \
	  > $(CHECKS_TIMING_OUT)/$(8).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && ! grep -qx PASS $(CHECKS_TIMING_OUT)/$(8).txt 2> /dev/null; then status=1; fi; \
	grep -E '^(PASS|FAIL)' $(CHECKS_TIMING_OUT)/$(8).txt 2> /dev/null || grep -E '^FAIL' $(CHECKS_TIMING_OUT)/$(8).log \
	  || tail -3 $(CHECKS_TIMING_OUT)/$(8).log; \
	exit $$status
endef

.PHONY: flat-timing clock-report clock-slew flat-timing-selftest clock-report-selftest

# Flat timing, each mode at each corner
define checks_timing_flat_rule
.PHONY: flat-timing-$(1)-$(3)
flat-timing-$(1)-$(3):
	$$(call checks_timing_run,flat_timing,rme,$$(CHECKS_TIMING_FLAT_NETLISTS),$$(CHECKS_TIMING_FLAT_SPEF),$$(CHECKS_TIMING_$(4)_SDC),$(1),$(2),flat_timing_$(1)_$(2))
endef
$(eval $(call checks_timing_flat_rule,func,SS,ss,FUNC))
$(eval $(call checks_timing_flat_rule,func,FF,ff,FUNC))
$(eval $(call checks_timing_flat_rule,shift,SS,ss,SHIFT))
$(eval $(call checks_timing_flat_rule,shift,FF,ff,SHIFT))

# Every session runs, and the target fails if one did
flat-timing: $(CHECKS_TIMING_STAMPS)
	@status=0; \
	for session in func-ss func-ff shift-ss shift-ff; do \
	  $(MAKE) --no-print-directory flat-timing-$$session CHECKS_TIMING_STAMPS= || status=1; \
	done; \
	exit $$status

# Clock arrival: each partition alone with its own functional SDC, and the
# top flat. $(4) holds the netlists, parasitics and SDC.
define checks_timing_clock_rule
.PHONY: clock-report-$(1)-$(3)
clock-report-$(1)-$(3):
	$$(call checks_timing_run,clock_report,$(1),$(4),func,$(2),clock_$(1)_$(2))
endef
checks_timing_bank  = $$(CHECKS_TIMING_BANK_NETLIST),rme_bank=$$(CHECKS_TIMING_BANK_SPEF),$(CHECKS_TIMING_ROOT)/flow/sdc/rme_bank_func.sdc
checks_timing_walk  = $$(CHECKS_TIMING_WALK_NETLIST),rme_walk=$$(CHECKS_TIMING_WALK_SPEF),$(CHECKS_TIMING_ROOT)/flow/sdc/rme_walk_func.sdc
checks_timing_flat  = $$(CHECKS_TIMING_FLAT_NETLISTS),$$(CHECKS_TIMING_FLAT_SPEF),$$(CHECKS_TIMING_FUNC_SDC)
$(eval $(call checks_timing_clock_rule,rme_bank,SS,ss,$(checks_timing_bank)))
$(eval $(call checks_timing_clock_rule,rme_bank,FF,ff,$(checks_timing_bank)))
$(eval $(call checks_timing_clock_rule,rme_walk,SS,ss,$(checks_timing_walk)))
$(eval $(call checks_timing_clock_rule,rme_walk,FF,ff,$(checks_timing_walk)))
$(eval $(call checks_timing_clock_rule,rme,SS,ss,$(checks_timing_flat)))
$(eval $(call checks_timing_clock_rule,rme,FF,ff,$(checks_timing_flat)))

clock-report: $(CHECKS_TIMING_STAMPS)
	@status=0; \
	for session in rme_bank-ss rme_bank-ff rme_walk-ss rme_walk-ff rme-ss rme-ff; do \
	  $(MAKE) --no-print-directory clock-report-$$session CHECKS_TIMING_STAMPS= || status=1; \
	done; \
	exit $$status

# Clock slew at every tree pin at TT: each partition alone, and the top flat
define checks_timing_slew_rule
.PHONY: clock-slew-$(1)
clock-slew-$(1):
	$$(call checks_timing_run,clock_slew,$(1),$(2),func,TT,clock_slew_$(1)_TT)
endef
$(eval $(call checks_timing_slew_rule,rme_bank,$(checks_timing_bank)))
$(eval $(call checks_timing_slew_rule,rme_walk,$(checks_timing_walk)))
$(eval $(call checks_timing_slew_rule,rme,$(checks_timing_flat)))

clock-slew: $(CHECKS_TIMING_STAMPS)
	@status=0; \
	for level in rme_bank rme_walk rme; do \
	  $(MAKE) --no-print-directory clock-slew-$$level CHECKS_TIMING_STAMPS= || status=1; \
	done; \
	exit $$status

# Self-tests: each bad input must fail with its own message
# $(1) case, $(2) the words the failure must print, $(3) target and settings
CHECKS_TIMING_SELFTEST = $(CHECKS_TIMING_OUT)/selftest
define checks_timing_expect_failure
	@mkdir -p $(CHECKS_TIMING_SELFTEST)
	@if $(MAKE) --no-print-directory $(3) CHECKS_TIMING_STAMPS= CHECKS_TIMING_OUT=$(CHECKS_TIMING_SELFTEST)/$(1) \
	    > $(CHECKS_TIMING_SELFTEST)/$(1).out 2>&1; then \
	  echo "$(1): passed on a bad input"; exit 1; \
	fi; \
	if ! grep -q '$(2)' $(CHECKS_TIMING_SELFTEST)/$(1).out; then \
	  echo "$(1): failed, but without '$(2)'"; cat $(CHECKS_TIMING_SELFTEST)/$(1).out; exit 1; \
	fi; \
	echo "$(1): failed as it must: $$(grep -m1 '$(2)' $(CHECKS_TIMING_SELFTEST)/$(1).out)"
endef

# A missing netlist, a partition without its netlist, the bank's SPEF for the
# walk engine, the walk engine's SPEF without its first 100 nets, a core
# clock of 500 ps, port budgets counted from the clock's edge at the port
# instead of the top's registers, and in shift a bank register behind a clock gate whose
# test pin is tied high, which OpenSTA leaves without a clock
flat-timing-selftest: $(CHECKS_TIMING_STAMPS)
	@mkdir -p $(CHECKS_TIMING_SELFTEST)
	sed 's/-period 1000 /-period 500 /' $(CHECKS_TIMING_FUNC_SDC) > $(CHECKS_TIMING_SELFTEST)/rme_func_500ps.sdc
	grep -q -- '-period 500 ' $(CHECKS_TIMING_SELFTEST)/rme_func_500ps.sdc
	sed 's/\[at_mean_arrival \(clk[a-z_]*\)\]/[list -clock \1]/' $(CHECKS_TIMING_FUNC_SDC) > $(CHECKS_TIMING_SELFTEST)/rme_func_edge_budgets.sdc
	! grep -q at_mean_arrival $(CHECKS_TIMING_SELFTEST)/rme_func_edge_budgets.sdc
	awk '/^\*D_NET/ { nets++ } nets == 0 || nets > 100' $(CHECKS_TIMING_WALK_SPEF) > $(CHECKS_TIMING_SELFTEST)/rme_walk_short.spef
	python3 $(CHECKS_TIMING_ROOT)/tests/cases/flat_timing/gate_test_high.py rme_bank \
	  $(CHECKS_TIMING_BANK_NETLIST) $(CHECKS_TIMING_BANK_SPEF) \
	  $(CHECKS_TIMING_SELFTEST)/rme_bank_gate_test_high.v $(CHECKS_TIMING_SELFTEST)/rme_bank_gate_test_high.spef
	$(call checks_timing_expect_failure,flat_missing,missing input,flat-timing-func-ss CHECKS_TIMING_WALK_NETLIST=$(CHECKS_TIMING_SELFTEST)/absent/6_final.v)
	$(call checks_timing_expect_failure,flat_unlinked,unlinked cells,flat-timing-func-ss CHECKS_TIMING_WALK_NETLIST=$(CHECKS_TIMING_BANK_NETLIST))
	$(call checks_timing_expect_failure,flat_other_spef,does not match the netlist,flat-timing-func-ss CHECKS_TIMING_WALK_SPEF=$(CHECKS_TIMING_BANK_SPEF))
	$(call checks_timing_expect_failure,flat_short_spef,nets without parasitics,flat-timing-func-ss CHECKS_TIMING_WALK_SPEF=$(CHECKS_TIMING_SELFTEST)/rme_walk_short.spef)
	$(call checks_timing_expect_failure,flat_500ps,FAIL: setup slack,flat-timing-func-ss CHECKS_TIMING_FUNC_SDC=$(CHECKS_TIMING_SELFTEST)/rme_func_500ps.sdc)
	$(call checks_timing_expect_failure,flat_edge_budgets,port budgets are not counted,flat-timing-func-ss CHECKS_TIMING_FUNC_SDC=$(CHECKS_TIMING_SELFTEST)/rme_func_edge_budgets.sdc)
	$(call checks_timing_expect_failure,flat_gate_test_high,without a clock arrival,flat-timing-shift-ss \
	  CHECKS_TIMING_BANK_NETLIST=$(CHECKS_TIMING_SELFTEST)/rme_bank_gate_test_high.v \
	  CHECKS_TIMING_BANK_SPEF=$(CHECKS_TIMING_SELFTEST)/rme_bank_gate_test_high.spef)

# The bank's clock entry net twenty times as resistive, so every bank's
# registers see the clock late against the top's and the bank's first tree
# pins are over the slew bar at TT, and a missing SPEF
clock-report-selftest: $(CHECKS_TIMING_STAMPS)
	@mkdir -p $(CHECKS_TIMING_SELFTEST)
	awk -v net=clk -v scale=20 -f $(CHECKS_TIMING_ROOT)/flow/checks/clock_report_scale_net.awk \
	  $(CHECKS_TIMING_BANK_SPEF) > $(CHECKS_TIMING_SELFTEST)/rme_bank_slow_clock.spef
	$(call checks_timing_expect_failure,clock_missing,missing input,clock-report-rme-ss CHECKS_TIMING_TOP_SPEF=$(CHECKS_TIMING_SELFTEST)/absent/6_final.spef)
	$(call checks_timing_expect_failure,clock_skew,ps bar,clock-report-rme-ss CHECKS_TIMING_BANK_SPEF=$(CHECKS_TIMING_SELFTEST)/rme_bank_slow_clock.spef)
	$(call checks_timing_expect_failure,clock_slew,slew bar,clock-slew-rme_bank CHECKS_TIMING_BANK_SPEF=$(CHECKS_TIMING_SELFTEST)/rme_bank_slow_clock.spef)

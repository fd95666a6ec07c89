# Elbert-RME build: protocol models, RTL checks, and the layout of every level

SHELL   := bash
ROOT    := $(CURDIR)
SIGNOFF := signoff
LEVELS  := rme_bank rme_walk rme

include flow/partitions.mk
include flow/top.mk
include flow/checks.mk
include flow/checks_timing.mk
include flow/handoff.mk
include flow/formal/formal.mk

.PHONY: all model bench early place top-netlist ci clean signoff own-checks layout-figures hold-split \
  layout-figures-selftest signoff-rme_bank signoff-rme_walk signoff-rme

all: place

# Protocol models (rumur), outside CI
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model model

# Testbench, design rules and lock at every level
bench:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

# Placement of every level
place: bank-place walk-place top-place

# The top's netlist alone, which needs no partition views, for the early
# check of its constraints
top-netlist:
	$(TOP_ORFS) do-yosys-canonicalize do-yosys

# Sign-off of every level, from the final databases that the flow builds, and
# our own checks of what the command does not measure. Every level runs even
# when one fails, and the target fails if any did. With make -j3 the
# partitions build side by side and their sign-off runs beside the top's
# build. The top's run comes last, since its levels check reads theirs.
# Each run compares the level's committed hand-off text views with ones
# built from its floorplan.
SIGNOFF_THREADS ?= 8
SIGNOFF_PARTITION_THREADS ?= 4
SIGNOFF_STATUS  := build/signoff/status
signoff-rme_bank signoff-rme_walk: SIGNOFF_THREADS = $(SIGNOFF_PARTITION_THREADS)
signoff-rme_bank: bank-abstract handoff-text-rme_bank
signoff-rme_walk: walk-abstract handoff-text-rme_walk
signoff-rme: top-final signoff-rme_bank signoff-rme_walk handoff-text-rme
# The status file keeps the run's last line, its verdict. OPEN exits 0 as
# PASS does, so the verdict is what counts. Each run writes its figures to
# runs/signoff.csv, which CI and releases compare with.
signoff-rme_bank signoff-rme_walk signoff-rme:
	@mkdir -p $(SIGNOFF_STATUS)
	$(SIGNOFF) run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_THREADS) --record --out build/signoff/$(@:signoff-%=%) \
	  2>&1 | tee $(SIGNOFF_STATUS)/$(@:signoff-%=%).console; \
	  tail -n 1 $(SIGNOFF_STATUS)/$(@:signoff-%=%).console > $(SIGNOFF_STATUS)/$(@:signoff-%=%)

signoff: signoff-rme
	status=0; \
	for level in $(LEVELS); do \
	  echo "signoff $$level: $$(cat $(SIGNOFF_STATUS)/$$level)"; \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_STATUS)/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

own-checks: scan-shift reset-x flat-timing clock-report clock-slew layout-figures

# SLVT share, partition utilization and plain channels on the final layouts.
# LAYOUT_STAMPS= checks the databases already there without building them.
LAYOUT_STAMPS ?= build/rme_bank/stamps/final build/rme_walk/stamps/final build/rme/stamps/final
LAYOUT_FIGURES = RME_DESIGN=$(1) RME_ODB=build/$(1)/results/asap7/$(1)/base/6_final.odb \
  openroad -no_splash -no_init -exit flow/checks/layout_figures.tcl
layout-figures: $(LAYOUT_STAMPS)
	status=0; \
	for level in $(LEVELS); do \
	  out=$$($(call LAYOUT_FIGURES,$$level) 2>&1); \
	  echo "$$out" | grep -E '^(PASS|FAIL|INFO|layout)'; \
	  echo "$$out" | grep -q "^layout figures $$level: PASS" || status=1; \
	done; \
	exit $$status

# The same on a spoiled copy of each database, which must fail
layout-figures-selftest: $(LAYOUT_STAMPS)
	for level in $(LEVELS); do \
	  out=$$(RME_BREAK=1 $(call LAYOUT_FIGURES,$$level) 2>&1); \
	  echo "$$out" | grep -E '^(FAIL|layout)'; \
	  if ! echo "$$out" | grep -q "^layout figures $$level: [0-9]* failed"; then \
	    echo "layout-figures-selftest $$level: the spoiled database was not caught"; exit 1; \
	  fi; \
	done
	@echo "layout-figures-selftest: every spoiled database failed, as it must"

# Worst hold of a sign-off run at one corner, scan hops within a clock leaf
# apart from the rest
# (the margin derivation in the specification's "Hold repair"). HOLD_TIMING
# is the run's timing folder of one mode and corner, such as
# build/signoff/rme_bank/timing/func/FF.
hold-split:
	@test -n "$(HOLD_TIMING)" || { echo "hold-split: set HOLD_TIMING"; exit 1; }
	out=$$(RME_TIMING=$(abspath $(HOLD_TIMING)) openroad -no_splash -no_init -exit flow/margins/hold_split.tcl 2>&1); \
	  status=$$?; echo "$$out" | grep -E '^(scan hops within a leaf|other endpoints|Error)'; \
	  [ $$status -eq 0 ] && echo "$$out" | grep -q '^other endpoints'

# Constraints and taps of every level before routing
early:
	.ci/early.sh

ci:
	.ci/run

clean:
	rm -rf build/*

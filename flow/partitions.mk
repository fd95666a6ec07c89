# Partition builds: ORFS runs of rme_bank (bank-*) and rme_walk (walk-*) under build/<partition>/

# A stage runs again only when the content of its inputs, or of an earlier
# stage's inputs, has changed, so touching a file rebuilds nothing. Each
# stage's database stays in ORFS's results folder, linked from build/<partition>/.

PARTITION_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PARTITION_THREADS ?= 4
PARTITION_FLOW    ?= $(FLOW_HOME)

# Cells that no stage may use. DFFHQx4 has no scan twin, and SDFH and ICG are
# placed by our own scripts only.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps to LVT alone. Repair may then swap cells to RVT or SLVT; the
# check holds SLVT to 25% of the cells.
PARTITION_SYNTH_DONT_USE := $(PARTITION_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

RME_ROOT   ?= $(PARTITION_ROOT)
RME_COMMON ?= $(PARTITION_ROOT)/flow/common
include $(RME_COMMON)/sources.mk

partition_orfs = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -C $(PARTITION_FLOW) \
  DESIGN_CONFIG=$(PARTITION_ROOT)/flow/$(1)/config.mk WORK_HOME=$(PARTITION_ROOT)/build/$(1) \
  FLOW_VARIANT=base NUM_CORES=$(PARTITION_THREADS)

partition_results = $(PARTITION_ROOT)/build/$(1)/results/asap7/$(1)/base

# Key of a stage: a hash of its input files and settings, rewritten only when
# it changes. Whole-line comments are left out, so that editing one reruns
# nothing.
partition_uncommented = $(if $(filter %.sv %.v,$(1)),'/^[[:space:]]*\/\//d','/^[[:space:]]*#/d')
define partition_key
	@mkdir -p $(dir $@)
	@{ $(foreach file,$(2),echo '$(file)'; sed -e $(call partition_uncommented,$(file)) '$(file)';) echo '$(3)'; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Filler cells of each threshold, without decap cells, whose M1 shapes would
# land beside wires that are already routed. They go on the command line,
# since the platform appends its decap cells to a FILL_CELLS of the design.
PARTITION_FILL := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# Pitch of the top's M8 straps of one net (um), where its via stacks land on
# a partition's M5 straps
PARTITION_MESH_PITCH ?= 10.8

# First VDD and VSS row of those straps in each partition's own frame (um).
# The walk engine stands at y = 176.17 um (R0) under VDD rows at 8.87 and VSS
# rows at 3.47 um plus multiples of the pitch. Of the banks, the south row
# (MX at y = 0.27 um) sees the rows that give its larger drop. The top's power
# grid stops if the floorplan moves them (flow/rme/mesh_rows.tcl).
PARTITION_MESH_ROWS_rme_walk := 5.50 0.10
PARTITION_MESH_ROWS_rme_bank := 4.36 9.76
export PARTITION_MESH_ROWS_rme_walk PARTITION_MESH_ROWS_rme_bank

# Scripts that only one partition's clock tree stage sources
PARTITION_CTS_rme_walk := $(PARTITION_ROOT)/flow/common/clock_split.tcl

# Timing views at each corner, one session a corner, and the LEF: $(1)
# partition, $(2) database, $(3) its parasitics or nothing for estimates
define partition_abstract
	$(call partition_orfs,$(1)) vars > /dev/null
	for corner in slow fast typical; do \
	  RME_VARS=$(PARTITION_ROOT)/build/$(1)/objects/asap7/$(1)/base/vars.tcl \
	  RME_ODB=$(call partition_results,$(1))/$(2) \
	  RME_SPEF=$(if $(3),$(call partition_results,$(1))/$(3)) \
	  RME_CORNER=$$corner RME_VIEWS=$(call partition_results,$(1)) \
	  openroad -no_splash -no_init -threads $(PARTITION_THREADS) -exit $(PARTITION_ROOT)/flow/common/abstract.tcl \
	    > $(PARTITION_ROOT)/build/$(1)/logs/asap7/$(1)/base/generate_abstract_$$corner.log || exit 1; \
	done
endef

# Synthesis reruns when these settings change as ORFS resolves them, so that
# edits to the floorplan or placement settings leave it alone.
PARTITION_SYNTH_VARS := DESIGN_NAME VERILOG_FILES SDC_FILE LIB_FILES ADDITIONAL_LIBS ASAP7_USE_VT \
  CORNER ADDER_MAP_FILE SYNTH_ARGS SYNTH_HIERARCHICAL SYNTH_HDL_FRONTEND ABC_AREA ABC_DRIVER_CELL \
  ABC_LOAD_IN_FF TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS LATCH_MAP_FILE \
  CLKGATE_MAP_FILE SYNTH_SCRIPT RME_GATE_CELL RME_GATE_MIN RME_GATE_CLOCK_PORTS
partition_synth_settings = $(shell $(call partition_orfs,$(1)) $(addprefix print-,$(PARTITION_SYNTH_VARS)))

# $(1) partition, $(2) short name used in targets
define partition_rules
$(1)_BUILD := $(PARTITION_ROOT)/build/$(1)
$(1)_INPUTS_SYNTH = $(call rme_sources,$(1)) $(PARTITION_ROOT)/flow/sdc/$(1)_func.sdc \
  $(PARTITION_ROOT)/flow/common/synth.tcl $(PARTITION_ROOT)/flow/common/clock_gates.tcl
$(1)_INPUTS_FLOORPLAN = $(PARTITION_ROOT)/flow/$(1)/config.mk $(PARTITION_ROOT)/flow/common/settings.mk \
  $(PARTITION_ROOT)/flow/$(1)/floorplan.tcl $(PARTITION_ROOT)/flow/common/floorplan.tcl \
  $(PARTITION_ROOT)/flow/common/pdn.tcl $(PARTITION_ROOT)/flow/common/macro_straps.tcl \
  $(PARTITION_ROOT)/flow/common/scan_swap.tcl
$(1)_INPUTS_PLACE = $(PARTITION_ROOT)/flow/common/scan_stitch.tcl $(PARTITION_ROOT)/flow/common/fanout_tree.tcl $(PARTITION_ROOT)/flow/common/set_rc.tcl
$(1)_INPUTS_CTS = $(PARTITION_ROOT)/flow/common/cts_pre.tcl $(PARTITION_ROOT)/flow/common/cts_post.tcl \
  $(PARTITION_ROOT)/flow/common/gate_clones.tcl $(PARTITION_ROOT)/flow/common/gate_drives.tcl \
  $(PARTITION_ROOT)/flow/common/scan_leaves.tcl $(PARTITION_ROOT)/flow/common/scan_common.tcl \
  $(PARTITION_ROOT)/flow/common/hold_margins.tcl \
  $(wildcard $(PARTITION_ROOT)/flow/$(1)/cts_post.tcl) $(PARTITION_CTS_$(1)) \
  $(PARTITION_ROOT)/flow/common/corner_slack.tcl
$(1)_INPUTS_GRT = $(PARTITION_ROOT)/flow/common/route.mk $(PARTITION_ROOT)/flow/common/hold_margins.tcl
$(1)_INPUTS_ECO = $(PARTITION_ROOT)/flow/common/eco.tcl $(PARTITION_ROOT)/flow/common/eco_apply.tcl
$(1)_INPUTS_FINAL = $(PARTITION_ROOT)/flow/common/final_post.tcl
$(1)_INPUTS_ABSTRACT = $(PARTITION_ROOT)/flow/common/abstract.tcl $(PARTITION_ROOT)/flow/sdc/$(1)_func.sdc

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-cts $(2)-grt $(2)-route $(2)-fill $(2)-final
.PHONY: $(2)-abstract $(2)-abstract-cts $(2)-check $(2)-congestion $(2)-power-sources $(2)-signoff
.PHONY: $(2)-scan-guard-selftest
.PHONY: $(2)-image $(2)-image-routed
$(2)-synth: $$($(1)_BUILD)/stamps/synth
$(2)-floorplan: $$($(1)_BUILD)/stamps/floorplan
$(2)-place: $$($(1)_BUILD)/stamps/place
$(2)-cts: $$($(1)_BUILD)/stamps/cts
$(2)-grt: $$($(1)_BUILD)/stamps/grt
$(2)-route: $$($(1)_BUILD)/stamps/route
$(2)-fill: $$($(1)_BUILD)/stamps/fill
$(2)-eco: $$($(1)_BUILD)/stamps/eco
$(2)-final: $$($(1)_BUILD)/stamps/final
$(2)-abstract: $$($(1)_BUILD)/stamps/abstract
$(2)-abstract-cts: $$($(1)_BUILD)/stamps/abstract_cts

$$($(1)_BUILD)/keys/synth: FORCE
	$$(call partition_key,$(1),$$($(1)_INPUTS_SYNTH),$(PARTITION_SYNTH_DONT_USE) $$(shell yosys -V) $$(call partition_synth_settings,$(1)))
$$($(1)_BUILD)/keys/floorplan: $$($(1)_BUILD)/keys/synth FORCE
	$$(call partition_key,$(1),$$< $$($(1)_INPUTS_FLOORPLAN),$(PARTITION_DONT_USE) $$(shell openroad -version))
$$($(1)_BUILD)/keys/place: $$($(1)_BUILD)/keys/floorplan FORCE
	$$(call partition_key,$(1),$$< $$($(1)_INPUTS_PLACE),)
$$($(1)_BUILD)/keys/cts: $$($(1)_BUILD)/keys/place FORCE
	$$(call partition_key,$(1),$$< $$($(1)_INPUTS_CTS),)
$$($(1)_BUILD)/keys/grt: $$($(1)_BUILD)/keys/cts FORCE
	$$(call partition_key,$(1),$$< $$($(1)_INPUTS_GRT),)
$$($(1)_BUILD)/keys/route: $$($(1)_BUILD)/keys/grt FORCE
	$$(call partition_key,$(1),$$<,)
$$($(1)_BUILD)/keys/fill: $$($(1)_BUILD)/keys/route FORCE
	$$(call partition_key,$(1),$$<,$(PARTITION_FILL))
$$($(1)_BUILD)/keys/eco: $$($(1)_BUILD)/keys/fill FORCE
	$$(call partition_key,$(1),$$< $$($(1)_INPUTS_ECO),)
$$($(1)_BUILD)/keys/final: $$($(1)_BUILD)/keys/eco FORCE
	$$(call partition_key,$(1),$$< $$($(1)_INPUTS_FINAL),$$(shell klayout -v))
$$($(1)_BUILD)/keys/abstract: $$($(1)_BUILD)/keys/final FORCE
	$$(call partition_key,$(1),$$< $$($(1)_INPUTS_ABSTRACT),)
$$($(1)_BUILD)/keys/abstract_cts: $$($(1)_BUILD)/keys/cts FORCE
	$$(call partition_key,$(1),$$< $$($(1)_INPUTS_ABSTRACT),)

$$($(1)_BUILD)/stamps/synth: $$($(1)_BUILD)/keys/synth
	$$(call partition_orfs,$(1)) DONT_USE_CELLS='$(PARTITION_SYNTH_DONT_USE)' \
	  do-yosys-canonicalize do-yosys do-1_synth
	ln -sf $$(call partition_results,$(1))/1_2_yosys.v $$($(1)_BUILD)/synth.v
	@mkdir -p $$(@D) && touch $$@

$$($(1)_BUILD)/stamps/floorplan: $$($(1)_BUILD)/keys/floorplan $$($(1)_BUILD)/stamps/synth
	$$(call partition_orfs,$(1)) DONT_USE_CELLS='$(PARTITION_DONT_USE)' do-floorplan
	ln -sf $$(call partition_results,$(1))/2_floorplan.odb $$($(1)_BUILD)/floorplan.odb
	@touch $$@

$$($(1)_BUILD)/stamps/place: $$($(1)_BUILD)/keys/place $$($(1)_BUILD)/stamps/floorplan
	$$(call partition_orfs,$(1)) DONT_USE_CELLS='$(PARTITION_DONT_USE)' do-place
	ln -sf $$(call partition_results,$(1))/3_place.odb $$($(1)_BUILD)/placed.odb
	ln -sf $$(call partition_results,$(1))/3_place.sdc $$($(1)_BUILD)/placed.sdc
	@touch $$@

$$($(1)_BUILD)/stamps/cts: $$($(1)_BUILD)/keys/cts $$($(1)_BUILD)/stamps/place
	$$(call partition_orfs,$(1)) DONT_USE_CELLS='$(PARTITION_DONT_USE)' do-cts
	ln -sf $$(call partition_results,$(1))/4_cts.odb $$($(1)_BUILD)/cts.odb
	@touch $$@

$$($(1)_BUILD)/stamps/grt: $$($(1)_BUILD)/keys/grt $$($(1)_BUILD)/stamps/cts
	$$(call partition_orfs,$(1)) DONT_USE_CELLS='$(PARTITION_DONT_USE)' do-5_1_grt
	ln -sf $$(call partition_results,$(1))/5_1_grt.odb $$($(1)_BUILD)/grt.odb
	@touch $$@

# Detailed route, then antenna repair and a detailed route again where it
# added diodes
$$($(1)_BUILD)/stamps/route: $$($(1)_BUILD)/keys/route $$($(1)_BUILD)/stamps/grt
	$$(call partition_orfs,$(1)) DONT_USE_CELLS='$(PARTITION_DONT_USE)' do-5_2_route
	ln -sf $$(call partition_results,$(1))/5_2_route.odb $$($(1)_BUILD)/routed.odb
	@touch $$@

# Filler cells, then metal fill where the platform defines it
$$($(1)_BUILD)/stamps/fill: $$($(1)_BUILD)/keys/fill $$($(1)_BUILD)/stamps/route
	$$(call partition_orfs,$(1)) DONT_USE_CELLS='$(PARTITION_DONT_USE)' FILL_CELLS='$(PARTITION_FILL)' \
	  do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc
	ln -sf $$(call partition_results,$(1))/6_1_fill.odb $$($(1)_BUILD)/filled.odb
	@touch $$@

# Final database, netlist, parasitics and GDS
# ECO on the routed database, which rewrites 6_1_fill.odb from 5_route.odb
$$($(1)_BUILD)/stamps/eco: $$($(1)_BUILD)/keys/eco $$($(1)_BUILD)/stamps/fill
	$$(call partition_orfs,$(1)) vars > /dev/null
	cd $(PARTITION_FLOW) && . $$($(1)_BUILD)/objects/asap7/$(1)/base/vars.sh && \
	  openroad -no_splash -threads $(PARTITION_THREADS) -exit $(PARTITION_ROOT)/flow/common/eco.tcl \
	  > $$($(1)_BUILD)/logs/asap7/$(1)/base/6_0_eco.log
	grep '^ECO' $$($(1)_BUILD)/logs/asap7/$(1)/base/6_0_eco.log
	cd $(PARTITION_FLOW) && . $$($(1)_BUILD)/objects/asap7/$(1)/base/vars.sh && \
	  openroad -no_splash -no_init -exit $(PARTITION_ROOT)/flow/common/eco_apply.tcl \
	  > $$($(1)_BUILD)/logs/asap7/$(1)/base/6_0_eco_apply.log
	@touch $$@

$$($(1)_BUILD)/stamps/final: $$($(1)_BUILD)/keys/final $$($(1)_BUILD)/stamps/eco
	$$(call partition_orfs,$(1)) DONT_USE_CELLS='$(PARTITION_DONT_USE)' do-6_final.sdc do-6_report do-gds
	ln -sf $$(call partition_results,$(1))/6_final.odb $$($(1)_BUILD)/final.odb
	ln -sf $$(call partition_results,$(1))/6_final.gds $$($(1)_BUILD)/final.gds
	@touch $$@

# Views for the top, from the routed database or, so that the top can be
# placed early, from the tree. Both write the same files, so each clears the
# other's stamp.
$$($(1)_BUILD)/stamps/abstract: $$($(1)_BUILD)/keys/abstract $$($(1)_BUILD)/stamps/final
	$$(call partition_abstract,$(1),6_final.odb,6_final.spef)
	rm -f $$($(1)_BUILD)/stamps/abstract_cts
	@touch $$@

$$($(1)_BUILD)/stamps/abstract_cts: $$($(1)_BUILD)/keys/abstract_cts $$($(1)_BUILD)/stamps/cts
	$$(call partition_abstract,$(1),4_cts.odb,)
	rm -f $$($(1)_BUILD)/stamps/abstract
	@touch $$@

# Floorplan and scan targets on the placed database, with the flow's own settings
$(2)-check: $$($(1)_BUILD)/stamps/place
	$$(call partition_orfs,$(1)) vars > /dev/null
	RME_DESIGN=$(1) RME_ODB=$$($(1)_BUILD)/placed.odb \
	RME_VARS=$(PARTITION_ROOT)/build/$(1)/objects/asap7/$(1)/base/vars.tcl \
	  openroad -no_splash -no_init -threads $(PARTITION_THREADS) -exit $(PARTITION_ROOT)/flow/check_floorplan.tcl

# The restitch guard (scan_common.tcl) on the placed database, with a
# restitch spoiled to move one other load of the chain's last flop: it must
# stop with FLW-0977.
$(2)-scan-guard-selftest: $$($(1)_BUILD)/stamps/place
	sed -f $(PARTITION_ROOT)/tests/cases/scan_guard/extra_load.sed $(PARTITION_ROOT)/flow/common/scan_leaves.tcl \
	  > $$($(1)_BUILD)/scan_leaves_spoiled.tcl
	echo 'read_db $$($(1)_BUILD)/placed.odb; source $$($(1)_BUILD)/scan_leaves_spoiled.tcl' | \
	  RME_COMMON=$(PARTITION_ROOT)/flow/common openroad -no_splash -no_init -exit /dev/stdin \
	  > $$($(1)_BUILD)/scan_guard_selftest.log 2>&1; \
	if grep -q 'FLW-0977' $$($(1)_BUILD)/scan_guard_selftest.log; then \
	  grep 'FLW-0977' $$($(1)_BUILD)/scan_guard_selftest.log; echo "$(2)-scan-guard-selftest: the spoiled restitch was stopped, as it must be"; \
	else \
	  tail -n 5 $$($(1)_BUILD)/scan_guard_selftest.log; echo "$(2)-scan-guard-selftest: the spoiled restitch was not caught"; exit 1; \
	fi

# Global-route congestion beside the macros' pin edges. The heatmap needs the
# GUI, which runs offscreen.
$(2)-congestion: $$($(1)_BUILD)/stamps/grt
	$$(call partition_orfs,$(1)) vars > /dev/null
	QT_QPA_PLATFORM=offscreen RME_VARS=$$($(1)_BUILD)/objects/asap7/$(1)/base/vars.tcl \
	RME_ODB=$$(call partition_results,$(1))/5_1_grt.odb \
	  openroad -no_splash -no_init -threads $(PARTITION_THREADS) -gui -exit $(PARTITION_ROOT)/flow/common/pin_edge_congestion.tcl \
	  > $$($(1)_BUILD)/reports/asap7/$(1)/base/5_1_grt_pin_edges.rpt
	grep '^Congestion' $$($(1)_BUILD)/reports/asap7/$(1)/base/5_1_grt_pin_edges.rpt

# IR-drop sources under the top's mesh, for the sign-off configuration
$(2)-power-sources: $$($(1)_BUILD)/stamps/final
	RME_ODB=$$(call partition_results,$(1))/6_final.odb RME_MESH_PITCH=$(PARTITION_MESH_PITCH) \
	  RME_MESH_ROWS="$$(PARTITION_MESH_ROWS_$(1))" openroad -no_splash -no_init -exit $(PARTITION_ROOT)/flow/common/power_sources.tcl \
	  | sed -n '/^\[power\]/,$$$$p' > $$($(1)_BUILD)/power_sources.toml
	@echo "$$($(1)_BUILD)/power_sources.toml: [power] sources at a $(PARTITION_MESH_PITCH) um mesh pitch"

$(2)-signoff: $$($(1)_BUILD)/stamps/final handoff-text-$(1)
	cd $(PARTITION_ROOT) && signoff run signoff/$(1).toml -j $(PARTITION_THREADS)

$(2)-image: $$($(1)_BUILD)/placed.png
$(2)-image-routed: $$($(1)_BUILD)/routed.png
$$($(1)_BUILD)/placed.png: $$($(1)_BUILD)/stamps/place $(PARTITION_ROOT)/flow/common/layout_image.py
	echo 'read_db $$($(1)_BUILD)/placed.odb; write_def $$($(1)_BUILD)/placed.def' | \
	  openroad -no_splash -no_init -exit /dev/stdin > /dev/null
	$$(PYTHON_EXE) $(PARTITION_ROOT)/flow/common/layout_image.py $$($(1)_BUILD)/placed.def $$@ \
	  --tech $(PARTITION_FLOW)/platforms/asap7/KLayout/asap7.lyt \
	  $$(foreach lef,$$(shell $$(call partition_orfs,$(1)) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //'),--lef $$(lef))

$$($(1)_BUILD)/routed.png: $$($(1)_BUILD)/stamps/final $(PARTITION_ROOT)/flow/common/layout_image.py
	$$(PYTHON_EXE) $(PARTITION_ROOT)/flow/common/layout_image.py $$(call partition_results,$(1))/6_final.def $$@ --wires \
	  --tech $(PARTITION_FLOW)/platforms/asap7/KLayout/asap7.lyt \
	  $$(foreach lef,$$(shell $$(call partition_orfs,$(1)) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //'),--lef $$(lef))
endef

$(eval $(call partition_rules,rme_bank,bank))
$(eval $(call partition_rules,rme_walk,walk))

.PHONY: FORCE
FORCE:

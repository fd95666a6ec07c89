# Top level (rme) in ORFS, from synthesis to the final GDS

# Stages run again only when the content of their inputs, or of an earlier
# stage's inputs, has changed. The partitions' views and GDS are inputs too,
# so a rebuilt partition with the same views leaves the top alone. Each
# stage's database stays in ORFS's results folder, linked from build/rme/.

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_WORK     = $(TOP_ROOT)/build/rme
TOP_RESULTS  = $(TOP_WORK)/results/asap7/rme/base
TOP_THREADS ?= 4

# The platform sets DONT_USE_CELLS itself, so the scan-less DFFHQx4 is barred
# here on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS     = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL TMPDIR=/tmp make --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(TOP_ROOT)/flow/rme/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
               NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
               BANK_VIEWS=$(TOP_BANK_VIEWS) WALK_VIEWS=$(TOP_WALK_VIEWS)

# Filler cells without decap, as in the partitions, of the two thresholds
# the top uses
TOP_FILL := $(foreach vt,L R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# Partition views, GDS and the stamps that build them. The views come from
# the routed partitions; 'make bank-abstract-cts walk-abstract-cts' puts views
# from their trees in the same place, for an early top. TOP_PARTITIONS= leaves
# the partitions' builds out, to run the top on views already there.
TOP_BANK_VIEWS = $(TOP_ROOT)/build/rme_bank/results/asap7/rme_bank/base
TOP_WALK_VIEWS = $(TOP_ROOT)/build/rme_walk/results/asap7/rme_walk/base
TOP_VIEWS      = $(foreach view,rme_bank.lef rme_bank_slow.lib rme_bank_fast.lib,$(TOP_BANK_VIEWS)/$(view)) \
                 $(foreach view,rme_walk.lef rme_walk_slow.lib rme_walk_fast.lib,$(TOP_WALK_VIEWS)/$(view))
TOP_GDS        = $(TOP_BANK_VIEWS)/6_final.gds $(TOP_WALK_VIEWS)/6_final.gds
TOP_PARTITIONS ?= $(TOP_ROOT)/build/rme_bank/stamps/abstract $(TOP_ROOT)/build/rme_walk/stamps/abstract

TOP_INPUTS_SYNTH     = $(call rme_sources,rme) $(TOP_ROOT)/flow/sdc/rme_func.sdc $(TOP_ROOT)/flow/rme/synth.tcl
TOP_INPUTS_FLOORPLAN = $(TOP_ROOT)/flow/rme/config.mk $(TOP_ROOT)/flow/rme/floorplan.tcl \
                       $(TOP_ROOT)/handoff/pin_order/north_edge.pins \
                       $(TOP_ROOT)/flow/rme/pdn.tcl $(TOP_ROOT)/flow/rme/mesh_rows.tcl \
                       $(TOP_ROOT)/flow/rme/scan_swap.tcl $(TOP_VIEWS)
TOP_INPUTS_PLACE     = $(TOP_ROOT)/flow/rme/place_pre.tcl $(TOP_ROOT)/flow/rme/scan_stitch.tcl $(TOP_ROOT)/flow/common/fanout_tree.tcl $(TOP_ROOT)/flow/rme/port_buffers.tcl $(TOP_ROOT)/flow/rme/resize_pre.tcl \
                       $(TOP_ROOT)/flow/rme/set_rc.tcl
TOP_INPUTS_CTS       = $(TOP_ROOT)/flow/rme/cts_pre.tcl $(TOP_ROOT)/flow/rme/cts_post.tcl $(TOP_ROOT)/flow/rme/cross_clock.tcl \
                       $(TOP_ROOT)/flow/common/clock_split.tcl \
                       $(TOP_ROOT)/flow/rme/clock_balance.tcl $(TOP_ROOT)/flow/common/corner_slack.tcl \
                       $(TOP_ROOT)/flow/rme/scan_leaves.tcl $(TOP_ROOT)/flow/common/scan_common.tcl \
                       $(TOP_ROOT)/flow/common/hold_margins.tcl \
                       $(foreach corner,slow fast,$(TOP_BANK_VIEWS)/rme_bank_$(corner)_insertion.txt \
                         $(TOP_WALK_VIEWS)/rme_walk_$(corner)_insertion.txt)
TOP_INPUTS_FINAL     = $(TOP_ROOT)/flow/rme/layer_rc.tcl $(TOP_ROOT)/flow/common/final_post.tcl $(TOP_GDS) \
                       $(TOP_ROOT)/flow/common/eco.tcl $(TOP_ROOT)/flow/common/eco_apply.tcl $(TOP_ROOT)/flow/rme/eco_hold.tcl \
                       $(TOP_ROOT)/flow/rme/eco_clock.tcl $(TOP_ROOT)/flow/checks/clock_report.tcl \
                       $(TOP_ROOT)/flow/checks/flat_timing_design.tcl $(TOP_ROOT)/flow/rme/clock_balance.tcl \
                       $(TOP_ROOT)/flow/rme/gds_prefix.py

# A partition's clock chain is set again on the routed top where its
# boundary in the clock report stands above this figure (ps), which leaves
# 10 ps of the specification's 50 ps port skew bar for sign-off's own
# extraction and the final fill (eco_clock.tcl).
TOP_ECO_CLOCK_BAR := 40

# Synthesis reruns when these settings change as ORFS resolves them
TOP_SYNTH_VARS := DESIGN_NAME VERILOG_FILES SDC_FILE SYNTH_BLACKBOXES SYNTH_SCRIPT SYNTH_HDL_FRONTEND \
  ADDITIONAL_LIBS LIB_FILES ASAP7_USE_VT CORNER ADDER_MAP_FILE SYNTH_ARGS ABC_AREA
top_synth_settings = $(shell $(TOP_ORFS) $(addprefix print-,$(TOP_SYNTH_VARS)))

# Paths between clk and clk_lite with one corner loaded (cross_clock.tcl):
# $(1) repair or report, $(2) corner, $(3) database and $(4) SDC in the
# results folder, $(5) parasitics or nothing, $(6) name of the log and report
define top_cross
	cd $(FLOW_HOME) && . $(TOP_WORK)/objects/asap7/rme/base/vars.sh && \
	  CORNERS=$(2) RME_CROSS_ACTION=$(1) RME_CROSS_ODB=$(3) RME_CROSS_SDC=$(4) RME_CROSS_SPEF=$(5) \
	  RME_CROSS_REPORT=$(TOP_WORK)/reports/asap7/rme/base/$(6).txt \
	  openroad -no_splash -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/rme/cross_clock.tcl \
	  > $(TOP_WORK)/logs/asap7/rme/base/$(6).log
	grep '^CROSS' $(TOP_WORK)/logs/asap7/rme/base/$(6).log
endef

# Key of a stage: a hash of its input files and settings, rewritten only when
# it changes. A missing input stops the build.
define top_key
	@mkdir -p $(dir $@)
	@for file in $(1); do [ -f "$$file" ] || { echo "$@: $$file is missing"; exit 1; }; done
	@{ for file in $(1); do echo "$$file"; cat "$$file"; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final
.PHONY: top-place-report top-report top-clean
top-synth: $(TOP_WORK)/stamps/synth
top-floorplan: $(TOP_WORK)/stamps/floorplan
top-place: $(TOP_WORK)/stamps/place
top-cts: $(TOP_WORK)/stamps/cts
top-grt: $(TOP_WORK)/stamps/grt
top-route: $(TOP_WORK)/stamps/route
top-final: $(TOP_WORK)/stamps/final

$(TOP_WORK)/keys/synth: FORCE
	$(call top_key,$(TOP_INPUTS_SYNTH),$(TOP_DONT_USE) $(shell yosys -V) $(top_synth_settings))
$(TOP_WORK)/keys/floorplan: $(TOP_WORK)/keys/synth FORCE | $(TOP_PARTITIONS)
	$(call top_key,$< $(TOP_INPUTS_FLOORPLAN),$(shell openroad -version))
$(TOP_WORK)/keys/place: $(TOP_WORK)/keys/floorplan FORCE
	$(call top_key,$< $(TOP_INPUTS_PLACE),)
$(TOP_WORK)/keys/cts: $(TOP_WORK)/keys/place FORCE
	$(call top_key,$< $(TOP_INPUTS_CTS),)
$(TOP_WORK)/keys/grt: $(TOP_WORK)/keys/cts FORCE
	$(call top_key,$< $(TOP_ROOT)/flow/common/hold_margins.tcl,)
$(TOP_WORK)/keys/route: $(TOP_WORK)/keys/grt FORCE
	$(call top_key,$<,)
$(TOP_WORK)/keys/final: $(TOP_WORK)/keys/route FORCE | $(TOP_PARTITIONS:abstract=final)
	$(call top_key,$< $(TOP_INPUTS_FINAL),$(TOP_FILL) $(TOP_ECO_CLOCK_BAR) $(shell klayout -v))

# The netlist alone needs no partition views, so CI can check the top's
# constraints on it before the partitions are built.
$(TOP_WORK)/stamps/synth: $(TOP_WORK)/keys/synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	ln -sf $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v
	@mkdir -p $(@D) && touch $@

# The synthesis database holds the partitions' masters as their LEFs stood
# when it was written, so it is written again from the netlist with the
# current views before every floorplan.
$(TOP_WORK)/stamps/floorplan: $(TOP_WORK)/keys/floorplan $(TOP_WORK)/stamps/synth
	$(TOP_ORFS) do-1_synth do-floorplan
	ln -sf $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/floorplan.odb
	@touch $@

$(TOP_WORK)/stamps/place: $(TOP_WORK)/keys/place $(TOP_WORK)/stamps/floorplan
	$(TOP_ORFS) do-place
	ln -sf $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb
	ln -sf $(TOP_RESULTS)/3_place.sdc $(TOP_WORK)/placed.sdc
	@touch $@

$(TOP_WORK)/stamps/cts: $(TOP_WORK)/keys/cts $(TOP_WORK)/stamps/place
	$(TOP_ORFS) do-cts
	$(TOP_ORFS) vars > /dev/null
	$(call top_cross,repair,fast,4_cts.odb,4_cts.sdc,,4_2_cross_hold)
	$(call top_cross,report,slow,4_cts.odb,4_cts.sdc,,4_2_cross_setup)
	ln -sf $(TOP_RESULTS)/4_cts.odb $(TOP_WORK)/cts.odb
	@touch $@

$(TOP_WORK)/stamps/grt: $(TOP_WORK)/keys/grt $(TOP_WORK)/stamps/cts
	$(TOP_ORFS) do-5_1_grt
	ln -sf $(TOP_RESULTS)/5_1_grt.odb $(TOP_WORK)/grt.odb
	@touch $@

# Detailed route, with antenna repair where the kit has rules
$(TOP_WORK)/stamps/route: $(TOP_WORK)/keys/route $(TOP_WORK)/stamps/grt
	$(TOP_ORFS) do-5_2_route
	ln -sf $(TOP_RESULTS)/5_2_route.odb $(TOP_WORK)/routed.odb
	@touch $@

# Filler cells, metal fill, the final report with parasitics at each corner,
# and the GDS with the partitions' own merged in
$(TOP_WORK)/stamps/final: $(TOP_WORK)/keys/final $(TOP_WORK)/stamps/route
	$(TOP_ORFS) FILL_CELLS='$(TOP_FILL)' do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc
	$(TOP_ORFS) vars > /dev/null
	cd $(FLOW_HOME) && . $(TOP_WORK)/objects/asap7/rme/base/vars.sh && \
	  openroad -no_splash -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/common/eco.tcl > $(TOP_WORK)/logs/asap7/rme/base/6_0_eco.log
	grep '^ECO' $(TOP_WORK)/logs/asap7/rme/base/6_0_eco.log
	cd $(FLOW_HOME) && . $(TOP_WORK)/objects/asap7/rme/base/vars.sh && RME_ECO_CLOCK_PASS=netlist \
	  openroad -no_splash -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/rme/eco_clock.tcl > $(TOP_WORK)/logs/asap7/rme/base/6_0_eco_clock_netlist.log
	rm -rf $(TOP_WORK)/clock_report_eco
	for corner in ss ff; do \
	  $(MAKE) --no-print-directory clock-report-rme-$$corner CHECKS_TIMING_STAMPS= CHECKS_TIMING_OUT=$(TOP_WORK)/clock_report_eco \
	    CHECKS_TIMING_TOP_NETLIST=$(TOP_RESULTS)/eco_clock.v CHECKS_TIMING_TOP_SPEF=$(TOP_RESULTS)/eco.spef || true; \
	done
	cd $(FLOW_HOME) && . $(TOP_WORK)/objects/asap7/rme/base/vars.sh && RME_ECO_CLOCK_PASS=adjust \
	  RME_ECO_CLOCK_BAR=$(TOP_ECO_CLOCK_BAR) RME_ECO_CLOCK_REPORTS=$(TOP_WORK)/clock_report_eco openroad -no_splash -threads $(TOP_THREADS) -exit \
	  $(TOP_ROOT)/flow/rme/eco_clock.tcl > $(TOP_WORK)/logs/asap7/rme/base/6_0_eco_clock.log
	grep '^ECO' $(TOP_WORK)/logs/asap7/rme/base/6_0_eco_clock.log
	for pass in hold:fast setup:slow; do \
	  (cd $(FLOW_HOME) && . $(TOP_WORK)/objects/asap7/rme/base/vars.sh && \
	    RME_ECO_PASS=$${pass%:*} CORNERS=$${pass#*:} openroad -no_splash -threads $(TOP_THREADS) -exit \
	    $(TOP_ROOT)/flow/rme/eco_hold.tcl > $(TOP_WORK)/logs/asap7/rme/base/6_0_eco_$${pass%:*}.log) || exit 1; \
	  grep '^ECO' $(TOP_WORK)/logs/asap7/rme/base/6_0_eco_$${pass%:*}.log; \
	done
	cd $(FLOW_HOME) && . $(TOP_WORK)/objects/asap7/rme/base/vars.sh && \
	  openroad -no_splash -no_init -exit $(TOP_ROOT)/flow/common/eco_apply.tcl > $(TOP_WORK)/logs/asap7/rme/base/6_0_eco_apply.log
	# The GDS merge adds same-named cells together, and generated via cells of
	# the top and of a partition share names but not shapes, so the merge
	# takes copies of the partitions' GDS with their via cells renamed.
	mkdir -p $(TOP_WORK)/partition_gds
	$(PYTHON_EXE) $(TOP_ROOT)/flow/rme/gds_prefix.py $(TOP_BANK_VIEWS)/6_final.gds $(TOP_WORK)/partition_gds/rme_bank.gds rme_bank_
	$(PYTHON_EXE) $(TOP_ROOT)/flow/rme/gds_prefix.py $(TOP_WALK_VIEWS)/6_final.gds $(TOP_WORK)/partition_gds/rme_walk.gds rme_walk_
	$(TOP_ORFS) ADDITIONAL_GDS='$(TOP_WORK)/partition_gds/rme_bank.gds $(TOP_WORK)/partition_gds/rme_walk.gds' \
	  do-6_final.sdc do-6_report do-gds
	ln -sf $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/final.odb
	ln -sf $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds
	$(MAKE) --no-print-directory top-clock-report
	@touch $@

# The clock report on the final top, flat with the partitions, at both
# corners. A miss of the port skew bar is printed and the build goes on, so
# that every rebuild shows its boundaries; make signoff fails on it.
TOP_CLOCK_REPORT = $(TOP_WORK)/clock_report
.PHONY: top-clock-report
top-clock-report:
	@for corner in ss ff; do \
	  $(MAKE) --no-print-directory clock-report-rme-$$corner CHECKS_TIMING_STAMPS= CHECKS_TIMING_OUT=$(TOP_CLOCK_REPORT) \
	    || echo "clock report at $$corner: FAIL, see $(TOP_CLOCK_REPORT)"; \
	done
	@for corner in SS FF; do \
	  report=$(TOP_CLOCK_REPORT)/clock_rme_$$corner.txt; \
	  [ -f $$report ] || { echo "clock report at $$corner: no table written"; continue; }; \
	  awk -v corner=$$corner '/^(top to|u_[a-z0-9]+ to)/ { if ($$9 + 0 > worst) { worst = $$9 + 0; line = $$0 } } \
	    END { printf "clock report at %s, worst boundary: %s\n", corner, line }' $$report; \
	done

# Register leaves' arrival by region at each corner, at each level, on the
# tree's placement estimate, the global-route estimate and the final
# parasitics (sign-off's where make signoff has run, else the flow's own)
LEAVES_LEVELS ?= rme rme_bank rme_walk
LEAVES_OUT    ?= $(TOP_ROOT)/build/clock_leaves
leaves_spef = $(firstword $(wildcard $(TOP_ROOT)/build/signoff/$(1)/parasitics/$(2).spef) \
  $(TOP_ROOT)/build/$(1)/results/asap7/$(1)/base/6_final.spef)
.PHONY: clock-leaves
clock-leaves:
	@mkdir -p $(LEAVES_OUT)
	@for level in $(LEAVES_LEVELS); do \
	  if [ $$level = rme ]; then orfs="$(TOP_ORFS)"; centre="240 320 120"; \
	  else orfs="$(call partition_orfs,$$level)"; centre=; fi; \
	  $$orfs vars > /dev/null || exit 1; \
	  for corner in slow fast; do \
	    spef=$$([ $$corner = slow ] && echo "$(call leaves_spef,$$level,SS)" || echo "$(call leaves_spef,$$level,FF)"); \
	    for stage in "4_cts placement" "5_1_grt global_routing" "6_final $$spef"; do \
	      set -- $$stage; \
	      (cd $(FLOW_HOME) && . $(TOP_ROOT)/build/$$level/objects/asap7/$$level/base/vars.sh && \
	        CORNERS=$$corner RME_FLOW=$(TOP_ROOT)/flow/rme RME_LEAVES_ODB=$$1.odb RME_LEAVES_SDC=$$1.sdc \
	        RME_LEAVES_PARASITICS=$$2 RME_LEAVES_CENTRE="$$centre" RME_LEAVES_REPORT=$(LEAVES_OUT)/$${level}_$${1}_$$corner.txt \
	        openroad -no_splash -threads 2 -exit $(TOP_ROOT)/flow/rme/clock_leaves.tcl \
	        > $(LEAVES_OUT)/$${level}_$${1}_$$corner.log 2>&1) || { tail -3 $(LEAVES_OUT)/$${level}_$${1}_$$corner.log; exit 1; }; \
	      grep '^LEAVES' $(LEAVES_OUT)/$${level}_$${1}_$$corner.log | sed "s/^LEAVES/$$level/"; \
	    done; \
	  done; \
	done

# Figures, slack and a picture of a stage at each corner, one session a
# corner: TOP_STAGE = place, cts, grt or final
TOP_STAGE ?= final
top-report:
	$(TOP_ORFS) vars > /dev/null
	for corner in slow fast; do \
	  (cd $(FLOW_HOME) && . $(TOP_WORK)/objects/asap7/rme/base/vars.sh && \
	    QT_QPA_PLATFORM=offscreen RME_STAGE=$(TOP_STAGE) RME_CORNER=$$corner RME_REPORTS=$(TOP_WORK)/report_$(TOP_STAGE) \
	    openroad -threads $(TOP_THREADS) -no_splash -gui -exit $(TOP_ROOT)/flow/rme/report.tcl \
	    > $(TOP_WORK)/report_$(TOP_STAGE)_$$corner.log 2>&1) || exit 1; \
	done
	cat $(TOP_WORK)/report_$(TOP_STAGE)/summary_*.txt

# Worst hold at FF from each interface's inputs and to the outputs, on the
# final top with sign-off's FF SPEF, so after make signoff
TOP_PORT_HOLD_SPEF ?= $(TOP_ROOT)/build/signoff/rme/parasitics/FF.spef
.PHONY: top-port-hold
top-port-hold:
	@[ -f $(TOP_PORT_HOLD_SPEF) ] || { echo "top-port-hold: no $(TOP_PORT_HOLD_SPEF), run make signoff first"; exit 1; }
	$(TOP_ORFS) vars > /dev/null
	cd $(FLOW_HOME) && . $(TOP_WORK)/objects/asap7/rme/base/vars.sh && \
	  RME_ROOT=$(TOP_ROOT) RME_SPEF=$(TOP_PORT_HOLD_SPEF) \
	  openroad -threads $(TOP_THREADS) -no_splash -exit $(TOP_ROOT)/flow/rme/port_hold.tcl \
	  > $(TOP_WORK)/port_hold.log 2>&1 || { tail -3 $(TOP_WORK)/port_hold.log; exit 1; }; \
	grep '^PORT HOLD' $(TOP_WORK)/port_hold.log

top-place-report: top-place
	$(MAKE) --no-print-directory top-report TOP_STAGE=place

top-clean:
	rm -rf $(TOP_WORK)

# Pictures of the final top: cells and partition outlines, and with wires
.PHONY: top-image top-image-routed
top-image: $(TOP_WORK)/final.png
top-image-routed: $(TOP_WORK)/routed.png
TOP_IMAGE_LEFS = $(shell $(TOP_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')
$(TOP_WORK)/final.png: $(TOP_WORK)/stamps/final $(TOP_ROOT)/flow/common/layout_image.py
	$(PYTHON_EXE) $(TOP_ROOT)/flow/common/layout_image.py $(TOP_RESULTS)/6_final.def $@ \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(foreach lef,$(TOP_IMAGE_LEFS),--lef $(lef))
$(TOP_WORK)/routed.png: $(TOP_WORK)/stamps/final $(TOP_ROOT)/flow/common/layout_image.py
	$(PYTHON_EXE) $(TOP_ROOT)/flow/common/layout_image.py $(TOP_RESULTS)/6_final.def $@ --wires \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(foreach lef,$(TOP_IMAGE_LEFS),--lef $(lef))

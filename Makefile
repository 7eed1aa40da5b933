# ============================================================================
# Makefile  Flow, checks and bench of the noni_demod chip
# ============================================================================

SHELL      := /bin/bash
.SHELLFLAGS = -o pipefail -ec

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
THREADS   ?= 8
WORK      ?= $(CURDIR)/build/flow

export FLOW_HOME PDK_ROOT WORK

.DEFAULT_GOAL := all

VERILOG_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
export VERILOG_FILES

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RESULTS      = $(WORK)/results/ihp-sg13g2/noni_demod/base
LOGS         = $(WORK)/logs/ihp-sg13g2/noni_demod/base
STAMPS       = $(WORK)/stamps

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK) NUM_CORES=$(THREADS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, whatever their
# dates. Each STAGE.inputs holds the inputs' hashes and is rewritten only when
# they differ, and STAGE.done depends on it by date. A stage that runs again
# removes the results and the stamps of the stages after it, so that a stage
# whose output came out the same is still redone when its results are gone.
define hash_inputs
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1) | sed 's|  $(WORK)/|  WORK/|; s|  $(CURDIR)/|  |'; $(2) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage depends on the settings up to its own part of flow/config.mk, so
# that a later stage's setting does not redo an earlier stage. File names are
# hashed relative to the checkout and the build, so that a build can move.
SYNTH_SETTINGS  = sed -n '/^\# Sources/,/^\# Floorplan/p' flow/config.mk
FLOOR_SETTINGS  = sed '/^\# Placement/,$$d' flow/config.mk
PLACE_SETTINGS  = sed '/^\# Clock tree/,$$d' flow/config.mk
CTS_SETTINGS    = sed '/^\# Routing/,$$d' flow/config.mk
GRT_SETTINGS    = sed '/^\# Detailed routing/,$$d' flow/config.mk
ROUTE_SETTINGS  = sed '/^\# Final layout/,$$d' flow/config.mk
FINAL_SETTINGS  = cat flow/config.mk

FLOW_SCRIPTS = flow/setup.tcl flow/set_rc.tcl
SYNTH_INPUTS = $(VERILOG_FILES) constraints/func.sdc flow/synth_keep.tcl scripts/count_cells.py
FLOOR_INPUTS = $(RESULTS)/1_2_yosys.v $(FLOW_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl \
               flow/pdn.tcl flow/pdn_pads.tcl constraints/func.sdc constraints/flow.sdc $(WORK)/outline.mk
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/place.tcl \
               $(FLOW_SCRIPTS)

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.inputs: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(STAMPS)/floorplan.inputs: $(STAMPS)/synth.done FORCE
	$(call hash_inputs,$(FLOOR_INPUTS),$(FLOOR_SETTINGS))

$(STAMPS)/place.inputs: $(STAMPS)/floorplan.done FORCE
	$(call hash_inputs,$(PLACE_INPUTS),$(PLACE_SETTINGS))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
COUNT_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
COUNT_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
             $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

.PHONY: synth
synth: $(STAMPS)/synth.done

$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	rm -f $(STAMPS)/floorplan.done $(STAMPS)/place.done $(STAMPS)/cts.done $(STAMPS)/grt.done $(STAMPS)/route.done $(STAMPS)/fill.done $(STAMPS)/final.done
	rm -f $(RESULTS)/1_* $(WORK)/outline.mk
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	python3 scripts/count_cells.py $(RESULTS)/1_2_yosys.v --liberty $(COUNT_LIBS) \
	  --lef $(COUNT_LEFS) --outline $(WORK)/outline.mk --json $(WORK)/cells.json | tee $(WORK)/cells.txt
	touch $@

# ----------------------------------------------------------------------------
# Floorplan: pads, keep-out, macros, scan flops, grid
# ----------------------------------------------------------------------------
.PHONY: floorplan
floorplan: $(STAMPS)/floorplan.done

# The macros are placed by the floorplan script, so the stock macro placer
# is passed over.
# Synthesis reads the functional constraints for its clock, and the rest of
# the flow the merged ones, which also time the shift paths.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	rm -f $(STAMPS)/place.done $(STAMPS)/cts.done $(STAMPS)/grt.done $(STAMPS)/route.done $(STAMPS)/fill.done $(STAMPS)/final.done
	rm -f $(RESULTS)/2_* $(RESULTS)/3_*
	cp constraints/flow.sdc $(RESULTS)/1_synth.sdc
	$(ORFS) do-2_1_floorplan
	cp $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
.PHONY: place
place: $(STAMPS)/place.done

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	rm -f $(STAMPS)/cts.done $(STAMPS)/grt.done $(STAMPS)/route.done $(STAMPS)/fill.done $(STAMPS)/final.done
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.odb $(WORK)/placed.odb
	cp $(RESULTS)/3_place.sdc $(WORK)/placed.sdc
	python3 scripts/check_logs.py $(LOGS)
	touch $@

# CI stops after global placement, whose step stitches the scan chains and
# runs the flow's checks on constraints, macros and supplies.
.PHONY: place-global
place-global: $(STAMPS)/place_global.done

$(STAMPS)/place_global.done: $(STAMPS)/place.inputs
	rm -f $(STAMPS)/place.done $(STAMPS)/cts.done $(STAMPS)/grt.done $(STAMPS)/route.done $(STAMPS)/fill.done $(STAMPS)/final.done
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $(WORK)/global_placed.odb
	python3 scripts/check_logs.py $(LOGS)
	touch $@

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The flow's own tree step is replaced by four scripts run in the flow's
# environment: the trees, their balance within each shift group at the slow
# and fast corners, repair at the slow corner, and hold at the fast one with
# the slow one loaded, then for the divided clocks at the fast one alone.
CTS_INPUTS = $(RESULTS)/3_place.odb constraints/flow.sdc constraints/func.sdc constraints/shift.sdc \
             constraints/test_modes.sdc flow/cts.tcl flow/cts_balance.tcl flow/func_align.tcl flow/cts_repair.tcl flow/rebuffer_links.tcl \
             flow/cts_hold.tcl flow/hold_scope.tcl flow/reset_tree.tcl $(FLOW_SCRIPTS)

$(STAMPS)/cts.inputs: $(STAMPS)/place.done FORCE
	$(call hash_inputs,$(CTS_INPUTS),$(CTS_SETTINGS))

.PHONY: cts
cts: $(STAMPS)/cts.done

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	rm -f $(STAMPS)/grt.done $(STAMPS)/route.done $(STAMPS)/fill.done $(STAMPS)/final.done
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	cp constraints/func.sdc $(RESULTS)/4_0_func.sdc
	cp constraints/flow.sdc $(RESULTS)/4_0_flow.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_0_tree
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_balance.tcl RUN_LOG_NAME_STEM=4_0_balance CORNERS="slow fast"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/func_align.tcl RUN_LOG_NAME_STEM=4_0_align CORNERS=slow \
	  FUNC_ALIGN_INPUT=4_0_balanced.odb FUNC_ALIGN_OUTPUT=4_0_aligned.odb FUNC_ALIGN_WIRES=placement
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_0_slow CORNERS=slow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_hold.tcl RUN_LOG_NAME_STEM=4_1_hold CORNERS="slow fast" \
	  CTS_HOLD_INPUT=4_0_slow.odb CTS_HOLD_OUTPUT=4_1_hold.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_hold.tcl RUN_LOG_NAME_STEM=4_1_cts CORNERS=fast \
	  HOLD_SCOPE=divided CTS_HOLD_INPUT=4_1_hold.odb CTS_HOLD_OUTPUT=4_1_cts.odb
	$(ORFS) do-4_cts
	touch $@

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
GRT_INPUTS   = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/global_route.tcl flow/global_route_post.tcl \
               flow/grt_first.tcl flow/grt_balance.tcl flow/clock_balance.tcl flow/clock_rc.tcl flow/func_align.tcl flow/grt_repair.tcl $(FLOW_SCRIPTS)
ROUTE_INPUTS = $(RESULTS)/5_1_grt.odb $(FLOW_SCRIPTS)

$(STAMPS)/grt.inputs: $(STAMPS)/cts.done FORCE
	$(call hash_inputs,$(GRT_INPUTS),$(GRT_SETTINGS))

$(STAMPS)/route.inputs: $(STAMPS)/grt.done FORCE
	$(call hash_inputs,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

.PHONY: grt route
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done

# The shift groups are balanced again on the global routes, whose detours
# round the SRAMs the clock-tree step cannot see. The balance moves
# functional clocks too, so the four groups' functional clock is then
# aligned at their root muxes, and the flow's repair on the global routes is
# held back until after both.
$(STAMPS)/grt.done: $(STAMPS)/grt.inputs
	rm -f $(STAMPS)/route.done $(STAMPS)/fill.done $(STAMPS)/final.done
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_first.tcl RUN_LOG_NAME_STEM=5_1_grt CORNERS=slow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_balance.tcl RUN_LOG_NAME_STEM=5_1_balance CORNERS="slow fast"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/func_align.tcl RUN_LOG_NAME_STEM=5_1_align CORNERS=slow \
	  FUNC_ALIGN_INPUT=5_1_1_grt.odb FUNC_ALIGN_OUTPUT=5_1_2_grt.odb FUNC_ALIGN_WIRES=global
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_repair CORNERS=slow
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.inputs
	rm -f $(STAMPS)/fill.done $(STAMPS)/final.done
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route* $(RESULTS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# ----------------------------------------------------------------------------
# Final layout: reports, seal ring, fill and GDS
# ----------------------------------------------------------------------------
# The kit's fill scripts fill inside the seal ring and leave out what the
# no-fill markers cover, which here is the process-control keep-out. The
# kit's Activ and poly fill does not end in reasonable time on a die of this
# size, so the project's own fill adds Activ and GatPoly fill outside every
# cell, and metal fill in the gaps that the kit's metal fill leaves.
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS  = $(KLAYOUT_TECH)/tech/scripts
OBJECTS      = $(WORK)/objects/ihp-sg13g2/noni_demod/base
KIT_KLAYOUT  = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz
FINAL_INPUTS = $(RESULTS)/5_route.odb flow/outline.tcl flow/keepout_nofill.py flow/fill_density.py \
               $(FLOW_SCRIPTS)

# The ECO stage starts from the filled database alone, so it need not wait
# for the routed chip's own reports and GDS.
FILL_INPUTS = $(RESULTS)/5_route.odb $(FLOW_SCRIPTS)

$(STAMPS)/fill.inputs: $(STAMPS)/route.done FORCE
	$(call hash_inputs,$(FILL_INPUTS),$(FINAL_SETTINGS))

$(STAMPS)/final.inputs: $(STAMPS)/fill.done FORCE
	$(call hash_inputs,$(FINAL_INPUTS),$(FINAL_SETTINGS))

.PHONY: fill final
fill: $(STAMPS)/fill.done
final: $(STAMPS)/final.done

# Seal ring, merged GDS and fill of a flow variant whose 6_final.odb and
# 6_final.def are written: $(1) variant, $(2) its results, $(3) its objects,
# $(4) the folder of its outline, seal ring and fill steps
define final_layout
	mkdir -p $(4)
	FINAL_ODB=$(2)/6_final.odb OUTLINE_FILE=$(4)/outline.txt FLOW_DIR=$(CURDIR)/flow \
	  openroad -exit -no_init flow/outline.tcl
	die=$$(sed -n 's/^DIE_SIDE *= *//p' $(4)/outline.txt); \
	  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
	  -rd output=$(4)/sealring.gds
	$(ORFS) FLOW_VARIANT=$(1) $(3)/klayout.lyt
	$(ORFS) FLOW_VARIANT=$(1) do-gds-merged SEAL_GDS=$(4)/sealring.gds
	klayout -zz -r flow/keepout_nofill.py -rd input=$(2)/6_1_merged.gds \
	  -rd output=$(4)/nofill.gds -rd box="$$(sed -n 's/^KEEPOUT *= *//p' $(4)/outline.txt)"
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(4)/kitfill.gds -rd no_activ \
	  $(4)/nofill.gds
	python3 flow/fill_density.py --input $(4)/kitfill.gds --output $(2)/6_final.gds \
	  --box "$$(sed -n 's/^KEEPOUT *= *//p' $(4)/outline.txt)" --threads $(THREADS)
endef

$(STAMPS)/fill.done: $(STAMPS)/fill.inputs
	rm -f $(STAMPS)/final.done
	rm -f $(RESULTS)/6_*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.inputs
	rm -f $(RESULTS)/6_final* $(RESULTS)/6_1_merged*
	$(ORFS) do-6_final.sdc do-6_report
	$(call final_layout,base,$(RESULTS),$(OBJECTS),$(WORK))
	touch $@

# ----------------------------------------------------------------------------
# ECO repair on the routed chip
# ----------------------------------------------------------------------------
# The routed chip is copied into a flow variant of its own and extracted as
# sign-off extracts it. Repair sessions follow, one set of constraints each:
# the merged functional and shift constraints and then capture, at the slow
# corner and then for hold at the fast corner with the slow one loaded, so
# that hold repair keeps slow-corner setup (run eco_eighth). Such a session
# leaves the divided clocks out, since with several corners their latency
# mixes the corners, and a fast session of their own follows. The changed nets are
# then routed again, with antenna rounds, and the result gets its seal ring
# and fill as the final stage makes them.
#
# Three rounds run. The first (variant eco, flow/eco_repair.tcl) starts from
# the routed chip and makes the one-time changes: rebuffer chains out, the
# scan clock buffered, reset trees rebuilt, the capture offset; then it
# repairs every mode at both corners, the shift constraints at the fast
# corner last, where two chain links missed hold by 0.023 ns after routing
# without that session (run eco_fourth). Its new cells are timed from
# placement until they are routed, and repair rounds of the same kind on their
# own routed extraction still missed setup by 0.483 and 0.183 ns after the
# second and third (run eco_fifth).
#
# The second and third rounds (eco2, eco3, flow/eco_patch.tcl) therefore only
# resize cells, turn delay cells on failing setup paths into buffers and
# buffer weak drivers beside them, so that the routed wires are kept but at
# the pins they touch, and each round is timed on the last one's extraction: on the third
# repair round's result such a round went from -0.183 to +0.003 ns, and on
# the rebuild's second repair round's from -2.580 to -0.082 ns (run
# eco_sixth). Survey sessions at the fast corner, one a mode, first write the
# worst hold slack through every pin, and no cell whose outputs have less
# than ECO_PATCH_HOLD_GUARD is resized. A round that finds nothing to repair
# changes no net. The last round's result gets the seal ring and fill and is
# the chip.
ECO_ROUNDS        = 1 2 3
ECO_VARIANT_1     = eco
ECO_SOURCE_1      = $(RESULTS)
ECO_BEFORE_1      = $(STAMPS)/fill.done
ECO_SESSIONS_1    = slow:flow slow:capture fast:flow divided:flow fast:capture fast:shift
ECO_SCRIPT_1      = flow/eco_repair.tcl
ECO_SETTINGS_1    = sessions $(ECO_SESSIONS_1) hold_margin $(ECO_HOLD_MARGIN) hold_setup_margin $(ECO_HOLD_SETUP_MARGIN)

ECO_PATCH_HOLD_GUARD   = 0.1
ECO_PATCH_SETUP_MARGIN = 0.05
ECO_PATCH_SESSIONS     = slow:func
ECO_PATCH_SURVEYS      = func mbist shift capture
$(foreach r,$(wordlist 2,$(words $(ECO_ROUNDS)),$(ECO_ROUNDS)),$(eval ECO_VARIANT_$(r) = eco$(r)) \
  $(eval ECO_SOURCE_$(r) = $(WORK)/results/ihp-sg13g2/noni_demod/$(ECO_VARIANT_$(shell expr $(r) - 1))) \
  $(eval ECO_BEFORE_$(r) = $(STAMPS)/eco$(shell expr $(r) - 1).done) \
  $(eval ECO_SESSIONS_$(r) = $(ECO_PATCH_SESSIONS)) \
  $(eval ECO_SCRIPT_$(r) = flow/eco_patch.tcl) \
  $(eval ECO_SURVEYS_$(r) = $(ECO_PATCH_SURVEYS)) \
  $(eval ECO_EXTRA_$(r) = constraints/func.sdc constraints/mbist.sdc flow/eco_spef_move.py) \
  $(eval ECO_SETTINGS_$(r) = sessions $(ECO_PATCH_SESSIONS) surveys $(ECO_PATCH_SURVEYS) \
    guard $(ECO_PATCH_HOLD_GUARD) margin $(ECO_PATCH_SETUP_MARGIN)))

eco_results = $(WORK)/results/ihp-sg13g2/noni_demod/$(ECO_VARIANT_$(1))
eco_logs    = $(WORK)/logs/ihp-sg13g2/noni_demod/$(ECO_VARIANT_$(1))
eco_reports = $(WORK)/reports/ihp-sg13g2/noni_demod/$(ECO_VARIANT_$(1))
eco_objects = $(WORK)/objects/ihp-sg13g2/noni_demod/$(ECO_VARIANT_$(1))
eco_work    = $(WORK)/$(ECO_VARIANT_$(1))
eco_run     = $(ORFS) run FLOW_VARIANT=$(ECO_VARIANT_$(1))

ECO_FINAL   = $(lastword $(ECO_ROUNDS))
ECO_RESULTS = $(call eco_results,$(ECO_FINAL))

eco_repair_inputs = $(ECO_SOURCE_$(1))/6_1_fill.odb $(ECO_SOURCE_$(1))/6_1_fill.sdc flow/eco_extract.tcl \
                    $(ECO_SCRIPT_$(1)) flow/eco_spef_filter.py flow/reset_tree.tcl flow/chain_links.tcl flow/electrical.tcl \
                    flow/hold_scope.tcl flow/rebuffer_links.tcl \
                    constraints/capture.sdc constraints/shift.sdc constraints/test_modes.sdc $(FLOW_SCRIPTS) \
                    $(ECO_EXTRA_$(1))
# A round's settings beyond flow/config.mk, hashed with it: its sessions,
# surveys and margins
eco_settings      = { $(FINAL_SETTINGS); echo '$(ECO_SETTINGS_$(1))'; }
eco_route_inputs  = $(call eco_results,$(1))/6_0_eco_$(words $(ECO_SESSIONS_$(1))).odb flow/eco_route.tcl flow/eco_guides.tcl \
                    $(FLOW_SCRIPTS)
eco_inputs        = $(call eco_results,$(1))/6_0_eco_route.odb flow/eco_fill.tcl flow/eco_extract.tcl \
                    flow/eco_report.tcl flow/electrical.tcl $(FLOW_SCRIPTS)
ECO_FINAL_INPUTS  = $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(FINAL_INPUTS)

# Hold is repaired 0.1 ns above zero at both corners, the margin that left
# nothing at sign-off before detailed routing. A fast session also times the
# slow corner, and its hold repair keeps ECO_HOLD_SETUP_MARGIN of setup there.
ECO_HOLD_MARGIN       ?= 0.1
ECO_HOLD_SETUP_MARGIN ?= 0.1

# Extraction of $(1) into $(2).spef, with the corner copies that scale its
# capacitance unit as sign-off does; $(3) the log folder
define eco_extract
	EXTRACT_ODB=$(1) EXTRACT_SPEF=$(2).spef openroad -exit -no_init -no_splash -threads 1 \
	  flow/eco_extract.tcl 2>&1 | tee $(3)/$(notdir $(2)).log
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $(2).spef > $(2)_slow.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 0.88 PF/' $(2).spef > $(2)_fast.spef
	grep -q '^\*C_UNIT 1.12 PF$$' $(2)_slow.spef
	grep -q '^\*C_UNIT 0.88 PF$$' $(2)_fast.spef
endef

# Each round's repair sessions, the routing of their result, and the fill
# with the final layout and reports are stamped apart, so that a change to a
# later step starts from the last database before it. The stamps are
# ecoN_repair, ecoN_route and ecoN for round N.
.SECONDEXPANSION:
$(STAMPS)/eco%_repair.inputs: $$(ECO_BEFORE_$$*) FORCE
	$(call hash_inputs,$(call eco_repair_inputs,$*),$(call eco_settings,$*))

$(STAMPS)/eco%_route.inputs: $(STAMPS)/eco%_repair.done FORCE
	$(call hash_inputs,$(call eco_route_inputs,$*),$(FINAL_SETTINGS))

$(STAMPS)/eco%.inputs: $(STAMPS)/eco%_route.done FORCE
	$(call hash_inputs,$(call eco_inputs,$*),$(FINAL_SETTINGS))

# The stamps are kept, although pattern rules make them
ECO_STAMPS = $(foreach r,$(ECO_ROUNDS),$(foreach s,_repair _route,$(STAMPS)/eco$(r)$(s).inputs \
               $(STAMPS)/eco$(r)$(s).done) $(STAMPS)/eco$(r).inputs $(STAMPS)/eco$(r).done)
.NOTINTERMEDIATE: $(ECO_STAMPS)

.PHONY: eco $(addprefix eco,$(ECO_ROUNDS))
eco: $(STAMPS)/eco_final.done
$(addprefix eco,$(ECO_ROUNDS)): eco%: $(STAMPS)/eco%.done

# Every later stamp is removed with the round's results, later rounds and
# the final layout too
eco_later = $(STAMPS)/eco_final.done \
            $(foreach r,$(ECO_ROUNDS),$(if $(shell test $(r) -gt $(1) && echo later), \
              $(STAMPS)/eco$(r)_repair.done $(STAMPS)/eco$(r)_route.done $(STAMPS)/eco$(r).done))

$(STAMPS)/eco%_repair.done: $(STAMPS)/eco%_repair.inputs
	rm -f $(STAMPS)/eco$*_route.done $(STAMPS)/eco$*.done $(call eco_later,$*)
	rm -rf $(call eco_results,$*) $(call eco_logs,$*) $(call eco_reports,$*) $(call eco_objects,$*) \
	  $(call eco_work,$*)
	mkdir -p $(call eco_results,$*) $(call eco_logs,$*) $(call eco_reports,$*) $(call eco_work,$*)
	cp $(ECO_SOURCE_$*)/6_1_fill.odb $(call eco_results,$*)/6_0_eco_in.odb
	cp $(ECO_SOURCE_$*)/6_1_fill.sdc $(call eco_results,$*)/6_0_eco_in.sdc
	$(call eco_extract,$(call eco_results,$*)/6_0_eco_in.odb,$(call eco_results,$*)/6_0_eco_in,$(call eco_logs,$*))
	pids=; \
	for mode in $(ECO_SURVEYS_$*); do \
	  ECO_SURVEY=$(call eco_results,$*)/6_0_eco_survey_$$mode.txt \
	    $(call eco_run,$*) CORNERS=fast NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT_$*) \
	    RUN_LOG_NAME_STEM=6_0_eco_survey_$$mode ECO_MODE=$$mode ECO_INPUT=6_0_eco_in.odb > /dev/null & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	input=6_0_eco_in.odb; session=1; \
	for entry in $(ECO_SESSIONS_$*); do \
	  corner=$${entry%%:*}; mode=$${entry#*:}; \
	  corners=$$corner; scope=all; \
	  if [ $$corner = fast ]; then corners="slow fast"; fi; \
	  if [ $$corner = divided ]; then corners=fast; scope=divided; fi; \
	  $(call eco_run,$*) RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT_$*) \
	    RUN_LOG_NAME_STEM=6_0_eco_$${session}_$${corner}_$${mode} CORNERS="$$corners" HOLD_SCOPE=$$scope \
	    ECO_MODE=$$mode \
	    ECO_ROUND=$* ECO_INPUT=$$input ECO_OUTPUT=6_0_eco_$$session.odb ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    ECO_HOLD_SETUP_MARGIN=$(ECO_HOLD_SETUP_MARGIN) \
	    ECO_SURVEYS="$(foreach m,$(ECO_SURVEYS_$*),$(call eco_results,$*)/6_0_eco_survey_$(m).txt)" \
	    ECO_PATCH_HOLD_GUARD=$(ECO_PATCH_HOLD_GUARD) ECO_PATCH_SETUP_MARGIN=$(ECO_PATCH_SETUP_MARGIN); \
	  input=6_0_eco_$$session.odb; session=$$((session + 1)); \
	done
	touch $@

$(STAMPS)/eco%_route.done: $(STAMPS)/eco%_route.inputs
	rm -f $(STAMPS)/eco$*.done $(call eco_later,$*) $(call eco_results,$*)/6_0_eco_route.odb \
	  $(call eco_results,$*)/6_0_eco_route_failed.odb $(call eco_logs,$*)/6_0_eco_route_* \
	  $(call eco_reports,$*)/6_0_eco_*
	$(call eco_run,$*) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route CORNERS=slow \
	  ECO_INPUT=6_0_eco_$(words $(ECO_SESSIONS_$*)).odb
	@# The router's last report must be there and empty: the trial patch
	@# round of run eco_sixth ended with 100 violations, which the route
	@# step did not stop on.
	test -f $(call eco_reports,$*)/6_0_eco_drc.rpt
	@if [ -s $(call eco_reports,$*)/6_0_eco_drc.rpt ]; then \
	  echo "eco: the router left $$(grep -c '^violation type' $(call eco_reports,$*)/6_0_eco_drc.rpt) violations, see $(call eco_reports,$*)/6_0_eco_drc.rpt"; \
	  exit 1; \
	fi
	touch $@

$(STAMPS)/eco%.done: $(STAMPS)/eco%.inputs
	rm -f $(call eco_later,$*) $(call eco_results,$*)/6_1_* $(call eco_results,$*)/6_final* \
	  $(call eco_logs,$*)/6_0_eco_fill* $(call eco_logs,$*)/6_2_*
	find $(call eco_reports,$*) -name '6_*' ! -name '6_0_*' -delete
	rm -rf $(call eco_objects,$*) $(call eco_work,$*)
	mkdir -p $(call eco_work,$*)
	$(call eco_run,$*) RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=6_0_eco_fill CORNERS=slow
	$(call eco_extract,$(call eco_results,$*)/6_1_fill.odb,$(call eco_results,$*)/6_1_fill,$(call eco_logs,$*))
	for corner in slow fast; do \
	  pids=; \
	  for mode in func mbist shift capture; do \
	    ECO_SPEF=$(call eco_results,$*)/6_1_fill_$$corner.spef ECO_MODE=$$mode \
	      $(call eco_run,$*) CORNERS=$$corner NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl \
	      RUN_LOG_NAME_STEM=6_2_eco_report_$${mode}_$$corner > /dev/null & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid; done; \
	done
	grep -h -E '^(eco report|electrical (fanout|max_))' $(call eco_logs,$*)/6_2_eco_report_*.log
	touch $@

# The last round's result with the flow's final report, seal ring and fill
$(STAMPS)/eco_final.inputs: $(STAMPS)/eco$(ECO_FINAL).done FORCE
	$(call hash_inputs,$(ECO_FINAL_INPUTS),$(FINAL_SETTINGS))

$(STAMPS)/eco_final.done: $(STAMPS)/eco_final.inputs
	rm -f $(ECO_RESULTS)/6_final* $(ECO_RESULTS)/6_1_merged*
	rm -rf $(call eco_objects,$(ECO_FINAL)) $(call eco_work,$(ECO_FINAL))
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT_$(ECO_FINAL)) do-6_report
	$(call final_layout,$(ECO_VARIANT_$(ECO_FINAL)),$(ECO_RESULTS),$(call eco_objects,$(ECO_FINAL)),$(call eco_work,$(ECO_FINAL)))
	touch $@

# Shift-group balance on the extracted chip, in a flow variant of its own.
# The extraction is nominal, so each corner's copy carries the capacitance
# factor of sign-off's extraction at that corner in its unit line.
ECO_BALANCE_RESULTS = $(WORK)/results/ihp-sg13g2/noni_demod/eco_balance

.PHONY: eco-balance
eco-balance: final
	mkdir -p $(ECO_BALANCE_RESULTS)
	cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc $(ECO_BALANCE_RESULTS)/
	sed '/^\*C_UNIT/s/.*/*C_UNIT 1.12 PF/' $(RESULTS)/6_final.spef > $(ECO_BALANCE_RESULTS)/slow.spef
	sed '/^\*C_UNIT/s/.*/*C_UNIT 0.88 PF/' $(RESULTS)/6_final.spef > $(ECO_BALANCE_RESULTS)/fast.spef
	$(ORFS) run FLOW_VARIANT=eco_balance CORNERS="slow fast" RUN_SCRIPT=$(CURDIR)/flow/eco_balance.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_balance

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: early check-floorplan check-bad-inputs check-bad-inputs-routed
.PHONY: early-global check-floorplan-global
early: place
	signoff run signoff/noni_demod.toml --early $(WORK)/placed.odb

check-floorplan: place
	openroad -exit -no_init -threads 4 -python scripts/check_floorplan.py -- \
	  --odb $(WORK)/placed.odb --config flow/config.mk --cells $(WORK)/cells.json

early-global: place-global
	signoff run signoff/noni_demod.toml --early $(WORK)/global_placed.odb --out $(WORK)/early_global

check-floorplan-global: place-global
	openroad -exit -no_init -threads 2 -python scripts/check_floorplan.py -- \
	  --odb $(WORK)/global_placed.odb --config flow/config.mk --cells $(WORK)/cells.json

# Each bad input must be refused by its check.
check-bad-inputs: place
	tests/cases/floorplan_bad/run.sh
	tests/cases/flow_bad/run.sh
	tests/cases/unknowns_bad/run.sh
	tests/cases/utilization_bad/run.sh
	tests/cases/hold_bad/run.sh
	tests/cases/skew_bad/run.sh
	SCAN_ODB=$(SCAN_ODB) CHECK_THREADS=$(CHECK_THREADS) tests/cases/scan_bad/run.sh
	tests/cases/shift_ir_bad/run.sh
	tests/cases/scan_en_bad/run.sh
	tests/cases/keepout_bad/run.sh
	tests/cases/supply_sources_bad/run.sh

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------
NETLIST      ?= $(RESULTS)/1_2_yosys.v
TREE_ODB     ?= $(RESULTS)/4_cts.odb
SCAN_ODB     ?= $(RESULTS)/3_place.odb
SKEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: check-unknowns check-utilization check-hold-area check-group-skew check-scan check-shift-ir check-scan-en \
  check-top-layer check-bist-gates check-keepout supply-sources check-supply-sources check-targets
check-unknowns: synth
	python3 scripts/check_unknowns.py --netlist $(NETLIST) --work $(WORK)/unknowns

check-utilization: floorplan
	openroad -exit -no_init -threads 2 -python scripts/check_utilization.py -- \
	  --results $(RESULTS) --cells $(WORK)/cells.json

check-hold-area:
	openroad -exit -no_init -threads 2 -python scripts/check_hold_area.py -- --odb $(TREE_ODB)

# One OpenROAD run a corner, so that no corner's latency leaks into another's
SKEW_THREADS ?= 2

check-group-skew:
	status=0; \
	for corner in $(SKEW_CORNERS); do \
	  openroad -exit -no_init -threads $(SKEW_THREADS) -python scripts/check_group_skew.py -- \
	    --odb $(TREE_ODB) --corner $$corner $(if $(SPEF),--spef $(SPEF)) || status=1; \
	done; \
	exit $$status

# The placed database is checked by default, and the routed one with
# SCAN_ODB=$(RESULTS)/6_final.odb. Every chain is shifted, then loaded with
# random patterns and captured once a pattern, against the same patterns
# deposited into the flops.
CHECK_THREADS ?= 3
SCAN_PATTERNS ?= 8

check-scan:
	python3 scripts/check_scan.py --odb $(SCAN_ODB) --work $(WORK)/scan --threads $(CHECK_THREADS) \
	  --patterns $(SCAN_PATTERNS)

# Shift power at the typical corner on the routed database by default
SHIFT_IR_ODB ?= $(RESULTS)/6_final.odb

SHIFT_IR_THREADS ?= 3

check-shift-ir:
	openroad -exit -no_init -threads $(SHIFT_IR_THREADS) -python scripts/check_shift_ir.py -- \
	  --odb $(SHIFT_IR_ODB) --work $(WORK)/shift_ir --picture $(WORK)/shift_ir/drop_map.png \
	  $(if $(SPEF),--spef $(SPEF))

# scan_en against the group clocks at the slow and fast corners, one
# OpenROAD run each, on the clock-tree database by default
SCAN_EN_SPEF ?= $(SPEF)

SCAN_EN_WORK    ?= $(WORK)/scan_en
SCAN_EN_THREADS ?= 2

check-scan-en:
	python3 scripts/check_scan_en.py --odb $(TREE_ODB) --work $(SCAN_EN_WORK) --threads $(SCAN_EN_THREADS) \
	  $(if $(SCAN_EN_SPEF),--spef $(SCAN_EN_SPEF)) $(if $(SCAN_EN_CORNERS),--corners $(SCAN_EN_CORNERS))

# The bond pads put every signal port on TopMetal2, which the sign-off routing
# check counts against the Metal5 limit, so the routed wires are checked here.
TOP_LAYER_ODB ?= $(RESULTS)/6_final.odb

check-top-layer:
	openroad -exit -no_init -python scripts/check_top_layer.py -- --odb $(TOP_LAYER_ODB)

# The testbench's BIST runs on the routed netlist, each from a random start
# and from all ones
NETLIST_FINAL ?= $(RESULTS)/6_final.v

check-bist-gates:
	python3 scripts/check_bist_gates.py --netlist $(NETLIST_FINAL) --work $(WORK)/bist_gates --threads $(CHECK_THREADS)

# Nothing but the no-fill markers may reach into the process-control keep-out
KEEPOUT_GDS ?= $(RESULTS)/6_final.gds

check-keepout:
	python3 scripts/check_keepout.py --gds $(KEEPOUT_GDS) \
	  --box "$$(sed -n 's/^KEEPOUT *= *//p' $(WORK)/outline.txt)"

# Feed points of sign-off's IR check on the core ring beside each core
# supply pad: printed from a database, and held against the configuration
SOURCES_ODB ?= $(RESULTS)/2_floorplan.odb

supply-sources:
	openroad -exit -no_init -no_splash -python scripts/supply_sources.py -- --odb $(SOURCES_ODB)

check-supply-sources:
	openroad -exit -no_init -no_splash -python scripts/supply_sources.py -- \
	  --odb $(SOURCES_ODB) --check signoff/noni_demod.toml

check-targets: check-unknowns check-utilization check-hold-area check-group-skew check-scan \
  check-shift-ir check-scan-en check-top-layer check-bist-gates check-keepout check-supply-sources

# Bad inputs that need the routed database, and the scan capture and
# gate-level BIST cases, whose runs take too long for CI. The shift record's
# case damages copies of the last record's outputs.
check-bad-inputs-routed: final
	TOP_LAYER_ODB=$(TOP_LAYER_ODB) tests/cases/top_layer_bad/run.sh
	SCAN_ODB=$(SCAN_ODB) CHECK_THREADS=$(CHECK_THREADS) tests/cases/scan_capture_bad/run.sh
	tests/cases/bist_gates_bad/run.sh
	HANDOFF=$(HANDOFF) tests/cases/handoff_bad/run.sh
	SHIFT_RECORD_WORK=$(SHIFT_RECORD_WORK) SHIFT_RECORD_LAYOUT=$(SHIFT_RECORD_LAYOUT) \
	  tests/cases/shift_record_bad/run.sh

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views are taken from the signed-off database. HANDOFF_RESULTS names
# its folder, which holds 6_final.odb and 6_final.gds, and the ECO stage's
# results are used by default, which that stage builds first.
HANDOFF_RESULTS ?= $(ECO_RESULTS)
HANDOFF_ODB     ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS     ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF         ?= $(WORK)/handoff
HANDOFF_WORK     = $(WORK)/handoff_work
HANDOFF_BUILD    = $(if $(filter $(ECO_RESULTS),$(HANDOFF_RESULTS)),eco)

HANDOFF_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CELL_LIBS     = $(PLATFORM_DIR)/lib/sg13g2_stdcell
PAD_LIBS      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io

# Cell, pad and SRAM views of each corner, as sign-off reads them
HANDOFF_LIBS_slow = $(CELL_LIBS)_slow_1p08V_125C.lib $(PAD_LIBS)_slow_1p08V_3p0V_125C.lib \
                    $(foreach m,$(HANDOFF_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
HANDOFF_LIBS_typ  = $(CELL_LIBS)_typ_1p20V_25C.lib $(PAD_LIBS)_typ_1p2V_3p3V_25C.lib \
                    $(foreach m,$(HANDOFF_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
HANDOFF_LIBS_fast = $(CELL_LIBS)_fast_1p32V_m40C.lib $(PAD_LIBS)_fast_1p32V_3p6V_m40C.lib \
                    $(foreach m,$(HANDOFF_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
HANDOFF_LEFS      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                    $(PLATFORM_DIR)/lef/sg13g2_io.lef $(foreach m,$(HANDOFF_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
HANDOFF_SDC       = func.sdc mbist.sdc shift.sdc capture.sdc test_modes.sdc

# The ECO stage's extraction, with sign-off's cut resistances, runs on the
# database with plain names. The extraction rules are nominal, so the slow and
# fast SPEF scale C as sign-off's do. The flat names hold slashes, so each
# SPEF declares "|" as its divider.
HANDOFF_C_SCALE   = slow:1.12 typ:1 fast:0.88

# One session a corner, so that no other corner's clock-to-output leaks
# into the view
define handoff_liberty
	HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_PLAIN_ODB=$(HANDOFF_WORK)/plain.odb \
	  HANDOFF_SPEF=$(HANDOFF)/noni_demod_$(1).spef HANDOFF_SDC=$(HANDOFF)/constraints/func.sdc \
	  HANDOFF_LIBRARY=noni_demod_$(1) HANDOFF_LIBERTY=$(HANDOFF)/noni_demod_$(1).lib \
	  openroad -exit -no_init -threads 1 flow/handoff_liberty.tcl | tee $(HANDOFF_WORK)/liberty_$(1).log
endef

.PHONY: handoff check-handoff
handoff: $(HANDOFF_BUILD)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/constraints $(HANDOFF_WORK)
	cp $(addprefix constraints/,$(HANDOFF_SDC)) $(HANDOFF)/constraints/
	cp $(HANDOFF_GDS) $(HANDOFF)/noni_demod.gds
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_PLAIN_ODB=$(HANDOFF_WORK)/plain.odb \
	  openroad -exit -no_init -threads 1 flow/handoff_names.tcl | tee $(HANDOFF_WORK)/names.log
	EXTRACT_ODB=$(HANDOFF_WORK)/plain.odb EXTRACT_SPEF=$(HANDOFF_WORK)/nominal.spef \
	  openroad -exit -no_init -threads 1 flow/eco_extract.tcl | tee $(HANDOFF_WORK)/extract.log
	HANDOFF_LIBS="$(HANDOFF_LIBS_typ)" HANDOFF_PLAIN_ODB=$(HANDOFF_WORK)/plain.odb \
	  HANDOFF_NETLIST=$(HANDOFF)/noni_demod.v HANDOFF_LEF=$(HANDOFF)/noni_demod.lef \
	  openroad -exit -no_init -threads 1 flow/handoff_views.tcl | tee $(HANDOFF_WORK)/views.log
	for entry in $(HANDOFF_C_SCALE); do \
	  sed -e "1,20s/^\*C_UNIT .*/*C_UNIT $${entry#*:} PF/" -e '1,20s/^\*DIVIDER .*/*DIVIDER |/' \
	    $(HANDOFF_WORK)/nominal.spef > $(HANDOFF)/noni_demod_$${entry%%:*}.spef; \
	done
	$(call handoff_liberty,slow)
	$(call handoff_liberty,fast)
	$(MAKE) --no-print-directory check-handoff

# Every view read back by the tool that uses it. HANDOFF_READ_ONLY names a
# few sessions (design, gds, liberty_slow, timing_func_slow) to run alone.
check-handoff:
	python3 scripts/read_handoff.py --views $(HANDOFF) --work $(HANDOFF_WORK)/read --threads 2 \
	  --c-scale $(HANDOFF_C_SCALE) $(if $(HANDOFF_READ_ONLY),--only $(HANDOFF_READ_ONLY)) \
	  --lefs $(HANDOFF_LEFS) --libs slow $(HANDOFF_LIBS_slow) --libs typ $(HANDOFF_LIBS_typ) \
	  --libs fast $(HANDOFF_LIBS_fast)

# ----------------------------------------------------------------------------
# Sign-off of the whole chip
# ----------------------------------------------------------------------------
# Rebuilds whatever changed, up to the ECO stage's final GDS, then runs the
# sign-off command and the project's own checks on that layout. It takes
# hours, so it runs outside CI, and its failures are the next work.
SIGNED_ODB  = $(ECO_RESULTS)/6_final.odb
SIGNED_SPEF = $(ECO_RESULTS)/6_1_fill.spef

.PHONY: signoff
signoff: eco
	status=0; \
	signoff run signoff/noni_demod.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan check-targets shift-record check-bad-inputs check-bad-inputs-routed TREE_ODB=$(SIGNED_ODB) \
	  SCAN_ODB=$(SIGNED_ODB) NETLIST=$(ECO_RESULTS)/6_final.v NETLIST_FINAL=$(ECO_RESULTS)/6_final.v \
	  SHIFT_IR_ODB=$(SIGNED_ODB) TOP_LAYER_ODB=$(SIGNED_ODB) KEEPOUT_GDS=$(ECO_RESULTS)/6_final.gds \
	  SPEF=$(SIGNED_SPEF) SCAN_EN_SPEF=$(SIGNED_SPEF) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Shift-mode record of the specification
# ----------------------------------------------------------------------------
# doc/shift_signoff.rst is written from the signed-off database, sign-off's
# own extraction of each corner and its power and IR outputs. By default
# these are the ECO result and the folder of the last full sign-off run.
# SHIFT_RECORD_TIMING and SHIFT_RECORD_LAYOUT name sign-off's folders of a
# run split by group, and SHIFT_RECORD_RUN the run record that it belongs to.
SIGNOFF_OUT          ?= build/signoff/noni_demod
SHIFT_RECORD_ODB     ?= $(SIGNED_ODB)
SHIFT_RECORD_TIMING  ?= $(SIGNOFF_OUT)
SHIFT_RECORD_LAYOUT  ?= $(SIGNOFF_OUT)
SHIFT_RECORD_RUN     ?= shift_record
SHIFT_RECORD_CHIP    ?= the ECO stage's result
SHIFT_RECORD_WORK    ?= $(WORK)/shift_record
SHIFT_RECORD_THREADS ?= 2
SHIFT_PARASITICS     = $(SHIFT_RECORD_TIMING)/parasitics
SHIFT_RECORD_CHECKS  = $(foreach corner,$(SKEW_CORNERS),$(SHIFT_RECORD_WORK)/timing_$(corner).json \
                       $(SHIFT_RECORD_WORK)/skew_$(corner).log) \
                       $(SHIFT_RECORD_WORK)/scan_en_slow_1p08V_125C.log $(SHIFT_RECORD_WORK)/scan_en_fast_1p32V_m40C.log \
                       $(SHIFT_RECORD_WORK)/shift_ir.log $(SHIFT_RECORD_WORK)/supply_sources.log
SHIFT_RECORD_SCRIPTS = scripts/shift_record.py flow/chain_links.tcl scripts/scan_chains.py \
                       scripts/check_group_skew.py scripts/check_shift_ir.py constraints/shift.sdc \
                       constraints/test_modes.sdc

# A check's own verdict is written to its log with its exit status, and the
# record is judged from those logs, so that a missed target is reported
# while a check that could not run fails the record.
define shift_record_log
	mkdir -p $(SHIFT_RECORD_WORK)
	status=0; $(MAKE) --no-print-directory $(1) > $@.part 2>&1 || status=$$?; \
	  echo "exit $$status" >> $@.part; mv $@.part $@
endef

$(SHIFT_RECORD_WORK)/timing_%.json: $(SHIFT_RECORD_ODB) $(SHIFT_PARASITICS)/%.spef $(SHIFT_RECORD_SCRIPTS)
	mkdir -p $(SHIFT_RECORD_WORK)
	openroad -exit -no_init -threads $(SHIFT_RECORD_THREADS) -python scripts/shift_record.py -- --odb $(SHIFT_RECORD_ODB) \
	  --corner $* --spef $(SHIFT_PARASITICS)/$*.spef --json $@.part $(if $(filter typ_%,$*),--power) \
	  2>&1 | tee $(SHIFT_RECORD_WORK)/timing_$*.log
	mv $@.part $@

$(SHIFT_RECORD_WORK)/skew_%.log: $(SHIFT_RECORD_ODB) $(SHIFT_PARASITICS)/%.spef scripts/check_group_skew.py
	$(call shift_record_log,check-group-skew SKEW_CORNERS=$* SKEW_THREADS=$(SHIFT_RECORD_THREADS) TREE_ODB=$(SHIFT_RECORD_ODB) SPEF=$(SHIFT_PARASITICS)/$*.spef)

$(SHIFT_RECORD_WORK)/scan_en_%.log: $(SHIFT_RECORD_ODB) $(SHIFT_PARASITICS)/%.spef scripts/check_scan_en.py \
  constraints/scan_en_rule.sdc
	$(call shift_record_log,check-scan-en SCAN_EN_CORNERS=$* SCAN_EN_THREADS=$(SHIFT_RECORD_THREADS) TREE_ODB=$(SHIFT_RECORD_ODB) \
	  SCAN_EN_SPEF=$(SHIFT_PARASITICS)/$*.spef SCAN_EN_WORK=$(SHIFT_RECORD_WORK)/scan_en)

$(SHIFT_RECORD_WORK)/shift_ir.log: $(SHIFT_RECORD_ODB) $(SHIFT_PARASITICS)/typ_1p20V_25C.spef scripts/check_shift_ir.py
	$(call shift_record_log,check-shift-ir SHIFT_IR_ODB=$(SHIFT_RECORD_ODB) SHIFT_IR_THREADS=$(SHIFT_RECORD_THREADS) \
	  SPEF=$(SHIFT_PARASITICS)/typ_1p20V_25C.spef)

$(SHIFT_RECORD_WORK)/supply_sources.log: $(SHIFT_RECORD_ODB) signoff/noni_demod.toml scripts/supply_sources.py
	$(call shift_record_log,check-supply-sources SOURCES_ODB=$(SHIFT_RECORD_ODB))

.PHONY: shift-record
shift-record: $(SHIFT_RECORD_CHECKS)
	openroad -exit -no_init -no_splash -threads 1 -python scripts/shift_record.py -- --write doc/shift_signoff.rst \
	  --work $(SHIFT_RECORD_WORK) --layout $(SHIFT_RECORD_LAYOUT) --pictures runs/$(SHIFT_RECORD_RUN) \
	  --run $(SHIFT_RECORD_RUN) --chip "$(SHIFT_RECORD_CHIP)" --odb-label $(SHIFT_RECORD_ODB) --timing-label $(SHIFT_RECORD_TIMING) \
	  --layout-label $(SHIFT_RECORD_LAYOUT)

# ----------------------------------------------------------------------------
# Pictures and reports
# ----------------------------------------------------------------------------
.PHONY: picture picture-final report-placed
picture: place
	mkdir -p runs $(WORK)/picture
	klayout -zz -r flow/render_layout.py -rd odb=$(WORK)/placed.odb -rd work=$(WORK)/picture \
	  -rd png=runs/placed.png -rd small=runs/placed_small.png

# The routed chip, from the final GDS
picture-final: final
	mkdir -p runs
	klayout -zz -r flow/render_gds.py -rd gds=$(RESULTS)/6_final.gds \
	  -rd png=runs/routed.png -rd small=runs/routed_small.png

report-placed: place
	mkdir -p $(WORK)/reports_placed
	PLACED_ODB=$(WORK)/placed.odb SDC_FILE=$(WORK)/placed.sdc REPORT_DIR=$(WORK)/reports_placed \
	  openroad -exit -threads 4 flow/report_placed.tcl

# ----------------------------------------------------------------------------
# Proofs of timing exceptions
# ----------------------------------------------------------------------------
# Each proof runs on the RTL and then on a copy with a planted fault, which
# must fail. The fault here resets the output divider one count before its
# wrap, so that out_reg_clk rises at the first edge after the release.
PROOFS      = $(CURDIR)/build/proofs
PROOF_FILES = formal/cells.sv formal/out_reset_release.sv rtl/sync_reset.sv rtl/sync_2ff.sv \
              rtl/clock_mux.sv rtl/clock_inverter.sv

.PHONY: check-proofs
check-proofs:
	rm -rf $(PROOFS)
	mkdir -p $(PROOFS)/bad
	cd formal && sby -f -d $(PROOFS)/out_reset_release out_reset_release.sby > $(PROOFS)/out_reset_release.log
	grep -q 'DONE (PASS' $(PROOFS)/out_reset_release.log
	sed "s/divider <= '0;/divider <= 2'd3;/" rtl/clock_reset.sv > $(PROOFS)/bad/clock_reset.sv
	! cmp -s rtl/clock_reset.sv $(PROOFS)/bad/clock_reset.sv
	{ sed '/^\[files\]/,$$d' formal/out_reset_release.sby; echo '[files]'; \
	  for file in $(addprefix $(CURDIR)/,$(PROOF_FILES)) $(PROOFS)/bad/clock_reset.sv; do echo $$file; done; \
	} > $(PROOFS)/bad/out_reset_release.sby
	status=0; sby -f -d $(PROOFS)/bad/out_reset_release $(PROOFS)/bad/out_reset_release.sby \
	  > $(PROOFS)/bad/out_reset_release.log || status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q 'DONE (FAIL' $(PROOFS)/bad/out_reset_release.log; then \
	  echo "check-proofs: the planted divider fault was not caught (sby status $$status)"; exit 1; \
	fi
	@echo "check-proofs: out_reset_release proved, and fails with the planted fault"

# ----------------------------------------------------------------------------
# Stimulus, bench and CI
# ----------------------------------------------------------------------------
.PHONY: stimulus bench ci
stimulus:
	python3 model/generate.py --out tests/cases

bench:
	signoff run signoff/noni_demod.toml --only lock,design,bench

ci:
	.ci/run

# ----------------------------------------------------------------------------
# Everything the flow builds so far
# ----------------------------------------------------------------------------
.PHONY: all
all: place report-placed picture check-floorplan

# Kildare-FDU build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := flow
.DELETE_ON_ERROR:

# Tools and settings
THREADS ?= 4
PYTHON_EXE ?= python3
OPENROAD := openroad -no_splash -exit

# Revision: base, or the ECO on the base's routed database. The revision
# sets the build folder and the RTL, whatever a calling make exported.
REVISION ?= base
BASE_FLOW_DIR := build/flow
ifeq ($(REVISION),eco)
DESIGN_JSON := designs/fdu_eco.json
REVISION_FLOW_DIR := build/eco/flow
else
DESIGN_JSON := design.json
REVISION_FLOW_DIR := $(BASE_FLOW_DIR)
endif
ifneq ($(origin FLOW_DIR),command line)
FLOW_DIR := $(REVISION_FLOW_DIR)
endif
ifneq ($(origin RTL_FILES),command line)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
endif
YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
ROUTE_THREADS ?= 8
export FLOW_DIR THREADS ROUTE_THREADS RTL_FILES PYTHON_EXE

# Stages after the clock tree time both corners from the built tree
ROUTED := CORNERS="slow fast" CLOCK_TREE_BUILT=1

# Inputs that every OpenROAD stage reads
STAMP := flow/stamp.sh
CONSTRAINTS := constraints/fdu_flow.sdc constraints/fdu_common.tcl
OPEN := flow/open.tcl flow/settings.tcl $(CONSTRAINTS) -t "$(OPENROAD_VERSION)"

# Run a stage into its log, time it, and fail on a constraint that matches nothing
define run
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	if ! { $(2); } > $(FLOW_DIR)/logs/$(1).log 2>&1; then \
	    tail -40 $(FLOW_DIR)/logs/$(1).log; echo "flow: $(1) failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; \
	fi; \
	if grep -E 'WARNING STA-[0-9]+\].*(not found|no valid objects)' $(FLOW_DIR)/logs/$(1).log; then \
	    echo "flow: $(1) read a constraint that matches nothing"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/times.txt
endef

.PHONY: FORCE synth scan floorplan pins macros pdn place spares stitch detail cts groute route eco final gds layout-picture routed-timing scan-chains timing ir congestion picture flow
FORCE:

# Synthesis
$(FLOW_DIR)/stamps/synth.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "flow: $(DESIGN_JSON) names no RTL files"; exit 1; }
	@$(STAMP) $@ flow/synth.tcl flow/abc.script flow/settings.tcl $(RTL_FILES) -t "$(YOSYS_VERSION)" -t "$(RTL_FILES)"
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/stamps/synth.sha
	$(call run,synth,yosys -c flow/synth.tcl)
synth: $(FLOW_DIR)/synth.v

# Scan flop replacement
$(FLOW_DIR)/stamps/scan.sha: $(FLOW_DIR)/synth.v FORCE
	@$(STAMP) $@ flow/scan.tcl $(FLOW_DIR)/synth.v $(OPEN)
$(FLOW_DIR)/1_scan.odb: $(FLOW_DIR)/stamps/scan.sha
	$(call run,scan,$(OPENROAD) flow/scan.tcl)
scan: $(FLOW_DIR)/1_scan.odb

# Floorplan from the measured area
$(FLOW_DIR)/stamps/floorplan.sha: $(FLOW_DIR)/1_scan.odb FORCE
	@$(STAMP) $@ flow/floorplan.py flow/tracks.tcl $(FLOW_DIR)/1_scan.odb $(OPEN)
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/stamps/floorplan.sha
	$(call run,floorplan,INPUT_DB=$(FLOW_DIR)/1_scan.odb $(OPENROAD) -python flow/floorplan.py)
floorplan: $(FLOW_DIR)/2_floorplan.odb

# Pins on their interface edges
$(FLOW_DIR)/stamps/pins.sha: $(FLOW_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ flow/pins.py $(FLOW_DIR)/2_floorplan.odb $(OPEN)
$(FLOW_DIR)/3_pins.odb: $(FLOW_DIR)/stamps/pins.sha
	$(call run,pins,INPUT_DB=$(FLOW_DIR)/2_floorplan.odb $(OPENROAD) -python flow/pins.py)
pins: $(FLOW_DIR)/3_pins.odb

# Macro rows, halos and room for the change to the advance loop
$(FLOW_DIR)/stamps/macros.sha: $(FLOW_DIR)/3_pins.odb FORCE
	@$(STAMP) $@ flow/macros.py $(FLOW_DIR)/3_pins.odb $(OPEN)
$(FLOW_DIR)/4_macros.odb: $(FLOW_DIR)/stamps/macros.sha
	$(call run,macros,INPUT_DB=$(FLOW_DIR)/3_pins.odb $(OPENROAD) -python flow/macros.py)
macros: $(FLOW_DIR)/4_macros.odb

# Power grid
$(FLOW_DIR)/stamps/pdn.sha: $(FLOW_DIR)/4_macros.odb FORCE
	@$(STAMP) $@ flow/pdn.tcl $(FLOW_DIR)/4_macros.odb $(OPEN)
$(FLOW_DIR)/5_pdn.odb: $(FLOW_DIR)/stamps/pdn.sha
	$(call run,pdn,INPUT_DB=$(FLOW_DIR)/4_macros.odb $(OPENROAD) flow/pdn.tcl)
pdn: $(FLOW_DIR)/5_pdn.odb

# Global placement
$(FLOW_DIR)/stamps/place.sha: $(FLOW_DIR)/5_pdn.odb FORCE
	@$(STAMP) $@ flow/place.tcl $(FLOW_DIR)/5_pdn.odb $(OPEN)
$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/stamps/place.sha
	$(call run,place,INPUT_DB=$(FLOW_DIR)/5_pdn.odb $(OPENROAD) flow/place.tcl)
place: $(FLOW_DIR)/6_place.odb

# Spare cell islands, placed before the chains are stitched and the tree is built
$(FLOW_DIR)/stamps/spares.sha: $(FLOW_DIR)/6_place.odb FORCE
	@$(STAMP) $@ flow/spares.py $(FLOW_DIR)/6_place.odb $(OPEN)
$(FLOW_DIR)/6_spares.odb: $(FLOW_DIR)/stamps/spares.sha
	$(call run,spares,INPUT_DB=$(FLOW_DIR)/6_place.odb $(OPENROAD) -python flow/spares.py)
spares: $(FLOW_DIR)/6_spares.odb

# Scan chains stitched by location
$(FLOW_DIR)/stamps/stitch.sha: $(FLOW_DIR)/6_spares.odb FORCE
	@$(STAMP) $@ flow/stitch.py $(FLOW_DIR)/6_spares.odb $(OPEN)
$(FLOW_DIR)/6_stitch.odb: $(FLOW_DIR)/stamps/stitch.sha
	$(call run,stitch,INPUT_DB=$(FLOW_DIR)/6_spares.odb $(OPENROAD) -python flow/stitch.py)
stitch: $(FLOW_DIR)/6_stitch.odb

# Design repair and detailed placement
$(FLOW_DIR)/stamps/detail.sha: $(FLOW_DIR)/6_stitch.odb FORCE
	@$(STAMP) $@ flow/detail.tcl $(FLOW_DIR)/6_stitch.odb $(OPEN)
$(FLOW_DIR)/7_detail.odb: $(FLOW_DIR)/stamps/detail.sha
	$(call run,detail,INPUT_DB=$(FLOW_DIR)/6_stitch.odb $(OPENROAD) flow/detail.tcl)
detail: $(FLOW_DIR)/7_detail.odb

# Delay cells at the macro inputs, clock trees, and repair at both corners
$(FLOW_DIR)/stamps/cts.sha: $(FLOW_DIR)/7_detail.odb FORCE
	@$(STAMP) $@ flow/cts.tcl flow/clock_sizing.tcl flow/clock_skew.tcl $(FLOW_DIR)/7_detail.odb $(OPEN)
$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/stamps/cts.sha
	$(call run,cts,CORNERS="slow fast" INPUT_DB=$(FLOW_DIR)/7_detail.odb $(OPENROAD) flow/cts.tcl)
cts: $(FLOW_DIR)/8_cts.odb

# Global route, antenna diodes and fill
$(FLOW_DIR)/stamps/groute.sha: $(FLOW_DIR)/8_cts.odb FORCE
	@$(STAMP) $@ flow/groute.tcl $(FLOW_DIR)/8_cts.odb $(OPEN)
$(FLOW_DIR)/9_groute.odb: $(FLOW_DIR)/stamps/groute.sha
	$(call run,groute,$(ROUTED) INPUT_DB=$(FLOW_DIR)/8_cts.odb $(OPENROAD) flow/groute.tcl)
	@awk '/Final congestion report/ { table = 1 } \
	    table && /^Metal[0-9]/ { usage[$$1] = $$4; overflow[$$1] = $$NF } \
	    table && /^Total .*%/ { total = $$4; total_overflow = $$NF; table = 0; found = 1 } \
	    /^\[INFO GRT-0018\]/ { length_um = $$(NF - 1) } \
	    END { for (layer in usage) print "usage_" layer "_pct", usage[layer], "overflow", overflow[layer]; \
	        print "usage_pct", total; print "overflow", total_overflow; print "wire_length_um", length_um; exit !found }' \
	    $(FLOW_DIR)/logs/groute.log > $(FLOW_DIR)/reports/congestion_route.txt \
	    || { rm -f $@; echo "flow: no congestion report in the router's log"; exit 1; }
	@cat $(FLOW_DIR)/reports/congestion_route.txt
groute: $(FLOW_DIR)/9_groute.odb

# Detailed route
$(FLOW_DIR)/stamps/route.sha: $(FLOW_DIR)/9_groute.odb FORCE
	@$(STAMP) $@ flow/route.tcl $(FLOW_DIR)/9_groute.odb $(OPEN) -t "$(ROUTE_THREADS)"
$(FLOW_DIR)/10_route.odb: $(FLOW_DIR)/stamps/route.sha
	$(call run,route,$(ROUTED) INPUT_DB=$(FLOW_DIR)/9_groute.odb $(OPENROAD) flow/route.tcl)
route: $(FLOW_DIR)/10_route.odb

ifeq ($(REVISION),eco)
# Weight slot change on the base's frozen routed database. The base's
# stages build that database; this stage never rebuilds it.
$(FLOW_DIR)/stamps/eco.sha: $(BASE_FLOW_DIR)/fdu_final.odb FORCE
	@$(STAMP) $@ flow/eco_weight_slot.py $(BASE_FLOW_DIR)/fdu_final.odb $(OPEN) -t "$(ROUTE_THREADS)"
$(FLOW_DIR)/11_eco.odb: $(FLOW_DIR)/stamps/eco.sha
	$(call run,eco,$(ROUTED) INPUT_DB=$(BASE_FLOW_DIR)/fdu_final.odb $(OPENROAD) -python flow/eco_weight_slot.py)
else
# Clock sinks left on branch nets, moved to a leaf on the routed database
$(FLOW_DIR)/stamps/eco.sha: $(FLOW_DIR)/10_route.odb FORCE
	@$(STAMP) $@ flow/clock_eco.tcl flow/clock_skew.tcl flow/clock_skew_routed.tcl $(FLOW_DIR)/10_route.odb $(OPEN) -t "$(ROUTE_THREADS)"
$(FLOW_DIR)/11_eco.odb: $(FLOW_DIR)/stamps/eco.sha
	$(call run,eco,$(ROUTED) INPUT_DB=$(FLOW_DIR)/10_route.odb $(OPENROAD) flow/clock_eco.tcl)
endif
eco: $(FLOW_DIR)/11_eco.odb

# Final database, DEF, netlist and parasitics
$(FLOW_DIR)/stamps/final.sha: $(FLOW_DIR)/11_eco.odb FORCE
	@$(STAMP) $@ flow/final.tcl $(FLOW_DIR)/11_eco.odb $(OPEN)
$(FLOW_DIR)/fdu_final.odb: $(FLOW_DIR)/stamps/final.sha
	$(call run,final,$(ROUTED) INPUT_DB=$(FLOW_DIR)/11_eco.odb $(OPENROAD) flow/final.tcl)
final: $(FLOW_DIR)/fdu_final.odb

# GDS streamed by KLayout from the final DEF
$(FLOW_DIR)/stamps/gds.sha: $(FLOW_DIR)/fdu_final.odb FORCE
	@$(STAMP) $@ flow/gds.py $(FLOW_DIR)/fdu_final.def -t "$$(klayout -v)"
$(FLOW_DIR)/fdu.gds: $(FLOW_DIR)/stamps/gds.sha
	$(call run,gds,$(PYTHON_EXE) flow/gds.py fdu $(FLOW_DIR)/fdu_final.def $@)
gds: $(FLOW_DIR)/fdu.gds

# Routed layout picture
$(FLOW_DIR)/reports/layout.png: $(FLOW_DIR)/fdu.gds flow/layout_picture.py
	$(call run,layout_picture,$(PYTHON_EXE) flow/layout_picture.py $(FLOW_DIR)/fdu.gds $@)
layout-picture: $(FLOW_DIR)/reports/layout.png

# Placement of the ECO's cells around the advance control
$(FLOW_DIR)/reports/eco_placement.png: $(FLOW_DIR)/fdu_final.odb flow/eco_picture.py flow/render.py
	$(call run,eco_picture,$(OPENROAD) -python flow/eco_picture.py $(FLOW_DIR)/fdu_final.odb $(FLOW_DIR)/reports/eco_placement.json \
	    && $(PYTHON_EXE) flow/render.py $(FLOW_DIR)/reports/eco_placement.json $@)
.PHONY: eco-picture
eco-picture: $(FLOW_DIR)/reports/eco_placement.png

# Routed timing in each mode at each corner, on the extracted parasitics
ROUTED_REPORTS := $(foreach mode,func func133 shift,$(foreach corner,slow fast,$(FLOW_DIR)/reports/routed_$(mode)_$(corner)/summary.txt))
$(FLOW_DIR)/reports/routed_%/summary.txt: $(FLOW_DIR)/fdu_final.odb flow/timing.tcl $(CONSTRAINTS) \
    constraints/fdu_func.sdc constraints/fdu_func133.sdc constraints/fdu_shift.sdc
	$(call run,timing_routed_$*,CORNERS=$(lastword $(subst _, ,$*)) MODE=$(firstword $(subst _, ,$*)) \
	    REPORT_NAME=routed_$* SDC_FILE=constraints/fdu_$(firstword $(subst _, ,$*)).sdc CLOCK_TREE_BUILT=1 \
	    SPEF_FILE=$(FLOW_DIR)/fdu_final.spef INPUT_DB=$(FLOW_DIR)/fdu_final.odb $(OPENROAD) flow/timing.tcl)
routed-timing: $(ROUTED_REPORTS)
	@cat $^

# Hand-off views of one revision, from its final files. Those are stamp
# inputs and never prerequisites, so a hand-off never starts a flow
# stage: build them first with make gds.
HANDOFF_REVISION := $(REVISION)
HANDOFF_FLOW_DIR := $(FLOW_DIR)
HANDOFF_DIR := build/handoff/$(HANDOFF_REVISION)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func func133 shift
HANDOFF_DB := $(HANDOFF_FLOW_DIR)/fdu_final.odb
HANDOFF_INPUTS := flow/handoff.tcl flow/settings.tcl $(HANDOFF_DB) -t "$(OPENROAD_VERSION)"
HANDOFF_SESSION := HANDOFF_DIR=$(HANDOFF_DIR) INPUT_DB=$(HANDOFF_DB) $(OPENROAD) flow/handoff.tcl
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fdu_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/fdu_$(mode).sdc)
HANDOFF_MODEL_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/work/fdu_$(mode)_model.sdc)
HANDOFF_LIBERTY := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fdu_$(mode)_$(corner).lib))
HANDOFF_LIMITS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/work/fdu_limits_$(corner).txt)
HANDOFF_VIEWS := $(HANDOFF_DIR)/fdu.gds $(HANDOFF_DIR)/fdu.lef $(HANDOFF_DIR)/fdu.v $(HANDOFF_DIR)/fdu_pg.v \
    $(HANDOFF_SDC) $(HANDOFF_LIBERTY) $(HANDOFF_SPEF)

# Run a hand-off step into its log and time it
define handoff_run
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff: $(HANDOFF_REVISION) $(1)"
	@start=$$(date +%s); \
	if ! { $(2); } > $(HANDOFF_DIR)/logs/$(1).log 2>&1; then \
	    tail -40 $(HANDOFF_DIR)/logs/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_DIR)/logs/$(1).log"; exit 1; \
	fi; \
	if grep -E 'WARNING STA-[0-9]+\].*(not found|no valid objects)' $(HANDOFF_DIR)/logs/$(1).log; then \
	    echo "handoff: $(1) read a constraint that matches nothing"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_DIR)/logs/times.txt
endef

.PHONY: handoff handoff-check handoff-check-selftest

# Keep the stamps, which pattern rules would otherwise delete as intermediate files
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/stamps/parasitics_$(corner).sha) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/stamps/constraints_$(mode).sha) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/stamps/model_$(mode)_$(corner).sha)) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/stamps/supplies_$(mode)_$(corner).sha)) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/work/fdu_$(mode)_$(corner)_raw.lib)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/stamps/limits_$(corner).sha)

# GDS as streamed by the flow
$(HANDOFF_DIR)/stamps/gds.sha: FORCE
	@$(STAMP) $@ $(HANDOFF_FLOW_DIR)/fdu.gds
$(HANDOFF_DIR)/fdu.gds: $(HANDOFF_DIR)/stamps/gds.sha
	$(call handoff_run,gds,cp $(HANDOFF_FLOW_DIR)/fdu.gds $@)

# Abstract LEF and netlists
$(HANDOFF_DIR)/stamps/layout.sha: FORCE
	@$(STAMP) $@ $(HANDOFF_INPUTS)
$(HANDOFF_DIR)/work/fdu_abstract.lef $(HANDOFF_DIR)/fdu.v $(HANDOFF_DIR)/fdu_pg.v &: $(HANDOFF_DIR)/stamps/layout.sha
	$(call handoff_run,layout,HANDOFF_STEP=layout $(HANDOFF_SESSION))

# Antenna figures on the abstract's pins, from the routed wires
$(HANDOFF_DIR)/stamps/antenna.sha: $(HANDOFF_DIR)/work/fdu_abstract.lef FORCE
	@$(STAMP) $@ flow/handoff_antenna.py flow/settings.tcl $(HANDOFF_DIR)/work/fdu_abstract.lef $(HANDOFF_DB) -t "$(OPENROAD_VERSION)"
$(HANDOFF_DIR)/fdu.lef: $(HANDOFF_DIR)/stamps/antenna.sha
	$(call handoff_run,antenna,$(OPENROAD) -python flow/handoff_antenna.py $(HANDOFF_DB) $(HANDOFF_DIR)/work/fdu_abstract.lef $@)

# Parasitics extracted at each corner
$(HANDOFF_DIR)/stamps/parasitics_%.sha: FORCE
	@$(STAMP) $@ $(HANDOFF_INPUTS) -t $*
$(HANDOFF_DIR)/fdu_%.spef: $(HANDOFF_DIR)/stamps/parasitics_%.sha
	$(call handoff_run,parasitics_$*,HANDOFF_STEP=parasitics CORNER=$* $(HANDOFF_SESSION))

# Constraints of each mode, resolved on the layout at all three corners
$(HANDOFF_DIR)/stamps/constraints_%.sha: $(HANDOFF_SPEF) FORCE
	@$(STAMP) $@ $(HANDOFF_INPUTS) $(HANDOFF_SPEF) constraints/fdu_$*.sdc constraints/fdu_common.tcl /opt/signoff/sdc.tcl
$(HANDOFF_DIR)/fdu_%.sdc $(HANDOFF_DIR)/work/fdu_%_model.sdc &: $(HANDOFF_DIR)/stamps/constraints_%.sha
	$(call handoff_run,constraints_$*,HANDOFF_STEP=constraints MODE=$* $(HANDOFF_SESSION))

# Timing model of each mode and corner, one corner a session
$(HANDOFF_DIR)/stamps/model_%.sha: $(HANDOFF_SPEF) $(HANDOFF_MODEL_SDC) FORCE
	@$(STAMP) $@ $(HANDOFF_INPUTS) $(HANDOFF_DIR)/fdu_$(lastword $(subst _, ,$*)).spef \
	    $(HANDOFF_DIR)/work/fdu_$(firstword $(subst _, ,$*))_model.sdc
$(HANDOFF_DIR)/work/fdu_%_raw.lib: $(HANDOFF_DIR)/stamps/model_%.sha
	$(call handoff_run,model_$*,HANDOFF_STEP=model MODE=$(firstword $(subst _, ,$*)) \
	    CORNER=$(lastword $(subst _, ,$*)) $(HANDOFF_SESSION))

# Port limits of each corner: the cells' own Liberty limits, on the corner's parasitics
$(HANDOFF_DIR)/stamps/limits_%.sha: $(HANDOFF_DIR)/fdu_%.spef FORCE
	@$(STAMP) $@ flow/handoff_limits.tcl $(HANDOFF_INPUTS) $(HANDOFF_DIR)/fdu_$*.spef
$(HANDOFF_DIR)/work/fdu_limits_%.txt: $(HANDOFF_DIR)/stamps/limits_%.sha
	$(call handoff_run,limits_$*,CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) INPUT_DB=$(HANDOFF_DB) \
	    $(OPENROAD) flow/handoff_limits.tcl)

# Supply pins and port limits written into each model
$(HANDOFF_DIR)/stamps/supplies_%.sha: $(HANDOFF_DIR)/work/fdu_%_raw.lib $(HANDOFF_LIMITS) FORCE
	@$(STAMP) $@ scripts/handoff_supplies.py $(HANDOFF_DIR)/work/fdu_$*_raw.lib \
	    $(HANDOFF_DIR)/work/fdu_limits_$(lastword $(subst _, ,$*)).txt
$(HANDOFF_DIR)/fdu_%.lib: $(HANDOFF_DIR)/stamps/supplies_%.sha
	$(call handoff_run,supplies_$*,$(PYTHON_EXE) scripts/handoff_supplies.py $(HANDOFF_DIR)/work/fdu_$*_raw.lib \
	    $(HANDOFF_DIR)/work/fdu_limits_$(lastword $(subst _, ,$*)).txt $(lastword $(subst _, ,$*)) $@)

handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS))

# Checksums of the views as built
.PHONY: handoff-sums
handoff-sums: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > sha256.txt && cat sha256.txt

# Block netlist timed per mode and corner, against which the models are compared
HANDOFF_ACCURACY := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/accuracy/netlist_$(mode)_$(corner)_drive.txt))
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/stamps/accuracy_$(mode)_$(corner).sha))
$(HANDOFF_DIR)/stamps/accuracy_%.sha: FORCE
	@$(STAMP) $@ scripts/model_accuracy.tcl scripts/check_model_accuracy.py flow/settings.tcl $(HANDOFF_DIR)/fdu.v \
	    $(HANDOFF_DIR)/fdu_$(lastword $(subst _, ,$*)).spef $(HANDOFF_DIR)/fdu_$(firstword $(subst _, ,$*)).sdc \
	    $(HANDOFF_DIR)/work/fdu_$(firstword $(subst _, ,$*))_model.sdc -t "$(OPENROAD_VERSION)"
$(HANDOFF_DIR)/accuracy/netlist_%_drive.txt: $(HANDOFF_DIR)/stamps/accuracy_%.sha
	$(call handoff_run,accuracy_$*,$(PYTHON_EXE) scripts/check_model_accuracy.py block $(HANDOFF_DIR) \
	    --mode $(firstword $(subst _, ,$*)) --corner $(lastword $(subst _, ,$*)))

# Views held together: ports, outline, clocks and arcs, each model against
# the block it stands for, and the checks' own failure on damaged copies
handoff-check: $(HANDOFF_ACCURACY)
	$(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF_DIR) $(HANDOFF_FLOW_DIR)/fdu_final.def
	$(PYTHON_EXE) scripts/check_model_accuracy.py compare $(HANDOFF_DIR)
handoff-check-selftest: $(HANDOFF_DIR)/accuracy/netlist_func_slow_drive.txt $(HANDOFF_DIR)/accuracy/netlist_func133_slow_drive.txt
	$(PYTHON_EXE) scripts/check_handoff.py --self-test $(HANDOFF_DIR) $(HANDOFF_FLOW_DIR)/fdu_final.def
	$(PYTHON_EXE) scripts/check_model_accuracy.py self-test $(HANDOFF_DIR)

# Block placed as a macro in a trial top, timed with each functional mode's
# model and constraints; fails on a supply pin read as a signal
TRIAL_MODES ?= func func133
TRIAL_CORNER ?= slow
TRIAL_TARGETS := $(addprefix handoff-trial-,$(TRIAL_MODES))
.PHONY: handoff-trial $(TRIAL_TARGETS)
handoff-trial: $(TRIAL_TARGETS)
$(TRIAL_TARGETS): handoff-trial-%: $(HANDOFF_DIR)/fdu.lef $(HANDOFF_DIR)/fdu_%_$(TRIAL_CORNER).lib $(HANDOFF_DIR)/fdu_%.sdc
	$(call handoff_run,trial_$*,HANDOFF_DIR=$(HANDOFF_DIR) TRIAL_MODEL=$(HANDOFF_DIR)/fdu_$*_$(TRIAL_CORNER).lib \
	    TRIAL_SDC=$(HANDOFF_DIR)/fdu_$*.sdc TRIAL_DIR=$(HANDOFF_DIR)/trial/$* $(OPENROAD) flow/trial_top.tcl)
	@grep '^trial:' $(HANDOFF_DIR)/logs/trial_$*.log

# The same trial with the raw model of write_timing_model, whose supplies are plain pins, must fail
.PHONY: handoff-trial-fault
handoff-trial-fault: $(HANDOFF_DIR)/fdu.lef $(HANDOFF_DIR)/work/fdu_func_slow_raw.lib $(HANDOFF_DIR)/fdu_func.sdc
	@if HANDOFF_DIR=$(HANDOFF_DIR) TRIAL_MODEL=$(HANDOFF_DIR)/work/fdu_func_slow_raw.lib TRIAL_SDC=$(HANDOFF_DIR)/fdu_func.sdc \
	    TRIAL_DIR=$(HANDOFF_DIR)/trial_fault $(OPENROAD) flow/trial_top.tcl > $(HANDOFF_DIR)/logs/trial_fault.log 2>&1; then \
	    echo "handoff-trial-fault: FAIL, the trial passed a model with plain supply pins"; exit 1; fi
	@grep '^trial: FAIL supply pin' $(HANDOFF_DIR)/logs/trial_fault.log \
	    || { echo "handoff-trial-fault: FAIL, the trial failed without naming a supply pin"; exit 1; }
	@echo "handoff-trial-fault: the trial failed on the raw model as it must"

# Scan chains traced in the final database
$(FLOW_DIR)/reports/scan_chains.txt: $(FLOW_DIR)/fdu_final.odb scripts/scan_chains.py
	$(call run,scan_chains,$(OPENROAD) -python scripts/scan_chains.py $(FLOW_DIR)/fdu_final.odb $@)
scan-chains: $(FLOW_DIR)/reports/scan_chains.txt
.PHONY: scan-chains-selftest
scan-chains-selftest: $(FLOW_DIR)/fdu_final.odb
	@if $(OPENROAD) -python scripts/scan_chains.py $(FLOW_DIR)/fdu_final.odb $(FLOW_DIR)/reports/scan_chains_cut.txt --self-test \
	    > $(FLOW_DIR)/logs/scan_chains_selftest.log 2>&1; then \
	    echo "scan-chains-selftest: a cut chain passed"; exit 1; fi
	@grep 'scan: FAIL' $(FLOW_DIR)/logs/scan_chains_selftest.log | head -3
	@echo "scan-chains-selftest: a cut chain failed, as it must"

# Spare islands: mix, ties, flops on the tree and in the chains, reach
.PHONY: check-spares check-spares-selftest
check-spares: $(FLOW_DIR)/fdu_final.odb
	$(OPENROAD) -python scripts/check_spares.py $(FLOW_DIR)/fdu_final.odb $(FLOW_DIR)/reports/spares.txt --revision $(REVISION)
check-spares-selftest: $(FLOW_DIR)/fdu_final.odb
	$(OPENROAD) -python scripts/check_spares.py $(FLOW_DIR)/fdu_final.odb $(FLOW_DIR)/reports/spares_selftest.txt --self-test

# Clock insertion and skew over registers and macro clock pins, each mode and
# corner, on the hand-off's parasitics of that corner. Build those with a second
# make after the final database, because their stamps hash the database and a
# parallel make could otherwise extract an old one.
.PHONY: check-clocks check-clocks-selftest
check-clocks: $(FLOW_DIR)/fdu_final.odb
	@$(MAKE) --no-print-directory $(HANDOFF_DIR)/fdu_slow.spef $(HANDOFF_DIR)/fdu_fast.spef
	@status=0; for mode in func func133 shift; do for corner in slow fast; do \
	    MODE=$$mode CORNERS=$$corner SDC_FILE=constraints/fdu_$$mode.sdc CLOCK_TREE_BUILT=1 \
	        SPEF_FILE=$(HANDOFF_DIR)/fdu_$$corner.spef INPUT_DB=$(FLOW_DIR)/fdu_final.odb \
	        $(OPENROAD) scripts/check_clocks.tcl 2>&1 | grep '^clocks:' || status=1; \
	done; done; exit $$status
check-clocks-selftest: $(FLOW_DIR)/fdu_final.odb
	@$(MAKE) --no-print-directory $(HANDOFF_DIR)/fdu_slow.spef
	@MODE=func CORNERS=slow SDC_FILE=constraints/fdu_func.sdc CLOCK_TREE_BUILT=1 CLOCK_SKEW_LIMIT_NS=0.01 \
	    SPEF_FILE=$(HANDOFF_DIR)/fdu_slow.spef INPUT_DB=$(FLOW_DIR)/fdu_final.odb \
	    $(OPENROAD) scripts/check_clocks.tcl > $(FLOW_DIR)/logs/check_clocks_selftest.log 2>&1 && status=0 || status=$$?; \
	grep '^clocks:' $(FLOW_DIR)/logs/check_clocks_selftest.log; \
	if [ $$status -ne 0 ] && grep -q '^clocks: FAIL func slow core_clk skew .* over 0.010 ns' $(FLOW_DIR)/logs/check_clocks_selftest.log; then \
	    echo "check-clocks-selftest: a 0.01 ns skew limit failed, as it must"; \
	else echo "check-clocks-selftest: a 0.01 ns skew limit did not fail"; exit 1; fi

# Power by unit and class from sign-off's power run of this revision
POWER_DIR := build/signoff/$(if $(filter eco,$(REVISION)),fdu_eco,fdu)
.PHONY: power-breakdown power-breakdown-selftest
power-breakdown:
	@mkdir -p $(FLOW_DIR)/reports
	INPUT_DB=$(POWER_DIR)/layout/final.odb OUTPUT=$(FLOW_DIR)/reports/power_netlist.tsv \
	    $(OPENROAD) scripts/power_netlist.tcl
	$(PYTHON_EXE) scripts/power_breakdown.py $(POWER_DIR) $(FLOW_DIR)/reports/power_netlist.tsv $(FLOW_DIR)/reports/power_breakdown.txt
	@cat $(FLOW_DIR)/reports/power_breakdown.txt

# The breakdown must fail on a power table that has lost one flop's row
power-breakdown-selftest: power-breakdown
	@rm -rf $(FLOW_DIR)/power_selftest
	@mkdir -p $(FLOW_DIR)/power_selftest/power
	@ln -s $(abspath $(POWER_DIR))/report.json $(abspath $(POWER_DIR))/activity $(FLOW_DIR)/power_selftest/
	@awk -F '\t' '!dropped && $$2 ~ /sdfrbpq/ {dropped = 1; next} {print}' $(POWER_DIR)/power/instances.tsv \
	    > $(FLOW_DIR)/power_selftest/power/instances.tsv
	@if $(PYTHON_EXE) scripts/power_breakdown.py $(FLOW_DIR)/power_selftest $(FLOW_DIR)/reports/power_netlist.tsv \
	    $(FLOW_DIR)/power_selftest/breakdown.txt > $(FLOW_DIR)/power_selftest/log.txt 2>&1; then \
	    echo "power-breakdown-selftest: a table without one flop passed"; exit 1; fi
	@grep 'power_breakdown: 1 instances of the netlist have no power row' $(FLOW_DIR)/power_selftest/log.txt
	@echo "power-breakdown-selftest: a table without one flop failed, as it must"

# Timing at the slow corner in each mode, ideal clocks
$(FLOW_DIR)/stamps/timing.sha: $(FLOW_DIR)/7_detail.odb FORCE
	@$(STAMP) $@ flow/timing.tcl constraints/fdu_func.sdc constraints/fdu_func133.sdc constraints/fdu_shift.sdc $(FLOW_DIR)/7_detail.odb $(OPEN)
$(FLOW_DIR)/reports/func/summary.txt: $(FLOW_DIR)/stamps/timing.sha
	$(call run,timing_func,MODE=func SDC_FILE=constraints/fdu_func.sdc INPUT_DB=$(FLOW_DIR)/7_detail.odb $(OPENROAD) flow/timing.tcl)
	$(call run,timing_func133,MODE=func133 SDC_FILE=constraints/fdu_func133.sdc INPUT_DB=$(FLOW_DIR)/7_detail.odb $(OPENROAD) flow/timing.tcl)
	$(call run,timing_shift,MODE=shift SDC_FILE=constraints/fdu_shift.sdc INPUT_DB=$(FLOW_DIR)/7_detail.odb $(OPENROAD) flow/timing.tcl)
	@cat $@
timing: $(FLOW_DIR)/reports/func/summary.txt

# Static IR drop estimate
$(FLOW_DIR)/stamps/ir.sha: $(FLOW_DIR)/7_detail.odb FORCE
	@$(STAMP) $@ flow/ir.tcl constraints/fdu_func.sdc $(FLOW_DIR)/7_detail.odb $(OPEN)
$(FLOW_DIR)/reports/ir.txt: $(FLOW_DIR)/stamps/ir.sha
	$(call run,ir,SDC_FILE=constraints/fdu_func.sdc INPUT_DB=$(FLOW_DIR)/7_detail.odb $(OPENROAD) flow/ir.tcl)
ir: $(FLOW_DIR)/reports/ir.txt

# Global route estimate, with its overflow taken from the router's final report
$(FLOW_DIR)/stamps/congestion.sha: $(FLOW_DIR)/7_detail.odb FORCE
	@$(STAMP) $@ flow/congestion.tcl $(FLOW_DIR)/7_detail.odb $(OPEN)
$(FLOW_DIR)/reports/congestion.txt: $(FLOW_DIR)/stamps/congestion.sha
	$(call run,congestion,INPUT_DB=$(FLOW_DIR)/7_detail.odb $(OPENROAD) flow/congestion.tcl)
	@awk '/^Total .*%/ { print "usage_pct", $$4; print "overflow", $$NF; found = 1 } \
	    /^\[INFO GRT-0018\]/ { print "wire_length_um", $$(NF - 1) } END { exit !found }' \
	    $(FLOW_DIR)/logs/congestion.log > $@ || { rm -f $@; echo "flow: no congestion report in the router's log"; exit 1; }
	@cat $@
congestion: $(FLOW_DIR)/reports/congestion.txt

# Placement picture
$(FLOW_DIR)/stamps/picture.sha: $(FLOW_DIR)/7_detail.odb FORCE
	@$(STAMP) $@ flow/picture.py flow/render.py $(FLOW_DIR)/7_detail.odb
$(FLOW_DIR)/reports/placement.png: $(FLOW_DIR)/stamps/picture.sha
	$(call run,picture,$(OPENROAD) -python flow/picture.py $(FLOW_DIR)/7_detail.odb $(FLOW_DIR)/reports/placement.json && $(PYTHON_EXE) flow/render.py $(FLOW_DIR)/reports/placement.json $@)
picture: $(FLOW_DIR)/reports/placement.png

flow: timing ir congestion picture

# Floorplan and scan targets on the placed design, and the check's own failure on a broken input
.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(FLOW_DIR)/7_detail.odb
	$(OPENROAD) -python scripts/check_floorplan.py $(FLOW_DIR)/7_detail.odb
check-floorplan-selftest: $(FLOW_DIR)/7_detail.odb
	$(OPENROAD) -python scripts/check_floorplan.py --self-test $(FLOW_DIR)/7_detail.odb

# Constraints and taps judged by sign-off on the placed design
.PHONY: signoff-early
signoff-early: $(FLOW_DIR)/6_stitch.odb
	signoff run signoff/fdu.toml --early $(FLOW_DIR)/6_stitch.odb --out $(FLOW_DIR)/signoff-early -j $(THREADS)

# Reset crossings: paths from the registers that each reset clears
# asynchronously into registers, clock gates and macro pins that it does
# not clear, on a generic netlist of each revision's RTL
RESET_DIR := build/reset_crossings
RESET_REASONS := signoff/reset_crossings.toml
RESET_FAULT_COMMIT := 508451b
design_files = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + name for name in json.load(open(sys.argv[1]))["files"]))' $(1) "$(2)")

# Synthesize one file list into generic gates: name, files
define reset_synth
	@mkdir -p $(RESET_DIR)/$(1)
	@echo "reset-crossings: synthesizing the $(1) RTL into generic gates"
	@start=$$(date +%s); \
	files="$(2)"; \
	test -n "$$files" || { echo "reset-crossings: no RTL files for $(1)"; exit 1; }; \
	RTL_FILES="$$files" RESET_NETLIST=$(RESET_DIR)/$(1)/netlist.json \
	    yosys -q -l $(RESET_DIR)/$(1)/yosys.log -c scripts/reset_crossings.tcl > /dev/null 2>&1 \
	    || { tail -20 $(RESET_DIR)/$(1)/yosys.log; echo "reset-crossings: synthesis of $(1) failed"; exit 1; }; \
	echo "reset-crossings: synthesis took $$(( $$(date +%s) - start )) s"
endef

.PHONY: reset-crossings reset-crossings-base reset-crossings-eco reset-crossings-fault
reset-crossings:
	@status=0; \
	$(MAKE) --no-print-directory reset-crossings-base || status=1; \
	$(MAKE) --no-print-directory reset-crossings-eco || status=1; \
	exit $$status

reset-crossings-base:
	$(call reset_synth,base,$(call design_files,design.json))
	$(PYTHON_EXE) scripts/reset_crossings.py $(RESET_DIR)/base/netlist.json $(RESET_REASONS) \
	    $(RESET_DIR)/base/report.txt --revision base

reset-crossings-eco: eco-src
	$(call reset_synth,eco,$(call design_files,$(ECO_DESIGN)))
	$(PYTHON_EXE) scripts/reset_crossings.py $(RESET_DIR)/eco/netlist.json $(RESET_REASONS) \
	    $(RESET_DIR)/eco/report.txt --revision eco

# The check must fail on the RTL of release 1.3, whose resets reach the
# framer, the weight macros and the FIFO read port between clock edges
RESET_FAULT_PLACES := \
    '3 out_rst_n u_out_fifo\.(pointer_ready|write_pointer|write_gray) -> u_out_fifo\.packet_open ' \
    '3 out_rst_n u_out_fifo\.(pointer_ready|write_pointer|write_gray) -> u_out_fifo\.packet_dropping ' \
    '3 out_rst_n u_out_fifo\.(pointer_ready|write_pointer|write_gray) -> u_out_fifo\.header_count ' \
    '3 out_rst_n u_out_fifo\.(pointer_ready|write_pointer|write_gray) -> u_out_fifo\.fifo_room ' \
    '4 core_rst_n u_parser\.weight_pending -> u_weight_store\.u_wt_ram[0-3]\.u_macro\.A_WEN ' \
    '4 core_rst_n u_advance\.[a-z0-9_]+ -> u_weight_store\.u_wt_ram[0-3]\.u_macro\.A_WEN ' \
    '4 core_rst_n u_advance\.[a-z0-9_]+ -> u_weight_store\.u_wt_ram[0-3]\.u_macro\.A_MEN ' \
    '4 core_rst_n u_advance\.[a-z0-9_]+ -> u_weight_store\.u_wt_ram[0-3]\.u_macro\.A_ADDR ' \
    '5 core_rst_n u_out_fifo\.read_(pointer|gray) -> u_out_fifo\.u_out_fifo_ram\.u_macro\.B_ADDR ' \
    '5 core_rst_n u_out_fifo\.read_(pointer|gray) -> u_out_fifo\.issued_valid '

reset-crossings-fault:
	@rm -rf $(RESET_DIR)/fault
	@mkdir -p $(RESET_DIR)/fault/rtl
	@echo "reset-crossings-fault: extracting the RTL of $(RESET_FAULT_COMMIT)"
	@git show $(RESET_FAULT_COMMIT):design.json > $(RESET_DIR)/fault/design.json \
	    || { echo "reset-crossings-fault: commit $(RESET_FAULT_COMMIT) is not in this clone"; exit 1; }
	@for file in $(call design_files,$(RESET_DIR)/fault/design.json); do \
	    git show $(RESET_FAULT_COMMIT):$$file > $(RESET_DIR)/fault/$$file || exit 1; \
	done
	$(call reset_synth,fault,$(call design_files,$(RESET_DIR)/fault/design.json,$(RESET_DIR)/fault/))
	@$(PYTHON_EXE) scripts/reset_crossings.py $(RESET_DIR)/fault/netlist.json $(RESET_REASONS) \
	    $(RESET_DIR)/fault/report.txt --revision base > $(RESET_DIR)/fault/check.log 2>&1 && status=0 || status=$$?; \
	grep -v 'UNLISTED\|STALE' $(RESET_DIR)/fault/check.log; \
	if [ $$status -ne 1 ]; then echo "reset-crossings-fault: FAIL, the check ended with status $$status, not 1"; exit 1; fi; \
	missing=0; \
	for place in $(RESET_FAULT_PLACES); do \
	    number=$${place%% *}; pattern=$${place#* }; \
	    if ! grep -E "^$$pattern.* UNLISTED$$" $(RESET_DIR)/fault/report.txt | sed "s/^/reset-crossings-fault: place $$number: /"; then \
	        echo "reset-crossings-fault: place $$number: no unlisted path matches '$$pattern'"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "reset-crossings-fault: FAIL, a place of the fault is not reported"; exit 1; fi
	@echo "reset-crossings-fault: PASS, the check failed on $(RESET_FAULT_COMMIT) with all three places unlisted"

# Continuous integration: the flow through placement and its checks
.PHONY: ci-flow
ci-flow: timing check-floorplan check-floorplan-selftest signoff-early

# Sign-off's function checks on the sources
.PHONY: ci-function
ci-function:
	signoff run signoff/fdu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(THREADS)

# The reply position check must fail on the RTL of commit 60e2755, whose framer holds a status reply back behind
# later beam packets while the receiver is slower than the lanes
FAULT_RELEASE := 60e2755
FAULT_BUILD = $(TB_BUILD)/fault
.PHONY: bench-check-fault
bench-check-fault:
	@rm -rf $(FAULT_BUILD)
	@mkdir -p $(FAULT_BUILD)
	@git archive $(FAULT_RELEASE) rtl design.json | tar -x -C $(FAULT_BUILD)
	@echo "building the bench with the RTL of $(FAULT_RELEASE)"
	@verilator $(TB_COMMON_FLAGS) -I$(FAULT_BUILD)/rtl --Mdir $(FAULT_BUILD)/obj -o fdu_tb $(TB_MODELS) \
	  $$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(FAULT_BUILD)) \
	  $(TB_FILES) > $(FAULT_BUILD)/build.log 2>&1 || { grep -m 5 '%Error' $(FAULT_BUILD)/build.log; exit 1; }
	@echo "running reply_order on the RTL of $(FAULT_RELEASE)"
	@$(FAULT_BUILD)/obj/fdu_tb +test=reply_order +period_ns=$(TB_PERIOD) > $(FAULT_BUILD)/reply_order.log 2>&1 || true
	@if grep -q 'BENCH FAIL: status reply .* after the wrong beam packet' $(FAULT_BUILD)/reply_order.log; then \
	  grep -m 1 'BENCH FAIL' $(FAULT_BUILD)/reply_order.log; \
	  echo "BENCH CHECK FAULT PASS: the held-back reply was caught"; \
	else \
	  grep -v '^TRACE' $(FAULT_BUILD)/reply_order.log | tail -n 3; echo "BENCH CHECK FAULT FAIL: the held-back reply passed"; exit 1; \
	fi

# The test command of the README
.PHONY: ci
ci: model-check ci-function trace-check trace-check-fault trace-bench-fault bench-check-fault xcheck xcheck-fault \
    drc-markers-selftest accuracy-table-selftest reset-crossings reset-crossings-fault ci-eco ci-flow

# The ECO revision's function checks, trace check and the faults of its bench's own checks
.PHONY: ci-eco
ci-eco: eco-function eco-trace-check eco-trace-check-fault eco-trace-bench-fault eco-check-fault eco-bench-check-fault

# Sign-off of both revisions: every result to GDS, the sign-off command,
# then the project's own checks. The ECO revision starts from the base's
# routed database and its own copy of the sources.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-clocks check-clocks-selftest scan-chains scan-chains-selftest check-spares check-spares-selftest \
    power-breakdown power-breakdown-selftest
LATER_CHECKS := scan-sim scan-sim-fault xcheck xcheck-fault
ifeq ($(REVISION),eco)
OWN_CHECKS += eco-xor eco-xor-selftest
else
OWN_CHECKS += release-picture
endif
ifeq ($(REVISION),eco)
SIGNOFF_NAME := fdu_eco
else
SIGNOFF_NAME := fdu
endif
.PHONY: signoff signoff-revision
signoff:
	@status=0; \
	$(MAKE) REVISION=base signoff-revision || status=1; \
	$(MAKE) REVISION=eco signoff-revision || status=1; \
	exit $$status

signoff-revision:
ifeq ($(REVISION),eco)
	$(MAKE) REVISION=base final
	$(MAKE) eco-src eco-cases
	$(MAKE) synth gds layout-picture eco-picture routed-timing scan-chains
else
	$(MAKE) synth gds layout-picture routed-timing scan-chains
endif
	@status=0; \
	signoff run signoff/$(SIGNOFF_NAME).toml --out build/signoff/$(SIGNOFF_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(PYTHON_EXE) scripts/signoff_excerpt.py build/signoff/$(SIGNOFF_NAME)/report.json $(FLOW_DIR)/reports/signoff_excerpt.txt || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	for check in $(LATER_CHECKS); do \
	    if $(MAKE) -n $$check > /dev/null 2>&1; then $(MAKE) $$check NETLIST=$(FLOW_DIR)/fdu_final.v || status=1; \
	    else echo "signoff: no target $$check, so it is not run"; status=1; fi; \
	done; \
	$(MAKE) handoff handoff-check handoff-check-selftest handoff-trial handoff-trial-fault handoff-sums || status=1; \
	exit $$status

# Release: the same build and checks as make signoff, with sign-off's
# release bars on both revisions
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# The kit's extra DRC rules on one revision's GDS. Sign-off's runs leave them
# out, as at a release of over 10,000 cells, because on this die they run
# for over an hour on one core. On one core and sign-off's default time-out
# (180 minutes on this die) they did not finish, so the generated
# configuration sets sign-off's top-level patience, which multiplies every
# tool's time-out, and the run gets DRC_EXTRA_JOBS cores.
DRC_EXTRA_DIR := build/signoff/config
DRC_EXTRA_PATIENCE ?= 5
DRC_EXTRA_JOBS ?= 8
.PHONY: drc-extra
drc-extra:
	@mkdir -p $(DRC_EXTRA_DIR)
	@sed 's/^extra_rules = false$$/extra_rules = true/' signoff/fdu_common.toml > $(DRC_EXTRA_DIR)/$(SIGNOFF_NAME)_common.toml
	@grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)/$(SIGNOFF_NAME)_common.toml \
	    || { echo "drc-extra: signoff/fdu_common.toml has no extra_rules setting to turn on"; exit 1; }
	@{ echo "patience = $(DRC_EXTRA_PATIENCE)"; \
	  sed 's|"signoff/fdu_common.toml"|"$(DRC_EXTRA_DIR)/$(SIGNOFF_NAME)_common.toml"|' signoff/$(SIGNOFF_NAME).toml; } \
	    > $(DRC_EXTRA_DIR)/$(SIGNOFF_NAME).toml
	@grep -q '$(DRC_EXTRA_DIR)/$(SIGNOFF_NAME)_common.toml' $(DRC_EXTRA_DIR)/$(SIGNOFF_NAME).toml \
	    || { echo "drc-extra: signoff/$(SIGNOFF_NAME).toml does not include signoff/fdu_common.toml"; exit 1; }
	signoff run $(DRC_EXTRA_DIR)/$(SIGNOFF_NAME).toml --only drc --out build/signoff/$(SIGNOFF_NAME)_drc_extra -j $(DRC_EXTRA_JOBS)

# The kit's full deck with its extra rules, run directly in KLayout on
# DRC_EXTRA_JOBS threads, as the stand-in where sign-off's own run of the
# extra rules cannot finish on this die. DRC_DIRECT_MODE is deep (the
# deck's hierarchical mode) or tiled. The deck picks flat or deep mode
# itself, which turns tiling off, so for tiles a generated header makes
# those two calls do nothing before the deck is included.
DRC_DIRECT_MODE ?= deep
DRC_DIRECT_DIR := build/drc_direct/$(REVISION)_$(DRC_DIRECT_MODE)
DRC_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
DRC_TILE_UM ?= 250
DRC_TILE_BORDER_UM ?= 25
.PHONY: drc-extra-direct
drc-extra-direct:
	@mkdir -p $(DRC_DIRECT_DIR)
	@test -f $(FLOW_DIR)/fdu.gds || { echo "drc-extra-direct: no $(FLOW_DIR)/fdu.gds, run make gds first"; exit 1; }
	@test -f $(DRC_KIT_DECK) || { echo "drc-extra-direct: the kit's sg13g2_maximal.drc is missing"; exit 1; }
ifeq ($(DRC_DIRECT_MODE),tiled)
	@{ echo "# Tiled run of the kit's deck, generated by make drc-extra-direct"; \
	  echo "tiles($(DRC_TILE_UM).0)"; \
	  echo "tile_borders($(DRC_TILE_BORDER_UM).0)"; \
	  echo "def flat; end"; \
	  echo "def deep; end"; \
	  echo "# %include $(DRC_KIT_DECK)"; } > $(DRC_DIRECT_DIR)/deck.drc
else ifeq ($(DRC_DIRECT_MODE),deep)
	@{ echo "# Deep run of the kit's deck, generated by make drc-extra-direct"; \
	  echo "# %include $(DRC_KIT_DECK)"; } > $(DRC_DIRECT_DIR)/deck.drc
else
	@echo "drc-extra-direct: DRC_DIRECT_MODE must be deep or tiled, not $(DRC_DIRECT_MODE)"; exit 1
endif
	@echo "drc-extra-direct: $(REVISION) in $(DRC_DIRECT_MODE) mode on $(DRC_EXTRA_JOBS) threads"
	@start=$$(date +%s); \
	klayout -b -r $(DRC_DIRECT_DIR)/deck.drc -rd input=$(abspath $(FLOW_DIR)/fdu.gds) -rd topcell=fdu \
	    -rd report=$(abspath $(DRC_DIRECT_DIR))/extra.lyrdb -rd threads=$(DRC_EXTRA_JOBS) -rd run_mode=$(DRC_DIRECT_MODE) \
	    -rd no_recommended=false -rd log=$(abspath $(DRC_DIRECT_DIR))/deck.log > $(DRC_DIRECT_DIR)/klayout.log 2>&1 \
	    || { tail -20 $(DRC_DIRECT_DIR)/klayout.log; echo "drc-extra-direct: klayout failed"; exit 1; }; \
	echo "drc-extra-direct: klayout ran $$(( $$(date +%s) - start )) s" | tee $(DRC_DIRECT_DIR)/time.txt
	$(PYTHON_EXE) scripts/drc_markers.py $(DRC_DIRECT_DIR)/extra.lyrdb $(DRC_DIRECT_DIR)/klayout.log
# The integration notes' table of model accuracy, from both revisions'
# hand-off checks, printed for the notes
.PHONY: accuracy-table accuracy-table-selftest
accuracy-table:
	@$(PYTHON_EXE) scripts/accuracy_table.py build/handoff/base/accuracy/summary.txt build/handoff/eco/accuracy/summary.txt
accuracy-table-selftest:
	$(PYTHON_EXE) scripts/accuracy_table.py --self-test
.PHONY: drc-markers-selftest
drc-markers-selftest:
	$(PYTHON_EXE) scripts/drc_markers.py --self-test

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_DIR)

-include tb/tb.mk
-include flow/release.mk
-include flow/xor.mk
-include eco/eco.mk

# Manduria-GCE: synthesis and layout of the group tile and the top
#
# A stage is redone when the content of one of its inputs changes: each stage
# has a stamp with the sums of its scripts, settings, constraints, RTL and the
# checkpoint before it, and the stamp is only rewritten when a sum differs.

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export THREADS

BUILD := build
LEVELS := gce_tile gce_top gce_top_3x4

# Each level lays out a module: the top's two outlines, two rows of six
# (gce_top) and three rows of four (gce_top_3x4), share the top module, its
# synthesis, constraints and layout scripts, and differ in their settings
DESIGN_gce_tile := gce_tile
DESIGN_gce_top := gce_top
DESIGN_gce_top_3x4 := gce_top
SETTINGS_gce_tile := flow/gce_tile.settings.tcl
SETTINGS_gce_top := flow/gce_top.settings.tcl
SETTINGS_gce_top_3x4 := flow/gce_top_3x4.settings.tcl flow/gce_top.settings.tcl

RTL_LIB := rtl/gce_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_gce_tile := $(RTL_LIB) $(sort $(wildcard rtl/tile/*.sv)) rtl/gce_tile.sv
RTL_gce_top := $(RTL_LIB) $(sort $(wildcard rtl/top/*.sv)) rtl/gce_top.sv

SDC_gce_tile := constraints/gce_tile_func.sdc constraints/gce_tile_shift.sdc
SDC_gce_top := constraints/gce_top_func.sdc constraints/gce_top_shift.sdc
SDC_gce_top_3x4 := $(SDC_gce_top)

# The top places the routed tile as a macro. Layout sessions are given its
# slow view and take the others by the corner's name.
CORNERS := SS TT FF
TILE_VIEWS := $(BUILD)/gce_tile/views/gce_tile.lef $(foreach corner,$(CORNERS),$(BUILD)/gce_tile/views/gce_tile_$(corner).lib)
MACROS_gce_top :=
MACRO_LIBS_gce_top := $(BUILD)/gce_tile/views/gce_tile_SS.lib
MACRO_LEFS_gce_top := $(BUILD)/gce_tile/views/gce_tile.lef
MACRO_GDS_gce_top := $(BUILD)/gce_tile/final.gds
VIEWS_gce_tile :=
VIEWS_gce_top := $(TILE_VIEWS)
$(foreach name,MACROS MACRO_LIBS MACRO_LEFS MACRO_GDS VIEWS,$(eval $(name)_gce_top_3x4 := $($(name)_gce_top)))

FLOW_COMMON := flow/common.tcl flow/kit.tcl tools/tools.mk

# Layout stages in order, each with its script and the inputs beside the
# checkpoint before it
STAGES := 2_floorplan 3_pdn 4_scan_swap 5_slices 5_spares 6_global_place 7_scan_stitch 8_repair 9_detail_place \
  10_cts 11_global_route 12_detail_route 13_fill
SCRIPT_2_floorplan := flow/floorplan.tcl
SCRIPT_3_pdn := flow/pdn.tcl
SCRIPT_4_scan_swap := flow/scan_swap.tcl
SCRIPT_5_slices := flow/slices.tcl
SCRIPT_5_spares := flow/spares.tcl
SCRIPT_6_global_place := flow/global_place.tcl
SCRIPT_7_scan_stitch := flow/scan_stitch.tcl
SCRIPT_8_repair := flow/repair.tcl
SCRIPT_9_detail_place := flow/detail_place.tcl
SCRIPT_10_cts := flow/cts.tcl
SCRIPT_11_global_route := flow/global_route.tcl
SCRIPT_12_detail_route := flow/detail_route.tcl
SCRIPT_13_fill := flow/fill.tcl
SCRIPT_14_eco := flow/eco.tcl
EXTRA_2_floorplan = flow/$(DESIGN_$(1))_pins.tcl $(wildcard flow/$(DESIGN_$(1))_macros.tcl) $(VIEWS_$(1))
EXTRA_3_pdn = flow/$(DESIGN_$(1))_grid.tcl
EXTRA_5_slices = scripts/slices.tcl
EXTRA_5_spares = flow/spare_trial.tcl
EXTRA_7_scan_stitch = rtl/gce_pkg.sv
EXTRA_11_global_route = $(wildcard flow/$(DESIGN_$(1))_drivers.tcl)
EXTRA_14_eco = tools/routed_repair.tcl

.PHONY: all tile top FORCE
all: tile

FORCE:

$(BUILD)/%/logs:
	mkdir -p $@

$(BUILD)/%/reports:
	mkdir -p $@

# Synthesis
define synth_rules
$(BUILD)/$(1)/1_synth.sha: $(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl flow/kit.tcl tools/tools.mk $(MACRO_LIBS_$(1)) FORCE
	@flow/stamp.sh $$@ $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sha | $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	RTL_FILES="$(RTL_$(1))" MACROS="$(MACROS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
	  $(SYNTH_RUN) $(1) $$@.part $(BUILD)/$(1)/reports > $(BUILD)/$(1)/logs/1_synth.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	mv $$@.part $$@
	@grep -h "FLOW-040" $(BUILD)/$(1)/logs/1_synth.log || true
endef
$(foreach level,gce_tile gce_top,$(eval $(call synth_rules,$(level))))

# The top's second outline lays out the same netlist
$(BUILD)/gce_top_3x4/1_synth.v: $(BUILD)/gce_top/1_synth.v | $(BUILD)/gce_top_3x4/logs $(BUILD)/gce_top_3x4/reports
	cp $< $@

# Layout stages: $(1) level, $(2) stage, $(3) checkpoint before it
define stage_rules
$(BUILD)/$(1)/$(2).sha: $(3) $(SCRIPT_$(2)) $(call EXTRA_$(2),$(1)) $(SETTINGS_$(1)) $(SDC_$(1)) $(FLOW_COMMON) FORCE
	@flow/stamp.sh $$@ $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha | $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	LEVEL=$(1) STAGE=$(2) INPUT=$(3) MACRO_LIBS="$(MACRO_LIBS_$(1))" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	  $(PNR_RUN) $(SCRIPT_$(2)) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@test -f $$@
endef

PREV_3_pdn := 2_floorplan
PREV_4_scan_swap := 3_pdn
PREV_5_slices := 4_scan_swap
PREV_5_spares := 5_slices
PREV_6_global_place := 5_spares
PREV_7_scan_stitch := 6_global_place
PREV_8_repair := 7_scan_stitch
PREV_9_detail_place := 8_repair
PREV_10_cts := 9_detail_place
PREV_11_global_route := 10_cts
PREV_12_detail_route := 11_global_route
PREV_13_fill := 12_detail_route
PREV_14_eco := 13_fill
PLACED := 9_detail_place

# The ECO round on the filled database is run only where ECO_<level> = 1.
# The top needs it: one scan hop in the column registers missed hold by 3 ps
# at FF after detailed routing.
ECO_gce_tile ?=
ECO_gce_top ?= 1
ECO_gce_top_3x4 ?= 1
$(foreach level,$(LEVELS),$(eval LAST_$(level) := $(if $(ECO_$(level)),14_eco,13_fill)))

$(foreach level,$(LEVELS),\
  $(eval $(call stage_rules,$(level),2_floorplan,$(BUILD)/$(level)/1_synth.v))\
  $(foreach stage,$(wordlist 2,99,$(STAGES)) 14_eco,\
    $(eval $(call stage_rules,$(level),$(stage),$(BUILD)/$(level)/$(PREV_$(stage)).odb))))

# Final database, DEF, netlist, parasitics and constraints, from the last
# stage run
define final_rules
$(BUILD)/$(1)/final.sha: $(BUILD)/$(1)/$(LAST_$(1)).odb flow/final.tcl $(SETTINGS_$(1)) $(SDC_$(1)) $(FLOW_COMMON) FORCE
	@flow/stamp.sh $$@ $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.sha | $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	LEVEL=$(1) STAGE=final INPUT=$(BUILD)/$(1)/$(LAST_$(1)).odb MACRO_LIBS="$(MACRO_LIBS_$(1))" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	  $(PNR_RUN) flow/final.tcl > $(BUILD)/$(1)/logs/final.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/logs/final.log; exit 1; }
	@test -f $$@

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/final.sdc $(BUILD)/$(1)/final_shift.sdc: $(BUILD)/$(1)/final.odb

# GDS: KLayout reads the DEF with the platform's layer map and puts the
# cells' own GDS (and the tiles') in place of their LEF views. It runs in the
# DEF's folder, which the platform's technology file counts LEF paths from.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def flow/gds.py $(MACRO_GDS_$(1))
	cd $(BUILD)/$(1) && klayout -zz -rd design=$(DESIGN_$(1)) -rd def_file=final.def -rd output=final.gds.part \
	  -rd kit=$(FLOW_HOME)/platforms/asap7 -rd lefs="$(abspath $(MACRO_LEFS_$(1)))" \
	  -rd gds="$(abspath $(MACRO_GDS_$(1)))" -r $(abspath flow/gds.py) > logs/gds.log 2>&1 || \
	  { tail -20 logs/gds.log; exit 1; }
	mv $$@.part $$@
endef
$(foreach level,$(LEVELS),$(eval $(call final_rules,$(level))))

# Short names: tile-synth, tile-floorplan, ... tile-detail_place (tile-place),
# and the same for the top
short = $(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1))
define short_names
.PHONY: $(1)-synth $(1)-place $(1)-eco $(1)-final $(1)-gds $(foreach stage,$(STAGES),$(1)-$(call short,$(stage)))
$(1)-synth: $(BUILD)/$(2)/1_synth.v
$(foreach stage,$(STAGES),$(1)-$(call short,$(stage)): $(BUILD)/$(2)/$(stage).odb
)
$(1)-place: $(BUILD)/$(2)/$(PLACED).odb
$(1)-eco: $(BUILD)/$(2)/14_eco.odb
$(1)-final: $(BUILD)/$(2)/final.odb
$(1)-gds: $(BUILD)/$(2)/final.gds
endef
$(eval $(call short_names,tile,gce_tile))
$(eval $(call short_names,top,gce_top))
$(eval $(call short_names,top3x4,gce_top_3x4))
tile: tile-gds
top: top-gds
top3x4: top3x4-gds

# Slice check on a level's placed database, and once on a database with one
# register moved, where it must fail
define slice_check
.PHONY: $(1)-slice-check $(1)-slice-check-fault
$(1)-slice-check: $(BUILD)/$(2)/$(PLACED).odb
	LEVEL=$(2) DB=$$< $(PNR_RUN) scripts/check_slices.tcl

$(1)-slice-check-fault: $(BUILD)/$(2)/$(PLACED).odb
	LEVEL=$(2) DB=$$< OUTPUT=$(BUILD)/$(2)/slice_fault.odb $(PNR_RUN) scripts/move_slice_register.tcl
	! LEVEL=$(2) DB=$(BUILD)/$(2)/slice_fault.odb $(PNR_RUN) scripts/check_slices.tcl
endef
$(eval $(call slice_check,tile,gce_tile))
$(eval $(call slice_check,top,gce_top))
$(eval $(call slice_check,top3x4,gce_top_3x4))

# SLVT share of a level's cells, and once on a database made all SLVT, where
# it must fail
define vt_check
.PHONY: $(1)-vt-check $(1)-vt-check-fault
$(1)-vt-check: $(BUILD)/$(2)/$(PLACED).odb
	DB=$$< $(PNR_RUN) scripts/vt_share.tcl

$(1)-vt-check-fault: $(BUILD)/$(2)/$(PLACED).odb
	DB=$$< OUTPUT=$(BUILD)/$(2)/vt_fault.odb $(PNR_RUN) scripts/all_slvt.tcl
	! DB=$(BUILD)/$(2)/vt_fault.odb $(PNR_RUN) scripts/vt_share.tcl
endef
$(eval $(call vt_check,tile,gce_tile))
$(eval $(call vt_check,top,gce_top))
$(eval $(call vt_check,top3x4,gce_top_3x4))

# Congestion of a placed level by a trial global route, and its picture
# (OpenROAD's own GUI renders it offscreen)
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
IMAGE_WIDTH_gce_tile := 1000
IMAGE_WIDTH_gce_top := 2000
IMAGE_WIDTH_gce_top_3x4 := 1400
IMAGE_LAYERS_gce_tile := M1 M2 M3 M4 M5
IMAGE_LAYERS_gce_top := M1 M2 M3 M4 M5 M6 M7
IMAGE_LAYERS_gce_top_3x4 := $(IMAGE_LAYERS_gce_top)
define placed_reports
.PHONY: $(1)-congestion $(1)-image
$(1)-congestion: $(BUILD)/$(2)/$(PLACED).odb
	LEVEL=$(2) STAGE=congestion INPUT=$$< MACRO_LIBS="$(MACRO_LIBS_$(2))" MACRO_LEFS="$(MACRO_LEFS_$(2))" \
	  $(PNR_RUN) flow/congestion.tcl > $(BUILD)/$(2)/logs/congestion.log 2>&1
	@grep -h "GRT-0096" -A9 $(BUILD)/$(2)/logs/congestion.log

$(1)-image: $(BUILD)/$(2)/$(PLACED).odb
	LEVEL=$(2) INPUT=$(BUILD)/$(2)/$(PLACED).def OUTPUT=$(BUILD)/$(2)/reports/$(PLACED).png WIDTH=$(IMAGE_WIDTH_$(2)) \
	  MACRO_LEFS="$(MACRO_LEFS_$(2))" $(IMAGE_RUN) flow/image.tcl > $(BUILD)/$(2)/logs/image.log 2>&1

.PHONY: $(1)-route-image
$(1)-route-image: $(BUILD)/$(2)/final.def
	LEVEL=$(2) INPUT=$$< OUTPUT=$(BUILD)/$(2)/reports/final.png WIDTH=$(IMAGE_WIDTH_$(2)) LAYERS="$(IMAGE_LAYERS_$(2))" \
	  MACRO_LEFS="$(MACRO_LEFS_$(2))" $(IMAGE_RUN) flow/image.tcl > $(BUILD)/$(2)/logs/route_image.log 2>&1

# The spare cells lit over the routed level
.PHONY: $(1)-spare-image
$(1)-spare-image: $(BUILD)/$(2)/final.def
	INPUT=$$< OUTPUT=$(BUILD)/$(2)/reports/spares.png WIDTH=$(IMAGE_WIDTH_$(2)) LIT='^spare_' \
	  MACRO_LEFS="$(MACRO_LEFS_$(2))" QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/lit_image.tcl \
	  > $(BUILD)/$(2)/logs/spare_image.log 2>&1 || { tail -20 $(BUILD)/$(2)/logs/spare_image.log; exit 1; }
endef
$(eval $(call placed_reports,tile,gce_tile))
$(eval $(call placed_reports,top,gce_top))
$(eval $(call placed_reports,top3x4,gce_top_3x4))

# Spare cells of the routed levels against their settings, and the check
# seen to fail on a copy with one spare input cut from its tie net and on a
# tile with every cluster but one removed
.PHONY: check-spares check-spares-fault
check-spares:
	LEVEL=gce_tile DB=$(BUILD)/gce_tile/final.odb NETLIST=$(BUILD)/gce_tile/final.v $(PNR_RUN) scripts/check_spares.tcl
	LEVEL=gce_top DB=$(BUILD)/gce_top/final.odb NETLIST=$(BUILD)/gce_top/final.v PLACES_OUT=$(BUILD)/gce_top/reports/spares.places \
	  $(PNR_RUN) scripts/check_spares.tcl
	LEVEL=gce_top_3x4 DB=$(BUILD)/gce_top_3x4/final.odb NETLIST=$(BUILD)/gce_top_3x4/final.v \
	  PLACES_OUT=$(BUILD)/gce_top_3x4/reports/spares.places $(PNR_RUN) scripts/check_spares.tcl

check-spares-fault:
	mkdir -p $(BUILD)/checks/spares
	for fault in untied sparse; do \
	  DB=$(BUILD)/gce_tile/final.odb OUTPUT=$(BUILD)/checks/spares/$$fault.odb FAULT=$$fault $(PNR_RUN) scripts/spare_fault.tcl || exit 1; \
	  ! LEVEL=gce_tile DB=$(BUILD)/checks/spares/$$fault.odb $(PNR_RUN) scripts/check_spares.tcl || exit 1; \
	done

# Views of a level from its routed database: abstract and timing model,
# each corner in a session of its own. The tile's are the top's macro views.
define view_rules
$(BUILD)/$(1)/views/$(1)_$(2).sha: $(BUILD)/$(1)/final.odb flow/views.tcl constraints/$(DESIGN_$(1))_func.sdc $(SETTINGS_$(1)) $(FLOW_COMMON) FORCE
	@flow/stamp.sh $$@ $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/views/$(1)_$(2).lib: $(BUILD)/$(1)/views/$(1)_$(2).sha | $(BUILD)/$(1)/logs
	LEVEL=$(1) STAGE=views CORNER=$(2) INPUT=$(BUILD)/$(1)/final.odb SPEF=$(BUILD)/$(1)/final.spef \
	  MACRO_LIBS="$(MACRO_LIBS_$(1))" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	  $(PNR_RUN) flow/views.tcl > $(BUILD)/$(1)/logs/views_$(2).log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/logs/views_$(2).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call view_rules,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/views/$(level).lef: $(BUILD)/$(level)/views/$(level)_SS.lib))

.PHONY: tile-views top-views top3x4-views
tile-views: $(foreach corner,$(CORNERS),$(BUILD)/gce_tile/views/gce_tile_$(corner).lib)
top-views: $(foreach corner,$(CORNERS),$(BUILD)/gce_top/views/gce_top_$(corner).lib)
top3x4-views: $(foreach corner,$(CORNERS),$(BUILD)/gce_top_3x4/views/gce_top_3x4_$(corner).lib)

# Hand-off: GDS, abstract, timing models, netlist, parasitics, the
# constraints as the final timing read them, the pin order and the slice
# script with the settings that it reads. The constraints leave out the
# slow library that the final timing names in their driving cells, so that
# they read at every corner.
$(BUILD)/%/handoff/pins.txt: $(BUILD)/%/final.odb scripts/pin_order.tcl | $(BUILD)/%/logs
	@mkdir -p $(@D)
	DB=$< OUTPUT=$@ $(PNR_RUN) scripts/pin_order.tcl > $(BUILD)/$*/logs/pin_order.log 2>&1 || \
	  { tail -5 $(BUILD)/$*/logs/pin_order.log; exit 1; }

# $(1) short name, $(2) level, $(3) its build folder
define handoff_rules
$(3)/handoff/$(2).gds: $(3)/final.gds
$(3)/handoff/$(2).v: $(3)/final.v
$(3)/handoff/$(2).spef: $(3)/final.spef
$(3)/handoff/$(2).lef: $(3)/views/$(2).lef
$(foreach corner,$(CORNERS),$(3)/handoff/$(2)_$(corner).lib: $(3)/views/$(2)_$(corner).lib
)
$(3)/handoff/slices.tcl: scripts/slices.tcl
$(3)/handoff/$(2).settings.tcl: flow/$(2).settings.tcl
$(if $(filter gce_top_3x4,$(2)),$(3)/handoff/gce_top.settings.tcl: flow/gce_top.settings.tcl)
HANDOFF_$(1) := $(foreach name,$(2).gds $(2).v $(2).spef $(2).lef $(foreach corner,$(CORNERS),$(2)_$(corner).lib) slices.tcl $(2).settings.tcl $(if $(filter gce_top_3x4,$(2)),gce_top.settings.tcl),$(3)/handoff/$(name))
$$(HANDOFF_$(1)):
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/handoff/$(2)_func.sdc: $(3)/final.sdc scripts/corner_neutral_sdc.sh
	scripts/corner_neutral_sdc.sh $$< $$@

$(3)/handoff/$(2)_shift.sdc: $(3)/final_shift.sdc scripts/corner_neutral_sdc.sh
	scripts/corner_neutral_sdc.sh $$< $$@

.PHONY: $(1)-handoff
$(1)-handoff: $$(HANDOFF_$(1)) $(3)/handoff/$(2)_func.sdc $(3)/handoff/$(2)_shift.sdc $(3)/handoff/pins.txt
endef
$(eval $(call handoff_rules,tile,gce_tile,$(BUILD)/gce_tile))
$(eval $(call handoff_rules,top,gce_top,$(BUILD)/gce_top))
$(eval $(call handoff_rules,top3x4,gce_top_3x4,$(BUILD)/gce_top_3x4))

# The ECO's top, from a patch in eco/ on the routed top, under the same
# module name
$(eval $(call handoff_rules,top-eco,gce_top,$(BUILD)/gce_top_eco))

.PHONY: handoff
handoff: tile-handoff top-handoff top3x4-handoff $(if $(wildcard eco/*.patch),top-eco-handoff)

# Bump feed points of the top for the drop analysis at sign-off, written
# from its routed database into a file that the top's configuration includes
signoff/gce_top.power.toml: $(BUILD)/gce_top/final.odb scripts/bump_sources.tcl
	DB=$< OUTPUT=$@ $(PNR_RUN) scripts/bump_sources.tcl

signoff/gce_top_3x4.power.toml: $(BUILD)/gce_top_3x4/final.odb scripts/bump_sources.tcl
	DB=$< OUTPUT=$@ $(PNR_RUN) scripts/bump_sources.tcl

.PHONY: top-power-sources
top-power-sources: signoff/gce_top.power.toml signoff/gce_top_3x4.power.toml

include checks.mk
include ci.mk
include eco.mk
include release.mk
include power.mk
include gating.mk
include results.mk

# Manduria-GCE: synthesis and layout of the group tile and the top
#
# A stage is redone when the content of one of its inputs changes: each stage
# has a stamp with the sums of its scripts, settings, constraints, RTL and the
# checkpoint before it, and the stamp is only rewritten when a sum differs.

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export THREADS

BUILD := build
LEVELS := gce_tile gce_top

RTL_LIB := rtl/gce_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_gce_tile := $(RTL_LIB) $(sort $(wildcard rtl/tile/*.sv)) rtl/gce_tile.sv
RTL_gce_top := $(RTL_LIB) $(sort $(wildcard rtl/top/*.sv)) rtl/gce_top.sv

SDC_gce_tile := constraints/gce_tile_func.sdc constraints/gce_tile_shift.sdc
SDC_gce_top := constraints/gce_top_func.sdc constraints/gce_top_shift.sdc

# The top places the tile as a macro
TILE_VIEWS := $(BUILD)/gce_tile/views/gce_tile.lef $(BUILD)/gce_tile/views/gce_tile_SS.lib
MACROS_gce_top :=
MACRO_LIBS_gce_top := $(BUILD)/gce_tile/views/gce_tile_SS.lib
MACRO_LEFS_gce_top := $(BUILD)/gce_tile/views/gce_tile.lef
VIEWS_gce_tile :=
VIEWS_gce_top := $(TILE_VIEWS)

FLOW_COMMON := flow/common.tcl flow/kit.tcl tools/tools.mk

# Layout stages in order, each with its script and the inputs beside the
# checkpoint before it
STAGES := 2_floorplan 3_pdn 4_scan_swap 5_slices 6_global_place 7_scan_stitch 8_repair 9_detail_place
SCRIPT_2_floorplan := flow/floorplan.tcl
SCRIPT_3_pdn := flow/pdn.tcl
SCRIPT_4_scan_swap := flow/scan_swap.tcl
SCRIPT_5_slices := flow/slices.tcl
SCRIPT_6_global_place := flow/global_place.tcl
SCRIPT_7_scan_stitch := flow/scan_stitch.tcl
SCRIPT_8_repair := flow/repair.tcl
SCRIPT_9_detail_place := flow/detail_place.tcl
EXTRA_2_floorplan = flow/$(1)_pins.tcl $(wildcard flow/$(1)_macros.tcl) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1))
EXTRA_3_pdn = flow/$(1)_grid.tcl
EXTRA_5_slices = scripts/slices.tcl
EXTRA_7_scan_stitch = rtl/gce_pkg.sv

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
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# Layout stages: $(1) level, $(2) stage, $(3) checkpoint before it
define stage_rules
$(BUILD)/$(1)/$(2).sha: $(3) $(SCRIPT_$(2)) $(call EXTRA_$(2),$(1)) flow/$(1).settings.tcl $(SDC_$(1)) $(FLOW_COMMON) FORCE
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
PREV_6_global_place := 5_slices
PREV_7_scan_stitch := 6_global_place
PREV_8_repair := 7_scan_stitch
PREV_9_detail_place := 8_repair
PLACED := 9_detail_place

$(foreach level,$(LEVELS),\
  $(eval $(call stage_rules,$(level),2_floorplan,$(BUILD)/$(level)/1_synth.v))\
  $(foreach stage,$(wordlist 2,99,$(STAGES)),\
    $(eval $(call stage_rules,$(level),$(stage),$(BUILD)/$(level)/$(PREV_$(stage)).odb))))

# Short names: tile-synth, tile-floorplan, ... tile-detail_place (tile-place),
# and the same for the top
short = $(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1))
define short_names
.PHONY: $(1)-synth $(1)-place $(foreach stage,$(STAGES),$(1)-$(call short,$(stage)))
$(1)-synth: $(BUILD)/$(2)/1_synth.v
$(foreach stage,$(STAGES),$(1)-$(call short,$(stage)): $(BUILD)/$(2)/$(stage).odb
)
$(1)-place: $(BUILD)/$(2)/$(PLACED).odb
endef
$(eval $(call short_names,tile,gce_tile))
$(eval $(call short_names,top,gce_top))
tile: tile-place
top: top-place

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

# Congestion of a placed level by a trial global route, and its picture
# (OpenROAD's own GUI renders it offscreen)
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
IMAGE_WIDTH_gce_tile := 1000
IMAGE_WIDTH_gce_top := 2000
define placed_reports
.PHONY: $(1)-congestion $(1)-image
$(1)-congestion: $(BUILD)/$(2)/$(PLACED).odb
	LEVEL=$(2) STAGE=congestion INPUT=$$< MACRO_LIBS="$(MACRO_LIBS_$(2))" MACRO_LEFS="$(MACRO_LEFS_$(2))" \
	  $(PNR_RUN) flow/congestion.tcl > $(BUILD)/$(2)/logs/congestion.log 2>&1
	@grep -h "GRT-0096" -A9 $(BUILD)/$(2)/logs/congestion.log

$(1)-image: $(BUILD)/$(2)/$(PLACED).odb
	LEVEL=$(2) INPUT=$(BUILD)/$(2)/$(PLACED).def OUTPUT=$(BUILD)/$(2)/reports/$(PLACED).png WIDTH=$(IMAGE_WIDTH_$(2)) \
	  MACRO_LEFS="$(MACRO_LEFS_$(2))" $(IMAGE_RUN) flow/image.tcl > $(BUILD)/$(2)/logs/image.log 2>&1
endef
$(eval $(call placed_reports,tile,gce_tile))
$(eval $(call placed_reports,top,gce_top))

# Views of the hardened tile for the top: abstract and timing model, each
# corner in a session of its own
VIEW_SOURCE := $(PLACED)
define view_rules
$(BUILD)/gce_tile/views/gce_tile_$(1).sha: $(BUILD)/gce_tile/$(VIEW_SOURCE).odb flow/views.tcl constraints/gce_tile_func.sdc $(FLOW_COMMON) FORCE
	@flow/stamp.sh $$@ $$(filter-out FORCE,$$^)

$(BUILD)/gce_tile/views/gce_tile_$(1).lib: $(BUILD)/gce_tile/views/gce_tile_$(1).sha | $(BUILD)/gce_tile/logs
	LEVEL=gce_tile STAGE=views CORNER=$(1) INPUT=$(BUILD)/gce_tile/$(VIEW_SOURCE).odb \
	  $(PNR_RUN) flow/views.tcl > $(BUILD)/gce_tile/logs/views_$(1).log 2>&1 || \
	  { tail -30 $(BUILD)/gce_tile/logs/views_$(1).log; exit 1; }
endef
$(foreach corner,SS TT FF,$(eval $(call view_rules,$(corner))))
$(BUILD)/gce_tile/views/gce_tile.lef: $(BUILD)/gce_tile/views/gce_tile_SS.lib

.PHONY: tile-views
tile-views: $(foreach corner,SS TT FF,$(BUILD)/gce_tile/views/gce_tile_$(corner).lib)

# Landing checks (scripts/ci.sh), and the slice and SLVT checks on the
# routed databases, which CI and `make checks` hold the layout to

.PHONY: ci signoff records

ci:
	scripts/ci.sh

# Whole sign-off: every level rebuilt to GDS (the ECO round included where a
# level's settings ask for it) with the hand-off, the sign-off command on the
# tile and on both outlines of the top with the tile's views, on the ECO's
# top too when eco/ holds a patch, the idle and sustained-layer power of
# both outlines against their goals, and the project's own checks. One whole
# sign-off runs at a time, since the top's takes most of the machine's memory.
# SIGNOFF_FLAGS = --release applies the release bars.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

# The ECO's patches are looked up here, since eco.mk is read after this file
SIGNOFF_ECO := $(wildcard eco/*.patch)
SIGNOFF_INPUTS := tile-gds tile-views top-gds top3x4-gds $(if $(SIGNOFF_ECO),eco-gds eco-design) handoff \
  signoff/gce_top.power.toml signoff/gce_top_3x4.power.toml

signoff: $(SIGNOFF_INPUTS)
	signoff run signoff/gce_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/gce_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/gce_top_3x4.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(if $(SIGNOFF_ECO),signoff run signoff/gce_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(MAKE) idle-power
	$(MAKE) layer-power
	$(MAKE) checks

# Recorded figures, written into runs/signoff.csv for a commit of their own
# ahead of the release's `make signoff`, because the sign-off command refuses
# --record beside --release. The tile's recorded checks run first, then the
# tile's whole run in build/signoff/gce_tile, whose power the tops' power
# counts for each tile (a top's power check fails without that report), then
# the tops' recorded checks. A top whose report does not name the tiles'
# power fails the target.
RECORD_CHECKS := bench,size,placement,routing,slack,power,constrained,exceptions
RECORD_OUT := $(BUILD)/signoff/records
record_run = signoff run signoff/$(1).toml --only $(2) --record -j $(SIGNOFF_JOBS) --out $(RECORD_OUT)/$(3)
tiles_counted = grep -q '"each gce_tile counts with' $(RECORD_OUT)/$(1)/report.json || \
  { echo "RECORDS FAIL: the power in $(RECORD_OUT)/$(1) leaves out the tiles; runs/signoff.csv is not ready"; exit 1; }

records: $(SIGNOFF_INPUTS)
	$(call record_run,gce_tile,$(RECORD_CHECKS),gce_tile)
	signoff run signoff/gce_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(call record_run,gce_top,$(RECORD_CHECKS),gce_top)
	$(call tiles_counted,gce_top)
	$(call record_run,gce_top_3x4,$(RECORD_CHECKS),gce_top_3x4)
	$(call tiles_counted,gce_top_3x4)
	$(if $(SIGNOFF_ECO),$(call record_run,gce_top_eco,$(RECORD_CHECKS),gce_top_eco))
	$(if $(SIGNOFF_ECO),$(call tiles_counted,gce_top_eco))
	@echo "RECORDS DONE: runs/signoff.csv holds the figures of $(RECORD_OUT)"

# $(1) short name, $(2) level, $(3) its routed database. The faults are a
# copy with one listed register moved and one with every cell made SLVT,
# the dont_touch drivers of the top's back row included.
define final_checks
.PHONY: $(1)-slice-check-final $(1)-slice-check-final-fault $(1)-vt-check-final $(1)-vt-check-final-fault
$(1)-slice-check-final:
	LEVEL=$(2) DB=$(3) $$(PNR_RUN) scripts/check_slices.tcl

$(1)-slice-check-final-fault:
	mkdir -p $$(CHECK_DIR)/final
	LEVEL=$(2) DB=$(3) OUTPUT=$$(CHECK_DIR)/final/$(1)_slice_fault.odb $$(PNR_RUN) scripts/move_slice_register.tcl
	! LEVEL=$(2) DB=$$(CHECK_DIR)/final/$(1)_slice_fault.odb $$(PNR_RUN) scripts/check_slices.tcl

$(1)-vt-check-final:
	DB=$(3) $$(PNR_RUN) scripts/vt_share.tcl

$(1)-vt-check-final-fault:
	mkdir -p $$(CHECK_DIR)/final
	DB=$(3) OUTPUT=$$(CHECK_DIR)/final/$(1)_vt_fault.odb $$(PNR_RUN) scripts/clear_dont_touch.tcl
	DB=$$(CHECK_DIR)/final/$(1)_vt_fault.odb OUTPUT=$$(CHECK_DIR)/final/$(1)_vt_fault.odb $$(PNR_RUN) scripts/all_slvt.tcl
	! DB=$$(CHECK_DIR)/final/$(1)_vt_fault.odb $$(PNR_RUN) scripts/vt_share.tcl
endef
$(eval $(call final_checks,tile,gce_tile,$(BUILD)/gce_tile/final.odb))
$(eval $(call final_checks,top,gce_top,$(BUILD)/gce_top/final.odb))
$(eval $(call final_checks,top3x4,gce_top_3x4,$(BUILD)/gce_top_3x4/final.odb))
$(eval $(call final_checks,top-eco,gce_top,$(BUILD)/gce_top_eco/final.odb))

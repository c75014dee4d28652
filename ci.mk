# Landing checks (scripts/ci.sh), and the slice and SLVT checks on the
# routed databases, which CI and `make checks` hold the layout to

.PHONY: ci signoff

ci:
	scripts/ci.sh

# Whole sign-off: every level rebuilt to GDS (the ECO round included where a
# level's settings ask for it) with the hand-off, the sign-off command on the
# tile and on the top with the tile's views, on the ECO's top too when eco/
# holds a patch, the idle and sustained-layer power of both levels against
# their goals, and
# the project's own checks. One whole
# sign-off runs at a time, since the top's takes most of the machine's memory.
# SIGNOFF_FLAGS = --release applies the release bars.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
signoff: tile-gds tile-views top-gds $(if $(ECO_PATCHES),eco-gds eco-design) handoff signoff/gce_top.power.toml
	signoff run signoff/gce_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/gce_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(if $(ECO_PATCHES),signoff run signoff/gce_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(MAKE) idle-power
	$(MAKE) layer-power
	$(MAKE) checks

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
$(eval $(call final_checks,top-eco,gce_top,$(BUILD)/gce_top_eco/final.odb))

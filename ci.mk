# Landing checks (scripts/ci.sh), and the slice and SLVT checks on the
# routed databases that CI holds the layout to

.PHONY: ci signoff tile-slice-check-final top-slice-check-final tile-vt-check-final top-vt-check-final

ci:
	scripts/ci.sh

# Whole sign-off: every level rebuilt to GDS (the ECO round included where a
# level's settings ask for it), the sign-off command on the tile and then on
# the top with the tile's views, and the project's own checks. One whole
# sign-off runs at a time, since the top's takes most of the machine's memory.
# SIGNOFF_FLAGS = --release applies the release bars.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
signoff: tile-gds tile-views top-gds handoff signoff/gce_top.power.toml
	signoff run signoff/gce_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/gce_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) checks

define final_checks
$(1)-slice-check-final:
	LEVEL=$(2) DB=$(BUILD)/$(2)/final.odb $(PNR_RUN) scripts/check_slices.tcl

$(1)-vt-check-final:
	DB=$(BUILD)/$(2)/final.odb $(PNR_RUN) scripts/vt_share.tcl
endef
$(eval $(call final_checks,tile,gce_tile))
$(eval $(call final_checks,top,gce_top))

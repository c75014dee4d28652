# Landing checks (scripts/ci.sh), and the slice and SLVT checks on the
# routed databases that CI holds the layout to

.PHONY: ci tile-slice-check-final top-slice-check-final tile-vt-check-final top-vt-check-final

ci:
	scripts/ci.sh

define final_checks
$(1)-slice-check-final:
	LEVEL=$(2) DB=$(BUILD)/$(2)/final.odb $(PNR_RUN) scripts/check_slices.tcl

$(1)-vt-check-final:
	DB=$(BUILD)/$(2)/final.odb $(PNR_RUN) scripts/vt_share.tcl
endef
$(eval $(call final_checks,tile,gce_tile))
$(eval $(call final_checks,top,gce_top))

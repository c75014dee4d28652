# Releases 1.0 to 1.4.1, rebuilt from their commits
#
# `make release-VERSION` takes the commit of release 1.0, 1.1, 1.2, 1.3 or
# 1.4.1 with git archive into a folder of its own under
# $(BUILD)/release-VERSION/src and runs that commit's own flow there: both
# levels to GDS, their views and the hand-off, and for releases 1.1 and
# 1.4.1 also the ECO top, which the same build makes on the base top that it
# has just routed. Release 1.2 is the 1.41 GHz grade and release 1.3 the
# 1.5 GHz grade. Release 1.4.1's commit still holds its ECO files in eco/,
# which later commits take into the sources. Their sign-off stands in their
# records (runs/release_1_0.rst, runs/release_1_1.rst,
# runs/power_release_1_2.rst, runs/release_1_3.rst,
# runs/eco_release_1_4_1.rst), since the bench and lock move on with main.
# The layouts were repeated at the thread count of the release runs (8), and
# release 1.3's on 4 threads as well. `make release-VERSION-check` compares
# the rebuilt DEFs with those of the release run
# (runs/release_1_0_defs.sha256 for rel-1, runs/release_1_1_defs.sha256 for
# rel-1.1, runs/release_1_2_defs.sha256 for rel-1.2,
# runs/release_1_3_defs.sha256 for rel-1.3,
# runs/release_1_4_1_defs.sha256 for rel-1.4.1).

RELEASE_COMMIT_1.0 := d9e667372af49f7d61b997e685b615ade0cc9870
RELEASE_COMMIT_1.1 := 78a50f93d0fb649486bbd23e1d0644b2e9e88809
RELEASE_COMMIT_1.2 := 1b1c0cfc457acc3d9da27590b80fc2e16fa8395d
RELEASE_COMMIT_1.3 := 357beca86954c06decedf09a62d3359193bd5314
RELEASE_COMMIT_1.4.1 := 3264240b57a9c998913336b90a6aecafe5ac833f
RELEASE_TARGETS_1.0 := tile-gds tile-views top-gds handoff
RELEASE_TARGETS_1.1 := tile-gds tile-views top-gds eco-gds eco-design handoff
RELEASE_TARGETS_1.2 := tile-gds tile-views top-gds handoff
RELEASE_TARGETS_1.3 := tile-gds tile-views top-gds handoff
RELEASE_TARGETS_1.4.1 := tile-gds tile-views top-gds eco-gds eco-design handoff
RELEASE_DEFS_1.0 := build/gce_tile/final.def build/gce_top/final.def
RELEASE_DEFS_1.1 := build/gce_tile/final.def build/gce_top/final.def build/gce_top_eco/final.def
RELEASE_DEFS_1.2 := build/gce_tile/final.def build/gce_top/final.def
RELEASE_DEFS_1.3 := build/gce_tile/final.def build/gce_top/final.def
RELEASE_DEFS_1.4.1 := build/gce_tile/final.def build/gce_top/final.def build/gce_top_eco/final.def
RELEASE_THREADS ?= 8

define release_rules
.PHONY: release-$(1) release-$(1)-check
# The commit's files, extracted again only when the folder holds another commit
$(BUILD)/release-$(1)/src/.commit: FORCE
	@if [ "$$$$(cat $$@ 2>/dev/null)" != "$(RELEASE_COMMIT_$(1))" ]; then \
	  rm -rf $(BUILD)/release-$(1)/src && mkdir -p $(BUILD)/release-$(1)/src && \
	  git archive $(RELEASE_COMMIT_$(1)) | tar -x -C $(BUILD)/release-$(1)/src && \
	  echo $(RELEASE_COMMIT_$(1)) > $$@; fi

release-$(1): $(BUILD)/release-$(1)/src/.commit
	cd $(BUILD)/release-$(1)/src && env -u MAKEFLAGS -u MFLAGS $(MAKE) THREADS=$(RELEASE_THREADS) $(RELEASE_TARGETS_$(1))
	cd $(BUILD)/release-$(1)/src && sha256sum $(RELEASE_DEFS_$(1)) > ../defs.sha256
	@cat $(BUILD)/release-$(1)/defs.sha256

release-$(1)-check: $(BUILD)/release-$(1)/defs.sha256 runs/release_$(subst .,_,$(1))_defs.sha256
	@if diff runs/release_$(subst .,_,$(1))_defs.sha256 $$<; then echo "RELEASE $(1) DEFS EQUAL"; \
	  else echo "RELEASE $(1) DEFS DIFFER"; exit 1; fi
endef
$(foreach version,1.0 1.1 1.2 1.3 1.4.1,$(eval $(call release_rules,$(version))))

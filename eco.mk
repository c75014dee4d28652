# Release 1.1: the REMAINING register, as a functional ECO on the routed top
# of release 1.0
#
# The RTL, bench, model and documents of release 1.0 stay as they are. The
# patches in eco/ are applied to a copy of them in $(ECO_SRC); the copy is
# synthesized, and the ECO stage moves the changed registers' new fan-in
# cones into release 1.0's routed top. Everything of the ECO's top is built
# in $(ECO_BUILD).

ECO_SRC := $(BUILD)/eco/src
ECO_BUILD := $(BUILD)/gce_top_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model doc design.json
ECO_ORIGINALS := $(shell find $(ECO_COPIED) -type f | sort)

$(BUILD)/eco/src.sha: $(ECO_PATCHES) $(ECO_ORIGINALS) FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

# The patched copy; a patch that does not apply cleanly stops the build
$(ECO_SRC)/.applied: $(BUILD)/eco/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -F0 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_gce_top))

# Synthesis of the patched top, with the script and settings of the base
$(ECO_BUILD)/1_synth.sha: $(ECO_SRC)/.applied $(SDC_gce_top) tools/synth.tcl flow/kit.tcl tools/tools.mk $(MACRO_LIBS_gce_top) FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$(ECO_RTL) $(filter-out $(ECO_SRC)/.applied,$^))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.sha | $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	RTL_FILES="$(ECO_RTL)" MACROS="$(MACROS_gce_top)" MACRO_LIBS="$(MACRO_LIBS_gce_top)" \
	  $(SYNTH_RUN) gce_top $@.part $(ECO_BUILD)/reports > $(ECO_BUILD)/logs/1_synth.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/logs/1_synth.log; exit 1; }
	mv $@.part $@

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/.applied
eco-synth: $(ECO_BUILD)/1_synth.v

# Layout sessions of the ECO run in a folder of their own, in which build/gce_top
# is the ECO's build folder, so that the stage scripts of the base serve it
# unchanged. Release 1.0's routed top and the tile are read where they are.
ECO_RUN := $(ECO_BUILD)/run
ECO_START := $(BUILD)/gce_top/final.odb
ECO_ENV = cd $(ECO_RUN) && LEVEL=gce_top MACRO_LIBS="$(MACRO_LIBS_gce_top)" MACRO_LEFS="$(MACRO_LEFS_gce_top)"
ECO_LOGS = $(abspath $(ECO_BUILD)/logs)
ECO_LINKS := flow tools scripts constraints rtl

$(ECO_RUN)/build/gce_top:
	mkdir -p $(ECO_RUN)/build
	for link in $(ECO_LINKS); do ln -sfn $(CURDIR)/$$link $(ECO_RUN)/$$link; done
	ln -sfn $(abspath $(BUILD)/gce_tile) $(ECO_RUN)/build/gce_tile
	ln -sfn $(abspath $(ECO_BUILD)) $@

# The patched synthesis with fresh gate and net names and the routed
# database's registers and scan chains
ECO_LIBS = $(shell FLOW_HOME=$(FLOW_HOME) tclsh flow/kit_libs.tcl SS)

$(ECO_BUILD)/prepared.v: $(ECO_BUILD)/1_synth.v $(BUILD)/gce_top/final.v scripts/eco_netlist.py $(MACRO_LIBS_gce_top)
	python3 scripts/eco_netlist.py --new $< --routed $(BUILD)/gce_top/final.v \
	  --liberty $(ECO_LIBS) $(MACRO_LIBS_gce_top) --output $@.part > $(ECO_BUILD)/logs/prepared.log 2>&1 || \
	  { cat $(ECO_BUILD)/logs/prepared.log; exit 1; }
	mv $@.part $@
	@cat $(ECO_BUILD)/logs/prepared.log

# Patch, then the ECO round of the base (routed repair and fill), then the
# final files
$(ECO_BUILD)/2_patch.sha: $(ECO_BUILD)/prepared.v $(ECO_START) flow/eco_patch.tcl tools/netlist_update.tcl \
    flow/gce_top.settings.tcl $(SDC_gce_top) $(FLOW_COMMON) FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_BUILD)/2_patch.odb: $(ECO_BUILD)/2_patch.sha | $(ECO_RUN)/build/gce_top $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_ENV) STAGE=2_patch INPUT=$(abspath $(ECO_START)) ECO_NETLIST=$(abspath $(ECO_BUILD)/prepared.v) \
	  $(PNR_RUN) flow/eco_patch.tcl > $(ECO_LOGS)/2_patch.log 2>&1 || { tail -30 $(ECO_LOGS)/2_patch.log; exit 1; }
	@test -f $@

$(ECO_BUILD)/14_eco.sha: $(ECO_BUILD)/2_patch.odb flow/eco_repair.tcl tools/routed_repair.tcl flow/gce_top.settings.tcl \
    $(SDC_gce_top) $(FLOW_COMMON) FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_BUILD)/14_eco.odb: $(ECO_BUILD)/14_eco.sha | $(ECO_RUN)/build/gce_top
	$(ECO_ENV) STAGE=14_eco INPUT=build/gce_top/2_patch.odb $(PNR_RUN) flow/eco_repair.tcl > $(ECO_LOGS)/14_eco.log 2>&1 || \
	  { tail -30 $(ECO_LOGS)/14_eco.log; exit 1; }
	@test -f $@

$(ECO_BUILD)/final.sha: $(ECO_BUILD)/14_eco.odb flow/final.tcl flow/gce_top.settings.tcl $(SDC_gce_top) $(FLOW_COMMON) FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.sha | $(ECO_RUN)/build/gce_top
	$(ECO_ENV) STAGE=final INPUT=build/gce_top/14_eco.odb $(PNR_RUN) flow/final.tcl > $(ECO_LOGS)/final.log 2>&1 || \
	  { tail -30 $(ECO_LOGS)/final.log; exit 1; }
	@test -f $@

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef $(ECO_BUILD)/final.sdc $(ECO_BUILD)/final_shift.sdc: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def flow/gds.py $(MACRO_GDS_gce_top)
	cd $(ECO_BUILD) && klayout -zz -rd design=gce_top -rd def_file=final.def -rd output=final.gds.part \
	  -rd kit=$(FLOW_HOME)/platforms/asap7 -rd lefs="$(abspath $(MACRO_LEFS_gce_top))" \
	  -rd gds="$(abspath $(MACRO_GDS_gce_top))" -r $(abspath flow/gds.py) > logs/gds.log 2>&1 || \
	  { tail -20 logs/gds.log; exit 1; }
	mv $@.part $@

# Views of the ECO's top, one corner a session
define eco_view_rules
$(ECO_BUILD)/views/gce_top_$(1).sha: $(ECO_BUILD)/final.odb flow/views.tcl constraints/gce_top_func.sdc $(FLOW_COMMON) FORCE
	@flow/stamp.sh $$@ $$(filter-out FORCE,$$^)

$(ECO_BUILD)/views/gce_top_$(1).lib: $(ECO_BUILD)/views/gce_top_$(1).sha | $(ECO_RUN)/build/gce_top
	$(ECO_ENV) STAGE=views CORNER=$(1) INPUT=build/gce_top/final.odb SPEF=build/gce_top/final.spef \
	  $(PNR_RUN) flow/views.tcl > $(ECO_LOGS)/views_$(1).log 2>&1 || { tail -30 $(ECO_LOGS)/views_$(1).log; exit 1; }
endef
$(foreach corner,$(CORNERS),$(eval $(call eco_view_rules,$(corner))))
$(ECO_BUILD)/views/gce_top.lef: $(ECO_BUILD)/views/gce_top_SS.lib

$(ECO_BUILD)/handoff/pins.txt: $(ECO_BUILD)/final.odb scripts/pin_order.tcl
	@mkdir -p $(@D)
	DB=$< OUTPUT=$@ $(PNR_RUN) scripts/pin_order.tcl > $(ECO_BUILD)/logs/pin_order.log 2>&1 || \
	  { tail -5 $(ECO_BUILD)/logs/pin_order.log; exit 1; }

.PHONY: eco-prepared eco-patch eco-repair eco-final eco-gds eco-views
eco-prepared: $(ECO_BUILD)/prepared.v
eco-patch: $(ECO_BUILD)/2_patch.odb
eco-repair: $(ECO_BUILD)/14_eco.odb
eco-final: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds
eco-views: $(foreach corner,$(CORNERS),$(ECO_BUILD)/views/gce_top_$(corner).lib)

# The patched copy's design.json, whose sources and bench sign-off reads from
# the copy; test data stay where they are
$(ECO_BUILD)/design.json: $(ECO_SRC)/.applied scripts/eco_design_json.py
	@mkdir -p $(@D)
	python3 scripts/eco_design_json.py $(ECO_SRC)/design.json $@

.PHONY: eco-design
eco-design: $(ECO_BUILD)/design.json

# Picture of the cells that the ECO added, lit over the strip's west part.
# Lighting cells needs OpenROAD's GUI, offscreen.
$(ECO_BUILD)/reports/added.txt: $(ECO_BUILD)/final.def $(BUILD)/gce_top/final.def scripts/eco_added_cells.py
	python3 scripts/eco_added_cells.py $(BUILD)/gce_top/final.def $< $@

.PHONY: eco-image
eco-image: $(ECO_BUILD)/reports/added.txt
	INPUT=$(ECO_BUILD)/final.def ADDED=$< AREA="0 0 360 90" WIDTH=2000 MACRO_LEFS="$(MACRO_LEFS_gce_top)" \
	  OUTPUT=$(ECO_BUILD)/reports/eco_added.png QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/eco_image.tcl > $(ECO_LOGS)/eco_image.log 2>&1 || \
	  { tail -20 $(ECO_LOGS)/eco_image.log; exit 1; }

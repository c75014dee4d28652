# Metal-only ECO on the present release's routed top, made when eco/ holds
# a patch
#
# The RTL, bench, model and documents stay as they are. The patches in eco/
# are applied to a copy of them in $(ECO_SRC), which is synthesized for the
# ECO's size and sign-off. The change's logic over the routed top's signals
# (eco/*_cone.sv) is synthesized onto the spare cells' masters, and the ECO
# stage builds it from spare cells and routes it (eco/*_binding.tcl names
# the register pins that it reads and drives). Everything of the ECO's top
# is built in $(ECO_BUILD).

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

# The cone onto the LVT libraries' spare masters that each top cluster holds
# two or more of, so that a cone draws on few clusters (flip-flops aside,
# which the binding takes by name)
ECO_CONE_SOURCE := $(wildcard eco/*_cone.sv)
ECO_CONE_SDC := $(wildcard eco/*_cone.sdc)
ECO_BINDING := $(wildcard eco/*_binding.tcl)
ECO_CONE_TOP = $(basename $(notdir $(ECO_CONE_SOURCE)))
ECO_LVT_LIBS = $(filter %_LVT_SS_nldm_211120.lib.gz %_LVT_SS_nldm_220122.lib.gz,$(ECO_LIBS))
SPARE_MASTERS = $(shell echo 'source flow/gce_top.settings.tcl; foreach {m c} $$spare_cluster {if {![string match SDF* $$m]} {puts $$m}}' | tclsh)
ECO_LIBS = $(shell FLOW_HOME=$(FLOW_HOME) tclsh flow/kit_libs.tcl SS)

# A cone may come in variants (macros of the cone's source), which the
# binding chooses between by what it finds in the layout: cone.v without
# any, cone_NAME.v with the macro NAME
ECO_CONE_VARIANTS := LEG_AND
$(ECO_BUILD)/cone.v $(foreach variant,$(ECO_CONE_VARIANTS),$(ECO_BUILD)/cone_$(variant).v): $(ECO_CONE_SOURCE) $(ECO_CONE_SDC) \
    flow/gce_top.settings.tcl tools/cone_synth.sh | $(ECO_BUILD)/logs
	@test -n "$(ECO_CONE_SOURCE)" || { echo "no cone in eco/"; exit 1; }
	CONE_DEFINES="$(patsubst cone%,%,$(patsubst cone_%,%,$(basename $(@F))))" \
	  tools/cone_synth.sh $(ECO_CONE_TOP) $@.part $(ECO_CONE_SOURCE) $(ECO_CONE_SDC) $(ECO_LVT_LIBS) -- $(SPARE_MASTERS) \
	  > $(ECO_BUILD)/logs/$(basename $(@F)).log 2>&1 || { tail -20 $(ECO_BUILD)/logs/$(basename $(@F)).log; exit 1; }
	mv $@.part $@
	@grep -E '^ *[A-Z]' $@ | awk '{print $$1}' | sort | uniq -c

# The nets of the routed top that the cone reads by their function
# (eco/*_taps.txt), proved over every state of the registers named there
ECO_TAPS_SPEC := $(wildcard eco/*_taps.txt)
$(ECO_BUILD)/taps.tcl: $(ECO_TAPS_SPEC) $(BUILD)/gce_top/final.v scripts/eco_taps.py | $(ECO_BUILD)/logs
	@test -n "$(ECO_TAPS_SPEC)" || { echo "no taps in eco/"; exit 1; }
	python3 scripts/eco_taps.py $(BUILD)/gce_top/final.v $(ECO_TAPS_SPEC) $@.part $(ECO_LIBS) > $(ECO_BUILD)/logs/taps.log 2>&1 || \
	  { tail -5 $(ECO_BUILD)/logs/taps.log; exit 1; }
	mv $@.part $@
	@cat $(ECO_BUILD)/logs/taps.log

# The cone built from spare cells on the routed top, then the final files
$(ECO_BUILD)/2_spares.sha: $(ECO_BUILD)/cone.v $(foreach variant,$(ECO_CONE_VARIANTS),$(ECO_BUILD)/cone_$(variant).v) $(ECO_BUILD)/taps.tcl $(ECO_BINDING) $(ECO_START) flow/eco_spares.tcl tools/spare_route.tcl \
    flow/gce_top.settings.tcl $(SDC_gce_top) $(FLOW_COMMON) FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_BUILD)/2_spares.odb: $(ECO_BUILD)/2_spares.sha | $(ECO_RUN)/build/gce_top $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@test -n "$(ECO_BINDING)" || { echo "no binding in eco/"; exit 1; }
	$(ECO_ENV) STAGE=2_spares INPUT=$(abspath $(ECO_START)) ECO_SPEF=$(abspath $(BUILD)/gce_top/final.spef) ECO_CONE=$(abspath $(ECO_BUILD)/cone.v) \
	  ECO_BINDING=$(abspath $(ECO_BINDING)) ECO_TAPS=$(abspath $(ECO_BUILD)/taps.tcl) $(PNR_RUN) flow/eco_spares.tcl > $(ECO_LOGS)/2_spares.log 2>&1 || \
	  { tail -30 $(ECO_LOGS)/2_spares.log; exit 1; }
	@test -f $@

$(ECO_BUILD)/final.sha: $(ECO_BUILD)/2_spares.odb flow/final.tcl flow/gce_top.settings.tcl $(SDC_gce_top) $(FLOW_COMMON) FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.sha | $(ECO_RUN)/build/gce_top
	$(ECO_ENV) STAGE=final INPUT=build/gce_top/2_spares.odb $(PNR_RUN) flow/final.tcl > $(ECO_LOGS)/final.log 2>&1 || \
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

# eco-gds also makes the patched copy's synthesis, which sign-off's
# equivalence and the ECO's reset check read
.PHONY: eco-cone eco-spares eco-final eco-gds eco-views
eco-cone: $(ECO_BUILD)/cone.v
eco-spares: $(ECO_BUILD)/2_spares.odb
eco-final: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds $(ECO_BUILD)/1_synth.v
eco-views: $(foreach corner,$(CORNERS),$(ECO_BUILD)/views/gce_top_$(corner).lib)

# The patched copy's design.json, whose sources and bench sign-off reads from
# the copy; test data stay where they are
$(ECO_BUILD)/design.json: $(ECO_SRC)/.applied scripts/eco_design_json.py
	@mkdir -p $(@D)
	python3 scripts/eco_design_json.py $(ECO_SRC)/design.json $@

.PHONY: eco-design
eco-design: $(ECO_BUILD)/design.json

# Picture of the spares that the ECO took (group 1) among the others, over
# the register port's part of the strip. Lighting cells needs OpenROAD's
# GUI, offscreen.
$(ECO_BUILD)/reports/taken.txt: $(ECO_BUILD)/2_spares.odb
	awk '$$1 == "gate" || $$1 == "flop" || $$1 == "buffer" {print $$3}' $(ECO_BUILD)/reports/2_spares.cells.txt > $@
	@test -s $@

.PHONY: eco-image
eco-image: $(ECO_BUILD)/reports/taken.txt $(ECO_BUILD)/final.def
	INPUT=$(ECO_BUILD)/final.def TAKEN=$< LIT='^spare_' AREA="$(ECO_IMAGE_AREA)" WIDTH=2000 MACRO_LEFS="$(MACRO_LEFS_gce_top)" \
	  OUTPUT=$(ECO_BUILD)/reports/eco_spares.png QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/lit_image.tcl > $(ECO_LOGS)/eco_image.log 2>&1 || \
	  { tail -20 $(ECO_LOGS)/eco_image.log; exit 1; }
ECO_IMAGE_AREA ?= 40 0 260 80

# Masks that the ECO changes: an XOR by layer of release 1.4's top and the
# ECO's. Any base layer that differs fails it. The fault is a copy of the
# ECO's GDS with one shape added on the active layer.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYER_PROPERTIES = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
.PHONY: check-masks check-masks-fault
check-masks: $(BUILD)/gce_top/final.gds $(ECO_BUILD)/final.gds
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(LAYER_PROPERTIES) $^ $(ECO_BUILD)/reports/masks.txt

check-masks-fault: $(BUILD)/gce_top/final.gds $(ECO_BUILD)/final.gds
	mkdir -p $(BUILD)/checks/masks
	$(KLAYOUT_PYTHON) scripts/mask_fault.py $(ECO_BUILD)/final.gds $(BUILD)/checks/masks/fault.gds
	! $(KLAYOUT_PYTHON) scripts/mask_diff.py $(LAYER_PROPERTIES) $(BUILD)/gce_top/final.gds \
	  $(BUILD)/checks/masks/fault.gds $(BUILD)/checks/masks/fault.txt

# The spare flops that the ECO took stand for the patched RTL's registers:
# a copy of the netlist for equivalence carries their RTL names, from the
# ECO's record of the cells that it took
ECO_NAMED = $(BUILD)/checks/equiv/gce_top_eco_named.v
$(ECO_NAMED): $(ECO_BUILD)/final.v $(ECO_BUILD)/reports/2_spares.cells.txt
	mkdir -p $(@D)
	awk '$$1 == "flop" {printf "s/^\\( *SDF[A-Za-z0-9_]* \\)%s /\\1\\\\%s$$_DFF_P_ /\n", $$3, $$4}' \
	  $(ECO_BUILD)/reports/2_spares.cells.txt > $(@D)/eco_names.sed
	test -s $(@D)/eco_names.sed
	sed -f $(@D)/eco_names.sed $< > $@
	test $$(grep -c -F '$$_DFF_P_' $@) -gt $$(grep -c -F '$$_DFF_P_' $<)

check-eq-eco check-eq-eco-fault: $(ECO_NAMED)

# The ECO's spares: those it took are wired as cells of the design, the
# others tied and open, and every spare stands where release 1.4 placed it.
# The fault moves one spare by a site.
ECO_TAKEN = $(shell awk '$$1 == "gate" || $$1 == "flop" || $$1 == "buffer"' $(ECO_BUILD)/reports/2_spares.cells.txt 2>/dev/null | wc -l)
.PHONY: check-spares-eco check-spares-eco-fault
check-spares-eco:
	LEVEL=gce_top DB=$(BUILD)/gce_top/final.odb PLACES_OUT=$(BUILD)/gce_top/reports/spares.places $(PNR_RUN) scripts/check_spares.tcl
	test $(ECO_TAKEN) -gt 0
	LEVEL=gce_top DB=$(ECO_BUILD)/final.odb NETLIST=$(ECO_BUILD)/final.v USED=$(ECO_TAKEN) \
	  PLACES_IN=$(BUILD)/gce_top/reports/spares.places $(PNR_RUN) scripts/check_spares.tcl

check-spares-eco-fault:
	mkdir -p $(BUILD)/checks/spares
	LEVEL=gce_top DB=$(BUILD)/gce_top/final.odb PLACES_OUT=$(BUILD)/gce_top/reports/spares.places $(PNR_RUN) scripts/check_spares.tcl
	DB=$(ECO_BUILD)/final.odb OUTPUT=$(BUILD)/checks/spares/eco_moved.odb FAULT=moved $(PNR_RUN) scripts/spare_fault.tcl
	! LEVEL=gce_top DB=$(BUILD)/checks/spares/eco_moved.odb USED=$(ECO_TAKEN) \
	  PLACES_IN=$(BUILD)/gce_top/reports/spares.places $(PNR_RUN) scripts/check_spares.tcl

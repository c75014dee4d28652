# Checks of the targets that sign-off does not measure, each with a -fault
# target that feeds it a bad input and succeeds only when the check fails.
# They read what the flow has built and never build it: a missing input
# fails the check. `make checks` runs them all and counts the results.
# A top built by a metal-only ECO (eco/ with a patch) takes the top's checks
# again, all but the floorplan's, under names with -eco.

include tools/checks.mk

CHECK_DIR := $(BUILD)/checks
CHECK_STAGE ?= final
CHECK_DB = $(BUILD)/$(1)/$(CHECK_STAGE).odb
CHECK_PNR = $(PNR) -threads $(CHECK_THREADS) -no_splash -no_init -exit
CELL_MODELS := $(CHECK_DIR)/models/asap7.v

# The ECO's top is checked on its final database whatever CHECK_STAGE says
ECO_DB = $(ECO_BUILD)/final.odb

.PHONY: checks check-faults
.PHONY: check-scan check-scan-fault check-reset check-reset-fault check-flat check-flat-fault
.PHONY: check-latency check-latency-fault check-floorplan check-floorplan-fault
.PHONY: check-handoff check-handoff-fault
.PHONY: check-scan-eco check-scan-eco-fault check-reset-eco check-reset-eco-fault check-flat-eco check-flat-eco-fault
.PHONY: check-latency-eco check-latency-eco-fault check-handoff-eco check-handoff-eco-fault

$(CELL_MODELS): scripts/cell_models.sh
	scripts/cell_models.sh $@

# Scan shift: the chains are traced in each level's database, then every
# chain of its netlist shifts a pattern through at 200 MHz. The top runs
# with the tile's netlist in place of its macros.
scan_table = LEVEL=$(1) DB=$(2) OUTPUT=$(3) $(if $(4),TILE_CHAINS=$(4)) $(CHECK_PNR) scripts/scan_table.tcl
scan_netlist = DB=$(1) OUTPUT=$(2)/netlist.v $(CHECK_PNR) scripts/write_netlist.tcl > $(2)/netlist.log
scan_shift = $(SIM_CHECK) scan_shift_tb $(if $(2),+define+SCAN_TOP) +incdir+$(1) $(CELL_MODELS) \
  $(2) $(1)/netlist.v tb/scan_shift_tb.sv

check-scan: $(CELL_MODELS)
	$(call scan_table,gce_tile,$(call CHECK_DB,gce_tile),$(CHECK_DIR)/scan/gce_tile)
	$(call scan_netlist,$(call CHECK_DB,gce_tile),$(CHECK_DIR)/scan/gce_tile)
	$(call scan_shift,$(CHECK_DIR)/scan/gce_tile)
	$(call scan_table,gce_top,$(call CHECK_DB,gce_top),$(CHECK_DIR)/scan/gce_top,$(CHECK_DIR)/scan/gce_tile/chains.rpt)
	$(call scan_netlist,$(call CHECK_DB,gce_top),$(CHECK_DIR)/scan/gce_top)
	$(call scan_shift,$(CHECK_DIR)/scan/gce_top,$(CHECK_DIR)/scan/gce_tile/netlist.v)

# The fault ties one flop's scan enable low, which the trace can't see
check-scan-fault: $(CELL_MODELS)
	mkdir -p $(CHECK_DIR)/scan/fault
	DB=$(call CHECK_DB,gce_tile) OUTPUT=$(CHECK_DIR)/scan/fault/tile.odb $(CHECK_PNR) scripts/break_scan_chain.tcl
	$(call scan_table,gce_tile,$(CHECK_DIR)/scan/fault/tile.odb,$(CHECK_DIR)/scan/fault)
	$(call scan_netlist,$(CHECK_DIR)/scan/fault/tile.odb,$(CHECK_DIR)/scan/fault)
	! $(call scan_shift,$(CHECK_DIR)/scan/fault)

# The ECO's top with the tile's chains and netlist; its fault ties low the
# scan enable of one flop in the top's own chain 1
ECO_SCAN := $(CHECK_DIR)/scan/eco
eco_scan_tile = $(call scan_table,gce_tile,$(call CHECK_DB,gce_tile),$(ECO_SCAN)/gce_tile) && \
  $(call scan_netlist,$(call CHECK_DB,gce_tile),$(ECO_SCAN)/gce_tile)

check-scan-eco: $(CELL_MODELS)
	$(eco_scan_tile)
	$(call scan_table,gce_top,$(ECO_DB),$(ECO_SCAN)/gce_top,$(ECO_SCAN)/gce_tile/chains.rpt)
	$(call scan_netlist,$(ECO_DB),$(ECO_SCAN)/gce_top)
	$(call scan_shift,$(ECO_SCAN)/gce_top,$(ECO_SCAN)/gce_tile/netlist.v)

check-scan-eco-fault: $(CELL_MODELS)
	$(eco_scan_tile)
	mkdir -p $(ECO_SCAN)/fault
	DB=$(ECO_DB) TILE_CHAINS=$(ECO_SCAN)/gce_tile/chains.rpt OUTPUT=$(ECO_SCAN)/fault/top.odb \
	  $(CHECK_PNR) scripts/break_top_scan_chain.tcl
	$(call scan_table,gce_top,$(ECO_SCAN)/fault/top.odb,$(ECO_SCAN)/fault,$(ECO_SCAN)/gce_tile/chains.rpt)
	$(call scan_netlist,$(ECO_SCAN)/fault/top.odb,$(ECO_SCAN)/fault)
	! $(call scan_shift,$(ECO_SCAN)/fault,$(ECO_SCAN)/gce_tile/netlist.v)

# Four-state reset of gce_top from power-up, on the RTL and on the
# synthesized netlists; the fault is an RTL copy whose res_valid register
# has lost its reset
RTL_ALL := $(RTL_gce_tile) $(filter-out $(RTL_gce_tile),$(RTL_gce_top))
RESET_FAULT := $(CHECK_DIR)/reset/fault

check-reset: $(CELL_MODELS)
	$(SIM_CHECK) gce_reset_tb $(CELL_MODELS) $(RTL_ALL) tb/gce_reset_tb.sv
	$(SIM_CHECK) gce_reset_tb $(CELL_MODELS) rtl/gce_pkg.sv $(BUILD)/gce_tile/1_synth.v $(BUILD)/gce_top/1_synth.v \
	  tb/gce_reset_tb.sv

check-reset-fault: $(CELL_MODELS)
	rm -rf $(RESET_FAULT) && mkdir -p $(RESET_FAULT)
	cp -r rtl $(RESET_FAULT)/
	patch -s -p1 -d $(RESET_FAULT) < tests/cases/res_valid_reset_lost.patch
	! $(SIM_CHECK) gce_reset_tb $(CELL_MODELS) $(addprefix $(RESET_FAULT)/,$(RTL_ALL)) tb/gce_reset_tb.sv

# The ECO's top: the patched RTL, then its synthesized netlist with the
# tile's, both on the bench of the patched copy. The fault takes the same
# patch on a copy of the patched RTL.
ECO_RESET_FAULT := $(CHECK_DIR)/reset/eco_fault
ECO_RESET_TB = $(ECO_SRC)/tb/gce_reset_tb.sv

check-reset-eco: $(CELL_MODELS)
	$(SIM_CHECK) gce_reset_tb $(CELL_MODELS) $(addprefix $(ECO_SRC)/,$(RTL_ALL)) $(ECO_RESET_TB)
	$(SIM_CHECK) gce_reset_tb $(CELL_MODELS) $(ECO_SRC)/rtl/gce_pkg.sv $(BUILD)/gce_tile/1_synth.v $(ECO_BUILD)/1_synth.v \
	  $(ECO_RESET_TB)

check-reset-eco-fault: $(CELL_MODELS)
	rm -rf $(ECO_RESET_FAULT) && mkdir -p $(ECO_RESET_FAULT)
	cp -rL $(ECO_SRC)/rtl $(ECO_RESET_FAULT)/
	patch -s -p1 -d $(ECO_RESET_FAULT) < tests/cases/res_valid_reset_lost.patch
	! $(SIM_CHECK) gce_reset_tb $(CELL_MODELS) $(addprefix $(ECO_RESET_FAULT)/,$(RTL_ALL)) $(ECO_RESET_TB)

# Timing across the hierarchy from the final netlists and parasitics:
# setup at SS, hold at SS and FF, in both modes. Every run goes ahead, and
# the check fails if one does. $(1) is the folder of the runs, $(2) the
# top's build folder.
FLAT := $(CHECK_DIR)/flat
flat_run = TILE=$(BUILD)/gce_tile/final TOP=$(1)/gce_top $(CHECK_PNR) scripts/flat_timing.tcl
FLAT_LINES := '^(func|shift) |^parasitics|^  such as|FLAT TIMING'

define flat_check
scripts/flat_names.sh $(2)/final.v $(2)/final.spef $(1)/gce_top
@rm -f $(1)/failed
MODE=func CORNER=SS CHECKS="setup hold" SDC=constraints/gce_top_func.sdc $(call flat_run,$(1)) > $(1)/func_SS.log 2>&1 || touch $(1)/failed
MODE=func CORNER=FF CHECKS=hold SDC=constraints/gce_top_func.sdc $(call flat_run,$(1)) > $(1)/func_FF.log 2>&1 || touch $(1)/failed
MODE=shift CORNER=SS CHECKS="setup hold" SDC=constraints/gce_top_shift.sdc $(call flat_run,$(1)) > $(1)/shift_SS.log 2>&1 || touch $(1)/failed
MODE=shift CORNER=FF CHECKS=hold SDC=constraints/gce_top_shift.sdc $(call flat_run,$(1)) > $(1)/shift_FF.log 2>&1 || touch $(1)/failed
@grep -h -E $(FLAT_LINES) $(1)/func_SS.log $(1)/func_FF.log $(1)/shift_SS.log $(1)/shift_FF.log
@test ! -f $(1)/failed
endef

# The fault shortens the core clock from 666 to 600 ps
define flat_fault
scripts/flat_names.sh $(2)/final.v $(2)/final.spef $(1)/gce_top
sed 's/-period 666 /-period 600 /' constraints/gce_top_func.sdc > $(1)/fault.sdc
grep -q -- '-period 600 ' $(1)/fault.sdc
! MODE=func CORNER=SS CHECKS=setup SDC=$(1)/fault.sdc $(call flat_run,$(1)) > $(1)/fault.log 2>&1
@grep -h -E $(FLAT_LINES) $(1)/fault.log
endef

check-flat:
	$(call flat_check,$(FLAT),$(BUILD)/gce_top)

check-flat-fault:
	$(call flat_fault,$(FLAT),$(BUILD)/gce_top)

check-flat-eco:
	$(call flat_check,$(FLAT)/eco,$(ECO_BUILD))

check-flat-eco-fault:
	$(call flat_fault,$(FLAT)/eco,$(ECO_BUILD))

# Register stages from the return pins to every tile's operand registers
check-latency:
	mkdir -p $(CHECK_DIR)/latency
	LEVEL=gce_tile DB=$(call CHECK_DB,gce_tile) TABLE=$(CHECK_DIR)/latency/gce_tile.stages $(CHECK_PNR) scripts/check_latency.tcl
	LEVEL=gce_top DB=$(call CHECK_DB,gce_top) TABLE=$(CHECK_DIR)/latency/gce_tile.stages $(CHECK_PNR) scripts/check_latency.tcl

check-latency-fault:
	mkdir -p $(CHECK_DIR)/latency
	LEVEL=gce_tile DB=$(call CHECK_DB,gce_tile) TABLE=$(CHECK_DIR)/latency/gce_tile.stages $(CHECK_PNR) scripts/check_latency.tcl
	DB=$(call CHECK_DB,gce_top) OUTPUT=$(CHECK_DIR)/latency/fault.odb $(CHECK_PNR) scripts/delay_tile_operand.tcl
	! LEVEL=gce_top DB=$(CHECK_DIR)/latency/fault.odb TABLE=$(CHECK_DIR)/latency/gce_tile.stages $(CHECK_PNR) scripts/check_latency.tcl

ECO_LATENCY := $(CHECK_DIR)/latency/eco

check-latency-eco:
	mkdir -p $(ECO_LATENCY)
	LEVEL=gce_tile DB=$(call CHECK_DB,gce_tile) TABLE=$(ECO_LATENCY)/gce_tile.stages $(CHECK_PNR) scripts/check_latency.tcl
	LEVEL=gce_top DB=$(ECO_DB) TABLE=$(ECO_LATENCY)/gce_tile.stages $(CHECK_PNR) scripts/check_latency.tcl

check-latency-eco-fault:
	mkdir -p $(ECO_LATENCY)
	LEVEL=gce_tile DB=$(call CHECK_DB,gce_tile) TABLE=$(ECO_LATENCY)/gce_tile.stages $(CHECK_PNR) scripts/check_latency.tcl
	DB=$(ECO_DB) OUTPUT=$(ECO_LATENCY)/fault.odb $(CHECK_PNR) scripts/delay_tile_operand.tcl
	! LEVEL=gce_top DB=$(ECO_LATENCY)/fault.odb TABLE=$(ECO_LATENCY)/gce_tile.stages $(CHECK_PNR) scripts/check_latency.tcl

# Floorplan and scan targets of both levels and their settings; the faults
# are a mirrored tile, a moved return pin and a tile at 65% utilization
FLOORPLAN_TOP = LEVEL=gce_top TILE_CHAINS=$(CHECK_DIR)/floorplan/gce_tile/chains.rpt $(CHECK_PNR) scripts/check_floorplan.tcl

check-floorplan:
	LEVEL=gce_tile DB=$(call CHECK_DB,gce_tile) OUTPUT=$(CHECK_DIR)/floorplan/gce_tile $(CHECK_PNR) scripts/scan_table.tcl
	LEVEL=gce_tile DB=$(call CHECK_DB,gce_tile) $(CHECK_PNR) scripts/check_floorplan.tcl
	DB=$(call CHECK_DB,gce_top) $(FLOORPLAN_TOP)

check-floorplan-fault:
	LEVEL=gce_tile DB=$(call CHECK_DB,gce_tile) OUTPUT=$(CHECK_DIR)/floorplan/gce_tile $(CHECK_PNR) scripts/scan_table.tcl
	DB=$(call CHECK_DB,gce_top) OUTPUT=$(CHECK_DIR)/floorplan/rotate.odb FAULT=rotate $(CHECK_PNR) scripts/floorplan_fault.tcl
	! DB=$(CHECK_DIR)/floorplan/rotate.odb $(FLOORPLAN_TOP)
	DB=$(call CHECK_DB,gce_top) OUTPUT=$(CHECK_DIR)/floorplan/pin.odb FAULT=pin $(CHECK_PNR) scripts/floorplan_fault.tcl
	! DB=$(CHECK_DIR)/floorplan/pin.odb $(FLOORPLAN_TOP)
	DB=$(call CHECK_DB,gce_tile) OUTPUT=$(CHECK_DIR)/floorplan/sparse.odb FAULT=sparse $(CHECK_PNR) scripts/floorplan_fault.tcl
	! LEVEL=gce_tile DB=$(CHECK_DIR)/floorplan/sparse.odb $(CHECK_PNR) scripts/check_floorplan.tcl

# Hand-off views of each level read back in a fresh session against its
# routed database, the constraints with each corner's libraries alone, the
# scan arcs of every model, and the slice script run in the hand-off folder.
# Each fault is a copy of a top's views with one changed and the others
# linked: an abstract without the pin act_ret_data[5], an FF model without
# that bit's pin group, constraints as the final timing wrote them, whose
# driving cells name the slow library, so that they read at SS and fail at
# FF, an SS model without the setup arc of scan_in[1], and settings whose
# input band starts a row higher than the layout's.
HANDOFF_DIR := $(BUILD)/gce_top/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(addprefix gce_top,.v _func.sdc _shift.sdc .lef _SS.lib _TT.lib _FF.lib .settings.tcl) slices.tcl)
HANDOFF_FAULT := $(CHECK_DIR)/handoff
handoff_check = DESIGN=$(1) HANDOFF=$(2) DB=$(3) MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
  $(CHECK_PNR) scripts/check_handoff.tcl
HANDOFF_CHECK = $(call handoff_check,gce_top,$(1),$(call CHECK_DB,gce_top))
handoff_links = rm -rf $(1) && mkdir -p $(1) && ln -s $(abspath $(filter-out %/$(2),$(3))) $(1)/
slow_sdc = cp $(1) $(2) && grep -q -E -e '^set_driving_cell .*-library ' $(2)

check-handoff:
	$(call handoff_check,gce_tile,$(BUILD)/gce_tile/handoff,$(call CHECK_DB,gce_tile))
	$(call HANDOFF_CHECK,$(HANDOFF_DIR))

check-handoff-fault:
	$(call handoff_links,$(HANDOFF_FAULT)/lef,gce_top.lef,$(HANDOFF_VIEWS))
	sed '/^  PIN act_ret_data\[5\]$$/,/^  END act_ret_data\[5\]$$/d' $(HANDOFF_DIR)/gce_top.lef > $(HANDOFF_FAULT)/lef/gce_top.lef
	! cmp -s $(HANDOFF_DIR)/gce_top.lef $(HANDOFF_FAULT)/lef/gce_top.lef
	! $(call HANDOFF_CHECK,$(HANDOFF_FAULT)/lef) > $(HANDOFF_FAULT)/lef.log 2>&1
	@grep 'HANDOFF FAIL: LEF lacks port act_ret_data\[5\] ' $(HANDOFF_FAULT)/lef.log
	$(call handoff_links,$(HANDOFF_FAULT)/liberty,gce_top_FF.lib,$(HANDOFF_VIEWS))
	awk '/^    pin\("act_ret_data\[5\]"\) \{$$/ {skip = 1} skip {depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (!depth) skip = 0; next} 1' \
	  $(HANDOFF_DIR)/gce_top_FF.lib > $(HANDOFF_FAULT)/liberty/gce_top_FF.lib
	! cmp -s $(HANDOFF_DIR)/gce_top_FF.lib $(HANDOFF_FAULT)/liberty/gce_top_FF.lib
	! $(call HANDOFF_CHECK,$(HANDOFF_FAULT)/liberty) > $(HANDOFF_FAULT)/liberty.log 2>&1
	@grep 'HANDOFF FAIL: FF Liberty lacks port act_ret_data\[5\] ' $(HANDOFF_FAULT)/liberty.log
	$(call handoff_links,$(HANDOFF_FAULT)/sdc,gce_top_func.sdc,$(HANDOFF_VIEWS))
	$(call slow_sdc,$(BUILD)/gce_top/final.sdc,$(HANDOFF_FAULT)/sdc/gce_top_func.sdc)
	! $(call HANDOFF_CHECK,$(HANDOFF_FAULT)/sdc) > $(HANDOFF_FAULT)/sdc.log 2>&1
	@grep 'HANDOFF FAIL: SDC of func at FF: ' $(HANDOFF_FAULT)/sdc.log
	! grep 'HANDOFF FAIL: SDC of func at SS: ' $(HANDOFF_FAULT)/sdc.log
	$(call handoff_links,$(HANDOFF_FAULT)/scan_arc,gce_top_SS.lib,$(HANDOFF_VIEWS))
	awk '/^    pin\("scan_in\[1\]"\) \{$$/ {pin = 1} \
	  pin && /^      timing\(\) \{$$/ {held = $$0 "\n"; depth = 1; next} \
	  depth {held = held $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	    if (!depth && held !~ /timing_type : setup_rising;/) printf "%s", held; next} \
	  pin && /^    \}$$/ {pin = 0} 1' $(HANDOFF_DIR)/gce_top_SS.lib > $(HANDOFF_FAULT)/scan_arc/gce_top_SS.lib
	! cmp -s $(HANDOFF_DIR)/gce_top_SS.lib $(HANDOFF_FAULT)/scan_arc/gce_top_SS.lib
	! $(call HANDOFF_CHECK,$(HANDOFF_FAULT)/scan_arc) > $(HANDOFF_FAULT)/scan_arc.log 2>&1
	@grep 'HANDOFF FAIL: SS Liberty: scan_in\[1\] has no setup_rising arc to clk$$' $(HANDOFF_FAULT)/scan_arc.log
	! grep 'HANDOFF FAIL: SS Liberty: scan_in\[1\] has no hold_rising' $(HANDOFF_FAULT)/scan_arc.log
	$(call handoff_links,$(HANDOFF_FAULT)/slices,gce_top.settings.tcl,$(HANDOFF_VIEWS))
	sed 's/^set input_band_row \([0-9]*\)$$/set input_band_row 1\1/' $(HANDOFF_DIR)/gce_top.settings.tcl > $(HANDOFF_FAULT)/slices/gce_top.settings.tcl
	! cmp -s $(HANDOFF_DIR)/gce_top.settings.tcl $(HANDOFF_FAULT)/slices/gce_top.settings.tcl
	! $(call HANDOFF_CHECK,$(HANDOFF_FAULT)/slices) > $(HANDOFF_FAULT)/slices.log 2>&1
	@grep 'HANDOFF FAIL: slice sites differ: u_xbar' $(HANDOFF_FAULT)/slices.log

# The ECO's top, with the shift constraints as its fault
ECO_HANDOFF = $(ECO_BUILD)/handoff
ECO_HANDOFF_VIEWS = $(addprefix $(ECO_HANDOFF)/,$(addprefix gce_top,.v _func.sdc _shift.sdc .lef _SS.lib _TT.lib _FF.lib .settings.tcl) slices.tcl)

check-handoff-eco:
	$(call handoff_check,gce_top,$(ECO_HANDOFF),$(ECO_DB))

check-handoff-eco-fault:
	$(call handoff_links,$(HANDOFF_FAULT)/eco,gce_top_shift.sdc,$(ECO_HANDOFF_VIEWS))
	$(call slow_sdc,$(ECO_BUILD)/final_shift.sdc,$(HANDOFF_FAULT)/eco/gce_top_shift.sdc)
	! $(call handoff_check,gce_top,$(HANDOFF_FAULT)/eco,$(ECO_DB)) > $(HANDOFF_FAULT)/eco.log 2>&1
	@grep 'HANDOFF FAIL: SDC of shift at FF: ' $(HANDOFF_FAULT)/eco.log
	! grep 'HANDOFF FAIL: SDC of shift at SS: ' $(HANDOFF_FAULT)/eco.log

# Hold buffers of the routed levels against release 1.3's goals: at most
# 6,000 in the top (release 1.2: 16,774) and no more in the tile than
# release 1.2's 1,554 (run rel-1.2). The fault counts a copy of the tile's
# netlist with one more hold buffer than its goal allows.
HOLD_BUFFER_GOAL_gce_tile := 1554
HOLD_BUFFER_GOAL_gce_top := 6000
HOLD_BUFFER_GOAL_gce_top_3x4 := 6000
HOLD_FAULT := $(CHECK_DIR)/hold_buffers_fault
.PHONY: check-hold-buffers check-hold-buffers-fault
check-hold-buffers:
	scripts/hold_buffer_count.sh $(BUILD)/gce_tile/final.v $(HOLD_BUFFER_GOAL_gce_tile)
	scripts/hold_buffer_count.sh $(BUILD)/gce_top/final.v $(HOLD_BUFFER_GOAL_gce_top)
	scripts/hold_buffer_count.sh $(BUILD)/gce_top_3x4/final.v $(HOLD_BUFFER_GOAL_gce_top_3x4)

check-hold-buffers-fault:
	mkdir -p $(HOLD_FAULT)
	grep -v ' hold[0-9]* ' $(BUILD)/gce_tile/final.v > $(HOLD_FAULT)/gce_tile.v
	for n in $$(seq 0 $(HOLD_BUFFER_GOAL_gce_tile)); do \
	  echo "  HB1xp67_ASAP7_75t_L hold$$n (.A(n), .Y(m));"; done >> $(HOLD_FAULT)/gce_tile.v
	! scripts/hold_buffer_count.sh $(HOLD_FAULT)/gce_tile.v $(HOLD_BUFFER_GOAL_gce_tile)

# Every check, one line each. The slice checks of both levels read the
# placed databases as they stand, which make is told not to rebuild; the
# SLVT checks and the ECO's slice check read the routed ones (ci.mk).
CHECK_LIST := check-scan check-reset check-flat check-latency check-floorplan check-handoff \
  tile-slice-check top-slice-check tile-vt-check-final top-vt-check-final check-eq check-remaining-mutants \
  check-dropped-mutants check-gating check-result-pins check-hold-buffers check-spares \
  check-scan-3x4 check-flat-3x4 check-latency-3x4 check-floorplan-3x4 check-handoff-3x4 top3x4-slice-check \
  top3x4-vt-check-final \
  $(if $(wildcard eco/*.patch),check-scan-eco check-reset-eco check-flat-eco check-latency-eco check-handoff-eco \
  top-eco-slice-check-final top-eco-vt-check-final check-eq-eco check-spares-eco check-masks)
FAULT_LIST := $(addsuffix -fault,$(CHECK_LIST))
KEEP_PLACED := $(foreach level,$(LEVELS),-o $(BUILD)/$(level)/$(PLACED).odb)

checks:
	@scripts/run_checks.sh "$(MAKE) --no-print-directory THREADS=$(CHECK_THREADS) $(KEEP_PLACED)" $(CHECK_DIR)/logs $(CHECK_LIST)

check-faults:
	@scripts/run_checks.sh "$(MAKE) --no-print-directory THREADS=$(CHECK_THREADS) $(KEEP_PLACED)" $(CHECK_DIR)/logs $(FAULT_LIST)

# Mutants of the REMAINING read path, each of which the bench must catch;
# the fault is a copy whose bench leaves out the remaining run, so that
# mutants of the count survive
REMAINING_FAULT := $(CHECK_DIR)/remaining_fault
.PHONY: check-remaining-mutants check-remaining-mutants-fault
check-remaining-mutants:
	scripts/remaining_mutants.sh . $(CHECK_DIR)/remaining_mutants

check-remaining-mutants-fault:
	rm -rf $(REMAINING_FAULT) && mkdir -p $(REMAINING_FAULT)
	mkdir -p $(REMAINING_FAULT)/src && cp -r rtl tb design.json $(REMAINING_FAULT)/src/
	python3 -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design["bench"]["plusargs"].remove("+test=remaining"); json.dump(design, open(path, "w"), indent=2)' \
	  $(REMAINING_FAULT)/src/design.json
	! scripts/remaining_mutants.sh $(REMAINING_FAULT)/src $(REMAINING_FAULT)/out

# Mutants of the DROPPED register and its read term, each of which the bench
# must catch. The fault is a copy whose design.json leaves out the dropped
# run, so that mutants survive; it passes only if the unmutated bench passes
# there and a mutant survives.
DROPPED_FAULT := $(CHECK_DIR)/dropped_fault
.PHONY: check-dropped-mutants check-dropped-mutants-fault
check-dropped-mutants:
	scripts/dropped_mutants.sh . $(CHECK_DIR)/dropped_mutants

check-dropped-mutants-fault:
	rm -rf $(DROPPED_FAULT) && mkdir -p $(DROPPED_FAULT)/src
	cp -r rtl tb design.json $(DROPPED_FAULT)/src/
	python3 -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design["bench"]["plusargs"].remove("+test=dropped"); json.dump(design, open(path, "w"), indent=2)' \
	  $(DROPPED_FAULT)/src/design.json
	! scripts/dropped_mutants.sh $(DROPPED_FAULT)/src $(DROPPED_FAULT)/out
	grep -q '^unmutated: every run passes' $(DROPPED_FAULT)/out/summary.txt
	grep -q '^survived: ' $(DROPPED_FAULT)/out/summary.txt

# The top's second outline, three rows of four: its own layout takes every
# check of the top that reads a layout, with the tile's chains and netlist.
# Its synthesis is the top's, so the reset check on the RTL and the
# synthesized netlist serves both outlines.
TOP3X4 := gce_top_3x4
TOP3X4_SCAN := $(CHECK_DIR)/scan/3x4
.PHONY: check-scan-3x4 check-scan-3x4-fault check-flat-3x4 check-flat-3x4-fault check-latency-3x4 check-latency-3x4-fault
.PHONY: check-floorplan-3x4 check-floorplan-3x4-fault check-handoff-3x4 check-handoff-3x4-fault

check-scan-3x4: $(CELL_MODELS)
	$(call scan_table,gce_tile,$(call CHECK_DB,gce_tile),$(TOP3X4_SCAN)/gce_tile)
	$(call scan_netlist,$(call CHECK_DB,gce_tile),$(TOP3X4_SCAN)/gce_tile)
	$(call scan_table,$(TOP3X4),$(call CHECK_DB,$(TOP3X4)),$(TOP3X4_SCAN)/gce_top,$(TOP3X4_SCAN)/gce_tile/chains.rpt)
	$(call scan_netlist,$(call CHECK_DB,$(TOP3X4)),$(TOP3X4_SCAN)/gce_top)
	$(call scan_shift,$(TOP3X4_SCAN)/gce_top,$(TOP3X4_SCAN)/gce_tile/netlist.v)

# The fault ties low the scan enable of one flop in the top's own chain 1
check-scan-3x4-fault: $(CELL_MODELS)
	$(call scan_table,gce_tile,$(call CHECK_DB,gce_tile),$(TOP3X4_SCAN)/gce_tile)
	$(call scan_netlist,$(call CHECK_DB,gce_tile),$(TOP3X4_SCAN)/gce_tile)
	mkdir -p $(TOP3X4_SCAN)/fault
	DB=$(call CHECK_DB,$(TOP3X4)) TILE_CHAINS=$(TOP3X4_SCAN)/gce_tile/chains.rpt OUTPUT=$(TOP3X4_SCAN)/fault/top.odb \
	  $(CHECK_PNR) scripts/break_top_scan_chain.tcl
	$(call scan_table,$(TOP3X4),$(TOP3X4_SCAN)/fault/top.odb,$(TOP3X4_SCAN)/fault,$(TOP3X4_SCAN)/gce_tile/chains.rpt)
	$(call scan_netlist,$(TOP3X4_SCAN)/fault/top.odb,$(TOP3X4_SCAN)/fault)
	! $(call scan_shift,$(TOP3X4_SCAN)/fault,$(TOP3X4_SCAN)/gce_tile/netlist.v)

check-flat-3x4:
	$(call flat_check,$(FLAT)/3x4,$(BUILD)/$(TOP3X4))

check-flat-3x4-fault:
	$(call flat_fault,$(FLAT)/3x4,$(BUILD)/$(TOP3X4))

TOP3X4_LATENCY := $(CHECK_DIR)/latency/3x4

check-latency-3x4:
	mkdir -p $(TOP3X4_LATENCY)
	LEVEL=gce_tile DB=$(call CHECK_DB,gce_tile) TABLE=$(TOP3X4_LATENCY)/gce_tile.stages $(CHECK_PNR) scripts/check_latency.tcl
	LEVEL=$(TOP3X4) DB=$(call CHECK_DB,$(TOP3X4)) TABLE=$(TOP3X4_LATENCY)/gce_tile.stages $(CHECK_PNR) scripts/check_latency.tcl

check-latency-3x4-fault:
	mkdir -p $(TOP3X4_LATENCY)
	LEVEL=gce_tile DB=$(call CHECK_DB,gce_tile) TABLE=$(TOP3X4_LATENCY)/gce_tile.stages $(CHECK_PNR) scripts/check_latency.tcl
	DB=$(call CHECK_DB,$(TOP3X4)) OUTPUT=$(TOP3X4_LATENCY)/fault.odb $(CHECK_PNR) scripts/delay_tile_operand.tcl
	! LEVEL=$(TOP3X4) DB=$(TOP3X4_LATENCY)/fault.odb TABLE=$(TOP3X4_LATENCY)/gce_tile.stages $(CHECK_PNR) scripts/check_latency.tcl

# Floorplan of the new arrangement; the faults are a rotated tile, a moved
# return pin and a row-3 tile moved a column east, which the arrangement of
# the settings no longer holds
FLOORPLAN_3X4 = LEVEL=$(TOP3X4) TILE_CHAINS=$(CHECK_DIR)/floorplan/gce_tile/chains.rpt $(CHECK_PNR) scripts/check_floorplan.tcl

check-floorplan-3x4:
	LEVEL=gce_tile DB=$(call CHECK_DB,gce_tile) OUTPUT=$(CHECK_DIR)/floorplan/gce_tile $(CHECK_PNR) scripts/scan_table.tcl
	DB=$(call CHECK_DB,$(TOP3X4)) $(FLOORPLAN_3X4)

check-floorplan-3x4-fault:
	LEVEL=gce_tile DB=$(call CHECK_DB,gce_tile) OUTPUT=$(CHECK_DIR)/floorplan/gce_tile $(CHECK_PNR) scripts/scan_table.tcl
	for fault in rotate pin column; do \
	  DB=$(call CHECK_DB,$(TOP3X4)) OUTPUT=$(CHECK_DIR)/floorplan/3x4_$$fault.odb FAULT=$$fault $(CHECK_PNR) scripts/floorplan_fault.tcl || exit 1; \
	  ! DB=$(CHECK_DIR)/floorplan/3x4_$$fault.odb $(FLOORPLAN_3X4) || exit 1; \
	done

# Hand-off views of the new outline, whose files carry the level's name and
# whose cell is the top module; the faults are its abstract without the pin
# act_ret_data[5], and its folder without the settings of two rows of six
# that its own settings read
TOP3X4_HANDOFF := $(BUILD)/$(TOP3X4)/handoff
TOP3X4_HANDOFF_VIEWS := $(addprefix $(TOP3X4_HANDOFF)/,$(addprefix $(TOP3X4),.v _func.sdc _shift.sdc .lef _SS.lib _TT.lib _FF.lib .settings.tcl) \
  gce_top.settings.tcl slices.tcl)
TOP3X4_HANDOFF_CHECK = MODULE=gce_top $(call handoff_check,$(TOP3X4),$(1),$(call CHECK_DB,$(TOP3X4)))

check-handoff-3x4:
	$(call TOP3X4_HANDOFF_CHECK,$(TOP3X4_HANDOFF))

check-handoff-3x4-fault:
	$(call handoff_links,$(HANDOFF_FAULT)/3x4,$(TOP3X4).lef,$(TOP3X4_HANDOFF_VIEWS))
	sed '/^  PIN act_ret_data\[5\]$$/,/^  END act_ret_data\[5\]$$/d' $(TOP3X4_HANDOFF)/$(TOP3X4).lef > $(HANDOFF_FAULT)/3x4/$(TOP3X4).lef
	! cmp -s $(TOP3X4_HANDOFF)/$(TOP3X4).lef $(HANDOFF_FAULT)/3x4/$(TOP3X4).lef
	! $(call TOP3X4_HANDOFF_CHECK,$(HANDOFF_FAULT)/3x4) > $(HANDOFF_FAULT)/3x4.log 2>&1
	@grep 'HANDOFF FAIL: LEF lacks port act_ret_data\[5\] ' $(HANDOFF_FAULT)/3x4.log
	$(call handoff_links,$(HANDOFF_FAULT)/3x4_settings,gce_top.settings.tcl,$(TOP3X4_HANDOFF_VIEWS))
	! $(call TOP3X4_HANDOFF_CHECK,$(HANDOFF_FAULT)/3x4_settings) > $(HANDOFF_FAULT)/3x4_settings.log 2>&1
	@grep 'HANDOFF FAIL: slice script in the hand-off folder: couldn.t read file ".*gce_top.settings.tcl"' $(HANDOFF_FAULT)/3x4_settings.log

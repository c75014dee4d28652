# Checks of the targets that sign-off does not measure, each with a -fault
# target that feeds it a bad input and succeeds only when the check fails.
# They read what the flow has built and never build it: a missing input
# fails the check. `make checks` runs them all and counts the results.

include tools/checks.mk

CHECK_DIR := $(BUILD)/checks
CHECK_STAGE ?= final
CHECK_DB = $(BUILD)/$(1)/$(CHECK_STAGE).odb
CHECK_PNR = $(PNR) -threads $(CHECK_THREADS) -no_splash -no_init -exit
CELL_MODELS := $(CHECK_DIR)/models/asap7.v

.PHONY: checks check-faults
.PHONY: check-scan check-scan-fault check-reset check-reset-fault check-flat check-flat-fault
.PHONY: check-latency check-latency-fault check-floorplan check-floorplan-fault
.PHONY: check-handoff check-handoff-fault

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

# Timing across the hierarchy from the final netlists and parasitics:
# setup at SS, hold at SS and FF, in both modes. Every run goes ahead, and
# the check fails if one does.
FLAT := $(CHECK_DIR)/flat
FLAT_RUN = TILE=$(BUILD)/gce_tile/final TOP=$(FLAT)/gce_top $(CHECK_PNR) scripts/flat_timing.tcl
FLAT_LINES := '^(func|shift) |^parasitics|^  such as|FLAT TIMING'

check-flat:
	scripts/flat_names.sh $(BUILD)/gce_top/final.v $(BUILD)/gce_top/final.spef $(FLAT)/gce_top
	@rm -f $(FLAT)/failed
	MODE=func CORNER=SS CHECKS="setup hold" SDC=constraints/gce_top_func.sdc $(FLAT_RUN) > $(FLAT)/func_SS.log 2>&1 || touch $(FLAT)/failed
	MODE=func CORNER=FF CHECKS=hold SDC=constraints/gce_top_func.sdc $(FLAT_RUN) > $(FLAT)/func_FF.log 2>&1 || touch $(FLAT)/failed
	MODE=shift CORNER=SS CHECKS="setup hold" SDC=constraints/gce_top_shift.sdc $(FLAT_RUN) > $(FLAT)/shift_SS.log 2>&1 || touch $(FLAT)/failed
	MODE=shift CORNER=FF CHECKS=hold SDC=constraints/gce_top_shift.sdc $(FLAT_RUN) > $(FLAT)/shift_FF.log 2>&1 || touch $(FLAT)/failed
	@grep -h -E $(FLAT_LINES) $(FLAT)/func_SS.log $(FLAT)/func_FF.log $(FLAT)/shift_SS.log $(FLAT)/shift_FF.log
	@test ! -f $(FLAT)/failed

# The fault shortens the core clock from 709 to 600 ps
check-flat-fault:
	scripts/flat_names.sh $(BUILD)/gce_top/final.v $(BUILD)/gce_top/final.spef $(FLAT)/gce_top
	sed 's/-period 709 /-period 600 /' constraints/gce_top_func.sdc > $(FLAT)/fault.sdc
	grep -q -- '-period 600 ' $(FLAT)/fault.sdc
	! MODE=func CORNER=SS CHECKS=setup SDC=$(FLAT)/fault.sdc $(FLAT_RUN) > $(FLAT)/fault.log 2>&1
	@grep -h -E $(FLAT_LINES) $(FLAT)/fault.log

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

# Hand-off views of the top read back in a fresh session against its routed
# database. Each fault is a copy of the views with one changed and the others
# linked: an abstract without the pin act_ret_data[5], and an FF model
# without that bit's pin group.
HANDOFF_DIR := $(BUILD)/gce_top/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/gce_top,.v _func.sdc _shift.sdc .lef _SS.lib _FF.lib)
HANDOFF_FAULT := $(CHECK_DIR)/handoff
HANDOFF_CHECK = DB=$(call CHECK_DB,gce_top) MACRO_LEFS="$(MACRO_LEFS_gce_top)" MACRO_LIBS="$(MACRO_LIBS_gce_top)" \
  $(CHECK_PNR) scripts/check_handoff.tcl
handoff_links = rm -rf $(1) && mkdir -p $(1) && ln -s $(abspath $(filter-out %/$(2),$(HANDOFF_VIEWS))) $(1)/

check-handoff:
	HANDOFF=$(HANDOFF_DIR) $(HANDOFF_CHECK)

check-handoff-fault:
	$(call handoff_links,$(HANDOFF_FAULT)/lef,gce_top.lef)
	sed '/^  PIN act_ret_data\[5\]$$/,/^  END act_ret_data\[5\]$$/d' $(HANDOFF_DIR)/gce_top.lef > $(HANDOFF_FAULT)/lef/gce_top.lef
	! cmp -s $(HANDOFF_DIR)/gce_top.lef $(HANDOFF_FAULT)/lef/gce_top.lef
	! HANDOFF=$(HANDOFF_FAULT)/lef $(HANDOFF_CHECK) > $(HANDOFF_FAULT)/lef.log 2>&1
	@grep 'HANDOFF FAIL: LEF lacks port act_ret_data\[5\] ' $(HANDOFF_FAULT)/lef.log
	$(call handoff_links,$(HANDOFF_FAULT)/liberty,gce_top_FF.lib)
	awk '/^    pin\("act_ret_data\[5\]"\) \{$$/ {skip = 1} skip {depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (!depth) skip = 0; next} 1' \
	  $(HANDOFF_DIR)/gce_top_FF.lib > $(HANDOFF_FAULT)/liberty/gce_top_FF.lib
	! cmp -s $(HANDOFF_DIR)/gce_top_FF.lib $(HANDOFF_FAULT)/liberty/gce_top_FF.lib
	! HANDOFF=$(HANDOFF_FAULT)/liberty $(HANDOFF_CHECK) > $(HANDOFF_FAULT)/liberty.log 2>&1
	@grep 'HANDOFF FAIL: FF Liberty lacks port act_ret_data\[5\] ' $(HANDOFF_FAULT)/liberty.log

# Every check, one line each. The slice and SLVT checks read the placed
# databases as they stand, which make is told not to rebuild.
CHECK_LIST := check-scan check-reset check-flat check-latency check-floorplan check-handoff \
  tile-slice-check top-slice-check tile-vt-check top-vt-check check-eq
FAULT_LIST := $(addsuffix -fault,$(CHECK_LIST))
KEEP_PLACED := $(foreach level,$(LEVELS),-o $(BUILD)/$(level)/$(PLACED).odb)

checks:
	@scripts/run_checks.sh "$(MAKE) --no-print-directory THREADS=$(CHECK_THREADS) $(KEEP_PLACED)" $(CHECK_DIR)/logs $(CHECK_LIST)

check-faults:
	@scripts/run_checks.sh "$(MAKE) --no-print-directory THREADS=$(CHECK_THREADS) $(KEEP_PLACED)" $(CHECK_DIR)/logs $(FAULT_LIST)

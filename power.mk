# Power breakdown of the signed-off levels, from the sign-off command's
# instance power, activity and routed netlist. The folders can point at
# another run, for example:
#   make power-breakdown POWER_TOP=/path/build/signoff/gce_top_eco POWER_TILE=/path/build/signoff/gce_tile POWER_OUT=/path/power

POWER_TILE ?= $(BUILD)/signoff/gce_tile
POWER_TOP ?= $(BUILD)/signoff/gce_top
POWER_OUT ?= $(BUILD)/power
POWER_RUN ?=
POWER_TILE_NETLIST ?=
POWER_TOP_NETLIST ?=
POWER_BREAKDOWN := python3 scripts/power_breakdown.py $(if $(POWER_RUN),--run $(POWER_RUN))

.PHONY: power-breakdown power-breakdown-fault

power-breakdown:
	mkdir -p $(POWER_OUT)
	$(POWER_BREAKDOWN) $(POWER_TILE) $(if $(POWER_TILE_NETLIST),--netlist $(POWER_TILE_NETLIST)) \
	  --output $(POWER_OUT)/gce_tile.rst
	$(POWER_BREAKDOWN) $(POWER_TOP) $(if $(POWER_TOP_NETLIST),--netlist $(POWER_TOP_NETLIST)) \
	  --macro gce_tile=$(POWER_TILE) --output $(POWER_OUT)/gce_top.rst

# The tile's folder again, with its instance table cut after 30,000 lines
POWER_FAULT := $(POWER_OUT)/fault/gce_tile
power-breakdown-fault:
	rm -rf $(POWER_FAULT)
	mkdir -p $(POWER_FAULT)/power $(POWER_FAULT)/activity $(POWER_FAULT)/layout
	ln -s $(abspath $(POWER_TILE))/report.json $(POWER_FAULT)/report.json
	ln -s $(abspath $(POWER_TILE))/power/power.tcl $(POWER_FAULT)/power/power.tcl
	ln -s $(abspath $(POWER_TILE))/activity/activity.tcl $(POWER_FAULT)/activity/activity.tcl
	ln -s $(abspath $(POWER_TILE))/layout/final.v $(POWER_FAULT)/layout/final.v
	head -n 30000 $(POWER_TILE)/power/instances.tsv > $(POWER_FAULT)/power/instances.tsv
	! $(POWER_BREAKDOWN) $(POWER_FAULT) --output $(POWER_FAULT)/gce_tile.rst

# Idle and layer power. The tile's run comes first, and each of the top's
# twelve tiles takes its power through the generated include. The runs of
# both outlines then judge their goals, and a verdict other than a pass
# fails the target.
.PHONY: idle-power layer-power
idle-power:
	signoff run signoff/gce_tile_idle.toml --only power -j 4 --out $(BUILD)/signoff/gce_tile_idle
	python3 scripts/tile_power_toml.py $(BUILD)/signoff/gce_tile_idle/report.json signoff/gce_top_idle.tiles.toml
	signoff run signoff/gce_top_idle.toml --only power,goals -j 4 --out $(BUILD)/signoff/gce_top_idle
	signoff run signoff/gce_top_3x4_idle.toml --only power,goals -j 4 --out $(BUILD)/signoff/gce_top_3x4_idle

layer-power:
	signoff run signoff/gce_tile_layer.toml --only power -j 4 --out $(BUILD)/signoff/gce_tile_layer
	python3 scripts/tile_power_toml.py $(BUILD)/signoff/gce_tile_layer/report.json signoff/gce_top_layer.tiles.toml
	signoff run signoff/gce_top_layer.toml --only power,goals -j 4 --out $(BUILD)/signoff/gce_top_layer
	signoff run signoff/gce_top_3x4_layer.toml --only power,goals -j 4 --out $(BUILD)/signoff/gce_top_3x4_layer

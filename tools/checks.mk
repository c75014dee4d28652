# Simulator and equivalence commands of the project's checks (checks.mk)
CHECK_THREADS ?= 4

# Four-state simulation; the kit's cell models leave out their specify
# blocks, so netlists run without delays
SIM_CHECK = $(SIM) sim --threads $(CHECK_THREADS) --seed 1 -nospecify --top

# Equivalence of each level's last netlist to its RTL, the top with its
# tiles compared at their pins, in both outlines; every level is tried, and the check fails
# if one does. $(4) replaces the level's RTL files.
EQUIV_DIR := $(BUILD)/checks/equiv
equiv_level = RTL_FILES="$(or $(4),$(RTL_$(1)))" MACROS="$(MACROS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
  THREADS=$(CHECK_THREADS) tools/equiv.sh $(1) $(2) $(EQUIV_DIR)/$(3)

.PHONY: check-eq check-eq-fault check-eq-eco check-eq-eco-fault
check-eq:
	@rm -f $(EQUIV_DIR)/failed; mkdir -p $(EQUIV_DIR)
	$(call equiv_level,gce_tile,$(BUILD)/gce_tile/final.v,gce_tile) || touch $(EQUIV_DIR)/failed
	$(call equiv_level,gce_top,$(BUILD)/gce_top/final.v,gce_top) || touch $(EQUIV_DIR)/failed
	$(call equiv_level,gce_top,$(BUILD)/gce_top_3x4/final.v,gce_top_3x4) || touch $(EQUIV_DIR)/failed
	@test ! -f $(EQUIV_DIR)/failed

# The fault turns one NAND gate of the tile's netlist into an AND gate
check-eq-fault:
	mkdir -p $(EQUIV_DIR)
	sed '0,/^ NAND2xp33_ASAP7_75t_L /s//  AND2x2_ASAP7_75t_L /' $(BUILD)/gce_tile/final.v > $(EQUIV_DIR)/fault.v
	grep -q '^  AND2x2_ASAP7_75t_L ' $(EQUIV_DIR)/fault.v
	! $(call equiv_level,gce_tile,$(EQUIV_DIR)/fault.v,fault)

# The ECO's top against the patched RTL; its fault turns one NAND gate of
# the ECO's netlist into an AND gate
# The ECO's netlist with the spare flops named as the patched RTL's
# registers (eco.mk), so that eqcheck pairs them by name as it pairs every
# other register. It is release 1.4's synthesis with the cone built apart,
# not the patched copy's synthesis, whose stages as hints left eqcheck
# without an answer (INCONCLUSIVE, runs eco-s13 and eco-s14); it runs
# without hints, and with a budget of 1,800 s, under which the search
# proved it in 19 s where a budget of 300 s ended with no answer.
check-eq-eco:
	mkdir -p $(EQUIV_DIR)
	EQUIV_HINTS=none EQUIV_BUDGET_S=1800 $(call equiv_level,gce_top,$(ECO_NAMED),gce_top_eco,$(ECO_RTL))

check-eq-eco-fault:
	mkdir -p $(EQUIV_DIR)
	sed '0,/^ NAND2xp33_ASAP7_75t_L /s//  AND2x2_ASAP7_75t_L /' $(ECO_NAMED) > $(EQUIV_DIR)/eco_fault.v
	grep -q '^  AND2x2_ASAP7_75t_L ' $(EQUIV_DIR)/eco_fault.v
	! EQUIV_HINTS=none EQUIV_BUDGET_S=1800 $(call equiv_level,gce_top,$(EQUIV_DIR)/eco_fault.v,eco_fault,$(ECO_RTL))

# Clock-gate assertions on the top-level bench

GATING_DIR ?= $(or $(BUILD),build)/checks/gating

.PHONY: check-gating check-gating-fault
check-gating:
	scripts/gating_check.sh --out $(GATING_DIR)/rtl

# Each gate held open, or opened too often, in a copy of the RTL; fails
# unless the assertions catch every fault
check-gating-fault:
	scripts/gating_check.sh --out $(GATING_DIR)/faults --fault all

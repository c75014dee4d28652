# Result pins while res_valid is low. check-result-pins runs every run of the
# top-level bench with tb/gce_result_pins_check.sv bound to the RTL, and
# check-result-pins-fault lets the pin registers load whenever the pins may
# change, in a copy of the RTL, and succeeds only when the assertions fail.

RESULT_PINS_DIR ?= $(or $(BUILD),build)/checks/result_pins

.PHONY: check-result-pins check-result-pins-fault
check-result-pins:
	scripts/result_pins_check.sh --out $(RESULT_PINS_DIR)/rtl

check-result-pins-fault:
	scripts/result_pins_check.sh --out $(RESULT_PINS_DIR)/fault --fault

# ============================================================================
# decap.mk  Supply capacitance of the kit's decoupling cells
# ============================================================================

# ---------------------------------------------------------------- settings

DECAP_DIR    ?= $(BUILD_ROOT)/decap
DECAP_PDK    ?= $(PDK_ROOT)/asap7
DECAP_CORNER ?= TT
DECAP_VDD    ?= 0.7
DECAP_TEMP   ?= 25
DECAP_BAD    := DECAPx3
DECAP_FAULT  := no subcircuit $(DECAP_BAD)_ASAP7_75t_R

decap_run = $(PYTHON) checks/decap_capacitance.py --pdk $(DECAP_PDK) \
  --corner $(DECAP_CORNER) --vdd $(DECAP_VDD) --temp $(DECAP_TEMP)

.PHONY: decap-capacitance decap-capacitance-bad

# ---------------------------------------------------------------- capacitance

decap-capacitance:
	@$(decap_run) --out $(DECAP_DIR)

# The kit has no DECAPx3, so the run must stop on its first flavour
decap-capacitance-bad:
	@mkdir -p $(DECAP_DIR)
	@if $(decap_run) --out $(DECAP_DIR)/bad --cells DECAPx1 $(DECAP_BAD) > $(DECAP_DIR)/bad.log 2>&1; then \
	  echo "decap-capacitance-bad: the run passed a cell that the kit lacks"; exit 1; \
	fi
	@grep -q -F -- "$(DECAP_FAULT)" $(DECAP_DIR)/bad.log || \
	  { cat $(DECAP_DIR)/bad.log; echo "decap-capacitance-bad: no fault '$(DECAP_FAULT)'"; exit 1; }
	@echo "decap-capacitance-bad: failed as expected"

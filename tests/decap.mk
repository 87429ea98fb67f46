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

.PHONY: decap-capacitance decap-capacitance-bad decap-total decap-total-bad

# ---------------------------------------------------------------- capacitance

decap-capacitance:
	@mkdir -p $(DECAP_DIR)
	@$(decap_run) --out $(DECAP_DIR) > $(DECAP_DIR)/capacitance.txt
	@cat $(DECAP_DIR)/capacitance.txt

# The kit has no DECAPx3, so the run must stop on its first flavour
decap-capacitance-bad:
	@mkdir -p $(DECAP_DIR)
	@if $(decap_run) --out $(DECAP_DIR)/bad --cells DECAPx1 $(DECAP_BAD) > $(DECAP_DIR)/bad.log 2>&1; then \
	  echo "decap-capacitance-bad: the run passed a cell that the kit lacks"; exit 1; \
	fi
	@grep -q -F -- "$(DECAP_FAULT)" $(DECAP_DIR)/bad.log || \
	  { cat $(DECAP_DIR)/bad.log; echo "decap-capacitance-bad: no fault '$(DECAP_FAULT)'"; exit 1; }
	@echo "decap-capacitance-bad: failed as expected"

# ---------------------------------------------------------------- block total

# Each decap cell of the layout at its flavour's capacitance; the bad case
# holds a size that the table lacks
DECAP_DEF       ?= $(BUILD)/final.def
DECAP_TOTAL_BAD := tests/cases/decap_total_bad

decap-total: $(DECAP_DEF)
	@test -s $(DECAP_DIR)/capacitance.txt || $(MAKE) --no-print-directory decap-capacitance > /dev/null
	@$(PYTHON) checks/decap_total.py $(DECAP_DIR)/capacitance.txt $(DECAP_DEF)

decap-total-bad:
	@test -s $(DECAP_DIR)/capacitance.txt || $(MAKE) --no-print-directory decap-capacitance > /dev/null
	@if $(PYTHON) checks/decap_total.py $(DECAP_DIR)/capacitance.txt $(DECAP_TOTAL_BAD)/layout.def \
	    > $(DECAP_DIR)/total_bad.log 2>&1; then \
	  echo "decap-total-bad: the total passed a cell without a capacitance"; exit 1; \
	fi
	@grep -q -F -- "no capacitance for DECAPx3_ASAP7_75t_R" $(DECAP_DIR)/total_bad.log || \
	  { cat $(DECAP_DIR)/total_bad.log; echo "decap-total-bad: no fault for DECAPx3"; exit 1; }
	@echo "decap-total-bad: failed as expected"

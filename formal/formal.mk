# ============================================================================
# formal.mk  Equivalence proofs of mutants that no port shows
# ============================================================================

FORMAL_DIR = $(BUILD_ROOT)/formal

.PHONY: formal formal-ack-sync

formal: formal-ack-sync

# ---------------------------------------------------------------- acknowledge synchronizer
# Both copies are made from the RTL itself, and each edit must match
# exactly once, so that a change of the RTL cannot leave a stale copy.
# $(call ack_sync_copy,RESET VALUE OF THE SECOND STAGE)
define ack_sync_copy
	mkdir -p $(dir $@)
	cat rtl/ivh_sync.sv rtl/ivh_mgmt_bridge.sv > $@.original
	sed -e 's/^module ivh_sync (/module ivh_sync_mutant (/' \
	    -e "s/stage_second <= 1.b0;/stage_second <= $(1);/" rtl/ivh_sync.sv > $@.new
	sed -e 's/^module ivh_mgmt_bridge$$/module ivh_mgmt_bridge_mutant/' \
	    -e 's/^  ivh_sync u_acknowledge_sync (/  ivh_sync_mutant u_acknowledge_sync (/' rtl/ivh_mgmt_bridge.sv >> $@.new
	test $$(diff $@.original $@.new | grep -c '^>') -eq 4
	rm $@.original
	mv $@.new $@
endef

$(FORMAL_DIR)/ack_sync_mutant.sv: rtl/ivh_sync.sv rtl/ivh_mgmt_bridge.sv formal/formal.mk
	$(call ack_sync_copy,stage_first)

$(FORMAL_DIR)/ack_sync_bad.sv: rtl/ivh_sync.sv rtl/ivh_mgmt_bridge.sv formal/formal.mk
	$(call ack_sync_copy,1'b1)

$(FORMAL_DIR)/ack_sync.sby: formal/ack_sync.sby formal/formal.mk
	mkdir -p $(dir $@)
	sed -e 's|@ROOT@|$(CURDIR)|' -e 's|@BUILD@|$(abspath $(FORMAL_DIR))|' $< > $@

formal-ack-sync: $(FORMAL_DIR)/ack_sync.sby $(FORMAL_DIR)/ack_sync_mutant.sv $(FORMAL_DIR)/ack_sync_bad.sv \
  formal/ack_sync_miter.sv formal/cells.sv
	cd $(FORMAL_DIR) && sby -f ack_sync.sby

# ============================================================================
# checks.mk
# Poppy runs of the netlist scan and X checks
# ============================================================================

CHECKS_SIM_TIMEOUT ?= 1800
CHECKS_SIM_ARGS     = --seed 1 --threads $(THREADS) -nospecify

# A run passes only if Poppy exits 0 and the bench printed its PASS line;
# a crash, a time-out or a missing line fails.
define checks_poppy
	timeout $(CHECKS_SIM_TIMEOUT) $(SIM_EXE) sim -f $(CHECKS_SIM_DIR)/$(1).f --top $(2) $(CHECKS_SIM_ARGS) $(3) \
	  > $(CHECKS_SIM_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^$(4): ' $(CHECKS_SIM_DIR)/$(1).log | grep -v 'chain [0-9]* length' | tail -n 25; \
	if [ $$status -ne 0 ] || ! grep -qx '$(4): PASS' $(CHECKS_SIM_DIR)/$(1).log; then \
	  echo "$(4): FAIL ($(1), exit $$status, $(CHECKS_SIM_DIR)/$(1).log)"; exit 1; fi
endef

check-scan-shift:
	@$(call checks_poppy,scan_final,scan_shift_tb,+chains=$(CHECKS_CHAIN_TXT) +order=$(CHECKS_ORDER_TXT),scan_shift)

check-xprop:
	@$(call checks_poppy,xprop_synth,xprop_tb,,xprop)
	@$(call checks_poppy,xprop_final,xprop_tb,,xprop)

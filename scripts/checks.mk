# ============================================================================
# checks.mk
# Reset X and scan shift simulation targets
# ============================================================================

# XCHECK_RTL and SCAN_NETLIST point a run at another RTL folder or netlist.
# Without SCAN_NETLIST the placed database of VARIANT is written out, so
# placement comes first.
XCHECK_RTL   ?= $(or $(RTL_DIR),rtl)
SCAN_NETLIST ?=

.PHONY: xcheck scan-check

xcheck:
	FLOW_HOME=$(FLOW_HOME) bash scripts/reset_xcheck.sh --rtl $(XCHECK_RTL)

scan-check: $(if $(SCAN_NETLIST),,place)
	FLOW_HOME=$(FLOW_HOME) VARIANT=$(VARIANT) bash scripts/scan_shift.sh \
	  $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST))

# ============================================================================
# checks.mk
# Reset X, scan shift, latency, power ratio and SLVT share targets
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

# ----------------------------------------------------------------------------
# Latency, power ratios and SLVT share
# ----------------------------------------------------------------------------
# These targets start no flow stage. power-ratio and slvt-share read the
# databases of VARIANT as they stand, and fail when they are missing.
LATENCY_RTL  ?= $(or $(RTL_DIR),rtl)
POWER_CONFIG ?= signoff/vqe.toml
SLVT_ODB     ?= $(RESULTS)/6_final.odb

.PHONY: latency-check power-ratio slvt-share

latency-check:
	FLOW_HOME=$(FLOW_HOME) JOBS=$(NUM_CORES) bash scripts/latency_check.sh --rtl $(LATENCY_RTL)

power-ratio:
	python3 scripts/power_ratio.py --config $(POWER_CONFIG) --variant $(VARIANT) --jobs $(NUM_CORES)

slvt-share:
	SLVT_ODB=$(SLVT_ODB) openroad -exit -no_splash scripts/slvt_share.tcl

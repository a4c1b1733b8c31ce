# ============================================================================
# checks.mk
# Reset X, scan, latency, power, SLVT share and views targets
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

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# views-check starts no flow stage. It reads the views in VIEWS_DIR as they
# stand, times two abutted tiles at SS and at FF, compares the GDS with the
# LEF, and then checks that a copy of vqe.lef with one ring pin moved by a
# track fails both the Tcl and the GDS check. Each step writes its report,
# and the verdicts are read from the reports at the end. SIGNOFF_REPORT
# must come from the build that wrote the views, since the port budgets
# count from its mean clock arrivals.
VIEWS_DIR       ?= $(CURDIR)/build/views
SIGNOFF_REPORT  ?= build/signoff/base/report.json
SIGNOFF_CONFIG  ?= signoff/vqe.toml
VIEWS_CHECK_DIR := $(CURDIR)/build/views_check
VIEWS_FILES     := vqe.gds vqe.lef vqe.v vqe_SS.lib vqe_FF.lib vqe_SS.spef vqe_FF.spef \
                   vqe_SS.sdc vqe_FF.sdc vqe_shift_SS.sdc vqe_shift_FF.sdc
VIEWS_SHIFTED   := ring_out_data[100]

# $(1) corner, $(2) report name, $(3) further environment
define views_session
VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$(1) FLOW_HOME=$(FLOW_HOME) \
  SIGNOFF_REPORT=$(SIGNOFF_REPORT) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) \
  VIEWS_CHECK_REPORT=$(VIEWS_CHECK_DIR)/$(2).rpt $(3) \
  timeout 600 openroad -threads 2 -no_init -no_splash -exit scripts/views_check.tcl \
  > $(VIEWS_CHECK_DIR)/$(2).log 2>&1
endef

# $(1) LEF, $(2) report name
define views_gds_session
FLOW_HOME=$(FLOW_HOME) timeout 600 $(PYTHON_EXE) scripts/views_check_gds.py \
  --gds $(VIEWS_DIR)/vqe.gds --lef $(1) --report $(VIEWS_CHECK_DIR)/$(2).rpt \
  > $(VIEWS_CHECK_DIR)/$(2).log 2>&1
endef

.PHONY: views-check

views-check:
	@rm -rf $(VIEWS_CHECK_DIR)
	@mkdir -p $(VIEWS_CHECK_DIR)/shifted
	@missing=""; \
	for file in $(VIEWS_FILES); do [ -f $(VIEWS_DIR)/$$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "views-check FAIL: missing in $(VIEWS_DIR):$$missing"; exit 1; fi
	@if [ -z "$(PYTHON_EXE)" ]; then echo "views-check FAIL: PYTHON_EXE is not set"; exit 1; fi
	@if [ ! -f "$(SIGNOFF_REPORT)" ]; then echo "views-check FAIL: missing sign-off report $(SIGNOFF_REPORT)"; exit 1; fi
	-@$(call views_session,SS,views_SS)
	-@$(call views_session,FF,views_FF)
	-@$(call views_gds_session,$(VIEWS_DIR)/vqe.lef,views_gds)
	@python3 tests/cases/views/shift_ring_pin.py $(VIEWS_DIR)/vqe.lef $(VIEWS_CHECK_DIR)/shifted/vqe.lef \
	  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --pin '$(VIEWS_SHIFTED)'
	@$(call views_session,SS,shifted/views_SS,VIEWS_LEF=$(VIEWS_CHECK_DIR)/shifted/vqe.lef) || true
	@$(call views_gds_session,$(VIEWS_CHECK_DIR)/shifted/vqe.lef,shifted/views_gds) || true
	@cd $(VIEWS_CHECK_DIR); status=0; \
	for name in views_SS views_FF views_gds; do \
	  verdict=$$(tail -n 1 $$name.rpt 2>/dev/null); \
	  echo "$$name: $${verdict:-no verdict, see $$name.log}"; \
	  case "$$verdict" in "VIEWS CHECK PASS"|"VIEWS GDS CHECK PASS") ;; *) status=1 ;; esac; \
	done; \
	for name in shifted/views_SS shifted/views_gds; do \
	  verdict=$$(tail -n 1 $$name.rpt 2>/dev/null); \
	  case "$$verdict" in \
	    "VIEWS CHECK FAIL:"*"ring bits do not meet"*|"VIEWS GDS CHECK FAIL:"*"without an equal GDS shape"*) \
	      if grep -qF -- '$(VIEWS_SHIFTED)' $$name.rpt; then \
	        echo "$$name: fails on $(VIEWS_SHIFTED) as it must"; \
	      else \
	        echo "$$name: fails without naming $(VIEWS_SHIFTED)"; status=1; \
	      fi ;; \
	    *) echo "$$name: shifted pin not caught ($${verdict:-no verdict, see $$name.log})"; status=1 ;; \
	  esac; \
	done; \
	if [ $$status = 0 ]; then \
	  echo "views-check PASS: views pass at SS, FF and in the GDS, and the shifted pin fails"; \
	else \
	  echo "views-check FAIL: reports in $(VIEWS_CHECK_DIR)"; \
	fi; \
	exit $$status

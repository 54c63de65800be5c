# LEAKAGE ECO
# Threshold swaps on the released final database, in a build folder of its
# own. The released stages are not touched: the ECO's key follows the finish
# stage's key and its own scripts.
ECO_DIR      := $(PROJECT_ROOT)/eco
ECO_BUILD    ?= $(PROJECT_ROOT)/build/pilaster_icu_eco
ECO_STAMPS   := $(ECO_BUILD)/stamps
ECO_ORFS_RUN = env ICU_BUILD=$(ECO_BUILD) ICU_RELEASE=$(ICU_BUILD) PYTHON_EXE=$(FLOW_PYTHON) \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ECO_BUILD)/orfs \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(ICU_DONT_USE)'

LEAKAGE_KEY   := $(call stage_key,$(ECO_DIR)/leakage.tcl $(ECO_DIR)/threshold.tcl,$(FINISH_KEY))
LEAKAGE_STAMP := $(ECO_STAMPS)/leakage.$(LEAKAGE_KEY)

.PHONY: leakage_eco
leakage_eco: $(LEAKAGE_STAMP)

$(LEAKAGE_STAMP): | $(STAMPS)/finish.$(FINISH_KEY)
	rm -f $(ECO_STAMPS)/leakage.*
	rm -rf $(ECO_BUILD)/final
	mkdir -p $(ECO_STAMPS)
	$(ECO_ORFS_RUN) run RUN_SCRIPT=$(ECO_DIR)/leakage.tcl RUN_LOG_NAME_STEM=leakage
	touch $@

include $(ECO_DIR)/views.mk

# OWN CHECKS ON THE ECO'S DATABASE
# The clock figures and the port registers' arrival, as for the release.
.PHONY: eco_clock_report eco_port_insertion
eco_clock_report: $(LEAKAGE_STAMP)
	env ICU_CLOCK_INPUT=$(ECO_BUILD)/final/final.odb ICU_CLOCK_SPEF=$(ECO_BUILD)/final/final.spef \
	  $(ECO_ORFS_RUN) CORNERS=slow run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report

eco_port_stage = env ICU_PORT_CORNER=$(1) ICU_PORT_INPUT=$(ECO_BUILD)/final/final.odb \
  ICU_PORT_SPEF=$(ECO_BUILD)/final/final.spef $(ECO_ORFS_RUN) CORNERS=$(1) run \
  RUN_SCRIPT=$(PROJECT_ROOT)/scripts/port_insertion.tcl RUN_LOG_NAME_STEM=port_insertion_$(1)

eco_port_insertion: $(LEAKAGE_STAMP)
	$(call eco_port_stage,slow)
	$(call eco_port_stage,fast)

# Standard-cell leakage at SS and TT of the released and the ECO's database,
# with the workload's activity from the ECO's sign-off run.
.PHONY: leakage_report
leakage_report: $(LEAKAGE_STAMP)
	$(PYTHON) scripts/leakage_report.py --work build/leakage_report \
	  --activity build/signoff/pilaster_icu-leakage/activity/activity.tcl \
	  $(ICU_BUILD)/final/final.odb $(ECO_BUILD)/final/final.odb

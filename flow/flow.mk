FLOW_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT  := $(abspath $(FLOW_DIR)/..)
FLOW_THREADS  ?= 8
ICU_BUILD     ?= $(PROJECT_ROOT)/build/pilaster_icu
FLOW_PYTHON   ?= $(or $(PYTHON_EXE),python3)

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 has no scan twin.
ICU_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_RUN = env ICU_BUILD=$(ICU_BUILD) PYTHON_EXE=$(FLOW_PYTHON) \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ICU_BUILD)/orfs \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(ICU_DONT_USE)'
ORFS_RESULTS = $(ICU_BUILD)/orfs/results/asap7/pilaster_icu/base

# STAGE KEYS
# A stage is rebuilt when the content of its inputs changes, not their dates.
# Each key hashes the stage's own files with the key of the stage before it.
ifeq ($(origin VERILOG_FILES), undefined)
  ICU_RTL := $(shell $(FLOW_PYTHON) -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json $(PROJECT_ROOT) 2>/dev/null)
else
  ICU_RTL := $(VERILOG_FILES)
endif
# The RTL's names count from the checkout, so that its path does not key a build.
ICU_RTL_NAMES := $(patsubst $(PROJECT_ROOT)/%,%,$(ICU_RTL))
stage_key = $(firstword $(shell { cat $(1) /dev/null; echo '$(2)'; } | sha256sum))

# Synthesis reads only the clock period from the SDC, so only that line keys it.
SYNTH_PERIOD  := $(shell grep -h -- '-period' $(PROJECT_ROOT)/constraints/func.sdc)
SYNTH_KEY     := $(call stage_key,$(ICU_RTL) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl,$(ICU_DONT_USE) $(ICU_RTL_NAMES) $(SYNTH_PERIOD))
FLOORPLAN_KEY := $(call stage_key,$(FLOW_DIR)/stages.mk $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/libraries.tcl,$(SYNTH_KEY))
SCAN_KEY      := $(call stage_key,$(FLOW_DIR)/scan.tcl,$(FLOORPLAN_KEY))
PDN_KEY       := $(call stage_key,$(FLOW_DIR)/pdn.tcl,$(SCAN_KEY))
PLACE_KEY     := $(call stage_key,$(FLOW_DIR)/place.tcl $(PROJECT_ROOT)/constraints/func.sdc,$(PDN_KEY))

STAMPS := $(ICU_BUILD)/stamps

.PHONY: synth floorplan scan_swap pdn place flow_clean
synth:     $(STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
scan_swap: $(STAMPS)/scan.$(SCAN_KEY)
pdn:       $(STAMPS)/pdn.$(PDN_KEY)
place:     $(STAMPS)/place.$(PLACE_KEY)

# SYNTHESIS
$(STAMPS)/synth.$(SYNTH_KEY):
	@test -n "$(ICU_RTL)" || { echo "no RTL file list: design.json is missing or empty"; exit 1; }
	rm -f $(STAMPS)/synth.* $(ICU_BUILD)/synth.v
	mkdir -p $(STAMPS)
	$(ORFS_RUN) clean_synth
	$(ORFS_RUN) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $(ICU_BUILD)/synth.v
	touch $@

# OWN STAGES
# Each runs one script in the environment that the ORFS configuration sets up.
run_stage = $(ORFS_RUN) run RUN_SCRIPT=$(FLOW_DIR)/$(1).tcl RUN_LOG_NAME_STEM=$(1)

$(STAMPS)/floorplan.$(FLOORPLAN_KEY): | $(STAMPS)/synth.$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan.* $(ICU_BUILD)/floorplan.odb
	$(call run_stage,floorplan)
	touch $@

$(STAMPS)/scan.$(SCAN_KEY): | $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/scan.* $(ICU_BUILD)/scan.odb
	$(call run_stage,scan)
	touch $@

$(STAMPS)/pdn.$(PDN_KEY): | $(STAMPS)/scan.$(SCAN_KEY)
	rm -f $(STAMPS)/pdn.* $(ICU_BUILD)/pdn.odb
	$(call run_stage,pdn)
	touch $@

$(STAMPS)/place.$(PLACE_KEY): | $(STAMPS)/pdn.$(PDN_KEY)
	rm -f $(STAMPS)/place.* $(ICU_BUILD)/global_place.odb $(ICU_BUILD)/placed.odb
	$(call run_stage,place)
	touch $@

# CHECKS
# Any script, run in the same environment: make -f flow/flow.mk flow_script FLOW_SCRIPT=path
.PHONY: flow_script check_floorplan outline
flow_script:
	$(ORFS_RUN) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPT)) RUN_LOG_NAME_STEM=$(basename $(notdir $(FLOW_SCRIPT)))

check_floorplan: place
	env ICU_CHECK_INPUT=$(ICU_BUILD)/placed.odb $(ORFS_RUN) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan

# Outline for the placed cell area at the target utilization, to be written
# into ICU_DIE_SIZE at RTL freeze.
outline: place
	env ICU_CHECK_INPUT=$(ICU_BUILD)/placed.odb $(ORFS_RUN) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/scripts/frozen_outline.py RUN_LOG_NAME_STEM=frozen_outline

flow_clean:
	rm -rf $(ICU_BUILD)/orfs $(STAMPS) $(ICU_BUILD)/synth.v $(ICU_BUILD)/*.odb

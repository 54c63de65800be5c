# STAGE KEYS
# Keyed as the stages of flow.mk: each key hashes the stage's own files with
# the key of the stage before it, so a new placement rebuilds every stage here.
CTS_KEY     := $(call stage_key,$(FLOW_DIR)/cts.tcl,$(PLACE_KEY))
GROUTE_KEY  := $(call stage_key,$(FLOW_DIR)/groute.tcl,$(CTS_KEY))
ROUTE_KEY   := $(call stage_key,$(FLOW_DIR)/route.tcl,$(GROUTE_KEY))
ECO_KEY     := $(call stage_key,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/clock_trim.tcl,$(ROUTE_KEY))
VT_ECO_KEY  := $(call stage_key,$(FLOW_DIR)/vt_eco.tcl $(FLOW_DIR)/threshold.tcl,$(ECO_KEY))
LEAKAGE_KEY := $(call stage_key,$(FLOW_DIR)/leakage.tcl $(FLOW_DIR)/threshold.tcl,$(VT_ECO_KEY))
FINISH_KEY  := $(call stage_key,$(FLOW_DIR)/finish.tcl,$(LEAKAGE_KEY))
VIEWS_FILES := $(FLOW_DIR)/views.tcl $(FLOW_DIR)/block_model.tcl $(FLOW_DIR)/libraries.tcl \
  $(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/constraints/shift.sdc
VIEWS_KEY   := $(call stage_key,$(VIEWS_FILES),$(FINISH_KEY))

.PHONY: cts groute route eco vt_eco leakage finish views clock_report port_insertion
cts:     $(STAMPS)/cts.$(CTS_KEY)
groute:  $(STAMPS)/groute.$(GROUTE_KEY)
route:   $(STAMPS)/route.$(ROUTE_KEY)
eco:     $(STAMPS)/eco.$(ECO_KEY)
vt_eco:  $(STAMPS)/vt_eco.$(VT_ECO_KEY)
leakage: $(STAMPS)/leakage.$(LEAKAGE_KEY)
finish:  $(STAMPS)/finish.$(FINISH_KEY)
views:   $(STAMPS)/views.$(VIEWS_KEY)

# CLOCK TREE, ROUTING AND FINISH
$(STAMPS)/cts.$(CTS_KEY): | $(STAMPS)/place.$(PLACE_KEY)
	rm -f $(STAMPS)/cts.* $(ICU_BUILD)/cts.odb
	$(call run_stage,cts)
	touch $@

$(STAMPS)/groute.$(GROUTE_KEY): | $(STAMPS)/cts.$(CTS_KEY)
	rm -f $(STAMPS)/groute.* $(ICU_BUILD)/groute.odb $(ICU_BUILD)/groute_congested.odb
	$(call run_stage,groute)
	touch $@

$(STAMPS)/route.$(ROUTE_KEY): | $(STAMPS)/groute.$(GROUTE_KEY)
	rm -f $(STAMPS)/route.* $(ICU_BUILD)/route.odb
	$(call run_stage,route)
	touch $@

# Repairs on the routed database, as a scripted stage
$(STAMPS)/eco.$(ECO_KEY): | $(STAMPS)/route.$(ROUTE_KEY)
	rm -f $(STAMPS)/eco.* $(ICU_BUILD)/eco.odb
	$(call run_stage,eco)
	touch $@

# Threshold swaps on the routed database: no cell or wire moves
$(STAMPS)/vt_eco.$(VT_ECO_KEY): | $(STAMPS)/eco.$(ECO_KEY)
	rm -f $(STAMPS)/vt_eco.* $(ICU_BUILD)/vt_eco.odb
	$(call run_stage,vt_eco)
	touch $@

# Slower thresholds where the slack allows: no cell or wire moves
$(STAMPS)/leakage.$(LEAKAGE_KEY): | $(STAMPS)/vt_eco.$(VT_ECO_KEY)
	rm -f $(STAMPS)/leakage.* $(ICU_BUILD)/leakage.odb
	$(call run_stage,leakage)
	touch $@

$(STAMPS)/finish.$(FINISH_KEY): | $(STAMPS)/leakage.$(LEAKAGE_KEY)
	rm -f $(STAMPS)/finish.*
	rm -rf $(ICU_BUILD)/final
	$(call run_stage,finish)
	touch $@

# HAND-OFF VIEWS
# One session for each corner, part and mode. A corner's func model session
# extracts its SPEF, and the shift model session of that corner reads it. The
# slow func session also writes the abstract and the netlist. Each mode's SDC
# is written in a session of its own on the slow corner's SPEF. With make -j2
# the two corners run side by side.
VIEW_SESSIONS := $(STAMPS)/view_sessions.$(VIEWS_KEY)
view_stage = env ICU_VIEW_PART=$(2) ICU_VIEW_MODE=$(3) $(ORFS_RUN) CORNERS=$(1) run \
  RUN_SCRIPT=$(FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views_$(1)_$(2)_$(3)

$(VIEW_SESSIONS)/start: | $(STAMPS)/finish.$(FINISH_KEY)
	rm -rf $(STAMPS)/views.* $(STAMPS)/view_sessions.* $(ICU_BUILD)/views
	mkdir -p $(@D)
	touch $@

$(VIEW_SESSIONS)/slow_model_func $(VIEW_SESSIONS)/fast_model_func: $(VIEW_SESSIONS)/%_model_func: $(VIEW_SESSIONS)/start
	$(call view_stage,$*,model,func)
	touch $@

$(VIEW_SESSIONS)/slow_model_shift $(VIEW_SESSIONS)/fast_model_shift: $(VIEW_SESSIONS)/%_model_shift: $(VIEW_SESSIONS)/%_model_func
	$(call view_stage,$*,model,shift)
	touch $@

$(VIEW_SESSIONS)/slow_sdc_func $(VIEW_SESSIONS)/slow_sdc_shift: $(VIEW_SESSIONS)/slow_sdc_%: $(VIEW_SESSIONS)/slow_model_func
	$(call view_stage,slow,sdc,$*)
	touch $@

$(STAMPS)/views.$(VIEWS_KEY): $(addprefix $(VIEW_SESSIONS)/,slow_model_func fast_model_func \
  slow_model_shift fast_model_shift slow_sdc_func slow_sdc_shift)
	touch $@

# CLOCK TREE TARGETS
# Skew and insertion at SS on the routed tree, with the slow corner alone and
# the parasitics that the finish stage extracted.
clock_report: finish
	env ICU_CLOCK_INPUT=$(ICU_BUILD)/final/final.odb ICU_CLOCK_SPEF=$(ICU_BUILD)/final/final.spef \
	  $(ORFS_RUN) CORNERS=slow run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report

# Mean clock arrival at the port registers, one session for each corner, both
# on the parasitics that the finish stage extracted.
port_stage = env ICU_PORT_CORNER=$(1) ICU_PORT_INPUT=$(ICU_BUILD)/final/final.odb \
  ICU_PORT_SPEF=$(ICU_BUILD)/final/final.spef $(ORFS_RUN) CORNERS=$(1) run \
  RUN_SCRIPT=$(PROJECT_ROOT)/scripts/port_insertion.tcl RUN_LOG_NAME_STEM=port_insertion_$(1)

port_insertion: finish
	$(call port_stage,slow)
	$(call port_stage,fast)

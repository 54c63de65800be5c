ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# VIEWS KEY
# Keyed on the view writers, the SDC of both modes and the libraries they
# load, with the key of the leakage stage before them.
ECO_VIEWS_FILES := $(ECO_DIR)/views.tcl $(ECO_DIR)/block_model.tcl \
  $(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/constraints/shift.sdc $(PROJECT_ROOT)/flow/libraries.tcl
ECO_VIEWS_KEY   := $(call stage_key,$(ECO_VIEWS_FILES),$(LEAKAGE_KEY))
ECO_VIEWS_STAMP := $(ECO_BUILD)/stamps/views.$(ECO_VIEWS_KEY)
ECO_VIEWS_DONE  := $(ECO_BUILD)/stamps/view_sessions.$(ECO_VIEWS_KEY)

.PHONY: eco_views
eco_views: $(ECO_VIEWS_STAMP)

# SESSIONS
# One session for each corner, part and mode. The functional model session
# of a corner extracts its SPEF and the shift session reads it, and the slow
# functional session also writes the abstract and the netlist. Each mode's
# SDC is written in a session of its own on the slow corner's SPEF. With
# make -j2 the two corners run side by side.
eco_view_session = env ICU_VIEW_PART=$(2) ICU_VIEW_MODE=$(3) $(ECO_ORFS_RUN) CORNERS=$(1) run \
  RUN_SCRIPT=$(ECO_DIR)/views.tcl RUN_LOG_NAME_STEM=eco_views_$(1)_$(2)_$(3)

$(ECO_VIEWS_DONE)/start: | $(ECO_BUILD)/stamps/leakage.$(LEAKAGE_KEY)
	rm -rf $(ECO_BUILD)/stamps/views.* $(ECO_BUILD)/stamps/view_sessions.* $(ECO_BUILD)/views
	mkdir -p $(@D)
	touch $@

$(ECO_VIEWS_DONE)/slow_model_func $(ECO_VIEWS_DONE)/fast_model_func: $(ECO_VIEWS_DONE)/%_model_func: $(ECO_VIEWS_DONE)/start
	$(call eco_view_session,$*,model,func)
	touch $@

$(ECO_VIEWS_DONE)/slow_model_shift $(ECO_VIEWS_DONE)/fast_model_shift: $(ECO_VIEWS_DONE)/%_model_shift: $(ECO_VIEWS_DONE)/%_model_func
	$(call eco_view_session,$*,model,shift)
	touch $@

$(ECO_VIEWS_DONE)/slow_sdc_func $(ECO_VIEWS_DONE)/slow_sdc_shift: $(ECO_VIEWS_DONE)/slow_sdc_%: $(ECO_VIEWS_DONE)/slow_model_func
	$(call eco_view_session,slow,sdc,$*)
	touch $@

$(ECO_VIEWS_STAMP): $(addprefix $(ECO_VIEWS_DONE)/,slow_model_func fast_model_func slow_model_shift \
  fast_model_shift slow_sdc_func slow_sdc_shift)
	touch $@

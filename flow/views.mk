VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_SETTINGS := $(call hashed,flow/views.tcl flow/settings.tcl flow/corners.tcl tools/layout.mk)

VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef \
    $(VIEWS_DIR)/timing_$(corner).rpt) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)

.PHONY: views check-views

# hand-off views, all from the final database
CHECK_VIEWS = tclsh scripts/check_views.tcl $(TOP) $(VIEWS_DIR) $(BUILD)/final

views: $(VIEW_FILES)
	$(CHECK_VIEWS)

check-views:
	$(CHECK_VIEWS)

# parasitics, timing model and func timing of one corner
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/timing_%.rpt: $(FINAL_DEF) $(VIEW_SETTINGS) \
  $(call hashed,constraints/views.sdc constraints/func.sdc $(SDC))
	@mkdir -p $(VIEWS_DIR)/log/$*
	VIEW=$* $(call run_layout,views,views/log/$*)

# constraints of one mode
$(VIEWS_DIR)/$(TOP)_%.sdc: $(FINAL_DEF) $(VIEWS_DIR)/$(TOP)_ss.spef $(VIEWS_DIR)/$(TOP)_ff.spef $(VIEW_SETTINGS)
	@mkdir -p $(VIEWS_DIR)/log/$*
	VIEW=$* $(call run_layout,views,views/log/$*)

$(VIEWS_DIR)/$(TOP)_func.sdc: $(call hashed,constraints/func.sdc $(SDC))
$(VIEWS_DIR)/$(TOP)_shift.sdc: $(call hashed,constraints/shift.sdc)

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(FINAL_DEF) $(VIEW_SETTINGS)
	@mkdir -p $(VIEWS_DIR)/log/abstract
	VIEW=abstract $(call run_layout,views,views/log/abstract)

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func func850 shift
VIEW_TIMING := func_ss func_tt func_ff func850_ss func850_ff shift_ss shift_ff
VIEW_SETTINGS := $(call hashed,flow/views.tcl flow/settings.tcl flow/outline_$(OUTLINE).tcl flow/corners.tcl tools/layout.mk)

VIEW_REPORTS := $(foreach timing,$(VIEW_TIMING),$(VIEWS_DIR)/timing_$(timing).rpt)
VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) $(VIEW_REPORTS)
VIEW_MANIFEST := $(VIEWS_DIR)/manifest.txt

.PHONY: views check-views

# hand-off views, all from the final layout
CHECK_VIEWS = tclsh scripts/check_views.tcl $(TOP) $(VIEWS_DIR) $(BUILD)/final

views: $(VIEW_MANIFEST)
	$(CHECK_VIEWS)

check-views:
	$(CHECK_VIEWS)

$(VIEW_MANIFEST): $(VIEW_FILES) $(call hashed,scripts/views_manifest.py)
	python3 scripts/views_manifest.py write $(VIEWS_DIR) $(notdir $(VIEW_FILES)) > $@

# one step that writes views
# The record of the commit and the final DEF that a step starts from replaces the last
# one only when the step succeeds, so a failed step leaves its old views marked as such.
define view_step
@mkdir -p $(VIEWS_DIR)/log/$(1)
python3 scripts/views_manifest.py record $(FINAL_DEF) $(2) > $(VIEWS_DIR)/log/$(1)/source.new
$(3)
mv $(VIEWS_DIR)/log/$(1)/source.new $(VIEWS_DIR)/log/$(1)/source.txt
endef

view_session = $(call view_step,$(1),$(2),VIEW=$(1) THREADS=$(THREADS) $(call run_layout,views,views/log/$(1)))

# parasitics and timing model of one corner
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(FINAL_DEF) $(VIEW_SETTINGS) \
  $(call hashed,scripts/extract_parasitics.tcl constraints/views.sdc $(SDC))
	$(call view_session,$*,$(TOP)_$*.lib $(TOP)_$*.spef)

# timing of one mode at one corner
$(VIEWS_DIR)/timing_%.rpt: $(FINAL_DEF) $(VIEW_SETTINGS)
	$(call view_session,$*,timing_$*.rpt)

$(filter %_ss.rpt,$(VIEW_REPORTS)): $(VIEWS_DIR)/$(TOP)_ss.spef
$(filter %_tt.rpt,$(VIEW_REPORTS)): $(VIEWS_DIR)/$(TOP)_tt.spef
$(filter %_ff.rpt,$(VIEW_REPORTS)): $(VIEWS_DIR)/$(TOP)_ff.spef
$(filter $(VIEWS_DIR)/timing_func_% $(VIEWS_DIR)/timing_func850_%,$(VIEW_REPORTS)): $(call hashed,constraints/func.sdc $(SDC))
$(filter $(VIEWS_DIR)/timing_shift_%,$(VIEW_REPORTS)): $(call hashed,constraints/shift.sdc)

# constraints of one mode
$(VIEWS_DIR)/$(TOP)_%.sdc: $(FINAL_DEF) $(VIEWS_DIR)/$(TOP)_ss.spef $(VIEWS_DIR)/$(TOP)_ff.spef $(VIEW_SETTINGS)
	$(call view_session,$*,$(TOP)_$*.sdc)

$(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_func850.sdc: $(call hashed,constraints/func.sdc $(SDC))
$(VIEWS_DIR)/$(TOP)_shift.sdc: $(call hashed,constraints/shift.sdc)

# abstract and netlist
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(FINAL_DEF) $(VIEW_SETTINGS)
	$(call view_session,abstract,$(TOP).lef $(TOP).v)

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	$(call view_step,gds,$(TOP).gds,cp $< $@)

include tools/layout.mk

LAYOUT_SETTINGS := flow/settings.tcl flow/checks.tcl tools/layout.mk
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb
POWER_DB := $(BUILD)/power/$(TOP).odb
GLOBAL_PLACE_DB := $(BUILD)/global_place/$(TOP).odb
SCAN_DB := $(BUILD)/scan/$(TOP).odb

.PHONY: place congestion picture

place: $(PLACED_DEF)

$(FLOORPLAN_DB): $(NETLIST) $(call hashed,flow/floorplan.tcl $(LAYOUT_SETTINGS))
	@mkdir -p $(@D)
	$(call run_layout,floorplan,floorplan)

$(POWER_DB): $(FLOORPLAN_DB) $(call hashed,flow/power.tcl $(LAYOUT_SETTINGS))
	@mkdir -p $(@D)
	$(call run_layout,power,power)

$(GLOBAL_PLACE_DB): $(POWER_DB) $(call hashed,flow/global_place.tcl $(SDC) $(LAYOUT_SETTINGS))
	@mkdir -p $(@D)
	$(call run_layout,global_place,global_place)

$(SCAN_DB): $(GLOBAL_PLACE_DB) $(call hashed,flow/scan_stitch.tcl $(LAYOUT_SETTINGS))
	@mkdir -p $(@D)
	$(call run_layout,scan_stitch,scan)

$(PLACED_DEF): $(SCAN_DB) $(call hashed,flow/detail_place.tcl $(SDC) $(LAYOUT_SETTINGS))
	@mkdir -p $(@D)
	$(call run_layout,detail_place,place)

# global routing of the placed layout, for its overflow only
congestion: $(BUILD)/place/congestion.rpt

$(BUILD)/place/congestion.rpt: $(PLACED_DEF) $(call hashed,flow/congestion.tcl $(LAYOUT_SETTINGS))
	$(call run_layout,congestion,place)

# floorplan and scan targets on the placed layout
CHECK_FLOORPLAN = openroad -no_splash -exit scripts/check_floorplan.tcl

# the picture in the readme
picture: $(PLACED_DEF) $(call hashed,scripts/picture.tcl)
	openroad -no_splash -exit scripts/picture.tcl

CTS_DB := $(BUILD)/cts/$(TOP).odb
CORNER_SETTINGS := flow/corners.tcl scripts/clock_report.tcl

.PHONY: cts

cts: $(CTS_DB)

$(CTS_DB): $(PLACED_DEF) $(call hashed,flow/clock_tree.tcl $(SDC) $(LAYOUT_SETTINGS) $(CORNER_SETTINGS))
	@mkdir -p $(@D)
	$(call run_layout,clock_tree,cts)

include tools/layout.mk

LAYOUT_SETTINGS := flow/settings.tcl flow/outline_$(OUTLINE).tcl flow/checks.tcl tools/layout.mk tools/layout_hooks.tcl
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

$(GLOBAL_PLACE_DB): $(POWER_DB) $(call hashed,flow/global_place.tcl flow/spares.tcl $(SDC) $(LAYOUT_SETTINGS))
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

# the picture in the readme, of the routed layout of each outline
picture: $(BUILD)/final/$(TOP).def $(call hashed,scripts/picture.tcl)
	LAYOUT_PNG=doc/layout$(OUTLINE_SUFFIX).png openroad -no_splash -exit scripts/picture.tcl

CTS_DB := $(BUILD)/cts/$(TOP).odb
CORNER_SETTINGS := flow/corners.tcl flow/shares.tcl scripts/clock_report.tcl

.PHONY: cts

cts: $(CTS_DB)

$(CTS_DB): $(PLACED_DEF) $(call hashed,flow/clock_tree.tcl $(SDC) $(LAYOUT_SETTINGS) $(CORNER_SETTINGS))
	@mkdir -p $(@D)
	$(call run_layout,clock_tree,cts)

GLOBAL_ROUTE_DB := $(BUILD)/global_route/$(TOP).odb

.PHONY: global_route

global_route: $(GLOBAL_ROUTE_DB)

$(GLOBAL_ROUTE_DB): $(CTS_DB) $(call hashed,flow/global_route.tcl $(SDC) $(LAYOUT_SETTINGS) $(CORNER_SETTINGS))
	@mkdir -p $(@D)
	$(call run_layout,global_route,global_route)

ROUTE_DB := $(BUILD)/route/$(TOP).odb

.PHONY: route

route: $(ROUTE_DB)

$(ROUTE_DB): $(GLOBAL_ROUTE_DB) $(call hashed,flow/detail_route.tcl $(SDC) $(LAYOUT_SETTINGS) $(CORNER_SETTINGS))
	@mkdir -p $(@D)
	$(call run_layout,detail_route,route)

FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_GDS := $(BUILD)/final/$(TOP).gds
FINAL_LYT := $(BUILD)/final/$(TOP).lyt
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

.PHONY: final gds clock-report

final: $(FINAL_DEF) $(FINAL_GDS)

gds: $(FINAL_GDS)

$(FINAL_DEF): $(ROUTE_DB) $(call hashed,flow/final.tcl constraints/func.sdc $(SDC) $(LAYOUT_SETTINGS) $(CORNER_SETTINGS))
	@mkdir -p $(@D)
	$(call run_layout,final,final)

# The technology's LEF paths count from the folder of the DEF, so the copy names them in full.
$(FINAL_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(LEF_FILES),<lef-files>$(lef)</lef-files>)|' \
	  -e 's|<base-path>.*</base-path>|<base-path>$(PLATFORM_DIR)/KLayout/</base-path>|' $< > $@

# The SRAMs have no layout in the kit and stay empty cells.
$(FINAL_GDS): $(FINAL_DEF) $(FINAL_LYT)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(FINAL_DEF) \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd tech_file=$(FINAL_LYT) \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/final/gds.log

clock-report: $(FINAL_DEF)
	openroad -no_splash -exit scripts/clock_report.tcl 2>&1 | tee $(BUILD)/final/clock_report.log

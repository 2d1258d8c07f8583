LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# slow corner in lvt and slvt, the macro last because its library is in ns
LIBERTY := $(foreach vt,LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram7_128x64.lib

LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LEF_DIR)/fakeram7_128x64.lef

SLVT_PRICE ?= 0.5
EQCHECK_WALL ?= 900

# synthesis
SYNTHESIZE = SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=constraints/func.sdc RTL="$(RTL)" THREADS=$(THREADS) \
  SLVT_PRICE=$(SLVT_PRICE) PLATFORM_DIR=$(PLATFORM_DIR) \
  gatesyn tools/synthesis.tcl 2>&1 | tee $(SYNTH_DIR)/synthesis.log

# equivalence
# the scan outputs are compared nowhere, since the chains exist only in the netlist
EQ_REFERENCE = gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out \
  --findings $(EQ_DIR)/in/reference.findings --threads $(THREADS) -o $(EQ_DIR)/in/reference.v $(RTL)

EQ_JOB = sed -e 's|@TOP@|$(TOP)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQCHECK_WALL)|' \
  -e "s|@LIBERTY@|$(foreach lib,$(LIBERTY),'$(lib)',)|" -e 's|,]|]|' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml

EQUIVALENCE = cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml
EQUIVALENCE_FILES := tools/eqcheck.yaml tools/tools.mk

# the placed netlist, as the router's database holds it
DEF_TO_VERILOG = LEF="$(LEF)" DEF=$(PLACED_DEF) VERILOG=$(EQ_DIR)/placed.v \
  laypnr -no_splash -threads $(THREADS) -exit tools/def_to_verilog.tcl > $(EQ_DIR)/def_to_verilog.log 2>&1

# cells by unit, from a synthesis that keeps every module's border
UNIT_CELLS = UNIT_DIR=$(UNIT_DIR) SYNTH_SDC=constraints/func.sdc RTL="$(RTL)" THREADS=$(THREADS) \
  SLVT_PRICE=$(SLVT_PRICE) PLATFORM_DIR=$(PLATFORM_DIR) \
  gatesyn tools/unit_cells.tcl > $(UNIT_DIR)/synthesis.log 2>&1 && \
  python3 tools/unit_cells.py $(UNIT_DIR)/units.v | tee $(UNIT_DIR)/units.rpt

include tools/poppy.mk

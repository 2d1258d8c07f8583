SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := turin_mvdr
BUILD := build/$(TOP)
THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL),)
RTL := $(sort $(wildcard rtl/*.sv))
endif

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
SDC := constraints/func.sdc constraints/flow.sdc
PLACED_DEF := $(BUILD)/place/$(TOP).def
EQ_DIR := $(BUILD)/equivalence
EQ_NETLIST ?= $(EQ_DIR)/placed.v
SIGNOFF := signoff/$(TOP).toml
STANDARD_SIGNOFF := signoff/$(TOP)_850.toml

include tools/tools.mk

.PHONY: all ci model units unit-cells synth equivalence bench early check-floorplan signoff eco-base feed-points clean FORCE

all: ci

ci:
	$(MAKE) model
	$(MAKE) units
	$(MAKE) bench
	$(MAKE) bench-assertions
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) revision-ties
	$(MAKE) check-spares
	$(MAKE) equivalence
	$(MAKE) early

# stages rebuild when the content of an input changes, not its time
HASH_DIR := build/hash
hashed = $(patsubst %,$(HASH_DIR)/%.sha1,$(1))

$(HASH_DIR)/%.sha1: % FORCE
	@mkdir -p $(@D)
	@sha1sum $< | cmp -s - $@ || sha1sum $< > $@

FORCE:

-include flow/layout.mk
-include scripts/own.mk
-include flow/views.mk
# a metal-only change, named by ECO_NAME after its folder in eco/
ifneq ($(ECO_NAME),)
include eco/eco.mk
endif

# synthesis
synth: $(NETLIST)

$(NETLIST): $(call hashed,$(RTL) constraints/func.sdc constraints/flow.sdc tools/synthesis.tcl tools/tools.mk scripts/slvt_share.py)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE)
	python3 scripts/slvt_share.py $@

# cells of each unit, for the size table of the specification
UNIT_DIR := $(BUILD)/units

unit-cells:
	@mkdir -p $(UNIT_DIR)
	$(UNIT_CELLS)

# equivalence of the rtl and the last netlist
EQ_STAMP := $(EQ_DIR)/$(notdir $(EQ_NETLIST)).equivalent

equivalence: $(EQ_STAMP)

$(EQ_DIR)/placed.v: $(PLACED_DEF)
	@mkdir -p $(EQ_DIR)
	$(DEF_TO_VERILOG)

$(EQ_STAMP): $(EQ_NETLIST) $(NETLIST) $(call hashed,$(RTL) $(EQUIVALENCE_FILES) scripts/remove_output.py)
	rm -rf $(EQ_DIR)/in $@
	mkdir -p $(EQ_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	python3 scripts/remove_output.py $(TOP) scan_out $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
	$(EQ_REFERENCE)
	$(EQ_JOB)
	$(EQUIVALENCE)
	touch $@

# reference model self-test and the committed vectors against a fresh run
model:
	python3 model/mvdr_model.py
	python3 model/make_cases.py --check

# unit testbenches of the lane, the reciprocal unit, the beam output and the core
units:
	tests/unit/run.sh build/unit
	tests/unit/beam_output.sh build/unit
	tests/unit/mvdr_core.sh build/unit

# sign-off checks
bench:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/bench

check-floorplan: $(PLACED_DEF)
	$(if $(CHECK_FLOORPLAN),$(CHECK_FLOORPLAN),$(error CHECK_FLOORPLAN is not set by flow/layout.mk))

early: $(PLACED_DEF)
	signoff run $(SIGNOFF) --early $(PLACED_DEF) -j $(THREADS) --out build/signoff/early

# the whole sign-off of both grades, then the project's own checks and the hand-off
# views, all of which run even when one fails (SIGNOFF_FLAGS=--record renews
# runs/signoff.csv)
signoff: $(NETLIST) $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).gds
	status=0; \
	python3 scripts/feed_points.py $(BUILD)/final/$(TOP).def signoff/feed_points.toml --check || status=1; \
	signoff run $(SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(STANDARD_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k check-floorplan scan-shift reset-x bench-assertions stall-probes placed-cells views abstract-pins \
	  clock-report revision-ties check-spares REVISION_STAGE=final SPARES_DEF=$(BUILD)/final/$(TOP).def \
	  || status=1; \
	exit $$status

# the released base of metal-only changes: the rebuilt final DEF must be the one in
# eco/base.sha256, or an ECO build stops here
eco-base: $(BUILD)/final/$(TOP).def
	sha256sum --check --strict eco/base.sha256

# supply feed points of the IR drop analysis, where the SoC's M8 straps cross the M7 pins
feed-points: $(BUILD)/final/$(TOP).def
	python3 scripts/feed_points.py $< signoff/feed_points.toml

clean:
	rm -rf $(BUILD) $(HASH_DIR) build/signoff

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := turin_mvdr
THREADS ?= 4

# OUTLINE selects the layout: the released 5:1 block, or the 2:1 derivative, whose
# build folder and sign-off configurations carry its name.
OUTLINE ?= 5to1
export OUTLINE
ifeq ($(OUTLINE),5to1)
LAYOUT := $(TOP)
OUTLINE_SUFFIX :=
else
LAYOUT := $(TOP)_$(OUTLINE)
OUTLINE_SUFFIX := _$(OUTLINE)
endif
ifeq ($(wildcard flow/outline_$(OUTLINE).tcl),)
$(error no outline $(OUTLINE) in flow/)
endif
BUILD := build/$(LAYOUT)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL),)
RTL := $(sort $(wildcard rtl/*.sv))
endif

# one synthesis serves both outlines
SYNTH_DIR := build/$(TOP)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
SDC := constraints/func.sdc constraints/flow.sdc
PLACED_DEF := $(BUILD)/place/$(TOP).def
EQ_DIR := $(BUILD)/equivalence
EQ_NETLIST ?= $(EQ_DIR)/placed.v
SIGNOFF := signoff/$(LAYOUT).toml
STANDARD_SIGNOFF := signoff/$(LAYOUT)_850.toml
FEED_POINTS := signoff/feed_points$(OUTLINE_SUFFIX).toml

include tools/tools.mk

.PHONY: all ci ci-layout placed-base model units unit-cells synth equivalence bench early check-floorplan signoff signoff-layout eco-base feed-points clean FORCE

all: ci

# The testbenches, the layouts and the patched testbenches run side by side, after the
# patched sources that share their inputs' checksums are made.
ci:
	$(MAKE) model
	for change in $(ECO_NAMES); do $(MAKE) ECO_NAME=$$change eco-source; done
	$(MAKE) -j3 ci-function ci-layouts ci-changes

.PHONY: ci-function ci-layouts ci-changes

ci-function:
	$(MAKE) units
	$(MAKE) bench
	$(MAKE) bench-assertions

ci-layouts:
	$(MAKE) synth
	$(MAKE) OUTLINE=5to1 ci-layout placed-base
	$(MAKE) OUTLINE=2to1 ci-layout

ci-changes:
	for change in $(ECO_NAMES); do $(MAKE) ECO_NAME=$$change eco-bench; done

# one outline through global placement, its checks, equivalence and the early sign-off
ci-layout:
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
-include scripts/soc.mk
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
	python3 model/make_clip_cases.py --check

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
	signoff run $(SIGNOFF) --early $(PLACED_DEF) -j $(THREADS) --out build/signoff/$(LAYOUT)/early

# the whole sign-off of both outlines at both grades, then each layout's own checks and
# hand-off views, and last the testbench's bound checks, all of which run even when one
# fails (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
# SIGNOFF_FLAGS_<configuration>, where it is defined, replaces SIGNOFF_FLAGS for that
# one configuration, for example to run a grade that stays open without --release.
signoff_flags = $(if $(filter undefined,$(origin SIGNOFF_FLAGS_$(1))),$(SIGNOFF_FLAGS),$(SIGNOFF_FLAGS_$(1)))

# Each outline's base and then its metal-only changes are signed off in turn, and with
# SIDE_BY_SIDE=1 the two outlines run at once on THREADS cores each. The netlists that
# both share are made first.
ECO_NAMES := steer_refusal
SIDE_BY_SIDE ?= 0

signoff:
	status=0; \
	$(MAKE) synth || exit 1; \
	for change in $(ECO_NAMES); do \
	  $(MAKE) ECO_NAME=$$change eco-source eco-synth; \
	done; \
	if [ "$(SIDE_BY_SIDE)" = 1 ]; then \
	  $(MAKE) -k -j2 signoff-5to1 signoff-2to1 || status=1; \
	else \
	  $(MAKE) -k signoff-5to1 || status=1; \
	  $(MAKE) -k signoff-2to1 || status=1; \
	fi; \
	for change in $(ECO_NAMES); do \
	  $(MAKE) ECO_NAME=$$change eco-function || status=1; \
	done; \
	$(MAKE) -k bench-assertions stall-probes || status=1; \
	exit $$status

.PHONY: signoff-5to1 signoff-2to1

signoff-5to1 signoff-2to1: signoff-%:
	status=0; \
	$(MAKE) OUTLINE=$* signoff-layout || status=1; \
	for change in $(ECO_NAMES); do \
	  $(MAKE) OUTLINE=$* ECO_NAME=$$change eco-signoff || status=1; \
	done; \
	exit $$status

signoff-layout: $(NETLIST) $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).gds
	status=0; \
	python3 scripts/feed_points.py $(BUILD)/final/$(TOP).def $(FEED_POINTS) --check || status=1; \
	signoff run $(SIGNOFF) -j $(THREADS) $(call signoff_flags,$(LAYOUT)) || status=1; \
	signoff run $(STANDARD_SIGNOFF) -j $(THREADS) $(call signoff_flags,$(LAYOUT)_850) || status=1; \
	$(MAKE) -k check-floorplan scan-shift reset-x placed-cells views abstract-pins \
	  clock-report revision-ties check-spares eco-base REVISION_STAGE=final SPARES_DEF=$(BUILD)/final/$(TOP).def \
	  || status=1; \
	exit $$status

# the released base of metal-only changes: the rebuilt final DEF must be the one in
# eco/base.sha256 (eco/base_2to1.sha256 for the derivative), or an ECO build stops here
ECO_BASE := eco/base$(OUTLINE_SUFFIX).sha256

eco-base: $(BUILD)/final/$(TOP).def
	sha256sum --check --strict $(ECO_BASE)

# The placed DEF of the 5:1 block is held to release 1.3's in every run of CI, so that a
# change of the shared stage scripts that moves or renames one of its objects is found
# at placement.
placed-base: $(PLACED_DEF)
	sha256sum --check --strict eco/placed.sha256

# supply feed points of the IR drop analysis, where the SoC's M8 straps cross the M7 pins
feed-points: $(BUILD)/final/$(TOP).def
	python3 scripts/feed_points.py $< $(FEED_POINTS)

clean:
	rm -rf build/$(TOP) build/$(TOP)_2to1 $(HASH_DIR) build/signoff

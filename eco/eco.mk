include tools/eco.mk

# a metal-only change on the released base
# Its folder holds rtl.patch, tb.patch, design.json, eco.tcl, the wrong patches in
# probes/ and change.mk, which sets ECO_REVISION (its metal revision, such as 0x01) and
# ECO_MASKS (the GDS layers that it may alter, such as 21/0 for V1).
# The patched sources and their synthesis serve both outlines, and each outline's change
# builds in its own folder beside its base.
ECO_DIR := eco/$(ECO_NAME)
include $(ECO_DIR)/change.mk
ECO_COMMON := build/$(ECO_NAME)
ECO_BUILD := build/$(LAYOUT)_$(ECO_NAME)
ECO_SRC := $(ECO_COMMON)/src
ECO_SIGNOFF := signoff/$(LAYOUT)_$(ECO_NAME).toml
ECO_STANDARD_SIGNOFF := signoff/$(LAYOUT)_$(ECO_NAME)_850.toml
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch
BENCH_SOURCES := tb/turin_mvdr_tb_pkg.sv tb/turin_mvdr_tb.sv tb/beam_load_check.sv
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH := $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))
ECO_STAMP := $(ECO_SRC)/patched
ECO_NETLIST := $(ECO_COMMON)/synth/$(TOP).v
ECO_EDIT_DEF := $(ECO_BUILD)/edit/$(TOP).def
ECO_ROUTED_DEF := $(ECO_BUILD)/route/$(TOP).def
ECO_DEF := $(ECO_BUILD)/final/$(TOP).def
ECO_GDS := $(ECO_BUILD)/final/$(TOP).gds
ECO_LYT := $(ECO_BUILD)/final/$(TOP).lyt
PYTHON_EXE ?= python3

.PHONY: eco eco-source eco-synth eco-bench eco-probes eco-checks eco-views eco-signoff

eco: $(ECO_DEF) $(ECO_GDS)

# the frozen sources, copied and patched
eco-source: $(ECO_STAMP)

$(ECO_STAMP): $(call hashed,$(RTL) $(BENCH_SOURCES) $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(RTL) $(BENCH_SOURCES) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch; done
	touch $@

$(ECO_RTL) $(ECO_BENCH): $(ECO_STAMP) ;

# the patched testbench on the patched rtl
eco-bench: $(ECO_STAMP)
	signoff run $(ECO_SIGNOFF) --only lock,design,bench -j $(THREADS) --out build/signoff/$(ECO_NAME)-bench

# Each wrong rtl patch in the probes folder takes the place of the real one, and the
# patched testbench must fail on it.
PROBES := $(sort $(wildcard $(ECO_DIR)/probes/*.patch))

eco-probes: $(ECO_STAMP)
	status=0; \
	for probe in $(PROBES); do \
	  name=$$(basename $$probe .patch); \
	  root=build/probes/$$name; \
	  rm -rf $$root; \
	  mkdir -p $$root/$(ECO_SRC); \
	  git ls-files | xargs cp --parents -t $$root; \
	  cp --parents $(RTL) $(BENCH_SOURCES) $$root/$(ECO_SRC); \
	  patch -d $$root/$(ECO_SRC) -p1 -s < $$probe; \
	  patch -d $$root/$(ECO_SRC) -p1 -s < $(ECO_DIR)/tb.patch; \
	  (cd $$root && signoff run $(ECO_SIGNOFF) --only design,bench -j $(THREADS) --out build/bench) \
	    > $$root/bench.log 2>&1 || true; \
	  if ! grep -q '^PASS  design' $$root/bench.log; then \
	    echo "FAIL the testbench could not run on $$name"; grep -E '^\s*(FAIL|fail|ERROR|error)' $$root/bench.log; status=1; \
	  elif grep -q '^FAIL  bench' $$root/bench.log; then \
	    echo "caught $$name:"; grep -E '^\s*fail run' $$root/bench.log | cut -c1-200; \
	  else \
	    echo "FAIL the testbench passes on $$name"; status=1; \
	  fi; \
	done; \
	exit $$status

# the patched rtl, synthesized as the release was, is the reference of equivalence
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): private SYNTH_DIR := $(ECO_COMMON)/synth
$(ECO_NETLIST): private RTL := $(ECO_RTL)
$(ECO_NETLIST): $(call hashed,$(ECO_RTL) constraints/func.sdc constraints/flow.sdc tools/synthesis.tcl tools/tools.mk scripts/slvt_share.py)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE)
	python3 scripts/slvt_share.py $@

# the change on the base's final database, which must be the released one
$(ECO_EDIT_DEF): $(FINAL_DEF) $(call hashed,$(ECO_DIR)/eco.tcl tools/eco.mk $(LAYOUT_SETTINGS))
	sha256sum --check --strict $(ECO_BASE)
	@mkdir -p $(@D)
	ECO_DIR=$(ECO_BUILD) $(call run_eco,$(ECO_DIR)/eco.tcl,$(@D)/eco.log)

# the touched nets alone, routed around the base's wiring
$(ECO_ROUTED_DEF): $(ECO_EDIT_DEF) $(call hashed,eco/route.tcl tools/eco.mk $(LAYOUT_SETTINGS))
	@mkdir -p $(@D)
	ECO_DIR=$(ECO_BUILD) $(call run_eco,eco/route.tcl,$(@D)/route.log)
	test ! -s $(@D)/drc.rpt

# their wiring in the change's database, then its DEF, netlist and timing, and the same
# DEF by splicing the router's text, as a cross-check
$(ECO_DEF): $(ECO_ROUTED_DEF) $(call hashed,eco/splice.py eco/final.tcl constraints/func.sdc $(LAYOUT_SETTINGS) $(CORNER_SETTINGS))
	@mkdir -p $(@D)
	python3 eco/splice.py $(ECO_EDIT_DEF) $(ECO_ROUTED_DEF) $(ECO_BUILD)/edit/touched_nets.txt $(@D)/spliced.def
	ECO_DIR=$(ECO_BUILD) $(call run_eco,eco/final.tcl,$(@D)/final.log)
	cmp $(@D)/spliced.def $@

$(ECO_LYT): $(FINAL_LYT)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_GDS): $(ECO_DEF) $(ECO_LYT)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_DEF) \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd tech_file=$(ECO_LYT) \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_BUILD)/final/gds.log

# hand-off views of the change, by the release's own view script on the change's database
ECO_VIEWS_DIR := $(ECO_BUILD)/views
ECO_VIEW_SESSIONS := ss tt ff $(VIEW_TIMING) $(VIEW_MODES) abstract

view_outputs = $(if $(filter ss tt ff,$(1)),$(TOP)_$(1).lib $(TOP)_$(1).spef,$(if $(filter $(VIEW_MODES),$(1)),$(TOP)_$(1).sdc,$(if $(filter abstract,$(1)),$(TOP).lef $(TOP).v,timing_$(1).rpt)))

eco-views: $(ECO_DEF) $(ECO_GDS)
	@mkdir -p $(ECO_VIEWS_DIR)/log/gds
	$(foreach view,$(ECO_VIEW_SESSIONS),mkdir -p $(ECO_VIEWS_DIR)/log/$(view); \
	  VIEW=$(view) ECO_DIR=$(ECO_BUILD) $(call run_eco,eco/views.tcl,$(ECO_VIEWS_DIR)/log/$(view)/views.log) > /dev/null; \
	  python3 scripts/views_manifest.py record $(ECO_DEF) $(call view_outputs,$(view)) \
	    > $(ECO_VIEWS_DIR)/log/$(view)/source.txt;)
	cp $(ECO_GDS) $(ECO_VIEWS_DIR)/$(TOP).gds
	python3 scripts/views_manifest.py record $(ECO_DEF) $(TOP).gds > $(ECO_VIEWS_DIR)/log/gds/source.txt
	python3 scripts/views_manifest.py write $(ECO_VIEWS_DIR) $(notdir $(VIEW_FILES)) > $(ECO_VIEWS_DIR)/manifest.txt
	tclsh scripts/check_views.tcl $(TOP) $(ECO_VIEWS_DIR) $(ECO_BUILD)/final

# the project's own checks on the change's final layout
eco-checks: $(ECO_DEF) $(ECO_GDS) $(FINAL_GDS) $(ECO_NETLIST) $(CELL_MODELS)
	status=0; \
	python3 scripts/feed_points.py $(ECO_DEF) $(FEED_POINTS) --check || status=1; \
	$(MAKE) scan-shift SCAN_DEF=$(ECO_DEF) SIM_NETLIST=$(ECO_BUILD)/final/$(TOP).v \
	  SCAN_DIR=$(ECO_BUILD)/own/scan || status=1; \
	$(MAKE) eco-reset-x || status=1; \
	python3 scripts/revision_ties.py $(ECO_NETLIST) $(LEF_FILES) --revision $(ECO_REVISION) || status=1; \
	python3 scripts/revision_ties.py $(ECO_BUILD)/final/$(TOP).v $(LEF_FILES) --def $(ECO_DEF) \
	  --revision $(ECO_REVISION) || status=1; \
	$(MAKE) check-spares SPARES_DEF=$(ECO_DEF) SPARES_USED=$(ECO_BUILD)/edit/used_spares.txt || status=1; \
	$(MAKE) compare-wiring WIRING_BASE=$(FINAL_DEF) WIRING_ECO=$(ECO_DEF) \
	  WIRING_TOUCHED=$(ECO_BUILD)/edit/touched_nets.txt || status=1; \
	CLOCK_DEF=$(ECO_DEF) openroad -no_splash -exit scripts/clock_report.tcl 2>&1 \
	  | tee $(ECO_BUILD)/final/clock_report.log || status=1; \
	$(MAKE) abstract-pins ABSTRACT_LEF=$(ECO_VIEWS_DIR)/$(TOP).lef || status=1; \
	cmp $(ECO_VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).lef && echo "abstract: the same file as the base's" \
	  || { echo "FAIL the abstract differs from the base's"; status=1; }; \
	cmp <(sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $(FINAL_DEF)) \
	  <(sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $(ECO_DEF)) && echo "components: the same as the base's" \
	  || { echo "FAIL the components differ from the base's"; status=1; }; \
	$(PYTHON_EXE) scripts/mask_diff.py $(TOP) $(FINAL_GDS) $(ECO_GDS) --may-change $(ECO_MASKS) || status=1; \
	exit $$status

# no control output unknown after the minimum resets, on the patched rtl and the
# change's final netlist
ECO_RESET_DIR := $(ECO_BUILD)/own/reset

.PHONY: eco-reset-x

eco-reset-x: $(CELL_MODELS) $(ECO_DEF) $(ECO_STAMP)
	@mkdir -p $(ECO_RESET_DIR)
	sed -E 's/_ASAP7_75t_SL\b/_ASAP7_75t_L/g' $(ECO_BUILD)/final/$(TOP).v > $(ECO_RESET_DIR)/netlist.v
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(ECO_RTL) tests/reset/reset_x_tb.sv > $(ECO_RESET_DIR)/rtl.f
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(ECO_RESET_DIR)/netlist.v tests/reset/reset_x_tb.sv > $(ECO_RESET_DIR)/netlist.f
	status=0; \
	for view in rtl netlist; do \
	  echo "reset check on the $$view of the change"; \
	  ( $(call simulate,reset_x_tb,$(ECO_RESET_DIR)/$$view.f,$(ECO_RESET_DIR)/$$view.log,reset x: 24 of 24 ) ) || status=1; \
	done; \
	exit $$status

# every run of the patched testbench with the beam load assertions bound into the core
ECO_BOUND_DIR := $(ECO_BUILD)/own/bound
ECO_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["bench"]["files"]))')

.PHONY: eco-bench-assertions

eco-bench-assertions: $(CELL_MODELS) $(ECO_STAMP)
	@mkdir -p $(ECO_BOUND_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO_DIR)/design.json"))["bench"]["plusargs"]))' \
	  > $(ECO_BOUND_DIR)/runs.txt
	status=0; number=0; \
	while read -r plusargs; do \
	  number=$$((number + 1)); \
	  echo "run $$number: $$plusargs"; \
	  printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(ECO_RTL) $(ECO_BENCH_FILES) $(ECO_SRC)/tb/beam_load_check.sv \
	    $$plusargs > $(ECO_BOUND_DIR)/run$$number.f; \
	  ( $(call simulate,turin_mvdr_tb,$(ECO_BOUND_DIR)/run$$number.f,$(ECO_BOUND_DIR)/run$$number.log,BENCH PASS) ) \
	    || status=1; \
	done < $(ECO_BOUND_DIR)/runs.txt; \
	exit $$status

# sign-off of the change at both grades, then its own checks and views on this outline,
# all of which run even when one fails
eco-signoff: $(ECO_NETLIST) $(ECO_DEF) $(ECO_GDS) $(ECO_STAMP)
	status=0; \
	signoff run $(ECO_SIGNOFF) -j $(THREADS) $(call signoff_flags,$(LAYOUT)_$(ECO_NAME)) || status=1; \
	signoff run $(ECO_STANDARD_SIGNOFF) -j $(THREADS) $(call signoff_flags,$(LAYOUT)_$(ECO_NAME)_850) || status=1; \
	$(MAKE) -k eco-views || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	$(MAKE) -k eco-soc-timing || status=1; \
	exit $$status

# the change's views timed as each SoC will time them, at both grades, against the
# change's own sign-off
.PHONY: eco-soc-timing

eco-soc-timing:
	status=0; \
	for grade in 1ghz 850; do \
	  $(MAKE) soc-timing SOC_VIEWS=$(ECO_VIEWS_DIR) SOC_GRADE=$$grade \
	    SOC_SIGNOFF=build/signoff/$(LAYOUT)_$(ECO_NAME)$$([ $$grade = 850 ] && echo _850) \
	    SOC_DIR=build/soc/$(LAYOUT)_$(ECO_NAME)_$$grade || status=1; \
	done; \
	$(MAKE) soc-timing-probes SOC_VIEWS=$(ECO_VIEWS_DIR) SOC_SIGNOFF=build/signoff/$(LAYOUT)_$(ECO_NAME) \
	  SOC_DIR=build/soc/$(LAYOUT)_$(ECO_NAME)_1ghz || status=1; \
	exit $$status

# the arrivals at sign-off's reference registers behind the differences that
# eco-soc-timing lists, read from the change's own sign-off at both grades
.PHONY: eco-soc-reference

eco-soc-reference:
	status=0; \
	for grade in 1ghz 850; do \
	  $(MAKE) soc-reference SOC_GRADE=$$grade \
	    SOC_SIGNOFF=build/signoff/$(LAYOUT)_$(ECO_NAME)$$([ $$grade = 850 ] && echo _850) || status=1; \
	done; \
	exit $$status

# the patched testbench with its bound assertions and on the wrong patches, once for
# both outlines, since neither depends on the layout
.PHONY: eco-function

eco-function: $(ECO_STAMP)
	$(MAKE) -k eco-bench-assertions eco-probes

# each outline keeps its own scan, reset and bound-check runs
OWN_DIR := build/own$(OUTLINE_SUFFIX)
SIM_SEED ?= 1
SIM_TIMEOUT ?= 900
STDCELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(OWN_DIR)/cells/asap7_cells.v
SRAM_MODEL := sim/fakeram7_128x64.sv
SIM_NETLIST ?= $(BUILD)/place/$(TOP).v
SCAN_DEF ?= $(PLACED_DEF)
SCAN_DIR := $(OWN_DIR)/scan
RESET_DIR := $(OWN_DIR)/reset
BOUND_DIR := $(OWN_DIR)/bound

.PHONY: scan-shift reset-x placed-cells check-spares bench-assertions abstract-pins

# cell models
# The kit models its cells in one flavor only. The copy takes the lvt names, and
# the netlist's slvt cells are renamed to match, since both flavors have the same logic.
$(CELL_MODELS): $(wildcard $(STDCELL_MODELS)/*.v)
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(STDCELL_MODELS)/asap7sc7p5t_*.v $(STDCELL_MODELS)/empty.v > $@

# run one testbench, then print its log and pass only on exit 0 and its summary line
simulate = status=0; timeout $(SIM_TIMEOUT) $(call SIMULATE,$(1),$(2)) > $(3) 2>&1 || status=$$?; \
  grep -v -e '^\s*$$' -e 'warning:' $(3) | tail -n 60; \
  if [ $$status -ne 0 ] || ! grep -q '^$(4)' $(3); then echo "FAIL $(1) on $(2), exit $$status"; exit 1; fi

# scan shift through every chain of the placed netlist, chains traced in the layout
scan-shift: $(SCAN_DEF) $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	LAYOUT_DEF=$(SCAN_DEF) SCAN_DIR=$(SCAN_DIR) openroad -no_splash -exit scripts/scan_chains.tcl \
	  > $(SCAN_DIR)/chains.log 2>&1 || { tail -n 30 $(SCAN_DIR)/chains.log; exit 1; }
	sed -E 's/_ASAP7_75t_SL\b/_ASAP7_75t_L/g' $(SIM_NETLIST) > $(SCAN_DIR)/netlist.v
	printf '%s\n' +incdir+$(SCAN_DIR) $(CELL_MODELS) $(SRAM_MODEL) $(SCAN_DIR)/netlist.v \
	  tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	$(call simulate,scan_shift_tb,$(SCAN_DIR)/files.f,$(SCAN_DIR)/shift.log,scan shift: )

# no control output unknown after the minimum resets, on the rtl and the placed netlist
reset-x: $(CELL_MODELS) $(PLACED_DEF)
	@mkdir -p $(RESET_DIR)
	sed -E 's/_ASAP7_75t_SL\b/_ASAP7_75t_L/g' $(SIM_NETLIST) > $(RESET_DIR)/netlist.v
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(RTL) tests/reset/reset_x_tb.sv > $(RESET_DIR)/rtl.f
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(RESET_DIR)/netlist.v tests/reset/reset_x_tb.sv > $(RESET_DIR)/netlist.f
	status=0; \
	for view in rtl netlist; do \
	  echo "reset check on the $$view"; \
	  ( $(call simulate,reset_x_tb,$(RESET_DIR)/$$view.f,$(RESET_DIR)/$$view.log,reset x: 24 of 24 ) ) || status=1; \
	done; \
	exit $$status

# top-level testbench runs with the bound assertions, the beam loads in the core and the
# STALL flag cycle by cycle
# The binds reach inside the design, so the sign-off bench leaves them out and every run
# is repeated here with them.
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BOUND_CHECKS := tb/beam_load_check.sv tb/stall_check.sv

bench-assertions: $(CELL_MODELS)
	@mkdir -p $(BOUND_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BOUND_DIR)/runs.txt
	status=0; number=0; \
	while read -r plusargs; do \
	  number=$$((number + 1)); \
	  echo "run $$number: $$plusargs"; \
	  printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(RTL) $(BENCH_FILES) $(BOUND_CHECKS) $$plusargs \
	    > $(BOUND_DIR)/run$$number.f; \
	  ( $(call simulate,turin_mvdr_tb,$(BOUND_DIR)/run$$number.f,$(BOUND_DIR)/run$$number.log,BENCH PASS); \
	    grep -q '^stall check: [0-9]' $(BOUND_DIR)/run$$number.log \
	    || { echo "FAIL the stall check gave no summary in run $$number"; exit 1; } ) || status=1; \
	done < $(BOUND_DIR)/runs.txt; \
	exit $$status

# wrong copies of the rtl that the stall check must catch, each named with the testbench
# runs that must fail on it by the check's own messages (name:test,test)
# An empty patch stands for the real rtl, on which the target must fail.
STALL_PATCH_DIR ?= tests/stall
STALL_PROBES ?= set_late:backpressure,cfg_reset stale_bank:core_reset
STALL_PROBE_DIR ?= build/stall-probes
run_plusargs = python3 -c 'import json, sys; runs = [run for run in json.load(open("design.json"))["bench"]["plusargs"] \
  if run.split()[0] == "+test=" + sys.argv[1]]; print(runs[0]) if runs else sys.exit(1)'

.PHONY: stall-probes

stall-probes: $(CELL_MODELS)
	status=0; \
	for probe in $(STALL_PROBES); do \
	  name=$${probe%%:*}; \
	  root=$(STALL_PROBE_DIR)/$$name; \
	  rm -rf $$root; \
	  mkdir -p $$root; \
	  cp --parents $(RTL) $$root; \
	  if ! patch -d $$root -p1 -s --no-backup-if-mismatch < $(STALL_PATCH_DIR)/$$name.patch; then \
	    echo "FAIL $$name could not be applied"; status=1; continue; \
	  fi; \
	  for test in $$(echo $${probe#*:} | tr , ' '); do \
	    if ! plusargs=$$($(run_plusargs) $$test); then \
	      echo "FAIL $$name: design.json has no run $$test"; status=1; continue; \
	    fi; \
	    log=$$root/$$test.log; \
	    printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(addprefix $$root/,$(RTL)) $(BENCH_FILES) $(BOUND_CHECKS) \
	      $$plusargs > $$root/$$test.f; \
	    result=0; \
	    timeout $(SIM_TIMEOUT) $(call SIMULATE,turin_mvdr_tb,$$root/$$test.f) > $$log 2>&1 || result=$$?; \
	    if ! grep -q '^stall check: [0-9]' $$log; then \
	      echo "FAIL $$name: the $$test run did not finish, exit $$result"; tail -n 5 $$log; status=1; \
	    elif [ $$result -ne 0 ] && grep -q 'stall check: [^0-9]' $$log; then \
	      echo "caught $$name in the $$test run:"; grep -m 1 'stall check: [^0-9]' $$log; \
	    else \
	      echo "FAIL $$name passes the stall check in the $$test run, exit $$result"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# placed standard cells against the planned size
placed-cells: $(PLACED_DEF)
	LAYOUT_DEF=$(PLACED_DEF) openroad -no_splash -exit scripts/placed_cells.tcl 2>&1 | grep -v '^\[INFO'

# spare cells by cluster, kind and clock domain, and how far the logic lies from the
# unused ones
# After an ECO, SPARES_USED names its list of the spares that it connected.
SPARES_DEF ?= $(PLACED_DEF)
SPARES_USED ?=

check-spares: $(SPARES_DEF) $(SPARES_USED)
	LAYOUT_DEF=$(SPARES_DEF) SPARES_USED=$(SPARES_USED) openroad -no_splash -exit scripts/check_spares.tcl 2>&1 \
	  | grep -v '^\[INFO'

# die size and every pin of the abstract against release 1.0, which the SoC abuts, or
# for the 2:1 derivative against the table written from its placed DEF
ABSTRACT_LEF ?= $(BUILD)/views/$(TOP).lef
ifeq ($(OUTLINE),2to1)
ABSTRACT_PINS := signoff/abstract_pins_2to1.txt
ABSTRACT_AGAINST := --plan
else
ABSTRACT_PINS := signoff/abstract_pins.txt
ABSTRACT_AGAINST :=
endif

abstract-pins: $(ABSTRACT_LEF) scripts/abstract_pins.py $(ABSTRACT_PINS)
	python3 scripts/abstract_pins.py check $(ABSTRACT_LEF) $(ABSTRACT_PINS) $(ABSTRACT_AGAINST)

# metal revision bits, each read from a tie of its own, in the synthesized netlist and
# in the netlist of one layout stage, with the opposite ties beside them in its layout
REVISION_STAGE ?= place
REVISION_VALUE ?= 0x00

.PHONY: revision-ties

revision-ties: $(NETLIST) $(BUILD)/$(REVISION_STAGE)/$(TOP).def
	python3 scripts/revision_ties.py $(NETLIST) $(LEF_FILES) --revision $(REVISION_VALUE)
	python3 scripts/revision_ties.py $(BUILD)/$(REVISION_STAGE)/$(TOP).v $(LEF_FILES) \
	  --def $(BUILD)/$(REVISION_STAGE)/$(TOP).def --revision $(REVISION_VALUE)

# routed wiring of an ECO against its base, only the ECO's own nets changed and no
# clock or supply net among them
# The ECO's make file sets all three, so no default points at a real layout.
WIRING_BASE ?=
WIRING_ECO ?=
WIRING_TOUCHED ?=

.PHONY: compare-wiring

compare-wiring: $(WIRING_BASE) $(WIRING_ECO) $(WIRING_TOUCHED)
	@if [ -z "$(WIRING_BASE)" ] || [ -z "$(WIRING_ECO)" ] || [ -z "$(WIRING_TOUCHED)" ]; then \
	  echo "FAIL compare-wiring needs WIRING_BASE, WIRING_ECO and WIRING_TOUCHED"; exit 1; fi
	python3 scripts/compare_wiring.py $(WIRING_BASE) $(WIRING_ECO) --touched $(WIRING_TOUCHED)

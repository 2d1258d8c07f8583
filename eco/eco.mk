# metal revision 1 on the base of release 1.2
ECO_NAME := rev1
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/$(TOP)_$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_SIGNOFF := signoff/$(TOP)_$(ECO_NAME).toml
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch
BENCH_SOURCES := tb/turin_mvdr_tb_pkg.sv tb/turin_mvdr_tb.sv tb/beam_load_check.sv
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH := $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))
ECO_STAMP := $(ECO_SRC)/patched

.PHONY: eco-source eco-bench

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

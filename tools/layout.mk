# one layout stage from flow/SCRIPT.tcl, logged beside the database it writes in DIR
run_layout = THREADS=$(THREADS) laypnr -no_splash -threads $(THREADS) -exit flow/$(1).tcl 2>&1 \
  | tee $(BUILD)/$(2)/$(1).log

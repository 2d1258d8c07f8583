# one layout stage from flow/SCRIPT.tcl, logged beside the database it writes in DIR
# the stage script sets its own thread count
run_layout = laypnr -no_splash -exit flow/$(1).tcl 2>&1 \
  | tee $(BUILD)/$(2)/$(1).log

# one stage of a metal-only change, from its own script, logged beside its output
run_eco = laypnr -no_splash -exit $(1) 2>&1 | tee $(2)

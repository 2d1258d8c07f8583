# four-state run of one testbench on the cells' logic, without delays or timing checks, on at
# most THREADS threads
SIMULATE = poppy sim -nospecify --threads $(THREADS) --seed $(SIM_SEED) --top $(1) -f $(2)

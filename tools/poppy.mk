# four-state run of one testbench on the cells' logic, without delays or timing checks
SIMULATE = poppy sim -nospecify --seed $(SIM_SEED) --top $(1) -f $(2)

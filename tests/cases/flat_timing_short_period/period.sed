s/^set core_period 1250$/set core_period 900/

s/^set core_period 1111$/set core_period 900/

flops 11346 mean_ps 240.1 min_ps 220.5 max_ps 254.5

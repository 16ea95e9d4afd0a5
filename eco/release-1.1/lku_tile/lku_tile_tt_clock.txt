flops 11346 mean_ps 190.3 min_ps 171.9 max_ps 205.2

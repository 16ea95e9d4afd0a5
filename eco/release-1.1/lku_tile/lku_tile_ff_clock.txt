flops 11346 mean_ps 165.3 min_ps 147.2 max_ps 182.8

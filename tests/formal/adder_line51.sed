51s/(high_propagate & low_generate);/(high_propagate \& (block == 2 ? ~low_generate : low_generate));/

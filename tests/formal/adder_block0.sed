51s/(high_propagate & low_generate);/(high_propagate \& (block == 0 ? ~low_generate : low_generate));/

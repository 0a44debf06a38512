47s/assign low_propagate  = bit_propagate\[LOW+1\] & bit_propagate\[LOW\];/assign low_propagate  = (block == 2 ? ~bit_propagate[LOW+1] : bit_propagate[LOW+1]) \& bit_propagate[LOW];/

# the VDD pin drawn on M8
/^  PIN VDD$/,/^  END VDD$/s/LAYER M9 ;/LAYER M8 ;/

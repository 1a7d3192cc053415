# det_valid moved from the east edge to the west edge
/^  PIN det_valid$/,/^  END det_valid$/s/RECT .*/RECT  0 70 0.48 70.024 ;/

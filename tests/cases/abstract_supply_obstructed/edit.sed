# M9 obstructed over the whole outline, supply pins included
/^  OBS$/,/^  END$/s/^    LAYER M9 ;$/&\n     RECT  0.000 0.000 226.692 140.400 ;/

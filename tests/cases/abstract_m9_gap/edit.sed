# the M9 obstruction between the first VSS and VDD pins left out
/^  OBS$/,/^  END$/{
  /RECT  8\.256 0\.000 26\.656 140\.400 ;/d
}

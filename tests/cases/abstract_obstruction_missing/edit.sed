# the M5 obstruction left out
/^  OBS$/,/^  END$/{
  /LAYER M5 ;/{
    N
    d
  }
}

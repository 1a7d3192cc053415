# the M8 obstruction left out
/^  OBS$/,/^  END$/{
  /LAYER M8 ;/{
    N
    d
  }
}

/^  PIN VDD$/,/^  END VSS$/s/LAYER TopMetal1 ;/LAYER TopMetal2 ;/
/^  OBS$/,/^  END$/{
/LAYER Metal3 ;/{
N
d
}
}

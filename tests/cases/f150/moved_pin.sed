/^  PIN dac_valid$/,/^  END dac_valid$/s/RECT  \([0-9]\)/RECT  1\1/

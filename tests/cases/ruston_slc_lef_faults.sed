# Faults planted in a copy of the top's abstract: the pin eq_valid is
# dropped, dec_valid is moved off the east edge and M3 is no longer blocked.
/^  PIN eq_valid$/,/^  END eq_valid$/d
/^  PIN dec_valid$/,/^  END dec_valid$/s/RECT .*;/RECT  100 70 101 71 ;/
/^    LAYER M3 ;$/,+1d

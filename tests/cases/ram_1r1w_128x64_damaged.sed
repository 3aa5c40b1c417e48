# one write data pin moved to M3 and half a track off pitch
/^  PIN wd_in\[5\]$/,/^  END wd_in\[5\]$/s/LAYER M4 ;/LAYER M3 ;/
/^  PIN wd_in\[5\]$/,/^  END wd_in\[5\]$/s/RECT 0.000 13.008 0.024 13.032 ;/RECT 0.000 13.032 0.024 13.056 ;/

# read enable turned into an output
/^  PIN rd_ce_in$/,/^  END rd_ce_in$/s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/

# M2 obstruction dropped
/^    LAYER M2 ;$/{n;d}

# read enable setup and hold shortened to 40 ps
/pin(rd_ce_in)/,/bus(rd_addr_in)/s/"0.050, 0.050"/"0.040, 0.050"/

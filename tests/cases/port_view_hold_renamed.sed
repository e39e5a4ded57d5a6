# Top view in which the hold arc of rec0_valid becomes a removal arc
/pin("rec0_valid")/,/timing_type : hold_rising;/s/timing_type : hold_rising;/timing_type : removal_rising;/

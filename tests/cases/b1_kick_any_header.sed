# Revision B1 with the kick flag loaded from any header with the first-of-turn bit, a READBACK marker's included
s/turn_start = stage_ctl\[`CTL_FIRST\] && stage_header\[`HDR_FIRST_TURN\];/turn_start = stage_header[`HDR_FIRST_TURN];/

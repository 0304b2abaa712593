# ============================================================================
# hbmc_slice.layout.scan_flops.sed
# Deliberate bad input: one flop without a scan twin
# ============================================================================

/^COMPONENTS [0-9]* ;/a\
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 50004 46980 ) N ;

# ============================================================================
# handoff_bad_layout.sed : routed top with cell and wires in the keep-out
# ============================================================================

# The isolation register placed in the keep-out
s/^\(    - u_power_seq\.isolate\$_DFFE_PN1P_ [a-z0-9_]* + PLACED ( \)[0-9]* [0-9]*/\12700000 100000/

# A Metal2 segment of echo_ready and a Metal5 stripe of VDD run through it
/^    - echo_ready (/,/;$/s/ ;$/\n      NEW Metal2 ( 2700000 100000 ) ( * 200000 ) ;/
/^    - VDD (/,/;$/s/ ;$/\n      NEW Metal5 2000 + SHAPE STRIPE ( 2650000 150000 ) ( 2900000 150000 ) ;/

# ============================================================================
# handoff_bad_abstract.sed : top abstract with a moved pin and a closed corner
# ============================================================================

# echo_ready leaves its place on the north edge for x = 100 um
/^  PIN echo_ready$/,/^  END echo_ready$/s/RECT .*/RECT  100 2195.46 100.2 2196.18 ;/

# Via3 obstructed over the whole keep-out again
/^  OBS$/a\
    LAYER Via3 ;\
     RECT  2626.56 0 2926.56 300 ;

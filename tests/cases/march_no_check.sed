# ============================================================================
# march_no_check.sed : March engine whose read check never fires
# ============================================================================

s/^( *)check_latched  <= mem_men && mem_ren;$/\1check_latched  <= 1'b0;/

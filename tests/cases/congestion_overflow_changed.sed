# ============================================================================
# congestion_overflow_changed.sed : Metal2 overflow altered in a route log
# ============================================================================

# Metal2's overflow in the final congestion report gets a further digit
/Final congestion report/,/^Total/ s|^\(Metal2 .*/ *\)\([0-9][0-9]*\)$|\1\21|

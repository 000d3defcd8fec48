# ============================================================================
# congestion_report_cut.sed : route log without its final congestion report
# ============================================================================

/Final congestion report/,$d

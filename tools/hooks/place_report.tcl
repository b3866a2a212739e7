# ============================================================================
# place_report.tcl : router's own report of the latest ends
# ============================================================================

# Ends within 30 ps of failing, with where their time goes
report_failing_paths -format tsv -slack_max 30 -file $::env(STAGE_DIR)/late_ends.tsv

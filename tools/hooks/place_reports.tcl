# ------------------------------------------------------------------
# place_reports.tcl
# Failing paths of the placed block by cause
# ------------------------------------------------------------------

report_failing_paths -format tsv -max_count 200 -file [file join $::reports place_failing.tsv]

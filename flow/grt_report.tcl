# ==============================================================================
# grt_report.tcl    Slack by corner on global-route parasitics
# ==============================================================================

# Setup is judged at the slow corner and hold at the fast one
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -scenes slow -path_delay max -fields {fanout cap slew} -digits 1
report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -scenes slow -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_clock_skew

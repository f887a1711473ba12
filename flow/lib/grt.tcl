# Global route report

source $::env(FLOW_LIB)/slack.tcl

# Slack here decides whether detailed routing is worth starting.
report_corners 5_1_grt

source flow/uoc_bank/summary.tcl

# REPORT
# Slack on the global routes' parasitics, after the flow's repair.
bank_summary grt

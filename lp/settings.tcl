# Layout settings of release 1.3 over flow/config.tcl
#
# Sourced at the end of flow/config.tcl when SETTINGS_FILE names this file. The
# 1 GHz grade's settings come first; the power settings below follow them, each
# with the finding of the power breakdown (Specification, Release 1.3) that it
# answers.
source [file join [file dirname [info script]] .. grade settings.tcl]

# Repair: the speed synthesis and setup repair leave upsized cells on paths
# with slack. The last setup repair hands them back for power, on every path
# with slack, and keeps the grade's 20 ps margin.
set power_recovery_percent 100

# spare cells
# About 1% of the cells, in clusters over the logic of five units
# (Specification, Spare cells).
set spare_regions {loop u_calendar.u_loop 20 scaler u_scaler 8 rewriter u_rewriter 36 intake u_calendar.u_intake 2
  fetch u_calendar.u_fetch 4}

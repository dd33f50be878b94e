# Layout settings of release 1.3 over flow/config.tcl
#
# The 1 GHz grade's settings come first. Each power setting below gives the
# finding of the power breakdown that it answers (Tahoua-RPE specification,
# section Release 1.3, low-power base).
source [file join [file dirname [info script]] .. grade settings.tcl]

# Repair: the speed synthesis and setup repair leave upsized cells on paths
# with slack. The last setup repair hands them back for power, on every path
# with slack, and keeps the grade's 20 ps margin. In run r20 it found nothing
# to hand back without losing slack and was taken back. A build without it has
# the same cells, with some hold buffers named and placed otherwise.
set power_recovery_percent 100

# spare cells
# About 1% of the cells, in clusters over the logic of five units
# (Tahoua-RPE specification, section Spare cells).
set spare_regions {loop u_calendar.u_loop 20 scaler u_scaler 8 rewriter u_rewriter 36 intake u_calendar.u_intake 2
  fetch u_calendar.u_fetch 4}

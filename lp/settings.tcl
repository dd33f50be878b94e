# Layout settings of release 1.3 over flow/config.tcl
#
# Sourced at the end of flow/config.tcl when SETTINGS_FILE names this file. The
# 1 GHz grade's settings come first; the power settings below follow them, each
# with the finding of the power breakdown (Specification, Release 1.3) that it
# answers.
source [file join [file dirname [info script]] .. grade settings.tcl]

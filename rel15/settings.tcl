# Layout settings of release 1.5 over flow/config.tcl: those of release 1.3
source [file join [file dirname [info script]] .. lp settings.tcl]

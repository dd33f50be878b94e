# Layout settings of release 1.5 over flow/config.tcl: those of release 1.3
source [file join [file dirname [info script]] .. lp settings.tcl]

# Supply mesh
# Over the workload's rate window the block draws about 79 mW, and the 1.3 mesh
# drops 2.31% on VDD there (run r25). The worst path's drop splits about evenly
# between the M9 stripes, the M8 stripes and the M5 and M6 straps, so the M5
# straps widen to 0.216 um, the next width that the layer allows, and the M8
# stripes to 2.0 um, the most it allows. M9 is as dense as its spacing allows.
set strap_m5 {-width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3}
set mesh_m8 {-width 2.0 -spacing 1.0 -pitch 16.2 -offset 3.2}

# Parasitics of the routed layout at the fast corner, for the ECO stage
#
# A session of its own, because extraction drops the router's patches from the
# database it reads, and the ECO stage writes its database back.

source [file join [file dirname [info script]] config.tcl]
set spef_file [setting_from_env ECO_PARASITICS $build_dir/eco/parasitics/FF.spef]
file mkdir [file dirname $spef_file]

# The corner's Liberty is read first, as for the views.
foreach lib $fast_libs {
  read_liberty $lib
}
read_db $build_dir/route/$design_top.odb
source $rc_script
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
puts "eco: fast corner parasitics written"

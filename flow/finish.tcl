# Final stage: the routed layout as database, DEF and netlist

source [file join [file dirname [info script]] config.tcl]
file mkdir $build_dir/final

read_db $build_dir/[setting_from_env FINAL_FROM route]/$design_top.odb

write_db $build_dir/final/$design_top.odb
write_def $build_dir/final/$design_top.def

# The netlist holds the logic alone, without taps and fillers.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/final/$design_top.v

# Read-path and write-path slack of every SRAM at one corner, for the rebank note

source [file join [file dirname [info script]] .. flow config.tcl]
set layout [setting_from_env MACRO_REPORT_DB $build_dir/final/$design_top.odb]
set spef [setting_from_env MACRO_REPORT_SPEF $build_dir/signoff/$design_top/parasitics/SS.spef]

foreach file [list $layout $spef] {
  if {![file exists $file]} {
    puts "macro paths: no file $file"
    exit 1
  }
}

read_db $layout
foreach lib $slow_libs {
  read_liberty $lib
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file

# Each macro's read path starts at its clock pin and ends at the read data register.
puts [format "%-52s %12s %12s" macro "read ps" "write ps"]
set missing 0
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name == $macro_master"] {
  lappend macros [get_full_name $cell]
}
foreach macro [lsort $macros] {
  set read_paths [find_timing_paths -from [get_pins $macro/clk] -path_delay max]
  set write_paths [find_timing_paths -to [get_pins $macro/addr_in*] -path_delay max]
  if {[llength $read_paths] == 0 || [llength $write_paths] == 0} {
    puts "macro paths: $macro has no timed read or address path"
    incr missing
    continue
  }
  set read_slack [expr {[get_property [lindex $read_paths 0] slack] * 1.0}]
  set write_slack [expr {[get_property [lindex $write_paths 0] slack] * 1.0}]
  puts [format "%-52s %12.1f %12.1f" $macro $read_slack $write_slack]
}

if {$missing > 0} {
  exit 1
}

# Memory release: the fakeram shapes of the installed kit, less the withdrawn ones
# Run as: tclsh flow/setup.tcl DESIGN_JSON OUT_DIR

package require json

lassign $argv design_file out_dir
if {$design_file eq "" || $out_dir eq ""} {
  puts stderr "usage: tclsh flow/setup.tcl DESIGN_JSON OUT_DIR"
  exit 2
}
if {![info exists env(FLOW_HOME)] || $env(FLOW_HOME) eq ""} {
  puts stderr "setup: FLOW_HOME is not set"
  exit 1
}
set platform_dir [file join $env(FLOW_HOME) platforms asap7]

# The release withdrew the 256x128 shape, so it is never listed even though
# the kit still ships its views.
set withdrawn {fakeram_256x128}

# shapes in the kit
set release {}
foreach lef [lsort [glob -nocomplain -directory $platform_dir/lef fakeram*.lef]] {
  set name [file rootname [file tail $lef]]
  if {$name in $withdrawn} {
    continue
  }
  set lib $platform_dir/lib/NLDM/$name.lib
  set models [glob -nocomplain -directory $platform_dir/verilog $name.v $name.sv]
  if {![file exists $lib] || [llength $models] == 0} {
    puts "setup: $name left out, it lacks a Liberty or Verilog view"
    continue
  }

  # Some shapes ship only an empty blackbox module, which no simulation can use,
  # so a model with behaviour is taken where there is one.
  set model [lindex [lsort $models] 0]
  set behaviour 0
  foreach candidate [lsort $models] {
    set channel [open $candidate]
    set text [read $channel]
    close $channel
    if {[regexp {always\s*@} $text]} {
      set model $candidate
      set behaviour 1
      break
    }
  }

  dict set release $name [dict create lef $lef lib $lib verilog $model behaviour $behaviour]
}
if {[dict size $release] == 0} {
  puts stderr "setup: no fakeram shape found under $platform_dir"
  exit 1
}

# shapes the design asks for
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel

set project_dir [file dirname [file normalize $design_file]]
set asked [dict get $design macros]
foreach source [dict get $design files] {
  set path [file join $project_dir $source]
  if {![file exists $path]} {
    continue
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline {\m(fakeram\w*)\s+(?:#\s*\(|\w)} $text] {
    lappend asked $name
  }
}
set asked [lsort -unique $asked]

set missing {}
foreach name $asked {
  if {![dict exists $release $name]} {
    lappend missing $name
  } elseif {![dict get $release $name behaviour]} {
    lappend missing "$name (empty model)"
  }
}
if {[llength $missing] > 0} {
  puts stderr "setup: the design asks for shapes that are not in the memory release: [join $missing {, }]"
  exit 1
}

# outputs
file mkdir $out_dir
set used_lef {}
set used_lib {}
set used_verilog {}
foreach name $asked {
  lappend used_lef [dict get $release $name lef]
  lappend used_lib [dict get $release $name lib]
  lappend used_verilog [dict get $release $name verilog]
}

set channel [open $out_dir/memories.tcl.new w]
puts $channel "set memory_names [list $asked]"
puts $channel "set memory_lefs [list $used_lef]"
puts $channel "set memory_libs [list $used_lib]"
puts $channel "set memory_models [list $used_verilog]"
puts $channel "set memory_release [list [dict keys $release]]"
close $channel

set channel [open $out_dir/memories.mk.new w]
puts $channel "MEMORY_NAMES := $asked"
puts $channel "MEMORY_LEFS := $used_lef"
puts $channel "MEMORY_LIBS := $used_lib"
puts $channel "MEMORY_MODELS := $used_verilog"
puts $channel "MEMORY_RELEASE := [dict keys $release]"
close $channel

set channel [open $out_dir/memories.txt.new w]
puts $channel [format "%-20s %-5s %s" shape used views]
dict for {name views} $release {
  set used [expr {$name in $asked ? "yes" : "no"}]
  set note [expr {[dict get $views behaviour] ? "" : " (empty model)"}]
  puts $channel [format "%-20s %-5s %s %s %s%s" $name $used \
    [dict get $views lef] [dict get $views lib] [dict get $views verilog] $note]
}
puts $channel "withdrawn: $withdrawn"
close $channel

foreach kind {tcl mk txt} {
  file rename -force $out_dir/memories.$kind.new $out_dir/memories.$kind
}
puts "setup: [dict size $release] shapes released, design uses: $asked"

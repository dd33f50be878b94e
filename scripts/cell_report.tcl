# Cell counts of a flat netlist, with the SLVT share of the logic cells
# Run as: tclsh scripts/cell_report.tcl [--max-slvt-percent N] NETLIST.v

set limit ""
if {[lindex $argv 0] eq "--max-slvt-percent"} {
  set limit [lindex $argv 1]
  set argv [lrange $argv 2 end]
}
set netlist [lindex $argv 0]
if {$netlist eq "" || ![file exists $netlist]} {
  puts stderr "cell_report: no netlist '$netlist'"
  exit 1
}

set channel [open $netlist]
set text [read $channel]
close $channel
if {[regexp -all {\mmodule\M} $text] != 1} {
  puts stderr "cell_report: $netlist is not a flat netlist with one module"
  exit 1
}

# instances: a master name, an instance name and an open parenthesis
set keywords {module input output inout wire assign endmodule supply0 supply1 reg}
set masters {}
foreach {match master} [regexp -all -line -inline {^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
  if {$master in $keywords} {
    continue
  }
  dict incr masters $master
}
if {[dict size $masters] == 0} {
  puts stderr "cell_report: no instance found in $netlist"
  exit 1
}

# Taps, fillers and decaps carry no logic, so the share leaves them out.
set total 0
set logic 0
set flops 0
set macros 0
set physical 0
set by_flavour [dict create L 0 R 0 SL 0]
dict for {master count} $masters {
  incr total $count
  if {[string match fakeram* $master]} {
    incr macros $count
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical $count
    continue
  }
  incr logic $count
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops $count
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    puts stderr "cell_report: $master is no ASAP7 standard cell"
    exit 1
  }
  dict incr by_flavour $flavour $count
}
set slvt_percent [expr {$logic > 0 ? 100.0 * [dict get $by_flavour SL] / $logic : 0.0}]

puts "netlist $netlist"
puts [format "%-28s %8d" "instances" $total]
puts [format "%-28s %8d" "logic cells" $logic]
puts [format "%-28s %8d" "flops" $flops]
puts [format "%-28s %8d" "macros" $macros]
puts [format "%-28s %8d" "taps, fillers, decaps" $physical]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  set count [dict get $by_flavour $flavour]
  puts [format "%-28s %8d %6.1f%%" "$label cells" $count [expr {$logic > 0 ? 100.0 * $count / $logic : 0.0}]]
}
puts ""
puts [format "%-28s %8s" master count]
foreach master [lsort [dict keys $masters]] {
  puts [format "%-28s %8d" $master [dict get $masters $master]]
}

if {$limit ne ""} {
  if {$slvt_percent > $limit} {
    puts [format "FAIL SLVT share %.1f%% is over %s%%" $slvt_percent $limit]
    exit 1
  }
  puts [format "pass SLVT share %.1f%% is within %s%%" $slvt_percent $limit]
}

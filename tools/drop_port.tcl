# Copy of a flat netlist with one output port turned into an inner wire
# Run as: tclsh tools/drop_port.tcl PORT IN.v OUT.v

lassign $argv port in_file out_file
set channel [open $in_file]
set text [read $channel]
close $channel

# port list of the first module header
if {![regexp -indices {module\s+[\w$]+\s*\(([^;]*)\)\s*;} $text header list]} {
  puts stderr "drop_port: no module header in $in_file"
  exit 1
}
lassign $list first last
set names {}
foreach name [split [string range $text $first $last] ,] {
  lappend names [string trim $name]
}
set index [lsearch -exact $names $port]
if {$index < 0} {
  puts stderr "drop_port: $port is not in the port list of $in_file"
  exit 1
}
set text [string replace $text $first $last [join [lreplace $names $index $index] ", "]]

# declaration
set count [regsub "\\moutput(\\s+(\\\[\[^\]\]*\\\])?\\s*$port\\s*;)" $text {wire\1} text]
if {$count != 1} {
  puts stderr "drop_port: no output declaration of $port in $in_file"
  exit 1
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel

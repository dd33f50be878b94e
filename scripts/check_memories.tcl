# No instance of the withdrawn fakeram_256x128 in any netlist or DEF below a folder
# Run as: tclsh scripts/check_memories.tcl FOLDER

set withdrawn fakeram_256x128
set root [lindex $argv 0]
if {$root eq "" || ![file isdirectory $root]} {
  puts stderr "check_memories: no folder '$root'"
  exit 1
}

proc layout_files {folder} {
  set found {}
  foreach path [glob -nocomplain -directory $folder *] {
    if {[file isdirectory $path] && [file type $path] ne "link"} {
      lappend found {*}[layout_files $path]
    } elseif {[regexp {\.(v|def)(\.gz)?$} $path]} {
      lappend found $path
    }
  }
  return $found
}

# The root itself may be a link, as build is.
set files [layout_files [file normalize $root/.]]
if {[llength $files] == 0} {
  puts "FAIL no netlist or DEF below $root"
  exit 1
}

set hits {}
foreach path $files {
  if {[string match *.gz $path]} {
    set channel [open "| gzip -dc $path"]
  } else {
    set channel [open $path]
  }
  set text [read $channel]
  if {[string first $withdrawn $text] >= 0} {
    set line_number 0
    foreach line [split $text "\n"] {
      incr line_number
      if {[regexp "\\m$withdrawn\\M" $line]} {
        lappend hits "$path:$line_number: [string trim $line]"
      }
    }
  }
  close $channel
}

if {[llength $hits] > 0} {
  puts "FAIL $withdrawn found in [llength $hits] lines:"
  foreach hit [lrange $hits 0 19] {
    puts "  $hit"
  }
  exit 1
}
puts "pass no $withdrawn in [llength $files] netlists and DEFs below $root"

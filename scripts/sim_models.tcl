# Run-time simulation models of the kit cells and memories that the RTL instantiates
# Run as: tclsh scripts/sim_models.tcl PLATFORM_DIR OUT_DIR RTL_FILES...

set argv [lassign $argv platform_dir out_dir]
file mkdir $out_dir

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

set cells {}
set memories {}
foreach source $argv {
  set text [read_file $source]
  foreach {match name} [regexp -all -inline {\m([A-Z][A-Za-z0-9]*_ASAP7_75t_(?:L|R|SL))\s+\w+\s*\(} $text] {
    lappend cells $name
  }
  foreach {match name} [regexp -all -inline {\m(fakeram\w*)\s+\w+\s*\(} $text] {
    lappend memories $name
  }
}

# The kit models exist in RVT alone. The other flavours have the same function,
# so their models are the RVT text under the other name.
set model_text ""
foreach path [lsort [glob $platform_dir/verilog/stdcell/asap7sc7p5t_*_RVT_*.v]] {
  append model_text [read_file $path] "\n"
}
set cell_text ""
set primitives {}
foreach cell [lsort -unique $cells] {
  regsub {_ASAP7_75t_(L|R|SL)$} $cell _ASAP7_75t_R rvt_name
  if {![regexp "(?w)^module $rvt_name\\M.*?^endmodule" $model_text body]} {
    puts stderr "sim_models: no kit model of $rvt_name"
    exit 1
  }
  append cell_text [string map [list $rvt_name $cell] $body] "\n\n"
  foreach {match primitive} [regexp -all -inline {\m(altos_\w+)\s*\(} $body] {
    lappend primitives $primitive
  }
}
foreach primitive [lsort -unique $primitives] {
  if {![regexp "(?w)^primitive $primitive\\M.*?^endprimitive" $model_text body]} {
    puts stderr "sim_models: no kit primitive $primitive"
    exit 1
  }
  append cell_text $body "\n\n"
}
write_file $out_dir/kit_cells.v $cell_text

# The kit's fakeram model ORs a write into the old word. The macro overwrites it,
# so the copy stores the written word alone.
foreach memory [lsort -unique $memories] {
  set text [read_file $platform_dir/verilog/$memory.v]
  set count [regsub {mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)\s*;} $text {mem[addr_in] <= wd_in;} text]
  if {$count != 1} {
    puts stderr "sim_models: the write of $memory is not the one expected"
    exit 1
  }
  write_file $out_dir/$memory.v $text
}
puts "sim_models: [llength [lsort -unique $cells]] kit cells and [llength [lsort -unique $memories]] memories in $out_dir"

# Synthesis of tahoua_rpe at the slow corner
# Run from the project root by tools/tools.mk, with its settings in the environment.

set out_dir $env(SYNTH_OUT)
set top $env(SYNTH_TOP)
file mkdir $out_dir

# libraries
# LVT comes first, so its units and its flops lead. The macro view comes last
# because its time unit differs and the first file sets the units.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
source $env(MEMORY_LIST)
read_liberty $memory_libs

# DFFHQx4 has no scan twin, and scan flops and latches come only from the scan
# step. The smallest drives are barred to ease routing, as in the layout, and
# flops and clock gates of the other flavours are barred so that they are all LVT.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQx4* SDF* DHL* DLL* DFFASRHQN*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}

# design
set sources {}
set channel [open $env(SYNTH_SOURCES)]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $channel
set parameters {}
if {$env(REWRITE_BYTES) ne ""} {
  lappend parameters -parameter REWRITE_BYTES=$env(REWRITE_BYTES)
}
read_rtl -top $top {*}$parameters $sources

# Registers keep their names and polarity, so that the sign-off RTL check and
# the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $env(SYNTH_THREADS)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
# A speed grade asks for speed beside its clock (SYNTH_FOR_SPEED=1): a longer
# search, and a build that does not stop once the clock is met.
set synth_options {}
if {[info exists env(SYNTH_FOR_SPEED)] && $env(SYNTH_FOR_SPEED) eq "1"} {
  set synth_options {-effort high -goal speed}
}
synthesize {*}$synth_options -stages $out_dir/stages

# results
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -digits 1 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_check_types > $out_dir/electrical.rpt
report_self_check > $out_dir/self_check.rpt

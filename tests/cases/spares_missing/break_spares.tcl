# Copy of a placed database with its first spare cluster deleted and, in the
# next cluster, the first NAND2's output wired to the first inverter's input
# Run in the layout tool as: BREAK_IN=IN.odb BREAK_OUT=OUT.odb

read_db $env(BREAK_IN)
set block [ord::get_db_block]

set first ""
foreach inst [$block getInsts] {
  if {[regexp {^(spare_.+_)0_} [$inst getName] -> region]} {
    set first $region
    break
  }
}
if {$first eq ""} {
  error "no spare cluster in $env(BREAK_IN)"
}

# Spare gates and their tie nets are dont_touch, which would refuse every edit.
set nets {}
foreach net [$block getNets] {
  if {[string match ${first}0_* [$net getName]]} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
foreach inst [$block getInsts] {
  if {[string match ${first}0_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net $nets {
  odb::dbNet_destroy $net
}

set driver [$block findInst ${first}1_NAND2x1_0]
set load [$block findInst ${first}1_INVx2_0]
$driver setDoNotTouch 0
$load setDoNotTouch 0
[[$load findITerm A] getNet] setDoNotTouch 0
[$load findITerm A] disconnect
set net [odb::dbNet_create $block ${first}1_wired]
[$driver findITerm Y] connect $net
[$load findITerm A] connect $net

write_db $env(BREAK_OUT)

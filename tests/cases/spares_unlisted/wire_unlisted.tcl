# Copy of the 1.4 final database with one more spare wired, which the ECO list
# does not name: the first inverter of scaler cluster 1 reads width_ready.
# Run in the layout tool as: BREAK_IN=IN.odb BREAK_OUT=OUT.odb

read_db $env(BREAK_IN)
set block [ord::get_db_block]

set spare [$block findInst spare_scaler_1_INVx2_0]
set net [$block findNet _055245_]
if {$spare eq "NULL" || $net eq "NULL"} {
  error "no spare_scaler_1_INVx2_0 or no net _055245_ in $env(BREAK_IN)"
}
set input [$spare findITerm A]
$spare setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect $net

write_db $env(BREAK_OUT)

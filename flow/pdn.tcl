# Power grid: M1/M2 rails, M5/M6 straps, M8/M9 mesh

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins [lindex $power_layers end]
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 {*}$strap_m5 -starts_with POWER
add_pdn_stripe -grid core_grid -layer M6 {*}$strap_m6 -starts_with POWER
add_pdn_stripe -grid core_grid -layer M8 {*}$mesh_m8 -starts_with POWER
add_pdn_stripe -grid core_grid -layer M9 {*}$mesh_m9 -starts_with POWER
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# M6 and M8 both run east-west, so M6 joins the mesh through stacks up to M9. The
# long V6 cuts need 45 nm between them, and the M7 landing of a stack may be at most
# 0.64 um wide, so each stack has two columns at a wider pitch.
add_pdn_connect -grid core_grid -layers {M6 M9} -cut_pitch $cut_pitch_stack -max_columns $stack_columns
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $cut_pitch_upper

# SRAMs: the core M5 straps run over each macro and drop onto its M4 supply stripes
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $macro_master \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

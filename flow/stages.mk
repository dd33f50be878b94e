# Layout stages of tahoua_rpe
#
# Each stage saves its database and DEF under build/STAGE/ and starts from the one
# before, so a change reruns only the stages after it. The recipes that run the
# router on each stage's script are in tools/tools.mk.

layout_netlist := build/synth/tahoua_rpe.v
floorplan_db := build/floorplan/tahoua_rpe.odb
place_db := build/place/tahoua_rpe.odb
cts_db := build/cts/tahoua_rpe.odb

floorplan_scripts := flow/config.tcl flow/netlist.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/pdn.tcl
place_scripts := flow/config.tcl flow/netlist.tcl flow/place.tcl flow/scan_stitch.tcl
cts_scripts := flow/config.tcl flow/cts.tcl

$(floorplan_db): $(layout_netlist) $(floorplan_scripts)
$(place_db): $(floorplan_db) constraints/func.sdc $(place_scripts)
$(cts_db): $(place_db) constraints/func.sdc $(cts_scripts)

.PHONY: floorplan place cts check-floorplan layout-picture
floorplan: $(floorplan_db)
place: $(place_db)
cts: $(cts_db)

# Both stages are held to the floorplan and scan targets, from their DEF.
check-floorplan: $(floorplan_db) $(place_db) scripts/check_floorplan.tcl
	CHECK_STAGE=floorplan openroad -no_init -exit scripts/check_floorplan.tcl
	CHECK_STAGE=place openroad -no_init -exit scripts/check_floorplan.tcl

layout-picture: $(place_db) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

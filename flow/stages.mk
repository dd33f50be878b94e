# Layout stages of tahoua_rpe
#
# Each stage saves its database and DEF under build/STAGE/ and starts from the one
# before, so a change reruns only the stages after it. The recipes that run the
# router on each stage's script are in tools/tools.mk.

layout_netlist := $(BUILD)/synth/tahoua_rpe.v
floorplan_db := $(BUILD)/floorplan/tahoua_rpe.odb
place_db := $(BUILD)/place/tahoua_rpe.odb
cts_db := $(BUILD)/cts/tahoua_rpe.odb
route_db := $(BUILD)/route/tahoua_rpe.odb
eco_db := $(BUILD)/eco/tahoua_rpe.odb
final_db := $(BUILD)/final/tahoua_rpe.odb
final_gds := $(BUILD)/final/tahoua_rpe.gds

floorplan_scripts := flow/config.tcl $(FLOW_SETTINGS) flow/netlist.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/pdn.tcl
place_scripts := flow/config.tcl $(FLOW_SETTINGS) flow/netlist.tcl flow/place.tcl flow/scan_stitch.tcl
cts_scripts := flow/config.tcl $(FLOW_SETTINGS) flow/cts.tcl
route_scripts := flow/config.tcl $(FLOW_SETTINGS) flow/route.tcl
eco_scripts := flow/config.tcl $(FLOW_SETTINGS) flow/eco.tcl
finish_scripts := flow/config.tcl $(FLOW_SETTINGS) flow/finish.tcl

# The final layout is the routed one, or with FINAL_FROM=eco the one after the ECO.
FINAL_FROM ?= route

# A stage runs again only when the content of its inputs changes: its stamp holds a hash
# of them and is rewritten only when that hash differs (stamp in the Makefile).
floorplan_inputs := $(layout_netlist) $(floorplan_scripts)
place_inputs := $(floorplan_db) $(FUNC_SDC) $(place_scripts)
cts_inputs := $(place_db) $(FUNC_SDC) constraints/shift.sdc $(cts_scripts)
route_inputs := $(cts_db) $(FUNC_SDC) $(route_scripts)
eco_inputs := $(route_db) $(FUNC_SDC) $(eco_scripts) $(wildcard $(ECO_SPEF_DIR)/*.spef)
final_inputs := $(BUILD)/$(FINAL_FROM)/tahoua_rpe.odb $(finish_scripts)

$(BUILD)/floorplan/inputs.sha: $(floorplan_inputs) FORCE
	$(call stamp,floorplan,$(floorplan_inputs))
$(BUILD)/place/inputs.sha: $(place_inputs) FORCE
	$(call stamp,place,$(place_inputs))
$(BUILD)/cts/inputs.sha: $(cts_inputs) FORCE
	$(call stamp,cts,$(cts_inputs))
$(BUILD)/route/inputs.sha: $(route_inputs) FORCE
	$(call stamp,route,$(route_inputs))
$(BUILD)/eco/inputs.sha: $(eco_inputs) FORCE
	$(call stamp,eco,$(eco_inputs))
$(BUILD)/final/inputs.sha: $(final_inputs) FORCE
	$(call stamp,final $(FINAL_FROM),$(final_inputs))

$(floorplan_db): $(BUILD)/floorplan/inputs.sha
$(place_db): $(BUILD)/place/inputs.sha
$(cts_db): $(BUILD)/cts/inputs.sha
$(route_db): $(BUILD)/route/inputs.sha
$(eco_db): $(BUILD)/eco/inputs.sha
$(final_db): $(BUILD)/final/inputs.sha

.PHONY: floorplan place cts route eco final check-floorplan layout-picture
floorplan: $(floorplan_db)
place: $(place_db)
cts: $(cts_db)
route: $(route_db)
eco: $(eco_db)
final: $(final_gds)

# The GDS takes every cell from the kit's layouts. fakeram_256x64 has none, so
# it keeps its LEF pins as an abstract.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_DIR)/lef/fakeram_256x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

$(final_gds): $(final_db) scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/final/tahoua_rpe.def --top tahoua_rpe \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach gds,$(GDS_CELLS),--gds $(gds)) --abstract 'fakeram*' --out $@

# Both stages are held to the floorplan and scan targets, from their DEF.
check-floorplan: $(floorplan_db) $(place_db) scripts/check_floorplan.tcl
	CHECK_STAGE=floorplan openroad -no_init -exit scripts/check_floorplan.tcl
	CHECK_STAGE=place openroad -no_init -exit scripts/check_floorplan.tcl

layout-picture: $(place_db) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

# the final layout with its M8 and M9 mesh, for runs/
.PHONY: mesh-picture
mesh-picture: $(final_db) scripts/layout_picture.tcl
	PICTURE_DEF=$(BUILD)/final/tahoua_rpe.def PICTURE_FILE=$(BUILD)/final/tahoua_rpe_mesh.png PICTURE_MESH=1 \
	  PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

# hand-off views
# The SDC views are written by the timer from the constraints of each mode, so
# they hold plain numbers and source nothing. The timing views are written from
# the functional one without its driving cells, because the timing model would
# count the clock port's driver into every arc.
views_dir := $(BUILD)/views
view_corners := SS TT FF
view_modes := func shift
view_files := $(addprefix $(views_dir)/tahoua_rpe,.gds .lef .v .pins.tcl .pins.txt .func.sdc .shift.sdc .func.model.sdc \
  $(foreach corner,$(view_corners),_$(corner).lib _$(corner).spef))
view_inputs := $(final_db) flow/config.tcl $(FLOW_SETTINGS) $(FUNC_SDC) flow/views.tcl

$(views_dir)/tahoua_rpe.func.model.sdc: $(views_dir)/tahoua_rpe.func.sdc
	sed '/^set_driving_cell /d' $< > $@.new
	! grep -q set_driving_cell $@.new
	mv $@.new $@

$(views_dir)/tahoua_rpe.gds: $(final_gds)
	mkdir -p $(@D)
	cp $< $@

# The netlist holds the scan chains, and the pin order is the floorplan stage's,
# which every later stage keeps.
view_pins ?= $(BUILD)/floorplan/tahoua_rpe.pins.tcl

$(views_dir)/tahoua_rpe.v: $(final_db)
	mkdir -p $(@D)
	cp $(BUILD)/final/tahoua_rpe.v $@

$(views_dir)/tahoua_rpe.pins.tcl: $(final_db)
	mkdir -p $(@D)
	cp $(view_pins) $@

# read-back of the views
# Each view is read once as an integrator would read it, and the views target
# fails on any view that does not read cleanly. The die is the one fixed at RTL
# freeze (Specification, RTL freeze and outline).
view_die := 226.152 181.980
view_checks_dir := $(views_dir)/check
view_checks := abstract netlist $(foreach corner,$(view_corners),$(corner)_lib $(corner)_spef) $(view_modes)
view_check_logs := $(foreach check,$(view_checks) gds,$(view_checks_dir)/$(check).log)
view_check_inputs := $(view_files) scripts/check_views.tcl $(FUNC_SDC) constraints/shift.sdc

# fakeram_256x64 has no layout in the kit, so its cell may stay empty.
check_gds = $(PYTHON_EXE) scripts/check_views_gds.py --top tahoua_rpe --die $(view_die) --black-box 'fakeram*'

$(view_checks_dir)/gds.log: $(views_dir)/tahoua_rpe.gds scripts/check_views_gds.py
	mkdir -p $(@D)
	$(check_gds) $< > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

.PHONY: views check-views-cases
views: $(view_files) $(view_check_logs)
	for file in $(view_files); do test -s $$file || { echo "empty view $$file"; exit 1; }; done
	grep -h '^views:' $(views_dir)/*.log
	grep -h '^views check:' $(view_check_logs)

# Each case under tests/cases/hand_off_views breaks one view, and the read-back
# must refuse every one of them for that view. A sed script names its view on
# its first line and its check before the first dot of its name.
view_cases_dir := $(views_dir)/cases
view_cases := $(basename $(notdir $(wildcard tests/cases/hand_off_views/*.sed tests/cases/hand_off_views/*.gds)))

$(view_cases_dir)/%.refused: tests/cases/hand_off_views/%.gds scripts/check_views_gds.py
	mkdir -p $(@D)
	if $(check_gds) $< > $(@D)/$*.log; then \
	  cat $(@D)/$*.log; echo "$*: the broken GDS passed"; exit 1; fi
	grep '^views check: $(notdir $<) FAIL' $(@D)/$*.log
	grep -A 20 '^views check: .* FAIL' $(@D)/$*.log > $@

check-views-cases: $(foreach case,$(view_cases),$(view_cases_dir)/$(case).refused)
	for file in $^; do echo "$$(basename $$file .refused):"; sed 's/^/  /' $$file; done
	echo "$(words $^) broken views refused"

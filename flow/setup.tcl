# Flow setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef views/droop_temp_sensor.lef

# Slow corner timing views
set lib_dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty views/droop_temp_sensor_ss.lib

# Cells the flow never adds
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# Read the functional constraints and wire values
# The flow leaves scan_en and test_mode free, so that shift paths are timed and repaired with the rest.
proc read_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  source $::platform/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops drop analysis on the upper grid.
  # These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Stage databases
proc load_stage {name} {
  read_db $::build_dir/$name.odb
  read_constraints
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

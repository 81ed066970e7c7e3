# Hand-off view check

set view_dir $::env(VIEW_DIR)
set check_dir $::env(CHECK_DIR)
set build_dir $::env(FLOW_BUILD)
set corners {slow typical fast}
set failures 0

proc expect {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $text"
  } else {
    puts "  FAIL  $text"
    incr ::failures
  }
}

proc listed {items} {
  if {![llength $items]} { return "" }
  return " ([join [lrange $items 0 5] {, }])"
}

proc read_table {file} {
  if {![file exists $file]} { error "handoff: $file is missing; the timing sessions did not run" }
  set rows {}
  set handle [open $file]
  foreach line [split [read -nonewline $handle] \n] {
    if {[string match #* $line]} continue
    lassign [split $line \t] port direction late early
    dict set rows $port [list $direction $late $early]
  }
  close $handle
  return $rows
}

# Read the views as the shader core does
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $view_dir/wsched.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $view_dir/wsched_$corner.lib
}
read_verilog tests/cases/handoff_harness.v
link_design shader_core_harness
set master [[ord::get_db] findMaster wsched]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Take the die from the routed DEF
set def [open $build_dir/final.def]
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} break
}
close $def
if {![info exists x1] || ![info exists def_units]} { error "handoff: no DIEAREA in $build_dir/final.def" }
set die_width [expr {($x1 - $x0) / double($def_units)}]
set die_height [expr {($y1 - $y0) / double($def_units)}]

# Take the pin sides and layers from the floorplan script
# The north and south edges carry the vertical layer, east and west the horizontal one, and the
# pin placed by name stands at the middle of the south edge.
set handle [open flow/floorplan.tcl]
set floorplan [read $handle]
close $handle
set sides {}
foreach side {north south east west} {
  if {![regexp "set ${side}_pins \\\[port_names \\{(\[^\}\]*)\\}\\\]" $floorplan -> patterns]} {
    error "handoff: flow/floorplan.tcl gives no pin list for the $side edge"
  }
  dict set sides $side $patterns
}
if {![regexp {place_pins -hor_layers (\S+) -ver_layers (\S+)} $floorplan -> horizontal vertical]} {
  error "handoff: flow/floorplan.tcl gives no pin layers"
}
if {![regexp {place_pin -pin_name (\S+) -layer (\S+) -location \[list \[expr \{\$die_width / 2.0\}\] 0.0\]} $floorplan -> middle_pin middle_layer]} {
  error "handoff: flow/floorplan.tcl places no pin at the middle of the south edge"
}
set expected {}
dict for {side patterns} $sides {
  foreach port [get_ports $patterns] {
    dict set expected [get_full_name $port] [list $side [expr {$side in {north south} ? $vertical : $horizontal}]]
  }
}
dict set expected $middle_pin [list south $middle_layer]
set corner_clearance 5.0

# Outline and obstructions
puts "handoff: LEF against the die of $build_dir/final.def"
set width [expr {[$master getWidth] / $units}]
set height [expr {[$master getHeight] / $units}]
expect {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001} \
  [format "SIZE %.3f x %.3f um is the die, %.3f x %.3f um" $width $height $die_width $die_height]
set obstructed {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  expect {$layer in $obstructed} "obstruction over the whole block on $layer"
}

# Pins of the netlist's ports
# Every port needs exactly one pin with one shape, on its interface's edge and layer.
puts "handoff: LEF pins against the ports of wsched.v"
set ports [read_table $check_dir/flat_slow_none.tsv]
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_pins [$mterm getName] [$mterm getSigType]
  } else {
    dict set signal_pins [$mterm getName] $mterm
  }
}
set missing [lmap port [dict keys $ports] { if {[dict exists $signal_pins $port]} continue; set port }]
set extra [lmap pin [dict keys $signal_pins] { if {[dict exists $ports $pin]} continue; set pin }]
expect {[llength $missing] == 0} "each of the [dict size $ports] ports has a pin[listed $missing]"
expect {[llength $extra] == 0} "no pin without a port[listed $extra]"
set misplaced {}
set unexpected {}
set turned {}
dict for {pin mterm} $signal_pins {
  if {![dict exists $ports $pin]} continue
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if {[llength $boxes] != 1} {
    lappend misplaced "$pin ([llength $boxes] shapes)"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  if {[$box yMax] == [$master getHeight]} {
    set side north
  } elseif {[$box yMin] == 0} {
    set side south
  } elseif {[$box xMax] == [$master getWidth]} {
    set side east
  } elseif {[$box xMin] == 0} {
    set side west
  } else {
    set side inside
  }
  set along [expr {$side in {north south} ? $x : $y}]
  set length [expr {$side in {north south} ? $width : $height}]
  if {![dict exists $expected $pin]} {
    lappend unexpected $pin
  } elseif {[list $side $layer] ne [dict get $expected $pin]} {
    lappend misplaced "$pin ($side $layer, not [dict get $expected $pin])"
  } elseif {$along < $corner_clearance || $along > $length - $corner_clearance} {
    lappend misplaced [format "%s (%.2f um along its edge)" $pin $along]
  }
  set direction [string tolower [$mterm getIoType]]
  if {$direction ne [lindex [dict get $ports $pin] 0]} {
    lappend turned "$pin ($direction)"
  }
}
expect {[llength $unexpected] == 0} "every pin has its edge in flow/floorplan.tcl[listed $unexpected]"
expect {[llength $misplaced] == 0} \
  "[dict size $signal_pins] pins of one shape each on their edge and layer, $corner_clearance um clear of the corners[listed $misplaced]"
expect {[llength $turned] == 0} "every pin has its port's direction[listed $turned]"
set middle [[lindex [[$master findMTerm $middle_pin] getMPins] 0] getBBox]
set middle_x [expr {([$middle xMin] + [$middle xMax]) / 2.0 / $units}]
expect {abs($middle_x - $width / 2.0) < 1.0} [format "%s at %.2f um of the %.2f um south edge" $middle_pin $middle_x $width]
foreach {pin use} {VDD POWER VSS GROUND VDDS POWER} {
  expect {[dict exists $supply_pins $pin] && [dict get $supply_pins $pin] eq $use} "supply pin $pin ($use)"
}

# Liberty pins of each corner against the LEF
puts "handoff: Liberty pins against the LEF"
foreach corner $corners {
  set cell [get_lib_cells wsched_$corner/wsched]
  set wrong {}
  set named {}
  foreach lib_pin [get_lib_pins -of_objects $cell] {
    set pin [get_name $lib_pin]
    lappend named $pin
    if {![dict exists $signal_pins $pin]} {
      lappend wrong "$pin (no LEF pin)"
    } elseif {[get_property $lib_pin direction] ne [string tolower [[dict get $signal_pins $pin] getIoType]]} {
      lappend wrong "$pin ([get_property $lib_pin direction])"
    }
  }
  foreach pin [dict keys $signal_pins] {
    if {$pin ni $named} { lappend wrong "$pin (not in the Liberty)" }
  }
  set handle [open $view_dir/wsched_$corner.lib]
  set supplies [lsort [lmap {match name} [regexp -all -inline {pg_pin\s*\(\s*"?([^")]+)"?\s*\)} [read $handle]] { set name }]]
  close $handle
  expect {[llength $wrong] == 0} "wsched_$corner.lib: [llength $named] pins, the LEF's with their directions[listed $wrong]"
  expect {$supplies eq [lsort [dict keys $supply_pins]]} "wsched_$corner.lib: supply pins $supplies"
}

# Model against the flat block, port by port
# The tolerance covers the model's table interpolation at the driving and load conditions. On the
# signed-off layout, without the port driver, the inputs sat on the tables' zero-slew point and
# agreed within 0.01 ps, and the outputs within 1 ps, interpolated between the 2.88 and 5.76 fF
# points around the 4 fF load. With the driver of constraints/common.sdc, which then sees the
# model's pin capacitance instead of the routed net, the inputs moved by up to 2.5 ps at SS.
# 5 ps is twice that, and well below what the check is there to catch: the slow and the fast
# clock-to-output differ by over 100 ps, and the bad case shifts one arc by 20 ps.
set tolerance 5.0
puts "handoff: model in the harness less the flat block, within $tolerance ps, twice the table interpolation seen with a port driver"
foreach corner $corners {
  foreach drive {none port} {
    set flat [read_table $check_dir/flat_${corner}_$drive.tsv]
    set model [read_table $check_dir/model_${corner}_$drive.tsv]
    set worst 0.0
    set worst_at ""
    set compared 0
    set off {}
    set untimed {}
    dict for {port row} $flat {
      lassign $row direction flat_late flat_early
      if {![dict exists $model $port]} {
        lappend off "$port (not in the harness)"
        continue
      }
      lassign [dict get $model $port] model_direction model_late model_early
      set names [expr {$direction eq "input" ? {setup hold} : {late early}}]
      foreach name $names flat_time [list $flat_late $flat_early] model_time [list $model_late $model_early] {
        if {$flat_time eq "-" && $model_time eq "-"} {
          lappend untimed "$port $name"
          continue
        }
        if {$flat_time eq "-" || $model_time eq "-"} {
          lappend off "$port $name ([expr {$flat_time eq "-" ? "model only" : "flat only"}])"
          continue
        }
        incr compared
        set difference [expr {$model_time - $flat_time}]
        if {abs($difference) > abs($worst)} {
          set worst $difference
          set worst_at "$port $name"
        }
        if {abs($difference) > $tolerance} { lappend off [format "%s %s (%+.2f ps)" $port $name $difference] }
      }
    }
    foreach port [dict keys $model] {
      if {![dict exists $flat $port]} { lappend off "$port (not in the netlist)" }
    }
    set label [expr {$drive eq "none" ? "without port driver" : "with port driver"}]
    expect {[llength $off] == 0 && $compared > 0} \
      [format "%-7s %-19s %4d times, largest difference %+.2f ps at %s%s" $corner $label $compared $worst $worst_at [listed $off]]
  }
}
puts "handoff: untimed in both views: [join [lsort -unique $untimed] {, }]"

if {$failures} {
  puts "handoff: $failures checks of the LEF, Liberty and port timing failed"
  exit 1
}
puts "handoff: LEF, Liberty and port timing agree with the routed block"

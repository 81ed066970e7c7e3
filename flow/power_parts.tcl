# Power by part and unit

# Sign-off's whole run gives the figure, the activity and the extraction, and the layout is the
# DEF that it signed off. A bad case names a folder whose files stand in for the run's own.
set signoff $::env(POWER_SIGNOFF)
set out $::env(POWER_OUT)
set case [expr {[info exists ::env(POWER_CASE)] ? $::env(POWER_CASE) : ""}]
file mkdir $out

proc fail {message} {
  puts "power: FAIL $message"
  exit 1
}

proc input_file {relative} {
  if {$::case ne "" && [file exists [file join $::case [file tail $relative]]]} {
    return [file join $::case [file tail $relative]]
  }
  set path [file join $::signoff $relative]
  if {![file exists $path]} { fail "$path is missing" }
  return $path
}

# Read sign-off's figure
# The report is read as text: the power check's figure is the one power_mw that holds a value.
set path [input_file report.json]
set channel [open $path]
set report [read $channel]
close $channel
if {![regexp {"power_mw"\s*:\s*\{\s*"value"\s*:\s*([0-9.eE+-]+)} $report -> signoff_mw]} {
  fail "$path has no power figure in its power check"
}
if {![regexp {"name"\s*:\s*"annotated"\s*,\s*"status"\s*:\s*"[a-z]+"\s*,\s*"text"\s*:\s*"([^"]*)"} $report -> annotated]} {
  fail "$path has no annotation item in its power check"
}
puts "power: sign-off's figure [format %.2f $signoff_mw] mW, pins annotated: $annotated"

# Read the macro power of the limits
set path $::env(POWER_LIMITS)
set channel [open $path]
set section ""
set macro_mw {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*\[([a-z_.]+)\]} $line -> section]} continue
  if {$section eq "power" && [regexp {^\s*macro_mw\.([A-Za-z0-9_]+)\s*=\s*([0-9.]+)} $line -> macro value]} {
    dict set macro_mw $macro $value
  }
}
close $channel
if {[dict size $macro_mw] != 3} { fail "$path gives macro power for [dict size $macro_mw] macros, 3 expected" }

# Read sign-off's table of each instance
# Every line must have its six fields, and every power a number.
set path [input_file power/instances.tsv]
set channel [open $path]
if {[gets $channel] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$path has no header line"
}
set signoff_rows {}
set number 1
while {[gets $channel line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 6} { fail "$path line $number: cannot read '$line'" }
  foreach value [lrange $fields 2 5] {
    if {![string is double -strict $value]} { fail "$path line $number: '$value' is no number" }
  }
  dict set signoff_rows [lindex $fields 0] [lrange $fields 1 5]
}
close $channel
puts "power: [dict size $signoff_rows] instances in $path"

# Read the activity that sign-off annotated
# Data lines come first, and the lines that apply them to the pins close the file.
set path [input_file activity/activity.tcl]
set channel [open $path]
set activity {}
set number 0
set applying 0
while {[gets $channel line] >= 0} {
  incr number
  if {$applying || [string trim $line] eq ""} continue
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    if {![string is double -strict $density] || ![string is double -strict $duty]} {
      fail "$path line $number: cannot read '$line'"
    }
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  } elseif {[string match "foreach *" $line]} {
    set applying 1
  } else {
    fail "$path line $number: cannot read '$line'"
  }
}
close $channel
if {!$applying} { fail "$path ends before its data are applied, so it may be cut short" }
puts "power: [dict size $activity] pins and ports in $path"

# Load the layout with the typical corner's views
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef views/droop_temp_sensor.lef
foreach flavour {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz
}

# Take the macro views that sign-off's power run read
# Its copies time the SRAMs' read data as combinational from the clock. With the kit's views the
# read data pins are register outputs, whose annotated activity is not taken, and the cells
# that they drive lose their internal power.
foreach view {macro0 macro1 macro2} { read_liberty [input_file power/$view.lib] }
read_def $::env(POWER_DEF)

set path [input_file parasitics/TT.spef]
set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
sta::set_path_divider $divider
read_spef $path
sta::set_path_divider /

# Set the port drivers and loads of the constraints
set_cmd_units -capacitance fF
set supplies {VDD VSS VDDS}
set inputs [lmap port [all_inputs] { expr {[get_name $port] in $supplies ? [continue] : $port} }]
set outputs [lmap port [all_outputs] { expr {[get_name $port] in $supplies ? [continue] : $port} }]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 4 $outputs

# Apply the activity
# Names are matched as sign-off writes them, without escapes and with a dot for the divider.
set matched 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd]} continue
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    sta::set_power_pin_activity $pin {*}[dict get $activity $name]
    incr matched
  } elseif {[$pin net] ne "NULL" && [get_property $pin lib_pin_name] ne ""} {
    lappend missing $name
  }
}
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} { sta::set_power_input_port_activity $port {*}[dict get $activity $name] }
}
puts "power: activity set on $matched pins, [llength $missing] connected cell pins without one"
if {[llength $missing] > 0} { fail "[llength $missing] connected cell pins have no activity, [lrange $missing 0 4]" }

# Walk the clock trees from the ports
# Buffers, inverters and clock gates on the way form the tree, and a register behind a gate
# counts as gated. Anything else on a clock net is a sink.
set block [ord::get_db_block]
set tree {}
set gated {}
set ungated {}
set macro_sinks {}
set pending {}
foreach port {clk ring_clk} { lappend pending [list [[$block findBTerm $port] getNet] 0] }
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net behind_gate
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      dict set tree $name 1
      set through [expr {$behind_gate || [string match ICG* $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [list [$output getNet] $through] }
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      if {$behind_gate} { dict set gated $name 1 } else { dict set ungated $name 1 }
    } elseif {[[$inst getMaster] isBlock]} {
      dict lappend macro_sinks $name [[$iterm getMTerm] getName]
    } else {
      fail "$name ($master) hangs on clock net [$net getName]"
    }
  }
}
set registers [expr {[dict size $gated] + [dict size $ungated]}]
puts [format "power: clock trees of %d cells, %d registers, %d behind a clock gate (%.2f%%), %d macro clock pins" \
  [dict size $tree] $registers [dict size $gated] [expr {100.0 * [dict size $gated] / $registers}] \
  [llength [concat {*}[dict values $macro_sinks]]]]

# Give each logic cell a unit
# Registers, gates and macros take the unit their name starts with. A logic cell takes the unit
# of the first register, gate, macro or output port that its output reaches, walking back from
# all of them a level at a time.
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)[./\[]} $name -> unit] && $unit ne "u_core_reset"} { return $unit }
  return top
}
set unit {}
set frontier {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $tree $name] && ![string match ICG* [$master getName]]} continue
  if {![$master isBlock] && ![regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
  dict set unit $name [unit_of $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk rclk wclk}} continue
    lappend frontier [list [$iterm getNet] [dict get $unit $name]]
  }
}
foreach port $outputs {
  lappend frontier [list [[$block findBTerm [get_name $port]] getNet] top]
}
set seen {}
while {[llength $frontier]} {
  set following {}
  foreach entry $frontier {
    lassign $entry net owner
    set key "[$net getId] $owner"
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set name [string map {\\ {}} [$driver getName]]
      if {[dict exists $unit $name] || [dict exists $tree $name]} continue
      dict set unit $name $owner
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend following [list [$input getNet] $owner] }
      }
    }
  }
  set frontier $following
}

# Name each macro's role
proc role_of {name} {
  foreach {pattern role} {g_pc_bank {PC banks} u_ib_ram {instruction buffer} u_ctxa_ram {context A}
                          u_ctxb_ram {context B} u_bar_ram {barrier macros} u_sensor sensor} {
    if {[string match *$pattern* $name]} { return $role }
  }
  fail "macro $name has no role"
}

# Power of every instance
set scene [sta::cmd_scene]
set table [open $out/parts.tsv w]
puts $table "# written by flow/power_parts.tcl from [file normalize $signoff]"
puts $table "instance\tcell\tpart\tgroup\tinternal_w\tswitching_w\tleakage_w"
set sums {}
set largest_difference 0.0
set largest_instance ""
set own_total 0.0
set compared 0
set register_inst {}
proc add {key value} {
  if {![dict exists $::sums $key]} { dict set ::sums $key 0.0 }
  dict set ::sums $key [expr {[dict get $::sums $key] + $value}]
}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set own_total [expr {$own_total + $total}]
  if {![dict exists $signoff_rows $name]} { fail "$name is not in sign-off's table" }
  set difference [expr {abs($total - [lindex [dict get $signoff_rows $name] 4])}]
  if {$difference > $largest_difference} { set largest_difference $difference; set largest_instance $name }
  incr compared
  if {[dict exists $macro_mw $cell]} {
    set part views
    set group [role_of $name]
    add "views $group dynamic" [expr {$internal + $switching}]
    add "views $group leakage" $leakage
    add "limits $group" [expr {[dict get $macro_mw $cell] / 1000.0}]
    add "count $group" 1
  } elseif {[dict exists $tree $name]} {
    set part clock
    set group [expr {[string match ICG* $cell] ? "gates" : ([string match clock_macro_buffer* $name] ? "macro buffers" : "buffers")}]
    add "clock $group" [expr {$internal + $switching}]
    add "leakage" $leakage
  } else {
    set part [expr {[regexp {^(SDF|DFF)} $cell] ? "register" : "logic"}]
    if {$part eq "register"} { dict set register_inst $name $inst }
    set group [expr {[dict exists $unit $name] ? [dict get $unit $name] : [unit_of $name]}]
    add "logic $group" [expr {$internal + $switching}]
    add "leakage" $leakage
  }
  puts $table [join [list $name $cell $part $group $internal $switching $leakage] \t]
}
close $table
if {$compared != [dict size $signoff_rows]} {
  fail "$compared instances here, [dict size $signoff_rows] in sign-off's table"
}

# Clock pin power of the registers
# With every other pin of a register still, its internal power is what its clock pin draws.
# The duty of the other pins is kept, so that state-dependent tables weigh as before.
set clock_pin_rows [open $out/clock_pins.tsv w]
puts $clock_pin_rows "# written by flow/power_parts.tcl"
puts $clock_pin_rows "register\tcell\tunit\tgated\tclock_pin_w\tinternal_w"
set register_names [concat [dict keys $gated] [dict keys $ungated]]
foreach name $register_names {
  if {![dict exists $register_inst $name]} { fail "register $name on the clock tree is not in the netlist" }
  set inst [dict get $register_inst $name]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "CLK" || [$pin net] eq "NULL"} continue
    set pin_name [string map {\\ {} / .} [get_full_name $pin]]
    sta::set_power_pin_activity $pin 0.0 [lindex [dict get $activity $pin_name] 1]
  }
}
foreach name $register_names {
  set inst [dict get $register_inst $name]
  set clock_pin [lindex [sta::instance_power $inst $scene] 0]
  set unit_name [unit_of $name]
  add "registers [expr {[dict exists $gated $name] ? "gated" : "free"}]" $clock_pin
  add "logic $unit_name" [expr {-$clock_pin}]
  puts $clock_pin_rows [join [list $name [get_property $inst ref_name] $unit_name [dict exists $gated $name] $clock_pin \
    [lindex [dict get $signoff_rows $name] 1]] \t]
}
close $clock_pin_rows

# Report the parts
proc mw {key} { expr {[dict exists $::sums $key] ? 1000.0 * [dict get $::sums $key] : 0.0} }
set report [open $out/parts.txt w]
proc line {text} { puts $::report $text; puts "power: $text" }
line "written by flow/power_parts.tcl: sign-off's power at TT on its workload, by part, mW"
set clock_tree [expr {[mw "clock buffers"] + [mw "clock macro buffers"] + [mw "clock gates"]}]
line [format "clock tree %.3f (buffers and inverters %.3f, macro clock buffers %.3f, clock gates %.3f)" \
  $clock_tree [mw "clock buffers"] [mw "clock macro buffers"] [mw "clock gates"]]
set clock_pins [expr {[mw "registers free"] + [mw "registers gated"]}]
line [format "register clock pins %.3f (%.3f behind a gate)" $clock_pins [mw "registers gated"]]
set logic 0.0
foreach unit_name {u_lanes u_select u_issue u_intake u_scoreboard u_barrier u_branch u_regs u_ring u_throttle top} {
  line [format "other logic %s %.3f" $unit_name [mw "logic $unit_name"]]
  set logic [expr {$logic + [mw "logic $unit_name"]}]
}
set units_total [expr {[llength [lsearch -all -glob [dict keys $sums] "logic *"]]}]
if {$units_total != 11} { fail "logic found in [expr {$units_total - 11}] units beyond the eleven: [lsearch -all -inline -glob [dict keys $sums] {logic *}]" }
line [format "other logic %.3f" $logic]
line [format "logic leakage %.3f" [mw leakage]]
set cells [expr {$clock_tree + $clock_pins + $logic + [mw leakage]}]
line [format "logic cells %.3f" $cells]
set views_dynamic 0.0
set views_leakage 0.0
set limits 0.0
foreach role {{PC banks} {instruction buffer} {context A} {context B} {barrier macros} sensor} {
  line [format "views %s (%d) dynamic %.3f leakage %.3f limits %.3f" $role [expr {int([dict get $sums "count $role"])}] \
    [mw "views $role dynamic"] [mw "views $role leakage"] [mw "limits $role"]]
  set views_dynamic [expr {$views_dynamic + [mw "views $role dynamic"]}]
  set views_leakage [expr {$views_leakage + [mw "views $role leakage"]}]
  set limits [expr {$limits + [mw "limits $role"]}]
}
line [format "views dynamic %.3f leakage %.3f, macro power of the limits %.3f" $views_dynamic $views_leakage $limits]
set total [expr {$cells + $views_dynamic + $views_leakage + $limits}]
line [format "total %.3f, sign-off %.3f, difference %.4f" $total $signoff_mw [expr {$total - $signoff_mw}]]
line [format "largest difference of one instance from sign-off's table %.3g mW (%s), %d instances compared" \
  [expr {1000.0 * $largest_difference}] $largest_instance $compared]
close $report
if {abs($total - $signoff_mw) > 0.05} { fail [format "total %.3f mW is not sign-off's %.3f mW" $total $signoff_mw] }
puts "power: parts in $out/parts.txt"

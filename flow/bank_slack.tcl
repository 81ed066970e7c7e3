# Per-warp bank slack and macro clock gates at SS

# Read the slow corner alone with a sign-off run's extraction, as sign-off times it
set flow_corners slow
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(SLACK_DB)
read_sdc $::sdc_dir/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)

# Derate the SRAM views as sign-off does
foreach macro {fakeregfile_64x64 fakeram_256x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells $macro/$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells $macro/$macro]
}

proc fail {message} {
  puts "slack: FAIL $message"
  exit 1
}

set report [open $::env(SLACK_REPORT) w]
proc line {text} { puts $::report $text; puts "slack: $text" }
line "written by flow/bank_slack.tcl, slow corner, func mode, setup"

# Per-warp banks
# Each bank is one warp's (or one warp entry's) share of a register, loaded through an enable mux
# today. A bank may take a clock gate where its flops' D pins keep the gate margin. The pick, the
# scoreboard allocate and the barrier owner keep their muxes whatever their slack.
set gate_margin 100.0
set banks {
  {u_intake.operands         {^u_intake\.operands\[}                                    64 15 gate}
  {u_intake.head_info        {^u_intake\.head_info\[}                                   32 15 gate}
  {u_intake.fetch_pc         {^u_intake\.fetch_pc\[}                                    32 32 gate}
  {u_issue.active            {^u_issue\.active\[}                                       32 32 gate}
  {u_scoreboard.entry_register {^u_scoreboard\.g_warp\[\d+\]\.u_entries\.entry_register\[} 128 8 mux}
  {u_barrier.waiting         {^u_barrier\.waiting\[}                                    32 32 mux}
  {u_barrier.waiting_barriers {^u_barrier\.waiting_barriers\[}                          32 16 mux}
  {u_barrier.setup_done      {^u_barrier\.setup_done\[}                                 32 16 mux}
}
if {[info exists ::env(SLACK_CASE)]} {
  puts "slack: applying $::env(SLACK_CASE)"
  source $::env(SLACK_CASE)
}

# Sort the registers into the banks
set members {}
foreach register [all_registers -edge_triggered] {
  set name [string map {\\ {}} [get_full_name $register]]
  foreach bank $banks {
    if {[regexp [lindex $bank 1] $name]} { dict lappend members [lindex $bank 0] $register; break }
  }
}

line [format "%-28s %6s %5s %6s %9s %9s  %s" bank banks flops under worst_ps decision "worst path"]
foreach bank $banks {
  lassign $bank label pattern count width kind
  if {![dict exists $members $label]} { fail "bank $label has no register" }
  set cells [dict get $members $label]
  if {[llength $cells] != $count * $width} {
    fail "bank $label has [llength $cells] registers, $count banks of $width expected"
  }
  set pins [get_pins -of_objects $cells -filter "lib_pin_name == D"]
  if {[llength $pins] != [llength $cells]} { fail "bank $label has [llength $pins] D pins for [llength $cells] registers" }

  # Count the flops under the margin and take the worst path
  set under 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} { fail "[get_full_name $pin] has no setup slack" }
    if {$slack < $gate_margin} { incr under }
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  if {$path eq ""} { fail "bank $label has no timed path" }
  set worst [get_property $path slack]
  if {$kind eq "mux"} {
    set decision mux
  } else {
    set decision [expr {$worst >= $gate_margin ? "gate" : "left"}]
  }
  line [format "%-28s %6d %5d %6d %9.1f %9s  %s -> %s" $label $count $width $under $worst $decision \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Clock arrivals at every sink
# Every register and macro clock pin that clk reaches counts, clock gates not, as the clock report
# counts them.
set arrival {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set macro_pins {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ni {fakeregfile_64x64 fakeram_256x64 droop_temp_sensor}} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {clk wclk rclk}} continue
    lappend macro_pins $pin
    dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
}
if {[llength $macro_pins] != 43} { fail "[llength $macro_pins] macro clock pins found, 43 expected" }
set values [dict values $arrival]
line [format "clock today: insertion %.1f to %.1f ps over %d sinks, skew %.1f ps" [tcl::mathfunc::min {*}$values] \
  [tcl::mathfunc::max {*}$values] [dict size $arrival] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]

# Read one delay table of a cell from its Liberty file
# The table is the first timing group from the related pin that holds it.
proc liberty_cell {file cell} {
  if {[string match *.gz $file]} {
    set text [exec zcat $file]
  } else {
    set channel [open $file]
    set text [read $channel]
    close $channel
  }
  set start [string first "cell ($cell)" $text]
  if {$start < 0} { fail "$file has no cell $cell" }
  set end [string first "  cell (" $text [expr {$start + 10}]]
  if {$end < 0} { set end [string length $text] }
  return [string range $text $start $end]
}

proc liberty_pin_cap {body pin} {
  set start [string first "pin ($pin)" $body]
  if {$start < 0 || ![regexp {\n\s+capacitance : ([0-9.]+);} [string range $body $start end] -> cap]} {
    fail "no capacitance of pin $pin"
  }
  return $cap
}

proc liberty_table {body pin related kind {type ""}} {
  set cell [lindex [regexp -inline {cell \((\S+)\)} $body] 1]
  set pin_start [string first "pin ($pin)" $body]
  if {$pin_start < 0} { fail "$cell has no pin $pin" }
  set pin_end [string first "    pin (" $body [expr {$pin_start + 5}]]
  if {$pin_end < 0} { set pin_end [string length $body] }
  foreach group [lrange [regexp -all -inline -indices {timing \(\) \{} [string range $body $pin_start $pin_end]] 0 end] {
    set from [expr {$pin_start + [lindex $group 0]}]
    set next [string first "timing () \{" $body [expr {$from + 10}]]
    if {$next < 0 || $next > $pin_end} { set next $pin_end }
    set timing [string range $body $from $next]
    if {![regexp "related_pin : \"$related\";" $timing] || [string first "$kind (" $timing] < 0} continue
    if {$type ne "" && ![regexp "timing_type : $type;" $timing]} continue
    set table [string range $timing [string first "$kind (" $timing] end]
    regexp {index_1 \("([^"]+)"\)} $table -> index1
    regexp {index_2 \("([^"]+)"\)} $table -> index2
    regexp {values \(([^;]+)\);} $table -> rows
    set values [lmap row [regexp -all -inline {"[^"]+"} $rows] { split [string map {{"} {} { } {}} $row] , }]
    return [list [split [string map {{ } {}} $index1] ,] [split [string map {{ } {}} $index2] ,] $values]
  }
  fail "$cell has no $kind table from $related to $pin"
}

# Interpolate a table at an input slew and a load, extrapolating past its ends
proc bracket {axis value} {
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last} {incr i} { if {$value < [lindex $axis [expr {$i + 1}]]} break }
  return [list $i [expr {($value - [lindex $axis $i]) / double([lindex $axis [expr {$i + 1}]] - [lindex $axis $i])}]]
}
proc look_up {table slew load} {
  lassign $table index1 index2 values
  lassign [bracket $index1 $slew] i x
  lassign [bracket $index2 $load] j y
  set v00 [lindex $values $i $j]
  set v01 [lindex $values $i [expr {$j + 1}]]
  set v10 [lindex $values [expr {$i + 1}] $j]
  set v11 [lindex $values [expr {$i + 1}] [expr {$j + 1}]]
  expr {(1 - $x) * ((1 - $y) * $v00 + $y * $v01) + $x * ((1 - $y) * $v10 + $y * $v11)}
}

# Candidate gates and today's buffer at SS
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set candidates {
  ICGx2_ASAP7_75t_R ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_SL
  ICGx8DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_SL
}
set delay_table {}
set clock_pin_cap {}
foreach cell $candidates {
  set flavour [dict get {R RVT L LVT SL SLVT} [lindex [split $cell _] end]]
  set body [liberty_cell [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib] $cell]
  dict set delay_table $cell [liberty_table $body GCLK CLK cell_rise]
  dict set clock_pin_cap $cell [liberty_pin_cap $body CLK]
  dict set setup_table $cell [liberty_table $body ENA CLK rise_constraint setup_rising]
}
set body [liberty_cell [glob $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_*.lib.gz] BUFx12f_ASAP7_75t_SL]
set buffer_table [liberty_table $body Y A cell_rise]
set buffer_pin_cap [liberty_pin_cap $body A]

# Cell delays carry the late derate of the constraints
set late_derate 1.05

# Measure each macro clock buffer today
# Load is the net's pin and wire capacitance from the extraction. The buffer's own delay from its
# table is set beside the timer's, to show how far the tables stand from the timed layout.
set gated_pins {
  {g_pc_bank\[\d+\]\.u_pc_ram\.u_macro/(rclk|wclk)$}
  {u_ctxa_ram\.u_macro/wclk$}
  {u_ctxb_ram\.u_macro/(rclk|wclk)$}
  {u_bar_ram\.u_macro/clk$}
}
proc is_gated {name} {
  foreach pattern $::gated_pins { if {[regexp $pattern $name]} { return 1 } }
  return 0
}
set buffers {}
set worst_model 0.0
foreach inst [get_cells clock_macro_buffer_*] {
  set input [get_pins -of_objects $inst -filter "lib_pin_name == A"]
  set output [get_pins -of_objects $inst -filter "lib_pin_name == Y"]
  set net [get_nets -of_objects $output]
  with_output_to_variable text { report_net -digits 3 $net }
  if {![regexp {Pin capacitance: ([0-9.]+)} $text -> pin_cap] || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_cap]} {
    fail "cannot read the load of [get_full_name $net]"
  }
  set slew [get_property $input slew_max_rise]
  set input_arrival [get_property $input arrival_max_rise]
  set output_arrival [get_property $output arrival_max_rise]
  set timed [expr {$output_arrival - $input_arrival}]
  set modelled [expr {$late_derate * [look_up $buffer_table $slew [expr {$pin_cap + $wire_cap}]]}]
  if {abs($modelled - $timed) > abs($worst_model)} { set worst_model [expr {$modelled - $timed}] }
  set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] { get_full_name $pin }]
  dict set buffers [get_full_name $inst] [list $slew $input_arrival $output_arrival $pin_cap $wire_cap $loads]
}
set gate_slew [expr {[::tcl::mathop::+ {*}[lmap {name entry} $buffers { lindex $entry 0 }]] / [dict size $buffers]}]
set enable_slew 20.0
if {[dict size $buffers] != 23} { fail "[dict size $buffers] macro clock buffers found, 23 expected" }
line [format "macro clock buffers: 23, each buffer's table delay within %+.1f ps of the timed delay" $worst_model]

# Place a gate where each buffer stands
# A gated pin gets a gate of its own on a net with the pin and its share of today's wire, fed from
# the buffer's input, and the wire delay to the pin stays as timed. An ungated pin stays on the buffer,
# whose load falls by the gated pins. The buffers' parent nets gain the gates' clock pins, which
# is left out here.
line [format "%-20s %9s %9s %9s %13s %9s %9s  %s" cell earliest latest skew "gated pins" "gate lead" "ENA setup" "earliest and latest sink"]
set macro_names [lmap pin $macro_pins { get_full_name $pin }]
set register_arrivals [lmap {name value} $arrival { expr {$name in $macro_names ? [continue] : $value} }]
set register_mean [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$register_arrivals] * 10.0 / [llength $register_arrivals]}]] / 10.0}]
foreach cell $candidates {
  set estimate $arrival
  set gate_inputs {}
  set gated_count 0
  dict for {buffer entry} $buffers {
    lassign $entry slew input_arrival output_arrival pin_cap wire_cap loads
    set gated [lmap name $loads { expr {[is_gated $name] ? $name : [continue]} }]
    set kept [lmap name $loads { expr {[is_gated $name] ? [continue] : $name} }]
    set share [expr {$wire_cap / [llength $loads]}]
    set pin_each [expr {$pin_cap / [llength $loads]}]
    foreach name $gated {
      set gate [expr {$late_derate * [look_up [dict get $delay_table $cell] $slew [expr {$pin_each + $share}]]}]
      dict set estimate $name [expr {[dict get $arrival $name] - $output_arrival + $input_arrival + $gate}]
      lappend gate_inputs $input_arrival
      incr gated_count
    }
    if {[llength $gated] && [llength $kept]} {
      set before [look_up $buffer_table $slew [expr {$pin_cap + $wire_cap}]]
      set after [look_up $buffer_table $slew [expr {[llength $kept] * ($pin_each + $share)}]]
      foreach name $kept {
        dict set estimate $name [expr {[dict get $arrival $name] + $late_derate * ($after - $before)}]
      }
    }
  }
  if {$gated_count != 37} { fail "$gated_count gated macro clock pins, 37 expected" }
  set values [dict values $estimate]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set gate_arrivals [lmap {name value} $estimate { expr {[is_gated $name] ? $value : [continue]} }]
  set ends {}
  foreach bound [list $earliest $latest] {
    dict for {name value} $estimate { if {$value == $bound} { lappend ends $name; break } }
  }
  set setup [look_up [dict get $setup_table $cell] $enable_slew $gate_slew]
  line [format "%-20s %9.1f %9.1f %9.1f %13s %9s %9.1f  %s" $cell $earliest $latest [expr {$latest - $earliest}] \
    [format "%.0f-%.0f" [expr {[tcl::mathfunc::min {*}$gate_arrivals]}] [expr {[tcl::mathfunc::max {*}$gate_arrivals]}]] \
    [format "%.0f-%.0f" [expr {$register_mean - [tcl::mathfunc::max {*}$gate_inputs]}] \
      [expr {$register_mean - [tcl::mathfunc::min {*}$gate_inputs]}]] $setup [join $ends ", "]]
}
line [format "ENA setup at an enable slew of %.0f ps and the buffers' mean input slew of %.1f ps" $enable_slew $gate_slew]
line [format "registers' mean clock arrival %.1f ps; a gate's clock pin adds %s fF to its parent net against the buffer's %.2f fF" \
  $register_mean [join [lmap cell $candidates { format "%s %.2f" $cell [dict get $clock_pin_cap $cell] }] ", "] $buffer_pin_cap]
close $report
puts "slack: wrote $::env(SLACK_REPORT)"

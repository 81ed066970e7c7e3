# Compact level stage

# Run a shared stage script with the level's edits
# The floorplan takes the level's row count and placement its density. Each edit must match the
# shared script exactly once, so that a change there stops the stage instead of going unnoticed.
set stage_file [dict get {floorplan flow/floorplan.tcl place flow/place.tcl} $::env(COMPACT_STAGE)]
set edits [dict create \
  flow/floorplan.tcl [list {set rows 500} "set rows $::env(COMPACT_ROWS)"] \
  flow/place.tcl [list {-density 0.60} "-density $::env(COMPACT_DENSITY)"]]

set channel [open $stage_file]
set text [read $channel]
close $channel
foreach {old new} [dict get $edits $stage_file] {
  set first [string first $old $text]
  if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
    error "compact: '$old' does not stand exactly once in $stage_file"
  }
  set text [string map [list $old $new] $text]
  puts "compact: $stage_file with '$old' read as '$new'"
}

# Run it as the shared script, which finds its neighbours by its own path
info script $stage_file
eval $text

# Stage run from an edited copy of the shared script

set channel [open flow/place.tcl]
set text [read $channel]
close $channel
info script flow/place.tcl
eval [string map {{-density 0.60} {-density 0.70}} $text]

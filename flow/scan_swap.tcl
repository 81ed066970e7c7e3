# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "scan: no port scan_en" }
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap plain flops for their scan twins
# SDFH and SDFL have only QN, like the DFFHQN and DFFLQN that synthesis is held to, so each
# flop keeps its polarity. The synchronizers' asynchronous-reset flops have no twin and stay.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> edge size flavour]} {
    if {[regexp {^DFF} $name]} { dict incr kept $name }
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_${flavour}]
  if {$twin eq "NULL"} { error "scan: no scan twin for $name" }

  # Rebuild the instance under its own name, since the twin has two more pins
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, SE on scan_en"
dict for {name count} $kept { puts "scan: $count $name left as they are" }

save_stage scan

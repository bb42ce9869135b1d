# ECO REROUTE, FIRST STEP
# The router's ECO mode does not serve this block: the distributed worker
# stops on the new cells' pins, and the plain router builds every clip of the
# die at the memory of a full routing and stops on untouched pins without
# access (DRT-1231, runs/routing_fifth.rst). So every signal and clock wire
# of the ECO's database is taken off, the die is routed globally again with
# the global-route stage's layers and adjustments, and the routing stage's
# distributed run routes it in full. The guides that the database kept were
# not enough: on the clock groups' routing the distributed worker stopped on
# 126 nets whose kept guides no longer reached their pins (DRT-0218). The
# global router stops while any overflow is left.
set_thread_count $::env(THREADS)
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# CLOCK TRUNK RULE
# The trunk above the gate level (the clock port's net and the clkroot,
# clkrep and clktrunk nets of flow/clock_trunk.tcl) had no routing rule of
# its own, and one trunk net with thirteen loads over 66 x 55 um read 114.9
# ps of slew at TT at its far sink behind a BUFx16f (22 ps at the driver),
# so the wire's resistance sets it. The trunk is routed again at twice the
# width and spacing of each layer. The tree builder's own nets keep their
# rules.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk_2w -spacing $spacings -width $widths
set rule [$block findNonDefaultRule clock_trunk_2w]
if {$rule eq "NULL"} {
  error "eco unroute: the clock trunk rule was not made"
}
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set name [$net getName]
  if {$name eq "clk" || [regexp {^clk(root|rep|trunk)_[0-9]+} $name]} {
    $net setNonDefaultRule $rule
    incr trunk
  }
}
puts "eco unroute: $trunk clock trunk nets at twice the width and spacing"
if {$trunk == 0} {
  error "eco unroute: no clock trunk net found"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco unroute: $unrouted nets' wires taken off"

# GLOBAL ROUTE
# The clock nets are found through the SDC, so that they keep to M4 to M7.
set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/route_eco_timing.tcl
flow_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file [file dirname $::env(ECO_OUT)]/congestion.rpt
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    puts "eco unroute: [$net getName] has no guide"
    incr unguided
  }
}
puts "eco unroute: $unguided nets without a guide after global routing"
if {$unguided > 0} {
  error "eco unroute: $unguided nets have no guide"
}
write_db $::env(ECO_OUT)

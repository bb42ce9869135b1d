# ECO REROUTE, SECOND STEP
# The ECO's design without wires (flow/eco_unroute.tcl) is read from DEF
# into a new database, the clock trunk gets its routing rule, and the die is
# routed globally with the global-route stage's layers and adjustments. The
# routing stage's distributed run then routes it in full.
set_thread_count $::env(THREADS)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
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

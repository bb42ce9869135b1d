# ECO REROUTE, FIRST STEP
# The router's ECO mode does not serve this block: the distributed worker
# stops on the new cells' pins, and the plain router builds every clip of the
# die at the memory of a full routing and stops on untouched pins without
# access (DRT-1231, runs/routing_fifth.rst). So every signal and clock wire
# of the ECO's database is taken off and the whole die is routed again by the
# routing stage's distributed run, from the guides that the database keeps:
# the first global routing's for unchanged nets, the ECO's incremental
# global routing's for the changed ones. A net of two or more pins without a
# guide stops the step.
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
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    puts "eco unroute: [$net getName] has no guide"
    incr unguided
  }
}
puts "eco unroute: $unrouted nets' wires taken off, $unguided nets without a guide"
if {$unguided > 0} {
  error "eco unroute: $unguided nets have no guide"
}
write_db $::env(ECO_OUT)

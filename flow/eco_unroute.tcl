# ECO REROUTE, FIRST STEP
# The router's ECO mode does not serve this block: the distributed worker
# stops on the new cells' pins, and the plain router builds every clip of the
# die at the memory of a full routing and stops on untouched pins without
# access (DRT-1231, runs/routing_fifth.rst). So every signal and clock wire
# of the ECO's database is taken off and the design is written as DEF;
# flow/eco_regrt.tcl reads it into a new database, routes it globally and
# the routing stage's distributed run routes it in full.
#
# The routed database itself could not be routed again in full. Its kept
# guides no longer reached the pins of 126 nets (DRT-0218 in the distributed
# worker); with a new global routing, the worker read past the end of a
# pin's access list (an assertion in GuideProcessor::coverPins, as on the
# fifth routing's ECO), because the database keeps the first routing's pin
# access and each cell's pattern index, which a threshold swap leaves
# pointing at its old master; with the stored access cleared, 960 nets
# stopped the worker. A database read from DEF holds no pin access, as the
# global-route stage's did.
set_thread_count $::env(THREADS)
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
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

write_def $::env(ECO_DEF)

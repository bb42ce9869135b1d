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

# ECO REROUTE, SECOND STEP
# The ECO's design without wires (flow/eco_unroute.tcl) is read from DEF
# into a new database, and the die is routed globally with the global-route
# stage's layers and adjustments. The routing stage's distributed run then
# routes it in full.
set_thread_count $::env(THREADS)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# The clock trunk keeps the default rule. At twice the width and spacing of
# each layer (tried on the sixth routing, for a trunk net with 114.9 ps of
# slew at TT from its wire), the router stalled at 187 violations from
# iteration 10 to 14, 180 of them LEF58 RECTONLY on the trunk nets (M2 to M7
# take rectangles only, and a wide wire meeting a via is not one).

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

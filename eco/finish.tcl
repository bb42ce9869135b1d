set eco $::env(ECO_DIR)
set final $eco/final
set reports $eco/reports
file mkdir $final $reports
set_thread_count $::env(THREADS)

read_db $eco/1_straps.odb
set block [ord::get_db_block]

# SUPPLY CONNECTION
# The platform gives M8 and M9 no resistance, which stops the grid check
# (PSM-0021). They take the extraction rules' sheet resistance.
global_connect
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
check_power_grid -net VDD
check_power_grid -net VSS

# DATABASE, DEF AND NETLIST
# Written before the routing check, which leaves its markers in the block.
write_db $final/pdec.odb
write_def $final/pdec.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $final/pdec.v

# ROUTING CHECK OF THE NEW METAL
# The router's checker runs over the new straps and 2 um around them. Only
# markers on M7 to M9 that touch a new strap count: the stage changes no
# other shape, and a bare check also reports markers at its tiles' edges.
set new_shapes {}
set listing [open $eco/1_straps.shapes]
while {[gets $listing line] >= 0} {
  lappend new_shapes [lrange $line 1 4]
}
close $listing
if {$new_shapes eq {}} {
  puts "eco: no supply metal was added"
  exit
}

# The checker needs no route guides, and without them it holds far less
# memory. The database is already written.
foreach net [$block getNets] {
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
}

set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set window [lindex $new_shapes 0]
foreach shape $new_shapes {
  set window [list [expr {min([lindex $window 0], [lindex $shape 0])}] [expr {min([lindex $window 1], [lindex $shape 1])}] \
                   [expr {max([lindex $window 2], [lindex $shape 2])}] [expr {max([lindex $window 3], [lindex $shape 3])}]]
}
set die [$block getDieArea]
set window [list [expr {max([$die xMin], [lindex $window 0] - $margin)}] [expr {max([$die yMin], [lindex $window 1] - $margin)}] \
                 [expr {min([$die xMax], [lindex $window 2] + $margin)}] [expr {min([$die yMax], [lindex $window 3] + $margin)}]]
drt::check_drc -box $window -output_file $reports/eco_drc.rpt -marker_name eco

set units [$block getDbUnitsPerMicron]
set markers 0
set touching 0
set rule ""
set report [open $reports/eco_drc.rpt]
while {[gets $report line] >= 0} {
  regexp {violation type: (.*)} $line -> rule
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    continue
  }
  incr markers
  if {$layer ni {M7 V7 M8 V8 M9}} { continue }
  foreach shape $new_shapes {
    if {$x1 * $units >= [lindex $shape 0] && $x0 * $units <= [lindex $shape 2]
        && $y1 * $units >= [lindex $shape 1] && $y0 * $units <= [lindex $shape 3]} {
      incr touching
      puts "eco marker: $rule on $layer at ($x0, $y0) - ($x1, $y1)"
      break
    }
  }
}
close $report
puts "eco: $markers router markers in the window, $touching of them on M7 to M9 at the new straps"
if {$touching > 0} {
  file delete $final/pdec.odb
  error "eco: $touching router markers touch the new supply metal, see $reports/eco_drc.rpt"
}

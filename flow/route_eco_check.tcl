set_thread_count $::env(THREADS)

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# RULE CHECK
# The router's own check, run strip by strip on a coarse gcell grid with the
# guides taken out. With the routing stage's grid and guides one strip of
# 80 um took 20 GB, and 7.8 GB this way.
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
set die [$block getDieArea]
set step 1871
set grid [$block getGCellGrid]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

set strip 80000
set report [open $::env(CHECK_OUT) w]
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $strip} {
  set x2 [expr {min($x + $strip, [$die xMax])}]
  set file $::env(CHECK_OUT).strip
  drt::check_drc -box [list $x [$die yMin] $x2 [$die yMax]] -output_file $file -marker_name eco_$x
  set source [open $file]
  puts -nonewline $report [read $source]
  close $source
  file delete $file
}
close $report

set markers 0
foreach category [$block getMarkerCategories] {
  incr markers [$category getMarkerCount]
}
puts "eco check: $markers markers"

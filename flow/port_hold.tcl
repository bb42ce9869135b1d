# Hold misses on paths from input ports, whose minimum delay of 0 counts from
# the mean clock arrival, get a chain of delay buffers in front of the
# endpoint, sized at 20 ps a stage at FF, where its setup slack at SS has room
# for the chain. Once legalised, a stage took 48 to 84 ps at SS, so the room
# is reckoned at 90 ps a stage. repair_timing stalls on these misses: on the
# scan chain heads it added thousands of buffers without a gain. The
# endpoints are listed first, because each search and each edit of the
# netlist frees the path ends that OpenSTA returned before (a segmentation
# fault in sta::Path::vertex otherwise).
proc port_hold {prefix margin} {
  set hold_ends {}
  foreach path_end [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend hold_ends [list [sta::sta_to_db_pin [$path_end pin]] [$path_end slack]]
  }

  set port_ends {}
  foreach end $hold_ends {
    lassign $end iterm slack
    set stages [expr {int(ceil(($margin - $slack) / 20e-12))}]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set setup [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$setup ne "" && [$setup slack] < $stages * 90e-12} continue
    lappend port_ends [list $iterm $stages]
  }

  set block [ord::get_db_block]
  set hold_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set count 0
  foreach end $port_ends {
    lassign $end iterm stages
    lassign [[$iterm getInst] getLocation] x y
    for {set i 0} {$i < $stages} {incr i} {
      set name ${prefix}_[incr count]
      set buffer [odb::dbInst_create $block $hold_cell $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect [$iterm getNet]
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  global_connect
  puts "port hold: $count delay buffers on [llength $port_ends] endpoints"
}

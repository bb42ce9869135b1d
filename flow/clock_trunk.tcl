# Procedures of the clock tree stage (flow/cts.tcl): the placed trunk, the
# gate level, the balance above the leaves and the SRAM taps. Everything is
# found by cell and connection, never by instance name.

namespace eval clock_trunk {
  variable count 0
  # Trunk wires longer than this (um, Manhattan) get a repeater half-way.
  variable max_wire 60.0
  # Placement blockages: macro boxes with a halo, in dbu.
  variable blocked {}
}

# Centre of an instance or of an ITerm's instance, in dbu.
proc clock_trunk::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_trunk::init_blockages {halo_um} {
  variable blocked
  set block [ord::get_db_block]
  set halo [expr {int($halo_um * [$block getDefUnits])}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
}

# A point inside the core and outside every macro and its halo, nearest to
# x y (dbu): points on growing squares around it are tried, 0.5 um apart.
proc clock_trunk::free_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set margin 2000
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
  if {[is_free $x $y]} {
    return [list $x $y]
  }
  for {set r 500} {$r < 200000} {incr r 500} {
    set best ""
    set best_distance 1e12
    for {set d -$r} {$d <= $r} {incr d 500} {
      foreach {px py} [list [expr {$x + $d}] [expr {$y - $r}] [expr {$x + $d}] [expr {$y + $r}] \
                            [expr {$x - $r}] [expr {$y + $d}] [expr {$x + $r}] [expr {$y + $d}]] {
        if {$px < [$core xMin] + $margin || $px > [$core xMax] - $margin || $py < [$core yMin] + $margin || $py > [$core yMax] - $margin} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance && [is_free $px $py]} {
          set best [list $px $py]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return [list $x $y]
}

proc clock_trunk::is_free {x y} {
  variable blocked
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# A clock buffer of master fed from net, driving loads (ITerms), centred at
# x y (dbu). Its output net is a new clock net.
proc clock_trunk::buffer {prefix net loads master x y} {
  variable count
  set block [ord::get_db_block]
  set name ${prefix}_[incr count]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Items are lists {x y ...}. Splits them in two at the median along the
# longer side of their box.
proc clock_trunk::halve {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Groups of at most size items, by repeated halving. With a span (in
# database units), a group whose box is longer than that on either side is
# halved too, down to a single item if need be. That met the skew target on
# the present RTL (49.5 ps at SS). Two other rules were tried and gave worse
# trees (runs/clock_unit_groups.rst): no halving for span below 33 items left
# top-level output registers along the die's edge in one group, 100 ps late;
# halving only groups of 16 or more gave 57.1 ps of skew at SS. On other RTL
# this rule cut scattered registers into groups of one, 40 ps early.
proc clock_trunk::groups_of {items size {span 0}} {
  set long 0
  if {$span > 0 && [llength $items] > 1} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set long [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $span
                    || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span}]
  }
  if {[llength $items] <= $size && !$long} {
    return [list $items]
  }
  set found {}
  foreach half [halve $items] {
    lappend found {*}[groups_of $half $size $span]
  }
  return $found
}

proc clock_trunk::centroid {items} {
  set n [llength $items]
  set sx 0
  set sy 0
  foreach item $items {
    incr sx [lindex $item 0]
    incr sy [lindex $item 1]
  }
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# The trunk as a tree of positions: depth halvings of the gate-level cells.
# A node is a dict with x, y and either children or cells.
proc clock_trunk::plan {cells depth} {
  if {$depth == 0 || [llength $cells] < 2} {
    lassign [free_point {*}[centroid $cells]] x y
    return [dict create x $x y $y cells $cells]
  }
  set children [lmap half [halve $cells] {plan $half [expr {$depth - 1}]}]
  set xs [lmap child $children {dict get $child x}]
  set ys [lmap child $children {dict get $child y}]
  lassign [free_point [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]] x y
  return [dict create x $x y $y children $children]
}

# Builds the planned node fed from net. Returns a list of the tap buffers,
# each as {inst cells}. Trunk buffers are recorded in ::clock_trunk::levels.
proc clock_trunk::build {node net master level} {
  variable max_wire
  variable levels
  set units [[ord::get_db_block] getDefUnits]
  set x [dict get $node x]
  set y [dict get $node y]
  set inst [buffer clktrunk $net {} $master $x $y]
  dict lappend levels $level $inst
  set out [[$inst findITerm Y] getNet]
  if {[dict exists $node cells]} {
    foreach cell [dict get $node cells] {
      set iterm [lindex $cell 2]
      $iterm disconnect
      $iterm connect $out
    }
    return [list [list $inst [dict get $node cells]]]
  }
  set far 0.0
  foreach child [dict get $node children] {
    set far [expr {max($far, (abs([dict get $child x] - $x) + abs([dict get $child y] - $y)) / double($units))}]
  }
  set taps {}
  foreach child [dict get $node children] {
    set feed $out
    if {$far > $max_wire} {
      lassign [free_point [expr {($x + [dict get $child x]) / 2}] [expr {($y + [dict get $child y]) / 2}]] rx ry
      set repeater [buffer clkrep $out {} $master $rx $ry]
      dict lappend levels "$level.5" $repeater
      set feed [[$repeater findITerm Y] getNet]
    }
    lappend taps {*}[build $child $feed $master [expr {$level + 1}]]
  }
  return $taps
}

# The gate-level cell above a register clock pin (dbITerm): the first
# instance up the tree that is in the dict gate_level, or "".
proc clock_trunk::gate_of {iterm gate_level} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $gate_level [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The clock input of a gate-level cell or buffer.
proc clock_trunk::clock_input {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  return $iterm
}

# Arrival (ps) of the clock's rising edge at a pin, midway between early and
# late, at corner.
proc clock_trunk::arrival {inst pin_name corner} {
  set pin [get_pins [$inst getName]/$pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# The point of a group of items {x y ...} where a cell that serves them
# goes: the item nearest to their median point, which lies in the rows
# beside them (a centroid can fall inside a macro between two halves of a
# group).
proc clock_trunk::anchor {items} {
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set half [expr {[llength $items] / 2}]
  set mx [lindex $xs $half]
  set my [lindex $ys $half]
  set best ""
  set best_distance 1e12
  foreach item $items {
    set distance [expr {abs([lindex $item 0] - $mx) + abs([lindex $item 1] - $my)}]
    if {$distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return [free_point [lindex $best 0] [lindex $best 1]]
}

# Removes the delay buffers (named clkdelay_*) directly ahead of a clock
# input, and returns the net that the input is then on.
proc clock_trunk::unchain {input} {
  while {1} {
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match clkdelay_* [$inst getName]]} break
    set up [[$inst findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $input connect $up
  }
  return [$input getNet]
}

# The delay buffers directly ahead of a clock input, nearest the input first.
proc clock_trunk::chain {input} {
  set found {}
  set iterm $input
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match clkdelay_* [$inst getName]]} break
    lappend found $inst
    set iterm [$inst findITerm A]
  }
  return $found
}

# The cell that feeds a pin's net through repeaters and delay buffers: a
# trunk buffer, or the clock gate above a gate's split drivers; or "".
proc clock_trunk::feed_of {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(clkdelay|clkrep)_} [$inst getName]]} {
      return $inst
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
  return ""
}

# Arrival (ps) of the clock's rising edge at an ITerm, midway between early
# and late, at corner.
proc clock_trunk::arrival_at {iterm corner} {
  return [arrival [$iterm getInst] [[$iterm getMTerm] getName] $corner]
}

# Takes a buffer out: its loads move to its input net.
proc clock_trunk::remove_buffer {inst} {
  set up [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $up
  }
  odb::dbNet_destroy $out
}

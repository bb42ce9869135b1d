set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
suppress_message STA 1212

read_db $build/4_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDefUnits]

# LIBRARIES
# Setup is repaired at the slow corner and hold at both. The macros have only
# a typical view, which stands in at both corners.
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_*_@_nldm_220122.lib.gz SIMPLE_*_@_nldm_211120.lib.gz
                   AO_*_@_nldm_211120.lib.gz OA_*_@_nldm_211120.lib.gz SEQ_*_@_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list * $vt @ $tag] $group]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_sdc $::env(FLOW_SDC)

# WIRES
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# CLOCK MEASURES
# Register latencies are taken with the helper that the SDC sources, so that
# the flow reads the same mid-point arrivals as sign-off. Macros are left out.
proc register_latencies {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set found $pin [dict map {corner seconds} $corners {expr {$seconds * 1e12}}]
  }
  return $found
}

proc report_register_latency {title} {
  set latencies [register_latencies]
  foreach corner {slow fast} {
    set values [lsort -real [lmap {pin corners} $latencies {dict get $corners $corner}]]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    puts [format "clock %s %s: %d registers, latency min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
      $title $corner $count [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }
}

# Where a delay for this register's clock goes: the clock input of its clock
# gate (level gate), or of the leaf cell that drives it (level leaf). A leaf
# whose net also feeds other clock cells is passed over for the register's
# own pin, since a delay on its input would move their registers too.
proc delay_point {iterm level} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$level eq "leaf"} {
    if {$driver eq "NULL"} {
      return ""
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [regexp {^(BUF|ICG|INV|CKINV)} [[[$load getInst] getMaster] getName]]} {
        return $iterm
      }
    }
    set inst [$driver getInst]
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
  return ""
}

# A buffer fed from net that drives the given loads, placed at x y (dbu).
# OpenDB calls are used because insert_buffer retimes the design at every
# call, which took minutes for a thousand leaves.
proc insert_clock_buffer {prefix net loads master x y} {
  set block [ord::get_db_block]
  set name ${prefix}_[incr ::clock_buffer_count]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
set clock_buffer_count 0

# SRAM CLOCK PINS
# The SRAM clock pins are taken off clk before the tree is built. Left on, the
# tree builder would balance them against the registers, and they are meant to
# be clocked early.
set clock_net [$block findNet clk]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}

# TREE
# With two corners loaded, the tree builder takes its dummy loads from the
# fast library, whose cells have no master in the database (CTS-0118), so
# dummy loads are left out.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
estimate_parasitics -placement
report_register_latency tree

# SRAM TAPS
# Each SRAM is clocked about 40 ps before the registers' mean at FF, which
# covers most of its 50 ps hold and gives its read paths the same time back.
# Its own buffer is fed from the nearest net of the ungated tree that arrives
# at least 70 ps ahead of that. The taps are hooked up before the registers
# are balanced, because their load moves the tree, and delay stages on each
# tap's input make up the rest afterwards.
set latencies [register_latencies]
set fast_mean [expr {[tcl::mathop::+ {*}[lmap {pin corners} $latencies {dict get $corners fast}]] / [dict size $latencies]}]
set tap_target [expr {$fast_mean - 40.0}]

set tree_nets {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict get $arrival clk fast] * 1e12 < $tap_target - 70.0} {
      lappend tree_nets $net
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

set sram_insts {}
foreach iterm $sram_pins {
  dict lappend sram_insts [$iterm getInst] $iterm
}
set tap_cell [$db findMaster BUFx8_ASAP7_75t_L]
set taps {}
dict for {inst pins} $sram_insts {
  set box [[lindex $pins 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  dict set taps $inst [insert_clock_buffer sramclk $best $pins $tap_cell $px $py]
}
estimate_parasitics -placement
report_register_latency "with taps"

# BALANCE
# The tree builder leaves the gated branches up to 100 ps apart at SS. Each
# clock gate, and then each leaf, whose registers arrive early gets a chain of
# delay buffers on its clock input. The gates are brought up to the 97th
# percentile of the register latencies, and the leaves to 25 ps below the
# 99th. The delay of one stage is measured on the previous round.
set delay_cell [$db findMaster BUFx2_ASAP7_75t_L]
set stage_ps 22.0
set previous {}
foreach level {gate gate leaf leaf leaf} {
  set latencies [register_latencies]
  set groups {}
  dict for {pin corners} $latencies {
    set point [delay_point [sta::sta_to_db_pin $pin] $level]
    if {$point ne ""} {
      dict lappend groups $point [dict get $corners slow]
    }
  }
  set means [dict map {point values} $groups {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]

  set gained 0.0
  set stages_before 0
  dict for {point record} $previous {
    lassign $record mean stages
    if {[dict exists $means $point]} {
      set gained [expr {$gained + [dict get $means $point] - $mean}]
      incr stages_before $stages
    }
  }
  if {$stages_before > 0} {
    set stage_ps [expr {max(8.0, $gained / $stages_before)}]
  }

  set sorted [lsort -real [lmap {pin corners} $latencies {dict get $corners slow}]]
  if {$level eq "gate"} {
    set target [lindex $sorted [expr {int(0.97 * [llength $sorted])}]]
  } else {
    set target [expr {[lindex $sorted [expr {int(0.99 * [llength $sorted])}]] - 25.0}]
  }
  set previous {}
  set inserted 0
  dict for {point mean} $means {
    set stages [expr {min(6, int(($target - $mean) / $stage_ps + ($level eq "leaf" ? 0.5 : 0.0)))}]
    if {$stages < 1} continue
    lassign [[$point getInst] getLocation] x y
    for {set i 0} {$i < $stages} {incr i} {
      insert_clock_buffer clkdelay [$point getNet] [list $point] $delay_cell $x $y
    }
    dict set previous $point [list $mean $stages]
    incr inserted $stages
  }
  estimate_parasitics -placement
  puts [format "clock balance %s: target %.1f ps, stage %.1f ps, %d delay buffers" $level $target $stage_ps $inserted]
  report_register_latency "after $level"
}

# SRAM TAP DELAYS
set latencies [register_latencies]
set fast_mean [expr {[tcl::mathop::+ {*}[lmap {pin corners} $latencies {dict get $corners fast}]] / [dict size $latencies]}]
set tap_target [expr {$fast_mean - 40.0}]
set stage_ps 9.0
set previous {}
foreach round {1 2 3} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {inst buffer} $taps {
    set iterm [lindex [dict get $sram_insts $inst] 0]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    dict set arrivals $inst [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk fast] * 1e12}]
  }
  set gained 0.0
  set stages_before 0
  dict for {inst record} $previous {
    lassign $record arrival stages
    set gained [expr {$gained + [dict get $arrivals $inst] - $arrival}]
    incr stages_before $stages
  }
  if {$stages_before > 0} {
    set stage_ps [expr {max(4.0, $gained / $stages_before)}]
  }
  set previous {}
  dict for {inst buffer} $taps {
    set stages [expr {int(([dict get $arrivals $inst] < $tap_target) * ($tap_target - [dict get $arrivals $inst]) / $stage_ps)}]
    set input [$buffer findITerm A]
    lassign [$buffer getLocation] x y
    for {set i 0} {$i < $stages} {incr i} {
      insert_clock_buffer clkdelay [$input getNet] [list $input] $delay_cell $x $y
    }
    dict set previous $inst [list [dict get $arrivals $inst] $stages]
  }
}
global_connect

estimate_parasitics -placement
sta::worst_slack_cmd max
foreach iterm $sram_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  puts [format "sram clock %s/%s: fast %.1f ps, %.1f ps before the register mean, slow %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {[dict get $arrival clk fast] * 1e12}] \
    [expr {$fast_mean - [dict get $arrival clk fast] * 1e12}] [expr {[dict get $arrival clk slow] * 1e12}]]
}

# PORT DELAYS
# The port delays follow the tree, so the SDC is read again once it is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_register_latency final
report_clock_skew > $reports/5_cts_skew.rpt

# TREE PROTECTION
# Timing repair otherwise swaps clock buffers to a faster Vt to skew clocks in
# favour of setup, which undoes the balance and opens hold misses of 100 ps.
# Every cell of the tree, clock gates included, is set dont_touch.
set pending [list $clock_net]
set tree_cells 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr tree_cells
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
}
puts "clock tree cells kept: $tree_cells"

write_db $build/5_1_tree.odb

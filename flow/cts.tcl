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

source [file dirname [info script]]/clock_trunk.tcl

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

proc mean_latency {latencies corner} {
  set values [lmap {pin corners} $latencies {dict get $corners $corner}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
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

proc masters {names} {
  lmap name $names {[ord::get_db] findMaster $name}
}
lassign [masters {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}] \
  buf16 buf12 buf8 buf4 buf2

# SINKS
# The SRAM clock pins are taken off clk before the tree is built, and get
# taps of their own from the trunk afterwards (SRAM TAPS). The other loads
# of clk are the clock gates (ICG cells) and the free registers.
set clock_net [$block findNet clk]
set sram_pins {}
set gates {}
set free {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {[$iterm isInputSignal] || [$iterm isClocked]} {
    lappend free $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
clock_trunk::init_blockages 1.0
puts "clock sinks: [llength $gates] clock gates, [llength $free] free registers, [llength $sram_pins] SRAM clock pins"

# GATE LEVEL
# Each clock gate moves onto the register nearest the median point of the
# registers it drives (a centre can fall inside a macro), and the free
# registers are grouped within their unit, by repeated halving along the
# longer side, in groups of at most 160 and 60 um, each behind a group
# buffer (BUFx4) and a BUFx8 beside it, two stages like a gate and its
# driver. Gates and group buffers
# form one level, hung from the trunk taps.
set gate_level {}
set moved 0.0
foreach gate $gates {
  set points {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [clock_trunk::centre [$iterm getInst]]
    }
  }
  lassign [clock_trunk::centre $gate] gx gy
  if {[llength $points]} {
    lassign [clock_trunk::anchor $points] x y
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    set moved [expr {$moved + (abs($x - $gx) + abs($y - $gy)) / double($units)}]
    set gx $x
    set gy $y
  }
  dict set gate_level [$gate getName] [list $gx $gy [$gate findITerm CLK]]
}
puts [format "clock gates moved to their registers: %.0f um in all" $moved]

# Each gate of up to 128 registers drives one BUFx8 beside it, so that the
# gate's own delay does not depend on where the tree builder puts the root
# of its leaf tree, and is balanced at its clock input. A larger gate has
# its registers halved into groups of at most 128, each behind a BUFx8 at
# its centre, and is balanced at those buffers' inputs, so that each leaf
# tree stays compact. It drives the parts itself as an ICGx5. With a BUFx8
# between gate and parts, the input skid's two gates (290 registers each)
# ended a stage late, 19 to 37 ps after the mean at SS, and their port
# registers missed hold at FF by up to 79 ps.
set split_size 128
set split_master [$db findMaster ICGx5_ASAP7_75t_R]
set split_gates {}
set driver_nets {}
set split 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set items {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list {*}[clock_trunk::centre [$iterm getInst]] $iterm]
    }
  }
  lassign [clock_trunk::centre $gate] x y
  if {[llength $items] <= $split_size} {
    set driver [clock_trunk::buffer clkgate $output [lmap item $items {lindex $item 2}] $buf8 [expr {$x + 1500}] $y]
    lappend driver_nets [[$driver findITerm Y] getNet]
    continue
  }
  dict unset gate_level [$gate getName]
  dict set split_gates [$gate getName] $gate
  incr split
  $gate swapMaster $split_master
  foreach group [clock_trunk::groups_of $items $split_size] {
    lassign [clock_trunk::anchor $group] x y
    set part [clock_trunk::buffer clkpart $output [lmap item $group {lindex $item 2}] $buf8 $x $y]
    dict set gate_level [$part getName] [list $x $y [$part findITerm A]]
    lappend driver_nets [[$part findITerm Y] getNet]
  }
}
puts "clock gates split into several parts: $split"
# Every gate hangs from a trunk tap by its clock input.
set trunk_cells {}
foreach gate $gates {
  lassign [clock_trunk::centre $gate] x y
  lappend trunk_cells [list $x $y [$gate findITerm CLK]]
}

# Free registers are grouped within their top-level unit, so that a unit's
# own paths (the hybrid decoders' step loops among them) share their clock
# path down to a group buffer and carry no derate on unshared clock paths.
# Each unit with at least 32 free registers has groups of its own; the
# remaining registers are grouped by place. Any group over 160 registers or
# 60 um on a side is halved: without the span limit, one group by place of
# 123 registers spanned 195 um and the tree's skew at SS rose to 130.8 ps.
proc unit_of {iterm} {
  set name [[$iterm getInst] getName]
  set dot [string first . $name]
  return [expr {$dot < 0 ? "" : [string range $name 0 [expr {$dot - 1}]]}]
}
set by_unit {}
foreach iterm $free {
  dict lappend by_unit [unit_of $iterm] [list {*}[clock_trunk::centre [$iterm getInst]] $iterm]
}
set free_groups {}
set rest {}
dict for {unit items} $by_unit {
  if {$unit ne "" && [llength $items] >= 32} {
    set unit_groups [clock_trunk::groups_of $items 160 [expr {60 * $units}]]
    lappend free_groups {*}$unit_groups
    puts "clock groups of $unit: [llength $items] free registers in [llength $unit_groups] groups"
  } else {
    lappend rest {*}$items
  }
}
if {[llength $rest]} {
  set rest_groups [clock_trunk::groups_of $rest 160 [expr {60 * $units}]]
  lappend free_groups {*}$rest_groups
  puts "clock groups by place: [llength $rest] free registers in [llength $rest_groups] groups"
}
set group_nets {}
set group_cells {}
foreach group $free_groups {
  lassign [clock_trunk::anchor $group] x y
  set inst [clock_trunk::buffer clkgroup $clock_net [lmap item $group {lindex $item 2}] $buf4 $x $y]
  dict set gate_level [$inst getName] [list $x $y [$inst findITerm A]]
  dict set group_cells [$inst getName] [list $x $y [$inst findITerm A]]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap item $group {lindex $item 2}]
  set driver [clock_trunk::buffer clkgate $output $loads $buf8 [expr {$x + 1500}] $y]
  lappend group_nets [[$driver findITerm Y] getNet]
}
puts "clock groups: [llength $group_nets] group buffers for [llength $free] free registers"

# TRUNK
# A root buffer right at the clk pin, then a balanced tree of strong buffers
# from four halvings of the gate-level cells: 1, 2, 4, 8 and 16 buffers, the
# last being the taps. A trunk net over 60 um gets repeaters half-way on both
# branches.
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq $clock_net} {
    set box [$bterm getBBox]
  }
}
lassign [clock_trunk::free_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] rx ry
set root [clock_trunk::buffer clkroot $clock_net {} $buf16 $rx $ry]
set clock_trunk::levels {}
set plan [clock_trunk::plan [concat $trunk_cells [lmap {name record} $group_cells {set record}]] 4]
set taps [clock_trunk::build $plan [[$root findITerm Y] getNet] $buf16 0]
set trunk_count 0
dict for {level insts} $clock_trunk::levels {
  puts "clock trunk level $level: [llength $insts] buffers"
  incr trunk_count [llength $insts]
}
foreach tap $taps {
  lassign $tap inst cells
  lassign [clock_trunk::centre $inst] x y
  puts [format "clock tap %s at %.1f %.1f um: %d gate-level cells" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $cells]]
}

# The trunk, the moved gates and the new buffers are legalised before the
# leaf trees are built, so that the tree builder starts from their sites.
detailed_placement

# LEAF TREES
# The tree builder builds only below the gate level: on the output net of
# every BUFx8 of the gate level (beside a gate, a part of a split gate or a
# group buffer), with its levels balanced. With two corners loaded it takes its dummy
# loads from the fast library, whose cells have no master in the database
# (CTS-0118), so dummy loads are left out.
set leaf_nets [concat $group_nets $driver_nets]
set leaf_names [lmap net $leaf_nets {$net getName}]
clock_tree_synthesis -clk_nets [join $leaf_names " "] -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx8_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_register_latency tree

# SRAM TAPS
# Each macro's clock pins get their own branch from the nearest trunk tap:
# a first stage beside the tap, driving the long wire, and a last stage
# within a few micrometres of the pins, driving only them.
set sram_insts {}
foreach iterm $sram_pins {
  dict lappend sram_insts [$iterm getInst] $iterm
}
proc sram_point {pins} {
  set xs {}
  set ys {}
  foreach iterm $pins {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set px [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set py [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [[[lindex $pins 0] getInst] getBBox]
  if {$px - [$box xMin] < [$box xMax] - $px} {
    set sx [expr {[$box xMin] - 1500}]
  } else {
    set sx [expr {[$box xMax] + 1500}]
  }
  set sy [expr {min($py, [[[ord::get_db_block] getCoreArea] yMax] - 1000)}]
  return [list $px $py $sx $sy]
}
set tap_insts [lmap tap $taps {lindex $tap 0}]
# Per macro: the feeding trunk buffer, the first and last stage and any
# middle stage.
set sram_branch {}
dict for {inst pins} $sram_insts {
  lassign [sram_point $pins] px py sx sy
  set best ""
  set best_distance 1e12
  foreach tap $tap_insts {
    lassign [clock_trunk::centre $tap] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  lassign [clock_trunk::centre $best] tx ty
  set feed [[$best findITerm Y] getNet]
  set last [clock_trunk::buffer sramclk $feed $pins $buf8 $sx $sy]
  set first [clock_trunk::buffer sramclk $feed [list [$last findITerm A]] $buf12 [expr {$tx + 1000}] $ty]
  dict set sram_branch $inst [dict create feed $best first $first last $last middle {}]
  puts [format "sram tap %s: from %s, %.0f um" [$inst getName] [$best getName] [expr {$best_distance / double($units)}]]
}
estimate_parasitics -placement
report_register_latency "with SRAM taps"

# BALANCE
# The leaf trees differ in depth with their register count. The balance
# works on the gate level only, never on leaf nets. Each gate-level cell may
# hang from its tap or from the trunk buffer above it (within 40 um), and
# may have up to eight delay buffers (BUFx2, beside it) on its clock input.
# With five, groups of a single register stayed up to 44 ps early at SS and
# set the tree's skew and the bound of the useful-skew step.
# Each round measures, at SS, every cell's registers' mean below its feed,
# and picks for each cell the feed and the number of buffers that bring the
# mean nearest to the target, the tap first. The target is the mean at the
# 80th percentile of registers, with each cell hung from its tap unbuffered.
set max_delay_buffers 8

# The name of the split gate above a part's clock input, or "".
proc split_gate_of {input} {
  set feed [clock_trunk::feed_of $input]
  if {$feed eq "" || ![string match ICG* [[$feed getMaster] getName]]} {
    return ""
  }
  return [$feed getName]
}

proc balance_round {round} {
  global gate_level cell_tap split_gates stage_ps target buf2 delay_count units
  set latencies [register_latencies]
  set sums {}
  dict for {pin corners} $latencies {
    set cell [clock_trunk::gate_of [sta::sta_to_db_pin $pin] $gate_level]
    if {$cell ne ""} {
      dict lappend sums $cell [dict get $corners slow]
    }
  }
  set chained 0.0
  set stages 0
  dict for {cell record} $gate_level {
    set input [lindex $record 2]
    set chain [clock_trunk::chain $input]
    if {[llength $chain]} {
      set chained [expr {$chained + [clock_trunk::arrival_at $input slow] \
        - [clock_trunk::arrival_at [[lindex $chain end] findITerm A] slow]}]
      incr stages [llength $chain]
    }
  }
  if {$stages} {
    set stage_ps [expr {$chained / $stages}]
  }
  # Per cell: the mean below its feed, and the feeds it may take with their
  # arrivals.
  set below {}
  set feeds {}
  dict for {cell values} $sums {
    set input [lindex [dict get $gate_level $cell] 2]
    set feed [clock_trunk::feed_of $input]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set below $cell [expr {$mean - [clock_trunk::arrival_at [$feed getFirstOutput] slow] \
      - [llength [clock_trunk::chain $input]] * $stage_ps}]
    if {![dict exists $cell_tap $cell]} {
      dict set cell_tap $cell $feed
    }
    set options {}
    set up [dict get $cell_tap $cell]
    foreach level {0 1} {
      if {$up eq "" || [string match clkroot_* [$up getName]]} break
      lappend options [list $up [clock_trunk::arrival_at [$up getFirstOutput] slow] $level]
      if {![string match clktrunk_* [$up getName]]} break
      set up [clock_trunk::feed_of [$up findITerm A]]
    }
    dict set feeds $cell $options
  }
  if {$target eq ""} {
    set ranked {}
    dict for {cell rest} $below {
      lappend ranked [list $cell [expr {[lindex [lindex [dict get $feeds $cell] 0] 1] + $rest}] [llength [dict get $sums $cell]]]
    }
    set ranked [lsort -real -index 1 $ranked]
    set total [tcl::mathop::+ {*}[lmap item $ranked {lindex $item 2}]]
    set running 0
    foreach item $ranked {
      incr running [lindex $item 2]
      set target [lindex $item 1]
      if {$running >= 0.80 * $total} break
    }
  }
  set changed 0
  set raised 0
  set inserted 0
  # A split gate whose latest part is late takes the trunk buffer above its
  # tap on its clock input, and its parts wait a round, after which the
  # early parts take delay buffers. The parts share the gate's output, so a
  # late part can only be brought in by feeding the whole gate earlier. A
  # part whose registers are spread out gets a leaf tree one level deeper
  # than its siblings (about 35 ps at SS), and the stream FIFO heads' late
  # parts stayed 40 to 50 ps after their siblings while the rule waited for
  # every part to be late. The trunk buffer above may be as far away as a
  # trunk wire without repeater, since the gate's clock pin is one more load
  # on that trunk net. The final round raises nothing, because no round
  # follows to delay the early parts.
  set waiting {}
  set part_means {}
  dict for {cell values} $sums {
    set gate [split_gate_of [lindex [dict get $gate_level $cell] 2]]
    if {$gate ne ""} {
      dict lappend part_means $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  dict for {name means} $part_means {
    set gate [dict get $split_gates $name]
    set clock [$gate findITerm CLK]
    set tap [clock_trunk::feed_of $clock]
    if {$round eq "final" || [tcl::mathfunc::max {*}$means] - $target < 0.6 * $stage_ps || ![string match clktrunk_* [$tap getName]]} continue
    set parent [clock_trunk::feed_of [$tap findITerm A]]
    if {$parent eq "" || ![string match clktrunk_* [$parent getName]]} continue
    lassign [clock_trunk::centre $parent] ux uy
    lassign [clock_trunk::centre $gate] gx gy
    if {abs($ux - $gx) + abs($uy - $gy) > $clock_trunk::max_wire * $units || [dict exists $cell_tap $name]} continue
    dict set cell_tap $name $tap
    $clock disconnect
    $clock connect [[$parent findITerm Y] getNet]
    lappend waiting $name
    incr changed
  }
  dict for {cell rest} $below {
    if {[split_gate_of [lindex [dict get $gate_level $cell] 2]] in $waiting} continue
    set input [lindex [dict get $gate_level $cell] 2]
    set feed [clock_trunk::feed_of $input]
    set count [llength [clock_trunk::chain $input]]
    set best ""
    set current ""
    lassign [dict get $gate_level $cell] cx cy
    foreach option [dict get $feeds $cell] {
      lassign $option up arrival level
      set n [expr {max(0, min($::max_delay_buffers, int(round(($target - $arrival - $rest) / $stage_ps))))}]
      set miss [expr {abs($arrival + $rest + $n * $stage_ps - $target) + 3.0 * $level}]
      if {$up eq $feed} {
        set miss_now [expr {abs($arrival + $rest + $count * $stage_ps - $target) + 3.0 * $level}]
        set current [list [expr {$miss_now - 6.0}] $up $count $level]
      }
      # A cell takes the trunk buffer above its tap only within 40 um of it,
      # so that its clock pin keeps a short wire.
      lassign [clock_trunk::centre $up] ux uy
      if {$level > 0 && abs($ux - $cx) + abs($uy - $cy) > 40000} continue
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $up $n $level]
      }
    }
    if {$current ne "" && [lindex $current 0] <= [lindex $best 0]} {
      set best $current
    }
    lassign $best miss new_feed new_count level
    incr inserted $new_count
    if {$level > 0} {
      incr raised
    }
    if {$new_count == $count && $new_feed eq $feed} continue
    incr changed
    clock_trunk::unchain $input
    if {$new_feed ne $feed} {
      $input disconnect
      $input connect [[$new_feed getFirstOutput] getNet]
    }
    lassign [dict get $gate_level $cell] x y
    for {set i 0} {$i < $new_count} {incr i} {
      clock_trunk::buffer clkdelay [$input getNet] [list $input] $buf2 $x $y
    }
  }
  set delay_count $inserted
  if {$round eq "final"} {
    dict for {cell values} $sums {
      set values [lsort -real $values]
      puts [format "clock cell %s: %d registers, %.1f to %.1f ps at SS, %d delay buffers, fed from %s" $cell [llength $values] \
        [lindex $values 0] [lindex $values end] [llength [clock_trunk::chain [lindex [dict get $gate_level $cell] 2]]] \
        [[clock_trunk::feed_of [lindex [dict get $gate_level $cell] 2]] getName]]
    }
  }
  estimate_parasitics -placement
  puts [format "clock balance round %s: target %.1f ps, stage %.1f ps, %d cells changed, %d above their tap, %d delay buffers" \
    $round $target $stage_ps $changed $raised $inserted]
  report_register_latency "after round $round"
  return $changed
}
set stage_ps 18.0
set target ""
set delay_count 0
set cell_tap {}
foreach round {1 2 3} {
  if {![balance_round $round]} break
}

# SRAM TAP TUNING
# Each macro's clock pins are brought to 40 ps before the registers' mean at
# FF. An early branch gets up to two middle stages (BUFx4) beside its last
# stage, then a weaker first stage; a late one loses them, or takes its
# feed from the trunk buffer above its tap.
set sram_stage_ps 12.0
foreach round {1 2 3 4 5 6} {
  estimate_parasitics -placement
  set sram_target [expr {[mean_latency [register_latencies] fast] - 40.0}]
  set changed 0
  dict for {inst branch} $sram_branch {
    set iterm [lindex [dict get $sram_insts $inst] 0]
    set error [expr {[clock_trunk::arrival_at $iterm fast] - $sram_target}]
    set first [dict get $branch first]
    set last [dict get $branch last]
    set middle [dict get $branch middle]
    set first_name [[$first getMaster] getName]
    if {$error > 8.0} {
      if {[llength $middle]} {
        clock_trunk::remove_buffer [lindex $middle end]
        dict set sram_branch $inst middle [lrange $middle 0 end-1]
      } elseif {$first_name ne [$buf12 getName]} {
        $first swapMaster [expr {$first_name eq [$buf4 getName] ? $buf8 : $buf12}]
      } else {
        set parent [clock_trunk::feed_of [[dict get $branch feed] findITerm A]]
        if {$parent eq "" || [string match clkroot_* [$parent getName]]} continue
        set input [$first findITerm A]
        $input disconnect
        $input connect [[$parent findITerm Y] getNet]
        dict set sram_branch $inst feed $parent
      }
      incr changed
    } elseif {$error < -8.0} {
      set add [expr {min(2 - [llength $middle], max(1, int(round(-$error / $sram_stage_ps))))}]
      if {$add > 0} {
        set input [$last findITerm A]
        lassign [clock_trunk::centre $last] x y
        for {set i 0} {$i < $add} {incr i} {
          lappend middle [clock_trunk::buffer sramclk [$input getNet] [list $input] $buf4 $x [expr {$y - 1500 * ($i + 1)}]]
          dict set sram_branch $inst middle $middle
        }
      } elseif {$first_name ne [$buf4 getName]} {
        $first swapMaster [expr {$first_name eq [$buf12 getName] ? $buf8 : $buf4}]
      } else {
        continue
      }
      incr changed
    }
  }
  puts [format "sram tap round %d: target %.1f ps at FF, %d branches changed" $round $sram_target $changed]
  if {!$changed} break
}
global_connect

# LEGALISATION
# The delay buffers and SRAM stages are legalised, and the balance takes one
# more round on the legal sites, which is legalised in turn.
detailed_placement
estimate_parasitics -placement
if {[balance_round final]} {
  detailed_placement
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
set fast_mean [mean_latency [register_latencies] fast]
dict for {inst pins} $sram_insts {
  foreach iterm $pins {
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    puts [format "sram clock %s/%s: fast %.1f ps, %.1f ps before the register mean, slow %.1f ps" \
      [$inst getName] [[$iterm getMTerm] getName] [expr {[dict get $arrival clk fast] * 1e12}] \
      [expr {$fast_mean - [dict get $arrival clk fast] * 1e12}] [expr {[dict get $arrival clk slow] * 1e12}]]
  }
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
set counts {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr tree_cells
      regexp {^([a-z]+)} [$inst getName] -> kind
      dict incr counts [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : $kind}]
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
}
puts "clock tree cells kept: $tree_cells ($counts)"
puts "clock delay buffers: $delay_count"

write_db $build/5_1_tree.odb

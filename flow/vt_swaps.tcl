# HOLD BY THRESHOLD SWAPS
# Hold misses on a routed database are mended first by moving cells of the
# failing paths to a slower threshold (SLVT to LVT to RVT). The flavours share
# one footprint and pin layout, so a swapped cell keeps its place and wires
# and nothing is rerouted for it; only what this leaves is buffered.
#
# Each round takes the endpoints whose hold slack, at any loaded corner, is
# under the target, and on each endpoint's worst path swaps one data-path
# cell, the one nearest the endpoint that has a slower flavour and setup
# room (setup_floor plus 15 ps). The round's swaps are made together and
# checked on a full timing update: a swap stands only while the worst setup
# slack through the cell's output stays at or above setup_floor (ps) and the
# endpoint's hold slack gained at least 0.2 ps (a slower edge can raise the
# register's hold time by more than the cell's delay grows); otherwise it is
# undone and the cell is not tried again.
# Clock cells, macros and dont_touch cells are never swapped.
#
# hold_vt_repair target_ps setup_floor_ps max_rounds label
# prints one line a round and returns the number of swaps that stand.

namespace eval hold_vt {
  variable slower {SL L L R}
  variable verbose 0
  variable refresh ""
}

proc hold_vt::slower_master {master_name} {
  variable slower
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> base vt]} {
    return ""
  }
  set index [lsearch -exact [dict keys $slower] $vt]
  if {$index < 0} {
    return ""
  }
  set next [dict get $slower $vt]
  set master [[ord::get_db] findMaster $base$next]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Names as the database and the pattern commands take them: STA gives
# u.a[3]_reg, the database holds u.a\[3\]_reg, and get_pins reads an
# unescaped bracket as a pattern.
proc hold_vt::esc {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

# A pin: the instance part escaped, the port as it is (a macro's bus bit
# such as wd_in[124] is found only unescaped).
proc hold_vt::esc_pin {name} {
  set slash [string last / $name]
  return "[hold_vt::esc [string range $name 0 [expr {$slash - 1}]]]/[string range $name [expr {$slash + 1}] end]"
}

# The data-path cells of a path, from the endpoint back to the launching
# register's output, as pairs of instance and output pin names (escaped).
# The walk stops at the first clock pin.
proc hold_vt::data_cells {path} {
  set cells {}
  set seen {}
  foreach pin [$path pins] {
    set name [get_full_name $pin]
    if {[regexp {/(CLK|GCLK|clk|wclk|rclk)$} $name]} {
      break
    }
    if {[get_property $pin direction] ne "output"} continue
    set name [hold_vt::esc_pin $name]
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $seen $inst_name]} continue
    dict set seen $inst_name 1
    lappend cells [list $inst_name $name]
  }
  return $cells
}

# A pin that cannot be found reads as no room at all, so that no swap
# stands on it.
proc hold_vt::setup_slack {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    return -1e30
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

proc hold_vt::hold_slack {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    return -1e30
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

proc hold_vt::swap {name master_name} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master_name] 0]
}

# OpenSTA's incremental required times go wrong once a cell is replaced and a
# pin's slack is read before the next full update (seen in this flow: a
# replaced and restored cell left the worst setup slack at -960 ps instead of
# -40 ps until a full update). Every slack is therefore read after a full
# update, and the swaps of a round are made together.
#
# A replaced cell also loses the parasitics of its nets, which then time as
# ideal wires (hold read 6 ps worse after a swap and its undo), so the caller
# names the command that restores them in hold_vt::refresh: reading the
# extracted SPEF again on a routed database, a new estimate on a placed one.
proc hold_vt::full_update {} {
  variable refresh
  set start [clock seconds]
  if {$refresh ne ""} {
    uplevel #0 $refresh
  }
  sta::find_timing_cmd 1
  puts "vt swaps: timing updated in [expr {[clock seconds] - $start}] s"
}

proc hold_vt_repair {target setup_floor max_rounds label} {
  set stood 0
  set tried {}
  set block [ord::get_db_block]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    hold_vt::full_update
    # Each corner is searched on its own (a search without -scenes reads
    # one). The paths are read out at once: a slack query frees them.
    set paths {}
    set worst 1e30
    set seen {}
    foreach scene $::corners {
      foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $target] {
        set worst [expr {min($worst, [$path_end slack] * 1e12)}]
        set path [$path_end path]
        set endpoint [hold_vt::esc_pin [get_full_name [lindex [$path pins] 0]]]
        if {[dict exists $seen $endpoint]} continue
        dict set seen $endpoint 1
        lappend paths [list $endpoint [hold_vt::data_cells $path]]
      }
    }
    set count [llength $paths]
    if {$count == 0} {
      puts [format "%s round %d: no endpoint under %.1f ps" $label $round $target]
      break
    }

    # Choice, on the timing of the round's start: on each endpoint's path the
    # cell nearest the endpoint that has a slower flavour and setup room.
    set chosen {}
    set stuck 0
    foreach entry $paths {
      lassign $entry endpoint cells
      set pick ""
      foreach item $cells {
        lassign $item name pin
        if {[dict exists $tried $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch] || [string match clk* $name]} continue
        set next [hold_vt::slower_master [$master getName]]
        if {$next eq ""} continue
        if {[hold_vt::setup_slack $pin] < $setup_floor + 15.0} continue
        set pick [list $name [$master getName] [$next getName] $pin $endpoint [hold_vt::hold_slack $endpoint]]
        break
      }
      if {$pick eq ""} {
        incr stuck
      } elseif {![dict exists $chosen [lindex $pick 0]]} {
        dict set chosen [lindex $pick 0] $pick
      }
    }
    if {[dict size $chosen] == 0} {
      puts [format "%s round %d: %d endpoints under %.1f ps, worst %.1f ps, no candidate" $label $round $count $target $worst]
      break
    }
    dict for {name pick} $chosen {
      hold_vt::swap $name [lindex $pick 2]
    }

    # Check: a swap is undone where setup through the cell fell under the
    # floor or its endpoint's hold slack did not gain 0.2 ps.
    hold_vt::full_update
    set undo {}
    dict for {name pick} $chosen {
      lassign $pick name was now pin endpoint hold_before
      if {[hold_vt::setup_slack $pin] < $setup_floor || [hold_vt::hold_slack $endpoint] < $hold_before + 0.2} {
        dict set tried $name 1
        lappend undo $name $was
      } elseif {$::hold_vt::verbose} {
        puts "  $name $was -> $now, setup [hold_vt::setup_slack $pin] ps, hold at $endpoint $hold_before -> [hold_vt::hold_slack $endpoint] ps"
      }
    }
    foreach {name was} $undo {
      hold_vt::swap $name $was
      dict unset chosen $name
    }
    set swapped [dict size $chosen]
    incr stood $swapped
    puts [format "%s round %d: %d endpoints under %.1f ps, worst %.1f ps, %d swaps, %d undone, %d endpoints without a candidate" \
            $label $round $count $target $worst $swapped [expr {[llength $undo] / 2}] $stuck]
    if {$swapped == 0} {
      break
    }
  }
  hold_vt::full_update
  return $stood
}

# SETUP BY FASTER REGISTERS
# The resizer keeps to the flow's dont-use list, which bars every scan
# register (SDF*), so its threshold swaps never reach the registers. On a
# failing setup path both the capturing and the launching register may move
# to SLVT (from LVT or RVT): a faster clock-to-output and a shorter setup
# time. On the clock groups' global-route database that took one endpoint
# from -39.8 to -30.1 ps. A faster register also brings hold closer on
# every path from it and into it, so a register is picked only while the
# hold slack at its output and data inputs is at least hold_floor + 8 ps, and
# the swap is undone if any of them then falls under hold_floor (ps).
#
# setup_register_vt setup_target hold_floor max_rounds label
# takes the endpoints under setup_target (ps) at the first corner (SS) and
# returns the number of swaps that stand.

proc hold_vt::faster_register {master_name} {
  if {![regexp {^((SDFH|SDFL|DFFH|DFFL)[^_]*_ASAP7_75t_)(L|R)$} $master_name -> base]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}SL]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# The worst hold slack at a register's data inputs and output.
proc hold_vt::register_hold {name} {
  set worst 1e30
  foreach pin [get_pins -quiet $name/*] {
    if {[string match */CLK [get_full_name $pin]]} continue
    if {[get_property $pin direction] ni {input output}} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc setup_register_vt {setup_target hold_floor max_rounds label} {
  set stood 0
  set tried {}
  set block [ord::get_db_block]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    hold_vt::full_update
    set registers {}
    set worst 1e30
    set count 0
    foreach path_end [find_timing_paths -path_delay max -scenes [lindex $::corners 0] -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $setup_target] {
      incr count
      set worst [expr {min($worst, [$path_end slack] * 1e12)}]
      set path [$path_end path]
      set endpoint [hold_vt::esc_pin [get_full_name [lindex [$path pins] 0]]]
      lappend registers [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
      set cells [hold_vt::data_cells $path]
      if {[llength $cells] > 0} {
        lappend registers [lindex $cells end 0]
      }
    }
    if {$count == 0} {
      puts [format "%s round %d: no endpoint under %.1f ps" $label $round $setup_target]
      break
    }
    set chosen {}
    foreach name [lsort -unique $registers] {
      if {[dict exists $tried $name]} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set master [$inst getMaster]
      set next [hold_vt::faster_register [$master getName]]
      if {$next eq ""} continue
      set hold [hold_vt::register_hold $name]
      if {$hold < $hold_floor + 8.0} {
        dict set tried $name 1
        continue
      }
      dict set chosen $name [list [$master getName] [$next getName]]
    }
    if {[dict size $chosen] == 0} {
      puts [format "%s round %d: %d endpoints under %.1f ps, worst %.1f ps, no register to swap" $label $round $count $setup_target $worst]
      break
    }
    dict for {name pick} $chosen {
      hold_vt::swap $name [lindex $pick 1]
    }
    hold_vt::full_update
    set undo {}
    dict for {name pick} $chosen {
      dict set tried $name 1
      if {[hold_vt::register_hold $name] < $hold_floor} {
        lappend undo $name [lindex $pick 0]
      }
    }
    foreach {name was} $undo {
      hold_vt::swap $name $was
      dict unset chosen $name
    }
    set swapped [dict size $chosen]
    incr stood $swapped
    puts [format "%s round %d: %d endpoints under %.1f ps, worst %.1f ps, %d registers to SLVT, %d undone" \
            $label $round $count $setup_target $worst $swapped [expr {[llength $undo] / 2}]]
    if {$swapped == 0} {
      break
    }
  }
  hold_vt::full_update
  return $stood
}

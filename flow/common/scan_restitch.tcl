# SCAN CHAINS BY CLOCK NET
# Sourced once the clock tree is built, ahead of hold repair. The chains
# were stitched by placement (flow/common/scan_stitch.tcl), before there was
# a tree, so neighbours in a chain mostly hang on different leaf buffers or
# different gated trees, and the clock path that they don't share costs
# each such link a hold buffer or two: 1,736 in the partition and 3,486 at
# the top (runs/closure.rst). Each chain keeps its flops, its first and its
# last, and its inner flops are ordered by clock net, the nets in the order
# of their flops' mean place in the old chain, so that only the links
# between clock nets cross the tree. Buffers left with no load are removed.
set block [ord::get_db_block]

proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend nets $next
        }
      }
    }
  }
  return $found
}

proc drives_scan_out {net} {
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend nets $next
        }
      }
    }
  }
  return 0
}

# CHAINS
set chains {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set order {}
  set net [$bterm getNet]
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      if {[llength $next] == 0 && ([drives_scan_out $net] || [llength $order] == 0)} {
        break
      }
      utl::error FLW 990 "Chain from [$bterm getName]: [llength $next] scan inputs after [llength $order] flops"
    }
    set inst [lindex $next 0]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 991 "Chain from [$bterm getName] ends at [$inst getName], which drives nothing"
    }
  }
  # A port that leads into a partition's chain has no flop here
  if {[llength $order] > 0} {
    lappend chains [list [$bterm getName] $order]
  }
}

# ORDER BY CLOCK NET
set relinked 0
set links_before 0
set links_after 0
set old_drivers [dict create]
foreach chain $chains {
  lassign $chain port order
  set count [llength $order]
  if {$count < 3} {
    continue
  }
  set groups [dict create]
  for {set i 1} {$i < $count - 1} {incr i} {
    set inst [lindex $order $i]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $i $inst]
  }
  set ranked {}
  dict for {clock members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
  }
  set new_order [list [lindex $order 0]]
  foreach entry [lsort -real -index 0 $ranked] {
    foreach member [lindex $entry 1] {
      lappend new_order [lindex $member 1]
    }
  }
  lappend new_order [lindex $order end]

  for {set i 1} {$i < $count} {incr i} {
    foreach {list counter} {order links_before new_order links_after} {
      set clock [[[[lindex [set $list] $i] findITerm CLK] getNet] getName]
      set previous [[[[lindex [set $list] [expr {$i - 1}]] findITerm CLK] getNet] getName]
      if {$clock ne $previous} {
        incr $counter
      }
    }
  }
  for {set i 1} {$i < $count} {incr i} {
    set inst [lindex $new_order $i]
    set previous [lindex $new_order [expr {$i - 1}]]
    set scan_input [$inst findITerm SI]
    set output_net [[$previous findITerm QN] getNet]
    if {[$scan_input getNet] eq $output_net} {
      continue
    }
    dict set old_drivers [[$scan_input getNet] getName] 1
    $scan_input disconnect
    $scan_input connect $output_net
    incr relinked
  }
}

# BUFFERS LEFT WITHOUT A LOAD
set removed 0
set pending [dict keys $old_drivers]
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend pending [$input_net getName]
  }
}
utl::info FLW 992 "[llength $chains] chains: $relinked scan inputs relinked, links between clock nets $links_before before and $links_after after, $removed buffers removed"

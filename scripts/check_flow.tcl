source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb 2_floorplan.sdc

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# CONSTRAINTS THAT MATCH NOTHING
# The SDC as written is read in synthesis, and every stage reads its rewrite.
foreach log [lsort [glob -directory $::env(LOG_DIR) {[1-9]_*.log}]] {
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[regexp {\[WARNING (STA|ORD)-\d+\] (.* '.*' not found|no valid objects)} $line]} {
      fail "[file tail $log]: $line"
    }
  }
  close $file
}

# TIMING SETUP
# Any report of check_setup means an unclocked register, an input or output
# without a delay, an unconstrained endpoint or a loop.
set report $::env(OBJECTS_DIR)/check_setup.txt
check_setup -verbose > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
  puts $text
  fail "check_setup reports problems, see $report"
}

# MACROS
# Each macro lies inside the core, is fixed, and overlaps no other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] is not inside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getId] < [$inst getId]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# SUPPLY PINS
# Every supply pin is on its net, the grid is whole, and each macro's supply
# pins meet the grid through vias on their own layer.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    fail "the grid of $net falls apart"
  }
}
proc via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}
foreach inst $macros {
  set area [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set vias 0
    foreach swire [[$iterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [via_bottom $box] eq $layer && [$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax]
            && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no via to the grid"
    }
  }
}

if {$failures > 0} {
  puts "check_flow: $failures violations"
  exit 1
}
puts "check_flow: pass"

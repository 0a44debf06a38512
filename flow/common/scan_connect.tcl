# SCAN ENABLE
# Synthesis maps every flop to an SDFH scan flop with SE and SI tied low.
# The enables join scan_en here. The tie cells left without a load go.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set scan_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $scan_flops]
foreach flop $scan_flops {
  set enable [$flop findITerm SE]
  $enable disconnect
  $enable connect $scan_enable
}
utl::info FLW 900 "Connected the scan enables of [llength $scan_flops] flops."

# SCAN INPUTS
# Until the chains are stitched by placement, the scan inputs are tied low,
# one tie cell for each run of 64 flops that are neighbours in name order.
lassign $::env(TIELO_CELL_AND_PORT) tie_name tie_pin
set tie_master [[ord::get_db] findMaster $tie_name]
set flops_per_tie 64
set index 0
foreach flop $scan_flops {
  if {$index % $flops_per_tie == 0} {
    set tie_number [expr {$index / $flops_per_tie}]
    set tie [odb::dbInst_create $block $tie_master scan_tie_$tie_number]
    set tie_net [odb::dbNet_create $block scan_tie_$tie_number]
    [$tie findITerm $tie_pin] connect $tie_net
  }
  set input [$flop findITerm SI]
  $input disconnect
  $input connect $tie_net
  incr index
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_name} {
    continue
  }
  set net [[$inst findITerm $tie_pin] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

source flow/common/sram_clocks.tcl
global_connect

# PORT BUDGETS FOLLOW THE TREE
set ::clock_tree_built 1
source $::env(TRN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/common/partition_clocks.tcl
global_connect
detailed_placement
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
repair_timing_helper
detailed_placement
check_placement -verbose

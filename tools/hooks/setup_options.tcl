# Setup repair options after sizing
# With FLOW_SETUP_FEW_CELLS set, the repair that follows sizing changes a few cells at a time. On the
# 1.25 GHz grade five endpoints left 1.9 ps short by sizing drew 13,390 inserted and 7,143 removed
# buffers from the whole repair.
if {[info exists ::env(FLOW_SETUP_FEW_CELLS)] && $::env(FLOW_SETUP_FEW_CELLS)} {
    lappend setup_options -few_cells
}

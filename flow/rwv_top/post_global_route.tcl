# After global routing: the trees brought up to the final aim on the parasitics of the global routes,
# which see the layers and detours of the clock nets that the placement's estimates did not. The new
# delay cells are legalized and routed within the same routing session.
source [file join [file dirname [info script]] .. scripts estimates.tcl]
source [file join [file dirname [info script]] .. scripts clock_cells.tcl]
set block [ord::get_db_block]

# The trees were kept from the repairs; that is lifted for the balancing, which keeps them again
foreach root {clk_core clk_ring} {
  foreach inst [clock_cells [[$block findBTerm $root] getNet]] {
    $inst setDoNotTouch 0
  }
}

global_route -start_incremental
set ::clock_aim 4.68
set ::clock_estimate -global_routing
source [file join [file dirname [info script]] clock_regions.tcl]
global_route -end_incremental
estimate_parasitics -global_routing
source [file join [file dirname [info script]] .. scripts clock_report.tcl]

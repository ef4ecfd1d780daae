# The placed netlist, scan chains included, has no unconstrained endpoint and no unclocked register
if {![check_setup -verbose]} {
  error "check_setup finds unconstrained endpoints, unclocked registers or missing port delays"
}

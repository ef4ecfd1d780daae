# No unconstrained endpoint, unclocked register, loop or port without its delay. Inputs that only a
# set_max_delay bounds, the asynchronous resets, are named in ASYNC_PORTS and may lack an input delay.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -multiple_clock -loops -generated_clocks]} {
  error "check_setup finds unconstrained endpoints, unclocked registers, loops or outputs without a delay"
}
with_output_to_variable report [list check_setup -verbose -no_input_delay]
foreach line [split $report \n] {
  set port [string trim $line]
  if {[llength [get_ports -quiet $port]] && $port ni [env_var_or_empty ASYNC_PORTS]} {
    error "input $port has no set_input_delay"
  }
}

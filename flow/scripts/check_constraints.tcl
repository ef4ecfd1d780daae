# The constraints are read again from their own file, where a query that finds nothing stops the flow,
# and check_setup must be clean.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query constraint_$query
  proc $query {args} {
    set query [lindex [info level 0] 0]
    if {"-of_objects" ni $args} {
      foreach pattern [lindex $args end] {
        if {![llength [constraint_$query {*}[lrange $args 0 end-1] [list $pattern]]]} {
          error "constraint matches nothing: $query $pattern"
        }
      }
    }
    set found [constraint_$query {*}$args]
    if {![llength $found]} {
      error "constraint matches nothing: $query $args"
    }
    return $found
  }
}
set failed [catch {source $::env(CONSTRAINTS)} message]
foreach query $queries {
  rename $query {}
  rename constraint_$query $query
}
if {$failed} {
  error "reading $::env(CONSTRAINTS): $message"
}
source [file join [file dirname [info script]] check_setup.tcl]

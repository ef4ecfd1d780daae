# Clock trunk and branches of rwv_top, ahead of the flow's tree step. clk_core runs from its port at the
# middle of the north edge down the gap between bank columns 1 and 2 to the cluster of the five clock
# gates in the horizontal channel. There the gates G0 to G3 drive buffered branches to the partitions'
# clock pins, gate GH drives the net clock_history of the history banks, their SRAMs and the
# correlator, and an ungated buffer drives the net clock_ungated of the port registers and the west-end
# units. The tree step grows trees on those two nets and on clk_ring (CTS_ARGS), and the balancing
# follows it.
source [file join [file dirname [info script]] .. scripts clock_cells.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer sg13g2_buf_16

proc port_place {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The gates and the loads of clk_core
set core_net [[$block findBTerm clk_core] getNet]
set gates {}
set free_sinks {}
foreach iterm [clock_sinks $core_net] {
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {u_gate_(part\d|hist)\.} $name -> gate]} {
    dict set gates $gate $inst
  } else {
    lappend free_sinks $iterm
  }
}
if {[lsort [dict keys $gates]] ne {hist part0 part1 part2 part3}} {
  error "clk_core reaches the gates [dict keys $gates], not the five regional gates"
}

# Trunk from the port down to the middle of the gate cluster, a buffer every 200 um
set xs {}
set ys {}
dict for {gate inst} $gates {
  lassign [clock_place [$inst findITerm CLK]] x y
  lappend xs $x
  lappend ys $y
}
set cluster_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set cluster_y [expr {[tcl::mathfunc::max {*}$ys] + 10.0}]
lassign [port_place $block clk_core] port_x port_y
foreach iterm [clock_sinks $core_net] {
  $iterm disconnect
}
set trunk [clock_trunk $block clock_trunk $buffer $port_x [expr {$port_y - 10.0}] $cluster_x $cluster_y 200.0 $core_net]
dict for {gate inst} $gates {
  [$inst findITerm CLK] connect $trunk
}

# Ungated branch from the cluster
set free [clock_buffer $block clock_free $buffer $cluster_x [expr {$cluster_y + 10.0}] $trunk]
foreach iterm $free_sinks {
  $iterm connect $free
}

# Branches from G0 to G3 to the partitions' clock pins, a buffer every 200 um
foreach p {0 1 2 3} {
  set gate [dict get $gates part$p]
  set gated [[$gate findITerm GCLK] getNet]
  set pin [$block findITerm u_part$p/clk]
  lassign [clock_place [$gate findITerm GCLK]] gate_x gate_y
  set part_box [[$pin getInst] getBBox]
  set mterm_box [lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0]
  set pin_x [expr {([$part_box xMin] + ([$mterm_box xMin] + [$mterm_box xMax]) / 2) / double($dbu)}]
  set pin_y [expr {([$part_box yMin] + [$mterm_box yMin]) / double($dbu) + 5.0}]
  $pin disconnect
  set branch [clock_trunk $block clock_part$p $buffer $gate_x [expr {$gate_y - 10.0}] $pin_x $pin_y 200.0 $gated]
  $pin connect $branch
}


# Names for the tree step's nets
[[[dict get $gates hist] findITerm GCLK] getNet] rename clock_history
$free rename clock_ungated

# The trunk and the branches to the partitions run at twice the width and spacing of the layer: half the
# resistance, and a capacitance that depends little on their neighbours, so that the routed trunk keeps
# the delay that the balancing counted on
create_ndr -name clock_wide -width *2 -spacing *2
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|part\d)_\d+_out$} [$net getName]]} {
    assign_ndr -ndr clock_wide -net [$net getName]
  }
}


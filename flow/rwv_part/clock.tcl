# Clock tree of rwv_part. The clock pin sits at the north-west corner and the flops fill the whole
# partition, so a tree grown from the pin clocks the south a few hundred ps late. A buffered trunk
# therefore runs from the pin to the middle of the sinks, the tree builder grows the tree from there,
# and the balancing then brings every flop and the log SRAM to one latency.
source [file join [file dirname [info script]] .. scripts clock_cells.tcl]
source [file join [file dirname [info script]] .. scripts clock_balance.tcl]
source [file join [file dirname [info script]] .. scripts estimates.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sinks and the middle of the box that they fill
set clock_net [[$block findBTerm clk] getNet]
set sinks [clock_sinks $clock_net]
set xs [lsort -real [lmap sink $sinks {expr {[lindex [clock_place $sink] 0]}}]]
set ys [lsort -real [lmap sink $sinks {expr {[lindex [clock_place $sink] 1]}}]]
set middle_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
set middle_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]

# Trunk from the pin to the middle, a buffer every 200 um
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMin] / double($dbu) - 10.0}]
foreach sink $sinks {
  $sink disconnect
}
set trunk [clock_trunk $block clock_trunk sg13g2_buf_16 $pin_x $pin_y $middle_x $middle_y 200.0 $clock_net]
foreach sink $sinks {
  $sink connect $trunk
}
$trunk rename clock_root

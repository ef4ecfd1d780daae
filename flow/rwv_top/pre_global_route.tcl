# Before global routing: an antenna diode beside every input pin of the partitions. Their abstract says
# nothing of the gates behind those pins, so the router's own check passed nets that sign-off then found
# at antenna ratios of up to 384 against 200.
source [file join [file dirname [info script]] .. scripts estimates.tcl]
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rwv_part"} continue
  set origin [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL}} continue
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set x [expr {[$origin xMin] + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$origin yMin] + [$box yMax]}]
    if {$y >= [$origin yMax] - 1000} {
      set y [expr {[$origin yMax] + 500}]
    } else {
      set y [expr {[$origin yMin] - 4000}]
    }
    set cell [odb::dbInst_create $block $diode "partition_diode_$count"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect [$iterm getNet]
    incr count
  }
}
global_connect
detailed_placement
puts "partition inputs: $count antenna diodes"

# Clock nets above the leaves route on Metal4 and Metal5 only, where their resistance is what the
# estimates of the balancing took
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)


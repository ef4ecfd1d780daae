# Pictures of the routed top from its DEF, drawn by the GUI offscreen
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Die and partition edges
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set partition_top [expr {[$die yMin] / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rwv_part"} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax] / $dbu)}]
  }
}

# The GUI only warns when it cannot write a picture, so each one is looked for afterwards
proc picture {area width file} {
  file delete $file
  save_image -area $area -width $width $file
  if {![file exists $file]} {
    error "no picture written to $file"
  }
}

# Placement without nets or fillers
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
# At 640 pixels wide the GUI leaves out the cells unless the detailed view is on
gui::set_display_controls "Misc/Detailed view" visible true
picture $die_area 640 $::env(OVERVIEW)
picture $die_area 1600 $::env(PLACEMENT)

# Clock nets by tree, traced back through the delay and tree buffers
proc clock_net {net} {
  expr {[regexp {^(clk_|clock_|clknet_)} [$net getName]] || [$net getSigType] eq "CLOCK"}
}

proc clock_tree {net} {
  global tree
  set name [$net getName]
  if {[info exists tree($name)]} {
    return $tree($name)
  }
  set tree($name) other
  switch -regexp -- $name {
    {^clk_core$} - {^clock_trunk} { set tree($name) trunk }
    {^clock_part} { set tree($name) branches }
    {clock_history$} { set tree($name) history }
    {clock_ungated$} { set tree($name) ungated }
    {clk_ring$} { set tree($name) ring }
    default {
      foreach output [$net getITerms] {
        if {![$output isOutputSignal]} continue
        foreach input [[$output getInst] getITerms] {
          set source [$input getNet]
          if {[$input isInputSignal] && $source ne "NULL" && [clock_net $source]} {
            set tree($name) [clock_tree $source]
          }
        }
      }
    }
  }
  return $tree($name)
}

# Highlight groups of lower numbers draw over those of higher ones, so the large history tree goes last
set groups {ring 0 other 1 branches 2 ungated 3 trunk 4 history 7}
set legend {
  trunk "clk_core trunk" red
  branches "partition branches" cyan
  history "clock_history tree" blue
  ungated "clock_ungated tree" magenta
  ring "clk_ring tree" green
  other "other clock nets" yellow
}
set nets {}
foreach net [$block getNets] {
  if {[clock_net $net]} {
    set group [clock_tree $net]
    gui::highlight_net [$net getName] [dict get $groups $group]
    dict incr nets $group
  }
}

# Clock trees over instance outlines
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Blockages/*" visible false
set y [expr {$partition_top - 90}]
foreach {group text color} $legend {
  if {[dict exists $nets $group]} {
    puts "$text: [dict get $nets $group] nets"
    gui::add_label [expr {[lindex $die_area 0] + 60}] $y $text "left center" $color 20
    set y [expr {$y - 70}]
  }
}
picture $die_area 1600 $::env(CLOCKS)
gui::clear_highlights -1
gui::clear_labels

# The global router leaves out nets that have wires, so the routed wires go first
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Global routing with the flow's settings
source [file join [file dirname [info script]] fastroute.tcl]
# Three rounds of rip-up and reroute: ten gave much the same map in six times the run time
global_route -allow_congestion -congestion_iterations 3
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing Alpha 255

# Congestion above the partitions
# The partitions' abstracts block Metal1 to TopMetal1 and the SRAMs block Metal1 to Metal4, so the map
# reads full over them. The SRAMs are covered and named instead. The picture reaches past the die's
# east edge to leave room for the legend.
set congestion_area [lreplace $die_area 1 1 [expr {$partition_top - 10}]]
lset congestion_area 2 [expr {[lindex $die_area 2] + 360}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] / $dbu > $partition_top} {
    gui::highlight_inst [$inst getName] 2
    gui::add_label [expr {[$box xMin] / $dbu + 20}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] \
      [lindex [split [$inst getName] .] 0] "left center" white 14
  }
}
picture $congestion_area 1600 $::env(CONGESTION)

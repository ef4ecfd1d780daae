# Layout picture of the routed partition from its DEF, drawn by the GUI offscreen
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# Highlight groups by colour
# Each group fills its cells at low opacity, so the white clock wires stay visible through them.
set group_of {
  green 0 yellow 1 cyan 2 magenta 3 red 4 blue 7 orange 8 purple 9 teal 11 pink 12 brown 13
}
set channel_colors {red orange yellow green cyan blue magenta pink}
set log_color purple
set sram_color brown
set other_color teal
# Text in the darker colours is drawn lighter to be read on black
set text_color {blue #5070ff purple #b050e0 brown #c08050 teal #30b0b0}
proc text_color {color} {
  global text_color
  if {[dict exists $text_color $color]} {
    return [dict get $text_color $color]
  }
  return $color
}

# Instances by unit
set channels {}
set units {log 0 sram 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit sram
    set sram $inst
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[regexp {^g_chan\\?\[([0-9]+)\\?\]\.u_chan\.} $name -> channel]} {
    set unit $channel
    dict lappend channels $channel $inst
  } elseif {[string match u_log.* $name]} {
    set unit log
  } else {
    set unit other
  }
  dict incr units $unit
  switch $unit {
    log { set color $log_color }
    sram { set color $sram_color }
    other { set color $other_color }
    default {
      if {$channel >= [llength $channel_colors]} {
        error "channel $channel has no colour"
      }
      set color [lindex $channel_colors $channel]
    }
  }
  gui::highlight_inst $name [dict get $group_of $color]
}
if {[dict size $channels] == 0 || ![info exists sram]} {
  error "no LMS channel or no log SRAM found in $::env(DEF)"
}
puts "channels [dict size $channels], rec_log cells [dict get $units log], other cells [dict get $units other]"

# Clock tree from the clk port, through the tree buffers, to the flops and the SRAM
# A cell with one signal input and one signal output is taken as a tree buffer, any other as a sink.
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "no net on port clk"
}
set clock_nets {}
set buffers 0
set sinks 0
set pending [list [$clock_port getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set outputs [signal_pins $inst OUTPUT]
    if {[llength [signal_pins $inst INPUT]] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      incr buffers
      lappend pending [[lindex $outputs 0] getNet]
    } else {
      incr sinks
    }
  }
}
puts "clock tree: [dict size $clock_nets] nets, $buffers buffers, $sinks sinks"

# Clock nets the trace missed would be left out of the picture
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_nets [$net getName]]} {
    puts "clock net [$net getName] is not reached from clk"
  }
}

# Only the clock nets are drawn, all in white
dict for {name net} $clock_nets {
  gui::focus_net $net
}
gui::set_display_controls "Layers/*" color white

# Cells without power grid, fillers, pins, blockages or names
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Blockages/*" visible false
# Below about 2 pixels a micron the GUI leaves out the cells unless the detailed view is on
gui::set_display_controls "Misc/Detailed view" visible true

# Legend in a strip below the die
lassign $die_area x0 y0 x1 y1
set scale [expr {($x1 - $x0) / 1000.0}]
set row [expr {24 * $scale}]
set text_size 14
dict for {channel insts} $channels {
  set sum 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  gui::add_label [expr {$sum / [llength $insts]}] [expr {$y0 - $row}] "channel $channel" "center" \
    [text_color [lindex $channel_colors $channel]] $text_size
}
set legend [list rec_log $log_color "log SRAM" $sram_color "other logic" $other_color "clock tree" white]
set x [expr {$x0 + 10 * $scale}]
foreach {text color} $legend {
  gui::add_label $x [expr {$y0 - 2 * $row}] $text "left center" [text_color $color] $text_size
  set x [expr {$x + 160 * $scale}]
}
set box [$sram getBBox]
gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
  "log SRAM" "center" white $text_size

# The GUI only warns when it cannot write a picture, so it is looked for afterwards
set area [list $x0 [expr {$y0 - 2.8 * $row}] $x1 $y1]
file delete $::env(IMAGE)
save_image -area $area -width $::env(WIDTH) $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  error "no picture written to $::env(IMAGE)"
}
puts "caption: channels 0 to 7 in red, orange, yellow, green, cyan, blue, magenta and pink,\
  rec_log in purple, the log SRAM in brown, other logic in teal, the clock tree in white"

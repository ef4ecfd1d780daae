# Holds a placed level and its flow settings to the floorplan and scan targets of the specification:
# utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers.
# Reads LEVEL, LEFS, FLOORPLAN and PLACED (DEF files) and CONFIG (the level's config.mk).
set level $::env(LEVEL)
set faults {}
set notes {}
proc fault {text} {
  upvar #0 faults faults
  lappend faults $text
}
proc note {text} {
  upvar #0 notes notes
  lappend notes $text
}

source [file join [file dirname [info script]] scan_cells.tcl]
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  expr {double($value) / $::dbu}
}

# Utilization at the start, from the floorplan before placement: a child session reads that DEF
set output [exec openroad -exit -no_splash [file join [file dirname [info script]] utilization.tcl] 2>@1]
if {![regexp {(utilization: ([\d.]+)%[^\n]*)} $output -> figure utilization]} {
  error "the utilization script gave no figure"
}
# The specification's targets are upper bounds. The outlines are fixed since RTL freeze, so a figure far
# under its target would mean an outline larger than the design needs: more than 1.5 points under fails.
set target [dict get {rwv_part 54.0 rwv_top 52.0} $level]
if {$utilization > $target} {
  fault [format "utilization at start %.2f%% over the target of %.1f%%" $utilization $target]
} elseif {$utilization < $target - 1.5} {
  fault [format "utilization at start %.2f%% more than 1.5 points under the target of %.1f%%" $utilization $target]
}
note [string trim $figure]

# Settings of the flow
set settings {}
set file [open $::env(CONFIG)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
set routing {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name] || [dict get $settings $name] ni $routing} {
    fault "$name must name a layer of Metal1 to Metal5"
  }
}
if {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} {
  fault "signals must be allowed up to Metal5, not [dict get $settings MAX_ROUTING_LAYER]"
}

# Instances that keep-outs, pins and chains refer to
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlap {first second} {
  lassign $first ax ay bx by
  lassign $second cx cy dx dy
  expr {$ax < $dx && $cx < $bx && $ay < $dy && $cy < $by}
}

# Keep-outs: no cell on a macro or in a hard placement blockage
set keepouts [lmap macro $macros {box_of $macro}]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [box_of $blockage]
  }
}
set intruders 0
foreach cell $cells {
  set box [box_of $cell]
  foreach keepout $keepouts {
    if {[overlap $box $keepout]} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fault "$intruders cells lie on a macro or in a keep-out"
}

# A halo of at least 5 um on a macro edge that has no pins and does not lie on the core boundary
proc halo_on {block macro side} {
  lassign [box_of $macro] lx ly ux uy
  set width [expr {round(5.0 * $::dbu)}]
  set wanted [dict get [list west [list [expr {$lx - $width}] $ly $lx $uy] east [list $ux $ly [expr {$ux + $width}] $uy] \
    south [list $lx [expr {$ly - $width}] $ux $ly] north [list $lx $uy $ux [expr {$uy + $width}]]] $side]
  foreach blockage [$block getBlockages] {
    lassign [box_of $blockage] bx by cx cy
    lassign $wanted wx wy vx vy
    if {![$blockage isSoft] && $bx <= $wx && $by <= $wy && $cx >= $vx && $cy >= $vy} {
      return 1
    }
  }
  return 0
}

# Pins: edge, layer and place
proc pin_of {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}
proc edge_of {shape} {
  lassign $shape layer lx ly ux uy
  set die [$::block getDieArea]
  if {$ly == [$die yMin]} { return south }
  if {$uy == [$die yMax]} { return north }
  if {$lx == [$die xMin]} { return west }
  if {$ux == [$die xMax]} { return east }
  return inside
}

# Scan chains, followed from scan_in through SCD and Q, across buffers and inverters, to scan_out. The
# placement's setup repair can leave a scan input behind an inverter pair, so each reader carries the
# number of inverters on its way, which must be even.
proc readers {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $cell] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inversions]
      } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
        lappend nets [list [[$inst findITerm X] getNet] $inversions]
      } elseif {[string match sg13g2_inv_* $cell] && $inversions < 8} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}
proc trace_chain {block index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return [list {} "scan_in\[$index\] is not connected"]
  }
  set chain {}
  set net [$port getNet]
  while 1 {
    set next [readers $net]
    if {[llength $next] != 1} {
      return [list $chain "scan chain $index branches or stops after [llength $chain] flops ([llength $next] readers)"]
    }
    lassign [lindex $next 0] kind object inversions
    if {$inversions % 2} {
      return [list $chain "scan chain $index passes an odd number of inverters after [llength $chain] flops"]
    }
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        return [list $chain "scan chain $index ends at $object"]
      }
      return [list $chain ""]
    }
    if {[llength $chain] > 20000} {
      return [list $chain "scan chain $index loops"]
    }
    lappend chain $object
    set net [[$object findITerm Q] getNet]
  }
}
proc check_chains {block plan} {
  set chained {}
  dict for {clock chains} $plan {
    foreach index $chains {
      lassign [trace_chain $block $index] chain problem
      if {$problem ne ""} {
        fault $problem
        continue
      }
      if {[llength $chain] > 500} {
        fault "scan chain $index holds [llength $chain] flops, more than 500"
      }
      set clocks [lsort -unique [lmap flop $chain {clock_of $flop}]]
      if {$clocks ne [list $clock]} {
        fault "scan chain $index mixes or misses its clock $clock: $clocks"
      }
      if {[first_stage [lindex $chain end]]} {
        fault "scan chain $index ends on a synchronizer's first stage, [[lindex $chain end] getName]"
      }
      note "scan chain $index: [llength $chain] flops on $clock"
      lappend chained {*}$chain
    }
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {[llength [lsort -unique $chained]] != $flops} {
    fault "[llength [lsort -unique $chained]] of $flops scan flops are on the chains"
  }
  foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
      fault "[$inst getName] is a flop without scan"
      break
    }
  }
}

# scan_en reaches its flops over a buffer tree that keeps the library's fanout of 8
proc check_scan_enable {block} {
  set nets [list [[$block findBTerm scan_en] getNet]]
  set widest 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  if {$widest > 8} {
    fault "a net of the scan_en tree drives $widest pins, more than 8"
  }
}

source [file join [file dirname [info script]] check_$level.tcl]

foreach line $notes {
  puts "  $line"
}
if {[llength $faults]} {
  foreach line $faults {
    puts "FAIL $line"
  }
  puts "$level floorplan check: [llength $faults] failed"
  exit 1
}
puts "$level floorplan check: passed"

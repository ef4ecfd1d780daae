# Where the partitions' idle and read data go in the top's netlist, up to the first registers.
# Run as yosys -c with NETLIST, CELLS (the kit's Liberty), MEMORIES (Liberty of the macros), PART_RTL
# (a folder holding the partition's RTL, for its port directions) and OUTPUT (a folder).
set output $::env(OUTPUT)
set report [open [file join $output report.txt] w]

proc listed {name expression} {
  global output
  yosys tee -q -o [file join $output $name.list] select -list {*}$expression
  set handle [open [file join $output $name.list]]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not -exact $lines {}]
}

proc pattern {name} {
  return [regsub -all {[][*?\\]} $name {\\&}]
}

# Kit cells with their functions, to tell registers from gates
yosys read_liberty -ignore_miss_func $::env(CELLS)
set registers [lsort -unique [lmap entry [listed kit_registers {t:$_*DFF* t:$_*DLATCH* t:$_*SR_*}] {
  lindex [split $entry /] 0
}]]
yosys tee -q -o [file join $output kit.list] ls
set handle [open [file join $output kit.list]]
set gates {}
foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
  set type [string trim $line]
  if {$type ni $registers} {
    lappend gates $type
  }
}
close $handle
if {[llength $registers] == 0 || [llength $gates] == 0} {
  error "no registers or no gates among the kit's cells"
}

# Cells without a function (the clock gates) stay black boxes, as do the macros and the partition
yosys read_liberty -lib -ignore_redef $::env(CELLS)
foreach memory $::env(MEMORIES) {
  yosys read_liberty -lib $memory
}
yosys read_verilog -sv -lib [file join [file dirname [info script]] log_sram_pins.sv]
yosys read_slang --top rwv_part {*}[lmap file {rwv_pkg sram_1p256x64 lms_chan rec_log rwv_part} {
  file join $::env(PART_RTL) $file.sv
}]
yosys blackbox rwv_part
yosys read_verilog $::env(NETLIST)
yosys hierarchy -top rwv_top
yosys splitnets -ports
yosys select -set registers {*}[lmap type $registers {string cat t:$type}] {*}[lrepeat [expr {[llength $registers] - 1}] %u]

# Each bit of a pin is followed through gates only. The cells that read the cone are its ends, and
# every end must be a register of the unit.
set failed 0
set pins 0
foreach {pin unit} {idle u_gate_ctl reg_rdata u_reg_master} {
  foreach part {u_part0 u_part1 u_part2 u_part3} {
    yosys tee -q -o [file join $output connections.txt] dump rwv_top/$part
    set handle [open [file join $output connections.txt]]
    set bits {}
    foreach line [split [read $handle] "\n"] {
      if {[regexp "^\\s*connect \\\\$pin (.*)\$" $line -> signal]} {
        set bits [lreverse [string map {\{ {} \} {} \\ {}} $signal]]
      }
    }
    close $handle
    if {[llength $bits] == 0} {
      puts $report "$part.$pin: FAIL, the pin is missing or unconnected"
      incr failed
      continue
    }

    for {set bit 0} {$bit < [llength $bits]} {incr bit} {
      set name [expr {[llength $bits] > 1 ? "$part.$pin\[$bit\]" : "$part.$pin"}]
      set wire [lindex $bits $bit]
      incr pins
      if {[lsearch -exact [lreplace $bits $bit $bit] $wire] >= 0 || ![regexp {^[A-Za-z_]} $wire]} {
        puts $report "$name: FAIL, driven onto $wire, which is a constant or another bit too"
        incr failed
        continue
      }

      yosys select -set cone w:[pattern $wire]
      yosys select -set cone @cone %co*:+[join $gates ,]
      yosys select -set ends @cone %co1 @cone %d
      set outputs [listed outputs {@cone o:* %i}]
      set own {}
      set other $outputs
      foreach end [listed end_others {@ends @registers %d}] {
        lappend other "[lindex [split $end /] 1] (not a register)"
      }
      foreach end [listed end_registers {@ends @registers %i}] {
        set cell [lindex [split $end /] 1]
        if {[string match "$unit.*" $cell]} {
          lappend own $cell
        } else {
          lappend other $cell
        }
      }

      if {[llength $other] > 0} {
        puts $report "$name: FAIL, reaches [join $other {, }]"
        incr failed
      } elseif {[llength $own] == 0} {
        puts $report "$name: FAIL, reaches no register"
        incr failed
      } else {
        puts $report "$name: [llength $own] registers of $unit, [join [lsort $own] {, }]"
      }
    }
  }
}

if {$pins != 68} {
  puts $report "expected 68 pin bits (idle and 16 bits of reg_rdata of four partitions), found $pins"
  incr failed
}
if {$failed == 0} {
  puts $report "PASS: $pins pin bits reach only registers of their own unit"
} else {
  puts $report "FAIL: $failed findings over $pins pin bits"
}
close $report

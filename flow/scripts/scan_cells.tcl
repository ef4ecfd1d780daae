# Scan twins of the flip-flops that synthesis may use, and how the chains tell the clock and the
# synchronizers of a flop
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# A net's source through buffers, inverters and clock gates: {port NAME}, {pin ITERM} or nothing
proc source_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      return [list pin $driver]
    }
  }
  return ""
}

proc clock_of {flop} {
  lassign [source_of [[$flop findITerm CLK] getNet]] kind clock
  expr {$kind eq "port" ? $clock : ""}
}

# A synchronizer's first stage takes its data from another clock, or is a reset synchronizer's first flop
proc first_stage {flop} {
  lassign [source_of [[$flop findITerm D] getNet]] kind data
  if {$kind ne "pin"} {
    return 0
  }
  set source [$data getInst]
  if {[string match sg13g2_*df* [[$source getMaster] getName]]} {
    return [expr {[clock_of $source] ne [clock_of $flop]}]
  }
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return [expr {[lindex [source_of [[$flop findITerm RESET_B] getNet]] 0] eq "port"}]
  }
  return 0
}

# The clock port behind a register, through buffers and clock gates, or an
# empty name where none is found.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set from [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : ""}]
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && ($from eq "" || [[$iterm getMTerm] getName] eq $from)} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

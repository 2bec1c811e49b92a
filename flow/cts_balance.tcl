# ============================================================================
# cts_balance.tcl  Gated clk branches moved to the mean arrival
# ============================================================================

# The tree builder balances each gated branch against the latest sink, and
# coarsely, so branch means spread from 232 to 294 ps in flow run 13, and the
# port registers of the multipole loader sat 32 ps after the mean. Each
# branch behind a clock gate whose registers arrive more than the window
# from the mean is moved towards it: an early branch gets clock buffers
# ahead of its gate, and a late one loses single-fanout buffers there. A
# later gate clock gives the gate's enable path more time, and an earlier
# one less, which the repair after this step accounts for. Sourced by
# cts_post.tcl with the constraints read and placement parasitics estimated.

set ::m2l_balance_window 10.0
set ::m2l_balance_step   24.0
set ::m2l_balance_count  0

# Arrival at each clk register clock pin in ps, midway between early and
# late, with clock gates left out
proc ::m2l_clk_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match ICG* [get_name [[$pin instance] cell]]]} continue
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {max min} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if {[llength $times]} {
      dict set found [string map {\\ ""} [get_full_name $pin]] \
        [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e12}]
    }
  }
  return $found
}

# Register clock pins reached from a gate's output through buffers
proc ::m2l_gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc ::m2l_mean {values} {
  return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ::m2l_balance_gates {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set added 0
  set removed 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }

  for {set pass 1} {$pass <= 3} {incr pass} {
    set arrivals [::m2l_clk_arrivals]
    set mean [::m2l_mean [dict values $arrivals]]
    set moved 0
    foreach gate $gates {
      set times {}
      foreach sink [::m2l_gate_sinks $gate] {
        set name [string map {\\ ""} $sink]
        if {[dict exists $arrivals $name]} { lappend times [dict get $arrivals $name] }
      }
      if {[llength $times] == 0} continue
      set offset [expr {[::m2l_mean $times] - $mean}]
      set clock_pin [$gate findITerm CLK]

      if {$offset < -$::m2l_balance_window} {
        set count [expr {max(1, int(round(-$offset / $::m2l_balance_step)))}]
        for {set index 0} {$index < $count} {incr index} {
          set parent [$clock_pin getNet]
          set name "clkbal_$::m2l_balance_count"
          incr ::m2l_balance_count
          set buffer [odb::dbInst_create $block $master $name]
          set net [odb::dbNet_create $block ${name}_net]
          $net setSigType CLOCK
          $clock_pin disconnect
          [$buffer findITerm A] connect $parent
          [$buffer findITerm Y] connect $net
          $clock_pin connect $net
          $buffer setLocation {*}[$gate getLocation]
          $buffer setPlacementStatus PLACED
          incr added
        }
        set moved 1
        puts [format "CTS balance: %s %+.1f ps from the mean, %d buffers added" [$gate getName] $offset $count]
      } elseif {$offset > $::m2l_balance_window} {
        set taken 0
        while {$offset - $taken * $::m2l_balance_step > $::m2l_balance_window
               && $offset - ($taken + 1) * $::m2l_balance_step >= -$::m2l_balance_window} {
          set net [$clock_pin getNet]
          set driver ""
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
          }
          if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
              || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} break
          set parent [[$driver findITerm A] getNet]
          $clock_pin disconnect
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
          $clock_pin connect $parent
          incr taken
          incr removed
        }
        if {$taken} {
          set moved 1
          puts [format "CTS balance: %s %+.1f ps from the mean, %d buffers removed" [$gate getName] $offset $taken]
        }
      }
    }
    estimate_parasitics -placement
    if {!$moved} break
  }

  set arrivals [::m2l_clk_arrivals]
  set values [dict values $arrivals]
  puts [format "CTS balance: %d buffers added, %d removed; clk registers %.1f to %.1f ps, mean %.1f ps" \
          $added $removed [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [::m2l_mean $values]]
}

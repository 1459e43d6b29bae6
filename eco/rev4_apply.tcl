# Revision 4's connections on revision 3's final database, sourced by the mapping and ECO scripts
#
# The plan (plan_cells) lists each spare cell used with the net on each pin. Existing nets are
# named as in the database, new ones begin with eco4_. The read-back gate's input moves from the
# flag to eco4_readable, and bits 0 to 2 of the revision field move to read 4.

set rev4_flag_net u_capture.captured
set rev4_flag_register {u_capture.captured$_DFFE_PP0P_}
set rev4_readable_net eco4_readable

proc rev4_fail {message} {
  puts "REV4 FAIL $message"
  error $message
}

proc rev4_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco4_* $name]} {
      rev4_fail "net $name is not in the database"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc rev4_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  rev4_fail "[$inst getName] has no output"
}

# Functional loads of the flag
# The flag's Q net has three kinds of load: the flag's own next-state gate, whose output reaches
# its D pin, the scan path to the next cell's scan input, and the read-back gate. Only the last
# moves. A load is on the scan path when a chain of buffers from it ends at a scan input.
proc rev4_flag_loads {} {
  set block [ord::get_db_block]
  set net [$block findNet $::rev4_flag_net]
  set register [$block findInst $::rev4_flag_register]
  if {$net eq "NULL" || $register eq "NULL"} {
    rev4_fail "the read-back flag $::rev4_flag_net or its register is missing"
  }
  set own_d [[[$register findITerm D] getNet] getName]
  set moved {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out_net [[rev4_output $inst] getNet]
    if {$out_net ne "NULL" && [$out_net getName] eq $own_d} {
      continue
    }
    set scan 0
    set probe $inst
    while {[regexp {^sg13g2_(buf|dlygate)} [[$probe getMaster] getName]]} {
      set next_net [[rev4_output $probe] getNet]
      set sinks [lmap term [$next_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      if {[llength $sinks] != 1} {
        break
      }
      if {[[[lindex $sinks 0] getMTerm] getName] eq "SCD"} {
        set scan 1
        break
      }
      set probe [[lindex $sinks 0] getInst]
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set scan 1
    }
    if {!$scan} {
      lappend moved $iterm
    }
  }
  if {[llength $moved] != 1} {
    rev4_fail "expected one functional load of $::rev4_flag_net outside its own next state and the scan path, found [llength $moved]"
  }
  return $moved
}

# Apply the plan
# Returns the nets whose pins changed; the callers destroy their wires and route them again.
proc rev4_apply {} {
  set block [ord::get_db_block]
  set touched {}
  set cells {}

  # The read-back gate takes the new flag. Its load is found before the plan adds its own.
  foreach iterm [rev4_flag_loads] {
    set gate [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    $iterm disconnect
    $iterm connect [rev4_net $::rev4_readable_net]
    puts "rev4: $gate moved from $::rev4_flag_net to $::rev4_readable_net"
  }
  dict set touched $::rev4_flag_net 1
  dict set touched $::rev4_readable_net 1

  foreach entry $::plan_cells {
    lassign $entry cell kind role connections
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      rev4_fail "spare cell $cell is missing"
    }
    if {![string match u_spare_cells.group* $cell]} {
      rev4_fail "$cell is not a spare cell"
    }
    lappend cells $cell
    unset_dont_touch [get_cells $cell]
    foreach {pin name} $connections {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        rev4_fail "$cell has no pin $pin"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        catch {unset_dont_touch [get_nets [$old getName]]}
        $iterm disconnect
      }
      set net [rev4_net $name]
      catch {unset_dont_touch [get_nets $name]}
      $iterm connect $net
      dict set touched $name 1
    }
  }

  # Revision field: 3 to 4, bits 0 and 1 to their tie-low cells, bit 2 to its tie-high cell
  foreach {bit to} {0 low 1 low 2 high} {
    set from [expr {$to eq "low" ? "high" : "low"}]
    set from_inst [$block findInst u_revision_field.bit${bit}_$from]
    set to_inst [$block findInst u_revision_field.bit${bit}_$to]
    set from_pin [rev4_output $from_inst]
    set to_pin [rev4_output $to_inst]
    set bit_net [$from_pin getNet]
    set open_net [$to_pin getNet]
    if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2} {
      rev4_fail "revision bit $bit is not driven by its tie-$from cell"
    }
    unset_dont_touch [get_nets [$bit_net getName]]
    unset_dont_touch [get_cells [list [$from_inst getName] [$to_inst getName]]]
    $from_pin disconnect
    if {$open_net ne "NULL"} {
      $to_pin disconnect
      $from_pin connect $open_net
      dict set touched [$open_net getName] 1
    }
    $to_pin connect $bit_net
    dict set touched [$bit_net getName] 1
    puts "rev4: revision bit $bit net [$bit_net getName] moved to [$to_inst getName]"
    lappend ::rev4_field_cells [$from_inst getName] [$to_inst getName]
  }
  set ::rev4_cells $cells
  return [dict keys $touched]
}

# Reconnect in an incremental global route session: the plan is applied, the nets whose pins
# changed lose their wires, and the plan's long nets keep to the upper layers, whose capacitance
# per micron is lower. The caller closes the session with global_route -end_incremental.
proc rev4_reconnect {} {
  global_route -start_incremental
  set touched [rev4_apply]
  foreach name $touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[info exists ::plan_long_nets] && $::plan_long_nets ne {}} {
    source tools/eco_net_layers.tcl
    eco_net_layers $::plan_long_nets Metal4 Metal5
  }
  return $touched
}

# Dont-touch back on every spare cell used, the field's cells and the nets that they touch
proc rev4_protect {nets} {
  set_dont_touch [get_cells [concat $::rev4_cells $::rev4_field_cells]]
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
      set_dont_touch [get_nets $name]
    }
  }
}

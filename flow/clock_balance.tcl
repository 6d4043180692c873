# Clock group procedures shared by the clock tree and global route stages: the
# register clock pins below a net, their arrivals at the slowest loaded corner,
# and delay buffers ahead of a group's input.

# A delay buffer (sg13g2_buf_4) adds about 0.13 ns at slow, so a group is delayed
# only while it arrives more than half of that early.
set delay_cell sg13g2_buf_4
set half_step 0.065

# register clock pins below a net, through the tree's buffers
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pins {*}[registers_below [[$inst findITerm X] getNet]]
    } elseif {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach arrival [arrivals $pins] {
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

# a delay buffer ahead of a pin, stacked one row further towards the core middle at each step
proc delay_pin {pin name step} {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  set y [expr {$y + ([ord::dbu_to_microns $y] > $::middle_y ? -3780 : 3780) * ($step + 1)}]
  insert_buffer -buffer_cell $::delay_cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
    -buffer_name $name -net_name ${name}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}


# The groups of a clock once the tree is built: each clock gate, each root of a
# free clk stretch and the root of the free ring_clk registers, by its input pin,
# with the register clock pins below it.
proc clock_groups {clock} {
  set clock_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lassign {CLK GCLK} input output
    } elseif {[regexp {^(clock_free_\d+|ring_clock_root)$} $name]} {
      lassign {A X} input output
    } else {
      continue
    }
    set pins [registers_below [[$inst findITerm $output] getNet]]
    if {[llength $pins] && [dict exists $clock_pins [get_full_name [lindex $pins 0]]]} {
      dict set groups $name/$input $pins
    }
  }
  return $groups
}

proc group_means {groups} {
  set means {}
  dict for {input pins} $groups {
    dict set means $input [mean_arrival $pins]
  }
  return $means
}

# Each group of a clock is brought to the latest group's mean arrival at slow:
# a group that arrives more than half a delay step before it gets a delay buffer
# ahead of its input, up to four steps. A group cannot be made earlier, so the
# latest group sets the target, taken once: a group delayed past it would
# otherwise set a later target at the next step. Returns the number of buffers.
proc balance_groups_routed {clock prefix estimate} {
  set groups [clock_groups $clock]
  set latest [tcl::mathfunc::max {*}[dict values [group_means $groups]]]
  set buffers 0
  for {set step 0} {$step < 4} {incr step} {
    set means [group_means $groups]
    set early 0
    dict for {input mean} $means {
      if {$mean < $latest - $::half_step} {
        puts [format "%s step %d: %s %.3f ns, latest group %.3f ns" $clock $step $input $mean $latest]
        delay_pin [get_pins $input] ${prefix}_${step}_$early $step
        incr early
      }
    }
    if {!$early} {
      break
    }
    incr buffers $early
    {*}$estimate
  }
  return $buffers
}

# An SRAM clock pin that leads the clk registers' mean by more than the lead's
# upper end gets delay buffers of its own beside the pin. Returns the number of
# buffers.
proc delay_leading_srams {lead prefix estimate} {
  set registers {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  set mean [mean_arrival $registers]
  set buffers 0
  foreach pin [get_pins */A_CLK] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [$box yMin]]
    set y [expr {$y + ($y < $::middle_y ? 20.0 : -20.0)}]
    for {set step 0} {$step < 3 && $mean - [get_property $pin arrival_max_rise] > $lead} {incr step} {
      set name ${prefix}_$buffers
      insert_buffer -buffer_cell $::delay_cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -buffer_name $name -net_name ${name}_net -location [list $x $y]
      incr buffers
      {*}$estimate
    }
  }
  return $buffers
}

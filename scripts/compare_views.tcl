set check_name compare_views
# no port drivers, as in the views
set timing_view 1
source [file join [file dirname [info script]] load_timing.tcl]

# The top's views are set against TIMING_LEVEL flat, or top for their own netlist. The lane's
# views are set against the routed lane alone (TIMING_LEVEL lane, TIMING_MODE func_a).
if {$timing_level eq "lane" && $mode ne "func_a"} {
  give_up "the lane's views are written from its func_a constraints, so the lane is compared in func_a, not $mode"
}
if {$tree_built} {
  give_up "TREE_BUILT must be 0, since the views count from the clock ports, not from a register of the tree"
}
set reports [file normalize [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "."}]]
file mkdir $reports

# CONSTRAINTS OF THE VIEWS
# The lane's views serve every mode of the top: flow/lane/views.tcl adds clk_scan to the func_a
# constraints, opens the mux's OR gate to all three clocks, leaves scan_en free and takes the
# mission-mode bounds off the scan ports. The same is done here.
if {$timing_level eq "lane"} {
  source $project/constraints/scan_clock.tcl
  unset_case_analysis [get_ports {clk_scan scan_en}]
  unset_path_exceptions -from [get_ports {scan_in[*]}]
  unset_path_exceptions -to [get_ports {scan_out[*]}]
  unset_case_analysis [get_pins {u_clock_mux.u_clock_or/B u_clock_mux.u_clock_or/C}]
  # The scan ports are compared in shift, on clk_scan alone. Their only bounds were the mission
  # ones taken off above, so they are timed from and to the clk_scan edge at the pin.
  set_input_delay 0 -clock clk_scan [get_ports {scan_in[*] scan_en}]
  set_output_delay 0 -clock clk_scan [get_ports {scan_out[*]}]
}
unset_timing_derate
set_propagated_clock [all_clocks]

# OUTPUT LOADS
# A chip reads a view at its external load plus the pin's own capacitance. OpenSTA gives an output
# port of an annotated net the larger of its extracted load and its set_load, not their sum, so the
# flat side reads parasitics that carry the constraints' 4 fF at every output port node
# (scripts/spef_port_loads.py, OUTPUT_LOAD_IN_PARASITICS=4), and the port loads are set to zero.
if {![info exists ::env(OUTPUT_LOAD_IN_PARASITICS)] || $::env(OUTPUT_LOAD_IN_PARASITICS) ne "4"} {
  give_up "the parasitics must carry 4 fF at every output port (OUTPUT_LOAD_IN_PARASITICS=4)"
}
set_load 0 [all_outputs]

# LANE CLOCK SELECT AND ACKNOWLEDGE
if {$timing_level eq "flat"} {
  bound_lane_handshake
}

# PORT GROUPS
# Resets, clk_sel, test_mode and scan_in outside shift carry only static bounds, which the views
# turn into setup arcs that no chip check reads. They are not compared.
set port_groups {in_data in_subband in_valid in_config rp_tready in_ready rp_tdata rp_tuser rp_tvalid
  rp_tlast}
if {$mode eq "scan_shift"} {
  lappend port_groups scan_en scan_in scan_out
}
if {$timing_level eq "lane"} {
  set port_groups {scan_en scan_in scan_out}
}

proc in_ps {time} {
  sta::time_sta_ui $time
}

proc group_ports {group} {
  set ports [get_ports -quiet $group]
  if {[llength $ports] == 0} {
    set ports [get_ports -quiet "$group\[*\]"]
  }
  return $ports
}

# FIGURES OF ONE PATH
# setup = data arrival - clock arrival + library setup, hold = clock arrival + library hold - data
# arrival, both from the port to the first register. An output's figure is its data arrival.
proc path_figure {path_end direction delay} {
  if {$direction eq "output"} {
    return [in_ps [$path_end data_arrival_time]]
  }
  set data [expr {[in_ps [$path_end data_arrival_time]] - [in_ps [[[$path_end path] start_path] arrival]]}]
  set clock [in_ps [$path_end target_clk_delay]]
  set margin [in_ps [$path_end margin]]
  if {$delay eq "max"} {
    return [expr {$data - $clock + $margin}]
  }
  return [expr {$clock + $margin - $data}]
}

# earliest output worst, largest figure otherwise
proc worse {figure value worst} {
  if {$worst eq ""} {
    return 1
  }
  expr {$figure eq "output_min" ? $value < $worst : $value > $worst}
}

proc path_where {path_end direction} {
  if {$direction eq "output"} {
    return [get_full_name [$path_end pin]]
  }
  return [get_full_name [[[$path_end path] start_path] pin]]
}

set figures_file $reports/compare_views_${timing_level}_$mode.tsv
set figures [open $figures_file w]
proc record {corner group clock figure value where} {
  puts $::figures [join [list figure $::timing_level $::mode $corner $group $clock $figure \
    [format %.3f $value] $where] "\t"]
}

# PORTS
# Each clock is a path group of its own, so the worst paths give the worst figure per clock.
set missing {}
foreach corner {SS FF} {
  set scene [string tolower $corner]_$mode
  foreach group $port_groups {
    puts $figures [join [list group $timing_level $mode $corner $group] "\t"]
    set ports [group_ports $group]
    if {[llength $ports] == 0} {
      give_up "no port $group"
    }
    set direction [get_property [lindex $ports 0] direction]
    set side [expr {$direction eq "output" ? "-to" : "-from"}]
    set found 0
    foreach delay {max min} {
      set figure [expr {$direction eq "output" ? "output_$delay" : ($delay eq "max" ? "setup" : "hold")}]
      set worst {}
      # In the lane every register passes all three clocks, so the paths of the scan ports are
      # asked of clk_scan alone.
      set clock_side {}
      if {$timing_level eq "lane"} {
        set clock_side [expr {$direction eq "output" ? [list -from [get_clocks clk_scan]] : [list -to [get_clocks clk_scan]]}]
      }
      foreach path_end [find_timing_paths $side $ports {*}$clock_side -path_delay $delay -scenes $scene \
          -group_path_count 20 -endpoint_path_count 1] {
        if {[$path_end is_path_delay] || !([$path_end is_check] || [$path_end is_output_delay])} {
          continue
        }
        if {$direction eq "output"} {
          set clock [get_name [get_property $path_end startpoint_clock]]
        } else {
          set clock [get_name [$path_end target_clk]]
        }
        if {$timing_level eq "lane" && $clock ne "clk_scan"} {
          continue
        }
        set value [path_figure $path_end $direction $delay]
        set previous [expr {[dict exists $worst $clock] ? [lindex [dict get $worst $clock] 0] : ""}]
        if {[worse $figure $value $previous]} {
          dict set worst $clock [list $value [path_where $path_end $direction]]
        }
      }
      dict for {clock entry} $worst {
        lassign $entry value where
        record $corner $group $clock $figure $value $where
        puts "$check_name: $mode $corner $group $figure against $clock [format %.1f $value] ps ($where)"
        incr found
      }
    }
    if {!$found} {
      puts "$check_name: $mode $corner $group has no constrained path"
      lappend missing "$corner $group"
    }
  }
}

# CLOCK PORTS
# The minimum period is the period less the worst setup slack between two flops of the clock, with
# its uncertainty and common-path credit. Lockup latches launch on the falling edge, which says
# nothing of the period, so they are left out.
proc clock_insertion {clock scene} {
  with_output_to_variable text [list report_clock_latency -clocks $clock -scenes $scene \
    -include_internal_latency -digits 3]
  if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

foreach corner {SS FF} {
  set scene [string tolower $corner]_$mode
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set insertion [clock_insertion $clock $scene]
    if {![llength $insertion]} {
      continue
    }
    puts $figures [join [list group $timing_level $mode $corner $name] "\t"]
    record $corner $name $name insertion_min [lindex $insertion 0] {}
    record $corner $name $name insertion_max [lindex $insertion 1] {}
    # In the lane the three clocks all pass the open OR gate, so its register paths mix launch
    # and capture clocks: the lane's minimum period is left to its sign-off.
    if {$timing_level eq "lane"} {
      puts "$check_name: $mode $corner $name insertion [format %.1f [lindex $insertion 0]] to\
        [format %.1f [lindex $insertion 1]] ps"
      continue
    }
    set period {}
    set launch [all_registers -clock $name -edge_triggered -clock_pins]
    set capture [all_registers -clock $name -edge_triggered -data_pins]
    foreach path_end [find_timing_paths -from $launch -to $capture -path_delay max -scenes $scene \
        -group_path_count 50 -endpoint_path_count 1] {
      if {[$path_end is_path_delay] || ![$path_end is_check] || [get_name [$path_end target_clk]] ne $name} {
        continue
      }
      set value [expr {[get_property $clock period] - [in_ps [$path_end slack]]}]
      if {$period eq "" || $value > $period} {
        set period $value
        set where "[get_full_name [[[$path_end path] start_path] pin]] to [get_full_name [$path_end pin]]"
      }
    }
    if {$period eq ""} {
      puts "$check_name: $mode $corner $name has no path between two of its registers"
      lappend missing "$corner $name"
      continue
    }
    record $corner $name $name min_period $period $where
    puts "$check_name: $mode $corner $name insertion [format %.1f [lindex $insertion 0]] to\
      [format %.1f [lindex $insertion 1]] ps, minimum period [format %.1f $period] ps ($where)"
  }
}
close $figures

# VERDICT
# compare_views.py reads the views against these figures.
if {[llength $missing]} {
  puts "$check_name: FAIL $mode, no path in [join $missing {, }] ($netlists, $parasitics)"
  exit 1
}
puts "$check_name: $mode figures in $figures_file ($timing_level, $netlists, $parasitics)"
exit 0

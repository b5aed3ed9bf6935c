set check_name compare_views
# no port drivers, as in the views
set timing_view 1
source [file join [file dirname [info script]] load_timing.tcl]

if {$timing_level eq "lane"} {
  give_up "the top's views are set against TIMING_LEVEL flat, or top for their own netlist, not lane"
}
if {$tree_built} {
  give_up "TREE_BUILT must be 0, since the views count from the clock ports, not from a register of the tree"
}
set reports [file normalize [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "."}]]
file mkdir $reports

# CONSTRAINTS OF THE VIEWS
unset_timing_derate
set_propagated_clock [all_clocks]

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
      foreach path_end [find_timing_paths $side $ports -path_delay $delay -scenes $scene \
          -group_path_count 20 -endpoint_path_count 1] {
        if {[$path_end is_path_delay] || !([$path_end is_check] || [$path_end is_output_delay])} {
          continue
        }
        if {$direction eq "output"} {
          set clock [get_name [get_property $path_end startpoint_clock]]
        } else {
          set clock [get_name [$path_end target_clk]]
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

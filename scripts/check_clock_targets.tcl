set check_name check_clock_targets
source [file join [file dirname [info script]] load_timing.tcl]

if {!$tree_built} {
  give_up "the clock tree is not built in this database"
}
if {$timing_level eq "top"} {
  give_up "the lanes' registers are hidden behind their timing views, so the top is checked flat"
}
# The targets are the specification's for the core clock of func_a and func_b. In scan_shift
# clk_scan runs through the same muxes and tree, and is held to the same figures.

# LIMITS
# A lane alone is measured from its own clock pin. Its share is what the 590 ps leave once the
# top's trunk has its budget of 280 ps with the 5% late derate.
set insertion_limit 590.0
if {$timing_level eq "lane"} {
  set insertion_limit [expr {590.0 - 280.0 * 1.05}]
}
set lane_skew_limit 80.0
set boundary_skew_limit 100.0

set core_clock [dict get {func_a clk_a func_b clk_b scan_shift clk_scan} $mode]
set half_period [expr {[get_property [get_clocks $core_clock] period] / 2.0}]
set scenes [list ss_$mode ff_$mode]

# CLOCK ARRIVALS
# Early and late arrival of the core clock's active edge at a register clock pin, counted from
# that edge at the port.
proc clock_arrival {pin scene edge} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set field [expr {$edge eq "rise" ? "r" : "f"}]
  set pattern "\\($::core_clock \\$mark\\)\[^\\n\]* $field (\[-0-9.\]+):(\[-0-9.\]+)"
  if {![regexp $pattern $text -> early late]} {
    give_up "no $::core_clock arrival at [get_full_name $pin] in $scene: [string trim $text]"
  }
  if {$edge eq "fall"} {
    set early [expr {$early - $::half_period}]
    set late [expr {$late - $::half_period}]
  }
  return [list $early $late]
}

# TREE SINKS
# Every edge-triggered flop on the core clock is a sink, except the mux's synchronizer flops,
# which are clocked by the mux inputs ahead of the mux. The SRAMs are not flops: the kit's views
# declare them as memories, not as macros, so both are asked. Their clock arrivals are reported
# beside the flops' figures and judged by none of the limits.
set sinks {}
set macros {}
set mux_flops 0
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock $core_clock -clock_pins -edge_triggered] {
    set instance [$pin instance]
    set name [get_full_name $instance]
    if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
      set record [dict create pin $pin]
      foreach scene $scenes {
        dict set record $scene [clock_arrival $pin $scene $edge]
      }
      dict set macros $name $record
      continue
    }
    if {[regexp {(^|/)u_clock_mux\.} $name]} {
      incr mux_flops
      continue
    }
    set group [expr {[regexp {^(u_lane[0-7])/} $name -> lane] ? $lane : ($timing_level eq "lane" ? "lane" : "top")}]
    set record [dict create pin $pin group $group]
    foreach scene $scenes {
      dict set record $scene [clock_arrival $pin $scene $edge]
    }
    dict set sinks $name $record
  }
}
if {[dict size $sinks] == 0} {
  give_up "no flop is clocked by $core_clock in $mode"
}
puts "$check_name: [dict size $sinks] flops behind the muxes on $core_clock, $mux_flops mux synchronizer flops\
  and [dict size $macros] macros left out"
# The buffer banks and the replicas (fakeram7_256x256, fakeram_256x64) run on the core clock,
# the replay register files on clk_dm. Each bank and replica must be found among the macros.
if {$timing_level eq "flat"} {
  set core_rams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
  set found 0
  foreach ram $core_rams {
    if {[dict exists $macros [get_full_name $ram]]} {
      incr found
    }
  }
  if {[llength $core_rams] != 16 || $found != 16} {
    give_up "$found of [llength $core_rams] buffer bank and replica SRAMs found on $core_clock, where the top has 16"
  }
}

proc mean_arrival {record scene} {
  lassign [dict get $record $scene] early late
  expr {($early + $late) / 2.0}
}

# INSERTION DELAY
# The limit is on the latest arrival at SS. The FF figure and the macros' arrivals are reported.
proc latest_arrival {records scene} {
  set latest -1e9
  set where ""
  dict for {name record} $records {
    set late [lindex [dict get $record $scene] 1]
    if {$late > $latest} {
      set latest $late
      set where $name
    }
  }
  return [list $latest $where]
}
proc earliest_arrival {records scene} {
  set earliest 1e9
  set where ""
  dict for {name record} $records {
    set early [lindex [dict get $record $scene] 0]
    if {$early < $earliest} {
      set earliest $early
      set where $name
    }
  }
  return [list $earliest $where]
}
lassign [latest_arrival $sinks ss_$mode] insertion insertion_sink
set insertion_pass [expr {$insertion <= $insertion_limit}]
puts "$check_name: insertion delay $mode SS late [format %.1f $insertion] ps at $insertion_sink,\
  limit [format %.1f $insertion_limit] ps"
lassign [latest_arrival $sinks ff_$mode] insertion_ff insertion_ff_sink
lassign [earliest_arrival $sinks ss_$mode] earliest_ss earliest_ss_sink
lassign [earliest_arrival $sinks ff_$mode] earliest_ff earliest_ff_sink
puts "$check_name: flop arrivals $mode SS [format %.1f $earliest_ss] to [format %.1f $insertion] ps,\
  FF [format %.1f $earliest_ff] to [format %.1f $insertion_ff] ps (latest at FF $insertion_ff_sink)"
if {[dict size $macros]} {
  set macro_figures {}
  foreach scene $scenes {
    lassign [earliest_arrival $macros $scene] early early_where
    lassign [latest_arrival $macros $scene] late late_where
    lappend macro_figures "[string toupper [lindex [split $scene _] 0]] [format %.1f $early] to\
      [format %.1f $late] ps (latest $late_where)"
  }
  puts "$check_name: macro clock arrivals $mode, not judged, [join $macro_figures {, }]"
  dict for {name record} $macros {
    set figures {}
    foreach scene $scenes {
      lassign [dict get $record $scene] early late
      lappend figures "[string toupper [lindex [split $scene _] 0]] [format %.1f $early] to [format %.1f $late] ps"
    }
    puts "$check_name: macro $name [join $figures {, }]"
  }
}

# SKEW WITHIN EACH LANE
# Skew is the spread of the mean of early and late arrival, so the derates do not count twice.
set lane_skew 0.0
set lane_skew_where ""
foreach scene $scenes {
  set lowest {}
  set highest {}
  dict for {name record} $sinks {
    set group [dict get $record group]
    if {$group eq "top"} {
      continue
    }
    set arrival [mean_arrival $record $scene]
    if {![dict exists $lowest $group] || $arrival < [dict get $lowest $group]} {
      dict set lowest $group $arrival
    }
    if {![dict exists $highest $group] || $arrival > [dict get $highest $group]} {
      dict set highest $group $arrival
    }
  }
  dict for {group low} $lowest {
    set spread [expr {[dict get $highest $group] - $low}]
    if {$spread > $lane_skew} {
      set lane_skew $spread
      set lane_skew_where "$group [string toupper [lindex [split $scene _] 0]]"
    }
  }
}
set lane_skew_pass [expr {$lane_skew <= $lane_skew_limit}]
puts "$check_name: skew within a lane $mode [format %.1f $lane_skew] ps in $lane_skew_where,\
  limit [format %.1f $lane_skew_limit] ps"

# LANE-TO-TOP PATHS
# For every lane pin that carries data between top and lane registers, each register in its
# fan-in is paired with each in its fan-out. A macro in the fan-in (an SRAM) counts with its
# clock pin. Clock, select, acknowledge, reset of the mux and scan pins are crossings or test.
set boundary_skew_pass 1
set boundary_hold_pass 1
if {$timing_level eq "flat"} {
  set arrival_cache {}
  proc register_arrival {pin scene} {
    if {[$pin is_top_level_port]} {
      return {}
    }
    set instance [$pin instance]
    set name [get_full_name $instance]
    if {[dict exists $::sinks $name]} {
      return [mean_arrival [dict get $::sinks $name] $scene]
    }
    if {![dict exists $::arrival_cache $name,$scene]} {
      set value {}
      foreach clock_pin [get_pins -of_objects $instance -filter "is_register_clock"] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $clock_pin]
        if {[regexp "\\($::core_clock \\^\\)\[^\\n\]* r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          set value [expr {($early + $late) / 2.0}]
          break
        }
      }
      dict set ::arrival_cache $name,$scene $value
    }
    return [dict get $::arrival_cache $name,$scene]
  }

  set boundary_skew 0.0
  set boundary_skew_where ""
  set boundary_pins {}
  set pairs 0
  foreach lane $lane_instances {
    set pins [get_pins "$lane/rst_n $lane/rd_* $lane/rep_* $lane/cfg_* $lane/pwr_* $lane/hyp_*"]
    lappend boundary_pins {*}$pins
    foreach pin $pins {
      set starts [get_fanin -to $pin -startpoints_only -flat]
      set ends [get_fanout -from $pin -endpoints_only -flat]
      foreach scene $scenes {
        set launch {}
        foreach start $starts {
          set arrival [register_arrival $start $scene]
          if {$arrival ne {}} {
            lappend launch $arrival
          }
        }
        set capture {}
        foreach end $ends {
          set arrival [register_arrival $end $scene]
          if {$arrival ne {}} {
            lappend capture $arrival
          }
        }
        if {$launch eq {} || $capture eq {}} {
          continue
        }
        incr pairs
        set launch [lsort -real $launch]
        set capture [lsort -real $capture]
        set spread [expr {max([lindex $capture end] - [lindex $launch 0], [lindex $launch end] - [lindex $capture 0])}]
        if {$spread > $boundary_skew} {
          set boundary_skew $spread
          set boundary_skew_where "[get_full_name $pin] [string toupper [lindex [split $scene _] 0]]"
        }
      }
    }
  }
  if {$pairs == 0} {
    give_up "no register pair across a lane pin"
  }
  set boundary_skew_pass [expr {$boundary_skew <= $boundary_skew_limit}]
  puts "$check_name: skew on lane-to-top paths $mode [format %.1f $boundary_skew] ps at $boundary_skew_where,\
    limit [format %.1f $boundary_skew_limit] ps, over [llength $boundary_pins] lane pins"

  # Hold across the lane pins, at the fast corner.
  with_output_to_variable hold_report [list report_checks -through $boundary_pins -path_delay min \
    -scenes ff_$mode -format full]
  if {![regexp {Startpoint: (\S+)} $hold_report -> hold_start] || ![regexp {Endpoint: (\S+)} $hold_report -> hold_end]
      || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $hold_report -> boundary_hold]} {
    give_up "no hold path through the lane pins at FF"
  }
  set boundary_hold_pass [expr {$boundary_hold >= 0.0}]
  puts "$check_name: hold on lane-to-top paths $mode FF [format %.1f $boundary_hold] ps, $hold_start to $hold_end"
}

# VERDICT
set figures "insertion [format %.1f $insertion] ps (FF [format %.1f $insertion_ff] ps), lane skew [format %.1f $lane_skew] ps"
if {$timing_level eq "flat"} {
  append figures ", lane-to-top skew [format %.1f $boundary_skew] ps, lane-to-top hold [format %.1f $boundary_hold] ps"
}
if {$insertion_pass && $lane_skew_pass && $boundary_skew_pass && $boundary_hold_pass} {
  puts "$check_name: PASS $timing_level $mode, $figures ($netlists, $parasitics)"
  exit 0
}
puts "$check_name: FAIL $timing_level $mode, $figures ($netlists, $parasitics)"
exit 1

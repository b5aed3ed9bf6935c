set check_name check_gray_skew
source [file join [file dirname [info script]] load_timing.tcl]

if {$timing_level eq "lane"} {
  give_up "the Gray pointer buses are in the top"
}
# The pointers are checked in every mode: in scan_shift the FIFOs' registers run on clk_scan.
set delay_limit 800.0
set skew_limit 120.0

# POINTER BUSES
# Each bus runs from its Gray register to the first stage of its two-flop synchronizer. The
# other synchronizers of the FIFOs carry reset levels, not pointers.
set buses {
  u_ingress_fifo.u_sync_write_pointer {u_ingress_fifo.write_gray 5}
  u_ingress_fifo.u_sync_read_pointer {u_ingress_fifo.read_gray 5}
  u_replay_fifo.u_sync_write_pointer {u_replay_fifo.write_gray 7}
  u_replay_fifo.u_sync_read_pointer {u_replay_fifo.read_gray 7}
}

# Late arrival of either edge at a data pin, or of the rising edge at a clock pin.
proc latest_arrival {pin scene {pattern {[rf] [-0-9.]+:([-0-9.]+)}}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set latest {}
  foreach {-> late} [regexp -all -inline $pattern $text] {
    if {$latest eq {} || $late > $latest} {
      set latest $late
    }
  }
  if {$latest eq {}} {
    give_up "no arrival at [get_full_name $pin] in $scene"
  }
  return $latest
}

# DELAY AND SKEW
# The delay of a bit runs from its register's clock pin to the synchronizer's D pin, as the
# constraints bound it. Skew is the spread of the bits' arrivals at the D pins, clock latency
# included, at the late derate. Before the tree is built the clocks are ideal and the launch is
# at the clock edge.
set worst_delay -1e9
set worst_skew -1e9
foreach scene [list ss_$mode ff_$mode] {
  set corner [string toupper [lindex [split $scene _] 0]]
  dict for {sync source} $buses {
    lassign $source register width
    set first_stage [get_pins -quiet "$sync.sync_first*/D"]
    if {[llength $first_stage] != $width} {
      give_up "$sync has [llength $first_stage] first-stage flops, not $width"
    }
    set arrivals {}
    foreach pin $first_stage {
      set starts [get_fanin -to $pin -startpoints_only -flat]
      if {[llength $starts] != 1} {
        give_up "[get_full_name $pin] is reached from [llength $starts] startpoints, not from one Gray register"
      }
      set start_instance [get_full_name [[lindex $starts 0] instance]]
      if {![string match "$register\\\[*" $start_instance]} {
        give_up "[get_full_name $pin] is driven from $start_instance, not from $register"
      }
      set clock_pin [get_pins -of_objects [[lindex $starts 0] instance] -filter "is_register_clock"]
      set arrival [latest_arrival $pin $scene]
      set launch 0.0
      if {$tree_built} {
        set launch [latest_arrival $clock_pin $scene {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)}]
      }
      set delay [expr {$arrival - $launch}]
      lappend arrivals $arrival
      if {$delay > $worst_delay} {
        set worst_delay $delay
        set worst_delay_where "[get_full_name $pin] $corner"
      }
    }
    set arrivals [lsort -real $arrivals]
    set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    puts "$check_name: $sync $mode $corner, $width bits, arrivals [format %.1f [lindex $arrivals 0]] to\
      [format %.1f [lindex $arrivals end]] ps, skew [format %.1f $skew] ps"
    if {$skew > $worst_skew} {
      set worst_skew $skew
      set worst_skew_where "$sync $corner"
    }
  }
}
puts "$check_name: longest delay [format %.1f $worst_delay] ps at $worst_delay_where, limit $delay_limit ps"
puts "$check_name: largest skew [format %.1f $worst_skew] ps at $worst_skew_where, limit $skew_limit ps"

# VERDICT
set figures "delay [format %.1f $worst_delay] ps, skew [format %.1f $worst_skew] ps ($netlists, $parasitics, clocks\
  [expr {$tree_built ? "propagated" : "ideal"}])"
if {$worst_delay <= $delay_limit && $worst_skew <= $skew_limit} {
  puts "$check_name: PASS $mode, $figures"
  exit 0
}
puts "$check_name: FAIL $mode, $figures"
exit 1

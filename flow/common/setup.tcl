set level $::env(LEVEL)
set project [file normalize [file join [file dirname [info script]] .. ..]]
set results [file normalize [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "$project/build/$level"}]]
file mkdir $results
set_thread_count 4

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_flavors {R L SL}
set cell_libs {}
foreach flavor $vt_flavors {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_SS_nldm_2*.lib*]
  }
}

set macro_names {}
if {$level eq "top"} {
  set macro_names {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64}
}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $platform/lef/$name.lef
  lappend macro_libs $platform/lib/NLDM/$name.lib
}
if {$level eq "top"} {
  set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "$project/build/lane"}]
  lappend macro_lefs $lane_views/bsd_lane.lef
  lappend macro_libs $lane_views/bsd_lane_SS.lib
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

# DESIGN
if {[info exists input_stage]} {
  read_db $results/$input_stage.odb
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$project/build/$level/synth.v"}]
  read_verilog $netlist
  link_design [expr {$level eq "lane" ? "bsd_lane" : "bsd_top"}]
}

# MODES
set modes {func_a func_b}
array set sdc_file {}
foreach mode $modes {
  set sdc_variable SDC_[string toupper $mode]
  set sdc_file($mode) [expr {[info exists ::env($sdc_variable)] ? $::env($sdc_variable) : "$project/constraints/${level}_${mode}.sdc"}]
  tee -variable sdc_log [list read_sdc -mode $mode $sdc_file($mode)]
  # A get_* that finds nothing only warns, and the command then acts on nothing, so the reading
  # stops here instead.
  if {[regexp {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $sdc_log missing]} {
    error "setup: $sdc_file($mode) names an object that does not exist: $missing"
  }
}
foreach mode $modes {
  define_scene ss_$mode -mode $mode -liberty [concat $cell_libs $macro_libs]
}

# A lane's model holds the arcs of both core clocks, so each mode of the top
# cuts those of the clock that its lanes do not run on.
if {$level eq "top"} {
  foreach {mode idle_clock} {func_a clk_b func_b clk_a} {
    set_mode $mode
    set_disable_timing -from $idle_clock [get_cells u_lane*]
  }
}

# WIRES
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
# The platform gives M8 and M9 no resistance, which the grid analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CELL CHOICE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* *_SL}

# CHECKS
# check_setup lists every endpoint without a clocked arrival, so an endpoint that a set_max_delay
# alone bounds (a static port) is accepted when it has a required time. A register on a clock
# that the mode holds constant (the mux flops of an idle input) has no timed data pin there, and
# is timed in the mode that runs its clock.
proc check_constrained {modes} {
  foreach mode $modes {
    set_mode $mode
    tee -quiet -variable report {check_setup -verbose -unconstrained_endpoints}
    set open {}
    foreach line [split $report "\n"] {
      if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
      }
      set pattern [string map {[ \\[ ] \\]} $name]
      if {[regexp {^(.+)/[^/]+$} $pattern -> inst]} {
        set endpoint [get_pins $pattern]
        set clock_pin [get_pins -quiet $inst/CLK]
        if {$clock_pin ne {} && [sta::pin_sim_logic_value $clock_pin] ne "X"} {
          continue
        }
      } else {
        set endpoint [get_ports $pattern]
      }
      if {[get_property $endpoint slack_max] ne "INF"} {
        continue
      }
      lappend open $name
    }
    if {$open ne {}} {
      error "check: [llength $open] unconstrained endpoints in $mode: [lrange $open 0 9]"
    }
    puts "check: every endpoint is constrained in $mode"
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$open ne {}} {
    error "check: [llength $open] supply pins on no supply net: [lrange $open 0 9]"
  }
  puts "check: every supply pin is on its supply net"
}

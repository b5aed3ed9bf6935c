# SYNCHRONIZER AND CLOCK MUX INSTANCES
# A flat netlist keeps only instance names, so the instances of these
# modules are read from the RTL and matched as parts of each cell's path.
set non_scan_modules {bsd_sync_2ff bsd_reset_sync bsd_reset_sync_foreign bsd_clock_mux}
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "$project/rtl"}]
set non_scan_instances {}
foreach file [glob -nocomplain $rtl_dir/*.sv $rtl_dir/*.v] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  regsub -all {#\s*\([^;]*?\)\s*(?=[A-Za-z_])} $text { } text
  foreach module $non_scan_modules {
    foreach {match instance} [regexp -all -inline "\\m$module\\s+(\[A-Za-z_\]\\w*)\\s*(?:\\\[\[^\\\]\]*\\\])?\\s*\\(" $text] {
      lappend non_scan_instances $instance
    }
  }
}
set non_scan_instances [lsort -unique $non_scan_instances]
puts "scan: non-scan instances from $rtl_dir: $non_scan_instances"

proc in_non_scan_instance {name} {
  foreach part [split $name "./"] {
    regsub {\[\d+\]$} $part {} part
    if {$part in $::non_scan_instances} {
      return 1
    }
  }
  return 0
}

# FLOP SWAP
# Each plain flop becomes the scan flop of the same drive and Vt
# (DFFHQNx2_ASAP7_75t_L to SDFHx2_ASAP7_75t_L), which keeps the mix that
# synthesis chose.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFFHQN* $master_name]} {
    if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
      lappend kept [$inst getName]
    }
    continue
  }
  if {[in_non_scan_instance [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set name [$inst getName]
  set scan_master [[ord::get_db] findMaster [string map {DFFHQN SDFH} $master_name]]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop for $master_name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH, [llength $kept] kept as they are"
foreach name $kept {
  puts "scan: kept $name ([[[$block findInst $name] getMaster] getName])"
}

# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the register nearest the mean clock arrival, which
# is chosen when the constraints are read. They are read again whenever the
# wire values change, so that the choice follows the parasitics in use.
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $sdc_file($mode)
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]

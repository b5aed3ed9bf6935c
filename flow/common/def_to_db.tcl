# A DEF that was changed outside the database is read back into one.
source [file join [file dirname [info script]] read_def.tcl]
write_db $::env(DATABASE)
puts "def_to_db: [llength [[ord::get_db_block] getInsts]] instances, [llength [[ord::get_db_block] getNets]] nets"

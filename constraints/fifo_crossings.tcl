# FIFO POINTERS AND RESET LEVELS
# Both FIFOs pass Gray pointers and the other side's reset level through two-flop synchronizers.
# The 800 ps bound keeps a pointer well inside one period of the sampling clock (Async FIFO Design
# with AI Assistance: An Engineering Practice Guide, section 4.3, Correct Encoding Still Needs
# Physical Constraints).
set fifo_sync_stages [get_pins {u_ingress_fifo.u_sync_*.sync_first*/D u_replay_fifo.u_sync_*.sync_first*/D}]
set_max_delay 800 -ignore_clock_latency -to $fifo_sync_stages
set_false_path -hold -to $fifo_sync_stages

# FIFO WORDS AND BEAT TAGS
# An entry is read on the other clock only after its write pointer has passed the synchronizer,
# so it has been stable for two sampling cycles. The data of the replay FIFO crosses inside the
# register file macros.
set fifo_entries [get_cells {u_ingress_fifo.storage[* u_replay_fifo.tags[*}]
set fifo_readers [get_cells {u_ingress_fifo.output_entry* u_replay_fifo.landing_tag*}]
set_max_delay 800 -ignore_clock_latency -from $fifo_entries -to $fifo_readers
set_false_path -hold -from $fifo_entries -to $fifo_readers

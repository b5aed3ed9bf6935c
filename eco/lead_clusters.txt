# Registers of the ECO that the placement keeps together, one Tcl regular expression a line,
# matched against the instance name without DEF escapes. Each line is one subband's reach, start
# and base registers, between which the base subtractor lies in one cycle (specification, section
# Rewind loop), and its count of samples written ahead of the hypothesis, which the reach compares
# with the round's lead in one cycle. Placed apart from them (layout 16), the count's registers of
# subbands 2 and 3 sat 87 and 144 um (x plus y) from the reach registers' mean place, and the
# routed path missed setup by 74.0 ps.
^u_lead\.(reach\[0\]|written_at_hypothesis\[0\]|start\[0\]|start_lap\[0\]|base_lap\[0\]|base_start\[([0-9]|10)\])
^u_lead\.(reach\[1\]|written_at_hypothesis\[1\]|start\[1\]|start_lap\[1\]|base_lap\[1\]|base_start\[(1[1-9]|2[01])\])
^u_lead\.(reach\[2\]|written_at_hypothesis\[2\]|start\[2\]|start_lap\[2\]|base_lap\[2\]|base_start\[(2[2-9]|3[0-2])\])
^u_lead\.(reach\[3\]|written_at_hypothesis\[3\]|start\[3\]|start_lap\[3\]|base_lap\[3\]|base_start\[(3[3-9]|4[0-3])\])

# Registers of the ECO that the placement keeps together, one Tcl regular expression a line,
# matched against the instance name without DEF escapes. Each line is one subband's reach, start
# and base registers, between which the base subtractor lies in one cycle (specification, section
# Rewind loop).
^u_lead\.(reach\[0\]|start\[0\]|start_lap\[0\]|base_lap\[0\]|base_start\[([0-9]|10)\])
^u_lead\.(reach\[1\]|start\[1\]|start_lap\[1\]|base_lap\[1\]|base_start\[(1[1-9]|2[01])\])
^u_lead\.(reach\[2\]|start\[2\]|start_lap\[2\]|base_lap\[2\]|base_start\[(2[2-9]|3[0-2])\])
^u_lead\.(reach\[3\]|start\[3\]|start_lap\[3\]|base_lap\[3\]|base_start\[(3[3-9]|4[0-3])\])

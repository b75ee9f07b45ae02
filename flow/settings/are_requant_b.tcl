# Requantizer layout settings, revision B

source [file join [file dirname [info script]] are_requant.tcl]

# Clock tree
# Revision B keeps the other levels' 30 ps. Its layout at 30 ps took 485 hold
# buffers and kept 35.5 ps of setup slack at the router's ECO, and at
# revision A's 20 ps it took 902 and kept 14.4 ps.
set clock_max_skew 30

# Delays of the routed layout at one corner, for the scan shift simulation

source scripts/read_corner.tcl

write_sdf -divider . -digits 3 $::env(SDF)

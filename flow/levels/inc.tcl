# inc, the two-lane macro, whose core is the top itself

set core_path ""

# Cell area that sized the outline: the two-lane synthesis of 8304808
set synth_cell_area 8589.8

# Registers at the ports are held through repair, the gates before them are not
set hold_port_gates 0

# Scan chains follow the serpentine alone.
set scan_by_clock_group 0

# Clock tree: the SRAM clock buffers are sized for the lead at SS.
set sram_clock_lead_corner slow
set sram_clock_lead_taps 0

# inc4, inc at four lanes under the wrapper's instance u_inc

set core_path u_inc

# Cell area that sized the outline: the four-lane synthesis of 795090a, before the clock gates
set synth_cell_area 10462.8

# Setup repair in the tree stage remapped the gate behind s_axis_tvalid into two, so the gates between the inputs
# and their registers are held too.
set hold_port_gates 1

# Scan chains keep the flops of each clock gate together.
set scan_by_clock_group 1

# Clock tree
# The SRAM clock buffers are sized for the lead at FF, where the SRAMs' input hold is checked. Moving a short
# buffer one stage up the tree as well put a BUFx16f leaf at the west edge of a channel, 6 um from its VSS
# strap, and took the static drop on VSS to 1.38%, over the 1.2% limit, so buffers stay on their own leaves.
set sram_clock_lead_corner fast
set sram_clock_lead_taps 0

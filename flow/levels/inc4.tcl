# inc4, inc at four lanes under the wrapper's instance u_inc

set core_path u_inc

# Cell area that sized the outline: the four-lane synthesis of 795090a, before the clock gates
set synth_cell_area 10462.8

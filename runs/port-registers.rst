Port registers at their pins
============================

The interface puts every port's register next to its pin, but until now
nothing in the flow placed them there, and timing passed without it. The
floorplan check's new port part traces each port through buffers and
inverters to its register and holds it within 20 um (the bound is derived in
*Floorplan and clocking*). On the layout of 1d76b64 it failed with 149
registers over the bound, among them::

   m_axis_tdata   111.7 um     m_axis_tlast   132.2 um     scan_in   241.0 um
   m_axis_tuser   154.7 um     m_axis_tvalid  129.2 um     scan_out  238.8 um

Fix
---

The placement stage puts these registers on the free sites nearest their
pins before global placement and holds them while the placer builds the logic
around them. After repair it moves back any that repair has pulled away, and
the tree, routing and ECO stages hold them, since their repairs also move
cells off sagging supply rails. Each scan chain starts and ends on a flop
moved to its scan pins (9069fc3, 6a9b2a8).

The first version looked for an input's registers through at most one gate.
Synthesis builds the input slice's load multiplexer as NAND2 and OAI21 for
223 of the 256 west data bits, so those bits reached no register and their
skid registers stayed up to 33 um away. Inputs may now reach their registers
through two gates (b3b5c8a).

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - worst distance, outputs
     - worst distance, inputs
     - setup at SS (sign-off)
     - hold at FF (sign-off)
   * - 1d76b64
     - 238.8 um (``scan_out``)
     - 241.0 um (``scan_in``)
     - +37.1 ps
     - +8.0 ps
   * - 236d5dd RTL, previous placement scripts
     - not measured
     - not measured
     - +35.1 ps
     - +8.3 ps
   * - b3b5c8a
     - 2.7 um (``m_axis_tuser``)
     - 16.4 um (``hready``)
     - +9.1 ps
     - +9.4 ps

``hready`` and ``haddr`` cannot come closer than about 16 um, because
``hready`` enables the address registers, whose ``haddr`` pins lie up to
29.4 um along the edge.

The setup margin fell by 26 ps. The worst paths are now the west inputs into
the head register of the input slice, for example in the flow's final
report::

   s_axis_tdata[122] (in)                          857.9
   port_buffer_s_axis_tdata_122_181/Y (HB2xp67)    904.6
   _088302_/Y (NAND2xp33)                          926.6
   _088427_/Y (OAI21xp5)                           948.2
   _104638_/Y (AO32x1)                             991.7
   hold2670/Y, hold606/Y (HB2xp67)                1072.4
   u_slice_in.m_data[122]/D                        required 1080.1, slack 7.7 ps

The head register sits at the pin with the skid register, where its clock
arrives 27 ps before the mean that the input budget counts from, and the path
carries two hold buffers for the fast corner. We did not try to win this back
(for instance by a later clock at the west registers), since sign-off passes
with 9.1 ps.

The hold buffers turned out to be a surplus left by hold repair before
routing, and the routed ECO of 3745586 takes them back where hold allows
(``runs/hold-trim.rst``): setup is +32.7 ps since then.

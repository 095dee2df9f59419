Surplus hold buffers on the west inputs
=======================================

Once the port registers stood at their pins (b3b5c8a), setup at SS had 9.1 ps
of margin, on the west inputs into the input slice. Both the flow and
sign-off timed the worst of these paths with two hold buffers in it and 36 ps
of hold slack at FF, where the routed hold margin is 10 ps. The flow's own
view at the fast corner, on the routed layout of b3b5c8a::

   s_axis_tdata[122] (in)                                133.95
   port_buffer_s_axis_tdata_122_181/Y (HB2xp67)          153.75
   _088302_/Y (NAND2xp33)                                162.77
   _088427_/Y (OAI21xp5)                                 169.83
   _104638_/Y (AO32x1)                                   181.82
   hold2670/Y (HB2xp67)                                  198.43
   hold606/Y (HB2xp67)                                   216.35
   u_slice_in.m_data[122]/D      required 180.38         slack 36.01

Hold repair runs before routing, on estimated wires, and nothing took the
padding back once the wires were extracted. At SS the two buffers cost 80 ps,
and one of them was enough for hold.

Fix
---

The routed ECO now starts by removing hold buffers from paths under 40 ps of
setup slack at SS, where hold without the buffer keeps the 10 ps margin and
another 5 ps for the new wire, in both modes. It takes one buffer at a time,
slowest path first, and times the design again after each, so that the second
buffer of a chain is judged without the first. The nets that lost a buffer
are routed again and extracted before the repair rounds, which then aim at
30 ps of setup instead of 0 (``flow/hold_trim.tcl``, 3745586). The earlier
stages are unchanged.

Of 52 hold buffers on such paths, 20 were removed. The resizer kept two whose
loads are held port registers. Flow timing after each step, on the same
routed design:

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold at FF
     - cell area
   * - before the ECO
     - +8.1 ps
     - +8.6 ps
     - 10,768.9 um2
   * - hold buffers removed and routed again
     - +19.9 ps
     - +8.6 ps
     - 10,767.5 um2
   * - repair rounds with a 30 ps aim
     - +30.9 ps
     - +10.1 ps
     - 10,768.5 um2
   * - repair rounds with a 30 ps aim, no buffers removed (trial)
     - +28.8 ps
     - +9.6 ps
     - 10,802.1 um2

The trial without the removal reached nearly as much slack, but with 465 new
buffers and SLVT swaps on the mux gates of the same west inputs, and it left
both hold buffers in place.

Results
-------

``make signoff`` in a clean clone of aacc468 rebuilt the layout, and sign-off
passed every check but ``record``, whose setup figure had moved from the
recorded +9.1 ps, as expected. ``make checks`` (7 of 7) and
``make check-views`` (4 of 4) passed in the same run. The whole sign-off with ``--record``
then ran on that layout and ended ``SIGNOFF PASS inc: 28 passed``
(``runs/signoff-aacc468.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - b3b5c8a
     - aacc468
   * - setup at SS (sign-off)
     - +9.1 ps
     - +32.7 ps
   * - hold at FF (sign-off)
     - +9.4 ps
     - +9.4 ps
   * - cell area (sign-off)
     - 10,770 um2
     - 10,768 um2
   * - SLVT share (``make checks``)
     - 3.3%
     - 3.4%
   * - port arcs of the views against flat timing, worst
     - 2.28, 1.93, 1.90 ps
     - 2.28, 1.93, 1.90 ps

The worst setup paths are still west inputs, now into the skid register
(``s_axis_tdata[124]`` to ``u_slice_in.skid_data[124]``, +32.7 ps), whose
remaining hold buffers the ECO kept, because hold at FF would fall under
15 ps without them. The worst hold path at FF is the same as on b3b5c8a,
with the same slack. The routed DEF before the ECO is
the same, byte for byte, as that of b3b5c8a, and the final DEF the same as
that of the trial above.

Input hold after the reset fixes
================================

The RTL change of ef699c8 (a closed port gate clears the stream slices, and a
staged copy whose request falls is dropped) went through synthesis and the
whole layout flow again. The first whole sign-off of that layout passed, but
with 1.0 ps of hold at FF, against 8.9 ps on the layout of 9168eec. The flow's
own report had claimed 10.2 ps.

Cause
-----

The worst path ran from ``s_axis_tdata[31]`` into ``u_slice_in.skid_data[31]``.
Its input delay counts from the register nearest the mean clock arrival, as the
constraints ask. The flow chose that register once, at the tree stage, on
estimated wires, and kept it through routing. On extracted wires the register
it had chosen arrived 11.4 ps after the fast corner's mean (149.6 against
138.2 ps), while sign-off, which reads the parasitics first, chose one at the
mean. The flow therefore saw every input 11 ps later than sign-off did, and its
10 ps hold margin on ports was really about zero. Reading the path in the flow
with the constraints read again after extraction gave 3.1 ps, close to
sign-off's 1.0.

Fix
---

The ECO stage reads the constraints again right after its first extraction,
and the finish stage does the same before its reports (1d76b64). The ECO then
found 3.1 ps of hold before its repair and mended it to its 10 ps margin with
a few delay cells on the west inputs.

.. list-table::
   :header-rows: 1

   * - layout
     - setup
     - hold
     - cell area
     - flow's hold after the ECO
   * - ef699c8, reference chosen at the tree stage
     - +37.1 ps
     - +1.0 ps (FF, ``s_axis_tdata[31]``)
     - 10,666 um2
     - +10.2 ps
   * - 1d76b64, reference chosen again after extraction
     - +37.1 ps
     - +8.0 ps
     - 10,668 um2
     - +10.1 ps

Both whole sign-offs passed in both modes at every corner
(``runs/signoff-1d76b64.txt`` for the second). The remaining 2 ps between the
flow and sign-off come from the flow's choice of one register for both
corners, where sign-off picks one for each corner alone, and from the
extraction. We did not correct for them.

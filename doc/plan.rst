Impulse noise canceller: specification
======================================

The impulse noise canceller (``inc``) removes time-domain impulse noise from
one upstream OFDMA channel. It takes each 2048-subcarrier symbol from the
receive FFT on its west edge, estimates up to four impulses per iteration from
the residuals on pilot and null subcarriers, and sends the cleaned symbol to
the demapper on its east edge. It is one flat macro on ASAP7 with a 1.125 GHz
core clock (``clk``), a 400 MHz configuration clock (``hclk``), ten SRAM
macros and about 77,000 placed cells (61,853 after synthesis, derived in
*Floorplan and clocking*). The chip stacks eight copies in a
column, so they share one GDS, one pin plan and one set of timing models.
The same RTL is built at two levels, ``inc`` itself with two lanes and one
iteration a symbol (release 1.1), and the derivative ``inc4`` with four lanes
and up to three iterations in a wider outline (*Derivative inc4*).

The ports and registers are specified in the *Interface* document.
The bit-exact reference model is ``model/``, and every arithmetic rule below is
what the model does.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - input slice
     - ``inc_axis_skid``
     - two-entry register slice at the west pins, so that ``s_axis_tready`` comes from a flop
   * - capture
     - ``inc_capture``
     - writes each beat to the symbol store and queues the pilot and null residuals, with their subcarrier index, to the observation table
   * - symbol store
     - ``inc_symbol_store``
     - two banks of two 256x128 SRAMs, one symbol a bank, four samples a word
   * - observation table
     - ``inc_obs_table``
     - two 256x64 SRAMs, one symbol a bank, up to 256 residuals in subcarrier order
   * - transform engine
     - ``inc_transform``
     - ``LANES`` radix-2 butterfly lanes (``inc_butterfly``) between buffers A and B, each two 256x128 SRAMs
   * - twiddle generator
     - ``inc_twiddle``
     - one a lane, cosine and sine of an 11-bit angle from a folded table
   * - peak locator
     - ``inc_peak``
     - watches the last inverse pass and keeps the four strongest local maxima above the threshold, spaced apart
   * - fit
     - ``inc_fit``
     - accumulates the right-hand side and the Gram matrix, then solves the 4x4 complex system
   * - sequencer
     - ``inc_sequencer``
     - runs the iterations, owns the buffer and bank swaps, stops early when no peak survives
   * - output unit
     - ``inc_output``
     - subtracts the final spectrum from the stored samples and drives the east slice
   * - registers
     - ``inc_regs``
     - AHB-Lite slave and register file in the ``hclk`` domain
   * - crossings
     - ``inc_cdc``
     - handshakes that carry configuration into ``clk`` and status into ``hclk``
   * - wrappers
     - ``inc_sram_256x128``, ``inc_sram_256x64``, ``inc_clock_gate``, ``inc_sync``, ``inc_reset_sync``
     - the only places where kit cells and macros are instantiated

``inc`` has one sizing parameter, ``LANES``, the number of butterfly lanes
and twiddle generators in the transform engine. It may be 4 or 2, because a
lane count must divide the four-sample word. Four lanes finish a pass in 256
cycles and leave room for three iterations a symbol. Two lanes take two cycles
for each word pair, so a symbol gets one iteration. Everything that software
or the neighbours see is the same at both values, except the ``MAX_ITER``
register (see the *Interface* document) and the cycle counts. The default
is set in ``rtl/inc.sv`` alone, and the choice between the two is made from
the cell counts of both, in *Floorplan and clocking*.

Samples and words
-----------------

A sample is a complex value with 16-bit two's complement I and Q in Q1.15.
In every 32-bit sample field, I is in bits [15:0] and Q in bits [31:16]. A
128-bit SRAM word holds four samples, lane ``l`` in bits ``[32l+31:32l]``.

Memories
--------

All ten macros are single-port. Every read data bus goes straight into a flop,
which loads only in the cycle after a read. The kit's simulation models OR a
write into the old word and drive X on a cycle without a read, so the project
uses its own models (``tb/models/``), which overwrite and drive X on any cycle
without a read.

.. list-table::
   :header-rows: 1

   * - memory
     - instances
     - layout
   * - symbol store
     - ``u_bank0_lo``, ``u_bank0_hi``, ``u_bank1_lo``, ``u_bank1_hi``
     - beat ``b`` (subcarriers ``4b`` to ``4b+3``) is word ``b[7:0]`` of ``_lo`` when ``b[8]`` is 0, else of ``_hi``
   * - observation table
     - ``u_bank0``, ``u_bank1``
     - entry ``i`` is word ``i``: residual I in [15:0], Q in [31:16], subcarrier index in [42:32], zeros above
   * - buffers A and B
     - ``u_buf_a_lo``, ``u_buf_a_hi``, ``u_buf_b_lo``, ``u_buf_b_hi``
     - array position ``p`` (0 to 2047) is in ``_hi`` when ``p[10] ^ p[2]`` is 1, else ``_lo``, at word ``p[9:2]``, lane ``p[1:0]``

Buffer A is always the sparse input of a transform and buffer B always holds
its result, because every transform has 11 passes. A transform reads A in its
first pass, so the engine keeps one flag a word of A (512 flags). Clearing A
clears the flags in one cycle, a write sets the flag of its word, and a read
of a word whose flag is clear returns zeros. Words of A are therefore never
filled with zeros. There is no write mask, so writing one sample into A is a
read, merge and write of its word.

Transform
---------

Both directions use the constant-geometry decimation-in-time algorithm, whose
input is in bit-reversed order and whose output is in natural order. With
``N = 2048`` and ``bitrev`` reversing 11 bits, a value for subcarrier or time
position ``n`` is written to array position ``bitrev(n)`` of A. Pass ``s``
(0 to 10) reads ``x[2j]`` and ``x[2j+1]`` and writes, for ``j`` from 0 to 1023,

.. code-block:: text

   e = (j >> (10 - s)) << (10 - s)          twiddle angle, 0 to 1023
   t = x[2j+1] * W(e)
   y[j]        = round_sat(s, (x[2j] << 16) + t)
   y[j + 1024] = round_sat(s, (x[2j] << 16) - t)

``W(e)`` is ``C - jS`` for the forward transform and ``C + jS`` for the
inverse, with C and S from the twiddle table below. The complex product is
exact: ``t_re = v_re*W_re - v_im*W_im`` and ``t_im = v_re*W_im + v_im*W_re``.
``round_sat`` shifts the sum right by ``16 + m``, where ``m`` is the pass's
bit of the scale mask (``SCALE_INV`` or ``SCALE_FWD``, bit ``s`` for pass
``s``), rounds to nearest, ties to even, and saturates to 16 bits. Pass 0
reads A and writes B, pass 1 reads B and writes A, and so on, so pass 10 writes
B. The forward transform computes ``X[k] = sum x[n] exp(-2 pi j k n / N)`` and
the inverse ``x[n] = sum X[k] exp(+2 pi j k n / N)``, neither divided by N, each
with its own scaling.

Each step ``w`` (0 to 255) of a pass handles ``j = 4w`` to ``4w + 3``, and with
four lanes a step is one cycle, with ``j = 4w + l`` in lane ``l``.
The eight inputs ``x[8w]`` to ``x[8w+7]`` are one word of each half of the
source: the half ``w[7]`` holds ``x[8w..8w+3]`` at word ``{w[6:0], 0}`` and
the other half holds ``x[8w+4..8w+7]`` at word ``{w[6:0], 1}``. The outputs
``y[4w..4w+3]`` go to half ``w[0]`` and ``y[1024+4w..1024+4w+3]`` to the other
half, both at word ``w``. Every SRAM therefore makes exactly one access a
step, and the model checks this for every pass (``model/address_order.py``).
A pass takes 256 cycles plus the pipeline drain, and the next pass starts only
after the last write, because its word ``w = 127`` needs the last cycle's
output.

With two lanes each step ``w`` takes two cycles. Both words are read in the
first, lanes 0 and 1 handle ``j = 4w`` and ``4w + 1`` in the first cycle and
``4w + 2`` and ``4w + 3`` in the second, and both output words are written
once all four results are in. The address order is the same, so every SRAM
makes at most one access a cycle and a pass takes 512 cycles plus the drain.
The butterflies, their rounding and their order are unchanged, so the results
are the same bit for bit. In the fit sweeps the engine takes one request of
four angles every second cycle and returns its four twiddles and products
together.

The twiddle table holds ``T[m] = floor(65536 * sin(pi * m / 1024) + 0.5)``
for ``m`` from 0 to 512 (18-bit signed values, 1.0 is 65536). For an 11-bit
angle ``a`` with quadrant ``q = a[10:9]`` and ``r = a[8:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - C
     - S
   * - 0
     - ``T[512-r]``
     - ``T[r]``
   * - 1
     - ``-T[r]``
     - ``T[512-r]``
   * - 2
     - ``-T[512-r]``
     - ``-T[r]``
   * - 3
     - ``T[r]``
     - ``-T[512-r]``

A saturation in any pass of a symbol sets a status bit.

Iterations
----------

Up to ``MAX_ITER`` iterations run on each symbol, 0 to 3 with four lanes and
0 or 1 with two. The observation table always holds the current residual of
each observed subcarrier, and the impulse list (four entries of position and
amplitude for each iteration allowed, so 12 or 4) starts empty.

.. code-block:: text

   for it = 1 .. MAX_ITER
       clear A
       if it == 1: write each table residual e[k] to A at bitrev(k)
       else:       e[k] = sat(e[k] - sat(X_new[k] << F)) for each table entry,
                   written back to the table and to A at bitrev(k)
       inverse transform A -> B, peak locator on pass 10
       if no peak: stop
       fit and solve
       append the surviving peaks to the list
       if no peak survives: stop
       if it < MAX_ITER:
           clear A, write the surviving peaks to A at bitrev(n), forward transform A -> B   (X_new)
   if the list is not empty:
       clear A, write the merged list to A, forward transform A -> B                         (final spectrum)

``F`` is the number of bits set in ``SCALE_FWD``, and ``sat(v << F)`` shifts
each component left with saturation to 16 bits, so the forward scaling never
changes the size of what is cancelled. Subtractions saturate each component
to 16 bits. An iteration that finds no peak, or whose peaks are all dropped by
the solver, ends the loop early and sets the early-stop status bit when fewer
than ``MAX_ITER`` iterations ran.

The merged list has one entry per distinct position. Where a position was
found in more than one iteration, its amplitudes are added at full precision
and the sum is saturated once to 16 bits per component. An entry whose merged
amplitude is zero is still written.

Peak locator
------------

The locator sees the outputs of pass 10 of each inverse transform. The
magnitude of position ``n`` is ``m[n] = |I| + |Q|`` (17 bits). Position ``n``
is a local maximum when ``m[n] > m[n-1]``, ``m[n] >= m[n+1]`` and
``m[n] > THRESHOLD``, with positions modulo 2048. Each aligned group of four
positions (``n >> 2``) gives at most one candidate, its local maximum of
largest magnitude, the lowest position winning a tie.

Candidate ``c`` is stronger than ``d`` when ``m[c] > m[d]``, or when they are
equal and ``c < d``. The distance of two positions is the circular one,
``min(|c - d|, 2048 - |c - d|)``. The list holds up to four candidates, and
each new candidate is taken as follows:

* If an entry within distance ``SPACING - 1`` is stronger, the candidate is
  dropped.
* Otherwise every entry within that distance is removed, the candidate is
  inserted, and if five entries remain the weakest is removed.

Groups are taken in this order: for ``w`` from 1 to 255, group ``w`` and then
group ``256 + w``; then group 0 and then group 256. The two groups of one step
are over 1,000 positions apart, so the spacing rule never joins them, but the
order still matters when the list is full, because the first candidate can
evict an entry that would have kept the second out. The result is the list
sorted from strongest to weakest.

Fit
---

With ``K`` peaks at positions ``n[0..K-1]`` (strongest first) and ``M``
table entries ``(k, e)``, the fit forms the normal equations of the
least-squares problem ``e[k] = sum a[p] exp(-2 pi j k n[p] / N)``:

.. code-block:: text

   b[p]    = sum over entries of  e * (C + jS)(k * n[p] mod 2048)  >> 2      (40-bit accumulators)
   G[p][q] = sum over entries of  (C + jS)(k * (n[p] - n[q]) mod 2048)       (p < q, 40-bit accumulators)
   G[p][p] = M * 65536

Each product ``e * (C + jS)`` is exact (35 bits a component), and its two
components are shifted right by two, rounding down, before they are added.
The sums never exceed 40 bits. The table is swept three times: the
right-hand side, then ``G[0][1]``, ``G[0][2]``, ``G[0][3]``, ``G[1][2]``, then
``G[1][3]`` and ``G[2][3]``. Each accumulate is a one-cycle path at both lane
counts, with no multicycle exception. With two lanes an accumulator simply
updates at most every second cycle, because its products come at that rate.

Solve
-----

The solver works in 32-bit signed fixed point. ``>>`` rounds down, ``sat32``
clamps to 32 bits, and a complex product ``(a + jb)(c + jd)`` forms
``ac - bd`` and ``ad + bc`` exactly before any shift.

.. code-block:: text

   invM    = floor(2^31 / M)                               (unsigned)
   g[p][q] = (G[p][q] * invM) >> 18          for p < q      (1.0 is 2^29)
   d[p]    = 2^29
   c[p]    = (sat32(b[p] >> 8) * invM) >> 32                (1.0 sample is 2^20)

   for p = 0 .. K-1:
       if d[p] < max(PIVOT, 2) << 21: drop p, continue
       r[p] = min(floor(2^53 / d[p]), 2^31 - 1)
       for each q > p not dropped:
           l = sat32((conj(g[p][q]) * r[p]) >> 27)          (1.0 is 2^26)
           d[q]    = sat32(d[q]    - (Re(l * g[p][q]) >> 26))
           g[q][s] = sat32(g[q][s] - ((l * g[p][s]) >> 26))  for each s > q not dropped
           c[q]    = sat32(c[q]    - ((l * c[p]) >> 26))

   for p = K-1 .. 0:
       if p was dropped: a[p] = 0, continue
       v = c[p]
       v = sat32(v - ((g[p][s] * a[s]) >> 29))              for each s > p not dropped, s ascending
       a[p] = sat32((v * r[p]) >> 24)
       amplitude[p] = sat16((a[p] + 16) >> 5)               (Q1.15)

The ``for each q`` loop runs in ascending ``q``, and within one ``q`` the
updates use row ``p`` as it stood before that ``q``. A dropped peak gets no
amplitude and sets the pivot status bit. The other peaks survive, even where
their rounded amplitude is zero.

Output and status
-----------------

The output unit reads the symbol store and the final spectrum in natural
order and sends ``out[k] = sat(r[k] - sat(X[k] << F))`` for all 2048
subcarriers, four to a beat, where ``F`` is the forward scale count that the
symbol was processed with. With an empty list, or ``MAX_ITER = 0``, the output
is the received samples. The status word goes on ``m_axis_tuser`` of every
beat of the symbol.

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - [1:0]
     - iterations
     - inverse transforms run on this symbol
   * - [5:2]
     - impulses
     - entries in the impulse list (0 to 12, or 0 to 4 with two lanes)
   * - [6]
     - obs_overflow
     - the symbol had more than 256 observations, and those after the 256th were dropped
   * - [7]
     - pivot_drop
     - the solver dropped at least one peak
   * - [8]
     - early_stop
     - the loop ended before ``MAX_ITER`` iterations
   * - [9]
     - transform_sat
     - some transform pass saturated
   * - [10]
     - output_sat
     - some output sample saturated
   * - [15:11]
     - zero
     -

``impulses`` counts the entries appended to the list, so a position found in
two iterations counts twice. ``output_sat`` is set when either the left shift
of the final spectrum or the subtraction saturates. Saturation in a residual
update sets no bit. ``early_stop`` stays clear when the last allowed
iteration finds no peak, because ``MAX_ITER`` inverse transforms did run.
With two lanes ``MAX_ITER`` is at most 1, so ``early_stop`` is never set.
``obs_overflow`` is reported with ``MAX_ITER = 0`` too.

Framing
-------

``s_axis_tlast`` always ends a symbol. A symbol whose ``tlast`` comes on its
512th beat is processed. A symbol whose ``tlast`` comes earlier is discarded
and capture restarts at beat 0 of the next one. If the 512th beat has no
``tlast``, that symbol and every beat up to and including the next ``tlast``
are discarded, as one symbol, which counts in ``DISCARDS`` at its 512th
beat. A discarded symbol produces no output and counts once in
``DISCARDS``. This keeps the block aligned after a core reset in mid-symbol,
when the FFT resumes at the beat it was holding.

Capture writes a pilot residual ``sat(r - p)`` or a null residual ``r`` to
the table in subcarrier order. Data and excluded subcarriers give none. The
257th observation of a symbol and those after it are dropped and set
``obs_overflow``.

Schedule
--------

The sequencer works on one symbol at a time and starts each step when the one
before it has finished, so a symbol's latency is the sum of its steps. We
write ``c`` for the cycles of one transform step (1 with four lanes, 2 with
two), ``M`` for the symbol's observations, ``K`` for the peaks that the
locator finds in an iteration, ``U`` for those that the solver keeps and ``n``
for the entries of the merged list. A pass takes ``P = 256c + 9`` cycles, 256
steps of ``c`` cycles and a drain of 9, and a transform takes ``T = 11P``,
which is 2,915 cycles with four lanes and 5,731 with two.

The table follows a symbol from its ``tlast`` beat, with the engine and the
output unit idle and the east port ready.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - where they go
   * - start
     - ``A``, at most 16
     - Capture writes one table entry a cycle and takes a new beat only with
       at most one entry left, so a beat that keeps ``k`` observations holds
       the next back ``max(k, 1)`` cycles, and the input slice then holds the
       west port. Capture takes beat ``b`` in cycle ``S[b] = max(W[b],
       S[b-1] + max(k[b-1], 1))``, where ``W[b]`` is the cycle in which the
       west port accepted it, and ``A = S[511] + k[511] + 6 - W[511]``.
       Capture hands the symbol to the sequencer once its last entry is
       written, and the sequencer then takes one cycle each to load the
       configuration, clear A and start the scatter. ``A`` is 16 after a band
       of guard nulls at full rate, which leaves capture two beats behind.
       With capture idle it is 13 when only the last two beats keep four
       observations each, and 6 when the last beat keeps none. The testbench
       follows each beat's kept observations to get ``A`` for every symbol.
   * - scatter, first iteration
     - ``2M + 6``, or 2 with no observation
     - A sample written into A is a read, merge and write of its word, so
       each observation takes two cycles. The table read and the last write
       add six.
   * - scatter with the residual update, iterations 2 and 3
     - ``2M + 13``
     - Each entry also reads its word of B, and the shift and the
       subtraction add seven cycles.
   * - settle
     - 6
     - One cycle to leave the scatter and five for the last write to land
       before pass 0 reads A.
   * - inverse transform
     - ``T``
     - Each pass after the first starts in the cycle in which the one before
       reports done.
   * - peak locator
     - 10
     - The list is final 8 cycles after the last pass is done, and the fit
       starts two cycles later. With no peak the final step follows instead.
   * - fit sweeps
     - ``max(16 + S·M·c, 19)``
     - ``S`` sweeps (1 for one peak, 2 for two or three, 3 for four) read one
       entry every ``c`` cycles, and the last entry reaches the solver 16
       cycles after it is read. The solver also needs ``1/M``, which the
       divider starts with the fit and has ready 19 cycles later.
   * - solve
     - ``Z``, in the table below
     - From the cycle after the last sweep's sums are loaded to the fit's
       result.
   * - append
     - ``7 + U``
     - Two cycles to see the result, one for each of the four slots and one
       more for each survivor, and one to end. The final step follows when
       ``U`` is 0 or this was iteration ``MAX_ITER``.
   * - impulse write and forward transform
     - ``2U + 9 + T``
     - One cycle to clear A, two for each impulse written and one more, the
       settle of five, the transform, and two cycles to clear A again and start
       the next scatter.
   * - final transform and output start
     - ``2n + 19 + T``
     - One cycle to decide, one to clear A, ``2n + 1`` to write the list, the
       settle of five, the transform, one cycle to hand the symbol over and
       ten until its first beat leaves the east port.
   * - output start with an empty list
     - 10
     - Ten until the first beat leaves the east port, as with a list. The
       sequencer decides and hands the symbol over in the last of the peak
       locator's ten cycles.

With ``MAX_ITER`` 0 the sequencer goes from the configuration straight to the
hand-over, and the first beat leaves ``A + 9`` cycles after the ``tlast``
beat. The sum is the latency formula of the *Interface* document (*Latency
and symbol interval*).

The solve starts with one cycle to load the diagonal and 20 to issue the
normalisation products, and drains the four-stage multiply pipeline. It then
eliminates row by row, with two products for each factor and three or six for
each update and a drain between dependent groups, and substitutes back from
the last row. A row can wait in its pivot test until the divider has its
reciprocal, as the last of two or more rows does and a row after a dropped
one. A dropped row is skipped in one cycle wherever the elimination or the
back substitution reaches it. Row 0 is never dropped, because its pivot of ``2^29`` is above
any ``PIVOT`` setting. These are the counts that the twelve testbench runs
produce at both lane counts, by a probe on the RTL of 236d5dd.

.. list-table::
   :header-rows: 1

   * - peaks
     - rows dropped
     - ``Z``
   * - 1
     - none
     - 35
   * - 2
     - none
     - 86
   * - 3
     - none
     - 154
   * - 4
     - none
     - 260
   * - 4
     - 2
     - 220
   * - 4
     - 3
     - 221
   * - 4
     - 1 and 2
     - 154
   * - 4
     - 1 and 3
     - 175
   * - 4
     - 1, 2 and 3
     - 119

No case drops row 1 of two peaks, any row of three, or row 1 alone or rows 2
and 3 of four, so those counts are not measured.

With two lanes, one iteration of four peaks kept and ``M = 256``, the steps
add up as follows.

.. list-table::
   :header-rows: 1

   * - steps
     - cycles
   * - start
     - 16
   * - scatter, settle, inverse transform and peak locator
     - 518 + 6 + 5,731 + 10 = 6,265
   * - fit sweeps and solve
     - 1,552 + 260 = 1,812
   * - append
     - 11
   * - final transform and output start
     - 8 + 19 + 5,731 = 5,758
   * - latency
     - 13,862

With four lanes and three iterations of four peaks each, the iterations take
7,436, 7,443 and 4,511 cycles and the final step 2,958, so the latency is
22,364 cycles, inside the 23,000 that the demapper allows.

When the next symbol is already in, the sequencer returns to idle two cycles
after the hand-over and starts that symbol in the third. Its first beat then
follows the previous symbol's first beat by ``G[1] + ... + G[I] + E - 5``
cycles of the latency formula, whether or not the previous symbol had a list.
Each symbol of the ``workload`` case with peaks finds 4, 4 and 2 of them in
its three iterations at four lanes, so its latency would be 21,928 and it
comes 21,907 cycles after the symbol before, against the 23,500 of the
shortest symbol.

The output holds buffer B for 512 cycles while the next symbol's scatter
writes A. The first pass of any transform waits until the output unit has
finished reading B, which with the east port ready is 519 cycles after the
hand-over, so only a symbol with fewer than 252 observations that waits behind
another is delayed. The final transform also waits until the output unit is
idle, because its pass 10 needs the symbol store's read port. The
``output_sat`` bit must go out with beat 0, so the output unit finds it during
pass 10 of the final transform, reading the two stored beats that match each
step's two spectrum words as the engine writes them, rather than in a read of
its own.

The testbench computes both figures from this schedule and requires the
measured ones to be equal (``FIGURE symbol_cycles`` and ``FIGURE
latency_cycles``). On the RTL of 236d5dd they are 21,907 and 22,364 cycles
with four lanes and 13,841 and 13,862 with two, and a probe of all twelve runs
at both lane counts found the engine's part of the schedule, from loading the
configuration to the hand-over, exact for each of the 192 symbols that did
not wait for the output unit.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - function mode
     - scan shift mode
   * - ``clk``
     - 889 ps, 27 ps setup and 8 ps hold uncertainty
     - 10 ns
   * - ``hclk``
     - 2.5 ns, asynchronous to ``clk``, 75 ps and 8 ps
     - 10 ns, in phase with ``clk``

Each reset input goes through ``inc_reset_sync``, which gives two signals. The
port gate asserts as soon as the input falls and releases on the second clock
edge after it rises. It gates the handshakes at the ports
(``s_axis_tready``, ``m_axis_tvalid`` and ``hreadyout``) and holds ``hresp``
at OKAY. The logic reset asserts and releases on clock edges, through two
flops, and resets every other flop synchronously, since no ASAP7 scan flop
has an asynchronous reset.
Because it is a timed synchronous signal, every flop of a domain enters reset
on the same edge. A pulse that falls and rises between two edges releases the
gate on the edge on which the logic reset asserts, before any flop has been
reset, so the stream handshakes also wait while the logic reset is high. In
scan shift, ``test_mode`` bypasses both synchronizers.

A core reset alone (``rst_n``) empties the stores, the iteration state and
both stream slices, and drops any symbol in progress. The east port offers
nothing and the west port accepts nothing until the configuration has been
copied again. A fabric reset alone (``hresetn``) returns the register file to
its reset values and its handshake state to idle. The core keeps its shadow
configuration and goes on processing. The register file then requests a copy
of its reset values only when software applies them.

The configuration crossing is a four-phase handshake. ``inc_regs`` raises the
request with the configuration bus held stable. The core copies the bus into a
staging register when it sees the synchronized request, and commits the copy
only if the request is still high three ``clk`` edges later. The staged copy
becomes the shadow at once when the engine is idle, otherwise on the ``clk``
edge after the engine hands its symbol to the output unit, and the core then
raises its acknowledge. If the request falls before then, which only a fabric
reset does, the staged copy is dropped. The core drives a
``config needed`` level from its reset until a copy has been committed, and
``inc_regs`` raises a request whenever that level is high and its handshake is
idle. The status crossing sends the symbol counter, the last status word and
the discard counter once a symbol with its own four-phase handshake. Each
control bit crosses through a two-flop ``inc_sync``, and each bus is held
stable while its request is high.

The ``shift`` mode holds ``scan_en`` and ``test_mode`` at 1 by case analysis,
and ``func`` holds both at 0.

Floorplan and clocking
----------------------

The ten macros total 12,640 um2. The outline is a rectangle of width 1.5
times its height, sized so that the synthesized cell area plus the macro area
is 53% of the core.

We build two lanes. The requirements accept two to four, and the plan asked
for the value whose cell count came nearest its first estimate of 50,000.
Synthesis at SS of the same RTL gave 63,625 cells (8,890 um2 of standard cells)
with two lanes and 76,548 cells (10,463 um2) with four (commits 0ad70c5 and
795090a). Two lanes were 13,600 cells over the estimate and four 26,500 over,
so the default is 2, which leaves one iteration a symbol. With one iteration
the residual update, the forward transform of new peaks and the merge of the
impulse list can never act, so they are built only when more than one
iteration is allowed (commit 8304808). That gave 61,362 cells and 8,590 um2
of standard cells, from which the outline is sized: the core is 245.052 by
163.35 um (40,029 um2) and the die, with a margin of 1.08 um, 247.212 by
165.51 um (40,916 um2). The outline was kept when 236d5dd added the response
flops, when its 8,605.2 um2 of cells started at 53.1%, and again when the
clock gates of release 1.1 brought them to 8,657.7 um2, at 53.2%.

The planned size is the measured size of this build. The first estimate of
about 50,000 placed cells was made before any synthesis, for the datapath of
four lanes, and the four-lane build came out 53% over it. The design was not
cut or padded to meet either figure. The planned size is now:

- after synthesis, 61,853 standard cells (15,570 of them registers and 45
  clock gates, 8,657.7 um2) and the ten SRAMs, from the gated RTL of
  release 1.1 (61,533 cells and 8,605.2 um2 at release 1.0)
- after routing, 77,109 standard cells besides taps and fill, in the layout
  that e63a73a builds (routed DEF md5 ``7d0afe9f``), against 76,949 in that
  of release 1.1 and 74,921 in that of aacc468 at release 1.0

The table below shows where the synthesized cells go, by top-level instance.
``make cell-count`` writes it from the netlist whose MD5 its first line gives,
and ``make check-cell-count`` fails with the difference when the copy here is
stale. Registers and clock gates keep their hierarchical names through
synthesis, and most other cells do not. Each of those is counted in the unit
that most of the cells it drives belong to, and a cell that drives only ports
in the unit that drives it. The column *by fan-out* counts the cells placed
this way. In this netlist 553 of them drive cells of more than one unit, and
a tie goes to the unit whose name comes first.

.. include:: sizes/cells_by_unit.rst

Three units hold 71% of the cells. The transform engine takes 20,173, and its
two lanes are only about 10,400 of them, since a lane synthesized alone is
about 5,200 cells (run record *Two lanes instead of four*). The rest of the
engine and its 4,379 registers serve the four buffer SRAMs, with the read and
write words of every macro and the word flags of buffer A. The fit takes
14,619 cells for its sums and the 4x4 complex solver, and the output unit
9,009, with most of its 3,222 registers in its result and store FIFOs. A
quarter of all cells are registers.

The layout adds the cells of the table below to those of synthesis, each kind
in a row of its own, and fewer cells remain in the units, as repair drops
buffers and remaps gates. ``make cell-count-routed`` writes the table from the
routed netlist of e63a73a, and ``make check-cell-count-routed`` fails when the
copy here is stale. The layout adds 8,805 hold buffers, 7,004 cells of timing
and slew repair, 723 clock tree buffers, 246 port buffers and two scan lockup
latches, and leaves 1,524 fewer cells in the units than after synthesis. Its
5,657 taps and end caps and 567,250 fill cells are not counted in the total.

.. include:: sizes/cells_routed.rst

The RTL was frozen at commit 5c47107, which only adds a reset to the two
slices' ``tlast`` flops. After the freeze an RTL change needs a reason from a
report, a review or a failing test. Five have followed. In ed5d876 two
left-hand part selects with a variable offset became a compare per slot,
because the mutant check read them wrongly and could not run. In 0ad70c5
and 795090a the lane count became a parameter and two lanes the built value,
because the four-lane synthesis was 53% over the estimated cell count and the
plan leaves the lane count to it. In 8304808 the logic that only a second
iteration uses is left out at one iteration, because sign-off's mutants in it
could not be caught and its cells served no function. In ef699c8 the closed
port gate clears the stream slices, and a staged copy whose request falls is
dropped, because the bench runs ``core_reset`` and ``fabric_reset`` failed on
an ``rst_n`` pulse between two edges and on an ``APPLY`` lost with ``hresetn``
(rows R9 and R10 of *Design review*). In 236d5dd ``hrdata``, ``hreadyout`` and
``hresp`` come from flops, because the port rule of the interface was not met
(row R12).

Release 1.1 lifts the freeze for clock gating alone, with the power report
of release 1.0 as its reason (*Clock gating* below). It adds 26 clock gates
in the fit, the peak locator, the SRAM wrappers, the symbol store and the
transform engine, a ``scan_en`` port on each unit and wrapper that has one,
the peak locator's ``active`` flop, and load conditions on the registers that
used to load on every cycle (the locator's input register, the fit's copy of
its inputs, the solver's multiplier operands and the transform engine's fit
port pipeline). Nothing else in the RTL
changed, and the testbench and its cases are those of release 1.0.

The macros form one band along the north edge, in data-flow order from west to
east: observation table, symbol store, buffers A and B. They face each other
in pairs across pin channels, placed MX or R180, so that clock, address and
control pins are at the bottom of each macro. The sizes from the first
synthesis are in ``runs/``.

The west pins sit in the logic band's height next to the input slice. Each
``m_axis_tdata[i]`` leaves the east edge at the offset and layer (M4 or M6) of
``s_axis_tdata[i]`` on the west edge. AHB, clocks, resets and scan enter the
south edge, with ``clk`` near its middle. Signals route on M1 to M7, and the
supply grid uses M1 and M2 rails with M8 and M9 straps.

Each port but ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en`` and
``test_mode`` has its register within 20 um of its pin, measured as the
Manhattan distance from the pin to the register's centre. We find the register
by tracing from the pin through buffers and inverters. An output must come
from a register's Q or QN, except that ``s_axis_tready``, ``m_axis_tvalid``,
``hreadyout`` and ``hresp`` may pass one gate whose other inputs come from the
reset port gate. An input must reach a register through at most two gates,
because synthesis may build a load multiplexer as two cells, and every
register that it reaches first counts. The bound follows from the
pin plan. The west and east pins stand 0.28 um apart, about one row each, so
each register fits in the row of its own pin, about 2 um from it (1.08 um of
margin, the end cap and half a flop). The worst case is on the south edge,
where ``hready`` enables the address registers, whose ``haddr`` pins lie up to
29.4 um east of it. The register of ``haddr[11]`` is at best halfway, 14.7 um
along the edge and 1.2 um up from both pins, which makes 15.9 um, and the
bound leaves about 4 um more for legalization. The placement stage therefore
puts these registers on the free sites nearest their pins before global
placement, and after repair it moves there any register that repair has
brought within reach of a port. The later stages hold them, because their
repairs also move cells away from sagging supply rails. Scan chains start and
end on flops moved to their ``scan_in`` and ``scan_out`` pins.

The M9 straps are 1.6 um wide and are the macro's supply pins. Their pitch,
9.54 um, is about a fifth of the 47.696 um at which the macro columns repeat, so
every channel has the same three straps, each at least 0.47 um clear of the
pin keep-outs. They are laid from the west edge of the band, so they keep these
places in an outline of another width, where the band moves. They reach the
rails through stacks two cuts wide, which leave most of M3 to M7 to the buses.
Over each SRAM, M8 straps 1.5 um wide at a 5 um pitch lie over the macro's M4
supply stripes. Each stack from a stripe to a strap is six cuts wide, the most
that the 640 nm limit on an M7 pad's width allows, and has a single V5 cut,
so the stacks are repeated every 1.2 um along each stripe. With the SRAMs
counted at 4 and 2 mW, the worst static drop is 0.83% on VDD and 1.04% on VSS
in the layout that e63a73a builds (sign-off of routed DEF md5 ``7d0afe9f``,
run record *Synchronizers outside the scan chains*). The worst VDD point
(5.2 mV) is at the core's east edge, low in the logic band, and the worst VSS
point (6.55 mV) lies in the strip west of the observation table, 2.2 um from
the band (the sign-off's voltage files). This grid first gave 1.06% on VDD, at
the west edge, and 1.17% on VSS, in the channel between the transform buffers
``u_buf_a_hi`` and ``u_buf_b_hi``, on the layout of aacc468 at release 1.0,
and 0.89% and 1.01% with the clock gates of release 1.1. The run record
*Supply grid for the SRAMs and the channels* has the grid before it, which
dropped 1.68% and 1.78% on the layout of d3177a3. The chip's 2% is
shared between the levels, since their drops add: each macro may take 1.2%
and the top keeps 0.8% for its own drop from the bumps to the straps.

The core clock tree reaches every flop and SRAM clock pin within 350 ps of
the ``clk`` pin, with at most 80 ps of skew. Each SRAM clock pin is clocked
ahead of its channel flops, the flops that launch into its inputs, because the
SRAMs hold their inputs for 50 ps at every corner and each picosecond of lead
saves a picosecond of hold buffers on them. The tree stage sizes each SRAM's
own clock buffer for a lead of 25 ps at SS. The lead is a difference of clock buffer delays, so
it shrinks with them towards FF, where the SRAMs' hold binds. In the layout
that e63a73a builds (routed DEF md5 ``7d0afe9f``) it is 24.9 ps at SS,
18.4 ps at TT and 14.9 ps at FF on average over the ten SRAMs, and 9.5 to
18.1 ps at FF (``make hold-buffers`` on sign-off's extraction, read as in the
run record *Hold buffers of release 1.1*). The SRAM inputs carry 1,029 hold
buffers, of which about 698 are needed, and a lead of 25 ps at FF would leave
about 105. Port delays count from the mean clock arrival at the registers.

Clock gating
------------

Release 1.0 spent 24.75 mW in the standard cells on the testbench's
``workload`` run at SS: 5.47 mW in the clock tree, 16.01 mW in the flops and
3.28 mW in the logic (sign-off power check on the layout of aacc468, table by
unit in the run record *Standard-cell power on the workload*). The flops'
share is mostly their clock pins. The output unit's 3,222 flops sit behind its
19 clock gates and take 0.20 uW each, while the other 12,300 or so see every
edge and take 1.1 to 1.4 uW whether they load or not. The tree that drives
them makes up most of the clock figure. We therefore gate the register groups
that the schedule leaves idle, and place each gate at the root of its group,
so that the group's share of the tree stops with it.

The schedule above says how long each group works. A symbol takes 13,841
cycles at two lanes with the east port ready. The fit works for its sweeps and
solve (1,812 cycles of one iteration of four peaks with ``M = 256``, 13%), the
peak locator for pass 10 of the inverse transform and the eight cycles after it
(531 cycles, 4%), and the symbol store's and buffers' data registers only in
the cycles of their own reads and writes. The lanes and twiddle generators
work in 94% of the cycles and stay ungated, and so do the stream slices, the
port registers, the sequencer, capture and the crossings.

Each gate's enable is the OR of the load conditions of the registers below
it, taken from the flops that already strobe them, not from a phase of the
schedule. The write data of buffer A, for example, opens with ``a_we_next``,
which covers the pass writes in the drain after the last step, the scatter's
merges and the final list write. The SRAM read capture opens with its
wrapper's ``read_pending``, which covers the passes, the scatter's merge reads
and the output unit's reads of B and of the store. The table gives every gate
and the share of clock edges that it passed on the ``workload`` run at two
lanes, from the activity of the sign-off's power check on the gated layout.

.. list-table::
   :header-rows: 1

   * - gate
     - flops
     - enable
     - open
   * - ``u_fit.u_gate``
     - 2,878, the whole fit with its solver, divider and multiplier
     - ``rst``, ``start`` or ``busy``
     - 12.6%
   * - ``u_peak.u_locator_gate``
     - 990, the locator but its input register
     - ``rst``, ``start`` or ``active`` (start to done)
     - 3.7%
   * - ``u_peak.u_beat_gate``
     - 264, the input register
     - ``in_valid``
     - 1.8%
   * - ``u_read_gate`` of each SRAM wrapper
     - 128 a wrapper (43 in each observation table wrapper)
     - ``read_pending``
     - 1.8% (store), 3.6% (table), 19.5 to 22.2% (buffers)
   * - ``u_symbol_store.gen_wdata[m].u_gate``
     - 128 a macro
     - ``write_hit[m]``
     - 0.9%
   * - ``u_transform.gen_wdata[h].u_a_gate``, ``u_b_gate``
     - 128 a half and buffer
     - ``a_we_next[h]``, ``b_we_next[h]``
     - 18.6 to 21.3%
   * - ``u_transform.gen_flags[h].u_gate``
     - 256 a half
     - ``rst``, ``clear_a`` or a write of A
     - 18.7%
   * - ``u_transform.u_sample_gate``
     - 266, the sample write and forwarding pipeline
     - ``write_valid`` or a sample valid in flight
     - 3.6%
   * - ``u_transform.u_read_gate``
     - 128, the read data of B
     - ``read_valid_s3``
     - 3.6%
   * - ``u_transform.u_fit_gate``
     - 626, the fit port's pipeline
     - ``fit_valid`` or a fit valid in flight
     - 10.7%

The 26 gates stop 7,798 flops. With the output unit's 19 gates, 10,623 flops
are behind a gate, and they see 7.8% of the clock edges on the workload.

Each group is written so that it holds whenever its gate is closed, even with
the gate made transparent. A register that used to load on every cycle now
loads only with its own strobe, which its gate's enable covers: the peak
locator's input register with ``in_valid``, the fit's copy of its inputs with
``start`` while idle (the same edge on which release 1.0 last copied them, so
the latency is unchanged), the solver's multiplier operands when a product
issues, and the transform engine's fit port pipeline with its own valids. Every enable also holds the domain's logic reset where a flop
below it has one, so that reset reaches that flop on the edge on which it
asserts. ``make gating-check`` runs all twelve of the testbench's runs twice,
with real and with transparent gates, at two lanes and with ``LANES=4`` at
four, and fails on any register that differs in any cycle (*Clock-gating
check* in the tests). It shows that the enables cover every load in those
runs, among them symbols that stop after iterations 1, 2 and 3. Only the
testbench shows that the gated design still does what release 1.0 did, since
it compares every output beat and the exact latency with the reference model.

A gate whose enable is stuck at 1 only costs power, which no port can show,
and a register's new load condition removed again is release 1.0's behaviour.
The testbench cannot catch either mutant, and the sign-off's mutant draw may
land on one.

Each gate stands near the root of its group and gets its clock early, while
the flops that launch its enable sit at the end of the tree. With the flops
at about 280 ps of insertion at SS and a gate at about 130 ps, the enable has
889 ps less 150 ps of insertion difference, 27 ps of setup uncertainty, about
20 ps of derate on the two clock paths, the flop's clock-to-output and the
gate's setup of about 30 ps, so about 600 ps. The enables therefore come from
flops through a few gates, never from an input pin or an arithmetic path, and
the sign-off's gating checks time each one at both corners. Every gate takes
``scan_en`` on its test enable, so that it is open throughout scan shift.

Gates of the four-lane build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At four lanes the sequencer also builds the residual update of the scatter,
the forward transform of each iteration's new impulses, the merge into a list
of 12 entries with 18-bit sums, and the early stop. The engine builds lanes 2
and 3. We gate the register groups that this adds with three more gates, each
enabled by the load strobes of its registers as above. They stand in generate
blocks that exist only with more than one iteration. The two-lane build keeps
the list and the writer on ``clk``, so that its netlist stays that of release
1.1.

.. list-table::
   :header-rows: 1

   * - gate
     - flops
     - enable
     - open
   * - ``u_sequencer.u_scatter.gen_update.u_gate``
     - 462, the eight entries that wait for their word of B (``pending``), the shifted sample with its entry, and the updated entry
     - ``table_data_valid`` while updating, ``read_data_valid`` or ``shifted_valid``
     - 4.6%
   * - ``u_sequencer.gen_merge.u_gate``
     - 580, the 12 list entries, ``list_count`` and ``match``
     - ``state`` in ``CONFIG``, ``APPEND_MATCH`` or ``APPEND_ADD``
     - 0.10%
   * - ``u_sequencer.gen_writer.u_gate``
     - 43, the position and sample that the writer puts into A
     - ``writer_load``
     - 0.08%

The flops are counted in the RTL, as the gating check counts them. The open
share is that of the ``workload`` run at four lanes (89,949 ``clk`` cycles) in
the real build of ``make gating-check LANES=4`` on 07472a6. There the 48 gates
stop 11,671 of the RTL's 17,883 flop bits.

*Derivative inc4* (*Gates of the added groups*) defines each term of these
enables, ``updating`` among them, and says how the three groups come out of a
core reset.

No gate opens on the iteration number alone. The update gate's ``updating``
term is the update registers' own load condition, set when a scatter of
iteration 2 or 3 starts, so the gate opens only when they load. The update
loads only in iterations 2 and 3, but the list and the writer load in
iteration 1 as well.
Iteration 1 appends its survivors to the list and, unless it is the last, the
writer puts them into A for the forward transform that gives ``X_new``. A gate
opened from iteration 2 on would keep iteration 1's new impulses out of A, so
``X_new`` would lack them, the update would leave them in the residuals, and
iteration 2 would find them again. A symbol that stops after its first
iteration would never write its list. The new impulses are transformed forward
at the end of every iteration but the last, and the merged list is written on
every symbol whose list is not empty, even one that stops after its first
iteration (``MAX_ITER`` 1, as symbol 1 of the ``config`` case). The strobes
follow each of these cases by themselves, and the gating check finds a writer
gate that opens from iteration 2 on (*Clock-gating check* in the tests).

The early stop adds no register group. Its flag is one flop of the symbol's
status, which stays on ``clk`` with the rest of the sequencer. Lanes 2 and 3
and their twiddle generators stay ungated, like lanes 0 and 1, because their
registers load on every cycle and have no strobe of their own, and the lanes
work through every pass and fit sweep. In the same ``workload`` run they carry
a pass step or a fit request in 87% of the cycles (77% and 9%), counted from
the engine's valid registers. Their part of the fit port
(``fit_twiddle_s4`` and ``fit_twiddle_s5`` of lanes 2 and 3) is already under
``u_transform.u_fit_gate``, whose loop covers every lane.

Test
----

Scan shift runs at 100 MHz on 16 chains whose lengths differ by at most one.
Flops are swapped for scan flops after the floorplan and stitched by location
after global placement. The flops of every ``inc_sync`` and
``inc_reset_sync`` stay plain flops outside the chains, so that each crossing
keeps its full resolution time and its first stage drives only its second. The
flow takes their instances from the RTL and refuses a list that misses one that
elaboration makes. A chain that passes between ``hclk`` and ``clk`` flops does
so through a lockup latch. Clock gates take ``scan_en`` on their test enable.

Derivative inc4
---------------

``inc4`` is the same canceller with four butterfly lanes, which leave room
for three iterations a symbol. ``rtl/inc4.sv`` has exactly the ports of
``inc`` and holds one instance, ``u_inc``, of ``inc`` with ``LANES`` set to 4,
so every inner path of ``inc`` appears in ``inc4`` under ``u_inc``. The level
is signed off against limits of its own, which are those of ``inc`` except
that the die area goal follows the larger outline and there is no goal for
the standard cells' power. The clocks, modes, ports and port budgets, the
macros, the pin rule, the clock tree targets, the scan plan and every other
limit are those of ``inc``.

The rules of the rest of this specification hold at both levels. The loop, its
early stop and the status bits are those of *Iterations* and *Output and
status*, the cycle counts come from *Schedule*, and the gates that four lanes
add follow the rules of *Clock gating*. The table gives what differs.

.. list-table::
   :header-rows: 1

   * - figure
     - ``inc``
     - ``inc4``
   * - ``LANES``, iterations a symbol
     - 2, one
     - 4, up to three
   * - ``MAX_ITER`` range and reset value
     - 0 or 1, reset 1
     - 0 to 3, reset 3
   * - impulse list
     - 4 entries of 16 bits a component
     - 12 entries of 18 bits a component
   * - residual update, forward transform of new impulses, merge, early stop
     - left out (8304808)
     - built, with the update, the list and the writer behind clock gates
   * - transform, ``T``
     - 5,731 cycles
     - 2,915 cycles
   * - latency, worst
     - 13,862 cycles
     - 22,364 cycles
   * - symbol interval, worst (computed)
     - 13,841 cycles
     - 22,343 cycles
   * - symbol interval on the ``workload`` case
     - 13,841 cycles
     - 21,907 cycles
   * - outline sized from
     - 8,589.8 um2 of cells (8304808)
     - 10,462.8 um2 of cells (0ad70c5)
   * - core
     - 245.052 x 163.35 um
     - 255.582 x 170.37 um
   * - die
     - 247.212 x 165.51 um (40,916 um2)
     - 257.742 x 172.53 um (44,468 um2)
   * - die area goal
     - at most 40,917 um2
     - at most 44,469 um2
   * - first M9 strap from the core's west edge
     - 2.06 um, VSS
     - 2.582 um, VDD (VSS straps from 7.352 um)
   * - standard-cell power goal
     - at most 18.5 mW
     - none

The testbench's ``latency`` run measured both worst latencies, on the RTL of
236d5dd and, at four lanes, in the sign-off of b33df48
(``bench_latency_cycles``). Its ``workload`` run measured both intervals on
the ``workload`` case, in which every symbol then followed one with a list.
The worst intervals are computed by the formula of the *Interface* document
(*Latency and symbol interval*) for a symbol of the worst latency, and hold
behind a symbol with or without a list. Since 32de5ad the case also has a
symbol behind one with an empty list, which the ``workload`` run measured
13,841 cycles after it with two lanes and 21,907 with four, the same as
behind a list (``inc`` in the simulator at both lane counts).

The four-lane layout of b33df48, built before the clock gates and before the
supply grid of the run record *Supply grid for the SRAMs and the channels*,
passed the whole sign-off in this outline against the limits of its time (run
record *First routed layout*). Of its figures in the table below, all but
the static drop also meet the limits of ``inc4``. The run records give no
clock insertion or skew, SLVT share, port register distance or timing model
comparison for b33df48, and b33df48 had no clock gates.

The gated layout that e63a73a builds (routed DEF md5 ``5779c048``) passed the
whole sign-off against the limits of ``inc4`` (run record *Synchronizers
outside the scan chains*), with the figures of the last column. ``make
checks`` and ``make check-views`` pass on it as well, with 304.6 ps of clock
insertion and 67.7 ps of skew at SS among their figures.

.. list-table:: Sign-off of the four-lane layouts
   :header-rows: 1

   * - figure
     - b33df48
     - e63a73a
     - ``inc4`` limit
   * - setup, worst at SS
     - +26.5 ps
     - +31.3 ps
     - 0
   * - hold, worst at FF
     - +9.5 ps
     - +8.3 ps
     - 0
   * - static drop, VDD and VSS
     - 1.77%, 1.59%
     - 0.53%, 0.99%
     - 1.2% each
   * - power on the workload at SS
     - 97.6 mW
     - 86.8 mW
     - no goal
   * - symbol interval on the workload
     - 21,907 cycles
     - 21,907 cycles
     - 23,500
   * - latency, three iterations of four peaks (``latency`` run)
     - 22,364 cycles
     - 22,364 cycles
     - 23,000
   * - die area
     - 44,468 um2
     - 44,468 um2
     - 44,469 um2
   * - standard cells routed
     - 91,176
     - 87,522
     - 100,000

Outline
~~~~~~~

The outline is sized as that of ``inc`` (*Floorplan and clocking*), from the
four-lane synthesis of 0ad70c5 before clock gating. It gave 76,548 cells and
22,846.3 um2 with the macros, whose Liberty area is 12,383.5 um2, so the
standard cells take 10,462.8 um2 (run record *Two lanes instead of four*).
With the macros' 12,640 um2 they fill 53% of the core, and the core is 1.5
times as wide as it is high:

.. code-block:: text

   core area = (10,462.8 + 12,640) / 0.53   = 43,590 um2
   height    = sqrt(43,590 / 1.5)           = 170.47 um, 631 rows    = 170.37 um
   width     = 1.5 * 170.37                 = 255.56 um, 4,733 sites = 255.582 um
   die       = core + 2 * 1.08 um           = 257.742 x 172.53 um    = 44,468 um2

The ratio holds for the core (1.5002). With the 1.08 um margin on every side
the die is 1.494 times as wide as it is high, as is the die of ``inc``.

The die area goal of ``inc4`` holds this outline, which is also that of
b33df48. In its 43,544 um2 core the synthesis of 0ad70c5 starts at 53.06%.
The gated synthesis adds the clock gates and the load conditions of the
four-lane groups. It gives 76,397 cells, 17,815 of them registers, and
10,513.7 um2 of cells (synthesis of 38e1eba, *Cells by unit* below), so it
starts at 53.2% of the core, as the gated synthesis of ``inc`` does in its
own outline.

The routed layout of b33df48 had 91,176 standard cells against the limit of
100,000. At two lanes the gates of release 1.1 added 2,028 routed cells,
most of them hold buffers (74,921 in the layout of aacc468, 76,949 in that of
release 1.1), so we estimated about 93,000 for the gated ``inc4``. Its
layout of e63a73a has 87,522, with 3,324 hold buffers where ``inc`` has 8,805
(``make cell-count-routed`` on both routed netlists).

Macro band, logic band and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Positions along the edges are given in die coordinates, in which the core's
west edge is at x = 1.08 um and its south edge at y = 1.08 um. Widths and
distances are measured from the core's edges.

The macro band keeps the order, orientations, channels and stack gaps of
``inc`` and is 207.504 um wide, nine columns of 16.72 um and four channels of
14.256 um. The core leaves 48.078 um beside it. On the 0.054 um site grid the
band starts 24.03 um (445 sites) from the core's west edge, which leaves
24.048 um east of it, where ``inc`` has 18.738 and 18.81 um. The band's west
edge is at x = 25.11 um and its east edge at x = 232.614 um, and every macro
stands 5.292 um further east than in ``inc``. The band keeps its 84 um
against the north edge, so the 26 rows that the taller core adds all go to
the logic band below it, which grows from 79.35 to 86.37 um.

In the ``inc`` layout of e63a73a the registers of lane 0 lie between x 101
and 153 um and those of lane 1 between 177 and 207 um (middle 80% of each, from
the routed DEF), much as in release 1.1, low in the logic band under the second
symbol store bank and buffers A and B (x 84 to 227 um). The flow sets no
placement region for any unit at either level, and global placement spreads
all cells to the same target density of 0.60. In the ``inc4`` layout of
e63a73a the registers of lanes 2 and 3 lie between x 167 and 192 um and
between 182 and 224 um, next to lane 0 (166 to 231 um) under buffers A and B,
which span x 137.222 to 232.614 um, and lane 1 lies between 127 and 163 um,
partly west of them. The four-lane synthesis has 1,873 um2 more cells than
the one that sized ``inc``. The larger core adds 3,514.3 um2 outside the
macros, computed from the two outlines: 2,629.7 um2 in the logic band, which
is 7.02 um taller and 10.53 um wider, and 884.5 um2 in the strips beside the
band. About 670 um2 of the logic band's gain lies under buffers A and B.

The pins follow the plan of ``inc`` on the larger die. The 267 west pins are
spread evenly from y = 3.08 to 85.45 um, the logic band's height less 2 um at
each end, so their nominal spacing is 82.37 / 266 = 0.3097 um instead of
75.35 / 266 = 0.2833 um, still about one row each. Each pin then takes the
nearest free track of its layer, M4 (0.048 um pitch) and M6 (0.064 um) in
turn. Each ``m_axis_tdata[i]`` leaves the east edge at the offset and layer of
``s_axis_tdata[i]``, bit for bit, and the views' pin summary counts the pins
that match. ``clk`` takes the M5 track nearest the middle of the south edge,
at x = 128.892 um (the middle is 128.871 um, and ``clk`` of ``inc`` is at
123.612 um). The south edge is longer, so ``hready`` and ``haddr[11]`` stand
30.8 um apart instead of 29.4 um. The register of ``haddr[11]`` is then at
best 16.6 um from both pins, which leaves about 3.4 um of the 20 um bound for
legalization.

Supply grid
~~~~~~~~~~~

The grid is that of ``inc``, with the same layers and widths, the 9.54 um
pitch of the M9 straps and the repeated SRAM stacks. If the straps kept the
offset of ``inc``, 2.06 um, they would stay where they are while the band
moves 5.292 um east, and four of them would cross the east pin keep-outs of
the R180 macros by 0.038 to 0.050 um, which the grid stage rejects.

The M9 straps are therefore placed from the band's west edge, so that every
strap keeps its place and its net among the macros in any outline. In ``inc``
the first VSS strap east of the band's west edge is centred 2.402 um east of
it (x = 22.22 against 19.818 um in the layouts of release 1.1 and e63a73a).
That position, brought back towards the core's west edge in whole pitches,
gives the offset of the first VSS strap below, with ``w`` the distance from
the core's west edge to the band. The VSS straps repeat every 9.54 um, and each VDD strap
stands 4.77 um east of a VSS strap. When the offset is more than half the
pitch, a VDD strap also fits 4.77 um west of the first VSS strap, and the grid
has it, so the west strip does not lose a strap.

.. code-block:: text

   offset = (w + 2.402) mod 9.54
   inc:   w = 18.738 um   offset = 21.140 mod 9.54 = 2.060 um   first strap 2.060 um, VSS
   inc4:  w = 24.030 um   offset = 26.432 mod 9.54 = 7.352 um   first strap 2.582 um, VDD

The straps of ``inc4`` are centred at x = 3.662 + 4.77k um for k from 0 to
53, up to 256.472 um, VDD at even k and VSS at odd k, 27 of each net.
Each strap but the first stands 5.292 um east of a strap of ``inc`` and has
its net. Every channel therefore holds the straps of ``inc``, two VDD straps
at its sides and one VSS strap in its middle, and every keep-out keeps the
clearance it has in ``inc``. The strap nearest each keep-out is a VDD strap
at both levels. The table gives each keep-out (1.08 um beyond the pin edge),
the strap nearest to it and the gap between the strap's edge, 0.8 um from its
centre, and the keep-out.

.. list-table::
   :header-rows: 1

   * - macros
     - orientation
     - keep-out (x, um)
     - nearest strap (x, um)
     - clearance (um)
     - clearance with the offset of ``inc`` (um)
   * - ``u_obs_table`` banks
     - MX
     - 24.030 to 25.110
     - 22.742
     - 0.488
     - 1.010
   * - ``u_bank0_lo``
     - R180
     - 58.550 to 59.630
     - 60.902
     - 0.472
     - -0.050
   * - ``u_bank0_hi``
     - MX
     - 71.726 to 72.806
     - 70.442
     - 0.484
     - 1.006
   * - ``u_bank1_lo``
     - R180
     - 106.246 to 107.326
     - 108.602
     - 0.476
     - -0.046
   * - ``u_bank1_hi``
     - MX
     - 119.422 to 120.502
     - 118.142
     - 0.480
     - 1.002
   * - ``u_buf_a_lo``
     - R180
     - 153.942 to 155.022
     - 156.302
     - 0.480
     - -0.042
   * - ``u_buf_b_lo``
     - MX
     - 167.118 to 168.198
     - 165.842
     - 0.476
     - 0.998
   * - ``u_buf_a_hi``
     - R180
     - 201.638 to 202.718
     - 204.002
     - 0.484
     - -0.038
   * - ``u_buf_b_hi``
     - MX
     - 214.814 to 215.894
     - 213.542
     - 0.472
     - 0.994

The edges of the core do not move with the band, so their nets differ from
those of ``inc``. The core's west edge is 1.78 um from the edge of the first
strap, VDD at x = 3.662 um, and 6.55 um from a VSS strap, where ``inc`` has
VSS at 1.26 um and VDD at 6.03 um. The last strap, VSS at x = 256.472 um,
lies across the core's east edge (x = 256.662 um), and the nearest VDD strap
is 4.16 um inside it. In ``inc`` the east edge is 3.69 um from VSS and
8.46 um from VDD. The worst VDD point of ``inc`` was at the west edge at
release 1.0 and is at the east edge in the layout of e63a73a (*Floorplan and
clocking*), and ``inc4`` has a VDD strap nearer to both edges. Without the
added strap the nearest VDD strap to the west edge would be 11.32 um away.

SRAM clock lead
~~~~~~~~~~~~~~~

The lead of *Floorplan and clocking* is there for the SRAMs' input hold at
FF, so ``inc4`` sizes each SRAM's clock buffer for 25 ps at FF, where
``inc`` sizes it at SS. A lead follows the corner's cell delays, so no buffer
gives 25 ps at both corners. Each buffer stays on its own leaf. The tree stage
can also move a buffer that stays short one stage up the tree
(``sram_clock_lead_taps``), but in ``inc4`` that put a BUFx16f leaf at the
west edge of a channel, 6 um from its VSS strap, and took the static drop on
VSS to 1.38% (d6ff236), so the level leaves it off.

In the layout that e63a73a builds (routed DEF md5 ``5779c048``) the SRAMs
lead their channel flops by 17.3 ps at FF, 22.5 ps at TT and 31.8 ps at SS on
average, and by 7.5 to 23.1 ps at FF, so all ten stay short of 25 ps there
(``make hold-buffers LEVEL=inc4`` on sign-off's extraction). The SRAM inputs
carry 815 hold buffers, of which about 437 are needed, and a lead of 25 ps at
FF would leave about 191. The SRAM clock pins are the earliest sinks at every
corner, and the project's clock tree check gives 67.7 ps of skew at SS against
the limit of 80 ps (``make checks LEVEL=inc4``).

Schedule at four lanes
~~~~~~~~~~~~~~~~~~~~~~

At four lanes a transform step is one cycle, so ``c`` is 1 and
``T = 11 * (256 + 9) = 2,915``. The loop is that of *Iterations*. An
iteration whose locator finds no peak goes straight to the final step and
transforms no new impulses, and an iteration with peaks always keeps at least
one, since row 0 of the solve is never dropped. Before the new impulses are
written, A is cleared by its word flags (*Memories*), so their forward
transform reads zeros at every other position. ``early_stop`` is a status bit
and not a setting. The loop always stops on an iteration without peaks, and
the bit is set only when that happens before iteration ``MAX_ITER``
(*Output and status*).

The longest symbol has three iterations of four peaks, none dropped,
``M = 256`` and twelve distinct positions. By the latency formula of the
*Interface* document (*Latency and symbol interval*), whose terms are the
steps of *Schedule*:

.. code-block:: text

   G[1] = 518 + 2,915 + 16 + (784 + 260 + 7 + 4) + (8 + 9 + 2,915)   = 7,436
   G[2] = 525 + 2,915 + 16 + 1,055 + 2,932                            = 7,443
   G[3] = 525 + 2,915 + 16 + 1,055                                    = 4,511
   E    = 2 * 12 + 19 + 2,915                                         = 2,958
   L    = 16 + 7,436 + 7,443 + 4,511 + 2,958                          = 22,364

Each iteration ``G[i]`` is its scatter (``2M + 6`` = 518 cycles in the first,
``2M + 13`` = 525 with the residual update), the inverse transform, 16 cycles
of settle and peak locator, the fit sweeps (``16 + 3M`` = 784 for four peaks),
the solve (260), the append (``7 + U``), and in every iteration but the last
the impulse write and forward transform (``2U + 9 + T``). ``E`` is the final
step with the twelve entries of the list, and the 16 in front is the start.
The testbench's ``latency`` case has three such symbols, and its run measured
22,364 cycles for each.

Its first beat follows that of the symbol before by
``G[1] + G[2] + G[3] + E - 5`` = 22,343 cycles (computed), whether or not the
symbol before had a list. With 256 observations no
step waits for the output unit. Fewer peaks, dropped rows and fewer
observations only shorten the steps. A symbol that waits behind another is
delayed only when it has fewer than 252 observations (*Schedule*), and then
its first pass starts when the output unit has finished reading B, 519 cycles
after the hand-over. A symbol of 256 observations reaches its first pass later
than that, and the delayed symbol's later steps are shorter, so no symbol
takes longer. This argument comes from the schedule and has not been measured.
The worst figures leave 636 cycles of the 23,000 latency limit and 1,157 of
the 23,500 interval limit.

.. list-table::
   :header-rows: 1

   * - symbol
     - peaks in iterations 1, 2, 3
     - latency
     - interval
     - measured by
   * - longest
     - 4, 4, 4
     - 22,364
     - 22,343
     - latency by the ``latency`` run, interval computed
   * - ``workload`` case
     - 4, 4, 2
     - 21,928
     - 21,907
     - interval by the ``workload`` run, latency computed
   * - third iteration finds no peak (``early_stop`` clear)
     - 4, 4, 0
     - 21,301
     - 21,280
     - computed
   * - longest early stop (second iteration finds no peak)
     - 4, 0
     - 13,850
     - 13,829
     - computed

Every symbol of the ``workload`` case has 256 observations. All but symbol
4, which finds no peak, run three iterations and append ten impulses with no
dropped peak (status words of the vectors that the model writes). The ``workload`` run measured their interval
on the RTL of 236d5dd and in the sign-off of b33df48. An early stop needs an
iteration without peaks, so the longest symbol with ``early_stop`` set has
four peaks in the first iteration and none in the second. The ``corners_loop``,
``corners_peaks`` and ``backpressure`` runs contain such symbols and compare
every beat of them with the model, but the testbench checks cycle counts only
in the ``latency`` and ``workload`` runs, so the figures marked computed have
no run behind them yet.

Cells by unit
~~~~~~~~~~~~~

The tables are written by the same script as those of ``inc``
(``make cell-count LEVEL=inc4`` and ``make cell-count-routed LEVEL=inc4``),
and ``make check-cell-count LEVEL=inc4`` fails when a committed copy is
stale. Against the gated two-lane synthesis, the transform engine gains
10,672 cells, mostly lanes 2 and 3 with their twiddle generators, and the
sequencer 3,798 for the residual update, the merge into the list of 12, the
writer and the early stop.

.. include:: sizes/inc4/cells_by_unit.rst

The routed layout of e63a73a adds the port buffers, the clock tree, the repair
and the hold buffers.

.. include:: sizes/inc4/cells_routed.rst

Gates of the added groups
~~~~~~~~~~~~~~~~~~~~~~~~~

Four lanes add three gated groups: the residual update, the merged list with
its match, and the writer that puts new impulses and the list into A. Their
flops and enables are given in *Gates of the four-lane build*, and their open
shares will be given in the run record of ``inc4``'s power. The early stop is
one flop of the status, and lanes 2 and 3 load on every cycle of a pass, so
they stay on ``clk`` as lanes 0 and 1 do.

The three gates stand in generate blocks that test the sequencer's
``MAX_ITERATIONS`` parameter, which the build sets from the lane count (3 with
four lanes, 1 with two). They do not depend on the ``MAX_ITER`` register, so
a symbol run with ``MAX_ITER`` 1 at four lanes uses the same gated registers.
The list keeps each component as an 18-bit sum, and the writer saturates it
once to 16 bits as it loads the entry for A (*Iterations*). Like every gate of
the block, each of the three takes ``scan_en`` on its test enable and is open
throughout scan shift (*Clock gating*, *Test*).

Each enable is made of the load strobes of the registers below it. The terms
are these.

.. list-table::
   :header-rows: 1

   * - term
     - gate
     - meaning
   * - ``updating``
     - update
     - a flop of the scatter, loaded when the scatter starts with whether the iteration is past the first; the pending queue loads a table answer only while it is set
   * - ``read_data_valid``
     - update
     - the answer of the transform engine's read port of B, four cycles after a read. The port takes no read while a pass runs, and its answers reach the sequencer only while the output unit does not own B, so these are the answers to the update's own reads
   * - ``shifted_valid``
     - update
     - the shifted spectrum sample in flight, one cycle after ``read_data_valid``
   * - ``state`` in ``CONFIG``, ``APPEND_MATCH`` or ``APPEND_ADD``
     - merge
     - the sequencer steps that clear the list count, load ``match`` and write an entry
   * - ``writer_load``
     - writer
     - the writer takes the next impulse or list entry for A

The update's enable is the only one that sees the iteration number, through
``updating``, because that is the load condition of the pending queue. It
opens in the update's own cycles of iterations 2 and 3, not for a window of
the schedule. The list and the writer open on their strobes in every
iteration, the first included.

No flop under these three gates has a reset, so no enable holds the logic
reset (*Clock gating* puts it into an enable only where a flop below has one).
Their control stays on ``clk`` with the logic reset: the sequencer's
``state``, the update's queue pointers (``pending_write``, ``pending_issue``,
``pending_read``) and valids (``shifted_valid``, ``updated_valid``), and the
writer's ``write_mask`` and ``writer_valid``. A core reset in mid-symbol
leaves old values in the gated flops, and none of them is read before it is
written again. The list count is cleared in the configuration step, which
every symbol passes, ``MAX_ITER`` 0 included, with the merge gate open.
``match`` is loaded in ``APPEND_MATCH`` before ``APPEND_ADD`` reads it, an
update entry is read only behind the reset pointers, and the writer's
position and sample only while ``writer_valid`` is set. After power-on the
list count is unknown in simulation until the first configuration step, as
at two lanes, where the same register has no reset either. The testbench's
``core_reset`` run resets the core while a pass runs, on a symbol with
``MAX_ITER`` 1, and no run resets it during an append or an update.

Power estimate
~~~~~~~~~~~~~~

The estimate starts from b33df48, the four-lane layout without gates, and
from what the gates did to ``inc``. The power check takes the SRAMs from the
kit's typical Liberty view and adds what the limits state for each macro,
4 mW for a 256x128 and 2 mW for a 256x64, 36 mW for the ten. In the Liberty
view a macro's clock pin takes 1.345 pJ on each edge, which at 1.125 GHz is
3.03 mW a macro and 30.3 mW for the ten, and each macro leaks 0.129 mW. The
three terms add up to 67.55 mW (computed), and the switching of the address
and data pins makes the rest, about 0.2 mW in the power checks of ``inc``.
None of it depends on the clock gates, because the SRAM clocks are never
gated. At four lanes the buffers are read and written in every pass cycle
instead of every second one, so we count the SRAMs at 67.8 mW and take
b33df48's standard cells as the rest of its 97.59 mW.

.. list-table:: Power on the workload at SS, in mW
   :header-rows: 1

   * - layout
     - all
     - SRAMs (estimate)
     - standard cells
   * - release 1.0 (aacc468), two lanes
     - 92.52
     - 67.77
     - 24.75
   * - release 1.1, two lanes, gated
     - 82.04
     - 67.73
     - 14.31
   * - b33df48, four lanes
     - 97.59
     - 67.8
     - 29.8 (computed)
   * - ``inc4``, gated (estimate)
     - 85 to 87
     - 67.8
     - 17 to 19.5
   * - ``inc4``, gated, e63a73a (measured)
     - 86.82
     - 67.61
     - 19.22

Four lanes add 5.1 mW to the standard cells. The gates of release 1.1 took
42% off them, and the same share at four lanes would give 17.2 mW. If the
gates saved at four lanes the 10.44 mW that they saved at two, and the added
5.1 mW stayed whole, the standard cells would take 19.4 mW. We therefore
expect 17 to 19.5 mW and 85 to 87 mW in all. This is an estimate and not a
bound, because the gated groups do not work the same share of a symbol at
both lane counts. The fit and the peak locator do, about 12% and 4% of a
``workload`` symbol at four lanes against 13% and 4% at two (computed from the
schedule), so their gates should save what they saved in ``inc``. The gates
of the transform engine open more often. Its buffers' write data and read
capture load in every pass cycle at four lanes and in every second one at
two, and the transforms take 17,490 of the 21,907 cycles of a ``workload``
symbol (80%). These gates saved about 3.1 mW of the 10.44 mW at two lanes
(``u_transform`` in the run record *Standard-cell power on the workload*).
Part of that saving will be lost at four lanes, which can take the standard
cells above 19.5 mW. The power check in the sign-off of the gated ``inc4``
layout of e63a73a measured 19.22 mW in the standard cells and 86.82 mW in all,
in the upper half of the range. The level has no goal for it, and the figure
is above the 18.5 mW goal of ``inc``.

Static drop
~~~~~~~~~~~

The chip allows 2% of static drop on each rail, shared between the levels.
Each macro, ``inc`` or ``inc4``, may take 1.2% and the top level keeps 0.8%
for its own drop from the bumps to the M9 straps. The sign-off of each level
checks its static drop against 1.2% on each rail.

.. list-table:: Static drop, sign-off at SS with the SRAMs counted at 4 and 2 mW
   :header-rows: 1

   * - layout
     - grid
     - VDD
     - VSS
   * - d3177a3, two lanes
     - before the run record
     - 1.68%
     - 1.78%
   * - 9168eec, two lanes
     - after it
     - 0.92%
     - 1.24%
   * - release 1.0 (aacc468)
     - after it
     - 1.06%
     - 1.17%
   * - release 1.1, gated
     - after it
     - 0.89%
     - 1.01%
   * - ``inc``, e63a73a
     - after it
     - 0.83%
     - 1.04%
   * - b33df48, four lanes
     - before it
     - 1.77%
     - 1.59%
   * - ``inc4``, gated
     - after it, straps placed from the band
     - 0.82% (estimate)
     - 0.96% (estimate)
   * - ``inc4``, e63a73a
     - after it, straps placed from the band
     - 0.53%
     - 0.99%

The 1.77% of b33df48 fails the new limit, but it was measured with the grid
that had one stack at each meeting of an M8 strap with an SRAM's supply
stripe and straps that lost their rail stacks over the channels. At two lanes
the new grid brought 1.68% and 1.78% down to 0.92% and 1.24% (d3177a3 to
9168eec, same power), factors of 0.55 and 0.70. Applied to b33df48 they give
0.97% and 1.11% before gating. The gates of release 1.1 took 1.06% and 1.17%
to 0.89% and 1.01% on the same grid, factors of 0.84 and 0.86, which gives
our estimate for ``inc4``, 0.82% on VDD and 0.96% on VSS.

We took the factors to carry over because every M9 strap of ``inc4`` keeps its
place and net among the macros, so each channel holds two VDD straps and one
VSS strap as in the two-lane layouts. In the release 1.1 layout the worst VSS
point (6.4 mV) was in the channel between ``u_bank1_lo`` and ``u_bank1_hi``,
4.7 um from that channel's VSS strap, and the worst VDD point (5.6 mV) in the
logic band below ``u_bank1_hi`` (the sign-off's voltage files). The gating
factors assumed, like the power estimate, that the gates save at four lanes
what they saved at two. The run record of b33df48 gives only its percentages,
not where its worst points were.

The sign-off of the ``inc4`` layout of e63a73a (routed DEF md5 ``5779c048``)
measured 0.53% on VDD and 0.99% on VSS, against the estimate of 0.82% and
0.96%. Its worst VSS point (6.26 mV) is in the channel between ``u_buf_a_lo``
and ``u_buf_b_lo``, 4.9 um from that channel's VSS strap, and its worst VDD
point (3.34 mV) in the logic band below ``u_buf_b_lo`` (the sign-off's voltage
files). The worst VDD point of the ``inc`` layout of e63a73a lies at the
core's east edge (*Floorplan and clocking*), which in ``inc4`` has a VDD strap
4.16 um away instead of 8.46 um (*Supply grid*). Why the VDD drop came out
well below the estimate was not analysed further.

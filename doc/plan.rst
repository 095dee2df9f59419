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
are discarded, as one symbol. A discarded symbol produces no output and
counts once in ``DISCARDS``. This keeps the block aligned after a core reset in mid-symbol,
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
     - 16
     - Capture hands the whole symbol to the sequencer 13 cycles after the
       ``tlast`` beat. The sequencer then takes one cycle each to load the
       configuration, clear A and start the scatter.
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
     - One cycle to decide and nine from the hand-over to the first beat,
       since no spectrum is read.

With ``MAX_ITER`` 0 the sequencer goes from the configuration straight to the
hand-over, and the first beat leaves 25 cycles after the ``tlast`` beat. The
sum is the latency formula of the *Interface* document (*Latency and symbol
interval*).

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
after the hand-over and starts that symbol in the third. The first beats of
the two symbols are then ``L - 11 - H`` cycles apart, where ``H`` is 10 after a
symbol that subtracts a list and 9 after one that does not. The ``workload``
case at four lanes finds 4, 4 and 2 peaks in its three iterations, so its
latency would be 21,928 and its symbols come 21,907 cycles apart, against the
23,500 of the shortest symbol.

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
edge after it rises. It only gates the handshakes at the ports
(``s_axis_tready``, ``m_axis_tvalid`` and ``hreadyout``). The logic reset
asserts and releases on clock edges, through two flops, and resets every other
flop synchronously, since no ASAP7 scan flop has an asynchronous reset.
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
becomes the shadow at once when the engine is idle, otherwise when the next
symbol starts, and the core then raises its acknowledge. If the request falls
before then, which only a fabric reset does, the staged copy is dropped. The core drives a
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
- after routing, 76,949 standard cells besides taps and fill, in the layout
  of release 1.1 (74,921 in the layout of aacc468 at release 1.0)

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

The layout adds the cells below to those of synthesis, each kind in a row of
its own, and 1,410 fewer cells remain in the units, as repair drops buffers
and remaps gates. ``make cell-count-routed`` writes the table from the routed
netlist. There are 9,089 hold buffers, 6,516 cells of timing and slew repair,
654 clock tree buffers, 245 port buffers and two scan lockup latches. The
5,657 taps and end caps and the 567,467 fill cells are listed below the total
and not counted in it.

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
pin keep-outs. They reach the rails through stacks two cuts wide, which leave
most of M3 to M7 to the buses. Over each SRAM, M8 straps 1.5 um wide at a
5 um pitch lie over the macro's M4 supply stripes. Each stack from a stripe
to a strap is six cuts wide, the most that the 640 nm limit on an M7 pad's
width allows, and has a single V5 cut, so the stacks are repeated every
1.2 um along each stripe. With the SRAMs counted at 4 and 2 mW, the worst
static drop is 1.06% on VDD, at the west edge, and 1.17% on VSS, in the
channel between the transform buffers ``u_buf_a_hi`` and ``u_buf_b_hi``
(sign-off of the layout of aacc468). The run record *Supply grid for the SRAMs
and the channels* has the grid before it, which dropped 1.68% and 1.78% on the
layout of d3177a3. With the clock gates of release 1.1 the drop is 0.89% on
VDD and 1.01% on VSS (sign-off of the release 1.1 layout), which leaves 0.99%
of the 2% limit on the worse rail to the top level's own drop to the straps.

The core clock tree reaches every flop and SRAM clock pin within 350 ps of
the ``clk`` pin, with at most 80 ps of skew. Each SRAM clock pin is clocked
ahead of its channel flops, the flops that launch into its inputs, because the
SRAMs hold their inputs for 50 ps at every corner and each picosecond of lead
saves a picosecond of hold buffers on them. The tree stage sizes each SRAM's own clock buffer
for a lead of 25 ps at SS. The lead is a difference of clock buffer delays, so
it shrinks with them towards FF, where the SRAMs' hold binds. In the release
1.1 layout it is 24.6 ps at SS, 21.1 ps at TT and 19.3 ps at FF on average
over the ten SRAMs, and 16.2 to 24.2 ps at FF (``make hold-buffers`` on
sign-off's extraction, run record *Hold buffers of release 1.1*). The SRAM inputs carry 689 hold buffers, and a lead of 25 ps at
FF would leave about 106 needed instead of 344. Port delays count from the mean
clock arrival at the registers.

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
asserts. ``make gating-check`` runs eight of the testbench's runs twice, with
real and with transparent gates, and fails on any register that differs in
any cycle (*Clock-gating check* in the tests). It shows that the enables cover
every load in those runs. Only the testbench shows that the gated design still
does what release 1.0 did, since it compares every output beat and the exact
latency with the reference model.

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

Test
----

Scan shift runs at 100 MHz on 16 chains whose lengths differ by at most one.
Flops are swapped for scan flops after the floorplan and stitched by location
after global placement. A chain that passes between ``hclk`` and ``clk``
flops does so through a lockup latch, and no chain ends on a synchronizer's
first stage. Clock gates take ``scan_en`` on their test enable.

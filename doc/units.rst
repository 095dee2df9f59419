Unit boundaries
===============

The units meet at the ports below. Every unit runs on ``clk`` (or ``hclk``
for ``inc_regs``) and takes ``rst``, the logic reset of its domain, which is
active high and synchronous. Pulses are one cycle wide. A request and its
response are matched by order, and every response carries its own valid, so
no unit depends on another's latency.

The SRAM wrappers and the units that gate their own clocks also take
``scan_en``, which holds every gate open in scan shift. Apart from the output
unit's older gates, a gated register keeps its own load condition in the RTL,
and the gate's enable covers it, so the design behaves the same, register for
register and cycle for cycle, with every gate made transparent. An enable that
covers a register with a reset includes ``rst``, and every enable comes from
flops through a few gates, never from a port.

Top-level instances
-------------------

.. list-table::
   :header-rows: 1

   * - instance
     - module
   * - ``u_core_reset``, ``u_fabric_reset``
     - ``inc_reset_sync``
   * - ``u_slice_in``, ``u_slice_out``
     - ``inc_axis_skid``
   * - ``u_capture``
     - ``inc_capture``
   * - ``u_symbol_store``
     - ``inc_symbol_store`` (wrappers ``u_bank0_lo``, ``u_bank0_hi``, ``u_bank1_lo``, ``u_bank1_hi``)
   * - ``u_obs_table``
     - ``inc_obs_table`` (wrappers ``u_bank0``, ``u_bank1``)
   * - ``u_transform``
     - ``inc_transform`` (wrappers ``u_buf_a_lo``, ``u_buf_a_hi``, ``u_buf_b_lo``, ``u_buf_b_hi``; lanes ``u_lane0`` up to ``u_lane3`` and twiddles ``u_twiddle0`` up to ``u_twiddle3``, one of each a lane)
   * - ``u_peak``
     - ``inc_peak``
   * - ``u_fit``
     - ``inc_fit``
   * - ``u_sequencer``
     - ``inc_sequencer``
   * - ``u_output``
     - ``inc_output``
   * - ``u_regs``
     - ``inc_regs``
   * - ``u_cdc``
     - ``inc_cdc``

Inside each SRAM wrapper the macro instance is ``u_macro``.

Wrappers
--------

.. code-block:: systemverilog

   module inc_sram_256x128 (input logic clk, input logic scan_en, input logic ce, input logic we,
                            input logic [7:0] addr, input logic [127:0] wdata,
                            output logic [127:0] rdata);
   module inc_sram_256x64  (... the same with 64-bit data ...);

The caller drives ``ce``, ``we``, ``addr`` and ``wdata`` from flops. A read
with ``ce`` high and ``we`` low in cycle ``t`` gives ``rdata`` in cycle
``t + 2``, from a flop inside the wrapper that loads only in the cycle after a
read and holds otherwise. That flop's clock is gated to the same cycle.

.. code-block:: systemverilog

   module inc_reset_sync (input logic clk, input logic reset_in_n, input logic test_mode,
                          output logic gate_n,   // port gate: 0 from the input's fall, async
                          output logic rst,      // logic reset, synchronous, active high
                          output logic rst_next); // the logic reset's value after the next edge
   module inc_sync       (input logic clk, input logic d, output logic q);   // two flops, no reset
   module inc_clock_gate (input logic clk, input logic enable, input logic test_enable,
                          output logic gated_clk);

In ``test_mode`` the reset synchronizer passes ``reset_in_n`` straight
through to both outputs, so scan can control them.

Transform engine
----------------

.. code-block:: systemverilog

   module inc_transform (
     input  logic         clk, rst, scan_en,
     // passes
     input  logic         pass_start,       // engine idle, no sample or fit traffic in flight
     input  logic [3:0]   pass_index,       // s, held through the pass
     input  logic         pass_inverse,     // 1: W = C + jS, 0: W = C - jS
     input  logic         pass_shift,       // the pass's scale bit
     output logic         pass_busy,
     output logic         pass_done,        // after the pass's last write
     output logic         pass_saturated,   // with pass_done, if any output of the pass saturated
     // pass 10 of every transform, for the peak locator and the output unit
     output logic         peak_ahead,       // word peak_ahead_cycle shows exactly three cycles later
     output logic [7:0]   peak_ahead_cycle,
     output logic         peak_valid,
     output logic [7:0]   peak_cycle,       // w, 0 to 255 in order
     output logic [127:0] peak_low,         // y[4w + l] in lane l
     output logic [127:0] peak_high,        // y[1024 + 4w + l]
     // samples of A and B, while no pass runs
     input  logic         clear_a,          // every word of A reads as zero until written
     input  logic         write_valid,      // write one sample into A
     output logic         write_ready,
     input  logic [10:0]  write_position,   // array position, already bit-reversed
     input  logic [31:0]  write_sample,
     input  logic         read_valid,       // read one word of B in natural order
     output logic         read_ready,
     input  logic [8:0]   read_word,        // positions 4*read_word to 4*read_word + 3
     output logic         read_data_valid,
     output logic [127:0] read_data,
     // lanes' twiddles and multipliers, while no pass runs
     input  logic         fit_valid,
     input  logic [43:0]  fit_angle,        // lane l at [11l+10:11l]
     input  logic [127:0] fit_operand,      // lane l at [32l+31:32l]
     output logic         fit_out_valid,
     output logic [143:0] fit_twiddle,      // lane l: {S, C}, 18 bits each, at [36l+35:36l]
     output logic [279:0] fit_product       // lane l: {im, re}, 35 bits each, operand * (C + jS)
   );

Writes into A and reads of B may run in the same cycles. A write may follow
a write to the same word at any distance. The engine accepts a write at least
every second cycle and a read every cycle.

The peak port shows pass 10 of every transform. The top level passes it to the
peak locator only during inverse transforms, and to the output unit only
during the final forward transform. The output unit reads beats ``w`` and
``256 + w`` of the symbol from both macros of its store bank when
``peak_ahead`` announces word ``w``. The store answers three cycles after a
read, so the stored samples arrive together with the spectrum words, and the
output unit knows ``output_sat`` before the hand-over. The three-cycle lead of
``peak_ahead`` is a fixed property of the port, unlike the rest of these
interfaces, because the spectrum cannot wait.

Peak locator
------------

.. code-block:: systemverilog

   module inc_peak (
     input  logic         clk, rst, scan_en,
     input  logic         start,            // clears the list, before pass 10
     input  logic [16:0]  threshold,
     input  logic [7:0]   spacing,
     input  logic         in_valid,         // from peak_valid and the rest
     input  logic [7:0]   in_cycle,
     input  logic [127:0] in_low, in_high,
     output logic         done,             // the list is final
     output logic [2:0]   count,            // 0 to 4
     output logic [43:0]  positions         // entry i at [11i+10:11i], strongest first
   );

Fit
---

.. code-block:: systemverilog

   module inc_fit (
     input  logic         clk, rst, scan_en,
     input  logic         start,
     input  logic [2:0]   count,            // K, 1 to 4
     input  logic [43:0]  positions,
     input  logic [8:0]   observations,     // M, 1 to 256
     input  logic [7:0]   pivot,
     output logic         table_read,       // read entry table_index of the current bank
     output logic [7:0]   table_index,
     input  logic         table_data_valid,
     input  logic [63:0]  table_data,
     output logic         fit_valid,        // to the transform engine's fit port
     output logic [43:0]  fit_angle,
     output logic [127:0] fit_operand,
     input  logic         fit_out_valid,
     input  logic [143:0] fit_twiddle,
     input  logic [279:0] fit_product,
     output logic         done,
     output logic [3:0]   survived,         // bit p: peak p kept its amplitude
     output logic [127:0] amplitudes        // peak p at [32p+31:32p], Q1.15
   );

Configuration and status
------------------------

The configuration bus is 57 bits: ``[1:0]`` MAX_ITER, ``[18:2]`` THRESHOLD,
``[26:19]`` SPACING, ``[37:27]`` SCALE_INV, ``[48:38]`` SCALE_FWD, ``[56:49]``
PIVOT. The status bus is 64 bits: ``[31:0]`` SYMBOLS, ``[47:32]``
LAST_STATUS, ``[63:48]`` DISCARDS.

.. code-block:: systemverilog

   module inc_regs (
     input  logic hclk, rst, rst_next, gate_n, // fabric logic reset, its next value, port gate
     input  logic hsel, ... AHB-Lite ports ...,
     output logic        config_request,    // to inc_cdc, bus held while high
     output logic [56:0] config_bus,
     input  logic        config_ack,        // synchronized by inc_cdc
     input  logic        config_needed,     // synchronized by inc_cdc
     input  logic        status_request,    // synchronized by inc_cdc
     input  logic [63:0] status_bus,        // stable while status_request is high
     output logic        status_ack
   );

   module inc_cdc (
     input  logic clk, core_rst, hclk, fabric_rst,
     // hclk side, to and from inc_regs
     ...,
     // clk side
     output logic [56:0] shadow,            // configuration in force
     output logic        config_loaded,     // 0 from core reset until a copy is committed
     output logic        config_pending,    // a committed copy waits for config_take
     input  logic        config_take,       // from the sequencer: engine idle or a symbol starts
     input  logic        status_valid,      // a symbol has been sent
     input  logic [63:0] status_core
   );

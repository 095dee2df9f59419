// Sequencer: the iteration loop of one symbol
//
// Each iteration scatters the observation table into buffer A (updating the
// residuals from X_new after the first), runs the 11 inverse passes with the
// peak locator on the last, fits the peaks and appends the survivors to the
// impulse list. Between iterations the new impulses are transformed forward
// into X_new, and at the end the merged list gives the final spectrum, which
// goes to the output unit with the symbol's bank, status and forward count.

module inc_sequencer #(
  parameter int MAX_ITERATIONS
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [56:0]  shadow,
  output logic         config_take,

  input  logic         symbol_valid,
  output logic         symbol_take,
  input  logic         symbol_bank,
  input  logic [8:0]   symbol_observations,
  input  logic         symbol_overflow,

  output logic         table_bank,
  output logic         table_valid,
  output logic         table_write,
  output logic [7:0]   table_index,
  output logic [42:0]  table_entry,
  input  logic         table_data_valid,
  input  logic [42:0]  table_data,

  output logic         pass_start,
  output logic [3:0]   pass_index,
  output logic         pass_inverse,
  output logic         pass_shift,
  input  logic         pass_busy,
  input  logic         pass_done,
  input  logic         pass_saturated,

  output logic         clear_a,
  output logic         write_valid,
  input  logic         write_ready,
  output logic [10:0]  write_position,
  output logic [31:0]  write_sample,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [8:0]   read_word,
  input  logic         read_data_valid,
  input  logic [127:0] read_data,

  output logic         peak_start,
  output logic         peak_enable,
  output logic [16:0]  peak_threshold,
  output logic [7:0]   peak_spacing,
  input  logic         peak_done,
  input  logic [2:0]   peak_count,
  input  logic [43:0]  peak_positions,

  output logic         fit_start,
  output logic [2:0]   fit_count,
  output logic [43:0]  fit_positions,
  output logic [8:0]   fit_observations,
  output logic [7:0]   fit_pivot,
  input  logic         fit_done,
  input  logic [3:0]   fit_survived,
  input  logic [127:0] fit_amplitudes,

  output logic         check_enable,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_bank,
  output logic [15:0]  out_status,
  output logic         out_subtract,
  output logic [3:0]   out_shift,
  input  logic         b_busy
);
  // Four impulses an iteration
  localparam int LIST_SIZE = 4 * MAX_ITERATIONS;
  localparam int ENTRY_BITS = $clog2(LIST_SIZE);
  localparam int COUNT_BITS = $clog2(LIST_SIZE + 1);
  localparam int ITERATION_BITS = $clog2(MAX_ITERATIONS + 1);
  localparam logic [LIST_SIZE:0] LIST_ONE = 1;
  // Merged sums need two bits above Q1.15, one iteration none
  localparam int AMPLITUDE_BITS = MAX_ITERATIONS > 1 ? 18 : 16;
  // Cycles after the last sample write before a pass may read A
  localparam int SETTLE = 4;

  typedef enum logic [4:0] {
    IDLE,
    CONFIG,
    CLEAR,
    SCATTER,
    WRITE,
    SETTLE_WAIT,
    PASS,
    PASS_WAIT,
    PEAK_WAIT,
    FIT,
    FIT_WAIT,
    APPEND_MATCH,
    APPEND_ADD,
    APPEND_END,
    FINAL,
    HANDOVER
  } state_t;

  // After a clear: the table into A, the new peaks, or the merged list
  typedef enum logic [1:0] {
    FILL_TABLE,
    FILL_PEAKS,
    FILL_LIST
  } fill_t;

  state_t      state;
  fill_t       fill;

  // Configuration of this symbol
  logic [1:0]  max_iter;
  logic [10:0] scale_inv;
  logic [10:0] scale_fwd;
  logic [15:0] scale_inv_wide;
  logic [15:0] scale_fwd_wide;
  logic [3:0]  forward_count;

  // Symbol and iteration state
  logic        bank;
  logic [8:0]  observations;
  logic        overflow;
  logic [ITERATION_BITS-1:0] iteration;
  logic        pivot_drop;
  logic        early_stop;
  logic        transform_sat;
  logic [3:0]  impulses;
  logic        final_transform;
  logic [3:0]  pass_count;
  logic [3:0]  pass_next;
  logic        pass_chain;
  logic [2:0]  settle_count;
  logic        peak_seen;
  logic        fit_seen;

  // Peaks and amplitudes of this iteration
  logic [2:0]  peaks;
  logic [43:0] positions;
  logic [3:0]  survived;
  logic [3:0]  peak_mask;
  logic [3:0]  survivors;
  logic [127:0] amplitudes;
  logic [1:0]  candidate;
  logic [LIST_SIZE-1:0] match;
  logic        matched;

  // Merged impulse list, amplitudes at full precision
  logic [10:0] list_position [LIST_SIZE];
  logic [AMPLITUDE_BITS-1:0] list_re [LIST_SIZE];
  logic [AMPLITUDE_BITS-1:0] list_im [LIST_SIZE];
  logic [COUNT_BITS-1:0] list_count;
  logic        list_clk;

  // Sample writer for the peaks and the list
  logic [LIST_SIZE-1:0] write_mask;
  logic [ENTRY_BITS-1:0] write_entry;
  logic        writer_valid;
  logic [10:0] writer_position;
  logic [31:0] writer_sample;
  logic        writer_load;
  logic        writer_clk;

  // Scatter engine
  logic        scatter_start;
  logic        scatter_done;
  logic        scatter_write_valid;
  logic [10:0] scatter_write_position;
  logic [31:0] scatter_write_sample;

  logic [10:0] candidate_position;
  logic [31:0] candidate_amplitude;
  logic [AMPLITUDE_BITS-1:0] matched_re;
  logic [AMPLITUDE_BITS-1:0] matched_im;
  logic [AMPLITUDE_BITS-1:0] sum_re;
  logic [AMPLITUDE_BITS-1:0] sum_im;

  function automatic logic [10:0] bitrev(input logic [10:0] value);
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      bitrev[bit_index] = value[10 - bit_index];
    end
  endfunction

  function automatic logic [15:0] sat16(input logic [17:0] value);
    if (value[17:15] != 3'b000 && value[17:15] != 3'b111) begin
      return value[17] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  function automatic logic [3:0] popcount(input logic [10:0] value);
    popcount = 4'd0;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      popcount = popcount + 4'(value[bit_index]);
    end
  endfunction

  assign config_take = state == IDLE;
  assign symbol_take = state == IDLE && symbol_valid;
  assign table_bank = bank;

  // Main sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      fill <= FILL_TABLE;
      iteration <= '0;
      settle_count <= 3'd0;
      clear_a <= 1'b0;
      scatter_start <= 1'b0;
      out_valid <= 1'b0;
    end
    else begin
      clear_a <= 1'b0;
      scatter_start <= 1'b0;

      case (state)
        IDLE: begin
          if (symbol_valid) begin
            state <= CONFIG;
          end
        end

        CONFIG: begin
          iteration <= '0;
          if (shadow[1:0] == 2'd0) begin
            state <= FINAL;
          end
          else begin
            state <= CLEAR;
            fill <= FILL_TABLE;
          end
        end

        // Clear A, then fill it
        CLEAR: begin
          clear_a <= 1'b1;
          if (fill == FILL_TABLE) begin
            state <= SCATTER;
            scatter_start <= 1'b1;
            iteration <= iteration + 1'b1;
          end
          else begin
            state <= WRITE;
          end
        end

        SCATTER: begin
          if (scatter_done) begin
            state <= SETTLE_WAIT;
            settle_count <= 3'd0;
          end
        end

        WRITE: begin
          if (write_mask == '0 && !writer_valid) begin
            state <= SETTLE_WAIT;
            settle_count <= 3'd0;
          end
        end

        // The last sample write must land before pass 0 reads A, and the
        // output unit must be done with B before pass 0 writes it. The final
        // transform also waits until the output unit is idle, because its
        // pass 10 needs the symbol store's read port for the saturation check.
        SETTLE_WAIT: begin
          if (settle_count != 3'(SETTLE)) begin
            settle_count <= settle_count + 3'd1;
          end
          else if (!b_busy && !pass_busy && (!final_transform || out_ready)) begin
            state <= PASS;
          end
        end

        PASS: begin
          if (!pass_busy) begin
            state <= PASS_WAIT;
          end
        end

        // The next pass starts in the cycle of pass_done when the engine allows
        PASS_WAIT: begin
          if (pass_done) begin
            if (pass_count != 4'd10) begin
              if (!pass_chain) begin
                state <= PASS;
              end
            end
            else if (pass_inverse) begin
              state <= PEAK_WAIT;
            end
            else if (MAX_ITERATIONS > 1 && !final_transform) begin
              state <= CLEAR;
              fill <= FILL_TABLE;
            end
            else begin
              state <= HANDOVER;
              out_valid <= 1'b1;
            end
          end
        end

        PEAK_WAIT: begin
          if (peak_seen) begin
            state <= peaks == 3'd0 ? FINAL : FIT;
          end
        end

        FIT: begin
          state <= FIT_WAIT;
        end

        FIT_WAIT: begin
          if (fit_seen) begin
            state <= APPEND_MATCH;
          end
        end

        // Append the survivors one at a time, merging equal positions
        APPEND_MATCH: begin
          if (survivors[candidate]) begin
            state <= APPEND_ADD;
          end
          else if (candidate == 2'd3) begin
            state <= APPEND_END;
          end
        end

        APPEND_ADD: begin
          state <= candidate == 2'd3 ? APPEND_END : APPEND_MATCH;
        end

        APPEND_END: begin
          if (MAX_ITERATIONS > 1 && survivors != 4'd0 && iteration != max_iter) begin
            state <= CLEAR;
            fill <= FILL_PEAKS;
          end
          else begin
            state <= FINAL;
          end
        end

        FINAL: begin
          if (list_count == '0) begin
            state <= HANDOVER;
            out_valid <= 1'b1;
          end
          else begin
            state <= CLEAR;
            fill <= FILL_LIST;
          end
        end

        HANDOVER: begin
          if (out_ready) begin
            state <= IDLE;
            out_valid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Symbol and configuration
  always_ff @(posedge clk) begin
    if (symbol_take) begin
      bank <= symbol_bank;
      observations <= symbol_observations;
      overflow <= symbol_overflow;
    end
    if (state == CONFIG) begin
      max_iter <= shadow[1:0];
      peak_threshold <= shadow[18:2];
      peak_spacing <= shadow[26:19];
      scale_inv <= shadow[37:27];
      scale_fwd <= shadow[48:38];
      forward_count <= popcount(shadow[48:38]);
      fit_pivot <= shadow[56:49];
    end
  end

  // Passes
  always_ff @(posedge clk) begin
    if (state == CLEAR) begin
      pass_count <= 4'd0;
      pass_next <= 4'd1;
      pass_inverse <= fill == FILL_TABLE;
      final_transform <= fill == FILL_LIST;
    end
    else if (state == PASS_WAIT && pass_done && pass_count != 4'd10) begin
      pass_count <= pass_next;
      pass_next <= pass_next + 4'd1;
    end
  end

  assign pass_chain = state == PASS_WAIT && pass_done && pass_count != 4'd10 && !pass_busy;
  assign pass_start = (state == PASS && !pass_busy) || pass_chain;
  assign pass_index = pass_chain ? pass_next : pass_count;
  assign peak_start = pass_start && pass_inverse && pass_index == 4'd10;
  assign fit_start = state == FIT;
  // Pass indices 11 to 15 never start a pass; the masks are widened so that
  // they select a defined 0 rather than reading past bit 10.
  assign scale_inv_wide = {5'd0, scale_inv};
  assign scale_fwd_wide = {5'd0, scale_fwd};
  assign pass_shift = pass_inverse ? scale_inv_wide[pass_index] : scale_fwd_wide[pass_index];
  assign peak_enable = pass_inverse;

  // No other transform runs from the final one until the next symbol's first
  // clear, so every pass 10 seen while this is high is the final one's.
  assign check_enable = final_transform;

  // Status of the symbol
  always_ff @(posedge clk) begin
    if (state == CONFIG) begin
      pivot_drop <= 1'b0;
      early_stop <= 1'b0;
      transform_sat <= 1'b0;
      impulses <= 4'd0;
    end
    else begin
      if (state == PASS_WAIT && pass_done && pass_saturated) begin
        transform_sat <= 1'b1;
      end
      if (state == FIT_WAIT && fit_seen && survivors != peak_mask) begin
        pivot_drop <= 1'b1;
      end
      if (state == APPEND_ADD) begin
        impulses <= impulses + 4'd1;
      end
      if ((state == PEAK_WAIT && peak_seen && peaks == 3'd0)
          || (state == APPEND_END && survivors == 4'd0)) begin
        early_stop <= iteration != max_iter;
      end
    end
  end

  // Peaks and fit results
  always_ff @(posedge clk) begin
    if (rst) begin
      peak_seen <= 1'b0;
      fit_seen <= 1'b0;
    end
    else begin
      if (peak_start) begin
        peak_seen <= 1'b0;
      end
      else if (peak_done) begin
        peak_seen <= 1'b1;
      end
      if (state == FIT) begin
        fit_seen <= 1'b0;
      end
      else if (fit_done) begin
        fit_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (peak_done) begin
      peaks <= peak_count;
      positions <= peak_positions;
    end
    if (fit_done) begin
      survived <= fit_survived;
      amplitudes <= fit_amplitudes;
    end
  end

  assign peak_mask = 4'((5'd1 << peaks) - 5'd1);
  assign survivors = survived & peak_mask;
  assign fit_count = peaks;
  assign fit_positions = positions;
  assign fit_observations = observations;

  // Impulse list
  assign candidate_position = positions[11*candidate +: 11];
  assign candidate_amplitude = amplitudes[32*candidate +: 32];

  // At most one entry matches, so its sum is picked with an AND-OR mux
  always_comb begin
    matched_re = '0;
    matched_im = '0;
    for (int entry = 0; entry < LIST_SIZE; entry++) begin
      matched_re = matched_re | (list_re[entry] & {AMPLITUDE_BITS{match[entry]}});
      matched_im = matched_im | (list_im[entry] & {AMPLITUDE_BITS{match[entry]}});
    end
  end

  assign sum_re = AMPLITUDE_BITS'(signed'(candidate_amplitude[15:0])) + matched_re;
  assign sum_im = AMPLITUDE_BITS'(signed'(candidate_amplitude[31:16])) + matched_im;

  always_ff @(posedge clk) begin
    if (state == FIT_WAIT) begin
      candidate <= 2'd0;
    end
    else if ((state == APPEND_MATCH && !survivors[candidate])
             || state == APPEND_ADD) begin
      candidate <= candidate + 2'd1;
    end
  end

  // The peaks of one iteration are spaced apart, so only an entry of an
  // earlier iteration can share a position. The list is gated only where it
  // merges, so that the two-lane netlist stays the released one.
  if (MAX_ITERATIONS > 1) begin : gen_merge
    inc_clock_gate u_gate (
      .clk         (clk),
      .enable      (state == CONFIG || state == APPEND_MATCH || state == APPEND_ADD),
      .test_enable (scan_en),
      .gated_clk   (list_clk)
    );

    always_ff @(posedge list_clk) begin
      if (state == APPEND_MATCH) begin
        for (int entry = 0; entry < LIST_SIZE; entry++) begin
          match[entry] <= COUNT_BITS'(entry) < list_count && list_position[entry] == candidate_position;
        end
      end
    end
  end
  else begin : gen_no_merge
    assign list_clk = clk;
    assign match = '0;
  end

  assign matched = |match;

  always_ff @(posedge list_clk) begin
    if (state == CONFIG) begin
      list_count <= '0;
    end
    else if (state == APPEND_ADD) begin
      for (int entry = 0; entry < LIST_SIZE; entry++) begin
        if (match[entry] || (!matched && COUNT_BITS'(entry) == list_count)) begin
          list_position[entry] <= candidate_position;
          list_re[entry] <= sum_re;
          list_im[entry] <= sum_im;
        end
      end
      if (!matched) begin
        list_count <= list_count + 1'b1;
      end
    end
  end

  // Peak and list writes into A, lowest entry first
  always_comb begin
    write_entry = '0;
    for (int entry = LIST_SIZE - 1; entry >= 0; entry--) begin
      if (write_mask[entry]) begin
        write_entry = ENTRY_BITS'(entry);
      end
    end
  end

  assign writer_load = state == WRITE && write_mask != '0 && (!writer_valid || write_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      writer_valid <= 1'b0;
      write_mask <= '0;
    end
    else begin
      if (MAX_ITERATIONS > 1 && state == CLEAR && fill == FILL_PEAKS) begin
        write_mask <= LIST_SIZE'(survivors);
      end
      else if (state == CLEAR && fill == FILL_LIST) begin
        write_mask <= LIST_SIZE'((LIST_ONE << list_count) - LIST_ONE);
      end
      else if (writer_load) begin
        write_mask[write_entry] <= 1'b0;
      end

      if (writer_load) begin
        writer_valid <= 1'b1;
      end
      else if (write_ready) begin
        writer_valid <= 1'b0;
      end
    end
  end

  // Writer registers, likewise gated only with more than one iteration
  if (MAX_ITERATIONS > 1) begin : gen_writer
    inc_clock_gate u_gate (
      .clk         (clk),
      .enable      (writer_load),
      .test_enable (scan_en),
      .gated_clk   (writer_clk)
    );
  end
  else begin : gen_writer_clock
    assign writer_clk = clk;
  end

  always_ff @(posedge writer_clk) begin
    if (writer_load) begin
      if (MAX_ITERATIONS > 1 && fill == FILL_PEAKS) begin
        writer_position <= bitrev(positions[11*write_entry[1:0] +: 11]);
        writer_sample <= amplitudes[32*write_entry[1:0] +: 32];
      end
      else begin
        writer_position <= bitrev(list_position[write_entry]);
        writer_sample <= {sat16(18'(signed'(list_im[write_entry]))), sat16(18'(signed'(list_re[write_entry])))};
      end
    end
  end

  // Buffer A write port
  assign write_valid = state == SCATTER ? scatter_write_valid : writer_valid;
  assign write_position = state == SCATTER ? scatter_write_position : writer_position;
  assign write_sample = state == SCATTER ? scatter_write_sample : writer_sample;

  inc_sequencer_scatter #(
    .UPDATE (MAX_ITERATIONS > 1)
  ) u_scatter (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .start            (scatter_start),
    .update           (iteration != ITERATION_BITS'(1)),
    .count            (observations),
    .shift            (forward_count),
    .done             (scatter_done),
    .table_valid      (table_valid),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_entry      (table_entry),
    .table_data_valid (table_data_valid),
    .table_data       (table_data),
    .read_valid       (read_valid),
    .read_ready       (read_ready),
    .read_word        (read_word),
    .read_data_valid  (read_data_valid),
    .read_data        (read_data),
    .write_valid      (scatter_write_valid),
    .write_ready      (write_ready && state == SCATTER),
    .write_position   (scatter_write_position),
    .write_sample     (scatter_write_sample)
  );

  // Hand-over to the output unit. The bank and the forward count hold for
  // the whole symbol, so the output unit's check uses them before the hand-over.
  assign out_bank = bank;
  assign out_subtract = list_count != '0;
  assign out_shift = forward_count;
  // With one iteration nothing merges, so the list count is the impulse count
  // and early_stop is never set.
  assign out_status = {5'd0, 1'b0, transform_sat, MAX_ITERATIONS > 1 && early_stop, pivot_drop, overflow,
                       MAX_ITERATIONS > 1 ? impulses : 4'(list_count), 2'(iteration)};
endmodule

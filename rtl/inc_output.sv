// Output unit: cleaned samples sat(r - sat(X << F)) to the east slice
//
// output_sat must be on beat 0 already, so it is found while pass 10 of the
// final forward transform writes B: each spectrum pair y[4w+l], y[1024+4w+l]
// meets beats w and 256 + w of the symbol, read together from both macros of
// the store bank. After the hand-over the symbol is read once more, word by
// word from the store and B, and sent. Reads are limited by credits, so a
// stalled east port never loses a response: a credit returns when its beat
// leaves the result FIFO.

module inc_output #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         symbol_valid,
  output logic         symbol_ready,
  input  logic         symbol_bank,
  input  logic [15:0]  symbol_status,
  input  logic         symbol_subtract,
  input  logic [3:0]   symbol_shift,

  input  logic         spectrum_ahead,
  input  logic [7:0]   spectrum_ahead_cycle,
  input  logic         spectrum_valid,
  input  logic [127:0] spectrum_low,
  input  logic [127:0] spectrum_high,

  output logic         b_busy,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [8:0]   read_word,
  input  logic         read_data_valid,
  input  logic [127:0] read_data,

  output logic         store_read,
  output logic         store_pair,
  output logic         store_bank,
  output logic [8:0]   store_word,
  input  logic         store_data_valid,
  input  logic [127:0] store_data,
  input  logic [127:0] store_data_high,

  output logic         bank_release,
  output logic         bank_release_id,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [144:0] out_data,

  input  logic         sent_last,
  input  logic [15:0]  sent_status,
  output logic         status_valid,
  output logic [31:0]  symbols,
  output logic [15:0]  last_status
);
  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT = POINTER + 1;

  typedef enum logic {
    IDLE,
    SEND
  } phase_t;

  phase_t              phase;
  logic                bank_q;
  logic [15:0]         status_q;
  logic                subtract_q;
  logic [3:0]          shift_q;
  logic [9:0]          issued;
  logic [9:0]          combined;
  logic [POINTER:0]    credits_used;

  logic                issue;
  logic                combine;
  logic                phase_end;

  // Saturation check, stages 1 and 2 after a spectrum pair
  logic                check_read;
  logic [3:0]          check_shift;
  logic [2:1]          check_valid;
  logic [255:0]        check_shift_result;
  logic                check_shift_overflow;
  logic [255:0]        check_shifted;
  logic                check_shift_saturated;
  logic [255:0]        check_stored;
  logic [15:0]         check_difference_overflow;
  logic [15:0]         check_overflow;
  logic                check_saturated;
  logic                shifted_clk;
  logic                stored_clk;

  // Store FIFO, ahead of buffer B's responses
  logic [127:0]        store_entries [DEPTH];
  logic [POINTER:0]    store_write_pointer;
  logic [POINTER:0]    store_read_pointer;
  logic                store_fill;
  logic                store_pending;
  logic [127:0]        store_head;
  logic                store_pop;
  logic                head_valid;
  logic [127:0]        head_data;
  logic                head_clk;

  // Shifted spectrum
  logic                shifted_valid;
  logic [127:0]        shifted;
  logic [127:0]        shift_result;

  // Combined beat
  logic [127:0]        difference;
  logic                beat_valid;
  logic [127:0]        beat_data;
  logic                beat_last;

  // Result FIFO, ahead of the east slice
  logic [144:0]        result_entries [DEPTH];
  logic [POINTER:0]    result_write_pointer;
  logic [POINTER:0]    result_read_pointer;
  logic                result_push;
  logic                result_pop;
  logic [144:0]        result_in;

  function automatic logic [15:0] shift_sat(input logic [15:0] value, input logic [3:0] amount);
    logic signed [26:0] wide;
    wide = 27'($signed(value)) <<< amount;
    if (wide > 27'sd32767) begin
      return 16'h7fff;
    end
    if (wide < -27'sd32768) begin
      return 16'h8000;
    end
    return wide[15:0];
  endfunction

  function automatic logic shift_overflow(input logic [15:0] value, input logic [3:0] amount);
    logic signed [26:0] wide;
    wide = 27'($signed(value)) <<< amount;
    return wide > 27'sd32767 || wide < -27'sd32768;
  endfunction

  function automatic logic [15:0] subtract_sat(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] wide;
    wide = {a[15], a} - {b[15], b};
    if (wide[16] != wide[15]) begin
      return wide[16] ? 16'h8000 : 16'h7fff;
    end
    return wide[15:0];
  endfunction

  function automatic logic subtract_overflow(input logic [15:0] a, input logic [15:0] b);
    logic signed [16:0] wide;
    wide = 17'($signed(a)) - 17'($signed(b));
    return wide > 17'sd32767 || wide < -17'sd32768;
  endfunction

  // Saturation check. The sequencer passes on only the final transform's
  // pass 10, and it starts that transform only with this unit idle, so the
  // store's read port is free. The bank and the forward count are the
  // sequencer's own for the symbol, valid before the hand-over.
  //
  // The pair read goes out with spectrum_ahead, exactly three cycles before
  // its spectrum pair, and the store answers three cycles after a read, so
  // both arrive in the same cycle and each is registered before the subtract.
  assign check_read = spectrum_ahead;

  always_ff @(posedge clk) begin
    if (spectrum_ahead) begin
      check_shift <= symbol_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= '0;
    end
    else begin
      check_valid <= {check_valid[1], spectrum_valid};
    end
  end

  always_comb begin
    check_shift_overflow = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      check_shift_result[16*lane +: 16] = shift_sat(spectrum_low[16*lane +: 16], check_shift);
      check_shift_result[128 + 16*lane +: 16] = shift_sat(spectrum_high[16*lane +: 16], check_shift);
      check_shift_overflow = check_shift_overflow | shift_overflow(spectrum_low[16*lane +: 16], check_shift)
                             | shift_overflow(spectrum_high[16*lane +: 16], check_shift);
    end
  end

  inc_clock_gate u_shifted_gate (
    .clk         (clk),
    .enable      (spectrum_valid),
    .test_enable (scan_en),
    .gated_clk   (shifted_clk)
  );

  always_ff @(posedge shifted_clk) begin
    check_shifted <= check_shift_result;
    check_shift_saturated <= check_shift_overflow;
  end

  inc_clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (spectrum_valid),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    check_stored <= {store_data_high, store_data};
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      check_difference_overflow[lane] = subtract_overflow(check_stored[16*lane +: 16],
                                                          check_shifted[16*lane +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid[1]) begin
      check_overflow <= check_difference_overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (symbol_valid && symbol_ready)) begin
      check_saturated <= 1'b0;
    end
    else if ((check_valid[1] && check_shift_saturated) || (check_valid[2] && check_overflow != 16'd0)) begin
      check_saturated <= 1'b1;
    end
  end

  // Hand-over, once the check has drained. An empty list subtracts zero,
  // which never saturates.
  assign symbol_ready = phase == IDLE && check_valid == '0;

  always_ff @(posedge clk) begin
    if (symbol_valid && symbol_ready) begin
      bank_q <= symbol_bank;
      status_q <= symbol_status | {5'd0, check_saturated, 10'd0};
      subtract_q <= symbol_subtract;
      shift_q <= symbol_shift;
    end
  end

  assign phase_end = combine && combined == 10'd511;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      b_busy <= 1'b0;
      bank_release <= 1'b0;
    end
    else begin
      bank_release <= 1'b0;
      if (phase == IDLE) begin
        if (symbol_valid && symbol_ready) begin
          phase <= SEND;
          b_busy <= symbol_subtract;
        end
      end
      else if (phase_end) begin
        phase <= IDLE;
        b_busy <= 1'b0;
        bank_release <= 1'b1;
      end
    end
  end

  assign bank_release_id = bank_q;

  // Reads. A credit is held from the read until its beat leaves the FIFO.
  assign issue = phase == SEND && issued != 10'd512 && credits_used != COUNT'(DEPTH)
                 && (!subtract_q || read_ready);
  assign read_valid = phase == SEND && issued != 10'd512 && credits_used != COUNT'(DEPTH)
                      && subtract_q;
  assign read_word = issued[8:0];

  // Store port, shared by the check and the send, which never overlap
  assign store_read = check_read | issue;
  assign store_pair = check_read;
  assign store_bank = check_read ? symbol_bank : bank_q;
  assign store_word = check_read ? {1'b0, spectrum_ahead_cycle} : issued[8:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= 10'd0;
      combined <= 10'd0;
      credits_used <= '0;
    end
    else begin
      if (phase_end) begin
        issued <= 10'd0;
        combined <= 10'd0;
      end
      else begin
        if (issue) begin
          issued <= issued + 10'd1;
        end
        if (combine) begin
          combined <= combined + 10'd1;
        end
      end
      credits_used <= credits_used + COUNT'(issue) - COUNT'(result_pop);
    end
  end

  // Store FIFO. Answers outside the send belong to the check.
  assign store_fill = store_data_valid & (phase == SEND);

  always_ff @(posedge clk) begin
    if (rst) begin
      store_write_pointer <= '0;
      store_read_pointer <= '0;
    end
    else begin
      if (store_fill) begin
        store_write_pointer <= store_write_pointer + 1'b1;
      end
      if (store_pop) begin
        store_read_pointer <= store_read_pointer + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_store
    logic gated_clk;
    logic [127:0] stored;

    inc_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_fill && store_write_pointer[POINTER-1:0] == POINTER'(entry)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= store_data;
    end

    assign store_entries[entry] = stored;
  end

  assign store_pending = store_write_pointer != store_read_pointer;
  assign store_head = store_entries[store_read_pointer[POINTER-1:0]];

  // Head register, so that the entry select and the subtract take a cycle each
  assign store_pop = store_pending & (~head_valid | combine);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end
    else if (store_pop) begin
      head_valid <= 1'b1;
    end
    else if (combine) begin
      head_valid <= 1'b0;
    end
  end

  inc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (store_pop),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= store_head;
  end

  // Spectrum shifted by the forward scale count
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      shift_result[16*lane +: 16] = shift_sat(read_data[16*lane +: 16], shift_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shifted_valid <= 1'b0;
    end
    else begin
      shifted_valid <= read_data_valid & b_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      shifted <= shift_result;
    end
  end

  // Combine. The store answers in three cycles and B in four, so the store
  // word is already in the head register when its spectrum word is shifted.
  assign combine = subtract_q ? shifted_valid : head_valid;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      difference[16*lane +: 16] = subtract_sat(head_data[16*lane +: 16],
                                               subtract_q ? shifted[16*lane +: 16] : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= combine;
    end
  end

  always_ff @(posedge clk) begin
    if (combine) begin
      beat_data <= difference;
      beat_last <= combined == 10'd511;
    end
  end

  // Result FIFO
  assign result_push = beat_valid;
  assign result_in = {beat_last, status_q, beat_data};
  assign result_pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_write_pointer <= '0;
      result_read_pointer <= '0;
    end
    else begin
      if (result_push) begin
        result_write_pointer <= result_write_pointer + 1'b1;
      end
      if (result_pop) begin
        result_read_pointer <= result_read_pointer + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_result
    logic gated_clk;
    logic [144:0] stored;

    inc_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_push && result_write_pointer[POINTER-1:0] == POINTER'(entry)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= result_in;
    end

    assign result_entries[entry] = stored;
  end

  assign out_valid = result_write_pointer != result_read_pointer;
  assign out_data = result_entries[result_read_pointer[POINTER-1:0]];

  // Symbol counter and status to the crossing
  always_ff @(posedge clk) begin
    if (rst) begin
      symbols <= 32'd0;
      last_status <= 16'd0;
      status_valid <= 1'b0;
    end
    else begin
      status_valid <= sent_last;
      if (sent_last) begin
        symbols <= symbols + 32'd1;
        last_status <= sent_status;
      end
    end
  end
endmodule

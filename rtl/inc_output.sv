// Output unit: cleaned samples sat(r - sat(X << F)) to the east slice
//
// A symbol with a non-empty impulse list is read twice, word by word from the
// symbol store and buffer B. The first pass only looks for saturation, since
// output_sat must be on the status word of beat 0, and the second sends the
// beats. Reads are limited by credits, so a stalled east port never loses a
// response: a credit returns when its beat leaves the result FIFO.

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

  output logic         b_busy,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [8:0]   read_word,
  input  logic         read_data_valid,
  input  logic [127:0] read_data,

  output logic         store_read,
  output logic         store_bank,
  output logic [8:0]   store_word,
  input  logic         store_data_valid,
  input  logic [127:0] store_data,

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

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    SEND
  } phase_t;

  phase_t              phase;
  logic                bank_q;
  logic [15:0]         status_q;
  logic                subtract_q;
  logic [3:0]          shift_q;
  logic                saturated;
  logic [9:0]          issued;
  logic [9:0]          combined;
  logic [POINTER:0]    credits_used;

  logic                issue;
  logic                combine;
  logic                retire_check;
  logic                phase_end;

  // Store FIFO, ahead of buffer B's responses
  logic [127:0]        store_entries [DEPTH];
  logic [POINTER:0]    store_write_pointer;
  logic [POINTER:0]    store_read_pointer;
  logic                store_pending;
  logic [127:0]        store_head;

  // Shifted spectrum
  logic                shifted_valid;
  logic [127:0]        shifted;
  logic                shifted_saturated;
  logic [127:0]        shift_result;
  logic                shift_overflow;

  // Combined beat
  logic [127:0]        difference;
  logic [7:0]          difference_overflow;
  logic                beat_valid;
  logic                beat_send;
  logic [127:0]        beat_data;
  logic                beat_last;
  logic [8:0]          beat_overflow;

  // Result FIFO, ahead of the east slice
  logic [144:0]        result_entries [DEPTH];
  logic [POINTER:0]    result_write_pointer;
  logic [POINTER:0]    result_read_pointer;
  logic                result_push;
  logic                result_pop;
  logic [144:0]        result_in;

  function automatic logic [16:0] shift_sat(input logic [15:0] value, input logic [3:0] amount);
    logic signed [26:0] wide;
    wide = 27'($signed(value)) <<< amount;
    if (wide > 27'sd32767) begin
      return {1'b1, 16'h7fff};
    end
    if (wide < -27'sd32768) begin
      return {1'b1, 16'h8000};
    end
    return {1'b0, wide[15:0]};
  endfunction

  function automatic logic [16:0] subtract_sat(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] wide;
    wide = {a[15], a} - {b[15], b};
    if (wide[16] != wide[15]) begin
      return {1'b1, wide[16] ? 16'h8000 : 16'h7fff};
    end
    return {1'b0, wide[15:0]};
  endfunction

  // Hand-over
  assign symbol_ready = phase == IDLE;

  always_ff @(posedge clk) begin
    if (symbol_valid && symbol_ready) begin
      bank_q <= symbol_bank;
      status_q <= symbol_status;
      subtract_q <= symbol_subtract;
      shift_q <= symbol_shift;
    end
  end

  assign phase_end = combine && combined == 10'd511;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      b_busy <= 1'b0;
      saturated <= 1'b0;
      bank_release <= 1'b0;
    end
    else begin
      bank_release <= 1'b0;
      if (retire_check && beat_overflow != 9'd0) begin
        saturated <= 1'b1;
      end
      case (phase)
        IDLE: begin
          if (symbol_valid) begin
            phase <= symbol_subtract ? CHECK : SEND;
            b_busy <= symbol_subtract;
            saturated <= 1'b0;
          end
        end
        CHECK: begin
          if (phase_end) begin
            phase <= SEND;
          end
        end
        default: begin
          if (phase_end) begin
            phase <= IDLE;
            b_busy <= 1'b0;
            bank_release <= 1'b1;
          end
        end
      endcase
    end
  end

  assign bank_release_id = bank_q;

  // Reads. A credit is held from the read to the end of its beat: the check
  // ends at the combined beat, the send when the beat leaves the FIFO.
  assign issue = phase != IDLE && issued != 10'd512 && credits_used != COUNT'(DEPTH)
                 && (!subtract_q || read_ready);
  assign read_valid = phase != IDLE && issued != 10'd512 && credits_used != COUNT'(DEPTH)
                      && subtract_q;
  assign read_word = issued[8:0];
  assign store_read = issue;
  assign store_bank = bank_q;
  assign store_word = issued[8:0];

  assign retire_check = beat_valid & ~beat_send;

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
      credits_used <= credits_used + COUNT'(issue) - COUNT'(retire_check)
                      - COUNT'(result_pop);
    end
  end

  // Store FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      store_write_pointer <= '0;
      store_read_pointer <= '0;
    end
    else begin
      if (store_data_valid) begin
        store_write_pointer <= store_write_pointer + 1'b1;
      end
      if (combine) begin
        store_read_pointer <= store_read_pointer + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_store
    logic gated_clk;
    logic [127:0] stored;

    inc_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_data_valid && store_write_pointer[POINTER-1:0] == POINTER'(entry)),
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

  // Spectrum shifted by the forward scale count
  always_comb begin
    shift_overflow = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      logic [16:0] component;
      component = shift_sat(read_data[16*lane +: 16], shift_q);
      shift_result[16*lane +: 16] = component[15:0];
      shift_overflow = shift_overflow | component[16];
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
      shifted_saturated <= shift_overflow;
    end
  end

  // Combine. The store answers in three cycles and B in no fewer, so the
  // store word is always queued when its spectrum word arrives.
  assign combine = subtract_q ? shifted_valid : (store_pending && phase == SEND);

  // The saturation flags are ORed after the beat register, off the subtract's path
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [16:0] component;
      component = subtract_sat(store_head[16*lane +: 16], subtract_q ? shifted[16*lane +: 16] : 16'd0);
      difference[16*lane +: 16] = component[15:0];
      difference_overflow[lane] = component[16];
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
      beat_send <= phase == SEND;
      beat_overflow <= {subtract_q & shifted_saturated, difference_overflow};
    end
  end

  // Result FIFO
  assign result_push = beat_valid & beat_send;
  assign result_in = {beat_last, status_q | {5'd0, saturated, 10'd0}, beat_data};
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

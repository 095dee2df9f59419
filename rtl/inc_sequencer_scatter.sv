// Scatter and residual update: table entries into buffer A at bitrev(k)
//
// Entries are read from the observation table in order and written to A. In
// an update, each entry first reads the word of B that holds X_new[k],
// subtracts sat(X_new[k] << F) with saturation, and is written back to the
// table as well as to A. At most DEPTH entries are in flight, which bounds
// both queues, since the table and B answer without backpressure.

module inc_sequencer_scatter #(
  parameter int DEPTH = 8,
  parameter bit UPDATE = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic         update,
  input  logic [8:0]   count,
  input  logic [3:0]   shift,
  output logic         done,

  output logic         table_valid,
  output logic         table_write,
  output logic [7:0]   table_index,
  output logic [42:0]  table_entry,
  input  logic         table_data_valid,
  input  logic [42:0]  table_data,

  output logic         read_valid,
  input  logic         read_ready,
  output logic [8:0]   read_word,
  input  logic         read_data_valid,
  input  logic [127:0] read_data,

  output logic         write_valid,
  input  logic         write_ready,
  output logic [10:0]  write_position,
  output logic [31:0]  write_sample
);
  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT = POINTER + 1;

  logic             active;
  logic             update_q;
  logic             updating;
  logic [8:0]       count_q;
  logic [3:0]       shift_q;
  logic [8:0]       requested;
  logic [7:0]       retired;
  logic [COUNT-1:0] in_flight;

  // Entries ready for A and the table
  logic [42:0]      results [DEPTH];
  logic [COUNT-1:0] result_write;
  logic [COUNT-1:0] result_read;
  logic             updated_valid;
  logic [42:0]      updated_entry;
  logic             result_push;
  logic [42:0]      result_in;
  logic [42:0]      result_head;
  logic             result_ready;
  logic             head_in_a;
  logic             head_in_table;

  logic             table_read;
  logic             write_taken;
  logic             retire;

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

  function automatic logic [15:0] subtract_sat(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] wide;
    wide = {a[15], a} - {b[15], b};
    if (wide[16] != wide[15]) begin
      return wide[16] ? 16'h8000 : 16'h7fff;
    end
    return wide[15:0];
  endfunction

  function automatic logic [10:0] bitrev(input logic [10:0] value);
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      bitrev[bit_index] = value[10 - bit_index];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (start) begin
      update_q <= update;
      count_q <= count;
      shift_q <= shift;
    end
  end

  // With UPDATE clear no update is built, and the entries go straight to A.
  assign updating = UPDATE && update_q;

  // Table port: a write-back goes first, so the result queue keeps moving
  assign result_ready = result_write != result_read;
  assign result_head = results[result_read[POINTER-1:0]];
  assign table_write = updating & result_ready & ~head_in_table;
  assign table_read = active && !table_write && requested != count_q
                      && in_flight != COUNT'(DEPTH);
  assign table_valid = table_write | table_read;
  assign table_index = table_write ? retired : requested[7:0];
  assign table_entry = result_head;

  // Write into A
  assign write_valid = result_ready & ~head_in_a;
  assign write_position = bitrev(result_head[42:32]);
  assign write_sample = result_head[31:0];
  assign write_taken = write_valid & write_ready;
  assign retire = result_ready && (head_in_a || write_taken)
                  && (!updating || head_in_table || table_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      done <= 1'b0;
      requested <= 9'd0;
      retired <= 8'd0;
      in_flight <= '0;
      head_in_a <= 1'b0;
      head_in_table <= 1'b0;
    end
    else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        requested <= 9'd0;
        retired <= 8'd0;
      end
      else if (active && requested == count_q && in_flight == '0) begin
        active <= 1'b0;
        done <= 1'b1;
      end
      else begin
        if (table_read) begin
          requested <= requested + 9'd1;
        end
        if (retire) begin
          retired <= retired + 8'd1;
        end
      end
      in_flight <= in_flight + COUNT'(table_read) - COUNT'(retire);

      if (retire) begin
        head_in_a <= 1'b0;
        head_in_table <= 1'b0;
      end
      else begin
        if (write_taken) begin
          head_in_a <= 1'b1;
        end
        if (table_write) begin
          head_in_table <= 1'b1;
        end
      end
    end
  end

  // Residual update
  if (UPDATE) begin : gen_update
    // Entries waiting for their word of B
    logic [42:0]      pending [DEPTH];
    logic [COUNT-1:0] pending_write;
    logic [COUNT-1:0] pending_issue;
    logic [COUNT-1:0] pending_read;
    logic [42:0]      pending_head;

    // Shifted spectrum sample
    logic             shifted_valid;
    logic [42:0]      shifted_entry;
    logic [31:0]      shifted_sample;
    logic [31:0]      spectrum_sample;
    logic             update_clk;

    // Pending queue, filled by table answers, read from B in order
    always_ff @(posedge clk) begin
      if (rst) begin
        pending_write <= '0;
        pending_issue <= '0;
        pending_read <= '0;
      end
      else begin
        if (table_data_valid && updating) begin
          pending_write <= pending_write + 1'b1;
        end
        if (read_valid && read_ready) begin
          pending_issue <= pending_issue + 1'b1;
        end
        if (read_data_valid) begin
          pending_read <= pending_read + 1'b1;
        end
      end
    end

    // Entries and samples, clocked only on their own loads
    inc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((table_data_valid & updating) | read_data_valid | shifted_valid),
      .test_enable (scan_en),
      .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk) begin
      if (table_data_valid && updating) begin
        pending[pending_write[POINTER-1:0]] <= table_data;
      end
    end

    assign read_valid = pending_issue != pending_write;
    assign read_word = pending[pending_issue[POINTER-1:0]][42:34];
    assign pending_head = pending[pending_read[POINTER-1:0]];

    // Update: lane k[1:0] of the B word, shifted, then subtracted
    assign spectrum_sample = read_data[32*pending_head[33:32] +: 32];

    always_ff @(posedge clk) begin
      if (rst) begin
        shifted_valid <= 1'b0;
      end
      else begin
        shifted_valid <= read_data_valid;
      end
    end

    always_ff @(posedge update_clk) begin
      if (read_data_valid) begin
        shifted_entry <= pending_head;
        shifted_sample <= {shift_sat(spectrum_sample[31:16], shift_q), shift_sat(spectrum_sample[15:0], shift_q)};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        updated_valid <= 1'b0;
      end
      else begin
        updated_valid <= shifted_valid;
      end
    end

    always_ff @(posedge update_clk) begin
      if (shifted_valid) begin
        updated_entry <= {shifted_entry[42:32],
                          subtract_sat(shifted_entry[31:16], shifted_sample[31:16]),
                          subtract_sat(shifted_entry[15:0], shifted_sample[15:0])};
      end
    end
  end
  else begin : gen_no_update
    assign read_valid = 1'b0;
    assign read_word = 9'd0;
    assign updated_valid = 1'b0;
    assign updated_entry = '0;
  end

  // Result queue
  assign result_push = updating ? updated_valid : table_data_valid;
  assign result_in = updating ? updated_entry : table_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_write <= '0;
      result_read <= '0;
    end
    else begin
      if (result_push) begin
        result_write <= result_write + 1'b1;
      end
      if (retire) begin
        result_read <= result_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_push) begin
      results[result_write[POINTER-1:0]] <= result_in;
    end
  end
endmodule

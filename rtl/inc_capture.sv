// Capture: framing, symbol store writes and the observation queue
//
// Every beat of a symbol goes to the capture bank of the symbol store, and
// its pilot and null subcarriers become observations (sat(r - p) or r, with
// the subcarrier index). A beat's observations wait in a four-slot queue that
// writes one table entry a cycle, and a new beat is taken only when the queue
// will be empty. A symbol whose tlast lands on beat 511 is handed to the
// sequencer once its last entry is written, and the capture bank then swaps.

module inc_capture (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [264:0] in_data,

  output logic         store_write,
  output logic         store_bank,
  output logic [8:0]   store_word,
  output logic [127:0] store_data,

  output logic         table_write,
  output logic         table_bank,
  output logic [7:0]   table_index,
  output logic [42:0]  table_entry,

  output logic         symbol_valid,
  input  logic         symbol_take,
  output logic         symbol_bank,
  output logic [8:0]   symbol_observations,
  output logic         symbol_overflow,

  input  logic         bank_release,
  input  logic         bank_release_id,
  output logic [15:0]  discards
);
  localparam int TABLE_SIZE = 256;

  logic         bank;
  logic [1:0]   bank_busy;
  logic [8:0]   beat;
  logic         skipping;
  logic         finishing;
  logic [8:0]   kept;
  logic         overflow;
  logic [7:0]   next_entry;

  logic [3:0]   queue_valid;
  logic [10:0]  queue_index [4];
  logic [31:0]  queue_residual [4];

  logic         accept;
  logic         last;
  logic [7:0]   classes;
  logic         queue_room;
  logic         symbol_done;
  logic         symbol_bad;
  logic [3:0]   observed;
  logic [3:0]   keep;
  logic [2:0]   keep_count;
  logic [31:0]  residual [4];
  logic [1:0]   drain_slot;

  function automatic logic [15:0] subtract_sat(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] difference;
    difference = {a[15], a} - {b[15], b};
    if (difference[16] != difference[15]) begin
      return difference[16] ? 16'h8000 : 16'h7fff;
    end
    return difference[15:0];
  endfunction

  assign last = in_data[264];
  assign classes = in_data[263:256];

  // Queue room: the slot drained this cycle may be the last one
  assign queue_room = (queue_valid & (queue_valid - 4'd1)) == 4'd0;
  assign in_ready = queue_room & ~finishing & ~symbol_valid & ~bank_busy[bank];
  assign accept = in_valid & in_ready;

  // Framing
  assign symbol_done = accept & ~skipping & last & (beat == 9'd511);
  assign symbol_bad = accept & ~skipping & (last ^ (beat == 9'd511));

  // Residuals and the observations kept
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] sample;
      logic [31:0] pilot;
      sample = in_data[32*lane +: 32];
      pilot = in_data[128 + 32*lane +: 32];
      observed[lane] = classes[2*lane +: 2] == 2'd1 || classes[2*lane +: 2] == 2'd2;
      if (classes[2*lane +: 2] == 2'd1) begin
        residual[lane] = {subtract_sat(sample[31:16], pilot[31:16]), subtract_sat(sample[15:0], pilot[15:0])};
      end
      else begin
        residual[lane] = sample;
      end
    end
  end

  // Lane l is kept while kept plus the observations below it stays under 256,
  // which compares kept with a constant instead of adding first.
  always_comb begin
    logic [1:0] below;
    below = 2'd0;
    keep_count = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      keep[lane] = observed[lane] && kept < 9'(TABLE_SIZE - int'(below));
      below = below + 2'(observed[lane]);
      keep_count = keep_count + 3'(keep[lane]);
    end
  end

  // Symbol store write
  assign store_write = accept & ~skipping;
  assign store_bank = bank;
  assign store_word = beat;
  assign store_data = in_data[127:0];

  // Table write, lowest queued slot first
  always_comb begin
    drain_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (queue_valid[slot]) begin
        drain_slot = 2'(slot);
      end
    end
  end

  assign table_write = |queue_valid;
  assign table_bank = bank;
  assign table_index = next_entry;
  assign table_entry = {queue_index[drain_slot], queue_residual[drain_slot]};

  // Queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 4'd0;
    end
    else if (symbol_bad) begin
      queue_valid <= 4'd0;
    end
    else if (accept && !skipping) begin
      queue_valid <= keep;
    end
    else begin
      queue_valid[drain_slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int lane = 0; lane < 4; lane++) begin
        queue_index[lane] <= {beat, 2'(lane)};
        queue_residual[lane] <= residual[lane];
      end
    end
  end

  // Beat counter and symbol state
  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 9'd0;
      skipping <= 1'b0;
      finishing <= 1'b0;
      kept <= 9'd0;
      overflow <= 1'b0;
      next_entry <= 8'd0;
      discards <= 16'd0;
    end
    else begin
      if (table_write) begin
        next_entry <= next_entry + 8'd1;
      end

      if (accept && !skipping) begin
        beat <= beat + 9'd1;
        kept <= kept + 9'(keep_count);
        if (observed != keep) begin
          overflow <= 1'b1;
        end
      end

      // A bad tlast restarts the count, a missing one skips to the next tlast
      if (accept && skipping) begin
        beat <= 9'd0;
        skipping <= ~last;
      end
      if (symbol_bad) begin
        beat <= 9'd0;
        skipping <= ~last;
        kept <= 9'd0;
        overflow <= 1'b0;
        next_entry <= 8'd0;
        discards <= discards + 16'd1;
      end
      if (symbol_done) begin
        finishing <= 1'b1;
      end

      if (finishing && queue_valid == 4'd0) begin
        finishing <= 1'b0;
        beat <= 9'd0;
        kept <= 9'd0;
        overflow <= 1'b0;
        next_entry <= 8'd0;
      end
    end
  end

  // Hand-over and bank swap
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_valid <= 1'b0;
      bank <= 1'b0;
      bank_busy <= 2'b00;
    end
    else begin
      if (symbol_take) begin
        symbol_valid <= 1'b0;
      end
      if (bank_release) begin
        bank_busy[bank_release_id] <= 1'b0;
      end
      if (finishing && queue_valid == 4'd0) begin
        symbol_valid <= 1'b1;
        bank_busy[bank] <= 1'b1;
        bank <= ~bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finishing && queue_valid == 4'd0) begin
      symbol_bank <= bank;
      symbol_observations <= kept;
      symbol_overflow <= overflow;
    end
  end
endmodule

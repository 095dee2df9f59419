// Peak locator on the last inverse pass
//
// Cycle w of pass 10 brings group w on the low stream and group 256 + w on
// the high stream. We turn each sample into |I| + |Q| and decide both groups
// of a cycle once the next cycle has brought their right neighbours. Groups
// 255 and 511 follow the last beat, and groups 0 and 256 come last because
// their left neighbours are positions 2047 and 1023.

module inc_peak (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [16:0]  threshold,
  input  logic [7:0]   spacing,
  input  logic         in_valid,
  input  logic [7:0]   in_cycle,
  input  logic [127:0] in_low,
  input  logic [127:0] in_high,
  output logic         done,
  output logic [2:0]   count,
  output logic [43:0]  positions
);
  logic              locator_clk;
  logic              beat_clk;
  logic              active;
  logic [16:0]       threshold_held;
  logic [7:0]        spacing_held;

  // Input and levels
  logic              beat_valid;
  logic [7:0]        beat_cycle;
  logic [127:0]      beat_low;
  logic [127:0]      beat_high;
  logic              level_valid;
  logic [7:0]        level_cycle;
  logic [3:0][16:0]  level_low;
  logic [3:0][16:0]  level_high;

  // Window
  logic [3:0][16:0]  previous_low;
  logic [3:0][16:0]  previous_high;
  logic [16:0]       left_low;
  logic [16:0]       left_high;
  logic [3:0][16:0]  first_low;
  logic [3:0][16:0]  first_high;
  logic [16:0]       second_low;
  logic [16:0]       second_high;
  logic              tail_first;
  logic              tail_last;

  // Group jobs
  logic              job_valid;
  logic [7:0]        job_group;
  logic [16:0]       job_right_low;
  logic [16:0]       job_right_high;
  logic              marked_last;
  logic              candidate_last;

  // Candidates
  logic              low_valid;
  logic [10:0]       low_position;
  logic [16:0]       low_level;
  logic              high_valid;
  logic [10:0]       high_position;
  logic [16:0]       high_level;

  function automatic logic [16:0] magnitude(input logic [31:0] sample);
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    in_phase = sample[15:0] ^ {16{sample[15]}};
    quadrature = sample[31:16] ^ {16{sample[31]}};
    magnitude = {1'b0, in_phase} + {1'b0, quadrature} + 17'(sample[15]) + 17'(sample[31]);
  endfunction

  // The locator is clocked from the start to the done of pass 10. Its
  // pipeline has settled by done, so nothing under the gate moves after it.
  always_ff @(posedge locator_clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  inc_clock_gate u_locator_gate (
    .clk         (clk),
    .enable      (rst | start | active),
    .test_enable (scan_en),
    .gated_clk   (locator_clk)
  );

  // Settings for the pass
  always_ff @(posedge locator_clk) begin
    if (start) begin
      threshold_held <= threshold;
      spacing_held <= spacing;
    end
  end

  // Input register
  always_ff @(posedge locator_clk) begin
    if (rst | start) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  inc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (in_valid) begin
      beat_cycle <= in_cycle;
      beat_low <= in_low;
      beat_high <= in_high;
    end
  end

  // Levels
  always_ff @(posedge locator_clk) begin
    if (rst | start) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= beat_valid;
    end
  end

  always_ff @(posedge locator_clk) begin
    if (beat_valid) begin
      level_cycle <= beat_cycle;
      for (int lane = 0; lane < 4; lane++) begin
        level_low[lane] <= magnitude(beat_low[32 * lane +: 32]);
        level_high[lane] <= magnitude(beat_high[32 * lane +: 32]);
      end
    end
  end

  // Window
  // The levels of cycle 0 and the first level of cycle 1 are kept for the
  // groups that close the pass. After group 255 the window takes them, with
  // positions 2047 and 1023 as the left neighbours, so that every job reads
  // its levels straight from the window.
  always_ff @(posedge locator_clk) begin
    if (level_valid) begin
      previous_low <= level_low;
      previous_high <= level_high;
      left_low <= previous_low[3];
      left_high <= previous_high[3];
    end else if (tail_first) begin
      previous_low <= first_low;
      previous_high <= first_high;
      left_low <= previous_high[3];
      left_high <= previous_low[3];
    end
    if (level_valid & (level_cycle == 8'd0)) begin
      first_low <= level_low;
      first_high <= level_high;
    end
    if (level_valid & (level_cycle == 8'd1)) begin
      second_low <= level_low[0];
      second_high <= level_high[0];
    end
  end

  always_ff @(posedge locator_clk) begin
    if (rst | start) begin
      tail_first <= 1'b0;
      tail_last <= 1'b0;
    end else begin
      tail_first <= level_valid & (level_cycle == 8'd255);
      tail_last <= tail_first;
    end
  end

  // Group jobs
  // The low stream's last group has position 1024 as its right neighbour and
  // the high stream's has position 0, so the tail jobs cross the streams.
  assign job_valid = (level_valid & (level_cycle >= 8'd2)) | tail_first | tail_last;

  always_comb begin
    if (tail_last) begin
      job_group = 8'd0;
      job_right_low = second_low;
      job_right_high = second_high;
    end else if (tail_first) begin
      job_group = 8'd255;
      job_right_low = first_high[0];
      job_right_high = first_low[0];
    end else begin
      job_group = level_cycle - 8'd1;
      job_right_low = level_low[0];
      job_right_high = level_high[0];
    end
  end

  inc_peak_group #(.UPPER(1'b0)) u_group_low (
    .clk                (locator_clk),
    .rst                (rst),
    .clear              (start),
    .threshold          (threshold_held),
    .job_valid          (job_valid),
    .job_group          (job_group),
    .left               (left_low),
    .levels             (previous_low),
    .right              (job_right_low),
    .candidate_valid    (low_valid),
    .candidate_position (low_position),
    .candidate_level    (low_level)
  );

  inc_peak_group #(.UPPER(1'b1)) u_group_high (
    .clk                (locator_clk),
    .rst                (rst),
    .clear              (start),
    .threshold          (threshold_held),
    .job_valid          (job_valid),
    .job_group          (job_group),
    .left               (left_high),
    .levels             (previous_high),
    .right              (job_right_high),
    .candidate_valid    (high_valid),
    .candidate_position (high_position),
    .candidate_level    (high_level)
  );

  // The closing job is marked through the two group stages.
  always_ff @(posedge locator_clk) begin
    if (rst | start) begin
      marked_last <= 1'b0;
      candidate_last <= 1'b0;
    end else begin
      marked_last <= tail_last;
      candidate_last <= marked_last;
    end
  end

  inc_peak_list u_list (
    .clk                (locator_clk),
    .rst                (rst),
    .clear              (start),
    .spacing            (spacing_held),
    .next_last          (candidate_last),
    .next_low_valid     (low_valid),
    .next_low_position  (low_position),
    .next_low_level     (low_level),
    .next_high_valid    (high_valid),
    .next_high_position (high_position),
    .next_high_level    (high_level),
    .done               (done),
    .count              (count),
    .positions          (positions)
  );
endmodule

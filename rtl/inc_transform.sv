// Transform engine: two or four butterfly lanes between buffers A and B
//
// A pass takes 256 steps. Each step reads one word of each half of its
// source, runs the eight samples through the lanes, and writes one word to
// each half of its destination nine cycles after the read. Four lanes take a
// step a cycle, two lanes take two cycles. Between passes the engine writes
// samples into A (read, merge and write, with a flag a word so that a cleared
// word reads as zero), reads B in natural order, and lends its twiddle
// generators and multipliers to the fit.

module inc_transform #(
  parameter int LANES
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pass_start,
  input  logic [3:0]   pass_index,
  input  logic         pass_inverse,
  input  logic         pass_shift,
  output logic         pass_busy,
  output logic         pass_done,
  output logic         pass_saturated,

  output logic         peak_ahead,
  output logic [7:0]   peak_ahead_cycle,
  output logic         peak_valid,
  output logic [7:0]   peak_cycle,
  output logic [127:0] peak_low,
  output logic [127:0] peak_high,

  input  logic         clear_a,
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [10:0]  write_position,
  input  logic [31:0]  write_sample,
  input  logic         read_valid,
  output logic         read_ready,
  input  logic [8:0]   read_word,
  output logic         read_data_valid,
  output logic [127:0] read_data,

  input  logic         fit_valid,
  input  logic [43:0]  fit_angle,
  input  logic [127:0] fit_operand,
  output logic         fit_out_valid,
  output logic [143:0] fit_twiddle,
  output logic [279:0] fit_product
);
  // Pass state
  logic       pass_begin;
  logic       pass_reading;
  logic       pass_phase;
  logic       pass_last;
  logic [7:0] pass_word;
  logic       source_b;
  logic       inverse_q;
  logic       scale_q;
  logic       peak_pass;
  logic [9:0] angle_mask;
  logic [8:1] stage_valid;
  logic [8:1] stage_phase;
  logic [8:1] stage_last;
  logic [7:0] word_s1;
  logic       first_half_s1;
  logic       first_half_s2;
  logic       first_half_s3;
  logic [7:0] ahead_word;
  logic [7:0] write_word;
  logic       saturation_seen;
  logic       pass_read_a;
  logic       pass_read_b;
  logic       pass_write_a;
  logic       pass_write_b;

  // Buffer ports, index 0 for _lo and 1 for _hi
  logic         a_ce [2];
  logic         a_we [2];
  logic [7:0]   a_addr [2];
  logic [127:0] a_wdata [2];
  logic [127:0] a_rdata [2];
  logic         b_ce [2];
  logic         b_we [2];
  logic [7:0]   b_addr [2];
  logic [127:0] b_wdata [2];
  logic [127:0] b_rdata [2];
  logic         a_ce_next [2];
  logic         a_we_next [2];
  logic [7:0]   a_addr_next [2];
  logic [127:0] a_wdata_next [2];
  logic         b_ce_next [2];
  logic         b_we_next [2];
  logic [7:0]   b_addr_next [2];
  logic [7:0]   pass_read_addr [2];
  logic [127:0] pass_wdata [2];
  logic         a_wdata_clk [2];
  logic         b_wdata_clk [2];

  // Flags of A
  logic [255:0] flags [2];
  logic         flag_s2 [2];
  logic         flag_s3 [2];
  logic [127:0] a_visible [2];
  logic         flags_clk [2];

  // Sample writes
  logic         write_accept;
  logic         write_half;
  logic         accepted_d1;
  logic         accepted_d2;
  logic         accepted_d3;
  logic         sample_valid_s1;
  logic         sample_valid_s2;
  logic         sample_valid_s3;
  logic         merge_write;
  logic         sample_half_s1;
  logic         sample_half_s2;
  logic         sample_half_s3;
  logic [9:0]   sample_place_s1;
  logic [9:0]   sample_place_s2;
  logic [9:0]   sample_place_s3;
  logic [31:0]  sample_data_s1;
  logic [31:0]  sample_data_s2;
  logic [31:0]  sample_data_s3;
  logic         forward_valid;
  logic         forward_half;
  logic [7:0]   forward_addr;
  logic [127:0] forward_data;
  logic         forward_hit;
  logic [127:0] merge_old;
  logic [127:0] merged;
  logic         sample_clk;

  // Reads of B
  logic         read_accept;
  logic         read_half;
  logic         read_valid_s1;
  logic         read_valid_s2;
  logic         read_valid_s3;
  logic         read_half_s1;
  logic         read_half_s2;
  logic         read_half_s3;
  logic         read_clk;

  // Fit
  logic         fit_valid_s1;
  logic         fit_valid_s2;
  logic         fit_valid_s3;
  logic         fit_valid_s4;
  logic [127:0] fit_operand_s1;
  logic [127:0] fit_operand_s2;
  logic         fit_upper_s1;
  logic         fit_upper_s3;
  logic         fit_valid_last;
  logic [10:0]  fit_lane_angle [LANES];
  logic [31:0]  fit_lane_operand [LANES];
  logic [35:0]  fit_twiddle_s4 [LANES];
  logic [35:0]  fit_twiddle_s5 [LANES];
  logic [36*LANES-1:0] lanes_twiddle;
  logic [70*LANES-1:0] lanes_product;
  logic         fit_clk;

  // Lanes
  logic [127:0]       source_first;
  logic [127:0]       source_second;
  logic [127:0]       source_lo;
  logic [127:0]       source_hi;
  logic [127:0]       top_word;
  logic [127:0]       bottom_word;
  logic [32*LANES-1:0] lanes_top;
  logic [32*LANES-1:0] lanes_bottom;
  logic               lanes_saturated;
  logic               twiddle_load;
  logic               twiddle_conjugate;

  logic [10:0]        twiddle_angle [LANES];
  logic signed [17:0] twiddle_cos [LANES];
  logic signed [17:0] twiddle_sin [LANES];
  logic [31:0]        lane_even [LANES];
  logic [31:0]        lane_odd [LANES];
  logic signed [34:0] lane_product_re [LANES];
  logic signed [34:0] lane_product_im [LANES];
  logic [31:0]        lane_top [LANES];
  logic [31:0]        lane_bottom [LANES];
  logic               lane_saturated [LANES];

  // Pass sequence. pass_busy falls in the cycle of pass_done, while the
  // last words are written, because any access taken then comes later.
  assign pass_busy = pass_reading | (|stage_valid);
  assign pass_begin = pass_start & ~pass_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_reading <= 1'b0;
      pass_word <= 8'd0;
    end
    else if (pass_begin) begin
      pass_reading <= 1'b1;
      pass_word <= 8'd0;
    end
    else if (pass_reading) begin
      pass_reading <= pass_word != 8'd255 || !pass_last;
      if (pass_last) begin
        pass_word <= pass_word + 8'd1;
      end
    end
  end

  // Steps of two cycles. Two lanes take butterflies 0 and 1 of a step in its
  // first cycle (phase 0) and 2 and 3 in its second, so a step reads its
  // words in phase 0 and writes in phase 1.
  if (LANES == 2) begin : gen_two_cycle_steps
    always_ff @(posedge clk) begin
      if (rst || pass_begin) begin
        pass_phase <= 1'b0;
      end
      else if (pass_reading) begin
        pass_phase <= ~pass_phase;
      end
    end

    always_ff @(posedge clk) begin
      stage_phase <= {stage_phase[7:1], pass_phase};
    end

    assign pass_last = pass_phase;
    assign stage_last = stage_phase;
  end
  else begin : gen_one_cycle_steps
    assign pass_phase = 1'b0;
    assign pass_last = 1'b1;
    assign stage_phase = '0;
    assign stage_last = '1;
  end

  always_ff @(posedge clk) begin
    if (pass_begin) begin
      source_b <= pass_index[0];
      inverse_q <= pass_inverse;
      scale_q <= pass_shift;
      peak_pass <= pass_index == 4'd10;
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        angle_mask[bit_index] <= 5'(bit_index) + 5'(pass_index) >= 5'd10;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[7:1], pass_reading};
    end
  end

  always_ff @(posedge clk) begin
    word_s1 <= pass_word;
    first_half_s1 <= pass_word[7] ^ pass_phase;
    first_half_s2 <= first_half_s1;
    first_half_s3 <= first_half_s2;
  end

  // Every pass has 256 words, so both counters wrap to 0 at its end
  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_word <= 8'd0;
      write_word <= 8'd0;
    end
    else begin
      if (stage_valid[5] && stage_last[5]) begin
        ahead_word <= ahead_word + 8'd1;
      end
      if (stage_valid[8] && stage_last[8]) begin
        write_word <= write_word + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done <= 1'b0;
      peak_ahead <= 1'b0;
      peak_valid <= 1'b0;
      saturation_seen <= 1'b0;
    end
    else begin
      pass_done <= stage_valid[8] && stage_last[8] && write_word == 8'd255;
      peak_ahead <= stage_valid[4] & stage_last[4] & peak_pass;
      peak_valid <= stage_valid[7] & stage_last[7] & peak_pass;
      if (pass_begin) begin
        saturation_seen <= 1'b0;
      end
      else if (stage_valid[8]) begin
        saturation_seen <= saturation_seen | lanes_saturated;
      end
    end
  end

  assign pass_saturated = saturation_seen;
  assign peak_ahead_cycle = ahead_word;
  assign peak_cycle = write_word;
  assign pass_read_a = pass_reading & ~pass_phase & ~source_b;
  assign pass_read_b = pass_reading & ~pass_phase & source_b;
  assign pass_write_a = stage_valid[8] & stage_last[8] & source_b;
  assign pass_write_b = stage_valid[8] & stage_last[8] & ~source_b;

  // Half w[7] holds x[8w..8w+3] at word {w[6:0], 0}, the other half
  // x[8w+4..8w+7] at word {w[6:0], 1}.
  assign pass_read_addr[0] = {pass_word[6:0], pass_word[7]};
  assign pass_read_addr[1] = {pass_word[6:0], ~pass_word[7]};

  // Outputs y[4w+l] go to half w[0], y[1024+4w+l] to the other
  always_comb begin
    lanes_saturated = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_top[32*lane +: 32] = lane_top[lane];
      lanes_bottom[32*lane +: 32] = lane_bottom[lane];
      lanes_saturated = lanes_saturated | lane_saturated[lane];
    end
  end

  // Two lanes hold the outputs of phase 0 for the word written in phase 1
  if (LANES == 2) begin : gen_two_lane_words
    logic [63:0] top_first;
    logic [63:0] bottom_first;

    always_ff @(posedge clk) begin
      top_first <= lanes_top;
      bottom_first <= lanes_bottom;
    end

    assign top_word = {lanes_top, top_first};
    assign bottom_word = {lanes_bottom, bottom_first};
  end
  else begin : gen_four_lane_words
    assign top_word = lanes_top;
    assign bottom_word = lanes_bottom;
  end

  assign pass_wdata[0] = write_word[0] ? bottom_word : top_word;
  assign pass_wdata[1] = write_word[0] ? top_word : bottom_word;
  assign peak_low = top_word;
  assign peak_high = bottom_word;

  // Sample write acceptance. A write reads its word one cycle after it is
  // taken and writes it back three cycles later, so a second write must not
  // be taken one or three cycles after the first, or the two accesses meet.
  assign write_accept = write_valid & write_ready;
  assign write_ready = ~pass_busy & ~accepted_d1 & ~accepted_d3;
  assign write_half = write_position[10] ^ write_position[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_d1 <= 1'b0;
      accepted_d2 <= 1'b0;
      accepted_d3 <= 1'b0;
    end
    else begin
      accepted_d1 <= write_accept;
      accepted_d2 <= accepted_d1;
      accepted_d3 <= accepted_d2;
    end
  end

  // A clear drops the writes still in flight, and one already written loses
  // its flag. A write taken in the same cycle as the clear lands after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid_s1 <= 1'b0;
      sample_valid_s2 <= 1'b0;
      sample_valid_s3 <= 1'b0;
    end
    else begin
      sample_valid_s1 <= write_accept;
      sample_valid_s2 <= sample_valid_s1 & ~clear_a;
      sample_valid_s3 <= sample_valid_s2 & ~clear_a;
    end
  end

  assign merge_write = sample_valid_s3 & ~clear_a;

  // Sample and forward registers, clocked while a write is offered or in flight
  inc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (write_valid | sample_valid_s1 | sample_valid_s2 | sample_valid_s3),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (write_accept) begin
      sample_half_s1 <= write_half;
      sample_place_s1 <= write_position[9:0];
      sample_data_s1 <= write_sample;
    end
    if (sample_valid_s1) begin
      sample_half_s2 <= sample_half_s1;
      sample_place_s2 <= sample_place_s1;
      sample_data_s2 <= sample_data_s1;
    end
    if (sample_valid_s2) begin
      sample_half_s3 <= sample_half_s2;
      sample_place_s3 <= sample_place_s2;
      sample_data_s3 <= sample_data_s2;
    end
  end

  // Merge. The word written two cycles earlier may not have reached the
  // macro when this one was read, so the last merged word is forwarded.
  assign forward_hit = forward_valid && forward_half == sample_half_s3
                       && forward_addr == sample_place_s3[9:2];
  assign merge_old = forward_hit ? forward_data : a_visible[sample_half_s3];

  // The lane is picked by a compare per lane rather than a variable part
  // select on the left, which Yosys writes back as a select at a negative
  // offset that Verilator reads as offset 0.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (sample_place_s3[1:0] == 2'(slot)) begin
        merged[32*slot +: 32] = sample_data_s3;
      end
      else begin
        merged[32*slot +: 32] = merge_old[32*slot +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_a || pass_begin) begin
      forward_valid <= 1'b0;
    end
    else if (merge_write) begin
      forward_valid <= 1'b1;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (merge_write) begin
      forward_half <= sample_half_s3;
      forward_addr <= sample_place_s3[9:2];
      forward_data <= merged;
    end
  end

  // Flags of A, looked up in the cycle of each read
  for (genvar half = 0; half < 2; half++) begin : gen_flags
    inc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | clear_a | (a_ce[half] & a_we[half])),
      .test_enable (scan_en),
      .gated_clk   (flags_clk[half])
    );

    logic [255:0] written;

    always_ff @(posedge flags_clk[half]) begin
      if (rst || clear_a) begin
        written <= '0;
      end
      else if (a_ce[half] && a_we[half]) begin
        written[a_addr[half]] <= 1'b1;
      end
    end

    assign flags[half] = written;
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      flag_s2[half] <= flags[half][a_addr[half]];
      flag_s3[half] <= flag_s2[half];
    end
  end

  assign a_visible[0] = flag_s3[0] ? a_rdata[0] : '0;
  assign a_visible[1] = flag_s3[1] ? a_rdata[1] : '0;

  // Reads of B
  assign read_ready = ~pass_busy;
  assign read_accept = read_valid & read_ready;
  assign read_half = read_word[8] ^ read_word[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_s1 <= 1'b0;
      read_valid_s2 <= 1'b0;
      read_valid_s3 <= 1'b0;
      read_data_valid <= 1'b0;
    end
    else begin
      read_valid_s1 <= read_accept;
      read_valid_s2 <= read_valid_s1;
      read_valid_s3 <= read_valid_s2;
      read_data_valid <= read_valid_s3;
    end
  end

  always_ff @(posedge clk) begin
    read_half_s1 <= read_half;
    read_half_s2 <= read_half_s1;
    read_half_s3 <= read_half_s2;
  end

  inc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid_s3),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_valid_s3) begin
      read_data <= read_half_s3 ? b_rdata[1] : b_rdata[0];
    end
  end

  // Buffer A inputs
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      a_ce_next[half] = 1'b0;
      a_we_next[half] = 1'b0;
      a_addr_next[half] = pass_read_addr[half];
      a_wdata_next[half] = merged;
      if (pass_write_a) begin
        a_ce_next[half] = 1'b1;
        a_we_next[half] = 1'b1;
        a_addr_next[half] = write_word;
        a_wdata_next[half] = pass_wdata[half];
      end
      else if (pass_read_a) begin
        a_ce_next[half] = 1'b1;
      end
      else if (merge_write && sample_half_s3 == half[0]) begin
        a_ce_next[half] = 1'b1;
        a_we_next[half] = 1'b1;
        a_addr_next[half] = sample_place_s3[9:2];
      end
      else if (write_accept && write_half == half[0]) begin
        a_ce_next[half] = 1'b1;
        a_addr_next[half] = write_position[9:2];
      end
    end
  end

  // Buffer B inputs
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      b_ce_next[half] = 1'b0;
      b_we_next[half] = 1'b0;
      b_addr_next[half] = pass_read_addr[half];
      if (pass_write_b) begin
        b_ce_next[half] = 1'b1;
        b_we_next[half] = 1'b1;
        b_addr_next[half] = write_word;
      end
      else if (pass_read_b) begin
        b_ce_next[half] = 1'b1;
      end
      else if (read_accept && read_half == half[0]) begin
        b_ce_next[half] = 1'b1;
        b_addr_next[half] = read_word[7:0];
      end
    end
  end

  // Macro input registers
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (rst) begin
        a_ce[half] <= 1'b0;
        a_we[half] <= 1'b0;
        b_ce[half] <= 1'b0;
        b_we[half] <= 1'b0;
      end
      else begin
        a_ce[half] <= a_ce_next[half];
        a_we[half] <= a_we_next[half];
        b_ce[half] <= b_ce_next[half];
        b_we[half] <= b_we_next[half];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (a_ce_next[half]) begin
        a_addr[half] <= a_addr_next[half];
      end
      if (b_ce_next[half]) begin
        b_addr[half] <= b_addr_next[half];
      end
    end
  end

  // Write data, clocked only on writes to its own macro
  for (genvar half = 0; half < 2; half++) begin : gen_wdata
    inc_clock_gate u_a_gate (
      .clk         (clk),
      .enable      (a_we_next[half]),
      .test_enable (scan_en),
      .gated_clk   (a_wdata_clk[half])
    );

    inc_clock_gate u_b_gate (
      .clk         (clk),
      .enable      (b_we_next[half]),
      .test_enable (scan_en),
      .gated_clk   (b_wdata_clk[half])
    );

    logic [127:0] a_data;
    logic [127:0] b_data;

    always_ff @(posedge a_wdata_clk[half]) begin
      if (a_we_next[half]) begin
        a_data <= a_wdata_next[half];
      end
    end

    always_ff @(posedge b_wdata_clk[half]) begin
      if (b_we_next[half]) begin
        b_data <= pass_wdata[half];
      end
    end

    assign a_wdata[half] = a_data;
    assign b_wdata[half] = b_data;
  end

  inc_sram_256x128 u_buf_a_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (a_ce[0]),
    .we      (a_we[0]),
    .addr    (a_addr[0]),
    .wdata   (a_wdata[0]),
    .rdata   (a_rdata[0])
  );

  inc_sram_256x128 u_buf_a_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (a_ce[1]),
    .we      (a_we[1]),
    .addr    (a_addr[1]),
    .wdata   (a_wdata[1]),
    .rdata   (a_rdata[1])
  );

  inc_sram_256x128 u_buf_b_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (b_ce[0]),
    .we      (b_we[0]),
    .addr    (b_addr[0]),
    .wdata   (b_wdata[0]),
    .rdata   (b_rdata[0])
  );

  inc_sram_256x128 u_buf_b_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (b_ce[1]),
    .we      (b_we[1]),
    .addr    (b_addr[1]),
    .wdata   (b_wdata[1]),
    .rdata   (b_rdata[1])
  );

  // Lane inputs. Butterfly b of step w takes x[8w+2b] and x[8w+2b+1],
  // which lie in the first word for butterflies 0 and 1 and in the second
  // for 2 and 3. At two lanes source_first is the second word in phase 1.
  assign source_lo = source_b ? b_rdata[0] : a_visible[0];
  assign source_hi = source_b ? b_rdata[1] : a_visible[1];
  assign source_first = first_half_s3 ? source_hi : source_lo;
  assign source_second = first_half_s3 ? source_lo : source_hi;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < 2) begin
        lane_even[lane] = source_first[64*lane +: 32];
        lane_odd[lane] = source_first[64*lane + 32 +: 32];
      end
      else begin
        lane_even[lane] = source_second[64*(lane-2) +: 32];
        lane_odd[lane] = source_second[64*(lane-2) + 32 +: 32];
      end
      if (!stage_valid[3]) begin
        lane_odd[lane] = fit_lane_operand[lane];
      end
    end
  end

  // Twiddle angles, e = (j >> (10 - s)) << (10 - s) with j = 4w + b
  assign twiddle_load = stage_valid[1] | fit_valid | fit_upper_s1;
  assign twiddle_conjugate = stage_valid[1] & ~inverse_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (stage_valid[1]) begin
        twiddle_angle[lane] = {1'b0, {word_s1, 2'(lane + (stage_phase[1] ? LANES : 0))} & angle_mask};
      end
      else begin
        twiddle_angle[lane] = fit_lane_angle[lane];
      end
    end
  end

  inc_twiddle u_twiddle0 (
    .clk       (clk),
    .load      (twiddle_load),
    .angle     (twiddle_angle[0]),
    .conjugate (twiddle_conjugate),
    .cosine    (twiddle_cos[0]),
    .sine      (twiddle_sin[0])
  );

  inc_twiddle u_twiddle1 (
    .clk       (clk),
    .load      (twiddle_load),
    .angle     (twiddle_angle[1]),
    .conjugate (twiddle_conjugate),
    .cosine    (twiddle_cos[1]),
    .sine      (twiddle_sin[1])
  );

  inc_butterfly u_lane0 (
    .clk        (clk),
    .even       (lane_even[0]),
    .odd        (lane_odd[0]),
    .twiddle_re (twiddle_cos[0]),
    .twiddle_im (twiddle_sin[0]),
    .scale      (scale_q),
    .product_re (lane_product_re[0]),
    .product_im (lane_product_im[0]),
    .top        (lane_top[0]),
    .bottom     (lane_bottom[0]),
    .saturated  (lane_saturated[0])
  );

  inc_butterfly u_lane1 (
    .clk        (clk),
    .even       (lane_even[1]),
    .odd        (lane_odd[1]),
    .twiddle_re (twiddle_cos[1]),
    .twiddle_im (twiddle_sin[1]),
    .scale      (scale_q),
    .product_re (lane_product_re[1]),
    .product_im (lane_product_im[1]),
    .top        (lane_top[1]),
    .bottom     (lane_bottom[1]),
    .saturated  (lane_saturated[1])
  );

  if (LANES == 4) begin : gen_upper_lanes
    inc_twiddle u_twiddle2 (
      .clk       (clk),
      .load      (twiddle_load),
      .angle     (twiddle_angle[2]),
      .conjugate (twiddle_conjugate),
      .cosine    (twiddle_cos[2]),
      .sine      (twiddle_sin[2])
    );

    inc_twiddle u_twiddle3 (
      .clk       (clk),
      .load      (twiddle_load),
      .angle     (twiddle_angle[3]),
      .conjugate (twiddle_conjugate),
      .cosine    (twiddle_cos[3]),
      .sine      (twiddle_sin[3])
    );

    inc_butterfly u_lane2 (
      .clk        (clk),
      .even       (lane_even[2]),
      .odd        (lane_odd[2]),
      .twiddle_re (twiddle_cos[2]),
      .twiddle_im (twiddle_sin[2]),
      .scale      (scale_q),
      .product_re (lane_product_re[2]),
      .product_im (lane_product_im[2]),
      .top        (lane_top[2]),
      .bottom     (lane_bottom[2]),
      .saturated  (lane_saturated[2])
    );

    inc_butterfly u_lane3 (
      .clk        (clk),
      .even       (lane_even[3]),
      .odd        (lane_odd[3]),
      .twiddle_re (twiddle_cos[3]),
      .twiddle_im (twiddle_sin[3]),
      .scale      (scale_q),
      .product_re (lane_product_re[3]),
      .product_im (lane_product_im[3]),
      .top        (lane_top[3]),
      .bottom     (lane_bottom[3]),
      .saturated  (lane_saturated[3])
    );
  end

  // Fit port. The operand waits two cycles for its twiddle, and the
  // twiddle two more for the product.
  always_ff @(posedge clk) begin
    if (rst) begin
      fit_valid_s1 <= 1'b0;
      fit_valid_s2 <= 1'b0;
      fit_valid_s3 <= 1'b0;
      fit_valid_s4 <= 1'b0;
      fit_out_valid <= 1'b0;
    end
    else begin
      fit_valid_s1 <= fit_valid;
      fit_valid_s2 <= fit_valid_s1;
      fit_valid_s3 <= fit_valid_s2;
      fit_valid_s4 <= fit_valid_s3;
      fit_out_valid <= fit_valid_last;
    end
  end

  // Data registers of the fit port, clocked only with a request in flight.
  // At two lanes each twiddle register loads twice a request, the lower
  // lanes first, and the operand holds for the request's second cycle.
  inc_clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (fit_valid | fit_valid_s1 | fit_valid_s3 | fit_valid_s4 | fit_valid_last),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  always_ff @(posedge fit_clk) begin
    if (fit_valid) begin
      fit_operand_s1 <= fit_operand;
    end
    if (fit_valid_s1) begin
      fit_operand_s2 <= fit_operand_s1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (fit_valid_s3 || fit_valid_s4) begin
        fit_twiddle_s4[lane] <= {twiddle_sin[lane], twiddle_cos[lane]};
      end
      if (fit_valid_s4 || fit_valid_last) begin
        fit_twiddle_s5[lane] <= fit_twiddle_s4[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_twiddle[36*lane +: 36] = fit_twiddle_s5[lane];
      lanes_product[70*lane +: 70] = {lane_product_im[lane], lane_product_re[lane]};
    end
  end

  // Two lanes take a request in two cycles, angles 0 and 1 and then 2 and
  // 3, so requests must come at least two cycles apart. The results of the
  // first cycle wait one cycle for those of the second.
  if (LANES == 2) begin : gen_two_lane_fit
    logic [21:0]  angle_upper;
    logic         valid_s5;
    logic [71:0]  twiddle_first;
    logic [139:0] product_first;

    always_ff @(posedge fit_clk) begin
      if (fit_valid) begin
        angle_upper <= fit_angle[43:22];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_s5 <= 1'b0;
      end
      else begin
        valid_s5 <= fit_valid_s4;
      end
    end

    always_ff @(posedge fit_clk) begin
      if (valid_s5) begin
        twiddle_first <= lanes_twiddle;
        product_first <= lanes_product;
      end
    end

    assign fit_upper_s1 = fit_valid_s1;
    assign fit_upper_s3 = fit_valid_s3;
    assign fit_valid_last = valid_s5;

    always_comb begin
      for (int lane = 0; lane < 2; lane++) begin
        fit_lane_angle[lane] = fit_upper_s1 ? angle_upper[11*lane +: 11] : fit_angle[11*lane +: 11];
        fit_lane_operand[lane] = fit_upper_s3 ? fit_operand_s2[32*lane + 64 +: 32] : fit_operand_s2[32*lane +: 32];
      end
    end

    assign fit_twiddle = {lanes_twiddle, twiddle_first};
    assign fit_product = {lanes_product, product_first};
  end
  else begin : gen_four_lane_fit
    assign fit_upper_s1 = 1'b0;
    assign fit_upper_s3 = 1'b0;
    assign fit_valid_last = fit_valid_s4;

    always_comb begin
      for (int lane = 0; lane < 4; lane++) begin
        fit_lane_angle[lane] = fit_angle[11*lane +: 11];
        fit_lane_operand[lane] = fit_operand_s2[32*lane +: 32];
      end
    end

    assign fit_twiddle = lanes_twiddle;
    assign fit_product = lanes_product;
  end
endmodule

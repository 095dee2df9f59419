// Least-squares fit of the peak amplitudes. The observation table is swept up
// to three times, each entry giving every lane an angle for the transform
// engine's twiddles and multipliers: the right-hand side first, then the Gram
// terms. Responses are matched to their sweep by counting them, so the
// sweeps run back to back whatever the latency of the table and the engine.
// Each sweep's sums go to the solver, which starts after the last one.
module inc_fit #(
  parameter int LANES
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [2:0]   count,
  input  logic [43:0]  positions,
  input  logic [8:0]   observations,
  input  logic [7:0]   pivot,
  output logic         table_read,
  output logic [7:0]   table_index,
  input  logic         table_data_valid,
  input  logic [63:0]  table_data,
  output logic         fit_valid,
  output logic [43:0]  fit_angle,
  output logic [127:0] fit_operand,
  input  logic         fit_out_valid,
  input  logic [143:0] fit_twiddle,
  input  logic [279:0] fit_product,
  output logic         done,
  output logic [3:0]   survived,
  output logic [127:0] amplitudes
);

  logic        fit_clk;
  logic        busy;
  logic        prepare;
  logic [2:0]  peaks;
  logic [8:0]  entries;
  logic [7:0]  last_entry;
  logic [7:0]  pivot_fraction;
  logic [1:0]  last_sweep;
  logic [10:0] position [4];
  logic [10:0] difference [6];

  logic        issuing;
  logic        issue_wait;
  logic [7:0]  issue_index;
  logic [1:0]  issue_sweep;

  logic        entry_valid;
  logic [1:0]  entry_sweep;
  logic [31:0] entry_residual;
  logic [10:0] entry_subcarrier;
  logic [7:0]  entry_count;
  logic [1:0]  entry_counted_sweep;

  logic [10:0] third_factor [4];
  logic [10:0] lane_factor [4];
  logic        angle_valid;
  logic [1:0]  angle_sweep;
  logic [31:0] angle_residual;
  logic [10:0] angle_low [4];
  logic [4:0]  angle_high [4];
  logic [31:0] operand;

  logic [7:0]  response_count;
  logic [1:0]  response_sweep;
  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic [1:0]  term_sweep;
  logic signed [32:0] term_real [4];
  logic signed [32:0] term_imag [4];
  logic signed [39:0] sum_real [4];
  logic signed [39:0] sum_imag [4];

  logic        unused_table_bits;
  logic        load_valid;
  logic [1:0]  load_sweep;
  logic [319:0] load_sums;

  // The whole unit is clocked only from the start to the result, so every
  // register, the solver's included, must hold while the fit is idle.
  inc_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst || start || busy),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  // problem set-up
  always_ff @(posedge fit_clk) begin
    if (rst) begin
      busy <= 1'b0;
      prepare <= 1'b0;
    end else begin
      prepare <= start && !busy;
      if (start && !busy) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // inputs, copied at the start
  always_ff @(posedge fit_clk) begin
    if (start && !busy) begin
      peaks <= count;
      entries <= observations;
      last_entry <= 8'(observations - 9'd1);
      pivot_fraction <= pivot;
      case (count)
        3'd1: last_sweep <= 2'd0;
        3'd4: last_sweep <= 2'd2;
        default: last_sweep <= 2'd1;
      endcase
      for (int lane = 0; lane < 4; lane++) begin
        position[lane] <= positions[11 * lane +: 11];
      end
      difference[0] <= positions[10:0] - positions[21:11];
      difference[1] <= positions[10:0] - positions[32:22];
      difference[2] <= positions[10:0] - positions[43:33];
      difference[3] <= positions[21:11] - positions[32:22];
      difference[4] <= positions[21:11] - positions[43:33];
      difference[5] <= positions[32:22] - positions[43:33];
    end
  end

  // table reads
  // Two engine lanes take a request in two cycles, so at two lanes an entry
  // is read every second cycle.
  if (LANES == 2) begin : gen_issue_gaps
    always_ff @(posedge fit_clk) begin
      if (rst) begin
        issue_wait <= 1'b0;
      end else begin
        issue_wait <= issuing && !issue_wait;
      end
    end
  end else begin : gen_issue_every_cycle
    assign issue_wait = 1'b0;
  end

  always_ff @(posedge fit_clk) begin
    if (rst) begin
      issuing <= 1'b0;
      issue_index <= 8'd0;
      issue_sweep <= 2'd0;
      table_read <= 1'b0;
      table_index <= 8'd0;
    end else begin
      table_read <= issuing && !issue_wait;
      if (prepare) begin
        issuing <= 1'b1;
        issue_index <= 8'd0;
        issue_sweep <= 2'd0;
      end else if (issuing && !issue_wait) begin
        table_index <= issue_index;
        issue_index <= issue_index + 8'd1;
        if (issue_index == last_entry) begin
          issue_index <= 8'd0;
          issue_sweep <= issue_sweep + 2'd1;
          if (issue_sweep == last_sweep) begin
            issuing <= 1'b0;
          end
        end
      end
    end
  end

  // table entries
  always_ff @(posedge fit_clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      entry_count <= 8'd0;
      entry_counted_sweep <= 2'd0;
    end else begin
      entry_valid <= table_data_valid;
      if (prepare) begin
        entry_count <= 8'd0;
        entry_counted_sweep <= 2'd0;
      end else if (table_data_valid) begin
        entry_count <= entry_count + 8'd1;
        if (entry_count == last_entry) begin
          entry_count <= 8'd0;
          entry_counted_sweep <= entry_counted_sweep + 2'd1;
        end
      end
    end
  end

  assign unused_table_bits = ^table_data[63:43];

  always_ff @(posedge fit_clk) begin
    if (table_data_valid) begin
      entry_sweep <= entry_counted_sweep;
      entry_residual <= table_data[31:0];
      entry_subcarrier <= table_data[42:32];
    end
  end

  // angles, k * n mod 2048 in two halves of k
  always_ff @(posedge fit_clk) begin
    if (rst) begin
      angle_valid <= 1'b0;
    end else begin
      angle_valid <= entry_valid;
    end
  end

  // Lanes 2 and 3 idle in the third sweep.
  assign third_factor[0] = difference[4];
  assign third_factor[1] = difference[5];
  assign third_factor[2] = 11'd0;
  assign third_factor[3] = 11'd0;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      case (entry_sweep)
        2'd0: lane_factor[lane] = position[lane];
        2'd1: lane_factor[lane] = difference[lane];
        default: lane_factor[lane] = third_factor[lane];
      endcase
    end
  end

  always_ff @(posedge fit_clk) begin
    angle_sweep <= entry_sweep;
    angle_residual <= entry_residual;
    for (int lane = 0; lane < 4; lane++) begin
      angle_low[lane] <= 11'({5'd0, entry_subcarrier[5:0]} * lane_factor[lane]);
      angle_high[lane] <= 5'(entry_subcarrier[10:6] * lane_factor[lane][4:0]);
    end
  end

  // fit port
  always_ff @(posedge fit_clk) begin
    if (rst) begin
      fit_valid <= 1'b0;
    end else begin
      fit_valid <= angle_valid;
    end
  end

  always_ff @(posedge fit_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      fit_angle[11 * lane +: 11] <= angle_low[lane] + {angle_high[lane], 6'd0};
    end
    if (angle_sweep == 2'd0) begin
      operand <= angle_residual;
    end else begin
      operand <= 32'd0;
    end
  end

  // every lane multiplies the same residual
  assign fit_operand = {4{operand}};

  // Products are registered ahead of the accumulators. The right-hand side
  // takes them shifted down by two, the Gram terms take the twiddles.
  always_ff @(posedge fit_clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      response_count <= 8'd0;
      response_sweep <= 2'd0;
    end else begin
      term_valid <= fit_out_valid;
      if (prepare) begin
        response_count <= 8'd0;
        response_sweep <= 2'd0;
      end else if (fit_out_valid) begin
        response_count <= response_count + 8'd1;
        if (response_count == last_entry) begin
          response_count <= 8'd0;
          response_sweep <= response_sweep + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge fit_clk) begin
    if (fit_out_valid) begin
      term_first <= response_count == 8'd0;
      term_last <= response_count == last_entry;
      term_sweep <= response_sweep;
      for (int lane = 0; lane < 4; lane++) begin
        if (response_sweep == 2'd0) begin
          term_real[lane] <= $signed(fit_product[70 * lane + 2 +: 33]);
          term_imag[lane] <= $signed(fit_product[70 * lane + 37 +: 33]);
        end else begin
          term_real[lane] <= 33'($signed(fit_twiddle[36 * lane +: 18]));
          term_imag[lane] <= 33'($signed(fit_twiddle[36 * lane + 18 +: 18]));
        end
      end
    end
  end

  // accumulators
  always_ff @(posedge fit_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (term_valid) begin
        if (term_first) begin
          sum_real[lane] <= 40'(term_real[lane]);
          sum_imag[lane] <= 40'(term_imag[lane]);
        end else begin
          sum_real[lane] <= sum_real[lane] + 40'(term_real[lane]);
          sum_imag[lane] <= sum_imag[lane] + 40'(term_imag[lane]);
        end
      end
    end
  end

  // sums to the solver, one cycle after each sweep's last term
  always_ff @(posedge fit_clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= term_valid && term_last;
    end
  end

  always_ff @(posedge fit_clk) begin
    if (term_valid && term_last) begin
      load_sweep <= term_sweep;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      load_sums[80 * lane +: 40] = sum_real[lane];
      load_sums[80 * lane + 40 +: 40] = sum_imag[lane];
    end
  end

  inc_fit_solver u_solver (
    .clk          (fit_clk),
    .rst          (rst),
    .prepare      (prepare),
    .count        (peaks),
    .observations (entries),
    .pivot        (pivot_fraction),
    .load_valid   (load_valid),
    .load_sweep   (load_sweep),
    .load_last    (load_sweep == last_sweep),
    .load_sums    (load_sums),
    .done         (done),
    .survived     (survived),
    .amplitudes   (amplitudes)
  );

endmodule

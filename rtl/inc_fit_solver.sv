// Solves the normal equations of the fit in 32-bit fixed point. A sequencer
// walks the normalisation, the elimination with its pivot test and the back
// substitution, issuing one real product a cycle into a multiply-add
// pipeline whose write-back updates a register file. An update such as
// d - (x >> k) runs as a chain of products x - d * 2^k, so the register file
// needs only two read ports. The reciprocal of each pivot comes from a
// radix-4 divider, which starts on the next pivot as soon as its last update
// is written and so mostly runs under the elimination.
module inc_fit_solver (
  input  logic         clk,
  input  logic         rst,
  input  logic         prepare,
  input  logic [2:0]   count,
  input  logic [8:0]   observations,
  input  logic [7:0]   pivot,
  input  logic         load_valid,
  input  logic [1:0]   load_sweep,
  input  logic         load_last,
  input  logic [319:0] load_sums,
  output logic         done,
  output logic [3:0]   survived,
  output logic [127:0] amplitudes
);

  // Register file map. Complex values take two words, real part first.
  localparam int WORDS = 31;
  localparam logic [4:0] G_BASE = 5'd8;
  localparam logic [4:0] L_BASE = 5'd20;
  localparam logic [4:0] D_BASE = 5'd22;
  localparam logic [4:0] R_BASE = 5'd26;
  localparam logic [4:0] INVERSE = 5'd30;

  // Words that each read port can see: c, g, l and d on the first, c, g, r and
  // 1/M on the second
  localparam logic [WORDS-1:0] A_WORDS = 31'h03FF_FFFF;
  localparam logic [WORDS-1:0] B_WORDS = 31'h7C0F_FFFF;

  localparam logic [2:0] SHIFT_18 = 3'd0;
  localparam logic [2:0] SHIFT_24 = 3'd1;
  localparam logic [2:0] SHIFT_26 = 3'd2;
  localparam logic [2:0] SHIFT_27 = 3'd3;
  localparam logic [2:0] SHIFT_29 = 3'd4;
  localparam logic [2:0] SHIFT_32 = 3'd5;

  localparam logic [31:0] UNIT_DIAGONAL = 32'h2000_0000;
  localparam logic [31:0] RECIPROCAL_LIMIT = 32'h7FFF_FFFF;
  localparam logic [32:0] MINUS_2_26 = 33'h1_FC00_0000;
  localparam logic [32:0] MINUS_2_29 = 33'h1_E000_0000;

  function automatic logic [4:0] c_address(input logic [1:0] row, input logic imag);
    return {2'b00, row, imag};
  endfunction

  function automatic logic [4:0] g_address(input logic [1:0] row, input logic [1:0] column, input logic imag);
    logic [2:0] pair;
    case ({row, column})
      4'b0001: pair = 3'd0;
      4'b0010: pair = 3'd1;
      4'b0011: pair = 3'd2;
      4'b0110: pair = 3'd3;
      4'b0111: pair = 3'd4;
      default: pair = 3'd5;
    endcase
    return G_BASE + {1'b0, pair, imag};
  endfunction

  function automatic logic [4:0] d_address(input logic [1:0] row);
    return D_BASE + {3'b000, row};
  endfunction

  function automatic logic [4:0] r_address(input logic [1:0] row);
    return R_BASE + {3'b000, row};
  endfunction

  function automatic logic [31:0] read_word(input logic [4:0] address, input logic [WORDS-1:0] visible,
                                             input logic [31:0] words [WORDS]);
    logic [31:0] value;
    value = 32'd0;
    for (int i = 0; i < WORDS; i++) begin
      if (visible[i] && address == 5'(i)) begin
        value = value | words[i];
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] saturate32(input logic signed [48:0] value);
    if (value > 49'sh0_0000_7FFF_FFFF) begin
      return 32'h7FFF_FFFF;
    end
    if (value < -49'sh0_0000_8000_0000) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  function automatic logic [15:0] amplitude(input logic [31:0] value);
    logic signed [32:0] rounded;
    rounded = 33'($signed(value)) + 33'sd16;
    if (rounded > 33'sh0_000F_FFFF) begin
      return 16'h7FFF;
    end
    if (rounded < -33'sh0_0010_0000) begin
      return 16'h8000;
    end
    return rounded[20:5];
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    SWEEPS,
    START,
    INIT,
    DRAIN,
    STEP,
    LMUL,
    UPDATE,
    BACK_V,
    BACK_A,
    FINISH
  } state_t;

  state_t state;
  state_t after_drain;
  logic [2:0]  peaks;
  logic [31:0] threshold;
  logic [2:0]  p;
  logic [2:0]  q;
  logic [2:0]  s;
  logic [2:0]  part;
  logic [4:0]  index;
  logic [3:0]  dropped;
  logic [3:0]  reciprocal_valid;
  logic [2:0]  divide_target;

  logic [31:0] word [WORDS];

  // divider
  logic        divider_start;
  logic [31:0] divisor;
  logic [2:0]  divisor_target;
  logic        divider_busy;
  logic        divider_done;
  logic [31:0] quotient;
  logic        divider_idle;

  // issue
  logic        issue;
  logic [4:0]  a_address;
  logic [4:0]  b_address;
  logic        op_constant;
  logic        op_hold;
  logic        op_chain;
  logic        op_negate;
  logic        op_accumulate;
  logic [2:0]  op_shift;
  logic [4:0]  op_dest;
  logic        op_launch;
  logic        op_final;

  // pipeline: operands, two multiplier stages, total
  logic [3:0]  stage_valid;
  logic [2:0]  stage_hold;
  logic [2:0]  stage_chain;
  logic [3:0]  stage_accumulate;
  logic [3:0]  stage_launch;
  logic [3:0]  stage_final;
  logic [2:0]  stage_shift [4];
  logic [4:0]  stage_dest [4];
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic signed [31:0] multiplicand;
  logic signed [32:0] multiplier;
  logic signed [64:0] total;

  // write-back
  logic signed [48:0] shifted;
  logic signed [48:0] value;
  logic [31:0] result;
  logic        write_back;
  logic [15:0] rounded_amplitude;

  logic        pipeline_empty;
  logic        diagonal;
  logic        last_column;
  logic        last_part;
  logic        imag;
  logic [1:0]  step_part;
  logic        pivot_low;
  logic [3:0]  peak_mask;

  assign divider_idle = !divider_busy && !divider_done;
  assign pipeline_empty = stage_valid == 4'd0;
  assign diagonal = s == q;
  assign last_column = s == peaks;
  assign pivot_low = $signed(word[d_address(p[1:0])]) < $signed(threshold);
  assign write_back = stage_valid[3];

  // An update takes three products a component: the real part in parts 0 to
  // 2 and the imaginary part in 3 to 5. A pivot update has the real part only.
  assign imag = part > 3'd2;
  assign step_part = imag ? 2'(part - 3'd3) : part[1:0];
  assign last_part = part == 3'd5 || (diagonal && part == 3'd2);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      peak_mask[i] = 3'(i) < peaks;
    end
  end

  // operation decode
  always_comb begin
    issue = 1'b0;
    a_address = 5'd0;
    b_address = 5'd0;
    op_constant = 1'b0;
    op_hold = 1'b0;
    op_chain = 1'b0;
    op_negate = 1'b0;
    op_accumulate = 1'b0;
    op_shift = SHIFT_18;
    op_dest = 5'd0;
    op_launch = 1'b0;
    op_final = 1'b0;
    case (state)
      INIT: begin
        if (index < 5'd8) begin
          issue = index[2:1] < peaks[1:0] || peaks[2];
          op_shift = SHIFT_32;
        end else begin
          case (index[4:1])
            4'd4: issue = peaks > 3'd1;
            4'd5: issue = peaks > 3'd2;
            4'd7: issue = peaks > 3'd2;
            default: issue = peaks > 3'd3;
          endcase
        end
        a_address = index;
        b_address = INVERSE;
        op_dest = index;
      end
      LMUL: begin
        issue = 1'b1;
        a_address = g_address(p[1:0], q[1:0], part[0]);
        b_address = r_address(p[1:0]);
        op_negate = part[0];
        op_shift = SHIFT_27;
        op_dest = L_BASE + {4'd0, part[0]};
      end
      UPDATE: begin
        issue = 1'b1;
        if (diagonal) begin
          op_dest = d_address(q[1:0]);
        end else if (last_column) begin
          op_dest = c_address(q[1:0], imag);
        end else begin
          op_dest = g_address(q[1:0], s[1:0], imag);
        end
        case (step_part)
          2'd0: a_address = L_BASE;
          2'd1: a_address = L_BASE + 5'd1;
          default: a_address = op_dest;
        endcase
        if (last_column) begin
          b_address = c_address(p[1:0], imag ^ step_part[0]);
        end else begin
          b_address = g_address(p[1:0], s[1:0], imag ^ step_part[0]);
        end
        op_constant = step_part == 2'd2;
        op_hold = step_part != 2'd2;
        op_chain = step_part != 2'd0;
        op_negate = step_part == 2'd1 && !imag;
        op_accumulate = 1'b1;
        op_shift = SHIFT_26;
        op_launch = diagonal && q == p + 3'd1;
      end
      BACK_V: begin
        issue = !dropped[p[1:0]] && s < peaks && !dropped[s[1:0]];
        op_dest = c_address(p[1:0], imag);
        if (step_part == 2'd2) begin
          a_address = op_dest;
        end else begin
          a_address = g_address(p[1:0], s[1:0], step_part[0]);
        end
        b_address = c_address(s[1:0], imag ^ step_part[0]);
        op_constant = step_part == 2'd2;
        op_hold = step_part != 2'd2;
        op_chain = step_part != 2'd0;
        op_negate = step_part == 2'd1 && !imag;
        op_accumulate = 1'b1;
        op_shift = SHIFT_29;
      end
      BACK_A: begin
        issue = 1'b1;
        a_address = c_address(p[1:0], part[0]);
        b_address = r_address(p[1:0]);
        op_shift = SHIFT_24;
        op_dest = c_address(p[1:0], part[0]);
        op_final = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      after_drain <= IDLE;
      p <= 3'd0;
      q <= 3'd0;
      s <= 3'd0;
      part <= 3'd0;
      index <= 5'd0;
      dropped <= 4'd0;
      done <= 1'b0;
      survived <= 4'd0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (prepare) begin
            state <= SWEEPS;
            dropped <= 4'd0;
          end
        end
        SWEEPS: begin
          if (load_valid && load_last) begin
            state <= START;
          end
        end
        START: begin
          if (divider_idle) begin
            state <= INIT;
            index <= 5'd0;
          end
        end
        INIT: begin
          index <= index + 5'd1;
          if (index == 5'd19) begin
            state <= DRAIN;
            after_drain <= STEP;
            p <= 3'd0;
          end
        end
        DRAIN: begin
          if (pipeline_empty) begin
            state <= after_drain;
          end
        end
        STEP: begin
          if (p == peaks) begin
            state <= BACK_V;
            p <= peaks - 3'd1;
            s <= peaks;
            part <= 3'd0;
          end else if (pivot_low) begin
            dropped[p[1:0]] <= 1'b1;
            p <= p + 3'd1;
          end else if (reciprocal_valid[p[1:0]]) begin
            if (p == peaks - 3'd1) begin
              p <= p + 3'd1;
            end else begin
              state <= LMUL;
              q <= p + 3'd1;
              part <= 3'd0;
            end
          end
        end
        LMUL: begin
          part <= part + 3'd1;
          if (part == 3'd1) begin
            part <= 3'd0;
            state <= DRAIN;
            after_drain <= UPDATE;
            s <= q;
          end
        end
        // The factor of the next row may be written while this row's updates
        // are in flight, since they have read it already.
        UPDATE: begin
          part <= part + 3'd1;
          if (last_part) begin
            part <= 3'd0;
            s <= s + 3'd1;
            if (last_column) begin
              q <= q + 3'd1;
              state <= LMUL;
              if (q == peaks - 3'd1) begin
                state <= DRAIN;
                after_drain <= STEP;
                p <= p + 3'd1;
              end
            end
          end
        end
        // Each update of v rereads it six cycles after the last one was
        // issued, one more than the pipeline needs to write it.
        BACK_V: begin
          if (dropped[p[1:0]]) begin
            if (p == 3'd0) begin
              state <= FINISH;
            end else begin
              p <= p - 3'd1;
              s <= p;
            end
          end else if (s >= peaks) begin
            state <= DRAIN;
            after_drain <= BACK_A;
            part <= 3'd0;
          end else if (dropped[s[1:0]]) begin
            s <= s + 3'd1;
          end else begin
            part <= part + 3'd1;
            if (part == 3'd5) begin
              part <= 3'd0;
              s <= s + 3'd1;
            end
          end
        end
        BACK_A: begin
          part <= part + 3'd1;
          if (part == 3'd1) begin
            part <= 3'd0;
            state <= DRAIN;
            if (p == 3'd0) begin
              after_drain <= FINISH;
            end else begin
              after_drain <= BACK_V;
              p <= p - 3'd1;
              s <= p;
            end
          end
        end
        FINISH: begin
          state <= IDLE;
          done <= 1'b1;
          survived <= peak_mask & ~dropped;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // problem size, held through the solve
  always_ff @(posedge clk) begin
    if (prepare && state == IDLE) begin
      peaks <= count;
      if (pivot < 8'd2) begin
        threshold <= 32'd2 << 21;
      end else begin
        threshold <= {3'b000, pivot, 21'd0};
      end
    end
  end

  // divider
  always_comb begin
    divider_start = 1'b0;
    divisor = UNIT_DIAGONAL;
    divisor_target = 3'd0;
    if (state == IDLE && prepare) begin
      divider_start = 1'b1;
      divisor = {1'b0, observations, 22'd0};
      divisor_target = 3'd4;
    end else if (state == START && divider_idle) begin
      divider_start = 1'b1;
    end else if (state == STEP && p != peaks && !pivot_low && !reciprocal_valid[p[1:0]] && divider_idle) begin
      divider_start = 1'b1;
      divisor = word[d_address(p[1:0])];
      divisor_target = p;
    end else if (write_back && stage_launch[3]) begin
      divider_start = 1'b1;
      divisor = result;
      divisor_target = {1'b0, stage_dest[3][1:0] - D_BASE[1:0]};
    end
  end

  inc_fit_divider u_divider (
    .clk      (clk),
    .rst      (rst),
    .start    (divider_start),
    .divisor  (divisor),
    .busy     (divider_busy),
    .done     (divider_done),
    .quotient (quotient)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      reciprocal_valid <= 4'd0;
      divide_target <= 3'd0;
    end else begin
      if (state == IDLE && prepare) begin
        reciprocal_valid <= 4'd0;
      end
      if (divider_start && !divider_busy) begin
        divide_target <= divisor_target;
      end
      if (divider_done && !divide_target[2]) begin
        reciprocal_valid[divide_target[1:0]] <= 1'b1;
      end
    end
  end

  // operand stage
  assign operand_a = read_word(a_address, A_WORDS, word);
  assign operand_b = read_word(b_address, B_WORDS, word);

  // Operands load only on an issue, so that the multiplier has settled
  // before the fit's clock stops.
  always_ff @(posedge clk) begin
    if (issue) begin
      multiplicand <= $signed(operand_a);
      if (op_constant && op_shift == SHIFT_26) begin
        multiplier <= $signed(MINUS_2_26);
      end else if (op_constant) begin
        multiplier <= $signed(MINUS_2_29);
      end else if (b_address == INVERSE) begin
        multiplier <= $signed({1'b0, operand_b});
      end else if (op_negate) begin
        multiplier <= -$signed({operand_b[31], operand_b});
      end else begin
        multiplier <= $signed({operand_b[31], operand_b});
      end
    end
  end

  inc_fit_multiplier u_multiplier (
    .clk          (clk),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .chain        (stage_chain[2]),
    .result       (total)
  );

  // control along the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2] && !stage_hold[2], stage_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_hold <= {stage_hold[1:0], op_hold};
    stage_chain <= {stage_chain[1:0], op_chain};
    stage_accumulate <= {stage_accumulate[2:0], op_accumulate};
    stage_launch <= {stage_launch[2:0], op_launch};
    stage_final <= {stage_final[2:0], op_final};
    stage_shift[0] <= op_shift;
    stage_dest[0] <= op_dest;
    for (int i = 1; i < 4; i++) begin
      stage_shift[i] <= stage_shift[i - 1];
      stage_dest[i] <= stage_dest[i - 1];
    end
  end

  // Write-back. An update chain has formed x - d * 2^k, and
  // -((x - d * 2^k) >> k) is exactly d - (x >> k).
  always_comb begin
    case (stage_shift[3])
      SHIFT_18: shifted = 49'(total >>> 18);
      SHIFT_24: shifted = 49'(total >>> 24);
      SHIFT_26: shifted = 49'(total >>> 26);
      SHIFT_27: shifted = 49'(total >>> 27);
      SHIFT_29: shifted = 49'(total >>> 29);
      default: shifted = 49'(total >>> 32);
    endcase
    if (stage_accumulate[3]) begin
      value = -shifted;
    end else begin
      value = shifted;
    end
    result = saturate32(value);
  end

  // register file
  always_ff @(posedge clk) begin
    if (load_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (load_sweep == 2'd0) begin
          word[2 * lane] <= load_sums[80 * lane + 8 +: 32];
          word[2 * lane + 1] <= load_sums[80 * lane + 48 +: 32];
        end
        if (load_sweep == 2'd1 || (load_sweep == 2'd2 && lane < 2)) begin
          word[int'(G_BASE) + 8 * int'(load_sweep[1]) + 2 * lane] <= load_sums[80 * lane +: 32];
          word[int'(G_BASE) + 8 * int'(load_sweep[1]) + 2 * lane + 1] <= load_sums[80 * lane + 40 +: 32];
        end
      end
    end
    if (state == START) begin
      for (int row = 0; row < 4; row++) begin
        word[int'(D_BASE) + row] <= UNIT_DIAGONAL;
      end
    end
    if (write_back) begin
      word[stage_dest[3]] <= result;
    end
    if (divider_done) begin
      if (divide_target[2]) begin
        word[INVERSE] <= quotient;
      end else if (quotient > RECIPROCAL_LIMIT) begin
        word[R_BASE + {3'b000, divide_target[1:0]}] <= RECIPROCAL_LIMIT;
      end else begin
        word[R_BASE + {3'b000, divide_target[1:0]}] <= quotient;
      end
    end
  end

  // Amplitudes are rounded as the back substitution writes them, and those
  // of dropped or absent peaks stay zero. Each slot compares its own index
  // because a variable part select on the left reaches Verilator, through
  // Yosys, as a select at a negative offset that it reads as offset 0.
  assign rounded_amplitude = amplitude(result);

  always_ff @(posedge clk) begin
    if (prepare && state == IDLE) begin
      amplitudes <= 128'd0;
    end else if (write_back && stage_final[3]) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (stage_dest[3][2:0] == 3'(slot)) begin
          amplitudes[16 * slot +: 16] <= rounded_amplitude;
        end
      end
    end
  end

endmodule

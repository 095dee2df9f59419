// Unit testbench of the peak locator
//
// Reads the cases that gen_vectors.py made from the reference model
// (+cases=FILE), rebuilds each pass-10 output from its fill and set samples,
// streams it as the transform would, and compares count and positions with
// the model. It also checks that done is a single pulse after the stream and
// that the result holds until the next start.

`timescale 1ns / 1ps

module inc_peak_tb;
  localparam int DONE_TIMEOUT = 40;
  localparam int N = 2048;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         start = 1'b0;
  logic [16:0]  threshold = '0;
  logic [7:0]   spacing = '0;
  logic         in_valid = 1'b0;
  logic [7:0]   in_cycle = '0;
  logic [127:0] in_low = '0;
  logic [127:0] in_high = '0;
  logic         done;
  logic [2:0]   count;
  logic [43:0]  positions;

  inc_peak dut (.*);

  always #0.5 clk = ~clk;

  logic [31:0] samples [N];
  int          errors = 0;
  int          cases = 0;
  int          done_pulses = 0;
  bit          streaming = 1'b0;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic fill(input logic [31:0] seed, input int shift);
    logic [31:0] state;
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;
    state = seed;
    for (int n = 0; n < N; n++) begin
      if (seed == 0) begin
        samples[n] = 32'd0;
      end else begin
        state = xorshift(state);
        in_phase = $signed(state[15:0]) >>> shift;
        quadrature = $signed(state[31:16]) >>> shift;
        samples[n] = {quadrature, in_phase};
      end
    end
  endtask

  // Done must come once a case, never while the pass is streaming
  always @(posedge clk) begin
    if (!rst && done) begin
      done_pulses <= done_pulses + 1;
      if (streaming) begin
        $display("FAIL: done during the stream");
        errors <= errors + 1;
      end
    end
  end

  task automatic run_case(input string name, input logic [16:0] case_threshold, input logic [7:0] case_spacing,
                          input bit gaps, input int expected_count, input logic [43:0] expected_positions);
    int waited;
    int pulses_before;

    @(posedge clk);
    start <= 1'b1;
    threshold <= case_threshold;
    spacing <= case_spacing;
    @(posedge clk);
    start <= 1'b0;
    threshold <= $urandom();
    spacing <= $urandom();
    pulses_before = done_pulses;
    streaming = 1'b1;

    for (int w = 0; w < 256; w++) begin
      if (gaps) begin
        repeat ($urandom_range(0, 2)) begin
          in_valid <= 1'b0;
          in_low <= {4{$urandom()}};
          in_high <= {4{$urandom()}};
          @(posedge clk);
        end
      end
      in_valid <= 1'b1;
      in_cycle <= 8'(w);
      for (int lane = 0; lane < 4; lane++) begin
        in_low[32 * lane +: 32] <= samples[4 * w + lane];
        in_high[32 * lane +: 32] <= samples[1024 + 4 * w + lane];
      end
      @(posedge clk);
    end
    in_valid <= 1'b0;
    in_cycle <= $urandom();
    @(posedge clk);
    streaming = 1'b0;

    waited = 0;
    while (!done && waited < DONE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (!done) begin
      $display("FAIL %s: no done within %0d cycles of the last beat", name, DONE_TIMEOUT);
      errors++;
      return;
    end
    if (count != 3'(expected_count) || positions != expected_positions) begin
      $display("FAIL %s: count %0d positions %h %h %h %h, model %0d %h %h %h %h", name, count,
               positions[10:0], positions[21:11], positions[32:22], positions[43:33], expected_count,
               expected_positions[10:0], expected_positions[21:11], expected_positions[32:22],
               expected_positions[43:33]);
      errors++;
    end

    // The result holds and done falls
    repeat ($urandom_range(1, 4)) begin
      @(posedge clk);
      if (done || count != 3'(expected_count) || positions != expected_positions) begin
        $display("FAIL %s: result did not hold after done", name);
        errors++;
      end
    end
    if (done_pulses != pulses_before + 1) begin
      $display("FAIL %s: %0d done pulses", name, done_pulses - pulses_before);
      errors++;
    end
    cases++;
  endtask

  initial begin
    string       path;
    string       line;
    string       word;
    string       name;
    int          file;
    int          fields;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] seed;
    int          shift;
    int          gaps;
    logic [16:0] case_threshold;
    logic [7:0]  case_spacing;
    int          expected_count;
    logic [10:0] expected [4];

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/unit/peak/cases.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    while ($fgets(line, file) > 0) begin
      fields = $sscanf(line, "%s", word);
      if (fields < 1 || word == "#") begin
        continue;
      end
      if (word == "case") begin
        fields = $sscanf(line, "case %s %h %h %h %h %h", name, case_threshold, case_spacing, seed, shift, gaps);
        if (fields != 6) begin
          $fatal(1, "bad case line: %s", line);
        end
        fill(seed, shift);
      end else if (word == "set") begin
        fields = $sscanf(line, "set %h %h", value_a, value_b);
        if (fields != 2) begin
          $fatal(1, "bad set line: %s", line);
        end
        samples[value_a[10:0]] = value_b;
      end else if (word == "expect") begin
        fields = $sscanf(line, "expect %d %h %h %h %h", expected_count, expected[0], expected[1], expected[2],
                         expected[3]);
        if (fields != 5) begin
          $fatal(1, "bad expect line: %s", line);
        end
        run_case(name, case_threshold, case_spacing, gaps != 0, expected_count,
                 {expected[3], expected[2], expected[1], expected[0]});
        repeat ($urandom_range(0, 3)) @(posedge clk);
      end else if (word[0] != "#") begin
        $fatal(1, "unknown line: %s", line);
      end
    end
    $fclose(file);

    if (cases == 0) begin
      $fatal(1, "no case was run");
    end
    if (errors != 0) begin
      $fatal(1, "%0d of %0d peak cases failed", errors, cases);
    end
    $display("PEAK BENCH PASS %0d cases", cases);
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $fatal(1, "watchdog: the bench did not finish");
  end
endmodule

// Unit testbench of the fit's solver alone
//
// Loads each system of a file made from the reference model (+cases=FILE)
// as the sweeps would, then checks the solver's registers and outputs. The
// systems reach values that real twiddle sums never give, so the saturating
// steps of the elimination are exercised.

`timescale 1ns / 1ps

module inc_fit_solver_tb;
  localparam int SOLVE_LIMIT = 300;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         prepare = 1'b0;
  logic [2:0]   count = '0;
  logic [8:0]   observations = '0;
  logic [7:0]   pivot = '0;
  logic         load_valid = 1'b0;
  logic [1:0]   load_sweep = '0;
  logic         load_last = 1'b0;
  logic [319:0] load_sums = '0;
  logic         done;
  logic [3:0]   survived;
  logic [127:0] amplitudes;

  inc_fit_solver dut (.*);

  always #0.5 clk = ~clk;

  int    errors = 0;
  int    checks = 0;
  int    cases = 0;
  string case_name = "start";

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR case %s: %s", case_name, message);
    end
  endfunction

  logic [319:0] sums [3];
  logic [2:0]   sweeps_used;
  int           word_address [$];
  logic [31:0]  word_value [$];

  task automatic run_case(int peaks, int size, int fraction, logic [3:0] expected_survived,
                          logic [127:0] expected_amplitudes);
    int last;
    int cycles;
    int address;
    last = 0;
    for (int sweep = 0; sweep < 3; sweep++) begin
      if (sweeps_used[sweep]) begin
        last = sweep;
      end
    end
    @(negedge clk);
    prepare = 1'b1;
    count = 3'(peaks);
    observations = 9'(size);
    pivot = 8'(fraction);
    @(negedge clk);
    prepare = 1'b0;
    for (int sweep = 0; sweep <= last; sweep++) begin
      repeat ($urandom_range(6)) @(negedge clk);
      load_valid = 1'b1;
      load_sweep = 2'(sweep);
      load_last = sweep == last;
      load_sums = sums[sweep];
      @(negedge clk);
      load_valid = 1'b0;
      load_last = 1'b0;
      load_sums = {10{$urandom}};
    end
    cycles = 0;
    while (!done && cycles < SOLVE_LIMIT + 20) begin
      @(negedge clk);
      cycles++;
    end
    if (!done) begin
      fail("no done");
      return;
    end
    checks++;
    if (survived !== expected_survived) begin
      fail($sformatf("survived %b, expected %b", survived, expected_survived));
    end
    checks++;
    if (amplitudes !== expected_amplitudes) begin
      fail($sformatf("amplitudes %h, expected %h", amplitudes, expected_amplitudes));
    end
    while (word_address.size() > 0) begin
      address = word_address.pop_front();
      checks++;
      if (dut.word[address] !== word_value[0]) begin
        fail($sformatf("word %0d is %h, expected %h", address, dut.word[address], word_value[0]));
      end
      void'(word_value.pop_front());
    end
    cases++;
  endtask

  initial begin
    string        path;
    string        keyword;
    string        line;
    int           file;
    int           fields;
    int           peaks;
    int           size;
    int           fraction;
    int           sweep;
    int           lane;
    int           address;
    logic [43:0]  lanes;
    logic [39:0]  re;
    logic [39:0]  im;
    logic [31:0]  value;
    logic [3:0]   expected_survived;
    logic [127:0] expected_amplitudes;

    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    while ($fscanf(file, "%s", keyword) == 1) begin
      case (keyword)
        "#": begin
          void'($fgets(line, file));
        end
        "case": begin
          fields = $fscanf(file, "%s", case_name);
          sweeps_used = 3'b000;
          for (int s = 0; s < 3; s++) begin
            sums[s] = {10{$urandom}};
          end
        end
        "problem": begin
          fields = $fscanf(file, "%d %d %d %h", peaks, size, fraction, lanes);
        end
        "load": begin
          fields = $fscanf(file, "%d %d %h %h", sweep, lane, re, im);
          sweeps_used[sweep] = 1'b1;
          sums[sweep][80 * lane +: 80] = {im, re};
        end
        "word": begin
          fields = $fscanf(file, "%h %h", address, value);
          word_address.push_back(address);
          word_value.push_back(value);
        end
        "result": begin
          fields = $fscanf(file, "%h %h", expected_survived, expected_amplitudes);
          run_case(peaks, size, fraction, expected_survived, expected_amplitudes);
        end
        "end": begin
        end
        default: begin
          $fatal(1, "unknown line '%s' in %s", keyword, path);
        end
      endcase
    end
    $fclose(file);

    $display("solver: %0d systems, %0d checks, %0d errors", cases, checks, errors);
    if (cases == 0) begin
      $fatal(1, "no system ran");
    end
    if (errors > 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule

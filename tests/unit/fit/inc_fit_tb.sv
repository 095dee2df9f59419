// Unit testbench of the fit
//
// Runs the cases of one file made from the reference model (+cases=FILE).
// The observation table is an array and the transform engine's fit port a
// behavioural model with the specification's twiddle rule and exact products.
// Both answer in order after a latency set by +table_latency and
// +engine_latency, plus up to +jitter cycles more for each response.

`timescale 1ns / 1ps

module inc_fit_tb #(
  parameter int LANES
);
  localparam int SOLVE_LIMIT = 300;

  // Two engine lanes take a request in two cycles, so the fit reads an entry
  // and sends a request every second cycle
  localparam int REQUEST_CYCLES = 4 / LANES;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic [2:0]   count = '0;
  logic [43:0]  positions = '0;
  logic [8:0]   observations = '0;
  logic [7:0]   pivot = '0;
  logic         table_read;
  logic [7:0]   table_index;
  logic         table_data_valid = 1'b0;
  logic [63:0]  table_data = '0;
  logic         fit_valid;
  logic [43:0]  fit_angle;
  logic [127:0] fit_operand;
  logic         fit_out_valid = 1'b0;
  logic [143:0] fit_twiddle = '0;
  logic [279:0] fit_product = '0;
  logic         done;
  logic [3:0]   survived;
  logic [127:0] amplitudes;

  logic         scan_en = 1'b0;

  inc_fit #(
    .LANES (LANES)
  ) dut (.*);

  always #0.5 clk = ~clk;

  int table_latency = 2;
  int engine_latency = 4;
  int jitter = 0;

  int    errors = 0;
  int    checks = 0;
  int    cycle = 0;
  string case_name = "start";

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR case %s cycle %0d: %s", case_name, cycle, message);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Release cycle of the next response: in order, at least spacing cycles
  // after the previous one and never sooner than the latency
  function automatic int release_cycle(int latency, int last, int spacing);
    int at;
    at = cycle + latency;
    if (jitter > 0) begin
      at += $urandom_range(jitter);
    end
    if (at < last + spacing) begin
      at = last + spacing;
    end
    return at;
  endfunction

  // Observation table. The real table answers after a fixed latency, so its
  // answers keep the spacing of the reads. The fit passes each answer on as an
  // engine request, so the jitter here must not close that spacing either.
  logic [63:0] table_memory [256];
  int          table_release [$];
  logic [63:0] table_pending [$];
  int          table_last = 0;
  int          reads = 0;
  int          entries = 1;
  int          last_read_cycle = 0;

  always @(posedge clk) begin
    table_data_valid <= 1'b0;
    if (table_read && !rst) begin
      checks++;
      if (int'(table_index) != reads % entries) begin
        fail($sformatf("read %0d of entry %0d, expected %0d", reads, table_index, reads % entries));
      end
      if (reads > 0 && cycle - last_read_cycle != REQUEST_CYCLES) begin
        fail($sformatf("read %0d came %0d cycles after the previous one, expected %0d", reads,
                       cycle - last_read_cycle, REQUEST_CYCLES));
      end
      last_read_cycle = cycle;
      reads++;
      table_last = release_cycle(table_latency, table_last, REQUEST_CYCLES);
      table_release.push_back(table_last);
      table_pending.push_back(table_memory[table_index]);
    end
    if (table_release.size() > 0 && table_release[0] <= cycle) begin
      void'(table_release.pop_front());
      table_data_valid <= 1'b1;
      table_data <= table_pending.pop_front();
    end
  end

  // Transform engine's fit port
  logic signed [17:0] twiddle_table [513];
  int                 engine_release [$];
  logic [423:0]       engine_pending [$];
  int                 engine_last = 0;
  int                 last_request_cycle = -100;

  function automatic logic [35:0] twiddle(logic [10:0] angle);
    logic signed [17:0] cosine;
    logic signed [17:0] sine;
    int                 r;
    r = int'(angle[8:0]);
    case (angle[10:9])
      2'd0: begin
        cosine = twiddle_table[512 - r];
        sine = twiddle_table[r];
      end
      2'd1: begin
        cosine = -twiddle_table[r];
        sine = twiddle_table[512 - r];
      end
      2'd2: begin
        cosine = -twiddle_table[512 - r];
        sine = -twiddle_table[r];
      end
      default: begin
        cosine = twiddle_table[r];
        sine = -twiddle_table[512 - r];
      end
    endcase
    return {sine, cosine};
  endfunction

  function automatic logic [423:0] engine_response(logic [43:0] angles, logic [127:0] operands);
    logic [143:0]       twiddles;
    logic [279:0]       products;
    logic [35:0]        pair;
    logic signed [34:0] cosine;
    logic signed [34:0] sine;
    logic signed [34:0] re;
    logic signed [34:0] im;
    for (int lane = 0; lane < 4; lane++) begin
      pair = twiddle(angles[11 * lane +: 11]);
      twiddles[36 * lane +: 36] = pair;
      cosine = 35'($signed(pair[17:0]));
      sine = 35'($signed(pair[35:18]));
      re = 35'($signed(operands[32 * lane +: 16]));
      im = 35'($signed(operands[32 * lane + 16 +: 16]));
      products[70 * lane +: 35] = re * cosine - im * sine;
      products[70 * lane + 35 +: 35] = re * sine + im * cosine;
    end
    return {twiddles, products};
  endfunction

  always @(posedge clk) begin
    logic [423:0] response;
    fit_out_valid <= 1'b0;
    if (fit_valid && !rst) begin
      checks++;
      if (cycle - last_request_cycle < REQUEST_CYCLES) begin
        fail($sformatf("engine request %0d cycles after the previous one, at least %0d expected",
                       cycle - last_request_cycle, REQUEST_CYCLES));
      end
      last_request_cycle = cycle;
      engine_last = release_cycle(engine_latency, engine_last, 1);
      engine_release.push_back(engine_last);
      engine_pending.push_back(engine_response(fit_angle, fit_operand));
    end
    if (engine_release.size() > 0 && engine_release[0] <= cycle) begin
      void'(engine_release.pop_front());
      response = engine_pending.pop_front();
      fit_out_valid <= 1'b1;
      fit_twiddle <= response[423:280];
      fit_product <= response[279:0];
    end
  end

  // Expected sums of each sweep, checked as they go to the solver
  logic [39:0] sum_real [3][4];
  logic [39:0] sum_imag [3][4];
  logic        sum_expected [3][4];
  int          loads = 0;
  int          last_load_cycle = 0;

  always @(posedge clk) begin
    if (dut.load_valid && !rst) begin
      loads++;
      last_load_cycle = cycle;
      for (int lane = 0; lane < 4; lane++) begin
        if (sum_expected[dut.load_sweep][lane]) begin
          checks++;
          if (dut.sum_real[lane] !== sum_real[dut.load_sweep][lane]
              || dut.sum_imag[lane] !== sum_imag[dut.load_sweep][lane]) begin
            fail($sformatf("sweep %0d lane %0d sum %h %h, expected %h %h", dut.load_sweep, lane,
                           dut.sum_real[lane], dut.sum_imag[lane],
                           sum_real[dut.load_sweep][lane], sum_imag[dut.load_sweep][lane]));
          end
        end
      end
    end
  end

  // Case runner
  int          word_address [$];
  logic [31:0] word_value [$];
  int          solve_worst = 0;
  int          fit_worst = 0;
  int          cases = 0;

  task automatic run_case(int peaks, int size, int fraction, logic [43:0] lanes,
                          logic [3:0] expected_survived, logic [127:0] expected_amplitudes);
    int start_cycle;
    int timeout;
    int sweeps;
    int solve_cycles;
    int address;
    sweeps = 0;
    for (int sweep = 0; sweep < 3; sweep++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (sum_expected[sweep][lane]) begin
          sweeps = sweep + 1;
        end
      end
    end
    entries = size;
    reads = 0;
    loads = 0;
    @(negedge clk);
    start = 1'b1;
    count = 3'(peaks);
    positions = lanes;
    observations = 9'(size);
    pivot = 8'(fraction);
    @(negedge clk);
    start_cycle = cycle;
    start = 1'b0;
    count = 3'($urandom);
    positions = 44'({$urandom, $urandom});
    observations = 9'($urandom);
    pivot = 8'($urandom);
    timeout = 3 * (REQUEST_CYCLES * size + 20 + table_latency + engine_latency + 2 * jitter) + 2 * SOLVE_LIMIT;
    while (!done && cycle - start_cycle < timeout) begin
      @(negedge clk);
    end
    if (!done) begin
      fail($sformatf("no done within %0d cycles", timeout));
      return;
    end
    solve_cycles = cycle - last_load_cycle;
    if (solve_cycles > solve_worst) begin
      solve_worst = solve_cycles;
    end
    if (size == 256 && peaks == 4 && last_load_cycle - start_cycle > fit_worst) begin
      fit_worst = last_load_cycle - start_cycle;
    end
    checks++;
    if (solve_cycles > SOLVE_LIMIT) begin
      fail($sformatf("solve took %0d cycles", solve_cycles));
    end
    checks++;
    if (reads != sweeps * size || loads != sweeps) begin
      fail($sformatf("%0d reads and %0d loads, expected %0d sweeps of %0d", reads, loads, sweeps, size));
    end
    checks++;
    if (survived !== expected_survived) begin
      fail($sformatf("survived %b, expected %b", survived, expected_survived));
    end
    for (int p = 0; p < 4; p++) begin
      checks++;
      if (amplitudes[32 * p +: 32] !== expected_amplitudes[32 * p +: 32]) begin
        fail($sformatf("amplitude %0d is %h, expected %h", p, amplitudes[32 * p +: 32],
                       expected_amplitudes[32 * p +: 32]));
      end
    end
    while (word_address.size() > 0) begin
      address = word_address.pop_front();
      checks++;
      if (dut.u_solver.word[address] !== word_value[0]) begin
        fail($sformatf("solver word %0d is %h, expected %h", address, dut.u_solver.word[address], word_value[0]));
      end
      void'(word_value.pop_front());
    end
    @(negedge clk);
    checks++;
    if (done) begin
      fail("done longer than one cycle");
    end
    cases++;
  endtask

  initial begin
    string       path;
    string       keyword;
    string       line;
    int          file;
    int          fields;
    int          entry;
    int          peaks;
    int          size;
    int          fraction;
    int          sweep;
    int          lane;
    int          address;
    logic [43:0] lanes;
    logic [63:0] data;
    logic [39:0] re;
    logic [39:0] im;
    logic [31:0] value;
    logic [3:0]  expected_survived;
    logic [127:0] expected_amplitudes;

    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases=FILE");
    end
    void'($value$plusargs("table_latency=%d", table_latency));
    void'($value$plusargs("engine_latency=%d", engine_latency));
    void'($value$plusargs("jitter=%d", jitter));
    if (table_latency < 1 || engine_latency < 1) begin
      $fatal(1, "latencies must be at least one cycle");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int m = 0; m < 513; m++) begin
      twiddle_table[m] = 18'sd0;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    entry = 0;
    while ($fscanf(file, "%s", keyword) == 1) begin
      case (keyword)
        "#": begin
          void'($fgets(line, file));
        end
        "twiddle": begin
          fields = $fscanf(file, "%h %h", address, value);
          twiddle_table[address] = value[17:0];
        end
        "case": begin
          fields = $fscanf(file, "%s", case_name);
          entry = 0;
          for (int s = 0; s < 3; s++) begin
            for (int l = 0; l < 4; l++) begin
              sum_expected[s][l] = 1'b0;
            end
          end
        end
        "problem": begin
          fields = $fscanf(file, "%d %d %d %h", peaks, size, fraction, lanes);
        end
        "entry": begin
          fields = $fscanf(file, "%h", data);
          table_memory[entry] = data;
          entry++;
        end
        "sum": begin
          fields = $fscanf(file, "%d %d %h %h", sweep, lane, re, im);
          sum_expected[sweep][lane] = 1'b1;
          sum_real[sweep][lane] = re;
          sum_imag[sweep][lane] = im;
        end
        "word": begin
          fields = $fscanf(file, "%h %h", address, value);
          word_address.push_back(address);
          word_value.push_back(value);
        end
        "result": begin
          fields = $fscanf(file, "%h %h", expected_survived, expected_amplitudes);
          if (entry != size) begin
            $fatal(1, "case %s has %0d entries for M = %0d", case_name, entry, size);
          end
          run_case(peaks, size, fraction, lanes, expected_survived, expected_amplitudes);
        end
        "end": begin
        end
        default: begin
          $fatal(1, "unknown line '%s' in %s", keyword, path);
        end
      endcase
    end
    $fclose(file);

    $display("fit: %0d cases, %0d checks, %0d errors (%0d lanes, table latency %0d, engine latency %0d, jitter %0d)",
             cases, checks, errors, LANES, table_latency, engine_latency, jitter);
    $display("fit: longest solve %0d cycles, sweeps for M = 256 and K = 4 %0d cycles", solve_worst, fit_worst);
    if (cases == 0) begin
      $fatal(1, "no case ran");
    end
    if (errors > 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule

// Unit testbench of the transform engine
//
// Runs one command file made from the reference model (+commands=FILE).
// Sample writes, reads of B and fit requests are queued and driven by their
// own processes, so a file can overlap them, and a write can carry a clear
// a set number of cycles after it is taken. Every read, fit result, pass
// flag and peak word is compared with the model, and backdoor commands load
// B and check A where a single odd pass has no port to use.

`timescale 1ns / 1ps

module inc_transform_tb #(
  parameter int LANES
);
  // Four lanes take a step of a pass in one cycle, two lanes in two
  localparam int STEP_CYCLES = 4 / LANES;
  localparam int PASS_CYCLES = 256 * STEP_CYCLES + 9;
  localparam int PASS_TIMEOUT = 400 * STEP_CYCLES;
  localparam int WRITE_LANDING = 6;

  logic         clk;
  logic         rst = 1'b1;
  logic         pass_start = 1'b0;
  logic [3:0]   pass_index = '0;
  logic         pass_inverse = 1'b0;
  logic         pass_shift = 1'b0;
  logic         pass_busy;
  logic         pass_done;
  logic         pass_saturated;
  logic         peak_ahead;
  logic [7:0]   peak_ahead_cycle;
  logic         peak_valid;
  logic [7:0]   peak_cycle;
  logic [127:0] peak_low;
  logic [127:0] peak_high;
  logic         clear_a = 1'b0;
  logic         write_valid = 1'b0;
  logic         write_ready;
  logic [10:0]  write_position = '0;
  logic [31:0]  write_sample = '0;
  logic         read_valid = 1'b0;
  logic         read_ready;
  logic [8:0]   read_word = '0;
  logic         read_data_valid;
  logic [127:0] read_data;
  logic         fit_valid = 1'b0;
  logic [43:0]  fit_angle = '0;
  logic [127:0] fit_operand = '0;
  logic         fit_out_valid;
  logic [143:0] fit_twiddle;
  logic [279:0] fit_product;

  logic         scan_en = 1'b0;

  inc_transform #(
    .LANES (LANES)
  ) dut (.*);

  // Clock, and a cycle count for messages and waits
  initial begin
    clk = 1'b0;
    cycle = 0;
    forever begin
      #0.5;
      clk = 1'b1;
      cycle++;
      #0.5;
      clk = 1'b0;
    end
  end

  // Queued traffic
  typedef struct {
    logic [10:0] position;
    logic [31:0] sample;
    int          delay;
    int          clear_after;
  } write_item_t;

  typedef struct {
    logic [8:0]   word;
    logic [127:0] data;
    int           delay;
  } read_item_t;

  typedef struct {
    logic [43:0]  angle;
    logic [127:0] operand;
    logic [143:0] twiddle;
    logic [279:0] product;
    int           delay;
  } fit_item_t;

  write_item_t  write_queue[$];
  read_item_t   read_queue[$];
  read_item_t   read_expected[$];
  fit_item_t    fit_queue[$];
  fit_item_t    fit_expected[$];

  int           errors = 0;
  int           checks;
  int           cycle;
  int           last_write_cycle = -100;
  logic         writes_idle = 1'b1;
  logic         reads_idle = 1'b1;
  logic         fits_idle = 1'b1;
  logic         in_pass = 1'b0;
  logic         expect_peaks = 1'b0;
  int           peak_count;
  int           last_peak_cycle;
  logic         peaks_captured = 1'b0;
  int           ahead_cycles[$];
  logic [7:0]   ahead_words[$];
  logic [127:0] peak_low_seen [256];
  logic [127:0] peak_high_seen [256];
  string        case_name = "start";

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR case %s cycle %0d: %s", case_name, cycle, message);
    end
  endfunction

  // Sample write driver. A write must be taken within one cycle of being
  // offered, since the engine accepts one every second cycle.
  initial begin
    write_item_t item;
    int          waited;
    @(negedge rst);
    forever begin
      while (write_queue.size() == 0) begin
        writes_idle = 1'b1;
        @(negedge clk);
      end
      writes_idle = 1'b0;
      item = write_queue.pop_front();
      repeat (item.delay) @(negedge clk);
      write_valid = 1'b1;
      write_position = item.position;
      write_sample = item.sample;
      waited = 0;
      while (!write_ready) begin
        waited++;
        @(negedge clk);
      end
      if (waited > 1) begin
        fail($sformatf("write waited %0d cycles for ready", waited));
      end
      if (item.clear_after == 0) begin
        clear_a = 1'b1;
      end
      @(negedge clk);
      last_write_cycle = cycle;
      write_valid = 1'b0;
      clear_a = 1'b0;
      if (item.clear_after > 0) begin
        repeat (item.clear_after - 1) @(negedge clk);
        clear_a = 1'b1;
        @(negedge clk);
        clear_a = 1'b0;
      end
    end
  end

  // Read driver
  initial begin
    read_item_t item;
    @(negedge rst);
    forever begin
      while (read_queue.size() == 0) begin
        reads_idle = read_expected.size() == 0;
        @(negedge clk);
      end
      reads_idle = 1'b0;
      item = read_queue.pop_front();
      repeat (item.delay) @(negedge clk);
      read_valid = 1'b1;
      read_word = item.word;
      while (!read_ready) begin
        @(negedge clk);
      end
      read_expected.push_back(item);
      @(negedge clk);
      read_valid = 1'b0;
    end
  end

  // Read responses, and the peak port words of the last pass 10
  initial forever begin
    read_item_t expected;
    @(negedge clk);
    if (read_data_valid) begin
      if (read_expected.size() == 0) begin
        fail("read data without a read");
      end
      else begin
        expected = read_expected.pop_front();
        checks++;
        if (read_data !== expected.data) begin
          fail($sformatf("read of word %0d gave %h, expected %h", expected.word, read_data, expected.data));
        end
        if (peaks_captured) begin
          checks++;
          if (expected.word < 256 && peak_low_seen[expected.word[7:0]] !== expected.data) begin
            fail($sformatf("peak_low of cycle %0d was %h, expected %h", expected.word,
                           peak_low_seen[expected.word[7:0]], expected.data));
          end
          if (expected.word >= 256 && peak_high_seen[expected.word[7:0]] !== expected.data) begin
            fail($sformatf("peak_high of cycle %0d was %h, expected %h", expected.word - 256,
                           peak_high_seen[expected.word[7:0]], expected.data));
          end
        end
      end
    end
  end

  // Fit driver, one request a step at most. At two lanes a request takes two
  // cycles, so the driver holds a vector's back-to-back requests one cycle apart.
  initial begin
    fit_item_t item;
    @(negedge rst);
    forever begin
      while (fit_queue.size() == 0) begin
        fits_idle = fit_expected.size() == 0;
        @(negedge clk);
      end
      fits_idle = 1'b0;
      item = fit_queue.pop_front();
      repeat (item.delay > STEP_CYCLES - 1 ? item.delay : STEP_CYCLES - 1) @(negedge clk);
      fit_valid = 1'b1;
      fit_angle = item.angle;
      fit_operand = item.operand;
      fit_expected.push_back(item);
      @(negedge clk);
      fit_valid = 1'b0;
    end
  end

  initial forever begin
    fit_item_t expected;
    @(negedge clk);
    if (fit_out_valid) begin
      if (fit_expected.size() == 0) begin
        fail("fit result without a request");
      end
      else begin
        expected = fit_expected.pop_front();
        checks++;
        if (fit_twiddle !== expected.twiddle) begin
          fail($sformatf("fit twiddle of angles %h gave %h, expected %h", expected.angle, fit_twiddle,
                         expected.twiddle));
        end
        if (fit_product !== expected.product) begin
          fail($sformatf("fit product of angles %h gave %h, expected %h", expected.angle, fit_product,
                         expected.product));
        end
      end
    end
  end

  // Port rules during a pass
  initial begin
    peak_count = 0;
    forever begin
      @(negedge clk);
      check_pass_ports();
    end
  end

  task automatic check_pass_ports();
    if (in_pass && !pass_done && (write_ready || read_ready)) begin
      fail("a port is ready while a pass runs");
    end
    if (peak_ahead) begin
      if (!expect_peaks) begin
        fail("peak_ahead outside pass 10");
      end
      ahead_cycles.push_back(cycle);
      ahead_words.push_back(peak_ahead_cycle);
    end
    if (peak_valid) begin
      if (!expect_peaks) begin
        fail("peak_valid outside pass 10");
      end
      else begin
        if (peak_cycle !== 8'(peak_count)) begin
          fail($sformatf("peak_cycle %0d, expected %0d", peak_cycle, peak_count));
        end
        if (peak_count > 0 && cycle - last_peak_cycle != STEP_CYCLES) begin
          fail($sformatf("peak word %0d came %0d cycles after the previous one, expected %0d", peak_cycle,
                         cycle - last_peak_cycle, STEP_CYCLES));
        end
        last_peak_cycle = cycle;
        if (ahead_cycles.size() == 0) begin
          fail($sformatf("peak word %0d without peak_ahead", peak_cycle));
        end
        else begin
          int announced;
          logic [7:0] word;
          announced = ahead_cycles.pop_front();
          word = ahead_words.pop_front();
          if (cycle - announced != 3 || word !== peak_cycle) begin
            fail($sformatf("peak word %0d came %0d cycles after peak_ahead of word %0d", peak_cycle,
                           cycle - announced, word));
          end
        end
        peak_low_seen[peak_cycle] = peak_low;
        peak_high_seen[peak_cycle] = peak_high;
        peak_count++;
      end
    end
  endtask

  task automatic wait_writes_landed();
    while (!writes_idle || write_queue.size() != 0 || cycle < last_write_cycle + WRITE_LANDING) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_all();
    wait_writes_landed();
    while (!reads_idle || !fits_idle || read_queue.size() != 0 || fit_queue.size() != 0
           || read_expected.size() != 0 || fit_expected.size() != 0) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic run_pass(int index, logic inverse, logic shift, logic saturated);
    int started;
    int waited;
    wait_all();
    expect_peaks = index == 10;
    peaks_captured = 1'b0;
    peak_count = 0;
    pass_start = 1'b1;
    pass_index = 4'(index);
    pass_inverse = inverse;
    pass_shift = shift;
    started = cycle;
    @(negedge clk);
    pass_start = 1'b0;
    in_pass = 1'b1;
    waited = 0;
    @(negedge clk);
    while (!pass_done && waited < PASS_TIMEOUT) begin
      if (!pass_busy) begin
        fail($sformatf("pass %0d not busy before pass_done", index));
      end
      waited++;
      @(negedge clk);
    end
    if (pass_busy) begin
      fail($sformatf("pass %0d still busy at pass_done", index));
    end
    in_pass = 1'b0;
    checks++;
    if (!pass_done) begin
      fail($sformatf("pass %0d gave no pass_done", index));
    end
    else begin
      if (cycle - started != PASS_CYCLES) begin
        fail($sformatf("pass %0d took %0d cycles", index, cycle - started));
      end
      if (pass_saturated !== saturated) begin
        fail($sformatf("pass %0d saturated %b, expected %b", index, pass_saturated, saturated));
      end
    end
    if (expect_peaks) begin
      checks++;
      if (peak_count != 256) begin
        fail($sformatf("pass 10 gave %0d peak words", peak_count));
      end
      if (ahead_cycles.size() != 0) begin
        fail($sformatf("pass 10 left %0d peak_ahead words without their peak word", ahead_cycles.size()));
      end
      peaks_captured = peak_count == 256;
    end
    expect_peaks = 1'b0;
  endtask

  // Backdoor access to the buffer macros
  task automatic load_b(int half, logic [7:0] word, logic [127:0] data);
    if (half == 0) begin
      dut.u_buf_b_lo.u_macro.memory[word] = data;
    end
    else begin
      dut.u_buf_b_hi.u_macro.memory[word] = data;
    end
  endtask

  task automatic check_a(int half, logic [7:0] word, logic [127:0] data);
    logic [127:0] stored;
    stored = half == 0 ? dut.u_buf_a_lo.u_macro.memory[word] : dut.u_buf_a_hi.u_macro.memory[word];
    checks++;
    if (stored !== data) begin
      fail($sformatf("A half %0d word %0d holds %h, expected %h", half, word, stored, data));
    end
  endtask

  task automatic expect_fields(int fields, int wanted, string line);
    if (fields != wanted) begin
      $fatal(1, "malformed command: %s", line);
    end
  endtask

  // Command file
  initial begin
    string        path;
    string        line;
    string        command;
    int           file;
    int           fields;
    int           first;
    int           second;
    int           third;
    int           fourth;
    int           delay;
    logic [279:0] field [4];
    write_item_t  write_item;
    read_item_t   read_item;
    fit_item_t    fit_item;

    checks = 0;
    if (!$value$plusargs("commands=%s", path)) begin
      $fatal(1, "no +commands=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    checks++;
    if ($isunknown({pass_busy, pass_done, pass_saturated, peak_valid, write_ready, read_ready,
                    read_data_valid, fit_out_valid})) begin
      fail("a control output is unknown after reset");
    end

    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%s", command);
      case (command)
        "case": begin
          fields = $sscanf(line, "%s %s", command, case_name);
          expect_fields(fields, 2, line);
        end
        "clear": begin
          wait_writes_landed();
          clear_a = 1'b1;
          @(negedge clk);
          clear_a = 1'b0;
        end
        "w": begin
          fields = $sscanf(line, "%s %h %h %d", command, field[0], field[1], delay);
          expect_fields(fields, 4, line);
          write_item.position = field[0][10:0];
          write_item.sample = field[1][31:0];
          write_item.delay = delay;
          write_item.clear_after = -1;
          write_queue.push_back(write_item);
        end
        "wc": begin
          fields = $sscanf(line, "%s %h %h %d", command, field[0], field[1], first);
          expect_fields(fields, 4, line);
          write_item.position = field[0][10:0];
          write_item.sample = field[1][31:0];
          write_item.delay = 0;
          write_item.clear_after = first;
          write_queue.push_back(write_item);
        end
        "r": begin
          fields = $sscanf(line, "%s %h %h %d", command, field[0], field[1], delay);
          expect_fields(fields, 4, line);
          read_item.word = field[0][8:0];
          read_item.data = field[1][127:0];
          read_item.delay = delay;
          read_queue.push_back(read_item);
        end
        "f": begin
          fields = $sscanf(line, "%s %h %h %h %h %d", command, field[0], field[1], field[2], field[3], delay);
          expect_fields(fields, 6, line);
          fit_item.angle = field[0][43:0];
          fit_item.operand = field[1][127:0];
          fit_item.twiddle = field[2][143:0];
          fit_item.product = field[3];
          fit_item.delay = delay;
          fit_queue.push_back(fit_item);
        end
        "pass": begin
          fields = $sscanf(line, "%s %d %d %d %d", command, first, second, third, fourth);
          expect_fields(fields, 5, line);
          run_pass(first, second != 0, third != 0, fourth != 0);
        end
        "loadb": begin
          fields = $sscanf(line, "%s %d %d %h", command, first, second, field[0]);
          expect_fields(fields, 4, line);
          wait_all();
          load_b(first, 8'(second), field[0][127:0]);
        end
        "checka": begin
          fields = $sscanf(line, "%s %d %d %h", command, first, second, field[0]);
          expect_fields(fields, 4, line);
          wait_all();
          check_a(first, 8'(second), field[0][127:0]);
        end
        "sync": begin
          wait_all();
        end
        default: begin
          $fatal(1, "unknown command in %s: %s", path, line);
        end
      endcase
    end
    $fclose(file);
    wait_all();

    if (checks == 0) begin
      $fatal(1, "%s made no checks", path);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d errors in %0d checks", path, errors, checks);
    end
    $display("PASS %s at %0d lanes: %0d checks in %0d cycles", path, LANES, checks, cycle);
    $finish;
  end

  // Watchdog
  initial begin
    #50000000;
    $fatal(1, "timeout in case %s", case_name);
  end
endmodule

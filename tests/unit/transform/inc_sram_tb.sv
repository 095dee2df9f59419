// Unit testbench of the SRAM wrappers against a scoreboard
//
// Random reads, writes and idle cycles on a few addresses. Read data must
// appear two cycles after the read and hold until the next read's data, a
// write must overwrite its word, and the macro models' unknown output on
// cycles without a read must never reach rdata.

`timescale 1ns / 1ps

module inc_sram_tb;
  localparam int CYCLES = 40000;

  logic         clk;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata = '0;
  logic [127:0] wide_rdata;
  logic [63:0]  narrow_rdata;

  logic [127:0] contents [256];
  logic         written [256];
  logic [127:0] expected [3];
  logic         expected_known [3];
  logic         read_due [3];
  int           errors = 0;
  int           checks = 0;
  int           reads = 0;

  inc_sram_256x128 u_wide (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (wide_rdata)
  );

  inc_sram_256x64 u_narrow (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata[63:0]),
    .rdata   (narrow_rdata)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    int choice;
    for (int word = 0; word < 256; word++) begin
      written[word] = 1'b0;
    end
    for (int age = 0; age < 3; age++) begin
      read_due[age] = 1'b0;
      expected_known[age] = 1'b0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // Data of the read two cycles back, held since then otherwise
      if (read_due[2]) begin
        expected[0] = expected[2];
        expected_known[0] = expected_known[2];
      end
      if (expected_known[0]) begin
        checks++;
        if (wide_rdata !== expected[0] || narrow_rdata !== expected[0][63:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR cycle %0d: rdata %h and %h, expected %h", cycle, wide_rdata, narrow_rdata,
                     expected[0]);
          end
        end
      end

      read_due[2] = read_due[1];
      expected[2] = expected[1];
      expected_known[2] = expected_known[1];

      // Next access
      choice = $urandom_range(9);
      ce = choice < 7;
      we = choice < 3;
      addr = 8'($urandom_range(15));
      wdata = {$urandom, $urandom, $urandom, $urandom};
      read_due[1] = ce && !we;
      expected[1] = contents[addr];
      expected_known[1] = written[addr];
      if (ce && !we) begin
        reads++;
      end
      if (ce && we) begin
        contents[addr] = wdata;
        written[addr] = 1'b1;
      end
    end

    if (checks < CYCLES / 2 || reads == 0) begin
      $fatal(1, "only %0d checks of %0d reads", checks, reads);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL wrappers: %0d errors in %0d checks", errors, checks);
    end
    $display("PASS wrappers: %0d checks, %0d reads", checks, reads);
    $finish;
  end
endmodule

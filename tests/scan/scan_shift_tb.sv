`timescale 1ns/1ps

// Shifts a pattern through every scan chain of the gate netlist in shift mode and checks it at scan_out.
// The chain lengths, their inversion parities and the shift timing come from scan_chains.svh, which the
// check writes from its trace of the netlist.
module scan_shift_tb;
  `include "scan_chains.svh"

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic m_axis_tlast;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = '0;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

  // INC_TOP_INC4 puts the four-lane level, inc under its wrapper, in inc's place
`ifdef INC_TOP_INC4
  localparam string TOP = "inc4";
  inc4 dut (.*);
`else
  localparam string TOP = "inc";
  inc dut (.*);
`endif

  // Both clocks in phase, as in shift mode
  always begin
    #(PERIOD_NS / 2);
    clk = 1'b1;
    hclk = 1'b1;
    #(PERIOD_NS / 2);
    clk = 1'b0;
    hclk = 1'b0;
  end

  bit pattern [CHAINS][CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int failed;

  // One 32-bit Galois LFSR a chain, each from its own start
  task automatic fill_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101) ^ 32'(SEED);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = state[0] ? ((state >> 1) ^ 32'h8020_0003) : (state >> 1);
      end
    end
  endtask

  // After `cycle` edges the last flop of a chain holds the bit shifted in at cycle - LENGTH
  task automatic check_outputs(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= LENGTH[chain]) begin
        logic want;
        want = pattern[chain][cycle - LENGTH[chain]] ^ PARITY[chain];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
          if (unknown[chain] + mismatches[chain] <= 3) begin
            $display("scan_shift: chain %0d cycle %0d: scan_out is unknown, expected %0d (bit shifted in at cycle %0d)",
                     chain, cycle, want, cycle - LENGTH[chain]);
          end
        end
        else if (scan_out[chain] !== want) begin
          mismatches[chain]++;
          if (unknown[chain] + mismatches[chain] <= 3) begin
            $display("scan_shift: chain %0d cycle %0d: scan_out is %0d, expected %0d (bit shifted in at cycle %0d)",
                     chain, cycle, scan_out[chain], want, cycle - LENGTH[chain]);
          end
        end
      end
    end
  endtask

  initial begin
    fill_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    #(PERIOD_NS / 2 - OUTPUT_DELAY_NS);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      check_outputs(cycle);
      @(posedge clk);
      #(INPUT_DELAY_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle + 1 < CYCLES) ? pattern[chain][cycle + 1] : 1'b0;
      end
      #(PERIOD_NS - INPUT_DELAY_NS - OUTPUT_DELAY_NS);
    end

    $display("scan_shift: top %s", TOP);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d parity %0d checked %0d mismatches %0d unknown %0d",
               chain, LENGTH[chain], PARITY[chain], checked[chain], mismatches[chain], unknown[chain]);
      if (checked[chain] != CYCLES - LENGTH[chain] || mismatches[chain] != 0 || unknown[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan_shift: %0d chains failed", failed);
      $display("SCAN SHIFT FAIL");
    end
    else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end
endmodule

`timescale 1ns/1ps

// Four-state reset check: from an unknown start, no control output may be unknown once reset has acted.
// Runs the design (RTL or gate netlist) through both resets, an AHB read, the configuration copy that
// follows reset, a short symbol and some east-port stalls, and checks every control output on every
// edge of its clock.
module xcheck_tb;
  localparam real CLK_NS = 0.889;
  localparam real HCLK_NS = 2.5;
  localparam int RESET_EDGES = 16;
  localparam int ACTED_EDGES = 4;
  localparam int OPEN_LIMIT = 2000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic m_axis_tlast;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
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

  assign hready = hreadyout;

  always #(CLK_NS / 2) clk = ~clk;

  // hclk starts off the core clock's phase
  initial begin
    #1.237;
    forever #(HCLK_NS / 2) hclk = ~hclk;
  end

  // Checks on each falling edge, half a period after the outputs moved
  int core_edges;
  int fabric_edges;
  int core_checks;
  int fabric_checks;
  int unknowns;
  int unknown_edges [string];
  int failures;

  task automatic report_unknown(input string name, input logic value, input string clock_name, input int edge_count);
    unknowns++;
    unknown_edges[name]++;
    if (unknown_edges[name] <= 3) begin
      $display("xcheck: %s is %b at %s edge %0d (%0.3f ns)", name, value, clock_name, edge_count, $realtime);
    end
  endtask

  always @(posedge clk) begin
    core_edges++;
  end

  always @(posedge hclk) begin
    fabric_edges++;
  end

  always @(negedge clk) begin
    if (core_edges >= ACTED_EDGES) begin
      core_checks++;
      if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready", s_axis_tready, "clk", core_edges);
      if ($isunknown(m_axis_tvalid)) report_unknown("m_axis_tvalid", m_axis_tvalid, "clk", core_edges);
      if ($isunknown(m_axis_tlast)) report_unknown("m_axis_tlast", m_axis_tlast, "clk", core_edges);
    end
  end

  always @(negedge hclk) begin
    if (fabric_edges >= ACTED_EDGES) begin
      fabric_checks++;
      if ($isunknown(hreadyout)) report_unknown("hreadyout", hreadyout, "hclk", fabric_edges);
      if ($isunknown(hresp)) report_unknown("hresp", hresp, "hclk", fabric_edges);
    end
  end

  task automatic fail(input string message);
    failures++;
    $display("xcheck: FAIL %s", message);
  endtask

  // Single AHB read; inputs move just after the edge
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #0.25;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = address;
    @(posedge hclk);
    #0.25;
    hsel = 1'b0;
    htrans = 2'b00;
    for (int wait_states = 0; hreadyout !== 1'b1; wait_states++) begin
      if (wait_states > 32) begin
        fail("AHB read is held for over 32 cycles");
        break;
      end
      @(posedge hclk);
      #0.25;
    end
    data = hrdata;
  endtask

  // A 16-beat symbol, which framing discards
  task automatic send_short_symbol();
    for (int beat = 0; beat < 16; beat++) begin
      @(posedge clk);
      #0.1;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {8{32'(beat * 32'h0101_0101 + 32'h1357_9bdf)}};
      s_axis_tuser = 8'b1001_0110;
      s_axis_tlast = beat == 15;
      do @(posedge clk); while (s_axis_tready !== 1'b1);
      #0.1;
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end
  endtask

  initial begin
    logic [31:0] id;
    int opened;

    // Both resets from the start, released apart
    repeat (RESET_EDGES) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (RESET_EDGES / 2) @(posedge hclk);
    #0.6;
    hresetn = 1'b1;

    read_register(12'h000, id);
    if (id !== 32'h494e_4301) begin
      fail($sformatf("ID reads %h", id));
    end

    // The register file sends its reset values after a core reset, which opens the west port
    opened = 0;
    for (int cycle = 0; cycle < OPEN_LIMIT && !opened; cycle++) begin
      @(posedge clk);
      opened = s_axis_tready === 1'b1;
    end
    if (!opened) begin
      fail($sformatf("s_axis_tready stays low for %0d cycles after reset", OPEN_LIMIT));
    end
    else begin
      send_short_symbol();
    end

    // East-port stalls
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge clk);
      #0.1;
      m_axis_tready = cycle % 7 < 3;
    end

    // A second core reset, with the fabric running
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (300) @(posedge clk);

    $display("xcheck: top %s", TOP);
    $display("xcheck: %0d clk and %0d hclk edges checked, %0d unknown control outputs", core_checks, fabric_checks, unknowns);
    foreach (unknown_edges[name]) begin
      $display("xcheck: %s unknown on %0d edges", name, unknown_edges[name]);
    end
    if (core_checks == 0 || fabric_checks == 0) begin
      fail("no edge was checked");
    end
    if (unknowns != 0) begin
      fail($sformatf("%0d unknown control outputs", unknowns));
    end
    if (failures != 0) begin
      $error("xcheck: %0d failures", failures);
      $display("XCHECK FAIL");
    end
    else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $error("xcheck: watchdog");
    $display("XCHECK FAIL");
    $finish;
  end
endmodule

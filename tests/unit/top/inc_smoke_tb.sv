// Smoke bench of the top level: one vector case in, every output beat compared

module inc_smoke_tb #(
  parameter int LANES
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ITER_RESET = LANES == 4 ? 3 : 1;

  localparam int MAX_IN = 8192;
  localparam int MAX_OUT = 4096;
  localparam int MAX_SYMBOLS = 32;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint cycle = 0;

  always #0.4445 clk = ~clk;

  initial begin
    #0.7;
    forever #1.25 hclk = ~hclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [7:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [15:0]  scan_out;

  assign hready = hreadyout;

  inc #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  logic [264:0] in_beats [MAX_IN];
  logic [144:0] out_beats [MAX_OUT];
  logic [56:0]  configs [MAX_SYMBOLS];
  logic [31:0]  lengths [2];
  int           in_count;
  int           out_count;
  int           sent;
  int           received;
  int           mismatches;
  int           in_gap_percent;
  int           out_stall_percent;
  longint       last_in_cycle [MAX_SYMBOLS];
  longint       first_out_cycle [MAX_SYMBOLS];
  int           processed_in;
  int           longest;
  int           widest;
  int           spacing;
  int           discarded;
  longint       start_cycle;
  string        path;
  string        expected_path;

  // AHB-Lite, one transfer at a time, driven and sampled at the falling edge
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] value);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    value = hrdata;
    if (hresp) begin
      $display("FAIL ERROR response at %h", address);
      mismatches++;
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    ahb_transfer(1'b1, address, data, value);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    ahb_transfer(1'b0, address, 32'd0, value);
  endtask

  task automatic apply(input logic [56:0] bus);
    logic [31:0] value;
    ahb_write(12'h004, {30'd0, bus[1:0]});
    ahb_write(12'h008, {15'd0, bus[18:2]});
    ahb_write(12'h00C, {24'd0, bus[26:19]});
    ahb_write(12'h010, {21'd0, bus[37:27]});
    ahb_write(12'h014, {21'd0, bus[48:38]});
    ahb_write(12'h018, {24'd0, bus[56:49]});
    ahb_write(12'h01C, 32'd1);
    do ahb_read(12'h01C, value); while (value[0]);
  endtask

  // West: symbols in order, with random gaps. A symbol whose configuration
  // differs from the one in force waits until every earlier symbol has left,
  // then the new one is applied. Both streams are driven and sampled at the
  // falling edge, so a handshake seen there completes at the next rising edge.
  task automatic drive_input();
    int index;
    int symbol;
    int symbol_beats;
    logic [56:0] current;
    index = 0;
    symbol = 0;
    symbol_beats = 0;
    current = configs[0];
    apply(current);
    while (index < in_count) begin
      if (symbol_beats == 0 && configs[symbol] !== current) begin
        wait (received == processed_in * 512);
        current = configs[symbol];
        apply(current);
      end
      if (symbol_beats == 0 && spacing != 0) begin
        if (symbol == 0) begin
          start_cycle = cycle;
        end
        while (cycle < start_cycle + longint'(symbol) * spacing) begin
          @(negedge clk);
        end
      end
      @(negedge clk);
      s_axis_tvalid = $urandom_range(99) >= in_gap_percent;
      s_axis_tdata = in_beats[index][255:0];
      s_axis_tuser = in_beats[index][263:256];
      s_axis_tlast = in_beats[index][264];
      if (s_axis_tvalid && s_axis_tready) begin
        @(posedge clk);
        #0.1;
        s_axis_tvalid = 1'b0;
        sent++;
        symbol_beats++;
        if (in_beats[index][264]) begin
          if (symbol_beats == 512) begin
            last_in_cycle[processed_in] = cycle;
            processed_in++;
          end
          else begin
            discarded++;
          end
          symbol_beats = 0;
          symbol++;
        end
        index++;
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  // East: compare every beat
  always @(negedge clk) begin
    if (rst_n) begin
      m_axis_tready = $urandom_range(99) >= out_stall_percent;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      if (received % 512 == 0 && received / 512 < MAX_SYMBOLS) begin
        first_out_cycle[received / 512] = cycle;
      end
      if (received >= out_count) begin
        $display("FAIL beat %0d: more output than expected", received);
        mismatches++;
      end
      else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== out_beats[received]) begin
        if (mismatches < 10) begin
          $display("FAIL beat %0d (symbol %0d word %0d): got last %b status %04h data %032h",
                   received, received / 512, received % 512, m_axis_tlast, m_axis_tuser, m_axis_tdata);
          $display("                             expected last %b status %04h data %032h",
                   out_beats[received][144], out_beats[received][143:128], out_beats[received][127:0]);
        end
        mismatches++;
      end
      received++;
    end
  end

  initial begin
    logic [31:0] value;
    if (!$value$plusargs("case=%s", path)) begin
      $fatal(1, "FAIL no +case=PATH");
    end
    if (!$value$plusargs("gap=%d", in_gap_percent)) begin
      in_gap_percent = 0;
    end
    if (!$value$plusargs("stall=%d", out_stall_percent)) begin
      out_stall_percent = 0;
    end
    if (!$value$plusargs("spacing=%d", spacing)) begin
      spacing = 0;
    end
    lengths[0] = '1;
    for (int index = 0; index < MAX_SYMBOLS; index++) begin
      configs[index] = '1;
    end
    // Two lanes keep their own expected outputs in lanes2/ beside the case
    expected_path = {path, ".out.hex"};
    if (LANES != 4) begin
      int slash;
      slash = -1;
      for (int index = 0; index < path.len(); index++) begin
        if (path[index] == "/") begin
          slash = index;
        end
      end
      expected_path = {path.substr(0, slash), "lanes2/", path.substr(slash + 1, path.len() - 1), ".out.hex"};
    end
    $readmemh({path, ".len.hex"}, lengths);
    $readmemh({path, ".in.hex"}, in_beats);
    $readmemh(expected_path, out_beats);
    $readmemh({path, ".cfg.hex"}, configs);
    if (lengths[0] === '1 || $isunknown(lengths[0])) begin
      $fatal(1, "FAIL cannot read %s", path);
    end
    in_count = int'(lengths[0]);
    out_count = int'(lengths[1]);

    repeat (5) @(posedge hclk);
    hresetn <= 1'b1;
    rst_n <= 1'b1;
    wait (s_axis_tready);
    ahb_read(12'h000, value);
    if (value !== 32'h494E_4301) begin
      $display("FAIL ID reads %h", value);
      mismatches++;
    end
    ahb_read(12'h004, value);
    if (value !== 32'(MAX_ITER_RESET)) begin
      $display("FAIL MAX_ITER reads %0d after reset at %0d lanes, expected %0d", value, LANES, MAX_ITER_RESET);
      mismatches++;
    end

    fork
      drive_input();
      begin
        repeat (TIMEOUT) @(posedge clk);
        $display("FAIL timeout with %0d of %0d beats sent and %0d of %0d received", sent, in_count,
                 received, out_count);
        $fatal(1);
      end
      wait (received == out_count && sent == in_count);
    join_any
    wait (received == out_count);
    repeat (50) @(posedge clk);

    longest = 0;
    widest = 0;
    for (int index = 0; index < out_count / 512; index++) begin
      $display("symbol %0d: %0d cycles from last input beat to first output beat", index,
               first_out_cycle[index] - last_in_cycle[index]);
      if (first_out_cycle[index] - last_in_cycle[index] > longest) begin
        longest = int'(first_out_cycle[index] - last_in_cycle[index]);
      end
      if (index > 1 && first_out_cycle[index] - first_out_cycle[index - 1] > widest) begin
        widest = int'(first_out_cycle[index] - first_out_cycle[index - 1]);
      end
    end
    ahb_read(12'h020, value);
    if (value !== 32'(out_count / 512)) begin
      $display("FAIL SYMBOLS reads %0d, expected %0d", value, out_count / 512);
      mismatches++;
    end
    ahb_read(12'h028, value);
    if (value !== 32'(discarded)) begin
      $display("FAIL DISCARDS reads %0d, expected %0d", value, discarded);
      mismatches++;
    end
    if (mismatches != 0 || received != out_count) begin
      $fatal(1, "FAIL %s: %0d of %0d beats wrong", path, mismatches, out_count);
    end
    $display("PASS %s at %0d lanes: %0d beats, latency %0d cycles, symbol interval %0d cycles", path, LANES,
             out_count, longest, widest);
    $finish;
  end
endmodule

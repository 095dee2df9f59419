// 256x64 single-port SRAM with a registered read port

module inc_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);
  logic [63:0]  macro_rdata;
  logic         read_pending;
  logic         read_clk;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // The macro drives its read data only in the cycle after a read, so the
  // capture flop loads then and holds otherwise.
  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
  end

  inc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end
endmodule

// Symbol store: two banks of two 256x128 SRAMs, four samples a word

module inc_symbol_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic         write_bank,
  input  logic [8:0]   write_word,
  input  logic [127:0] write_data,

  input  logic         read_valid,
  input  logic         read_pair,
  input  logic         read_bank,
  input  logic [8:0]   read_word,
  output logic         read_data_valid,
  output logic [127:0] read_data,
  output logic [127:0] read_data_high
);
  // Index {bank, half}: 0 u_bank0_lo, 1 u_bank0_hi, 2 u_bank1_lo, 3 u_bank1_hi
  logic         ce [4];
  logic         we [4];
  logic [7:0]   addr [4];
  logic [127:0] wdata [4];
  logic [127:0] rdata [4];
  logic         write_hit [4];
  logic         read_hit [4];

  logic         read_s1;
  logic         read_s2;
  logic [1:0]   select_s1;
  logic [1:0]   select_s2;
  logic [1:0]   select_s3;
  logic         high_bank_s1;
  logic         high_bank_s2;
  logic         high_bank_s3;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      write_hit[macro] = write_valid && {write_bank, write_word[8]} == 2'(macro);
      read_hit[macro] = read_valid && read_bank == macro[1] && (read_pair || read_word[8] == macro[0]);
    end
  end

  // Macro input registers
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (rst) begin
        ce[macro] <= 1'b0;
        we[macro] <= 1'b0;
      end
      else begin
        ce[macro] <= write_hit[macro] | read_hit[macro];
        we[macro] <= write_hit[macro];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (write_hit[macro]) begin
        addr[macro] <= write_word[7:0];
      end
      else if (read_hit[macro]) begin
        addr[macro] <= read_word[7:0];
      end
    end
  end

  // Write data, clocked only on its own macro's writes
  for (genvar macro = 0; macro < 4; macro++) begin : gen_wdata
    logic gated_clk;

    inc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_hit[macro]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [127:0] data;

    always_ff @(posedge gated_clk) begin
      if (write_hit[macro]) begin
        data <= write_data;
      end
    end

    assign wdata[macro] = data;
  end

  inc_sram_256x128 u_bank0_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[0]),
    .we      (we[0]),
    .addr    (addr[0]),
    .wdata   (wdata[0]),
    .rdata   (rdata[0])
  );

  inc_sram_256x128 u_bank0_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[1]),
    .we      (we[1]),
    .addr    (addr[1]),
    .wdata   (wdata[1]),
    .rdata   (rdata[1])
  );

  inc_sram_256x128 u_bank1_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[2]),
    .we      (we[2]),
    .addr    (addr[2]),
    .wdata   (wdata[2]),
    .rdata   (rdata[2])
  );

  inc_sram_256x128 u_bank1_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[3]),
    .we      (we[3]),
    .addr    (addr[3]),
    .wdata   (wdata[3]),
    .rdata   (rdata[3])
  );

  // Read response, three cycles after the request. A pair read takes word
  // read_word[7:0] of both macros of the bank, _lo on read_data and _hi on
  // read_data_high. A write to the same macro in the request cycle wins, which
  // capture and output never arrange.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_s1 <= 1'b0;
      read_s2 <= 1'b0;
      read_data_valid <= 1'b0;
    end
    else begin
      read_s1 <= read_valid;
      read_s2 <= read_s1;
      read_data_valid <= read_s2;
    end
  end

  always_ff @(posedge clk) begin
    select_s1 <= {read_bank, read_word[8] & ~read_pair};
    select_s2 <= select_s1;
    select_s3 <= select_s2;
  end

  // The _hi select has flops of its own, off the load of select_s3
  always_ff @(posedge clk) begin
    high_bank_s1 <= read_bank;
    high_bank_s2 <= high_bank_s1;
    high_bank_s3 <= high_bank_s2;
  end

  assign read_data = rdata[select_s3];
  assign read_data_high = high_bank_s3 ? rdata[3] : rdata[1];
endmodule

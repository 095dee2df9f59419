// Observation table: two 256x64 SRAMs, one symbol a bank

module inc_obs_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic        write_bank,
  input  logic [7:0]  write_index,
  input  logic [42:0] write_entry,

  input  logic        process_bank,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_index,
  input  logic [42:0] access_entry,
  output logic        access_data_valid,
  output logic [42:0] access_data,

  input  logic        table_read,
  input  logic [7:0]  table_index,
  output logic        table_data_valid,
  output logic [63:0] table_data
);
  logic        ce [2];
  logic        we [2];
  logic [7:0]  addr [2];
  logic [63:0] wdata [2];
  logic [63:0] rdata [2];
  logic        capture_hit [2];
  logic        process_hit [2];

  logic        process_read;
  logic        read_s1;
  logic        read_s2;
  logic        read_s3;
  logic        fit_s1;
  logic        fit_s2;
  logic        fit_s3;
  logic        bank_s1;
  logic        bank_s2;
  logic        bank_s3;
  logic        response_valid;
  logic        response_fit;
  logic [63:0] response_data;

  assign process_read = table_read | (access_valid & ~access_write);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      capture_hit[bank] = write_valid && write_bank == bank[0];
      process_hit[bank] = (access_valid || table_read) && process_bank == bank[0];
    end
  end

  // Macro input registers
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rst) begin
        ce[bank] <= 1'b0;
        we[bank] <= 1'b0;
      end
      else begin
        ce[bank] <= capture_hit[bank] | process_hit[bank];
        we[bank] <= capture_hit[bank] | (process_hit[bank] & access_valid & access_write);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (capture_hit[bank]) begin
        addr[bank] <= write_index;
        wdata[bank] <= {21'd0, write_entry};
      end
      else if (process_hit[bank]) begin
        addr[bank] <= access_valid ? access_index : table_index;
        wdata[bank] <= {21'd0, access_entry};
      end
    end
  end

  inc_sram_256x64 u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[0]),
    .we      (we[0]),
    .addr    (addr[0]),
    .wdata   (wdata[0]),
    .rdata   (rdata[0])
  );

  inc_sram_256x64 u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[1]),
    .we      (we[1]),
    .addr    (addr[1]),
    .wdata   (wdata[1]),
    .rdata   (rdata[1])
  );

  // Responses. The sequencer and the fit never read in the same cycle, so a
  // tag a read is enough to send each answer back to the unit that asked.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_s1 <= 1'b0;
      read_s2 <= 1'b0;
      read_s3 <= 1'b0;
      response_valid <= 1'b0;
    end
    else begin
      read_s1 <= process_read;
      read_s2 <= read_s1;
      read_s3 <= read_s2;
      response_valid <= read_s3;
    end
  end

  always_ff @(posedge clk) begin
    fit_s1 <= ~access_valid;
    fit_s2 <= fit_s1;
    fit_s3 <= fit_s2;
    bank_s1 <= process_bank;
    bank_s2 <= bank_s1;
    bank_s3 <= bank_s2;
    response_fit <= fit_s3;
    if (read_s3) begin
      response_data <= rdata[bank_s3];
    end
  end

  assign access_data_valid = response_valid & ~response_fit;
  assign access_data = response_data[42:0];
  assign table_data_valid = response_valid & response_fit;
  assign table_data = response_data;
endmodule

// Equivalence of the register file's AHB responses before and after they were registered
//
// The frozen register file drove hreadyout, hresp and hrdata from logic on its
// flops; the current one loads them into flops one edge ahead. Both copies get
// the same inputs from the same start state, and every output must agree from
// the first edge on, except that a status register read right after a status
// copy lands may show its old value for that cycle. The logic reset follows
// rst_next by one edge, as the reset synchronizer drives them in function mode.

module regs_ports (
  input  logic        hclk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        gate_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  input  logic        config_ack,
  input  logic        config_needed,
  input  logic        status_request,
  input  logic [63:0] status_bus
);
  localparam int MAX_ITERATIONS = 1;

  logic        new_hreadyout;
  logic [31:0] new_hrdata;
  logic        new_hresp;
  logic        new_config_request;
  logic [56:0] new_config_bus;
  logic        new_status_ack;
  logic        old_hreadyout;
  logic [31:0] old_hrdata;
  logic        old_hresp;
  logic        old_config_request;
  logic [56:0] old_config_bus;
  logic        old_status_ack;

  inc_regs #(
    .MAX_ITERATIONS (MAX_ITERATIONS)
  ) u_current (
    .hclk           (hclk),
    .rst            (rst),
    .rst_next       (rst_next),
    .gate_n         (gate_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (new_hreadyout),
    .hrdata         (new_hrdata),
    .hresp          (new_hresp),
    .config_request (new_config_request),
    .config_bus     (new_config_bus),
    .config_ack     (config_ack),
    .config_needed  (config_needed),
    .status_request (status_request),
    .status_bus     (status_bus),
    .status_ack     (new_status_ack)
  );

  inc_regs_frozen #(
    .MAX_ITERATIONS (MAX_ITERATIONS)
  ) u_frozen (
    .hclk           (hclk),
    .rst            (rst),
    .gate_n         (gate_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (old_hreadyout),
    .hrdata         (old_hrdata),
    .hresp          (old_hresp),
    .config_request (old_config_request),
    .config_bus     (old_config_bus),
    .config_ack     (config_ack),
    .config_needed  (config_needed),
    .status_request (status_request),
    .status_bus     (status_bus),
    .status_ack     (old_status_ack)
  );

  // Reset ordering
  logic started = 1'b0;
  logic rst_expected = 1'b0;

  always_ff @(posedge hclk) begin
    started <= 1'b1;
    rst_expected <= rst_next;
  end

  always_comb begin
    if (started) begin
      assume (rst == rst_expected);
    end
  end

  // Status copy on the last edge, and the address of the data phase
  logic        status_landed = 1'b0;
  logic [9:0]  index = 10'd0;
  logic [9:0]  index_before = 10'd0;
  logic [31:0] old_hrdata_before = 32'd0;
  logic        status_read;

  always_ff @(posedge hclk) begin
    status_landed <= status_request & !old_status_ack & !rst;
    if (hready) begin
      index <= haddr[11:2];
    end
    index_before <= index;
    old_hrdata_before <= old_hrdata;
  end

  assign status_read = status_landed & (index >= 10'd8) & (index <= 10'd10);

  // Outputs
  always_comb begin
    if (started) begin
      assert (new_hreadyout == old_hreadyout);
      assert (new_hresp == old_hresp);
      if (!status_read) begin
        assert (new_hrdata == old_hrdata);
      end else if (index == index_before) begin
        assert (new_hrdata == old_hrdata_before);
      end
      assert (new_config_request == old_config_request);
      assert (new_config_bus == old_config_bus);
      assert (new_status_ack == old_status_ack);
    end
  end
endmodule

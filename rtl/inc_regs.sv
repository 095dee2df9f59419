// AHB-Lite register file in the hclk domain
//
// Every access is a whole word with no wait state, read in the data phase and
// written at its end. The responses come from flops that load, on each edge,
// what the data phase will show after it, so the read data already holds a
// write that lands on that edge. APPLY copies the registers
// into the applied set, which is the configuration bus, and the register file
// requests a copy into the core for APPLY or whenever the core says it needs
// one.

module inc_regs #(
  parameter int MAX_ITERATIONS
) (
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
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        config_request,
  output logic [56:0] config_bus,
  input  logic        config_ack,
  input  logic        config_needed,
  input  logic        status_request,
  input  logic [63:0] status_bus,
  output logic        status_ack
);
  localparam logic [9:0] INDEX_ID          = 10'd0;
  localparam logic [9:0] INDEX_MAX_ITER    = 10'd1;
  localparam logic [9:0] INDEX_THRESHOLD   = 10'd2;
  localparam logic [9:0] INDEX_SPACING     = 10'd3;
  localparam logic [9:0] INDEX_SCALE_INV   = 10'd4;
  localparam logic [9:0] INDEX_SCALE_FWD   = 10'd5;
  localparam logic [9:0] INDEX_PIVOT       = 10'd6;
  localparam logic [9:0] INDEX_APPLY       = 10'd7;
  localparam logic [9:0] INDEX_SYMBOLS     = 10'd8;
  localparam logic [9:0] INDEX_LAST_STATUS = 10'd9;
  localparam logic [9:0] INDEX_DISCARDS    = 10'd10;

  localparam logic [31:0] BLOCK_ID = 32'h494E_4301;

  localparam logic [1:0]  RESET_MAX_ITER  = 2'(MAX_ITERATIONS);
  localparam logic [16:0] RESET_THRESHOLD = 17'h0_0800;
  localparam logic [7:0]  RESET_SPACING   = 8'd8;
  localparam logic [10:0] RESET_SCALE_INV = 11'h0FF;
  localparam logic [10:0] RESET_SCALE_FWD = 11'h000;
  localparam logic [7:0]  RESET_PIVOT     = 8'd16;

  // Data phase
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_index;
  logic        access_error;
  logic        error_second;
  logic        address_config_write;
  logic        error_next;
  logic        hold;
  logic        error_first;
  logic        write_enable;
  logic        access_valid_next;
  logic        access_write_next;
  logic [9:0]  access_index_next;
  logic        access_error_next;
  logic        error_first_next;
  logic        hold_next;
  logic        late_valid_next;

  // Responses
  logic        response_wait;
  logic        response_error;

  // Write of the access on the first edge after hresetn
  logic        late_valid;
  logic [9:0]  late_index;
  logic [16:0] late_data;
  logic        late_store;

  // Register writes
  logic        store_enable;
  logic [9:0]  store_index;
  logic [16:0] store_data;

  // Registers
  logic [1:0]  max_iter;
  logic [16:0] threshold;
  logic [7:0]  spacing;
  logic [10:0] scale_inv;
  logic [10:0] scale_fwd;
  logic [7:0]  pivot;
  logic [31:0] symbols;
  logic [15:0] last_status;
  logic [15:0] discards;
  logic [56:0] live_config;
  logic [1:0]  max_iter_next;
  logic [16:0] threshold_next;
  logic [7:0]  spacing_next;
  logic [10:0] scale_inv_next;
  logic [10:0] scale_fwd_next;
  logic [7:0]  pivot_next;
  logic        apply_read_next;

  // Configuration handshake
  logic        apply_pending;
  logic        apply_pending_next;
  logic        apply_write;
  logic        request_held;
  logic        request_for_apply;
  logic        handshake_idle;
  logic        request_start;
  logic        request_done;

  // Status handshake
  logic        status_take;

  logic        unused_inputs;

  assign unused_inputs = ^{hsize, haddr[1:0], htrans[0], hwdata[31:17]};

  // Address phase
  // The address and control flops have no reset because an access that the
  // master starts while the register file is still in reset must be kept and
  // completed afterwards. During reset the master drives IDLE and hreadyout is
  // forced high, so they load a defined value on the first edge.
  assign address_config_write = hsel & htrans[1] & hwrite & (haddr[11:2] >= INDEX_MAX_ITER) & (haddr[11:2] <= INDEX_PIVOT);
  assign error_next = address_config_write & apply_pending_next;

  // A held access decides its response again each cycle, so that it sees an
  // APPLY that lands ahead of it.
  always_comb begin
    access_valid_next = access_valid;
    access_write_next = access_write;
    access_index_next = access_index;
    access_error_next = access_error;
    if (hready) begin
      access_valid_next = hsel & htrans[1];
      access_write_next = hwrite;
      access_index_next = haddr[11:2];
      access_error_next = error_next;
    end else if (hold) begin
      access_error_next = access_write & (access_index >= INDEX_MAX_ITER) & (access_index <= INDEX_PIVOT) & apply_pending_next;
    end
  end

  always_ff @(posedge hclk) begin
    access_valid <= access_valid_next;
    access_write <= access_write_next;
    access_index <= access_index_next;
    access_error <= access_error_next;
    error_second <= error_first;
  end

  // Responses
  // An access held over the end of reset waits in its data phase with
  // hreadyout low, and the port gate forces an OKAY while the fabric is in
  // reset. The wait and error flops take the next cycle's response, which
  // needs the logic reset one edge ahead (rst_next).
  assign hold = access_valid & (rst | late_valid);
  assign error_first = access_valid & access_error & !error_second;
  assign hold_next = access_valid_next & (rst_next | late_valid_next);
  assign error_first_next = access_valid_next & access_error_next & !error_first;

  always_ff @(posedge hclk) begin
    response_wait <= hold_next | error_first_next;
    response_error <= access_valid_next & access_error_next;
  end

  assign hreadyout = !gate_n | !response_wait;
  assign hresp = gate_n & response_error;
  assign write_enable = access_valid & access_write & !access_error & gate_n & !rst & !late_valid;

  // Access on the first edge after hresetn
  // The port gate opens on the second edge after hresetn rises, so an access
  // that a master starts on the first edge gets a forced OKAY on the edge where
  // the gate opens. We keep the write that ends on every gated edge, and the
  // one kept on the last of them lands as soon as the register file leaves
  // reset, ahead of any access that waits behind it.
  always_comb begin
    late_valid_next = late_valid;
    if (!gate_n) begin
      late_valid_next = access_valid & access_write;
    end else if (!rst) begin
      late_valid_next = 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    late_valid <= late_valid_next;
    if (!gate_n) begin
      late_index <= access_index;
      late_data <= hwdata[16:0];
    end
  end

  assign late_store = late_valid & gate_n & !rst;
  assign store_enable = late_store | write_enable;
  assign store_index = late_valid ? late_index : access_index;
  assign store_data = late_valid ? late_data : hwdata[16:0];

  // Configuration registers
  always_comb begin
    max_iter_next = max_iter;
    threshold_next = threshold;
    spacing_next = spacing;
    scale_inv_next = scale_inv;
    scale_fwd_next = scale_fwd;
    pivot_next = pivot;
    if (rst) begin
      max_iter_next = RESET_MAX_ITER;
      threshold_next = RESET_THRESHOLD;
      spacing_next = RESET_SPACING;
      scale_inv_next = RESET_SCALE_INV;
      scale_fwd_next = RESET_SCALE_FWD;
      pivot_next = RESET_PIVOT;
    end else if (store_enable) begin
      case (store_index)
        INDEX_MAX_ITER:  max_iter_next = int'(store_data[1:0]) > MAX_ITERATIONS ? RESET_MAX_ITER : store_data[1:0];
        INDEX_THRESHOLD: threshold_next = store_data[16:0];
        INDEX_SPACING:   spacing_next = store_data[7:0];
        INDEX_SCALE_INV: scale_inv_next = store_data[10:0];
        INDEX_SCALE_FWD: scale_fwd_next = store_data[10:0];
        INDEX_PIVOT:     pivot_next = store_data[7:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    max_iter <= max_iter_next;
    threshold <= threshold_next;
    spacing <= spacing_next;
    scale_inv <= scale_inv_next;
    scale_fwd <= scale_fwd_next;
    pivot <= pivot_next;
  end

  assign live_config = {pivot, scale_fwd, scale_inv, spacing, threshold, max_iter};

  // Read data
  // Loaded on every edge from the next address and the registers' next
  // values, so a held access or one right behind a write reads what the
  // registers hold in its data phase. The status registers are read as they
  // stand, because the status bus crosses from clk and would have to reach
  // these flops within the crossing's bound. A status copy that lands on the
  // edge of an address phase shows one cycle later.
  always_ff @(posedge hclk) begin
    case (access_index_next)
      INDEX_ID:          hrdata <= BLOCK_ID;
      INDEX_MAX_ITER:    hrdata <= {30'd0, max_iter_next};
      INDEX_THRESHOLD:   hrdata <= {15'd0, threshold_next};
      INDEX_SPACING:     hrdata <= {24'd0, spacing_next};
      INDEX_SCALE_INV:   hrdata <= {21'd0, scale_inv_next};
      INDEX_SCALE_FWD:   hrdata <= {21'd0, scale_fwd_next};
      INDEX_PIVOT:       hrdata <= {24'd0, pivot_next};
      INDEX_APPLY:       hrdata <= {31'd0, apply_read_next};
      INDEX_SYMBOLS:     hrdata <= rst ? 32'd0 : symbols;
      INDEX_LAST_STATUS: hrdata <= rst ? 32'd0 : {16'd0, last_status};
      INDEX_DISCARDS:    hrdata <= rst ? 32'd0 : {16'd0, discards};
      default:           hrdata <= 32'd0;
    endcase
  end

  // APPLY
  // A write of 1 while APPLY reads 1 leaves it pending, and the request that
  // serves it clears it when the core acknowledges.
  assign apply_write = store_enable & (store_index == INDEX_APPLY) & store_data[0];
  assign request_done = request_held & config_ack;

  always_comb begin
    if (apply_pending) begin
      apply_pending_next = !(request_done & request_for_apply);
    end else begin
      apply_pending_next = apply_write;
    end
  end

  assign apply_read_next = !(rst | !gate_n) & apply_pending_next;

  always_ff @(posedge hclk) begin
    apply_pending <= apply_read_next;
  end

  // Configuration request
  // A request starts only when the previous acknowledge has fallen. The port
  // gate drops the request as soon as hresetn falls, so the core never commits
  // a copy that the fabric reset could tear.
  assign handshake_idle = !request_held & !config_ack;
  assign request_start = handshake_idle & (apply_pending | config_needed) & gate_n & !rst;

  always_ff @(posedge hclk) begin
    if (rst | !gate_n) begin
      request_held <= 1'b0;
    end else if (request_start) begin
      request_held <= 1'b1;
    end else if (request_done) begin
      request_held <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (rst | !gate_n) begin
      request_for_apply <= 1'b0;
    end else if (request_start) begin
      request_for_apply <= apply_pending;
    end
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      config_bus <= {RESET_PIVOT, RESET_SCALE_FWD, RESET_SCALE_INV, RESET_SPACING, RESET_THRESHOLD, RESET_MAX_ITER};
    end else if (request_start & apply_pending) begin
      config_bus <= live_config;
    end
  end

  assign config_request = request_held & gate_n;

  // Status
  // The acknowledge has no reset and finishes its four phases through a fabric
  // reset. Cleared early, it would let the core load its next word while the
  // old request still reads high here.
  assign status_take = status_request & !status_ack & !rst;

  always_ff @(posedge hclk) begin
    if (status_take) begin
      status_ack <= 1'b1;
    end else if (!status_request) begin
      status_ack <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      symbols <= 32'd0;
      last_status <= 16'd0;
      discards <= 16'd0;
    end else if (status_take) begin
      symbols <= status_bus[31:0];
      last_status <= status_bus[47:32];
      discards <= status_bus[63:48];
    end
  end
endmodule

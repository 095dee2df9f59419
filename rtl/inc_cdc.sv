// Handshakes between the register file (hclk) and the core (clk)
//
// The core copies the configuration bus into a staging register when it sees
// the synchronized request, and commits the copy only if the request is still
// high on each of the next three clk edges. A committed copy becomes the
// shadow on config_take if its request is still high, and the acknowledge
// follows. Status goes the other way once a symbol, from a holding register
// that stays still while its request is high.

module inc_cdc #(
  parameter int MAX_ITERATIONS
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        hclk,
  input  logic        fabric_rst,
  // hclk side, to and from inc_regs
  input  logic        config_request,
  input  logic [56:0] config_bus,
  output logic        config_ack,
  output logic        config_needed,
  output logic        status_request,
  output logic [63:0] status_bus,
  input  logic        status_ack,
  // clk side
  output logic [56:0] shadow,
  output logic        config_loaded,
  output logic        config_pending,
  input  logic        config_take,
  input  logic        status_valid,
  input  logic [63:0] status_core
);
  localparam logic [1:0] CONFIG_IDLE      = 2'd0;
  localparam logic [1:0] CONFIG_CHECK     = 2'd1;
  localparam logic [1:0] CONFIG_COMMITTED = 2'd2;
  localparam logic [1:0] CONFIG_ACK       = 2'd3;

  localparam logic [56:0] RESET_CONFIG = {8'd16, 11'h000, 11'h0FF, 8'd8, 17'h0_0800, 2'(MAX_ITERATIONS)};

  logic        request_seen;
  logic [1:0]  config_state;
  logic [1:0]  check_count;
  logic        copy_taken;
  logic        core_ack;
  logic [56:0] staging;
  logic        loaded_seen;

  logic        status_ack_seen;
  logic        status_held;
  logic        status_fresh;
  logic        status_send;
  logic [63:0] status_latest;

  logic        unused_fabric_rst;

  // The hclk side holds only synchronizers, which have no reset.
  assign unused_fabric_rst = fabric_rst;

  // Synchronizers
  inc_sync u_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (request_seen)
  );

  inc_sync u_ack_sync (
    .clk (hclk),
    .d   (core_ack),
    .q   (config_ack)
  );

  inc_sync u_loaded_sync (
    .clk (hclk),
    .d   (config_loaded),
    .q   (loaded_seen)
  );

  inc_sync u_status_request_sync (
    .clk (hclk),
    .d   (status_held),
    .q   (status_request)
  );

  inc_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_seen)
  );

  assign config_needed = !loaded_seen;

  // Configuration, clk side
  always_ff @(posedge clk) begin
    if (core_rst) begin
      config_state <= CONFIG_IDLE;
      check_count <= 2'd0;
    end else begin
      case (config_state)
        CONFIG_IDLE: begin
          check_count <= 2'd0;
          if (request_seen) begin
            config_state <= CONFIG_CHECK;
          end
        end
        CONFIG_CHECK: begin
          check_count <= check_count + 2'd1;
          if (!request_seen) begin
            config_state <= CONFIG_IDLE;
          end else if (check_count == 2'd2) begin
            config_state <= CONFIG_COMMITTED;
          end
        end
        CONFIG_COMMITTED: begin
          if (!request_seen) begin
            config_state <= CONFIG_IDLE;
          end else if (config_take) begin
            config_state <= CONFIG_ACK;
          end
        end
        default: begin
          if (!request_seen) begin
            config_state <= CONFIG_IDLE;
          end
        end
      endcase
    end
  end

  // Staging copy
  always_ff @(posedge clk) begin
    if ((config_state == CONFIG_IDLE) & request_seen) begin
      staging <= config_bus;
    end
  end

  // A committed copy whose request falls before it is taken (a fabric reset)
  // is dropped, since the register file has lost the APPLY that it served.
  assign copy_taken = (config_state == CONFIG_COMMITTED) & config_take & request_seen;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_ack <= 1'b0;
    end else if (copy_taken) begin
      core_ack <= 1'b1;
    end else if (!request_seen) begin
      core_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      shadow <= RESET_CONFIG;
      config_loaded <= 1'b0;
    end else if (copy_taken) begin
      shadow <= staging;
      config_loaded <= 1'b1;
    end
  end

  assign config_pending = config_state == CONFIG_COMMITTED;

  // Status, clk side
  // The latest counters wait in status_latest while a transfer is under way,
  // so a symbol that ends during a long fabric reset is still reported.
  assign status_send = status_fresh & !status_held & !status_ack_seen;

  always_ff @(posedge clk) begin
    if (status_valid) begin
      status_latest <= status_core;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      status_fresh <= 1'b0;
    end else if (status_valid) begin
      status_fresh <= 1'b1;
    end else if (status_send) begin
      status_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_send) begin
      status_bus <= status_latest;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      status_held <= 1'b0;
    end else if (status_send) begin
      status_held <= 1'b1;
    end else if (status_ack_seen) begin
      status_held <= 1'b0;
    end
  end
endmodule

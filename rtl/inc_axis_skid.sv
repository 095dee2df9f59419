// Two-entry stream slice, with the ready and the master side from flops

module inc_axis_skid #(
  parameter int WIDTH = 8,
  parameter int CONTROL_WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             gate_n,
  input  logic             enable,

  input  logic             s_valid,
  output logic             s_ready,
  input  logic [WIDTH-1:0] s_data,

  output logic             m_valid,
  input  logic             m_ready,
  output logic [WIDTH-1:0] m_data
);
  logic             ready_q;
  logic             head_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take_in;
  logic             take_out;
  logic             head_free;
  logic             skid_valid_next;

  // The port gate masks both handshakes after their flops, so no beat moves
  // from the moment the reset input falls, before the logic reset arrives.
  assign s_ready = ready_q & gate_n;
  assign m_valid = head_valid & gate_n;
  assign take_in = s_valid & ready_q & gate_n;
  assign take_out = head_valid & gate_n & m_ready;
  assign head_free = ~head_valid | take_out;

  always_comb begin
    skid_valid_next = skid_valid;
    if (head_free) begin
      skid_valid_next = 1'b0;
    end
    else if (take_in) begin
      skid_valid_next = 1'b1;
    end
  end

  // Handshake state
  // The closed gate also clears the state, because a reset pulse that spans no
  // clock edge opens the gate again on the edge on which the logic reset only
  // asserts, and a beat held here would then move before that reset lands.
  always_ff @(posedge clk) begin
    if (rst | !gate_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end
    else begin
      if (head_free) begin
        head_valid <= skid_valid | take_in;
      end
      skid_valid <= skid_valid_next;
      ready_q <= ~skid_valid_next & enable;
    end
  end

  // Data. The load selects come from flops and the consumer's ready, never
  // from s_valid, so the input pins see one mux level before their flops.
  // The control bits at the top of the word (tlast) are reset and load only
  // with a beat, so an output port is never unknown after reset even while
  // valid is low.
  localparam int DATA_WIDTH = WIDTH - CONTROL_WIDTH;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_data[WIDTH-1:DATA_WIDTH] <= '0;
    end
    else if (head_free & (skid_valid | take_in)) begin
      m_data[WIDTH-1:DATA_WIDTH] <= skid_valid ? skid_data[WIDTH-1:DATA_WIDTH] : s_data[WIDTH-1:DATA_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      m_data[DATA_WIDTH-1:0] <= skid_valid ? skid_data[DATA_WIDTH-1:0] : s_data[DATA_WIDTH-1:0];
    end
    if (!skid_valid) begin
      skid_data <= s_data;
    end
  end
endmodule

// Impulse noise canceller macro

module inc #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [7:0]   s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tuser,
  output logic         m_axis_tlast,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);
  // Four lanes run up to three iterations a symbol, two lanes one
  localparam int MAX_ITERATIONS = LANES == 4 ? 3 : 1;

  if (LANES != 2 && LANES != 4) begin : gen_lanes_check
    $error("inc: LANES is %0d, and only 2 and 4 are built", LANES);
  end

  // Resets
  logic         core_gate_n;
  logic         core_rst;
  logic         fabric_gate_n;
  logic         fabric_rst;
  logic         fabric_rst_next;

  // Configuration and status
  logic         config_request;
  logic [56:0]  config_bus;
  logic         config_ack;
  logic         config_needed;
  logic         status_request;
  logic [63:0]  status_bus;
  logic         status_ack;
  logic [56:0]  shadow;
  logic         config_loaded;
  logic         config_pending_unused;
  logic         config_take;
  logic         status_valid;
  logic [31:0]  symbols;
  logic [15:0]  last_status;
  logic [15:0]  discards;

  // West slice to capture
  logic         in_valid;
  logic         in_ready;
  logic [264:0] in_data;

  // Symbol store
  logic         store_write;
  logic         store_write_bank;
  logic [8:0]   store_write_word;
  logic [127:0] store_write_data;
  logic         store_read;
  logic         store_read_pair;
  logic         store_read_bank;
  logic [8:0]   store_read_word;
  logic         store_data_valid;
  logic [127:0] store_data;
  logic [127:0] store_data_high;

  // Observation table
  logic         capture_table_write;
  logic         capture_table_bank;
  logic [7:0]   capture_table_index;
  logic [42:0]  capture_table_entry;
  logic         process_bank;
  logic         access_valid;
  logic         access_write;
  logic [7:0]   access_index;
  logic [42:0]  access_entry;
  logic         access_data_valid;
  logic [42:0]  access_data;
  logic         table_read;
  logic [7:0]   table_index;
  logic         table_data_valid;
  logic [63:0]  table_data;

  // Capture to sequencer, output to capture
  logic         symbol_valid;
  logic         symbol_take;
  logic         symbol_bank;
  logic [8:0]   symbol_observations;
  logic         symbol_overflow;
  logic         bank_release;
  logic         bank_release_id;

  // Transform engine
  logic         pass_start;
  logic [3:0]   pass_index;
  logic         pass_inverse;
  logic         pass_shift;
  logic         pass_busy;
  logic         pass_done;
  logic         pass_saturated;
  logic         peak_ahead;
  logic [7:0]   peak_ahead_cycle;
  logic         peak_valid;
  logic [7:0]   peak_cycle;
  logic [127:0] peak_low;
  logic [127:0] peak_high;
  logic         clear_a;
  logic         write_valid;
  logic         write_ready;
  logic [10:0]  write_position;
  logic [31:0]  write_sample;
  logic         read_valid;
  logic         read_ready;
  logic [8:0]   read_word;
  logic         read_data_valid;
  logic [127:0] read_data;
  logic         fit_valid;
  logic [43:0]  fit_angle;
  logic [127:0] fit_operand;
  logic         fit_out_valid;
  logic [143:0] fit_twiddle;
  logic [279:0] fit_product;

  // Buffer B's read port, lent to the output unit while it holds B
  logic         b_busy;
  logic         output_owns_b;
  logic         sequencer_read_valid;
  logic [8:0]   sequencer_read_word;
  logic         output_read_valid;
  logic [8:0]   output_read_word;

  // Peak locator and fit
  logic         peak_start;
  logic         peak_enable;
  logic [16:0]  peak_threshold;
  logic [7:0]   peak_spacing;
  logic         peak_done;
  logic [2:0]   peak_count;
  logic [43:0]  peak_positions;
  logic         fit_start;
  logic [2:0]   fit_count;
  logic [43:0]  fit_positions;
  logic [8:0]   fit_observations;
  logic [7:0]   fit_pivot;
  logic         fit_done;
  logic [3:0]   fit_survived;
  logic [127:0] fit_amplitudes;

  // Pass 10 of the final transform, for the output unit's saturation check
  logic         check_enable;

  // Sequencer to output unit, output unit to east slice
  logic         handover_valid;
  logic         handover_ready;
  logic         handover_bank;
  logic [15:0]  handover_status;
  logic         handover_subtract;
  logic [3:0]   handover_shift;
  logic         out_valid;
  logic         out_ready;
  logic [144:0] out_data;
  logic [144:0] east_data;
  logic         sent_last;

  // Scan chains are stitched in the layout, so scan_in has no load here.
  logic [15:0]  scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out = 16'd0;

  inc_reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .gate_n     (core_gate_n),
    .rst        (core_rst),
    .rst_next   ()
  );

  inc_reset_sync u_fabric_reset (
    .clk        (hclk),
    .reset_in_n (hresetn),
    .test_mode  (test_mode),
    .gate_n     (fabric_gate_n),
    .rst        (fabric_rst),
    .rst_next   (fabric_rst_next)
  );

  // West edge
  inc_axis_skid #(
    .WIDTH (265)
  ) u_slice_in (
    .clk     (clk),
    .rst     (core_rst),
    .gate_n  (core_gate_n),
    .enable  (config_loaded),
    .s_valid (s_axis_tvalid),
    .s_ready (s_axis_tready),
    .s_data  ({s_axis_tlast, s_axis_tuser, s_axis_tdata}),
    .m_valid (in_valid),
    .m_ready (in_ready),
    .m_data  (in_data)
  );

  inc_capture u_capture (
    .clk                 (clk),
    .rst                 (core_rst),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .store_write         (store_write),
    .store_bank          (store_write_bank),
    .store_word          (store_write_word),
    .store_data          (store_write_data),
    .table_write         (capture_table_write),
    .table_bank          (capture_table_bank),
    .table_index         (capture_table_index),
    .table_entry         (capture_table_entry),
    .symbol_valid        (symbol_valid),
    .symbol_take         (symbol_take),
    .symbol_bank         (symbol_bank),
    .symbol_observations (symbol_observations),
    .symbol_overflow     (symbol_overflow),
    .bank_release        (bank_release),
    .bank_release_id     (bank_release_id),
    .discards            (discards)
  );

  inc_symbol_store u_symbol_store (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .write_valid     (store_write),
    .write_bank      (store_write_bank),
    .write_word      (store_write_word),
    .write_data      (store_write_data),
    .read_valid      (store_read),
    .read_pair       (store_read_pair),
    .read_bank       (store_read_bank),
    .read_word       (store_read_word),
    .read_data_valid (store_data_valid),
    .read_data       (store_data),
    .read_data_high  (store_data_high)
  );

  inc_obs_table u_obs_table (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .write_valid       (capture_table_write),
    .write_bank        (capture_table_bank),
    .write_index       (capture_table_index),
    .write_entry       (capture_table_entry),
    .process_bank      (process_bank),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_index      (access_index),
    .access_entry      (access_entry),
    .access_data_valid (access_data_valid),
    .access_data       (access_data),
    .table_read        (table_read),
    .table_index       (table_index),
    .table_data_valid  (table_data_valid),
    .table_data        (table_data)
  );

  // Engine. With one iteration the sequencer never reads B, so the port is
  // the output unit's.
  assign output_owns_b = MAX_ITERATIONS == 1 || b_busy;
  assign read_valid = output_owns_b ? output_read_valid : sequencer_read_valid;
  assign read_word = output_owns_b ? output_read_word : sequencer_read_word;

  inc_transform #(
    .LANES (LANES)
  ) u_transform (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .pass_start      (pass_start),
    .pass_index      (pass_index),
    .pass_inverse    (pass_inverse),
    .pass_shift      (pass_shift),
    .pass_busy       (pass_busy),
    .pass_done       (pass_done),
    .pass_saturated  (pass_saturated),
    .peak_ahead      (peak_ahead),
    .peak_ahead_cycle (peak_ahead_cycle),
    .peak_valid      (peak_valid),
    .peak_cycle      (peak_cycle),
    .peak_low        (peak_low),
    .peak_high       (peak_high),
    .clear_a         (clear_a),
    .write_valid     (write_valid),
    .write_ready     (write_ready),
    .write_position  (write_position),
    .write_sample    (write_sample),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .read_word       (read_word),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .fit_valid       (fit_valid),
    .fit_angle       (fit_angle),
    .fit_operand     (fit_operand),
    .fit_out_valid   (fit_out_valid),
    .fit_twiddle     (fit_twiddle),
    .fit_product     (fit_product)
  );

  inc_peak u_peak (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .start     (peak_start),
    .threshold (peak_threshold),
    .spacing   (peak_spacing),
    .in_valid  (peak_valid & peak_enable),
    .in_cycle  (peak_cycle),
    .in_low    (peak_low),
    .in_high   (peak_high),
    .done      (peak_done),
    .count     (peak_count),
    .positions (peak_positions)
  );

  inc_fit #(
    .LANES (LANES)
  ) u_fit (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .start            (fit_start),
    .count            (fit_count),
    .positions        (fit_positions),
    .observations     (fit_observations),
    .pivot            (fit_pivot),
    .table_read       (table_read),
    .table_index      (table_index),
    .table_data_valid (table_data_valid),
    .table_data       (table_data),
    .fit_valid        (fit_valid),
    .fit_angle        (fit_angle),
    .fit_operand      (fit_operand),
    .fit_out_valid    (fit_out_valid),
    .fit_twiddle      (fit_twiddle),
    .fit_product      (fit_product),
    .done             (fit_done),
    .survived         (fit_survived),
    .amplitudes       (fit_amplitudes)
  );

  inc_sequencer #(
    .MAX_ITERATIONS (MAX_ITERATIONS)
  ) u_sequencer (
    .clk                 (clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .shadow              (shadow),
    .config_take         (config_take),
    .symbol_valid        (symbol_valid),
    .symbol_take         (symbol_take),
    .symbol_bank         (symbol_bank),
    .symbol_observations (symbol_observations),
    .symbol_overflow     (symbol_overflow),
    .table_bank          (process_bank),
    .table_valid         (access_valid),
    .table_write         (access_write),
    .table_index         (access_index),
    .table_entry         (access_entry),
    .table_data_valid    (access_data_valid),
    .table_data          (access_data),
    .pass_start          (pass_start),
    .pass_index          (pass_index),
    .pass_inverse        (pass_inverse),
    .pass_shift          (pass_shift),
    .pass_busy           (pass_busy),
    .pass_done           (pass_done),
    .pass_saturated      (pass_saturated),
    .clear_a             (clear_a),
    .write_valid         (write_valid),
    .write_ready         (write_ready),
    .write_position      (write_position),
    .write_sample        (write_sample),
    .read_valid          (sequencer_read_valid),
    .read_ready          (read_ready & ~output_owns_b),
    .read_word           (sequencer_read_word),
    .read_data_valid     (read_data_valid & ~output_owns_b),
    .read_data           (read_data),
    .peak_start          (peak_start),
    .peak_enable         (peak_enable),
    .peak_threshold      (peak_threshold),
    .peak_spacing        (peak_spacing),
    .peak_done           (peak_done),
    .peak_count          (peak_count),
    .peak_positions      (peak_positions),
    .fit_start           (fit_start),
    .fit_count           (fit_count),
    .fit_positions       (fit_positions),
    .fit_observations    (fit_observations),
    .fit_pivot           (fit_pivot),
    .fit_done            (fit_done),
    .fit_survived        (fit_survived),
    .fit_amplitudes      (fit_amplitudes),
    .check_enable        (check_enable),
    .out_valid           (handover_valid),
    .out_ready           (handover_ready),
    .out_bank            (handover_bank),
    .out_status          (handover_status),
    .out_subtract        (handover_subtract),
    .out_shift           (handover_shift),
    .b_busy              (b_busy)
  );

  inc_output u_output (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .symbol_valid     (handover_valid),
    .symbol_ready     (handover_ready),
    .symbol_bank      (handover_bank),
    .symbol_status    (handover_status),
    .symbol_subtract  (handover_subtract),
    .symbol_shift     (handover_shift),
    .spectrum_ahead   (peak_ahead & check_enable),
    .spectrum_ahead_cycle (peak_ahead_cycle),
    .spectrum_valid   (peak_valid & check_enable),
    .spectrum_low     (peak_low),
    .spectrum_high    (peak_high),
    .b_busy           (b_busy),
    .read_valid       (output_read_valid),
    .read_ready       (read_ready & output_owns_b),
    .read_word        (output_read_word),
    .read_data_valid  (read_data_valid & output_owns_b),
    .read_data        (read_data),
    .store_read       (store_read),
    .store_pair       (store_read_pair),
    .store_bank       (store_read_bank),
    .store_word       (store_read_word),
    .store_data_valid (store_data_valid),
    .store_data       (store_data),
    .store_data_high  (store_data_high),
    .bank_release     (bank_release),
    .bank_release_id  (bank_release_id),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .sent_last        (sent_last),
    .sent_status      (m_axis_tuser),
    .status_valid     (status_valid),
    .symbols          (symbols),
    .last_status      (last_status)
  );

  // East edge
  inc_axis_skid #(
    .WIDTH (145)
  ) u_slice_out (
    .clk     (clk),
    .rst     (core_rst),
    .gate_n  (core_gate_n),
    .enable  (1'b1),
    .s_valid (out_valid),
    .s_ready (out_ready),
    .s_data  (out_data),
    .m_valid (m_axis_tvalid),
    .m_ready (m_axis_tready),
    .m_data  (east_data)
  );

  assign m_axis_tlast = east_data[144];
  assign m_axis_tuser = east_data[143:128];
  assign m_axis_tdata = east_data[127:0];
  assign sent_last = m_axis_tvalid & m_axis_tready & m_axis_tlast;

  // Registers and crossings
  inc_regs #(
    .MAX_ITERATIONS (MAX_ITERATIONS)
  ) u_regs (
    .hclk           (hclk),
    .rst            (fabric_rst),
    .rst_next       (fabric_rst_next),
    .gate_n         (fabric_gate_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .config_request (config_request),
    .config_bus     (config_bus),
    .config_ack     (config_ack),
    .config_needed  (config_needed),
    .status_request (status_request),
    .status_bus     (status_bus),
    .status_ack     (status_ack)
  );

  inc_cdc #(
    .MAX_ITERATIONS (MAX_ITERATIONS)
  ) u_cdc (
    .clk            (clk),
    .core_rst       (core_rst),
    .hclk           (hclk),
    .fabric_rst     (fabric_rst),
    .config_request (config_request),
    .config_bus     (config_bus),
    .config_ack     (config_ack),
    .config_needed  (config_needed),
    .status_request (status_request),
    .status_bus     (status_bus),
    .status_ack     (status_ack),
    .shadow         (shadow),
    .config_loaded  (config_loaded),
    .config_pending (config_pending_unused),
    .config_take    (config_take),
    .status_valid   (status_valid),
    .status_core    ({discards, last_status, symbols})
  );
endmodule

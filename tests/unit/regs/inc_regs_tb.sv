// Unit testbench of the register file, the crossings and the reset synchronizers
//
// The bench wires inc_regs, inc_cdc and both inc_reset_sync instances as the
// top does, drives AHB-Lite from a pipelined master, and stands in for the
// sequencer (config_take) and the output unit (status_valid). Each reset is
// swept across every phase of both handshakes, and monitors check the rules
// that hold at all times: buses still while their request is high, no
// acknowledge without a request, an OKAY on the port while the fabric is in
// reset, and no shadow that the register file never offered.

`timescale 1ns / 1ps

module inc_regs_tb #(
  parameter int MAX_ITERATIONS
);
  localparam logic [56:0] RESET_CONFIG = {8'd16, 11'h000, 11'h0FF, 8'd8, 17'h0_0800, 2'(MAX_ITERATIONS)};
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_MAX_ITER = 12'h004;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDRESS_SPACING = 12'h00C;
  localparam logic [11:0] ADDRESS_SCALE_INV = 12'h010;
  localparam logic [11:0] ADDRESS_SCALE_FWD = 12'h014;
  localparam logic [11:0] ADDRESS_PIVOT = 12'h018;
  localparam logic [11:0] ADDRESS_APPLY = 12'h01C;
  localparam logic [11:0] ADDRESS_SYMBOLS = 12'h020;
  localparam logic [11:0] ADDRESS_LAST_STATUS = 12'h024;
  localparam logic [11:0] ADDRESS_DISCARDS = 12'h028;

  // Clocks: clk at 889 ps, hclk at 2.5 ns, with a phase picked by the seed
  logic clk = 1'b0;
  logic hclk = 1'b0;
  int   seed = 1;
  int   hclk_phase_ps;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    hclk_phase_ps = $urandom_range(0, 2499);
    #(hclk_phase_ps * 1ps);
    forever begin
      #1.25 hclk = ~hclk;
    end
  end

  always begin
    #0.444 clk = 1'b1;
    #0.445 clk = 1'b0;
  end

  // Resets and test mode
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic core_gate_n;
  logic core_rst;
  logic fabric_gate_n;
  logic fabric_rst;
  logic fabric_rst_next;

  // AHB-Lite
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // Crossings
  logic        config_request;
  logic [56:0] config_bus;
  logic        config_ack;
  logic        config_needed;
  logic        status_request;
  logic [63:0] status_bus;
  logic        status_ack;
  logic [56:0] shadow;
  logic        config_loaded;
  logic        config_pending;
  logic        config_take;
  logic        status_valid = 1'b0;
  logic [63:0] status_core = '0;

  // Clock gate
  logic        gate_enable = 1'b0;
  logic        gate_test = 1'b0;
  logic        gated_clk;

  assign hready = hreadyout;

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
    .config_pending (config_pending),
    .config_take    (config_take),
    .status_valid   (status_valid),
    .status_core    (status_core)
  );

  inc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  bit checks_on = 1'b0;
  bit reset_checks_on = 1'b0;

  reset_sync_check #(.NAME("core")) u_core_check (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .gate_n     (core_gate_n),
    .rst        (core_rst),
    .enable     (reset_checks_on)
  );

  reset_sync_check #(.NAME("fabric")) u_fabric_check (
    .clk        (hclk),
    .reset_in_n (hresetn),
    .test_mode  (test_mode),
    .gate_n     (fabric_gate_n),
    .rst        (fabric_rst),
    .enable     (reset_checks_on)
  );

  int errors = 0;

  function automatic void fail(input string message);
    $display("FAIL at %0t ps: %s", $time, message);
    errors++;
  endfunction

  // Sequencer stand-in: an idle engine takes a committed copy at once, a
  // busy one only when the bench starts a symbol.
  bit   engine_busy = 1'b0;
  logic take_pulse = 1'b0;

  assign config_take = !engine_busy | take_pulse;

  task automatic start_symbol();
    @(posedge clk);
    take_pulse <= 1'b1;
    @(posedge clk);
    take_pulse <= 1'b0;
  endtask

  task automatic send_status(input logic [63:0] value);
    @(posedge clk);
    status_valid <= 1'b1;
    status_core <= value;
    @(posedge clk);
    status_valid <= 1'b0;
    status_core <= {$urandom(), $urandom()};
  endtask

  // AHB-Lite master
  // Signals change on the falling edge and the slave samples them on the
  // rising one. The item in the address phase moves to the data phase when
  // the rising edge saw hreadyout high.
  typedef struct {
    int          id;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  transfer_t   pending[$];
  transfer_t   address_item;
  transfer_t   data_item;
  bit          address_busy = 1'b0;
  bit          data_busy = 1'b0;
  bit          ready_seen = 1'b1;
  int          next_id = 0;
  bit          finished[int];
  bit          got_error[int];
  int          waits[int];
  logic [31:0] read_data[int];
  realtime     finish_time[int];
  bit          error_first_seen;
  bit          error_shape_bad;
  int          wait_count;

  always @(negedge hclk) begin
    if (ready_seen) begin
      data_busy = address_busy;
      data_item = address_item;
      wait_count = 0;
      error_first_seen = 1'b0;
      error_shape_bad = 1'b0;
      if (pending.size() > 0) begin
        address_item = pending.pop_front();
        address_busy = 1'b1;
      end else begin
        address_busy = 1'b0;
      end
    end

    hsel <= address_busy | 1'($urandom());
    htrans <= address_busy ? 2'b10 : 2'b00;
    haddr <= address_busy ? address_item.address : 12'($urandom());
    hwrite <= address_busy ? address_item.write : 1'($urandom());
    hsize <= 3'($urandom());
    hwdata <= (data_busy && data_item.write) ? data_item.data : $urandom();

    if (data_busy) begin
      if (hreadyout) begin
        if (hresp && !error_first_seen) begin
          error_shape_bad = 1'b1;
        end
        if (error_first_seen && !hresp) begin
          error_shape_bad = 1'b1;
        end
        if (error_shape_bad) begin
          fail($sformatf("transfer %0d: ERROR response not two cycles", data_item.id));
        end
        got_error[data_item.id] = hresp;
        waits[data_item.id] = wait_count;
        read_data[data_item.id] = hrdata;
        finish_time[data_item.id] = $realtime;
        finished[data_item.id] = 1'b1;
      end else begin
        if (hresp) begin
          if (error_first_seen) begin
            fail($sformatf("transfer %0d: ERROR first cycle repeated", data_item.id));
          end
          error_first_seen = 1'b1;
        end else if (error_first_seen) begin
          fail($sformatf("transfer %0d: wait state after ERROR", data_item.id));
        end
        wait_count++;
      end
    end else if (fabric_gate_n && !hreadyout) begin
      fail("hreadyout low with no transfer in its data phase");
    end
    ready_seen = hreadyout;
  end

  function automatic int ahb_push(input bit write, input logic [11:0] address, input logic [31:0] data);
    transfer_t item;
    item.id = next_id;
    item.write = write;
    item.address = address;
    item.data = data;
    next_id++;
    pending.push_back(item);
    return item.id;
  endfunction

  task automatic ahb_wait(input int id);
    int cycles;
    cycles = 0;
    while (!finished.exists(id)) begin
      @(negedge hclk);
      cycles++;
      if (cycles > 200) begin
        $fatal(1, "transfer %0d never completed", id);
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    int id;
    id = ahb_push(1'b1, address, data);
    ahb_wait(id);
    if (got_error[id] != expect_error) begin
      fail($sformatf("write %h: response %0d, expected %0d", address, got_error[id], expect_error));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    int id;
    id = ahb_push(1'b0, address, 32'd0);
    ahb_wait(id);
    if (got_error[id]) begin
      fail($sformatf("read %h: ERROR response", address));
    end
    data = read_data[id];
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read %h gave %h, expected %h", what, address, data, expected));
    end
  endtask

  // Configuration helpers. MAX_ITER stores a write above the limit as the
  // limit (a write of 2 or 3 stores 1 at two lanes).
  function automatic logic [1:0] stored_max_iter(input logic [1:0] written);
    return int'(written) > MAX_ITERATIONS ? 2'(MAX_ITERATIONS) : written;
  endfunction

  // A set as the registers hold it
  function automatic logic [56:0] random_config();
    logic [63:0] value;
    value = {$urandom(), $urandom()};
    value[1:0] = stored_max_iter(value[1:0]);
    return value[56:0];
  endfunction

  // Below four lanes a MAX_ITER at the limit is written as any value that
  // stores as the limit, so that every APPLY can carry a clamped write.
  task automatic write_config(input logic [56:0] value);
    logic [1:0] max_iter;
    max_iter = value[1:0];
    if (MAX_ITERATIONS < 3 && int'(max_iter) == MAX_ITERATIONS) begin
      max_iter = 2'($urandom_range(MAX_ITERATIONS, 3));
    end
    ahb_write(ADDRESS_MAX_ITER, {($urandom_range(0, 1) != 0) ? 30'($urandom()) : 30'd0, max_iter});
    ahb_write(ADDRESS_THRESHOLD, {15'($urandom()), value[18:2]});
    ahb_write(ADDRESS_SPACING, {24'($urandom()), value[26:19]});
    ahb_write(ADDRESS_SCALE_INV, {21'($urandom()), value[37:27]});
    ahb_write(ADDRESS_SCALE_FWD, {21'($urandom()), value[48:38]});
    ahb_write(ADDRESS_PIVOT, {24'($urandom()), value[56:49]});
  endtask

  task automatic expect_config_registers(input logic [56:0] value, input string what);
    expect_read(ADDRESS_MAX_ITER, {30'd0, value[1:0]}, what);
    expect_read(ADDRESS_THRESHOLD, {15'd0, value[18:2]}, what);
    expect_read(ADDRESS_SPACING, {24'd0, value[26:19]}, what);
    expect_read(ADDRESS_SCALE_INV, {21'd0, value[37:27]}, what);
    expect_read(ADDRESS_SCALE_FWD, {21'd0, value[48:38]}, what);
    expect_read(ADDRESS_PIVOT, {24'd0, value[56:49]}, what);
  endtask

  // APPLY, then poll it until it reads 0; gives the hclk cycles from the
  // write to the first read of 0
  task automatic apply_and_wait(output int cycles);
    logic [31:0] data;
    realtime     written;
    realtime     cleared;
    int          polls;
    ahb_write(ADDRESS_APPLY, 32'd1 | 32'($urandom()) & 32'hFFFF_FFFE);
    written = $realtime;
    polls = 0;
    do begin
      ahb_read(ADDRESS_APPLY, data);
      polls++;
      if (polls > 400) begin
        $fatal(1, "APPLY never cleared");
      end
    end while (data[0]);
    cleared = $realtime;
    cycles = int'((cleared - written) / 2.5);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    wait_hclk(2);
    while (u_regs.apply_pending || config_request || config_ack || config_pending || status_request || status_ack || u_cdc.status_held
           || u_cdc.status_fresh || (u_cdc.config_state != 2'd0)) begin
      @(posedge hclk);
      cycles++;
      if (cycles > 400) begin
        $fatal(1, "handshakes never went idle");
      end
    end
  endtask

  // Monitors
  logic        last_request = 1'b0;
  logic [56:0] last_bus;
  logic        last_ack = 1'b0;
  logic        last_status_request = 1'b0;
  logic [63:0] last_status_bus;
  logic [56:0] offered[$];
  logic [63:0] status_sent[$];
  int          commits = 0;
  int          acks_seen = 0;
  int          requests_seen = 0;
  logic [56:0] last_shadow = RESET_CONFIG;
  logic        last_pending = 1'b0;

  always @(negedge hclk) begin
    if (checks_on) begin
      if (last_request && config_request && config_bus !== last_bus) begin
        fail("configuration bus changed while its request was high");
      end
      if (!last_request && config_request) begin
        offered.push_back(config_bus);
        requests_seen++;
        if (fabric_rst || !fabric_gate_n) begin
          fail("request raised while the fabric is in reset");
        end
      end
      if (!last_ack && config_ack) begin
        acks_seen++;
        if (!config_request && fabric_gate_n && !fabric_rst) begin
          fail($sformatf("acknowledge with no request up (held %0d gate %0d core state %0d core_rst %0d apply %0d)",
                         u_regs.request_held, fabric_gate_n, u_cdc.config_state, core_rst, u_regs.apply_pending));
        end
      end
      if (last_status_request && status_request && status_bus !== last_status_bus) begin
        fail("status bus changed while its request was high");
      end
      if (!fabric_gate_n && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("the AHB port is not OKAY while the fabric is in reset");
      end
    end
    last_request = config_request;
    last_bus = config_bus;
    last_ack = config_ack;
    last_status_request = status_request;
    last_status_bus = status_bus;
  end

  always @(negedge hresetn) begin
    #0.01;
    if (checks_on && !test_mode && (hreadyout !== 1'b1 || config_request !== 1'b0)) begin
      fail("hreadyout or the request did not follow hresetn at once");
    end
  end

  always @(negedge clk) begin
    if (checks_on) begin
      if (shadow !== last_shadow) begin
        bit known;
        known = shadow === RESET_CONFIG;
        foreach (offered[i]) begin
          known = known | (shadow === offered[i]);
        end
        if (!known) begin
          fail($sformatf("shadow %h was never offered", shadow));
        end
      end
      if (!last_pending && config_pending) begin
        commits++;
      end
      if (!core_rst && !config_loaded && shadow !== RESET_CONFIG) begin
        fail("shadow changed without a commit");
      end
    end
    last_shadow = shadow;
    last_pending = config_pending;
  end

  // Status takes must be whole words that the core sent
  always @(negedge hclk) begin
    if (checks_on && status_request && !status_ack && !fabric_rst) begin
      bit known;
      known = 1'b0;
      foreach (status_sent[i]) begin
        known = known | (status_bus === status_sent[i]);
      end
      if (!known) begin
        fail($sformatf("status word %h was never sent", status_bus));
      end
    end
  end

  // Reset pulses away from both clock edges, so that every edge count is exact
  task automatic settle_off_edges();
    #0.1;
    while (clk_near_edge() || hclk_near_edge()) begin
      #0.05;
    end
  endtask

  // The time is read into a variable first, because inside a larger
  // expression this simulator drops the fraction of $realtime.
  function automatic int now_ps();
    realtime now;
    now = $realtime;
    return int'(now * 1000.0);
  endfunction

  function automatic bit clk_near_edge();
    int phase;
    phase = now_ps() % 889;
    return phase < 60 || phase > 829 || (phase > 384 && phase < 504);
  endfunction

  function automatic bit hclk_near_edge();
    int phase;
    phase = (now_ps() - hclk_phase_ps + 2500) % 1250;
    return phase < 60 || phase > 1190;
  endfunction

  task automatic pulse_reset(input bit core, input bit fabric, input int low_ps);
    settle_off_edges();
    if (core) rst_n = 1'b0;
    if (fabric) hresetn = 1'b0;
    #(low_ps * 1ps);
    settle_off_edges();
    if (core) rst_n = 1'b1;
    if (fabric) hresetn = 1'b1;
  endtask

  task automatic wait_out_of_reset();
    wait_hclk(6);
    while (fabric_rst || core_rst) begin
      @(posedge hclk);
    end
    wait_hclk(2);
  endtask

  // Phase of the configuration handshake when a reset falls
  typedef enum int {
    PHASE_APPLY_ONLY,
    PHASE_REQUEST,
    PHASE_CHECK,
    PHASE_COMMITTED,
    PHASE_ACK,
    PHASE_ACK_FALLING,
    PHASE_IDLE,
    PHASE_COUNT
  } phase_t;

  function automatic phase_t config_phase();
    if (u_cdc.config_state == 2'd1) return PHASE_CHECK;
    if (u_cdc.config_state == 2'd2) return PHASE_COMMITTED;
    if (u_cdc.config_state == 2'd3) return config_request ? PHASE_ACK : PHASE_ACK_FALLING;
    if (config_ack) return PHASE_ACK_FALLING;
    if (config_request) return PHASE_REQUEST;
    if (u_regs.apply_pending) return PHASE_APPLY_ONLY;
    return PHASE_IDLE;
  endfunction

  int          fabric_phase_hits[PHASE_COUNT];
  int          core_phase_hits[PHASE_COUNT];
  int          copy_lead_hits[5];
  int          copy_lag_hits[2];
  // The staging edge that a request would get. The master sees the write of
  // APPLY complete half an hclk cycle before it lands, the request rises one
  // hclk cycle later, and the core copies the bus on the third clk edge.
  function automatic realtime staging_edge(input realtime apply_seen);
    realtime rise;
    int      edge_index;
    rise = apply_seen + 3.75;
    edge_index = int'($floor((rise - 0.444) / 0.889)) + 1;
    return 0.444 + 0.889 * (edge_index + 2);
  endfunction

  // Configuration crossing with a fabric reset at a given delay after APPLY
  task automatic config_fabric_reset(input int delay_ps, input bit busy);
    logic [56:0] earlier;
    logic [56:0] applied;
    logic [56:0] after;
    int          cycles;
    int          commits_before;
    int          requests_before;
    int          acks_before;
    phase_t      phase;
    realtime     reset_time;
    realtime     copy_time;
    bit          committed;
    int          id;

    wait_idle();
    earlier = shadow;
    applied = random_config();
    engine_busy = busy;
    write_config(applied);
    commits_before = commits;
    id = ahb_push(1'b1, ADDRESS_APPLY, 32'd1);
    ahb_wait(id);
    copy_time = staging_edge(finish_time[id]);
    #(delay_ps * 1ps);
    settle_off_edges();
    phase = config_phase();
    reset_time = $realtime;
    hresetn = 1'b0;
    fabric_phase_hits[phase]++;
    #($urandom_range(100, 12000) * 1ps);
    settle_off_edges();
    hresetn = 1'b1;
    wait_out_of_reset();
    if (copy_time > reset_time && copy_time - reset_time < 4 * 0.889) begin
      copy_lead_hits[int'($floor((copy_time - reset_time) / 0.889)) + 1]++;
    end
    if (reset_time > copy_time && reset_time < copy_time + 2 * 0.889) begin
      copy_lag_hits[int'($floor((reset_time - copy_time) / 0.889))]++;
    end

    // No request or acknowledge of its own after the reset
    requests_before = requests_seen;
    acks_before = acks_seen;
    wait_hclk(30);
    if (requests_seen != requests_before || acks_seen != acks_before) begin
      fail($sformatf("fabric reset in phase %s: spurious request or acknowledge", phase.name()));
    end
    committed = commits > commits_before;

    // The copy commits only if the request was still high on the first clk
    // edge after the staging copy, which the synchronizer shows on the third.
    if (reset_time < copy_time + 15 * 0.889 && committed != (reset_time > copy_time + 0.889)) begin
      fail($sformatf("fabric reset %0.3f ns after the staging copy: committed %0d", reset_time - copy_time,
                     committed));
    end
    after = committed ? applied : earlier;
    expect_config_registers(RESET_CONFIG, "registers after a fabric reset");

    // The next APPLY, which with a busy engine goes up while the copy that
    // the reset cut off still waits for its symbol
    applied = random_config();
    write_config(applied);
    ahb_write(ADDRESS_APPLY, 32'd1);
    if (busy) begin
      wait_hclk(6);
      if (shadow !== earlier) begin
        fail($sformatf("fabric reset in phase %s: shadow moved before the symbol started", phase.name()));
      end
      // A staged copy that the reset cut off is dropped, even once committed,
      // so the symbol takes the APPLY written after the reset.
      start_symbol();
      wait_clk(2);
      if (shadow !== applied) begin
        fail($sformatf("fabric reset in phase %s: shadow %h at the symbol start, expected %h", phase.name(),
                       shadow, applied));
      end
      engine_busy = 1'b0;
    end else if (shadow !== after && shadow !== applied
                 && !(committed && shadow === earlier && reset_time < copy_time + 3 * 0.889)) begin
      // A copy committed on the edge on which the synchronized request falls
      // is dropped although the engine is idle, because it is taken one edge
      // after its commit and only while the request is still high.
      fail($sformatf("fabric reset in phase %s: shadow %h, expected %h", phase.name(), shadow, after));
    end
    wait_idle();
    expect_read(ADDRESS_APPLY, 32'd0, "APPLY after a fabric reset");
    if (shadow !== applied) begin
      fail($sformatf("fabric reset in phase %s: the next APPLY did not land", phase.name()));
    end
  endtask

  // Configuration crossing with a core reset at a given delay after APPLY
  task automatic config_core_reset(input int delay_ps, input bit busy);
    logic [56:0] applied;
    int          cycles;
    phase_t      phase;
    logic [31:0] data;

    wait_idle();
    applied = random_config();
    engine_busy = busy;
    write_config(applied);
    ahb_write(ADDRESS_APPLY, 32'd1);
    #(delay_ps * 1ps);
    settle_off_edges();
    phase = config_phase();
    rst_n = 1'b0;
    core_phase_hits[phase]++;
    #($urandom_range(100, 12000) * 1ps);
    settle_off_edges();
    rst_n = 1'b1;
    if (busy) begin
      wait_clk(20);
      engine_busy = 1'b0;
    end
    wait_out_of_reset();

    // The register file sends its applied set again by itself
    cycles = 0;
    do begin
      ahb_read(ADDRESS_APPLY, data);
      cycles++;
      if (cycles > 100) begin
        $fatal(1, "APPLY never cleared after a core reset");
      end
    end while (data[0] || !config_loaded);
    wait_clk(40);
    if (shadow !== applied || !config_loaded || config_needed) begin
      fail($sformatf("core reset in phase %s: shadow %h loaded %0d, expected %h", phase.name(), shadow,
                     config_loaded, applied));
    end
  endtask

  // Phase of the status handshake when a reset falls
  typedef enum int {
    STATUS_FRESH,
    STATUS_REQUEST,
    STATUS_SEEN,
    STATUS_ACK,
    STATUS_ACK_FALLING,
    STATUS_IDLE,
    STATUS_COUNT
  } status_phase_t;

  function automatic status_phase_t status_phase();
    if (u_cdc.status_fresh) return STATUS_FRESH;
    if (u_cdc.status_held && status_ack) return STATUS_ACK;
    if (u_cdc.status_held && status_request) return STATUS_SEEN;
    if (u_cdc.status_held) return STATUS_REQUEST;
    if (status_request || status_ack || u_cdc.status_ack_seen) return STATUS_ACK_FALLING;
    return STATUS_IDLE;
  endfunction

  int status_core_hits[STATUS_COUNT];
  int status_fabric_hits[STATUS_COUNT];

  // Status crossing with a reset at a given delay after the symbol ends. With
  // twice set a second symbol ends at once and waits behind the first.
  task automatic status_reset(input int delay_ps, input bit core, input bit twice);
    status_phase_t phase;
    logic [63:0] previous;
    logic [63:0] first;
    logic [63:0] value;
    logic [31:0] symbols;
    logic [31:0] last_status;
    logic [31:0] discards;
    logic [63:0] seen;

    wait_idle();
    ahb_read(ADDRESS_SYMBOLS, symbols);
    ahb_read(ADDRESS_LAST_STATUS, last_status);
    ahb_read(ADDRESS_DISCARDS, discards);
    previous = {discards[15:0], last_status[15:0], symbols};
    value = {$urandom(), $urandom()};
    status_sent.push_back(value);
    send_status(value);
    first = value;
    if (twice) begin
      value = {$urandom(), $urandom()};
      status_sent.push_back(value);
      send_status(value);
    end
    #(delay_ps * 1ps);
    settle_off_edges();
    phase = status_phase();
    if (core) begin
      status_core_hits[phase]++;
      rst_n = 1'b0;
    end else begin
      status_fabric_hits[phase]++;
      hresetn = 1'b0;
    end
    #($urandom_range(100, 12000) * 1ps);
    settle_off_edges();
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_out_of_reset();
    wait_hclk(30);
    ahb_read(ADDRESS_SYMBOLS, symbols);
    ahb_read(ADDRESS_LAST_STATUS, last_status);
    ahb_read(ADDRESS_DISCARDS, discards);
    seen = {discards[15:0], last_status[15:0], symbols};
    if (seen !== (core ? previous : 64'd0) && seen !== value && seen !== first) begin
      fail($sformatf("status after a %s reset: %h, expected %h or %h", core ? "core" : "fabric", seen,
                     value, core ? previous : 64'd0));
    end

    // The next symbol gets through
    value = {$urandom(), $urandom()};
    status_sent.push_back(value);
    send_status(value);
    wait_hclk(40);
    expect_read(ADDRESS_SYMBOLS, value[31:0], "SYMBOLS after a reset");
    expect_read(ADDRESS_LAST_STATUS, {16'd0, value[47:32]}, "LAST_STATUS after a reset");
    expect_read(ADDRESS_DISCARDS, {16'd0, value[63:48]}, "DISCARDS after a reset");
  endtask

  // One access whose address phase lands on the given edge after hresetn rises
  task automatic access_after_fabric_reset(input int edge_number, input bit write);
    int          id;
    logic [16:0] value;
    logic [31:0] data;
    int          expected_waits;

    wait_idle();
    @(posedge hclk);
    #0.3;
    hresetn = 1'b0;
    wait_hclk(4);
    #0.3;
    hresetn = 1'b1;
    value = 17'($urandom());
    repeat (edge_number - 1) @(posedge hclk);
    id = ahb_push(write, ADDRESS_THRESHOLD, {15'($urandom()), value});
    ahb_wait(id);
    expected_waits = (edge_number >= 2 && edge_number <= 4) ? 4 - edge_number : 0;
    if (got_error[id] || waits[id] != expected_waits) begin
      fail($sformatf("access on edge %0d after hresetn: error %0d, %0d wait states, expected %0d", edge_number,
                     got_error[id], waits[id], expected_waits));
    end
    if (write) begin
      expect_read(ADDRESS_THRESHOLD, {15'd0, value}, $sformatf("write on edge %0d after hresetn", edge_number));
    end else if (read_data[id] !== 32'h0000_0800) begin
      fail($sformatf("read on edge %0d after hresetn gave %h", edge_number, read_data[id]));
    end
  endtask

  // Four back-to-back writes from the first edge after hresetn rises
  task automatic burst_after_fabric_reset();
    int          ids[4];
    logic [31:0] values[4];
    logic [11:0] addresses[4];

    wait_idle();
    addresses = '{ADDRESS_THRESHOLD, ADDRESS_SPACING, ADDRESS_SCALE_INV, ADDRESS_PIVOT};
    @(posedge hclk);
    #0.3;
    hresetn = 1'b0;
    wait_hclk(3);
    #0.3;
    hresetn = 1'b1;
    foreach (ids[i]) begin
      values[i] = $urandom();
      ids[i] = ahb_push(1'b1, addresses[i], values[i]);
    end
    ahb_wait(ids[3]);
    expect_read(ADDRESS_THRESHOLD, {15'd0, values[0][16:0]}, "burst after hresetn");
    expect_read(ADDRESS_SPACING, {24'd0, values[1][7:0]}, "burst after hresetn");
    expect_read(ADDRESS_SCALE_INV, {21'd0, values[2][10:0]}, "burst after hresetn");
    expect_read(ADDRESS_PIVOT, {24'd0, values[3][7:0]}, "burst after hresetn");
  endtask

  // APPLY on the first edge after hresetn, then a configuration write that
  // waits behind it and must see it pending
  task automatic apply_after_fabric_reset();
    int id;

    wait_idle();
    @(posedge hclk);
    #0.3;
    hresetn = 1'b0;
    wait_hclk(3);
    #0.3;
    hresetn = 1'b1;
    id = ahb_push(1'b1, ADDRESS_APPLY, 32'd1);
    id = ahb_push(1'b1, ADDRESS_SPACING, 32'h5A);
    ahb_wait(id);
    if (!got_error[id]) begin
      fail("a write behind an APPLY on the first edge after hresetn was not refused");
    end
    wait_idle();
    expect_read(ADDRESS_SPACING, 32'd8, "SPACING behind an early APPLY");
    if (shadow !== RESET_CONFIG) begin
      fail("APPLY on the first edge after hresetn did not send the reset values");
    end
  endtask

  int clock_gate_edges = 0;
  int clock_gate_expected = 0;

  always @(posedge gated_clk) begin
    clock_gate_edges++;
  end

  always @(posedge clk) begin
    if (gate_enable | gate_test) begin
      clock_gate_expected++;
    end
  end

  // Directed runs
  initial begin
    logic [31:0] data;
    logic [56:0] value;
    int          cycles;
    int          id;
    int          worst_apply;
    int          runs;

    // Test mode passes both resets straight through
    test_mode = 1'b1;
    reset_checks_on = 1'b1;
    #3.1;
    hresetn = 1'b1;
    rst_n = 1'b1;
    #2.2;
    hresetn = 1'b0;
    #1.7;
    rst_n = 1'b0;
    #5;
    reset_checks_on = 1'b0;
    test_mode = 1'b0;
    #10;

    // Clock gate, with and without its test enable
    repeat (200) begin
      @(posedge clk);
      gate_enable <= 1'($urandom());
      gate_test <= ($urandom_range(0, 3) == 0);
    end
    @(posedge clk);
    gate_enable <= 1'b0;
    gate_test <= 1'b0;
    wait_clk(3);
    if (clock_gate_edges != clock_gate_expected || clock_gate_expected == 0) begin
      fail($sformatf("clock gate gave %0d edges, expected %0d", clock_gate_edges, clock_gate_expected));
    end

    // Both resets, then the automatic first copy of the reset values
    checks_on = 1'b1;
    reset_checks_on = 1'b1;
    wait_hclk(4);
    settle_off_edges();
    rst_n = 1'b1;
    settle_off_edges();
    hresetn = 1'b1;
    wait_out_of_reset();
    wait_idle();
    if (!config_loaded || shadow !== RESET_CONFIG) begin
      fail("the first copy after both resets did not land");
    end

    // Register map
    expect_read(ADDRESS_ID, 32'h494E_4301, "ID");
    expect_config_registers(RESET_CONFIG, "reset values");
    expect_read(ADDRESS_APPLY, 32'd0, "APPLY at reset");
    expect_read(ADDRESS_SYMBOLS, 32'd0, "SYMBOLS at reset");
    expect_read(ADDRESS_LAST_STATUS, 32'd0, "LAST_STATUS at reset");
    expect_read(ADDRESS_DISCARDS, 32'd0, "DISCARDS at reset");
    expect_read(12'h02C, 32'd0, "unmapped word");
    expect_read(12'hFFC, 32'd0, "unmapped word");
    ahb_write(ADDRESS_ID, 32'hFFFF_FFFF);
    ahb_write(ADDRESS_SYMBOLS, 32'hFFFF_FFFF);
    ahb_write(ADDRESS_DISCARDS, 32'hFFFF_FFFF);
    ahb_write(12'h030, 32'hFFFF_FFFF);
    ahb_write(12'h804, 32'hFFFF_FFFF);
    expect_read(ADDRESS_ID, 32'h494E_4301, "ID after a write");
    expect_read(ADDRESS_SYMBOLS, 32'd0, "SYMBOLS after a write");
    expect_config_registers(RESET_CONFIG, "writes to other words");
    expect_read(ADDRESS_THRESHOLD + 12'd2, 32'h0000_0800, "byte address");
    ahb_write(ADDRESS_APPLY, 32'hFFFF_FFFE);
    expect_read(ADDRESS_APPLY, 32'd0, "APPLY after a write of 0");
    if (requests_seen != 1) begin
      fail($sformatf("a write of 0 to APPLY raised a request (%0d requests)", requests_seen));
    end

    // Every MAX_ITER value, clamped to the limit
    for (int written = 0; written < 4; written++) begin
      ahb_write(ADDRESS_MAX_ITER, 32'(written));
      expect_read(ADDRESS_MAX_ITER, {30'd0, stored_max_iter(2'(written))},
                  $sformatf("MAX_ITER after a write of %0d", written));
    end

    // Back-to-back write and read of every configuration register
    for (int i = 1; i <= 6; i++) begin
      logic [31:0] word;
      word = $urandom();
      id = ahb_push(1'b1, 12'(4 * i), word);
      id = ahb_push(1'b0, 12'(4 * i), 32'd0);
      ahb_wait(id);
      case (i)
        1: word = {30'd0, stored_max_iter(word[1:0])};
        2: word &= 32'h1_FFFF;
        3: word &= 32'hFF;
        4: word &= 32'h7FF;
        5: word &= 32'h7FF;
        default: word &= 32'hFF;
      endcase
      if (read_data[id] !== word || waits[id] != 0) begin
        fail($sformatf("read right after a write of word %0d gave %h", i, read_data[id]));
      end
    end

    // APPLY with an idle engine lands within 20 hclk cycles
    worst_apply = 0;
    repeat (20) begin
      value = random_config();
      write_config(value);
      apply_and_wait(cycles);
      worst_apply = cycles > worst_apply ? cycles : worst_apply;
      wait_clk(2);
      if (shadow !== value) begin
        fail($sformatf("APPLY: shadow %h, expected %h", shadow, value));
      end
      expect_config_registers(value, "registers after APPLY");
    end
    $display("APPLY with an idle engine read 0 after at most %0d hclk cycles", worst_apply);
    if (worst_apply > 20) begin
      fail("APPLY took more than 20 hclk cycles with an idle engine");
    end

    // APPLY while a symbol is processed: ERROR on configuration writes
    engine_busy = 1'b1;
    value = random_config();
    write_config(value);
    ahb_write(ADDRESS_APPLY, 32'd1);
    wait_hclk(12);
    if (!config_pending) begin
      fail("the copy was not committed while the engine was busy");
    end
    expect_read(ADDRESS_APPLY, 32'd1, "APPLY while busy");
    for (int i = 1; i <= 6; i++) begin
      ahb_write(12'(4 * i), $urandom(), 1'b1);
    end
    expect_config_registers(value, "registers after ERROR writes");
    ahb_write(ADDRESS_APPLY, 32'd1);
    ahb_write(ADDRESS_APPLY, 32'd0);
    expect_read(ADDRESS_APPLY, 32'd1, "APPLY after writes while pending");
    if (shadow === value) begin
      fail("the shadow changed ahead of the symbol start");
    end
    start_symbol();
    engine_busy = 1'b0;
    wait_hclk(12);
    expect_read(ADDRESS_APPLY, 32'd0, "APPLY after the symbol started");
    if (shadow !== value || requests_seen == 0) begin
      fail("the staged copy did not become the shadow at the symbol start");
    end

    // A configuration write right behind APPLY sees it pending
    value = random_config();
    write_config(value);
    id = ahb_push(1'b1, ADDRESS_APPLY, 32'd1);
    id = ahb_push(1'b1, ADDRESS_SPACING, 32'hAB);
    ahb_wait(id);
    if (!got_error[id]) begin
      fail("a configuration write right behind APPLY was not refused");
    end
    id = ahb_push(1'b0, ADDRESS_APPLY, 32'd0);
    ahb_wait(id);
    if (read_data[id] !== 32'd1) begin
      fail("APPLY did not read 1 right after its write");
    end
    wait_idle();
    expect_read(ADDRESS_SPACING, {24'd0, value[26:19]}, "SPACING after a refused write");

    // A second APPLY while one is pending changes nothing
    value = random_config();
    write_config(value);
    engine_busy = 1'b1;
    ahb_write(ADDRESS_APPLY, 32'd1);
    ahb_write(ADDRESS_APPLY, 32'd1);
    start_symbol();
    engine_busy = 1'b0;
    wait_idle();
    if (shadow !== value) begin
      fail("a second APPLY while one was pending");
    end

    // Status, one symbol at a time and two close together
    for (int i = 0; i < 10; i++) begin
      logic [63:0] word;
      word = {$urandom(), $urandom()};
      status_sent.push_back(word);
      send_status(word);
      if (i % 2 == 1) begin
        wait_clk($urandom_range(0, 6));
        word = {$urandom(), $urandom()};
        status_sent.push_back(word);
        send_status(word);
      end
      wait_hclk(40);
      expect_read(ADDRESS_SYMBOLS, word[31:0], "SYMBOLS");
      expect_read(ADDRESS_LAST_STATUS, {16'd0, word[47:32]}, "LAST_STATUS");
      expect_read(ADDRESS_DISCARDS, {16'd0, word[63:48]}, "DISCARDS");
    end

    // Accesses on each of the first edges after hresetn rises
    for (int edge_number = 1; edge_number <= 6; edge_number++) begin
      access_after_fabric_reset(edge_number, 1'b1);
      access_after_fabric_reset(edge_number, 1'b0);
    end
    burst_after_fabric_reset();
    apply_after_fabric_reset();

    // An access in the first cycle after a core reset
    wait_idle();
    pulse_reset(1'b1, 1'b0, 5000);
    @(posedge hclk);
    value = random_config();
    write_config(value);
    expect_config_registers(value, "right after a core reset");
    apply_and_wait(cycles);
    wait_idle();
    if (shadow !== value) begin
      fail("APPLY right after a core reset");
    end

    // A core reset sends the applied set, not registers written since
    wait_idle();
    value = shadow;
    write_config(random_config());
    pulse_reset(1'b1, 1'b0, 4000);
    wait_out_of_reset();
    wait_idle();
    if (shadow !== value || !config_loaded) begin
      fail("a core reset did not bring back the applied set");
    end

    // hresetn in the first cycle of an ERROR response
    engine_busy = 1'b1;
    write_config(random_config());
    ahb_write(ADDRESS_APPLY, 32'd1);
    wait_hclk(10);
    id = ahb_push(1'b1, ADDRESS_THRESHOLD, 32'd5);
    while (!hresp) begin
      @(posedge hclk);
      #0.3;
    end
    hresetn = 1'b0;
    #0.01;
    if (hresp !== 1'b0 || hreadyout !== 1'b1) begin
      fail("hresetn did not end the ERROR response at once");
    end
    ahb_wait(id);
    #3.0;
    hresetn = 1'b1;
    engine_busy = 1'b0;
    wait_out_of_reset();
    wait_idle();

    // APPLY queued behind the automatic copy that follows a core reset
    wait_idle();
    engine_busy = 1'b1;
    pulse_reset(1'b1, 1'b0, 3000);
    wait_out_of_reset();
    wait_hclk(10);
    if (!config_pending) begin
      fail("no automatic copy after a core reset");
    end
    value = random_config();
    write_config(value);
    ahb_write(ADDRESS_APPLY, 32'd1);
    start_symbol();
    wait_hclk(20);
    expect_read(ADDRESS_APPLY, 32'd1, "APPLY queued behind the automatic copy");
    start_symbol();
    engine_busy = 1'b0;
    wait_idle();
    expect_read(ADDRESS_APPLY, 32'd0, "APPLY after the queued copy");
    if (shadow !== value) begin
      fail("APPLY queued behind the automatic copy did not land");
    end

    // Each reset alone across the configuration handshake
    runs = 0;
    for (int delay_ps = 0; delay_ps < 40000; delay_ps += 211) begin
      config_fabric_reset(delay_ps, 1'b0);
      config_fabric_reset(delay_ps, 1'b1);
      config_core_reset(delay_ps, 1'b0);
      config_core_reset(delay_ps, 1'b1);
      runs += 4;
    end
    for (int phase = 0; phase < PHASE_IDLE; phase++) begin
      phase_t named;
      named = phase_t'(phase);
      $display("configuration phase %-18s fabric reset %3d runs, core reset %3d runs", named.name(),
               fabric_phase_hits[phase], core_phase_hits[phase]);
      if (fabric_phase_hits[phase] == 0 || core_phase_hits[phase] == 0) begin
        fail($sformatf("no reset landed in phase %s", named.name()));
      end
    end
    for (int lag = 0; lag < 2; lag++) begin
      $display("fabric reset in clk cycle %0d after the staging copy: %0d runs", lag + 1, copy_lag_hits[lag]);
      if (copy_lag_hits[lag] == 0) begin
        fail($sformatf("no fabric reset in clk cycle %0d after the staging copy", lag + 1));
      end
    end
    for (int lead = 1; lead <= 4; lead++) begin
      $display("fabric reset %0d clk cycles ahead of the staging copy: %0d runs", lead, copy_lead_hits[lead]);
      if (copy_lead_hits[lead] == 0) begin
        fail($sformatf("no fabric reset %0d clk cycles ahead of the staging copy", lead));
      end
    end

    // Each reset alone across the status handshake
    for (int delay_ps = 0; delay_ps < 30000; delay_ps += 397) begin
      status_reset(delay_ps, 1'b0, delay_ps % 2 == 1);
      status_reset(delay_ps, 1'b1, delay_ps % 2 == 1);
      runs += 2;
    end

    for (int phase = 0; phase < STATUS_IDLE; phase++) begin
      status_phase_t named;
      named = status_phase_t'(phase);
      $display("status phase %-18s fabric reset %3d runs, core reset %3d runs", named.name(),
               status_fabric_hits[phase], status_core_hits[phase]);
      if (status_fabric_hits[phase] == 0 || status_core_hits[phase] == 0) begin
        fail($sformatf("no reset landed in status phase %s", named.name()));
      end
    end

    // Overlapping resets in every order
    for (int order = 0; order < 24; order++) begin
      value = random_config();
      wait_idle();
      write_config(value);
      apply_and_wait(cycles);
      settle_off_edges();
      if (order % 2 == 0) hresetn = 1'b0; else rst_n = 1'b0;
      #($urandom_range(0, 8000) * 1ps);
      settle_off_edges();
      if (order % 2 == 0) rst_n = 1'b0; else hresetn = 1'b0;
      #($urandom_range(0, 8000) * 1ps);
      settle_off_edges();
      if ((order / 2) % 2 == 0) hresetn = 1'b1; else rst_n = 1'b1;
      #($urandom_range(0, 20000) * 1ps);
      settle_off_edges();
      if ((order / 2) % 2 == 0) rst_n = 1'b1; else hresetn = 1'b1;
      wait_out_of_reset();
      wait_idle();
      wait_clk(10);
      if (shadow !== RESET_CONFIG || !config_loaded) begin
        fail($sformatf("overlapping resets, order %0d: shadow %h loaded %0d", order, shadow, config_loaded));
      end
      expect_read(ADDRESS_APPLY, 32'd0, "APPLY after overlapping resets");
      expect_config_registers(RESET_CONFIG, "registers after overlapping resets");
      runs++;
    end

    if (u_core_check.errors != 0 || u_fabric_check.errors != 0) begin
      errors += u_core_check.errors + u_fabric_check.errors;
    end
    if (u_core_check.releases == 0 || u_fabric_check.releases == 0) begin
      fail("the reset synchronizer checks saw no release");
    end
    $display("%0d reset runs, %0d requests, %0d commits, %0d acknowledges", runs, requests_seen, commits, acks_seen);
    if (errors != 0) begin
      $fatal(1, "%0d checks failed", errors);
    end
    $display("REGS BENCH PASS, MAX_ITER limit %0d", MAX_ITERATIONS);
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $fatal(1, "watchdog: the bench did not finish");
  end
endmodule

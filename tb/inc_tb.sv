// Top-level testbench of the impulse noise canceller

module inc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 512;
  localparam int MAX_IN_BEATS = 8192;
  localparam int MAX_OUT_BEATS = 8192;
  localparam int MAX_GROUPS = 32;
  localparam int MAX_EXPECT = 128;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_MAX_ITER = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_SPACING = 12'h00C;
  localparam logic [11:0] ADDR_SCALE_INV = 12'h010;
  localparam logic [11:0] ADDR_SCALE_FWD = 12'h014;
  localparam logic [11:0] ADDR_PIVOT = 12'h018;
  localparam logic [11:0] ADDR_APPLY = 12'h01C;
  localparam logic [11:0] ADDR_SYMBOLS = 12'h020;
  localparam logic [11:0] ADDR_LAST_STATUS = 12'h024;
  localparam logic [11:0] ADDR_DISCARDS = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h494E_4301;
  localparam logic [56:0] CONFIG_DEFAULT = {8'd16, 11'h000, 11'h0FF, 8'd8, 17'h00800, 2'd3};
  // every field differs from the same bits of 0x1_5A5A
  localparam logic [56:0] READ_PROBE = {8'h42, 11'h0F0, 11'h3C3, 8'h21, 17'h0_1234, 2'd0};

  localparam int SYMBOL_LIMIT = 23500;
  localparam int LATENCY_LIMIT = 23000;
  localparam int LATENCY_SPACING = 23500;
  localparam int APPLY_IDLE_LIMIT = 20;
  // clk edges from the start of a symbol queued behind a busy engine to the
  // busy symbol's first output beat, as the start probe sees it at both lane counts
  localparam int START_LEAD = 8;

  localparam int KIND_VECTOR = 1;
  localparam int KIND_PASS = 2;

  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALF = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Clocks and resets

  real period_ns = 0.889;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  longint cycle = 0;
  longint hclk_cycle = 0;

  initial begin : core_clock
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // The fabric clock starts at an odd offset so that its phase to clk keeps moving.
  initial begin : fabric_clock
    #1.237;
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
    end
  end

  realtime clk_edge_time = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_edge_time = $realtime;
  end

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
  end

  // Design

  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic [7:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [15:0]  scan_out;
  logic         test_mode;

  // The design's own LANES default decides the build unless INC_LANES is defined.
  // INC_TOP_INC4 puts the four-lane derivative in its place, which the bench
  // recognizes by its MAX_ITER reset value like any other build.
`ifdef INC_TOP_INC4
  inc4 dut (
`elsif INC_LANES
  inc #(.LANES(`INC_LANES)) dut (
`else
  inc dut (
`endif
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
    .test_mode     (test_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // Inputs change a little after each edge, so that no simulator can order
  // them against the design's own flops.
  logic         west_valid = 1'b0;
  logic [264:0] west_beat = '0;
  logic         east_ready = 1'b0;
  logic         bus_hsel = 1'b0;
  logic [11:0]  bus_haddr = '0;
  logic [1:0]   bus_htrans = 2'b00;
  logic         bus_hwrite = 1'b0;
  logic [2:0]   bus_hsize = SIZE_WORD;
  logic [31:0]  bus_hwdata = '0;
  logic         test_mode_pin = 1'b0;

  assign #0.1 s_axis_tvalid = west_valid;
  assign #0.1 s_axis_tlast = west_beat[264];
  assign #0.1 s_axis_tuser = west_beat[263:256];
  assign #0.1 s_axis_tdata = west_beat[255:0];
  assign #0.1 m_axis_tready = east_ready;
  assign #0.25 hsel = bus_hsel;
  assign #0.25 haddr = bus_haddr;
  assign #0.25 htrans = bus_htrans;
  assign #0.25 hwrite = bus_hwrite;
  assign #0.25 hsize = bus_hsize;
  assign #0.25 hwdata = bus_hwdata;
  assign #0.25 test_mode = test_mode_pin;

  // one slave on the bus
  assign hready = hreadyout;

  // Checking

  int error_count = 0;
  bit checks_on = 1'b0;
  // +mid_iteration adds resets in the middle of each iteration to the reset runs
  bit mid_iteration = 1'b0;
  string test_name = "";
  longint watchdog_cycles = 200000;

  function automatic void fail(string message);
    error_count++;
    $error("%s", message);
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d checks failed", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin : watchdog
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
      finish_bench();
    end
  end

  // Lane count

  int lanes = 4;
  int max_iter_limit = 3;
  int cycle_scale = 1;
  logic [56:0] config_reset = CONFIG_DEFAULT;
  int clamped_symbols = 0;

  // Sign-off keeps the bench out of the design's hierarchy, so without
  // INC_LANES the lane count comes from MAX_ITER's reset value, 3 or 1. The
  // clamp, the vectors and the cycle counts must then agree with it.
  task automatic find_lanes(input logic [31:0] max_iter_reset);
`ifdef INC_LANES
    lanes = `INC_LANES;
    if (lanes != 2 && lanes != 4) begin
      fail($sformatf("INC_LANES is %0d, not 2 or 4", lanes));
      finish_bench();
    end
    if (max_iter_reset !== (lanes == 4 ? 32'd3 : 32'd1)) begin
      fail($sformatf("MAX_ITER reads 0x%08h after the power-on reset at %0d lanes", max_iter_reset, lanes));
    end
`else
    if (max_iter_reset === 32'd3) begin
      lanes = 4;
    end
    else if (max_iter_reset === 32'd1) begin
      lanes = 2;
    end
    else begin
      fail($sformatf("MAX_ITER reads 0x%08h after the power-on reset, which is no lane count's reset value",
                     max_iter_reset));
      finish_bench();
    end
`endif
    max_iter_limit = lanes == 4 ? 3 : 1;
    cycle_scale = 4 / lanes;
    config_reset = stored_config(CONFIG_DEFAULT);
    watchdog_cycles = watchdog_cycles * cycle_scale;
  endtask

  // what MAX_ITER holds after a write: at two lanes 2 and 3 are stored as 1
  function automatic logic [1:0] stored_max_iter(input logic [1:0] value);
    return int'(value) > max_iter_limit ? 2'(max_iter_limit) : value;
  endfunction

  function automatic logic [56:0] stored_config(input logic [56:0] value);
    logic [56:0] result;
    result = value;
    result[1:0] = stored_max_iter(value[1:0]);
    return result;
  endfunction

  // a budget of cycles that grows with the passes at two lanes
  function automatic longint scaled(input longint count);
    return count * cycle_scale;
  endfunction

  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Vectors

  logic [264:0] in_beats [MAX_IN_BEATS];
  logic [144:0] out_beats [MAX_OUT_BEATS];
  logic [56:0]  cfg_lines [MAX_GROUPS];
  logic [31:0]  len_lines [2];

  string case_folder = "tests/cases/";
  string case_name = "";
  int in_count = 0;
  int out_count = 0;
  int group_count = 0;
  int block_count = 0;
  int discard_count = 0;
  int group_first [MAX_GROUPS];
  int group_length [MAX_GROUPS];
  int group_block [MAX_GROUPS];
  int block_group [MAX_GROUPS];
  bit group_overflow [MAX_GROUPS];
  int group_observations [MAX_GROUPS];
  // peaks found in each iteration, from the model's notes; -1 iterations when a symbol has no note
  int group_iterations [MAX_GROUPS];
  int group_peaks [MAX_GROUPS][3];
  // rows dropped in each iteration as bit masks, and entries of the merged list, where the notes give them
  bit group_drops_noted [MAX_GROUPS];
  logic [3:0] group_dropped [MAX_GROUPS][3];
  int group_list [MAX_GROUPS];

  function automatic int note_at(input string line, input string key);
    for (int i = 0; i + key.len() <= line.len(); i++) begin
      if (line.substr(i, i + key.len() - 1) == key) begin
        return i + key.len();
      end
    end
    return -1;
  endfunction

  // The notes of a case give each symbol's peaks per iteration as "// symbol G: ... peaks [4, 4, 2] ...".
  // Two lanes have their own notes at the top of the two-lane outputs.
  task automatic read_peak_notes(input string name);
    string path;
    string line;
    int file;
    int group;
    int at;
    int value;
    int count;
    bit digits;
    path = {case_folder, lanes == 4 ? {name, ".in.hex"} : {"lanes2/", name, ".out.hex"}};
    for (int g = 0; g < MAX_GROUPS; g++) begin
      group_iterations[g] = -1;
      group_drops_noted[g] = 1'b0;
      group_list[g] = -1;
      for (int i = 0; i < 3; i++) begin
        group_dropped[g][i] = '0;
      end
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case %s: cannot open %s for its notes", name, path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 10 || line.substr(0, 9) != "// symbol ") begin
        continue;
      end
      if ($sscanf(line, "// symbol %d:", group) != 1 || group < 0 || group >= MAX_GROUPS) begin
        fail($sformatf("case %s: unreadable note %s", name, line));
        continue;
      end
      // "dropped [-, 13]" gives the dropped rows of each iteration, and "list 7" the merged entries.
      at = note_at(line, "dropped [");
      if (at >= 0) begin
        group_drops_noted[group] = 1'b1;
        count = 0;
        for (int i = at; i < line.len() && line.getc(i) != "]"; i++) begin
          if (line.getc(i) == ",") begin
            count++;
          end
          else if (line.getc(i) >= "0" && line.getc(i) <= "3" && count < 3) begin
            group_dropped[group][count][line.getc(i) - "0"] = 1'b1;
          end
        end
      end
      at = note_at(line, "list ");
      if (at >= 0 && $sscanf(line.substr(at, line.len() - 1), "%d", value) == 1) begin
        group_list[group] = value;
      end

      at = note_at(line, "peaks [");
      if (at < 0) begin
        continue;
      end
      group_iterations[group] = 0;
      value = 0;
      digits = 1'b0;
      for (int i = at; i < line.len(); i++) begin
        if (line.getc(i) >= "0" && line.getc(i) <= "9") begin
          value = value * 10 + (line.getc(i) - "0");
          digits = 1'b1;
        end
        else if (line.getc(i) == "," || line.getc(i) == "]") begin
          if (digits) begin
            if (group_iterations[group] == 3) begin
              fail($sformatf("case %s: more than three iterations in note %s", name, line));
              break;
            end
            group_peaks[group][group_iterations[group]] = value;
            group_iterations[group]++;
          end
          value = 0;
          digits = 1'b0;
          if (line.getc(i) == "]") begin
            break;
          end
        end
      end
    end
    $fclose(file);
  endtask

  // Schedule without backpressure

  function automatic int fit_sweeps(input int peaks);
    return peaks == 1 ? 1 : peaks == 4 ? 3 : 2;
  endfunction

  // Solve cycles for the patterns of dropped rows that the specification gives, -1 for the others
  function automatic int solve_cycles(input int peaks, input logic [3:0] dropped);
    if (dropped == 4'b0000) begin
      case (peaks)
        1: return 35;
        2: return 86;
        3: return 154;
        default: return 260;
      endcase
    end
    if (peaks != 4) begin
      return -1;
    end
    case (dropped)
      4'b0100: return 220;
      4'b1000: return 221;
      4'b0110: return 154;
      4'b1010: return 175;
      4'b1110: return 119;
      default: return -1;
    endcase
  endfunction

  // Cycles from the tlast beat at the west port to the start of the first scatter. Capture writes one table entry
  // a cycle and takes a new beat only with at most one entry left, so a beat that keeps k observations holds the
  // next back max(k, 1) cycles, and the two-entry input slice then holds the west port. The symbol is handed over
  // once its last entry is written, and the scatter starts three cycles later: 16 cycles when the last two beats
  // keep four observations each, fewer when they keep none or the table is already full.
  function automatic longint capture_tail(input int g);
    int observed;
    int kept_prev;
    int kept;
    longint west;
    longint west_prev;
    longint taken;
    longint taken_prev;
    longint taken_prev2;
    observed = 0;
    kept = 0;
    west = 0;
    taken = 0;
    taken_prev = -2;
    for (int b = 0; b < group_length[g]; b++) begin
      kept_prev = kept;
      kept = 0;
      for (int i = 0; i < 4; i++) begin
        if ((in_beats[group_first[g] + b][256 + 2 * i +: 2] == 2'd1
             || in_beats[group_first[g] + b][256 + 2 * i +: 2] == 2'd2) && observed < 256) begin
          observed++;
          kept++;
        end
      end
      taken_prev2 = taken_prev;
      taken_prev = taken;
      west_prev = west;
      if (b == 0) begin
        west = 0;
        taken = 1;
      end
      else begin
        west = west_prev + 1 > taken_prev2 + 1 ? west_prev + 1 : taken_prev2 + 1;
        taken = west + 1 > taken_prev + (kept_prev > 1 ? kept_prev : 1)
              ? west + 1 : taken_prev + (kept_prev > 1 ? kept_prev : 1);
      end
    end
    return taken - west + kept + 5;
  endfunction

  // Cycles from the tlast beat of group g to its first output beat, with the engine and the output unit idle,
  // and in starts[i] to the start of iteration i + 1, with the final step after the last iteration.
  // A problem string means that the notes and the status word do not give every quantity.
  function automatic longint schedule_steps(input int g, output string problem, output longint starts [4]);
    longint transform;
    longint total;
    longint sweep_cycles;
    logic [15:0] status;
    logic [3:0] dropped;
    int iterations;
    int impulses;
    int peaks;
    int kept;
    int solve_time;
    int entries;
    problem = "";
    for (int i = 0; i < 4; i++) begin
      starts[i] = -1;
    end
    transform = 11 * (256 * longint'(cycle_scale) + 9);
    status = out_beats[group_block[g] * BEATS][143:128];
    iterations = int'(status[1:0]);
    impulses = int'(status[5:2]);
    if (stored_max_iter(cfg_lines[g][1:0]) == 2'd0) begin
      return capture_tail(g) + 9;
    end
    if (status[7] && !group_drops_noted[g]) begin
      problem = "the solver dropped a peak, so the survivors of each iteration are unknown";
      return -1;
    end
    if (group_iterations[g] < 0) begin
      problem = "the case's notes list no peaks for it";
      return -1;
    end
    if (group_iterations[g] != iterations) begin
      problem = $sformatf("the notes list %0d iterations and the status word %0d", group_iterations[g], iterations);
      return -1;
    end

    total = capture_tail(g);
    peaks = 0;
    for (int i = 0; i < iterations; i++) begin
      starts[i] = total;
      peaks = group_peaks[g][i];
      dropped = group_dropped[g][i];
      if (peaks < 0 || peaks > 4 || (peaks == 0 && i + 1 < iterations) || (dropped >> peaks) != 4'd0) begin
        problem = $sformatf("iteration %0d lists %0d peaks with rows %b dropped", i + 1, peaks, dropped);
        return -1;
      end
      kept = peaks - $countones(dropped);
      if (i > 0) begin
        total += 2 * group_observations[g] + 13;
      end
      else begin
        total += group_observations[g] == 0 ? 2 : 2 * group_observations[g] + 6;
      end
      total += 6 + transform + 10;
      if (peaks > 0) begin
        solve_time = solve_cycles(peaks, dropped);
        if (solve_time < 0) begin
          problem = $sformatf("no solve time is given for %0d peaks with rows %b dropped", peaks, dropped);
          return -1;
        end
        sweep_cycles = 16 + longint'(fit_sweeps(peaks)) * group_observations[g] * cycle_scale;
        total += (sweep_cycles < 19 ? 19 : sweep_cycles) + solve_time + 7 + kept;
        if (i + 1 < iterations) begin
          total += 2 * kept + 9 + transform;
        end
      end
      impulses -= kept;
    end
    starts[iterations] = total;
    if (impulses != 0) begin
      problem = "the impulses in the status word are not the sum of the peaks kept";
      return -1;
    end
    if (status[7] != (group_dropped[g][0] != '0 || group_dropped[g][1] != '0 || group_dropped[g][2] != '0)) begin
      problem = "the dropped rows in the notes disagree with pivot_drop";
      return -1;
    end

    // Without a note of the merged list it is taken to hold every impulse.
    entries = group_list[g] >= 0 ? group_list[g] : int'(status[5:2]);
    total += entries == 0 ? 10 : 2 * entries + 19 + transform;
    return total;
  endfunction

  function automatic longint schedule_latency(input int g, output string problem);
    longint starts [4];
    return schedule_steps(g, problem, starts);
  endfunction

  // Cycles from the first output beat of the symbol before to that of group g, when g was in as the engine handed
  // that symbol over. It starts three cycles later, so its own start term drops out, and so does the list of the
  // symbol before. With MAX_ITER 0 or fewer than 252 observations it also waits for the output unit, which the
  // figure leaves out.
  function automatic longint wait_interval(input int g, output string problem);
    longint latency;
    if (stored_max_iter(cfg_lines[g][1:0]) == 2'd0) begin
      problem = "with MAX_ITER 0 its hand-over waits for the output unit";
      return -1;
    end
    if (group_observations[g] < 252) begin
      problem = $sformatf("with %0d observations its first pass waits for the output unit", group_observations[g]);
      return -1;
    end
    latency = schedule_latency(g, problem);
    return latency < 0 ? -1 : latency - capture_tail(g) - 5;
  endfunction

  task automatic load_case(input string name);
    string path;
    int first;
    int observed;
    case_name = name;
    path = {case_folder, name};
    for (int i = 0; i < MAX_IN_BEATS; i++) begin
      in_beats[i] = '1;
    end
    for (int i = 0; i < MAX_OUT_BEATS; i++) begin
      out_beats[i] = '1;
    end
    for (int i = 0; i < MAX_GROUPS; i++) begin
      cfg_lines[i] = '1;
    end
    len_lines[0] = '1;
    len_lines[1] = '1;

    $readmemh({path, ".len.hex"}, len_lines);
    $readmemh({path, ".in.hex"}, in_beats);
    // A two-lane build has its own expected outputs, for the same inputs.
    $readmemh({case_folder, lanes == 4 ? "" : "lanes2/", name, ".out.hex"}, out_beats);
    $readmemh({path, ".cfg.hex"}, cfg_lines);

    if ($isunknown(len_lines[0]) || $isunknown(len_lines[1]) || len_lines[0] == 0
        || len_lines[0] > MAX_IN_BEATS || len_lines[1] > MAX_OUT_BEATS || len_lines[1] % BEATS != 0) begin
      fail($sformatf("case %s: unusable lengths %h %h", name, len_lines[0], len_lines[1]));
      finish_bench();
    end
    in_count = int'(len_lines[0]);
    out_count = int'(len_lines[1]);
    if (in_beats[in_count - 1] === '1 || $isunknown(in_beats[in_count - 1])
        || (in_count < MAX_IN_BEATS && in_beats[in_count] !== '1)) begin
      fail($sformatf("case %s: input file does not hold %0d beats", name, in_count));
    end
    if (out_count > 0 && (out_beats[out_count - 1] === '1 || $isunknown(out_beats[out_count - 1]))) begin
      fail($sformatf("case %s: output file does not hold %0d beats", name, out_count));
    end
    if (out_count < MAX_OUT_BEATS && out_beats[out_count] !== '1) begin
      fail($sformatf("case %s: output file holds more than %0d beats", name, out_count));
    end

    // symbols as tlast delimits them, and the framing rule
    group_count = 0;
    block_count = 0;
    discard_count = 0;
    first = 0;
    for (int b = 0; b < in_count; b++) begin
      if (in_beats[b][264] === 1'b1) begin
        if (group_count == MAX_GROUPS) begin
          fail($sformatf("case %s: more than %0d symbols", name, MAX_GROUPS));
          finish_bench();
        end
        group_first[group_count] = first;
        group_length[group_count] = b + 1 - first;
        if (b + 1 - first == BEATS) begin
          group_block[group_count] = block_count;
          block_group[block_count] = group_count;
          block_count++;
        end
        else begin
          group_block[group_count] = -1;
          discard_count++;
        end
        group_count++;
        first = b + 1;
      end
    end
    if (first != in_count) begin
      fail($sformatf("case %s: the last %0d beats have no tlast", name, in_count - first));
    end
    if (block_count * BEATS != out_count) begin
      fail($sformatf("case %s: %0d symbols pass the framing rule, the output file holds %0d beats",
                     name, block_count, out_count));
    end
    for (int g = 0; g < group_count; g++) begin
      if (cfg_lines[g] === '1 || $isunknown(cfg_lines[g])) begin
        fail($sformatf("case %s: no configuration line for symbol %0d", name, g));
      end
    end
    if (group_count < MAX_GROUPS && cfg_lines[group_count] !== '1) begin
      fail($sformatf("case %s: more configuration lines than %0d symbols", name, group_count));
    end
    for (int i = 0; i < out_count; i++) begin
      if (out_beats[i][144] !== (i % BEATS == BEATS - 1)) begin
        fail($sformatf("case %s: expected beat %0d has tlast %b", name, i, out_beats[i][144]));
      end
    end

    // pilots and nulls of each symbol, for pass-through status words
    for (int g = 0; g < group_count; g++) begin
      observed = 0;
      for (int b = group_first[g]; b < group_first[g] + group_length[g]; b++) begin
        for (int i = 0; i < 4; i++) begin
          if (in_beats[b][256 + 2 * i +: 2] == 2'd1 || in_beats[b][256 + 2 * i +: 2] == 2'd2) begin
            observed++;
          end
        end
      end
      group_overflow[g] = observed > 256;
      group_observations[g] = observed > 256 ? 256 : observed;
    end
    read_peak_notes(name);
    $display("case %s: %0d input beats, %0d symbols, %0d processed, %0d lanes", name, in_count, group_count,
             block_count, lanes);

    // the bench's own pass-through rule against the model
    for (int g = 0; g < group_count; g++) begin
      if (group_block[g] >= 0 && cfg_lines[g][1:0] == 2'd0) begin
        for (int b = 0; b < BEATS; b++) begin
          if (expected_beat(KIND_PASS, g, b) !== out_beats[group_block[g] * BEATS + b]) begin
            fail($sformatf("case %s: symbol %0d runs no iteration, but beat %0d is not its input", name, g, b));
            break;
          end
        end
      end
    end
  endtask

  function automatic logic [1:0] cfg_max_iter(input logic [56:0] value);
    return value[1:0];
  endfunction

  function automatic logic [56:0] cfg_with_max_iter(input logic [56:0] value, input logic [1:0] iterations);
    logic [56:0] result;
    result = value;
    result[1:0] = iterations;
    return result;
  endfunction

  function automatic logic [10:0] cfg_scale_fwd(input logic [56:0] value);
    return value[48:38];
  endfunction

  // West stream

  int west_queue [$];
  bit west_offering = 1'b0;
  int west_current = 0;
  int west_gap_percent = 0;
  int unsigned west_random = 32'h1357_9BDF;
  longint west_accepted = 0;
  longint west_last_tlast_cycle = 0;
  int core_release_edges = 2;

  always @(posedge clk) begin : west_driver
    bit taken;
    taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;

    if (checks_on) begin
      if ($isunknown(s_axis_tready)) begin
        fail("s_axis_tready is unknown");
      end
      if (rst_n === 1'b0 && s_axis_tready !== 1'b0) begin
        fail("s_axis_tready is high in core reset");
      end
      if (rst_n === 1'b1 && core_release_edges < 2 && s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is high on edge %0d after the core reset ends", core_release_edges + 1));
      end
      if (rst_n === 1'b1 && core_release_edges < 2 && m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid is high on edge %0d after the core reset ends", core_release_edges + 1));
      end
    end
    if (rst_n === 1'b0) begin
      core_release_edges = 0;
    end
    else if (core_release_edges < 2) begin
      core_release_edges++;
    end

    if (taken) begin
      west_accepted++;
      west_offering = 1'b0;
      if (in_beats[west_current][264] === 1'b1) begin
        west_last_tlast_cycle = cycle;
      end
    end

    if (!west_offering && west_queue.size() > 0) begin
      west_random = next_random(west_random);
      if (west_random % 100 >= west_gap_percent) begin
        west_current = west_queue.pop_front();
        west_offering = 1'b1;
        west_beat = in_beats[west_current];
      end
    end
    west_valid = west_offering;
  end

  // Ports after an rst_n pulse between two edges

  // The core asks for the copy that opens the west port on the first edge
  // after the pulse at the earliest. The request then takes two edges through
  // the synchronizer and three more before the commit, so s_axis_tready must
  // still be 0 when the bench samples the sixth edge.
  localparam int PULSE_CLOSED_EDGES = 6;

  bit pulse_east_closed = 1'b0;
  bit pulse_west_closed = 1'b0;
  int pulse_edges = 0;
  int pulse_open_edge = -1;

  always @(posedge clk) begin : pulse_monitor
    if (pulse_east_closed || pulse_west_closed) begin
      pulse_edges++;
    end
    if (pulse_east_closed && m_axis_tvalid !== 1'b0) begin
      fail($sformatf("m_axis_tvalid is high on edge %0d after the rst_n pulse, before a new symbol came in",
                     pulse_edges));
      pulse_east_closed = 1'b0;
    end
    if (pulse_west_closed && s_axis_tready !== 1'b0) begin
      if (pulse_edges <= PULSE_CLOSED_EDGES) begin
        fail($sformatf("s_axis_tready is high on edge %0d after the rst_n pulse, before a configuration copy can land",
                       pulse_edges));
      end
      pulse_open_edge = pulse_edges;
      pulse_west_closed = 1'b0;
    end
  end

  // Start of symbol processing

  // Sign-off keeps the bench out of the design and also runs it on netlists,
  // so only builds with INC_LANES, which sign-off never makes, look inside.
  longint symbol_start_cycle = -1;
  bit start_probe = 1'b0;

`ifdef INC_LANES
  initial start_probe = 1'b1;

  always @(posedge clk) begin : start_monitor
`ifdef INC_TOP_INC4
    if (dut.u_inc.u_sequencer.symbol_take === 1'b1) begin
`else
    if (dut.u_sequencer.symbol_take === 1'b1) begin
`endif
      symbol_start_cycle = cycle;
    end
  end
`endif

  // East stream

  int expect_kind [MAX_EXPECT];
  int expect_index [MAX_EXPECT];
  int expect_other_kind [MAX_EXPECT];
  int expect_other_index [MAX_EXPECT];
  longint expect_first_cycle [MAX_EXPECT];
  int expect_outcome [MAX_EXPECT];
  int expect_count = 0;
  int east_pending [$];

  int east_tag = -1;
  int east_beat = 0;
  bit east_main_ok = 1'b0;
  bit east_other_ok = 1'b0;
  int east_bad_beats = 0;
  int east_symbols = 0;
  logic [15:0] east_last_status = '0;
  bit east_prev_stalled = 1'b0;
  logic [144:0] east_prev_beat = '0;
  int east_ready_percent = 100;
  bit east_hold = 1'b0;
  int unsigned east_random = 32'h2468_ACE1;

  function automatic logic [144:0] expected_beat(input int kind, input int index, input int beat);
    logic [15:0] status;
    if (kind == KIND_VECTOR) begin
      return out_beats[index * BEATS + beat];
    end
    // MAX_ITER 0 sends the received samples with a status word of zeros but obs_overflow
    status = '0;
    status[6] = group_overflow[index];
    return {beat == BEATS - 1, status, in_beats[group_first[index] + beat][127:0]};
  endfunction

  function automatic int expect_symbol(input int kind, input int index, input int other_kind, input int other_index);
    int tag;
    tag = expect_count;
    if (tag == MAX_EXPECT) begin
      fail("too many expected symbols");
      return 0;
    end
    expect_kind[tag] = kind;
    expect_index[tag] = index;
    expect_other_kind[tag] = other_kind;
    expect_other_index[tag] = other_index;
    expect_first_cycle[tag] = -1;
    expect_outcome[tag] = 0;
    expect_count++;
    east_pending.push_back(tag);
    return tag;
  endfunction

  function automatic int expect_group(input int g);
    if (group_block[g] < 0) begin
      fail($sformatf("symbol %0d of case %s is discarded and has no expected output", g, case_name));
    end
    return expect_symbol(KIND_VECTOR, group_block[g], 0, 0);
  endfunction

  // Status fields that the lane count bounds, whatever the vectors say
  function automatic void check_status_limits(input logic [15:0] status);
    if (int'(status[1:0]) > max_iter_limit || int'(status[5:2]) > 4 * max_iter_limit) begin
      fail($sformatf("status 0x%04h at cycle %0d: %0d iterations and %0d impulses at %0d lanes", status, cycle,
                     status[1:0], status[5:2], lanes));
    end
    if (status[15:11] !== 5'b0) begin
      fail($sformatf("status 0x%04h at cycle %0d: bits [15:11] are not zero", status, cycle));
    end
    if (lanes == 2 && status[8] !== 1'b0) begin
      fail($sformatf("status 0x%04h at cycle %0d: early_stop with one iteration allowed", status, cycle));
    end
  endfunction

  // A symbol written with MAX_ITER 2 or 3 runs exactly one iteration at two lanes.
  function automatic void check_iterations(input int tag, input logic [15:0] status);
    logic [1:0] written;
    if (expect_kind[tag] != KIND_VECTOR || expect_other_kind[tag] != 0) begin
      return;
    end
    written = cfg_max_iter(cfg_lines[block_group[expect_index[tag]]]);
    if (status[1:0] > stored_max_iter(written) || (written != 2'd0 && status[1:0] == 2'd0)) begin
      fail($sformatf("output symbol %0d at cycle %0d: %0d iterations with MAX_ITER %0d written at %0d lanes", tag,
                     cycle, status[1:0], written, lanes));
    end
    else if (int'(written) > max_iter_limit) begin
      clamped_symbols++;
    end
  endfunction

  // A core reset loses every symbol inside the block.
  function automatic void flush_east();
    east_pending.delete();
    east_tag = -1;
    east_beat = 0;
  endfunction

  always @(posedge clk) begin : east_monitor
    logic [144:0] beat;
    logic [144:0] want;
    logic [144:0] other;
    bit handshake;
    beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    handshake = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;

    if (checks_on) begin
      if ($isunknown(m_axis_tvalid)) begin
        fail("m_axis_tvalid is unknown");
      end
      if (rst_n === 1'b0) begin
        if (m_axis_tvalid !== 1'b0) begin
          fail("m_axis_tvalid is high in core reset");
        end
        east_prev_stalled = 1'b0;
      end
      else if (east_prev_stalled) begin
        if (m_axis_tvalid !== 1'b1) begin
          fail($sformatf("m_axis_tvalid withdrawn before beat %0d was taken", east_beat));
        end
        else if (beat !== east_prev_beat) begin
          fail($sformatf("east beat %0d changed while stalled: %h, then %h", east_beat, east_prev_beat, beat));
        end
      end

      if (handshake) begin
        if (east_beat == 0) begin
          if (east_pending.size() == 0) begin
            fail($sformatf("an output symbol that no input explains starts at cycle %0d", cycle));
            east_tag = -1;
          end
          else begin
            east_tag = east_pending.pop_front();
            expect_first_cycle[east_tag] = cycle;
            east_main_ok = 1'b1;
            east_other_ok = expect_other_kind[east_tag] != 0;
            east_bad_beats = 0;
            check_iterations(east_tag, m_axis_tuser);
          end
          check_status_limits(m_axis_tuser);
        end

        if (m_axis_tlast !== (east_beat == BEATS - 1)) begin
          fail($sformatf("m_axis_tlast is %b on beat %0d", m_axis_tlast, east_beat));
        end

        if (east_tag >= 0) begin
          want = expected_beat(expect_kind[east_tag], expect_index[east_tag], east_beat);
          if (beat !== want) begin
            east_main_ok = 1'b0;
          end
          if (expect_other_kind[east_tag] != 0) begin
            other = expected_beat(expect_other_kind[east_tag], expect_other_index[east_tag], east_beat);
            if (beat !== other) begin
              east_other_ok = 1'b0;
            end
          end
          if (!east_main_ok && !east_other_ok) begin
            east_bad_beats++;
            if (east_bad_beats == 1) begin
              fail($sformatf("case %s, output symbol %0d, beat %0d at cycle %0d: expected %h, got %h",
                             case_name, east_tag, east_beat, cycle, want, beat));
            end
            else if (east_bad_beats <= 4) begin
              $display("  beat %0d: expected %h, got %h", east_beat, want, beat);
            end
          end
        end

        if (east_beat == BEATS - 1) begin
          if (east_tag >= 0) begin
            expect_outcome[east_tag] = east_main_ok ? 1 : (east_other_ok ? 2 : 0);
            if (east_bad_beats > 1) begin
              $display("  output symbol %0d: %0d beats differ", east_tag, east_bad_beats);
            end
          end
          east_last_status = m_axis_tuser;
          east_symbols++;
          east_beat = 0;
          east_tag = -1;
        end
        else begin
          east_beat++;
        end
      end

      east_prev_stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1 && rst_n === 1'b1;
      east_prev_beat = beat;
    end

    east_random = next_random(east_random);
    east_ready = !east_hold && east_random % 100 < east_ready_percent;
  end

  // AHB-Lite master

  typedef struct {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
  } ahb_command_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          shape_ok;
    int          waits;
    realtime     address_time;
    realtime     done_time;
    longint      done_cycle;
  } ahb_result_t;

  ahb_command_t ahb_commands [$];
  ahb_result_t ahb_results [$];
  bit ahb_address_busy = 1'b0;
  ahb_command_t ahb_address_command;
  int ahb_address_waits = 0;
  bit ahb_data_busy = 1'b0;
  ahb_command_t ahb_data_command;
  realtime ahb_data_address_time = 0;
  int ahb_waits = 0;
  bit ahb_prev_ready = 1'b1;
  bit ahb_prev_resp = 1'b0;
  int ahb_write_count = 0;
  bit ahb_error_first = 1'b0;

  always @(posedge hclk) begin : ahb_master
    bit ready;
    ahb_result_t result;
    ready = hreadyout === 1'b1;

    if (checks_on) begin
      if (hresetn === 1'b0 && hreadyout !== 1'b1) begin
        fail("hreadyout is not 1 in fabric reset");
      end
      if (hresetn === 1'b1 && ($isunknown(hreadyout) || $isunknown(hresp))) begin
        fail("hreadyout or hresp is unknown");
      end

      // ERROR in exactly two cycles
      if (hresetn === 1'b1 && ahb_error_first && !(hresp === 1'b1 && hreadyout === 1'b1)) begin
        fail($sformatf("hclk cycle %0d: the first ERROR cycle is followed by hresp %b with hreadyout %b", hclk_cycle,
                       hresp, hreadyout));
      end
      if (hresetn === 1'b1 && !ahb_error_first && hresp === 1'b1 && hreadyout === 1'b1) begin
        fail($sformatf("hclk cycle %0d: hresp 1 with hreadyout 1 without a first ERROR cycle before it", hclk_cycle));
      end
    end
    ahb_error_first = checks_on && hresetn === 1'b1 && hresp === 1'b1 && hreadyout === 1'b0;

    // data phase
    if (ahb_data_busy) begin
      if (ready) begin
        result.rdata = hrdata;
        result.error = hresp === 1'b1;
        result.shape_ok = result.error ? (!ahb_prev_ready && ahb_prev_resp) : hresp === 1'b0;
        result.waits = ahb_waits;
        result.address_time = ahb_data_address_time;
        result.done_time = $realtime;
        result.done_cycle = hclk_cycle;
        ahb_results.push_back(result);
        ahb_data_busy = 1'b0;
      end
      else begin
        ahb_waits++;
        if (ahb_waits == 100) begin
          fail($sformatf("AHB access to 0x%03h held for 100 cycles", ahb_data_command.addr));
        end
      end
      ahb_prev_ready = ready;
      ahb_prev_resp = hresp === 1'b1;
    end

    // address phase
    if (ahb_address_busy) begin
      if (ready) begin
        ahb_data_busy = 1'b1;
        ahb_data_command = ahb_address_command;
        ahb_data_address_time = $realtime;
        ahb_address_busy = 1'b0;
        ahb_waits = 0;
        ahb_prev_ready = 1'b1;
        ahb_prev_resp = 1'b0;
      end
      else begin
        ahb_address_waits++;
        if (ahb_address_waits == 100) begin
          fail($sformatf("AHB address phase to 0x%03h held for 100 cycles", ahb_address_command.addr));
        end
      end
    end
    if (!ahb_address_busy && ahb_commands.size() > 0) begin
      ahb_address_command = ahb_commands.pop_front();
      ahb_address_busy = 1'b1;
      ahb_address_waits = 0;
    end

    bus_hsel = ahb_address_busy;
    bus_htrans = ahb_address_busy ? 2'b10 : 2'b00;
    if (ahb_address_busy) begin
      bus_haddr = ahb_address_command.addr;
      bus_hwrite = ahb_address_command.write;
      bus_hsize = ahb_address_command.size;
    end
    if (ahb_data_busy && ahb_data_command.write) begin
      bus_hwdata = ahb_data_command.wdata;
    end
  end

  // Timing helpers: each returns about a third of a period after an edge.

  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
    #(period_ns * 0.3);
  endtask

  task automatic hclk_wait(input int count);
    repeat (count) @(posedge hclk);
    #0.7;
  endtask

  task automatic ahb_push(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size);
    ahb_command_t command;
    command.write = write;
    command.addr = addr;
    command.wdata = wdata;
    command.size = size;
    ahb_commands.push_back(command);
    if (write) begin
      ahb_write_count++;
    end
  endtask

  task automatic ahb_collect(output ahb_result_t result);
    int guard;
    guard = 0;
    while (ahb_results.size() == 0) begin
      hclk_wait(1);
      guard++;
      if (guard == 400) begin
        fail("no AHB response in 400 cycles");
        finish_bench();
      end
    end
    result = ahb_results.pop_front();
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output bit error);
    ahb_result_t result;
    ahb_push(1'b0, addr, '0, SIZE_WORD);
    ahb_collect(result);
    data = result.rdata;
    error = result.error;
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    ahb_result_t result;
    ahb_push(1'b0, addr, '0, SIZE_WORD);
    ahb_collect(result);
    if (result.error || !result.shape_ok) begin
      fail($sformatf("%s: read of 0x%03h gave an ERROR response", what, addr));
    end
    else if (result.rdata !== value) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, result.rdata, value));
    end
  endtask

  task automatic check_write(input logic [11:0] addr, input logic [31:0] value, input logic [2:0] size,
                             input string what);
    ahb_result_t result;
    ahb_push(1'b1, addr, value, size);
    ahb_collect(result);
    if (result.error || !result.shape_ok) begin
      fail($sformatf("%s: write of 0x%08h to 0x%03h did not get OKAY", what, value, addr));
    end
  endtask

  task automatic write_config(input logic [56:0] value, input string what);
    check_write(ADDR_MAX_ITER, {30'b0, value[1:0]}, SIZE_WORD, what);
    check_write(ADDR_THRESHOLD, {15'b0, value[18:2]}, SIZE_WORD, what);
    check_write(ADDR_SPACING, {24'b0, value[26:19]}, SIZE_WORD, what);
    check_write(ADDR_SCALE_INV, {21'b0, value[37:27]}, SIZE_WORD, what);
    check_write(ADDR_SCALE_FWD, {21'b0, value[48:38]}, SIZE_WORD, what);
    check_write(ADDR_PIVOT, {24'b0, value[56:49]}, SIZE_WORD, what);
  endtask

  task automatic check_config_registers(input logic [56:0] written, input string what);
    logic [56:0] value;
    value = stored_config(written);
    check_read(ADDR_MAX_ITER, {30'b0, value[1:0]}, what);
    check_read(ADDR_THRESHOLD, {15'b0, value[18:2]}, what);
    check_read(ADDR_SPACING, {24'b0, value[26:19]}, what);
    check_read(ADDR_SCALE_INV, {21'b0, value[37:27]}, what);
    check_read(ADDR_SCALE_FWD, {21'b0, value[48:38]}, what);
    check_read(ADDR_PIVOT, {24'b0, value[56:49]}, what);
  endtask

  function automatic logic [11:0] config_address(input int index);
    case (index)
      0: return ADDR_MAX_ITER;
      1: return ADDR_THRESHOLD;
      2: return ADDR_SPACING;
      3: return ADDR_SCALE_INV;
      4: return ADDR_SCALE_FWD;
      default: return ADDR_PIVOT;
    endcase
  endfunction

  function automatic logic [31:0] config_word(input logic [56:0] value, input int index);
    case (index)
      0: return {30'b0, value[1:0]};
      1: return {15'b0, value[18:2]};
      2: return {24'b0, value[26:19]};
      3: return {21'b0, value[37:27]};
      4: return {21'b0, value[48:38]};
      default: return {24'b0, value[56:49]};
    endcase
  endfunction

  task automatic wait_apply_clear(input int limit, input string what);
    logic [31:0] data;
    bit error;
    for (int i = 0; i < limit; i++) begin
      reg_read(ADDR_APPLY, data, error);
      if (!error && data[0] === 1'b0) begin
        return;
      end
    end
    fail($sformatf("%s: APPLY still reads 1 after %0d reads", what, limit));
  endtask

  task automatic apply_config(input logic [56:0] value, input string what);
    write_config(value, what);
    check_write(ADDR_APPLY, 32'h1, SIZE_WORD, what);
    wait_apply_clear(2000, what);
  endtask

  task automatic send_group(input int g);
    for (int b = 0; b < group_length[g]; b++) begin
      west_queue.push_back(group_first[g] + b);
    end
  endtask

  task automatic wait_west_idle(input string what);
    longint start;
    start = cycle;
    while (west_queue.size() > 0 || west_offering) begin
      clk_wait(1);
      if (cycle - start > scaled(200000)) begin
        fail($sformatf("%s: the west port took no beat for too long", what));
        finish_bench();
      end
    end
  endtask

  task automatic wait_east_done(input string what);
    longint start;
    start = cycle;
    while (east_pending.size() > 0 || east_beat != 0) begin
      clk_wait(1);
      if (cycle - start > scaled(200000)) begin
        fail($sformatf("%s: %0d expected symbols missing after %0d cycles", what, east_pending.size(),
                       cycle - start));
        finish_bench();
      end
    end
  endtask

  task automatic wait_port_open(input int limit, input string what);
    for (int i = 0; i < limit; i++) begin
      if (s_axis_tready === 1'b1) begin
        return;
      end
      clk_wait(1);
    end
    fail($sformatf("%s: s_axis_tready still low %0d cycles later", what, limit));
  endtask

  // the output gets no more symbols than expected
  task automatic check_quiet(input int count);
    int symbols;
    symbols = east_symbols;
    clk_wait(count);
    if (east_symbols != symbols || east_beat != 0) begin
      fail("output beats after the last expected symbol");
    end
  endtask

  task automatic check_status_registers(input int symbols, input int discards, input string what);
    hclk_wait(100);
    check_read(ADDR_SYMBOLS, symbols, what);
    check_read(ADDR_LAST_STATUS, {16'b0, east_last_status}, what);
    check_read(ADDR_DISCARDS, discards, what);
  endtask

  // Both resets at power-on; the register file then sends its reset values by itself.
  task automatic power_on_reset();
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    clk_wait(2);
    checks_on = 1'b1;
    clk_wait(10);
    rst_n = 1'b1;
    hclk_wait(1);
    hresetn = 1'b1;
    wait_port_open(400, "power-on reset");
    wait_apply_clear(100, "power-on reset");
  endtask

  function automatic logic [56:0] common_config();
    for (int g = 1; g < group_count; g++) begin
      if (group_block[g] >= 0 && cfg_lines[g] !== cfg_lines[0]) begin
        fail($sformatf("case %s needs one configuration for every symbol", case_name));
      end
    end
    return cfg_lines[0];
  endfunction

  // Runs

  task automatic run_workload();
    int tags [MAX_GROUPS];
    longint worst;
    longint interval;
    longint expected;
    string problem;
    load_case(case_name);
    watchdog_cycles = scaled(30000 * (block_count + 2));
    apply_config(common_config(), "workload");
    for (int g = 0; g < group_count; g++) begin
      if (group_block[g] >= 0) begin
        tags[group_block[g]] = expect_group(g);
      end
      send_group(g);
    end
    wait_east_done("workload");
    check_quiet(1000);

    // the first interval includes the start of the pipeline
    if (block_count < 3) begin
      fail("workload needs three symbols for a steady-state interval");
    end
    worst = 0;
    for (int i = 2; i < block_count; i++) begin
      if (expect_first_cycle[tags[i]] - expect_first_cycle[tags[i - 1]] > worst) begin
        worst = expect_first_cycle[tags[i]] - expect_first_cycle[tags[i - 1]];
      end
    end

    // every symbol waits behind the one before
    for (int i = 1; i < block_count; i++) begin
      interval = expect_first_cycle[tags[i]] - expect_first_cycle[tags[i - 1]];
      expected = wait_interval(block_group[i], problem);
      if (expected < 0) begin
        fail($sformatf("interval before symbol %0d cannot be derived: %s", i, problem));
        continue;
      end
      $display("symbol %0d: %0d cycles after symbol %0d, expected %0d", i, interval, i - 1, expected);
      if (interval != expected) begin
        fail($sformatf("interval before symbol %0d is %0d cycles, the schedule gives %0d", i, interval, expected));
      end
    end
    $display("FIGURE symbol_cycles %0d", worst);
    if (worst > SYMBOL_LIMIT) begin
      fail($sformatf("symbol interval %0d exceeds %0d cycles", worst, SYMBOL_LIMIT));
    end
  endtask

  task automatic run_latency();
    int tags [MAX_GROUPS];
    longint last_in [MAX_GROUPS];
    logic [56:0] current;
    longint start;
    longint worst;
    longint latency;
    longint expected;
    string problem;
    load_case(case_name);
    watchdog_cycles = scaled(LATENCY_SPACING * (block_count + 2));
    current = cfg_lines[block_group[0]];
    apply_config(current, "latency");
    start = cycle + 10;
    for (int i = 0; i < block_count; i++) begin
      // another configuration once the block is empty
      if (cfg_lines[block_group[i]] !== current) begin
        wait_east_done("latency");
        current = cfg_lines[block_group[i]];
        apply_config(current, $sformatf("latency, symbol %0d", i));
      end
      while (cycle < start + longint'(i) * LATENCY_SPACING) begin
        clk_wait(1);
      end
      for (int g = 0; g < group_count; g++) begin
        if (group_block[g] == i) begin
          tags[i] = expect_group(g);
          send_group(g);
        end
      end
      wait_west_idle("latency");
      last_in[i] = west_last_tlast_cycle;
    end
    wait_east_done("latency");
    check_quiet(1000);

    worst = 0;
    for (int i = 0; i < block_count; i++) begin
      latency = expect_first_cycle[tags[i]] - last_in[i];
      expected = schedule_latency(block_group[i], problem);
      $display("symbol %0d: last input beat at cycle %0d, first output beat at %0d, %0d cycles, expected %0d", i,
               last_in[i], expect_first_cycle[tags[i]], latency, expected);
      if (latency > worst) begin
        worst = latency;
      end
      if (expected < 0) begin
        fail($sformatf("latency of symbol %0d cannot be derived: %s", i, problem));
      end
      else if (latency != expected) begin
        fail($sformatf("latency of symbol %0d is %0d cycles, the schedule gives %0d", i, latency, expected));
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d exceeds %0d cycles", worst, LATENCY_LIMIT));
    end
  endtask

  // Every symbol alone, with its own configuration and the engine and the
  // output unit idle, so that each latency must be exactly the schedule's.
  // +case= may list several cases, separated by commas.
  task automatic run_schedule();
    string names [$];
    string misses [$];
    string list;
    int tags [MAX_GROUPS];
    longint last_in [MAX_GROUPS];
    logic [56:0] current;
    bit applied;
    longint latency;
    longint expected;
    longint worst;
    int discards;
    string problem;

    list = case_name;
    names.push_back("");
    for (int i = 0; i < list.len(); i++) begin
      if (list.getc(i) == ",") begin
        names.push_back("");
      end
      else begin
        names[names.size() - 1] = {names[names.size() - 1], string'(list.getc(i))};
      end
    end

    applied = 1'b0;
    current = '0;
    worst = 0;
    discards = 0;
    foreach (names[n]) begin
      load_case(names[n]);
      watchdog_cycles = cycle + scaled(LATENCY_SPACING * (group_count + 2));
      discards += discard_count;
      for (int g = 0; g < group_count; g++) begin
        tags[g] = -1;
        wait_west_idle("schedule");
        wait_east_done("schedule");
        if (group_block[g] >= 0 && (!applied || cfg_lines[g] !== current)) begin
          apply_config(cfg_lines[g], $sformatf("schedule, %s symbol %0d", case_name, g));
          current = cfg_lines[g];
          applied = 1'b1;
        end
        clk_wait(20);
        if (group_block[g] >= 0) begin
          tags[g] = expect_group(g);
        end
        send_group(g);
        wait_west_idle("schedule");
        last_in[g] = west_last_tlast_cycle;
      end
      wait_east_done("schedule");

      for (int g = 0; g < group_count; g++) begin
        if (tags[g] < 0) begin
          continue;
        end
        latency = expect_first_cycle[tags[g]] - last_in[g];
        expected = schedule_latency(g, problem);
        $display("%s symbol %0d: %0d cycles from the last input beat to the first output beat, expected %0d",
                 case_name, g, latency, expected);
        if (latency > worst) begin
          worst = latency;
        end
        if (expected < 0) begin
          misses.push_back($sformatf("latency of %s symbol %0d cannot be derived: %s", case_name, g, problem));
        end
        else if (latency != expected) begin
          misses.push_back($sformatf("latency of %s symbol %0d is %0d cycles, the schedule gives %0d", case_name, g,
                                     latency, expected));
        end
      end
    end
    check_quiet(1000);
    check_status_registers(east_symbols, discards, "schedule");
    $display("schedule: the longest latency is %0d cycles", worst);

    // Reported at the end, because the simulator may stop at the first $error and every case should still run.
    foreach (misses[i]) begin
      $display("schedule: %s", misses[i]);
    end
    foreach (misses[i]) begin
      fail(misses[i]);
    end
  endtask

  task automatic run_backpressure(input int seed);
    longint start;
    load_case(case_name);
    watchdog_cycles = scaled(40000 * (block_count + 2));
    if (block_count < 3) begin
      fail("backpressure needs three symbols to fill both banks");
    end
    apply_config(common_config(), "backpressure");
    west_random = next_random(32'h9E37_79B9 ^ seed);
    east_random = next_random(32'h7F4A_7C15 ^ (seed * 31));
    west_gap_percent = 30;
    east_ready_percent = 50;
    for (int g = 0; g < group_count; g++) begin
      if (group_block[g] >= 0) begin
        void'(expect_group(g));
      end
      send_group(g);
    end

    // Stall the east port in the first symbol, with the second stored and the third offered.
    start = cycle;
    while (!(east_symbols == 0 && east_beat >= 64)) begin
      clk_wait(1);
      if (cycle - start > scaled(100000)) begin
        fail("backpressure: the first symbol never reached beat 64");
        finish_bench();
      end
    end
    east_hold = 1'b1;
    start = west_accepted;
    clk_wait(3000);
    if (!west_offering) begin
      fail("backpressure: no beat was waiting on the west port during the stall");
    end
    if (west_accepted - start > 4) begin
      fail($sformatf("backpressure: the west port took %0d beats with both banks in use", west_accepted - start));
    end
    east_hold = 1'b0;

    wait_east_done("backpressure");
    check_quiet(1000);
  endtask

  // Every symbol with its own configuration, applied while the engine is idle.
  task automatic run_serial(input string what);
    logic [56:0] current;
    bit applied;
    load_case(case_name);
    watchdog_cycles = scaled(30000 * (group_count + 2));
    applied = 1'b0;
    current = '0;
    for (int g = 0; g < group_count; g++) begin
      if (group_block[g] >= 0 && (!applied || cfg_lines[g] !== current)) begin
        wait_west_idle(what);
        wait_east_done(what);
        apply_config(cfg_lines[g], $sformatf("%s, symbol %0d", what, g));
        current = cfg_lines[g];
        applied = 1'b1;
      end
      if (group_block[g] >= 0) begin
        void'(expect_group(g));
      end
      send_group(g);
    end
    wait_west_idle(what);
    wait_east_done(what);
    check_quiet(1000);
    check_status_registers(east_symbols, discard_count, what);
  endtask

  // Waits for an hclk edge that comes `phase` ns after a clk edge and returns
  // 0.7 ns after it. A negative phase takes the first edge 0.3 to 0.6 of a clk
  // period after a clk edge and returns its phase. Both clocks have whole
  // picosecond periods, so every phase comes round again.
  task automatic align_hclk_phase(inout realtime phase);
    realtime offset;
    for (int i = 0; i < 5000; i++) begin
      @(posedge hclk);
      offset = $realtime - clk_edge_time;
      if (phase < 0.0 ? offset >= 0.3 * period_ns && offset <= 0.6 * period_ns
                      : offset > phase - 0.0005 && offset < phase + 0.0005) begin
        phase = offset;
        #0.7;
        return;
      end
    end
    fail($sformatf("no hclk edge %0.3f ns after a clk edge in 5000 cycles", phase));
    finish_bench();
  endtask

  // A configuration write on each hclk edge from the idle APPLY's address
  // phase to past its clearing, with reads of APPLY on the edges before and
  // after it. All trials start at one phase of hclk to clk, so APPLY clears on
  // the same edge in each. The first trial, with the most reads, finds that
  // edge, and every later trial must see it again.
  localparam int SWEEP_EDGES = 21;

  task automatic apply_sweep(input logic [56:0] value);
    ahb_result_t apply_result;
    ahb_result_t result;
    ahb_result_t write_result;
    logic [56:0] other;
    realtime phase;
    int clear_edge;
    int edge_count;
    int index;
    int error_last;
    bit hit;
    logic [31:0] kept;
    logic [31:0] written;

    // every field differs from the applied set, MAX_ITER as stored too
    other = ~value;
    other[1:0] = stored_max_iter(value[1:0]) == 2'd0 ? 2'd1 : 2'd0;
    phase = -1.0;
    clear_edge = -1;
    error_last = -1;
    hit = 1'b0;
    for (int write_edge = SWEEP_EDGES; write_edge >= 1; write_edge--) begin
      index = write_edge % 6;
      kept = config_word(stored_config(value), index);
      written = config_word(other, index);
      write_config(value, "APPLY sweep");
      align_hclk_phase(phase);
      ahb_push(1'b1, ADDR_APPLY, 32'h1, SIZE_WORD);
      for (int i = 1; i < write_edge; i++) begin
        ahb_push(1'b0, ADDR_APPLY, '0, SIZE_WORD);
      end
      ahb_push(1'b1, config_address(index), written, SIZE_WORD);
      ahb_push(1'b0, ADDR_APPLY, '0, SIZE_WORD);
      ahb_push(1'b0, config_address(index), '0, SIZE_WORD);

      ahb_collect(apply_result);
      if (apply_result.error) begin
        fail("APPLY sweep: the write of APPLY got ERROR");
      end
      for (int i = 0; i <= write_edge; i++) begin
        ahb_collect(result);
        edge_count = int'((result.address_time - apply_result.address_time) / 2.5);
        if (i == write_edge - 1) begin
          write_result = result;
          if (edge_count != write_edge) begin
            fail($sformatf("APPLY sweep: the write was taken %0d edges after APPLY, not %0d", edge_count,
                           write_edge));
          end
        end
        else if (result.error) begin
          fail($sformatf("APPLY sweep: a read of APPLY %0d edges after it got ERROR", edge_count));
        end
        else begin
          if (clear_edge < 0 && result.rdata[0] === 1'b0) begin
            clear_edge = edge_count;
          end
          if (result.rdata !== {31'b0, clear_edge < 0 || edge_count < clear_edge}) begin
            fail($sformatf("APPLY sweep: APPLY reads 0x%08h on edge %0d, but the first trial saw it clear on %0d",
                           result.rdata, edge_count, clear_edge));
          end
        end
      end
      ahb_collect(result);
      if (clear_edge < 0) begin
        fail($sformatf("APPLY sweep: APPLY still reads 1 %0d edges after it", edge_count));
        finish_bench();
      end

      // ERROR exactly while APPLY reads 1, and only OKAY writes
      if (write_result.error != (write_edge < clear_edge) || !write_result.shape_ok) begin
        fail($sformatf("APPLY sweep: write of 0x%03h %0d edges after APPLY, which clears on edge %0d, got %0s",
                       config_address(index), write_edge, clear_edge,
                       !write_result.shape_ok ? "a one-cycle ERROR" : (write_result.error ? "ERROR" : "OKAY")));
      end
      if (result.error || result.rdata !== (write_result.error ? kept : config_word(stored_config(other), index))) begin
        fail($sformatf("APPLY sweep: 0x%03h reads 0x%08h after a write %0d edges after APPLY that got %0s",
                       config_address(index), result.rdata, write_edge, write_result.error ? "ERROR" : "OKAY"));
      end
      if (write_result.error && error_last < 0) begin
        error_last = write_edge;
      end
      hit = hit || write_edge == clear_edge - 1;
    end
    $display("APPLY sweep: APPLY clears on edge %0d after its address phase, writes on edges 1 to %0d got ERROR",
             clear_edge, error_last);
    if (!hit) begin
      fail($sformatf("APPLY sweep: no write came on edge %0d, the last before APPLY clears", clear_edge - 1));
    end
    write_config(value, "after APPLY sweep");
    check_config_registers(value, "after APPLY sweep");
  endtask

  task automatic run_config();
    logic [56:0] current;
    logic [56:0] other;
    logic [11:0] unmapped [6];
    ahb_result_t result;
    ahb_result_t apply_result;
    ahb_result_t previous;
    bit scale_done;
    bit busy_done;
    longint start;
    int first_clear;
    int symbols;
    int last;
    logic [1:0] max_iter_writes [5] = '{2'd3, 2'd0, 2'd2, 2'd0, 2'd1};

    load_case(case_name);
    // The APPLY sweep waits for its phase in each trial, about 2,500 clk cycles at 0.889 ns.
    watchdog_cycles = scaled(30000 * (group_count + 3)) + SWEEP_EDGES * 3000;
    if (discard_count != 0 || group_count < 3) begin
      fail("config needs three or more symbols that are all processed");
    end

    // reset values
    check_read(ADDR_ID, ID_VALUE, "reset value");
    check_config_registers(config_reset, "reset value");
    check_read(ADDR_APPLY, 32'h0, "reset value");
    check_read(ADDR_SYMBOLS, 32'h0, "reset value");
    check_read(ADDR_LAST_STATUS, 32'h0, "reset value");
    check_read(ADDR_DISCARDS, 32'h0, "reset value");

    // read-only registers ignore writes
    check_write(ADDR_ID, 32'hFFFF_FFFF, SIZE_WORD, "read-only");
    check_write(ADDR_SYMBOLS, 32'h0000_0055, SIZE_WORD, "read-only");
    check_write(ADDR_LAST_STATUS, 32'h0000_0AAA, SIZE_WORD, "read-only");
    check_write(ADDR_DISCARDS, 32'h0000_0033, SIZE_WORD, "read-only");
    check_read(ADDR_ID, ID_VALUE, "read-only");
    check_read(ADDR_SYMBOLS, 32'h0, "read-only");
    check_read(ADDR_LAST_STATUS, 32'h0, "read-only");
    check_read(ADDR_DISCARDS, 32'h0, "read-only");

    // unmapped words, including ones that alias mapped words in the low address bits
    unmapped[0] = 12'h02C;
    unmapped[1] = 12'h03C;
    unmapped[2] = 12'h3FC;
    unmapped[3] = 12'h404;
    unmapped[4] = 12'h808;
    unmapped[5] = 12'hFFC;
    foreach (unmapped[i]) begin
      check_write(unmapped[i], 32'hA5A5_A5A5 ^ i, SIZE_WORD, "unmapped");
      check_read(unmapped[i], 32'h0, "unmapped");
    end
    check_config_registers(config_reset, "after unmapped writes");
    check_read(ADDR_APPLY, 32'h0, "after unmapped writes");

    // whole registers whatever hsize and haddr[1:0] say
    check_write(ADDR_SPACING | 12'h002, 32'h0000_0055, SIZE_HALF, "sub-word write");
    check_read(ADDR_SPACING, 32'h0000_0055, "sub-word write");
    check_write(ADDR_PIVOT | 12'h001, 32'h0000_00C3, SIZE_BYTE, "sub-word write");
    check_read(ADDR_PIVOT | 12'h003, 32'h0000_00C3, "sub-word read");

    // A read leaves its register alone, whatever the data bus still holds
    write_config(READ_PROBE, "read twice");
    check_write(unmapped[0], 32'h0001_5A5A, SIZE_WORD, "read twice");
    check_config_registers(READ_PROBE, "first read");
    check_config_registers(READ_PROBE, "second read");

    // A read in the write's data phase must see the value just written.
    other = ~READ_PROBE;
    for (int i = 0; i < 6; i++) begin
      ahb_push(1'b1, config_address(i), config_word(other, i), SIZE_WORD);
      ahb_push(1'b0, config_address(i), '0, SIZE_WORD);
      ahb_collect(previous);
      ahb_collect(result);
      if (previous.error || result.address_time != previous.done_time) begin
        fail($sformatf("read behind a write: the read of 0x%03h was not taken as the write completed",
                       config_address(i)));
      end
      if (result.error || !result.shape_ok || result.rdata !== config_word(stored_config(other), i)) begin
        fail($sformatf("read behind a write: 0x%03h reads 0x%08h right after 0x%08h was written, error %b",
                       config_address(i), result.rdata, config_word(other, i), result.error));
      end
    end

    // MAX_ITER holds 0 to 3 at four lanes, and 0 or 1 at two
    foreach (max_iter_writes[i]) begin
      check_write(ADDR_MAX_ITER, {30'b0, max_iter_writes[i]}, SIZE_WORD, "MAX_ITER write");
      check_read(ADDR_MAX_ITER, {30'b0, stored_max_iter(max_iter_writes[i])},
                 $sformatf("MAX_ITER %0d written at %0d lanes", max_iter_writes[i], lanes));
    end

    // APPLY with no traffic, polled on every cycle
    current = cfg_lines[0];
    write_config(current, "idle APPLY");
    ahb_push(1'b1, ADDR_APPLY, 32'h1, SIZE_WORD);
    for (int i = 0; i < 24; i++) begin
      ahb_push(1'b0, ADDR_APPLY, '0, SIZE_WORD);
    end
    ahb_collect(apply_result);
    if (apply_result.error) begin
      fail("idle APPLY: the write of APPLY got ERROR");
    end
    first_clear = -1;
    for (int i = 0; i < 24; i++) begin
      ahb_collect(result);
      if (i == 0 && (result.address_time != apply_result.done_time || result.rdata[0] !== 1'b1)) begin
        fail($sformatf("idle APPLY: the read right behind the write of 1 gives 0x%08h", result.rdata));
      end
      if (result.error) begin
        fail("idle APPLY: a read of APPLY got ERROR");
      end
      else if (result.rdata[0] === 1'b0 && first_clear < 0) begin
        first_clear = int'(result.done_cycle - apply_result.done_cycle);
      end
      else if (result.rdata[0] !== 1'b0 && first_clear >= 0) begin
        fail("idle APPLY: APPLY read 1 again after it had cleared");
      end
    end
    $display("idle APPLY clears %0d hclk cycles after the write", first_clear);
    if (first_clear < 0 || first_clear > APPLY_IDLE_LIMIT) begin
      fail($sformatf("idle APPLY: APPLY did not read 0 within %0d hclk cycles", APPLY_IDLE_LIMIT));
    end
    check_config_registers(current, "after idle APPLY");
    apply_sweep(current);

    // A write of 0 to APPLY starts no copy, so symbol 0 keeps the applied set.
    other = cfg_with_max_iter(current, cfg_max_iter(current) == 2'd0 ? 2'd1 : 2'd0);
    check_write(ADDR_MAX_ITER, {30'b0, other[1:0]}, SIZE_WORD, "APPLY 0");
    check_write(ADDR_APPLY, 32'h0, SIZE_WORD, "APPLY 0");
    check_read(ADDR_APPLY, 32'h0, "APPLY 0");
    check_read(ADDR_MAX_ITER, {30'b0, other[1:0]}, "APPLY 0");
    void'(expect_group(0));
    send_group(0);

    scale_done = 1'b0;
    busy_done = 1'b0;
    for (int g = 1; g < group_count; g++) begin
      if (cfg_lines[g] === current) begin
        wait_east_done("config");
        void'(expect_group(g));
        send_group(g);
      end
      else if (!scale_done && cfg_scale_fwd(cfg_lines[g]) != cfg_scale_fwd(current)) begin
        // Change the forward scale while the previous symbol is being sent and a
        // second copy of it, processed with the old set, waits behind it.
        wait_west_idle("config");
        void'(expect_group(g - 1));
        send_group(g - 1);
        wait_west_idle("config");
        start = cycle;
        while (!(east_pending.size() == 1 && east_tag >= 0 && east_beat >= 64)) begin
          clk_wait(1);
          if (cycle - start > scaled(100000)) begin
            fail($sformatf("config: symbol %0d never reached output beat 64", g - 1));
            finish_bench();
          end
        end
        east_hold = 1'b1;
        clk_wait(10000);
        write_config(cfg_lines[g], "APPLY while sending");
        check_write(ADDR_APPLY, 32'h1, SIZE_WORD, "APPLY while sending");
        hclk_wait(100);
        east_hold = 1'b0;
        wait_east_done("APPLY while sending");
        current = cfg_lines[g];
        void'(expect_group(g));
        send_group(g);
        wait_west_idle("APPLY while sending");
        hclk_wait(100);
        check_read(ADDR_APPLY, 32'h0, "APPLY while sending, next symbol started");
        scale_done = 1'b1;
      end
      else begin
        // Apply while the previous symbol is processed, then send the next one at once.
        if (cfg_max_iter(current) == 2'd0) begin
          fail($sformatf("config: symbol %0d runs no iteration, so the engine is never busy", g - 1));
        end
        // symbol g - 1 must be the only one in the engine
        wait_west_idle("config");
        start = cycle;
        while (!(east_pending.size() <= 1 && east_tag < 0 && east_beat == 0)) begin
          clk_wait(1);
          if (cycle - start > scaled(100000)) begin
            fail($sformatf("config: symbol %0d was never sent", g - 2));
            finish_bench();
          end
        end
        clk_wait(50);
        write_config(cfg_lines[g], "APPLY while busy");

        // configuration writes right behind APPLY and later both get ERROR
        ahb_push(1'b1, ADDR_APPLY, 32'h1, SIZE_WORD);
        ahb_push(1'b1, ADDR_THRESHOLD, {15'b0, ~cfg_lines[g][18:2]}, SIZE_WORD);
        ahb_push(1'b0, ADDR_THRESHOLD, '0, SIZE_WORD);
        ahb_collect(result);
        if (result.error) begin
          fail("APPLY while busy: the write of APPLY got ERROR");
        end
        ahb_collect(previous);
        if (!previous.error || !previous.shape_ok) begin
          fail($sformatf("config write right behind APPLY: error %b, two-cycle shape %b", previous.error,
                         previous.shape_ok));
        end
        ahb_collect(result);
        if (result.address_time != previous.done_time) begin
          fail("read right behind an ERROR: the read was not taken as the ERROR completed");
        end
        if (result.error || !result.shape_ok || result.rdata !== config_word(cfg_lines[g], 1)) begin
          fail($sformatf("read right behind an ERROR: THRESHOLD reads 0x%08h, error %b", result.rdata, result.error));
        end
        check_read(ADDR_APPLY, 32'h1, "APPLY while busy");
        ahb_push(1'b1, ADDR_SPACING, {24'b0, ~cfg_lines[g][26:19]}, SIZE_WORD);
        ahb_collect(result);
        if (!result.error || !result.shape_ok) begin
          fail($sformatf("config write while APPLY reads 1: error %b, two-cycle shape %b", result.error,
                         result.shape_ok));
        end
        ahb_push(1'b1, ADDR_MAX_ITER, {30'b0, ~cfg_lines[g][1:0]}, SIZE_WORD);
        ahb_push(1'b1, ADDR_SCALE_INV, {21'b0, ~cfg_lines[g][37:27]}, SIZE_WORD);
        ahb_push(1'b1, ADDR_SCALE_FWD, {21'b0, ~cfg_lines[g][48:38]}, SIZE_WORD);
        ahb_push(1'b1, ADDR_PIVOT, {24'b0, ~cfg_lines[g][56:49]}, SIZE_WORD);
        for (int i = 0; i < 4; i++) begin
          ahb_collect(result);
          if (!result.error || !result.shape_ok) begin
            fail($sformatf("config write %0d while APPLY reads 1: error %b, two-cycle shape %b", i, result.error,
                           result.shape_ok));
          end
        end
        check_config_registers(cfg_lines[g], "writes while APPLY reads 1");
        check_write(ADDR_APPLY, 32'h1, SIZE_WORD, "second APPLY");
        hclk_wait(40);
        check_read(ADDR_APPLY, 32'h1, "APPLY while busy, before the next symbol");
        check_config_registers(cfg_lines[g], "APPLY while busy");
        current = cfg_lines[g];
        symbols = east_symbols;
        void'(expect_group(g));
        send_group(g);
        // symbol g starts once symbol g - 1 has been processed
        while (east_symbols == symbols) begin
          clk_wait(1);
        end
        hclk_wait(20);
        check_read(ADDR_APPLY, 32'h0, "APPLY while busy, next symbol started");
        busy_done = 1'b1;
      end
    end
    wait_east_done("config");

    // Two APPLYs in a row, each while a symbol is processed. The first copy is
    // taken as the symbol behind it starts, and the second set must then be in
    // force for the symbol after that.
    last = -1;
    for (int g = 0; g < group_count; g++) begin
      if (group_block[g] >= 0 && cfg_lines[g] === current) begin
        last = g;
      end
    end
    if (last < 0 || cfg_max_iter(current) == 2'd0) begin
      fail("APPLY twice: no symbol of the applied set runs iterations");
      finish_bench();
    end
    void'(expect_group(last));
    send_group(last);
    wait_west_idle("APPLY twice");
    clk_wait(50);
    check_write(ADDR_APPLY, 32'h1, SIZE_WORD, "first APPLY while busy");
    check_read(ADDR_APPLY, 32'h1, "first APPLY while busy");
    symbols = east_symbols;
    void'(expect_group(last));
    send_group(last);
    while (east_symbols == symbols) begin
      clk_wait(1);
    end
    hclk_wait(20);
    check_read(ADDR_APPLY, 32'h0, "first APPLY while busy, next symbol started");
    write_config(cfg_with_max_iter(current, 2'd0), "second APPLY while busy");
    check_write(ADDR_APPLY, 32'h1, SIZE_WORD, "second APPLY while busy");
    check_read(ADDR_APPLY, 32'h1, "second APPLY while busy");
    void'(expect_symbol(KIND_PASS, last, 0, 0));
    send_group(last);
    wait_east_done("second APPLY while busy");
    check_read(ADDR_APPLY, 32'h0, "second APPLY while busy, after its symbol");

    check_quiet(1000);
    if (!scale_done || !busy_done) begin
      fail($sformatf("config case lacks a change (forward scale %b, other %b)", scale_done, busy_done));
    end
    check_status_registers(east_symbols, 0, "config");
  endtask

  // the cheapest processed symbol that runs iterations, preferring a set other than the reset values
  function automatic int cheapest_group();
    int g;
    g = -1;
    for (int i = 0; i < group_count; i++) begin
      if (group_block[i] >= 0 && cfg_max_iter(cfg_lines[i]) != 2'd0) begin
        if (g < 0 || stored_max_iter(cfg_max_iter(cfg_lines[i])) < stored_max_iter(cfg_max_iter(cfg_lines[g]))
            || (stored_max_iter(cfg_max_iter(cfg_lines[i])) == stored_max_iter(cfg_max_iter(cfg_lines[g]))
                && stored_config(cfg_lines[g]) === config_reset)) begin
          g = i;
        end
      end
    end
    if (g < 0) begin
      fail($sformatf("case %s has no processed symbol with MAX_ITER above 0", case_name));
    end
    return g;
  endfunction

  // An rst_n pulse that falls and rises between two edges, with symbol g
  // streaming east and the next copy of it half received on the west port.
  task automatic core_reset_pulse(input int g, input real fall, input real rise);
    string what;
    longint start;
    what = $sformatf("rst_n pulse %0.3f to %0.3f ns after an edge", fall * period_ns, rise * period_ns);
    void'(expect_group(g));
    send_group(g);
    start = cycle;
    while (east_tag < 0) begin
      clk_wait(1);
      if (cycle - start > scaled(100000)) begin
        fail($sformatf("%s: the symbol before it never came out", what));
        finish_bench();
      end
    end
    start = west_accepted;
    send_group(g);
    while (west_accepted < start + 100) begin
      clk_wait(1);
    end

    @(posedge clk);
    #(period_ns * fall);
    if (s_axis_tvalid !== 1'b1 || s_axis_tready !== 1'b1 || m_axis_tvalid !== 1'b1 || m_axis_tready !== 1'b1) begin
      fail($sformatf("%s: the ports are not both moving beats at the pulse", what));
    end
    rst_n = 1'b0;
    flush_east();
    pulse_edges = 0;
    pulse_open_edge = -1;
    pulse_east_closed = 1'b1;
    pulse_west_closed = 1'b1;
    #(period_ns * (rise - fall));
    rst_n = 1'b1;

    // The rest of the interrupted symbol arrives short and is discarded.
    wait_port_open(400, what);
    wait_west_idle(what);
    $display("%s: the west port opens on edge %0d after it", what, pulse_open_edge);
    void'(expect_group(g));
    send_group(g);
    wait_west_idle(what);
    pulse_east_closed = 1'b0;
    wait_east_done(what);
    check_quiet(200);
  endtask

  // rst_n alone in mid-traffic: one symbol is being sent east while the next arrives west.
  task automatic run_core_reset();
    real pulse_fall [4] = '{0.22, 0.05, 0.40, 0.60};
    real pulse_rise [4] = '{0.67, 0.35, 0.60, 0.95};
    longint start;
    ahb_result_t result;
    int writes;
    int g;
    load_case(case_name);
    g = cheapest_group();
    if (g < 0) begin
      finish_bench();
    end
    watchdog_cycles = scaled(30000 * (stored_max_iter(cfg_max_iter(cfg_lines[g])) + 1) * 4);
    $display("core reset with symbol %0d of %s", g, case_name);
    if (stored_config(cfg_lines[g]) === config_reset) begin
      fail("core reset: the symbol's set equals the reset values, so the copy after the reset does not show");
    end
    apply_config(cfg_lines[g], "core reset");
    void'(expect_group(g));
    send_group(g);
    start = cycle;
    while (east_beat < 50) begin
      clk_wait(1);
      if (cycle - start > scaled(100000)) begin
        fail("core reset: the first symbol never reached output beat 50");
        finish_bench();
      end
    end
    east_hold = 1'b1;
    start = west_accepted;
    send_group(g);
    while (west_accepted < start + 200) begin
      clk_wait(1);
    end

    // Fall between edges with beat 200 offered and the east port stalled on a beat.
    @(posedge clk);
    #(period_ns * 0.45);
    if (s_axis_tvalid !== 1'b1 || m_axis_tvalid !== 1'b1) begin
      fail("core reset: the ports are not both busy at the reset");
    end
    rst_n = 1'b0;
    flush_east();
    east_hold = 1'b0;
    clk_wait(6);
    rst_n = 1'b1;
    writes = ahb_write_count;
    ahb_push(1'b0, ADDR_MAX_ITER, '0, SIZE_WORD);
    ahb_collect(result);
    if (result.error || result.rdata !== {30'b0, stored_max_iter(cfg_lines[g][1:0])}) begin
      fail($sformatf("core reset: first read after the reset gave 0x%08h, error %b", result.rdata, result.error));
    end
    wait_port_open(400, "core reset");
    if (ahb_write_count != writes) begin
      fail("core reset: the bench wrote a register before the west port opened");
    end

    // The rest of the interrupted symbol arrives short and is discarded.
    wait_west_idle("core reset");
    void'(expect_group(g));
    send_group(g);
    wait_west_idle("core reset");
    wait_east_done("core reset");
    check_quiet(1000);

    // rst_n low across a single clk edge, in a pass and with the west port open
    send_group(g);
    wait_west_idle("short core reset");
    clk_wait(scaled(2000));
    if (s_axis_tready !== 1'b1) begin
      fail("short core reset: the west port is not open before the reset");
    end
    @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1'b0;
    flush_east();
    clk_wait(1);
    rst_n = 1'b1;
    wait_port_open(400, "short core reset");
    void'(expect_group(g));
    send_group(g);
    wait_east_done("short core reset");
    check_quiet(1000);

    // An APPLY written during a core reset waits behind the copy that the core
    // asks for, and its own set must be in force once APPLY reads 0.
    @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1'b0;
    hclk_wait(10);
    write_config(cfg_with_max_iter(cfg_lines[g], 2'd0), "APPLY in core reset");
    check_write(ADDR_APPLY, 32'h1, SIZE_WORD, "APPLY in core reset");
    check_read(ADDR_APPLY, 32'h1, "APPLY in core reset");
    clk_wait(1);
    rst_n = 1'b1;
    wait_port_open(400, "APPLY in core reset");
    wait_apply_clear(100, "APPLY in core reset");
    void'(expect_symbol(KIND_PASS, g, 0, 0));
    send_group(g);
    wait_east_done("APPLY in core reset");
    check_quiet(1000);

    // rst_n pulses between two edges at four phases of the clock
    apply_config(cfg_lines[g], "rst_n pulse");
    for (int i = 0; i < 4; i++) begin
      core_reset_pulse(g, pulse_fall[i], pulse_rise[i]);
    end
    if (mid_iteration) begin
      core_reset_iterations();
    end
  endtask

  // the processed symbol with the most iterations and a known schedule, preferring a set other than the
  // reset values
  function automatic int longest_group();
    longint starts [4];
    string problem;
    int g;
    int best;
    int iterations;
    g = -1;
    best = 0;
    for (int i = 0; i < group_count; i++) begin
      if (group_block[i] >= 0 && schedule_steps(i, problem, starts) >= 0) begin
        iterations = int'(out_beats[group_block[i] * BEATS][129:128]);
        if (iterations > best
            || (iterations == best && g >= 0 && stored_config(cfg_lines[g]) === config_reset)) begin
          g = i;
          best = iterations;
        end
      end
    end
    if (g < 0) begin
      fail($sformatf("case %s has no processed symbol with iterations and a known schedule", case_name));
    end
    return g;
  endfunction

  // Reset points inside the iterations of group g, in cycles after its tlast
  // beat: the middle of the fit of iteration 1, of the forward transform of
  // its peaks, of the residual update of iteration 2 and of the inverse
  // transform of iteration 3. -1 where the symbol has no such step.
  localparam int RESET_POINTS = 4;

  function automatic longint reset_point(input int g, input int point, input longint starts [4], output string step);
    longint transform;
    longint sweeps;
    int observations;
    int iterations;
    transform = 11 * (256 * longint'(cycle_scale) + 9);
    observations = group_observations[g];
    iterations = int'(out_beats[group_block[g] * BEATS][129:128]);
    sweeps = 16 + longint'(fit_sweeps(group_peaks[g][0])) * observations * cycle_scale;
    case (point)
      0: begin
        step = "the fit of iteration 1";
        return iterations >= 1 && group_peaks[g][0] > 0
               ? starts[0] + (observations == 0 ? 2 : 2 * observations + 6) + 16 + transform + sweeps / 2 : -1;
      end
      1: begin
        step = "the forward transform of the peaks of iteration 1";
        return iterations >= 2 ? starts[1] - 2 - transform / 2 : -1;
      end
      2: begin
        step = "the residual update of iteration 2";
        return iterations >= 2 ? starts[1] + observations + 6 : -1;
      end
      default: begin
        step = "the inverse transform of iteration 3";
        return iterations >= 3 ? starts[2] + 2 * observations + 19 + transform / 2 : -1;
      end
    endcase
  endfunction

  // rst_n in the middle of the steps of each iteration of symbol g. The
  // symbol is lost, the west port opens by itself, and the same symbol sent
  // again must come out whole, so nothing of the lost iterations may be left.
  task automatic core_reset_iterations();
    longint starts [4];
    longint fall;
    longint start;
    string problem;
    string step;
    string what;
    int g;
    g = longest_group();
    if (g < 0) begin
      return;
    end
    void'(schedule_steps(g, problem, starts));
    watchdog_cycles = cycle + scaled(LATENCY_SPACING * (2 * RESET_POINTS + 2));
    $display("core reset in the iterations of symbol %0d of %s", g, case_name);
    apply_config(cfg_lines[g], "rst_n in an iteration");

    // rst_n while capture holds the west port back in the guard nulls at the
    // start of a symbol, so that the input slice holds two beats: low for
    // three cycles, then as a pulse between two edges
    for (int pulse = 0; pulse < 2; pulse++) begin
      what = pulse == 0 ? "rst_n with the input slice full" : "rst_n pulse with the input slice full";
      start = west_accepted;
      send_group(g);
      while (!(west_accepted >= start + 8 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0)) begin
        clk_wait(1);
        if (west_accepted >= start + 64) begin
          fail($sformatf("%s: the west port never held a beat back in the first 64", what));
          finish_bench();
        end
      end
      $display("%s: rst_n falls after %0d beats of the symbol", what, west_accepted - start);
      if (pulse == 0) begin
        #(period_ns * 0.15);
        rst_n = 1'b0;
        clk_wait(3);
        rst_n = 1'b1;
      end
      else begin
        @(posedge clk);
        #(period_ns * 0.22);
        rst_n = 1'b0;
        #(period_ns * 0.45);
        rst_n = 1'b1;
      end
      wait_port_open(400, what);
      wait_west_idle(what);
      void'(expect_group(g));
      send_group(g);
      wait_east_done(what);
      check_quiet(200);
    end
    for (int point = 0; point < RESET_POINTS; point++) begin
      fall = reset_point(g, point, starts, step);
      if (fall < 0) begin
        continue;
      end
      what = $sformatf("rst_n in %s", step);
      send_group(g);
      wait_west_idle(what);
      fall += west_last_tlast_cycle;
      while (cycle < fall) begin
        clk_wait(1);
      end
      @(posedge clk);
      #(period_ns * 0.45);
      $display("%s: rst_n falls %0d cycles after the last input beat", what, cycle - west_last_tlast_cycle);
      rst_n = 1'b0;
      clk_wait(3);
      rst_n = 1'b1;
      wait_port_open(400, what);
      void'(expect_group(g));
      send_group(g);
      wait_east_done(what);
      check_quiet(200);
    end
  endtask

  task automatic fabric_reset_pulse(input int slot, input logic [11:0] addr, input logic [31:0] data,
                                    input logic write);
    @(posedge hclk);
    #1.0;
    hresetn = 1'b0;
    #0.05;
    if (hreadyout !== 1'b1) begin
      fail("hreadyout is not 1 as hresetn falls");
    end
    hclk_wait(3);
    if (slot == 0) begin
      ahb_push(write, addr, data, SIZE_WORD);
    end
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    if (slot > 0) begin
      repeat (slot - 1) @(posedge hclk);
      #0.6;
      ahb_push(write, addr, data, SIZE_WORD);
    end
  endtask

  // APPLY of a set written while the engine is busy, then hresetn long after
  // the core has staged the copy
  task automatic drop_staged_copy(input logic [56:0] lost, input int symbols, input string what);
    ahb_result_t result;
    write_config(lost, what);
    check_write(ADDR_APPLY, 32'h1, SIZE_WORD, what);
    hclk_wait(40);
    check_read(ADDR_APPLY, 32'h1, what);
    fabric_reset_pulse(1, ADDR_APPLY, '0, 1'b0);
    ahb_collect(result);
    if (result.error || result.rdata !== 32'h0) begin
      fail($sformatf("%s: APPLY reads 0x%08h after hresetn", what, result.rdata));
    end
    if (east_symbols != symbols || east_tag >= 0) begin
      fail($sformatf("%s: the engine finished its symbol before hresetn", what));
    end
  endtask

  // One hresetn against an APPLY of the pass-through set while the shadow
  // holds the full one. The outcome is 1 when the core kept the old set and 2
  // when it took the new one.
  task automatic commit_trial(input int g, input logic [56:0] value, input logic [56:0] lost, input realtime offset,
                              output int outcome);
    ahb_result_t result;
    realtime now;
    int symbols;
    int tag;
    apply_config(value, "commit trial");

    // Another set staged behind a busy engine and dropped, so that the core's
    // staging register holds a copy that neither outcome may use.
    void'(expect_group(g));
    send_group(g);
    wait_west_idle("commit trial");
    clk_wait(50);
    symbols = east_symbols;
    drop_staged_copy(lost, symbols, "commit trial");
    wait_east_done("commit trial");

    write_config(cfg_with_max_iter(value, 2'd0), "commit trial");

    // Every trial starts at the same phase of hclk to clk, because the cycle
    // in which the copy lands moves by one with that phase. At 0.889 ns the
    // phase steps by 167 ps an hclk cycle, so this 178 ps window is met within
    // six cycles, and hresetn then falls at least 50 ps from a clk edge.
    for (int i = 0; i < 40; i++) begin
      @(posedge hclk);
      if ($realtime - clk_edge_time >= 0.32 * period_ns && $realtime - clk_edge_time <= 0.52 * period_ns) begin
        break;
      end
      if (i == 39) begin
        fail("commit trial: no hclk edge in the phase window");
      end
    end
    #0.7;
    now = $realtime;
    // Pushed 20 ns from now, the APPLY address phase is taken 24.3 ns from now.
    fork
      begin
        #20.0;
        ahb_push(1'b1, ADDR_APPLY, 32'h1, SIZE_WORD);
      end
      begin
        #(24.3 + offset);
        hresetn = 1'b0;
      end
    join
    ahb_collect(result);
    if (result.address_time - now > 24.31 || result.address_time - now < 24.29) begin
      fail($sformatf("commit trial: APPLY taken %0.3f ns after the start, not 24.3", result.address_time - now));
    end
    hclk_wait(4);
    hresetn = 1'b1;
    hclk_wait(4);
    check_read(ADDR_APPLY, 32'h0, "after hresetn");
    check_read(ADDR_MAX_ITER, {30'b0, config_reset[1:0]}, "after hresetn");
    tag = expect_symbol(KIND_VECTOR, group_block[g], KIND_PASS, g);
    send_group(g);
    wait_east_done("commit trial");
    outcome = expect_outcome[tag];
    $display("hresetn %0.3f ns from APPLY: %0s", offset,
             outcome == 1 ? "old set kept" : (outcome == 2 ? "new set taken" : "neither"));
  endtask

  // One hresetn against a pass-through copy staged behind the busy engine,
  // while the next copy of symbol g waits. hresetn falls half a period before
  // clk edge `target`, counted from the last input beat of the symbol in the
  // engine; a negative target means 20 edges after that symbol's first output
  // beat. The outcome is 1 when the copy was dropped and 2 when the next
  // symbol took it. The offsets of that symbol's start and first output beat
  // are returned.
  task automatic start_trial(input int g, input logic [56:0] value, input longint target, output int outcome,
                             output longint start, output longint first_out);
    int busy_tag;
    int tag;
    longint accepted;
    longint anchor;
    longint fall_edge;
    apply_config(value, "start trial");
    accepted = west_accepted;
    busy_tag = expect_group(g);
    tag = expect_symbol(KIND_VECTOR, group_block[g], KIND_PASS, g);
    send_group(g);
    send_group(g);
    while (west_accepted < accepted + BEATS) begin
      clk_wait(1);
    end
    anchor = west_last_tlast_cycle;

    write_config(cfg_with_max_iter(value, 2'd0), "start trial");
    check_write(ADDR_APPLY, 32'h1, SIZE_WORD, "start trial");
    hclk_wait(40);
    check_read(ADDR_APPLY, 32'h1, "start trial, copy staged");

    if (target < 0) begin
      while (expect_first_cycle[busy_tag] < 0) begin
        clk_wait(1);
      end
      fall_edge = expect_first_cycle[busy_tag] + 20;
    end
    else begin
      fall_edge = anchor + target;
    end
    if (cycle >= fall_edge) begin
      fail($sformatf("start trial: edge %0d has passed before the copy was staged", target));
    end
    while (cycle < fall_edge) begin
      clk_wait(1);
    end
    #(period_ns * 0.2);
    hresetn = 1'b0;
    hclk_wait(4);
    hresetn = 1'b1;
    hclk_wait(4);
    check_read(ADDR_APPLY, 32'h0, "start trial, after hresetn");
    check_read(ADDR_MAX_ITER, {30'b0, config_reset[1:0]}, "start trial, after hresetn");
    wait_east_done("start trial");
    outcome = expect_outcome[tag];
    start = symbol_start_cycle - anchor;
    first_out = expect_first_cycle[busy_tag] - anchor;
    $display("hresetn before edge %0d: %0s", fall_edge - anchor,
             outcome == 1 ? "copy dropped" : (outcome == 2 ? "copy in force" : "neither"));
  endtask

  task automatic run_fabric_reset();
    int g;
    int other;
    int symbols;
    int shadow_tag;
    int new_tag;
    logic [56:0] value;
    logic [31:0] slot_data [4];
    logic [11:0] slot_addr [4];
    int outcome;
    int low;
    int high;
    int middle;
    int outcomes [int];
    longint start;
    ahb_result_t result;
    ahb_result_t previous;
    realtime apply_time;
    realtime clear_time;
    int held_reads;
    longint start_edge;
    longint first_out;
    longint edge_start;
    longint edge_first;
    int start_leads [5] = '{19, 3, 2, 1, 0};
    load_case(case_name);

    g = cheapest_group();
    if (g < 0) begin
      finish_bench();
    end
    value = cfg_lines[g];
    watchdog_cycles = scaled(30000 * (stored_max_iter(cfg_max_iter(value)) + 1) * 8);
    $display("fabric reset with symbol %0d of %s", g, case_name);

    // hresetn in mid-traffic
    apply_config(value, "fabric reset");
    void'(expect_group(g));
    void'(expect_group(g));
    send_group(g);
    send_group(g);
    start = west_accepted;
    while (west_accepted < start + BEATS + 10) begin
      clk_wait(1);
    end
    fabric_reset_pulse(0, ADDR_ID, '0, 1'b0);
    ahb_push(1'b0, ADDR_MAX_ITER, '0, SIZE_WORD);
    ahb_push(1'b0, ADDR_THRESHOLD, '0, SIZE_WORD);
    ahb_push(1'b0, ADDR_SPACING, '0, SIZE_WORD);
    ahb_push(1'b0, ADDR_SCALE_INV, '0, SIZE_WORD);
    ahb_push(1'b0, ADDR_SCALE_FWD, '0, SIZE_WORD);
    ahb_push(1'b0, ADDR_PIVOT, '0, SIZE_WORD);
    ahb_push(1'b0, ADDR_APPLY, '0, SIZE_WORD);
    ahb_push(1'b0, ADDR_SYMBOLS, '0, SIZE_WORD);
    ahb_push(1'b0, ADDR_LAST_STATUS, '0, SIZE_WORD);
    ahb_push(1'b0, ADDR_DISCARDS, '0, SIZE_WORD);
    held_reads = 0;
    for (int i = 0; i < 11; i++) begin
      ahb_collect(result);
      if (result.waits > 0) begin
        held_reads++;
      end
      if (result.error) begin
        fail($sformatf("after hresetn: read %0d got ERROR", i));
      end
      else begin
        case (i)
          0: if (result.rdata !== ID_VALUE) fail($sformatf("after hresetn: ID reads 0x%08h", result.rdata));
          1: if (result.rdata !== {30'b0, config_reset[1:0]}) begin
            fail($sformatf("after hresetn: MAX_ITER reads 0x%08h", result.rdata));
          end
          2: if (result.rdata !== 32'h800) fail($sformatf("after hresetn: THRESHOLD reads 0x%08h", result.rdata));
          3: if (result.rdata !== 32'd8) fail($sformatf("after hresetn: SPACING reads 0x%08h", result.rdata));
          4: if (result.rdata !== 32'h0FF) fail($sformatf("after hresetn: SCALE_INV reads 0x%08h", result.rdata));
          5: if (result.rdata !== 32'h000) fail($sformatf("after hresetn: SCALE_FWD reads 0x%08h", result.rdata));
          6: if (result.rdata !== 32'd16) fail($sformatf("after hresetn: PIVOT reads 0x%08h", result.rdata));
          default: if (result.rdata !== 32'h0) fail($sformatf("after hresetn: read %0d gives 0x%08h", i, result.rdata));
        endcase
      end
    end
    // reads queued behind the kept one wait for the register file
    if (held_reads == 0) begin
      fail("after hresetn: no read was held with wait states, so none checks data returned after them");
    end

    // a write in each of the first four cycles after the reset
    slot_addr[0] = ADDR_SPACING;
    slot_data[0] = 32'h21;
    slot_addr[1] = ADDR_PIVOT;
    slot_data[1] = 32'h42;
    slot_addr[2] = ADDR_THRESHOLD;
    slot_data[2] = 32'h1_2345;
    slot_addr[3] = ADDR_SCALE_FWD;
    slot_data[3] = 32'h155;
    for (int slot = 0; slot < 4; slot++) begin
      fabric_reset_pulse(slot, slot_addr[slot], slot_data[slot], 1'b1);
      ahb_collect(result);
      if (result.error) begin
        fail($sformatf("write in cycle %0d after hresetn got ERROR", slot + 1));
      end
      check_read(slot_addr[slot], slot_data[slot], $sformatf("write in cycle %0d after hresetn", slot + 1));
    end

    // the core went on with the set it had
    wait_east_done("fabric reset");
    check_quiet(200);
    check_status_registers(2, 0, "fabric reset");

    // APPLY kept from the first edge after hresetn lands first, so a
    // configuration write held behind it must get ERROR.
    fabric_reset_pulse(0, ADDR_APPLY, 32'h1, 1'b1);
    ahb_push(1'b1, ADDR_THRESHOLD, 32'h1_5555, SIZE_WORD);
    ahb_push(1'b0, ADDR_THRESHOLD, '0, SIZE_WORD);
    ahb_collect(result);
    if (result.error) begin
      fail("APPLY on the first edge after hresetn got ERROR");
    end
    ahb_collect(previous);
    if (!previous.error || !previous.shape_ok) begin
      fail($sformatf("config write held behind APPLY after hresetn: error %b, two-cycle shape %b", previous.error,
                     previous.shape_ok));
    end
    ahb_collect(result);
    if (result.address_time != previous.done_time) begin
      fail("read right behind the ERROR after hresetn: the read was not taken as the ERROR completed");
    end
    if (result.error || !result.shape_ok || result.rdata !== 32'h800) begin
      fail($sformatf("read right behind the ERROR after hresetn: THRESHOLD reads 0x%08h, error %b", result.rdata,
                     result.error));
    end
    check_read(ADDR_THRESHOLD, 32'h800, "config write held behind APPLY after hresetn");
    wait_apply_clear(100, "APPLY on the first edge after hresetn");

    // A pass-through copy staged behind a busy engine is dropped with hresetn,
    // so the next symbol keeps the shadow set.
    apply_config(value, "staged APPLY");
    void'(expect_group(g));
    send_group(g);
    wait_west_idle("staged APPLY");
    clk_wait(50);
    symbols = east_symbols;
    drop_staged_copy(cfg_with_max_iter(value, 2'd0), symbols, "staged APPLY");
    shadow_tag = expect_symbol(KIND_VECTOR, group_block[g], KIND_PASS, g);
    send_group(g);
    wait_east_done("staged APPLY");
    check_quiet(200);
    if (expect_outcome[shadow_tag] != 1) begin
      fail($sformatf("staged APPLY: the symbol after hresetn came out %0s, not as the shadow set gives it",
                     expect_outcome[shadow_tag] == 2 ? "with the dropped copy" : "with neither set"));
    end

    // Again with a dropped set of another forward scale, so that its output
    // differs from the shadow's whatever the symbol. A pass-through copy
    // applied after hresetn lands long before the next symbol starts, and that
    // symbol must take it.
    other = -1;
    for (int i = 0; i < group_count; i++) begin
      if (other < 0 && group_block[i] >= 0 && cfg_max_iter(cfg_lines[i]) != 2'd0
          && cfg_scale_fwd(cfg_lines[i]) != cfg_scale_fwd(value)) begin
        other = i;
      end
    end
    if (other < 0) begin
      fail($sformatf("case %s has no second set with another forward scale", case_name));
      finish_bench();
    end
    apply_config(value, "APPLY after hresetn");
    void'(expect_group(g));
    send_group(g);
    wait_west_idle("APPLY after hresetn");
    clk_wait(50);
    symbols = east_symbols;
    drop_staged_copy(cfg_lines[other], symbols, "second staged APPLY");
    write_config(cfg_with_max_iter(value, 2'd0), "APPLY after hresetn");
    check_write(ADDR_APPLY, 32'h1, SIZE_WORD, "APPLY after hresetn");
    check_read(ADDR_APPLY, 32'h1, "APPLY after hresetn, engine busy");
    if (east_symbols != symbols || east_tag >= 0) begin
      fail("APPLY after hresetn: the engine finished its symbol before the copy was written");
    end
    new_tag = expect_symbol(KIND_PASS, g, KIND_VECTOR, group_block[g]);
    send_group(g);
    while (east_symbols == symbols) begin
      clk_wait(1);
    end
    hclk_wait(20);
    check_read(ADDR_APPLY, 32'h0, "APPLY after hresetn, next symbol started");
    wait_east_done("APPLY after hresetn");
    check_quiet(200);
    if (expect_outcome[new_tag] != 1) begin
      fail($sformatf("APPLY after hresetn: the next symbol came out %0s, not with the copy applied after hresetn",
                     expect_outcome[new_tag] == 2 ? "as the shadow set gives it" : "with neither set"));
    end

    // The commit window: the first trial must keep the old set and the last take the new one.
    apply_config(value, "commit window");
    write_config(cfg_with_max_iter(value, 2'd0), "commit window");
    ahb_push(1'b1, ADDR_APPLY, 32'h1, SIZE_WORD);
    for (int i = 0; i < 40; i++) begin
      ahb_push(1'b0, ADDR_APPLY, '0, SIZE_WORD);
    end
    ahb_collect(result);
    apply_time = result.address_time;
    clear_time = -1;
    for (int i = 0; i < 40; i++) begin
      ahb_collect(result);
      if (clear_time < 0 && !result.error && result.rdata[0] === 1'b0) begin
        clear_time = result.done_time - apply_time;
      end
    end
    if (clear_time < 0) begin
      fail("commit window: APPLY never cleared");
      finish_bench();
    end
    low = -16;
    high = int'(clear_time / period_ns) + 2;
    $display("commit window: APPLY clears within %0.3f ns, trials from %0d to %0d clk cycles", clear_time, low, high);
    commit_trial(g, value, cfg_lines[other], (low + 0.3) * period_ns, outcome);
    outcomes[low] = outcome;
    commit_trial(g, value, cfg_lines[other], (high + 0.3) * period_ns, outcome);
    outcomes[high] = outcome;
    if (outcomes[low] != 1 || outcomes[high] != 2) begin
      fail("commit window: the trials do not span the copy");
    end
    else begin
      // bisect to the first trial that takes the new set
      while (high - low > 1) begin
        middle = (low + high) / 2;
        commit_trial(g, value, cfg_lines[other], (middle + 0.3) * period_ns, outcome);
        outcomes[middle] = outcome;
        if (outcome == 1) begin
          low = middle;
        end
        else if (outcome == 2) begin
          high = middle;
        end
        else begin
          fail($sformatf("commit window: hresetn %0d cycles from APPLY left neither set", middle));
          break;
        end
      end
      $display("commit window: the new set is taken from %0d clk cycles after APPLY", high);
      // the four cycles before that keep the old set, the two after take the new one
      for (int d = high - 4; d <= high + 2; d++) begin
        if (!outcomes.exists(d)) begin
          commit_trial(g, value, cfg_lines[other], (d + 0.3) * period_ns, outcome);
          outcomes[d] = outcome;
        end
        if (outcomes[d] != (d < high ? 1 : 2)) begin
          fail($sformatf("commit window: hresetn %0d cycles from APPLY gives outcome %0d", d, outcomes[d]));
        end
      end
    end
    check_quiet(200);

    // The start window: hresetn at clk edges around the start of the next
    // symbol, with a copy staged behind the busy engine. Both symbols are the
    // same, so every trial has the same timing.
    start_trial(g, value, -1, outcome, start_edge, first_out);
    if (outcome != 2) begin
      fail("start window: hresetn after the busy symbol's first output beat dropped the staged copy");
    end
    if (!start_probe) begin
      start_edge = first_out - START_LEAD;
    end
    else if (start_edge != first_out - START_LEAD) begin
      fail($sformatf("start window: the next symbol starts %0d edges before the first output beat, not %0d",
                     first_out - start_edge, START_LEAD));
    end
    $display("start window: the next symbol starts on edge %0d (%0s), the busy one's first output beat is on edge %0d",
             start_edge, start_probe ? "probe" : "START_LEAD", first_out);

    // The copy must be in force when the start is the first or second edge
    // after hresetn falls, and dropped when it is the fourth or the 20th. On
    // the third the synchronizer may decide either way.
    foreach (start_leads[i]) begin
      start_trial(g, value, start_edge - start_leads[i], outcome, edge_start, edge_first);
      if (edge_first != first_out || (start_probe && edge_start != start_edge)) begin
        fail($sformatf("start window: the timing moved (first output beat on edge %0d, start on edge %0d)",
                       edge_first, edge_start));
      end
      if (outcome == 0) begin
        fail($sformatf("start window: with the start on edge %0d after hresetn, the next symbol took neither set",
                       start_leads[i] + 1));
      end
      else if ((start_leads[i] <= 1 && outcome != 2) || (start_leads[i] >= 3 && outcome != 1)) begin
        fail($sformatf("start window: with the start on edge %0d after hresetn, the staged copy is %0s",
                       start_leads[i] + 1, outcome == 2 ? "in force" : "dropped"));
      end
    end
    check_quiet(200);
    if (mid_iteration) begin
      fabric_reset_iterations();
    end
  endtask

  // hresetn in the middle of the steps of each iteration of symbol g, with a
  // pass-through copy staged behind the busy engine. The symbol must come out
  // as its own set gives it, the registers must read their reset values, and
  // the next symbol must still be processed with that set.
  task automatic fabric_reset_iterations();
    longint starts [4];
    longint fall;
    longint start;
    longint first_tlast;
    logic [56:0] value;
    string problem;
    string step;
    string what;
    int g;
    int symbols;
    int tag;
    g = longest_group();
    if (g < 0) begin
      return;
    end
    value = cfg_lines[g];
    if (stored_config(value) === config_reset) begin
      fail("hresetn in an iteration: the symbol's set equals the reset values, so a copy of them would not show");
    end
    void'(schedule_steps(g, problem, starts));
    watchdog_cycles = cycle + scaled(LATENCY_SPACING * (2 * RESET_POINTS + 2));
    $display("fabric reset in the iterations of symbol %0d of %s", g, case_name);
    for (int point = 0; point < RESET_POINTS; point++) begin
      fall = reset_point(g, point, starts, step);
      if (fall < 0) begin
        continue;
      end
      what = $sformatf("hresetn in %s", step);
      apply_config(value, what);
      symbols = east_symbols;
      void'(expect_group(g));
      send_group(g);
      wait_west_idle(what);
      clk_wait(50);
      write_config(cfg_with_max_iter(value, 2'd0), what);
      check_write(ADDR_APPLY, 32'h1, SIZE_WORD, what);
      hclk_wait(40);
      check_read(ADDR_APPLY, 32'h1, {what, ", copy staged"});

      fall += west_last_tlast_cycle;
      if (cycle >= fall) begin
        fail($sformatf("%s: cycle %0d after the last input beat passed before the copy was staged", what,
                       fall - west_last_tlast_cycle));
      end
      while (cycle < fall) begin
        clk_wait(1);
      end
      $display("%s: hresetn falls %0d cycles after the last input beat", what, cycle - west_last_tlast_cycle);
      hresetn = 1'b0;
      hclk_wait(4);
      hresetn = 1'b1;
      hclk_wait(4);
      check_read(ADDR_APPLY, 32'h0, {what, ", after it"});
      check_config_registers(config_reset, {what, ", after it"});
      if (east_symbols != symbols || east_tag >= 0) begin
        fail($sformatf("%s: the symbol came out before hresetn", what));
      end

      tag = expect_symbol(KIND_VECTOR, group_block[g], KIND_PASS, g);
      send_group(g);
      wait_east_done(what);
      if (expect_outcome[tag] != 1) begin
        fail($sformatf("%s: the next symbol came out %0s, not with the set in force", what,
                       expect_outcome[tag] == 2 ? "with the dropped copy" : "with neither set"));
      end
    end

    // hresetn low from the start of the last iteration of a symbol to well
    // after the last output beat of the one behind it, so that both status
    // copies wait for the register file, which must then read the core's
    // totals and the second symbol's status
    what = "hresetn across the end of two symbols";
    void'(expect_group(g));
    void'(expect_group(g));
    start = west_accepted;
    send_group(g);
    send_group(g);
    while (west_accepted < start + BEATS) begin
      clk_wait(1);
    end
    first_tlast = west_last_tlast_cycle;
    fall = first_tlast + starts[int'(out_beats[group_block[g] * BEATS][129:128]) - 1];
    while (cycle < fall) begin
      clk_wait(1);
    end
    $display("%s: hresetn falls %0d cycles after the first symbol's last input beat", what, cycle - first_tlast);
    hresetn = 1'b0;
    wait_east_done(what);
    clk_wait(400);
    hresetn = 1'b1;
    hclk_wait(4);
    check_status_registers(east_symbols, 0, what);
    check_quiet(200);
    check_status_registers(east_symbols, 0, "hresetn in an iteration");
  endtask

  // Both resets overlapping, in either order, while symbols are in flight.
  task automatic run_overlap();
    int g;
    int traffic;
    longint start;
    load_case(case_name);
    g = -1;
    for (int i = 0; i < group_count; i++) begin
      if (group_block[i] >= 0 && stored_config(cfg_lines[i]) === config_reset && g < 0) begin
        g = i;
      end
    end
    if (g < 0) begin
      fail("overlap needs a processed symbol with the reset configuration");
      finish_bench();
    end
    traffic = g;
    watchdog_cycles = scaled(30000 * 7);

    for (int order = 0; order < 3; order++) begin
      // a set that differs from the reset values, so the copy after the reset shows
      apply_config(cfg_with_max_iter(config_reset, 2'd0), "overlap");
      void'(expect_symbol(KIND_PASS, traffic, 0, 0));
      send_group(traffic);
      send_group(traffic);
      start = west_accepted;
      while (west_accepted < start + BEATS + 100) begin
        clk_wait(1);
      end
      @(posedge clk);
      #(period_ns * 0.45);
      if (order == 0) begin
        rst_n = 1'b0;
        flush_east();
        hclk_wait(2);
        hresetn = 1'b0;
        clk_wait(3);
        rst_n = 1'b1;
        hclk_wait(2);
        hresetn = 1'b1;
      end
      else if (order == 1) begin
        hresetn = 1'b0;
        clk_wait(2);
        rst_n = 1'b0;
        flush_east();
        hclk_wait(2);
        hresetn = 1'b1;
        clk_wait(3);
        rst_n = 1'b1;
      end
      else begin
        // No copy can reach the core while the register file is held in
        // reset, so the west port stays closed until hresetn rises.
        rst_n = 1'b0;
        flush_east();
        hclk_wait(2);
        hresetn = 1'b0;
        clk_wait(3);
        rst_n = 1'b1;
        for (int i = 0; i < 300; i++) begin
          clk_wait(1);
          if (s_axis_tready !== 1'b0) begin
            fail($sformatf("overlap order 2: s_axis_tready is high %0d cycles after rst_n rose, with hresetn still low",
                           i + 1));
            break;
          end
        end
        hresetn = 1'b1;
      end
      wait_port_open(600, $sformatf("overlap order %0d", order));
      check_config_registers(config_reset, $sformatf("overlap order %0d", order));
      wait_west_idle("overlap");
      void'(expect_group(g));
      send_group(g);
      wait_east_done($sformatf("overlap order %0d", order));
      check_quiet(200);
    end
    run_test_mode(g);
  endtask

  // Test mode with scan_en low: both reset inputs act straight on the logic.
  task automatic run_test_mode(input int g);
    ahb_result_t result;
    wait_west_idle("test mode");
    wait_east_done("test mode");
    test_mode_pin = 1'b1;
    hclk_wait(2);

    // The register file leaves reset as hresetn rises, so the first access has no wait state.
    write_config(cfg_with_max_iter(config_reset, 2'd1), "test mode");
    hresetn = 1'b0;
    hclk_wait(2);
    hresetn = 1'b1;
    ahb_push(1'b0, ADDR_SPACING, '0, SIZE_WORD);
    ahb_collect(result);
    if (result.error || result.waits != 0 || result.rdata !== {24'b0, config_reset[26:19]}) begin
      fail($sformatf("test mode: first read after hresetn gave 0x%08h, error %b, %0d wait states", result.rdata,
                     result.error, result.waits));
    end
    check_config_registers(config_reset, "test mode, after hresetn");

    // After rst_n the core takes the applied set again, here a pass-through.
    apply_config(cfg_with_max_iter(config_reset, 2'd0), "test mode");
    @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1'b0;
    clk_wait(3);
    rst_n = 1'b1;
    wait_port_open(400, "test mode, after rst_n");
    void'(expect_symbol(KIND_PASS, g, 0, 0));
    send_group(g);
    wait_east_done("test mode");
    check_quiet(200);
    test_mode_pin = 1'b0;
  endtask

  initial begin : main
    int seed;
    logic [31:0] max_iter_reset;
    bit max_iter_error;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    void'($value$plusargs("seed=%d", seed));
    mid_iteration = $test$plusargs("mid_iteration");
    case (test_name)
      "workload": case_name = "workload";
      "latency": case_name = "latency";
      "backpressure": case_name = "backpressure";
      "config": case_name = "config";
      "framing": case_name = "framing";
      "core_reset": case_name = "config";
      "fabric_reset": case_name = "config";
      "overlap": case_name = "reset";
      default: case_name = "";
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_folder));
    $display("test %s, case %s, clk %0.3f ns", test_name, case_name, period_ns);

    power_on_reset();
    reg_read(ADDR_MAX_ITER, max_iter_reset, max_iter_error);
    find_lanes(max_iter_error ? 32'hFFFF_FFFF : max_iter_reset);
    $display("%0d lanes", lanes);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "backpressure": run_backpressure(seed);
      "corners": run_serial("corners");
      "schedule": run_schedule();
      "config": run_config();
      "framing": run_serial("framing");
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "overlap": run_overlap();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (east_pending.size() != 0 || east_beat != 0) begin
      fail("expected output symbols are missing at the end");
    end

    // Every run but the two reset runs, whose symbol has MAX_ITER 1, sends symbols written with MAX_ITER 3.
    if (lanes == 2) begin
      $display("%0d symbols written with MAX_ITER 2 or 3 ran one iteration", clamped_symbols);
      if (clamped_symbols == 0 && test_name != "core_reset" && test_name != "fabric_reset") begin
        fail("no symbol written with MAX_ITER 2 or 3 was checked");
      end
    end
    finish_bench();
  end
endmodule

// Unit testbench of the output unit with the real symbol store
//
// Each symbol is written into its store bank by backdoor, its final spectrum
// goes through the peak port as pass 10 would send it (peak_ahead three cycles
// ahead of each word, with or without gaps), and a model of buffer B answers
// the send's reads four cycles after they are taken. Every east beat is
// compared on all 145 bits with sat(r - sat(X << F)) worked out here, and the
// status word must carry output_sat exactly when some sample saturates.

`timescale 1ns / 1ps

module inc_output_tb;
  localparam int SYMBOLS = 40;
  localparam int BEATS = 512;
  localparam int TIMEOUT = 2000000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;

  logic         symbol_valid = 1'b0;
  logic         symbol_ready;
  logic         symbol_bank = 1'b0;
  logic [15:0]  symbol_status = '0;
  logic         symbol_subtract = 1'b0;
  logic [3:0]   symbol_shift = '0;
  logic         spectrum_ahead = 1'b0;
  logic [7:0]   spectrum_ahead_cycle = '0;
  logic         spectrum_valid = 1'b0;
  logic [127:0] spectrum_low = '0;
  logic [127:0] spectrum_high = '0;
  logic         b_busy;
  logic         read_valid;
  logic         read_ready = 1'b1;
  logic [8:0]   read_word;
  logic         read_data_valid = 1'b0;
  logic [127:0] read_data = '0;
  logic         store_read;
  logic         store_pair;
  logic         store_bank;
  logic [8:0]   store_word;
  logic         store_data_valid;
  logic [127:0] store_data;
  logic [127:0] store_data_high;
  logic         bank_release;
  logic         bank_release_id;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [144:0] out_data;
  logic         sent_last;
  logic         status_valid;
  logic [31:0]  symbols;
  logic [15:0]  last_status;

  inc_output dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .symbol_valid     (symbol_valid),
    .symbol_ready     (symbol_ready),
    .symbol_bank      (symbol_bank),
    .symbol_status    (symbol_status),
    .symbol_subtract  (symbol_subtract),
    .symbol_shift     (symbol_shift),
    .spectrum_ahead   (spectrum_ahead),
    .spectrum_ahead_cycle (spectrum_ahead_cycle),
    .spectrum_valid   (spectrum_valid),
    .spectrum_low     (spectrum_low),
    .spectrum_high    (spectrum_high),
    .b_busy           (b_busy),
    .read_valid       (read_valid),
    .read_ready       (read_ready),
    .read_word        (read_word),
    .read_data_valid  (read_data_valid),
    .read_data        (read_data),
    .store_read       (store_read),
    .store_pair       (store_pair),
    .store_bank       (store_bank),
    .store_word       (store_word),
    .store_data_valid (store_data_valid),
    .store_data       (store_data),
    .store_data_high  (store_data_high),
    .bank_release     (bank_release),
    .bank_release_id  (bank_release_id),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .sent_last        (sent_last),
    .sent_status      (out_data[143:128]),
    .status_valid     (status_valid),
    .symbols          (symbols),
    .last_status      (last_status)
  );

  inc_symbol_store u_store (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .write_valid     (1'b0),
    .write_bank      (1'b0),
    .write_word      (9'd0),
    .write_data      (128'd0),
    .read_valid      (store_read),
    .read_pair       (store_pair),
    .read_bank       (store_bank),
    .read_word       (store_word),
    .read_data_valid (store_data_valid),
    .read_data       (store_data),
    .read_data_high  (store_data_high)
  );

  always #0.5 clk = ~clk;

  // One symbol: received samples, final spectrum and what it must give
  typedef struct {
    logic         bank;
    logic         subtract;
    logic [3:0]   shift;
    logic [15:0]  status;
    logic         gaps;
    int           stall;
    int           directed;
    logic [127:0] received [BEATS];
    logic [127:0] spectrum [BEATS];
  } symbol_t;

  symbol_t      symbol_list [SYMBOLS];
  logic [144:0] expected [$];
  int           errors = 0;
  int           checks = 0;
  int           beats_seen = 0;
  int           releases = 0;
  int           sent_symbols = 0;
  int           saturated_symbols = 0;
  int           east_stall = 50;
  int           stall_at = -1;
  int           stall_left = 0;
  int           sending = -1;
  logic [15:0]  status_seen;
  logic [15:0]  status_last;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  function automatic int clamp(int value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  // Cleaned beat and whether any of its eight components saturated
  function automatic logic [128:0] clean_beat(logic [127:0] received, logic [127:0] spectrum, logic subtract,
                                              int shift);
    logic [127:0] beat;
    logic         saturated;
    int           cancel;
    int           difference;
    saturated = 1'b0;
    for (int component = 0; component < 8; component++) begin
      cancel = 0;
      if (subtract) begin
        cancel = int'($signed(spectrum[16*component +: 16])) * (1 << shift);
        if (clamp(cancel) != cancel) begin
          saturated = 1'b1;
        end
        cancel = clamp(cancel);
      end
      difference = int'($signed(received[16*component +: 16])) - cancel;
      if (clamp(difference) != difference) begin
        saturated = 1'b1;
      end
      beat[16*component +: 16] = 16'(clamp(difference));
    end
    return {saturated, beat};
  endfunction

  function automatic logic [127:0] random_word(int limit);
    logic [127:0] word;
    for (int component = 0; component < 8; component++) begin
      word[16*component +: 16] = 16'($urandom_range(2 * limit) - limit);
    end
    return word;
  endfunction

  function automatic void set_component(inout logic [127:0] word, input int component, input int value);
    word[16*component +: 16] = 16'(value);
  endfunction

  // Directed symbols first, then random ones
  task automatic make_symbols();
    for (int index = 0; index < SYMBOLS; index++) begin
      symbol_t item;
      item.bank = index[0];
      item.subtract = 1'b1;
      item.shift = 4'd0;
      item.status = 16'($urandom_range(0, 1023)) & 16'h03ff;
      item.gaps = index % 3 == 2;
      item.stall = 0;
      item.directed = -1;
      for (int beat = 0; beat < BEATS; beat++) begin
        item.received[beat] = random_word(8000);
        item.spectrum[beat] = random_word(8000);
      end
      case (index)
        0: begin
          item.directed = 0;
        end
        1: begin
          item.directed = 0;
          item.shift = 4'd2;
          for (int beat = 0; beat < BEATS; beat++) begin
            item.spectrum[beat] = random_word(2000);
          end
        end
        // One subtraction clips, at the first and last beat of each half
        2: begin
          item.directed = 1;
          set_component(item.received[0], 0, 30000);
          set_component(item.spectrum[0], 0, -5000);
        end
        3: begin
          item.directed = 0;
          item.subtract = 1'b0;
          set_component(item.received[9], 3, 32767);
        end
        4: begin
          item.directed = 1;
          set_component(item.received[255], 7, -30000);
          set_component(item.spectrum[255], 7, 5000);
        end
        5: begin
          item.directed = 1;
          set_component(item.received[256], 3, -32768);
          set_component(item.spectrum[256], 3, 1);
        end
        6: begin
          item.directed = 1;
          set_component(item.received[511], 4, 32767);
          set_component(item.spectrum[511], 4, -1);
        end
        // Only the shift clips: 0x1000 << 3 and a received zero
        7: begin
          item.directed = 1;
          item.shift = 4'd3;
          for (int beat = 0; beat < BEATS; beat++) begin
            item.spectrum[beat] = random_word(1000);
          end
          set_component(item.spectrum[300], 1, 4096);
          set_component(item.received[300], 1, 0);
        end
        // Shift by 11: -16 gives -32768 exactly, and -1 - (-32768) still fits
        8: begin
          item.directed = 0;
          item.shift = 4'd11;
          for (int beat = 0; beat < BEATS; beat++) begin
            item.spectrum[beat] = '0;
          end
          set_component(item.spectrum[100], 5, -16);
          set_component(item.received[100], 5, -1);
          set_component(item.spectrum[400], 2, 15);
          set_component(item.received[400], 2, 0);
        end
        9: begin
          item.directed = 1;
          item.shift = 4'd11;
          for (int beat = 0; beat < BEATS; beat++) begin
            item.spectrum[beat] = '0;
          end
          set_component(item.spectrum[450], 6, 16);
        end
        // Subtractions that end exactly at the limits
        10: begin
          item.directed = 0;
          set_component(item.received[20], 0, -32767);
          set_component(item.spectrum[20], 0, 1);
          set_component(item.received[280], 1, 32766);
          set_component(item.spectrum[280], 1, -1);
          set_component(item.received[281], 2, -32768);
          set_component(item.spectrum[281], 2, 0);
        end
        // A long east stall in this symbol, while the next one's check waits
        11: begin
          item.stall = 3000;
        end
        default: begin
          item.shift = 4'($urandom_range(0, 3));
          item.subtract = $urandom_range(0, 4) != 0;
          item.gaps = $urandom_range(0, 1) == 1;
          if ($urandom_range(0, 1) == 1) begin
            int beat;
            int component;
            beat = $urandom_range(0, BEATS - 1);
            component = $urandom_range(0, 7);
            set_component(item.received[beat], component, $urandom_range(0, 1) == 1 ? 32000 : -32000);
            set_component(item.spectrum[beat], component, $urandom_range(0, 1) == 1 ? 9000 : -9000);
          end
        end
      endcase
      symbol_list[index] = item;
    end
  endtask

  task automatic load_store(int index);
    for (int word = 0; word < 256; word++) begin
      if (symbol_list[index].bank == 1'b0) begin
        u_store.u_bank0_lo.u_macro.memory[word] = symbol_list[index].received[word];
        u_store.u_bank0_hi.u_macro.memory[word] = symbol_list[index].received[256 + word];
      end
      else begin
        u_store.u_bank1_lo.u_macro.memory[word] = symbol_list[index].received[word];
        u_store.u_bank1_hi.u_macro.memory[word] = symbol_list[index].received[256 + word];
      end
    end
  endtask

  // Pass 10 of the final transform: word w on the peak port three cycles
  // after peak_ahead named it
  logic [1:0]   ahead_valid_pipe = '0;
  logic [7:0]   ahead_word_pipe [2];
  int           spectrum_index = 0;

  always @(posedge clk) begin
    ahead_valid_pipe <= {ahead_valid_pipe[0], spectrum_ahead};
    ahead_word_pipe[0] <= spectrum_ahead_cycle;
    ahead_word_pipe[1] <= ahead_word_pipe[0];
  end

  always @(posedge clk) begin
    spectrum_valid <= ahead_valid_pipe[1];
    if (ahead_valid_pipe[1]) begin
      spectrum_low <= symbol_list[spectrum_index].spectrum[int'(ahead_word_pipe[1])];
      spectrum_high <= symbol_list[spectrum_index].spectrum[256 + int'(ahead_word_pipe[1])];
    end
    else begin
      spectrum_low <= 'x;
      spectrum_high <= 'x;
    end
  end

  // Tasks drive on the falling edge, so the design samples a stable value
  task automatic send_spectrum(int index);
    spectrum_index = index;
    for (int word = 0; word < 256; word++) begin
      spectrum_ahead = 1'b1;
      spectrum_ahead_cycle = 8'(word);
      @(negedge clk);
      if (symbol_list[index].gaps) begin
        repeat ($urandom_range(0, 2)) begin
          spectrum_ahead = 1'b0;
          spectrum_ahead_cycle = 'x;
          @(negedge clk);
        end
      end
    end
    spectrum_ahead = 1'b0;
    spectrum_ahead_cycle = 'x;
    repeat (4) @(negedge clk);
  endtask

  // Buffer B: a read taken in one cycle answers four cycles later
  logic [3:1]   b_valid_pipe = '0;
  logic [8:0]   b_word_pipe [4];

  always @(posedge clk) begin
    b_valid_pipe <= {b_valid_pipe[2:1], read_valid & read_ready};
    b_word_pipe[1] <= read_word;
    b_word_pipe[2] <= b_word_pipe[1];
    b_word_pipe[3] <= b_word_pipe[2];
    read_data_valid <= b_valid_pipe[3];
    read_data <= b_valid_pipe[3] && sending >= 0 ? symbol_list[sending].spectrum[b_word_pipe[3]] : 'x;
    read_ready <= $urandom_range(0, 9) != 0;
    if (read_valid && !b_busy && !rst) begin
      fail("read of B without b_busy");
    end
  end

  // East port
  assign sent_last = out_valid & out_ready & out_data[144];

  always @(posedge clk) begin
    if (stall_left > 0 && beats_seen >= stall_at) begin
      out_ready <= 1'b0;
      stall_left <= stall_left - 1;
    end
    else begin
      out_ready <= $urandom_range(0, 99) >= east_stall;
    end
    if (out_valid && out_ready) begin
      checks++;
      if (expected.size() == 0) begin
        fail("beat without a symbol");
      end
      else if (out_data !== expected[0]) begin
        fail($sformatf("beat %0d: %h, expected %h", beats_seen, out_data, expected[0]));
        void'(expected.pop_front());
      end
      else begin
        void'(expected.pop_front());
      end
      beats_seen++;
    end
    if (bank_release && !rst) begin
      if (releases >= SYMBOLS || bank_release_id !== symbol_list[releases].bank) begin
        fail($sformatf("bank release %0d of bank %b", releases, bank_release_id));
      end
      releases++;
    end
  end

  // Hand-over, as the sequencer does it, and the expected beats
  task automatic hand_over(int index);
    logic         saturated;
    logic [128:0] cleaned;
    logic         taken;
    saturated = 1'b0;
    symbol_valid = 1'b1;
    symbol_status = symbol_list[index].status;
    symbol_subtract = symbol_list[index].subtract;
    taken = 1'b0;
    while (!taken) begin
      taken = symbol_ready;
      @(negedge clk);
    end
    sending = index;
    stall_at = index * BEATS + 100;
    stall_left = symbol_list[index].stall;
    symbol_valid = 1'b0;
    symbol_status = 'x;
    symbol_subtract = 1'bx;
    for (int beat = 0; beat < BEATS; beat++) begin
      cleaned = clean_beat(symbol_list[index].received[beat], symbol_list[index].spectrum[beat],
                           symbol_list[index].subtract, int'(symbol_list[index].shift));
      saturated = saturated | cleaned[128];
    end
    if (saturated) begin
      saturated_symbols++;
    end
    if (symbol_list[index].directed >= 0 && int'(saturated) != symbol_list[index].directed) begin
      fail($sformatf("directed symbol %0d does not test what it claims", index));
    end
    status_last = symbol_list[index].status | {5'd0, saturated, 10'd0};
    for (int beat = 0; beat < BEATS; beat++) begin
      cleaned = clean_beat(symbol_list[index].received[beat], symbol_list[index].spectrum[beat],
                           symbol_list[index].subtract, int'(symbol_list[index].shift));
      expected.push_back({beat == BEATS - 1, symbol_list[index].status | {5'd0, saturated, 10'd0}, cleaned[127:0]});
    end
  endtask

  // The sequencer starts a final transform only with the output unit idle
  task automatic process(int index);
    while (!symbol_ready) begin
      @(negedge clk);
    end
    load_store(index);
    symbol_bank = symbol_list[index].bank;
    symbol_shift = symbol_list[index].shift;
    repeat ($urandom_range(1, 20)) @(negedge clk);
    if (symbol_list[index].subtract) begin
      send_spectrum(index);
    end
    hand_over(index);
  endtask

  always @(posedge clk) begin
    if (status_valid && !rst) begin
      sent_symbols++;
      status_seen <= last_status;
    end
  end

  initial begin
    int waited;
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    make_symbols();
    repeat (5) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    for (int index = 0; index < SYMBOLS; index++) begin
      east_stall = index < 20 ? 0 : 50;
      process(index);
    end
    waited = 0;
    while (expected.size() != 0 && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d beats never came", expected.size()));
    end
    if (releases != SYMBOLS) begin
      fail($sformatf("%0d bank releases for %0d symbols", releases, SYMBOLS));
    end
    if (symbols != 32'(SYMBOLS) || sent_symbols != SYMBOLS) begin
      fail($sformatf("symbol counter %0d and %0d status updates for %0d symbols", symbols, sent_symbols,
                     SYMBOLS));
    end
    if (last_status !== status_last || status_seen !== status_last) begin
      fail($sformatf("LAST_STATUS %h, expected %h", last_status, status_last));
    end
    if (errors == 0 && checks == SYMBOLS * BEATS) begin
      $display("PASS output unit: %0d beats of %0d symbols, %0d with output_sat", checks, SYMBOLS,
               saturated_symbols);
    end
    else begin
      $display("FAIL output unit: %0d errors in %0d beats", errors, checks);
      $fatal(1, "output unit bench failed");
    end
    $finish;
  end

  initial begin
    #(TIMEOUT * 1ns);
    $display("FAIL output unit: watchdog after %0d beats", beats_seen);
    $fatal(1, "output unit bench timed out");
  end
endmodule

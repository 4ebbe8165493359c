module ssp_tb;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] COUNTER_BASE_ADDR = 12'h040;
  localparam logic [11:0] TMPL_CMD_ADDR = 12'h080;
  localparam logic [11:0] TMPL_STATUS_ADDR = 12'h084;
  localparam logic [11:0] TMPL_DATA0_ADDR = 12'h090;
  localparam logic [11:0] TMPL_DATA1_ADDR = 12'h094;
  localparam logic [11:0] TMPL_DATA2_ADDR = 12'h098;

  localparam logic [31:0] ID_VALUE = 32'h5353_5001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Read-write registers: CTRL to AVG_SHIFT, then TMPL_DATA0 to TMPL_DATA2
  localparam int RW_COUNT = 13;
  localparam int CTRL = 0;
  localparam int HP_SHIFT = 1;
  localparam int LP_COEF = 2;
  localparam int NOISE_SHIFT = 3;
  localparam int THR_MULT = 4;
  localparam int REFRACTORY = 5;
  localparam int WIN_SHIFT = 6;
  localparam int TMPL_PEAK = 7;
  localparam int DIST_LIMIT = 8;
  localparam int AVG_SHIFT = 9;
  localparam int TMPL_DATA0 = 10;
  localparam logic [11:0] RW_ADDR [RW_COUNT] = '{
    12'h004, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030,
    12'h090, 12'h094, 12'h098
  };
  localparam logic [31:0] RW_MASK [RW_COUNT] = '{
    32'h1, 32'hF, 32'hFFF, 32'hF, 32'hFF, 32'hF, 32'hF, 32'h7, 32'h3FF, 32'h7,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF
  };
  localparam logic [31:0] RW_RESET [RW_COUNT] = '{
    32'd0, 32'd6, 32'd2048, 32'd8, 32'h40, 32'd10, 32'd6, 32'd3, 32'd200, 32'd3,
    32'd0, 32'd0, 32'd0
  };

  // Counters from 0x040 in register order
  localparam int COUNTER_COUNT = 10;
  localparam int FRAME_COUNT = 0;
  localparam int SAMPLE_COUNT = 1;
  localparam int DETECT_COUNT = 2;
  localparam int EVENT_COUNT = 3;
  localparam int EVENT_DROP_COUNT = 4;
  localparam int MISSED_CAPTURE_COUNT = 5;
  localparam int CLAMP_COUNT = 6;
  localparam int ABORT_COUNT = 7;
  localparam int WORD_DROP_COUNT = 8;
  localparam int OVERFLOW_COUNT = 9;
  string counter_name [COUNTER_COUNT] = '{
    "FRAME_COUNT", "SAMPLE_COUNT", "DETECT_COUNT", "EVENT_COUNT", "EVENT_DROP_COUNT",
    "MISSED_CAPTURE_COUNT", "CLAMP_COUNT", "ABORT_COUNT", "WORD_DROP_COUNT", "OVERFLOW_COUNT"
  };

  // BENCH LIMITS
  localparam int IDLE_CYCLES = 400;      // FIFO empty and pipeline drained
  localparam int AXI_TIMEOUT = 2000;     // axi_clk cycles for one handshake
  localparam int COMMAND_TIMEOUT = 6000; // clk cycles for a template command
  localparam int MAX_ERRORS = 20;
  localparam int WORD_SLOTS = 65536;
  localparam int EVENT_SLOTS = 65536;
  localparam int DETECT_SLOTS = 65536;
  localparam int COMMAND_SLOTS = 4096;
  localparam int TEMPLATE_SLOTS = 1024;

  // RESET LENGTHS
  localparam real RST_MIN_NS = 500.0;
  localparam real AXI_RST_MIN_NS = 51.2;
  localparam real AFE_RST_MIN_NS = 500.0;
  localparam int CORE_RESET_EDGES = 9;   // clk edge of rst_n from which the clk domain outputs are low

  // CLOCKS
  real clk_period = 12.8;
  real afe_period = 250.0;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic afe_clk = 1'b0;

  // axi_clk toggles on every rising clk edge in the same process, so both domains take one edge
  // and sample the same values, as the divider's register does on silicon.
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 12.8;
    end
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  // CLOCK COUNT
  int clk_count = 0;

  always @(posedge clk) begin
    clk_count++;
  end

  // CLOCK EDGE TIMES
  realtime clk_edge_time = -1.0;
  realtime axi_edge_time = -1.0;
  bit      axi_edge_check = 1'b0;   // AXI outputs change only at axi_clk edges
  bit      clk_edge_check = 1'b0;   // ingress and request probes change only at clk edges

  always @(posedge clk) begin
    clk_edge_time = $realtime;
  end

  always @(posedge axi_clk) begin
    axi_edge_time = $realtime;
  end

  // A change in the time step of an edge passes, whatever its delta cycle
  function automatic void expect_at_edge(bit enabled, string signal, realtime edge_time,
                                         string clock);
    if (enabled && $realtime != edge_time) begin
      fail($sformatf("%s changed at %0.3f ns, between %s edges (last rising edge at %0.3f ns)",
                     signal, $realtime, clock, edge_time));
    end
  endfunction

  // afe_clk starts at a phase that depends on the seed and never meets a clk edge
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(3.173 + real'(phase_seed % 7) * 1.37);
    forever begin
      afe_clk = 1'b1;
      #(afe_period / 2.0);
      afe_clk = 1'b0;
      #(afe_period / 2.0);
    end
  end

  // DUT PORTS
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        afe_rst_n = 1'b0;
  logic        afe_valid = 1'b0;
  logic [40:0] afe_data = '0;
  logic        detect_valid;
  logic [8:0]  detect_channel;
  logic        event_valid;
  logic [31:0] event_data;
  logic        event_ready = 1'b1;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [7:0]  scan_out;

  yellowhammer_ssp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .afe_clk        (afe_clk),
    .afe_rst_n      (afe_rst_n),
    .afe_valid      (afe_valid),
    .afe_data       (afe_data),
    .detect_valid   (detect_valid),
    .detect_channel (detect_channel),
    .event_valid    (event_valid),
    .event_data     (event_data),
    .event_ready    (event_ready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ERRORS AND WATCHDOG
  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  real   watchdog_ns = 3.0e6;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns [%s]: %s", $realtime, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns [%s]: %s", $realtime, test_name, message);
  endfunction

  initial begin
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        $display("ERROR: watchdog expired at %0.1f ns", $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // AFE DRIVER
  logic [40:0] afe_queue [$];
  int          afe_words_sent = 0;
  logic [9:0]  frame_samples [512];

  always @(negedge afe_clk) begin
    if (afe_queue.size() != 0) begin
      afe_data <= afe_queue.pop_front();
      afe_valid <= 1'b1;
      afe_words_sent <= afe_words_sent + 1;
    end else begin
      afe_valid <= 1'b0;
    end
  end

  function automatic logic [40:0] afe_word(bit marker, int first_channel);
    return {marker, frame_samples[first_channel + 3], frame_samples[first_channel + 2],
            frame_samples[first_channel + 1], frame_samples[first_channel]};
  endfunction

  // Words of frame_samples from first_word on, a marker on word 0
  task automatic push_words(int first_word, int count);
    for (int w = first_word; w < first_word + count; w++) begin
      afe_queue.push_back(afe_word(w == 0, (4 * w) % 512));
    end
  endtask

  task automatic push_frame(int words);
    push_words(0, words);
  endtask

  task automatic wait_afe_drained();
    while (afe_queue.size() != 0) begin
      @(posedge afe_clk);
    end
    @(posedge afe_clk);
    @(posedge afe_clk);
  endtask

  task automatic wait_idle();
    wait_afe_drained();
    repeat (IDLE_CYCLES) @(posedge clk);
  endtask

  task automatic fill_samples(int low, int high);
    for (int c = 0; c < 512; c++) begin
      frame_samples[c] = 10'($urandom_range(high, low));
    end
  endtask

  // BACKGROUND TRAFFIC
  bit traffic_on = 1'b0;
  int traffic_frame_words = 0;   // 0 gives mostly full frames, some short and long
  int traffic_low = 0;
  int traffic_high = 1023;
  localparam int QUIET_FIRST = 100;   // channels held at zero, so their templates never change
  localparam int QUIET_LAST = 103;
  int traffic_word = 0;
  int traffic_length = 128;

  function automatic int random_frame_length();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 10) begin
      return $urandom_range(127, 1);
    end else if (pick < 15) begin
      return $urandom_range(136, 129);
    end
    return 128;
  endfunction

  initial begin
    forever begin
      @(posedge afe_clk);
      if (traffic_on && afe_queue.size() == 0) begin
        logic [39:0] samples;
        if (traffic_word >= traffic_length) begin
          traffic_word = 0;
          traffic_length = traffic_frame_words != 0 ? traffic_frame_words : random_frame_length();
        end
        for (int i = 0; i < 4; i++) begin
          int channel;
          channel = (4 * traffic_word + i) % 512;
          if (channel >= QUIET_FIRST && channel <= QUIET_LAST) begin
            samples[10 * i +: 10] = 10'd0;
          end else begin
            samples[10 * i +: 10] = 10'($urandom_range(traffic_high, traffic_low));
          end
        end
        afe_queue.push_back({traffic_word == 0, samples});
        traffic_word++;
      end
    end
  end

  // Next traffic word is a marker
  task automatic traffic_restart_frame();
    traffic_word = traffic_length;
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    wait_idle();
  endtask

  // EVENT READY
  int ready_percent = 100;

  always @(posedge clk) begin
    event_ready <= ($urandom_range(99, 0) < ready_percent);
  end

  // DETECT MONITOR
  logic [11:0] case_detects [DETECT_SLOTS];
  int          detect_seen = 0;
  bit          detect_check = 1'b0;
  int          detect_base = 0;
  int          detects_on_channel [512];
  logic [8:0]  detect_log [$];
  real         detect_time_log [$];
  bit          detect_channel_seen = 1'b0;
  logic [8:0]  detect_channel_held;

  // detect_channel held between strobes
  always @(posedge clk) begin
    if (!rst_n) begin
      detect_channel_seen = 1'b0;
    end else begin
      if (detect_channel_seen && !detect_valid && detect_channel !== detect_channel_held) begin
        fail($sformatf("detect_channel moved from %0d to %0d without a strobe",
                       detect_channel_held, detect_channel));
      end
      detect_channel_seen = 1'b1;
      detect_channel_held = detect_channel;
    end
  end

  // rst_n reaches the clk domain just after the fifth to eighth clk edge after it falls
  int detect_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      detect_reset_edges++;
      if (detect_valid && detect_reset_edges >= CORE_RESET_EDGES) begin
        fail($sformatf("detect_valid high from clk edge %0d of rst_n", CORE_RESET_EDGES));
      end
    end else begin
      detect_reset_edges = 0;
    end
    if (rst_n && detect_valid) begin
      if ($isunknown(detect_channel)) begin
        fail("detect_channel unknown on a strobe");
      end
      if (detect_check) begin
        if (detect_seen - detect_base >= int'(case_detects[0])) begin
          fail($sformatf("unexpected detect %0d on channel %0d", detect_seen - detect_base,
                         detect_channel));
        end else if (detect_channel != case_detects[detect_seen - detect_base + 1][8:0]) begin
          fail($sformatf("detect %0d: channel %0d, expected %0d", detect_seen - detect_base,
                         detect_channel, case_detects[detect_seen - detect_base + 1][8:0]));
        end
      end
      detects_on_channel[detect_channel]++;
      detect_log.push_back(detect_channel);
      detect_time_log.push_back($realtime);
      detect_seen++;
    end
  end

  // EVENT MONITOR
  logic [31:0] case_events [EVENT_SLOTS];
  logic [31:0] event_log [$];
  int          event_beats = 0;
  bit          event_check = 1'b0;
  int          event_base = 0;
  bit          event_header_next = 1'b1;
  bit          event_stalled = 1'b0;
  logic [31:0] event_stalled_data;
  int          events_on_channel [512];
  int          beat_run = 0;
  int          longest_beat_run = 0;

  int event_reset_edges = 0;

  always @(posedge clk) begin
    event_reset_edges = rst_n ? 0 : event_reset_edges + 1;
    if (!rst_n) begin
      if (event_valid && event_reset_edges >= CORE_RESET_EDGES) begin
        fail($sformatf("event_valid high from clk edge %0d of rst_n", CORE_RESET_EDGES));
      end
      event_stalled = 1'b0;
      event_header_next = 1'b1;
    end else begin
      if ($isunknown({event_valid, detect_valid})) begin
        fail("event_valid or detect_valid unknown after reset");
      end
      if (event_stalled && (!event_valid || event_data != event_stalled_data)) begin
        fail($sformatf("event beat changed while stalled: %08h to %08h (valid %0b)",
                       event_stalled_data, event_data, event_valid));
      end
      if (event_valid && event_ready) begin
        if (event_data[31] != event_header_next) begin
          fail($sformatf("event beat %08h out of order, header expected %0b", event_data,
                         event_header_next));
        end
        if (event_data[31] && event_data[9:0] != 10'd0) begin
          fail($sformatf("header beat %08h has non-zero bits [9:0]", event_data));
        end
        if (!event_data[31] && event_data[30:24] != 7'd0) begin
          fail($sformatf("frame beat %08h has non-zero bits [30:24]", event_data));
        end
        if (event_data[31]) begin
          events_on_channel[event_data[30:22]]++;
        end
        if (event_check) begin
          if (event_beats - event_base >= int'(case_events[0])) begin
            fail($sformatf("unexpected event beat %08h", event_data));
          end else if (event_data != case_events[event_beats - event_base + 1]) begin
            fail($sformatf("event beat %0d: %08h, expected %08h", event_beats - event_base,
                           event_data, case_events[event_beats - event_base + 1]));
          end
        end
        event_header_next = ~event_data[31];
        event_log.push_back(event_data);
        event_beats++;
        beat_run++;
        longest_beat_run = beat_run > longest_beat_run ? beat_run : longest_beat_run;
      end else begin
        beat_run = 0;
      end
      event_stalled = event_valid && !event_ready;
      event_stalled_data = event_data;
    end
  end

  task automatic clear_channel_tallies();
    for (int c = 0; c < 512; c++) begin
      detects_on_channel[c] = 0;
      events_on_channel[c] = 0;
    end
  endtask

  // AXI MASTER
  // Inputs change on the falling clk edge. Verilator runs a nonblocking assignment in a task as
  // a blocking one, which would race the rising edge.
  bit axi_random = 1'b0;     // random valid and ready delays
  int axi_reset_count = 0;   // axi_rst_n assertions, which end transfers without a response

  task automatic axi_write_timed(input logic [11:0] addr, input logic [31:0] data,
                                 input logic [3:0] strb, input int aw_delay, input int w_delay,
                                 output logic [1:0] resp, output bit lost);
    int start_count;
    int cycles;
    bit aw_lost;
    bit w_lost;
    start_count = axi_reset_count;
    lost = 1'b0;
    aw_lost = 1'b0;
    w_lost = 1'b0;
    resp = OKAY;

    // Address and data
    fork
      begin
        int aw_cycles;
        aw_cycles = 0;
        repeat (aw_delay) @(posedge axi_clk);
        @(negedge clk);
        s_axi_awaddr = addr;
        s_axi_awvalid = 1'b1;
        do begin
          @(posedge axi_clk);
          aw_cycles++;
          if (axi_reset_count != start_count) begin
            aw_lost = 1'b1;
          end else if (aw_cycles > AXI_TIMEOUT) begin
            fail($sformatf("write address 0x%03h not accepted", addr));
            aw_lost = 1'b1;
          end
        end while (!s_axi_awready && !aw_lost);
        @(negedge clk);
        s_axi_awvalid = 1'b0;
      end
      begin
        int w_cycles;
        w_cycles = 0;
        repeat (w_delay) @(posedge axi_clk);
        @(negedge clk);
        s_axi_wdata = data;
        s_axi_wstrb = strb;
        s_axi_wvalid = 1'b1;
        do begin
          @(posedge axi_clk);
          w_cycles++;
          if (axi_reset_count != start_count) begin
            w_lost = 1'b1;
          end else if (w_cycles > AXI_TIMEOUT) begin
            fail($sformatf("write data for 0x%03h not accepted", addr));
            w_lost = 1'b1;
          end
        end while (!s_axi_wready && !w_lost);
        @(negedge clk);
        s_axi_wvalid = 1'b0;
      end
    join
    lost = aw_lost || w_lost;

    // Response
    cycles = 0;
    while (!lost) begin
      s_axi_bready = axi_random ? ($urandom_range(3, 0) != 0) : 1'b1;
      @(posedge axi_clk);
      cycles++;
      if (axi_reset_count != start_count) begin
        lost = 1'b1;
      end else if (s_axi_bvalid && s_axi_bready) begin
        resp = s_axi_bresp;
        break;
      end else if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("no write response for 0x%03h", addr));
        lost = 1'b1;
      end
      @(negedge clk);
    end
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read_timed(input logic [11:0] addr, input int ar_delay,
                                output logic [31:0] data, output logic [1:0] resp,
                                output bit lost);
    int start_count;
    int cycles;
    start_count = axi_reset_count;
    lost = 1'b0;
    data = '0;
    resp = OKAY;

    // Address
    repeat (ar_delay) @(posedge axi_clk);
    @(negedge clk);
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge axi_clk);
      cycles++;
      if (axi_reset_count != start_count) begin
        lost = 1'b1;
      end else if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("read address 0x%03h not accepted", addr));
        lost = 1'b1;
      end
    end while (!s_axi_arready && !lost);
    @(negedge clk);
    s_axi_arvalid = 1'b0;

    // Data
    cycles = 0;
    while (!lost) begin
      s_axi_rready = axi_random ? ($urandom_range(3, 0) != 0) : 1'b1;
      @(posedge axi_clk);
      cycles++;
      if (axi_reset_count != start_count) begin
        lost = 1'b1;
      end else if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        break;
      end else if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("no read data for 0x%03h", addr));
        lost = 1'b1;
      end
      @(negedge clk);
    end
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  function automatic int axi_delay();
    return axi_random ? $urandom_range(3, 0) : 0;
  endfunction

  task automatic axi_write_strobed(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [1:0] resp;
    bit lost;
    axi_write_timed(addr, data, strb, axi_delay(), axi_delay(), resp, lost);
    if (lost) begin
      fail($sformatf("write 0x%03h lost", addr));
    end else if (resp != OKAY) begin
      fail($sformatf("write 0x%03h answered %0d", addr, resp));
    end
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data);
    axi_write_strobed(addr, data, 4'hF);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit lost;
    axi_read_timed(addr, axi_delay(), data, resp, lost);
    if (lost) begin
      fail($sformatf("read 0x%03h lost", addr));
    end else if (resp != OKAY) begin
      fail($sformatf("read 0x%03h answered %0d", addr, resp));
    end
  endtask

  task automatic axi_expect(logic [11:0] addr, logic [31:0] expected, string label);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: 0x%03h read %08h, expected %08h", label, addr, data, expected));
    end
  endtask

  // AXI PROTOCOL MONITOR
  int  aw_total = 0;       // handshakes since power-up
  int  w_total = 0;
  int  ar_total = 0;
  int  b_total = 0;
  int  r_total = 0;
  int  aw_accepted = 0;
  int  w_accepted = 0;
  int  b_given = 0;
  int  ar_accepted = 0;
  int  r_given = 0;
  bit  b_stalled = 1'b0;
  bit  r_stalled = 1'b0;
  logic [1:0]  b_stalled_resp;
  logic [33:0] r_stalled_beat;

  int  axi_core_reset_edges = 0;

  always @(posedge axi_clk) begin
    axi_core_reset_edges = rst_n ? 0 : axi_core_reset_edges + 1;
    aw_total += int'(s_axi_awvalid && s_axi_awready);
    w_total += int'(s_axi_wvalid && s_axi_wready);
    ar_total += int'(s_axi_arvalid && s_axi_arready);
    b_total += int'(s_axi_bvalid && s_axi_bready);
    r_total += int'(s_axi_rvalid && s_axi_rready);
    if (!axi_rst_n) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("AXI output high while axi_rst_n is low: ready %b%b%b, bvalid %b, rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      aw_accepted = 0;
      w_accepted = 0;
      b_given = 0;
      ar_accepted = 0;
      r_given = 0;
      b_stalled = 1'b0;
      r_stalled = 1'b0;
    end else begin
      if (axi_core_reset_edges >= 4 && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail("AXI ready output high from the fourth axi_clk edge of rst_n");
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        fail("AXI handshake output unknown");
      end
      if (b_stalled && (!s_axi_bvalid || s_axi_bresp != b_stalled_resp)) begin
        fail("write response changed before bready");
      end
      if (r_stalled && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_stalled_beat)) begin
        fail("read data changed before rready");
      end
      if (s_axi_bvalid && b_given >= aw_accepted) begin
        fail("write response without an accepted address");
      end
      if (s_axi_bvalid && b_given >= w_accepted) begin
        fail("write response without accepted data");
      end
      if (s_axi_rvalid && r_given >= ar_accepted) begin
        fail("read data without an accepted address");
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_accepted++;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_accepted++;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        b_given++;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_accepted++;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        r_given++;
      end
      b_stalled = s_axi_bvalid && !s_axi_bready;
      b_stalled_resp = s_axi_bresp;
      r_stalled = s_axi_rvalid && !s_axi_rready;
      r_stalled_beat = {s_axi_rresp, s_axi_rdata};
    end
  end

  // AXI OUTPUT EDGES
  always @(s_axi_awready) expect_at_edge(axi_edge_check, "s_axi_awready", axi_edge_time, "axi_clk");
  always @(s_axi_wready) expect_at_edge(axi_edge_check, "s_axi_wready", axi_edge_time, "axi_clk");
  always @(s_axi_arready) expect_at_edge(axi_edge_check, "s_axi_arready", axi_edge_time, "axi_clk");
  always @(s_axi_bvalid) expect_at_edge(axi_edge_check, "s_axi_bvalid", axi_edge_time, "axi_clk");
  always @(s_axi_bresp) expect_at_edge(axi_edge_check, "s_axi_bresp", axi_edge_time, "axi_clk");
  always @(s_axi_rvalid) expect_at_edge(axi_edge_check, "s_axi_rvalid", axi_edge_time, "axi_clk");
  always @(s_axi_rresp) expect_at_edge(axi_edge_check, "s_axi_rresp", axi_edge_time, "axi_clk");
  always @(s_axi_rdata) expect_at_edge(axi_edge_check, "s_axi_rdata", axi_edge_time, "axi_clk");

`ifdef SSP_INTERNAL_PROBES
  // INTERNAL PROBES
  // Hierarchical names exist only in the RTL, so the netlist runs build without this define. The
  // FIFO head entry is written on afe_clk edges while the FIFO is empty, so sample_channel and
  // sample_data count only while sample_valid is high.
  always @(dut.sample_valid) begin
    expect_at_edge(clk_edge_check, "sample_valid", clk_edge_time, "clk");
  end

  always @(dut.sample_channel or dut.sample_data) begin
    expect_at_edge(clk_edge_check && dut.sample_valid, "sample_channel or sample_data",
                   clk_edge_time, "clk");
  end

  always @(dut.u_regs.write_enable) begin
    expect_at_edge(clk_edge_check, "u_regs.write_enable", clk_edge_time, "clk");
  end

  always @(dut.u_regs.read_enable) begin
    expect_at_edge(clk_edge_check, "u_regs.read_enable", clk_edge_time, "clk");
  end

  // No request taken while the clk domain is in reset
  always @(posedge axi_clk) begin
    if (dut.core_rst_n === 1'b0
        && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready)
            || (s_axi_arvalid && s_axi_arready))) begin
      fail($sformatf("handshake (AW %0b, W %0b, AR %0b) at an axi_clk edge with core_rst_n low",
                     s_axi_awvalid && s_axi_awready, s_axi_wvalid && s_axi_wready,
                     s_axi_arvalid && s_axi_arready));
    end
  end
`endif

  // REGISTER HELPERS
  logic [31:0] rw_expected [RW_COUNT];
  logic [31:0] counter_value [COUNTER_COUNT];

  task automatic write_config(int index, logic [31:0] value);
    axi_write(RW_ADDR[index], value);
    rw_expected[index] = value & RW_MASK[index];
  endtask

  task automatic check_config(string label);
    for (int i = 0; i < RW_COUNT; i++) begin
      axi_expect(RW_ADDR[i], rw_expected[i], label);
    end
  endtask

  task automatic expect_reset_config();
    for (int i = 0; i < RW_COUNT; i++) begin
      rw_expected[i] = RW_RESET[i];
    end
  endtask

  task automatic read_counters();
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      axi_read(COUNTER_BASE_ADDR + 12'(4 * i), counter_value[i]);
    end
  endtask

  task automatic clear_counters();
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      axi_write(COUNTER_BASE_ADDR + 12'(4 * i), 32'h0);
    end
  endtask

  task automatic wait_sweep_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      axi_read(STATUS_ADDR, status);
      polls++;
      if (polls > 400) begin
        fail("state sweep never ends");
        break;
      end
    end while (status[0]);
  endtask

  // Poll TMPL_STATUS until busy clears, returning the last status read
  task automatic wait_template_done(output logic [31:0] status);
    int start_cycle;
    start_cycle = clk_count;
    do begin
      axi_read(TMPL_STATUS_ADDR, status);
      if (clk_count - start_cycle > COMMAND_TIMEOUT) begin
        fail("template command stays busy");
        break;
      end
    end while (status[8]);
  endtask

  task automatic template_command(logic [8:0] channel, bit template, bit load, bit valid,
                                  output logic [2:0] status);
    logic [31:0] reply;
    axi_write(TMPL_CMD_ADDR, {11'd0, valid, 3'd0, load, 3'd0, template, 3'd0, channel});
    wait_template_done(reply);
    status = reply[2:0];
  endtask

  task automatic load_template(logic [8:0] channel, bit template, bit valid, logic [95:0] samples,
                               output logic [2:0] previous);
    axi_write(TMPL_DATA0_ADDR, samples[31:0]);
    axi_write(TMPL_DATA1_ADDR, samples[63:32]);
    axi_write(TMPL_DATA2_ADDR, samples[95:64]);
    template_command(channel, template, 1'b1, valid, previous);
    rw_expected[TMPL_DATA0] = samples[31:0];
    rw_expected[TMPL_DATA0 + 1] = samples[63:32];
    rw_expected[TMPL_DATA0 + 2] = samples[95:64];
  endtask

  task automatic read_template(logic [8:0] channel, bit template, output logic [95:0] samples,
                               output logic [2:0] status);
    template_command(channel, template, 1'b0, 1'b0, status);
    axi_read(TMPL_DATA0_ADDR, samples[31:0]);
    axi_read(TMPL_DATA1_ADDR, samples[63:32]);
    axi_read(TMPL_DATA2_ADDR, samples[95:64]);
    rw_expected[TMPL_DATA0] = samples[31:0];
    rw_expected[TMPL_DATA0 + 1] = samples[63:32];
    rw_expected[TMPL_DATA0 + 2] = samples[95:64];
  endtask

  // Random template with every sample in low..high
  function automatic logic [95:0] random_template(int low, int high);
    logic [95:0] samples;
    for (int j = 0; j < 16; j++) begin
      samples[6 * j +: 6] = 6'($urandom_range(high - low, 0) + low);
    end
    return samples;
  endfunction

  // LANE MODEL
  // Channel state after the state sweep, stepped by the lane equations of the specification
  int model_base [512];
  int model_lowpass [512];
  int model_noise [512];
  int model_refractory [512];

  function automatic void model_clear();
    for (int c = 0; c < 512; c++) begin
      model_base[c] = 0;
      model_lowpass[c] = 0;
      model_noise[c] = 0;
      model_refractory[c] = 0;
    end
  endfunction

  function automatic int saturate(int value, int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low = -(1 << (bits - 1));
    return value > high ? high : value < low ? low : value;
  endfunction

  // One sample of a channel: returns detection and gives the 6-bit window value
  function automatic bit model_sample(int channel, int sample, output int window);
    int diff;
    int highpass;
    int delta;
    int lowpass;
    int magnitude;
    int threshold;
    int round;
    int noise_shift;
    bit detect;
    diff = (sample << 6) - model_base[channel];
    highpass = saturate(diff, 16);
    model_base[channel] += (diff + ((1 << rw_expected[HP_SHIFT]) >> 1)) >>> rw_expected[HP_SHIFT];
    delta = saturate(highpass - model_lowpass[channel], 16);
    lowpass = model_lowpass[channel] + ((delta * int'(rw_expected[LP_COEF]) + 2048) >>> 12);
    model_lowpass[channel] = lowpass;
    magnitude = lowpass < 0 ? -lowpass : lowpass;
    window = saturate(lowpass >>> rw_expected[WIN_SHIFT], 6);
    threshold = (model_noise[channel] * int'(rw_expected[THR_MULT])) >> 4;
    noise_shift = int'(rw_expected[NOISE_SHIFT]);
    round = noise_shift == 0 ? 0 : 1 << (noise_shift - 1);
    model_noise[channel] += (magnitude - model_noise[channel] + round) >>> noise_shift;
    detect = 1'b0;
    if (model_refractory[channel] != 0) begin
      model_refractory[channel]--;
    end else if (rw_expected[CTRL][0] && magnitude > threshold) begin
      detect = 1'b1;
      model_refractory[channel] = int'(rw_expected[REFRACTORY]);
    end
    return detect;
  endfunction

  // MATCHER MODEL
  // Segment for offset -1, 0 or +1 of a window, with indices below 0 read as zero
  function automatic logic [95:0] model_segment(int window [20], int start, int offset);
    logic [95:0] segment;
    for (int j = 0; j < 16; j++) begin
      segment[6 * j +: 6] = start + offset + j < 0 ? 6'd0 : 6'(window[start + offset + j]);
    end
    return segment;
  endfunction

  function automatic int model_distance(logic [95:0] segment, logic [95:0] template_samples);
    int sum;
    sum = 0;
    for (int j = 0; j < 16; j++) begin
      int difference;
      difference = int'($signed(segment[6 * j +: 6])) - int'($signed(template_samples[6 * j +: 6]));
      sum += difference < 0 ? -difference : difference;
    end
    return sum;
  endfunction

  function automatic logic [95:0] model_average(logic [95:0] template_samples,
                                                logic [95:0] segment, int shift);
    logic [95:0] averaged;
    for (int j = 0; j < 16; j++) begin
      int value;
      value = int'($signed(template_samples[6 * j +: 6]));
      value += (int'($signed(segment[6 * j +: 6])) - value + ((1 << shift) >> 1)) >>> shift;
      averaged[6 * j +: 6] = 6'(value);
    end
    return averaged;
  endfunction

  // RESETS
  task automatic hold_reset(bit core, bit axi, bit afe, real length_ns);
    #(0.3);
    if (core) begin
      rst_n = 1'b0;
    end
    if (axi) begin
      axi_rst_n = 1'b0;
      axi_reset_count++;
    end
    if (afe) begin
      afe_rst_n = 1'b0;
    end
    #(length_ns);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    afe_rst_n = 1'b1;
  endtask

  // Full reset from power-up or from any state, then wait for the sweep
  task automatic reset_block();
    #(1.1);
    hold_reset(1'b1, 1'b1, 1'b1, RST_MIN_NS + 100.0);
    expect_reset_config();
    wait_sweep_done();
  endtask

  // VECTOR CASES
  logic [59:0]  case_commands [COMMAND_SLOTS];
  logic [40:0]  case_words [WORD_SLOTS];
  logic [31:0]  case_counters [COUNTER_COUNT + 1];
  logic [215:0] case_templates [TEMPLATE_SLOTS];

  function automatic bit file_present(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name, output bit present);
    string folder;
    string files [6];
    folder = {"tests/cases/", name, "/"};
    files = '{"commands.hex", "words.hex", "detects.hex", "events.hex", "counters.hex",
              "templates.hex"};
    present = 1'b1;
    foreach (files[i]) begin
      if (!file_present({folder, files[i]})) begin
        fail({"missing vector file ", folder, files[i]});
        present = 1'b0;
      end
    end
    if (!present) begin
      return;
    end
    $readmemh({folder, "commands.hex"}, case_commands);
    $readmemh({folder, "words.hex"}, case_words);
    $readmemh({folder, "detects.hex"}, case_detects);
    $readmemh({folder, "events.hex"}, case_events);
    $readmemh({folder, "counters.hex"}, case_counters);
    $readmemh({folder, "templates.hex"}, case_templates);
    if (int'(case_commands[0]) >= COMMAND_SLOTS || int'(case_words[0]) >= WORD_SLOTS
        || int'(case_detects[0]) >= DETECT_SLOTS || int'(case_events[0]) >= EVENT_SLOTS
        || int'(case_templates[0]) >= TEMPLATE_SLOTS || case_counters[0] != COUNTER_COUNT) begin
      fail({"vector case too large for the bench: ", name});
      present = 1'b0;
      return;
    end
    note($sformatf("case %s: %0d words, %0d commands, %0d detects, %0d event beats", name,
                   case_words[0], case_commands[0], case_detects[0], case_events[0]));
  endtask

  task automatic apply_command(logic [59:0] command);
    logic [31:0] status;
    axi_write(command[43:32], command[31:0]);
    if (command[43:32] == TMPL_CMD_ADDR) begin
      wait_template_done(status);
    end
  endtask

  // Send the case's words, applying each command once the block is idle at its word index
  task automatic play_case();
    int next_command;
    int total_words;
    int total_commands;
    next_command = 1;
    total_words = int'(case_words[0]);
    total_commands = int'(case_commands[0]);
    for (int w = 0; w <= total_words; w++) begin
      if (next_command <= total_commands && int'(case_commands[next_command][59:44]) == w) begin
        if (w > 0) begin
          wait_idle();
        end
        while (next_command <= total_commands && int'(case_commands[next_command][59:44]) == w) begin
          apply_command(case_commands[next_command]);
          next_command++;
        end
      end
      if (w < total_words) begin
        afe_queue.push_back(case_words[w + 1]);
      end
    end
    wait_idle();
  endtask

  task automatic start_case_monitors(bit exact_events);
    detect_base = detect_seen;
    event_base = event_beats;
    detect_check = 1'b1;
    event_check = exact_events;
  endtask

  task automatic stop_case_monitors();
    detect_check = 1'b0;
    event_check = 1'b0;
  endtask

  task automatic check_case_counters(bit events_dropped, int word_drop_low, int word_drop_high);
    read_counters();
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      if (i == WORD_DROP_COUNT) begin
        if (int'(counter_value[i]) < int'(case_counters[i + 1]) + word_drop_low
            || int'(counter_value[i]) > int'(case_counters[i + 1]) + word_drop_high) begin
          fail($sformatf("%s %0d, expected %0d + %0d to %0d", counter_name[i], counter_value[i],
                         case_counters[i + 1], word_drop_low, word_drop_high));
        end
      end else if (events_dropped && (i == EVENT_COUNT || i == EVENT_DROP_COUNT)) begin
        continue;
      end else if (counter_value[i] !== case_counters[i + 1]) begin
        fail($sformatf("%s %0d, expected %0d", counter_name[i], counter_value[i],
                       case_counters[i + 1]));
      end
    end
  endtask

  task automatic check_case_streams();
    if (detect_seen - detect_base != int'(case_detects[0])) begin
      fail($sformatf("%0d detects, expected %0d", detect_seen - detect_base, case_detects[0]));
    end
    if (event_check && event_beats - event_base != int'(case_events[0])) begin
      fail($sformatf("%0d event beats, expected %0d", event_beats - event_base, case_events[0]));
    end
  endtask

  task automatic check_case_templates();
    logic [215:0] entry;
    logic [95:0] samples;
    logic [2:0] status;
    for (int i = 1; i <= int'(case_templates[0]); i++) begin
      entry = case_templates[i];
      for (int t = 0; t < 2; t++) begin
        read_template(entry[203:195], t[0], samples, status);
        if (status != entry[194:192]) begin
          fail($sformatf("channel %0d status %03b, expected %03b", entry[203:195], status,
                         entry[194:192]));
        end
        if (entry[192 + 1 + t] && samples != entry[96 * t +: 96]) begin
          fail($sformatf("channel %0d template %0d: %024h, expected %024h", entry[203:195], t,
                         samples, entry[96 * t +: 96]));
        end
      end
    end
  endtask

  // Received events as an in-order subsequence of the case's events, and the rest dropped
  task automatic check_event_subsequence(int first_beat, int dropped);
    int expected_index;
    int received;
    int total;
    total = int'(case_events[0]) / 2;
    expected_index = 0;
    received = (event_log.size() - first_beat) / 2;
    for (int r = 0; r < received; r++) begin
      logic [31:0] header;
      logic [31:0] frame;
      header = event_log[first_beat + 2 * r];
      frame = event_log[first_beat + 2 * r + 1];
      while (expected_index < total && (case_events[2 * expected_index + 1] != header
                                        || case_events[2 * expected_index + 2] != frame)) begin
        expected_index++;
      end
      if (expected_index >= total) begin
        fail($sformatf("received event %0d (%08h %08h) is not in the expected order", r, header,
                       frame));
        return;
      end
      expected_index++;
    end
    if (received + dropped != total) begin
      fail($sformatf("%0d events received and %0d dropped, expected %0d in all", received,
                     dropped, total));
    end
  endtask

  task automatic run_vector_case(string name);
    bit present;
    load_case(name, present);
    if (!present) begin
      return;
    end
    watchdog_ns = $realtime + real'(case_words[0]) * afe_period * 1.5 + 2.0e6;
    ready_percent = 100;
    start_case_monitors(1'b1);
    play_case();
    check_case_streams();
    check_case_counters(1'b0, 0, 0);
    check_case_templates();
    stop_case_monitors();
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    bit present;
    reset_block();

    // sustained full frames, power workload
    run_vector_case("workload");
    read_counters();
    if (counter_value[FRAME_COUNT] != 0) begin
      $display("FIGURE samples_per_frame %0d",
               counter_value[SAMPLE_COUNT] / counter_value[FRAME_COUNT]);
    end else begin
      fail("no frame counted in the workload");
    end
  endtask

  // TEST: VECTOR CASES
  task automatic test_vector_case(string name);
    reset_block();
    run_vector_case(name);
  endtask

  // Frames of one and two words, sent slowly and then in bursts that queue in the FIFO. A burst
  // of six words fits the FIFO, so both passes must give the same detections, events and counts.
  task automatic test_stall_bursts();
    logic [40:0] stream [$];
    logic [8:0] slow_detects [$];
    logic [31:0] slow_events [$];
    logic [31:0] slow_counters [COUNTER_COUNT];
    stream.delete();
    while (stream.size() < 360) begin
      int words;
      words = $urandom_range(3, 0) == 0 ? 2 : 1;
      for (int w = 0; w < words; w++) begin
        logic [39:0] samples;
        for (int i = 0; i < 4; i++) begin
          samples[10 * i +: 10] = 10'($urandom_range(1023, 0));
        end
        stream.push_back({w == 0, samples});
      end
    end

    for (int pass = 0; pass < 2; pass++) begin
      int first_detect;
      int first_beat;
      reset_block();
      write_config(CTRL, 1);
      write_config(THR_MULT, 8);
      write_config(NOISE_SHIFT, 2);
      write_config(REFRACTORY, 3);
      first_detect = detect_log.size();
      first_beat = event_log.size();
      if (pass == 0) begin
        foreach (stream[i]) begin
          afe_queue.push_back(stream[i]);
        end
        wait_idle();
      end else begin
        afe_period = 20.0;
        for (int i = 0; i < stream.size(); i += 6) begin
          for (int w = i; w < i + 6 && w < stream.size(); w++) begin
            afe_queue.push_back(stream[w]);
          end
          wait_afe_drained();
          repeat (120) @(posedge clk);
        end
        afe_period = 250.0;
        wait_idle();
      end
      read_counters();
      if (pass == 0) begin
        slow_detects = detect_log[first_detect:$];
        slow_events = event_log[first_beat:$];
        slow_counters = counter_value;
        if (slow_events.size() == 0) begin
          fail("no event from the single-word frames");
        end
        note($sformatf("single-word frames: %0d detections, %0d event beats", slow_detects.size(),
                       slow_events.size()));
      end else begin
        if (detect_log[first_detect:$] != slow_detects) begin
          fail($sformatf("detections differ in bursts: %0d against %0d sent slowly",
                         detect_log.size() - first_detect, slow_detects.size()));
        end
        if (event_log[first_beat:$] != slow_events) begin
          fail($sformatf("events differ in bursts: %0d beats against %0d sent slowly",
                         event_log.size() - first_beat, slow_events.size()));
        end
        for (int i = 0; i < COUNTER_COUNT; i++) begin
          if (counter_value[i] != slow_counters[i]) begin
            fail($sformatf("%s %0d in bursts, %0d sent slowly", counter_name[i],
                           counter_value[i], slow_counters[i]));
          end
        end
      end
    end
  endtask

  // Full frames in bursts of six words with every sample detecting. The lane takes one sample
  // per cycle, so the strobes of a burst come in consecutive cycles, and the first comes 7 cycles
  // after the word's pointer has crossed two synchroniser flops.
  task automatic test_lane_rate();
    reset_block();
    model_clear();
    write_config(CTRL, 1);
    write_config(THR_MULT, 0);
    write_config(REFRACTORY, 0);

    // At LP_COEF 64 the first output of a cleared channel equals its sample, so the first frame
    // has magnitudes of 1 to 8 against a threshold of 0.
    write_config(LP_COEF, 64);
    for (int frame = 0; frame < 2; frame++) begin
      fill_samples(1, frame == 0 ? 8 : 1023);
      for (int first = 0; first < 128; first += 6) begin
        int words;
        int first_detect;
        int detecting [$];
        real write_edge;
        real latency;
        words = first + 6 <= 128 ? 6 : 128 - first;
        first_detect = detect_log.size();
        for (int i = 0; i < 4 * words; i++) begin
          int window;
          if (model_sample(4 * first + i, int'(frame_samples[4 * first + i]), window)) begin
            detecting.push_back(i);
          end
        end
        afe_period = 20.0;
        push_words(first, words);
        @(posedge afe_clk iff afe_valid);
        write_edge = $realtime + afe_period;
        wait_afe_drained();
        afe_period = 250.0;
        repeat (60) @(posedge clk);

        if (detect_log.size() - first_detect != detecting.size()) begin
          fail($sformatf("lane rate: %0d strobes for words %0d to %0d, expected %0d",
                         detect_log.size() - first_detect, first, first + words - 1,
                         detecting.size()));
          continue;
        end
        foreach (detecting[k]) begin
          real spacing;
          spacing = detect_time_log[first_detect + k] - detect_time_log[first_detect];
          if (detect_log[first_detect + k] != 9'(4 * first + detecting[k])) begin
            fail($sformatf("lane rate: strobe on channel %0d, expected %0d",
                           detect_log[first_detect + k], 4 * first + detecting[k]));
          end else if (spacing < clk_period * real'(detecting[k] - detecting[0]) - 0.01
                       || spacing > clk_period * real'(detecting[k] - detecting[0]) + 0.01) begin
            fail($sformatf("lane rate: channel %0d strobe %0.1f ns after channel %0d, expected %0d cycles",
                           4 * first + detecting[k], spacing, 4 * first + detecting[0],
                           detecting[k] - detecting[0]));
          end
        end

        // detect latency from the FIFO write edge
        latency = detect_time_log[first_detect] - write_edge - clk_period * real'(detecting[0]);
        if (latency < 9.0 * clk_period - 0.01 || latency > 11.0 * clk_period + 0.01) begin
          fail($sformatf("lane rate: first strobe %0.1f ns after the FIFO write, expected 9 to 11 cycles",
                         latency));
        end
      end
    end
  endtask

  // Spike detected on its peak from cleared state. A new template takes the centre segment, so
  // the peak must land on TMPL_PEAK with zeros before it.
  task automatic test_peak_on_detecting_sample();
    localparam int CHANNEL = 3;
    logic [95:0] samples;
    logic [2:0] status;
    int first_beat;
    int peak;
    reset_block();
    write_config(CTRL, 1);
    write_config(WIN_SHIFT, 9);
    for (int c = 0; c < 512; c++) begin
      frame_samples[c] = 10'd0;
    end
    frame_samples[CHANNEL] = 10'd1000;
    first_beat = event_log.size();
    push_frame(2);
    frame_samples[CHANNEL] = 10'd0;
    repeat (24) push_frame(2);
    wait_idle();
    if (event_log.size() - first_beat != 2) begin
      fail($sformatf("%0d event beats for one spike", event_log.size() - first_beat));
    end else begin
      if (event_log[first_beat] != {1'b1, 9'(CHANNEL), 1'b0, 1'b1, 10'd1023, 10'd0}) begin
        fail($sformatf("spike on its peak: header %08h", event_log[first_beat]));
      end
      if (event_log[first_beat + 1] != 32'd20) begin
        fail($sformatf("spike on its peak: frame beat %08h, expected frame 20",
                       event_log[first_beat + 1]));
      end
    end
    read_template(CHANNEL, 1'b0, samples, status);
    if (status != 3'b010) begin
      fail($sformatf("spike on its peak: status %03b, expected 010", status));
    end
    peak = 0;
    for (int j = 1; j < 16; j++) begin
      int value;
      int best;
      value = $signed(samples[6 * j +: 6]);
      best = $signed(samples[6 * peak +: 6]);
      if ((value < 0 ? -value : value) > (best < 0 ? -best : best)) begin
        peak = j;
      end
    end
    if (samples[17:0] != 18'd0 || peak != 3 || samples[23:18] == 6'd0) begin
      fail($sformatf("spike on its peak: template %024h, peak at sample %0d, expected 3",
                     samples, peak));
    end
  endtask

  // Running average at every alignment offset. Each channel holds a loaded template close to one
  // offset's segment of the spike to come, and at AVG_SHIFT 0 the average copies the nearest
  // segment, so every segment bit of every offset reaches the readback. The other template is
  // far away or invalid, and the event's distance checks the sums of both.
  task automatic test_offset_averages();
    localparam int CHANNELS = 8;
    for (int batch = 0; batch < 4; batch++) begin
      int samples [CHANNELS][20];
      int windows [CHANNELS][20];
      logic [95:0] loaded [CHANNELS][2];
      logic [95:0] expected [CHANNELS][2];
      logic [2:0] status [CHANNELS];
      bit near [CHANNELS];
      logic [31:0] headers [CHANNELS];
      int detects [CHANNELS];
      int clamped;
      int first_beat;
      reset_block();
      model_clear();
      clear_channel_tallies();
      write_config(CTRL, 1);
      write_config(HP_SHIFT, 0);
      write_config(LP_COEF, 4095);
      write_config(THR_MULT, 0);
      write_config(REFRACTORY, 15);
      write_config(WIN_SHIFT, 10);
      write_config(TMPL_PEAK, $urandom_range(7, 0));
      write_config(DIST_LIMIT, 1023);
      write_config(AVG_SHIFT, batch == 1 ? 1 : batch == 3 ? $urandom_range(7, 2) : 0);

      // spikes from cleared state, the first sample detecting
      clamped = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        logic [95:0] segments [3];
        logic [2:0] previous;
        int peak;
        int start;
        int best [2];
        int best_offset [2];
        bit nearer;
        detects[c] = 0;
        for (int k = 0; k < 20; k++) begin
          samples[c][k] = k == 0 ? $urandom_range(1023, 1) : $urandom_range(1023, 0);
          detects[c] += int'(model_sample(c, samples[c][k], windows[c][k]));
        end
        peak = 0;
        for (int k = 1; k < 20; k++) begin
          if ((windows[c][k] < 0 ? -windows[c][k] : windows[c][k])
              > (windows[c][peak] < 0 ? -windows[c][peak] : windows[c][peak])) begin
            peak = k;
          end
        end
        start = peak - int'(rw_expected[TMPL_PEAK]);
        if (start > 3) begin
          start = 3;
          clamped++;
        end
        for (int o = 0; o < 3; o++) begin
          segments[o] = model_segment(windows[c], start, o - 1);
        end

        // one template near the segment of one offset, the other far away or invalid
        near[c] = (c + c / 4 + batch) % 2 == 1;
        loaded[c][near[c]] = segments[(c + batch) % 3];
        repeat (3) begin
          int j;
          j = $urandom_range(15, 0);
          loaded[c][near[c]][6 * j +: 6] = 6'(saturate(int'($signed(loaded[c][near[c]][6 * j +: 6]))
                                                       + ($urandom_range(1, 0) == 1 ? 1 : -1), 6));
        end
        loaded[c][!near[c]] = random_template(-32, 31);
        status[c] = 3'b000;
        for (int step = 0; step < 2; step++) begin
          bit template;
          template = step == 0 ? !near[c] : near[c];
          if (step == 1 || (c / 2 + batch) % 2 == 0) begin
            load_template(9'(c), template, 1'b1, loaded[c][template], previous);
            if (previous != status[c]) begin
              fail($sformatf("offset averages: channel %0d status %03b before a load, expected %03b",
                             c, previous, status[c]));
            end
            status[c] = status_after_load(status[c], template, 1'b1);
          end
        end

        // nearer valid template, template 0 on a tie, and its most negative best offset
        for (int t = 0; t < 2; t++) begin
          best_offset[t] = 0;
          best[t] = model_distance(segments[0], loaded[c][t]);
          for (int o = 1; o < 3; o++) begin
            if (model_distance(segments[o], loaded[c][t]) < best[t]) begin
              best[t] = model_distance(segments[o], loaded[c][t]);
              best_offset[t] = o;
            end
          end
        end
        nearer = status[c][2] && (!status[c][1] || best[1] < best[0]);
        expected[c] = loaded[c];
        expected[c][nearer] = model_average(loaded[c][nearer], segments[best_offset[nearer]],
                                            int'(rw_expected[AVG_SHIFT]));
        headers[c] = {1'b1, 9'(c), nearer, 1'b0, 10'(best[nearer]), 10'd0};
      end

      // 20 frames of two words, all windows closing in the last
      first_beat = event_log.size();
      for (int k = 0; k < 20; k++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          frame_samples[c] = 10'(samples[c][k]);
        end
        push_frame(2);
      end
      wait_idle();

      if (event_log.size() - first_beat != 2 * CHANNELS) begin
        fail($sformatf("offset averages: %0d event beats, expected %0d",
                       event_log.size() - first_beat, 2 * CHANNELS));
      end else begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (event_log[first_beat + 2 * c] != headers[c]
              || event_log[first_beat + 2 * c + 1] != 32'd20) begin
            fail($sformatf("offset averages: event %08h %08h, expected %08h %08h",
                           event_log[first_beat + 2 * c], event_log[first_beat + 2 * c + 1],
                           headers[c], 32'd20));
          end
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (detects_on_channel[c] != detects[c]) begin
          fail($sformatf("offset averages: %0d strobes on channel %0d, expected %0d",
                         detects_on_channel[c], c, detects[c]));
        end
      end
      read_counters();
      if (counter_value[CLAMP_COUNT] != clamped || counter_value[EVENT_COUNT] != CHANNELS
          || counter_value[SAMPLE_COUNT] != 20 * 4 * 2) begin
        fail($sformatf("offset averages: CLAMP_COUNT %0d, EVENT_COUNT %0d, SAMPLE_COUNT %0d",
                       counter_value[CLAMP_COUNT], counter_value[EVENT_COUNT],
                       counter_value[SAMPLE_COUNT]));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        for (int t = 0; t < 2; t++) begin
          logic [95:0] read_back;
          logic [2:0] read_status;
          read_template(9'(c), t[0], read_back, read_status);
          if (read_status != status[c] || (status[c][1 + t] && read_back != expected[c][t])) begin
            fail($sformatf("offset averages: channel %0d template %0d %024h status %03b, expected %024h %03b",
                           c, t, read_back, read_status, expected[c][t], status[c]));
          end
        end
      end
    end
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure();
    bit present;
    bit playing;
    int first_beat;
    int dropped;
    string name;
    name = "windows";
    void'($value$plusargs("case=%s", name));
    reset_block();
    load_case(name, present);
    if (!present) begin
      return;
    end
    watchdog_ns = $realtime + 2.0 * real'(case_words[0]) * afe_period * 1.5 + 4.0e6;

    // random event_ready, events dropped on a full FIFO
    first_beat = event_log.size();
    start_case_monitors(1'b0);
    playing = 1'b1;
    fork
      begin
        play_case();
        playing = 1'b0;
      end
      begin
        int pick;
        int first_word;
        first_word = afe_words_sent;
        while (playing) begin
          pick = $urandom_range(4, 0);
          ready_percent = pick == 0 ? 0 : pick == 1 ? 10 : pick == 2 ? 50 : pick == 3 ? 90 : 100;

          // A long stall in the middle of the case fills the event FIFO
          if ((afe_words_sent - first_word) * 10 > int'(case_words[0])
              && (afe_words_sent - first_word) * 10 < 9 * int'(case_words[0])) begin
            ready_percent = 0;
          end
          repeat ($urandom_range(400, 10)) @(posedge clk);
        end
      end
    join
    ready_percent = 100;
    repeat (IDLE_CYCLES) @(posedge clk);
    check_case_streams();
    check_case_counters(1'b1, 0, 0);
    dropped = int'(counter_value[EVENT_DROP_COUNT]) - int'(case_counters[EVENT_DROP_COUNT + 1]);
    if (int'(counter_value[EVENT_COUNT]) != (event_log.size() - first_beat) / 2) begin
      fail($sformatf("EVENT_COUNT %0d, but %0d events received", counter_value[EVENT_COUNT],
                     (event_log.size() - first_beat) / 2));
    end
    check_event_subsequence(first_beat, dropped);
    note($sformatf("random event_ready: %0d events received, %0d dropped",
                   (event_log.size() - first_beat) / 2, dropped));
    if (dropped == 0) begin
      fail("event_ready stall dropped no event");
    end

    // template updates still happen for dropped events
    check_case_templates();
    stop_case_monitors();

    // always-high event_ready with back-to-back events
    reset_block();
    longest_beat_run = 0;
    run_vector_case(name);
    if (longest_beat_run < 4) begin
      fail($sformatf("no back-to-back events in case %s (longest run %0d beats)", name,
                     longest_beat_run));
    end
  endtask

  // TEST: OVERFLOW
  task automatic test_overflow();
    logic [31:0] snapshot [COUNTER_COUNT];
    int open_windows;
    int events_before;
    int detects_before;
    reset_block();
    watchdog_ns = 3.0e6;

    // every non-zero sample is detected
    write_config(CTRL, 1);
    write_config(THR_MULT, 0);
    write_config(REFRACTORY, 2);

    for (int round = 0; round < 3; round++) begin
      // open windows on some of channels 0 to 7
      for (int c = 0; c < 512; c++) begin
        frame_samples[c] = 10'd0;
      end
      for (int c = 0; c < 8; c++) begin
        if ($urandom_range(1, 0) == 1 || c == 7) begin
          frame_samples[c] = 10'($urandom_range(1023, 100));
        end
      end
      clear_channel_tallies();
      write_config(CTRL, 1);
      repeat (5) push_frame(2);
      wait_idle();
      open_windows = 0;
      for (int c = 0; c < 8; c++) begin
        open_windows += int'(detects_on_channel[c] != 0);
      end
      if (open_windows == 0) begin
        fail("no window opened before the burst");
      end
      read_counters();
      snapshot = counter_value;
      if (counter_value[MISSED_CAPTURE_COUNT] != 0) begin
        fail("missed capture with free windows");
      end

      // overflow from a fast burst of words
      afe_period = 20.0 + real'($urandom_range(20, 0));
      push_words(2, 40 + $urandom_range(40, 0));
      wait_afe_drained();
      afe_period = 250.0;
      wait_idle();
      read_counters();
      if (counter_value[OVERFLOW_COUNT] <= snapshot[OVERFLOW_COUNT]) begin
        fail("OVERFLOW_COUNT did not rise after a burst");
      end
      if (counter_value[WORD_DROP_COUNT] <= snapshot[WORD_DROP_COUNT]) begin
        fail("WORD_DROP_COUNT did not rise after a burst");
      end
      if ((counter_value[SAMPLE_COUNT] - snapshot[SAMPLE_COUNT]) % 4 != 0) begin
        fail("part of a word delivered around the overflow");
      end
      snapshot = counter_value;
      events_before = event_beats;
      detects_before = detect_seen;

      // words discarded until the next marker
      push_words(100, 10);
      wait_idle();
      read_counters();
      if (counter_value[SAMPLE_COUNT] != snapshot[SAMPLE_COUNT]) begin
        fail($sformatf("%0d samples delivered after an overflow before a marker",
                       counter_value[SAMPLE_COUNT] - snapshot[SAMPLE_COUNT]));
      end
      if (counter_value[WORD_DROP_COUNT] != snapshot[WORD_DROP_COUNT] + 10) begin
        fail($sformatf("WORD_DROP_COUNT rose by %0d for 10 words before a marker",
                       counter_value[WORD_DROP_COUNT] - snapshot[WORD_DROP_COUNT]));
      end
      if (counter_value[ABORT_COUNT] != snapshot[ABORT_COUNT]) begin
        fail("windows aborted before the first delivered sample");
      end

      // no event from a window spliced across the gap
      write_config(CTRL, 0);
      for (int c = 0; c < 8; c++) begin
        frame_samples[c] = 10'($urandom_range(1023, 0));
      end
      repeat (30) push_frame(2);
      wait_idle();
      read_counters();
      if (counter_value[ABORT_COUNT] != snapshot[ABORT_COUNT] + open_windows) begin
        fail($sformatf("ABORT_COUNT rose by %0d with %0d windows open",
                       counter_value[ABORT_COUNT] - snapshot[ABORT_COUNT], open_windows));
      end
      if (counter_value[SAMPLE_COUNT] != snapshot[SAMPLE_COUNT] + 240) begin
        fail($sformatf("%0d samples from 30 frames of 8 channels after the gap",
                       counter_value[SAMPLE_COUNT] - snapshot[SAMPLE_COUNT]));
      end
      if (counter_value[FRAME_COUNT] != snapshot[FRAME_COUNT] + 30) begin
        fail("frame count wrong after the gap");
      end
      if (counter_value[EVENT_COUNT] != snapshot[EVENT_COUNT] || event_beats != events_before) begin
        fail("event from a window that spans an overflow");
      end
      if (detect_seen != detects_before) begin
        fail("detection with detection disabled");
      end
    end

    fifo_full_boundary();
  endtask

  // A burst at a 4 ns afe_clk period ends before the first word read can cross back to the
  // write side, so the FIFO takes exactly eight words of it whatever its pointers hold.
  task automatic fast_burst(int first_word, int count);
    afe_period = 4.0;
    push_words(first_word, count);
    wait_afe_drained();
    afe_period = 250.0;
    wait_idle();
  endtask

  task automatic expect_counter_steps(string label, logic [31:0] snapshot [COUNTER_COUNT],
                                      int samples, int frames, int drops, int gaps);
    read_counters();
    if (counter_value[SAMPLE_COUNT] - snapshot[SAMPLE_COUNT] != samples
        || counter_value[FRAME_COUNT] - snapshot[FRAME_COUNT] != frames
        || counter_value[WORD_DROP_COUNT] - snapshot[WORD_DROP_COUNT] != drops
        || counter_value[OVERFLOW_COUNT] - snapshot[OVERFLOW_COUNT] != gaps) begin
      fail($sformatf("%s: %0d samples, %0d frames, %0d words dropped, %0d gaps, expected %0d %0d %0d %0d",
                     label, counter_value[SAMPLE_COUNT] - snapshot[SAMPLE_COUNT],
                     counter_value[FRAME_COUNT] - snapshot[FRAME_COUNT],
                     counter_value[WORD_DROP_COUNT] - snapshot[WORD_DROP_COUNT],
                     counter_value[OVERFLOW_COUNT] - snapshot[OVERFLOW_COUNT],
                     samples, frames, drops, gaps));
    end
  endtask

  // Strobes since first_detect against the model's detections for words of frame_samples
  task automatic expect_word_detects(string label, int first_detect, int first_word, int count);
    int expected [$];
    for (int w = first_word; w < first_word + count; w++) begin
      for (int i = 0; i < 4; i++) begin
        int channel;
        int window;
        channel = (4 * w + i) % 512;
        if (model_sample(channel, int'(frame_samples[channel]), window)) begin
          expected.push_back(channel);
        end
      end
    end
    if (detect_log.size() - first_detect != expected.size()) begin
      fail($sformatf("%s: %0d strobes, expected %0d", label, detect_log.size() - first_detect,
                     expected.size()));
      return;
    end
    foreach (expected[k]) begin
      if (detect_log[first_detect + k] != 9'(expected[k])) begin
        fail($sformatf("%s: strobe on channel %0d, expected %0d", label,
                       detect_log[first_detect + k], expected[k]));
        return;
      end
    end
  endtask

  // FIFO full at exactly eight words, with the read pointer at even and odd positions. Half of
  // the samples are zero, and at HP_SHIFT 15 and LP_COEF 4095 exactly the others detect, so the
  // strobes show that every word kept in the FIFO comes out whole and in order.
  task automatic fifo_full_boundary();
    logic [31:0] snapshot [COUNTER_COUNT];
    int first_detect;
    reset_block();
    model_clear();
    write_config(CTRL, 1);
    write_config(HP_SHIFT, 15);
    write_config(LP_COEF, 4095);
    write_config(THR_MULT, 0);
    write_config(REFRACTORY, 0);
    for (int c = 0; c < 512; c++) begin
      frame_samples[c] = $urandom_range(1, 0) == 1 ? 10'($urandom_range(63, 1)) : 10'd0;
    end
    for (int round = 0; round < 4; round++) begin
      // eight words fit
      read_counters();
      snapshot = counter_value;
      first_detect = detect_log.size();
      fast_burst(0, 8);
      expect_counter_steps($sformatf("burst of 8 words, round %0d", round), snapshot, 32, 1, 0, 0);
      expect_word_detects($sformatf("burst of 8 words, round %0d", round), first_detect, 0, 8);

      // the ninth word is lost, and the next word carries the gap
      read_counters();
      snapshot = counter_value;
      first_detect = detect_log.size();
      fast_burst(0, 9);
      push_words(9, 1);
      wait_idle();
      expect_counter_steps($sformatf("burst of 9 words, round %0d", round), snapshot, 32, 1, 1, 1);
      expect_word_detects($sformatf("burst of 9 words, round %0d", round), first_detect, 0, 8);

      // frame of one or two words, so rounds 2 and 3 start at the other pointer parity
      read_counters();
      snapshot = counter_value;
      first_detect = detect_log.size();
      push_frame(round % 2 == 0 ? 1 : 2);
      wait_idle();
      expect_counter_steps($sformatf("frame after the gap, round %0d", round), snapshot,
                           round % 2 == 0 ? 4 : 8, 1, 0, 0);
      expect_word_detects($sformatf("frame after the gap, round %0d", round), first_detect, 0,
                          round % 2 == 0 ? 1 : 2);
    end
  endtask

  // TEST: AXI
  function automatic logic [31:0] merge_strobes(logic [31:0] old_value, logic [31:0] new_value,
                                                logic [3:0] strb);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8 * b +: 8] = strb[b] ? new_value[8 * b +: 8] : old_value[8 * b +: 8];
    end
    return merged;
  endfunction

  function automatic bit address_listed(logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word == ID_ADDR || word == STATUS_ADDR || word == TMPL_CMD_ADDR
        || word == TMPL_STATUS_ADDR) begin
      return 1'b1;
    end
    for (int i = 0; i < RW_COUNT; i++) begin
      if (word == RW_ADDR[i]) begin
        return 1'b1;
      end
    end
    return word >= COUNTER_BASE_ADDR && word < COUNTER_BASE_ADDR + 12'(4 * COUNTER_COUNT);
  endfunction

  function automatic logic [2:0] status_after_load(logic [2:0] status, bit template, bit valid);
    logic [2:0] next;
    next = status;
    next[1 + template] = valid;
    next[0] = ~template;
    return next;
  endfunction

  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] resp;
    bit lost;
    int unlisted [$];
    reset_block();
    watchdog_ns = 3.0e6;

    // register reset values
    axi_expect(ID_ADDR, ID_VALUE, "ID");
    axi_expect(STATUS_ADDR, 32'h0, "STATUS after the sweep");
    axi_expect(TMPL_STATUS_ADDR, 32'h0, "TMPL_STATUS reset value");
    check_config("reset value");
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      axi_expect(COUNTER_BASE_ADDR + 12'(4 * i), 32'h0, {counter_name[i], " reset value"});
    end

    // byte strobes on every read-write register
    axi_random = 1'b1;
    for (int i = 0; i < RW_COUNT; i++) begin
      for (int round = 0; round < 6; round++) begin
        logic [31:0] value;
        logic [3:0] strb;
        value = $urandom();
        strb = round < 4 ? 4'(1 << round) : round == 4 ? 4'h0 : 4'($urandom_range(15, 0));
        axi_write_strobed(RW_ADDR[i], value, strb);
        rw_expected[i] = merge_strobes(rw_expected[i], value, strb) & RW_MASK[i];
        axi_expect(RW_ADDR[i], rw_expected[i], $sformatf("strobes %04b", strb));
      end
    end

    // read-only registers ignore writes
    axi_write(ID_ADDR, ~ID_VALUE);
    axi_write(STATUS_ADDR, 32'hFFFF_FFFF);
    axi_write(TMPL_STATUS_ADDR, 32'hFFFF_FFFF);
    axi_expect(ID_ADDR, ID_VALUE, "ID after a write");
    axi_expect(STATUS_ADDR, 32'h0, "STATUS after a write");
    axi_expect(TMPL_STATUS_ADDR, 32'h0, "TMPL_STATUS after a write");

    // unlisted addresses read zero and ignore writes
    unlisted = '{12'h00C, 12'h034, 12'h038, 12'h03C, 12'h068, 12'h07C, 12'h088, 12'h08C, 12'h09C,
                 12'h0A0, 12'h100, 12'h7FC, 12'hFFC};
    repeat (20) begin
      logic [11:0] addr;
      do begin
        addr = 12'($urandom_range(4095, 0));
      end while (address_listed(addr));
      unlisted.push_back(int'(addr));
    end
    foreach (unlisted[i]) begin
      axi_write(12'(unlisted[i]), $urandom());
      axi_expect(12'(unlisted[i]), 32'h0, "unlisted address");
    end
    check_config("after writes to unlisted addresses");

    // low address bits ignored
    axi_expect(ID_ADDR | 12'h3, ID_VALUE, "ID at a byte address");
    for (int offset = 1; offset < 4; offset++) begin
      data = $urandom();
      axi_write(RW_ADDR[LP_COEF] | 12'(offset), data);
      rw_expected[LP_COEF] = data & RW_MASK[LP_COEF];
      axi_expect(RW_ADDR[LP_COEF] | 12'(4 - offset), rw_expected[LP_COEF], "byte address");
    end

    // address before data, data before address, both together
    for (int order = 0; order < 8; order++) begin
      int aw_delay;
      int w_delay;
      aw_delay = order == 0 ? 0 : order == 1 ? 3 : order == 2 ? 0 : $urandom_range(6, 0);
      w_delay = order == 0 ? 3 : order == 1 ? 0 : order == 2 ? 0 : $urandom_range(6, 0);
      data = $urandom();
      axi_write_timed(RW_ADDR[TMPL_DATA0 + 1], data, 4'hF, aw_delay, w_delay, resp, lost);
      if (lost || resp != OKAY) begin
        fail($sformatf("write with address delay %0d and data delay %0d failed", aw_delay,
                       w_delay));
      end
      rw_expected[TMPL_DATA0 + 1] = data;
      axi_expect(RW_ADDR[TMPL_DATA0 + 1], data, "write order");
    end

    // read and write together
    for (int round = 0; round < 24; round++) begin
      int write_index;
      int read_index;
      logic [31:0] value;
      logic [31:0] old_value;
      logic [31:0] read_data;
      logic [1:0] read_resp;
      bit read_lost;
      write_index = $urandom_range(RW_COUNT - 1, 1);
      read_index = round % 3 == 0 ? write_index : $urandom_range(RW_COUNT - 1, 1);
      value = $urandom() & RW_MASK[write_index];
      old_value = rw_expected[write_index];
      fork
        axi_write(RW_ADDR[write_index], value);
        axi_read_timed(RW_ADDR[read_index], $urandom_range(2, 0), read_data, read_resp, read_lost);
      join
      rw_expected[write_index] = value;
      if (read_lost || read_resp != OKAY) begin
        fail("read beside a write failed");
      end else if (read_index == write_index) begin
        if (read_data != old_value && read_data != value) begin
          fail($sformatf("read of 0x%03h during its write: %08h, neither %08h nor %08h",
                         RW_ADDR[read_index], read_data, old_value, value));
        end
      end else if (read_data != rw_expected[read_index]) begin
        fail($sformatf("read of 0x%03h beside a write: %08h, expected %08h",
                       RW_ADDR[read_index], read_data, rw_expected[read_index]));
      end
    end
    check_config("after reads and writes together");

    // counter clear by write
    axi_random = 1'b0;
    write_config(CTRL, 1);
    write_config(HP_SHIFT, 0);
    write_config(LP_COEF, 4095);
    write_config(THR_MULT, 0);
    write_config(REFRACTORY, 2);
    write_config(WIN_SHIFT, 10);
    write_config(TMPL_PEAK, 0);

    // Every counter above zero, so a clear that reaches another counter shows. Two rounds of
    // windows close while event_ready is low, which overfills the event FIFO, and random window
    // samples put most peaks beyond index 3.
    ready_percent = 0;
    repeat (44) begin
      fill_samples(1, 1023);
      push_frame(2);
    end
    push_frame(130);
    wait_idle();
    ready_percent = 100;
    push_frame(2);
    afe_period = 20.0;
    push_words(2, 40);
    wait_afe_drained();
    afe_period = 250.0;
    push_frame(2);
    wait_idle();
    read_counters();
    foreach (counter_value[i]) begin
      if (counter_value[i] == 0) begin
        fail({counter_name[i], " did not count"});
      end
    end
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      logic [31:0] others [COUNTER_COUNT];
      others = counter_value;
      axi_write_strobed(COUNTER_BASE_ADDR + 12'(4 * i), $urandom(), 4'($urandom_range(15, 0)));
      read_counters();
      for (int j = 0; j < COUNTER_COUNT; j++) begin
        logic [31:0] expected;
        expected = j <= i ? 32'h0 : others[j];
        if (counter_value[j] != expected) begin
          fail($sformatf("%s %0d after clearing %s, expected %0d", counter_name[j],
                         counter_value[j], counter_name[i], expected));
        end
      end
    end

    test_axi_templates();
    test_axi_random_phases();
  endtask

  // Template load and readback while the channel's windows close. Window samples are -1 or 0
  // at WIN_SHIFT 15 and the loaded samples lie in -32 to -1, so at AVG_SHIFT 7 and the largest
  // DIST_LIMIT every update of this channel leaves its templates as loaded.
  task automatic test_axi_templates();
    localparam logic [8:0] CHANNEL = 9'd5;
    logic [95:0] loaded [2];
    logic [95:0] samples;
    logic [2:0] status;
    logic [2:0] previous;
    int events_before;
    int first_beat;
    int first_detect;
    traffic_stop();
    write_config(CTRL, 1);
    write_config(THR_MULT, 0);
    write_config(REFRACTORY, 2);
    write_config(WIN_SHIFT, 15);

    // afe_rst_n, so the next marker aborts windows that hold samples of the old WIN_SHIFT
    hold_reset(1'b0, 1'b0, 1'b1, AFE_RST_MIN_NS);
    write_config(AVG_SHIFT, 7);
    write_config(DIST_LIMIT, 1023);

    // both templates valid before any window closes
    read_template(CHANNEL, 1'b0, samples, status);
    for (int t = 0; t < 2; t++) begin
      loaded[t] = random_template(-32, -1);
      load_template(CHANNEL, t[0], 1'b1, loaded[t], previous);
      if (previous != status) begin
        fail($sformatf("load returned status %03b, expected %03b", previous, status));
      end
      status = status_after_load(status, t[0], 1'b1);
    end

    // traffic on channels 0 to 7 in frames of two words
    traffic_frame_words = 2;
    traffic_low = 1;
    traffic_high = 1023;
    traffic_restart_frame();
    traffic_on = 1'b1;
    events_before = events_on_channel[CHANNEL];
    first_beat = event_log.size();
    first_detect = detect_log.size();
    axi_random = 1'b1;
    for (int round = 0; round < 30; round++) begin
      bit template;
      repeat ($urandom_range(60, 0)) @(posedge axi_clk);
      template = $urandom_range(1, 0) == 1;
      if ($urandom_range(2, 0) == 0) begin
        bit valid;
        logic [95:0] pattern;
        valid = $urandom_range(3, 0) != 0 || status[2 - template] == 1'b0 ? 1'b1 : 1'b0;
        pattern = random_template(-32, -1);
        load_template(CHANNEL, template, valid, pattern, previous);
        if (previous != status) begin
          fail($sformatf("load returned status %03b, expected %03b", previous, status));
        end
        status = status_after_load(status, template, valid);
        loaded[template] = pattern;
      end else begin
        logic [2:0] read_status;
        read_template(CHANNEL, template, samples, read_status);
        if (read_status != status) begin
          fail($sformatf("channel %0d status %03b, expected %03b", CHANNEL, read_status, status));
        end
        if (samples != loaded[template]) begin
          fail($sformatf("channel %0d template %0d read %024h, loaded %024h", CHANNEL, template,
                         samples, loaded[template]));
        end
      end
    end
    traffic_stop();
    axi_random = 1'b0;
    for (int t = 0; t < 2; t++) begin
      read_template(CHANNEL, t[0], samples, previous);
      if (previous != status || samples != loaded[t]) begin
        fail($sformatf("channel %0d template %0d at the end: %024h status %03b", CHANNEL, t,
                       samples, previous));
      end
    end
    if (events_on_channel[CHANNEL] - events_before < 3) begin
      fail($sformatf("only %0d windows of channel %0d closed during template access",
                     events_on_channel[CHANNEL] - events_before, CHANNEL));
    end
    for (int i = first_beat; i < event_log.size(); i++) begin
      if (event_log[i][31] && event_log[i][30:22] == CHANNEL && event_log[i][20]) begin
        fail("template replaced although every distance is within the limit");
      end
    end

    check_word_strobes(first_detect, CHANNEL);
  endtask

  // Only the commanded channel waits for the sequencer. The rest of its word follows it in
  // consecutive cycles, which shows in the strobes of neighbouring channels that both detect.
  // The one cycle in which the sequencer reads state port 1 may fall between two of them, but
  // that read comes before the release, so the channel after the held one follows it at once.
  task automatic check_word_strobes(int first_detect, logic [8:0] held_channel);
    for (int i = first_detect + 1; i < detect_log.size(); i++) begin
      real spacing;
      real allowed;
      spacing = detect_time_log[i] - detect_time_log[i - 1];
      allowed = detect_log[i - 1] == held_channel ? clk_period : 2.0 * clk_period;
      if (detect_log[i] == detect_log[i - 1] + 9'd1 && detect_log[i - 1][1:0] != 2'd3
          && detect_log[i] != held_channel && spacing < 20.0 * clk_period
          && spacing > allowed + 0.01) begin
        fail($sformatf("channel %0d strobe %0.1f ns after channel %0d in the same word",
                       detect_log[i], spacing, detect_log[i - 1]));
      end
    end
  endtask

  // Template loads on channel 5 at every clk phase against frames whose words come 7 cycles
  // apart, with every sample detecting. The load's commit then waits for the earlier word to
  // leave cycle 12, and at some phase channel 5 is released just as channel 4 reaches cycle 11.
  // A command reaches clk only on axi_clk edges, so each phase is taken with the frame starting
  // in either half of axi_clk.
  task automatic test_hold_stalls();
    localparam logic [8:0] CHANNEL = 9'd5;
    int first_detect;
    bit phase_done [2][16];
    int remaining;
    logic [2:0] status;
    traffic_stop();
    write_config(CTRL, 1);
    write_config(THR_MULT, 0);
    write_config(REFRACTORY, 0);
    first_detect = detect_log.size();
    remaining = 32;
    for (int round = 0; round < 64 && remaining > 0; round++) begin
      int phase;
      bit half;
      logic [95:0] pattern;
      pattern = random_template(-32, 31);
      axi_write(TMPL_DATA0_ADDR, pattern[31:0]);
      axi_write(TMPL_DATA1_ADDR, pattern[63:32]);
      axi_write(TMPL_DATA2_ADDR, pattern[95:64]);
      rw_expected[TMPL_DATA0] = pattern[31:0];
      rw_expected[TMPL_DATA0 + 1] = pattern[63:32];
      rw_expected[TMPL_DATA0 + 2] = pattern[95:64];
      fill_samples(1, 1023);
      afe_period = 7.0 * clk_period;
      push_frame(2);
      @(posedge afe_clk iff (afe_valid && afe_data[40]));
      half = axi_clk;
      phase = 0;
      while (phase < 15 && phase_done[half][phase]) begin
        phase++;
      end
      if (!phase_done[half][phase]) begin
        phase_done[half][phase] = 1'b1;
        remaining--;
      end
      repeat (phase) @(posedge clk);
      template_command(CHANNEL, round[0], 1'b1, 1'b1, status);
      wait_afe_drained();
      afe_period = 250.0;
      repeat (40) @(posedge clk);
    end
    check_word_strobes(first_detect, CHANNEL);
  endtask

  // Register accesses at random phases of axi_clk against clk, with a writer and a reader
  int   pending_index = -1;
  logic [31:0] pending_value;

  task automatic test_axi_random_phases();
    bit writing;
    traffic_frame_words = 0;
    traffic_low = 0;
    traffic_restart_frame();
    traffic_on = 1'b1;
    axi_random = 1'b1;
    writing = 1'b1;
    fork
      begin
        for (int round = 0; round < 80; round++) begin
          int index;
          logic [31:0] value;
          logic [3:0] strb;
          index = $urandom_range(1, 0) == 0 ? $urandom_range(REFRACTORY, HP_SHIFT)
                                             : $urandom_range(TMPL_DATA0 + 2, TMPL_DATA0);
          value = $urandom();
          strb = 4'($urandom_range(15, 0));
          repeat ($urandom_range(7, 0)) @(posedge axi_clk);
          pending_value = merge_strobes(rw_expected[index], value, strb) & RW_MASK[index];
          pending_index = index;
          axi_write_strobed(RW_ADDR[index], value, strb);
          rw_expected[index] = pending_value;
          pending_index = -1;
        end
        writing = 1'b0;
      end
      begin
        while (writing) begin
          int index;
          logic [31:0] data;
          logic [31:0] snapshot;
          int pending_before;
          logic [31:0] pending_before_value;
          repeat ($urandom_range(7, 0)) @(posedge axi_clk);
          if ($urandom_range(5, 0) == 0) begin
            axi_expect(ID_ADDR, ID_VALUE, "ID at a random phase");
            continue;
          end
          index = $urandom_range(RW_COUNT - 1, 0);
          snapshot = rw_expected[index];
          pending_before = pending_index;
          pending_before_value = pending_value;
          axi_read(RW_ADDR[index], data);
          if (data != rw_expected[index] && data != snapshot
              && !(pending_before == index && data == pending_before_value)
              && !(pending_index == index && data == pending_value)) begin
            fail($sformatf("0x%03h read %08h at a random phase, expected %08h",
                           RW_ADDR[index], data, rw_expected[index]));
          end
        end
      end
    join
    traffic_stop();
    axi_random = 1'b0;
    check_config("after random phases");
  endtask

  // TEST: RESETS
  localparam logic [8:0] KEPT_CHANNEL [2] = '{9'd100, 9'd101};
  logic [95:0] kept_template [2][2];
  logic [2:0]  kept_status [2];

  task automatic random_config();
    write_config(CTRL, 1);
    for (int i = HP_SHIFT; i <= AVG_SHIFT; i++) begin
      write_config(i, $urandom());
    end
    write_config(LP_COEF, $urandom_range(4095, 256));
  endtask

  task automatic load_kept_templates();
    logic [2:0] previous;
    kept_status = '{3'b000, 3'b000};
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < 2; t++) begin
        bit valid;
        valid = k == 0 || t == 1;
        kept_template[k][t] = random_template(-32, 31);
        load_template(KEPT_CHANNEL[k], t[0], valid, kept_template[k][t], previous);
        if (previous != kept_status[k]) begin
          fail($sformatf("load returned status %03b, expected %03b", previous, kept_status[k]));
        end
        kept_status[k] = status_after_load(kept_status[k], t[0], valid);
      end
    end
  endtask

  task automatic check_kept_templates(string label, bit valid_cleared);
    logic [95:0] samples;
    logic [2:0] status;
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < 2; t++) begin
        read_template(KEPT_CHANNEL[k], t[0], samples, status);
        if (status != (valid_cleared ? 3'b000 : kept_status[k])) begin
          fail($sformatf("%s: channel %0d status %03b, expected %03b", label, KEPT_CHANNEL[k],
                         status, valid_cleared ? 3'b000 : kept_status[k]));
        end
        if (samples != kept_template[k][t]) begin
          fail($sformatf("%s: channel %0d template %0d %024h, expected %024h", label,
                         KEPT_CHANNEL[k], t, samples, kept_template[k][t]));
        end
      end
    end
    if (valid_cleared) begin
      kept_status = '{3'b000, 3'b000};
    end
  endtask

  task automatic check_counters_kept(string label, logic [31:0] snapshot [COUNTER_COUNT]);
    read_counters();
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      if (counter_value[i] < snapshot[i]) begin
        fail($sformatf("%s: %s fell from %0d to %0d", label, counter_name[i], snapshot[i],
                       counter_value[i]));
      end
    end
  endtask

  task automatic check_counters_cleared(string label);
    read_counters();
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      if (i != WORD_DROP_COUNT && counter_value[i] != 0) begin
        fail($sformatf("%s: %s is %0d", label, counter_name[i], counter_value[i]));
      end
    end
  endtask

  // Read ID in the first axi_clk cycle after a reset ends
  task automatic first_cycle_read();
    logic [31:0] data;
    logic [1:0] resp;
    bit lost;
    axi_read_timed(ID_ADDR, 0, data, resp, lost);
    if (lost || resp != OKAY || data != ID_VALUE) begin
      fail($sformatf("first read after a reset: %08h response %0d", data, resp));
    end
  endtask

  task automatic random_wait(real low_ns, real high_ns);
    #(low_ns + (high_ns - low_ns) * real'($urandom_range(1000, 0)) / 1000.0);
  endtask

  // Write and read in flight, then a reset a number of clk cycles after both were accepted
  task automatic reset_in_transfer(bit core, int step, logic [11:0] write_addr,
                                   logic [31:0] write_data, output logic [1:0] bresp,
                                   output bit blost, output bit b_before,
                                   output logic [31:0] rdata, output logic [1:0] rresp,
                                   output bit rlost, output bit r_before,
                                   output bit b_early, output bit r_early);
    int aw_start;
    int w_start;
    int ar_start;
    int b_start;
    int r_start;
    aw_start = aw_total;
    w_start = w_total;
    ar_start = ar_total;
    b_start = b_total;
    r_start = r_total;
    b_before = 1'b0;
    r_before = 1'b0;
    fork
      axi_write_timed(write_addr, write_data, 4'hF, 0, 0, bresp, blost);
      axi_read_timed(ID_ADDR, 0, rdata, rresp, rlost);
      begin
        while (aw_total == aw_start || w_total == w_start || ar_total == ar_start) begin
          @(posedge clk);
        end
        repeat (step) @(posedge clk);
        #(0.7);
        b_before = s_axi_bvalid || b_total != b_start;
        r_before = s_axi_rvalid || r_total != r_start;
        fork
          hold_reset(core, !core, 1'b0, core ? RST_MIN_NS : AXI_RST_MIN_NS);

          // responses that may still come before rst_n takes effect
          begin
            repeat (4) @(posedge axi_clk);
            #(0.1);
            b_early = s_axi_bvalid || b_total != b_start;
            r_early = s_axi_rvalid || r_total != r_start;
          end
        join
      end
    join
  endtask

  // A second rst_n 200 cycles into the sweep must start it again from row 0, so it still runs
  // 440 cycles after the second release.
  task automatic core_reset_mid_sweep();
    logic [31:0] status;
    hold_reset(1'b1, 1'b0, 1'b0, RST_MIN_NS);
    repeat (200) @(posedge clk);
    hold_reset(1'b1, 1'b0, 1'b0, RST_MIN_NS);
    expect_reset_config();
    repeat (440) @(posedge clk);
    axi_read(STATUS_ADDR, status);
    if (!status[0]) begin
      fail("state sweep ended early after rst_n in mid-sweep");
    end
    wait_sweep_done();
  endtask

  // rst_n in each cycle of a write and a read between clocks
  task automatic core_reset_steps();
    for (int step = 0; step < 14; step++) begin
      logic [1:0] bresp;
      logic [1:0] rresp;
      logic [31:0] rdata;
      logic [31:0] value;
      bit blost;
      bit rlost;
      bit b_before;
      bit r_before;
      bit b_early;
      bit r_early;
      value = $urandom() & RW_MASK[THR_MULT];
      reset_in_transfer(1'b1, step, RW_ADDR[THR_MULT], value, bresp, blost, b_before, rdata,
                        rresp, rlost, r_before, b_early, r_early);
      expect_reset_config();
      if (blost || rlost) begin
        fail($sformatf("rst_n at step %0d: transfer without a response", step));
      end

      // A response given by the fourth axi_clk edge may be OKAY, every later one is SLVERR
      if (bresp != (b_before ? OKAY : SLVERR) && !(b_early && bresp == OKAY)) begin
        fail($sformatf("rst_n at step %0d: write response %0d, expected %0d", step, bresp,
                       b_before ? OKAY : SLVERR));
      end
      if ((rresp == OKAY) ? (rdata != ID_VALUE || !(r_before || r_early))
                          : (rresp != SLVERR || rdata != 32'h0 || r_before)) begin
        fail($sformatf("rst_n at step %0d: read %08h response %0d", step, rdata, rresp));
      end

      // access in the first cycle after the reset
      value = $urandom() & RW_MASK[THR_MULT];
      fork
        first_cycle_read();
        write_config(THR_MULT, value);
      join
      if (step % 5 == 0) begin
        check_config($sformatf("after rst_n at step %0d", step));
      end
    end
  endtask

  // axi_rst_n in each cycle of a write and a read between clocks
  task automatic axi_reset_steps();
    for (int step = 0; step < 14; step++) begin
      logic [1:0] bresp;
      logic [1:0] rresp;
      logic [31:0] rdata;
      logic [31:0] value;
      logic [31:0] old_value;
      logic [31:0] data;
      bit blost;
      bit rlost;
      bit b_before;
      bit r_before;
      bit b_early;
      bit r_early;
      old_value = rw_expected[DIST_LIMIT];
      do begin
        value = $urandom() & RW_MASK[DIST_LIMIT];
      end while (value == old_value);
      reset_in_transfer(1'b0, step, RW_ADDR[DIST_LIMIT], value, bresp, blost, b_before, rdata,
                        rresp, rlost, r_before, b_early, r_early);
      if (!blost && (!b_before || bresp != OKAY)) begin
        fail($sformatf("axi_rst_n at step %0d: write response %0d", step, bresp));
      end
      if (!rlost && (!r_before || rresp != OKAY || rdata != ID_VALUE)) begin
        fail($sformatf("axi_rst_n at step %0d: read %08h response %0d", step, rdata, rresp));
      end

      // access in the first cycle after the reset, the write taken once or dropped
      axi_read(RW_ADDR[DIST_LIMIT], data);
      if (data != value && (data != old_value || !blost)) begin
        fail($sformatf("axi_rst_n at step %0d: DIST_LIMIT %0d, written %0d over %0d", step,
                       data, value, old_value));
      end
      rw_expected[DIST_LIMIT] = data;
    end
  endtask

  // A counter clear in flight at axi_rst_n: samples counted after it show that it ran at most once
  task automatic axi_reset_no_repeat();
    int words_at_reset;
    int words_at_read;
    logic [1:0] bresp;
    logic [31:0] samples;
    bit blost;
    int aw_start;
    traffic_frame_words = 128;
    traffic_on = 1'b1;
    repeat (3000) @(posedge clk);
    aw_start = aw_total;
    fork
      axi_write_timed(COUNTER_BASE_ADDR + 12'(4 * SAMPLE_COUNT), 32'h0, 4'hF, 0, 0, bresp, blost);
      begin
        while (aw_total == aw_start) begin
          @(posedge clk);
        end
        repeat ($urandom_range(6, 0)) @(posedge clk);
        words_at_reset = afe_words_sent;
        hold_reset(1'b0, 1'b1, 1'b0, 3000.0);
      end
    join
    axi_read(COUNTER_BASE_ADDR + 12'(4 * SAMPLE_COUNT), samples);
    words_at_read = afe_words_sent;
    if (int'(samples) < 4 * (words_at_read - words_at_reset) - 12) begin
      fail($sformatf("SAMPLE_COUNT %0d after a clear in flight at axi_rst_n, at least %0d expected",
                     samples, 4 * (words_at_read - words_at_reset) - 12));
    end
    traffic_frame_words = 0;
  endtask

  // afe_rst_n in each clk cycle of a word crossing, counted exactly with detection off
  task automatic afe_reset_steps();
    logic [31:0] snapshot [COUNTER_COUNT];
    int detects_before;
    traffic_stop();
    write_config(CTRL, 0);
    for (int step = 0; step < 32; step++) begin
      fill_samples(0, 1023);
      push_frame(2);
      wait_idle();
      read_counters();
      snapshot = counter_value;
      detects_before = detect_seen;
      push_words(2, 3);
      while (afe_queue.size() != 0) begin
        @(posedge afe_clk);
      end
      @(posedge afe_clk);
      repeat (step) @(posedge clk);
      #(0.3);
      hold_reset(1'b0, 1'b0, 1'b1, AFE_RST_MIN_NS);

      // Words in the cycles that release the AFE reset copy may be lost, so the frame waits
      repeat (3) @(posedge afe_clk);
      push_frame(2);
      wait_idle();
      read_counters();
      if (counter_value[SAMPLE_COUNT] - snapshot[SAMPLE_COUNT] < 12
          || counter_value[SAMPLE_COUNT] - snapshot[SAMPLE_COUNT] > 20) begin
        fail($sformatf("afe_rst_n at step %0d: %0d samples, expected 12 to 20", step,
                       counter_value[SAMPLE_COUNT] - snapshot[SAMPLE_COUNT]));
      end
      if (counter_value[FRAME_COUNT] != snapshot[FRAME_COUNT] + 1) begin
        fail($sformatf("afe_rst_n at step %0d: %0d frames, expected 1", step,
                       counter_value[FRAME_COUNT] - snapshot[FRAME_COUNT]));
      end
      if (counter_value[WORD_DROP_COUNT] != snapshot[WORD_DROP_COUNT]
          || counter_value[OVERFLOW_COUNT] != snapshot[OVERFLOW_COUNT]) begin
        fail($sformatf("afe_rst_n at step %0d: stray word dropped or overflow", step));
      end
      if (detect_seen != detects_before || counter_value[DETECT_COUNT] != snapshot[DETECT_COUNT]) begin
        fail($sformatf("afe_rst_n at step %0d: detection with detection disabled", step));
      end
    end
  endtask

  // afe_rst_n with the FIFO empty and its pointers away from zero
  task automatic afe_reset_empty_fifo();
    logic [31:0] snapshot [COUNTER_COUNT];
    int detects_before;
    int words [6] = '{1, 3, 5, 7, 9, 13};
    traffic_stop();
    write_config(CTRL, 1);
    write_config(THR_MULT, 0);
    foreach (words[i]) begin
      hold_reset(1'b0, 1'b0, 1'b1, AFE_RST_MIN_NS);
      repeat (3) @(posedge afe_clk);
      fill_samples(1, 1023);
      push_frame(words[i]);
      wait_idle();
      read_counters();
      snapshot = counter_value;
      detects_before = detect_seen;
      hold_reset(1'b0, 1'b0, 1'b1, AFE_RST_MIN_NS);
      repeat (IDLE_CYCLES) @(posedge clk);
      read_counters();
      if (counter_value[SAMPLE_COUNT] != snapshot[SAMPLE_COUNT]
          || counter_value[WORD_DROP_COUNT] != snapshot[WORD_DROP_COUNT]
          || counter_value[FRAME_COUNT] != snapshot[FRAME_COUNT]) begin
        fail($sformatf("afe_rst_n after %0d words: stray word on an empty FIFO", words[i]));
      end
      if (detect_seen != detects_before || counter_value[DETECT_COUNT] != snapshot[DETECT_COUNT]) begin
        fail($sformatf("afe_rst_n after %0d words: false detect strobe", words[i]));
      end
    end
  endtask

  // afe_rst_n while a window is half full, from cleared channel state
  task automatic afe_reset_open_window();
    localparam int CHANNEL = 6;
    logic [31:0] snapshot [COUNTER_COUNT];
    int events_before;
    write_config(CTRL, 1);
    write_config(THR_MULT, 0);
    write_config(REFRACTORY, 15);
    for (int c = 0; c < 512; c++) begin
      frame_samples[c] = 10'd0;
    end
    frame_samples[CHANNEL] = 10'd700;
    clear_channel_tallies();
    repeat (10) push_frame(2);
    push_words(0, 1);
    wait_afe_drained();
    hold_reset(1'b0, 1'b0, 1'b1, AFE_RST_MIN_NS);
    wait_idle();
    if (detects_on_channel[CHANNEL] == 0) begin
      fail("no window opened on the test channel");
    end
    read_counters();
    snapshot = counter_value;
    events_before = event_beats;
    write_config(CTRL, 0);
    repeat (30) push_frame(2);
    wait_idle();
    read_counters();
    if (counter_value[ABORT_COUNT] != snapshot[ABORT_COUNT] + 1) begin
      fail($sformatf("ABORT_COUNT rose by %0d for one half-full window",
                     counter_value[ABORT_COUNT] - snapshot[ABORT_COUNT]));
    end
    if (event_beats != events_before || counter_value[EVENT_COUNT] != snapshot[EVENT_COUNT]) begin
      fail("event from a window open across afe_rst_n");
    end
  endtask

  task automatic test_resets();
    logic [31:0] snapshot [COUNTER_COUNT];
    logic [95:0] samples;
    logic [95:0] loaded;
    logic [2:0] status;
    logic [31:0] data;
    bit present;
    string replay;
    replay = "frames";
    void'($value$plusargs("case=%s", replay));
    reset_block();
    watchdog_ns = 8.0e6;

    // random start state
    random_config();
    load_kept_templates();
    ready_percent = 70;
    traffic_on = 1'b1;
    random_wait(20000.0, 60000.0);

    // axi_rst_n alone in mid-traffic keeps configuration, counters and templates
    read_counters();
    snapshot = counter_value;
    random_wait(0.0, 300.0);
    hold_reset(1'b0, 1'b1, 1'b0, AXI_RST_MIN_NS);
    first_cycle_read();
    check_config("after axi_rst_n");
    check_counters_kept("after axi_rst_n", snapshot);
    check_kept_templates("after axi_rst_n", 1'b0);

    // axi_rst_n in each cycle of a transfer
    axi_reset_steps();

    // axi_rst_n with a write in flight, never repeated
    axi_reset_no_repeat();
    check_config("after axi_rst_n with a write in flight");

    // afe_rst_n alone in mid-traffic keeps configuration, counters, frame count and templates
    traffic_on = 1'b1;
    random_wait(5000.0, 40000.0);
    read_counters();
    snapshot = counter_value;
    hold_reset(1'b0, 1'b0, 1'b1, AFE_RST_MIN_NS);
    first_cycle_read();
    check_config("after afe_rst_n");
    check_counters_kept("after afe_rst_n", snapshot);
    check_kept_templates("after afe_rst_n", 1'b0);

    // afe_rst_n in each cycle of a word crossing
    afe_reset_steps();

    // afe_rst_n with the FIFO empty and its pointers away from zero
    afe_reset_empty_fifo();

    // rst_n with a read and a write accepted, in each cycle of the transfer
    core_reset_steps();

    // rst_n in the middle of a state sweep
    core_reset_mid_sweep();

    // rst_n alone in mid-traffic clears configuration, counters and template valid bits
    random_config();
    traffic_on = 1'b1;
    random_wait(10000.0, 40000.0);
    random_wait(0.0, 250.0);
    hold_reset(1'b1, 1'b0, 1'b0, RST_MIN_NS);
    expect_reset_config();
    traffic_restart_frame();
    fork
      first_cycle_read();
      begin
        random_wait(1500.0, 4500.0);
        traffic_on = 1'b0;
      end
    join
    wait_sweep_done();
    wait_idle();
    check_config("after rst_n");
    check_counters_cleared("after rst_n");
    check_kept_templates("after rst_n", 1'b1);

    // first frames after the sweep, channel by channel against the model
    clear_counters();
    ready_percent = 100;
    run_vector_case(replay);
    watchdog_ns = $realtime + 3.0e6;
    load_kept_templates();

    // all resets together in mid-traffic
    random_config();
    ready_percent = 70;
    traffic_on = 1'b1;
    random_wait(5000.0, 20000.0);
    hold_reset(1'b1, 1'b1, 1'b1, RST_MIN_NS);
    expect_reset_config();
    traffic_restart_frame();

    // template load during the sweep, which reads the cleared status
    loaded = random_template(-32, 31);
    fork
      begin
        axi_write(TMPL_DATA0_ADDR, loaded[31:0]);
        axi_write(TMPL_DATA1_ADDR, loaded[63:32]);
        axi_write(TMPL_DATA2_ADDR, loaded[95:64]);
        axi_read(STATUS_ADDR, data);
        if (!data[0]) begin
          fail("STATUS shows no sweep right after rst_n");
        end
        template_command(KEPT_CHANNEL[0], 1'b0, 1'b1, 1'b1, status);
        axi_read(STATUS_ADDR, data);
        if (data[0]) begin
          fail("template command done while the sweep runs");
        end
        if (status != 3'b000) begin
          fail($sformatf("load during the sweep read status %03b, expected the cleared 000",
                         status));
        end
      end
      begin
        random_wait(1000.0, 3000.0);
        traffic_on = 1'b0;
      end
    join
    rw_expected[TMPL_DATA0] = loaded[31:0];
    rw_expected[TMPL_DATA0 + 1] = loaded[63:32];
    rw_expected[TMPL_DATA0 + 2] = loaded[95:64];
    wait_sweep_done();
    wait_idle();
    kept_template[0][0] = loaded;
    kept_status = '{3'b011, 3'b000};
    check_kept_templates("load during the sweep", 1'b0);
    check_config("after all resets");
    check_counters_cleared("after all resets");

    // afe_rst_n while a window is half full
    ready_percent = 100;
    afe_reset_open_window();
  endtask

  // Configuration as pairs of register index and value
  task automatic configure(int settings [$]);
    for (int i = 0; i + 1 < settings.size(); i += 2) begin
      write_config(settings[i], settings[i + 1]);
    end
  endtask

  // TEST: TEMPLATE ROUNDING
  // At HP_SHIFT 0 and LP_COEF 4095 the window sample is the first difference of the input, so
  // the noise on one input sample moves two window samples by up to 2 each.
  localparam int SPIKE_SHAPE [20] = '{4, 12, 25, 48, 56, 50, 37, 25, 16, 10, 6, 3, 1, 0, 0, 0, 0,
                                      0, 0, 0};

  function automatic int magnitude_of(int value);
    return value < 0 ? -value : value;
  endfunction

  // Segment of a closing window that the matcher takes, and the model template after it
  function automatic logic [95:0] model_match(int window [20], bit template_valid,
                                              inout logic [95:0] template_samples);
    logic [95:0] segment;
    int peak;
    int start;
    int best;
    peak = 0;
    for (int k = 1; k < 20; k++) begin
      if (magnitude_of(window[k]) > magnitude_of(window[peak])) begin
        peak = k;
      end
    end
    start = peak - int'(rw_expected[TMPL_PEAK]);
    start = start > 3 ? 3 : start;

    if (!template_valid) begin
      segment = model_segment(window, start, 0);
      template_samples = segment;
      return segment;
    end
    segment = model_segment(window, start, -1);
    best = model_distance(segment, template_samples);
    for (int o = 0; o <= 1; o++) begin
      if (model_distance(model_segment(window, start, o), template_samples) < best) begin
        segment = model_segment(window, start, o);
        best = model_distance(segment, template_samples);
      end
    end
    template_samples = model_average(template_samples, segment, int'(rw_expected[AVG_SHIFT]));
    return segment;
  endfunction

  // Sample j of a template or segment
  function automatic int template_sample(logic [95:0] samples, int j);
    return int'($signed(samples[6 * j +: 6]));
  endfunction

  task automatic test_template_rounding();
    localparam int CHANNEL = 2;
    localparam int SPIKES = 70;
    localparam int BASELINE = 500;
    localparam int GAP = 16;
    real segment_sum [16];
    logic [95:0] expected;
    logic [95:0] samples;
    logic [2:0] status;
    int first_beat;
    int headers;
    real bias;
    real worst;
    string deviations;
    reset_block();
    model_clear();
    watchdog_ns = $realtime + 2.0e6;
    configure('{HP_SHIFT, 0, LP_COEF, 4095, WIN_SHIFT, 6,
                TMPL_PEAK, 3, DIST_LIMIT, 1023, AVG_SHIFT, 3,
                THR_MULT, 0, REFRACTORY, 15});
    for (int c = 0; c < 512; c++) begin
      frame_samples[c] = 10'd0;
    end
    foreach (segment_sum[j]) begin
      segment_sum[j] = 0.0;
    end

    // baseline with detection off
    frame_samples[CHANNEL] = 10'(BASELINE);
    repeat (8) begin
      int window;
      void'(model_sample(CHANNEL, BASELINE, window));
      push_frame(1);
    end
    wait_idle();
    write_config(CTRL, 1);

    // spikes in frames of one word, the segments from the model
    first_beat = event_log.size();
    for (int spike = 0; spike < SPIKES; spike++) begin
      int window [20];
      logic [95:0] segment;
      for (int k = 0; k < 20 + GAP; k++) begin
        int sample;
        int value;
        bit detect;
        sample = BASELINE;
        if (k < 20) begin
          sample += SPIKE_SHAPE[k];
        end
        if (k >= 1 && k <= 15) begin
          sample += int'($urandom_range(4, 0)) - 2;
        end
        detect = model_sample(CHANNEL, sample, value);
        if (k < 20) begin
          window[k] = value;
        end
        if (k == 0 && !detect) begin
          fail("template rounding: the model detects no spike at its first sample");
        end
        frame_samples[CHANNEL] = 10'(sample);
        push_frame(1);
      end
      segment = model_match(window, spike != 0, expected);
      for (int j = 0; j < 16; j++) begin
        segment_sum[j] += real'(template_sample(segment, j));
      end
    end
    wait_idle();

    // one event per spike, all on template 0
    headers = 0;
    for (int i = first_beat; i < event_log.size(); i++) begin
      if (event_log[i][31]) begin
        headers++;
        if (event_log[i][30:22] != 9'(CHANNEL) || event_log[i][21]) begin
          fail($sformatf("template rounding: event header %08h, expected channel %0d template 0",
                         event_log[i], CHANNEL));
        end
      end
    end
    if (headers != SPIKES) begin
      fail($sformatf("template rounding: %0d events for %0d spikes", headers, SPIKES));
    end

    // template against the mean of the segments that updated it
    read_template(CHANNEL, 1'b0, samples, status);
    if (status != 3'b010) begin
      fail($sformatf("template rounding: status %03b, expected 010", status));
    end
    bias = 0.0;
    worst = 0.0;
    deviations = "";
    for (int j = 0; j < 16; j++) begin
      real deviation;
      deviation = real'(template_sample(samples, j)) - segment_sum[j] / real'(SPIKES);
      bias += deviation / 16.0;
      worst = deviation < -worst ? -deviation : deviation > worst ? deviation : worst;
      deviations = {deviations, $sformatf(" %0.2f", deviation)};
    end
    note($sformatf("template rounding: template 0 minus segment mean:%s", deviations));

    // A running average rounded to nearest moves only when a segment sample is at least half a
    // step away, so one sample can sit up to 3 units off the mean, but the average over the
    // template is unbiased.
    if (bias < -1.0 || bias > 1.0) begin
      fail($sformatf("template rounding: template 0 is %0.2f units off the mean of its segments on average, at most 1 expected",
                     bias));
    end
    if (worst > 3.0) begin
      fail($sformatf("template rounding: a template sample is %0.2f units off the mean of its segments, at most 3 expected",
                     worst));
    end
    if (samples != expected) begin
      fail($sformatf("template rounding: template 0 %024h, the specification gives %024h", samples,
                     expected));
    end

    average_rise();
  endtask

  // Template of zeros against segments of 20 at AVG_SHIFT 5. A step rounded to nearest stops
  // within 16 of the segment, while one rounded toward minus infinity never starts.
  task automatic average_rise();
    localparam int CHANNEL = 1;
    localparam int SPIKES = 8;
    localparam int LEVEL = 20;
    localparam int GAP = 16;
    logic [95:0] expected;
    logic [95:0] segment;
    logic [95:0] samples;
    logic [2:0] status;
    reset_block();
    model_clear();
    configure('{CTRL, 1, HP_SHIFT, 15, LP_COEF, 4095,
                WIN_SHIFT, 6, TMPL_PEAK, 0, DIST_LIMIT, 1023,
                AVG_SHIFT, 5, THR_MULT, 0, REFRACTORY, 15});
    expected = '0;
    load_template(CHANNEL, 1'b0, 1'b1, expected, status);
    for (int c = 0; c < 512; c++) begin
      frame_samples[c] = 10'd0;
    end

    // spikes of a steady level
    for (int spike = 0; spike < SPIKES; spike++) begin
      int window [20];
      for (int k = 0; k < 20 + GAP; k++) begin
        int value;
        frame_samples[CHANNEL] = k < 20 ? 10'(LEVEL) : 10'd0;
        void'(model_sample(CHANNEL, int'(frame_samples[CHANNEL]), value));
        if (k < 20) begin
          window[k] = value;
        end
        push_frame(1);
      end
      segment = model_match(window, 1'b1, expected);
    end
    wait_idle();

    read_template(CHANNEL, 1'b0, samples, status);
    for (int j = 0; j < 16; j++) begin
      int distance;
      distance = template_sample(segment, j) - template_sample(samples, j);
      if (distance < -16 || distance > 16) begin
        fail($sformatf("average rise: template sample %0d is %0d after %0d segments of %0d, a step rounded to nearest stops within 16",
                       j, template_sample(samples, j), SPIKES, template_sample(segment, j)));
      end
    end
    if (samples != expected) begin
      fail($sformatf("average rise: template 0 %024h, the specification gives %024h", samples,
                     expected));
    end
  endtask

  // TEST: HIGH-PASS ROUNDING
  // A steady input of 500 from a cleared baseline. Rounded to nearest, the baseline step stops
  // when the high-pass output is below 2 ** (HP_SHIFT - 1), 512 or 8 sample units at HP_SHIFT 10.
  // A new template copies the window samples of that residue, so the readback shows it.
  task automatic test_highpass_rounding();
    localparam int CHANNEL = 9;
    localparam int LEVEL = 500;
    localparam int SETTLE_FRAMES = 5000;
    localparam int RESIDUE_LIMIT = 8;
    logic [95:0] samples;
    logic [2:0] status;
    int window;
    reset_block();
    model_clear();
    watchdog_ns = $realtime + 4.0e6;
    configure('{HP_SHIFT, 10, LP_COEF, 4095, WIN_SHIFT, 6,
                TMPL_PEAK, 0, THR_MULT, 0, REFRACTORY, 15});
    for (int c = 0; c < 512; c++) begin
      frame_samples[c] = 10'd0;
    end
    frame_samples[CHANNEL] = 10'(LEVEL);

    // baseline settles with detection off, frames of four words
    afe_period = 80.0;
    repeat (SETTLE_FRAMES) begin
      void'(model_sample(CHANNEL, LEVEL, window));
      push_frame(4);
    end
    wait_afe_drained();
    afe_period = 250.0;
    wait_idle();
    note($sformatf("high-pass rounding: model residue %0d in 1/64 sample, window sample %0d",
                   (LEVEL << 6) - model_base[CHANNEL], window));

    // the residue opens a window at once
    write_config(CTRL, 1);
    repeat (24) begin
      void'(model_sample(CHANNEL, LEVEL, window));
      push_frame(4);
    end
    wait_idle();
    read_template(CHANNEL, 1'b0, samples, status);
    if (status != 3'b010) begin
      fail($sformatf("high-pass rounding: status %03b, expected 010 from a new template", status));
    end
    for (int j = 0; j < 16; j++) begin
      if (template_sample(samples, j) < 0 || template_sample(samples, j) > RESIDUE_LIMIT) begin
        fail($sformatf("high-pass rounding: window sample %0d of a steady input of %0d reads %0d, at most %0d expected",
                       j, LEVEL, template_sample(samples, j), RESIDUE_LIMIT));
      end
      if (template_sample(samples, j) != window) begin
        fail($sformatf("high-pass rounding: window sample %0d reads %0d, the specification gives %0d",
                       j, template_sample(samples, j), window));
      end
    end
  endtask

  // TEST: SKIPPED WINDOWS
  // Every sample at 20 detects at THR_MULT 0 and HP_SHIFT 15, and 0 never does
  task automatic skipped_window_config();
    configure('{CTRL, 1, HP_SHIFT, 15, LP_COEF, 4095, WIN_SHIFT, 6, THR_MULT, 0, REFRACTORY, 15});
    for (int c = 0; c < 512; c++) begin
      frame_samples[c] = 10'd0;
    end
  endtask

  function automatic int events_between(int first_channel, int last_channel);
    int total;
    total = 0;
    for (int c = first_channel; c <= last_channel; c++) begin
      total += events_on_channel[c];
    end
    return total;
  endfunction

  task automatic test_skipped_windows();
    logic [31:0] snapshot [COUNTER_COUNT];
    int first_detect;
    int first_beat;
    reset_block();
    watchdog_ns = $realtime + 2.0e6;
    skipped_window_config();
    clear_channel_tallies();

    // a full frame opens all eight windows, on channels 100 to 107
    for (int c = 100; c <= 107; c++) begin
      frame_samples[c] = 10'd20;
    end
    first_detect = detect_log.size();
    push_frame(128);
    wait_idle();
    if (detect_log.size() - first_detect != 8 || detect_log[first_detect] != 9'd100) begin
      fail($sformatf("skipped windows: %0d strobes from the full frame, expected 8 on channels 100 to 107",
                     detect_log.size() - first_detect));
    end
    read_counters();
    snapshot = counter_value;

    // frames of four words with every channel detecting
    for (int c = 0; c < 512; c++) begin
      frame_samples[c] = c < 16 ? 10'd20 : 10'd0;
    end
    first_beat = event_log.size();
    afe_period = 80.0;
    repeat (600) push_frame(4);
    wait_afe_drained();
    afe_period = 250.0;
    wait_idle();
    read_counters();
    note($sformatf("skipped windows: %0d strobes, %0d events, %0d missed captures, %0d aborted",
                   counter_value[DETECT_COUNT] - snapshot[DETECT_COUNT],
                   counter_value[EVENT_COUNT] - snapshot[EVENT_COUNT],
                   counter_value[MISSED_CAPTURE_COUNT] - snapshot[MISSED_CAPTURE_COUNT],
                   counter_value[ABORT_COUNT] - snapshot[ABORT_COUNT]));
    if (counter_value[ABORT_COUNT] - snapshot[ABORT_COUNT] != 8) begin
      fail($sformatf("skipped windows: ABORT_COUNT rose by %0d, expected 8 for the windows of channels 100 to 107, which the short frames skip",
                     counter_value[ABORT_COUNT] - snapshot[ABORT_COUNT]));
    end
    if (events_between(100, 107) != 0) begin
      fail($sformatf("skipped windows: %0d events from channels 100 to 107", events_between(100, 107)));
    end
    if (events_between(0, 15) == 0) begin
      fail("skipped windows: no event from channels 0 to 15 in 600 short frames");
    end
    if (counter_value[EVENT_COUNT] - snapshot[EVENT_COUNT] != (event_log.size() - first_beat) / 2) begin
      fail($sformatf("skipped windows: EVENT_COUNT rose by %0d, %0d events received",
                     counter_value[EVENT_COUNT] - snapshot[EVENT_COUNT],
                     (event_log.size() - first_beat) / 2));
    end

    single_short_frame();
  endtask

  // One frame of 12 words among frames of 26 skips channels 100 to 103, whose windows are open,
  // while channel 5 keeps its window
  task automatic single_short_frame();
    logic [31:0] snapshot [COUNTER_COUNT];
    reset_block();
    skipped_window_config();
    clear_channel_tallies();
    read_counters();
    snapshot = counter_value;
    frame_samples[5] = 10'd20;
    for (int c = 100; c <= 103; c++) begin
      frame_samples[c] = 10'd20;
    end
    afe_period = 80.0;
    push_frame(26);
    for (int c = 100; c <= 103; c++) begin
      frame_samples[c] = 10'd0;
    end
    push_frame(12);
    repeat (24) push_frame(26);
    wait_afe_drained();
    afe_period = 250.0;
    wait_idle();
    read_counters();
    if (detects_on_channel[100] != 1 || detects_on_channel[5] == 0) begin
      fail("single short frame: no window opened on channels 5 and 100");
    end
    if (counter_value[ABORT_COUNT] - snapshot[ABORT_COUNT] != 4) begin
      fail($sformatf("single short frame: ABORT_COUNT rose by %0d, expected 4 for the windows of channels 100 to 103",
                     counter_value[ABORT_COUNT] - snapshot[ABORT_COUNT]));
    end
    if (events_between(100, 103) != 0) begin
      fail($sformatf("single short frame: %0d events from windows spliced across the skipped samples of channels 100 to 103",
                     events_between(100, 103)));
    end
    if (events_on_channel[5] == 0) begin
      fail("single short frame: no event from channel 5, which every frame delivers");
    end
  endtask

  // TEST: CORE RESET PHASES
  // rst_n falls between axi_clk edges, with the bus idle or a read address raised just before
  task automatic test_core_reset_phases();
    real phases [6] = '{1.3, 5.1, 10.0, 14.9, 18.1, 23.9};
    reset_block();
    watchdog_ns = $realtime + 1.0e6;
    axi_edge_check = 1'b1;
    for (int i = 0; i < 2 * $size(phases); i++) begin
      bit reading;
      real phase;
      reading = i % 2 == 1;
      phase = phases[i / 2];
      @(posedge axi_clk);
      if (reading) begin
        #(phase - 0.5);
        s_axi_araddr = ID_ADDR;
        s_axi_arvalid = 1'b1;
        #(0.5);
      end else begin
        #(phase);
      end
      rst_n = 1'b0;
      fork
        begin
          #(RST_MIN_NS);
          rst_n = 1'b1;
        end
        if (reading) begin
          read_across_core_reset(phase);
        end
      join
      expect_reset_config();
      wait_sweep_done();
    end
    axi_edge_check = 1'b0;
  endtask

  // A read accepted after rst_n falls ends with one SLVERR response
  task automatic read_across_core_reset(real phase);
    int cycles;
    int responses;
    bit in_reset;
    cycles = 0;
    do begin
      @(posedge axi_clk);
      cycles++;
    end while (!s_axi_arready && cycles < AXI_TIMEOUT);
    in_reset = !rst_n;
    if (!s_axi_arready) begin
      fail($sformatf("rst_n %0.1f ns after an axi_clk edge: read address never accepted", phase));
      return;
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;

    cycles = 0;
    do begin
      @(posedge axi_clk);
      cycles++;
    end while (!s_axi_rvalid && cycles < AXI_TIMEOUT);
    if (!s_axi_rvalid) begin
      fail($sformatf("rst_n %0.1f ns after an axi_clk edge: no read response", phase));
    end else if (in_reset && (s_axi_rresp != SLVERR || s_axi_rdata != 32'h0)) begin
      fail($sformatf("rst_n %0.1f ns after an axi_clk edge: read accepted in reset answered %0d with %08h, expected SLVERR with 0",
                     phase, s_axi_rresp, s_axi_rdata));
    end else if (!in_reset && (s_axi_rresp != OKAY || s_axi_rdata != ID_VALUE)) begin
      fail($sformatf("rst_n %0.1f ns after an axi_clk edge: read accepted after the release answered %0d with %08h",
                     phase, s_axi_rresp, s_axi_rdata));
    end

    // no second response
    responses = 1;
    repeat (40) begin
      @(posedge axi_clk);
      responses += int'(s_axi_rvalid);
    end
    if (responses != 1) begin
      fail($sformatf("rst_n %0.1f ns after an axi_clk edge: %0d read responses for one address",
                     phase, responses));
    end
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  // TEST: AFE RESET PHASES
  // afe_rst_n at several phases of clk while words queue in the FIFO. Every sample detects, so
  // the strobes must show a prefix of the stream and then whole frames from a later marker.
  task automatic test_afe_reset_phases();
    localparam int FRAMES = 6;
    localparam int WORDS = 8;
    real phases [8] = '{0.9, 2.3, 3.9, 5.6, 7.1, 8.7, 10.2, 11.8};
    reset_block();
    watchdog_ns = $realtime + 1.0e6;
    configure('{CTRL, 1, HP_SHIFT, 15, LP_COEF, 4095, THR_MULT, 0, REFRACTORY, 0});
    for (int c = 0; c < 512; c++) begin
      frame_samples[c] = 10'(1 + c % 31);
    end
    foreach (phases[i]) begin
      logic [31:0] snapshot [COUNTER_COUNT];
      int first_detect;
      read_counters();
      snapshot = counter_value;
      first_detect = detect_log.size();

      // reset in mid-stream
      clk_edge_check = 1'b1;
      afe_period = 60.0;
      repeat (FRAMES) push_frame(WORDS);
      repeat (6 + i) @(posedge afe_clk);
      @(posedge clk);
      #(phases[i]);
      afe_rst_n = 1'b0;
      #(AFE_RST_MIN_NS);
      afe_rst_n = 1'b1;
      wait_afe_drained();
      afe_period = 250.0;
      wait_idle();
      clk_edge_check = 1'b0;

      read_counters();
      check_resync_stream($sformatf("afe_rst_n %0.1f ns after a clk edge", phases[i]), snapshot,
                          first_detect, FRAMES, 4 * WORDS);
    end
  endtask

  task automatic check_resync_stream(string label, logic [31:0] snapshot [COUNTER_COUNT],
                                     int first_detect, int frames, int channels);
    int received;
    int cut;
    int resumed;
    received = detect_log.size() - first_detect;

    // a prefix of the stream, then whole frames from a later marker to the end
    cut = 0;
    while (cut < received && cut < frames * channels
           && detect_log[first_detect + cut] == 9'(cut % channels)) begin
      cut++;
    end
    resumed = -1;
    for (int split = cut; split >= 0 && resumed < 0; split--) begin
      for (int frame = (split + channels - 1) / channels; frame < frames; frame++) begin
        bit same;
        same = received - split == (frames - frame) * channels;
        for (int k = split; same && k < received; k++) begin
          same = detect_log[first_detect + k] == 9'((k - split) % channels);
        end
        if (same) begin
          resumed = frame;
          cut = split;
          break;
        end
      end
    end
    if (resumed < 0) begin
      string channels_seen;
      channels_seen = "";
      for (int k = 0; k < received; k++) begin
        channels_seen = {channels_seen, $sformatf(" %0d", detect_log[first_detect + k])};
      end
      fail($sformatf("%s: %0d strobes are not a prefix of the stream and then whole frames:%s",
                     label, received, channels_seen));
      return;
    end

    // counters of the samples taken
    if (counter_value[SAMPLE_COUNT] - snapshot[SAMPLE_COUNT] != received
        || counter_value[DETECT_COUNT] - snapshot[DETECT_COUNT] != received
        || counter_value[FRAME_COUNT] - snapshot[FRAME_COUNT]
           != (cut + channels - 1) / channels + frames - resumed) begin
      fail($sformatf("%s: %0d samples, %0d detections and %0d frames for %0d strobes from frame %0d on",
                     label, counter_value[SAMPLE_COUNT] - snapshot[SAMPLE_COUNT],
                     counter_value[DETECT_COUNT] - snapshot[DETECT_COUNT],
                     counter_value[FRAME_COUNT] - snapshot[FRAME_COUNT], received, resumed));
    end
  endtask

  // TEST: AXI RESET PHASES
  // axi_rst_n at steps of 3.2 ns from the edge that accepts a transfer, so it lands while the
  // request crosses to clk, while the clk side makes it and while the response comes back
  task automatic test_axi_reset_phases();
    localparam logic [8:0] CHANNEL = 9'd37;
    reset_block();
    watchdog_ns = $realtime + 2.0e6;
    clk_edge_check = 1'b1;
    for (int step = 0; step < 20; step++) begin
      real offset;
      offset = 0.9 + 3.2 * real'(step);
      axi_reset_write(offset);
      axi_reset_command(CHANNEL, offset);
      axi_reset_read(offset);
    end
    clk_edge_check = 1'b0;
    check_config("after axi_rst_n at every step");
  endtask

  // axi_rst_n offset ns after the edge that accepts the address, or address and data
  task automatic axi_reset_after_accept(bit write, int aw_start, int w_start, int ar_start,
                                        real offset);
    realtime accept_time;
    do begin
      @(posedge axi_clk);
      #(0.05);
    end while (write ? aw_total == aw_start || w_total == w_start : ar_total == ar_start);
    accept_time = axi_edge_time;
    #(accept_time + offset - $realtime);
    axi_rst_n = 1'b0;
    axi_reset_count++;
    #(AXI_RST_MIN_NS);
    axi_rst_n = 1'b1;
  endtask

  // Every byte of the register changes, so a write made in part shows
  task automatic axi_reset_write(real offset);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] resp;
    bit lost;
    int aw_start;
    int w_start;
    old_value = rw_expected[TMPL_DATA0 + 1];
    value = old_value ^ {4{8'($urandom_range(255, 1))}};
    aw_start = aw_total;
    w_start = w_total;
    fork
      axi_write_timed(RW_ADDR[TMPL_DATA0 + 1], value, 4'hF, 0, 0, resp, lost);
      axi_reset_after_accept(1'b1, aw_start, w_start, 0, offset);
    join
    axi_read(RW_ADDR[TMPL_DATA0 + 1], data);
    if (data != value && data != old_value) begin
      fail($sformatf("axi_rst_n %0.1f ns after a write was accepted: TMPL_DATA1 %08h, written %08h over %08h",
                     offset, data, value, old_value));
    end else if (!lost && data != value) begin
      fail($sformatf("axi_rst_n %0.1f ns after a write was accepted: answered %0d but not written",
                     offset, resp));
    end
    rw_expected[TMPL_DATA0 + 1] = data;
  endtask

  // A load returns the status before it, so a load made twice returns the status of the first
  task automatic axi_reset_command(logic [8:0] channel, real offset);
    logic [95:0] old_template;
    logic [95:0] pattern;
    logic [95:0] samples;
    logic [31:0] reply;
    logic [2:0] status;
    logic [1:0] resp;
    bit lost;
    int aw_start;
    int w_start;

    // template 0 invalid, template 1 valid and newer
    old_template = random_template(-32, 31);
    load_template(channel, 1'b0, 1'b0, old_template, status);
    load_template(channel, 1'b1, 1'b1, random_template(-32, 31), status);
    read_template(channel, 1'b1, samples, status);
    if (status != 3'b100) begin
      fail($sformatf("axi_rst_n %0.1f ns after a command: status %03b before it, expected 100",
                     offset, status));
    end
    pattern = random_template(-32, 31);
    axi_write(TMPL_DATA0_ADDR, pattern[31:0]);
    axi_write(TMPL_DATA1_ADDR, pattern[63:32]);
    axi_write(TMPL_DATA2_ADDR, pattern[95:64]);

    // load of template 0, valid
    aw_start = aw_total;
    w_start = w_total;
    fork
      axi_write_timed(TMPL_CMD_ADDR, {11'd0, 1'b1, 3'd0, 1'b1, 3'd0, 1'b0, 3'd0, channel}, 4'hF,
                      0, 0, resp, lost);
      axi_reset_after_accept(1'b1, aw_start, w_start, 0, offset);
    join
    wait_template_done(reply);
    if (reply[2:0] != 3'b100) begin
      fail($sformatf("axi_rst_n %0.1f ns after a load was accepted: TMPL_STATUS %03b, the load ran twice",
                     offset, reply[2:0]));
    end
    read_template(channel, 1'b0, samples, status);
    if (status == 3'b111 ? samples != pattern : status != 3'b100 || samples != old_template) begin
      fail($sformatf("axi_rst_n %0.1f ns after a load was accepted: template 0 %024h status %03b",
                     offset, samples, status));
    end else if (!lost && status != 3'b111) begin
      fail($sformatf("axi_rst_n %0.1f ns after a load was accepted: answered %0d but not loaded",
                     offset, resp));
    end
  endtask

  task automatic axi_reset_read(real offset);
    logic [31:0] data;
    logic [1:0] resp;
    bit lost;
    int ar_start;
    ar_start = ar_total;
    fork
      axi_read_timed(ID_ADDR, 0, data, resp, lost);
      axi_reset_after_accept(1'b0, 0, 0, ar_start, offset);
    join
    if (!lost && (resp != OKAY || data != ID_VALUE)) begin
      fail($sformatf("axi_rst_n %0.1f ns after a read was accepted: %08h response %0d", offset,
                     data, resp));
    end
    axi_expect(ID_ADDR, ID_VALUE, "first read after axi_rst_n");
  endtask

  // TEST: CORE RESET ORDER
  // rst_n falls at phases across one axi_clk cycle while an event waits at the port with
  // event_ready low, and AW, W and AR are raised from the first axi_clk edge after the fall. No
  // request may be taken at an axi_clk edge after the clk edge at which event_valid falls.
  task automatic test_core_reset_order();
    localparam int CHANNEL = 3;
    real phases [$];

    // The first pair puts the fall 50 ps to either side of an axi_clk edge and the second to
    // either side of the clk edge between, so a synchroniser takes it at that edge or one later
    phases = '{0.05, 25.55, 12.75, 12.85};
    for (int slot = 0; slot < 8; slot++) begin
      phases.push_back(3.2 * real'(slot) + 0.1 + real'($urandom_range(300, 0)) / 100.0);
    end

    reset_block();
    watchdog_ns = $realtime + 1.0e6;
    ready_percent = 0;
    axi_edge_check = 1'b1;
    foreach (phases[i]) begin
      string label;
      logic [31:0] value;
      label = $sformatf("rst_n %0.2f ns after an axi_clk edge", phases[i]);
      stall_event(CHANNEL);
      if (!event_valid) begin
        fail($sformatf("%s: no event waiting at the port", label));
        continue;
      end

      // fall at the phase
      @(posedge axi_clk);
      #(phases[i]);
      rst_n = 1'b0;
      fork
        begin
          #(RST_MIN_NS);
          rst_n = 1'b1;
        end
        requests_across_core_reset(label);
      join
      expect_reset_config();

      // first accesses after the release
      value = $urandom() & RW_MASK[DIST_LIMIT];
      fork
        first_cycle_read();
        write_config(DIST_LIMIT, value);
      join
      wait_sweep_done();
      axi_expect(RW_ADDR[DIST_LIMIT], rw_expected[DIST_LIMIT], label);
    end
    axi_edge_check = 1'b0;
    ready_percent = 100;
    check_config("after rst_n at every phase");
  endtask

  // One event from cleared channel state, held at the port while event_ready is low
  task automatic stall_event(int channel);
    write_config(CTRL, 1);
    for (int c = 0; c < 512; c++) begin
      frame_samples[c] = 10'd0;
    end
    frame_samples[channel] = 10'd1000;
    push_frame(2);
    frame_samples[channel] = 10'd0;
    repeat (24) push_frame(2);
    wait_idle();
  endtask

  // AW, W and AR from the first axi_clk edge after rst_n falls, until rst_n is released and each
  // request taken has its one SLVERR response. A request whose ready stays low for four axi_clk
  // edges is withdrawn, except the other half of a write whose address or data was taken.
  task automatic requests_across_core_reset(string label);
    string name [3] = '{"AW", "W", "AR"};
    int seen [3];
    int total [3];
    int taken_edge [3];
    int low_edges [3];
    bit raised [3];
    bit ready [3];
    bit started;
    int edge_index;
    int event_edge;
    int b_seen;
    int r_seen;
    int b_count;
    int r_count;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    seen = '{aw_total, w_total, ar_total};
    taken_edge = '{0, 0, 0};
    low_edges = '{0, 0, 0};
    raised = '{1'b0, 1'b0, 1'b0};
    ready = '{1'b0, 1'b0, 1'b0};
    started = 1'b0;
    edge_index = 0;
    event_edge = 0;
    b_seen = b_total;
    r_seen = r_total;
    b_count = 0;
    r_count = 0;

    // Edges are counted from the first clk edge after the fall
    while (!rst_n || !started || raised[0] || raised[1] || raised[2]
           || (taken_edge[0] != 0 && taken_edge[1] != 0 && b_count == 0)
           || (taken_edge[2] != 0 && r_count == 0)) begin
      @(posedge clk);
      #(0.05);
      edge_index++;
      if (edge_index > 400) begin
        fail($sformatf("%s: requests or responses still open", label));
        break;
      end
      if (event_edge == 0 && !event_valid) begin
        event_edge = edge_index;
      end

      // handshakes at an axi_clk edge, seen through the protocol monitor's counts
      if (axi_clk) begin
        string taken;
        taken = "";
        total = '{aw_total, w_total, ar_total};
        for (int k = 0; k < 3; k++) begin
          if (total[k] != seen[k]) begin
            taken_edge[k] = edge_index;
            taken = {taken, " ", name[k]};
          end
          low_edges[k] = raised[k] && !ready[k] ? low_edges[k] + 1 : 0;
        end
        seen = total;
        if (taken != "" && event_edge != 0 && !rst_n) begin
          fail($sformatf("%s:%s taken at clk edge %0d, after event_valid fell at clk edge %0d",
                         label, taken, edge_index, event_edge));
        end
        if (b_total != b_seen) begin
          b_count++;
          if (bresp != SLVERR) begin
            fail($sformatf("%s: write taken after the fall answered %0d", label, bresp));
          end
        end
        if (r_total != r_seen) begin
          r_count++;
          if (rresp != SLVERR || rdata != 32'h0) begin
            fail($sformatf("%s: ID read taken after the fall answered %0d with %08h", label, rresp,
                           rdata));
          end
        end
        b_seen = b_total;
        r_seen = r_total;
      end

      // requests change on the falling edge
      @(negedge clk);
      if (!started && axi_clk) begin
        started = 1'b1;
        raised = '{1'b1, 1'b1, 1'b1};
        s_axi_awaddr = RW_ADDR[DIST_LIMIT];
        s_axi_wdata = $urandom() & RW_MASK[DIST_LIMIT];
        s_axi_wstrb = 4'hF;
        s_axi_araddr = ID_ADDR;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
      for (int k = 0; k < 3; k++) begin
        if (taken_edge[k] != 0
            || (low_edges[k] >= 4 && (k == 2 || taken_edge[0] == 0 && taken_edge[1] == 0))) begin
          raised[k] = 1'b0;
        end
      end
      s_axi_awvalid = raised[0];
      s_axi_wvalid = raised[1];
      s_axi_arvalid = raised[2];

      // AXI outputs change only at axi_clk edges, so the values now are those of the next edge
      ready = '{s_axi_awready, s_axi_wready, s_axi_arready};
      bresp = s_axi_bresp;
      rresp = s_axi_rresp;
      rdata = s_axi_rdata;
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;

    // one response for each transfer taken
    if (event_edge == 0) begin
      fail($sformatf("%s: event_valid stayed high", label));
    end
    if (b_count != int'(taken_edge[0] != 0 && taken_edge[1] != 0)) begin
      fail($sformatf("%s: %0d write responses, AW taken at clk edge %0d and W at %0d", label,
                     b_count, taken_edge[0], taken_edge[1]));
    end
    if (r_count != int'(taken_edge[2] != 0)) begin
      fail($sformatf("%s: %0d read responses, AR taken at clk edge %0d", label, r_count,
                     taken_edge[2]));
    end
    note($sformatf("%s: AW, W and AR taken at clk edges %0d, %0d and %0d, event_valid fell at %0d",
                   label, taken_edge[0], taken_edge[1], taken_edge[2], event_edge));
  endtask

  // SEPARATE TEST PROCESSES
  // Each test below runs in a process of its own. Every process gets its own copy of each task
  // that it calls, and one process holding all tests takes many minutes to compile.
  localparam string SEPARATE_TESTS [8] = '{"", "template_rounding", "highpass_rounding",
                                            "skipped_windows", "core_reset_phases",
                                            "afe_reset_phases", "axi_reset_phases",
                                            "core_reset_order"};
  int requested_test = 0;   // index in SEPARATE_TESTS, 0 when none is running

  task automatic run_separately(string name);
    foreach (SEPARATE_TESTS[i]) begin
      if (SEPARATE_TESTS[i] == name) begin
        requested_test = i;
      end
    end
    wait (requested_test == 0);
  endtask

  initial begin
    forever begin
      wait (requested_test == 1);
      test_template_rounding();
      requested_test = 0;
    end
  end

  initial begin
    forever begin
      wait (requested_test == 2);
      test_highpass_rounding();
      requested_test = 0;
    end
  end

  initial begin
    forever begin
      wait (requested_test == 3);
      test_skipped_windows();
      requested_test = 0;
    end
  end

  initial begin
    forever begin
      wait (requested_test == 4);
      test_core_reset_phases();
      requested_test = 0;
    end
  end

  initial begin
    forever begin
      wait (requested_test == 5);
      test_afe_reset_phases();
      requested_test = 0;
    end
  end

  initial begin
    forever begin
      wait (requested_test == 6);
      test_axi_reset_phases();
      requested_test = 0;
    end
  end

  initial begin
    forever begin
      wait (requested_test == 7);
      test_core_reset_order();
      requested_test = 0;
    end
  end

  // MAIN
  initial begin
    string tests;
    tests = test_name;
    void'($value$plusargs("test=%s", tests));
    test_name = tests;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clear_channel_tallies();
    note($sformatf("seed %0d", seed));

    // tests separated by commas run one after another
    for (int first = 0; first < tests.len(); ) begin
      int last;
      last = first;
      while (last < tests.len() && tests[last] != ",") begin
        last++;
      end
      test_name = tests.substr(first, last - 1);
      first = last + 1;

      case (test_name)
        "workload": test_workload();
        "sorting": begin
          // peaks at index 0 and late peaks that clamp, fills, averages and replacements
          test_vector_case("sorting");

          // peak on the detecting sample
          test_peak_on_detecting_sample();
        end
        "frames": begin
          // short, single-word and long frames, words before the first marker
          test_vector_case("frames");

          // single-word frames in bursts stall the lane and change no result
          test_stall_bursts();

          // one sample per cycle in full frames, detect latency
          test_lane_rate();

          // a channel held by template commands stalls only itself
          test_hold_stalls();
        end
        "templates": begin
          // template loads beside a learned template, invalidating loads, readback
          test_vector_case("templates");

          // running average at each alignment offset, segment bits by readback
          test_offset_averages();
        end
        "windows": begin
          // eight windows busy, double detections within a window, captures after them
          test_vector_case("windows");
        end
        "backpressure": test_backpressure();
        "axi": test_axi();
        "resets": test_resets();
        "overflow": test_overflow();
        "template_rounding": run_separately("template_rounding");
        "highpass_rounding": run_separately("highpass_rounding");
        "skipped_windows": run_separately("skipped_windows");
        "core_reset_phases": run_separately("core_reset_phases");
        "afe_reset_phases": run_separately("afe_reset_phases");
        "axi_reset_phases": run_separately("axi_reset_phases");
        "core_reset_order": run_separately("core_reset_order");
        default: fail({"unknown test ", test_name});
      endcase
    end

    repeat (10) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

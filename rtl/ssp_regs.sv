// Register file, counters and template access sequencer in the core clock domain.
module ssp_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_request_toggle,
  input  logic [9:0]   write_address,
  input  logic [31:0]  write_data,
  input  logic [3:0]   write_strobe,
  output logic         write_done_level,
  input  logic         read_request_toggle,
  input  logic [9:0]   read_address,
  output logic         read_done_level,
  output logic [31:0]  read_data,

  output logic         enable,
  output logic [3:0]   hp_shift,
  output logic [11:0]  lp_coef,
  output logic [3:0]   noise_shift,
  output logic [7:0]   thr_mult,
  output logic [3:0]   refractory,
  output logic [3:0]   win_shift,
  output logic [2:0]   tmpl_peak,
  output logic [9:0]   dist_limit,
  output logic [2:0]   avg_shift,

  input  logic         sample_accepted,
  input  logic         detected,
  input  logic         missed_capture,
  input  logic [3:0]   aborted_windows,
  input  logic         clamped,
  input  logic         event_written,
  input  logic         event_dropped,
  input  logic         word_dropped,
  input  logic         gap_seen,
  input  logic [23:0]  frame_count,
  output logic         frame_clear,

  output logic         seq_hold,
  output logic [8:0]   seq_channel,
  output logic         seq_state_read,
  output logic         seq_state_write,
  output logic [2:0]   seq_status,
  output logic         seq_tmpl_read,
  output logic         seq_tmpl_write,
  output logic         seq_template,
  output logic [95:0]  seq_tmpl_wdata,
  input  logic         seq_channel_idle,
  input  logic         state_port0_free,
  input  logic         tmpl_port1_free,
  input  logic         tmpl_port0_free,
  input  logic         sweep_active,
  input  logic [31:0]  state_b_rdata,
  input  logic [191:0] tmpl_rdata
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_HP_SHIFT     = 10'h004;
  localparam logic [9:0] ADDR_LP_COEF      = 10'h005;
  localparam logic [9:0] ADDR_NOISE_SHIFT  = 10'h006;
  localparam logic [9:0] ADDR_THR_MULT     = 10'h007;
  localparam logic [9:0] ADDR_REFRACTORY   = 10'h008;
  localparam logic [9:0] ADDR_WIN_SHIFT    = 10'h009;
  localparam logic [9:0] ADDR_TMPL_PEAK    = 10'h00A;
  localparam logic [9:0] ADDR_DIST_LIMIT   = 10'h00B;
  localparam logic [9:0] ADDR_AVG_SHIFT    = 10'h00C;
  localparam logic [9:0] ADDR_FRAME_COUNT  = 10'h010;
  localparam logic [9:0] ADDR_SAMPLE_COUNT = 10'h011;
  localparam logic [9:0] ADDR_TMPL_CMD     = 10'h020;
  localparam logic [9:0] ADDR_TMPL_STATUS  = 10'h021;
  localparam logic [9:0] ADDR_TMPL_DATA0   = 10'h024;

  localparam logic [31:0] BLOCK_ID = 32'h5353_5001;

  // Counters at 0x048 to 0x064, in address order
  localparam int COUNTERS = 8;
  localparam logic [9:0] ADDR_FIRST_COUNTER = 10'h012;

  // SEQUENCER STATES
  localparam logic [2:0] SEQ_IDLE      = 3'd0;
  localparam logic [2:0] SEQ_WAIT_IDLE = 3'd1;
  localparam logic [2:0] SEQ_READ      = 3'd2;
  localparam logic [2:0] SEQ_READ_WAIT = 3'd3;
  localparam logic [2:0] SEQ_CAPTURE   = 3'd4;
  localparam logic [2:0] SEQ_COMMIT    = 3'd5;

  logic        write_enable;
  logic        read_enable;
  logic [31:0] byte_mask;

  logic        config_write;
  logic        config_clk;

  logic        sample_clear;
  logic        sample_count_clk;
  logic [31:0] sample_count_q;

  logic [COUNTERS-1:0]       counter_clear;
  logic [COUNTERS-1:0][3:0]  counter_step;
  logic [COUNTERS-1:0][15:0] counter_value;

  logic [2:0]  seq_state_q;
  logic        busy;
  logic        command_write;
  logic        command_clk;
  logic        load_q;            // operation: 1 load, 0 readback
  logic        load_valid_q;      // valid bit written by a load
  logic        read_start;
  logic        commit_start;
  logic [2:0]  tmpl_status_q;     // valid1, valid0, older
  logic        status_capture;

  logic [2:0]  staging_write;
  logic        staging_capture;
  logic        staging_clk;
  logic [95:0] staging_q;
  logic [95:0] staging_next;
  logic [95:0] captured_template;

  logic        read_data_clk;
  logic [31:0] read_value;

  // REQUEST EDGES
  // The AXI reset clears the request toggles at once, so they are taken through synchronisers.
  // Each done level is the edge detection register of its synchronised toggle. The access is made
  // in the cycle in which the toggle rises, and the done level follows the toggle back down when
  // the AXI side acknowledges it.
  logic write_request_sync;
  logic read_request_sync;

  ssp_sync u_write_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (write_request_toggle),
    .data_out (write_request_sync)
  );

  ssp_sync u_read_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (read_request_toggle),
    .data_out (read_request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_done_level <= 1'b0;
      read_done_level <= 1'b0;
    end else begin
      write_done_level <= write_request_sync;
      read_done_level <= read_request_sync;
    end
  end

  assign write_enable = write_request_sync & ~write_done_level;
  assign read_enable = read_request_sync & ~read_done_level;

  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // CONFIGURATION
  // Every gate of a bank with a reset value also opens while rst_n is low. A simulation that
  // starts from zeros sees no falling reset edge, and the first clock edge then loads the values.
  assign config_write = write_enable && (write_address == ADDR_CTRL
                                         || (write_address >= ADDR_HP_SHIFT && write_address <= ADDR_AVG_SHIFT));

  ssp_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      hp_shift <= 4'd6;
      lp_coef <= 12'd2048;
      noise_shift <= 4'd8;
      thr_mult <= 8'h40;
      refractory <= 4'd10;
      win_shift <= 4'd6;
      tmpl_peak <= 3'd3;
      dist_limit <= 10'd200;
      avg_shift <= 3'd3;
    end else begin
      if (write_address == ADDR_CTRL && write_strobe[0]) begin
        enable <= write_data[0];
      end
      if (write_address == ADDR_HP_SHIFT && write_strobe[0]) begin
        hp_shift <= write_data[3:0];
      end
      if (write_address == ADDR_LP_COEF) begin
        lp_coef <= (write_data[11:0] & byte_mask[11:0]) | (lp_coef & ~byte_mask[11:0]);
      end
      if (write_address == ADDR_NOISE_SHIFT && write_strobe[0]) begin
        noise_shift <= write_data[3:0];
      end
      if (write_address == ADDR_THR_MULT && write_strobe[0]) begin
        thr_mult <= write_data[7:0];
      end
      if (write_address == ADDR_REFRACTORY && write_strobe[0]) begin
        refractory <= write_data[3:0];
      end
      if (write_address == ADDR_WIN_SHIFT && write_strobe[0]) begin
        win_shift <= write_data[3:0];
      end
      if (write_address == ADDR_TMPL_PEAK && write_strobe[0]) begin
        tmpl_peak <= write_data[2:0];
      end
      if (write_address == ADDR_DIST_LIMIT) begin
        dist_limit <= (write_data[9:0] & byte_mask[9:0]) | (dist_limit & ~byte_mask[9:0]);
      end
      if (write_address == ADDR_AVG_SHIFT && write_strobe[0]) begin
        avg_shift <= write_data[2:0];
      end
    end
  end

  // FRAME COUNTER CLEAR
  assign frame_clear = write_enable && write_address == ADDR_FRAME_COUNT;

  // COUNTER PULSES
  // Pulses are registered before they reach a counter. The sample and word pulses come from the
  // FIFO read and the lane's stall compare, and with a carry chain behind them that path was a
  // full period long.
  logic       sample_step_q;
  logic [3:0] counter_step_q [COUNTERS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_step_q <= 1'b0;
      for (int i = 0; i < COUNTERS; i++) begin
        counter_step_q[i] <= 4'd0;
      end
    end else begin
      sample_step_q <= sample_accepted;
      for (int i = 0; i < COUNTERS; i++) begin
        counter_step_q[i] <= counter_step[i];
      end
    end
  end

  // SAMPLE COUNTER
  assign sample_clear = write_enable && write_address == ADDR_SAMPLE_COUNT;

  ssp_clock_gate u_sample_count_gate (
    .clk       (clk),
    .enable    (sample_step_q | sample_clear | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (sample_count_clk)
  );

  always_ff @(posedge sample_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count_q <= 32'd0;
    end else if (sample_clear) begin
      sample_count_q <= 32'd0;
    end else begin
      sample_count_q <= sample_count_q + 32'd1;
    end
  end

  // EVENT COUNTERS
  // Each counter has its own gate, since most of them move only a few times per frame.
  assign counter_step[0] = {3'd0, detected};
  assign counter_step[1] = {3'd0, event_written};
  assign counter_step[2] = {3'd0, event_dropped};
  assign counter_step[3] = {3'd0, missed_capture};
  assign counter_step[4] = {3'd0, clamped};
  assign counter_step[5] = aborted_windows;
  assign counter_step[6] = {3'd0, word_dropped};
  assign counter_step[7] = {3'd0, gap_seen};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_enable;
    logic        counter_clk;
    logic [15:0] count_q;

    assign counter_clear[i] = write_enable && write_address == ADDR_FIRST_COUNTER + 10'(i);
    assign counter_enable = counter_clear[i] || counter_step_q[i] != 4'd0 || !rst_n;

    ssp_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (counter_enable),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= 16'd0;
      end else if (counter_clear[i]) begin
        count_q <= 16'd0;
      end else begin
        count_q <= count_q + 16'(counter_step_q[i]);
      end
    end

    assign counter_value[i] = count_q;
  end

  // TEMPLATE COMMAND
  // Commands and staging writes are ignored while a command runs.
  assign busy = (seq_state_q != SEQ_IDLE);
  assign command_write = write_enable && write_address == ADDR_TMPL_CMD && !busy;

  ssp_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (command_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_channel <= 9'd0;
      seq_template <= 1'b0;
      load_q <= 1'b0;
      load_valid_q <= 1'b0;
    end else begin
      seq_channel <= write_data[8:0];
      seq_template <= write_data[12];
      load_q <= write_data[16];
      load_valid_q <= write_data[20];
    end
  end

  // TEMPLATE SEQUENCER
  // The channel is held out of the pipeline for the whole command. A load reads the template
  // status first and then writes the template and the new status in one cycle. A readback reads
  // both in one cycle.
  assign seq_hold = busy;

  // The lane gives up state port 1 in a cycle the sequencer reads it, so only the template port is waited for.
  assign read_start = (seq_state_q == SEQ_READ) && !sweep_active && (load_q || tmpl_port1_free);
  assign seq_state_read = read_start;
  assign seq_tmpl_read = read_start && !load_q;

  assign commit_start = (seq_state_q == SEQ_COMMIT) && state_port0_free && tmpl_port0_free;
  assign seq_state_write = commit_start;
  assign seq_tmpl_write = commit_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state_q <= SEQ_IDLE;
    end else begin
      case (seq_state_q)
        SEQ_IDLE: begin
          if (command_write) begin
            seq_state_q <= SEQ_WAIT_IDLE;
          end
        end
        SEQ_WAIT_IDLE: begin
          if (seq_channel_idle && !sweep_active) begin
            seq_state_q <= SEQ_READ;
          end
        end
        SEQ_READ: begin
          if (read_start) begin
            seq_state_q <= SEQ_READ_WAIT;
          end
        end
        SEQ_READ_WAIT: begin
          seq_state_q <= SEQ_CAPTURE;
        end
        SEQ_CAPTURE: begin
          seq_state_q <= load_q ? SEQ_COMMIT : SEQ_IDLE;
        end
        SEQ_COMMIT: begin
          if (commit_start) begin
            seq_state_q <= SEQ_IDLE;
          end
        end
        default: begin
          seq_state_q <= SEQ_IDLE;
        end
      endcase
    end
  end

  // TEMPLATE STATUS
  assign status_capture = (seq_state_q == SEQ_CAPTURE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmpl_status_q <= 3'd0;
    end else if (status_capture) begin
      tmpl_status_q <= state_b_rdata[26:24];
    end
  end

  // A load sets the valid bit of its template from the command and makes the other template older
  always_comb begin
    seq_status[0] = ~seq_template;
    seq_status[1] = seq_template ? tmpl_status_q[1] : load_valid_q;
    seq_status[2] = seq_template ? load_valid_q : tmpl_status_q[2];
  end

  // STAGING REGISTERS
  for (genvar k = 0; k < 3; k++) begin : g_staging_write
    assign staging_write[k] = write_enable && write_address == ADDR_TMPL_DATA0 + 10'(k) && !busy;
  end

  assign staging_capture = status_capture && !load_q;
  assign captured_template = seq_template ? tmpl_rdata[191:96] : tmpl_rdata[95:0];

  always_comb begin
    staging_next = staging_q;
    for (int k = 0; k < 3; k++) begin
      if (staging_write[k]) begin
        staging_next[32*k +: 32] = (write_data & byte_mask) | (staging_q[32*k +: 32] & ~byte_mask);
      end
    end
    if (staging_capture) begin
      staging_next = captured_template;
    end
  end

  ssp_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (staging_capture || staging_write != 3'd0 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_q <= 96'd0;
    end else begin
      staging_q <= staging_next;
    end
  end

  assign seq_tmpl_wdata = staging_q;

  // READ MULTIPLEXER
  always_comb begin
    read_value = 32'd0;
    case (read_address)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_CTRL:         read_value = {31'd0, enable};
      ADDR_STATUS:       read_value = {30'd0, busy, sweep_active};
      ADDR_HP_SHIFT:     read_value = {28'd0, hp_shift};
      ADDR_LP_COEF:      read_value = {20'd0, lp_coef};
      ADDR_NOISE_SHIFT:  read_value = {28'd0, noise_shift};
      ADDR_THR_MULT:     read_value = {24'd0, thr_mult};
      ADDR_REFRACTORY:   read_value = {28'd0, refractory};
      ADDR_WIN_SHIFT:    read_value = {28'd0, win_shift};
      ADDR_TMPL_PEAK:    read_value = {29'd0, tmpl_peak};
      ADDR_DIST_LIMIT:   read_value = {22'd0, dist_limit};
      ADDR_AVG_SHIFT:    read_value = {29'd0, avg_shift};
      ADDR_FRAME_COUNT:  read_value = {8'd0, frame_count};
      ADDR_SAMPLE_COUNT: read_value = sample_count_q;
      ADDR_TMPL_STATUS:  read_value = {23'd0, busy, 5'd0, tmpl_status_q};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (read_address == ADDR_FIRST_COUNTER + 10'(i)) begin
            read_value = {16'd0, counter_value[i]};
          end
        end
        for (int k = 0; k < 3; k++) begin
          if (read_address == ADDR_TMPL_DATA0 + 10'(k)) begin
            read_value = staging_q[32*k +: 32];
          end
        end
      end
    endcase
  end

  ssp_clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= read_value;
  end

endmodule

// Per-channel filter, noise and detection pipeline with state write-back.
module ssp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CONFIGURATION
  input  logic        enable,
  input  logic [3:0]  hp_shift,
  input  logic [11:0] lp_coef,
  input  logic [3:0]  noise_shift,
  input  logic [7:0]  thr_mult,
  input  logic [3:0]  refractory,
  input  logic [3:0]  win_shift,

  // INGRESS
  input  logic        sample_valid,
  input  logic [9:0]  sample_data,
  input  logic [8:0]  sample_channel,
  input  logic [23:0] sample_frame,
  input  logic        sample_abort,
  output logic        sample_ready,

  // STATE MACROS
  output logic        state_read_en,
  output logic [8:0]  state_read_addr,
  input  logic [31:0] state_a_rdata,
  input  logic [31:0] state_b_rdata,
  output logic        state_write_en,
  output logic [8:0]  state_write_addr,
  output logic [3:0]  state_a_wmask,
  output logic [3:0]  state_b_wmask,
  output logic [31:0] state_a_wdata,
  output logic [31:0] state_b_wdata,

  // CAPTURE AND MATCHER
  output logic        cap_valid,
  output logic [8:0]  cap_channel,
  output logic        cap_open,
  output logic [2:0]  cap_slot,
  output logic [5:0]  cap_sample,
  output logic        cap_abort,
  output logic [23:0] cap_frame,
  output logic [2:0]  cap_tmpl_status,
  output logic        cap_detect,
  input  logic        open_next,
  input  logic [2:0]  slot_next,
  input  logic        status_write,
  input  logic [2:0]  status_value,

  // TEMPLATE SEQUENCER
  input  logic        seq_hold,
  input  logic [8:0]  seq_channel,
  input  logic        seq_state_read,
  input  logic        seq_state_write,
  input  logic [2:0]  seq_status,
  output logic        seq_channel_idle,
  output logic        state_port0_free,
  output logic        sweep_active,

  // COUNTERS AND DETECT PORT
  output logic        sample_accepted,
  output logic        detected,
  output logic        detect_valid,
  output logic [8:0]  detect_channel
);

  // PIPELINE CONTROL
  // stage_valid[n] and stage_channel[n] belong to the sample in cycle n.
  logic [12:1] stage_valid;
  logic [12:1] stage_load;
  logic [12:1] stage_clk;
  logic [12:0][8:0] stage_channel;
  logic        accept;
  logic        channel_busy;
  logic        seq_channel_busy;

  always_comb begin
    channel_busy = 1'b0;
    seq_channel_busy = 1'b0;
    for (int n = 1; n <= 12; n++) begin
      if (stage_valid[n] && stage_channel[n] == sample_channel) begin
        channel_busy = 1'b1;
      end
      if (stage_valid[n] && stage_channel[n] == seq_channel) begin
        seq_channel_busy = 1'b1;
      end
    end
  end

  // The state of a channel is written back in cycle 12, so a sample of a
  // channel still in cycles 1 to 12 waits in the FIFO.
  // A sequencer read takes state port 1 for the cycle, so no sample is accepted in it.
  assign sample_ready = ~sweep_active & ~channel_busy & ~(seq_hold & sample_channel == seq_channel) & ~seq_state_read;
  assign accept = sample_valid & sample_ready;
  assign stage_load = {stage_valid[11:1], accept};
  assign stage_channel[0] = sample_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  genvar stage;
  generate
    for (stage = 1; stage <= 12; stage++) begin : g_stage
      ssp_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (stage_load[stage]),
        .scan_en   (scan_en),
        .gated_clk (stage_clk[stage])
      );

      logic [8:0] channel_q;

      always_ff @(posedge stage_clk[stage]) begin
        channel_q <= stage_channel[stage - 1];
      end

      assign stage_channel[stage] = channel_q;
    end
  endgenerate

  assign seq_channel_idle = ~seq_channel_busy;
  assign sample_accepted = accept;

  // RESET SWEEP
  logic [8:0] sweep_row_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_row_q <= '0;
    end else if (sweep_active) begin
      sweep_row_q <= sweep_row_q + 9'd1;
      if (sweep_row_q == 9'd511) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // STATE READ
  assign state_read_en = accept | seq_state_read;
  assign state_read_addr = seq_state_read ? seq_channel : sample_channel;

  // PIPELINE CYCLE 1
  logic [9:0]  sample_1;
  logic [23:0] frame_1;
  logic        abort_1;

  always_ff @(posedge stage_clk[1]) begin
    sample_1 <= sample_data;
    frame_1 <= sample_frame;
    abort_1 <= sample_abort;
  end

  // PIPELINE CYCLE 2
  logic [9:0]         sample_2;
  logic [23:0]        frame_2;
  logic               abort_2;
  logic [15:0]        base_2;
  logic signed [16:0] diff_2;
  logic signed [17:0] base_step_2;       // step in [17:1], rounding bit in [0]
  logic [15:0]        base_next_2;
  logic [15:0]        highpass_2;
  logic [19:0]        threshold_low_2;
  logic [19:0]        threshold_high_2;

  always_ff @(posedge stage_clk[2]) begin
    sample_2 <= sample_1;
    frame_2 <= frame_1;
    abort_2 <= abort_1;
  end

  assign base_2 = state_a_rdata[15:0];
  assign diff_2 = $signed({1'b0, sample_2, 6'd0}) - $signed({1'b0, base_2});
  // The last bit shifted out is the carry-in, so the step rounds to nearest
  // with no second adder in series.
  assign base_step_2 = $signed({diff_2, 1'b0}) >>> hp_shift;
  assign base_next_2 = base_2 + base_step_2[16:1] + 16'(base_step_2[0]);

  always_comb begin
    if (diff_2[16] != diff_2[15]) begin
      highpass_2 = diff_2[16] ? 16'h8000 : 16'h7fff;
    end else begin
      highpass_2 = diff_2[15:0];
    end
  end

  // Threshold product split by multiplier nibble over cycles 2 and 3
  assign threshold_low_2 = state_b_rdata[15:0] * thr_mult[3:0];
  assign threshold_high_2 = state_b_rdata[15:0] * thr_mult[7:4];

  // PIPELINE CYCLE 3
  logic [23:0]        frame_3;
  logic               abort_3;
  logic [15:0]        base_next_3;
  logic [15:0]        highpass_3;
  logic [15:0]        lowpass_3;
  logic [15:0]        noise_3;
  logic [3:0]         refractory_3;
  logic [2:0]         slot_3;
  logic               open_3;
  logic [2:0]         tmpl_status_3;
  logic [15:0]        threshold_low_3;
  logic [19:0]        threshold_high_3;
  logic signed [16:0] delta_diff_3;
  logic [15:0]        delta_3;
  logic [19:0]        threshold_3;

  always_ff @(posedge stage_clk[3]) begin
    frame_3 <= frame_2;
    abort_3 <= abort_2;
    base_next_3 <= base_next_2;
    highpass_3 <= highpass_2;
    lowpass_3 <= state_a_rdata[31:16];
    noise_3 <= state_b_rdata[15:0];
    refractory_3 <= state_b_rdata[19:16];
    slot_3 <= state_b_rdata[22:20];
    open_3 <= state_b_rdata[23];
    tmpl_status_3 <= state_b_rdata[26:24];
    threshold_low_3 <= threshold_low_2[19:4];
    threshold_high_3 <= threshold_high_2;
  end

  assign delta_diff_3 = $signed({highpass_3[15], highpass_3}) - $signed({lowpass_3[15], lowpass_3});

  always_comb begin
    if (delta_diff_3[16] != delta_diff_3[15]) begin
      delta_3 = delta_diff_3[16] ? 16'h8000 : 16'h7fff;
    end else begin
      delta_3 = delta_diff_3[15:0];
    end
  end

  // The low nibble product's bits [3:0] cannot carry into the result
  assign threshold_3 = threshold_high_3 + {4'd0, threshold_low_3};

  // PIPELINE CYCLE 4
  logic [23:0]        frame_4;
  logic               abort_4;
  logic [15:0]        base_next_4;
  logic [15:0]        lowpass_4;
  logic [15:0]        noise_4;
  logic [3:0]         refractory_4;
  logic [2:0]         slot_4;
  logic               open_4;
  logic [2:0]         tmpl_status_4;
  logic [19:0]        threshold_4;
  logic signed [15:0] delta_4;
  logic signed [28:0] lowpass_sum_4;

  always_ff @(posedge stage_clk[4]) begin
    frame_4 <= frame_3;
    abort_4 <= abort_3;
    base_next_4 <= base_next_3;
    lowpass_4 <= lowpass_3;
    noise_4 <= noise_3;
    refractory_4 <= refractory_3;
    slot_4 <= slot_3;
    open_4 <= open_3;
    tmpl_status_4 <= tmpl_status_3;
    threshold_4 <= threshold_3;
    delta_4 <= delta_3;
  end

  // The state joins the product tree as lowpass x 4096, which equals adding
  // it after the shift and leaves cycle 5 to the window and magnitude. The
  // 2048 in its empty low bits rounds the shift to nearest at no cost.
  assign lowpass_sum_4 = delta_4 * $signed({1'b0, lp_coef}) + $signed({lowpass_4, 12'h800});

  // PIPELINE CYCLE 5
  logic [23:0]        frame_5;
  logic               abort_5;
  logic [15:0]        base_next_5;
  logic [15:0]        noise_5;
  logic [3:0]         refractory_5;
  logic [2:0]         slot_5;
  logic               open_5;
  logic [2:0]         tmpl_status_5;
  logic [19:0]        threshold_5;
  logic signed [15:0] lowpass_next_5;
  logic [15:0]        magnitude_5;
  logic signed [15:0] window_shift_5;

  always_ff @(posedge stage_clk[5]) begin
    frame_5 <= frame_4;
    abort_5 <= abort_4;
    base_next_5 <= base_next_4;
    noise_5 <= noise_4;
    refractory_5 <= refractory_4;
    slot_5 <= slot_4;
    open_5 <= open_4;
    tmpl_status_5 <= tmpl_status_4;
    threshold_5 <= threshold_4;
    lowpass_next_5 <= lowpass_sum_4[27:12];
  end

  assign magnitude_5 = lowpass_next_5[15] ? -lowpass_next_5 : lowpass_next_5;
  assign window_shift_5 = lowpass_next_5 >>> win_shift;

  always_comb begin
    if (window_shift_5[15:5] == {11{window_shift_5[15]}}) begin
      cap_sample = window_shift_5[5:0];
    end else begin
      cap_sample = window_shift_5[15] ? 6'h20 : 6'h1f;
    end
  end

  assign cap_valid = stage_valid[5];
  assign cap_channel = stage_channel[5];
  assign cap_open = open_5;
  assign cap_slot = slot_5;
  assign cap_abort = abort_5;
  assign cap_frame = frame_5;
  assign cap_tmpl_status = tmpl_status_5;

  // PIPELINE CYCLE 6
  logic [15:0]        base_next_6;
  logic [15:0]        lowpass_next_6;
  logic [15:0]        magnitude_6;
  logic [15:0]        noise_6;
  logic [3:0]         refractory_6;
  logic [19:0]        threshold_6;
  logic [15:0]        noise_round_6;
  logic signed [17:0] noise_diff_6;
  logic signed [17:0] noise_step_6;
  logic [15:0]        noise_next_6;
  logic               detect_6;
  logic [3:0]         refractory_next_6;

  always_ff @(posedge stage_clk[6]) begin
    base_next_6 <= base_next_5;
    lowpass_next_6 <= lowpass_next_5;
    magnitude_6 <= magnitude_5;
    noise_6 <= noise_5;
    refractory_6 <= refractory_5;
    threshold_6 <= threshold_5;
  end

  // Round to nearest so that the estimate does not drift low at large shifts
  assign noise_round_6 = 16'(17'd1 << noise_shift >> 1);
  assign noise_diff_6 = $signed({2'b0, magnitude_6}) - $signed({2'b0, noise_6}) + $signed({2'b0, noise_round_6});
  assign noise_step_6 = noise_diff_6 >>> noise_shift;
  assign noise_next_6 = noise_6 + noise_step_6[15:0];

  always_comb begin
    if (refractory_6 != 4'd0) begin
      detect_6 = 1'b0;
      refractory_next_6 = refractory_6 - 4'd1;
    end else if (enable && {4'd0, magnitude_6} > threshold_6) begin
      detect_6 = 1'b1;
      refractory_next_6 = refractory;
    end else begin
      detect_6 = 1'b0;
      refractory_next_6 = 4'd0;
    end
  end

  assign cap_detect = stage_valid[6] & detect_6;
  assign detected = cap_detect;

  // DETECT PORT REGISTERS
  // The gate also opens in reset so that the clear acts without a reset edge.
  logic detect_clk;

  ssp_clock_gate u_detect_gate (
    .clk       (clk),
    .enable    (cap_detect | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (detect_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_valid <= 1'b0;
    end else begin
      detect_valid <= cap_detect;
    end
  end

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_channel <= '0;
    end else begin
      detect_channel <= stage_channel[6];
    end
  end

  // PIPELINE CYCLES 7 TO 12
  // The updated state is held until the matcher's status arrives in cycle 12.
  logic [12:6][31:0] state_a_word;
  logic [12:6][23:0] state_b_word;

  assign state_a_word[6] = {lowpass_next_6, base_next_6};
  assign state_b_word[6] = {open_next, slot_next, refractory_next_6, noise_next_6};

  generate
    for (stage = 7; stage <= 12; stage++) begin : g_hold
      logic [31:0] state_a_q;
      logic [23:0] state_b_q;

      always_ff @(posedge stage_clk[stage]) begin
        state_a_q <= state_a_word[stage - 1];
        state_b_q <= state_b_word[stage - 1];
      end

      assign state_a_word[stage] = state_a_q;
      assign state_b_word[stage] = state_b_q;
    end
  endgenerate

  // STATE WRITE
  // Priority: reset sweep, lane write-back, then the sequencer's status byte.
  assign state_port0_free = ~stage_valid[12] & ~sweep_active;

  always_comb begin
    state_write_en = 1'b0;
    state_write_addr = seq_channel;
    state_a_wmask = 4'b0000;
    state_b_wmask = 4'b0000;
    state_a_wdata = '0;
    state_b_wdata = {5'd0, seq_status, 24'd0};
    if (sweep_active) begin
      state_write_en = 1'b1;
      state_write_addr = sweep_row_q;
      state_a_wmask = 4'b1111;
      state_b_wmask = 4'b1111;
      state_b_wdata = '0;
    end else if (stage_valid[12]) begin
      state_write_en = 1'b1;
      state_write_addr = stage_channel[12];
      state_a_wmask = 4'b1111;
      state_b_wmask = status_write ? 4'b1111 : 4'b0111;
      state_a_wdata = state_a_word[12];
      state_b_wdata = {5'd0, status_value, state_b_word[12]};
    end else if (seq_state_write) begin
      state_write_en = 1'b1;
      state_b_wmask = 4'b1000;
    end
  end

endmodule

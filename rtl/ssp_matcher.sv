// Template matcher that sorts each closed window against its channel's two templates.
module ssp_matcher #(
  parameter int OFFSETS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CONFIGURATION
  input  logic [2:0]   tmpl_peak,
  input  logic [9:0]   dist_limit,
  input  logic [2:0]   avg_shift,

  // CYCLE 5
  input  logic         close_valid,
  input  logic [8:0]   cap_channel,
  input  logic [23:0]  cap_frame,
  input  logic [2:0]   cap_tmpl_status,

  // CYCLE 6
  input  logic         window_valid,
  input  logic [119:0] window_samples,
  input  logic [4:0]   window_peak,

  // TEMPLATE MACROS
  output logic         tmpl_read_en,
  output logic [8:0]   tmpl_read_addr,
  input  logic [191:0] tmpl_rdata,
  output logic [1:0]   tmpl_write_en,
  output logic [8:0]   tmpl_write_addr,
  output logic [95:0]  tmpl_wdata,

  // CYCLE 12
  output logic         status_write,
  output logic [2:0]   status_value,
  output logic         event_write,
  output logic [8:0]   event_channel,
  output logic         event_template,
  output logic         event_new,
  output logic [9:0]   event_distance,
  output logic [23:0]  event_frame,

  // TEMPLATE SEQUENCER
  input  logic         seq_tmpl_read,
  input  logic         seq_tmpl_write,
  input  logic         seq_template,
  input  logic [8:0]   seq_channel,
  input  logic [95:0]  seq_tmpl_wdata,
  output logic         tmpl_port1_free,
  output logic         tmpl_port0_free,

  output logic         clamped
);

  localparam int BEFORE = (OFFSETS - 1) / 2;            // offsets run from -BEFORE
  localparam int AFTER = OFFSETS - 1 - BEFORE;          // to +AFTER
  localparam int SEGMENT = OFFSETS + 15;                // aligned samples shared by all offsets
  localparam int PAD = 7 + BEFORE;                      // zero samples below index 0
  localparam int COARSE = SEGMENT + 3;                  // samples kept after the coarse shift
  localparam logic [4:0] SHIFT_LIMIT = 5'(11 - AFTER);  // shift at start = 4 - AFTER
  localparam int CENTRE = BEFORE;
  localparam int CARRY_BITS = 3 + 192 + 6 * SEGMENT;
  localparam int BANK_BITS = 112;
  localparam int CARRY_BANKS = (CARRY_BITS + BANK_BITS - 1) / BANK_BITS;

  logic [12:7] valid;

  // PIPELINE CYCLE 5
  assign tmpl_read_en = close_valid | seq_tmpl_read;
  assign tmpl_read_addr = close_valid ? cap_channel : seq_channel;
  assign tmpl_port1_free = ~close_valid;

  // PIPELINE CYCLE 6
  logic                    stage6_clk;
  logic [8:0]              channel_6;
  logic [23:0]             frame_6;
  logic [2:0]              status_6;
  logic [4:0]              shift_raw_6;
  logic                    clamp_6;
  logic [3:0]              shift_6;
  logic [6*(PAD+20)-1:0]   coarse_shifted_6;

  ssp_clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    (close_valid),
    .scan_en   (scan_en),
    .gated_clk (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    channel_6 <= cap_channel;
    frame_6 <= cap_frame;
    status_6 <= cap_tmpl_status;
  end

  // Index 0 sits PAD samples up and the segment starts at start - BEFORE,
  // so the shift is start + 7 = p + (7 - P), where 7 - P is ~P.
  assign shift_raw_6 = window_peak + {2'b00, ~tmpl_peak};
  assign clamp_6 = shift_raw_6 > SHIFT_LIMIT;
  assign shift_6 = clamp_6 ? SHIFT_LIMIT[3:0] : shift_raw_6[3:0];

  // The coarse half of the alignment runs here, which leaves cycle 7 the
  // time for the differences. The shift never exceeds 11, so 0, 4 or 8.
  always_comb begin
    coarse_shifted_6 = {window_samples, {(6 * PAD){1'b0}}};
    if (shift_6[3]) begin
      coarse_shifted_6 = coarse_shifted_6 >> 48;
    end
    if (shift_6[2]) begin
      coarse_shifted_6 = coarse_shifted_6 >> 24;
    end
  end

  // PIPELINE CYCLE 7
  logic                               coarse_clk;
  logic                               control7_clk;
  logic [6*COARSE-1:0]                coarse_7;
  logic [1:0]                         fine_7;
  logic [8:0]                         channel_7;
  logic [23:0]                        frame_7;
  logic [2:0]                         status_7;
  logic [6*COARSE-1:0]                fine_shifted_7;
  logic [6*SEGMENT-1:0]               segment_7;
  logic [7*32*OFFSETS-1:0]            difference_7;     // [t][o][j], 7 bits each

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      clamped <= 1'b0;
    end else begin
      valid <= {valid[11:7], window_valid};
      clamped <= window_valid & clamp_6;
    end
  end

  ssp_clock_gate u_coarse_gate (
    .clk       (clk),
    .enable    (window_valid),
    .scan_en   (scan_en),
    .gated_clk (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_7 <= coarse_shifted_6[6*COARSE-1:0];
  end

  ssp_clock_gate u_control7_gate (
    .clk       (clk),
    .enable    (window_valid),
    .scan_en   (scan_en),
    .gated_clk (control7_clk)
  );

  always_ff @(posedge control7_clk) begin
    fine_7 <= shift_6[1:0];
    channel_7 <= channel_6;
    frame_7 <= frame_6;
    status_7 <= status_6;
  end

  // fine alignment by 0 to 3 samples
  always_comb begin
    fine_shifted_7 = coarse_7;
    if (fine_7[0]) begin
      fine_shifted_7 = fine_shifted_7 >> 6;
    end
    if (fine_7[1]) begin
      fine_shifted_7 = fine_shifted_7 >> 12;
    end
  end

  assign segment_7 = fine_shifted_7[6*SEGMENT-1:0];

  // differences s + ~T = s - T - 1 for 2 templates x OFFSETS
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int o = 0; o < OFFSETS; o++) begin
        for (int j = 0; j < 16; j++) begin
          difference_7[7*(16*(OFFSETS*t + o) + j) +: 7] =
              {segment_7[6*(o + j) + 5], segment_7[6*(o + j) +: 6]}
            + ~{tmpl_rdata[96*t + 6*j + 5], tmpl_rdata[96*t + 6*j +: 6]};
        end
      end
    end
  end

  // CARRIED FIELDS
  logic [4*CARRY_BITS-1:0] carry;     // cycles 7 to 10
  logic [6*33-1:0]         tag;       // cycles 7 to 12

  assign carry[CARRY_BITS-1:0] = {status_7, tmpl_rdata, segment_7};
  assign tag[32:0] = {frame_7, channel_7};

  for (genvar stage = 8; stage <= 10; stage++) begin : g_carry
    for (genvar bank = 0; bank < CARRY_BANKS; bank++) begin : g_bank
      localparam int LOW = bank * BANK_BITS;
      localparam int HIGH = (LOW + BANK_BITS < CARRY_BITS) ? LOW + BANK_BITS - 1 : CARRY_BITS - 1;

      logic            bank_clk;
      logic [HIGH:LOW] bank_q;

      ssp_clock_gate u_gate (
        .clk       (clk),
        .enable    (valid[stage-1]),
        .scan_en   (scan_en),
        .gated_clk (bank_clk)
      );

      always_ff @(posedge bank_clk) begin
        bank_q <= carry[CARRY_BITS*(stage-8) + LOW +: HIGH - LOW + 1];
      end

      assign carry[CARRY_BITS*(stage-7) + LOW +: HIGH - LOW + 1] = bank_q;
    end
  end

  // channel and frame for the event
  for (genvar stage = 8; stage <= 12; stage++) begin : g_tag
    logic        tag_clk;
    logic [32:0] tag_q;

    ssp_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= tag[33*(stage-8) +: 33];
    end

    assign tag[33*(stage-7) +: 33] = tag_q;
  end

  // PIPELINE CYCLE 8
  logic [7*32*OFFSETS-1:0] difference_8;
  logic [6*32*OFFSETS-1:0] term_base_8;
  logic [32*OFFSETS-1:0]   term_one_8;
  logic [8*8*OFFSETS-1:0]  partial_8;        // [t][o][g], 8 bits each

  for (genvar t = 0; t < 2; t++) begin : g_difference_tmpl
    for (genvar o = 0; o < OFFSETS; o++) begin : g_difference_offset
      logic         difference_clk;
      logic [111:0] difference_q;

      ssp_clock_gate u_gate (
        .clk       (clk),
        .enable    (valid[7]),
        .scan_en   (scan_en),
        .gated_clk (difference_clk)
      );

      always_ff @(posedge difference_clk) begin
        difference_q <= difference_7[112*(OFFSETS*t + o) +: 112];
      end

      assign difference_8[112*(OFFSETS*t + o) +: 112] = difference_q;
    end
  end

  // |s - T| is the difference with its low bits inverted when negative, or
  // plus one when not. The one goes into the adder tree, which saves the
  // carry chain of a negation per term.
  always_comb begin
    for (int k = 0; k < 32 * OFFSETS; k++) begin
      term_base_8[6*k +: 6] = difference_8[7*k +: 6] ^ {6{difference_8[7*k + 6]}};
      term_one_8[k] = ~difference_8[7*k + 6];
    end
  end

  // partial sums of four terms
  always_comb begin
    for (int k = 0; k < 8 * OFFSETS; k++) begin
      partial_8[8*k +: 8] = 8'(term_base_8[24*k +: 6]) + 8'(term_base_8[24*k + 6 +: 6])
                          + 8'(term_base_8[24*k + 12 +: 6]) + 8'(term_base_8[24*k + 18 +: 6])
                          + 8'(term_one_8[4*k]) + 8'(term_one_8[4*k + 1])
                          + 8'(term_one_8[4*k + 2]) + 8'(term_one_8[4*k + 3]);
    end
  end

  // PIPELINE CYCLE 9
  logic [8*8*OFFSETS-1:0]  partial_9;
  logic [10*2*OFFSETS-1:0] distance_9;      // [t][o], 10 bits each

  for (genvar t = 0; t < 2; t++) begin : g_partial_tmpl
    logic                    partial_clk;
    logic [32*OFFSETS-1:0]   partial_q;

    ssp_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid[8]),
      .scan_en   (scan_en),
      .gated_clk (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      partial_q <= partial_8[32*OFFSETS*t +: 32*OFFSETS];
    end

    assign partial_9[32*OFFSETS*t +: 32*OFFSETS] = partial_q;
  end

  always_comb begin
    for (int k = 0; k < 2 * OFFSETS; k++) begin
      distance_9[10*k +: 10] = 10'(partial_9[32*k +: 8]) + 10'(partial_9[32*k + 8 +: 8])
                             + 10'(partial_9[32*k + 16 +: 8]) + 10'(partial_9[32*k + 24 +: 8]);
    end
  end

  // PIPELINE CYCLE 10
  logic                         distance_clk;
  logic [10*2*OFFSETS-1:0]      distance_10;
  logic [6*SEGMENT-1:0]         segment_10;
  logic [191:0]                 tmpl_10;
  logic [2:0]                   status_10;
  logic [2*OFFSETS-1:0]         winner_10;        // [t][o]
  logic [2*OFFSETS-1:0]         limit_pass_10;
  logic [OFFSETS*OFFSETS-1:0]   closer1_10;       // [offset of 1][offset of 0]
  logic                         closer1_best_10;
  logic [1:0]                   within_tmpl_10;
  logic [19:0]                  best_distance_10;
  logic                         valid0_10;
  logic                         valid1_10;
  logic                         older_10;
  logic                         nearer_10;
  logic                         within_10;
  logic                         write_template_10;
  logic                         replace_10;
  logic [2:0]                   status_new_10;
  logic [9:0]                   event_distance_10;
  logic [OFFSETS-1:0]           select_10;
  logic [95:0]                  sample_10;
  logic [95:0]                  current_10;
  logic [2:0]                   shift_10;

  ssp_clock_gate u_distance_gate (
    .clk       (clk),
    .enable    (valid[9]),
    .scan_en   (scan_en),
    .gated_clk (distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    distance_10 <= distance_9;
  end

  assign segment_10 = carry[3*CARRY_BITS +: 6*SEGMENT];
  assign tmpl_10 = carry[3*CARRY_BITS + 6*SEGMENT +: 192];
  assign status_10 = carry[3*CARRY_BITS + 6*SEGMENT + 192 +: 3];

  // Every compare works on the registered distances in parallel, so the
  // decision leaves time for the data selection in this cycle.
  always_comb begin
    winner_10 = '1;
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < OFFSETS; i++) begin
        for (int k = 0; k < OFFSETS; k++) begin
          if (k > i) begin
            if (distance_10[10*(OFFSETS*t + i) +: 10] <= distance_10[10*(OFFSETS*t + k) +: 10]) begin
              winner_10[OFFSETS*t + k] = 1'b0;
            end else begin
              winner_10[OFFSETS*t + i] = 1'b0;
            end
          end
        end
      end
    end

    for (int k = 0; k < 2 * OFFSETS; k++) begin
      limit_pass_10[k] = distance_10[10*k +: 10] <= dist_limit;
    end

    for (int i = 0; i < OFFSETS; i++) begin
      for (int k = 0; k < OFFSETS; k++) begin
        closer1_10[OFFSETS*i + k] = distance_10[10*(OFFSETS + i) +: 10] < distance_10[10*k +: 10];
      end
    end
  end

  // minimum over offsets, the most negative offset on a tie
  always_comb begin
    closer1_best_10 = 1'b0;
    within_tmpl_10 = '0;
    best_distance_10 = '0;
    for (int i = 0; i < OFFSETS; i++) begin
      for (int k = 0; k < OFFSETS; k++) begin
        closer1_best_10 = closer1_best_10 | (winner_10[OFFSETS + i] & winner_10[k] & closer1_10[OFFSETS*i + k]);
      end
    end
    for (int t = 0; t < 2; t++) begin
      for (int o = 0; o < OFFSETS; o++) begin
        within_tmpl_10[t] = within_tmpl_10[t] | (winner_10[OFFSETS*t + o] & limit_pass_10[OFFSETS*t + o]);
        best_distance_10[10*t +: 10] = best_distance_10[10*t +: 10]
                                     | (distance_10[10*(OFFSETS*t + o) +: 10] & {10{winner_10[OFFSETS*t + o]}});
      end
    end
  end

  // nearer valid template, template 0 on a tie
  assign older_10 = status_10[0];
  assign valid0_10 = status_10[1];
  assign valid1_10 = status_10[2];
  assign nearer_10 = valid1_10 & (~valid0_10 | closer1_best_10);
  assign within_10 = nearer_10 ? within_tmpl_10[1] : within_tmpl_10[0];

  // decision
  always_comb begin
    if (!valid0_10 && !valid1_10) begin
      write_template_10 = 1'b0;
      replace_10 = 1'b1;
    end else if (within_10) begin
      write_template_10 = nearer_10;
      replace_10 = 1'b0;
    end else if (!(valid0_10 && valid1_10)) begin
      write_template_10 = ~nearer_10;
      replace_10 = 1'b1;
    end else begin
      write_template_10 = older_10;
      replace_10 = 1'b1;
    end
  end

  assign event_distance_10 = (!valid0_10 && !valid1_10) ? 10'd1023
                           : nearer_10 ? best_distance_10[19:10] : best_distance_10[9:0];

  // new status, written only on a replacement
  assign status_new_10[2] = valid0_10 | valid1_10;
  assign status_new_10[1] = 1'b1;
  assign status_new_10[0] = (valid0_10 & valid1_10) ? ~older_10 : nearer_10;

  // A replacement runs through the average with a zero shift, giving s_0.
  always_comb begin
    for (int o = 0; o < OFFSETS; o++) begin
      select_10[o] = replace_10 ? (o == CENTRE) : (nearer_10 ? winner_10[OFFSETS + o] : winner_10[o]);
    end
    sample_10 = '0;
    for (int o = 0; o < OFFSETS; o++) begin
      sample_10 = sample_10 | (segment_10[6*o +: 96] & {96{select_10[o]}});
    end
    current_10 = write_template_10 ? tmpl_10[191:96] : tmpl_10[95:0];
  end

  assign shift_10 = replace_10 ? 3'd0 : avg_shift;

  // PIPELINE CYCLE 11
  logic              sample_clk;
  logic              current_clk;
  logic              decision_clk;
  logic [95:0]       sample_11;
  logic [95:0]       current_11;
  logic [2:0]        shift_11;
  logic              write_template_11;
  logic              replace_11;
  logic [2:0]        status_new_11;
  logic [9:0]        event_distance_11;
  logic signed [6:0] difference_11;
  logic signed [7:0] step_11;           // step in [7:1], rounding bit in [0]
  logic [95:0]       data_11;

  ssp_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (valid[10]),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_11 <= sample_10;
  end

  ssp_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (valid[10]),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_11 <= current_10;
  end

  ssp_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (valid[10]),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    shift_11 <= shift_10;
    write_template_11 <= write_template_10;
    replace_11 <= replace_10;
    status_new_11 <= status_new_10;
    event_distance_11 <= event_distance_10;
  end

  // running average, step rounded to nearest
  // The last bit shifted out is the carry-in, so the rounding puts no second
  // adder in series.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      difference_11 = {sample_11[6*j + 5], sample_11[6*j +: 6]} - {current_11[6*j + 5], current_11[6*j +: 6]};
      step_11 = $signed({difference_11, 1'b0}) >>> shift_11;
      data_11[6*j +: 6] = current_11[6*j +: 6] + step_11[6:1] + 6'(step_11[0]);
    end
  end

  // PIPELINE CYCLE 12
  logic        data_clk;
  logic        control12_clk;
  logic [95:0] data_12;
  logic        write_template_12;
  logic        replace_12;
  logic [2:0]  status_new_12;
  logic [9:0]  event_distance_12;

  ssp_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (valid[11]),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_12 <= data_11;
  end

  ssp_clock_gate u_control12_gate (
    .clk       (clk),
    .enable    (valid[11]),
    .scan_en   (scan_en),
    .gated_clk (control12_clk)
  );

  always_ff @(posedge control12_clk) begin
    write_template_12 <= write_template_11;
    replace_12 <= replace_11;
    status_new_12 <= status_new_11;
    event_distance_12 <= event_distance_11;
  end

  // template write port, matcher first
  assign tmpl_write_en[0] = (valid[12] & ~write_template_12) | (seq_tmpl_write & ~seq_template);
  assign tmpl_write_en[1] = (valid[12] & write_template_12) | (seq_tmpl_write & seq_template);
  assign tmpl_write_addr = valid[12] ? tag[5*33 +: 9] : seq_channel;
  assign tmpl_wdata = valid[12] ? data_12 : seq_tmpl_wdata;
  assign tmpl_port0_free = ~valid[12];

  // status and event
  assign status_write = valid[12] & replace_12;
  assign status_value = status_new_12;
  assign event_write = valid[12];
  assign event_channel = tag[5*33 +: 9];
  assign event_template = write_template_12;
  assign event_new = replace_12;
  assign event_distance = event_distance_12;
  assign event_frame = tag[5*33 + 9 +: 24];

endmodule

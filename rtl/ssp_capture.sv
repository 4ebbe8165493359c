// Eight capture windows that collect 20 samples after each detection.
module ssp_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CYCLE 5
  input  logic         cap_valid,
  input  logic [8:0]   cap_channel,
  input  logic         cap_open,
  input  logic [2:0]   cap_slot,
  input  logic [5:0]   cap_sample,
  input  logic         cap_abort,
  output logic         close_valid,

  // CYCLE 6
  input  logic         cap_detect,
  output logic         open_next,
  output logic [2:0]   slot_next,
  output logic         window_valid,
  output logic [119:0] window_samples,
  output logic [4:0]   window_peak,

  // COUNTER PULSES
  output logic         missed_capture,
  output logic [3:0]   aborted_windows
);

  logic [7:0]            busy;
  logic [7:0]            seen;          // the slot's channel had a sample in this frame
  logic [7:0][8:0]       slot_channel;
  logic [7:0][4:0]       slot_fill;
  logic [7:0][4:0]       slot_peak_index;
  logic [7:0][5:0]       slot_peak_magnitude;
  logic [7:0][19:0][5:0] slot_samples;

  // PIPELINE CYCLE 5
  logic       abort_5;
  logic       frame_start_5;
  logic [7:0] discard_5;
  logic       live_5;
  logic [4:0] fill_5;
  logic [4:0] fill_next_5;
  logic       last_5;
  logic [5:0] magnitude_5;
  logic       new_peak_5;
  logic [7:0] append_5;

  assign abort_5 = cap_valid & cap_abort;

  // The first sample of every frame is channel 0
  assign frame_start_5 = cap_valid & (cap_channel == 9'd0);

  // At a frame start every window whose channel the ending frame skipped is
  // discarded, so no window joins samples across a lost one. An abort mark
  // comes only on a frame start and discards every window.
  assign discard_5 = {8{frame_start_5}} & busy & ({8{cap_abort}} | ~seen);

  // An open status whose slot is free or names another channel is stale.
  assign live_5 = cap_valid & ~cap_abort & cap_open & busy[cap_slot] & (slot_channel[cap_slot] == cap_channel);

  assign fill_5 = slot_fill[cap_slot];
  assign fill_next_5 = fill_5 + 5'd1;
  assign last_5 = fill_5 == 5'd19;
  assign close_valid = live_5 & last_5;

  // peak tracking, first largest magnitude kept
  assign magnitude_5 = cap_sample[5] ? ~cap_sample + 6'd1 : cap_sample;
  assign new_peak_5 = magnitude_5 > slot_peak_magnitude[cap_slot];

  for (genvar s = 0; s < 8; s++) begin : g_append
    assign append_5[s] = live_5 & (cap_slot == 3'(s));
  end

  // PIPELINE CYCLE 6
  logic       stage6_clk;
  logic       valid_6;
  logic       close_6;
  logic       open_6;
  logic [2:0] slot_6;
  logic [8:0] channel_6;
  logic [5:0] sample_6;
  logic [5:0] magnitude_6;
  logic [2:0] free_slot_6;
  logic       any_free_6;
  logic       want_6;
  logic       allocate_6;
  logic [7:0] allocate_slot_6;
  logic [7:0] occupied_6;
  logic [3:0] discard_count;

  ssp_clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    (cap_valid),
    .scan_en   (scan_en),
    .gated_clk (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    slot_6 <= cap_slot;
    channel_6 <= cap_channel;
    sample_6 <= cap_sample;
  end

  assign magnitude_6 = sample_6[5] ? ~sample_6 + 6'd1 : sample_6;

  // Allocation sees the slots as they stood before this cycle's append, so a
  // slot that the next sample closes now is not taken by this detection.
  always_comb begin
    free_slot_6 = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (!busy[s]) begin
        free_slot_6 = 3'(s);
      end
    end
  end

  assign any_free_6 = ~&busy;
  assign want_6 = valid_6 & cap_detect & ~open_6;
  assign allocate_6 = want_6 & any_free_6;
  assign missed_capture = want_6 & ~any_free_6;

  for (genvar s = 0; s < 8; s++) begin : g_allocate
    assign allocate_slot_6[s] = allocate_6 & (free_slot_6 == 3'(s));
  end

  assign open_next = open_6 | allocate_6;
  assign slot_next = open_6 ? slot_6 : free_slot_6;

  assign window_valid = close_6;
  assign window_samples = slot_samples[slot_6];
  assign window_peak = slot_peak_index[slot_6];

  // Samples are taken in order, so the allocation in cycle 6 comes before
  // the abort of the next sample in cycle 5 and is counted and freed by it.
  // At a frame start the allocation belongs to the ending frame, so its
  // window is kept and its seen bit starts clear for the new frame.
  assign occupied_6 = busy | allocate_slot_6;

  always_comb begin
    discard_count = 4'd0;
    for (int s = 0; s < 8; s++) begin
      discard_count = discard_count + 4'(discard_5[s]);
    end
  end

  // SLOT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
      open_6 <= 1'b0;
      close_6 <= 1'b0;
      busy <= '0;
      seen <= '0;
      aborted_windows <= 4'd0;
    end else begin
      valid_6 <= cap_valid;
      open_6 <= live_5 & ~last_5;
      close_6 <= close_valid;
      if (abort_5) begin
        busy <= '0;
      end else begin
        busy <= occupied_6 & ~(append_5 & {8{last_5}}) & ~discard_5;
      end
      seen <= append_5 | ((seen | allocate_slot_6) & ~{8{frame_start_5}});
      aborted_windows <= discard_count + 4'(abort_5 & allocate_6);
    end
  end

  // SLOT BANKS
  // A sample shifts in at index 19, so the window lines up at index 0
  // after exactly 20 writes. The append of cycle 5 and the allocation of
  // cycle 6 never meet in one slot, since allocation takes a free slot.
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic            write_slot;
    logic [5:0]      data_in;
    logic            control_clk;
    logic            low_clk;
    logic            high_clk;
    logic [8:0]      channel_q;
    logic [4:0]      fill_q;
    logic [4:0]      peak_index_q;
    logic [5:0]      peak_magnitude_q;
    logic [59:0]     low_q;
    logic [59:0]     high_q;

    assign write_slot = append_5[s] | allocate_slot_6[s];
    assign data_in = allocate_slot_6[s] ? sample_6 : cap_sample;

    ssp_clock_gate u_control_gate (
      .clk       (clk),
      .enable    (write_slot),
      .scan_en   (scan_en),
      .gated_clk (control_clk)
    );

    ssp_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (write_slot),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    ssp_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (write_slot),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_q <= 5'd0;
      end else begin
        fill_q <= allocate_slot_6[s] ? 5'd1 : fill_next_5;
      end
    end

    always_ff @(posedge control_clk) begin
      if (allocate_slot_6[s]) begin
        channel_q <= channel_6;
        peak_index_q <= 5'd0;
        peak_magnitude_q <= magnitude_6;
      end else if (new_peak_5) begin
        peak_index_q <= fill_5;
        peak_magnitude_q <= magnitude_5;
      end
    end

    always_ff @(posedge high_clk) begin
      high_q <= {data_in, high_q[59:6]};
    end

    always_ff @(posedge low_clk) begin
      low_q <= {high_q[5:0], low_q[59:6]};
    end

    assign slot_channel[s] = channel_q;
    assign slot_fill[s] = fill_q;
    assign slot_peak_index[s] = peak_index_q;
    assign slot_peak_magnitude[s] = peak_magnitude_q;
    assign slot_samples[s] = {high_q, low_q};
  end

endmodule

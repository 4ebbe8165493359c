// AFE word FIFO and sample read side with frame tracking and resync.
module ssp_ingress (
  input  logic        afe_clk,
  input  logic        afe_rst_n,
  input  logic        afe_valid,
  input  logic [40:0] afe_data,
  input  logic        clk,
  input  logic        read_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        discard,
  input  logic        frame_clear,
  input  logic        sample_ready,
  output logic        sample_valid,
  output logic [9:0]  sample_data,
  output logic [8:0]  sample_channel,
  output logic [23:0] sample_frame,
  output logic        sample_abort,
  output logic [23:0] frame_count,
  output logic        word_dropped,
  output logic        gap_seen
);

  // AFE INPUT REGISTER
  logic        input_valid_q;
  logic [40:0] input_data_q;

  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      input_valid_q <= 1'b0;
      input_data_q <= '0;
    end else begin
      input_valid_q <= afe_valid;
      input_data_q <= afe_data;
    end
  end

  // FIFO WRITE SIDE
  logic [3:0] write_ptr_q;
  logic [3:0] write_ptr_next;
  logic [3:0] write_gray_q;
  logic [3:0] read_gray_sync;
  logic       fifo_full;
  logic       fifo_push;
  logic       overflow_q;    // a word was dropped since the last push
  logic [3:0] read_gray_q;

  assign fifo_full = write_gray_q == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign fifo_push = input_valid_q & ~fifo_full;
  assign write_ptr_next = write_ptr_q + 4'd1;

  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      write_ptr_q <= '0;
      write_gray_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      if (fifo_push) begin
        write_ptr_q <= write_ptr_next;
        write_gray_q <= write_ptr_next ^ (write_ptr_next >> 1);
        overflow_q <= 1'b0;
      end else if (input_valid_q) begin
        overflow_q <= 1'b1;
      end
    end
  end

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 4; bit_index++) begin : g_read_gray_sync
      ssp_sync u_sync (
        .clk      (afe_clk),
        .rst_n    (afe_rst_n),
        .data_in  (read_gray_q[bit_index]),
        .data_out (read_gray_sync[bit_index])
      );
    end
  endgenerate

  // FIFO STORAGE
  // Entry bit 41 is the gap bit. The read side selects an entry only after
  // its write pointer has crossed, so the entries need no synchroniser.
  logic [7:0][41:0] fifo_word;

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry++) begin : g_entry
      logic        entry_clk;
      logic [41:0] word_q;

      ssp_clock_gate u_entry_gate (
        .clk       (afe_clk),
        .enable    (fifo_push && write_ptr_q[2:0] == 3'(entry)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word_q <= {overflow_q, input_data_q};
      end

      assign fifo_word[entry] = word_q;
    end
  endgenerate

  // FIFO READ SIDE
  logic [3:0]  read_ptr_q;
  logic [3:0]  read_ptr_next;
  logic [3:0]  write_gray_sync;
  logic        head_valid;
  logic [41:0] head_word;
  logic        head_marker;
  logic        head_gap;
  logic        fifo_pop;

  // The write side clears its pointer at once on a reset, while the read side clears at a clk edge
  // up to two cycles later. A third stage keeps the cleared pointer from reaching the read side
  // before its own reset does.
  generate
    for (bit_index = 0; bit_index < 4; bit_index++) begin : g_write_gray_sync
      ssp_sync #(
        .STAGES (3)
      ) u_sync (
        .clk      (clk),
        .rst_n    (read_rst_n),
        .data_in  (write_gray_q[bit_index]),
        .data_out (write_gray_sync[bit_index])
      );
    end
  endgenerate

  // Nothing is read in the cycle in which the read-side reset takes effect
  assign head_valid = read_rst_n & (read_gray_q != write_gray_sync);
  assign head_word = fifo_word[read_ptr_q[2:0]];
  assign head_marker = head_word[40];
  assign head_gap = head_word[41];
  assign read_ptr_next = read_ptr_q + 4'd1;

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_ptr_q <= '0;
      read_gray_q <= '0;
    end else if (fifo_pop) begin
      read_ptr_q <= read_ptr_next;
      read_gray_q <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // SAMPLE SELECTION
  logic [1:0] sample_index_q;
  logic [7:0] word_count_q;    // next word of the frame, bit 7 past channel 511
  logic       resync_q;
  logic       first_sample;
  logic       last_sample;
  logic       drop_word;
  logic       accept;
  logic       marker_sample;
  logic       frame_start;

  assign first_sample = sample_index_q == 2'd0;
  assign last_sample = sample_index_q == 2'd3;

  // A word is dropped whole while the lane clears its state, and otherwise
  // when it is not a marker and comes in resync, after a gap or past channel 511.
  assign drop_word = head_valid & (discard | (~head_marker & (resync_q | head_gap | word_count_q[7])));

  assign sample_valid = head_valid & ~drop_word;
  assign accept = sample_valid & sample_ready;
  assign fifo_pop = drop_word | (accept & last_sample);
  assign marker_sample = first_sample & head_marker;
  assign frame_start = accept & marker_sample;

  assign sample_data = head_word[10 * sample_index_q +: 10];
  assign sample_channel = {head_marker ? 7'd0 : word_count_q[6:0], sample_index_q};
  assign sample_abort = marker_sample & (resync_q | head_gap);

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      sample_index_q <= '0;
      word_count_q <= '0;
      resync_q <= 1'b1;
    end else begin
      if (drop_word) begin
        sample_index_q <= '0;
      end else if (accept) begin
        sample_index_q <= sample_index_q + 2'd1;
      end

      if (accept && last_sample) begin
        word_count_q <= head_marker ? 8'd1 : word_count_q + 8'd1;
      end

      // A read-side reset sets resync
      if (drop_word && head_gap) begin
        resync_q <= 1'b1;
      end else if (frame_start) begin
        resync_q <= 1'b0;
      end
    end
  end

  // FRAME COUNTER
  logic        frame_clk;
  logic [23:0] frame_count_q;
  logic [23:0] frame_count_next;

  assign frame_count_next = frame_count_q + 24'd1;

  // The gate also opens in reset so that the clear acts without a reset edge.
  ssp_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (frame_start | frame_clear | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_count_q <= '0;
    end else if (frame_clear) begin
      frame_count_q <= '0;
    end else begin
      frame_count_q <= frame_count_next;
    end
  end

  assign frame_count = frame_count_q;
  assign sample_frame = marker_sample ? frame_count_next : frame_count_q;

  // COUNTER PULSES
  assign word_dropped = drop_word;
  assign gap_seen = head_gap & (drop_word | (accept & first_sample));

endmodule

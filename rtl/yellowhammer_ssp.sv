// Spike detector and template sorter for 512 neural channels.
module yellowhammer_ssp #(
  parameter int OFFSETS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        afe_clk,
  input  logic        afe_rst_n,

  input  logic        afe_valid,
  input  logic [40:0] afe_data,

  output logic        detect_valid,
  output logic [8:0]  detect_channel,

  output logic        event_valid,
  output logic [31:0] event_data,
  input  logic        event_ready,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET COPIES
  // rst_n enters clk only through axi_clk: u_axi_link_reset samples it at axi_clk edges, the AXI
  // link copy asserts just after the edge at which that synchroniser's output falls, and the core
  // copy samples the same output on clk, so it asserts two clk edges (one axi_clk cycle) later.
  // The ready outputs are therefore low at every axi_clk edge at which the clk domain is in reset.
  // The synchroniser's stages are not cleared by axi_rst_n, so an AXI reset never reaches clk.
  logic core_rst_n;
  logic axi_proto_rst_n;
  logic axi_link_rst_n;
  logic link_seen_rst_n;
  logic afe_write_rst_n;
  logic ingress_read_rst_n;

  ssp_reset_sync u_axi_link_reset (
    .clk         (axi_clk),
    .rst_async_n (1'b1),
    .rst_sync_n  (rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (link_seen_rst_n)
  );

  ssp_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (1'b1),
    .rst_sync_n  (link_seen_rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (core_rst_n)
  );

  ssp_reset_sync u_axi_reset (
    .clk         (axi_clk),
    .rst_async_n (axi_rst_n),
    .rst_sync_n  (1'b1),
    .test_mode   (test_mode),
    .rst_out_n   (axi_proto_rst_n)
  );

  // Both terms are outputs of axi_clk synchronisers, so the link copy asserts at once for
  // axi_rst_n, at an axi_clk edge for rst_n, and is released at an axi_clk edge.
  assign axi_link_rst_n = link_seen_rst_n & axi_proto_rst_n;

  ssp_reset_sync u_afe_reset (
    .clk         (afe_clk),
    .rst_async_n (afe_rst_n & rst_n),
    .rst_sync_n  (1'b1),
    .test_mode   (test_mode),
    .rst_out_n   (afe_write_rst_n)
  );

  ssp_reset_sync u_ingress_read_reset (
    .clk         (clk),
    .rst_async_n (1'b1),
    .rst_sync_n  (afe_rst_n & rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (ingress_read_rst_n)
  );

  // CONFIGURATION
  logic        enable;
  logic [3:0]  hp_shift;
  logic [11:0] lp_coef;
  logic [3:0]  noise_shift;
  logic [7:0]  thr_mult;
  logic [3:0]  refractory;
  logic [3:0]  win_shift;
  logic [2:0]  tmpl_peak;
  logic [9:0]  dist_limit;
  logic [2:0]  avg_shift;

  // INGRESS TO LANE
  logic        sample_valid;
  logic [9:0]  sample_data;
  logic [8:0]  sample_channel;
  logic [23:0] sample_frame;
  logic        sample_abort;
  logic        sample_ready;
  logic        sweep_active;
  logic [23:0] frame_count;
  logic        frame_clear;
  logic        word_dropped;
  logic        gap_seen;

  ssp_ingress u_ingress (
    .afe_clk        (afe_clk),
    .afe_rst_n      (afe_write_rst_n),
    .afe_valid      (afe_valid),
    .afe_data       (afe_data),
    .clk            (clk),
    .read_rst_n     (ingress_read_rst_n),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .discard        (sweep_active),
    .frame_clear    (frame_clear),
    .sample_ready   (sample_ready),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_channel (sample_channel),
    .sample_frame   (sample_frame),
    .sample_abort   (sample_abort),
    .frame_count    (frame_count),
    .word_dropped   (word_dropped),
    .gap_seen       (gap_seen)
  );

  // STATE MEMORIES
  logic        state_read_en;
  logic [8:0]  state_read_addr;
  logic [31:0] state_a_rdata;
  logic [31:0] state_b_rdata;
  logic        state_write_en;
  logic [8:0]  state_write_addr;
  logic [3:0]  state_a_wmask;
  logic [3:0]  state_b_wmask;
  logic [31:0] state_a_wdata;
  logic [31:0] state_b_wdata;

  ssp_sram_512x32 u_state_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (state_read_en),
    .read_addr  (state_read_addr),
    .read_data  (state_a_rdata),
    .read_valid (),
    .write_en   (state_write_en && state_a_wmask != 4'd0),
    .write_addr (state_write_addr),
    .write_mask (state_a_wmask),
    .write_data (state_a_wdata)
  );

  ssp_sram_512x32 u_state_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (state_read_en),
    .read_addr  (state_read_addr),
    .read_data  (state_b_rdata),
    .read_valid (),
    .write_en   (state_write_en),
    .write_addr (state_write_addr),
    .write_mask (state_b_wmask),
    .write_data (state_b_wdata)
  );

  // LANE
  logic        cap_valid;
  logic [8:0]  cap_channel;
  logic        cap_open;
  logic [2:0]  cap_slot;
  logic [5:0]  cap_sample;
  logic        cap_abort;
  logic [23:0] cap_frame;
  logic [2:0]  cap_tmpl_status;
  logic        cap_detect;
  logic        open_next;
  logic [2:0]  slot_next;
  logic        status_write;
  logic [2:0]  status_value;
  logic        sample_accepted;
  logic        detected;

  logic        seq_hold;
  logic [8:0]  seq_channel;
  logic        seq_state_read;
  logic        seq_state_write;
  logic [2:0]  seq_status;
  logic        seq_channel_idle;
  logic        state_port0_free;

  ssp_lane u_lane (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_channel   (sample_channel),
    .sample_frame     (sample_frame),
    .sample_abort     (sample_abort),
    .sample_ready     (sample_ready),
    .sweep_active     (sweep_active),
    .enable           (enable),
    .hp_shift         (hp_shift),
    .lp_coef          (lp_coef),
    .noise_shift      (noise_shift),
    .thr_mult         (thr_mult),
    .refractory       (refractory),
    .win_shift        (win_shift),
    .state_read_en    (state_read_en),
    .state_read_addr  (state_read_addr),
    .state_a_rdata    (state_a_rdata),
    .state_b_rdata    (state_b_rdata),
    .state_write_en   (state_write_en),
    .state_write_addr (state_write_addr),
    .state_a_wmask    (state_a_wmask),
    .state_b_wmask    (state_b_wmask),
    .state_a_wdata    (state_a_wdata),
    .state_b_wdata    (state_b_wdata),
    .cap_valid        (cap_valid),
    .cap_channel      (cap_channel),
    .cap_open         (cap_open),
    .cap_slot         (cap_slot),
    .cap_sample       (cap_sample),
    .cap_abort        (cap_abort),
    .cap_frame        (cap_frame),
    .cap_tmpl_status  (cap_tmpl_status),
    .cap_detect       (cap_detect),
    .open_next        (open_next),
    .slot_next        (slot_next),
    .status_write     (status_write),
    .status_value     (status_value),
    .detect_valid     (detect_valid),
    .detect_channel   (detect_channel),
    .seq_hold         (seq_hold),
    .seq_channel      (seq_channel),
    .seq_state_read   (seq_state_read),
    .seq_state_write  (seq_state_write),
    .seq_status       (seq_status),
    .seq_channel_idle (seq_channel_idle),
    .state_port0_free (state_port0_free),
    .sample_accepted  (sample_accepted),
    .detected         (detected)
  );

  // CAPTURE
  logic         close_valid;
  logic         window_valid;
  logic [119:0] window_samples;
  logic [4:0]   window_peak;
  logic         missed_capture;
  logic [3:0]   aborted_windows;

  ssp_capture u_capture (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cap_valid       (cap_valid),
    .cap_channel     (cap_channel),
    .cap_open        (cap_open),
    .cap_slot        (cap_slot),
    .cap_sample      (cap_sample),
    .cap_abort       (cap_abort),
    .close_valid     (close_valid),
    .cap_detect      (cap_detect),
    .open_next       (open_next),
    .slot_next       (slot_next),
    .window_valid    (window_valid),
    .window_samples  (window_samples),
    .window_peak     (window_peak),
    .missed_capture  (missed_capture),
    .aborted_windows (aborted_windows)
  );

  // TEMPLATE MEMORIES
  logic         tmpl_read_en;
  logic [8:0]   tmpl_read_addr;
  logic [191:0] tmpl_rdata;
  logic [1:0]   tmpl_write_en;
  logic [8:0]   tmpl_write_addr;
  logic [95:0]  tmpl_wdata;

  ssp_sram_512x32 u_tmpl_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (tmpl_read_en),
    .read_addr  (tmpl_read_addr),
    .read_data  (tmpl_rdata[31:0]),
    .read_valid (),
    .write_en   (tmpl_write_en[0]),
    .write_addr (tmpl_write_addr),
    .write_mask (4'hf),
    .write_data (tmpl_wdata[31:0])
  );

  ssp_sram_512x32 u_tmpl_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (tmpl_read_en),
    .read_addr  (tmpl_read_addr),
    .read_data  (tmpl_rdata[63:32]),
    .read_valid (),
    .write_en   (tmpl_write_en[0]),
    .write_addr (tmpl_write_addr),
    .write_mask (4'hf),
    .write_data (tmpl_wdata[63:32])
  );

  ssp_sram_512x32 u_tmpl_2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (tmpl_read_en),
    .read_addr  (tmpl_read_addr),
    .read_data  (tmpl_rdata[95:64]),
    .read_valid (),
    .write_en   (tmpl_write_en[0]),
    .write_addr (tmpl_write_addr),
    .write_mask (4'hf),
    .write_data (tmpl_wdata[95:64])
  );

  ssp_sram_512x32 u_tmpl_3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (tmpl_read_en),
    .read_addr  (tmpl_read_addr),
    .read_data  (tmpl_rdata[127:96]),
    .read_valid (),
    .write_en   (tmpl_write_en[1]),
    .write_addr (tmpl_write_addr),
    .write_mask (4'hf),
    .write_data (tmpl_wdata[31:0])
  );

  ssp_sram_512x32 u_tmpl_4 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (tmpl_read_en),
    .read_addr  (tmpl_read_addr),
    .read_data  (tmpl_rdata[159:128]),
    .read_valid (),
    .write_en   (tmpl_write_en[1]),
    .write_addr (tmpl_write_addr),
    .write_mask (4'hf),
    .write_data (tmpl_wdata[63:32])
  );

  ssp_sram_512x32 u_tmpl_5 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (tmpl_read_en),
    .read_addr  (tmpl_read_addr),
    .read_data  (tmpl_rdata[191:160]),
    .read_valid (),
    .write_en   (tmpl_write_en[1]),
    .write_addr (tmpl_write_addr),
    .write_mask (4'hf),
    .write_data (tmpl_wdata[95:64])
  );

  // MATCHER
  logic        seq_tmpl_read;
  logic        seq_tmpl_write;
  logic        seq_template;
  logic [95:0] seq_tmpl_wdata;
  logic        tmpl_port1_free;
  logic        tmpl_port0_free;
  logic        clamped;
  logic        event_write;
  logic [8:0]  event_channel;
  logic        event_template;
  logic        event_new;
  logic [9:0]  event_distance;
  logic [23:0] event_frame;

  ssp_matcher #(
    .OFFSETS (OFFSETS)
  ) u_matcher (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .tmpl_peak       (tmpl_peak),
    .dist_limit      (dist_limit),
    .avg_shift       (avg_shift),
    .close_valid     (close_valid),
    .cap_channel     (cap_channel),
    .cap_frame       (cap_frame),
    .cap_tmpl_status (cap_tmpl_status),
    .window_valid    (window_valid),
    .window_samples  (window_samples),
    .window_peak     (window_peak),
    .tmpl_read_en    (tmpl_read_en),
    .tmpl_read_addr  (tmpl_read_addr),
    .tmpl_rdata      (tmpl_rdata),
    .tmpl_write_en   (tmpl_write_en),
    .tmpl_write_addr (tmpl_write_addr),
    .tmpl_wdata      (tmpl_wdata),
    .status_write    (status_write),
    .status_value    (status_value),
    .event_write     (event_write),
    .event_channel   (event_channel),
    .event_template  (event_template),
    .event_new       (event_new),
    .event_distance  (event_distance),
    .event_frame     (event_frame),
    .seq_tmpl_read   (seq_tmpl_read),
    .seq_tmpl_write  (seq_tmpl_write),
    .seq_template    (seq_template),
    .seq_channel     (seq_channel),
    .seq_tmpl_wdata  (seq_tmpl_wdata),
    .tmpl_port1_free (tmpl_port1_free),
    .tmpl_port0_free (tmpl_port0_free),
    .clamped         (clamped)
  );

  // EVENTS
  logic event_written;
  logic event_dropped;

  ssp_events u_events (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (event_write),
    .in_channel    (event_channel),
    .in_template   (event_template),
    .in_new        (event_new),
    .in_distance   (event_distance),
    .in_frame      (event_frame),
    .event_valid   (event_valid),
    .event_data    (event_data),
    .event_ready   (event_ready),
    .event_written (event_written),
    .event_dropped (event_dropped)
  );

  // AXI SLAVE AND REGISTERS
  logic        write_request_toggle;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_done_level;
  logic        read_request_toggle;
  logic [9:0]  read_address;
  logic        read_done_level;
  logic [31:0] read_data;

  ssp_axi u_axi (
    .axi_clk              (axi_clk),
    .axi_rst_n            (axi_proto_rst_n),
    .axi_link_rst_n       (axi_link_rst_n),
    .scan_en              (scan_en),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .write_request_toggle (write_request_toggle),
    .write_address        (write_address),
    .write_data           (write_data),
    .write_strobe         (write_strobe),
    .write_done_level     (write_done_level),
    .read_request_toggle  (read_request_toggle),
    .read_address         (read_address),
    .read_done_level      (read_done_level),
    .read_data            (read_data)
  );

  ssp_regs u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .write_request_toggle (write_request_toggle),
    .write_address        (write_address),
    .write_data           (write_data),
    .write_strobe         (write_strobe),
    .write_done_level     (write_done_level),
    .read_request_toggle  (read_request_toggle),
    .read_address         (read_address),
    .read_done_level      (read_done_level),
    .read_data            (read_data),
    .enable               (enable),
    .hp_shift             (hp_shift),
    .lp_coef              (lp_coef),
    .noise_shift          (noise_shift),
    .thr_mult             (thr_mult),
    .refractory           (refractory),
    .win_shift            (win_shift),
    .tmpl_peak            (tmpl_peak),
    .dist_limit           (dist_limit),
    .avg_shift            (avg_shift),
    .sample_accepted      (sample_accepted),
    .detected             (detected),
    .missed_capture       (missed_capture),
    .aborted_windows      (aborted_windows),
    .clamped              (clamped),
    .event_written        (event_written),
    .event_dropped        (event_dropped),
    .word_dropped         (word_dropped),
    .gap_seen             (gap_seen),
    .frame_count          (frame_count),
    .frame_clear          (frame_clear),
    .seq_hold             (seq_hold),
    .seq_channel          (seq_channel),
    .seq_state_read       (seq_state_read),
    .seq_state_write      (seq_state_write),
    .seq_status           (seq_status),
    .seq_tmpl_read        (seq_tmpl_read),
    .seq_tmpl_write       (seq_tmpl_write),
    .seq_template         (seq_template),
    .seq_tmpl_wdata       (seq_tmpl_wdata),
    .seq_channel_idle     (seq_channel_idle),
    .state_port0_free     (state_port0_free),
    .tmpl_port1_free      (tmpl_port1_free),
    .tmpl_port0_free      (tmpl_port0_free),
    .sweep_active         (sweep_active),
    .state_b_rdata        (state_b_rdata),
    .tmpl_rdata           (tmpl_rdata)
  );

  // SCAN
  // Chains are stitched after floorplanning; the outputs stand tied low until then.
  assign scan_out = 8'd0;

endmodule

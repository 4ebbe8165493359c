// Checks that no control output is unknown once every reset has acted.
`timescale 1ns/1ps
module fourstate_tb;

  reg         clk = 1'b0;
  reg         axi_clk = 1'b0;
  reg         afe_clk = 1'b0;
  reg         rst_n = 1'bx;
  reg         axi_rst_n = 1'bx;
  reg         afe_rst_n = 1'bx;
  wire        detect_valid;
  wire [8:0]  detect_channel;
  wire        event_valid;
  wire [31:0] event_data;
  wire        awready;
  wire        wready;
  wire [1:0]  bresp;
  wire        bvalid;
  wire        arready;
  wire [31:0] rdata;
  wire [1:0]  rresp;
  wire        rvalid;
  wire [7:0]  scan_out;

  yellowhammer_ssp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .afe_clk        (afe_clk),
    .afe_rst_n      (afe_rst_n),
    .afe_valid      (1'b0),
    .afe_data       (41'd0),
    .detect_valid   (detect_valid),
    .detect_channel (detect_channel),
    .event_valid    (event_valid),
    .event_data     (event_data),
    .event_ready    (1'b1),
    .s_axi_awaddr   (12'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (awready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (wready),
    .s_axi_bresp    (bresp),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_araddr   (12'd0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (arready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (1'b1),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #6.4 clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;
  always #125 afe_clk = ~afe_clk;

  wire [7:0] control = {detect_valid, event_valid, awready, wready, bvalid, arready, rvalid, ^scan_out};

  // Resets start unknown, as at power-up, and are then asserted for their minimum lengths.
  initial begin
    #3;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    afe_rst_n = 1'b0;
    #600;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    afe_rst_n = 1'b1;
  end

  integer cycle;
  integer unknown = 0;

  // The clk domain enters reset by the eighth clk edge after rst_n falls, so every control output
  // is driven from reset from the ninth edge on (the specification's Resets section).
  initial begin
    @(negedge rst_n);
    repeat (9) @(posedge clk);
    for (cycle = 0; cycle < 1200; cycle = cycle + 1) begin
      @(negedge clk);
      if (^control === 1'bx) begin
        if (unknown < 5)
          $display("FOURSTATE unknown control output at %0t: %b", $time, control);
        unknown = unknown + 1;
      end
    end
    if (unknown == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule

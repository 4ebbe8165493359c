// AXI4-Lite slave that passes register accesses to the core clock domain.
module ssp_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        axi_link_rst_n,
  input  logic        scan_en,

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

  output logic        write_request_toggle,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_done_level,
  output logic        read_request_toggle,
  output logic [9:0]  read_address,
  input  logic        read_done_level,
  input  logic [31:0] read_data
);

  // Handshake with the core domain, per direction. The first change of a request toggle asks for
  // the access, and the core raises its done level once the access is made. The second change
  // acknowledges that level, and the core lowers it again. A new request waits for the done level
  // to be low, so a done level is never taken for the wrong access.

  logic link_up;

  logic aw_accept;
  logic w_accept;
  logic ar_accept;
  logic aw_full_q;
  logic w_full_q;
  logic ar_full_q;
  logic write_error_q;
  logic write_issue;
  logic write_finish;
  logic write_fail;
  logic read_issue;
  logic read_finish;
  logic read_fail;

  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;
  logic bvalid_next;
  logic rvalid_next;

  logic write_address_clk;
  logic write_data_clk;
  logic read_address_clk;
  logic read_data_clk;

  // CORE RESET STATE
  // The link copy of the resets asserts at an axi_clk edge, so it serves the protocol logic directly.
  assign link_up = axi_link_rst_n;

  // HANDSHAKES
  assign aw_accept = s_axi_awvalid & s_axi_awready;
  assign w_accept = s_axi_wvalid & s_axi_wready;
  assign ar_accept = s_axi_arvalid & s_axi_arready;

  assign write_issue = aw_full_q & w_full_q & ~write_error_q & ~write_request_toggle & ~write_done_level;
  assign write_finish = write_request_toggle & write_done_level;
  assign write_fail = aw_full_q & w_full_q & write_error_q;

  assign read_issue = ar_full_q & ~read_request_toggle & ~read_done_level;
  assign read_finish = read_request_toggle & read_done_level;
  assign read_fail = ar_full_q & ~link_up;

  // WRITE CHANNEL
  // A write with its address or data already taken when the core enters reset is never passed on,
  // and it ends with SLVERR once both parts are in.
  always_comb begin
    aw_full_next = aw_full_q | aw_accept;
    w_full_next = w_full_q | w_accept;
    if (write_finish || write_fail) begin
      aw_full_next = 1'b0;
      w_full_next = 1'b0;
    end
    bvalid_next = (s_axi_bvalid & ~s_axi_bready) | write_finish | write_fail;
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      write_error_q <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
    end else begin
      aw_full_q <= aw_full_next;
      w_full_q <= w_full_next;
      if (write_fail) begin
        write_error_q <= 1'b0;
      end else if (!link_up && (aw_full_q || w_full_q)) begin
        write_error_q <= 1'b1;
      end
      s_axi_bvalid <= bvalid_next;
      if (write_finish || write_fail) begin
        s_axi_bresp <= {write_fail, 1'b0};
      end
    end
  end

  // Ready outputs clear with the link copy, so that nothing is accepted while the core is in reset
  always_ff @(posedge axi_clk or negedge axi_link_rst_n) begin
    if (!axi_link_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      s_axi_awready <= link_up & ~aw_full_next & ~bvalid_next;
      s_axi_wready <= link_up & ~w_full_next & ~bvalid_next;
    end
  end

  // WRITE REQUEST
  ssp_clock_gate u_write_address_gate (
    .clk       (axi_clk),
    .enable    (aw_accept),
    .scan_en   (scan_en),
    .gated_clk (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_address <= s_axi_awaddr[11:2];
  end

  ssp_clock_gate u_write_data_gate (
    .clk       (axi_clk),
    .enable    (w_accept),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  always_ff @(posedge axi_clk or negedge axi_link_rst_n) begin
    if (!axi_link_rst_n) begin
      write_request_toggle <= 1'b0;
    end else if (write_issue || write_finish) begin
      write_request_toggle <= ~write_request_toggle;
    end
  end

  // READ CHANNEL
  always_comb begin
    ar_full_next = ar_full_q | ar_accept;
    if (read_finish || read_fail) begin
      ar_full_next = 1'b0;
    end
    rvalid_next = (s_axi_rvalid & ~s_axi_rready) | read_finish | read_fail;
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ar_full_q <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= 2'b00;
    end else begin
      ar_full_q <= ar_full_next;
      s_axi_rvalid <= rvalid_next;
      if (read_finish || read_fail) begin
        s_axi_rresp <= {read_fail, 1'b0};
      end
    end
  end

  always_ff @(posedge axi_clk or negedge axi_link_rst_n) begin
    if (!axi_link_rst_n) begin
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_arready <= link_up & ~ar_full_next & ~rvalid_next;
    end
  end

  // READ REQUEST
  ssp_clock_gate u_read_address_gate (
    .clk       (axi_clk),
    .enable    (ar_accept),
    .scan_en   (scan_en),
    .gated_clk (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= s_axi_araddr[11:2];
  end

  always_ff @(posedge axi_clk or negedge axi_link_rst_n) begin
    if (!axi_link_rst_n) begin
      read_request_toggle <= 1'b0;
    end else if (read_issue || read_finish) begin
      read_request_toggle <= ~read_request_toggle;
    end
  end

  // READ DATA
  // A read that fails on a core reset returns zero. The gate also opens in reset, so that a
  // simulation from zeros loads the reset value.
  ssp_clock_gate u_read_data_gate (
    .clk       (axi_clk),
    .enable    (read_finish | read_fail | ~axi_rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rdata <= 32'd0;
    end else if (read_fail) begin
      s_axi_rdata <= 32'd0;
    end else begin
      s_axi_rdata <= read_data;
    end
  end

endmodule

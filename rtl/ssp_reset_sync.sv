// Reset synchroniser with test-mode bypass.
module ssp_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic rst_sync_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage_q;

  // A reset on rst_async_n asserts at once and is meant for one that clears the whole receiving
  // domain. One on rst_sync_n asserts at a clock edge, so that a domain that keeps running never
  // sees the cleared registers change between its edges.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], rst_sync_n};
    end
  end

  // Scan shift drives the reset pins directly
  assign rst_out_n = test_mode ? rst_async_n & rst_sync_n : stage_q[1];

endmodule

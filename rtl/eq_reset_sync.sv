module eq_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // asserts at once, releases on the second edge after the input rises
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // test mode hands the reset port straight to the synchronous resets
  assign rst_sync_n = test_mode ? rst_async_n : stage2;

endmodule

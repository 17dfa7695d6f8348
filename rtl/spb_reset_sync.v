// Reset synchronizer, asserted asynchronously and released on the second edge.
module spb_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_mode,   // takes rst_n straight through for scan
  output wire rst_sync_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule

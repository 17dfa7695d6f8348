// Root clock select, reset synchronizer, wake flops and the partitions' branch gates.
module spb_top_clock (
  input  wire       clk,
  input  wire       test_clk,
  input  wire       rst_n,
  input  wire       scan_mode,
  input  wire       scan_en,
  input  wire [3:0] wake_request,
  input  wire [3:0] partition_busy,
  input  wire       flush,
  output wire       root_clk,
  output wire       reset_n,
  output wire [3:0] partition_clk
);

  reg  [3:0] wake;
  wire [3:0] branch_enable;

  // ROOT
  spb_clock_mux u_root_mux (
    .functional_clk (clk),
    .test_clk       (test_clk),
    .select_test    (scan_mode),
    .clk_out        (root_clk)
  );

  spb_reset_sync u_reset_sync (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reset_n)
  );

  // WAKE FLOPS
  always @(posedge root_clk or negedge reset_n) begin
    if (!reset_n) begin
      wake <= 4'd0;
    end else begin
      wake <= wake_request;
    end
  end

  // BRANCH GATES
  // The enable meets an early clock at the root, so it is one OR of flop outputs and nothing else
  assign branch_enable = wake | partition_busy | {4{flush}} | {4{!reset_n}};

  spb_clock_gate u_root_gate0 (
    .clk         (root_clk),
    .enable      (branch_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (partition_clk[0])
  );

  spb_clock_gate u_root_gate1 (
    .clk         (root_clk),
    .enable      (branch_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (partition_clk[1])
  );

  spb_clock_gate u_root_gate2 (
    .clk         (root_clk),
    .enable      (branch_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (partition_clk[2])
  );

  spb_clock_gate u_root_gate3 (
    .clk         (root_clk),
    .enable      (branch_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (partition_clk[3])
  );

endmodule

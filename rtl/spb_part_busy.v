// Busy flag for the root clock gate of the partition.
module spb_part_busy (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [7:0]  hit_valid,
  input  wire [10:0] unit_busy,
  output reg         busy
);

  // The pins take part, so busy rises on the edge that lands a hit.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (|hit_valid) | (|unit_busy);
    end
  end

endmodule

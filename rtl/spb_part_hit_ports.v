// Hit port registers, one per plane, in the stored-hit format.
module spb_part_hit_ports (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   hit_valid,
  input  wire [255:0] hit_word,
  input  wire [7:0]   hit_band,
  output reg  [7:0]   port_valid,
  output wire [255:0] port_hit      // band, plane bit 0, crossing, strip, charge
);

  // Leaf gates open in reset, because in simulation a reset low from time zero
  // acts only on clock edges.
  wire reset_active;

  assign reset_active = ~rst_n;

  // VALIDS
  // The word gates sit behind this gate, which opens for any of them.
  wire valid_clk;

  spb_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      ((|hit_valid) | (|port_valid) | reset_active),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 8'd0;
    end else begin
      port_valid <= hit_valid;
    end
  end

  // WORD REGISTERS
  genvar plane;
  generate
    for (plane = 0; plane < 8; plane = plane + 1) begin : g_plane
      wire       word_clk;
      reg        band;
      reg [29:0] payload;

      spb_clock_gate u_gate (
        .clk         (valid_clk),
        .enable      (hit_valid[plane] | reset_active),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          band    <= 1'b0;
          payload <= 30'd0;
        end else begin
          band    <= hit_band[plane];
          payload <= hit_word[32*plane+29:32*plane];
        end
      end

      assign port_hit[32*plane+31:32*plane] = {band, plane[0], payload};
    end
  endgenerate

endmodule

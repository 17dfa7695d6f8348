// Zone filter register beside one partition's port segment.
module spb_top_filter #(
  parameter ZONE = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   accepted_valid,
  input  wire [255:0] accepted_word,
  input  wire [3:0]   accepted_low_band,    // tilted planes 4 to 7
  input  wire [3:0]   accepted_high_band,
  output reg  [7:0]   hit_valid,
  output reg  [7:0]   hit_band,
  output wire [255:0] hit_word,
  output wire         wake_request
);

  localparam [1:0] OWN_ZONE = ZONE;
  localparam [1:0] ZONE_ABOVE = ZONE + 1;
  localparam [1:0] ZONE_BELOW = ZONE - 1;
  localparam       HAS_ZONE_ABOVE = (ZONE < 3);
  localparam       HAS_ZONE_BELOW = (ZONE > 0);

  wire [7:0] own_select;
  wire [7:0] band_select;
  wire [7:0] select;

  // SELECT
  genvar plane;
  generate
    for (plane = 0; plane < 8; plane = plane + 1) begin : selection
      wire [1:0] zone = accepted_word[32*plane+17 : 32*plane+16];

      assign own_select[plane] = accepted_valid[plane] && (zone == OWN_ZONE);

      if (plane >= 4) begin : tilted
        wire from_above = HAS_ZONE_ABOVE && (zone == ZONE_ABOVE) && accepted_low_band[plane-4];
        wire from_below = HAS_ZONE_BELOW && (zone == ZONE_BELOW) && accepted_high_band[plane-4];

        assign band_select[plane] = accepted_valid[plane] && (from_above || from_below);
      end else begin : horizontal
        assign band_select[plane] = 1'b0;
      end
    end
  endgenerate

  assign select = own_select | band_select;
  assign wake_request = |select;

  // FILTER REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 8'd0;
      hit_band <= 8'd0;
    end else begin
      hit_valid <= select;
      hit_band <= band_select;
    end
  end

  generate
    for (plane = 0; plane < 8; plane = plane + 1) begin : filter_plane
      wire       gated_clk;
      reg [31:0] word;

      spb_clock_gate u_gate (
        .clk         (clk),
        .enable      (select[plane]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          word <= 32'd0;
        end else begin
          word <= accepted_word[32*plane +: 32];
        end
      end

      assign hit_word[32*plane +: 32] = word;
    end
  endgenerate

endmodule

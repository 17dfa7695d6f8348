// Plane port registers, word decode and the crossing window check.
module spb_top_input (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   plane_valid,
  input  wire [255:0] plane_word,
  input  wire [11:0]  window_base,          // n - D
  input  wire         flush,
  output reg  [7:0]   check_valid,
  output wire [255:0] check_word,
  output reg  [7:0]   accepted_valid,
  output wire [255:0] accepted_word,
  output wire [3:0]   accepted_low_band,    // tilted planes 4 to 7
  output wire [3:0]   accepted_high_band,
  output wire [7:0]   reserved_drop,
  output wire [7:0]   late_drop,
  output wire [7:0]   early_drop,
  output wire [7:0]   flush_drop
);

  localparam [1:0]  KIND_HIT = 2'b01;
  localparam [1:0]  KIND_CONFIGURATION = 2'b10;
  localparam [6:0]  WINDOW_GUARD = 7'd6;
  localparam [11:0] BAND_LOW_LIMIT = 12'd37;
  localparam [11:0] BAND_HIGH_LIMIT = 12'd4059;

  wire [7:0] accept;

  // CHECK REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 8'd0;
    end else begin
      check_valid <= plane_valid;
    end
  end

  genvar plane;
  generate
    for (plane = 0; plane < 8; plane = plane + 1) begin : check_plane
      wire       gated_clk;
      reg [31:0] word;

      spb_clock_gate u_gate (
        .clk         (clk),
        .enable      (plane_valid[plane]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          word <= 32'd0;
        end else begin
          word <= plane_word[32*plane +: 32];
        end
      end

      assign check_word[32*plane +: 32] = word;
    end
  endgenerate

  // WINDOW CHECK
  generate
    for (plane = 0; plane < 8; plane = plane + 1) begin : window
      wire [1:0]  kind = check_word[32*plane+31 : 32*plane+30];
      wire [11:0] crossing = check_word[32*plane+29 : 32*plane+18];
      wire        hit = check_valid[plane] && (kind == KIND_HIT);
      wire        reserved = check_valid[plane] && (kind != KIND_HIT) && (kind != KIND_CONFIGURATION);
      wire [11:0] offset = crossing - window_base;
      wire        below_guard = (offset[11:7] == 5'd0) && (offset[6:0] < WINDOW_GUARD);
      wire        late = offset[11] || below_guard;
      wire        early = !offset[11] && (offset[10:7] != 4'd0);

      assign accept[plane] = hit && !flush && !late && !early;
      assign reserved_drop[plane] = reserved;
      assign late_drop[plane] = hit && !flush && late;
      assign early_drop[plane] = hit && !flush && early;
      assign flush_drop[plane] = hit && flush;
    end
  endgenerate

  // ACCEPTED HIT REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_valid <= 8'd0;
    end else begin
      accepted_valid <= accept;
    end
  end

  generate
    for (plane = 0; plane < 8; plane = plane + 1) begin : accepted_plane
      wire       gated_clk;
      reg [31:0] word;

      spb_clock_gate u_gate (
        .clk         (clk),
        .enable      (accept[plane]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          word <= 32'd0;
        end else begin
          word <= check_word[32*plane +: 32];
        end
      end

      assign accepted_word[32*plane +: 32] = word;

      // Band flags travel with the tilted words, so the zone filters stay one gate deep
      if (plane >= 4) begin : band
        wire [11:0] zone_offset = check_word[32*plane+15 : 32*plane+4];
        reg         low;
        reg         high;

        always @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            low <= 1'b0;
            high <= 1'b0;
          end else begin
            low <= zone_offset < BAND_LOW_LIMIT;
            high <= zone_offset >= BAND_HIGH_LIMIT;
          end
        end

        assign accepted_low_band[plane-4] = low;
        assign accepted_high_band[plane-4] = high;
      end
    end
  endgenerate

endmodule

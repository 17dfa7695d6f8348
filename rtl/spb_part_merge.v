// Near-duplicate merge of the six points of a crossing.
module spb_part_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [1:0]   lane_valid,
  input  wire [65:0]  lane_point,      // radial, x, quality per lane
  input  wire         merge_start,     // R+13, slot 2 at the lane outputs
  input  wire         merge_done,      // R+16, last output step
  input  wire [11:0]  merge_crossing,
  input  wire [3:0]   merge_radial,
  input  wire [7:0]   merge_x,
  output wire [11:0]  held_crossing,
  output wire [197:0] held_point,      // point p = 3 x lane + slot
  output wire [5:0]   keep,
  output wire         merge_busy
);

  // Leaf gates open in reset, because in simulation a reset low from time zero
  // acts only on clock edges.
  wire reset_active;

  assign reset_active = ~rst_n;

  // SLOT DELAY
  reg  [1:0]  delay_valid_1;
  reg  [1:0]  delay_valid_2;
  reg  [65:0] delay_point_1;
  reg  [65:0] delay_point_2;
  wire        delay_clk_1;
  wire        delay_clk_2;
  wire        valid_clk;

  // Valids of the delay and the held crossing. The other gates of the merge
  // sit behind this one.
  spb_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      ((|lane_valid) | (|delay_valid_1) | (|delay_valid_2) | merge_start | merge_done | reset_active),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid_1 <= 2'd0;
      delay_valid_2 <= 2'd0;
    end else begin
      delay_valid_1 <= lane_valid;
      delay_valid_2 <= delay_valid_1;
    end
  end

  spb_clock_gate u_delay_gate_1 (
    .clk         (valid_clk),
    .enable      ((|lane_valid) | reset_active),
    .test_enable (scan_en),
    .gated_clk   (delay_clk_1)
  );

  spb_clock_gate u_delay_gate_2 (
    .clk         (valid_clk),
    .enable      ((|delay_valid_1) | reset_active),
    .test_enable (scan_en),
    .gated_clk   (delay_clk_2)
  );

  always @(posedge delay_clk_1 or negedge rst_n) begin
    if (!rst_n) begin
      delay_point_1 <= 66'd0;
    end else begin
      delay_point_1 <= lane_point;
    end
  end

  always @(posedge delay_clk_2 or negedge rst_n) begin
    if (!rst_n) begin
      delay_point_2 <= 66'd0;
    end else begin
      delay_point_2 <= delay_point_1;
    end
  end

  // CROSSING POINTS
  wire [5:0]   point_valid;
  wire [197:0] point;

  assign point_valid = {lane_valid[1], delay_valid_1[1], delay_valid_2[1],
                        lane_valid[0], delay_valid_1[0], delay_valid_2[0]};
  assign point = {lane_point[65:33], delay_point_1[65:33], delay_point_2[65:33],
                  lane_point[32:0], delay_point_1[32:0], delay_point_2[32:0]};

  // NEAR PAIRS
  // Pair (earlier, later) sets bit 6 x later + earlier of near.
  wire [35:0] near;

  genvar later;
  genvar earlier;
  generate
    for (later = 0; later < 6; later = later + 1) begin : g_later
      for (earlier = 0; earlier < 6; earlier = earlier + 1) begin : g_earlier
        if (earlier < later) begin : g_compare
          wire signed [14:0] radial_difference;
          wire signed [13:0] x_difference;
          wire signed [14:0] radial_limit;
          wire signed [13:0] x_limit;

          assign radial_difference = {1'b0, point[33*earlier+32:33*earlier+19]} - {1'b0, point[33*later+32:33*later+19]};
          assign x_difference = {point[33*earlier+18], point[33*earlier+18:33*earlier+6]}
                              - {point[33*later+18], point[33*later+18:33*later+6]};
          assign radial_limit = {11'd0, merge_radial};
          assign x_limit = {6'd0, merge_x};
          assign near[6*later+earlier] = point_valid[earlier] & point_valid[later]
                                       & (radial_difference <= radial_limit) & (radial_difference >= -radial_limit)
                                       & (x_difference <= x_limit) & (x_difference >= -x_limit);
        end else begin : g_none
          assign near[6*later+earlier] = 1'b0;
        end
      end
    end
  endgenerate

  // HELD CROSSING
  reg  [5:0]   held_valid;
  reg  [11:0]  held_crossing_value;
  wire [197:0] held;
  wire [35:0]  held_near;
  wire         held_clk;

  always @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 6'd0;
    end else if (merge_start) begin
      held_valid <= point_valid;
    end else if (merge_done) begin
      held_valid <= 6'd0;
    end
  end

  // The held points are read only through held_valid, so each point and
  // its row of near flags are loaded only when that point is valid.
  spb_clock_gate u_held_gate (
    .clk         (valid_clk),
    .enable      ((merge_start & (|point_valid)) | reset_active),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_crossing_value <= 12'd0;
    end else begin
      held_crossing_value <= merge_crossing;
    end
  end

  genvar held_index;
  generate
    for (held_index = 0; held_index < 6; held_index = held_index + 1) begin : g_held
      wire        point_clk;
      reg  [32:0] held_point_value;
      reg  [5:0]  held_point_near;

      spb_clock_gate u_gate (
        .clk         (valid_clk),
        .enable      ((merge_start & point_valid[held_index]) | reset_active),
        .test_enable (scan_en),
        .gated_clk   (point_clk)
      );

      always @(posedge point_clk or negedge rst_n) begin
        if (!rst_n) begin
          held_point_value <= 33'd0;
          held_point_near  <= 6'd0;
        end else begin
          held_point_value <= point[33*held_index+32:33*held_index];
          held_point_near  <= near[6*held_index+5:6*held_index];
        end
      end

      assign held[33*held_index+32:33*held_index] = held_point_value;
      assign held_near[6*held_index+5:6*held_index] = held_point_near;
    end
  endgenerate

  assign held_point = held;
  assign held_crossing = held_crossing_value;

  // KEPT POINTS
  // A point is dropped by any earlier valid point, kept or not.
  genvar index;
  generate
    for (index = 0; index < 6; index = index + 1) begin : g_keep
      assign keep[index] = held_valid[index] & ~(|held_near[6*index+5:6*index]);
    end
  endgenerate

  assign merge_busy = (|delay_valid_1) | (|delay_valid_2) | (|held_valid);

endmodule

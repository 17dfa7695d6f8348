// Output lanes that send the kept points two per cycle.
module spb_part_output_lanes (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [2:0]   step,            // R+14, R+15, R+16
  input  wire [11:0]  held_crossing,
  input  wire [197:0] held_point,       // radial, x, quality
  input  wire [5:0]   keep,
  output reg  [1:0]   sp_valid,
  output reg  [95:0]  sp_word
);

  // Leaf gates open in reset, because in simulation a reset low from time zero
  // acts only on clock edges.
  wire reset_active;

  assign reset_active = ~rst_n;

  // OUTPUT POSITIONS
  wire [2:0] position [0:5];

  assign position[0] = 3'd0;
  assign position[1] = {2'd0, keep[0]};
  assign position[2] = position[1] + {2'd0, keep[1]};
  assign position[3] = position[2] + {2'd0, keep[2]};
  assign position[4] = position[3] + {2'd0, keep[3]};
  assign position[5] = position[4] + {2'd0, keep[4]};

  wire [1:0] step_index;

  assign step_index = step[2] ? 2'd2 : (step[1] ? 2'd1 : 2'd0);

  // LANE SELECTION
  // A lane with no point carries zeros.
  wire [1:0]  lane_valid;
  wire [95:0] lane_word;

  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
      wire [2:0] target;
      reg        found;
      reg [32:0] chosen;
      integer    index;

      assign target = {step_index, 1'b0} + lane;

      always @* begin
        found = 1'b0;
        chosen = 33'd0;
        for (index = 0; index < 6; index = index + 1) begin
          if (keep[index] && position[index] == target) begin
            found = 1'b1;
            chosen = chosen | held_point[33*index+:33];
          end
        end
      end

      assign lane_valid[lane] = found & (|step);
      assign lane_word[48*lane+47:48*lane] = lane_valid[lane] ? {2'b01, held_crossing, chosen[32:6], 1'b0, chosen[5:0]} : 48'd0;
    end
  endgenerate

  // SPACE-POINT REGISTERS
  // A lane without a point loads zeros, so the registers are clocked only
  // for a point or to clear the last one.
  wire output_clk;

  spb_clock_gate u_gate (
    .clk         (clk),
    .enable      ((|lane_valid) | (|sp_valid) | reset_active),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_valid <= 2'd0;
      sp_word  <= 96'd0;
    end else begin
      sp_valid <= lane_valid;
      sp_word  <= lane_word;
    end
  end

endmodule

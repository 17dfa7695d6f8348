// Lane merge of each crossing's points with the twelve-point cap and the status slot.
module spb_top_merge (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          group_valid,       // high in R+19
  input  wire [23:0]   group_kept,
  input  wire [1151:0] group_word,
  input  wire          status_request,    // decoded in the check cycle
  input  wire [3:0]    status_index,
  input  wire [11:0]   crossing_counter,
  input  wire [15:0]   status_count,      // counter selected by pending_index
  output reg  [3:0]    pending_index,
  output wire [3:0]    overflow,          // points past the twelfth, in R+19
  output wire [3:0]    point_valid,
  output wire [191:0]  point_word
);

  localparam [1:0]  KIND_STATUS = 2'b10;
  localparam [4:0]  LANE_CAPACITY = 5'd12;

  reg          group_second;    // R+20
  reg          group_third;     // R+21
  wire         group_active;
  wire [2:0]   output_cycle;
  wire [2:0]   zone_count [0:3];
  wire [4:0]   zone_base [0:3];
  wire [4:0]   total;
  wire [4:0]   excess;
  wire [119:0] rank;            // 5 bits per point
  wire [95:0]  selected;        // point e to lane l at bit 4e+l
  wire [3:0]   lane_valid;
  wire [191:0] lane_word;

  reg          pending;
  reg  [11:0]  pending_counter;
  wire         status_send;
  reg  [1:0]   status_lane;
  wire [47:0]  status_word;

  function [2:0] count_ones;
    input [5:0] bits;
    begin
      count_ones = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]} + {2'd0, bits[4]} + {2'd0, bits[5]};
    end
  endfunction

  // OUTPUT CYCLES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_second <= 1'b0;
      group_third <= 1'b0;
    end else begin
      group_second <= group_valid;
      group_third <= group_second;
    end
  end

  assign group_active = group_valid || group_second || group_third;
  assign output_cycle = group_third ? 3'd2 : (group_second ? 3'd1 : 3'd0);

  // RANKS
  // Points are ordered by zone, then by their order within the partition
  genvar zone;
  genvar point;
  genvar lane;
  generate
    for (zone = 0; zone < 4; zone = zone + 1) begin : zone_order
      assign zone_count[zone] = count_ones(group_kept[6*zone +: 6]);

      for (point = 0; point < 6; point = point + 1) begin : point_order
        localparam ENTRY = 6*zone + point;
        localparam [5:0] EARLIER = (6'd1 << point) - 6'd1;

        wire [2:0] prefix = count_ones(group_kept[6*zone +: 6] & EARLIER);

        assign rank[5*ENTRY +: 5] = zone_base[zone] + {2'd0, prefix};
      end
    end
  endgenerate

  assign zone_base[0] = 5'd0;
  assign zone_base[1] = {2'd0, zone_count[0]};
  assign zone_base[2] = zone_base[1] + {2'd0, zone_count[1]};
  assign zone_base[3] = zone_base[2] + {2'd0, zone_count[2]};
  assign total = zone_base[3] + {2'd0, zone_count[3]};

  assign excess = total - LANE_CAPACITY;
  assign overflow = (group_valid && (total > LANE_CAPACITY)) ? excess[3:0] : 4'd0;

  // LANE SELECT
  // The k-th point goes to lane k mod 4 in output cycle k / 4, so ranks from 12 on are never selected
  generate
    for (point = 0; point < 24; point = point + 1) begin : point_select
      for (lane = 0; lane < 4; lane = lane + 1) begin : lane_select
        localparam [1:0] LANE_NUMBER = lane;

        assign selected[4*point + lane] = group_active && group_kept[point] && (rank[5*point +: 5] == {output_cycle, LANE_NUMBER});
      end
    end

    for (lane = 0; lane < 4; lane = lane + 1) begin : lane_mux
      integer entry;
      reg [47:0] word;
      reg        valid;

      always @* begin
        word = 48'd0;
        valid = 1'b0;
        for (entry = 0; entry < 24; entry = entry + 1) begin
          word = word | ({48{selected[4*entry + lane]}} & group_word[48*entry +: 48]);
          valid = valid | selected[4*entry + lane];
        end
      end

      assign lane_word[48*lane +: 48] = word;
      assign lane_valid[lane] = valid;
    end
  endgenerate

  // STATUS REQUEST
  // A request waits for the first output cycle with a lane free of points, and a newer request replaces it
  always @* begin
    if (!lane_valid[0]) begin
      status_lane = 2'd0;
    end else if (!lane_valid[1]) begin
      status_lane = 2'd1;
    end else if (!lane_valid[2]) begin
      status_lane = 2'd2;
    end else begin
      status_lane = 2'd3;
    end
  end

  assign status_send = pending && !(&lane_valid);
  assign status_word = {KIND_STATUS, pending_counter, pending_index, status_count, 14'd0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_index <= 4'd0;
      pending_counter <= 12'd0;
    end else begin
      if (status_request) begin
        pending <= 1'b1;
        pending_index <= status_index;
        pending_counter <= crossing_counter;
      end else if (status_send) begin
        pending <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTER
  // A lane that falls idle is loaded once more, so it carries zeros. The gate also opens in reset,
  // so a simulation that starts in reset without a falling edge still clears the lane.
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : output_lane
      wire       status_here = status_send && (status_lane == lane);
      wire       valid_next = lane_valid[lane] || status_here;
      wire       gated_clk;
      reg        valid;
      reg [47:0] word;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= valid_next;
        end
      end

      spb_clock_gate u_gate (
        .clk         (clk),
        .enable      (valid_next || valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          word <= 48'd0;
        end else if (lane_valid[lane]) begin
          word <= lane_word[48*lane +: 48];
        end else if (status_here) begin
          word <= status_word;
        end else begin
          word <= 48'd0;
        end
      end

      assign point_valid[lane] = valid;
      assign point_word[48*lane +: 48] = word;
    end
  endgenerate

endmodule

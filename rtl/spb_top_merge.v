// Lane merge of each crossing's points with the twelve-point cap and the status slot.
module spb_top_merge (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          group_valid,       // high in R+19
  input  wire [23:0]   group_kept,        // point k of partition z at bit 6z+k
  input  wire [1151:0] group_word,
  input  wire          status_request,    // decoded in the check cycle
  input  wire [3:0]    status_index,
  input  wire [11:0]   crossing_counter,
  input  wire [15:0]   status_count,      // counter selected by pending_index
  output reg  [3:0]    pending_index,
  output reg  [3:0]    overflow,          // points past the twelfth, in R+20
  output wire [3:0]    point_valid,
  output wire [191:0]  point_word
);

  localparam [1:0] KIND_STATUS = 2'b10;
  localparam [4:0] LANE_CAPACITY = 5'd12;
  localparam [3:0] NO_SLOT = 4'd15;

  reg          group_second;      // R+20
  reg          group_third;       // R+21
  wire [15:0]  zone_reach;        // zone z kept at least k points at bit 4z+k-1
  wire [15:0]  zone_base;         // the zones below z kept at least k points at bit 4z+k-1
  wire [3:0]   total_reach;
  wire [95:0]  first_select;      // point e to lane l at bit 4e+l
  wire [11:0]  zone_count;        // 3 bits per zone
  wire [19:0]  zone_start;        // 5 bits per zone
  wire [4:0]   total;
  wire [95:0]  slot_next;
  reg  [95:0]  later_slot;        // 4 bits per point, 15 for none
  reg  [7:0]   later_lane_valid;  // lane l of output cycle c at bit 4c+l-4
  wire [95:0]  selected;
  wire [3:0]   lane_valid;
  wire [4:0]   lane_taken;        // lane l at bit l+1, with bit 0 high
  wire [191:0] lane_word;

  reg          pending;
  reg  [11:0]  pending_counter;
  wire         status_send;
  wire [47:0]  status_word;

  function [2:0] count_ones;
    input [5:0] bits;
    begin
      count_ones = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]} + {2'd0, bits[4]} + {2'd0, bits[5]};
    end
  endfunction

  // Adds two counts in the code of at_least, saturating at four
  function [3:0] reach_sum;
    input [3:0] first;
    input [3:0] second;
    reg   [4:0] first_bits;
    reg   [4:0] second_bits;
    integer     total_bits;
    integer     part;
    begin
      first_bits = {first, 1'b1};
      second_bits = {second, 1'b1};
      reach_sum = 4'd0;
      for (total_bits = 1; total_bits <= 4; total_bits = total_bits + 1) begin
        for (part = 0; part <= total_bits; part = part + 1) begin
          reach_sum[total_bits - 1] = reach_sum[total_bits - 1] | (first_bits[part] & second_bits[total_bits - part]);
        end
      end
    end
  endfunction

  // Bit k-1 is high when at least k of the bits are set. The bits are taken in pairs and the pairs
  // added in the same code, which gives a shallower tree than a binary count and a compare.
  function [3:0] at_least;
    input [5:0] bits;
    reg   [3:0] pair [0:2];
    integer     index;
    begin
      for (index = 0; index < 3; index = index + 1) begin
        pair[index] = {2'b00, bits[2*index] & bits[2*index + 1], bits[2*index] | bits[2*index + 1]};
      end
      at_least = reach_sum(reach_sum(pair[0], pair[1]), pair[2]);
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

  // FIRST OUTPUT CYCLE
  // The k-th kept point in zone order, then partition order, goes to lane k mod 4 in output cycle k / 4.
  // The first cycle selects straight from the kept flags, with counts kept as "at least k" flags up
  // to four, because a binary rank and the select together do not fit in R+19.
  genvar zone;
  genvar entry;
  genvar lane;
  generate
    for (zone = 0; zone < 4; zone = zone + 1) begin : first_zone
      assign zone_reach[4*zone +: 4] = at_least(group_kept[6*zone +: 6]);
    end
  endgenerate

  // The bases form a tree, so the highest zone waits for two sums only
  assign zone_base[3:0] = 4'd0;
  assign zone_base[7:4] = zone_reach[3:0];
  assign zone_base[11:8] = reach_sum(zone_reach[3:0], zone_reach[7:4]);
  assign zone_base[15:12] = reach_sum(zone_base[11:8], zone_reach[11:8]);
  assign total_reach = reach_sum(zone_base[11:8], reach_sum(zone_reach[11:8], zone_reach[15:12]));

  generate
    for (zone = 0; zone < 4; zone = zone + 1) begin : first_point
      for (entry = 0; entry < 6; entry = entry + 1) begin : first_entry
        localparam POINT = 6*zone + entry;
        localparam [5:0] EARLIER = (6'd1 << entry) - 6'd1;

        wire [3:0] rank_reach = reach_sum(zone_base[4*zone +: 4], at_least(group_kept[6*zone +: 6] & EARLIER));
        wire [4:0] rank_bits = {rank_reach, 1'b1};

        for (lane = 0; lane < 4; lane = lane + 1) begin : first_lane
          assign first_select[4*POINT + lane] = group_valid && group_kept[POINT] && rank_bits[lane] && !rank_bits[lane + 1];
        end
      end
    end
  endgenerate

  // LATER OUTPUT CYCLES
  // Slots are ranked in binary in R+19 and held for the second and third output cycles, which
  // decode only slots 4 to 11
  generate
    for (zone = 0; zone < 4; zone = zone + 1) begin : later_zone
      assign zone_count[3*zone +: 3] = count_ones(group_kept[6*zone +: 6]);

      if (zone == 0) begin : lowest
        assign zone_start[4:0] = 5'd0;
      end else begin : above
        assign zone_start[5*zone +: 5] = zone_start[5*zone - 5 +: 5] + {2'd0, zone_count[3*zone - 3 +: 3]};
      end

      for (entry = 0; entry < 6; entry = entry + 1) begin : later_entry
        localparam POINT = 6*zone + entry;
        localparam [5:0] EARLIER = (6'd1 << entry) - 6'd1;

        wire [4:0] rank = zone_start[5*zone +: 5] + {2'd0, count_ones(group_kept[6*zone +: 6] & EARLIER)};

        assign slot_next[4*POINT +: 4] = (group_kept[POINT] && !rank[4]) ? rank[3:0] : NO_SLOT;
      end
    end
  endgenerate

  assign total = zone_start[14:10] + ({2'd0, zone_count[8:6]} + {2'd0, zone_count[11:9]});

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      later_slot <= {24{NO_SLOT}};
      later_lane_valid <= 8'd0;
      overflow <= 4'd0;
    end else begin
      if (group_valid) begin
        later_slot <= slot_next;
        later_lane_valid <= {total >= 5'd12, total >= 5'd11, total >= 5'd10, total >= 5'd9,
                             total >= 5'd8, total >= 5'd7, total >= 5'd6, total >= 5'd5};
      end
      overflow <= (group_valid && (total > LANE_CAPACITY)) ? total[3:0] - LANE_CAPACITY[3:0] : 4'd0;
    end
  end

  // LANE SELECT
  generate
    for (entry = 0; entry < 24; entry = entry + 1) begin : point_select
      wire [3:0] slot = later_slot[4*entry +: 4];

      for (lane = 0; lane < 4; lane = lane + 1) begin : lane_select
        localparam [1:0] LANE_NUMBER = lane;

        assign selected[4*entry + lane] = first_select[4*entry + lane]
                                       || (group_second && (slot == {2'b01, LANE_NUMBER}))
                                       || (group_third && (slot == {2'b10, LANE_NUMBER}));
      end
    end

    for (lane = 0; lane < 4; lane = lane + 1) begin : lane_mux
      integer point;
      reg [47:0] word;

      always @* begin
        word = 48'd0;
        for (point = 0; point < 24; point = point + 1) begin
          word = word | ({48{selected[4*point + lane]}} & group_word[48*point +: 48]);
        end
      end

      assign lane_word[48*lane +: 48] = word;
      assign lane_valid[lane] = (group_valid && total_reach[lane])
                             || (group_second && later_lane_valid[lane])
                             || (group_third && later_lane_valid[4 + lane]);
    end
  endgenerate

  // STATUS REQUEST
  // A request waits for the first output cycle with a lane free of points, and a newer request
  // replaces it. Lanes fill from lane 0 up, so the last lane tells whether any lane is free.
  assign lane_taken = {lane_valid, 1'b1};
  assign status_send = pending && !lane_valid[3];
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
  // so a simulation that starts in reset without a falling edge still clears the lane. A lane word
  // is zero unless the lane carries a point, so the status word is simply ORed in.
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : output_lane
      wire       status_here = pending && lane_taken[lane] && !lane_taken[lane + 1];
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
        end else begin
          word <= lane_word[48*lane +: 48] | ({48{status_here}} & status_word);
        end
      end

      assign point_valid[lane] = valid;
      assign point_word[48*lane +: 48] = word;
    end
  endgenerate

endmodule

// Collects each crossing's points from the partitions and drops duplicates across zone boundaries.
module spb_top_dedupe (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          release_valid,
  input  wire [3:0]    release_merge_radial,
  input  wire [7:0]    release_merge_x,
  input  wire [7:0]    point_valid,    // partition z lane l at bit 2z+l
  input  wire [383:0]  point_word,     // partition z lane l at bits 96z+48l+47:96z+48l
  output reg           group_valid,    // high in R+19
  output reg  [23:0]   group_kept,     // point k of partition z at bit 6z+k
  output wire [1151:0] group_word
);

  localparam FIRST_ARRIVAL = 15;
  localparam LAST_COMPARE = 18;

  reg  [LAST_COMPARE:1] release_age;   // bit a is high a cycles after a release
  reg  [95:0]           snapshot_queue;
  reg  [2:0]            write_pointer;
  reg  [2:0]            read_pointer;
  reg  [11:0]           snapshot_head;
  reg  [3:0]            merge_radial;
  reg  [7:0]            merge_x;
  wire                  arrival;
  wire                  first_pair_held;
  wire                  second_pair_held;

  wire [7:0]   newest_valid;       // zone z lane l at bit 2z+l
  wire [383:0] newest_word;
  wire [15:0]  history_valid;      // zone z entry j at bit 4z+j
  wire [767:0] history_word;
  wire [15:0]  history_duplicate;
  wire [7:0]   newest_match;       // newest point matches a point of the zone below
  wire [15:0]  history_match;      // held point matches a newest point of the zone below
  wire [23:0]  kept;
  wire [23:0]  captured_valid;
  wire [1151:0] captured_word;

  // Returns value <= base + limit, which holds when base + limit + ~value + 1 reaches 2^13. The sum
  // is formed by a carry-save stage and a four-level carry tree, because the ripple chain that
  // synthesis builds for an adder and a comparator is too slow for the cycle of the last pair.
  function within_reach;
    input [12:0] value;
    input [12:0] base;
    input [7:0]  limit;
    reg   [12:0] sum_bits;
    reg   [12:0] carry_bits;        // weight 2
    reg   [15:0] generate_bits;
    reg   [15:0] propagate_bits;
    integer      width;
    integer      index;
    begin
      sum_bits = base ^ {5'd0, limit} ^ ~value;
      carry_bits = (base & {5'd0, limit}) | (base & ~value) | ({5'd0, limit} & ~value);

      // position 0 takes the carry-in, and positions 13 to 15 only pass a carry on
      generate_bits = {3'b000, sum_bits[12:1] & carry_bits[11:0], sum_bits[0]};
      propagate_bits = {3'b111, sum_bits[12:1] | carry_bits[11:0], 1'b0};

      for (width = 8; width >= 1; width = width / 2) begin
        for (index = 0; index < width; index = index + 1) begin
          generate_bits[index] = generate_bits[2*index + 1] | (propagate_bits[2*index + 1] & generate_bits[2*index]);
          propagate_bits[index] = propagate_bits[2*index + 1] & propagate_bits[2*index];
        end
      end

      within_reach = carry_bits[12] | generate_bits[0];
    end
  endfunction

  // Partition z sends only radials of zone z, so two points can be close only when the upper one
  // lies in the lowest 15 strips of its zone and the lower one in the highest 15 strips of its own.
  function duplicate_pair;
    input [47:0] upper;
    input [47:0] lower;
    input [3:0]  limit_radial;
    input [7:0]  limit_x;
    reg   [11:0] upper_offset;
    reg   [11:0] lower_offset;
    reg   [4:0]  radial_distance;
    reg   [12:0] upper_x;
    reg   [12:0] lower_x;
    begin
      upper_offset = upper[31:20];
      lower_offset = lower[31:20];
      radial_distance = {1'b0, upper_offset[3:0]} + {1'b0, ~lower_offset[3:0]} + 5'd1;
      // Flipping the sign bit turns two's complement into an unsigned order
      upper_x = {!upper[19], upper[18:7]};
      lower_x = {!lower[19], lower[18:7]};
      duplicate_pair = (upper_offset[11:4] == 8'd0)
                    && (&lower_offset[11:4])
                    && (radial_distance <= {1'b0, limit_radial})
                    && within_reach(upper_x, lower_x, limit_x)
                    && within_reach(lower_x, upper_x, limit_x);
    end
  endfunction

  // RELEASE AGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_age <= {LAST_COMPARE{1'b0}};
    end else begin
      release_age <= {release_age[LAST_COMPARE-1:1], release_valid};
    end
  end

  assign arrival = release_age[FIRST_ARRIVAL] || release_age[FIRST_ARRIVAL+1] || release_age[FIRST_ARRIVAL+2];
  assign first_pair_held = release_age[FIRST_ARRIVAL+2] || release_age[FIRST_ARRIVAL+3];
  assign second_pair_held = release_age[FIRST_ARRIVAL+3];

  // SNAPSHOT QUEUE
  // The crossing's limits leave the queue at R+15 into a register of their own, so the compares start
  // from flops. Up to five releases wait in the queue at that point. Each entry is its own register with
  // its own write enable, because Yosys read an indexed part-select write here as a write of entry 0.
  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : snapshot_entry
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          snapshot_queue[12*slot +: 12] <= 12'd0;
        end else if (release_valid && (write_pointer == slot)) begin
          snapshot_queue[12*slot +: 12] <= {release_merge_radial, release_merge_x};
        end
      end
    end
  endgenerate

  always @(*) begin
    case (read_pointer)
      3'd0: snapshot_head = snapshot_queue[11:0];
      3'd1: snapshot_head = snapshot_queue[23:12];
      3'd2: snapshot_head = snapshot_queue[35:24];
      3'd3: snapshot_head = snapshot_queue[47:36];
      3'd4: snapshot_head = snapshot_queue[59:48];
      3'd5: snapshot_head = snapshot_queue[71:60];
      3'd6: snapshot_head = snapshot_queue[83:72];
      default: snapshot_head = snapshot_queue[95:84];
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      merge_radial <= 4'd0;
      merge_x <= 8'd0;
    end else begin
      if (release_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (release_age[FIRST_ARRIVAL]) begin
        {merge_radial, merge_x} <= snapshot_head;
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // NEWEST LANE PAIR
  genvar zone;
  genvar lane;
  genvar entry;
  generate
    for (zone = 0; zone < 4; zone = zone + 1) begin : newest_zone
      for (lane = 0; lane < 2; lane = lane + 1) begin : newest_lane
        wire       lane_valid = point_valid[2*zone + lane];
        wire       gated_clk;
        reg        valid;
        reg [45:0] word;            // kind 01 is implied

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            valid <= 1'b0;
          end else begin
            valid <= arrival && lane_valid;
          end
        end

        spb_clock_gate u_gate (
          .clk         (clk),
          .enable      (arrival && lane_valid),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            word <= 46'd0;
          end else begin
            word <= point_word[96*zone + 48*lane +: 46];
          end
        end

        assign newest_valid[2*zone + lane] = valid;
        // A partition drives the kind and quality bit 6 as constants, so its timing view has no arc to them
        // and registers fed from them would stay unconstrained. The top supplies them itself.
        assign newest_word[96*zone + 48*lane +: 48] = {2'b01, word[45:7], 1'b0, word[5:0]};
      end
    end
  endgenerate

  // HISTORY
  // Entries 0 and 1 are taken at R+17 and entries 2 and 3 at R+18, each with its match so far
  generate
    for (zone = 0; zone < 4; zone = zone + 1) begin : history_zone
      for (entry = 0; entry < 4; entry = entry + 1) begin : history_entry
        localparam LANE = entry % 2;
        localparam NEWEST = 2*zone + LANE;

        wire       take = (entry < 2) ? release_age[FIRST_ARRIVAL+1] : release_age[FIRST_ARRIVAL+2];
        wire       held = (entry < 2) ? first_pair_held : second_pair_held;
        wire       gated_clk;
        reg        valid;
        reg        duplicate;
        reg [47:0] word;

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            valid <= 1'b0;
            duplicate <= 1'b0;
          end else if (take) begin
            valid <= newest_valid[NEWEST];
            duplicate <= newest_match[NEWEST];
          end else if (held) begin
            duplicate <= duplicate || history_match[4*zone + entry];
          end
        end

        spb_clock_gate u_gate (
          .clk         (clk),
          .enable      (take && newest_valid[NEWEST]),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            word <= 48'd0;
          end else begin
            word <= newest_word[48*NEWEST +: 48];
          end
        end

        assign history_valid[4*zone + entry] = valid && held;
        assign history_duplicate[4*zone + entry] = duplicate;
        assign history_word[48*(4*zone + entry) +: 48] = word;
      end
    end
  endgenerate

  // BOUNDARY COMPARE
  // Points arrive one lane pair a cycle, so each new pair is compared with the new pair of the other
  // zone and with what both zones sent before. That covers all 36 pairs of a boundary with 20
  // comparators. A point is dropped against every point of the zone below, kept or not.
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : first_zone_match
      assign newest_match[lane] = 1'b0;
    end

    for (entry = 0; entry < 4; entry = entry + 1) begin : first_zone_history
      assign history_match[entry] = 1'b0;
    end

    for (zone = 1; zone < 4; zone = zone + 1) begin : compare_zone
      // newest points of this zone against the zone below
      for (lane = 0; lane < 2; lane = lane + 1) begin : compare_newest
        wire [47:0] upper = newest_word[96*zone + 48*lane +: 48];
        wire [1:0]  with_newest;
        wire [3:0]  with_history;

        assign with_newest[0] = newest_valid[2*zone - 2] && duplicate_pair(upper, newest_word[96*zone - 96 +: 48], merge_radial, merge_x);
        assign with_newest[1] = newest_valid[2*zone - 1] && duplicate_pair(upper, newest_word[96*zone - 48 +: 48], merge_radial, merge_x);

        for (entry = 0; entry < 4; entry = entry + 1) begin : against_history
          localparam BELOW = 4*(zone - 1) + entry;

          assign with_history[entry] = history_valid[BELOW] && duplicate_pair(upper, history_word[48*BELOW +: 48], merge_radial, merge_x);
        end

        assign newest_match[2*zone + lane] = newest_valid[2*zone + lane] && ((|with_newest) || (|with_history));
      end

      // held points of this zone against the newest points of the zone below
      for (entry = 0; entry < 4; entry = entry + 1) begin : compare_history
        localparam HELD = 4*zone + entry;

        wire [47:0] upper = history_word[48*HELD +: 48];
        wire [1:0]  with_newest;

        assign with_newest[0] = newest_valid[2*zone - 2] && duplicate_pair(upper, newest_word[96*zone - 96 +: 48], merge_radial, merge_x);
        assign with_newest[1] = newest_valid[2*zone - 1] && duplicate_pair(upper, newest_word[96*zone - 48 +: 48], merge_radial, merge_x);

        assign history_match[HELD] = history_valid[HELD] && (|with_newest);
      end
    end
  endgenerate

  // KEPT POINTS
  // In R+18 the history holds entries 0 to 3 and the newest pair holds entries 4 and 5
  generate
    for (zone = 0; zone < 4; zone = zone + 1) begin : kept_zone
      for (entry = 0; entry < 4; entry = entry + 1) begin : kept_history
        localparam HELD = 4*zone + entry;

        assign kept[6*zone + entry] = history_valid[HELD] && !history_duplicate[HELD] && !history_match[HELD];
        assign captured_valid[6*zone + entry] = history_valid[HELD];
        assign captured_word[48*(6*zone + entry) +: 48] = history_word[48*HELD +: 48];
      end

      for (lane = 0; lane < 2; lane = lane + 1) begin : kept_newest
        localparam NEWEST = 2*zone + lane;

        assign kept[6*zone + 4 + lane] = newest_valid[NEWEST] && !newest_match[NEWEST];
        assign captured_valid[6*zone + 4 + lane] = newest_valid[NEWEST];
        assign captured_word[48*(6*zone + 4 + lane) +: 48] = newest_word[48*NEWEST +: 48];
      end
    end
  endgenerate

  // GROUP REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_kept <= 24'd0;
    end else begin
      group_valid <= release_age[LAST_COMPARE];
      if (release_age[LAST_COMPARE]) begin
        group_kept <= kept;
      end
    end
  end

  generate
    for (entry = 0; entry < 24; entry = entry + 1) begin : group_entry
      wire       gated_clk;
      reg [47:0] word;

      spb_clock_gate u_gate (
        .clk         (clk),
        .enable      (release_age[LAST_COMPARE] && captured_valid[entry]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          word <= 48'd0;
        end else begin
          word <= captured_word[48*entry +: 48];
        end
      end

      assign group_word[48*entry +: 48] = word;
    end
  endgenerate

endmodule

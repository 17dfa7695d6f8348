// Pairing lane that pairs one horizontal hit per cycle with the candidates.
module spb_part_pairing_lane #(
  parameter HALF = 4                          // entries per tilted family
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               hit_valid,
  input  wire [31:0]        hit_data,
  input  wire [4:0]         half_width,
  input  wire [7:0]         tolerance,
  input  wire [2*HALF-1:0]  entry_valid,      // U entries first, then V
  input  wire [28*HALF-1:0] entry_strip,
  input  wire [8*HALF-1:0]  entry_charge,
  output reg                point_valid,
  output reg  [13:0]        point_radial,
  output reg  [12:0]        point_x,
  output reg  [5:0]         point_quality,
  output wire               lane_busy
);

  // Leaf gates open in reset, because in simulation a reset low from time zero
  // acts only on clock edges.
  wire reset_active;

  assign reset_active = ~rst_n;

  function integer ceiling_log4;
    input integer value;
    integer       reach;
    begin
      ceiling_log4 = 1;
      reach = 4;
      while (reach < value) begin
        ceiling_log4 = ceiling_log4 + 1;
        reach = reach * 4;
      end
    end
  endfunction

  localparam ENTRIES = 2 * HALF;
  localparam PAIRS = HALF * HALF;
  localparam LEVELS = ceiling_log4(PAIRS);
  localparam INDEX = 2 * LEVELS;
  localparam LEAVES = 1 << INDEX;
  localparam GROUPS = LEAVES / 4;
  localparam NODE = 9 + INDEX;                // agree, difference, pair index

  // BEST OF FOUR
  // Node k wins when it agrees, beats every earlier agreeing node and ties
  // or beats every later one, so the lowest pair index wins a tie.
  function [NODE-1:0] best_of_four;
    input [4*NODE-1:0] nodes;
    integer            candidate;
    integer            rival;
    reg                wins;
    begin
      best_of_four = {NODE{1'b0}};
      for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
        wins = nodes[NODE*candidate+NODE-1];
        for (rival = 0; rival < 4; rival = rival + 1) begin
          if (rival < candidate) begin
            wins = wins & (~nodes[NODE*rival+NODE-1]
                         | (nodes[NODE*candidate+INDEX+:8] < nodes[NODE*rival+INDEX+:8]));
          end
          if (rival > candidate) begin
            wins = wins & (~nodes[NODE*rival+NODE-1]
                         | (nodes[NODE*candidate+INDEX+:8] <= nodes[NODE*rival+INDEX+:8]));
          end
        end
        best_of_four = best_of_four | ({NODE{wins}} & nodes[NODE*candidate+:NODE]);
      end
    end
  endfunction

  // STAGE VALIDS
  reg  valid_delay_1;
  reg  valid_delay_2;
  reg  valid_issue;
  reg  valid_offset;
  reg  valid_estimate;
  reg  valid_agree;
  wire valid_clk;

  // The other gates of the lane sit behind this one.
  spb_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (hit_valid | lane_busy | reset_active),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay_1  <= 1'b0;
      valid_delay_2  <= 1'b0;
      valid_issue    <= 1'b0;
      valid_offset   <= 1'b0;
      valid_estimate <= 1'b0;
      valid_agree    <= 1'b0;
    end else begin
      valid_delay_1  <= hit_valid;
      valid_delay_2  <= valid_delay_1;
      valid_issue    <= valid_delay_2;
      valid_offset   <= valid_issue;
      valid_estimate <= valid_offset;
      valid_agree    <= valid_estimate;
    end
  end

  // HIT DELAY
  // The hit waits for its crossing's bank, complete from R+7.
  wire        delay_clk_1;
  wire        delay_clk_2;
  reg  [17:0] delay_hit_1;                    // strip, charge
  reg  [17:0] delay_hit_2;

  spb_clock_gate u_delay_gate_1 (
    .clk         (valid_clk),
    .enable      (hit_valid | reset_active),
    .test_enable (scan_en),
    .gated_clk   (delay_clk_1)
  );

  spb_clock_gate u_delay_gate_2 (
    .clk         (valid_clk),
    .enable      (valid_delay_1 | reset_active),
    .test_enable (scan_en),
    .gated_clk   (delay_clk_2)
  );

  always @(posedge delay_clk_1 or negedge rst_n) begin
    if (!rst_n) begin
      delay_hit_1 <= 18'd0;
    end else begin
      delay_hit_1 <= hit_data[17:0];
    end
  end

  always @(posedge delay_clk_2 or negedge rst_n) begin
    if (!rst_n) begin
      delay_hit_2 <= 18'd0;
    end else begin
      delay_hit_2 <= delay_hit_1;
    end
  end

  // COSINE SCALING
  // 65514 is split as 65536 - 16 - 4 - 2 to keep one adder tree.
  wire [13:0] strip;
  wire [29:0] scaled_sum;
  wire        issue_clk;
  reg  [17:0] issue_hit;
  reg  [17:0] issue_strip;                    // hc, 1/16 strip

  assign strip = delay_hit_2[17:4];
  assign scaled_sum = {strip, 16'd0} + 30'd2048 - {12'd0, strip, 4'd0} - {14'd0, strip, 2'd0} - {15'd0, strip, 1'b0};

  spb_clock_gate u_issue_gate (
    .clk         (valid_clk),
    .enable      (valid_delay_2 | reset_active),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_hit   <= 18'd0;
      issue_strip <= 18'd0;
    end else begin
      issue_hit   <= delay_hit_2;
      issue_strip <= scaled_sum[29:12];
    end
  end

  // OFFSETS
  // Only offsets within +-511 can lie in the window, so ten bits are kept.
  wire                  offset_clk;
  reg  [17:0]           offset_word;
  reg  [ENTRIES-1:0]    offset_near;
  reg  [10*ENTRIES-1:0] offset_value;
  reg  [4*ENTRIES-1:0]  offset_charge;

  spb_clock_gate u_offset_gate (
    .clk         (valid_clk),
    .enable      (valid_issue | reset_active),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_offset
      wire [19:0] offset;
      wire        near;

      assign offset = {2'd0, entry_strip[14*entry+13:14*entry], 4'd0} - {2'd0, issue_strip};
      assign near = entry_valid[entry] & ((offset[19:9] == 11'h000) | (offset[19:9] == 11'h7ff));

      always @(posedge offset_clk or negedge rst_n) begin
        if (!rst_n) begin
          offset_near[entry] <= 1'b0;
          offset_value[10*entry+9:10*entry] <= 10'd0;
          offset_charge[4*entry+3:4*entry] <= 4'd0;
        end else begin
          offset_near[entry] <= near;
          offset_value[10*entry+9:10*entry] <= offset[9:0];
          offset_charge[4*entry+3:4*entry] <= entry_charge[4*entry+3:4*entry];
        end
      end
    end
  endgenerate

  always @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_word <= 18'd0;
    end else begin
      offset_word <= issue_hit;
    end
  end

  // WINDOW AND ESTIMATES
  // 611 is split as 512 + 64 + 32 + 2 + 1. Inside the window an estimate
  // fits in twelve bits.
  wire                  estimate_clk;
  wire signed [10:0]    window;
  wire [12*ENTRIES-1:0] estimate_next;
  reg  [17:0]           estimate_word;
  reg  [ENTRIES-1:0]    estimate_inside;
  reg  [12*ENTRIES-1:0] estimate_value;
  reg  [4*ENTRIES-1:0]  estimate_charge;
  reg  [13*PAIRS-1:0]   estimate_difference;

  assign window = {2'd0, half_width, 4'd0};

  spb_clock_gate u_estimate_gate (
    .clk         (valid_clk),
    .enable      (valid_offset | reset_active),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_estimate
      wire signed [20:0] offset;
      wire signed [20:0] term;
      wire signed [20:0] rounded;
      wire signed [10:0] short_offset;
      wire               in_window;

      assign offset = {{11{offset_value[10*entry+9]}}, offset_value[10*entry+9:10*entry]};
      assign short_offset = offset[10:0];
      assign in_window = offset_near[entry] & (short_offset <= window) & (short_offset >= -window);

      // V negates through the inverted offset, 611 x ~d + 739 = 128 - 611 x d,
      // so both families need one adder tree.
      if (entry < HALF) begin : g_plus
        assign term = offset;
        assign rounded = (term <<< 9) + (term <<< 6) + (term <<< 5) + (term <<< 1) + term + 21'sd128;
      end else begin : g_minus
        assign term = ~offset;
        assign rounded = (term <<< 9) + (term <<< 6) + (term <<< 5) + (term <<< 1) + term + 21'sd739;
      end

      assign estimate_next[12*entry+11:12*entry] = rounded[19:8];

      always @(posedge estimate_clk or negedge rst_n) begin
        if (!rst_n) begin
          estimate_inside[entry] <= 1'b0;
        end else begin
          estimate_inside[entry] <= in_window;
        end
      end
    end
  endgenerate

  // PAIR DIFFERENCES
  genvar plus;
  genvar minus;
  generate
    for (plus = 0; plus < HALF; plus = plus + 1) begin : g_plus_entry
      for (minus = 0; minus < HALF; minus = minus + 1) begin : g_minus_entry
        localparam PAIR = HALF * plus + minus;

        wire [12:0] estimate_plus;
        wire [12:0] estimate_minus;

        assign estimate_plus = {estimate_next[12*plus+11], estimate_next[12*plus+11:12*plus]};
        assign estimate_minus = {estimate_next[12*(HALF+minus)+11], estimate_next[12*(HALF+minus)+11:12*(HALF+minus)]};

        always @(posedge estimate_clk or negedge rst_n) begin
          if (!rst_n) begin
            estimate_difference[13*PAIR+12:13*PAIR] <= 13'd0;
          end else begin
            estimate_difference[13*PAIR+12:13*PAIR] <= estimate_plus - estimate_minus;
          end
        end
      end
    end
  endgenerate

  always @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_word   <= 18'd0;
      estimate_value  <= {12*ENTRIES{1'b0}};
      estimate_charge <= {4*ENTRIES{1'b0}};
    end else begin
      estimate_word   <= offset_word;
      estimate_value  <= estimate_next;
      estimate_charge <= offset_charge;
    end
  end

  // AGREEMENT AND FIRST SELECTION
  // A difference is checked on its low byte once the high bits show that
  // its magnitude is below 256.
  wire                  agree_clk;
  wire [NODE*LEAVES-1:0] leaf;
  reg  [17:0]           agree_word;
  reg  [NODE*GROUPS-1:0] agree_node;
  reg  [12*ENTRIES-1:0] agree_value;
  reg  [4*ENTRIES-1:0]  agree_charge;

  spb_clock_gate u_agree_gate (
    .clk         (valid_clk),
    .enable      (valid_estimate | reset_active),
    .test_enable (scan_en),
    .gated_clk   (agree_clk)
  );

  genvar pair;
  generate
    for (pair = 0; pair < LEAVES; pair = pair + 1) begin : g_leaf
      localparam [31:0] PAIR_INDEX = pair;

      if (pair < PAIRS) begin : g_used
        localparam PLUS = pair / HALF;
        localparam MINUS = pair % HALF;

        wire [12:0] difference;
        wire        narrow;
        wire [7:0]  magnitude;
        wire        agree;

        assign difference = estimate_difference[13*pair+12:13*pair];
        assign narrow = (difference[12:8] == 5'h00) | ((difference[12:8] == 5'h1f) & (difference[7:0] != 8'h00));
        assign magnitude = difference[12] ? (8'd0 - difference[7:0]) : difference[7:0];
        assign agree = estimate_inside[PLUS] & estimate_inside[HALF+MINUS] & narrow & (magnitude <= tolerance);
        assign leaf[NODE*pair+:NODE] = {agree, magnitude, PAIR_INDEX[INDEX-1:0]};
      end else begin : g_spare
        assign leaf[NODE*pair+:NODE] = {NODE{1'b0}};
      end
    end

    for (pair = 0; pair < GROUPS; pair = pair + 1) begin : g_group
      wire [NODE-1:0] group_best;

      assign group_best = best_of_four(leaf[4*NODE*pair+:4*NODE]);

      always @(posedge agree_clk or negedge rst_n) begin
        if (!rst_n) begin
          agree_node[NODE*pair+:NODE] <= {NODE{1'b0}};
        end else begin
          agree_node[NODE*pair+:NODE] <= group_best;
        end
      end
    end
  endgenerate

  always @(posedge agree_clk or negedge rst_n) begin
    if (!rst_n) begin
      agree_word   <= 18'd0;
      agree_value  <= {12*ENTRIES{1'b0}};
      agree_charge <= {4*ENTRIES{1'b0}};
    end else begin
      agree_word   <= estimate_word;
      agree_value  <= estimate_value;
      agree_charge <= estimate_charge;
    end
  end

  // FINAL SELECTION
  // One more four-way level for up to 16 pairs, two for up to 64.
  wire [NODE-1:0] best;

  generate
    if (GROUPS == 4) begin : g_one_level
      assign best = best_of_four(agree_node);
    end else begin : g_two_levels
      wire [4*NODE-1:0] middle;

      genvar quarter;
      for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_quarter
        assign middle[NODE*quarter+:NODE] = best_of_four(agree_node[4*NODE*quarter+:4*NODE]);
      end

      assign best = best_of_four(middle);
    end
  endgenerate

  // POINT
  wire [INDEX-1:0] best_index;
  wire             point_clk;
  reg  [11:0]      best_plus;
  reg  [11:0]      best_minus;
  reg  [3:0]       charge_plus;
  reg  [3:0]       charge_minus;
  wire [12:0]      sum;
  wire [5:0]       quality;
  integer          plus_index;
  integer          minus_index;

  assign best_index = best[INDEX-1:0];

  always @* begin
    best_plus = 12'd0;
    best_minus = 12'd0;
    charge_plus = 4'd0;
    charge_minus = 4'd0;
    for (plus_index = 0; plus_index < HALF; plus_index = plus_index + 1) begin
      for (minus_index = 0; minus_index < HALF; minus_index = minus_index + 1) begin
        if ({{(32-INDEX){1'b0}}, best_index} == HALF * plus_index + minus_index) begin
          best_plus = agree_value[12*plus_index+:12];
          best_minus = agree_value[12*(HALF+minus_index)+:12];
          charge_plus = agree_charge[4*plus_index+:4];
          charge_minus = agree_charge[4*(HALF+minus_index)+:4];
        end
      end
    end
  end

  assign sum = {best_plus[11], best_plus} + {best_minus[11], best_minus};
  assign quality = {2'd0, agree_word[3:0]} + {2'd0, charge_plus} + {2'd0, charge_minus};

  always @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= valid_agree & best[NODE-1];
    end
  end

  spb_clock_gate u_point_gate (
    .clk         (valid_clk),
    .enable      (valid_agree | reset_active),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  always @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      point_radial  <= 14'd0;
      point_x       <= 13'd0;
      point_quality <= 6'd0;
    end else begin
      point_radial  <= agree_word[17:4];
      point_x       <= {sum[12], sum[12:1]};
      point_quality <= quality;
    end
  end

  assign lane_busy = valid_delay_1 | valid_delay_2 | valid_issue | valid_offset
                   | valid_estimate | valid_agree | point_valid;

endmodule

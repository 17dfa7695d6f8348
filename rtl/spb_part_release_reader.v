// Release port, SRAM read sequence and crossing snapshots.
module spb_part_release_reader (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         rel_valid,
  input  wire [11:0]  rel_crossing,
  input  wire [4:0]   rel_half_width,
  input  wire [7:0]   rel_tolerance,
  input  wire [3:0]   rel_merge_radial,
  input  wire [7:0]   rel_merge_x,
  output wire         lookup_enable,
  output wire [6:0]   lookup_row,
  input  wire [11:0]  slot_valid,       // from the counts, 3 per pair
  output reg  [3:0]   read_enable,
  output wire [35:0]  read_address,     // 9 bits per SRAM
  input  wire [127:0] read_data,        // 32 bits per SRAM
  output reg  [3:0]   capture_valid,
  output wire [127:0] capture_data,
  output wire [6:1]   release_token,    // release_token[k] is high in R+k
  output wire [16:1]  hit_token,        // the same for a crossing with a horizontal hit
  output wire [11:0]  bank_crossing,    // R+4 to R+6
  output wire [11:0]  point_crossing,   // R+13 to R+15
  output wire [4:0]   half_width,       // R+8 to R+10
  output wire [7:0]   tolerance,        // R+9 to R+11
  output wire [3:0]   merge_radial,     // R+13 to R+15
  output wire [7:0]   merge_x,
  output wire         reader_busy
);

  // Leaf gates open in reset, because in simulation a reset low from time zero
  // acts only on clock edges.
  wire reset_active;

  assign reset_active = ~rst_n;

  // RELEASE PORT REGISTER
  reg        release_seen;
  reg [11:0] port_crossing;
  reg [4:0]  port_half_width;
  reg [7:0]  port_tolerance;
  reg [3:0]  port_merge_radial;
  reg [7:0]  port_merge_x;
  wire       port_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_seen <= 1'b0;
    end else begin
      release_seen <= rel_valid;
    end
  end

  spb_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (rel_valid | reset_active),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_crossing     <= 12'd0;
      port_half_width   <= 5'd0;
      port_tolerance    <= 8'd0;
      port_merge_radial <= 4'd0;
      port_merge_x      <= 8'd0;
    end else begin
      port_crossing     <= rel_crossing;
      port_half_width   <= rel_half_width;
      port_tolerance    <= rel_tolerance;
      port_merge_radial <= rel_merge_radial;
      port_merge_x      <= rel_merge_x;
    end
  end

  assign lookup_enable = release_seen;
  assign lookup_row = port_crossing[6:0];

  // RELEASE TOKENS
  // Tokens are not part of busy, because releases keep coming while idle.
  // Every release runs up to the bank load in R+6. Later stages see only a
  // crossing with a horizontal hit, because no other crossing gives a point.
  reg  [6:2]  release_delay;
  reg  [16:2] hit_delay;
  wire        horizontal_hit;

  assign horizontal_hit = slot_valid[0] | slot_valid[3];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_delay <= 5'd0;
      hit_delay     <= 15'd0;
    end else begin
      release_delay <= {release_delay[5:2], release_seen};
      hit_delay     <= {hit_delay[15:2], release_seen & horizontal_hit};
    end
  end

  assign release_token = {release_delay, release_seen};
  assign hit_token = {hit_delay, release_seen & horizontal_hit};

  // READ SEQUENCE
  reg  [3:0] pending_1;
  reg  [3:0] pending_2;
  reg  [3:0] read_wait;
  wire [1:0] read_slot;

  assign read_slot = release_token[1] ? 2'd0 : (release_token[2] ? 2'd1 : 2'd2);

  // READ VALIDS GATE
  // The address and capture gates sit behind this one.
  wire read_clk;

  spb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((release_seen & (|slot_valid)) | reader_busy | reset_active),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  genvar sram;
  generate
    for (sram = 0; sram < 4; sram = sram + 1) begin : g_sram
      wire       enable_next;
      wire       address_clk;
      wire       capture_clk;
      reg  [8:0] address;
      reg  [31:0] captured;

      assign enable_next = release_token[1] ? slot_valid[3*sram] : pending_1[sram];

      always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
          read_enable[sram] <= 1'b0;
          pending_1[sram]   <= 1'b0;
          pending_2[sram]   <= 1'b0;
          read_wait[sram]   <= 1'b0;
          capture_valid[sram] <= 1'b0;
        end else begin
          read_enable[sram] <= enable_next;
          pending_1[sram]   <= release_token[1] ? slot_valid[3*sram+1] : pending_2[sram];
          pending_2[sram]   <= release_token[1] ? slot_valid[3*sram+2] : 1'b0;
          read_wait[sram]   <= read_enable[sram];
          capture_valid[sram] <= read_wait[sram];
        end
      end

      // ADDRESS REGISTER
      spb_clock_gate u_address_gate (
        .clk         (read_clk),
        .enable      (enable_next | reset_active),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
      );

      always @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
          address <= 9'd0;
        end else begin
          address <= {port_crossing[6:0], read_slot};
        end
      end

      assign read_address[9*sram+8:9*sram] = address;

      // CAPTURE REGISTER
      // Read data goes straight into this register, because B_CLK to B_DOUT
      // leaves well under a nanosecond at the slow corner.
      spb_clock_gate u_capture_gate (
        .clk         (read_clk),
        .enable      (read_wait[sram] | reset_active),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
      );

      always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
          captured <= 32'd0;
        end else begin
          captured <= read_data[32*sram+31:32*sram];
        end
      end

      assign capture_data[32*sram+31:32*sram] = captured;
    end
  endgenerate

  assign reader_busy = (|read_enable) | (|pending_1) | (|pending_2) | (|read_wait) | (|capture_valid);

  // SNAPSHOT AT R+4
  // The bank needs the crossing of every release, the rest only of a
  // crossing with a horizontal hit.
  reg [11:0] early_crossing;
  reg [4:0]  early_half_width;
  reg [7:0]  early_tolerance;
  reg [3:0]  early_merge_radial;
  reg [7:0]  early_merge_x;
  wire       crossing_clk;
  wire       early_clk;

  spb_clock_gate u_crossing_gate (
    .clk         (clk),
    .enable      (release_token[3] | reset_active),
    .test_enable (scan_en),
    .gated_clk   (crossing_clk)
  );

  always @(posedge crossing_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_crossing <= 12'd0;
    end else begin
      early_crossing <= port_crossing;
    end
  end

  spb_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (hit_token[3] | reset_active),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  always @(posedge early_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_half_width   <= 5'd0;
      early_tolerance    <= 8'd0;
      early_merge_radial <= 4'd0;
      early_merge_x      <= 8'd0;
    end else begin
      early_half_width   <= port_half_width;
      early_tolerance    <= port_tolerance;
      early_merge_radial <= port_merge_radial;
      early_merge_x      <= port_merge_x;
    end
  end

  assign bank_crossing = early_crossing;

  // SNAPSHOT AT R+7
  reg [11:0] middle_crossing;
  reg [4:0] middle_half_width;
  reg [7:0] middle_tolerance;
  reg [3:0] middle_merge_radial;
  reg [7:0] middle_merge_x;
  wire      middle_clk;

  spb_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (hit_token[6] | reset_active),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always @(posedge middle_clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_crossing     <= 12'd0;
      middle_half_width   <= 5'd0;
      middle_tolerance    <= 8'd0;
      middle_merge_radial <= 4'd0;
      middle_merge_x      <= 8'd0;
    end else begin
      middle_crossing     <= early_crossing;
      middle_half_width   <= early_half_width;
      middle_tolerance    <= early_tolerance;
      middle_merge_radial <= early_merge_radial;
      middle_merge_x      <= early_merge_x;
    end
  end

  // HALF-WIDTH AT R+8
  reg [4:0] window_half_width;
  wire      window_clk;

  spb_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (hit_token[7] | reset_active),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_half_width <= 5'd0;
    end else begin
      window_half_width <= middle_half_width;
    end
  end

  assign half_width = window_half_width;

  // TOLERANCE AT R+9
  reg [7:0] agree_tolerance;
  wire      agree_clk;

  spb_clock_gate u_agree_gate (
    .clk         (clk),
    .enable      (hit_token[8] | reset_active),
    .test_enable (scan_en),
    .gated_clk   (agree_clk)
  );

  always @(posedge agree_clk or negedge rst_n) begin
    if (!rst_n) begin
      agree_tolerance <= 8'd0;
    end else begin
      agree_tolerance <= middle_tolerance;
    end
  end

  assign tolerance = agree_tolerance;

  // POINT CROSSING AND MERGE DISTANCES AT R+10 AND R+13
  reg [11:0] late_crossing;
  reg [3:0] late_merge_radial;
  reg [7:0] late_merge_x;
  reg [11:0] final_crossing;
  reg [3:0] final_merge_radial;
  reg [7:0] final_merge_x;
  wire      late_clk;
  wire      final_clk;

  spb_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (hit_token[9] | reset_active),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_crossing     <= 12'd0;
      late_merge_radial <= 4'd0;
      late_merge_x      <= 8'd0;
    end else begin
      late_crossing     <= middle_crossing;
      late_merge_radial <= middle_merge_radial;
      late_merge_x      <= middle_merge_x;
    end
  end

  spb_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (hit_token[12] | reset_active),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always @(posedge final_clk or negedge rst_n) begin
    if (!rst_n) begin
      final_crossing     <= 12'd0;
      final_merge_radial <= 4'd0;
      final_merge_x      <= 8'd0;
    end else begin
      final_crossing     <= late_crossing;
      final_merge_radial <= late_merge_radial;
      final_merge_x      <= late_merge_x;
    end
  end

  assign point_crossing = final_crossing;
  assign merge_radial = final_merge_radial;
  assign merge_x = final_merge_x;

endmodule

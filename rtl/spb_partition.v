// Partition of the space-point builder for one radial zone.
module spb_partition (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [7:0]   hit_valid,
  input  wire [255:0] hit_word,
  input  wire [7:0]   hit_band,
  input  wire         rel_valid,
  input  wire [11:0]  rel_crossing,
  input  wire [4:0]   rel_half_width,
  input  wire [7:0]   rel_tolerance,
  input  wire [3:0]   rel_merge_radial,
  input  wire [7:0]   rel_merge_x,
  input  wire         cfg_flush,
  output wire [1:0]   sp_valid,
  output wire [95:0]  sp_word,
  output wire         busy,
  output wire [3:0]   stat_queue,
  output wire [3:0]   stat_row,
  output wire [3:0]   stat_band,
  output wire [5:0]   stat_flush,
  input  wire         scan_en,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out
);

  // Window depth, even, 6 to 12.
  localparam WINDOW_DEPTH = 6;
  localparam HALF = WINDOW_DEPTH / 2;

  // Chains are stitched by the flow.
  assign scan_out = 2'b00;

  // PORT REGISTERS
  wire [7:0]   port_valid;
  wire [255:0] port_hit;

  spb_part_hit_ports u_ports (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .hit_valid  (hit_valid),
    .hit_word   (hit_word),
    .hit_band   (hit_band),
    .port_valid (port_valid),
    .port_hit   (port_hit)
  );

  // FLUSH
  wire [15:0] queue_occupancy;
  wire [3:0]  write_enable;
  wire        flush_active;
  wire        flush_last;

  spb_part_flush u_flush (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_flush         (cfg_flush),
    .port_valid        (port_valid),
    .queue_occupancy_0 (queue_occupancy[3:0]),
    .queue_occupancy_1 (queue_occupancy[7:4]),
    .queue_occupancy_2 (queue_occupancy[11:8]),
    .queue_occupancy_3 (queue_occupancy[15:12]),
    .write_valid       (write_enable),
    .flush_active      (flush_active),
    .flush_last        (flush_last),
    .stat_flush        (stat_flush)
  );

  // HIT COUNTS
  wire [7:0]  enter;
  wire [15:0] slot;
  wire [11:0] slot_valid;
  wire        lookup_enable;
  wire [6:0]  lookup_row;
  wire        counts_busy;

  spb_part_hit_counts u_counts (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hit_valid       (hit_valid),
    .port_valid      (port_valid),
    .port_hit        (port_hit),
    .hit_word        (hit_word),
    .queue_occupancy (queue_occupancy),
    .flush_active    (flush_active),
    .flush_clear     (cfg_flush),
    .lookup_enable   (lookup_enable),
    .lookup_row      (lookup_row),
    .enter           (enter),
    .slot            (slot),
    .slot_valid      (slot_valid),
    .stat_queue      (stat_queue),
    .stat_row        (stat_row),
    .stat_band       (stat_band),
    .counts_busy     (counts_busy)
  );

  // WRITE QUEUES
  wire [35:0]  write_address;
  wire [127:0] write_data;

  genvar pair;
  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : g_queue
      spb_part_write_queue u_queue (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .flush_active  (flush_active),
        .enter_0       (enter[2*pair]),
        .hit_0         (port_hit[64*pair+31:64*pair]),
        .slot_0        (slot[4*pair+1:4*pair]),
        .enter_1       (enter[2*pair+1]),
        .hit_1         (port_hit[64*pair+63:64*pair+32]),
        .slot_1        (slot[4*pair+3:4*pair+2]),
        .occupancy     (queue_occupancy[4*pair+3:4*pair]),
        .write_enable  (write_enable[pair]),
        .write_address (write_address[9*pair+8:9*pair]),
        .write_data    (write_data[32*pair+31:32*pair])
      );
    end
  endgenerate

  // RELEASE READER
  wire [3:0]   read_enable;
  wire [35:0]  read_address;
  wire [127:0] read_data;
  wire [3:0]   capture_valid;
  wire [127:0] capture_data;
  wire [6:1]   release_token;
  wire [16:1]  hit_token;
  wire [11:0]  bank_crossing;
  wire [11:0]  point_crossing;
  wire [4:0]   half_width;
  wire [7:0]   tolerance;
  wire [3:0]   merge_radial;
  wire [7:0]   merge_x;
  wire         reader_busy;

  spb_part_release_reader u_reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .rel_valid        (rel_valid),
    .rel_crossing     (rel_crossing),
    .rel_half_width   (rel_half_width),
    .rel_tolerance    (rel_tolerance),
    .rel_merge_radial (rel_merge_radial),
    .rel_merge_x      (rel_merge_x),
    .lookup_enable    (lookup_enable),
    .lookup_row       (lookup_row),
    .slot_valid       (slot_valid),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .capture_valid    (capture_valid),
    .capture_data     (capture_data),
    .release_token    (release_token),
    .hit_token        (hit_token),
    .bank_crossing    (bank_crossing),
    .point_crossing   (point_crossing),
    .half_width       (half_width),
    .tolerance        (tolerance),
    .merge_radial     (merge_radial),
    .merge_x          (merge_x),
    .reader_busy      (reader_busy)
  );

  // SRAMS
  spb_sram_2p u_sram_h01 (
    .clk           (clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address[8:0]),
    .write_data    (write_data[31:0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[8:0]),
    .read_data     (read_data[31:0])
  );

  spb_sram_2p u_sram_h23 (
    .clk           (clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address[17:9]),
    .write_data    (write_data[63:32]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[17:9]),
    .read_data     (read_data[63:32])
  );

  spb_sram_2p u_sram_u (
    .clk           (clk),
    .write_enable  (write_enable[2]),
    .write_address (write_address[26:18]),
    .write_data    (write_data[95:64]),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[26:18]),
    .read_data     (read_data[95:64])
  );

  spb_sram_2p u_sram_v (
    .clk           (clk),
    .write_enable  (write_enable[3]),
    .write_address (write_address[35:27]),
    .write_data    (write_data[127:96]),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[35:27]),
    .read_data     (read_data[127:96])
  );

  // CANDIDATE BANK
  wire [2*HALF-1:0]  entry_valid;
  wire [28*HALF-1:0] entry_strip;
  wire [8*HALF-1:0]  entry_charge;
  wire               bank_busy;

  spb_part_candidate_bank #(
    .HALF (HALF)
  ) u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .capture_valid (capture_valid[3:2]),
    .capture_data  (capture_data[127:64]),
    .bank_prepare  (release_token[5]),
    .bank_load     (release_token[6]),
    .bank_crossing (bank_crossing),
    .bank_clear    (flush_last),
    .entry_valid   (entry_valid),
    .entry_strip   (entry_strip),
    .entry_charge  (entry_charge),
    .bank_busy     (bank_busy)
  );

  // PAIRING LANES
  wire [1:0]  lane_valid;
  wire [65:0] lane_point;
  wire [1:0]  lane_busy;

  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
      spb_part_pairing_lane #(
        .HALF (HALF)
      ) u_lane (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .hit_valid      (capture_valid[lane]),
        .hit_data       (capture_data[32*lane+31:32*lane]),
        .half_width     (half_width),
        .tolerance      (tolerance),
        .entry_valid    (entry_valid),
        .entry_strip    (entry_strip),
        .entry_charge   (entry_charge),
        .point_valid    (lane_valid[lane]),
        .point_radial   (lane_point[33*lane+32:33*lane+19]),
        .point_x        (lane_point[33*lane+18:33*lane+6]),
        .point_quality  (lane_point[33*lane+5:33*lane]),
        .lane_busy      (lane_busy[lane])
      );
    end
  endgenerate

  // MERGE
  wire [11:0]  held_crossing;
  wire [197:0] held_point;
  wire [5:0]   keep;
  wire         merge_busy;

  spb_part_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lane_valid     (lane_valid),
    .lane_point     (lane_point),
    .merge_start    (hit_token[13]),
    .merge_done     (hit_token[16]),
    .merge_crossing (point_crossing),
    .merge_radial   (merge_radial),
    .merge_x        (merge_x),
    .held_crossing  (held_crossing),
    .held_point     (held_point),
    .keep           (keep),
    .merge_busy     (merge_busy)
  );

  // OUTPUT LANES
  spb_part_output_lanes u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .step          (hit_token[16:14]),
    .held_crossing (held_crossing),
    .held_point    (held_point),
    .keep          (keep),
    .sp_valid      (sp_valid),
    .sp_word       (sp_word)
  );

  // BUSY
  wire [10:0] unit_busy;

  assign unit_busy[0]  = |port_valid;
  assign unit_busy[1]  = |queue_occupancy;
  assign unit_busy[2]  = |write_enable;
  assign unit_busy[3]  = counts_busy;
  assign unit_busy[4]  = reader_busy;
  assign unit_busy[5]  = bank_busy;
  assign unit_busy[6]  = lane_busy[0];
  assign unit_busy[7]  = lane_busy[1];
  assign unit_busy[8]  = merge_busy;
  assign unit_busy[9]  = |sp_valid;
  assign unit_busy[10] = flush_active;

  spb_part_busy u_busy (
    .clk       (clk),
    .rst_n     (rst_n),
    .hit_valid (hit_valid),
    .unit_busy (unit_busy),
    .busy      (busy)
  );

endmodule

// Stereo space-point builder for one sector, with four zone partitions around the spine.
module chamoli_spb (
  input  wire         clk,
  input  wire         test_clk,
  input  wire         rst_n,
  input  wire [7:0]   plane_valid,
  input  wire [255:0] plane_word,
  output wire [3:0]   point_valid,
  output wire [191:0] point_word,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // CLOCK AND RESET
  wire       root_clk;
  wire       reset_n;
  wire [3:0] partition_clk;
  wire [3:0] wake_request;
  wire [3:0] partition_busy;

  // INPUT STAGE
  wire [7:0]   check_valid;
  wire [255:0] check_word;
  wire [7:0]   accepted_valid;
  wire [255:0] accepted_word;
  wire [3:0]   accepted_low_band;
  wire [3:0]   accepted_high_band;
  wire [7:0]   reserved_drop;
  wire [7:0]   late_drop;
  wire [7:0]   early_drop;
  wire [7:0]   flush_drop;

  // CONFIGURATION
  wire [6:0]  release_delay;
  wire [6:0]  release_delay_next;
  wire [4:0]  half_width_next;
  wire [7:0]  tolerance_next;
  wire [3:0]  merge_radial_next;
  wire [7:0]  merge_x_next;
  wire        sync_request;
  wire [11:0] sync_value;
  wire        flush_request;
  wire        status_request;
  wire [3:0]  status_index;

  // TIMER
  wire [11:0] crossing_counter;
  wire [11:0] window_base;
  wire        flush;
  wire        release_valid;
  wire [11:0] release_crossing;
  wire [4:0]  release_half_width;
  wire [7:0]  release_tolerance;
  wire [3:0]  release_merge_radial;
  wire [7:0]  release_merge_x;

  // PARTITION PORTS
  wire [31:0]   hit_valid;       // 8 per partition
  wire [31:0]   hit_band;
  wire [1023:0] hit_word;        // 256 per partition
  wire [7:0]    sp_valid;        // 2 per partition
  wire [383:0]  sp_word;         // 96 per partition
  wire [15:0]   stat_queue;
  wire [15:0]   stat_row;
  wire [15:0]   stat_band;
  wire [23:0]   stat_flush;

  // OUTPUT SIDE
  wire          group_valid;
  wire [23:0]   group_kept;
  wire [1151:0] group_word;
  wire [3:0]    pending_index;
  wire [15:0]   status_count;
  wire [3:0]    overflow;

  spb_top_clock u_clock_root (
    .clk            (clk),
    .test_clk       (test_clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .wake_request   (wake_request),
    .partition_busy (partition_busy),
    .flush          (flush),
    .root_clk       (root_clk),
    .reset_n        (reset_n),
    .partition_clk  (partition_clk)
  );

  spb_top_input u_input (
    .clk                (root_clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .plane_valid        (plane_valid),
    .plane_word         (plane_word),
    .window_base        (window_base),
    .flush              (flush),
    .check_valid        (check_valid),
    .check_word         (check_word),
    .accepted_valid     (accepted_valid),
    .accepted_word      (accepted_word),
    .accepted_low_band  (accepted_low_band),
    .accepted_high_band (accepted_high_band),
    .reserved_drop      (reserved_drop),
    .late_drop          (late_drop),
    .early_drop         (early_drop),
    .flush_drop         (flush_drop)
  );

  spb_top_config u_config (
    .clk                (root_clk),
    .rst_n              (reset_n),
    .check_valid        (check_valid),
    .check_word         (check_word),
    .release_delay      (release_delay),
    .release_delay_next (release_delay_next),
    .half_width_next    (half_width_next),
    .tolerance_next     (tolerance_next),
    .merge_radial_next  (merge_radial_next),
    .merge_x_next       (merge_x_next),
    .sync_request       (sync_request),
    .sync_value         (sync_value),
    .flush_request      (flush_request),
    .status_request     (status_request),
    .status_index       (status_index)
  );

  spb_top_timer u_timer (
    .clk                  (root_clk),
    .rst_n                (reset_n),
    .sync_request         (sync_request),
    .sync_value           (sync_value),
    .flush_request        (flush_request),
    .release_delay        (release_delay),
    .half_width_next      (half_width_next),
    .tolerance_next       (tolerance_next),
    .merge_radial_next    (merge_radial_next),
    .merge_x_next         (merge_x_next),
    .crossing_counter     (crossing_counter),
    .window_base          (window_base),
    .flush                (flush),
    .release_valid        (release_valid),
    .release_crossing     (release_crossing),
    .release_half_width   (release_half_width),
    .release_tolerance    (release_tolerance),
    .release_merge_radial (release_merge_radial),
    .release_merge_x      (release_merge_x)
  );

  // ZONE FILTERS
  spb_top_filter #(.ZONE(0)) u_filter0 (
    .clk                (root_clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .accepted_valid     (accepted_valid),
    .accepted_word      (accepted_word),
    .accepted_low_band  (accepted_low_band),
    .accepted_high_band (accepted_high_band),
    .hit_valid          (hit_valid[7:0]),
    .hit_band           (hit_band[7:0]),
    .hit_word           (hit_word[255:0]),
    .wake_request       (wake_request[0])
  );

  spb_top_filter #(.ZONE(1)) u_filter1 (
    .clk                (root_clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .accepted_valid     (accepted_valid),
    .accepted_word      (accepted_word),
    .accepted_low_band  (accepted_low_band),
    .accepted_high_band (accepted_high_band),
    .hit_valid          (hit_valid[15:8]),
    .hit_band           (hit_band[15:8]),
    .hit_word           (hit_word[511:256]),
    .wake_request       (wake_request[1])
  );

  spb_top_filter #(.ZONE(2)) u_filter2 (
    .clk                (root_clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .accepted_valid     (accepted_valid),
    .accepted_word      (accepted_word),
    .accepted_low_band  (accepted_low_band),
    .accepted_high_band (accepted_high_band),
    .hit_valid          (hit_valid[23:16]),
    .hit_band           (hit_band[23:16]),
    .hit_word           (hit_word[767:512]),
    .wake_request       (wake_request[2])
  );

  spb_top_filter #(.ZONE(3)) u_filter3 (
    .clk                (root_clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .accepted_valid     (accepted_valid),
    .accepted_word      (accepted_word),
    .accepted_low_band  (accepted_low_band),
    .accepted_high_band (accepted_high_band),
    .hit_valid          (hit_valid[31:24]),
    .hit_band           (hit_band[31:24]),
    .hit_word           (hit_word[1023:768]),
    .wake_request       (wake_request[3])
  );

  // PARTITIONS
  // Top chain k enters chain k mod 2 of partition k/2, and the flow appends the top's own segment k
  spb_partition u_part0 (
    .clk              (partition_clk[0]),
    .rst_n            (reset_n),
    .hit_valid        (hit_valid[7:0]),
    .hit_word         (hit_word[255:0]),
    .hit_band         (hit_band[7:0]),
    .rel_valid        (release_valid),
    .rel_crossing     (release_crossing),
    .rel_half_width   (release_half_width),
    .rel_tolerance    (release_tolerance),
    .rel_merge_radial (release_merge_radial),
    .rel_merge_x      (release_merge_x),
    .cfg_flush        (flush),
    .sp_valid         (sp_valid[1:0]),
    .sp_word          (sp_word[95:0]),
    .busy             (partition_busy[0]),
    .stat_queue       (stat_queue[3:0]),
    .stat_row         (stat_row[3:0]),
    .stat_band        (stat_band[3:0]),
    .stat_flush       (stat_flush[5:0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );

  spb_partition u_part1 (
    .clk              (partition_clk[1]),
    .rst_n            (reset_n),
    .hit_valid        (hit_valid[15:8]),
    .hit_word         (hit_word[511:256]),
    .hit_band         (hit_band[15:8]),
    .rel_valid        (release_valid),
    .rel_crossing     (release_crossing),
    .rel_half_width   (release_half_width),
    .rel_tolerance    (release_tolerance),
    .rel_merge_radial (release_merge_radial),
    .rel_merge_x      (release_merge_x),
    .cfg_flush        (flush),
    .sp_valid         (sp_valid[3:2]),
    .sp_word          (sp_word[191:96]),
    .busy             (partition_busy[1]),
    .stat_queue       (stat_queue[7:4]),
    .stat_row         (stat_row[7:4]),
    .stat_band        (stat_band[7:4]),
    .stat_flush       (stat_flush[11:6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2])
  );

  spb_partition u_part2 (
    .clk              (partition_clk[2]),
    .rst_n            (reset_n),
    .hit_valid        (hit_valid[23:16]),
    .hit_word         (hit_word[767:512]),
    .hit_band         (hit_band[23:16]),
    .rel_valid        (release_valid),
    .rel_crossing     (release_crossing),
    .rel_half_width   (release_half_width),
    .rel_tolerance    (release_tolerance),
    .rel_merge_radial (release_merge_radial),
    .rel_merge_x      (release_merge_x),
    .cfg_flush        (flush),
    .sp_valid         (sp_valid[5:4]),
    .sp_word          (sp_word[287:192]),
    .busy             (partition_busy[2]),
    .stat_queue       (stat_queue[11:8]),
    .stat_row         (stat_row[11:8]),
    .stat_band        (stat_band[11:8]),
    .stat_flush       (stat_flush[17:12]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  spb_partition u_part3 (
    .clk              (partition_clk[3]),
    .rst_n            (reset_n),
    .hit_valid        (hit_valid[31:24]),
    .hit_word         (hit_word[1023:768]),
    .hit_band         (hit_band[31:24]),
    .rel_valid        (release_valid),
    .rel_crossing     (release_crossing),
    .rel_half_width   (release_half_width),
    .rel_tolerance    (release_tolerance),
    .rel_merge_radial (release_merge_radial),
    .rel_merge_x      (release_merge_x),
    .cfg_flush        (flush),
    .sp_valid         (sp_valid[7:6]),
    .sp_word          (sp_word[383:288]),
    .busy             (partition_busy[3]),
    .stat_queue       (stat_queue[15:12]),
    .stat_row         (stat_row[15:12]),
    .stat_band        (stat_band[15:12]),
    .stat_flush       (stat_flush[23:18]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

  // DEDUPE, MERGE AND STATUS
  spb_top_dedupe u_dedupe (
    .clk                  (root_clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .release_valid        (release_valid),
    .release_merge_radial (release_merge_radial),
    .release_merge_x      (release_merge_x),
    .point_valid          (sp_valid),
    .point_word           (sp_word),
    .group_valid          (group_valid),
    .group_kept           (group_kept),
    .group_word           (group_word)
  );

  spb_top_merge u_merge (
    .clk              (root_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .group_valid      (group_valid),
    .group_kept       (group_kept),
    .group_word       (group_word),
    .status_request   (status_request),
    .status_index     (status_index),
    .crossing_counter (crossing_counter),
    .status_count     (status_count),
    .pending_index    (pending_index),
    .overflow         (overflow),
    .point_valid      (point_valid),
    .point_word       (point_word)
  );

  spb_top_status u_status (
    .clk             (root_clk),
    .rst_n           (reset_n),
    .reserved_drop   (reserved_drop),
    .late_drop       (late_drop),
    .early_drop      (early_drop),
    .flush_drop      (flush_drop),
    .partition_queue (stat_queue),
    .partition_row   (stat_row),
    .partition_band  (stat_band),
    .partition_flush (stat_flush),
    .overflow        (overflow),
    .select_index    (pending_index),
    .select_count    (status_count)
  );

endmodule

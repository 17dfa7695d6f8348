// Top-level testbench of the space-point builder.
module chamoli_spb_tb;

  localparam STIMULUS_DEPTH = 32768;
  localparam EXPECTED_DEPTH = 32768;
  localparam RELEASE_DEPTH  = 16384;
  localparam STRIPS_KEPT    = 32;      // horizontal strips remembered per crossing
  localparam ERROR_LIMIT    = 12;
  localparam EDGE_MARGIN    = 8;       // releases left out at each end of a steady window

  // PORTS
  reg          clk;
  reg          test_clk;
  reg          rst_n;
  reg  [7:0]   plane_valid;
  reg  [255:0] plane_word;
  reg          scan_mode;
  reg          scan_en;
  reg  [7:0]   scan_in;
  wire [3:0]   point_valid;
  wire [191:0] point_word;
  wire [7:0]   scan_out;

  chamoli_spb dut (
    .clk         (clk),
    .test_clk    (test_clk),
    .rst_n       (rst_n),
    .plane_valid (plane_valid),
    .plane_word  (plane_word),
    .point_valid (point_valid),
    .point_word  (point_word),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  reg [8*32-1:0] test_name;
  reg [8*96-1:0] case_path;
  reg [8*96-1:0] file_name;
  real           period_ns;
  real           watchdog_ns;
  integer        length;
  integer        cycle;
  integer        errors;
  integer        file;
  integer        entry;
  reg            expect_clean;         // no drop of any cause in this run
  reg            expect_complete;      // every horizontal hit gives a point

  // VECTORS
  reg [299:0] stimulus [0:STIMULUS_DEPTH-1];
  reg [227:0] expected [0:EXPECTED_DEPTH-1];
  reg [31:0]  length_file [0:0];
  integer     stimulus_next;
  integer     expected_next;
  integer     last_stimulus_cycle;
  integer     last_expected_cycle;
  reg         rst_level;
  reg         previous_rst;
  reg [7:0]   valid_now;
  reg [255:0] word_now;
  reg [3:0]   expected_valid;
  reg [191:0] expected_word;

  // TIMER AND CONFIGURATION
  reg         in_reset;
  integer     high_since;              // first cycle of rst_n high after a reset
  integer     k0;
  integer     counter;                 // crossing counter n
  integer     phase;
  integer     release_delay;
  integer     half_width;
  integer     tolerance;
  integer     merge_radial;
  integer     merge_x;
  integer     flush_first;
  integer     flush_last;
  reg         check_live;
  reg [7:0]   check_valid;
  reg [255:0] check_word;

  // DROPS SEEN AT THE CHECK
  integer     drops [0:3];
  integer     drop_history [0:31];     // drops after each of the last eight cycles
  integer     accepted_hits;

  // CROSSINGS
  integer     release_of_crossing [0:4095];
  integer     hits_presented [0:4095];
  integer     horizontal_count [0:4095];
  reg         crossing_released [0:4095];
  reg [13:0]  horizontal_strip [0:4096*STRIPS_KEPT-1];

  // RELEASES
  integer     release_total;
  integer     release_cycle [0:RELEASE_DEPTH-1];
  integer     release_crossing [0:RELEASE_DEPTH-1];
  integer     release_hits [0:RELEASE_DEPTH-1];
  integer     release_horizontals [0:RELEASE_DEPTH-1];
  integer     release_points [0:RELEASE_DEPTH-1];
  integer     release_last [0:RELEASE_DEPTH-1];
  integer     release_merge_radial [0:RELEASE_DEPTH-1];
  integer     release_merge_x [0:RELEASE_DEPTH-1];
  integer     recent_radial [0:16*12-1];
  integer     recent_x [0:16*12-1];

  // STATUS
  reg         pending;
  integer     pending_index;
  integer     pending_counter;
  integer     pending_from;
  reg         status_seen [0:15];
  integer     status_count [0:15];
  integer     status_words;
  integer     status_counted;          // status words held to the bench's own count
  integer     flushes;
  integer     resets;
  integer     first_request;
  integer     points_total;

  // STEADY WINDOW
  integer     window_first;
  integer     window_last;

  // CLOCKS
  initial begin
    period_ns = 8.3167;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    test_clk = 1'b0;
    forever #20.0 test_clk = ~test_clk;
  end

  // WATCHDOG
  initial begin
    watchdog_ns = 0.0;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("ERROR watchdog: no verdict after %0.1f ns", watchdog_ns);
    fail_now;
  end

  // FIELD DISPLAY
  task show_lane;
    input [8*10-1:0] side;
    input integer    lane;
    input            valid;
    input [47:0]     word;
    begin
      if (!valid && word == 48'd0)
        $display("  %0s lane %0d: idle", side, lane);
      else if (word[47:46] == 2'b01)
        $display("  %0s lane %0d: valid %0d point crossing %0d radial %0d x %0d quality %0d",
                 side, lane, valid, word[45:34], word[33:20], $signed(word[19:7]), word[6:0]);
      else if (word[47:46] == 2'b10)
        $display("  %0s lane %0d: valid %0d status counter %0d index %0d count %0d low %h",
                 side, lane, valid, word[45:34], word[33:30], word[29:14], word[13:0]);
      else
        $display("  %0s lane %0d: valid %0d kind %b word %h", side, lane, valid, word[47:46], word);
    end
  endtask

  // The process waits after $finish, because the simulator runs it on to the end of the time step.
  task fail_now;
    begin
      $display("BENCH FAIL");
      $finish;
      #1.0;
    end
  endtask

  task count_error;
    begin
      errors = errors + 1;
      if (errors >= ERROR_LIMIT) begin
        $display("ERROR limit of %0d reached at cycle %0d", ERROR_LIMIT, cycle);
        fail_now;
      end
    end
  endtask

  // MODEL STATE
  task clear_crossings;
    integer c;
    begin
      for (c = 0; c < 4096; c = c + 1) begin
        release_of_crossing[c] = -1;
        hits_presented[c] = 0;
        horizontal_count[c] = 0;
        crossing_released[c] = 1'b0;
      end
    end
  endtask

  task enter_reset;
    integer k;
    begin
      in_reset = 1'b1;
      high_since = -1;
      k0 = -1;
      check_live = 1'b0;
      pending = 1'b0;
      flush_first = -1;
      flush_last = -1;
      for (k = 0; k < 4; k = k + 1)
        drops[k] = 0;
      for (k = 0; k < 32; k = k + 1)
        drop_history[k] = 0;
      clear_crossings;
    end
  endtask

  task leave_reset;
    begin
      in_reset = 1'b0;
      k0 = cycle;
      counter = 0;
      phase = 0;
      release_delay = 16;
      half_width = 16;
      tolerance = 40;
      merge_radial = 2;
      merge_x = 40;
    end
  endtask

  task count_drop;
    input integer index;
    begin
      if (drops[index] < 65535)
        drops[index] = drops[index] + 1;
    end
  endtask

  // RELEASE
  task issue_release;
    integer crossing;
    integer index;
    begin
      crossing = (counter - release_delay + 4096) % 4096;
      index = release_total;
      if (index >= RELEASE_DEPTH) begin
        $display("ERROR more than %0d releases in one run", RELEASE_DEPTH);
        fail_now;
      end
      release_total = release_total + 1;

      // Nothing accepted since its last release, so the old strips do not belong to this one.
      if (crossing_released[crossing])
        horizontal_count[crossing] = 0;
      crossing_released[crossing] = 1'b1;

      release_cycle[index] = cycle;
      release_crossing[index] = crossing;
      release_hits[index] = hits_presented[crossing];
      release_horizontals[index] = horizontal_count[crossing];
      release_points[index] = 0;
      release_last[index] = -1;
      release_merge_radial[index] = merge_radial;
      release_merge_x[index] = merge_x;
      hits_presented[crossing] = 0;
      release_of_crossing[crossing] = index;
    end
  endtask

  task accept_hit;
    input integer plane;
    input integer crossing;
    input integer strip;
    begin
      accepted_hits = accepted_hits + 1;
      if (crossing_released[crossing]) begin
        crossing_released[crossing] = 1'b0;
        horizontal_count[crossing] = 0;
      end
      if (plane < 4) begin
        if (horizontal_count[crossing] < STRIPS_KEPT)
          horizontal_strip[crossing * STRIPS_KEPT + horizontal_count[crossing]] = strip[13:0];
        horizontal_count[crossing] = horizontal_count[crossing] + 1;
      end
    end
  endtask

  // A flush discards every hit not yet released, while released crossings complete.
  task start_flush;
    integer c;
    begin
      flushes = flushes + 1;
      if (!(cycle >= flush_first && cycle <= flush_last))
        flush_first = cycle + 1;
      flush_last = cycle + 30;
      for (c = 0; c < 4096; c = c + 1)
        if (!crossing_released[c])
          horizontal_count[c] = 0;
    end
  endtask

  // ONE CYCLE OF THE TIMER AND INPUT STAGE
  task model_cycle;
    integer plane;
    integer offset;
    integer crossing;
    integer next_counter;
    integer next_phase;
    integer next_delay;
    reg     flush_word;
    reg     sync_word;
    integer sync_value;
    reg     request_word;
    integer request_index;
    reg [31:0] word;
    integer k;
    begin
      if (!rst_level) begin
        if (!in_reset)
          resets = resets + 1;
        enter_reset;
      end else if (in_reset) begin
        if (high_since < 0)
          high_since = cycle;
        if (cycle == high_since + 2)
          leave_reset;
      end

      if (!in_reset) begin
        if (phase == 0 && cycle != k0 && !(cycle >= flush_first && cycle <= flush_last))
          issue_release;

        // check of the words presented last cycle
        flush_word = 1'b0;
        sync_word = 1'b0;
        sync_value = 0;
        request_word = 1'b0;
        request_index = 0;
        next_delay = release_delay;
        if (check_live) begin
          for (plane = 0; plane < 8; plane = plane + 1) begin
            if (check_valid[plane]) begin
              word = check_word[32*plane +: 32];
              case (word[31:30])
                2'b01: begin
                  crossing = word[29:18];
                  hits_presented[crossing] = hits_presented[crossing] + 1;
                  offset = (crossing - counter + release_delay + 8192) % 4096;
                  if (cycle >= flush_first && cycle <= flush_last)
                    count_drop(3);
                  else if (offset >= 6 && offset <= 127)
                    accept_hit(plane, crossing, word[17:4]);
                  else if (offset < 6 || offset >= 2048)
                    count_drop(1);
                  else
                    count_drop(2);
                end
                2'b10: begin
                  case (word[29:24])
                    6'h01: begin
                      next_delay = (word[6:0] < 6) ? 6 : word[6:0];
                      flush_word = 1'b1;
                    end
                    6'h02: half_width = word[4:0];
                    6'h03: tolerance = word[7:0];
                    6'h04: merge_radial = word[3:0];
                    6'h05: merge_x = word[7:0];
                    6'h10: begin
                      sync_word = 1'b1;
                      sync_value = word[11:0];
                      flush_word = 1'b1;
                    end
                    6'h11: begin
                      request_word = 1'b1;
                      request_index = word[3:0];
                    end
                    default: begin
                    end
                  endcase
                end
                default: count_drop(0);
              endcase
            end
          end
        end

        // A request still pending here has not reached the lanes, and is replaced.
        if (request_word) begin
          pending = 1'b1;
          pending_index = request_index;
          pending_counter = counter;
          pending_from = cycle + 2;
          if (first_request < 0)
            first_request = cycle;
        end

        // timer for the next cycle
        next_phase = (phase == 2) ? 0 : phase + 1;
        next_counter = (phase == 2) ? (counter + 1) % 4096 : counter;
        if (sync_word) begin
          next_counter = sync_value;
          next_phase = 0;
        end
        if (flush_word)
          start_flush;
        counter = next_counter;
        phase = next_phase;
        release_delay = next_delay;
      end

      for (k = 0; k < 4; k = k + 1)
        drop_history[(cycle % 8) * 4 + k] = in_reset ? 0 : drops[k];

      check_valid = valid_now;
      check_word = word_now;
      check_live = !in_reset;
    end
  endtask

  // POINT CHECKS
  task check_point;
    input integer lane;
    input [47:0]  word;
    integer crossing;
    integer radial;
    integer x;
    integer quality;
    integer index;
    integer k;
    integer slot;
    integer earlier;
    integer found;
    integer s;
    integer zone_step;
    begin
      crossing = word[45:34];
      radial = word[33:20];
      x = $signed(word[19:7]);
      quality = word[6:0];
      points_total = points_total + 1;
      index = release_of_crossing[crossing];
      if (index < 0) begin
        $display("ERROR cycle %0d lane %0d: point of crossing %0d, which has not been released since reset or flush",
                 cycle, lane, crossing);
        count_error;
      end else begin
        k = release_points[index];
        if (cycle != release_cycle[index] + 20 + k / 4 || lane != k % 4) begin
          $display("ERROR cycle %0d lane %0d: point %0d of crossing %0d (released in cycle %0d) belongs in lane %0d of cycle %0d",
                   cycle, lane, k, crossing, release_cycle[index], k % 4, release_cycle[index] + 20 + k / 4);
          count_error;
        end
        if (quality > 45) begin
          $display("ERROR cycle %0d lane %0d: quality %0d above 45", cycle, lane, quality);
          count_error;
        end

        // radial from an accepted horizontal hit
        if (horizontal_count[crossing] <= STRIPS_KEPT) begin
          found = 0;
          for (s = 0; s < horizontal_count[crossing]; s = s + 1)
            if (horizontal_strip[crossing * STRIPS_KEPT + s] == radial)
              found = 1;
          if (!found) begin
            $display("ERROR cycle %0d lane %0d: radial %0d is no accepted horizontal hit of crossing %0d",
                     cycle, lane, radial, crossing);
            count_error;
          end
        end

        // zone order and duplicates
        slot = (index % 16) * 12;
        if (k < 12) begin
          for (earlier = 0; earlier < k; earlier = earlier + 1) begin
            zone_step = radial / 4096 - recent_radial[slot + earlier] / 4096;
            if (zone_step < 0) begin
              $display("ERROR cycle %0d lane %0d: zone %0d after zone %0d in crossing %0d",
                       cycle, lane, radial / 4096, recent_radial[slot + earlier] / 4096, crossing);
              count_error;
            end
            if (zone_step <= 1
                && (radial - recent_radial[slot + earlier] <= release_merge_radial[index])
                && (recent_radial[slot + earlier] - radial <= release_merge_radial[index])
                && (x - recent_x[slot + earlier] <= release_merge_x[index])
                && (recent_x[slot + earlier] - x <= release_merge_x[index])) begin
              $display("ERROR cycle %0d lane %0d: point radial %0d x %0d duplicates radial %0d x %0d of crossing %0d",
                       cycle, lane, radial, x, recent_radial[slot + earlier], recent_x[slot + earlier], crossing);
              count_error;
            end
          end
          recent_radial[slot + k] = radial;
          recent_x[slot + k] = x;
        end
        release_points[index] = k + 1;
        release_last[index] = cycle;
      end
    end
  endtask

  // STATUS CHECKS
  task check_status_word;
    input integer lane;
    input [47:0]  word;
    integer index;
    integer known;
    begin
      index = word[33:30];
      status_words = status_words + 1;
      status_seen[index] = 1'b1;
      status_count[index] = word[29:14];
      if (pending && pending_from <= cycle && index == pending_index && word[45:34] == pending_counter) begin
        pending = 1'b0;
      end else begin
        $display("ERROR cycle %0d lane %0d: status word index %0d counter %0d answers no pending request",
                 cycle, lane, index, word[45:34]);
        if (pending)
          $display("  pending: index %0d counter %0d from cycle %0d", pending_index, pending_counter, pending_from);
        count_error;
      end
      if (word[13:0] != 14'd0) begin
        $display("ERROR cycle %0d lane %0d: status bits 13:0 are %h, not zero", cycle, lane, word[13:0]);
        count_error;
      end
      known = -1;
      if (index <= 3 && cycle >= 4)
        known = drop_history[((cycle - 4) % 8) * 4 + index];
      else if (index >= 9 || expect_clean)
        known = 0;
      if (known >= 0)
        status_counted = status_counted + 1;
      if (known >= 0 && word[29:14] != known) begin
        $display("ERROR cycle %0d lane %0d: status counter %0d reads %0d, expected %0d", cycle, lane, index, word[29:14], known);
        count_error;
      end
    end
  endtask

  // OUTPUT CHECKS
  task check_outputs;
    integer lane;
    integer points_here;
    integer status_lane;
    reg [47:0] word;
    reg [47:0] model;
    begin
      while (expected_next < EXPECTED_DEPTH && expected[expected_next][227:196] < cycle) begin
        $display("ERROR expected.hex line %0d (cycle %0d) is out of order", expected_next + 1, expected[expected_next][227:196]);
        count_error;
        expected_next = expected_next + 1;
      end
      expected_valid = 4'd0;
      expected_word = 192'd0;
      if (expected_next < EXPECTED_DEPTH && expected[expected_next][227:196] == cycle) begin
        expected_valid = expected[expected_next][195:192];
        expected_word = expected[expected_next][191:0];
        expected_next = expected_next + 1;
      end

      // model vectors
      if (cycle >= 1 && (point_valid !== expected_valid || point_word !== expected_word)) begin
        $display("ERROR mismatch in cycle %0d", cycle);
        for (lane = 0; lane < 4; lane = lane + 1) begin
          word = point_word[48*lane +: 48];
          model = expected_word[48*lane +: 48];
          if (point_valid[lane] !== expected_valid[lane] || word !== model) begin
            show_lane("expected", lane, expected_valid[lane], model);
            show_lane("seen", lane, point_valid[lane], word);
          end
        end
        count_error;
      end

      // own checks
      if (cycle >= 1) begin
        points_here = 0;
        status_lane = -1;
        for (lane = 0; lane < 4; lane = lane + 1) begin
          word = point_word[48*lane +: 48];
          if (!point_valid[lane]) begin
            if (word != 48'd0) begin
              $display("ERROR cycle %0d lane %0d: idle lane carries %h", cycle, lane, word);
              count_error;
            end
          end else if (word[47:46] == 2'b01) begin
            if (status_lane >= 0) begin
              $display("ERROR cycle %0d lane %0d: point above the status word in lane %0d", cycle, lane, status_lane);
              count_error;
            end
            check_point(lane, word);
            points_here = points_here + 1;
          end else if (word[47:46] == 2'b10) begin
            if (status_lane >= 0 || lane != points_here) begin
              $display("ERROR cycle %0d lane %0d: status word not in the lowest free lane %0d", cycle, lane, points_here);
              count_error;
            end
            status_lane = lane;
            check_status_word(lane, word);
          end else begin
            $display("ERROR cycle %0d lane %0d: kind %b is neither point nor status", cycle, lane, word[47:46]);
            count_error;
          end
        end
        if (status_lane < 0 && pending && pending_from <= cycle && points_here < 4) begin
          $display("ERROR cycle %0d: status request index %0d waits although lane %0d is free", cycle, pending_index, points_here);
          pending = 1'b0;
          count_error;
        end
      end
    end
  endtask

  // STIMULUS
  task apply_stimulus;
    begin
      while (stimulus_next < STIMULUS_DEPTH && stimulus[stimulus_next][299:268] < cycle) begin
        $display("ERROR stimulus.hex line %0d (cycle %0d) is out of order", stimulus_next + 1, stimulus[stimulus_next][299:268]);
        count_error;
        stimulus_next = stimulus_next + 1;
      end
      valid_now = 8'd0;
      word_now = 256'd0;
      if (stimulus_next < STIMULUS_DEPTH && stimulus[stimulus_next][299:268] == cycle) begin
        rst_level = stimulus[stimulus_next][264];
        valid_now = stimulus[stimulus_next][263:256];
        word_now = stimulus[stimulus_next][255:0];
        stimulus_next = stimulus_next + 1;
      end
      rst_n = rst_level;
      plane_valid = valid_now;
      plane_word = word_now;
    end
  endtask

  // STEADY WINDOW AND FIGURES
  task find_window;
    integer index;
    integer first_loaded;
    integer last_loaded;
    begin
      first_loaded = -1;
      last_loaded = -1;
      for (index = 0; index < release_total; index = index + 1)
        if (release_hits[index] > 0 && release_cycle[index] + 22 < length) begin
          if (first_loaded < 0)
            first_loaded = index;
          last_loaded = index;
        end
      window_first = first_loaded + EDGE_MARGIN;
      window_last = last_loaded - EDGE_MARGIN;
      if (first_loaded < 0 || window_last < window_first) begin
        window_first = 0;
        window_last = -1;
      end
    end
  endtask

  task check_complete;
    integer index;
    integer wanted;
    begin
      for (index = window_first; index <= window_last; index = index + 1) begin
        wanted = (release_horizontals[index] > 12) ? 12 : release_horizontals[index];
        if (release_points[index] != wanted) begin
          $display("ERROR crossing %0d released in cycle %0d gave %0d points for %0d horizontal hits",
                   release_crossing[index], release_cycle[index], release_points[index], release_horizontals[index]);
          count_error;
        end
      end
    end
  endtask

  task report_window;
    begin
      $display("FIGURE window_start_ns %0.1f", period_ns * (release_cycle[window_first] + 0.5));
      $display("FIGURE window_end_ns %0.1f", period_ns * (release_cycle[window_last] + 23.5));
    end
  endtask

  task report_workload;
    integer index;
    integer crossings;
    integer hits;
    integer dropped;
    integer points;
    integer latency;
    integer k;
    begin
      crossings = window_last - window_first + 1;
      if (crossings < 200) begin
        $display("ERROR steady window holds %0d crossings, fewer than 200", crossings);
        count_error;
      end
      hits = 0;
      points = 0;
      latency = -1;
      for (index = window_first; index <= window_last; index = index + 1) begin
        hits = hits + release_hits[index];
        points = points + release_points[index];
        if (release_points[index] > 0 && release_last[index] - release_cycle[index] > latency)
          latency = release_last[index] - release_cycle[index];
      end
      dropped = 0;
      for (k = 1; k <= 7; k = k + 1) begin
        if (!status_seen[k]) begin
          $display("ERROR status counter %0d was never read back, so drops are unknown", k);
          count_error;
        end
        dropped = dropped + status_count[k];
      end
      if (latency < 0) begin
        $display("ERROR no point in the steady window");
        count_error;
      end
      $display("window: releases %0d to %0d, %0d crossings, %0d hits presented, %0d dropped, %0d points",
               window_first, window_last, crossings, hits, dropped, points);
      if (crossings > 0) begin
        $display("FIGURE hits_per_crossing %0.4f", (hits - dropped) * 1.0 / crossings);
        $display("FIGURE points_per_crossing %0.4f", points * 1.0 / crossings);
        $display("FIGURE release_latency_cycles %0d", latency);
        report_window;
      end
    end
  endtask

  // RUN
  initial begin
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    rst_level = 1'b0;
    plane_valid = 8'd0;
    plane_word = 256'd0;
    valid_now = 8'd0;
    word_now = 256'd0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    check_valid = 8'd0;
    check_word = 256'd0;
    counter = 0;
    phase = 0;
    release_delay = 16;
    half_width = 16;
    tolerance = 40;
    merge_radial = 2;
    merge_x = 40;
    release_total = 0;
    accepted_hits = 0;
    status_words = 0;
    status_counted = 0;
    flushes = 0;
    resets = 0;
    points_total = 0;
    first_request = -1;
    pending_index = 0;
    pending_counter = 0;
    pending_from = 0;
    stimulus_next = 0;
    expected_next = 0;
    for (entry = 0; entry < 16; entry = entry + 1) begin
      status_seen[entry] = 1'b0;
      status_count[entry] = 0;
    end
    for (entry = 0; entry < 16 * 12; entry = entry + 1) begin
      recent_radial[entry] = 0;
      recent_x[entry] = 0;
    end
    enter_reset;

    // Both initial blocks start at time 0 in no set order, so each reads the period.
    period_ns = 8.3167;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end

    // vector files
    test_name = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      fail_now;
    end
    $sformat(case_path, "tests/cases/%0s", test_name);
    expect_clean = (test_name == "workload" || test_name == "idle" || test_name == "quarter");
    expect_complete = (test_name == "workload" || test_name == "quarter");

    for (entry = 0; entry < STIMULUS_DEPTH; entry = entry + 1)
      stimulus[entry] = {300{1'b1}};
    for (entry = 0; entry < EXPECTED_DEPTH; entry = entry + 1)
      expected[entry] = {228{1'b1}};
    length_file[0] = 32'hffffffff;

    $sformat(file_name, "%0s/length.hex", case_path);
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("ERROR cannot open %0s", file_name);
      fail_now;
    end
    $fclose(file);
    $readmemh(file_name, length_file);

    $sformat(file_name, "%0s/stimulus.hex", case_path);
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("ERROR cannot open %0s", file_name);
      fail_now;
    end
    $fclose(file);
    $readmemh(file_name, stimulus);

    // An empty expected.hex is legal, for a run with no output at all.
    $sformat(file_name, "%0s/expected.hex", case_path);
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("ERROR cannot open %0s", file_name);
      fail_now;
    end
    $fclose(file);
    $readmemh(file_name, expected);

    length = length_file[0];
    if (length_file[0] == 32'hffffffff || length <= 0 || length > STIMULUS_DEPTH) begin
      $display("ERROR length.hex gives %h cycles, outside 1 to %0d", length_file[0], STIMULUS_DEPTH);
      fail_now;
    end
    if (stimulus[STIMULUS_DEPTH-1] != {300{1'b1}} || expected[EXPECTED_DEPTH-1] != {228{1'b1}}) begin
      $display("ERROR vector file longer than the bench's arrays");
      fail_now;
    end
    last_stimulus_cycle = -1;
    last_expected_cycle = -1;
    for (entry = 0; entry < STIMULUS_DEPTH; entry = entry + 1)
      if (stimulus[entry] != {300{1'b1}})
        last_stimulus_cycle = stimulus[entry][299:268];
    for (entry = 0; entry < EXPECTED_DEPTH; entry = entry + 1)
      if (expected[entry] != {228{1'b1}})
        last_expected_cycle = expected[entry][227:196];
    if (last_stimulus_cycle >= length || last_expected_cycle >= length) begin
      $display("ERROR vectors reach cycle %0d and %0d, past the run's %0d cycles", last_stimulus_cycle, last_expected_cycle, length);
      fail_now;
    end
    $display("test %0s: %0d cycles, period %0.4f ns", test_name, length, period_ns);
    watchdog_ns = (length + 100) * period_ns;

    // cycle loop
    for (cycle = 0; cycle < length; cycle = cycle + 1) begin
      @(negedge clk);
      check_outputs;
      previous_rst = rst_n;
      apply_stimulus;
      model_cycle;

      // Reset is asserted asynchronously, so the lanes must be idle before the next edge.
      if (previous_rst && !rst_n) begin
        #1.0;
        if (point_valid != 4'd0 || point_word != 192'd0) begin
          $display("ERROR cycle %0d: lanes not idle 1 ns after rst_n fell (valid %b)", cycle, point_valid);
          count_error;
        end
      end
    end

    // end of run
    $display("releases %0d, points %0d, accepted hits %0d, flushes %0d, resets after the first %0d",
             release_total, points_total, accepted_hits, flushes, resets);
    $display("status words %0d, of which %0d held to the bench's own count", status_words, status_counted);
    find_window;
    if (expect_complete)
      check_complete;
    if (test_name == "workload")
      report_workload;
    if (test_name == "quarter") begin
      if (points_total == 0) begin
        $display("ERROR no point in the quarter-load run");
        count_error;
      end
      if (window_last >= window_first) begin
        $display("quarter window: %0d crossings", window_last - window_first + 1);
        report_window;
      end
    end
    if (test_name == "idle") begin
      if (points_total != 0) begin
        $display("ERROR %0d points in the idle run", points_total);
        count_error;
      end
      if (status_words == 0) begin
        $display("ERROR no status word in the idle run");
        count_error;
      end
      if (first_request > k0 + 60) begin
        $display("FIGURE window_start_ns %0.1f", period_ns * (k0 + 30.5));
        $display("FIGURE window_end_ns %0.1f", period_ns * (first_request + 0.5));
      end
    end
    if (pending && pending_from < length - 30) begin
      $display("ERROR status request index %0d from cycle %0d never answered", pending_index, pending_from);
      count_error;
    end
    $display("FIGURE cycles %0d", length);
    if (errors != 0) begin
      $display("%0d errors", errors);
      fail_now;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

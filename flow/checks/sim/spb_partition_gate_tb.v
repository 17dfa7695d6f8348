// Gate-level reset and scan shift checks of the partition netlist alone.
`timescale 1ns/1ps
module spb_partition_gate_tb;

  reg          clk;
  reg          rst_n;
  reg  [7:0]   hit_valid;
  reg  [255:0] hit_word;
  reg  [7:0]   hit_band;
  reg          rel_valid;
  reg  [11:0]  rel_crossing;
  reg  [4:0]   rel_half_width;
  reg  [7:0]   rel_tolerance;
  reg  [3:0]   rel_merge_radial;
  reg  [7:0]   rel_merge_x;
  reg          cfg_flush;
  reg          scan_en;
  wire [1:0]   scan_in;
  wire [1:0]   sp_valid;
  wire [95:0]  sp_word;
  wire         busy;
  wire [3:0]   stat_queue;
  wire [3:0]   stat_row;
  wire [3:0]   stat_band;
  wire [5:0]   stat_flush;
  wire [1:0]   scan_out;

  reg  [8*16-1:0] test;
  real            period_ns;
  real            half_period;
  integer         cycle;
  integer         errors;
  integer         lane;
  reg             shift_start;
  wire            shift_done;
  wire            shift_failed;

  spb_partition dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hit_valid        (hit_valid),
    .hit_word         (hit_word),
    .hit_band         (hit_band),
    .rel_valid        (rel_valid),
    .rel_crossing     (rel_crossing),
    .rel_half_width   (rel_half_width),
    .rel_tolerance    (rel_tolerance),
    .rel_merge_radial (rel_merge_radial),
    .rel_merge_x      (rel_merge_x),
    .cfg_flush        (cfg_flush),
    .sp_valid         (sp_valid),
    .sp_word          (sp_word),
    .busy             (busy),
    .stat_queue       (stat_queue),
    .stat_row         (stat_row),
    .stat_band        (stat_band),
    .stat_flush       (stat_flush),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  scan_flush #(.CHAINS(2)) u_flush (
    .shift_clk (clk),
    .start     (shift_start),
    .scan_out  (scan_out),
    .scan_in   (scan_in),
    .done      (shift_done),
    .failed    (shift_failed)
  );

  // CLOCK
  // The partition has one clock pin, which carries test_clk (40 ns) in shift.
  initial begin
    clk = 1'b0;
    wait (half_period > 0.0);
    forever #(half_period) clk = !clk;
  end

  // CONTROL OUTPUTS
  task check_outputs(input [8*24-1:0] phase);
    begin
      if (^{busy, sp_valid, scan_out, stat_queue, stat_row, stat_band, stat_flush} === 1'bx) begin
        if (errors < 10)
          $display("%0s cycle %0d: busy %b sp_valid %b scan_out %b stat %b %b %b %b", phase, cycle,
                   busy, sp_valid, scan_out, stat_queue, stat_row, stat_band, stat_flush);
        errors = errors + 1;
      end
      for (lane = 0; lane < 2; lane = lane + 1) begin
        if (sp_valid[lane] === 1'b0 && sp_word[48*lane +: 48] !== 48'd0) begin
          if (errors < 10)
            $display("%0s cycle %0d: lane %0d idle with word %h", phase, cycle, lane, sp_word[48*lane +: 48]);
          errors = errors + 1;
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "reset";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.3167;

    // The shift starts from flops at X, so rst_n is never low in that run.
    rst_n            = (test == "scan");
    hit_valid        = 8'd0;
    hit_word         = 256'd0;
    hit_band         = 8'd0;
    rel_valid        = 1'b0;
    rel_crossing     = 12'd0;
    rel_half_width   = 5'd16;
    rel_tolerance    = 8'd40;
    rel_merge_radial = 4'd2;
    rel_merge_x      = 8'd40;
    cfg_flush        = 1'b0;
    scan_en          = 1'b0;
    shift_start      = 1'b0;
    errors           = 0;
    cycle            = 0;
    half_period      = (test == "scan") ? 20.0 : period_ns / 2;

    if (test == "reset") begin
      // RESET WITH THE CLOCK RUNNING
      repeat (16) begin
        @(negedge clk);
        check_outputs("in reset");
        cycle = cycle + 1;
      end
      #(period_ns / 4) rst_n = 1'b1;

      // AFTER RELEASE
      repeat (200) begin
        @(negedge clk);
        check_outputs("after reset");
        cycle = cycle + 1;
      end
      if (errors == 0)
        $display("RESET PASS busy, sp_valid, sp_word, stat_* and scan_out known for %0d cycles", cycle);
      else
        $display("RESET FAIL %0d unknown or non-idle samples", errors);
    end else begin
      // SHIFT
      scan_en = 1'b1;
      @(negedge clk);
      shift_start = 1'b1;
      wait (shift_done);
      if (shift_failed)
        $display("SCAN FAIL");
      else
        $display("SCAN PASS");
    end
    $finish;
  end

endmodule

// Gate-level reset and scan shift checks of the top netlist.
`timescale 1ns/1ps
module chamoli_spb_gate_tb;

  reg          clk;
  reg          test_clk;
  reg          rst_n;
  reg  [7:0]   plane_valid;
  reg  [255:0] plane_word;
  reg          scan_mode;
  reg          scan_en;
  wire [7:0]   scan_in;
  wire [3:0]   point_valid;
  wire [191:0] point_word;
  wire [7:0]   scan_out;

  reg  [8*16-1:0] test;
  real            period_ns;
  integer         cycle;
  integer         errors;
  integer         lane;
  reg             shift_start;
  wire            shift_done;
  wire            shift_failed;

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

  scan_flush #(.CHAINS(8)) u_flush (
    .shift_clk (test_clk),
    .start     (shift_start),
    .scan_out  (scan_out),
    .scan_in   (scan_in),
    .done      (shift_done),
    .failed    (shift_failed)
  );

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.3167;
    clk = 1'b0;
    forever #(period_ns / 2) clk = !clk;
  end

  initial begin
    test_clk = 1'b0;
    forever #20 test_clk = !test_clk;
  end

  // CONTROL OUTPUTS
  // Every lane whose valid is low must carry zeros.
  task check_outputs(input [8*24-1:0] phase);
    begin
      if (^point_valid === 1'bx || ^scan_out === 1'bx) begin
        if (errors < 10)
          $display("%0s cycle %0d: point_valid %b scan_out %b", phase, cycle, point_valid, scan_out);
        errors = errors + 1;
      end
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (point_valid[lane] === 1'b0 && point_word[48*lane +: 48] !== 48'd0) begin
          if (errors < 10)
            $display("%0s cycle %0d: lane %0d idle with word %h", phase, cycle, lane, point_word[48*lane +: 48]);
          errors = errors + 1;
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "reset";

    // The shift starts from flops at X, so rst_n is never low in that run.
    rst_n       = (test == "scan");
    plane_valid = 8'd0;
    plane_word  = 256'd0;
    scan_mode   = (test == "scan");
    scan_en     = (test == "scan");
    shift_start = 1'b0;
    errors      = 0;
    cycle       = 0;

    if (test == "reset") begin
      // RESET WITH CLOCKS RUNNING
      // The lanes go idle on rst_n alone, so they are checked from the first cycle.
      repeat (16) begin
        @(negedge clk);
        check_outputs("in reset");
        cycle = cycle + 1;
      end
      #(period_ns / 4) rst_n = 1'b1;

      // AFTER RELEASE
      // The first release comes at k0+3, so 200 cycles cover several empty releases.
      repeat (200) begin
        @(negedge clk);
        check_outputs("after reset");
        cycle = cycle + 1;
      end
      if (errors == 0)
        $display("RESET PASS point_valid, point_word and scan_out known for %0d cycles", cycle);
      else
        $display("RESET FAIL %0d unknown or non-idle samples", errors);
    end else begin
      // SHIFT
      @(negedge test_clk);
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

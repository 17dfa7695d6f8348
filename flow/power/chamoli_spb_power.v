// Testbench wrapper that dumps the activity of partition zone 0, or of the top's own cells, from a given time on.
`timescale 1ns/1ps
module chamoli_spb_power;

  chamoli_spb_tb bench ();

  reg [8*256-1:0] dump_file;
  real            dump_start_ns;

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file) || !$value$plusargs("dump_start_ns=%f", dump_start_ns)) begin
      $display("ERROR power run needs +dump_file and +dump_start_ns");
      $finish;
    end
    #(dump_start_ns);
    $dumpfile(dump_file);
    if ($test$plusargs("dump_top"))
      $dumpvars(2, bench.dut);
    else
      $dumpvars(0, bench.dut.u_part0);
  end

endmodule

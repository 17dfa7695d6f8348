// Testbench wrapper that dumps the whole block, the top's cells and all four partitions, from a given time on.
`timescale 1ns/1ps
module chamoli_spb_flat_power;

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
    $dumpvars(0, bench.dut);
  end

endmodule

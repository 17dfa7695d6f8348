// Flush stage of the partition and its discard count.
module spb_part_flush (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       cfg_flush,
  input  wire [7:0] port_valid,
  input  wire [3:0] queue_occupancy_0,
  input  wire [3:0] queue_occupancy_1,
  input  wire [3:0] queue_occupancy_2,
  input  wire [3:0] queue_occupancy_3,
  input  wire [3:0] write_valid,
  output reg        flush_active,    // f0+1 to f0+30
  output wire       flush_last,      // f0+30, candidate banks clear at its end
  output reg  [5:0] stat_flush
);

  // Leaf gates open in reset, because in simulation a reset low from time zero
  // acts only on clock edges.
  wire reset_active;

  assign reset_active = ~rst_n;

  // FLUSH GATE
  wire flush_clk;

  spb_clock_gate u_gate (
    .clk         (clk),
    .enable      (cfg_flush | flush_active | (|stat_flush) | reset_active),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  // FLUSH STAGE
  always @(posedge flush_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
    end else begin
      flush_active <= cfg_flush;
    end
  end

  assign flush_last = flush_active & ~cfg_flush;

  // DISCARD COUNT
  wire [3:0] port_count;
  wire [5:0] queue_count;
  wire [2:0] write_count;
  wire [5:0] discard_count;

  assign port_count = {3'd0, port_valid[0]} + {3'd0, port_valid[1]} + {3'd0, port_valid[2]} + {3'd0, port_valid[3]}
                    + {3'd0, port_valid[4]} + {3'd0, port_valid[5]} + {3'd0, port_valid[6]} + {3'd0, port_valid[7]};
  assign queue_count = {2'd0, queue_occupancy_0} + {2'd0, queue_occupancy_1}
                     + {2'd0, queue_occupancy_2} + {2'd0, queue_occupancy_3};
  assign write_count = {2'd0, write_valid[0]} + {2'd0, write_valid[1]} + {2'd0, write_valid[2]} + {2'd0, write_valid[3]};
  assign discard_count = {2'd0, port_count} + queue_count + {3'd0, write_count};

  always @(posedge flush_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_flush <= 6'd0;
    end else if (flush_active) begin
      stat_flush <= discard_count;
    end else begin
      stat_flush <= 6'd0;
    end
  end

endmodule

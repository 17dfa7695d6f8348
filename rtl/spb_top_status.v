// Saturating drop counters by cause, read by the status word.
module spb_top_status (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [7:0]  reserved_drop,      // check cycle e
  input  wire [7:0]  late_drop,
  input  wire [7:0]  early_drop,
  input  wire [7:0]  flush_drop,
  input  wire [15:0] partition_queue,    // 4 bits per partition, cycle e+1
  input  wire [15:0] partition_row,
  input  wire [15:0] partition_band,
  input  wire [23:0] partition_flush,    // 6 bits per partition
  input  wire [3:0]  overflow,           // cycle R+20 for a drop in R+19
  input  wire [3:0]  select_index,
  output wire [15:0] select_count
);

  localparam COUNTERS = 9;

  reg  [7:0]   reserved_flag;
  reg  [7:0]   late_flag;
  reg  [7:0]   early_flag;
  reg  [7:0]   flush_flag;
  reg  [71:0]  increment;        // 8 bits per counter
  wire [71:0]  increment_next;
  wire [143:0] counter;          // 16 bits per counter

  function [3:0] count_ones;
    input [7:0] bits;
    integer index;
    begin
      count_ones = 4'd0;
      for (index = 0; index < 8; index = index + 1) begin
        count_ones = count_ones + {3'd0, bits[index]};
      end
    end
  endfunction

  function [7:0] partition_sum;
    input [5:0] first;
    input [5:0] second;
    input [5:0] third;
    input [5:0] fourth;
    begin
      partition_sum = {2'd0, first} + {2'd0, second} + {2'd0, third} + {2'd0, fourth};
    end
  endfunction

  // CHECK DROPS
  // The drop flags are registered before they are counted, because the window check that
  // raises them already takes most of the check cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_flag <= 8'd0;
      late_flag <= 8'd0;
      early_flag <= 8'd0;
      flush_flag <= 8'd0;
    end else begin
      reserved_flag <= reserved_drop;
      late_flag <= late_drop;
      early_flag <= early_drop;
      flush_flag <= flush_drop;
    end
  end

  // INCREMENTS
  // Every cause reaches this stage in e+1, so every drop lands at e+3
  assign increment_next[7:0] = {4'd0, count_ones(reserved_flag)};
  assign increment_next[15:8] = {4'd0, count_ones(late_flag)};
  assign increment_next[23:16] = {4'd0, count_ones(early_flag)};
  assign increment_next[31:24] = {4'd0, count_ones(flush_flag)};
  assign increment_next[39:32] = partition_sum({2'd0, partition_queue[3:0]}, {2'd0, partition_queue[7:4]}, {2'd0, partition_queue[11:8]}, {2'd0, partition_queue[15:12]});
  assign increment_next[47:40] = partition_sum({2'd0, partition_row[3:0]}, {2'd0, partition_row[7:4]}, {2'd0, partition_row[11:8]}, {2'd0, partition_row[15:12]});
  assign increment_next[55:48] = partition_sum({2'd0, partition_band[3:0]}, {2'd0, partition_band[7:4]}, {2'd0, partition_band[11:8]}, {2'd0, partition_band[15:12]});
  assign increment_next[63:56] = partition_sum(partition_flush[5:0], partition_flush[11:6], partition_flush[17:12], partition_flush[23:18]);
  assign increment_next[71:64] = {4'd0, overflow};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= 72'd0;
    end else begin
      increment <= increment_next;
    end
  end

  // COUNTERS
  genvar cause;
  generate
    for (cause = 0; cause < COUNTERS; cause = cause + 1) begin : saturating
      reg  [15:0] value;
      wire [16:0] sum = {1'b0, value} + {9'd0, increment[8*cause +: 8]};

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 16'd0;
        end else if (sum[16]) begin
          value <= 16'hffff;
        end else begin
          value <= sum[15:0];
        end
      end

      assign counter[16*cause +: 16] = value;
    end
  endgenerate

  // READ
  // Indices 9 to 15 read as zero
  assign select_count = (select_index < COUNTERS) ? counter[16*select_index +: 16] : 16'd0;

endmodule

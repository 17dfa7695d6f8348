// Hit counts per pair and crossing row, with queue admission and slot choice.
module spb_part_hit_counts (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   hit_valid,        // pins
  input  wire [7:0]   port_valid,
  input  wire [255:0] port_hit,
  input  wire [255:0] hit_word,         // pins, a cycle ahead of port_hit
  input  wire [15:0]  queue_occupancy,  // 4 bits per pair
  input  wire         flush_active,
  input  wire         flush_clear,      // counts read zero from the next cycle
  input  wire         lookup_enable,
  input  wire [6:0]   lookup_row,
  output wire [7:0]   enter,
  output wire [15:0]  slot,             // 2 bits per plane
  output wire [11:0]  slot_valid,       // 3 per pair, slot order
  output reg  [3:0]   stat_queue,
  output reg  [3:0]   stat_row,
  output reg  [3:0]   stat_band,
  output wire         counts_busy
);

  // Leaf gates open in reset, because in simulation a reset low from time zero
  // acts only on clock edges.
  wire reset_active;

  assign reset_active = ~rst_n;

  // SLOT CHOICE
  // Result is {taken, slot, own after, band after, band dropped, own dropped}.
  function [8:0] take_slot;
    input [1:0] own;
    input [1:0] band;
    input       is_band;
    reg   [2:0] used;
    begin
      used = {1'b0, own} + {1'b0, band};
      if (used < 3'd3) begin
        if (is_band) begin
          take_slot = {1'b1, 2'd2 - band, own, band + 2'd1, 2'b00};
        end else begin
          take_slot = {1'b1, own, own + 2'd1, band, 2'b00};
        end
      end else if (!is_band && band != 2'd0) begin
        take_slot = {1'b1, own, own + 2'd1, band - 2'd1, 2'b10};
      end else if (is_band) begin
        take_slot = {1'b0, 2'd0, own, band, 2'b10};
      end else begin
        take_slot = {1'b0, 2'd0, own, band, 2'b01};
      end
    end
  endfunction

  wire [7:0] queue_drop;
  wire [7:0] row_drop;
  wire [7:0] band_drop;
  wire [3:0] pair_busy;

  // LAST CLEAR
  // The counts are read a cycle ahead from the pins, so the clears of the
  // edge in between are applied to what was read.
  reg       cleared_all;
  reg       cleared_one;
  reg [6:0] cleared_row;
  wire      cleared_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared_all <= 1'b0;
      cleared_one <= 1'b0;
    end else begin
      cleared_all <= flush_clear;
      cleared_one <= lookup_enable;
    end
  end

  spb_clock_gate u_cleared_gate (
    .clk         (clk),
    .enable      (lookup_enable | reset_active),
    .test_enable (scan_en),
    .gated_clk   (cleared_clk)
  );

  always @(posedge cleared_clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared_row <= 7'd0;
    end else begin
      cleared_row <= lookup_row;
    end
  end

  genvar pair;
  genvar group;
  genvar row;
  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
      localparam TILTED = (pair >= 2);

      wire [31:0] hit_0;
      wire [31:0] hit_1;
      wire [6:0]  row_0;
      wire [6:0]  row_1;
      wire        is_band_0;
      wire        is_band_1;
      wire [3:0]  occupancy;

      assign hit_0 = port_hit[64*pair+31:64*pair];
      assign hit_1 = port_hit[64*pair+63:64*pair+32];
      assign row_0 = hit_0[24:18];
      assign row_1 = hit_1[24:18];
      assign is_band_0 = TILTED ? hit_0[31] : 1'b0;
      assign is_band_1 = TILTED ? hit_1[31] : 1'b0;
      assign occupancy = queue_occupancy[4*pair+3:4*pair];

      // COUNT STORAGE
      // Horizontal pairs keep their count in own_count and never set band_count.
      wire [255:0] own_count;
      wire [255:0] band_count;

      // EARLY READ
      // Both rows are read from the pins and registered with the port
      // registers, to keep the row multiplexers out of the admission cycle.
      wire [6:0] pin_row_0;
      wire [6:0] pin_row_1;
      reg  [3:0] early_count_0;                 // own, band
      reg  [3:0] early_count_1;
      reg  [6:0] written_row_0;
      reg  [6:0] written_row_1;
      reg        written_0;
      reg        written_1;
      reg  [3:0] written_count_0;
      reg  [3:0] written_count_1;

      assign pin_row_0 = hit_word[64*pair+24:64*pair+18];
      assign pin_row_1 = hit_word[64*pair+56:64*pair+50];

      // COUNTS SEEN IN THE ADMISSION CYCLE
      // Clears and writes of the last edge take priority as in the rows.
      wire       cleared_0;
      wire       cleared_1;
      wire [3:0] seen_0;
      wire [3:0] seen_1;

      assign cleared_0 = cleared_all | (cleared_one & (row_0 == cleared_row));
      assign cleared_1 = cleared_all | (cleared_one & (row_1 == cleared_row));
      assign seen_0 = cleared_0 ? 4'd0
                    : (written_1 & (row_0 == written_row_1)) ? written_count_1
                    : (written_0 & (row_0 == written_row_0)) ? written_count_0
                    : early_count_0;
      assign seen_1 = cleared_1 ? 4'd0
                    : (written_1 & (row_1 == written_row_1)) ? written_count_1
                    : (written_0 & (row_1 == written_row_0)) ? written_count_0
                    : early_count_1;

      // QUEUE ADMISSION, FIRST WORD
      wire       live_0;
      wire       space_0;
      wire [8:0] choice_0;
      wire       enter_0;

      assign live_0 = port_valid[2*pair] & ~flush_active;
      assign space_0 = (occupancy < 4'd8);
      assign choice_0 = take_slot(seen_0[3:2], seen_0[1:0], is_band_0);
      assign enter_0 = live_0 & space_0 & choice_0[8];

      // QUEUE ADMISSION, SECOND WORD
      // The second word sees the row as the first word left it.
      wire       live_1;
      wire       space_1;
      wire       same_row;
      wire [1:0] own_seen_1;
      wire [1:0] band_seen_1;
      wire [8:0] choice_1;
      wire       enter_1;

      assign live_1 = port_valid[2*pair+1] & ~flush_active;
      assign space_1 = ((occupancy + {3'd0, enter_0}) < 4'd8);
      assign same_row = enter_0 & (row_1 == row_0);
      assign own_seen_1 = same_row ? choice_0[5:4] : seen_1[3:2];
      assign band_seen_1 = same_row ? choice_0[3:2] : seen_1[1:0];
      assign choice_1 = take_slot(own_seen_1, band_seen_1, is_band_1);
      assign enter_1 = live_1 & space_1 & choice_1[8];

      // ROW WRITE DATA
      // A live word rewrites its row even when it is dropped, with the row
      // unchanged, so the row selects do not wait for the queue and slot
      // decision.
      wire [3:0] row_value_0;
      wire [3:0] row_value_1;

      assign row_value_0 = space_0 ? choice_0[5:2] : seen_0;
      assign row_value_1 = space_1 ? choice_1[5:2] : {own_seen_1, band_seen_1};

      // BOOKKEEPING GATE
      // Open from the pins' cycle until the written flags have fallen again.
      wire pair_clk;

      spb_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (hit_valid[2*pair] | hit_valid[2*pair+1] | port_valid[2*pair] | port_valid[2*pair+1]
                      | written_0 | written_1 | reset_active),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
      );

      always @(posedge pair_clk or negedge rst_n) begin
        if (!rst_n) begin
          early_count_0   <= 4'd0;
          early_count_1   <= 4'd0;
          written_row_0   <= 7'd0;
          written_row_1   <= 7'd0;
          written_0       <= 1'b0;
          written_1       <= 1'b0;
          written_count_0 <= 4'd0;
          written_count_1 <= 4'd0;
        end else begin
          early_count_0   <= {own_count[2*pin_row_0+:2], band_count[2*pin_row_0+:2]};
          early_count_1   <= {own_count[2*pin_row_1+:2], band_count[2*pin_row_1+:2]};
          written_row_0   <= row_0;
          written_row_1   <= row_1;
          written_0       <= live_0;
          written_1       <= live_1;
          written_count_0 <= row_value_0;
          written_count_1 <= row_value_1;
        end
      end

      assign enter[2*pair] = enter_0;
      assign enter[2*pair+1] = enter_1;
      assign slot[4*pair+1:4*pair] = choice_0[7:6];
      assign slot[4*pair+3:4*pair+2] = choice_1[7:6];

      // DROP CAUSES
      assign queue_drop[2*pair] = live_0 & ~space_0;
      assign queue_drop[2*pair+1] = live_1 & ~space_1;
      assign row_drop[2*pair] = live_0 & space_0 & choice_0[0];
      assign row_drop[2*pair+1] = live_1 & space_1 & choice_1[0];
      assign band_drop[2*pair] = live_0 & space_0 & choice_0[1];
      assign band_drop[2*pair+1] = live_1 & space_1 & choice_1[1];

      // ROW GROUPS
      // Each group gate opens when one of its 16 row gates would, so the
      // row gates sit behind it and leave the main clock tree.
      wire [127:0] row_enable;
      wire [7:0]   group_clk;

      for (group = 0; group < 8; group = group + 1) begin : g_group
        spb_clock_gate u_gate (
          .clk         (clk),
          .enable      ((|row_enable[16*group+15:16*group]) | reset_active),
          .test_enable (scan_en),
          .gated_clk   (group_clk[group])
        );
      end

      // ROWS
      // Every row has its own clock gate, so a row that is not written
      // needs no hold path. An empty row is not clocked for its clear.
      for (row = 0; row < 128; row = row + 1) begin : g_row
        localparam [31:0] ROW = row;

        wire       write_0;
        wire       write_1;
        wire       clear;
        wire       row_clk;
        reg  [1:0] own;

        assign write_0 = live_0 & (row_0 == ROW[6:0]);
        assign write_1 = live_1 & (row_1 == ROW[6:0]);
        assign clear = flush_clear | (lookup_enable & (lookup_row == ROW[6:0]));
        assign row_enable[row] = (clear & ((|own_count[2*row+1:2*row]) | (|band_count[2*row+1:2*row])))
                               | write_0 | write_1 | reset_active;

        spb_clock_gate u_gate (
          .clk         (group_clk[row/16]),
          .enable      (row_enable[row]),
          .test_enable (scan_en),
          .gated_clk   (row_clk)
        );

        always @(posedge row_clk or negedge rst_n) begin
          if (!rst_n) begin
            own <= 2'd0;
          end else if (clear) begin
            own <= 2'd0;
          end else if (write_1) begin
            own <= row_value_1[3:2];
          end else begin
            own <= row_value_0[3:2];
          end
        end

        assign own_count[2*row+1:2*row] = own;

        if (TILTED) begin : g_band
          reg [1:0] band;

          always @(posedge row_clk or negedge rst_n) begin
            if (!rst_n) begin
              band <= 2'd0;
            end else if (clear) begin
              band <= 2'd0;
            end else if (write_1) begin
              band <= row_value_1[1:0];
            end else begin
              band <= row_value_0[1:0];
            end
          end

          assign band_count[2*row+1:2*row] = band;
        end else begin : g_no_band
          assign band_count[2*row+1:2*row] = 2'd0;
        end
      end

      // RELEASE LOOKUP
      wire [1:0] own_lookup;
      wire [1:0] band_lookup;

      assign own_lookup = own_count[2*lookup_row+:2];
      assign band_lookup = band_count[2*lookup_row+:2];
      assign slot_valid[3*pair]   = (own_lookup > 2'd0) | (band_lookup == 2'd3);
      assign slot_valid[3*pair+1] = (own_lookup > 2'd1) | (band_lookup >= 2'd2);
      assign slot_valid[3*pair+2] = (own_lookup > 2'd2) | (band_lookup >= 2'd1);

      assign pair_busy[pair] = (|own_count) | (|band_count);
    end
  endgenerate

  assign counts_busy = |pair_busy;

  // DROP COUNTS
  function [3:0] count_ones;
    input [7:0] flags;
    integer     index;
    begin
      count_ones = 4'd0;
      for (index = 0; index < 8; index = index + 1) begin
        count_ones = count_ones + {3'd0, flags[index]};
      end
    end
  endfunction

  wire [3:0] queue_drops;
  wire [3:0] row_drops;
  wire [3:0] band_drops;

  assign queue_drops = count_ones(queue_drop);
  assign row_drops = count_ones(row_drop);
  assign band_drops = count_ones(band_drop);

  wire stat_clk;

  spb_clock_gate u_stat_gate (
    .clk         (clk),
    .enable      ((|port_valid) | (|stat_queue) | (|stat_row) | (|stat_band) | reset_active),
    .test_enable (scan_en),
    .gated_clk   (stat_clk)
  );

  always @(posedge stat_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_queue <= 4'd0;
      stat_row   <= 4'd0;
      stat_band  <= 4'd0;
    end else begin
      stat_queue <= queue_drops;
      stat_row   <= row_drops;
      stat_band  <= band_drops;
    end
  end

endmodule

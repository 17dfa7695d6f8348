// Eight-word write queue and write register of one SRAM pair.
module spb_part_write_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        flush_active,
  input  wire        enter_0,
  input  wire [31:0] hit_0,
  input  wire [1:0]  slot_0,
  input  wire        enter_1,
  input  wire [31:0] hit_1,
  input  wire [1:0]  slot_1,
  output reg  [3:0]  occupancy,
  output reg         write_enable,
  output reg  [8:0]  write_address,
  output reg  [31:0] write_data
);

  // Leaf gates open in reset, because in simulation a reset low from time zero
  // acts only on clock edges.
  wire reset_active;

  assign reset_active = ~rst_n;

  // POINTERS
  reg  [2:0] head;
  wire [2:0] tail_0;
  wire [2:0] tail_1;
  wire       pop;
  wire [3:0] occupancy_next;

  assign tail_0 = head + occupancy[2:0];
  assign tail_1 = tail_0 + {2'd0, enter_0};
  assign pop = (occupancy != 4'd0) & ~flush_active;
  assign occupancy_next = occupancy + {3'd0, enter_0} + {3'd0, enter_1} - {3'd0, pop};

  // An empty queue with no write in flight keeps its state. The entry and
  // write gates sit behind this gate.
  wire pointer_clk;

  spb_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (enter_0 | enter_1 | (occupancy != 4'd0) | write_enable | flush_active | reset_active),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      head      <= 3'd0;
      occupancy <= 4'd0;
    end else if (flush_active) begin
      head      <= 3'd0;
      occupancy <= 4'd0;
    end else begin
      head      <= head + {2'd0, pop};
      occupancy <= occupancy_next;
    end
  end

  // STORAGE
  wire [33:0] entry [0:7];

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_entry
      wire        take_0;
      wire        take_1;
      wire        entry_clk;
      reg  [33:0] stored;

      assign take_0 = enter_0 & (tail_0 == index);
      assign take_1 = enter_1 & (tail_1 == index);

      spb_clock_gate u_gate (
        .clk         (pointer_clk),
        .enable      (take_0 | take_1 | reset_active),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored <= 34'd0;
        end else if (take_0) begin
          stored <= {slot_0, hit_0};
        end else begin
          stored <= {slot_1, hit_1};
        end
      end

      assign entry[index] = stored;
    end
  endgenerate

  // WRITE REGISTER
  wire [33:0] oldest;
  wire        write_clk;

  assign oldest = entry[head];

  always @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= pop;
    end
  end

  spb_clock_gate u_write_gate (
    .clk         (pointer_clk),
    .enable      (pop | reset_active),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 9'd0;
      write_data    <= 32'd0;
    end else begin
      write_address <= {oldest[24:18], oldest[33:32]};
      write_data    <= oldest[31:0];
    end
  end

endmodule

// Candidate bank of tilted hits, loaded once per release.
module spb_part_candidate_bank #(
  parameter HALF = 4                        // entries per tilted family
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire [1:0]          capture_valid,   // U, V
  input  wire [63:0]         capture_data,
  input  wire                bank_prepare,    // R+5
  input  wire                bank_load,       // R+6, the bank is loaded at its end
  input  wire [11:0]         bank_crossing,
  input  wire                bank_clear,
  output wire [2*HALF-1:0]   entry_valid,     // U entries first, then V
  output wire [28*HALF-1:0]  entry_strip,
  output wire [8*HALF-1:0]   entry_charge,
  output wire                bank_busy
);

  localparam ITEMS = 3 + HALF;
  localparam ENTRY = 20;                      // valid, copy, strip, charge

  // Leaf gates open in reset, because in simulation a reset low from time zero
  // acts only on clock edges.
  wire reset_active;

  assign reset_active = ~rst_n;

  // SLOT DELAY
  // Slots 0 and 1 wait here so that all three slots are at hand in R+6.
  reg  [1:0]  delay_valid_1;
  reg  [1:0]  delay_valid_2;
  reg  [35:0] delay_hit_1;
  reg  [35:0] delay_hit_2;
  wire        delay_clk_1;
  wire        delay_clk_2;
  wire        delay_valid_clk;
  wire [35:0] capture_hit;

  assign capture_hit = {capture_data[49:32], capture_data[17:0]};

  // The slot delay gates sit behind this one.
  spb_clock_gate u_delay_valid_gate (
    .clk         (clk),
    .enable      ((|capture_valid) | (|delay_valid_1) | (|delay_valid_2) | reset_active),
    .test_enable (scan_en),
    .gated_clk   (delay_valid_clk)
  );

  always @(posedge delay_valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid_1 <= 2'd0;
      delay_valid_2 <= 2'd0;
    end else begin
      delay_valid_1 <= capture_valid;
      delay_valid_2 <= delay_valid_1;
    end
  end

  spb_clock_gate u_delay_gate_1 (
    .clk         (delay_valid_clk),
    .enable      ((|capture_valid) | reset_active),
    .test_enable (scan_en),
    .gated_clk   (delay_clk_1)
  );

  spb_clock_gate u_delay_gate_2 (
    .clk         (delay_valid_clk),
    .enable      ((|delay_valid_1) | reset_active),
    .test_enable (scan_en),
    .gated_clk   (delay_clk_2)
  );

  always @(posedge delay_clk_1 or negedge rst_n) begin
    if (!rst_n) begin
      delay_hit_1 <= 36'd0;
    end else begin
      delay_hit_1 <= capture_hit;
    end
  end

  always @(posedge delay_clk_2 or negedge rst_n) begin
    if (!rst_n) begin
      delay_hit_2 <= 36'd0;
    end else begin
      delay_hit_2 <= delay_hit_1;
    end
  end

  // BANK STATE
  // The bank keeps the crossing it was loaded for. An entry copied from the
  // previous crossing is marked, and its crossing is one less.
  wire [2*HALF*ENTRY-1:0] last_bank;
  wire [11:0]             last_crossing;
  wire [2*HALF*ENTRY-1:0] next_bank;
  wire [1:0]              family_any;
  reg                     own_previous;
  reg                     copy_previous;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_previous  <= 1'b0;
      copy_previous <= 1'b0;
    end else if (bank_prepare) begin
      own_previous  <= (last_crossing == bank_crossing - 12'd1);
      copy_previous <= (last_crossing == bank_crossing);
    end
  end

  // FILL ORDER
  // Own slots in slot order, then the last bank's entries of the previous
  // crossing in their order, and the first HALF of them are kept.
  genvar family;
  generate
    for (family = 0; family < 2; family = family + 1) begin : g_family
      reg [ITEMS-1:0]       item_valid;
      reg [ITEMS*19-1:0]    item_hit;            // copy, strip, charge
      reg [HALF*ENTRY-1:0]  filled;
      reg [3:0]             position;
      integer               item;
      integer               fill;
      integer               place;

      always @* begin
        item_valid[0] = delay_valid_2[family];
        item_valid[1] = delay_valid_1[family];
        item_valid[2] = capture_valid[family];
        item_hit[18:0]  = {1'b0, delay_hit_2[18*family+:18]};
        item_hit[37:19] = {1'b0, delay_hit_1[18*family+:18]};
        item_hit[56:38] = {1'b0, capture_hit[18*family+:18]};
        for (item = 0; item < HALF; item = item + 1) begin
          item_valid[3+item] = last_bank[ENTRY*(HALF*family+item)+19]
                             & (last_bank[ENTRY*(HALF*family+item)+18] ? copy_previous : own_previous);
          item_hit[19*(3+item)+:19] = {1'b1, last_bank[ENTRY*(HALF*family+item)+:18]};
        end
      end

      always @* begin
        filled = {HALF*ENTRY{1'b0}};
        position = 4'd0;
        for (fill = 0; fill < ITEMS; fill = fill + 1) begin
          for (place = 0; place < HALF; place = place + 1) begin
            if (item_valid[fill] && {28'd0, position} == place) begin
              filled[ENTRY*place+:ENTRY] = {1'b1, item_hit[19*fill+:19]};
            end
          end
          position = position + {3'd0, item_valid[fill]};
        end
      end

      assign next_bank[ENTRY*HALF*family+:ENTRY*HALF] = filled;
      assign family_any[family] = |item_valid;
    end
  endgenerate

  // BANK REGISTER
  // One bank is enough, because a crossing's entries are read only in R+7
  // to R+9 and the next load comes at the end of R+9 at the earliest. The
  // slot delay above serves as the loading side.
  // Valids and entries have their own gates. An empty set clocks only the
  // valids, and not even those when the bank is already empty.
  wire                   next_any;
  wire                   valid_clk;
  wire                   entry_clk;
  reg  [2*HALF-1:0]      stored_valid;
  reg  [2*HALF*19-1:0]   stored_entry;        // copy, strip, charge
  reg  [11:0]            stored_crossing;
  wire [2*HALF-1:0]      next_valid;
  wire [2*HALF*19-1:0]   next_entry;

  assign next_any = |family_any;

  spb_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      ((bank_load & (next_any | (|stored_valid))) | bank_clear | reset_active),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  spb_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      ((bank_load & next_any) | reset_active),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_valid <= {2*HALF{1'b0}};
    end else if (bank_clear) begin
      stored_valid <= {2*HALF{1'b0}};
    end else begin
      stored_valid <= next_valid;
    end
  end

  always @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_entry    <= {2*HALF*19{1'b0}};
      stored_crossing <= 12'd0;
    end else begin
      stored_entry    <= next_entry;
      stored_crossing <= bank_crossing;
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 2*HALF; slot = slot + 1) begin : g_stored
      assign next_valid[slot] = next_bank[ENTRY*slot+19];
      assign next_entry[19*slot+18:19*slot] = next_bank[ENTRY*slot+18:ENTRY*slot];
      assign last_bank[ENTRY*slot+19] = stored_valid[slot];
      assign last_bank[ENTRY*slot+18:ENTRY*slot] = stored_entry[19*slot+18:19*slot];
    end
  endgenerate

  assign last_crossing = stored_crossing;

  // ENTRIES OF THE CROSSING IN PAIRING
  generate
    for (slot = 0; slot < 2*HALF; slot = slot + 1) begin : g_out
      assign entry_valid[slot] = last_bank[ENTRY*slot+19];
      assign entry_strip[14*slot+13:14*slot] = last_bank[ENTRY*slot+17:ENTRY*slot+4];
      assign entry_charge[4*slot+3:4*slot] = last_bank[ENTRY*slot+3:ENTRY*slot];
    end
  endgenerate

  assign bank_busy = (|delay_valid_1) | (|delay_valid_2) | (|entry_valid);

endmodule

// Crossing counter, release strobe with its snapshot, and the flush window.
module spb_top_timer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sync_request,
  input  wire [11:0] sync_value,
  input  wire        flush_request,
  input  wire [6:0]  release_delay,
  input  wire [4:0]  half_width_next,
  input  wire [7:0]  tolerance_next,
  input  wire [3:0]  merge_radial_next,
  input  wire [7:0]  merge_x_next,
  output reg  [11:0] crossing_counter,
  output reg  [11:0] window_base,       // n - D, for the window check
  output reg         flush,
  output reg         release_valid,
  output reg  [11:0] release_crossing,
  output reg  [4:0]  release_half_width,
  output reg  [7:0]  release_tolerance,
  output reg  [3:0]  release_merge_radial,
  output reg  [7:0]  release_merge_x
);

  localparam [1:0] LAST_PHASE = 2'd2;
  localparam [4:0] FLUSH_LENGTH = 5'd30;
  localparam [11:0] RESET_WINDOW_BASE = 12'd4080;   // crossing 0 less the reset release delay

  reg  [1:0]  phase;
  reg  [4:0]  flush_remaining;  // flush cycles left, this one included
  wire [1:0]  phase_next;
  wire [11:0] counter_next;
  wire [4:0]  remaining_next;
  wire        flush_next;
  wire [11:0] base_next;
  wire        release_next;

  // COUNTER AND PHASE
  assign phase_next = (sync_request || (phase == LAST_PHASE)) ? 2'd0 : phase + 2'd1;
  assign counter_next = sync_request ? sync_value : crossing_counter + {11'd0, phase == LAST_PHASE};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      crossing_counter <= 12'd0;
    end else begin
      phase <= phase_next;
      crossing_counter <= counter_next;
    end
  end

  // FLUSH WINDOW
  assign remaining_next = flush_request ? FLUSH_LENGTH : flush_remaining - {4'd0, flush_remaining != 5'd0};
  assign flush_next = remaining_next != 5'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_remaining <= 5'd0;
      flush <= 1'b0;
    end else begin
      flush_remaining <= remaining_next;
      flush <= flush_next;
    end
  end

  // WINDOW BASE
  // The base is formed from registers alone, to keep the configuration decode off this path. After
  // a sync or a write of D it is one cycle late, but that cycle lies in the flush, where every hit
  // is dropped whatever its offset.
  assign base_next = crossing_counter + {11'd0, phase == LAST_PHASE} - {5'd0, release_delay};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_base <= RESET_WINDOW_BASE;
    end else begin
      window_base <= base_next;
    end
  end

  // RELEASE
  // The reset state is phase 0, so the first release falls three cycles after reset ends. A sync or
  // a write of D always starts a flush, so a release never sees either, and the released crossing
  // is the next cycle's window base.
  assign release_next = (phase == LAST_PHASE) && !flush_request && (flush_remaining < 5'd2);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= release_next;
    end
  end

  // The snapshot takes the values that the configuration registers hold in the release cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_crossing <= 12'd0;
      release_half_width <= 5'd16;
      release_tolerance <= 8'd40;
      release_merge_radial <= 4'd2;
      release_merge_x <= 8'd40;
    end else if (release_next) begin
      release_crossing <= base_next;
      release_half_width <= half_width_next;
      release_tolerance <= tolerance_next;
      release_merge_radial <= merge_radial_next;
      release_merge_x <= merge_x_next;
    end
  end

endmodule

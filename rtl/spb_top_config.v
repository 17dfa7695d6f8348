// Configuration registers and commands, applied in plane order.
module spb_top_config (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [7:0]   check_valid,
  input  wire [255:0] check_word,
  output reg  [6:0]   release_delay,
  output reg  [6:0]   release_delay_next,
  output reg  [4:0]   half_width_next,
  output reg  [7:0]   tolerance_next,
  output reg  [3:0]   merge_radial_next,
  output reg  [7:0]   merge_x_next,
  output reg          sync_request,
  output reg  [11:0]  sync_value,
  output reg          flush_request,
  output reg          status_request,
  output reg  [3:0]   status_index
);

  localparam [1:0] KIND_CONFIGURATION = 2'b10;

  localparam [5:0] ADDRESS_RELEASE_DELAY = 6'h01;
  localparam [5:0] ADDRESS_HALF_WIDTH = 6'h02;
  localparam [5:0] ADDRESS_TOLERANCE = 6'h03;
  localparam [5:0] ADDRESS_MERGE_RADIAL = 6'h04;
  localparam [5:0] ADDRESS_MERGE_X = 6'h05;
  localparam [5:0] ADDRESS_SYNC = 6'h10;
  localparam [5:0] ADDRESS_STATUS_REQUEST = 6'h11;

  localparam [6:0] RESET_RELEASE_DELAY = 7'd16;
  localparam [4:0] RESET_HALF_WIDTH = 5'd16;
  localparam [7:0] RESET_TOLERANCE = 8'd40;
  localparam [3:0] RESET_MERGE_RADIAL = 4'd2;
  localparam [7:0] RESET_MERGE_X = 8'd40;
  localparam [6:0] MINIMUM_RELEASE_DELAY = 7'd6;

  reg [4:0] half_width;
  reg [7:0] tolerance;
  reg [3:0] merge_radial;
  reg [7:0] merge_x;

  integer plane;
  reg [31:0] word;
  reg [5:0]  address;
  reg [23:0] value;

  // DECODE
  // Later planes overwrite earlier ones, so the highest plane wins on a shared register
  always @* begin
    release_delay_next = release_delay;
    half_width_next = half_width;
    tolerance_next = tolerance;
    merge_radial_next = merge_radial;
    merge_x_next = merge_x;
    sync_request = 1'b0;
    sync_value = 12'd0;
    flush_request = 1'b0;
    status_request = 1'b0;
    status_index = 4'd0;
    word = 32'd0;
    address = 6'd0;
    value = 24'd0;

    for (plane = 0; plane < 8; plane = plane + 1) begin
      word = check_word[32*plane +: 32];
      address = word[29:24];
      value = word[23:0];

      if (check_valid[plane] && (word[31:30] == KIND_CONFIGURATION)) begin
        case (address)
          ADDRESS_RELEASE_DELAY: begin
            if (value[6:0] < MINIMUM_RELEASE_DELAY) begin
              release_delay_next = MINIMUM_RELEASE_DELAY;
            end else begin
              release_delay_next = value[6:0];
            end
            flush_request = 1'b1;
          end
          ADDRESS_HALF_WIDTH: begin
            half_width_next = value[4:0];
          end
          ADDRESS_TOLERANCE: begin
            tolerance_next = value[7:0];
          end
          ADDRESS_MERGE_RADIAL: begin
            merge_radial_next = value[3:0];
          end
          ADDRESS_MERGE_X: begin
            merge_x_next = value[7:0];
          end
          ADDRESS_SYNC: begin
            sync_request = 1'b1;
            sync_value = value[11:0];
            flush_request = 1'b1;
          end
          ADDRESS_STATUS_REQUEST: begin
            status_request = 1'b1;
            status_index = value[3:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_delay <= RESET_RELEASE_DELAY;
      half_width <= RESET_HALF_WIDTH;
      tolerance <= RESET_TOLERANCE;
      merge_radial <= RESET_MERGE_RADIAL;
      merge_x <= RESET_MERGE_X;
    end else begin
      release_delay <= release_delay_next;
      half_width <= half_width_next;
      tolerance <= tolerance_next;
      merge_radial <= merge_radial_next;
      merge_x <= merge_x_next;
    end
  end

endmodule

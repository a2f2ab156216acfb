// Vectoring CORDIC that turns a 45-bit pair sum into a 16-bit phase.
module srs_cordic (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        in_valid,
  input  wire        in_second,
  input  wire [44:0] in_re,
  input  wire [44:0] in_im,

  output wire        out_valid,
  output wire        out_second,
  output wire [15:0] out_phase
);

  // NORMALIZE, SHIFT SEARCH
  reg        search_valid;
  reg        search_second;
  reg [44:0] search_re;
  reg [44:0] search_im;
  reg [4:0]  search_shift;

  // Bit i differs from bit i+1 in either part, for i = 22 to 43
  wire [21:0] sign_change = (in_re[43:22] ^ in_re[44:23]) | (in_im[43:22] ^ in_im[44:23]);

  function [4:0] smallest_shift;
    input [21:0] change;
    integer i;
    begin
      smallest_shift = 5'd0;
      for (i = 0; i < 22; i = i + 1)
        if (change[i])
          smallest_shift = i[4:0] + 5'd1;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n)
      search_valid <= 1'b0;
    else if (in_valid | search_valid)
      search_valid <= in_valid;
  end

  always @(posedge clk) begin
    if (in_valid) begin
      search_second <= in_second;
      search_re <= in_re;
      search_im <= in_im;
      search_shift <= smallest_shift(sign_change);
    end
  end

  // NORMALIZE, SHIFT AND PRE-ROTATE
  reg         start_valid;
  reg         start_second;
  reg  [25:0] start_x;
  reg  [25:0] start_y;
  reg         start_half_turn;

  function [25:0] shift_down;
    input [44:0] value;
    input [4:0]  amount;
    reg signed [44:0] shifted;
    begin
      shifted = value;
      shifted = shifted >>> amount;
      shift_down = shifted[25:0];
    end
  endfunction

  wire [25:0] normal_x = shift_down(search_re, search_shift);
  wire [25:0] normal_y = shift_down(search_im, search_shift);

  always @(posedge clk) begin
    if (!rst_n)
      start_valid <= 1'b0;
    else if (search_valid | start_valid)
      start_valid <= search_valid;
  end

  always @(posedge clk) begin
    if (search_valid) begin
      start_second <= search_second;
      if (normal_x[25]) begin
        start_x <= 26'd0 - normal_x;
        start_y <= 26'd0 - normal_y;
        start_half_turn <= 1'b1;
      end else begin
        start_x <= normal_x;
        start_y <= normal_y;
        start_half_turn <= 1'b0;
      end
    end
  end

  // ITERATIONS, TWO A STAGE
  reg  [7:0]   stage_valid;
  reg  [7:0]   stage_second;
  reg  [181:0] stage_x;                    // the last stage keeps only z
  reg  [181:0] stage_y;
  reg  [7:0]   head_directions;            // stages 0 and 1 keep their directions, not z
  reg  [89:0]  stage_z;                    // stages 2 to 7 without bit 0

  function [15:0] arctangent;
    input [3:0] i;
    begin
      case (i)
        4'd0:    arctangent = 16'd8192;
        4'd1:    arctangent = 16'd4836;
        4'd2:    arctangent = 16'd2555;
        4'd3:    arctangent = 16'd1297;
        4'd4:    arctangent = 16'd651;
        4'd5:    arctangent = 16'd326;
        4'd6:    arctangent = 16'd163;
        4'd7:    arctangent = 16'd81;
        4'd8:    arctangent = 16'd41;
        4'd9:    arctangent = 16'd20;
        4'd10:   arctangent = 16'd10;
        4'd11:   arctangent = 16'd5;
        4'd12:   arctangent = 16'd3;
        4'd13:   arctangent = 16'd1;
        4'd14:   arctangent = 16'd1;
        default: arctangent = 16'd0;
      endcase
    end
  endfunction

  // The first two stages keep the pre-rotation and their four directions instead of z, and stage 2
  // forms z from them. Before stage 2, z takes only 32 values, in which several bits are fixed or
  // copies of one another, and synthesis would merge their flops away.
  function [15:0] head_angle;
    input [4:0] directions;                // half turn, then steps 0 to 3, set where z decreases
    integer i;
    begin
      head_angle = {directions[4], 15'd0};
      for (i = 0; i < 4; i = i + 1)
        if (directions[3 - i])
          head_angle = head_angle - arctangent(i[3:0]);
        else
          head_angle = head_angle + arctangent(i[3:0]);
    end
  endfunction

  // Bit 0 of z is not kept, because every choice of directions gives it the parity of the angle sum
  function bit0_after;
    input [3:0] step;
    reg   [15:0] angle_sum;
    integer i;
    begin
      angle_sum = 16'd0;
      for (i = 0; i <= step; i = i + 1)
        angle_sum = angle_sum + arctangent(i[3:0]);
      bit0_after = angle_sum[0];
    end
  endfunction

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_stage
      localparam [3:0] FIRST = 2 * g;
      localparam [3:0] SECOND = 2 * g + 1;

      wire               valid_in;
      wire               second_in;
      wire signed [25:0] x0;
      wire signed [25:0] y0;
      wire               y1_negative;

      if (g == 0) begin : g_head
        assign valid_in = start_valid;
        assign second_in = start_second;
        assign x0 = start_x;
        assign y0 = start_y;
      end else begin : g_chain
        assign valid_in = stage_valid[g - 1];
        assign second_in = stage_second[g - 1];
        assign x0 = stage_x[26*(g - 1) +: 26];
        assign y0 = stage_y[26*(g - 1) +: 26];
      end

      always @(posedge clk) begin
        if (!rst_n)
          stage_valid[g] <= 1'b0;
        else if (valid_in | stage_valid[g])
          stage_valid[g] <= valid_in;
      end

      always @(posedge clk) begin
        if (valid_in)
          stage_second[g] <= second_in;
      end

      // Directions or angle
      if (g == 0) begin : g_first_directions
        always @(posedge clk) begin
          if (valid_in)
            head_directions[2:0] <= {start_half_turn, y0[25], y1_negative};
        end
      end else if (g == 1) begin : g_second_directions
        always @(posedge clk) begin
          if (valid_in)
            head_directions[7:3] <= {head_directions[2:0], y0[25], y1_negative};
        end
      end else begin : g_angle
        localparam Z_BIT0 = bit0_after(FIRST - 4'd1);

        wire [15:0] z0;

        if (g == 2) begin : g_from_directions
          assign z0 = head_angle(head_directions[7:3]);
        end else begin : g_from_stage
          assign z0 = {stage_z[15*(g - 3) +: 15], Z_BIT0};
        end

        wire [15:0] z1 = y0[25] ? z0 - arctangent(FIRST) : z0 + arctangent(FIRST);
        /* verilator lint_off UNUSEDSIGNAL */
        wire [15:0] z2 = y1_negative ? z1 - arctangent(SECOND) : z1 + arctangent(SECOND);
        /* verilator lint_on UNUSEDSIGNAL */

        always @(posedge clk) begin
          if (valid_in)
            stage_z[15*(g - 2) +: 15] <= z2[15:1];
        end
      end

      // Vector rotation
      if (g < 7) begin : g_vector
        wire signed [25:0] x1 = y0[25] ? x0 - (y0 >>> FIRST) : x0 + (y0 >>> FIRST);
        wire signed [25:0] y1 = y0[25] ? y0 + (x0 >>> FIRST) : y0 - (x0 >>> FIRST);
        wire signed [25:0] x2 = y1[25] ? x1 - (y1 >>> SECOND) : x1 + (y1 >>> SECOND);
        wire signed [25:0] y2 = y1[25] ? y1 + (x1 >>> SECOND) : y1 - (x1 >>> SECOND);

        always @(posedge clk) begin
          if (valid_in) begin
            stage_x[26*g +: 26] <= x2;
            stage_y[26*g +: 26] <= y2;
          end
        end

        assign y1_negative = y1[25];
      end else begin : g_last
        // Only the sign of y survives into the last angle step
        assign y1_negative = ((y0[25] ? y0 + (x0 >>> FIRST) : y0 - (x0 >>> FIRST)) < 26'sd0);
      end
    end
  endgenerate

  assign out_valid = stage_valid[7];
  assign out_second = stage_second[7];
  assign out_phase = {stage_z[89:75], bit0_after(4'd15)};

endmodule

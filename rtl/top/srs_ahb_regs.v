// AHB-Lite slave and register file on the fabric clock.
module srs_ahb_regs (
  input  wire         clk,
  input  wire         rst_n,

  // AHB-Lite slave
  input  wire         ahb_hsel,
  input  wire [15:2]  ahb_haddr,
  input  wire         ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hresp,

  // Values and writes for the mirror
  output wire [255:0] mirror_values,
  output reg  [15:0]  register_written,
  output reg          matrix_commit,
  output reg  [8:0]   matrix_hold_addr,
  output reg  [255:0] matrix_hold_word,
  output reg          error_clear,
  output reg  [26:0]  error_clear_mask,

  // Copies from the core
  input  wire         matrix_pending,
  input  wire         core_down,
  input  wire [16:0]  status_copy,
  input  wire [26:0]  error_copy,
  input  wire [31:0]  drops_copy,
  input  wire [15:0]  occasions_copy
);

  localparam [31:0] BLOCK_ID = 32'h5343_4501;

  // REGISTER FILE
  reg         run;
  reg [7:0]   slice_enable;
  reg [223:0] config_value;                // NUM_POS to SHIFTS, 16 bits each
  reg         config_locked;
  reg [255:0] matrix_data;
  reg [8:0]   matrix_addr;

  // DATA PHASE
  reg         phase_valid;
  reg         phase_write;
  reg [13:0]  phase_word;

  wire address_phase = ahb_hsel & ahb_htrans & ahb_hready & (ahb_hsize == 3'd2);

  always @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else if (ahb_hready) begin
      phase_valid <= address_phase;
    end
  end

  always @(posedge clk) begin
    if (address_phase) begin
      phase_write <= ahb_hwrite;
      phase_word <= ahb_haddr;
    end
  end

  // ADDRESS DECODE
  wire is_ctrl = (phase_word == 14'h001);
  wire is_slice_enable = (phase_word == 14'h002);
  wire is_error = (phase_word == 14'h004);
  wire is_config = (phase_word >= 14'h008) & (phase_word <= 14'h015);
  wire is_matrix_data = (phase_word[13:3] == 11'h008);
  wire is_matrix_addr = (phase_word == 14'h048);
  wire [3:0] config_index = phase_word[3:0] - 4'd8;

  // A matrix commit waits here while the previous word is still crossing, counting the cycle before the mirror raises its pending flag
  // A word committed while the fabric sees the core in reset is dropped, so it holds no later write
  wire commit_busy = (matrix_pending | matrix_commit) & ~core_down;
  wire hold_wait = phase_valid & phase_write & is_matrix_addr & commit_busy;
  wire write_now = phase_valid & phase_write & ~hold_wait;

  assign ahb_hreadyout = ~(hold_wait & rst_n);
  assign ahb_hresp = 1'b0;

  function [15:0] field_mask;
    input [3:0] index;
    begin
      case (index)
        4'd0:    field_mask = 16'h03FF;
        4'd1:    field_mask = 16'h0007;
        4'd10:   field_mask = 16'hFFFF;
        4'd11:   field_mask = 16'hFFFF;
        4'd12:   field_mask = 16'hFFFF;
        4'd13:   field_mask = 16'h1F1F;
        default: field_mask = 16'h01FF;
      endcase
    end
  endfunction

  // WRITES
  // Reset sits inside each load enable here and below, so synthesis can put the reset flops behind clock gates
  always @(posedge clk) begin
    if (!rst_n || (write_now && is_ctrl))
      run <= rst_n & ahb_hwdata[0];
  end

  always @(posedge clk) begin
    if (!rst_n || (write_now && is_slice_enable))
      slice_enable <= rst_n ? ahb_hwdata[7:0] : 8'hFF;
  end

  always @(posedge clk) begin
    if (!rst_n || (write_now && is_matrix_addr))
      matrix_addr <= rst_n ? ahb_hwdata[8:0] : 9'd0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      config_locked <= 1'b0;
    else if (write_now && is_error && ahb_hwdata[25])
      config_locked <= 1'b0;
    else if (write_now && is_config && run)
      config_locked <= 1'b1;
  end

  genvar i;
  generate
    for (i = 0; i < 14; i = i + 1) begin : g_config
      localparam [15:0] MASK = field_mask(i);
      localparam [15:0] INITIAL = (i == 0) ? 16'd64 : (i == 1) ? 16'd1 : (i >= 6 && i <= 9) ? 16'd63 : (i == 13) ? 16'h0F16 : 16'd0;

      always @(posedge clk) begin
        if (!rst_n || (write_now && is_config && !run && config_index == i))
          config_value[16*i +: 16] <= rst_n ? (ahb_hwdata[15:0] & MASK) : INITIAL;
      end
    end

    for (i = 0; i < 8; i = i + 1) begin : g_matrix_data
      always @(posedge clk) begin
        if (!rst_n || (write_now && is_matrix_data && phase_word[2:0] == i))
          matrix_data[32*i +: 32] <= rst_n ? ahb_hwdata : 32'd0;
      end
    end
  endgenerate

  // MIRROR REQUESTS
  always @(posedge clk) begin
    if (!rst_n) begin
      register_written <= 16'd0;
      matrix_commit <= 1'b0;
      error_clear <= 1'b0;
    end else if (write_now | (|register_written) | matrix_commit | error_clear) begin
      register_written <= 16'd0;
      if (write_now && is_config && !run)
        register_written[config_index] <= 1'b1;
      if (write_now && is_slice_enable)
        register_written[14] <= 1'b1;
      if (write_now && is_ctrl)
        register_written[15] <= 1'b1;
      matrix_commit <= write_now & is_matrix_addr;
      error_clear <= write_now & is_error & (|(ahb_hwdata[26:0] & ~(27'd1 << 25)));
    end
  end

  always @(posedge clk) begin
    if (write_now && is_matrix_addr) begin
      matrix_hold_addr <= ahb_hwdata[8:0];
      matrix_hold_word <= matrix_data;
    end
  end

  always @(posedge clk) begin
    if (write_now && is_error)
      error_clear_mask <= ahb_hwdata[26:0] & ~(27'd1 << 25);
  end

  assign mirror_values = {15'd0, run, 8'd0, slice_enable, config_value};

  // READS
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (is_config)
      read_value = {16'd0, config_value[16*config_index +: 16]};
    if (is_matrix_data)
      read_value = matrix_data[32*phase_word[2:0] +: 32];
    case (phase_word)
      14'h000: read_value = BLOCK_ID;
      14'h001: read_value = {31'd0, run};
      14'h002: read_value = {24'd0, slice_enable};
      14'h003: read_value = {14'd0, commit_busy, status_copy};
      14'h004: read_value = {5'd0, error_copy | {1'b0, config_locked, 25'd0}};
      14'h005: read_value = drops_copy;
      14'h006: read_value = {16'd0, occasions_copy};
      14'h048: read_value = {commit_busy, 22'd0, matrix_addr};
      default: begin
      end
    endcase
  end

  assign ahb_hrdata = (phase_valid & ~phase_write) ? read_value : 32'd0;

endmodule

// Register mirror and status channels between the fabric and core clocks.
module srs_reg_mirror (
  // FABRIC SIDE
  input  wire         clk_fabric,
  input  wire         fabric_rst_n,
  input  wire         core_reset_port_n,
  input  wire [255:0] mirror_values,
  input  wire [15:0]  register_written,
  input  wire         matrix_commit,
  input  wire [8:0]   matrix_hold_addr,
  input  wire [255:0] matrix_hold_word,
  input  wire         error_clear,
  input  wire [26:0]  error_clear_mask,
  output reg          matrix_pending,
  output wire         core_down,
  output reg  [16:0]  status_copy,
  output reg  [26:0]  error_copy,
  output reg  [31:0]  drops_copy,
  output reg  [15:0]  occasions_copy,

  // CORE SIDE
  input  wire         clk_core,
  input  wire         core_rst_n,
  output reg  [223:0] core_config,
  output reg          core_run,
  output reg  [7:0]   core_slice_enable,
  output wire         mirror_complete,
  output wire         matrix_valid,
  output wire [8:0]   matrix_addr,
  output wire [255:0] matrix_word,
  input  wire         matrix_written,
  input  wire [7:0]   overrun,
  input  wire [7:0]   tag_error,
  input  wire [7:0]   window_miss,
  input  wire         discard_event,
  input  wire         abandon_event,
  input  wire         occasion_done,
  input  wire [7:0]   slice_ready,
  input  wire [7:0]   slice_busy,
  input  wire         core_idle
);

  localparam [1:0] KIND_REGISTER = 2'd0;
  localparam [1:0] KIND_MATRIX = 2'd1;
  localparam [1:0] KIND_CLEAR = 2'd2;

  // MIRROR CHANNEL, FABRIC SENDER
  reg        request;
  reg        releasing;
  reg [1:0]  channel_kind;
  reg [3:0]  channel_index;
  reg [26:0] channel_value;
  reg [15:0] dirty;
  reg [3:0]  sweep_index;
  reg        matrix_waiting;
  reg        clear_waiting;
  reg [26:0] clear_mask;
  reg        clear_flight;
  reg [1:0]  clear_skip;
  wire       acknowledge_seen;
  wire       status_take;
  wire       core_running;

  // CORE RESET SEEN FROM THE FABRIC
  // The core's side of the channel is held in reset with the core, so nothing crosses while the
  // fabric sees rst_core_n low. A transfer in flight is given up and a matrix word is dropped, so a
  // MAT_ADDR write never waits for a core reset.
  sync_2ff u_core_reset_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (core_reset_port_n),
    .q     (core_running)
  );

  assign     core_down = ~core_running;
  wire       run_value = mirror_values[240];
  wire       can_start = ~request & ~releasing & ~acknowledge_seen & ~core_down;
  wire       give_up = request & ~acknowledge_seen & core_down;

  function [3:0] lowest_dirty;
    input [14:0] flags;
    integer i;
    begin
      lowest_dirty = 4'd14;
      for (i = 14; i >= 0; i = i - 1)
        if (flags[i])
          lowest_dirty = i[3:0];
    end
  endfunction

  // RUN falling goes ahead of configuration and RUN rising after it, so the core never runs on stale values
  wire       stop_first = dirty[15] & ~run_value;
  wire       any_dirty = |dirty;
  wire [3:0] register_index = stop_first ? 4'd15 : ((|dirty[14:0]) ? lowest_dirty(dirty[14:0]) : (any_dirty ? 4'd15 : sweep_index));
  wire       send_matrix = can_start & matrix_waiting;
  wire       send_clear = can_start & ~matrix_waiting & clear_waiting;
  wire       send_register = can_start & ~matrix_waiting & ~clear_waiting;

  always @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
      releasing <= 1'b0;
      dirty <= 16'hFFFF;
      sweep_index <= 4'd0;
      matrix_waiting <= 1'b0;
      matrix_pending <= 1'b0;
      clear_waiting <= 1'b0;
      clear_mask <= 27'd0;
      clear_flight <= 1'b0;
      clear_skip <= 2'd0;
    end else begin
      if (can_start)
        request <= 1'b1;
      else if (request && acknowledge_seen) begin
        request <= 1'b0;
        releasing <= 1'b1;
      end else if (give_up)
        request <= 1'b0;
      else if (releasing && !acknowledge_seen)
        releasing <= 1'b0;

      if (core_down) begin
        matrix_waiting <= 1'b0;
        matrix_pending <= 1'b0;
      end else if (matrix_commit) begin
        matrix_waiting <= 1'b1;
        matrix_pending <= 1'b1;
      end else begin
        if (send_matrix)
          matrix_waiting <= 1'b0;
        if (request && acknowledge_seen && channel_kind == KIND_MATRIX)
          matrix_pending <= 1'b0;
      end

      if (error_clear) begin
        clear_waiting <= 1'b1;
        clear_mask <= (send_clear ? 27'd0 : clear_mask) | error_clear_mask;
      end else if (send_clear) begin
        clear_waiting <= 1'b0;
        clear_mask <= 27'd0;
      end

      if (send_clear)
        clear_flight <= 1'b1;
      else if ((request && acknowledge_seen || give_up) && channel_kind == KIND_CLEAR) begin
        clear_flight <= 1'b0;
        clear_skip <= 2'd2;
      end else if (status_take && clear_skip != 2'd0 && !clear_flight)
        clear_skip <= clear_skip - 2'd1;

      if (send_register && !any_dirty)
        sweep_index <= sweep_index + 4'd1;
      if (send_register)
        dirty <= (dirty & ~(16'd1 << register_index)) | register_written;
      else
        dirty <= dirty | register_written;
    end
  end

  always @(posedge clk_fabric) begin
    if (send_matrix) begin
      channel_kind <= KIND_MATRIX;
    end else if (send_clear) begin
      channel_kind <= KIND_CLEAR;
      channel_value <= clear_mask;
    end else if (send_register) begin
      channel_kind <= KIND_REGISTER;
      channel_index <= register_index;
      channel_value <= {11'd0, mirror_values[16*register_index +: 16]};
    end
  end

  // MIRROR CHANNEL, CORE RECEIVER
  reg        acknowledge;
  reg [15:0] seen;
  reg [26:0] error_bits;
  reg [31:0] drops;
  reg [15:0] occasions;
  wire       request_seen;

  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  wire arrival = request_seen & ~acknowledge;
  wire register_arrival = arrival & (channel_kind == KIND_REGISTER);
  wire clear_arrival = arrival & (channel_kind == KIND_CLEAR);

  assign matrix_valid = arrival & (channel_kind == KIND_MATRIX);
  assign matrix_addr = matrix_hold_addr;
  assign matrix_word = matrix_hold_word;
  assign mirror_complete = &seen;

  always @(posedge clk_core) begin
    if (!core_rst_n)
      acknowledge <= 1'b0;
    else if (register_arrival | clear_arrival | matrix_written)
      acknowledge <= 1'b1;
    else if (acknowledge && !request_seen)
      acknowledge <= 1'b0;
  end

  // Reset sits inside each load enable, so synthesis can put the mirror behind clock gates
  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_mirror
      wire load = register_arrival & (channel_index == slot);

      always @(posedge clk_core) begin
        if (!core_rst_n || load)
          seen[slot] <= core_rst_n;
      end

      if (slot == 15) begin : g_run
        always @(posedge clk_core) begin
          if (!core_rst_n || load)
            core_run <= core_rst_n & channel_value[0];
        end
      end else if (slot == 14) begin : g_slice_enable
        always @(posedge clk_core) begin
          if (!core_rst_n || load)
            core_slice_enable <= core_rst_n ? channel_value[7:0] : 8'hFF;
        end
      end else begin : g_config
        localparam [15:0] INITIAL = (slot == 0) ? 16'd64 : (slot == 1) ? 16'd1 : (slot >= 6 && slot <= 9) ? 16'd63 : (slot == 13) ? 16'h0F16 : 16'd0;

        always @(posedge clk_core) begin
          if (!core_rst_n || load)
            core_config[16*slot +: 16] <= core_rst_n ? channel_value[15:0] : INITIAL;
        end
      end
    end
  endgenerate

  // ERRORS AND COUNTS
  wire [26:0] error_set = {abandon_event, 1'b0, discard_event, window_miss, tag_error, overrun};
  wire [26:0] error_keep = clear_arrival ? ~channel_value : 27'h7FF_FFFF;

  function [3:0] population;
    input [7:0] bits;
    integer i;
    begin
      population = 4'd0;
      for (i = 0; i < 8; i = i + 1)
        population = population + {3'd0, bits[i]};
    end
  endfunction

  wire [16:0] drops_sum = {1'b0, drops[15:0]} + {13'd0, population(overrun)};

  always @(posedge clk_core) begin
    if (!core_rst_n || clear_arrival || (|error_set))
      error_bits <= core_rst_n ? ((error_bits & error_keep) | error_set) : 27'd0;
  end

  always @(posedge clk_core) begin
    if (!core_rst_n || (|overrun))
      drops[15:0] <= core_rst_n ? (drops_sum[16] ? 16'hFFFF : drops_sum[15:0]) : 16'd0;
  end

  always @(posedge clk_core) begin
    if (!core_rst_n || (discard_event && drops[31:16] != 16'hFFFF))
      drops[31:16] <= core_rst_n ? drops[31:16] + 16'd1 : 16'd0;
  end

  // The last tap's acceptance comes from TREADY at the tap port, on the west edge, and reached this
  // counter's clock gate in the hub within the same cycle, 26 ps short at SS in the routed top. It is
  // registered first, so OCCASIONS counts the occasion one core cycle later: in the same cycle as the
  // idle flag that the status word carries beside it, which follows the merge record's clear.
  reg occasion_done_q;
  always @(posedge clk_core) begin
    occasion_done_q <= core_rst_n & occasion_done;
  end

  always @(posedge clk_core) begin
    if (!core_rst_n || occasion_done_q)
      occasions <= core_rst_n ? occasions + 16'd1 : 16'd0;
  end

  // STATUS CHANNEL, CORE SENDER
  // A word is loaded and requested only out of reset, because during a core reset the fabric may still be
  // copying the word of the last request. The send takes the reset from a register, since the reset
  // asserts at any time within the cycle.
  reg        status_request;
  reg [91:0] status_data;
  reg        core_running_q;
  wire       status_acknowledge_seen;

  wire       status_start = ~status_request & ~status_acknowledge_seen & core_running_q;

  always @(posedge clk_core) begin
    core_running_q <= core_rst_n;
  end

  always @(posedge clk_core) begin
    if (!core_rst_n)
      status_request <= 1'b0;
    else if (status_start)
      status_request <= 1'b1;
    else if (status_acknowledge_seen)
      status_request <= 1'b0;
  end

  always @(posedge clk_core) begin
    if (status_start)
      status_data <= {core_idle, slice_busy, slice_ready, error_bits, drops, occasions};
  end

  // STATUS CHANNEL, FABRIC RECEIVER
  reg  status_acknowledge;
  wire status_request_seen;
  assign status_take = status_request_seen & ~status_acknowledge;

  sync_2ff u_status_request_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (status_request),
    .q     (status_request_seen)
  );

  sync_2ff u_status_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_seen)
  );

  // Error copies are held from a clear until two snapshots taken after it, so a cleared bit can't come back stale
  wire error_hold = clear_waiting | clear_flight | (clear_skip != 2'd0);

  always @(posedge clk_fabric) begin
    if (!fabric_rst_n)
      status_acknowledge <= 1'b0;
    else if (status_take)
      status_acknowledge <= 1'b1;
    else if (status_acknowledge && !status_request_seen)
      status_acknowledge <= 1'b0;
  end

  always @(posedge clk_fabric) begin
    if (!fabric_rst_n || status_take) begin
      status_copy <= fabric_rst_n ? status_data[91:75] : 17'd0;
      drops_copy <= fabric_rst_n ? status_data[47:16] : 32'd0;
      occasions_copy <= fabric_rst_n ? status_data[15:0] : 16'd0;
    end
  end

  always @(posedge clk_fabric) begin
    if (!fabric_rst_n || error_clear || (status_take && !error_hold)) begin
      if (!fabric_rst_n)
        error_copy <= 27'd0;
      else if (error_clear)
        error_copy <= error_copy & ~error_clear_mask;
      else
        error_copy <= status_data[74:48];
    end
  end

endmodule

// Per-slice enable sequencing, clock gates, slice resets and configuration replay.
module srs_slice_ctrl (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_mode,

  // Core register mirror
  input  wire         run,
  input  wire [7:0]   slice_enable,
  input  wire [223:0] config_values,

  // Occasion records
  input  wire [7:0]   forward_mask,
  input  wire [7:0]   held_mask,
  output wire [7:0]   slice_ready,
  output wire [7:0]   output_enable,

  // Slice clocks, resets and configuration
  output wire [7:0]   slice_clock,
  output wire [7:0]   slice_reset_n,
  output reg  [7:0]   slice_cfg_valid,
  output reg  [31:0]  slice_cfg_addr,
  output reg  [127:0] slice_cfg_data,

  // Slice status
  input  wire [7:0]   slice_sts_overrun,
  input  wire [7:0]   slice_sts_tag_error,
  input  wire [7:0]   slice_sts_busy,
  input  wire [7:0]   refused_drop,
  output reg  [7:0]   overrun,
  output reg  [7:0]   tag_error,
  output reg  [7:0]   busy
);

  localparam [3:0] RESET_CYCLES = 4'd8;
  localparam [4:0] QUIET_CYCLES = 5'd16;      // longer than the busy flag's three stages

  localparam [2:0] OFF = 3'd0;
  localparam [2:0] RESET_HOLD = 3'd1;
  localparam [2:0] RELEASE = 3'd2;
  localparam [2:0] REPLAY = 3'd3;
  localparam [2:0] SETTLE = 3'd4;
  localparam [2:0] READY = 3'd5;
  localparam [2:0] DRAINING = 3'd6;
  localparam [2:0] STOPPING = 3'd7;

  // REPLAY ENGINE
  reg       replay_active;
  reg [3:0] replay_addr;
  reg [7:0] replay_mask;
  wire [7:0] replay_request;
  wire      replay_start = ~replay_active & (|replay_request);
  wire      replay_last = replay_active & (replay_addr == 4'd13);

  always @(posedge clk) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      replay_addr <= 4'd0;
      replay_mask <= 8'd0;
    end else if (replay_start) begin
      replay_active <= 1'b1;
      replay_addr <= 4'd0;
      replay_mask <= replay_request;
    end else if (replay_active) begin
      replay_addr <= replay_addr + 4'd1;
      if (replay_last)
        replay_active <= 1'b0;
    end
  end

  // CONFIGURATION PIPES
  reg        cfg_valid_0;
  reg        cfg_valid_1;
  reg        cfg_valid_2;
  reg [7:0]  cfg_mask_0;
  reg [7:0]  cfg_mask_1;
  reg [7:0]  cfg_mask_2;
  reg [19:0] cfg_word_0;
  reg [19:0] cfg_word_1;
  reg [19:0] cfg_word_2;

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_0 <= 1'b0;
      cfg_valid_1 <= 1'b0;
      cfg_valid_2 <= 1'b0;
    end else if (replay_active | cfg_valid_0 | cfg_valid_1 | cfg_valid_2) begin
      cfg_valid_0 <= replay_active;
      cfg_valid_1 <= cfg_valid_0;
      cfg_valid_2 <= cfg_valid_1;
    end
  end

  always @(posedge clk) begin
    if (replay_active) begin
      cfg_mask_0 <= replay_mask;
      cfg_word_0 <= {replay_addr, config_values[16*replay_addr +: 16]};
    end

    if (cfg_valid_0) begin
      cfg_mask_1 <= cfg_mask_0;
      cfg_word_1 <= cfg_word_0;
    end

    if (cfg_valid_1) begin
      cfg_mask_2 <= cfg_mask_1;
      cfg_word_2 <= cfg_word_1;
    end
  end

  // PER-SLICE SEQUENCE
  reg [7:0] gate_open;
  reg [7:0] gate_1;
  reg [7:0] gate_2;
  reg [7:0] reset_release;
  reg [7:0] reset_1;
  reg [7:0] reset_2;

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_sequence
      reg [2:0] state;
      reg [3:0] count;

      wire wanted = run & slice_enable[s];
      wire counted = (count == 4'd0);

      assign replay_request[s] = (state == REPLAY) & ~(replay_active & replay_mask[s]);
      assign slice_ready[s] = (state == READY);
      assign output_enable[s] = (state == READY) | (state == DRAINING);

      always @(posedge clk) begin
        if (!rst_n) begin
          state <= STOPPING;
          count <= RESET_CYCLES - 4'd1;
        end else begin
          if (!counted)
            count <= count - 4'd1;

          case (state)
            OFF: begin
              if (wanted) begin
                state <= RESET_HOLD;
                count <= RESET_CYCLES - 4'd1;
              end
            end
            RESET_HOLD: begin
              if (!wanted) begin
                state <= STOPPING;
                count <= RESET_CYCLES;
              end else if (counted) begin
                state <= RELEASE;
                count <= RESET_CYCLES - 4'd1;
              end
            end
            RELEASE: begin
              if (!wanted) begin
                state <= STOPPING;
                count <= RESET_CYCLES;
              end else if (counted) begin
                state <= REPLAY;
              end
            end
            REPLAY: begin
              if (!wanted) begin
                state <= STOPPING;
                count <= RESET_CYCLES;
              end else if (replay_last && replay_mask[s]) begin
                state <= SETTLE;
                count <= RESET_CYCLES - 4'd1;
              end
            end
            SETTLE: begin
              if (!wanted) begin
                state <= STOPPING;
                count <= RESET_CYCLES;
              end else if (counted) begin
                state <= READY;
              end
            end
            READY: begin
              // Two cycles let an occasion taken in this cycle reach held_mask
              if (!wanted) begin
                state <= DRAINING;
                count <= 4'd2;
              end
            end
            DRAINING: begin
              if (counted && !held_mask[s]) begin
                state <= STOPPING;
                count <= RESET_CYCLES;
              end
            end
            default: begin
              // STOPPING counts from R, not R - 1, because the reset falls a cycle after the state
              // enters it, so the slice sees R edges with its reset asserted before the gate closes
              if (counted)
                state <= OFF;
            end
          endcase
        end
      end

      // SLEEP WHILE READY AND IDLE
      reg [4:0] quiet_count;

      wire awake = (state != READY) | forward_mask[s] | held_mask[s] | busy[s];
      wire sleeping = ~awake & (quiet_count == 5'd0);

      always @(posedge clk) begin
        if (!rst_n)
          quiet_count <= QUIET_CYCLES;
        else if (awake)
          quiet_count <= QUIET_CYCLES;
        else if (quiet_count != 5'd0)
          quiet_count <= quiet_count - 5'd1;
      end

      // Gate and reset registers follow the state, then travel with the slice's pipes. A start
      // sample's forwarding mask opens the gate directly, because its three enable stages match the
      // sample's three stages to the slice and leave no cycle to spare.
      always @(posedge clk) begin
        if (!rst_n) begin
          gate_open[s] <= 1'b1;
          gate_1[s] <= 1'b1;
          gate_2[s] <= 1'b1;
          reset_release[s] <= 1'b0;
          reset_1[s] <= 1'b0;
          reset_2[s] <= 1'b0;
        end else begin
          gate_open[s] <= ~((state == OFF) & ~wanted) & ~((state == STOPPING) & counted) & ~sleeping;
          gate_1[s] <= gate_open[s];
          gate_2[s] <= gate_1[s];
          reset_release[s] <= (state == RELEASE) | (state == REPLAY) | (state == SETTLE) | (state == READY) | (state == DRAINING);
          reset_1[s] <= reset_release[s];
          reset_2[s] <= reset_1[s];
        end
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_2[s]),
        .test_enable (scan_mode),
        .gclk        (slice_clock[s])
      );

      assign slice_reset_n[s] = reset_2[s];

      // CONFIGURATION LEAF
      wire cfg_leaf = cfg_valid_2 & cfg_mask_2[s];

      always @(posedge clk) begin
        if (!rst_n)
          slice_cfg_valid[s] <= 1'b0;
        else if (cfg_leaf | slice_cfg_valid[s])
          slice_cfg_valid[s] <= cfg_leaf;
      end

      always @(posedge clk) begin
        if (cfg_leaf) begin
          slice_cfg_addr[4*s +: 4] <= cfg_word_2[19:16];
          slice_cfg_data[16*s +: 16] <= cfg_word_2[15:0];
        end
      end
    end
  endgenerate

  // STATUS PIPES
  reg [7:0] overrun_1;
  reg [7:0] tag_error_1;
  reg [7:0] busy_1;

  always @(posedge clk) begin
    if (!rst_n) begin
      overrun_1 <= 8'd0;
      tag_error_1 <= 8'd0;
      busy_1 <= 8'd0;
      overrun <= 8'd0;
      tag_error <= 8'd0;
      busy <= 8'd0;
    end else begin
      // The first stage loads every cycle: an enable shared by the eight slices' status bits would
      // bring each slice's output to one clock gate in the corridor in the same cycle.
      overrun_1 <= slice_sts_overrun & output_enable;
      overrun <= overrun_1 | refused_drop;
      tag_error_1 <= slice_sts_tag_error & output_enable;
      tag_error <= tag_error_1;
      busy_1 <= slice_sts_busy & output_enable;
      busy <= busy_1;
    end
  end

endmodule

// Occasion records, hop corrections and fit scheduling for the slices.
module srs_align_ctrl #(
  parameter FIT_LANES = 1
) (
  input  wire        clk,
  input  wire        rst_n,

  // Configuration
  input  wire [9:0]  num_pos,
  input  wire [2:0]  num_hops,

  // Occasion start
  input  wire [7:0]  start_seen,
  input  wire [7:0]  slice_ready,
  input  wire        stream_active,
  output wire [7:0]  forward_mask,
  output reg  [7:0]  refused_set,

  // Correlation window and sums
  output wire [7:0]  member_set,
  output wire        sum_enable,
  output wire        window_clear,
  input  wire        window_close,
  input  wire [7:0]  window_kept,
  input  wire [7:0]  window_missed,
  input  wire        burst_done,
  input  wire        cordic_valid,
  input  wire        cordic_second,
  input  wire [15:0] cordic_phase,

  // Command register towards the slices
  output reg         adj_valid,
  output reg  [7:0]  adj_mask,
  output reg  [1:0]  adj_cmd,
  output reg  [31:0] adj_data,

  // Coefficient readout and tap merge
  output reg         gram_start,
  output reg  [7:0]  gram_mask,
  output reg         merge_start,
  output reg  [7:0]  merge_set,
  input  wire        merge_done,

  // Status and errors
  output reg  [7:0]  held_mask,
  output reg         core_idle,
  output reg         abandon_event,
  output reg  [7:0]  window_miss_event,
  output reg         discard_event
);

  localparam [19:0] ROW_CYCLES = 512 / FIT_LANES;
  localparam [4:0]  READY_DELAY = 5'd14;    // FIT reaches the command register 16 cycles after CORRECT

  localparam [1:0] CMD_CORRECT = 2'd0;
  localparam [1:0] CMD_FIT = 2'd1;
  localparam [1:0] CMD_GRAM = 2'd2;
  localparam [1:0] CMD_END = 2'd3;

  // OCCASION IN RECEPTION
  reg        rec_active;
  reg        rec_complete;
  reg [7:0]  rec_set;
  reg [9:0]  rec_positions;
  reg [2:0]  rec_hops;
  reg [2:0]  rec_hop;
  reg        rec_awaiting;
  reg        rec_last;
  reg [4:0]  ready_timer;
  reg [15:0] first_phase;
  reg        correct_pending;
  reg        keep_pending;                 // END keep in the CORRECT slot, for a one-hop occasion
  reg [31:0] correct_data;
  reg [19:0] quiet_count;

  // OCCASION READY FOR THE FIT
  reg        ready_valid;
  reg [7:0]  ready_set;
  reg [9:0]  ready_positions;

  // OCCASION IN THE FIT
  reg        fit_active;
  reg [7:0]  fit_set;
  reg [19:0] engine_count;
  reg [9:0]  fit_positions;

  // Only the positions are held, because the three engine times are fixed offsets from the projection
  wire [19:0] projection_cycles = ROW_CYCLES * {10'd0, fit_positions};
  wire [19:0] gram_at = projection_cycles + 20'd7;
  wire [19:0] coef_at = projection_cycles + 20'd3;
  wire [19:0] free_at = projection_cycles + ROW_CYCLES * 20'd64 + 20'd63;

  // OCCASION WHOSE TAPS ARE LEAVING
  reg        merge_active;

  wire       num_hops_one = (rec_hops == 3'd1);

  // END DROP IN FLIGHT
  reg        drop_pending;
  reg  [7:0] drop_set;

  // A start sample taken while END drop is pending, or in the cycle after it left the command register,
  // would reach a slice ahead of the drop and be dropped with the old occasion. Those slices are refused.
  wire [7:0] dropping = (drop_pending ? drop_set : 8'd0) |
                        ((adj_valid & (adj_cmd == CMD_END) & ~adj_data[0]) ? adj_mask : 8'd0);

  // BANK PAIRS HELD IN THE SLICES
  // The ready record holds a pair of each slice in its set, and the fit record holds one up to the end
  // of its projection. Counting the fit's pair three cycles past the slices' own release keeps the top
  // from taking an occasion that a slice would drop.
  wire       wide = num_pos > 10'd256;
  wire [7:0] ready_held = ready_valid ? ready_set : 8'd0;
  wire [7:0] fit_held = (fit_active & (engine_count < projection_cycles)) ? fit_set : 8'd0;
  wire [7:0] pair_free = wide ? ~(ready_held | fit_held) : ~(ready_held & fit_held);

  // START AND ABANDON
  // Slices of the abandoned occasion receive the new one into the pair that they already hold.
  wire       receiving = rec_active & ~rec_complete;
  wire [7:0] lowest_member = rec_set & (~rec_set + 8'd1);
  wire       abandon = receiving & (|(start_seen & lowest_member));
  wire       begin_occasion = ((|start_seen) & ~rec_active) | abandon;
  wire [7:0] can_take = (pair_free | (abandon ? rec_set : 8'd0)) & ~dropping;
  wire [7:0] take_set = slice_ready & can_take;
  wire       take = begin_occasion & (|take_set);

  // RECORD WATCHDOG
  // An occasion whose hops stop arriving would hold the reception record for good. After 2^20 quiet
  // cycles, longer than a 1 ms subframe, the record is abandoned and its slices drop the occasion.
  wire       expire = receiving & (&quiet_count) & ~begin_occasion;
  wire       quiet_clear = begin_occasion | ~receiving | stream_active | burst_done;

  always @(posedge clk) begin
    if (!rst_n || (quiet_clear && quiet_count != 20'd0))
      quiet_count <= 20'd0;
    else if (!quiet_clear)
      quiet_count <= quiet_count + 20'd1;
  end

  assign forward_mask = begin_occasion ? take_set : (receiving ? rec_set : 8'd0);
  assign member_set = receiving ? rec_set : 8'd0;
  assign sum_enable = (rec_hop != 3'd0);
  assign window_clear = begin_occasion;

  // REFUSED OCCASION
  // A start while the reception record holds a received occasion has no record to go to, and a ready
  // slice without a free pair can't receive. The ingress drops the new occasion's samples on the
  // streams of those slices up to the next start and counts them as overruns.
  wire refuse = (|start_seen) & rec_active & rec_complete;

  always @(posedge clk) begin
    if (!rst_n)
      refused_set <= 8'd0;
    else if (refuse | begin_occasion)
      refused_set <= refuse ? slice_ready : (slice_ready & ~can_take);
  end

  // COMMAND ARBITRATION
  // A CORRECT takes the slot of a GRAM due in the same cycle, and the GRAM follows in the next cycle
  // with the discard decision of its own slot. The slice first reads that flag at T_g - 1.
  reg  gram_waiting;
  reg  gram_waiting_discard;

  wire gram_due = fit_active & (engine_count == gram_at);

  wire gram_now = (gram_due & ~correct_pending) | gram_waiting;
  wire correct_now = correct_pending & ~gram_waiting & ~abandon;
  wire drop_now = drop_pending & ~gram_now & ~correct_now;
  wire gram_discard = gram_waiting ? gram_waiting_discard : merge_active;
  wire engine_free = ~fit_active | (engine_count == free_at);
  wire fit_now = ready_valid & engine_free & ~gram_now & ~correct_now & ~drop_now;
  wire move_ready = rec_active & rec_complete & (ready_timer == 5'd0) & ~ready_valid;

  always @(posedge clk) begin
    if (!rst_n)
      gram_waiting <= 1'b0;
    else if (gram_due | gram_waiting)
      gram_waiting <= gram_due & correct_pending;
  end

  always @(posedge clk) begin
    if (gram_due)
      gram_waiting_discard <= merge_active;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      adj_valid <= 1'b0;
    end else if (gram_now | correct_now | drop_now | fit_now | adj_valid) begin
      adj_valid <= gram_now | correct_now | drop_now | fit_now;
    end
  end

  always @(posedge clk) begin
    if (gram_now) begin
      adj_mask <= fit_set;
      adj_cmd <= CMD_GRAM;
      adj_data <= {31'd0, gram_discard};
    end else if (correct_now) begin
      adj_mask <= rec_set;
      adj_cmd <= keep_pending ? CMD_END : CMD_CORRECT;
      adj_data <= keep_pending ? 32'd1 : correct_data;
    end else if (drop_now) begin
      adj_mask <= drop_set;
      adj_cmd <= CMD_END;
      adj_data <= 32'd0;
    end else if (fit_now) begin
      adj_mask <= ready_set;
      adj_cmd <= CMD_FIT;
      adj_data <= 32'd0;
    end
  end

  // DROP TO SLICES THAT LEAVE AN OCCASION
  // Slices removed at a window, and the set of a record that the watchdog ends, drop the occasion that
  // they are receiving and free its pair.
  wire [7:0] leaving = (window_close & ~begin_occasion ? window_missed : 8'd0) | (expire ? rec_set : 8'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
      drop_set <= 8'd0;
    end else if (drop_now | (|leaving)) begin
      drop_pending <= |leaving;
      drop_set <= leaving | (drop_now ? 8'd0 : drop_set);
    end
  end

  // RECEPTION RECORD
  always @(posedge clk) begin
    if (!rst_n) begin
      rec_active <= 1'b0;
      rec_complete <= 1'b0;
      rec_set <= 8'd0;
      rec_hop <= 3'd0;
      rec_awaiting <= 1'b0;
      rec_last <= 1'b0;
      ready_timer <= 5'd0;
      correct_pending <= 1'b0;
      keep_pending <= 1'b0;
    end else if (begin_occasion) begin
      rec_active <= take;
      rec_complete <= 1'b0;
      rec_set <= take_set;
      rec_hop <= 3'd0;
      rec_awaiting <= 1'b0;
      rec_last <= 1'b0;
      correct_pending <= 1'b0;
      keep_pending <= 1'b0;
    end else if (expire) begin
      rec_active <= 1'b0;
    end else begin
      if (window_close)
        rec_set <= window_kept;

      if (burst_done) begin
        rec_hop <= rec_hop + 3'd1;
        if (rec_hop == 3'd0) begin
          if (num_hops_one) begin
            correct_pending <= 1'b1;
            keep_pending <= 1'b1;
            rec_last <= 1'b1;
          end
        end else begin
          rec_awaiting <= 1'b1;
          rec_last <= (rec_hop + 3'd1 == rec_hops);
        end
      end

      if (cordic_valid && rec_awaiting && cordic_second) begin
        rec_awaiting <= 1'b0;
        correct_pending <= 1'b1;
      end

      if (correct_now) begin
        correct_pending <= 1'b0;
        keep_pending <= 1'b0;
        if (rec_last) begin
          rec_complete <= 1'b1;
          ready_timer <= keep_pending ? 5'd0 : READY_DELAY;
        end
      end else if (ready_timer != 5'd0) begin
        ready_timer <= ready_timer - 5'd1;
      end

      if (move_ready)
        rec_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      rec_positions <= num_pos;
      rec_hops <= num_hops;
    end
  end

  always @(posedge clk) begin
    if (cordic_valid && rec_awaiting) begin
      if (cordic_second)
        correct_data <= {cordic_phase, first_phase};
      else
        first_phase <= cordic_phase;
    end
  end

  // READY RECORD
  always @(posedge clk) begin
    if (!rst_n)
      ready_valid <= 1'b0;
    else if (move_ready)
      ready_valid <= 1'b1;
    else if (fit_now)
      ready_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (move_ready) begin
      ready_set <= rec_set;
      ready_positions <= rec_positions;
    end
  end

  // FIT RECORD AND ENGINE PERIOD
  always @(posedge clk) begin
    if (!rst_n) begin
      fit_active <= 1'b0;
      engine_count <= 20'd0;
    end else if (fit_now) begin
      fit_active <= 1'b1;
      engine_count <= 20'd0;
    end else if (fit_active) begin
      engine_count <= engine_count + 20'd1;
      if (engine_count == free_at)
        fit_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (fit_now) begin
      fit_set <= ready_set;
      fit_positions <= ready_positions;
    end
  end

  // COEFFICIENT READOUT START
  wire coef_now = fit_active & (engine_count == coef_at);

  always @(posedge clk) begin
    if (!rst_n)
      gram_start <= 1'b0;
    else if (coef_now | gram_start)
      gram_start <= coef_now;
  end

  always @(posedge clk) begin
    if (coef_now)
      gram_mask <= fit_set;
  end

  // TAP MERGE RECORD
  wire merge_take = gram_due & ~merge_active;

  always @(posedge clk) begin
    if (!rst_n) begin
      merge_active <= 1'b0;
      merge_start <= 1'b0;
      merge_set <= 8'd0;
    end else begin
      if (merge_take) begin
        merge_active <= 1'b1;
        merge_set <= fit_set;
      end else if (merge_done) begin
        merge_active <= 1'b0;
      end

      if (merge_take | merge_start)
        merge_start <= merge_take;
    end
  end

  // STATUS AND ERROR EVENTS
  always @(posedge clk) begin
    if (!rst_n) begin
      held_mask <= 8'd0;
      core_idle <= 1'b1;
      abandon_event <= 1'b0;
      window_miss_event <= 8'd0;
      discard_event <= 1'b0;
    end else begin
      held_mask <= (rec_active ? rec_set : 8'd0) | (ready_valid ? ready_set : 8'd0) | (fit_active ? fit_set : 8'd0) | (merge_active ? merge_set : 8'd0);
      core_idle <= ~(rec_active | ready_valid | fit_active | merge_active);
      abandon_event <= abandon | expire;
      window_miss_event <= (window_close & ~begin_occasion) ? window_missed : 8'd0;
      discard_event <= gram_due & merge_active;
    end
  end

endmodule

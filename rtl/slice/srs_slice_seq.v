// Slice sequencer for configuration, occasions, hops and bank pairs.
module srs_slice_seq (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cfg_valid,
    input  wire [3:0]  cfg_addr,
    input  wire [15:0] cfg_data,

    input  wire        fft_valid,
    input  wire [31:0] fft_iq,
    input  wire [2:0]  fft_antenna,
    input  wire [1:0]  fft_hop,
    input  wire [8:0]  fft_comb,

    input  wire        adj_valid,
    input  wire [1:0]  adj_cmd,
    input  wire [31:0] adj_data,

    output wire [8:0]  num_positions_low,
    output wire        wide,
    output reg  [15:0] cover_root,
    output reg  [15:0] cover_shift,
    output reg  [15:0] tap_step,
    output reg  [4:0]  projection_shift,
    output reg  [4:0]  gram_shift,

    output reg         ingest_valid,
    output reg  [8:0]  ingest_position,
    output reg  [31:0] ingest_sample,
    output reg  [14:0] ingest_tag,
    output reg         read_request,
    output reg         read_quad,
    output reg         read_pair,
    output reg  [7:0]  read_address,
    output reg         correlator_clear,
    output reg         burst_request,

    output wire        pass_start,
    output wire [15:0] pass_angle0,
    output wire [15:0] pass_angle1,
    output reg  [8:0]  pass_first_position,
    output reg  [8:0]  pass_last_position,
    output reg  [9:0]  pass_first_offset,
    output reg         pass_pair,
    input  wire        pass_busy,

    output wire        fit_start,
    output wire        gram_start,
    output wire        gram_discard,
    output reg         fit_pair,
    input  wire        projection_done,
    input  wire        engine_busy,
    input  wire        taps_pending,

    output reg         overrun,
    output reg         tag_error,
    output reg         busy
);

    // CONFIGURATION REGISTERS
    reg [9:0]  num_positions;
    reg [2:0]  num_hops;
    reg [35:0] hop_start;                     // 9 bits a hop
    reg [35:0] hop_end;

    always @(posedge clk) begin
        if (!rst_n) begin
            num_positions <= 10'd64;
            num_hops <= 3'd1;
            hop_start <= 36'd0;
            hop_end <= {4{9'd63}};
            cover_root <= 16'd0;
            cover_shift <= 16'd0;
            tap_step <= 16'd0;
            projection_shift <= 5'd22;
            gram_shift <= 5'd15;
        end else if (cfg_valid) begin
            case (cfg_addr)
                4'd0: num_positions <= cfg_data[9:0];
                4'd1: num_hops <= cfg_data[2:0];
                4'd2: hop_start[8:0] <= cfg_data[8:0];
                4'd3: hop_start[17:9] <= cfg_data[8:0];
                4'd4: hop_start[26:18] <= cfg_data[8:0];
                4'd5: hop_start[35:27] <= cfg_data[8:0];
                4'd6: hop_end[8:0] <= cfg_data[8:0];
                4'd7: hop_end[17:9] <= cfg_data[8:0];
                4'd8: hop_end[26:18] <= cfg_data[8:0];
                4'd9: hop_end[35:27] <= cfg_data[8:0];
                4'd10: cover_root <= cfg_data;
                4'd11: cover_shift <= cfg_data;
                4'd12: tap_step <= cfg_data;
                4'd13: begin
                    projection_shift <= cfg_data[4:0];
                    gram_shift <= cfg_data[12:8];
                end
                default: ;
            endcase
        end
    end

    assign wide = num_positions > 10'd256;
    assign num_positions_low = num_positions[8:0];

    wire [2:0] last_hop = (num_hops == 3'd0) ? 3'd0 : num_hops - 3'd1;

    // OCCASION STATE
    localparam IDLE = 2'd0;
    localparam RECEIVING = 2'd1;
    localparam BLOCKED = 2'd2;

    reg [1:0] state;
    reg [1:0] hop_expected;
    reg       awaiting_pass;
    reg       awaiting_keep;                  // one-hop occasion received, waiting for its window
    reg       pass_is_last;
    reg       occasion_pair;
    reg       next_pair;
    reg [1:0] pair_busy;
    reg [1:0] ready_count;
    reg [1:0] ready_pairs;                    // bit 0 is the oldest

    // SAMPLE CLASSIFICATION
    wire start = (fft_hop == 2'd0) & (fft_comb == 9'd0) & (fft_antenna == 3'd0);
    wire holding = state == RECEIVING;
    wire [1:0] hop_now = start ? 2'd0 : hop_expected;
    wire [1:0] hop_before = hop_now - 2'd1;
    wire [8:0] start_now = hop_start[9*hop_now +: 9];
    wire [8:0] end_now = hop_end[9*hop_now +: 9];
    wire [8:0] end_before = hop_end[9*hop_before +: 9];

    wire in_hop = (fft_comb >= start_now) & (fft_comb <= end_now);
    wire tag_match = fft_hop == hop_now;
    wire overlap = (hop_now != 2'd0) & (fft_comb <= end_before);
    wire first_position = fft_comb == start_now;
    wire hop_last = (fft_comb == end_now) & (fft_antenna == 3'd7);
    wire occasion_last = {1'b0, hop_now} == last_hop;

    wire       free_pair_exists = wide ? (pair_busy == 2'b00) : (pair_busy != 2'b11);
    wire       can_start = holding | free_pair_exists;
    wire       start_pair = holding ? occasion_pair : (pair_busy[next_pair] ? ~next_pair : next_pair);

    wire drop_for_pass = fft_valid & pass_busy;
    wire accept_start = fft_valid & ~pass_busy & start & can_start;
    wire drop_for_pair = fft_valid & ~pass_busy & start & ~can_start;
    wire drop_blocked = fft_valid & ~pass_busy & ~start & ((state == BLOCKED) | (holding & awaiting_pass));
    wire accept_sample = fft_valid & ~pass_busy & ~start & holding & ~awaiting_pass & ~awaiting_keep & tag_match & in_hop;
    wire drop_tag = fft_valid & ~pass_busy & ~start & ~drop_blocked & ~accept_sample;

    wire accept = accept_start | accept_sample;
    wire sample_pair = wide ? fft_comb[8] : (accept_start ? start_pair : occasion_pair);
    wire hop_complete = accept & hop_last;

    // COMMANDS
    wire command_correct = adj_valid & (adj_cmd == 2'd0);
    wire command_fit = adj_valid & (adj_cmd == 2'd1);
    wire command_gram = adj_valid & (adj_cmd == 2'd2);
    wire command_end = adj_valid & (adj_cmd == 2'd3);

    assign pass_start = command_correct & awaiting_pass & ~pass_busy & ~accept_start;
    assign pass_angle0 = adj_data[15:0];
    assign pass_angle1 = adj_data[31:16];
    assign fit_start = command_fit;
    assign gram_start = command_gram;
    assign gram_discard = adj_data[0];

    // A one-hop occasion is kept only once the top has judged its window, so a slice that the window
    // removes never queues it. END with data bit 0 set keeps it, and END with the bit clear drops
    // whatever occasion the slice is receiving.
    wire keep_single = command_end & adj_data[0] & awaiting_keep;
    wire drop_occasion = command_end & ~adj_data[0] & holding & ~accept_start;

    // The ready queue holds occasions whose last pass has started, oldest first.
    wire ready_push_pass = pass_start & pass_is_last;
    wire ready_push = keep_single | ready_push_pass;
    wire ready_pop = fit_start & (ready_count != 2'd0);
    wire push_pair = occasion_pair;

    // OCCASION AND HOP STATE
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            hop_expected <= 2'd0;
            awaiting_pass <= 1'b0;
            awaiting_keep <= 1'b0;
            next_pair <= 1'b0;
        end else begin
            if (accept_start) begin
                state <= RECEIVING;
                hop_expected <= 2'd0;
                awaiting_pass <= 1'b0;
                awaiting_keep <= 1'b0;
                if (!holding)
                    next_pair <= ~start_pair;
            end else if (drop_for_pair) begin
                state <= BLOCKED;
            end

            if (hop_complete) begin
                hop_expected <= hop_now + 2'd1;
                if (hop_now != 2'd0)
                    awaiting_pass <= 1'b1;
                else if (occasion_last)
                    awaiting_keep <= 1'b1;
            end

            if (pass_start) begin
                awaiting_pass <= 1'b0;
                if (pass_is_last)
                    state <= IDLE;
            end

            if (keep_single) begin
                awaiting_keep <= 1'b0;
                state <= IDLE;
            end

            if (drop_occasion) begin
                awaiting_pass <= 1'b0;
                awaiting_keep <= 1'b0;
                state <= IDLE;
            end
        end
    end

    always @(posedge clk) begin
        if (accept_start)
            occasion_pair <= start_pair;
        if (hop_complete) begin
            pass_is_last <= occasion_last;
            pass_first_position <= start_now;
            pass_last_position <= end_now;
            pass_first_offset <= {1'b0, start_now} - (({1'b0, start_now} + {1'b0, end_before}) >> 1);
            pass_pair <= occasion_pair;
        end
    end

    // BANK PAIRS
    reg fit_valid;

    wire [1:0] pair_taken = (accept_start & ~holding) ? (wide ? 2'b11 : (2'b01 << start_pair)) : 2'b00;
    wire [1:0] pair_projected = (projection_done & fit_valid) ? (wide ? 2'b11 : (2'b01 << fit_pair)) : 2'b00;
    wire [1:0] pair_dropped = drop_occasion ? (wide ? 2'b11 : (2'b01 << occasion_pair)) : 2'b00;
    wire [1:0] pair_freed = pair_projected | pair_dropped;

    always @(posedge clk) begin
        if (!rst_n)
            pair_busy <= 2'b00;
        else
            pair_busy <= (pair_busy & ~pair_freed) | pair_taken;
    end

    // READY QUEUE
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_count <= 2'd0;
        end else begin
            case ({ready_push, ready_pop})
                2'b10: ready_count <= (ready_count == 2'd2) ? 2'd2 : ready_count + 2'd1;
                2'b01: ready_count <= ready_count - 2'd1;
                default: ;
            endcase
        end
    end

    always @(posedge clk) begin
        case ({ready_push, ready_pop})
            2'b10: begin
                if (ready_count == 2'd0)
                    ready_pairs[0] <= push_pair;
                else
                    ready_pairs[1] <= push_pair;
            end
            2'b01: ready_pairs[0] <= ready_pairs[1];
            2'b11: begin
                if (ready_count == 2'd1)
                    ready_pairs[0] <= push_pair;
                else begin
                    ready_pairs[0] <= ready_pairs[1];
                    ready_pairs[1] <= push_pair;
                end
            end
            default: ;
        endcase
    end

    // OCCASION IN THE FIT
    always @(posedge clk) begin
        if (!rst_n)
            fit_valid <= 1'b0;
        else if (fit_start)
            fit_valid <= ready_count != 2'd0;
        else if (projection_done)
            fit_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (fit_start)
            fit_pair <= ready_pairs[0];
    end

    // ROTATOR INPUT
    always @(posedge clk) begin
        if (!rst_n) begin
            ingest_valid <= 1'b0;
            correlator_clear <= 1'b0;
            burst_request <= 1'b0;
        end else begin
            ingest_valid <= accept;
            correlator_clear <= accept & first_position & (fft_antenna == 3'd0);
            burst_request <= hop_complete;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            ingest_position <= fft_comb;
            ingest_sample <= fft_iq;
            ingest_tag <= {1'b0, overlap, first_position, sample_pair, fft_antenna, fft_comb[7:0]};
        end
    end

    // OVERLAP READS
    // The read is posted one cycle after classification, so that its data lands after the
    // correlator has used the previous word of the quad and before this sample needs it.
    always @(posedge clk) begin
        if (!rst_n)
            read_request <= 1'b0;
        else
            read_request <= ingest_valid & ingest_tag[13] & (ingest_tag[9:8] == 2'd0);
    end

    always @(posedge clk) begin
        if (ingest_valid) begin
            read_quad <= ingest_tag[10];
            read_pair <= ingest_tag[11];
            read_address <= ingest_tag[7:0];
        end
    end

    // STATUS
    always @(posedge clk) begin
        if (!rst_n) begin
            overrun <= 1'b0;
            tag_error <= 1'b0;
            busy <= 1'b0;
        end else begin
            overrun <= drop_for_pass | drop_for_pair | drop_blocked;
            tag_error <= drop_tag;
            busy <= holding | pass_busy | (ready_count != 2'd0) | engine_busy | taps_pending;
        end
    end

endmodule

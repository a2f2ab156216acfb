// Correlation window and 45-bit sums of the participating slices' bursts.
module srs_corr_sum (
  input  wire          clk,
  input  wire          rst_n,

  // Slice correlation ports
  input  wire [7:0]    cor_valid,
  input  wire [335:0]  cor_data,
  input  wire [7:0]    output_enable,

  // Occasion in reception
  input  wire [7:0]    member_set,
  input  wire          sum_enable,
  input  wire          window_clear,

  // Window result
  output reg           window_close,
  output wire [7:0]    window_kept,
  output reg  [7:0]    window_missed,
  output reg           burst_done,

  // Pair sums
  output wire          sum_valid,
  output wire          sum_second,
  output wire [44:0]   sum_re,
  output wire [44:0]   sum_im
);

  // TRANSPORT FROM THE SLICES
  reg [7:0]   near_valid;
  reg [335:0] near_data;
  reg [7:0]   hub_valid;
  reg [335:0] hub_data;

  wire [7:0] cor_arrival = cor_valid & output_enable;

  // The valid bits load every cycle: a shared enable would OR all eight slices' cor_valid into one
  // clock gate, and each slice's near stage stands by that slice, up to 450 um from the others.
  always @(posedge clk) begin
    if (!rst_n) begin
      near_valid <= 8'd0;
      hub_valid <= 8'd0;
    end else begin
      near_valid <= cor_arrival;
      hub_valid <= near_valid;
    end
  end

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_transport
      // The near stage's data loads on the slice's own cor_valid, so that its clock gate's enable
      // comes from the slice alone; output_enable, from the sequencer in the corridor, masks only
      // near_valid, and hub_data loads on near_valid alone.
      always @(posedge clk) begin
        if (cor_valid[s])
          near_data[42*s +: 42] <= cor_data[42*s +: 42];
      end

      always @(posedge clk) begin
        if (near_valid[s])
          hub_data[42*s +: 42] <= near_data[42*s +: 42];
      end
    end
  endgenerate

  // WINDOW STATE
  reg        window_open;
  reg        window_closed;
  reg [3:0]  window_count;
  reg [7:0]  kept_set;
  reg [1:0]  next_beat;
  reg [15:0] beat_count;                   // two bits a slice
  reg [31:0] have_beat;                    // bit 4s+k: beat k of slice s is buffered
  reg [1343:0] beat_buffer;                // 42 bits per beat, four beats per slice

  wire [7:0] have_first;
  wire [7:0] have_next;
  wire [7:0] accept;

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_flags
      wire [3:0] slice_have = have_beat[4*s +: 4];

      assign have_first[s] = slice_have[0];
      assign have_next[s] = slice_have[next_beat];
      assign accept[s] = hub_valid[s] & member_set[s] & ~(window_closed & ~kept_set[s]) & ~slice_have[3];
    end
  endgenerate

  wire       any_first = |(have_first & member_set);
  wire       all_first = ((member_set & ~have_first) == 8'd0);
  wire       close_now = ~window_closed & (window_open | any_first) & (all_first | (window_count == 4'd3));
  wire [7:0] issue_mask = window_closed ? kept_set : (member_set & have_first);
  wire       issue = (close_now | window_closed) & ((issue_mask & ~have_next) == 8'd0);
  wire       last_issue = issue & (next_beat == 2'd3);

  // Buffer one burst per slice
  wire buffer_clear = !rst_n || window_clear || last_issue;

  always @(posedge clk) begin
    if (buffer_clear || (|accept)) begin
      have_beat <= buffer_clear ? 32'd0 : (have_beat | accept_bits(accept, beat_count));
      beat_count <= buffer_clear ? 16'd0 : next_counts(accept, beat_count);
    end
  end

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_buffer
      genvar k;
      for (k = 0; k < 4; k = k + 1) begin : g_beat
        always @(posedge clk) begin
          if (accept[s] && beat_count[2*s +: 2] == k)
            beat_buffer[168*s + 42*k +: 42] <= hub_data[42*s +: 42];
        end
      end
    end
  endgenerate

  function [31:0] accept_bits;
    input [7:0]  slices;
    input [15:0] counts;
    integer i;
    begin
      accept_bits = 32'd0;
      for (i = 0; i < 8; i = i + 1)
        accept_bits[4*i + {30'd0, counts[2*i +: 2]}] = slices[i];
    end
  endfunction

  function [15:0] next_counts;
    input [7:0]  slices;
    input [15:0] counts;
    integer i;
    begin
      next_counts = counts;
      for (i = 0; i < 8; i = i + 1)
        if (slices[i])
          next_counts[2*i +: 2] = counts[2*i +: 2] + 2'd1;
    end
  endfunction

  // Open, close and walk the beats
  always @(posedge clk) begin
    if (!rst_n || window_clear || last_issue) begin
      window_open <= 1'b0;
      window_closed <= 1'b0;
      window_count <= 4'd0;
      next_beat <= 2'd0;
    end else begin
      if (close_now) begin
        window_open <= 1'b0;
        window_closed <= 1'b1;
      end else if (any_first) begin
        window_open <= 1'b1;
        window_count <= window_count + 4'd1;
      end

      if (issue)
        next_beat <= next_beat + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (close_now)
      kept_set <= member_set & have_first;
  end

  // WINDOW RESULT
  always @(posedge clk) begin
    if (!rst_n || window_clear) begin
      window_close <= 1'b0;
      burst_done <= 1'b0;
    end else if (close_now | window_close | last_issue | burst_done) begin
      window_close <= close_now;
      burst_done <= last_issue;
    end
  end

  // The kept set is one register: a second copy with the same load would be merged by synthesis,
  // and the netlist would keep only one of the two names.
  assign window_kept = kept_set;

  always @(posedge clk) begin
    if (close_now)
      window_missed <= member_set & ~have_first;
  end

  // BEAT SELECTION
  // The beat select fans out to every operand bit, so the selected beats are registered before the
  // adders. This stage adds one cycle to the alignment loop.
  reg         operand_valid;
  reg [1:0]   operand_beat;
  reg [335:0] operand_bits;                // 42 bits a slice; the sign bit is extended at the adders

  wire        sum_issue = issue & sum_enable;

  always @(posedge clk) begin
    if (!rst_n || window_clear)
      operand_valid <= 1'b0;
    else if (sum_issue | operand_valid)
      operand_valid <= sum_issue;
  end

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_operand
      wire [41:0] beat_value = beat_buffer[168*s + 42*next_beat +: 42];

      always @(posedge clk) begin
        if (sum_issue)
          operand_bits[42*s +: 42] <= issue_mask[s] ? beat_value : 42'd0;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (sum_issue)
      operand_beat <= next_beat;
  end

  // SUM OF EIGHT, FIRST STAGE
  reg         pair_valid;
  reg [1:0]   pair_beat;
  reg [43:0]  pair_low;
  reg [43:0]  pair_high;

  wire [42:0] operand [0:7];
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_pair_operand
      assign operand[s] = {operand_bits[42*s + 41], operand_bits[42*s +: 42]};
    end
  endgenerate

  wire [43:0] sum_01 = {operand[0][42], operand[0]} + {operand[1][42], operand[1]};
  wire [43:0] sum_23 = {operand[2][42], operand[2]} + {operand[3][42], operand[3]};
  wire [43:0] sum_45 = {operand[4][42], operand[4]} + {operand[5][42], operand[5]};
  wire [43:0] sum_67 = {operand[6][42], operand[6]} + {operand[7][42], operand[7]};

  always @(posedge clk) begin
    if (!rst_n || window_clear)
      pair_valid <= 1'b0;
    else if (operand_valid | pair_valid)
      pair_valid <= operand_valid;
  end

  always @(posedge clk) begin
    if (operand_valid) begin
      pair_beat <= operand_beat;
      pair_low <= sum_01 + sum_23;
      pair_high <= sum_45 + sum_67;
    end
  end

  // SUM OF EIGHT, SECOND STAGE
  reg         total_valid;
  reg [1:0]   total_beat;
  reg [44:0]  total;
  reg [44:0]  first_part;

  always @(posedge clk) begin
    if (!rst_n || window_clear)
      total_valid <= 1'b0;
    else if (pair_valid | total_valid)
      total_valid <= pair_valid;
  end

  always @(posedge clk) begin
    if (pair_valid) begin
      total_beat <= pair_beat;
      total <= {pair_low[43], pair_low} + {pair_high[43], pair_high};
    end
  end

  // Real parts wait for their imaginary beat
  always @(posedge clk) begin
    if (total_valid && !total_beat[0])
      first_part <= total;
  end

  assign sum_valid = total_valid & total_beat[0];
  assign sum_second = total_beat[1];
  assign sum_re = first_part;
  assign sum_im = total;

endmodule

// Notch-edge sample registers and equal-depth gated pipes to the slices.
module srs_sample_ingress (
  input  wire         clk,
  input  wire         rst_n,

  // FFT ports
  input  wire [7:0]   fft_valid,
  input  wire [255:0] fft_iq,
  input  wire [23:0]  fft_antenna,
  input  wire [15:0]  fft_hop,
  input  wire [71:0]  fft_comb,

  // Occasion start and forwarding
  output reg  [7:0]   start_seen,
  input  wire [7:0]   forward_mask,
  input  wire [7:0]   refused_set,
  output wire [7:0]   refused_drop,
  output wire         stream_active,

  // Slice streams
  output reg  [7:0]   slice_fft_valid,
  output reg  [255:0] slice_fft_iq,
  output reg  [23:0]  slice_fft_antenna,
  output reg  [15:0]  slice_fft_hop,
  output reg  [71:0]  slice_fft_comb
);

  reg [7:0]   edge_valid;
  reg [255:0] edge_iq;
  reg [23:0]  edge_antenna;
  reg [15:0]  edge_hop;
  reg [71:0]  edge_comb;

  reg [7:0]   hold_valid;
  reg [255:0] hold_iq;
  reg [23:0]  hold_antenna;
  reg [15:0]  hold_hop;
  reg [71:0]  hold_comb;
  reg [7:0]   mask_local;

  reg [7:0]   gate_valid;
  reg [255:0] gate_iq;
  reg [23:0]  gate_antenna;
  reg [15:0]  gate_hop;
  reg [71:0]  gate_comb;

  // The forwarding decision comes from the hub a cycle after the start is seen at the notch edge, so
  // samples wait one stage here and the mask is registered beside them.
  always @(posedge clk) begin
    if (!rst_n)
      mask_local <= 8'd0;
    else
      mask_local <= forward_mask;
  end

  wire [7:0]  forward = hold_valid & mask_local;

  assign stream_active = |forward;

  // REFUSED SAMPLES
  // A refused sample is counted as an overrun at the depth of a slice's own overrun pulse (gate, leaf,
  // slice input, slice status, first status stage), so that no two samples of a stream meet in one count.
  wire [7:0]  refused = hold_valid & refused_set;
  reg  [39:0] refused_pipe;

  always @(posedge clk) begin
    if (!rst_n)
      refused_pipe <= 40'd0;
    else if ((|refused) | (|refused_pipe))
      refused_pipe <= {refused_pipe[31:0], refused};
  end

  assign refused_drop = refused_pipe[39:32];

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_stream

      // NOTCH EDGE REGISTER
      always @(posedge clk) begin
        if (!rst_n) begin
          edge_valid[s] <= 1'b0;
          start_seen[s] <= 1'b0;
        end else if (fft_valid[s] | edge_valid[s]) begin
          edge_valid[s] <= fft_valid[s];
          start_seen[s] <= fft_valid[s] & (fft_hop[2*s +: 2] == 2'd0) & (fft_comb[9*s +: 9] == 9'd0) & (fft_antenna[3*s +: 3] == 3'd0);
        end
      end

      always @(posedge clk) begin
        if (fft_valid[s]) begin
          edge_iq[32*s +: 32] <= fft_iq[32*s +: 32];
          edge_antenna[3*s +: 3] <= fft_antenna[3*s +: 3];
          edge_hop[2*s +: 2] <= fft_hop[2*s +: 2];
          edge_comb[9*s +: 9] <= fft_comb[9*s +: 9];
        end
      end

      // DECISION WAIT
      always @(posedge clk) begin
        if (!rst_n)
          hold_valid[s] <= 1'b0;
        else if (edge_valid[s] | hold_valid[s])
          hold_valid[s] <= edge_valid[s];
      end

      always @(posedge clk) begin
        if (edge_valid[s]) begin
          hold_iq[32*s +: 32] <= edge_iq[32*s +: 32];
          hold_antenna[3*s +: 3] <= edge_antenna[3*s +: 3];
          hold_hop[2*s +: 2] <= edge_hop[2*s +: 2];
          hold_comb[9*s +: 9] <= edge_comb[9*s +: 9];
        end
      end

      // OCCASION GATE
      always @(posedge clk) begin
        if (!rst_n)
          gate_valid[s] <= 1'b0;
        else if (forward[s] | gate_valid[s])
          gate_valid[s] <= forward[s];
      end

      always @(posedge clk) begin
        if (forward[s]) begin
          gate_iq[32*s +: 32] <= hold_iq[32*s +: 32];
          gate_antenna[3*s +: 3] <= hold_antenna[3*s +: 3];
          gate_hop[2*s +: 2] <= hold_hop[2*s +: 2];
          gate_comb[9*s +: 9] <= hold_comb[9*s +: 9];
        end
      end

      // SLICE LEAF REGISTER
      always @(posedge clk) begin
        if (!rst_n)
          slice_fft_valid[s] <= 1'b0;
        else if (gate_valid[s] | slice_fft_valid[s])
          slice_fft_valid[s] <= gate_valid[s];
      end

      always @(posedge clk) begin
        if (gate_valid[s]) begin
          slice_fft_iq[32*s +: 32] <= gate_iq[32*s +: 32];
          slice_fft_antenna[3*s +: 3] <= gate_antenna[3*s +: 3];
          slice_fft_hop[2*s +: 2] <= gate_hop[2*s +: 2];
          slice_fft_comb[9*s +: 9] <= gate_comb[9*s +: 9];
        end
      end

    end
  endgenerate

endmodule

// Top of the SRS channel estimator with eight slices on an L-shaped floorplan.
module srs_chest #(
  parameter FIT_LANES = 1                      // must equal the slice's own default
) (
  input  wire         clk_core,
  input  wire         clk_fabric,
  input  wire         rst_core_n,
  input  wire         rst_fabric_n,

  // FFT SAMPLES
  input  wire [7:0]   fft_valid,
  input  wire [255:0] fft_iq,
  input  wire [23:0]  fft_antenna,
  input  wire [15:0]  fft_hop,
  input  wire [71:0]  fft_comb,

  // TAPS
  output wire         tap_tvalid,
  input  wire         tap_tready,
  output wire [127:0] tap_tdata,
  output wire         tap_tlast,
  output wire         tap_tuser,

  // AHB-LITE SLAVE
  input  wire         ahb_hsel,
  input  wire [15:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [2:0]   ahb_hburst,              // every burst type is served as single transfers
  input  wire [3:0]   ahb_hprot,               // not used
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hresp,

  // TEST
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [37:0]  scan_in,
  output wire [37:0]  scan_out
);

  // RESETS
  wire core_reset_n;
  wire fabric_reset_n;

  srs_reset u_reset (
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .rst_core_n     (rst_core_n),
    .rst_fabric_n   (rst_fabric_n),
    .scan_mode      (scan_mode),
    .core_reset_n   (core_reset_n),
    .fabric_reset_n (fabric_reset_n)
  );

  // REGISTER FILE
  wire [255:0] mirror_values;
  wire [15:0]  register_written;
  wire         matrix_commit;
  wire [8:0]   matrix_hold_addr;
  wire [255:0] matrix_hold_word;
  wire         error_clear;
  wire [26:0]  error_clear_mask;
  wire         matrix_pending;
  wire         core_down;
  wire [16:0]  status_copy;
  wire [26:0]  error_copy;
  wire [31:0]  drops_copy;
  wire [15:0]  occasions_copy;

  srs_ahb_regs u_ahb_regs (
    .clk              (clk_fabric),
    .rst_n            (fabric_reset_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr[15:2]),
    .ahb_htrans       (ahb_htrans[1]),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .mirror_values    (mirror_values),
    .register_written (register_written),
    .matrix_commit    (matrix_commit),
    .matrix_hold_addr (matrix_hold_addr),
    .matrix_hold_word (matrix_hold_word),
    .error_clear      (error_clear),
    .error_clear_mask (error_clear_mask),
    .matrix_pending   (matrix_pending),
    .core_down        (core_down),
    .status_copy      (status_copy),
    .error_copy       (error_copy),
    .drops_copy       (drops_copy),
    .occasions_copy   (occasions_copy)
  );

  // CROSSINGS
  wire [223:0] core_config;
  wire         core_run;
  wire [7:0]   slice_enable;
  wire         mirror_complete;
  wire         matrix_valid;
  wire [8:0]   matrix_addr;
  wire [255:0] matrix_word;
  wire         matrix_written;
  wire [7:0]   overrun;
  wire [7:0]   tag_error;
  wire [7:0]   slice_busy;
  wire [7:0]   window_miss_event;
  wire         discard_event;
  wire         abandon_event;
  wire         merge_done;
  wire [7:0]   slice_ready;
  wire [7:0]   held_mask;
  wire [7:0]   forward_mask;
  wire [7:0]   refused_set;
  wire [7:0]   refused_drop;
  wire         stream_active;
  wire         core_idle;

  srs_reg_mirror u_reg_mirror (
    .clk_fabric       (clk_fabric),
    .fabric_rst_n     (fabric_reset_n),
    .core_reset_port_n (rst_core_n),
    .mirror_values    (mirror_values),
    .register_written (register_written),
    .matrix_commit    (matrix_commit),
    .matrix_hold_addr (matrix_hold_addr),
    .matrix_hold_word (matrix_hold_word),
    .error_clear      (error_clear),
    .error_clear_mask (error_clear_mask),
    .matrix_pending   (matrix_pending),
    .core_down        (core_down),
    .status_copy      (status_copy),
    .error_copy       (error_copy),
    .drops_copy       (drops_copy),
    .occasions_copy   (occasions_copy),
    .clk_core         (clk_core),
    .core_rst_n       (core_reset_n),
    .core_config       (core_config),
    .core_run          (core_run),
    .core_slice_enable (slice_enable),
    .mirror_complete  (mirror_complete),
    .matrix_valid     (matrix_valid),
    .matrix_addr      (matrix_addr),
    .matrix_word      (matrix_word),
    .matrix_written   (matrix_written),
    .overrun          (overrun),
    .tag_error        (tag_error),
    .window_miss      (window_miss_event),
    .discard_event    (discard_event),
    .abandon_event    (abandon_event),
    .occasion_done    (merge_done),
    .slice_ready      (slice_ready),
    .slice_busy       (slice_busy | held_mask),
    .core_idle        (core_idle)
  );

  // Nothing runs until a whole sweep has arrived after a core reset
  wire run = core_run & mirror_complete;

  // SLICE SEQUENCING
  wire [7:0]   slice_clock;
  wire [7:0]   slice_reset_n;
  wire [7:0]   output_enable;
  wire [7:0]   slice_cfg_valid;
  wire [31:0]  slice_cfg_addr;
  wire [127:0] slice_cfg_data;
  wire [7:0]   slice_sts_overrun;
  wire [7:0]   slice_sts_tag_error;
  wire [7:0]   slice_sts_busy;

  srs_slice_ctrl u_slice_ctrl (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .scan_mode           (scan_mode),
    .run                 (run),
    .slice_enable        (slice_enable),
    .config_values       (core_config),
    .forward_mask        (forward_mask),
    .held_mask           (held_mask),
    .slice_ready         (slice_ready),
    .output_enable       (output_enable),
    .slice_clock         (slice_clock),
    .slice_reset_n       (slice_reset_n),
    .slice_cfg_valid     (slice_cfg_valid),
    .slice_cfg_addr      (slice_cfg_addr),
    .slice_cfg_data      (slice_cfg_data),
    .slice_sts_overrun   (slice_sts_overrun),
    .slice_sts_tag_error (slice_sts_tag_error),
    .slice_sts_busy      (slice_sts_busy),
    .refused_drop        (refused_drop),
    .overrun             (overrun),
    .tag_error           (tag_error),
    .busy                (slice_busy)
  );

  // SAMPLE INGRESS
  wire [7:0]   start_seen;
  wire [7:0]   slice_fft_valid;
  wire [255:0] slice_fft_iq;
  wire [23:0]  slice_fft_antenna;
  wire [15:0]  slice_fft_hop;
  wire [71:0]  slice_fft_comb;

  srs_sample_ingress u_ingress (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .fft_valid         (fft_valid),
    .fft_iq            (fft_iq),
    .fft_antenna       (fft_antenna),
    .fft_hop           (fft_hop),
    .fft_comb          (fft_comb),
    .start_seen        (start_seen),
    .forward_mask      (forward_mask),
    .refused_set       (refused_set),
    .refused_drop      (refused_drop),
    .stream_active     (stream_active),
    .slice_fft_valid   (slice_fft_valid),
    .slice_fft_iq      (slice_fft_iq),
    .slice_fft_antenna (slice_fft_antenna),
    .slice_fft_hop     (slice_fft_hop),
    .slice_fft_comb    (slice_fft_comb)
  );

  // CORRELATION SUM AND CORDIC
  wire [7:0]   slice_cor_valid;
  wire [335:0] slice_cor_data;
  wire [7:0]   member_set;
  wire         sum_enable;
  wire         window_clear;
  wire         window_close;
  wire [7:0]   window_kept;
  wire [7:0]   window_missed;
  wire         burst_done;
  wire         sum_valid;
  wire         sum_second;
  wire [44:0]  sum_re;
  wire [44:0]  sum_im;
  wire         cordic_valid;
  wire         cordic_second;
  wire [15:0]  cordic_phase;

  srs_corr_sum u_corr_sum (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .cor_valid     (slice_cor_valid),
    .cor_data      (slice_cor_data),
    .output_enable (output_enable),
    .member_set    (member_set),
    .sum_enable    (sum_enable),
    .window_clear  (window_clear),
    .window_close  (window_close),
    .window_kept   (window_kept),
    .window_missed (window_missed),
    .burst_done    (burst_done),
    .sum_valid     (sum_valid),
    .sum_second    (sum_second),
    .sum_re        (sum_re),
    .sum_im        (sum_im)
  );

  srs_cordic u_cordic (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .in_valid   (sum_valid),
    .in_second  (sum_second),
    .in_re      (sum_re),
    .in_im      (sum_im),
    .out_valid  (cordic_valid),
    .out_second (cordic_second),
    .out_phase  (cordic_phase)
  );

  // ALIGNMENT AND FIT CONTROL
  wire        adj_valid;
  wire [7:0]  adj_mask;
  wire [1:0]  adj_cmd;
  wire [31:0] adj_data;
  wire        gram_start;
  wire [7:0]  gram_mask;
  wire        merge_start;
  wire [7:0]  merge_set;

  srs_align_ctrl #(
    .FIT_LANES (FIT_LANES)
  ) u_align_ctrl (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .num_pos           (core_config[9:0]),
    .num_hops          (core_config[18:16]),
    .start_seen        (start_seen),
    .slice_ready       (slice_ready),
    .stream_active     (stream_active),
    .forward_mask      (forward_mask),
    .refused_set       (refused_set),
    .member_set        (member_set),
    .sum_enable        (sum_enable),
    .window_clear      (window_clear),
    .window_close      (window_close),
    .window_kept       (window_kept),
    .window_missed     (window_missed),
    .burst_done        (burst_done),
    .cordic_valid      (cordic_valid),
    .cordic_second     (cordic_second),
    .cordic_phase      (cordic_phase),
    .adj_valid         (adj_valid),
    .adj_mask          (adj_mask),
    .adj_cmd           (adj_cmd),
    .adj_data          (adj_data),
    .gram_start        (gram_start),
    .gram_mask         (gram_mask),
    .merge_start       (merge_start),
    .merge_set         (merge_set),
    .merge_done        (merge_done),
    .held_mask         (held_mask),
    .core_idle         (core_idle),
    .abandon_event     (abandon_event),
    .window_miss_event (window_miss_event),
    .discard_event     (discard_event)
  );

  // COEFFICIENT BROADCAST
  wire [7:0]   slice_adj_valid;
  wire [15:0]  slice_adj_cmd;
  wire [255:0] slice_adj_data;
  wire [7:0]   slice_coef_valid;
  wire [255:0] slice_coef_data;

  srs_coef_broadcast #(
    .FIT_LANES (FIT_LANES)
  ) u_coef_broadcast (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .adj_valid        (adj_valid),
    .adj_mask         (adj_mask),
    .adj_cmd          (adj_cmd),
    .adj_data         (adj_data),
    .gram_start       (gram_start),
    .gram_mask        (gram_mask),
    .matrix_valid     (matrix_valid),
    .matrix_addr      (matrix_addr),
    .matrix_word      (matrix_word),
    .matrix_written   (matrix_written),
    .slice_adj_valid  (slice_adj_valid),
    .slice_adj_cmd    (slice_adj_cmd),
    .slice_adj_data   (slice_adj_data),
    .slice_coef_valid (slice_coef_valid),
    .slice_coef_data  (slice_coef_data)
  );

  // TAP MERGE
  wire [7:0]   slice_tap_avail;
  wire [7:0]   slice_tap_valid;
  wire [255:0] slice_tap_data;
  wire [7:0]   slice_tap_pull;

  srs_tap_merge u_tap_merge (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .merge_start     (merge_start),
    .merge_set       (merge_set),
    .merge_done      (merge_done),
    .output_enable   (output_enable),
    .slice_tap_avail (slice_tap_avail),
    .slice_tap_valid (slice_tap_valid),
    .slice_tap_data  (slice_tap_data),
    .slice_tap_pull  (slice_tap_pull),
    .tap_tready      (tap_tready),
    .tap_tvalid      (tap_tvalid),
    .tap_tdata       (tap_tdata),
    .tap_tlast       (tap_tlast),
    .tap_tuser       (tap_tuser)
  );

  // SLICES
  wire [31:0] slice_scan_out;
  reg  [31:0] scan_out_stage;
  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slice
      srs_slice u_slice (
        .clk_core      (slice_clock[s]),
        .rst_core_n    (slice_reset_n[s]),
        .fft_valid     (slice_fft_valid[s]),
        .fft_iq        (slice_fft_iq[32*s +: 32]),
        .fft_antenna   (slice_fft_antenna[3*s +: 3]),
        .fft_hop       (slice_fft_hop[2*s +: 2]),
        .fft_comb      (slice_fft_comb[9*s +: 9]),
        .cor_valid     (slice_cor_valid[s]),
        .cor_data      (slice_cor_data[42*s +: 42]),
        .adj_valid     (slice_adj_valid[s]),
        .adj_cmd       (slice_adj_cmd[2*s +: 2]),
        .adj_data      (slice_adj_data[32*s +: 32]),
        .coef_valid    (slice_coef_valid[s]),
        .coef_data     (slice_coef_data[32*s +: 32]),
        .cfg_valid     (slice_cfg_valid[s]),
        .cfg_addr      (slice_cfg_addr[4*s +: 4]),
        .cfg_data      (slice_cfg_data[16*s +: 16]),
        .tap_avail     (slice_tap_avail[s]),
        .tap_valid     (slice_tap_valid[s]),
        .tap_data      (slice_tap_data[32*s +: 32]),
        .tap_pull      (slice_tap_pull[s]),
        .sts_overrun   (slice_sts_overrun[s]),
        .sts_tag_error (slice_sts_tag_error[s]),
        .sts_busy      (slice_sts_busy[s]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[4*s +: 4]),
        .scan_out      (slice_scan_out[4*s +: 4])
      );
    end
  endgenerate

  // SCAN OUTPUT STAGE
  // Each chain through a slice leaves through a top register, so scan_out is timed from a register
  // by the pin like every other output. The flow ties each stage register's scan input to its data
  // input, so it shifts as one more bit of its chain. It carries chain data only and has no reset.
  always @(posedge clk_core)
    scan_out_stage <= slice_scan_out;
  assign scan_out[31:0] = scan_out_stage;

  // The top's own chains are stitched by the flow
  assign scan_out[37:32] = 6'd0;

endmodule

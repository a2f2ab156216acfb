`timescale 1ns/1ps

module srs_chest_tb;

  localparam int SAMPLE_DEPTH = 32768;
  localparam int TAP_DEPTH = 16384;
  localparam int QUEUE_DEPTH = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int DETAIL_LIMIT = 8;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_CTRL = 16'h004;
  localparam logic [15:0] ADDR_SLICE_EN = 16'h008;
  localparam logic [15:0] ADDR_STATUS = 16'h00C;
  localparam logic [15:0] ADDR_ERROR = 16'h010;
  localparam logic [15:0] ADDR_DROPS = 16'h014;
  localparam logic [15:0] ADDR_OCCASIONS = 16'h018;
  localparam logic [15:0] ADDR_NUM_POS = 16'h020;
  localparam logic [15:0] ADDR_NUM_HOPS = 16'h024;
  localparam logic [15:0] ADDR_HOP_START0 = 16'h028;
  localparam logic [15:0] ADDR_HOP_END0 = 16'h038;
  localparam logic [15:0] ADDR_COVER_ROOT = 16'h048;
  localparam logic [15:0] ADDR_COVER_SHIFT = 16'h04C;
  localparam logic [15:0] ADDR_TAP_STEP = 16'h050;
  localparam logic [15:0] ADDR_SHIFTS = 16'h054;
  localparam logic [15:0] ADDR_MAT_DATA0 = 16'h100;
  localparam logic [15:0] ADDR_MAT_ADDR = 16'h120;

  localparam logic [31:0] ID_VALUE = 32'h5343_4501;
  localparam int OVERRUN_BASE = 0;
  localparam int TAG_ERROR_BASE = 8;
  localparam int WINDOW_MISS_BASE = 16;
  localparam int TAP_OVERRUN_BIT = 24;
  localparam int CFG_LOCKED_BIT = 25;
  localparam int ABANDON_BIT = 26;
  localparam int CORE_IDLE_BIT = 16;
  localparam int MATRIX_PENDING_BIT = 17;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HBURST_SINGLE = 3'b000;
  localparam logic [2:0] HBURST_INCR = 3'b001;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int MATRIX_WAIT_LIMIT = 40;
  localparam int MATRIX_RESET_WAIT_LIMIT = 3;  // fabric cycles a MAT_ADDR write may wait once the fabric sees a core reset
  localparam int RESET_REACH_CYCLES = 3;     // cycles a reset may take to reach the port logic

  // SLICE CLOCK TIMING
  localparam int QUIET_CYCLES = 16;
  localparam int WAKE_EDGES = 4;                      // start sample taken at edge E0, first slice edge at E0 + 4
  localparam int STOP_EDGES = QUIET_CYCLES + 3;       // last slice edge at K + 19
  localparam int OFF_STOP_LIMIT = 64;                 // allowance for the off state's reset and stop, which have no stated count

  // PORTS
  logic          clk_core = 1'b0;
  logic          clk_fabric = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_fabric_n = 1'b0;
  logic [7:0]    fft_valid = '0;
  logic [255:0]  fft_iq = '0;
  logic [23:0]   fft_antenna = '0;
  logic [15:0]   fft_hop = '0;
  logic [71:0]   fft_comb = '0;
  logic          tap_tvalid;
  logic          tap_tready = 1'b0;
  logic [127:0]  tap_tdata;
  logic          tap_tlast;
  logic          tap_tuser;
  logic          ahb_hsel = 1'b0;
  logic [15:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = HTRANS_IDLE;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = HSIZE_WORD;
  logic [2:0]    ahb_hburst = HBURST_SINGLE;
  logic [3:0]    ahb_hprot = 4'b0011;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [37:0]   scan_in = '0;
  logic [37:0]   scan_out;

  // LATE STREAM
  // One stream can run up to three cycles behind the others, inside the correlation window.
  localparam int LATE_STREAM = 5;
  int            late_cycles = 0;
  logic [46:0]   late_line [1:3];
  logic [7:0]    port_valid;
  logic [255:0]  port_iq;
  logic [23:0]   port_antenna;
  logic [15:0]   port_hop;
  logic [71:0]   port_comb;

  wire [46:0] late_lane = {fft_valid[LATE_STREAM], fft_iq[32 * LATE_STREAM +: 32], fft_antenna[3 * LATE_STREAM +: 3],
                           fft_hop[2 * LATE_STREAM +: 2], fft_comb[9 * LATE_STREAM +: 9]};
  wire [46:0] late_port = (late_cycles == 0) ? late_lane : late_line[late_cycles];

  always @(posedge clk_core) begin
    late_line[1] <= late_lane;
    late_line[2] <= late_line[1];
    late_line[3] <= late_line[2];
  end

  always_comb begin
    port_valid = fft_valid;
    port_iq = fft_iq;
    port_antenna = fft_antenna;
    port_hop = fft_hop;
    port_comb = fft_comb;
    port_valid[LATE_STREAM] = late_port[46];
    port_iq[32 * LATE_STREAM +: 32] = late_port[45:14];
    port_antenna[3 * LATE_STREAM +: 3] = late_port[13:11];
    port_hop[2 * LATE_STREAM +: 2] = late_port[10:9];
    port_comb[9 * LATE_STREAM +: 9] = late_port[8:0];
  end

  // HELD LAST SAMPLE
  // The last sample of one hop on one stream can be held back and sent alone, so that its slice misses the
  // correlation window. It applies to the next occasion sent and is then cleared.
  int            held_stream = -1;
  int            held_hop = 0;
  int            held_delay = 0;

  // DESIGN
  srs_chest dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .fft_valid     (port_valid),
    .fft_iq        (port_iq),
    .fft_antenna   (port_antenna),
    .fft_hop       (port_hop),
    .fft_comb      (port_comb),
    .tap_tvalid    (tap_tvalid),
    .tap_tready    (tap_tready),
    .tap_tdata     (tap_tdata),
    .tap_tlast     (tap_tlast),
    .tap_tuser     (tap_tuser),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Single slave on the bus, so its own hreadyout closes the loop
  assign ahb_hready = ahb_hreadyout;

  // RUN SETTINGS
  string     test_name = "";
  string     test_variant = "";
  string     case_name = "";
  string     case_root = "tests/cases";
  real       core_period = 1.0172;
  real       core_high = 0.509;
  real       core_low = 0.508;
  real       core_quarter = 0.254;
  real       core_half = 0.509;
  real       fabric_period = 2.5;
  real       fabric_quarter = 0.625;
  real       fabric_half = 1.25;
  bit        settings_ready = 1'b0;
  real       watchdog_ns = 100000.0;
  int        error_count = 0;

  // CASE DATA
  logic [31:0]   config_word [0:31];
  logic [255:0]  matrix_word [0:511];
  logic [255:0]  sample_word [0:SAMPLE_DEPTH-1];
  logic [127:0]  tap_word [0:TAP_DEPTH-1];
  int            positions = 0;
  int            hops = 0;
  int            hop_start [0:3];
  int            hop_end [0:3];
  int            hop_offset [0:3];
  int            occasions = 0;
  logic [7:0]    case_mask = '0;
  int            samples_per_occasion = 0;
  int            lanes = 2;
  longint        engine_period = 0;
  int            tap_offset [0:8];

  // TRAFFIC STATE
  longint        core_cycle = 0;
  real           core_edge_ns = 0.0;
  longint        fabric_cycle = 0;
  logic [7:0]    stream_mask = 8'hFF;
  longint        first_sample_cycle = -1;
  longint        sent_cycle = -1;                     // cycle of the latest sample at the ports
  real           first_sample_ns = 0.0;
  real           last_tap_ns = 0.0;

  // EXPECTED TAP OCCASIONS
  int            queued = 0;
  int            head = 0;
  int            beat_index = 0;
  int            queue_source [0:QUEUE_DEPTH-1];
  logic [7:0]    queue_set [0:QUEUE_DEPTH-1];
  logic [7:0]    queue_model_set [0:QUEUE_DEPTH-1];
  longint        queue_last_sample [0:QUEUE_DEPTH-1];
  longint        queue_latency [0:QUEUE_DEPTH-1];
  bit            queue_done [0:QUEUE_DEPTH-1];
  int            data_mismatches = 0;

  // TAP PORT CONTROL
  bit            random_stalls = 1'b0;
  longint        stall_from = -1;
  longint        stall_to = -1;
  int            stall_left = 0;

  // SLICE CLOCK EXPECTATIONS
  // The bench can't see the slice clocks. For each edge it keeps the slices that must and must not be
  // clocked, and the clock probe around the bench holds the slices' clock pins to them.
  localparam int CLOCK_FREE = 0;
  localparam int CLOCK_RUN = 1;
  localparam int CLOCK_STOP = 2;
  longint        change_edge [$];
  logic [7:0]    change_set [$];
  int            change_mode [$];
  logic [7:0]    clock_must_run = '0;
  logic [7:0]    clock_must_stop = '0;
  logic [7:0]    wake_set = '0;                       // sleeping slices that the next start sample wakes
  longint        last_stop_edge = -1;
  logic [7:0]    queue_sleep_set [0:QUEUE_DEPTH-1];   // slices that sleep once the occasion's last tap has left
  logic [7:0]    queue_off_set [0:QUEUE_DEPTH-1];     // draining slices that stop once it has left

  // RESET OBSERVATION
  bit            core_judged = 1'b0;
  bit            fabric_judged = 1'b0;
  int            core_reset_low = 0;
  int            fabric_reset_low = 0;
  longint        fabric_reset_at = -1;
  int            fabric_reset_length = 0;

  // REPORTING

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish(0);
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL core cycle %0d (%0.1f ns): %s", core_cycle, $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic note(input string message);
    $display("bench: core cycle %0d: %s", core_cycle, message);
  endtask

  // CLOCKS

  bit core_clock_held = 1'b0;                         // clk_core stays low while set

  task automatic run_core_clock();
    forever begin
      #(core_low);
      if (!core_clock_held) clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
    end
  endtask

  task automatic run_fabric_clock();
    #(fabric_quarter);
    forever begin
      clk_fabric = 1'b1;
      #(fabric_half);
      clk_fabric = 1'b0;
      #(fabric_half);
    end
  endtask

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_core) core_edge_ns <= $realtime;
  always @(posedge clk_fabric) fabric_cycle <= fabric_cycle + 1;

  // Every bench process drives a quarter period after the edge and samples a quarter before the next.
  task automatic core_step();
    @(posedge clk_core);
    #(core_quarter);
  endtask

  task automatic fabric_step();
    @(posedge clk_fabric);
    #(fabric_quarter);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) core_step();
  endtask

  task automatic core_wait_until(input longint cycle);
    if (core_cycle > cycle) begin
      fail($sformatf("schedule slipped: cycle %0d is already past", cycle));
    end
    while (core_cycle < cycle) begin
      core_step();
    end
  endtask

  task automatic core_wait_past(input longint cycle);
    while (core_cycle < cycle) begin
      core_step();
    end
  endtask

  // WATCHDOG
  initial begin
    wait (settings_ready);
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  task automatic watchdog_extend(input longint core_cycles);
    watchdog_ns = $realtime + core_cycles * core_period;
  endtask

  // CASE LOADING

  function automatic int hop_length(input int h);
    return hop_end[h] - hop_start[h] + 1;
  endfunction

  function automatic longint hop_gap(input int h);
    return 8 * hop_length(h) + 96;
  endfunction

  function automatic int slice_count(input logic [7:0] set);
    return $countones(set);
  endfunction

  function automatic int slice_at_rank(input logic [7:0] set, input int rank);
    int seen = 0;
    for (int s = 0; s < 8; s++) begin
      if (set[s]) begin
        if (seen == rank) return s;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int rank_of_slice(input logic [7:0] set, input int slice);
    int rank = 0;
    for (int s = 0; s < slice; s++) begin
      if (set[s]) rank++;
    end
    return rank;
  endfunction

  // Slices the model kept in occasion k: a bad hop tag removes its slice
  function automatic logic [7:0] model_set(input int k);
    logic [7:0] set = case_mask;
    if (config_word[19] == 1 && config_word[20] == k) begin
      set[config_word[21][2:0]] = 1'b0;
    end
    return set;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int offset;
    folder = {case_root, "/", name};
    for (int i = 0; i < 32; i++) config_word[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "/config.hex"}, config_word);
    $readmemh({folder, "/matrix.hex"}, matrix_word);
    $readmemh({folder, "/samples.hex"}, sample_word);
    $readmemh({folder, "/taps.hex"}, tap_word);

    positions = config_word[0];
    hops = config_word[1];
    occasions = config_word[14];
    case_mask = config_word[15][7:0];
    samples_per_occasion = config_word[16];
    lanes = config_word[17];
    engine_period = config_word[18];
    if (hops < 1 || hops > 4 || positions < 1 || positions > 512 || occasions < 1 || occasions > 8) begin
      fail($sformatf("case %s unreadable: N %0d H %0d K %0d", folder, positions, hops, occasions));
      finish_run();
    end

    offset = 0;
    for (int h = 0; h < 4; h++) begin
      hop_start[h] = config_word[2 + h];
      hop_end[h] = config_word[6 + h];
      hop_offset[h] = offset;
      if (h < hops) offset += 8 * hop_length(h);
    end
    if (offset != samples_per_occasion) begin
      fail($sformatf("case %s: hops give %0d samples an occasion, config says %0d", name, offset, samples_per_occasion));
    end
    if (occasions * samples_per_occasion > SAMPLE_DEPTH) begin
      fail($sformatf("case %s: %0d samples exceed the bench store", name, occasions * samples_per_occasion));
      finish_run();
    end
    if (engine_period != (512 / lanes) * (positions + 64) + 64) begin
      fail($sformatf("case %s: engine period %0d does not follow from N %0d and %0d lanes", name, engine_period, positions, lanes));
    end

    tap_offset[0] = 0;
    for (int k = 0; k < 8; k++) begin
      int beats = config_word[24 + k];
      if (k < occasions && beats != 128 * slice_count(model_set(k))) begin
        fail($sformatf("case %s: occasion %0d lists %0d beats for slice set %02h", name, k, beats, model_set(k)));
      end
      tap_offset[k + 1] = tap_offset[k] + beats;
    end
    note($sformatf("case %s: N %0d, H %0d, K %0d, slices %02h, engine period %0d", name, positions, hops, occasions, case_mask, engine_period));
  endtask

  // One hop of count positions in place of the case's layout. The case's samples serve as plain data, which
  // the model's taps don't describe.
  task automatic own_one_hop(input int count);
    positions = count;
    hops = 1;
    hop_start[0] = 0;
    hop_end[0] = count - 1;
    hop_offset[0] = 0;
    samples_per_occasion = 8 * count;
    engine_period = (512 / lanes) * (count + 64) + 64;
    note($sformatf("own layout: N %0d, H 1, engine period %0d", count, engine_period));
  endtask

  // AHB-LITE MASTER

  logic [15:0]  transfer_address [0:15];
  logic         transfer_write [0:15];
  logic [31:0]  transfer_wdata [0:15];
  logic [31:0]  transfer_rdata [0:15];
  logic [2:0]   transfer_size [0:15];
  logic [1:0]   transfer_trans [0:15];
  logic [2:0]   transfer_burst [0:15];

  task automatic set_transfer(input int i, input logic [15:0] address, input logic write, input logic [31:0] data);
    transfer_address[i] = address;
    transfer_write[i] = write;
    transfer_wdata[i] = data;
    transfer_size[i] = HSIZE_WORD;
    transfer_trans[i] = HTRANS_NONSEQ;
    transfer_burst[i] = HBURST_SINGLE;
  endtask

  // Runs transfers 0 to count-1 back to back, with each address phase overlapping the previous data phase.
  int sequence_waits = 0;
  int longest_wait = 0;
  int wait_limit = MATRIX_WAIT_LIMIT;

  task automatic ahb_sequence(input int count);
    int address_index = 0;
    int data_index = -1;
    int waits = 0;
    sequence_waits = 0;
    longest_wait = 0;
    while (address_index < count || data_index >= 0) begin
      fabric_step();

      // Address phase
      if (address_index < count) begin
        ahb_hsel = 1'b1;
        ahb_haddr = transfer_address[address_index];
        ahb_htrans = transfer_trans[address_index];
        ahb_hwrite = transfer_write[address_index];
        ahb_hsize = transfer_size[address_index];
        ahb_hburst = transfer_burst[address_index];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b0;
      end

      // Data phase
      if (data_index >= 0 && transfer_write[data_index]) begin
        ahb_hwdata = transfer_wdata[data_index];
      end

      #(fabric_half);
      if (ahb_hreadyout) begin
        if (data_index >= 0) begin
          transfer_rdata[data_index] = ahb_hrdata;
        end
        data_index = (address_index < count) ? address_index : -1;
        if (address_index < count) address_index++;
        waits = 0;
      end else begin
        waits++;
        sequence_waits++;
        if (waits > longest_wait) longest_wait = waits;
        if (data_index < 0) begin
          fail("ahb_hreadyout low with no transfer in its data phase");
        end else if (!(transfer_write[data_index] && transfer_address[data_index] == ADDR_MAT_ADDR)) begin
          fail($sformatf("wait state on a transfer to %03h, only MAT_ADDR writes may wait", transfer_address[data_index]));
        end
        if (waits > wait_limit) begin
          fail($sformatf("MAT_ADDR write held for more than %0d fabric cycles", wait_limit));
          data_index = -1;
          address_index = count;
        end
      end
    end
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    set_transfer(0, address, 1'b1, data);
    ahb_sequence(1);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    set_transfer(0, address, 1'b0, '0);
    ahb_sequence(1);
    data = transfer_rdata[0];
  endtask

  task automatic ahb_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s (ahb_hrdata at %03h) expected %08h got %08h under mask %08h", name, address, value & mask, data & mask, mask));
    end
  endtask

  task automatic ahb_poll(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input int limit, input string name);
    logic [31:0] data;
    int reads = 0;
    do begin
      ahb_read(address, data);
      reads++;
    end while ((data & mask) != (value & mask) && reads < limit);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: %03h expected %08h under mask %08h, still %08h after %0d reads", name, address, value & mask, mask, data, reads));
    end
  endtask

  // Stages one matrix word and commits it, as one incrementing burst over MAT_DATA0 to MAT_ADDR.
  task automatic ahb_matrix_word(input int word, input logic [255:0] value);
    for (int j = 0; j < 8; j++) begin
      set_transfer(j, ADDR_MAT_DATA0 + 16'(4 * j), 1'b1, value[32 * j +: 32]);
      transfer_burst[j] = HBURST_INCR;
      if (j > 0) transfer_trans[j] = HTRANS_SEQ;
    end
    set_transfer(8, ADDR_MAT_ADDR, 1'b1, 32'(word));
    transfer_burst[8] = HBURST_INCR;
    transfer_trans[8] = HTRANS_SEQ;
    ahb_sequence(9);
  endtask

  // Reads one address back to back and keeps each value with the time it was sampled.
  localparam int WATCH_READS = 64;
  logic [31:0]  watch_value [0:WATCH_READS-1];
  real          watch_ns [0:WATCH_READS-1];

  task automatic ahb_watch(input logic [15:0] address);
    int issued = 0;
    int data_index = -1;
    while (issued < WATCH_READS || data_index >= 0) begin
      fabric_step();
      if (issued < WATCH_READS) begin
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = HTRANS_NONSEQ;
        ahb_hwrite = 1'b0;
        ahb_hsize = HSIZE_WORD;
        ahb_hburst = HBURST_SINGLE;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
      end
      #(fabric_half);
      if (!ahb_hreadyout) begin
        fail("wait state on a read");
      end else begin
        if (data_index >= 0) begin
          watch_value[data_index] = ahb_hrdata;
          watch_ns[data_index] = $realtime;
        end
        data_index = (issued < WATCH_READS) ? issued : -1;
        if (issued < WATCH_READS) issued++;
      end
    end
  endtask

  // FABRIC PORT CHECKS
  initial begin
    wait (settings_ready);
    forever begin
      fabric_step();
      if (fabric_reset_at >= 0 && fabric_cycle == fabric_reset_at) begin
        rst_fabric_n = 1'b0;
      end
      if (fabric_reset_at >= 0 && fabric_cycle == fabric_reset_at + fabric_reset_length) begin
        rst_fabric_n = 1'b1;
        fabric_reset_at = -1;
      end
      #(fabric_half);
      fabric_reset_low = rst_fabric_n ? 0 : fabric_reset_low + 1;
      if (fabric_reset_low >= RESET_REACH_CYCLES) begin
        fabric_judged = 1'b1;
        if (!ahb_hreadyout) fail("ahb_hreadyout low during a fabric reset");
      end
      if (fabric_judged && ahb_hresp) begin
        fail("ahb_hresp ERROR, the slave answers OKAY to every transfer");
      end
    end
  end

  task automatic pulse_fabric_reset(input longint at_cycle, input int length);
    fabric_reset_length = length;
    fabric_reset_at = at_cycle;
  endtask

  // REGISTER SEQUENCES

  task automatic program_configuration();
    ahb_write(ADDR_NUM_POS, 32'(positions));
    ahb_write(ADDR_NUM_HOPS, 32'(hops));
    for (int h = 0; h < 4; h++) begin
      ahb_write(ADDR_HOP_START0 + 16'(4 * h), 32'(hop_start[h]));
      ahb_write(ADDR_HOP_END0 + 16'(4 * h), 32'(hop_end[h]));
    end
    ahb_write(ADDR_COVER_ROOT, config_word[10]);
    ahb_write(ADDR_COVER_SHIFT, config_word[11]);
    ahb_write(ADDR_TAP_STEP, config_word[12]);
    ahb_write(ADDR_SHIFTS, config_word[13]);
  endtask

  task automatic check_configuration();
    ahb_expect(ADDR_NUM_POS, 32'h3FF, 32'(positions), "NUM_POS");
    ahb_expect(ADDR_NUM_HOPS, 32'h7, 32'(hops), "NUM_HOPS");
    for (int h = 0; h < 4; h++) begin
      ahb_expect(ADDR_HOP_START0 + 16'(4 * h), 32'h1FF, 32'(hop_start[h]), $sformatf("HOP_START%0d", h));
      ahb_expect(ADDR_HOP_END0 + 16'(4 * h), 32'h1FF, 32'(hop_end[h]), $sformatf("HOP_END%0d", h));
    end
    ahb_expect(ADDR_COVER_ROOT, 32'hFFFF, config_word[10], "COVER_ROOT");
    ahb_expect(ADDR_COVER_SHIFT, 32'hFFFF, config_word[11], "COVER_SHIFT");
    ahb_expect(ADDR_TAP_STEP, 32'hFFFF, config_word[12], "TAP_STEP");
    ahb_expect(ADDR_SHIFTS, 32'h1F1F, config_word[13], "SHIFTS");
  endtask

  task automatic load_matrix();
    for (int w = 0; w < 512; w++) begin
      ahb_matrix_word(w, matrix_word[w]);
    end
    ahb_poll(ADDR_MAT_ADDR, 32'h8000_01FF, 32'd511, 200, "MAT_ADDR after the load");
    for (int j = 0; j < 8; j++) begin
      ahb_expect(ADDR_MAT_DATA0 + 16'(4 * j), 32'hFFFF_FFFF, matrix_word[511][32 * j +: 32], $sformatf("MAT_DATA%0d", j));
    end
  endtask

  task automatic start_slices(input logic [7:0] enable);
    ahb_write(ADDR_SLICE_EN, 32'(enable));
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_poll(ADDR_STATUS, 32'hFF, 32'(enable), 2000, "slices ready after RUN");
  endtask

  task automatic setup(input logic [7:0] enable, input bit with_matrix);
    program_configuration();
    check_configuration();
    if (with_matrix) load_matrix();
    start_slices(enable);
  endtask

  // STATUS AND COUNTS

  task automatic check_registers(input logic [31:0] errors, input logic [31:0] drops, input int completed,
                                 input logic [7:0] ready);
    logic [31:0] expected_status;
    expected_status = 32'(ready) | (32'h1 << CORE_IDLE_BIT);
    ahb_poll(ADDR_STATUS, 32'h3_FFFF, expected_status, 2000, "STATUS at rest");
    ahb_expect(ADDR_ERROR, 32'hFFFF_FFFF, errors, "ERROR");
    ahb_expect(ADDR_DROPS, 32'hFFFF_FFFF, drops, "DROPS");
    ahb_expect(ADDR_OCCASIONS, 32'hFFFF, 32'(completed), "OCCASIONS");
    ahb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
  endtask

  task automatic clear_errors();
    ahb_write(ADDR_ERROR, 32'hFFFF_FFFF);
    ahb_poll(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, 400, "ERROR after a clear");
  endtask

  // Every slice of the set holds the occasion while it is projected
  task automatic check_busy(input logic [7:0] set, input string when);
    logic [31:0] data;
    ahb_read(ADDR_STATUS, data);
    if (data[16:8] != {1'b0, set}) begin
      fail($sformatf("STATUS %s: busy and core idle expected %03h got %03h", when, {1'b0, set}, data[16:8]));
    end
  endtask

  // SAMPLE STREAMS

  task automatic drive_sample(input int k, input int h, input int i);
    int index = k * samples_per_occasion + hop_offset[h] + i;
    int n = hop_start[h] + i / 8;
    int a = i % 8;
    fft_valid = stream_mask;
    fft_iq = sample_word[index];
    for (int s = 0; s < 8; s++) begin
      fft_antenna[3 * s +: 3] = 3'(a);
      fft_hop[2 * s +: 2] = 2'(h);
      fft_comb[9 * s +: 9] = 9'(n);
    end

    // Bad hop tag on the last sample of the hop, one stream only
    if (config_word[19] == 1 && config_word[20] == k && config_word[22] == h && i == 8 * hop_length(h) - 1) begin
      fft_hop[2 * config_word[21][2:0] +: 2] = 2'(h + 1);
    end
  endtask

  // Sends samples 0 to count-1 of hop h of occasion k, starting in cycle start.
  task automatic send_hop(input int k, input int h, input int count, input longint start, input int queue_index);
    bit held = (held_stream >= 0) && (h == held_hop) && (count == 8 * hop_length(h));
    core_wait_until(start);
    if (first_sample_cycle < 0) begin
      first_sample_cycle = core_cycle;
      first_sample_ns = $realtime;
    end
    for (int i = 0; i < count; i++) begin
      drive_sample(k, h, i);
      if (h == 0 && i == 0 && wake_set != 0) begin
        expect_wake(core_cycle + 1, wake_set);
        wake_set = '0;
      end
      if (h == hops - 1 && i == 8 * hop_length(h) - 1 && queue_index >= 0) begin
        queue_last_sample[queue_index] = core_cycle;
      end
      if (held && i == count - 1) fft_valid[held_stream] = 1'b0;
      sent_cycle = core_cycle;
      core_step();
    end
    fft_valid = '0;

    // Held sample, alone on its stream
    if (held) begin
      core_wait(held_delay - 1);
      drive_sample(k, h, count - 1);
      fft_valid = '0;
      fft_valid[held_stream] = 1'b1;
      sent_cycle = core_cycle;
      core_step();
      fft_valid = '0;
      held_stream = -1;
    end
  endtask

  // Hop starts of an occasion whose last sample falls in cycle last, hops at the minimum gap.
  function automatic longint hop_start_cycle(input longint last, input int h);
    longint start = last - 8 * hop_length(hops - 1) + 1;
    for (int j = hops - 2; j >= h; j--) begin
      start = start - hop_gap(j) - 8 * hop_length(j);
    end
    return start;
  endfunction

  // Hop 0 may be moved earlier, by giving early_start, to overlap the previous projection.
  // Hops after a held sample move by its delay, so that its stream keeps the minimum gap.
  task automatic send_occasion(input int k, input longint last, input longint early_start, input int queue_index);
    int shift_after = (held_stream >= 0) ? held_hop : hops;
    int shift = held_delay;
    for (int h = 0; h < hops; h++) begin
      longint start = hop_start_cycle(last, h);
      if (h == 0 && early_start >= 0) begin
        if (early_start > start) fail("early hop 0 falls after its minimum-gap slot");
        start = early_start;
      end
      if (h > shift_after) start = start + shift;
      send_hop(k, h, 8 * hop_length(h), start, queue_index);
    end
  endtask

  function automatic longint occasion_span();
    return 1 - hop_start_cycle(0, 0);
  endfunction

  // EXPECTED TAPS

  function automatic int expect_occasion(input int source, input logic [7:0] set, input logic [7:0] model);
    int q = queued;
    queue_source[q] = source;
    queue_set[q] = set;
    queue_model_set[q] = model;
    queue_last_sample[q] = -1;
    queue_latency[q] = -1;
    queue_done[q] = 1'b0;
    queue_sleep_set[q] = '0;
    queue_off_set[q] = '0;
    queued++;
    return q;
  endfunction

  task automatic tap_flush();
    while (head < queued) begin
      queue_done[head] = 1'b0;
      head++;
    end
    beat_index = 0;
  endtask

  task automatic wait_taps(input longint limit, input string what);
    longint deadline = core_cycle + limit;
    while (head < queued && core_cycle < deadline) begin
      core_step();
    end
    if (head < queued) begin
      fail($sformatf("%s: occasion %0d of %0d has %0d of %0d tap beats after %0d cycles", what, head, queued,
                     beat_index, 128 * slice_count(queue_set[head]), limit));
      tap_flush();
    end
  endtask

  // SLICE CLOCKS

  // Changes are kept in edge order, so that a wake can fall inside the quiet time of an earlier stop
  task automatic clock_change(input longint at_edge, input logic [7:0] set, input int mode);
    int i = change_edge.size();
    if (at_edge <= core_cycle) fail($sformatf("slice clock expectation for edge %0d comes too late", at_edge));
    while (i > 0 && change_edge[i - 1] > at_edge) i--;
    change_edge.insert(i, at_edge);
    change_set.insert(i, set);
    change_mode.insert(i, mode);
  endtask

  // Sleeping slices of the set see their first edge four edges after the start sample's
  task automatic expect_wake(input longint start_edge, input logic [7:0] set);
    clock_change(start_edge + WAKE_EDGES, set, CLOCK_RUN);
  endtask

  // Slices of the set held last at edge last_edge, with nothing after it to keep them awake
  task automatic expect_stop(input longint last_edge, input logic [7:0] set);
    clock_change(last_edge, set, CLOCK_RUN);
    clock_change(last_edge + STOP_EDGES + 1, set, CLOCK_STOP);
    last_stop_edge = last_edge;
  endtask

  task automatic expect_asleep(input longint at_edge, input logic [7:0] set);
    clock_change(at_edge, set, CLOCK_STOP);
  endtask

  task automatic expect_free(input longint at_edge, input logic [7:0] set);
    clock_change(at_edge, set, CLOCK_FREE);
  endtask

  initial begin
    wait (settings_ready);
    forever begin
      core_step();
      while (change_edge.size() > 0 && change_edge[0] <= core_cycle) begin
        for (int s = 0; s < 8; s++) begin
          if (change_set[0][s]) begin
            clock_must_run[s] = (change_mode[0] == CLOCK_RUN);
            clock_must_stop[s] = (change_mode[0] == CLOCK_STOP);
          end
        end
        void'(change_edge.pop_front());
        void'(change_set.pop_front());
        void'(change_mode.pop_front());
      end
    end
  end

  // TAP PORT MONITOR

  function automatic logic next_ready();
    if (stall_from >= 0 && core_cycle >= stall_from && core_cycle < stall_to) return 1'b0;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (random_stalls && ($urandom % 64) == 0) begin
      stall_left = 1 + ($urandom % 16);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_beat();
    int size = slice_count(queue_set[head]);
    int packet = beat_index / 2;
    int half = beat_index % 2;
    int row = packet / size;
    int slice = slice_at_rank(queue_set[head], packet % size);
    int source = queue_source[head];
    logic [127:0] expected;
    string where;
    where = $sformatf("occasion %0d beat %0d (row %0d, slice %0d, antennas %0d to %0d)", head, beat_index, row, slice,
                      4 * half, 4 * half + 3);

    if (tap_tlast !== 1'(half)) fail($sformatf("tap_tlast at %s expected %0d got %0d", where, half, tap_tlast));
    if (tap_tuser !== (beat_index == 0)) fail($sformatf("tap_tuser at %s expected %0d got %0d", where, beat_index == 0, tap_tuser));

    if (source >= 0) begin
      if (queue_model_set[head][slice]) begin
        int model_size = slice_count(queue_model_set[head]);
        int line = tap_offset[source] + 2 * (row * model_size + rank_of_slice(queue_model_set[head], slice)) + half;
        expected = tap_word[line];
      end else begin
        expected = '0;
      end
      if (tap_tdata !== expected) begin
        data_mismatches++;
        if (data_mismatches <= DETAIL_LIMIT) begin
          fail($sformatf("tap_tdata at %s expected %032h got %032h", where, expected, tap_tdata));
        end else if (data_mismatches == DETAIL_LIMIT + 1) begin
          fail("further tap_tdata mismatches are counted, not listed");
        end
      end
    end

    beat_index++;
    last_tap_ns = $realtime;
    if (beat_index == 128 * size) begin
      queue_done[head] = 1'b1;

      // The beat leaves at the next edge, and the records hold their slices last at the edge after it
      if (queue_sleep_set[head] != 0) begin
        expect_stop(core_cycle + 2, queue_sleep_set[head]);
      end
      if (queue_off_set[head] != 0) begin
        expect_free(core_cycle + 2, queue_off_set[head]);
        expect_asleep(core_cycle + 2 + OFF_STOP_LIMIT, queue_off_set[head]);
      end
      if (queue_last_sample[head] >= 0) begin
        queue_latency[head] = core_cycle - queue_last_sample[head];
      end
      note($sformatf("occasion %0d complete, latency %0d cycles", head, queue_latency[head]));
      head++;
      beat_index = 0;
    end
  endtask

  initial begin
    bit       previous_stalled = 1'b0;
    bit       previous_reset = 1'b1;
    logic [127:0] previous_data = '0;
    logic     previous_last = 1'b0;
    logic     previous_user = 1'b0;
    wait (settings_ready);
    forever begin
      core_step();
      tap_tready = next_ready();
      #(core_half);

      // Reset reach and judgement
      core_reset_low = rst_core_n ? 0 : core_reset_low + 1;
      if (core_reset_low >= RESET_REACH_CYCLES) begin
        core_judged = 1'b1;
        if (tap_tvalid) fail("tap_tvalid high during a core reset");
      end

      if (core_judged && rst_core_n && !previous_reset) begin
        // Held beat must stay put
        if (previous_stalled && (!tap_tvalid || tap_tdata !== previous_data || tap_tlast !== previous_last
                                 || tap_tuser !== previous_user)) begin
          fail("tap beat changed or withdrawn while tap_tready was low");
        end

        if (tap_tvalid && head >= queued) begin
          fail($sformatf("tap_tvalid high with no occasion due (tap_tdata %032h)", tap_tdata));
        end else if (tap_tvalid && tap_tready) begin
          check_beat();
        end
      end

      previous_reset = !rst_core_n;
      previous_stalled = tap_tvalid && !tap_tready;
      previous_data = tap_tdata;
      previous_last = tap_tlast;
      previous_user = tap_tuser;
    end
  end

  // RESETS

  // The probe holds the slice clocks to a core reset's open gates itself
  task automatic core_reset_pulse(input int length);
    rst_core_n = 1'b0;
    tap_flush();
    change_edge.delete();
    change_set.delete();
    change_mode.delete();
    clock_must_run = '0;
    clock_must_stop = '0;
    core_wait(length);
    rst_core_n = 1'b1;
  endtask

  // STATUS keeps the core's last word of before a core reset until the first one after it has landed, 5 core
  // plus 4 fabric cycles after the release, so a poll that follows a reset waits that long first
  task automatic status_settle();
    core_wait(5 + $rtoi($ceil(4.0 * fabric_period / core_period)) + 2);
  endtask

  task automatic initial_reset();
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    core_wait(40);
    rst_core_n = 1'b1;
    fabric_step();
    rst_fabric_n = 1'b1;
    core_wait(20);
  endtask

  // LATENCY

  task automatic report_latency(input int first, input int last, input string figure, input bit monotonic);
    longint worst = 0;
    longint bound = (512 / lanes) * (positions + 64) + 2000;
    for (int q = first; q <= last; q++) begin
      if (!queue_done[q] || queue_latency[q] < 0) begin
        fail($sformatf("occasion %0d has no latency", q));
        continue;
      end
      if (queue_latency[q] > worst) worst = queue_latency[q];
      if (queue_latency[q] > bound) begin
        fail($sformatf("occasion %0d latency %0d cycles exceeds the bound of %0d", q, queue_latency[q], bound));
      end
      if (monotonic && q > first && queue_latency[q] > queue_latency[q - 1]) begin
        fail($sformatf("occasion %0d latency %0d cycles exceeds the previous occasion's %0d", q, queue_latency[q],
                       queue_latency[q - 1]));
      end
    end
    $display("FIGURE %s %0d", figure, worst);
    note($sformatf("worst latency %0d cycles against a bound of %0d", worst, bound));
  endtask

  // TESTS

  task automatic test_full_load();
    longint start;
    longint last [0:2];
    int q [0:2];
    load_case("full_load");
    setup(8'hFF, 1'b1);
    watchdog_extend(6 * engine_period + 20000);

    start = core_cycle + occasion_span() + 200;
    for (int k = 0; k < 3; k++) begin
      last[k] = start + k * engine_period;
      q[k] = expect_occasion(k, 8'hFF, model_set(k));
    end

    // Hop 0 of each later occasion lands in the middle of the previous projection
    fork
      begin
        send_occasion(0, last[0], -1, q[0]);
        send_occasion(1, last[1], last[0] + 64 * positions, q[1]);
        send_occasion(2, last[2], last[1] + 64 * positions, q[2]);
      end
    join_none

    core_wait_until(last[0] + 8000);
    check_busy(8'hFF, "during the first projection");
    wait_taps(3 * engine_period + 2 * ((512 / lanes) * (positions + 64) + 2000), "full load");
    report_latency(q[0], q[2], "fit_latency_cycles", 1'b1);
    $display("FIGURE fit_lanes %0d", lanes);
    $display("FIGURE fit_comb_positions %0d", positions);
    $display("FIGURE full_load_start_ns %0.0f", first_sample_ns);
    $display("FIGURE full_load_end_ns %0.0f", last_tap_ns);
    check_registers(32'h0, 32'h0, 3, 8'hFF);

    // Two occasions ready at once. The next occasion takes the pair that occasion 1 used, the one after it is
    // received during its projection, and a third once that projection has freed the pair. The second and
    // third then both wait for the engine, and the third must be fitted from the first one's pair.
    // The tap port stalls from early in the first one's output until the second one's projection has
    // written several rows, which must not reach the taps still waiting in the slices.
    watchdog_extend(3 * engine_period + 20000);
    start = core_cycle + occasion_span() + 200;
    last[0] = start;
    last[1] = start + occasion_span() + hop_gap(hops - 1) + 8;
    last[2] = start + (512 / lanes) * positions + occasion_span() + 400;
    for (int k = 0; k < 3; k++) begin
      q[k] = expect_occasion(k, 8'hFF, model_set(k));
    end
    fork
      begin
        send_occasion(0, last[0], -1, q[0]);
        send_occasion(1, last[1], -1, q[1]);
        send_occasion(2, last[2], -1, q[2]);
      end
    join_none
    while (head == q[0] && beat_index == 0) core_step();
    stall_from = core_cycle + 1000;
    stall_to = start + engine_period + 64 * positions + 400;
    core_wait_until(start + 2 * engine_period + (512 / lanes) * positions + 512 * 4);
    if (head != q[2] || beat_index < 2 * 8 * 2) begin
      fail($sformatf("third occasion has %0d tap beats, at least 32 expected", (head == q[2]) ? beat_index : 0));
    end
    ahb_expect(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR with two occasions ready");
    ahb_expect(ADDR_DROPS, 32'hFFFF_FFFF, 32'h0, "DROPS with two occasions ready");
    ahb_expect(ADDR_OCCASIONS, 32'hFFFF, 32'd5, "OCCASIONS with two occasions ready");
    core_reset_pulse(CORE_RESET_CYCLES);
    ahb_poll(ADDR_STATUS, 32'hFF, 32'hFF, 2000, "slices ready after the core reset");

    // A wide occasion's reception and first two projection rows, cut short by a core reset. They reach the
    // wide bank addressing and every phasor table entry, which the slice's coverage takes from this run alone.
    load_case("n512");
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_poll(ADDR_STATUS, 32'h1_FFFF, 32'h1_0000, 2000, "slices stopped before the wide occasion");
    setup(8'hFF, 1'b0);
    start = core_cycle + occasion_span() + 200;
    fork
      send_occasion(0, start, -1, -1);
    join_none
    core_wait_until(start + 16 * positions + 400);
    check_busy(8'hFF, "during the wide projection");
    core_reset_pulse(CORE_RESET_CYCLES);
    check_registers(32'h0, 32'h0, 0, 8'hFF);
  endtask

  task automatic test_idle();
    logic [31:0] data;
    longint idle_end;
    longint last;
    longint start_edge;
    int q;
    real idle_start_ns;
    load_case("full_load");
    watchdog_extend(3 * engine_period + 20000);

    // Reset values
    ahb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    ahb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after reset");
    ahb_expect(ADDR_SLICE_EN, 32'hFFFF_FFFF, 32'hFF, "SLICE_EN after reset");
    ahb_expect(ADDR_NUM_POS, 32'hFFFF_FFFF, 32'd64, "NUM_POS after reset");
    ahb_expect(ADDR_NUM_HOPS, 32'hFFFF_FFFF, 32'd1, "NUM_HOPS after reset");
    for (int h = 0; h < 4; h++) begin
      ahb_expect(ADDR_HOP_START0 + 16'(4 * h), 32'hFFFF_FFFF, 32'd0, $sformatf("HOP_START%0d after reset", h));
      ahb_expect(ADDR_HOP_END0 + 16'(4 * h), 32'hFFFF_FFFF, 32'd63, $sformatf("HOP_END%0d after reset", h));
    end
    ahb_expect(ADDR_COVER_ROOT, 32'hFFFF_FFFF, 32'h0, "COVER_ROOT after reset");
    ahb_expect(ADDR_COVER_SHIFT, 32'hFFFF_FFFF, 32'h0, "COVER_SHIFT after reset");
    ahb_expect(ADDR_TAP_STEP, 32'hFFFF_FFFF, 32'h0, "TAP_STEP after reset");
    ahb_expect(ADDR_SHIFTS, 32'hFFFF_FFFF, 32'h0F16, "SHIFTS after reset");
    for (int j = 0; j < 8; j++) begin
      ahb_expect(ADDR_MAT_DATA0 + 16'(4 * j), 32'hFFFF_FFFF, 32'h0, $sformatf("MAT_DATA%0d after reset", j));
    end
    ahb_expect(ADDR_MAT_ADDR, 32'hFFFF_FFFF, 32'h0, "MAT_ADDR after reset");
    ahb_expect(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after reset");
    ahb_expect(ADDR_DROPS, 32'hFFFF_FFFF, 32'h0, "DROPS after reset");
    ahb_expect(ADDR_OCCASIONS, 32'hFFFF_FFFF, 32'h0, "OCCASIONS after reset");
    ahb_poll(ADDR_STATUS, 32'h2_FFFF, 32'h0, 400, "STATUS with RUN clear");

    // Unmapped addresses and other sizes
    ahb_write(16'h01C, 32'hDEAD_BEEF);
    ahb_expect(16'h01C, 32'hFFFF_FFFF, 32'h0, "unmapped 01C");
    ahb_expect(16'h058, 32'hFFFF_FFFF, 32'h0, "unmapped 058");
    ahb_expect(16'h124, 32'hFFFF_FFFF, 32'h0, "unmapped 124");
    ahb_expect(16'hFFFC, 32'hFFFF_FFFF, 32'h0, "unmapped FFFC");
    set_transfer(0, ADDR_SLICE_EN, 1'b1, 32'h0000_0003);
    transfer_size[0] = 3'b000;
    set_transfer(1, ADDR_ID, 1'b0, '0);
    transfer_size[1] = 3'b001;
    set_transfer(2, ADDR_SLICE_EN, 1'b0, '0);
    ahb_sequence(3);
    if (transfer_rdata[1] != 32'h0) fail($sformatf("halfword read of ID expected 00000000 got %08h", transfer_rdata[1]));
    if (transfer_rdata[2] != 32'hFF) fail($sformatf("SLICE_EN after a byte write expected 000000ff got %08h", transfer_rdata[2]));

    // RUN cleared again at each step of the slices' enable sequence
    for (int d = 0; d < 16; d++) begin
      ahb_write(ADDR_CTRL, 32'h1);
      repeat (d) fabric_step();
      ahb_write(ADDR_CTRL, 32'h0);
      ahb_poll(ADDR_STATUS, 32'h3_FFFF, 32'h1 << CORE_IDLE_BIT, 200, "slices stopped after RUN set and cleared");
    end

    // Configuration, running, and a locked write. The slices are ready by the last poll and asleep once
    // their quiet time has passed, and no register access reaches them.
    setup(8'hFF, 1'b0);
    expect_asleep(core_cycle + STOP_EDGES + 1, 8'hFF);
    ahb_write(ADDR_NUM_POS, 32'd100);
    ahb_expect(ADDR_NUM_POS, 32'h3FF, 32'(positions), "NUM_POS after a write while RUN is set");
    ahb_poll(ADDR_ERROR, 32'hFFFF_FFFF, 32'h1 << CFG_LOCKED_BIT, 400, "CFG_LOCKED after a locked write");
    clear_errors();

    // Second of two MAT_ADDR writes in a row waits for the first to reach the core
    set_transfer(0, ADDR_MAT_ADDR, 1'b1, 32'd300);
    set_transfer(1, ADDR_MAT_ADDR, 1'b1, 32'd301);
    ahb_sequence(2);
    if (sequence_waits == 0) fail("second of two MAT_ADDR writes in a row saw no wait state");
    ahb_poll(ADDR_MAT_ADDR, 32'h8000_01FF, 32'd301, 200, "MAT_ADDR after two writes in a row");

    // Idle window with polling
    idle_start_ns = $realtime;
    idle_end = core_cycle + engine_period;
    while (core_cycle < idle_end) begin
      ahb_read(ADDR_STATUS, data);
      if (data[17:0] != {2'b01, 8'h00, 8'hFF}) fail($sformatf("STATUS while idle expected 000100ff got %08h", data));
      ahb_read(ADDR_ERROR, data);
      if (data != 32'h0) fail($sformatf("ERROR while idle expected 00000000 got %08h", data));
    end
    $display("FIGURE idle_start_ns %0.0f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.0f", $realtime);
    check_registers(32'h0, 32'h0, 0, 8'hFF);

    // OCCASIONS FROM SLEEP
    // The slices stay asleep while the matrix is loaded. An occasion then starts in the next cycle, with
    // its later hops at the minimum gap, and must be exact.
    watchdog_extend(3 * engine_period + 40000);
    load_matrix();
    last = core_cycle + occasion_span();
    q = expect_occasion(0, 8'hFF, model_set(0));
    queue_sleep_set[q] = 8'hFF;
    wake_set = 8'hFF;
    fork
      send_occasion(0, last, -1, q);
    join_none
    wait_taps(engine_period + occasion_span() + 4000, "occasion after a long idle");

    // The next start sample is taken two edges before the slices' last edge, so the gate closes for
    // exactly one edge and opens again for the sample
    start_edge = last_stop_edge + STOP_EDGES - 2;
    last = start_edge - 2 + occasion_span();
    q = expect_occasion(1, 8'hFF, model_set(1));
    queue_sleep_set[q] = 8'hFF;
    wake_set = 8'hFF;
    fork
      send_occasion(1, last, -1, q);
    join_none
    wait_taps(engine_period + occasion_span() + 4000, "occasion as the slices fall asleep");

    // Asleep again, and read as while running
    check_registers(32'h0, 32'h0, 2, 8'hFF);
    repeat (20) begin
      ahb_read(ADDR_STATUS, data);
      if (data[17:0] != {2'b01, 8'h00, 8'hFF}) fail($sformatf("STATUS asleep after occasions expected 000100ff got %08h", data));
    end
  endtask

  // Occasions k at one engine period apart, exact against the model, from a set of slices.
  // Expects occasion k's taps from the given set and sends it in the background, its last hop at last.
  task automatic queue_occasion(input int k, input logic [7:0] set, input longint last);
    int q;
    q = expect_occasion(k, set, model_set(k));
    fork
      automatic int kk = k;
      automatic int qq = q;
      automatic longint ll = last;
      send_occasion(kk, ll, -1, qq);
    join_none
  endtask

  // Slices of sleep_set sleep once the last occasion has left.
  task automatic run_occasions(input logic [7:0] enable, input int count, input bit busy_check, input logic [7:0] sleep_set,
                               output int first_queue);
    longint start;
    start = core_cycle + occasion_span() + 200;
    first_queue = queued;
    for (int k = 0; k < count; k++) begin
      queue_occasion(k, model_set(k) & enable, start + k * engine_period);
    end
    queue_sleep_set[queued - 1] = sleep_set;
    if (busy_check) begin
      core_wait_until(start + 8000);
      check_busy(enable, "during the first projection");
    end
    wait_taps((count + 1) * engine_period + 4000, "occasions");
  endtask

  task automatic test_partial();
    int first;
    load_case("partial");
    stream_mask = case_mask;
    setup(case_mask, 1'b1);
    watchdog_extend((occasions + 2) * engine_period + 20000);

    // Enabled slices sleep until the first start sample, and the disabled ones have been off since reset
    expect_asleep(core_cycle + STOP_EDGES + 1, 8'hFF);
    wake_set = case_mask;
    run_occasions(case_mask, occasions, 1'b1, case_mask, first);
    $display("FIGURE partial_start_ns %0.0f", first_sample_ns);
    $display("FIGURE partial_end_ns %0.0f", last_tap_ns);
    check_registers(32'h0, 32'h0, occasions, case_mask);
  endtask

  task automatic test_n512();
    int first;
    load_case("n512");
    setup(8'hFF, 1'b1);
    watchdog_extend((occasions + 2) * engine_period + 20000);
    run_occasions(8'hFF, occasions, 1'b1, 8'h00, first);
    report_latency(first, first + occasions - 1, "n512_latency_cycles", 1'b0);
    $display("FIGURE n512_latency_bound_cycles %0d", (512 / lanes) * (positions + 64) + 2000);
    check_registers(32'h0, 32'h0, occasions, 8'hFF);
  endtask

  task automatic test_hop_offsets();
    int first;
    longint last [0:2];
    load_case("hop_offsets");
    setup(8'hFF, 1'b1);
    random_stalls = 1'b1;
    watchdog_extend((occasions + 3) * engine_period + 20000);
    run_occasions(8'hFF, occasions, 1'b1, 8'h00, first);
    check_registers(32'h0, 32'h0, occasions, 8'hFF);

    // Errors cleared before any are raised, so the later ones must still reach ERROR
    clear_errors();

    // Three occasions at the minimum gap: the first is projected, the second waits in the other bank
    // pair, and every slice drops the third whole because it needs a busy pair.
    last[0] = core_cycle + occasion_span() + 200;
    for (int i = 1; i < 3; i++) begin
      last[i] = last[i - 1] + occasion_span() + hop_gap(hops - 1) + 8;
    end
    fork
      begin
        send_occasion(0, last[0], -1, -1);
        send_occasion(0, last[1], -1, -1);
        send_occasion(0, last[2], -1, -1);
      end
    join_none
    core_wait_until(last[2] + 100);
    if (core_cycle >= last[0] + (512 / lanes) * positions) fail("third occasion came after the first projection");
    ahb_poll(ADDR_ERROR, 32'hFFFF_FFFF, 32'hFF, 400, "OVERRUN in every slice for an occasion with no free bank pair");
    ahb_poll(ADDR_DROPS, 32'hFFFF_FFFF, 32'(8 * samples_per_occasion), 400, "DROPS for an occasion with no free bank pair");

    // A core reset cuts the rest short
    core_reset_pulse(CORE_RESET_CYCLES);
    check_registers(32'h0, 32'h0, 0, 8'hFF);
  endtask

  task automatic test_bad_tag();
    int first;
    int slice;
    longint start;
    longint last [0:2];
    load_case("bad_tag");
    if (config_word[19] != 1) fail("bad_tag case carries no bad hop tag");
    slice = config_word[21];
    setup(8'hFF, 1'b1);
    random_stalls = 1'b1;
    watchdog_extend((occasions + 2) * engine_period + 20000);

    // Occasion 1 follows at once, so its last-hop pass runs while occasion 0 holds the engine (DR-12).
    // Occasion 2 comes once occasion 0's projection has freed its bank pair, while occasion 1 still waits.
    start = core_cycle + occasion_span() + 200;
    last[0] = start;
    last[1] = last[0] + occasion_span() + hop_gap(hops - 1) + 8;
    last[2] = last[0] + (512 / lanes) * positions + occasion_span() + 400;
    first = queued;
    for (int k = 0; k < occasions; k++) begin
      queue_occasion(k, model_set(k), last[k]);
    end
    wait_taps((occasions + 1) * engine_period + 4000, "bad tag");
    check_registers((32'h1 << (WINDOW_MISS_BASE + slice)) | (32'h1 << (TAG_ERROR_BASE + slice)), 32'h0, occasions, 8'hFF);
  endtask

  task automatic test_one_hop();
    longint start;
    longint last [0:7];
    load_case("one_hop");
    setup(8'hFF, 1'b1);
    watchdog_extend((occasions + 2) * engine_period + 20000);

    // Occasion 1 follows at the minimum gap, so it is received while occasion 0 is projected
    start = core_cycle + occasion_span() + 200;
    last[0] = start;
    for (int k = 1; k < occasions; k++) begin
      last[k] = (k == 1) ? last[0] + hop_gap(0) + 8 * hop_length(0) : last[0] + k * engine_period;
    end
    for (int k = 0; k < occasions; k++) begin
      queue_occasion(k, 8'hFF, last[k]);
    end
    wait_taps((occasions + 1) * engine_period + 4000, "one hop");
    check_registers(32'h0, 32'h0, occasions, 8'hFF);
  endtask

  task automatic test_gap_violation();
    longint hop1_end;
    longint fragment_start;
    longint start;
    int fragment = 24;
    int q1;
    int q2;
    load_case("full_load");
    if (hops < 3 || hop_length(1) < 14) fail("gap_violation needs three hops and a second hop of 14 positions");
    setup(8'hFF, 1'b1);
    watchdog_extend(4 * engine_period + 20000);

    // Occasion 0: hops 0 and 1, then the head of hop 2 while hop 1 is corrected
    start = core_cycle + 200;
    send_hop(0, 0, 8 * hop_length(0), start, -1);
    hop1_end = start + 8 * hop_length(0) + hop_gap(0) + 8 * hop_length(1);
    send_hop(0, 1, 8 * hop_length(1), hop1_end - 8 * hop_length(1) + 1, -1);
    fragment_start = hop1_end + 100;
    if (100 >= hop_gap(1)) fail("fragment does not break the minimum gap");
    send_hop(0, 2, fragment, fragment_start, -1);

    // Occasion 1 abandons occasion 0, occasion 2 overlaps the projection of occasion 1
    start = core_cycle + 2000 + occasion_span();
    q1 = expect_occasion(1, 8'hFF, model_set(1));
    q2 = expect_occasion(2, 8'hFF, model_set(2));
    fork
      begin
        send_occasion(1, start, -1, q1);
        send_occasion(2, start + engine_period, start + 64 * positions, q2);
      end
    join_none
    wait_taps(3 * engine_period + 4000, "gap violation");
    check_registers(32'hFF | (32'h1 << ABANDON_BIT), 32'(8 * fragment), 2, 8'hFF);
  endtask

  task automatic test_tap_stall();
    longint start;
    int q0;
    int q2;
    load_case("full_load");
    setup(8'hFF, 1'b1);
    random_stalls = 1'b1;
    watchdog_extend(5 * engine_period + 20000);

    // Stream 5 two cycles late: its bursts reach the hub inside the window and are summed with the others
    late_cycles = 2;

    // Occasion 1 meets a tap port that has been stalled since occasion 0 began to leave
    start = core_cycle + occasion_span() + 200;
    q0 = expect_occasion(0, 8'hFF, model_set(0));
    q2 = expect_occasion(2, 8'hFF, model_set(2));
    fork
      begin
        send_occasion(0, start, -1, q0);
        send_occasion(1, start + engine_period, -1, -1);
        send_occasion(2, start + 2 * engine_period, -1, q2);
      end
    join_none
    // Stall from early in occasion 0's output until well into occasion 1's Gram product
    wait (beat_index > 0 || head > q0);
    stall_from = core_cycle + 1000;
    stall_to = start + engine_period + (512 / lanes) * positions + 2000;
    note($sformatf("tap_tready held low for cycles %0d to %0d", stall_from, stall_to));
    wait_taps(4 * engine_period + 4000, "tap stall");
    check_registers(32'h1 << TAP_OVERRUN_BIT, 32'h1 << 16, 2, 8'hFF);
  endtask

  task automatic test_reset_core();
    longint start;
    longint reset_at;
    int q0;
    int q2;
    load_case("full_load");
    setup(8'hFF, 1'b1);
    watchdog_extend(4 * engine_period + 40000);

    // Occasion 0 leaving and occasion 1 arriving when the reset comes
    start = core_cycle + occasion_span() + 200;
    q0 = expect_occasion(0, 8'hFF, model_set(0));
    fork
      begin
        send_occasion(0, start, -1, q0);
        send_occasion(1, start + engine_period, start + 64 * positions, -1);
      end
    join_none
    reset_at = hop_start_cycle(start + engine_period, 2) + 40;
    core_wait_until(reset_at);
    if (head != q0 || beat_index == 0) note("occasion 0 was not leaving when the core reset came");
    core_reset_pulse(CORE_RESET_CYCLES);

    // First fabric cycle after the release: commit matrix word 0 again
    ahb_matrix_word(0, matrix_word[0]);
    ahb_poll(ADDR_MAT_ADDR, 32'h8000_0000, 32'h0, 200, "matrix word committed after a core reset");

    // Core reset in each early cycle of a matrix word transfer
    for (int d = 0; d < 16; d++) begin
      int word = (37 * d + 5) % 512;
      ahb_matrix_word(word, matrix_word[word]);
      core_wait(d);
      core_reset_pulse(CORE_RESET_CYCLES);
      ahb_poll(ADDR_MAT_ADDR, 32'h8000_0000, 32'h0, 200, "matrix word pending across a core reset");
    end

    // Core reset at a random point of a SLICE_EN write on its way to the core
    for (int i = 0; i < 4; i++) begin
      logic [7:0] enable = (i % 2) ? 8'hFF : 8'h5A ^ 8'(i);
      ahb_write(ADDR_SLICE_EN, 32'(enable));
      core_wait($urandom % 400);
      core_reset_pulse(CORE_RESET_CYCLES);
      status_settle();
      ahb_poll(ADDR_STATUS, 32'hFF, 32'(enable), 2000, "slices ready after a core reset across a SLICE_EN write");
    end

    // Counts cleared, slices back, one occasion exact
    ahb_poll(ADDR_STATUS, 32'hFF, 32'hFF, 2000, "slices ready after the core reset");
    ahb_expect(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after the core reset");
    ahb_expect(ADDR_DROPS, 32'hFFFF_FFFF, 32'h0, "DROPS after the core reset");
    ahb_expect(ADDR_OCCASIONS, 32'hFFFF, 32'h0, "OCCASIONS after the core reset");
    ahb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL kept by the fabric");
    check_configuration();
    start = core_cycle + occasion_span() + 200;
    q2 = expect_occasion(2, 8'hFF, model_set(2));
    fork
      send_occasion(2, start, -1, q2);
    join_none
    wait_taps(2 * engine_period + 4000, "occasion after the core reset");
    check_registers(32'h0, 32'h0, 1, 8'hFF);
  endtask

  task automatic test_reset_fabric();
    longint start;
    longint reset_cycle;
    int q0;
    int q1;
    int q2;
    load_case("full_load");
    setup(8'hFF, 1'b1);
    random_stalls = 1'b1;
    watchdog_extend(8 * engine_period + 40000);

    // Occasion 0 leaving and occasion 1 in reception when the fabric reset comes
    start = core_cycle + occasion_span() + 200;
    q0 = expect_occasion(0, 8'hFF, model_set(0));
    q1 = expect_occasion(1, 8'hFF, model_set(1));
    fork
      begin
        send_occasion(0, start, -1, q0);
        send_occasion(1, start + engine_period, start + 64 * positions, q1);
      end
    join_none
    core_wait_until(hop_start_cycle(start + engine_period, 2) + 40);
    while (head == q0 && beat_index == 0) core_step();

    // Transfers during the reset and the two cycles after it are ignored, the next one is served
    fabric_step();
    reset_cycle = fabric_cycle + 1;
    pulse_fabric_reset(reset_cycle, FABRIC_RESET_CYCLES);
    for (int i = 0; i < FABRIC_RESET_CYCLES + 2; i++) begin
      set_transfer(i, (i % 2) ? ADDR_CTRL : ADDR_TAP_STEP, 1'b1, (i % 2) ? 32'h1 : 32'h0000_0033);
    end
    set_transfer(FABRIC_RESET_CYCLES + 2, ADDR_SLICE_EN, 1'b1, 32'h0000_007F);
    set_transfer(FABRIC_RESET_CYCLES + 3, ADDR_SLICE_EN, 1'b0, '0);
    set_transfer(FABRIC_RESET_CYCLES + 4, ADDR_TAP_STEP, 1'b0, '0);
    set_transfer(FABRIC_RESET_CYCLES + 5, ADDR_CTRL, 1'b0, '0);
    ahb_sequence(FABRIC_RESET_CYCLES + 6);
    if (transfer_rdata[FABRIC_RESET_CYCLES + 3] != 32'h7F) begin
      fail($sformatf("SLICE_EN written in the first cycle after the fabric reset ends expected 0000007f got %08h",
                     transfer_rdata[FABRIC_RESET_CYCLES + 3]));
    end
    if (transfer_rdata[FABRIC_RESET_CYCLES + 4] != 32'h0) begin
      fail($sformatf("TAP_STEP after writes during a fabric reset expected 00000000 got %08h",
                     transfer_rdata[FABRIC_RESET_CYCLES + 4]));
    end
    if (transfer_rdata[FABRIC_RESET_CYCLES + 5] != 32'h0) begin
      fail($sformatf("CTRL after writes during a fabric reset expected 00000000 got %08h",
                     transfer_rdata[FABRIC_RESET_CYCLES + 5]));
    end

    // Accepted occasions drain exactly, then the slices stop
    wait_taps(3 * engine_period, "occasions draining after the fabric reset");
    ahb_poll(ADDR_STATUS, 32'h3_FFFF, 32'h1 << CORE_IDLE_BIT, 2000, "slices stopped after the fabric reset");
    ahb_expect(ADDR_OCCASIONS, 32'hFFFF, 32'd2, "OCCASIONS kept across the fabric reset");

    // Fabric reset in each cycle of a matrix word transfer
    for (int d = 0; d < 12; d++) begin
      int word = (41 * d + 3) % 512;
      ahb_matrix_word(word, matrix_word[word]);
      fabric_step();
      pulse_fabric_reset(fabric_cycle + 1 + d, FABRIC_RESET_CYCLES);
      while (fabric_reset_at >= 0 || !rst_fabric_n) fabric_step();
      ahb_expect(ADDR_MAT_ADDR, 32'h1FF, 32'h0, "MAT_ADDR after a fabric reset");
    end
    ahb_poll(ADDR_STATUS, 32'h2_0000, 32'h0, 200, "matrix word pending across fabric resets");

    // Configure again and run one occasion exactly
    setup(8'hFF, 1'b0);
    start = core_cycle + occasion_span() + 200;
    q2 = expect_occasion(2, 8'hFF, model_set(2));
    fork
      send_occasion(2, start, -1, q2);
    join_none
    wait_taps(2 * engine_period + 4000, "occasion after the fabric reset");
    check_registers(32'h0, 32'h0, 3, 8'hFF);
  endtask

  task automatic test_enables_resets();
    longint start;
    longint second_start;
    longint gram_cycle;
    longint start_edge;
    real register_ns;
    int q;
    logic [255:0] altered;
    load_case("partial");
    stream_mask = 8'hFF;
    setup(case_mask, 1'b1);
    watchdog_extend(12 * engine_period + 60000);

    // Core reset while a partial-load occasion is received
    start = core_cycle + occasion_span() + 200;
    fork
      send_occasion(0, start, -1, -1);
    join_none
    core_wait_until(hop_start_cycle(start, 2) + 30);
    core_reset_pulse(CORE_RESET_CYCLES);
    core_wait_past(start + 10);
    ahb_poll(ADDR_STATUS, 32'hFF, 32'(case_mask), 2000, "partial slices ready after the core reset");

    // Enables change between hops 1 and 2, the occasion keeps its set
    start = core_cycle + occasion_span() + 200;
    q = expect_occasion(0, case_mask, model_set(0));
    fork
      send_occasion(0, start, -1, q);
    join_none
    core_wait_until(hop_start_cycle(start, 2) - 100);
    ahb_write(ADDR_SLICE_EN, 32'hFF);
    wait_taps(2 * engine_period, "occasion with enables changed between hops");
    ahb_poll(ADDR_STATUS, 32'hFF, 32'hFF, 2000, "all slices ready after enabling");

    // Next occasion takes all eight, whose extra streams are zero; slice 2 is disabled during it
    // and the matrix is rewritten during its Gram product, so its data are not judged.
    start = core_cycle + occasion_span() + 200;
    q = expect_occasion(-1, 8'hFF, 8'hFF);
    fork
      send_occasion(1, start, -1, q);
    join_none
    core_wait_until(hop_start_cycle(start, 2) - 100);
    ahb_write(ADDR_SLICE_EN, 32'hFB);
    gram_cycle = start + (512 / lanes) * positions + 2000;
    core_wait_until(gram_cycle);
    altered = ~matrix_word[5];
    ahb_matrix_word(5, altered);
    ahb_poll(ADDR_MAT_ADDR, 32'h8000_0000, 32'h0, 200, "matrix word written during a Gram product");
    wait_taps(2 * engine_period, "occasion with a matrix write");
    ahb_matrix_word(5, matrix_word[5]);
    ahb_poll(ADDR_STATUS, 32'hFF, 32'hFB, 2000, "slice 2 stopped after draining");
    ahb_write(ADDR_SLICE_EN, 32'hFF);
    ahb_poll(ADDR_STATUS, 32'hFF, 32'hFF, 2000, "slice 2 ready again");

    // Re-enabled slice 2 must work from its replayed configuration. Three occasions follow back to back,
    // and slice 1 is disabled during the first projection with the second occasion already received
    // (DR-13): it keeps both accepted occasions, joins none after them, and stops once their taps have left.
    // The third occasion runs on the other seven slices until the resets below cut it short.
    start = core_cycle + occasion_span() + 200;
    second_start = start + 64 * positions;
    q = expect_occasion(1, 8'hFF, model_set(1));
    void'(expect_occasion(0, 8'hFF, model_set(0)));
    fork
      begin
        send_occasion(1, start, -1, q);
        send_occasion(0, start + engine_period, second_start, q + 1);
        send_occasion(1, start + 2 * engine_period, start + engine_period + 64 * positions, -1);
      end
    join_none
    core_wait_until(second_start + 8 * hop_length(0) + 100);
    ahb_write(ADDR_SLICE_EN, 32'hFD);
    ahb_poll(ADDR_STATUS, 32'h0000_0202, 32'h0000_0200, 400, "slice 1 draining with two occasions inside");
    if (core_cycle >= start + (512 / lanes) * positions) fail("slice 1 was disabled after the first projection");
    wait_taps(3 * engine_period, "occasions around the disable of slice 1");
    ahb_poll(ADDR_STATUS, 32'h0001_FFFF, 32'h0000_FDFD, 2000, "slice 1 stopped while the third occasion runs without it");
    ahb_write(ADDR_SLICE_EN, 32'hFF);
    ahb_poll(ADDR_STATUS, 32'hFF, 32'hFF, 2000, "slice 1 ready again");

    // Both resets from a random point of a reception, each at its minimum length
    start = core_cycle + occasion_span() + 200;
    fork
      send_occasion(0, start, -1, -1);
    join_none
    core_wait_until(hop_start_cycle(start, 0) + ($urandom % (8 * hop_length(0) + hop_gap(0))));
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        core_wait($urandom % 20);
        fabric_step();
        pulse_fabric_reset(fabric_cycle + 1, FABRIC_RESET_CYCLES);
        while (fabric_reset_at >= 0 || !rst_fabric_n) fabric_step();
      end
    join
    core_wait_past(start + 10);
    ahb_poll(ADDR_STATUS, 32'h3_FFFF, 32'h1 << CORE_IDLE_BIT, 2000, "block stopped after both resets");
    ahb_expect(ADDR_SLICE_EN, 32'hFFFF_FFFF, 32'hFF, "SLICE_EN after both resets");
    ahb_expect(ADDR_OCCASIONS, 32'hFFFF, 32'h0, "OCCASIONS after both resets");
    setup(case_mask, 1'b0);
    start = core_cycle + occasion_span() + 200;
    q = expect_occasion(1, case_mask, model_set(1));
    fork
      send_occasion(1, start, -1, q);
    join_none
    wait_taps(2 * engine_period, "occasion after both resets");
    check_registers(32'h0, 32'h0, 1, case_mask);

    // Slice 0 loses its SLICE_EN bit at the fabric edge that falls with the edge taking a start sample,
    // while all four slices sleep. The core sees the bit only after the crossing, so slice 0 joins this
    // occasion, finishes it in draining and then stops, and the next occasion, received during this
    // one's projection, goes to slices 1 to 3 alone. Its correlation sums lack slice 0, which the
    // model's taps include, so only its packets are judged.
    watchdog_extend(3 * engine_period + 20000);
    expect_asleep(core_cycle + STOP_EDGES + 1, 8'hFF);
    core_wait(STOP_EDGES + 1);

    // The write's data phase ends at the third fabric edge from here, and the start sample is taken at
    // the first core edge from that time on
    fabric_step();
    register_ns = $realtime - fabric_quarter + 3 * fabric_period;
    start_edge = core_cycle + longint'($ceil((register_ns - core_edge_ns) / (core_high + core_low) - 0.001));
    start = start_edge - 2 + occasion_span();
    q = expect_occasion(0, case_mask, model_set(0));
    queue_off_set[q] = 8'h01;
    void'(expect_occasion(-1, case_mask & 8'hFE, case_mask & 8'hFE));
    queue_sleep_set[q + 1] = case_mask & 8'hFE;
    wake_set = case_mask;
    fork
      begin
        send_occasion(0, start, -1, q);
        send_occasion(1, start + engine_period, -1, q + 1);
      end
    join_none
    ahb_write(ADDR_SLICE_EN, 32'(case_mask & 8'hFE));
    ahb_poll(ADDR_STATUS, 32'hFF, 32'(case_mask & 8'hFE), 400, "slice 0 draining with the occasion it joined");
    wait_taps(3 * engine_period, "occasions around the disable of slice 0");
    check_registers(32'h0, 32'h0, 3, case_mask & 8'hFE);

    // Enabled again, it comes back through enabling and sleeps once ready
    expect_free(core_cycle + 1, 8'h01);
    ahb_write(ADDR_SLICE_EN, 32'(case_mask));
    ahb_poll(ADDR_STATUS, 32'hFF, 32'(case_mask), 2000, "slice 0 ready again");
    expect_asleep(core_cycle + STOP_EDGES + 1, 8'h01);
    core_wait(4 * STOP_EDGES);

    // RUN cleared while every slice sleeps: each one drains at once, wakes for its reset and stops
    expect_free(core_cycle + 1, case_mask);
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_poll(ADDR_STATUS, 32'h3_FFFF, 32'h1 << CORE_IDLE_BIT, 2000, "slices off after RUN cleared in their sleep");
    expect_asleep(core_cycle + OFF_STOP_LIMIT, 8'hFF);
    core_wait(2 * OFF_STOP_LIMIT);
  endtask

  // ALIGNMENT LOOP CORNERS

  // A CORRECT after a missed window is due 28 cycles after beat 0, and the lead occasion's GRAM
  // reaches the slices (512 / L) N + 49 cycles after its last beat 0 (CORRECT at 25, FIT 16 later,
  // GRAM (512 / L) N + 8 after FIT). The two meet when the missed hop's beat 0 comes this many
  // cycles plus (512 / L) N after the lead's.
  localparam int GRAM_MEET_CYCLES = 21;
  localparam int GRAM_SWEEP = 5;                      // trials at offsets -5 to 5 around the meeting cycle

  // Cycle of the occasion's last sample when hop h ends in cycle hop_last, later hops at the minimum gap
  function automatic longint last_after_hop(input int h, input longint hop_last);
    longint last = hop_last;
    for (int j = h + 1; j < hops; j++) begin
      last = last + hop_gap(j - 1) + 8 * hop_length(j);
    end
    return last;
  endfunction

  task automatic test_loop_gram_miss();
    int miss_slice;
    int miss_hop;
    int trials;
    int offset;
    longint lead_last;
    longint hop_last;
    load_case("bad_tag");
    miss_slice = config_word[21];
    miss_hop = config_word[22];
    if (config_word[19] != 1 || config_word[20] != 0 || miss_hop < 1 || miss_hop >= hops || model_set(1) != 8'hFF) begin
      fail("loop_gram_miss needs a bad hop tag in a corrected hop of occasion 0 and occasion 1 on every slice");
      finish_run();
    end
    trials = 2 * GRAM_SWEEP + 1;
    setup(8'hFF, 1'b1);
    watchdog_extend((trials + 4) * engine_period + 20000);

    // Lead occasion on an idle engine
    lead_last = core_cycle + occasion_span() + 200;
    queue_occasion(1, 8'hFF, lead_last);

    // One trial an engine period. Each trial occasion is ready long before the engine is free, so every
    // FIT follows the previous one by exactly P_e and each trial's GRAM moves by P_e. The missed hop is
    // placed at a different offset from the GRAM in each trial, and the probe gives the loop of each.
    for (int j = 0; j < trials; j++) begin
      offset = j - GRAM_SWEEP;
      hop_last = lead_last + (512 / lanes) * positions + GRAM_MEET_CYCLES + j * engine_period + offset;
      $display("CORNER loop_gram_miss note: trial %0d, offset %0d, hop %0d ends in cycle %0d", j, offset, miss_hop, hop_last);
      queue_occasion(0, model_set(0), last_after_hop(miss_hop, hop_last));
    end

    // The slice that missed stays busy until the next start sample, so a closing occasion on every slice
    // releases it
    hop_last = lead_last + (512 / lanes) * positions + GRAM_MEET_CYCLES + trials * engine_period;
    queue_occasion(1, 8'hFF, last_after_hop(miss_hop, hop_last));
    wait_taps((trials + 3) * engine_period + 4000, "loop_gram_miss");
    check_registers((32'h1 << (WINDOW_MISS_BASE + miss_slice)) | (32'h1 << (TAG_ERROR_BASE + miss_slice)), 32'h0,
                    trials + 2, 8'hFF);

    if (error_count == 0) begin
      $display("CORNER loop_gram_miss PASS: %0d trials sent on schedule, taps exact, loop counts judged from the probe", trials);
    end else begin
      $display("CORNER loop_gram_miss FAIL: %0d errors in the trials", error_count);
    end
  endtask

  task automatic test_start_ready_wait();
    longint start;
    longint last [0:3];
    longint fourth_start;
    longint deadline;
    int q [0:3];
    bit processed;
    bit flagged;
    logic [31:0] errors;
    logic [31:0] drops;
    logic [31:0] completed;
    load_case("full_load");
    setup(8'hFF, 1'b1);
    watchdog_extend(7 * engine_period + 40000);

    // Occasion 0 is fitted and occasion 1 waits for the engine in the ready record. Occasion 2 is received
    // into occasion 0's bank pair after that projection, and then waits in the reception record behind
    // occasion 1. Occasion 3 starts at the minimum gap after occasion 2's last hop and ends while occasion 0
    // still holds the engine, so it starts while a received occasion waits for the ready record.
    // Occasion 3 carries occasion 2's samples, so whichever of the two is taken is judged against one model.
    start = core_cycle + occasion_span() + 200;
    last[0] = start;
    last[1] = start + occasion_span() + hop_gap(hops - 1) + 8;
    last[2] = start + (512 / lanes) * positions + occasion_span() + 400;
    last[3] = last[2] + occasion_span() + hop_gap(hops - 1) + 8;
    if (last[3] + 200 >= start + engine_period) fail("occasion 3 ends after occasion 0's engine period");
    for (int k = 0; k < 3; k++) begin
      q[k] = expect_occasion(k, 8'hFF, model_set(k));
    end
    q[3] = expect_occasion(2, 8'hFF, model_set(2));
    fourth_start = hop_start_cycle(last[3], 0);
    fork
      begin
        send_occasion(0, last[0], -1, q[0]);
        send_occasion(1, last[1], -1, q[1]);
        send_occasion(2, last[2], -1, q[2]);
        send_occasion(2, last[3], -1, q[3]);
      end
    join_none

    // Three occasions out
    deadline = start + 4 * engine_period + 4000;
    while (head <= q[2] && core_cycle < deadline) core_step();
    if (head <= q[2]) begin
      fail($sformatf("occasion %0d of the first three has not left by cycle %0d", head, deadline));
      tap_flush();
    end

    // Fourth occasion's taps, if it was taken, one engine period after the third's
    deadline = core_cycle + engine_period + 4000;
    while (head <= q[3] && core_cycle < deadline) core_step();
    processed = (head > q[3]);
    if (!processed) tap_flush();

    // Outcome
    ahb_poll(ADDR_STATUS, 32'h1_0000, 32'h1_0000, 2000, "core idle after the four occasions");
    ahb_read(ADDR_ERROR, errors);
    ahb_read(ADDR_DROPS, drops);
    ahb_read(ADDR_OCCASIONS, completed);
    flagged = errors[ABANDON_BIT] || (errors[OVERRUN_BASE +: 8] != 0 && drops[15:0] != 0);
    $display("CORNER start_ready_wait note: occasion 3 started in cycle %0d, taps %s, ERROR %08h, DROPS %08h, OCCASIONS %0d",
             fourth_start, processed ? "left" : "none", errors, drops, completed[15:0]);
    if (processed || flagged) begin
      $display("CORNER start_ready_wait PASS: occasion 3 %s", processed ? "was processed" : "was flagged");
    end else begin
      fail("occasion 3 was neither processed nor flagged");
      $display("CORNER start_ready_wait FAIL: occasion 3 left no taps, no OVERRUN, ABANDON or drop count");
    end

    // Next occasion on a quiet block is taken and exact
    clear_errors();
    queue_occasion(0, 8'hFF, core_cycle + occasion_span() + 200);
    wait_taps(2 * engine_period + 4000, "occasion after the ignored start");
    ahb_poll(ADDR_STATUS, 32'h3_FFFF, 32'h1_00FF, 2000, "STATUS after the recovery occasion");
    ahb_expect(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after the recovery occasion");
    ahb_expect(ADDR_OCCASIONS, 32'hFFFF, (completed + 1) & 32'hFFFF, "OCCASIONS after the recovery occasion");
  endtask

  // REFUSED OCCASIONS AND RECORD WATCHDOG

  // Occasions A, B and C of one hop at the minimum hop gap. C starts while A is projected and B waits for
  // the engine, so no slice has a free bank pair and C is refused whole, leaving no record.
  task automatic test_pair_refused();
    longint last [0:2];
    int q [0:1];
    bit own = (test_variant == "n24");
    load_case("one_hop");
    if (own) begin
      own_one_hop(24);
    end else if (test_variant != "") begin
      fail($sformatf("pair_refused has no variant %s", test_variant));
      finish_run();
    end
    setup(8'hFF, 1'b1);
    watchdog_extend(3 * engine_period + 40000);

    last[0] = core_cycle + occasion_span() + 200;
    for (int k = 1; k < 3; k++) begin
      last[k] = last[k - 1] + hop_gap(0) + 8 * hop_length(0);
    end
    if (hop_start_cycle(last[2], 0) >= last[0] + (512 / lanes) * positions) fail("C starts after A's projection");
    for (int k = 0; k < 2; k++) begin
      q[k] = expect_occasion(own ? -1 : k, 8'hFF, 8'hFF);
    end
    queue_sleep_set[q[1]] = 8'hFF;
    fork
      begin
        send_occasion(0, last[0], -1, q[0]);
        send_occasion(1, last[1], -1, q[1]);
        send_occasion(0, last[2], -1, -1);
      end
    join_none
    wait_taps(3 * engine_period + 4000, "A and B, C refused");
    check_registers(32'hFF, 32'(8 * samples_per_occasion), 2, 8'hFF);

    // Every slice off once RUN is cleared, and ready again when it is set
    expect_free(core_cycle + 1, 8'hFF);
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_poll(ADDR_STATUS, 32'h3_FFFF, 32'h1 << CORE_IDLE_BIT, 2000, "every slice off after RUN cleared");
    expect_asleep(core_cycle + OFF_STOP_LIMIT, 8'hFF);
    core_wait(2 * OFF_STOP_LIMIT);
    expect_free(core_cycle + 1, 8'hFF);
    ahb_write(ADDR_CTRL, 32'h1);
    check_registers(32'hFF, 32'(8 * samples_per_occasion), 2, 8'hFF);
    expect_asleep(core_cycle + STOP_EDGES + 1, 8'hFF);
    core_wait(2 * STOP_EDGES);
  endtask

  localparam longint RECORD_WATCHDOG = 64'd1 << 20;   // core cycles with no forwarded sample and no burst
  localparam int WATCHDOG_EARLY = 4096;               // the record must still hold this long before it
  localparam int WATCHDOG_LATE = 1000;                // last burst, slice drop and status crossing after it

  // An occasion whose record can never end by its hops. It must be abandoned by the watchdog, after which the
  // block rests, drains and takes the next occasion.
  task automatic test_record_timeout();
    longint last;
    longint deadline;
    logic [7:0] enable = 8'hFF;
    logic [31:0] rest_status;
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] expected_errors = 32'h1 << ABANDON_BIT;
    logic [31:0] error_mask = 32'hFFFF_FFFF;
    bit legal;
    string variant;
    variant = (test_variant == "") ? "mid_hop" : test_variant;
    legal = (variant == "mid_hop" || variant == "no_burst");
    if (!legal && variant != "num_hops_0" && variant != "num_hops_5" && variant != "hop_end_low") begin
      fail($sformatf("record_timeout has no variant %s", variant));
      finish_run();
    end
    load_case("full_load");
    if (variant == "no_burst") enable = 8'h01;
    program_configuration();
    check_configuration();
    load_matrix();

    // Configurations whose hops can't all arrive
    if (variant == "num_hops_0") ahb_write(ADDR_NUM_HOPS, 32'd0);
    if (variant == "num_hops_5") ahb_write(ADDR_NUM_HOPS, 32'd5);
    if (variant == "hop_end_low") ahb_write(ADDR_HOP_END0 + 16'd4, 32'(hop_start[1] - 1));
    start_slices(enable);
    watchdog_extend(RECORD_WATCHDOG + 3 * engine_period + 100000);

    // Occasion that never ends
    last = core_cycle + occasion_span() + 200;
    if (variant == "mid_hop") begin
      // Streams stop after five positions of hop 2
      for (int h = 0; h < 2; h++) begin
        send_hop(0, h, 8 * hop_length(h), hop_start_cycle(last, h), -1);
      end
      send_hop(0, 2, 40, hop_start_cycle(last, 2), -1);
    end else if (variant == "no_burst") begin
      // The set's only slice gets no hop 2, so hop 3 comes as tag errors
      for (int h = 0; h < hops; h++) begin
        if (h != 2) send_hop(0, h, 8 * hop_length(h), hop_start_cycle(last, h), -1);
      end
      expected_errors |= 32'h1 << TAG_ERROR_BASE;
    end else begin
      // Whole occasion, which the configuration doesn't describe, so only the flags below are specified
      send_occasion(0, last, -1, -1);
      error_mask = (32'h1 << ABANDON_BIT) | (32'h1 << TAP_OVERRUN_BIT) | (32'hFF << WINDOW_MISS_BASE);
    end
    last = sent_cycle;
    note($sformatf("variant %s: last sample in cycle %0d", variant, last));

    // Still held shortly before the watchdog
    if (legal) begin
      core_wait_until(last + RECORD_WATCHDOG - WATCHDOG_EARLY);
      ahb_read(ADDR_STATUS, status);
      ahb_read(ADDR_ERROR, errors);
      if (status[CORE_IDLE_BIT] || errors[ABANDON_BIT]) begin
        fail($sformatf("record ended before its watchdog: %0d cycles after the last sample STATUS %08h ERROR %08h",
                       core_cycle - last, status, errors));
      end
    end

    // At rest after it
    core_wait_until(last + RECORD_WATCHDOG);
    rest_status = 32'(enable) | (32'h1 << CORE_IDLE_BIT);
    deadline = last + RECORD_WATCHDOG + WATCHDOG_LATE;
    do begin
      ahb_read(ADDR_STATUS, status);
    end while (status[17:0] != rest_status[17:0] && core_cycle < deadline);
    if (status[17:0] != rest_status[17:0]) begin
      fail($sformatf("STATUS %0d cycles after the occasion's last sample expected %08h got %08h", core_cycle - last,
                     rest_status, status));
    end else begin
      note($sformatf("STATUS at rest %0d cycles after the occasion's last sample", core_cycle - last));
      expect_asleep(core_cycle + STOP_EDGES + 1, enable);
    end
    ahb_expect(ADDR_ERROR, error_mask, expected_errors, "ERROR after the record's watchdog");
    if (legal) ahb_expect(ADDR_DROPS, 32'hFFFF_FFFF, 32'h0, "DROPS after the record's watchdog");
    ahb_expect(ADDR_OCCASIONS, 32'hFFFF, 32'h0, "OCCASIONS after the record's watchdog");
    core_wait(2 * STOP_EDGES);

    // Drain, then an occasion on every slice
    expect_free(core_cycle + 1, enable);
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_poll(ADDR_STATUS, 32'h3_FFFF, 32'h1 << CORE_IDLE_BIT, 2000, "every slice off after RUN cleared");
    if (!legal) program_configuration();
    clear_errors();
    start_slices(8'hFF);
    queue_occasion(1, 8'hFF, core_cycle + occasion_span() + 200);
    wait_taps(2 * engine_period + 4000, "occasion after the abandoned one");
    check_registers(32'h0, 32'h0, 1, 8'hFF);
  endtask

  // WINDOW MISSES

  localparam int HELD_DELAY = 10;                     // cycles from the other streams' last sample to the held one

  // Occasion 0 of one hop with stream 6's last sample late, then occasions 1 and 2 one engine period apart
  task automatic test_window_miss_one_hop();
    longint start;
    int late_slice = 6;
    logic [7:0] kept;
    int q [0:2];
    bit own = (test_variant == "n13");
    load_case("one_hop");
    if (own) begin
      own_one_hop(13);
    end else if (test_variant != "") begin
      fail($sformatf("window_miss_one_hop has no variant %s", test_variant));
      finish_run();
    end
    kept = 8'hFF & ~(8'h1 << late_slice);
    setup(8'hFF, 1'b1);
    watchdog_extend(5 * engine_period + 40000);

    held_stream = late_slice;
    held_hop = 0;
    held_delay = HELD_DELAY;
    start = core_cycle + occasion_span() + 200;
    q[0] = expect_occasion(own ? -1 : 0, kept, 8'hFF);
    q[1] = expect_occasion(own ? -1 : 1, 8'hFF, 8'hFF);
    q[2] = expect_occasion(own ? -1 : 0, 8'hFF, 8'hFF);
    queue_sleep_set[q[2]] = 8'hFF;
    fork
      begin
        send_occasion(0, start, -1, q[0]);
        send_occasion(1, start + engine_period, -1, q[1]);
        send_occasion(0, start + 2 * engine_period, -1, q[2]);
      end
    join_none
    wait_taps(4 * engine_period + 4000, "occasions after a one-hop window miss");
    check_registers(32'h1 << (WINDOW_MISS_BASE + late_slice), 32'h0, 3, 8'hFF);
  endtask

  // Four hops, one stream's last sample of a hop late. The bad_tag case removes the same slice from the same
  // hop on, so its taps of occasion 0 hold for the late sample at the case's hop.
  task automatic test_window_miss_hops();
    longint start;
    int late_slice;
    int late_hop;
    int case_hop;
    logic [7:0] kept;
    int q [0:2];
    load_case("bad_tag");
    late_slice = config_word[21];
    case_hop = config_word[22];
    if (config_word[19] != 1 || config_word[20] != 0 || model_set(1) != 8'hFF || model_set(2) != 8'hFF) begin
      fail("window_miss_hops needs the bad_tag case's slice removed from occasion 0 alone");
      finish_run();
    end
    if (!$value$plusargs("hop=%d", late_hop)) late_hop = case_hop;
    if (late_hop < 0 || late_hop >= hops) begin
      fail($sformatf("window_miss_hops: hop %0d outside the case's %0d hops", late_hop, hops));
      finish_run();
    end
    config_word[19] = 0;
    kept = 8'hFF & ~(8'h1 << late_slice);
    setup(8'hFF, 1'b1);
    watchdog_extend(5 * engine_period + 40000);

    // Occasion 0: the late slice leaves at the hop's window and keeps nothing of the occasion
    held_stream = late_slice;
    held_hop = late_hop;
    held_delay = HELD_DELAY;
    start = core_cycle + occasion_span() + 200;
    q[0] = expect_occasion((late_hop == case_hop) ? 0 : -1, kept, kept);
    queue_sleep_set[q[0]] = kept;
    fork
      send_occasion(0, start, -1, q[0]);
    join_none
    wait_taps(2 * engine_period + 4000, "occasion with a window miss");
    expect_asleep(last_stop_edge + STOP_EDGES + 1, 8'h1 << late_slice);
    check_registers(32'h1 << (WINDOW_MISS_BASE + late_slice), 32'h0, 1, 8'hFF);

    // Occasions 1 and 2 on every slice, one engine period apart, the first waking every slice
    start = core_cycle + occasion_span() + 200;
    q[1] = expect_occasion(1, 8'hFF, 8'hFF);
    q[2] = expect_occasion(2, 8'hFF, 8'hFF);
    queue_sleep_set[q[2]] = 8'hFF;
    wake_set = 8'hFF;
    fork
      begin
        send_occasion(1, start, -1, q[1]);
        send_occasion(2, start + engine_period, -1, q[2]);
      end
    join_none
    wait_taps(3 * engine_period + 4000, "occasions after the window miss");
    check_registers(32'h1 << (WINDOW_MISS_BASE + late_slice), 32'h0, 3, 8'hFF);
  endtask

  // CORE RESETS UNDER REGISTER TRAFFIC

  // Shared with the processes that drive the resets
  longint reset_fall_cycle = -1;
  real    reset_fall_ns = 0.0;
  real    reset_rise_ns = 0.0;
  int     waits_after_fall = 0;

  localparam int MATRIX_SHORT_RESET = 2000;           // core cycles
  localparam real MATRIX_RESET_NS = 20000.0;
  localparam real CLOCK_RESTART_NS = 1000.0;          // clk_core restarts this long before the reset ends

  // Matrix words committed around and during core resets. Words 0 and 1 are altered during a reset and must
  // be lost, word 2 is altered before it and restored after it, so the occasion's taps hold only if both hold.
  task automatic test_mat_addr_core_reset();
    bit clock_stopped = (test_variant == "clock_stopped");
    logic [255:0] altered [0:2];
    int row_waits [0:1];
    int longest = 0;
    load_case("full_load");
    if (!clock_stopped && test_variant != "") begin
      fail($sformatf("mat_addr_core_reset has no variant %s", test_variant));
      finish_run();
    end
    watchdog_extend(2 * engine_period + 80000);
    program_configuration();
    check_configuration();
    load_matrix();
    for (int w = 0; w < 3; w++) begin
      altered[w] = ~matrix_word[w];
    end

    // Word 2 altered while the core runs
    ahb_matrix_word(2, altered[2]);
    ahb_poll(ADDR_MAT_ADDR, 32'h8000_0000, 32'h0, 200, "altered word 2 committed");

    // Two commits of word 3 in a row out of reset, from several points of the mirror sweep: the second waits
    // for the first to reach the core
    ahb_matrix_word(3, matrix_word[3]);
    ahb_poll(ADDR_MAT_ADDR, 32'h8000_0000, 32'h0, 200, "word 3 committed");
    for (int t = 0; t < 24; t++) begin
      core_wait(t);
      set_transfer(0, ADDR_MAT_ADDR, 1'b1, 32'd3);
      set_transfer(1, ADDR_MAT_ADDR, 1'b1, 32'd3);
      ahb_sequence(2);
      if (longest_wait > longest) longest = longest_wait;
      ahb_poll(ADDR_MAT_ADDR, 32'h8000_0000, 32'h0, 200, "word 3 committed twice");
    end
    note($sformatf("second of two MAT_ADDR writes in a row out of reset waited up to %0d fabric cycles", longest));

    // The same pair with rst_core_n falling two cycles into the second one's wait
    reset_fall_cycle = -1;
    fork
      begin
        while (reset_fall_cycle < 0) core_step();
        core_wait_past(reset_fall_cycle + MATRIX_SHORT_RESET);
        rst_core_n = 1'b1;
      end
    join_none
    wait_limit = 100000;
    fork
      begin
        set_transfer(0, ADDR_MAT_ADDR, 1'b1, 32'd3);
        set_transfer(1, ADDR_MAT_ADDR, 1'b1, 32'd3);
        ahb_sequence(2);
      end
      begin
        do fabric_step(); while (ahb_hreadyout);
        fabric_step();
        rst_core_n = 1'b0;
        reset_fall_cycle = core_cycle;
        waits_after_fall = 0;
        while (!ahb_hreadyout) begin
          fabric_step();
          waits_after_fall++;
        end
      end
    join
    if (waits_after_fall > MATRIX_RESET_WAIT_LIMIT) begin
      fail($sformatf("MAT_ADDR wait in progress when rst_core_n fell went on for %0d fabric cycles after it, at most %0d",
                     waits_after_fall, MATRIX_RESET_WAIT_LIMIT));
    end
    if (!rst_core_n) ahb_expect(ADDR_MAT_ADDR, 32'h8000_0000, 32'h0, "MAT_ADDR pending bit during the core reset");
    core_wait_past(reset_fall_cycle + MATRIX_SHORT_RESET);
    ahb_poll(ADDR_MAT_ADDR, 32'h8000_0000, 32'h0, 200, "MAT_ADDR pending bit after the core reset");

    // Rows 0 and 1 committed while rst_core_n is held low for 20 us, with clk_core stopped in the variant
    if (clock_stopped) core_clock_held = 1'b1;
    fabric_step();
    rst_core_n = 1'b0;
    reset_fall_ns = $realtime;
    fork
      begin
        while ($realtime < reset_fall_ns + MATRIX_RESET_NS - CLOCK_RESTART_NS) fabric_step();
        core_clock_held = 1'b0;
        while ($realtime < reset_fall_ns + MATRIX_RESET_NS) fabric_step();
        rst_core_n = 1'b1;
      end
    join_none
    repeat (RESET_REACH_CYCLES + 1) fabric_step();
    for (int w = 0; w < 2; w++) begin
      ahb_matrix_word(w, altered[w]);
      row_waits[w] = longest_wait;
    end
    wait_limit = MATRIX_WAIT_LIMIT;
    for (int w = 0; w < 2; w++) begin
      if (row_waits[w] > MATRIX_RESET_WAIT_LIMIT) begin
        fail($sformatf("MAT_ADDR write of word %0d during the core reset held for %0d fabric cycles, at most %0d",
                       w, row_waits[w], MATRIX_RESET_WAIT_LIMIT));
      end
    end
    if (!rst_core_n) begin
      ahb_expect(ADDR_MAT_ADDR, 32'h8000_0000, 32'h0, "MAT_ADDR pending bit during the core reset");
      ahb_expect(ADDR_STATUS, 32'h1 << MATRIX_PENDING_BIT, 32'h0, "STATUS pending bit during the core reset");
    end
    while (!rst_core_n) fabric_step();

    // Word 2 restored in the first transfers after the reset
    ahb_matrix_word(2, matrix_word[2]);
    ahb_poll(ADDR_MAT_ADDR, 32'h8000_0000, 32'h0, 200, "word 2 committed after the core reset");

    // Taps from the matrix as loaded
    start_slices(8'hFF);
    queue_occasion(0, 8'hFF, core_cycle + occasion_span() + 200);
    wait_taps(2 * engine_period + 4000, "occasion after the matrix writes");
    check_registers(32'h0, 32'h0, 1, 8'hFF);
  endtask

  localparam int STATUS_DROPS = 20;
  localparam int STATUS_OFFSETS = 24;
  localparam int STATUS_ROUNDS = 4;
  localparam int STATUS_RESET_CYCLES = 40;

  // DROPS at 20, then a core reset of 40 cycles at each offset from a fixed fabric edge, while DROPS is read in
  // every fabric cycle. The status channel runs freely, so each round moves that edge by one more fabric cycle
  // to meet other phases of its transfers. The word copied during the reset must be the one taken before it.
  task automatic test_status_core_reset();
    longint start;
    longint hop1_end;
    int offset;
    int cleared_at;
    real earliest_clear = 1.0e9;
    real latest_clear = 0.0;
    load_case("full_load");
    setup(8'h01, 1'b0);
    watchdog_extend(STATUS_ROUNDS * STATUS_OFFSETS * 4000 + 20000);

    for (int trial = 0; trial < STATUS_ROUNDS * STATUS_OFFSETS; trial++) begin
      offset = trial % STATUS_OFFSETS;

      // Twenty overruns in slice 0: samples of hop 2 while hop 1 is corrected
      start = core_cycle + 200;
      send_hop(0, 0, 8 * hop_length(0), start, -1);
      hop1_end = start + 8 * hop_length(0) + hop_gap(0) + 8 * hop_length(1);
      send_hop(0, 1, 8 * hop_length(1), hop1_end - 8 * hop_length(1) + 1, -1);
      send_hop(0, 2, STATUS_DROPS, hop1_end + 100, -1);
      ahb_poll(ADDR_DROPS, 32'hFFFF_FFFF, 32'(STATUS_DROPS), 400, "DROPS before the core reset");
      repeat (trial / STATUS_OFFSETS) fabric_step();

      // Core reset with DROPS read around it
      fork
        begin
          core_wait(offset + 1);
          rst_core_n = 1'b0;
          reset_fall_ns = $realtime;
          core_wait(STATUS_RESET_CYCLES);
          rst_core_n = 1'b1;
          reset_rise_ns = $realtime;
        end
        ahb_watch(ADDR_DROPS);
      join
      cleared_at = -1;
      for (int i = 0; i < WATCH_READS; i++) begin
        if (watch_value[i] != STATUS_DROPS && watch_value[i] != 0) begin
          fail($sformatf("DROPS read %0.1f ns after rst_core_n fell (trial %0d, offset %0d) returned %08h, neither %08h nor 0",
                         watch_ns[i] - reset_fall_ns, trial, offset, watch_value[i], STATUS_DROPS));
        end else if (watch_value[i] != STATUS_DROPS && watch_ns[i] < reset_rise_ns) begin
          fail($sformatf("DROPS read %0.1f ns after rst_core_n fell (trial %0d, offset %0d), with the core still in reset, returned %08h; the word before the reset held %08h",
                         watch_ns[i] - reset_fall_ns, trial, offset, watch_value[i], STATUS_DROPS));
          break;
        end
        if (cleared_at < 0 && watch_value[i] == 0) cleared_at = i;
      end
      if (cleared_at >= 0 && watch_ns[cleared_at] >= reset_rise_ns) begin
        if (watch_ns[cleared_at] - reset_rise_ns < earliest_clear) earliest_clear = watch_ns[cleared_at] - reset_rise_ns;
        if (watch_ns[cleared_at] - reset_rise_ns > latest_clear) latest_clear = watch_ns[cleared_at] - reset_rise_ns;
      end
      ahb_poll(ADDR_DROPS, 32'hFFFF_FFFF, 32'h0, 400, "DROPS after the core reset");
      ahb_poll(ADDR_STATUS, 32'hFF, 32'h01, 2000, "slice 0 ready after the core reset");
    end
    note($sformatf("DROPS read 0 from %0.1f to %0.1f ns after rst_core_n rose", earliest_clear, latest_clear));
    check_registers(32'h0, 32'h0, 0, 8'h01);
  endtask

  // MAIN

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "full_load";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0172;
    if ($value$plusargs("cases=%s", case_root)) $display("bench: cases from %s", case_root);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("variant=%s", test_variant)) $display("bench: variant %s", test_variant);
    core_high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    core_low = $rtoi(core_period * 1000.0 + 0.5) / 1000.0 - core_high;
    core_quarter = $rtoi(core_period * 250.0 + 0.5) / 1000.0;
    core_half = core_high;
    $display("bench: test %s, clk_core %0.4f ns, clk_fabric %0.1f ns", test_name, core_period, fabric_period);

    fork
      run_core_clock();
      run_fabric_clock();
    join_none
    settings_ready = 1'b1;
    initial_reset();

    case (test_name)
      "full_load":       test_full_load();
      "idle":            test_idle();
      "partial":         test_partial();
      "n512":            test_n512();
      "hop_offsets":     test_hop_offsets();
      "bad_tag":         test_bad_tag();
      "one_hop":         test_one_hop();
      "gap_violation":   test_gap_violation();
      "tap_stall":       test_tap_stall();
      "reset_core":      test_reset_core();
      "reset_fabric":    test_reset_fabric();
      "enables_resets":  test_enables_resets();
      "loop_gram_miss":  test_loop_gram_miss();
      "start_ready_wait": test_start_ready_wait();
      "pair_refused":    test_pair_refused();
      "record_timeout":  test_record_timeout();
      "window_miss_one_hop": test_window_miss_one_hop();
      "window_miss_hops": test_window_miss_hops();
      "mat_addr_core_reset": test_mat_addr_core_reset();
      "status_core_reset": test_status_core_reset();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    core_wait(100);
    if (tap_tvalid) fail("tap_tvalid high after the last expected beat");
    finish_run();
  end

endmodule

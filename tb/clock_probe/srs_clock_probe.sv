`timescale 1ns/1ps

module srs_clock_probe;

  localparam longint JUDGE_FROM = 64;       // first cycle after the bench's initial reset
  localparam int RESET_OPEN_CYCLES = 10;    // synchronizer and slice reset pipes of a core reset
  localparam int SLICE_RESET_EDGES = 8;     // R, the edges that take a slice reset before its clock stops

  srs_chest_tb bench ();

  // SLICE CLOCK PINS
  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_watch
      wire slice_clock = bench.dut.g_slice[s].u_slice.clk_core;
      wire slice_reset_n = bench.dut.g_slice[s].u_slice.rst_core_n;
      wire inputs_valid = bench.dut.g_slice[s].u_slice.fft_valid | bench.dut.g_slice[s].u_slice.adj_valid
                        | bench.dut.g_slice[s].u_slice.coef_valid | bench.dut.g_slice[s].u_slice.cfg_valid
                        | bench.dut.g_slice[s].u_slice.tap_pull;
      wire outputs_active = bench.dut.g_slice[s].u_slice.cor_valid | bench.dut.g_slice[s].u_slice.tap_avail
                          | bench.dut.g_slice[s].u_slice.tap_valid | bench.dut.g_slice[s].u_slice.sts_overrun
                          | bench.dut.g_slice[s].u_slice.sts_tag_error | bench.dut.g_slice[s].u_slice.sts_busy;

      bit clocked = 1'b0;
      bit input_waiting = 1'b0;
      bit released = 1'b0;
      int reset_edges = 0;
      int reset_low = 0;

      always @(posedge slice_clock) clocked = 1'b1;

      // Judged mid-cycle, for the core edge just passed
      always @(negedge bench.clk_core) begin
        reset_low = bench.rst_core_n ? 0 : reset_low + 1;

        // A core reset opens the gates on its own schedule, judged below, so its slice reset counts as whole
        if (released) reset_edges = 0;
        else if (reset_low > 0) reset_edges = SLICE_RESET_EDGES;

        if (bench.core_cycle >= JUDGE_FROM) begin
          // A slice held in reset ignores its inputs, so they may reach it stopped in the off state
          if (input_waiting && released && !clocked) begin
            bench.fail($sformatf("slice %0d input valid at its pins met no clock edge", s));
          end
          if (bench.clock_must_run[s] && !clocked) begin
            bench.fail($sformatf("slice %0d clock stopped where it must run", s));
          end
          if (bench.clock_must_stop[s] && clocked) begin
            bench.fail($sformatf("slice %0d clocked where it must be asleep or off", s));
          end
          if (!clocked && outputs_active !== 1'b0) begin
            bench.fail($sformatf("slice %0d outputs not at rest with its clock stopped", s));
          end
          if (reset_low > RESET_OPEN_CYCLES && !clocked) begin
            bench.fail($sformatf("slice %0d clock stopped during a core reset", s));
          end
          if (!released && !clocked && reset_edges < SLICE_RESET_EDGES) begin
            bench.fail($sformatf("slice %0d clock stopped after %0d edges of its reset", s, reset_edges));
            reset_edges = SLICE_RESET_EDGES;
          end
        end

        // Edges that took the slice reset
        if (!released && clocked && reset_edges < SLICE_RESET_EDGES) reset_edges++;

        input_waiting = (inputs_valid === 1'b1);
        released = (slice_reset_n === 1'b1);
        clocked = 1'b0;
      end
    end
  endgenerate

endmodule

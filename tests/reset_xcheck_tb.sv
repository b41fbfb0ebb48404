`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 1.136;
  localparam real RING_PERIOD = 10.0;
  localparam int SETTLE_CYCLES = 8;
  localparam int ERRORS_SHOWN = 20;

  `include "tb/rsd_top_dut.svh"

  int seed;
  int random_state;
  int run_cycles;
  int core_reset_cycles;
  int ring_reset_cycles;
  int core_cycle;
  int ring_cycle;
  int errors;
  int core_checked;
  int ring_checked;
  int gate_samples;
  int gate_count;
  int host_words;
  bit core_checking;
  bit netlist;
  bit ring_checking;
  bit gates_checking;
  bit core_driving;
  bit ring_driving;
  int burst_left [4];
  int ring_words_left;
  logic [31:0] ring_command;

  function automatic int unsigned draw();
    return $random(random_state);
  endfunction

  // each signal is shown once, when it is first seen unknown
  string unknown_name [$];
  int unknown_samples [$];

  task automatic report(input string name);
    int index;
    errors++;
    index = -1;
    for (int i = 0; i < unknown_name.size(); i++)
      if (unknown_name[i] == name)
        index = i;
    if (index >= 0) begin
      unknown_samples[index]++;
    end else begin
      unknown_name.push_back(name);
      unknown_samples.push_back(1);
      if (unknown_name.size() <= ERRORS_SHOWN)
        $display("XCHECK unknown from %0.3f ns (core cycle %0d, ring cycle %0d): %s", $realtime, core_cycle,
                 ring_cycle, name);
    end
  endtask

  // clock-gate outputs, listed by scripts/reset_xcheck.sh from the elaborated design
  `include "gate_checks.svh"

  // clocks, both running from time zero and never aligned
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.317;
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  always @(posedge core_clk)
    core_cycle++;

  always @(posedge ring_clk)
    ring_cycle++;

  // core inputs
  // data ports carry X while their valid is low and in reset, and control
  // inputs are X for the first half of the reset and random from then on
  always @(posedge core_clk) begin
    #(CORE_PERIOD / 4.0);
    if (!core_driving) begin
      eq_valid <= 'x;
      eq_data <= 'x;
      host_ready <= 1'bx;
    end else begin
      host_ready <= draw() % 4 != 0;
      for (int c = 0; c < 4; c++) begin
        if (burst_left[c] > 0) begin
          burst_left[c]--;
          eq_valid[c] <= 1'b1;
          eq_data[32*c+:32] <= core_rst_n ? draw() : 'x;
        end else begin
          eq_valid[c] <= 1'b0;
          eq_data[32*c+:32] <= 'x;
          if (draw() % 16 == 0)
            burst_left[c] = draw() % 2 ? 1 + draw() % 40 : 256 * (1 + draw() % 6) + 32;
        end
      end
    end
  end

  // ring input: frames to this node and words that pass through
  always @(posedge ring_clk) begin
    #(RING_PERIOD / 4.0);
    if (!ring_driving) begin
      ring_in_valid <= 1'bx;
      ring_in_data <= 'x;
    end else if (ring_words_left > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_words_left == 2 ? ring_command : (ring_rst_n ? draw() : 'x);
      ring_words_left--;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 'x;
      case (draw() % 4)
        0: begin
          ring_command = {draw() % 2 == 0, 15'd0, 8'h42, 8'(draw() % 80)};
          ring_words_left = 2;
        end
        1: begin
          ring_command = draw();
          ring_words_left = 1 + draw() % 2;
        end
        default: ;
      endcase
    end
  end

  // control outputs
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checked++;
      if (host_valid === 1'b1 && host_ready === 1'b1)
        host_words++;
      if ($isunknown(host_valid))
        report("host_valid");
      if ($isunknown(host_first))
        report("host_first");
      if ($isunknown(host_last))
        report("host_last");
      if ($isunknown(host_fail))
        report("host_fail");
      if ($isunknown(host_lost))
        report("host_lost");
      if ($isunknown(host_chan))
        report("host_chan");
      // In a netlist scan_out is the last flop of a chain, a data register
      // without reset that is read only in shift mode.
      if (!netlist && $isunknown(scan_out))
        report("scan_out");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checked++;
      if ($isunknown(ring_out_valid))
        report("ring_out_valid");
    end
  end

  // gate outputs in the middle of each phase of either clock
  always @(core_clk) begin
    #(CORE_PERIOD / 4.0);
    if (gates_checking) begin
      gate_samples++;
      check_gates();
    end
  end

  always @(ring_clk) begin
    #(RING_PERIOD / 4.0);
    if (gates_checking) begin
      gate_samples++;
      check_gates();
    end
  end

  initial begin
    netlist = $test$plusargs("netlist");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 3000;
    // the first values after seeding hardly depend on the seed
    random_state = seed;
    repeat (8)
      void'(draw());
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles))
      core_reset_cycles = 64 + draw() % 32;
    if (!$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles))
      ring_reset_cycles = 6 + draw() % 4;
    gate_count = count_gates();
    $display("XCHECK seed %0d, core reset %0d cycles, ring reset %0d cycles, %0d cycles after release, %0d clock gates",
             seed, core_reset_cycles, ring_reset_cycles, run_cycles, gate_count);

    // power-up: every input unknown
    scan_en = 1'b0;
    scan_in = 'x;
    core_rst_n = 1'bx;
    ring_rst_n = 1'bx;
    eq_valid = 'x;
    eq_data = 'x;
    host_ready = 1'bx;
    ring_in_valid = 1'bx;
    ring_in_data = 'x;
    repeat (3) @(posedge ring_clk);

    fork
      begin
        @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        core_rst_n = 1'b0;
        repeat (core_reset_cycles / 2) @(posedge core_clk);
        core_driving = 1;
        repeat (core_reset_cycles - core_reset_cycles / 2) @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        core_rst_n = 1'b1;
      end
      begin
        @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_rst_n = 1'b0;
        repeat (ring_reset_cycles / 2) @(posedge ring_clk);
        ring_driving = 1;
        repeat (ring_reset_cycles - ring_reset_cycles / 2) @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        wait (core_rst_n === 1'b0);
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        core_checking = 1;
      end
      begin
        wait (ring_rst_n === 1'b0);
        repeat (SETTLE_CYCLES) @(posedge ring_clk);
        ring_checking = 1;
      end
      begin
        wait (core_checking && ring_checking);
        gates_checking = 1;
      end
    join

    repeat (run_cycles) @(posedge core_clk);

    $display("XCHECK checked %0d core cycles, %0d ring cycles, %0d clock gates at %0d samples, %0d host words, %0d unknown",
             core_checked, ring_checked, gate_count, gate_samples, host_words, errors);
    if (gate_count == 0)
      $display("XCHECK FAIL: no clock gate found");
    else if (errors > 0) begin
      for (int i = 0; i < unknown_name.size() && i < ERRORS_SHOWN; i++)
        $display("XCHECK %s unknown in %0d samples", unknown_name[i], unknown_samples[i]);
      $display("XCHECK FAIL: %0d signals unknown after reset, in %0d samples", unknown_name.size(), errors);
    end
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule

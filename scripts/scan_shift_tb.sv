// Scan shift through all eight chains of a gemv_engine netlist
`timescale 1ps/1ps
`define SHIFT_CLOCKS

module scan_shift_tb;

  `include "engine_bench.svh"

  // Chain lengths and polarity come from the netlist, as +length<i>= and +invert<i>=
  int length [8];
  bit inverts [8];
  int longest = 0;
  localparam int MaxShifts = 16384;
  bit sent [8][MaxShifts];
  int compared [8];
  int mismatches [8];
  int edges = 0;

  initial begin
    int given_length;
    int given_invert;
    for (int i = 0; i < 8; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), given_length) || !$value$plusargs($sformatf("invert%0d=%%d", i), given_invert)) begin
        $display("SCAN FAIL no length or polarity given for chain %0d", i);
        stop(0);
      end
      length[i] = given_length;
      inverts[i] = given_invert[0];
      if (length[i] > longest)
        longest = length[i];
      compared[i] = 0;
      mismatches[i] = 0;
      sent[i][0] = scan_in[i];
    end
    if (longest + 130 > MaxShifts) begin
      $display("SCAN FAIL a chain of %0d flops is longer than the bench holds", longest);
      stop(0);
    end
  end

  // New bits go in at each falling edge, where scan_out is judged too. After rising edge n,
  // the last flop of a chain of length L holds sent[n - L], and sent[0] is the level at time 0.
  always @(negedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (edges >= length[i] && length[i] > 0) begin
        logic expected;
        expected = sent[i][edges - length[i]] ^ inverts[i];
        compared[i]++;
        if (scan_out[i] !== expected) begin
          mismatches[i]++;
          if (mismatches[i] <= 3)
            $display("scan chain %0d: scan_out is %b after %0d shifts, expected %b", i, scan_out[i], edges, expected);
        end
      end
      scan_in[i] = 1'($urandom);
      sent[i][edges] = scan_in[i];
    end
  end

  always @(posedge clk)
    edges <= edges + 1;

  initial begin
    int failed;

    // Shift mode, with neither reset asserted so the synchronizers stay out of the way
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #1;
    wait (longest > 0);
    repeat (longest + 128) @(posedge clk);
    @(negedge clk);
    #1;

    failed = 0;
    for (int i = 0; i < 8; i++) begin
      $display("scan chain %0d: %0d flops, %0d bits compared, %0d mismatches", i, length[i], compared[i], mismatches[i]);
      if (mismatches[i] > 0 || compared[i] < 128)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS every chain shifts its pattern through to scan_out");
    else
      $display("SCAN FAIL %0d of 8 chains did not shift their pattern through", failed);
    stop(failed == 0);
  end

  // Watchdog
  initial begin
    #200_000_000;
    $display("SCAN FAIL the bench was still running at 200 us");
    stop(0);
  end

endmodule

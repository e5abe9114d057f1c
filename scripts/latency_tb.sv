// Cycles from the skip selector's choice of a group to the accumulator update that holds it
`timescale 1ps/1ps

module latency_tb;

  `include "engine_bench.svh"

  localparam int Latency = 6;
  localparam int Cols = 64;
  localparam int Groups = Cols * 8;
  localparam int Batch = 3;
  localparam int TimeoutCycles = 20000;

  // Row b has a +1 at column 0 of every group in bank b and zeros elsewhere. Element 0 of
  // nonzero group g is g / 8 + 1, so an update of row b by k + 1 can only come from group
  // 8k + b. The two groups of one cycle never share a bank, so each lands in a row of its own.
  bit nonzero [Batch][Groups];

  function automatic logic [7:0] element(input int vector, input int index);
    int group;
    int column;
    group = index / 8;
    column = index % 8;
    if (!nonzero[vector][group])
      return 8'd0;
    if (column == 0)
      return 8'(group / 8 + 1);
    return 8'((group * 7 + column * 13) % 200 - 100);
  endfunction

  // Probes inside the core
  logic [11:0]     first_pick;
  logic [11:0]     second_pick;
  logic [4:0][6:0] entry_index;
  logic            selector_token;
  logic            lane_update;
  logic            lane_token;
  logic [7:0][20:0] row_change;

  assign first_pick = dut.gemv_datapath.selector.first_pick;
  assign second_pick = dut.gemv_datapath.selector.second_pick;
  assign entry_index = dut.gemv_datapath.selector.entry_index;
  assign selector_token = dut.gemv_datapath.selector.token;
  assign lane_update = dut.gemv_datapath.lane_update;
  assign lane_token = dut.gemv_datapath.lane_token;

  for (genvar b = 0; b < 8; b++) begin : g_row
    assign row_change[b] = dut.gemv_datapath.g_lane[b].row.next_sum
                         + dut.gemv_datapath.g_lane[b].row.next_carry
                         - dut.gemv_datapath.g_lane[b].row.accumulator_sum
                         - dut.gemv_datapath.g_lane[b].row.accumulator_carry;
  end

  // Picks and updates, cycle by cycle
  int cycle = 0;
  int pick_cycle [Batch][Groups];
  int token_cycle [Batch];
  int picked_pass = 0;
  int updated_pass = 0;
  int picks = 0;
  int matched = 0;
  int tokens_matched = 0;
  int shortest = 1000;
  int longest = 0;
  int errors = 0;
  bit measuring = 1'b0;

  task automatic record(input int figure);
    if (figure < shortest)
      shortest = figure;
    if (figure > longest)
      longest = figure;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (measuring) begin

      // Choices made in this cycle
      for (int j = 0; j < 12; j++) begin
        if (first_pick[j] || second_pick[j]) begin
          int group;
          group = 4 * int'(entry_index[j / 4]) + j % 4;
          if (picked_pass >= Batch || group >= Groups) begin
            $display("LATENCY FAIL pick of group %0d in pass %0d lies outside the job", group, picked_pass);
            errors++;
          end else if (pick_cycle[picked_pass][group] != -1) begin
            $display("LATENCY FAIL group %0d of pass %0d picked twice", group, picked_pass);
            errors++;
          end else begin
            pick_cycle[picked_pass][group] = cycle;
            picks++;
          end
        end
      end
      if (selector_token) begin
        token_cycle[picked_pass] = cycle;
        picked_pass++;
      end

      // Accumulator updates at the edge that ends this cycle
      if (lane_update) begin
        for (int b = 0; b < 8; b++) begin
          if (row_change[b] != 0) begin
            int group;
            group = 8 * (int'(row_change[b]) - 1) + b;
            if (updated_pass >= Batch || group < 0 || group >= Groups || pick_cycle[updated_pass][group] < 0) begin
              $display("LATENCY FAIL row %0d changed by %0d in cycle %0d, which matches no picked group", b, row_change[b], cycle);
              errors++;
            end else begin
              record(cycle - pick_cycle[updated_pass][group] + 1);
              pick_cycle[updated_pass][group] = -2;
              matched++;
            end
          end
        end
      end
      if (lane_token) begin
        if (updated_pass >= Batch || token_cycle[updated_pass] < 0) begin
          $display("LATENCY FAIL end token reached the lanes in cycle %0d before one was issued", cycle);
          errors++;
        end else begin
          record(cycle - token_cycle[updated_pass] + 1);
          tokens_matched++;
        end
        updated_pass++;
      end
    end
  end

  // Results are drained as they come
  int last_beats = 0;

  always @(posedge clk) begin
    if (r_valid === 1'b1 && r_ready && r_last === 1'b1)
      last_beats <= last_beats + 1;
  end

  initial begin
    logic [1:0]  response;
    logic [31:0] value;

    // Vector 0 is dense, vector 1 has about half its groups zero, and vector 2 has a few
    // isolated nonzero groups.
    for (int g = 0; g < Groups; g++) begin
      nonzero[0][g] = 1'b1;
      nonzero[1][g] = ($urandom % 2) == 1;
      nonzero[2][g] = (g % 61) == 5;
      for (int v = 0; v < Batch; v++)
        pick_cycle[v][g] = -1;
    end
    for (int v = 0; v < Batch; v++)
      token_cycle[v] = -1;

    repeat (4) @(posedge axi_clk);
    #100 rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(posedge axi_clk);

    // Tile and vectors
    axi_write(ColsOffset, Cols, response);
    for (int k = 0; k < Groups; k++) begin
      logic [255:0] beat;
      beat = '0;
      beat[16 * (k % 8)] = 1'b1;
      send_weight_beat(beat, k == Groups - 1);
    end
    for (int v = 0; v < Batch; v++) begin
      axi_write(CtrlOffset, v << 2, response);
      for (int k = 0; k < 4 * Cols; k++) begin
        logic [127:0] beat;
        for (int i = 0; i < 16; i++)
          beat[8 * i +: 8] = element(v, 16 * k + i);
        send_activation_beat(beat, k == 4 * Cols - 1);
      end
    end
    repeat (4) @(posedge axi_clk);
    axi_read(StatusOffset, value, response);
    if (value[2] !== 1'b1 || value[6:4] !== 3'b111) begin
      $display("LATENCY FAIL tile and vectors not loaded, STATUS reads 0x%08h", value);
      stop(0);
    end

    // Job
    r_ready = 1'b1;
    measuring = 1'b1;
    axi_write(CtrlOffset, ((Batch - 1) << 4) | 1, response);
    fork
      wait (last_beats == Batch);
      begin
        repeat (TimeoutCycles) @(posedge clk);
        $display("LATENCY FAIL job not finished after %0d cycles", TimeoutCycles);
        stop(0);
      end
    join_any
    repeat (8) @(posedge clk);

    // Verdict
    for (int v = 0; v < Batch; v++) begin
      for (int g = 0; g < Groups; g++) begin
        if (nonzero[v][g] && pick_cycle[v][g] == -1) begin
          $display("LATENCY FAIL nonzero group %0d of pass %0d was never picked", g, v);
          errors++;
        end else if (!nonzero[v][g] && pick_cycle[v][g] != -1) begin
          $display("LATENCY FAIL zero group %0d of pass %0d was picked", g, v);
          errors++;
        end else if (pick_cycle[v][g] >= 0) begin
          $display("LATENCY FAIL group %0d of pass %0d picked in cycle %0d never reached the accumulators", g, v, pick_cycle[v][g]);
          errors++;
        end
      end
    end
    if (tokens_matched != Batch) begin
      $display("LATENCY FAIL %0d of %0d end tokens reached the lanes", tokens_matched, Batch);
      errors++;
    end
    $display("latency: %0d of %0d picked groups and %0d end tokens measured, %0d to %0d cycles", matched, picks, tokens_matched, shortest, longest);
    if (errors == 0 && matched > 0 && shortest == Latency && longest == Latency) begin
      $display("LATENCY PASS selection to accumulator update is %0d cycles for every group and end token (specification: exactly %0d, limit 8)", longest, Latency);
      stop(1);
    end
    if (errors == 0)
      $display("LATENCY FAIL selection to accumulator update is %0d to %0d cycles, the specification gives exactly %0d", shortest, longest, Latency);
    stop(0);
  end

  // Watchdog
  initial begin
    #20_000_000;
    $display("LATENCY FAIL the bench was still running at 20 us");
    stop(0);
  end

endmodule

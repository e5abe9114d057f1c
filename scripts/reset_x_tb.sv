// Four-state run: no control output may be unknown once both resets have acted
`timescale 1ps/1ps

module reset_x_tb;

  `include "engine_bench.svh"

  localparam int TimeoutCycles = 5000;

  logic [20:0] control;

  assign control = {w_ready, a_ready, r_valid, r_last,
                    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                    s_axi_arready, s_axi_rvalid, s_axi_rresp, scan_out};

  function automatic string unknown_names();
    string names;
    string all_names [21];
    all_names = '{"w_ready", "a_ready", "r_valid", "r_last",
                  "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp[1]", "s_axi_bresp[0]",
                  "s_axi_arready", "s_axi_rvalid", "s_axi_rresp[1]", "s_axi_rresp[0]",
                  "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
                  "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};
    names = "";
    for (int i = 0; i < 21; i++)
      if (control[20 - i] !== 1'b0 && control[20 - i] !== 1'b1)
        names = {names, " ", all_names[i], "=", control[20 - i] === 1'bz ? "z" : "x"};
    return names;
  endfunction

  // Every clk cycle is judged in its middle, once checking has begun
  bit checking = 1'b0;
  int checked = 0;
  int failures = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(control)) begin
        failures++;
        if (failures <= 5)
          $display("XCHECK FAIL at %0t ps:%s", $time, unknown_names());
      end
    end
  end

  initial begin
    logic [1:0]  response;
    logic [31:0] value;
    int          waited;

    // Power-up: the reset pins come up unknown and are then driven low. The synchronizers clear
    // on that edge, as their flops do on the level in the netlists.
    rst_n = 1'bx;
    axi_rst_n = 1'bx;
    #1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;

    // Both resets at their minimum length, 2 cycles of their own clock, from power-up
    repeat (2) @(posedge clk);
    #100 rst_n = 1'b1;
    @(posedge axi_clk);
    #100 axi_rst_n = 1'b1;
    checking = 1'b1;
    repeat (64) @(posedge clk);

    // Register accesses, then a one-block tile and vector and a job of one vector
    axi_write(ColsOffset, 32'd1, response);
    axi_read(StatusOffset, value, response);
    for (int k = 0; k < 8; k++)
      send_weight_beat({8{32'h5555_5555 ^ 32'(k)}}, k == 7);
    axi_write(CtrlOffset, 32'd0, response);
    for (int k = 0; k < 4; k++)
      send_activation_beat({4{32'h0102_0304 + 32'(k)}}, k == 3);
    r_ready = 1'b1;
    axi_write(CtrlOffset, 32'd1, response);
    waited = 0;
    while (!(r_valid === 1'b1 && r_last === 1'b1) && waited < TimeoutCycles) begin
      @(posedge clk);
      waited++;
    end
    if (waited == TimeoutCycles) begin
      $display("XCHECK FAIL no last result beat within %0d cycles of the start", TimeoutCycles);
      failures++;
    end
    repeat (32) @(posedge clk);
    axi_read(StatusOffset, value, response);
    repeat (8) @(posedge clk);

    if (failures == 0)
      $display("XCHECK PASS 21 control outputs known in all %0d clk cycles after both resets, through register accesses, two frames and a job", checked);
    else
      $display("XCHECK FAIL %0d of %0d clk cycles had an unknown control output", failures, checked);
    stop(failures == 0);
  end

  // Watchdog
  initial begin
    #50_000_000;
    $display("XCHECK FAIL the bench was still running at 50 us");
    stop(0);
  end

endmodule

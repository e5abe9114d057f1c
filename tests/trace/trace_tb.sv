// Replays a recorded stimulus into gemv_engine and writes its output ports once per clk cycle.
module trace_tb;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n;
  logic         axi_rst_n;

  logic [255:0] w_data;
  logic         w_valid;
  logic         w_last;
  logic         w_ready;

  logic [127:0] a_data;
  logic         a_valid;
  logic         a_last;
  logic         a_ready;

  logic [63:0]  r_data;
  logic         r_valid;
  logic         r_last;
  logic         r_ready;

  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  gemv_engine dut (.*);

  string stimulus_path;
  string trace_path;
  string header;
  int    stimulus;
  int    trace;
  int    fields;
  int    cycle;
  int    expected_cycle;
  bit    reading;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path))
      $fatal(1, "trace_tb: +stimulus=FILE is required");
    if (!$value$plusargs("trace=%s", trace_path))
      $fatal(1, "trace_tb: +trace=FILE is required");

    stimulus = $fopen(stimulus_path, "r");
    if (stimulus == 0)
      $fatal(1, "trace_tb: cannot open %s", stimulus_path);
    trace = $fopen(trace_path, "w");
    if (trace == 0)
      $fatal(1, "trace_tb: cannot open %s", trace_path);

    if ($fgets(header, stimulus) == 0)
      $fatal(1, "trace_tb: %s is empty", stimulus_path);
    $fwrite(trace, "# cycle w_ready a_ready r_valid r_last r_data s_axi_awready s_axi_wready");
    $fwrite(trace, " s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rresp s_axi_rdata scan_out\n");

    // A flag ends the loop. Verilator 5.046 loses the count after a break out
    // of a loop with delays in it.
    expected_cycle = 0;
    reading = 1'b1;
    while (reading) begin
      fields = $fscanf(stimulus, "%d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       cycle, rst_n, axi_rst_n, w_valid, w_last, w_data, a_valid, a_last, a_data,
                       r_ready, s_axi_awaddr, s_axi_awvalid, s_axi_wdata, s_axi_wstrb, s_axi_wvalid,
                       s_axi_bready, s_axi_araddr, s_axi_arvalid, s_axi_rready, scan_en, test_mode,
                       scan_in);
      if (fields <= 0) begin
        reading = 1'b0;
      end else begin
        if (fields != 22 || cycle != expected_cycle)
          $fatal(1, "trace_tb: %s: bad line for cycle %0d (%0d fields)", stimulus_path, expected_cycle, fields);

        // Inputs settle in the low phase, outputs are sampled just before the edge.
        #4;
        $fwrite(trace, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", cycle,
                w_ready, a_ready, r_valid, r_last, r_data, s_axi_awready, s_axi_wready,
                s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata,
                scan_out);
        #1;

        // axi_clk rises with clk at the end of every odd cycle.
        clk = 1'b1;
        axi_clk = cycle[0];
        #5;
        clk = 1'b0;
        expected_cycle++;
      end
    end

    $fclose(stimulus);
    $fclose(trace);
    $display("trace_tb: %0d cycles", expected_cycle);
    $finish;
  end

endmodule

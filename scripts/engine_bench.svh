// Ports, clocks and bus tasks shared by the own-check benches

// Ports
logic         clk = 1'b0;
logic         axi_clk = 1'b0;
logic         rst_n = 1'b0;
logic         axi_rst_n = 1'b0;
logic [255:0] w_data = '0;
logic         w_valid = 1'b0;
logic         w_last = 1'b0;
logic         w_ready;
logic [127:0] a_data = '0;
logic         a_valid = 1'b0;
logic         a_last = 1'b0;
logic         a_ready;
logic [63:0]  r_data;
logic         r_valid;
logic         r_last;
logic         r_ready = 1'b0;
logic [11:0]  s_axi_awaddr = '0;
logic         s_axi_awvalid = 1'b0;
logic         s_axi_awready;
logic [31:0]  s_axi_wdata = '0;
logic [3:0]   s_axi_wstrb = '0;
logic         s_axi_wvalid = 1'b0;
logic         s_axi_wready;
logic [1:0]   s_axi_bresp;
logic         s_axi_bvalid;
logic         s_axi_bready = 1'b0;
logic [11:0]  s_axi_araddr = '0;
logic         s_axi_arvalid = 1'b0;
logic         s_axi_arready;
logic [31:0]  s_axi_rdata;
logic [1:0]   s_axi_rresp;
logic         s_axi_rvalid;
logic         s_axi_rready = 1'b0;
logic         scan_en = 1'b0;
logic         test_mode = 1'b0;
logic [7:0]   scan_in = '0;
logic [7:0]   scan_out;

gemv_engine dut (
  .clk           (clk),
  .axi_clk       (axi_clk),
  .rst_n         (rst_n),
  .axi_rst_n     (axi_rst_n),
  .w_data        (w_data),
  .w_valid       (w_valid),
  .w_last        (w_last),
  .w_ready       (w_ready),
  .a_data        (a_data),
  .a_valid       (a_valid),
  .a_last        (a_last),
  .a_ready       (a_ready),
  .r_data        (r_data),
  .r_valid       (r_valid),
  .r_last        (r_last),
  .r_ready       (r_ready),
  .s_axi_awaddr  (s_axi_awaddr),
  .s_axi_awvalid (s_axi_awvalid),
  .s_axi_awready (s_axi_awready),
  .s_axi_wdata   (s_axi_wdata),
  .s_axi_wstrb   (s_axi_wstrb),
  .s_axi_wvalid  (s_axi_wvalid),
  .s_axi_wready  (s_axi_wready),
  .s_axi_bresp   (s_axi_bresp),
  .s_axi_bvalid  (s_axi_bvalid),
  .s_axi_bready  (s_axi_bready),
  .s_axi_araddr  (s_axi_araddr),
  .s_axi_arvalid (s_axi_arvalid),
  .s_axi_arready (s_axi_arready),
  .s_axi_rdata   (s_axi_rdata),
  .s_axi_rresp   (s_axi_rresp),
  .s_axi_rvalid  (s_axi_rvalid),
  .s_axi_rready  (s_axi_rready),
  .scan_en       (scan_en),
  .test_mode     (test_mode),
  .scan_in       (scan_in),
  .scan_out      (scan_out)
);

// Clocks
// Both clocks change in the same statement group, so flops of either domain see the
// other's old values at a shared edge, as they do in the block.
`ifdef SHIFT_CLOCKS
// Scan shift, both at 10 ns
always begin
  #5000 clk = 1'b1;
  axi_clk = 1'b1;
  #5000 clk = 1'b0;
  axi_clk = 1'b0;
end
`else
// 1.1 GHz and 550 MHz, rising edges aligned
always begin
  #454 clk = 1'b1;
  axi_clk = ~axi_clk;
  #455 clk = 1'b0;
end
`endif

// A bench that fails ends with a non-zero exit
task automatic stop(input bit passed);
  if (passed)
    $finish;
  else
    $fatal(1, "bench failed");
endtask

// Register offsets
localparam logic [11:0] CtrlOffset = 12'h000;
localparam logic [11:0] StatusOffset = 12'h004;
localparam logic [11:0] ColsOffset = 12'h008;

// AXI4-Lite
task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
  @(negedge axi_clk);
  s_axi_awaddr = address;
  s_axi_wdata = data;
  s_axi_wstrb = 4'hF;
  s_axi_awvalid = 1'b1;
  s_axi_wvalid = 1'b1;
  do @(posedge axi_clk); while (s_axi_awready !== 1'b1);
  @(negedge axi_clk);
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  s_axi_bready = 1'b1;
  do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
  response = s_axi_bresp;
  @(negedge axi_clk);
  s_axi_bready = 1'b0;
endtask

task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
  @(negedge axi_clk);
  s_axi_araddr = address;
  s_axi_arvalid = 1'b1;
  do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
  @(negedge axi_clk);
  s_axi_arvalid = 1'b0;
  s_axi_rready = 1'b1;
  do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
  data = s_axi_rdata;
  response = s_axi_rresp;
  @(negedge axi_clk);
  s_axi_rready = 1'b0;
endtask

// Streams
// Valid stays high from beat to beat and falls after the last beat of a frame.
// Beat k of a weight frame is group k: row r, column c at bits [16r + 2c +: 2].
task automatic send_weight_beat(input logic [255:0] data, input logic last);
  @(negedge clk);
  w_data = data;
  w_valid = 1'b1;
  w_last = last;
  do @(posedge clk); while (w_ready !== 1'b1);
  if (last) begin
    @(negedge clk);
    w_valid = 1'b0;
    w_last = 1'b0;
  end
endtask

// Beat k of an activation frame holds elements 16k to 16k+15, element 16k+i at bits [8i +: 8].
task automatic send_activation_beat(input logic [127:0] data, input logic last);
  @(negedge clk);
  a_data = data;
  a_valid = 1'b1;
  a_last = last;
  do @(posedge clk); while (a_ready !== 1'b1);
  if (last) begin
    @(negedge clk);
    a_valid = 1'b0;
    a_last = 1'b0;
  end
endtask

// Barwon-GEMV engine, top level
module gemv_engine #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic [255:0] w_data,
  input  logic         w_valid,
  input  logic         w_last,
  output logic         w_ready,

  input  logic [127:0] a_data,
  input  logic         a_valid,
  input  logic         a_last,
  output logic         a_ready,

  output logic [63:0]  r_data,
  output logic         r_valid,
  output logic         r_last,
  input  logic         r_ready,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // Scan is inserted by the flow, which connects scan_en and scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  output logic [7:0]   scan_out
);

  assign scan_out = 8'h00;

  // Resets
  // Each synchronizer's output is registered once on its own clock, and only
  // that register is read, so every register of one decision sees one value.
  logic core_reset;
  logic rst;
  logic axi_reset;
  logic axi_rst;
  logic axi_hold;

  reset_sync core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  always_ff @(posedge clk) begin
    rst <= core_reset;
  end

  reset_sync axi_reset_sync (
    .clk       (axi_clk),
    .reset_n   (axi_rst_n),
    .test_mode (test_mode),
    .reset     (axi_reset)
  );

  always_ff @(posedge axi_clk) begin
    axi_rst <= axi_reset;
  end

  // The clocks are synchronous, so the core reads the AXI reset's register directly
  assign axi_hold = axi_rst;

  // Register file
  logic [11:0]          status;
  logic                 start_ack;
  logic                 start_pending;
  logic                 start_refused;
  logic                 clear_done;
  logic [2:0]           clear_errors;
  logic [1:0]           vector;
  logic [1:0]           batch;
  logic [6:0]           cols;
  logic [LANES*16-1:0]  row_scales;
  logic [63:0]          vector_scales;

  axi_regfile #(.LANES(LANES)) axi_regfile (
    .axi_clk       (axi_clk),
    .rst           (axi_rst),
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
    .status        (status),
    .start_ack     (start_ack),
    .start_pending (start_pending),
    .start_refused (start_refused),
    .clear_done    (clear_done),
    .clear_errors  (clear_errors),
    .vector        (vector),
    .batch         (batch),
    .cols          (cols),
    .row_scales    (row_scales),
    .vector_scales (vector_scales)
  );

  // Job control
  logic                 weight_idle;
  logic                 act_idle;
  logic                 tile_clear;
  logic                 tile_set;
  logic                 weight_error_set;
  logic [3:0]           vector_clear;
  logic [3:0]           vector_set;
  logic                 act_error_set;
  logic                 stream_enable;
  logic                 job_start;
  logic [1:0]           job_batch;
  logic [6:0]           job_cols;
  logic [LANES*16-1:0]  job_row_scales;
  logic [63:0]          job_vector_scales;
  logic                 final_popped;

  job_control #(.LANES(LANES)) job_control (
    .clk               (clk),
    .rst               (rst),
    .axi_hold          (axi_hold),
    .start_pending     (start_pending),
    .start_refused     (start_refused),
    .clear_done        (clear_done),
    .clear_errors      (clear_errors),
    .batch             (batch),
    .cols              (cols),
    .row_scales        (row_scales),
    .vector_scales     (vector_scales),
    .start_ack         (start_ack),
    .status            (status),
    .weight_idle       (weight_idle),
    .act_idle          (act_idle),
    .tile_clear        (tile_clear),
    .tile_set          (tile_set),
    .weight_error_set  (weight_error_set),
    .vector_clear      (vector_clear),
    .vector_set        (vector_set),
    .act_error_set     (act_error_set),
    .stream_enable     (stream_enable),
    .job_start         (job_start),
    .job_batch         (job_batch),
    .job_cols          (job_cols),
    .job_row_scales    (job_row_scales),
    .job_vector_scales (job_vector_scales),
    .final_popped      (final_popped)
  );

  // Weight stream
  logic         weight_write;
  logic [2:0]   weight_bank;
  logic [5:0]   weight_address;
  logic [255:0] weight_data;

  weight_loader weight_loader (
    .clk            (clk),
    .rst            (rst),
    .w_data         (w_data),
    .w_valid        (w_valid),
    .w_last         (w_last),
    .w_ready        (w_ready),
    .stream_enable  (stream_enable),
    .start_pending  (start_pending),
    .cols           (cols),
    .weight_write   (weight_write),
    .weight_bank    (weight_bank),
    .weight_address (weight_address),
    .weight_data    (weight_data),
    .idle           (weight_idle),
    .tile_clear     (tile_clear),
    .tile_set       (tile_set),
    .error_set      (weight_error_set)
  );

  // Activation stream and store
  logic         act_write;
  logic [1:0]   act_write_sram;
  logic [7:0]   act_write_address;
  logic [127:0] act_write_data;
  logic         act_read;
  logic         act_pair;
  logic [7:0]   act_address;
  logic [255:0] act_data;

  act_loader act_loader (
    .clk               (clk),
    .rst               (rst),
    .a_data            (a_data),
    .a_valid           (a_valid),
    .a_last            (a_last),
    .a_ready           (a_ready),
    .stream_enable     (stream_enable),
    .start_pending     (start_pending),
    .cols              (cols),
    .vector            (vector),
    .act_write         (act_write),
    .act_write_sram    (act_write_sram),
    .act_write_address (act_write_address),
    .act_write_data    (act_write_data),
    .idle              (act_idle),
    .vector_clear      (vector_clear),
    .vector_set        (vector_set),
    .error_set         (act_error_set)
  );

  act_store act_store (
    .clk               (clk),
    .act_read          (act_read),
    .act_pair          (act_pair),
    .act_address       (act_address),
    .act_data          (act_data),
    .act_write         (act_write),
    .act_write_sram    (act_write_sram),
    .act_write_address (act_write_address),
    .act_write_data    (act_write_data)
  );

  // Core pipeline
  logic                 pass_done;
  logic [1:0]           pass_vector;
  logic [LANES*21-1:0]  holding_sum;
  logic [LANES*21-1:0]  holding_carry;
  logic                 holding_release;

  gemv_datapath #(.LANES(LANES)) gemv_datapath (
    .clk             (clk),
    .rst             (rst),
    .job_start       (job_start),
    .job_batch       (job_batch),
    .job_cols        (job_cols),
    .act_read        (act_read),
    .act_pair        (act_pair),
    .act_address     (act_address),
    .act_data        (act_data),
    .weight_write    (weight_write),
    .weight_bank     (weight_bank),
    .weight_address  (weight_address),
    .weight_data     (weight_data),
    .pass_done       (pass_done),
    .pass_vector     (pass_vector),
    .holding_sum     (holding_sum),
    .holding_carry   (holding_carry),
    .holding_release (holding_release)
  );

  // Scaler and results
  logic        stall;
  logic        result_valid;
  logic [15:0] result;
  logic [1:0]  result_field;
  logic        result_last;
  logic        result_final;

  scaler #(.LANES(LANES)) scaler (
    .clk             (clk),
    .rst             (rst),
    .stall           (stall),
    .pass_done       (pass_done),
    .pass_vector     (pass_vector),
    .holding_sum     (holding_sum),
    .holding_carry   (holding_carry),
    .holding_release (holding_release),
    .job_batch       (job_batch),
    .row_scales      (job_row_scales),
    .vector_scales   (job_vector_scales),
    .result_valid    (result_valid),
    .result          (result),
    .result_field    (result_field),
    .result_last     (result_last),
    .result_final    (result_final)
  );

  result_buffer result_buffer (
    .clk          (clk),
    .rst          (rst),
    .result_valid (result_valid),
    .result       (result),
    .result_field (result_field),
    .result_last  (result_last),
    .result_final (result_final),
    .stall        (stall),
    .final_popped (final_popped),
    .r_data       (r_data),
    .r_valid      (r_valid),
    .r_last       (r_last),
    .r_ready      (r_ready)
  );

endmodule

// AXI4-Lite slave and register file. A write is taken when both address and
// data are valid and no response waits, a read when its address is valid and
// no read data waits. Both may be taken at the same edge, and the read then
// returns the value from before the write. START stays pending until the core
// acknowledges it, and the status flags are read from the core.
module axi_regfile #(
  parameter int LANES = 16
) (
  input  logic                  axi_clk,
  input  logic                  rst,
  // Address bits 1 and 0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [11:0]           s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  input  logic [11:0]           status,
  input  logic                  start_ack,
  output logic                  start_pending,
  output logic                  start_refused,
  output logic                  clear_done,
  output logic [2:0]            clear_errors,
  output logic [1:0]            vector,
  output logic [1:0]            batch,
  output logic [6:0]            cols,
  output logic [LANES*16-1:0]   row_scales,
  output logic [63:0]           vector_scales
);

  // Word offsets
  localparam logic [9:0] Ctrl = 10'h000;
  localparam logic [9:0] Status = 10'h001;
  localparam logic [9:0] Cols = 10'h002;
  localparam logic [9:0] Info = 10'h003;
  localparam logic [9:0] VectorScaleBase = 10'h010;
  localparam logic [9:0] RowScaleBase = 10'h020;

  localparam logic [15:0] ScaleReset = 16'h3F80;

  logic [15:0] vector_scale [4];
  logic [15:0] row_scale [LANES];

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++)
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    return merged;
  endfunction

  function automatic logic [15:0] merge_scale(input logic [15:0] old_value, input logic [15:0] data, input logic [1:0] strobe);
    return {strobe[1] ? data[15:8] : old_value[15:8], strobe[0] ? data[7:0] : old_value[7:0]};
  endfunction

  // Register values as read
  logic [31:0] ctrl_value;
  logic [31:0] cols_value;

  assign ctrl_value = {26'b0, batch, vector, 1'b0, start_pending};
  assign cols_value = {25'b0, cols};

  // Read decode
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_error;

  assign read_word = s_axi_araddr[11:2];

  // Revision ID, gated by the INFO read
  logic [7:0] revision;

  revision_id revision_id (
    .read_info (read_word == Info),
    .revision  (revision)
  );

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (read_word == Ctrl)
      read_value = ctrl_value;
    else if (read_word == Status)
      read_value = {20'b0, status};
    else if (read_word == Cols)
      read_value = cols_value;
    else if (read_word == Info)
      read_value = {16'b0, revision, 8'(LANES)};
    else if (read_word[9:2] == VectorScaleBase[9:2])
      read_value = {16'b0, vector_scale[read_word[1:0]]};
    else if (read_word[9:4] == RowScaleBase[9:4] && 32'(read_word[3:0]) < LANES)
      read_value = {16'b0, row_scale[read_word[3:0]]};
    else
      read_error = 1'b1;
  end

  // Write decode
  logic [9:0]  write_word;
  logic [3:0]  ctrl_fields;
  logic [31:0] cols_written;
  logic        start_request;
  logic        start_refusal;
  logic        cols_legal;
  logic        write_ctrl;
  logic        write_status;
  logic        write_cols;
  logic        write_vector_scale;
  logic        write_row_scale;
  logic        write_error;

  assign write_word = s_axi_awaddr[11:2];
  assign ctrl_fields = s_axi_wstrb[0] ? s_axi_wdata[5:2] : {batch, vector};
  assign cols_written = merge(cols_value, s_axi_wdata, s_axi_wstrb);
  assign start_request = s_axi_wstrb[0] && s_axi_wdata[0];
  assign start_refusal = start_request && (start_pending || status[0]);
  assign cols_legal = cols_written != 32'd0 && cols_written <= 32'd64;

  assign write_ctrl = write_word == Ctrl;
  assign write_status = write_word == Status;
  assign write_cols = write_word == Cols;
  assign write_vector_scale = write_word[9:2] == VectorScaleBase[9:2];
  assign write_row_scale = write_word[9:4] == RowScaleBase[9:4] && 32'(write_word[3:0]) < LANES;

  always_comb begin
    write_error = 1'b1;
    if (write_ctrl)
      write_error = start_refusal;
    else if (write_status || write_vector_scale || write_row_scale)
      write_error = 1'b0;
    else if (write_cols)
      write_error = !cols_legal;
  end

  // Write channel
  logic write_ready;
  logic write_response;
  logic read_ready;
  logic read_response;
  logic write_take;
  logic read_take;

  // The ports drop their ready and valid as soon as the reset is registered,
  // one edge before the registers reset, so no transfer reaches them in reset.
  assign s_axi_awready = write_ready && !rst;
  assign s_axi_wready = s_axi_awready;
  assign s_axi_bvalid = write_response && !rst;
  assign s_axi_arready = read_ready && !rst;
  assign s_axi_rvalid = read_response && !rst;

  assign write_take = s_axi_awready;
  assign read_take = s_axi_arready;

  always_ff @(posedge axi_clk) begin
    if (rst) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
      s_axi_bresp <= 2'b00;
    end else begin
      write_ready <= !write_ready && !write_response && s_axi_awvalid && s_axi_wvalid;
      if (write_take) begin
        write_response <= 1'b1;
        s_axi_bresp <= {write_error, 1'b0};
      end else if (s_axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // Read channel
  always_ff @(posedge axi_clk) begin
    if (rst) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
      s_axi_rresp <= 2'b00;
    end else begin
      read_ready <= !read_ready && !read_response && s_axi_arvalid;
      if (read_take) begin
        read_response <= 1'b1;
        s_axi_rresp <= {read_error, 1'b0};
      end else if (s_axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_take)
      s_axi_rdata <= read_value;
  end

  // Registers
  always_ff @(posedge axi_clk) begin
    if (rst) begin
      start_pending <= 1'b0;
      vector <= 2'd0;
      batch <= 2'd0;
      cols <= 7'd64;
    end else begin
      if (start_ack)
        start_pending <= 1'b0;

      if (write_take && write_ctrl && !start_refusal) begin
        vector <= ctrl_fields[1:0];
        batch <= ctrl_fields[3:2];
        if (start_request)
          start_pending <= 1'b1;
      end

      if (write_take && write_cols && cols_legal)
        cols <= cols_written[6:0];
    end
  end

  always_ff @(posedge axi_clk) begin
    for (int v = 0; v < 4; v++) begin
      if (rst)
        vector_scale[v] <= ScaleReset;
      else if (write_take && write_vector_scale && write_word[1:0] == 2'(v))
        vector_scale[v] <= merge_scale(vector_scale[v], s_axi_wdata[15:0], s_axi_wstrb[1:0]);
    end
  end

  always_ff @(posedge axi_clk) begin
    for (int r = 0; r < LANES; r++) begin
      if (rst)
        row_scale[r] <= ScaleReset;
      else if (write_take && write_row_scale && write_word[3:0] == 4'(r))
        row_scale[r] <= merge_scale(row_scale[r], s_axi_wdata[15:0], s_axi_wstrb[1:0]);
    end
  end

  // Pulses to the core, one axi_clk cycle long
  always_ff @(posedge axi_clk) begin
    if (rst) begin
      start_refused <= 1'b0;
      clear_done <= 1'b0;
      clear_errors <= '0;
    end else begin
      start_refused <= write_take && write_ctrl && start_refusal;
      clear_done <= write_take && write_status && s_axi_wstrb[0] && s_axi_wdata[1];
      clear_errors <= (write_take && write_status && s_axi_wstrb[1]) ? s_axi_wdata[11:9] : 3'b000;
    end
  end

  for (genvar v = 0; v < 4; v++) begin : vector_scale_out
    assign vector_scales[16*v +: 16] = vector_scale[v];
  end

  for (genvar r = 0; r < LANES; r++) begin : row_scale_out
    assign row_scales[16*r +: 16] = row_scale[r];
  end

endmodule

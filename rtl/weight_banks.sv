// Weight banks W0 to W7 with their request and read-data registers
module weight_banks #(
  parameter int LANES = 16
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [1:0]                  read_valid,
  input  logic [1:0][2:0]             read_bank,
  input  logic [1:0][5:0]             read_address,
  input  logic                        weight_write,
  input  logic [2:0]                  weight_bank,
  input  logic [5:0]                  weight_address,
  input  logic [255:0]                weight_data,
  output logic [7:0][LANES*16-1:0]    bank_word
);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic         hit_first;
    logic         hit_second;
    logic         read_request;
    logic [5:0]   request_address;
    logic         read_pending;
    logic         write_hit;
    logic [255:0] read_data;

    assign hit_first = read_valid[0] & (read_bank[0] == 3'(b));
    assign hit_second = read_valid[1] & (read_bank[1] == 3'(b));

    // Request registers, placed at the macro pins
    always_ff @(posedge clk) begin
      if (rst) begin
        read_request <= 1'b0;
        read_pending <= 1'b0;
      end else begin
        read_request <= hit_first | hit_second;
        read_pending <= read_request;
      end
    end

    always_ff @(posedge clk) begin
      if (hit_first) begin
        request_address <= read_address[0];
      end else if (hit_second) begin
        request_address <= read_address[1];
      end
    end

    // Writes come straight from the loader's registers and reach the macro at
    // the first edge. Reads and writes never meet, because streams are refused
    // during a job.
    assign write_hit = weight_write & (weight_bank == 3'(b));

    sram_64x256 bank (
      .clk        (clk),
      .enable     (read_request | write_hit),
      .write      (write_hit),
      .address    (write_hit ? weight_address : request_address),
      .write_data (weight_data),
      .read_data  (read_data)
    );

    // Bank register
    always_ff @(posedge clk) begin
      if (read_pending) begin
        bank_word[b] <= read_data[LANES*16-1:0];
      end
    end

    if (LANES < 16) begin : g_unused
      logic unused_rows;
      assign unused_rows = ^read_data[255:LANES*16];
    end
  end

endmodule

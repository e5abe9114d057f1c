// The four activation SRAMs with their shared read and write ports
module act_store (
  input  logic         clk,
  input  logic         act_read,
  input  logic         act_pair,
  input  logic [7:0]   act_address,
  output logic [255:0] act_data,
  input  logic         act_write,
  input  logic [1:0]   act_write_sram,
  input  logic [7:0]   act_write_address,
  input  logic [127:0] act_write_data
);

  logic         read_pair;
  logic [127:0] read_data [4];

  // Pair whose data is on the SRAM outputs
  always_ff @(posedge clk) begin
    if (act_read)
      read_pair <= act_pair;
  end

  // Reads and writes never meet, because streams are refused during a job
  for (genvar i = 0; i < 4; i++) begin : activation
    logic reading;
    logic writing;

    assign reading = act_read && act_pair == i[1];
    assign writing = act_write && act_write_sram == 2'(i);

    sram_256x128 sram (
      .clk        (clk),
      .enable     (reading || writing),
      .write      (writing),
      .address    (act_write ? act_write_address : act_address),
      .write_data (act_write_data),
      .read_data  (read_data[i])
    );
  end

  assign act_data = read_pair ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};

endmodule

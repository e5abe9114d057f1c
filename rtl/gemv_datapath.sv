// The core pipeline from activation fetch to the holding registers. Groups
// chosen by the skip selector in cycle S are read from the weight banks in
// S+2, steered to the slot registers in S+3 and reach the accumulators at the
// end of S+5, together with the pass's end token when it rides along.
module gemv_datapath #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                job_start,
  input  logic [1:0]          job_batch,
  input  logic [6:0]          job_cols,
  output logic                act_read,
  output logic                act_pair,
  output logic [7:0]          act_address,
  input  logic [255:0]        act_data,
  input  logic                weight_write,
  input  logic [2:0]          weight_bank,
  input  logic [5:0]          weight_address,
  input  logic [255:0]        weight_data,
  output logic                pass_done,
  output logic [1:0]          pass_vector,
  output logic [LANES*21-1:0] holding_sum,
  output logic [LANES*21-1:0] holding_carry,
  input  logic                holding_release
);

  // Fetch
  logic [1:0] retire_count;
  logic       word_arrive;
  logic [6:0] word_index;
  logic       word_last;

  act_fetch fetch (
    .clk          (clk),
    .rst          (rst),
    .job_start    (job_start),
    .job_batch    (job_batch),
    .job_cols     (job_cols),
    .retire_count (retire_count),
    .act_read     (act_read),
    .act_pair     (act_pair),
    .act_address  (act_address),
    .word_arrive  (word_arrive),
    .word_index   (word_index),
    .word_last    (word_last)
  );

  // Selection
  logic [1:0]       read_valid;
  logic [1:0][2:0]  read_bank;
  logic [1:0][5:0]  read_address;
  logic [1:0]       issue_valid;
  logic [1:0][2:0]  issue_bank;
  logic [1:0][63:0] issue_group;
  logic             issue_token;

  skip_selector selector (
    .clk             (clk),
    .rst             (rst),
    .word_arrive     (word_arrive),
    .word_index      (word_index),
    .word_last       (word_last),
    .word_data       (act_data),
    .holding_release (holding_release),
    .retire_count    (retire_count),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .issue_valid     (issue_valid),
    .issue_bank      (issue_bank),
    .issue_group     (issue_group),
    .issue_token     (issue_token)
  );

  // Banks
  logic [7:0][LANES*16-1:0] bank_word;

  weight_banks #(.LANES(LANES)) banks (
    .clk            (clk),
    .rst            (rst),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .weight_write   (weight_write),
    .weight_bank    (weight_bank),
    .weight_address (weight_address),
    .weight_data    (weight_data),
    .bank_word      (bank_word)
  );

  // Issue stage S+2, waiting for the bank registers
  logic [1:0]       group_valid;
  logic [1:0][2:0]  group_bank;
  logic [1:0][63:0] group_data;
  logic             group_token;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= '0;
      group_token <= 1'b0;
    end else begin
      group_valid <= issue_valid;
      group_token <= issue_token;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (issue_valid[s]) begin
        group_bank[s] <= issue_bank[s];
        group_data[s] <= issue_group[s];
      end
    end
  end

  // Crossbar
  logic [1:0][LANES*16-1:0] slot_weight;
  logic [1:0][63:0]         slot_activation;
  logic                     slot_load;
  logic                     slot_token;

  crossbar #(.LANES(LANES)) steering (
    .clk             (clk),
    .rst             (rst),
    .bank_word       (bank_word),
    .group_valid     (group_valid),
    .group_bank      (group_bank),
    .group_data      (group_data),
    .group_token     (group_token),
    .slot_weight     (slot_weight),
    .slot_activation (slot_activation),
    .slot_load       (slot_load),
    .slot_token      (slot_token)
  );

  // Lane control, shared by every row
  logic lane_update;
  logic lane_token;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_update <= 1'b0;
      lane_token <= 1'b0;
    end else begin
      lane_update <= slot_load;
      lane_token <= slot_token;
    end
  end

  // Lanes
  for (genvar r = 0; r < LANES; r++) begin : g_lane
    lane row (
      .clk           (clk),
      .rst           (rst),
      .weight        ({slot_weight[1][16*r +: 16], slot_weight[0][16*r +: 16]}),
      .activation    (slot_activation),
      .load          (slot_load),
      .update        (lane_update),
      .token         (lane_token),
      .holding_sum   (holding_sum[21*r +: 21]),
      .holding_carry (holding_carry[21*r +: 21])
    );
  end

  // Pass completion
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= lane_token;
    end
  end

  // Passes complete in order, so counting them gives the pass number.
  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      pass_vector <= '0;
    end else if (pass_done) begin
      pass_vector <= pass_vector + 2'd1;
    end
  end

endmodule

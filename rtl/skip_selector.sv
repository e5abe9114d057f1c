// The skip selector keeps the activation words of a job in a five-word queue,
// of which the first three are the window, and issues up to two nonzero groups
// of the current pass a cycle, with the pass's end token once its last word is
// in the window and nothing of the pass is left. Only the small tags (valid,
// last, word index, pending bits) shift through the queue and take part in the
// one-cycle choice. The word data stays in five slots written in arrival order,
// and the issued groups are read out of them in the cycle after the choice.
module skip_selector (
  input  logic             clk,
  input  logic             rst,
  input  logic             word_arrive,
  input  logic [6:0]       word_index,
  input  logic             word_last,
  input  logic [255:0]     word_data,
  input  logic             holding_release,
  output logic [1:0]       retire_count,
  output logic [1:0]       read_valid,
  output logic [1:0][2:0]  read_bank,
  output logic [1:0][5:0]  read_address,
  output logic [1:0]       issue_valid,
  output logic [1:0][2:0]  issue_bank,
  output logic [1:0][63:0] issue_group,
  output logic             issue_token
);

  // Queue tags
  logic [4:0]       entry_valid;
  logic [4:0]       entry_last;
  logic [4:0][6:0]  entry_index;
  logic [4:0][3:0]  entry_pending;

  // Word data, in arrival order
  logic [255:0]     slot_data [5];
  logic [2:0]       head_slot;
  logic [2:0]       write_slot;

  logic             reserved;

  // Window words of the current pass
  logic [2:0]  in_pass;
  logic [11:0] eligible;

  assign in_pass[0] = entry_valid[0];
  assign in_pass[1] = entry_valid[1] & ~entry_last[0];
  assign in_pass[2] = entry_valid[2] & ~entry_last[0] & ~entry_last[1];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      eligible[4*k +: 4] = entry_pending[k] & {4{in_pass[k]}};
    end
  end

  // Picks
  logic [11:0] first_pick;
  logic [11:0] second_candidate;
  logic [11:0] second_pick;
  logic [11:0] picked;

  always_comb begin
    logic seen_one;
    logic seen_two;
    seen_one = 1'b0;
    seen_two = 1'b0;
    for (int j = 0; j < 12; j++) begin
      first_pick[j] = eligible[j] & ~seen_one;
      second_candidate[j] = eligible[j] & seen_one & ~seen_two;
      seen_two = seen_two | (seen_one & eligible[j]);
      seen_one = seen_one | eligible[j];
    end
  end

  // Group counts per window word
  logic [2:0] any_group;
  logic [2:0] two_groups;
  logic [2:0] three_groups;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [3:0] groups;
      groups = eligible[4*k +: 4];
      any_group[k] = |groups;
      two_groups[k] = (groups[0] & groups[1]) | (groups[0] & groups[2]) | (groups[0] & groups[3]) | (groups[1] & groups[2]) | (groups[1] & groups[3]) | (groups[2] & groups[3]);
      three_groups[k] = (groups[0] & groups[1] & groups[2]) | (groups[0] & groups[1] & groups[3]) | (groups[0] & groups[2] & groups[3]) | (groups[1] & groups[2] & groups[3]);
    end
  end

  // Window words of one pass have consecutive indices, so two groups share a
  // bank only as the single group of word 0 and the first group of word 2, at
  // the same position, with nothing in word 1.
  logic [3:0] third_lowest;
  logic       bank_conflict;

  assign third_lowest = eligible[11:8] & ~{|eligible[10:8], |eligible[9:8], eligible[8], 1'b0};
  assign bank_conflict = any_group[0] & ~two_groups[0] & ~any_group[1] & |(eligible[3:0] & third_lowest);
  assign second_pick = bank_conflict ? 12'd0 : second_candidate;
  assign picked = first_pick | second_pick;

  // End token and retirement. Whether a word keeps a pending group follows
  // from the group counts alone, which keeps the picks out of the loop.
  logic [2:0] word_left;
  logic       before_any;
  logic       before_two;
  logic       last_in_window;
  logic       token;
  logic [2:0] retire;

  assign before_any = any_group[0] | any_group[1];
  assign before_two = two_groups[0] | two_groups[1] | (any_group[0] & any_group[1]);

  assign word_left[0] = three_groups[0];
  assign word_left[1] = two_groups[0] ? any_group[1] : (any_group[0] ? two_groups[1] : three_groups[1]);
  assign word_left[2] = (before_two | bank_conflict) ? any_group[2] : (before_any ? two_groups[2] : three_groups[2]);

  assign last_in_window = |(in_pass & entry_last[2:0]);
  assign token = last_in_window & ~(|word_left) & ~reserved;

  assign retire[0] = in_pass[0] & ~word_left[0] & (~entry_last[0] | token);
  assign retire[1] = retire[0] & in_pass[1] & ~word_left[1] & (~entry_last[1] | token);
  assign retire[2] = retire[1] & in_pass[2] & ~word_left[2] & (~entry_last[2] | token);

  assign retire_count = {retire[1], retire[0] ^ retire[1] ^ retire[2]};

  // Shift out retired words, append the arriving one
  logic [4:0][3:0] pending_after;
  logic [4:0]      shifted_valid;
  logic [4:0]      shifted_last;
  logic [4:0][6:0] shifted_index;
  logic [4:0][3:0] shifted_pending;
  logic [4:0]      append;
  logic [3:0]      arriving_pending;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      pending_after[k] = entry_pending[k];
    end
    for (int k = 0; k < 3; k++) begin
      pending_after[k] = entry_pending[k] & ~picked[4*k +: 4];
    end
  end

  logic [3:0] shift;

  assign shift = {retire[2], retire[1] & ~retire[2], retire[0] & ~retire[1], ~retire[0]};

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      shifted_valid[j] = 1'b0;
      shifted_last[j] = 1'b0;
      shifted_index[j] = '0;
      shifted_pending[j] = '0;
      for (int n = 0; n < 4; n++) begin
        if (j + n < 5) begin
          shifted_valid[j] = shifted_valid[j] | (shift[n] & entry_valid[j + n]);
          shifted_last[j] = shifted_last[j] | (shift[n] & entry_last[j + n]);
          shifted_index[j] = shifted_index[j] | ({7{shift[n]}} & entry_index[j + n]);
          shifted_pending[j] = shifted_pending[j] | ({4{shift[n]}} & pending_after[j + n]);
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      append[j] = word_arrive & ~shifted_valid[j];
      if (j > 0) begin
        append[j] = append[j] & shifted_valid[j - 1];
      end
    end
    for (int i = 0; i < 4; i++) begin
      arriving_pending[i] = |word_data[64*i +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | append;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++) begin
      if (append[j]) begin
        entry_last[j] <= word_last;
        entry_index[j] <= word_index;
        entry_pending[j] <= arriving_pending;
      end else begin
        entry_last[j] <= shifted_last[j];
        entry_index[j] <= shifted_index[j];
        entry_pending[j] <= shifted_pending[j];
      end
    end
  end

  // Data slots
  logic [3:0][2:0] head_step;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      head_step[n] = (head_slot + 3'(n) > 3'd4) ? head_slot + 3'(n) - 3'd5 : head_slot + 3'(n);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot <= '0;
      write_slot <= '0;
    end else begin
      head_slot <= ({3{shift[0]}} & head_step[0]) | ({3{shift[1]}} & head_step[1]) | ({3{shift[2]}} & head_step[2]) | ({3{shift[3]}} & head_step[3]);
      if (word_arrive) begin
        write_slot <= (write_slot == 3'd4) ? 3'd0 : write_slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 5; s++) begin
      if (word_arrive && int'(write_slot) == s) begin
        slot_data[s] <= word_data;
      end
    end
  end

  // Holding reservation
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 1'b0;
    end else if (token) begin
      reserved <= 1'b1;
    end else if (holding_release) begin
      reserved <= 1'b0;
    end
  end

  // Bank requests
  logic [1:0][3:0] pick_position;

  always_comb begin
    pick_position = '0;
    for (int j = 0; j < 12; j++) begin
      if (first_pick[j]) begin
        pick_position[0] = pick_position[0] | 4'(j);
      end
      if (second_pick[j]) begin
        pick_position[1] = pick_position[1] | 4'(j);
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_request
    logic [6:0] index;

    assign index = entry_index[pick_position[p][3:2]];
    assign read_bank[p] = {index[0], pick_position[p][1:0]};
    assign read_address[p] = index[6:1];
  end

  assign read_valid[0] = |first_pick;
  assign read_valid[1] = |second_pick;

  // Picks, registered at the end of S
  logic [1:0]      pick_valid;
  logic [1:0][3:0] held_position;
  logic [1:0][2:0] pick_bank;
  logic [2:0]      pick_head;
  logic            pick_token;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= '0;
      pick_token <= 1'b0;
    end else begin
      pick_valid <= read_valid;
      pick_token <= token;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (read_valid[p]) begin
        held_position[p] <= pick_position[p];
        pick_bank[p] <= read_bank[p];
      end
    end
    if (read_valid[0]) begin
      pick_head <= head_slot;
    end
  end

  // Group read-out in S+1. A retired word's slot is written again at the
  // earliest at the end of S+1, so its data is still in place here.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= '0;
      issue_token <= 1'b0;
    end else begin
      issue_valid <= pick_valid;
      issue_token <= pick_token;
    end
  end

  logic [1:0][63:0] picked_group;

  for (genvar p = 0; p < 2; p++) begin : g_group
    logic [2:0] slot_sum;
    logic [2:0] slot;

    assign slot_sum = pick_head + {1'b0, held_position[p][3:2]};
    assign slot = (slot_sum > 3'd4) ? slot_sum - 3'd5 : slot_sum;

    always_comb begin
      picked_group[p] = '0;
      for (int s = 0; s < 5; s++) begin
        for (int i = 0; i < 4; i++) begin
          if (int'(slot) == s && int'(held_position[p][1:0]) == i) begin
            picked_group[p] = picked_group[p] | slot_data[s][64*i +: 64];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (pick_valid[p]) begin
        issue_bank[p] <= pick_bank[p];
        issue_group[p] <= picked_group[p];
      end
    end
  end

endmodule

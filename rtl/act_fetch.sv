// Activation word fetch: reads the 2N words of each pass in order, one a cycle,
// while fewer than five words are in flight or in the selector's queue.
module act_fetch (
  input  logic       clk,
  input  logic       rst,
  input  logic       job_start,
  input  logic [1:0] job_batch,
  input  logic [6:0] job_cols,
  input  logic [1:0] retire_count,
  output logic       act_read,
  output logic       act_pair,
  output logic [7:0] act_address,
  output logic       word_arrive,
  output logic [6:0] word_index,
  output logic       word_last
);

  logic       active;
  logic [2:0] credit;
  logic [1:0] pass;
  logic [6:0] word;
  logic [1:0] last_pass;
  // The last word of a pass, 2 * job_cols - 1, is odd, so only its upper six bits are stored.
  // A stored bit 0 would always be loaded with 1; synthesis kept it as a constant, and the
  // netlist then no longer matched the RTL from states before the first job.
  logic [5:0] last_word_high;
  logic       read_last;

  // Next word
  logic       issue;
  logic [1:0] fetch_pass;
  logic [6:0] fetch_word;
  logic       fetch_last;
  logic       fetch_final;

  // The job's first word is issued in the job_start cycle itself, before the
  // job parameters are registered. It is never the last word of its pass.
  assign fetch_pass = job_start ? 2'd0 : pass;
  assign fetch_word = job_start ? 7'd0 : word;
  assign fetch_last = ~job_start & (word == {last_word_high, 1'b1});
  assign fetch_final = fetch_last & (pass == last_pass);
  assign issue = (active | job_start) & (credit < 3'd5);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      credit <= '0;
      act_read <= 1'b0;
    end else begin
      if (issue && fetch_final) begin
        active <= 1'b0;
      end else if (job_start) begin
        active <= 1'b1;
      end
      credit <= credit + 3'(issue) - 3'(retire_count);
      act_read <= issue;
    end
  end

  // Job parameters
  always_ff @(posedge clk) begin
    if (job_start) begin
      last_pass <= job_batch;
      last_word_high <= 6'(job_cols - 7'd1);
    end
  end

  // Word and pass counters, address registers
  always_ff @(posedge clk) begin
    if (issue) begin
      word <= fetch_last ? 7'd0 : fetch_word + 7'd1;
      pass <= fetch_pass + 2'(fetch_last);
      act_pair <= fetch_pass[1];
      act_address <= {fetch_pass[0], fetch_word};
      read_last <= fetch_last;
    end
  end

  // Word tags in F1
  always_ff @(posedge clk) begin
    if (rst) begin
      word_arrive <= 1'b0;
    end else begin
      word_arrive <= act_read;
    end
  end

  always_ff @(posedge clk) begin
    if (act_read) begin
      word_index <= act_address[6:0];
      word_last <= read_last;
    end
  end

endmodule

// Job control: takes a pending start, copies the job parameters and holds
// the status flags. A start is taken only when both streams are quiet, and
// its acknowledge to the register file runs for two clk cycles on a shift
// register that no reset clears, so a taken start is never run twice. Status
// flags are read directly by the register file, and a set wins over a W1C
// clear that arrives at the same edge.
module job_control #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  axi_hold,
  input  logic                  start_pending,
  input  logic                  start_refused,
  input  logic                  clear_done,
  input  logic [2:0]            clear_errors,
  input  logic [1:0]            batch,
  input  logic [6:0]            cols,
  input  logic [LANES*16-1:0]   row_scales,
  input  logic [63:0]           vector_scales,
  output logic                  start_ack,
  output logic [11:0]           status,
  input  logic                  weight_idle,
  input  logic                  act_idle,
  input  logic                  tile_clear,
  input  logic                  tile_set,
  input  logic                  weight_error_set,
  input  logic [3:0]            vector_clear,
  input  logic [3:0]            vector_set,
  input  logic                  act_error_set,
  output logic                  stream_enable,
  output logic                  job_start,
  output logic [1:0]            job_batch,
  output logic [6:0]            job_cols,
  output logic [LANES*16-1:0]   job_row_scales,
  output logic [63:0]           job_vector_scales,
  input  logic                  final_popped
);

  logic       busy;
  logic       done;
  logic       tile_loaded;
  logic [3:0] vector_loaded;
  logic [2:0] errors;
  logic [2:0] error_set;
  logic       clear_seen;
  logic       clear_now;
  logic [1:0] ack_shift;
  logic       take;

  // Take a start
  assign take = start_pending && !busy && !rst && !axi_hold && ack_shift == 2'b00 && weight_idle && act_idle;

  // The acknowledge must outlive a core reset that follows the take. Take is
  // low during reset, so two reset cycles also flush it after power-up.
  always_ff @(posedge clk) begin
    ack_shift <= {ack_shift[0], take};
  end

  assign start_ack = ack_shift != 2'b00;

  // Job parameters
  always_ff @(posedge clk) begin
    if (take) begin
      job_batch <= batch;
      job_cols <= cols;
      job_row_scales <= row_scales;
      job_vector_scales <= vector_scales;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      job_start <= 1'b0;
    else
      job_start <= take;
  end

  assign stream_enable = !rst && !axi_hold && !busy;

  // W1C pulses last one axi_clk cycle, so only their first clk edge acts
  always_ff @(posedge clk) begin
    if (rst)
      clear_seen <= 1'b0;
    else
      clear_seen <= clear_done || clear_errors != 3'b000;
  end

  assign clear_now = !clear_seen;

  // Busy and done
  // final_popped is high for the cycle after the last result beat of the
  // job is accepted, and the flags read as updated from that edge on.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      if (take)
        busy <= 1'b1;
      else if (final_popped)
        busy <= 1'b0;

      if (take)
        done <= 1'b0;
      else if (final_popped)
        done <= 1'b1;
      else if (clear_done && clear_now)
        done <= 1'b0;
    end
  end

  // Loaded flags
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_loaded <= 1'b0;
      vector_loaded <= '0;
    end else begin
      if (tile_set)
        tile_loaded <= 1'b1;
      else if (tile_clear)
        tile_loaded <= 1'b0;

      vector_loaded <= vector_set | (vector_loaded & ~vector_clear);
    end
  end

  // Sticky errors
  // Set events are registered for a cycle and read together with the flag,
  // so an event at the edge before a clear still survives it.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_set <= '0;
      errors <= '0;
    end else begin
      error_set <= {start_refused, act_error_set, weight_error_set};
      errors <= error_set | (errors & ~(clear_errors & {3{clear_now}}));
    end
  end

  assign status = {
    errors | error_set,
    1'b0,
    vector_loaded,
    1'b0,
    tile_loaded,
    done || final_popped,
    busy && !final_popped
  };

endmodule

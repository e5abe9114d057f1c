// AXI reset falling just before the clk edge that takes a pending start, on a netlist with cell delays
`timescale 1ps/1ps

module reset_take_tb;

  `include "engine_bench.svh"
  `include "probes.svh"

  localparam int ClkPeriod = 909;
  localparam int JobTimeout = 600;
  localparam logic [11:0] VectorScaleOffset = 12'h040;
  localparam logic [11:0] RowScaleOffset = 12'h080;

  // Parameter sets
  // The recovery job runs with the register file's reset scales, and the swept job with their
  // complements, so every bit of a changed scale differs from the job before.
  localparam logic [31:0] OldCols = 32'd1;
  localparam logic [1:0]  OldBatch = 2'd1;
  localparam logic [31:0] NewCols = 32'd2;
  localparam logic [1:0]  NewBatch = 2'd2;
  localparam logic [15:0] NewScale = ~16'h3F80;

  // The first and last row and vector scales change, which keeps a trial short
  function automatic logic [11:0] scale_offset(input int index);
    case (index)
      0: return RowScaleOffset;
      1: return RowScaleOffset + 12'd60;
      2: return VectorScaleOffset;
      default: return VectorScaleOffset + 12'd12;
    endcase
  endfunction

  logic [1:0] response_sink;
  time        trial_started = 0;

  // Result beats
  int last_beats = 0;
  int unknown_beats = 0;

  always @(posedge clk) begin
    if (r_valid === 1'b1 && r_ready === 1'b1) begin
      if ($isunknown(r_data) || r_last !== 1'b0 && r_last !== 1'b1)
        unknown_beats++;
      if (r_last === 1'b1)
        last_beats++;
    end
  end

  // Time of the latest axi_clk edge
  time axi_edge = 0;

  always @(posedge axi_clk)
    axi_edge = $time;

  // Bus access without waiting for the response, which an AXI reset can cancel
  task automatic post_write(input logic [11:0] address, input logic [31:0] data);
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
  endtask

  task automatic write_checked(input logic [11:0] address, input logic [31:0] data, output bit okay);
    logic [1:0] response;
    axi_write(address, data, response);
    okay = response === 2'b00;
  endtask

  task automatic wait_last_beats(input int count, output bit reached);
    int waited = 0;
    while (last_beats < count && waited < JobTimeout) begin
      @(posedge clk);
      waited++;
    end
    reached = last_beats >= count;
  endtask

  task automatic axi_reset_pulse();
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (4) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    repeat (6) @(negedge axi_clk);
  endtask

  task automatic both_resets();
    @(negedge axi_clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (4) @(negedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (6) @(negedge axi_clk);
  endtask

  // Job with the old set, which the register file holds after an AXI reset but for COLS
  task automatic recovery_job(output bit okay, output string problem);
    bit          written;
    bit          reached;
    logic [1:0]  response;
    logic [31:0] status;
    last_beats = 0;
    write_checked(ColsOffset, OldCols, written);
    if (!written) begin
      okay = 0;
      problem = "COLS write refused";
      return;
    end
    axi_write(CtrlOffset, {26'b0, OldBatch, 2'd0, 2'b01}, response);
    if (response !== 2'b00) begin
      okay = 0;
      problem = $sformatf("START refused with response %b", response);
      return;
    end
    wait_last_beats(32'(OldBatch) + 1, reached);
    repeat (16) @(posedge clk);
    axi_read(StatusOffset, status, response);
    okay = reached && status[1:0] === 2'b10 && probe_busy === 1'b0;
    if (reached)
      problem = $sformatf("STATUS %h after the job", status);
    else
      problem = "no end of the job";
  endtask

  // Swept job: the new set, then START, with the AXI reset falling before the take edge
  int   take_edges = -1;
  int   trials = 0;
  int   split_trials = 0;
  int   failed_trials = 0;
  int   taken_trials = 0;
  int   refused_trials = 0;

  task automatic write_new_set();
    bit written;
    for (int i = 0; i < 4; i++) begin
      write_checked(scale_offset(i), {16'b0, NewScale}, written);
      if (!written) $fatal(1, "reset-take FAIL scale write refused");
    end
    write_checked(ColsOffset, NewCols, written);
    if (!written) $fatal(1, "reset-take FAIL COLS write refused");
  endtask

  // Clk edges from the axi_clk edge that sets a start pending to the edge that takes it
  task automatic calibrate();
    time pending_edge;
    bit  recovered;
    string problem;
    fork
      recovery_job(recovered, problem);
      begin
        wait (probe_start_pending === 1'b1);
        pending_edge = axi_edge;
        wait (probe_busy === 1'b1);
        take_edges = int'(($time - pending_edge) / ClkPeriod);
      end
    join
    if (!recovered || take_edges < 1 || take_edges > 8)
      $fatal(1, "reset-take FAIL the undisturbed start was not taken within 8 clk edges: %s", problem);
    $display("reset-take: a start is taken at the clk edge %0d after the axi_clk edge that sets it pending", take_edges);
  endtask

  task automatic trial(input int offset, input bit with_reset);
    time                     pending_edge;
    time                     take_edge;
    logic [ParameterBits-1:0] old_bits;
    logic [ParameterBits-1:0] new_bits;
    logic [ParameterBits-1:0] after_bits;
    logic                     busy;
    logic                     done;
    logic                     job_start;
    logic                     acknowledge;
    int                       differing;
    int                       taken_bits;
    int                       kept_bits;
    int                       other_bits;
    int                       group_taken [ParameterGroups];
    int                       group_kept [ParameterGroups];
    string                    outcome;
    string                    notes;
    string                    groups;
    logic [1:0]               response;
    logic [31:0]              early_status;
    logic [31:0]              late_status;
    bit                       reached;
    bit                       recovered;
    string                    problem;
    bit                       agree;
    int                       expected_beats;
    int                       job_beats;
    string                    label;

    trial_started = $time;
    write_new_set();
    last_beats = 0;
    unknown_beats = 0;
    post_write(CtrlOffset, {26'b0, NewBatch, 2'd0, 2'b01});

    // The start becomes pending at an axi_clk edge, and is taken a fixed number of clk edges later
    wait (probe_start_pending === 1'b1);
    pending_edge = axi_edge;
    take_edge = pending_edge + take_edges * ClkPeriod;

    // Fall of the AXI reset
    if (with_reset) begin
      if ($time >= take_edge - offset)
        $fatal(1, "reset-take FAIL offset %0d ps lies before the start is pending", offset);
      #(take_edge - offset - 1 - $time);
      old_bits = probe_parameters;
      new_bits = probe_parameter_inputs;
      if (probe_busy !== 1'b0 || probe_done !== 1'b1 || probe_job_start !== 1'b0 || probe_ack_shift0 !== 1'b0
          || probe_start_pending !== 1'b1 || $isunknown(old_bits) || $isunknown(new_bits))
        $fatal(1, "reset-take FAIL trial %0d: state before the take edge is not idle with a start pending", trials);
      if (old_bits == new_bits)
        $fatal(1, "reset-take FAIL trial %0d: the new parameters equal the old", trials);
      #1 axi_rst_n = 1'b0;
    end else begin
      #(take_edge - 1 - $time);
      old_bits = probe_parameters;
      new_bits = probe_parameter_inputs;
    end

    // Registers of the take, in the middle of the cycle after the edge
    #(take_edge + ClkPeriod / 2 - $time);
    busy = probe_busy;
    done = probe_done;
    job_start = probe_job_start;
    acknowledge = probe_ack_shift0;
    after_bits = probe_parameters;
    differing = 0;
    taken_bits = 0;
    kept_bits = 0;
    other_bits = 0;
    for (int g = 0; g < ParameterGroups; g++) begin
      group_taken[g] = 0;
      group_kept[g] = 0;
    end
    for (int i = 0; i < ParameterBits; i++) begin
      if (old_bits[i] !== new_bits[i]) begin
        differing++;
        if (after_bits[i] === new_bits[i]) begin
          taken_bits++;
          group_taken[parameter_group(i)]++;
        end else if (after_bits[i] === old_bits[i]) begin
          kept_bits++;
          group_kept[parameter_group(i)]++;
        end else begin
          other_bits++;
        end
      end
    end
    groups = $sformatf("%s %0d/%0d", group_name(0), group_taken[0], group_taken[0] + group_kept[0]);
    for (int g = 1; g < ParameterGroups; g++)
      groups = {groups, $sformatf(", %s %0d/%0d", group_name(g), group_taken[g], group_taken[g] + group_kept[g])};

    if (busy === 1'b1 && done === 1'b0 && job_start === 1'b1 && acknowledge === 1'b1 && taken_bits == differing)
      outcome = "taken";
    else if (busy === 1'b0 && done === 1'b1 && job_start === 1'b0 && acknowledge === 1'b0 && kept_bits == differing)
      outcome = "refused";
    else
      outcome = "split";

    // AXI reset held for 4 axi_clk cycles, then STATUS during the job and after it
    if (with_reset) begin
      repeat (4) @(negedge axi_clk);
      axi_rst_n = 1'b1;
      repeat (6) @(negedge axi_clk);
    end
    axi_read(StatusOffset, early_status, response);
    expected_beats = outcome == "refused" ? 0 : 32'(NewBatch) + 1;
    wait_last_beats(32'(NewBatch) + 1, reached);
    job_beats = last_beats;
    repeat (32) @(posedge clk);
    axi_read(StatusOffset, late_status, response);

    // A later start must be taken and complete
    if (!with_reset)
      axi_reset_pulse();
    recovery_job(recovered, problem);

    // Findings
    notes = "";
    if (outcome == "split")
      notes = {notes, $sformatf(", busy=%b done=%b job_start=%b ack=%b", busy, done, job_start, acknowledge)};
    if (other_bits != 0)
      notes = {notes, $sformatf(", %0d parameter bits neither old nor new", other_bits)};
    if (outcome == "taken" && early_status[1:0] !== 2'b01)
      notes = {notes, $sformatf(", STATUS %h during the job", early_status[11:0])};
    if (outcome == "refused" && early_status[1:0] !== 2'b10)
      notes = {notes, $sformatf(", STATUS %h without a job", early_status[11:0])};
    if (outcome == "split")
      notes = {notes, $sformatf(", %0d r_last beats", job_beats)};
    else if (job_beats != expected_beats)
      notes = {notes, $sformatf(", %0d r_last beats where %0d were due", job_beats, expected_beats)};
    if (unknown_beats != 0)
      notes = {notes, $sformatf(", %0d result beats unknown", unknown_beats)};
    if (late_status[1:0] !== 2'b10)
      notes = {notes, $sformatf(", STATUS %h at the end", late_status[11:0])};
    if (!recovered)
      notes = {notes, ", hung: later start ", problem};
    agree = outcome != "split" && notes == "";
    if (with_reset)
      label = $sformatf("trial %0d offset %0d ps", trials + 1, offset);
    else
      label = "undisturbed job";

    if (with_reset) begin
      trials++;
      if (outcome == "split")
        split_trials++;
      if (outcome == "taken")
        taken_trials++;
      if (outcome == "refused")
        refused_trials++;
      if (!agree)
        failed_trials++;
    end
    if (agree)
      $display("%s: %s, parameters new %0d of %0d (%s), %0d r_last beats, STATUS %h then %h, later start completed",
               label, outcome, taken_bits, differing, groups, job_beats, early_status[11:0], late_status[11:0]);
    else
      $display("reset-take FAIL %s: %s%s, parameters new %0d of %0d (%s)",
               label, outcome, notes, taken_bits, differing, groups);
    $fflush();
    if (!with_reset && !agree)
      $fatal(1, "reset-take FAIL the undisturbed job does not agree, so the bench is broken");

    // A hung engine needs both resets before the next trial
    if (!recovered) begin
      both_resets();
      recovery_job(recovered, problem);
      if (!recovered)
        $fatal(1, "reset-take FAIL the engine did not recover after both resets: %s", problem);
    end
  endtask

  initial begin
    int first;
    int last;
    int step;

    if (!$value$plusargs("first=%d", first) || !$value$plusargs("last=%d", last) || !$value$plusargs("step=%d", step)
        || step <= 0 || last < first)
      $fatal(1, "reset-take FAIL give +first, +last and +step in ps");
    r_ready = 1'b1;

    // Power-up with both resets, then a tile of two column blocks and vectors 0 to 2
    repeat (4) @(posedge clk);
    #100 rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (16) @(posedge clk);
    axi_write(ColsOffset, NewCols, response_sink);
    for (int k = 0; k < 8 * NewCols; k++)
      send_weight_beat({8{32'h5A5A_9696 ^ 32'(k * 32'h0101_0101)}}, k == 8 * NewCols - 1);
    for (int v = 0; v < 3; v++) begin
      axi_write(CtrlOffset, 32'(v) << 2, response_sink);
      for (int k = 0; k < 4 * NewCols; k++)
        send_activation_beat({4{32'h0102_0304 + 32'(k + 16 * v)}}, k == 4 * NewCols - 1);
    end
    repeat (8) @(posedge clk);
    axi_reset_pulse();

    // Undisturbed jobs: the first finds the take edge
    calibrate();
    trial(0, 1'b0);

    for (int offset = first; offset <= last; offset += step)
      trial(offset, 1'b1);

    $display("reset-take: %0d trials at offsets %0d to %0d ps in %0d ps steps: %0d taken, %0d refused, %0d split",
             trials, first, last, step, taken_trials, refused_trials, split_trials);
    if (failed_trials == 0)
      $display("reset-take PASS %0d trials, all agree", trials);
    else
      $display("reset-take FAIL %0d of %0d trials disagree", failed_trials, trials);
    stop(failed_trials == 0);
  end

  // Watchdog over each trial
  always @(posedge clk) begin
    if ($time - trial_started > 20_000_000) begin
      $display("reset-take FAIL trial %0d was still running after 20 us", trials + 1);
      stop(0);
    end
  end

endmodule

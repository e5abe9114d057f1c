`timescale 1ns/1ps

// Self-checking testbench of gemv_engine, one run per +test=NAME

module gemv_engine_tb;

  import gemv_engine_ref::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // Streams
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

  // AXI4-Lite
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  // Scan, held off
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  gemv_engine dut (.*);

  localparam logic [11:0] ADDR_CTRL      = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_COLS      = 12'h008;
  localparam logic [11:0] ADDR_INFO      = 12'h00C;
  localparam logic [11:0] ADDR_VEC_SCALE = 12'h040;
  localparam logic [11:0] ADDR_ROW_SCALE = 12'h080;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Marks an access cut by an AXI reset. The slave never answers EXOKAY, and
  // a two-state simulator has no X to mark it with.
  localparam logic [1:0] NO_RESPONSE = 2'b01;

  localparam int STATUS_BUSY         = 0;
  localparam int STATUS_DONE         = 1;
  localparam int STATUS_TILE_LOADED  = 2;
  localparam int STATUS_WEIGHT_ERROR = 9;
  localparam int STATUS_ACT_ERROR    = 10;
  localparam int STATUS_START_ERROR  = 11;

  localparam int FRAME_IDLE = 0;
  localparam int FRAME_OPEN = 1;
  localparam int FRAME_DROP = 2;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_LOW    = 3;

  // ---------------------------------------------------------------------------
  // Clock generation

  real period_ns = 0.909;
  real high_ns;
  real low_ns;
  real drive_delay;
  real control_delay;
  real apply_delay;
  longint unsigned edge_count = 0;
  longint unsigned axi_edge_count = 0;

  // axi_clk toggles on every clk rising edge, so its rising edges coincide
  // with every other clk rising edge. Within a clk cycle the stream drivers act
  // at 15%, the bench steps at 30% and their pins are applied at 38%, and the
  // ports are sampled at the falling edge, so no sample races a change.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    drive_delay = real'($rtoi(period_ns * 150.0)) / 1000.0;
    control_delay = real'($rtoi(period_ns * 300.0)) / 1000.0;
    apply_delay = real'($rtoi(period_ns * 380.0)) / 1000.0;
    forever begin
      #(low_ns);
      edge_count++;
      if (!axi_clk)
        axi_edge_count++;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Run control and error reporting

  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  int lanes = 16;
  int result_beats_per_pass = 4;
  bit checks_on = 1'b0;

  // Watchdog
  longint unsigned watchdog_edges = 100000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_edges));
    wait (edge_count >= watchdog_edges);
    $display("ERROR [%0s] watchdog expired after %0d clk edges", test_name, edge_count);
    $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Reference state: memory images, frames, registers, flags and jobs

  logic [255:0] bank_image [512];
  bit           bank_known [512];
  logic [7:0]   act_image  [4][4096];
  bit           act_known  [4][256];

  int w_state = FRAME_IDLE;
  int w_index = 0;
  int w_length = 0;
  int a_state = FRAME_IDLE;
  int a_index = 0;
  int a_length = 0;
  int a_slot = 0;

  typedef struct {
    longint unsigned edge_number;
    int slot;
    int index;
  } beat_log_t;

  beat_log_t weight_log[$];
  beat_log_t act_log[$];

  // register shadows
  logic [1:0]  reg_vector;
  logic [1:0]  reg_batch;
  int          reg_cols;
  logic [15:0] reg_vec_scale [4];
  logic [15:0] reg_row_scale [16];

  // status flags as the block should hold them
  bit       exp_done;
  bit       exp_tile_loaded;
  bit [3:0] exp_vec_loaded;
  bit       exp_weight_error;
  bit       exp_act_error;
  bit       exp_start_error;

  typedef struct {
    int batch;
    int cols;
    logic [15:0][15:0] row_scales;
    logic [3:0][15:0]  vec_scales;
    bit optional;
  } job_t;

  typedef struct {
    logic [63:0] data;
    bit last;
    int pass;
    int beat;
  } result_t;

  job_t    job_queue[$];
  result_t expected_beats[$];
  job_t    current_job;
  bit      current_optional = 1'b0;
  int      jobs_completed = 0;
  int      optional_jobs_seen = 0;
  int      result_beats_seen = 0;
  longint unsigned last_result_edge = 0;
  longint unsigned refuse_from_edge = 0;

  // ---------------------------------------------------------------------------
  // Pins set by the bench steps

  // The simulator does not re-evaluate logic on a signal written from class
  // code, so the steps set these and a module process copies them to the
  // pins after each control point.
  logic        drive_rst_n = 1'b0;
  logic        drive_axi_rst_n = 1'b0;
  logic        drive_test_mode = 1'b0;
  logic [11:0] drive_s_axi_awaddr = '0;
  logic [31:0] drive_s_axi_wdata = '0;
  logic [3:0]  drive_s_axi_wstrb = '0;
  logic        drive_s_axi_awvalid = 1'b0;
  logic        drive_s_axi_wvalid = 1'b0;
  logic        drive_s_axi_bready = 1'b0;
  logic [11:0] drive_s_axi_araddr = '0;
  logic        drive_s_axi_arvalid = 1'b0;
  logic        drive_s_axi_rready = 1'b0;
  bit          drop_valid = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      #(apply_delay);
      rst_n = drive_rst_n;
      axi_rst_n = drive_axi_rst_n;
      test_mode = drive_test_mode;
      s_axi_awaddr = drive_s_axi_awaddr;
      s_axi_wdata = drive_s_axi_wdata;
      s_axi_wstrb = drive_s_axi_wstrb;
      s_axi_awvalid = drive_s_axi_awvalid;
      s_axi_wvalid = drive_s_axi_wvalid;
      s_axi_bready = drive_s_axi_bready;
      s_axi_araddr = drive_s_axi_araddr;
      s_axi_arvalid = drive_s_axi_arvalid;
      s_axi_rready = drive_s_axi_rready;
      if (drop_valid) begin
        w_valid = 1'b0;
        a_valid = 1'b0;
        drop_valid = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stream drivers

  typedef struct {
    logic [255:0] data;
    bit last;
    int gap;
  } stream_beat_t;

  stream_beat_t weight_queue[$];
  stream_beat_t act_queue[$];
  bit w_fire_seen = 1'b0;
  bit a_fire_seen = 1'b0;
  int stream_gap_percent = 0;

  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (w_valid && w_fire_seen)
        w_valid = 1'b0;
      if (!w_valid && weight_queue.size() != 0) begin
        if (weight_queue[0].gap > 0) begin
          weight_queue[0].gap--;
        end else begin
          automatic stream_beat_t beat = weight_queue.pop_front();
          w_data = beat.data;
          w_last = beat.last;
          w_valid = 1'b1;
        end
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (a_valid && a_fire_seen)
        a_valid = 1'b0;
      if (!a_valid && act_queue.size() != 0) begin
        if (act_queue[0].gap > 0) begin
          act_queue[0].gap--;
        end else begin
          automatic stream_beat_t beat = act_queue.pop_front();
          a_data = beat.data[127:0];
          a_last = beat.last;
          a_valid = 1'b1;
        end
      end
    end
  end

  // Result receiver
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  longint unsigned ready_low_until = 0;

  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (!checks_on || edge_count < ready_low_until)
        r_ready = 1'b0;
      else
        case (ready_mode)
          READY_HIGH:   r_ready = 1'b1;
          READY_RANDOM: r_ready = $urandom_range(99) < ready_percent;
          READY_TOGGLE: r_ready = ~r_ready;
          default:      r_ready = 1'b0;
        endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Port monitor, sampled at the falling clk edge before each rising edge

  int core_reset_count = 0;
  longint unsigned core_fall_edge = 0;
  bit core_flushed = 1'b1;
  longint unsigned stream_quiet_until = 0;

  int axi_reset_count = 0;
  longint unsigned axi_fall_axi_edge = 0;
  longint unsigned axi_quiet_until = 0;

  bit              prev_r_valid = 1'b0;
  bit              prev_r_ready = 1'b0;
  logic [63:0]     prev_r_data;
  bit              prev_r_last;
  int              prev_core_resets = 0;

  // AXI handshakes seen at the last axi_clk edge
  bit              aw_fire_seen = 1'b0;
  bit              b_fire_seen = 1'b0;
  bit              ar_fire_seen = 1'b0;
  bit              rd_fire_seen = 1'b0;
  logic [1:0]      b_resp_seen;
  logic [1:0]      rd_resp_seen;
  logic [31:0]     rd_data_seen;
  longint unsigned aw_accept_edge = 0;
  longint unsigned ar_accept_edge = 0;

  int              pending_writes = 0;
  int              pending_reads = 0;
  longint unsigned b_due = 0;
  longint unsigned rd_due = 0;
  bit              prev_bvalid = 1'b0;
  bit              prev_bready = 1'b0;
  logic [1:0]      prev_bresp;
  bit              prev_rvalid = 1'b0;
  bit              prev_rready = 1'b0;
  logic [31:0]     prev_rdata;
  logic [1:0]      prev_rresp;
  int              prev_axi_resets = 0;

  always @(negedge clk) begin : port_monitor
    longint unsigned next_edge;
    longint unsigned next_axi_edge;
    bit w_fire;
    bit a_fire;
    bit r_fire;

    next_edge = edge_count + 1;
    next_axi_edge = axi_clk ? axi_edge_count : axi_edge_count + 1;
    w_fire = w_valid && w_ready;
    a_fire = a_valid && a_ready;
    r_fire = r_valid && r_ready;
    w_fire_seen = w_fire;
    a_fire_seen = a_fire;

    // outputs are judged only once the power-up reset has acted
    if (!checks_on)
      disable port_monitor;

    if ($isunknown({w_ready, a_ready, r_valid}))
      bench::fail("stream handshake output unknown");
    if (r_valid && $isunknown({r_data, r_last}))
      bench::fail("r_data or r_last unknown while r_valid is high");

    // core in reset: a transfer may complete on the first edge only
    if (!rst_n && next_edge >= core_fall_edge + 2) begin
      if (!core_flushed) begin
        bench::core_reset_model(core_fall_edge);
        core_flushed = 1'b1;
      end
      if (w_fire || a_fire || r_fire)
        bench::fail($sformatf("transfer while the core is in reset (w %0d a %0d r %0d)", w_fire, a_fire, r_fire));
    end
    if (next_edge <= stream_quiet_until && (w_ready || a_ready))
      bench::fail("stream ready high before the fourth clk edge after the resets rose");
    if (!axi_rst_n && next_axi_edge >= axi_fall_axi_edge + 2 && (w_fire || a_fire))
      bench::fail("stream beat taken while the register file is in reset");

    // result stream held until taken
    if (prev_r_valid && !prev_r_ready && rst_n && core_reset_count == prev_core_resets) begin
      if (!r_valid)
        bench::fail("r_valid withdrawn before the beat was taken");
      else if (r_data !== prev_r_data || r_last !== prev_r_last)
        bench::fail($sformatf("result beat changed before it was taken (%h to %h)", prev_r_data, r_data));
    end
    prev_r_valid = r_valid;
    prev_r_ready = r_ready;
    prev_r_data = r_data;
    prev_r_last = r_last;
    prev_core_resets = core_reset_count;

    // while a job runs or a start is pending, only an open frame goes on
    if (refuse_from_edge != 0 && next_edge >= refuse_from_edge
        && ((w_fire && w_state != FRAME_OPEN) || (a_fire && a_state != FRAME_OPEN)))
      bench::fail($sformatf("stream beat taken while a job runs or a start is pending (w %0d a %0d)", w_fire, a_fire));

    if (w_fire)
      bench::weight_beat(w_data, w_last, next_edge);
    if (a_fire)
      bench::act_beat(a_data, a_last, next_edge);
    if (r_fire)
      bench::result_beat(r_data, r_last, next_edge);

    if (!axi_clk)
      bench::axi_sample(next_edge);
  end

  // AXI master, stimulus and sweep state
  int bready_wait = 0;
  int rready_wait = 0;
  longint unsigned last_start_edge = 0;
  logic [255:0] tile_source [512];
  logic [7:0]   vector_source [4096];
  logic [31:0]  scaler_table [0:2047];

  localparam int KIND_CORE = 0;
  localparam int KIND_AXI = 1;
  localparam int KIND_BOTH = 2;
  localparam int KIND_STAGGERED = 3;

  int aw_accept_count = 0;

  always @(negedge clk)
    if (!axi_clk && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
      aw_accept_count++;

  // ---------------------------------------------------------------------------
  // Bench steps. They sit in a class so that Verilator compiles each once
  // instead of inlining it at every call.
  class bench;

    static function automatic void fail(input string message);
      errors++;
      $display("ERROR [%0s] clk edge %0d: %0s", test_name, edge_count, message);
      if (errors >= 25) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function automatic void note(input string message);
      $display("[%0s] clk edge %0d: %0s", test_name, edge_count, message);
    endfunction

    static task automatic cycles(input int count);
      repeat (count) @(posedge clk);
      #(control_delay);
    endtask

    static task automatic axi_cycles(input int count);
      repeat (count) @(posedge axi_clk);
      #(control_delay);
    endtask

    static function automatic void reset_register_shadows();
      reg_vector = 2'd0;
      reg_batch = 2'd0;
      reg_cols = 64;
      foreach (reg_vec_scale[index])
        reg_vec_scale[index] = 16'h3F80;
      foreach (reg_row_scale[index])
        reg_row_scale[index] = 16'h3F80;
    endfunction

    static function automatic void clear_status_flags();
      exp_done = 1'b0;
      exp_tile_loaded = 1'b0;
      exp_vec_loaded = '0;
      exp_weight_error = 1'b0;
      exp_act_error = 1'b0;
      exp_start_error = 1'b0;
    endfunction

    static function automatic bit job_outstanding();
      foreach (job_queue[index])
        if (!job_queue[index].optional)
          return 1'b1;
      return expected_beats.size() != 0 && !current_optional;
    endfunction

    static function automatic logic [31:0] expected_status();
      logic [31:0] value = '0;
      value[STATUS_BUSY] = job_outstanding();
      value[STATUS_DONE] = exp_done;
      value[STATUS_TILE_LOADED] = exp_tile_loaded;
      value[7:4] = exp_vec_loaded;
      value[STATUS_WEIGHT_ERROR] = exp_weight_error;
      value[STATUS_ACT_ERROR] = exp_act_error;
      value[STATUS_START_ERROR] = exp_start_error;
      return value;
    endfunction

    static function automatic job_t job_from_registers();
      job_t job;
      job.batch = int'(reg_batch) + 1;
      job.cols = reg_cols;
      for (int row = 0; row < 16; row++)
        job.row_scales[row] = reg_row_scale[row];
      for (int slot = 0; slot < 4; slot++)
        job.vec_scales[slot] = reg_vec_scale[slot];
      job.optional = 1'b0;
      return job;
    endfunction

    // Row sums of one pass straight from the images
    static function automatic void pass_sums(input int slot, input int cols, output int sums [16]);
      for (int row = 0; row < 16; row++)
        sums[row] = 0;
      for (int group = 0; group < 8 * cols; group++) begin
        if (!bank_known[group])
          fail($sformatf("testbench fault: job reads weight group %0d, whose contents are unknown", group));
        if (!act_known[slot][group / 2])
          fail($sformatf("testbench fault: job reads beat %0d of slot %0d, whose contents are unknown",
                         group / 2, slot));
        for (int column = 0; column < 8; column++) begin
          int activation = int'($signed(act_image[slot][8 * group + column]));
          if (activation != 0)
            for (int row = 0; row < lanes; row++)
              sums[row] += activation * ternary(bank_image[group][16 * row + 2 * column +: 2]);
        end
      end
    endfunction

    static function automatic void expand_job(input job_t job);
      int sums [16];
      for (int pass = 0; pass < job.batch; pass++) begin
        pass_sums(pass, job.cols, sums);
        for (int beat = 0; beat < result_beats_per_pass; beat++) begin
          result_t result;
          result.data = '0;
          for (int field = 0; field < 4; field++) begin
            int row = 4 * beat + field;
            if (row < lanes)
              result.data[16 * field +: 16] = bf16_scale(sums[row], job.row_scales[row], job.vec_scales[pass]);
          end
          result.last = beat == result_beats_per_pass - 1;
          result.pass = pass;
          result.beat = beat;
          expected_beats.push_back(result);
        end
      end
    endfunction

    // Frame and result tracking, driven by the transfers seen at the ports

    static function automatic void log_beat(inout beat_log_t log[$], input longint unsigned at_edge,
                                     input int slot, input int index);
      beat_log_t entry;
      entry.edge_number = at_edge;
      entry.slot = slot;
      entry.index = index;
      log.push_back(entry);
      if (log.size() > 8)
        void'(log.pop_front());
    endfunction

    static function automatic void weight_beat(input logic [255:0] data, input bit last, input longint unsigned at_edge);
      if (w_state == FRAME_DROP) begin
        if (last)
          w_state = FRAME_IDLE;
        return;
      end

      if (w_state == FRAME_IDLE) begin
        w_state = FRAME_OPEN;
        w_index = 0;
        w_length = 8 * reg_cols;
        exp_tile_loaded = 1'b0;
      end

      bank_image[w_index] = data;
      bank_known[w_index] = 1'b1;
      log_beat(weight_log, at_edge, 0, w_index);
      w_index++;

      if (last || w_index == w_length) begin
        if (last && w_index == w_length) begin
          exp_tile_loaded = 1'b1;
        end else begin
          // what a bad frame left in the banks is not relied on
          exp_weight_error = 1'b1;
          for (int group = 0; group < w_index; group++)
            bank_known[group] = 1'b0;
        end
        w_state = last ? FRAME_IDLE : FRAME_DROP;
      end
    endfunction

    static function automatic void act_beat(input logic [127:0] data, input bit last, input longint unsigned at_edge);
      if (a_state == FRAME_DROP) begin
        if (last)
          a_state = FRAME_IDLE;
        return;
      end

      if (a_state == FRAME_IDLE) begin
        a_state = FRAME_OPEN;
        a_index = 0;
        a_length = 4 * reg_cols;
        a_slot = int'(reg_vector);
        exp_vec_loaded[a_slot] = 1'b0;
      end

      for (int element = 0; element < 16; element++)
        act_image[a_slot][16 * a_index + element] = data[8 * element +: 8];
      act_known[a_slot][a_index] = 1'b1;
      log_beat(act_log, at_edge, a_slot, a_index);
      a_index++;

      if (last || a_index == a_length) begin
        if (last && a_index == a_length) begin
          exp_vec_loaded[a_slot] = 1'b1;
        end else begin
          exp_act_error = 1'b1;
          for (int beat = 0; beat < a_index; beat++)
            act_known[a_slot][beat] = 1'b0;
        end
        a_state = last ? FRAME_IDLE : FRAME_DROP;
      end
    endfunction

    static function automatic void result_beat(input logic [63:0] data, input bit last, input longint unsigned at_edge);
      result_t expected;
      result_beats_seen++;
      if (expected_beats.size() == 0) begin
        if (job_queue.size() == 0) begin
          fail($sformatf("result beat %h (last %0d) with no job outstanding", data, last));
          return;
        end
        current_job = job_queue.pop_front();
        current_optional = current_job.optional;
        if (current_optional)
          optional_jobs_seen++;
        expand_job(current_job);
      end

      expected = expected_beats.pop_front();
      if (data !== expected.data || last !== expected.last) begin
        string rows = "";
        for (int field = 0; field < 4; field++)
          if (data[16 * field +: 16] !== expected.data[16 * field +: 16])
            rows = {rows, $sformatf(" row %0d expected %h seen %h;", 4 * expected.beat + field,
                                     expected.data[16 * field +: 16], data[16 * field +: 16])};
        fail($sformatf("result pass %0d beat %0d: expected %h last %0d, seen %h last %0d:%0s",
                       expected.pass, expected.beat, expected.data, expected.last, data, last, rows));
      end

      if (expected_beats.size() == 0) begin
        jobs_completed++;
        last_result_edge = at_edge;
        exp_done = 1'b1;
        current_optional = 1'b0;
        if (!job_outstanding())
          refuse_from_edge = 0;
      end
    endfunction

    // A core reset empties the pipeline and closes frames. Beats taken just
    // before it may not have been written, so they are no longer trusted.
    static function automatic void core_reset_model(input longint unsigned fall_edge);
      expected_beats.delete();
      job_queue.delete();
      current_optional = 1'b0;
      refuse_from_edge = 0;
      clear_status_flags();
      if (w_state == FRAME_OPEN)
        for (int group = 0; group < w_index; group++)
          bank_known[group] = 1'b0;
      if (a_state == FRAME_OPEN)
        for (int beat = 0; beat < a_index; beat++)
          act_known[a_slot][beat] = 1'b0;
      foreach (weight_log[index])
        if (weight_log[index].edge_number + 4 >= fall_edge)
          bank_known[weight_log[index].index] = 1'b0;
      foreach (act_log[index])
        if (act_log[index].edge_number + 4 >= fall_edge)
          act_known[act_log[index].slot][act_log[index].index] = 1'b0;
      w_state = FRAME_IDLE;
      a_state = FRAME_IDLE;
    endfunction

    static function automatic int random_gap();
      if (stream_gap_percent == 0 || $urandom_range(99) >= stream_gap_percent)
        return 0;
      return $urandom_range(1, 3);
    endfunction

    static function automatic void queue_weight(input logic [255:0] data, input bit last);
      stream_beat_t beat;
      beat.data = data;
      beat.last = last;
      beat.gap = random_gap();
      weight_queue.push_back(beat);
    endfunction

    static function automatic void queue_act(input logic [127:0] data, input bit last);
      stream_beat_t beat;
      beat.data = {128'd0, data};
      beat.last = last;
      beat.gap = random_gap();
      act_queue.push_back(beat);
    endfunction

    static task automatic wait_streams_idle(input int limit = 20000);
      int waited = 0;
      while (weight_queue.size() != 0 || act_queue.size() != 0 || w_valid || a_valid) begin
        cycles(1);
        if (++waited > limit) begin
          fail("stream beats were not taken");
          return;
        end
      end
    endtask

    // Drops whatever the DMA was still offering
    static task automatic flush_streams();
      weight_queue.delete();
      act_queue.delete();
      drop_valid = 1'b1;
    endtask

    static function automatic void axi_sample(input longint unsigned next_clk_edge);
      longint unsigned next_axi = axi_edge_count + 1;
      bit aw_fire = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
      bit ar_fire = s_axi_arvalid && s_axi_arready;
      bit b_fire = s_axi_bvalid && s_axi_bready;
      bit rd_fire = s_axi_rvalid && s_axi_rready;
      bit clean = axi_rst_n && axi_reset_count == prev_axi_resets;

      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("AXI handshake output unknown");
      if (s_axi_awready !== s_axi_wready)
        fail("s_axi_awready and s_axi_wready differ");

      // register file in reset
      if (!axi_rst_n && next_axi >= axi_fall_axi_edge + 2) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail("AXI ready or valid output high while the register file is in reset");
        pending_writes = 0;
        pending_reads = 0;
        b_due = 0;
        rd_due = 0;
      end
      if (axi_rst_n && next_axi <= axi_quiet_until && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI ready high before the fourth axi_clk edge after axi_rst_n rose");

      if (clean) begin
        if (b_due == next_axi && !s_axi_bvalid)
          fail("no write response in the cycle after the write was taken");
        if (rd_due == next_axi && !s_axi_rvalid)
          fail("no read data in the cycle after the read was taken");
        if (prev_bvalid && !prev_bready && (!s_axi_bvalid || s_axi_bresp !== prev_bresp))
          fail("write response withdrawn or changed before it was taken");
        if (prev_rvalid && !prev_rready && (!s_axi_rvalid || s_axi_rdata !== prev_rdata || s_axi_rresp !== prev_rresp))
          fail("read data withdrawn or changed before it was taken");
        if (s_axi_bvalid && pending_writes == 0)
          fail("write response with no write outstanding");
        if (s_axi_rvalid && pending_reads == 0)
          fail("read data with no read outstanding");
        if (aw_fire && s_axi_bvalid && !s_axi_bready)
          fail("write taken while a write response is waiting");
        if (ar_fire && s_axi_rvalid && !s_axi_rready)
          fail("read taken while read data is waiting");
        if (s_axi_bvalid && s_axi_bresp != OKAY && s_axi_bresp != SLVERR)
          fail($sformatf("write response %b is neither OKAY nor SLVERR", s_axi_bresp));
        if (s_axi_rvalid && s_axi_rresp != OKAY && s_axi_rresp != SLVERR)
          fail($sformatf("read response %b is neither OKAY nor SLVERR", s_axi_rresp));
      end

      if (b_fire && pending_writes > 0)
        pending_writes--;
      if (rd_fire && pending_reads > 0)
        pending_reads--;
      if (aw_fire) begin
        pending_writes++;
        b_due = next_axi + 1;
        aw_accept_edge = next_clk_edge;
      end
      if (ar_fire) begin
        pending_reads++;
        rd_due = next_axi + 1;
        ar_accept_edge = next_clk_edge;
      end

      aw_fire_seen = aw_fire;
      ar_fire_seen = ar_fire;
      b_fire_seen = b_fire;
      rd_fire_seen = rd_fire;
      b_resp_seen = s_axi_bresp;
      rd_resp_seen = s_axi_rresp;
      rd_data_seen = s_axi_rdata;

      prev_bvalid = s_axi_bvalid;
      prev_bready = s_axi_bready;
      prev_bresp = s_axi_bresp;
      prev_rvalid = s_axi_rvalid;
      prev_rready = s_axi_rready;
      prev_rdata = s_axi_rdata;
      prev_rresp = s_axi_rresp;
      prev_axi_resets = axi_reset_count;
    endfunction

    // AXI4-Lite master

    // An access is given up once the register file is in reset, because a
    // transfer may still complete on the first edge and never be answered.
    static task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output longint unsigned accept_edge);
      int resets = axi_reset_count;
      int waited = 0;
      response = NO_RESPONSE;
      accept_edge = 0;
      drive_s_axi_awaddr = address;
      drive_s_axi_wdata = data;
      drive_s_axi_wstrb = strobe;
      drive_s_axi_awvalid = 1'b1;
      drive_s_axi_wvalid = 1'b1;
      forever begin
        @(posedge axi_clk);
        #(control_delay);
        if (aw_fire_seen || axi_reset_count != resets || !drive_axi_rst_n)
          break;
        if (++waited > 3000) begin
          fail($sformatf("AXI write to %h never taken", address));
          break;
        end
      end
      drive_s_axi_awvalid = 1'b0;
      drive_s_axi_wvalid = 1'b0;
      if (!aw_fire_seen || axi_reset_count != resets || !drive_axi_rst_n)
        return;

      accept_edge = aw_accept_edge;
      waited = 0;
      forever begin
        if (waited >= bready_wait)
          drive_s_axi_bready = 1'b1;
        @(posedge axi_clk);
        #(control_delay);
        if (axi_reset_count != resets || !drive_axi_rst_n)
          break;
        if (b_fire_seen) begin
          response = b_resp_seen;
          break;
        end
        if (++waited > 3000) begin
          fail($sformatf("AXI write to %h never answered", address));
          break;
        end
      end
      drive_s_axi_bready = 1'b0;
    endtask

    static task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                            output longint unsigned accept_edge);
      int resets = axi_reset_count;
      int waited = 0;
      response = NO_RESPONSE;
      data = 'x;
      accept_edge = 0;
      drive_s_axi_araddr = address;
      drive_s_axi_arvalid = 1'b1;
      forever begin
        @(posedge axi_clk);
        #(control_delay);
        if (ar_fire_seen || axi_reset_count != resets || !drive_axi_rst_n)
          break;
        if (++waited > 3000) begin
          fail($sformatf("AXI read of %h never taken", address));
          break;
        end
      end
      drive_s_axi_arvalid = 1'b0;
      if (!ar_fire_seen || axi_reset_count != resets || !drive_axi_rst_n)
        return;

      accept_edge = ar_accept_edge;
      waited = 0;
      forever begin
        if (waited >= rready_wait)
          drive_s_axi_rready = 1'b1;
        @(posedge axi_clk);
        #(control_delay);
        if (axi_reset_count != resets || !drive_axi_rst_n)
          break;
        if (rd_fire_seen) begin
          response = rd_resp_seen;
          data = rd_data_seen;
          break;
        end
        if (++waited > 3000) begin
          fail($sformatf("AXI read of %h never answered", address));
          break;
        end
      end
      drive_s_axi_rready = 1'b0;
    endtask

    // Register access against the shadows

    static function automatic bit valid_offset(input logic [11:0] address);
      logic [11:0] offset = {address[11:2], 2'b00};
      if (offset inside {ADDR_CTRL, ADDR_STATUS, ADDR_COLS, ADDR_INFO})
        return 1'b1;
      if (offset >= ADDR_VEC_SCALE && offset < ADDR_VEC_SCALE + 16)
        return 1'b1;
      return offset >= ADDR_ROW_SCALE && offset < ADDR_ROW_SCALE + 12'(4 * lanes);
    endfunction

    static function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
      logic [31:0] value = old_value;
      for (int byte_index = 0; byte_index < 4; byte_index++)
        if (strobe[byte_index])
          value[8 * byte_index +: 8] = data[8 * byte_index +: 8];
      return value;
    endfunction

    // Register value from the shadows, with START as pending
    static function automatic logic [31:0] shadow_value(input logic [11:0] address);
      logic [11:0] offset = {address[11:2], 2'b00};
      if (offset == ADDR_CTRL)
        return {26'd0, reg_batch, reg_vector, 2'b00};
      if (offset == ADDR_STATUS)
        return expected_status();
      if (offset == ADDR_COLS)
        return 32'(reg_cols);
      if (offset == ADDR_INFO)
        return 32'(lanes);
      if (offset >= ADDR_VEC_SCALE && offset < ADDR_VEC_SCALE + 16)
        return {16'd0, reg_vec_scale[(offset - ADDR_VEC_SCALE) / 4]};
      if (offset >= ADDR_ROW_SCALE && offset < ADDR_ROW_SCALE + 64)
        return {16'd0, reg_row_scale[(offset - ADDR_ROW_SCALE) / 4]};
      return 32'd0;
    endfunction

    // Writes a register and checks the response. A START that is taken adds a
    // job, captured from the shadows as the core will copy them.
    static task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                             input bit allow_abort = 1'b0);
      logic [11:0] offset = {address[11:2], 2'b00};
      logic [31:0] merged = merge(shadow_value(address), data, strobe);
      logic [1:0] expected = OKAY;
      logic [1:0] response;
      longint unsigned accept_edge;
      bit start = offset == ADDR_CTRL && strobe[0] && data[0];

      if (!valid_offset(address) || offset == ADDR_INFO)
        expected = SLVERR;
      if (offset == ADDR_COLS && (merged == 0 || merged > 64))
        expected = SLVERR;
      if (start && job_outstanding())
        expected = SLVERR;

      axi_write(address, data, strobe, response, accept_edge);
      if (response === NO_RESPONSE) begin
        if (!allow_abort)
          fail($sformatf("write to %h cut short", address));
        return;
      end
      if (response !== expected) begin
        fail($sformatf("write of %h to %h (strobe %b): response %b, expected %b", data, address, strobe,
                       response, expected));
        return;
      end

      if (expected == SLVERR) begin
        if (start)
          exp_start_error = 1'b1;
        return;
      end

      case (1'b1)
        offset == ADDR_CTRL: begin
          reg_vector = merged[3:2];
          reg_batch = merged[5:4];
          if (start) begin
            job_queue.push_back(job_from_registers());
            last_start_edge = accept_edge;
            exp_done = 1'b0;
            refuse_from_edge = accept_edge + 2;
          end
        end
        offset == ADDR_STATUS: begin
          if (data[STATUS_DONE] && strobe[0])
            exp_done = 1'b0;
          if (strobe[1]) begin
            if (data[STATUS_WEIGHT_ERROR])
              exp_weight_error = 1'b0;
            if (data[STATUS_ACT_ERROR])
              exp_act_error = 1'b0;
            if (data[STATUS_START_ERROR])
              exp_start_error = 1'b0;
          end
        end
        offset == ADDR_COLS:
          reg_cols = int'(merged[6:0]);
        offset >= ADDR_VEC_SCALE && offset < ADDR_VEC_SCALE + 16:
          reg_vec_scale[(offset - ADDR_VEC_SCALE) / 4] = merged[15:0];
        default:
          reg_row_scale[(offset - ADDR_ROW_SCALE) / 4] = merged[15:0];
      endcase
    endtask

    static task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      longint unsigned accept_edge;
      axi_read(address, data, response, accept_edge);
      if (response !== (valid_offset(address) ? OKAY : SLVERR))
        fail($sformatf("read of %h: response %b", address, response));
      if (!valid_offset(address) && data !== 32'd0)
        fail($sformatf("read of unmapped %h returned %h, not zero", address, data));
    endtask

    // Compares a register with its shadow under a mask
    static task automatic check_reg(input logic [11:0] address, input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      logic [31:0] expected = shadow_value(address);
      reg_read(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    endtask

    static task automatic check_status();
      check_reg(ADDR_STATUS);
    endtask

    // Resets

    static task automatic core_reset_begin();
      drive_rst_n = 1'b0;
      core_fall_edge = edge_count;
      core_flushed = 1'b0;
      core_reset_count++;
    endtask

    static task automatic core_reset_end();
      flush_streams();
      drive_rst_n = 1'b1;
      stream_quiet_until = edge_count + 4;
    endtask

    static task automatic axi_reset_begin();
      drive_axi_rst_n = 1'b0;
      axi_fall_axi_edge = axi_edge_count;
      axi_reset_count++;
      reset_register_shadows();
    endtask

    static task automatic axi_reset_end();
      drive_axi_rst_n = 1'b1;
      axi_quiet_until = axi_edge_count + 4;

      // streams wait for the clk edge after the third axi_clk edge
      if (edge_count + (axi_clk ? 7 : 6) > stream_quiet_until)
        stream_quiet_until = edge_count + (axi_clk ? 7 : 6);
    endtask

    // Each at its minimum length, 2 cycles of its own clock
    static task automatic core_reset(input int length = 2);
      core_reset_begin();
      cycles(length);
      core_reset_end();
    endtask

    static task automatic axi_reset(input int length = 2);
      axi_reset_begin();
      cycles(2 * length);
      axi_reset_end();
    endtask

    static task automatic both_resets();
      core_reset_begin();
      axi_reset_begin();
      cycles(2);
      core_reset_end();
      cycles(2);
      axi_reset_end();
    endtask

    static task automatic power_up();
      logic [31:0] info;
      drive_rst_n = 1'b0;
      drive_axi_rst_n = 1'b0;
      core_fall_edge = 0;
      axi_fall_axi_edge = 0;
      reset_register_shadows();
      clear_status_flags();
      foreach (bank_known[group])
        bank_known[group] = 1'b0;
      foreach (act_known[slot, beat])
        act_known[slot][beat] = 1'b0;
      cycles(8);
      drive_rst_n = 1'b1;
      drive_axi_rst_n = 1'b1;
      stream_quiet_until = edge_count + 4;
      axi_quiet_until = axi_edge_count + 4;
      cycles(2);
      checks_on = 1'b1;
      axi_cycles(4);

      reg_read(ADDR_INFO, info);
      lanes = int'(info[4:0]);
      if (lanes < 12 || lanes > 16 || info[31:5] != 0) begin
        fail($sformatf("INFO reads %h, LANES out of 12 to 16", info));
        lanes = 16;
      end
      result_beats_per_pass = (lanes + 3) / 4;
    endtask

    // Data, frames and jobs

    static function automatic logic [1:0] random_code(input int zero_percent);
      int draw = $urandom_range(99);
      if (draw < zero_percent)
        return 2'b00;
      if (draw < zero_percent + 4)
        return 2'b10;
      return draw[0] ? 2'b01 : 2'b11;
    endfunction

    static function automatic void make_tile(input int zero_percent = 30);
      for (int group = 0; group < 512; group++)
        for (int field = 0; field < 128; field++)
          tile_source[group][2 * field +: 2] = random_code(zero_percent);
    endfunction

    static function automatic logic [7:0] nonzero_byte();
      logic [7:0] value;
      do
        value = 8'($urandom);
      while (value == 0);
      return value;
    endfunction

    // Vector with the given share of all-zero groups, drawn exactly
    static function automatic void make_vector(input int cols, input int zero_percent);
      int groups = 8 * cols;
      int zero_groups = groups * zero_percent / 100;
      bit is_zero [512];
      for (int group = 0; group < 512; group++)
        is_zero[group] = group < zero_groups;
      for (int group = groups - 1; group > 0; group--) begin
        int other = $urandom_range(group);
        bit swap = is_zero[group];
        is_zero[group] = is_zero[other];
        is_zero[other] = swap;
      end
      for (int group = 0; group < 512; group++)
        for (int column = 0; column < 8; column++)
          vector_source[8 * group + column] = (is_zero[group] || group >= groups) ? 8'd0 : 8'($urandom);
      for (int group = 0; group < groups; group++)
        if (!is_zero[group])
          vector_source[8 * group + $urandom_range(7)] = nonzero_byte();
    endfunction

    static function automatic logic [127:0] vector_beat(input int beat);
      logic [127:0] data;
      for (int element = 0; element < 16; element++)
        data[8 * element +: 8] = vector_source[16 * beat + element];
      return data;
    endfunction

    // Queues beats first to first+count-1 of the tile, with last on beat last_at
    static task automatic send_weights(input int first, input int count, input int last_at, input bit wait_done = 1'b1);
      for (int beat = first; beat < first + count; beat++)
        queue_weight(tile_source[beat % 512], beat == last_at);
      if (wait_done)
        wait_streams_idle();
    endtask

    static task automatic send_vector(input int first, input int count, input int last_at, input bit wait_done = 1'b1);
      for (int beat = first; beat < first + count; beat++)
        queue_act(vector_beat(beat % 256), beat == last_at);
      if (wait_done)
        wait_streams_idle();
    endtask

    static task automatic set_cols(input int cols);
      if (reg_cols != cols)
        reg_write(ADDR_COLS, 32'(cols));
    endtask

    static task automatic set_ctrl(input int vector, input int batch);
      reg_write(ADDR_CTRL, {26'd0, 2'(batch - 1), 2'(vector), 2'b00});
    endtask

    static task automatic load_tile(input int cols, input int zero_percent = 30);
      set_cols(cols);
      make_tile(zero_percent);
      send_weights(0, 8 * cols, 8 * cols - 1);
    endtask

    static task automatic load_vector(input int slot, input int cols, input int zero_percent);
      set_cols(cols);
      set_ctrl(slot, int'(reg_batch) + 1);
      make_vector(cols, zero_percent);
      send_vector(0, 4 * cols, 4 * cols - 1);
    endtask

    static function automatic logic [15:0] random_scale();
      logic [15:0] value;
      value[15] = $urandom_range(1);
      value[14:7] = 8'($urandom_range(112, 140));
      value[6:0] = 7'($urandom);
      return value;
    endfunction

    static task automatic write_scales(input bit random_values);
      for (int slot = 0; slot < 4; slot++)
        reg_write(ADDR_VEC_SCALE + 12'(4 * slot), random_values ? {16'd0, random_scale()} : 32'h3F80);
      for (int row = 0; row < lanes; row++)
        reg_write(ADDR_ROW_SCALE + 12'(4 * row), random_values ? {16'd0, random_scale()} : 32'h3F80);
    endtask

    static task automatic start_job(input int batch);
      reg_write(ADDR_CTRL, {26'd0, 2'(batch - 1), reg_vector, 2'b01});
    endtask

    static task automatic wait_jobs(input int limit = 8000);
      int waited = 0;
      while (job_outstanding()) begin
        cycles(1);
        if (++waited > limit) begin
          fail($sformatf("job not finished after %0d cycles (%0d beats still expected)", limit,
                         expected_beats.size()));
          expected_beats.delete();
          job_queue.delete();
          refuse_from_edge = 0;
          return;
        end
      end
      cycles(6);
    endtask

    static task automatic run_job(input int batch, input bit check = 1'b1);
      start_job(batch);
      wait_jobs();
      if (check)
        check_status();
    endtask

    // Cycles from the clk edge after the START write to the last result beat
    static task automatic timed_job(input int batch, output int count);
      start_job(batch);
      wait_jobs();
      count = int'(last_result_edge - (last_start_edge + 1));
      check_status();
    endtask

    // Status and CTRL once everything has settled
    static task automatic check_idle();
      check_status();
      check_reg(ADDR_CTRL);
    endtask

    static task automatic clear_status();
      reg_write(ADDR_STATUS, 32'h0000_0E02);
    endtask

    // Shared steps of the runs

    static task automatic wait_weight_beats(input int count);
      int waited = 0;
      while (!(w_state == FRAME_OPEN && w_index >= count)) begin
        cycles(1);
        if (++waited > 20000) begin
          fail($sformatf("weight frame never reached beat %0d", count));
          return;
        end
      end
    endtask

    static task automatic wait_act_beats(input int count);
      int waited = 0;
      while (!(a_state == FRAME_OPEN && a_index >= count)) begin
        cycles(1);
        if (++waited > 20000) begin
          fail($sformatf("activation frame never reached beat %0d", count));
          return;
        end
      end
    endtask

    static task automatic wait_busy();
      logic [31:0] status;
      for (int attempt = 0; attempt < 50; attempt++) begin
        reg_read(ADDR_STATUS, status);
        if (status[STATUS_BUSY] || !job_outstanding())
          return;
      end
      fail("STATUS.BUSY never rose after a start");
    endtask

    // Largest column count whose data is known for a job of this batch
    static function automatic int known_cols(input int batch);
      for (int cols = 1; cols <= 64; cols++) begin
        for (int group = 8 * (cols - 1); group < 8 * cols; group++)
          if (!bank_known[group])
            return cols - 1;
        for (int slot = 0; slot < batch; slot++)
          for (int beat = 4 * (cols - 1); beat < 4 * cols; beat++)
            if (!act_known[slot][beat])
              return cols - 1;
      end
      return 64;
    endfunction

    static task automatic load_all(input int cols, input int weight_zero_percent, input int group_zero_percent);
      load_tile(cols, weight_zero_percent);
      for (int slot = 0; slot < 4; slot++)
        load_vector(slot, cols, group_zero_percent);
    endtask

    // An optional job ran completely or not at all
    static task automatic settle_optional(input int wait_cycles, input int jobs_before, output bit ran);
      cycles(wait_cycles);
      if (current_optional && expected_beats.size() != 0) begin
        fail($sformatf("job after a reset delivered part of its results (%0d beats missing)", expected_beats.size()));
        expected_beats.delete();
        current_optional = 1'b0;
      end
      foreach (job_queue[index])
        if (job_queue[index].optional) begin
          job_queue.delete(index);
          break;
        end
      ran = jobs_completed != jobs_before;
      if (jobs_completed > jobs_before + 1)
        fail("a start across a reset ran more than once");
      if (!job_outstanding())
        refuse_from_edge = 0;
    endtask

    // workload: sustained jobs on full tiles, and the two throughput figures

    static task automatic test_workload();
      int dense_cycles;
      int sparse_cycles;
      ready_mode = READY_HIGH;

      // dense figure: full tile, no zero groups
      load_all(64, 30, 0);
      write_scales(1'b1);
      timed_job(1, dense_cycles);
      note($sformatf("dense tile: %0d cycles", dense_cycles));
      start_job(4);
      wait_busy();
      write_scales(1'b1);
      wait_jobs();
      check_status();

      // sparse figure: half the groups zero, drawn at random
      for (int slot = 0; slot < 4; slot++)
        load_vector(slot, 64, 50);
      timed_job(1, sparse_cycles);
      note($sformatf("sparse tile: %0d cycles", sparse_cycles));
      for (int batch = 2; batch <= 4; batch++) begin
        start_job(batch);
        wait_busy();
        write_scales(1'b1);
        wait_jobs();
      end
      check_status();

      // further tiles against the same vectors
      load_tile(64, 20);
      for (int batch = 4; batch >= 3; batch--) begin
        start_job(batch);
        wait_busy();
        write_scales(1'b1);
        wait_jobs();
      end
      load_tile(64, 45);
      for (int round = 0; round < 3; round++) begin
        start_job(4);
        wait_busy();
        write_scales(1'b1);
        wait_jobs();
      end
      check_status();

      $display("FIGURE dense_tile_cycles %0d", dense_cycles);
      $display("FIGURE sparse_tile_cycles %0d", sparse_cycles);
      if (dense_cycles > 300)
        fail($sformatf("dense tile took %0d cycles, limit 300", dense_cycles));
      if (sparse_cycles > 184)
        fail($sformatf("sparse tile took %0d cycles, limit 184", sparse_cycles));
    endtask

    // review: directed cases of the design review

    // Row sums for the scaler cases are built from a fixed activation pattern
    // (1, 2, 4, ..., 64 nine times) by choosing columns greedily.
    static function automatic void scaler_vector();
      for (int element = 0; element < 4096; element++)
        vector_source[element] = (element < 63) ? 8'(1 << (element % 7)) : 8'd0;
    endfunction

    static function automatic void scaler_row(input int row, input int row_sum);
      int remaining = row_sum < 0 ? -row_sum : row_sum;
      logic [1:0] code = row_sum < 0 ? 2'b11 : 2'b01;
      for (int group = 0; group < 8; group++)
        for (int column = 0; column < 8; column++)
          tile_source[group][16 * row + 2 * column +: 2] = 2'b00;
      for (int power = 6; power >= 0; power--)
        for (int column = 0; column < 63; column++)
          if (column % 7 == power && (1 << power) <= remaining) begin
            tile_source[column / 8][16 * row + 2 * (column % 8) +: 2] = code;
            remaining -= 1 << power;
          end
      if (remaining != 0)
        fail($sformatf("testbench fault: row sum %0d cannot be built", row_sum));
    endfunction

    // Runs job `index` of the scaler table, checking the reference against
    // the table as well as the block against the reference
    static task automatic scaler_job(input int index);
      int base = 1 + 84 * index;
      int sums [16];
      set_cols(1);
      for (int row = 0; row < 16; row++)
        scaler_row(row, int'($signed(scaler_table[base + row][31:16])));
      send_weights(0, 8, 7);
      for (int row = 0; row < lanes; row++)
        reg_write(ADDR_ROW_SCALE + 12'(4 * row), {16'd0, scaler_table[base + row][15:0]});
      for (int slot = 0; slot < 4; slot++)
        reg_write(ADDR_VEC_SCALE + 12'(4 * slot), {16'd0, scaler_table[base + 16 + slot][15:0]});

      for (int slot = 0; slot < 4; slot++) begin
        pass_sums(slot, 1, sums);
        for (int row = 0; row < lanes; row++) begin
          int row_sum = int'($signed(scaler_table[base + row][31:16]));
          logic [15:0] expected = scaler_table[base + 20 + 16 * slot + row][15:0];
          logic [15:0] model = bf16_scale(sums[row], reg_row_scale[row], reg_vec_scale[slot]);
          if (sums[row] != row_sum)
            fail($sformatf("testbench fault: row %0d sums to %0d, not %0d", row, sums[row], row_sum));
          if (model !== expected)
            fail($sformatf("reference gives %h for sum %0d, scales %h and %h; table has %h", model, row_sum,
                           reg_row_scale[row], reg_vec_scale[slot], expected));
        end
      end
      run_job(4);
    endtask

    // Wide jobs reach row sums of up to 19 bits: the same power pattern in
    // columns 0 to 62, then 127 in every later column
    static function automatic void scaler_wide_vector();
      for (int element = 0; element < 4096; element++)
        vector_source[element] = (element < 63) ? 8'(1 << (element % 7)) : 8'd127;
    endfunction

    static function automatic void scaler_wide_row(input int row, input int row_sum);
      int remaining = row_sum < 0 ? -row_sum : row_sum;
      int full_columns = remaining / 127;
      logic [1:0] code = row_sum < 0 ? 2'b11 : 2'b01;
      if (full_columns > 4033)
        full_columns = 4033;
      for (int column = 0; column < 4096; column++)
        tile_source[column / 8][16 * row + 2 * (column % 8) +: 2] =
          (column >= 63 && column < 63 + full_columns) ? code : 2'b00;
      remaining -= 127 * full_columns;
      for (int power = 6; power >= 0; power--)
        for (int column = 0; column < 63; column++)
          if (column % 7 == power && (1 << power) <= remaining) begin
            tile_source[column / 8][16 * row + 2 * (column % 8) +: 2] = code;
            remaining -= 1 << power;
          end
      if (remaining != 0)
        fail($sformatf("testbench fault: row sum %0d cannot be built", row_sum));
    endfunction

    static function automatic int scaler_wide_base();
      return 1 + 84 * int'(scaler_table[0]);
    endfunction

    static task automatic scaler_wide_job(input int index);
      int base = scaler_wide_base() + 1 + 100 * index;
      int sums [16];
      set_cols(64);
      for (int row = 0; row < 16; row++)
        scaler_wide_row(row, int'($signed(scaler_table[base + row])));
      send_weights(0, 512, 511);
      for (int row = 0; row < lanes; row++)
        reg_write(ADDR_ROW_SCALE + 12'(4 * row), {16'd0, scaler_table[base + 16 + row][15:0]});
      for (int slot = 0; slot < 4; slot++)
        reg_write(ADDR_VEC_SCALE + 12'(4 * slot), {16'd0, scaler_table[base + 32 + slot][15:0]});

      for (int slot = 0; slot < 4; slot++) begin
        pass_sums(slot, 64, sums);
        for (int row = 0; row < lanes; row++) begin
          int row_sum = int'($signed(scaler_table[base + row]));
          logic [15:0] expected = scaler_table[base + 36 + 16 * slot + row][15:0];
          logic [15:0] model = bf16_scale(sums[row], reg_row_scale[row], reg_vec_scale[slot]);
          if (sums[row] != row_sum)
            fail($sformatf("testbench fault: row %0d sums to %0d, not %0d", row, sums[row], row_sum));
          if (model !== expected)
            fail($sformatf("reference gives %h for sum %0d, scales %h and %h; table has %h", model, row_sum,
                           reg_row_scale[row], reg_vec_scale[slot], expected));
        end
      end
      run_job(4);
    endtask

    static task automatic load_scaler_table();
      foreach (scaler_table[index])
        scaler_table[index] = 32'd0;
      $readmemh("tests/cases/scaler_cases.hex", scaler_table);
      if (scaler_table[0] == 0 || scaler_table[0] > 24)
        fail("tests/cases/scaler_cases.hex is missing or unreadable");
      set_cols(1);
      scaler_vector();
      for (int slot = 0; slot < 4; slot++) begin
        set_ctrl(slot, 1);
        send_vector(0, 4, 3);
      end
    endtask

    static task automatic test_review();
      logic [31:0] status;
      logic [31:0] ctrl;
      int beats_before;
      ready_mode = READY_HIGH;

      // second review, case 5: STATUS after both resets from power-up
      reg_read(ADDR_STATUS, status);
      if (status !== 32'd0)
        fail($sformatf("STATUS after power-up reads %h", status));

      // DR-1: batch 2 with an all-zero vector 1, then a zero vector after a nonzero job
      note("DR-1");
      load_tile(2, 20);
      load_vector(0, 2, 25);
      load_vector(1, 2, 100);
      write_scales(1'b1);
      run_job(2);
      load_vector(0, 2, 100);
      run_job(1);

      // DR-2: one column block, vector 0 with only group 7, vector 1 with only group 0
      note("DR-2");
      load_tile(1, 10);
      set_ctrl(0, 1);
      make_vector(1, 100);
      for (int column = 0; column < 8; column++)
        vector_source[56 + column] = nonzero_byte();
      send_vector(0, 4, 3);
      set_ctrl(1, 1);
      make_vector(1, 100);
      for (int column = 0; column < 8; column++)
        vector_source[column] = nonzero_byte();
      send_vector(0, 4, 3);
      run_job(2);

      // DR-3: short tiles with batch 4, then a full tile with r_ready low for 600 cycles
      note("DR-3");
      for (int cols = 1; cols <= 2; cols++)
        for (int zero_percent = 0; zero_percent <= 50; zero_percent += 50) begin
          load_all(cols, 30, zero_percent);
          run_job(4);
        end
      load_tile(64, 30);
      load_vector(0, 64, 30);
      load_vector(1, 64, 30);
      ready_low_until = edge_count + 600;
      run_job(2);

      // second review, case 1: 64 dense columns, two vectors, r_ready high
      note("second review 1");
      load_all(1, 0, 0);
      run_job(2);

      // DR-5: reload every vector slot and the tile with data that clears bits
      note("DR-5");
      set_cols(8);
      for (int group = 0; group < 64; group++)
        tile_source[group] = {256{1'b1}};
      send_weights(0, 64, 63);
      for (int slot = 0; slot < 4; slot++) begin
        set_ctrl(slot, 1);
        for (int element = 0; element < 512; element++)
          vector_source[element] = 8'h7F;
        send_vector(0, 32, 31);
      end
      run_job(4);
      for (int group = 0; group < 64; group++)
        for (int field = 0; field < 128; field++)
          tile_source[group][2 * field +: 2] = random_code(40) & 2'b01;
      send_weights(0, 64, 63);
      for (int slot = 0; slot < 4; slot++) begin
        set_ctrl(slot, 1);
        make_vector(8, 40);
        for (int element = 0; element < 512; element++)
          vector_source[element] = vector_source[element] & 8'h5A;
        send_vector(0, 32, 31);
      end
      run_job(4);

      // DR-6: each reset alone mid-job, then a status read and a start at once
      note("DR-6");
      load_all(64, 30, 30);
      write_scales(1'b1);
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      start_job(2);
      cycles(320);
      core_reset();
      fork
        check_status();
        start_job(2);
      join
      wait_jobs();
      check_status();

      start_job(2);
      cycles(100);
      axi_reset();
      fork
        check_status();
        reg_write(ADDR_CTRL, 32'h0000_0001);
      join
      wait_jobs();
      check_idle();
      run_job(1);

      // a start written during a core reset is taken after it
      core_reset_begin();
      cycles(4);
      start_job(1);
      reg_read(ADDR_CTRL, ctrl);
      if (ctrl[0] !== 1'b1)
        fail($sformatf("start written during a core reset is not pending (CTRL %h)", ctrl));
      core_reset_end();
      wait_jobs();
      check_idle();
      ready_mode = READY_HIGH;

      // DR-7: AXI reset and CTRL writes in mid-frame
      note("DR-7");
      load_tile(64, 30);
      load_vector(0, 40, 30);
      load_vector(1, 40, 30);
      set_cols(40);
      set_ctrl(3, 1);
      make_vector(40, 30);
      send_vector(0, 160, 159, 1'b0);
      wait_act_beats(100);
      axi_reset();
      wait_streams_idle();
      check_idle();
      set_cols(24);
      set_ctrl(2, 1);
      make_vector(24, 30);
      send_vector(0, 96, 95, 1'b0);
      wait_act_beats(30);
      set_ctrl(0, 1);
      set_cols(10);
      wait_streams_idle();
      check_idle();
      set_cols(24);
      run_job(4);

      // DR-8: a core reset with every stream busy, an AXI reset with a response waiting
      note("DR-8");
      load_all(4, 30, 20);
      set_cols(64);
      make_tile(30);
      send_weights(0, 512, 511, 1'b0);
      set_ctrl(1, 1);
      make_vector(64, 20);
      send_vector(0, 256, 255, 1'b0);
      cycles(40);
      core_reset();
      check_status();
      load_all(4, 30, 20);
      ready_mode = READY_TOGGLE;
      beats_before = result_beats_seen;
      start_job(4);
      wait (result_beats_seen >= beats_before + 6);
      cycles(1);
      core_reset();
      check_status();
      ready_mode = READY_HIGH;
      bready_wait = 8;
      fork
        reg_write(ADDR_ROW_SCALE, 32'h0000_4000, 4'hF, 1'b1);
        begin
          axi_cycles(4);
          axi_reset();
        end
      join
      bready_wait = 0;
      check_reg(ADDR_ROW_SCALE);

      // DR-10: flush boundary, NaN and infinite scales
      note("DR-10");
      load_scaler_table();
      scaler_job(0);
      scaler_job(1);

      // second review, case 2: core reset halfway through a job of ones
      note("second review 2");
      set_cols(64);
      for (int group = 0; group < 512; group++)
        for (int field = 0; field < 128; field++)
          tile_source[group][2 * field +: 2] = 2'b01;
      for (int element = 0; element < 4096; element++)
        vector_source[element] = 8'd1;
      send_weights(0, 512, 511);
      for (int slot = 0; slot < 2; slot++) begin
        set_ctrl(slot, 1);
        send_vector(0, 256, 255);
      end
      write_scales(1'b0);
      start_job(2);
      cycles(135);
      core_reset();
      send_weights(0, 512, 511);
      for (int slot = 0; slot < 2; slot++) begin
        set_ctrl(slot, 1);
        send_vector(0, 256, 255);
      end
      run_job(2);

      // second review, case 3: START at beat 300 of a weight frame, and START during a job
      note("second review 3");
      load_vector(0, 64, 30);
      make_tile(30);
      send_weights(0, 512, 511, 1'b0);
      wait_weight_beats(300);
      start_job(1);
      reg_read(ADDR_CTRL, ctrl);
      reg_read(ADDR_STATUS, status);
      if (w_state == FRAME_OPEN && (ctrl[0] !== 1'b1 || status[STATUS_BUSY] !== 1'b0))
        fail($sformatf("start taken inside a weight frame (CTRL %h, STATUS %h)", ctrl, status));
      wait_streams_idle();
      wait_busy();
      start_job(1);
      wait_jobs();
      check_idle();
      clear_status();

      // second review, case 4: r_ready toggled every cycle and at random
      note("second review 4");
      load_all(4, 30, 30);
      ready_mode = READY_TOGGLE;
      run_job(4);
      ready_mode = READY_RANDOM;
      ready_percent = 35;
      run_job(4);
      ready_mode = READY_HIGH;

      // second review, case 5: flags after a core reset alone and an AXI reset alone
      note("second review 5");
      set_cols(1);
      start_job(1);
      start_job(1);
      wait_jobs();
      set_ctrl(3, 1);
      send_vector(0, 2, 1);
      send_weights(0, 3, 2);
      check_status();
      axi_reset();
      check_status();
      reg_read(ADDR_STATUS, status);
      if (status[11:9] !== 3'b111 || !status[STATUS_DONE])
        fail($sformatf("flags lost by an AXI reset alone: STATUS %h", status));
      core_reset();
      reg_read(ADDR_STATUS, status);
      if (status !== 32'd0)
        fail($sformatf("STATUS after a core reset alone reads %h", status));
    endtask

    // resets: each reset alone and together, at their minimum lengths

    static task automatic apply_reset(input int kind);
      case (kind)
        KIND_CORE: core_reset();
        KIND_AXI:  axi_reset();
        KIND_BOTH: both_resets();
        default: begin
          core_reset_begin();
          cycles(3);
          axi_reset_begin();
          cycles(2);
          core_reset_end();
          cycles(2);
          axi_reset_end();
        end
      endcase
    endtask

    static function automatic string kind_name(input int kind);
      case (kind)
        KIND_CORE: return "core";
        KIND_AXI:  return "AXI";
        KIND_BOTH: return "both";
        default:   return "staggered";
      endcase
    endfunction

    // Waits for a write started in a forked thread to be taken
    static task automatic wait_write_taken(input int accepts_before);
      int waited = 0;
      while (aw_accept_count == accepts_before) begin
        cycles(1);
        if (++waited > 200) begin
          fail("write never taken");
          return;
        end
      end
    endtask

    // A reset `offset` cycles after a START write is taken. The job runs once
    // or not at all, and never in part.
    static task automatic start_sweep_case(input int kind, input int offset);
      job_t job;
      int accepts;
      bit write_done;
      logic [1:0] response;
      longint unsigned accept_edge;
      bit ran;
      int jobs_before;

      set_cols(1);
      set_ctrl(0, 1);
      clear_status();
      jobs_before = jobs_completed;
      job = job_from_registers();
      job.optional = 1'b1;
      accepts = aw_accept_count;
      write_done = 1'b0;
      fork
        begin
          axi_write(ADDR_CTRL, 32'h0000_0001, 4'hF, response, accept_edge);
          write_done = 1'b1;
        end
      join_none
      wait_write_taken(accepts);
      cycles(offset);
      if (kind == KIND_AXI)
        job_queue.push_back(job);
      apply_reset(kind);
      if (kind == KIND_CORE)
        job_queue.push_back(job);
      while (!write_done)
        cycles(1);

      if (kind == KIND_CORE && response !== OKAY)
        fail($sformatf("START write answered %b across a core reset", response));
      if (kind != KIND_CORE && response !== NO_RESPONSE && response !== OKAY)
        fail($sformatf("START write answered %b", response));
      settle_optional(150, jobs_before, ran);
      note($sformatf("start handshake, %0s reset %0d cycles after the write: job %0s", kind_name(kind), offset,
                     ran ? "ran" : "not run"));
      check_idle();
    endtask

    // A reset `offset` cycles after a W1C write of ACT_ERROR is taken
    static task automatic clear_sweep_case(input int kind, input int offset);
      logic [31:0] status_before;
      logic [31:0] status;
      int accepts;
      bit write_done;
      logic [1:0] response;
      longint unsigned accept_edge;

      set_cols(1);
      set_ctrl(3, 1);
      send_vector(0, 1, 0);
      set_ctrl(0, 1);
      cycles(4);
      check_status();
      status_before = expected_status();
      accepts = aw_accept_count;
      write_done = 1'b0;
      fork
        begin
          axi_write(ADDR_STATUS, 32'h0000_0400, 4'hF, response, accept_edge);
          write_done = 1'b1;
        end
      join_none
      wait_write_taken(accepts);
      cycles(offset);
      apply_reset(kind);
      while (!write_done)
        cycles(1);
      cycles(8);

      reg_read(ADDR_STATUS, status);
      if (kind == KIND_AXI) begin
        if ((status & ~32'h400) !== (status_before & ~32'h400))
          fail($sformatf("W1C cut by an AXI reset: STATUS %h, expected %h apart from ACT_ERROR", status, status_before));
        if (status[STATUS_ACT_ERROR])
          fail($sformatf("W1C of ACT_ERROR lost (%0d cycles before the AXI reset)", offset));
        exp_act_error = status[STATUS_ACT_ERROR];
      end else begin
        if (response !== OKAY && kind == KIND_CORE)
          fail($sformatf("STATUS write answered %b across a core reset", response));
        if (status !== expected_status())
          fail($sformatf("STATUS after a %0s reset reads %h, expected %h", kind_name(kind), status, expected_status()));
      end
    endtask

    // A reset at a random point of a job, then a status read and a start in
    // the first cycle after the reset ends
    static task automatic mid_job_case(input int kind);
      int delay = $urandom_range(10, 100);
      set_cols(32);
      set_ctrl(0, 2);
      clear_status();
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      start_job(2);
      cycles(delay);
      apply_reset(kind);
      fork
        check_status();
        start_job(int'(reg_batch) + 1);
      join
      wait_jobs();
      check_idle();
      note($sformatf("%0s reset %0d cycles into a job", kind_name(kind), delay));
      ready_mode = READY_HIGH;
    endtask

    // A reset while both streams carry frames; an AXI reset alone only pauses them
    static task automatic mid_frame_case(input int kind);
      int delay = $urandom_range(3, 200);
      set_cols(64);
      make_tile(30);
      send_weights(0, 512, 511, 1'b0);
      set_ctrl(2, 1);
      make_vector(64, 30);
      send_vector(0, 256, 255, 1'b0);
      cycles(delay);
      apply_reset(kind);
      if (kind == KIND_AXI)
        wait_streams_idle();
      cycles(8);
      check_idle();
      note($sformatf("%0s reset %0d cycles into two frames", kind_name(kind), delay));

      if (kind != KIND_AXI) begin
        set_cols(64);
        send_weights(0, 512, 511);
        set_ctrl(2, 1);
        send_vector(0, 256, 255);
      end
      check_idle();
    endtask

    // A reset while register accesses are in flight
    static task automatic traffic_case(input int kind);
      int delay = $urandom_range(2, 40);
      fork
        begin
          for (int access = 0; access < 12; access++) begin
            logic [11:0] address = ADDR_ROW_SCALE + 12'(4 * $urandom_range(lanes - 1));
            bready_wait = $urandom_range(3);
            rready_wait = $urandom_range(3);
            if ($urandom_range(1))
              reg_write(address, $urandom, 4'hF, 1'b1);
            else
              reg_read_checked(address);
          end
        end
        begin
          cycles(delay);
          apply_reset(kind);
        end
      join
      bready_wait = 0;
      rready_wait = 0;
      cycles(4);
      check_all_registers();
      note($sformatf("%0s reset %0d cycles into register traffic", kind_name(kind), delay));
    endtask

    // Read that tolerates being cut by an AXI reset, checking the value otherwise
    static task automatic reg_read_checked(input logic [11:0] address);
      logic [31:0] data;
      logic [1:0] response;
      longint unsigned accept_edge;
      logic [31:0] expected = shadow_value(address);
      int resets = axi_reset_count;
      axi_read(address, data, response, accept_edge);
      if (response === NO_RESPONSE || axi_reset_count != resets)
        return;
      if (response !== OKAY || data !== expected)
        fail($sformatf("read of %h: %h response %b, expected %h", address, data, response, expected));
    endtask

    static task automatic check_all_registers();
      check_reg(ADDR_CTRL);
      check_reg(ADDR_STATUS);
      check_reg(ADDR_COLS);
      check_reg(ADDR_INFO);
      for (int slot = 0; slot < 4; slot++)
        check_reg(ADDR_VEC_SCALE + 12'(4 * slot));
      for (int row = 0; row < lanes; row++)
        check_reg(ADDR_ROW_SCALE + 12'(4 * row));
    endtask

    // Resets with test_mode high, where each reset follows its pin. scan_en
    // stays low so that a scan-inserted netlist still captures, and test_mode
    // changes only while both synchronizers are released. Ready timing after a
    // test-mode release is not specified, so these releases set no quiet window.
    static task automatic test_mode_case();
      load_all(2, 30, 30);
      run_job(1);
      reg_write(ADDR_ROW_SCALE + 12'd4, 32'h0000_4321);
      reg_write(ADDR_COLS, 32'h0000_0007);
      check_all_registers();

      drive_test_mode = 1'b1;
      cycles(4);
      core_reset_begin();
      cycles(2);
      drive_rst_n = 1'b1;
      cycles(6);
      drive_test_mode = 1'b0;
      cycles(4);
      check_all_registers();

      drive_test_mode = 1'b1;
      cycles(4);
      axi_reset_begin();
      cycles(4);
      drive_axi_rst_n = 1'b1;
      cycles(8);
      drive_test_mode = 1'b0;
      cycles(4);
      check_all_registers();
      note("core and AXI reset with test_mode high");

      load_all(2, 30, 30);
      run_job(2);
    endtask

    static task automatic test_resets();
      ready_mode = READY_HIGH;
      load_all(64, 30, 40);
      write_scales(1'b1);

      for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++)
        for (int offset = 0; offset < 10; offset++)
          start_sweep_case(kind, offset);
      run_job(1);

      for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++)
        for (int offset = 0; offset < 8; offset++)
          clear_sweep_case(kind, offset);

      for (int iteration = 0; iteration < 8; iteration++)
        mid_job_case(iteration % 4);

      // a start in the first cycle after an AXI reset while idle
      axi_reset();
      fork
        check_status();
        start_job(1);
      join
      wait_jobs();
      check_idle();

      for (int iteration = 0; iteration < 4; iteration++)
        mid_frame_case(iteration % 4);

      for (int iteration = 0; iteration < 8; iteration++)
        traffic_case($urandom_range(KIND_STAGGERED));

      test_mode_case();
    endtask

    // frames: early and late last, mid-frame register writes, reloads

    static task automatic test_frames();
      ready_mode = READY_HIGH;
      load_all(4, 30, 25);
      write_scales(1'b1);

      // weight frame with an early last, one with a late last, then a good one
      set_cols(2);
      make_tile(30);
      send_weights(0, 10, 9);
      check_idle();
      clear_status();
      send_weights(0, 19, 18);
      check_idle();
      send_weights(0, 16, 15);
      check_idle();
      clear_status();
      send_weights(0, 1, 0);
      check_idle();
      send_weights(0, 16, 15);
      clear_status();
      set_cols(4);
      run_job(4);

      // the same for activations, into slot 1
      set_cols(2);
      set_ctrl(1, 1);
      make_vector(4, 0);
      send_vector(0, 5, 4);
      check_idle();
      clear_status();
      send_vector(0, 11, 10);
      check_idle();
      send_vector(0, 8, 7);
      check_idle();
      clear_status();
      set_cols(4);
      run_job(4);

      // a late frame followed straight by a good one, on both streams at once
      set_cols(2);
      make_tile(30);
      set_ctrl(2, 1);
      make_vector(2, 30);
      send_weights(0, 20, 19, 1'b0);
      send_vector(0, 9, 8, 1'b0);
      wait_streams_idle();
      send_weights(0, 16, 15, 1'b0);
      send_vector(0, 8, 7, 1'b0);
      wait_streams_idle();
      check_idle();
      clear_status();
      set_cols(2);
      run_job(4);

      // the first beat clears the loaded flag
      send_weights(0, 5, -1);
      check_idle();
      send_weights(5, 11, 15);
      check_idle();

      // COLS and VECTOR written in mid-frame do not touch the open frame
      load_all(20, 30, 30);
      set_cols(6);
      make_tile(30);
      send_weights(0, 48, 47, 1'b0);
      wait_weight_beats(4);
      set_cols(7);
      wait_streams_idle();
      check_idle();
      set_cols(20);
      set_ctrl(2, 1);
      make_vector(20, 30);
      send_vector(0, 80, 79, 1'b0);
      wait_act_beats(5);
      set_ctrl(1, 1);
      set_cols(5);
      wait_streams_idle();
      check_idle();
      set_cols(6);
      run_job(4);

      // reload every slot and the tile with data that clears bits
      set_cols(4);
      for (int group = 0; group < 32; group++)
        tile_source[group] = {256{1'b1}};
      send_weights(0, 32, 31);
      for (int slot = 0; slot < 4; slot++) begin
        set_ctrl(slot, 1);
        for (int element = 0; element < 256; element++)
          vector_source[element] = 8'hFF;
        send_vector(0, 16, 15);
      end
      run_job(4);
      for (int group = 0; group < 32; group++)
        for (int field = 0; field < 128; field++)
          tile_source[group][2 * field +: 2] = random_code(30) & 2'b01;
      send_weights(0, 32, 31);
      for (int slot = 0; slot < 4; slot++) begin
        set_ctrl(slot, 1);
        make_vector(4, 30);
        for (int element = 0; element < 256; element++)
          vector_source[element] = vector_source[element] & 8'($urandom);
        send_vector(0, 16, 15);
      end
      run_job(4);

      // gaps between beats, both streams at once
      stream_gap_percent = 40;
      set_cols(8);
      make_tile(30);
      send_weights(0, 64, 63, 1'b0);
      set_ctrl(3, 1);
      make_vector(8, 30);
      send_vector(0, 32, 31, 1'b0);
      wait_streams_idle();
      for (int slot = 0; slot < 3; slot++)
        load_vector(slot, 8, 30);
      stream_gap_percent = 0;
      check_idle();
      run_job(4);
    endtask

    // axi: registers, strobes, errors, collisions, W1C and refused starts

    static task automatic test_axi();
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [1:0] write_response;
      logic [1:0] read_response;
      longint unsigned write_edge;
      longint unsigned read_edge;
      bit taken;
      logic [11:0] bad_addresses [$];

      // reset values, read as literals
      reg_read(ADDR_CTRL, data);
      if (data !== 32'h0) fail($sformatf("CTRL resets to %h", data));
      reg_read(ADDR_STATUS, data);
      if (data !== 32'h0) fail($sformatf("STATUS resets to %h", data));
      reg_read(ADDR_COLS, data);
      if (data !== 32'h40) fail($sformatf("COLS resets to %h", data));
      reg_read(ADDR_INFO + 12'd2, data);
      if (data !== 32'(lanes)) fail($sformatf("INFO at offset 0x00E reads %h", data));
      for (int slot = 0; slot < 4; slot++) begin
        reg_read(ADDR_VEC_SCALE + 12'(4 * slot), data);
        if (data !== 32'h3F80) fail($sformatf("VEC_SCALE %0d resets to %h", slot, data));
      end
      for (int row = 0; row < lanes; row++) begin
        reg_read(ADDR_ROW_SCALE + 12'(4 * row), data);
        if (data !== 32'h3F80) fail($sformatf("ROW_SCALE %0d resets to %h", row, data));
      end

      // every register with random data and random response delays
      for (int round = 0; round < 2; round++) begin
        bready_wait = $urandom_range(3);
        rready_wait = $urandom_range(3);
        for (int slot = 0; slot < 4; slot++)
          reg_write(ADDR_VEC_SCALE + 12'(4 * slot), $urandom);
        for (int row = 0; row < lanes; row++)
          reg_write(ADDR_ROW_SCALE + 12'(4 * row), $urandom);
        reg_write(ADDR_CTRL, $urandom & 32'hFFFF_FFFE);
        reg_write(ADDR_COLS, 32'($urandom_range(1, 64)));
        check_all_registers();
      end
      bready_wait = 0;
      rready_wait = 0;

      // byte strobes
      for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
        reg_write(ADDR_ROW_SCALE + 12'd12, $urandom, 4'(1 << lane_byte));
        check_reg(ADDR_ROW_SCALE + 12'd12);
        reg_write(ADDR_VEC_SCALE + 12'd4, $urandom, 4'(3 << lane_byte));
        check_reg(ADDR_VEC_SCALE + 12'd4);
      end
      reg_write(ADDR_VEC_SCALE + 12'd8, $urandom, 4'b0000);
      check_reg(ADDR_VEC_SCALE + 12'd8);
      reg_write(ADDR_CTRL, 32'hFFFF_FF3C, 4'b0001);
      check_reg(ADDR_CTRL);
      reg_write(ADDR_CTRL, 32'h0000_0000, 4'b1110);
      check_reg(ADDR_CTRL);
      reg_write(ADDR_COLS, 32'hFFFF_FF25, 4'b0001);
      check_reg(ADDR_COLS);

      // address bits 1 and 0 are ignored
      reg_write(ADDR_ROW_SCALE + 12'd11, 32'h0000_4321);
      check_reg(ADDR_ROW_SCALE + 12'd9);
      check_reg(ADDR_ROW_SCALE + 12'd8);

      // PAUSE is reserved in this revision
      reg_write(ADDR_CTRL, 32'h0000_0100);
      check_reg(ADDR_CTRL);

      // SLVERR: unmapped offsets, INFO, COLS out of range
      bad_addresses = '{12'h010, 12'h014, 12'h020, 12'h03C, 12'h050, 12'h07C, 12'(ADDR_ROW_SCALE + 4 * lanes),
                        12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
      for (int extra = 0; extra < 4; extra++)
        bad_addresses.push_back(12'($urandom_range(12'h0C0, 12'hFFF)));
      foreach (bad_addresses[index]) begin
        reg_write(bad_addresses[index], $urandom);
        reg_read(bad_addresses[index], data);
      end
      reg_write(ADDR_INFO, 32'h0000_0010);
      reg_write(ADDR_COLS, 32'h0000_0000);
      reg_write(ADDR_COLS, 32'h0000_0041);
      reg_write(ADDR_COLS, 32'h0000_007F);
      check_all_registers();

      // a read and a write that meet: the read returns the old value if taken
      // at the same edge or before
      for (int trial = 0; trial < 4; trial++) begin
        logic [11:0] address = ADDR_ROW_SCALE + 12'(4 * trial);
        old_value = shadow_value(address);
        new_value = {16'd0, 16'($urandom)};
        fork
          axi_write(address, new_value, 4'hF, write_response, write_edge);
          axi_read(address, data, read_response, read_edge);
        join
        reg_row_scale[trial] = new_value[15:0];
        if (write_response !== OKAY || read_response !== OKAY)
          fail("read and write at one edge: response not OKAY");
        if (read_edge <= write_edge && data !== old_value)
          fail($sformatf("read taken with or before a write returned %h, expected the old %h", data, old_value));
        if (read_edge > write_edge && data !== new_value)
          fail($sformatf("read taken after a write returned %h, expected %h", data, new_value));
        if (trial == 0 && read_edge != write_edge)
          note("read and write offered together were taken at different edges");
      end
      fork
        reg_write(ADDR_CTRL, 32'h0000_0034);
        check_reg(ADDR_STATUS);
      join
      check_reg(ADDR_CTRL);

      // no write taken while a write response waits, no read while read data waits
      drive_s_axi_awaddr = ADDR_ROW_SCALE;
      drive_s_axi_wdata = 32'h0000_1111;
      drive_s_axi_wstrb = 4'hF;
      drive_s_axi_awvalid = 1'b1;
      drive_s_axi_wvalid = 1'b1;
      drive_s_axi_bready = 1'b0;
      do axi_cycles(1); while (!aw_fire_seen);
      reg_row_scale[0] = 16'h1111;
      drive_s_axi_awaddr = ADDR_ROW_SCALE + 12'd4;
      drive_s_axi_wdata = 32'h0000_2222;
      repeat (6) begin
        axi_cycles(1);
        if (aw_fire_seen)
          fail("second write taken while the first write response waits");
      end
      drive_s_axi_bready = 1'b1;
      do axi_cycles(1); while (!b_fire_seen);
      taken = aw_fire_seen;
      while (!taken) begin
        axi_cycles(1);
        taken = aw_fire_seen;
      end
      drive_s_axi_awvalid = 1'b0;
      drive_s_axi_wvalid = 1'b0;
      reg_row_scale[1] = 16'h2222;
      do axi_cycles(1); while (!b_fire_seen);
      drive_s_axi_bready = 1'b0;

      drive_s_axi_araddr = ADDR_ROW_SCALE;
      drive_s_axi_arvalid = 1'b1;
      drive_s_axi_rready = 1'b0;
      do axi_cycles(1); while (!ar_fire_seen);
      drive_s_axi_araddr = ADDR_ROW_SCALE + 12'd4;
      repeat (6) begin
        axi_cycles(1);
        if (ar_fire_seen)
          fail("second read taken while the first read data waits");
      end
      drive_s_axi_rready = 1'b1;
      do axi_cycles(1); while (!rd_fire_seen);
      if (rd_data_seen !== 32'h0000_1111)
        fail($sformatf("held read returned %h", rd_data_seen));
      taken = ar_fire_seen;
      while (!taken) begin
        axi_cycles(1);
        taken = ar_fire_seen;
      end
      drive_s_axi_arvalid = 1'b0;
      do axi_cycles(1); while (!rd_fire_seen);
      if (rd_data_seen !== 32'h0000_2222)
        fail($sformatf("second held read returned %h", rd_data_seen));
      drive_s_axi_rready = 1'b0;
      check_all_registers();

      // STATUS: every flag set, then cleared one at a time
      load_all(64, 30, 30);
      set_cols(2);
      start_job(1);
      wait_busy();
      start_job(1);
      wait_jobs();
      set_ctrl(3, 1);
      send_vector(0, 3, 2);
      send_weights(0, 2, 1);
      check_idle();
      reg_write(ADDR_STATUS, 32'h0000_0000);
      check_status();
      reg_write(ADDR_STATUS, 32'hFFFF_F1FD);
      check_status();
      reg_write(ADDR_STATUS, 32'h0000_0002);
      check_status();
      reg_write(ADDR_STATUS, 32'h0000_0200);
      check_status();
      reg_write(ADDR_STATUS, 32'h0000_0E00, 4'b0001);
      check_status();
      reg_write(ADDR_STATUS, 32'h0000_0400);
      check_status();
      reg_write(ADDR_STATUS, 32'h0000_0800);
      check_status();

      // START refused while a job runs
      load_tile(64, 30);
      set_ctrl(0, 1);
      start_job(1);
      wait_busy();
      reg_write(ADDR_CTRL, 32'h0000_0001);
      check_reg(ADDR_CTRL);
      wait_jobs();
      check_idle();

      // START pending behind an open frame, refused a second time
      set_cols(1);
      make_tile(30);
      send_weights(0, 3, -1);
      start_job(1);
      reg_read(ADDR_CTRL, data);
      if (data[0] !== 1'b1)
        fail($sformatf("START behind an open frame does not read pending (CTRL %h)", data));
      reg_read(ADDR_STATUS, data);
      if (data[STATUS_BUSY] !== 1'b0)
        fail("job started inside an open frame");
      start_job(1);
      send_weights(3, 5, 7);
      wait_jobs();
      check_idle();
      clear_status();
      check_idle();
    endtask

    // scaler: BF16 cases from the table, and large sums at extreme scales

    static function automatic logic [15:0] extreme_scale();
      logic [15:0] value;
      case ($urandom_range(5))
        0: return 16'($urandom_range(1)) << 15 | 16'h0080;
        1: return 16'($urandom_range(1)) << 15 | 16'h7F7F;
        2: return 16'h0000;
        default: begin
          value[15] = $urandom_range(1);
          value[14:7] = 8'($urandom_range(1, 254));
          value[6:0] = 7'($urandom);
          return value;
        end
      endcase
    endfunction

    static task automatic test_scaler();
      ready_mode = READY_HIGH;
      load_scaler_table();
      for (int index = 0; index < int'(scaler_table[0]); index++)
        scaler_job(index);

      // large sums: rows of all +1, all -1, mixed and random against extreme vectors
      set_cols(64);
      for (int group = 0; group < 512; group++)
        for (int row = 0; row < 16; row++)
          for (int column = 0; column < 8; column++) begin
            logic [1:0] code;
            case (row % 4)
              0: code = 2'b01;
              1: code = 2'b11;
              2: code = group < 256 ? 2'b01 : 2'b11;
              default: code = random_code(20);
            endcase
            tile_source[group][16 * row + 2 * column +: 2] = code;
          end
      send_weights(0, 512, 511);
      for (int slot = 0; slot < 4; slot++) begin
        set_ctrl(slot, 1);
        make_vector(64, slot == 3 ? 50 : 0);
        for (int element = 0; element < 4096; element++)
          if (slot == 0)
            vector_source[element] = 8'h7F;
          else if (slot == 1)
            vector_source[element] = 8'h80;
        send_vector(0, 256, 255);
      end
      for (int round = 0; round < 3; round++) begin
        for (int row = 0; row < lanes; row++)
          reg_write(ADDR_ROW_SCALE + 12'(4 * row), {16'd0, extreme_scale()});
        for (int slot = 0; slot < 4; slot++)
          reg_write(ADDR_VEC_SCALE + 12'(4 * slot), {16'd0, round == 0 ? 16'h3380 : extreme_scale()});
        run_job(4);
      end

      // wide jobs: large sums whose products lie next to a rounding boundary
      if (scaler_table[scaler_wide_base()] == 0 || scaler_table[scaler_wide_base()] > 8)
        fail("tests/cases/scaler_cases.hex has no wide jobs");
      scaler_wide_vector();
      for (int slot = 0; slot < 4; slot++) begin
        set_ctrl(slot, 1);
        send_vector(0, 256, 255);
      end
      for (int index = 0; index < int'(scaler_table[scaler_wide_base()]); index++)
        scaler_wide_job(index);
    endtask

    // backpressure: r_ready low for long stretches and at random

    static task automatic test_backpressure();
      load_all(16, 30, 30);
      write_scales(1'b1);

      ready_mode = READY_HIGH;
      ready_low_until = edge_count + 300;
      run_job(4);
      for (int percent = 10; percent <= 90; percent += 40) begin
        ready_mode = READY_RANDOM;
        ready_percent = percent;
        run_job(4);
      end
      ready_mode = READY_TOGGLE;
      run_job(3);

      // low in the middle of the results
      ready_mode = READY_LOW;
      start_job(4);
      cycles(400);
      ready_mode = READY_HIGH;
      wait_jobs();
      check_status();

      // short tiles with batch 4, dense and sparse
      for (int cols = 1; cols <= 2; cols++)
        for (int zero_percent = 0; zero_percent <= 50; zero_percent += 50) begin
          load_all(cols, 30, zero_percent);
          ready_mode = READY_HIGH;
          run_job(4);
          ready_mode = READY_RANDOM;
          ready_percent = 40;
          run_job(4);
          ready_mode = READY_TOGGLE;
          run_job(4);
        end

      // full tile, batch 2, r_ready low for 600 cycles
      ready_mode = READY_HIGH;
      load_tile(64, 30);
      load_vector(0, 64, 30);
      load_vector(1, 64, 50);
      ready_low_until = edge_count + 600;
      run_job(2);
    endtask

    // mixed: random loads, jobs, receivers and resets

    static task automatic test_mixed();
      load_all(8, 30, 30);
      write_scales(1'b1);
      for (int step = 0; step < 24; step++) begin
        int choice = $urandom_range(11);
        stream_gap_percent = $urandom_range(1) ? 0 : 25;
        case ($urandom_range(2))
          0: ready_mode = READY_HIGH;
          1: begin
            ready_mode = READY_RANDOM;
            ready_percent = $urandom_range(20, 95);
          end
          default: ready_mode = READY_TOGGLE;
        endcase

        if (choice <= 1) begin
          load_tile($urandom_range(1, 64), $urandom_range(10, 60));
        end else if (choice <= 3) begin
          load_vector($urandom_range(3), $urandom_range(1, 64), $urandom_range(0, 100));
        end else if (choice == 4) begin
          write_scales(1'b1);
        end else if (choice <= 9) begin
          int batch = $urandom_range(1, 4);
          int cols = known_cols(batch);
          if (cols == 0) begin
            load_all(4, 30, 30);
            cols = 4;
          end
          set_cols($urandom_range(1, cols));
          run_job(batch);
        end else begin
          int batch = $urandom_range(1, 4);
          int cols = known_cols(batch);
          if (cols != 0) begin
            set_cols(cols);
            start_job(batch);
            cycles($urandom_range(5, 300));
            apply_reset($urandom_range(KIND_STAGGERED));
            wait_jobs();
            check_idle();
          end
        end
      end
      stream_gap_percent = 0;
      check_all_registers();
    endtask


  endclass

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bench::note($sformatf("seed %0d", seed));

    bench::power_up();

    case (test_name)
      "workload":     bench::test_workload();
      "review":       bench::test_review();
      "resets":       bench::test_resets();
      "frames":       bench::test_frames();
      "axi":          bench::test_axi();
      "scaler":       bench::test_scaler();
      "backpressure": bench::test_backpressure();
      "mixed":        bench::test_mixed();
      default:        bench::fail($sformatf("no test named %0s", test_name));
    endcase

    bench::wait_streams_idle();
    if (job_queue.size() != 0 || expected_beats.size() != 0)
      bench::fail($sformatf("run ended with %0d jobs and %0d result beats still expected", job_queue.size(),
                     expected_beats.size()));
    bench::cycles(4);
    bench::note($sformatf("%0d jobs, %0d result beats, %0d clk edges", jobs_completed, result_beats_seen, edge_count));
    if (errors != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule

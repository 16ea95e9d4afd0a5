// ============================================================
// lku_tb.sv  Self-checking top-level testbench of lku
// ============================================================
`timescale 1ns/1ps

module lku_tb;

  import lku_tb_pkg::*;
  import lku_stimulus_pkg::*;

  // ============================================================
  // Limits
  // ============================================================
  localparam int     RESET_CYCLES     = 16;
  localparam int     RESET_END_CYCLES = 32;
  localparam int     WATCHDOG_CYCLES  = 20000;
  localparam longint CYCLE_LIMIT      = 300000;
  localparam int     DRAIN_CYCLES     = 40000;

  localparam int WORKLOAD_ROWS   = 2048;
  localparam int PEAK_FIRST_ROW  = 512;
  localparam int PEAK_LAST_ROW   = 1792;
  localparam int CHAIN_FIRST_ROW = 512;
  localparam int IDLE_CYCLES     = 2000;
  localparam int STALL_CYCLES    = 1200;
  localparam int FULL_CHECK      = 300;

  // +throttle_rows, the rate check's bad input
  localparam int THROTTLE_START_CYCLES = 400;

  // first row sum of an idle engine, in cycles
  localparam int TILE_INPUT_CYCLES = 6;    // s_axis to the input register of tile 0
  localparam int TILE_START_CYCLES = 3;    // descriptor, registered enable, period start
  localparam int TILE_PERIOD       = 128;
  localparam int TERM_PUSH [8]     = '{337, 349, 356, 364, 371, 379, 382, 386};
  localparam int TERM_OUT_CYCLES   = 7;    // term register, spine stage, collector

  // windows dealt to free tiles, offered this many cycles into a period of the tile that took the window before
  localparam int WINDOW_A_OFFER = 32;     // the second challenge period of tile 0
  localparam int WINDOW_B_OFFER = 64;     // the first period of window A on tile 0
  localparam int WINDOW_C_OFFER = 64;     // the first period of window B on tile 1

  // full-rate jobs with one host pause in the row phase
  localparam int PAUSED_ROWS_BEFORE = 200;
  localparam int PAUSED_ROWS_AFTER  = 120;
  localparam int PAUSE_FIRST        = 60;
  localparam int PAUSE_LAST         = 360;
  localparam int PAUSE_STEP         = 60;

  // window multiply count
  localparam real WINDOW_MULTIPLIES = 341.0;
  localparam real WINDOW_ROWS       = 8.0;
  localparam real TILES             = 8.0;

  // ============================================================
  // Run
  // ============================================================
  real         period_ns = 1.0;
  string       test_name = "workload";
  int unsigned seed      = 1;
  string       run_name  = "test=workload";
  int          throttle_rows = 0;

  // ============================================================
  // Device under test
  // ============================================================
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic [127:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic [340:0] scan_out;

  lku dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  lku_reference reference;

  // clock generator
  realtime rise_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    reference = new();
    forever begin
      #(period_ns / 2.0);
      if (!clk) begin
        rise_time = $realtime;
      end
      clk = ~clk;
    end
  end

  // ============================================================
  // Monitor
  // ============================================================
  longint       cycle             = 0;
  longint       progress_cycle    = 0;
  int unsigned  input_beats       = 0;
  int unsigned  output_beats      = 0;
  logic         powered_up        = 1'b0;
  logic         in_reset          = 1'b0;
  int           reset_high_edges  = 0;
  int           longest_reset_end = 0;
  logic         output_waiting    = 1'b0;
  logic [128:0] waiting_beat      = '0;

  // workload measurement
  int unsigned row_sum_beats       = 0;
  longint      peak_start_cycle    = 0;
  longint      peak_end_cycle      = 0;
  realtime     peak_start_time     = 0.0;
  realtime     peak_end_time       = 0.0;
  logic [3:0]  status_multipliers  = '0;

  // first row sum from idle
  int          first_sum_rows        = 0;
  longint      first_challenge_cycle = -1;

  // first row sums of windows dealt to idle tiles
  int unsigned row_beats             = 0;
  int unsigned watched_row [2]       = '{0, 0};
  longint      watched_row_cycle [2] = '{-1, -1};
  int unsigned watched_sum [2]       = '{0, 0};
  int          watched_column [2]    = '{0, 0};
  longint      challenge_cycle       = -1;

  // rate of one job
  int unsigned status_beats    = 0;
  logic        probing         = 1'b0;
  int unsigned probe_rows      = 0;
  int unsigned probe_row_sums  = 0;
  longint      probe_row_start = 0;
  longint      probe_row_end   = 0;
  longint      probe_sum_start = 0;
  longint      probe_sum_end   = 0;
  int unsigned probe_last_row  = 0;

  // the step under way, named in a failure where it is not empty
  string       bench_step = "";

  task automatic fail(input string text);
    if (bench_step != "") begin
      text = {bench_step, ": ", text};
    end
    $display("BENCH FAIL %s: %s", run_name, text);
    $error("%s", text);
    $finish;
  endtask

  task automatic check_output_hold();
    if (output_waiting && !(m_axis_tvalid && {m_axis_tlast, m_axis_tdata} === waiting_beat)) begin
      fail($sformatf("beat %0d: waiting beat %032h tlast %0b was changed or withdrawn without a reset",
                     output_beats + 1, waiting_beat[127:0], waiting_beat[128]));
    end

    output_waiting = m_axis_tvalid && !m_axis_tready;
    waiting_beat = {m_axis_tlast, m_axis_tdata};
  endtask

  task automatic check_output_beat();
    logic [128:0] got;
    logic [128:0] expected;

    if (!(m_axis_tvalid && m_axis_tready)) begin
      return;
    end

    output_beats++;
    progress_cycle = cycle;
    got = {m_axis_tlast, m_axis_tdata};
    if (reference.expected.size() == 0) begin
      fail($sformatf("beat %0d: expected no beat, got %032h tlast %0b", output_beats, got[127:0], got[128]));
      return;
    end

    expected = reference.expected.pop_front();
    if (got !== expected) begin
      fail($sformatf("beat %0d: expected %032h tlast %0b, got %032h tlast %0b", output_beats,
                     expected[127:0], expected[128], got[127:0], got[128]));
    end

    // workload figures
    if (got[127:124] == BEAT_ROW_SUM) begin
      row_sum_beats++;
      check_window_sum();
      if (row_sum_beats == PEAK_FIRST_ROW) begin
        peak_start_cycle = cycle;
        peak_start_time = $realtime;
      end
      if (row_sum_beats == PEAK_LAST_ROW) begin
        peak_end_cycle = cycle;
        peak_end_time = $realtime;
      end
    end
    if (got[127:124] == BEAT_STATUS) begin
      status_multipliers = got[15:12];
      status_beats++;
    end

    // rate probe
    if (probing && got[127:124] == BEAT_ROW_SUM) begin
      probe_row_sums++;
      if (probe_row_sums == CHAIN_FIRST_ROW) begin
        probe_sum_start = cycle;
      end
      if (probe_row_sums == probe_last_row) begin
        probe_sum_end = cycle;
      end
    end
  endtask

  // From an idle engine just out of reset, tile 0 takes the first challenge at the next period boundary, spends
  // one period on each challenge and then starts the window. The window leaves once its last real term is pushed,
  // at a fixed time of the schedule.
  task automatic check_first_sum();
    longint expected;

    if (first_sum_rows == 0 || !m_axis_tvalid) begin
      return;
    end

    expected = first_challenge_cycle + TILE_INPUT_CYCLES + TILE_START_CYCLES + 2 * TILE_PERIOD
               + TERM_PUSH[first_sum_rows - 1] + TERM_OUT_CYCLES;
    if (first_challenge_cycle < 0 || m_axis_tdata[127:124] != BEAT_ROW_SUM || cycle != expected) begin
      fail($sformatf("first ROW_SUM of a window of %0d rows from idle: kind %0h at cycle %0d, expected at %0d",
                     first_sum_rows, m_axis_tdata[127:124], cycle, expected));
    end
    first_sum_rows = 0;
  endtask

  // A window whose last row is taken in cycle r starts in an idle tile of column 0 at r + 9 and sends its terms once
  // the last is pushed, as the first window after the challenges does. A tile of column c is c spine stages
  // further out, so both its rows and its terms take c cycles more.
  task automatic check_window_sum();
    longint expected;

    foreach (watched_sum[watch]) begin
      if (watched_sum[watch] != 0 && row_sum_beats == watched_sum[watch]) begin
        expected = watched_row_cycle[watch] + TILE_INPUT_CYCLES + TILE_START_CYCLES + TERM_PUSH[7] + TERM_OUT_CYCLES
                   + 2 * watched_column[watch];
        if (watched_row_cycle[watch] < 0 || cycle != expected) begin
          fail($sformatf("ROW_SUM %0d, first of a window on an idle tile of column %0d: at cycle %0d, expected at %0d",
                         watched_sum[watch], watched_column[watch], cycle, expected));
        end
        watched_sum[watch] = 0;
      end
    end
  endtask

  task automatic take_input_beat();
    if (!(s_axis_tvalid && s_axis_tready)) begin
      return;
    end

    input_beats++;
    progress_cycle = cycle;
    if (challenge_cycle < 0
        && (s_axis_tdata[127:124] == KIND_CHAL_Z || s_axis_tdata[127:124] == KIND_CHAL_ALPHA)) begin
      challenge_cycle = cycle;
    end
    if (s_axis_tdata[127:124] == KIND_ROW) begin
      row_beats++;
      foreach (watched_row[watch]) begin
        if (row_beats == watched_row[watch]) begin
          watched_row_cycle[watch] = cycle;
        end
      end
    end
    if (probing && s_axis_tdata[127:124] == KIND_ROW) begin
      probe_rows++;
      if (probe_rows == CHAIN_FIRST_ROW) begin
        probe_row_start = cycle;
      end
      if (probe_rows == probe_last_row) begin
        probe_row_end = cycle;
      end
    end
    if (first_sum_rows != 0 && first_challenge_cycle < 0
        && (s_axis_tdata[127:124] == KIND_CHAL_Z || s_axis_tdata[127:124] == KIND_CHAL_ALPHA)) begin
      first_challenge_cycle = cycle;
    end
    reference.accept(s_axis_tdata);
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      if (!in_reset) begin
        // A transfer at the edge that first samples the reset is still a transfer. The input beat taken there
        // is abandoned with the rest of the job.
        if (powered_up) begin
          check_output_beat();
          if (s_axis_tvalid && s_axis_tready) begin
            input_beats++;
          end
        end
        in_reset = 1'b1;
        output_waiting = 1'b0;
        reference.clear();
      end else if (powered_up && (s_axis_tready || m_axis_tvalid)) begin
        fail($sformatf("cycle %0d: s_axis_tready %0b, m_axis_tvalid %0b with rst_n low", cycle, s_axis_tready,
                       m_axis_tvalid));
      end
      reset_high_edges = 0;
      progress_cycle = cycle;
    end else if (in_reset) begin
      reset_high_edges++;
      progress_cycle = cycle;
      if (m_axis_tvalid) begin
        fail($sformatf("cycle %0d: m_axis_tvalid high before the internal reset ended", cycle));
      end
      if (s_axis_tready) begin
        in_reset = 1'b0;
        powered_up = 1'b1;
        if (reset_high_edges > longest_reset_end) begin
          longest_reset_end = reset_high_edges;
        end
        take_input_beat();
      end else if (reset_high_edges > RESET_END_CYCLES + 1) begin
        // s_axis_tready may rise one registered edge after the internal reset ends.
        fail($sformatf("cycle %0d: s_axis_tready still low %0d cycles after rst_n rose", cycle,
                       reset_high_edges));
      end
    end else begin
      check_output_hold();
      check_first_sum();
      check_output_beat();
      take_input_beat();
      if (cycle - progress_cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("cycle %0d: no transfer on either stream for %0d cycles", cycle, WATCHDOG_CYCLES));
      end
    end

    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("run exceeded %0d cycles", CYCLE_LIMIT));
    end
  end

  // Both handshake outputs must change only just after a rising edge of clk, which in a simulation without delays
  // is the time of the edge. A change at any other time, such as one that follows rst_n in mid-cycle, can fall in
  // the setup window of the host's flops.
  always @(s_axis_tready or m_axis_tvalid) begin
    if (powered_up && $realtime != rise_time) begin
      fail($sformatf("s_axis_tready %0b, m_axis_tvalid %0b changed at %0.3f ns, %0.3f ns after a rising edge of %s",
                     s_axis_tready, m_axis_tvalid, $realtime, $realtime - rise_time,
                     rst_n ? "clk" : "clk, with rst_n low"));
    end
  end

  // ============================================================
  // Stimulus
  // ============================================================
  lku_stimulus stimulus;
  int          ready_percent = 100;
  logic        offering      = 1'b0;
  logic        drop_offer    = 1'b0;
  int unsigned offered_beats = 0;
  logic        stop_traffic  = 1'b0;
  logic        traffic_done  = 1'b1;

  always @(negedge clk) begin
    if (ready_percent >= 100) begin
      m_axis_tready = 1'b1;
    end else if (ready_percent <= 0) begin
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = $urandom_range(99, 0) < ready_percent;
    end
  end

  // input driver
  always @(negedge clk) begin
    if (offering && (input_beats != offered_beats || drop_offer)) begin
      offering = 1'b0;
    end
    drop_offer = 1'b0;

    if (!offering && stimulus.queue.size() != 0) begin
      if (stimulus.queue[0].gap != 0) begin
        stimulus.queue[0].gap = stimulus.queue[0].gap - 1;
      end else begin
        s_axis_tdata = stimulus.queue[0].packet;
        s_axis_tlast = 1'($urandom_range(1, 0));
        s_axis_tvalid = 1'b1;
        offering = 1'b1;
        offered_beats = input_beats;
        void'(stimulus.queue.pop_front());
      end
    end

    if (!offering) begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = stimulus.random_word();
    end
  end

  function automatic void flush_stimulus();
    stimulus.queue.delete();
    drop_offer = 1'b1;
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_sent();
    while (stimulus.queue.size() != 0 || offering) begin
      @(negedge clk);
    end
  endtask

  // The engine must be idle with its tile pointer at 0, and the job sent without gaps into a ready m_axis.
  function automatic void expect_first_sum(input int rows);
    first_sum_rows = rows < 8 ? rows : 8;
    first_challenge_cycle = -1;
  endfunction

  // ============================================================
  // Run control
  // ============================================================
  task automatic check_intent();
    if (reference.status_flags.size() != stimulus.intended_flags.size()) begin
      fail($sformatf("stimulus closed %0d jobs but meant %0d", reference.status_flags.size(),
                     stimulus.intended_flags.size()));
    end

    foreach (stimulus.intended_flags[job]) begin
      if (reference.status_flags[job] != stimulus.intended_flags[job]) begin
        fail($sformatf("stimulus job %0d: flags %02h, meant %02h", job, reference.status_flags[job],
                       stimulus.intended_flags[job]));
      end
      if (stimulus.intended_zero_sum[job] >= 0
          && int'(reference.status_zero_sum[job]) != stimulus.intended_zero_sum[job]) begin
        fail($sformatf("stimulus job %0d: zero sum %0b, meant %0d", job, reference.status_zero_sum[job],
                       stimulus.intended_zero_sum[job]));
      end
    end

    reference.status_flags.delete();
    reference.status_zero_sum.delete();
    stimulus.forget_intents();
  endtask

  task automatic drain();
    int waited;

    waited = 0;
    while (stimulus.queue.size() != 0 || offering || reference.expected.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_CYCLES) begin
        fail($sformatf("%0d packets unsent and %0d beats owed after %0d cycles", stimulus.queue.size(),
                       reference.expected.size(), DRAIN_CYCLES));
      end
    end
    check_intent();
  endtask

  // rst_n falls offset_ns after a falling edge and is sampled low at exactly RESET_CYCLES rising edges.
  task automatic reset_pulse(input real offset_ns);
    @(negedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    stop_traffic = 1'b1;
    flush_stimulus();
    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_reset_end();
    while (in_reset || !traffic_done) begin
      @(negedge clk);
    end
    stop_traffic = 1'b0;
    stimulus.forget_intents();
  endtask

  task automatic reset_engine(input real offset_ns);
    reset_pulse(offset_ns);
    wait_reset_end();
  endtask

  task automatic finish_run();
    drain();
    ready_percent = 100;
    wait_cycles(200);
    if (reference.expected.size() != 0) begin
      fail($sformatf("%0d beats still owed at the end", reference.expected.size()));
    end
    $display("%0d input and %0d output beats checked in %0d cycles", input_beats, output_beats, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // ============================================================
  // Workload
  // ============================================================
  task automatic test_workload();
    real cycles_per_row;
    real peak_rows_per_cycle;
    real issue_share;

    stimulus.gap_percent = 0;
    ready_percent = 100;

    stimulus.open_job(WORKLOAD_ROWS, 256, 3);
    stimulus.send_challenges(1'b0);
    stimulus.send_rows(WORKLOAD_ROWS);
    stimulus.send_table();
    stimulus.intend('0, 1);
    if (throttle_rows > 0) begin
      stimulus.throttle_rows(throttle_rows, THROTTLE_START_CYCLES);
    end
    drain();

    // The peak window spans 20 rounds of 64 rows once the tiles are full, so it holds whole periods of the
    // pattern in which rows are taken. The job's first windows leave early and would flatter a whole-job span.
    cycles_per_row = real'(peak_end_cycle - peak_start_cycle) / real'(PEAK_LAST_ROW - PEAK_FIRST_ROW);
    $display("FIGURE cycles_per_row %0.4f", cycles_per_row);
    $display("FIGURE tile_multipliers %0d", status_multipliers);
    $display("FIGURE peak_start_ns %0.3f", peak_start_time);
    $display("FIGURE peak_end_ns %0.3f", peak_end_time);

    // Derived from the row rate in the peak window and the schedule's multiply count, not measured inside the design.
    peak_rows_per_cycle = 1.0 / cycles_per_row;
    issue_share = WINDOW_MULTIPLIES / WINDOW_ROWS * peak_rows_per_cycle / (TILES * real'(status_multipliers));
    $display("FIGURE multiplier_issue_share %0.4f", issue_share);

    if (status_multipliers == 0 || cycles_per_row * real'(status_multipliers) > 6.0) begin
      fail($sformatf("cycles per row %0.4f times %0d multipliers is over 6.0", cycles_per_row, status_multipliers));
    end
  endtask

  // ============================================================
  // Idle
  // ============================================================
  task automatic test_idle();
    realtime idle_start;
    realtime idle_end;

    stimulus.gap_percent = 0;
    ready_percent = 100;

    stimulus.open_job(40, 24, 3);
    stimulus.send_challenges(1'b1);
    wait_sent();
    wait_cycles(100);

    idle_start = $realtime;
    wait_cycles(IDLE_CYCLES);
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);

    wait_cycles(100);
    stimulus.send_rows(40);
    stimulus.send_table();
    stimulus.intend('0, 1);
    drain();
  endtask

  // ============================================================
  // Back-pressure
  // ============================================================
  task automatic test_backpressure();
    int unsigned held;
    int unsigned start;

    // random gaps and ready
    for (int job = 0; job < 3; job++) begin
      stimulus.gap_percent = $urandom_range(60, 10);
      stimulus.gap_limit = $urandom_range(8, 1);
      ready_percent = $urandom_range(90, 20);
      stimulus.random_job(300, 64, 3);
      wait_sent();
    end
    drain();

    // long stall, full input rate
    stimulus.gap_percent = 0;
    ready_percent = 100;
    start = input_beats;
    stimulus.clean_job(2000, 256, '0);
    while (input_beats < start + 100) begin
      @(negedge clk);
    end

    ready_percent = 0;
    wait_cycles(STALL_CYCLES);
    held = input_beats;
    wait_cycles(FULL_CHECK);
    if (stimulus.queue.size() == 0) begin
      fail("stimulus ran out of packets during the m_axis stall");
    end
    if (input_beats != held) begin
      fail($sformatf("s_axis took %0d beats in the last %0d cycles of a %0d-cycle m_axis stall",
                     input_beats - held, FULL_CHECK, STALL_CYCLES + FULL_CHECK));
    end
    $display("m_axis stall: %0d beats taken before s_axis_tready stayed low", held - start);

    ready_percent = 60;
    drain();

    // short stalls and gaps
    for (int job = 0; job < 4; job++) begin
      stimulus.gap_percent = $urandom_range(50, 0);
      stimulus.gap_limit = $urandom_range(20, 1);
      ready_percent = $urandom_range(100, 5);
      stimulus.random_job(200, 256, 2);
      wait_sent();
    end
  endtask

  // ============================================================
  // Resets
  // ============================================================
  task automatic start_random_traffic();
    traffic_done = 1'b0;
    fork
      begin
        while (!stop_traffic) begin
          if (stimulus.queue.size() < 40) begin
            stimulus.gap_percent = $urandom_range(40, 0);
            stimulus.gap_limit = $urandom_range(6, 1);
            ready_percent = $urandom_range(100, 30);
            stimulus.random_job(150, 64, 5);
          end
          @(negedge clk);
        end
        traffic_done = 1'b1;
      end
    join_none
  endtask

  task automatic checked_job();
    stimulus.gap_percent = 10;
    stimulus.gap_limit = 3;
    ready_percent = 80;
    stimulus.clean_job($urandom_range(40, 1), $urandom_range(40, 1), '0);
    drain();
  endtask

  // Keeps rst_n from falling on a rising clock edge.
  function automatic real reset_offset();
    int percent;

    percent = $urandom_range(80, 5);
    if (percent > 40) begin
      percent = percent + 15;
    end
    return period_ns * real'(percent) / 100.0;
  endfunction

  // rst_n falls offset_ns after a rising edge, in a cycle with a row offered into a ready s_axis and a ROW_SUM
  // waiting for a ready m_axis. Both ports must hold until the next edge, which transfers on both streams, and
  // fall just after it. The stimulus is flushed only after that edge so that the row stays offered.
  task automatic mid_cycle_reset(input real offset_ns);
    int unsigned outputs_before;
    int waited;

    stimulus.gap_percent = 0;
    ready_percent = 100;
    stimulus.clean_job(600, 32, '0);
    waited = 0;
    forever begin
      @(posedge clk);
      #(offset_ns);
      if (s_axis_tvalid && s_axis_tready && m_axis_tvalid && m_axis_tready
          && s_axis_tdata[127:124] == KIND_ROW && m_axis_tdata[127:124] == BEAT_ROW_SUM) begin
        break;
      end
      waited++;
      if (waited > WATCHDOG_CYCLES) begin
        fail($sformatf("no cycle with a transfer due on both streams after %0d cycles", WATCHDOG_CYCLES));
      end
    end

    outputs_before = output_beats;
    rst_n = 1'b0;
    stop_traffic = 1'b1;
    @(posedge clk);
    if (!(s_axis_tready && m_axis_tvalid)) begin
      fail($sformatf("rst_n fell %0.3f ns after an edge: s_axis_tready %0b, m_axis_tvalid %0b at the next, both were 1",
                     offset_ns, s_axis_tready, m_axis_tvalid));
    end

    @(negedge clk);
    flush_stimulus();
    if (output_beats != outputs_before + 1) begin
      fail($sformatf("rst_n fell %0.3f ns after an edge: %0d output beats counted at the next, 1 expected",
                     offset_ns, output_beats - outputs_before));
    end
    if (s_axis_tready || m_axis_tvalid) begin
      fail($sformatf("rst_n fell %0.3f ns after an edge: s_axis_tready %0b, m_axis_tvalid %0b after the next",
                     offset_ns, s_axis_tready, m_axis_tvalid));
    end

    repeat (RESET_CYCLES - 1) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    wait_reset_end();
  endtask

  task automatic test_resets();
    int unsigned start;
    int waited;

    // rst_n falling in mid-cycle
    mid_cycle_reset(0.30 * period_ns);
    checked_job();
    mid_cycle_reset(0.99 * period_ns);
    checked_job();

    // alone, engine idle
    checked_job();
    reset_engine(0.0);
    checked_job();

    // mid row phase
    stimulus.gap_percent = 20;
    stimulus.gap_limit = 2;
    ready_percent = 70;
    start = input_beats;
    stimulus.clean_job(600, 32, '0);
    while (input_beats < start + 200) begin
      @(negedge clk);
    end
    reset_engine(0.0);
    checked_job();

    // mid table phase
    stimulus.gap_percent = 0;
    ready_percent = 90;
    stimulus.clean_job(100, 256, '0);
    while (!(reference.phase == lku_reference::PHASE_TABLE && reference.table_left < 200)) begin
      @(negedge clk);
    end
    reset_engine(0.0);
    checked_job();

    // during a long m_axis stall
    stimulus.gap_percent = 0;
    ready_percent = 0;
    stimulus.clean_job(1000, 64, '0);
    waited = 0;
    while (!output_waiting) begin
      @(negedge clk);
      waited++;
      if (waited > WATCHDOG_CYCLES) begin
        fail($sformatf("no output beat after %0d cycles", WATCHDOG_CYCLES));
      end
    end
    wait_cycles(STALL_CYCLES);
    reset_engine(0.0);
    ready_percent = 100;
    wait_cycles(100);
    checked_job();

    // random start states
    for (int trial = 0; trial < 3; trial++) begin
      start_random_traffic();
      wait_cycles($urandom_range(3000, 50));
      reset_engine(reset_offset());
      checked_job();
    end

    // beat offered across reset end
    start_random_traffic();
    wait_cycles($urandom_range(500, 20));
    offered_reset();
    drain();

    // back-to-back resets
    start_random_traffic();
    wait_cycles($urandom_range(500, 20));
    reset_engine(reset_offset());
    reset_engine(0.0);
    checked_job();
    reset_pulse(0.0);
    wait_cycles(2);
    reset_pulse(reset_offset());
    wait_reset_end();
    checked_job();

    $display("longest internal reset: s_axis_tready high %0d edges after rst_n rose", longest_reset_end);
  endtask

  // The job's first packet is offered from the last reset cycle on and must be taken once s_axis_tready rises.
  task automatic offered_reset();
    @(negedge clk);
    rst_n = 1'b0;
    stop_traffic = 1'b1;
    flush_stimulus();
    repeat (RESET_CYCLES - 1) begin
      @(posedge clk);
    end
    if (!traffic_done) begin
      fail("random traffic did not stop");
    end

    stop_traffic = 1'b0;
    stimulus.forget_intents();
    stimulus.gap_percent = 0;
    ready_percent = 100;
    stimulus.clean_job($urandom_range(30, 1), $urandom_range(30, 1), '0);
    @(posedge clk);
    if (!s_axis_tvalid) begin
      fail("JOB not offered in the last reset cycle");
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ============================================================
  // Errors
  // ============================================================
  task automatic test_errors();
    stimulus.gap_percent = 10;
    stimulus.gap_limit = 3;
    ready_percent = 90;

    stimulus.value_faults();
    drain();
    stimulus.kind_faults();
    drain();
    stimulus.early_faults();
    drain();
    stimulus.order_faults();
    drain();
    stimulus.zero_faults();
    drain();
    stimulus.last_beat_faults();
    drain();
    stimulus.idle_faults();
  endtask

  // ============================================================
  // Windows
  // ============================================================
  // The challenges of a job on an idle engine free every tile at phase 0 of its second challenge period. At the
  // dealer a tile of column c frees 2c cycles after those of column 0, and the two tiles of a column free together
  // and queue in tile order, so the tiles are then free from the oldest in the order 0 to 7. Window A goes to tile 0
  // and starts there after both challenge periods. Tile 0 frees A's entries at phase 49 and becomes the newest free
  // tile while A is still in flight. Window B, offered after that, must go to tile 1 and start at once, and must not
  // wait for the next period of tile 0. Tile 1 then frees B's entries at phase 49 of B, so window C, offered after
  // that, must go to tile 2 in column 1, now the oldest free tile, and start there at once. Every window is offered
  // well after the tiles become free, so that the order of freeing and not the cycle of it decides.
  task automatic idle_tile_window();
    int unsigned rows_before;
    int unsigned sums_before;
    longint      start_a;
    longint      start_b;

    // every tile idle
    stimulus.gap_percent = 0;
    ready_percent = 100;
    wait_cycles(2 * TILE_PERIOD);
    rows_before = row_beats;
    sums_before = row_sum_beats;
    challenge_cycle = -1;
    stimulus.open_job(24, 16, 3);
    stimulus.send_challenges(1'($urandom_range(1, 0)));
    wait_sent();

    // window A to tile 0
    start_a = challenge_cycle + TILE_INPUT_CYCLES + TILE_START_CYCLES + 2 * TILE_PERIOD;
    while (cycle < start_a - TILE_PERIOD + WINDOW_A_OFFER) begin
      @(negedge clk);
    end
    stimulus.send_rows(8);

    // window B to tile 1
    while (cycle < start_a + WINDOW_B_OFFER) begin
      @(negedge clk);
    end
    watched_row[0] = rows_before + 16;
    watched_row_cycle[0] = -1;
    watched_sum[0] = sums_before + 9;
    watched_column[0] = 0;
    stimulus.send_rows(8);
    wait_sent();

    // window C to tile 2
    start_b = watched_row_cycle[0] + TILE_INPUT_CYCLES + TILE_START_CYCLES;
    while (cycle < start_b + WINDOW_C_OFFER) begin
      @(negedge clk);
    end
    watched_row[1] = rows_before + 24;
    watched_row_cycle[1] = -1;
    watched_sum[1] = sums_before + 17;
    watched_column[1] = 1;
    stimulus.send_rows(8);
    stimulus.send_table();
    stimulus.intend('0, 1);
    drain();
    if (watched_sum[0] != 0) begin
      fail($sformatf("ROW_SUM %0d, first of window B, was not seen", watched_sum[0]));
    end
    if (watched_sum[1] != 0) begin
      fail($sformatf("ROW_SUM %0d, first of window C, was not seen", watched_sum[1]));
    end
  endtask

  task automatic test_windows();
    int rows [12] = '{1, 7, 9, 13, 17, 8, 16, 2, 15, 24, 1, 3};
    int sizes [12] = '{1, 7, 256, 1, 5, 8, 256, 3, 16, 9, 256, 2};

    // back to back, full rate
    stimulus.gap_percent = 0;
    ready_percent = 100;
    expect_first_sum(rows[0]);
    for (int job = 0; job < 6; job++) begin
      stimulus.clean_job(rows[job], sizes[job], '0);
    end
    drain();

    idle_tile_window();

    // with gaps and stalls
    stimulus.gap_percent = 20;
    stimulus.gap_limit = 4;
    ready_percent = 70;
    for (int job = 6; job < 12; job++) begin
      stimulus.clean_job(rows[job], sizes[job], '0);
    end

    paused_host();
  endtask

  // The challenges of a job on an idle engine start the periods of both tiles of a column in the same cycle, so
  // they free their windows together and the tie goes to the lower tile. A host pause of 60 to 360 cycles in the
  // row phase can leave the lower tile holding the window dealt last at such a tie, and the next window must then
  // not go to it (specification, sections 3.4 and 3.6). Only the sums at the ports are checked.
  task automatic paused_host();
    int first_after;

    for (int pause = PAUSE_FIRST; pause <= PAUSE_LAST; pause += PAUSE_STEP) begin
      drain();
      wait_cycles(TILE_PERIOD);
      bench_step = $sformatf("job with a host pause of %0d cycles after row %0d", pause, PAUSED_ROWS_BEFORE);
      stimulus.gap_percent = 0;
      ready_percent = 100;
      stimulus.open_job(PAUSED_ROWS_BEFORE + PAUSED_ROWS_AFTER, 8, 3);
      stimulus.send_challenges(1'b0);
      stimulus.send_rows(PAUSED_ROWS_BEFORE);
      first_after = stimulus.queue.size();
      stimulus.send_rows(PAUSED_ROWS_AFTER);
      stimulus.queue[first_after].gap = 16'(pause);
      stimulus.send_table();
      stimulus.intend('0, 1);
    end
    drain();
    bench_step = "";
  endtask

  // ============================================================
  // Histogram
  // ============================================================
  task automatic test_histogram();
    stimulus.gap_percent = 0;
    ready_percent = 100;

    expect_first_sum(8);
    stimulus.histogram_runs();
    stimulus.histogram_neighbours();
    drain();
    stimulus.histogram_pairs();
  endtask

  // ============================================================
  // Jobs
  // ============================================================
  // Three short jobs back to back, then a long job whose JOB is offered in the cycle after the third STATUS is
  // taken. Some chains leave the tiles' periods out of step, so the rate of the long job is taken between rows at
  // the same phase of the pattern of 64 rows in 128 cycles, on both streams. last_row - CHAIN_FIRST_ROW must be a
  // multiple of 64.
  task automatic chain_rate(input int rows [3], input int sizes [3], input int long_rows, input int last_row);
    int unsigned statuses;
    int span;
    real rows_in_rate;
    real sums_out_rate;

    stimulus.gap_percent = 0;
    ready_percent = 100;
    statuses = status_beats;
    for (int job = 0; job < 3; job++) begin
      stimulus.clean_job(rows[job], sizes[job], '0);
    end
    wait (status_beats == statuses + 3);

    probing = 1'b1;
    probe_rows = 0;
    probe_row_sums = 0;
    probe_row_start = 0;
    probe_row_end = 0;
    probe_sum_start = 0;
    probe_sum_end = 0;
    probe_last_row = last_row;
    stimulus.clean_job(long_rows, 8, '0);
    drain();
    probing = 1'b0;

    span = last_row - CHAIN_FIRST_ROW;
    rows_in_rate = real'(probe_row_end - probe_row_start) / real'(span);
    sums_out_rate = real'(probe_sum_end - probe_sum_start) / real'(span);
    $display("after jobs %0d/%0d, %0d/%0d, %0d/%0d: rows %0d to %0d taken at %0.4f cycles a row, ROW_SUMs at %0.4f",
             rows[0], sizes[0], rows[1], sizes[1], rows[2], sizes[2], CHAIN_FIRST_ROW, last_row, rows_in_rate,
             sums_out_rate);
    if (probe_row_end - probe_row_start > 2 * span || probe_sum_end - probe_sum_start > 2 * span) begin
      fail($sformatf("job of %0d rows after jobs %0d/%0d, %0d/%0d, %0d/%0d: %0.4f cycles a row in, %0.4f out, over 2.0",
                     long_rows, rows[0], sizes[0], rows[1], sizes[1], rows[2], sizes[2], rows_in_rate,
                     sums_out_rate));
    end
  endtask

  // The first chain starts from the power-up reset. Its 48 windows and the long job's 376 leave the tile pointer
  // at 0, as the first ROW_SUM check of the job sequence needs.
  task automatic test_jobs();
    chain_rate('{22, 38, 1}, '{32, 256, 22}, 3000, 2816);
    wait_cycles(300);

    stimulus.gap_percent = 0;
    ready_percent = 100;
    expect_first_sum(8);
    stimulus.job_sequence();
    drain();

    reset_engine(0.0);
    chain_rate('{18, 29, 11}, '{19, 12, 3}, 1024, 960);
  endtask

  // ============================================================
  // Main
  // ============================================================
  initial begin
    logic seeded;

    void'($value$plusargs("test=%s", test_name));
    seeded = $value$plusargs("seed=%d", seed);
    run_name = seeded ? $sformatf("test=%s,seed=%0d", test_name, seed) : $sformatf("test=%s", test_name);
    void'($urandom(seed));
    void'($value$plusargs("throttle_rows=%d", throttle_rows));
    stimulus = new();

    // power-up reset
    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    while (in_reset || !powered_up) begin
      @(negedge clk);
    end

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "errors": test_errors();
      "windows": test_windows();
      "histogram": test_histogram();
      "jobs": test_jobs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule

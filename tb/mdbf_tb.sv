// ===========================================================================
// mdbf_tb.sv : Mistassini-DBF top-level self-checking testbench
// ===========================================================================
`timescale 1ns / 1ps

module mdbf_tb;

  // =========================================================================
  // Constants
  // =========================================================================
  localparam int MAX_SAMPLES   = 1024;
  localparam int MAX_WRITES    = 8192;
  localparam int LATENCY_LIMIT = 26;
  localparam int SAMPLE_CYCLES = 8;
  localparam real RING_HALF_NS = 25.0;
  localparam real WATCHDOG_NS  = 5.0e6;

  localparam logic [7:0] OP_NOP   = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ  = 8'h02;
  localparam logic [7:0] OP_FETCH = 8'h03;

  localparam logic [7:0] ST_ACCEPTED  = 8'h01;
  localparam logic [7:0] ST_BUSY      = 8'h02;
  localparam logic [7:0] ST_NOT_READY = 8'h03;
  localparam logic [7:0] ST_DONE      = 8'h04;
  localparam logic [7:0] ST_PENDING   = 8'h05;
  localparam logic [7:0] ST_EMPTY     = 8'h06;
  localparam logic [7:0] ST_BAD_OP    = 8'h07;

  localparam logic [15:0] A_ID       = 16'h0000;
  localparam logic [15:0] A_STATUS   = 16'h0001;
  localparam logic [15:0] A_APPLY    = 16'h0002;
  localparam logic [15:0] A_CAPTURE  = 16'h0003;
  localparam logic [15:0] A_UPDATE   = 16'h0004;
  localparam logic [15:0] A_OBS_GAIN = 16'h0005;

  localparam logic [31:0] ID_VALUE       = 32'h4D44_0001;
  localparam logic [31:0] OBS_GAIN_RESET = 32'h4000_0000;

  localparam int S_OVERRUN      = 0;
  localparam int S_CAPTURE_BUSY = 1;
  localparam int S_CAPTURE_DONE = 2;
  localparam int S_UPDATE_BUSY  = 3;
  localparam int S_UPDATE_DONE  = 4;
  localparam int S_DISCARDED    = 5;

  // Tags below zero mark samples that have no line in expect.hex
  localparam int TAG_ZERO      = -1;
  localparam int TAG_DROP      = -2;
  localparam int TAG_UNCHECKED = -3;

  // =========================================================================
  // Design under test
  // =========================================================================
  logic         clk            = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         rst_n          = 1'b1;
  logic         ring_rst_n     = 1'b1;
  logic         ring_in_valid  = 1'b0;
  logic [7:0]   ring_in_data   = 8'h00;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [10:0]  scan_in        = '0;
  logic [10:0]  scan_out;
  logic         beam_valid     = 1'b0;
  logic [11:0]  beam0_i        = '0;
  logic [11:0]  beam0_q        = '0;
  logic [11:0]  beam1_i        = '0;
  logic [11:0]  beam1_q        = '0;
  logic         obs_valid      = 1'b0;
  logic [11:0]  obs_i          = '0;
  logic [11:0]  obs_q          = '0;
  logic [3:0]   elem_valid;
  logic [447:0] elem_bus;

  mistassini_dbf dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .beam_valid     (beam_valid),
    .beam0_i        (beam0_i),
    .beam0_q        (beam0_q),
    .beam1_i        (beam1_i),
    .beam1_q        (beam1_q),
    .obs_valid      (obs_valid),
    .obs_i          (obs_i),
    .obs_q          (obs_q),
    .elem_valid     (elem_valid),
    .elem00_i       (elem_bus[447:434]),
    .elem00_q       (elem_bus[433:420]),
    .elem01_i       (elem_bus[419:406]),
    .elem01_q       (elem_bus[405:392]),
    .elem02_i       (elem_bus[391:378]),
    .elem02_q       (elem_bus[377:364]),
    .elem03_i       (elem_bus[363:350]),
    .elem03_q       (elem_bus[349:336]),
    .elem04_i       (elem_bus[335:322]),
    .elem04_q       (elem_bus[321:308]),
    .elem05_i       (elem_bus[307:294]),
    .elem05_q       (elem_bus[293:280]),
    .elem06_i       (elem_bus[279:266]),
    .elem06_q       (elem_bus[265:252]),
    .elem07_i       (elem_bus[251:238]),
    .elem07_q       (elem_bus[237:224]),
    .elem08_i       (elem_bus[223:210]),
    .elem08_q       (elem_bus[209:196]),
    .elem09_i       (elem_bus[195:182]),
    .elem09_q       (elem_bus[181:168]),
    .elem10_i       (elem_bus[167:154]),
    .elem10_q       (elem_bus[153:140]),
    .elem11_i       (elem_bus[139:126]),
    .elem11_q       (elem_bus[125:112]),
    .elem12_i       (elem_bus[111:98]),
    .elem12_q       (elem_bus[97:84]),
    .elem13_i       (elem_bus[83:70]),
    .elem13_q       (elem_bus[69:56]),
    .elem14_i       (elem_bus[55:42]),
    .elem14_q       (elem_bus[41:28]),
    .elem15_i       (elem_bus[27:14]),
    .elem15_q       (elem_bus[13:0])
  );

  // =========================================================================
  // Clocks
  // =========================================================================
  real clk_period = 7.407;

  initial begin : clk_source
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // An odd offset keeps ring_clk edges drifting across the clk cycle.
  initial begin : ring_clk_source
    #13.3;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // =========================================================================
  // Result reporting
  // =========================================================================
  string test_name   = "workload";
  int    error_count = 0;

  // The simulator stops at the first $error by default, so the verdict line
  // is printed ahead of it.
  function automatic void mismatch(input string text);
    error_count++;
    $display("BENCH FAIL %s (at %0t ps)", text, $time);
    $error("%s", text);
  endfunction

  task automatic fail(input string text);
    $display("BENCH FAIL %s", text);
    $fatal(1, "%s", text);
  endtask

  task automatic finish_run();
    if (error_count != 0)
      fail($sformatf("%s: %0d mismatches", test_name, error_count));
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run %s still going at %0.0f us", test_name, WATCHDOG_NS / 1000.0));
  end

  // =========================================================================
  // Scenario files
  // =========================================================================
  logic [63:0]  beam_mem     [MAX_SAMPLES];
  logic [451:0] expect_mem   [MAX_SAMPLES];
  logic [451:0] expect_b_mem [MAX_SAMPLES];
  logic [31:0]  obs_mem      [MAX_SAMPLES];
  logic [51:0]  init_list    [MAX_WRITES];
  logic [51:0]  b_list       [MAX_WRITES];
  logic [51:0]  after_list   [MAX_WRITES];
  logic [35:0]  param_mem    [256];
  logic [35:0]  cap_ref_mem  [256];
  logic [35:0]  cap_obs_mem  [256];
  logic [35:0]  cap_g0_mem   [256];
  logic [35:0]  cap_g1_mem   [256];
  logic [23:0]  clip_mem     [MAX_SAMPLES];

  string case_dir;
  int    sample_count = 0;
  int    init_count   = 0;
  int    b_count      = 0;
  int    after_count  = 0;

  function automatic string case_file(input string name);
    return {"tests/cases/", case_dir, "/", name};
  endfunction

  // Words are read into arrays a few bits wider than the file, so untouched
  // entries keep a marker in the spare bits and the line count follows.
  task automatic load_list(input string name, ref logic [51:0] list [MAX_WRITES], output int count);
    foreach (list[i]) list[i] = '1;
    $readmemh(case_file(name), list);
    count = -1;
    for (int i = 0; i < MAX_WRITES; i++)
      if (list[i] == 52'h0_ffff_ffff_ffff) begin
        count = i;
        break;
      end
    if (count < 0) fail($sformatf("%s has no end marker or is missing", case_file(name)));
  endtask

  task automatic load_words(input string name, ref logic [35:0] words [256], input int expected);
    int count = 0;
    foreach (words[i]) words[i] = '1;
    $readmemh(case_file(name), words);
    while (count < 256 && words[count][35:32] == 4'h0) count++;
    if (count < expected) fail($sformatf("%s holds %0d lines, %0d expected", case_file(name), count, expected));
  endtask

  task automatic load_scenario(input string name, input bit capture_files);
    int count;
    case_dir = name;

    foreach (beam_mem[i]) beam_mem[i] = '1;
    $readmemh(case_file("beam.hex"), beam_mem);
    sample_count = 0;
    while (sample_count < MAX_SAMPLES && beam_mem[sample_count][63:48] == 16'h0) sample_count++;
    if (sample_count == 0) fail($sformatf("%s is missing or empty", case_file("beam.hex")));

    foreach (expect_mem[i]) expect_mem[i] = '1;
    $readmemh(case_file("expect.hex"), expect_mem);
    count = 0;
    while (count < MAX_SAMPLES && expect_mem[count][451:448] == 4'h0) count++;
    if (count != sample_count)
      fail($sformatf("%s holds %0d lines for %0d beam samples", case_file("expect.hex"), count, sample_count));

    load_list("ring_init.hex", init_list, init_count);

    if (!capture_files) return;

    foreach (obs_mem[i]) obs_mem[i] = '1;
    $readmemh(case_file("obs.hex"), obs_mem);
    count = 0;
    while (count < MAX_SAMPLES && obs_mem[count][31:24] == 8'h0) count++;
    if (count < sample_count)
      fail($sformatf("%s holds %0d lines for %0d beam samples", case_file("obs.hex"), count, sample_count));

    load_words("params.hex", param_mem, 8);
    load_words("capture_ref.hex", cap_ref_mem, 256);
    load_words("capture_obs.hex", cap_obs_mem, 256);
    load_words("capture_g0.hex", cap_g0_mem, 256);
    load_words("capture_g1.hex", cap_g1_mem, 256);
    load_list("tables_after.hex", after_list, after_count);
    if (param_mem[5][31:0] != 32'(sample_count))
      fail($sformatf("params.hex gives %0d samples, beam.hex holds %0d", param_mem[5][31:0], sample_count));
  endtask

  task automatic load_apply_b();
    int count = 0;
    foreach (expect_b_mem[i]) expect_b_mem[i] = '1;
    $readmemh(case_file("expect_b.hex"), expect_b_mem);
    while (count < MAX_SAMPLES && expect_b_mem[count][451:448] == 4'h0) count++;
    if (count != sample_count)
      fail($sformatf("%s holds %0d lines for %0d beam samples", case_file("expect_b.hex"), count, sample_count));
    load_list("ring_b.hex", b_list, b_count);
  endtask

  task automatic load_clip();
    int count = 0;
    foreach (clip_mem[i]) clip_mem[i] = '1;
    $readmemh(case_file("clip.hex"), clip_mem);
    while (count < MAX_SAMPLES && clip_mem[count][23:20] == 4'h0) count++;
    if (count != sample_count)
      fail($sformatf("%s holds %0d lines for %0d beam samples", case_file("clip.hex"), count, sample_count));
  endtask

  function automatic int param(input int index);
    return int'(param_mem[index][31:0]);
  endfunction

  // =========================================================================
  // Register addresses
  // =========================================================================
  function automatic logic [15:0] part_addr(input int p, input int local_addr);
    return 16'(16'h1000 + 16'h400 * p + local_addr);
  endfunction

  function automatic logic [15:0] mu_addr(input int p, input int s);            return part_addr(p, s);          endfunction
  function automatic logic [15:0] weight_addr(input int p, input int s);        return part_addr(p, 8 + s);      endfunction
  function automatic logic [15:0] mu_active_addr(input int p, input int s);     return part_addr(p, 16 + s);     endfunction
  function automatic logic [15:0] weight_active_addr(input int p, input int s); return part_addr(p, 24 + s);     endfunction
  function automatic logic [15:0] control_addr(input int p);                    return part_addr(p, 32);         endfunction
  function automatic logic [15:0] clip_addr(input int p);                       return part_addr(p, 33);         endfunction
  function automatic logic [15:0] tap0_addr(input int p, input int entry);      return part_addr(p, 256 + entry); endfunction
  function automatic logic [15:0] tap1_addr(input int p, input int entry);      return part_addr(p, 512 + entry); endfunction

  function automatic bit in_init_list(input logic [15:0] addr);
    for (int i = 0; i < init_count; i++)
      if (init_list[i][47:32] == addr) return 1'b1;
    return 1'b0;
  endfunction

  // A table entry that the scenario stream never reads, found from the
  // entries that ring_init.hex initializes.
  function automatic logic [15:0] unused_entry(input int p, input int tap, input int element);
    for (int index = 63; index >= 0; index--) begin
      logic [15:0] addr;
      addr = tap == 0 ? tap0_addr(p, element * 64 + index) : tap1_addr(p, element * 64 + index);
      if (!in_init_list(addr)) return addr;
    end
    return 16'hffff;
  endfunction

  // =========================================================================
  // Main-domain monitor
  // =========================================================================
  typedef struct {
    int          tag;
    int          e0;
    logic [15:0] skip;
  } pending_t;

  pending_t     pending [$];
  int           clk_edge          = 0;
  int           main_edges        = 0;
  bit           main_reset_seen   = 1'b0;
  bit           main_checks_on    = 1'b0;
  bit           first_accept      = 1'b1;
  int           last_accept_edge  = 0;
  int           output_count      = 0;
  bit           overrun_expected  = 1'b0;
  bit           zero_outputs      = 1'b0;
  int           beam_tag          = TAG_DROP;
  int           last_beam_edges   = 0;
  logic [447:0] last_elem_bus     = '0;
  bit           last_elem_known   = 1'b0;

  int           latency_min       = 1 << 30;
  int           latency_max       = -1;
  int           interval_min      = 1 << 30;
  int           interval_max      = -1;
  int           last_output_edge  = -1;
  bit           measure_interval  = 1'b0;

  bit           obs_enable        = 1'b0;
  int           obs_due_edge      = -1;
  logic [23:0]  obs_due_word      = '0;
  bit           obs_every_cycle   = 1'b0;

  bit           update_window     = 1'b0;
  int           update_element    = 0;
  int           window_samples    = 0;

  bit           apply_mode        = 1'b0;
  int           apply_switch      = -1;
  int           apply_switch_e0   = -1;
  int           apply_last_a      = -1;
  int           apply_last_a_e0   = -1;

  logic [15:0]  skip_mask         = '0;
  int           gain_element      = -1;
  logic [31:0]  gain_table0       = '0;
  logic [31:0]  gain_table1       = '0;

  function automatic logic [27:0] elem_word(input logic [447:0] bus, input int e);
    return bus[447 - 28 * e -: 28];
  endfunction

  function automatic string word_text(input logic [27:0] word);
    return $sformatf("I %0d Q %0d", $signed(word[27:14]), $signed(word[13:0]));
  endfunction

  function automatic void check_apply_sample(input pending_t head);
    bit all_a = 1'b1;
    bit all_b = 1'b1;
    for (int e = 0; e < 16; e++) begin
      logic [27:0] seen;
      logic [27:0] word_a;
      logic [27:0] word_b;
      seen   = elem_word(elem_bus, e);
      word_a = elem_word(expect_mem[head.tag][447:0], e);
      word_b = elem_word(expect_b_mem[head.tag][447:0], e);
      if (seen !== word_a) all_a = 1'b0;
      if (seen !== word_b) all_b = 1'b0;
      if (seen !== word_a && seen !== word_b)
        mismatch($sformatf("sample %0d element %0d: seen %s, configuration A gives %s and B gives %s",
                           head.tag, e, word_text(seen), word_text(word_a), word_text(word_b)));
    end
    if (!all_a && !all_b)
      mismatch($sformatf("sample %0d mixes configurations A and B across elements", head.tag));
    else if (all_b && !all_a) begin
      if (apply_switch < 0) begin
        apply_switch    = head.tag;
        apply_switch_e0 = head.e0;
      end
    end else if (all_a && !all_b) begin
      if (apply_switch >= 0)
        mismatch($sformatf("sample %0d is back on configuration A after B from sample %0d", head.tag, apply_switch));
      apply_last_a    = head.tag;
      apply_last_a_e0 = head.e0;
    end
  endfunction

  function automatic logic signed [13:0] saturate_14(input longint value);
    if (value > 8191) return 14'sd8191;
    if (value < -8192) return -14'sd8192;
    return 14'(value);
  endfunction

  // Output of a bypassed element of expect.hex once its tables hold one
  // constant word each, with x[n-1] zero before sample 0
  function automatic logic [27:0] predistorted(input int tag, input int e);
    longint xi, xq, pi, pq, g0i, g0q, g1i, g1q, zi, zq;
    logic [27:0] x;
    logic [27:0] previous;
    x        = elem_word(expect_mem[tag][447:0], e);
    previous = tag > 0 ? elem_word(expect_mem[tag - 1][447:0], e) : '0;
    xi  = longint'($signed(x[27:14]));
    xq  = longint'($signed(x[13:0]));
    pi  = longint'($signed(previous[27:14]));
    pq  = longint'($signed(previous[13:0]));
    g0i = longint'($signed(gain_table0[31:16]));
    g0q = longint'($signed(gain_table0[15:0]));
    g1i = longint'($signed(gain_table1[31:16]));
    g1q = longint'($signed(gain_table1[15:0]));
    zi  = (xi * g0i - xq * g0q + pi * g1i - pq * g1q + 8192) >>> 14;
    zq  = (xi * g0q + xq * g0i + pi * g1q + pq * g1i + 8192) >>> 14;
    return {saturate_14(zi), saturate_14(zq)};
  endfunction

  function automatic void check_sample(input pending_t head);
    logic [447:0] want;
    if (head.tag == TAG_UNCHECKED) return;
    if (head.tag >= sample_count) begin
      mismatch($sformatf("bench: sample %0d has no expected line", head.tag));
      return;
    end
    if (apply_mode && head.tag >= 0) begin
      check_apply_sample(head);
      return;
    end
    want = head.tag >= 0 ? expect_mem[head.tag][447:0] : '0;
    if (gain_element >= 0 && head.tag >= 0)
      want[447 - 28 * gain_element -: 28] = predistorted(head.tag, gain_element);
    for (int e = 0; e < 16; e++)
      if (!head.skip[e] && elem_word(elem_bus, e) !== elem_word(want, e))
        mismatch($sformatf("sample %0d element %0d: expected %s, seen %s", head.tag, e,
                           word_text(elem_word(want, e)), word_text(elem_word(elem_bus, e))));
  endfunction

  always @(negedge rst_n) main_reset_seen = 1'b1;

  // Sampled at the rising edge, so every value is the one held through the
  // cycle before it.
  always @(posedge clk) begin : main_monitor
    clk_edge++;

    if (!rst_n || main_reset_seen) begin
      main_edges      = rst_n ? 1 : 0;
      main_reset_seen = 1'b0;
      pending.delete();
      first_accept     = 1'b1;
      overrun_expected = 1'b0;
      obs_due_edge     = -1;
      last_elem_known  = 1'b0;
      last_output_edge = -1;
      if (main_checks_on && !rst_n && (elem_valid !== 4'h0 || elem_bus !== '0))
        mismatch($sformatf("element outputs not cleared while rst_n is asserted (elem_valid %b)", elem_valid));
    end else begin
      main_edges++;

      if (main_checks_on) begin
        // outputs
        if (elem_valid !== 4'h0) begin
          if (elem_valid !== 4'hf)
            mismatch($sformatf("elem_valid %b: all four partitions must show a sample together", elem_valid));
          if (pending.size() == 0)
            mismatch("elem_valid with no accepted beam sample outstanding");
          else begin
            pending_t head;
            int latency;
            head    = pending.pop_front();
            latency = clk_edge - 1 - head.e0;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (latency_min != latency_max)
              mismatch($sformatf("sample %0d: latency %0d cycles, earlier samples took %0d to %0d",
                                 head.tag, latency, latency_min, latency_max));
            check_sample(head);
            if (measure_interval && last_output_edge >= 0) begin
              int interval;
              interval = clk_edge - 1 - last_output_edge;
              if (interval < interval_min) interval_min = interval;
              if (interval > interval_max) interval_max = interval;
            end
            last_output_edge = clk_edge - 1;
            if (obs_enable && head.tag >= 0) begin
              obs_due_edge = clk_edge + 1;
              obs_due_word = obs_mem[head.tag][23:0];
            end
            output_count++;
          end
        end else if (pending.size() != 0 && clk_edge - 1 - pending[0].e0 > LATENCY_LIMIT) begin
          mismatch($sformatf("sample %0d: no elem_valid within %0d cycles", pending[0].tag, LATENCY_LIMIT));
          void'(pending.pop_front());
        end

        // outputs hold between samples
        if (last_elem_known)
          for (int p = 0; p < 4; p++)
            if (!elem_valid[p] && elem_bus[447 - 112 * p -: 112] !== last_elem_bus[447 - 112 * p -: 112])
              mismatch($sformatf("partition %0d outputs changed without elem_valid", p));
        last_elem_bus   = elem_bus;
        last_elem_known = 1'b1;
      end

      // inputs
      if (beam_valid) last_beam_edges = main_edges;
      if (beam_valid && main_edges >= 3) begin
        if (first_accept || clk_edge - last_accept_edge >= SAMPLE_CYCLES) begin
          if (beam_tag == TAG_DROP)
            mismatch("bench: a pulse meant to be dropped is eight cycles after the last sample");
          if (update_window) window_samples++;
          pending.push_back('{tag: zero_outputs ? TAG_ZERO : beam_tag, e0: clk_edge,
                              skip: (update_window ? 16'(1 << update_element) : 16'h0) | skip_mask});
          first_accept     = 1'b0;
          last_accept_edge = clk_edge;
        end else
          overrun_expected = 1'b1;
      end
    end
  end

  // Observation samples follow their output sample by two cycles. In the
  // continuous mode every cycle has one, carrying the edge count.
  always @(negedge clk) begin : obs_driver
    if (obs_every_cycle) begin
      obs_valid      = 1'b1;
      {obs_i, obs_q} = 24'(clk_edge);
    end else if (obs_due_edge >= 0 && clk_edge == obs_due_edge) begin
      obs_valid      = 1'b1;
      {obs_i, obs_q} = obs_due_word;
    end else begin
      obs_valid      = 1'b0;
      {obs_i, obs_q} = ~obs_due_word;
    end
  end

  // =========================================================================
  // Ring monitor
  // =========================================================================
  typedef struct {
    logic [7:0]  hop;
    logic [7:0]  op;
    logic [15:0] addr;
    logic [31:0] data_in;
    logic [31:0] data_out;
    logic [7:0]  status;
  } ring_response_t;

  ring_response_t ring_responses [$];
  bit         ring_checks_on    = 1'b0;
  bit         ring_reset_seen   = 1'b0;
  int         ring_edges        = 0;
  logic [7:0] rin_bytes  [9];
  logic [7:0] rout_bytes [9];
  int         rin_index         = -1;
  bit         rin_armed         = 1'b0;
  bit         rin_tracked       = 1'b0;
  bit         fwd_valid         = 1'b0;
  bit         fwd_tracked       = 1'b0;
  int         fwd_index         = 0;
  logic [7:0] fwd_byte          = '0;
  logic [7:0] fwd_hop           = '0;
  logic [7:0] fwd_op            = '0;
  int         last_byte7_edge   = 0;
  int         forwarded_bytes   = 0;

  // placement of frames against the resets, for the bench's own checks
  bit         ring_saw_rst_n    = 1'b0;
  int         ready_edges       = 0;
  int         last_start_edges  = 0;
  int         last_byte7_ready  = 0;

  event       ring_byte_event;
  int         ring_byte_index   = -1;
  bit         ring_byte_tracked = 1'b0;

  always @(negedge ring_rst_n) ring_reset_seen = 1'b1;
  always @(negedge rst_n) ring_saw_rst_n = 1'b1;

  always @(posedge ring_clk) begin : ring_monitor
    bit reset_now;
    reset_now = !ring_rst_n || ring_reset_seen;

    // byte forwarded after the previous edge
    if (reset_now) begin
      if (ring_checks_on && !ring_rst_n && ring_out_valid !== 1'b0)
        mismatch("ring_out_valid while ring_rst_n is asserted");
    end else begin
      if (ring_out_valid === 1'b1) forwarded_bytes++;
    end
    if (!reset_now && ring_checks_on) begin
      if (!fwd_valid) begin
        if (ring_out_valid !== 1'b0)
          mismatch("ring_out_valid one cycle after no input byte");
      end else if (!fwd_tracked) begin
        if (ring_out_valid !== 1'b0)
          mismatch("ring byte forwarded before the node sampled ring_in_valid low after ring_rst_n");
      end else begin
        logic [7:0] expected;
        bit written;
        expected = fwd_index == 0 ? fwd_byte - 8'd1 : fwd_byte;
        written  = fwd_hop == 8'h00 && (fwd_index == 8 || (fwd_op == OP_FETCH && fwd_index >= 4 && fwd_index <= 7));
        if (ring_out_valid !== 1'b1)
          mismatch($sformatf("ring byte %0d of a frame not forwarded one cycle later", fwd_index));
        else if (!written && ring_out_data !== expected)
          mismatch($sformatf("ring byte %0d forwarded as %02h, expected %02h", fwd_index, ring_out_data, expected));
        rout_bytes[fwd_index] = ring_out_data;
        if (fwd_index == 8)
          ring_responses.push_back('{hop: rin_bytes[0], op: rin_bytes[1], addr: {rin_bytes[2], rin_bytes[3]},
                                     data_in: {rin_bytes[4], rin_bytes[5], rin_bytes[6], rin_bytes[7]},
                                     data_out: {rout_bytes[4], rout_bytes[5], rout_bytes[6], rout_bytes[7]},
                                     status: rout_bytes[8]});
      end
    end

    // byte sampled at this edge
    ready_edges    = (!rst_n || ring_saw_rst_n) ? (rst_n ? 1 : 0) : ready_edges + 1;
    ring_saw_rst_n = 1'b0;
    if (!ring_rst_n) begin
      ring_edges = 0;
      rin_index  = -1;
      rin_armed  = 1'b0;
      fwd_valid  = 1'b0;
    end else begin
      if (ring_reset_seen) begin
        ring_edges = 1;
        rin_index  = -1;
        rin_armed  = 1'b0;
      end else
        ring_edges++;
      if (ring_in_valid) begin
        if (rin_index < 0 || rin_index == 8) begin
          rin_index        = 0;
          rin_tracked      = ring_checks_on && rin_armed;
          last_start_edges = ring_edges;
        end else
          rin_index++;
        rin_bytes[rin_index] = ring_in_data;
        if (rin_index == 7) last_byte7_ready = ready_edges;
        if (rin_index == 7 && rin_tracked) last_byte7_edge = clk_edge;
        ring_byte_index   = rin_index;
        ring_byte_tracked = rin_tracked;
        -> ring_byte_event;
      end else begin
        rin_index = -1;
        if (ring_edges >= 3) rin_armed = 1'b1;
      end
      fwd_valid   = ring_in_valid;
      fwd_tracked = rin_tracked;
      fwd_index   = rin_index;
      fwd_byte    = ring_in_data;
      fwd_hop     = rin_bytes[0];
      fwd_op      = rin_bytes[1];
    end
    ring_reset_seen = 1'b0;
  end

  // =========================================================================
  // Ring driver
  // =========================================================================
  // Bench model of the response register
  logic [7:0]  response_state = ST_EMPTY;
  logic [31:0] response_data  = '0;

  function automatic string status_name(input logic [7:0] status);
    case (status)
      8'h00:        return "none";
      ST_ACCEPTED:  return "ACCEPTED";
      ST_BUSY:      return "BUSY";
      ST_NOT_READY: return "NOT_READY";
      ST_DONE:      return "DONE";
      ST_PENDING:   return "PENDING";
      ST_EMPTY:     return "EMPTY";
      ST_BAD_OP:    return "BAD_OP";
      default:      return $sformatf("0x%02h", status);
    endcase
  endfunction

  task automatic ring_wait_byte(input int index);
    do @(ring_byte_event); while (!(ring_byte_tracked && ring_byte_index == index));
  endtask

  // Drives the bytes from the next falling edge on and leaves ring_in_valid
  // high, so another frame can follow with no idle cycle.
  task automatic ring_send(input logic [7:0] hop, input logic [7:0] op, input logic [15:0] addr,
                           input logic [31:0] data, input int length = 9);
    logic [7:0] bytes [9];
    bytes = '{hop, op, addr[15:8], addr[7:0], data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
    for (int k = 0; k < length; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[k];
    end
  endtask

  task automatic ring_idle(input int cycles = 1);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data  = 8'($urandom);
    end
  endtask

  task automatic ring_take(input logic [7:0] op, input logic [15:0] addr, output ring_response_t response);
    int waited = 0;
    while (ring_responses.size() == 0) begin
      @(posedge ring_clk);
      #1;
      if (++waited > 20) fail($sformatf("no forwarded frame for op %02h address %04h", op, addr));
    end
    response = ring_responses.pop_front();
    if (response.op !== op || response.addr !== addr)
      fail($sformatf("bench: forwarded frame op %02h address %04h, expected op %02h address %04h",
                     response.op, response.addr, op, addr));
  endtask

  task automatic ring_frame(input logic [7:0] op, input logic [15:0] addr, input logic [31:0] data,
                            output ring_response_t response);
    ring_send(8'h00, op, addr, data);
    ring_idle();
    ring_take(op, addr, response);
  endtask

  task automatic ring_write(input logic [15:0] addr, input logic [31:0] data);
    ring_response_t response;
    for (int attempt = 0; attempt < 64; attempt++) begin
      ring_frame(OP_WRITE, addr, data, response);
      if (response.status == ST_ACCEPTED) return;
      if (response.status != ST_BUSY) begin
        mismatch($sformatf("WRITE %04h: status %s, expected ACCEPTED or BUSY", addr, status_name(response.status)));
        return;
      end
    end
    mismatch($sformatf("WRITE %04h: still BUSY after 64 tries", addr));
  endtask

  task automatic ring_start_read(input logic [15:0] addr);
    ring_response_t response;
    for (int attempt = 0; attempt < 64; attempt++) begin
      ring_frame(OP_READ, addr, 32'h0, response);
      if (response.status == ST_ACCEPTED) begin
        response_state = ST_PENDING;
        return;
      end
      if (response.status != ST_BUSY) begin
        mismatch($sformatf("READ %04h: status %s, expected ACCEPTED or BUSY", addr, status_name(response.status)));
        return;
      end
    end
    mismatch($sformatf("READ %04h: still BUSY after 64 tries", addr));
  endtask

  task automatic ring_fetch(input logic [15:0] addr, output logic [31:0] data);
    ring_response_t response;
    data = 'x;
    for (int attempt = 0; attempt < 64; attempt++) begin
      ring_frame(OP_FETCH, 16'h0000, 32'h0, response);
      if (response.status == ST_DONE) begin
        data           = response.data_out;
        response_state = ST_DONE;
        response_data  = data;
        return;
      end
      if (response.status != ST_PENDING) begin
        mismatch($sformatf("FETCH after READ %04h: status %s, expected DONE or PENDING", addr,
                           status_name(response.status)));
        return;
      end
    end
    mismatch($sformatf("FETCH after READ %04h: still PENDING after 64 tries", addr));
  endtask

  task automatic ring_read(input logic [15:0] addr, output logic [31:0] data);
    ring_start_read(addr);
    ring_fetch(addr, data);
  endtask

  task automatic ring_check(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ring_read(addr, data);
    if (data !== expected)
      mismatch($sformatf("%s (%04h): read %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic ring_expect_status(input logic [7:0] op, input logic [15:0] addr, input logic [31:0] data,
                                    input logic [7:0] expected, input string what);
    ring_response_t response;
    ring_frame(op, addr, data, response);
    if (response.status !== expected)
      mismatch($sformatf("%s: status %s, expected %s", what, status_name(response.status), status_name(expected)));
  endtask

  task automatic ring_settle();
    ring_check(A_ID, ID_VALUE, "ID");
  endtask

  task automatic perform_writes(ref logic [51:0] list [MAX_WRITES], input int first, input int last);
    for (int i = first; i <= last; i++)
      ring_write(list[i][47:32], list[i][31:0]);
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(A_STATUS, status);
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int max_polls, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < max_polls; poll++) begin
      read_status(status);
      if (status[bit_index] === value) return;
    end
    mismatch($sformatf("STATUS bit %0d (%s) not %0d after %0d reads", bit_index, what, value, max_polls));
  endtask

  // =========================================================================
  // Beam stream
  // =========================================================================
  bit stream_pause   = 1'b0;
  bit stream_stop    = 1'b0;
  bit stream_hot     = 1'b1;
  bit stream_waiting = 1'b0;
  int stream_hold_at = -1;
  int stream_next    = 0;
  int gap_mode       = 0;
  int gap_step       = 0;
  int overrun_after  = -1;

  function automatic int next_gap();
    case (gap_mode)
      1: begin
        case (gap_step % 9)
          0, 3, 7: next_gap = 9;
          1, 6:    next_gap = 11;
          2, 5:    next_gap = 13;
          8:       next_gap = 600;
          default: next_gap = SAMPLE_CYCLES;
        endcase
        gap_step++;
      end
      2:       next_gap = stream_hot ? SAMPLE_CYCLES : 120;
      default: next_gap = SAMPLE_CYCLES;
    endcase
  endfunction

  // Bus contents between samples are the inverse of the last sample, so a
  // sample taken without beam_valid shows up in the outputs.
  task automatic beam_drive(input int tag, input logic [47:0] word);
    beam_valid = 1'b1;
    {beam0_i, beam0_q, beam1_i, beam1_q} = word;
    beam_tag = tag;
  endtask

  task automatic beam_clear();
    beam_valid = 1'b0;
    {beam0_i, beam0_q, beam1_i, beam1_q} = ~{beam0_i, beam0_q, beam1_i, beam1_q};
    beam_tag = TAG_DROP;
  endtask

  task automatic beam_pulse(input int tag, input logic [47:0] word);
    @(negedge clk);
    beam_drive(tag, word);
    @(negedge clk);
    beam_clear();
  endtask

  task automatic stream_run(input int first, input int last);
    for (int j = first; j <= last; j++) begin
      int gap;
      stream_next = j;
      stream_waiting = 1'b1;
      while ((stream_pause || j == stream_hold_at) && !stream_stop) @(negedge clk);
      stream_waiting = 1'b0;
      if (stream_stop) break;
      @(negedge clk);
      beam_drive(j, beam_mem[j % sample_count][47:0]);
      gap = next_gap();
      @(negedge clk);
      beam_clear();
      if (j == overrun_after) begin
        repeat (2) @(negedge clk);
        beam_drive(TAG_DROP, beam_mem[0][47:0] ^ 48'h5a5_a5a_5a5_a5a);
        @(negedge clk);
        beam_clear();
        repeat (gap - 5) @(negedge clk);
      end else
        repeat (gap - 2) @(negedge clk);
    end
    stream_next = stream_stop ? stream_next : last + 1;
  endtask

  task automatic drain();
    repeat (LATENCY_LIMIT + 8) @(negedge clk);
    if (pending.size() != 0) mismatch($sformatf("%0d accepted samples never came out", pending.size()));
  endtask

  task automatic stream_pause_now();
    stream_pause = 1'b1;
    wait (stream_waiting);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================
  // Both resets start high and fall after the synchronizers have settled,
  // as at power-up, so that every reset net sees a falling edge.
  task automatic reset_both();
    repeat (2) @(posedge ring_clk);
    #1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    main_checks_on = 1'b1;
    @(posedge ring_clk);
    ring_checks_on = 1'b1;
    repeat (3) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    response_state = ST_EMPTY;
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic reset_main_only(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic configure();
    perform_writes(init_list, 0, init_count - 1);
    ring_settle();
  endtask

  task automatic check_status_word(input logic [31:0] expected, input string when);
    ring_check(A_STATUS, expected | 32'(overrun_expected), $sformatf("STATUS %s", when));
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  // ---------------------------------------------------------------- workload
  task automatic test_stream(input string name, input bit figures);
    load_scenario(name, 1'b0);
    reset_both();
    configure();
    measure_interval = figures;
    stream_run(0, sample_count - 1);
    drain();
    if (output_count != sample_count)
      mismatch($sformatf("%0d outputs for %0d samples", output_count, sample_count));
    check_status_word(32'h0, "after the stream");
    if (figures) begin
      if (interval_min != SAMPLE_CYCLES || interval_max != SAMPLE_CYCLES)
        mismatch($sformatf("sample interval %0d to %0d cycles, expected %0d", interval_min, interval_max,
                           SAMPLE_CYCLES));
      if (latency_max > LATENCY_LIMIT)
        mismatch($sformatf("latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
      $display("FIGURE sample_interval_cycles %0d", interval_max);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
  endtask

  // ---------------------------------------------------------------- extremes
  // Scenario limits follows after a main reset. It takes the beam sum of one
  // element in every partition past its positive limit, in bypass.
  task automatic test_extremes();
    test_stream("extremes", 1'b0);

    load_scenario("limits", 1'b0);
    reset_main_only(4);
    configure();
    output_count = 0;
    stream_run(0, sample_count - 1);
    drain();
    if (output_count != sample_count)
      mismatch($sformatf("limits: %0d outputs for %0d samples", output_count, sample_count));
    check_status_word(32'h0, "after the limits stream");
  endtask

  // ------------------------------------------------------------------- apply
  function automatic bit in_first_six(input logic [15:0] addr);
    // MU and WEIGHT of pairs 0 to 7 in partition 0, pairs 0 to 3 in partition 1
    if (addr >= part_addr(0, 0) && addr < part_addr(0, 16)) return 1'b1;
    if (addr >= part_addr(1, 0) && addr < part_addr(1, 4)) return 1'b1;
    if (addr >= part_addr(1, 8) && addr < part_addr(1, 12)) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_active(input logic [31:0] values [4][16], input int partitions, input string when);
    for (int p = 0; p < partitions; p++)
      for (int s = 0; s < 8; s++) begin
        ring_check(mu_active_addr(p, s), values[p][s] & 32'h0000_0fff,
                   $sformatf("MU_ACTIVE[%0d] of partition %0d %s", s, p, when));
        ring_check(weight_active_addr(p, s), values[p][8 + s] & 32'h0fff_0fff,
                   $sformatf("WEIGHT_ACTIVE[%0d] of partition %0d %s", s, p, when));
      end
  endtask

  task automatic test_apply();
    int apply_index = -1;
    int apply_request_edge = -1;
    int apply_done_edge = -1;
    int start_index;
    logic [31:0] a_value [4][16];
    logic [31:0] b_value [4][16];

    load_scenario("apply", 1'b0);
    load_apply_b();
    for (int i = 0; i < b_count; i++)
      if (b_list[i][47:32] == A_APPLY) apply_index = i;
    if (apply_index < 0) fail("ring_b.hex has no APPLY write");

    foreach (a_value[p, r]) a_value[p][r] = 32'h0;
    for (int i = 0; i < init_count; i++)
      for (int p = 0; p < 4; p++)
        for (int r = 0; r < 16; r++)
          if (init_list[i][47:32] == part_addr(p, r)) a_value[p][r] = init_list[i][31:0];
    b_value = a_value;
    for (int i = 0; i < b_count; i++)
      for (int p = 0; p < 4; p++)
        for (int r = 0; r < 16; r++)
          if (b_list[i][47:32] == part_addr(p, r)) b_value[p][r] = b_list[i][31:0];

    reset_both();
    configure();
    apply_mode = 1'b1;

    // Configuration A is applied with the beams idle and B is written to
    // elements 0 to 5 before any sample. Samples 0 to 7 must run on A alone.
    stream_hold_at = 0;
    fork
      stream_run(0, sample_count - 1);
      begin
        for (int i = 0; i < b_count; i++)
          if (in_first_six(b_list[i][47:32])) ring_write(b_list[i][47:32], b_list[i][31:0]);
        check_active(a_value, 4, "after APPLY with the beams idle");
        stream_hold_at = 8;
        wait (stream_waiting && stream_next == 8);
        check_active(a_value, 2, "after eight samples");

        // The stream then waits until the remaining writes fit into it and
        // APPLY meets its middle.
        start_index = apply_index > 21 ? apply_index - 21 : 0;
        for (int i = 0; i < b_count; i++) begin
          if (i == start_index) stream_hold_at = -1;
          if (in_first_six(b_list[i][47:32])) continue;
          ring_write(b_list[i][47:32], b_list[i][31:0]);
          if (i == apply_index) apply_request_edge = last_byte7_edge;
        end
        ring_settle();
        apply_done_edge = clk_edge;
      end
    join
    drain();

    if (output_count != sample_count)
      mismatch($sformatf("%0d outputs for %0d samples", output_count, sample_count));
    if (apply_switch < 0)
      mismatch("configuration B never reached the outputs");
    else if (apply_last_a < 7)
      mismatch($sformatf("samples 0 to 7 not all on configuration A, the last A sample is %0d", apply_last_a));
    else begin
      if (apply_switch_e0 + 3 <= apply_request_edge)
        mismatch($sformatf("sample %0d switched to B before the APPLY request", apply_switch));
      if (apply_last_a_e0 >= apply_done_edge)
        mismatch($sformatf("sample %0d still on A after the APPLY handshake completed", apply_last_a));
      $display("apply: samples 0 to %0d on configuration A, %0d to %0d on B", apply_last_a, apply_switch,
               sample_count - 1);
    end

    check_active(b_value, 4, "after the stream");
    check_status_word(32'h0, "after the stream");
  endtask

  // ----------------------------------------------------------------- capture
  task automatic start_capture(input int element, input int delay);
    ring_write(A_CAPTURE, 32'((delay << 8) | element));
    wait_status(S_CAPTURE_BUSY, 1'b1, 8, "CAPTURE_BUSY");
  endtask

  task automatic check_capture_writes();
    ring_write(16'h0100, ~cap_ref_mem[0][31:0]);
    ring_write(16'h02ff, ~cap_obs_mem[255][31:0]);
    ring_write(16'h0380, ~cap_g0_mem[128][31:0]);
    ring_write(16'h0401, ~cap_g1_mem[1][31:0]);
    ring_check(16'h0100, cap_ref_mem[0][31:0], "reference capture 0 after a write");
    ring_check(16'h02ff, cap_obs_mem[255][31:0], "observation capture 255 after a write");
    ring_check(16'h0380, cap_g0_mem[128][31:0], "G0 capture 128 after a write");
    ring_check(16'h0401, cap_g1_mem[1][31:0], "G1 capture 1 after a write");
  endtask

  task automatic check_capture_contents();
    for (int k = 0; k < 256; k++) begin
      ring_check(16'h0100 + 16'(k), cap_ref_mem[k][31:0], $sformatf("reference capture %0d", k));
      ring_check(16'h0200 + 16'(k), cap_obs_mem[k][31:0], $sformatf("observation capture %0d", k));
      ring_check(16'h0300 + 16'(k), cap_g0_mem[k][31:0], $sformatf("G0 capture %0d", k));
      ring_check(16'h0400 + 16'(k), cap_g1_mem[k][31:0], $sformatf("G1 capture %0d", k));
    end
  endtask

  task automatic check_tables_after();
    for (int i = 0; i < after_count; i++)
      ring_check(after_list[i][47:32], after_list[i][31:0], "table entry after the update");
  endtask

  // The newest entries are read back while the capture goes on writing, so
  // some reads meet a capture write in the same cycle.
  task automatic read_during_capture(input int outputs_before);
    int k;
    int round = 0;
    while (stream_next < sample_count) begin
      k = output_count - outputs_before - param(1) - 3;
      if (k > 255) break;
      if (k < 0) begin
        repeat (SAMPLE_CYCLES) @(negedge clk);
        continue;
      end
      ring_check(16'h0300 + 16'(k), cap_g0_mem[k][31:0], $sformatf("G0 capture %0d during the capture", k));
      ring_check(16'h0400 + 16'(k), cap_g1_mem[k][31:0], $sformatf("G1 capture %0d during the capture", k));
      if (round % 3 == 1)
        ring_check(16'h0100 + 16'(k), cap_ref_mem[k][31:0], $sformatf("reference capture %0d during the capture", k));
      if (round % 3 == 2)
        ring_check(16'h0200 + 16'(k), cap_obs_mem[k][31:0], $sformatf("observation capture %0d during the capture", k));
      round++;
    end
    $display("%0d rounds of capture reads while the capture ran", round);
  endtask

  // Capture reads from the ring while the update engine reads the same SRAMs,
  // until UPDATE_DONE
  task automatic read_during_update();
    logic [31:0] status;
    int k = 0;
    for (int poll = 0; poll < 400; poll++) begin
      ring_check(16'h0100 + 16'(k), cap_ref_mem[k][31:0], $sformatf("reference capture %0d during the update", k));
      ring_check(16'h0200 + 16'(k), cap_obs_mem[k][31:0], $sformatf("observation capture %0d during the update", k));
      ring_check(16'h0300 + 16'(k), cap_g0_mem[k][31:0], $sformatf("G0 capture %0d during the update", k));
      k = (k + 53) % 256;
      read_status(status);
      if (status[S_UPDATE_DONE] === 1'b1) return;
    end
    mismatch("UPDATE_DONE not set while reading the capture SRAMs");
  endtask

  // Capture of the scenario's element over the whole stream.
  task automatic capture_run_stream();
    int outputs_before = output_count;
    ring_write(A_OBS_GAIN, param_mem[3][31:0]);
    start_capture(param(0), param(1));
    obs_enable = 1'b1;
    fork
      stream_run(0, sample_count - 1);
      read_during_capture(outputs_before);
    join
    drain();
    if (output_count - outputs_before != sample_count)
      mismatch($sformatf("%0d outputs for %0d samples", output_count - outputs_before, sample_count));
    wait_status(S_CAPTURE_DONE, 1'b1, 8, "CAPTURE_DONE");
    check_status_word(32'h0000_0004, "after the capture");
  endtask

  task automatic test_capture();
    load_scenario("capture", 1'b1);
    reset_both();
    configure();
    capture_run_stream();
    check_capture_contents();
    check_capture_writes();
    ring_write(A_UPDATE, param_mem[2][31:0]);
    read_during_update();
    check_status_word(32'h0000_0014, "after the update");
    ring_check(A_UPDATE, param_mem[2][31:0], "UPDATE");
    ring_check(A_CAPTURE, 32'((param(1) << 8) | param(0)), "CAPTURE");
    check_tables_after();
  endtask

  // --------------------------------------------------------------------- tap
  function automatic logic [31:0] tag_code(input int tag);
    return {8'h00, 12'(tag), ~12'(tag)};
  endfunction

  // Capture of one bypassed element, started while the stream runs. The
  // observation words carry the sample number, so each reference word is
  // checked against the output of its own sample.
  task automatic tap_pass(input int element, input int pass);
    int start_at = 6 + 3 * pass;
    int origin;
    int k;
    logic [31:0] data;

    // Two zero samples clear the front-end and element histories, so the
    // stream can start again from sample 0 without a reset.
    if (pass != 0)
      repeat (2) begin
        beam_pulse(TAG_UNCHECKED, 48'h0);
        repeat (SAMPLE_CYCLES - 2) @(negedge clk);
      end
    fork
      stream_run(0, sample_count - 1);
      begin
        wait (stream_next >= start_at);
        start_capture(element, 0);
      end
    join
    drain();
    wait_status(S_CAPTURE_DONE, 1'b1, 8, "CAPTURE_DONE");

    // first captured sample
    ring_read(16'h0200, data);
    origin = int'(data[23:12]);
    if (data !== tag_code(origin) || origin < start_at - 1 || origin + 255 >= sample_count) begin
      mismatch($sformatf("capture of element %0d: observation capture 0 reads %08h", element, data));
      return;
    end
    $display("capture of element %0d holds samples %0d to %0d", element, origin, origin + 255);

    // spot entries
    k = 0;
    while (k < 256) begin
      ring_check(16'h0200 + 16'(k), tag_code(origin + k),
                 $sformatf("observation capture %0d of element %0d", k, element));
      ring_check(16'h0100 + 16'(k), {4'h0, elem_word(expect_mem[origin + k][447:0], element)},
                 $sformatf("reference capture %0d of element %0d", k, element));
      ring_check(16'h0300 + 16'(k), 32'h4000_0000, $sformatf("G0 capture %0d of element %0d", k, element));
      ring_check(16'h0400 + 16'(k), 32'h0, $sformatf("G1 capture %0d of element %0d", k, element));
      k = k < 4 ? k + 1 : k == 235 ? 255 : k + 21;
    end
  endtask

  // Element 0 of partition 0 through the predistorter with one word in all
  // its tap-0 and all its tap-1 entries. Each gain part repeats the bits
  // 100 in every second Booth digit, which the scenarios' gains seldom reach.
  // The other elements of partition 0 read tables of no known contents.
  task automatic gain_pass(input logic [31:0] word0, input logic [31:0] word1);
    for (int index = 0; index < 64; index++) begin
      ring_write(tap0_addr(0, index), word0);
      ring_write(tap1_addr(0, index), word1);
    end
    ring_write(control_addr(0), 32'h1);
    gain_table0  = word0;
    gain_table1  = word1;
    gain_element = 0;
    skip_mask    = 16'h000e;

    repeat (2) begin
      beam_pulse(TAG_UNCHECKED, 48'h0);
      repeat (SAMPLE_CYCLES - 2) @(negedge clk);
    end
    stream_run(0, sample_count - 1);
    drain();

    ring_write(control_addr(0), 32'h0);
    gain_element = -1;
    skip_mask    = '0;
  endtask

  // Local elements 0 to 3 of the bypassed partitions 0, 2 and 3
  task automatic test_tap();
    int elements [4] = '{0, 9, 14, 3};
    load_scenario("capture", 1'b1);
    for (int i = 0; i < sample_count; i++) obs_mem[i] = tag_code(i);
    reset_both();
    configure();
    obs_enable = 1'b1;
    foreach (elements[i]) tap_pass(elements[i], i);
    check_status_word(32'h0000_0004, "after the captures");

    // gain words
    obs_enable = 1'b0;
    gain_pass(32'h4888_e222, 32'h0888_2222);
    gain_pass(32'h3222_0888, 32'he222_f888);
  endtask

  // ----------------------------------------------------------------- discard
  int          first_write [2][64];
  logic [31:0] table_value [logic [15:0]];

  function automatic int amplitude_index(input logic [27:0] x);
    int xi = int'($signed(x[27:14]));
    int xq = int'($signed(x[13:0]));
    int m;
    if (xi < 0) xi = -xi;
    if (xq < 0) xq = -xq;
    m = xi > xq ? xi + xq / 2 : xq + xi / 2;
    return m / 128 > 63 ? 63 : m / 128;
  endfunction

  // Capture step at which the update first writes each entry of the
  // captured element, 256 for entries it never writes
  task automatic plan_update_writes();
    int index [256];
    foreach (first_write[t, i]) first_write[t][i] = 256;
    for (int k = 0; k < 256; k++) begin
      index[k] = amplitude_index(cap_ref_mem[k][27:0]);
      if (first_write[0][index[k]] == 256) first_write[0][index[k]] = k;
      if (k > 0 && first_write[1][index[k - 1]] == 256) first_write[1][index[k - 1]] = k;
    end
  endtask

  function automatic logic [15:0] captured_entry(input int tap, input int index);
    int p = param(0) / 4;
    int entry = (param(0) % 4) * 64 + index;
    return tap == 0 ? tap0_addr(p, entry) : tap1_addr(p, entry);
  endfunction

  task automatic host_write(input logic [15:0] addr, input logic [31:0] value);
    ring_write(addr, value);
    table_value[addr] = value;
  endtask

  // Two zero samples clear the front-end and element histories, so a
  // capture started ahead of sample 0 holds samples 0 to 255 again.
  task automatic restart_capture();
    repeat (2) begin
      beam_pulse(TAG_UNCHECKED, 48'h0);
      repeat (SAMPLE_CYCLES - 2) @(negedge clk);
    end
    drain();
    start_capture(param(0), param(1));
  endtask

  task automatic check_no_update(input logic [31:0] expected, input string when);
    ring_write(A_UPDATE, param_mem[2][31:0]);
    check_status_word(expected, {"after an UPDATE write ", when});
  endtask

  task automatic test_discard();
    int          update_start;
    int          update_cycles;
    int          discard_edge;
    int          late_index = -1;
    logic [31:0] discard_status;
    logic [15:0] other_partition;
    logic [15:0] other_element;
    logic [15:0] entry;
    logic [31:0] status;
    ring_response_t update_response;
    ring_response_t write_response;

    load_scenario("capture", 1'b1);
    plan_update_writes();
    for (int i = 0; i < after_count; i++) table_value[after_list[i][47:32]] = after_list[i][31:0];
    other_partition = unused_entry((param(0) / 4 + 1) % 4, 0, param(0) % 4);
    other_element   = unused_entry(param(0) / 4, 1, (param(0) % 4) ^ 1);
    if (other_partition == 16'hffff || other_element == 16'hffff) fail("no unused table entry for the discard checks");
    reset_both();
    configure();

    // first capture, and an update with writes to other elements' tables
    ring_write(A_OBS_GAIN, param_mem[3][31:0]);
    start_capture(param(0), param(1));
    obs_enable = 1'b1;
    stream_run(0, sample_count - 1);
    drain();
    wait_status(S_CAPTURE_DONE, 1'b1, 8, "CAPTURE_DONE");
    ring_write(A_UPDATE, param_mem[2][31:0]);
    update_start = last_byte7_edge;
    ring_write(other_partition, 32'h1357_2468);
    ring_write(other_element, 32'h2468_1357);
    read_status(status);
    if (status[S_UPDATE_BUSY] !== 1'b1 || status[S_DISCARDED] !== 1'b0)
      mismatch($sformatf("STATUS %08h after writes to other elements' tables during the update", status));
    wait_status(S_UPDATE_DONE, 1'b1, 400, "UPDATE_DONE");
    update_cycles = clk_edge - update_start;
    $display("update of element %0d seen done %0d cycles after its start", param(0), update_cycles);
    check_status_word(32'h0000_0014, "after an update with writes to other elements' tables");
    ring_check(other_partition, 32'h1357_2468, "table entry of another partition written during the update");
    ring_check(other_element, 32'h2468_1357, "table entry of another element written during the update");
    check_tables_after();

    // write after the end of the capture
    entry = captured_entry(1, amplitude_index(cap_ref_mem[0][27:0]));
    host_write(entry, ~table_value[entry]);
    discard_status = 32'h0000_0030;
    check_status_word(discard_status, "after a table write of the captured element with CAPTURE_DONE");
    ring_write(A_STATUS, 32'h0000_001f);
    check_status_word(discard_status, "after writing 0 to CAPTURE_DISCARDED");
    check_no_update(discard_status, "behind a capture discarded after its end");
    repeat (update_cycles / 4) @(negedge clk);
    check_status_word(discard_status, "a while after that UPDATE write");
    ring_check(entry, table_value[entry], "tap-1 entry written after the end of the capture");
    ring_write(A_STATUS, 32'h0000_0020);
    discard_status = 32'h0000_0010;
    check_status_word(discard_status, "after clearing CAPTURE_DISCARDED");

    // write during a capture
    skip_mask = 16'(1 << param(0));
    restart_capture();
    fork
      stream_run(0, sample_count - 1);
      begin
        wait (stream_next >= 64);
        read_status(status);
        if (status[S_CAPTURE_BUSY] !== 1'b1) fail("bench: the second capture is not running at sample 64");
        entry = captured_entry(0, amplitude_index(cap_ref_mem[1][27:0]));
        host_write(entry, ~table_value[entry]);
        discard_status = 32'h0000_0030;
        check_status_word(discard_status, "after a table write of the captured element during the capture");
        ring_check(entry, table_value[entry], "tap-0 entry written during the capture");
        check_no_update(discard_status, "behind a capture discarded while it ran");
        ring_write(A_STATUS, 32'h0000_0020);
        discard_status = 32'h0000_0010;
        check_status_word(discard_status, "after clearing CAPTURE_DISCARDED");
      end
    join
    drain();
    check_status_word(discard_status, "after the stream of the discarded capture");

    // The gains used have changed since the first capture, so late entries
    // still hold the first capture's words only if the capture stopped.
    for (int k = 160; k < 256; k += 3) begin
      ring_check(16'h0300 + 16'(k), cap_g0_mem[k][31:0], $sformatf("G0 capture %0d after the discard", k));
      ring_check(16'h0400 + 16'(k), cap_g1_mem[k][31:0], $sformatf("G1 capture %0d after the discard", k));
    end

    // write during an update, on an entry the update reaches late
    for (int i = 0; i < 64; i++)
      if (first_write[0][i] < 256 && (late_index < 0 || first_write[0][i] > first_write[0][late_index]))
        late_index = i;
    restart_capture();
    stream_run(0, sample_count - 1);
    drain();
    wait_status(S_CAPTURE_DONE, 1'b1, 8, "CAPTURE_DONE of the third capture");
    check_status_word(32'h0000_0014, "after the third capture");
    entry = captured_entry(0, late_index);
    fork
      begin
        ring_send(8'h00, OP_WRITE, A_UPDATE, param_mem[2][31:0]);
        ring_send(8'h00, OP_WRITE, entry, ~table_value[entry]);
        ring_idle();
      end
      begin
        ring_wait_byte(7);
        update_start = clk_edge;
        ring_wait_byte(7);
        discard_edge = clk_edge;
      end
    join
    ring_take(OP_WRITE, A_UPDATE, update_response);
    ring_take(OP_WRITE, entry, write_response);
    if (update_response.status !== ST_ACCEPTED)
      mismatch($sformatf("UPDATE write after the third capture: status %s", status_name(update_response.status)));
    if (write_response.status === ST_ACCEPTED) table_value[entry] = ~table_value[entry];
    else host_write(entry, ~table_value[entry]);
    if ((discard_edge - update_start) * 256 >= update_cycles * 64)
      fail($sformatf("bench: the table write came %0d cycles into an update of %0d", discard_edge - update_start,
                     update_cycles));
    discard_status = 32'h0000_0020;
    check_status_word(discard_status, "after a table write of the captured element during the update");
    repeat (update_cycles) @(negedge clk);
    check_status_word(discard_status, "after the discarded update would have ended");
    ring_check(entry, table_value[entry], $sformatf("tap-0 entry %0d written during the update", late_index));
    for (int t = 0; t < 2; t++)
      for (int i = 0; i < 64; i++)
        if (first_write[t][i] >= 64 && first_write[t][i] < 256 && captured_entry(t, i) != entry)
          ring_check(captured_entry(t, i), table_value[captured_entry(t, i)],
                     $sformatf("tap-%0d entry %0d, first written at step %0d of the discarded update", t, i,
                               first_write[t][i]));
    check_no_update(discard_status, "behind a discarded update");
    ring_write(A_STATUS, 32'h0000_0020);
    check_status_word(32'h0, "after clearing CAPTURE_DISCARDED");
  endtask

  // -------------------------------------------------------------------- gaps
  task automatic run_update(input int element, input int max_polls);
    int first_sample = stream_next;
    realtime start = $realtime;
    update_element = element;
    update_window  = 1'b1;
    ring_write(A_UPDATE, param_mem[2][31:0]);
    wait_status(S_UPDATE_DONE, 1'b1, max_polls, "UPDATE_DONE");
    $display("update of element %0d seen done after %0.1f us, samples %0d to %0d", element,
             ($realtime - start) / 1000.0, first_sample, stream_next);
    fork
      begin
        repeat (30) @(posedge clk);
        update_window = 1'b0;
      end
    join_none
  endtask

  task automatic test_gaps();
    int second = 0;
    int last;
    logic [31:0] status;

    load_scenario("gaps", 1'b1);
    second = param(7);
    last   = sample_count - 1;
    if (second <= 0 || second >= sample_count) fail($sformatf("params.hex gives S2 %0d", second));
    reset_both();
    configure();

    ring_write(A_OBS_GAIN, param_mem[3][31:0]);
    start_capture(param(0), param(1));
    obs_enable     = 1'b1;
    stream_hold_at = second;
    overrun_after  = 20;
    fork
      stream_run(0, last);
      begin
        // dropped sample
        wait (stream_next > overrun_after + 1);
        read_status(status);
        if (status[S_OVERRUN] !== 1'b1) mismatch("BEAM_OVERRUN not set by a sample 3 cycles after the last");
        ring_write(A_STATUS, 32'h1);
        overrun_expected = 1'b0;
        read_status(status);
        if (status[S_OVERRUN] !== 1'b0) mismatch("BEAM_OVERRUN not cleared by writing 1");
        if (status[S_CAPTURE_BUSY] !== 1'b1) mismatch("CAPTURE_BUSY fell after clearing BEAM_OVERRUN");

        // first capture and update, traffic with gaps
        wait_status(S_CAPTURE_DONE, 1'b1, 400, "CAPTURE_DONE of the first capture");
        $display("first capture done by sample %0d", stream_next);
        gap_mode = 1;
        run_update(param(0), 400);

        // second capture from sample S2
        wait (stream_waiting && stream_next == second);
        start_capture(param(6), param(1));
        gap_mode = 0;
        stream_hold_at = -1;
        wait_status(S_CAPTURE_DONE, 1'b1, 400, "CAPTURE_DONE of the second capture");
        $display("second capture done by sample %0d", stream_next);
        gap_mode = 1;
        run_update(param(6), 400);
      end
    join
    drain();
    if (output_count != sample_count)
      mismatch($sformatf("%0d outputs for %0d samples", output_count, sample_count));
    $display("%0d samples broadcast inside update windows", window_samples);
    check_status_word(32'h0000_0014, "after both updates");
    check_capture_contents();
    check_tables_after();
  endtask

  // -------------------------------------------------------------------- ring
  // With an observation sample in every cycle the observation capture is
  // written in 256 cycles in a row, and a ring READ of it waits behind them.
  // A WRITE right behind that READ must find the handshake busy and change
  // nothing. The capture of element 0 is fed by unchecked samples.
  task automatic busy_behind_capture_writes();
    ring_response_t read_response;
    ring_response_t write_response;
    logic [31:0] gain;
    logic [31:0] first_word;
    logic [31:0] last_word;
    bit          feeding = 1'b1;

    ring_read(A_OBS_GAIN, gain);
    obs_every_cycle = 1'b1;
    fork
      while (feeding) begin
        beam_pulse(TAG_UNCHECKED, beam_mem[0][47:0]);
        repeat (SAMPLE_CYCLES - 2) @(negedge clk);
      end
      begin
        ring_write(A_CAPTURE, 32'h0);
        ring_send(8'h00, OP_READ, 16'h02ff, 32'h0);
        ring_send(8'h00, OP_WRITE, A_OBS_GAIN, ~gain);
        ring_idle();
        ring_take(OP_READ, 16'h02ff, read_response);
        ring_take(OP_WRITE, A_OBS_GAIN, write_response);
        if (read_response.status !== ST_ACCEPTED)
          mismatch($sformatf("READ of the observation capture after its start: status %s, expected ACCEPTED",
                             status_name(read_response.status)));
        if (write_response.status !== ST_BUSY)
          mismatch($sformatf("WRITE behind a READ that waits for capture writes: status %s, expected BUSY",
                             status_name(write_response.status)));
        response_state = ST_PENDING;
        ring_fetch(16'h02ff, last_word);
        ring_read(16'h0200, first_word);
        feeding = 1'b0;
      end
    join
    obs_every_cycle = 1'b0;
    drain();

    if (last_word !== {8'h00, 24'(first_word + 255)} || first_word[31:24] !== 8'h00)
      mismatch($sformatf("observation capture from one sample per cycle: entry 0 %08h, entry 255 %08h", first_word,
                         last_word));
    ring_check(A_OBS_GAIN, gain, "OBS_GAIN after a WRITE answered BUSY");
  endtask

  task automatic test_ring();
    ring_response_t response;
    ring_response_t burst [7];
    logic [15:0] burst_addr [7];
    logic [31:0] burst_old [7];
    logic [31:0] burst_new [7];
    logic [31:0] data;
    logic [31:0] status;
    logic [15:0] unmapped [12];
    int          control_neighbours [5];

    unmapped = '{16'h0006, 16'h0007, 16'h00ff, 16'h0500, 16'h0fff, 16'h1022,
                 16'h10ff, 16'h1300, 16'h17ff, 16'h2000, 16'h8000, 16'hffff};
    control_neighbours = '{'h022, 'h028, 'h030, 'h060, 'h0a0};
    load_scenario("capture", 1'b1);
    reset_both();

    // fetch and NOP
    ring_expect_status(OP_FETCH, 16'h0000, 32'h0, ST_EMPTY, "FETCH before any READ");
    ring_expect_status(OP_NOP, 16'h1234, 32'ha5a5_5a5a, ST_ACCEPTED, "NOP");
    ring_expect_status(OP_FETCH, 16'h0000, 32'h0, ST_EMPTY, "FETCH after NOP");

    // reset values
    ring_check(A_ID, ID_VALUE, "ID");
    ring_check(A_STATUS, 32'h0, "STATUS after reset");
    ring_check(A_CAPTURE, 32'h0, "CAPTURE after reset");
    ring_check(A_UPDATE, 32'h0, "UPDATE after reset");
    ring_check(A_OBS_GAIN, OBS_GAIN_RESET, "OBS_GAIN after reset");
    ring_check(A_APPLY, 32'h0, "APPLY");
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 8; s++) begin
        ring_check(mu_addr(p, s), 32'h0, $sformatf("MU[%0d] of partition %0d after reset", s, p));
        ring_check(weight_addr(p, s), 32'h0, $sformatf("WEIGHT[%0d] of partition %0d after reset", s, p));
        ring_check(mu_active_addr(p, s), 32'h0, $sformatf("MU_ACTIVE[%0d] of partition %0d after reset", s, p));
        ring_check(weight_active_addr(p, s), 32'h0,
                   $sformatf("WEIGHT_ACTIVE[%0d] of partition %0d after reset", s, p));
      end
      ring_check(control_addr(p), 32'h0, $sformatf("CONTROL of partition %0d after reset", p));
      ring_check(clip_addr(p), 32'h0, $sformatf("CLIP of partition %0d after reset", p));
    end

    // unknown operations change nothing
    ring_expect_status(8'h04, A_OBS_GAIN, 32'h0, ST_BAD_OP, "operation 0x04");
    ring_expect_status(8'h7f, mu_addr(0, 0), 32'h123, ST_BAD_OP, "operation 0x7f");
    ring_expect_status(8'hff, A_CAPTURE, 32'h0305, ST_BAD_OP, "operation 0xff");
    ring_frame(OP_FETCH, 16'h0000, 32'h0, response);
    if (response.status !== ST_DONE || response.data_out !== 32'h0)
      mismatch($sformatf("FETCH after bad operations: %s %08h, expected DONE 00000000",
                         status_name(response.status), response.data_out));
    ring_check(A_OBS_GAIN, OBS_GAIN_RESET, "OBS_GAIN after operation 0x04");
    ring_check(mu_addr(0, 0), 32'h0, "MU[0] of partition 0 after operation 0x7f");
    ring_check(A_CAPTURE, 32'h0, "CAPTURE after operation 0xff");
    ring_check(A_STATUS, 32'h0, "STATUS after operation 0xff");

    // unmapped addresses
    foreach (unmapped[i]) ring_check(unmapped[i], 32'h0, "unmapped address");
    ring_write(16'h0006, 32'hffff_ffff);
    ring_write(16'h1022, 32'hffff_ffff);
    ring_write(16'h1300, 32'hffff_ffff);
    ring_check(16'h0006, 32'h0, "unmapped address after a write");
    ring_check(16'h1022, 32'h0, "unmapped address after a write");
    ring_check(16'h1300, 32'h0, "unmapped address after a write");
    ring_check(control_addr(0), 32'h0, "CONTROL of partition 0 after unmapped writes");
    ring_check(mu_addr(0, 1), 32'h0, "MU[1] of partition 0 after unmapped writes");
    ring_check(A_STATUS, 32'h0, "STATUS after unmapped writes");

    // unmapped local addresses with PD_ENABLE set
    // Each address differs from CONTROL in one bit of the register decode.
    for (int p = 0; p < 4; p++) ring_write(control_addr(p), 32'h1);
    for (int p = 0; p < 4; p++) begin
      foreach (control_neighbours[i])
        ring_check(part_addr(p, control_neighbours[i]), 32'h0,
                   $sformatf("local address %03h of partition %0d with PD_ENABLE set", control_neighbours[i], p));
      ring_check(control_addr(p), 32'h1, $sformatf("CONTROL of partition %0d after a write of 1", p));
    end
    for (int p = 0; p < 4; p++) ring_write(control_addr(p), 32'h0);
    ring_check(control_addr(3), 32'h0, "CONTROL of partition 3 after a write of 0");

    // writes with the read right behind, idle
    begin
      logic [15:0] addrs [9];
      logic [31:0] values [9];
      addrs[0] = mu_addr(2, 3);
      addrs[1] = weight_addr(3, 5);
      addrs[2] = control_addr(1);
      addrs[3] = tap0_addr(0, 8'h55);
      addrs[4] = tap1_addr(3, 8'haa);
      addrs[5] = tap0_addr(2, 8'hff);
      addrs[6] = A_OBS_GAIN;
      addrs[7] = A_UPDATE;
      addrs[8] = A_STATUS;
      values = '{32'h0000_0abc, 32'h0123_0456, 32'h1, 32'hdead_beef,
                 32'h1234_5678, 32'h8001_7ffe, 32'h1234_5678, 32'h0000_000a, 32'h0};
      for (int i = 0; i < 9; i++) begin
        ring_response_t write_response;
        ring_send(8'h00, OP_WRITE, addrs[i], values[i]);
        ring_send(8'h00, OP_READ, addrs[i], 32'h0);
        ring_idle();
        ring_take(OP_WRITE, addrs[i], write_response);
        ring_take(OP_READ, addrs[i], response);
        if (write_response.status !== ST_ACCEPTED)
          mismatch($sformatf("idle WRITE %04h: status %s", addrs[i], status_name(write_response.status)));
        if (response.status === ST_ACCEPTED) begin
          response_state = ST_PENDING;
          ring_fetch(addrs[i], data);
        end else if (response.status === ST_BUSY)
          ring_read(addrs[i], data);
        else begin
          mismatch($sformatf("READ behind a WRITE: status %s", status_name(response.status)));
          ring_read(addrs[i], data);
        end
        if (data !== values[i])
          mismatch($sformatf("read behind the write of %04h: %08h, expected %08h", addrs[i], data, values[i]));
      end
    end
    ring_check(A_STATUS, 32'h0, "STATUS after an UPDATE write with no capture");
    ring_idle(6);
    ring_check(tap0_addr(0, 8'h55), 32'hdead_beef, "table entry read while idle");

    // the response register keeps DONE
    ring_expect_status(OP_FETCH, 16'h0000, 32'h0, ST_DONE, "second FETCH after DONE");
    ring_frame(OP_FETCH, 16'h0000, 32'h0, response);
    if (response.status !== ST_DONE || response.data_out !== 32'hdead_beef)
      mismatch($sformatf("third FETCH: %s %08h, expected DONE deadbeef", status_name(response.status),
                         response.data_out));

    // port B of both tables in every partition
    for (int p = 0; p < 4; p++) begin
      ring_write(tap0_addr(p, 8'h3c), 32'h5a00_00a5 | 32'(p) << 12);
      ring_write(tap1_addr(p, 8'hc3), 32'ha500_005a | 32'(p) << 20);
    end
    for (int p = 0; p < 4; p++) begin
      ring_check(tap0_addr(p, 8'h3c), 32'h5a00_00a5 | 32'(p) << 12, $sformatf("tap-0 entry of partition %0d", p));
      ring_check(tap1_addr(p, 8'hc3), 32'ha500_005a | 32'(p) << 20, $sformatf("tap-1 entry of partition %0d", p));
    end

    // read-only fields and registers
    ring_write(A_STATUS, 32'h0000_001e);
    ring_check(A_STATUS, 32'h0, "STATUS after writing its read-only bits");
    ring_write(A_ID, 32'h0);
    ring_check(A_ID, ID_VALUE, "ID after a write");
    ring_write(mu_active_addr(0, 0), 32'h777);
    ring_check(mu_active_addr(0, 0), 32'h0, "MU_ACTIVE[0] of partition 0 after a write");

    // frames for other nodes and frames cut short
    ring_send(8'h01, OP_WRITE, A_OBS_GAIN, 32'h0);
    ring_idle();
    ring_take(OP_WRITE, A_OBS_GAIN, response);
    if (response.status !== 8'h00) mismatch("frame with HOP 1 got a status byte");
    ring_send(8'h80, OP_READ, A_ID, 32'h0);
    ring_idle();
    ring_take(OP_READ, A_ID, response);
    ring_send(8'h00, OP_WRITE, A_OBS_GAIN, 32'hffff_0000, 7);
    ring_idle(2);
    ring_check(A_OBS_GAIN, 32'h1234_5678, "OBS_GAIN after frames not for this node or cut before byte 7");
    ring_send(8'h00, OP_WRITE, A_OBS_GAIN, 32'h0bad_cafe, 8);
    ring_idle(2);
    ring_check(A_OBS_GAIN, 32'h1234_5678, "OBS_GAIN after a WRITE cut after byte 7");
    ring_send(8'h00, OP_READ, A_ID, 32'h0, 8);
    ring_idle(2);
    ring_frame(OP_FETCH, 16'h0000, 32'h0, response);
    if (response.status !== ST_DONE || response.data_out !== 32'h1234_5678)
      mismatch($sformatf("FETCH after a READ cut after byte 7: %s %08h, expected DONE 12345678",
                         status_name(response.status), response.data_out));

    // apply with the beams idle copies at once, later shadow writes wait
    ring_write(A_APPLY, 32'h1);
    ring_check(A_APPLY, 32'h0, "APPLY after a write");
    ring_check(mu_active_addr(2, 3), 32'h0000_0abc, "MU_ACTIVE[3] of partition 2 after APPLY with no sample");
    ring_check(weight_active_addr(3, 5), 32'h0123_0456, "WEIGHT_ACTIVE[5] of partition 3 after APPLY with no sample");
    ring_write(mu_addr(2, 3), 32'h0000_0555);
    ring_write(weight_addr(3, 5), 32'h0321_0654);
    beam_pulse(TAG_UNCHECKED, beam_mem[0][47:0]);
    drain();
    ring_check(mu_active_addr(2, 3), 32'h0000_0abc, "MU_ACTIVE[3] of partition 2 after a shadow write and a sample");
    ring_check(weight_active_addr(3, 5), 32'h0123_0456,
               "WEIGHT_ACTIVE[5] of partition 3 after a shadow write and a sample");
    ring_check(mu_addr(2, 3), 32'h0000_0555, "MU[3] of partition 2 after a write behind APPLY");

    // a read held up by a main reset
    fork
      begin
        ring_wait_byte(7);
        #(1.0 + clk_period);
        rst_n = 1'b0;
      end
      begin
        ring_send(8'h00, OP_READ, tap0_addr(0, 8'h55), 32'h0);
        ring_idle();
        ring_take(OP_READ, tap0_addr(0, 8'h55), response);
      end
    join
    if (response.status !== ST_ACCEPTED)
      mismatch($sformatf("READ before rst_n: status %s, expected ACCEPTED", status_name(response.status)));
    ring_expect_status(OP_FETCH, 16'h0000, 32'h0, ST_PENDING, "FETCH while rst_n holds a READ");
    ring_expect_status(OP_WRITE, A_OBS_GAIN, 32'h0, ST_NOT_READY, "WRITE while rst_n is asserted");
    @(negedge clk);
    rst_n = 1'b1;
    response_state = ST_PENDING;
    ring_fetch(tap0_addr(0, 8'h55), data);
    if (data !== 32'hdead_beef) mismatch($sformatf("READ across rst_n: %08h, expected deadbeef", data));

    // main reset values, tables kept
    ring_check(A_OBS_GAIN, OBS_GAIN_RESET, "OBS_GAIN after rst_n");
    ring_check(A_UPDATE, 32'h0, "UPDATE after rst_n");
    ring_check(mu_addr(2, 3), 32'h0, "MU[3] of partition 2 after rst_n");
    ring_check(mu_active_addr(2, 3), 32'h0, "MU_ACTIVE[3] of partition 2 after rst_n");
    ring_check(control_addr(1), 32'h0, "CONTROL of partition 1 after rst_n");
    ring_check(tap1_addr(3, 8'haa), 32'h1234_5678, "table entry after rst_n");

    // capture scenario, then ring traffic during its update
    configure();
    capture_run_stream();
    burst_addr[0] = mu_addr(3, 1);
    burst_addr[1] = tap0_addr(1, 8'h0a);
    burst_addr[2] = tap1_addr(1, 8'h4a);
    burst_addr[3] = weight_addr(0, 2);
    burst_addr[4] = A_CAPTURE;
    burst_addr[5] = A_OBS_GAIN;
    burst_addr[6] = A_UPDATE;
    burst_new = '{32'h0000_05a5, 32'h1111_2222, 32'h3333_4444, 32'h07ff_0800, 32'h0000_2a03,
                  32'h2000_e000, 32'h0000_0001};
    for (int i = 0; i < 7; i++) ring_read(burst_addr[i], burst_old[i]);
    ring_write(A_UPDATE, param_mem[2][31:0]);
    for (int i = 0; i < 7; i++) ring_send(8'h00, OP_WRITE, burst_addr[i], burst_new[i]);
    ring_idle();
    for (int i = 0; i < 7; i++) begin
      ring_take(OP_WRITE, burst_addr[i], burst[i]);
      $display("back-to-back WRITE %04h during the update: %s", burst_addr[i], status_name(burst[i].status));
      if (burst[i].status !== ST_ACCEPTED && burst[i].status !== ST_BUSY)
        mismatch($sformatf("back-to-back WRITE %04h during the update: status %s", burst_addr[i],
                           status_name(burst[i].status)));
    end

    // reads right behind writes during the update, STATUS first
    begin
      logic [15:0] addrs [3];
      logic [31:0] values [3];
      addrs[0] = A_STATUS;
      addrs[1] = mu_addr(3, 2);
      addrs[2] = tap0_addr(1, 8'h0b);
      values = '{32'h0, 32'h0000_0123, 32'h5555_6666};
      for (int i = 0; i < 3; i++) begin
        ring_response_t write_response;
        ring_send(8'h00, OP_WRITE, addrs[i], values[i]);
        ring_send(8'h00, OP_READ, addrs[i], 32'h0);
        ring_idle();
        ring_take(OP_WRITE, addrs[i], write_response);
        ring_take(OP_READ, addrs[i], response);
        if (write_response.status !== ST_ACCEPTED && write_response.status !== ST_BUSY)
          mismatch($sformatf("WRITE %04h during the update: status %s", addrs[i], status_name(write_response.status)));
        if (write_response.status === ST_BUSY) ring_write(addrs[i], values[i]);
        if (response.status === ST_ACCEPTED) begin
          response_state = ST_PENDING;
          ring_fetch(addrs[i], data);
        end else
          ring_read(addrs[i], data);
        if (addrs[i] == A_STATUS) begin
          if (data[S_UPDATE_BUSY] !== 1'b1 || data[S_UPDATE_DONE] !== 1'b0)
            mismatch($sformatf("STATUS right after the back-to-back writes: %08h, the update must still run", data));
          if (data[S_CAPTURE_BUSY] !== 1'b0)
            mismatch("CAPTURE write during the update started a capture");
        end else if (data !== values[i])
          mismatch($sformatf("read behind the write of %04h during the update: %08h, expected %08h", addrs[i], data,
                             values[i]));
      end
    end
    wait_status(S_UPDATE_DONE, 1'b1, 400, "UPDATE_DONE");
    check_status_word(32'h0000_0014, "after the update");
    for (int i = 0; i < 7; i++)
      ring_check(burst_addr[i], burst[i].status === ST_ACCEPTED ? burst_new[i] : burst_old[i],
                 $sformatf("register after a %s back-to-back write", status_name(burst[i].status)));
    check_tables_after();

    busy_behind_capture_writes();
  endtask

  // ----------------------------------------------------------- reset checks
  typedef struct {
    logic [7:0]  op;
    logic [15:0] addr;
    int          delay;
  } reset_case_t;

  logic [31:0] held_value [logic [15:0]];

  function automatic logic [31:0] flip(input logic [15:0] addr, input logic [31:0] value);
    if (addr >= 16'h1000 && addr[9:0] < 10'h008) return value ^ 32'h0000_0fff;
    return ~value;
  endfunction

  task automatic setup_reset_targets(output logic [15:0] targets [4]);
    targets[0] = unused_entry(0, 0, 1);
    targets[1] = unused_entry(3, 1, 2);
    targets[2] = mu_addr(2, 5);
    targets[3] = A_OBS_GAIN;
    if (targets[0] == 16'hffff || targets[1] == 16'hffff) fail("no unused table entry for the reset checks");
    held_value[targets[0]] = 32'h1357_9bdf;
    held_value[targets[1]] = 32'h2468_ace0;
    held_value[targets[2]] = 32'h0000_0a5c;
    held_value[targets[3]] = 32'h0f0f_3c3c;
    for (int i = 0; i < 4; i++) ring_write(targets[i], held_value[targets[i]]);
  endtask

  // ring_rst_n 0, 1 or 2 clk cycles after the request rises
  task automatic ring_reset_case(input reset_case_t rc);
    logic [31:0] old_value = held_value[rc.addr];
    logic [31:0] new_value = flip(rc.addr, old_value);
    logic [31:0] data;
    string what = $sformatf("%s of %04h with ring_rst_n %0d cycles after the request",
                            rc.op == OP_WRITE ? "WRITE" : "READ", rc.addr, rc.delay);

    ring_idle(4);
    stream_hot = 1'b1;
    fork
      begin
        ring_wait_byte(8);
        #(1.0 + rc.delay * clk_period);
        ring_rst_n = 1'b0;
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        ring_send(8'h00, rc.op, rc.addr, new_value);
        ring_idle();
      end
    join
    response_state = ST_EMPTY;
    stream_hot = 1'b0;
    ring_idle(2);

    // first frame the node may take, then the read-back
    ring_expect_status(OP_FETCH, 16'h0000, 32'h0, ST_EMPTY, {"first FETCH after ", what});
    if (last_start_edges != 4) fail($sformatf("bench: FETCH at ring edge %0d after the reset", last_start_edges));
    ring_read(rc.addr, data);
    if (rc.op == OP_WRITE && data !== old_value && data !== new_value)
      mismatch($sformatf("%s: read %08h, neither old %08h nor new %08h", what, data, old_value, new_value));
    if (rc.op == OP_READ && data !== old_value)
      mismatch($sformatf("%s: read %08h, expected %08h", what, data, old_value));
    held_value[rc.addr] = data;
  endtask

  // ring_rst_n rises at the falling edge that drives byte release_byte of
  // the first of three back-to-back frames, so the third edge after it
  // samples byte release_byte + 2. The first frame's DATA reads as a WRITE of
  // OBS_GAIN to a node that takes byte 4 as a hop count.
  task automatic ring_reset_mid_frame(input int release_byte, input logic [15:0] targets [4]);
    logic [31:0] values [4];
    int forwarded_before;
    ring_response_t response;
    string what = $sformatf("ring_rst_n released at byte %0d of back-to-back frames", release_byte);

    foreach (values[i]) values[i] = flip(targets[i], held_value[targets[i]]);
    ring_idle(2);
    stream_hot = 1'b1;
    ring_rst_n = 1'b0;
    forwarded_before = forwarded_bytes;
    fork
      begin
        repeat (release_byte + 1) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        ring_send(8'h00, OP_WRITE, targets[3], 32'h0001_0005);
        ring_send(8'h00, OP_WRITE, targets[0], values[0]);
        ring_send(8'h00, OP_WRITE, targets[2], values[2]);
      end
    join
    response_state = ST_EMPTY;

    // one idle cycle, then a frame the node must take
    ring_idle();
    @(posedge ring_clk);
    #1;
    if (forwarded_bytes != forwarded_before)
      mismatch($sformatf("%s: %0d bytes forwarded before the idle cycle", what, forwarded_bytes - forwarded_before));
    ring_frame(OP_WRITE, targets[1], values[1], response);
    if (response.status !== ST_ACCEPTED)
      mismatch($sformatf("WRITE after the idle cycle, %s: status %s", what, status_name(response.status)));
    held_value[targets[1]] = values[1];
    stream_hot = 1'b0;

    ring_check(targets[3], held_value[targets[3]], {"OBS_GAIN, ", what});
    ring_check(targets[0], held_value[targets[0]], {"table entry of the second frame, ", what});
    ring_check(targets[2], held_value[targets[2]], {"MU of the third frame, ", what});
    ring_check(targets[1], held_value[targets[1]], {"table entry written after the idle cycle, ", what});
  endtask

  task automatic test_reset_ring();
    logic [15:0] targets [4];
    reset_case_t cases [6];
    int mid_frame_bytes [3] = '{2, 4, 7};

    load_scenario("workload", 1'b0);
    reset_both();
    configure();

    gap_mode   = 2;
    stream_hot = 1'b0;
    fork
      stream_run(0, sample_count - 1);
      begin
        // shadow writes wait until sample 0 has taken the pending APPLY
        wait (stream_next >= 1);
        setup_reset_targets(targets);
        cases = '{'{OP_WRITE, targets[0], 0}, '{OP_WRITE, targets[2], 1}, '{OP_WRITE, targets[3], 2},
                  '{OP_READ, targets[1], 0}, '{OP_READ, targets[2], 1}, '{OP_READ, targets[0], 2}};
        foreach (cases[i]) ring_reset_case(cases[i]);

        // a frame during the reset and one before the third edge
        ring_idle(2);
        stream_hot = 1'b1;
        ring_rst_n = 1'b0;
        ring_send(8'h00, OP_WRITE, targets[0], 32'hbad0_0001);
        ring_idle();
        ring_rst_n = 1'b1;
        ring_send(8'h00, OP_WRITE, targets[1], 32'hbad0_0002);
        if (last_start_edges != 2) fail($sformatf("bench: early frame at ring edge %0d", last_start_edges));
        ring_idle(4);

        // a frame at the third edge with no low ring_in_valid sampled before it
        ring_rst_n = 1'b0;
        ring_idle(2);
        ring_rst_n = 1'b1;
        ring_idle();
        ring_send(8'h00, OP_WRITE, targets[2], 32'h0000_0bad);
        if (last_start_edges != 3) fail($sformatf("bench: frame at ring edge %0d, meant for 3", last_start_edges));
        ring_idle(4);
        stream_hot = 1'b0;
        response_state = ST_EMPTY;
        ring_check(targets[0], held_value[targets[0]], "table entry after a WRITE during ring_rst_n");
        ring_check(targets[1], held_value[targets[1]], "table entry after a WRITE at the second edge after ring_rst_n");
        ring_check(targets[2], held_value[targets[2]], "MU after a WRITE at the third edge after ring_rst_n");
        ring_check(targets[3], held_value[targets[3]], "OBS_GAIN after the ring resets");

        // resets that end in mid-frame
        foreach (mid_frame_bytes[i]) ring_reset_mid_frame(mid_frame_bytes[i], targets);
        stream_hot = 1'b1;
      end
    join
    drain();
    if (output_count != sample_count)
      mismatch($sformatf("%0d outputs for %0d samples", output_count, sample_count));
    check_status_word(32'h0, "after the ring resets");
  endtask

  // rst_n 0, 1 or 2 clk cycles after the request rises
  task automatic main_reset_case(input reset_case_t rc, input logic [15:0] guard);
    logic [31:0] old_value = held_value[rc.addr];
    logic [31:0] new_value = flip(rc.addr, old_value);
    logic [31:0] after;
    logic [31:0] data;
    bit frames_done = 1'b0;
    ring_response_t response;
    ring_response_t guard_response;
    ring_response_t fetch_response;
    string what = $sformatf("%s of %04h with rst_n %0d cycles after the request",
                            rc.op == OP_WRITE ? "WRITE" : "READ", rc.addr, rc.delay);

    // values after the reset: tables are kept, registers restart from reset
    if (rc.op == OP_WRITE) after = new_value;
    else if (rc.addr == A_OBS_GAIN) after = OBS_GAIN_RESET;
    else if (rc.addr < 16'h1000 || rc.addr[9:0] < 10'h100) after = 32'h0;
    else after = old_value;

    ring_idle(4);
    fork
      begin
        ring_wait_byte(8);
        #(1.0 + rc.delay * clk_period);
        rst_n = 1'b0;
        zero_outputs = 1'b1;
        wait (frames_done);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        ring_send(8'h00, rc.op, rc.addr, new_value);
        ring_send(8'h00, OP_WRITE, guard, ~held_value[guard]);
        ring_send(8'h00, OP_FETCH, 16'h0000, 32'h0);
        ring_idle();
        ring_take(rc.op, rc.addr, response);
        ring_take(OP_WRITE, guard, guard_response);
        ring_take(OP_FETCH, 16'h0000, fetch_response);
        frames_done = 1'b1;
      end
    join

    if (response.status !== ST_ACCEPTED)
      mismatch($sformatf("%s: status %s, expected ACCEPTED", what, status_name(response.status)));
    if (guard_response.status !== ST_NOT_READY)
      mismatch($sformatf("WRITE during rst_n: status %s, expected NOT_READY", status_name(guard_response.status)));
    if (rc.op == OP_READ && fetch_response.status !== ST_PENDING)
      mismatch($sformatf("FETCH during rst_n after %s: %s, expected PENDING", what,
                         status_name(fetch_response.status)));
    if (rc.op == OP_WRITE && (fetch_response.status !== response_state || fetch_response.data_out !== response_data))
      mismatch($sformatf("FETCH during rst_n: %s %08h, expected %s %08h", status_name(fetch_response.status),
                         fetch_response.data_out, status_name(response_state), response_data));

    if (rc.op == OP_READ) begin
      response_state = ST_PENDING;
      ring_fetch(rc.addr, data);
    end else
      ring_read(rc.addr, data);
    if (data !== after) mismatch($sformatf("%s: read %08h after the reset, expected %08h", what, data, after));
    held_value[rc.addr] = data;
    ring_check(guard, held_value[guard], "table entry after a NOT_READY WRITE");
  endtask

  // rst_n falls from 61 ns before to 63 ns after the edge that takes byte 7
  // of a WRITE to a table entry, in 4 ns steps that stay clear of the edges.
  // Byte 7 taken in reset gives NOT_READY, any later fall ACCEPTED.
  task automatic main_reset_sweep(input logic [15:0] target);
    logic [31:0] new_value;
    logic [31:0] data;
    logic [7:0]  expected;
    ring_response_t response;
    int counts [2] = '{0, 0};

    for (int offset = -61; offset <= 63; offset += 4) begin
      new_value = flip(target, held_value[target]);
      expected  = offset < 0 ? ST_NOT_READY : ST_ACCEPTED;
      ring_idle(4);
      fork
        begin
          ring_wait_byte(5);
          #(4.0 * RING_HALF_NS + offset);
          rst_n = 1'b0;
        end
        ring_frame(OP_WRITE, target, new_value, response);
      join
      ring_idle(2);
      @(negedge clk);
      rst_n = 1'b1;

      if (response.status !== expected)
        mismatch($sformatf("WRITE with rst_n falling %0d ns from the byte 7 edge: status %s, expected %s", offset,
                           status_name(response.status), status_name(expected)));
      ring_read(target, data);
      if (response.status === ST_ACCEPTED) begin
        counts[1]++;
        if (data !== new_value)
          mismatch($sformatf("ACCEPTED WRITE, rst_n %0d ns from the byte 7 edge: entry %08h, expected %08h", offset,
                             data, new_value));
      end else if (response.status === ST_NOT_READY) begin
        counts[0]++;
        if (data !== held_value[target])
          mismatch($sformatf("NOT_READY WRITE, rst_n %0d ns from the byte 7 edge: entry %08h, expected %08h", offset,
                             data, held_value[target]));
      end
      held_value[target] = data;
    end
    $display("rst_n sweep over bytes 6 to 8: %0d NOT_READY, %0d ACCEPTED", counts[0], counts[1]);
  endtask

  // rst_n released so that byte 7 lands on the second or third ring edge
  // and a beam sample on the second or third clk edge after it
  task automatic main_reset_release(input int first_edge, input logic [15:0] target);
    logic [31:0] new_value = flip(target, held_value[target]);
    bit executed = first_edge == 3;
    ring_response_t response;
    int outputs_before;

    @(negedge clk);
    rst_n = 1'b0;
    ring_idle(3);
    outputs_before = output_count;
    fork
      begin
        ring_wait_byte(7 - first_edge);
        #10.0;
        @(negedge clk);
        rst_n = 1'b1;
        if (executed) @(negedge clk);
        beam_pulse(TAG_ZERO, beam_mem[1][47:0]);
      end
      ring_frame(OP_WRITE, target, new_value, response);
    join
    if (last_byte7_ready != first_edge || last_beam_edges != first_edge)
      fail($sformatf("bench: byte 7 at ring edge %0d and beam sample at clk edge %0d, meant for %0d",
                     last_byte7_ready, last_beam_edges, first_edge));
    if (response.status !== (executed ? ST_ACCEPTED : ST_NOT_READY))
      mismatch($sformatf("WRITE with byte 7 at ring edge %0d after rst_n rises: status %s", first_edge,
                         status_name(response.status)));
    drain();
    if (output_count - outputs_before != (executed ? 1 : 0))
      mismatch($sformatf("beam sample at clk edge %0d after rst_n rises: %0d outputs", first_edge,
                         output_count - outputs_before));
    if (executed) held_value[target] = new_value;
    ring_check(target, held_value[target], $sformatf("table entry after the WRITE at ring edge %0d", first_edge));
  endtask

  // In test mode rst_n reaches every register directly, so a pulse between
  // two clk edges must clear the whole pipeline without an edge to help it.
  // One sample is sent per pulse and the pulse moves one stage further each
  // time. Outputs are zero because the configuration is already reset.
  task automatic test_mode_resets();
    // rst_n clears the memory interface registers directly in test mode,
    // so the SRAM pin monitors are off
    mdbf_sram_check::enabled = 1'b0;
    test_mode = 1'b1;
    for (int stage = 0; stage < LATENCY_LIMIT; stage++) begin
      beam_pulse(TAG_ZERO, beam_mem[stage % sample_count][47:0]);
      repeat (stage) @(negedge clk);
      #0.5;
      rst_n = 1'b0;
      #1.0;
      rst_n = 1'b1;
      if (elem_valid !== 4'h0 || elem_bus !== '0)
        mismatch($sformatf("test-mode rst_n pulse %0d cycles after E0 left elem_valid %b or outputs set", stage,
                           elem_valid));
      repeat (LATENCY_LIMIT + 8) @(negedge clk);
    end
    test_mode = 1'b0;
    mdbf_sram_check::enabled = 1'b1;
  endtask

  // A WRITE whose byte 7 comes at the third ring edge after rst_n rises,
  // while the request of a WRITE held through the reset is still up, must get
  // BUSY. rst_n rises a few ns ahead of a ring edge, so the acknowledge of the
  // restarted access cannot reach the ring side by then.
  task automatic main_reset_held_request(input logic [15:0] held, input logic [15:0] other);
    logic [31:0] new_value = flip(held, held_value[held]);
    ring_response_t response;

    ring_idle(4);
    fork
      begin
        ring_wait_byte(7);
        #1.0;
        rst_n = 1'b0;
      end
      ring_frame(OP_WRITE, held, new_value, response);
    join
    if (response.status !== ST_ACCEPTED)
      mismatch($sformatf("WRITE before rst_n: status %s, expected ACCEPTED", status_name(response.status)));

    fork
      begin
        ring_wait_byte(4);
        #(2.0 * RING_HALF_NS - 10.0);
        @(negedge clk);
        rst_n = 1'b1;
      end
      ring_frame(OP_WRITE, other, flip(other, held_value[other]), response);
    join
    if (last_byte7_ready != 3)
      fail($sformatf("bench: byte 7 at ring edge %0d after rst_n rises, meant for 3", last_byte7_ready));
    if (response.status !== ST_BUSY)
      mismatch($sformatf("WRITE at ring edge 3 after rst_n behind a held request: status %s, expected BUSY",
                         status_name(response.status)));

    ring_check(held, new_value, "table entry written by a WRITE held through rst_n");
    held_value[held] = new_value;
    ring_check(other, held_value[other], "table entry after a WRITE answered BUSY");
  endtask

  // The request is up from T8, the ring edge that takes byte 8, until the
  // second stage of the ring side's acknowledge synchronizer has taken the
  // acknowledge, which is T8 + 2 at the earliest. A fall of rst_n before
  // then must restart the access. A later fall may find it complete or not,
  // and either whole outcome is taken. Falls within 1 ns of T8 + 2 are not
  // judged.
  localparam real REQUEST_UP_NS   = 4.0 * RING_HALF_NS - 1.0;
  localparam real EITHER_NS       = 4.0 * RING_HALF_NS + 1.0;
  localparam real MAIN_RESET_NS   = 200.0;
  localparam logic [31:0] HELD_WRITE_VALUE = 32'h5A5A_0000;
  localparam logic [31:0] HELD_READ_VALUE  = 32'hCAFE_0000;

  typedef enum { MADE_AFTER, MADE_BEFORE, MADE_NEITHER } outcome_t;

  // rst_n falls offset ns after T8 of a WRITE or READ of OBS_GAIN and is
  // held 200 ns. A FETCH follows with no idle cycle, so its byte 3 comes at
  // T8 + 4, while rst_n is still asserted.
  task automatic main_reset_in_request(input logic [7:0] op, input real offset, output outcome_t outcome);
    ring_response_t response;
    ring_response_t fetch_response;
    logic [31:0] data;
    logic [7:0]  state_before = response_state;
    logic [31:0] data_before  = response_data;
    bit          restart      = offset < REQUEST_UP_NS;
    string       what;

    if (!restart && offset <= EITHER_NS)
      fail($sformatf("bench: rst_n %0.1f ns after T8 is within 1 ns of T8 + 2", offset));
    what = $sformatf("%s of OBS_GAIN, rst_n %0.1f ns after T8", op == OP_WRITE ? "WRITE" : "READ", offset);

    if (op == OP_READ) ring_write(A_OBS_GAIN, HELD_READ_VALUE);
    ring_idle(4);
    fork
      begin
        ring_wait_byte(8);
        #(offset);
        rst_n = 1'b0;
        zero_outputs = 1'b1;
        #(MAIN_RESET_NS);
        rst_n = 1'b1;
      end
      begin
        ring_send(8'h00, op, A_OBS_GAIN, op == OP_WRITE ? HELD_WRITE_VALUE : 32'h0);
        ring_send(8'h00, OP_FETCH, 16'h0000, 32'h0);
        ring_idle();
        ring_take(op, A_OBS_GAIN, response);
        ring_take(OP_FETCH, 16'h0000, fetch_response);
      end
    join

    if (response.status !== ST_ACCEPTED)
      mismatch($sformatf("%s: status %s, expected ACCEPTED", what, status_name(response.status)));

    // WRITE, the register holds the written value or its reset value
    if (op == OP_WRITE) begin
      if (fetch_response.status !== state_before || fetch_response.data_out !== data_before)
        mismatch($sformatf("%s: FETCH during rst_n gave %s %08h, expected %s %08h", what,
                           status_name(fetch_response.status), fetch_response.data_out, status_name(state_before),
                           data_before));
      ring_read(A_OBS_GAIN, data);
      outcome = data === HELD_WRITE_VALUE ? MADE_AFTER : data === OBS_GAIN_RESET ? MADE_BEFORE : MADE_NEITHER;
      if (restart && outcome != MADE_AFTER)
        mismatch($sformatf("%s: OBS_GAIN %08h after the reset, expected %08h from the restarted WRITE", what, data,
                           HELD_WRITE_VALUE));
      else if (outcome == MADE_NEITHER)
        mismatch($sformatf("%s: OBS_GAIN %08h after the reset, neither %08h nor its reset value %08h", what, data,
                           HELD_WRITE_VALUE, OBS_GAIN_RESET));
      return;
    end

    // READ, PENDING then the value read after the reset, or DONE with the
    // old value throughout
    response_state = ST_PENDING;
    ring_fetch(A_OBS_GAIN, data);
    if (fetch_response.status === ST_PENDING && data === OBS_GAIN_RESET)
      outcome = MADE_AFTER;
    else if (fetch_response.status === ST_DONE && fetch_response.data_out === HELD_READ_VALUE &&
             data === HELD_READ_VALUE)
      outcome = MADE_BEFORE;
    else
      outcome = MADE_NEITHER;
    if (restart && outcome != MADE_AFTER)
      mismatch($sformatf("%s: FETCH during rst_n gave %s %08h and after the reset DONE %08h, expected %s",
                         what, status_name(fetch_response.status), fetch_response.data_out, data,
                         $sformatf("PENDING and then DONE %08h", OBS_GAIN_RESET)));
    else if (outcome == MADE_NEITHER)
      mismatch($sformatf("%s: FETCH during rst_n gave %s %08h and after the reset DONE %08h, %s", what,
                         status_name(fetch_response.status), fetch_response.data_out, data,
                         $sformatf("neither PENDING then %08h nor DONE %08h twice", OBS_GAIN_RESET, HELD_READ_VALUE)));
  endtask

  // The two named cases drop rst_n 1 ns after T8 + 1, when the acknowledge
  // may already sit in the first stage of the synchronizer. The sweep then
  // covers T8 to a little past T8 + 3 in 5 ns steps.
  task automatic main_reset_request_window();
    outcome_t outcome;
    int counts [3][2];
    main_reset_in_request(OP_WRITE, 2.0 * RING_HALF_NS + 1.0, outcome);
    main_reset_in_request(OP_READ, 2.0 * RING_HALF_NS + 1.0, outcome);
    foreach (counts[i, j]) counts[i][j] = 0;
    for (int step = 0; step < 32; step++) begin
      real offset = 3.0 + 5.0 * step;
      main_reset_in_request(OP_WRITE, offset, outcome);
      counts[outcome][offset > EITHER_NS]++;
      main_reset_in_request(OP_READ, offset, outcome);
      counts[outcome][offset > EITHER_NS]++;
    end
    $display("rst_n from T8 to T8 + 2: %0d accesses made after the reset, %0d not",
             counts[MADE_AFTER][0], counts[MADE_BEFORE][0] + counts[MADE_NEITHER][0]);
    $display("rst_n from T8 + 2 to T8 + 3: %0d accesses made after the reset, %0d before it, %0d neither",
             counts[MADE_AFTER][1], counts[MADE_BEFORE][1], counts[MADE_NEITHER][1]);
  endtask

  // rst_n falls mid-cycle while a capture writes its SRAMs, 256 observation
  // samples in a row and a tap sample every eight cycles.
  task automatic main_reset_in_capture();
    logic [31:0] words [4];
    bit          feeding = 1'b1;

    obs_every_cycle = 1'b1;
    fork
      while (feeding) begin
        beam_pulse(TAG_UNCHECKED, beam_mem[0][47:0]);
        repeat (SAMPLE_CYCLES - 2) @(negedge clk);
      end
      begin
        ring_write(A_CAPTURE, 32'h0000_0305);
        repeat (60) @(posedge clk);
        #(0.4 * clk_period);
        rst_n = 1'b0;
        zero_outputs = 1'b1;
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        feeding = 1'b0;
      end
    join
    obs_every_cycle = 1'b0;
    drain();

    foreach (words[k]) ring_read(16'h0200 + 16'(k), words[k]);
    for (int k = 1; k < 4; k++)
      if (words[k] !== {8'h00, 24'(words[0] + k)})
        mismatch($sformatf("observation capture %0d after rst_n in a capture: %08h, entry 0 holds %08h", k,
                           words[k], words[0]));
  endtask

  // rst_n falls at half-cycle steps over the first 45 ns after T8 of a READ
  // of an observation capture word, across the main side's SRAM read. The
  // READ restarts after the reset and finds the word kept.
  task automatic main_reset_in_capture_read();
    localparam logic [15:0] ENTRY = 16'h0203;
    ring_response_t response;
    logic [31:0] kept;
    logic [31:0] data;

    ring_read(ENTRY, kept);
    for (int step = 0; step < 12; step++) begin
      real offset = 1.0 + step * clk_period / 2.0;
      ring_idle(4);
      fork
        begin
          ring_wait_byte(8);
          #(offset);
          rst_n = 1'b0;
          #(MAIN_RESET_NS);
          rst_n = 1'b1;
        end
        ring_frame(OP_READ, ENTRY, 32'h0, response);
      join
      if (response.status !== ST_ACCEPTED)
        mismatch($sformatf("READ of %04h, rst_n %0.1f ns after T8: status %s", ENTRY, offset,
                           status_name(response.status)));
      response_state = ST_PENDING;
      ring_fetch(ENTRY, data);
      if (data !== kept)
        mismatch($sformatf("READ of %04h, rst_n %0.1f ns after T8: %08h after the reset, %08h before", ENTRY, offset,
                           data, kept));
    end
  endtask

  task automatic test_reset_main();
    logic [15:0] targets [4];
    reset_case_t cases [6];

    load_scenario("workload", 1'b0);
    reset_both();
    configure();

    // resets in mid-traffic, the stream wrapping round beam.hex
    fork
      stream_run(0, 1 << 20);
      begin
        wait (stream_next >= 1);
        setup_reset_targets(targets);
        cases = '{'{OP_WRITE, targets[0], 0}, '{OP_WRITE, targets[2], 1}, '{OP_WRITE, targets[3], 2},
                  '{OP_READ, targets[1], 0}, '{OP_READ, targets[2], 1}, '{OP_READ, targets[3], 2}};
        wait (stream_next >= 40);
        foreach (cases[i]) main_reset_case(cases[i], i % 2 == 0 ? targets[1] : targets[0]);
        stream_pause_now();
        main_reset_sweep(targets[1]);
        main_reset_release(2, targets[0]);
        main_reset_release(3, targets[1]);
        main_reset_held_request(targets[0], targets[1]);
        stream_stop = 1'b1;
      end
    join
    stream_stop  = 1'b0;
    stream_pause = 1'b0;
    drain();

    // held accesses with the beams idle, then SRAM traffic
    main_reset_request_window();
    main_reset_in_capture();
    main_reset_in_capture_read();

    test_mode_resets();

    // a clean start reproduces the workload from zero histories
    reset_main_only(20);
    zero_outputs = 1'b0;
    ring_check(targets[0], held_value[targets[0]], "table entry kept through rst_n");
    ring_check(targets[1], held_value[targets[1]], "table entry kept through rst_n");
    configure();
    output_count = 0;
    stream_run(0, sample_count - 1);
    drain();
    if (output_count != sample_count)
      mismatch($sformatf("%0d outputs for %0d samples after the last reset", output_count, sample_count));
    check_status_word(32'h0, "after the main resets");
  endtask

  // -------------------------------------------------------------------- clip
  logic [15:0] clip_expected = '0;

  function automatic logic [15:0] clip_set_by(input int first, input int last);
    logic [15:0] flags = '0;
    for (int n = first; n <= last; n++) flags |= clip_mem[n][15:0];
    return flags;
  endfunction

  task automatic check_clip(input logic [15:0] expected, input string when);
    for (int p = 0; p < 4; p++)
      ring_check(clip_addr(p), 32'(expected[4 * p +: 4]), $sformatf("CLIP of partition %0d %s", p, when));
  endtask

  task automatic clip_run(input int first, input int last);
    stream_run(first, last);
    drain();
    clip_expected |= clip_set_by(first, last);
  endtask

  task automatic set_pd_enable(input bit value);
    for (int p = 0; p < 4; p++) ring_write(control_addr(p), 32'(value));
  endtask

  // Writes of 0, of 1 to every other bit and to the other partitions leave
  // the flag set, and a write of 1 to it clears it.
  task automatic clip_clear_checks(input int element, input string when);
    int p = element / 4;
    logic [31:0] bit_mask = 32'(1 << (element % 4));

    ring_write(clip_addr(p), 32'h0);
    check_clip(clip_expected, {"after a write of 0, ", when});
    ring_write(clip_addr(p), ~bit_mask);
    check_clip(clip_expected, $sformatf("after a write of %08h, %s", ~bit_mask, when));
    for (int q = 0; q < 4; q++)
      if (q != p) ring_write(clip_addr(q), 32'hffff_ffff);
    check_clip(clip_expected, {"after writes of ffffffff to the other partitions, ", when});
    ring_write(clip_addr(p), bit_mask);
    clip_expected &= ~16'(1 << element);
    check_clip(clip_expected, $sformatf("after a write of %08h, %s", bit_mask, when));
  endtask

  task automatic test_clip();
    int          clipping [$];
    int          bypass_first = -1;
    int          enable_first = -1;
    int          target = -1;
    int          next = 0;
    int          target_partition;

    load_scenario("clip", 1'b0);
    load_clip();
    for (int n = 0; n < sample_count; n++) begin
      if (bypass_first < 0 && clip_mem[n][19:16] == 4'h0) bypass_first = n;
      if (bypass_first >= 0 && enable_first < 0 && clip_mem[n][19:16] == 4'hf) enable_first = n;
      if (bypass_first < 0 && clip_mem[n][15:0] != '0) clipping.push_back(n);
      if (enable_first >= 0 && clip_mem[n][15:0] != '0) target = n;
    end
    if (clipping.size() != 4 || bypass_first < 0 || enable_first < 0 || target < 0 || target == enable_first)
      fail($sformatf("bench: clip.hex gives %0d clipping samples, bypass from %0d, enabled again from %0d",
                     clipping.size(), bypass_first, enable_first));
    foreach (clipping[i])
      if (!$onehot(clip_mem[clipping[i]][15:0]))
        fail($sformatf("bench: clipping sample %0d sets CLIP bits %04h", clipping[i], clip_mem[clipping[i]][15:0]));
    target_partition = $clog2(clip_mem[target][15:0]) / 4;
    $display("clip: samples %0d, %0d, %0d and %0d saturate one element each, PD_ENABLE 0 for samples %0d to %0d",
             clipping[0], clipping[1], clipping[2], clipping[3], bypass_first, enable_first - 1);

    reset_both();
    check_clip(16'h0, "after reset");
    configure();

    // one saturation at a time, cleared after each but the last
    foreach (clipping[i]) begin
      int element = $clog2(clip_mem[clipping[i]][15:0]);
      clip_run(next, clipping[i]);
      next = clipping[i] + 1;
      check_clip(clip_expected, $sformatf("after sample %0d saturated element %0d", clipping[i], element));
      if (i < 3) clip_clear_checks(element, $sformatf("set by sample %0d", clipping[i]));
    end
    clip_run(next, bypass_first - 1);
    check_clip(clip_expected, "after the samples with PD_ENABLE set");

    // PD_ENABLE at 0
    set_pd_enable(1'b0);
    clip_run(bypass_first, enable_first - 1);
    check_clip(clip_expected, "after the clipping samples with PD_ENABLE at 0");
    set_pd_enable(1'b1);
    clip_run(enable_first, target - 1);
    check_clip(clip_expected, "after PD_ENABLE is set again");

    // ring_rst_n alone
    ring_idle(2);
    ring_rst_n = 1'b0;
    ring_idle(3);
    ring_rst_n = 1'b1;
    ring_idle(4);
    response_state = ST_EMPTY;
    ring_expect_status(OP_FETCH, 16'h0000, 32'h0, ST_EMPTY, "FETCH after ring_rst_n");
    check_clip(clip_expected, "after ring_rst_n");

    // rst_n while the last clipping sample is in the partitions
    fork
      stream_run(target, sample_count - 1);
      begin
        wait (beam_tag == target);
        repeat (12) @(negedge clk);
        rst_n = 1'b0;
        zero_outputs = 1'b1;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge ring_clk);
        ring_check(clip_addr(target_partition), 32'h0,
                   $sformatf("CLIP of partition %0d, first access after rst_n", target_partition));
        check_clip(16'h0, "after rst_n");
      end
    join
    drain();
    check_clip(16'h0, "after the stream that follows rst_n");
    check_status_word(32'h0, "after the clip stream");
  endtask

  // =========================================================================
  // Run selection
  // =========================================================================
  initial begin : sequencer
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload":   test_stream("workload", 1'b1);
      "extremes":   test_extremes();
      "steps":      test_stream("steps", 1'b0);
      "apply":      test_apply();
      "capture":    test_capture();
      "gaps":       test_gaps();
      "ring":       test_ring();
      "reset_ring": test_reset_ring();
      "reset_main": test_reset_main();
      "tap":        test_tap();
      "discard":    test_discard();
      "clip":       test_clip();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

// ===========================================================================
// mdbf_partition_tb.sv : element partition bus handshakes across rst_n
// ===========================================================================
`timescale 1ns / 1ps

module mdbf_partition_tb;

  // =========================================================================
  // Constants
  // =========================================================================
  localparam int  SAMPLE_CYCLES    = 8;
  localparam int  COMPLETION_LIMIT = 8;
  localparam int  OUTPUT_LIMIT     = 40;
  localparam int  LOAD_EDGES       = 19;
  localparam real WATCHDOG_NS      = 1.0e5;

  localparam logic [9:0] L_MU     = 10'h000;
  localparam logic [9:0] L_WEIGHT = 10'h008;
  localparam logic [9:0] L_CONTROL = 10'h020;
  localparam logic [9:0] L_CLIP   = 10'h021;
  localparam logic [9:0] L_TAP0   = 10'h100;
  localparam logic [9:0] L_TAP1   = 10'h200;

  // =========================================================================
  // Design under test
  // =========================================================================
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b1;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [1:0]   scan_in     = '0;
  logic [1:0]   scan_out;
  logic         bcast_valid = 1'b0;
  logic [99:0]  bcast_data  = '0;
  logic         cfg_valid   = 1'b0;
  logic         cfg_write   = 1'b0;
  logic [9:0]   cfg_addr    = '0;
  logic [31:0]  cfg_wdata   = '0;
  logic         cfg_apply   = 1'b0;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic         tap_enable  = 1'b1;
  logic [1:0]   tap_element = 2'd0;
  logic         tap_valid;
  logic [91:0]  tap_data;
  logic         elem_valid;
  logic [111:0] elem_bus;

  element_partition dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bcast_valid (bcast_valid),
    .bcast_data  (bcast_data),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_apply   (cfg_apply),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .tap_enable  (tap_enable),
    .tap_element (tap_element),
    .tap_valid   (tap_valid),
    .tap_data    (tap_data),
    .elem_valid  (elem_valid),
    .elem0_i     (elem_bus[111:98]),
    .elem0_q     (elem_bus[97:84]),
    .elem1_i     (elem_bus[83:70]),
    .elem1_q     (elem_bus[69:56]),
    .elem2_i     (elem_bus[55:42]),
    .elem2_q     (elem_bus[41:28]),
    .elem3_i     (elem_bus[27:14]),
    .elem3_q     (elem_bus[13:0])
  );

  // =========================================================================
  // Clock
  // =========================================================================
  real clk_period = 7.407;

  initial begin : clk_source
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.407;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // =========================================================================
  // Result reporting
  // =========================================================================
  string test_name   = "reset_bus";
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
  // Reset monitor
  // =========================================================================
  // Checks start once the first reset has held for two clk edges, because
  // in netlist simulation the flops start from random values and the
  // synchronizer output may already be low, with no edge to clear them.
  bit reset_checks_on = 1'b0;
  int reset_edges     = 0;

  function automatic void check_idle(input string when);
    if (cfg_rvalid !== 1'b0 || cfg_rdata !== '0)
      mismatch($sformatf("cfg_rvalid %b, cfg_rdata %08h %s", cfg_rvalid, cfg_rdata, when));
    if (tap_valid !== 1'b0 || tap_data !== '0)
      mismatch($sformatf("tap_valid %b, tap_data %023h %s", tap_valid, tap_data, when));
    if (elem_valid !== 1'b0 || elem_bus !== '0)
      mismatch($sformatf("elem_valid %b, element outputs %028h %s", elem_valid, elem_bus, when));
  endfunction

  // The reset is asynchronous, so the outputs must be clear 1 ps after it
  // falls, before any clk edge can load them.
  always @(negedge rst_n) begin : reset_fall_monitor
    #0.001;
    if (reset_checks_on) check_idle("right after rst_n fell");
  end

  // =========================================================================
  // Bus monitor
  // =========================================================================
  // Sampled at the rising edge, so every value is the one held through the
  // cycle before it. One access is outstanding at a time.
  int          clk_edge        = 0;
  int          outstanding     = 0;
  bit          completion_seen = 1'b0;
  int          completion_edge = 0;
  logic [31:0] completion_data = '0;
  int          elem_count      = 0;
  int          tap_count       = 0;
  int          load_edge       = -1;

  always @(posedge clk) begin : bus_monitor
    clk_edge++;

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 2) reset_checks_on = 1'b1;
      if (reset_checks_on) check_idle("at a clk edge while rst_n is asserted");
      outstanding     = 0;
      completion_seen = 1'b0;
    end else if (reset_checks_on) begin
      if (cfg_rvalid === 1'b1) begin
        if (outstanding == 0) mismatch("cfg_rvalid with no access outstanding");
        else outstanding--;
        completion_seen = 1'b1;
        completion_edge = clk_edge;
        completion_data = cfg_rdata;
      end else begin
        if (cfg_rvalid !== 1'b0) mismatch($sformatf("cfg_rvalid %b", cfg_rvalid));
        if (cfg_rdata !== '0) mismatch($sformatf("cfg_rdata %08h while cfg_rvalid is low", cfg_rdata));
      end

      if (elem_valid === 1'b1) begin
        elem_count++;
        load_edge = clk_edge - 1;
      end else if (elem_valid !== 1'b0) mismatch($sformatf("elem_valid %b", elem_valid));
      if (tap_valid === 1'b1) begin
        tap_count++;
        if (elem_valid !== 1'b1) mismatch("tap_valid without elem_valid");
      end else begin
        if (tap_valid !== 1'b0) mismatch($sformatf("tap_valid %b", tap_valid));
        if (tap_data !== '0) mismatch($sformatf("tap_data %023h while tap_valid is low", tap_data));
      end
    end
  end

  // =========================================================================
  // Bus driver
  // =========================================================================
  function automatic bit table_address(input logic [9:0] addr);
    return addr[9:8] == 2'b01 || addr[9:8] == 2'b10;
  endfunction

  // Address and data stay on the bus after the valid cycle, as the top's
  // master leaves them.
  task automatic issue(input bit write, input logic [9:0] addr, input logic [31:0] data, output int issue_edge);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = write ? data : $urandom;
    outstanding++;
    completion_seen = 1'b0;
    issue_edge = clk_edge + 1;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic access(input bit write, input logic [9:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int issue_edge;
    int latency;
    issue(write, addr, data, issue_edge);
    for (int wait_cycles = 0; !completion_seen; wait_cycles++) begin
      if (wait_cycles > COMPLETION_LIMIT)
        fail($sformatf("%s of %03h: no cfg_rvalid within %0d cycles", write ? "write" : "read", addr,
                       COMPLETION_LIMIT));
      @(negedge clk);
    end
    completion_seen = 1'b0;
    rdata   = completion_data;
    latency = completion_edge - issue_edge;
    if (!table_address(addr) && latency != 1)
      mismatch($sformatf("register access to %03h completed after %0d cycles, expected 1", addr, latency));
  endtask

  task automatic write_word(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    access(1'b1, addr, data, rdata);
    if (rdata !== '0) mismatch($sformatf("write of %03h returned cfg_rdata %08h", addr, rdata));
  endtask

  task automatic check_word(input logic [9:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    access(1'b0, addr, 32'h0, rdata);
    if (rdata !== expected) mismatch($sformatf("%s (%03h): read %08h, expected %08h", what, addr, rdata, expected));
  endtask

  // =========================================================================
  // Broadcast stream
  // =========================================================================
  bit stream_on = 1'b0;

  initial begin : bcast_driver
    forever begin
      @(negedge clk);
      if (stream_on) begin
        bcast_valid = 1'b1;
        bcast_data  = {$urandom, $urandom, $urandom, $urandom};
        @(negedge clk);
        bcast_valid = 1'b0;
        bcast_data  = ~bcast_data;
        repeat (SAMPLE_CYCLES - 2) @(negedge clk);
      end
    end
  end

  // =========================================================================
  // Resets
  // =========================================================================
  task automatic reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  task automatic power_up_reset();
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    reset_release();
  endtask

  // rst_n falls offset ns after the edge that raised the flag (cfg_rvalid,
  // else elem_valid), which must still be high then, and is held for three
  // edges.
  int flagged_resets = 0;

  function automatic bit flag_high(input bit on_elem);
    return on_elem ? elem_valid === 1'b1 : cfg_rvalid === 1'b1;
  endfunction

  task automatic reset_in_cycle(input bit on_elem, input real offset, input string what);
    string flag;
    bit seen;
    flag = on_elem ? "elem_valid" : "cfg_rvalid";
    seen = 1'b0;
    for (int cycles = 0; cycles < OUTPUT_LIMIT && !seen; cycles++) begin
      @(posedge clk);
      #0.1;
      seen = flag_high(on_elem);
    end
    if (!seen) fail($sformatf("bench: no %s to reset in, %s", flag, what));
    #(offset - 0.1);
    if (!flag_high(on_elem)) fail($sformatf("bench: %s fell before rst_n, %s", flag, what));
    rst_n = 1'b0;
    flagged_resets++;
    repeat (3) @(posedge clk);
    reset_release();
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  // --------------------------------------------------------------- reset_bus
  // rst_n falls in the completion cycle of each kind of access, at three
  // points of the cycle, with broadcast traffic running. Registers restart
  // from zero and table entries keep the word they hold.
  task automatic bus_reset_case(input bit write, input logic [9:0] addr, input real offset);
    logic [31:0] value;
    logic [31:0] expected;
    int issue_edge;
    string what;
    what = $sformatf("%s of %03h, rst_n %.1f ns after the edge", write ? "write" : "read", addr, offset);

    // nonzero, so a read leaves cfg_rdata set when rst_n falls
    value = table_address(addr) ? $urandom : (addr[3] ? $urandom & 32'h0fff_0fff : $urandom & 32'h0000_0fff);
    value[0] = 1'b1;
    if (!write) write_word(addr, value);

    fork
      issue(write, addr, value, issue_edge);
      reset_in_cycle(1'b0, offset, what);
    join

    expected = table_address(addr) ? value : 32'h0;
    check_word(addr, expected, {"after ", what});
  endtask

  // just after the edge, mid-cycle and just before the next edge
  function automatic real reset_offset(input int index);
    case (index)
      0:       return 0.5;
      1:       return clk_period / 2.0;
      default: return clk_period - 0.5;
    endcase
  endfunction

  // MU[3], WEIGHT[6], a tap-0 and a tap-1 entry
  function automatic logic [9:0] case_address(input int index);
    case (index)
      0:       return L_MU + 10'd3;
      1:       return L_WEIGHT + 10'd6;
      2:       return L_TAP0 + 10'h2c;
      default: return L_TAP1 + 10'hc1;
    endcase
  endfunction

  // Port B of a table is granted only in a cycle without a port-A read, so
  // with PD_ENABLE set and samples flowing a table write issued in some
  // slots waits for its grant. Latencies are measured per slot first, with
  // the issue edge eight cycles or fewer after a broadcast capture edge.
  int write_latency [1:SAMPLE_CYCLES];
  int port_b_resets = 0;

  task automatic pd_enable_settle();
    write_word(L_CONTROL, 32'h1);
    repeat (4 * SAMPLE_CYCLES) @(negedge clk);
  endtask

  // returns 0.1 ns after the rising edge slot - 1 edges after a broadcast
  // capture, once the bus monitor has counted that edge
  task automatic align_slot(input int slot);
    do @(posedge clk); while (bcast_valid !== 1'b1);
    repeat (slot - 1) @(posedge clk);
    #0.1;
  endtask

  task automatic timed_table_write(input int slot, input logic [9:0] addr, input logic [31:0] data,
                                   output int latency);
    logic [31:0] rdata;
    int issue_edge;
    align_slot(slot);
    issue_edge = clk_edge + 1;
    access(1'b1, addr, data, rdata);
    latency = completion_edge - issue_edge;
  endtask

  task automatic measure_write_latency();
    for (int slot = 1; slot <= SAMPLE_CYCLES; slot++)
      timed_table_write(slot, L_TAP1 + 10'h3e, 32'(slot), write_latency[slot]);
  endtask

  // rst_n falls offset ns after edge E + cycles, E being the edge that takes
  // cfg_valid. cfg_rvalid of a table write follows the port-B write edge
  // E + latency - 1, so cycle E + latency - 2 is the one in which port B
  // writes and the cycles before it wait for the grant.
  task automatic port_b_reset_case(input int slot, input int cycles, input real offset, input logic [9:0] addr,
                                   input string what);
    logic [9:0]  guard = {addr[9:8], 8'h00};
    logic [31:0] guard_value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    int latency;
    int issue_edge;

    guard_value = $urandom;
    old_value   = $urandom;
    new_value   = ~old_value;
    write_word(guard, guard_value);
    write_word(addr, old_value);
    timed_table_write(slot, addr, old_value, latency);
    if (latency != write_latency[slot])
      fail($sformatf("bench: table write in slot %0d took %0d cycles, %0d when measured", slot, latency,
                     write_latency[slot]));

    align_slot(slot);
    fork
      issue(1'b1, addr, new_value, issue_edge);
      begin
        repeat (cycles + 1) @(posedge clk);
        #(offset);
        if (cfg_rvalid !== 1'b0) fail($sformatf("bench: cfg_rvalid already high, %s", what));
        rst_n = 1'b0;
        port_b_resets++;
      end
    join
    repeat (3) @(posedge clk);
    reset_release();

    // PD_ENABLE has been 1 since the last settle
    check_word(L_CONTROL, 32'h0, $sformatf("CONTROL after rst_n %s", what));

    access(1'b0, addr, 32'h0, rdata);
    if (rdata !== old_value && rdata !== new_value)
      mismatch($sformatf("table entry %03h after rst_n %s: %08h, neither the old %08h nor the new %08h", addr, what,
                         rdata, old_value, new_value));
    check_word(guard, guard_value, $sformatf("table entry 0 after rst_n %s", what));
    pd_enable_settle();
  endtask

  task automatic port_b_resets_all();
    int slot_wait = 1;
    pd_enable_settle();
    measure_write_latency();
    for (int slot = 1; slot <= SAMPLE_CYCLES; slot++)
      if (write_latency[slot] > write_latency[slot_wait]) slot_wait = slot;
    if (write_latency[slot_wait] < 3)
      fail($sformatf("bench: no table write waits for its port-B grant (latency %0d at most)",
                     write_latency[slot_wait]));
    $display("table write latency by slot: %p", write_latency);

    for (int o = 0; o < 3; o++) begin
      port_b_reset_case(slot_wait, 0, reset_offset(o), L_TAP0 + 10'h5a,
                        $sformatf("while a write waits for its grant, %.1f ns after the edge", reset_offset(o)));
      port_b_reset_case(slot_wait, write_latency[slot_wait] - 2, reset_offset(o), L_TAP1 + 10'ha5,
                        $sformatf("in the port-B write cycle, %.1f ns after the edge", reset_offset(o)));
    end
  endtask

  task automatic test_reset_bus();
    power_up_reset();
    stream_on = 1'b1;

    for (int a = 0; a < 4; a++)
      for (int o = 0; o < 3; o++) begin
        bus_reset_case(1'b1, case_address(a), reset_offset(o));
        bus_reset_case(1'b0, case_address(a), reset_offset(o));
      end

    // element outputs and tap bus, with every pair weighted
    for (int s = 0; s < 8; s++) begin
      write_word(L_MU + 10'(s), 32'h0000_0200 + 32'(s));
      write_word(L_WEIGHT + 10'(s), 32'h07ff_0400);
    end
    @(negedge clk);
    cfg_apply = 1'b1;
    @(negedge clk);
    cfg_apply = 1'b0;
    for (int o = 0; o < 3; o++) begin
      tap_element = 2'(o);
      reset_in_cycle(1'b1, reset_offset(o), $sformatf("element outputs, rst_n %.1f ns after the edge",
                                                      reset_offset(o)));
    end

    // table writes caught by rst_n before cfg_rvalid
    port_b_resets_all();
    stream_on = 1'b0;

    // In test mode rst_n clears every register directly, CONTROL included,
    // and the SRAM pins may move with it.
    repeat (20) @(negedge clk);
    write_word(L_CONTROL, 32'h1);
    @(negedge clk);
    mdbf_sram_check::enabled = 1'b0;
    test_mode = 1'b1;
    @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    #1.0;
    rst_n = 1'b1;
    @(negedge clk);
    test_mode = 1'b0;
    mdbf_sram_check::enabled = 1'b1;
    repeat (4) @(negedge clk);
    check_word(L_CONTROL, 32'h0, "CONTROL after a short rst_n pulse in test mode");

    $display("rst_n in a flagged cycle: %0d times; %0d element outputs, %0d tap words out of reset",
             flagged_resets, elem_count, tap_count);
    if (flagged_resets != 27) fail($sformatf("bench: %0d resets in a flagged cycle, 27 planned", flagged_resets));
    if (port_b_resets != 6) fail($sformatf("bench: %0d resets around port-B writes, 6 planned", port_b_resets));
    if (elem_count == 0 || tap_count == 0)
      fail($sformatf("bench: %0d element outputs and %0d tap words seen", elem_count, tap_count));
  endtask

  // -------------------------------------------------------------- clip_edges
  // Element e is weighted 1, -1, j and -j on both beams at mu 0, and its tap-0
  // table holds 2 + 2j from index 44 up, and for elements 0 and 1 from index
  // 24 up. A level L on c0 = L - Lj of both beams then gives index 47 at 2047,
  // where all four saturate (I high, I low, Q high, Q low), and index 35 at
  // 1500, where only elements 0 and 1 do.
  localparam int FULL_LEVEL = 2047;
  localparam int HALF_LEVEL = 1500;

  localparam logic [111:0] FULL_OUTPUTS = {14'sd8191, 14'sd0, -14'sd8192, 14'sd0,
                                           14'sd0, 14'sd8191, 14'sd0, -14'sd8192};
  localparam logic [111:0] HALF_OUTPUTS = {14'sd8191, 14'sd0, -14'sd8192, 14'sd0,
                                           14'sd2998, 14'sd2998, -14'sd3000, -14'sd3000};

  int load_delay   = LOAD_EDGES;
  int last_capture = -SAMPLE_CYCLES;

  // first capture edge a few cycles ahead that keeps samples eight apart
  function automatic int next_capture();
    return clk_edge + 3 > last_capture + SAMPLE_CYCLES ? clk_edge + 3 : last_capture + SAMPLE_CYCLES;
  endfunction

  // Returns at the falling clk edge in front of rising edge number target
  task automatic before_edge(input int target);
    do @(negedge clk); while (clk_edge < target - 1);
    if (clk_edge != target - 1) fail($sformatf("bench: edge %0d already passed at edge %0d", target, clk_edge));
  endtask

  task automatic broadcast_at(input int target, input int level);
    logic [49:0] beam_word;
    beam_word = {13'h0, 13'h0, 12'(-level), 12'(level)};
    if (target - last_capture < SAMPLE_CYCLES)
      fail($sformatf("bench: broadcast at edge %0d, %0d cycles after the last", target, target - last_capture));
    last_capture = target;
    before_edge(target);
    bcast_valid = 1'b1;
    bcast_data  = {beam_word, beam_word};
    @(negedge clk);
    bcast_valid = 1'b0;
    bcast_data  = ~bcast_data;
  endtask

  // register access taken at rising edge number target
  task automatic access_at(input int target, input bit write, input logic [9:0] addr, input logic [31:0] data,
                           output logic [31:0] rdata);
    before_edge(target - 1);
    access(write, addr, data, rdata);
    if (completion_edge != target + 1)
      fail($sformatf("bench: access meant for edge %0d completed at edge %0d", target, completion_edge));
  endtask

  task automatic read_clip_at(input int target, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    access_at(target, 1'b0, L_CLIP, 32'h0, rdata);
    if (rdata !== expected) mismatch($sformatf("CLIP %s: read %08h, expected %08h", what, rdata, expected));
  endtask

  task automatic clear_clip_at(input int target, input logic [31:0] data);
    logic [31:0] rdata;
    access_at(target, 1'b1, L_CLIP, data, rdata);
  endtask

  // Outputs hold until the next sample loads.
  task automatic check_outputs(input int capture, input logic [111:0] expected, input int level);
    while (clk_edge <= capture + load_delay) @(negedge clk);
    if (elem_bus !== expected)
      mismatch($sformatf("element outputs of level %0d: %028h, expected %028h", level, elem_bus, expected));
  endtask

  // broadcast, saturation and flags checked, ahead of the next case
  task automatic set_flags(input logic [31:0] expected, input string when);
    int capture;
    capture = next_capture();
    broadcast_at(capture, FULL_LEVEL);
    check_outputs(capture, FULL_OUTPUTS, FULL_LEVEL);
    check_word(L_CLIP, expected, {"CLIP ", when});
  endtask

  task automatic clip_setup();
    for (int e = 0; e < 4; e++) begin
      logic [31:0] weight;
      case (e)
        0:       weight = 32'h07ff_0000;
        1:       weight = 32'h0800_0000;
        2:       weight = 32'h0000_07ff;
        default: weight = 32'h0000_0800;
      endcase
      write_word(L_WEIGHT + 10'(2 * e), weight);
      write_word(L_WEIGHT + 10'(2 * e + 1), weight);
    end
    @(negedge clk);
    cfg_apply = 1'b1;
    @(negedge clk);
    cfg_apply = 1'b0;

    for (int e = 0; e < 4; e++)
      for (int index = 0; index < 64; index++) begin
        bit doubled = index >= 44 || (e < 2 && index >= 24);
        write_word(L_TAP0 + 10'(64 * e + index), doubled ? 32'h7fff_7fff : 32'h4000_0000);
        write_word(L_TAP1 + 10'(64 * e + index), 32'h0);
      end
    write_word(L_CONTROL, 32'h1);
  endtask

  task automatic test_clip_edges();
    int capture;
    int quiet;
    int released;

    power_up_reset();
    check_word(L_CLIP, 32'h0, "CLIP after reset");
    clip_setup();
    check_word(L_CLIP, 32'h0, "CLIP after the set-up");

    // load edge of a saturating sample, upper bits
    capture = next_capture();
    broadcast_at(capture, FULL_LEVEL);
    for (int cycles = 0; cycles < OUTPUT_LIMIT && elem_count == 0; cycles++) @(negedge clk);
    if (elem_count == 0) fail("bench: no element outputs from the first broadcast");
    if (load_edge - capture != LOAD_EDGES)
      mismatch($sformatf("outputs loaded %0d edges after the broadcast capture, expected %0d", load_edge - capture,
                         LOAD_EDGES));
    load_delay = load_edge - capture;
    check_outputs(capture, FULL_OUTPUTS, FULL_LEVEL);
    check_word(L_CLIP, 32'hf, "CLIP after a sample that saturates all four elements");
    write_word(L_CLIP, 32'hffff_fff0);
    check_word(L_CLIP, 32'hf, "CLIP after a write of fffffff0");
    write_word(L_CLIP, 32'hffff_ffff);
    check_word(L_CLIP, 32'h0, "CLIP after a write of ffffffff");

    // read at the setting edge and one edge later
    capture = next_capture();
    broadcast_at(capture, FULL_LEVEL);
    read_clip_at(capture + load_delay, 32'h0, "read at the edge that sets all four bits");
    check_word(L_CLIP, 32'hf, "CLIP read after the one at the setting edge");
    write_word(L_CLIP, 32'hf);
    capture = next_capture();
    broadcast_at(capture, FULL_LEVEL);
    read_clip_at(capture + load_delay + 1, 32'hf, "read one edge after the setting edge");
    write_word(L_CLIP, 32'hf);
    check_word(L_CLIP, 32'h0, "CLIP after a write of f");

    // clears at the setting edge and one edge later
    capture = next_capture();
    broadcast_at(capture, FULL_LEVEL);
    clear_clip_at(capture + load_delay, 32'hf);
    check_word(L_CLIP, 32'hf, "CLIP after a write of f at the edge that sets all four bits");
    capture = next_capture();
    broadcast_at(capture, HALF_LEVEL);
    clear_clip_at(capture + load_delay, 32'hf);
    check_outputs(capture, HALF_OUTPUTS, HALF_LEVEL);
    check_word(L_CLIP, 32'h3, "CLIP after a write of f at the edge that sets bits 1 and 0 again");
    set_flags(32'hf, "after a saturating sample");
    capture = next_capture();
    broadcast_at(capture, FULL_LEVEL);
    clear_clip_at(capture + load_delay + 1, 32'hf);
    check_word(L_CLIP, 32'h0, "CLIP after a write of f one edge after the setting edge");

    // a clear in every slot of a quiet sample, then with the slots idle
    for (int slot = 0; slot < SAMPLE_CYCLES; slot++) begin
      set_flags(32'hf, $sformatf("before the clear in slot %0d", slot));
      quiet = next_capture();
      fork
        for (int n = 0; n < 3; n++) broadcast_at(quiet + SAMPLE_CYCLES * n, 0);
        clear_clip_at(quiet + 1 + slot, 32'hf);
      join
      check_word(L_CLIP, 32'h0, $sformatf("CLIP after a write of f at the end of slot %0d", slot));
    end
    set_flags(32'hf, "before the clear with the slots idle");
    clear_clip_at(clk_edge + 2 * SAMPLE_CYCLES, 32'hf);
    check_word(L_CLIP, 32'h0, "CLIP after a write of f with the slots idle");

    // rst_n while set, with a saturating sample on its way
    set_flags(32'hf, "before rst_n");
    capture = next_capture();
    broadcast_at(capture, FULL_LEVEL);
    before_edge(capture + 10);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = clk_edge;
    read_clip_at(released + 3, 32'h0, "first access after rst_n");
    write_word(L_CLIP, 32'hf);
    check_word(L_CLIP, 32'h0, "CLIP after a clear behind rst_n");
    repeat (OUTPUT_LIMIT) @(negedge clk);
    check_word(L_CLIP, 32'h0, "CLIP once the sample caught by rst_n would have loaded");
  endtask

  // =========================================================================
  // Run selection
  // =========================================================================
  initial begin : sequencer
    if (!$value$plusargs("test=%s", test_name)) test_name = "reset_bus";
    if (test_name == "reset_bus") test_reset_bus();
    else if (test_name == "clip_edges") test_clip_edges();
    else fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule

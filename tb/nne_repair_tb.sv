`timescale 1ns/1ps

module nne_repair_tb;

  localparam int LATENCY = 12;
  localparam realtime CORE_DRIVE = 0.1;
  localparam realtime LIMIT_NS = 400000.0;
  // the ARM and START sweeps run over 50 updates of about 4 us each
  localparam realtime ARM_LIMIT_NS = 1000000.0;
  localparam longint NEVER = 64'd1 << 40;

  // register map
  localparam logic [11:0] CTRL    = 12'h000;
  localparam logic [11:0] STATUS  = 12'h004;
  localparam logic [11:0] BATCH   = 12'h008;
  localparam logic [11:0] DECIM   = 12'h00C;
  localparam logic [11:0] SWAP_DELAY = 12'h014;
  localparam logic [11:0] SHIFT   = 12'h018;
  localparam logic [11:0] COMMAND = 12'h028;
  localparam logic [11:0] ID      = 12'h02C;
  localparam logic [11:0] WEIGHTS = 12'h400;
  localparam logic [11:0] TABLE1  = 12'h800;
  localparam logic [11:0] TABLE2  = 12'h900;
  localparam logic [11:0] SHADOW  = 12'hC00;

  localparam logic [31:0] ST_BUSY         = 32'h01;
  localparam logic [31:0] ST_ARMED        = 32'h02;
  localparam logic [31:0] ST_DONE         = 32'h3C;
  localparam logic [31:0] ST_SWAP_PENDING = 32'h40;
  localparam logic [31:0] CMD_ARM         = 32'h1;
  localparam logic [31:0] CMD_SWAP        = 32'h4;
  localparam logic [31:0] CTRL_LEADER     = 32'h1;
  localparam logic [31:0] CTRL_AUTO       = 32'h2;
  localparam logic [23:0] SWAP_MESSAGE    = 24'h400000;

  // parameter index
  localparam int W1_BASE  = 'h00;
  localparam int B1_BASE  = 'h30;
  localparam int W2_BASE  = 'h38;
  localparam int B2_BASE  = 'h50;
  localparam int W3_BASE  = 'h58;
  localparam int B3_INDEX = 'h5C;

  // shifts of the loaded set
  localparam logic [3:0] SHIFT1 = 4'd6;
  localparam logic [3:0] SHIFT2 = 4'd5;
  localparam logic [3:0] SHIFT3 = 4'd6;

  // a record is written 9 cycles after its word is taken, so a STATUS read waits this long
  localparam int SETTLE = 24;

  // aim of the ARM landing: the request rises 10 ns after the issue edge, and
  // the word counted first is the one of the fourth core cycle after it is seen
  localparam realtime REQUEST_NS = 10.0;
  localparam int ARM_EDGES = 4;

  // clocks
  real period_ns = 0.941;
  realtime hclk_period = 2.5;
  realtime core_high;
  realtime core_low;
  logic core_clk = 0;
  logic hclk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high = $floor(period_ns * 500.0) / 1000.0;
    core_low = period_ns - core_high;
    forever begin
      #(core_low) core_clk = 1;
      #(core_high) core_clk = 0;
    end
  end

  initial begin
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    #0.3;
    forever #(hclk_period / 2) hclk = ~hclk;
  end

  // design under test
  logic        core_rst_n = 0;
  logic [71:0] sample_in = 0;
  logic        sample_valid = 0;
  logic [27:0] soft_out;
  logic        soft_valid;
  logic [23:0] wchain_in_data = 0;
  logic        wchain_in_valid = 0;
  logic [23:0] wchain_out_data;
  logic        wchain_out_valid;
  logic        hresetn = 0;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic        hready;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        test_mode = 0;
  logic [19:0] scan_out;

  nne_cluster dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .sample_in       (sample_in),
    .sample_valid    (sample_valid),
    .soft_out        (soft_out),
    .soft_valid      (soft_valid),
    .wchain_in_data  (wchain_in_data),
    .wchain_in_valid (wchain_in_valid),
    .wchain_out_data (wchain_out_data),
    .wchain_out_valid(wchain_out_valid),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hready          (hready),
    .hwdata          (hwdata),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (20'd0),
    .scan_out        (scan_out)
  );

  ahb_master master (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .hsel     (hsel),
    .haddr    (haddr),
    .htrans   (htrans),
    .hwrite   (hwrite),
    .hsize    (hsize),
    .hwdata   (hwdata),
    .hready   (hready),
    .hrdata   (hrdata),
    .hreadyout(hreadyout),
    .hresp    (hresp)
  );

  // failures
  bit    check_on = 0;
  int    errors = 0;
  string first_failure = "";
  string test_name = "";
  longint cycle = 0;

  task automatic fail(input string msg);
    errors++;
    if (errors == 1) first_failure = msg;
    if (errors <= 60) $display("FAIL %0.3f ns, cycle %0d: %s", $realtime, cycle, msg);
    else if (errors == 61) $display("further failures not shown");
  endtask

  task automatic note(input string msg);
    $display("[%0.3f ns] %s", $realtime, msg);
  endtask

  // cycle n lies between edges n and n+1, and once checks begin it has one
  // output check
  realtime core_edge = 0.0;
  realtime hclk_edge = 0.0;
  longint  checked = -1;

  always @(posedge core_clk) begin
    if (check_on && checked >= 0 && checked != cycle)
      fail($sformatf("internal: the outputs of cycle %s were not checked", rel(cycle)));
    cycle++;
    core_edge = $realtime;
  end

  always @(posedge hclk) hclk_edge = $realtime;

  // reference edge of the case in hand, for messages
  longint mark = 0;
  string  mark_name = "q";

  function automatic string rel(input longint c);
    if (c == mark) return mark_name;
    if (c > mark) return $sformatf("%s+%0d", mark_name, c - mark);
    return $sformatf("%s-%0d", mark_name, mark - c);
  endfunction

  // stream records
  typedef struct {
    longint      cycle;
    logic        valid;
    logic [27:0] out;
    bit          known;
  } word_t;

  typedef struct {
    longint      cycle;
    logic        valid;
    logic [23:0] data;
  } link_t;

  word_t       words [64];
  link_t       links [64];
  bit          continuous = 0;
  longint      run_from = NEVER;
  longint      run_to = -1;
  bit          queued [$];
  bit          chain_on = 0;
  bit          varied = 0;
  bit          out_known = 1;
  longint      last_drive = -1;

  // planned words, one a cycle, ahead of every other source
  typedef struct {
    logic        valid;
    logic [71:0] sample;
    logic [27:0] out;
  } plan_t;

  plan_t       plan [$];

  // loaded set and datapath model
  // a core reset clears the banks, tables and SHIFT, so model_on falls with it
  // and the soft output of a word taken after the reset is 0
  int hidden = 0;
  int w1 [5][9];
  int b1 [5];
  int w2 [4][5];
  int b2 [4];
  int w3 [4];
  int b3 = 0;
  int table1 [64];
  int table2 [64];
  bit model_on = 0;

  function automatic int saturate(input int value, input int bits);
    int limit = 1 << (bits - 1);
    if (value >= limit) return limit - 1;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic logic [27:0] model_soft(input logic [71:0] word);
    logic [27:0] result;
    int x [9];
    int a1 [5];
    int a2 [4];
    int sum;

    result = '0;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 9; i++) x[i] = int'($signed(word[6 * (s + i) +: 6]));
      for (int j = 0; j < hidden; j++) begin
        sum = b1[j];
        for (int i = 0; i < 9; i++) sum += w1[j][i] * x[i];
        a1[j] = table1[saturate(sum >>> SHIFT1, 6) + 32];
      end
      for (int k = 0; k < 4; k++) begin
        sum = b2[k];
        for (int j = 0; j < hidden; j++) sum += w2[k][j] * a1[j];
        a2[k] = table2[saturate(sum >>> SHIFT2, 6) + 32];
      end
      sum = b3;
      for (int k = 0; k < 4; k++) sum += w3[k] * a2[k];
      result[7 * s +: 7] = 7'(saturate(sum >>> SHIFT3, 7));
    end
    return result;
  endfunction

  // core reset edges
  // a rise in cycle c leaves edges up to c+2 in reset through the synchronizer;
  // with test_mode 1 the last is edge c, and a pulse between two edges is none
  longint reset_from = 1;
  longint reset_to = NEVER;
  longint saved_from = 1;
  longint saved_to = NEVER;
  longint first_soft = -1;
  longint first_link = -1;
  longint held_checks = 0;

  always @(negedge core_rst_n) begin
    saved_from = reset_from;
    saved_to = reset_to;
    reset_from = cycle + 1;
    reset_to = NEVER;
    first_soft = -1;
    first_link = -1;
    held_checks = 0;
    model_on = 0;
    out_known = 1;
  end

  always @(posedge core_rst_n) begin
    if (!test_mode) begin
      reset_to = cycle + 2;
    end else if (reset_from <= cycle) begin
      reset_to = cycle;
    end else begin
      reset_from = saved_from;
      reset_to = saved_to;
    end
  end

  // sample stream and weight chain
  initial begin
    foreach (words[i]) words[i].cycle = -1;
    foreach (links[i]) links[i].cycle = -1;
    forever begin
      @(posedge core_clk);
      #(CORE_DRIVE);
      drive_inputs();
    end
  end

  task automatic drive_inputs();
    word_t w;
    link_t l;
    plan_t p;
    logic [71:0] samples;
    bit valid;
    bit planned;

    last_drive = cycle;
    valid = continuous || (cycle >= run_from && cycle <= run_to);
    if (varied) valid = $urandom_range(3) != 0;
    if (queued.size() > 0) valid = queued.pop_front();
    // no sample is 0, so every first-layer product of a loaded set is nonzero
    samples = {8'($urandom()), $urandom(), $urandom()};
    for (int i = 0; i < 12; i++)
      while (samples[6 * i +: 6] == 0) samples[6 * i +: 6] = 6'($urandom());
    planned = plan.size() > 0;
    if (planned) begin
      p = plan.pop_front();
      valid = p.valid;
      if (p.valid) samples = p.sample;
    end
    sample_in = samples;
    sample_valid = valid;
    w.cycle = cycle;
    w.valid = valid;
    w.out = planned ? p.out : (model_on ? model_soft(sample_in) : '0);
    w.known = planned || out_known;
    words[cycle % 64] = w;

    // reserved kind 2, forwarded and never loaded
    l.cycle = cycle;
    l.valid = chain_on;
    l.data = {2'b10, 22'($urandom())};
    links[cycle % 64] = l;
    wchain_in_valid = l.valid;
    wchain_in_data = l.valid ? l.data : 24'($urandom());
  endtask

  // output checks at the falling edge
  int set_checks = 0;

  always @(negedge core_clk) begin
    if (check_on) begin
      check_soft();
      check_chain();
      checked = cycle;
    end
  end

  task automatic check_soft();
    word_t w;
    if (cycle >= reset_from && soft_valid && first_soft < 0) first_soft = cycle;
    if (cycle >= reset_from && cycle <= reset_to + LATENCY - 1) begin
      held_checks++;
      if (soft_valid || soft_out != 0)
        fail($sformatf("soft_valid=%0b soft_out=%07h in cycle %s, inside the reset (edges %s to %s) or the 12 cycles after it",
                       soft_valid, soft_out, rel(cycle), rel(reset_from), rel(reset_to)));
      return;
    end
    w = words[(cycle - LATENCY) % 64];
    if (w.cycle != cycle - LATENCY) begin
      fail("internal: stream record lost");
      return;
    end
    if (soft_valid != w.valid)
      fail($sformatf("soft_valid=%0b in cycle %s, expected %0b from the word of cycle %s",
                     soft_valid, rel(cycle), w.valid, rel(w.cycle)));
    else if (soft_valid && w.known) begin
      if (w.out != 0) set_checks++;
      if (soft_out != w.out)
        fail($sformatf("soft_out=%07h in cycle %s, expected %07h for the word of cycle %s",
                       soft_out, rel(cycle), w.out, rel(w.cycle)));
    end
  endtask

  // a follower forwards every message taken after the reset two cycles later;
  // a leader's messages are logged for the test
  bit    leading = 0;
  link_t chain_log [$];

  task automatic check_chain();
    link_t l;
    if (cycle >= reset_from && wchain_out_valid && first_link < 0) first_link = cycle;
    if (cycle >= reset_from && cycle <= reset_to + 1) begin
      if (wchain_out_valid)
        fail($sformatf("wchain_out_valid=1 in cycle %s, carrying a message taken in reset (edges %s to %s)",
                       rel(cycle), rel(reset_from), rel(reset_to)));
      return;
    end
    if (leading) begin
      if (wchain_out_valid) begin
        l.cycle = cycle;
        l.valid = 1;
        l.data = wchain_out_data;
        chain_log.push_back(l);
      end
      return;
    end
    l = links[(cycle - 2) % 64];
    if (l.cycle != cycle - 2) begin
      fail("internal: chain record lost");
      return;
    end
    if (wchain_out_valid != l.valid)
      fail($sformatf("wchain_out_valid=%0b in cycle %s, expected %0b from the message of cycle %s",
                     wchain_out_valid, rel(cycle), l.valid, rel(l.cycle)));
    else if (l.valid && wchain_out_data != l.data)
      fail($sformatf("wchain_out_data=%06h in cycle %s, expected %06h", wchain_out_data, rel(cycle), l.data));
  endtask

  // stream helpers
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(posedge core_clk);
  endtask

  // valid words in the next count cycles; returns in the cycle after the last
  task automatic send_words(input int count, output longint last);
    @(posedge core_clk);
    #(2 * CORE_DRIVE);
    repeat (count) queued.push_back(1'b1);
    last = cycle + count;
    wait_cycle(last + 1);
  endtask

  // one valid word in cycle at, which must lie ahead
  task automatic send_word_at(input longint at);
    forever begin
      if (cycle == at - 1 && last_drive == cycle) break;
      if (cycle == at && last_drive != cycle) break;
      if (cycle >= at) begin
        fail($sformatf("internal: word planned for cycle %0d, now %0d", at, cycle));
        return;
      end
      #0.05;
    end
    queued.push_back(1'b1);
    wait_cycle(at + 1);
  endtask

  // ahb access
  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input string what);
    bit err, lost;
    master.write(addr, data, err, lost);
    if (lost || err)
      fail($sformatf("%s: write %03h <- %0h answered %s, expected OKAY", what, addr, data, lost ? "nothing" : "ERROR"));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, input string what);
    bit err, lost;
    master.read(addr, data, err, lost);
    if (lost || err) begin
      fail($sformatf("%s: read %03h answered %s, expected OKAY", what, addr, lost ? "nothing" : "ERROR"));
      data = 32'hDEAD_BEEF;
    end
  endtask

  task automatic expect_status(input logic [31:0] value, input string what);
    logic [31:0] status;
    ahb_read(STATUS, status, what);
    if (status != value) fail($sformatf("%s: STATUS %02h, expected %02h", what, status, value));
  endtask

  // the write is issued just after an hclk edge, in the core cycle returned
  task automatic issue_write(input logic [11:0] addr, input logic [31:0] data, output int id, output longint at);
    @(posedge hclk);
    #0.05;
    master.issue_raw(addr, 1'b1, data, 3'd2, 2'b10, 1'b1, 0, id);
    at = cycle;
  endtask

  task automatic finish_write(input int id, input string what);
    master.wait_id(id);
    if (master.aborted[id] || master.resp[id])
      fail($sformatf("%s: write answered %s, expected OKAY", what, master.aborted[id] ? "nothing" : "ERROR"));
  endtask

  // bring-up
  task automatic bring_up();
    logic [31:0] id_value;
    hresetn = 0;
    core_rst_n = 0;
    @(posedge core_clk);
    check_on = 1;
    core_cycles(6);
    #0.37;
    mark = cycle + 1;
    core_rst_n = 1;
    hclk_cycles(3);
    #0.2;
    hresetn = 1;
    hclk_cycles(14);
    ahb_read(ID, id_value, "bring-up");
    if (id_value[31:4] != 28'h4E4E000) fail($sformatf("ID reads %08h", id_value));
    hidden = int'(id_value[3:0]);
    if (hidden < 3 || hidden > 5) fail($sformatf("ID gives HIDDEN1 %0d, outside 3 to 5", hidden));
  endtask

  // nonzero draw from low to high
  function automatic int pick(input int low, input int high);
    int value;
    do value = low + int'($urandom_range(high - low)); while (value == 0);
    return value;
  endfunction

  task automatic load_parameter(input int index, input int value);
    ahb_write(SHADOW + 12'(4 * index), 32'(14'(value)), $sformatf("shadow parameter %02h", index));
  endtask

  // a full set of nonzero parameters and tables, swapped in by COMMAND.SWAP,
  // under a stream of mixed valid and idle words; a reset clears it all, so
  // every case loads again
  // w3, b3 and T2 are kept positive with b3 at least 1 << SHIFT3, so no soft
  // output of the set is 0 and an output sum left from before a reset stays
  // nonzero under the SHIFT3 of 0 that the reset leaves
  task automatic load_set();
    logic [31:0] status;
    int polls;

    out_known = 0;
    varied = 1;

    // draw
    foreach (w1[j, i]) w1[j][i] = pick(-32, 31);
    foreach (b1[j]) b1[j] = pick(-512, 511);
    foreach (w2[k, j]) w2[k][j] = pick(-32, 31);
    foreach (b2[k]) b2[k] = pick(-512, 511);
    foreach (w3[k]) w3[k] = pick(1, 31);
    b3 = pick(1 << SHIFT3, 255);
    foreach (table1[m]) table1[m] = pick(-32, 31);
    foreach (table2[m]) table2[m] = pick(1, 31);

    // shadow bank
    for (int j = 0; j < hidden; j++) begin
      for (int i = 0; i < 9; i++) load_parameter(W1_BASE + 9 * j + i, w1[j][i]);
      load_parameter(B1_BASE + j, b1[j]);
    end
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < hidden; j++) load_parameter(W2_BASE + 5 * k + j, w2[k][j]);
      load_parameter(B2_BASE + k, b2[k]);
      load_parameter(W3_BASE + k, w3[k]);
    end
    load_parameter(B3_INDEX, b3);

    // tables and shifts
    for (int m = 0; m < 64; m++) begin
      ahb_write(TABLE1 + 12'(4 * m), 32'(6'(table1[m])), "T1");
      ahb_write(TABLE2 + 12'(4 * m), 32'(6'(table2[m])), "T2");
    end
    ahb_write(SHIFT, 32'({SHIFT3, 4'd0, SHIFT2, 4'd0, SHIFT1}), "SHIFT");

    // swap
    ahb_write(COMMAND, CMD_SWAP, "COMMAND.SWAP");
    polls = 0;
    do begin
      ahb_read(STATUS, status, "swap");
      polls++;
    end while ((status & ST_SWAP_PENDING) != 0 && polls < 50);
    if ((status & ST_SWAP_PENDING) != 0) fail("swap still pending after 50 STATUS reads");

    @(posedge core_clk);
    model_on = 1;
    out_known = 1;
    set_checks = 0;
    core_cycles(LATENCY + 16);
    if (set_checks == 0) fail("no soft output of the loaded set was checked");
  endtask

  // first outputs after a release
  task automatic expect_first(input longint soft_cycle, input longint link_cycle, input string what);
    if (held_checks != reset_to + LATENCY - reset_from)
      fail($sformatf("%s: soft output checked for zero in %0d cycles, expected %0d (edges %s to %s)",
                     what, held_checks, reset_to + LATENCY - reset_from, rel(reset_from), rel(reset_to)));
    if (first_soft != soft_cycle)
      fail($sformatf("%s: first soft_valid after the reset in cycle %s, expected %s",
                     what, first_soft < 0 ? "none" : rel(first_soft), rel(soft_cycle)));
    if (first_link != link_cycle)
      fail($sformatf("%s: first wchain_out_valid after the reset in cycle %s, expected %s",
                     what, first_link < 0 ? "none" : rel(first_link), rel(link_cycle)));
    note($sformatf("%s: first soft_valid %s, first wchain_out_valid %s", what,
                   first_soft < 0 ? "none" : rel(first_soft), first_link < 0 ? "none" : rel(first_link)));
  endtask

  task automatic recover();
    core_cycles(LATENCY + 20);
    hclk_cycles(16);
  endtask

  // first word after a reset
  // offset 0.46 keeps core_rst_n off the falling edge of core_clk, 0.470 ns
  // in: Verilator can lose that edge for the output checks when a bench
  // process wakes on it
  // offsets into a cycle, chosen at 941 ps and scaled to the period of the run
  function automatic realtime into_cycle(input realtime offset);
    return offset * period_ns / 0.941;
  endfunction

  task automatic test_reset_first();
    realtime offsets [5] = '{0.03, 0.2, 0.46, 0.7, 0.9};
    string what;

    continuous = 1;
    chain_on = 1;
    bring_up();
    recover();
    mark_name = "q";

    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      core_cycles(4);
      foreach (offsets[k]) begin
        what = $sformatf("test_mode %0d, core_rst_n low for three cycles, rising %0.3f ns into cycle q-1",
                         mode, into_cycle(offsets[k]));
        load_set();
        @(posedge core_clk);
        #(into_cycle(offsets[k]));
        mark = cycle + 4;
        core_rst_n = 0;
        varied = 0;
        repeat (3) @(posedge core_clk);
        #(into_cycle(offsets[k]));
        core_rst_n = 1;
        recover();

        // the synchronizer holds edges q and q+1, so cycle q+1 brings the first
        // word and message taken; with test_mode 1 edge q-1 is the last in
        // reset, and those of cycle q-1, taken at edge q, are the first
        if (mode == 0) expect_first(mark + 13, mark + 3, what);
        else expect_first(mark + 11, mark + 1, what);
      end
    end
    test_mode = 0;
  endtask

  // short reset pulses
  // a pulse that rises in cycle r holds the edges up to r+2, so the word and
  // message of cycle r+2 are the first taken; with test_mode 1 the last edge
  // held is r, and those of cycle r are the first
  task automatic test_reset_short();
    realtime falls [8] = '{0.02, 0.35, 0.5, 0.69, 0.12, 0.88, 0.8, 0.9};
    realtime widths [8] = '{0.03, 0.08, 0.15, 0.23, 0.23, 0.03, 0.23, 0.08};
    realtime mode_falls [7] = '{0.6, 0.9, 0.3, 0.85, 0.45, 0.9, 0.2};
    realtime mode_rises [7] = '{0.1, 0.03, 0.5, 0.85, 0.3, 0.05, 0.8};
    int mode_edges [7] = '{1, 1, 1, 1, 2, 2, 2};
    longint rise;
    string rise_name;
    string what;

    continuous = 1;
    chain_on = 1;
    bring_up();
    recover();
    mark_name = "e";

    // falling in cycle e-1, rising in cycle e-1 or e
    foreach (falls[k]) begin
      what = $sformatf("core_rst_n low for %0.0f ps from %0.3f ns into cycle e-1", widths[k] * 1000.0, into_cycle(falls[k]));
      load_set();
      @(posedge core_clk);
      #(into_cycle(falls[k]));
      mark = cycle + 1;
      core_rst_n = 0;
      varied = 0;
      #(widths[k]);
      core_rst_n = 1;
      rise = cycle;
      recover();
      expect_first(rise + 14, rise + 4, what);
    end

    // with test_mode 1, low at edge e alone or at edges e and e+1
    test_mode = 1;
    core_cycles(4);
    foreach (mode_falls[k]) begin
      rise_name = "e";
      if (mode_edges[k] == 2) rise_name = "e+1";
      what = $sformatf("test_mode 1, core_rst_n falling %0.2f ns into cycle e-1 and rising %0.2f ns into cycle %s",
                       into_cycle(mode_falls[k]), into_cycle(mode_rises[k]), rise_name);
      load_set();
      @(posedge core_clk);
      #(into_cycle(mode_falls[k]));
      mark = cycle + 1;
      core_rst_n = 0;
      varied = 0;
      repeat (mode_edges[k]) @(posedge core_clk);
      #(into_cycle(mode_rises[k]));
      core_rst_n = 1;
      rise = cycle;
      recover();
      expect_first(rise + 12, rise + 2, what);
    end
    test_mode = 0;
  endtask

  // BATCH written while a batch is armed
  string reads = "";
  int    read_faults = 0;

  task automatic status_after(input int count, input logic [31:0] value);
    logic [31:0] status;
    ahb_read(STATUS, status, "STATUS");
    reads = {reads, $sformatf(" %0d:%02h", count, status)};
    if (status != value) begin
      read_faults++;
      reads = {reads, $sformatf("(expected %02h)", value)};
    end
  endtask

  task automatic case_end(input string what);
    if (read_faults > 0) fail($sformatf("%s; STATUS after n valid words:%s", what, reads));
    else note($sformatf("%s; STATUS after n valid words:%s", what, reads));
    reads = "";
    read_faults = 0;
  endtask

  task automatic arm(input int batch, input int decim, input string what);
    ahb_write(BATCH, batch, what);
    ahb_write(DECIM, decim, what);
    ahb_write(COMMAND, CMD_ARM, what);
  endtask

  task automatic batch_grown_and_cut();
    longint last;
    logic [31:0] value;
    int sent;
    int step;
    string what;

    what = "(a) BATCH 32 at the arm, BATCH 8 written after 12 valid words";
    arm(32, 1, what);
    send_words(12, last);
    core_cycles(SETTLE);
    status_after(12, ST_ARMED);
    ahb_write(BATCH, 8, what);
    ahb_read(BATCH, value, what);
    if (value != 8) fail($sformatf("%s: BATCH reads %0d", what, value));

    // single words around the 32nd, groups of four elsewhere
    sent = 12;
    while (sent < 80) begin
      step = (sent >= 28 && sent < 32) ? 1 : 4;
      send_words(step, last);
      sent += step;
      core_cycles(SETTLE);
      status_after(sent, sent >= 32 ? ST_DONE : ST_ARMED);
    end
    case_end(what);

    what = "(a) next arm, BATCH 8 standing";
    ahb_write(COMMAND, CMD_ARM, what);
    send_words(7, last);
    core_cycles(SETTLE);
    status_after(7, ST_ARMED);
    send_words(1, last);
    core_cycles(SETTLE);
    status_after(8, ST_DONE);
    send_words(8, last);
    core_cycles(SETTLE);
    status_after(16, ST_DONE);
    case_end(what);
  endtask

  // the word that completes the batch is placed 1 to 32 cycles after the
  // BATCH write is issued, which moves the landing of the write across its
  // take and its record write
  task automatic batch_raised_at_end();
    longint last;
    longint at;
    int id;
    string what;

    for (int offset = 1; offset <= 32; offset++) begin
      what = $sformatf("(b) BATCH 8 at the arm, BATCH 16 issued %0d cycles before the 8th word", offset);
      arm(8, 1, what);
      send_words(7, last);
      core_cycles(SETTLE);
      status_after(7, ST_ARMED);
      issue_write(BATCH, 16, id, at);
      send_word_at(at + offset);
      finish_write(id, what);
      wait_cycle(at + offset + SETTLE);
      status_after(8, ST_DONE);
      send_words(40, last);
      core_cycles(SETTLE);
      status_after(48, ST_DONE);
      case_end(what);
    end
  endtask

  task automatic batch_cut_at_record();
    longint last;
    longint at;
    int id;
    string what;

    for (int offset = 1; offset <= 32; offset++) begin
      what = $sformatf("(c) BATCH 16 DECIM 200 at the arm, BATCH 4 issued %0d cycles before the 800th word", offset);
      arm(16, 200, what);
      send_words(799, last);
      core_cycles(SETTLE);
      status_after(799, ST_ARMED);
      issue_write(BATCH, 4, id, at);
      send_word_at(at + offset);
      finish_write(id, what);
      wait_cycle(at + offset + SETTLE);
      status_after(800, ST_ARMED);
      send_words(200, last);
      core_cycles(SETTLE);
      status_after(1000, ST_ARMED);
      send_words(2199, last);
      core_cycles(SETTLE);
      status_after(3199, ST_ARMED);
      send_words(1, last);
      core_cycles(SETTLE);
      status_after(3200, ST_DONE);
      send_words(200, last);
      core_cycles(SETTLE);
      status_after(3400, ST_DONE);
      case_end(what);
    end
  endtask

  task automatic test_batch_armed();
    bring_up();
    batch_grown_and_cut();
    batch_raised_at_end();
    batch_cut_at_record();
  endtask

  // ARM at the end of the batch before it
  // the first batch begins on the first word of a gapless stream; the second
  // must end on its 105th word, so the single words it still needs after the
  // stream stops give the word it began on, and thus its landing
  bit landed [int];

  task automatic arm_end_case(input int target, output int landing);
    realtime issue_time;
    longint expected;
    longint start;
    longint at;
    longint stop;
    longint last;
    logic [31:0] status;
    int id;
    int extra;
    int bad;
    string seen;
    string what;

    ahb_write(COMMAND, CMD_ARM, "first arm");
    expect_status(ST_ARMED, "first arm, before the stream");

    issue_time = hclk_edge + hclk_period * $ceil(150.0 * period_ns / hclk_period);
    expected = cycle + longint'($floor((issue_time + REQUEST_NS - core_edge) / period_ns + 1.0e-6)) + 1
               + ARM_EDGES;
    start = expected - target;
    run_from = start;
    run_to = NEVER;
    #(issue_time - $realtime - 0.5);
    issue_write(COMMAND, CMD_ARM, id, at);
    stop = expected + 100;
    run_to = stop;
    finish_write(id, "second arm");

    bad = 0;
    seen = "";
    while (cycle < stop) begin
      ahb_read(STATUS, status, "second batch");
      seen = {seen, $sformatf(" %02h", status)};
      if (status != ST_ARMED) bad++;
    end
    wait_cycle(stop + SETTLE);

    extra = 0;
    forever begin
      send_words(1, last);
      extra++;
      core_cycles(SETTLE);
      ahb_read(STATUS, status, "second batch, single words");
      seen = {seen, $sformatf(" %02h", status)};
      if (status == ST_DONE || extra >= 20) break;
      if (status != ST_ARMED) bad++;
    end
    run_from = NEVER;
    run_to = -1;

    landing = int'(stop - 104 + extra - start);
    what = $sformatf("second arm landing %0d cycles after the first (aimed at %0d)", landing, target);
    if (status != ST_DONE) fail($sformatf("%s: not done after %0d single words, STATUS reads%s", what, extra, seen));
    else if (bad > 0) fail($sformatf("%s: STATUS reads%s, expected %02h until done", what, seen, ST_ARMED));
    else note($sformatf("%s: STATUS reads%s", what, seen));
    if (landing < target - 4 || landing > target + 4)
      fail($sformatf("%s: the second batch did not end on its 105th word", what));

    send_words(30, last);
    core_cycles(SETTLE);
    expect_status(ST_DONE, {what, ", 30 valid words after done"});
  endtask

  task automatic test_arm_end();
    int landing;
    int aimed [int];

    bring_up();
    ahb_write(BATCH, 15, "setup");
    ahb_write(DECIM, 7, "setup");

    for (int target = 106; target <= 128; target++) begin
      arm_end_case(target, landing);
      aimed[target] = landing;
      landed[landing] = 1;
    end

    // a landing off its aim is tried again with the aim moved by the miss
    for (int target = 106; target <= 128; target++) begin
      if (!landed.exists(target)) begin
        arm_end_case(2 * target - aimed[target], landing);
        landed[landing] = 1;
      end
    end
    for (int d = 106; d <= 128; d++)
      if (!landed.exists(d)) fail($sformatf("no case landed the second arm %0d cycles after the first", d));
  endtask

  // write ended by a core reset
  // a write of SWAP_DELAY 1 whose address phase is taken at hclk edge h meets a
  // core_rst_n pulse starting 0 to 4 ns after h; it must end with ERROR and
  // leave SWAP_DELAY at the 0 the reset gives
  localparam int PULSES = 48;
  localparam realtime EDGE_MARGIN = 0.003;

  function automatic bit near(input realtime t, input realtime origin, input realtime period);
    realtime phase;
    phase = t - origin - period * $floor((t - origin) / period);
    return phase < EDGE_MARGIN || phase > period - EDGE_MARGIN;
  endfunction

  function automatic bit near_edge(input realtime t, input realtime core_rise, input realtime hclk_rise);
    return near(t, core_rise, period_ns) || near(t, core_rise + core_high, period_ns)
           || near(t, hclk_rise, hclk_period) || near(t, hclk_rise + hclk_period / 2, hclk_period);
  endfunction

  task automatic test_reset_write();
    realtime start;
    realtime width;
    realtime edge_h;
    logic [31:0] value;
    longint at;
    int id;
    int refused = 0;
    int kept = 0;
    bit error;
    string answer;
    string what;

    bring_up();
    recover();
    mark_name = "r";
    note($sformatf("hclk period %0.3f ns", hclk_period));

    for (int k = 0; k < PULSES; k++) begin
      // starts in even steps, widths from 20 to 320 ps in an interleaved order
      start = 4.0 * k / PULSES;
      width = (20 + ((7 * k) % PULSES) * 300 / (PULSES - 1)) / 1000.0;

      ahb_write(SWAP_DELAY, 0, $sformatf("case %0d, SWAP_DELAY cleared", k));
      hclk_cycles(24);
      issue_write(SWAP_DELAY, 1, id, at);
      hclk_cycles(2);
      edge_h = $realtime;

      // a fall or rise within 3 ps of a clock edge is moved later in 5 ps steps,
      // since a bench process waking on a core_clk edge can cost that edge its
      // output checks in Verilator, and a tie with an hclk edge is a race
      while (near_edge(edge_h + start, core_edge, edge_h) || near_edge(edge_h + start + width, core_edge, edge_h))
        start += 0.005;

      // pulse
      #(start);
      mark = cycle + 1;
      core_rst_n = 0;
      #(width);
      core_rst_n = 1;
      if (!master.accept_time.exists(id) || master.accept_time[id] != edge_h)
        fail($sformatf("internal: case %0d, the address phase of the write was not taken at edge h", k));

      master.wait_id(id);
      error = !master.aborted[id] && master.resp[id];
      answer = master.aborted[id] ? "nothing" : (master.resp[id] ? "ERROR" : "OKAY");
      hclk_cycles(40);
      what = $sformatf("case %0d, core_rst_n low for %0.0f ps from %0.3f ns after edge h",
                       k, width * 1000.0, start);
      ahb_read(SWAP_DELAY, value, what);

      if (error) refused++;
      if (value == 1) kept++;
      if (!error || value != 0)
        fail($sformatf("%s: the SWAP_DELAY 1 write answered %s and SWAP_DELAY reads %0h, expected ERROR and 0",
                       what, answer, value));
      else
        note($sformatf("%s: ERROR, SWAP_DELAY reads 0", what));
    end

    note($sformatf("%0d of %0d writes ended with ERROR, %0d left SWAP_DELAY reading 1", refused, PULSES, kept));
  endtask

  // core reset during the access
  // the same write meets a pulse starting 4 ns to 9 hclk periods after h,
  // across the request's rise, the core's access, its acknowledge and the end
  // of the transfer
  localparam int ACCESS_PULSES = 72;
  localparam realtime ACCESS_FROM_NS = 4.0;
  localparam real ACCESS_TO_PERIODS = 9.0;
  localparam int HANG_CYCLES = 200;

  // edge opening the last data-phase cycle of a write, counted from edge h;
  // the master samples the response half a period after it
  function automatic int last_edge_of(input int id, input realtime edge_h);
    return int'($floor((master.done_time[id] - hclk_period / 2 - edge_h) / hclk_period + 0.5));
  endfunction

  task automatic test_reset_access();
    realtime span;
    realtime start;
    realtime width;
    realtime edge_h;
    logic [31:0] value;
    longint at;
    int id;
    int waited;
    int fall_edge;
    int last_edge;
    int undisturbed;
    int refused = 0;
    int accepted = 0;
    int kept = 0;
    int open_refused = 0;
    int open_accepted = 0;
    string open_cases = "";
    string answer;
    string what;

    bring_up();
    recover();
    mark_name = "r";
    span = ACCESS_TO_PERIODS * hclk_period - ACCESS_FROM_NS;
    note($sformatf("hclk period %0.3f ns, pulses from %0.3f to %0.3f ns after edge h",
                   hclk_period, ACCESS_FROM_NS, ACCESS_FROM_NS + span));

    // undisturbed write
    ahb_write(SWAP_DELAY, 0, "undisturbed write, SWAP_DELAY cleared");
    hclk_cycles(24);
    issue_write(SWAP_DELAY, 1, id, at);
    hclk_cycles(2);
    edge_h = $realtime;
    finish_write(id, "undisturbed write");
    undisturbed = last_edge_of(id, edge_h);
    note($sformatf("undisturbed SWAP_DELAY write: last data-phase cycle h+%0d", undisturbed));
    if ((undisturbed + 1) * hclk_period > ACCESS_FROM_NS + span)
      fail($sformatf("the pulses end %0.3f ns after edge h, before the undisturbed write ends in cycle h+%0d",
                     ACCESS_FROM_NS + span, undisturbed));

    for (int k = 0; k < ACCESS_PULSES; k++) begin
      // starts in even steps, widths from 20 to 320 ps in an interleaved order
      start = ACCESS_FROM_NS + span * k / (ACCESS_PULSES - 1);
      width = (20 + ((7 * k) % ACCESS_PULSES) * 300 / (ACCESS_PULSES - 1)) / 1000.0;

      ahb_write(SWAP_DELAY, 0, $sformatf("case %0d, SWAP_DELAY cleared", k));
      hclk_cycles(24);
      issue_write(SWAP_DELAY, 1, id, at);
      hclk_cycles(2);
      edge_h = $realtime;

      // clear of the clock edges
      while (near_edge(edge_h + start, core_edge, edge_h) || near_edge(edge_h + start + width, core_edge, edge_h))
        start += 0.005;
      fall_edge = int'($floor(start / hclk_period));

      // pulse
      #(start);
      mark = cycle + 1;
      core_rst_n = 0;
      #(width);
      core_rst_n = 1;
      if (!master.accept_time.exists(id) || master.accept_time[id] != edge_h)
        fail($sformatf("internal: case %0d, the address phase of the write was not taken at edge h", k));

      // end of the write
      waited = 0;
      while (!master.done[id] && !master.aborted[id] && waited < HANG_CYCLES) begin
        @(posedge hclk);
        waited++;
      end
      what = $sformatf("case %0d, core_rst_n low for %0.0f ps from %0.3f ns after edge h, in cycle h+%0d",
                       k, width * 1000.0, start, fall_edge);
      if (!master.done[id] && !master.aborted[id]) begin
        fail($sformatf("%s: the SWAP_DELAY 1 write has not ended %0d hclk cycles after the pulse", what, HANG_CYCLES));
        break;
      end
      if (master.aborted[id]) begin
        fail($sformatf("%s: the SWAP_DELAY 1 write answered nothing", what));
        continue;
      end
      last_edge = last_edge_of(id, edge_h);
      answer = master.resp[id] ? "ERROR" : "OKAY";
      what = $sformatf("%s, write ending in cycle h+%0d", what, last_edge);

      hclk_cycles(40);
      ahb_read(SWAP_DELAY, value, what);

      if (master.resp[id]) refused++;
      else accepted++;
      if (value == 1) kept++;
      if (value != 0)
        fail($sformatf("%s: the SWAP_DELAY 1 write answered %s and SWAP_DELAY reads %0h, expected 0",
                       what, answer, value));

      // the core-reset flag is set by the third hclk edge after the fall and ends
      // a write still waiting with ERROR; an ERROR shows hresp high in the cycle
      // before its last, so a fall in or after the last cycle leaves OKAY, and
      // between the two the answer is open
      if (!master.resp[id] && last_edge > fall_edge + 3) begin
        fail($sformatf("%s: OKAY, expected ERROR as the core-reset flag was set while the write still waited",
                       what));
      end else if (master.resp[id] && last_edge <= fall_edge) begin
        fail($sformatf("%s: ERROR, expected OKAY as the last data-phase cycle began before the fall", what));
      end else if (last_edge <= fall_edge + 3 && last_edge > fall_edge) begin
        if (master.resp[id]) open_refused++;
        else open_accepted++;
        open_cases = {open_cases, $sformatf(" %0d:%s", k, answer)};
        note($sformatf("%s: %s, SWAP_DELAY reads %0h, either answer allowed", what, answer, value));
      end else begin
        note($sformatf("%s: %s, SWAP_DELAY reads %0h", what, answer, value));
      end
    end

    note($sformatf("%0d of %0d writes ended with ERROR and %0d with OKAY, %0d left SWAP_DELAY reading 1",
                   refused, ACCESS_PULSES, accepted, kept));
    note($sformatf("answer open in %0d cases, %0d ERROR and %0d OKAY:%s",
                   open_refused + open_accepted, open_refused, open_accepted, open_cases));
  endtask

  // transfers at a core reset release
  // core_rst_n is held low for ten hclk cycles and rises at an offset swept over
  // the cycle after hclk edge e; a write of SWAP_DELAY 1 or a read of ID then has
  // its address phase taken at edge e+1, e+2 or e+5
  localparam int RELEASES = 12;
  localparam realtime RELEASE_FROM_NS = 0.2;
  localparam realtime RELEASE_TO_NS = 2.3;
  localparam int HELD_CYCLES = 10;
  localparam int SETTLE_CYCLES = 16;

  int    release_refused = 0;
  int    release_accepted = 0;
  string release_open = "";

  task automatic release_case(input int mode, input realtime offset, input int taken, input bit write,
                              output bit stuck);
    realtime fall;
    realtime edge_e;
    realtime rise;
    logic [31:0] carried;
    logic [31:0] value;
    longint at;
    int id;
    int waited;
    int last_edge;
    bit refused;
    string kind;
    string shown;
    string answer;
    string what;

    stuck = 0;
    carried = {28'h4E4E000, 4'(hidden)};
    kind = "read of ID";
    shown = "data";
    if (write) begin
      carried = 32'd1;
      kind = "write of SWAP_DELAY 1";
      shown = "SWAP_DELAY reads";
    end

    // long reset
    @(posedge hclk);
    fall = $realtime + 0.4;
    while (near_edge(fall, core_edge, $realtime)) fall += 0.005;
    #(fall - $realtime);
    mark = cycle + 1;
    core_rst_n = 0;
    hclk_cycles(HELD_CYCLES);

    // release and transfer
    // the transfer is issued just after edge e+taken-2, so the master drives its
    // address phase from edge e+taken-1; with taken 1 that is before the rise
    edge_e = $realtime + 2 * hclk_period;
    rise = edge_e + offset;
    while (near_edge(rise, core_edge, edge_e)) rise += 0.005;
    fork
      begin
        #(rise - $realtime);
        core_rst_n = 1;
      end
      begin
        hclk_cycles(taken - 1);
        if (write) begin
          issue_write(SWAP_DELAY, 1, id, at);
        end else begin
          @(posedge hclk);
          #0.05;
          master.issue_raw(ID, 1'b0, 32'h0, 3'd2, 2'b10, 1'b1, 0, id);
        end
      end
    join

    // end of the transfer
    waited = 0;
    while (!master.done[id] && !master.aborted[id] && waited < HANG_CYCLES) begin
      @(posedge hclk);
      waited++;
    end
    what = $sformatf("test_mode %0d, core_rst_n rising %0.3f ns after hclk edge e, %s taken at edge e+%0d",
                     mode, rise - edge_e, kind, taken);
    if (!master.done[id] && !master.aborted[id]) begin
      fail($sformatf("%s: no answer %0d hclk cycles after the release", what, HANG_CYCLES));
      stuck = 1;
      return;
    end
    if (master.aborted[id]) begin
      fail($sformatf("%s: answered nothing", what));
      return;
    end
    if (!master.accept_time.exists(id) || master.accept_time[id] < edge_e + (taken - 0.5) * hclk_period
        || master.accept_time[id] > edge_e + (taken + 0.5) * hclk_period) begin
      fail($sformatf("internal: %s, the address phase was not taken at that edge", what));
      return;
    end
    last_edge = last_edge_of(id, master.accept_time[id]);
    refused = master.resp[id];
    if (refused) begin
      answer = "ERROR";
      release_refused++;
    end else begin
      answer = "OKAY";
      release_accepted++;
    end

    // outcome
    hclk_cycles(SETTLE_CYCLES);
    if (write) ahb_read(SWAP_DELAY, value, what);
    else value = master.rdata[id];
    what = $sformatf("%s: %s ending in cycle e+%0d, %s %08h", what, answer, taken + last_edge, shown, value);

    // with test_mode 1 the address phase of a transfer taken at e+1 begins before
    // the rise, so either answer is allowed, but the transfer must be carried out
    // exactly when it ends with OKAY
    if (mode == 1 && taken == 1) begin
      release_open = {release_open, $sformatf(" %0.3f:%s", rise - edge_e, answer)};
      if (refused && value != 0)
        fail($sformatf("%s, expected 0 after ERROR", what));
      else if (!refused && value != carried)
        fail($sformatf("%s, expected %08h after OKAY", what, carried));
      else
        note($sformatf("%s, either answer allowed", what));
      return;
    end

    // expected answers
    if (mode == 0 && taken <= 2) begin
      if (!refused || last_edge != 1 || value != 0)
        fail($sformatf("%s, expected ERROR ending in cycle e+%0d, the second of the data phase, and 0",
                       what, taken + 1));
      else
        note(what);
    end else begin
      if (refused || value != carried)
        fail($sformatf("%s, expected OKAY and %08h", what, carried));
      else
        note(what);
    end
  endtask

  task automatic test_reset_release();
    int takes [3] = '{1, 2, 5};
    realtime offset;
    bit stuck;

    bring_up();
    recover();
    mark_name = "r";
    note($sformatf("hclk period %0.3f ns, releases from %0.3f to %0.3f ns after edge e",
                   hclk_period, RELEASE_FROM_NS, RELEASE_TO_NS));

    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      hclk_cycles(4);
      for (int k = 0; k < RELEASES; k++) begin
        offset = RELEASE_FROM_NS + (RELEASE_TO_NS - RELEASE_FROM_NS) * k / (RELEASES - 1);
        foreach (takes[t]) begin
          for (int write = 1; write >= 0; write--) begin
            release_case(mode, offset, takes[t], 1'(write), stuck);
            if (stuck) begin
              test_mode = 0;
              return;
            end
          end
        end
      end
      recover();
    end
    test_mode = 0;

    note($sformatf("%0d transfers ended with ERROR and %0d with OKAY", release_refused, release_accepted));
    note($sformatf("test_mode 1, taken at e+1, rise and answer:%s", release_open));
  endtask

  // ARM at the end of an automatic batch
  // the leader in automatic mode holds 7 records of a batch of 8 when the
  // eighth valid word comes, and an ARM has its address phase taken at hclk
  // edge h around it; an ARM answered OKAY was carried out while the engine
  // was idle, so the update merges the 8 records taken after it, and one
  // answered ERROR leaves the first batch; steps of 0.37 ns give two or three
  // points in every core cycle, each at another phase of edge h
  localparam int ARM_BEFORE_GAP = 7;
  localparam realtime ARM_FROM_NS = -10.0;
  localparam realtime ARM_STEP_NS = 0.37;
  localparam int ARM_POINTS = 56;
  localparam realtime AIM_TOLERANCE = 0.02;
  // an update of BATCH 8 takes about 4300 cycles
  localparam int UPDATE_CYCLES = 12000;

  string       case_dir = "tests/cases";
  logic [79:0] file_buffer [0:4095];

  task automatic load_hex(input string name, output logic [79:0] lines [$]);
    int fd;
    string path;
    path = {case_dir, "/", name};
    lines.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("vector file %s is missing", path));
      return;
    end
    $fclose(fd);
    foreach (file_buffer[i]) file_buffer[i] = '1;
    $readmemh(path, file_buffer);
    foreach (file_buffer[i]) begin
      if (file_buffer[i] == '1) break;
      lines.push_back(file_buffer[i]);
    end
    if (lines.size() == 0) fail($sformatf("vector file %s holds no data", path));
  endtask

  // ahb scripts: op 1 write, 2 read, 5 poll STATUS, 0 end; writes and reads
  // go out back to back up to a poll or the end
  int script_ids [$];
  int script_lines [$];

  task automatic script_answers(input logic [79:0] lines [$], input string name);
    int id;
    int i;
    while (script_ids.size() > 0) begin
      id = script_ids.pop_front();
      i = script_lines.pop_front();
      master.wait_id(id);
      if (master.aborted[id] || master.resp[id])
        fail($sformatf("%s: line %0d, %s %03h answered %s, expected OKAY", name, i,
                       lines[i][47:44] == 1 ? "write" : "read", lines[i][43:32],
                       master.aborted[id] ? "nothing" : "ERROR"));
      else if (lines[i][47:44] == 2 && master.rdata[id] != lines[i][31:0])
        fail($sformatf("%s: line %0d, %03h reads %08h, expected %08h", name, i, lines[i][43:32],
                       master.rdata[id], lines[i][31:0]));
    end
  endtask

  task automatic run_script(input logic [79:0] lines [$], input int from, input string name);
    logic [3:0]  op;
    logic [31:0] value;
    int polls;
    int id;
    int i;

    for (i = from; i < lines.size(); i++) begin
      op = lines[i][47:44];
      if (op == 4'd1 || op == 4'd2) begin
        master.issue_raw(lines[i][43:32], op == 4'd1, lines[i][31:0], 3'd2, 2'b10, 1'b1, 0, id);
        script_ids.push_back(id);
        script_lines.push_back(i);
        continue;
      end
      script_answers(lines, name);
      if (op == 4'd0) break;
      if (op == 4'd5) begin
        polls = 0;
        do begin
          ahb_read(STATUS, value, name);
          polls++;
        end while ((value & lines[i][31:0]) != 0 && polls < 50);
        if ((value & lines[i][31:0]) != 0) fail($sformatf("%s: STATUS %02h after 50 reads", name, value));
      end else begin
        fail($sformatf("%s: op %0h at line %0d is not run here", name, op, i));
      end
    end
    script_answers(lines, name);
    if (i >= lines.size()) fail($sformatf("%s: no end line", name));
  endtask

  // vectors
  // batch c begins on valid word batch_first[c], its messages start at
  // batch_from[c] in batch_messages and its check script at check_from[c]
  logic [79:0] arm_setup [$];
  logic [79:0] arm_restore [$];
  logic [79:0] arm_in [$];
  logic [79:0] arm_out [$];
  logic [79:0] arm_checks [$];
  logic [23:0] batch_messages [$];
  int          batch_first [$];
  int          batch_from [$];
  int          batch_count [$];
  int          check_from [$];

  task automatic load_arm_batch();
    logic [79:0] lines [$];
    int i;
    int count;

    load_hex("arm_batch_setup.hex", arm_setup);
    load_hex("arm_batch_in.hex", arm_in);
    load_hex("arm_batch_out.hex", arm_out);
    load_hex("arm_batch_check.hex", arm_checks);
    load_hex("arm_batch_chain.hex", lines);
    if (arm_in.size() != arm_out.size() || arm_in.size() < ARM_BEFORE_GAP + 9)
      fail($sformatf("arm_batch: %0d input and %0d output words", arm_in.size(), arm_out.size()));
    foreach (arm_in[j])
      if (!arm_in[j][72] || !arm_out[j][28]) fail($sformatf("arm_batch: word %0d is not valid", j));

    // the masters and the set, which an update changes
    foreach (arm_setup[j])
      if (arm_setup[j][47:44] == 1 && (arm_setup[j][43:32] >= WEIGHTS && arm_setup[j][43:32] < TABLE1
                                       || arm_setup[j][43:32] >= SHADOW))
        arm_restore.push_back(arm_setup[j]);
    arm_restore.push_back({36'h1, COMMAND, CMD_SWAP});
    arm_restore.push_back({36'h5, STATUS, ST_SWAP_PENDING});
    arm_restore.push_back('0);

    i = 0;
    while (i + 1 < lines.size()) begin
      count = int'(lines[i + 1]);
      if (count == 0 || i + 2 + count > lines.size()) break;
      batch_first.push_back(int'(lines[i]));
      batch_from.push_back(batch_messages.size());
      batch_count.push_back(count);
      for (int n = 0; n < count; n++) batch_messages.push_back(lines[i + 2 + n][23:0]);
      i += 2 + count;
    end
    if (i != lines.size() || batch_first.size() == 0 || batch_first[0] != 0)
      fail("arm_batch_chain.hex: not a list of batches from the first on");

    i = 0;
    foreach (batch_first[c]) begin
      check_from.push_back(i);
      while (i < arm_checks.size() && arm_checks[i][47:44] != 0) i++;
      i++;
    end
    if (i != arm_checks.size()) fail("arm_batch_check.hex: not one check script for each batch");
  endtask

  task automatic feed_words(input int first, input int count);
    plan_t p;
    @(posedge core_clk);
    #(2 * CORE_DRIVE);
    for (int j = first; j < first + count; j++) begin
      p.valid = 1'b1;
      p.sample = arm_in[j][71:0];
      p.out = arm_out[j][27:0];
      plan.push_back(p);
    end
    wait_cycle(cycle + count + 1);
  endtask

  // time of core edge n, with core_clk strictly periodic
  function automatic realtime edge_at(input longint n);
    return core_edge + (n - cycle) * period_ns;
  endfunction

  function automatic bit swap_seen();
    foreach (chain_log[i])
      if (chain_log[i].data == SWAP_MESSAGE) return 1;
    return 0;
  endfunction

  function automatic int differing(input int c);
    int count;
    count = (chain_log.size() > batch_count[c]) ? chain_log.size() - batch_count[c] : batch_count[c] - chain_log.size();
    for (int n = 0; n < chain_log.size() && n < batch_count[c]; n++)
      if (chain_log[n].data != batch_messages[batch_from[c] + n]) count++;
    return count;
  endfunction

  int    arm_okay = 0;
  int    arm_refused = 0;
  string arm_outcomes = "";

  task automatic arm_batch_point(input int point, input realtime offset, inout bit fresh);
    realtime start;
    realtime edge_h;
    realtime aim;
    realtime answered;
    longint taken;
    longint eighth;
    longint next_drive;
    longint last_word;
    longint swap_cycle;
    logic [31:0] status;
    plan_t p;
    int ahead;
    int id;
    int polls;
    int waited;
    int found;
    int closest;
    int first;
    int earliest;
    int latest;
    int messages;
    int errors_before;
    bit aimed;
    bit refused;
    string answer;
    string batch;
    string what;

    // known state: the whole setup after a core reset, or the masters and the
    // set of the setup written back after the last point's update
    errors_before = errors;
    mark = cycle;
    mark_name = "s";
    if (fresh) begin
      leading = 0;
      @(posedge core_clk);
      #0.3;
      core_rst_n = 0;
      core_cycles(3);
      #0.3;
      core_rst_n = 1;
      recover();
      run_script(arm_setup, 0, "arm_batch_setup.hex");
      leading = 1;
    end else begin
      ahb_write(CTRL, CTRL_LEADER, "automatic mode off");
      run_script(arm_restore, 0, "masters and set restored");
    end
    fresh = 0;
    chain_log.delete();
    ahb_write(CTRL, CTRL_LEADER | CTRL_AUTO, "automatic mode");
    ahb_write(COMMAND, CMD_ARM, "first arm");
    expect_status(ST_ARMED, "first arm");

    // records 0 to 6
    feed_words(0, ARM_BEFORE_GAP);
    core_cycles(SETTLE);
    expect_status(ST_ARMED, "7 records of the first batch");

    // edge h lies offset after the edge that takes the eighth word, within
    // AIM_TOLERANCE, and clear of both core edges
    @(posedge hclk);
    #0.01;
    start = hclk_edge;
    ahead = 8 + int'($ceil((offset < 0.0 ? -offset : 0.0) / hclk_period));
    aimed = 0;
    for (int tries = 0; tries < 4000 && !aimed; tries++) begin
      edge_h = start + (ahead + tries) * hclk_period;
      aim = edge_h - offset;
      taken = cycle + longint'($floor((aim - core_edge) / period_ns + 0.5));
      aimed = edge_at(taken) - aim <= AIM_TOLERANCE && aim - edge_at(taken) <= AIM_TOLERANCE
              && !near(edge_h, core_edge, period_ns) && !near(edge_h, core_edge + core_high, period_ns);
    end
    next_drive = (last_drive == cycle) ? cycle + 1 : cycle;
    eighth = taken - 1;
    if (!aimed || eighth < next_drive + 2) begin
      fail($sformatf("internal: point %0d, no hclk edge found for an offset of %0.3f ns", point, offset));
      fresh = 1;
      return;
    end
    mark = eighth;
    mark_name = "w";

    // eighth word and the rest from cycle w on, ARM at edge h
    p.valid = 1'b0;
    p.sample = '0;
    p.out = '0;
    for (longint c = next_drive; c < eighth; c++) plan.push_back(p);
    for (int j = ARM_BEFORE_GAP; j < arm_in.size(); j++) begin
      p.valid = 1'b1;
      p.sample = arm_in[j][71:0];
      p.out = arm_out[j][27:0];
      plan.push_back(p);
    end
    last_word = eighth + arm_in.size() - 1 - ARM_BEFORE_GAP;

    do @(posedge hclk); while ($realtime < edge_h - 2 * hclk_period - 0.001);
    #0.05;
    master.issue_raw(COMMAND, 1'b1, CMD_ARM, 3'd2, 2'b10, 1'b1, 0, id);
    master.wait_id(id);
    what = $sformatf("point %0d, ARM address phase %0.3f ns after edge w+1, which takes the eighth valid word",
                     point, edge_h - edge_at(eighth + 1));
    if (!master.accept_time.exists(id) || master.accept_time[id] < edge_h - 0.001
        || master.accept_time[id] > edge_h + 0.001)
      fail($sformatf("internal: %s, the address phase was not taken at edge h", what));
    if (master.aborted[id]) begin
      fail($sformatf("%s: the ARM answered nothing", what));
      fresh = 1;
      return;
    end
    refused = master.resp[id];
    answered = master.done_time[id];
    answer = refused ? "ERROR" : "OKAY";
    what = $sformatf("%s: %s %0.3f ns after edge w+1", what, answer, answered - edge_at(eighth + 1));

    // valid word j is driven in cycle w+j-7 and taken at the edge after it;
    // an ARM carried out lies between its address phase and its answer, so
    // its batch begins on a word taken after edge h and no later than the
    // first word taken after the answer
    earliest = -1;
    latest = -1;
    for (int j = ARM_BEFORE_GAP; j < arm_in.size(); j++) begin
      if (earliest < 0 && edge_at(eighth + j - ARM_BEFORE_GAP + 1) > edge_h) earliest = j;
      if (latest < 0 && edge_at(eighth + j - ARM_BEFORE_GAP + 1) > answered) latest = j;
    end

    // the update
    waited = 0;
    while (!swap_seen() && waited < UPDATE_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (!swap_seen()) begin
      ahb_read(STATUS, status, what);
      fail($sformatf("%s: no update ended within %0d cycles, %0d chain messages, STATUS %02h",
                     what, UPDATE_CYCLES, chain_log.size(), status));
      fresh = 1;
      return;
    end
    polls = 0;
    do begin
      ahb_read(STATUS, status, what);
      polls++;
    end while ((status & (ST_BUSY | ST_SWAP_PENDING)) != 0 && polls < 100);
    swap_cycle = chain_log[chain_log.size() - 1].cycle;
    if (swap_cycle <= last_word + 2)
      fail($sformatf("internal: %s, the update ended in cycle %s, before the stream ending in cycle %s",
                     what, rel(swap_cycle), rel(last_word)));

    // one whole batch
    found = -1;
    closest = 0;
    foreach (batch_first[c]) begin
      if (differing(c) == 0 && found < 0) found = c;
      if (differing(c) < differing(closest)) closest = c;
    end
    messages = chain_log.size();
    batch = "none";
    if (found < 0) begin
      fail($sformatf("%s: the update's %0d messages are no whole batch; closest the batch from valid word %0d, with %0d differing",
                     what, messages, batch_first[closest], differing(closest)));
    end else begin
      first = batch_first[found];
      batch = $sformatf("%0d", first);
      if (first == 0)
        what = {what, ", update merged the first batch"};
      else
        what = $sformatf("%s, update merged the batch from valid word %0d, taken at edges %s to %s", what, first,
                         rel(eighth + first - ARM_BEFORE_GAP + 1), rel(eighth + first - ARM_BEFORE_GAP + 8));
      if (refused && first != 0)
        fail($sformatf("%s, expected the first batch after ERROR", what));
      else if (!refused && first == 0)
        fail($sformatf("%s, which the ARM discarded with OKAY", what));
      else if (!refused && (first < earliest || first > latest))
        fail($sformatf("%s, expected a batch from valid word %0d to %0d after OKAY", what, earliest, latest));
      else
        note(what);
      run_script(arm_checks, check_from[found], "masters after the update");
    end
    if (refused) arm_refused++;
    else arm_okay++;
    arm_outcomes = {arm_outcomes, $sformatf(" %0.2f:%s:%s", edge_h - edge_at(eighth + 1), answer, batch)};

    // the engine armed again, with no valid word since
    if ((status & (ST_BUSY | ST_SWAP_PENDING)) != 0)
      fail($sformatf("%s: STATUS %02h after %0d reads", what, status, polls));
    expect_status(ST_ARMED, {what, ", after the update"});
    if (chain_log.size() != messages)
      fail($sformatf("%s: %0d chain messages after the update", what, chain_log.size() - messages));
    if (errors > errors_before) fresh = 1;
  endtask

  task automatic test_arm_batch_end();
    realtime offset;
    bit fresh;
    void'($value$plusargs("cases=%s", case_dir));
    load_arm_batch();
    bring_up();
    note($sformatf("%0d batches of vectors, ARM offsets from %0.3f ns in steps of %0.3f ns",
                   batch_first.size(), ARM_FROM_NS, ARM_STEP_NS));
    if (errors > 0) return;

    fresh = 1;
    for (int i = 0; i < ARM_POINTS; i++) begin
      offset = ARM_FROM_NS + i * ARM_STEP_NS;
      arm_batch_point(i, offset, fresh);
    end
    leading = 0;

    note($sformatf("%0d ARMs answered OKAY and %0d ERROR; offset in ns, answer and first valid word of the batch merged:%s",
                   arm_okay, arm_refused, arm_outcomes));
    if (arm_okay == 0 || arm_refused == 0)
      fail($sformatf("the sweep reached %0d OKAY and %0d ERROR answers, not both", arm_okay, arm_refused));
  endtask

  // START at the end of an automatic update
  // the leader in automatic mode completes a batch of 8, and a COMMAND.START
  // has its address phase taken at hclk edge h around edge E, which loads the
  // update's swap message into wchain_out. BUSY stays 1 until that message has
  // been sent and the engine's own arm at edge E+2 leaves no slice done, and no
  // valid word comes until the START is answered, so the START must get ERROR
  // wherever it lands. Each point feeds another batch of the arm_batch vectors,
  // so that an update on stale records shows
  localparam logic [31:0] CMD_START = 32'h2;
  localparam realtime START_FROM_NS = -14.0;
  localparam realtime START_STEP_NS = 0.37;
  localparam int START_POINTS = 50;
  localparam int START_BATCH = 8;

  int     start_okay = 0;
  int     start_refused = 0;
  string  start_outcomes = "";
  longint update_edges = -1;
  int     logged = 0;

  function automatic int first_swap();
    foreach (chain_log[i])
      if (chain_log[i].data == SWAP_MESSAGE) return i;
    return -1;
  endfunction

  function automatic int differing_in(input int c, input int count);
    int result;
    result = (count > batch_count[c]) ? count - batch_count[c] : batch_count[c] - count;
    for (int n = 0; n < count && n < batch_count[c]; n++)
      if (chain_log[n].data != batch_messages[batch_from[c] + n]) result++;
    return result;
  endfunction

  function automatic string batch_name(input int c);
    if (c < 0) return "no whole batch";
    return $sformatf("the batch from valid word %0d", batch_first[c]);
  endfunction

  // first core edge after t
  function automatic longint edge_after(input realtime t);
    return cycle + longint'($floor((t - core_edge) / period_ns)) + 1;
  endfunction

  task automatic start_update_point(input int point, input string name, input bit sweep, input realtime offset,
                                    inout bit fresh);
    realtime start;
    realtime edge_h;
    realtime aim;
    realtime answered;
    longint next_drive;
    longint last_word;
    longint expected;
    longint swap_cycle;
    longint earliest;
    longint latest;
    logic [31:0] status;
    plan_t p;
    int c;
    int ahead;
    int id;
    int polls;
    int waited;
    int found;
    int messages;
    int errors_before;
    bit aimed;
    bit refused;
    string answer;
    string what;

    errors_before = errors;
    mark = cycle;
    mark_name = "s";
    c = (point + 1) % batch_first.size();
    what = name;

    // known state: the whole setup after a core reset and a first arm, or the
    // masters and the set written back with the engine's own arm standing
    if (fresh) begin
      leading = 0;
      @(posedge core_clk);
      #0.3;
      core_rst_n = 0;
      core_cycles(3);
      #0.3;
      core_rst_n = 1;
      recover();
      run_script(arm_setup, 0, "arm_batch_setup.hex");
      leading = 1;
      chain_log.delete();
      ahb_write(CTRL, CTRL_LEADER | CTRL_AUTO, "automatic mode");
      ahb_write(COMMAND, CMD_ARM, "first arm");
    end else begin
      if (chain_log.size() != logged)
        fail($sformatf("%s: %0d chain messages after the last update and its checks, before the batch is complete",
                       what, chain_log.size() - logged));
      chain_log.delete();
      run_script(arm_restore, 0, "masters and set restored");
      if (chain_log.size() != 1 || chain_log[0].data != SWAP_MESSAGE)
        fail($sformatf("%s: %0d chain messages while the masters and the set were restored, expected the swap message alone",
                       what, chain_log.size()));
      chain_log.delete();
    end
    fresh = 0;
    expect_status(ST_ARMED, {what, ", armed with no valid word"});
    if (plan.size() != 0) fail("internal: words left planned");

    // the batch's last word in cycle w; in the sweep edge E = w + update_edges
    // lies offset before edge h, within AIM_TOLERANCE, and h clear of both core edges
    if (!sweep) begin
      next_drive = (last_drive == cycle) ? cycle + 1 : cycle;
      last_word = next_drive + START_BATCH + 1;
    end else begin
      @(posedge hclk);
      #0.01;
      start = hclk_edge;
      ahead = int'($ceil(((update_edges + START_BATCH + 4) * period_ns + offset) / hclk_period)) + 1;
      aimed = 0;
      for (int tries = 0; tries < 4000 && !aimed; tries++) begin
        edge_h = start + (ahead + tries) * hclk_period;
        aim = edge_h - offset;
        expected = cycle + longint'($floor((aim - core_edge) / period_ns + 0.5));
        aimed = edge_at(expected) - aim <= AIM_TOLERANCE && aim - edge_at(expected) <= AIM_TOLERANCE
                && !near(edge_h, core_edge, period_ns) && !near(edge_h, core_edge + core_high, period_ns);
      end
      next_drive = (last_drive == cycle) ? cycle + 1 : cycle;
      last_word = expected - update_edges;
      if (!aimed || last_word - START_BATCH < next_drive) begin
        fail($sformatf("internal: %s, no hclk edge found for an offset of %0.3f ns", what, offset));
        fresh = 1;
        return;
      end
    end
    p.valid = 1'b0;
    p.sample = '0;
    p.out = '0;
    for (longint n = next_drive; n <= last_word - START_BATCH; n++) plan.push_back(p);
    for (int j = batch_first[c]; j < batch_first[c] + START_BATCH; j++) begin
      p.valid = 1'b1;
      p.sample = arm_in[j][71:0];
      p.out = arm_out[j][27:0];
      plan.push_back(p);
    end
    mark = last_word;
    mark_name = "w";

    // START at edge h
    if (sweep) begin
      mark = expected;
      mark_name = "E";
      do @(posedge hclk); while ($realtime < edge_h - 2 * hclk_period - 0.001);
      #0.05;
      master.issue_raw(COMMAND, 1'b1, CMD_START, 3'd2, 2'b10, 1'b1, 0, id);
      master.wait_id(id);
      what = $sformatf("%s, START address phase %0.3f ns after edge E", what, edge_h - edge_at(expected));
      if (!master.accept_time.exists(id) || master.accept_time[id] < edge_h - 0.001
          || master.accept_time[id] > edge_h + 0.001)
        fail($sformatf("internal: %s, the address phase was not taken at edge h", what));
      if (master.aborted[id]) begin
        fail($sformatf("%s: the START answered nothing", what));
        fresh = 1;
        return;
      end
      refused = master.resp[id];
      answered = master.done_time[id];
      answer = refused ? "ERROR" : "OKAY";
      earliest = edge_after(edge_h);
      latest = edge_after(answered) - 1;
      what = $sformatf("%s: %s %0.3f ns after edge E, so carried out at an edge from %s to %s", what, answer,
                       answered - edge_at(expected), rel(earliest), rel(latest));
    end

    // the update
    waited = 0;
    while (first_swap() < 0 && waited < UPDATE_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (first_swap() < 0) begin
      ahb_read(STATUS, status, what);
      fail($sformatf("%s: no update ended within %0d cycles, %0d chain messages, STATUS %02h",
                     what, UPDATE_CYCLES, chain_log.size(), status));
      fresh = 1;
      return;
    end
    messages = first_swap() + 1;
    swap_cycle = chain_log[messages - 1].cycle;
    if (!sweep) begin
      mark = swap_cycle;
      mark_name = "E";
      if (update_edges < 0) begin
        update_edges = swap_cycle - last_word;
        note($sformatf("%s: the swap message is loaded %0d edges after the cycle of the batch's last word",
                       what, update_edges));
      end
    end
    if (swap_cycle != last_word + update_edges)
      fail($sformatf("%s: swap message loaded at edge %s, expected %0d edges after the batch's last word in cycle %s",
                     what, rel(swap_cycle), update_edges, rel(last_word)));

    // one whole batch, the one fed
    found = -1;
    foreach (batch_first[b])
      if (found < 0 && differing_in(b, messages) == 0) found = b;
    if (found != c)
      fail($sformatf("%s: the update's %0d messages are %s, expected %s", what, messages, batch_name(found),
                     batch_name(c)));
    what = $sformatf("%s; the update merged %s", what, batch_name(found));

    // no edge from h to the answer allows START
    if (sweep && !refused) begin
      start_okay++;
      start_outcomes = {start_outcomes, $sformatf(" %0.2f:OKAY", edge_h - edge_at(expected))};
      waited = 0;
      while (chain_log.size() == messages && waited < UPDATE_CYCLES) begin
        @(posedge core_clk);
        waited++;
      end
      what = $sformatf("%s, though BUSY is 1 until the swap message has been sent and no slice is done from the engine's arm at edge E+2",
                       what);
      if (chain_log.size() > messages) begin
        waited = int'(chain_log[messages].cycle - swap_cycle);
        core_cycles(300);
        fail($sformatf("%s; a second update followed, its first message %0d cycles after the swap message and %0d messages within 300 cycles",
                       what, waited, chain_log.size() - messages));
      end else begin
        fail($sformatf("%s; no message followed within %0d cycles", what, UPDATE_CYCLES));
      end
      fresh = 1;
      return;
    end
    if (sweep) begin
      start_refused++;
      start_outcomes = {start_outcomes, $sformatf(" %0.2f:ERROR", edge_h - edge_at(expected))};
    end

    // nothing changed
    polls = 0;
    do begin
      ahb_read(STATUS, status, what);
      polls++;
    end while ((status & (ST_BUSY | ST_SWAP_PENDING)) != 0 && polls < 100);
    if (status != ST_ARMED)
      fail($sformatf("%s: STATUS %02h after %0d reads, expected %02h", what, status, polls, ST_ARMED));
    if (chain_log.size() != messages)
      fail($sformatf("%s: %0d chain messages after the update", what, chain_log.size() - messages));
    run_script(arm_checks, check_from[c], "masters after the update");
    logged = chain_log.size();
    if (errors == errors_before) note(what);
    else fresh = 1;
  endtask

  // START with the batch complete and the engine idle
  task automatic start_control();
    logic [31:0] status;
    int c;
    int waited;
    int polls;
    string what;

    c = 0;
    what = "control, COMMAND.START with automatic mode off and the batch complete";
    ahb_write(CTRL, CTRL_LEADER, "automatic mode off");
    run_script(arm_restore, 0, "masters and set restored");
    chain_log.delete();
    ahb_write(COMMAND, CMD_ARM, what);
    feed_words(batch_first[c], START_BATCH);
    core_cycles(SETTLE);
    expect_status(ST_DONE, what);
    ahb_write(COMMAND, CMD_START, what);

    waited = 0;
    while (first_swap() < 0 && waited < UPDATE_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (first_swap() < 0) begin
      fail($sformatf("%s: no update ended within %0d cycles", what, UPDATE_CYCLES));
      return;
    end
    polls = 0;
    do begin
      ahb_read(STATUS, status, what);
      polls++;
    end while ((status & (ST_BUSY | ST_SWAP_PENDING)) != 0 && polls < 100);
    if (status != ST_DONE)
      fail($sformatf("%s: STATUS %02h after the update, expected %02h", what, status, ST_DONE));
    if (differing(c) != 0)
      fail($sformatf("%s: the update's %0d messages are not those of %s", what, chain_log.size(), batch_name(c)));
    run_script(arm_checks, check_from[c], "masters after the update");
    note($sformatf("%s: OKAY, the update merged %s", what, batch_name(c)));
  endtask

  task automatic test_start_update_end();
    bit fresh;
    void'($value$plusargs("cases=%s", case_dir));
    load_arm_batch();
    bring_up();
    note($sformatf("%0d batches of vectors, START offsets from %0.3f ns in steps of %0.3f ns",
                   batch_first.size(), START_FROM_NS, START_STEP_NS));
    if (errors > 0) return;

    fresh = 1;
    start_update_point(-1, "calibration", 0, 0.0, fresh);
    if (update_edges < 0) fail("the calibration measured no update");
    if (errors > 0) return;
    for (int i = 0; i < START_POINTS; i++)
      start_update_point(i, $sformatf("point %0d", i), 1, START_FROM_NS + i * START_STEP_NS, fresh);
    start_update_point(START_POINTS, "update after the last point", 0, 0.0, fresh);
    start_control();
    leading = 0;

    note($sformatf("%0d STARTs answered OKAY and %0d ERROR; offset from edge E in ns and answer:%s",
                   start_okay, start_refused, start_outcomes));
    if (start_okay + start_refused != START_POINTS)
      fail($sformatf("%0d of %0d points reached an answer", start_okay + start_refused, START_POINTS));
  endtask

  // watchdog and test selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) fail("no +test given");
    fork
      begin
        #(test_name == "arm_batch_end" || test_name == "start_update_end" ? ARM_LIMIT_NS : LIMIT_NS);
        $display("BENCH FAIL: watchdog expired in test %s", test_name);
        $fatal(1, "watchdog");
      end
    join_none
    note($sformatf("test %s, core period %0.3f ns", test_name, period_ns));
    case (test_name)
      "reset_first": test_reset_first();
      "reset_short": test_reset_short();
      "batch_armed": test_batch_armed();
      "arm_end":     test_arm_end();
      "reset_write": test_reset_write();
      "reset_access": test_reset_access();
      "reset_release": test_reset_release();
      "arm_batch_end": test_arm_batch_end();
      "start_update_end": test_start_update_end();
      default: fail({"unknown test ", test_name});
    endcase
    core_cycles(LATENCY + 4);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %s (%0d failures)", first_failure, errors);
      $fatal(1, "bench failed");
    end
  end

endmodule

`timescale 1ns/1ps

module ahb_flag_tb;

  localparam realtime CORE_LOW = 0.471;
  localparam realtime CORE_HIGH = 0.470;
  localparam realtime AHB_PERIOD = 2.5;
  localparam realtime DRIVE = 0.2;
  localparam realtime SKEW = 0.010;
  localparam int MAX_WAIT = 100;

  localparam logic [11:0] STEP = 12'h010;
  localparam logic [11:0] WORD5 = 12'h400 + 12'd4 * 12'd5;
  localparam logic [31:0] WORD5_OLD = 32'h1234_5678;
  localparam logic [31:0] WORD5_NEW = 32'hCAFE_0005;
  localparam logic [31:0] STEP_VALUE = 32'h1234;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [71:0] sample_in = '0;
  logic [27:0] soft_out;
  logic        soft_valid;
  logic [23:0] wchain_out_data;
  logic        wchain_out_valid;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [19:0] scan_out;

  nne_cluster dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .sample_in        (sample_in),
    .sample_valid     (1'b0),
    .soft_out         (soft_out),
    .soft_valid       (soft_valid),
    .wchain_in_data   (24'd0),
    .wchain_in_valid  (1'b0),
    .wchain_out_data  (wchain_out_data),
    .wchain_out_valid (wchain_out_valid),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hready           (hreadyout),
    .hwdata           (hwdata),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (20'd0),
    .scan_out         (scan_out)
  );

  initial begin
    forever begin
      #(CORE_LOW) core_clk = 1'b1;
      #(CORE_HIGH) core_clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever #(AHB_PERIOD / 2) hclk = ~hclk;
  end

  int errors = 0;
  string first_failure = "";
  string trial_name = "";

  task automatic fail(input string what);
    errors++;
    if (errors == 1) first_failure = {trial_name, ": ", what};
    if (errors <= 200) $display("FAIL %0.3f ns, %s: %s", $realtime, trial_name, what);
  endtask

  // flops that can take the core-reset flag at the edge
  // with the flag passed through plain flops, stage[0] takes the pin and the
  // state machine flops read the same value either way
`ifdef FLAG_SYNCED
  localparam int FLOPS = 9;
`else
  localparam int FLOPS = 8;
`endif

  function automatic string flop_name(input int i);
    case (i)
      0: flop_name = "state";
      1: flop_name = "hresp";
      2: flop_name = "hreadyout";
      3: flop_name = "req";
      4: flop_name = "req_addr";
      5: flop_name = "req_write";
      6: flop_name = "req_wdata";
      7: flop_name = "guard";
      default: flop_name = "u_core_reset_flag.stage[0]";
    endcase
  endfunction

  function automatic string bit_name(input int i, input int b);
    if (flop_width(i) == 1) bit_name = flop_name(i);
    else bit_name = $sformatf("%s[%0d]", flop_name(i), b);
  endfunction

  function automatic int flop_width(input int i);
    case (i)
      0: flop_width = $bits(dut.u_ahb.state);
      4: flop_width = $bits(dut.u_ahb.req_addr);
      6: flop_width = $bits(dut.u_ahb.req_wdata);
      7: flop_width = $bits(dut.u_ahb.guard);
      default: flop_width = 1;
    endcase
  endfunction

  function automatic logic [31:0] flop_get(input int i);
    flop_get = '0;
    case (i)
      0: flop_get = dut.u_ahb.state;
      1: flop_get = dut.u_ahb.hresp;
      2: flop_get = dut.u_ahb.hreadyout;
      3: flop_get = dut.u_ahb.req;
      4: flop_get = dut.u_ahb.req_addr;
      5: flop_get = dut.u_ahb.req_write;
      6: flop_get = dut.u_ahb.req_wdata;
      7: flop_get = dut.u_ahb.guard;
`ifdef FLAG_SYNCED
      8: flop_get = dut.u_ahb.u_core_reset_flag.stage[0];
`endif
      default: ;
    endcase
  endfunction

  // the state is set bit by bit, as Icarus takes no plain value into an enum
  task automatic flop_put(input int i, input logic [31:0] v);
    case (i)
      0: for (int b = 0; b < $bits(dut.u_ahb.state); b++) dut.u_ahb.state[b] = v[b];
      1: dut.u_ahb.hresp = v[0];
      2: dut.u_ahb.hreadyout = v[0];
      3: dut.u_ahb.req = v[0];
      4: dut.u_ahb.req_addr = v;
      5: dut.u_ahb.req_write = v[0];
      6: dut.u_ahb.req_wdata = v;
      7: dut.u_ahb.guard = v;
`ifdef FLAG_SYNCED
      8: dut.u_ahb.u_core_reset_flag.stage[0] = v[0];
`endif
      default: ;
    endcase
  endtask

  // reference values and the bits that differ
  logic [31:0] taken [FLOPS];
  logic [31:0] missed [FLOPS];
  localparam int MAX_DIFFS = 12;

  int          diff_flop [MAX_DIFFS];
  int          diff_bit [MAX_DIFFS];
  int          diffs = 0;

  task automatic snapshot(input bit seen);
    for (int i = 0; i < FLOPS; i++) begin
      if (seen) taken[i] = flop_get(i);
      else missed[i] = flop_get(i);
    end
  endtask

  task automatic find_diffs(input string scenario);
    string list;
    diffs = 0;
    list = "";
    for (int i = 0; i < FLOPS; i++) begin
      if ($isunknown(taken[i]) || $isunknown(missed[i]))
        fail($sformatf("%s is unknown at the edge (%h, %h)", flop_name(i), taken[i], missed[i]));
      for (int b = 0; b < flop_width(i); b++) begin
        if (taken[i][b] !== missed[i][b]) begin
          if (diffs == MAX_DIFFS) begin
            fail($sformatf("more than %0d flop bits differ, %s is not mixed", MAX_DIFFS, bit_name(i, b)));
          end else begin
            diff_flop[diffs] = i;
            diff_bit[diffs] = b;
            diffs++;
            list = {list, " ", bit_name(i, b)};
          end
        end
      end
    end
    if (diffs == 0) list = " none";
    $display("%s: flops that differ with the flag seen and not seen:%s", scenario, list);
  endtask

  // a set mask bit gives its flop bit the value with the flag not seen
  task automatic apply_mix(input int mask);
    logic [31:0] v;
    for (int i = 0; i < FLOPS; i++) begin
      v = taken[i];
      for (int k = 0; k < diffs; k++)
        if (diff_flop[k] == i && mask[k]) v[diff_bit[k]] = missed[i][diff_bit[k]];
      if (v !== taken[i]) flop_put(i, v);
    end
  endtask

  // data phase, judged at the falling edge
  // cycles: w wait, e first ERROR cycle, O OKAY, E second ERROR cycle
  bit          phase_done;
  bit          phase_over;
  bit          phase_error;
  logic [31:0] phase_rdata;
  string       phase_cycles;
  logic        req_at_end;

  task automatic data_phase();
    int count;
    phase_done = 0;
    phase_over = 0;
    phase_error = 0;
    phase_cycles = "";
    count = 0;
    while (!phase_over) begin
      @(negedge hclk);
      count++;
      if ($isunknown(hreadyout) || $isunknown(hresp)) begin
        phase_cycles = {phase_cycles, "x"};
        fail($sformatf("hreadyout=%b hresp=%b in the data phase", hreadyout, hresp));
        phase_over = 1;
      end else begin
        if (hreadyout && hresp) phase_cycles = {phase_cycles, "E"};
        else if (hreadyout) phase_cycles = {phase_cycles, "O"};
        else if (hresp) phase_cycles = {phase_cycles, "e"};
        else phase_cycles = {phase_cycles, "w"};
        if (hreadyout) begin
          phase_error = hresp;
          phase_rdata = hrdata;
          req_at_end = dut.u_ahb.req;
          phase_done = 1;
          phase_over = 1;
        end else if (count == MAX_WAIT) begin
          phase_over = 1;
        end
      end
    end
  endtask

  // ERROR is two cycles, an OKAY from the core follows three wait states or more
  function automatic string shape_fault();
    int n;
    n = phase_cycles.len();
    if (!phase_done) return "did not end";
    for (int i = 0; i < n - 2; i++)
      if (phase_cycles[i] != "w") return "hresp high before the last two cycles";
    if (phase_error && (n < 2 || phase_cycles[n-2] != "e")) return "ERROR not two cycles";
    if (!phase_error && n >= 2 && phase_cycles[n-2] != "w") return "OKAY after an ERROR cycle";
    if (!phase_error && n < 4) return "OKAY after fewer than three wait states";
    return "";
  endfunction

  // the address phase is driven after an edge and taken at the next
  task automatic address_phase(input logic [11:0] addr, input logic write);
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
  endtask

  task automatic bus_idle(input logic [31:0] wdata);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    hwrite = 1'b0;
    hwdata = wdata;
  endtask

  task automatic transfer(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                          output bit error, output logic [31:0] rdata, input string what);
    string fault;
    @(posedge hclk);
    #(DRIVE);
    address_phase(addr, write);
    @(posedge hclk);
    #(DRIVE);
    bus_idle(wdata);
    data_phase();
    fault = shape_fault();
    if (fault != "") fail($sformatf("%s: %s (cycles %s)", what, fault, phase_cycles));
    error = phase_error;
    rdata = phase_rdata;
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] data, input string what);
    bit error;
    logic [31:0] rdata;
    transfer(addr, 1'b1, data, error, rdata, what);
    if (error) fail($sformatf("%s: write %03h answered ERROR", what, addr));
  endtask

  task automatic read_okay(input logic [11:0] addr, input logic [31:0] expected, input string what);
    bit error;
    logic [31:0] rdata;
    transfer(addr, 1'b0, 32'h0, error, rdata, what);
    if (error) fail($sformatf("%s: read %03h answered ERROR", what, addr));
    else if (rdata !== expected) fail($sformatf("%s: read %03h gave %h, expected %h", what, addr, rdata, expected));
  endtask

  // release, reset and guard, then a register write and read-back
  task automatic recover();
    repeat (8) @(posedge hclk);
    #0.7;
    core_rst_n = 1'b1;
    repeat (24) @(posedge hclk);
    if (dut.u_ahb.req !== 1'b0) fail($sformatf("request still raised after recovery (req=%b)", dut.u_ahb.req));
    write_okay(STEP, STEP_VALUE, "STEP after recovery");
    read_okay(STEP, STEP_VALUE, "STEP after recovery");
  endtask

  localparam int REF_SEEN = -2;
  localparam int REF_MISSED = -3;

  realtime last_hclk = 0.0;
  always @(posedge hclk) last_hclk = $realtime;

  // core_rst_n falls 10 ps before the next edge, or 10 ps after it for the
  // second reference, and the flops are set just after the edge
  task automatic flag_edge(input int mode);
    if (mode == REF_MISSED) begin
      @(posedge hclk);
      #0.001;
      snapshot(0);
      #(SKEW - 0.001);
      core_rst_n = 1'b0;
    end else begin
      #(AHB_PERIOD - SKEW - ($realtime - last_hclk));
      core_rst_n = 1'b0;
      @(posedge hclk);
      #0.001;
      if (mode == REF_SEEN) snapshot(1);
      else apply_mix(mode);
      #(SKEW - 0.001);
    end
  endtask

  // a read waiting for the core when the flag arrives
  task automatic waiting_read(input int mode);
    string fault;
    bit found;

    write_okay(WORD5, WORD5_OLD, "word 5");
    @(posedge hclk);
    #(DRIVE);
    address_phase(WORD5, 1'b0);
    @(posedge hclk);
    #(DRIVE);
    bus_idle(32'h0);
    fork
      data_phase();
    join_none

    found = 0;
    for (int i = 0; i < 20 && !found; i++) begin
      @(posedge hclk);
      #0.05;
      found = dut.u_ahb.req === 1'b1 && hreadyout === 1'b0;
    end
    if (!found) fail("the read never waited with its request raised");
    flag_edge(mode);
    wait (phase_over);

    fault = shape_fault();
    if (fault != "") fail($sformatf("waiting read: %s (cycles %s)", fault, phase_cycles));
    else if (!phase_error) fail($sformatf("waiting read answered OKAY with %h (cycles %s)", phase_rdata, phase_cycles));
    if (phase_done && req_at_end !== 1'b0) fail("request still raised when the waiting read ended");
    $display("%s: read cycles %s", trial_name, phase_cycles);
    recover();
  endtask

  // an address phase taken in IDLE at the edge the flag arrives
  // u_weights keeps its words through a core reset, so an OKAY shows in the read-back
  task automatic idle_write(input int mode);
    string fault;
    bit write_error;
    bit error;
    logic [31:0] rdata;

    write_okay(WORD5, WORD5_OLD, "word 5");
    repeat (2) @(posedge hclk);
    #(DRIVE);
    address_phase(WORD5, 1'b1);
    flag_edge(mode);
    #(DRIVE - SKEW);
    bus_idle(WORD5_NEW);
    data_phase();

    fault = shape_fault();
    if (fault != "") fail($sformatf("write at the flag edge: %s (cycles %s)", fault, phase_cycles));
    if (phase_done && req_at_end !== 1'b0) fail("request still raised when the write ended");
    write_error = phase_error;
    $display("%s: write cycles %s", trial_name, phase_cycles);
    recover();
    transfer(WORD5, 1'b0, 32'h0, error, rdata, "word 5 read-back");
    if (error) fail("word 5 read-back answered ERROR");
    else if (!write_error && rdata !== WORD5_NEW)
      fail($sformatf("the write answered OKAY but word 5 reads %h, expected %h", rdata, WORD5_NEW));
  endtask

  task automatic trial(input bit idle, input int mode);
    if (idle) idle_write(mode);
    else waiting_read(mode);
  endtask

  task automatic run_scenario(input string scenario, input bit idle);
    trial_name = {scenario, ", flag seen"};
    trial(idle, REF_SEEN);
    trial_name = {scenario, ", flag not seen"};
    trial(idle, REF_MISSED);
    find_diffs(scenario);
    for (int mask = 0; mask < (1 << diffs); mask++) begin
      trial_name = {scenario, ", flag not seen by"};
      for (int k = 0; k < diffs; k++)
        if (mask[k]) trial_name = {trial_name, " ", bit_name(diff_flop[k], diff_bit[k])};
      if (mask == 0) trial_name = {scenario, ", flag seen by all"};
      trial(idle, mask);
    end
  endtask

  initial begin
    #40000.0;
    $display("FLAG FAIL: watchdog expired in %s", trial_name);
    $finish;
  end

  initial begin
    trial_name = "bring-up";
    repeat (4) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
    repeat (20) @(posedge hclk);

    run_scenario("read waiting for the core", 0);
    run_scenario("address phase in IDLE", 1);

    if (errors == 0) $display("FLAG PASS");
    else $display("FLAG FAIL: %s (%0d failures)", first_failure, errors);
    $finish;
  end

endmodule

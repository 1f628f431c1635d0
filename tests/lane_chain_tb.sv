`timescale 1ns/1ps

module lane_chain_tb;

  localparam int CLUSTERS = 4;
  localparam int STAGES = 64;
  localparam int ROUNDS = 2;
  localparam longint SWAP_WINDOW = 10;
  localparam longint DELAY_LIMIT = 63;
  localparam realtime CORE_PERIOD = 0.941;
  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime CORE_DRIVE = 0.1;

  // register map
  localparam logic [11:0] CTRL       = 12'h000;
  localparam logic [11:0] STATUS     = 12'h004;
  localparam logic [11:0] BATCH      = 12'h008;
  localparam logic [11:0] DECIM      = 12'h00C;
  localparam logic [11:0] STEP       = 12'h010;
  localparam logic [11:0] SWAP_DELAY = 12'h014;
  localparam logic [11:0] COMMAND    = 12'h028;
  localparam logic [11:0] WEIGHTS    = 12'h400;
  localparam logic [11:0] TABLE1     = 12'h800;
  localparam logic [11:0] TABLE2     = 12'h900;

  localparam logic [31:0] ST_BUSY         = 32'h01;
  localparam logic [31:0] ST_DONE         = 32'h3C;
  localparam logic [31:0] ST_SWAP_PENDING = 32'h40;
  localparam logic [31:0] ST_CHAIN_DROP   = 32'h80;

  localparam logic [31:0] CMD_ARM   = 32'h1;
  localparam logic [31:0] CMD_START = 32'h2;
  localparam logic [31:0] CMD_SWAP  = 32'h4;

  localparam logic [23:0] SWAP_MESSAGE = 24'h400000;

  // clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  longint cycle = 0;

  always @(posedge core_clk) cycle++;

  // failures
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("LANE FAIL %s", message);
  endtask

  // lane configuration
  int     hop_registers [CLUSTERS];
  longint chain_delay [CLUSTERS];
  longint swap_delay [CLUSTERS];
  int wrong_cluster = -1;

  initial begin
    hop_registers[0] = 0;
    hop_registers[1] = 0;
    hop_registers[2] = 3;
    hop_registers[3] = 1;
    void'($value$plusargs("hop1=%d", hop_registers[1]));
    void'($value$plusargs("hop2=%d", hop_registers[2]));
    void'($value$plusargs("hop3=%d", hop_registers[3]));
    void'($value$plusargs("wrong_delay=%d", wrong_cluster));
  end

  // shared inputs
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [71:0] sample_in = '0;
  logic        sample_valid = 1'b0;

  // weight chain between the clusters
  wire [CLUSTERS-1:0][23:0] out_data;
  wire [CLUSTERS-1:0]       out_valid;
  wire [CLUSTERS-1:0][23:0] in_data;
  wire [CLUSTERS-1:0]       in_valid;

  // ahb bus with one master and a decoder
  int          ahb_target = 0;
  logic        master_hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  wire         bus_hreadyout;
  wire         bus_hresp;
  wire  [31:0] bus_hrdata;

  wire [CLUSTERS-1:0]       cluster_hreadyout;
  wire [CLUSTERS-1:0]       cluster_hresp;
  wire [CLUSTERS-1:0][31:0] cluster_hrdata;

  assign bus_hreadyout = cluster_hreadyout[ahb_target];
  assign bus_hresp = cluster_hresp[ahb_target];
  assign bus_hrdata = cluster_hrdata[ahb_target];

  ahb_master master (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (master_hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (bus_hrdata),
    .hreadyout (bus_hreadyout),
    .hresp     (bus_hresp)
  );

  // observations, one entry per round
  longint message_at [CLUSTERS][ROUNDS];
  longint swap_at [CLUSTERS][ROUNDS];
  longint window_end_at [CLUSTERS][ROUNDS];
  int     message_count [CLUSTERS];
  int     swap_count [CLUSTERS];
  int     window_count [CLUSTERS];
  int     parameter_count [CLUSTERS];
  longint busy_fall_at = -1;
  logic   busy_seen = 1'b0;

  always @(negedge core_clk) begin
    if (busy_seen && lane[0].cluster.engine_busy === 1'b0 && busy_fall_at < 0) busy_fall_at = cycle;
    busy_seen = (lane[0].cluster.engine_busy === 1'b1);
  end

  for (genvar j = 0; j < CLUSTERS; j++) begin : lane
    wire [19:0] scan_out;
    wire [27:0] soft_out;
    wire        soft_valid;
    wire [3:0]  slice_swap;
    logic       swap_seen = 1'b0;
    logic       pending_seen = 1'b0;

    nne_cluster cluster (
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .sample_in        (sample_in),
      .sample_valid     (sample_valid),
      .soft_out         (soft_out),
      .soft_valid       (soft_valid),
      .wchain_in_data   (in_data[j]),
      .wchain_in_valid  (in_valid[j]),
      .wchain_out_data  (out_data[j]),
      .wchain_out_valid (out_valid[j]),
      .hclk             (hclk),
      .hresetn          (hresetn),
      .hsel             (master_hsel && ahb_target == j),
      .haddr            (haddr),
      .htrans           (htrans),
      .hwrite           (hwrite),
      .hsize            (hsize),
      .hready           (hready),
      .hwdata           (hwdata),
      .hrdata           (cluster_hrdata[j]),
      .hreadyout        (cluster_hreadyout[j]),
      .hresp            (cluster_hresp[j]),
      .scan_en          (1'b0),
      .test_mode        (1'b0),
      .scan_in          (20'd0),
      .scan_out         (scan_out)
    );

    // added registers on the hop into this cluster
    if (j == 0) begin : tie
      assign in_data[j] = '0;
      assign in_valid[j] = 1'b0;
    end else begin : hop
      logic [24:0] stage [1:STAGES];

      always @(posedge core_clk) begin
        for (int i = STAGES; i > 1; i--) stage[i] <= core_rst_n ? stage[i - 1] : '0;
        stage[1] <= core_rst_n ? {out_valid[j - 1], out_data[j - 1]} : '0;
      end

      assign {in_valid[j], in_data[j]} = (hop_registers[j] == 0) ? {out_valid[j - 1], out_data[j - 1]}
                                                                  : stage[hop_registers[j]];
    end

    // the copy enable of the first layer's active bank marks the swap edge
    assign slice_swap = {cluster.u_slice3.u_params.swap_w1, cluster.u_slice2.u_params.swap_w1,
                         cluster.u_slice1.u_params.swap_w1, cluster.u_slice0.u_params.swap_w1};

    initial begin
      message_count[j] = 0;
      swap_count[j] = 0;
      window_count[j] = 0;
      parameter_count[j] = 0;
    end

    always @(negedge core_clk) begin
      if (core_rst_n) begin
        if (out_valid[j] === 1'b1 && out_data[j] === SWAP_MESSAGE) begin
          if (message_count[j] < ROUNDS) message_at[j][message_count[j]] = cycle;
          message_count[j]++;
        end
        if (out_valid[j] === 1'b1 && out_data[j][23:22] === 2'd0) parameter_count[j]++;

        if (slice_swap !== 4'h0 && slice_swap !== 4'hF)
          fail($sformatf("cluster %0d: slices swap apart, %b in cycle %0d", j, slice_swap, cycle));
        if (slice_swap[0] === 1'b1 && !swap_seen) begin
          if (swap_count[j] < ROUNDS) swap_at[j][swap_count[j]] = cycle;
          swap_count[j]++;
        end
        swap_seen = (slice_swap[0] === 1'b1);

        if (pending_seen && cluster.swap_pending === 1'b0) begin
          if (window_count[j] < ROUNDS) window_end_at[j][window_count[j]] = cycle;
          window_count[j]++;
        end
        pending_seen = (cluster.swap_pending === 1'b1);
      end
    end
  end

  // sample stream, the same word to every cluster in the same cycle
  initial begin
    forever begin
      @(posedge core_clk);
      #(CORE_DRIVE);
      sample_in = 72'({$urandom(), $urandom(), $urandom()});
      sample_valid = core_rst_n;
    end
  end

  // ahb access
  task automatic select(input int target);
    if (target != ahb_target) begin
      while (!master.idle()) @(posedge hclk);
      repeat (2) @(posedge hclk);
      ahb_target = target;
      repeat (2) @(posedge hclk);
    end
  endtask

  task automatic write(input int target, input logic [11:0] addr, input logic [31:0] data, output bit error);
    bit lost;
    select(target);
    master.write(addr, data, error, lost);
    if (lost) fail($sformatf("cluster %0d: write %03h lost", target, addr));
  endtask

  task automatic write_okay(input int target, input logic [11:0] addr, input logic [31:0] data);
    bit error;
    write(target, addr, data, error);
    if (error) fail($sformatf("cluster %0d: write %03h <- %08h answered ERROR", target, addr, data));
  endtask

  task automatic read(input int target, input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit lost;
    select(target);
    master.read(addr, data, error, lost);
    if (lost || error) fail($sformatf("cluster %0d: read %03h answered %s", target, addr, lost ? "nothing" : "ERROR"));
  endtask

  // back-to-back writes to one cluster
  task automatic write_burst(input int target, input logic [11:0] addr [$], input logic [31:0] data [$]);
    int ids [$];
    int id;
    select(target);
    foreach (addr[i]) begin
      master.issue_raw(addr[i], 1'b1, data[i], 3'd2, 2'b10, 1'b1, 0, id);
      ids.push_back(id);
    end
    foreach (ids[i]) begin
      master.wait_id(ids[i]);
      if (master.aborted[ids[i]] || master.resp[ids[i]])
        fail($sformatf("cluster %0d: write %03h answered %s", target, addr[i],
                       master.aborted[ids[i]] ? "nothing" : "ERROR"));
    end
  endtask

  task automatic wait_status(input int target, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 2000; poll++) begin
      read(target, STATUS, status);
      if ((status & mask) == value) return;
    end
    fail($sformatf("cluster %0d: no %s, STATUS %08h", target, what, status));
  endtask

  // rule under test
  task automatic plan_lane();
    chain_delay[0] = 0;
    for (int j = 1; j < CLUSTERS; j++) begin
      if (hop_registers[j] < 0 || hop_registers[j] > STAGES)
        fail($sformatf("hop into cluster %0d: %0d registers, the bench holds 0 to %0d", j, hop_registers[j], STAGES));
      chain_delay[j] = chain_delay[j - 1] + 2 + 64'(hop_registers[j]);
    end
    for (int j = 0; j < CLUSTERS; j++) begin
      swap_delay[j] = chain_delay[CLUSTERS - 1] - chain_delay[j];
      if (j == wrong_cluster) swap_delay[j]++;
    end
    if (swap_delay[0] > DELAY_LIMIT)
      fail($sformatf("the leader needs SWAP_DELAY %0d, above the field's %0d", swap_delay[0], DELAY_LIMIT));
    if (wrong_cluster >= 0)
      $display("cluster %0d is given SWAP_DELAY %0d, one above the rule", wrong_cluster, swap_delay[wrong_cluster]);
  endtask

  // leader setup for an update
  task automatic program_leader();
    logic [11:0] addr [$];
    logic [31:0] data [$];
    logic [15:0] master_value;

    addr = '{CTRL, BATCH, DECIM, STEP};
    data = '{32'h1, 32'd1, 32'd1, 32'h0100};
    for (int m = 0; m < 64; m++) begin
      addr.push_back(TABLE1 + 12'(4 * m));
      data.push_back(32'(m / 2));
      addr.push_back(TABLE2 + 12'(4 * m));
      data.push_back(32'(63 - m));
    end
    for (int p = 0; p < 96; p++) begin
      master_value = 16'((p * 389 + 77) % 4096) - 16'd2048;
      addr.push_back(WEIGHTS + 12'(4 * p));
      data.push_back({16'h0, master_value});
    end
    write_burst(0, addr, data);
  endtask

  // first layer and output layer of the active bank
  function automatic bit bank_matches(input int j);
    case (j)
      1: return {lane[1].cluster.u_slice0.w1, lane[1].cluster.u_slice0.b1, lane[1].cluster.u_slice0.w3,
                 lane[1].cluster.u_slice0.b3} === {lane[0].cluster.u_slice0.w1, lane[0].cluster.u_slice0.b1,
                 lane[0].cluster.u_slice0.w3, lane[0].cluster.u_slice0.b3};
      2: return {lane[2].cluster.u_slice0.w1, lane[2].cluster.u_slice0.b1, lane[2].cluster.u_slice0.w3,
                 lane[2].cluster.u_slice0.b3} === {lane[0].cluster.u_slice0.w1, lane[0].cluster.u_slice0.b1,
                 lane[0].cluster.u_slice0.w3, lane[0].cluster.u_slice0.b3};
      3: return {lane[3].cluster.u_slice0.w1, lane[3].cluster.u_slice0.b1, lane[3].cluster.u_slice0.w3,
                 lane[3].cluster.u_slice0.b3} === {lane[0].cluster.u_slice0.w1, lane[0].cluster.u_slice0.b1,
                 lane[0].cluster.u_slice0.w3, lane[0].cluster.u_slice0.b3};
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit leader_bank_set();
    return lane[0].cluster.u_slice0.w1 !== '0 && !$isunknown(lane[0].cluster.u_slice0.w1);
  endfunction

  // checks of one round
  task automatic check_round(input int round, input string what);
    longint lane_swap;
    lane_swap = swap_at[0][round];
    $display("%s, cycles from the leader's swap message", what);
    $display("  cluster  registers  d_j  SWAP_DELAY  E  S  window end");
    for (int j = 0; j < CLUSTERS; j++) begin
      $display("  %7d  %9d  %3d  %10d  %0d  %0d  %0d", j, hop_registers[j], chain_delay[j], swap_delay[j],
               message_at[j][round] - message_at[0][round], swap_at[j][round] - message_at[0][round],
               window_end_at[j][round] - message_at[0][round]);
      if (message_at[j][round] - message_at[0][round] != chain_delay[j])
        fail($sformatf("%s: cluster %0d loads the swap message %0d cycles after the leader, expected %0d", what, j,
                       message_at[j][round] - message_at[0][round], chain_delay[j]));
      if (swap_at[j][round] != message_at[j][round] + swap_delay[j] + 1)
        fail($sformatf("%s: cluster %0d swaps %0d cycles after its message, expected SWAP_DELAY + 1 = %0d", what, j,
                       swap_at[j][round] - message_at[j][round], swap_delay[j] + 1));
      if (window_end_at[j][round] != swap_at[j][round] + SWAP_WINDOW)
        fail($sformatf("%s: cluster %0d ends its swap window %0d cycles after its swap edge, expected %0d", what, j,
                       window_end_at[j][round] - swap_at[j][round], SWAP_WINDOW));
      if (swap_at[j][round] != lane_swap)
        fail($sformatf("%s: cluster %0d swaps in cycle %0d, the leader in cycle %0d", what, j,
                       swap_at[j][round], lane_swap));
    end
  endtask

  // run
  initial begin
    logic [31:0] status;
    bit          error;
    int          refused;
    longint      start_cycle;

    #0.01;
    plan_lane();
    if (errors != 0) $fatal(1, "lane configuration refused");
    $display("hop registers %0d %0d %0d, chain delay to the last cluster %0d cycles",
             hop_registers[1], hop_registers[2], hop_registers[3], chain_delay[CLUSTERS - 1]);

    // resets
    repeat (8) @(posedge core_clk);
    #(CORE_DRIVE);
    core_rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    repeat (16) @(posedge hclk);

    // programming
    program_leader();
    for (int j = 0; j < CLUSTERS; j++) write_okay(j, SWAP_DELAY, 32'(swap_delay[j]));

    // capture and update
    write_okay(0, COMMAND, CMD_ARM);
    wait_status(0, ST_DONE, ST_DONE, "capture done");
    write_okay(0, COMMAND, CMD_START);
    start_cycle = cycle;

    // the second swap is sent by the first COMMAND.SWAP the leader accepts
    refused = 0;
    do begin
      write(0, COMMAND, CMD_SWAP, error);
      if (error) refused++;
    end while (error && refused < 5000);
    if (error) fail("the leader refused COMMAND.SWAP to the end");

    for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles++) begin
      @(posedge core_clk);
      if (window_count[CLUSTERS - 1] >= ROUNDS && window_count[0] >= ROUNDS) break;
    end
    repeat (20) @(posedge core_clk);

    // counts
    for (int j = 0; j < CLUSTERS; j++) begin
      if (message_count[j] != ROUNDS || swap_count[j] != ROUNDS || window_count[j] != ROUNDS)
        fail($sformatf("cluster %0d: %0d swap messages, %0d swaps, %0d windows, expected %0d each", j,
                       message_count[j], swap_count[j], window_count[j], ROUNDS));
      if (parameter_count[j] != parameter_count[0])
        fail($sformatf("cluster %0d: %0d parameter messages, the leader %0d", j, parameter_count[j],
                       parameter_count[0]));
    end
    if (parameter_count[0] == 0) fail("the update sent no parameter message");

    if (errors == 0) begin
      $display("update: swap message %0d cycles after START, %0d parameter messages",
               message_at[0][0] - start_cycle, parameter_count[0]);
      check_round(0, "round 1, update");
      if (busy_fall_at != message_at[0][0])
        fail($sformatf("BUSY falls %0d cycles after the leader loads the swap message", busy_fall_at - message_at[0][0]));
      $display("BUSY falls with the leader's swap message, %0d cycles before the swap edge",
               swap_at[0][0] - busy_fall_at);
      $display("round 2 sent %0d cycles after the windows closed, %0d COMMAND.SWAP writes refused before",
               message_at[0][1] - window_end_at[0][0], refused);
      check_round(1, "round 2, COMMAND.SWAP in the leader");
    end

    // status and banks
    for (int j = 0; j < CLUSTERS; j++) begin
      read(j, STATUS, status);
      if ((status & (ST_BUSY | ST_SWAP_PENDING | ST_CHAIN_DROP)) != 0)
        fail($sformatf("cluster %0d: STATUS %08h at the end, expected BUSY, SWAP_PENDING and CHAIN_DROP 0", j, status));
      if (!bank_matches(j)) fail($sformatf("cluster %0d: active bank differs from the leader's", j));
    end
    if (!leader_bank_set()) fail("the leader's active bank holds no update");

    if (errors == 0) begin
      $display("LANE PASS");
      $finish;
    end else begin
      $display("LANE FAIL %0d errors", errors);
      $fatal(1, "lane bench failed");
    end
  end

  // watchdog
  initial begin
    #50000;
    fail("time-out at 50 us");
    $fatal(1, "lane bench timed out");
  end

endmodule

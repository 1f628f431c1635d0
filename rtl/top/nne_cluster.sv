module nne_cluster (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [71:0] sample_in,
  input  logic        sample_valid,
  output logic [27:0] soft_out,
  output logic        soft_valid,
  input  logic [23:0] wchain_in_data,
  input  logic        wchain_in_valid,
  output logic [23:0] wchain_out_data,
  output logic        wchain_out_valid,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam int SLICES = 4;

  logic                   core_reset_n;
  logic                   slice_reset_n;
  logic [3:0]             soft_hold;
  logic                   engine_clk;

  logic [71:0]            sample_q;
  logic                   sample_valid_q;
  logic                   swap_q;
  logic [SLICES-1:0][6:0] soft_data;
  logic [SLICES-1:0]      slice_soft_valid;
  logic [SLICES-1:0]      cap_done;
  logic [SLICES-1:0]      cap_done_q;
  logic [SLICES-1:0][63:0] cap_rd_data;
  logic [15:0]            slice_scan_out;

  logic                   ahb_core_ready;
  logic                   req;
  logic [9:0]             req_addr;
  logic                   req_write;
  logic [31:0]            req_wdata;
  logic                   ack;
  logic                   ack_error;
  logic [31:0]            ack_rdata;

  logic                   leader;
  logic                   auto_mode;
  logic [5:0]             batch;
  logic [5:0]             cap_batch;
  logic [15:0]            decim;
  logic [14:0]            step;
  logic [5:0]             swap_delay;
  logic [11:0]            cfg_shift;
  logic [41:0]            cfg_thresh;
  logic [5:0]             target;
  logic                   start;
  logic                   cap_arm;
  logic                   arm_hold;
  logic                   swap_command;
  logic                   cfg_valid;
  logic [7:0]             cfg_addr;
  logic [13:0]            cfg_data;

  logic                   load_valid;
  logic [7:0]             load_addr;
  logic [13:0]            load_data;
  logic                   swap_start;
  logic                   swap_pending;
  logic                   swap_point;
  logic                   chain_drop;

  logic                   weights_slot;
  logic                   weights_write;
  logic [7:0]             weights_addr;
  logic [31:0]            weights_wdata;
  logic                   weights_ce;
  logic                   weights_we;
  logic [7:0]             weights_ram_addr;
  logic [31:0]            weights_ram_wdata;
  logic [31:0]            weights_rdata;

  logic                   engine_busy_raw;
  logic                   engine_arm_raw;
  logic                   engine_msg_valid_raw;
  logic                   engine_busy;
  logic                   engine_arm;
  logic                   engine_msg_valid;
  logic [23:0]            engine_msg_data;
  logic                   engine_w_req;
  logic                   engine_w_we;
  logic [7:0]             engine_w_addr;
  logic [31:0]            engine_w_wdata;
  logic                   engine_w_gnt;
  logic                   engine_w_rvalid;
  logic                   cap_rd_en;
  logic                   cap_rd_sel;
  logic [6:0]             cap_rd_addr;
  logic                   batch_ce;
  logic                   batch_we;
  logic [7:0]             batch_addr;
  logic [63:0]            batch_wdata;
  logic [63:0]            batch_rdata;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // core reset
  nne_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // the slices register the reset at their own edge, one edge after the top,
  // as their first stage follows the top's; this copy holds the done register
  // for the slices' reset edges as well
  always_ff @(posedge core_clk) begin
    slice_reset_n <= core_reset_n;
  end

  // most pipeline stages have no reset and still carry values from before a
  // reset after it ends, so the soft output stays at its reset value until the
  // first word taken after the reset reaches it
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      soft_hold <= 4'd11;
    end else if (soft_hold != 4'd0) begin
      soft_hold <= soft_hold - 4'd1;
    end
  end

  // engine clock, open during reset so that the engine is always reset
  nne_clock_gate u_engine_clock_gate (
    .clk     (core_clk),
    .enable  (leader || !core_reset_n),
    .scan_en (scan_en),
    .gclk    (engine_clk)
  );

  // stage 1
  always_ff @(posedge core_clk) begin
    sample_q <= sample_in;
    sample_valid_q <= sample_valid;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      swap_q <= 1'b0;
    end else begin
      swap_q <= swap_point;
    end
  end

  // slices
  nne_slice u_slice0 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (slice_scan_out[3:0]),
    .win_data    (sample_q[53:0]),
    .win_valid   (sample_valid_q),
    .win_swap    (swap_q),
    .soft_data   (soft_data[0]),
    .soft_valid  (slice_soft_valid[0]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_shift   (cfg_shift),
    .cfg_thresh  (cfg_thresh),
    .cap_arm     (cap_arm),
    .cap_decim   (decim),
    .cap_batch   (cap_batch),
    .cap_done    (cap_done[0]),
    .cap_rd_en   (cap_rd_en),
    .cap_rd_sel  (cap_rd_sel),
    .cap_rd_addr (cap_rd_addr),
    .cap_rd_data (cap_rd_data[0])
  );

  nne_slice u_slice1 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (slice_scan_out[7:4]),
    .win_data    (sample_q[59:6]),
    .win_valid   (sample_valid_q),
    .win_swap    (swap_q),
    .soft_data   (soft_data[1]),
    .soft_valid  (slice_soft_valid[1]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_shift   (cfg_shift),
    .cfg_thresh  (cfg_thresh),
    .cap_arm     (cap_arm),
    .cap_decim   (decim),
    .cap_batch   (cap_batch),
    .cap_done    (cap_done[1]),
    .cap_rd_en   (cap_rd_en),
    .cap_rd_sel  (cap_rd_sel),
    .cap_rd_addr (cap_rd_addr),
    .cap_rd_data (cap_rd_data[1])
  );

  nne_slice u_slice2 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (slice_scan_out[11:8]),
    .win_data    (sample_q[65:12]),
    .win_valid   (sample_valid_q),
    .win_swap    (swap_q),
    .soft_data   (soft_data[2]),
    .soft_valid  (slice_soft_valid[2]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_shift   (cfg_shift),
    .cfg_thresh  (cfg_thresh),
    .cap_arm     (cap_arm),
    .cap_decim   (decim),
    .cap_batch   (cap_batch),
    .cap_done    (cap_done[2]),
    .cap_rd_en   (cap_rd_en),
    .cap_rd_sel  (cap_rd_sel),
    .cap_rd_addr (cap_rd_addr),
    .cap_rd_data (cap_rd_data[2])
  );

  nne_slice u_slice3 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (slice_scan_out[15:12]),
    .win_data    (sample_q[71:18]),
    .win_valid   (sample_valid_q),
    .win_swap    (swap_q),
    .soft_data   (soft_data[3]),
    .soft_valid  (slice_soft_valid[3]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_shift   (cfg_shift),
    .cfg_thresh  (cfg_thresh),
    .cap_arm     (cap_arm),
    .cap_decim   (decim),
    .cap_batch   (cap_batch),
    .cap_done    (cap_done[3]),
    .cap_rd_en   (cap_rd_en),
    .cap_rd_sel  (cap_rd_sel),
    .cap_rd_addr (cap_rd_addr),
    .cap_rd_data (cap_rd_data[3])
  );

  // stage 12
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || soft_hold != 4'd0) begin
      soft_out <= '0;
      soft_valid <= 1'b0;
    end else begin
      soft_out <= soft_data;
      soft_valid <= slice_soft_valid[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !slice_reset_n) begin
      cap_done_q <= '0;
    end else begin
      cap_done_q <= cap_done;
    end
  end

  // AHB-Lite slave, hclk half
  nne_ahb_slave u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hready       (hready),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .core_ready_q (ahb_core_ready),
    .req          (req),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_error    (ack_error),
    .ack_rdata    (ack_rdata)
  );

  // register bank, core half
  nne_regs u_regs (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .ahb_ready     (ahb_core_ready),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata),
    .busy          (engine_busy),
    .swap_pending  (swap_pending),
    .swap_start    (swap_start),
    .chain_drop    (chain_drop),
    .slices_done   (cap_done_q),
    .engine_arm    (engine_arm),
    .weights_slot  (weights_slot),
    .weights_write (weights_write),
    .weights_addr  (weights_addr),
    .weights_wdata (weights_wdata),
    .weights_rdata (weights_rdata),
    .load_valid    (load_valid),
    .load_addr     (load_addr),
    .load_data     (load_data),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .leader        (leader),
    .auto_mode     (auto_mode),
    .batch         (batch),
    .cap_batch     (cap_batch),
    .decim         (decim),
    .step          (step),
    .swap_delay    (swap_delay),
    .cfg_shift     (cfg_shift),
    .cfg_thresh    (cfg_thresh),
    .target        (target),
    .start         (start),
    .arm_hold      (arm_hold),
    .cap_arm       (cap_arm),
    .swap_command  (swap_command)
  );

  // weight chain and swap
  nne_chain u_chain (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .leader           (leader),
    .swap_delay       (swap_delay),
    .wchain_in_data   (wchain_in_data),
    .wchain_in_valid  (wchain_in_valid),
    .wchain_out_data  (wchain_out_data),
    .wchain_out_valid (wchain_out_valid),
    .msg_valid        (engine_msg_valid),
    .msg_data         (engine_msg_data),
    .swap_command     (swap_command),
    .load_valid       (load_valid),
    .load_addr        (load_addr),
    .load_data        (load_data),
    .swap_start       (swap_start),
    .swap_pending     (swap_pending),
    .swap_point       (swap_point),
    .chain_drop       (chain_drop)
  );

  // u_weights
  nne_weights_port u_weights_port (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .ahb_slot      (weights_slot),
    .ahb_write     (weights_write),
    .ahb_addr      (weights_addr),
    .ahb_wdata     (weights_wdata),
    .engine_enable (leader),
    .engine_req    (engine_w_req),
    .engine_write  (engine_w_we),
    .engine_addr   (engine_w_addr),
    .engine_wdata  (engine_w_wdata),
    .engine_gnt    (engine_w_gnt),
    .engine_rvalid (engine_w_rvalid),
    .ram_ce        (weights_ce),
    .ram_we        (weights_we),
    .ram_addr      (weights_ram_addr),
    .ram_wdata     (weights_ram_wdata)
  );

  nne_sram_256x32 u_weights (
    .clk   (core_clk),
    .ce    (weights_ce),
    .we    (weights_we),
    .addr  (weights_ram_addr),
    .wdata (weights_ram_wdata),
    .rdata (weights_rdata)
  );

  // weight-update engine
  nne_engine u_engine (
    .clk           (engine_clk),
    .rst_n         (core_reset_n),
    .start         (start),
    .arm_hold      (arm_hold),
    .auto_mode     (auto_mode),
    .batch         (cap_batch),
    .step          (step),
    .target        (target),
    .slices_done   (cap_done_q),
    .swap_pending  (swap_pending),
    .busy          (engine_busy_raw),
    .arm           (engine_arm_raw),
    .cap_rd_en     (cap_rd_en),
    .cap_rd_sel    (cap_rd_sel),
    .cap_rd_addr   (cap_rd_addr),
    .cap_rd_data0  (cap_rd_data[0]),
    .cap_rd_data1  (cap_rd_data[1]),
    .cap_rd_data2  (cap_rd_data[2]),
    .cap_rd_data3  (cap_rd_data[3]),
    .w_req         (engine_w_req),
    .w_we          (engine_w_we),
    .w_addr        (engine_w_addr),
    .w_wdata       (engine_w_wdata),
    .w_gnt         (engine_w_gnt),
    .w_rvalid      (engine_w_rvalid),
    .w_rdata       (weights_rdata),
    .b_ce          (batch_ce),
    .b_we          (batch_we),
    .b_addr        (batch_addr),
    .b_wdata       (batch_wdata),
    .b_rdata       (batch_rdata),
    .msg_valid     (engine_msg_valid_raw),
    .msg_data      (engine_msg_data)
  );

  // outputs of a stopped engine count only in the leader
  assign engine_busy = engine_busy_raw && leader;
  assign engine_arm = engine_arm_raw && leader;
  assign engine_msg_valid = engine_msg_valid_raw && leader;

  nne_sram_256x64 u_batch (
    .clk   (engine_clk),
    .ce    (batch_ce),
    .we    (batch_we),
    .addr  (batch_addr),
    .wdata (batch_wdata),
    .rdata (batch_rdata)
  );

  logic unused_outputs;
  assign unused_outputs = ^{slice_scan_out, scan_in[19:16], slice_soft_valid[SLICES-1:1]};

endmodule

module nne_regs
  import nne_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ahb_ready,
  input  logic        req,
  input  logic [9:0]  req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        ack_error,
  output logic [31:0] ack_rdata,
  input  logic        busy,
  input  logic        swap_pending,
  input  logic        swap_start,
  input  logic        chain_drop,
  input  logic [3:0]  slices_done,
  input  logic        engine_arm,
  output logic        weights_slot,
  output logic        weights_write,
  output logic [7:0]  weights_addr,
  output logic [31:0] weights_wdata,
  input  logic [31:0] weights_rdata,
  input  logic        load_valid,
  input  logic [7:0]  load_addr,
  input  logic [13:0] load_data,
  output logic        cfg_valid,
  output logic [7:0]  cfg_addr,
  output logic [13:0] cfg_data,
  output logic        leader,
  output logic        auto_mode,
  output logic [5:0]  batch,
  output logic [5:0]  cap_batch,
  output logic [15:0] decim,
  output logic [14:0] step,
  output logic [5:0]  swap_delay,
  output logic [11:0] cfg_shift,
  output logic [41:0] cfg_thresh,
  output logic [5:0]  target,
  output logic        start,
  output logic        arm_hold,
  output logic        cap_arm,
  output logic        swap_command
);

  // register word index within 0x000 to 0x02C
  localparam int REG_CTRL = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_BATCH = 2;
  localparam int REG_DECIM = 3;
  localparam int REG_STEP = 4;
  localparam int REG_SWAP_DELAY = 5;
  localparam int REG_SHIFT = 6;
  localparam int REG_THRESH_LO = 7;
  localparam int REG_THRESH_HI = 8;
  localparam int REG_TARGET = 9;
  localparam int REG_COMMAND = 10;
  localparam int REG_ID = 11;
  localparam int REG_COUNT = 12;

  localparam logic [31:0] ID_VALUE = 32'h4E4E_0000 | 32'(HIDDEN1);
  localparam logic [5:0] BATCH_MAX = 6'd32;

  typedef enum logic [2:0] {
    FRESH,
    IDLE,
    DECODE,
    EXEC,
    WAIT,
    ACK
  } state_t;

  state_t                state;
  logic                  req_seen;
  logic                  ahb_ready_seen;
  logic                  flag_seen;
  logic                  settled;
  logic                  settle;
  logic                  cancel;
  logic [9:0]            access_addr;
  logic                  access_write;
  logic [31:0]           access_wdata;

  logic [REG_COUNT-1:0]  sel_reg_next;
  logic                  sel_weights_next;
  logic                  sel_table_next;
  logic                  sel_t2_next;
  logic                  sel_shadow_next;
  logic                  batch_bad;
  logic                  decim_bad;
  logic                  static_error_next;
  logic [REG_COUNT-1:0]  sel_reg;
  logic                  sel_weights;
  logic                  sel_table;
  logic                  sel_shadow;
  logic                  static_error;
  logic [7:0]            index;

  logic                  guarded_write;
  logic                  command_error;
  logic                  exec_error;
  logic                  exec_write;
  logic                  command_write;
  logic                  exec_slot;
  logic                  exec_cfg;
  logic [31:0]           read_value;
  logic                  access_error;
  logic                  slot_read;
  logic                  cfg_pending;
  logic                  swap_block;
  logic                  cfg_issue;
  logic                  cfg_refused;
  logic                  finish;

  logic [3:0]            shift1;
  logic [3:0]            shift2;
  logic [3:0]            shift3;
  logic [5:0][6:0]       thresh;
  logic                  chain_drop_flag;
  logic                  arm_issue;
  logic [1:0]            arm_flight;
  logic                  arm_exec;
  logic                  arm_on_way;
  logic                  armed;
  logic                  done_all;

  nne_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  nne_sync u_ready_sync (
    .clk (clk),
    .d   (ahb_ready),
    .q   (ahb_ready_seen)
  );

  // AHB half's view of the reset
  // A short core reset can end before the AHB half's flag sets, and a request
  // raised in between is ended there with ERROR. Until the flag has been seen
  // to set and clear again, every request is therefore refused, so none of them
  // is carried out. The flag sets for at least one hclk cycle, which the
  // synchronizer sees because hclk is the slower clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_seen <= 1'b0;
    end else if (!ahb_ready_seen) begin
      flag_seen <= 1'b1;
    end
  end

  assign settle = test_mode || (flag_seen && ahb_ready_seen);

  // handshake sequence
  // a request that falls before its access ends was dropped by an AHB reset,
  // and the access then completes without an acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FRESH;
      ack <= 1'b0;
      cancel <= 1'b0;
      settled <= 1'b0;
    end else begin
      case (state)
        FRESH: begin
          if (req_seen) begin
            state <= ACK;
            ack <= 1'b1;
          end else if (settle) begin
            state <= IDLE;
            settled <= 1'b1;
          end
        end
        IDLE: begin
          cancel <= 1'b0;
          if (req_seen) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          cancel <= cancel || !req_seen;
          state <= EXEC;
        end
        EXEC: begin
          cancel <= cancel || !req_seen;
          state <= WAIT;
        end
        WAIT: begin
          cancel <= cancel || !req_seen;
          if (finish && (cancel || !req_seen)) begin
            state <= IDLE;
          end else if (finish) begin
            state <= ACK;
            ack <= 1'b1;
          end
        end
        default: begin
          if (!req_seen && settled) begin
            state <= IDLE;
            ack <= 1'b0;
          end else if (!req_seen) begin
            state <= FRESH;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // request fields, taken once the request is seen
  always_ff @(posedge clk) begin
    if (state == IDLE && req_seen) begin
      access_addr <= req_addr;
      access_write <= req_write;
      access_wdata <= req_wdata;
    end
  end

  // address decode
  always_comb begin
    for (int i = 0; i < REG_COUNT; i++) begin
      sel_reg_next[i] = access_addr[9:4] == 6'd0 && access_addr[3:0] == 4'(i);
    end
  end

  assign sel_weights_next = access_addr[9:8] == 2'b01;
  assign sel_table_next = access_addr[9:7] == 3'b100;
  assign sel_t2_next = access_addr[6];
  assign sel_shadow_next = access_addr[9:7] == 3'b110;

  assign batch_bad = access_wdata[31:6] != 26'd0 || access_wdata[5:0] == 6'd0 || access_wdata[5:0] > BATCH_MAX;
  assign decim_bad = access_wdata[31:16] != 16'd0 || access_wdata[15:0] == 16'd0;

  always_comb begin
    static_error_next = !(|sel_reg_next || sel_weights_next || sel_table_next || sel_shadow_next);
    if (access_write && (sel_reg_next[REG_STATUS] || sel_reg_next[REG_ID])) begin
      static_error_next = 1'b1;
    end
    if (access_write && sel_reg_next[REG_BATCH] && batch_bad) begin
      static_error_next = 1'b1;
    end
    if (access_write && sel_reg_next[REG_DECIM] && decim_bad) begin
      static_error_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      sel_reg <= sel_reg_next;
      sel_weights <= sel_weights_next;
      sel_table <= sel_table_next;
      sel_shadow <= sel_shadow_next;
      static_error <= static_error_next;
      if (sel_weights_next) begin
        index <= access_addr[7:0];
      end else if (sel_table_next) begin
        index <= {1'b1, sel_t2_next, access_addr[5:0]};
      end else begin
        index <= {1'b0, access_addr[6:0]};
      end
    end
  end

  // write rules, checked against the status of the execute cycle
  assign guarded_write = access_write && (sel_reg[REG_CTRL] || sel_reg[REG_BATCH] || sel_reg[REG_STEP]
                         || sel_reg[REG_TARGET] || sel_weights || sel_table || sel_shadow);

  // command bits act in the order arm, start, swap, and arm with start or
  // start with swap is refused because an arm clears the done bits and a
  // start makes the engine busy; a start is also refused while an arm is on
  // its way to the slices, since the done bits then still show the batch
  // that the arm discards
  always_comb begin
    command_error = 1'b0;
    if (access_wdata[0] && busy) begin
      command_error = 1'b1;
    end
    if (access_wdata[1] && (busy || !leader || slices_done != 4'hF || access_wdata[0] || arm_on_way)) begin
      command_error = 1'b1;
    end
    if (access_wdata[2] && (busy || swap_pending || access_wdata[1])) begin
      command_error = 1'b1;
    end
  end

  assign exec_error = static_error
                      || (guarded_write && busy)
                      || (access_write && sel_shadow && swap_pending)
                      || (access_write && sel_reg[REG_COMMAND] && command_error);
  assign exec_write = state == EXEC && access_write && !exec_error;
  assign command_write = exec_write && sel_reg[REG_COMMAND];
  assign exec_slot = state == EXEC && !exec_error && (sel_weights || sel_table);
  assign exec_cfg = exec_write && (sel_table || sel_shadow);

  // register read
  always_comb begin
    case (access_addr[3:0])
      4'(REG_CTRL): read_value = {30'd0, auto_mode, leader};
      4'(REG_STATUS): read_value = {24'd0, chain_drop_flag, swap_pending, slices_done, armed, busy};
      4'(REG_BATCH): read_value = {26'd0, batch};
      4'(REG_DECIM): read_value = {16'd0, decim};
      4'(REG_STEP): read_value = {17'd0, step};
      4'(REG_SWAP_DELAY): read_value = {26'd0, swap_delay};
      4'(REG_SHIFT): read_value = {12'd0, shift3, 4'd0, shift2, 4'd0, shift1};
      4'(REG_THRESH_LO): read_value = {9'd0, thresh[2], 1'b0, thresh[1], 1'b0, thresh[0]};
      4'(REG_THRESH_HI): read_value = {9'd0, thresh[5], 1'b0, thresh[4], 1'b0, thresh[3]};
      4'(REG_TARGET): read_value = {26'd0, target};
      4'(REG_ID): read_value = ID_VALUE;
      default: read_value = '0;
    endcase
    if (sel_reg == '0) begin
      read_value = '0;
    end
  end

  // u_weights slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weights_slot <= 1'b0;
      slot_read <= 1'b0;
    end else begin
      weights_slot <= exec_slot;
      slot_read <= weights_slot && !weights_write;
    end
  end

  assign weights_write = access_write;
  assign weights_addr = index;
  assign weights_wdata = sel_table ? {26'd0, access_wdata[5:0]} : access_wdata;

  // configuration bus, chain and engine loads first
  assign swap_block = swap_pending || swap_start;
  assign cfg_issue = cfg_pending && !load_valid && !(sel_shadow && swap_block);
  assign cfg_refused = cfg_pending && !load_valid && sel_shadow && swap_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= load_valid || cfg_issue;
      if (exec_cfg) begin
        cfg_pending <= 1'b1;
      end else if (!load_valid) begin
        cfg_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      cfg_addr <= load_addr;
      cfg_data <= load_data;
    end else if (cfg_issue) begin
      cfg_addr <= index;
      cfg_data <= access_wdata[13:0];
    end
  end

  // response
  assign finish = state == WAIT && !weights_slot && !(cfg_pending && load_valid);

  always_ff @(posedge clk) begin
    if (state == EXEC) begin
      access_error <= exec_error;
    end else if (cfg_refused) begin
      access_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FRESH) begin
      ack_error <= 1'b1;
    end else if (finish) begin
      ack_error <= access_error || cfg_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXEC) begin
      ack_rdata <= read_value;
    end else if (slot_read) begin
      ack_rdata <= weights_rdata;
    end
  end

  // register bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leader <= 1'b0;
      auto_mode <= 1'b0;
      batch <= BATCH_MAX;
      decim <= 16'd1;
      step <= '0;
      swap_delay <= '0;
      shift1 <= '0;
      shift2 <= '0;
      shift3 <= '0;
      thresh <= '0;
      target <= 6'd16;
    end else if (exec_write) begin
      if (sel_reg[REG_CTRL]) begin
        leader <= access_wdata[0];
        auto_mode <= access_wdata[1];
      end
      if (sel_reg[REG_BATCH]) begin
        batch <= access_wdata[5:0];
      end
      if (sel_reg[REG_DECIM]) begin
        decim <= access_wdata[15:0];
      end
      if (sel_reg[REG_STEP]) begin
        step <= access_wdata[14:0];
      end
      if (sel_reg[REG_SWAP_DELAY]) begin
        swap_delay <= access_wdata[5:0];
      end
      if (sel_reg[REG_SHIFT]) begin
        shift1 <= access_wdata[3:0];
        shift2 <= access_wdata[11:8];
        shift3 <= access_wdata[19:16];
      end
      if (sel_reg[REG_THRESH_LO]) begin
        thresh[0] <= access_wdata[6:0];
        thresh[1] <= access_wdata[14:8];
        thresh[2] <= access_wdata[22:16];
      end
      if (sel_reg[REG_THRESH_HI]) begin
        thresh[3] <= access_wdata[6:0];
        thresh[4] <= access_wdata[14:8];
        thresh[5] <= access_wdata[22:16];
      end
      if (sel_reg[REG_TARGET]) begin
        target <= access_wdata[5:0];
      end
    end
  end

  assign cfg_shift = {shift3, shift2, shift1};
  assign cfg_thresh = thresh;

  // command pulses
  assign arm_issue = (command_write && access_wdata[0]) || engine_arm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      cap_arm <= 1'b0;
      swap_command <= 1'b0;
    end else begin
      start <= command_write && access_wdata[1];
      cap_arm <= arm_issue;
      swap_command <= command_write && access_wdata[2];
    end
  end

  // BATCH of the armed batch, held for the slices and the merge until the next arm
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_batch <= BATCH_MAX;
    end else if (arm_issue) begin
      cap_batch <= batch;
    end
  end

  // status flags
  assign done_all = &slices_done;

  // an arm is on its way from the cycle it is issued until the done bits show
  // it: engine_arm (a software arm is issued in its execute cycle), then
  // cap_arm and arm_flight for the three stages to the done bits (slice input
  // register, capture, cap_done_q).
  // arm_hold adds an ARM in its execute cycle, so that the engine's automatic
  // start never acts at the edge at which an ARM is carried out; an ARM seen
  // there is refused only when the engine is already busy.
  assign arm_on_way = engine_arm || cap_arm || arm_flight != 2'b00;
  assign arm_exec = state == EXEC && access_write && sel_reg[REG_COMMAND] && access_wdata[0];
  assign arm_hold = arm_on_way || arm_exec;

  // the done bits first show an arm three cycles after cap_arm (slice input
  // register, capture, cap_done_q), so until then they belong to the batch before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_drop_flag <= 1'b0;
      armed <= 1'b0;
      arm_flight <= '0;
    end else begin
      arm_flight <= {arm_flight[0], cap_arm};
      if (chain_drop) begin
        chain_drop_flag <= 1'b1;
      end else if (command_write && access_wdata[3]) begin
        chain_drop_flag <= 1'b0;
      end
      if (cap_arm) begin
        armed <= 1'b1;
      end else if (done_all && arm_flight == 2'b00) begin
        armed <= 1'b0;
      end
    end
  end

endmodule

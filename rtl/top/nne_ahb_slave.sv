module nne_ahb_slave (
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
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        core_ready_q,
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  // a core access whose request falls before it ends raises no acknowledge, so
  // the guard only has to outlast an acknowledge raised before the fall: the
  // fall seen in the core, the acknowledge dropped and seen low here take at
  // most 4 core and 3 hclk cycles (11.3 ns), a third of the guard
  localparam logic [3:0] GUARD_CYCLES = 4'd12;
  localparam logic [3:0] ACK_SETTLE_CYCLES = 4'd2;

  typedef enum logic [1:0] {
    IDLE,
    FIRST,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic        core_ready;
  logic        core_in_reset;
  logic        ack_seen;
  logic [9:0]  addr_pin;
  logic        write_pin;
  logic [31:0] wdata_pin;
  logic [9:0]  transfer_addr;
  logic        transfer_write;
  logic [3:0]  guard;
  logic        accept;
  logic        bad_transfer;
  logic        launch;
  logic        unused_htrans;

  // crossings from the core domain
  nne_reset_flag u_core_reset_flag (
    .clk       (hclk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_ready),
    .ready_q   (core_ready_q)
  );

  nne_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_seen)
  );

  assign core_in_reset = !core_ready;

  // NONSEQ and SEQ are handled alike
  assign unused_htrans = htrans[0];

  // pin registers
  always_ff @(posedge hclk) begin
    addr_pin <= haddr[11:2];
    write_pin <= hwrite;
    wdata_pin <= hwdata;
  end

  // address phase decode
  assign accept = hsel && hready && htrans[1] && state == IDLE;
  assign bad_transfer = hsize != 3'b010 || haddr[1:0] != 2'b00 || core_in_reset;

  // guard after either reset and after every acknowledge
  // a new request also waits for three low samples of the acknowledge, so an
  // error acknowledge raised by a short core reset after a completed transfer
  // is never taken as the answer to the next one
  always_ff @(posedge hclk) begin
    if (!hresetn || core_in_reset) begin
      guard <= GUARD_CYCLES;
    end else if (ack_seen && guard < ACK_SETTLE_CYCLES) begin
      guard <= ACK_SETTLE_CYCLES;
    end else if (guard != 4'd0) begin
      guard <= guard - 4'd1;
    end
  end

  assign launch = state == WAIT && !req && !ack_seen && guard == 4'd0 && !core_in_reset;

  // transfer state and bus outputs
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hrdata <= '0;
          if (accept && bad_transfer) begin
            state <= ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (accept) begin
            state <= FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
        FIRST: begin
          if (core_in_reset) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_in_reset) begin
            state <= ERROR;
            hresp <= 1'b1;
            req <= 1'b0;
          end else if (req && ack_seen) begin
            req <= 1'b0;
            if (ack_error) begin
              state <= ERROR;
              hresp <= 1'b1;
            end else begin
              state <= IDLE;
              hreadyout <= 1'b1;
              hrdata <= req_write ? '0 : ack_rdata;
            end
          end else if (launch) begin
            req <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // transfer held from the first data-phase cycle
  always_ff @(posedge hclk) begin
    if (state == FIRST) begin
      transfer_addr <= addr_pin;
      transfer_write <= write_pin;
    end
  end

  // request fields, stable until the acknowledge falls
  always_ff @(posedge hclk) begin
    if (launch) begin
      req_addr <= transfer_addr;
      req_write <= transfer_write;
      req_wdata <= wdata_pin;
    end
  end

endmodule

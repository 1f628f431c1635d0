module nne_engine
  import nne_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        arm_hold,
  input  logic        auto_mode,
  input  logic [5:0]  batch,
  input  logic [14:0] step,
  input  logic [5:0]  target,
  input  logic [3:0]  slices_done,
  input  logic        swap_pending,
  output logic        busy,
  output logic        arm,
  output logic        cap_rd_en,
  output logic        cap_rd_sel,
  output logic [6:0]  cap_rd_addr,
  input  logic [63:0] cap_rd_data0,
  input  logic [63:0] cap_rd_data1,
  input  logic [63:0] cap_rd_data2,
  input  logic [63:0] cap_rd_data3,
  output logic        w_req,
  output logic        w_we,
  output logic [7:0]  w_addr,
  output logic [31:0] w_wdata,
  input  logic        w_gnt,
  input  logic        w_rvalid,
  input  logic [31:0] w_rdata,
  output logic        b_ce,
  output logic        b_we,
  output logic [7:0]  b_addr,
  output logic [63:0] b_wdata,
  input  logic [63:0] b_rdata,
  output logic        msg_valid,
  output logic [23:0] msg_data
);

  localparam int H = HIDDEN1;
  localparam logic [4:0] TABLE_READS = 5'(2 * (4 + H));
  localparam logic [2:0] LAST_NEURON = 3'(H - 1);
  localparam int JW = (H > 4) ? 3 : 2;

  typedef enum logic [3:0] {
    IDLE,
    MERGE,
    GRADIENT,
    DRAIN,
    HOLD,
    UPDATE,
    FINISH,
    SWAP,
    SEND
  } state_t;

  // order of the operations within one record
  typedef enum logic [3:0] {
    SEQ_ERROR_A,
    SEQ_ERROR_B,
    SEQ_SLOPE,
    SEQ_W3,
    SEQ_B3,
    SEQ_W2,
    SEQ_B2,
    SEQ_W1,
    SEQ_STOP
  } sequence_t;

  typedef enum logic [2:0] {
    DEST_NONE,
    DEST_E3,
    DEST_SLOPE,
    DEST_E2,
    DEST_U,
    DEST_E1
  } dest_t;

  typedef enum logic [2:0] {
    GROUP_W1,
    GROUP_B1,
    GROUP_W2,
    GROUP_B2,
    GROUP_W3,
    GROUP_B3
  } group_t;

  // tag of one multiplier operation, one stage per step
  // a w3 or w2 gradient operation is followed five steps later by a second
  // operation that takes the rounded master from the read of that gradient
  // operation, so w3 and w2 are never read separately
  typedef struct packed {
    logic       valid;
    logic       gradient;
    logic       update;
    dest_t      dest;
    logic [2:0] index;
    logic [7:0] addr;
    logic       clear;
    logic       follow;
    logic       follow_sum;
    logic [1:0] follow_k;
    logic [2:0] follow_j;
  } tag_t;

  typedef struct packed {
    logic       valid;
    logic       second;
    logic [2:0] index;
    logic       high;
    logic       top;
  } table_tag_t;

  function automatic logic [15:0] extend6(input logic [5:0] value);
    return {{10{value[5]}}, value};
  endfunction

  function automatic logic [15:0] extend7(input logic [6:0] value);
    return {{9{value[6]}}, value};
  endfunction

  // (M + 128) >>> 8 is M[15:8] plus the rounding bit M[7]
  function automatic logic [5:0] round_weight(input logic [8:0] upper);
    logic [8:0] shifted;
    shifted = {upper[8], upper[8:1]} + {8'd0, upper[0]};
    if (shifted[8:5] == {4{shifted[5]}}) begin
      return shifted[5:0];
    end
    return shifted[8] ? 6'b100000 : 6'b011111;
  endfunction

  // (M + 8) >>> 4 is M[15:4] plus the rounding bit M[3]
  function automatic logic [11:0] round_bias(input logic [12:0] upper);
    logic [12:0] shifted;
    shifted = {upper[12], upper[12:1]} + {12'd0, upper[0]};
    if (shifted[12] == shifted[11]) begin
      return shifted[11:0];
    end
    return shifted[12] ? 12'h800 : 12'h7FF;
  endfunction

  function automatic logic [15:0] saturate17(input logic [16:0] value);
    if (value[16] == value[15]) begin
      return value[15:0];
    end
    return value[16] ? 16'h8000 : 16'h7FFF;
  endfunction

  function automatic logic [15:0] saturate21(input logic [20:0] value);
    if (value[20:15] == {6{value[15]}}) begin
      return value[15:0];
    end
    return value[20] ? 16'h8000 : 16'h7FFF;
  endfunction

  state_t state_q;
  logic   advance;
  logic   start_update;

  // every step-locked register below advances only when the pending
  // u_weights request is granted, so an AHB slot freezes the whole schedule
  assign advance = !w_req || w_gnt;

  // batch memory and record registers
  logic           merge_done;
  logic           fetch_start;
  logic [6:0]     fetch_record;
  logic           record_valid;
  logic [53:0]    window;
  logic [6*H-1:0] first_index;
  logic [33:0]    record_tail;
  logic           message_write;
  logic           message_last;
  logic [23:0]    message_word;
  logic           send_done;

  nne_engine_batch u_batch_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .batch         (batch),
    .merge_start   (start_update),
    .merge_done    (merge_done),
    .fetch_start   (fetch_start),
    .fetch_record  (fetch_record),
    .record_valid  (record_valid),
    .window        (window),
    .first_index   (first_index),
    .record_tail   (record_tail),
    .message_write (message_write),
    .message_last  (message_last),
    .message_word  (message_word),
    .msg_valid     (msg_valid),
    .msg_data      (msg_data),
    .send_done     (send_done),
    .cap_rd_en     (cap_rd_en),
    .cap_rd_sel    (cap_rd_sel),
    .cap_rd_addr   (cap_rd_addr),
    .cap_rd_data0  (cap_rd_data0),
    .cap_rd_data1  (cap_rd_data1),
    .cap_rd_data2  (cap_rd_data2),
    .cap_rd_data3  (cap_rd_data3),
    .b_ce          (b_ce),
    .b_we          (b_we),
    .b_addr        (b_addr),
    .b_wdata       (b_wdata),
    .b_rdata       (b_rdata)
  );

  logic [5:0] sample [9];
  logic [5:0] hidden_index [H];
  logic [5:0] output_index [4];
  logic [6:0] soft_output;
  logic [2:0] level;

  for (genvar i = 0; i < 9; i++) begin : g_sample
    assign sample[i] = window[6*i +: 6];
  end

  for (genvar j = 0; j < H; j++) begin : g_hidden_index
    assign hidden_index[j] = first_index[6*j +: 6];
  end

  for (genvar k = 0; k < 4; k++) begin : g_output_index
    assign output_index[k] = record_tail[6*k +: 6];
  end

  assign soft_output = record_tail[30:24];
  assign level       = record_tail[33:31];

  // u_weights read data, two buffers so that a read granted during a
  // stalled step cannot overwrite data that the step still needs
  logic [31:0] read_buffer_q [2];
  logic        fill_pointer_q;
  logic        read_pointer_q;
  logic [1:0]  read_pointer_pipe_q;
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    if (w_rvalid) begin
      read_buffer_q[fill_pointer_q] <= w_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (state_q == IDLE)) begin
      fill_pointer_q      <= 1'b0;
      read_pointer_q      <= 1'b0;
      read_pointer_pipe_q <= 2'd0;
    end else begin
      if (w_rvalid) begin
        fill_pointer_q <= ~fill_pointer_q;
      end
      if (advance) begin
        read_pointer_pipe_q <= {read_pointer_pipe_q[0], read_pointer_q};
        if (w_req && !w_we) begin
          read_pointer_q <= ~read_pointer_q;
        end
      end
    end
  end

  assign read_data = read_buffer_q[read_pointer_pipe_q[1]];

  // record sequencer state
  sequence_t  sequence_q;
  logic [1:0] seq_k_q;
  logic [2:0] seq_j_q;
  logic [3:0] seq_i_q;
  logic       seq_filler_q;
  logic [6:0] record_q;
  logic       last_record;
  logic [4:0] table_count_q;
  logic       e3_ready_q;
  logic [2:0] t2_ready_q;
  logic [2:0] t1_ready_q;
  logic [2:0] e2_ready_q;
  logic [2:0] u_ready_q;
  logic [2:0] e1_issued_q;
  logic [2:0] e1_ready_q;

  assign last_record = ({1'b0, record_q} == {batch, 2'b00} - 8'd1);

  // per-record results
  logic [9:0]  e3_q;
  logic [15:0] e2_q [4];
  logic [15:0] e1_q [H];
  logic [5:0]  a2_q [4];
  logic [6:0]  d2_q [4];
  logic [5:0]  a1_q [H];
  logic [6:0]  d1_q [H];
  logic [5:0]  low_q;
  logic [15:0] e3_scaled;

  assign e3_scaled = {{2{e3_q[9]}}, e3_q, 4'd0};

  logic [3:0] level_offset;

  assign level_offset = 4'd3 - {1'b0, level};

  // multiplier pipeline tags
  tag_t [5:1] tag_q;
  table_tag_t [3:1] table_tag_q;
  logic [19:0] mac_result;

  // update loop, one parameter every six steps
  logic       update_issue;
  logic       update_read;
  logic [2:0] update_phase_q;
  logic [7:0] update_addr_q;
  group_t     update_group_q;
  logic [1:0] update_k_q;
  logic [2:0] update_j_q;
  logic       update_last;

  assign update_issue = (state_q == UPDATE) && (update_phase_q == 3'd3);
  assign update_read  = (state_q == UPDATE) && ((update_phase_q == 3'd0) || (update_phase_q == 3'd5));
  assign update_last  = (update_group_q == GROUP_B3);

  // table reads, low entry then high entry for each index
  logic       table_second;
  logic [2:0] table_index;
  logic [5:0] table_entry;
  logic       table_top;
  logic [5:0] table_offset;
  logic [7:0] table_addr;

  assign table_second = (table_count_q < 5'd8);
  assign table_index  = table_second ? {1'b0, table_count_q[2:1]} : table_count_q[3:1] - 3'd4;
  assign table_entry  = table_second ? output_index[table_index[1:0]] : hidden_index[table_index[JW-1:0]];
  assign table_top    = (table_entry == 6'd63);
  assign table_offset = (table_top ? 6'd62 : table_entry) + {5'd0, table_count_q[0]};
  assign table_addr   = (table_second ? 8'(T2_BASE) : 8'(T1_BASE)) + {2'd0, table_offset};

  // head of the gradient sequence
  logic        head_valid;
  logic        head_ready;
  logic        head_gradient;
  logic [15:0] head_a;
  logic [15:0] head_b;
  logic        head_accumulate;
  logic        head_first;
  dest_t       head_dest;
  logic [2:0]  head_index;
  logic [7:0]  head_addr;
  logic        head_follow;
  logic        head_follow_sum;
  logic        head_sample_done;
  logic        head_last;
  logic [5:0]  five_k;
  logic [5:0]  nine_j;

  assign five_k = {2'd0, seq_k_q, 2'd0} + {4'd0, seq_k_q};
  assign nine_j = {seq_j_q, 3'd0} + {3'd0, seq_j_q};

  always_comb begin
    head_valid       = 1'b0;
    head_ready       = 1'b0;
    head_gradient    = 1'b0;
    head_a           = e3_scaled;
    head_b           = 16'd16;
    head_accumulate  = 1'b0;
    head_first       = 1'b0;
    head_dest        = DEST_NONE;
    head_index       = {1'b0, seq_k_q};
    head_addr        = 8'd0;
    head_follow      = 1'b0;
    head_follow_sum  = 1'b0;
    head_sample_done = 1'b0;
    head_last        = 1'b0;
    case (sequence_q)
      SEQ_ERROR_A: begin
        head_valid      = 1'b1;
        head_ready      = record_valid;
        head_a          = extend7(soft_output);
        head_accumulate = 1'b1;
        head_first      = 1'b1;
      end
      SEQ_ERROR_B: begin
        head_valid      = 1'b1;
        head_ready      = record_valid;
        head_a          = {{12{level_offset[3]}}, level_offset};
        head_b          = {6'd0, target, 4'd0};
        head_accumulate = 1'b1;
        head_dest       = DEST_E3;
      end
      // e2 is formed as (e3 * slope) * w3, which keeps both products within 16 bits
      SEQ_SLOPE: begin
        head_valid = 1'b1;
        head_ready = e3_ready_q && (t2_ready_q > {1'b0, seq_k_q});
        head_b     = extend7(d2_q[seq_k_q]);
        head_dest  = DEST_SLOPE;
      end
      SEQ_W3: begin
        head_valid    = 1'b1;
        head_ready    = e3_ready_q && (t2_ready_q > {1'b0, seq_k_q});
        head_gradient = 1'b1;
        head_b        = extend6(a2_q[seq_k_q]);
        head_addr     = 8'(W3_BASE) + {6'd0, seq_k_q};
        head_follow   = 1'b1;
      end
      SEQ_B3: begin
        head_valid    = 1'b1;
        head_ready    = e3_ready_q;
        head_gradient = 1'b1;
        head_b        = 16'd1;
        head_addr     = 8'(B3_INDEX);
      end
      SEQ_W2: begin
        head_valid    = 1'b1;
        head_gradient = 1'b1;
        if (seq_filler_q) begin
          head_ready = (e2_ready_q >= seq_j_q);
          head_a     = e2_q[2'(seq_j_q - 3'd1)];
          head_addr  = 8'(B2_BASE) + {5'd0, seq_j_q} - 8'd1;
        end else begin
          head_ready      = (e2_ready_q > {1'b0, seq_k_q}) && (t1_ready_q > seq_j_q);
          head_a          = e2_q[seq_k_q];
          head_b          = extend6(a1_q[seq_j_q[JW-1:0]]);
          head_addr       = 8'(W2_BASE) + {2'd0, five_k} + {5'd0, seq_j_q};
          head_follow     = 1'b1;
          head_follow_sum = 1'b1;
        end
      end
      SEQ_B2: begin
        head_valid    = 1'b1;
        head_ready    = (e2_ready_q > {1'b0, seq_k_q});
        head_gradient = 1'b1;
        head_a        = e2_q[seq_k_q];
        head_addr     = 8'(B2_BASE) + {6'd0, seq_k_q};
      end
      SEQ_W1: begin
        head_valid       = 1'b1;
        head_ready       = (e1_ready_q > seq_j_q);
        head_gradient    = 1'b1;
        head_a           = e1_q[seq_j_q[JW-1:0]];
        head_sample_done = (seq_j_q == LAST_NEURON) && (seq_i_q == 4'd8);
        head_last        = (seq_j_q == LAST_NEURON) && (seq_i_q == 4'd9);
        if (seq_i_q == 4'd9) begin
          head_addr = 8'(B1_BASE) + {5'd0, seq_j_q};
        end else begin
          head_b    = extend6(sample[seq_i_q]);
          head_addr = 8'(W1_BASE) + {2'd0, nine_j} + {4'd0, seq_i_q};
        end
      end
      default: begin
        head_valid = 1'b0;
      end
    endcase
  end

  // issue rules
  logic follow_due;
  logic head_issue;
  logic head_commit;
  logic spare_issue;
  logic table_issue;

  assign follow_due  = tag_q[5].valid && tag_q[5].follow;
  assign head_issue  = (state_q == GRADIENT) && head_valid && head_ready && !follow_due
                    && !(head_gradient && tag_q[1].valid && tag_q[1].gradient)
                    && !(head_gradient && tag_q[3].valid && tag_q[3].gradient);
  assign head_commit = head_issue && advance;
  assign spare_issue = (state_q == GRADIENT) && (u_ready_q > e1_issued_q) && !follow_due && !head_issue;
  assign table_issue = (state_q == GRADIENT) && record_valid && (table_count_q != TABLE_READS)
                    && !(tag_q[2].valid && tag_q[2].gradient) && !(tag_q[5].valid && tag_q[5].gradient);

  assign fetch_start  = ((state_q == MERGE) && merge_done) || (head_commit && head_sample_done && !last_record);
  assign fetch_record = (state_q == MERGE) ? 7'd0 : record_q + 7'd1;

  // multiplier operand selection
  logic [15:0] mac_a;
  logic [15:0] mac_b;
  logic        mac_accumulate;
  logic        mac_first;
  logic        mac_long;
  tag_t        issue_tag;

  always_comb begin
    mac_a          = head_a;
    mac_b          = head_b;
    mac_accumulate = 1'b0;
    mac_first      = 1'b0;
    mac_long       = 1'b0;
    issue_tag      = '0;
    if (follow_due) begin
      mac_a           = e2_q[tag_q[5].follow_k];
      mac_b           = extend6(round_weight(read_data[15:7]));
      issue_tag.valid = 1'b1;
      if (tag_q[5].follow_sum) begin
        mac_accumulate  = 1'b1;
        mac_first       = (tag_q[5].follow_k == 2'd0);
        issue_tag.dest  = dest_t'((tag_q[5].follow_k == 2'd3) ? DEST_U : DEST_NONE);
        issue_tag.index = tag_q[5].follow_j;
      end else begin
        issue_tag.dest  = DEST_E2;
        issue_tag.index = {1'b0, tag_q[5].follow_k};
      end
    end else if (head_issue) begin
      mac_accumulate       = head_accumulate;
      mac_first            = head_first;
      issue_tag.valid      = 1'b1;
      issue_tag.gradient   = head_gradient;
      issue_tag.dest       = head_dest;
      issue_tag.index      = head_index;
      issue_tag.addr       = head_addr;
      issue_tag.clear      = (record_q == 7'd0);
      issue_tag.follow     = head_follow;
      issue_tag.follow_sum = head_follow_sum;
      issue_tag.follow_k   = seq_k_q;
      issue_tag.follow_j   = seq_j_q;
    end else if (spare_issue) begin
      mac_a           = e1_q[e1_issued_q[JW-1:0]];
      mac_b           = extend7(d1_q[e1_issued_q[JW-1:0]]);
      issue_tag.valid = 1'b1;
      issue_tag.dest  = DEST_E1;
      issue_tag.index = e1_issued_q;
    end else if (update_issue) begin
      mac_a            = read_data[31:16];
      mac_b            = {1'b0, step};
      mac_long         = 1'b1;
      issue_tag.valid  = 1'b1;
      issue_tag.update = 1'b1;
      issue_tag.addr   = update_addr_q;
    end
  end

  nne_mac u_mac (
    .clk        (clk),
    .enable     (advance),
    .a          (mac_a),
    .b          (mac_b),
    .accumulate (mac_accumulate),
    .first      (mac_first),
    .long_shift (mac_long),
    .result     (mac_result)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        tag_q[stage] <= '0;
      end
      for (int stage = 1; stage <= 3; stage++) begin
        table_tag_q[stage] <= '0;
      end
    end else if (advance) begin
      tag_q[1] <= issue_tag;
      for (int stage = 2; stage <= 5; stage++) begin
        tag_q[stage] <= tag_q[stage - 1];
      end
      table_tag_q[1].valid  <= table_issue;
      table_tag_q[1].second <= table_second;
      table_tag_q[1].index  <= table_index;
      table_tag_q[1].high   <= table_count_q[0];
      table_tag_q[1].top    <= table_top;
      table_tag_q[2]        <= table_tag_q[1];
      table_tag_q[3]        <= table_tag_q[2];
    end
  end

  // u_weights update for gradient and update operations
  logic        write_due;
  logic [15:0] old_sum;
  logic [15:0] new_sum;
  logic [15:0] new_master;
  logic [31:0] write_data;

  assign write_due  = tag_q[5].valid && (tag_q[5].gradient || tag_q[5].update);
  assign old_sum    = tag_q[5].clear ? 16'd0 : read_data[31:16];
  assign new_sum    = saturate17({old_sum[15], old_sum} + {mac_result[15], mac_result[15:0]});
  assign new_master = saturate21({{5{read_data[15]}}, read_data[15:0]} - {mac_result[19], mac_result});
  assign write_data = tag_q[5].update ? {read_data[31:16], new_master} : {new_sum, read_data[15:0]};

  // u_weights request
  logic update_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_req          <= 1'b0;
      w_we           <= 1'b0;
      w_addr         <= 8'd0;
      update_write_q <= 1'b0;
    end else if (advance) begin
      w_req          <= 1'b1;
      w_we           <= 1'b0;
      update_write_q <= 1'b0;
      if (tag_q[2].valid && tag_q[2].gradient) begin
        w_addr <= tag_q[2].addr;
      end else if (write_due) begin
        w_we           <= 1'b1;
        w_addr         <= tag_q[5].addr;
        update_write_q <= tag_q[5].update;
      end else if (table_issue) begin
        w_addr <= table_addr;
      end else if (update_read) begin
        w_addr <= update_addr_q;
      end else begin
        w_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && write_due) begin
      w_wdata <= write_data;
    end
  end

  // step-locked sequencer
  logic pipeline_empty;
  logic record_end;

  assign record_end = head_commit && head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_q     <= SEQ_STOP;
      seq_k_q        <= 2'd0;
      seq_j_q        <= 3'd0;
      seq_i_q        <= 4'd0;
      seq_filler_q   <= 1'b0;
      record_q       <= 7'd0;
      table_count_q  <= 5'd0;
      e3_ready_q     <= 1'b0;
      t2_ready_q     <= 3'd0;
      t1_ready_q     <= 3'd0;
      e2_ready_q     <= 3'd0;
      u_ready_q      <= 3'd0;
      e1_issued_q    <= 3'd0;
      e1_ready_q     <= 3'd0;
    end else if (advance) begin
      if (start_update || (record_end && !last_record)) begin
        sequence_q    <= SEQ_ERROR_A;
        seq_k_q       <= 2'd0;
        seq_j_q       <= 3'd0;
        seq_i_q       <= 4'd0;
        seq_filler_q  <= 1'b0;
        record_q      <= start_update ? 7'd0 : record_q + 7'd1;
        table_count_q <= 5'd0;
        e3_ready_q    <= 1'b0;
        t2_ready_q    <= 3'd0;
        t1_ready_q    <= 3'd0;
        e2_ready_q    <= 3'd0;
        u_ready_q     <= 3'd0;
        e1_issued_q   <= 3'd0;
        e1_ready_q    <= 3'd0;
      end else begin
        if (head_commit) begin
          case (sequence_q)
            SEQ_ERROR_A: sequence_q <= SEQ_ERROR_B;
            SEQ_ERROR_B: sequence_q <= SEQ_SLOPE;
            SEQ_SLOPE: begin
              seq_k_q <= seq_k_q + 2'd1;
              if (seq_k_q == 2'd3) begin
                sequence_q <= SEQ_W3;
              end
            end
            SEQ_W3: begin
              seq_k_q <= seq_k_q + 2'd1;
              if (seq_k_q == 2'd3) begin
                sequence_q <= SEQ_B3;
              end
            end
            SEQ_B3: sequence_q <= SEQ_W2;
            SEQ_W2: begin
              if (seq_filler_q) begin
                seq_filler_q <= 1'b0;
              end else if (seq_k_q != 2'd3) begin
                seq_k_q <= seq_k_q + 2'd1;
              end else if (seq_j_q != LAST_NEURON) begin
                seq_k_q      <= 2'd0;
                seq_j_q      <= seq_j_q + 3'd1;
                seq_filler_q <= 1'b1;
              end else if (H < 5) begin
                seq_k_q    <= 2'(LAST_NEURON);
                sequence_q <= SEQ_B2;
              end else begin
                seq_j_q    <= 3'd0;
                sequence_q <= SEQ_W1;
              end
            end
            SEQ_B2: begin
              seq_k_q <= seq_k_q + 2'd1;
              if (seq_k_q == 2'd3) begin
                seq_j_q    <= 3'd0;
                sequence_q <= SEQ_W1;
              end
            end
            SEQ_W1: begin
              if (seq_i_q != 4'd9) begin
                seq_i_q <= seq_i_q + 4'd1;
              end else begin
                seq_i_q <= 4'd0;
                seq_j_q <= seq_j_q + 3'd1;
                if (seq_j_q == LAST_NEURON) begin
                  sequence_q <= SEQ_STOP;
                end
              end
            end
            default: sequence_q <= SEQ_STOP;
          endcase
        end
        if (table_issue) begin
          table_count_q <= table_count_q + 5'd1;
        end
        if (table_tag_q[3].valid && table_tag_q[3].high) begin
          if (table_tag_q[3].second) begin
            t2_ready_q <= t2_ready_q + 3'd1;
          end else begin
            t1_ready_q <= t1_ready_q + 3'd1;
          end
        end
        if (spare_issue) begin
          e1_issued_q <= e1_issued_q + 3'd1;
        end
        if (tag_q[5].valid) begin
          case (tag_q[5].dest)
            DEST_E3: e3_ready_q <= 1'b1;
            DEST_E2: e2_ready_q <= e2_ready_q + 3'd1;
            DEST_U:  u_ready_q  <= u_ready_q + 3'd1;
            DEST_E1: e1_ready_q <= e1_ready_q + 3'd1;
            default: ;
          endcase
        end
      end
    end
  end

  // result registers
  always_ff @(posedge clk) begin
    if (advance) begin
      if (table_tag_q[3].valid) begin
        if (!table_tag_q[3].high) begin
          low_q <= read_data[5:0];
        end else if (table_tag_q[3].second) begin
          d2_q[table_tag_q[3].index[1:0]] <= {read_data[5], read_data[5:0]} - {low_q[5], low_q};
          a2_q[table_tag_q[3].index[1:0]] <= table_tag_q[3].top ? read_data[5:0] : low_q;
        end else begin
          d1_q[table_tag_q[3].index[JW-1:0]] <= {read_data[5], read_data[5:0]} - {low_q[5], low_q};
          a1_q[table_tag_q[3].index[JW-1:0]] <= table_tag_q[3].top ? read_data[5:0] : low_q;
        end
      end
      if (tag_q[5].valid) begin
        case (tag_q[5].dest)
          DEST_E3:     e3_q <= mac_result[9:0];
          DEST_SLOPE: e2_q[tag_q[5].index[1:0]] <= mac_result[15:0];
          DEST_E2:     e2_q[tag_q[5].index[1:0]] <= mac_result[15:0];
          DEST_U:      e1_q[tag_q[5].index[JW-1:0]] <= mac_result[15:0];
          DEST_E1:     e1_q[tag_q[5].index[JW-1:0]] <= mac_result[15:0];
          default:     ;
        endcase
      end
    end
  end

  // update parameter order follows the index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_phase_q <= 3'd0;
      update_addr_q  <= 8'd0;
      update_group_q <= GROUP_W1;
      update_k_q     <= 2'd0;
      update_j_q     <= 3'd0;
    end else if (advance) begin
      if (state_q != UPDATE) begin
        update_phase_q <= 3'd0;
        update_addr_q  <= 8'(W1_BASE);
        update_group_q <= GROUP_W1;
        update_k_q     <= 2'd0;
        update_j_q     <= 3'd0;
      end else begin
        update_phase_q <= (update_phase_q == 3'd5) ? 3'd0 : update_phase_q + 3'd1;
        if (update_phase_q == 3'd5) begin
          update_addr_q <= update_addr_q + 8'd1;
          case (update_group_q)
            GROUP_W1: begin
              if (update_addr_q == 8'(W1_BASE + 9 * H - 1)) begin
                update_addr_q  <= 8'(B1_BASE);
                update_group_q <= GROUP_B1;
              end
            end
            GROUP_B1: begin
              if (update_addr_q == 8'(B1_BASE + H - 1)) begin
                update_addr_q  <= 8'(W2_BASE);
                update_group_q <= GROUP_W2;
              end
            end
            GROUP_W2: begin
              update_j_q <= update_j_q + 3'd1;
              if (update_j_q == LAST_NEURON) begin
                update_j_q    <= 3'd0;
                update_k_q    <= update_k_q + 2'd1;
                update_addr_q <= update_addr_q + 8'(6 - H);
                if (update_k_q == 2'd3) begin
                  update_addr_q  <= 8'(B2_BASE);
                  update_group_q <= GROUP_B2;
                end
              end
            end
            GROUP_B2: begin
              if (update_addr_q == 8'(B2_BASE + 3)) begin
                update_addr_q  <= 8'(W3_BASE);
                update_group_q <= GROUP_W3;
              end
            end
            GROUP_W3: begin
              if (update_addr_q == 8'(W3_BASE + 3)) begin
                update_group_q <= GROUP_B3;
              end
            end
            default: update_group_q <= GROUP_B3;
          endcase
        end
      end
    end
  end

  assign pipeline_empty = !w_req
                       && !tag_q[1].valid && !tag_q[2].valid && !tag_q[3].valid
                       && !tag_q[4].valid && !tag_q[5].valid
                       && !table_tag_q[1].valid && !table_tag_q[2].valid && !table_tag_q[3].valid;

  // update control
  // in automatic mode an update starts when every slice is done with a batch
  // armed after the last update began, which a done bit seen low proves; while
  // an arm is on its way to the slices (arm_hold) the done bits still show the
  // batch that the arm discards, so they decide nothing
  logic fresh_batch_q;
  logic auto_go;

  assign auto_go      = auto_mode && fresh_batch_q && !arm_hold && (slices_done == 4'hF);
  assign start_update = (state_q == IDLE) && (start || auto_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= IDLE;
      busy           <= 1'b0;
      arm            <= 1'b0;
      fresh_batch_q  <= 1'b0;
    end else begin
      arm <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start_update) begin
            state_q <= MERGE;
            busy    <= 1'b1;
          end
        end
        MERGE: begin
          if (merge_done) begin
            state_q <= GRADIENT;
          end
        end
        GRADIENT: begin
          if (record_end && last_record) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipeline_empty) begin
            state_q <= HOLD;
          end
        end
        HOLD: begin
          if (!swap_pending) begin
            state_q <= UPDATE;
          end
        end
        UPDATE: begin
          if (advance && (update_phase_q == 3'd5) && update_last) begin
            state_q <= FINISH;
          end
        end
        FINISH: begin
          if (pipeline_empty) begin
            state_q <= SWAP;
          end
        end
        SWAP: begin
          state_q <= SEND;
        end
        default: begin
          if (send_done) begin
            state_q <= IDLE;
            busy    <= 1'b0;
            arm     <= auto_mode;
          end
        end
      endcase
      if (start_update) begin
        fresh_batch_q <= 1'b0;
      end else if ((state_q == IDLE) && (slices_done != 4'hF)) begin
        fresh_batch_q <= 1'b1;
      end
    end
  end

  // weight chain messages
  logic        message_bias;
  logic [5:0]  message_weight;
  logic [11:0] message_bias_value;
  logic [13:0] message_value;

  assign message_bias       = (w_addr[7:3] == 5'(B1_BASE >> 3)) || (w_addr[7:3] == 5'(B2_BASE >> 3))
                           || (w_addr == 8'(B3_INDEX));
  assign message_weight     = round_weight(w_wdata[15:7]);
  assign message_bias_value = round_bias(w_wdata[15:3]);
  assign message_value      = message_bias ? {{2{message_bias_value[11]}}, message_bias_value}
                                           : {{8{message_weight[5]}}, message_weight};
  assign message_last       = (state_q == SWAP);
  assign message_write      = message_last || (advance && w_req && w_we && update_write_q);
  assign message_word       = message_last ? {2'b01, 22'd0} : {2'b00, w_addr, message_value};

  // invariants
  // they are judged only once a reset has been seen, because state from before
  // the first reset means nothing
  logic reset_seen = 1'b0;
  logic read_due;
  logic follow_update;

  assign read_due      = tag_q[2].valid && tag_q[2].gradient;
  assign follow_update = follow_due && tag_q[5].update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(read_due && (write_due || table_issue || update_read)));
      assert (!(write_due && (table_issue || update_read)));
      assert (!follow_update);
      assert ((state_q != SEND) || (fill_pointer_q == read_pointer_q));
      assert (!msg_valid || busy);
      assert (!cap_rd_en || (state_q == MERGE));
    end
  end

endmodule

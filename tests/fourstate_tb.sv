`timescale 1ns/1ps

module fourstate_tb;

  localparam realtime CORE_PERIOD = 0.941;
  localparam realtime AHB_PERIOD = 2.5;
  localparam int RESET_CYCLES = 8;
  localparam int STREAM_WORDS = 40;
  localparam logic [31:0] ID_VALUE = 32'h4E4E_0000 | 32'(nne_pkg::HIDDEN1);

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n;
  logic        hresetn;
  logic [71:0] sample_in;
  logic        sample_valid;
  logic [27:0] soft_out;
  logic        soft_valid;
  logic [23:0] wchain_in_data;
  logic        wchain_in_valid;
  logic [23:0] wchain_out_data;
  logic        wchain_out_valid;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [19:0] scan_out;

  nne_cluster dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .sample_in        (sample_in),
    .sample_valid     (sample_valid),
    .soft_out         (soft_out),
    .soft_valid       (soft_valid),
    .wchain_in_data   (wchain_in_data),
    .wchain_in_valid  (wchain_in_valid),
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

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // hclk is offset so that the two clocks drift against each other
  initial begin
    #0.37;
    forever #(AHB_PERIOD / 2) hclk = ~hclk;
  end

  int  errors = 0;
  int  core_checked = 0;
  int  ahb_checked = 0;
  int  valid_words = 0;
  int  valid_messages = 0;
  int  soft_unknown_idle = 0;
  bit  core_armed = 0;
  bit  ahb_armed = 0;

  task automatic flag(string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0.3f ns: %s", $realtime, what);
    end
  endtask

  // control outputs are sampled at the falling edges once the resets have acted
  always @(negedge core_clk) begin
    if (core_armed) begin
      core_checked++;
      if ($isunknown(soft_valid)) flag($sformatf("soft_valid is %b", soft_valid));
      if ($isunknown(wchain_out_valid)) flag($sformatf("wchain_out_valid is %b", wchain_out_valid));
      if ($isunknown(scan_out)) flag($sformatf("scan_out is %b", scan_out));
      if (soft_valid === 1'b1) begin
        valid_words++;
        if ($isunknown(soft_out)) flag($sformatf("soft_out is %h with soft_valid", soft_out));
      end else if ($isunknown(soft_out)) begin
        soft_unknown_idle++;
      end
      if (wchain_out_valid === 1'b1) begin
        valid_messages++;
        if ($isunknown(wchain_out_data)) flag($sformatf("wchain_out_data is %h with wchain_out_valid", wchain_out_data));
      end
    end
  end

  always @(negedge hclk) begin
    if (ahb_armed) begin
      ahb_checked++;
      if ($isunknown(hreadyout)) flag($sformatf("hreadyout is %b", hreadyout));
      if ($isunknown(hresp)) flag($sformatf("hresp is %b", hresp));
      if (hreadyout === 1'b1 && $isunknown(hrdata)) flag($sformatf("hrdata is %h with hreadyout", hrdata));
    end
  end

  // resets
  initial begin
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    sample_in = '0;
    sample_valid = 1'b0;
    wchain_in_data = '0;
    wchain_in_valid = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;

    // the synchronous resets need one edge, the outputs one more
    repeat (2) @(posedge core_clk);
    @(negedge core_clk) core_armed = 1;
    repeat (2) @(posedge hclk);
    @(negedge hclk) ahb_armed = 1;

    repeat (RESET_CYCLES) @(posedge hclk);
    #0.2 hresetn = 1'b1;
    @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
  end

  // sample stream and weight chain, driven just after the rising edge
  initial begin
    wait (core_rst_n === 1'b1);
    repeat (4) @(posedge core_clk);
    for (int word = 0; word < STREAM_WORDS; word++) begin
      @(posedge core_clk);
      #0.1;
      sample_in = {$urandom(), $urandom(), $urandom()};
      sample_valid = (word % 5) != 3;
      // reserved kind, forwarded unchanged by a follower
      wchain_in_valid = (word % 8) == 2;
      wchain_in_data = {2'b10, 22'($urandom())};
    end
    @(posedge core_clk);
    #0.1;
    sample_valid = 1'b0;
    wchain_in_valid = 1'b0;
  end

  // one AHB read of ID
  logic [31:0] id_read;
  bit          id_error;
  bit          id_done = 0;

  initial begin
    // the core-reset flag may stay set for three hclk edges after the release
    wait (hresetn === 1'b1 && core_rst_n === 1'b1);
    repeat (3) @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    haddr = 12'h02C;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge hclk);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      @(negedge hclk);
      if (hreadyout === 1'b1) begin
        id_read = hrdata;
        id_error = hresp;
        id_done = 1;
        break;
      end
    end
  end

  initial begin
    #(400 * CORE_PERIOD);
    if (!id_done) flag("the ID read did not complete within 100 hclk cycles");
    else if (id_error !== 1'b0 || id_read !== ID_VALUE)
      flag($sformatf("ID read gave %h, hresp %b, expected %h", id_read, id_error, ID_VALUE));
    if (valid_words == 0) flag("no soft_valid seen from the sample stream");
    if (valid_messages == 0) flag("no message seen on wchain_out");
    $display("core cycles checked %0d, hclk cycles checked %0d", core_checked, ahb_checked);
    $display("valid words %0d, weight chain messages %0d, ID %h", valid_words, valid_messages, id_read);
    $display("soft_out unknown with soft_valid low in %0d cycles", soft_unknown_idle);
    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL %0d errors", errors);
    $finish;
  end

endmodule

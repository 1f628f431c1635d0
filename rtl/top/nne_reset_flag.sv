module nne_reset_flag (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic ready_q
);

  logic       caught;
  logic [1:0] stage;

  // cleared at once by the pin, so that a pulse shorter than a cycle is caught
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      caught <= 1'b0;
    end else begin
      caught <= 1'b1;
    end
  end

  // the clear arrives at any instant, so it passes two plain flops before any
  // user takes it, and every user sees the same value at each edge
  always_ff @(posedge clk) begin
    stage <= {stage[0], caught};
  end

  // scan and test patterns drive the flag straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : stage[1];

  // the core half reads the flop itself, ahead of the bypass, through its own synchronizer
  assign ready_q = stage[1];

endmodule

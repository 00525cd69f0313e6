module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic core_rst_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // no reset on these: assertion is sampled like release, so every
  // register of the block changes only at a clock edge
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  // ports close one edge ahead of the core and open with it
  assign port_rst_n = test_mode ? rst_n : (second_stage & third_stage);
  assign core_rst_n = test_mode ? rst_n : third_stage;

endmodule

module anger_unit
  import crystal_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,

  input  logic anger_valid,
  output logic anger_ready,
  input  logic [1:0] anger_block,
  input  logic [191:0] anger_energy,
  input  logic [15:0] anger_sum,

  // the block registers that gate the flood map
  input  logic [3:0][15:0] window_low,
  input  logic [3:0][15:0] window_high,
  input  logic [3:0] flood_window,

  output logic increment_valid,
  output logic [1:0] increment_block,
  output logic [4:0] increment_x,
  output logic [4:0] increment_y,

  output logic busy
);

  logic numerator_valid;
  logic [1:0] step;
  logic numerator_valid_next;
  logic [1:0] step_next;
  logic increment_valid_next;
  logic control_load;
  logic control_clk;
  logic accept;

  // a divider load follows every accept, so the next accept waits until
  // that load meets a free divider
  assign anger_ready = !numerator_valid && step != 2'd1;
  assign accept = anger_valid && anger_ready;

  // row terms of the numerators
  logic [CHANNELS-1:0][11:0] energy;
  logic [3:0][14:0] row_x_next;
  logic [3:1][13:0] row_sum_next;

  logic row_clk;
  logic [1:0] row_block;
  logic [15:0] row_total;
  logic [3:0][14:0] row_x;
  logic [3:1][13:0] row_sum;

  assign energy = anger_energy;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      row_x_next[row] = 15'(energy[4*row+1]) + 15'({energy[4*row+2], 1'b0})
                      + 15'(energy[4*row+3]) + 15'({energy[4*row+3], 1'b0});
    end
    for (int row = 1; row < 4; row++) begin
      row_sum_next[row] = 14'(energy[4*row]) + 14'(energy[4*row+1])
                        + 14'(energy[4*row+2]) + 14'(energy[4*row+3]);
    end
  end

  clock_gate row_gate (.clk(clk), .enable(accept), .scan_en(scan_en), .gated_clk(row_clk));

  always_ff @(posedge row_clk) begin
    row_block <= anger_block;
    row_total <= anger_sum;
    row_x <= row_x_next;
    row_sum <= row_sum_next;
  end

  // numerators
  logic [16:0] numerator_x;
  logic [16:0] numerator_y;

  assign numerator_x = 17'(row_x[0]) + 17'(row_x[1]) + 17'(row_x[2]) + 17'(row_x[3]);
  assign numerator_y = 17'(row_sum[1]) + 17'({row_sum[2], 1'b0}) + 17'(row_sum[3]) + 17'({row_sum[3], 1'b0});

  // radix-4 division of 64 N by D = 6 E, the same quotient as 32 N / 3 E
  // N < D, so three digits of 4 R / D give it, and it is at most 32
  logic divider_load;
  logic divider_clk;
  logic [1:0] block;
  logic [18:0] divisor;
  logic [20:0] divisor3;
  logic [18:0] remainder_x;
  logic [18:0] remainder_y;
  logic [3:0] quotient_x;
  logic [3:0] quotient_y;

  logic flood_count;
  logic flood_count_next;

  logic [1:0] digit_x;
  logic [1:0] digit_y;
  logic [18:0] next_remainder_x;
  logic [18:0] next_remainder_y;

  function automatic logic [20:0] divide_step(
    input logic [18:0] remainder,
    input logic [18:0] single,
    input logic [20:0] triple
  );
    logic [21:0] difference1;
    logic [21:0] difference2;
    logic [21:0] difference3;
    logic [1:0] digit;
    logic [18:0] rest;
    difference1 = {1'b0, remainder, 2'b00} - {3'b000, single};
    difference2 = {1'b0, remainder, 2'b00} - {2'b00, single, 1'b0};
    difference3 = {1'b0, remainder, 2'b00} - {1'b0, triple};
    if (!difference3[21]) begin
      digit = 2'd3;
      rest = difference3[18:0];
    end else if (!difference2[21]) begin
      digit = 2'd2;
      rest = difference2[18:0];
    end else if (!difference1[21]) begin
      digit = 2'd1;
      rest = difference1[18:0];
    end else begin
      digit = 2'd0;
      rest = {remainder[16:0], 2'b00};
    end
    return {digit, rest};
  endfunction

  assign {digit_x, next_remainder_x} = divide_step(remainder_x, divisor, divisor3);
  assign {digit_y, next_remainder_y} = divide_step(remainder_y, divisor, divisor3);

  assign divider_load = numerator_valid || step == 2'd1 || step == 2'd2;

  // flood energy gate: with its block's flood window bit set, an event counts
  // in the flood map only if its energy lies in the block's window. The
  // decision is taken from registers when the divider loads and travels with
  // the block, so that it qualifies the increment at its source register.
  assign flood_count_next = !flood_window[row_block] ||
                            (row_total >= window_low[row_block] && row_total <= window_high[row_block]);

  clock_gate divider_gate (.clk(clk), .enable(divider_load), .scan_en(scan_en), .gated_clk(divider_clk));

  always_ff @(posedge divider_clk) begin
    if (numerator_valid) begin
      block <= row_block;
      flood_count <= flood_count_next;
      divisor <= {1'b0, row_total, 2'b00} + {2'b00, row_total, 1'b0};
      divisor3 <= {1'b0, row_total, 4'b0000} + {4'b0000, row_total, 1'b0};
      remainder_x <= 19'(numerator_x);
      remainder_y <= 19'(numerator_y);
    end else begin
      remainder_x <= next_remainder_x;
      remainder_y <= next_remainder_y;
      quotient_x <= {quotient_x[1:0], digit_x};
      quotient_y <= {quotient_y[1:0], digit_y};
    end
  end

  // bins, 32 saturating to 31
  logic output_clk;

  clock_gate output_gate (.clk(clk), .enable(step == 2'd3), .scan_en(scan_en), .gated_clk(output_clk));

  always_ff @(posedge output_clk) begin
    increment_block <= block;
    increment_x <= quotient_x[3] ? 5'd31 : {quotient_x[2:0], digit_x};
    increment_y <= quotient_y[3] ? 5'd31 : {quotient_y[2:0], digit_y};
  end

  always_comb begin
    numerator_valid_next = accept;
    step_next = step;
    if (numerator_valid) begin
      step_next = 2'd1;
    end else if (step == 2'd3) begin
      step_next = 2'd0;
    end else if (step != 2'd0) begin
      step_next = step + 2'd1;
    end
    increment_valid_next = step == 2'd3 && flood_count;
  end

  assign busy = numerator_valid || step != 2'd0 || increment_valid;

  // control flops
  assign control_load = anger_valid || busy || !core_rst_n;

  clock_gate control_gate (.clk(clk), .enable(control_load), .scan_en(scan_en), .gated_clk(control_clk));

  always_ff @(posedge control_clk) begin
    if (!core_rst_n) begin
      numerator_valid <= 1'b0;
      step <= 2'd0;
      increment_valid <= 1'b0;
    end else begin
      numerator_valid <= numerator_valid_next;
      step <= step_next;
      increment_valid <= increment_valid_next;
    end
  end

  control_hold: assert property (@(posedge clk) !control_load |->
    (core_rst_n ? {numerator_valid_next, step_next, increment_valid_next} : 4'd0) ==
    {numerator_valid, step, increment_valid});

endmodule

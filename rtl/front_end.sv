module front_end
  import crystal_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,

  input  logic event_valid,
  output logic event_ready,
  input  logic [1:0] event_block,
  input  logic [39:0] event_timestamp,
  input  logic [191:0] event_energy,

  input  logic [3:0][11:0] scatter_threshold,
  input  logic [3:0][7:0] doi_threshold,
  input  logic [3:0][15:0] window_low,
  input  logic [3:0][15:0] window_high,

  output logic anger_valid,
  input  logic anger_ready,
  output logic [1:0] anger_block,
  output logic [191:0] anger_energy,
  output logic [15:0] anger_sum,

  output logic descriptor_valid,
  input  logic descriptor_ready,
  output event_descriptor_t descriptor,

  output logic busy
);

  function automatic logic adjacent(input int a, input int b);
    int row_step;
    int column_step;
    row_step = a / 4 - b / 4;
    column_step = a % 4 - b % 4;
    return a != b && row_step >= -1 && row_step <= 1 && column_step >= -1 && column_step <= 1;
  endfunction

  function automatic logic [4:0] squared_distance(input logic [3:0] a, input logic [3:0] b);
    logic [1:0] row_step;
    logic [1:0] column_step;
    row_step = a[3:2] > b[3:2] ? a[3:2] - b[3:2] : b[3:2] - a[3:2];
    column_step = a[1:0] > b[1:0] ? a[1:0] - b[1:0] : b[1:0] - a[1:0];
    return row_step * row_step + column_step * column_step;
  endfunction

  // s = max(L - 7, 0) for the leading one L of the sum
  function automatic logic [3:0] normal_shift(input logic [15:0] sum);
    logic [3:0] shift;
    shift = 4'd0;
    for (int bit_index = 8; bit_index < 16; bit_index++) begin
      if (sum[bit_index]) begin
        shift = 4'(bit_index - 7);
      end
    end
    return shift;
  endfunction

  logic [4:1] stage_valid;
  logic anger_pending;
  logic accept;
  logic move;
  logic advance;

  // stage 1: energies, sum and local peaks
  logic [CHANNELS-1:0][11:0] input_energy;
  logic [15:0] input_sum;
  logic [CHANNELS-1:0] input_local;

  logic stage1_clk;
  logic [CHANNELS-1:0][11:0] energy;
  logic [1:0] block;
  logic [39:0] timestamp;
  logic [15:0] sum;
  logic zero;
  logic [CHANNELS-1:0] local_peak;

  assign input_energy = event_energy;

  always_comb begin
    input_sum = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      input_sum = input_sum + 16'(input_energy[c]);
    end
  end

  // one compare per neighbour pair, the lower index winning a tie
  always_comb begin
    input_local = '1;
    for (int a = 0; a < CHANNELS; a++) begin
      for (int b = a + 1; b < CHANNELS; b++) begin
        if (adjacent(a, b)) begin
          if (input_energy[a] >= input_energy[b]) begin
            input_local[b] = 1'b0;
          end else begin
            input_local[a] = 1'b0;
          end
        end
      end
    end
  end

  clock_gate stage1_gate (.clk(clk), .enable(accept), .scan_en(scan_en), .gated_clk(stage1_clk));

  always_ff @(posedge stage1_clk) begin
    energy <= input_energy;
    block <= event_block;
    timestamp <= event_timestamp;
    sum <= input_sum;
    zero <= !(|event_energy);
    local_peak <= input_local;
  end

  // stage 2: peak, second peak and window
  // local peaks are never neighbours, so every 2x2 quadrant holds at most
  // one, and the peak's quadrant holds only the peak
  logic [3:0] quadrant_found;
  logic [3:0][3:0] quadrant_channel;
  logic [3:0][11:0] quadrant_energy;
  logic [3:0][3:0] quadrant_beats;
  logic [3:0][1:0] quadrant_losses;
  logic [3:0] peak_channel_next;
  logic [11:0] peak_energy_next;
  logic [3:0] second_channel_next;
  logic [11:0] second_energy_next;
  logic second_found_next;
  logic window_next;

  logic stage2_clk;
  logic [CHANNELS-1:0][11:0] late_energy;
  logic [1:0] late_block;
  logic [39:0] late_timestamp;
  logic [15:0] late_sum;
  logic late_zero;
  logic [3:0] peak_channel;
  logic [11:0] peak_energy;
  logic [3:0] second_channel;
  logic [11:0] second_energy;
  logic second_found;
  logic window;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quadrant_found[q] = 1'b0;
      quadrant_channel[q] = 4'd0;
      quadrant_energy[q] = 12'd0;
      for (int k = 0; k < 4; k++) begin
        if (local_peak[8*(q/2) + 2*(q%2) + 4*(k/2) + k%2]) begin
          quadrant_found[q] = 1'b1;
          quadrant_channel[q] = 4'(8*(q/2) + 2*(q%2) + 4*(k/2) + k%2);
          quadrant_energy[q] = energy[8*(q/2) + 2*(q%2) + 4*(k/2) + k%2];
        end
      end
    end
  end

  // total order on quadrants: found first, then energy, then channel
  always_comb begin
    quadrant_beats = '0;
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        if (quadrant_found[a] != quadrant_found[b]) begin
          quadrant_beats[a][b] = quadrant_found[a];
        end else if (!quadrant_found[a]) begin
          quadrant_beats[a][b] = 1'b1;
        end else if (quadrant_energy[a] != quadrant_energy[b]) begin
          quadrant_beats[a][b] = quadrant_energy[a] > quadrant_energy[b];
        end else begin
          quadrant_beats[a][b] = quadrant_channel[a] < quadrant_channel[b];
        end
        quadrant_beats[b][a] = !quadrant_beats[a][b];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quadrant_losses[q] = 2'd0;
      for (int other = 0; other < 4; other++) begin
        if (other != q && quadrant_beats[other][q]) begin
          quadrant_losses[q] = quadrant_losses[q] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    peak_channel_next = 4'd0;
    peak_energy_next = 12'd0;
    second_channel_next = 4'd0;
    second_energy_next = 12'd0;
    second_found_next = 1'b0;
    for (int q = 0; q < 4; q++) begin
      if (quadrant_losses[q] == 2'd0) begin
        peak_channel_next = quadrant_channel[q];
        peak_energy_next = quadrant_energy[q];
      end
      if (quadrant_losses[q] == 2'd1) begin
        second_channel_next = quadrant_channel[q];
        second_energy_next = quadrant_energy[q];
        second_found_next = quadrant_found[q];
      end
    end
  end

  assign window_next = !zero && sum >= window_low[block] && sum <= window_high[block];

  // Stages 3 to 5 work on their own copy of the event, loaded here, so the
  // stage-1 registers are free for the next event as soon as the anger unit
  // has taken this one.
  clock_gate stage2_gate (.clk(clk), .enable(move), .scan_en(scan_en), .gated_clk(stage2_clk));

  always_ff @(posedge stage2_clk) begin
    late_energy <= energy;
    late_block <= block;
    late_timestamp <= timestamp;
    late_sum <= sum;
    late_zero <= zero;
    peak_channel <= peak_channel_next;
    peak_energy <= peak_energy_next;
    second_channel <= second_channel_next;
    second_energy <= second_energy_next;
    second_found <= second_found_next;
    window <= window_next;
  end

  // stage 3: scatter test and split
  logic scatter_next;
  logic [CHANNELS-1:0] to_second_next;

  logic stage3_clk;
  logic scatter;
  logic [CHANNELS-1:0] to_second;

  assign scatter_next = second_found && second_energy > scatter_threshold[late_block];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      to_second_next[c] = scatter_next && squared_distance(4'(c), second_channel) < squared_distance(4'(c), peak_channel);
    end
  end

  clock_gate stage3_gate (.clk(clk), .enable(stage_valid[2]), .scan_en(scan_en), .gated_clk(stage3_clk));

  always_ff @(posedge stage3_clk) begin
    scatter <= scatter_next;
    to_second <= to_second_next;
  end

  // stage 4: sub-event sums
  logic [15:0] energy1_next;
  logic [15:0] energy2_next;

  logic stage4_clk;
  logic [15:0] energy1;
  logic [15:0] energy2;

  always_comb begin
    energy1_next = '0;
    energy2_next = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      energy1_next = energy1_next + 16'(to_second[c] ? 12'd0 : late_energy[c]);
      energy2_next = energy2_next + 16'(to_second[c] ? late_energy[c] : 12'd0);
    end
  end

  clock_gate stage4_gate (.clk(clk), .enable(stage_valid[3]), .scan_en(scan_en), .gated_clk(stage4_clk));

  always_ff @(posedge stage4_clk) begin
    energy1 <= energy1_next;
    energy2 <= energy2_next;
  end

  // stage 5: sub-event mantissas and classes
  // a single-crystal event is sub-event 1 with every channel, so both
  // kinds of event take the same path
  logic [3:0] shift1;
  logic [3:0] shift2;
  logic [CHANNELS-1:0][7:0] mantissa;
  logic [7:0] peak1;
  logic [7:0] peak2;
  event_descriptor_t descriptor_next;

  logic descriptor_clk;

  assign shift1 = normal_shift(energy1);
  assign shift2 = normal_shift(energy2);

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      mantissa[c] = 8'(late_energy[c] >> (to_second[c] ? shift2 : shift1));
    end
  end

  assign peak1 = 8'(peak_energy >> shift1);
  assign peak2 = scatter ? 8'(second_energy >> shift2) : 8'd0;

  always_comb begin
    descriptor_next.block = late_block;
    descriptor_next.timestamp = late_timestamp;
    descriptor_next.zero = late_zero;
    descriptor_next.scatter = scatter;
    descriptor_next.window = window;
    descriptor_next.energy = late_sum;
    descriptor_next.energy1 = energy1;
    descriptor_next.energy2 = energy2;
    descriptor_next.class1 = !late_zero && peak1 >= doi_threshold[late_block];
    descriptor_next.class2 = scatter && peak2 >= doi_threshold[late_block];
    descriptor_next.peak1 = peak1;
    descriptor_next.peak2 = peak2;
    for (int c = 0; c < CHANNELS; c++) begin
      descriptor_next.mantissa1[c] = to_second[c] ? 8'd0 : mantissa[c];
      descriptor_next.mantissa2[c] = to_second[c] ? mantissa[c] : 8'd0;
    end
  end

  clock_gate descriptor_gate (.clk(clk), .enable(advance), .scan_en(scan_en), .gated_clk(descriptor_clk));

  always_ff @(posedge descriptor_clk) begin
    descriptor <= descriptor_next;
  end

  // control
  // Stage 1 holds its event until the anger unit has taken it and stage 2
  // has room. Stages 2 to 4 carry one event at a time, so only stage 4 waits
  // on the descriptor register.
  logic late_free;
  logic anger_free;

  assign advance = stage_valid[4] && (!descriptor_valid || descriptor_ready);
  assign late_free = !stage_valid[2] && !stage_valid[3] && (!stage_valid[4] || advance);
  assign move = stage_valid[1] && late_free;
  assign anger_free = !anger_valid || anger_ready;
  assign event_ready = (!stage_valid[1] || move) && anger_free;
  assign accept = event_valid && event_ready;

  assign anger_valid = anger_pending && !zero;
  assign anger_block = block;
  assign anger_energy = energy;
  assign anger_sum = sum;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
      descriptor_valid <= 1'b0;
      anger_pending <= 1'b0;
    end else begin
      stage_valid[1] <= accept || (stage_valid[1] && !move);
      stage_valid[2] <= move;
      stage_valid[3] <= stage_valid[2];
      stage_valid[4] <= stage_valid[3] || (stage_valid[4] && !advance);
      descriptor_valid <= advance || (descriptor_valid && !descriptor_ready);
      if (accept) begin
        anger_pending <= 1'b1;
      end else if (anger_ready || zero) begin
        anger_pending <= 1'b0;
      end
    end
  end

  assign busy = (|stage_valid) || descriptor_valid || anger_pending;

endmodule

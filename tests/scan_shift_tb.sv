`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFT = 16384;
  localparam int MIN_OVERLAP = 64;
  localparam int RESET_EDGES = 4;
  localparam int RESPONSE_TIMEOUT = 2000;
  localparam int RAMS = 4;
  localparam int WORDS = 256;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic in_valid;
  logic in_ready;
  logic [255:0] in_data;
  logic out_valid;
  logic out_ready;
  logic [63:0] out_data;

  crystal_processor dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

  real period_ns;
  real scan_period_ns;
  real half_period;
  int lengths [CHAINS];
  int shift_cycles;
  bit failed;
  int edge_count;
  int next_tag;
  bit was_functional;

  bit shifted_in [CHAINS][MAX_SHIFT];
  bit shifted_out [CHAINS][MAX_SHIFT];
  int unsigned chain_state [CHAINS];

  logic [63:0] responses [$];

  task automatic fail(string what);
    $display("scan_shift: FAIL %s", what);
    failed = 1;
  endtask

  task automatic abort(string what);
    fail(what);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : clock
    clk = 1'b0;
    wait (half_period > 0.0);
    forever #(half_period) clk = ~clk;
  end

  always @(posedge clk) edge_count++;

  // outputs are sampled and inputs driven at the falling edge, clear of the
  // gated clocks, and scan_out is checked only from the second falling edge
  // in functional mode because test_mode itself changes at a falling edge
  always @(negedge clk) begin
    if (test_mode === 1'b0) begin
      if (out_valid === 1'b1 && out_ready === 1'b1) responses.push_back(out_data);
      if (was_functional && scan_out !== 8'h00)
        fail($sformatf("scan_out is %b in functional mode at edge %0d", scan_out, edge_count));
    end
    was_functional = test_mode === 1'b0;
  end

  function automatic logic [63:0] table_value(int ram, int word);
    logic [63:0] value;
    value = 64'h9e3779b97f4a7c15 * (64'(ram) * 256 + 64'(word) + 1);
    return value ^ (value >> 29);
  endfunction

  function automatic logic [255:0] table_packet(int operation, int ram, int word, int half, logic [63:0] data);
    logic [255:0] packet;
    packet = '0;
    packet[255:252] = 4'd2;
    packet[251:248] = 4'(operation);
    packet[247:240] = 8'(next_tag);
    packet[237:236] = 2'(ram);
    packet[235] = 1'(half);
    packet[231:224] = 8'(word);
    packet[63:0] = data;
    return packet;
  endfunction

  task automatic send(logic [255:0] packet);
    bit accepted;
    int waited;
    in_data = packet;
    in_valid = 1'b1;
    waited = 0;
    do begin
      accepted = in_ready === 1'b1;
      @(negedge clk);
      waited++;
    end while (!accepted && waited < RESPONSE_TIMEOUT);
    in_valid = 1'b0;
    if (!accepted) abort("in_ready stayed low");
  endtask

  // one packet, then its response
  task automatic request(int operation, int ram, int word, int half, logic [63:0] data, output logic [63:0] response);
    int waited;
    logic [255:0] packet;
    packet = table_packet(operation, ram, word, half, data);
    send(packet);
    waited = 0;
    while (responses.size() == 0 && waited < RESPONSE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (responses.size() == 0)
      abort($sformatf("no response to operation %0d, RAM %0d, word %0d", operation, ram, word));
    response = responses.pop_front();
    if (response[63:62] != 2'd3 || response[61:60] != 2'd0 || response[59:56] != 4'(operation) ||
        response[55:48] != packet[247:240] || response[45:44] != 2'(ram) || response[43] != 1'(half) ||
        response[39:32] != 8'(word))
      fail($sformatf("response %h to operation %0d, RAM %0d, word %0d, half %0d", response, operation, ram,
                     word, half));
    next_tag = (next_tag + 1) % 256;
  endtask

  task automatic write_tables();
    logic [63:0] response;
    for (int ram = 0; ram < RAMS; ram++)
      for (int word = 0; word < WORDS; word++)
        request(2, ram, word, 0, table_value(ram, word), response);
  endtask

  task automatic read_tables(string phase);
    logic [63:0] response;
    logic [63:0] expected;
    int wrong;
    wrong = 0;
    for (int ram = 0; ram < RAMS; ram++)
      for (int word = 0; word < WORDS; word++) begin
        expected = table_value(ram, word);
        for (int half = 0; half < 2; half++) begin
          request(3, ram, word, half, '0, response);
          if (response[31:0] !== (half ? expected[63:32] : expected[31:0])) begin
            if (wrong < 8)
              fail($sformatf("%s: RAM %0d word %0d half %0d reads %h, written %h", phase, ram, word, half,
                             response[31:0], half ? expected[63:32] : expected[31:0]));
            failed = 1;
            wrong++;
          end
        end
      end
    $display("scan_shift: %s: %0d of %0d table halves read back as written", phase, 2 * RAMS * WORDS - wrong,
             2 * RAMS * WORDS);
  endtask

  task automatic functional_reset();
    int waited;
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    responses.delete();
    waited = 0;
    while (in_ready !== 1'b1 && waited < RESPONSE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (in_ready !== 1'b1) abort("in_ready did not rise after reset");
  endtask

  function automatic bit next_bit(int chain);
    chain_state[chain] ^= chain_state[chain] << 13;
    chain_state[chain] ^= chain_state[chain] >> 17;
    chain_state[chain] ^= chain_state[chain] << 5;
    return chain_state[chain][31];
  endfunction

  // scan_in is driven at the falling edge, so scan_out at falling edge j holds
  // the bit driven at falling edge j - length
  task automatic shift();
    for (int chain = 0; chain < CHAINS; chain++) chain_state[chain] = 32'h1f123bb5 + 32'h01000193 * chain;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        shifted_in[chain][cycle] = next_bit(chain);
        scan_in[chain] = shifted_in[chain][cycle];
      end
      @(negedge clk);
    end
  endtask

  function automatic int mismatches(int chain, int delay);
    int count;
    count = 0;
    for (int cycle = delay; cycle < shift_cycles; cycle++)
      if (shifted_out[chain][cycle] != shifted_in[chain][cycle - delay]) count++;
    return count;
  endfunction

  task automatic check_chains();
    int errors;
    int found;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, lengths[chain]);
      found = -1;
      for (int delay = 0; delay <= shift_cycles - MIN_OVERLAP && found < 0; delay++)
        if (mismatches(chain, delay) == 0) found = delay;
      $display("scan_shift: chain %0d length %0d, %0d of %0d bits wrong, measured delay %0d", chain,
               lengths[chain], errors, shift_cycles - lengths[chain], found);
      if (errors != 0)
        fail($sformatf("chain %0d does not reproduce scan_in[%0d] delayed by %0d cycles", chain, chain,
                       lengths[chain]));
    end
  endtask

  initial begin : main
    failed = 0;
    edge_count = 0;
    next_tag = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.14;
    if (!$value$plusargs("scan_period_ns=%f", scan_period_ns)) scan_period_ns = 40.0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $display("scan_shift: +length%0d is missing", chain);
        $display("BENCH FAIL");
        $finish;
      end
    shift_cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (2 * lengths[chain] + 256 > shift_cycles) shift_cycles = 2 * lengths[chain] + 256;
    if (shift_cycles > MAX_SHIFT) begin
      $display("scan_shift: chains too long for %0d shift cycles", MAX_SHIFT);
      $display("BENCH FAIL");
      $finish;
    end

    // functional mode, tables written and read back
    half_period = period_ns / 2.0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    functional_reset();
    write_tables();
    read_tables("before shift");

    // shift at the scan clock
    test_mode = 1'b1;
    scan_en = 1'b1;
    half_period = scan_period_ns / 2.0;
    @(negedge clk);
    $display("scan_shift: shifting %0d cycles at %0.1f ns from %0.1f ns", shift_cycles, scan_period_ns, $realtime);
    shift();
    check_chains();

    // rst_n is asserted, and the synchronizer filled, before test_mode falls,
    // because the SRAM enable registers still hold scan data
    scan_en = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(negedge clk);
    test_mode = 1'b0;
    half_period = period_ns / 2.0;
    @(negedge clk);
    functional_reset();
    read_tables("after shift");

    $display("scan_shift: %0d edges, %0.1f ns", edge_count, $realtime);
    if (failed) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule

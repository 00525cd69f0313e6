`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD_NS = 7.14;
  localparam int RESET_EDGES = 3;
  localparam int MAX_PACKETS = 1024;
  localparam int DRAIN_CYCLES = 3000;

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

  logic [255:0] packets [MAX_PACKETS];
  string cases;
  int packet_count;
  int requested;
  int file;
  int expected_beats;
  int edge_count;
  int reset_edge;
  int release_edge;
  int next_packet;
  int beats;
  int last_progress;
  int last_unknown;
  bit ready_before_edge;
  bit failed;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    edge_count++;
    if (rst_n === 1'b0 && reset_edge < 0) reset_edge = edge_count;
    if (rst_n === 1'b1 && reset_edge >= 0 && release_edge < 0) release_edge = edge_count;
  end

  task automatic fail(string what, logic [63:0] value);
    if (!failed && release_edge < 0)
      $display("XCHECK FAIL: %s is %0b at cycle %0d, with rst_n sampled low since edge %0d",
               what, value, edge_count, reset_edge);
    else if (!failed)
      $display("XCHECK FAIL: %s is %0b at cycle %0d, with rst_n sampled high since edge %0d",
               what, value, edge_count, release_edge);
    failed = 1;
  endtask

  // outputs are sampled and inputs driven at the falling edge, clear of the
  // gated clocks that move at the rising one
  always @(negedge clk) begin
    if (reset_edge >= 0 && edge_count >= reset_edge + 2) begin
      if ($isunknown(in_ready)) fail("in_ready", in_ready);
      if ($isunknown(out_valid)) fail("out_valid", out_valid);
      if ($isunknown(scan_out)) fail("scan_out", scan_out);
      if (out_valid === 1'b1 && $isunknown(out_data)) fail("out_data with out_valid high", out_data);
    end else if ($isunknown({in_ready, out_valid})) begin
      last_unknown = edge_count;
    end

    // a transfer took place at the last rising edge when both were high before it
    if (in_valid === 1'b1 && ready_before_edge) begin
      next_packet++;
      last_progress = edge_count;
    end
    if (out_valid === 1'b1 && release_edge >= 0) begin
      beats++;
      last_progress = edge_count;
    end
    ready_before_edge = in_ready === 1'b1;

    if (edge_count == RESET_EDGES) rst_n = 1'b1;

    in_valid = 1'b0;
    if (release_edge >= 0 && next_packet < packet_count) begin
      in_valid = 1'b1;
      in_data = packets[next_packet];
    end

    if (failed || (next_packet == packet_count && beats >= expected_beats) ||
        (release_edge >= 0 && edge_count - last_progress > DRAIN_CYCLES)) begin
      $display("xcheck: in_ready or out_valid unknown until cycle %0d, checked from cycle %0d",
               last_unknown, reset_edge + 2);
      $display("xcheck: %0d of %0d packets sent, %0d of %0d beats received, %0d cycles",
               next_packet, packet_count, beats, expected_beats, edge_count);
      if (!failed && (next_packet < packet_count || beats != expected_beats))
        $display("XCHECK FAIL: the run stalled or gave the wrong number of beats");
      else if (!failed)
        $display("XCHECK PASS");
      $finish;
    end
  end

  initial begin
    edge_count = 0;
    reset_edge = -1;
    release_edge = -1;
    next_packet = 0;
    beats = 0;
    last_progress = 0;
    last_unknown = -1;
    ready_before_edge = 0;
    failed = 0;

    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/directed.in.hex";
    file = $fopen(cases, "r");
    if (file == 0) begin
      $display("XCHECK FAIL: cannot open %s", cases);
      $finish;
    end
    packet_count = 0;
    while (packet_count < MAX_PACKETS && $fscanf(file, "%h\n", packets[packet_count]) == 1) packet_count++;
    $fclose(file);
    if ($value$plusargs("packets=%d", requested)) begin
      if (requested > packet_count) begin
        $display("XCHECK FAIL: %s holds %0d packets, fewer than %0d", cases, packet_count, requested);
        $finish;
      end
      packet_count = requested;
    end
    if (packet_count == 0) begin
      $display("XCHECK FAIL: no packets in %s", cases);
      $finish;
    end
    expected_beats = 0;
    for (int p = 0; p < packet_count; p++) expected_beats += packets[p][255:252] == 4'd1 ? 2 : 1;

    // reset low from the start for exactly the minimum number of edges
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    $display("xcheck: %0d packets from %s, reset low for %0d edges", packet_count, cases, RESET_EDGES);
  end

endmodule

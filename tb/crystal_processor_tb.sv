`timescale 1ns/1ps

// the case folder, from the root of the copy that holds the bench
`ifndef CASES_DIR
`define CASES_DIR "tests/cases/"
`endif

module crystal_processor_tb;

  localparam int MAX_PACKETS = 16384;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_SEGMENTS = 64;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int IDLE_CYCLES = 24000;
  localparam int DRAIN_CYCLES = 300;
  // four times the 39-cycle event spacing at full load, where two events in
  // nine are two-crystal events
  localparam int QUARTER_GAP = 156;
  localparam int POWER_ON_EDGES = 8;
  localparam int STALL_LOW_CYCLES = 8;
  localparam int STALL_LIMIT = 4000;
  localparam int MIN_MEASURED_RECORDS = 16;
  localparam real EDGE_MARGIN_NS = 0.25;

  localparam int SINGLE_EVENT_LIMIT = 32;
  localparam int DOUBLE_EVENT_LIMIT = 64;
  localparam int SINGLE_LATENCY_LIMIT = 48;
  localparam int DOUBLE_LATENCY_LIMIT = 81;

  localparam int CUT_RECORD = 0;
  localparam int CUT_WRITES = 1;
  localparam int CUT_TRAFFIC = 2;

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

  // case data
  logic [255:0] packets [MAX_PACKETS];
  logic [63:0] beats [MAX_BEATS];
  logic [63:0] alternates [MAX_BEATS];
  logic [31:0] lengths [2 * MAX_SEGMENTS + 1];
  int packet_total;
  int beat_total;
  int segment_total;
  int segment_packet_start [MAX_SEGMENTS + 1];
  int segment_beat_start [MAX_SEGMENTS + 1];
  int packet_beat_start [MAX_PACKETS + 1];

  // measurements
  int accept_edge [MAX_PACKETS];
  int appear_edge [MAX_BEATS];
  int transfer_edge [MAX_BEATS];

  string test_name;
  real period_ns;
  bit is_workload, is_idle, is_quarter, is_latency, is_double, is_backpressure, is_reset, is_ready_reset;
  bit is_flood_window;
  bit scrambles_idle_data;

  int edge_count;
  int segment;
  int next_packet;
  int next_beat;
  int last_kind;
  int last_progress_edge;
  int last_event_accept;
  int cycle_budget;
  bit draining;
  int drain_end;

  // port values at the last edge, and just after it
  logic edge_rst_n, edge_in_valid, edge_in_ready, edge_out_valid, edge_out_ready;
  logic [63:0] edge_out_data;
  logic sample_in_ready, sample_out_valid;
  logic [63:0] sample_out_data;
  logic [7:0] sample_scan_out;
  bit in_fire, out_fire;

  // reset tracking
  bit reset_active;
  bit reset_pending;
  bit reset_acted;
  int reset_fall_edge;
  int reset_rise_edge;
  int fall_packet;
  int fall_beat;
  int reset_count;
  event reset_request;
  int reset_pre_edges;
  int reset_low_edges;
  real reset_fall_delay;
  real reset_rise_delay;

  // reset run scenarios
  int cut_mode;
  int cut_trigger_packet;
  bit cut_armed;
  bit hold_output;
  bit cut_record_seen, cut_writes_seen, minimum_reset_seen, long_reset_seen;

  // ready_reset run
  int first_record_beat;
  int ready_samples;
  int reopen_edge;
  int reopen_count;
  bit busy_reset_seen;

  // flood_window run
  int tail_start;
  int busy_resets;

  // idle run
  int idle_packet;
  int idle_state;
  int idle_end;

  // backpressure run
  bit stall_low;
  int stall_in_ready_low;
  int stall_cycles;
  int release_cycles;
  int stalls_seen;

  int unsigned random_state;
  bit failed;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real random_phase();
    return EDGE_MARGIN_NS + (period_ns - 2.0 * EDGE_MARGIN_NS) * real'(next_random() % 10007) / 10007.0;
  endfunction

  function automatic logic [3:0] packet_type(int index);
    return packets[index][255:252];
  endfunction

  function automatic bit is_table_or_flood_write(int index);
    return packet_type(index) == 4'd2 &&
           (packets[index][251:248] == 4'd2 || packets[index][251:248] == 4'd4 || packets[index][251:248] == 4'd6);
  endfunction

  function automatic bit is_hex_digit(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  function automatic int count_lines(string path);
    int file;
    int count;
    string line;
    file = $fopen(path, "r");
    if (file == 0) return -1;
    count = 0;
    while ($fgets(line, file) > 0)
      if (line.len() > 0 && is_hex_digit(line[0])) count++;
    $fclose(file);
    return count;
  endfunction

  function automatic string beat_context(int index);
    string text;
    int packet;
    packet = index < beat_total ? beat_packet(index) : -1;
    text = $sformatf("beat %0d (segment %0d, beat %0d of the segment)", index, segment,
                     segment < 0 ? index : index - segment_beat_start[segment]);
    if (packet >= 0)
      text = {text, $sformatf(" from packet %0d %064h", packet, packets[packet])};
    return text;
  endfunction

  function automatic int beat_packet(int index);
    int low, high, middle;
    low = 0;
    high = packet_total - 1;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (packet_beat_start[middle] <= index) low = middle;
      else high = middle - 1;
    end
    return low;
  endfunction

  function automatic void fail(string message);
    if (failed) return;
    failed = 1;
    $display("cycle %0d, time %0t: %s", edge_count, $time, message);
    $display("run %s: %0d of %0d packets accepted, %0d of %0d beats received, segment %0d of %0d",
             test_name, next_packet, packet_total, next_beat, beat_total, segment, segment_total);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // case files
  task automatic load_cases();
    string base;
    int packet_lines, beat_lines, alternate_lines, length_lines;
    int beat;

    base = {`CASES_DIR, test_name};
    length_lines = count_lines({base, ".len.hex"});
    packet_lines = count_lines({base, ".in.hex"});
    beat_lines = count_lines({base, ".out.hex"});
    alternate_lines = count_lines({base, ".alt.hex"});
    if (length_lines < 0 || packet_lines < 0 || beat_lines < 0 || alternate_lines < 0) begin
      fail({"cannot open the case files ", base, ".{in,out,alt,len}.hex"});
      return;
    end

    foreach (lengths[i]) lengths[i] = '0;
    foreach (beats[i]) beats[i] = '0;
    foreach (alternates[i]) alternates[i] = '0;
    $readmemh({base, ".len.hex"}, lengths);
    segment_total = int'(lengths[0]);
    if (segment_total < 1 || segment_total > MAX_SEGMENTS || length_lines != 2 * segment_total + 1) begin
      fail($sformatf("%s.len.hex holds %0d lines for %0d segments", base, length_lines, segment_total));
      return;
    end

    packet_total = 0;
    beat_total = 0;
    for (int s = 0; s < segment_total; s++) begin
      segment_packet_start[s] = packet_total;
      segment_beat_start[s] = beat_total;
      packet_total += int'(lengths[2 * s + 1]);
      beat_total += int'(lengths[2 * s + 2]);
    end
    segment_packet_start[segment_total] = packet_total;
    segment_beat_start[segment_total] = beat_total;
    if (packet_total > MAX_PACKETS || beat_total > MAX_BEATS) begin
      fail($sformatf("%0d packets and %0d beats exceed the bench arrays", packet_total, beat_total));
      return;
    end
    if (packet_lines != packet_total || beat_lines != beat_total || alternate_lines != beat_total) begin
      fail($sformatf("line counts in:%0d out:%0d alt:%0d differ from len: %0d packets, %0d beats",
                     packet_lines, beat_lines, alternate_lines, packet_total, beat_total));
      return;
    end

    $readmemh({base, ".in.hex"}, packets);
    $readmemh({base, ".out.hex"}, beats);
    $readmemh({base, ".alt.hex"}, alternates);

    // one record of two beats per event, one response per other packet
    beat = 0;
    for (int s = 0; s < segment_total; s++) begin
      if (beat != segment_beat_start[s]) begin
        fail($sformatf("segment %0d: packets give %0d beats before it, len gives %0d", s, beat, segment_beat_start[s]));
        return;
      end
      for (int p = segment_packet_start[s]; p < segment_packet_start[s + 1]; p++) begin
        packet_beat_start[p] = beat;
        if (packet_type(p) == 4'd1) begin
          if (beats[beat][63:62] != 2'd1 || beats[beat + 1][63:62] != 2'd2 ||
              alternates[beat][63:62] != 2'd1 || alternates[beat + 1][63:62] != 2'd2)
            fail($sformatf("case files: event packet %0d does not map to a record at beat %0d", p, beat));
          beat += 2;
        end else begin
          if (beats[beat][63:62] != 2'd3 || alternates[beat][63:62] != 2'd3) begin
            fail($sformatf("case files: packet %0d does not map to a response at beat %0d", p, beat));
            return;
          end
          beat += 1;
        end
      end
    end
    packet_beat_start[packet_total] = beat;
    if (beat != beat_total) begin
      fail($sformatf("case files: packets give %0d beats, len gives %0d", beat, beat_total));
      return;
    end
  endtask

  // stimulus policy
  function automatic bit may_offer();
    if (segment < 0 || next_packet >= segment_packet_start[segment + 1]) return 0;
    if (is_latency && next_beat != packet_beat_start[next_packet]) return 0;
    if (is_quarter && packet_type(next_packet) == 4'd1 && last_event_accept >= 0 &&
        edge_count + 1 - last_event_accept < QUARTER_GAP) return 0;
    if (is_idle && next_packet == idle_packet && idle_state != 2) return 0;
    if (is_ready_reset && (reset_pending || reset_active ||
                           (segment < segment_total - 1 && next_packet >= cut_trigger_packet))) return 0;
    return 1;
  endfunction

  function automatic logic backpressure_ready();
    int done;
    done = (next_beat - segment_beat_start[segment]) * 4;
    if (draining || next_beat >= beat_total) return 1'b1;

    // toggling every cycle
    if (done < beat_total) return !out_ready;

    // held low until the input side stalls
    if (done < 2 * beat_total) begin
      if (stall_low) begin
        stall_cycles++;
        if (sample_in_ready === 1'b0) stall_in_ready_low++;
        else stall_in_ready_low = 0;
        if (stall_in_ready_low >= STALL_LOW_CYCLES) begin
          stalls_seen++;
          stall_low = 0;
          release_cycles = 1 + int'(next_random() % 24);
        end else if (next_packet >= packet_total && stall_cycles > 64) begin
          stall_low = 0;
          release_cycles = 1 + int'(next_random() % 24);
        end else if (stall_cycles > STALL_LIMIT) begin
          fail($sformatf("in_ready still high after out_ready was held low for %0d cycles", stall_cycles));
        end
      end else begin
        release_cycles--;
        if (release_cycles <= 0) begin
          stall_low = 1;
          stall_cycles = 0;
          stall_in_ready_low = 0;
        end
      end
      return !stall_low;
    end

    if (done < 3 * beat_total) return (next_random() % 3) == 0;
    return (next_random() % 3) != 0;
  endfunction

  // reset pulses, at a random phase and a chosen number of low edges
  initial begin : reset_driver
    rst_n = 1'b0;
    repeat (POWER_ON_EDGES + 1) @(posedge clk);
    #(reset_rise_delay) rst_n = 1'b1;
    forever begin
      @(reset_request);
      repeat (reset_pre_edges) @(posedge clk);
      #(reset_fall_delay) rst_n = 1'b0;
      repeat (reset_low_edges) @(posedge clk);
      #(reset_rise_delay) rst_n = 1'b1;
    end
  end

  task automatic request_reset(int pre_edges, int low_edges);
    reset_pending = 1;
    reset_pre_edges = pre_edges;
    reset_low_edges = low_edges;
    reset_fall_delay = random_phase();
    reset_rise_delay = random_phase();
    -> reset_request;
  endtask

  task automatic plan_cut();
    int first, best_start, best_length, run_start, run_length;
    first = segment_packet_start[segment];
    cut_armed = 0;
    if (segment == 0) cut_mode = CUT_RECORD;
    else if (segment == 1) cut_mode = CUT_WRITES;
    else cut_mode = CUT_TRAFFIC;

    if (cut_mode == CUT_WRITES) begin
      best_start = -1;
      best_length = 0;
      run_length = 0;
      run_start = first;
      for (int p = first; p < segment_packet_start[segment + 1]; p++) begin
        if (is_table_or_flood_write(p)) begin
          if (run_length == 0) run_start = p;
          run_length++;
          if (run_length > best_length) begin
            best_length = run_length;
            best_start = run_start;
          end
        end else begin
          run_length = 0;
        end
      end
      if (best_start < 0) cut_mode = CUT_TRAFFIC;
      else cut_trigger_packet = best_start + best_length / 2 + 1;
    end
    if (cut_mode == CUT_TRAFFIC)
      cut_trigger_packet = first + (segment_packet_start[segment + 1] - first) * (30 + int'(next_random() % 41)) / 100;
    if (cut_mode == CUT_RECORD)
      cut_trigger_packet = first + (segment_packet_start[segment + 1] - first) / 4;
  endtask

  task automatic consider_cut();
    bit segment_done;
    int low_edges;
    if (segment < 0 || segment >= segment_total - 1 || reset_pending || reset_active) return;
    segment_done = next_packet == segment_packet_start[segment + 1] && next_beat == segment_beat_start[segment + 1];
    low_edges = segment % 2 == 0 ? 3 : 4 + int'(next_random() % 9);

    case (cut_mode)
      CUT_RECORD: begin
        if (next_packet >= cut_trigger_packet) cut_armed = 1;
        if (cut_armed && out_fire && edge_out_data[63:62] == 2'd1) begin
          hold_output = 1;
          request_reset(1 + int'(next_random() % 3), low_edges);
        end else if (segment_done) begin
          request_reset(1, low_edges);
        end
      end
      default: begin
        if (next_packet >= cut_trigger_packet || segment_done) request_reset(1 + int'(next_random() % 2), low_edges);
      end
    endcase
  endtask

  // cut after a random event of the segment but its first, so that records are
  // still due, and only once the first record has left
  task automatic plan_ready_cut();
    int first_event, last, choices, pick;
    last = segment_packet_start[segment + 1];
    first_event = segment_packet_start[segment];
    while (first_event < last && packet_type(first_event) != 4'd1) first_event++;
    ready_samples = 0;
    if (segment == segment_total - 1) return;
    choices = 0;
    for (int p = first_event + 1; p < last - 1; p++) if (packet_type(p) == 4'd1) choices++;
    if (choices == 0) begin
      fail($sformatf("segment %0d has fewer than two events before its last packet", segment));
      return;
    end
    first_record_beat = packet_beat_start[first_event];
    pick = int'(next_random() % choices);
    for (int p = first_event + 1; p < last - 1; p++)
      if (packet_type(p) == 4'd1) begin
        if (pick == 0) cut_trigger_packet = p + 1;
        pick--;
      end
  endtask

  // cut at a random event of the segment's closing run of events, once every
  // beat before that run has left
  task automatic plan_tail_cut();
    int first, last, length;
    if (segment == segment_total - 1) return;
    first = segment_packet_start[segment];
    last = segment_packet_start[segment + 1];
    tail_start = last;
    while (tail_start > first && packet_type(tail_start - 1) == 4'd1) tail_start--;
    length = last - tail_start;
    if (length < 8) begin
      fail($sformatf("segment %0d ends with %0d events, too few to cut in", segment, length));
      return;
    end
    cut_trigger_packet = tail_start + length / 4 + int'(next_random() % (length / 2));
  endtask

  task automatic consider_tail_cut();
    if (segment < 0 || segment >= segment_total - 1 || reset_pending || reset_active) return;
    if (next_packet >= cut_trigger_packet && next_beat >= packet_beat_start[tail_start])
      request_reset(1 + int'(next_random() % 2), segment == 0 ? 3 : 4 + int'(next_random() % 9));
  endtask

  // in_valid stays low until in_ready has been high for two cycles, then a
  // reset of the minimum length
  task automatic consider_ready_cut();
    if (segment < 0 || segment >= segment_total - 1 || reset_pending || reset_active) return;
    if (next_packet < cut_trigger_packet || in_valid !== 1'b0 || next_beat < first_record_beat + 2 ||
        sample_in_ready !== 1'b1) begin
      ready_samples = 0;
      return;
    end
    ready_samples++;
    if (ready_samples >= 2) request_reset(1 + int'(next_random() % 3), 3);
  endtask

  // edge A + 2: the ports are closed, so the stimulus moves on to the next segment
  task automatic enter_segment();
    if (segment >= 0) begin
      reset_count++;
      $display("reset %0d: rst_n low at cycles %0d to %0d, segment %0d cut after %0d of %0d packets and %0d of %0d beats",
               reset_count, reset_fall_edge, reset_fall_edge + reset_low_edges - 1, segment,
               next_packet - segment_packet_start[segment],
               segment_packet_start[segment + 1] - segment_packet_start[segment],
               next_beat - segment_beat_start[segment],
               segment_beat_start[segment + 1] - segment_beat_start[segment]);
      if (cut_mode == CUT_RECORD && last_kind == 1) begin
        cut_record_seen = 1;
        $display("reset %0d came between the beats of a record", reset_count);
      end
      if (cut_mode == CUT_WRITES)
        for (int p = fall_beat < beat_total ? beat_packet(fall_beat) : fall_packet; p < fall_packet; p++)
          if (is_table_or_flood_write(p) && !cut_writes_seen) begin
            cut_writes_seen = 1;
            $display("reset %0d came with table or flood writes in flight", reset_count);
          end
      if (is_ready_reset) begin
        $display("reset %0d came with in_valid low and in_ready high, %0d beats due", reset_count,
                 packet_beat_start[fall_packet] - fall_beat);
        if (packet_beat_start[fall_packet] > fall_beat) busy_reset_seen = 1;
      end
      if (is_flood_window) begin
        $display("reset %0d came after %0d of the closing %0d events, %0d beats due", reset_count,
                 fall_packet - tail_start, segment_packet_start[segment + 1] - tail_start,
                 packet_beat_start[fall_packet] - fall_beat);
        if (packet_beat_start[fall_packet] > fall_beat) busy_resets++;
      end
    end
    segment++;
    if (segment >= segment_total) fail("reset beyond the last segment");
    reset_acted = 1;
    next_packet = segment_packet_start[segment];
    next_beat = segment_beat_start[segment];
    last_kind = 0;
    last_event_accept = -1;
    hold_output = 0;
    out_ready = 1'b1;
    in_valid = 1'b0;
    if (may_offer()) begin
      in_valid = 1'b1;
      in_data = packets[next_packet];
    end
    if (is_reset) plan_cut();
    if (is_ready_reset) plan_ready_cut();
    if (is_flood_window) plan_tail_cut();
  endtask

  task automatic accept_packet();
    if (segment < 0 || next_packet >= segment_packet_start[segment + 1])
      fail("input transfer of a packet that was not offered");
    if (in_data !== packets[next_packet])
      fail($sformatf("bench drove packet %0d with the wrong data", next_packet));
    accept_edge[next_packet] = edge_count;
    if (packet_type(next_packet) == 4'd1) last_event_accept = edge_count;
    next_packet++;
    last_progress_edge = edge_count;
  endtask

  task automatic take_beat();
    logic [1:0] kind;
    string detail;
    kind = edge_out_data[63:62];
    if (next_beat >= segment_beat_start[segment + 1]) begin
      fail($sformatf("beat beyond the expected count: %0d expected in segment %0d, got %016h",
                     segment_beat_start[segment + 1] - segment_beat_start[segment], segment, edge_out_data));
      return;
    end
    detail = $sformatf("%s: expected %016h, alternate %016h, got %016h", beat_context(next_beat),
                       beats[next_beat], alternates[next_beat], edge_out_data);
    if (last_kind == 1 && kind != 2'd2) fail({"first beat not followed by its second beat at ", detail});
    if (kind == 2'd2 && last_kind != 1) fail({"second beat without a first beat at ", detail});
    if (edge_out_data !== beats[next_beat] && edge_out_data !== alternates[next_beat])
      fail({"mismatch at ", detail});
    last_kind = int'(kind);
    transfer_edge[next_beat] = edge_count;
    next_beat++;
    last_progress_edge = edge_count;
  endtask

  // the rising edge, with the values that were stable before it
  task automatic at_edge();
    edge_count++;
    edge_rst_n = rst_n;
    edge_in_valid = in_valid;
    edge_out_ready = out_ready;
    edge_in_ready = sample_in_ready;
    edge_out_valid = sample_out_valid;
    edge_out_data = sample_out_data;

    if (edge_rst_n !== 1'b1 && !reset_active) begin
      reset_active = 1;
      reset_fall_edge = edge_count;
      reset_rise_edge = -1;
      fall_packet = next_packet;
      fall_beat = next_beat;
      if (is_ready_reset && segment >= 0 && (edge_in_valid !== 1'b0 || edge_in_ready !== 1'b1))
        fail($sformatf("rst_n fell with in_valid %b and in_ready %b, not with the input stage idle",
                       edge_in_valid, edge_in_ready));
    end else if (edge_rst_n === 1'b1 && reset_active && reset_rise_edge < 0) begin
      reset_rise_edge = edge_count;
    end

    in_fire = reset_acted && edge_in_valid === 1'b1 && edge_in_ready === 1'b1;
    out_fire = reset_acted && edge_out_valid === 1'b1 && edge_out_ready === 1'b1;
    if (in_fire) accept_packet();
    if (out_fire) take_beat();

    if (is_ready_reset && edge_count == reopen_edge) begin
      if (!in_fire)
        fail($sformatf("no input transfer at edge %0d, R + 4 (rst_n sampled high at edge %0d), in_valid %b, in_ready %b",
                       edge_count, reset_rise_edge, edge_in_valid, edge_in_ready));
      reopen_count++;
    end

    if (idle_state != 1 && edge_count - last_progress_edge > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no transfer for %0d cycles, waiting for %s, expected %016h",
                     WATCHDOG_CYCLES, beat_context(next_beat), beats[next_beat]));
    if (edge_count > cycle_budget)
      fail($sformatf("the run exceeded its budget of %0d cycles", cycle_budget));
  endtask

  // the falling edge, with the values the last edge produced
  // outputs are sampled and inputs driven here, never at a rising edge, to stay clear of races
  // with the gated clocks of the block in zero-delay simulation
  task automatic after_edge();
    bit closed;
    sample_in_ready = in_ready;
    sample_out_valid = out_valid;
    sample_out_data = out_data;
    sample_scan_out = scan_out;

    closed = reset_active && edge_count >= reset_fall_edge + 2;
    if (closed) begin
      if (edge_count == reset_fall_edge + 2) enter_segment();
      if (reset_rise_edge < 0 || edge_count <= reset_rise_edge + 2) begin
        if (sample_in_ready !== 1'b0 || sample_out_valid !== 1'b0)
          fail($sformatf("in_ready %b, out_valid %b after edge %0d of a reset (rst_n sampled low at edge %0d, high at %0d)",
                         sample_in_ready, sample_out_valid, edge_count, reset_fall_edge, reset_rise_edge));
      end else begin
        if (reset_count > 0 && reset_rise_edge - reset_fall_edge == 3) minimum_reset_seen = 1;
        if (reset_count > 0 && reset_rise_edge - reset_fall_edge > 3) long_reset_seen = 1;
        if (is_ready_reset && reset_count > 0 && reset_rise_edge - reset_fall_edge != 3)
          fail($sformatf("rst_n sampled low at %0d edges, not the minimum of three", reset_rise_edge - reset_fall_edge));
        if (is_ready_reset) reopen_edge = reset_rise_edge + 4;
        reset_active = 0;
        reset_pending = 0;
        last_progress_edge = edge_count;
      end
    end

    if (!reset_acted) return;

    if ($isunknown(sample_in_ready) || $isunknown(sample_out_valid))
      fail($sformatf("in_ready %b, out_valid %b unknown after reset", sample_in_ready, sample_out_valid));
    if (sample_out_valid === 1'b1 && ($isunknown(sample_out_data) || sample_out_data[63:62] == 2'd0))
      fail($sformatf("out_valid with beat %016h of kind 0 or unknown, next expected %s %016h",
                     sample_out_data, beat_context(next_beat), beats[next_beat]));
    if (!closed && edge_out_valid === 1'b1 && edge_out_ready !== 1'b1 &&
        (sample_out_valid !== 1'b1 || sample_out_data !== edge_out_data))
      fail($sformatf("out_valid %b, out_data %016h changed from %016h without a transfer",
                     sample_out_valid, sample_out_data, edge_out_data));
    if (sample_scan_out !== 8'h00)
      fail($sformatf("scan_out %02h in functional mode", sample_scan_out));

    if (sample_out_valid === 1'b1 && (edge_out_valid !== 1'b1 || out_fire) && next_beat < MAX_BEATS)
      appear_edge[next_beat] = edge_count;

    if (is_idle) begin
      if (idle_state == 0 && next_packet == idle_packet && next_beat == packet_beat_start[idle_packet]) begin
        idle_state = 1;
        idle_end = edge_count + IDLE_CYCLES;
      end
      if (idle_state == 1) begin
        if (sample_out_valid !== 1'b0) fail($sformatf("beat %016h during the idle stretch", sample_out_data));
        if (edge_count >= idle_end) begin
          idle_state = 2;
          last_progress_edge = edge_count;
        end
      end
    end
  endtask

  task automatic drive();
    if (in_valid !== 1'b1 || in_fire) begin
      if (may_offer()) begin
        in_valid = 1'b1;
        in_data = packets[next_packet];
      end else begin
        in_valid = 1'b0;
        if (scrambles_idle_data)
          for (int word = 0; word < 8; word++) in_data[32 * word +: 32] = next_random();
      end
    end

    if (is_reset) consider_cut();
    if (is_ready_reset) consider_ready_cut();
    if (is_flood_window) consider_tail_cut();

    if (segment < 0) out_ready = 1'b1;
    else if (hold_output) out_ready = 1'b0;
    else if (is_backpressure) out_ready = backpressure_ready();
    else if (is_ready_reset) out_ready = (next_random() % 4) != 0;
    else out_ready = 1'b1;

    if (!draining && segment == segment_total - 1 && !reset_active && next_packet == packet_total &&
        next_beat == beat_total && (!is_idle || idle_state == 2)) begin
      draining = 1;
      drain_end = edge_count + DRAIN_CYCLES;
    end
  endtask

  // sustained cycles between first beats over the longest run of consecutive records of one kind
  function automatic int event_cycles(bit scatter, output int records);
    int best_first, best_count, run_first, run_count, beat;
    best_first = 0;
    best_count = 0;
    run_count = 0;
    run_first = 0;
    beat = 0;
    while (beat < beat_total) begin
      if (beats[beat][63:62] == 2'd1 && beats[beat][48] == 1'b0 && beats[beat][50] == scatter) begin
        if (run_count == 0) run_first = beat;
        run_count++;
        if (run_count > best_count) begin
          best_count = run_count;
          best_first = run_first;
        end
        beat += 2;
      end else begin
        run_count = 0;
        beat += beats[beat][63:62] == 2'd1 ? 2 : 1;
      end
    end
    records = best_count;
    if (best_count < 2) return -1;
    return (transfer_edge[best_first + 2 * (best_count - 1)] - transfer_edge[best_first] + best_count - 2) /
           (best_count - 1);
  endfunction

  task automatic check_figure(string name, int value, int limit);
    if (failed) return;
    $display("FIGURE %s %0d", name, value);
    if (value > limit) fail($sformatf("%s %0d is over its limit of %0d", name, value, limit));
  endtask

  task automatic finish_run();
    int cycles, records, single_latency, double_latency, latency, beat;

    $display("run %s: %0d packets and %0d beats in %0d segments, %0d cycles, %0d resets",
             test_name, packet_total, beat_total, segment_total, edge_count, reset_count);

    if (is_workload) begin
      cycles = event_cycles(0, records);
      $display("single-crystal run of %0d records", records);
      if (records < MIN_MEASURED_RECORDS) fail("too few consecutive single-crystal records to measure");
      check_figure("single_event_cycles", cycles, SINGLE_EVENT_LIMIT);
    end

    if (is_double) begin
      cycles = event_cycles(1, records);
      $display("two-crystal run of %0d records", records);
      if (records < MIN_MEASURED_RECORDS) fail("too few consecutive two-crystal records to measure");
      check_figure("double_event_cycles", cycles, DOUBLE_EVENT_LIMIT);
    end

    if (is_latency) begin
      single_latency = -1;
      double_latency = -1;
      for (int p = 0; p < packet_total; p++) begin
        beat = packet_beat_start[p];
        if (packet_type(p) == 4'd1 && beats[beat][48] == 1'b0) begin
          latency = appear_edge[beat] - accept_edge[p];
          if (beats[beat][50] && latency > double_latency) double_latency = latency;
          if (!beats[beat][50] && latency > single_latency) single_latency = latency;
        end
      end
      if (single_latency < 0 || double_latency < 0) fail("the latency run lacks single-crystal or two-crystal events");
      check_figure("single_latency_cycles", single_latency, SINGLE_LATENCY_LIMIT);
      check_figure("double_latency_cycles", double_latency, DOUBLE_LATENCY_LIMIT);
    end

    if (is_backpressure && !failed) begin
      $display("in_ready fell %0d times with out_ready held low", stalls_seen);
      if (stalls_seen == 0) fail("in_ready never fell while out_ready was held low");
    end

    if (is_reset) begin
      if (!cut_record_seen) fail("no reset between the two beats of a record");
      if (!cut_writes_seen) fail("no reset during table or flood writes");
      if (!minimum_reset_seen || !long_reset_seen) fail("resets did not cover both the minimum and a longer length");
    end

    if (is_flood_window) begin
      if (busy_resets != reset_count) fail("a reset came with no records due");
      if (!minimum_reset_seen || !long_reset_seen) fail("resets did not cover both the minimum and a longer length");
    end

    if (is_ready_reset) begin
      $display("%0d of %0d releases took a packet at R + 4", reopen_count, reset_count + 1);
      if (reopen_count != reset_count + 1) fail("a release without a packet taken at R + 4");
      if (!busy_reset_seen) fail("no reset came with records or responses due");
    end

    if (failed) return;
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : clock
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.14;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin : main
    random_state = 32'h2545f491;
    failed = 0;
    edge_count = 0;
    segment = -1;
    next_packet = 0;
    next_beat = 0;
    last_kind = 0;
    last_progress_edge = 0;
    last_event_accept = -1;
    draining = 0;
    drain_end = 0;
    reset_active = 0;
    reset_pending = 1;
    reset_acted = 0;
    reset_fall_edge = 0;
    reset_rise_edge = -1;
    fall_packet = 0;
    fall_beat = 0;
    reset_count = 0;
    reset_pre_edges = 1;
    reset_low_edges = 3;
    reset_fall_delay = 1.0;
    reset_rise_delay = 1.0;
    cut_mode = CUT_TRAFFIC;
    cut_trigger_packet = 0;
    cut_armed = 0;
    hold_output = 0;
    cut_record_seen = 0;
    cut_writes_seen = 0;
    minimum_reset_seen = 0;
    long_reset_seen = 0;
    first_record_beat = 0;
    ready_samples = 0;
    reopen_edge = -1;
    reopen_count = 0;
    busy_reset_seen = 0;
    tail_start = 0;
    busy_resets = 0;
    idle_packet = -1;
    idle_state = 0;
    idle_end = 0;
    stall_low = 1;
    stall_in_ready_low = 0;
    stall_cycles = 0;
    release_cycles = 0;
    stalls_seen = 0;
    in_fire = 0;
    out_fire = 0;
    sample_in_ready = 1'b0;
    sample_out_valid = 1'b0;
    sample_out_data = '0;
    sample_scan_out = '0;
    edge_out_valid = 1'b0;
    edge_out_data = '0;
    foreach (accept_edge[i]) accept_edge[i] = 0;
    foreach (appear_edge[i]) appear_edge[i] = 0;
    foreach (transfer_edge[i]) transfer_edge[i] = 0;

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;

    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
    is_workload = test_name == "workload";
    is_idle = test_name == "idle";
    is_quarter = test_name == "quarter";
    is_latency = test_name == "latency";
    is_double = test_name == "double";
    is_backpressure = test_name == "backpressure";
    is_reset = test_name == "reset";
    is_ready_reset = test_name == "ready_reset";
    is_flood_window = test_name == "flood_window";
    scrambles_idle_data = is_quarter || is_latency;
    if (!(is_workload || is_idle || is_quarter || is_latency || is_double || is_backpressure || is_reset ||
          is_ready_reset || is_flood_window ||
          test_name == "config" || test_name == "flood" || test_name == "directed"))
      fail({"unknown run ", test_name});

    load_cases();
    if (!is_reset && !is_ready_reset && !is_flood_window && segment_total != 1)
      fail($sformatf("run %s has %0d segments", test_name, segment_total));
    if (is_flood_window && segment_total < 3) fail("the flood_window run needs at least three segments");
    if (is_ready_reset && segment_total < 2) fail("the ready_reset run needs at least two segments");
    if (is_reset && segment_total < 3) fail("the reset run needs at least three segments");
    if (is_idle && !failed) begin
      for (int p = 0; p < packet_total; p++) if (packet_type(p) == 4'd1) idle_packet = p + 1;
      if (idle_packet < 0) fail("the idle run has no events");
    end
    cycle_budget = 40000 + 300 * packet_total + (is_idle ? IDLE_CYCLES : 0);
    if (!failed) $display("run %s: %0d packets, %0d beats, %0d segments, clock period %0.3f ns",
             test_name, packet_total, beat_total, segment_total, period_ns);

    @(negedge clk);
    forever begin
      @(posedge clk);
      at_edge();
      @(negedge clk);
      after_edge();
      drive();
      if (draining && edge_count >= drain_end) finish_run();
    end
  end

endmodule

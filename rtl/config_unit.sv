module config_unit
  import crystal_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,

  input  logic config_valid,
  output logic config_ready,
  input  logic [255:0] config_packet,

  input  logic datapath_idle,
  input  logic credit_available,
  output logic credit_take,

  output logic [3:0][11:0] scatter_threshold,
  output logic [3:0][7:0] doi_threshold,
  output logic [3:0][15:0] window_low,
  output logic [3:0][15:0] window_high,
  output logic [3:0] flood_window,

  output logic table_request,
  output logic table_write,
  output logic [1:0] table_select,
  output logic [7:0] table_address,
  output logic [63:0] table_write_data,
  input  logic [255:0] table_read_data,

  output logic [3:0] flood_access_valid,
  output logic flood_access_write,
  output logic [7:0] flood_access_word,
  output logic [63:0] flood_access_data,
  input  logic [3:0] flood_access_done,
  input  logic [3:0][63:0] flood_access_read_data,

  output logic response_valid,
  output logic [63:0] response_data,

  output logic busy
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    ACCESS = 2'd1,
    WAIT = 2'd2,
    RESPOND = 2'd3
  } state_t;

  state_t state;
  logic drained;
  logic start;
  logic issuing;
  logic last_access;
  logic complete;
  logic [1:0] pending;
  logic [2:0] table_pipe;
  state_t state_next;
  logic drained_next;
  logic [1:0] pending_next;
  logic [2:0] table_pipe_next;
  logic control_load;
  logic control_clk;
  logic [7:0] counter;
  logic counter_load;
  logic counter_clk;
  logic held_clk;
  logic [7:0] held_word;
  logic [63:0] held_data;

  logic [3:0] packet_type;
  logic [3:0] operation;
  logic [7:0] tag;
  logic [1:0] block;
  logic [1:0] ram;
  logic half;
  logic [7:0] word;
  logic [63:0] data;

  logic [1:0] status;
  logic executable;
  logic register_write;
  logic table_operation;
  logic flood_operation;
  logic flood_clear;
  logic register_load;

  logic [31:0] register_value;
  logic [63:0] table_word;
  logic [63:0] flood_word;
  logic [31:0] read_value;

  logic [3:0] threshold_load;
  logic [3:0] window_load;
  logic [3:0] threshold_clk;
  logic [3:0] window_clk;

  // packet fields
  assign packet_type = config_packet[255:252];
  assign operation = config_packet[251:248];
  assign tag = config_packet[247:240];
  assign block = config_packet[239:238];
  assign ram = config_packet[237:236];
  assign half = config_packet[235];
  assign word = config_packet[231:224];
  assign data = config_packet[63:0];

  // status and decode
  always_comb begin
    if (packet_type != 4'd2) begin
      status = 2'd1;
    end else if (operation > 4'd6) begin
      status = 2'd2;
    end else if ((operation < 4'd2) && (word > 8'd1)) begin
      status = 2'd3;
    end else begin
      status = 2'd0;
    end
  end

  assign executable = status == 2'd0;
  assign register_write = executable & (operation == 4'd0);
  assign table_operation = executable & ((operation == 4'd2) | (operation == 4'd3));
  assign flood_operation = executable & (operation >= 4'd4);
  assign flood_clear = operation == 4'd6;

  // sequencing
  assign start = (state == IDLE) & config_valid & drained & credit_available;
  assign issuing = state == ACCESS;
  assign last_access = !flood_clear | (counter == 8'd255);
  assign complete = table_pipe[2] | (|flood_access_done);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = (table_operation | flood_operation) ? ACCESS : RESPOND;
        end
      end
      ACCESS: begin
        if (last_access) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (pending == 2'd0) begin
          state_next = RESPOND;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign drained_next = (state == IDLE) & config_valid & datapath_idle;
  assign pending_next = pending + 2'(issuing) - 2'(complete);
  assign table_pipe_next = {table_pipe[1:0], table_request};

  // control flops, clocked from an offered packet until its last access has completed
  assign control_load = config_valid | drained | (state != IDLE) | (|table_pipe) | (|flood_access_done) | !core_rst_n;

  clock_gate control_gate (.clk(clk), .enable(control_load), .scan_en(scan_en), .gated_clk(control_clk));

  always_ff @(posedge control_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      drained <= 1'b0;
      pending <= 2'd0;
      table_pipe <= 3'b000;
    end else begin
      state <= state_next;
      drained <= drained_next;
      pending <= pending_next;
      table_pipe <= table_pipe_next;
    end
  end

  control_hold: assert property (@(posedge clk) !control_load |->
    (core_rst_n ? {state_next, drained_next, pending_next, table_pipe_next} : 8'd0) ==
    {state, drained, pending, table_pipe});

  // word counter of a flood clear
  assign counter_load = start | issuing;

  clock_gate counter_gate (.clk(clk), .enable(counter_load), .scan_en(scan_en), .gated_clk(counter_clk));

  always_ff @(posedge counter_clk) begin
    counter <= issuing ? counter + 8'd1 : 8'd0;
  end

  // The write data and address are copied when the packet starts, so that
  // the input register does not fan out to the eight SRAMs across the die.
  clock_gate held_gate (.clk(clk), .enable(start), .scan_en(scan_en), .gated_clk(held_clk));

  always_ff @(posedge held_clk) begin
    held_word <= word;
    held_data <= data;
  end

  assign credit_take = start;
  assign busy = state != IDLE;

  // memory access
  assign table_request = issuing & table_operation;
  assign table_write = operation == 4'd2;
  assign table_select = ram;
  assign table_address = held_word;
  assign table_write_data = held_data;

  for (genvar b = 0; b < 4; b++) begin : flood_select
    assign flood_access_valid[b] = issuing & flood_operation & (block == 2'(b));
  end

  assign flood_access_write = operation != 4'd5;
  assign flood_access_word = flood_clear ? counter : held_word;
  assign flood_access_data = flood_clear ? 64'd0 : held_data;

  // block registers
  assign register_load = (state == RESPOND) & register_write;

  for (genvar b = 0; b < 4; b++) begin : registers
    logic [11:0] scatter;
    logic [7:0] doi;
    logic flood;
    logic [15:0] low;
    logic [15:0] high;

    assign threshold_load[b] = (register_load & (block == 2'(b)) & !word[0]) | !core_rst_n;
    assign window_load[b] = (register_load & (block == 2'(b)) & word[0]) | !core_rst_n;

    clock_gate threshold_gate (.clk(clk), .enable(threshold_load[b]), .scan_en(scan_en), .gated_clk(threshold_clk[b]));
    clock_gate window_gate (.clk(clk), .enable(window_load[b]), .scan_en(scan_en), .gated_clk(window_clk[b]));

    always_ff @(posedge threshold_clk[b]) begin
      if (!core_rst_n) begin
        scatter <= 12'hFFF;
        doi <= 8'h80;
        flood <= 1'b0;
      end else begin
        scatter <= held_data[11:0];
        doi <= held_data[23:16];
        flood <= held_data[31];
      end
    end

    always_ff @(posedge window_clk[b]) begin
      if (!core_rst_n) begin
        low <= 16'h0000;
        high <= 16'hFFFF;
      end else begin
        low <= held_data[15:0];
        high <= held_data[31:16];
      end
    end

    assign scatter_threshold[b] = scatter;
    assign doi_threshold[b] = doi;
    assign flood_window[b] = flood;
    assign window_low[b] = low;
    assign window_high[b] = high;
  end

  // response
  assign register_value = word[0] ? {window_high[block], window_low[block]} :
                          {flood_window[block], 7'd0, doi_threshold[block], 4'd0, scatter_threshold[block]};
  assign table_word = table_read_data[64 * ram +: 64];
  assign flood_word = flood_access_read_data[block];

  always_comb begin
    case (operation)
      4'd1: read_value = register_value;
      4'd3: read_value = half ? table_word[63:32] : table_word[31:0];
      4'd5: read_value = half ? flood_word[63:32] : flood_word[31:0];
      default: read_value = 32'd0;
    endcase
    if (!executable) begin
      read_value = 32'd0;
    end
  end

  assign response_valid = state == RESPOND;
  assign config_ready = state == RESPOND;
  assign response_data = {KIND_RESPONSE, status, operation, tag, block, ram, half, 3'd0, word, read_value};

endmodule

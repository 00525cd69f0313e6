module crystal_processor
  import crystal_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic in_valid,
  output logic in_ready,
  input  logic [255:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data
);

  logic port_rst_n;
  logic core_rst_n;

  logic event_valid;
  logic event_ready;
  logic [1:0] event_block;
  logic [39:0] event_timestamp;
  logic [191:0] event_energy;
  logic config_valid;
  logic config_ready;
  logic [255:0] config_packet;

  logic [3:0][11:0] scatter_threshold;
  logic [3:0][7:0] doi_threshold;
  logic [3:0][15:0] window_low;
  logic [3:0][15:0] window_high;
  logic [3:0] flood_window;

  logic anger_valid;
  logic anger_ready;
  logic [1:0] anger_block;
  logic [191:0] anger_energy;
  logic [15:0] anger_sum;
  logic increment_valid;
  logic [1:0] increment_block;
  logic [4:0] increment_x;
  logic [4:0] increment_y;

  logic front_descriptor_valid;
  logic front_descriptor_ready;
  event_descriptor_t front_descriptor;
  logic engine_descriptor_valid;
  logic engine_descriptor_ready;
  event_descriptor_t engine_descriptor;

  logic credit_available_record;
  logic credit_available_response;
  logic credit_take_record;
  logic credit_take_response;

  logic engine_table_request;
  logic [7:0] engine_table_address;
  logic config_table_request;
  logic config_table_write;
  logic [1:0] config_table_select;
  logic [7:0] config_table_address;
  logic [63:0] config_table_write_data;
  logic [3:0] table_request;
  logic table_write;
  logic [7:0] table_address;
  logic [3:0][63:0] table_read_data;

  logic result_valid;
  logic [1:0] result_block;
  logic [39:0] result_timestamp;
  logic result_zero;
  logic result_scatter;
  logic result_window;
  logic [15:0] result_energy;
  logic [15:0] result_energy1;
  logic [15:0] result_energy2;
  logic [7:0] result_peak1;
  logic [7:0] result_peak2;
  logic [5:0] result_crystal1;
  logic [7:0] result_offset1;
  logic [7:0] result_slope1;
  logic [5:0] result_crystal2;
  logic [7:0] result_offset2;
  logic [7:0] result_slope2;

  logic record_valid;
  logic [63:0] record_first;
  logic [63:0] record_second;
  logic response_valid;
  logic [63:0] response_data;

  logic [3:0] flood_access_valid;
  logic flood_access_write;
  logic [7:0] flood_access_word;
  logic [63:0] flood_access_data;
  logic [3:0] flood_access_done;
  logic [3:0][63:0] flood_access_read_data;
  logic [3:0] flood_increment_valid;
  logic [3:0] flood_request;
  logic [3:0] flood_write;
  logic [3:0][7:0] flood_address;
  logic [3:0][63:0] flood_write_data;
  logic [3:0][63:0] flood_write_mask;
  logic [3:0][63:0] flood_read_data;

  logic front_end_busy;
  logic anger_busy;
  logic event_queue_busy;
  logic engine_busy;
  logic result_busy;
  logic [3:0] flood_busy;
  logic datapath_idle;

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  reset_sync reset_synchronizer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .port_rst_n(port_rst_n),
    .core_rst_n(core_rst_n)
  );

  input_stage input_stage (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_block(event_block),
    .event_timestamp(event_timestamp),
    .event_energy(event_energy),
    .config_valid(config_valid),
    .config_ready(config_ready),
    .config_packet(config_packet)
  );

  front_end front_end (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_block(event_block),
    .event_timestamp(event_timestamp),
    .event_energy(event_energy),
    .scatter_threshold(scatter_threshold),
    .doi_threshold(doi_threshold),
    .window_low(window_low),
    .window_high(window_high),
    .anger_valid(anger_valid),
    .anger_ready(anger_ready),
    .anger_block(anger_block),
    .anger_energy(anger_energy),
    .anger_sum(anger_sum),
    .descriptor_valid(front_descriptor_valid),
    .descriptor_ready(front_descriptor_ready),
    .descriptor(front_descriptor),
    .busy(front_end_busy)
  );

  anger_unit anger_unit (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .anger_valid(anger_valid),
    .anger_ready(anger_ready),
    .anger_block(anger_block),
    .anger_energy(anger_energy),
    .anger_sum(anger_sum),
    .window_low(window_low),
    .window_high(window_high),
    .flood_window(flood_window),
    .increment_valid(increment_valid),
    .increment_block(increment_block),
    .increment_x(increment_x),
    .increment_y(increment_y),
    .busy(anger_busy)
  );

  event_queue event_queue (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .push_valid(front_descriptor_valid),
    .push_ready(front_descriptor_ready),
    .push_descriptor(front_descriptor),
    .pop_valid(engine_descriptor_valid),
    .pop_ready(engine_descriptor_ready),
    .pop_descriptor(engine_descriptor),
    .busy(event_queue_busy)
  );

  likelihood_engine #(
    .LANES(LANES)
  ) likelihood_engine (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .descriptor_valid(engine_descriptor_valid),
    .descriptor_ready(engine_descriptor_ready),
    .descriptor(engine_descriptor),
    .credit_available(credit_available_record),
    .credit_take(credit_take_record),
    .table_request(engine_table_request),
    .table_address(engine_table_address),
    .table_read_data(table_read_data),
    .result_valid(result_valid),
    .result_block(result_block),
    .result_timestamp(result_timestamp),
    .result_zero(result_zero),
    .result_scatter(result_scatter),
    .result_window(result_window),
    .result_energy(result_energy),
    .result_energy1(result_energy1),
    .result_energy2(result_energy2),
    .result_peak1(result_peak1),
    .result_peak2(result_peak2),
    .result_crystal1(result_crystal1),
    .result_offset1(result_offset1),
    .result_slope1(result_slope1),
    .result_crystal2(result_crystal2),
    .result_offset2(result_offset2),
    .result_slope2(result_slope2),
    .busy(engine_busy)
  );

  result_stage result_stage (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_block(result_block),
    .result_timestamp(result_timestamp),
    .result_zero(result_zero),
    .result_scatter(result_scatter),
    .result_window(result_window),
    .result_energy(result_energy),
    .result_energy1(result_energy1),
    .result_energy2(result_energy2),
    .result_peak1(result_peak1),
    .result_peak2(result_peak2),
    .result_crystal1(result_crystal1),
    .result_offset1(result_offset1),
    .result_slope1(result_slope1),
    .result_crystal2(result_crystal2),
    .result_offset2(result_offset2),
    .result_slope2(result_slope2),
    .record_valid(record_valid),
    .record_first(record_first),
    .record_second(record_second),
    .busy(result_busy)
  );

  output_queue output_queue (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_first(record_first),
    .record_second(record_second),
    .response_valid(response_valid),
    .response_data(response_data),
    .credit_take_record(credit_take_record),
    .credit_take_response(credit_take_response),
    .credit_available_record(credit_available_record),
    .credit_available_response(credit_available_response),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .busy()
  );

  // every unit between the input register and the output queue
  assign datapath_idle = !(front_end_busy | anger_busy | event_queue_busy | engine_busy | result_busy | (|flood_busy));

  config_unit config_unit (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .config_valid(config_valid),
    .config_ready(config_ready),
    .config_packet(config_packet),
    .datapath_idle(datapath_idle),
    .credit_available(credit_available_response),
    .credit_take(credit_take_response),
    .scatter_threshold(scatter_threshold),
    .doi_threshold(doi_threshold),
    .window_low(window_low),
    .window_high(window_high),
    .flood_window(flood_window),
    .table_request(config_table_request),
    .table_write(config_table_write),
    .table_select(config_table_select),
    .table_address(config_table_address),
    .table_write_data(config_table_write_data),
    .table_read_data(table_read_data),
    .flood_access_valid(flood_access_valid),
    .flood_access_write(flood_access_write),
    .flood_access_word(flood_access_word),
    .flood_access_data(flood_access_data),
    .flood_access_done(flood_access_done),
    .flood_access_read_data(flood_access_read_data),
    .response_valid(response_valid),
    .response_data(response_data),
    .busy()
  );

  // table memories, read together by the engine, singly by the configuration unit
  for (genvar r = 0; r < 4; r++) begin : table_port
    assign table_request[r] = engine_table_request | (config_table_request & (config_table_select == 2'(r)));
  end

  assign table_write = config_table_request & config_table_write;
  assign table_address = config_table_request ? config_table_address : engine_table_address;

  sram_256x64 table_ram0 (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .request(table_request[0]),
    .write(table_write),
    .address(table_address),
    .write_data(config_table_write_data),
    .write_mask({64{1'b1}}),
    .read_data(table_read_data[0])
  );

  sram_256x64 table_ram1 (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .request(table_request[1]),
    .write(table_write),
    .address(table_address),
    .write_data(config_table_write_data),
    .write_mask({64{1'b1}}),
    .read_data(table_read_data[1])
  );

  sram_256x64 table_ram2 (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .request(table_request[2]),
    .write(table_write),
    .address(table_address),
    .write_data(config_table_write_data),
    .write_mask({64{1'b1}}),
    .read_data(table_read_data[2])
  );

  sram_256x64 table_ram3 (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .request(table_request[3]),
    .write(table_write),
    .address(table_address),
    .write_data(config_table_write_data),
    .write_mask({64{1'b1}}),
    .read_data(table_read_data[3])
  );

  // flood maps, one unit and one memory per block
  for (genvar b = 0; b < 4; b++) begin : flood_select
    assign flood_increment_valid[b] = increment_valid & (increment_block == 2'(b));
  end

  flood_unit flood_unit0 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .increment_valid(flood_increment_valid[0]),
    .increment_x(increment_x),
    .increment_y(increment_y),
    .access_valid(flood_access_valid[0]),
    .access_write(flood_access_write),
    .access_word(flood_access_word),
    .access_data(flood_access_data),
    .access_done(flood_access_done[0]),
    .access_read_data(flood_access_read_data[0]),
    .sram_request(flood_request[0]),
    .sram_write(flood_write[0]),
    .sram_address(flood_address[0]),
    .sram_write_data(flood_write_data[0]),
    .sram_write_mask(flood_write_mask[0]),
    .sram_read_data(flood_read_data[0]),
    .busy(flood_busy[0])
  );

  flood_unit flood_unit1 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .increment_valid(flood_increment_valid[1]),
    .increment_x(increment_x),
    .increment_y(increment_y),
    .access_valid(flood_access_valid[1]),
    .access_write(flood_access_write),
    .access_word(flood_access_word),
    .access_data(flood_access_data),
    .access_done(flood_access_done[1]),
    .access_read_data(flood_access_read_data[1]),
    .sram_request(flood_request[1]),
    .sram_write(flood_write[1]),
    .sram_address(flood_address[1]),
    .sram_write_data(flood_write_data[1]),
    .sram_write_mask(flood_write_mask[1]),
    .sram_read_data(flood_read_data[1]),
    .busy(flood_busy[1])
  );

  flood_unit flood_unit2 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .increment_valid(flood_increment_valid[2]),
    .increment_x(increment_x),
    .increment_y(increment_y),
    .access_valid(flood_access_valid[2]),
    .access_write(flood_access_write),
    .access_word(flood_access_word),
    .access_data(flood_access_data),
    .access_done(flood_access_done[2]),
    .access_read_data(flood_access_read_data[2]),
    .sram_request(flood_request[2]),
    .sram_write(flood_write[2]),
    .sram_address(flood_address[2]),
    .sram_write_data(flood_write_data[2]),
    .sram_write_mask(flood_write_mask[2]),
    .sram_read_data(flood_read_data[2]),
    .busy(flood_busy[2])
  );

  flood_unit flood_unit3 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .increment_valid(flood_increment_valid[3]),
    .increment_x(increment_x),
    .increment_y(increment_y),
    .access_valid(flood_access_valid[3]),
    .access_write(flood_access_write),
    .access_word(flood_access_word),
    .access_data(flood_access_data),
    .access_done(flood_access_done[3]),
    .access_read_data(flood_access_read_data[3]),
    .sram_request(flood_request[3]),
    .sram_write(flood_write[3]),
    .sram_address(flood_address[3]),
    .sram_write_data(flood_write_data[3]),
    .sram_write_mask(flood_write_mask[3]),
    .sram_read_data(flood_read_data[3]),
    .busy(flood_busy[3])
  );

  sram_256x64 flood_ram0 (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .request(flood_request[0]),
    .write(flood_write[0]),
    .address(flood_address[0]),
    .write_data(flood_write_data[0]),
    .write_mask(flood_write_mask[0]),
    .read_data(flood_read_data[0])
  );

  sram_256x64 flood_ram1 (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .request(flood_request[1]),
    .write(flood_write[1]),
    .address(flood_address[1]),
    .write_data(flood_write_data[1]),
    .write_mask(flood_write_mask[1]),
    .read_data(flood_read_data[1])
  );

  sram_256x64 flood_ram2 (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .request(flood_request[2]),
    .write(flood_write[2]),
    .address(flood_address[2]),
    .write_data(flood_write_data[2]),
    .write_mask(flood_write_mask[2]),
    .read_data(flood_read_data[2])
  );

  sram_256x64 flood_ram3 (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .request(flood_request[3]),
    .write(flood_write[3]),
    .address(flood_address[3]),
    .write_data(flood_write_data[3]),
    .write_mask(flood_write_mask[3]),
    .read_data(flood_read_data[3])
  );

endmodule

package crystal_pkg;

  localparam int CHANNELS = 16;
  localparam int BLOCKS = 4;
  localparam int OUTPUT_BEATS = 8;

  typedef enum logic [1:0] {
    KIND_NONE = 2'd0,
    KIND_FIRST = 2'd1,
    KIND_SECOND = 2'd2,
    KIND_RESPONSE = 2'd3
  } beat_kind_t;

  // one event between the front end and the likelihood engine
  typedef struct packed {
    logic [1:0] block;
    logic [39:0] timestamp;
    logic zero;
    logic scatter;
    logic window;
    logic [15:0] energy;
    logic [15:0] energy1;
    logic [15:0] energy2;
    logic class1;
    logic class2;
    logic [7:0] peak1;
    logic [7:0] peak2;
    logic [CHANNELS-1:0][7:0] mantissa1;
    logic [CHANNELS-1:0][7:0] mantissa2;
  } event_descriptor_t;

endpackage

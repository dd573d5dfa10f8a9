package wtts_pkg;

  // sizes
  localparam int PORTS = 8;
  localparam int SOURCES = 9;
  localparam int HOST = 8;
  localparam int CELLS = 192;
  localparam int CELL_WORDS = 16;
  localparam int BANKS = 6;
  localparam int CELLS_PER_BANK = 32;
  localparam int FLOWS = 512;
  localparam int LEN_MIN = 60;
  localparam int LEN_MAX = 1514;
  localparam int FRAME_CELLS_MAX = 24;

  // traffic classes
  localparam logic [2:0] CLASS_BE = 3'd0;
  localparam logic [2:0] CLASS_RC_LOW = 3'd1;
  localparam logic [2:0] CLASS_RC_HIGH = 3'd2;
  localparam logic [2:0] CLASS_TT = 3'd3;
  localparam logic [2:0] CLASS_PCF = 3'd4;

  // host stream start codes
  localparam logic [7:0] HOST_RX_START = 8'hA5;
  localparam logic [7:0] HOST_TX_START = 8'h5A;

  // fixed latencies in core cycles, derived in the specification
  localparam int STAMP_LATENCY = 7;
  localparam int LAUNCH_DELAY = 40;
  localparam int WIRE_LATENCY = 8;
  localparam int SFD_LATENCY = 52;
  localparam int GUARD = 12;
  localparam int PREFETCH_LEAD = 64;
  localparam int BYTE_CYCLES = 6;

  // transparent clock units (2^-16 ns) per core cycle, 65536 * 40 / 3 rounded
  localparam logic [19:0] TC_PER_CYCLE = 20'd873813;

  // crossing FIFO words
  typedef struct packed {
    logic err;
    logic last;
    logic [1:0] nbytes;
    logic [31:0] data;
  } rx_word_t;

  typedef struct packed {
    logic first;
    logic last;
    logic [1:0] nbytes;
    logic [31:0] data;
  } tx_word_t;

  // policer verdict for one header
  typedef struct packed {
    logic accept;
    logic violation;
    logic [2:0] class_code;
    logic [8:0] mask;
    logic [8:0] flow;
    logic [3:0] window;
  } verdict_t;

  // a stored frame
  typedef struct packed {
    logic [2:0] class_code;
    logic [3:0] port;
    logic [8:0] flow;
    logic [8:0] mask;
    logic [7:0] head;
    logic [10:0] len;
    logic [31:0] stamp;
    logic [3:0] window;
  } desc_t;

  // state engine operations
  localparam logic [1:0] ST_READ = 2'd0;
  localparam logic [1:0] ST_COMMIT_TT = 2'd1;
  localparam logic [1:0] ST_COMMIT_RC = 2'd2;

  function automatic logic [3:0] popcount9(input logic [8:0] value);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 9; i++) count = count + {3'd0, value[i]};
    return count;
  endfunction

  function automatic logic [4:0] cells_of(input logic [10:0] len);
    return 5'((len + 11'd63) >> 6);
  endfunction

endpackage

// Shared sizes, field positions and internal bus types of the tile
package cgra_pkg;

  // array size
  localparam int COLS          = 4;
  localparam int ROWS          = 2;
  localparam int NUM_PE        = ROWS * COLS;
  localparam int BANKS_PER_COL = 4;
  localparam int NUM_BANKS     = COLS * BANKS_PER_COL;
  localparam int NUM_SG        = 8;

  // scratchpad
  localparam int BANK_WORDS    = 256;
  localparam int BANK_ELEMS    = 2 * BANK_WORDS;
  localparam int QUANTUM       = 64;
  localparam int MIN_OPEN_THR  = QUANTUM + 1;
  localparam int DRAIN_MAX     = 28;

  // stream packet types, header bits [63:60]
  localparam logic [3:0] PKT_CONFIG = 4'h1;
  localparam logic [3:0] PKT_DESC   = 4'h2;
  localparam logic [3:0] PKT_DATA   = 4'h3;
  localparam logic [3:0] PKT_CTRL   = 4'h4;
  localparam logic [3:0] PKT_STATUS = 4'h5;

  // CTRL operations, header bits [59:56]
  localparam logic [3:0] CTRL_START  = 4'h0;
  localparam logic [3:0] CTRL_STOP   = 4'h1;
  localparam logic [3:0] CTRL_CLOSE  = 4'h2;
  localparam logic [3:0] CTRL_STATUS = 4'h3;
  localparam logic [3:0] CTRL_CLEAR  = 4'h4;

  // PE operations, entry bits [4:1]
  localparam logic [3:0] OP_ADD  = 4'd0;
  localparam logic [3:0] OP_SUB  = 4'd1;
  localparam logic [3:0] OP_AND  = 4'd2;
  localparam logic [3:0] OP_OR   = 4'd3;
  localparam logic [3:0] OP_XOR  = 4'd4;
  localparam logic [3:0] OP_SHL  = 4'd5;
  localparam logic [3:0] OP_SHRA = 4'd6;
  localparam logic [3:0] OP_MIN  = 4'd7;
  localparam logic [3:0] OP_MAX  = 4'd8;
  localparam logic [3:0] OP_CLT  = 4'd9;
  localparam logic [3:0] OP_CEQ  = 4'd10;
  localparam logic [3:0] OP_PASS = 4'd11;
  localparam logic [3:0] OP_MUL  = 4'd12;
  localparam logic [3:0] OP_MULH = 4'd13;
  localparam logic [3:0] OP_MAC  = 4'd14;

  // operand sources, entry bits [7:5] and [10:8]
  localparam logic [2:0] SRC_BANK = 3'd0;
  localparam logic [2:0] SRC_VERT = 3'd1;
  localparam logic [2:0] SRC_WEST = 3'd2;
  localparam logic [2:0] SRC_EAST = 3'd3;
  localparam logic [2:0] SRC_R0   = 3'd4;
  localparam logic [2:0] SRC_R1   = 3'd5;
  localparam logic [2:0] SRC_IMM  = 3'd6;
  localparam logic [2:0] SRC_ZERO = 3'd7;

  // output selects, two bits per output
  localparam logic [1:0] OUT_NONE   = 2'd0;
  localparam logic [1:0] OUT_RESULT = 2'd1;
  localparam logic [1:0] OUT_OPA    = 2'd2;

  // bank descriptor writer and reader codes
  localparam logic [1:0] PORT_HOST = 2'd0;
  localparam logic [1:0] PORT_TOP  = 2'd1;
  localparam logic [1:0] PORT_BOT  = 2'd2;
  localparam logic [1:0] PORT_NONE = 2'd3;

  // one token on a mesh link or a PE input; valid and ready travel beside it
  typedef struct packed {
    logic [15:0] data;
    logic [2:0]  id;
    logic        eoq;
    logic        last;
  } token_t;

  // PE result to a bank of its own column
  typedef struct packed {
    logic [15:0] data;
    logic [1:0]  bank;
    logic        steer;
    logic        cond;
    logic        eoq;
    logic        last;
  } bank_wr_t;

  // grant bus from the scheduler, equal latency to every column
  typedef struct packed {
    logic                 valid;
    logic [2:0]           id;
    logic [NUM_BANKS-1:0] in_mask;
    logic [NUM_BANKS-1:0] out_mask;
  } grant_t;

  // configuration bus along the strip
  localparam logic [1:0] CFG_CONFIG = 2'd0;
  localparam logic [1:0] CFG_DESC   = 2'd1;
  localparam logic [1:0] CFG_CLOSE  = 2'd2;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [63:0] data;
  } cfg_t;

  // host DATA words along the strip; words become visible at commit
  typedef struct packed {
    logic                 valid;
    logic [NUM_BANKS-1:0] mask;
    logic [31:0]          data;
    logic                 two;
    logic                 commit;
    logic                 close;
    logic                 abort;
  } host_wr_t;

  // drain command from out_engine to one bank
  typedef struct packed {
    logic       valid;
    logic [3:0] bank;
    logic [4:0] count;
  } drain_cmd_t;

endpackage

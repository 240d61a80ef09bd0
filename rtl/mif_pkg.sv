// Types and sizes shared by the units of Adrastea-MIF.
package mif_pkg;

  localparam int TAG_BITS = 7;   // buffer slot, 128 slots of 32 bytes
  localparam int ROW_BITS = 13;
  localparam int BURST_COL_BITS = 6;   // burst index in a row, column = 8 * index

  // COMMAND, CORE TO MEM
  typedef struct packed {
    logic                      write;
    logic [1:0]                bank;
    logic [ROW_BITS-1:0]       row;
    logic [BURST_COL_BITS-1:0] col;
    logic [TAG_BITS-1:0]       tag;
  } cmd_t;

  // COMPLETION, MEM TO CORE
  typedef struct packed {
    logic                write;
    logic [TAG_BITS-1:0] tag;
  } cpl_t;

  // APPLIED CONFIGURATION, MEM DOMAIN
  typedef struct packed {
    logic        cl3;
    logic [3:0]  trcd;
    logic [3:0]  trp;
    logic [4:0]  tras;
    logic [4:0]  trc;
    logic [3:0]  trrd;
    logic [3:0]  twr;
    logic [6:0]  trfc;
    logic [15:0] trefi;
    logic [15:0] init_wait;
  } mem_cfg_t;

  // APPLIED CONFIGURATION, CORE DOMAIN
  typedef struct packed {
    logic [6:0]                mbw;
    logic [5:0]                mbh;
    logic [3:0][ROW_BITS-1:0]  luma_base;
    logic [3:0][ROW_BITS-1:0]  chroma_base;
  } core_cfg_t;

  // RESET VALUES OF THE REGISTERS
  localparam mem_cfg_t MEM_CFG_RESET = '{
    cl3: 1'b1, trcd: 4'd3, trp: 4'd3, tras: 5'd7, trc: 5'd10, trrd: 4'd2, twr: 4'd2,
    trfc: 7'd10, trefi: 16'd750, init_wait: 16'd20000
  };

  localparam core_cfg_t CORE_CFG_RESET = '{
    mbw: 7'd80, mbh: 6'd45,
    luma_base: {13'd768, 13'd512, 13'd256, 13'd0},
    chroma_base: {13'd896, 13'd640, 13'd384, 13'd128}
  };

endpackage

// Reference model of the registers, the address map and the search window.
package mif_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL     = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam logic [11:0] ADDR_DROPPED  = 12'h008;
  localparam logic [11:0] ADDR_TIMING0  = 12'h010;
  localparam logic [11:0] ADDR_TIMING1  = 12'h014;
  localparam logic [11:0] ADDR_INIT     = 12'h018;
  localparam logic [11:0] ADDR_FRAME    = 12'h01C;
  localparam logic [11:0] ADDR_LUMA     = 12'h020;
  localparam logic [11:0] ADDR_CHROMA   = 12'h030;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [31:0] MASK_TIMING0 = 32'h3FFF_FFF1;
  localparam logic [31:0] MASK_TIMING1 = 32'hFFFF_007F;
  localparam logic [31:0] MASK_INIT    = 32'h0000_FFFF;
  localparam logic [31:0] MASK_FRAME   = 32'h0000_3F7F;
  localparam logic [31:0] MASK_BASE    = 32'h0000_1FFF;

  typedef struct packed {
    logic [31:0]      timing0;
    logic [31:0]      timing1;
    logic [31:0]      init;
    logic [31:0]      frame;
    logic [3:0][31:0] luma;
    logic [3:0][31:0] chroma;
  } reg_set_t;

  function automatic logic [31:0] make_timing0(int cl, int trcd, int trp, int tras, int trc, int trrd, int twr);
    logic [31:0] value;
    value = '0;
    value[0] = (cl == 3);
    value[7:4] = 4'(trcd);
    value[11:8] = 4'(trp);
    value[16:12] = 5'(tras);
    value[21:17] = 5'(trc);
    value[25:22] = 4'(trrd);
    value[29:26] = 4'(twr);
    return value;
  endfunction

  function automatic logic [31:0] make_timing1(int trfc, int trefi);
    logic [31:0] value;
    value = '0;
    value[6:0] = 7'(trfc);
    value[31:16] = 16'(trefi);
    return value;
  endfunction

  function automatic logic [31:0] make_frame(int mbw, int mbh);
    logic [31:0] value;
    value = '0;
    value[6:0] = 7'(mbw);
    value[13:8] = 6'(mbh);
    return value;
  endfunction

  function automatic reg_set_t reset_regs();
    reg_set_t r;
    r.timing0 = make_timing0(3, 3, 3, 7, 10, 2, 2);
    r.timing1 = make_timing1(10, 750);
    r.init = 32'd20000;
    r.frame = make_frame(80, 45);
    for (int f = 0; f < 4; f++) begin
      r.luma[f] = 32'(256 * f);
      r.chroma[f] = 32'(256 * f + 128);
    end
    return r;
  endfunction

  // TIMING FIELDS
  function automatic int cas_latency(reg_set_t r);
    return r.timing0[0] ? 3 : 2;
  endfunction
  function automatic int t_rcd(reg_set_t r);  return int'(r.timing0[7:4]);   endfunction
  function automatic int t_rp(reg_set_t r);   return int'(r.timing0[11:8]);  endfunction
  function automatic int t_ras(reg_set_t r);  return int'(r.timing0[16:12]); endfunction
  function automatic int t_rc(reg_set_t r);   return int'(r.timing0[21:17]); endfunction
  function automatic int t_rrd(reg_set_t r);  return int'(r.timing0[25:22]); endfunction
  function automatic int t_wr(reg_set_t r);   return int'(r.timing0[29:26]); endfunction
  function automatic int t_rfc(reg_set_t r);  return int'(r.timing1[6:0]);   endfunction
  function automatic int t_refi(reg_set_t r); return int'(r.timing1[31:16]); endfunction
  function automatic int init_wait(reg_set_t r); return int'(r.init[15:0]); endfunction
  function automatic int frame_mbw(reg_set_t r); return int'(r.frame[6:0]); endfunction
  function automatic int frame_mbh(reg_set_t r); return int'(r.frame[13:8]); endfunction

  // REGISTER ACCESS
  function automatic bit reg_used(logic [11:0] address);
    case (address)
      ADDR_CTRL, ADDR_STATUS, ADDR_DROPPED, ADDR_TIMING0, ADDR_TIMING1, ADDR_INIT, ADDR_FRAME: return 1;
      default: return (address >= ADDR_LUMA && address < ADDR_CHROMA + 12'h010 && address[1:0] == 2'b00);
    endcase
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b]) value[8*b +: 8] = data[8*b +: 8];
    return value;
  endfunction

  // Write of a storage register; CTRL, STATUS and DROPPED are handled by the caller.
  function automatic reg_set_t reg_write(reg_set_t r, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    case (address)
      ADDR_TIMING0: r.timing0 = strobe_merge(r.timing0, data, strobe) & MASK_TIMING0;
      ADDR_TIMING1: r.timing1 = strobe_merge(r.timing1, data, strobe) & MASK_TIMING1;
      ADDR_INIT:    r.init = strobe_merge(r.init, data, strobe) & MASK_INIT;
      ADDR_FRAME:   r.frame = strobe_merge(r.frame, data, strobe) & MASK_FRAME;
      default: begin
        if (address >= ADDR_LUMA && address < ADDR_CHROMA && address[1:0] == 2'b00)
          r.luma[address[3:2]] = strobe_merge(r.luma[address[3:2]], data, strobe) & MASK_BASE;
        else if (address >= ADDR_CHROMA && address < ADDR_CHROMA + 12'h010 && address[1:0] == 2'b00)
          r.chroma[address[3:2]] = strobe_merge(r.chroma[address[3:2]], data, strobe) & MASK_BASE;
      end
    endcase
    return r;
  endfunction

  function automatic logic [31:0] reg_read(reg_set_t r, logic [11:0] address);
    case (address)
      ADDR_TIMING0: return r.timing0;
      ADDR_TIMING1: return r.timing1;
      ADDR_INIT:    return r.init;
      ADDR_FRAME:   return r.frame;
      default: begin
        if (address >= ADDR_LUMA && address < ADDR_CHROMA && address[1:0] == 2'b00)
          return r.luma[address[3:2]];
        if (address >= ADDR_CHROMA && address < ADDR_CHROMA + 12'h010 && address[1:0] == 2'b00)
          return r.chroma[address[3:2]];
        return '0;
      end
    endcase
  endfunction

  // ADDRESS MAP
  // A word address is {bank, row, column}; a burst key is the word address of word 0.
  function automatic int unsigned word_address(int bank, int row, int column);
    return (int'(bank[1:0]) << 22) | (int'(row[12:0]) << 9) | int'(column[8:0]);
  endfunction

  function automatic int address_bank(int unsigned address);   return int'(address[23:22]); endfunction
  function automatic int address_row(int unsigned address);    return int'(address[21:9]);  endfunction
  function automatic int address_column(int unsigned address); return int'(address[8:0]);   endfunction

  function automatic int unsigned burst_address(reg_set_t r, int frame, int plane, int mbx, int mby, int pair);
    int s;
    int gx;
    int gy;
    int bank;
    int row;
    int slot;
    int column;
    s = (frame_mbw(r) + 15) / 16;
    gx = mbx / 4;
    if (plane == 0) begin
      gy = mby / 2;
      slot = 4 * (mby % 2) + mbx % 4;
      column = 64 * slot + 8 * pair;
      row = (int'(r.luma[frame][12:0]) + gy * s + gx / 4) % 8192;
    end else begin
      gy = mby / 4;
      slot = 4 * (mby % 4) + mbx % 4;
      column = 32 * slot + 8 * pair;
      row = (int'(r.chroma[frame][12:0]) + gy * s + gx / 4) % 8192;
    end
    bank = (gx + 2 * gy) % 4;
    return word_address(bank, row, column);
  endfunction

  typedef struct packed {
    logic [1:0] frame;
    logic       plane;
    logic [6:0] mbx;
    logic [5:0] mby;
    logic [2:0] pair;
    logic [1:0] cols;
    logic [4:0] pairs;
  } rect_t;

  function automatic int rect_bursts(rect_t rect);
    return (int'(rect.cols) + 1) * (int'(rect.pairs) + 1);
  endfunction

  // Burst keys of a rectangle in raster order.
  function automatic void rect_keys(reg_set_t r, rect_t rect, ref int unsigned keys[$]);
    int pairs_per_mb;
    int first;
    int absolute;
    keys.delete();
    pairs_per_mb = rect.plane ? 4 : 8;
    first = rect.plane ? int'(rect.pair[1:0]) : int'(rect.pair);
    for (int p = 0; p <= int'(rect.pairs); p++) begin
      absolute = first + p;
      for (int c = 0; c <= int'(rect.cols); c++)
        keys.push_back(burst_address(r, int'(rect.frame), int'(rect.plane), int'(rect.mbx) + c,
                                     int'(rect.mby) + absolute / pairs_per_mb, absolute % pairs_per_mb));
    end
  endfunction

  // SEARCH WINDOW
  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Frame macroblock column of window column j, with edge replication.
  function automatic int window_mb_column(reg_set_t r, int mbx, int j);
    return clamp(mbx - 4 + j, 0, frame_mbw(r) - 1);
  endfunction

  function automatic int window_mb_row(reg_set_t r, int mby, int i);
    return clamp(mby - 1 + i, 0, frame_mbh(r) - 1);
  endfunction

  // Word address and byte lane of window pixel (x, y).
  function automatic int unsigned window_pixel(reg_set_t r, int frame, int mbx, int mby, int x, int y, output int lane);
    int column_mb;
    int row_mb;
    int line;
    int byte_index;
    column_mb = window_mb_column(r, mbx, x / 16);
    row_mb = window_mb_row(r, mby, y / 16);
    line = y % 16;
    byte_index = (line % 2) * 16 + x % 16;
    lane = byte_index % 4;
    return burst_address(r, frame, 0, column_mb, row_mb, line / 2) + byte_index / 4;
  endfunction

  // MEMORY CONTENT
  // Odd multiply and xorshift are both invertible, so every word address has its own pattern.
  function automatic logic [31:0] init_word(int unsigned address);
    logic [31:0] value;
    value = address * 32'h9E37_79B1;
    value = value ^ (value >> 15);
    return value ^ 32'h5A5A_0F0F;
  endfunction

endpackage

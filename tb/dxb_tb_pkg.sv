// ---------------------------------------------------------------------------
// dxb_tb_pkg.sv
// Testbench constants, formats and transaction records
// ---------------------------------------------------------------------------

package dxb_tb_pkg;

  // -------------------------------------------------------------------------
  // Block constants
  // -------------------------------------------------------------------------

  localparam int  NPORT            = 8;
  localparam int  NSLICE           = 8;
  localparam int  ROB_DEPTH        = 28;
  localparam int  FQ_DEPTH         = 16;
  localparam int  RSP_DEPTH        = 4;
  localparam int  CREDIT_WAIT      = 8;
  localparam int  MAX_EPOCH_BURSTS = 63;
  localparam real PCLK_NS          = 4.0;

  localparam logic [31:0] ID_VALUE = 32'h4458_4231;

  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_CTRL       = 12'h004;
  localparam logic [11:0] A_STATUS     = 12'h008;
  localparam logic [11:0] A_BASE_LO    = 12'h010;
  localparam logic [11:0] A_BASE_HI    = 12'h014;
  localparam logic [11:0] A_BASE_WRITE = 12'h018;
  localparam logic [11:0] A_WM_CLEAR   = 12'h020;

  localparam logic [1:0] K_READ  = 2'd0;
  localparam logic [1:0] K_WADDR = 2'd1;
  localparam logic [1:0] K_WDATA = 2'd2;

  // ring order 0, 2, 4, 6, 7, 5, 3, 1
  function automatic int ring_pos(int tile);
    case (tile)
      0: return 0;
      2: return 1;
      4: return 2;
      6: return 3;
      7: return 4;
      5: return 5;
      3: return 6;
      default: return 7;
    endcase
  endfunction

  function automatic int ring_dist(int src, int dst);
    return (ring_pos(dst) - ring_pos(src) + 8) % 8;
  endfunction

  function automatic int slice_of(logic [27:0] line);
    return int'(line[2:0] ^ line[5:3] ^ line[8:6]);
  endfunction

  // Unwritten words read back as a fixed function of their address, so a
  // read that overtakes its write is seen as a data mismatch.
  function automatic logic [63:0] unwritten_word(logic [27:0] line, int word);
    logic [63:0] value;
    value = {8'hD5, line, 28'h0} ^ {36'h0, line} ^ (64'h9E37_79B9_7F4A_7C15 * (word + 1));
    return value;
  endfunction

  function automatic longint unsigned mem_key(logic [27:0] line, int word);
    return {33'd0, line, word[2:0]};
  endfunction

  // -------------------------------------------------------------------------
  // Pictures
  // -------------------------------------------------------------------------

  class picture;
    int          index;
    int          id;
    logic [27:0] base;
    int          pitch;
    int          last_row;
    int          last_word;
    int          writer;
    bit          live;
    bit          checked;
    int          rows_queued;
    int          rel_row;
    int          rel_rows[$];
    longint      rel_cycles[$];

    function new(int index);
      this.index       = index;
      this.id          = 0;
      this.base        = '0;
      this.pitch       = 1;
      this.last_row    = 0;
      this.last_word   = 0;
      this.writer      = -1;
      this.live        = 1'b0;
      this.checked     = 1'b1;
      this.rows_queued = 0;
      this.rel_row     = -1;
    endfunction

    function logic [62:0] entry();
      logic [62:0] value;
      value        = '0;
      value[27:0]  = base;
      value[35:28] = pitch[7:0];
      value[47:36] = last_row[11:0];
      value[58:48] = last_word[10:0];
      value[62:59] = id[3:0];
      return value;
    endfunction

    function logic [27:0] line_of(int row, int column);
      logic [27:0] line;
      line = base + 28'(row * pitch) + 28'(column / 8);
      return line;
    endfunction

    function int lines_per_row();
      return last_word / 8 + 1;
    endfunction

    // lines from the base to the end of the last row
    function int span();
      return last_row * pitch + lines_per_row();
    endfunction

    // Row of a line, or -1 when the line is not inside the picture. Rows
    // overlap when the pitch is below the row's length, and the lowest row
    // that holds the line is then given.
    function int row_of(logic [27:0] line);
      logic [27:0] offset;
      int          row;
      offset = line - base;
      if (int'(offset) >= span())
        return -1;
      if (pitch == 0)
        return 0;
      if (pitch < lines_per_row())
        return (int'(offset) < lines_per_row()) ? 0 : (int'(offset) - lines_per_row()) / pitch + 1;
      row = int'(offset) / pitch;
      if (int'(offset) % pitch >= lines_per_row())
        return -1;
      return row;
    endfunction

    // first cycle at which the row was released, or -1
    function longint release_cycle(int row);
      foreach (rel_rows[i])
        if (rel_rows[i] >= row)
          return rel_cycles[i];
      return -1;
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Fetch commands
  // -------------------------------------------------------------------------

  class fetch_cmd;
    int          core;
    int          cmd_id;
    int          slot;
    int          x;
    int          y;
    int          width;
    int          height;
    longint      not_before;
    picture      pic;
    logic [27:0] base;
    int          pitch;
    int          last_row;
    int          last_word;
    int          target;
    longint      accept_cycle;
    longint      first_cycle;
    int          seq;
    int          returned;
    bit          started;
    bit          checked;

    function new();
      core         = 0;
      cmd_id       = 0;
      slot         = 0;
      x            = 0;
      y            = 0;
      width        = 1;
      height       = 1;
      not_before   = 0;
      pic          = null;
      base         = '0;
      pitch        = 1;
      last_row     = 0;
      last_word    = 0;
      target       = 0;
      accept_cycle = 0;
      first_cycle  = 0;
      seq          = 0;
      returned     = 0;
      started      = 1'b0;
      checked      = 1'b1;
    endfunction

    function logic [63:0] data();
      logic [63:0] value;
      value        = '0;
      value[3:0]   = slot[3:0];
      value[14:4]  = x[10:0];
      value[26:15] = y[11:0];
      value[29:27] = 3'(width - 1);
      value[35:30] = 6'(height - 1);
      value[41:36] = cmd_id[5:0];
      return value;
    endfunction

    function int words();
      return width * height;
    endfunction

    // line and word of the k-th returned word, column by column
    function void word_address(int k, output logic [27:0] line, output int word);
      int row;
      int column;
      row    = y + k % height;
      column = x + k / height;
      if (row > last_row)
        row = last_row;
      if (column > last_word)
        column = last_word;
      line = base + 28'(row * pitch) + 28'(column / 8);
      word = column % 8;
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Write flits and row-done messages
  // -------------------------------------------------------------------------

  class write_flit;
    logic [79:0] flit;
    int          core;
    int          slice;
    logic [27:0] line;
    int          word;
    int          count;
    bit          is_addr;
    int          epoch;
    longint      seq;
    longint      accept_cycle;
    bit          checked;
    bit          probe;

    function new();
      flit         = '0;
      core         = 0;
      slice        = 0;
      line         = '0;
      word         = 0;
      count        = 0;
      is_addr      = 1'b0;
      epoch        = 0;
      seq          = 0;
      accept_cycle = 0;
      checked      = 1'b1;
      probe        = 1'b0;
    endfunction
  endclass

  class row_done;
    int     core;
    picture pic;
    int     row;
    longint after_seq;
    longint not_before;
    bit     with_addr;
    int     epoch;
    longint accept_cycle;
    bit     released;

    function new();
      core         = 0;
      pic          = null;
      row          = 0;
      after_seq    = 0;
      not_before   = 0;
      with_addr    = 1'b0;
      epoch        = 0;
      accept_cycle = 0;
      released     = 1'b0;
    endfunction

    function logic [15:0] data();
      return {pic.id[3:0], row[11:0]};
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Slice responses
  // -------------------------------------------------------------------------

  class slice_rsp;
    logic [71:0] data;
    longint      ready_cycle;
    bit          is_ack;
    int          dest;
    int          epoch;
    int          tag;

    function new();
      data        = '0;
      ready_cycle = 0;
      is_ack      = 1'b0;
      dest        = 0;
      epoch       = 0;
      tag         = 0;
    endfunction
  endclass

endpackage

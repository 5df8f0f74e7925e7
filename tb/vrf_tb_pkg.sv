package vrf_tb_pkg;

  localparam logic [6:0] H [32] = '{
    7'h07, 7'h0B, 7'h0D, 7'h0E, 7'h13, 7'h15, 7'h16, 7'h19,
    7'h1A, 7'h1C, 7'h23, 7'h25, 7'h26, 7'h29, 7'h2A, 7'h2C,
    7'h31, 7'h32, 7'h34, 7'h38, 7'h43, 7'h45, 7'h46, 7'h49,
    7'h4A, 7'h4C, 7'h51, 7'h52, 7'h54, 7'h58, 7'h61, 7'h62
  };

  localparam int CLEAN = 0;
  localparam int CORRECTED = 1;
  localparam int UNCORRECTABLE = 2;

  localparam int OP_READ = 0;
  localparam int OP_SLIDE_UP = 1;
  localparam int OP_SLIDE_DOWN = 2;
  localparam int OP_GATHER = 3;
  localparam int OP_COMPRESS = 4;
  localparam int OP_LOAD = 5;
  localparam int OP_STORE = 6;

  // ring hop of the top and of lanes 0 to 3
  localparam int HOP [5] = '{0, 1, 2, 4, 3};

  // data bits that each check bit covers
  localparam logic [31:0] COVER [7] = '{
    32'h44B1_2CB7, 32'h8952_555B, 32'h1264_9A6D, 32'h2388_E38E,
    32'h3C0F_03F0, 32'hC00F_FC00, 32'hFFF0_0000
  };

  function automatic logic [6:0] encode(logic [31:0] data);
    /*verilator no_inline_task*/
    return {^(data & COVER[6]), ^(data & COVER[5]), ^(data & COVER[4]), ^(data & COVER[3]),
            ^(data & COVER[2]), ^(data & COVER[1]), ^(data & COVER[0])};
  endfunction

  // delivered data, status and syndrome of one stored word
  function automatic int decode(input logic [31:0] data, input logic [6:0] check,
                                output logic [31:0] out, output logic [6:0] syndrome);
    /*verilator no_inline_task*/
    logic [31:0] flip;
    syndrome = check ^ encode(data);
    flip = '0;
    for (int j = 0; j < 32; j++) flip[j] = syndrome == H[j];
    out = data ^ flip;
    if (syndrome == 0) return CLEAN;
    if ($countones(syndrome) == 1 || flip != 0) return CORRECTED;
    return UNCORRECTABLE;
  endfunction

  function automatic logic [15:0] parity16(logic [127:0] data);
    /*verilator no_inline_task*/
    logic [15:0] parity;
    for (int b = 0; b < 16; b++) parity[b] = ^data[8*b +: 8];
    return parity;
  endfunction

  function automatic logic [7:0] fill_byte(int salt, int register, int index);
    /*verilator no_inline_task*/
    int unsigned mixed;
    mixed = (32'(salt) * 32'd65536 + 32'(register) * 32'd1024 + 32'(index)) * 32'h9E3779B1;
    mixed = mixed ^ (mixed >> 15);
    return mixed[23:16];
  endfunction

  function automatic logic [63:0] command(int op, int vd, int vs1 = 0, int vs2 = 0, int vs3 = 0,
                                          int src_en = 0, int wb = 0, int eew = 0,
                                          int amount = 0, int tag = 0);
    /*verilator no_inline_task*/
    logic [63:0] cmd;
    cmd = '0;
    cmd[3:0] = 4'(op);
    cmd[9:4] = 6'(vd);
    cmd[15:10] = 6'(vs1);
    cmd[21:16] = 6'(vs2);
    cmd[27:22] = 6'(vs3);
    cmd[30:28] = 3'(src_en);
    cmd[31] = 1'(wb);
    cmd[33:32] = 2'(eew);
    cmd[43:34] = 10'(amount);
    cmd[47:44] = 4'(tag);
    return cmd;
  endfunction

  function automatic bit is_digit(byte c);
    /*verilator no_inline_task*/
    return c >= "0" && c <= "9";
  endfunction

  function automatic bit is_word(byte c);
    /*verilator no_inline_task*/
    return is_digit(c) || (c >= "a" && c <= "z") || (c >= "A" && c <= "Z") || c == "_";
  endfunction

  // Number after the one occurrence of key in path, -1 if there is none or more than one.
  // The key must start a name or follow an underscore, so a netlist's escaped
  // "\g_bank[2].u_bank..." and the RTL's "g_bank[2].u_bank..." read alike, as do the
  // top netlist's "u_u_lane0" and the RTL's "u_lane0".
  function automatic int path_number(string path, string key, string close);
    /*verilator no_inline_task*/
    int found, value, j;
    found = -1;
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) != key) continue;
      if (i > 0 && is_word(path.getc(i - 1)) && path.getc(i - 1) != "_") continue;
      j = i + key.len();
      value = 0;
      while (j < path.len() && is_digit(path.getc(j)) && value < 1000) begin
        value = value * 10 + (path.getc(j) - "0");
        j++;
      end
      if (j == i + key.len()) continue;
      if (close.len() > 0 && (j >= path.len() || path.getc(j) != close.getc(0))) continue;
      if (close.len() == 0 && j < path.len() && is_word(path.getc(j))) continue;
      if (found >= 0) return -1;
      found = value;
    end
    return found;
  endfunction

  // lane and bank of a data macro from its instance path
  function automatic bit macro_place(string path, output int lane, output int bank);
    /*verilator no_inline_task*/
    lane = path_number(path, "lane", "");
    bank = path_number(path, "g_bank[", "]");
    return lane >= 0 && lane < 4 && bank >= 0 && bank < 4;
  endfunction

  // register and row held at an address of a lane's bank
  function automatic void macro_row(int lane, int bank, int address, output int register, output int row);
    /*verilator no_inline_task*/
    register = address / 4;
    row = 4 * (4 * (address % 4) + (bank - register % 4 + 4) % 4) + lane;
  endfunction

endpackage

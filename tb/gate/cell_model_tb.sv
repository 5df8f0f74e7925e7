module cell_model_tb;
  timeunit 1ns;
  timeprecision 1ps;

  int checks = 0;
  int failures = 0;

  logic clk = 1'b0;
  logic d;
  logic se;
  logic si;
  logic resetn;
  logic ena;
  logic gate_se;
  logic a;
  logic b;

  wire scan_l;
  wire scan_sl;
  wire flop;
  wire async_flop;
  wire gclk_l;
  wire gclk_sl;
  wire and_y;
  wire or_y;
  wire xor_y;
  wire inv_y;
  wire ao_y;

  SDFHx1_ASAP7_75t_L u_scan_l (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(scan_l));
  SDFHx1_ASAP7_75t_SL u_scan_sl (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(scan_sl));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(d), .QN(flop));
  DFFASRHQNx1_ASAP7_75t_L u_async (.CLK(clk), .D(d), .RESETN(resetn), .SETN(1'b1), .QN(async_flop));
  ICGx1_ASAP7_75t_L u_gate_l (.CLK(clk), .ENA(ena), .SE(gate_se), .GCLK(gclk_l));
  ICGx1_ASAP7_75t_SL u_gate_sl (.CLK(clk), .ENA(ena), .SE(gate_se), .GCLK(gclk_sl));
  AND2x2_ASAP7_75t_L u_and (.A(a), .B(b), .Y(and_y));
  OR2x2_ASAP7_75t_SL u_or (.A(a), .B(b), .Y(or_y));
  XOR2x2_ASAP7_75t_L u_xor (.A(a), .B(b), .Y(xor_y));
  INVx1_ASAP7_75t_SL u_inv (.A(b), .Y(inv_y));
  AO21x1_ASAP7_75t_L u_ao (.A1(a), .A2(b), .B(1'b0), .Y(ao_y));

  logic [127:0] ram_out;
  logic [7:0] ram_addr;
  logic ram_we;
  logic ram_ce;
  logic [127:0] ram_data;

  fakeram_256x128 u_ram (
    .rd_out(ram_out),
    .addr_in(ram_addr),
    .we_in(ram_we),
    .wd_in(ram_data),
    .clk(clk),
    .ce_in(ram_ce)
  );

  task automatic expect_bit(string what, logic seen, logic wanted);
    checks++;
    if (seen !== wanted) begin
      failures++;
      $error("cell models: %s gives %b, not %b", what, seen, wanted);
    end
  endtask

  task automatic pulse();
    #1 clk = 1'b1;
    #1 clk = 1'b0;
  endtask

  task automatic clock_scan(logic scan_enable, logic scan_data, logic data, string what, logic wanted);
    se = scan_enable;
    si = scan_data;
    d = data;
    pulse();
    expect_bit(what, scan_l, wanted);
  endtask

  task automatic drive_reset(logic value, string what, logic wanted);
    resetn = value;
    #1;
    expect_bit(what, async_flop, wanted);
  endtask

  initial begin
    d = 1'bx;
    se = 1'b0;
    si = 1'b0;
    resetn = 1'b1;
    ena = 1'b0;
    gate_se = 1'b0;
    a = 1'b0;
    b = 1'bx;
    #1;
    expect_bit("SDFHx1_L before a clock", scan_l, 1'bx);
    expect_bit("DFFHQNx1_L before a clock", flop, 1'bx);

    // flops
    d = 1'b1;
    pulse();
    expect_bit("SDFHx1_L with D 1", scan_l, 1'b0);
    expect_bit("SDFHx1_SL with D 1", scan_sl, 1'b0);
    expect_bit("DFFHQNx1_L with D 1", flop, 1'b0);
    d = 1'bx;
    pulse();
    expect_bit("SDFHx1_L with x on D", scan_l, 1'bx);
    expect_bit("SDFHx1_SL with x on D", scan_sl, 1'bx);
    expect_bit("DFFHQNx1_L with x on D", flop, 1'bx);
    clock_scan(1'b1, 1'b1, 1'bx, "SDFHx1_L shifting 1 with x on D", 1'b0);
    clock_scan(1'b1, 1'b0, 1'bx, "SDFHx1_L shifting 0 with x on D", 1'b1);
    clock_scan(1'bx, 1'b1, 1'b1, "SDFHx1_L with x on SE, D and SI 1", 1'b0);
    clock_scan(1'bx, 1'b1, 1'b0, "SDFHx1_L with x on SE, D and SI apart", 1'bx);
    se = 1'b0;

    // asynchronous reset pin
    drive_reset(1'b0, "DFFASRHQNx1_L with RESETN 0", 1'b1);
    d = 1'b0;
    pulse();
    expect_bit("DFFASRHQNx1_L clocked with RESETN 0", async_flop, 1'b1);
    drive_reset(1'bx, "DFFASRHQNx1_L with x on RESETN", 1'bx);
    drive_reset(1'b1, "DFFASRHQNx1_L after RESETN rises", 1'bx);
    d = 1'b1;
    pulse();
    expect_bit("DFFASRHQNx1_L with D 1", async_flop, 1'b0);

    // clock gates
    ena = 1'bx;
    #1 clk = 1'b1;
    #0.5;
    expect_bit("ICGx1_L with x on ENA", gclk_l, 1'bx);
    expect_bit("ICGx1_SL with x on ENA", gclk_sl, 1'bx);
    #0.5 clk = 1'b0;
    ena = 1'b0;
    #1 clk = 1'b1;
    #0.5;
    expect_bit("ICGx1_L with ENA 0", gclk_l, 1'b0);
    #0.5 clk = 1'b0;
    gate_se = 1'b1;
    #1 clk = 1'b1;
    #0.5;
    expect_bit("ICGx1_SL with SE 1", gclk_sl, 1'b1);
    #0.5 clk = 1'b0;

    // gates
    a = 1'b0;
    b = 1'bx;
    #1;
    expect_bit("AND2x2_L of 0 and x", and_y, 1'b0);
    expect_bit("OR2x2_SL of 0 and x", or_y, 1'bx);
    expect_bit("XOR2x2_L of 0 and x", xor_y, 1'bx);
    expect_bit("INVx1_SL of x", inv_y, 1'bx);
    expect_bit("AO21x1_L of 0, x and 0", ao_y, 1'b0);
    a = 1'b1;
    #1;
    expect_bit("AND2x2_L of 1 and x", and_y, 1'bx);
    expect_bit("OR2x2_SL of 1 and x", or_y, 1'b1);
    expect_bit("AO21x1_L of 1, x and 0", ao_y, 1'bx);

    // data macro
    ram_ce = 1'b1;
    ram_we = 1'b1;
    ram_addr = 8'd5;
    ram_data = {4{32'h1234_5678}};
    pulse();
    ram_we = 1'b0;
    pulse();
    expect_bit("fakeram_256x128 read after a write", ram_out === ram_data, 1'b1);
    ram_ce = 1'b0;
    pulse();
    expect_bit("fakeram_256x128 after an idle cycle", ^ram_out, 1'bx);
    ram_ce = 1'b1;
    ram_we = 1'b1;
    ram_addr = 8'bx;
    pulse();
    ram_we = 1'b0;
    ram_addr = 8'd5;
    pulse();
    pulse();
    expect_bit("fakeram_256x128 read after a write to an unknown address", ^ram_out, 1'bx);

    $display("cell models: %0d checks, %0d failed", checks, failures);
    $finish;
  end

endmodule

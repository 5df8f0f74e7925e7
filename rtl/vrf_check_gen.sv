module vrf_check_gen (
  input  logic                  clk,
  input  logic                  srst_n,

  input  logic [1:0]            in_valid,
  input  logic [1:0][3:0]       in_row,
  input  logic [5:0]            in_vd,
  input  logic [31:0][7:0]      in_data,
  input  logic [31:0]           in_parity,
  input  logic [31:0]           in_poison,

  output logic [1:0]            down_valid,
  output logic [1:0][5:0]       down_reg,
  output logic [1:0][3:0]       down_row,
  output logic [1:0][127:0]     down_data,
  output logic [1:0][15:0]      down_parity,
  output logic [1:0][27:0]      down_check,
  output logic [3:0]            poisoned
);

  logic [31:0]      byte_parity;
  logic [7:0]       word_bad;
  logic [7:0][6:0]  code;
  logic [7:0][6:0]  check;

  // parity check per word, then the code, inverted for a bad word
  for (genvar w = 0; w < 8; w++) begin : g_word
    for (genvar b = 0; b < 4; b++) begin : g_byte
      assign byte_parity[4*w+b] = ^in_data[4*w+b];
    end

    assign word_bad[w] = |((byte_parity[4*w +: 4] ^ in_parity[4*w +: 4]) | in_poison[4*w +: 4]);

    vrf_ecc_encode u_encode (
      .data  (in_data[4*w +: 4]),
      .check (code[w])
    );

    assign check[w] = code[w] ^ {7{word_bad[w]}};
  end

  // down-bus registers, the lower row to the lower lane of the pair
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      down_valid <= '0;
      poisoned <= '0;
    end else begin
      down_valid <= in_valid;
      poisoned <= 4'($countones(word_bad & {{4{in_valid[1]}}, {4{in_valid[0]}}}));
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      down_reg[h] <= in_vd;
      down_row[h] <= in_row[h];
      down_data[h] <= in_data[16*h +: 16];
      down_parity[h] <= byte_parity[16*h +: 16];
      down_check[h] <= check[4*h +: 4];
    end
  end

endmodule

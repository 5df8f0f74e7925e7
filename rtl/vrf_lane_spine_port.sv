module vrf_lane_spine_port (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,

  input  logic         upreq_valid,
  input  logic [5:0]   upreq_reg,
  input  logic [3:0]   upreq_row,
  output logic         up_valid,
  output logic [127:0] up_data,
  output logic [15:0]  up_parity,

  output logic [3:0]   up_bank,
  output logic [7:0]   up_addr,
  output logic [3:0]   up_select,
  input  logic [127:0] up_row,
  input  logic [15:0]  up_row_parity,

  input  logic         down_valid,
  input  logic [5:0]   down_reg,
  input  logic [3:0]   down_row,
  input  logic [127:0] down_data,
  input  logic [15:0]  down_parity,
  input  logic [27:0]  down_check,
  output logic         wr_done,

  output logic [3:0]        down_claim,
  output logic [3:0]        down_bank,
  output logic [3:0][7:0]   down_addr,
  output logic [3:0][127:0] down_write_data,
  output logic [3:0][27:0]  down_write_check,
  output logic [2:0]        mismatches
);

  logic [3:0]   up_bank_q;
  logic [5:0]   upreq_reg_q;
  logic [1:0]   upreq_row_q;
  logic [1:0]   up_bank_index;
  logic [3:0]   up_select1_q;
  logic [3:0]   up_select2_q;
  logic         up_valid_q;
  logic         up_clk;
  logic [127:0] up_data_q;
  logic [15:0]  up_parity_q;

  logic         down_clk;
  logic         down_valid_q;
  logic [5:0]   down_reg_q;
  logic [3:0]   down_row_q;
  logic [127:0] down_data_q;
  logic [15:0]  down_parity_q;
  logic [27:0]  down_check_q;
  logic [3:0]   word_mismatch;
  logic [2:0]   mismatches_q;
  logic [1:0]   down_bank_index;

  logic [1:0]        buffer_valid_q;
  logic              older_q;
  logic [1:0][3:0]   buffer_bank;
  logic [1:0][7:0]   buffer_addr;
  logic [1:0][127:0] buffer_data;
  logic [1:0][27:0]  buffer_check;
  logic              same_bank;
  logic [1:0]        first;
  logic [1:0]        write;
  logic [1:0]        stay;
  logic [1:0]        load;
  logic [1:0]        reports;
  logic [1:0]        pending_q;
  logic              done_q;

  // up-bus request register, with the bank decoded ahead of it
  assign up_bank_index = upreq_reg[1:0] + upreq_row[1:0];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      up_bank_q <= '0;
    end else begin
      up_bank_q <= {4{upreq_valid}} & (4'b0001 << up_bank_index);
    end
  end

  always_ff @(posedge clk) begin
    upreq_reg_q <= upreq_reg;
    upreq_row_q <= upreq_row[3:2];
  end

  assign up_bank = up_bank_q;
  assign up_addr = {upreq_reg_q, upreq_row_q};

  // up-bus output, two cycles behind the read
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      up_select1_q <= '0;
      up_select2_q <= '0;
      up_valid_q <= 1'b0;
    end else begin
      up_select1_q <= up_bank;
      up_select2_q <= up_select1_q;
      up_valid_q <= |up_select2_q;
    end
  end

  assign up_select = up_select2_q;

  vrf_clock_gate u_up_gate (
    .clk     (clk),
    .enable  (|up_select2_q),
    .test_en (scan_en),
    .gclk    (up_clk)
  );

  always_ff @(posedge up_clk) begin
    up_data_q <= up_row;
    up_parity_q <= up_row_parity;
  end

  assign up_valid = up_valid_q;
  assign up_data = up_data_q;
  assign up_parity = up_parity_q;

  // down-bus input register
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      down_valid_q <= 1'b0;
    end else begin
      down_valid_q <= down_valid;
    end
  end

  vrf_clock_gate u_down_gate (
    .clk     (clk),
    .enable  (down_valid),
    .test_en (scan_en),
    .gclk    (down_clk)
  );

  always_ff @(posedge down_clk) begin
    down_reg_q <= down_reg;
    down_row_q <= down_row;
    down_data_q <= down_data;
    down_parity_q <= down_parity;
    down_check_q <= down_check;
  end

  // check bits and byte parity, poison is not a mismatch
  for (genvar w = 0; w < 4; w++) begin : g_word
    logic [6:0] code;
    logic [6:0] difference;
    logic [3:0] byte_error;

    vrf_ecc_encode u_encode (
      .data  (down_data_q[32*w +: 32]),
      .check (code)
    );

    for (genvar b = 0; b < 4; b++) begin : g_byte
      assign byte_error[b] = (^down_data_q[32*w + 8*b +: 8]) ^ down_parity_q[4*w + b];
    end

    assign difference = code ^ down_check_q[7*w +: 7];
    assign word_mismatch[w] = ((difference != 7'h00) | (|byte_error)) & (difference != 7'h7f);
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      mismatches_q <= '0;
    end else if (down_valid_q) begin
      mismatches_q <= 3'(word_mismatch[0]) + 3'(word_mismatch[1]) + 3'(word_mismatch[2]) + 3'(word_mismatch[3]);
    end else begin
      mismatches_q <= '0;
    end
  end

  assign mismatches = mismatches_q;

  // write buffer
  // Each entry is written as soon as its bank is free, both in one cycle when
  // their banks differ. The younger of two rows for one bank waits.
  assign same_bank = (&buffer_valid_q) & (|(buffer_bank[0] & buffer_bank[1]));
  assign first[0] = buffer_valid_q[0] & ~(same_bank & older_q);
  assign first[1] = buffer_valid_q[1] & ~(same_bank & ~older_q);

  for (genvar e = 0; e < 2; e++) begin : g_write
    assign write[e] = first[e] & ~|(buffer_bank[e] & up_bank);
  end

  assign stay = buffer_valid_q & ~write;
  assign load[0] = down_valid_q & ~stay[0];
  assign load[1] = down_valid_q & stay[0];
  assign down_bank_index = down_reg_q[1:0] + down_row_q[1:0];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      buffer_valid_q <= '0;
      older_q <= 1'b0;
    end else begin
      buffer_valid_q <= stay | load;
      if (stay[0] && load[1]) begin
        older_q <= 1'b0;
      end else if (stay[1] && load[0]) begin
        older_q <= 1'b1;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_clk;
    logic [3:0]   bank_q;
    logic [7:0]   addr_q;
    logic [127:0] data_q;
    logic [27:0]  check_q;

    vrf_clock_gate u_gate (
      .clk     (clk),
      .enable  (load[e]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bank_q <= 4'b0001 << down_bank_index;
      addr_q <= {down_reg_q, down_row_q[3:2]};
      data_q <= down_data_q;
      check_q <= down_check_q;
    end

    assign buffer_bank[e] = bank_q;
    assign buffer_addr[e] = addr_q;
    assign buffer_data[e] = data_q;
    assign buffer_check[e] = check_q;
  end

  // The claim holds the banks of both first rows whether or not the up bus
  // takes them, so the operand grants do not wait for the write choice.
  assign down_claim = (buffer_bank[0] & {4{first[0]}}) | (buffer_bank[1] & {4{first[1]}});

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic from_second;

    assign from_second = write[1] & buffer_bank[1][b];
    assign down_bank[b] = (write[0] & buffer_bank[0][b]) | from_second;
    assign down_addr[b] = from_second ? buffer_addr[1] : buffer_addr[0];
    assign down_write_data[b] = from_second ? buffer_data[1] : buffer_data[0];
    assign down_write_check[b] = from_second ? buffer_check[1] : buffer_check[0];
  end

  // write reports, one a cycle, a second row of one cycle a cycle later
  assign reports = {1'b0, write[0]} + {1'b0, write[1]} + pending_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      done_q <= 1'b0;
      pending_q <= '0;
    end else begin
      done_q <= reports != '0;
      pending_q <= (reports != '0) ? reports - 2'd1 : 2'd0;
    end
  end

  assign wr_done = done_q;

`ifndef SYNTHESIS
  // The checks below start once the internal reset has been seen, so that a
  // random start state ahead of the reset fires none of them.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // the spine keeps a down-bus row out of a full buffer
  always_ff @(posedge clk) begin
    if (checks_armed && srst_n && down_valid_q) begin
      assert (!(stay[0] && stay[1]));
    end
  end

  // rows come at most every other cycle, so one report at most is pending
  always_ff @(posedge clk) begin
    if (checks_armed && srst_n) begin
      assert (pending_q < 2'd2);
    end
  end
`endif

endmodule

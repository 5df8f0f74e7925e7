module vrf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vrf_tb_pkg::*;

  localparam int RING_DELAY = 7;
  localparam int MAX_ERRORS = 10;

  // clocks and resets
  real period_ns = 0.909;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // ring clock starts off a core edge so the two never line up
  initial begin
    #1.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  int cyc = 0;
  int rcyc = 0;
  always @(posedge core_clk) cyc <= cyc + 1;
  always @(posedge ring_clk) rcyc <= rcyc + 1;

  // ports
  logic issue_valid = 1'b0;
  wire issue_ready;
  logic [63:0] issue_cmd = '0;
  logic load_valid = 1'b0;
  wire load_ready;
  logic [255:0] load_data = '0;
  logic [31:0] load_parity = '0;
  wire store_valid;
  logic store_ready = 1'b0;
  wire [255:0] store_data;
  wire [31:0] store_parity;
  logic [7:0] ring_in = '0;
  logic ring_in_frame = 1'b0;
  wire [7:0] ring_out;
  wire ring_out_frame;
  wire [79:0] scan_out;

  wire op_valid [4][3];
  wire [127:0] op_data [4][3];
  wire [15:0] op_parity [4][3];
  wire [3:0] op_tag [4];
  wire [3:0] op_row [4];
  logic op_ready [4];
  logic wb_valid [4];
  wire wb_ready [4];
  logic [5:0] wb_reg [4];
  logic [3:0] wb_row [4];
  logic [127:0] wb_data [4];
  logic [15:0] wb_parity [4];

  initial begin
    for (int k = 0; k < 4; k++) begin
      op_ready[k] = 1'b1;
      wb_valid[k] = 1'b0;
      wb_reg[k] = '0;
      wb_row[k] = '0;
      wb_data[k] = '0;
      wb_parity[k] = '0;
    end
  end

  // inputs change on the falling edge, so no clock derived inside the design can race them
  logic pin_issue_valid = 1'b0;
  logic [63:0] pin_issue_cmd = '0;
  logic pin_load_valid = 1'b0;
  logic [255:0] pin_load_data = '0;
  logic [31:0] pin_load_parity = '0;
  logic pin_store_ready = 1'b0;
  logic [7:0] pin_ring_in = '0;
  logic pin_ring_in_frame = 1'b0;
  logic pin_op_ready [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  logic pin_wb_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [5:0] pin_wb_reg [4] = '{6'd0, 6'd0, 6'd0, 6'd0};
  logic [3:0] pin_wb_row [4] = '{4'd0, 4'd0, 4'd0, 4'd0};
  logic [127:0] pin_wb_data [4] = '{128'd0, 128'd0, 128'd0, 128'd0};
  logic [15:0] pin_wb_parity [4] = '{16'd0, 16'd0, 16'd0, 16'd0};
  logic test_mode = 1'b0;
  logic pin_test_mode = 1'b0;

  always @(negedge core_clk) begin
    pin_issue_valid = issue_valid;
    pin_issue_cmd = issue_cmd;
    pin_load_valid = load_valid;
    pin_load_data = load_data;
    pin_load_parity = load_parity;
    pin_store_ready = store_ready;
    pin_op_ready = op_ready;
    pin_wb_valid = wb_valid;
    pin_wb_reg = wb_reg;
    pin_wb_row = wb_row;
    pin_wb_data = wb_data;
    pin_wb_parity = wb_parity;
    pin_test_mode = test_mode;
  end

  always @(negedge ring_clk) begin
    pin_ring_in = ring_in;
    pin_ring_in_frame = ring_in_frame;
  end

  vrf_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .issue_valid(pin_issue_valid),
    .issue_ready(issue_ready),
    .issue_cmd(pin_issue_cmd),
    .load_valid(pin_load_valid),
    .load_ready(load_ready),
    .load_data(pin_load_data),
    .load_parity(pin_load_parity),
    .store_valid(store_valid),
    .store_ready(pin_store_ready),
    .store_data(store_data),
    .store_parity(store_parity),
    .ring_in(pin_ring_in),
    .ring_in_frame(pin_ring_in_frame),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .lane0_op0_valid(op_valid[0][0]),
    .lane0_op0_data(op_data[0][0]),
    .lane0_op0_parity(op_parity[0][0]),
    .lane0_op1_valid(op_valid[0][1]),
    .lane0_op1_data(op_data[0][1]),
    .lane0_op1_parity(op_parity[0][1]),
    .lane0_op2_valid(op_valid[0][2]),
    .lane0_op2_data(op_data[0][2]),
    .lane0_op2_parity(op_parity[0][2]),
    .lane0_op_tag(op_tag[0]),
    .lane0_op_row(op_row[0]),
    .lane0_op_ready(pin_op_ready[0]),
    .lane0_wb_valid(pin_wb_valid[0]),
    .lane0_wb_ready(wb_ready[0]),
    .lane0_wb_reg(pin_wb_reg[0]),
    .lane0_wb_row(pin_wb_row[0]),
    .lane0_wb_data(pin_wb_data[0]),
    .lane0_wb_parity(pin_wb_parity[0]),
    .lane1_op0_valid(op_valid[1][0]),
    .lane1_op0_data(op_data[1][0]),
    .lane1_op0_parity(op_parity[1][0]),
    .lane1_op1_valid(op_valid[1][1]),
    .lane1_op1_data(op_data[1][1]),
    .lane1_op1_parity(op_parity[1][1]),
    .lane1_op2_valid(op_valid[1][2]),
    .lane1_op2_data(op_data[1][2]),
    .lane1_op2_parity(op_parity[1][2]),
    .lane1_op_tag(op_tag[1]),
    .lane1_op_row(op_row[1]),
    .lane1_op_ready(pin_op_ready[1]),
    .lane1_wb_valid(pin_wb_valid[1]),
    .lane1_wb_ready(wb_ready[1]),
    .lane1_wb_reg(pin_wb_reg[1]),
    .lane1_wb_row(pin_wb_row[1]),
    .lane1_wb_data(pin_wb_data[1]),
    .lane1_wb_parity(pin_wb_parity[1]),
    .lane2_op0_valid(op_valid[2][0]),
    .lane2_op0_data(op_data[2][0]),
    .lane2_op0_parity(op_parity[2][0]),
    .lane2_op1_valid(op_valid[2][1]),
    .lane2_op1_data(op_data[2][1]),
    .lane2_op1_parity(op_parity[2][1]),
    .lane2_op2_valid(op_valid[2][2]),
    .lane2_op2_data(op_data[2][2]),
    .lane2_op2_parity(op_parity[2][2]),
    .lane2_op_tag(op_tag[2]),
    .lane2_op_row(op_row[2]),
    .lane2_op_ready(pin_op_ready[2]),
    .lane2_wb_valid(pin_wb_valid[2]),
    .lane2_wb_ready(wb_ready[2]),
    .lane2_wb_reg(pin_wb_reg[2]),
    .lane2_wb_row(pin_wb_row[2]),
    .lane2_wb_data(pin_wb_data[2]),
    .lane2_wb_parity(pin_wb_parity[2]),
    .lane3_op0_valid(op_valid[3][0]),
    .lane3_op0_data(op_data[3][0]),
    .lane3_op0_parity(op_parity[3][0]),
    .lane3_op1_valid(op_valid[3][1]),
    .lane3_op1_data(op_data[3][1]),
    .lane3_op1_parity(op_parity[3][1]),
    .lane3_op2_valid(op_valid[3][2]),
    .lane3_op2_data(op_data[3][2]),
    .lane3_op2_parity(op_parity[3][2]),
    .lane3_op_tag(op_tag[3]),
    .lane3_op_row(op_row[3]),
    .lane3_op_ready(pin_op_ready[3]),
    .lane3_wb_valid(pin_wb_valid[3]),
    .lane3_wb_ready(wb_ready[3]),
    .lane3_wb_reg(pin_wb_reg[3]),
    .lane3_wb_row(pin_wb_row[3]),
    .lane3_wb_data(pin_wb_data[3]),
    .lane3_wb_parity(pin_wb_parity[3]),
    .scan_en(1'b0),
    .test_mode(pin_test_mode),
    .scan_in(80'd0),
    .scan_out(scan_out)
  );

  // loop bounds held in variables, so the simulator keeps the loops rolled
  int registers = 64;
  int rows = 64;
  int local_rows = 16;
  int lanes = 4;
  int ports = 3;
  int words = 4;
  int word_bytes = 4;
  int row_bytes = 16;
  int group_bytes = 32;
  int groups = 32;
  int banks = 4;
  int tags = 16;

  // bench state
  string test_name = "latency";
  int seed = 1;
  int errors = 0;
  bit checks_on = 1'b0;
  bit verbose = 1'b0;

  task automatic fail(string message);
    if (errors >= MAX_ERRORS) return;
    errors++;
    $display("ERROR cycle %0d: %s", cyc, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // reference register file: stored data and check bits of every word
  logic [31:0] ref_data [64][64][4];
  logic [6:0] ref_check [64][64][4];
  bit ref_unknown [64][64][4];
  bit ref_written [64];

  // expected ring counters: node 0 is the top, node k+1 lane k
  int expect_count [5][5];
  logic [31:0] expect_last [4][2];
  bit last_known [4][2];
  bit mask_count_unsure = 1'b0;
  bit poison_count_unsure = 1'b0;

  // injection as the lanes hold it
  logic [31:0] inject_data [4];
  logic [6:0] inject_check [4];
  int inject_word [4];
  int inject_mode [4];

  initial begin
    for (int r = 0; r < registers; r++) begin
      ref_written[r] = 1'b0;
      for (int n = 0; n < rows; n++) begin
        for (int w = 0; w < words; w++) begin
          ref_data[r][n][w] = '0;
          ref_check[r][n][w] = '0;
          ref_unknown[r][n][w] = 1'b0;
        end
      end
    end
    for (int i = 0; i < 5; i++) begin
      for (int a = 0; a < 5; a++) expect_count[i][a] = 0;
    end
    for (int k = 0; k < lanes; k++) begin
      inject_data[k] = '0;
      inject_check[k] = '0;
      inject_word[k] = 0;
      inject_mode[k] = 0;
      for (int j = 0; j < 2; j++) begin
        expect_last[k][j] = '0;
        last_known[k][j] = 1'b1;
      end
    end
  end

  task automatic store_word(int r, int n, int w, logic [31:0] data, bit poisoned, bit unknown);
    ref_data[r][n][w] = data;
    ref_check[r][n][w] = poisoned ? ~encode(data) : encode(data);
    ref_unknown[r][n][w] = unknown;
  endtask

  // one row as an operand or up-bus read delivers it
  task automatic deliver_row(int r, int n, output logic [127:0] data, output logic [15:0] parity,
                             output logic [3:0] unknown, output logic [3:0] corrected,
                             output logic [3:0] uncorrectable, output logic [27:0] syndromes);
    logic [31:0] word;
    logic [6:0] syndrome;
    int status;
    if (!ref_written[r]) fail($sformatf("bench reads register %0d before writing it", r));
    for (int w = 0; w < words; w++) begin
      status = decode(ref_data[r][n][w], ref_check[r][n][w], word, syndrome);
      if (ref_unknown[r][n][w]) status = UNCORRECTABLE;
      data[32*w +: 32] = word;
      unknown[w] = ref_unknown[r][n][w];
      corrected[w] = status == CORRECTED;
      uncorrectable[w] = status == UNCORRECTABLE;
      syndromes[7*w +: 7] = syndrome;
      for (int b = 4 * w; b < 4 * w + 4; b++) begin
        parity[b] = ^data[8*b +: 8] ^ (status == UNCORRECTABLE);
      end
    end
  endtask

  function automatic logic [31:0] last_record(int r, int local_row, int w, logic [6:0] syndrome);
    return {1'b1, 12'd0, 6'(r), 4'(local_row), 2'(w), syndrome};
  endfunction

  // count the words of an up-bus read
  task automatic count_row(int r, int n);
    logic [127:0] data;
    logic [15:0] parity;
    logic [3:0] unknown, corrected, uncorrectable;
    logic [27:0] syndromes;
    int k;
    k = n % 4;
    deliver_row(r, n, data, parity, unknown, corrected, uncorrectable, syndromes);
    for (int w = 0; w < words; w++) begin
      if (corrected[w]) begin
        expect_count[k + 1][1]++;
        last_known[k][0] = 1'b0;
      end
      if (uncorrectable[w]) begin
        expect_count[k + 1][2]++;
        last_known[k][1] = 1'b0;
      end
    end
  endtask

  // crossbar bytes: source, index or mask, result
  logic [7:0] src_value [1024];
  bit src_bad [1024];
  bit src_unknown [1024];
  logic [7:0] aux_value [1024];
  bit aux_bad [1024];
  bit aux_unknown [1024];
  logic [7:0] out_value [1024];
  bit out_bad [1024];
  bit out_unknown [1024];

  task automatic fetch(int r, int first_row, int last_row, bit count);
    logic [127:0] data;
    logic [15:0] parity;
    logic [3:0] unknown, corrected, uncorrectable;
    logic [27:0] syndromes;
    for (int b = 0; b < 1024; b++) begin
      src_value[b] = '0;
      src_bad[b] = 1'b0;
      src_unknown[b] = 1'b0;
    end
    for (int n = first_row; n <= last_row; n++) begin
      deliver_row(r, n, data, parity, unknown, corrected, uncorrectable, syndromes);
      if (count) count_row(r, n);
      for (int i = 0; i < row_bytes; i++) begin
        src_value[16*n + i] = data[8*i +: 8];
        src_bad[16*n + i] = parity[i] != ^data[8*i +: 8];
        src_unknown[16*n + i] = unknown[i / 4];
      end
    end
  endtask

  task automatic fetch_aux(int r, int last_row);
    fetch(r, 0, last_row, 1'b1);
    for (int b = 0; b < 1024; b++) begin
      aux_value[b] = src_value[b];
      aux_bad[b] = src_bad[b];
      aux_unknown[b] = src_unknown[b];
    end
  endtask

  // down-bus write of the result; a word with a bad byte is poisoned
  task automatic put(int r);
    logic [31:0] data;
    bit bad, unknown;
    for (int n = 0; n < rows; n++) begin
      for (int w = 0; w < words; w++) begin
        bad = 1'b0;
        unknown = 1'b0;
        for (int i = 0; i < word_bytes; i++) begin
          data[8*i +: 8] = out_value[16*n + 4*w + i];
          bad |= out_bad[16*n + 4*w + i];
          unknown |= out_unknown[16*n + 4*w + i];
        end
        if (bad) expect_count[0][2]++;
        store_word(r, n, w, data, bad, unknown);
      end
    end
    ref_written[r] = 1'b1;
  endtask

  task automatic slide(bit up, int vd, int vs1, int eew, int amount);
    int shift, skip, source;
    shift = amount << eew;
    skip = shift / 32;
    if (up) fetch(vs1, 0, 2 * (32 - skip) - 1, 1'b1);
    else fetch(vs1, 2 * skip, 63, 1'b1);
    for (int b = 0; b < 1024; b++) begin
      source = up ? b - shift : b + shift;
      if (source >= 0 && source < 1024) begin
        out_value[b] = src_value[source];
        out_bad[b] = src_bad[source];
        out_unknown[b] = src_unknown[source];
      end else begin
        out_value[b] = '0;
        out_bad[b] = 1'b0;
        out_unknown[b] = 1'b0;
      end
    end
    put(vd);
  endtask

  task automatic gather(int vd, int vs1, int vs2, int eew);
    int size, count, base, b;
    logic [63:0] index;
    bit poisoned;
    size = 1 << eew;
    count = 32 / size;
    fetch_aux(vs2, 63);
    fetch(vs1, 0, 63, 1'b1);
    for (int g = 0; g < groups; g++) begin
      base = 32 * g;
      for (int e = 0; e < count; e++) begin
        index = '0;
        poisoned = 1'b0;
        for (int i = 0; i < size; i++) begin
          index[8*i +: 8] = aux_value[base + e * size + i];
          poisoned |= aux_bad[base + e * size + i] | aux_unknown[base + e * size + i];
        end
        if (poisoned) poison_count_unsure = 1'b1;
        for (int i = 0; i < size; i++) begin
          b = base + e * size + i;
          if (index < 64'(count)) begin
            out_value[b] = src_value[base + int'(index) * size + i];
            out_bad[b] = src_bad[base + int'(index) * size + i] | poisoned;
            out_unknown[b] = src_unknown[base + int'(index) * size + i] | poisoned;
          end else begin
            out_value[b] = '0;
            out_bad[b] = poisoned;
            out_unknown[b] = poisoned;
          end
        end
      end
    end
    put(vd);
  endtask

  task automatic compress(int vd, int vs1, int vs2, int eew);
    int size, count, rows, position, poison_from, m;
    size = 1 << eew;
    count = 1024 / size;
    rows = eew == 3 ? 1 : 8 >> eew;
    fetch_aux(vs2, rows - 1);
    for (int n = 0; n < rows; n++) begin
      for (int w = 0; w < words; w++) begin
        if (aux_bad[16*n + 4*w] || aux_unknown[16*n + 4*w] ||
            ref_check[vs2][n][w] != encode(ref_data[vs2][n][w])) mask_count_unsure = 1'b1;
      end
    end
    fetch(vs1, 0, 63, 1'b1);
    position = 0;
    poison_from = 1024;
    for (int e = 0; e < count; e++) begin
      m = e / 8;
      if (e % 8 == 0 && (aux_bad[m] || aux_unknown[m]) && poison_from == 1024) begin
        poison_from = position;
        poison_count_unsure = 1'b1;
      end
      if (aux_value[m][e % 8]) begin
        for (int i = 0; i < size; i++) begin
          out_value[position] = src_value[e * size + i];
          out_bad[position] = src_bad[e * size + i];
          out_unknown[position] = src_unknown[e * size + i];
          position++;
        end
      end
    end
    for (int b = position; b < 1024; b++) begin
      out_value[b] = '0;
      out_bad[b] = 1'b0;
      out_unknown[b] = 1'b0;
    end
    for (int b = poison_from; b < 1024; b++) begin
      out_bad[b] = 1'b1;
      out_unknown[b] = 1'b1;
    end
    put(vd);
  endtask

  // per-tag record of open reads and the rows they must deliver
  bit tag_open [16];
  logic [2:0] tag_enable [16];
  bit tag_wb [16];
  int tag_vd [16];
  int tag_first [16];
  bit tag_contiguous [16];
  int tag_start [16][4];
  int tag_lanes [16];
  logic [127:0] snap_data [16][4][16][3];
  logic [15:0] snap_parity [16][4][16][3];
  logic [3:0] snap_unknown [16][4][16][3];
  logic [3:0] snap_corrected [16][4][16][3];
  logic [3:0] snap_uncorrectable [16][4][16][3];
  logic [27:0] snap_syndrome [16][4][16][3];
  logic [15:0] tag_flip [16][4][16];
  int tag_sources [16][3];
  int tag_needs [16][3];

  // reserved writeback rows of each register, promised and transferred
  int wb_promised [64];
  int wb_transferred [64];
  int wb_last_cycle [64];

  initial begin
    for (int r = 0; r < registers; r++) begin
      wb_promised[r] = 0;
      wb_transferred[r] = 0;
    end
  end
  int next_tag = 0;
  int expect_queue [4][$];
  int expect_row [4];

  initial begin
    for (int t = 0; t < tags; t++) begin
      tag_open[t] = 1'b0;
      tag_first[t] = -1;
      tag_contiguous[t] = 1'b0;
      tag_lanes[t] = 0;
      tag_wb[t] = 1'b0;
      tag_vd[t] = 0;
      tag_enable[t] = '0;
    end
    for (int k = 0; k < lanes; k++) expect_row[k] = 0;
  end

  // the execution lane's function of its three operands
  function automatic logic [7:0] lane_op(logic [7:0] a, logic [7:0] b, logic [7:0] c);
    return a * b + c + 8'h5A;
  endfunction

  int flip_percent = 0;

  task automatic accept_read(logic [63:0] cmd);
    int t, vs [3];
    logic [2:0] enable;
    logic [127:0] data [3];
    logic [15:0] parity [3];
    logic [3:0] unknown [3];
    logic [3:0] corrected, uncorrectable;
    logic [27:0] syndromes;
    logic [7:0] operand [3];
    logic [31:0] word;
    bit bad, poisoned, unsure;
    int n;
    t = cmd[47:44];
    enable = cmd[30:28];
    vs[0] = cmd[15:10];
    vs[1] = cmd[21:16];
    vs[2] = cmd[27:22];
    for (int p = 0; p < ports; p++) begin
      tag_sources[t][p] = vs[p];
      tag_needs[t][p] = wb_promised[vs[p]];
    end
    if (cmd[31]) wb_promised[cmd[9:4]] += 64;
    tag_open[t] = 1'b1;
    tag_enable[t] = enable;
    tag_wb[t] = cmd[31];
    tag_vd[t] = cmd[9:4];
    tag_lanes[t] = 0;
    for (int k = 0; k < lanes; k++) begin
      expect_queue[k].push_back(t);
      tag_start[t][k] = -1;
      for (int i = 0; i < local_rows; i++) begin
        n = 4 * i + k;
        for (int p = 0; p < ports; p++) begin
          data[p] = '0;
          parity[p] = '0;
          unknown[p] = '0;
          if (enable[p]) begin
            deliver_row(vs[p], n, data[p], parity[p], unknown[p], corrected, uncorrectable, syndromes);
            for (int w = 0; w < words; w++) begin
              expect_count[k + 1][1] += int'(corrected[w]);
              expect_count[k + 1][2] += int'(uncorrectable[w]);
            end
            snap_corrected[t][k][i][p] = corrected;
            snap_uncorrectable[t][k][i][p] = uncorrectable;
            snap_syndrome[t][k][i][p] = syndromes;
          end
          snap_data[t][k][i][p] = data[p];
          snap_parity[t][k][i][p] = parity[p];
          snap_unknown[t][k][i][p] = unknown[p];
        end
        tag_flip[t][k][i] = '0;
        if (cmd[31]) begin
          for (int b = 0; b < row_bytes; b++) begin
            if (flip_percent > 0 && $urandom_range(99) < flip_percent) tag_flip[t][k][i][b] = 1'b1;
          end
        end
      end
    end
    if (!cmd[31]) return;
    for (int k = 0; k < lanes; k++) begin
      for (int i = 0; i < local_rows; i++) begin
        n = 4 * i + k;
        for (int w = 0; w < words; w++) begin
          poisoned = 1'b0;
          unsure = 1'b0;
          for (int j = 0; j < word_bytes; j++) begin
            bad = tag_flip[t][k][i][4*w + j];
            for (int p = 0; p < ports; p++) begin
              operand[p] = enable[p] ? snap_data[t][k][i][p][32*w + 8*j +: 8] : 8'd0;
              if (enable[p]) begin
                bad |= snap_parity[t][k][i][p][4*w + j] != ^operand[p];
                unsure |= snap_unknown[t][k][i][p][w];
              end
            end
            word[8*j +: 8] = lane_op(operand[0], operand[1], operand[2]);
            poisoned |= bad;
          end
          store_word(tag_vd[t], n, w, word, poisoned | unsure, unsure);
        end
      end
    end
    ref_written[tag_vd[t]] = 1'b1;
  endtask

  // load groups the bench will offer, set before a load is issued
  logic [255:0] load_group [32];
  logic [31:0] load_group_parity [32];

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] parity;
    logic [31:0] unknown;
  } group_t;

  group_t store_queue [$];
  group_t load_queue [$];

  task automatic accept_load(int vd);
    group_t item;
    for (int g = 0; g < groups; g++) begin
      for (int i = 0; i < group_bytes; i++) begin
        out_value[32*g + i] = load_group[g][8*i +: 8];
        out_bad[32*g + i] = load_group_parity[g][i] != ^load_group[g][8*i +: 8];
        out_unknown[32*g + i] = 1'b0;
      end
      item.data = load_group[g];
      item.parity = load_group_parity[g];
      item.unknown = '0;
      load_queue.push_back(item);
    end
    put(vd);
  endtask

  task automatic accept_store(int vs1);
    group_t item;
    fetch(vs1, 0, 63, 1'b1);
    for (int g = 0; g < groups; g++) begin
      for (int i = 0; i < group_bytes; i++) begin
        item.data[8*i +: 8] = src_value[32*g + i];
        item.parity[i] = ^src_value[32*g + i] ^ src_bad[32*g + i];
        item.unknown[i] = src_unknown[32*g + i];
      end
      store_queue.push_back(item);
    end
  endtask

  // permute slot bookkeeping, only to know when the block is idle
  int busy_until = 0;

  task automatic accept(logic [63:0] cmd, int accepted);
    int op, vd, vs1, vs2, eew;
    op = cmd[3:0];
    vd = cmd[9:4];
    vs1 = cmd[15:10];
    vs2 = cmd[21:16];
    eew = cmd[33:32];
    if (op > OP_STORE || ((op == OP_GATHER || op == OP_COMPRESS) && (vd == vs1 || vd == vs2)) ||
        ((op == OP_SLIDE_UP || op == OP_SLIDE_DOWN) && vd == vs1)) begin
      expect_count[0][1]++;
      return;
    end
    if (op != OP_READ) begin
      busy_until = (busy_until > accepted + 3 ? busy_until : accepted + 3) + 32;
    end
    case (op)
      OP_READ: accept_read(cmd);
      OP_SLIDE_UP: slide(1'b1, vd, vs1, eew, cmd[43:34]);
      OP_SLIDE_DOWN: slide(1'b0, vd, vs1, eew, cmd[43:34]);
      OP_GATHER: gather(vd, vs1, vs2, eew);
      OP_COMPRESS: compress(vd, vs1, vs2, eew);
      OP_LOAD: accept_load(vd);
      OP_STORE: accept_store(vs1);
      default: ;
    endcase
  endtask

  // execution lanes
  typedef struct packed {
    logic [5:0] target;
    logic [3:0] row;
    logic [127:0] data;
    logic [15:0] parity;
    int due;
    logic free;
  } wb_t;

  wb_t wb_queue [4][$];
  wb_t force_item [4];
  bit wb_force [4];
  bit wb_force_shown [4];
  wb_t held [4][$];
  int latency [4];
  int ready_limit [4];
  bit cluster [4];
  bit wb_hold [4];
  int stall_percent [4];
  bit op_ready_before [4];
  int beats_after_low [4];
  int quiet [4];
  int op_ready_low_cycles = 0;
  int wb_ready_low_cycles = 0;

  initial begin
    for (int k = 0; k < lanes; k++) begin
      latency[k] = 3;
      ready_limit[k] = 1000;
      cluster[k] = 1'b0;
      wb_hold[k] = 1'b0;
      wb_force[k] = 1'b0;
      wb_force_shown[k] = 1'b0;
      force_item[k] = '0;
      stall_percent[k] = 0;
      op_ready_before[k] = 1'b1;
      beats_after_low[k] = 0;
      quiet[k] = 0;
    end
  end

  task automatic check_row(int t, int k, int i, int p);
    logic [127:0] data;
    logic [15:0] parity;
    data = op_data[k][p];
    parity = op_parity[k][p];
    for (int w = 0; w < words; w++) begin
      if (snap_unknown[t][k][i][p][w]) begin
        for (int b = 4 * w; b < 4 * w + 4; b++) begin
          if (parity[b] !== ~^data[8*b +: 8])
            fail($sformatf("lane %0d port %0d row %0d word %0d: poisoned word without inverted parity", k, p, i, w));
        end
      end else if (data[32*w +: 32] !== snap_data[t][k][i][p][32*w +: 32] ||
                   parity[4*w +: 4] !== snap_parity[t][k][i][p][4*w +: 4]) begin
        fail($sformatf("lane %0d port %0d tag %0d row %0d word %0d: got %h/%h, expected %h/%h", k, p, t, i, w,
                       data[32*w +: 32], parity[4*w +: 4], snap_data[t][k][i][p][32*w +: 32],
                       snap_parity[t][k][i][p][4*w +: 4]));
      end
    end
  endtask

  task automatic lane_result(int t, int k, int i);
    wb_t item;
    logic [7:0] operand [3];
    bit bad;
    item.target = 6'(tag_vd[t]);
    item.row = 4'(i);
    item.free = 1'b0;
    item.due = cyc + latency[k];
    for (int b = 0; b < row_bytes; b++) begin
      bad = tag_flip[t][k][i][b];
      for (int p = 0; p < ports; p++) begin
        operand[p] = tag_enable[t][p] ? op_data[k][p][8*b +: 8] : 8'd0;
        if (tag_enable[t][p] && op_parity[k][p][b] !== ^operand[p]) bad = 1'b1;
      end
      item.data[8*b +: 8] = lane_op(operand[0], operand[1], operand[2]);
      item.parity[b] = ^item.data[8*b +: 8] ^ bad;
    end
    if (!cluster[k]) begin
      wb_queue[k].push_back(item);
      return;
    end
    held[k].push_back(item);
    if (held[k].size() < 16) return;

    // clustered rows share a bank, so the writeback queue backs up
    for (int b = 0; b < banks; b++) begin
      for (int j = 0; j < local_rows; j++) begin
        if ((tag_vd[t] + int'(held[k][j].row)) % 4 == b) begin
          item = held[k][j];
          item.due = cyc + latency[k];
          wb_queue[k].push_back(item);
        end
      end
    end
    held[k].delete();
  endtask

  logic [3:0] held_tag [4] = '{4'd0, 4'd0, 4'd0, 4'd0};
  logic [3:0] held_row [4] = '{4'd0, 4'd0, 4'd0, 4'd0};

  task automatic lane_beat(int k);
    logic [2:0] valid;
    int t, i;
    valid = {op_valid[k][2], op_valid[k][1], op_valid[k][0]};
    if (valid == 0 && (op_tag[k] !== held_tag[k] || op_row[k] !== held_row[k]))
      fail($sformatf("lane %0d: tag %0d row %0d between beats, last beat tag %0d row %0d", k, op_tag[k], op_row[k],
                     held_tag[k], held_row[k]));
    if (valid != 0) begin
      held_tag[k] = op_tag[k];
      held_row[k] = op_row[k];
    end
    if (!op_ready[k]) begin
      if (op_ready_before[k]) beats_after_low[k] = 0;
      else if (valid != 0) begin
        beats_after_low[k]++;
        if (beats_after_low[k] > 3) fail($sformatf("lane %0d: beat %0d after op_ready fell", k, beats_after_low[k]));
      end
    end
    op_ready_before[k] = op_ready[k];
    if (^valid === 1'bx) begin
      fail($sformatf("lane %0d: unknown operand valid", k));
      return;
    end
    if (valid == 0) return;
    if (verbose) $display("cycle %0d: lane %0d ports %b tag %0d row %0d", cyc, k, valid, op_tag[k], op_row[k]);
    if (expect_queue[k].size() == 0) begin
      fail($sformatf("lane %0d: beat %b with no open read", k, valid));
      return;
    end
    t = expect_queue[k][0];
    i = expect_row[k];
    if (valid != tag_enable[t]) fail($sformatf("lane %0d tag %0d row %0d: ports %b valid, %b enabled", k, t, i, valid, tag_enable[t]));
    if (op_tag[k] !== 4'(t) || op_row[k] !== 4'(i))
      fail($sformatf("lane %0d: tag %0d row %0d, expected tag %0d row %0d", k, op_tag[k], op_row[k], t, i));
    for (int p = 0; p < ports; p++) begin
      if (tag_enable[t][p] && valid[p]) check_row(t, k, i, p);
    end
    if (i == 0) begin
      for (int p = 0; p < ports; p++) begin
        if (tag_enable[t][p] && wb_transferred[tag_sources[t][p]] < tag_needs[t][p])
          fail($sformatf("lane %0d tag %0d: v%0d read while %0d of its writeback rows are still in the execution lanes",
                         k, t, tag_sources[t][p], tag_needs[t][p] - wb_transferred[tag_sources[t][p]]));
      end
      tag_start[t][k] = cyc;
      if (tag_first[t] >= 0 && cyc != tag_first[t])
        fail($sformatf("lane %0d tag %0d: first operand in cycle %0d, expected %0d", k, t, cyc, tag_first[t]));
    end else if (tag_contiguous[t] && cyc != tag_start[t][k] + i) begin
      fail($sformatf("lane %0d tag %0d: row %0d in cycle %0d, stream started in %0d", k, t, i, cyc, tag_start[t][k]));
    end

    // last corrected and uncorrectable word, when one event stands alone in the cycle
    for (int j = 0; j < 2; j++) begin
      int events;
      events = 0;
      for (int p = 0; p < ports; p++) begin
        if (!tag_enable[t][p]) continue;
        for (int w = 0; w < words; w++) begin
          if (j == 0 ? snap_corrected[t][k][i][p][w] : snap_uncorrectable[t][k][i][p][w]) begin
            events++;
            expect_last[k][j] = last_record(tag_sources[t][p], i, w, snap_syndrome[t][k][i][p][7*w +: 7]);
          end
        end
      end
      if (events > 1) last_known[k][j] = 1'b0;
      if (events == 1) last_known[k][j] = 1'b1;
    end

    if (tag_wb[t]) lane_result(t, k, i);
    expect_row[k]++;
    if (expect_row[k] == 16) begin
      expect_row[k] = 0;
      void'(expect_queue[k].pop_front());
      tag_lanes[t]++;
      if (tag_lanes[t] == 4) tag_open[t] = 1'b0;
    end
  endtask


  // writeback of one row, as the lane stores it
  task automatic wb_transfer(int k, wb_t item);
    int n;
    bit bad;
    logic [31:0] data;
    logic [6:0] check;
    n = 4 * int'(item.row) + k;
    for (int w = 0; w < words; w++) begin
      bad = 1'b0;
      for (int b = 4 * w; b < 4 * w + 4; b++) bad |= item.parity[b] != ^item.data[8*b +: 8];
      if (bad) expect_count[k + 1][3]++;
      if (!item.free) continue;
      data = item.data[32*w +: 32];
      check = bad ? ~encode(data) : encode(data);
      if ((inject_mode[k] == 1 || inject_mode[k] == 2) && inject_word[k] == w) begin
        data ^= inject_data[k];
        check ^= inject_check[k];
      end
      ref_data[item.target][n][w] = data;
      ref_check[item.target][n][w] = check;
      ref_unknown[item.target][n][w] = 1'b0;
    end
    if (inject_mode[k] == 1) inject_mode[k] = 0;
    if (item.free) ref_written[item.target] = 1'b1;
    else begin
      wb_transferred[item.target]++;
      wb_last_cycle[item.target] = cyc;
    end
  endtask

  task automatic drive_force(int k);
    wb_force_shown[k] = 1'b1;
    wb_valid[k] <= 1'b1;
    wb_reg[k] <= force_item[k].target;
    wb_row[k] <= force_item[k].row;
    wb_data[k] <= force_item[k].data;
    wb_parity[k] <= force_item[k].parity;
  endtask

  task automatic wb_step(int k);
    int occupancy;
    // a result queued while the forced row is shown must not be booked as the transfer
    if (wb_valid[k] && wb_ready[k] === 1'b1 && wb_force_shown[k]) begin
      wb_transfer(k, force_item[k]);
      wb_force[k] = 1'b0;
      quiet[k] = 0;
    end else if (wb_valid[k] && wb_ready[k] === 1'b1) begin
      wb_transfer(k, wb_queue[k].pop_front());
      quiet[k] = 0;
    end else if (wb_valid[k]) begin
      quiet[k] = 0;
    end else begin
      quiet[k]++;
    end
    if (wb_ready[k] !== 1'b1) wb_ready_low_cycles++;
    if (quiet[k] > 24 && wb_ready[k] !== 1'b1) fail($sformatf("lane %0d: wb_ready low with no writeback for 24 cycles", k));
    wb_force_shown[k] = 1'b0;
    if (wb_queue[k].size() > 0 && wb_queue[k][0].due <= cyc + 1 && !wb_hold[k]) begin
      wb_valid[k] <= 1'b1;
      wb_reg[k] <= wb_queue[k][0].target;
      wb_row[k] <= wb_queue[k][0].row;
      wb_data[k] <= wb_queue[k][0].data;
      wb_parity[k] <= wb_queue[k][0].parity;
    end else if (wb_force[k] && wb_queue[k].size() == 0) begin
      drive_force(k);
    end else begin
      wb_valid[k] <= 1'b0;
      wb_reg[k] <= 6'($urandom);
      wb_row[k] <= 4'($urandom);
      wb_data[k] <= {4{$urandom}};
    end
    occupancy = wb_queue[k].size() + held[k].size();
    if (occupancy > ready_limit[k] + 4) fail($sformatf("lane %0d: %0d results, more than op_ready allows", k, occupancy));
    if (occupancy >= ready_limit[k] || (stall_percent[k] > 0 && $urandom_range(99) < stall_percent[k])) begin
      op_ready[k] <= 1'b0;
      op_ready_low_cycles++;
    end else begin
      op_ready[k] <= 1'b1;
    end
  endtask

  // store and load ports
  int store_ready_percent = 100;
  int store_block_until = 0;
  bit store_waiting = 1'b0;
  int store_count = 0;
  bit load_hold = 1'b0;
  int load_taken = 0;
  int last_load_cycle = 0;

  int store_cycles [$];
  int load_rise = -1;
  bit load_ready_before = 1'b0;

  task automatic store_step();
    group_t item;
    if (store_valid === 1'b1) begin
      if (store_queue.size() == 0) begin
        fail("store_valid with no store open");
      end else begin
        item = store_queue[0];
        for (int i = 0; i < group_bytes; i++) begin
          if (item.unknown[i]) begin
            if (store_parity[i] !== ~^store_data[8*i +: 8]) fail($sformatf("store group %0d byte %0d: poison lost", store_count, i));
          end else if (store_data[8*i +: 8] !== item.data[8*i +: 8] || store_parity[i] !== item.parity[i]) begin
            fail($sformatf("store group %0d byte %0d: got %h/%b, expected %h/%b", store_count, i,
                           store_data[8*i +: 8], store_parity[i], item.data[8*i +: 8], item.parity[i]));
          end
        end
        if (store_ready) begin
          void'(store_queue.pop_front());
          store_count++;
          store_cycles.push_back(cyc);
        end
      end
      store_waiting = !store_ready;
    end else begin
      if (store_valid !== 1'b0) fail("store_valid unknown");
      if (store_waiting) fail("store_valid fell before its transfer");
      store_waiting = 1'b0;
    end
    store_ready <= cyc + 1 >= store_block_until && $urandom_range(99) < store_ready_percent;
  endtask

  bit load_force = 1'b0;

  task automatic load_step();
    if (load_ready !== 1'b0 && load_ready !== 1'b1) fail("load_ready unknown");
    if (load_ready === 1'b1 && load_queue.size() == 0) fail("load_ready high with no load open");
    if (load_ready === 1'b1 && !load_ready_before) load_rise = cyc;
    load_ready_before = load_ready === 1'b1;
    if (load_valid && load_ready === 1'b1 && load_queue.size() > 0) begin
      void'(load_queue.pop_front());
      load_taken++;
      last_load_cycle = cyc;
    end
    if (load_queue.size() > 0 && !load_hold) begin
      load_valid <= 1'b1;
      load_data <= load_queue[0].data;
      load_parity <= load_queue[0].parity;
    end else begin
      load_valid <= load_force;
      load_data <= {8{$urandom}};
    end
  endtask

  // reset windows: closed from the edge a reset is seen until three edges after it ends,
  // where the lanes' copy of the internal reset acts; after a pulse shorter than a cycle
  // the port gates open an edge earlier, while the lanes still run
  int core_open_edges = 0;
  bit core_flushed = 1'b0;
  bit issue_force = 1'b0;

  task automatic flush_core();
    for (int k = 0; k < lanes; k++) begin
      expect_queue[k].delete();
      expect_row[k] = 0;
      wb_queue[k].delete();
      held[k].delete();
      beats_after_low[k] = 0;
      inject_mode[k] = 0;
      inject_data[k] = '0;
      inject_check[k] = '0;
    end
    for (int t = 0; t < tags; t++) tag_open[t] = 1'b0;
    for (int k = 0; k < lanes; k++) begin
      held_tag[k] = '0;
      held_row[k] = '0;
    end
    for (int r = 0; r < registers; r++) wb_promised[r] = wb_transferred[r];
    store_queue.delete();
    load_queue.delete();
    store_waiting = 1'b0;
    for (int i = 0; i < 5; i++) begin
      for (int a = 0; a < 5; a++) expect_count[i][a] = 0;
    end
    for (int k = 0; k < lanes; k++) begin
      last_known[k][0] = 1'b1;
      last_known[k][1] = 1'b1;
      expect_last[k][0] = '0;
      expect_last[k][1] = '0;
    end
    busy_until = 0;
    for (int k = 0; k < lanes; k++) begin
      op_ready[k] <= 1'b1;
      wb_force_shown[k] = 1'b0;
      if (wb_force[k]) drive_force(k);
      else wb_valid[k] <= 1'b0;
    end
    load_valid <= load_force;
    store_ready <= 1'b1;
  endtask

  task automatic check_closed();
    if (issue_ready !== 1'b0 || load_ready !== 1'b0 || store_valid !== 1'b0)
      fail($sformatf("core reset: issue_ready %b load_ready %b store_valid %b", issue_ready, load_ready, store_valid));
    for (int k = 0; k < lanes; k++) begin
      if (wb_ready[k] !== 1'b0) fail($sformatf("core reset: lane %0d wb_ready %b", k, wb_ready[k]));
      for (int p = 0; p < ports; p++) begin
        if (op_valid[k][p] !== 1'b0) fail($sformatf("core reset: lane %0d op%0d_valid %b", k, p, op_valid[k][p]));
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_open_edges = 0;
      if (checks_on) check_closed();
      if (!core_flushed) flush_core();
      core_flushed = 1'b1;
      for (int k = 0; k < lanes; k++) quiet[k] = 0;
    end else if (core_open_edges < 3) begin
      core_open_edges++;
      if (checks_on) check_closed();
    end else if (checks_on) begin
      core_flushed = 1'b0;
      if (issue_ready !== 1'b0 && issue_ready !== 1'b1) fail("issue_ready unknown");
      if (pin_issue_valid && issue_ready === 1'b1) begin
        if (verbose) $display("cycle %0d: command %h", cyc, pin_issue_cmd);
        accept(pin_issue_cmd, cyc);
      end
      for (int k = 0; k < lanes; k++) begin
        lane_beat(k);
        wb_step(k);
      end
      store_step();
      load_step();
    end
  end

  // ring driver and monitor
  typedef struct packed {
    logic [7:0] value;
    logic frame;
    logic [2:0] kind;
    logic care;
    logic [7:0] id;
    logic last;
  } ring_byte_t;

  typedef struct packed {
    logic [3:0] address;
    logic write;
    logic [2:0] hop;
    logic [31:0] data;
    logic [7:0] id;
  } packet_t;

  localparam logic [2:0] PLAIN = 3'd0;
  localparam logic [2:0] HEADER = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] CAPTURE = 3'd3;

  ring_byte_t ring_pipe [$];
  packet_t ring_queue [$];
  packet_t ring_packet;
  int ring_position = 8;
  int ring_open_edges = 0;
  int ring_next_id = 0;
  logic [31:0] ring_result [256];
  logic [7:0] ring_status [256];
  bit ring_done [256];
  bit ring_lost [256];

  initial begin
    ring_packet = '0;
    for (int i = 0; i < 256; i++) begin
      ring_result[i] = '0;
      ring_status[i] = '0;
      ring_done[i] = 1'b0;
      ring_lost[i] = 1'b0;
    end
  end

  task automatic ring_compare(ring_byte_t entry);
    int position;
    if (ring_out_frame !== entry.frame) fail($sformatf("ring: frame %b, expected %b", ring_out_frame, entry.frame));
    case (entry.kind)
      STATUS: begin
        if (ring_out[7:2] !== entry.value[7:2] || ring_out[0] !== 1'b1)
          fail($sformatf("ring packet %0d: status %h, sent %h", entry.id, ring_out, entry.value));
        ring_status[entry.id] = ring_out;
      end
      CAPTURE: begin
        position = entry.value;
        ring_result[entry.id][8*position +: 8] = ring_out;
      end
      default: begin
        if (ring_out !== entry.value) fail($sformatf("ring: byte %h, expected %h", ring_out, entry.value));
      end
    endcase
    if (entry.last) ring_done[entry.id] = 1'b1;
  endtask

  always @(posedge ring_clk) begin
    ring_byte_t entry;
    logic [2:0] hop_out;
    bit target;
    if (!ring_rst_n) begin
      if (checks_on && ring_out_frame !== 1'b0) fail("ring reset: ring_out_frame high");
      while (ring_pipe.size() > 0) begin
        entry = ring_pipe.pop_front();
        if (entry.last) begin
          ring_lost[entry.id] = 1'b1;
          ring_done[entry.id] = 1'b1;
        end
      end
      if (ring_position < 8) begin
        ring_lost[ring_packet.id] = 1'b1;
        ring_done[ring_packet.id] = 1'b1;
      end
      ring_position = 8;
      ring_open_edges = 0;
    end else begin
      if (ring_open_edges < 1000) ring_open_edges++;
      if (ring_pipe.size() > RING_DELAY) begin
        entry = ring_pipe.pop_front();
        if (entry.care && checks_on) ring_compare(entry);
        else if (entry.last) ring_done[entry.id] = 1'b1;
      end
    end

    // next byte in
    entry = '0;
    entry.care = ring_rst_n && ring_open_edges >= 12;
    if (ring_position >= 8 && ring_queue.size() > 0 && entry.care) begin
      ring_packet = ring_queue.pop_front();
      ring_position = 0;
    end
    if (ring_position < 8) begin
      target = ring_packet.hop < 3'd5;
      hop_out = ring_packet.hop - 3'd5;
      entry.id = ring_packet.id;
      case (ring_position)
        0: begin
          ring_in <= {ring_packet.address, ring_packet.write, ring_packet.hop};
          entry.value = {ring_packet.address, ring_packet.write, hop_out};
          entry.kind = HEADER;
          entry.frame = 1'b1;
        end
        1: begin
          entry.value = 8'($urandom);
          ring_in <= entry.value;
          entry.kind = target ? STATUS : PLAIN;
        end
        2, 3: begin
          entry.value = 8'($urandom);
          ring_in <= entry.value;
        end
        default: begin
          if (ring_packet.write || !target) begin
            entry.value = ring_packet.data[8*(ring_position - 4) +: 8];
          end else begin
            entry.value = 8'(ring_position - 4);
            entry.kind = CAPTURE;
          end
          ring_in <= ring_packet.data[8*(ring_position - 4) +: 8];
          entry.last = ring_position == 7;
        end
      endcase
      ring_in_frame <= ring_position == 0;
      ring_position++;
    end else begin
      entry.value = 8'($urandom);
      ring_in <= entry.value;
      ring_in_frame <= 1'b0;
    end
    ring_pipe.push_back(entry);
  end

  task automatic ring_send(int hop, int address, bit write, logic [31:0] data, output int id);
    packet_t packet;
    id = ring_next_id;
    ring_next_id = (ring_next_id + 1) % 256;
    ring_done[id] = 1'b0;
    ring_lost[id] = 1'b0;
    ring_status[id] = '0;
    packet.address = 4'(address);
    packet.write = write;
    packet.hop = 3'(hop);
    packet.data = write ? data : $urandom;
    packet.id = 8'(id);
    ring_queue.push_back(packet);
  endtask

  task automatic ring_wait(int id);
    int waited;
    waited = 0;
    while (!ring_done[id]) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("ring packet %0d never returned", id));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // node 0 is the top, node k+1 lane k
  task automatic ring_access(int node, int address, bit write, logic [31:0] data,
                             output logic [31:0] value, output bit not_ready);
    int id;
    ring_send(HOP[node], address, write, data, id);
    ring_wait(id);
    value = ring_result[id];
    not_ready = ring_status[id][1];
  endtask

  task automatic ring_expect(int node, int address, logic [31:0] expected, string what);
    logic [31:0] value;
    bit not_ready;
    ring_access(node, address, 1'b0, '0, value, not_ready);
    if (not_ready) fail($sformatf("ring: node %0d %s not ready", node, what));
    else if (value !== expected) fail($sformatf("ring: node %0d %s %h, expected %h", node, what, value, expected));
  endtask

  task automatic ring_write(int node, int address, logic [31:0] data);
    logic [31:0] value;
    bit not_ready;
    ring_access(node, address, 1'b1, data, value, not_ready);
    if (not_ready) fail($sformatf("ring: write to node %0d not ready", node));
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // core-side helpers
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // the core monitor applies every transfer to the reference
  task automatic issue(logic [63:0] cmd, output int accepted);
    int waited;
    waited = 0;
    issue_valid <= 1'b1;
    issue_cmd <= cmd;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("command %h never taken", cmd));
        $display("BENCH FAIL");
        $finish;
      end
    end while (!(pin_issue_valid && pin_issue_cmd == cmd && issue_ready === 1'b1 && core_rst_n && core_open_edges >= 3));
    accepted = cyc;
    issue_valid <= 1'b0;
    issue_cmd <= {$urandom, $urandom};
  endtask

  function automatic logic [63:0] read_command(int vs1, int vs2, int vs3, int enable, bit wb, int vd, int t);
    return command(OP_READ, vd, vs1, vs2, vs3, enable, wb, 0, 0, t);
  endfunction

  task automatic open_tag(output int t);
    t = next_tag;
    next_tag = (next_tag + 1) % 16;
    if (tag_open[t]) fail($sformatf("bench reuses open tag %0d", t));
    tag_open[t] = 1'b1;
    tag_first[t] = -1;
    tag_contiguous[t] = 1'b0;
  endtask

  task automatic read(int vs1, int vs2, int vs3, int enable, bit wb, int vd, output int t, output int accepted);
    open_tag(t);
    issue(read_command(vs1, vs2, vs3, enable, wb, vd, t), accepted);
  endtask

  task automatic read_back(int r);
    int t, accepted;
    read(r, 0, 0, 1, 1'b0, 0, t, accepted);
  endtask

  task automatic run(int op, int vd, int vs1, int vs2, int eew, int amount, output int accepted);
    issue(command(op, vd, vs1, vs2, 0, 0, 0, eew, amount, 0), accepted);
  endtask

  task automatic wait_tag(int t);
    int waited;
    waited = 0;
    while (tag_open[t]) begin
      @(posedge core_clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("read %0d never finished", t));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  function automatic bit core_busy();
    bit busy;
    busy = store_queue.size() > 0 || load_queue.size() > 0 || cyc < busy_until + 12;
    for (int t = 0; t < tags; t++) busy |= tag_open[t];
    for (int k = 0; k < lanes; k++) busy |= wb_queue[k].size() > 0 || held[k].size() > 0 || wb_valid[k];
    return busy;
  endfunction

  task automatic settle();
    int waited;
    waited = 0;
    @(posedge core_clk);
    while (core_busy()) begin
      @(posedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail("block never went idle");
        $display("BENCH FAIL");
        $finish;
      end
    end
    cycles(16);
    if (issue_ready !== 1'b1) fail("issue_ready low on an idle block");
  endtask

  // free writebacks of whole registers, before any command uses them
  task automatic push_row(int r, int n, logic [127:0] data, logic [15:0] parity);
    wb_t item;
    item.target = 6'(r);
    item.row = 4'(n / 4);
    item.data = data;
    item.parity = parity;
    item.due = 0;
    item.free = 1'b1;
    wb_queue[n % 4].push_back(item);
  endtask

  task automatic preload(int r, int salt);
    logic [127:0] data;
    for (int n = 0; n < rows; n++) begin
      for (int i = 0; i < row_bytes; i++) data[8*i +: 8] = fill_byte(salt, r, 16 * n + i);
      push_row(r, n, data, parity16(data));
    end
  endtask

  task automatic make_load(int salt);
    for (int g = 0; g < groups; g++) begin
      for (int i = 0; i < group_bytes; i++) load_group[g][8*i +: 8] = fill_byte(salt, 99, 32 * g + i);
      for (int i = 0; i < group_bytes; i++) load_group_parity[g][i] = ^load_group[g][8*i +: 8];
    end
  endtask

  function automatic logic [31:0] saturate(int count);
    return count > 32'hFFFF ? 32'hFFFF : 32'(count);
  endfunction

  // counters over the ring, after the refresh has caught up
  task automatic check_counters();
    int ids [32];
    logic [31:0] expected [32];
    string names [32];
    int count;
    settle();
    ring_cycles(24);
    count = 0;
    ring_send(HOP[0], 1, 1'b0, '0, ids[count]);
    expected[count] = saturate(expect_count[0][1]);
    names[count++] = "ILLEGAL_COUNT";
    ring_send(HOP[0], 2, 1'b0, '0, ids[count]);
    expected[count] = poison_count_unsure ? 32'hFFFF_FFFF : saturate(expect_count[0][2]);
    names[count++] = "POISONED_COUNT";
    for (int k = 0; k < lanes; k++) begin
      for (int a = 1; a <= 4; a++) begin
        ring_send(HOP[k + 1], a, 1'b0, '0, ids[count]);
        expected[count] = (a == 2 || a == 1) && mask_count_unsure ? 32'hFFFF_FFFF : saturate(expect_count[k + 1][a]);
        names[count++] = $sformatf("lane %0d counter %0d", k, a);
      end
      for (int j = 0; j < 2; j++) begin
        ring_send(HOP[k + 1], 5 + j, 1'b0, '0, ids[count]);
        expected[count] = last_known[k][j] ? expect_last[k][j] : 32'hFFFF_FFFF;
        names[count++] = $sformatf("lane %0d LAST_%s", k, j == 0 ? "CORRECTED" : "UNCORRECTABLE");
      end
    end
    for (int i = 0; i < count; i++) begin
      ring_wait(ids[i]);
      if (ring_status[ids[i]][1]) fail($sformatf("%s: not ready", names[i]));
      else if (expected[i] !== 32'hFFFF_FFFF && ring_result[ids[i]] !== expected[i])
        fail($sformatf("%s: read %h, expected %h", names[i], ring_result[ids[i]], expected[i]));
    end
    for (int i = 0; i < 5; i++) begin
      for (int a = 0; a < 5; a++) expect_count[i][a] = 0;
    end
    mask_count_unsure = 1'b0;
    poison_count_unsure = 1'b0;
  endtask

  // inject into one word of a lane's writebacks
  task automatic set_inject(int k, logic [31:0] data, logic [6:0] check, int word, int mode);
    int ids [2];
    ring_send(HOP[k + 1], 7, 1'b1, data, ids[0]);
    ring_send(HOP[k + 1], 8, 1'b1, {20'd0, 2'(mode), 2'(word), 1'b0, check}, ids[1]);
    ring_wait(ids[0]);
    ring_wait(ids[1]);
  endtask

  task automatic inject_settled(int k, logic [31:0] data, logic [6:0] check, int word, int mode);
    ring_cycles(16);
    cycles(4);
    inject_data[k] = data;
    inject_check[k] = check;
    inject_word[k] = word;
    inject_mode[k] = mode;
  endtask

  // slot start of a permute-class command after the one before it in a chain, or on an
  // idle block when previous_slot is negative; -1 after a load or a store, whose port
  // decides the next start
  function automatic int slot_start(logic [63:0] cmd, int accepted, logic [63:0] previous, int previous_slot);
    int op, earliest, usual;
    op = cmd[3:0];
    earliest = accepted + (op == OP_COMPRESS ? 7 : 3);
    if (previous_slot < 0) return earliest;
    if (previous[3:0] == OP_LOAD || previous[3:0] == OP_STORE) return -1;
    usual = previous_slot + 32;
    // mask row 0 lies in lane 0, which the gather holds to its S + 31, and the compress
    // starts 3 cycles after that row is read
    if (op == OP_COMPRESS && previous[3:0] == OP_GATHER) usual = previous_slot + 35;
    return usual > earliest ? usual : earliest;
  endfunction

  // edge of the last source read that destination group 31 needs
  function automatic int last_source_read(logic [63:0] cmd, int slot);
    int op, skip;
    op = cmd[3:0];
    skip = (int'(cmd[43:34]) << cmd[33:32]) / 32;
    case (op)
      OP_GATHER: return slot + 32;
      OP_SLIDE_DOWN: return skip == 0 ? slot + 31 : -1;
      OP_SLIDE_UP: return skip < 32 ? slot + 31 : -1;
      OP_COMPRESS: return slot + 31;
      default: return -1;
    endcase
  endfunction

  task automatic figure(string name, int value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // row latency of a permute from the data macros' own accesses
  realtime clock_period = 0.0;
  realtime monitor_time;
  int monitor_cycle;
  int latency_skew = 0;
  string latency_bad = "";

  int row_writes [64];
  int row_written [64];
  int data_reads [64][$];
  int aux_reads [64][$];
  int packed_element [1024];

  // worst rows: all, by kind (op - 1), slides by direction, byte offset and odd group count
  int slide_offsets [4] = '{0, 15, 16, 31};
  int row_worst;
  int fill_worst;
  int kind_worst [4];
  int slide_worst [2][4][2];
  int kind_rows [4];
  int kind_fill [4];

  task automatic monitor_start();
    sram_monitor::accesses.delete();
    @(posedge core_clk);
    monitor_time = $realtime;

    // numbered as edges, where edge A + 1 ends cycle A
    monitor_cycle = cyc + 1;
    sram_monitor::recording = 1'b1;
  endtask

  function automatic int monitor_cycle_of(realtime stamp);
    return monitor_cycle + $rtoi((stamp - monitor_time) / clock_period + 0.5);
  endfunction

  function automatic logic [7:0] ref_byte(int r, int b);
    return ref_data[r][b / 16][(b % 16) / 4][8 * (b % 4) +: 8];
  endfunction

  // last read of a source row at or before a write, -1 if the monitor saw none
  function automatic int last_read(bit aux, int n, int limit);
    int latest;
    latest = -1;
    if (aux) begin
      for (int j = 0; j < aux_reads[n].size(); j++)
        if (aux_reads[n][j] <= limit && aux_reads[n][j] > latest) latest = aux_reads[n][j];
    end else begin
      for (int j = 0; j < data_reads[n].size(); j++)
        if (data_reads[n][j] <= limit && data_reads[n][j] > latest) latest = data_reads[n][j];
    end
    return latest;
  endfunction

  // sort the recorded accesses by register row; the bad inputs exist only to show the checks fail
  task automatic monitor_rows(logic [63:0] cmd, string name);
    int op, vd, vs1, vs2, lane, bank, r, n, cycle;
    bit dropped;
    sram_monitor::access_t access;
    op = cmd[3:0];
    vd = cmd[9:4];
    vs1 = cmd[15:10];
    vs2 = cmd[21:16];
    for (int m = 0; m < rows; m++) begin
      row_writes[m] = 0;
      row_written[m] = -1;
      data_reads[m].delete();
      aux_reads[m].delete();
    end
    dropped = 1'b0;
    foreach (sram_monitor::accesses[j]) begin
      access = sram_monitor::accesses[j];
      if (latency_bad == "path" && j == 0) access.path = "vrf_tb.dut.u_macro";
      if (!dropped && access.write === 1'b1 && latency_bad == "write" ||
          !dropped && access.write === 1'b0 && latency_bad == "read") begin
        dropped = 1'b1;
        continue;
      end
      if (!macro_place(access.path, lane, bank)) begin
        fail($sformatf("%s: no lane and bank in the macro path %s", name, access.path));
        continue;
      end
      cycle = monitor_cycle_of(access.stamp);
      if (access.enable !== 1'b1 || access.write === 1'bx || ^access.address === 1'bx) begin
        fail($sformatf("%s: unknown access of %s in cycle %0d", name, access.path, cycle));
        continue;
      end
      macro_row(lane, bank, access.address, r, n);
      if (access.write) begin
        if (r != vd) fail($sformatf("%s: register %0d row %0d written in cycle %0d", name, r, n, cycle));
        else begin
          row_writes[n]++;
          row_written[n] = cycle + latency_skew;
        end
      end else if (r == vs1) begin
        data_reads[n].push_back(cycle);
      end else if (r == vs2 && (op == OP_GATHER || op == OP_COMPRESS)) begin
        aux_reads[n].push_back(cycle);
      end
    end
  endtask

  // Every destination row against the source rows its bytes need. Rows that take no source
  // byte are fill rows, timed from their index row or the last mask row (slides: not timed).
  task automatic row_latency(logic [63:0] cmd, int slot, string name, int offset, int parity);
    int op, vd, vs1, vs2, eew, size, count, shift, source, mask_rows, position, e, latest, read, latency;
    int worst, worst_row, worst_read, fills, fill_case;
    logic [63:0] data_need, aux_need, index;
    logic [7:0] mask;
    bit fill, missing;
    string fill_note;
    op = cmd[3:0];
    vd = cmd[9:4];
    vs1 = cmd[15:10];
    vs2 = cmd[21:16];
    eew = cmd[33:32];
    size = 1 << eew;
    count = 32 / size;
    shift = int'(cmd[43:34]) << eew;
    mask_rows = eew == 3 ? 1 : 8 >> eew;
    monitor_rows(cmd, name);

    // destination byte to the compress element it holds
    if (op == OP_COMPRESS) begin
      position = 0;
      for (int element = 0; element < 1024 / size; element++) begin
        mask = ref_byte(vs2, element / 8);
        if (mask[element % 8]) begin
          for (int i = 0; i < size; i++) packed_element[position++] = element;
        end
      end
      while (position < 1024) packed_element[position++] = -1;
    end

    worst = -1;
    worst_row = 0;
    worst_read = 0;
    fills = 0;
    fill_case = -1;
    for (int n = 0; n < rows; n++) begin
      if (row_writes[n] != 1) begin
        fail($sformatf("%s: row %0d of v%0d written %0d times", name, n, vd, row_writes[n]));
        continue;
      end
      data_need = '0;
      aux_need = '0;
      for (int b = 16 * n; b < 16 * n + 16; b++) begin
        case (op)
          OP_SLIDE_UP, OP_SLIDE_DOWN: begin
            source = op == OP_SLIDE_UP ? b - shift : b + shift;
            if (source >= 0 && source < 1024) data_need[source / 16] = 1'b1;
          end
          OP_GATHER: begin
            index = '0;
            for (int i = 0; i < size; i++) index[8*i +: 8] = ref_byte(vs2, b - b % size + i);
            aux_need[n] = 1'b1;
            if (index < 64'(count)) data_need[(b - b % 32 + int'(index) * size + b % size) / 16] = 1'b1;
          end
          default: begin
            e = packed_element[b];
            if (e >= 0) begin
              data_need[(e * size + b % size) / 16] = 1'b1;
              for (int m = 0; m <= e / 128; m++) aux_need[m] = 1'b1;
            end else begin
              for (int m = 0; m < mask_rows; m++) aux_need[m] = 1'b1;
            end
          end
        endcase
      end

      // the last of the reads that the row needs
      fill = data_need == 0;
      latest = -1;
      missing = 1'b0;
      for (int m = 0; m < rows; m++) begin
        for (int aux = 0; aux < 2; aux++) begin
          if (!(aux ? aux_need[m] : data_need[m])) continue;
          read = last_read(aux, m, row_written[n]);
          if (read < 0) begin
            fail($sformatf("%s: row %0d of v%0d needs row %0d of v%0d, not read by cycle %0d", name, n, vd, m,
                           aux ? vs2 : vs1, row_written[n]));
            missing = 1'b1;
          end else if (read > latest) latest = read;
        end
      end
      if (missing) continue;
      if (fill) begin
        fills++;
        kind_fill[op - 1]++;
        if (op == OP_SLIDE_UP || op == OP_SLIDE_DOWN) begin
          if (verbose) $display("%s: row %0d fill, written at S + %0d", name, n, row_written[n] - slot);
          continue;
        end
      end
      latency = row_written[n] - latest;
      fill_note = "";
      if (fill) fill_note = " fill";
      if (verbose) $display("%s: row %0d%s written at S + %0d, last read at S + %0d: %0d cycles", name, n,
                            fill_note, row_written[n] - slot, latest - slot, latency);
      if (fill) begin
        if (latency > fill_case) fill_case = latency;
        if (latency > fill_worst) fill_worst = latency;
        continue;
      end
      kind_rows[op - 1]++;
      if (latency > worst) begin
        worst = latency;
        worst_row = n;
        worst_read = latest;
      end
    end

    fill_note = "";
    if (fill_case >= 0) fill_note = $sformatf(", %0d cycles", fill_case);
    if (worst >= 0) begin
      $display("row latency: %s: %0d cycles at row %0d (lane %0d), written at S + %0d, last read at S + %0d; %0d fill rows%s",
               name, worst, worst_row, worst_row % 4, row_written[worst_row] - slot, worst_read - slot, fills, fill_note);
    end else begin
      $display("row latency: %s: all %0d rows fill%s", name, fills, fill_note);
    end
    if (worst > row_worst) row_worst = worst;
    if (worst > kind_worst[op - 1]) kind_worst[op - 1] = worst;
    if (offset >= 0 && worst > slide_worst[op - 1][offset][parity]) slide_worst[op - 1][offset][parity] = worst;
  endtask

  // one permute on an idle block
  task automatic latency_case(logic [63:0] cmd, string name, int offset = -1, int parity = 0);
    int accepted;
    monitor_start();
    issue(cmd, accepted);
    settle();
    sram_monitor::recording = 1'b0;
    row_latency(cmd, slot_start(cmd, accepted, '0, -1), name, offset, parity);
  endtask

  // gather index of element e in row n: in range, a row out of range (fill), and a row with
  // every other index out of range
  function automatic logic [63:0] gather_index(int eew, int n, int e);
    int count;
    count = 32 >> eew;
    if (n == 13 || n == 18) return 64'(count + e % 3);
    if ((n == 22 || n == 23) && e % 2 == 1) return 64'(1) << (8 * (1 << eew) - 1);
    return 64'((5 * e + n / 2 + 3) % count);
  endfunction

  task automatic test_row_latency();
    int vs1, vd, eew, shift, size, lane, bank;
    realtime first_edge;
    logic [127:0] data;
    logic [63:0] index;
    string directions [2], parities [2], masks [4], sparse [3];
    int element;
    directions = '{"up", "down"};
    parities = '{"even", "odd"};
    masks = '{"all", "none", "alternate", "last"};
    sparse = '{"first element", "one element a group", "elements 0 to 15 and the last"};

    // the parser reads netlist names as well as the simulator's own
    if (!macro_place("vrf_tb.dut.u_lane3.\\g_bank[2].u_bank.u_data.u_macro ", lane, bank) || lane != 3 || bank != 2)
      fail("macro path of a netlist not parsed");
    if (!macro_place("vrf_tb.dut.u_u_lane1.g_bank[0].u_bank.u_data.u_macro", lane, bank) || lane != 1 || bank != 0)
      fail("macro path of the top netlist not parsed");
    if (macro_place("vrf_tb.dut.u_lane1.u_check.u_macro", lane, bank)) fail("macro path without a bank parsed");

    @(posedge core_clk);
    first_edge = $realtime;
    @(posedge core_clk);
    clock_period = $realtime - first_edge;
    void'($value$plusargs("latency_skew=%d", latency_skew));
    void'($value$plusargs("latency_bad=%s", latency_bad));
    row_worst = -1;
    fill_worst = -1;
    for (int k = 0; k < 4; k++) begin
      kind_worst[k] = -1;
      kind_rows[k] = 0;
      kind_fill[k] = 0;
    end
    for (int d = 0; d < 2; d++) begin
      for (int o = 0; o < 4; o++) slide_worst[d][o] = '{-1, -1};
    end

    // index registers by width, masks all, none, alternate and last element by width
    for (int w = 0; w < 4; w++) begin
      size = 1 << w;
      for (int n = 0; n < rows; n++) begin
        for (int i = 0; i < row_bytes; i += size) begin
          index = gather_index(w, n, (16 * (n % 2) + i) / size);
          for (int j = 0; j < size; j++) data[8 * (i + j) +: 8] = index[8*j +: 8];
        end
        push_row(12 + w, n, data, parity16(data));
      end
    end
    for (int n = 0; n < rows; n++) begin
      push_row(50, n, {16{8'hFF}}, parity16({16{8'hFF}}));
      push_row(51, n, '0, '0);
      push_row(52, n, {16{8'h55}}, parity16({16{8'h55}}));
      for (int w = 0; w < 4; w++) begin
        data = '0;
        if (n == ((1024 >> w) - 1) / 128) data[127] = 1'b1;
        push_row(53 + w, n, data, parity16(data));
      end

      // sparse masks: element 0 alone, the first element of each data group by width, and
      // elements 0 to 15 with the last at 8 and 64 bits
      data = n == 0 ? 128'd1 : '0;
      push_row(57, n, data, parity16(data));
      for (int w = 0; w < 4; w++) begin
        data = '0;
        for (int g = 0; g < 32; g++) begin
          element = g * (32 >> w);
          if (element / 128 == n) data[element % 128] = 1'b1;
        end
        push_row(58 + w, n, data, parity16(data));
      end
      for (int w = 0; w < 4; w += 3) begin
        data = '0;
        if (n == 0) data[15:0] = '1;
        if (n == ((1024 >> w) - 1) / 128) data[((1024 >> w) - 1) % 128] = 1'b1;
        push_row(w == 0 ? 62 : 63, n, data, parity16(data));
      end
    end
    settle();

    // An odd k puts the slide's own read at a row's write edge on that row's lane pair, and
    // the write waits where the read takes its bank, so odd k runs at every bank offset.
    for (int up = 1; up >= 0; up--) begin
      for (int k = 0; k < 4; k++) begin
        for (int o = 0; o < 4; o++) begin
          if (slide_offsets[o] % 2 == 1) eew = 0;
          else if (slide_offsets[o] == 16) eew = k % 2 ? 2 : 1;
          else eew = k % 2 ? 1 : 3;
          shift = 32 * k + slide_offsets[o];
          vs1 = 1 + (k + o) % 4;
          for (int bank_offset = 0; bank_offset < 4; bank_offset++) begin
            if (k % 2 == 0 && bank_offset != (k + o + up) % 4) continue;
            vd = 40 + (vs1 + bank_offset) % 4;
            latency_case(command(up ? OP_SLIDE_UP : OP_SLIDE_DOWN, vd, vs1, 0, 0, 0, 0, eew, shift >> eew),
                         $sformatf("slide %s v%0d from v%0d, %0d-bit by %0d (k %0d, offset %0d, bank offset %0d)",
                                   directions[1 - up], vd, vs1, 8 << eew, shift >> eew, k, slide_offsets[o], bank_offset),
                         o, k % 2);
          end
        end
      end
    end

    for (int w = 0; w < 4; w++) begin
      latency_case(command(OP_GATHER, 44 + (w + 1) % 4, 1 + w, 12 + w, 0, 0, 0, w),
                   $sformatf("gather v%0d from v%0d by v%0d, %0d-bit", 44 + (w + 1) % 4, 1 + w, 12 + w, 8 << w));
    end

    for (int w = 0; w < 4; w++) begin
      for (int m = 0; m < 4; m++) begin
        vs1 = 1 + (w + m) % 4;
        vd = 44 + (w + 2 * m) % 4;
        latency_case(command(OP_COMPRESS, vd, vs1, m == 3 ? 53 + w : 50 + m, 0, 0, 0, w),
                     $sformatf("compress v%0d from v%0d by v%0d (%s), %0d-bit", vd, vs1, m == 3 ? 53 + w : 50 + m,
                               masks[m], 8 << w));
      end
    end

    for (int w = 0; w < 4; w++) begin
      for (int m = 0; m < 3; m++) begin
        if (m == 2 && w % 3 != 0) continue;
        vs1 = 1 + (w + m) % 4;
        vd = 44 + (w + 2 * m + 1) % 4;
        latency_case(command(OP_COMPRESS, vd, vs1, m == 0 ? 57 : m == 1 ? 58 + w : w == 0 ? 62 : 63, 0, 0, 0, w),
                     $sformatf("compress v%0d from v%0d (%s), %0d-bit", vd, vs1, sparse[m], 8 << w));
      end
    end

    figure("permute_latency_cycles", row_worst);
    figure("permute_latency_cycles_slide_up", kind_worst[OP_SLIDE_UP - 1]);
    figure("permute_latency_cycles_slide_down", kind_worst[OP_SLIDE_DOWN - 1]);
    figure("permute_latency_cycles_gather", kind_worst[OP_GATHER - 1]);
    figure("permute_latency_cycles_compress", kind_worst[OP_COMPRESS - 1]);
    for (int d = 0; d < 2; d++) begin
      for (int o = 0; o < 4; o++) begin
        for (int p = 0; p < 2; p++)
          figure($sformatf("permute_latency_cycles_slide_%s_offset%0d_%s", directions[d], slide_offsets[o], parities[p]),
                 slide_worst[d][o][p]);
      end
    end
    figure("permute_fill_latency_cycles", fill_worst);
    $display("row latency: rows timed: slide up %0d, slide down %0d, gather %0d, compress %0d", kind_rows[0], kind_rows[1],
             kind_rows[2], kind_rows[3]);
    $display("row latency: fill rows: slide up %0d, slide down %0d (not timed), gather %0d, compress %0d", kind_fill[0],
             kind_fill[1], kind_fill[2], kind_fill[3]);
  endtask

  // runs
  task automatic test_latency();
    int t, accepted, first, latency, worst, load_accept, slot;
    logic [63:0] cmd;
    logic [127:0] data;
    bit taken;
    for (int r = 1; r <= 4; r++) preload(r, 1);
    for (int n = 0; n < rows; n++) begin
      data = '0;
      if (n == 63) data[127:120] = 8'h80;
      push_row(10, n, data, parity16(data));
      for (int i = 0; i < row_bytes; i++) data[8*i +: 8] = fill_byte(3, 11, 16 * n + i) % 40;
      push_row(11, n, data, parity16(data));
    end
    settle();

    // operand latency on an idle block
    read(1, 2, 3, 7, 1'b0, 0, t, accepted);
    tag_first[t] = accepted + 5;
    tag_contiguous[t] = 1'b1;
    wait_tag(t);
    figure("operand_latency_cycles", tag_start[t][0] - accepted);
    settle();
    read(0, 4, 0, 2, 1'b0, 0, t, accepted);
    tag_first[t] = accepted + 5;
    tag_contiguous[t] = 1'b1;
    settle();

    // permute latency through a dependent read
    worst = 0;
    for (int c = 0; c < 4; c++) begin
      case (c)
        0: cmd = command(OP_SLIDE_UP, 20, 1, 0, 0, 0, 0, 0, 1);
        1: cmd = command(OP_SLIDE_DOWN, 21, 2, 0, 0, 0, 0, 0, 1);
        2: cmd = command(OP_GATHER, 22, 1, 11);
        default: cmd = command(OP_COMPRESS, 23, 3, 10);
      endcase
      issue(cmd, accepted);
      slot = slot_start(cmd, accepted, '0, -1);
      read(20 + c, 0, 0, 1, 1'b0, 0, t, first);
      tag_first[t] = slot + 45;
      tag_contiguous[t] = 1'b1;
      wait_tag(t);
      latency = tag_start[t][0] - 5 - last_source_read(cmd, slot);
      if (latency > worst) worst = latency;
      settle();
    end
    figure("permute_dependent_latency_cycles", worst);
    test_row_latency();

    // load release
    make_load(5);
    run(OP_LOAD, 24, 0, 0, 0, 0, load_accept);
    read(24, 0, 0, 1, 1'b0, 0, t, accepted);
    wait_tag(t);
    if (tag_start[t][0] != last_load_cycle + 15)
      fail($sformatf("load: dependent read in cycle %0d, group 31 taken in %0d", tag_start[t][0], last_load_cycle));
    settle();

    // load_ready rises at S, and the next slot starts 3 cycles after the last transfer
    make_load(7);
    run(OP_LOAD, 26, 0, 0, 0, 0, load_accept);
    run(OP_SLIDE_UP, 27, 1, 0, 0, 1, accepted);
    read(27, 0, 0, 1, 1'b0, 0, t, first);
    wait_tag(t);
    if (load_rise != load_accept + 3) fail($sformatf("load accepted in cycle %0d: load_ready rose in %0d", load_accept, load_rise));
    if (tag_start[t][0] != last_load_cycle + 3 + 45)
      fail($sformatf("slide after a load: dependent read in cycle %0d, last group taken in %0d", tag_start[t][0], last_load_cycle));
    settle();

    // a store runs at one group a cycle from S + 4, and the next slot starts at S + 32
    store_cycles.delete();
    run(OP_STORE, 1, 1, 0, 0, 0, accepted);
    run(OP_SLIDE_DOWN, 28, 2, 0, 0, 1, first);
    read(28, 0, 0, 1, 1'b0, 0, t, first);
    tag_first[t] = accepted + 3 + 32 + 45;
    wait_tag(t);
    settle();
    if (store_cycles.size() != 32 || store_cycles[0] != accepted + 7 || store_cycles[31] != accepted + 38)
      fail($sformatf("store accepted in cycle %0d: %0d groups from cycle %0d to %0d", accepted, store_cycles.size(),
                     store_cycles[0], store_cycles[$]));

    // the queue holds two commands behind a waiting one
    make_load(6);
    load_hold = 1'b1;
    run(OP_LOAD, 25, 0, 0, 0, 0, accepted);
    read(25, 0, 0, 1, 1'b0, 0, t, accepted);
    read(1, 0, 0, 1, 1'b0, 0, t, accepted);
    read(2, 0, 0, 1, 1'b0, 0, t, first);
    if (first - accepted > 2) fail("queue took the third command late");
    taken = 1'b0;
    fork
      begin
        int late;
        read(3, 0, 0, 1, 1'b0, 0, t, late);
        taken = 1'b1;
      end
    join_none
    cycles(40);
    if (taken) fail("command queue took a fourth command");
    load_hold = 1'b0;
    wait (taken);
    settle();

    // write A then B to one row, B reads back clean
    preload(30, 7);
    push_row(30, 0, {16{8'hF0}}, parity16({16{8'hF0}}));
    push_row(30, 0, {16{8'h0F}}, parity16({16{8'h0F}}));
    push_row(30, 5, 128'h0000_00F0_0000_00F0_0000_00F0_0000_00F0, parity16(128'h0000_00F0_0000_00F0_0000_00F0_0000_00F0));
    push_row(30, 5, 128'h0000_000F_0000_000F_0000_000F_0000_000F, parity16(128'h0000_000F_0000_000F_0000_000F_0000_000F));
    settle();
    read(30, 30, 0, 3, 1'b0, 0, t, accepted);
    check_counters();
  endtask

  // a release may come 2 cycles early where two commands' rows meet in a lane, and a read
  // released while the next permute still reads may stagger on a bank conflict
  task automatic check_release(int t, int expected);
    for (int k = 0; k < lanes; k++) begin
      if (tag_start[t][k] < expected - 2 || tag_start[t][k] > expected + 8)
        fail($sformatf("lane %0d: read %0d of a permute's result began in cycle %0d, expected %0d", k, t, tag_start[t][k], expected));
    end
  endtask

  task automatic test_workload();
    int t [8], accepted [8], gap, worst, first, dependent [4];
    int sources [8][3];
    sources = '{'{1, 2, 3}, '{5, 6, 7}, '{9, 10, 11}, '{4, 1, 2}, '{8, 13, 14}, '{3, 5, 10}, '{7, 12, 1}, '{2, 11, 4}};
    for (int r = 1; r <= 14; r++) preload(r, 2);
    settle();

    // back-to-back three-source reads
    for (int i = 0; i < 8; i++) begin
      read(sources[i][0], sources[i][1], sources[i][2], 7, i % 2, 32 + i, t[i], accepted[i]);
      tag_contiguous[t[i]] = 1'b1;
    end
    tag_first[t[0]] = accepted[0] + 5;
    for (int i = 0; i < 8; i++) wait_tag(t[i]);
    worst = 0;
    for (int i = 1; i < 8; i++) begin
      for (int k = 0; k < lanes; k++) begin
        gap = tag_start[t[i]][k] - tag_start[t[i - 1]][k];
        if (gap != 16) fail($sformatf("lane %0d: read %0d started %0d cycles after the one before", k, i, gap));
        if (gap > worst) worst = gap;
      end
    end
    figure("operand_register_cycles", worst);
    settle();

    // back-to-back slides and their dependent reads
    run(OP_SLIDE_UP, 48, 1, 0, 1, 3, first);
    run(OP_SLIDE_DOWN, 49, 2, 0, 0, 7, accepted[0]);
    run(OP_SLIDE_UP, 50, 3, 0, 2, 40, accepted[0]);
    run(OP_SLIDE_DOWN, 51, 4, 0, 3, 1, accepted[0]);
    for (int i = 0; i < 4; i++) begin
      read(48 + i, 0, 0, 1, 1'b0, 0, dependent[i], accepted[0]);
      if (i == 3) tag_first[dependent[i]] = first + 48 + 32 * i;
    end
    for (int i = 0; i < 4; i++) wait_tag(dependent[i]);
    for (int i = 0; i < 3; i++) check_release(dependent[i], first + 48 + 32 * i);
    worst = (tag_start[dependent[3]][0] - first - 48) / 3;
    figure("permute_slide_chain_cycles", worst);
    settle();

    // sustained mix for activity
    for (int round = 0; round < 6; round++) begin
      run(round % 2 ? OP_SLIDE_DOWN : OP_SLIDE_UP, 52 + round % 4, 5 + round, 0, round % 4, 3 * round + 1, first);
      for (int i = 0; i < 3; i++) begin
        read(sources[(round + i) % 8][0], sources[(round + i) % 8][1], sources[(round + i) % 8][2], 7,
             1'b1, 40 + (3 * round + i) % 8, t[i], accepted[i]);
      end
    end
    make_load(8);
    run(OP_LOAD, 60, 0, 0, 0, 0, first);
    run(OP_STORE, 9, 9, 0, 0, 0, first);
    for (int i = 0; i < 4; i++) read(40 + 2 * i, 41 + 2 * i, 52 + i, 7, 1'b0, 0, t[i], accepted[i]);
    read_back(60);
    check_counters();
  endtask

  task automatic test_vfmacc();
    int t [4], late [2], accepted;
    for (int r = 1; r <= 8; r++) preload(r, 3);
    settle();

    // every writeback latency residue in every lane
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < lanes; k++) latency[k] = 2 + (k + round) % 4;
      read(1, 2, 8, 7, 1'b1, 8, t[0], accepted);
      tag_contiguous[t[0]] = 1'b1;
      read(3, 5, 6, 7, 1'b1, 12, t[1], accepted);
      tag_contiguous[t[1]] = 1'b1;
    end
    settle();

    // writeback backs up and op_ready stops the stream
    for (int k = 0; k < lanes; k++) begin
      cluster[k] = 1'b1;
      ready_limit[k] = 20;
      latency[k] = 1;
    end
    op_ready_low_cycles = 0;
    wb_ready_low_cycles = 0;
    read(1, 2, 8, 7, 1'b1, 8, t[0], accepted);
    read(5, 6, 7, 7, 1'b1, 12, t[1], accepted);
    read(3, 4, 1, 7, 1'b1, 13, t[2], accepted);
    read(6, 7, 4, 7, 1'b1, 14, t[3], accepted);
    settle();
    if (op_ready_low_cycles == 0) fail("op_ready never fell");
    $display("op_ready low %0d lane cycles, wb_ready low %0d lane cycles", op_ready_low_cycles, wb_ready_low_cycles);
    for (int k = 0; k < lanes; k++) begin
      cluster[k] = 1'b0;
      ready_limit[k] = 1000;
    end

    // random stalls on lanes 0 and 2
    stall_percent[0] = 30;
    stall_percent[2] = 60;
    latency[1] = 9;
    for (int i = 0; i < 3; i++) read(1 + i, 2 + i, 8, 7, 1'b1, 20 + i, t[i], accepted);
    read(8, 12, 13, 5, 1'b0, 0, t[3], accepted);
    settle();
    stall_percent[0] = 0;
    stall_percent[2] = 0;
    read(20, 21, 22, 7, 1'b0, 0, t[0], accepted);
    read_back(14);
    settle();

    // with lane 1 slow to write back, a read that names a pending register only in a
    // disabled field, and a fourth read with wb set, must both go without waiting
    for (int k = 0; k < lanes; k++) latency[k] = k == 1 ? 100 : 1;
    read(1, 2, 3, 7, 1'b1, 24, t[0], accepted);
    read(5, 6, 7, 7, 1'b1, 25, t[1], accepted);
    read(2, 3, 4, 7, 1'b1, 26, t[2], accepted);
    read(24, 5, 6, 6, 1'b0, 0, t[3], accepted);
    read(3, 4, 5, 7, 1'b1, 27, late[0], accepted);
    read(26, 0, 0, 1, 1'b0, 0, late[1], accepted);
    settle();
    for (int k = 0; k < lanes; k++) begin
      if (tag_start[t[3]][k] >= wb_last_cycle[24] || tag_start[late[0]][k] >= wb_last_cycle[24])
        fail($sformatf("lane %0d: reads %0d and %0d began in cycles %0d and %0d, after v24's last writeback in %0d", k,
                       t[3], late[0], tag_start[t[3]][k], tag_start[late[0]][k], wb_last_cycle[24]));
    end
    for (int k = 0; k < lanes; k++) latency[k] = 3;
    check_counters();
  endtask

  // two gathers back to back keep the up bus and the down bus of every lane busy, and two
  // three-source reads behind them fill the other banks, so a writeback reaches its 8-cycle
  // age and can still find its bank taken by the spine. Each row is one such mix.
  task automatic age_writebacks();
    int mixes [4][17];
    int t, accepted;
    mixes = '{'{47, 47, 49, 57, 50, 50, 45, 45, 13, 43, 42, 43, 61, 5, 4, 4, 3},
              '{44, 43, 43, 56, 47, 47, 46, 49, 22, 44, 50, 46, 60, 4, 5, 1, 3},
              '{52, 45, 52, 56, 48, 48, 47, 50, 17, 46, 47, 47, 60, 5, 3, 6, 2},
              '{51, 52, 42, 58, 51, 51, 52, 49, 17, 46, 42, 49, 62, 4, 2, 3, 2}};
    for (int r = 41; r <= 52; r++) preload(r, 22);
    settle();
    foreach (mixes[m]) begin
      for (int k = 0; k < lanes; k++) latency[k] = mixes[m][13 + k];
      read(mixes[m][0], mixes[m][1], mixes[m][2], 7, 1'b1, mixes[m][3], t, accepted);
      run(OP_GATHER, 54, mixes[m][4], mixes[m][5], 0, 0, accepted);
      run(OP_GATHER, 55, mixes[m][6], mixes[m][7], 0, 0, accepted);
      cycles(mixes[m][8]);
      read(mixes[m][9], mixes[m][10], mixes[m][11], 7, 1'b0, 0, t, accepted);
      read(mixes[m][11], mixes[m][9], mixes[m][10], 7, 1'b1, mixes[m][12], t, accepted);
      settle();
    end
    for (int k = 0; k < lanes; k++) latency[k] = 3;
    read(56, 57, 58, 7, 1'b0, 0, t, accepted);
    read(60, 61, 62, 7, 1'b0, 0, t, accepted);
  endtask

  // Both lanes of a pair get the same up-bus reads, down-bus rows and operand streams. With
  // the same writeback latency they must then stream, stagger and take writebacks in the
  // same cycles, including a writeback that reaches its 8-cycle age behind two gathers.
  bit pair_compare = 1'b0;

  always @(posedge core_clk) begin
    if (pair_compare && checks_on && core_rst_n) begin
      for (int k = 0; k < lanes; k += 2) begin
        if ({op_valid[k][2], op_valid[k][1], op_valid[k][0], op_row[k], wb_ready[k]} !==
            {op_valid[k+1][2], op_valid[k+1][1], op_valid[k+1][0], op_row[k+1], wb_ready[k+1]})
          fail($sformatf("lanes %0d and %0d: ports %b%b%b row %0d wb_ready %b against ports %b%b%b row %0d wb_ready %b",
                         k, k + 1, op_valid[k][2], op_valid[k][1], op_valid[k][0], op_row[k], wb_ready[k],
                         op_valid[k+1][2], op_valid[k+1][1], op_valid[k+1][0], op_row[k+1], wb_ready[k+1]));
      end
    end
  end

  task automatic age_in_pairs();
    int t, accepted;
    for (int r = 41; r <= 52; r++) preload(r, 24);
    settle();
    latency = '{4, 4, 3, 3};
    pair_compare = 1'b1;
    read(47, 47, 49, 7, 1'b1, 57, t, accepted);
    run(OP_GATHER, 54, 50, 50, 0, 0, accepted);
    run(OP_GATHER, 55, 45, 45, 0, 0, accepted);
    cycles(13);
    read(43, 42, 43, 7, 1'b0, 0, t, accepted);
    read(43, 43, 42, 7, 1'b1, 61, t, accepted);
    settle();
    pair_compare = 1'b0;
    latency = '{3, 3, 3, 3};
    read(54, 55, 57, 7, 1'b0, 0, t, accepted);
    read_back(61);
  endtask

  // Operand reads outrank a writeback until it has waited 8 cycles. The mix below runs
  // twice, with and without its writebacks. With a writeback latency of 1 no writeback waits
  // 8 cycles, so every operand beat must come in the same cycle both times.
  int beat_cycles [4][$];
  bit beat_record = 1'b0;
  int beat_origin = 0;

  always @(posedge core_clk) begin
    if (beat_record && core_rst_n) begin
      for (int k = 0; k < lanes; k++) begin
        if (op_valid[k][0] === 1'b1 || op_valid[k][1] === 1'b1 || op_valid[k][2] === 1'b1)
          beat_cycles[k].push_back(cyc - beat_origin);
      end
    end
  end

  task automatic young_writeback_mix(bit wb);
    int t, accepted;
    latency = '{1, 1, 1, 1};
    beat_record = 1'b1;
    read(47, 47, 49, 7, wb, 57, t, beat_origin);
    run(OP_GATHER, 54, 50, 50, 0, 0, accepted);
    run(OP_GATHER, 55, 45, 45, 0, 0, accepted);
    cycles(13);
    read(43, 42, 43, 7, 1'b0, 0, t, accepted);
    read(43, 43, 42, 7, wb, 61, t, accepted);
    settle();
    beat_record = 1'b0;
    latency = '{3, 3, 3, 3};
  endtask

  task automatic young_writebacks();
    int with_writebacks [4][$];
    int t, accepted;
    for (int r = 41; r <= 52; r++) preload(r, 25);
    settle();
    young_writeback_mix(1'b1);
    for (int k = 0; k < lanes; k++) begin
      with_writebacks[k] = beat_cycles[k];
      beat_cycles[k].delete();
    end
    young_writeback_mix(1'b0);
    for (int k = 0; k < lanes; k++) begin
      if (with_writebacks[k].size() != beat_cycles[k].size()) begin
        fail($sformatf("lane %0d: %0d operand beats with writebacks, %0d without", k, with_writebacks[k].size(),
                       beat_cycles[k].size()));
        continue;
      end
      foreach (beat_cycles[k][i]) begin
        if (with_writebacks[k][i] != beat_cycles[k][i]) begin
          fail($sformatf("lane %0d: operand beat %0d in cycle %0d with writebacks, %0d without", k, i,
                         with_writebacks[k][i], beat_cycles[k][i]));
          break;
        end
      end
      beat_cycles[k].delete();
    end
    read(54, 55, 57, 7, 1'b0, 0, t, accepted);
    read_back(61);
  endtask

  task automatic test_stagger();
    int t [4], accepted;
    for (int r = 0; r <= 8; r++) preload(r, 4);
    preload(20, 4);
    settle();
    for (int round = 0; round < 2; round++) begin
      stall_percent[1] = round * 25;
      stall_percent[3] = round * 10;
      read(1, 2, 3, 7, 1'b1, 12, t[0], accepted);
      read(0, 4, 8, 7, 1'b0, 0, t[1], accepted);
      run(OP_SLIDE_UP, 21, 20, 0, 1, 5, accepted);
      read(0, 4, 8, 7, 1'b1, 13, t[2], accepted);
      read(8, 0, 4, 7, 1'b0, 0, t[3], accepted);
      run(OP_SLIDE_DOWN, 22, 4, 0, 0, 17, accepted);
      read(4, 8, 0, 6, 1'b1, 14, t[3], accepted);
      settle();
      read(12, 13, 21, 7, 1'b0, 0, t[0], accepted);
      read(22, 14, 0, 3, 1'b0, 0, t[1], accepted);
      settle();
    end
    stall_percent[1] = 0;
    stall_percent[3] = 0;

    // a gather takes an up-bus read in every lane in most cycles, so writebacks age past 8 cycles
    read(1, 2, 3, 7, 1'b1, 15, t[0], accepted);
    run(OP_GATHER, 23, 20, 5, 0, 0, accepted);
    read(0, 4, 8, 7, 1'b1, 16, t[1], accepted);
    read(6, 7, 1, 7, 1'b1, 17, t[2], accepted);
    settle();
    read(15, 16, 17, 7, 1'b0, 0, t[0], accepted);
    read_back(23);
    check_counters();
    age_writebacks();
    check_counters();
    age_in_pairs();
    check_counters();
    young_writebacks();
    check_counters();
  endtask

  logic [127:0] case_rows [4096];
  logic [127:0] case_result [4096];
  logic [63:0] case_commands [20];

  // back-to-back permute pairs and the model's slot start of the second after the first:
  // {gap, next, previous} a line, from model/make_cases.py
  logic [135:0] pair_cases [80];
  int pair_count = 80;

  // back-to-back permute triples and the model's gaps before the clamp to the idle start:
  // {gap of the third, gap of the second, third, second, first} a line, from model/make_cases.py
  logic [207:0] triple_cases [48];

  // worst measured gap by earlier kind, later kind (both op - 1) and later width
  int gap_worst [4][4][4];
  int pairs_worst;
  int triples_worst;

  function automatic int pair_kind(logic [63:0] cmd);
    case (int'(cmd[3:0]))
      OP_SLIDE_UP, OP_SLIDE_DOWN: return 0;
      OP_GATHER: return 1;
      default: return 2;
    endcase
  endfunction

  task automatic note_gap(logic [63:0] previous, logic [63:0] cmd, int gap);
    int earlier, later;
    earlier = int'(previous[3:0]) - 1;
    later = int'(cmd[3:0]) - 1;
    if (gap > gap_worst[earlier][later][cmd[33:32]]) gap_worst[earlier][later][cmd[33:32]] = gap;
  endtask

  // Issues a chain back to back on an idle block, checks the bench's slot starts against the
  // model's, and returns each slot start the bench expects and the last one as its dependent
  // read shows it (slot + 45). The first slot is the idle start, which test_latency checks.
  task automatic permute_chain(string name, logic [63:0] chain [3], int model_gap [3], int length,
                               output int slot [3], output int measured);
    int accepted, earliest, model_slot, first;
    int t [3];
    for (int j = 0; j < length; j++) begin
      issue(chain[j], accepted);
      earliest = slot_start(chain[j], accepted, '0, -1);
      if (j == 0) begin
        slot[j] = earliest;
        model_slot = earliest;
        continue;
      end
      slot[j] = slot_start(chain[j], accepted, chain[j - 1], slot[j - 1]);
      model_slot = model_slot + model_gap[j] > earliest ? model_slot + model_gap[j] : earliest;
      if (slot[j] != model_slot)
        fail($sformatf("%s (%h after %h): bench's slot start %0d, model's %0d", name, chain[j], chain[j - 1],
                       slot[j], model_slot));
    end
    for (int j = 0; j < length; j++) read(chain[j][9:4], 0, 0, 1, 1'b0, 0, t[j], first);
    if (first >= model_slot + 40) fail($sformatf("%s: bench issued the last dependent read too late", name));
    tag_first[t[length - 1]] = model_slot + 45;
    tag_contiguous[t[length - 1]] = 1'b1;
    for (int j = 0; j < length; j++) wait_tag(t[j]);
    for (int j = 0; j < length - 1; j++) check_release(t[j], slot[j] + 45);
    measured = tag_start[t[length - 1]][0] - 45;
  endtask

  task automatic test_permute_pairs();
    logic [63:0] chain [3];
    int gaps [3], slot [3], measured;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        for (int w = 0; w < 4; w++) gap_worst[i][j][w] = 0;
      end
    end
    pairs_worst = 0;
    triples_worst = 0;
    $readmemh("tests/cases/permute_pairs.hex", pair_cases);
    chain[2] = '0;
    gaps = '{0, 0, 0};
    for (int i = 0; i < pair_count; i++) begin
      chain[0] = pair_cases[i][63:0];
      chain[1] = pair_cases[i][127:64];
      gaps[1] = int'(pair_cases[i][135:128]);
      permute_chain($sformatf("pair %0d", i), chain, gaps, 2, slot, measured);
      measured -= slot[0];
      if ($test$plusargs("pairs")) $display("pair %0d: op %0d eew %0d after op %0d eew %0d: %0d cycles", i, chain[1][3:0],
                                            chain[1][33:32], chain[0][3:0], chain[0][33:32], measured);
      note_gap(chain[0], chain[1], measured);
      if (measured > pairs_worst) pairs_worst = measured;
      settle();
    end
  endtask

  // Each triple runs twice, first its first two alone, whose second dependent read shows the
  // second slot start exactly, and then whole. The whole run measures the third only, because a
  // read released while the next permute still runs can start a few cycles off.
  task automatic test_permute_triples();
    logic [63:0] chain [3];
    int gaps [3], slot [3], second, third, count;
    bit known;
    string path;
    path = "tests/cases/permute_triples.hex";
    void'($value$plusargs("triples=%s", path));
    for (int i = 0; i < 48; i++) triple_cases[i] = '0;
    $readmemh(path, triple_cases);
    count = 0;
    while (count < 48 && triple_cases[count][3:0] != 0) count++;
    if (count == 0) fail({"no permute triples in ", path});
    gaps[0] = 0;
    for (int i = 0; i < count; i++) begin
      known = 1'b1;
      for (int j = 0; j < 3; j++) begin
        chain[j] = triple_cases[i][64*j +: 64];
        if (chain[j][3:0] < OP_SLIDE_UP || chain[j][3:0] > OP_COMPRESS) known = 1'b0;
      end
      if (!known) begin
        fail($sformatf("triple %0d: the bench runs slides, gathers and compresses only", i));
        continue;
      end
      gaps[1] = int'(triple_cases[i][199:192]);
      gaps[2] = int'(triple_cases[i][207:200]);
      permute_chain($sformatf("triple %0d", i), chain, gaps, 2, slot, second);
      second -= slot[0];
      settle();
      permute_chain($sformatf("triple %0d", i), chain, gaps, 3, slot, third);
      third -= slot[0] + second;
      if ($test$plusargs("pairs")) $display("triple %0d: op %0d eew %0d, op %0d eew %0d after %0d cycles, op %0d eew %0d after %0d",
                                            i, chain[0][3:0], chain[0][33:32], chain[1][3:0], chain[1][33:32], second,
                                            chain[2][3:0], chain[2][33:32], third);
      note_gap(chain[0], chain[1], second);
      note_gap(chain[1], chain[2], third);
      if (second > triples_worst) triples_worst = second;
      if (third > triples_worst) triples_worst = third;
      settle();
    end
  endtask

  // worst gaps by kind and width, and the figures
  task automatic permute_gap_figures();
    string kinds [4];
    int worst [3], not_after_gather, gap;
    kinds = '{"slide up", "slide down", "gather", "compress"};
    worst = '{0, 0, 0};
    not_after_gather = 0;
    for (int w = 0; w < 4; w++) begin
      for (int later = 0; later < 4; later++) begin
        $display("permute gaps: %0d-bit %s after slide up %0d, slide down %0d, gather %0d, compress %0d", 8 << w,
                 kinds[later], gap_worst[0][later][w], gap_worst[1][later][w], gap_worst[2][later][w], gap_worst[3][later][w]);
        for (int earlier = 0; earlier < 4; earlier++) begin
          gap = gap_worst[earlier][later][w];
          if (gap > worst[pair_kind(64'(later + 1))]) worst[pair_kind(64'(later + 1))] = gap;
          if (later + 1 == OP_COMPRESS && earlier + 1 != OP_GATHER && gap > not_after_gather) not_after_gather = gap;
        end
      end
    end
    figure("permute_register_cycles", pairs_worst > triples_worst ? pairs_worst : triples_worst);
    figure("permute_register_cycles_pairs", pairs_worst);
    figure("permute_register_cycles_triples", triples_worst);
    figure("permute_register_cycles_slide", worst[0]);
    figure("permute_register_cycles_gather", worst[1]);
    figure("permute_register_cycles_compress", worst[2]);
    figure("permute_register_cycles_compress_not_after_gather", not_after_gather);
    for (int w = 0; w < 4; w++)
      figure($sformatf("permute_register_cycles_compress_after_gather_%0d", 8 << w), gap_worst[OP_GATHER - 1][OP_COMPRESS - 1][w]);
  endtask

  task automatic test_permute();
    int groups [9], index, slot, t [4], accepted [4], first, gap, worst, mask_slot;
    int sources [13];
    int source_count = 13;
    bit compare;
    logic [127:0] stored;
    logic [15:0] parity;
    groups = '{2, 2, 4, 2, 2, 2, 2, 2, 2};
    sources = '{1, 2, 3, 4, 5, 6, 7, 9, 10, 11, 13, 14, 15};
    $readmemh("tests/cases/permute_in.hex", case_rows);
    $readmemh("tests/cases/permute_out.hex", case_result);
    $readmemh("tests/cases/permute_cmds.hex", case_commands);
    for (int s = 0; s < source_count; s++) begin
      for (int n = 0; n < rows; n++) push_row(sources[s], n, case_rows[64 * sources[s] + n], parity16(case_rows[64 * sources[s] + n]));
    end
    settle();

    index = 0;
    worst = 0;
    foreach (groups[g]) begin
      slot = -1;
      for (int j = 0; j < groups[g]; j++) begin
        issue(case_commands[index + j], first);
        slot = slot_start(case_commands[index + j], first, j == 0 ? '0 : case_commands[index + j - 1], slot);
        accepted[j] = slot;
      end
      for (int j = 0; j < groups[g]; j++) begin
        read(case_commands[index + j][9:4], 0, 0, 1, 1'b0, 0, t[j], first);
        if (first >= accepted[j] + 40) fail("bench issued a dependent read too late");
        if (j == groups[g] - 1) tag_first[t[j]] = accepted[j] + 45;
      end
      for (int j = 0; j < groups[g]; j++) wait_tag(t[j]);
      for (int j = 0; j < groups[g] - 1; j++) check_release(t[j], accepted[j] + 45);
      index += groups[g];
      settle();
    end

    // the bench's permutes against the model's
    for (int r = 0; r < registers; r++) begin
      if (!ref_written[r]) continue;
      for (int n = 0; n < rows; n++) begin
        for (int w = 0; w < words; w++) stored[32*w +: 32] = ref_data[r][n][w];
        if (stored !== case_result[64 * r + n]) begin
          fail($sformatf("register %0d row %0d: bench reference %h, model %h", r, n, stored, case_result[64 * r + n]));
          break;
        end
      end
    end

    // every kind after every kind, against the model's slot starts, and the figures
    test_permute_pairs();
    test_permute_triples();
    permute_gap_figures();

    // a compress keeps its own mask figures while the next one fetches its mask; the
    // second has 16-bit elements, so its whole mask arrives early in the first one's slot
    for (int n = 0; n < rows; n++) begin
      parity = parity16(case_rows[64 * 9 + n]);
      if (n == 5) parity[3] = ~parity[3];
      push_row(30, n, case_rows[64 * 9 + n], parity);
      parity = parity16(case_rows[64 * 9 + n]);
      if (n == 0) parity[9] = ~parity[9];
      push_row(29, n, case_rows[64 * 9 + n], parity);
    end
    preload(31, 9);
    settle();
    run(OP_COMPRESS, 60, 1, 30, 0, 0, first);
    run(OP_COMPRESS, 61, 2, 29, 1, 0, first);
    settle();
    read(60, 61, 0, 3, 1'b0, 0, t[0], first);

    // the mask register is written only after the last mask row is read
    run(OP_COMPRESS, 33, 3, 9, 0, 0, first);
    run(OP_COMPRESS, 34, 4, 31, 0, 0, first);
    read(1, 2, 3, 7, 1'b1, 31, t[0], first);
    settle();
    read(33, 34, 31, 7, 1'b0, 0, t[0], first);
    check_counters();

    // a byte compress queued behind another compress fetches its whole mask into the second
    // buffer in the first one's slot and starts 32 cycles after it; a read that writes that
    // mask leaves the queue after the mask's last row is read, before the second slot starts,
    // and read(36) shows that the compress used the mask as it was before that read
    preload(37, 9);
    settle();
    for (int eew = 0; eew < 4; eew++) begin
      run(OP_COMPRESS, 35, 1, 2, eew, 0, first);
      slot = slot_start(command(OP_COMPRESS, 35, 1, 2, 0, 0, 0, eew), first, '0, -1);
      run(OP_COMPRESS, 36, 3, 37, 0, 0, first);
      read(5, 6, 7, 7, 1'b1, 37, t[0], first);
      read(36, 0, 0, 1, 1'b0, 0, t[1], first);
      wait_tag(t[0]);
      wait_tag(t[1]);
      mask_slot = tag_start[t[1]][0] - 45;
      if (mask_slot != slot + 32)
        fail($sformatf("byte compress behind a compress of eew %0d: slot at %0d, expected %0d", eew, mask_slot, slot + 32));
      else if (tag_start[t[0]][0] >= mask_slot)
        fail($sformatf("byte compress behind a compress of eew %0d: its mask register released only for a read from cycle %0d, slot at %0d",
                       eew, tag_start[t[0]][0], mask_slot));
      settle();
    end

    // illegal commands are counted and not executed
    run(OP_SLIDE_UP, 1, 1, 0, 0, 1, first);
    run(OP_GATHER, 2, 4, 2, 0, 0, first);
    issue(command(7, 5, 1, 2), first);
    issue(command(15, 6), first);
    read(1, 2, 5, 7, 1'b0, 0, t[0], first);
    check_counters();

    slide_down_offsets();
    compress_skip_between();
  endtask

  // A compress not executed between two compresses must leave both masks alone. The masks
  // are sparse, so a count taken from the wrong buffer still fits a register.
  task automatic compress_skip_between();
    int t, accepted;
    logic [127:0] data;
    logic [15:0] parity;
    for (int n = 0; n < rows; n++) begin
      for (int i = 0; i < row_bytes; i++) data[8*i +: 8] = fill_byte(40, 38, 16 * n + i) & 8'h33;
      push_row(38, n, data, parity16(data));
      for (int i = 0; i < row_bytes; i++) data[8*i +: 8] = fill_byte(41, 39, 16 * n + i) & 8'hCC;
      parity = parity16(data);
      if (n == 6) parity[9] = ~parity[9];
      push_row(39, n, data, parity);
    end
    settle();
    for (int round = 0; round < 4; round++) begin
      run(OP_COMPRESS, 41, 1, 38, 0, 0, accepted);
      if (round % 2 == 0) run(OP_COMPRESS, 43, 43, 39, 0, 0, accepted);
      else run(OP_COMPRESS, 39, 2, 39, 0, 0, accepted);
      run(OP_COMPRESS, 42, 3, 39, round / 2, 0, accepted);
      read(41, 42, 0, 3, 1'b0, 0, t, accepted);
      settle();
    end
    check_counters();
  endtask

  // slide downs by an odd group count with a byte offset, idle and behind a gather
  task automatic slide_down_offsets();
    int counts [4], widths [3], amounts [3], accepted;
    counts = '{1, 3, 29, 31};
    widths = '{0, 0, 2};
    foreach (counts[c]) begin
      amounts = '{32 * counts[c] + 5, 32 * counts[c] + 17, 8 * counts[c] + 5};
      foreach (widths[w]) begin
        run(OP_SLIDE_DOWN, 46, 1, 0, widths[w], amounts[w], accepted);
        read_back(46);
        settle();
        run(OP_GATHER, 45, 2, 3, w, 0, accepted);
        run(OP_SLIDE_DOWN, 47, 1, 0, widths[w], amounts[w], accepted);
        read_back(47);
        settle();
      end
    end
  endtask

  task automatic test_order();
    int t, accepted;
    for (int r = 1; r <= 5; r++) preload(r, 5);
    settle();

    // a store and a later writer of its source
    run(OP_STORE, 5, 5, 0, 0, 0, accepted);
    read(1, 2, 3, 7, 1'b1, 5, t, accepted);
    settle();
    store_block_until = cyc + 40;
    run(OP_STORE, 5, 5, 0, 0, 0, accepted);
    read(1, 2, 5, 7, 1'b1, 5, t, accepted);
    settle();

    // a writeback then a load of the same register
    make_load(9);
    read(1, 2, 3, 7, 1'b1, 8, t, accepted);
    run(OP_LOAD, 8, 0, 0, 0, 0, accepted);
    settle();
    read_back(8);

    // a slide and a store read v5 while a read overwrites it
    store_block_until = cyc + 40;
    run(OP_SLIDE_UP, 6, 5, 0, 0, 3, accepted);
    run(OP_STORE, 5, 5, 0, 0, 0, accepted);
    read(1, 2, 3, 7, 1'b1, 5, t, accepted);
    settle();
    read(5, 6, 8, 7, 1'b0, 0, t, accepted);

    // store under a random store_ready and a load behind it
    store_ready_percent = 40;
    run(OP_STORE, 6, 6, 0, 0, 0, accepted);
    make_load(10);
    run(OP_LOAD, 6, 0, 0, 0, 0, accepted);
    run(OP_STORE, 6, 6, 0, 0, 0, accepted);
    settle();
    store_ready_percent = 100;
    check_counters();
    check_last_lane();
    check_counters();
  endtask

  // The byte compress below packs 16 * L bytes from data groups 0 to 30 and 16 more from
  // group 31, so only row L, in lane L mod 4, is written at S + 40 (L = 60, 61, 62, 59 for
  // lanes 0 to 3). A byte compress accepted at S + 35 requests its mask rows 0 to 3 at
  // S + 38 and reads them at S + 40. With v47 (v54 for lane 3) as its mask, the read takes
  // the bank of row L, so that lane alone finishes a cycle late and the read of v48 must
  // start a cycle later than with v52. Each lane runs 8 rounds, three destination entries a
  // round, so row L's lane finishes last in every one of the 8 entries.
  task automatic check_last_lane();
    int first, second, t, spare, start, last, late;
    int base [4];
    logic [127:0] data;
    preload(45, 21);
    preload(47, 21);
    preload(52, 21);
    preload(54, 21);
    for (int lane = 0; lane < lanes; lane++) begin
      last = lane == 3 ? 59 : 60 + lane;
      late = lane == 3 ? 54 : 47;
      for (int n = 0; n < rows; n++) begin
        data = '0;
        for (int b = 0; b < 128; b++) data[b] = 128 * n + b < 16 * last || (128 * n + b >= 992 && 128 * n + b < 1008);
        push_row(46, n, data, parity16(data));
      end
      settle();
      for (int round = 0; round < 9; round++) begin
        run(OP_COMPRESS, 48, 45, 46, 0, 0, first);
        cycles(first + 42 - cyc);
        run(OP_COMPRESS, 49, 45, round == 0 ? 52 : late, 0, 0, second);
        read(48, 0, 0, 1, 1'b0, 0, t, spare);
        wait_tag(t);
        if (second != first + 43) fail($sformatf("bench took the second compress %0d cycles after the first", second - first));
        for (int k = 0; k < lanes; k++) begin
          start = tag_start[t][k] - first;
          if (round == 0) base[k] = start;
          else if (start <= base[k])
            fail($sformatf("lane %0d: read of v48 began %0d cycles after its compress, %0d with no lane held back (lane %0d late)",
                           k, start, base[k], lane));
        end
        settle();
        run(OP_SLIDE_UP, 50, 45, 0, 0, 1, spare);
        settle();
      end
    end
  endtask

  // core traffic with every valid high, for the reset runs
  task automatic traffic(int salt);
    int t, accepted;
    store_ready_percent = 70;
    read(1, 2, 3, 7, 1'b1, 40, t, accepted);
    run(OP_SLIDE_UP, 41, 4, 0, 0, 9, accepted);
    run(OP_STORE, 5, 5, 0, 0, 0, accepted);
    make_load(salt);
    run(OP_LOAD, 42, 0, 0, 0, 0, accepted);
    read(5, 6, 7, 7, 1'b1, 43, t, accepted);
    read(8, 1, 2, 7, 1'b0, 0, t, accepted);
  endtask

  task automatic force_valids();
    for (int k = 0; k < lanes; k++) begin
      force_item[k].target = 6'd63;
      force_item[k].row = 4'(k + 4);
      force_item[k].data = {4{$urandom}};
      force_item[k].parity = parity16(force_item[k].data);
      force_item[k].due = 0;
      force_item[k].free = 1'b1;
      wb_force[k] = 1'b1;
    end
    load_force = 1'b1;
    store_ready_percent = 100;
  endtask

  task automatic check_kept();
    int t, accepted;
    read(1, 2, 3, 7, 1'b0, 0, t, accepted);
    read(4, 5, 6, 7, 1'b0, 0, t, accepted);
    read(7, 8, 1, 3, 1'b0, 0, t, accepted);
    read(63, 0, 0, 1, 1'b0, 0, t, accepted);
  endtask

  task automatic test_reset_core();
    real fractions [3];
    int t, accepted, released, ids [10];
    logic [63:0] cmd;
    logic [31:0] value;
    bit not_ready;
    bit taken [5];
    fractions = '{0.1, 0.5, 0.9};
    for (int r = 1; r <= 8; r++) preload(r, 6);
    preload(63, 6);
    settle();
    check_counters();
    for (int f = 0; f < 3; f++) begin
      traffic(20 + f);
      cycles(6 + 5 * f);
      force_valids();
      @(posedge core_clk);
      open_tag(t);
      cmd = read_command(1, 2, 3, 7, 1'b0, 0, t);
      issue_valid <= 1'b1;
      issue_cmd <= cmd;
      #(fractions[f] * period_ns);
      core_rst_n = 1'b0;
      for (int r = 40; r <= 43; r++) ref_written[r] = 1'b0;
      if (f == 1) begin
        // ring accesses while the core is in reset
        ring_cycles(4);
        for (int node = 0; node < 5; node++) begin
          ring_send(HOP[node], 1, 1'b0, '0, ids[2 * node]);
          ring_send(HOP[node], node == 0 ? 1 : 7, 1'b1, 32'hC0DE_0000 + node, ids[2 * node + 1]);
        end
        for (int i = 0; i < 10; i++) begin
          ring_wait(ids[i]);
          if (!ring_status[ids[i]][1]) fail($sformatf("ring packet %0d during core reset: not ready clear", i));
          if (i % 2 == 0 && ring_result[ids[i]] !== 32'd0) fail("ring read during core reset returned data");
        end
      end else begin
        cycles(3 + f);
      end
      @(posedge core_clk);
      #(0.3 * period_ns);
      core_rst_n = 1'b1;
      released = cyc;
      if (f == 1) begin
        // and in the first ring cycle after it
        @(posedge ring_clk);
        for (int node = 0; node < 5; node++) begin
          ring_send(HOP[node], 1, 1'b0, '0, ids[2 * node]);
          ring_send(HOP[node], node == 0 ? 1 : 7, 1'b1, 32'hBEEF_0000 + node, ids[2 * node + 1]);
        end
      end

      // the command offered throughout is taken in the first open cycle
      do @(posedge core_clk); while (!(pin_issue_valid && issue_ready === 1'b1));
      accepted = cyc;
      if (accepted - released < 2) fail("issue port open before the reset synchronizer");
      issue_valid <= 1'b0;
      tag_first[t] = accepted + 5;
      tag_contiguous[t] = 1'b1;
      load_force = 1'b0;
      wait_tag(t);
      if (f == 1) begin
        for (int i = 0; i < 10; i++) begin
          ring_wait(ids[i]);
          if (i % 2 == 0 && ring_result[ids[i]] !== 32'd0) fail("ring read after core reset returned data");
          if (i % 2 == 1) taken[i / 2] = !ring_status[ids[i]][1];
        end
        ring_cycles(16);
        for (int node = 1; node < 5; node++) begin
          ring_access(node, 7, 1'b0, '0, value, not_ready);
          if (not_ready || value !== (taken[node] ? 32'hBEEF_0000 + node : 32'd0))
            fail($sformatf("INJECT_DATA of node %0d after core reset: %h", node, value));
          ring_write(node, 7, 32'd0);
        end
      end
      settle();
      check_kept();
      check_counters();
    end

    reset_in_mask_fetch();
  endtask

  // A core reset during a compress's mask fetch, then two compresses, one in each mask
  // buffer. The interrupted mask has a bad word, so a stale bad flag poisons a clean result.
  task automatic reset_in_mask_fetch();
    int t, accepted;
    logic [127:0] data;
    logic [15:0] parity;
    for (int n = 0; n < rows; n++) begin
      for (int i = 0; i < row_bytes; i++) data[8*i +: 8] = fill_byte(23, 10, 16 * n + i) & 8'h11;
      parity = parity16(data);
      if (n == 3) parity[2] = ~parity[2];
      push_row(10, n, data, parity);
    end
    preload(11, 24);
    preload(15, 25);
    settle();
    // reset from the mask reads at A + 4 and A + 5 until the rows reach the buffer
    for (int offset = 1; offset <= 8; offset++) begin
      run(OP_COMPRESS, 12, 1, 10, 0, 0, accepted);
      cycles(offset);
      #(0.5 * period_ns);
      core_rst_n = 1'b0;
      ref_written[12] = 1'b0;
      cycles(3);
      @(posedge core_clk);
      #(0.3 * period_ns);
      core_rst_n = 1'b1;
      settle();

      // the cut-off compress's counts went with the reset
      mask_count_unsure = 1'b0;
      poison_count_unsure = 1'b0;
      run(OP_COMPRESS, 13, 2, 11, 0, 0, accepted);
      run(OP_COMPRESS, 14, 3, 15, offset % 4, 0, accepted);
      read(13, 14, 0, 3, 1'b0, 0, t, accepted);
      settle();
      check_counters();
    end
  endtask

  // a pulse shorter than a cycle resets the block for one cycle; every word lane 0 reads
  // here is corrected, and a read that the pulse cuts off must leave no count
  task automatic test_reset_short();
    int t, accepted;
    for (int r = 1; r <= 8; r++) preload(r, 6);
    preload(63, 6);
    settle();
    set_inject(0, 32'h0001_0000, 7'd0, 3, 2);
    inject_settled(0, 32'h0001_0000, 7'd0, 3, 2);
    for (int r = 21; r <= 23; r++) preload(r, 6);
    settle();
    set_inject(0, 32'd0, 7'd0, 0, 0);
    inject_settled(0, 32'd0, 7'd0, 0, 0);
    check_counters();
    for (int f = 0; f < 4; f++) begin
      read(21, 22, 23, 7, 1'b0, 0, t, accepted);
      cycles(3 + 3 * f);
      #(0.6 * period_ns);
      core_rst_n = 1'b0;
      @(posedge core_clk);
      #(0.3 * period_ns);
      core_rst_n = 1'b1;
      settle();
      check_kept();
      check_counters();
    end
  endtask

  task automatic test_reset_ring();
    real fractions [3];
    int t, accepted, id;
    fractions = '{0.1, 0.5, 0.9};
    for (int r = 1; r <= 8; r++) preload(r, 7);
    preload(63, 7);
    settle();
    set_inject(2, 32'h0000_0020, 7'd0, 0, 2);
    inject_settled(2, 32'h0000_0020, 7'd0, 0, 2);
    preload(30, 7);
    settle();
    set_inject(2, 32'd0, 7'd0, 0, 0);
    inject_settled(2, 32'd0, 7'd0, 0, 0);
    check_counters();
    for (int f = 0; f < 3; f++) begin
      traffic(30 + f);
      ring_send(HOP[f + 1], 1, 1'b0, '0, id);
      ring_cycles(3 + f);
      force_valids();
      @(posedge ring_clk);
      #(fractions[f] * 4.0);
      ring_rst_n = 1'b0;
      ring_cycles(3);

      // events while the ring is in reset are kept in the core
      read(30, 30, 1, 3, 1'b0, 0, t, accepted);
      wait_tag(t);
      for (int k = 0; k < lanes; k++) wb_force[k] = 1'b0;
      load_force = 1'b0;
      settle();
      @(posedge ring_clk);
      #(0.7 * 4.0);
      ring_rst_n = 1'b1;
      ring_wait(id);
      ring_cycles(20);
      check_kept();
      check_counters();
    end

    // lane 0 keeps injecting through a ring reset, and its registers read back after it
    set_inject(0, 32'h0000_0100, 7'd0, 1, 2);
    inject_settled(0, 32'h0000_0100, 7'd0, 1, 2);
    preload(10, 9);
    @(posedge ring_clk);
    #(0.3 * 4.0);
    ring_rst_n = 1'b0;
    preload(11, 9);
    settle();
    @(posedge ring_clk);
    #(0.6 * 4.0);
    ring_rst_n = 1'b1;
    ring_cycles(20);
    preload(12, 9);
    settle();
    ring_expect(1, 7, 32'h0000_0100, "INJECT_DATA after a ring reset");
    ring_expect(1, 8, {20'd0, 2'd2, 2'd1, 8'd0}, "INJECT_CTRL after a ring reset");
    set_inject(0, 32'd0, 7'd0, 0, 0);
    inject_settled(0, 32'd0, 7'd0, 0, 0);
    read(10, 11, 12, 7, 1'b0, 0, t, accepted);
    check_counters();

    // counts of a read that meets a ring reset are all kept; the reset comes a few cycles
    // after the first operand, and each round moves it a ring cycle against the refresh
    for (int k = 0; k < lanes; k++) set_inject(k, 32'h0000_0004, 7'd0, 2, 2);
    for (int k = 0; k < lanes; k++) inject_settled(k, 32'h0000_0004, 7'd0, 2, 2);
    preload(20, 9);
    settle();
    for (int k = 0; k < lanes; k++) set_inject(k, 32'd0, 7'd0, 0, 0);
    for (int k = 0; k < lanes; k++) inject_settled(k, 32'd0, 7'd0, 0, 0);
    check_counters();
    for (int round = 0; round < 8; round++) begin
      ring_cycles(round);
      read(20, 20, 20, 7, 1'b0, 0, t, accepted);
      while (!(tag_start[t][0] > accepted)) @(posedge core_clk);
      cycles(2);
      #(0.2 * period_ns);
      ring_rst_n = 1'b0;
      ring_cycles(3);
      @(posedge ring_clk);
      #(0.5 * 4.0);
      ring_rst_n = 1'b1;
      ring_cycles(20);
      check_counters();
    end
  endtask

  task automatic test_errors();
    int t, accepted, bit_index, total, reads;
    logic [127:0] data;
    logic [15:0] parity;
    logic [31:0] value;
    bit not_ready, stop;
    int ids [8];

    // node identities, empty addresses and unaddressed packets
    ring_expect(0, 0, 32'd2, "NODE_ID");
    for (int node = 1; node < 5; node++) ring_expect(node, 0, 32'd1, "NODE_ID");
    ring_write(1, 12, 32'h1234_5678);
    ring_expect(1, 12, 32'd0, "address 12");
    ring_expect(0, 3, 32'd0, "address 3");
    ring_write(0, 9, 32'hFFFF_FFFF);
    for (int hop = 5; hop < 8; hop++) begin
      ring_send(hop, 7, 1'b1, 32'hA5A5_0000 + hop, ids[hop - 5]);
      ring_wait(ids[hop - 5]);
    end
    ring_write(3, 7, 32'h0F0F_1234);
    ring_write(3, 8, 32'h0000_0255);
    ring_expect(3, 7, 32'h0F0F_1234, "INJECT_DATA");
    ring_expect(3, 8, 32'h0000_0255, "INJECT_CTRL");
    ring_write(3, 7, 32'd0);
    ring_write(3, 8, 32'd0);
    for (int r = 40; r < 50; r++) preload(r, 8);
    for (int r = 20; r < 24; r++) preload(r, 8);
    for (int n = 0; n < rows; n++) begin
      for (int i = 0; i < 8; i++) data[16*i +: 16] = 16'(fill_byte(9, 20, 8 * n + i) % 20);
      push_row(20, n, data, parity16(data));
    end
    preload(26, 8);
    settle();
    check_counters();

    // every single flip of a poisoned word stays uncorrectable
    for (int round = 0; round < 10; round++) begin
      for (int k = 0; k < lanes; k++) begin
        bit_index = 4 * round + k;
        if (bit_index > 38) continue;
        ring_send(HOP[k + 1], 7, 1'b1, bit_index < 32 ? 32'd1 << bit_index : 32'd0, ids[2 * k]);
        ring_send(HOP[k + 1], 8, 1'b1, {20'd0, 2'd2, 2'(round % 4), 1'b0,
                  bit_index < 32 ? 7'd0 : 7'(1 << (bit_index - 32))}, ids[2 * k + 1]);
      end
      for (int k = 0; k < lanes; k++) begin
        if (4 * round + k > 38) continue;
        ring_wait(ids[2 * k]);
        ring_wait(ids[2 * k + 1]);
      end
      for (int k = 0; k < lanes; k++) begin
        bit_index = 4 * round + k;
        if (bit_index > 38) continue;
        inject_settled(k, bit_index < 32 ? 32'd1 << bit_index : 32'd0,
                       bit_index < 32 ? 7'd0 : 7'(1 << (bit_index - 32)), round % 4, 2);
        for (int i = 0; i < row_bytes; i++) data[8*i +: 8] = fill_byte(10, round, 16 * k + i);
        parity = parity16(data);
        parity[4 * (round % 4)] = ~parity[4 * (round % 4)];
        push_row(40 + round, k, data, parity);
      end
      settle();
    end
    for (int k = 0; k < lanes; k++) set_inject(k, 32'd0, 7'd0, 0, 0);
    for (int k = 0; k < lanes; k++) inject_settled(k, 32'd0, 7'd0, 0, 0);
    for (int r = 40; r < 50; r += 2) read(r, r + 1, 0, 3, 1'b0, 0, t, accepted);
    check_counters();

    // double errors in an index word and a mask word, through the first-writeback mode
    set_inject(2, 32'h0000_1003, 7'd0, 1, 1);
    inject_settled(2, 32'h0000_1003, 7'd0, 1, 1);
    set_inject(1, 32'h0003_0000, 7'd0, 2, 1);
    inject_settled(1, 32'h0003_0000, 7'd0, 2, 1);
    for (int i = 0; i < row_bytes; i++) data[8*i +: 8] = ref_data[20][6][i / 4][8 * (i % 4) +: 8];
    push_row(20, 6, data, parity16(data));
    push_row(20, 10, data, parity16(data));
    for (int i = 0; i < row_bytes; i++) data[8*i +: 8] = ref_data[22][1][i / 4][8 * (i % 4) +: 8];
    push_row(22, 1, data, parity16(data));
    settle();
    run(OP_GATHER, 24, 21, 20, 1, 0, accepted);
    run(OP_COMPRESS, 25, 23, 22, 0, 0, accepted);
    settle();
    read(24, 25, 20, 7, 1'b0, 0, t, accepted);
    check_counters();

    // single-bit errors are corrected and recorded
    set_inject(3, 32'h0000_0200, 7'd0, 3, 1);
    inject_settled(3, 32'h0000_0200, 7'd0, 3, 1);
    set_inject(0, 32'd0, 7'h04, 0, 1);
    inject_settled(0, 32'd0, 7'h04, 0, 1);
    for (int i = 0; i < row_bytes; i++) data[8*i +: 8] = 8'(i * 17);
    push_row(26, 7, data, parity16(data));
    push_row(26, 8, data, parity16(data));
    settle();
    read(26, 0, 0, 1, 1'b0, 0, t, accepted);
    check_counters();
    run(OP_STORE, 26, 26, 0, 0, 0, accepted);
    check_counters();

    // mode 3 is off, and a write to either INJECT register arms mode 1 again
    for (int k = 0; k < lanes; k++) set_inject(k, 32'h0000_0001, 7'd0, 0, 3);
    for (int k = 0; k < lanes; k++) inject_settled(k, 32'h0000_0001, 7'd0, 0, 3);
    preload(31, 15);
    settle();
    for (int i = 0; i < row_bytes; i++) data[8*i +: 8] = 8'(i * 29 + 3);
    for (int step = 0; step < 3; step++) begin
      for (int k = 0; k < lanes; k++) begin
        case (step)
          0: set_inject(k, 32'h0000_0040 << k, 7'd0, (k + 2) % 4, 1);
          1: ring_write(k + 1, 7, 32'h0000_0080 << k);
          default: ring_write(k + 1, 8, {20'd0, 2'd1, 2'((k + 2) % 4), 8'd0});
        endcase
      end
      ring_cycles(16);
      cycles(4);
      for (int k = 0; k < lanes; k++) begin
        inject_data[k] = (step == 0 ? 32'h0000_0040 : 32'h0000_0080) << k;
        inject_check[k] = '0;
        inject_word[k] = (k + 2) % 4;
        inject_mode[k] = 1;
        push_row(31, 8 * step + 4 + k, data, parity16(data));
        push_row(31, 8 * step + 8 + k, data, parity16(data));
      end
      settle();
    end
    for (int k = 0; k < lanes; k++) ring_expect(k + 1, 8, {20'd0, 2'd1, 2'((k + 2) % 4), 8'd0}, "INJECT_CTRL after mode 1 was used");
    for (int k = 0; k < lanes; k++) set_inject(k, 32'd0, 7'd0, 0, 0);
    for (int k = 0; k < lanes; k++) inject_settled(k, 32'd0, 7'd0, 0, 0);
    read(31, 0, 0, 1, 1'b0, 0, t, accepted);
    check_counters();

    // every single-bit error is corrected, in every word of every bank of every lane
    for (int round = 0; round < 4 * 39; round++) begin
      bit_index = round % 39;
      for (int k = 0; k < lanes; k++) begin
        ring_send(HOP[k + 1], 7, 1'b1, bit_index < 32 ? 32'd1 << bit_index : 32'd0, ids[2 * k]);
        ring_send(HOP[k + 1], 8, 1'b1, {20'd0, 2'd2, 2'((round / 39 + k) % 4), 1'b0,
                  bit_index < 32 ? 7'd0 : 7'(1 << (bit_index - 32))}, ids[2 * k + 1]);
      end
      for (int i = 0; i < 2 * lanes; i++) ring_wait(ids[i]);
      ring_cycles(16);
      cycles(4);
      for (int k = 0; k < lanes; k++) begin
        inject_data[k] = bit_index < 32 ? 32'd1 << bit_index : 32'd0;
        inject_check[k] = bit_index < 32 ? 7'd0 : 7'(1 << (bit_index - 32));
        inject_word[k] = (round / 39 + k) % 4;
        inject_mode[k] = 2;
      end
      preload(50 + round % 4, round);
      settle();
      read(50 + round % 4, 0, 0, 1, 1'b0, 0, t, accepted);
    end
    for (int k = 0; k < lanes; k++) set_inject(k, 32'd0, 7'd0, 0, 0);
    for (int k = 0; k < lanes; k++) inject_settled(k, 32'd0, 7'd0, 0, 0);
    check_counters();

    // counters saturate: 342 reads of three fully poisoned streams pass 65535 in every lane
    for (int n = 0; n < rows; n++) begin
      for (int i = 0; i < row_bytes; i++) data[8*i +: 8] = fill_byte(17, 54, 16 * n + i);
      push_row(54, n, data, ~parity16(data));
    end
    settle();
    for (int i = 0; i < 342; i++) read(54, 54, 54, 7, 1'b0, 0, t, accepted);
    check_counters();

    // a load with one bad byte poisons one word and counts no mismatch
    make_load(11);
    load_group_parity[3][5] = ~load_group_parity[3][5];
    run(OP_LOAD, 27, 0, 0, 0, 0, accepted);
    settle();
    read(27, 0, 0, 1, 1'b0, 0, t, accepted);
    run(OP_STORE, 27, 27, 0, 0, 0, accepted);
    run(OP_SLIDE_DOWN, 28, 27, 0, 0, 2, accepted);
    check_counters();

    // continuous injection across read-and-clear
    set_inject(3, 32'h0002_0000, 7'd0, 1, 2);
    inject_settled(3, 32'h0002_0000, 7'd0, 1, 2);
    preload(29, 12);
    settle();
    set_inject(3, 32'd0, 7'd0, 0, 0);
    inject_settled(3, 32'd0, 7'd0, 0, 0);
    total = 0;
    stop = 1'b0;
    fork
      begin
        while (!stop) begin
          ring_access(4, 1, 1'b0, '0, value, not_ready);
          if (not_ready) fail("CORRECTED_COUNT not ready");
          total += value;
        end
      end
    join_none
    for (int i = 0; i < 6; i++) read(29, 0, 0, 1, 1'b0, 0, t, accepted);
    settle();
    ring_cycles(24);
    stop = 1'b1;
    ring_cycles(20);
    ring_access(4, 1, 1'b0, '0, value, not_ready);
    total += value;
    if (total != 96 || expect_count[4][1] != 96) fail($sformatf("CORRECTED_COUNT read in pieces: %0d, expected %0d", total, expect_count[4][1]));
    expect_count[4][1] = 0;
    expect_last[3][0] = last_record(29, 15, 1, H[17]);
    check_counters();

    compress_fill_poison();
  endtask

  // words of r that must read back uncorrectable, from byte first on
  task automatic check_poisoned_from(int r, int first, string what);
    bit expected;
    for (int n = 0; n < rows; n++) begin
      for (int w = 0; w < words; w++) begin
        expected = 16 * n + 4 * w + 3 >= first;
        if (ref_unknown[r][n][w] != expected) begin
          fail($sformatf("%s: reference of v%0d row %0d word %0d %s poisoned", what, r, n, w, expected ? "not" : "wrongly"));
          return;
        end
      end
    end
  endtask

  // A bad mask byte after the last selected element poisons the zero bytes of the last,
  // partial group as well as the tail. Elements 0 to 9 are selected, and the bad word is
  // written with zero bytes so that it selects nothing.
  task automatic compress_fill_poison();
    int masks [3], widths [3], bad_rows [3], bad_bytes [3], first [3];
    int t, accepted;
    logic [127:0] data;
    logic [15:0] parity;
    masks = '{57, 58, 59};
    widths = '{0, 0, 3};
    bad_rows = '{7, 0, 0};
    bad_bytes = '{4, 4, 12};
    first = '{10, 10, 80};
    preload(56, 19);
    foreach (masks[m]) begin
      for (int n = 0; n < rows; n++) begin
        for (int i = 0; i < row_bytes; i++) data[8*i +: 8] = n < 8 ? 8'h00 : fill_byte(19, masks[m], 16 * n + i);
        if (n == 0) data[15:0] = 16'h03FF;
        parity = parity16(data);
        if (n == bad_rows[m]) parity[bad_bytes[m]] = ~parity[bad_bytes[m]];
        push_row(masks[m], n, data, parity);
      end
    end
    settle();
    foreach (masks[m]) run(OP_COMPRESS, 60 + m, 56, masks[m], widths[m], 0, accepted);
    settle();
    foreach (masks[m]) check_poisoned_from(60 + m, first[m], $sformatf("compress by v%0d", masks[m]));
    read(60, 61, 62, 7, 1'b0, 0, t, accepted);
    check_counters();
  endtask

  // in test mode a bank's read data register takes the bank's write data, folded with its
  // controls, in the cycle after the read; an idle bank carries the head of the lane's
  // writeback queue, so every queue entry is filled first
  logic [31:0] saved_data [2][64][4];
  logic [6:0] saved_check [2][64][4];
  bit saved_unknown [2][64][4];

  task automatic fill_write_data(logic [31:0] word);
    for (int n = 0; n < 16; n++) push_row(62, n, {4{word}}, parity16({4{word}}));
    settle();
  endtask

  task automatic save_register(int slot, int r);
    for (int n = 0; n < rows; n++) begin
      for (int w = 0; w < words; w++) begin
        saved_data[slot][n][w] = ref_data[r][n][w];
        saved_check[slot][n][w] = ref_check[r][n][w];
        saved_unknown[slot][n][w] = ref_unknown[r][n][w];
      end
    end
  endtask

  task automatic restore_register(int slot, int r);
    for (int n = 0; n < rows; n++) begin
      for (int w = 0; w < words; w++) begin
        ref_data[r][n][w] = saved_data[slot][n][w];
        ref_check[r][n][w] = saved_check[slot][n][w];
        ref_unknown[r][n][w] = saved_unknown[slot][n][w];
      end
    end
  endtask

  // rows of r as the fold delivers them; next is the register read from the same bank in
  // the following cycle, or negative when that bank is idle
  task automatic fold_register(int r, int next, logic [31:0] word);
    logic [7:0] address;
    for (int n = 0; n < rows; n++) begin
      for (int w = 0; w < words; w++) begin
        ref_data[r][n][w] = word;
        ref_check[r][n][w] = encode(word);
        ref_unknown[r][n][w] = 1'b0;
      end
      if (next < 0) continue;
      address = 8'(4 * next + n / 16);
      ref_data[r][n][0] ^= {22'd0, 1'b0, 1'b1, address};
      ref_check[r][n][0] ^= address[6:0];
      ref_check[r][n][1] ^= {4'd0, 1'b0, 1'b1, address[7]};
    end
  endtask

  task automatic test_test_mode();
    logic [31:0] patterns [3];
    int pairs [2][2];
    int t, accepted;

    // all data bits low, all high, and check bits 6 to 2 high (encode(FFFFFFFF) is 03)
    patterns = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hBFFF_FF7E};
    pairs = '{'{2, 6}, '{40, 44}};
    for (int r = 1; r <= 8; r++) preload(r, 14);
    preload(40, 14);
    preload(44, 14);
    settle();
    check_counters();
    foreach (patterns[i]) begin
      fill_write_data(patterns[i]);
      test_mode = 1'b1;
      cycles(4);

      // a lone stream finds each bank idle in the next cycle
      save_register(0, 1);
      fold_register(1, -1, patterns[i]);
      read(1, 0, 0, 1, 1'b0, 0, t, accepted);
      read(0, 0, 1, 4, 1'b0, 0, t, accepted);
      settle();
      restore_register(0, 1);

      // two streams on one bank offset: port 1 follows port 0 a cycle later in each bank
      foreach (pairs[j]) begin
        save_register(0, pairs[j][0]);
        save_register(1, pairs[j][1]);
        fold_register(pairs[j][0], pairs[j][1], patterns[i]);
        fold_register(pairs[j][1], -1, patterns[i]);
        read(pairs[j][0], pairs[j][1], 0, 3, 1'b0, 0, t, accepted);
        settle();
        restore_register(0, pairs[j][0]);
        restore_register(1, pairs[j][1]);
      end
      test_mode = 1'b0;
      cycles(4);
      check_counters();

      // the macros kept their contents
      read(1, 2, 6, 7, 1'b0, 0, t, accepted);
      read(40, 44, 3, 7, 1'b0, 0, t, accepted);
      check_counters();
    end
  endtask

  // a random mix against the reference
  task automatic test_random();
    int t, accepted, op, vd, regs [16], count;
    regs = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 40, 41, 42, 43};
    foreach (regs[i]) preload(regs[i], 13 + seed);
    settle();
    flip_percent = 1;
    for (int k = 0; k < lanes; k++) begin
      latency[k] = $urandom_range(1, 12);
      stall_percent[k] = $urandom_range(0, 3) * 10;
    end
    store_ready_percent = $urandom_range(30, 100);
    count = 0;
    repeat (50) begin
      op = $urandom_range(0, 99);
      vd = regs[$urandom_range(0, 15)];
      if (op < 45) begin
        read(regs[$urandom_range(0, 15)], regs[$urandom_range(0, 15)], regs[$urandom_range(0, 15)],
             $urandom_range(1, 7), op < 25, vd, t, accepted);
      end else if (op < 55) begin
        run($urandom_range(1, 2), vd, regs[$urandom_range(0, 15)], 0, $urandom_range(0, 3), $urandom_range(0, 1023) >> $urandom_range(0, 9), accepted);
      end else if (op < 65) begin
        run(OP_GATHER, vd, regs[$urandom_range(0, 15)], regs[$urandom_range(0, 15)], $urandom_range(0, 3), 0, accepted);
      end else if (op < 75) begin
        run(OP_COMPRESS, vd, regs[$urandom_range(0, 15)], regs[$urandom_range(0, 15)], $urandom_range(0, 3), 0, accepted);
      end else if (op < 85) begin
        make_load($urandom);
        if ($urandom_range(0, 3) == 0) begin
          int g, i;
          g = $urandom_range(0, 31);
          i = $urandom_range(0, 31);
          load_group_parity[g][i] = ~load_group_parity[g][i];
        end
        run(OP_LOAD, vd, 0, 0, 0, 0, accepted);
      end else if (op < 97) begin
        vd = regs[$urandom_range(0, 15)];
        run(OP_STORE, vd, vd, 0, 0, 0, accepted);
      end else begin
        issue(command($urandom_range(7, 15), vd), accepted);
      end
      if ($urandom_range(0, 9) == 0) cycles($urandom_range(1, 40));
    end
    settle();
    flip_percent = 0;
    for (int k = 0; k < lanes; k++) stall_percent[k] = 0;
    foreach (regs[i]) if (i % 3 == 0) read(regs[i], regs[i + 1], regs[i + 2], 7, 1'b0, 0, t, accepted);
    read_back(43);
    check_counters();
  endtask

  initial begin
    int watchdog;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    case (test_name)
      "errors": watchdog = 150000;
      "random": watchdog = 30000;
      default: watchdog = 40000;
    endcase
    fork
      begin
        #(watchdog * period_ns);
        $display("ERROR watchdog after %0d cycles in %s", watchdog, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    #0.2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cycles(4);
    checks_on = 1'b1;
    cycles(4);
    @(posedge core_clk);
    #(0.4 * period_ns);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (issue_ready === 1'b1);
    ring_cycles(16);

    case (test_name)
      "latency": test_latency();
      "workload": test_workload();
      "vfmacc": test_vfmacc();
      "stagger": test_stagger();
      "permute": test_permute();
      "order": test_order();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_short": test_reset_short();
      "errors": test_errors();
      "random": test_random();
      "test_mode": test_test_mode();
      default: fail({"no test named ", test_name});
    endcase
    settle();
    $display("%s done in %0d cycles", test_name, cyc);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

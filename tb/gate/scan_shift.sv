module scan_shift #(
  parameter int CHAINS = 20,
  parameter int EXTRA_CYCLES = 256
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  int length [CHAINS];
  bit inverts [CHAINS];
  logic [CHAINS-1:0] pattern [$];
  logic [CHAINS-1:0] seen [$];

  initial begin
    scan_in = '0;
  end

  function automatic void read_table(string path);
    int file;
    int index;
    int chain_length;
    int chain_inverts;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open the chain table %s", path);
    end
    foreach (length[c]) begin
      length[c] = -1;
    end
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_inverts) == 3) begin
      if (index < 0 || index >= CHAINS) begin
        $fatal(1, "scan shift: chain %0d in %s is outside 0 to %0d", index, path, CHAINS - 1);
      end
      length[index] = chain_length;
      inverts[index] = chain_inverts[0];
    end
    $fclose(file);
    foreach (length[c]) begin
      if (length[c] < 1) begin
        $fatal(1, "scan shift: the chain table %s has no length for chain %0d", path, c);
      end
    end
  endfunction

  // output of chain c after a number of edges, for a chain of delay flops
  function automatic logic expected(int c, int edges, int delay, bit inversion);
    return pattern[edges - delay][c] ^ inversion;
  endfunction

  function automatic int mismatches(int c, int delay, bit inversion, int cycles);
    int count = 0;
    for (int edges = delay; edges < cycles; edges++) begin
      if (seen[edges][c] !== expected(c, edges, delay, inversion)) begin
        count++;
      end
    end
    return count;
  endfunction

  // the delay and inversion that the output follows, or -1
  function automatic int seen_delay(int c, int cycles, output bit inversion);
    for (int delay = 1; delay < cycles - 32; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (mismatches(c, delay, polarity[0], cycles) == 0) begin
          inversion = polarity[0];
          return delay;
        end
      end
    end
    return -1;
  endfunction

  task automatic run(string table_path);
    int longest = 0;
    int cycles;
    int checked = 0;
    int failed = 0;

    read_table(table_path);
    foreach (length[c]) begin
      longest = length[c] > longest ? length[c] : longest;
    end
    cycles = longest + EXTRA_CYCLES;

    // each chain shifts its own pseudo-random stream, changed on the falling edge
    for (int edges = 0; edges < cycles; edges++) begin
      logic [CHAINS-1:0] bits;
      foreach (bits[c]) begin
        bits[c] = $urandom_range(1, 0);
      end
      pattern.push_back(bits);
    end
    @(negedge clock);
    for (int edges = 0; edges < cycles; edges++) begin
      seen.push_back(scan_out);
      scan_in = pattern[edges];
      @(negedge clock);
    end

    foreach (length[c]) begin
      int wrong = mismatches(c, length[c], inverts[c], cycles);
      checked += cycles - length[c];
      if (wrong > 0) begin
        bit inversion;
        int delay = seen_delay(c, cycles, inversion);
        failed++;
        if (delay < 0) begin
          $error("scan shift: chain %0d of %0d flops gave %0d wrong bits of %0d, and follows no delay",
                 c, length[c], wrong, cycles - length[c]);
        end else begin
          $error("scan shift: chain %0d of %0d flops%s follows a delay of %0d%s",
                 c, length[c], inverts[c] ? " inverting" : "", delay, inversion ? " inverting" : "");
        end
      end
    end
    $display("scan shift: %0d chains, %0d to %0d flops, %0d shifts, %0d bits checked, %0d chains failed",
             CHAINS, length.min()[0], longest, cycles, checked, failed);
  endtask

endmodule

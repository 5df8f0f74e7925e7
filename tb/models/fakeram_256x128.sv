package sram_monitor;

  typedef struct {
    realtime stamp;
    logic enable;
    logic write;
    logic [7:0] address;
    string path;
  } access_t;

  // the testbench turns recording on around the commands it times
  bit recording = 1'b0;
  access_t accesses [$];

endpackage

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];
  integer row;
  string path;
  sram_monitor::access_t access;

  initial path = $sformatf("%m");

  // field by field, because the bench's C++ build rejects an assignment pattern with a string
  always @(posedge clk) begin
    if (sram_monitor::recording && ce_in !== 1'b0) begin
      access.stamp = $realtime;
      access.enable = ce_in;
      access.write = we_in;
      access.address = addr_in;
      access.path = path;
      sram_monitor::accesses.push_back(access);
    end
  end

  // true overwrite, read data from before the write
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
      if (we_in === 1'b1 && ^addr_in !== 1'bx) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        // an unknown write enable or write address spoils every row
        for (row = 0; row < 256; row = row + 1) begin
          mem[row] <= {128{1'bx}};
        end
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule

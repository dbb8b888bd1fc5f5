`timescale 1ns / 1ps

module regfile_bank_tb;

  logic        clk;
  logic        rst;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [7:0]  write_bytes;

  regfile_bank dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_bytes   (write_bytes)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  logic [63:0] model [128];
  int errors = 0;
  int checks = 0;
  logic [63:0] expected;
  bit expect_valid = 0;

  // one random read and write per cycle, with the read aimed at the written word half the time
  initial begin
    rst = 1'b1;
    read_enable = 0;
    write_enable = 0;
    read_address = 0;
    write_address = 0;
    write_data = 0;
    write_bytes = 0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int a = 0; a < 128; a++) begin
      write_enable = 1'b1;
      write_address = 7'(a);
      write_data = {$urandom, $urandom};
      write_bytes = 8'hFF;
      model[a] = write_data;
      @(negedge clk);
    end
    for (int i = 0; i < 4000; i++) begin
      logic [63:0] mask;
      write_enable = $urandom_range(0, 1);
      write_address = 7'($urandom_range(0, 7));
      write_data = {$urandom, $urandom};
      write_bytes = 8'($urandom);
      read_enable = $urandom_range(0, 3) != 0;
      read_address = $urandom_range(0, 1) ? write_address : 7'($urandom_range(0, 7));
      @(posedge clk);
      // the read sees the word after this edge's write
      for (int b = 0; b < 8; b++) mask[8*b +: 8] = {8{write_bytes[b]}};
      if (write_enable) model[write_address] = (model[write_address] & ~mask) | (write_data & mask);
      if (read_enable) begin
        expected = model[read_address];
        expect_valid = 1;
      end
      @(negedge clk);
      if (expect_valid) begin
        checks++;
        if (read_data !== expected) begin
          errors++;
          if (errors < 10) $display("MISS %0d: read %h expected %h", i, read_data, expected);
        end
      end
    end
    if (errors == 0) $display("BANK DEV PASS, %0d checks", checks);
    else $display("BANK DEV FAIL, %0d of %0d checks missed", errors, checks);
    $finish;
  end

endmodule

module regfile_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_bytes
);

  logic [63:0] write_mask;
  logic [63:0] macro_data;
  logic        same_word;
  logic        hit;
  logic [63:0] hit_data;
  logic [7:0]  hit_bytes;
  logic        hit_clock;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_mask[8*i +: 8] = {8{write_bytes[i]}};
    end
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // write-first on one word
  // the macro reads before it writes, so the written bytes are kept beside it
  // and replace the macro's output until the next read
  assign same_word = read_enable & write_enable & (read_address == write_address);

  always_ff @(posedge clk) begin
    if (rst) begin
      hit <= 1'b0;
    end else if (read_enable) begin
      hit <= same_word;
    end
  end

  clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (same_word),
    .test_enable (scan_en),
    .gated_clk   (hit_clock)
  );

  always_ff @(posedge hit_clock) begin
    hit_data <= write_data;
    hit_bytes <= write_bytes;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read_data[8*i +: 8] = (hit & hit_bytes[i]) ? hit_data[8*i +: 8] : macro_data[8*i +: 8];
    end
  end

endmodule

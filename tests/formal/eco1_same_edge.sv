module eco1_same_edge (
  (* gclk *) input logic gclk,
  input  logic        rst_n,
  input  logic        ctl_rst_n,
  input  logic        s_axi_awvalid,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_rready,
  input  logic [1:0]  bank_read_issued,
  input  logic [1:0]  bank_read_done,
  input  logic [1:0][31:0] bank_read_data,
  input  logic [1:0]  bank_write_issued,
  input  logic        status_mapped,
  input  logic [31:0] status_read_data
);
  reg [1:0] phase = 2'd0;
  reg [3:0] steps = 4'd0;
  always @(posedge gclk) begin
    phase <= phase + 2'd1;
    if (steps != 4'hF) steps <= steps + 4'd1;
  end
  wire clk = phase[0];
  wire ctl_clk = phase[0] ^ phase[1];

  logic rst, ctl_rst, rst_in_ctl, ctl_rst_in_clk;
  reset_sync u_clk_reset_sync (.clk(clk), .reset_n_pin(rst_n), .reset(rst));
  reset_sync u_ctl_reset_sync (.clk(ctl_clk), .reset_n_pin(ctl_rst_n), .reset(ctl_rst));
  always_ff @(posedge ctl_clk) rst_in_ctl <= rst;
  always_ff @(posedge clk) ctl_rst_in_clk <= ctl_rst;

  logic s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  logic [1:0] s_axi_bresp, s_axi_rresp;
  logic [31:0] s_axi_rdata;
  logic bank_request, bank_write, bank_proc, bank_half;
  logic [2:0] bank_index;
  logic [6:0] bank_word;
  logic [31:0] bank_data;
  logic [3:0] bank_strobe;
  logic [15:2] status_address;
  logic status_read, status_write;
  logic [10:0] status_write_data;
  logic bank_timeout;

  debug_slave u_debug (.*, .clk_rst_seen(rst_in_ctl), .ctl_rst_seen(ctl_rst_in_clk));

  // both resets held over the first steps, so that every register has been reset once
  always @* if (steps < 4'd12) assume (!rst_n && !ctl_rst_n);

  // every edge after the resets: a time-out never meets the ERROR write strobe, and ACCESS_LAST never meets the
  // control reset's first edge in the clk domain
  always @* if (steps == 4'hF) begin
    same_edge_clear: assert (!(bank_timeout && status_write));
    last_with_clear: assert (!(u_debug.access_state == 3 && status_write));
    last_with_ctl_reset: assert (!(u_debug.access_state == 3 && ctl_rst_in_clk));
`ifdef REACH_CHECK
    timeout_never: assert (!bank_timeout);
`endif
  end
endmodule

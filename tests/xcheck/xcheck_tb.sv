`timescale 1ns/1ps

module xcheck_tb;
  localparam real HALF_PERIOD_NS = 0.469;
  localparam int RESET_CLK_CYCLES = 8;
  localparam int RESET_CTL_CYCLES = 4;
  localparam int WATCH_CYCLES = 64;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;

  logic         bundle0_valid = 1'b0;
  logic [4:0]   bundle0_pair = '0;
  logic [95:0]  bundle0_data = '0;
  logic         bundle1_valid = 1'b0;
  logic [4:0]   bundle1_pair = '0;
  logic [95:0]  bundle1_data = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bready = 1'b1;
  logic         s_axi_arvalid = 1'b0;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_rready = 1'b1;
  logic         load_valid = 1'b0;
  logic         load_proc = 1'b0;
  logic [4:0]   load_pair = '0;
  logic [2:0]   load_quad = '0;
  logic [7:0]   load_mask = '0;
  logic [255:0] load_data = '0;
  logic         exp_credit = 1'b0;
  logic         scan_en = 1'b0;
  logic [32:0]  scan_in = '0;

  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          load_ready;
  wire          exp_valid;
  wire          exp_proc;
  wire  [4:0]   exp_pair;
  wire          exp_fp64;
  wire  [3:0]   exp_slots;
  wire  [255:0] exp_data;
  wire  [32:0]  scan_out;

  koper_fma dut (.*);

  // ctl_clk rises on every other rising edge of clk
  always begin
    #(HALF_PERIOD_NS);
    clk = ~clk;
    if (clk) ctl_clk = ~ctl_clk;
  end

  // control outputs by name
  localparam int OUTPUTS = 13;
  string names [OUTPUTS] = '{
    "load_ready", "exp_valid", "exp_proc", "exp_fp64", "exp_slots",
    "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid",
    "s_axi_bresp", "s_axi_rresp", "scan_out"};

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(load_ready);
      1: return $isunknown(exp_valid);
      2: return $isunknown(exp_proc);
      3: return $isunknown(exp_fp64);
      4: return $isunknown(exp_slots);
      5: return $isunknown(s_axi_awready);
      6: return $isunknown(s_axi_wready);
      7: return $isunknown(s_axi_arready);
      8: return $isunknown(s_axi_bvalid);
      9: return $isunknown(s_axi_rvalid);
      10: return $isunknown(s_axi_bresp);
      11: return $isunknown(s_axi_rresp);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  bit watching = 1'b0;
  string phase = "start";
  int checked = 0;
  int cycle = 0;
  int unknowns [OUTPUTS];

  always @(negedge clk) begin
    cycle++;
    if (watching) begin
      checked++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown(index)) begin
          if (unknowns[index] < 3) begin
            $display("x check: %s unknown in cycle %0d, %s", names[index], cycle, phase);
          end
          unknowns[index]++;
        end
      end
    end
  end

  // a reset pulse of the given length, applied at a falling clk edge just before a ctl_clk rising edge
  task automatic pulse(bit main, bit control);
    @(negedge clk iff !ctl_clk);
    phase = main && control ? "in both resets" : main ? "in rst_n" : control ? "in ctl_rst_n" : "idle";
    if (main) rst_n = 1'b0;
    if (control) ctl_rst_n = 1'b0;
    repeat (RESET_CLK_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
  endtask

  task automatic watch(string name);
    phase = name;
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(negedge clk);
  endtask

  bit skip_main;
  bit skip_control;

  initial begin
    skip_main = $test$plusargs("no_rst_n");
    skip_control = $test$plusargs("no_ctl_rst_n");
    if (RESET_CLK_CYCLES != 2 * RESET_CTL_CYCLES) $fatal(1, "x check: reset lengths differ");
    foreach (unknowns[index]) unknowns[index] = 0;

    repeat (4) @(negedge clk);
    pulse(!skip_main, !skip_control);
    watch("after both resets");
    pulse(!skip_main, 1'b0);
    watch("after rst_n alone");
    pulse(1'b0, !skip_control);
    watch("after ctl_rst_n alone");

    if (checked == 0) $fatal(1, "x check: no cycle was checked");
    if (unknowns.sum() != 0) begin
      foreach (unknowns[index]) begin
        if (unknowns[index] != 0) $display("x check: %s unknown in %0d of %0d cycles", names[index], unknowns[index], checked);
      end
      $error("x check: control outputs unknown after reset");
      $display("XCHECK FAIL");
    end else begin
      $display("x check: %0d control outputs known in each of %0d cycles", OUTPUTS, checked);
      $display("XCHECK PASS");
    end
    $finish;
  end
endmodule

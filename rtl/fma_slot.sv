module fma_slot
  import fma_slot_pkg::*;
#(
  parameter int BYPASS_DEPTH = koper_pkg::BYPASS_DEPTH
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        op_valid,
  input  logic        op_thread,
  input  logic        op_fp64,
  input  logic [1:0]  op_variant,
  input  logic [4:0]  op_pair,
  input  logic [4:0]  op_dst,
  input  logic [4:0]  op_src_a,
  input  logic [4:0]  op_src_b,
  input  logic [4:0]  op_src_c,
  input  logic [2:0]  op_r1,
  input  logic [31:0] op_a,
  input  logic [31:0] op_b,
  input  logic [31:0] op_c,

  output logic        res_valid,
  output logic        res_thread,
  output logic [4:0]  res_pair,
  output logic [4:0]  res_dst,
  output logic [31:0] res_value,
  output logic [3:0]  res_flags,

  output logic [55:0] gang_pp_sum,
  output logic [55:0] gang_pp_carry,
  input  logic [40:0] gang_sec_a,
  input  logic [40:0] gang_sec_b,
  output logic [40:0] gang_sec_sum,
  output logic [5:0]  gang_sec_lz,
  output logic [5:0]  gang_sec_lo,
  input  logic        cy_in,
  output logic        cy_out,

  input  logic        stat_clear,
  output logic [31:0] stat_ops,
  output logic [3:0]  stat_flags
);

  assign scan_out = '0;
  assign res_valid = 1'b0;
  assign res_thread = 1'b0;
  assign res_pair = '0;
  assign res_dst = '0;
  assign res_value = '0;
  assign res_flags = '0;
  assign gang_pp_sum = '0;
  assign gang_pp_carry = '0;
  assign gang_sec_sum = '0;
  assign gang_sec_lz = '0;
  assign gang_sec_lo = '0;
  assign cy_out = cy_in;
  assign stat_ops = '0;
  assign stat_flags = '0;

endmodule

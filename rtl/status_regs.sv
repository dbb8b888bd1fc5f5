module status_regs
  import koper_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [1:0]          error_conflict,
  input  logic [1:0]          error_spacing,
  input  logic [1:0]          error_format,
  input  logic [1:0]          export_dropped,
  input  logic                export_surplus,
  input  logic [3:0]          export_credits,
  input  logic [3:0]          export_occupancy,

  input  logic [7:0][31:0]    slot_ops,
  input  logic [7:0][3:0]     slot_flags,
  output logic [7:0]          slot_clear,
  input  logic [1:0][31:0]    fp64_ops,
  input  logic [1:0][3:0]     fp64_flags,
  output logic [1:0]          fp64_clear,

  input  logic [15:2]         address,
  output logic                mapped,
  input  logic                read,
  output logic [31:0]         read_data,
  input  logic                write,
  input  logic [9:0]          write_data
);

  localparam logic [15:0] ADDR_ID = 16'h4000;
  localparam logic [15:0] ADDR_CONFIG = 16'h4004;
  localparam logic [15:0] ADDR_ERROR = 16'h4008;
  localparam logic [15:0] ADDR_EXPORT = 16'h400C;
  localparam logic [15:0] ADDR_P0_REJECTS = 16'h4010;
  localparam logic [15:0] ADDR_P1_REJECTS = 16'h4014;
  localparam logic [15:0] ADDR_EXPORT_DROPS = 16'h4018;

  logic [13:0] word;
  logic        slot_space;
  logic        fp64_space;
  logic [2:0]  slot_index;
  logic        fp64_index;
  logic [1:0]  register_index;

  // word address; slot and fp64 blocks have four words per unit, the fourth unmapped
  assign word = address[15:2];
  assign slot_space = (address[15:7] == 9'b0100_0001_0);
  assign fp64_space = (address[15:5] == 11'b0100_0010_000);
  assign slot_index = address[6:4];
  assign fp64_index = address[4];
  assign register_index = address[3:2];

  // sticky errors and counters
  logic [9:0]  error_sticky;
  logic [15:0] p0_rejects;
  logic [15:0] p1_rejects;
  logic [15:0] export_drops;
  logic [9:0]  error_event;

  assign error_event = {export_surplus, |export_dropped, 1'b0,
                        error_format[1], error_spacing[1], error_conflict[1], 1'b0,
                        error_format[0], error_spacing[0], error_conflict[0]};

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] amount);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'b0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic write_error;
  logic write_p0;
  logic write_p1;
  logic write_drops;

  assign write_error = write & (word == ADDR_ERROR[15:2]);
  assign write_p0 = write & (word == ADDR_P0_REJECTS[15:2]);
  assign write_p1 = write & (word == ADDR_P1_REJECTS[15:2]);
  assign write_drops = write & (word == ADDR_EXPORT_DROPS[15:2]);

  // a write and an event on the same edge: the write acts first, then the event
  always_ff @(posedge clk) begin
    if (rst) begin
      error_sticky <= '0;
      p0_rejects <= '0;
      p1_rejects <= '0;
      export_drops <= '0;
    end else begin
      error_sticky <= (error_sticky & ~({10{write_error}} & write_data)) | error_event;
      p0_rejects <= saturating_add(write_p0 ? 16'd0 : p0_rejects,
                                   {1'b0, error_conflict[0] | error_spacing[0] | error_format[0]});
      p1_rejects <= saturating_add(write_p1 ? 16'd0 : p1_rejects,
                                   {1'b0, error_conflict[1] | error_spacing[1] | error_format[1]});
      export_drops <= saturating_add(write_drops ? 16'd0 : export_drops, export_dropped);
    end
  end

  // clear pulses to the slots and gang networks
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_clear <= '0;
      fp64_clear <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        slot_clear[i] <= write & slot_space & (slot_index == i[2:0]) & (register_index == 2'd2);
      end
      for (int p = 0; p < PROCS; p++) begin
        fp64_clear[p] <= write & fp64_space & (fp64_index == p[0]) & (register_index == 2'd2);
      end
    end
  end

  // read
  // the read is registered, because the slot counters come from tiles along the whole spine
  logic [31:0] read_value;

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    if (slot_space) begin
      case (register_index)
        2'd0: read_value = slot_ops[slot_index];
        2'd1: read_value = {28'b0, slot_flags[slot_index]};
        2'd2: read_value = '0;
        default: mapped = 1'b0;
      endcase
    end else if (fp64_space) begin
      case (register_index)
        2'd0: read_value = fp64_ops[fp64_index];
        2'd1: read_value = {28'b0, fp64_flags[fp64_index]};
        2'd2: read_value = '0;
        default: mapped = 1'b0;
      endcase
    end else begin
      case (word)
        ADDR_ID[15:2]: read_value = BLOCK_ID;
        ADDR_CONFIG[15:2]: read_value = {12'b0, 4'(EXPORT_DEPTH), 4'b0, 4'(EXPORT_CREDITS), 5'b0, 3'(BYPASS_DEPTH)};
        ADDR_ERROR[15:2]: read_value = {22'b0, error_sticky};
        ADDR_EXPORT[15:2]: read_value = {20'b0, export_occupancy, 4'b0, export_credits};
        ADDR_P0_REJECTS[15:2]: read_value = {16'b0, p0_rejects};
        ADDR_P1_REJECTS[15:2]: read_value = {16'b0, p1_rejects};
        ADDR_EXPORT_DROPS[15:2]: read_value = {16'b0, export_drops};
        default: mapped = 1'b0;
      endcase
    end
  end

  logic read_clock;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= read_value;
  end

endmodule

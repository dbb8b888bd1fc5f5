module decode
  import koper_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  bundle_valid,
  input  logic [4:0]            bundle_pair,
  input  logic [95:0]           bundle_data,

  input  logic                  debug_read_request,
  input  logic [2:0]            debug_bank,
  input  logic [6:0]            debug_word,
  input  logic                  debug_half,
  output logic                  debug_read_issued,
  output logic [2:0]            debug_read_bank,
  output logic                  debug_read_half,

  output logic [7:0]            read_enable,
  output logic [7:0][6:0]       read_address,

  output logic                  issue_valid,
  output logic                  issue_fp64,
  output logic                  issue_export,
  output logic [4:0]            issue_pair,
  output logic [3:0]            issue_enable,
  output logic [3:0][1:0]       issue_variant,
  output logic [3:0][4:0]       issue_dst,
  output logic [3:0][4:0]       issue_src_a,
  output logic [3:0][4:0]       issue_src_b,
  output logic [3:0][4:0]       issue_src_c,
  output logic [3:0][2:0]       issue_r1,

  output logic                  error_conflict,
  output logic                  error_spacing,
  output logic                  error_format
);

  // bundle capture, edge -2
  logic        capture_valid;
  logic [4:0]  capture_pair;
  logic [95:0] capture_data;
  logic        capture_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= bundle_valid;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (bundle_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_pair <= bundle_pair;
    capture_data <= bundle_data;
  end

  // fields
  logic                 fp64;
  logic                 format_error;
  logic [3:0]           enable;
  logic [3:0][1:0]      variant;
  logic [3:0][4:0]      dst;
  logic [3:0][2:0][4:0] source;

  assign fp64 = capture_data[B_FP64];
  assign format_error = capture_data[B_RESERVED_HI] | capture_data[B_RESERVED_LO];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      enable[k] = capture_data[SLOT_FIELD*k + F_ENABLE];
      variant[k] = capture_data[SLOT_FIELD*k + F_VARIANT +: 2];
      dst[k] = capture_data[SLOT_FIELD*k + F_DST +: 5];
      source[k][0] = capture_data[SLOT_FIELD*k + F_SRC_A +: 5];
      source[k][1] = capture_data[SLOT_FIELD*k + F_SRC_B +: 5];
      source[k][2] = capture_data[SLOT_FIELD*k + F_SRC_C +: 5];
    end
  end

  // spacing
  logic accepted_last;
  logic spacing_drop;
  logic accepted;

  assign spacing_drop = capture_valid & accepted_last;
  assign accepted = capture_valid & ~accepted_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_last <= 1'b0;
    end else begin
      accepted_last <= accepted;
    end
  end

  // operand registers and read slots
  // an fp64 operand pair occupies slot 0 (low word) and slot 1 (high word)
  logic [3:0][2:0]      operand_used;
  logic [3:0][2:0][4:0] operand_register;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int x = 0; x < 3; x++) begin
        if (fp64) begin
          operand_used[k][x] = enable[0] & (k < 2);
          operand_register[k][x] = {source[0][x][4:1], k[0]};
        end else begin
          operand_used[k][x] = enable[k];
          operand_register[k][x] = source[k][x];
        end
      end
    end
  end

  logic [31:0] needed;

  always_comb begin
    needed = '0;
    for (int k = 0; k < SLOTS; k++) begin
      for (int x = 0; x < 3; x++) begin
        if (operand_used[k][x]) begin
          needed[operand_register[k][x]] = 1'b1;
        end
      end
    end
  end

  // per bank: register numbers r = 8h + b, lowest read in R0, second in R1
  logic [7:0][3:0] bank_needed;
  logic [7:0]      bank_over;
  logic [7:0]      bank_second;
  logic [7:0][1:0] first_row;
  logic [7:0][1:0] second_row;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int h = 0; h < 4; h++) begin
        bank_needed[b][h] = needed[8*h + b];
      end
      bank_over[b] = (bank_needed[b][0] & bank_needed[b][1] & (bank_needed[b][2] | bank_needed[b][3]))
                   | (bank_needed[b][2] & bank_needed[b][3] & (bank_needed[b][0] | bank_needed[b][1]));
      first_row[b] = bank_needed[b][0] ? 2'd0 :
                     bank_needed[b][1] ? 2'd1 :
                     bank_needed[b][2] ? 2'd2 : 2'd3;
      second_row[b] = (bank_needed[b][0] & bank_needed[b][1]) ? 2'd1 :
                      ((bank_needed[b][0] | bank_needed[b][1]) & bank_needed[b][2]) ? 2'd2 : 2'd3;
      bank_second[b] = |(bank_needed[b] & (bank_needed[b] - 4'd1));
    end
  end

  // destinations of two enabled fp32 slots in one bank
  logic destination_clash;

  always_comb begin
    destination_clash = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (enable[i] & enable[j] & (dst[i][2:0] == dst[j][2:0])) begin
          destination_clash = 1'b1;
        end
      end
    end
  end

  logic conflict;
  logic execute;

  assign conflict = (|bank_over) | (~fp64 & destination_clash);
  assign execute = accepted & ~format_error & ~conflict;

  // operand read cycle: R1 when a lower register of the same bank is also read
  logic [3:0][2:0] operand_r1;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int x = 0; x < 3; x++) begin
        operand_r1[k][x] = 1'b0;
        for (int h = 0; h < 4; h++) begin
          if (h < operand_register[k][x][4:3]) begin
            operand_r1[k][x] = operand_r1[k][x] | bank_needed[operand_register[k][x][2:0]][h];
          end
        end
      end
    end
  end

  // issue registers, edge -1
  logic            issue_clock;
  logic [7:0]      issue_r1_banks;
  logic [7:0][1:0] issue_second_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      error_conflict <= 1'b0;
      error_spacing <= 1'b0;
      error_format <= 1'b0;
    end else begin
      issue_valid <= execute;
      error_conflict <= accepted & conflict;
      error_spacing <= spacing_drop;
      error_format <= accepted & format_error;
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (execute),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_fp64 <= fp64;
    issue_export <= capture_data[B_EXPORT];
    issue_pair <= capture_pair;
    issue_enable <= fp64 ? {3'b000, enable[0]} : enable;
    issue_variant <= variant;
    issue_dst <= dst;
    for (int k = 0; k < SLOTS; k++) begin
      issue_src_a[k] <= source[k][0];
      issue_src_b[k] <= source[k][1];
      issue_src_c[k] <= source[k][2];
    end
    issue_r1 <= operand_r1;
    issue_r1_banks <= bank_second;
    issue_second_row <= second_row;
  end

  // bank read ports: bundle R0, then bundle R1, then a debug read
  logic [7:0] bundle_r0;
  logic [7:0] bundle_r1;
  logic [7:0] debug_take;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bundle_r0[b] = execute & (|bank_needed[b]);
      bundle_r1[b] = issue_valid & issue_r1_banks[b];
      debug_take[b] = debug_read_request & ~debug_read_issued & (debug_bank == b[2:0])
                    & ~bundle_r0[b] & ~bundle_r1[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
      debug_read_issued <= 1'b0;
    end else begin
      read_enable <= bundle_r0 | bundle_r1 | debug_take;
      debug_read_issued <= |debug_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bundle_r0[b]) begin
        read_address[b] <= {capture_pair, first_row[b]};
      end else if (bundle_r1[b]) begin
        read_address[b] <= {issue_pair, issue_second_row[b]};
      end else if (debug_take[b]) begin
        read_address[b] <= debug_word;
      end
    end
    if (|debug_take) begin
      debug_read_bank <= debug_bank;
      debug_read_half <= debug_half;
    end
  end

endmodule

module debug_slave
  import koper_pkg::*;
(
  input  logic              ctl_clk,
  input  logic              ctl_rst,
  input  logic              clk_rst_seen,
  input  logic              clk,
  input  logic              rst,
  input  logic              ctl_rst_seen,

  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [15:0]       s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [15:0]       s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,

  output logic              bank_request,
  output logic              bank_write,
  output logic              bank_proc,
  output logic [2:0]        bank_index,
  output logic [6:0]        bank_word,
  output logic              bank_half,
  output logic [31:0]       bank_data,
  output logic [3:0]        bank_strobe,
  input  logic [1:0]        bank_read_issued,
  input  logic [1:0]        bank_read_done,
  input  logic [1:0][31:0]  bank_read_data,
  input  logic [1:0]        bank_write_issued,

  output logic [15:2]       status_address,
  input  logic              status_mapped,
  output logic              status_read,
  input  logic [31:0]       status_read_data,
  output logic              status_write,
  output logic [9:0]        status_write_data
);

  // ctl_clk side
  typedef enum logic [1:0] {
    SLAVE_IDLE,
    SLAVE_REQUEST,
    SLAVE_RESPOND
  } slave_state_t;

  slave_state_t slave_state;
  slave_state_t slave_next;
  logic         aw_held;
  logic         w_held;
  logic         ar_held;
  logic [15:2]  aw_address;
  logic [15:2]  ar_address;
  logic [31:0]  w_data;
  logic [3:0]   w_strobe;
  logic         awready_registered;
  logic         wready_registered;
  logic         arready_registered;
  logic         bvalid_registered;
  logic         rvalid_registered;
  logic         cancelled;

  logic         request_toggle;
  logic         request_write;
  logic [15:2]  request_address;
  logic [31:0]  request_data;
  logic [3:0]   request_strobe;

  logic         response_toggle;
  logic         response_error;
  logic [31:0]  response_data;

  // outputs are also gated by the synchronized resets, so that they drop in
  // the first cycle of a reset
  assign s_axi_awready = awready_registered & ~ctl_rst & ~clk_rst_seen;
  assign s_axi_wready = wready_registered & ~ctl_rst & ~clk_rst_seen;
  assign s_axi_arready = arready_registered & ~ctl_rst & ~clk_rst_seen;
  assign s_axi_bvalid = bvalid_registered & ~ctl_rst;
  assign s_axi_rvalid = rvalid_registered & ~ctl_rst;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic aw_next;
  logic w_next;
  logic ar_next;
  logic start_write;
  logic start_read;
  logic answered;
  logic released;
  logic write_first;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign aw_next = aw_held | aw_take;
  assign w_next = w_held | w_take;
  assign ar_next = ar_held | ar_take;

  // a write and a read held together: the write goes first
  assign start_write = (slave_state == SLAVE_IDLE) & aw_next & w_next;
  assign start_read = (slave_state == SLAVE_IDLE) & ar_next & ~aw_next & ~w_next;
  assign answered = (slave_state == SLAVE_REQUEST) & (response_toggle == request_toggle);
  assign released = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);
  assign write_first = aw_next | w_next;

  always_comb begin
    slave_next = slave_state;
    case (slave_state)
      SLAVE_IDLE: begin
        if ((start_write | start_read) & cancelled) begin
          slave_next = SLAVE_RESPOND;
        end else if (start_write | start_read) begin
          slave_next = SLAVE_REQUEST;
        end
      end
      SLAVE_REQUEST: begin
        if (answered) begin
          slave_next = SLAVE_RESPOND;
        end
      end
      default: begin
        if (released) begin
          slave_next = SLAVE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      slave_state <= SLAVE_IDLE;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      cancelled <= 1'b0;
      request_toggle <= 1'b0;
      awready_registered <= 1'b0;
      wready_registered <= 1'b0;
      arready_registered <= 1'b0;
      bvalid_registered <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      rvalid_registered <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else begin
      slave_state <= slave_next;
      aw_held <= aw_next & ~start_write;
      w_held <= w_next & ~start_write;
      ar_held <= ar_next & ~start_read;

      // requests accepted before the clk domain reset and not yet handed over
      // end with SLVERR; those already handed over are answered by the clk side
      cancelled <= (cancelled | clk_rst_seen)
                 & ((aw_next & ~start_write) | (w_next & ~start_write) | (ar_next & ~start_read));

      if ((start_write | start_read) & ~cancelled) begin
        request_toggle <= ~request_toggle;
      end

      awready_registered <= (slave_next == SLAVE_IDLE) & ~(aw_next & ~start_write) & ~(ar_next & ~start_read & ~write_first);
      wready_registered <= (slave_next == SLAVE_IDLE) & ~(w_next & ~start_write) & ~(ar_next & ~start_read & ~write_first);
      arready_registered <= (slave_next == SLAVE_IDLE) & ~(ar_next & ~start_read) & ~((aw_next | w_next) & ~start_write);

      if (start_write & cancelled) begin
        bvalid_registered <= 1'b1;
        s_axi_bresp <= RESP_SLVERR;
      end else if (answered & request_write) begin
        bvalid_registered <= 1'b1;
        s_axi_bresp <= response_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        bvalid_registered <= 1'b0;
      end

      if (start_read & cancelled) begin
        rvalid_registered <= 1'b1;
        s_axi_rresp <= RESP_SLVERR;
        s_axi_rdata <= '0;
      end else if (answered & ~request_write) begin
        rvalid_registered <= 1'b1;
        s_axi_rresp <= response_error ? RESP_SLVERR : RESP_OKAY;
        s_axi_rdata <= response_error ? 32'b0 : response_data;
      end else if (s_axi_rready) begin
        rvalid_registered <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (aw_take) begin
      aw_address <= s_axi_awaddr[15:2];
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strobe <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_address <= s_axi_araddr[15:2];
    end
    if (start_write) begin
      request_write <= 1'b1;
      request_address <= aw_take ? s_axi_awaddr[15:2] : aw_address;
      request_data <= w_take ? s_axi_wdata : w_data;
      request_strobe <= w_take ? s_axi_wstrb : w_strobe;
    end else if (start_read) begin
      request_write <= 1'b0;
      request_address <= ar_take ? s_axi_araddr[15:2] : ar_address;
    end
  end

  // clk side
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_BANK,
    ACCESS_LAST,
    ACCESS_READ,
    ACCESS_STATUS
  } access_state_t;

  access_state_t access_state;
  logic          access_write;
  logic [15:2]   access_address;
  logic [3:0]    wait_count;
  logic          pending;
  logic          bank_space;
  logic          issued;
  logic          read_done;

  assign pending = (request_toggle != response_toggle);
  assign bank_space = (access_address[15:14] == 2'b00);
  assign issued = bank_write ? bank_write_issued[bank_proc] : bank_read_issued[bank_proc];
  assign read_done = bank_read_done[bank_proc];

  assign status_address = access_address;
  assign status_read = (access_state == ACCESS_DECODE) & ~bank_space & ~access_write & status_mapped;

  // either reset ends the handshake: ctl_rst clears both toggles, rst answers
  // a request still open with SLVERR so that the ctl side never waits on it
  always_ff @(posedge clk) begin
    if (ctl_rst_seen) begin
      response_toggle <= 1'b0;
      response_error <= 1'b0;
    end else if (rst) begin
      if (pending) begin
        response_toggle <= request_toggle;
        response_error <= 1'b1;
      end
    end else begin
      case (access_state)
        ACCESS_DECODE: begin
          if (~bank_space & (access_write | ~status_mapped)) begin
            response_toggle <= ~response_toggle;
            response_error <= ~status_mapped;
          end
        end
        ACCESS_STATUS: begin
          response_toggle <= ~response_toggle;
          response_error <= 1'b0;
        end
        ACCESS_BANK: begin
          if (issued & bank_write) begin
            response_toggle <= ~response_toggle;
            response_error <= 1'b0;
          end
        end
        ACCESS_LAST: begin
          if (issued & bank_write) begin
            response_toggle <= ~response_toggle;
            response_error <= 1'b0;
          end else if (~issued) begin
            response_toggle <= ~response_toggle;
            response_error <= 1'b1;
          end
        end
        ACCESS_READ: begin
          if (read_done) begin
            response_toggle <= ~response_toggle;
            response_error <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ctl_rst_seen) begin
      access_state <= ACCESS_IDLE;
      bank_request <= 1'b0;
      status_write <= 1'b0;
    end else begin
      status_write <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (pending) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (bank_space) begin
            access_state <= ACCESS_BANK;
            bank_request <= 1'b1;
          end else if (access_write | ~status_mapped) begin
            access_state <= ACCESS_IDLE;
            status_write <= access_write & status_mapped;
          end else begin
            access_state <= ACCESS_STATUS;
          end
        end
        ACCESS_BANK: begin
          if (issued) begin
            bank_request <= 1'b0;
            access_state <= bank_write ? ACCESS_IDLE : ACCESS_READ;
          end else if (wait_count == 4'(DEBUG_WAIT_LIMIT - 1)) begin
            bank_request <= 1'b0;
            access_state <= ACCESS_LAST;
          end
        end
        ACCESS_LAST: begin
          access_state <= (issued & ~bank_write) ? ACCESS_READ : ACCESS_IDLE;
        end
        ACCESS_READ: begin
          if (read_done) begin
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_STATUS: begin
          access_state <= ACCESS_IDLE;
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // request fields are stable while the toggles differ
  always_ff @(posedge clk) begin
    if ((access_state == ACCESS_IDLE) & pending) begin
      access_write <= request_write;
      access_address <= request_address;
      bank_write <= request_write;
      bank_proc <= request_address[13];
      bank_index <= request_address[12:10];
      bank_word <= request_address[9:3];
      bank_half <= request_address[2];
      bank_data <= request_data;
      bank_strobe <= request_strobe;
      status_write_data <= request_data[9:0];
    end
    if (access_state == ACCESS_DECODE) begin
      wait_count <= '0;
    end else if (access_state == ACCESS_BANK) begin
      wait_count <= wait_count + 1'b1;
    end
    if (access_state == ACCESS_STATUS) begin
      response_data <= status_read_data;
    end else if ((access_state == ACCESS_READ) & read_done) begin
      response_data <= bank_read_data[bank_proc];
    end
  end

  // byte offsets are ignored
  logic unused;

  assign unused = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

endmodule

// AXI4-Lite register slave on reg_clk.
// The slave takes one transaction at a time and answers it before it takes the next. While it is idle it
// offers awready and wready. A read that it sees pending alone gets arready in the next cycle, and a write
// that appears meanwhile waits, so a read is never taken together with a write and a write presented with a
// read is done first. Both write channels are captured into registers and the write is applied from them
// at the next edge, so no register input depends on the AXI pins. Status, ERROR and the counters live in
// the link domain and are read here directly, because both clocks come from one source and share every
// other edge.
module reg_block (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_rst_ready,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic [15:0] replay_timer,
  output logic [7:0]  replay_limit,
  output logic [2:0]  error_clear,

  input  logic        link_up,
  input  logic        replay_active,
  input  logic        buffer_full,
  input  logic        rx_waiting,
  input  logic [9:0]  next_seq,
  input  logic [2:0]  error_bits,
  input  logic [31:0] tx_flits,
  input  logic [31:0] rx_flits,
  input  logic [31:0] crc_errors,
  input  logic [31:0] replays,
  input  logic [7:0]  credit_req,
  input  logic [7:0]  credit_rsp,
  input  logic [7:0]  credit_data
`ifdef BULLDOG_LL_B1
  ,
  // B1 only: CONTROL.FREEZE, to the status counters of the link domain
  output logic        freeze
`endif
);

`ifdef BULLDOG_LL_B1
  // Revision 0x0101: base layers 0x01, metal revision 0x01
  localparam logic [31:0] ID_VALUE = 32'h434C_0101;
  localparam logic [5:0] ADDR_CONTROL = 6'h01;
`else
  localparam logic [31:0] ID_VALUE = 32'h434C_0100;
`endif
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_REPLAY_TIMER = 6'h02;
  localparam logic [5:0] ADDR_REPLAY_LIMIT = 6'h03;
  localparam logic [5:0] ADDR_STATUS = 6'h04;
  localparam logic [5:0] ADDR_ERROR = 6'h05;
  localparam logic [5:0] ADDR_TX_FLITS = 6'h06;
  localparam logic [5:0] ADDR_RX_FLITS = 6'h07;
  localparam logic [5:0] ADDR_CRC_ERRORS = 6'h08;
  localparam logic [5:0] ADDR_REPLAYS = 6'h09;
  localparam logic [5:0] ADDR_TX_CREDITS = 6'h0A;

  // Channel handshakes
  logic        address_held;
  logic        data_held;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;

  logic address_taken;
  logic data_taken;
  logic read_taken;
  assign address_taken = axi_awvalid & axi_awready;
  assign data_taken = axi_wvalid & axi_wready;
  assign read_taken = axi_arvalid & axi_arready;

  // Both channels are in or arrive now; the write is applied at the next edge
  logic write_go;
  logic write_apply;
  assign write_go = (address_taken | address_held) & (data_taken | data_held);

  // Next state of the handshake
  logic address_held_next;
  logic data_held_next;
  logic write_response_next;
  logic read_response_next;
  logic idle_next;
  logic read_grant_next;
  assign address_held_next = (address_taken | address_held) & ~write_go;
  assign data_held_next = (data_taken | data_held) & ~write_go;
  assign write_response_next = write_apply | (axi_bvalid & ~axi_bready);
  assign read_response_next = read_taken | (axi_rvalid & ~axi_rready);
  assign idle_next = ~address_held_next & ~data_held_next & ~write_go & ~write_response_next & ~read_response_next;
  assign read_grant_next = (axi_arready & ~read_taken) | (idle_next & axi_arvalid & ~axi_awvalid & ~axi_wvalid);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_apply <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      write_apply <= write_go;
      axi_bvalid <= write_response_next;
      axi_rvalid <= read_response_next;
    end
  end

  // The ready outputs are cleared one edge before the rest of the slave as well. Loaded at that edge,
  // they would take a request at the edge at which the slave is reset, and it would never be answered.
  always_ff @(posedge reg_clk) begin
    if (reg_rst | reg_rst_ready) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= ~address_held_next & ~write_go & ~write_response_next & ~read_response_next & ~read_grant_next;
      axi_wready <= ~data_held_next & ~write_go & ~write_response_next & ~read_response_next & ~read_grant_next;
      axi_arready <= read_grant_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (address_taken) begin
      held_address <= axi_awaddr;
    end
    if (data_taken) begin
      held_data <= axi_wdata;
      held_strobe <= axi_wstrb;
    end
  end

  // Write decode
  logic        write_aligned;
  logic [5:0]  write_word;
  logic [31:0] write_mask;
  assign write_aligned = held_address[1:0] == 2'b00;
  assign write_word = held_address[7:2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_mask[8 * i +: 8] = {8{held_strobe[i]}};
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      axi_bresp <= RESP_OKAY;
    end else if (write_apply) begin
      axi_bresp <= write_aligned ? RESP_OKAY : RESP_SLVERR;
    end
  end

  logic write_timer;
  logic write_limit;
  logic write_error;
  assign write_timer = write_apply & write_aligned & (write_word == ADDR_REPLAY_TIMER);
  assign write_limit = write_apply & write_aligned & (write_word == ADDR_REPLAY_LIMIT);
  assign write_error = write_apply & write_aligned & (write_word == ADDR_ERROR);

  // Configuration registers
  logic [15:0] timer_merged;
  logic [7:0]  limit_merged;
  assign timer_merged = (replay_timer & ~write_mask[15:0]) | (held_data[15:0] & write_mask[15:0]);
  assign limit_merged = (replay_limit & ~write_mask[7:0]) | (held_data[7:0] & write_mask[7:0]);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      replay_timer <= 16'h0800;
      replay_limit <= 8'h08;
      error_clear <= 3'b000;
    end else begin
      // A timer setting under 256 is stored as 256
      if (write_timer) begin
        replay_timer <= (timer_merged[15:8] == 8'd0) ? 16'd256 : timer_merged;
      end
      if (write_limit) begin
        replay_limit <= limit_merged;
      end
      error_clear <= write_error ? held_data[2:0] & write_mask[2:0] : 3'b000;
    end
  end

`ifdef BULLDOG_LL_B1
  // B1: CONTROL, bit 0 FREEZE, set by a write with byte 0's strobe and cleared by the register reset.
  // It takes its new value at the edge at which axi_bvalid rises.
  logic write_control;
  assign write_control = write_apply & write_aligned & (write_word == ADDR_CONTROL);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      freeze <= 1'b0;
    end else if (write_control & held_strobe[0]) begin
      freeze <= held_data[0];
    end
  end
`endif

  // Read data
  logic        read_aligned;
  logic [31:0] read_value;
  assign read_aligned = axi_araddr[1:0] == 2'b00;

  always_comb begin
    case (axi_araddr[7:2])
      ADDR_ID: read_value = ID_VALUE;
`ifdef BULLDOG_LL_B1
      ADDR_CONTROL: read_value = {31'd0, freeze};
`endif
      ADDR_REPLAY_TIMER: read_value = {16'd0, replay_timer};
      ADDR_REPLAY_LIMIT: read_value = {24'd0, replay_limit};
      ADDR_STATUS: read_value = {6'd0, next_seq, 12'd0, rx_waiting, buffer_full, replay_active, link_up};
      ADDR_ERROR: read_value = {29'd0, error_bits};
      ADDR_TX_FLITS: read_value = tx_flits;
      ADDR_RX_FLITS: read_value = rx_flits;
      ADDR_CRC_ERRORS: read_value = crc_errors;
      ADDR_REPLAYS: read_value = replays;
      ADDR_TX_CREDITS: read_value = {8'd0, credit_data, credit_rsp, credit_req};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      axi_rdata <= 32'd0;
      axi_rresp <= RESP_OKAY;
    end else if (read_taken) begin
      axi_rdata <= read_aligned ? read_value : 32'd0;
      axi_rresp <= read_aligned ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule

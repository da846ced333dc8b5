// Credits, link state port and status counters of the link domain.
// Transmit credits start from 0 when the link comes up, gain the returns of every flit whose half 0 is
// delivered, in the verdict cycle, and lose what each beat taken on the west edge uses. They read 0 while
// the link is down.
// Credit returns collect the receive buffers that the transaction layer frees while the link is up. A header
// takes at most 255 of each kind, and the rest waits for the next one. The status counters and ERROR bits are
// kept here because their events are one clk cycle long and can fall between two reg_clk edges.
module link_credit (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // West input register
  input  logic [2:0]  used_req,
  input  logic [2:0]  used_rsp,
  input  logic [2:0]  used_data,
  input  logic [2:0]  free_req,
  input  logic [2:0]  free_rsp,
  input  logic [2:0]  free_data,
  input  logic        free_link_up,

  // Link state, and its value in the next cycle
  input  logic        link_up,
  input  logic        link_up_next,
  output logic        tl_link_up,

  // Received returns, in the verdict cycle
  input  logic        return_valid,
  input  logic [7:0]  return_req,
  input  logic [7:0]  return_rsp,
  input  logic [7:0]  return_data,

  // Transmit credits held
  output logic [7:0]  tl_tx_crd_avail_req,
  output logic [7:0]  tl_tx_crd_avail_rsp,
  output logic [7:0]  tl_tx_crd_avail_data,

  // Credit returns due, taken by the packer
  input  logic        ret_take,
  output logic [7:0]  ret_req,
  output logic [7:0]  ret_rsp,
  output logic [7:0]  ret_data,

  // Status events
  input  logic        tx_flit,
  input  logic        rx_flit,
  input  logic        crc_error,
  input  logic        replay_start,
  input  logic [2:0]  error_set,
  input  logic [2:0]  error_clear,

  output logic [31:0] tx_flits,
  output logic [31:0] rx_flits,
  output logic [31:0] crc_errors,
  output logic [31:0] replays,
  output logic [2:0]  error_bits
`ifdef BULLDOG_LL_B1
  ,
  // B1 only: CONTROL.FREEZE from the register block, on reg_clk
  input  logic        freeze
`endif
);

  // Transmit credits
  // The kept count is the held count less what the beat taken uses, never below 0. With a return the
  // three operands are added at once and the sum is held between 0 and 255.
  function automatic logic [7:0] after_use(logic [7:0] held, logic [2:0] used);
    logic [8:0] difference;
    difference = {1'b0, held} - {6'd0, used};
    return difference[8] ? 8'd0 : difference[7:0];
  endfunction

  function automatic logic [7:0] after_return(logic [7:0] held, logic [2:0] used, logic [7:0] added);
    logic [9:0] sum;
    sum = {2'd0, held} + {2'd0, added} - {7'd0, used};
    return sum[9] ? 8'd0 : sum[8] ? 8'hFF : sum[7:0];
  endfunction

  logic [7:0] kept_req;
  logic [7:0] kept_rsp;
  logic [7:0] kept_data;
  logic [7:0] returned_req;
  logic [7:0] returned_rsp;
  logic [7:0] returned_data;

  logic [7:0] held_req;
  logic [7:0] held_rsp;
  logic [7:0] held_data;
  logic [7:0] held_req_next;
  logic [7:0] held_rsp_next;
  logic [7:0] held_data_next;

  // Beats taken while the link was going down used credits from before the restart, so they are not counted
  logic [2:0] counted_req;
  logic [2:0] counted_rsp;
  logic [2:0] counted_data;
  assign counted_req = link_up ? used_req : 3'd0;
  assign counted_rsp = link_up ? used_rsp : 3'd0;
  assign counted_data = link_up ? used_data : 3'd0;

  // The count is held at 0 while the link is down. The returns of the flit that brings the link up come in
  // the cycle before link_up_next rises, and they are the first that count.
  assign kept_req = link_up_next ? after_use(held_req, counted_req) : 8'd0;
  assign kept_rsp = link_up_next ? after_use(held_rsp, counted_rsp) : 8'd0;
  assign kept_data = link_up_next ? after_use(held_data, counted_data) : 8'd0;
  assign returned_req = after_return(held_req, counted_req, return_req);
  assign returned_rsp = after_return(held_rsp, counted_rsp, return_rsp);
  assign returned_data = after_return(held_data, counted_data, return_data);

  // The verdict selects between two finished sums, as the last gate before the registers
  assign held_req_next = return_valid ? returned_req : kept_req;
  assign held_rsp_next = return_valid ? returned_rsp : kept_rsp;
  assign held_data_next = return_valid ? returned_data : kept_data;

  // The ports follow link_up in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      tl_link_up <= 1'b0;
      held_req <= 8'd0;
      held_rsp <= 8'd0;
      held_data <= 8'd0;
      tl_tx_crd_avail_req <= 8'd0;
      tl_tx_crd_avail_rsp <= 8'd0;
      tl_tx_crd_avail_data <= 8'd0;
    end else begin
      tl_link_up <= link_up_next;
      held_req <= held_req_next;
      held_rsp <= held_rsp_next;
      held_data <= held_data_next;
      tl_tx_crd_avail_req <= link_up_next ? held_req_next : 8'd0;
      tl_tx_crd_avail_rsp <= link_up_next ? held_rsp_next : 8'd0;
      tl_tx_crd_avail_data <= link_up_next ? held_data_next : 8'd0;
    end
  end

  // Credit returns due
  // Freed buffers count when tl_link_up was high at the port as the transaction layer gave them and the link
  // is still up now. After a restart the transaction layer declares its free buffers again, so nothing
  // from before it may count, and the counts hold 0 while the link is down.
  // A count holds up to 4,095 buffers, more than the 3,584 slots of 256 flits, and stays at 4,095 rather
  // than wrap. ret_* is the share of it that the next header carries, kept in registers of its own so that
  // the packer reads it straight from flops.
  function automatic logic [11:0] add_freed(logic [11:0] due, logic [7:0] freed);
    logic [12:0] sum;
    sum = {1'b0, due} + {5'd0, freed};
    return sum[12] ? 12'hFFF : sum[11:0];
  endfunction

  function automatic logic [7:0] header_share(logic [11:0] due);
    return due[11:8] != 4'd0 ? 8'hFF : due[7:0];
  endfunction

  logic        free_counts;
  logic [7:0]  freed_req;
  logic [7:0]  freed_rsp;
  logic [7:0]  freed_data;
  assign free_counts = free_link_up & link_up;
  assign freed_req = free_counts ? {5'd0, free_req} : 8'd0;
  assign freed_rsp = free_counts ? {5'd0, free_rsp} : 8'd0;
  assign freed_data = free_counts ? {5'd0, free_data} : 8'd0;

  logic [11:0] due_req;
  logic [11:0] due_rsp;
  logic [11:0] due_data;
  logic [11:0] kept_due_req;
  logic [11:0] kept_due_rsp;
  logic [11:0] kept_due_data;
  logic [11:0] left_due_req;
  logic [11:0] left_due_rsp;
  logic [11:0] left_due_data;

  // A take leaves at most 3,847, so only the sum without a take can reach the top
  assign kept_due_req = add_freed(due_req, freed_req);
  assign kept_due_rsp = add_freed(due_rsp, freed_rsp);
  assign kept_due_data = add_freed(due_data, freed_data);
  assign left_due_req = due_req - {4'd0, ret_req} + {4'd0, freed_req};
  assign left_due_rsp = due_rsp - {4'd0, ret_rsp} + {4'd0, freed_rsp};
  assign left_due_data = due_data - {4'd0, ret_data} + {4'd0, freed_data};

  // ret_take comes late in the cycle from the packer's flit choice, so it selects between finished values:
  // what is due less the header's share plus this cycle's freed buffers, or everything due plus them.
  always_ff @(posedge clk) begin
    if (rst | ~link_up_next) begin
      due_req <= 12'd0;
      due_rsp <= 12'd0;
      due_data <= 12'd0;
      ret_req <= 8'd0;
      ret_rsp <= 8'd0;
      ret_data <= 8'd0;
    end else begin
      due_req <= ret_take ? left_due_req : kept_due_req;
      due_rsp <= ret_take ? left_due_rsp : kept_due_rsp;
      due_data <= ret_take ? left_due_data : kept_due_data;
      ret_req <= ret_take ? header_share(left_due_req) : header_share(kept_due_req);
      ret_rsp <= ret_take ? header_share(left_due_rsp) : header_share(kept_due_rsp);
      ret_data <= ret_take ? header_share(left_due_data) : header_share(kept_due_data);
    end
  end

  // Status counters
  // Each counter is two 16-bit halves. A register remembers that the low half is all ones, so the high
  // half adds that flag and no 32-bit carry chain sits in one cycle.
  logic [3:0] count_event;
  logic [3:0][31:0] count;
  assign count_event = {replay_start, crc_error, rx_flit, tx_flit};

  for (genvar i = 0; i < 4; i++) begin : counter
    logic gated_clk;
    logic low_full;
    logic [31:0] value;
    clock_gate count_gate (
      .clk(clk),
`ifdef BULLDOG_LL_B1
      // B1: while FREEZE is 1 an event is not counted; a link reset still clears the counter
      .enable((count_event[i] & ~freeze) | rst),
`else
      .enable(count_event[i] | rst),
`endif
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        value <= 32'd0;
        low_full <= 1'b0;
      end else begin
        value[15:0] <= value[15:0] + 16'd1;
        value[31:16] <= value[31:16] + {15'd0, low_full};
        low_full <= value[15:0] == 16'hFFFE;
      end
    end

    assign count[i] = value;
  end

  assign tx_flits = count[0];
  assign rx_flits = count[1];
  assign crc_errors = count[2];
  assign replays = count[3];

  // ERROR bits
  // A write-one-to-clear comes from reg_clk and lasts two clk cycles. It acts in the first one only, so
  // that a bit set in either cycle of that reg_clk cycle stays set.
  logic [2:0] clear_seen;
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_seen <= 3'd0;
      error_bits <= 3'd0;
    end else begin
      clear_seen <= error_clear;
      error_bits <= error_set | (error_bits & ~(error_clear & ~clear_seen));
    end
  end

endmodule

// Bulldog-LL: CXL 256-byte-flit link layer with retry.
// The top holds the input port registers of the west and east edges, the reset registers and their
// distribution, and the wiring between the transmit pipeline, the receive pipeline, the replay and credit
// control and the register block. Output port registers sit in the units that compute them.
module cxl_link #(
  parameter int STAGE_DEPTH = 8,
  parameter int SCAN_CHAINS = 16
) (
  input  logic                   clk,
  input  logic                   reg_clk,
  input  logic                   rst_n,
  input  logic                   reg_rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Transmit, transaction layer
  input  logic                   tl_tx_valid,
  output logic                   tl_tx_ready,
  input  logic [511:0]           tl_tx_slot,
  input  logic [3:0]             tl_tx_slot_valid,
  input  logic [2:0]             tl_tx_crd_used_req,
  input  logic [2:0]             tl_tx_crd_used_rsp,
  input  logic [2:0]             tl_tx_crd_used_data,
  output logic [7:0]             tl_tx_crd_avail_req,
  output logic [7:0]             tl_tx_crd_avail_rsp,
  output logic [7:0]             tl_tx_crd_avail_data,
  output logic                   tl_link_up,

  // Receive, transaction layer
  output logic                   tl_rx_valid,
  output logic [511:0]           tl_rx_slot,
  output logic [3:0]             tl_rx_slot_valid,
  output logic                   tl_rx_early,
  output logic                   tl_rx_commit,
  output logic                   tl_rx_cancel,
  input  logic [2:0]             tl_rx_crd_free_req,
  input  logic [2:0]             tl_rx_crd_free_rsp,
  input  logic [2:0]             tl_rx_crd_free_data,

  // Transmit, ARB/MUX
  output logic                   am_tx_valid,
  output logic                   am_tx_first,
  output logic [511:0]           am_tx_data,
  input  logic                   am_tx_ready,

  // Receive, ARB/MUX
  input  logic                   am_rx_valid,
  input  logic                   am_rx_first,
  input  logic [511:0]           am_rx_data,
  input  logic                   am_rx_corrected,
  input  logic                   am_rx_fec_valid,
  input  logic [1:0]             am_rx_fec_status,

  // Registers
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [7:0]             axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [7:0]             axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp
);

  // Scan
  // The chains are stitched after synthesis. In the RTL the scan outputs are 0, the scan inputs have no
  // load, and scan_en opens the clock gates. scan_en is not registered, because a register on it would
  // sit in a chain and change while the chains shift.
  assign scan_out = '0;

  // Link reset
  // rst_n is registered at the north edge and then once more in a copy per unit, so the logic is in reset
  // from the second edge after rst_n is sampled low. The staging queue takes its reset from the north
  // register alone, one cycle earlier, so that tl_tx_ready falls in the first cycle of the reset.
  logic rst_n_q;
  logic rst_staging;
  logic rst_input;
  logic rst_packer;
  logic rst_crc;
  logic rst_egress;
  logic rst_buffer;
  logic rst_ingress;
  logic rst_unpacker;
  logic rst_control;
  logic rst_credit;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst_staging = ~rst_n_q;

  always_ff @(posedge clk) begin
    rst_input <= ~rst_n_q;
    rst_packer <= ~rst_n_q;
    rst_crc <= ~rst_n_q;
    rst_egress <= ~rst_n_q;
    rst_buffer <= ~rst_n_q;
    rst_ingress <= ~rst_n_q;
    rst_unpacker <= ~rst_n_q;
    rst_control <= ~rst_n_q;
    rst_credit <= ~rst_n_q;
  end

  // Register reset
  // As on the link side, the ready outputs of the register slave take their reset from the north
  // register as well, so that they are low in the first cycle of the reset.
  logic reg_rst_n_q;
  logic reg_rst;
  logic reg_rst_ready;

  always_ff @(posedge reg_clk) begin
    reg_rst_n_q <= reg_rst_n;
    reg_rst <= ~reg_rst_n_q;
  end

  assign reg_rst_ready = ~reg_rst_n_q;

  // West input register
  // The freed buffers carry the value of tl_link_up that the transaction layer saw when it gave them.
  logic         tx_in_valid;
  logic [511:0] tx_in_slot;
  logic [2:0]   used_req;
  logic [2:0]   used_rsp;
  logic [2:0]   used_data;
  logic [2:0]   free_req;
  logic [2:0]   free_rsp;
  logic [2:0]   free_data;
  logic         free_link_up;
  logic         tx_accept;

  assign tx_accept = tl_tx_valid & tl_tx_ready;

  always_ff @(posedge clk) begin
    if (rst_input) begin
      tx_in_valid <= 1'b0;
      used_req <= 3'd0;
      used_rsp <= 3'd0;
      used_data <= 3'd0;
      free_req <= 3'd0;
      free_rsp <= 3'd0;
      free_data <= 3'd0;
      free_link_up <= 1'b0;
    end else begin
      tx_in_valid <= tx_accept;
      used_req <= tx_accept ? tl_tx_crd_used_req : 3'd0;
      used_rsp <= tx_accept ? tl_tx_crd_used_rsp : 3'd0;
      used_data <= tx_accept ? tl_tx_crd_used_data : 3'd0;
      free_req <= tl_rx_crd_free_req;
      free_rsp <= tl_rx_crd_free_rsp;
      free_data <= tl_rx_crd_free_data;
      free_link_up <= tl_link_up;
    end
  end

  always_ff @(posedge clk) begin
    tx_in_slot <= tl_tx_slot;
  end

  // East input register
  logic         rx_valid;
  logic         rx_first;
  logic [511:0] rx_data;
  logic         rx_corrected;
  logic         fec_valid;
  logic [1:0]   fec_status;
  logic         am_tx_ready_q;

  always_ff @(posedge clk) begin
    if (rst_input) begin
      rx_valid <= 1'b0;
      fec_valid <= 1'b0;
      am_tx_ready_q <= 1'b0;
    end else begin
      rx_valid <= am_rx_valid;
      fec_valid <= am_rx_fec_valid;
      am_tx_ready_q <= am_tx_ready;
    end
  end

  always_ff @(posedge clk) begin
    rx_first <= am_rx_first;
    rx_data <= am_rx_data;
    rx_corrected <= am_rx_corrected;
    fec_status <= am_rx_fec_status;
  end

  // Signals between the two sides
  logic         link_up;
  logic         link_up_next;
  logic         init_ack;
  logic [9:0]   tx_next_seq;
  logic         tx_buffer_full;
  logic         replay_pending;
  logic [9:0]   replay_seq;
  logic [9:0]   ack_seq;
  logic         ack_due;
  logic         req_valid;
  logic [9:0]   req_seq;
  logic [1:0]   req_tag;
  logic [7:0]   ret_req;
  logic [7:0]   ret_rsp;
  logic [7:0]   ret_data;
  logic         rx_init_reset;
  logic         seq_start;
  logic         replay_take;
  logic         ack_sent;
  logic         ret_take;

  // Transmit pipeline
  // The staging queue marks each beat at the pins from bit 3 of each lane, which sets a header with data
  // apart from a message without one.
  logic [3:0]   tl_tx_slot_data;
  logic         stage_valid;
  logic [511:0] stage_slot;
  logic [3:0][3:0] stage_rank;
  logic [2:0]   stage_count;
  logic [4:1]   stage_complete;
  logic         stage_take;

  assign tl_tx_slot_data = {tl_tx_slot[387], tl_tx_slot[259], tl_tx_slot[131], tl_tx_slot[3]};

  tx_staging #(
    .STAGE_DEPTH(STAGE_DEPTH)
  ) u_tx_staging (
    .clk(clk),
    .rst(rst_staging),
    .test_enable(scan_en),
    .link_up(link_up),
    .link_up_next(link_up_next),
    .tl_accept(tx_accept),
    .tl_slot_valid(tl_tx_slot_valid),
    .tl_slot_data(tl_tx_slot_data),
    .tl_tx_ready(tl_tx_ready),
    .in_valid(tx_in_valid),
    .in_slot(tx_in_slot),
    .out_valid(stage_valid),
    .out_slot(stage_slot),
    .out_rank(stage_rank),
    .out_count(stage_count),
    .out_complete(stage_complete),
    .out_take(stage_take)
  );

  logic         packed_valid;
  logic [1:0]   packed_index;
  logic         packed_replay;
  logic         packed_store;
  logic [9:0]   packed_seq;
  logic [511:0] packed_data;

  tx_packer u_tx_packer (
    .clk(clk),
    .rst(rst_packer),
    .test_enable(scan_en),
    .stage_valid(stage_valid),
    .stage_slot(stage_slot),
    .stage_rank(stage_rank),
    .stage_count(stage_count),
    .stage_complete(stage_complete),
    .stage_take(stage_take),
    .am_tx_ready_q(am_tx_ready_q),
    .link_up(link_up),
    .init_ack(init_ack),
    .tx_next_seq(tx_next_seq),
    .tx_buffer_full(tx_buffer_full),
    .replay_pending(replay_pending),
    .replay_seq(replay_seq),
    .ack_seq(ack_seq),
    .ack_due(ack_due),
    .req_valid(req_valid),
    .req_seq(req_seq),
    .req_tag(req_tag),
    .ret_req(ret_req),
    .ret_rsp(ret_rsp),
    .ret_data(ret_data),
    .seq_start(seq_start),
    .replay_take(replay_take),
    .ack_sent(ack_sent),
    .ret_take(ret_take),
    .beat_valid(packed_valid),
    .beat_index(packed_index),
    .beat_replay(packed_replay),
    .beat_store(packed_store),
    .beat_seq(packed_seq),
    .beat_data(packed_data)
  );

  logic         coded_valid;
  logic [1:0]   coded_index;
  logic         coded_replay;
  logic         coded_store;
  logic [7:0]   coded_seq;
  logic [511:0] coded_data;

  crc_gen u_crc_gen (
    .clk(clk),
    .rst(rst_crc),
    .in_valid(packed_valid),
    .in_index(packed_index),
    .in_replay(packed_replay),
    .in_store(packed_store),
    .in_seq(packed_seq[7:0]),
    .in_data(packed_data),
    .out_valid(coded_valid),
    .out_index(coded_index),
    .out_replay(coded_replay),
    .out_store(coded_store),
    .out_seq(coded_seq),
    .out_data(coded_data)
  );

  logic         store_valid;
  logic [1:0]   store_beat;
  logic [7:0]   store_seq;
  logic [511:0] replay_data;

  retry_buffer u_retry_buffer (
    .clk(clk),
    .rst(rst_buffer),
    .wr_valid(store_valid),
    .wr_beat(store_beat),
    .wr_seq(store_seq),
    .wr_data(am_tx_data),
    .rd_valid(packed_valid & packed_replay),
    .rd_beat(packed_index),
    .rd_seq(packed_seq[7:0]),
    .rd_data(replay_data)
  );

  tx_egress u_tx_egress (
    .clk(clk),
    .rst(rst_egress),
    .in_valid(coded_valid),
    .in_index(coded_index),
    .in_replay(coded_replay),
    .in_store(coded_store),
    .in_seq(coded_seq),
    .in_data(coded_data),
    .replay_data(replay_data),
    .wr_valid(store_valid),
    .wr_beat(store_beat),
    .wr_seq(store_seq),
    .am_tx_valid(am_tx_valid),
    .am_tx_first(am_tx_first),
    .am_tx_data(am_tx_data)
  );

  // Receive pipeline
  logic       beat_valid;
  logic [1:0] beat_index;
  logic [1:0] layout_index;
  logic       field0_beat;
  logic       field1_beat;
  logic       extract_valid;
  logic [1:0] extract_index;
  logic       extract_corrected;
  logic       extract_misframed;
  logic       status_valid;
  logic       status_corrected;
  logic       uncorrectable_seen;
  logic       pass;

  rx_ingress u_rx_ingress (
    .clk(clk),
    .rst(rst_ingress),
    .rx_valid(rx_valid),
    .rx_first(rx_first),
    .rx_corrected(rx_corrected),
    .fec_valid(fec_valid),
    .fec_status(fec_status),
    .beat_valid(beat_valid),
    .beat_index(beat_index),
    .layout_index(layout_index),
    .field0_beat(field0_beat),
    .field1_beat(field1_beat),
    .stage_valid(extract_valid),
    .stage_index(extract_index),
    .stage_corrected(extract_corrected),
    .stage_misframed(extract_misframed),
    .status_valid(status_valid),
    .status_corrected(status_corrected),
    .uncorrectable_seen(uncorrectable_seen)
  );

  crc_check u_crc_check (
    .clk(clk),
    .test_enable(scan_en),
    .rx_data(rx_data),
    .beat_valid(beat_valid),
    .field0_beat(field0_beat),
    .field1_beat(field1_beat),
    .pass(pass)
  );

  logic       return_valid;
  logic [7:0] return_req;
  logic [7:0] return_rsp;
  logic [7:0] return_data;
  logic       fields_valid;
  logic       init_valid;
  logic       field_init_ack;
  logic [9:0] field_ack;
  logic       field_req_valid;
  logic [9:0] field_req_seq;
  logic [1:0] field_req_tag;
  logic       rx_flit;
  logic       crc_error;

  rx_unpacker u_rx_unpacker (
    .clk(clk),
    .rst(rst_unpacker),
    .test_enable(scan_en),
    .rx_data(rx_data),
    .beat_valid(beat_valid),
    .beat_index(beat_index),
    .layout_index(layout_index),
    .stage_valid(extract_valid),
    .stage_index(extract_index),
    .stage_corrected(extract_corrected),
    .stage_misframed(extract_misframed),
    .status_valid(status_valid),
    .status_corrected(status_corrected),
    .pass(pass),
    .link_up(link_up),
    .init_seen(init_ack),
    .tl_rx_valid(tl_rx_valid),
    .tl_rx_slot(tl_rx_slot),
    .tl_rx_slot_valid(tl_rx_slot_valid),
    .tl_rx_early(tl_rx_early),
    .tl_rx_commit(tl_rx_commit),
    .tl_rx_cancel(tl_rx_cancel),
    .ack_seq(ack_seq),
    .ack_due(ack_due),
    .ack_sent(ack_sent),
    .req_valid(req_valid),
    .req_seq(req_seq),
    .req_tag(req_tag),
    .return_valid(return_valid),
    .return_req(return_req),
    .return_rsp(return_rsp),
    .return_data(return_data),
    .fields_valid(fields_valid),
    .init_valid(init_valid),
    .field_init_ack(field_init_ack),
    .field_ack(field_ack),
    .field_req_valid(field_req_valid),
    .field_req_seq(field_req_seq),
    .field_req_tag(field_req_tag),
    .rx_flit(rx_flit),
    .crc_error(crc_error)
  );

  // Replay and credit control
  logic [15:0] replay_timer;
  logic [7:0]  replay_limit;
  logic        replay_start;
  logic        limit_reached;

  replay_ctrl u_replay_ctrl (
    .clk(clk),
    .rst(rst_control),
    .seq_start(seq_start),
    .replay_take(replay_take),
    .link_up(link_up),
    .link_up_next(link_up_next),
    .init_ack(init_ack),
    .tx_next_seq(tx_next_seq),
    .tx_buffer_full(tx_buffer_full),
    .replay_pending(replay_pending),
    .replay_seq(replay_seq),
    .rx_init_reset(rx_init_reset),
    .fields_valid(fields_valid),
    .field_ack(field_ack),
    .field_req_valid(field_req_valid),
    .field_req_seq(field_req_seq),
    .field_req_tag(field_req_tag),
    .init_valid(init_valid),
    .field_init_ack(field_init_ack),
    .replay_timer(replay_timer),
    .replay_limit(replay_limit),
    .replay_start(replay_start),
    .limit_reached(limit_reached)
  );

  logic [31:0] tx_flits;
  logic [31:0] rx_flits;
  logic [31:0] crc_errors;
  logic [31:0] replays;
  logic [2:0]  error_bits;
  logic [2:0]  error_clear;
`ifdef BULLDOG_LL_B1
  logic        freeze;
`endif

  link_credit u_link_credit (
    .clk(clk),
    .rst(rst_credit),
    .test_enable(scan_en),
    .used_req(used_req),
    .used_rsp(used_rsp),
    .used_data(used_data),
    .free_req(free_req),
    .free_rsp(free_rsp),
    .free_data(free_data),
    .free_link_up(free_link_up),
    .link_up(link_up),
    .link_up_next(link_up_next),
    .tl_link_up(tl_link_up),
    .return_valid(return_valid),
    .return_req(return_req),
    .return_rsp(return_rsp),
    .return_data(return_data),
    .tl_tx_crd_avail_req(tl_tx_crd_avail_req),
    .tl_tx_crd_avail_rsp(tl_tx_crd_avail_rsp),
    .tl_tx_crd_avail_data(tl_tx_crd_avail_data),
    .ret_take(ret_take),
    .ret_req(ret_req),
    .ret_rsp(ret_rsp),
    .ret_data(ret_data),
    .tx_flit(seq_start),
    .rx_flit(rx_flit),
    .crc_error(crc_error),
    .replay_start(replay_start),
    .error_set({uncorrectable_seen, crc_error, limit_reached}),
    .error_clear(error_clear),
    .tx_flits(tx_flits),
    .rx_flits(rx_flits),
    .crc_errors(crc_errors),
    .replays(replays),
    .error_bits(error_bits)
`ifdef BULLDOG_LL_B1
    ,
    .freeze(freeze)
`endif
  );

  // Register block
  reg_block u_reg_block (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .reg_rst_ready(reg_rst_ready),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .replay_timer(replay_timer),
    .replay_limit(replay_limit),
    .error_clear(error_clear),
    .link_up(link_up),
    .replay_active(replay_pending),
    .buffer_full(tx_buffer_full),
    .rx_waiting(req_valid),
    .next_seq(tx_next_seq),
    .error_bits(error_bits),
    .tx_flits(tx_flits),
    .rx_flits(rx_flits),
    .crc_errors(crc_errors),
    .replays(replays),
    .credit_req(tl_tx_crd_avail_req),
    .credit_rsp(tl_tx_crd_avail_rsp),
    .credit_data(tl_tx_crd_avail_data)
`ifdef BULLDOG_LL_B1
    ,
    .freeze(freeze)
`endif
  );

endmodule

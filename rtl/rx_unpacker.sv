// Receive unpacker: slot extraction, release, commit and cancel, header fields, FEC copies and replay requests.
// Each beat's slots are lined up in lanes in the extraction stage, together with every qualifier that the
// receive rules need (lane roles, expected-number match, half-0 bit, flit type, duplicate or ahead). In the
// next cycle the CRC verdict of the half only ANDs with these registers and writes the west output register,
// the expected number, the half-0 bit, the run count, the replay request and the credit returns. Everything
// else that a verdict starts (header fields, initialization, counters) is registered first and acts one
// cycle later.
module rx_unpacker (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // Beat in the east input register
  input  logic [511:0] rx_data,
  input  logic         beat_valid,
  input  logic [1:0]   beat_index,
  input  logic [1:0]   layout_index,

  // Beat in the extraction stage
  input  logic         stage_valid,
  input  logic [1:0]   stage_index,
  input  logic         stage_corrected,
  input  logic         stage_misframed,

  // FEC status of the last raw flit
  input  logic         status_valid,
  input  logic         status_corrected,

  // CRC verdict of the half whose second beat is in the extraction stage
  input  logic         pass,

  // Link state
  input  logic         link_up,
  input  logic         init_seen,

  // West output register
  output logic         tl_rx_valid,
  output logic [511:0] tl_rx_slot,
  output logic [3:0]   tl_rx_slot_valid,
  output logic         tl_rx_early,
  output logic         tl_rx_commit,
  output logic         tl_rx_cancel,

  // Acknowledgment and replay request to send
  output logic [9:0]   ack_seq,
  output logic         ack_due,
  input  logic         ack_sent,
  output logic         req_valid,
  output logic [9:0]   req_seq,
  output logic [1:0]   req_tag,

  // Credit returns of a delivered half 0, in the verdict cycle
  output logic         return_valid,
  output logic [7:0]   return_req,
  output logic [7:0]   return_rsp,
  output logic [7:0]   return_data,

  // Header fields, in the cycle after the verdict
  output logic         fields_valid,
  output logic         init_valid,
  output logic         field_init_ack,
  output logic [9:0]   field_ack,
  output logic         field_req_valid,
  output logic [9:0]   field_req_seq,
  output logic [1:0]   field_req_tag,

  // Status events
  output logic         rx_flit,
  output logic         crc_error
);

  localparam logic [3:0] TYPE_INIT = 4'd1;
  localparam logic [3:0] TYPE_CONTROL = 4'd2;
  localparam logic [3:0] TYPE_SEQUENCED = 4'd3;

  // Slot lanes
  // Beats 0 and 1 hold slots at byte 10 + 16i, beats 2 and 3 at byte 16i. Slot 3 starts with the last six
  // bytes of beat 0 and ends with the first ten of beat 1.
  logic [47:0] slot3_head;
  logic [3:0][127:0] lane_in;
  logic [3:0] lane_exists;
  logic [3:0] present_in;

  always_comb begin
    if (layout_index[1]) begin
      for (int i = 0; i < 4; i++) begin
        lane_in[i] = rx_data[128 * i +: 128];
      end
    end else if (layout_index[0]) begin
      lane_in[0] = {rx_data[79:0], slot3_head};
      for (int i = 1; i < 4; i++) begin
        lane_in[i] = rx_data[80 + 128 * (i - 1) +: 128];
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        lane_in[i] = rx_data[80 + 128 * i +: 128];
      end
      lane_in[3] = rx_data[336 +: 128];
    end
  end

  assign lane_exists = (layout_index == 2'd0 || layout_index == 2'd3) ? 4'b0111 : 4'b1111;

  // Stage decode
  logic beat0;
  logic beat2;
  logic half0;
  logic half1;
  assign beat0 = stage_valid & (stage_index == 2'd0);
  assign beat2 = stage_valid & (stage_index == 2'd2);
  assign half0 = stage_valid & (stage_index == 2'd1);
  assign half1 = stage_valid & (stage_index == 2'd3);

  // Halves being delivered, if their verdict passes
  logic q_deliver;
  logic copy_ok;
  logic half0_deliver;
  logic half1_deliver;
  assign half0_deliver = half0 & q_deliver;
  assign half1_deliver = half1 & copy_ok;

  // Lane roles
  // A lane is a data slot while the run before it still owes data slots, whatever its bits. Otherwise it
  // is a header, whose code counts: 0 is an empty slot, 1 to 7 a message, 8 to 15 a message that four data
  // slots follow, and every later lane of the beat is then one of them. The count owed, one-hot from 1 to 4
  // and zero for none, carries from beat to beat within one copy of a flit. The first beat of a half starts
  // from the count committed with the last half delivered, or from the count after the half that the
  // verdict in the extraction stage is delivering now, because the committed count takes it only at the
  // end of this cycle. When that verdict fails, the beat is not released, so its roles do not matter.
  // Every lane's role comes at once from its position and the count, rather than through a chain.
  logic [4:1] committed;
  logic [4:1] stage_due;
  logic [4:1] due_start;
  logic [4:0] owed;
  logic [4:0] due_in;
  logic [3:0] lane_free;
  logic [3:0] lane_data;
  logic [3:0] lane_behind;
  logic [3:0] lane_first;

  always_comb begin
    case (layout_index)
      2'd0: due_start = half1_deliver ? stage_due : committed;
      2'd2: due_start = half0_deliver ? stage_due : committed;
      default: due_start = stage_due;
    endcase
  end

  assign owed = {due_start, due_start == '0};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_free[i] = 1'b0;
      for (int count = 0; count <= i; count++) begin
        lane_free[i] |= owed[count];
      end
      lane_data[i] = lane_exists[i] & lane_free[i] & lane_in[i][3];
    end
    for (int i = 0; i < 4; i++) begin
      lane_behind[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        lane_behind[i] |= lane_data[j];
      end
      lane_first[i] = lane_data[i] & ~lane_behind[i];
      present_in[i] = lane_exists[i] & (~lane_free[i] | lane_behind[i] | (lane_in[i][3:0] != 4'd0));
    end
  end

  // Count owed after the beat: what the header with data leaves, else what the beat did not pay
  always_comb begin
    logic [2:0] lanes;
    lanes = lane_exists[3] ? 3'd4 : 3'd3;
    due_in = owed >> lanes;
    for (int count = 0; count <= 4; count++) begin
      if (32'(count) <= 32'(lanes)) begin
        due_in[0] |= owed[count];
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (lane_first[i]) begin
        due_in = 5'b10000 >> (lanes - 3'(i) - 3'd1);
      end
    end
  end

  logic lane_clk;
  clock_gate lane_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(test_enable),
    .gated_clk(lane_clk)
  );

  logic [3:0][127:0] lane;
  logic [3:0] present;
  always_ff @(posedge lane_clk) begin
    lane <= lane_in;
    present <= present_in;
    stage_due <= due_in[4:1];
    if (beat_index == 2'd0) begin
      slot3_head <= rx_data[511:464];
    end
  end

  // Header of the flit in progress
  logic [3:0] head_type;
  logic       head_init_ack;
  logic [9:0] head_seq;
  logic [9:0] head_ack;
  logic       head_req_valid;
  logic [9:0] head_req_seq;
  logic [1:0] head_req_tag;
  logic [7:0] head_crd_req;
  logic [7:0] head_crd_rsp;
  logic [7:0] head_crd_data;

  always_ff @(posedge clk) begin
    if (beat_valid & (beat_index == 2'd0)) begin
      head_type <= rx_data[3:0];
      head_init_ack <= rx_data[4];
      head_seq <= rx_data[17:8];
      head_ack <= rx_data[27:18];
      head_req_valid <= rx_data[28];
      head_req_seq <= rx_data[38:29];
      head_req_tag <= rx_data[40:39];
      head_crd_req <= rx_data[55:48];
      head_crd_rsp <= rx_data[63:56];
      head_crd_data <= rx_data[71:64];
    end
  end

  // Receiver state
  logic [9:0] expected;
  logic       half0_done;
  logic       waiting_status;
  logic       waiting_copy;

  // Copy acceptance
  // A corrected copy is checked only when it follows a corrected status for a flit that failed.
  logic copy_now;
  logic copy_checked;
  assign copy_now = waiting_copy | (waiting_status & status_valid & status_corrected);
  assign copy_checked = ~stage_corrected | copy_now;

  // Qualifiers of the flit's half 0, from its raw header
  // The header of a first beat that cuts a flit short is not taken, and the beat is not released, because
  // its lanes follow the cut flit's layout. Its half 0 fails whatever the CRC says (q_misframed), with the
  // mark kept off the path of pass.
  logic header_taken;
  logic live;
  logic is_init;
  logic is_control;
  logic is_sequenced;
  logic seq_match;
  logic seq_behind;
  logic [9:0] seq_distance;

  assign header_taken = copy_checked & ~stage_misframed;
  assign live = link_up | init_seen;
  assign is_init = head_type == TYPE_INIT;
  assign is_control = head_type == TYPE_CONTROL;
  assign is_sequenced = head_type == TYPE_SEQUENCED;
  assign seq_match = head_seq == expected;
  assign seq_distance = expected - head_seq;
  assign seq_behind = (seq_distance != 10'd0) & (~seq_distance[9] | (seq_distance[8:0] == 9'd0));

  // A new first beat right behind an early beat is misframed, so its release never meets that beat's cancel
  logic take_expected;
  logic release0;
  assign take_expected = header_taken & live & is_sequenced & seq_match;
  assign release0 = beat0 & take_expected & ~half0_done & (present != 4'd0);

  logic q_checked;
  logic q_misframed;
  logic q_corrected;
  logic q_expected;
  logic q_fields;
  logic q_init;
  logic q_answer;
  logic q_duplicate;
  logic q_ahead;

  always_ff @(posedge clk) begin
    if (rst) begin
      q_checked <= 1'b0;
      q_misframed <= 1'b0;
      q_corrected <= 1'b0;
      q_deliver <= 1'b0;
      q_expected <= 1'b0;
      q_fields <= 1'b0;
      q_init <= 1'b0;
      q_answer <= 1'b0;
      q_duplicate <= 1'b0;
      q_ahead <= 1'b0;
    end else if (beat0) begin
      q_checked <= copy_checked;
      q_misframed <= copy_checked & stage_misframed;
      q_corrected <= stage_corrected;
      q_deliver <= take_expected & ~half0_done;
      q_expected <= take_expected;
      q_fields <= header_taken & live & (is_sequenced | is_control);
      q_init <= header_taken & is_init & ~(link_up & head_init_ack);
      q_answer <= header_taken & is_init & link_up & head_init_ack;
      q_duplicate <= header_taken & live & is_sequenced & seq_behind;
      q_ahead <= header_taken & live & is_sequenced & ~seq_match & ~seq_behind;
    end
  end

  // Verdict
  // Everything but the CRC pass bit is ready from registers at the start of the cycle, and pass is the
  // last input of every gate that it reaches.
  logic early;
  logic deliver;
  logic fail_counts;
  logic commit;
  logic half0_commit;
  logic half1_commit;
  logic fail;
  logic [3:0] early_keep;
  logic [3:0] commit_keep;
  logic [3:0] keep;

  assign early = release0 | (beat2 & copy_ok & (present != 4'd0));
  assign deliver = half0_deliver | half1_deliver;
  assign fail_counts = (half0 & q_checked) | half1_deliver;
  assign early_keep = present & {4{early & ~rst}};
  assign commit_keep = present & {4{deliver & ~rst}};

  assign commit = pass & deliver;
  assign half0_commit = pass & half0_deliver;
  assign half1_commit = pass & half1_deliver;
  assign fail = (~pass & fail_counts) | (half0 & q_misframed);
  assign keep = early_keep | ({4{pass}} & commit_keep);

  // West output register
  // An early beat is answered in the next cycle, by a commit when the verdict of its half delivers it and
  // by a cancel otherwise. A link reset cancels the early beat that is on the port when the reset arrives,
  // so the cancel register has no reset of its own and clears one cycle later, with tl_rx_early.
  logic commit_kept;
  assign commit_kept = commit & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      tl_rx_valid <= 1'b0;
      tl_rx_early <= 1'b0;
      tl_rx_commit <= 1'b0;
      tl_rx_slot_valid <= 4'd0;
    end else begin
      tl_rx_valid <= keep != 4'd0;
      tl_rx_early <= early;
      tl_rx_commit <= tl_rx_early & commit;
      tl_rx_slot_valid <= keep;
    end
  end

  always_ff @(posedge clk) begin
    tl_rx_cancel <= tl_rx_early & ~commit_kept;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      tl_rx_slot[128 * i +: 128] <= lane[i] & {128{keep[i]}};
    end
  end

  // Registered events
  logic init_event;
  logic answer_event;
  logic fields_event;
  logic duplicate_event;
  logic fail_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_event <= 1'b0;
      answer_event <= 1'b0;
      fields_event <= 1'b0;
      duplicate_event <= 1'b0;
      fail_event <= 1'b0;
      rx_flit <= 1'b0;
    end else begin
      init_event <= pass & half0 & q_init;
      answer_event <= pass & half0 & q_answer;
      fields_event <= pass & half0 & q_fields;
      duplicate_event <= pass & half0 & q_duplicate;
      fail_event <= fail;
      rx_flit <= half1_commit;
    end
  end

  assign init_valid = init_event;
  assign fields_valid = fields_event;
  assign crc_error = fail_event;

  // Header fields as they were in the verdict cycle
  always_ff @(posedge clk) begin
    field_init_ack <= head_init_ack;
    field_ack <= head_ack;
    field_req_valid <= head_req_valid;
    field_req_seq <= head_req_seq;
    field_req_tag <= head_req_tag;
  end

  assign return_valid = half0_commit;
  assign return_req = head_crd_req;
  assign return_rsp = head_crd_rsp;
  assign return_data = head_crd_data;

  // Expected number, half-0 bit and run count
  always_ff @(posedge clk) begin
    if (rst | init_event) begin
      expected <= 10'd0;
      half0_done <= 1'b0;
      committed <= '0;
    end else begin
      if (half1_commit) begin
        expected <= expected + 10'd1;
      end
      half0_done <= half0_commit | (half0_done & ~half1_commit);
      if (commit) begin
        committed <= stage_due;
      end
    end
  end

  // Half 0 of this copy passed with the expected number
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_ok <= 1'b0;
    end else if (half0) begin
      copy_ok <= pass & q_expected;
    end else if (beat0 | half1) begin
      copy_ok <= 1'b0;
    end
  end

  // FEC status of a failed raw flit
  // A raw flit that fails takes its status if it is already here, or waits for it. A missing status counts
  // as uncorrectable when the next raw flit starts. Any flit after a corrected status ends the wait for the
  // copy, and a corrected copy that fails again asks for a replay at once.
  logic raw_fail;
  logic raw_beat0;
  logic status_ready;
  logic status_replay;
  logic status_copy;
  assign raw_fail = fail & ~q_corrected;
  assign raw_beat0 = beat0 & ~stage_corrected;
  assign status_ready = waiting_status & (status_valid | raw_beat0);
  assign status_replay = waiting_status & (status_valid ? ~status_corrected : raw_beat0);
  assign status_copy = raw_fail & status_valid & status_corrected;

  always_ff @(posedge clk) begin
    if (rst | init_event) begin
      waiting_status <= 1'b0;
      waiting_copy <= 1'b0;
    end else begin
      waiting_status <= (raw_fail & ~status_valid) | (waiting_status & ~status_ready);
      waiting_copy <= status_copy | (copy_now & ~beat0);
    end
  end

  // Replay request
  // The verdict raises or clears the request at the end of its cycle, like the expected number.
  logic request_new;
  logic request_served;
  assign request_new = status_replay | (fail & q_corrected) | (raw_fail & status_valid & ~status_corrected)
                       | (pass & half0 & q_ahead & ~req_valid);
  assign request_served = pass & half0 & q_expected;

  always_ff @(posedge clk) begin
    if (rst | init_event) begin
      req_valid <= 1'b0;
      req_tag <= 2'd0;
    end else if (request_new) begin
      req_valid <= 1'b1;
      req_tag <= req_tag + 2'd1;
    end else if (request_served) begin
      req_valid <= 1'b0;
    end
  end

  assign req_seq = expected;
  assign ack_seq = expected;

  // Header due
  // A control flit is due when the acknowledgment changes, a duplicate arrives, a new replay request is
  // made, or an initialization flit with init_ack arrives while the link is up, because the far end is
  // then still down and comes up only on a control or sequenced flit.
  always_ff @(posedge clk) begin
    if (rst | init_event) begin
      ack_due <= 1'b0;
    end else begin
      ack_due <= half1_commit | duplicate_event | request_new | answer_event | (ack_due & ~ack_sent);
    end
  end

  a_due_onehot: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $onehot0(committed) && (!beat_valid || $onehot(due_in)));
  a_valid_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(tl_rx_valid && tl_rx_cancel));
  a_early_valid: assert property (@(posedge clk) disable iff (rst !== 1'b0) tl_rx_early |-> tl_rx_valid);
  a_early_answered: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      tl_rx_early |=> tl_rx_commit ^ tl_rx_cancel);
  a_answer_once: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(tl_rx_commit && tl_rx_cancel));
  a_answer_after_early: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      tl_rx_commit || tl_rx_cancel |-> $past(tl_rx_early));

  // The answer to an early beat that meets a link reset is a cancel, and the outputs are quiet after it.
  a_reset_cancel: assert property (@(posedge clk)
      rst === 1'b1 && tl_rx_early === 1'b1 |=> tl_rx_cancel === 1'b1 && tl_rx_commit === 1'b0);
  a_reset_quiet: assert property (@(posedge clk) rst === 1'b1 && $past(rst) === 1'b1
      |-> !tl_rx_valid && !tl_rx_early && !tl_rx_commit && !(tl_rx_cancel && $past(rst, 2) === 1'b1));

endmodule

// Flit packer. At each flit boundary it picks an initialization flit, a
// replay, a new sequenced flit, a control flit or nothing, in that order,
// and then builds one beat per cycle into the packer register. A beat of a
// sequenced flit takes the oldest slots held, from the slot FIFO first and
// then from the staging output, but none past the last run end held, so a
// header with data leaves only once its whole run is here. The staging slots
// left over go into the FIFO, which is held empty while the link is down.
module tx_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // staging output, with the rank of each present lane (one-hot), the number of present slots and the
  // number up to the last run end (stage_complete[k]: at least k)
  input  logic         stage_valid,
  input  logic [511:0] stage_slot,
  input  logic [3:0][3:0] stage_rank,
  input  logic [2:0]   stage_count,
  input  logic [4:1]   stage_complete,
  output logic         stage_take,

  // link state
  input  logic         am_tx_ready_q,
  input  logic         link_up,
  input  logic         init_ack,
  input  logic [9:0]   tx_next_seq,
  input  logic         tx_buffer_full,
  input  logic         replay_pending,
  input  logic [9:0]   replay_seq,
  input  logic [9:0]   ack_seq,
  input  logic         ack_due,
  input  logic         req_valid,
  input  logic [9:0]   req_seq,
  input  logic [1:0]   req_tag,
  input  logic [7:0]   ret_req,
  input  logic [7:0]   ret_rsp,
  input  logic [7:0]   ret_data,

  // header events; ack_sent and ret_take are high in the cycle that
  // builds the header
  output logic         seq_start,
  output logic         replay_take,
  output logic         ack_sent,
  output logic         ret_take,

  // packer register
  output logic         beat_valid,
  output logic [1:0]   beat_index,
  output logic         beat_replay,
  output logic         beat_store,
  output logic [9:0]   beat_seq,
  output logic [511:0] beat_data
);

  localparam logic [3:0] TYPE_INIT = 4'd1;
  localparam logic [3:0] TYPE_CONTROL = 4'd2;
  localparam logic [3:0] TYPE_SEQUENCED = 4'd3;

  // Flit in progress
  logic       busy;
  logic [1:0] phase;
  logic       flit_sequenced;
  logic       flit_replay;
  logic [9:0] flit_seq;

  // Slot FIFO
  // A ring of seven entries with one-hot pointers. Seven is the least depth at which every staging beat
  // whose slots a beat needs also fits with its leftover, so a beat never waits for FIFO room.
  localparam int FIFO_DEPTH = 7;

  logic [FIFO_DEPTH-1:0][127:0] fifo_slot;
  logic [FIFO_DEPTH-1:0]        head;
  logic [FIFO_DEPTH-1:0]        tail;
  logic [2:0]                   fifo_count;
  logic [2:0]                   fifo_complete;
  logic [3:0]                   fifo_count_next;
  logic [2:0]                   fifo_complete_next;
  logic [FIFO_DEPTH-1:0]        fifo_load;
  logic [FIFO_DEPTH-1:0]        fifo_clk;
  logic [FIFO_DEPTH-1:0][127:0] fifo_next;

  logic [79:0] slot3_tail;

  // Staging lanes
  logic [3:0][127:0]          lane_slot;
  logic [3:0][FIFO_DEPTH-1:0] tail_at;

  // Flit choice
  logic       boundary;
  logic       have_slots;
  logic       credits_due;
  logic       start_init;
  logic       start_replay;
  logic       start_sequenced;
  logic       start_control;
  logic       start;
  logic       build_sequenced;
  logic [1:0] build_index;
  logic [2:0] capacity;
  logic [2:0] stage_ends;
  logic [3:0] sendable;
  logic [2:0] taken;
  logic [3:0] available;

  // Beat assembly
  logic [3:0][127:0] slot_source;
  logic [3:0][127:0] slot_out;
  logic [79:0]       header;
  logic [511:0]      data_next;

  // One-hot pointer moved on by 0 to 4 entries
  function automatic logic [FIFO_DEPTH-1:0] advance(logic [FIFO_DEPTH-1:0] pointer, logic [2:0] steps);
    logic [FIFO_DEPTH-1:0] moved;
    moved = '0;
    for (int step = 0; step <= 4; step++) begin
      if (steps == 3'(step)) begin
        for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
          moved[(entry + step) % FIFO_DEPTH] = pointer[entry];
        end
      end
    end
    return moved;
  endfunction

  // Staging lanes, and the FIFO entries that the present slots of each rank go to
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_slot[lane] = stage_slot[128 * lane +: 128];
    end
    for (int rank = 0; rank < 4; rank++) begin
      tail_at[rank] = advance(tail, 3'(rank));
    end
  end

  // Flit choice at a boundary
  // A sequenced flit starts for slots only when some run end is held.
  assign boundary = !busy && am_tx_ready_q;
  assign have_slots = fifo_complete != '0 || stage_complete[1];
  assign credits_due = ret_req != '0 || ret_rsp != '0 || ret_data != '0;

  assign start_init = boundary && !link_up;
  assign start_replay = boundary && link_up && replay_pending;
  assign start_sequenced = boundary && link_up && !replay_pending && !tx_buffer_full && (have_slots || credits_due);
  assign start_control = boundary && link_up && !replay_pending && !start_sequenced && ack_due;
  assign start = start_init || start_replay || start_sequenced || start_control;

  assign build_sequenced = start_sequenced || (busy && flit_sequenced);
  assign build_index = busy ? phase : 2'd0;

  always_comb begin
    capacity = '0;
    if (build_sequenced) begin
      capacity = build_index[0] ? 3'd3 : 3'd4;
    end
  end

  // Slots consumed this cycle: the capacity, but none past the last run end held. The staging slots
  // come after every FIFO slot, so the last run end is the staging beat's when it has one, and position p
  // is then sendable when the FIFO holds more than p slots or the staging beat's p - fifo_count + 1 first
  // slots end a run.
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      logic reach;
      reach = 32'(fifo_complete) > position;
      if (stage_complete[1]) begin
        reach = 32'(fifo_count) > position;
        for (int held = 0; held <= position; held++) begin
          reach |= 32'(fifo_count) == held && stage_complete[position - held + 1];
        end
      end
      available[position] = position < 32'(capacity) && reach;
    end
  end

  // The positions taken form a thermometer code, which gives the number taken without an adder
  assign taken = {available[3], available[1] && !available[3], (available[0] && !available[1]) || (available[2] && !available[3])};

  // The staging beat's slots up to its last run end as a number, for the FIFO update, and the sendable
  // slots as a sum, for the assertions
  assign stage_ends = 3'(stage_complete[1]) + 3'(stage_complete[2]) + 3'(stage_complete[3]) + 3'(stage_complete[4]);
  assign sendable = stage_complete[1] ? 4'(fifo_count) + 4'(stage_ends) : 4'(fifo_complete);

  // The staging beat is taken when its leftover fits in the FIFO. With seven entries a sequenced beat
  // always leaves that room, except a beat of three beside a full FIFO and four staging slots, which then
  // takes its three slots from the FIFO alone. The choice therefore does not wait for the number taken.
  always_comb begin
    if (build_sequenced) begin
      stage_take = stage_valid && !(build_index[0] && 32'(fifo_count) == FIFO_DEPTH && stage_count == 3'd4);
    end else begin
      stage_take = stage_valid && 32'(fifo_count) + 32'(stage_count) <= FIFO_DEPTH;
    end
  end

  // Slot positions of the beat: the FIFO entry that many places after the head while the FIFO holds
  // it, else the staging lane whose rank continues the sequence
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      logic [FIFO_DEPTH-1:0] source;
      source = advance(head, 3'(position));
      slot_source[position] = '0;
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        slot_source[position] |= fifo_slot[entry] & {128{position < 32'(fifo_count) && source[entry]}};
      end
      for (int lane = 0; lane < 4; lane++) begin
        logic pick;
        pick = 1'b0;
        for (int rank = 0; rank <= position; rank++) begin
          pick |= stage_rank[lane][rank] && 32'(fifo_count) == position - rank;
        end
        slot_source[position] |= lane_slot[lane] & {128{pick}};
      end
      slot_out[position] = slot_source[position] & {128{available[position]}};
    end
  end

  // Header of beat 0
  always_comb begin
    header = '0;
    // The credit fields of an initialization flit are reserved
    if (start_init) begin
      header[3:0] = TYPE_INIT;
      header[4] = init_ack;
    end
    if (start_control) begin
      header[3:0] = TYPE_CONTROL;
    end
    if (start_sequenced) begin
      header[3:0] = TYPE_SEQUENCED;
      header[17:8] = tx_next_seq;
      header[55:48] = ret_req;
      header[63:56] = ret_rsp;
      header[71:64] = ret_data;
    end
    // A replayed header keeps its stored fields, and the east output mux
    // takes only these refreshed ones from here.
    if (start_control || start_sequenced || start_replay) begin
      header[27:18] = ack_seq;
      header[28] = req_valid;
      header[38:29] = req_seq;
      header[40:39] = req_tag;
    end
  end

  // Beat layout
  always_comb begin
    case (build_index)
      2'd0: data_next = {slot_out[3][47:0], slot_out[2], slot_out[1], slot_out[0], header};
      2'd1: data_next = {48'b0, slot_out[2], slot_out[1], slot_out[0], slot3_tail};
      2'd2: data_next = {slot_out[3], slot_out[2], slot_out[1], slot_out[0]};
      default: data_next = {128'b0, slot_out[2], slot_out[1], slot_out[0]};
    endcase
  end

  // Flit state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      phase <= '0;
      flit_sequenced <= 1'b0;
      flit_replay <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      phase <= 2'd1;
      flit_sequenced <= start_sequenced;
      flit_replay <= start_replay;
    end else if (busy) begin
      busy <= phase != 2'd3;
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      flit_seq <= start_replay ? replay_seq : tx_next_seq;
    end
    if (!busy) begin
      slot3_tail <= slot_out[3][127:48];
    end
  end

  // Packer register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      seq_start <= 1'b0;
      replay_take <= 1'b0;
    end else begin
      beat_valid <= start || busy;
      seq_start <= start_sequenced;
      replay_take <= start_replay;
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= build_index;
    beat_replay <= busy ? flit_replay : start_replay;
    beat_store <= busy ? flit_sequenced : start_sequenced;
    beat_seq <= busy ? flit_seq : (start_replay ? replay_seq : tx_next_seq);
    beat_data <= data_next;
  end

  assign ack_sent = start_control || start_sequenced || start_replay;
  assign ret_take = start_sequenced;

  // Slot FIFO update
  // Every present staging lane is written at the tail when the beat is taken, also those that the beat
  // takes at once, so the written data does not wait for the number taken. The head then passes them.
  assign fifo_count_next = 4'(fifo_count) + (stage_take ? 4'(stage_count) : 4'd0) - 4'(taken);
  assign fifo_complete_next = (stage_take && stage_complete[1]) ? fifo_count + stage_ends - taken
                                                                : fifo_complete - taken;

  always_comb begin
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      fifo_next[entry] = '0;
      fifo_load[entry] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        logic write;
        write = 1'b0;
        for (int rank = 0; rank < 4; rank++) begin
          write |= stage_rank[lane][rank] && tail_at[rank][entry];
        end
        fifo_next[entry] |= lane_slot[lane] & {128{write}};
        fifo_load[entry] |= stage_take && write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !link_up) begin
      fifo_count <= '0;
      fifo_complete <= '0;
      head <= FIFO_DEPTH'(1);
      tail <= FIFO_DEPTH'(1);
    end else begin
      fifo_count <= fifo_count_next[2:0];
      fifo_complete <= fifo_complete_next;
      head <= available[3] ? advance(head, 3'd4) : available[2] ? advance(head, 3'd3)
          : available[1] ? advance(head, 3'd2) : available[0] ? advance(head, 3'd1) : head;
      if (stage_take) begin
        tail <= advance(tail, stage_count);
      end
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic [127:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_load[entry]),
      .test_enable (test_enable),
      .gated_clk   (fifo_clk[entry])
    );

    always_ff @(posedge fifo_clk[entry]) begin
      stored <= fifo_next[entry];
    end

    assign fifo_slot[entry] = stored;
  end

  // Run check
  // Data slots that the slots sent so far still owe to their run, kept for the assertion only. A beat
  // with an empty position must end outside a run.
  logic [2:0] sent_due;
  logic [2:0] sent_due_next;

  always_comb begin
    sent_due_next = sent_due;
    for (int position = 0; position < 4; position++) begin
      if (available[position]) begin
        if (sent_due_next != '0) begin
          sent_due_next = sent_due_next - 3'd1;
        end else if (slot_out[position][3]) begin
          sent_due_next = 3'd4;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !link_up) begin
      sent_due <= '0;
    end else begin
      sent_due <= sent_due_next;
    end
  end

  a_run_whole: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      build_sequenced && taken < capacity |-> sent_due_next == '0);
  a_fifo_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) fifo_count_next <= 4'(FIFO_DEPTH));
  a_leftover: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      stage_take == (stage_valid && 32'(fifo_count) + 32'(stage_count) - 32'(taken) <= FIFO_DEPTH));
  a_lanes_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0) taken <= fifo_count || stage_take);
  a_complete: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      fifo_complete <= fifo_count && (stage_take && stage_complete[1] || taken <= fifo_complete)
      && 4'(taken) <= sendable);

endmodule

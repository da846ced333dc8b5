// Replay control and link initialization.
// The transmitter numbers new sequenced flits from next and frees them up to acked as acknowledgments
// arrive. A replay request with a new tag, or the replay timer, makes a replay due. The packer starts it at
// its next flit boundary and then asks for one flit after the other up to next - 1. An accepted
// initialization flit restarts all of it.
// Received header fields arrive one cycle after their verdict and are applied two cycles later. That is
// safe because two headers are at least four cycles apart and a flit that starts meanwhile cannot be
// acknowledged yet.
// The packer reports a start (seq_start, replay_take) one cycle after it chose the flit, so a take refers
// to the replay state shown in the previous cycle. A start reported right after a restart belongs to the
// old numbering and leaves the pointers alone, but its flit still leaves, so a replay start is counted.
module replay_ctrl (
  input  logic        clk,
  input  logic        rst,

  // Packer
  input  logic        seq_start,
  input  logic        replay_take,
  output logic        link_up,
  output logic        link_up_next,
  output logic        init_ack,
  output logic [9:0]  tx_next_seq,
  output logic        tx_buffer_full,
  output logic        replay_pending,
  output logic [9:0]  replay_seq,
  output logic        rx_init_reset,

  // Received header fields
  input  logic        fields_valid,
  input  logic [9:0]  field_ack,
  input  logic        field_req_valid,
  input  logic [9:0]  field_req_seq,
  input  logic [1:0]  field_req_tag,
  input  logic        init_valid,
  input  logic        field_init_ack,

  // Configuration
  input  logic [15:0] replay_timer,
  input  logic [7:0]  replay_limit,

  // Status
  output logic        replay_start,
  output logic        limit_reached
);

  logic [9:0]  next;
  logic [9:0]  acked;
  logic [1:0]  tag_acted;
  logic        due;
  logic [9:0]  due_seq;
  logic [9:0]  due_distance;
  logic        replaying;
  logic [9:0]  replay_at;
  logic [15:0] timer;
  logic [7:0]  consecutive;

  // Header check
  // In the cycle after the verdict the acknowledgment and the request's number are measured from acked and
  // compared with the window, and in the next one they are applied. The request counts only inside the
  // window that the acknowledgment leaves, as if it were taken second.
  logic       request_new;
  logic       apply;
  logic       apply_request;
  logic       apply_not_next;
  logic       apply_ack_next;
  logic [9:0] apply_ack;
  logic [9:0] apply_req_seq;
  logic       apply_ack_inside;
  logic       apply_request_inside;
  logic       apply_request_later;
  logic       apply_ack_moves;
  logic       apply_request_moves;
  logic [9:0] ack_distance;
  logic [9:0] request_distance;
  logic [9:0] window_next;
  logic [9:0] ack_distance_next;
  logic [9:0] request_distance_next;

  assign window_next = next - acked;
  assign ack_distance_next = field_ack - acked;
  assign request_distance_next = field_req_seq - acked;
  assign request_new = fields_valid & field_req_valid & (field_req_tag != tag_acted);

  always_ff @(posedge clk) begin
    if (rst | init_valid) begin
      apply <= 1'b0;
      apply_request <= 1'b0;
      tag_acted <= 2'd0;
    end else begin
      apply <= fields_valid;
      apply_request <= request_new;
      if (request_new) begin
        tag_acted <= field_req_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    apply_ack <= field_ack;
    apply_req_seq <= field_req_seq;
    apply_not_next <= field_req_seq != next;
    apply_ack_next <= field_ack == next;
    ack_distance <= ack_distance_next;
    request_distance <= request_distance_next;
    apply_ack_inside <= ack_distance_next <= window_next;
    apply_request_inside <= request_distance_next <= window_next;
    apply_request_later <= request_distance_next >= ack_distance_next;
    apply_ack_moves <= ack_distance_next != 10'd0;
    apply_request_moves <= request_distance_next != 10'd0;
  end

  // Header apply
  logic       ack_ok;
  logic       request_ok;
  logic       freed;
  logic       request_replay;
  logic       request_end;
  logic [9:0] acked_next;

  assign ack_ok = apply & apply_ack_inside;
  assign request_ok = apply_request & apply_request_inside & (~ack_ok | apply_request_later);
  assign freed = (ack_ok & apply_ack_moves) | (request_ok & apply_request_moves);
  assign request_replay = request_ok & apply_not_next;
  assign request_end = request_ok & ~apply_not_next;
  assign acked_next = request_ok ? apply_req_seq : ack_ok ? apply_ack : acked;

  // Replay timer
  // The setting less one is registered, so the fire compare is between two registers.
  logic        counting;
  logic        timer_fire;
  logic [15:0] timer_last;
  assign counting = link_up & (next != acked) & ~replay_pending;
  assign timer_fire = counting & ~freed & (timer >= timer_last);

  always_ff @(posedge clk) begin
    timer_last <= replay_timer - 16'd1;
  end

  // Replay sequencing
  logic       shown_due;
  logic [9:0] shown_seq;
  logic       due_fresh;
  logic       take;
  logic       started;
  logic       starting;
  logic       due_new;
  logic [9:0] taken_next;

  // A take reports the flit shown in the previous cycle. When an acknowledgment freed the flit after it
  // meanwhile, the replay goes on from acked.
  logic [9:0] taken_plus;
  logic       taken_freed;
  logic [9:0] window_now;
  assign window_now = next - acked;
  assign take = replay_take & ~rx_init_reset;
  assign started = replay_take & shown_due;
  assign starting = take & shown_due;
  assign due_new = request_replay | timer_fire;
  assign taken_plus = shown_seq + 10'd1;
  assign taken_freed = (taken_plus - acked) > window_now;
  assign taken_next = taken_freed ? acked : taken_plus;

  logic [7:0] consecutive_base;
  logic [7:0] consecutive_next;
  assign consecutive_base = freed ? 8'd0 : consecutive;
  assign consecutive_next = (started & (consecutive_base != 8'hFF)) ? consecutive_base + 8'd1 : consecutive_base;

  logic [9:0] next_after;
  assign next_after = next + {9'd0, seq_start & ~rx_init_reset};

  // Full when next - acked is 256, which needs no carry chain: equal low bytes, high bits one apart
  function automatic logic full_at(logic [9:0] head, logic [9:0] tail);
    return (head[7:0] == tail[7:0]) & (head[9:8] == tail[9:8] + 2'd1);
  endfunction

  // Replay pointers
  // A freed flit that the replay has not yet resent is skipped: a pointer behind the new acked moves to it,
  // and the replay ends when it reaches next. A request that names next ends the replay too.
  // Every candidate for the pointer is compared with both candidates for the new acked at once, and the
  // take and the header check only pick among the results.
  logic [9:0] at_taken;
  logic       replaying_taken;
  logic [9:0] at_distance;
  logic [9:0] plus_distance;
  logic       at_freed;
  logic       plus_freed;
  logic       at_behind;
  logic       due_behind;
  logic       at_reaches_next;

  assign at_taken = take ? taken_next : replay_at;
  assign replaying_taken = take ? (taken_freed ? (acked != next) : (taken_plus != next)) : replaying;
  assign at_distance = replay_at - acked;
  assign plus_distance = taken_plus - acked;
  assign at_freed = request_ok ? at_distance < request_distance : at_distance < ack_distance;
  assign plus_freed = request_ok ? plus_distance < request_distance : plus_distance < ack_distance;
  assign at_behind = freed & (~take ? at_freed : taken_freed | plus_freed);
  assign due_behind = freed & (request_ok ? due_distance < request_distance : due_distance < ack_distance);
  assign at_reaches_next = request_ok ? ~apply_not_next : ack_ok ? apply_ack_next : (acked == next);

  always_ff @(posedge clk) begin
    if (rst | init_valid) begin
      next <= 10'd0;
      acked <= 10'd0;
      due <= 1'b0;
      due_fresh <= 1'b0;
      replaying <= 1'b0;
      timer <= 16'd0;
      tx_buffer_full <= 1'b0;
    end else begin
      next <= next_after;
      acked <= acked_next;

      // A due replay is consumed by the take of the state that showed it
      if (due_new) begin
        due <= 1'b1;
      end else if (request_end | (due_behind & at_reaches_next)) begin
        due <= 1'b0;
      end else if (take & ~due_fresh) begin
        due <= 1'b0;
      end
      due_fresh <= due_new;

      if (request_end) begin
        replaying <= 1'b0;
      end else if (replaying_taken & at_behind) begin
        replaying <= ~at_reaches_next;
      end else begin
        replaying <= replaying_taken;
      end

      if (freed | timer_fire | starting | ~counting) begin
        timer <= 16'd0;
      end else begin
        timer <= timer + 16'd1;
      end

      tx_buffer_full <= full_at(next_after, acked_next);
    end
  end

  // Replay starts
  // The packer may start a replay in the cycle in which an initialization flit acts or in the one before,
  // and the flit still leaves. Its start is therefore kept through the restart, and the count of
  // consecutive replays begins again from it.
  always_ff @(posedge clk) begin
    if (rst) begin
      shown_due <= 1'b0;
      consecutive <= 8'd0;
    end else begin
      shown_due <= due;
      if (init_valid) begin
        consecutive <= {7'd0, started};
      end else begin
        consecutive <= consecutive_next;
      end
    end
  end

  // due_distance is kept equal to due_seq - acked in a register of its own, so that the compare above
  // does not wait for a subtraction. Each of the three loads puts due_seq at the new acked.
  always_ff @(posedge clk) begin
    if (rst | init_valid) begin
      due_seq <= 10'd0;
      due_distance <= 10'd0;
    end else if (request_replay) begin
      due_seq <= apply_req_seq;
      due_distance <= 10'd0;
    end else if (timer_fire) begin
      due_seq <= acked;
      due_distance <= 10'd0;
    end else if (due_behind) begin
      due_seq <= acked_next;
      due_distance <= 10'd0;
    end else if (request_ok) begin
      due_distance <= due_distance - request_distance;
    end else if (ack_ok) begin
      due_distance <= due_distance - ack_distance;
    end
  end

  always_ff @(posedge clk) begin
    if (replaying_taken & at_behind) begin
      replay_at <= acked_next;
    end else begin
      replay_at <= at_taken;
    end
    shown_seq <= replay_seq;
  end

  assign tx_next_seq = next;
  assign replay_pending = due | replaying;
  assign replay_seq = due ? due_seq : replay_at;

  // Link state
  // The next state is also an output, so that the credit counts and tl_tx_ready, which are registers, change
  // in the same cycle as link_up. It is low during the reset too, because the staging queue leaves its own
  // reset one cycle earlier and would otherwise raise tl_tx_ready after a one-cycle reset.
  assign link_up_next = rst ? 1'b0 : (init_valid ? ~link_up & field_init_ack : link_up | fields_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up <= 1'b0;
      init_ack <= 1'b0;
      rx_init_reset <= 1'b0;
    end else begin
      link_up <= link_up_next;
      if (init_valid) begin
        init_ack <= 1'b1;
      end
      rx_init_reset <= init_valid;
    end
  end

  // Status events
  // A replay start is counted, judged by FREEZE and checked against the limit two cycles after the packer
  // chose it, in the cycle before its first beat leaves. The count then already includes it.
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_start <= 1'b0;
    end else begin
      replay_start <= started;
    end
  end

  assign limit_reached = replay_start & (replay_limit != 8'd0) & (consecutive >= replay_limit);

endmodule

// Staging queue between the west input register and the packer. Beats wait
// here while the packer is stopped or its slot FIFO is full, and an empty
// queue passes the input beat straight through. The head is always entry 0,
// so the packer sees a register rather than a read multiplexer. While the
// link is down the queue is held empty and tl_tx_ready is low.
// Each beat is also marked at the west pins, beside the input register, with
// the rank of each present lane among them, its number of present slots and
// the number up to and including its last run end (a thermometer code), so
// that the packer neither counts lanes nor decodes slot codes.
module tx_staging #(
  parameter int STAGE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         link_up,
  input  logic         link_up_next,

  // west pins
  input  logic         tl_accept,
  input  logic [3:0]   tl_slot_valid,
  input  logic [3:0]   tl_slot_data,
  output logic         tl_tx_ready,

  // west input register
  input  logic         in_valid,
  input  logic [511:0] in_slot,

  // packer
  output logic         out_valid,
  output logic [511:0] out_slot,
  output logic [3:0][3:0] out_rank,
  output logic [2:0]   out_count,
  output logic [4:1]   out_complete,
  input  logic         out_take
);

  localparam int COUNT_BITS = STAGE_DEPTH < 4 ? 2 : (STAGE_DEPTH < 8 ? 3 : 4);

  logic [STAGE_DEPTH-1:0][511:0] entry_slot;
  logic [STAGE_DEPTH-1:0][22:0]  entry_lanes;
  logic [STAGE_DEPTH-1:0]        entry_load;
  logic [STAGE_DEPTH-1:0]        entry_clk;
  logic [COUNT_BITS-1:0]         count;
  logic [COUNT_BITS-1:0]         count_next;
  logic                          queued;
  logic [3:0]                    queued_lane;
  logic                          push;
  logic                          pop;

  // Run marks at the west pins
  // owed counts the data slots that the beats taken so far still owe to their last run, one-hot from 1 to
  // 4 and zero for none. The first present lanes of a beat pay it, and each present lane after them is a
  // header. A header with data (code 8 to 15, bit 3 set) makes every later present lane of the beat one of
  // its data slots, and its run cannot end within the beat. The pins leave little of the cycle, so every
  // lane's role comes at once from its rank among the present lanes rather than through a chain over them.
  logic [4:1]      owed;
  logic [4:0]      owed_all;
  logic [4:1]      owed_next;
  logic [4:0][5:0] earlier;
  logic [3:0][4:0] later;
  logic [3:0]      header;
  logic [3:0]      header_data;
  logic [3:0]      data_seen;
  logic            covered;
  logic [3:0][3:0] mark_rank;
  logic [2:0]      mark_count;
  logic [4:1]      mark_complete;

  // Present lanes as thermometer codes: earlier[lane][k] is set when at least k present lanes come before
  // the lane, so earlier[4] counts the beat, and later[lane][k] when at least k come after it.
  always_comb begin
    earlier[0] = 6'b000001;
    for (int lane = 0; lane < 4; lane++) begin
      earlier[lane + 1][0] = 1'b1;
      for (int k = 1; k <= 5; k++) begin
        earlier[lane + 1][k] = earlier[lane][k] | (earlier[lane][k - 1] & tl_slot_valid[lane]);
      end
    end
    later[3] = 5'b00001;
    for (int lane = 2; lane >= 0; lane--) begin
      later[lane][0] = 1'b1;
      for (int k = 1; k <= 4; k++) begin
        later[lane][k] = later[lane + 1][k] | (later[lane + 1][k - 1] & tl_slot_valid[lane + 1]);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int r = 0; r < 4; r++) begin
        mark_rank[lane][r] = tl_slot_valid[lane] && earlier[lane][r] && !earlier[lane][r + 1];
      end
    end
    mark_count = 3'(earlier[4][1]) + 3'(earlier[4][2]) + 3'(earlier[4][3]) + 3'(earlier[4][4]);
  end

  assign owed_all = {owed, owed == '0};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      header[lane] = tl_slot_valid[lane] && (owed_all[0] || (owed[1] && earlier[lane][1])
          || (owed[2] && earlier[lane][2]) || (owed[3] && earlier[lane][3]));
    end
    for (int lane = 0; lane < 4; lane++) begin
      header_data[lane] = header[lane] && tl_slot_data[lane];
      for (int other = 0; other < lane; other++) begin
        header_data[lane] &= !(header[other] && tl_slot_data[other]);
      end
    end
  end

  // Slots up to the last run end: when the beat pays all that was owed, every present lane before the first
  // header with data, and mark_complete[k] is set when there are at least k of them.
  always_comb begin
    covered = 1'b0;
    for (int due = 0; due <= 4; due++) begin
      covered |= owed_all[due] && earlier[4][due];
    end
    for (int lane = 0; lane < 4; lane++) begin
      data_seen[lane] = 1'b0;
      for (int other = 0; other <= lane; other++) begin
        data_seen[lane] |= header[other] && tl_slot_data[other];
      end
    end
    for (int k = 1; k <= 4; k++) begin
      mark_complete[k] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        mark_complete[k] |= covered && mark_rank[lane][k - 1] && !data_seen[lane];
      end
    end
  end

  // What the beat leaves owed: without a header with data, what it did not pay
  always_comb begin
    owed_next = '0;
    if (header_data == '0) begin
      for (int left = 1; left <= 4; left++) begin
        for (int due = left; due <= 4; due++) begin
          if (owed_all[due] && earlier[4][due - left] && !earlier[4][due - left + 1]) begin
            owed_next[left] = 1'b1;
          end
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (header_data[lane]) begin
        owed_next = {!later[lane][1], later[lane][1] && !later[lane][2], later[lane][2] && !later[lane][3], later[lane][3]};
      end
    end
  end

  // A beat taken while the link goes down is dropped with the queue, so the count restarts with it.
  always_ff @(posedge clk) begin
    if (rst || !link_up) begin
      owed <= '0;
    end else if (tl_accept) begin
      owed <= owed_next;
    end
  end

  // Marks of the beat in the west input register: lane ranks, present slots, and slots up to the last
  // run end, all zero when no beat was taken
  logic [3:0][3:0] in_rank;
  logic [2:0]      in_count;
  logic [4:1]      in_complete;

  always_ff @(posedge clk) begin
    in_rank <= tl_accept ? mark_rank : '0;
    in_count <= tl_accept ? mark_count : 3'd0;
    in_complete <= tl_accept ? mark_complete : '0;
  end

  // Head or bypass
  // The queue-not-empty flag is kept in registers of its own, one for the
  // control logic and one for each lane's data select, so that the packer's
  // slot choice does not wait for a decode of count and a 516-load buffer tree.
  assign out_valid = queued || in_valid;
  assign {out_complete, out_count, out_rank} = queued ? entry_lanes[0] : {in_complete, in_count, in_rank};

  for (genvar lane = 0; lane < 4; lane++) begin : g_head
    assign out_slot[128 * lane +: 128] = queued_lane[lane] ? entry_slot[0][128 * lane +: 128] : in_slot[128 * lane +: 128];
  end

  assign pop = queued && out_take;
  assign push = in_valid && link_up && (queued || !out_take);

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end
    if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // Ready is registered, so it stays high only while the queue can hold both
  // the beat that the pins may take now and the next one. A beat taken in the
  // last cycle before ready falls at link down is dropped with the queue.
  always_ff @(posedge clk) begin
    if (rst || !link_up) begin
      count <= '0;
      queued <= 1'b0;
      queued_lane <= '0;
    end else begin
      count <= count_next;
      queued <= count_next != '0;
      queued_lane <= {4{count_next != '0}};
    end
  end

  // Ready follows link_up in the same cycle, like the credit counts
  always_ff @(posedge clk) begin
    if (rst || !link_up_next) begin
      tl_tx_ready <= 1'b0;
    end else begin
      tl_tx_ready <= 32'(count_next) + 32'(tl_tx_ready) < STAGE_DEPTH;
    end
  end

  // Entries shift toward the head on a pop, and a push fills the first free one
  for (genvar index = 0; index < STAGE_DEPTH; index++) begin : g_entry
    logic shift_in;

    assign shift_in = pop && 32'(count) > index + 1;
    assign entry_load[index] = shift_in || (push && 32'(count) - 32'(pop) == index);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[index]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[index])
    );

    if (index == STAGE_DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk[index]) begin
        entry_slot[index] <= in_slot;
        entry_lanes[index] <= {in_complete, in_count, in_rank};
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk[index]) begin
        entry_slot[index] <= shift_in ? entry_slot[index + 1] : in_slot;
        entry_lanes[index] <= shift_in ? entry_lanes[index + 1] : {in_complete, in_count, in_rank};
      end
    end
  end

  a_queued: assert property (@(posedge clk) disable iff (rst !== 1'b0) queued == (count != '0) && queued_lane == {4{queued}});
  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && !pop && 32'(count) == STAGE_DEPTH));
  a_owed: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(owed));
  a_marks: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      in_valid |-> 32'(in_count) == $countones(in_rank) && $countones(in_complete) <= 32'(in_count)
          && ((in_complete >> 1) & ~in_complete) == '0);

endmodule

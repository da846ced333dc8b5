// Receive framing and FEC status.
// A flit starts with am_rx_first and runs four consecutive beats. A beat that arrives outside a flit is
// dropped, and a gap or a new first beat ends the flit in progress. A first beat that cuts a flit short is
// marked, so that it is never released and its half fails. The FEC status of the last raw flit is held
// until the next raw flit's beat 0 leaves the slot extraction stage, so the unpacker can pair it with a
// failure that resolves after the status came.
module rx_ingress (
  input  logic       clk,
  input  logic       rst,

  // East input register
  input  logic       rx_valid,
  input  logic       rx_first,
  input  logic       rx_corrected,
  input  logic       fec_valid,
  input  logic [1:0] fec_status,

  // Framing of the beat in the east input register
  output logic       beat_valid,
  output logic [1:0] beat_index,
  output logic [1:0] layout_index,
  output logic       field0_beat,
  output logic       field1_beat,

  // Framing of the beat in the extraction stage
  output logic       stage_valid,
  output logic [1:0] stage_index,
  output logic       stage_corrected,
  output logic       stage_misframed,

  // FEC status of the last raw flit
  output logic       status_valid,
  output logic       status_corrected,

  // An uncorrectable (or reserved) status arrived
  output logic       uncorrectable_seen
);

  // Framing
  logic       in_flit;
  logic [1:0] next_index;

  assign beat_valid = rx_valid & (rx_first | in_flit);
  assign beat_index = rx_first ? 2'd0 : next_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flit <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      in_flit <= beat_valid & (beat_index != 2'd3);
      stage_valid <= beat_valid;
    end
  end

  // A first beat inside a flit is misframed. rx_valid is left out, because a cycle without a beat ends
  // the flit, so the mark then reaches no release and no verdict.
  always_ff @(posedge clk) begin
    next_index <= beat_index + 2'd1;
    stage_index <= beat_index;
    stage_corrected <= rx_corrected;
    stage_misframed <= rx_first & in_flit;
  end

  // Beat index from registers alone
  // The slot layout and the CRC field positions take the index that a beat in the input register has if it
  // continues the flit. They leave out am_rx_first, which is late and would drive some 600 multiplexers. A
  // new flit that cuts one short is then unpacked and checked with the wrong layout. In beat 2's place no
  // CRC field is flagged, just as for a true beat 0, so its half 0 would pass with the lanes on the wrong
  // grid. Such a first beat is marked instead (stage_misframed), through one gate only.
  logic [1:0] layout_next;
  assign layout_next = (beat_valid & (beat_index != 2'd3)) ? beat_index + 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      layout_index <= 2'd0;
      field0_beat <= 1'b0;
      field1_beat <= 1'b0;
    end else begin
      layout_index <= layout_next;
      field0_beat <= layout_next == 2'd1;
      field1_beat <= layout_next == 2'd3;
    end
  end

  // FEC status
  logic raw_start;
  logic [1:0] status_code;
  assign raw_start = stage_valid & (stage_index == 2'd0) & ~stage_corrected;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_valid <= 1'b0;
      uncorrectable_seen <= 1'b0;
    end else begin
      status_valid <= fec_valid | (status_valid & ~raw_start);
      uncorrectable_seen <= fec_valid & fec_status[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_code <= 2'd0;
    end else if (fec_valid) begin
      status_code <= fec_status;
    end
  end

  assign status_corrected = status_code == 2'd1;

endmodule

// Parked payload intake at the west pins: a beat every other cycle, sent east as two 128-bit halves
//
// pk_tready is asserted on every other cycle. A beat taken in such a cycle leaves east on the next
// two: its low half with the beat's id and last flag, then its high half alone. The park store
// takes every half as it comes, so the transport has no ready.
module odp_park_intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,
  input  logic         enable,

  input  logic         pk_tvalid,
  output logic         pk_tready,
  input  logic [255:0] pk_tdata,
  // tkeep is not stored, the replay regenerates it from the length
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  pk_tkeep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         pk_tlast,
  input  logic [3:0]   pk_tid,

  output logic         half_valid,
  output logic         half_last,
  output logic [3:0]   half_tid,
  output logic [127:0] half_data
);

  // port enable, a copy beside the pins that follows the reset in step
  // The copy would be merged with the other ports' equal copies, so the
  // process keeps it (see odp_slice).
  logic run_q;

  (* keep *)
  always_ff @(posedge clk) begin
    run_q <= ~rst & ~rst_next & enable;
  end

  // the first cycle of run is a taking turn, so pk_tready opens with the other ports
  logic turn_q;
  logic take;
  logic valid_q;
  logic last_q;
  logic [3:0] tid_q;
  logic [127:0] data_q;
  logic [127:0] high_q;

  assign pk_tready = run_q & turn_q;
  assign take = pk_tvalid & pk_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_q <= 1'b1;
      valid_q <= 1'b0;
      last_q <= 1'b0;
      tid_q <= '0;
    end else begin
      turn_q <= !(run_q & turn_q);
      valid_q <= take;
      last_q <= pk_tlast;
      tid_q <= pk_tid;
    end
  end

  // The low half loads on a taking turn and the high half follows on the other, so the select
  // comes from a flop and pk_tvalid reaches only the valid bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      data_q <= '0;
      high_q <= '0;
    end else if (turn_q) begin
      data_q <= pk_tdata[127:0];
      high_q <= pk_tdata[255:128];
    end else begin
      data_q <= high_q;
    end
  end

  assign half_valid = valid_q;
  assign half_last = last_q;
  assign half_tid = tid_q;
  assign half_data = data_q;

endmodule

// Invalidation slots and their completion
//
// A slot is taken when its INVALIDATE goes to the bank. Its INVALIDATED notice snapshots each
// pipe's tail, park's busy tickets and the MARK ops still to come from odp_miss (miss entries
// filling or marking, and the park mark register). Until every head has reached its snapshot and
// no snapshot ticket is busy, MARK sources that start later are added too. Once all of these are
// done, the slot sends a fence (a MARK with an empty mask) to the line's bank. The dirty log
// reports the fence when every record ahead of it has left on dl_, and then the INV_DONE is queued.
module odp_miss_inval
  import odp_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int BANK_BITS = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,

  // allocation
  input  logic                   offer,
  input  logic                   take,
  input  logic [15:0]            take_id,
  input  logic [KEY_BITS-1:0]    take_key,
  input  logic [15:0]            take_mask,
  input  logic [BANK_BITS-1:0]   take_bank,
  output logic                   slot_free,
  output logic [1:0]             slot_index,

  // INVALIDATED notices
  input  logic                   invalidated,
  input  logic [1:0]             invalidated_slot,

  // progress
  input  logic [3:0]             tail [NUM_PIPES],
  input  logic [3:0]             head [NUM_PIPES],
  input  logic [15:0]            busy,
  input  logic [MISS_ENTRIES-1:0] marks_pending,
  input  logic                   park_waiting,
  input  logic                   park_issued,

  // fence ops and their return from the dirty log
  input  logic [NUM_BANKS-1:0]   bank_open,
  output logic                   fence_valid,
  output logic [1:0]             fence_slot,
  output logic [BANK_BITS-1:0]   fence_bank,
  input  logic                   fence_take,
  input  logic [INVAL_SLOTS-1:0] fence_done,

  // slots in progress, for decisions
  output logic [INVAL_SLOTS-1:0] slot_active,
  output logic [KEY_BITS-1:0]    slot_key [INVAL_SLOTS],
  output logic [15:0]            slot_mask [INVAL_SLOTS],

  // INV_DONE
  output logic                   done_valid,
  output logic [15:0]            done_id,
  input  logic                   done_take
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_NOTE,
    SLOT_DRAIN,
    SLOT_FENCE,
    SLOT_MARKER,
    SLOT_DONE
  } slot_state_t;

  typedef struct packed {
    logic [15:0] id;
    logic [KEY_BITS-1:0] key;
    logic [15:0] mask;
    logic [BANK_BITS-1:0] bank;
  } request_t;

  // Up to eleven placements of a pipe can be in flight (its input register, eight tracker
  // entries and two in the verdict slice), so a difference of the 4-bit counts cannot tell
  // ahead from behind. The head moves by one at most, so it meets the snapshot exactly.
  function automatic logic caught_up(input logic [3:0] head_now, input logic [3:0] snapshot);
    caught_up = head_now == snapshot;
  endfunction

  function automatic logic [INVAL_SLOTS-1:0] lowest(input logic [INVAL_SLOTS-1:0] bits);
    logic [INVAL_SLOTS-1:0] below;
    below = '0;
    for (int slot = 1; slot < INVAL_SLOTS; slot++) begin
      below[slot] = below[slot-1] | bits[slot-1];
    end
    lowest = bits & ~below;
  endfunction

  slot_state_t state [INVAL_SLOTS];
  logic [BANK_BITS-1:0] bank [INVAL_SLOTS];
  logic [15:0] id [INVAL_SLOTS];
  logic [3:0] tail_snapshot [INVAL_SLOTS][NUM_PIPES];
  logic [NUM_PIPES-1:0] passed [INVAL_SLOTS];
  logic [15:0] busy_snapshot [INVAL_SLOTS];
  logic [MISS_ENTRIES-1:0] marks_snapshot [INVAL_SLOTS];
  logic [INVAL_SLOTS-1:0] park_snapshot;
  logic [INVAL_SLOTS-1:0] free_vector;
  logic [INVAL_SLOTS-1:0] free_pick;
  logic [INVAL_SLOTS-1:0] sources_open;
  logic [INVAL_SLOTS-1:0] drained;
  logic [INVAL_SLOTS-1:0] fence_ready;
  logic [INVAL_SLOTS-1:0] fence_pick;
  logic [INVAL_SLOTS-1:0] done_ready;
  logic [INVAL_SLOTS-1:0] done_pick;

  always_comb begin
    for (int slot = 0; slot < INVAL_SLOTS; slot++) begin
      free_vector[slot] = state[slot] == SLOT_FREE;
      slot_active[slot] = state[slot] != SLOT_FREE;
      sources_open[slot] = ~(&passed[slot]) | (busy_snapshot[slot] != '0);
      drained[slot] = ~sources_open[slot] & (marks_snapshot[slot] == '0) & ~park_snapshot[slot];
      fence_ready[slot] = (state[slot] == SLOT_FENCE) & bank_open[bank[slot]];
      done_ready[slot] = state[slot] == SLOT_DONE;
    end
  end

  assign free_pick = lowest(free_vector);
  assign fence_pick = lowest(fence_ready);
  assign done_pick = lowest(done_ready);
  assign slot_free = free_vector != '0;
  assign fence_valid = fence_ready != '0;
  assign done_valid = done_ready != '0;

  always_comb begin
    slot_index = '0;
    fence_slot = '0;
    fence_bank = '0;
    done_id = '0;
    for (int slot = 0; slot < INVAL_SLOTS; slot++) begin
      slot_index = slot_index | (2'(slot) & {2{free_pick[slot]}});
      fence_slot = fence_slot | (2'(slot) & {2{fence_pick[slot]}});
      fence_bank = fence_bank | (bank[slot] & {BANK_BITS{fence_pick[slot]}});
      done_id = done_id | (id[slot] & {16{done_pick[slot]}});
    end
  end

  // Request store. The free slot next in line loads the host head for as long as an INVALIDATE
  // is offered, because the take itself comes too late for a gate enable. A free slot's request is
  // not read, and the take leaves the last load in place.
  request_t request_in;

  assign request_in.id = take_id;
  assign request_in.key = take_key;
  assign request_in.mask = take_mask;
  assign request_in.bank = take_bank;

  for (genvar slot = 0; slot < INVAL_SLOTS; slot++) begin : g_request
    logic request_clk;
    request_t request_q;

    odp_icg u_gate (
      .clk     (clk),
      .en      (rst | (offer & free_pick[slot])),
      .test_en (test_en),
      .gclk    (request_clk)
    );

    always_ff @(posedge request_clk) begin
      if (rst) begin
        request_q <= '0;
      end else begin
        request_q <= request_in;
      end
    end

    assign id[slot] = request_q.id;
    assign slot_key[slot] = request_q.key;
    assign slot_mask[slot] = request_q.mask;
    assign bank[slot] = request_q.bank;
  end

  // slot states
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < INVAL_SLOTS; slot++) begin
        state[slot] <= SLOT_FREE;
        busy_snapshot[slot] <= '0;
        marks_snapshot[slot] <= '0;
        passed[slot] <= '0;
        for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
          tail_snapshot[slot][pipe] <= '0;
        end
      end
      park_snapshot <= '0;
    end else begin
      for (int slot = 0; slot < INVAL_SLOTS; slot++) begin
        case (state[slot])
          SLOT_FREE: begin
            if (take && free_pick[slot]) begin
              state[slot] <= SLOT_NOTE;
            end
          end
          SLOT_NOTE: begin
            if (invalidated && (invalidated_slot == 2'(slot))) begin
              state[slot] <= SLOT_DRAIN;
              tail_snapshot[slot] <= tail;
              passed[slot] <= '0;
              busy_snapshot[slot] <= busy;
              marks_snapshot[slot] <= marks_pending;
              park_snapshot[slot] <= park_waiting & ~park_issued;
            end
          end
          SLOT_DRAIN: begin
            if (drained[slot]) begin
              state[slot] <= SLOT_FENCE;
            end
          end
          SLOT_FENCE: begin
            if (fence_take && fence_pick[slot]) begin
              state[slot] <= SLOT_MARKER;
            end
          end
          SLOT_MARKER: begin
            if (fence_done[slot]) begin
              state[slot] <= SLOT_DONE;
            end
          end
          default: begin
            if (done_take && done_pick[slot]) begin
              state[slot] <= SLOT_FREE;
            end
          end
        endcase

        // A recorded bit clears once its MARK op has been sent or none is coming. Mark sources
        // are added while the flags and busy bits before this edge still wait, so a fill or a
        // replay that starts its MARK after the notice is waited for as well.
        // Heads move by one at most, so every value up to the snapshot is seen and the flag
        // can latch. After 16 more verdicts the difference alone would look unfinished again.
        if (state[slot] == SLOT_DRAIN) begin
          busy_snapshot[slot] <= busy_snapshot[slot] & busy;
          marks_snapshot[slot] <= marks_pending
                                & (marks_snapshot[slot] | {MISS_ENTRIES{sources_open[slot]}});
          park_snapshot[slot] <= (park_snapshot[slot] | (park_waiting & sources_open[slot]))
                               & ~park_issued;
          for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
            if (caught_up(head[pipe], tail_snapshot[slot][pipe])) begin
              passed[slot][pipe] <= 1'b1;
            end
          end
        end
      end
    end
  end

endmodule

// Miss entries and their waiters
//
// A MISS notice joins the entry of its line, or opens a new one whose fill request then goes to
// the request port, and its piece is written into the waiter table under its piece id. A FILLED
// notice walks the entry's waiters one a cycle, answers each with its absent pages and gathers
// their present pages into the fill's MARK. The entry keeps that MARK (state MARKING) until the
// host op has been sent, so the walk never waits for a host slot. Entries that are FILLING or
// MARKING are flagged as marks to come, for the invalidation slots.
module odp_miss_table
  import odp_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int BANK_BITS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  // MISS and FILLED notices
  input  logic                 note_valid,
  input  odp_note_t            note,
  input  logic [BANK_BITS-1:0] note_bank,
  input  logic                 note_load,
  input  logic [KEY_BITS-1:0]  note_next_key,
  output logic                 note_take,
  output logic                 merged,
  output logic                 allocated,
  output logic [BANK_BITS-1:0] miss_bank,

  // piece answers
  output logic                 piece_valid,
  output logic [5:0]           piece_id,
  output logic [1:0]           piece_absent,
  input  logic                 piece_stall,

  // host messages
  input  logic [KEY_BITS-1:0]  host_key,
  input  logic [15:0]          host_mask,
  input  logic                 host_load,
  input  logic [KEY_BITS-1:0]  host_next_key,
  output logic                 fill_hit,
  input  logic                 host_offer,
  input  logic                 fill_go,
  input  logic                 ready_go,
  input  logic                 inval_go,

  // fill requests
  output logic                 request_valid,
  output logic [KEY_BITS-1:0]  request_key,
  input  logic                 request_take,

  // MARK ops of fills
  input  logic [NUM_BANKS-1:0] bank_open,
  output logic                 mark_valid,
  output logic [BANK_BITS-1:0] mark_bank,
  input  logic                 mark_take,

  // the entries that fill_vector and the MARK search picked in the previous cycle
  output logic                 picked_mark_valid,
  output logic [KEY_BITS-1:0]  picked_mark_key,
  output logic [BANK_BITS-1:0] picked_mark_bank,
  output logic [15:0]          picked_mark_mask,
  output logic [15:0]          picked_fill_ready,
  output logic [15:0]          picked_fill_inval,
  output logic [3:0]           picked_fill_entry,

  output logic [1:0]           freed,
  output logic [MISS_ENTRIES-1:0] marks_pending,
  output logic [NUM_BANKS-1:0]  marking_banks
);

  localparam int WAITERS = 64;

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_ALLOC,
    ENTRY_REQUESTED,
    ENTRY_FILLING,
    ENTRY_MARKING
  } entry_state_t;

  typedef struct packed {
    logic valid;
    logic [3:0] entry;
    logic [3:0] page;
    logic two;
  } waiter_t;

  typedef struct packed {
    logic [KEY_BITS-1:0] key;
    logic [BANK_BITS-1:0] bank;
  } line_t;

  function automatic logic [MISS_ENTRIES-1:0] lowest16(input logic [MISS_ENTRIES-1:0] bits);
    logic [MISS_ENTRIES-1:0] below;
    below = '0;
    for (int index = 1; index < MISS_ENTRIES; index++) begin
      below[index] = below[index-1] | bits[index-1];
    end
    lowest16 = bits & ~below;
  endfunction

  function automatic logic [3:0] encode16(input logic [MISS_ENTRIES-1:0] onehot);
    encode16 = '0;
    for (int index = 0; index < MISS_ENTRIES; index++) begin
      encode16 = encode16 | (4'(index) & {4{onehot[index]}});
    end
  endfunction

  entry_state_t state [MISS_ENTRIES];
  line_t line [MISS_ENTRIES];
  logic [15:0] invmark [MISS_ENTRIES];
  logic [15:0] readymark [MISS_ENTRIES];
  waiter_t waiter [WAITERS];

  logic walking;
  logic waiter_write;
  logic [5:0] waiter_slot;
  waiter_t waiter_data;
  logic [WAITERS-1:0] walk_vector;
  logic walk_pending_q;
  logic [3:0] walk_entry;
  logic [15:0] walk_present;
  logic [15:0] walk_mark;

  logic [MISS_ENTRIES-1:0] note_same;
  logic [MISS_ENTRIES-1:0] host_same;

  // entry classes
  logic [MISS_ENTRIES-1:0] is_free;
  logic [MISS_ENTRIES-1:0] is_alloc;
  logic [MISS_ENTRIES-1:0] is_requested;
  logic [MISS_ENTRIES-1:0] is_open;
  logic [MISS_ENTRIES-1:0] is_filling;
  logic [MISS_ENTRIES-1:0] is_marking;

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      is_free[entry] = state[entry] == ENTRY_FREE;
      is_alloc[entry] = state[entry] == ENTRY_ALLOC;
      is_requested[entry] = state[entry] == ENTRY_REQUESTED;
      is_filling[entry] = state[entry] == ENTRY_FILLING;
      is_open[entry] = is_alloc[entry] | is_requested[entry] | is_filling[entry];
      is_marking[entry] = state[entry] == ENTRY_MARKING;
    end
  end

  // notice decode
  logic take_miss;
  logic take_filled;
  logic [MISS_ENTRIES-1:0] note_match;
  logic [MISS_ENTRIES-1:0] free_pick;
  logic [MISS_ENTRIES-1:0] alloc_pick;
  logic merge_hit;
  logic merge_take;
  logic alloc_take;
  logic [3:0] merge_entry;
  logic [3:0] alloc_entry;

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      note_match[entry] = is_open[entry] & note_same[entry];
    end
  end

  assign merge_hit = note_match != '0;
  assign merge_entry = encode16(note_match);
  assign free_pick = lowest16(is_free);
  assign alloc_entry = encode16(free_pick);

  // A MISS is taken without a check for a free entry. Every MISS notice on its way holds a miss
  // credit, and the credits out plus the entries in use never exceed the 16 entries, so a MISS at
  // the head always finds one. A FILLED waits while a waiter write is still on its way, so that its
  // walk sees every waiter.
  assign take_miss = note_valid & ~walking & (note.kind == NOTE_MISS);
  assign take_filled = note_valid & ~walking & ~waiter_write & (note.kind == NOTE_FILLED);
  assign note_take = take_miss | take_filled;
  assign merge_take = take_miss & merge_hit;
  assign alloc_take = take_miss & ~merge_hit;
  assign alloc_pick = free_pick & {MISS_ENTRIES{alloc_take}};

  // Every free entry opens its gates while a MISS notice waits, because the allocation follows the
  // merge compare and comes too late for a gate enable. A free entry's line and marks are not read.
  logic note_miss;

  assign note_miss = note_valid & (note.kind == NOTE_MISS);

  // The credit counts follow the notice a cycle later, off the path of the key compare.
  always_ff @(posedge clk) begin
    if (rst) begin
      merged <= 1'b0;
      allocated <= 1'b0;
      miss_bank <= '0;
    end else begin
      merged <= merge_take;
      allocated <= alloc_take;
      miss_bank <= note_bank;
    end
  end

  // piece of the notice
  logic [15:0] note_below;
  logic [15:0] note_first;
  waiter_t waiter_in;

  always_comb begin
    note_below = '0;
    for (int page = 1; page < 16; page++) begin
      note_below[page] = note_below[page-1] | note.mask[page-1];
    end
  end

  assign note_first = note.mask & ~note_below;
  assign waiter_in.valid = 1'b1;
  assign waiter_in.entry = merge_hit ? merge_entry : alloc_entry;
  assign waiter_in.two = (note.mask & ~note_first) != '0;

  always_comb begin
    waiter_in.page = '0;
    for (int page = 0; page < 16; page++) begin
      waiter_in.page = waiter_in.page | (4'(page) & {4{note_first[page]}});
    end
  end

  // walk over the waiters of a filled entry
  logic [WAITERS-1:0] walk_start_vector;
  logic [WAITERS-1:0] walk_below;
  logic [WAITERS-1:0] walk_pick;
  logic walk_pending;
  logic walk_step;
  logic walk_finish;
  waiter_t picked;
  logic [15:0] picked_first;
  logic [15:0] picked_second;

  always_comb begin
    for (int slot = 0; slot < WAITERS; slot++) begin
      walk_start_vector[slot] = waiter[slot].valid & (waiter[slot].entry == note.tag);
    end
  end

  always_comb begin
    walk_below = '0;
    for (int slot = 1; slot < WAITERS; slot++) begin
      walk_below[slot] = walk_below[slot-1] | walk_vector[slot-1];
    end
  end

  // Whether waiters are left is kept in a flop beside the vector, so the end of a walk does not
  // wait for the OR of all 64 slots before it reaches the mark gates of the entries.
  assign walk_pick = walk_vector & ~walk_below;
  assign walk_pending = walk_pending_q;
  assign walk_step = walking & walk_pending & ~piece_stall;
  assign walk_finish = walking & ~walk_pending;

  always_comb begin
    picked = '0;
    piece_id = '0;
    for (int slot = 0; slot < WAITERS; slot++) begin
      picked = picked | (waiter[slot] & {$bits(waiter_t){walk_pick[slot]}});
      piece_id = piece_id | (6'(slot) & {6{walk_pick[slot]}});
    end
  end

  assign picked_first = 16'd1 << picked.page;
  assign picked_second = (picked_first << 1) & {16{picked.two}};
  assign piece_valid = walking & walk_pending;
  assign piece_absent[0] = (picked_first & ~walk_present) != '0;
  assign piece_absent[1] = (picked_second & ~walk_present) != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
      walk_vector <= '0;
      walk_pending_q <= 1'b0;
      walk_entry <= '0;
      walk_present <= '0;
      walk_mark <= '0;
    end else if (take_filled) begin
      walking <= 1'b1;
      walk_vector <= walk_start_vector;
      walk_pending_q <= walk_start_vector != '0;
      walk_entry <= note.tag;
      walk_present <= note.mask;
      walk_mark <= '0;
    end else if (walk_step) begin
      walk_vector <= walk_vector & ~walk_pick;
      walk_pending_q <= (walk_vector & walk_below) != '0;
      walk_mark <= walk_mark | ((picked_first | picked_second) & walk_present);
    end else if (walk_finish) begin
      walking <= 1'b0;
    end
  end

  // The waiter is written a cycle after its notice is taken, so the merge compare and the
  // write decode of the 64 slots are timed apart. A walk never runs in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      waiter_write <= 1'b0;
      waiter_slot <= '0;
      waiter_data <= '0;
    end else begin
      waiter_write <= take_miss;
      waiter_slot <= note.id;
      waiter_data <= waiter_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < WAITERS; slot++) begin
        waiter[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < WAITERS; slot++) begin
        if (waiter_write && (waiter_slot == 6'(slot))) begin
          waiter[slot] <= waiter_data;
        end else if (walk_step && walk_pick[slot]) begin
          waiter[slot].valid <= 1'b0;
        end
      end
    end
  end

  // host message lookup, marks only until the FILL op has left
  logic [MISS_ENTRIES-1:0] host_match;
  logic [MISS_ENTRIES-1:0] fill_vector;

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      host_match[entry] = (is_alloc[entry] | is_requested[entry]) & host_same[entry];
    end
  end

  assign fill_vector = host_match & is_requested;
  assign fill_hit = fill_vector != '0;

  // fill requests
  logic [MISS_ENTRIES-1:0] request_pick;

  assign request_pick = lowest16(is_alloc);
  assign request_valid = is_alloc != '0;

  always_comb begin
    request_key = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      request_key = request_key | (line[entry].key & {KEY_BITS{request_pick[entry]}});
    end
  end

  // MARK ops, only for banks with a free host slot
  logic [MISS_ENTRIES-1:0] mark_ready;
  logic [MISS_ENTRIES-1:0] mark_pick;

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      mark_ready[entry] = is_marking[entry] & bank_open[line[entry].bank];
    end
  end

  assign mark_pick = lowest16(mark_ready);
  assign mark_valid = mark_ready != '0;

  always_comb begin
    mark_bank = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      mark_bank = mark_bank | (line[entry].bank & {BANK_BITS{mark_pick[entry]}});
    end
  end

  // The entry data of a FILL or MARK op is read from the entry in the cycle after the op is sent,
  // and joins the host op register's output, so the search over the entries stays off that
  // register. It is the same data as at the send: a line loads only into a free entry, a marking
  // entry's marks never change, and a requested entry's marks change only for a PAGE_READY or
  // INVALIDATE that goes, never in the cycle of its FILL. Both picks are registered in every
  // cycle, and the host op register tells whether their op went, so no go signal reaches the 32
  // pick flops.
  logic [MISS_ENTRIES-1:0] fill_pick_q;
  logic [MISS_ENTRIES-1:0] mark_pick_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pick_q <= '0;
      mark_pick_q <= '0;
    end else begin
      fill_pick_q <= fill_vector;
      mark_pick_q <= mark_pick;
    end
  end

  always_comb begin
    picked_mark_key = '0;
    picked_mark_bank = '0;
    picked_mark_mask = '0;
    picked_fill_ready = '0;
    picked_fill_inval = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      picked_mark_key = picked_mark_key | (line[entry].key & {KEY_BITS{mark_pick_q[entry]}});
      picked_mark_bank = picked_mark_bank | (line[entry].bank & {BANK_BITS{mark_pick_q[entry]}});
      picked_mark_mask = picked_mark_mask | (readymark[entry] & {16{mark_pick_q[entry]}});
      picked_fill_ready = picked_fill_ready | (readymark[entry] & {16{fill_pick_q[entry]}});
      picked_fill_inval = picked_fill_inval | (invmark[entry] & {16{fill_pick_q[entry]}});
    end
  end

  assign picked_mark_valid = mark_pick_q != '0;
  assign picked_fill_entry = encode16(fill_pick_q);

  // entry state
  logic finish_marks;
  logic finish_free;

  assign finish_marks = walk_mark != '0;
  assign finish_free = walk_finish & ~finish_marks;
  assign freed = 2'(finish_free) + 2'(mark_take);
  assign marks_pending = is_filling | is_marking;

  always_comb begin
    marking_banks = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      marking_banks[line[entry].bank] = marking_banks[line[entry].bank] | is_marking[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        state[entry] <= ENTRY_FREE;
      end
    end else begin
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        case (state[entry])
          ENTRY_FREE: begin
            if (alloc_pick[entry]) begin
              state[entry] <= ENTRY_ALLOC;
            end
          end
          ENTRY_ALLOC: begin
            if (request_take && request_pick[entry]) begin
              state[entry] <= ENTRY_REQUESTED;
            end
          end
          ENTRY_REQUESTED: begin
            if (fill_go && fill_vector[entry]) begin
              state[entry] <= ENTRY_FILLING;
            end
          end
          ENTRY_FILLING: begin
            if (walk_finish && (walk_entry == 4'(entry))) begin
              state[entry] <= finish_marks ? ENTRY_MARKING : ENTRY_FREE;
            end
          end
          default: begin
            if (mark_take && mark_pick[entry]) begin
              state[entry] <= ENTRY_FREE;
            end
          end
        endcase
      end
    end
  end

  // line store, loaded at allocation
  line_t line_in;

  assign line_in.key = note.key;
  assign line_in.bank = note_bank;

  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_line
    logic line_clk;
    line_t line_q;

    odp_icg u_gate (
      .clk     (clk),
      .en      (rst | (note_miss & is_free[entry])),
      .test_en (test_en),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (rst) begin
        line_q <= '0;
      end else begin
        line_q <= line_in;
      end
    end

    assign line[entry] = line_q;
  end

  // Key compares made a cycle ahead, so the merge and fill lookups start from flops. Each bit is
  // computed from what the line and the intake head hold after the edge: a free entry's line takes
  // the notice key whenever a MISS waits, and a head takes its intake's next message on a load.
  // Lines and heads reset to zero, so every entry starts equal. The host head's two compares with
  // the notice key are joined by gates and not by a select, because synthesis would otherwise
  // share one compare behind a select on the late host_load.
  logic note_next_equal_new;
  logic host_next_equal_new;
  logic host_equal_new;
  logic host_same_new;

  assign note_next_equal_new = note_next_key == note.key;
  assign host_next_equal_new = host_next_key == note.key;
  assign host_equal_new = host_key == note.key;
  assign host_same_new = (host_load & host_next_equal_new) | (~host_load & host_equal_new);

  always_ff @(posedge clk) begin
    if (rst) begin
      note_same <= '1;
      host_same <= '1;
    end else begin
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        if (note_miss && is_free[entry]) begin
          note_same[entry] <= ~note_load | note_next_equal_new;
          host_same[entry] <= host_same_new;
        end else begin
          if (note_load) begin
            note_same[entry] <= note_next_key == line[entry].key;
          end
          if (host_load) begin
            host_same[entry] <= host_next_key == line[entry].key;
          end
        end
      end
    end
  end

  // Invalidation and ready marks of an outstanding fill. Once the FILL op has left, readymark is
  // free and holds the fill's MARK instead. The gates of all allocated and requested entries open
  // for a PAGE_READY or INVALIDATE at the host head, and the marks hold through their data inputs
  // unless it goes and matches their line, which keeps the key compare off the enables.
  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_marks
    logic marks_clk;
    logic host_update;
    logic finish_update;
    logic [15:0] invmark_q;
    logic [15:0] readymark_q;

    assign host_update = host_offer & (is_alloc[entry] | is_requested[entry]);
    assign finish_update = walk_finish & (walk_entry == 4'(entry));

    odp_icg u_gate (
      .clk     (clk),
      .en      (rst | (note_miss & is_free[entry]) | host_update | finish_update),
      .test_en (test_en),
      .gclk    (marks_clk)
    );

    always_ff @(posedge marks_clk) begin
      if (rst || alloc_pick[entry]) begin
        invmark_q <= '0;
        readymark_q <= '0;
      end else if (finish_update) begin
        readymark_q <= walk_mark;
      end else if (ready_go && host_match[entry]) begin
        invmark_q <= invmark_q & ~host_mask;
        readymark_q <= readymark_q | host_mask;
      end else if (inval_go && host_match[entry]) begin
        invmark_q <= invmark_q | host_mask;
        readymark_q <= readymark_q & ~host_mask;
      end
    end

    assign invmark[entry] = invmark_q;
    assign readymark[entry] = readymark_q;
  end

endmodule

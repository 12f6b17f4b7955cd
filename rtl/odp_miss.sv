// Miss and fault unit
//
// We decode the host port into bank host ops and park events, keep the miss table and answer
// missed pieces when their fill comes back, and decide park or NAK for every fault report. Host
// ops leave through one register against four credits per bank, and fill requests, page requests
// and invalidation completions share one 8-deep queue to the request port. Miss credits go to the
// banks so that credits out plus entries in use never exceed the 16 entries. The dirty log reports
// each invalidation's fence, an empty MARK that follows the line's earlier records.
module odp_miss
  import odp_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int BANK_BITS = 3,
  parameter int PARK_HELD_DELAY = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 run,
  input  logic                 test_en,

  // host port, only the message fields are read
  input  logic                 hp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]         hp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 hp_ready,

  // request port
  output logic                 pr_valid,
  output logic [63:0]          pr_data,
  input  logic                 pr_ready,

  // banks
  output odp_hostop_t          hostop,
  input  logic [NUM_BANKS-1:0] host_free,
  output logic [NUM_BANKS-1:0] miss_credit,
  input  odp_note_t            note,
  input  logic                 note_valid,
  output logic                 note_ready,
  input  logic [INVAL_SLOTS-1:0] fence_done,

  // pipes
  output odp_answer_t          answer,
  output logic [HELD_BITS-1:0] held,
  input  odp_fault_t           fault,
  input  logic [3:0]           tail [NUM_PIPES],
  input  logic [3:0]           head [NUM_PIPES],

  // park
  input  logic                 tk_free,
  input  logic [3:0]           tk_next,
  input  logic [6:0]           seg_free,
  input  logic [15:0]          busy,
  input  logic [HELD_BITS-1:0] park_held,
  output logic                 open_valid,
  output logic [3:0]           open_ticket,
  output logic [DESC_BITS-1:0] open_desc,
  output logic [1:0]           open_absent,
  output logic                 query_valid,
  output logic [DESC_BITS-1:0] query_desc,
  input  logic                 query_overlap,
  output logic                 event_valid,
  output logic                 event_inval,
  output logic [KEY_BITS-1:0]  event_key,
  output logic [15:0]          event_mask,
  input  logic [15:0]          event_covered,
  input  logic                 mark_valid,
  input  logic [KEY_BITS-1:0]  mark_key,
  input  logic [15:0]          mark_mask,
  output logic                 mark_ready,

  // counts
  output logic                 miss_allocated,
  output logic                 fault_decided,
  output logic                 nak_sent
);

  localparam int PR_DEPTH = 8;

  typedef struct packed {
    logic [3:0] op;
    logic [KEY_BITS-1:0] key;
    logic [15:0] id;
    logic [15:0] mask;
    logic [BANK_BITS-1:0] bank;
  } host_message_t;

  typedef struct packed {
    odp_note_t note;
    logic [BANK_BITS-1:0] bank;
  } notice_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [KEY_BITS-1:0] key;
    logic [15:0] low;
  } request_t;

  // unit wiring
  logic table_note_valid;
  logic table_note_take;
  logic table_merged;
  logic table_allocated;
  logic [BANK_BITS-1:0] table_miss_bank;
  logic piece_valid;
  logic [5:0] piece_id;
  logic [1:0] piece_absent;
  logic fill_hit;
  logic fill_go;
  logic ready_go;
  logic inval_go;
  logic fill_request_valid;
  logic [KEY_BITS-1:0] fill_request_key;
  logic fill_request_take;
  logic fill_mark_valid;
  logic [BANK_BITS-1:0] fill_mark_bank;
  logic fill_mark_go;
  logic [1:0] entries_freed;
  logic [MISS_ENTRIES-1:0] marks_pending;
  logic [NUM_BANKS-1:0] marking_banks;
  logic [INVAL_SLOTS-1:0] slot_active;
  logic [KEY_BITS-1:0] slot_key [INVAL_SLOTS];
  logic [15:0] slot_mask [INVAL_SLOTS];
  logic slot_free;
  logic [1:0] slot_index;
  logic deciding;
  logic [1:0] decision_request_valid;
  logic [KEY_BITS-1:0] decision_request_key [2];
  logic [15:0] decision_request_mask [2];
  logic [1:0] decision_request_take;
  logic decision_valid;
  odp_answer_t decision;
  logic page_send_valid;
  logic [KEY_BITS-1:0] page_send_key;
  logic [15:0] page_send_mask;
  logic page_send_take;
  logic done_valid;
  logic [15:0] done_id;
  logic done_take;
  logic fence_valid;
  logic [1:0] fence_slot;
  logic [BANK_BITS-1:0] fence_bank;
  logic fence_go;
  logic [2:0] page_request_valid;
  logic [KEY_BITS-1:0] page_request_key [3];
  logic [15:0] page_request_mask [3];
  logic [2:0] page_request_take;

  // host credits, four per bank
  logic [2:0] host_credit [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_open;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_open[bank] = host_credit[bank] != '0;
    end
  end

  // host port intake, bank hashed on the way in
  host_message_t host_in;
  host_message_t host_head;
  /* verilator lint_off UNUSEDSIGNAL */
  host_message_t host_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic host_load;
  logic host_room;
  logic host_push;
  logic host_pop;
  logic host_valid;

  assign host_in.op = hp_data[127:124];
  assign host_in.key = hp_data[119:80];
  assign host_in.id = hp_data[79:64];
  assign host_in.mask = hp_data[15:0];
  assign host_in.bank = BANK_BITS'(bank_of(hp_data[119:80], BANK_BITS));
  assign hp_ready = run & host_room;
  assign host_push = hp_valid & hp_ready;

  odp_miss_intake #(
    .WIDTH ($bits(host_message_t))
  ) u_host_intake (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .push       (host_push),
    .data_in    (host_in),
    .ready      (host_room),
    .head_valid (host_valid),
    .head       (host_head),
    .pop        (host_pop),
    .head_load  (host_load),
    .head_next  (host_next)
  );

  // host message decode
  logic is_fill;
  logic is_ready;
  logic is_inval;
  logic [BANK_BITS-1:0] host_bank;
  logic inval_event_pending;
  logic covered_expected;
  logic covered_valid;
  logic [KEY_BITS-1:0] covered_key;
  logic [15:0] covered_mask;
  logic inval_ok;
  logic host_wants;
  logic host_drop;
  logic host_go;

  assign is_fill = host_head.op == HP_FILL;
  assign is_ready = host_head.op == HP_PAGE_READY;
  assign is_inval = host_head.op == HP_INVALIDATE;
  assign host_bank = host_head.bank;

  // An INVALIDATE needs a slot and an empty covered register, and none goes in the cycle in which
  // a decision compares its pages with the slots (it would see neither the slot nor the event).
  assign inval_ok = slot_free & ~deciding & ~covered_expected & ~covered_valid;
  assign host_wants = host_valid & ~inval_event_pending & bank_open[host_bank]
                    & ((is_fill & fill_hit) | is_ready | (is_inval & inval_ok));
  assign host_drop = host_valid & ~is_ready & ~is_inval & ~(is_fill & fill_hit);

  // Park marks wait in one register, with their bank hashed on the way in. An empty mark is taken
  // and dropped, because only a fence may be a MARK op with an empty mask.
  typedef struct packed {
    logic [KEY_BITS-1:0] key;
    logic [15:0] mask;
    logic [BANK_BITS-1:0] bank;
  } park_mark_t;

  park_mark_t park_in;
  park_mark_t park_mark;
  logic park_valid;
  logic park_take;
  logic park_go;
  logic park_clk;

  assign park_in.key = mark_key;
  assign park_in.mask = mark_mask;
  assign park_in.bank = BANK_BITS'(bank_of(mark_key, BANK_BITS));
  assign park_go = park_valid & bank_open[park_mark.bank];
  assign mark_ready = ~park_valid | park_go;
  assign park_take = mark_valid & mark_ready;

  odp_icg u_park_gate (
    .clk     (clk),
    .en      (rst | park_take),
    .test_en (test_en),
    .gclk    (park_clk)
  );

  always_ff @(posedge park_clk) begin
    if (rst) begin
      park_mark <= '0;
    end else begin
      park_mark <= park_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      park_valid <= 1'b0;
    end else if (park_take) begin
      park_valid <= mark_mask != '0;
    end else if (park_go) begin
      park_valid <= 1'b0;
    end
  end

  // Host op arbitration. Park marks go first, so a park mark of the line is never behind its
  // fence, then fences, then host messages and fill marks take turns. A host message yields to
  // fill marks that could go in the previous cycle, which keeps the search over the MARKING
  // entries off its path, and a cycle is lost when that credit has just gone. It also yields to
  // a fill mark of its own bank while that bank has no credit, or a host that refills the queue
  // at every freed slot would take each credit as it returns and starve the mark.
  logic host_turn;
  logic fill_mark_waiting;
  logic fill_mark_turn;
  logic [NUM_BANKS-1:0] marking_banks_q;
  logic issue;

  assign fence_go = fence_valid & ~park_go;
  assign host_go = host_wants & ~park_go & ~fence_go
                 & (host_turn | ~(fill_mark_waiting | marking_banks_q[host_bank]));
  assign fill_mark_turn = ~park_go & ~fence_go & ~host_go;
  assign fill_mark_go = fill_mark_valid & fill_mark_turn;
  assign host_pop = host_go | host_drop;
  assign issue = park_go | fence_go | host_go;

  assign fill_go = host_go & is_fill;
  assign ready_go = host_go & is_ready;
  assign inval_go = host_go & is_inval;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_turn <= 1'b0;
      fill_mark_waiting <= 1'b0;
      marking_banks_q <= '0;
    end else begin
      fill_mark_waiting <= fill_mark_valid & ~fill_mark_go;
      marking_banks_q <= marking_banks;
      if (host_go) begin
        host_turn <= 1'b0;
      end else if (fill_mark_go) begin
        host_turn <= 1'b1;
      end
    end
  end

  // The credit taken is decoded per source, so the late host_go only gates its own bank match.
  logic [NUM_BANKS-1:0] credit_taken;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      credit_taken[bank] = (park_go & (park_mark.bank == BANK_BITS'(bank)))
                         | (fence_go & (fence_bank == BANK_BITS'(bank)))
                         | (host_go & (host_bank == BANK_BITS'(bank)))
                         | (fill_mark_go & (fill_mark_bank == BANK_BITS'(bank)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        host_credit[bank] <= 3'(HOST_SLOT_DEPTH);
      end
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        host_credit[bank] <= host_credit[bank] + 3'(host_free[bank]) - 3'(credit_taken[bank]);
      end
    end
  end

  // Host op register. The entry data of a FILL (marks and entry) and a fill's whole MARK come from
  // the miss table a cycle later, from the entries that it picked, so the search over the entries
  // stays off the register. The register loads the host head's fields whenever no park mark or
  // fence goes, and mark_turn_q, set after a cycle in which none of the three went, puts the
  // table's MARK in their place. The late host_go thus reaches two flags and no data select.
  odp_hostop_t hostop_q;
  logic mark_turn_q;
  logic picked_mark_valid;
  logic [KEY_BITS-1:0] picked_mark_key;
  logic [BANK_BITS-1:0] picked_mark_bank;
  logic [15:0] picked_mark_mask;
  logic [15:0] picked_fill_ready;
  logic [15:0] picked_fill_inval;
  logic [3:0] picked_fill_entry;
  logic fill_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      hostop_q <= '0;
      mark_turn_q <= 1'b0;
    end else begin
      hostop_q.valid <= issue;
      mark_turn_q <= fill_mark_turn;
      if (park_go) begin
        hostop_q.bank <= 3'(park_mark.bank);
        hostop_q.op <= OP_MARK;
        hostop_q.key <= park_mark.key;
        hostop_q.mask <= park_mark.mask;
        hostop_q.tag <= '0;
      end else if (fence_go) begin
        hostop_q.bank <= 3'(fence_bank);
        hostop_q.op <= OP_MARK;
        hostop_q.key <= {38'd0, fence_slot};
        hostop_q.mask <= '0;
        hostop_q.tag <= '0;
      end else begin
        hostop_q.bank <= 3'(host_bank);
        hostop_q.key <= host_head.key;
        hostop_q.mask <= host_head.mask;
        if (is_fill) begin
          hostop_q.op <= OP_FILL;
          hostop_q.tag <= '0;
        end else if (is_ready) begin
          hostop_q.op <= OP_READY;
          hostop_q.tag <= '0;
        end else begin
          hostop_q.op <= OP_INVAL;
          hostop_q.tag <= {2'b00, slot_index};
        end
      end
    end
  end

  assign fill_sent = hostop_q.valid & (hostop_q.op == OP_FILL);
  assign hostop.valid = hostop_q.valid | picked_mark_valid;
  assign hostop.bank = mark_turn_q ? 3'(picked_mark_bank) : hostop_q.bank;
  assign hostop.op = mark_turn_q ? OP_MARK : hostop_q.op;
  assign hostop.key = mark_turn_q ? picked_mark_key : hostop_q.key;
  assign hostop.mask = mark_turn_q ? picked_mark_mask
                     : fill_sent ? (hostop_q.mask & ~picked_fill_inval) | picked_fill_ready : hostop_q.mask;
  assign hostop.tag = mark_turn_q ? 4'd0 : fill_sent ? picked_fill_entry : hostop_q.tag;

  // park page events
  logic event_valid_q;
  logic event_inval_q;
  logic [KEY_BITS-1:0] event_key_q;
  logic [15:0] event_mask_q;
  logic [15:0] covered_pages;
  logic host_offer;
  logic event_clk;

  // The event registers load whenever a PAGE_READY or INVALIDATE is at the host head, since
  // host_go comes too late for a gate enable, and only event_valid follows host_go. They hold
  // through the cycle after an INVALIDATE's event, when the covered pages still need its key.
  assign host_offer = host_valid & (is_ready | is_inval);

  odp_icg u_event_gate (
    .clk     (clk),
    .en      (rst | (host_offer & ~inval_event_pending)),
    .test_en (test_en),
    .gclk    (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (rst) begin
      event_inval_q <= 1'b0;
      event_key_q <= '0;
      event_mask_q <= '0;
    end else begin
      event_inval_q <= is_inval;
      event_key_q <= host_head.key;
      event_mask_q <= host_head.mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid_q <= 1'b0;
    end else begin
      event_valid_q <= host_go & (is_ready | is_inval);
    end
  end

  assign event_valid = event_valid_q;
  assign event_inval = event_inval_q;
  assign event_key = event_key_q;
  assign event_mask = event_mask_q;

  // Park's covered pages of an INVALIDATE come one cycle after its event. The host queue holds
  // for that cycle, so the event key is still there when they arrive.
  assign inval_event_pending = event_valid_q & event_inval_q;
  assign covered_pages = event_covered & event_mask_q;

  logic covered_load;
  logic covered_clk;

  assign covered_load = covered_expected & (covered_pages != '0);

  // The covered register loads in every cycle in which covered pages are expected, also when
  // there are none, because the match of the tickets arrives too late for a gate enable. An
  // INVALIDATE waits for an empty covered register, so the register is never valid then.
  odp_icg u_covered_gate (
    .clk     (clk),
    .en      (rst | covered_expected),
    .test_en (test_en),
    .gclk    (covered_clk)
  );

  always_ff @(posedge covered_clk) begin
    if (rst) begin
      covered_key <= '0;
      covered_mask <= '0;
    end else begin
      covered_key <= event_key_q;
      covered_mask <= covered_pages;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      covered_expected <= 1'b0;
      covered_valid <= 1'b0;
    end else begin
      covered_expected <= inval_event_pending;
      if (covered_load) begin
        covered_valid <= 1'b1;
      end else if (page_request_take[0]) begin
        covered_valid <= 1'b0;
      end
    end
  end

  // notice intake, bank hashed on the way in
  notice_t notice_in;
  notice_t notice_head;
  /* verilator lint_off UNUSEDSIGNAL */
  notice_t notice_next;
  /* verilator lint_on UNUSEDSIGNAL */
  odp_note_t note_head;
  logic note_load;
  logic note_push;
  logic note_pop;
  logic note_head_valid;
  logic [BANK_BITS-1:0] note_bank;
  logic note_other;

  assign notice_in.note = note;
  assign notice_in.bank = BANK_BITS'(bank_of(note.key, BANK_BITS));
  assign note_push = note_valid & note_ready;

  odp_miss_intake #(
    .WIDTH ($bits(notice_t))
  ) u_note_intake (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .push       (note_push),
    .data_in    (notice_in),
    .ready      (note_ready),
    .head_valid (note_head_valid),
    .head       (notice_head),
    .pop        (note_pop),
    .head_load  (note_load),
    .head_next  (notice_next)
  );

  assign note_head = notice_head.note;
  assign note_bank = notice_head.bank;
  assign note_other = (note_head.kind == NOTE_INVALIDATED) | (note_head.kind == NOTE_MARKED);
  assign table_note_valid = note_head_valid & ~note_other;
  assign note_pop = note_head_valid & (note_other | table_note_take);

  // miss table
  odp_miss_table #(
    .NUM_BANKS (NUM_BANKS),
    .BANK_BITS (BANK_BITS)
  ) u_table (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .note_valid    (table_note_valid),
    .note          (note_head),
    .note_bank     (note_bank),
    .note_load     (note_load),
    .note_next_key (notice_next.note.key),
    .note_take     (table_note_take),
    .merged        (table_merged),
    .allocated     (table_allocated),
    .miss_bank     (table_miss_bank),
    .piece_valid   (piece_valid),
    .piece_id      (piece_id),
    .piece_absent  (piece_absent),
    .piece_stall   (decision_valid),
    .host_key      (host_head.key),
    .host_mask     (host_head.mask),
    .host_load     (host_load),
    .host_next_key (host_next.key),
    .fill_hit      (fill_hit),
    .host_offer    (host_offer),
    .fill_go       (fill_go),
    .ready_go      (ready_go),
    .inval_go      (inval_go),
    .request_valid (fill_request_valid),
    .request_key   (fill_request_key),
    .request_take  (fill_request_take),
    .bank_open     (bank_open),
    .mark_valid    (fill_mark_valid),
    .mark_bank     (fill_mark_bank),
    .mark_take     (fill_mark_go),
    .picked_mark_valid (picked_mark_valid),
    .picked_mark_key   (picked_mark_key),
    .picked_mark_bank  (picked_mark_bank),
    .picked_mark_mask  (picked_mark_mask),
    .picked_fill_ready (picked_fill_ready),
    .picked_fill_inval (picked_fill_inval),
    .picked_fill_entry (picked_fill_entry),
    .freed         (entries_freed),
    .marks_pending (marks_pending),
    .marking_banks (marking_banks)
  );

  // miss credits, one a cycle, round robin to banks holding fewer than two
  logic [4:0] pool;
  logic [1:0] credits_out [NUM_BANKS];
  logic [NUM_BANKS-1:0] eligible;
  logic [NUM_BANKS-1:0] give_after_q;
  logic [NUM_BANKS-1:0] eligible_after;
  logic [NUM_BANKS-1:0] give;
  logic give_any;
  logic note_miss;

  function automatic logic [NUM_BANKS-1:0] lowest_bank(input logic [NUM_BANKS-1:0] bits);
    logic [NUM_BANKS-1:0] below;
    below = '0;
    for (int index = 1; index < NUM_BANKS; index++) begin
      below[index] = below[index-1] | bits[index-1];
    end
    lowest_bank = bits & ~below;
  endfunction

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      eligible[bank] = credits_out[bank] != 2'(MISS_CREDITS_PER_BANK);
    end
  end

  assign eligible_after = eligible & give_after_q;
  assign give_any = (pool != '0) & (eligible != '0);
  assign give = give_any ? ((eligible_after != '0) ? lowest_bank(eligible_after) : lowest_bank(eligible)) : '0;
  assign note_miss = table_merged | table_allocated;

  always_ff @(posedge clk) begin
    if (rst) begin
      pool <= 5'(MISS_ENTRIES);
      give_after_q <= '0;
      miss_credit <= '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        credits_out[bank] <= '0;
      end
    end else begin
      pool <= pool + 5'(table_merged) + 5'(entries_freed) - 5'(give_any);
      miss_credit <= give;
      if (give_any) begin
        give_after_q <= ~((give << 1) - NUM_BANKS'(1));
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        credits_out[bank] <= credits_out[bank] + 2'(give[bank]) - 2'(note_miss && (table_miss_bank == BANK_BITS'(bank)));
      end
    end
  end

  // decisions
  odp_miss_decide #(
    .PARK_HELD_DELAY (PARK_HELD_DELAY)
  ) u_decide (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .fault          (fault),
    .tk_free        (tk_free),
    .tk_next        (tk_next),
    .seg_free       (seg_free),
    .query_valid    (query_valid),
    .query_desc     (query_desc),
    .query_overlap  (query_overlap),
    .open_valid     (open_valid),
    .open_ticket    (open_ticket),
    .open_desc      (open_desc),
    .open_absent    (open_absent),
    .slot_active    (slot_active),
    .slot_key       (slot_key),
    .slot_mask      (slot_mask),
    .deciding       (deciding),
    .request_valid  (decision_request_valid),
    .request_key    (decision_request_key),
    .request_mask   (decision_request_mask),
    .request_take   (decision_request_take),
    .decision_valid (decision_valid),
    .decision       (decision),
    .decided        (fault_decided),
    .refused        (nak_sent)
  );

  // page requests, covered pages of an invalidation before the decision's lines
  assign page_request_valid = {decision_request_valid, covered_valid};
  assign page_request_key[0] = covered_key;
  assign page_request_key[1] = decision_request_key[0];
  assign page_request_key[2] = decision_request_key[1];
  assign page_request_mask[0] = covered_mask;
  assign page_request_mask[1] = decision_request_mask[0];
  assign page_request_mask[2] = decision_request_mask[1];
  assign decision_request_take = page_request_take[2:1];

  odp_miss_pages u_pages (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .request_valid (page_request_valid),
    .request_key   (page_request_key),
    .request_mask  (page_request_mask),
    .request_take  (page_request_take),
    .ready_waiting (host_valid & is_ready),
    .ready_key     (host_head.key),
    .clear_valid   (event_valid_q & ~event_inval_q),
    .clear_mask    (event_mask_q),
    .send_valid    (page_send_valid),
    .send_key      (page_send_key),
    .send_mask     (page_send_mask),
    .send_take     (page_send_take)
  );

  // invalidations; MARKED notices are taken and not needed
  odp_miss_inval #(
    .NUM_BANKS (NUM_BANKS),
    .BANK_BITS (BANK_BITS)
  ) u_inval (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
    .offer            (host_valid & is_inval),
    .take             (inval_go),
    .take_id          (host_head.id),
    .take_key         (host_head.key),
    .take_mask        (host_head.mask),
    .take_bank        (host_bank),
    .slot_free        (slot_free),
    .slot_index       (slot_index),
    .invalidated      (note_head_valid & (note_head.kind == NOTE_INVALIDATED)),
    .invalidated_slot (note_head.tag[1:0]),
    .tail             (tail),
    .head             (head),
    .busy             (busy),
    .marks_pending    (marks_pending),
    .park_waiting     (park_valid),
    .park_issued      (park_go),
    .bank_open        (bank_open),
    .fence_valid      (fence_valid),
    .fence_slot       (fence_slot),
    .fence_bank       (fence_bank),
    .fence_take       (fence_go),
    .fence_done       (fence_done),
    .slot_active      (slot_active),
    .slot_key         (slot_key),
    .slot_mask        (slot_mask),
    .done_valid       (done_valid),
    .done_id          (done_id),
    .done_take        (done_take)
  );

  // request port queue, completions before page requests before fill requests
  request_t request_in;
  request_t request_queue [PR_DEPTH];
  request_t request_head;
  logic [3:0] request_count;
  logic [2:0] request_write;
  logic [2:0] request_read;
  logic request_room;
  logic request_push;
  logic request_pop;

  assign request_room = request_count != 4'(PR_DEPTH);
  assign done_take = done_valid & request_room;
  assign page_send_take = page_send_valid & request_room & ~done_valid;
  assign fill_request_take = fill_request_valid & request_room & ~done_valid & ~page_send_valid;
  assign request_push = done_take | page_send_take | fill_request_take;

  always_comb begin
    if (done_valid) begin
      request_in.kind = PR_INV_DONE[1:0];
      request_in.key = '0;
      request_in.low = done_id;
    end else if (page_send_valid) begin
      request_in.kind = PR_PAGE_REQ[1:0];
      request_in.key = page_send_key;
      request_in.low = page_send_mask;
    end else begin
      request_in.kind = PR_FILL_REQ[1:0];
      request_in.key = fill_request_key;
      request_in.low = '0;
    end
  end

  for (genvar index = 0; index < PR_DEPTH; index++) begin : g_request_queue
    logic entry_clk;
    request_t entry_q;

    odp_icg u_gate (
      .clk     (clk),
      .en      (rst | (request_push & (request_write == 3'(index)))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_q <= '0;
      end else begin
        entry_q <= request_in;
      end
    end

    assign request_queue[index] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_count <= '0;
      request_write <= '0;
      request_read <= '0;
    end else begin
      if (request_push) begin
        request_write <= request_write + 3'd1;
      end
      if (request_pop) begin
        request_read <= request_read + 3'd1;
      end
      request_count <= request_count + 4'(request_push) - 4'(request_pop);
    end
  end

  assign request_head = request_queue[request_read];
  assign pr_valid = run & (request_count != '0);
  assign request_pop = pr_valid & pr_ready;
  assign pr_data = {2'b00, request_head.kind, 4'h0, request_head.key, request_head.low};

  // answers, park's held filter straight from its register
  odp_answer_t piece;
  odp_answer_t answer_q;

  assign piece.valid = piece_valid;
  assign piece.pipe = piece_id[5:4];
  assign piece.entry = piece_id[3:1];
  assign piece.kind = ANSWER_PIECE;
  assign piece.piece = piece_id[0];
  assign piece.absent = piece_absent;
  assign piece.verdict = '0;
  assign piece.ticket = '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_q <= '0;
    end else begin
      answer_q <= decision_valid ? decision : piece;
    end
  end

  assign answer = answer_q;
  assign held = park_held;

  // counts
  always_ff @(posedge clk) begin
    if (rst) begin
      miss_allocated <= 1'b0;
    end else begin
      miss_allocated <= table_allocated;
    end
  end

endmodule

// Bitmap bank: a 2-way cache of line state in one SRAM word per set
//
// Lookups wait in two slots per pipe and host operations in four host slots until odp_bank_arb
// grants one, and the granted op reads its set (R stage). In the next cycle (C stage) we compare
// both tags, merge the change and, if the set changes, write it back in that same cycle. A write
// holds the SRAM for its cycle, so nothing is granted then and the next read sees the written set
// with no bypass. The bank also holds its hop of the notice chain and of the dirty chain.
module odp_bank
  import odp_pkg::*;
#(
  parameter int BANK_ID = 0,
  parameter int BANK_BITS = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  output logic         init_done,

  // requests
  input  odp_lookup_t  lookup [NUM_PIPES],
  input  odp_hostop_t  hostop,
  output logic         host_free,
  input  logic         miss_credit,
  input  logic [9:0]   levels,

  // responses
  output odp_bankrsp_t rsp,
  output logic [3:0]   slot_free,

  // notice chain
  input  odp_note_t    note_in,
  input  logic         note_in_valid,
  output logic         note_in_ready,
  output odp_note_t    note_out,
  output logic         note_out_valid,
  input  logic         note_out_ready,

  // dirty chain
  input  odp_dirty_t   dirty_in,
  input  logic         dirty_in_valid,
  output logic         dirty_in_ready,
  output odp_dirty_t   dirty_out,
  output logic         dirty_out_valid,
  input  logic         dirty_out_ready,

  // fence markers on their way west to the first hop
  input  logic [3:0]   fence_from_east,
  output logic [3:0]   fence_to_west
);

  localparam logic [2:0] BANK_INDEX = 3'(BANK_ID);
  localparam int CHAIN_DEPTH = 2;

  typedef struct packed {
    logic [KEY_BITS-1:0] key;
    logic [3:0] page;
    logic two;
    logic [2:0] entry;
    logic piece;
  } pipe_slot_t;

  typedef struct packed {
    logic fill;
    logic ready;
    logic inval;
    logic mark;
    logic [KEY_BITS-1:0] key;
    logic [15:0] mask;
    logic [3:0] tag;
  } host_slot_t;

  // op in the compare stage
  typedef struct packed {
    logic fill;
    logic ready;
    logic inval;
    logic mark;
    logic [1:0] pipe;
    logic [2:0] entry;
    logic piece;
    logic [KEY_BITS-1:0] key;
    logic [3:0] page;
    logic two;
    logic [15:0] mask;
    logic [3:0] tag;
  } stage_op_t;

  logic [4:0] grant;
  logic late_stall;
  logic [NUM_PIPES-1:0] pipe_pop;
  logic host_pop;

  // set clearing after reset
  logic init_done_q;
  logic [7:0] init_set_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done_q <= 1'b0;
      init_set_q <= '0;
    end else if (!init_done_q) begin
      init_set_q <= init_set_q + 8'd1;
      init_done_q <= init_set_q == 8'hff;
    end
  end

  assign init_done = init_done_q;

  // pipe slots
  logic [NUM_PIPES-1:0] pipe_push;
  logic [NUM_PIPES-1:0] pipe_waiting;
  pipe_slot_t pipe_head [NUM_PIPES];

  for (genvar pipe = 0; pipe < NUM_PIPES; pipe++) begin : g_pipe_slot
    pipe_slot_t incoming;
    pipe_slot_t entries [PIPE_SLOT_DEPTH];
    logic write_q;
    logic read_q;
    logic [1:0] count_q;

    assign pipe_push[pipe] = lookup[pipe].valid && (lookup[pipe].bank == BANK_INDEX);
    assign incoming.key = lookup[pipe].key;
    assign incoming.page = lookup[pipe].page;
    assign incoming.two = lookup[pipe].two;
    assign incoming.entry = lookup[pipe].entry;
    assign incoming.piece = lookup[pipe].piece;

    for (genvar entry = 0; entry < PIPE_SLOT_DEPTH; entry++) begin : g_entry
      logic entry_clk;
      pipe_slot_t entry_q;

      odp_icg u_gate (
        .clk     (clk),
        .en      (rst | (pipe_push[pipe] & (write_q == 1'(entry)))),
        .test_en (test_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (rst) begin
          entry_q <= '0;
        end else begin
          entry_q <= incoming;
        end
      end

      assign entries[entry] = entry_q;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_q <= 1'b0;
        read_q <= 1'b0;
        count_q <= '0;
      end else begin
        if (pipe_push[pipe]) begin
          write_q <= !write_q;
        end
        if (pipe_pop[pipe]) begin
          read_q <= !read_q;
        end
        count_q <= count_q + 2'(pipe_push[pipe]) - 2'(pipe_pop[pipe]);
      end
    end

    assign pipe_head[pipe] = entries[read_q];
    assign pipe_waiting[pipe] = count_q != '0;
  end

  // host slots
  logic host_push;
  logic host_waiting;
  host_slot_t host_incoming;
  host_slot_t host_entries [HOST_SLOT_DEPTH];
  host_slot_t host_head;
  logic [1:0] host_write_q;
  logic [1:0] host_read_q;
  logic [2:0] host_count_q;

  assign host_push = hostop.valid && (hostop.bank == BANK_INDEX);
  assign host_incoming.fill = hostop.op == OP_FILL;
  assign host_incoming.ready = hostop.op == OP_READY;
  assign host_incoming.inval = hostop.op == OP_INVAL;
  assign host_incoming.mark = hostop.op == OP_MARK;
  assign host_incoming.key = hostop.key;
  assign host_incoming.mask = hostop.mask;
  assign host_incoming.tag = hostop.tag;

  for (genvar entry = 0; entry < HOST_SLOT_DEPTH; entry++) begin : g_host_slot
    logic entry_clk;
    host_slot_t entry_q;

    odp_icg u_gate (
      .clk     (clk),
      .en      (rst | (host_push & (host_write_q == 2'(entry)))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_q <= '0;
      end else begin
        entry_q <= host_incoming;
      end
    end

    assign host_entries[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_write_q <= '0;
      host_read_q <= '0;
      host_count_q <= '0;
    end else begin
      if (host_push) begin
        host_write_q <= host_write_q + 2'd1;
      end
      if (host_pop) begin
        host_read_q <= host_read_q + 2'd1;
      end
      host_count_q <= host_count_q + 3'(host_push) - 3'(host_pop);
    end
  end

  assign host_head = host_entries[host_read_q];
  assign host_waiting = host_count_q != '0;

  // compare stage state
  logic c_lookup_q;
  logic c_host_q;
  stage_op_t c_op_q;

  // chain room: an op is granted only if its notice or record will find a free entry.
  // Nothing is granted behind a host op, so only a lookup in C can still push a notice.
  // A dirty record comes only from an op that writes back, and that blocks the grant in
  // its own cycle, so the record FIFO needs just one free entry.
  logic [1:0] note_own_count_q;
  logic [1:0] dirty_own_count_q;
  logic c_may_note;
  logic c_may_dirty;
  logic note_room;
  logic dirty_room;

  assign c_may_note = c_lookup_q | (c_host_q & (c_op_q.fill | c_op_q.inval));
  assign c_may_dirty = c_lookup_q | (c_host_q & c_op_q.mark);
  assign note_room = (note_own_count_q == 2'd0) | ((note_own_count_q == 2'd1) & !c_lookup_q);
  assign dirty_room = dirty_own_count_q != 2'd2;

  // miss credits
  logic [1:0] credit_q;

  // requests; a host op in C always writes, so it blocks the grant early
  logic open;
  logic pipe_open;
  logic host_needs_note;
  logic host_needs_dirty;
  logic [4:0] request;

  assign open = init_done_q & !c_host_q;
  assign pipe_open = open & (credit_q != '0) & note_room & dirty_room;
  assign host_needs_note = host_head.fill | host_head.inval;
  assign host_needs_dirty = host_head.mark;
  assign request[3:0] = pipe_waiting & {NUM_PIPES{pipe_open}};
  assign request[4] = host_waiting & open & (note_room | !host_needs_note) & (dirty_room | !host_needs_dirty);

  // arbiter; only a lookup in C that turns out to write back cancels its grant
  logic take;
  logic [9:0] levels_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      levels_q <= 10'h255;
    end else begin
      levels_q <= levels;
    end
  end

  odp_bank_arb u_arb (
    .clk     (clk),
    .rst     (rst),
    .request (request),
    .levels  (levels_q),
    .advance (take),
    .grant   (grant)
  );

  assign take = (grant != '0) & !late_stall;
  assign pipe_pop = grant[3:0] & {NUM_PIPES{!late_stall}};
  assign host_pop = grant[4] & !late_stall;

  // granted op
  pipe_slot_t granted_lookup;
  stage_op_t granted;

  always_comb begin
    granted_lookup = '0;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      granted_lookup = granted_lookup | (pipe_head[pipe] & {$bits(pipe_slot_t){grant[pipe]}});
    end
  end

  always_comb begin
    granted.fill = grant[4] & host_head.fill;
    granted.ready = grant[4] & host_head.ready;
    granted.inval = grant[4] & host_head.inval;
    granted.mark = grant[4] & host_head.mark;
    granted.pipe = {grant[2] | grant[3], grant[1] | grant[3]};
    granted.entry = granted_lookup.entry;
    granted.piece = granted_lookup.piece;
    granted.key = granted_lookup.key | (host_head.key & {KEY_BITS{grant[4]}});
    granted.page = granted_lookup.page;
    granted.two = granted_lookup.two;
    granted.mask = host_head.mask & {16{grant[4]}};
    granted.tag = host_head.tag & {4{grant[4]}};
  end

  // C register; the payload may load with a grant that a late stall then cancels,
  // which is harmless because the cancelled op stays in its slot
  logic c_op_clk;

  odp_icg u_c_gate (
    .clk     (clk),
    .en      (rst | (grant != '0)),
    .test_en (test_en),
    .gclk    (c_op_clk)
  );

  always_ff @(posedge c_op_clk) begin
    if (rst) begin
      c_op_q <= '0;
    end else begin
      c_op_q <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_lookup_q <= 1'b0;
      c_host_q <= 1'b0;
    end else begin
      c_lookup_q <= take & (grant[3:0] != '0);
      c_host_q <= take & grant[4];
    end
  end

  // SRAM
  logic [127:0] sram_rdata;
  logic [127:0] sram_wdata;
  logic [7:0] sram_address;
  logic sram_write;
  logic sram_enable;
  logic early_write;
  logic [7:0] c_set;
  logic [7:0] write_set;
  logic [7:0] early_address;

  assign c_set = set_of(c_op_q.key, BANK_BITS);
  assign early_write = !init_done_q | c_host_q;
  assign write_set = init_done_q ? c_set : init_set_q;
  assign early_address = early_write ? write_set : set_of(granted.key, BANK_BITS);
  assign sram_address = late_stall ? c_set : early_address;
  assign sram_write = early_write | late_stall;
  // A lookup in C enables the SRAM whether it writes back or not, which keeps the late
  // stall off the enable pin; the extra read of an idle cycle is never used.
  assign sram_enable = early_write | c_lookup_q | (grant != '0);

  odp_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // page masks of a lookup; these settle long before the read data
  logic [15:0] first;
  logic [15:0] second;
  logic [15:0] op_mask;

  assign first = 16'd1 << c_op_q.page;
  assign second = (first << 1) & {16{c_op_q.two}};
  assign op_mask = c_op_q.mask | ((first | second) & {16{c_lookup_q}});

  // tag compare on both ways, and what the lookup would do in each
  logic [TAG_FIELD_BITS-1:0] op_tag;
  logic [1:0] way_valid;
  logic [TAG_FIELD_BITS-1:0] way_tag [2];
  logic [15:0] way_dirty [2];
  logic [15:0] way_present [2];
  logic [1:0] hit;
  logic [1:0] first_absent;
  logic [1:0] second_absent;
  logic [1:0] dirties;
  logic line_hit;
  logic [1:0] line_absent;
  logic [15:0] line_dirty;

  assign op_tag = tag_of(c_op_q.key, BANK_BITS);

  for (genvar way = 0; way < 2; way++) begin : g_way
    assign way_valid[way] = sram_rdata[64*way + 63];
    assign way_tag[way] = sram_rdata[64*way + 32 +: TAG_FIELD_BITS];
    assign way_dirty[way] = sram_rdata[64*way + 16 +: 16];
    assign way_present[way] = sram_rdata[64*way +: 16];

    assign hit[way] = way_valid[way] & (way_tag[way] == op_tag);
    assign first_absent[way] = (first & ~way_present[way]) != '0;
    assign second_absent[way] = (second & ~way_present[way]) != '0;
    assign dirties[way] = !first_absent[way] & !second_absent[way] & ((op_mask & ~way_dirty[way]) != '0);
  end

  // way 0 wins if both ways ever held the line
  assign line_hit = hit[0] | hit[1];
  assign line_absent = hit[0] ? {second_absent[0], first_absent[0]} : {second_absent[1], first_absent[1]};
  assign line_dirty = hit[0] ? way_dirty[0] : way_dirty[1];
  assign late_stall = c_lookup_q & (hit[0] ? dirties[0] : (hit[1] & dirties[1]));

  // merge. Each way is prepared twice from the read data, as it becomes if the op matches
  // it and as it becomes if no way matches, and the hits only pick one at the end. A FILL
  // with no match takes an invalid way, else the victim.
  logic victim_q;
  logic [1:0] free_way;
  logic no_change;
  logic evict;
  logic [63:0] way_now [2];
  logic [63:0] way_matched [2];
  logic [63:0] way_unmatched [2];
  logic [63:0] install;

  assign free_way[0] = !way_valid[0] | (way_valid[1] & !victim_q);
  assign free_way[1] = !free_way[0];
  assign no_change = !(c_op_q.fill | c_op_q.ready | c_op_q.inval | c_op_q.mark | c_lookup_q);
  assign install = {1'b1, op_tag, 16'h0000, c_op_q.mask};
  assign evict = c_host_q & c_op_q.fill & !line_hit & way_valid[0] & way_valid[1];

  for (genvar way = 0; way < 2; way++) begin : g_merge
    logic [15:0] kept_dirty;
    logic [15:0] marked_dirty;
    logic [15:0] readied;
    logic [15:0] cleared_present;
    logic [15:0] cleared_dirty;

    // the SRAM is written with zeros until init is done
    assign way_now[way] = sram_rdata[64*way +: 64] & {64{init_done_q}};

    assign kept_dirty = way_dirty[way] & c_op_q.mask;
    assign marked_dirty = way_dirty[way] | (op_mask & way_present[way]);
    assign readied = way_present[way] | c_op_q.mask;
    assign cleared_present = way_present[way] & ~c_op_q.mask;
    assign cleared_dirty = way_dirty[way] & ~c_op_q.mask;

    assign way_matched[way] = ({1'b1, op_tag, kept_dirty, c_op_q.mask} & {64{c_op_q.fill}})
                            | ({way_now[way][63:16], readied} & {64{c_op_q.ready}})
                            | ({way_now[way][63:32], cleared_dirty, cleared_present} & {64{c_op_q.inval}})
                            | ({way_now[way][63:32], marked_dirty, way_present[way]} & {64{c_op_q.mark | c_lookup_q}})
                            | (way_now[way] & {64{no_change}});
    assign way_unmatched[way] = (c_op_q.fill & free_way[way]) ? install : way_now[way];
  end

  assign sram_wdata[63:0] = hit[0] ? way_matched[0] : (hit[1] ? way_now[0] : way_unmatched[0]);
  assign sram_wdata[127:64] = hit[0] ? way_now[1] : (hit[1] ? way_matched[1] : way_unmatched[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_q <= 1'b0;
    end else if (evict) begin
      victim_q <= !victim_q;
    end
  end

  // miss credits: a lookup that hits hands its credit back, a miss passes it on with the notice
  logic credit_return;

  assign credit_return = c_lookup_q & line_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_q + 2'(miss_credit) + 2'(credit_return) - 2'(pipe_pop != '0);
    end
  end

  // responses
  odp_bankrsp_t rsp_q;
  logic [3:0] slot_free_q;
  logic host_free_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_q <= '0;
      slot_free_q <= '0;
      host_free_q <= 1'b0;
    end else begin
      rsp_q.valid <= c_lookup_q;
      rsp_q.pipe <= c_op_q.pipe;
      rsp_q.entry <= c_op_q.entry;
      rsp_q.piece <= c_op_q.piece;
      rsp_q.miss <= c_lookup_q & !line_hit;
      rsp_q.absent <= line_absent & {2{c_lookup_q & line_hit}};
      slot_free_q <= pipe_pop;
      host_free_q <= host_pop;
    end
  end

  assign rsp = rsp_q;
  assign slot_free = slot_free_q;
  assign host_free = host_free_q;

  // own notice
  odp_note_t own_note;
  logic note_push;

  assign note_push = (c_lookup_q & !line_hit) | (c_host_q & (c_op_q.fill | c_op_q.inval));
  assign own_note.kind = c_lookup_q ? NOTE_MISS : (c_op_q.fill ? NOTE_FILLED : NOTE_INVALIDATED);
  assign own_note.key = c_op_q.key;
  assign own_note.mask = op_mask;
  assign own_note.id = {c_op_q.pipe, c_op_q.entry, c_op_q.piece};
  assign own_note.tag = c_op_q.tag;

  // own dirty record
  odp_dirty_t own_dirty;
  logic dirty_push;

  assign dirty_push = late_stall | (c_host_q & c_op_q.mark & (c_op_q.mask != '0));
  assign own_dirty.key = c_op_q.key;
  assign own_dirty.mask = c_op_q.mark ? c_op_q.mask : (op_mask & ~line_dirty);

  // notice hop. The entry under the own write pointer is free whenever the op in C may
  // push (grant rule above), so we write it for every such op and move the pointer only
  // on a real notice; this keeps the read data away from the clock gate enables.
  odp_note_t note_own [CHAIN_DEPTH];
  odp_note_t note_up [CHAIN_DEPTH];
  logic note_own_write_q;
  logic note_own_read_q;
  logic note_up_write_q;
  logic note_up_read_q;
  logic [1:0] note_up_count_q;
  logic note_up_push;
  logic note_from_up;
  logic note_move;
  logic note_own_pop;
  logic note_up_pop;
  odp_note_t note_out_q;
  logic note_out_valid_q;
  logic note_last_up_q;

  assign note_in_ready = note_up_count_q != 2'd2;
  assign note_up_push = note_in_valid & note_in_ready;
  assign note_from_up = (note_up_count_q != '0) & ((note_own_count_q == '0) | !note_last_up_q);
  assign note_move = (!note_out_valid_q | note_out_ready) & ((note_own_count_q != '0) | (note_up_count_q != '0));
  assign note_own_pop = note_move & !note_from_up;
  assign note_up_pop = note_move & note_from_up;

  for (genvar entry = 0; entry < CHAIN_DEPTH; entry++) begin : g_note_entry
    logic own_clk;
    logic up_clk;
    odp_note_t own_q;
    odp_note_t up_q;

    odp_icg u_own_gate (
      .clk     (clk),
      .en      (rst | (c_may_note & (note_own_write_q == 1'(entry)))),
      .test_en (test_en),
      .gclk    (own_clk)
    );

    odp_icg u_up_gate (
      .clk     (clk),
      .en      (rst | (note_up_push & (note_up_write_q == 1'(entry)))),
      .test_en (test_en),
      .gclk    (up_clk)
    );

    always_ff @(posedge own_clk) begin
      if (rst) begin
        own_q <= '0;
      end else begin
        own_q <= own_note;
      end
    end

    always_ff @(posedge up_clk) begin
      if (rst) begin
        up_q <= '0;
      end else begin
        up_q <= note_in;
      end
    end

    assign note_own[entry] = own_q;
    assign note_up[entry] = up_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      note_own_write_q <= 1'b0;
      note_own_read_q <= 1'b0;
      note_own_count_q <= '0;
      note_up_write_q <= 1'b0;
      note_up_read_q <= 1'b0;
      note_up_count_q <= '0;
    end else begin
      if (note_push) begin
        note_own_write_q <= !note_own_write_q;
      end
      if (note_own_pop) begin
        note_own_read_q <= !note_own_read_q;
      end
      if (note_up_push) begin
        note_up_write_q <= !note_up_write_q;
      end
      if (note_up_pop) begin
        note_up_read_q <= !note_up_read_q;
      end
      note_own_count_q <= note_own_count_q + 2'(note_push) - 2'(note_own_pop);
      note_up_count_q <= note_up_count_q + 2'(note_up_push) - 2'(note_up_pop);
    end
  end

  logic note_out_clk;

  odp_icg u_note_out_gate (
    .clk     (clk),
    .en      (rst | note_move),
    .test_en (test_en),
    .gclk    (note_out_clk)
  );

  always_ff @(posedge note_out_clk) begin
    if (rst) begin
      note_out_q <= '0;
    end else begin
      note_out_q <= note_from_up ? note_up[note_up_read_q] : note_own[note_own_read_q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      note_out_valid_q <= 1'b0;
      note_last_up_q <= 1'b0;
    end else if (note_move) begin
      note_out_valid_q <= 1'b1;
      note_last_up_q <= note_from_up;
    end else if (note_out_ready) begin
      note_out_valid_q <= 1'b0;
    end
  end

  assign note_out = note_out_q;
  assign note_out_valid = note_out_valid_q;

  // dirty hop, built as the notice hop
  odp_dirty_t dirty_own [CHAIN_DEPTH];
  odp_dirty_t dirty_up [CHAIN_DEPTH];
  logic dirty_own_write_q;
  logic dirty_own_read_q;
  logic dirty_up_write_q;
  logic dirty_up_read_q;
  logic [1:0] dirty_up_count_q;
  logic dirty_up_push;
  logic dirty_from_up;
  logic dirty_move;
  logic dirty_own_pop;
  logic dirty_up_pop;
  odp_dirty_t dirty_out_q;
  logic dirty_out_valid_q;
  logic dirty_last_up_q;

  // fence markers. A MARK with an empty mask is an invalidation's fence, and its marker
  // must reach the dirty log behind every record that entered the chain before it. We send
  // it west to the first hop, one hop per cycle, and let it in there as an upstream record,
  // so on its way east it can meet older records only in a hop's own queue, which that hop
  // sees. The first hop keeps the markers that wait for its upstream queue.
  localparam bit WEST_END = BANK_ID == 0;

  logic [3:0] own_fence;
  logic [3:0] fence_q;
  logic [3:0] fence_pick;
  logic [3:0] fence_taken;
  logic [1:0] fence_slot;
  odp_dirty_t up_record;
  logic up_valid;

  assign own_fence = (c_host_q & c_op_q.mark & (c_op_q.mask == '0)) ? 4'(1 << c_op_q.key[1:0]) : '0;
  assign fence_pick = fence_q & (~fence_q + 4'd1);
  assign fence_slot = {fence_pick[3] | fence_pick[2], fence_pick[3] | fence_pick[1]};
  assign fence_taken = WEST_END & dirty_up_push ? fence_pick : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fence_q <= '0;
    end else if (WEST_END) begin
      fence_q <= (fence_q & ~fence_taken) | fence_from_east | own_fence;
    end else begin
      fence_q <= fence_from_east | own_fence;
    end
  end

  assign fence_to_west = WEST_END ? '0 : fence_q;
  assign up_valid = WEST_END ? fence_q != '0 : dirty_in_valid;
  assign up_record.key = WEST_END ? KEY_BITS'(fence_slot) : dirty_in.key;
  assign up_record.mask = WEST_END ? '0 : dirty_in.mask;

  assign dirty_in_ready = dirty_up_count_q != 2'd2;
  assign dirty_up_push = up_valid & dirty_in_ready;

  // An upstream marker waits for the own records queued when it arrives, and for the host
  // ops queued then, counting every own record made until those ops are done, because a MARK
  // among them owes a record older than the marker. Later records may go either side of it.
  logic [1:0] dirty_own_next;
  logic [1:0] up_ahead [CHAIN_DEPTH];
  logic [2:0] up_host [CHAIN_DEPTH];
  logic up_head_free;

  assign dirty_own_next = dirty_own_count_q + 2'(dirty_push) - 2'(dirty_own_pop);
  assign up_head_free = (dirty_up_count_q != '0) & (up_ahead[dirty_up_read_q] == '0) & (up_host[dirty_up_read_q] == '0);
  assign dirty_from_up = up_head_free & ((dirty_own_count_q == '0) | !dirty_last_up_q);
  assign dirty_move = (!dirty_out_valid_q | dirty_out_ready) & ((dirty_own_count_q != '0) | up_head_free);
  assign dirty_own_pop = dirty_move & !dirty_from_up;
  assign dirty_up_pop = dirty_move & dirty_from_up;

  for (genvar entry = 0; entry < CHAIN_DEPTH; entry++) begin : g_dirty_entry
    logic own_clk;
    logic up_clk;
    odp_dirty_t own_q;
    odp_dirty_t up_q;

    odp_icg u_own_gate (
      .clk     (clk),
      .en      (rst | (c_may_dirty & (dirty_own_write_q == 1'(entry)))),
      .test_en (test_en),
      .gclk    (own_clk)
    );

    odp_icg u_up_gate (
      .clk     (clk),
      .en      (rst | (dirty_up_push & (dirty_up_write_q == 1'(entry)))),
      .test_en (test_en),
      .gclk    (up_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        up_ahead[entry] <= '0;
        up_host[entry] <= '0;
      end else if (dirty_up_push & (dirty_up_write_q == 1'(entry))) begin
        up_ahead[entry] <= up_record.mask == '0 ? dirty_own_next : '0;
        up_host[entry] <= up_record.mask == '0 ? host_count_q : '0;
      end else if (up_host[entry] != '0) begin
        up_ahead[entry] <= dirty_own_next;
        up_host[entry] <= up_host[entry] - 3'(c_host_q);
      end else if (dirty_own_pop & (up_ahead[entry] != '0)) begin
        up_ahead[entry] <= up_ahead[entry] - 2'd1;
      end
    end

    always_ff @(posedge own_clk) begin
      if (rst) begin
        own_q <= '0;
      end else begin
        own_q <= own_dirty;
      end
    end

    always_ff @(posedge up_clk) begin
      if (rst) begin
        up_q <= '0;
      end else begin
        up_q <= up_record;
      end
    end

    assign dirty_own[entry] = own_q;
    assign dirty_up[entry] = up_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dirty_own_write_q <= 1'b0;
      dirty_own_read_q <= 1'b0;
      dirty_own_count_q <= '0;
      dirty_up_write_q <= 1'b0;
      dirty_up_read_q <= 1'b0;
      dirty_up_count_q <= '0;
    end else begin
      if (dirty_push) begin
        dirty_own_write_q <= !dirty_own_write_q;
      end
      if (dirty_own_pop) begin
        dirty_own_read_q <= !dirty_own_read_q;
      end
      if (dirty_up_push) begin
        dirty_up_write_q <= !dirty_up_write_q;
      end
      if (dirty_up_pop) begin
        dirty_up_read_q <= !dirty_up_read_q;
      end
      dirty_own_count_q <= dirty_own_count_q + 2'(dirty_push) - 2'(dirty_own_pop);
      dirty_up_count_q <= dirty_up_count_q + 2'(dirty_up_push) - 2'(dirty_up_pop);
    end
  end

  logic dirty_out_clk;

  odp_icg u_dirty_out_gate (
    .clk     (clk),
    .en      (rst | dirty_move),
    .test_en (test_en),
    .gclk    (dirty_out_clk)
  );

  always_ff @(posedge dirty_out_clk) begin
    if (rst) begin
      dirty_out_q <= '0;
    end else begin
      dirty_out_q <= dirty_from_up ? dirty_up[dirty_up_read_q] : dirty_own[dirty_own_read_q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dirty_out_valid_q <= 1'b0;
      dirty_last_up_q <= 1'b0;
    end else if (dirty_move) begin
      dirty_out_valid_q <= 1'b1;
      dirty_last_up_q <= dirty_from_up;
    end else if (dirty_out_ready) begin
      dirty_out_valid_q <= 1'b0;
    end
  end

  assign dirty_out = dirty_out_q;
  assign dirty_out_valid = dirty_out_valid_q;

endmodule

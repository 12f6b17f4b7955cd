// Park unit: 16 tickets for parked placements, their page CAM, release order and held filter
//
// odp_miss opens a ticket with the placement's descriptor and absent pages, and its wait-for set
// is the overlap vector of the query that preceded the open. Page events clear or set absent bits
// by line key and page index. The oldest open ticket with no absent page, its payload stored and
// no older ticket on its pages is released. It sends one mark per line to odp_miss, replays from
// odp_park_store, and at the end frees its segments, held counts and wait-for bits.
module odp_park
  import odp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         run,
  input  logic         test_en,

  // parked payload halves from odp_park_intake
  input  logic         pk_half_valid,
  input  logic         pk_half_last,
  input  logic [3:0]   pk_half_tid,
  input  logic [127:0] pk_half_data,

  // replay
  output logic         rp_tvalid,
  input  logic         rp_tready,
  output logic [255:0] rp_tdata,
  output logic [31:0]  rp_tkeep,
  output logic         rp_tlast,
  output logic [3:0]   rp_tid,
  output logic [95:0]  rp_tuser,

  // status to odp_miss
  output logic         tk_free,
  output logic [3:0]   tk_next,
  output logic [6:0]   seg_free,
  output logic [15:0]  busy,
  output logic [63:0]  held,

  // requests from odp_miss
  input  logic         open_valid,
  input  logic [3:0]   open_ticket,
  input  logic [95:0]  open_desc,
  input  logic [1:0]   open_absent,
  input  logic         query_valid,
  input  logic [95:0]  query_desc,
  output logic         query_overlap,
  input  logic         event_valid,
  input  logic         event_inval,
  input  logic [39:0]  event_key,
  input  logic [15:0]  event_mask,
  output logic [15:0]  event_covered,

  // marks to odp_miss
  output logic         mark_valid,
  output logic [39:0]  mark_key,
  output logic [15:0]  mark_mask,
  input  logic         mark_ready,

  output logic         replayed
);

  // Local copies of rst, a cycle behind, for the ticket logic and for the store, so that each
  // reset tree starts beside its own flops. run stays low for many cycles after a reset, so the
  // extra cycle is never seen at the ports.
  (* keep *) logic reset_q;
  (* keep *) logic store_reset_q;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst;
    store_reset_q <= rst;
  end

  typedef enum logic [1:0] {
    TICKET_FREE,
    TICKET_OPEN,
    TICKET_MARKING,
    TICKET_REPLAY
  } ticket_state_t;

  typedef enum logic [1:0] {
    MARK_IDLE,
    MARK_LOAD,
    MARK_SEND,
    MARK_DONE
  } mark_phase_t;

  typedef struct packed {
    odp_desc_t desc;
    logic two;
    logic [15:0] first_page;
  } ticket_desc_t;

  // what the first compare cycle of a query or event registers for one ticket: its line and its
  // neighbour line against the request's line in 16-bit halves, and page and region conditions
  typedef struct packed {
    logic [1:0] line;
    logic [1:0] neighbour;
    logic [1:0] pages;
  } line_match_t;

  // b == a + 1 without a carry chain: bit 0 differs, and above it a bit is equal exactly when
  // a is 1 or b is 0 in the bit below. The test comes in 16-bit halves, like the line compares,
  // and holds when both do.
  function automatic logic [1:0] follows(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] same;
    logic [30:0] carry;
    same = ~(a ^ b);
    carry = b[30:0] | ~a[30:0];
    follows = {same[31:16] == carry[30:15], !same[0] & (same[15:1] == carry[14:0])};
  endfunction

  // The line next to a line, x + 1 or x - 1, is x with its lowest `step + 1` bits inverted, where
  // step counts the trailing ones (for + 1) or zeros (for - 1) of x. A ticket keeps step, so that
  // its neighbour line comes from flops through an XOR and no adder sits on a compare path.
  function automatic logic [5:0] run_length(input logic [31:0] x);
    logic [3:0] group_full;
    logic [2:0] group_run [4];
    run_length = 6'd32;
    for (int g = 0; g < 4; g++) begin
      group_full[g] = &x[8*g +: 8];
      group_run[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (!x[8*g+b]) begin
          group_run[g] = 3'(b);
        end
      end
    end
    for (int g = 3; g >= 0; g--) begin
      if (!group_full[g]) begin
        run_length = {1'b0, 2'(g), group_run[g]};
      end
    end
  endfunction

  function automatic logic [31:0] step_mask(input logic [5:0] step);
    for (int i = 0; i < 32; i++) begin
      step_mask[i] = 6'(i) <= step;
    end
  endfunction

  // the bits that x + 1 inverts, each the AND of the bits below it, so no carry chain is built
  function automatic logic [31:0] carry_mask(input logic [31:0] x);
    for (int i = 0; i < 32; i++) begin
      carry_mask[i] = (x & ((32'd1 << i) - 32'd1)) == ((32'd1 << i) - 32'd1);
    end
  endfunction

  function automatic logic [1:0] halves_equal(input logic [31:0] a, input logic [31:0] b);
    halves_equal = {a[31:16] == b[31:16], a[15:0] == b[15:0]};
  endfunction

  // Page conditions of a ticket (first page index i, second page when two) against a placement q
  // (first page index j, second page when q_two), when the two first pages share a line and when
  // the ticket's neighbour line is q's first line.
  function automatic logic meets_same_line(input logic [3:0] i, input logic two, input logic [3:0] j,
                                           input logic q_two);
    meets_same_line = (i == j) | (q_two & (j != 4'd15) & (i == j + 4'd1))
                      | (two & (i != 4'd15) & (i + 4'd1 == j));
  endfunction

  function automatic logic meets_across(input logic [3:0] i, input logic two, input logic [3:0] j,
                                        input logic q_two);
    meets_across = (q_two & (j == 4'd15) & (i == 4'd0)) | (two & (i == 4'd15) & (j == 4'd0));
  endfunction

  function automatic line_match_t query_match(input logic [7:0] region, input logic [35:0] vpn, input logic two,
                                              input logic [1:0] neighbour, input logic [7:0] q_region,
                                              input logic [35:0] q_vpn, input logic q_two);
    logic same_region;
    same_region = region == q_region;
    query_match.line = halves_equal(vpn[35:4], q_vpn[35:4]);
    query_match.neighbour = neighbour;
    query_match.pages[0] = same_region & meets_same_line(vpn[3:0], two, q_vpn[3:0], q_two);
    query_match.pages[1] = same_region & meets_across(vpn[3:0], two, q_vpn[3:0], q_two);
  endfunction

  // pages[1:0] are the ticket's pages under the mask. The neighbour field holds the compare of the
  // second page's line, the neighbour line when the first page is index 15 and the first line
  // otherwise.
  function automatic line_match_t event_match(input ticket_desc_t ticket, input logic [1:0] neighbour,
                                              input logic [KEY_BITS-1:0] key, input logic [15:0] mask);
    logic same_region;
    same_region = ticket.desc.region == key[39:32];
    event_match.line = halves_equal(ticket.desc.vpn[35:4], key[31:0]);
    event_match.neighbour = ticket.first_page[15] ? neighbour : event_match.line;
    event_match.pages[0] = same_region & ((ticket.first_page & mask) != '0);
    event_match.pages[1] = same_region & ticket.two & (({ticket.first_page[14:0], ticket.first_page[15]} & mask) != '0);
  endfunction

  // ticket table
  ticket_state_t state_q [TICKETS];
  ticket_desc_t ticket_q [TICKETS];
  logic [5:0] step_q [TICKETS];
  logic [1:0] absent_q [TICKETS];
  logic [TICKETS-1:0] wait_for_q [TICKETS];
  logic [TICKETS-1:0] older_q [TICKETS];
  logic [TICKETS-1:0] in_use;
  logic [TICKETS-1:0] awaiting;
  logic [TICKETS-1:0] stored;
  logic [TICKETS-1:0] opening;
  logic [TICKETS-1:0] finishing;
  logic [TICKETS-1:0] releasing;
  logic [TICKETS-1:0] starting;
  odp_desc_t open_fields;
  ticket_desc_t opened;
  logic opened_up;

  assign open_fields = open_desc;
  assign opened.desc = open_fields;
  assign opened.two = two_pages(open_fields);
  assign opened.first_page = 16'd1 << open_fields.vpn[3:0];
  assign opened_up = open_fields.vpn[3:0] == 4'd15;

  // An open takes two steps. The descriptor, state and wait-for set are written at the open. The
  // ticket's neighbour line (the line after its first page's when that page is index 15, the line
  // before it otherwise), its absent bits, its age and its held counts follow a cycle later from
  // the pending registers, so that no adder sits behind the open's inputs. Meanwhile compares take
  // the pending step, and held shows the pending hashes.
  logic [TICKETS-1:0] pending_select_q;
  logic [5:0] pending_step_q;
  logic [5:0] step_now [TICKETS];
  logic [5:0] opened_step;
  logic [1:0] pending_absent_q;
  logic [7:0] pending_low0_q;
  logic [7:0] pending_high0_q;
  logic [7:0] pending_low1_q;
  logic [7:0] pending_high1_q;
  logic [PAGE_KEY_BITS-1:0] opened_page0;
  logic [5:0] opened_hash0;
  logic [5:0] opened_hash1;
  logic [31:0] opened_next_line;

  // The second page is the next index, or index 0 of the following line after index 15. The held
  // indexes are kept as two one-hot groups of eight, high group zero without an open, so that held
  // takes a pending page through one AND-OR.
  assign opened_step = run_length(opened_up ? open_fields.vpn[35:4] : ~open_fields.vpn[35:4]);
  assign opened_page0 = page_key(open_fields.region, open_fields.vpn);
  assign opened_next_line = open_fields.vpn[35:4] ^ carry_mask(open_fields.vpn[35:4]);
  assign opened_hash0 = held_index(opened_page0);
  assign opened_hash1 = opened_up ? held_index({open_fields.region, opened_next_line, 4'd0})
                                  : held_index({open_fields.region, open_fields.vpn[35:4], open_fields.vpn[3:0] + 4'd1});

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pending_select_q <= '0;
      pending_step_q <= '0;
      pending_absent_q <= '0;
      pending_low0_q <= '0;
      pending_high0_q <= '0;
      pending_low1_q <= '0;
      pending_high1_q <= '0;
    end else begin
      pending_select_q <= opening;
      pending_low0_q <= 8'd1 << opened_hash0[2:0];
      pending_high0_q <= open_valid ? 8'd1 << opened_hash0[5:3] : 8'd0;
      pending_low1_q <= 8'd1 << opened_hash1[2:0];
      pending_high1_q <= (open_valid & opened.two) ? 8'd1 << opened_hash1[5:3] : 8'd0;
      if (open_valid) begin
        pending_step_q <= opened_step;
        // a page the placement does not cover is never waited for
        pending_absent_q <= open_absent & {opened.two, 1'b1};
      end
    end
  end

  // The query and the page events take two cycles, and each answers in the cycle after its
  // request. The first cycle compares the request with every ticket and registers a match per
  // ticket. The second combines the registered halves, drives the answer from those flops and
  // updates absent bits. The ticket opened in the request's cycle is compared with the open's
  // inputs, its neighbour line by the carry-free test.

  // query, first cycle
  odp_desc_t queried;
  logic queried_two;
  line_match_t query_opened;
  line_match_t query_match_q [TICKETS];
  logic query_answer_q;
  logic [TICKETS-1:0] query_live_q;
  logic [1:0] query_opened_up;
  logic [1:0] query_opened_down;

  assign queried = query_desc;
  assign queried_two = two_pages(queried);
  assign query_opened_up = follows(open_fields.vpn[35:4], queried.vpn[35:4]);
  assign query_opened_down = follows(queried.vpn[35:4], open_fields.vpn[35:4]);

  // the neighbour of the opened ticket is the line after it or before it, as the page conditions
  // of pages[1] say
  always_comb begin
    logic same_region;
    logic [3:0] i;
    logic [3:0] j;
    same_region = open_fields.region == queried.region;
    i = open_fields.vpn[3:0];
    j = queried.vpn[3:0];
    query_opened.line = halves_equal(open_fields.vpn[35:4], queried.vpn[35:4]);
    query_opened.neighbour = (i == 4'd15) ? query_opened_up : query_opened_down;
    query_opened.pages[0] = same_region & meets_same_line(i, opened.two, j, queried_two);
    query_opened.pages[1] = same_region & ((opened.two & (i == 4'd15) & (j == 4'd0))
                                           | (queried_two & (j == 4'd15) & (i == 4'd0)));
  end

  for (genvar t = 0; t < TICKETS; t++) begin : g_step
    assign step_now[t] = pending_select_q[t] ? pending_step_q : step_q[t];
  end

  for (genvar t = 0; t < TICKETS; t++) begin : g_query
    logic [1:0] neighbour;

    assign neighbour = halves_equal(ticket_q[t].desc.vpn[35:4] ^ step_mask(step_now[t]), queried.vpn[35:4]);

    always_ff @(posedge clk) begin
      if (reset_q) begin
        query_match_q[t] <= '0;
      end else if (query_valid) begin
        query_match_q[t] <= query_match(ticket_q[t].desc.region, ticket_q[t].desc.vpn, ticket_q[t].two, neighbour,
                                        queried.region, queried.vpn, queried_two);
      end
    end
  end

  // The tickets in use in the answer's cycle, so that the answer needs no state decode. The
  // ticket opened in the query's cycle answers from a single register of its own rather than
  // through every ticket's match register.
  line_match_t query_opened_q;
  logic [TICKETS-1:0] query_opening_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      query_answer_q <= 1'b0;
      query_live_q <= '0;
      query_opened_q <= '0;
      query_opening_q <= '0;
    end else begin
      query_answer_q <= query_valid;
      query_live_q <= in_use & ~finishing;
      query_opened_q <= query_opened;
      query_opening_q <= opening;
    end
  end

  // query, second cycle; the overlap vector is kept for the open that follows
  logic query_opened_meets;
  logic [TICKETS-1:0] query_meets;
  logic [TICKETS-1:0] overlap;
  logic [TICKETS-1:0] overlap_q;

  assign query_opened_meets = ((query_opened_q.line == 2'b11) & query_opened_q.pages[0])
                              | ((query_opened_q.neighbour == 2'b11) & query_opened_q.pages[1]);

  always_comb begin
    for (int t = 0; t < TICKETS; t++) begin
      query_meets[t] = (query_live_q[t] & (((query_match_q[t].line == 2'b11) & query_match_q[t].pages[0])
                                           | ((query_match_q[t].neighbour == 2'b11) & query_match_q[t].pages[1])))
                       | (query_opening_q[t] & query_opened_meets);
    end
  end

  assign overlap = (query_answer_q ? query_meets : overlap_q) & ~finishing;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      overlap_q <= '0;
    end else begin
      overlap_q <= overlap;
    end
  end

  assign query_overlap = overlap != '0;

  // page events, first cycle
  line_match_t event_opened;
  line_match_t event_match_q [TICKETS];
  logic ready_q;
  logic inval_q;
  logic [TICKETS-1:0] event_cover_q;
  line_match_t event_opened_q;
  logic [TICKETS-1:0] event_opening_q;
  logic event_cover_opened_q;
  logic [15:0] event_opened_page_q;
  logic [1:0] event_opened_neighbour;

  // an event needs the neighbour only of a ticket whose second page starts the next line
  assign event_opened_neighbour = follows(open_fields.vpn[35:4], event_key[31:0]);
  assign event_opened = event_match(opened, event_opened_neighbour, event_key, event_mask);

  for (genvar t = 0; t < TICKETS; t++) begin : g_event
    logic [1:0] neighbour;

    assign neighbour = halves_equal(ticket_q[t].desc.vpn[35:4] ^ step_mask(step_now[t]), event_key[31:0]);

    always_ff @(posedge clk) begin
      if (reset_q) begin
        event_match_q[t] <= '0;
      end else if (event_valid) begin
        event_match_q[t] <= event_match(ticket_q[t], neighbour, event_key, event_mask);
      end
    end
  end

  // The ticket opened in the event's cycle is matched from registers of its own, which keeps the
  // open's inputs away from every ticket's match register.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      ready_q <= 1'b0;
      inval_q <= 1'b0;
      event_cover_q <= '0;
      event_opened_q <= '0;
      event_opening_q <= '0;
      event_cover_opened_q <= 1'b0;
      event_opened_page_q <= '0;
    end else begin
      ready_q <= event_valid & !event_inval;
      inval_q <= event_valid & event_inval;
      // the tickets in OPEN in the second cycle of an invalidation, the opened one aside
      event_cover_q <= {TICKETS{event_valid & event_inval}} & awaiting & ~releasing;
      event_opened_q <= event_opened;
      event_opening_q <= {TICKETS{event_valid}} & opening;
      event_cover_opened_q <= event_valid & event_inval & open_valid;
      event_opened_page_q <= opened.first_page;
    end
  end

  // page events, second cycle: an invalidation reaches only tickets still in OPEN
  logic [1:0] event_hit [TICKETS];
  logic [15:0] covered;

  logic [1:0] opened_hit;

  assign opened_hit[0] = (event_opened_q.line == 2'b11) & event_opened_q.pages[0];
  assign opened_hit[1] = (event_opened_q.neighbour == 2'b11) & event_opened_q.pages[1];

  always_comb begin
    covered = '0;
    for (int t = 0; t < TICKETS; t++) begin
      logic [1:0] hit;
      hit[0] = (event_match_q[t].line == 2'b11) & event_match_q[t].pages[0];
      hit[1] = (event_match_q[t].neighbour == 2'b11) & event_match_q[t].pages[1];
      event_hit[t] = event_opening_q[t] ? opened_hit : hit;
      if (event_cover_q[t] & hit[0]) begin
        covered = covered | ticket_q[t].first_page;
      end
      if (event_cover_q[t] & hit[1]) begin
        covered = covered | {ticket_q[t].first_page[14:0], ticket_q[t].first_page[15]};
      end
    end
    if (event_cover_opened_q & opened_hit[0]) begin
      covered = covered | event_opened_page_q;
    end
    if (event_cover_opened_q & opened_hit[1]) begin
      covered = covered | {event_opened_page_q[14:0], event_opened_page_q[15]};
    end
  end

  assign event_covered = covered;

  // Release, oldest first, from eligibility registered a cycle before. It can only be stale in
  // the safe direction, except for absent bits that an invalidation sets, so no ticket is
  // released in the two cycles after an invalidation's second cycle.
  logic [TICKETS-1:0] eligible;
  logic [TICKETS-1:0] eligible_q;
  logic [TICKETS-1:0] oldest;
  logic inval_q2;
  logic release_allowed;
  logic [3:0] oldest_index;
  mark_phase_t mark_phase_q;
  logic [3:0] mark_ticket_q;
  logic [TICKETS-1:0] mark_select_q;

  assign release_allowed = (mark_phase_q == MARK_IDLE) & !inval_q & !inval_q2;

  always_comb begin
    for (int t = 0; t < TICKETS; t++) begin
      eligible[t] = (state_q[t] == TICKET_OPEN) & (absent_q[t] == '0) & stored[t]
                    & (wait_for_q[t] == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      eligible_q <= '0;
      inval_q2 <= 1'b0;
    end else begin
      eligible_q <= eligible & ~releasing;
      inval_q2 <= inval_q;
    end
  end

  always_comb begin
    oldest_index = '0;
    for (int t = 0; t < TICKETS; t++) begin
      oldest[t] = eligible_q[t] & ((eligible_q & older_q[t]) == '0);
      if (oldest[t]) begin
        oldest_index = oldest_index | 4'(t);
      end
    end
  end

  // ticket updates
  logic replay_idle;
  logic finished;
  logic start;
  logic [TICKETS-1:0] replay_select_q;

  for (genvar t = 0; t < TICKETS; t++) begin : g_ticket
    logic desc_clk;
    logic desc_reset_q;
    ticket_desc_t desc_q;
    logic [1:0] absent_base;

    assign in_use[t] = state_q[t] != TICKET_FREE;
    assign awaiting[t] = state_q[t] == TICKET_OPEN;
    assign opening[t] = open_valid & (open_ticket == 4'(t));
    assign finishing[t] = finished & replay_select_q[t];
    assign releasing[t] = release_allowed & oldest[t];
    assign starting[t] = start & mark_select_q[t];

    // The descriptor store resets from a copy of rst a cycle behind, which keeps the wide reset
    // tree off its data inputs. No ticket opens in the cycle after reset, as run is still low.
    // Every ticket keeps its own copy, because the copy also drives its clock gate enable and
    // synthesis would otherwise merge the sixteen into one.
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        desc_reset_q <= 1'b1;
      end else begin
        desc_reset_q <= 1'b0;
      end
    end

    odp_icg u_desc_gate (
      .clk     (clk),
      .en      (desc_reset_q | opening[t]),
      .test_en (test_en),
      .gclk    (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      if (desc_reset_q) begin
        desc_q <= '0;
      end else begin
        desc_q <= opened;
      end
    end

    assign ticket_q[t] = desc_q;

    always_ff @(posedge clk) begin
      if (reset_q) begin
        step_q[t] <= '0;
      end else if (pending_select_q[t]) begin
        step_q[t] <= pending_step_q;
      end
    end

    always_ff @(posedge clk) begin
      if (reset_q) begin
        state_q[t] <= TICKET_FREE;
      end else if (opening[t]) begin
        state_q[t] <= TICKET_OPEN;
      end else if (releasing[t]) begin
        state_q[t] <= TICKET_MARKING;
      end else if (starting[t]) begin
        state_q[t] <= TICKET_REPLAY;
      end else if (finishing[t]) begin
        state_q[t] <= TICKET_FREE;
      end
    end

    // The absent bits arrive from the pending registers. A page event of the open's cycle, now
    // in its second cycle, still applies to them.
    assign absent_base = pending_select_q[t] ? pending_absent_q : absent_q[t];

    always_ff @(posedge clk) begin
      if (reset_q) begin
        absent_q[t] <= '0;
      end else if (ready_q) begin
        absent_q[t] <= absent_base & ~event_hit[t];
      end else if (inval_q & awaiting[t]) begin
        absent_q[t] <= absent_base | event_hit[t];
      end else begin
        absent_q[t] <= absent_base;
      end
    end

    // A new ticket waits for the queried overlap. It is younger than every other ticket from the
    // cycle after the open, which is early enough because it cannot be released before its payload.
    always_ff @(posedge clk) begin
      if (reset_q) begin
        wait_for_q[t] <= '0;
      end else if (opening[t]) begin
        wait_for_q[t] <= overlap & ~(TICKETS'(1) << t);
      end else begin
        wait_for_q[t] <= wait_for_q[t] & ~finishing;
      end
    end
  end

  // Age order: older_q[t] holds the tickets opened before t. One flop per pair of tickets is
  // enough, as the order of i and j is the complement of that of j and i.
  for (genvar i = 0; i < TICKETS; i++) begin : g_age
    for (genvar j = 0; j < TICKETS; j++) begin : g_pair
      if (j > i) begin : g_stored
        logic before_q;

        always_ff @(posedge clk) begin
          if (reset_q) begin
            before_q <= 1'b0;
          end else if (pending_select_q[i]) begin
            before_q <= 1'b1;
          end else if (pending_select_q[j]) begin
            before_q <= 1'b0;
          end
        end

        assign older_q[i][j] = before_q;
        assign older_q[j][i] = !before_q;
      end else if (j == i) begin : g_self
        assign older_q[i][i] = 1'b0;
      end
    end
  end

  // next ticket to open and busy tickets, from the next state
  logic [TICKETS-1:0] free_next;
  logic [TICKETS-1:0] busy_next;
  logic tk_free_q;
  logic [3:0] tk_next_q;
  logic [TICKETS-1:0] busy_q;
  logic [3:0] lowest_free;

  always_comb begin
    for (int t = 0; t < TICKETS; t++) begin
      free_next[t] = ((state_q[t] == TICKET_FREE) & !opening[t]) | finishing[t];
      busy_next[t] = ((state_q[t] == TICKET_MARKING) | (state_q[t] == TICKET_REPLAY) | releasing[t])
                     & !finishing[t];
    end
    lowest_free = '0;
    for (int t = TICKETS - 1; t >= 0; t--) begin
      if (free_next[t]) begin
        lowest_free = 4'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      tk_free_q <= 1'b0;
      tk_next_q <= '0;
      busy_q <= '0;
    end else begin
      tk_free_q <= free_next != '0;
      tk_next_q <= lowest_free;
      busy_q <= busy_next;
    end
  end

  assign tk_free = tk_free_q;
  assign tk_next = tk_next_q;
  assign busy = busy_q;

  // marks, one per line of the released ticket, from a copy of its key fields taken in MARK_LOAD
  typedef struct packed {
    logic [7:0] region;
    logic [35:0] vpn;
    logic two;
    logic [5:0] step;
  } mark_fields_t;

  ticket_desc_t marked;
  logic [5:0] marked_step;
  mark_fields_t mark_fields_q;
  logic [31:0] mark_neighbour;
  logic [3:0] mark_index;
  logic mark_crosses;
  logic mark_valid_q;
  logic mark_second_q;
  logic [KEY_BITS-1:0] mark_key_q;
  logic [15:0] mark_mask_q;

  // one-hot read of the released ticket, so that no select fans out to every bit of every entry
  always_comb begin
    marked = '0;
    marked_step = '0;
    for (int t = 0; t < TICKETS; t++) begin
      if (mark_select_q[t]) begin
        marked = marked | ticket_q[t];
        marked_step = marked_step | step_q[t];
      end
    end
  end

  assign mark_neighbour = mark_fields_q.vpn[35:4] ^ step_mask(mark_fields_q.step);
  assign mark_index = mark_fields_q.vpn[3:0];
  assign mark_crosses = mark_fields_q.two & (mark_index == 4'd15);
  // no start in the cycle of finished, whose held count goes down with the replay hashes a cycle later
  assign start = (mark_phase_q == MARK_DONE) & replay_idle & !finished;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      mark_phase_q <= MARK_IDLE;
      mark_ticket_q <= '0;
      mark_select_q <= '0;
      mark_fields_q <= '0;
      mark_valid_q <= 1'b0;
      mark_second_q <= 1'b0;
      mark_key_q <= '0;
      mark_mask_q <= '0;
    end else begin
      case (mark_phase_q)
        MARK_IDLE: begin
          if (releasing != '0) begin
            mark_phase_q <= MARK_LOAD;
            mark_ticket_q <= oldest_index;
            mark_select_q <= oldest;
          end
        end
        MARK_LOAD: begin
          mark_phase_q <= MARK_SEND;
          mark_fields_q.region <= marked.desc.region;
          mark_fields_q.vpn <= marked.desc.vpn;
          mark_fields_q.two <= marked.two;
          mark_fields_q.step <= marked_step;
          mark_valid_q <= 1'b1;
          // first mark: the first line, with both pages when they share it
          mark_key_q <= line_key(marked.desc.region, marked.desc.vpn);
          mark_mask_q <= marked.first_page
                         | ((marked.two & !marked.first_page[15]) ? {marked.first_page[14:0], 1'b0} : 16'd0);
        end
        MARK_SEND: begin
          if (mark_ready) begin
            if (mark_crosses & !mark_second_q) begin
              // second mark: index 0 of the next line
              mark_second_q <= 1'b1;
              mark_key_q <= {mark_fields_q.region, mark_neighbour};
              mark_mask_q <= 16'd1;
            end else begin
              mark_phase_q <= MARK_DONE;
              mark_valid_q <= 1'b0;
              mark_second_q <= 1'b0;
            end
          end
        end
        default: begin
          if (start) begin
            mark_phase_q <= MARK_IDLE;
          end
        end
      endcase
    end
  end

  assign mark_valid = mark_valid_q;
  assign mark_key = mark_key_q;
  assign mark_mask = mark_mask_q;

  // Held filter: a ticket counts once at each index its pages hash to, from the cycle after its
  // open (with the pending hashes until the counters have them) to the cycle after its replay
  // ends. The count goes down a cycle after finished, which keeps that pulse off the counters.
  logic [HELD_BITS-1:0] held_add;
  logic [HELD_BITS-1:0] held_remove;
  logic held_finish_q;
  logic [5:0] replay_hash0_q;
  logic [5:0] replay_hash1_q;
  logic replay_two_q;
  logic [4:0] held_count_q [HELD_BITS];
  logic [PAGE_KEY_BITS-1:0] mark_page0;
  logic [PAGE_KEY_BITS-1:0] mark_page1;

  assign mark_page0 = page_key(mark_fields_q.region, mark_fields_q.vpn);
  assign mark_page1 = (mark_index == 4'd15) ? {mark_fields_q.region, mark_neighbour, 4'd0}
                                            : {mark_fields_q.region, mark_fields_q.vpn[35:4], mark_index + 4'd1};

  always_comb begin
    held_remove = '0;
    for (int i = 0; i < HELD_BITS; i++) begin
      held_add[i] = (pending_high0_q[i / 8] & pending_low0_q[i % 8]) | (pending_high1_q[i / 8] & pending_low1_q[i % 8]);
    end
    if (held_finish_q) begin
      held_remove[replay_hash0_q] = 1'b1;
      if (replay_two_q) begin
        held_remove[replay_hash1_q] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      held_finish_q <= 1'b0;
    end else begin
      held_finish_q <= finished;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      replay_select_q <= '0;
      replay_hash0_q <= '0;
      replay_hash1_q <= '0;
      replay_two_q <= 1'b0;
    end else if (start) begin
      replay_select_q <= mark_select_q;
      replay_hash0_q <= held_index(mark_page0);
      replay_hash1_q <= held_index(mark_page1);
      replay_two_q <= mark_fields_q.two;
    end
  end

  for (genvar i = 0; i < HELD_BITS; i++) begin : g_held
    logic [4:0] count_next;

    assign count_next = held_count_q[i] + 5'(held_add[i]) - 5'(held_remove[i]);

    always_ff @(posedge clk) begin
      if (reset_q) begin
        held_count_q[i] <= '0;
      end else begin
        held_count_q[i] <= count_next;
      end
    end

    assign held[i] = (held_count_q[i] != '0) | held_add[i];
  end

  // payload store and replay
  odp_park_store u_store (
    .clk           (clk),
    .rst           (store_reset_q),
    .run           (run),
    .test_en       (test_en),
    .pk_half_valid (pk_half_valid),
    .pk_half_last  (pk_half_last),
    .pk_half_tid   (pk_half_tid),
    .pk_half_data  (pk_half_data),
    .rp_tvalid     (rp_tvalid),
    .rp_tready     (rp_tready),
    .rp_tdata      (rp_tdata),
    .rp_tkeep      (rp_tkeep),
    .rp_tlast      (rp_tlast),
    .rp_tid        (rp_tid),
    .rp_tuser      (rp_tuser),
    .open_valid    (open_valid),
    .open_ticket   (open_ticket),
    .open_length   (open_fields.length),
    .awaiting      (awaiting),
    .stored        (stored),
    .start_valid   (start),
    .start_ticket  (mark_ticket_q),
    .start_desc    (marked.desc),
    .replay_idle   (replay_idle),
    .finished      (finished),
    .replayed      (replayed),
    .seg_free      (seg_free)
  );

endmodule

// Unit testbench of odp_miss with stand-ins for the banks, pipes, park and host
module odp_miss_tb;
  import odp_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int NUM_BANKS = 8;
  parameter int BANK_BITS = 3;
  parameter int SOAK_MISSES = 600;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic run = 1'b0;

  always #5 clk = ~clk;

  // ports
  logic hp_valid = 1'b0;
  logic [127:0] hp_data = '0;
  logic hp_ready;
  logic pr_valid;
  logic [63:0] pr_data;
  logic pr_ready = 1'b1;
  odp_hostop_t hostop;
  logic [NUM_BANKS-1:0] host_free = '0;
  logic [NUM_BANKS-1:0] miss_credit;
  odp_note_t note = '0;
  logic note_valid = 1'b0;
  logic note_ready;
  logic [3:0] fence_done = '0;
  odp_answer_t answer;
  logic [63:0] held;
  odp_fault_t fault = '0;
  logic [3:0] tail [4];
  logic [3:0] head [4];
  logic tk_free = 1'b1;
  logic [3:0] tk_next = '0;
  logic [6:0] seg_free = 7'd64;
  logic [15:0] busy = '0;
  logic [63:0] park_held = '0;
  logic open_valid;
  logic [3:0] open_ticket;
  logic [95:0] open_desc;
  logic [1:0] open_absent;
  logic query_valid;
  logic [95:0] query_desc;
  logic query_overlap = 1'b0;
  logic event_valid;
  logic event_inval;
  logic [39:0] event_key;
  logic [15:0] event_mask;
  logic [15:0] event_covered = '0;
  logic mark_valid = 1'b0;
  logic [39:0] mark_key = '0;
  logic [15:0] mark_mask = '0;
  logic mark_ready;
  logic miss_allocated;
  logic fault_decided;
  logic nak_sent;

  initial begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      tail[pipe] = '0;
      head[pipe] = '0;
    end
  end

  odp_miss #(
    .NUM_BANKS (NUM_BANKS),
    .BANK_BITS (BANK_BITS)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .run            (run),
    .test_en        (1'b0),
    .hp_valid       (hp_valid),
    .hp_data        (hp_data),
    .hp_ready       (hp_ready),
    .pr_valid       (pr_valid),
    .pr_data        (pr_data),
    .pr_ready       (pr_ready),
    .hostop         (hostop),
    .host_free      (host_free),
    .miss_credit    (miss_credit),
    .note           (note),
    .note_valid     (note_valid),
    .note_ready     (note_ready),
    .fence_done     (fence_done),
    .answer         (answer),
    .held           (held),
    .fault          (fault),
    .tail           (tail),
    .head           (head),
    .tk_free        (tk_free),
    .tk_next        (tk_next),
    .seg_free       (seg_free),
    .busy           (busy),
    .park_held      (park_held),
    .open_valid     (open_valid),
    .open_ticket    (open_ticket),
    .open_desc      (open_desc),
    .open_absent    (open_absent),
    .query_valid    (query_valid),
    .query_desc     (query_desc),
    .query_overlap  (query_overlap),
    .event_valid    (event_valid),
    .event_inval    (event_inval),
    .event_key      (event_key),
    .event_mask     (event_mask),
    .event_covered  (event_covered),
    .mark_valid     (mark_valid),
    .mark_key       (mark_key),
    .mark_mask      (mark_mask),
    .mark_ready     (mark_ready),
    .miss_allocated (miss_allocated),
    .fault_decided  (fault_decided),
    .nak_sent       (nak_sent)
  );

  // bookkeeping
  int errors = 0;
  int cycle = 0;
  string test_name = "setup";

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // The miss table keeps its key compares in flops, a cycle ahead of the heads and lines that they
  // describe. In every cycle each must equal the compare of the keys that the heads and lines hold.
  always @(posedge clk) begin
    if (!rst) begin
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        if (dut.u_table.note_same[entry] != (dut.u_table.line[entry].key == dut.note_head.key)) begin
          fail($sformatf("entry %0d: registered notice compare %0b against line %h and head %h", entry,
                         dut.u_table.note_same[entry], dut.u_table.line[entry].key, dut.note_head.key));
        end
        if (dut.u_table.host_same[entry] != (dut.u_table.line[entry].key == dut.host_head.key)) begin
          fail($sformatf("entry %0d: registered host compare %0b against line %h and head %h", entry,
                         dut.u_table.host_same[entry], dut.u_table.line[entry].key, dut.host_head.key));
        end
      end
    end
  end

  // The table takes a MISS without a search for a free entry, which the miss credits allow, so every
  // MISS at the table must find one.
  always @(posedge clk) begin
    if (!rst && dut.u_table.note_valid && (dut.u_table.note.kind == NOTE_MISS) && (dut.u_table.is_free == '0)) begin
      fail("MISS notice at the miss table with no free entry");
    end
  end

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [2:0] bank_for(logic [39:0] key);
    return bank_of(key, BANK_BITS);
  endfunction

  // the n-th line key of a region that falls on a given bank (taken modulo the bank count)
  function automatic logic [39:0] key_on_bank(int bank, int index, logic [7:0] region = 8'h21);
    int found = 0;
    for (int line = 0; line < 100000; line++) begin
      logic [39:0] key;
      key = {region, 32'(line * 7 + 3)};
      if (bank_for(key) == 3'(bank % NUM_BANKS)) begin
        if (found == index) begin
          return key;
        end
        found++;
      end
    end
    return '0;
  endfunction

  function automatic logic [5:0] piece_id(int pipe, int entry, int piece);
    return {2'(pipe), 3'(entry), 1'(piece)};
  endfunction

  function automatic logic [127:0] host_message(logic [3:0] op, logic [39:0] key, logic [15:0] id, logic [15:0] mask);
    logic [127:0] message;
    message = '0;
    message[127:124] = op;
    message[119:80] = key;
    message[79:64] = id;
    message[15:0] = mask;
    return message;
  endfunction

  function automatic odp_desc_t make_desc(logic [39:0] key, int page, int offset, int length);
    odp_desc_t desc;
    desc.region = key[39:32];
    desc.vpn = {key[31:0], 4'(page)};
    desc.offset = 12'(offset);
    desc.length = 13'(length);
    desc.opaque = 27'h5a5a5a5;
    return desc;
  endfunction

  // host side, the hp_ queue and a log of pr_ transfers
  logic [127:0] host_queue [$];
  logic [63:0] requests [$];
  bit fill_outstanding [logic [39:0]];
  bit auto_fill = 0;
  int auto_fill_delay = 0;
  logic [15:0] auto_present [logic [39:0]];
  typedef struct {
    logic [39:0] key;
    int due;
  } pending_fill_t;
  pending_fill_t pending_fills [$];

  always @(posedge clk) begin
    if (hp_valid && hp_ready) begin
      void'(host_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    hp_valid <= host_queue.size() != 0;
    hp_data <= (host_queue.size() != 0) ? host_queue[0] : '0;
  end

  function automatic void send_host(logic [3:0] op, logic [39:0] key, logic [15:0] id, logic [15:0] mask);
    if (op == HP_FILL) begin
      fill_outstanding.delete(key);
    end
    if (op == HP_INVALIDATE) begin
      inval_sent.push_back(id);
    end
    host_queue.push_back(host_message(op, key, id, mask));
  endfunction

  // pr_ transfers, whose data must hold while pr_valid waits for pr_ready
  logic [15:0] inval_id [4];
  logic [15:0] inval_sent [$];
  bit random_pr_ready = 0;

  always @(negedge clk) begin
    if (random_pr_ready) begin
      pr_ready <= $urandom_range(0, 4) != 0;
    end
  end

  logic pr_waiting = 1'b0;
  logic [63:0] pr_waiting_data = '0;
  logic run_before = 1'b0;

  always @(posedge clk) begin
    if (!rst && run && run_before && pr_waiting && (!pr_valid || (pr_data != pr_waiting_data))) begin
      fail("pr_ valid or data changed before the transfer");
    end
    if (!run && (pr_valid || hp_ready)) begin
      fail("pr_valid or hp_ready high while run is low");
    end
    pr_waiting <= pr_valid & ~pr_ready;
    pr_waiting_data <= pr_data;
    run_before <= run;
    if (pr_valid && pr_ready) begin
      requests.push_back(pr_data);
      if (pr_data[59:56] != 4'd0) begin
        fail($sformatf("pr_data bits 59:56 not zero: %h", pr_data));
      end
      if (pr_data[63:60] == PR_INV_DONE) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (slot_busy[slot] && (inval_id[slot] == pr_data[15:0])) begin
            slot_busy[slot] = 0;
          end
        end
      end
      if (pr_data[63:60] == PR_FILL_REQ) begin
        if (fill_outstanding.exists(pr_data[55:16])) begin
          fail($sformatf("second FILL_REQ for line %h", pr_data[55:16]));
        end
        fill_outstanding[pr_data[55:16]] = 1;
        if (auto_fill) begin
          pending_fills.push_back('{key: pr_data[55:16], due: cycle + auto_fill_delay});
        end
      end
    end
  end

  always @(negedge clk) begin
    while ((pending_fills.size() != 0) && (pending_fills[0].due <= cycle)) begin
      logic [39:0] key;
      key = pending_fills[0].key;
      void'(pending_fills.pop_front());
      send_host(HP_FILL, key, 16'd0, auto_present.exists(key) ? auto_present[key] : 16'hffff);
    end
  end

  function automatic int count_requests(logic [3:0] kind, logic [39:0] key, logic [15:0] low, bit any_low = 0,
                                       bit any_key = 0);
    int count = 0;
    foreach (requests[index]) begin
      if ((requests[index][63:60] == kind) && (any_key || (kind == PR_INV_DONE) || (requests[index][55:16] == key))
          && (any_low || (requests[index][15:0] == low))) begin
        count++;
      end
    end
    return count;
  endfunction

  // notices into odp_miss, from the tests (MISS) and from the bank stand-in
  odp_note_t note_queue [$];

  always @(posedge clk) begin
    if (note_valid && note_ready) begin
      void'(note_queue.pop_front());
    end
  end

  bit note_gaps = 0;

  always @(negedge clk) begin
    if ((note_queue.size() != 0) && !(note_gaps && ($urandom_range(0, 3) == 0) && !note_valid)) begin
      note_valid <= 1'b1;
      note <= note_queue[0];
    end else begin
      note_valid <= 1'b0;
      note <= '0;
    end
  end

  // Bank stand-in with host slots and the notices of FILL, INVAL and MARK ops. Every MARK op makes a
  // dirty record, and a fence (a MARK with an empty mask) makes a marker, in one queue in op order.
  int slots_used [NUM_BANKS];
  int free_owed [NUM_BANKS];
  bit hold_free [NUM_BANKS];
  bit random_free = 0;
  odp_hostop_t ops [$];
  logic [15:0] line_present [logic [39:0]];
  int bank_credits [NUM_BANKS];
  logic [39:0] slot_line [4];
  bit slot_busy [4];
  typedef struct {
    logic marker;
    logic [1:0] slot;
  } record_t;
  record_t records [$];

  always @(posedge clk) begin
    host_free <= '0;
    if (!rst) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (miss_credit[bank]) begin
          bank_credits[bank]++;
          if (bank_credits[bank] > MISS_CREDITS_PER_BANK) begin
            fail($sformatf("bank %0d holds %0d miss credits", bank, bank_credits[bank]));
          end
        end
      end
      if (hostop.valid) begin
        odp_note_t made;
        int bank;
        bank = int'(hostop.bank);
        ops.push_back(hostop);
        if (bank >= NUM_BANKS) begin
          fail($sformatf("host op for bank %0d", bank));
        end else begin
          if ((hostop.op == OP_MARK) && (hostop.mask == '0)) begin
            if ((hostop.key[39:2] != '0) || !slot_busy[hostop.key[1:0]]) begin
              fail($sformatf("empty MARK op with key %h is no fence of an invalidation", hostop.key));
            end else if (bank_for(slot_line[hostop.key[1:0]]) != hostop.bank) begin
              fail($sformatf("fence of slot %0d sent to bank %0d", hostop.key[1:0], bank));
            end
          end else if (bank_for(hostop.key) != hostop.bank) begin
            fail($sformatf("host op key %h sent to bank %0d", hostop.key, bank));
          end
          slots_used[bank]++;
          free_owed[bank]++;
          if (slots_used[bank] > HOST_SLOT_DEPTH) begin
            fail($sformatf("bank %0d host slots overrun", bank));
          end
        end
        made = '0;
        made.key = hostop.key;
        made.mask = hostop.mask;
        made.tag = hostop.tag;
        case (hostop.op)
          OP_FILL: begin
            made.kind = NOTE_FILLED;
            line_present[hostop.key] = hostop.mask;
            note_queue.push_back(made);
          end
          OP_INVAL: begin
            made.kind = NOTE_INVALIDATED;
            note_queue.push_back(made);
            if (slot_busy[hostop.tag[1:0]]) begin
              fail($sformatf("INVAL op in slot %0d, which is in use", hostop.tag));
            end
            slot_busy[hostop.tag[1:0]] = 1;
            slot_line[hostop.tag[1:0]] = hostop.key;
            inval_id[hostop.tag[1:0]] = (inval_sent.size() != 0) ? inval_sent.pop_front() : '0;
          end
          OP_MARK: begin
            made.kind = NOTE_MARKED;
            note_queue.push_back(made);
            records.push_back('{marker: hostop.mask == '0, slot: hostop.key[1:0]});
          end
          OP_READY: begin
          end
          default: begin
            fail($sformatf("host op code %0d", hostop.op));
          end
        endcase
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (!hold_free[bank] && (free_owed[bank] > 0) && !(random_free && ($urandom_range(0, 2) == 0))) begin
          host_free[bank] <= 1'b1;
          free_owed[bank]--;
          slots_used[bank]--;
        end
      end
    end
  end

  function automatic int count_ops(logic [2:0] op, logic [39:0] key);
    int count = 0;
    foreach (ops[index]) begin
      if ((ops[index].op == op) && (ops[index].key == key)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic odp_hostop_t last_op(logic [2:0] op, logic [39:0] key);
    odp_hostop_t found = '0;
    foreach (ops[index]) begin
      if ((ops[index].op == op) && (ops[index].key == key)) begin
        found = ops[index];
      end
    end
    return found;
  endfunction

  // Dirty log stand-in. Records leave one a cycle while auto_drain is set, and a marker at the head
  // leaves at once and reports its slot.
  bit auto_drain = 1;

  always @(posedge clk) begin
    fence_done <= '0;
    if (!rst && (records.size() != 0)) begin
      if (records[0].marker) begin
        fence_done[records[0].slot] <= 1'b1;
        void'(records.pop_front());
      end else if (auto_drain) begin
        void'(records.pop_front());
      end
    end
  end

  // pipe side, waiting pieces, answers and fault reports
  typedef struct {
    logic [39:0] key;
    logic [3:0] page;
    logic two;
  } waiter_t;

  waiter_t waiting [int];
  int pieces_answered = 0;
  int allocations = 0;
  int decided_pulses = 0;
  int nak_pulses = 0;
  bit fault_open [4];
  odp_desc_t fault_desc [4];
  odp_answer_t decisions [$];
  int last_open_cycle = -100;

  always @(posedge clk) begin
    if (!rst) begin
      allocations <= allocations + int'(miss_allocated);
      decided_pulses <= decided_pulses + int'(fault_decided);
      nak_pulses <= nak_pulses + int'(nak_sent);
      if (answer.valid && (answer.kind == ANSWER_PIECE)) begin
        int id;
        id = int'({answer.pipe, answer.entry, answer.piece});
        if (!waiting.exists(id)) begin
          fail($sformatf("PIECE answer for piece %0d that does not wait", id));
        end else begin
          logic [15:0] present;
          logic [15:0] first;
          logic [15:0] second;
          logic [1:0] expected;
          present = line_present.exists(waiting[id].key) ? line_present[waiting[id].key] : 16'h0;
          first = 16'd1 << waiting[id].page;
          second = (first << 1) & {16{waiting[id].two}};
          expected = {(second & ~present) != '0, (first & ~present) != '0};
          if (answer.absent != expected) begin
            fail($sformatf("piece %0d absent %b, expected %b", id, answer.absent, expected));
          end
          waiting.delete(id);
          pieces_answered++;
        end
      end
      if (answer.valid && (answer.kind == ANSWER_DECISION)) begin
        if (!fault_open[answer.pipe]) begin
          fail($sformatf("DECISION for pipe %0d without a report", answer.pipe));
        end else if (answer.entry != 3'(answer.pipe + 1)) begin
          fail($sformatf("DECISION entry %0d for pipe %0d", answer.entry, answer.pipe));
        end
        fault_open[answer.pipe] = 0;
        decisions.push_back(answer);
        if (answer.verdict == VERDICT_PARK) begin
          odp_desc_t desc;
          logic [35:0] vpn_second;
          desc = fault_desc[answer.pipe];
          vpn_second = desc.vpn + 36'd1;
          if (!held[held_index(page_key(desc.region, desc.vpn))]
              || (two_pages(desc) && !held[held_index(page_key(desc.region, vpn_second))])) begin
            fail("PARK DECISION before held shows the ticket");
          end
          if (cycle <= last_open_cycle) begin
            fail("PARK DECISION not after its open");
          end
        end
      end
    end
  end

  // Each test uses pipe p with tracker entry p + 1, so the answer names its report.
  task automatic report(int pipe, odp_desc_t desc, logic [1:0] absent);
    @(negedge clk);
    fault.valid <= 1'b1;
    fault.pipe <= 2'(pipe);
    fault.entry <= 3'(pipe + 1);
    fault.desc <= desc;
    fault.absent <= absent;
    fault.held <= 1'b1;
    fault_open[pipe] = 1;
    fault_desc[pipe] = desc;
    @(negedge clk);
    fault <= '0;
  endtask

  task automatic wait_decision(output odp_answer_t decision, input int limit = 60);
    int waited = 0;
    while ((decisions.size() == 0) && (waited < limit)) begin
      step();
      waited++;
    end
    if (decisions.size() == 0) begin
      fail("no DECISION");
      decision = '0;
    end else begin
      decision = decisions.pop_front();
    end
  endtask

  // Park stand-in with the overlap of the last query, covered pages and held bits of opened tickets.
  // Held bits show two cycles after the open, the latency that odp_miss allows for by default.
  bit overlap_answer = 0;
  logic [63:0] held_coming = '0;
  logic [15:0] covered_answer = '0;
  typedef struct {
    logic [3:0] ticket;
    odp_desc_t desc;
    logic [1:0] absent;
    int at;
  } opened_t;
  opened_t opens [$];
  typedef struct {
    logic inval;
    logic [39:0] key;
    logic [15:0] mask;
  } page_event_t;
  page_event_t events [$];
  int queries = 0;

  always @(posedge clk) begin
    logic [63:0] opened_bits;
    event_covered <= '0;
    opened_bits = '0;
    if (!rst) begin
      park_held <= park_held | held_coming;
      if (query_valid) begin
        query_overlap <= overlap_answer;
        queries++;
      end
      if (event_valid) begin
        events.push_back('{inval: event_inval, key: event_key, mask: event_mask});
        if (event_inval) begin
          event_covered <= covered_answer;
        end
      end
      if (open_valid) begin
        odp_desc_t desc;
        desc = open_desc;
        opens.push_back('{ticket: open_ticket, desc: desc, absent: open_absent, at: cycle});
        last_open_cycle <= cycle;
        opened_bits[held_index(page_key(desc.region, desc.vpn))] = 1'b1;
        if (two_pages(desc)) begin
          opened_bits[held_index(page_key(desc.region, desc.vpn + 36'd1))] = 1'b1;
        end
      end
    end
    held_coming <= opened_bits;
  end

  task automatic park_mark(logic [39:0] key, logic [15:0] mask);
    int waited = 0;
    @(negedge clk);
    mark_valid <= 1'b1;
    mark_key <= key;
    mark_mask <= mask;
    @(posedge clk);
    while (!mark_ready && (waited < 100)) begin
      @(posedge clk);
      waited++;
    end
    if (!mark_ready) begin
      fail("park mark never accepted");
    end
    @(negedge clk);
    mark_valid <= 1'b0;
  endtask

  // a lookup that misses, taking one of its bank's miss credits
  task automatic miss(int id, logic [39:0] key, int page, bit two, int limit = 400);
    int bank;
    int waited = 0;
    bank = int'(bank_for(key));
    while ((bank_credits[bank] == 0) && (waited < limit)) begin
      step();
      waited++;
    end
    if (bank_credits[bank] == 0) begin
      fail($sformatf("no miss credit at bank %0d", bank));
    end else begin
      odp_note_t made;
      bank_credits[bank]--;
      if (waiting.exists(id)) begin
        fail($sformatf("test reuses waiting piece %0d", id));
      end
      waiting[id] = '{key: key, page: 4'(page), two: two};
      made = '0;
      made.kind = NOTE_MISS;
      made.key = key;
      made.mask = (16'd1 << page) | ((16'd2 << page) & {16{two}});
      made.id = 6'(id);
      note_queue.push_back(made);
    end
  endtask

  task automatic wait_until_quiet(int limit = 400);
    int waited = 0;
    while ((waited < limit) && ((note_queue.size() != 0) || (host_queue.size() != 0) || (waiting.size() != 0)
           || (pending_fills.size() != 0) || pr_valid)) begin
      step();
      waited++;
    end
    step(20);
  endtask

  task automatic reset_all(string name);
    test_name = name;
    @(negedge clk);
    rst <= 1'b1;
    run <= 1'b0;
    step(3);
    host_queue.delete();
    note_queue.delete();
    requests.delete();
    fill_outstanding.delete();
    auto_present.delete();
    pending_fills.delete();
    records.delete();
    inval_sent.delete();
    ops.delete();
    line_present.delete();
    waiting.delete();
    decisions.delete();
    opens.delete();
    events.delete();
    auto_fill = 0;
    auto_fill_delay = 0;
    random_pr_ready = 0;
    random_free = 0;
    note_gaps = 0;
    auto_drain = 1;
    overlap_answer = 0;
    covered_answer = '0;
    pieces_answered = 0;
    allocations = 0;
    decided_pulses = 0;
    nak_pulses = 0;
    pr_ready <= 1'b1;
    tk_free <= 1'b1;
    tk_next <= '0;
    seg_free <= 7'd64;
    busy <= '0;
    park_held <= '0;
    held_coming <= '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      slots_used[bank] = 0;
      free_owed[bank] = 0;
      hold_free[bank] = 0;
      bank_credits[bank] = 0;
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      tail[pipe] <= '0;
      head[pipe] <= '0;
      fault_open[pipe] = 0;
      slot_busy[pipe] = 0;
    end
    rst <= 1'b0;
    step();
    run <= 1'b1;
    step(2 * NUM_BANKS + 4);
  endtask

  function automatic int total_bank_credits();
    int total = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      total += bank_credits[bank];
    end
    return total;
  endfunction

  // tests
  task automatic test_merge_and_walk();
    logic [39:0] line_a;
    logic [39:0] line_b;
    odp_hostop_t op;
    reset_all("merge_and_walk");
    if (total_bank_credits() != MISS_CREDITS_PER_BANK * NUM_BANKS) begin
      fail($sformatf("%0d miss credits handed out after reset", total_bank_credits()));
    end
    line_a = key_on_bank(2, 0);
    line_b = line_a + 40'd1;
    miss(piece_id(0, 0, 0), line_a, 5, 0);
    miss(piece_id(1, 2, 0), line_a, 5, 0);
    miss(piece_id(0, 1, 0), line_a, 5, 1);
    miss(piece_id(2, 3, 0), line_a, 15, 0);
    miss(piece_id(2, 3, 1), line_b, 0, 0);
    step(30);
    if (count_requests(PR_FILL_REQ, line_a, '0) != 1 || count_requests(PR_FILL_REQ, line_b, '0) != 1) begin
      fail("expected one FILL_REQ for each of the two lines");
    end
    if (allocations != 2) begin
      fail($sformatf("%0d entries allocated, expected 2", allocations));
    end
    if (pieces_answered != 0) begin
      fail("pieces answered before any fill");
    end
    send_host(HP_FILL, line_a, '0, 16'h8020);
    step(30);
    op = last_op(OP_FILL, line_a);
    if (!op.valid || (op.mask != 16'h8020)) begin
      fail($sformatf("FILL op of line A: valid %0b mask %h", op.valid, op.mask));
    end
    if (pieces_answered != 4) begin
      fail($sformatf("%0d pieces answered after the fill of line A, expected 4", pieces_answered));
    end
    op = last_op(OP_MARK, line_a);
    if (!op.valid || (op.mask != 16'h8020) || (count_ops(OP_MARK, line_a) != 1)) begin
      fail($sformatf("MARK of line A: count %0d mask %h", count_ops(OP_MARK, line_a), op.mask));
    end
    send_host(HP_FILL, line_b, '0, 16'h0000);
    step(30);
    if (pieces_answered != 5) begin
      fail($sformatf("%0d pieces answered, expected 5", pieces_answered));
    end
    if (count_ops(OP_MARK, line_b) != 0) begin
      fail("MARK op for a fill with no present waiter page");
    end
    wait_until_quiet();
    if (total_bank_credits() != MISS_CREDITS_PER_BANK * NUM_BANKS) begin
      fail($sformatf("%0d miss credits at the banks when idle", total_bank_credits()));
    end
  endtask

  task automatic test_mark_waits_for_slot();
    logic [39:0] line_c;
    logic [39:0] line_d;
    int answered_before;
    reset_all("mark_waits_for_slot");
    line_c = key_on_bank(3, 0);
    line_d = key_on_bank(5, 0);
    miss(piece_id(0, 0, 0), line_c, 4, 0);
    step(20);
    hold_free[3] = 1;
    for (int index = 1; index <= 3; index++) begin
      send_host(HP_PAGE_READY, key_on_bank(3, index), '0, 16'h0001);
    end
    send_host(HP_FILL, line_c, '0, 16'h0010);
    step(30);
    if (pieces_answered != 1) begin
      fail("piece not answered while its MARK waits for a host slot");
    end
    if (count_ops(OP_MARK, line_c) != 0) begin
      fail("MARK op sent without a host credit");
    end
    answered_before = pieces_answered;
    miss(piece_id(1, 0, 0), line_d, 2, 0);
    send_host(HP_PAGE_READY, key_on_bank(3, 4), '0, 16'h0001);
    step(30);
    if (count_requests(PR_FILL_REQ, line_d, '0) != 1) begin
      fail("a MISS behind the waiting MARK was not taken");
    end
    if (count_ops(OP_READY, key_on_bank(3, 4)) != 0) begin
      fail("host op beyond the four host credits");
    end
    hold_free[3] = 0;
    step(30);
    if (count_ops(OP_MARK, line_c) != 1 || last_op(OP_MARK, line_c).mask != 16'h0010) begin
      fail("MARK op not sent once credits returned");
    end
    if (count_ops(OP_READY, key_on_bank(3, 4)) != 1) begin
      fail("queued PAGE_READY not sent once credits returned");
    end
    send_host(HP_FILL, line_d, '0, 16'h0004);
    wait_until_quiet();
    if (pieces_answered != answered_before + 1) begin
      fail("second line not answered");
    end
  endtask

  task automatic test_full_table();
    logic [39:0] lines [17];
    int given;
    reset_all("full_table");
    for (int index = 0; index < 16; index++) begin
      lines[index] = key_on_bank(index % NUM_BANKS, 10 + index / NUM_BANKS);
      miss(piece_id(index / 8, index % 8, 0), lines[index], index % 16, 0);
    end
    step(40);
    if (allocations != 16) begin
      fail($sformatf("%0d entries allocated, expected 16", allocations));
    end
    if (total_bank_credits() != 0) begin
      fail($sformatf("%0d miss credits handed out with the table full", total_bank_credits()));
    end
    lines[16] = key_on_bank(0, 30);
    fork
      miss(piece_id(3, 7, 1), lines[16], 3, 0, 2000);
    join_none
    step(60);
    if (allocations != 16) begin
      fail("a 17th entry opened while all 16 were in use");
    end
    // fills with nothing present free their entries at once
    for (int index = 0; index < 16; index++) begin
      send_host(HP_FILL, lines[index], '0, 16'h0000);
      step(6);
      given = total_bank_credits();
      if (given > index + 1) begin
        fail($sformatf("%0d credits out after %0d entries freed", given, index + 1));
      end
    end
    step(60);
    if (allocations != 17 || count_requests(PR_FILL_REQ, lines[16], '0) != 1) begin
      fail("the waiting line did not get its entry once others freed");
    end
    send_host(HP_FILL, lines[16], '0, 16'h0008);
    wait_until_quiet();
    if (pieces_answered != 17) begin
      fail($sformatf("%0d pieces answered, expected 17", pieces_answered));
    end
    if (total_bank_credits() != MISS_CREDITS_PER_BANK * NUM_BANKS) begin
      fail($sformatf("%0d miss credits at the banks when idle", total_bank_credits()));
    end
  endtask

  task automatic test_fill_marks();
    logic [39:0] line_d;
    logic [39:0] line_e;
    odp_hostop_t op;
    reset_all("fill_marks");
    line_d = key_on_bank(4, 0);
    line_e = key_on_bank(6, 0);
    miss(piece_id(0, 0, 0), line_d, 3, 1);
    miss(piece_id(1, 0, 0), line_e, 8, 0);
    step(20);
    send_host(HP_INVALIDATE, line_d, 16'h0055, 16'h0018);
    send_host(HP_PAGE_READY, line_d, '0, 16'h0010);
    send_host(HP_PAGE_READY, line_d, '0, 16'h0040);
    send_host(HP_INVALIDATE, line_d, 16'h0056, 16'h0040);
    send_host(HP_PAGE_READY, line_e, '0, 16'h0100);
    send_host(HP_FILL, line_d, '0, 16'hffff);
    send_host(HP_FILL, line_e, '0, 16'h0000);
    step(40);
    op = last_op(OP_FILL, line_d);
    if (op.mask != 16'hffb7) begin
      fail($sformatf("fill after INVALIDATEs and PAGE_READYs installs %h, expected ffb7", op.mask));
    end
    op = last_op(OP_FILL, line_e);
    if (op.mask != 16'h0100) begin
      fail($sformatf("fill after PAGE_READY installs %h, expected 0100", op.mask));
    end
    wait_until_quiet();
    if (count_requests(PR_INV_DONE, '0, 16'h0055) != 1) begin
      fail("INV_DONE of the invalidation missing");
    end
    if (pieces_answered != 2) begin
      fail("pieces not answered");
    end
  endtask

  // Every entry keeps its marks while allocated and while requested. With pr_ready low the request
  // queue takes eight FILL_REQs, so the PAGE_READYs find entries 0 to 7 requested and 8 to 15 still
  // allocated, and the INVALIDATEs that follow find all sixteen requested.
  task automatic test_fill_marks_every_entry();
    logic [39:0] lines [16];
    odp_hostop_t op;
    reset_all("fill_marks_every_entry");
    pr_ready <= 1'b0;
    for (int index = 0; index < 16; index++) begin
      lines[index] = key_on_bank(index % NUM_BANKS, 40 + index / NUM_BANKS);
      miss(piece_id(index / 8, index % 8, 0), lines[index], index % 16, 0);
    end
    step(40);
    if (allocations != 16) begin
      fail($sformatf("%0d entries allocated, expected 16", allocations));
    end
    for (int index = 0; index < 16; index++) begin
      send_host(HP_PAGE_READY, lines[index], '0, 16'h0006);
    end
    step(60);
    pr_ready <= 1'b1;
    step(60);
    if (count_requests(PR_FILL_REQ, '0, '0, 1, 1) != 16) begin
      fail($sformatf("%0d FILL_REQs sent, expected 16", count_requests(PR_FILL_REQ, '0, '0, 1, 1)));
    end
    for (int index = 0; index < 16; index++) begin
      send_host(HP_INVALIDATE, lines[index], 16'h0100 + 16'(index), 16'h0012);
    end
    for (int index = 0; index < 16; index++) begin
      send_host(HP_FILL, lines[index], '0, 16'h1111);
    end
    wait_until_quiet(4000);
    // ready 0006, then invalidated 0012: the fill installs (1111 & ~0012) | 0004
    for (int index = 0; index < 16; index++) begin
      op = last_op(OP_FILL, lines[index]);
      if (op.mask != 16'h1105) begin
        fail($sformatf("line of entry %0d: fill installs %h, expected 1105", index, op.mask));
      end
    end
    if (count_requests(PR_INV_DONE, '0, '0, 1, 1) != 16) begin
      fail($sformatf("%0d INV_DONEs, expected 16", count_requests(PR_INV_DONE, '0, '0, 1, 1)));
    end
    if (pieces_answered != 16) begin
      fail($sformatf("%0d pieces answered, expected 16", pieces_answered));
    end
  endtask

  task automatic test_unsolicited_fill();
    logic [39:0] line_f;
    logic [39:0] line_g;
    reset_all("unsolicited_fill");
    line_f = key_on_bank(1, 2);
    line_g = key_on_bank(1, 3);
    send_host(HP_FILL, line_f, '0, 16'hffff);
    send_host(4'd7, line_f, '0, 16'hffff);
    step(20);
    if (host_queue.size() != 0) begin
      fail("host port did not take an unsolicited FILL or an unknown code");
    end
    if (ops.size() != 0) begin
      fail("host op for an unsolicited FILL or an unknown code");
    end
    miss(piece_id(3, 2, 0), line_g, 1, 0);
    step(20);
    send_host(HP_FILL, line_g, '0, 16'h0002);
    send_host(HP_FILL, line_g, '0, 16'h0002);
    wait_until_quiet();
    if (count_ops(OP_FILL, line_g) != 1) begin
      fail($sformatf("%0d FILL ops for one FILL_REQ answered twice", count_ops(OP_FILL, line_g)));
    end

    // with the request queue full, the ninth entry has sent no FILL_REQ, so a FILL for it is dropped
    pr_ready <= 1'b0;
    for (int index = 0; index < 9; index++) begin
      miss(piece_id(index % 4, index / 4, 1), key_on_bank(index % NUM_BANKS, 50 + index), 2, 0);
    end
    step(40);
    send_host(HP_FILL, key_on_bank(8 % NUM_BANKS, 58), '0, 16'h0004);
    step(20);
    if (count_ops(OP_FILL, key_on_bank(8 % NUM_BANKS, 58)) != 0) begin
      fail("FILL installed for an entry whose FILL_REQ has not left");
    end
    pr_ready <= 1'b1;
    step(20);
    for (int index = 0; index < 9; index++) begin
      if (count_requests(PR_FILL_REQ, key_on_bank(index % NUM_BANKS, 50 + index), '0) != 1) begin
        fail($sformatf("FILL_REQ of queued line %0d", index));
      end
      send_host(HP_FILL, key_on_bank(index % NUM_BANKS, 50 + index), '0, 16'h0004);
    end
    wait_until_quiet();
    if (count_ops(OP_FILL, key_on_bank(8 % NUM_BANKS, 58)) != 1) begin
      fail("FILL of the ninth line not installed once its FILL_REQ left");
    end
  endtask

  task automatic test_inval_slots();
    odp_hostop_t op;
    reset_all("inval_slots");
    tail[0] <= 4'd1;
    for (int index = 0; index < 5; index++) begin
      send_host(HP_INVALIDATE, key_on_bank(index % NUM_BANKS, 70 + index), 16'(index + 1), 16'h0001);
    end
    step(40);
    if (ops.size() != 4) begin
      fail($sformatf("%0d INVAL ops with four slots", ops.size()));
    end
    for (int index = 0; index < 4; index++) begin
      op = last_op(OP_INVAL, key_on_bank(index % NUM_BANKS, 70 + index));
      if (op.tag != 4'(index)) begin
        fail($sformatf("INVALIDATE %0d in slot %0d", index, op.tag));
      end
    end
    send_host(HP_PAGE_READY, key_on_bank(1, 80), '0, 16'h0001);
    send_host(HP_PAGE_READY, key_on_bank(2, 80), '0, 16'h0001);
    step(20);
    if (count_ops(OP_READY, key_on_bank(1, 80)) != 0 || host_queue.size() == 0) begin
      fail("host messages passed an INVALIDATE that waits for a slot");
    end
    head[0] <= 4'd1;
    step(40);
    for (int index = 0; index < 5; index++) begin
      if (count_requests(PR_INV_DONE, '0, 16'(index + 1)) != 1) begin
        fail($sformatf("INV_DONE %0d missing", index + 1));
      end
    end
    if (count_ops(OP_INVAL, key_on_bank(4 % NUM_BANKS, 74)) != 1 || count_ops(OP_READY, key_on_bank(2, 80)) != 1) begin
      fail("waiting INVALIDATE or the messages behind it not sent once a slot freed");
    end
  endtask

  task automatic test_host_ops_and_events();
    logic [39:0] line_h;
    odp_hostop_t op;
    reset_all("host_ops_and_events");
    line_h = key_on_bank(7, 1);
    tail[0] <= 4'd1;
    send_host(HP_PAGE_READY, line_h, '0, 16'h00f0);
    step(10);
    op = last_op(OP_READY, line_h);
    if (!op.valid || op.mask != 16'h00f0 || op.bank != bank_for(line_h)) begin
      fail("READY op");
    end
    if (events.size() != 1 || events[0].inval || events[0].key != line_h || events[0].mask != 16'h00f0) begin
      fail("READY page event");
    end
    covered_answer = 16'h00f6;
    send_host(HP_INVALIDATE, line_h, 16'h1234, 16'h000f);
    send_host(HP_INVALIDATE, line_h + 40'd8, 16'h1235, 16'h0002);
    step(20);
    op = last_op(OP_INVAL, line_h);
    if (!op.valid || op.mask != 16'h000f || op.tag != 4'd0) begin
      fail($sformatf("first INVAL op: mask %h tag %0d", op.mask, op.tag));
    end
    op = last_op(OP_INVAL, line_h + 40'd8);
    if (!op.valid || op.tag != 4'd1) begin
      fail($sformatf("second INVAL op takes slot %0d, expected 1", op.tag));
    end
    if (events.size() != 3 || !events[1].inval || events[1].key != line_h || events[1].mask != 16'h000f) begin
      fail("INVAL page event");
    end
    if (count_requests(PR_PAGE_REQ, line_h, 16'h0006) != 1) begin
      fail("covered pages of the invalidation not requested again");
    end
    if (count_requests(PR_PAGE_REQ, line_h + 40'd8, 16'h0002) != 1) begin
      fail("covered page of the second invalidation not requested again");
    end
    if (count_requests(PR_INV_DONE, '0, '0, 1) != 0) begin
      fail("INV_DONE before the pipe's head reached its tail");
    end
    head[0] <= 4'd1;
    step(20);
    if (count_requests(PR_INV_DONE, '0, 16'h1234) != 1 || count_requests(PR_INV_DONE, '0, 16'h1235) != 1) begin
      fail("INV_DONEs missing");
    end
  endtask

  task automatic check_decision(int pipe, logic [1:0] verdict, logic [1:0] absent, logic [3:0] ticket);
    odp_answer_t decision;
    wait_decision(decision);
    if (decision.pipe != 2'(pipe) || decision.verdict != verdict || decision.absent != absent || decision.ticket != ticket) begin
      fail($sformatf("DECISION pipe %0d verdict %0d absent %b ticket %0d, expected pipe %0d verdict %0d absent %b ticket %0d",
                     decision.pipe, decision.verdict, decision.absent, decision.ticket, pipe, verdict, absent, ticket));
    end
  endtask

  task automatic test_decisions();
    logic [39:0] line_x;
    logic [39:0] line_y;
    odp_desc_t desc;
    int opened;
    reset_all("decisions");
    line_x = key_on_bank(0, 5);
    line_y = key_on_bank(1, 5);
    tk_next <= 4'd5;

    // clean after all, WRITE
    report(0, make_desc(line_x, 2, 0, 1500), 2'b00);
    check_decision(0, VERDICT_WRITE, 2'b00, 4'd0);
    if (opens.size() != 0 || decided_pulses != 0) begin
      fail("WRITE decision opened a ticket or counted a fault");
    end

    // held back by an open ticket only
    overlap_answer = 1;
    report(1, make_desc(line_x, 2, 0, 1500), 2'b00);
    check_decision(1, VERDICT_PARK, 2'b00, 4'd5);
    overlap_answer = 0;
    if (opens.size() != 1 || opens[0].ticket != 4'd5 || opens[0].absent != 2'b00) begin
      fail("open of a ticket held back by overlap");
    end

    // an absent page parks and is requested
    desc = make_desc(line_y, 7, 100, 200);
    report(2, desc, 2'b01);
    check_decision(2, VERDICT_PARK, 2'b01, 4'd5);
    if (opens.size() != 2 || opens[1].desc != desc || opens[1].absent != 2'b01) begin
      fail("open of a parked placement");
    end
    step(10);
    if (count_requests(PR_PAGE_REQ, line_y, 16'h0080) != 1 || decided_pulses != 1) begin
      fail("page request or fault count of a PARK");
    end

    // no ticket free, NAK and still requested
    tk_free <= 1'b0;
    report(3, make_desc(line_y, 9, 0, 64), 2'b01);
    check_decision(3, VERDICT_NAK, 2'b01, 4'd0);
    step(10);
    if (count_requests(PR_PAGE_REQ, line_y, 16'h0200) != 1 || nak_pulses != 1 || decided_pulses != 2) begin
      fail("page request or counts of a NAK");
    end

    // 1500 bytes need 6 segments
    tk_free <= 1'b1;
    seg_free <= 7'd5;
    report(0, make_desc(line_y, 10, 0, 1500), 2'b01);
    check_decision(0, VERDICT_NAK, 2'b01, 4'd0);
    seg_free <= 7'd6;
    report(0, make_desc(line_y, 10, 0, 1500), 2'b01);
    check_decision(0, VERDICT_PARK, 2'b01, 4'd5);
    seg_free <= 7'd15;
    report(1, make_desc(line_y, 11, 0, 4096), 2'b01);
    check_decision(1, VERDICT_NAK, 2'b01, 4'd0);
    seg_free <= 7'd16;
    report(1, make_desc(line_y, 11, 0, 4096), 2'b01);
    check_decision(1, VERDICT_PARK, 2'b01, 4'd5);
    seg_free <= 7'd64;

    // two absent pages of one line in one request
    opened = opens.size();
    report(2, make_desc(line_x, 3, 4000, 200), 2'b11);
    check_decision(2, VERDICT_PARK, 2'b11, 4'd5);
    step(10);
    if (count_requests(PR_PAGE_REQ, line_x, 16'h0018) != 1) begin
      fail("two-page request in one line");
    end

    // across two lines with the second page absent, a request for the next line only
    report(3, make_desc(line_x, 15, 3000, 2000), 2'b10);
    check_decision(3, VERDICT_PARK, 2'b10, 4'd5);
    step(10);
    if (count_requests(PR_PAGE_REQ, line_x + 40'd1, 16'h0001) != 1 || count_requests(PR_PAGE_REQ, line_x, 16'h8000) != 0) begin
      fail("request of the second line of a split placement");
    end
    report(0, make_desc(line_y, 15, 3000, 2000), 2'b11);
    check_decision(0, VERDICT_PARK, 2'b11, 4'd5);
    step(10);
    if (count_requests(PR_PAGE_REQ, line_y + 40'd1, 16'h0001) != 1 || count_requests(PR_PAGE_REQ, line_y, 16'h8000) != 1) begin
      fail("requests of both lines of a split placement");
    end
    if (opens.size() != opened + 3) begin
      fail("opens of the two-page placements");
    end
  endtask

  task automatic test_slot_match();
    logic [39:0] line_k;
    reset_all("slot_match");
    line_k = key_on_bank(2, 7);
    tk_next <= 4'd9;
    tail[1] <= 4'd3;
    send_host(HP_INVALIDATE, line_k, 16'h0007, 16'h0200);
    step(20);
    report(0, make_desc(line_k, 9, 0, 100), 2'b00);
    check_decision(0, VERDICT_PARK, 2'b01, 4'd9);
    report(1, make_desc(line_k, 8, 0, 100), 2'b00);
    check_decision(1, VERDICT_WRITE, 2'b00, 4'd0);
    report(2, make_desc(line_k, 8, 4000, 200), 2'b00);
    check_decision(2, VERDICT_PARK, 2'b10, 4'd9);
    step(10);
    if (count_requests(PR_PAGE_REQ, line_k, 16'h0200) != 1) begin
      fail("invalidated page of a decision not requested once");
    end
    head[1] <= 4'd3;
    step(20);
    if (count_requests(PR_INV_DONE, '0, 16'h0007) != 1) begin
      fail("INV_DONE missing");
    end
    report(3, make_desc(line_k, 9, 0, 100), 2'b00);
    check_decision(3, VERDICT_WRITE, 2'b00, 4'd0);
  endtask

  task automatic test_request_merge();
    logic [39:0] line_a;
    reset_all("request_merge");
    line_a = key_on_bank(3, 9);
    tk_free <= 1'b0;
    report(0, make_desc(line_a, 2, 0, 100), 2'b01);
    check_decision(0, VERDICT_NAK, 2'b01, 4'd0);
    report(1, make_desc(line_a, 2, 0, 100), 2'b01);
    check_decision(1, VERDICT_NAK, 2'b01, 4'd0);
    report(2, make_desc(line_a, 2, 4000, 200), 2'b11);
    check_decision(2, VERDICT_NAK, 2'b11, 4'd0);
    step(10);
    if (count_requests(PR_PAGE_REQ, line_a, 16'h0004) != 1 || count_requests(PR_PAGE_REQ, line_a, 16'h0008) != 1
        || count_requests(PR_PAGE_REQ, line_a, '0, 1) != 2) begin
      fail("outstanding pages requested again, or new pages not requested");
    end
    send_host(HP_PAGE_READY, line_a, '0, 16'h0004);
    step(10);
    report(3, make_desc(line_a, 2, 0, 100), 2'b01);
    check_decision(3, VERDICT_NAK, 2'b01, 4'd0);
    report(0, make_desc(line_a, 3, 0, 100), 2'b01);
    check_decision(0, VERDICT_NAK, 2'b01, 4'd0);
    step(10);
    if (count_requests(PR_PAGE_REQ, line_a, 16'h0004) != 2 || count_requests(PR_PAGE_REQ, line_a, '0, 1) != 3) begin
      fail("answered page not requested again, or outstanding page requested again");
    end

    // 16 lines fill the table, and a 17th line is sent each time without being recorded
    for (int index = 0; index < 15; index++) begin
      report(index % 4, make_desc(key_on_bank(4, index), 1, 0, 100), 2'b01);
      check_decision(index % 4, VERDICT_NAK, 2'b01, 4'd0);
    end
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      report(1, make_desc(key_on_bank(5, 0), 1, 0, 100), 2'b01);
      check_decision(1, VERDICT_NAK, 2'b01, 4'd0);
    end
    step(10);
    if (count_requests(PR_PAGE_REQ, key_on_bank(5, 0), 16'h0002) != 2) begin
      fail("request beyond a full table not sent every time");
    end
    report(2, make_desc(key_on_bank(4, 3), 1, 0, 100), 2'b01);
    check_decision(2, VERDICT_NAK, 2'b01, 4'd0);
    step(10);
    if (count_requests(PR_PAGE_REQ, key_on_bank(4, 3), 16'h0002) != 1) begin
      fail("recorded line requested again");
    end
  endtask

  task automatic expect_no_done(string what, int cycles = 40, int id = -1);
    step(cycles);
    if (((id < 0) && (count_requests(PR_INV_DONE, '0, '0, 1) != 0))
        || ((id >= 0) && (count_requests(PR_INV_DONE, '0, 16'(id)) != 0))) begin
      fail($sformatf("INV_DONE before %s", what));
    end
  endtask

  function automatic int op_position(logic [2:0] op, logic [39:0] key, logic [15:0] mask);
    foreach (ops[index]) begin
      if ((ops[index].op == op) && (ops[index].key == key) && (ops[index].mask == mask)) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Completion behind tails, a busy ticket, a fill MARK and a park MARK still waiting for a host
  // slot at another bank, and a dirty record ahead of the fence.
  task automatic test_completion();
    logic [39:0] line_m;
    logic [39:0] line_n;
    logic [39:0] line_p;
    int fence;
    reset_all("completion");
    line_m = key_on_bank(3, 20);
    line_n = key_on_bank(6, 3);
    line_p = key_on_bank(3, 21);
    miss(piece_id(1, 4, 0), line_m, 4, 0);
    step(20);
    hold_free[3] = 1;
    for (int index = 1; index <= 3; index++) begin
      send_host(HP_PAGE_READY, key_on_bank(3, index), '0, 16'h0001);
    end
    send_host(HP_FILL, line_m, '0, 16'h0010);
    step(20);
    park_mark(line_p, 16'h0003);
    tail[0] <= 4'd2;
    tail[2] <= 4'd14;
    head[2] <= 4'd7;
    busy <= 16'h0010;
    auto_drain = 0;
    send_host(HP_INVALIDATE, line_n, 16'h0077, 16'h0001);
    step(10);
    if (count_ops(OP_INVAL, line_n) != 1) begin
      fail("INVAL op missing");
    end
    tail[0] <= 4'd9;
    tail[2] <= 4'd15;
    expect_no_done("the pipe heads reached their tails");
    head[0] <= 4'd1;
    head[2] <= 4'd14;
    expect_no_done("pipe 0's head reached its tail");
    head[0] <= 4'd2;
    expect_no_done("the busy ticket finished");
    busy <= 16'h0030;
    expect_no_done("the busy ticket finished");
    busy <= 16'h0020;
    expect_no_done("the waiting MARKs were sent");
    if (op_position(OP_MARK, {38'd0, 2'd0}, '0) >= 0) begin
      fail("fence sent while MARKs of the snapshot wait");
    end
    hold_free[3] = 0;
    expect_no_done("the dirty records ahead of the fence left");
    fence = op_position(OP_MARK, {38'd0, 2'd0}, '0);
    if (fence < 0 || fence < op_position(OP_MARK, line_m, 16'h0010) || fence < op_position(OP_MARK, line_p, 16'h0003)) begin
      fail("fence missing, or sent before the MARKs of the snapshot");
    end
    auto_drain = 1;
    step(20);
    if (count_requests(PR_INV_DONE, '0, 16'h0077) != 1) begin
      fail("INV_DONE missing once everything drained");
    end
    send_host(HP_PAGE_READY, key_on_bank(3, 5), '0, 16'h0001);
    wait_until_quiet();
  endtask

  // the fence waits for a fill MARK alone, then for a park mark alone, both at another bank
  task automatic test_completion_marks();
    logic [39:0] line_m;
    reset_all("completion_marks");
    line_m = key_on_bank(3, 22);
    miss(piece_id(2, 5, 0), line_m, 7, 0);
    step(20);
    hold_free[3] = 1;
    for (int index = 1; index <= 3; index++) begin
      send_host(HP_PAGE_READY, key_on_bank(3, index), '0, 16'h0001);
    end
    send_host(HP_FILL, line_m, '0, 16'h0080);
    step(20);
    send_host(HP_INVALIDATE, key_on_bank(6, 8), 16'h00a1, 16'h0004);
    expect_no_done("the fill MARK was sent");
    if (op_position(OP_MARK, {38'd0, 2'd0}, '0) >= 0) begin
      fail("fence sent while a fill MARK of the snapshot waits");
    end
    hold_free[3] = 0;
    step(30);
    if (count_requests(PR_INV_DONE, '0, 16'h00a1) != 1
        || op_position(OP_MARK, {38'd0, 2'd0}, '0) < op_position(OP_MARK, line_m, 16'h0080)) begin
      fail("fence or INV_DONE behind a fill MARK");
    end

    hold_free[3] = 1;
    for (int index = 4; index <= 7; index++) begin
      send_host(HP_PAGE_READY, key_on_bank(3, index), '0, 16'h0001);
    end
    step(20);
    park_mark(key_on_bank(3, 23), 16'h0011);
    send_host(HP_INVALIDATE, key_on_bank(6, 9), 16'h00a2, 16'h0004);
    expect_no_done("the park MARK was sent", 40, 16'h00a2);
    if (count_ops(OP_MARK, {38'd0, 2'd0}) != 1) begin
      fail("fence sent while a park MARK of the snapshot waits");
    end
    hold_free[3] = 0;
    step(30);
    if (count_requests(PR_INV_DONE, '0, 16'h00a2) != 1 || count_ops(OP_MARK, {38'd0, 2'd0}) != 2) begin
      fail("fence or INV_DONE behind a park MARK");
    end
  endtask

  task automatic test_completion_busy();
    reset_all("completion_busy");
    park_mark(key_on_bank(2, 30), 16'h0000);
    step(10);
    if (ops.size() != 0) begin
      fail("host op for an empty park mark");
    end
    busy <= 16'h8001;
    send_host(HP_INVALIDATE, key_on_bank(3, 12), 16'h0099, 16'h0002);
    step(10);
    busy <= 16'h8000;
    expect_no_done("every busy ticket finished");
    busy <= 16'h0000;
    step(10);
    if (count_requests(PR_INV_DONE, '0, 16'h0099) != 1) begin
      fail("INV_DONE missing once the busy tickets finished");
    end
  endtask

  task automatic test_completion_wrap();
    logic [39:0] line_n;
    reset_all("completion_wrap");
    line_n = key_on_bank(5, 6);
    tail[3] <= 4'd12;
    head[3] <= 4'd5;
    busy <= 16'h0400;
    send_host(HP_INVALIDATE, line_n, 16'h0088, 16'h0001);
    expect_no_done("pipe 3 drained");
    // the head passes the snapshot while a busy ticket holds the slot, and runs on until the
    // difference alone would look unfinished again
    for (int step_index = 6; step_index <= 21; step_index++) begin
      head[3] <= 4'(step_index);
      tail[3] <= 4'(step_index + 4);
      step(2);
    end
    expect_no_done("the busy ticket finished", 10);
    busy <= '0;
    step(20);
    if (count_requests(PR_INV_DONE, '0, 16'h0088) != 1) begin
      fail("INV_DONE missing after the head passed its snapshot");
    end
  endtask

  task automatic test_backpressure();
    logic [39:0] lines [10];
    int received;
    reset_all("backpressure");
    pr_ready <= 1'b0;
    for (int index = 0; index < 10; index++) begin
      lines[index] = key_on_bank(index % NUM_BANKS, 40 + index);
      miss(piece_id(index % 4, index / 4, 0), lines[index], 0, 0);
    end
    step(50);
    if (requests.size() != 0) begin
      fail("pr_ transfer with pr_ready low");
    end
    if (!pr_valid) begin
      fail("pr_valid low with requests queued");
    end
    for (int index = 0; index < 200; index++) begin
      pr_ready <= ($urandom_range(0, 2) == 0);
      step();
    end
    pr_ready <= 1'b1;
    step(20);
    received = count_requests(PR_FILL_REQ, '0, '0, 1, 1);
    if (received != 10) begin
      fail($sformatf("%0d FILL_REQs after back-pressure, expected 10", received));
    end
    for (int index = 0; index < 10; index++) begin
      if (count_requests(PR_FILL_REQ, lines[index], '0) != 1) begin
        fail($sformatf("FILL_REQ of line %0d", index));
      end
      send_host(HP_FILL, lines[index], '0, 16'h0001);
    end
    wait_until_quiet();
    if (pieces_answered != 10) begin
      fail("pieces not answered after back-pressure");
    end
  endtask

  task automatic test_run_low();
    logic [39:0] line_r;
    reset_all("run_low");
    line_r = key_on_bank(1, 8);
    run <= 1'b0;
    miss(piece_id(0, 2, 0), line_r, 6, 0);
    send_host(HP_PAGE_READY, line_r, '0, 16'h0001);
    step(30);
    if (requests.size() != 0 || host_queue.size() != 1 || ops.size() != 0) begin
      fail("transfer on a port while run is low");
    end
    run <= 1'b1;
    step(20);
    if (count_requests(PR_FILL_REQ, line_r, '0) != 1 || count_ops(OP_READY, line_r) != 1) begin
      fail("ports did not resume with run");
    end
    send_host(HP_FILL, line_r, '0, 16'h0040);
    wait_until_quiet();
  endtask

  // fault reports with random outcomes, one outstanding per pipe, while the soak runs
  bit soak_running = 0;
  int soak_reports = 0;

  task automatic random_reports(logic [39:0] lines [24]);
    while (soak_running) begin
      int pipe;
      pipe = $urandom_range(0, 3);
      if (!fault_open[pipe]) begin
        overlap_answer = $urandom_range(0, 1);
        tk_free <= $urandom_range(0, 3) != 0;
        tk_next <= 4'($urandom());
        seg_free <= 7'($urandom_range(0, 64));
        report(pipe, make_desc(lines[$urandom_range(0, 23)], $urandom_range(0, 15), $urandom_range(0, 4095),
                               $urandom_range(1, 4096)), 2'($urandom()) & 2'b01);
        soak_reports++;
      end
      step($urandom_range(0, 6));
    end
  endtask

  // random misses on a few lines, with fills answered late, every queue back-pressured and fault
  // reports decided meanwhile
  task automatic test_soak();
    logic [39:0] lines [24];
    int issued = 0;
    reset_all("soak");
    auto_fill = 1;
    auto_fill_delay = 30;
    random_free = 1;
    note_gaps = 1;
    random_pr_ready = 1;
    for (int index = 0; index < 24; index++) begin
      lines[index] = key_on_bank(index % NUM_BANKS, 60 + index);
      auto_present[lines[index]] = 16'($urandom());
    end
    soak_running = 1;
    fork
      random_reports(lines);
    join_none
    while (issued < SOAK_MISSES) begin
      int id;
      int line;
      int page;
      bit two;
      id = $urandom_range(0, 63);
      if (waiting.exists(id)) begin
        step();
        continue;
      end
      line = $urandom_range(0, 23);
      page = $urandom_range(0, 15);
      two = (page != 15) && ($urandom_range(0, 1) == 1);
      if ($urandom_range(0, 9) == 0) begin
        auto_present[lines[line]] = 16'($urandom());
      end
      miss(id, lines[line], page, two, 2000);
      issued++;
      step($urandom_range(0, 2));
    end
    soak_running = 0;
    random_pr_ready = 0;
    pr_ready <= 1'b1;
    wait_until_quiet(4000);
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (fault_open[pipe]) begin
        fail($sformatf("fault report of pipe %0d never decided", pipe));
      end
    end
    if (waiting.size() != 0) begin
      fail($sformatf("%0d pieces never answered", waiting.size()));
    end
    if (pieces_answered != SOAK_MISSES) begin
      fail($sformatf("%0d pieces answered, expected %0d", pieces_answered, SOAK_MISSES));
    end
    if (total_bank_credits() != MISS_CREDITS_PER_BANK * NUM_BANKS) begin
      fail($sformatf("%0d miss credits at the banks when idle", total_bank_credits()));
    end
    foreach (ops[index]) begin
      if ((ops[index].op == OP_MARK) && (ops[index].mask == '0)) begin
        fail("MARK op with an empty mask");
      end
    end
    $display("- soak: %0d misses, %0d entries, %0d host ops, %0d fault reports", SOAK_MISSES, allocations, ops.size(),
             soak_reports);
  endtask

  initial begin
    test_merge_and_walk();
    test_mark_waits_for_slot();
    test_full_table();
    test_fill_marks();
    test_fill_marks_every_entry();
    test_unsolicited_fill();
    test_inval_slots();
    test_host_ops_and_events();
    test_decisions();
    test_slot_match();
    test_request_merge();
    test_completion();
    test_completion_marks();
    test_completion_busy();
    test_completion_wrap();
    test_backpressure();
    test_run_low();
    test_soak();
    if (errors == 0) begin
      $display("PASS odp_miss_tb (%0d banks)", NUM_BANKS);
      $finish;
    end else begin
      $display("FAIL odp_miss_tb (%0d banks): %0d errors", NUM_BANKS, errors);
      $fatal(1);
    end
  end

  initial begin
    #5ms;
    $display("FAIL odp_miss_tb: time-out");
    $fatal(1);
  end

endmodule

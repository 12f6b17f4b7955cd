// Unit testbench of odp_pipe with bank and miss unit stand-ins
module odp_pipe_tb
  import odp_pkg::*;
#(
  parameter int BANK_BITS = 3,
  parameter int NUM_BANKS = 8
);

  localparam int PIPE_ID = 1;
  localparam int HOLD_BANK = NUM_BANKS - 3;
  localparam int TIMEOUT = 40000;

  typedef struct packed {
    logic [2:0] bank;
    logic [KEY_BITS-1:0] key;
    logic [3:0] page;
    logic two;
    logic [2:0] entry;
    logic piece;
  } lookup_expect_t;

  typedef struct packed {
    logic [2:0] entry;
    logic [DESC_BITS-1:0] desc;
    logic [1:0] absent;
    logic held;
    logic [1:0] kind;
    logic [3:0] ticket;
  } fault_expect_t;

  typedef struct packed {
    logic [31:0] due;
    odp_answer_t answer;
  } pending_answer_t;

  // device under test
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic run = 1'b0;
  logic pl_valid = 1'b0;
  logic [DESC_BITS-1:0] pl_desc = '0;
  logic pl_ready;
  logic vd_valid;
  logic [15:0] vd_verdict;
  logic vd_ready = 1'b0;
  odp_lookup_t lookup;
  odp_bankrsp_t rsp [NUM_BANKS];
  logic [NUM_BANKS-1:0] credit = '0;
  odp_answer_t answer = '0;
  logic [HELD_BITS-1:0] held = '0;
  odp_fault_t fault;
  logic fault_ready = 1'b0;
  logic [3:0] tail;
  logic [3:0] head;
  logic accepted;

  always #5 clk = ~clk;

  odp_pipe #(
    .PIPE_ID   (PIPE_ID),
    .BANK_BITS (BANK_BITS),
    .NUM_BANKS (NUM_BANKS)
  ) u_dut (
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .test_en     (1'b0),
    .pl_valid    (pl_valid),
    .pl_desc     (pl_desc),
    .pl_ready    (pl_ready),
    .vd_valid    (vd_valid),
    .vd_verdict  (vd_verdict),
    .vd_ready    (vd_ready),
    .lookup      (lookup),
    .rsp         (rsp),
    .credit      (credit),
    .answer      (answer),
    .held        (held),
    .fault       (fault),
    .fault_ready (fault_ready),
    .tail        (tail),
    .head        (head),
    .accepted    (accepted)
  );

  // knobs
  int stall_percent = 0;
  logic [NUM_BANKS-1:0] bank_hold = '0;
  int vd_ready_percent = 100;
  int fault_ready_percent = 100;
  int gap_percent = 0;
  int noise_percent = 0;
  int miss_delay_min = 10;
  int miss_delay_max = 10;
  int decision_delay = 4;
  int decision_mode = 0;
  int present_percent = 100;
  int cached_percent = 100;
  logic [63:0] salt = 64'h1234_5678_9abc_def0;
  logic [HELD_BITS-1:0] held_vector = '0;
  bit present_map [logic [PAGE_KEY_BITS-1:0]];
  bit cached_map [logic [KEY_BITS-1:0]];

  // scoreboard
  int unsigned cycle = 0;
  int errors = 0;
  int accepted_count = 0;
  int accepted_pulses = 0;
  int verdicts_left = 0;
  int lookups_seen = 0;
  int faults_seen = 0;
  int lookups_at_bank [NUM_BANKS];
  logic [2:0] last_lookup_bank [2];
  int unsigned take_cycle = 0;
  int unsigned verdict_rise_cycle = 0;
  logic [DESC_BITS-1:0] send_queue [$];
  lookup_expect_t lookup_queue [$];
  logic [15:0] verdict_queue [$];
  fault_expect_t fault_queue [$];
  pending_answer_t pending [$];
  odp_lookup_t slot [NUM_BANKS][$];
  odp_lookup_t read_item [NUM_BANKS];
  logic [NUM_BANKS-1:0] read_valid = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reference
  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] state;
    state = value ^ salt;
    state = state * 64'h9e37_79b9_7f4a_7c15;
    state = state ^ (state >> 31);
    state = state * 64'hbf58_476d_1ce4_e5b9;
    state = state ^ (state >> 29);
    return state;
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic bit page_present(input logic [PAGE_KEY_BITS-1:0] key);
    if (present_map.exists(key)) begin
      return present_map[key];
    end
    return int'(mix({20'd0, key}) % 64'd100) < present_percent;
  endfunction

  function automatic bit line_cached(input logic [KEY_BITS-1:0] key);
    if (cached_map.exists(key)) begin
      return cached_map[key];
    end
    return int'(mix({24'hc0ffee, key}) % 64'd100) < cached_percent;
  endfunction

  function automatic logic [2:0] reference_bank(input logic [KEY_BITS-1:0] key);
    logic [2:0] bank;
    bank = key[2:0] & 3'((1 << BANK_BITS) - 1);
    for (int position = BANK_BITS + 8; position < KEY_BITS; position++) begin
      bank[(position - BANK_BITS - 8) % BANK_BITS] ^= key[position];
    end
    return bank;
  endfunction

  function automatic logic [5:0] reference_held_index(input logic [PAGE_KEY_BITS-1:0] key);
    logic [5:0] index;
    index = '0;
    for (int position = 0; position < PAGE_KEY_BITS; position++) begin
      index[position % 6] ^= key[position];
    end
    return index;
  endfunction

  function automatic logic [1:0] decision_kind(input int number);
    case (decision_mode)
      0: return VERDICT_PARK;
      1: return VERDICT_NAK;
      default: return number[0] ? VERDICT_NAK : VERDICT_PARK;
    endcase
  endfunction

  function automatic logic [3:0] ticket_of(input int number);
    return 4'(number * 7 + 3);
  endfunction

  function automatic logic [DESC_BITS-1:0] make_desc(input logic [7:0] region, input logic [35:0] vpn, input int offset, input int length);
    odp_desc_t desc;
    desc.region = region;
    desc.vpn = vpn;
    desc.offset = 12'(offset);
    desc.length = 13'(length);
    desc.opaque = 27'($urandom);
    return desc;
  endfunction

  task automatic expect_placement(input logic [DESC_BITS-1:0] raw, input int number);
    odp_desc_t desc;
    logic [2:0] entry;
    logic bad;
    logic two;
    logic split;
    logic [PAGE_KEY_BITS-1:0] page_first;
    logic [PAGE_KEY_BITS-1:0] page_second;
    logic [1:0] absent;
    logic held_hit;
    logic [1:0] kind;
    lookup_expect_t item;
    fault_expect_t report;
    desc = raw;
    entry = 3'(number);
    bad = (desc.length == 13'd0) || (desc.length > 13'd4096);
    two = (int'(desc.offset) + int'(desc.length)) > 4096;
    split = two && (desc.vpn[3:0] == 4'hf);
    page_first = {desc.region, desc.vpn};
    page_second = {desc.region, desc.vpn + 36'd1};
    if (bad) begin
      verdict_queue.push_back({number[7:0], 6'd0, VERDICT_ERROR});
      return;
    end
    item.bank = reference_bank(page_first[43:4]);
    item.key = page_first[43:4];
    item.page = page_first[3:0];
    item.two = two && !split;
    item.entry = entry;
    item.piece = 1'b0;
    lookup_queue.push_back(item);
    if (split) begin
      item.bank = reference_bank(page_second[43:4]);
      item.key = page_second[43:4];
      item.page = 4'd0;
      item.two = 1'b0;
      item.piece = 1'b1;
      lookup_queue.push_back(item);
    end
    absent = {two && !page_present(page_second), !page_present(page_first)};
    held_hit = held_vector[reference_held_index(page_first)] || (two && held_vector[reference_held_index(page_second)]);
    if ((absent == 2'b00) && !held_hit) begin
      verdict_queue.push_back({number[7:0], 6'd0, VERDICT_WRITE});
      return;
    end
    kind = (absent == 2'b00) ? VERDICT_WRITE : decision_kind(number);
    report.entry = entry;
    report.desc = raw;
    report.absent = absent;
    report.held = held_hit;
    report.kind = kind;
    report.ticket = ticket_of(number);
    fault_queue.push_back(report);
    verdict_queue.push_back({number[7:0], (kind == VERDICT_WRITE) ? 2'b00 : absent, (kind == VERDICT_PARK) ? report.ticket : 4'd0, kind});
  endtask

  // placement driver
  always @(posedge clk) begin
    if (pl_valid && pl_ready) begin
      expect_placement(pl_desc, accepted_count);
      accepted_count <= accepted_count + 1;
      take_cycle <= cycle;
      void'(send_queue.pop_front());
    end
    if (pl_valid && !pl_ready) begin
      pl_valid <= 1'b1;
    end else if ((send_queue.size() > 0) && !chance(gap_percent)) begin
      pl_valid <= 1'b1;
      pl_desc <= send_queue[0];
    end else begin
      pl_valid <= 1'b0;
    end
  end

  // lookup check and bank stand-ins
  always @(posedge clk) begin
    if (lookup.valid && !rst) begin
      lookup_expect_t item;
      lookups_seen <= lookups_seen + 1;
      lookups_at_bank[lookup.bank] <= lookups_at_bank[lookup.bank] + 1;
      last_lookup_bank[0] <= lookup.bank;
      last_lookup_bank[1] <= last_lookup_bank[0];
      if (lookup_queue.size() == 0) begin
        $display("ERROR cycle %0d: unexpected lookup %h", cycle, lookup);
        errors++;
      end else begin
        item = lookup_queue.pop_front();
        if ({lookup.bank, lookup.key, lookup.page, lookup.two, lookup.entry, lookup.piece} != item) begin
          $display("ERROR cycle %0d: lookup %h, expected %h", cycle, {lookup.bank, lookup.key, lookup.page, lookup.two, lookup.entry, lookup.piece}, item);
          errors++;
        end
      end
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      odp_bankrsp_t response;
      response = '0;
      if (read_valid[bank]) begin
        logic [PAGE_KEY_BITS-1:0] first;
        logic [PAGE_KEY_BITS-1:0] second;
        logic [1:0] absent;
        pending_answer_t late;
        first = {read_item[bank].key, read_item[bank].page};
        second = {read_item[bank].key, read_item[bank].page + 4'd1};
        // A one-page piece gets a random second bit, which the pipe must ignore.
        absent[0] = !page_present(first);
        absent[1] = read_item[bank].two ? !page_present(second) : 1'($urandom);
        response.valid = 1'b1;
        response.pipe = 2'(PIPE_ID);
        response.entry = read_item[bank].entry;
        response.piece = read_item[bank].piece;
        if (line_cached(read_item[bank].key)) begin
          response.absent = absent;
        end else begin
          response.miss = 1'b1;
          response.absent = 2'($urandom);
          late.due = cycle + 32'($urandom_range(miss_delay_max, miss_delay_min));
          late.answer = '0;
          late.answer.valid = 1'b1;
          late.answer.pipe = 2'(PIPE_ID);
          late.answer.entry = read_item[bank].entry;
          late.answer.kind = ANSWER_PIECE;
          late.answer.piece = read_item[bank].piece;
          late.answer.absent = absent;
          late.answer.verdict = 2'($urandom);
          late.answer.ticket = 4'($urandom);
          pending.push_back(late);
        end
      end else if (chance(noise_percent)) begin
        response = odp_bankrsp_t'($urandom);
        if (response.pipe == 2'(PIPE_ID)) begin
          response.valid = 1'b0;
        end
      end
      rsp[bank] <= response;
      credit[bank] <= 1'b0;
      read_valid[bank] <= 1'b0;
      if ((slot[bank].size() > 0) && !bank_hold[bank] && !chance(stall_percent)) begin
        read_item[bank] <= slot[bank].pop_front();
        read_valid[bank] <= 1'b1;
        credit[bank] <= 1'b1;
      end
      if (lookup.valid && !rst && (lookup.bank == 3'(bank))) begin
        slot[bank].push_back(lookup);
        if (slot[bank].size() > PIPE_SLOT_DEPTH) begin
          $display("ERROR cycle %0d: lookup without a credit at bank %0d", cycle, bank);
          errors++;
        end
      end
    end
  end

  // Counts pieces answered after a piece that was sent later, to show that the random runs reorder.
  int issue_order [16];
  int newest_answered = -1;
  int reordered = 0;

  always @(posedge clk) begin
    if (lookup.valid && !rst) begin
      issue_order[{lookup.entry, lookup.piece}] <= lookups_seen;
    end
    for (int source = 0; source <= NUM_BANKS; source++) begin
      logic hit;
      logic [3:0] slot_index;
      if (source < NUM_BANKS) begin
        hit = rsp[source].valid && (rsp[source].pipe == 2'(PIPE_ID)) && !rsp[source].miss;
        slot_index = {rsp[source].entry, rsp[source].piece};
      end else begin
        hit = answer.valid && (answer.pipe == 2'(PIPE_ID)) && (answer.kind == ANSWER_PIECE);
        slot_index = {answer.entry, answer.piece};
      end
      if (hit && !rst) begin
        if (issue_order[slot_index] < newest_answered) begin
          reordered++;
        end else begin
          newest_answered = issue_order[slot_index];
        end
      end
    end
  end

  // fault check and miss unit stand-in
  fault_expect_t fault_held_report;
  logic fault_was_waiting = 1'b0;

  always @(posedge clk) begin
    if (fault.valid && fault_ready && !rst) begin
      fault_expect_t report;
      pending_answer_t decision;
      faults_seen <= faults_seen + 1;
      if (fault_queue.size() == 0) begin
        $display("ERROR cycle %0d: unexpected fault report for entry %0d", cycle, fault.entry);
        errors++;
      end else begin
        report = fault_queue.pop_front();
        if ((fault.pipe != 2'(PIPE_ID)) || (fault.entry != report.entry) || (fault.desc != report.desc) || (fault.absent != report.absent) || (fault.held != report.held)) begin
          $display("ERROR cycle %0d: fault %h, expected entry %0d desc %h absent %b held %b", cycle, fault, report.entry, report.desc, report.absent, report.held);
          errors++;
        end
        decision.due = cycle + 32'(decision_delay);
        decision.answer.valid = 1'b1;
        decision.answer.pipe = 2'(PIPE_ID);
        decision.answer.entry = fault.entry;
        decision.answer.kind = ANSWER_DECISION;
        decision.answer.piece = 1'($urandom);
        decision.answer.absent = report.absent;
        decision.answer.verdict = report.kind;
        decision.answer.ticket = report.ticket;
        pending.push_back(decision);
      end
    end
    if (fault_was_waiting && !rst && ({fault.valid, fault.entry, fault.desc, fault.absent, fault.held} != {1'b1, fault_held_report.entry, fault_held_report.desc, fault_held_report.absent, fault_held_report.held})) begin
      $display("ERROR cycle %0d: fault report changed before it was taken", cycle);
      errors++;
    end
    fault_was_waiting <= fault.valid && !fault_ready;
    fault_held_report <= {fault.entry, fault.desc, fault.absent, fault.held, 2'b00, 4'd0};
    fault_ready <= chance(fault_ready_percent);
    held <= held_vector;
  end

  always @(posedge clk) begin
    odp_answer_t next;
    next = '0;
    if (chance(noise_percent)) begin
      next = odp_answer_t'({$urandom, $urandom});
      if (next.pipe == 2'(PIPE_ID)) begin
        next.valid = 1'b0;
      end
    end
    for (int index = 0; index < pending.size(); index++) begin
      if (pending[index].due <= cycle) begin
        next = pending[index].answer;
        pending.delete(index);
        break;
      end
    end
    answer <= next;
  end

  // verdict check
  logic [15:0] verdict_waiting;
  logic verdict_was_waiting = 1'b0;
  logic verdict_was_valid = 1'b0;

  always @(posedge clk) begin
    if (vd_valid && vd_ready) begin
      logic [15:0] expected;
      verdicts_left <= verdicts_left + 1;
      if (verdict_queue.size() == 0) begin
        $display("ERROR cycle %0d: unexpected verdict %h", cycle, vd_verdict);
        errors++;
      end else begin
        expected = verdict_queue.pop_front();
        if (vd_verdict != expected) begin
          $display("ERROR cycle %0d: verdict %h, expected %h", cycle, vd_verdict, expected);
          errors++;
        end
      end
    end
    if (vd_valid && !verdict_was_valid) begin
      verdict_rise_cycle <= cycle;
    end
    if (verdict_was_waiting && run && !rst && (!vd_valid || (vd_verdict != verdict_waiting))) begin
      $display("ERROR cycle %0d: verdict dropped or changed before it was taken", cycle);
      errors++;
    end
    verdict_was_valid <= vd_valid;
    verdict_was_waiting <= vd_valid && !vd_ready;
    verdict_waiting <= vd_verdict;
    vd_ready <= chance(vd_ready_percent);
  end

  // port and counter rules
  logic take_before = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (4'(tail - head) > 4'd8) begin
        $display("ERROR cycle %0d: tail %0d head %0d hold more than 8 entries", cycle, tail, head);
        errors++;
      end
      if (head != 4'(verdicts_left)) begin
        $display("ERROR cycle %0d: head %0d after %0d verdicts", cycle, head, verdicts_left);
        errors++;
      end
      if (accepted != take_before) begin
        $display("ERROR cycle %0d: accepted pulse %b, handshake %b", cycle, accepted, take_before);
        errors++;
      end
      if (!run && (pl_ready || vd_valid)) begin
        $display("ERROR cycle %0d: port open while run is low", cycle);
        errors++;
      end
    end else if (pl_ready || vd_valid) begin
      $display("ERROR cycle %0d: port open during reset", cycle);
      errors++;
    end
    if (accepted && !rst) begin
      accepted_pulses <= accepted_pulses + 1;
    end
    take_before <= pl_valid && pl_ready;
  end

  // sequencing
  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(input string name);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0) || (verdict_queue.size() > 0) || (pending.size() > 0) || pl_valid || vd_valid) begin
      step(1);
      waited++;
      if (waited > TIMEOUT) begin
        $display("ERROR %s: no progress, %0d placements and %0d verdicts outstanding", name, send_queue.size(), verdict_queue.size());
        errors++;
        send_queue.delete();
        verdict_queue.delete();
        return;
      end
    end
    step(4);
    if ((lookup_queue.size() > 0) || (fault_queue.size() > 0)) begin
      $display("ERROR %s: %0d lookups and %0d fault reports missing", name, lookup_queue.size(), fault_queue.size());
      errors++;
      lookup_queue.delete();
      fault_queue.delete();
    end
  endtask

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      $display("ERROR cycle %0d: %s", cycle, text);
      errors++;
    end
  endtask

  // Flops start at random values in this simulation, so this shows that reset reaches them all.
  task automatic check_reset_state(input string name);
    check(lookup == '0, {name, ": lookup register cleared"});
    check({fault.valid, fault.entry, fault.desc, fault.absent, fault.held} == '0, {name, ": fault report cleared"});
    check({vd_valid, vd_verdict, tail, head, accepted, pl_ready} == '0, {name, ": ports and counters cleared"});
  endtask

  task automatic quiet_knobs();
    stall_percent = 0;
    bank_hold = '0;
    vd_ready_percent = 100;
    fault_ready_percent = 100;
    gap_percent = 0;
    noise_percent = 0;
    miss_delay_min = 10;
    miss_delay_max = 10;
    decision_delay = 4;
    decision_mode = 0;
    present_percent = 100;
    cached_percent = 100;
    held_vector = '0;
    present_map.delete();
    cached_map.delete();
  endtask

  // finds a line at the given bank
  function automatic logic [35:0] vpn_at_bank(input logic [7:0] region, input int bank, input int skip);
    int found;
    found = 0;
    for (int line = 0; line < 4096; line++) begin
      if (reference_bank({region, 32'(line) + 32'h0123_4000}) == 3'(bank)) begin
        if (found == skip) begin
          return {32'(line) + 32'h0123_4000, 4'd6};
        end
        found++;
      end
    end
    return '0;
  endfunction

  int lookups_before;
  int faults_before;
  int accepted_before;
  int verdicts_before;
  logic [35:0] vpn;

  initial begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      rsp[bank] = '0;
      lookups_at_bank[bank] = 0;
    end
    step(4);
    rst = 1'b0;
    step(1);
    check_reset_state("first reset");
    step(2);
    run = 1'b1;
    step(2);

    // single-page hit and its latency
    quiet_knobs();
    lookups_before = lookups_seen;
    send_queue.push_back(make_desc(8'h3c, 36'h1_2345_6782, 100, 200));
    drain("hit");
    check(lookups_seen - lookups_before == 1, "single-page hit made one lookup");
    check(verdict_rise_cycle - 1 - take_cycle == 7, "hit latency is 7 cycles");
    $display("hit latency %0d cycles", verdict_rise_cycle - 1 - take_cycle);

    // two pages in one line
    lookups_before = lookups_seen;
    send_queue.push_back(make_desc(8'h3c, 36'h1_2345_6785, 3000, 2000));
    drain("two pages, one line");
    check(lookups_seen - lookups_before == 1, "two pages in one line made one lookup");
    present_map[{8'h3c, 36'h1_2345_6786}] = 1'b0;
    decision_mode = 0;
    faults_before = faults_seen;
    send_queue.push_back(make_desc(8'h3c, 36'h1_2345_6785, 4095, 2));
    drain("two pages, second absent");
    check(faults_seen - faults_before == 1, "second page absent gave one fault report");

    // two pages across a line boundary
    quiet_knobs();
    lookups_before = lookups_seen;
    send_queue.push_back(make_desc(8'h3c, 36'h1_2345_678f, 4000, 200));
    drain("line crossing");
    check(lookups_seen - lookups_before == 2, "line crossing made two lookups");
    check(last_lookup_bank[0] != last_lookup_bank[1], "line crossing went to two banks");
    present_map[{8'h3c, 36'h1_2345_6790}] = 1'b0;
    present_map[{8'h3c, 36'h1_2345_678f}] = 1'b0;
    faults_before = faults_seen;
    decision_mode = 1;
    send_queue.push_back(make_desc(8'h3c, 36'h1_2345_678f, 10, 4096));
    drain("line crossing, both absent");
    check(faults_seen - faults_before == 1, "two absent pages gave one fault report");

    // malformed lengths
    quiet_knobs();
    lookups_before = lookups_seen;
    faults_before = faults_seen;
    send_queue.push_back(make_desc(8'h01, 36'h0_0000_0010, 0, 0));
    send_queue.push_back(make_desc(8'h01, 36'h0_0000_0010, 0, 4097));
    send_queue.push_back(make_desc(8'h01, 36'h0_0000_001f, 4095, 8191));
    send_queue.push_back(make_desc(8'h01, 36'h0_0000_0010, 0, 4096));
    drain("malformed");
    check(lookups_seen - lookups_before == 1, "malformed placements made no lookup");
    check(faults_seen - faults_before == 0, "malformed placements made no fault report");

    // absent page, parked then refused
    quiet_knobs();
    present_map[{8'h22, 36'h0_0040_0003}] = 1'b0;
    faults_before = faults_seen;
    decision_mode = 0;
    send_queue.push_back(make_desc(8'h22, 36'h0_0040_0003, 0, 64));
    drain("absent, park");
    decision_mode = 1;
    send_queue.push_back(make_desc(8'h22, 36'h0_0040_0003, 64, 64));
    drain("absent, nak");
    check(faults_seen - faults_before == 2, "each absent placement gave one fault report");

    // miss answered later by the miss unit
    quiet_knobs();
    cached_map[{8'h22, 32'h0005_0000}] = 1'b0;
    miss_delay_min = 30;
    miss_delay_max = 30;
    send_queue.push_back(make_desc(8'h22, 36'h0_0050_0001, 0, 64));
    drain("miss, present");
    check(verdict_rise_cycle - 1 - take_cycle > 30, "missed piece waited for its answer");
    present_map[{8'h22, 36'h0_0050_0002}] = 1'b0;
    faults_before = faults_seen;
    send_queue.push_back(make_desc(8'h22, 36'h0_0050_0001, 2048, 4096));
    drain("miss, absent");
    check(faults_seen - faults_before == 1, "missed absent page gave one fault report");

    // held filter hit resolved to WRITE
    quiet_knobs();
    held_vector[reference_held_index({8'h22, 36'h0_0060_0004})] = 1'b1;
    faults_before = faults_seen;
    send_queue.push_back(make_desc(8'h22, 36'h0_0060_0004, 0, 64));
    drain("held");
    check(faults_seen - faults_before == 1, "held page gave one fault report");

    // held filter hit on the second page only
    quiet_knobs();
    held_vector[reference_held_index({8'h22, 36'h0_0060_0014})] = 1'b1;
    check(reference_held_index({8'h22, 36'h0_0060_0014}) != reference_held_index({8'h22, 36'h0_0060_0013}), "held indices of the two pages differ");
    faults_before = faults_seen;
    send_queue.push_back(make_desc(8'h22, 36'h0_0060_0013, 4000, 200));
    drain("held, second page");
    check(faults_seen - faults_before == 1, "held second page gave one fault report");

    // credits
    quiet_knobs();
    bank_hold[HOLD_BANK] = 1'b1;
    lookups_before = lookups_at_bank[HOLD_BANK];
    for (int index = 0; index < 4; index++) begin
      send_queue.push_back(make_desc(8'h44, vpn_at_bank(8'h44, HOLD_BANK, index), 0, 128));
    end
    step(40);
    check(lookups_at_bank[HOLD_BANK] - lookups_before == PIPE_SLOT_DEPTH, "no lookup to a bank without a credit");
    bank_hold = '0;
    drain("credits");
    check(lookups_at_bank[HOLD_BANK] - lookups_before == 4, "held lookups went after the credits returned");

    // verdicts held back: the tracker fills and intake stops
    quiet_knobs();
    vd_ready_percent = 0;
    accepted_before = accepted_count;
    for (int index = 0; index < 12; index++) begin
      send_queue.push_back(make_desc(8'h45, 36'h0_0070_0000 + 36'(index * 16), 0, 512));
    end
    step(60);
    check(accepted_count - accepted_before == TRACKER_DEPTH + 2, "eight entries, the input and the spare register filled");
    check(!pl_ready, "pl_ready low with the tracker full");
    check(4'(tail - head) == 4'd8, "tail and head eight apart");
    check(vd_valid, "oldest verdict waits");
    vd_ready_percent = 100;
    verdicts_before = verdicts_left;
    step(2 * TRACKER_DEPTH + 2);
    check(verdicts_left - verdicts_before == TRACKER_DEPTH + 1, "held-back verdicts leave every other cycle");
    drain("verdicts held back");

    // run low closes both ports
    quiet_knobs();
    vd_ready_percent = 0;
    send_queue.push_back(make_desc(8'h46, 36'h0_0080_0000, 0, 512));
    step(12);
    check(vd_valid, "verdict ready before run falls");
    run = 1'b0;
    send_queue.push_back(make_desc(8'h46, 36'h0_0080_0010, 0, 512));
    accepted_before = accepted_count;
    vd_ready_percent = 100;
    step(10);
    check(!vd_valid && !pl_ready, "run low closes pl_ready and vd_valid");
    check(accepted_count == accepted_before, "nothing accepted while run is low");
    run = 1'b1;
    drain("run low");

    // random traffic with out-of-order responses
    for (int phase = 0; phase < 12; phase++) begin
      quiet_knobs();
      salt = {$urandom, $urandom};
      stall_percent = 10 + 7 * (phase % 5);
      vd_ready_percent = (phase % 3 == 0) ? 100 : 40 + 5 * phase;
      fault_ready_percent = 30 + 5 * phase;
      gap_percent = (phase % 4) * 15;
      noise_percent = 50;
      miss_delay_min = 3;
      miss_delay_max = 40;
      decision_delay = 2 + phase;
      decision_mode = phase % 3;
      present_percent = (phase % 2 == 0) ? 85 : 97;
      cached_percent = 50 + 4 * phase;
      for (int bit_index = 0; bit_index < phase % 4; bit_index++) begin
        held_vector[$urandom_range(63, 0)] = 1'b1;
      end
      for (int index = 0; index < 400; index++) begin
        int offset;
        int length;
        offset = (index % 5 == 0) ? 4096 - int'($urandom_range(64, 1)) : int'($urandom_range(4095, 0));
        length = int'($urandom_range(4096, 1));
        if (index % 37 == 5) begin
          length = 0;
        end else if (index % 41 == 7) begin
          length = int'($urandom_range(8191, 4097));
        end
        vpn = {20'h00ab_c, 12'($urandom_range(40, 0)), 4'($urandom)};
        send_queue.push_back(make_desc(8'($urandom_range(2, 0)), vpn, offset, length));
      end
      drain($sformatf("random phase %0d", phase));
    end

    step(4);
    check(accepted_pulses == accepted_count, "one accepted pulse per placement");
    check(verdicts_left == accepted_count, "one verdict per placement");
    $display("%0d placements, %0d lookups, %0d fault reports, %0d verdicts, %0d pieces answered out of order", accepted_count, lookups_seen, faults_seen, verdicts_left, reordered);
    check(reordered > 100, "responses came back out of order");

    // reset in mid-traffic; run falls with rst, as the top level's enable flops guarantee
    quiet_knobs();
    stall_percent = 30;
    vd_ready_percent = 50;
    for (int index = 0; index < 20; index++) begin
      send_queue.push_back(make_desc(8'h47, 36'h0_0090_0000 + 36'(index * 16), 0, 512));
    end
    step(15);
    rst = 1'b1;
    run = 1'b0;
    step(4);
    send_queue.delete();
    lookup_queue.delete();
    verdict_queue.delete();
    fault_queue.delete();
    pending.delete();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      slot[bank].delete();
    end
    read_valid = '0;
    accepted_count = 0;
    accepted_pulses = 0;
    verdicts_left = 0;
    rst = 1'b0;
    step(1);
    check_reset_state("reset in mid-traffic");
    step(2);
    run = 1'b1;
    send_queue.push_back(make_desc(8'h47, 36'h0_00a0_0000, 0, 512));
    send_queue.push_back(make_desc(8'h47, 36'h0_00a0_0000, 0, 0));
    drain("after reset");
    check(accepted_count == 2, "two placements after reset");
    check(verdicts_left == 2, "two verdicts after reset, numbered from 0");
    if (errors == 0) begin
      $display("PASS odp_pipe (%0d banks)", NUM_BANKS);
      $finish;
    end else begin
      $fatal(1, "FAIL odp_pipe (%0d banks): %0d errors", NUM_BANKS, errors);
    end
  end

endmodule

// Unit testbench of odp_bank, with a model of both ways that follows every op the bank takes
module odp_bank_tb
  import odp_pkg::*;
#(
  parameter int BANK_ID = 2,
  parameter int BANK_BITS = 3
);

  typedef struct packed {
    logic valid;
    logic [TAG_FIELD_BITS-1:0] tag;
    logic [15:0] dirty;
    logic [15:0] present;
  } way_t;

  typedef struct {
    int cycle;
    int requester;
    logic [KEY_BITS-1:0] key;
    bit writes;
  } take_t;

  // bank ports
  logic clk;
  logic rst;
  logic test_en;
  logic init_done;
  odp_lookup_t lookup [NUM_PIPES];
  odp_hostop_t hostop;
  logic host_free;
  logic miss_credit;
  logic [9:0] levels;
  odp_bankrsp_t rsp;
  logic [3:0] slot_free;
  odp_note_t note_in;
  logic note_in_valid;
  logic note_in_ready;
  odp_note_t note_out;
  logic note_out_valid;
  logic note_out_ready;
  odp_dirty_t dirty_in;
  logic dirty_in_valid;
  logic dirty_in_ready;
  odp_dirty_t dirty_out;
  logic dirty_out_valid;
  logic dirty_out_ready;
  logic [3:0] fence_from_east;
  logic [3:0] fence_to_west;

  odp_bank #(
    .BANK_ID   (BANK_ID),
    .BANK_BITS (BANK_BITS)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .test_en         (test_en),
    .init_done       (init_done),
    .lookup          (lookup),
    .hostop          (hostop),
    .host_free       (host_free),
    .miss_credit     (miss_credit),
    .levels          (levels),
    .rsp             (rsp),
    .slot_free       (slot_free),
    .note_in         (note_in),
    .note_in_valid   (note_in_valid),
    .note_in_ready   (note_in_ready),
    .note_out        (note_out),
    .note_out_valid  (note_out_valid),
    .note_out_ready  (note_out_ready),
    .dirty_in        (dirty_in),
    .dirty_in_valid  (dirty_in_valid),
    .dirty_in_ready  (dirty_in_ready),
    .dirty_out       (dirty_out),
    .dirty_out_valid (dirty_out_valid),
    .dirty_out_ready (dirty_out_ready),
    .fence_from_east (fence_from_east),
    .fence_to_west   (fence_to_west)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // errors
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic expect_true(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  // knobs
  int send_rate = 100;
  int note_ready_rate = 100;
  int dirty_ready_rate = 100;
  int upstream_rate = 100;
  int east_fence_rate = 0;
  bit auto_credit = 1'b1;
  int manual_credits = 0;

  // what the tests want sent
  odp_lookup_t send_lookups [NUM_PIPES][$];
  odp_hostop_t send_hostops [$];
  odp_note_t send_up_notes [$];
  odp_dirty_t send_up_dirty [$];

  // model
  way_t model_ways [256][2];
  bit model_victim;
  odp_lookup_t model_pipe_slot [NUM_PIPES][$];
  odp_hostop_t model_host_slot [$];
  odp_bankrsp_t expect_rsp [int];
  odp_note_t expect_own_notes [$];
  odp_note_t expect_up_notes [$];
  odp_dirty_t expect_own_dirty [$];
  odp_dirty_t expect_up_dirty [$];
  logic [3:0] expect_fence [int];
  int own_made;
  int own_made_before;
  int own_left;
  int marker_wait [$];
  int marker_hosts [$];
  int pipe_credit [NUM_PIPES];
  int host_credit;
  int bank_credit;
  bit credit_return_now;
  logic [3:0] expect_slot_free;
  logic expect_host_free;
  int last_take_cycle;
  bit last_take_wrote;

  // logs
  take_t take_log [$];
  odp_bankrsp_t rsp_log [$];
  odp_note_t note_log [$];
  odp_dirty_t dirty_log [$];

  // coverage counts
  int count_hit;
  int count_miss;
  int count_absent;
  int count_dirty_set;
  int count_fill_match;
  int count_fill_free;
  int count_fill_evict;
  int count_host;
  int count_stall_after_write;
  int count_fence;
  int count_marker_held;
  int count_marker_host;

  function automatic logic [KEY_BITS-1:0] make_key(input int tag, input int set);
    logic [KEY_BITS-1:0] key;
    key = (KEY_BITS'(tag) << (BANK_BITS + 8)) | (KEY_BITS'(set) << BANK_BITS);
    key[2:0] = key[2:0] ^ bank_of(key, BANK_BITS) ^ 3'(BANK_ID);
    return key;
  endfunction

  function automatic int find_way(input logic [KEY_BITS-1:0] key);
    logic [7:0] set;
    set = set_of(key, BANK_BITS);
    for (int way = 0; way < 2; way++) begin
      if (model_ways[set][way].valid && model_ways[set][way].tag == tag_of(key, BANK_BITS)) begin
        return way;
      end
    end
    return -1;
  endfunction

  task automatic apply_lookup(input int pipe, input odp_lookup_t item, output bit writes, output bit hit);
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] mask;
    logic [7:0] set;
    int way;
    odp_bankrsp_t expected;
    odp_note_t note;
    odp_dirty_t record;
    first = 16'd1 << item.page;
    second = item.two ? (16'd1 << (item.page + 4'd1)) : 16'd0;
    mask = first | second;
    set = set_of(item.key, BANK_BITS);
    way = find_way(item.key);
    expected = '0;
    expected.valid = 1'b1;
    expected.pipe = 2'(pipe);
    expected.entry = item.entry;
    expected.piece = item.piece;
    writes = 1'b0;
    hit = way >= 0;
    if (!hit) begin
      expected.miss = 1'b1;
      note.kind = NOTE_MISS;
      note.key = item.key;
      note.mask = mask;
      note.id = {2'(pipe), item.entry, item.piece};
      note.tag = '0;
      expect_own_notes.push_back(note);
      count_miss++;
    end else begin
      expected.absent[0] = (model_ways[set][way].present & first) == '0;
      expected.absent[1] = second != '0 && (model_ways[set][way].present & second) == '0;
      count_hit++;
      if (expected.absent != '0) begin
        count_absent++;
      end else if ((mask & ~model_ways[set][way].dirty) != '0) begin
        writes = 1'b1;
        record.key = item.key;
        record.mask = mask & ~model_ways[set][way].dirty;
        expect_own_dirty.push_back(record);
        own_made++;
        model_ways[set][way].dirty = model_ways[set][way].dirty | mask;
        count_dirty_set++;
      end
    end
    expect_rsp[cycle + 2] = expected;
  endtask

  task automatic apply_host(input odp_hostop_t op);
    logic [7:0] set;
    int way;
    odp_note_t note;
    odp_dirty_t record;
    set = set_of(op.key, BANK_BITS);
    way = find_way(op.key);
    note.key = op.key;
    note.mask = op.mask;
    note.id = '0;
    note.tag = op.tag;
    count_host++;
    case (op.op)
      OP_FILL: begin
        if (way >= 0) begin
          model_ways[set][way].present = op.mask;
          model_ways[set][way].dirty = model_ways[set][way].dirty & op.mask;
          count_fill_match++;
        end else begin
          if (!model_ways[set][0].valid) begin
            way = 0;
            count_fill_free++;
          end else if (!model_ways[set][1].valid) begin
            way = 1;
            count_fill_free++;
          end else begin
            way = int'(model_victim);
            model_victim = !model_victim;
            count_fill_evict++;
          end
          model_ways[set][way].valid = 1'b1;
          model_ways[set][way].tag = tag_of(op.key, BANK_BITS);
          model_ways[set][way].dirty = '0;
          model_ways[set][way].present = op.mask;
        end
        note.kind = NOTE_FILLED;
        expect_own_notes.push_back(note);
      end
      OP_READY: begin
        if (way >= 0) begin
          model_ways[set][way].present = model_ways[set][way].present | op.mask;
        end
      end
      OP_INVAL: begin
        if (way >= 0) begin
          model_ways[set][way].present = model_ways[set][way].present & ~op.mask;
          model_ways[set][way].dirty = model_ways[set][way].dirty & ~op.mask;
        end
        note.kind = NOTE_INVALIDATED;
        expect_own_notes.push_back(note);
      end
      OP_MARK: begin
        if (way >= 0) begin
          model_ways[set][way].dirty = model_ways[set][way].dirty | (op.mask & model_ways[set][way].present);
        end
        // an empty mask is a fence, sent west one cycle after the compare stage
        if (op.mask == '0) begin
          expect_fence[cycle + 2] = (expect_fence.exists(cycle + 2) ? expect_fence[cycle + 2] : 4'd0)
                                  | 4'(1 << op.key[1:0]);
          count_fence++;
        end else begin
          record.key = op.key;
          record.mask = op.mask;
          expect_own_dirty.push_back(record);
          own_made++;
        end
      end
      default: begin
      end
    endcase
  endtask

  function automatic int index_of(input logic [4:0] onehot);
    for (int index = 0; index < 5; index++) begin
      if (onehot[index]) begin
        return index;
      end
    end
    return -1;
  endfunction

  // drive one cycle, just after the edge
  bit note_in_held;
  bit dirty_in_held;

  task automatic drive();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      lookup[pipe] = '0;
      if (!rst && send_lookups[pipe].size() > 0 && $urandom_range(0, 99) < send_rate) begin
        if (send_lookups[pipe][0].bank != 3'(BANK_ID)) begin
          lookup[pipe] = send_lookups[pipe].pop_front();
        end else if (pipe_credit[pipe] > 0) begin
          lookup[pipe] = send_lookups[pipe].pop_front();
          pipe_credit[pipe]--;
        end
      end
    end

    hostop = '0;
    if (!rst && send_hostops.size() > 0 && host_credit > 0 && $urandom_range(0, 99) < send_rate) begin
      hostop = send_hostops.pop_front();
      host_credit--;
    end

    miss_credit = 1'b0;
    if (!rst && bank_credit + int'(credit_return_now) < 2) begin
      if (auto_credit && $urandom_range(0, 99) < 50) begin
        miss_credit = 1'b1;
      end else if (!auto_credit && manual_credits > 0) begin
        miss_credit = 1'b1;
        manual_credits--;
      end
    end

    note_out_ready = $urandom_range(0, 99) < note_ready_rate;
    dirty_out_ready = $urandom_range(0, 99) < dirty_ready_rate;

    if (!note_in_held && send_up_notes.size() > 0 && $urandom_range(0, 99) < upstream_rate) begin
      note_in_held = 1'b1;
    end
    note_in_valid = note_in_held && !rst;
    note_in = note_in_held ? send_up_notes[0] : '0;

    if (!dirty_in_held && send_up_dirty.size() > 0 && $urandom_range(0, 99) < upstream_rate) begin
      dirty_in_held = 1'b1;
    end
    dirty_in_valid = dirty_in_held && !rst;
    dirty_in = dirty_in_held ? send_up_dirty[0] : '0;

    fence_from_east = '0;
    if (!rst && $urandom_range(0, 99) < east_fence_rate) begin
      fence_from_east = 4'(1 << $urandom_range(0, 3));
    end
  endtask

  always @(posedge clk) begin
    #1;
    drive();
  end

  // check one cycle, at the falling edge
  task automatic monitor();
    logic [3:0] next_slot_free;
    logic next_host_free;
    bit pipe_take;
    bit hit;
    bit writes;
    int requester;
    take_t entry;

    own_made_before = own_made;

    // fences: our own and those from the east pass on west after one register
    expect_true(fence_to_west === (expect_fence.exists(cycle) ? expect_fence[cycle] : 4'd0),
                $sformatf("fence_to_west %b, expected %b", fence_to_west, expect_fence.exists(cycle) ? expect_fence[cycle] : 4'd0));
    expect_fence.delete(cycle);
    expect_fence[cycle + 1] = (expect_fence.exists(cycle + 1) ? expect_fence[cycle + 1] : 4'd0) | fence_from_east;
    if (expect_fence[cycle + 1] == '0) begin
      expect_fence.delete(cycle + 1);
    end

    // credits back to the senders
    expect_true(slot_free === expect_slot_free, $sformatf("slot_free %b, expected %b", slot_free, expect_slot_free));
    expect_true(host_free === expect_host_free, $sformatf("host_free %b, expected %b", host_free, expect_host_free));
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (slot_free[pipe]) begin
        pipe_credit[pipe]++;
      end
    end
    if (host_free) begin
      host_credit++;
    end

    // responses
    if (expect_rsp.exists(cycle)) begin
      expect_true(rsp === expect_rsp[cycle], $sformatf("rsp %p, expected %p", rsp, expect_rsp[cycle]));
      expect_rsp.delete(cycle);
    end else begin
      expect_true(!rsp.valid, $sformatf("unexpected rsp %p", rsp));
      expect_true(!rsp.miss && rsp.absent == '0, $sformatf("miss or absent bits without a response: %p", rsp));
    end
    if (rsp.valid) begin
      rsp_log.push_back(rsp);
    end

    // the op taken this cycle
    next_slot_free = '0;
    next_host_free = 1'b0;
    pipe_take = 1'b0;
    hit = 1'b0;
    expect_true(init_done || dut.grant == '0, "grant before init_done");
    expect_true(bank_credit == int'(dut.credit_q), $sformatf("miss credits %0d, model %0d", dut.credit_q, bank_credit));
    if (dut.take) begin
      requester = index_of(dut.grant);
      writes = 1'b1;
      if (last_take_wrote && last_take_cycle == cycle - 1) begin
        fail("grant taken in the cycle of a write-back");
      end
      if (requester < NUM_PIPES) begin
        expect_true(bank_credit > 0, "pipe lookup granted without a miss credit");
        if (model_pipe_slot[requester].size() == 0) begin
          fail($sformatf("pipe %0d granted with an empty slot", requester));
        end else begin
          odp_lookup_t item;
          item = model_pipe_slot[requester].pop_front();
          apply_lookup(requester, item, writes, hit);
          entry.key = item.key;
        end
        next_slot_free[requester] = 1'b1;
        pipe_take = 1'b1;
      end else begin
        if (model_host_slot.size() == 0) begin
          fail("host granted with an empty slot");
        end else begin
          odp_hostop_t op;
          op = model_host_slot.pop_front();
          apply_host(op);
          entry.key = op.key;
          foreach (marker_hosts[index]) begin
            if (marker_hosts[index] > 0) begin
              marker_hosts[index]--;
              if (marker_hosts[index] == 0) begin
                marker_wait[index] = own_made;
              end
            end
          end
        end
        next_host_free = 1'b1;
      end
      if (last_take_wrote && last_take_cycle == cycle - 2) begin
        count_stall_after_write++;
      end
      entry.cycle = cycle;
      entry.requester = requester;
      entry.writes = writes;
      take_log.push_back(entry);
      last_take_cycle = cycle;
      last_take_wrote = writes;
    end
    bank_credit = bank_credit + int'(miss_credit) + int'(credit_return_now) - int'(pipe_take);
    credit_return_now = pipe_take && hit;
    expect_slot_free = next_slot_free;
    expect_host_free = next_host_free;

    // slot arrivals
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (lookup[pipe].valid && lookup[pipe].bank == 3'(BANK_ID)) begin
        model_pipe_slot[pipe].push_back(lookup[pipe]);
        expect_true(model_pipe_slot[pipe].size() <= PIPE_SLOT_DEPTH, "pipe slot overfilled by the bench");
      end
    end
    if (hostop.valid && hostop.bank == 3'(BANK_ID)) begin
      model_host_slot.push_back(hostop);
    end

    // chain outputs; upstream traffic carries key bit 39
    if (note_out_valid && note_out_ready) begin
      note_log.push_back(note_out);
      if (note_out.key[39]) begin
        if (expect_up_notes.size() == 0) begin
          fail($sformatf("unexpected upstream notice %p", note_out));
        end else begin
          expect_true(note_out === expect_up_notes.pop_front(), $sformatf("upstream notice %p out of order", note_out));
        end
      end else if (expect_own_notes.size() == 0) begin
        fail($sformatf("unexpected notice %p", note_out));
      end else begin
        odp_note_t expected;
        expected = expect_own_notes.pop_front();
        expect_true(note_out === expected, $sformatf("notice %p, expected %p", note_out, expected));
      end
    end
    if (dirty_out_valid && dirty_out_ready) begin
      dirty_log.push_back(dirty_out);
      if (dirty_out.key[39]) begin
        if (expect_up_dirty.size() == 0) begin
          fail($sformatf("unexpected upstream record %p", dirty_out));
        end else begin
          expect_true(dirty_out === expect_up_dirty.pop_front(), $sformatf("upstream record %p out of order", dirty_out));
          if (dirty_out.mask == '0) begin
            expect_true(marker_hosts[0] == 0,
                        $sformatf("upstream marker passed %0d host ops queued before it", marker_hosts[0]));
            expect_true(own_left >= marker_wait[0],
                        $sformatf("upstream marker passed %0d own records queued before it", marker_wait[0] - own_left));
            void'(marker_wait.pop_front());
            void'(marker_hosts.pop_front());
          end
        end
      end else if (expect_own_dirty.size() == 0) begin
        fail($sformatf("unexpected dirty record %p", dirty_out));
      end else begin
        odp_dirty_t expected;
        expected = expect_own_dirty.pop_front();
        expect_true(dirty_out === expected, $sformatf("dirty record %p, expected %p", dirty_out, expected));
        own_left++;
      end
    end

    // upstream inputs taken
    if (note_in_valid && note_in_ready) begin
      expect_up_notes.push_back(send_up_notes.pop_front());
      note_in_held = 1'b0;
    end
    if (dirty_in_valid && dirty_in_ready) begin
      // A marker also waits for the host ops queued when it arrives and the records they
      // make. The model applies an op at its grant, so one granted now counts as queued.
      if (dirty_in.mask == '0) begin
        int queued;
        queued = model_host_slot.size() - int'(hostop.valid && hostop.bank == 3'(BANK_ID));
        marker_wait.push_back(queued == 0 && dut.take && dut.grant[4] ? own_made : own_made_before);
        marker_hosts.push_back(queued);
        if (queued > 0) begin
          count_marker_host++;
        end
      end
      expect_up_dirty.push_back(send_up_dirty.pop_front());
      dirty_in_held = 1'b0;
    end
    if (dut.dirty_up_count_q != '0 && dut.up_ahead[dut.dirty_up_read_q] != '0) begin
      count_marker_held++;
    end
  endtask

  always @(negedge clk) begin
    if (!rst) begin
      monitor();
    end
  end

  // helpers for the tests
  task automatic send_lookup(input int pipe, input logic [KEY_BITS-1:0] key, input int page,
                             input bit two = 1'b0, input int entry = 0, input bit piece = 1'b0);
    odp_lookup_t item;
    item.valid = 1'b1;
    item.bank = 3'(BANK_ID);
    item.key = key;
    item.page = 4'(page);
    item.two = two;
    item.entry = 3'(entry);
    item.piece = piece;
    send_lookups[pipe].push_back(item);
  endtask

  task automatic send_host(input logic [2:0] op, input logic [KEY_BITS-1:0] key, input logic [15:0] mask,
                           input int tag = 0);
    odp_hostop_t item;
    item.valid = 1'b1;
    item.bank = 3'(BANK_ID);
    item.op = op;
    item.key = key;
    item.mask = mask;
    item.tag = 4'(tag);
    send_hostops.push_back(item);
  endtask

  function automatic bit idle();
    bit empty;
    empty = send_hostops.size() == 0 && model_host_slot.size() == 0;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      empty = empty && send_lookups[pipe].size() == 0 && model_pipe_slot[pipe].size() == 0;
    end
    empty = empty && expect_rsp.size() == 0 && expect_own_notes.size() == 0 && expect_up_notes.size() == 0;
    empty = empty && expect_own_dirty.size() == 0 && expect_up_dirty.size() == 0;
    empty = empty && send_up_notes.size() == 0 && send_up_dirty.size() == 0 && expect_fence.size() == 0;
    return empty;
  endfunction

  task automatic wait_idle(input int limit = 3000);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    if (!idle()) begin
      fail("bank did not drain");
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #2;
  endtask

  function automatic way_t memory_way(input int set, input int way);
    return way_t'(dut.u_sram.u_ram.memory[set][64*way +: 64]);
  endfunction

  task automatic check_memory();
    int mismatches;
    mismatches = 0;
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 2; way++) begin
        if (memory_way(set, way) !== model_ways[set][way]) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("set %0d way %0d holds %h, model %h", set, way, memory_way(set, way), model_ways[set][way]));
          end
        end
      end
    end
  endtask

  task automatic expect_way(input int set, input int way, input bit valid, input int tag,
                            input logic [15:0] dirty, input logic [15:0] present, input string name);
    way_t expected;
    expected.valid = valid;
    expected.tag = TAG_FIELD_BITS'(tag);
    expected.dirty = dirty;
    expected.present = present;
    expect_true(memory_way(set, way) === expected,
                $sformatf("%s: set %0d way %0d holds %h, expected %h", name, set, way, memory_way(set, way), expected));
  endtask

  // init length after every reset
  int init_wait = -1;

  always @(negedge clk) begin
    if (rst) begin
      init_wait = 0;
    end else if (init_wait >= 0) begin
      if (init_done) begin
        expect_true(init_wait == 256, $sformatf("init took %0d cycles", init_wait));
        init_wait = -1;
      end else begin
        init_wait++;
      end
    end
  end

  // reset in the middle of anything; the bank clears its sets before it grants
  task automatic reset_bank(input int cycles, input bit wait_init = 1'b1);
    rst = 1'b1;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      send_lookups[pipe].delete();
      model_pipe_slot[pipe].delete();
      pipe_credit[pipe] = PIPE_SLOT_DEPTH;
    end
    send_hostops.delete();
    model_host_slot.delete();
    send_up_notes.delete();
    send_up_dirty.delete();
    expect_rsp.delete();
    expect_own_notes.delete();
    expect_up_notes.delete();
    expect_own_dirty.delete();
    expect_up_dirty.delete();
    expect_fence.delete();
    marker_wait.delete();
    marker_hosts.delete();
    own_made = 0;
    own_left = 0;
    host_credit = HOST_SLOT_DEPTH;
    bank_credit = 0;
    credit_return_now = 1'b0;
    expect_slot_free = '0;
    expect_host_free = 1'b0;
    last_take_cycle = -10;
    last_take_wrote = 1'b0;
    note_in_held = 1'b0;
    dirty_in_held = 1'b0;
    for (int set = 0; set < 256; set++) begin
      model_ways[set][0] = '0;
      model_ways[set][1] = '0;
    end
    model_victim = 1'b0;
    repeat (cycles) @(posedge clk);
    #2;
    rst = 1'b0;
    if (wait_init) begin
      while (!init_done) begin
        @(posedge clk);
        #2;
      end
      check_memory();
    end
  endtask

  // tests
  logic [KEY_BITS-1:0] line_a;
  logic [KEY_BITS-1:0] line_b;
  logic [KEY_BITS-1:0] line_d;

  task automatic test_lookups();
    int rsp_mark;
    int dirty_mark;
    int note_mark;
    line_a = make_key(5, 10);
    line_b = make_key(6, 10);

    send_host(OP_FILL, line_a, 16'h00ff, 3);
    wait_idle();
    expect_true(note_log.size() > 0 && note_log[$].kind == NOTE_FILLED && note_log[$].key == line_a
                && note_log[$].mask == 16'h00ff && note_log[$].tag == 4'd3, "FILLED notice");
    expect_way(10, 0, 1'b1, 5, 16'h0000, 16'h00ff, "fill into an empty set");

    // hit that sets dirty, then the same page clean
    rsp_mark = rsp_log.size();
    dirty_mark = dirty_log.size();
    send_lookup(0, line_a, 3, 1'b0, 1, 1'b0);
    wait_idle();
    send_lookup(1, line_a, 3, 1'b0, 2, 1'b1);
    wait_idle();
    expect_true(rsp_log.size() == rsp_mark + 2, "two responses");
    expect_true(!rsp_log[rsp_mark].miss && rsp_log[rsp_mark].absent == 2'b00 && rsp_log[rsp_mark].entry == 3'd1,
                "dirty-setting hit response");
    expect_true(rsp_log[rsp_mark + 1].pipe == 2'd1 && rsp_log[rsp_mark + 1].piece && !rsp_log[rsp_mark + 1].miss,
                "clean hit response");
    expect_true(dirty_log.size() == dirty_mark + 1 && dirty_log[dirty_mark].mask == 16'h0008
                && dirty_log[dirty_mark].key == line_a, "one dirty record for page 3");
    expect_true(take_log[$ - 1].writes && !take_log[$].writes, "only the first hit writes back");
    expect_way(10, 0, 1'b1, 5, 16'h0008, 16'h00ff, "dirty bit set");

    // absent pages: one page, then two pages with the second absent
    rsp_mark = rsp_log.size();
    send_lookup(2, line_a, 9);
    send_lookup(3, line_a, 7, 1'b1);
    wait_idle();
    expect_true(rsp_log[rsp_mark].absent == 2'b01 && rsp_log[rsp_mark + 1].absent == 2'b10, "absent bits");
    expect_true(dirty_log.size() == dirty_mark + 1, "no dirty record with an absent page");
    expect_way(10, 0, 1'b1, 5, 16'h0008, 16'h00ff, "absent pages leave the set");

    // two present pages in one lookup
    dirty_mark = dirty_log.size();
    send_lookup(0, line_a, 3, 1'b1);
    wait_idle();
    expect_true(dirty_log.size() == dirty_mark + 1 && dirty_log[dirty_mark].mask == 16'h0010, "only the new page logged");

    // miss
    rsp_mark = rsp_log.size();
    note_mark = note_log.size();
    send_lookup(0, line_b, 12, 1'b0, 5, 1'b1);
    wait_idle();
    expect_true(rsp_log[rsp_mark].miss && rsp_log[rsp_mark].absent == 2'b00, "miss response");
    expect_true(note_log.size() == note_mark + 1 && note_log[note_mark].kind == NOTE_MISS
                && note_log[note_mark].mask == 16'h1000 && note_log[note_mark].id == 6'b00_101_1, "MISS notice");
    $display("lookups: done");
  endtask

  task automatic test_stall();
    int mark;
    line_d = make_key(5, 11);
    send_host(OP_FILL, line_d, 16'hffff, 1);
    wait_idle();

    // both set dirty: the second is granted two cycles after the first
    mark = take_log.size();
    send_lookup(0, line_a, 5);
    send_lookup(1, line_d, 1);
    wait_idle();
    expect_true(take_log.size() == mark + 2, "two takes");
    expect_true(take_log[mark].writes && take_log[mark + 1].cycle == take_log[mark].cycle + 2,
                $sformatf("write-back holds the bank: takes at %0d and %0d", take_log[mark].cycle, take_log[mark + 1].cycle));

    // both clean: back to back
    mark = take_log.size();
    send_lookup(2, line_a, 5);
    send_lookup(3, line_d, 1);
    wait_idle();
    expect_true(!take_log[mark].writes && take_log[mark + 1].cycle == take_log[mark].cycle + 1,
                $sformatf("clean hits back to back: takes at %0d and %0d", take_log[mark].cycle, take_log[mark + 1].cycle));

    // a host op always writes back
    mark = take_log.size();
    send_host(OP_READY, line_d, 16'h0001);
    send_lookup(0, line_d, 2);
    wait_idle();
    expect_true(take_log[mark].requester == 4 && take_log[mark + 1].cycle == take_log[mark].cycle + 2,
                "host op holds the bank");
    $display("write-back stall: done");
  endtask

  task automatic test_fill();
    logic [KEY_BITS-1:0] line_e;
    logic [KEY_BITS-1:0] line_f;
    logic [KEY_BITS-1:0] line_g;
    logic [KEY_BITS-1:0] line_h;
    int victim;
    int rsp_mark;
    line_e = make_key(7, 20);
    line_f = make_key(8, 20);
    line_g = make_key(9, 20);
    line_h = make_key(10, 20);

    send_host(OP_FILL, line_e, 16'h000f, 1);
    send_host(OP_FILL, line_f, 16'h00f0, 2);
    wait_idle();
    expect_way(20, 0, 1'b1, 7, 16'h0000, 16'h000f, "first fill takes way 0");
    expect_way(20, 1, 1'b1, 8, 16'h0000, 16'h00f0, "second fill takes the free way 1");

    send_lookup(0, line_e, 1);
    wait_idle();
    send_host(OP_FILL, line_e, 16'h0f03, 3);
    wait_idle();
    expect_way(20, 0, 1'b1, 7, 16'h0002, 16'h0f03, "fill with a tag match updates in place");
    expect_way(20, 1, 1'b1, 8, 16'h0000, 16'h00f0, "other way untouched");

    victim = int'(dut.victim_q);
    send_host(OP_FILL, line_g, 16'h0001, 4);
    wait_idle();
    expect_way(20, victim, 1'b1, 9, 16'h0000, 16'h0001, "evicting fill takes the victim way");
    send_host(OP_FILL, line_h, 16'h0002, 5);
    wait_idle();
    expect_way(20, 1 - victim, 1'b1, 10, 16'h0000, 16'h0002, "next evicting fill takes the other way");

    rsp_mark = rsp_log.size();
    send_lookup(1, line_g, 0);
    wait_idle();
    send_lookup(2, line_e, 0);
    wait_idle();
    expect_true(!rsp_log[rsp_mark].miss && rsp_log[rsp_mark + 1].miss, "evicted line misses");

    // tags that differ only in a high bit
    rsp_mark = rsp_log.size();
    send_lookup(3, make_key(9 | (1 << 27), 20), 0);
    wait_idle();
    expect_true(rsp_log[rsp_mark].miss, "high tag bit is compared");
    $display("fill: done");
  endtask

  task automatic test_host_ops();
    logic [KEY_BITS-1:0] line_j;
    logic [KEY_BITS-1:0] line_k;
    int dirty_mark;
    int note_mark;
    int rsp_mark;
    line_j = make_key(10, 30);
    line_k = make_key(11, 30);

    send_host(OP_FILL, line_j, 16'h0001, 1);
    send_host(OP_READY, line_j, 16'h0006);
    wait_idle();
    expect_way(30, 0, 1'b1, 10, 16'h0000, 16'h0007, "READY sets present");

    send_lookup(0, line_j, 1);
    wait_idle();
    dirty_mark = dirty_log.size();
    send_host(OP_MARK, line_j, 16'h000c);
    wait_idle();
    expect_way(30, 0, 1'b1, 10, 16'h0006, 16'h0007, "MARK sets dirty on present pages");
    expect_true(dirty_log.size() == dirty_mark + 1 && dirty_log[dirty_mark].mask == 16'h000c, "MARK logs its mask");

    note_mark = note_log.size();
    send_host(OP_INVAL, line_j, 16'h0003, 2);
    wait_idle();
    expect_way(30, 0, 1'b1, 10, 16'h0004, 16'h0004, "INVAL clears present and dirty");
    expect_true(note_log.size() == note_mark + 1 && note_log[note_mark].kind == NOTE_INVALIDATED
                && note_log[note_mark].tag == 4'd2 && note_log[note_mark].mask == 16'h0003, "INVALIDATED notice");

    // ops on a line that is not cached
    dirty_mark = dirty_log.size();
    note_mark = note_log.size();
    send_host(OP_MARK, line_k, 16'h00f0);
    send_host(OP_READY, line_k, 16'h0001);
    send_host(OP_INVAL, line_k, 16'h0001, 1);
    wait_idle();
    expect_true(dirty_log.size() == dirty_mark + 1 && dirty_log[dirty_mark].key == line_k, "MARK logs an uncached line");
    expect_true(note_log.size() == note_mark + 1 && note_log[note_mark].key == line_k, "INVAL of an uncached line reports");
    expect_way(30, 1, 1'b0, 0, 16'h0000, 16'h0000, "uncached ops leave the set");

    rsp_mark = rsp_log.size();
    send_lookup(0, line_j, 0);
    wait_idle();
    expect_true(rsp_log[rsp_mark].absent == 2'b01, "invalidated page is absent");
    $display("host ops: done");
  endtask

  task automatic test_read_after_write();
    logic [KEY_BITS-1:0] line_l;
    int mark;
    int rsp_mark;
    int dirty_mark;
    line_l = make_key(12, 40);
    send_host(OP_FILL, line_l, 16'h0000, 1);
    wait_idle();
    send_lookup(1, line_l, 0);
    wait_idle();

    // READY and a lookup of its page arrive together; the host level is higher and
    // the last grant went to a pipe, so the host goes first
    mark = take_log.size();
    rsp_mark = rsp_log.size();
    send_host(OP_READY, line_l, 16'h0010);
    send_lookup(0, line_l, 4);
    wait_idle();
    expect_true(take_log[mark].requester == 4 && take_log[mark + 1].cycle == take_log[mark].cycle + 2,
                "lookup follows the write");
    expect_true(rsp_log[rsp_mark].absent == 2'b00, "lookup sees the page made present");

    // two lookups that set the same page dirty, back to back
    send_host(OP_READY, line_l, 16'h0020);
    wait_idle();
    mark = take_log.size();
    dirty_mark = dirty_log.size();
    send_lookup(1, line_l, 5);
    send_lookup(2, line_l, 5);
    wait_idle();
    expect_true(take_log[mark].writes && !take_log[mark + 1].writes, "second lookup sees the dirty bit");
    expect_true(dirty_log.size() == dirty_mark + 1, "one record for two writes of a page");

    // INVAL and a lookup together
    rsp_mark = rsp_log.size();
    send_host(OP_INVAL, line_l, 16'h0010, 3);
    send_lookup(3, line_l, 4);
    wait_idle();
    expect_true(rsp_log[rsp_mark].absent == 2'b01, "lookup sees the invalidation");
    $display("read after write: done");
  endtask

  task automatic test_lookup_before_fill();
    logic [KEY_BITS-1:0] line_m;
    int mark;
    int note_mark;
    int rsp_mark;
    line_m = make_key(13, 50);
    mark = take_log.size();
    note_mark = note_log.size();
    rsp_mark = rsp_log.size();
    @(posedge clk);
    #2;
    send_lookup(0, line_m, 2, 1'b0, 3);
    @(posedge clk);
    #2;
    send_host(OP_FILL, line_m, 16'h0004, 6);
    wait_idle();
    expect_true(take_log[mark].requester == 0 && take_log[mark + 1].requester == 4
                && take_log[mark + 1].cycle == take_log[mark].cycle + 1, "lookup read in the cycle before the FILL");
    expect_true(rsp_log[rsp_mark].miss, "lookup before the FILL misses");
    expect_true(note_log.size() == note_mark + 2 && note_log[note_mark].kind == NOTE_MISS
                && note_log[note_mark + 1].kind == NOTE_FILLED, "MISS leaves before FILLED");

    rsp_mark = rsp_log.size();
    send_lookup(1, line_m, 2);
    wait_idle();
    expect_true(!rsp_log[rsp_mark].miss && rsp_log[rsp_mark].absent == 2'b00, "lookup after the FILL hits");
    $display("lookup before fill: done");
  endtask

  // levels reach the arbiter: pipe 0 above the host wins the first grant
  task automatic test_levels();
    int mark;
    logic [KEY_BITS-1:0] line_q;
    line_q = make_key(16, 62);
    send_host(OP_FILL, line_q, 16'hffff, 1);
    wait_idle();
    send_lookup(1, line_q, 0);
    wait_idle();
    levels = {2'd0, 2'd1, 2'd1, 2'd1, 2'd3};
    wait_cycles(2);
    mark = take_log.size();
    send_host(OP_READY, line_q, 16'h0001);
    send_lookup(0, line_q, 1);
    wait_idle();
    expect_true(take_log[mark].requester == 0 && take_log[mark + 1].requester == 4, "pipe 0 at level 3 goes before the host");
    levels = 10'h255;
    send_lookup(1, line_q, 0);
    wait_idle();
    mark = take_log.size();
    send_host(OP_READY, line_q, 16'h0001);
    send_lookup(0, line_q, 2);
    wait_idle();
    expect_true(take_log[mark].requester == 4 && take_log[mark + 1].requester == 0, "host at level 2 goes first");
    $display("levels: done");
  endtask

  task automatic count_takes(input int mark, output int pipes, output int hosts);
    pipes = 0;
    hosts = 0;
    for (int index = mark; index < take_log.size(); index++) begin
      if (take_log[index].requester == 4) begin
        hosts++;
      end else begin
        pipes++;
      end
    end
  endtask

  task automatic test_miss_credits();
    logic [KEY_BITS-1:0] line_n;
    logic [KEY_BITS-1:0] line_p;
    int mark;
    int pipes;
    int hosts;
    auto_credit = 1'b0;
    reset_bank(3);
    line_n = make_key(14, 60);
    line_p = make_key(15, 61);

    mark = take_log.size();
    send_lookup(0, line_n, 0);
    send_host(OP_FILL, line_p, 16'hffff, 1);
    wait_cycles(30);
    count_takes(mark, pipes, hosts);
    expect_true(pipes == 0 && hosts == 1, "without a credit only the host op is served");

    manual_credits = 1;
    wait_cycles(10);
    count_takes(mark, pipes, hosts);
    expect_true(pipes == 1, "one credit lets one lookup in");

    send_lookup(1, line_n, 1);
    wait_cycles(30);
    count_takes(mark, pipes, hosts);
    expect_true(pipes == 1, "a missed lookup keeps its credit");
    manual_credits = 1;
    wait_cycles(10);
    count_takes(mark, pipes, hosts);
    expect_true(pipes == 2, "second credit, second lookup");

    // a hit hands its credit back
    manual_credits = 1;
    send_lookup(2, line_p, 0);
    send_lookup(3, line_p, 1);
    send_lookup(0, line_p, 2);
    wait_cycles(30);
    count_takes(mark, pipes, hosts);
    expect_true(pipes == 5, "hits reuse one credit");
    wait_idle();
    auto_credit = 1'b1;
    $display("miss credits: done");
  endtask

  task automatic up_note(input int number, output odp_note_t note);
    note.kind = NOTE_MISS;
    note.key = {1'b1, 39'(number)};
    note.mask = 16'(number);
    note.id = 6'(number);
    note.tag = 4'(number);
  endtask

  task automatic test_chain();
    int mark;
    int pipes;
    int hosts;
    int note_mark;
    int dirty_mark;
    odp_note_t note;
    odp_dirty_t record;

    // notice chain held: three misses fit (two in the FIFO, one in the output register)
    note_ready_rate = 0;
    mark = take_log.size();
    for (int line = 0; line < 5; line++) begin
      send_lookup(line % 4, make_key(20 + line, 70 + line), 0);
    end
    wait_cycles(40);
    count_takes(mark, pipes, hosts);
    expect_true(pipes == 3, $sformatf("%0d misses taken while the chain is held", pipes));
    send_host(OP_READY, make_key(20, 70), 16'h0001);
    wait_cycles(10);
    count_takes(mark, pipes, hosts);
    expect_true(hosts == 1, "READY needs no notice room");
    send_host(OP_FILL, make_key(30, 80), 16'h0001, 2);
    wait_cycles(10);
    count_takes(mark, pipes, hosts);
    expect_true(hosts == 1, "FILL waits for notice room");

    for (int number = 1; number <= 3; number++) begin
      up_note(number, note);
      send_up_notes.push_back(note);
    end
    wait_cycles(10);
    expect_true(!note_in_ready && send_up_notes.size() == 1, "upstream FIFO holds two");
    note_mark = note_log.size();
    note_ready_rate = 100;
    wait_idle();
    expect_true(note_log.size() >= note_mark + 5, "chain drains");
    expect_true(!note_log[note_mark].key[39] && note_log[note_mark + 1].key[39] && !note_log[note_mark + 2].key[39]
                && note_log[note_mark + 3].key[39] && !note_log[note_mark + 4].key[39], "own and upstream notices alternate");

    // dirty chain held: three dirty-setting lookups fit, then every lookup and MARK waits
    for (int line = 0; line < 6; line++) begin
      send_host(OP_FILL, make_key(40 + line, 90 + line), 16'hffff, 1);
    end
    wait_idle();
    dirty_ready_rate = 0;
    mark = take_log.size();
    for (int line = 0; line < 5; line++) begin
      send_lookup(line % 4, make_key(40 + line, 90 + line), line);
    end
    wait_cycles(40);
    count_takes(mark, pipes, hosts);
    expect_true(pipes == 3, $sformatf("%0d dirty-setting lookups taken while the chain is held", pipes));
    send_host(OP_MARK, make_key(45, 95), 16'h0001);
    send_host(OP_READY, make_key(45, 95), 16'h0001);
    wait_cycles(10);
    count_takes(mark, pipes, hosts);
    expect_true(hosts == 0, "MARK waits for record room, and the READY behind it");

    for (int number = 1; number <= 3; number++) begin
      record.key = {1'b1, 39'(number)};
      record.mask = 16'(number);
      send_up_dirty.push_back(record);
    end
    wait_cycles(10);
    expect_true(!dirty_in_ready && send_up_dirty.size() == 1, "upstream record FIFO holds two");
    dirty_mark = dirty_log.size();
    dirty_ready_rate = 100;
    wait_idle();
    expect_true(dirty_log.size() == dirty_mark + 3 + 2 + 1 + 3, "dirty chain drains");
    expect_true(!dirty_log[dirty_mark].key[39] && dirty_log[dirty_mark + 1].key[39] && !dirty_log[dirty_mark + 2].key[39]
                && dirty_log[dirty_mark + 3].key[39] && !dirty_log[dirty_mark + 4].key[39], "own and upstream records alternate");
    $display("chain back-pressure: done");
  endtask

  task automatic random_traffic(input int cycles, input int reset_step = -1);
    logic [KEY_BITS-1:0] lines [12];
    int sets [4] = '{0, 1, 77, 255};
    for (int line = 0; line < 12; line++) begin
      lines[line] = make_key(100 | ((line % 3) << (9 * (line % 3))), sets[line / 3]);
    end
    send_rate = 70;
    note_ready_rate = 70;
    dirty_ready_rate = 70;
    upstream_rate = 20;
    east_fence_rate = 2;
    for (int step = 0; step < cycles; step++) begin
      @(posedge clk);
      #2;
      if (step == reset_step) begin
        reset_bank(3, 1'b0);
        $display("reset in mid-traffic: done");
      end
      if (step % 1000 == 999) begin
        levels = 10'($urandom());
      end
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        if (send_lookups[pipe].size() < 3 && $urandom_range(0, 99) < 40) begin
          int page;
          page = $urandom_range(0, 15);
          send_lookup(pipe, lines[$urandom_range(0, 11)], page, page < 15 && $urandom_range(0, 3) == 0,
                      $urandom_range(0, 7), 1'($urandom()));
          if ($urandom_range(0, 9) == 0) begin
            send_lookups[pipe][$].bank = 3'(BANK_ID + 1);
          end
        end
      end
      if (send_hostops.size() < 3 && $urandom_range(0, 99) < 12) begin
        logic [2:0] op;
        op = 3'($urandom_range(0, 4));
        if (op == 3'd0 && $urandom_range(0, 3) != 0) begin
          op = OP_FILL;
        end
        send_host(op, lines[$urandom_range(0, 11)], op == OP_MARK && $urandom_range(0, 4) == 0 ? 16'd0 : 16'($urandom()) & 16'($urandom()),
                  $urandom_range(0, 15));
      end
      if (send_up_notes.size() < 2 && $urandom_range(0, 99) < 5) begin
        odp_note_t note;
        up_note($urandom_range(0, 1000), note);
        send_up_notes.push_back(note);
      end
      if (send_up_dirty.size() < 2 && $urandom_range(0, 99) < 5) begin
        odp_dirty_t record;
        record.key = {1'b1, 39'($urandom())};
        record.mask = $urandom_range(0, 3) == 0 ? 16'd0 : 16'($urandom());
        send_up_dirty.push_back(record);
      end
    end
    send_rate = 100;
    note_ready_rate = 100;
    dirty_ready_rate = 100;
    upstream_rate = 100;
    east_fence_rate = 0;
    levels = 10'h255;
    wait_idle(20000);
    check_memory();
  endtask

  initial begin
    rst = 1'b1;
    test_en = 1'b0;
    levels = 10'h255;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      lookup[pipe] = '0;
    end
    hostop = '0;
    miss_credit = 1'b0;
    note_in = '0;
    note_in_valid = 1'b0;
    dirty_in = '0;
    dirty_in_valid = 1'b0;
    fence_from_east = '0;
    note_out_ready = 1'b1;
    dirty_out_ready = 1'b1;

    // a lookup waiting during init is held until the sets are clear
    reset_bank(4);
    $display("init: done");

    test_lookups();
    test_stall();
    test_fill();
    test_host_ops();
    test_read_after_write();
    test_lookup_before_fill();
    test_levels();
    check_memory();
    test_miss_credits();
    test_chain();
    check_memory();

    random_traffic(15000);
    $display("random: %0d takes so far", take_log.size());
    random_traffic(4000, 2000);
    random_traffic(15000);

    $display("counts: hit %0d miss %0d absent %0d dirty-set %0d host %0d fill match %0d free %0d evict %0d grant after write %0d",
             count_hit, count_miss, count_absent, count_dirty_set, count_host, count_fill_match, count_fill_free,
             count_fill_evict, count_stall_after_write);
    $display("counts: fences %0d, cycles with an upstream marker held %0d, markers behind queued host ops %0d", count_fence,
             count_marker_held, count_marker_host);
    expect_true(count_fence > 0 && count_marker_held > 0 && count_marker_host > 0,
                "no fence, no held marker or no marker behind a host op in the random traffic");
    if (errors == 0) begin
      $display("PASS odp_bank_tb: %0d ops checked at %0d banks", take_log.size(), 1 << BANK_BITS);
    end else begin
      $display("FAIL odp_bank_tb: %0d errors at %0d banks", errors, 1 << BANK_BITS);
    end
    $finish;
  end

endmodule

// Unit testbench of odp_park with an odp_miss stand-in and a reference of the tickets
module odp_park_tb
  import odp_pkg::*;
;

  localparam int TIMEOUT = 400000;

  typedef struct packed {
    logic [DESC_BITS-1:0] desc;
    logic [1:0] absent;
  } park_item_t;

  typedef struct packed {
    logic with_open;
    logic after_open;
    logic inval;
    logic [KEY_BITS-1:0] key;
    logic [15:0] mask;
  } event_item_t;

  typedef struct packed {
    logic [3:0] tid;
    logic [7:0] beats;
    logic [7:0] tlast_at;
  } payload_item_t;

  typedef struct packed {
    logic [KEY_BITS-1:0] key;
    logic [15:0] mask;
  } mark_item_t;

  typedef struct packed {
    logic [5:0] hash0;
    logic [5:0] hash1;
    logic two;
    logic [31:0] edge_number;
  } finish_item_t;

  // device under test
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic run = 1'b0;
  logic run_ahead = 1'b0;
  logic pk_tvalid = 1'b0;
  logic pk_tready;
  logic [255:0] pk_tdata = '0;
  logic [31:0] pk_tkeep = '0;
  logic pk_tlast = 1'b0;
  logic [3:0] pk_tid = '0;
  logic rp_tvalid;
  logic rp_tready = 1'b0;
  logic [255:0] rp_tdata;
  logic [31:0] rp_tkeep;
  logic rp_tlast;
  logic [3:0] rp_tid;
  logic [95:0] rp_tuser;
  logic tk_free;
  logic [3:0] tk_next;
  logic [6:0] seg_free;
  logic [15:0] busy;
  logic [63:0] held;
  logic open_valid = 1'b0;
  logic [3:0] open_ticket = '0;
  logic [95:0] open_desc = '0;
  logic [1:0] open_absent = '0;
  logic query_valid = 1'b0;
  logic [95:0] query_desc = '0;
  logic query_overlap;
  logic event_valid = 1'b0;
  logic event_inval = 1'b0;
  logic [39:0] event_key = '0;
  logic [15:0] event_mask = '0;
  logic [15:0] event_covered;
  logic mark_valid;
  logic [39:0] mark_key;
  logic [15:0] mark_mask;
  logic mark_ready = 1'b0;
  logic replayed;
  logic half_valid;
  logic half_last;
  logic [3:0] half_tid;
  logic [127:0] half_data;

  always #5 clk = ~clk;

  // the intake's port enable follows its input a cycle later, so it is fed a cycle ahead of run
  odp_park_intake u_intake (
    .clk        (clk),
    .rst        (rst),
    .rst_next   (1'b0),
    .enable     (run_ahead),
    .pk_tvalid  (pk_tvalid),
    .pk_tready  (pk_tready),
    .pk_tdata   (pk_tdata),
    .pk_tkeep   (pk_tkeep),
    .pk_tlast   (pk_tlast),
    .pk_tid     (pk_tid),
    .half_valid (half_valid),
    .half_last  (half_last),
    .half_tid   (half_tid),
    .half_data  (half_data)
  );

  odp_park u_dut (
    .clk           (clk),
    .rst           (rst),
    .run           (run),
    .test_en       (1'b0),
    .pk_half_valid (half_valid),
    .pk_half_last  (half_last),
    .pk_half_tid   (half_tid),
    .pk_half_data  (half_data),
    .rp_tvalid     (rp_tvalid),
    .rp_tready     (rp_tready),
    .rp_tdata      (rp_tdata),
    .rp_tkeep      (rp_tkeep),
    .rp_tlast      (rp_tlast),
    .rp_tid        (rp_tid),
    .rp_tuser      (rp_tuser),
    .tk_free       (tk_free),
    .tk_next       (tk_next),
    .seg_free      (seg_free),
    .busy          (busy),
    .held          (held),
    .open_valid    (open_valid),
    .open_ticket   (open_ticket),
    .open_desc     (open_desc),
    .open_absent   (open_absent),
    .query_valid   (query_valid),
    .query_desc    (query_desc),
    .query_overlap (query_overlap),
    .event_valid   (event_valid),
    .event_inval   (event_inval),
    .event_key     (event_key),
    .event_mask    (event_mask),
    .event_covered (event_covered),
    .mark_valid    (mark_valid),
    .mark_key      (mark_key),
    .mark_mask     (mark_mask),
    .mark_ready    (mark_ready),
    .replayed      (replayed)
  );

  // knobs
  int rp_ready_percent = 100;
  int mark_ready_percent = 100;
  int pk_gap_percent = 0;
  bit pipelined_query = 1'b0;
  int next_query_mode = 0;
  bit auto_payload = 1'b0;
  int early_tlast_percent = 0;
  int long_payload_percent = 0;

  // reference tickets
  bit used [TICKETS];
  odp_desc_t ref_desc [TICKETS];
  logic [1:0] ref_absent [TICKETS];
  int open_edge [TICKETS];
  int open_order [TICKETS];
  int finish_edge [TICKETS];
  int expected_beats [TICKETS];
  int received [TICKETS];
  bit complete [TICKETS];
  logic [255:0] ref_data [TICKETS][128];
  int opened_total = 0;

  // scoreboard
  int unsigned edge_number = 0;
  int errors = 0;
  int replays_done = 0;
  int replayed_pulses = 0;
  int pk_accepted = 0;
  int pk_dropped = 0;
  int rp_beats = 0;
  int covered_nonzero = 0;
  int bypass_queries = 0;
  int bypass_events = 0;
  int pending_queries = 0;
  int pending_events = 0;
  int mark_stalls = 0;
  int rp_stalls = 0;
  int order_checks = 0;
  bit replay_open = 1'b0;
  logic [3:0] replay_ticket = '0;
  int replay_beat = 0;
  int first_pk_edge = -1;
  int last_pk_edge = -1;
  int first_rp_edge = -1;
  int last_rp_edge = -1;
  int last_finish_edge = -10;
  logic [3:0] replay_log [$];
  mark_item_t marks_taken [$];
  finish_item_t recent [$];
  park_item_t park_queue [$];
  event_item_t event_queue [$];
  payload_item_t payload_queue [$];
  logic [3:0] last_opened = '0;
  logic [31:0] long_runs [4] = '{32'h0fff_ffff, 32'hffff_ffff, 32'h7fff_fffe, 32'h0000_ffff};

  function automatic bit chance(input int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic logic [5:0] reference_hash(input logic [PAGE_KEY_BITS-1:0] key);
    logic [5:0] index;
    index = '0;
    for (int position = 0; position < PAGE_KEY_BITS; position++) begin
      index[position % 6] ^= key[position];
    end
    return index;
  endfunction

  function automatic bit covers_two(input odp_desc_t desc);
    return (int'(desc.offset) + int'(desc.length)) > 4096;
  endfunction

  function automatic logic [PAGE_KEY_BITS-1:0] page_of(input odp_desc_t desc, input int page);
    return {desc.region, desc.vpn + 36'(page)};
  endfunction

  function automatic bit pages_meet(input odp_desc_t a, input odp_desc_t b);
    for (int i = 0; i <= int'(covers_two(a)); i++) begin
      for (int j = 0; j <= int'(covers_two(b)); j++) begin
        if (page_of(a, i) == page_of(b, j)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // absent bits of desc's pages named by an event on line key, mask
  function automatic logic [1:0] event_pages(input odp_desc_t desc, input logic [KEY_BITS-1:0] key,
                                             input logic [15:0] mask);
    logic [1:0] pages;
    pages = '0;
    for (int i = 0; i <= int'(covers_two(desc)); i++) begin
      logic [PAGE_KEY_BITS-1:0] page;
      page = page_of(desc, i);
      pages[i] = (page[43:4] == key) && mask[page[3:0]];
    end
    return pages;
  endfunction

  function automatic logic [15:0] event_bits(input odp_desc_t desc, input logic [1:0] pages);
    logic [15:0] bits;
    bits = '0;
    for (int i = 0; i < 2; i++) begin
      if (pages[i]) begin
        logic [PAGE_KEY_BITS-1:0] page;
        page = page_of(desc, i);
        bits[page[3:0]] = 1'b1;
      end
    end
    return bits;
  endfunction

  function automatic int segments_of(input odp_desc_t desc);
    return (int'(desc.length) + 255) / 256;
  endfunction

  function automatic logic [31:0] keep_of(input odp_desc_t desc, input bit last);
    int tail;
    tail = int'(desc.length) % 32;
    if (!last || (tail == 0)) begin
      return '1;
    end
    return (32'd1 << tail) - 32'd1;
  endfunction

  function automatic logic [HELD_BITS-1:0] hashes_of(input odp_desc_t desc);
    logic [HELD_BITS-1:0] bits;
    bits = '0;
    bits[reference_hash(page_of(desc, 0))] = 1'b1;
    if (covers_two(desc)) begin
      bits[reference_hash(page_of(desc, 1))] = 1'b1;
    end
    return bits;
  endfunction

  function automatic logic [DESC_BITS-1:0] make_desc(input logic [7:0] region, input logic [35:0] vpn,
                                                     input int offset, input int length);
    odp_desc_t desc;
    desc.region = region;
    desc.vpn = vpn;
    desc.offset = 12'(offset);
    desc.length = 13'(length);
    desc.opaque = 27'($urandom);
    return desc;
  endfunction

  function automatic int segment_need();
    int need;
    need = 0;
    for (int t = 0; t < TICKETS; t++) begin
      if (used[t]) begin
        need += segments_of(ref_desc[t]);
      end
    end
    return need;
  endfunction

  task automatic fail(input string message);
    $display("ERROR edge %0d: %s", edge_number, message);
    errors++;
  endtask

  // stand-in for the decision side of odp_miss: query, then open on the next cycle
  typedef enum int {
    MISS_IDLE,
    MISS_QUERIED,
    MISS_DECIDE,
    MISS_OPENED
  } miss_state_t;

  miss_state_t miss_state = MISS_IDLE;
  park_item_t miss_item;
  bit next_queried = 1'b0;
  int query_retries = 0;

  always @(posedge clk) begin
    if (!rst) begin
      case (miss_state)
        MISS_IDLE: begin
          if (park_queue.size() > 0) begin
            miss_item = park_queue[0];
            query_valid <= 1'b1;
            query_desc <= miss_item.desc;
            miss_state <= MISS_QUERIED;
          end
        end
        MISS_QUERIED: begin
          query_valid <= 1'b0;
          miss_state <= MISS_DECIDE;
        end
        MISS_DECIDE: begin
          odp_desc_t desc;
          desc = miss_item.desc;
          query_valid <= 1'b0;
          if (tk_free && (int'(seg_free) >= segments_of(desc))) begin
            void'(park_queue.pop_front());
            open_valid <= 1'b1;
            open_ticket <= tk_next;
            open_desc <= miss_item.desc;
            open_absent <= miss_item.absent;
            next_queried = 1'b0;
            if (pipelined_query && (park_queue.size() > 0)
                && ((next_query_mode == 1) || ((next_query_mode == 0) && chance(50)))) begin
              miss_item = park_queue[0];
              query_valid <= 1'b1;
              query_desc <= miss_item.desc;
              next_queried = 1'b1;
            end
            miss_state <= MISS_OPENED;
          end else begin
            query_retries++;
            miss_state <= MISS_IDLE;
          end
        end
        default: begin
          open_valid <= 1'b0;
          query_valid <= 1'b0;
          if (next_queried) begin
            miss_state <= MISS_DECIDE;
          end else if (pipelined_query && (park_queue.size() > 0)
                       && ((next_query_mode == 2) || ((next_query_mode == 0) && chance(50)))) begin
            // the next query in the cycle after the open
            miss_item = park_queue[0];
            query_valid <= 1'b1;
            query_desc <= miss_item.desc;
            miss_state <= MISS_QUERIED;
          end else begin
            miss_state <= MISS_IDLE;
          end
        end
      endcase
    end
  end

  // page events, one cycle each
  always @(posedge clk) begin
    if (!rst) begin
      // an item marked with_open goes out in the cycle of the stand-in's next open, after_open in
      // the cycle after it
      if ((event_queue.size() > 0) && (!event_queue[0].with_open || (miss_state == MISS_DECIDE))
          && (!event_queue[0].after_open || (miss_state == MISS_OPENED))) begin
        event_item_t item;
        item = event_queue.pop_front();
        event_valid <= 1'b1;
        event_inval <= item.inval;
        event_key <= item.key;
        event_mask <= item.mask;
      end else begin
        event_valid <= 1'b0;
      end
    end
  end

  // parked payload driver
  payload_item_t payload_job;
  bit payload_busy = 1'b0;
  int payload_beat = 0;

  task automatic present_beat();
    pk_tvalid <= 1'b1;
    pk_tid <= payload_job.tid;
    pk_tdata <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    pk_tkeep <= $urandom;
    pk_tlast <= (payload_beat == int'(payload_job.tlast_at));
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      if (pk_tvalid && pk_tready) begin
        payload_beat++;
        if (payload_beat == int'(payload_job.beats)) begin
          payload_busy = 1'b0;
        end
      end
      if (!payload_busy && (payload_queue.size() > 0)) begin
        payload_job = payload_queue.pop_front();
        payload_busy = 1'b1;
        payload_beat = 0;
      end
      if (pk_tvalid && !pk_tready) begin
        pk_tvalid <= 1'b1;
      end else if (payload_busy && !chance(pk_gap_percent)) begin
        present_beat();
      end else begin
        pk_tvalid <= 1'b0;
      end
    end
  end

  // sinks
  always @(posedge clk) begin
    rp_tready <= chance(rp_ready_percent);
    mark_ready <= chance(mark_ready_percent);
  end

  // monitor: checks against the reference prior this edge's updates
  logic last_rp_valid = 1'b0;
  logic last_rp_ready = 1'b0;
  logic [255:0] last_rp_data = '0;
  logic [3:0] last_rp_tid = '0;
  logic last_rp_tlast = 1'b0;
  logic last_mark_valid = 1'b0;
  logic last_mark_ready = 1'b0;
  logic [55:0] last_mark = '0;
  logic last_run = 1'b0;
  bit last_beat_valid = 1'b0;
  bit query_due = 1'b0;
  odp_desc_t query_seen;
  bit event_due = 1'b0;
  event_item_t event_seen;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
    if (!rst) begin
      logic [HELD_BITS-1:0] required;
      logic [HELD_BITS-1:0] allowed;

      // answers to the requests of the previous cycle, which see the tickets of this cycle
      if (query_due) begin
        bit expected;
        expected = 1'b0;
        for (int t = 0; t < TICKETS; t++) begin
          if (used[t] && pages_meet(ref_desc[t], query_seen)) begin
            expected = 1'b1;
            if (open_edge[t] == int'(edge_number) - 1) begin
              bypass_queries++;
            end
            if (open_edge[t] == int'(edge_number) - 2) begin
              pending_queries++;
            end
          end
        end
        if (query_overlap != expected) begin
          fail($sformatf("query_overlap %0d, expected %0d", query_overlap, expected));
        end
      end
      if (event_due) begin
        logic [15:0] expected;
        expected = '0;
        for (int t = 0; t < TICKETS; t++) begin
          logic [1:0] pages;
          pages = event_pages(ref_desc[t], event_seen.key, event_seen.mask);
          if (!used[t]) begin
            continue;
          end
          if ((pages != '0) && (open_edge[t] == int'(edge_number) - 1)) begin
            bypass_events++;
          end
          if ((pages != '0) && (open_edge[t] == int'(edge_number) - 2)) begin
            pending_events++;
          end
          if (!event_seen.inval) begin
            ref_absent[t] &= ~pages;
          end else if (!busy[t]) begin
            ref_absent[t] |= pages;
            expected |= event_bits(ref_desc[t], pages);
          end
        end
        if (!event_seen.inval) begin
          expected = '0;
        end else if (expected != '0) begin
          covered_nonzero++;
        end
        if (event_covered != expected) begin
          fail($sformatf("covered %h, expected %h", event_covered, expected));
        end
      end else if (event_covered != '0) begin
        fail($sformatf("covered %h without an invalidation", event_covered));
      end
      query_due = query_valid;
      query_seen = query_desc;
      event_due = event_valid;
      event_seen.with_open = 1'b0;
      event_seen.after_open = 1'b0;
      event_seen.inval = event_inval;
      event_seen.key = event_key;
      event_seen.mask = event_mask;
      if (replayed) begin
        replayed_pulses++;
        if (last_finish_edge != int'(edge_number) - 2) begin
          fail("replayed is not two cycles after the last beat");
        end
      end

      // status outputs
      required = '0;
      allowed = '0;
      for (int t = 0; t < TICKETS; t++) begin
        if (used[t] && (open_edge[t] <= int'(edge_number) - 1)) begin
          required |= hashes_of(ref_desc[t]);
        end
        if (busy[t] && !used[t] && (finish_edge[t] != int'(edge_number) - 1)) begin
          fail($sformatf("busy[%0d] for a free ticket", t));
        end
      end
      allowed = required;
      foreach (recent[i]) begin
        if (int'(recent[i].edge_number) >= int'(edge_number) - 2) begin
          allowed[recent[i].hash0] = 1'b1;
          if (recent[i].two) begin
            allowed[recent[i].hash1] = 1'b1;
          end
        end
      end
      while ((recent.size() > 0) && (int'(recent[0].edge_number) < int'(edge_number) - 4)) begin
        void'(recent.pop_front());
      end
      if ((required & ~held) != '0) begin
        fail($sformatf("held %h misses %h", held, required & ~held));
      end
      if ((held & ~allowed) != '0) begin
        fail($sformatf("held %h has stale bits %h", held, held & ~allowed));
      end
      if (tk_free && used[tk_next]) begin
        fail($sformatf("tk_next %0d is in use", tk_next));
      end
      // the store takes beats at most every other cycle and cannot hold one back, so a segment
      // must be free for every beat that needs one
      if (u_dut.u_store.beat_valid_q && last_beat_valid) begin
        fail("beats reach the store in consecutive cycles");
      end
      last_beat_valid = u_dut.u_store.beat_valid_q;
      if (u_dut.u_store.beat_valid_q && u_dut.u_store.accepting && u_dut.u_store.new_segment
          && !u_dut.u_store.next_free_valid) begin
        fail("a beat found no free segment");
      end
      if ((int'(seg_free) < 64 - segment_need()) || (seg_free > 7'd64)) begin
        fail($sformatf("seg_free %0d with %0d segments reserved", seg_free, segment_need()));
      end

      // valid/ready rules on the outputs
      if (last_run && run && last_rp_valid && !last_rp_ready
          && (!rp_tvalid || (rp_tdata != last_rp_data) || (rp_tid != last_rp_tid) || (rp_tlast != last_rp_tlast))) begin
        fail("replay beat changed before its transfer");
      end
      if (last_mark_valid && !last_mark_ready && (!mark_valid || ({mark_key, mark_mask} != last_mark))) begin
        fail("mark changed before its transfer");
      end
      if (!run && (rp_tvalid || pk_tready)) begin
        fail("a stream port is open while run is low");
      end
      if (mark_valid && !mark_ready) begin
        mark_stalls++;
      end

      // open in this cycle
      if (open_valid) begin
        odp_desc_t desc;
        desc = open_desc;
        if (used[open_ticket]) begin
          fail($sformatf("open of ticket %0d in use", open_ticket));
        end
        used[open_ticket] = 1'b1;
        ref_desc[open_ticket] = desc;
        ref_absent[open_ticket] = open_absent & {covers_two(desc), 1'b1};
        open_edge[open_ticket] = int'(edge_number);
        open_order[open_ticket] = opened_total;
        opened_total++;
        expected_beats[open_ticket] = (int'(desc.length) + 31) / 32;
        received[open_ticket] = 0;
        complete[open_ticket] = 1'b0;
        last_opened = open_ticket;
        if (auto_payload) begin
          payload_item_t job;
          job.tid = open_ticket;
          job.beats = 8'(expected_beats[open_ticket]);
          job.tlast_at = 8'(expected_beats[open_ticket] - 1);
          if (chance(early_tlast_percent)) begin
            job.tlast_at = 8'($urandom_range(expected_beats[open_ticket] - 1, 0));
            job.beats = job.tlast_at + 8'd1;
          end else if (chance(long_payload_percent)) begin
            job.beats = job.beats + 8'($urandom_range(3, 1));
            if (chance(50)) begin
              job.tlast_at = 8'hff;
            end
          end
          payload_queue.push_back(job);
        end
      end

      // parked beats
      if (pk_tvalid && pk_tready) begin
        if (first_pk_edge < 0) begin
          first_pk_edge = int'(edge_number);
        end
        last_pk_edge = int'(edge_number);
        if (used[pk_tid] && !complete[pk_tid]) begin
          ref_data[pk_tid][received[pk_tid]] = pk_tdata;
          received[pk_tid]++;
          complete[pk_tid] = pk_tlast || (received[pk_tid] == expected_beats[pk_tid]);
          pk_accepted++;
        end else begin
          pk_dropped++;
        end
      end

      // replay stream
      if (rp_tvalid) begin
        if (!replay_open) begin
          odp_desc_t desc;
          int marks;
          replay_open = 1'b1;
          replay_ticket = rp_tid;
          replay_beat = 0;
          replay_log.push_back(rp_tid);
          desc = ref_desc[rp_tid];
          if (!used[rp_tid]) begin
            fail($sformatf("replay of free ticket %0d", rp_tid));
          end
          if (ref_absent[rp_tid] != '0) begin
            fail($sformatf("ticket %0d replays with absent %b", rp_tid, ref_absent[rp_tid]));
          end
          if (!complete[rp_tid]) begin
            fail($sformatf("ticket %0d replays before its payload is complete", rp_tid));
          end
          if (!busy[rp_tid]) begin
            fail($sformatf("ticket %0d replays without busy", rp_tid));
          end
          for (int t = 0; t < TICKETS; t++) begin
            if (used[t] && (t != int'(rp_tid)) && (open_order[t] < open_order[rp_tid])
                && pages_meet(ref_desc[t], desc)) begin
              fail($sformatf("ticket %0d replays before older ticket %0d on a shared page", rp_tid, t));
            end
          end
          order_checks++;
          // its marks were taken, one per line, before the first beat
          marks = (covers_two(desc) && (desc.vpn[3:0] == 4'hf)) ? 2 : 1;
          if (marks_taken.size() < marks) begin
            fail($sformatf("ticket %0d replays before its marks", rp_tid));
          end else begin
            for (int m = 0; m < marks; m++) begin
              mark_item_t mark;
              logic [15:0] mask;
              logic [PAGE_KEY_BITS-1:0] page;
              mark = marks_taken.pop_front();
              mask = '0;
              page = page_of(desc, m);
              for (int i = 0; i <= int'(covers_two(desc)); i++) begin
                logic [PAGE_KEY_BITS-1:0] other;
                other = page_of(desc, i);
                if (other[43:4] == page[43:4]) begin
                  mask[other[3:0]] = 1'b1;
                end
              end
              if ((mark.key != page[43:4]) || (mark.mask != mask)) begin
                fail($sformatf("mark %h/%h for ticket %0d, expected %h/%h", mark.key, mark.mask, rp_tid,
                               page[43:4], mask));
              end
            end
          end
        end
        if (rp_tid != replay_ticket) begin
          fail($sformatf("beat of ticket %0d inside the replay of %0d", rp_tid, replay_ticket));
        end
        if (rp_tuser != ref_desc[replay_ticket]) begin
          fail("tuser is not the descriptor");
        end
        if (rp_tlast != (replay_beat == expected_beats[replay_ticket] - 1)) begin
          fail($sformatf("tlast %0d on beat %0d of %0d", rp_tlast, replay_beat, expected_beats[replay_ticket]));
        end
        if (rp_tkeep != keep_of(ref_desc[replay_ticket], rp_tlast)) begin
          fail($sformatf("tkeep %h on beat %0d", rp_tkeep, replay_beat));
        end
        if (!rp_tready) begin
          rp_stalls++;
        end else begin
          if ((replay_beat < received[replay_ticket]) && (rp_tdata != ref_data[replay_ticket][replay_beat])) begin
            fail($sformatf("data of beat %0d of ticket %0d", replay_beat, replay_ticket));
          end
          rp_beats++;
          if (first_rp_edge < 0) begin
            first_rp_edge = int'(edge_number);
          end
          last_rp_edge = int'(edge_number);
          replay_beat++;
          if (rp_tlast) begin
            finish_item_t finish;
            replay_open = 1'b0;
            used[replay_ticket] = 1'b0;
            finish_edge[replay_ticket] = int'(edge_number);
            last_finish_edge = int'(edge_number);
            finish.hash0 = reference_hash(page_of(ref_desc[replay_ticket], 0));
            finish.hash1 = reference_hash(page_of(ref_desc[replay_ticket], 1));
            finish.two = covers_two(ref_desc[replay_ticket]);
            finish.edge_number = edge_number;
            recent.push_back(finish);
            replays_done++;
          end
        end
      end

      // marks
      if (mark_valid && mark_ready) begin
        mark_item_t mark;
        mark.key = mark_key;
        mark.mask = mark_mask;
        marks_taken.push_back(mark);
      end
    end
    last_rp_valid <= rp_tvalid;
    last_rp_ready <= rp_tready;
    last_rp_data <= rp_tdata;
    last_rp_tid <= rp_tid;
    last_rp_tlast <= rp_tlast;
    last_mark_valid <= mark_valid;
    last_mark_ready <= mark_ready;
    last_mark <= {mark_key, mark_mask};
    last_run <= run;
  end

  // test helpers
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Controls change between edges, so that gated and ungated flops see one value at an edge.
  task automatic set_run(input logic value);
    @(negedge clk);
    run_ahead = value;
    @(negedge clk);
    run = value;
  endtask

  task automatic park(input logic [DESC_BITS-1:0] desc, input logic [1:0] absent, output logic [3:0] ticket);
    park_item_t item;
    int prior;
    item.desc = desc;
    item.absent = absent;
    prior = opened_total;
    park_queue.push_back(item);
    while (opened_total == prior) begin
      @(posedge clk);
    end
    ticket = last_opened;
    @(posedge clk);
  endtask

  task automatic payload(input logic [3:0] tid, input int beats, input int tlast_at);
    payload_item_t job;
    job.tid = tid;
    job.beats = 8'(beats);
    job.tlast_at = 8'(tlast_at);
    payload_queue.push_back(job);
  endtask

  task automatic payload_done();
    while ((payload_queue.size() > 0) || payload_busy || pk_tvalid) begin
      @(posedge clk);
    end
    cycles(3);
  endtask

  task automatic page_event(input logic inval, input logic [KEY_BITS-1:0] key, input logic [15:0] mask);
    event_item_t item;
    item.with_open = 1'b0;
    item.after_open = 1'b0;
    item.inval = inval;
    item.key = key;
    item.mask = mask;
    event_queue.push_back(item);
    while (event_queue.size() > 0) begin
      @(posedge clk);
    end
    cycles(2);
  endtask

  task automatic ready_all();
    for (int t = 0; t < TICKETS; t++) begin
      if (used[t]) begin
        for (int i = 0; i <= int'(covers_two(ref_desc[t])); i++) begin
          logic [PAGE_KEY_BITS-1:0] page;
          event_item_t item;
          page = page_of(ref_desc[t], i);
          item.with_open = 1'b0;
    item.after_open = 1'b0;
          item.inval = 1'b0;
          item.key = page[43:4];
          item.mask = 16'd1 << page[3:0];
          event_queue.push_back(item);
        end
      end
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (((park_queue.size() > 0) || (payload_queue.size() > 0) || payload_busy || (event_queue.size() > 0)
            || (used.sum() with (int'(item)) != 0)) && (waited < limit)) begin
      if ((waited % 200) == 199) begin
        ready_all();
      end
      @(posedge clk);
      waited++;
    end
    cycles(6);
    if (used.sum() with (int'(item)) != 0) begin
      fail("tickets left after draining");
    end
    if ((seg_free != 7'd64) || (held != '0) || (busy != '0) || !tk_free || (tk_next != 4'd0)) begin
      fail($sformatf("not idle after draining: seg_free %0d held %h busy %h tk_free %0d tk_next %0d",
                     seg_free, held, busy, tk_free, tk_next));
    end
  endtask

  task automatic expect_no_replay(input int count, input string what);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      if (rp_tvalid) begin
        fail($sformatf("replay while %s", what));
        return;
      end
    end
  endtask

  task automatic wait_replays(input int count, input int limit);
    int waited;
    waited = 0;
    while ((replays_done < count) && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    if (replays_done < count) begin
      fail($sformatf("%0d replays done, %0d expected", replays_done, count));
    end
  endtask

  function automatic logic [KEY_BITS-1:0] line_of(input logic [DESC_BITS-1:0] desc, input int page);
    logic [PAGE_KEY_BITS-1:0] key;
    key = page_of(desc, page);
    return key[43:4];
  endfunction

  function automatic logic [15:0] bit_of(input logic [DESC_BITS-1:0] desc, input int page);
    logic [PAGE_KEY_BITS-1:0] key;
    key = page_of(desc, page);
    return 16'd1 << key[3:0];
  endfunction

  // tests
  task automatic test_one_page();
    logic [DESC_BITS-1:0] desc;
    logic [3:0] ticket;
    int prior;
    $display("test one_page at edge %0d, %0d replays", edge_number, replays_done);
    prior = replays_done;
    // Beats for a ticket never opened since reset are dropped and take no segment, which the
    // full store of test segments would show.
    payload(4'd15, 3, 2);
    payload_done();
    desc = make_desc(8'h11, 36'h0_0000_0105, 100, 90);
    park(desc, 2'b01, ticket);
    page_event(1'b0, line_of(desc, 0), bit_of(desc, 0));
    payload(ticket, 3, 2);
    wait_replays(prior + 1, 200);
    // payload first, then the page
    desc = make_desc(8'h11, 36'h0_0000_0106, 0, 4096);
    park(desc, 2'b01, ticket);
    payload(ticket, 128, 127);
    payload_done();
    expect_no_replay(20, "the page is absent");
    page_event(1'b0, line_of(desc, 0), bit_of(desc, 0));
    wait_replays(prior + 2, 400);
    drain(2000);
  endtask

  task automatic test_two_pages();
    logic [DESC_BITS-1:0] desc;
    logic [3:0] ticket;
    int prior;
    $display("test two_pages at edge %0d, %0d replays", edge_number, replays_done);
    // two pages in one line, made ready one at a time
    prior = replays_done;
    desc = make_desc(8'h22, 36'h0_0000_0204, 3000, 2000);
    park(desc, 2'b11, ticket);
    payload(ticket, 63, 62);
    payload_done();
    page_event(1'b0, line_of(desc, 1), bit_of(desc, 1));
    expect_no_replay(20, "page 0 is absent");
    page_event(1'b0, line_of(desc, 0), bit_of(desc, 0));
    wait_replays(prior + 1, 400);
    // two pages in two lines: two marks, and page 1 made ready first
    desc = make_desc(8'h22, 36'h0_0000_021f, 4000, 200);
    park(desc, 2'b11, ticket);
    page_event(1'b0, line_of(desc, 0), bit_of(desc, 0));
    payload(ticket, 7, 6);
    payload_done();
    expect_no_replay(20, "page 1 is absent");
    page_event(1'b0, line_of(desc, 1), 16'hffff);
    wait_replays(prior + 2, 400);
    drain(2000);
  endtask

  task automatic test_write_rate();
    logic [3:0] tickets [TICKETS];
    int span;
    $display("test write_rate at edge %0d, %0d replays", edge_number, replays_done);
    for (int t = 0; t < TICKETS; t++) begin
      park(make_desc(8'h33, 36'h0_0000_0300 + 36'(t), 0, 1 + t), 2'b01, tickets[t]);
    end
    first_pk_edge = -1;
    for (int t = 0; t < TICKETS; t++) begin
      payload(tickets[t], 1, 0);
    end
    payload_done();
    span = last_pk_edge - first_pk_edge + 1;
    $display("FIGURE park_write_beats_per_cycle_one_beat_payloads %0.3f (%0d beats in %0d cycles)",
             real'(TICKETS) / real'(span), TICKETS, span);
    // pk_tready is asserted every other cycle
    if (span != 2 * TICKETS - 1) begin
      fail($sformatf("16 one-beat payloads took %0d cycles", span));
    end
    if (seg_free != 7'd48) begin
      fail($sformatf("seg_free %0d after 16 one-segment tickets", seg_free));
    end
    ready_all();
    drain(2000);
  endtask

  task automatic test_both_streams();
    logic [DESC_BITS-1:0] reader;
    logic [DESC_BITS-1:0] writer;
    logic [3:0] read_ticket;
    logic [3:0] write_ticket;
    int write_span;
    int read_span;
    int prior;
    $display("test both_streams at edge %0d, %0d replays", edge_number, replays_done);
    reader = make_desc(8'h44, 36'h0_0000_0400, 0, 4096);
    writer = make_desc(8'h44, 36'h0_0000_0410, 0, 4096);
    park(reader, 2'b01, read_ticket);
    park(writer, 2'b01, write_ticket);
    payload(read_ticket, 128, 127);
    payload_done();
    prior = replays_done;
    page_event(1'b0, line_of(reader, 0), bit_of(reader, 0));
    while (!rp_tvalid) begin
      @(posedge clk);
    end
    first_pk_edge = -1;
    first_rp_edge = -1;
    payload(write_ticket, 128, 127);
    payload_done();
    write_span = last_pk_edge - first_pk_edge + 1;
    wait_replays(prior + 1, 400);
    read_span = last_rp_edge - first_rp_edge + 1;
    $display("FIGURE park_write_beats_per_cycle_with_replay %0.3f (128 beats in %0d cycles)",
             128.0 / real'(write_span), write_span);
    $display("FIGURE park_replay_beats_per_cycle_with_writes %0.3f (128 beats in %0d cycles)",
             128.0 / real'(read_span), read_span);
    if ((write_span > 260) || (read_span > 132)) begin
      fail("simultaneous streams fall below 16 bytes a cycle written or 32 read");
    end
    ready_all();
    drain(2000);
  endtask

  task automatic test_write_rate_stalled();
    logic [DESC_BITS-1:0] reader;
    logic [3:0] read_ticket;
    logic [3:0] tickets [TICKETS - 1];
    int span;
    $display("test write_rate_stalled at edge %0d, %0d replays", edge_number, replays_done);
    reader = make_desc(8'h45, 36'h0_0000_0450, 0, 4096);
    park(reader, 2'b01, read_ticket);
    payload(read_ticket, 128, 127);
    payload_done();
    rp_ready_percent = 0;
    page_event(1'b0, line_of(reader, 0), bit_of(reader, 0));
    while (!rp_tvalid) begin
      @(posedge clk);
    end
    for (int t = 0; t < TICKETS - 1; t++) begin
      park(make_desc(8'h45, 36'h0_0000_0460 + 36'(t), 0, 32), 2'b01, tickets[t]);
    end
    first_pk_edge = -1;
    for (int t = 0; t < TICKETS - 1; t++) begin
      payload(tickets[t], 1, 0);
    end
    payload_done();
    span = last_pk_edge - first_pk_edge + 1;
    $display("FIGURE park_write_beats_per_cycle_replay_stalled %0.3f (%0d beats in %0d cycles)",
             real'(TICKETS - 1) / real'(span), TICKETS - 1, span);
    if (span > 2 * (TICKETS - 1)) begin
      fail($sformatf("one-beat payloads took %0d cycles beside a stalled replay", span));
    end
    rp_ready_percent = 100;
    ready_all();
    drain(3000);
  endtask

  task automatic test_marks_first();
    logic [DESC_BITS-1:0] desc;
    logic [3:0] ticket;
    int prior;
    $display("test marks_first at edge %0d, %0d replays", edge_number, replays_done);
    prior = replays_done;
    mark_ready_percent = 0;
    desc = make_desc(8'h55, 36'h0_0000_050f, 2000, 3000);
    park(desc, 2'b10, ticket);
    payload(ticket, 94, 93);
    payload_done();
    page_event(1'b0, line_of(desc, 1), bit_of(desc, 1));
    while (!mark_valid) begin
      @(posedge clk);
    end
    expect_no_replay(40, "marks are not taken");
    mark_ready_percent = 30;
    wait_replays(prior + 1, 600);
    mark_ready_percent = 100;
    drain(2000);
  endtask

  task automatic test_inval();
    logic [DESC_BITS-1:0] desc;
    logic [3:0] ticket;
    int prior;
    $display("test inval at edge %0d, %0d replays", edge_number, replays_done);
    // an open ticket: its pages become absent again and are returned as covered
    prior = replays_done;
    desc = make_desc(8'h66, 36'h0_0000_0607, 3000, 2000);
    park(desc, 2'b01, ticket);
    page_event(1'b0, line_of(desc, 0), bit_of(desc, 0));
    page_event(1'b1, line_of(desc, 0), bit_of(desc, 1) | 16'h0001);
    payload(ticket, 63, 62);
    payload_done();
    expect_no_replay(30, "an invalidated page is absent");
    page_event(1'b0, line_of(desc, 0), bit_of(desc, 1));
    wait_replays(prior + 1, 400);
    // a ticket already replaying is not affected
    rp_ready_percent = 0;
    desc = make_desc(8'h66, 36'h0_0000_0608, 0, 4096);
    park(desc, 2'b01, ticket);
    payload(ticket, 128, 127);
    payload_done();
    page_event(1'b0, line_of(desc, 0), bit_of(desc, 0));
    while (!rp_tvalid) begin
      @(posedge clk);
    end
    page_event(1'b1, line_of(desc, 0), 16'hffff);
    if (!busy[ticket]) begin
      fail("replaying ticket is not busy");
    end
    rp_ready_percent = 100;
    wait_replays(prior + 2, 400);
    // an invalidation in the cycle of the open reaches the new ticket
    desc = make_desc(8'h66, 36'h0_0000_0609, 0, 64);
    begin
      event_item_t item;
      park_item_t entry;
      item.with_open = 1'b1;
      item.after_open = 1'b0;
      item.inval = 1'b1;
      item.key = line_of(desc, 0);
      item.mask = bit_of(desc, 0);
      entry.desc = desc;
      entry.absent = 2'b00;
      event_queue.push_back(item);
      park_queue.push_back(entry);
      while ((park_queue.size() > 0) || (event_queue.size() > 0)) begin
        @(posedge clk);
      end
      cycles(4);
    end
    payload(last_opened, 2, 1);
    payload_done();
    expect_no_replay(20, "the new ticket's page was invalidated at its open");
    page_event(1'b0, line_of(desc, 0), bit_of(desc, 0));
    wait_replays(prior + 3, 400);
    drain(2000);
    // A READY that makes a ticket eligible and an invalidation of the same page in the next
    // cycle: the ticket is not released on the stale eligibility.
    desc = make_desc(8'h66, 36'h0_0000_060a, 0, 100);
    park(desc, 2'b01, ticket);
    payload(ticket, 4, 3);
    payload_done();
    begin
      event_item_t item;
      item.with_open = 1'b0;
      item.after_open = 1'b0;
      item.inval = 1'b0;
      item.key = line_of(desc, 0);
      item.mask = bit_of(desc, 0);
      event_queue.push_back(item);
      item.inval = 1'b1;
      event_queue.push_back(item);
    end
    expect_no_replay(30, "a page of the eligible ticket was invalidated in the next cycle");
    page_event(1'b0, line_of(desc, 0), bit_of(desc, 0));
    drain(2000);
  endtask

  task automatic test_wait_order();
    logic [DESC_BITS-1:0] first;
    logic [DESC_BITS-1:0] second;
    logic [3:0] older;
    logic [3:0] younger;
    int prior;
    $display("test wait_order at edge %0d, %0d replays", edge_number, replays_done);
    prior = replay_log.size();
    first = make_desc(8'h77, 36'h0_0000_0701, 0, 300);
    second = make_desc(8'h77, 36'h0_0000_0700, 3000, 2000);
    park(first, 2'b01, older);
    park(second, 2'b00, younger);
    payload(younger, 63, 62);
    payload(older, 10, 9);
    payload_done();
    expect_no_replay(30, "the older ticket on the page waits");
    page_event(1'b0, line_of(first, 0), bit_of(first, 0));
    wait_replays(replays_done + 2, 800);
    if ((replay_log.size() != prior + 2) || (replay_log[prior] != older) || (replay_log[prior + 1] != younger)) begin
      fail("tickets on a shared page did not replay in open order");
    end
    // query in the cycle of the previous open
    pipelined_query = 1'b1;
    begin
      park_item_t entry;
      entry.desc = first;
      entry.absent = 2'b01;
      park_queue.push_back(entry);
      entry.desc = second;
      entry.absent = 2'b00;
      park_queue.push_back(entry);
    end
    while (park_queue.size() > 0) begin
      @(posedge clk);
    end
    cycles(4);
    pipelined_query = 1'b0;
    for (int t = 0; t < TICKETS; t++) begin
      if (used[t]) begin
        payload(4'(t), expected_beats[t], expected_beats[t] - 1);
      end
    end
    payload_done();
    page_event(1'b0, line_of(first, 0), bit_of(first, 0));
    drain(2000);
  endtask

  task automatic timed_event(input bit with_open, input logic inval, input logic [KEY_BITS-1:0] key,
                             input logic [15:0] mask);
    event_item_t item;
    item.with_open = with_open;
    item.after_open = !with_open;
    item.inval = inval;
    item.key = key;
    item.mask = mask;
    event_queue.push_back(item);
  endtask

  task automatic queue_park(input logic [DESC_BITS-1:0] desc, input logic [1:0] absent);
    park_item_t entry;
    entry.desc = desc;
    entry.absent = absent;
    park_queue.push_back(entry);
  endtask

  task automatic test_cross_timing();
    logic [DESC_BITS-1:0] up;
    logic [DESC_BITS-1:0] down;
    $display("test cross_timing at edge %0d, %0d replays", edge_number, replays_done);
    pipelined_query = 1'b1;
    // a ticket that runs from index 15 into the next line, met by the first page of a query in
    // the open's cycle and in the cycle after, and an invalidation of its second page then
    for (int mode = 1; mode <= 2; mode++) begin
      up = make_desc(8'hcc, 36'h0_0000_c00f + 36'(32 * mode), 4000, 300);
      next_query_mode = mode;
      timed_event(mode == 1, 1'b1, line_of(up, 1), 16'h0001);
      queue_park(up, 2'b01);
      queue_park(make_desc(8'hcc, 36'h0_0000_c010 + 36'(32 * mode), 0, 64), 2'b00);
      while ((park_queue.size() > 0) || (event_queue.size() > 0)) begin
        @(posedge clk);
      end
      cycles(4);
    end
    // a ticket whose first page is index 0, met by the second page of a query that crosses into it
    for (int mode = 1; mode <= 2; mode++) begin
      down = make_desc(8'hcc, 36'h0_0000_c100 + 36'(32 * mode), 0, 100);
      next_query_mode = mode;
      timed_event(mode == 2, 1'b0, line_of(down, 0), 16'h0001);
      queue_park(down, 2'b01);
      queue_park(make_desc(8'hcc, 36'h0_0000_c0ff + 36'(32 * mode), 4090, 30), 2'b00);
      while ((park_queue.size() > 0) || (event_queue.size() > 0)) begin
        @(posedge clk);
      end
      cycles(4);
    end
    next_query_mode = 0;
    pipelined_query = 1'b0;
    for (int t = 0; t < TICKETS; t++) begin
      if (used[t]) begin
        payload(4'(t), expected_beats[t], expected_beats[t] - 1);
      end
    end
    payload_done();
    ready_all();
    drain(3000);
    // lines whose neighbour differs in many low bits, up to the wrap of the 32-bit line number
    foreach (long_runs[k]) begin
      logic [31:0] line;
      line = long_runs[k];
      queue_park(make_desc(8'hcd, {line, 4'hf}, 4000, 200), 2'b01);
      queue_park(make_desc(8'hcd, {line + 32'd1, 4'h0}, 0, 32), 2'b01);
      queue_park(make_desc(8'hcd, {line + 32'd1, 4'h0}, 100, 32), 2'b00);
      queue_park(make_desc(8'hcd, {line, 4'hf}, 4090, 20), 2'b00);
      while (park_queue.size() > 0) begin
        @(posedge clk);
      end
      cycles(3);
      page_event(1'b1, line + 32'd1, 16'h0001);
      for (int t = 0; t < TICKETS; t++) begin
        if (used[t]) begin
          payload(4'(t), expected_beats[t], expected_beats[t] - 1);
        end
      end
      payload_done();
      ready_all();
      drain(3000);
    end
  endtask

  task automatic test_oldest_first();
    logic [3:0] first;
    logic [3:0] second;
    logic [3:0] third;
    int prior;
    $display("test oldest_first at edge %0d, %0d replays", edge_number, replays_done);
    // Ticket numbers are handed out lowest first, so a low number is freed and reused to make
    // the youngest ticket the lowest-numbered one.
    park(make_desc(8'h3c, 36'h0_0000_3c01, 0, 64), 2'b01, first);
    park(make_desc(8'h3c, 36'h0_0000_3c02, 0, 64), 2'b01, second);
    payload(first, 2, 1);
    payload_done();
    page_event(1'b0, line_of(make_desc(8'h3c, 36'h0_0000_3c01, 0, 1), 0), 16'h0002);
    wait_replays(replays_done + 1, 400);
    park(make_desc(8'h3c, 36'h0_0000_3c03, 0, 64), 2'b01, third);
    if (third >= second) begin
      fail("the youngest ticket did not get the lower number");
    end
    payload(second, 2, 1);
    payload(third, 2, 1);
    payload_done();
    prior = replay_log.size();
    // one event makes both eligible in the same cycle
    page_event(1'b0, line_of(make_desc(8'h3c, 36'h0_0000_3c02, 0, 1), 0), 16'h000c);
    wait_replays(replays_done + 2, 600);
    if ((replay_log.size() != prior + 2) || (replay_log[prior] != second) || (replay_log[prior + 1] != third)) begin
      fail("eligible tickets did not replay oldest first");
    end
    drain(2000);
  endtask

  task automatic test_held();
    logic [DESC_BITS-1:0] same_hash;
    logic [DESC_BITS-1:0] shared;
    logic [3:0] ticket;
    logic [3:0] other;
    $display("test held at edge %0d, %0d replays", edge_number, replays_done);
    // vpn and vpn + 1 fold to one index: the ticket counts once there
    same_hash = make_desc(8'h00, 36'h0_0000_07ff, 4000, 500);
    park(same_hash, 2'b11, ticket);
    if ($countones(held) != 1) begin
      fail($sformatf("held %h for two pages of one index", held));
    end
    park(same_hash, 2'b00, other);
    payload(ticket, 16, 15);
    payload(other, 16, 15);
    payload_done();
    page_event(1'b0, line_of(same_hash, 0), 16'hffff);
    page_event(1'b0, line_of(same_hash, 1), 16'hffff);
    while (used[ticket]) begin
      @(posedge clk);
    end
    cycles(3);
    if ($countones(held) != 1) begin
      fail("held cleared while a second ticket holds the index");
    end
    drain(2000);
    // two tickets on one page
    shared = make_desc(8'h12, 36'h0_0000_0123, 0, 64);
    park(shared, 2'b01, ticket);
    park(shared, 2'b01, other);
    payload(ticket, 2, 1);
    payload(other, 2, 1);
    payload_done();
    page_event(1'b0, line_of(shared, 0), bit_of(shared, 0));
    drain(2000);
  endtask

  task automatic test_segments();
    logic [3:0] tickets [4];
    logic [DESC_BITS-1:0] desc;
    logic [3:0] ticket;
    int prior;
    $display("test segments at edge %0d, %0d replays", edge_number, replays_done);
    for (int i = 0; i < 4; i++) begin
      park(make_desc(8'h88, 36'h0_0000_0800 + 36'(16 * i), 0, 4096), 2'b01, tickets[i]);
    end
    cycles(2);
    if (seg_free != 7'd0) begin
      fail($sformatf("seg_free %0d with every segment reserved", seg_free));
    end
    // a ticket that needs a segment waits in the stand-in until one is free
    desc = make_desc(8'h88, 36'h0_0000_0900, 0, 32);
    begin
      park_item_t entry;
      entry.desc = desc;
      entry.absent = 2'b01;
      park_queue.push_back(entry);
    end
    for (int i = 0; i < 4; i++) begin
      payload(tickets[i], 128, 127);
    end
    payload_done();
    if ((seg_free != 7'd0) || (park_queue.size() != 1)) begin
      fail($sformatf("seg_free %0d after writing the reserved segments", seg_free));
    end
    prior = replays_done;
    page_event(1'b0, line_of(make_desc(8'h88, 36'h0_0000_0800, 0, 1), 0), 16'h0001);
    wait_replays(prior + 1, 400);
    while (park_queue.size() > 0) begin
      @(posedge clk);
    end
    cycles(2);
    payload(last_opened, 1, 0);
    if (seg_free != 7'd15) begin
      fail($sformatf("seg_free %0d after one replay and a one-segment open", seg_free));
    end
    ready_all();
    drain(3000);
    // an early tlast returns the unused reservation
    desc = make_desc(8'h88, 36'h0_0000_0a00, 0, 4096);
    park(desc, 2'b01, ticket);
    cycles(2);
    if (seg_free != 7'd48) begin
      fail($sformatf("seg_free %0d after a 16-segment open", seg_free));
    end
    payload(ticket, 10, 9);
    payload_done();
    if (seg_free != 7'd62) begin
      fail($sformatf("seg_free %0d after a 10-beat payload of a 16-segment ticket", seg_free));
    end
    ready_all();
    drain(2000);
  endtask

  task automatic test_backpressure();
    logic [3:0] ticket;
    $display("test backpressure at edge %0d, %0d replays", edge_number, replays_done);
    rp_ready_percent = 35;
    for (int i = 0; i < 6; i++) begin
      logic [DESC_BITS-1:0] desc;
      desc = make_desc(8'h99, 36'h0_0000_0900 + 36'(3 * i), $urandom_range(4095, 0), $urandom_range(4096, 1));
      // earlier tickets may hold the segments that this one needs
      if (int'(seg_free) < segments_of(desc)) begin
        ready_all();
      end
      park(desc, 2'b01, ticket);
      payload(ticket, expected_beats[ticket], expected_beats[ticket] - 1);
    end
    ready_all();
    drain(8000);
    rp_ready_percent = 100;
  endtask

  task automatic test_drops();
    logic [DESC_BITS-1:0] desc;
    logic [3:0] ticket;
    logic [3:0] stranger;
    int dropped;
    $display("test drops at edge %0d, %0d replays", edge_number, replays_done);
    dropped = pk_dropped;
    desc = make_desc(8'haa, 36'h0_0000_0a01, 10, 40);
    park(desc, 2'b01, ticket);
    stranger = ticket + 4'd5;
    payload(stranger, 3, 2);
    payload(ticket, 4, 3);
    payload(ticket, 2, 1);
    payload_done();
    if (pk_dropped - dropped != 7) begin
      fail($sformatf("%0d beats dropped, 7 expected", pk_dropped - dropped));
    end
    // early tlast: the replay still has ceil(length / 32) beats
    desc = make_desc(8'haa, 36'h0_0000_0a02, 0, 200);
    park(desc, 2'b01, stranger);
    payload(stranger, 3, 2);
    payload_done();
    ready_all();
    drain(2000);
    // every segment once more, which a segment taken by a dropped beat would make short
    for (int i = 0; i < 4; i++) begin
      park(make_desc(8'haa, 36'h0_0000_0b00 + 36'(16 * i), 0, 4096), 2'b01, ticket);
      payload(ticket, 128, 127);
    end
    payload_done();
    if (used.sum() with (int'(item)) != 4) begin
      fail("the store did not take four full payloads");
    end
    ready_all();
    drain(4000);
  endtask

  task automatic test_run_low();
    logic [DESC_BITS-1:0] desc;
    logic [3:0] ticket;
    logic [3:0] other;
    $display("test run_low at edge %0d, %0d replays", edge_number, replays_done);
    desc = make_desc(8'hbb, 36'h0_0000_0b00, 0, 2048);
    park(desc, 2'b01, ticket);
    payload(ticket, 64, 63);
    payload_done();
    park(make_desc(8'hbb, 36'h0_0000_0b10, 0, 2048), 2'b01, other);
    page_event(1'b0, line_of(desc, 0), bit_of(desc, 0));
    while (!rp_tvalid) begin
      @(posedge clk);
    end
    payload(other, 64, 63);
    cycles(5);
    set_run(1'b0);
    cycles(25);
    set_run(1'b1);
    payload_done();
    ready_all();
    drain(2000);
  endtask

  task automatic test_random(input int count);
    int placed;
    $display("test random at edge %0d, %0d replays", edge_number, replays_done);
    auto_payload = 1'b1;
    early_tlast_percent = 5;
    long_payload_percent = 5;
    rp_ready_percent = 80;
    mark_ready_percent = 70;
    pk_gap_percent = 20;
    pipelined_query = 1'b1;
    placed = 0;
    while (placed < count) begin
      logic [DESC_BITS-1:0] desc;
      int length;
      length = chance(50) ? $urandom_range(300, 1) : $urandom_range(4096, 1);
      desc = make_desc(8'(chance(80) ? 1 : 2), 36'h0_0000_1000 + 36'($urandom_range(40, 0)),
                       $urandom_range(4095, 0), length);
      if (park_queue.size() < 2) begin
        park_item_t entry;
        entry.desc = desc;
        entry.absent = 2'($urandom);
        park_queue.push_back(entry);
        placed++;
      end
      if (chance(30) && (event_queue.size() < 4)) begin
        event_item_t item;
        item.with_open = 1'b0;
    item.after_open = 1'b0;
        item.inval = chance(25);
        item.key = {8'(chance(80) ? 1 : 2), 32'h100 + 32'($urandom_range(2, 0))};
        item.mask = 16'($urandom) & 16'($urandom);
        event_queue.push_back(item);
      end
      if (chance(2)) begin
        ready_all();
      end
      @(posedge clk);
    end
    drain(40000);
    auto_payload = 1'b0;
    early_tlast_percent = 0;
    long_payload_percent = 0;
    rp_ready_percent = 100;
    mark_ready_percent = 100;
    pk_gap_percent = 0;
    pipelined_query = 1'b0;
  endtask

  initial begin
    for (int t = 0; t < TICKETS; t++) begin
      used[t] = 1'b0;
      ref_absent[t] = '0;
      finish_edge[t] = -10;
    end
    cycles(4);
    @(negedge clk);
    rst = 1'b0;
    cycles(3);
    set_run(1'b1);
    cycles(2);
    test_one_page();
    test_two_pages();
    test_write_rate();
    test_both_streams();
    test_write_rate_stalled();
    test_marks_first();
    test_inval();
    test_wait_order();
    test_cross_timing();
    test_oldest_first();
    test_held();
    test_segments();
    test_backpressure();
    test_drops();
    test_run_low();
    test_random(600);
    cycles(10);
    if (replayed_pulses != replays_done) begin
      fail($sformatf("%0d replayed pulses for %0d replays", replayed_pulses, replays_done));
    end
    if ((covered_nonzero == 0) || (bypass_queries == 0) || (bypass_events == 0) || (pending_queries == 0)
        || (pending_events == 0) || (mark_stalls == 0) || (rp_stalls == 0)) begin
      fail("a case was not reached");
    end
    $display("- replays %0d, beats out %0d, beats parked %0d, dropped %0d", replays_done, rp_beats, pk_accepted,
             pk_dropped);
    $display("- covered answers %0d, release checks %0d", covered_nonzero, order_checks);
    $display("- requests meeting a ticket opened in their cycle: queries %0d, events %0d; in the next cycle: %0d, %0d",
             bypass_queries, bypass_events, pending_queries, pending_events);
    $display("- mark stalls %0d, replay stalls %0d, retried decisions %0d", mark_stalls, rp_stalls, query_retries);
    if (errors == 0) begin
      $display("PASS odp_park_tb");
    end else begin
      $display("FAIL odp_park_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(TIMEOUT * 10);
    for (int t = 0; t < TICKETS; t++) begin
      if (used[t]) begin
        $display("- ticket %0d absent %b complete %0d received %0d of %0d busy %0d", t, ref_absent[t], complete[t],
                 received[t], expected_beats[t], busy[t]);
      end
    end
    $display("- queues: park %0d payload %0d events %0d, payload busy %0d", park_queue.size(), payload_queue.size(),
             event_queue.size(), payload_busy);
    $display("- event_valid %0d head %h miss_state %0d edge %0d last rp %0d last pk %0d", event_valid, event_queue[0], miss_state, edge_number, last_rp_edge, last_pk_edge);
    $display("FAIL odp_park_tb: timeout");
    $finish;
  end

endmodule

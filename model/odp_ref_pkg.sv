// Reference model of the page tracker as seen at its ports
package odp_ref_pkg;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_ARB_PRIO = 12'h010;
  localparam logic [11:0] REG_CNT_PLACEMENTS = 12'h040;
  localparam logic [11:0] REG_CNT_MISSES = 12'h044;
  localparam logic [11:0] REG_CNT_FAULTS = 12'h048;
  localparam logic [11:0] REG_CNT_NAKS = 12'h04C;
  localparam logic [11:0] REG_CNT_REPLAYS = 12'h050;
  localparam logic [31:0] ID_VALUE = 32'h0D70_0100;
  localparam logic [31:0] ARB_PRIO_RESET = 32'h0000_0255;

  // revision: ODP_ECO1 for invalidations first, ODP_ECO2 for PARK_OFF in CTRL[1]
`ifdef ODP_ECO1
  localparam bit INVALIDATIONS_FIRST = 1;
`else
  localparam bit INVALIDATIONS_FIRST = 0;
`endif
`ifdef ODP_ECO2
  localparam logic [31:0] CTRL_BITS = 32'h0000_0002;
`else
  localparam logic [31:0] CTRL_BITS = 32'h0000_0000;
`endif

  // a CTRL write or the end of an AHB reset reaches the core within 1 us
  localparam longint CONFIG_LAG = 1000;

  // verdict kinds
  localparam int KIND_WRITE = 0;
  localparam int KIND_PARK = 1;
  localparam int KIND_NAK = 2;
  localparam int KIND_ERROR = 3;

  // host port operations
  localparam logic [3:0] HOST_FILL = 4'd1;
  localparam logic [3:0] HOST_PAGE_READY = 4'd2;
  localparam logic [3:0] HOST_INVALIDATE = 4'd3;

  // request port kinds and the dirty record kind
  localparam logic [3:0] REQ_FILL = 4'd1;
  localparam logic [3:0] REQ_PAGE = 4'd2;
  localparam logic [3:0] REQ_INV_DONE = 4'd3;
  localparam logic [3:0] DIRTY_RECORD = 4'd1;

  // sizes
  localparam int PIPES = 4;
  localparam int TICKETS = 16;
  localparam int SEGMENTS = 64;
  localparam int SEGMENT_BYTES = 256;

  // A PAGE_READY reaches the bank some cycles after its handshake, so a lookup
  // made just after it may still see the page absent. We allow this many cycles.
  localparam longint READY_LAG = 400;
  localparam longint NEVER = -64'sd1000000000;

  // page states in the host's table
  localparam int PAGE_ABSENT = 0;
  localparam int PAGE_PRESENT = 1;
  localparam int PAGE_UNMAPPING = 2;

  // descriptor fields
  function automatic logic [95:0] make_desc(input logic [7:0] region, input logic [35:0] vpn,
                                            input int offset, input int length, input logic [26:0] opaque);
    make_desc = {region, vpn, 12'(offset), 13'(length), opaque};
  endfunction

  function automatic int desc_offset(input logic [95:0] desc);
    return int'(desc[51:40]);
  endfunction

  function automatic int desc_length(input logic [95:0] desc);
    return int'(desc[39:27]);
  endfunction

  function automatic bit desc_malformed(input logic [95:0] desc);
    return desc_length(desc) == 0 || desc_length(desc) > 4096;
  endfunction

  function automatic int desc_pages(input logic [95:0] desc);
    if (desc_malformed(desc)) return 0;
    return (desc_offset(desc) + desc_length(desc) > 4096) ? 2 : 1;
  endfunction

  // page key {region, vpn} of page 0 or 1 of a placement
  function automatic logic [43:0] desc_page(input logic [95:0] desc, input int which);
    logic [35:0] vpn;
    vpn = desc[87:52] + 36'(which);
    return {desc[95:88], vpn};
  endfunction

  function automatic logic [39:0] line_of(input logic [43:0] page);
    return page[43:4];
  endfunction

  function automatic logic [43:0] page_in_line(input logic [39:0] line, input int index);
    return {line, 4'(index)};
  endfunction

  function automatic int beats_of(input int length);
    return (length + 31) / 32;
  endfunction

  function automatic logic [31:0] keep_of(input int length, input int beat);
    int rest;
    if (beat < beats_of(length) - 1) return '1;
    rest = length % 32;
    if (rest == 0) return '1;
    return (32'd1 << rest) - 32'd1;
  endfunction

  function automatic int segments_of(input int length);
    return (length + SEGMENT_BYTES - 1) / SEGMENT_BYTES;
  endfunction

  // bank and set of a line key
  function automatic int bank_of(input logic [39:0] line, input int bank_bits);
    logic [39:0] tag;
    int fold;
    tag = line >> (bank_bits + 8);
    fold = int'(line) & ((1 << bank_bits) - 1);
    for (int position = 0; position < 32 - bank_bits; position++) begin
      if (tag[position]) fold = fold ^ (1 << (position % bank_bits));
    end
    return fold;
  endfunction

  function automatic int set_of(input logic [39:0] line, input int bank_bits);
    return int'((line >> bank_bits) & 40'd255);
  endfunction

  // verdict fields
  function automatic int verdict_seq(input logic [15:0] verdict);
    return int'(verdict[15:8]);
  endfunction

  function automatic logic [1:0] verdict_absent(input logic [15:0] verdict);
    return verdict[7:6];
  endfunction

  function automatic int verdict_ticket(input logic [15:0] verdict);
    return int'(verdict[5:2]);
  endfunction

  function automatic int verdict_kind(input logic [15:0] verdict);
    return int'(verdict[1:0]);
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_WRITE: return "WRITE";
      KIND_PARK: return "PARK";
      KIND_NAK: return "NAK";
      default: return "ERROR";
    endcase
  endfunction

  // host port messages
  function automatic logic [127:0] host_message(input logic [3:0] op, input logic [39:0] line,
                                                input logic [15:0] id, input logic [15:0] mask);
    logic [127:0] data;
    data = '0;
    data[127:124] = op;
    data[119:80] = line;
    data[79:64] = id;
    data[15:0] = mask;
    return data;
  endfunction

  // xorshift64* generator, so that a seed gives the same run on every simulator
  class odp_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(input int limit);
      if (limit <= 1) return 0;
      return int'((next() >> 16) % longint'(limit));
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] beat();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // Bank arbiter of the reference: the highest asserted level wins, each level
  // has its own round-robin pointer, and the requester granted last sits out
  // the next arbitration while another requester is asserted. With invalidations
  // first, an INVALIDATE of the host side is granted ahead of every requester that
  // is not above it, and leaves the pointers alone.
  class odp_arbiter_model;
    int level [5];
    int pointer [4];
    int last;

    function new();
      for (int requester = 0; requester < 5; requester++) level[requester] = 1;
      for (int lvl = 0; lvl < 4; lvl++) pointer[lvl] = 4;
      last = 5;
    endfunction

    function int grant(input bit [4:0] asserted, input bit invalidation = 0);
      bit [4:0] candidates;
      bit above;
      int top;
      int chosen;
      candidates = asserted;
      if (last < 5 && (asserted & ~(5'd1 << last)) != 0) candidates[last] = 1'b0;
      if (INVALIDATIONS_FIRST && invalidation && asserted[4]) begin
        above = 0;
        for (int requester = 0; requester < 4; requester++) begin
          if (candidates[requester] && level[requester] > level[4]) above = 1;
        end
        if (!above) begin
          last = 4;
          return 4;
        end
      end
      if (candidates == 0) return -1;
      top = -1;
      for (int requester = 0; requester < 5; requester++) begin
        if (candidates[requester] && level[requester] > top) top = level[requester];
      end
      chosen = -1;
      for (int step = 1; step <= 5; step++) begin
        int requester;
        requester = (pointer[top] + step) % 5;
        if (chosen < 0 && candidates[requester] && level[requester] == top) chosen = requester;
      end
      pointer[top] = chosen;
      last = chosen;
      return chosen;
    endfunction
  endclass

  // The pipe grants at a bank with the given levels, with the host's pointer after
  // the host and the host granted last, as a grant of another host operation
  // leaves them. Each pipe asks for the given number of grants, and an INVALIDATE
  // becomes eligible once the pipes have had arrival grants. Gives the order of
  // the pipe grants and how many of them come ahead of the INVALIDATE.
  function automatic int invalidation_order(input int levels [5], input int lookups, input int arrival, output int order [$]);
    odp_arbiter_model arbiter;
    int remaining [4];
    int ahead;
    bit waiting;
    arbiter = new();
    for (int requester = 0; requester < 5; requester++) arbiter.level[requester] = levels[requester];
    arbiter.last = 4;
    arbiter.pointer[levels[4]] = 4;
    for (int pipe = 0; pipe < 4; pipe++) remaining[pipe] = lookups;
    order.delete();
    ahead = -1;
    waiting = 1;
    while (waiting || order.size() < 4 * lookups) begin
      bit [4:0] asserted;
      int granted;
      for (int pipe = 0; pipe < 4; pipe++) asserted[pipe] = remaining[pipe] > 0;
      asserted[4] = waiting && (order.size() >= arrival || asserted[3:0] == 0);
      granted = arbiter.grant(asserted, asserted[4]);
      if (granted == 4) begin
        ahead = order.size();
        waiting = 0;
      end
      else begin
        remaining[granted]--;
        order.push_back(granted);
      end
    end
    return ahead;
  endfunction

  // The same when the INVALIDATE waits right behind a PAGE_READY of the host side,
  // which becomes eligible once the pipes have had arrival grants. Gives the pipe
  // grants ahead of each of the two.
  function automatic void ready_and_invalidation_order(input int levels [5], input int lookups, input int arrival,
                                                       output int ready_ahead, output int inval_ahead, output int order [$]);
    odp_arbiter_model arbiter;
    int remaining [4];
    arbiter = new();
    for (int requester = 0; requester < 5; requester++) arbiter.level[requester] = levels[requester];
    arbiter.last = 4;
    arbiter.pointer[levels[4]] = 4;
    for (int pipe = 0; pipe < 4; pipe++) remaining[pipe] = lookups;
    order.delete();
    ready_ahead = -1;
    inval_ahead = -1;
    while (inval_ahead < 0 || order.size() < 4 * lookups) begin
      bit [4:0] asserted;
      int granted;
      for (int pipe = 0; pipe < 4; pipe++) asserted[pipe] = remaining[pipe] > 0;
      asserted[4] = inval_ahead < 0 && (order.size() >= arrival || asserted[3:0] == 0);
      granted = arbiter.grant(asserted, ready_ahead >= 0);
      if (granted == 4 && ready_ahead < 0) ready_ahead = order.size();
      else if (granted == 4) inval_ahead = order.size();
      else begin
        remaining[granted]--;
        order.push_back(granted);
      end
    end
  endfunction

  // the same with every requester at one level
  function automatic int grants_ahead_of_invalidation(input int lookups, input int arrival, output int order [$]);
    return invalidation_order('{1, 1, 1, 1, 1}, lookups, arrival, order);
  endfunction

  // Checks an observed order of pipe grants against the arbiter from every
  // starting state. The pipes' totals tell who is still asking. When the host
  // is kept busy it asks throughout, and its grants are not seen in the order.
  // The first grants are skipped while the slots fill. Returns -1 on a match,
  // else the grant index at which the best start departs.
  function automatic int arbiter_match(input int levels [5], input int order [$], input int totals [4],
                                       input int skip, input bit host_busy);
    int best;
    best = 0;
    for (int start = 0; start < 6 * 625; start++) begin
      odp_arbiter_model arbiter;
      int remaining [4];
      int code;
      int position;
      arbiter = new();
      for (int requester = 0; requester < 5; requester++) arbiter.level[requester] = levels[requester];
      code = start;
      arbiter.last = code % 6;
      code = code / 6;
      for (int lvl = 0; lvl < 4; lvl++) begin
        arbiter.pointer[lvl] = code % 5;
        code = code / 5;
      end
      for (int pipe = 0; pipe < 4; pipe++) remaining[pipe] = totals[pipe];
      for (int index = 0; index < skip && index < order.size(); index++) remaining[order[index]]--;
      position = skip;
      while (position < order.size()) begin
        bit [4:0] asserted;
        int granted;
        asserted = '0;
        for (int pipe = 0; pipe < 4; pipe++) asserted[pipe] = remaining[pipe] > 0;
        asserted[4] = host_busy;
        granted = arbiter.grant(asserted);
        if (granted == 4) continue;
        if (granted != order[position]) break;
        remaining[granted]--;
        position++;
      end
      if (position >= order.size()) return -1;
      if (position > best) best = position;
    end
    return best;
  endfunction

  // one accepted placement
  class odp_placement;
    int id;
    int pipe;
    int seq;
    logic [95:0] desc;
    int npages;
    logic [43:0] page [2];
    longint accepted;
    longint clear_since [2];
    longint ready_since [2];
    longint valid_rise;
    longint verdict_time;
    logic [15:0] verdict;
    int kind;
    int ticket;
    longint replay_start;
    longint replay_end;
    int payload_beats;
    longint payload_done;
    longint finished;

    function new();
      valid_rise = -1;
      verdict_time = -1;
      kind = -1;
      ticket = -1;
      replay_start = -1;
      replay_end = -1;
      payload_beats = 0;
      payload_done = -1;
      finished = -1;
    endfunction

    function bit shares_page(input odp_placement other);
      for (int mine = 0; mine < npages; mine++) begin
        for (int theirs = 0; theirs < other.npages; theirs++) begin
          if (page[mine] == other.page[theirs]) return 1;
        end
      end
      return 0;
    endfunction

    function bit covers(input logic [43:0] key);
      for (int which = 0; which < npages; which++) if (page[which] == key) return 1;
      return 0;
    endfunction

    function string name();
      return $sformatf("pipe %0d seq %0d (desc %h)", pipe, seq, desc);
    endfunction
  endclass

  // one page of the host's table, with the times that the checks need
  class odp_page;
    int state;
    longint became_present;
    longint became_absent;
    longint last_clear;
    longint last_logged;
    longint last_ready;
    longint last_request;
    bit touched;

    function new();
      state = PAGE_ABSENT;
      became_present = NEVER;
      became_absent = NEVER;
      last_clear = NEVER;
      last_logged = NEVER;
      last_ready = NEVER;
      last_request = NEVER;
      touched = 0;
    endfunction
  endclass

  // one invalidation sent on the host port
  class odp_invalidation;
    int id;
    logic [39:0] line;
    logic [15:0] mask;
    longint accepted;
    longint done;
  endclass

  // a page that must appear in the dirty log or in a page request
  typedef struct {
    logic [43:0] page;
    longint since;
    longint created;
    longint origin;
  } odp_due_t;

  class odp_ref_model;
    int bank_bits;
    longint now;
    int errors;
    int max_errors;
    bit stop;

    // host's page table and line state
    odp_page pages [logic [43:0]];
    longint fill_pending [logic [39:0]];
    bit line_touched [logic [39:0]];
    bit line_filled [logic [39:0]];
    longint cache_cleared;

    // placements in flight and tickets
    odp_placement placements [int];
    int pipe_queue [4][$];
    int seq_next [4];
    int next_id;
    int ticket_owner [16];
    int ended [$];
    logic [255:0] payload [int];

    // replay in progress
    bit replay_active;
    int replay_owner;
    int replay_index;

    // invalidations
    odp_invalidation invalidations [int];

    // pages owed to the dirty log and to page requests
    odp_due_t dirty_due [$];
    odp_due_t request_due [$];

    // counts since the last core reset, for the counters
    longint count_accepted;
    longint count_fill_requests;
    longint count_naks;
    longint count_faults_absent;
    longint count_faults;
    longint count_replays;
    longint last_nak_accepted;

    // PARK_OFF as written, and 0 at the end of each AHB reset, by core cycle
    longint park_off_time [$];
    bit park_off_value [$];

    // totals over the run, for the report
    longint total_verdicts [4];
    longint total_replays;
    longint total_dirty;
    longint total_page_requests;
    longint total_invalidations;

    function new(input int bank_bits_in);
      bank_bits = bank_bits_in;
      now = 0;
      errors = 0;
      max_errors = 20;
      stop = 0;
      next_id = 0;
      cache_cleared = 0;
      for (int pipe = 0; pipe < 4; pipe++) begin
        seq_next[pipe] = 0;
        total_verdicts[pipe] = 0;
      end
      for (int ticket = 0; ticket < TICKETS; ticket++) ticket_owner[ticket] = -1;
      replay_active = 0;
      total_replays = 0;
      total_dirty = 0;
      total_page_requests = 0;
      total_invalidations = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      count_accepted = 0;
      count_fill_requests = 0;
      count_naks = 0;
      count_faults_absent = 0;
      count_faults = 0;
      count_replays = 0;
      last_nak_accepted = NEVER;
    endfunction

    function void error(input string message);
      errors++;
      $display("ERROR at cycle %0d: %s", now, message);
      if (errors >= max_errors) stop = 1;
    endfunction

    function odp_page page(input logic [43:0] key);
      if (!pages.exists(key)) pages[key] = new();
      return pages[key];
    endfunction

    function int page_state(input logic [43:0] key);
      if (!pages.exists(key)) return PAGE_ABSENT;
      return pages[key].state;
    endfunction

    function longint clear_time(input logic [43:0] key);
      longint time_value;
      time_value = page(key).last_clear;
      if (cache_cleared > time_value) time_value = cache_cleared;
      return time_value;
    endfunction

    // Present bits that a truthful host puts in a FILL: a page with an
    // invalidation in flight is already unmapped in the host's table.
    function logic [15:0] line_present(input logic [39:0] line);
      logic [15:0] mask;
      for (int index = 0; index < 16; index++) begin
        mask[index] = page_state(page_in_line(line, index)) == PAGE_PRESENT;
      end
      return mask;
    endfunction

    // A page may be marked present without a message only while the block
    // holds nothing of its line; the block then learns it from a fill.
    function void preload(input logic [43:0] key);
      odp_page record;
      if (line_filled.exists(line_of(key)) || fill_pending.exists(line_of(key))) begin
        error($sformatf("bench preloads page %h whose line the block may hold", key));
      end
      record = page(key);
      record.state = PAGE_PRESENT;
      record.became_present = NEVER;
    endfunction

    function bit possibly_absent(input logic [43:0] key, input longint since);
      odp_page record;
      record = page(key);
      if (record.state != PAGE_PRESENT) return 1;
      return record.became_present > since - READY_LAG;
    endfunction

    function bit surely_absent(input logic [43:0] key, input longint since);
      odp_page record;
      record = page(key);
      return record.state == PAGE_ABSENT && record.became_absent <= since;
    endfunction

    function bit mapped(input logic [43:0] key);
      return page_state(key) != PAGE_ABSENT;
    endfunction

    // A CTRL write or the end of an AHB reset. The core can take the value from now on and
    // has taken it CONFIG_LAG cycles later. A core reset reloads the registers and changes
    // nothing here.
    function void ctrl_changed(input logic [31:0] value);
      park_off_time.push_back(now);
      park_off_value.push_back(value[1] & CTRL_BITS[1]);
    endfunction

    function bit park_off_settled(input longint at);
      bit value;
      value = 0;
      foreach (park_off_time[index]) if (park_off_time[index] + CONFIG_LAG <= at) value = park_off_value[index];
      return value;
    endfunction

    // PARK_OFF may have been set in the core at some cycle from first to last
    function bit park_off_possible(input longint first, input longint last);
      if (park_off_settled(first)) return 1;
      foreach (park_off_time[index]) begin
        if (park_off_time[index] + CONFIG_LAG > first && park_off_time[index] <= last && park_off_value[index]) return 1;
      end
      return 0;
    endfunction

    // PARK_OFF was set in the core in every cycle from first to last
    function bit park_off_certain(input longint first, input longint last);
      if (!park_off_settled(first)) return 0;
      foreach (park_off_time[index]) begin
        if (park_off_time[index] + CONFIG_LAG > first && park_off_time[index] <= last && !park_off_value[index]) return 0;
      end
      return 1;
    endfunction

    // pl_ handshake
    function int accept(input int pipe, input logic [95:0] desc);
      odp_placement entry;
      entry = new();
      entry.id = next_id++;
      entry.pipe = pipe;
      entry.seq = seq_next[pipe];
      seq_next[pipe] = (seq_next[pipe] + 1) % 256;
      entry.desc = desc;
      entry.accepted = now;
      entry.npages = desc_pages(desc);
      for (int which = 0; which < 2; which++) begin
        entry.page[which] = desc_page(desc, which);
        entry.clear_since[which] = NEVER;
        entry.ready_since[which] = NEVER;
      end
      for (int which = 0; which < entry.npages; which++) begin
        odp_page record;
        record = page(entry.page[which]);
        record.touched = 1;
        line_touched[line_of(entry.page[which])] = 1;
        entry.clear_since[which] = clear_time(entry.page[which]);
        entry.ready_since[which] = record.last_ready;
      end
      if (pipe_queue[pipe].size() >= 64) error($sformatf("pipe %0d holds more than 64 placements", pipe));
      placements[entry.id] = entry;
      pipe_queue[pipe].push_back(entry.id);
      count_accepted++;
      return entry.id;
    endfunction

    function odp_placement head(input int pipe);
      if (pipe_queue[pipe].size() == 0) return null;
      return placements[pipe_queue[pipe][0]];
    endfunction

    function int outstanding(input int pipe);
      return pipe_queue[pipe].size();
    endfunction

    function int outstanding_all();
      return pipe_queue[0].size() + pipe_queue[1].size() + pipe_queue[2].size() + pipe_queue[3].size();
    endfunction

    function int open_tickets();
      int count;
      count = 0;
      for (int ticket = 0; ticket < TICKETS; ticket++) if (ticket_owner[ticket] >= 0) count++;
      return count;
    endfunction

    // A ticket whose PARK verdict left before this placement was accepted, and
    // whose replay has not finished, holds the pages it shares.
    function bit held_against(input odp_placement entry);
      for (int ticket = 0; ticket < TICKETS; ticket++) begin
        odp_placement owner;
        if (ticket_owner[ticket] < 0) continue;
        owner = placements[ticket_owner[ticket]];
        if (owner.id == entry.id || !owner.shares_page(entry)) continue;
        if (owner.verdict_time < entry.accepted) return 1;
      end
      return 0;
    endfunction

    // Some other placement, in flight or parked, shared a page with this one
    // while it was in flight, so a park without an absent page is allowed.
    function bit overlap_possible(input odp_placement entry);
      foreach (placements[id]) begin
        odp_placement other;
        other = placements[id];
        if (other.id == entry.id || !other.shares_page(entry)) continue;
        if (other.accepted > now) continue;
        if (other.verdict_time < 0) return 1;
        if (other.kind == KIND_PARK && (other.replay_end < 0 || other.replay_end > entry.accepted - 16)) return 1;
      end
      return 0;
    endfunction

    // A NAK is allowed only if the store may have been full at the decision:
    // we count every ticket that may have been open since acceptance.
    function bit store_maybe_full(input odp_placement entry);
      int tickets;
      int segments;
      tickets = 0;
      segments = 0;
      foreach (placements[id]) begin
        odp_placement other;
        other = placements[id];
        if (other.id == entry.id || other.npages == 0) continue;
        if (other.verdict_time < 0 || (other.kind == KIND_PARK &&
            (other.replay_end < 0 || other.replay_end > entry.accepted - READY_LAG))) begin
          tickets++;
          segments += segments_of(desc_length(other.desc));
        end
      end
      return tickets >= TICKETS || segments + segments_of(desc_length(entry.desc)) > SEGMENTS;
    endfunction

    // A PARK is impossible if the store was full throughout: we count only the
    // tickets opened before this placement was accepted whose replay has not
    // started, so they held every segment they reserved.
    function bit store_surely_full(input odp_placement entry);
      int tickets;
      int segments;
      tickets = 0;
      segments = 0;
      for (int ticket = 0; ticket < TICKETS; ticket++) begin
        odp_placement owner;
        if (ticket_owner[ticket] < 0) continue;
        owner = placements[ticket_owner[ticket]];
        if (owner.id == entry.id || owner.verdict_time >= entry.accepted || owner.replay_start >= 0) continue;
        tickets++;
        segments += segments_of(desc_length(owner.desc));
      end
      return tickets >= TICKETS || segments + segments_of(desc_length(entry.desc)) > SEGMENTS;
    endfunction

    // origin: the acceptance of a WRITE or the start of a replay, which an
    // invalidation taken later waits for, records included
    function void owe_dirty(input logic [43:0] key, input longint since, input longint origin);
      odp_due_t due;
      if (page(key).last_logged >= since) return;
      due.page = key;
      due.since = since;
      due.created = now;
      due.origin = origin;
      dirty_due.push_back(due);
    endfunction

    function void owe_request(input logic [43:0] key, input longint since);
      odp_due_t due;
      if (page(key).last_request > since) return;
      due.page = key;
      due.since = since;
      due.created = now;
      due.origin = now;
      request_due.push_back(due);
    endfunction

    // vd_ handshake; returns the placement so that the bench can send a payload
    function odp_placement verdict(input int pipe, input logic [15:0] value);
      odp_placement entry;
      int kind;
      logic [1:0] absent;
      int ticket;
      if (pipe_queue[pipe].size() == 0) begin
        error($sformatf("pipe %0d gives verdict %h with no placement outstanding", pipe, value));
        return null;
      end
      entry = placements[pipe_queue[pipe].pop_front()];
      entry.verdict_time = now;
      entry.verdict = value;
      kind = verdict_kind(value);
      absent = verdict_absent(value);
      ticket = verdict_ticket(value);
      entry.kind = kind;
      total_verdicts[pipe]++;

      if (verdict_seq(value) != entry.seq) begin
        error($sformatf("%s: verdict %h carries sequence %0d", entry.name(), value, verdict_seq(value)));
      end
      if (desc_malformed(entry.desc) != (kind == KIND_ERROR)) begin
        error($sformatf("%s: verdict %s for length %0d", entry.name(), kind_name(kind), desc_length(entry.desc)));
      end
      if (kind != KIND_PARK && ticket != 0) error($sformatf("%s: %s verdict %h with a ticket", entry.name(), kind_name(kind), value));
      if ((kind == KIND_WRITE || kind == KIND_ERROR) && absent != 0) begin
        error($sformatf("%s: %s verdict %h with absent pages", entry.name(), kind_name(kind), value));
      end

      // a WRITE needs every page mapped now and no older ticket on its pages
      if (kind == KIND_WRITE) begin
        for (int which = 0; which < entry.npages; which++) begin
          if (!mapped(entry.page[which])) begin
            error($sformatf("%s: WRITE but page %h is unmapped in the host's table", entry.name(), entry.page[which]));
          end
          owe_dirty(entry.page[which], entry.clear_since[which], entry.accepted);
        end
        if (held_against(entry)) error($sformatf("%s: WRITE while an older ticket on its page has not replayed", entry.name()));
      end

      // park or NAK needs a reason, and names only absent pages
      if (kind == KIND_PARK || kind == KIND_NAK) begin
        count_faults++;
        if (absent != 0) count_faults_absent++;
        if (entry.npages == 1 && absent[1]) error($sformatf("%s: second page absent in a one-page placement", entry.name()));
        for (int which = 0; which < entry.npages; which++) begin
          if (absent[which]) begin
            if (!possibly_absent(entry.page[which], entry.accepted)) begin
              error($sformatf("%s: %s names page %h absent, but it was present throughout", entry.name(), kind_name(kind),
                              entry.page[which]));
            end
            owe_request(entry.page[which], entry.ready_since[which]);
          end
          else if (surely_absent(entry.page[which], entry.accepted)) begin
            error($sformatf("%s: %s omits absent page %h", entry.name(), kind_name(kind), entry.page[which]));
          end
        end
        if (absent == 0 && !overlap_possible(entry)) begin
          error($sformatf("%s: %s with no absent page and no ticket on its pages", entry.name(), kind_name(kind)));
        end
      end

      if (kind == KIND_NAK) begin
        count_naks++;
        last_nak_accepted = entry.accepted;
        if (!store_maybe_full(entry) && !park_off_possible(entry.accepted, now)) begin
          error($sformatf("%s: NAK while the store had room%s", entry.name(), CTRL_BITS[1] ? " and PARK_OFF was clear" : ""));
        end
      end

      if (kind == KIND_PARK) begin
        if (store_surely_full(entry)) error($sformatf("%s: PARK while the store was full", entry.name()));
        if (park_off_certain(entry.accepted, now)) error($sformatf("%s: PARK while PARK_OFF was set", entry.name()));
        if (ticket_owner[ticket] >= 0) begin
          error($sformatf("%s: PARK with ticket %0d, still held by %s", entry.name(), ticket,
                          placements[ticket_owner[ticket]].name()));
        end
        ticket_owner[ticket] = entry.id;
        entry.ticket = ticket;
        entry.payload_beats = 0;
      end
      else begin
        finish(entry);
      end
      return entry;
    endfunction

    // forget a finished placement once no check can refer to it
    function void finish(input odp_placement entry);
      entry.finished = now;
      ended.push_back(entry.id);
      while (ended.size() > 0) begin
        if (placements.exists(ended[0])) begin
          if (placements[ended[0]].finished >= now - 2 * READY_LAG) break;
          placements.delete(ended[0]);
        end
        void'(ended.pop_front());
      end
    endfunction

    // pk_ handshake, called with the beat the bench sent
    function void payload_beat(input int ticket, input logic [255:0] data, input bit last);
      odp_placement owner;
      if (ticket_owner[ticket] < 0) return;
      owner = placements[ticket_owner[ticket]];
      if (owner.payload_done >= 0) return;
      payload[ticket * 256 + owner.payload_beats] = data;
      owner.payload_beats++;
      if (last || owner.payload_beats == beats_of(desc_length(owner.desc))) owner.payload_done = now;
    endfunction

    // rp_ handshake
    function void replay_beat(input int tid, input logic [255:0] data, input logic [31:0] keep, input bit last,
                              input logic [95:0] user);
      odp_placement owner;
      int beats;
      if (!replay_active) begin
        if (ticket_owner[tid] < 0) begin
          error($sformatf("replay of ticket %0d, which no PARK verdict opened", tid));
          return;
        end
        owner = placements[ticket_owner[tid]];
        if (owner.replay_start >= 0) error($sformatf("%s: second replay of ticket %0d", owner.name(), tid));
        if (owner.payload_done < 0) error($sformatf("%s: replay of ticket %0d before its payload was complete", owner.name(), tid));
        for (int which = 0; which < owner.npages; which++) begin
          if (!mapped(owner.page[which])) begin
            error($sformatf("%s: replay while page %h is unmapped", owner.name(), owner.page[which]));
          end
        end
        for (int ticket = 0; ticket < TICKETS; ticket++) begin
          odp_placement other;
          if (ticket_owner[ticket] < 0 || ticket == tid) continue;
          other = placements[ticket_owner[ticket]];
          if (other.replay_start >= 0 || !other.shares_page(owner)) continue;
          if (other.verdict_time < owner.accepted) begin
            error($sformatf("%s: replay before the older ticket %0d on a shared page", owner.name(), ticket));
          end
        end
        owner.replay_start = now;
        replay_active = 1;
        replay_owner = owner.id;
        replay_index = 0;
      end
      owner = placements[replay_owner];
      beats = beats_of(desc_length(owner.desc));
      if (tid != owner.ticket) error($sformatf("%s: replay beat %0d has tid %0d", owner.name(), replay_index, tid));
      if (user != owner.desc) error($sformatf("%s: replay beat %0d has tuser %h", owner.name(), replay_index, user));
      if (keep != keep_of(desc_length(owner.desc), replay_index)) begin
        error($sformatf("%s: replay beat %0d has tkeep %h", owner.name(), replay_index, keep));
      end
      if (last != (replay_index == beats - 1)) error($sformatf("%s: tlast %0d on replay beat %0d of %0d", owner.name(), last,
                                                             replay_index, beats));
      if (payload.exists(owner.ticket * 256 + replay_index)) begin
        logic [255:0] expected;
        logic [31:0] kept;
        expected = payload[owner.ticket * 256 + replay_index];
        kept = keep_of(desc_length(owner.desc), replay_index);
        for (int byte_index = 0; byte_index < 32; byte_index++) begin
          if (kept[byte_index] &&
              data[byte_index*8 +: 8] != expected[byte_index*8 +: 8]) begin
            error($sformatf("%s: replay beat %0d byte %0d is %h, payload had %h", owner.name(), replay_index, byte_index,
                            data[byte_index*8 +: 8], expected[byte_index*8 +: 8]));
            break;
          end
        end
      end
      replay_index++;
      if (last || replay_index >= beats) begin
        owner.replay_end = now;
        for (int which = 0; which < owner.npages; which++) owe_dirty(owner.page[which], owner.verdict_time, owner.replay_start);
        for (int beat = 0; beat < beats; beat++) payload.delete(owner.ticket * 256 + beat);
        ticket_owner[owner.ticket] = -1;
        replay_active = 0;
        count_replays++;
        total_replays++;
        finish(owner);
      end
    endfunction

    // hp_ handshake
    function void host_sent(input logic [127:0] data);
      logic [3:0] op;
      logic [39:0] line;
      logic [15:0] mask;
      op = data[127:124];
      line = data[119:80];
      mask = data[15:0];
      case (op)
        HOST_FILL: begin
          // A placement taken while the fill was outstanding is logged after the fill,
          // by the fill's MARK or by its own lookup of the installed line.
          if (fill_pending.exists(line)) begin
            foreach (placements[id]) begin
              odp_placement entry;
              entry = placements[id];
              if (entry.verdict_time >= 0 || entry.accepted < fill_pending[line]) continue;
              for (int which = 0; which < entry.npages; which++) begin
                if (line_of(entry.page[which]) == line) entry.clear_since[which] = now;
              end
            end
          end
          fill_pending.delete(line);
          line_filled[line] = 1;
          for (int index = 0; index < 16; index++) page(page_in_line(line, index)).last_clear = now;
        end
        HOST_PAGE_READY: begin
          for (int index = 0; index < 16; index++) begin
            if (mask[index]) begin
              odp_page record;
              record = page(page_in_line(line, index));
              if (record.state != PAGE_PRESENT) record.became_present = now;
              record.state = PAGE_PRESENT;
              record.last_ready = now;
            end
          end
        end
        HOST_INVALIDATE: begin
          odp_invalidation entry;
          entry = new();
          entry.id = int'(data[79:64]);
          entry.line = line;
          entry.mask = mask;
          entry.accepted = now;
          entry.done = -1;
          if (invalidations.exists(entry.id)) error($sformatf("bench reuses invalidation id %0d", entry.id));
          invalidations[entry.id] = entry;
          total_invalidations++;
          for (int index = 0; index < 16; index++) begin
            if (mask[index]) begin
              odp_page record;
              record = page(page_in_line(line, index));
              if (record.state == PAGE_UNMAPPING) error($sformatf("bench invalidates page %h twice", page_in_line(line, index)));
              record.state = PAGE_UNMAPPING;
            end
          end
        end
        default: ;
      endcase
    endfunction

    // pr_ handshake
    function void request(input logic [63:0] data);
      logic [3:0] kind;
      logic [39:0] line;
      logic [15:0] mask;
      kind = data[63:60];
      line = data[55:16];
      mask = data[15:0];
      if (data[59:56] != 0) error($sformatf("request %h has reserved bits set", data));
      case (kind)
        REQ_FILL: begin
          if (mask != 0) error($sformatf("fill request %h has a page mask", data));
          if (!line_touched.exists(line)) error($sformatf("fill request for line %h, which no placement covers", line));
          if (fill_pending.exists(line)) error($sformatf("second fill request for line %h before its fill", line));
          fill_pending[line] = now;
          count_fill_requests++;
        end
        REQ_PAGE: begin
          if (mask == 0) error($sformatf("page request %h with no page", data));
          total_page_requests++;
          for (int index = 0; index < 16; index++) begin
            if (mask[index]) begin
              odp_page record;
              record = page(page_in_line(line, index));
              if (!record.touched) error($sformatf("page request for page %h, which no placement covers", page_in_line(line, index)));
              record.last_request = now;
            end
          end
          for (int due = request_due.size() - 1; due >= 0; due--) begin
            if (line_of(request_due[due].page) == line && mask[request_due[due].page[3:0]]) request_due.delete(due);
          end
        end
        REQ_INV_DONE: begin
          if (line != 0) error($sformatf("invalidation completion %h has a line key", data));
          invalidation_done(int'(mask));
        end
        default: error($sformatf("request %h of unknown kind", data));
      endcase
    endfunction

    function void invalidation_done(input int id);
      odp_invalidation entry;
      if (!invalidations.exists(id) || invalidations[id].done >= 0) begin
        error($sformatf("completion of invalidation %0d, which is not outstanding", id));
        return;
      end
      entry = invalidations[id];
      entry.done = now;
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (pipe_queue[pipe].size() > 0 && placements[pipe_queue[pipe][0]].accepted <= entry.accepted) begin
          odp_placement older;
          older = placements[pipe_queue[pipe][0]];
          error($sformatf("invalidation %0d (line %h pages %h, taken at cycle %0d) completes before the verdict of %s, accepted at cycle %0d%s",
                          id, entry.line, entry.mask, entry.accepted, older.name(), older.accepted,
                          older.valid_rise >= 0 ? $sformatf(", whose verdict has waited for ready since cycle %0d", older.valid_rise)
                                                : ", whose verdict is not yet valid"));
        end
      end
      foreach (dirty_due[due]) begin
        if (dirty_due[due].origin <= entry.accepted) begin
          error($sformatf("invalidation %0d (taken at cycle %0d) completes before the dirty record of page %h, written at cycle %0d",
                          id, entry.accepted, dirty_due[due].page, dirty_due[due].origin));
          break;
        end
      end
      if (replay_active) begin
        odp_placement owner;
        owner = placements[replay_owner];
        if (owner.replay_start <= entry.accepted) error($sformatf("invalidation %0d completes during the replay of %s, started before it",
                                                                  id, owner.name()));
        for (int index = 0; index < 16; index++) begin
          if (entry.mask[index] && owner.covers(page_in_line(entry.line, index))) begin
            error($sformatf("invalidation %0d completes during the replay of %s on its page", id, owner.name()));
          end
        end
      end
      for (int index = 0; index < 16; index++) begin
        if (entry.mask[index]) begin
          odp_page record;
          record = page(page_in_line(entry.line, index));
          if (record.last_clear < entry.accepted) record.last_clear = entry.accepted;
          if (record.state == PAGE_UNMAPPING) begin
            record.state = PAGE_ABSENT;
            record.became_absent = now;
          end
        end
      end
      invalidations.delete(id);
    endfunction

    function int invalidations_outstanding();
      return invalidations.size();
    endfunction

    function bit invalidation_pending(input int id);
      return invalidations.exists(id);
    endfunction

    function bit page_unmapping(input logic [39:0] line, input logic [15:0] mask);
      for (int index = 0; index < 16; index++) begin
        if (mask[index] && page_state(page_in_line(line, index)) == PAGE_UNMAPPING) return 1;
      end
      return 0;
    endfunction

    // dl_ handshake
    function void dirty_record(input logic [63:0] data);
      logic [39:0] line;
      logic [15:0] mask;
      line = data[55:16];
      mask = data[15:0];
      total_dirty++;
      if (data[63:60] != DIRTY_RECORD || data[59:56] != 0) error($sformatf("dirty record %h has a wrong kind or reserved bits", data));
      if (mask == 0) error($sformatf("dirty record %h names no page", data));
      for (int index = 0; index < 16; index++) begin
        if (mask[index]) begin
          odp_page record;
          record = page(page_in_line(line, index));
          if (!record.touched) error($sformatf("dirty record for page %h, which no placement covers", page_in_line(line, index)));
          record.last_logged = now;
        end
      end
      for (int due = dirty_due.size() - 1; due >= 0; due--) begin
        if (line_of(dirty_due[due].page) == line && mask[dirty_due[due].page[3:0]]) dirty_due.delete(due);
      end
    endfunction

    // Everything in flight is lost when the core enters reset, and the cache
    // starts empty. The host's table stays; an invalidation in flight is done.
    function void core_reset();
      foreach (invalidations[id]) begin
        for (int index = 0; index < 16; index++) begin
          if (invalidations[id].mask[index]) begin
            odp_page record;
            record = page(page_in_line(invalidations[id].line, index));
            if (record.state == PAGE_UNMAPPING) begin
              record.state = PAGE_ABSENT;
              record.became_absent = now;
            end
          end
        end
      end
      invalidations.delete();
      for (int pipe = 0; pipe < 4; pipe++) begin
        pipe_queue[pipe].delete();
        seq_next[pipe] = 0;
      end
      for (int ticket = 0; ticket < TICKETS; ticket++) ticket_owner[ticket] = -1;
      placements.delete();
      ended.delete();
      payload.delete();
      replay_active = 0;
      fill_pending.delete();
      line_filled.delete();
      dirty_due.delete();
      request_due.delete();
      cache_cleared = now;
      clear_counts();
    endfunction

    // What must have happened once the bench has drained the block
    function void final_checks();
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (pipe_queue[pipe].size() != 0) error($sformatf("pipe %0d still owes %0d verdicts, the first for %s", pipe,
                                                          pipe_queue[pipe].size(), placements[pipe_queue[pipe][0]].name()));
      end
      for (int ticket = 0; ticket < TICKETS; ticket++) begin
        if (ticket_owner[ticket] >= 0) error($sformatf("ticket %0d of %s never replayed", ticket, placements[ticket_owner[ticket]].name()));
      end
      foreach (invalidations[id]) error($sformatf("invalidation %0d never completed", id));
      foreach (dirty_due[due]) begin
        error($sformatf("page %h was written at cycle %0d but never logged dirty", dirty_due[due].page, dirty_due[due].created));
        if (due > 4) break;
      end
      foreach (request_due[due]) begin
        error($sformatf("page %h was found absent at cycle %0d but never requested", request_due[due].page, request_due[due].created));
        if (due > 4) break;
      end
      foreach (fill_pending[line]) error($sformatf("fill request for line %h left unanswered by the bench", line));
    endfunction
  endclass

endpackage

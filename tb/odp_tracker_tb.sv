`timescale 1ns/1ps

// Self-checking testbench of odp_tracker at its ports
module odp_tracker_tb;
  import odp_ref_pkg::*;

  // A domain's reset asserts at the third edge after its pin falls, so
  // transfers may still complete at the first three. From the fourth edge until
  // initialisation ends nothing transfers. The core ports stay shut for 260
  // edges after rst_n rises and are open at the 261st.
  localparam int RESET_CLOSE_EDGE = 4;
  localparam int CORE_OPEN_EDGES = 260;
  localparam int AHB_RESET_EDGES = 3;
  localparam int HIT_LATENCY_LIMIT = 12;
  localparam int MISS_ENTRIES = 16;

  // register writes, counts and IRQ_STATUS cross within 1 us
  localparam int CROSSING_CYCLES = 1000;

  // run options
  string test_name;
  int seed;
  real period_ns;
  real ahb_period_ns;
  real ahb_phase_ns;
  longint watchdog_cycles;
  bit trace;

  // clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // ports
  logic pl_valid [4];
  logic pl_ready [4];
  logic [95:0] pl_desc [4];
  logic vd_valid [4];
  logic vd_ready [4];
  logic [15:0] vd_verdict [4];
  logic pk_tvalid;
  logic pk_tready;
  logic [255:0] pk_tdata;
  logic [31:0] pk_tkeep;
  logic pk_tlast;
  logic [3:0] pk_tid;
  logic rp_tvalid;
  logic rp_tready;
  logic [255:0] rp_tdata;
  logic [31:0] rp_tkeep;
  logic rp_tlast;
  logic [3:0] rp_tid;
  logic [95:0] rp_tuser;
  logic hp_valid;
  logic hp_ready;
  logic [127:0] hp_data;
  logic pr_valid;
  logic pr_ready;
  logic [63:0] pr_data;
  logic dl_valid;
  logic dl_ready;
  logic [63:0] dl_data;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic [7:0] scan_out;

  odp_tracker dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .pl0_valid (pl_valid[0]),
    .pl0_ready (pl_ready[0]),
    .pl0_desc  (pl_desc[0]),
    .pl1_valid (pl_valid[1]),
    .pl1_ready (pl_ready[1]),
    .pl1_desc  (pl_desc[1]),
    .pl2_valid (pl_valid[2]),
    .pl2_ready (pl_ready[2]),
    .pl2_desc  (pl_desc[2]),
    .pl3_valid (pl_valid[3]),
    .pl3_ready (pl_ready[3]),
    .pl3_desc  (pl_desc[3]),
    .pk_tvalid (pk_tvalid),
    .pk_tready (pk_tready),
    .pk_tdata  (pk_tdata),
    .pk_tkeep  (pk_tkeep),
    .pk_tlast  (pk_tlast),
    .pk_tid    (pk_tid),
    .vd0_valid (vd_valid[0]),
    .vd0_ready (vd_ready[0]),
    .vd0_verdict (vd_verdict[0]),
    .vd1_valid (vd_valid[1]),
    .vd1_ready (vd_ready[1]),
    .vd1_verdict (vd_verdict[1]),
    .vd2_valid (vd_valid[2]),
    .vd2_ready (vd_ready[2]),
    .vd2_verdict (vd_verdict[2]),
    .vd3_valid (vd_valid[3]),
    .vd3_ready (vd_ready[3]),
    .vd3_verdict (vd_verdict[3]),
    .rp_tvalid (rp_tvalid),
    .rp_tready (rp_tready),
    .rp_tdata  (rp_tdata),
    .rp_tkeep  (rp_tkeep),
    .rp_tlast  (rp_tlast),
    .rp_tid    (rp_tid),
    .rp_tuser  (rp_tuser),
    .hp_valid  (hp_valid),
    .hp_ready  (hp_ready),
    .hp_data   (hp_data),
    .pr_valid  (pr_valid),
    .pr_ready  (pr_ready),
    .pr_data   (pr_data),
    .dl_valid  (dl_valid),
    .dl_ready  (dl_ready),
    .dl_data   (dl_data),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  odp_ref_model model;
  odp_random random;
  int num_banks;
  int bank_bits;
  longint cycle;

  // ---------------------------------------------------------------------------
  // clocks

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    trace = $test$plusargs("trace");
    ahb_period_ns = 4.0;
    random = new(longint'(seed) * 7919 + longint'(test_name.len()));
    ahb_phase_ns = 0.137 + 0.71 * real'(random.below(1000)) / 1000.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(0.05);
    #(ahb_phase_ns);
    forever #(ahb_period_ns / 2.0) hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------
  // bench state driven from the test sequence

  // placements to offer, and what happened to each by its tag (context field)
  logic [95:0] pl_queue [4][$];
  int pl_gap [4];
  int next_tag;
  int tag_id [int];
  longint tag_accepted [int];
  longint tag_valid_rise [int];
  longint tag_verdict_time [int];
  logic [15:0] tag_verdict [int];
  longint tag_replay_start [int];
  longint tag_replay_end [int];

  // readiness of the east side
  int vd_ready_pct [4];
  bit vd_hold [4];
  int vd_budget [4];
  int rp_ready_pct;
  bit rp_hold;
  int pr_ready_pct;
  bit pr_hold;
  int dl_ready_pct;
  bit dl_hold;
  int dl_budget;
  int dl_period;

  // parked payloads to send
  typedef struct {
    int ticket;
    int length;
    bit stray;
  } payload_job_t;
  payload_job_t pk_queue [$];
  int pk_beat;
  bit pk_hold;
  int pk_gap;
  longint pk_first_beat;
  longint pk_last_beat;
  int pk_beats;

  // host side
  typedef struct {
    logic [3:0] op;
    logic [39:0] line;
    logic [15:0] mask;
    int id;
    bit fixed;
  } host_msg_t;
  host_msg_t hp_queue [$];
  int hp_gap;
  bit host_auto;
  int fill_delay_min;
  int fill_delay_max;
  int ready_delay_min;
  int ready_delay_max;
  longint fill_due [logic [39:0]];
  longint ready_due [logic [43:0]];
  bit hold_line [logic [39:0]];
  bit hold_page [logic [43:0]];
  int next_invalidation;
  int last_invalidation;
  longint invalidation_done [int];
  longint fill_taken [logic [39:0]];

  // dirty records captured for the arbitration checks
  bit capture_dirty;
  logic [63:0] captured_dirty [$];

  // counts on the ports
  longint replay_beats;
  longint replay_first;
  longint replay_last;

  // reset tracking; nothing on the core ports counts before the first reset has acted
  bit core_started;
  bit core_alone;
  int core_fall_edges;
  int core_rise_edges;
  bit core_in_reset;
  int ahb_fall_edges;
  int ahb_rise_edges;
  bit ahb_in_reset;

  // previous sampled outputs, for the hold-until-ready rule
  bit prev_vd_pending [4];
  logic [15:0] prev_vd [4];
  bit prev_rp_pending;
  logic [255:0] prev_rp_data;
  logic [95:0] prev_rp_user;
  logic [3:0] prev_rp_tid;
  bit prev_rp_last;
  bit prev_pr_pending;
  logic [63:0] prev_pr;
  bit prev_dl_pending;
  logic [63:0] prev_dl;

  function automatic void defaults();
    for (int pipe = 0; pipe < 4; pipe++) begin
      pl_gap[pipe] = 0;
      vd_ready_pct[pipe] = 100;
      vd_hold[pipe] = 0;
      vd_budget[pipe] = -1;
    end
    rp_ready_pct = 100;
    rp_hold = 0;
    pr_ready_pct = 100;
    pr_hold = 0;
    dl_ready_pct = 100;
    dl_hold = 0;
    dl_budget = -1;
    dl_period = 0;
    pk_hold = 0;
    pk_gap = 0;
    hp_gap = 0;
    host_auto = 1;
    fill_delay_min = 20;
    fill_delay_max = 60;
    ready_delay_min = 20;
    ready_delay_max = 80;
  endfunction

  // ---------------------------------------------------------------------------
  // core clock: sample every port, update the model, then drive the inputs

  function automatic bit any_core_port_open();
    return open_core_ports() != "";
  endfunction

  function automatic string open_core_ports();
    string names;
    names = "";
    if (pk_tready) names = {names, " pk_tready"};
    if (rp_tvalid) names = {names, " rp_tvalid"};
    if (hp_ready) names = {names, " hp_ready"};
    if (pr_valid) names = {names, " pr_valid"};
    if (dl_valid) names = {names, " dl_valid"};
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (pl_ready[pipe]) names = {names, $sformatf(" pl%0d_ready", pipe)};
      if (vd_valid[pipe]) names = {names, $sformatf(" vd%0d_valid", pipe)};
    end
    return names;
  endfunction

  function automatic void flush_core_side();
    for (int pipe = 0; pipe < 4; pipe++) pl_queue[pipe].delete();
    pk_queue.delete();
    pk_beat = 0;
    hp_queue.delete();
    fill_due.delete();
    ready_due.delete();
  endfunction

  function automatic bit all_core_inputs_ready();
    return pl_ready[0] && pl_ready[1] && pl_ready[2] && pl_ready[3] && pk_tready && hp_ready;
  endfunction

  function automatic void track_core_reset();
    if (!rst_n) begin
      core_rise_edges = 0;
      if (core_fall_edges < 1000000) core_fall_edges++;
      if (core_fall_edges == RESET_CLOSE_EDGE && !core_in_reset) begin
        core_in_reset = 1;
        core_started = 1;
        model.core_reset();
        flush_core_side();
      end
    end
    else begin
      core_fall_edges = 0;
      if (core_in_reset) core_rise_edges++;
    end
    if (core_in_reset) begin
      if (!rst_n || core_rise_edges <= CORE_OPEN_EDGES) begin
        if (any_core_port_open()) model.error($sformatf("core ports open %0d edges after rst_n %s:%s", !rst_n ? core_fall_edges :
                                                        core_rise_edges, !rst_n ? "fell" : "rose", open_core_ports()));
      end
      else if (any_core_port_open()) begin
        if (!all_core_inputs_ready()) model.error("the core ports did not open at one edge after reset");
        $display("bench: core ports open %0d edges after rst_n rose", core_rise_edges);
        core_in_reset = 0;
      end
      else if (core_alone && rst_n && core_rise_edges == CORE_OPEN_EDGES + 1) begin
        model.error($sformatf("core ports still shut %0d edges after rst_n rose", core_rise_edges));
      end
    end
  endfunction

  function automatic void host_step();
    logic [39:0] lines [$];
    logic [43:0] due_pages [$];
    if (!host_auto) return;

    // fills that are due
    foreach (fill_due[line]) begin
      if (fill_due[line] <= cycle && !hold_line.exists(line)) lines.push_back(line);
    end
    foreach (lines[index]) begin
      host_msg_t message;
      message.op = HOST_FILL;
      message.line = lines[index];
      message.mask = '0;
      message.id = 0;
      message.fixed = 0;
      hp_queue.push_back(message);
      fill_due.delete(lines[index]);
    end

    // page requests: map the page if needed and answer; wait out an invalidation
    foreach (ready_due[key]) begin
      if (ready_due[key] <= cycle && !hold_page.exists(key) && model.page_state(key) != PAGE_UNMAPPING &&
          !invalidation_queued(key)) due_pages.push_back(key);
    end
    while (due_pages.size() > 0) begin
      host_msg_t message;
      message.op = HOST_PAGE_READY;
      message.line = line_of(due_pages[0]);
      message.mask = '0;
      message.id = 0;
      message.fixed = 1;
      for (int index = due_pages.size() - 1; index >= 0; index--) begin
        if (line_of(due_pages[index]) == message.line) begin
          message.mask[due_pages[index][3:0]] = 1'b1;
          ready_due.delete(due_pages[index]);
          due_pages.delete(index);
        end
      end
      hp_queue.push_back(message);
    end
  endfunction

  function automatic bit invalidation_queued(input logic [43:0] key);
    foreach (hp_queue[index]) begin
      if (hp_queue[index].op == HOST_INVALIDATE && hp_queue[index].line == line_of(key) &&
          hp_queue[index].mask[key[3:0]]) return 1;
    end
    if (hp_valid && hp_data[127:124] == HOST_INVALIDATE && hp_data[119:80] == line_of(key) && hp_data[7'(key[3:0])]) return 1;
    return 0;
  endfunction

  function automatic void on_request(input logic [63:0] data);
    logic [39:0] line;
    line = data[55:16];
    if (data[63:60] == REQ_FILL) begin
      fill_due[line] = cycle + longint'(random.range(fill_delay_min, fill_delay_max));
    end
    if (data[63:60] == REQ_PAGE) begin
      for (int index = 0; index < 16; index++) begin
        if (data[index] && !ready_due.exists(page_in_line(line, index))) begin
          ready_due[page_in_line(line, index)] = cycle + longint'(random.range(ready_delay_min, ready_delay_max));
        end
      end
    end
    if (data[63:60] == REQ_INV_DONE) invalidation_done[int'(data[15:0])] = cycle;
  endfunction

  function automatic void check_held(input bit pending, input bit valid_now, input bit same, input string port);
    if (core_in_reset || !rst_n) return;
    if (pending && !valid_now) model.error($sformatf("%s valid dropped before ready", port));
    else if (pending && !same) model.error($sformatf("%s data changed while waiting for ready", port));
  endfunction

  function automatic void sample_core_ports();
    // placements accepted
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (pl_valid[pipe] && pl_ready[pipe]) begin
        int id;
        int tag;
        id = model.accept(pipe, pl_desc[pipe]);
        tag = int'(pl_desc[pipe][26:0]);
        if (trace) $display("trace %0d pl%0d %h seq %0d", cycle, pipe, pl_desc[pipe], model.placements[id].seq);
        tag_id[tag] = id;
        tag_accepted[tag] = cycle;
        if (pl_queue[pipe].size() > 0) void'(pl_queue[pipe].pop_front());
      end
    end

    // requests, completions first
    if (pr_valid && pr_ready) begin
      if (trace) $display("trace %0d pr %h", cycle, pr_data);
      model.request(pr_data);
      on_request(pr_data);
    end

    // verdicts
    for (int pipe = 0; pipe < 4; pipe++) begin
      odp_placement head;
      head = model.head(pipe);
      if (vd_valid[pipe] && head != null) begin
        if (head.valid_rise < 0) begin
          head.valid_rise = cycle - 1;
          tag_valid_rise[int'(head.desc[26:0])] = cycle - 1;
        end
      end
      if (vd_valid[pipe] && vd_ready[pipe]) begin
        odp_placement entry;
        if (trace) $display("trace %0d vd%0d %h", cycle, pipe, vd_verdict[pipe]);
        if (vd_budget[pipe] > 0) vd_budget[pipe]--;
        entry = model.verdict(pipe, vd_verdict[pipe]);
        if (entry != null) begin
          int tag;
          tag = int'(entry.desc[26:0]);
          tag_verdict[tag] = vd_verdict[pipe];
          tag_verdict_time[tag] = cycle;
          if (verdict_kind(vd_verdict[pipe]) == KIND_PARK) begin
            payload_job_t job;
            job.ticket = verdict_ticket(vd_verdict[pipe]);
            job.length = desc_length(entry.desc);
            job.stray = 0;
            pk_queue.push_back(job);
          end
        end
      end
    end

    // replay beats
    if (rp_tvalid && rp_tready) begin
      int owner;
      int tag;
      owner = model.replay_active ? model.replay_owner : model.ticket_owner[rp_tid];
      tag = -1;
      if (owner >= 0) tag = int'(model.placements[owner].desc[26:0]);
      if (!model.replay_active && owner >= 0) tag_replay_start[tag] = cycle;
      if (replay_beats == 0) replay_first = cycle;
      replay_beats++;
      replay_last = cycle;
      if (trace && (rp_tlast || !model.replay_active)) $display("trace %0d rp tid %0d last %0d user %h", cycle, rp_tid, rp_tlast, rp_tuser);
      model.replay_beat(int'(rp_tid), rp_tdata, rp_tkeep, rp_tlast, rp_tuser);
      if (owner >= 0 && !model.replay_active) tag_replay_end[tag] = cycle;
    end

    // dirty records
    if (dl_valid && dl_ready) begin
      if (trace) $display("trace %0d dl %h", cycle, dl_data);
      if (dl_budget > 0) dl_budget--;
      model.dirty_record(dl_data);
      if (capture_dirty) captured_dirty.push_back(dl_data);
    end

    // host messages
    if (hp_valid && hp_ready) begin
      if (trace) $display("trace %0d hp %h", cycle, hp_data);
      model.host_sent(hp_data);
      if (hp_data[127:124] == HOST_FILL) fill_taken[hp_data[119:80]] = cycle;
      if (hp_queue.size() > 0) void'(hp_queue.pop_front());
    end

    // payload beats
    if (pk_tvalid && pk_tready) begin
      model.payload_beat(int'(pk_tid), pk_tdata, pk_tlast);
      if (pk_beats == 0) pk_first_beat = cycle;
      pk_beats++;
      pk_last_beat = cycle;
      if (pk_queue.size() > 0) begin
        if (pk_tlast) begin
          void'(pk_queue.pop_front());
          pk_beat = 0;
        end
        else pk_beat++;
      end
    end

    // outputs hold until taken
    for (int pipe = 0; pipe < 4; pipe++) begin
      check_held(prev_vd_pending[pipe], vd_valid[pipe], vd_verdict[pipe] == prev_vd[pipe], $sformatf("vd%0d", pipe));
      prev_vd_pending[pipe] = vd_valid[pipe] && !vd_ready[pipe];
      prev_vd[pipe] = vd_verdict[pipe];
    end
    check_held(prev_rp_pending, rp_tvalid, rp_tdata == prev_rp_data && rp_tuser == prev_rp_user && rp_tid == prev_rp_tid &&
               rp_tlast == prev_rp_last, "rp");
    prev_rp_pending = rp_tvalid && !rp_tready;
    prev_rp_data = rp_tdata;
    prev_rp_user = rp_tuser;
    prev_rp_tid = rp_tid;
    prev_rp_last = rp_tlast;
    check_held(prev_pr_pending, pr_valid, pr_data == prev_pr, "pr");
    prev_pr_pending = pr_valid && !pr_ready;
    prev_pr = pr_data;
    check_held(prev_dl_pending, dl_valid, dl_data == prev_dl, "dl");
    prev_dl_pending = dl_valid && !dl_ready;
    prev_dl = dl_data;
  endfunction

  function automatic bit ready_draw(input int percent, input bit hold);
    if (hold || !core_started) return 0;
    return random.chance(percent);
  endfunction

  always @(posedge clk) begin
    cycle++;
    model.now = cycle;
    track_core_reset();
    if (core_started) sample_core_ports();
    host_step();
    if (model.stop) begin
      $display("BENCH FAIL (stopped after %0d errors)", model.errors);
      $finish;
    end

    // placements
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (pl_queue[pipe].size() > 0 && (pl_valid[pipe] && !pl_ready[pipe] || !random.chance(pl_gap[pipe]))) begin
        pl_valid[pipe] <= 1'b1;
        pl_desc[pipe] <= pl_queue[pipe][0];
      end
      else begin
        pl_valid[pipe] <= 1'b0;
        pl_desc[pipe] <= 96'({random.next(), random.next()});
      end
      vd_ready[pipe] <= ready_draw(vd_ready_pct[pipe], vd_hold[pipe] || vd_budget[pipe] == 0);
    end

    // parked payloads
    if (pk_queue.size() > 0 && !pk_hold && (pk_tvalid && !pk_tready || !random.chance(pk_gap))) begin
      if (!(pk_tvalid && !pk_tready)) begin
        pk_tdata <= random.beat();
        pk_tkeep <= keep_of(pk_queue[0].length, pk_beat);
        pk_tlast <= pk_beat == beats_of(pk_queue[0].length) - 1;
        pk_tid <= 4'(pk_queue[0].ticket);
      end
      pk_tvalid <= 1'b1;
    end
    else begin
      pk_tvalid <= 1'b0;
    end

    // host messages
    if (hp_queue.size() > 0 && (hp_valid && !hp_ready || !random.chance(hp_gap))) begin
      if (!(hp_valid && !hp_ready)) begin
        host_msg_t message;
        logic [15:0] mask;
        message = hp_queue[0];
        mask = message.mask;
        if (message.op == HOST_FILL && !message.fixed) mask = model.line_present(message.line);
        hp_data <= host_message(message.op, message.line, 16'(message.id), mask) |
                   {4'd0, 4'(random.below(16)), 40'd0, 16'd0, 48'(random.next()) & 48'hFFFF_0000_0000, 16'd0};
      end
      hp_valid <= 1'b1;
    end
    else begin
      hp_valid <= 1'b0;
    end

    pr_ready <= ready_draw(pr_ready_pct, pr_hold);
    if (dl_period > 0) dl_ready <= !dl_hold && cycle % longint'(dl_period) == 0;
    else dl_ready <= ready_draw(dl_ready_pct, dl_hold || dl_budget == 0);
    rp_tready <= ready_draw(rp_ready_pct, rp_hold);
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master, with a second slave on the same bus for wait states

  typedef struct {
    bit ours;
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0] size;
    int waits;
    int id;
  } ahb_cmd_t;
  ahb_cmd_t ahb_queue [$];
  int ahb_next_id;
  logic [31:0] ahb_result [int];
  bit ahb_done [int];
  bit address_valid;
  ahb_cmd_t address_cmd;
  bit data_valid;
  ahb_cmd_t data_cmd;
  int data_waits;
  bit data_in_reset;
  longint hcycle;

  assign hready = data_valid ? (data_cmd.ours ? hreadyout : data_waits == 0) : 1'b1;

  // A placement that the bench offers in the first core cycle after the next CTRL
  // write or the next end of an AHB reset.
  bit offer_armed;
  int offer_pipe;
  logic [95:0] offer_desc;
  longint offer_cycle;

  function automatic void offer_now();
    if (!offer_armed) return;
    offer_armed = 0;
    offer_cycle = cycle;
    pl_queue[offer_pipe].push_back(offer_desc);
  endfunction

  // CTRL reaches the core as written, and as 0 after an AHB reset
  function automatic void ctrl_changed(input logic [31:0] value);
    model.ctrl_changed(value);
    offer_now();
  endfunction

  // AHB reset tracking and the rules of the AHB side
  function automatic void track_ahb_reset();
    if (!hresetn) begin
      ahb_rise_edges = 0;
      if (ahb_fall_edges < 1000000) ahb_fall_edges++;
      if (ahb_fall_edges == AHB_RESET_EDGES) ahb_in_reset = 1;
    end
    else begin
      ahb_fall_edges = 0;
      if (ahb_in_reset) begin
        ahb_rise_edges++;
        if (ahb_rise_edges > AHB_RESET_EDGES) begin
          ahb_in_reset = 0;
          ctrl_changed('0);
        end
      end
    end
    if (!hresetn && ahb_fall_edges > RESET_CLOSE_EDGE && irq !== 1'b0) model.error("irq high while the AHB side is in reset");
  endfunction

  function automatic bit ahb_closed();
    return (!hresetn && ahb_fall_edges >= RESET_CLOSE_EDGE) || (hresetn && ahb_in_reset);
  endfunction

  always @(posedge hclk) begin
    hcycle++;
    track_ahb_reset();
    if (data_valid && data_cmd.ours && !hreadyout && !data_in_reset) begin
      model.error($sformatf("wait state on register %h outside the first transfer after reset", data_cmd.addr));
    end
    if (hready) begin
      if (data_valid) begin
        if (data_cmd.ours && hresp) model.error($sformatf("hresp ERROR at register %h", data_cmd.addr));
        if (data_cmd.ours && data_cmd.write && data_cmd.addr[11:2] == REG_CTRL[11:2] && !ahb_closed()) begin
          ctrl_changed(data_cmd.data);
        end
        if (data_cmd.ours && ahb_closed()) model.error($sformatf("register %h transfer completes while the AHB side is in reset",
                                                                 data_cmd.addr));
        ahb_result[data_cmd.id] = data_cmd.ours ? hrdata : 32'hDEAD_0000;
        ahb_done[data_cmd.id] = 1;
      end
      data_valid <= address_valid;
      data_cmd <= address_cmd;
      data_waits <= address_cmd.waits;
      data_in_reset <= !hresetn || ahb_in_reset;
      hwdata <= address_valid && address_cmd.write ? address_cmd.data : 32'(random.next());
      if (ahb_queue.size() > 0) begin
        ahb_cmd_t command;
        command = ahb_queue.pop_front();
        address_valid <= 1'b1;
        address_cmd <= command;
        hsel <= command.ours;
        haddr <= command.addr;
        htrans <= 2'b10;
        hwrite <= command.write;
        hsize <= command.size;
      end
      else begin
        address_valid <= 1'b0;
        hsel <= random.chance(20);
        haddr <= 12'(random.next());
        htrans <= 2'b00;
        hwrite <= random.chance(50);
        hsize <= 3'd2;
      end
    end
    else if (data_valid && !data_cmd.ours && data_waits > 0) begin
      data_waits <= data_waits - 1;
    end
  end

  function automatic int ahb_push(input bit ours, input bit write, input logic [11:0] addr, input logic [31:0] data,
                                  input int waits, input logic [2:0] size);
    ahb_cmd_t command;
    command.ours = ours;
    command.write = write;
    command.addr = addr;
    command.data = data;
    command.size = size;
    command.waits = waits;
    command.id = ahb_next_id++;
    ahb_queue.push_back(command);
    return command.id;
  endfunction

  task automatic ahb_wait(input int id, output logic [31:0] data);
    int count;
    count = 0;
    while (!ahb_done.exists(id)) begin
      @(posedge hclk);
      count++;
      if (count > 5000) begin
        model.error($sformatf("AHB access %0d never completed", id));
        finish_run();
      end
    end
    data = ahb_result[id];
    ahb_done.delete(id);
    ahb_result.delete(id);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    ahb_wait(ahb_push(1, 1, addr, data, 0, 3'd2), unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_wait(ahb_push(1, 0, addr, '0, 0, 3'd2), data);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    reg_expect_bits(addr, expected, '1, what);
  endtask

  // only the bits that the register map defines
  task automatic reg_expect_bits(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] defined,
                                 input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & defined) !== (expected & defined)) model.error($sformatf("register %h (%s) reads %h, expected %h", addr, what,
                                                                       data & defined, expected & defined));
  endtask

  // ---------------------------------------------------------------------------
  // helpers for the test sequences

  task automatic finish_run();
    model.final_checks();
    $display("bench: %0d verdicts (%0d %0d %0d %0d by pipe), %0d replays, %0d dirty records, %0d page requests, %0d invalidations",
             model.total_verdicts[0] + model.total_verdicts[1] + model.total_verdicts[2] + model.total_verdicts[3],
             model.total_verdicts[0], model.total_verdicts[1], model.total_verdicts[2], model.total_verdicts[3],
             model.total_replays, model.total_dirty, model.total_page_requests, model.total_invalidations);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endtask

  function automatic void case_done(input string name);
    $display("bench: case %s done at cycle %0d, %0d errors so far", name, cycle, model.errors);
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [95:0] placement_desc(input logic [43:0] page, input int offset, input int length);
    int tag;
    tag = next_tag++;
    return make_desc(page[43:36], page[35:0], offset, length, 27'(tag));
  endfunction

  function automatic int offer(input int pipe, input logic [95:0] desc);
    pl_queue[pipe].push_back(desc);
    return int'(desc[26:0]);
  endfunction

  function automatic int place(input int pipe, input logic [43:0] page, input int offset, input int length);
    return offer(pipe, placement_desc(page, offset, length));
  endfunction

  function automatic bit decided(input int tag);
    return tag_verdict_time.exists(tag);
  endfunction

  function automatic int kind_of(input int tag);
    if (!tag_verdict.exists(tag)) return -1;
    return verdict_kind(tag_verdict[tag]);
  endfunction

  function automatic logic [1:0] absent_of(input int tag);
    if (!tag_verdict.exists(tag)) return 2'b00;
    return verdict_absent(tag_verdict[tag]);
  endfunction

  task automatic wait_verdict(input int tag, input int limit, input string what);
    int count;
    count = 0;
    while (!decided(tag) && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (!decided(tag)) model.error($sformatf("%s: no verdict within %0d cycles", what, limit));
  endtask

  task automatic expect_kind(input int tag, input int kind, input string what);
    wait_verdict(tag, 4000, what);
    if (decided(tag) && kind_of(tag) != kind) begin
      model.error($sformatf("%s: verdict %h, expected %s", what, tag_verdict[tag], kind_name(kind)));
    end
  endtask

  task automatic expect_fault(input int tag, input logic [1:0] absent, input string what);
    wait_verdict(tag, 4000, what);
    if (decided(tag) && (kind_of(tag) == KIND_WRITE || kind_of(tag) == KIND_ERROR || absent_of(tag) != absent)) begin
      model.error($sformatf("%s: verdict %h, expected PARK or NAK with absent pages %b", what, tag_verdict[tag], absent));
    end
  endtask

  task automatic wait_replay(input int tag, input int limit, input string what);
    int count;
    count = 0;
    while (!tag_replay_end.exists(tag) && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (!tag_replay_end.exists(tag)) model.error($sformatf("%s: no replay within %0d cycles", what, limit));
  endtask

  function automatic bit bench_idle();
    bit idle;
    idle = model.outstanding_all() == 0 && model.open_tickets() == 0 && !model.replay_active &&
           model.invalidations_outstanding() == 0 && hp_queue.size() == 0 && !hp_valid && pk_queue.size() == 0 &&
           fill_due.size() == 0 && ready_due.size() == 0 && model.dirty_due.size() == 0 && model.request_due.size() == 0;
    for (int pipe = 0; pipe < 4; pipe++) idle = idle && pl_queue[pipe].size() == 0;
    return idle;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int count;
    count = 0;
    while (!bench_idle() && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (!bench_idle()) begin
      model.error($sformatf("%s: not idle after %0d cycles (%0d placements, %0d tickets, %0d invalidations, %0d host messages, %0d payloads, %0d dirty and %0d page requests owed)",
                            what, limit, model.outstanding_all(), model.open_tickets(), model.invalidations_outstanding(),
                            hp_queue.size(), pk_queue.size(), model.dirty_due.size(), model.request_due.size()));
      finish_run();
    end
  endtask

  // host messages from the test sequence
  function automatic void send_fill(input logic [39:0] line);
    host_msg_t message;
    message.op = HOST_FILL;
    message.line = line;
    message.mask = '0;
    message.id = 0;
    message.fixed = 0;
    fill_due.delete(line);
    hp_queue.push_back(message);
  endfunction

  function automatic void send_stale_fill(input logic [39:0] line, input logic [15:0] present);
    host_msg_t message;
    message.op = HOST_FILL;
    message.line = line;
    message.mask = present;
    message.id = 0;
    message.fixed = 1;
    fill_due.delete(line);
    hp_queue.push_back(message);
  endfunction

  function automatic void send_ready(input logic [39:0] line, input logic [15:0] mask);
    host_msg_t message;
    message.op = HOST_PAGE_READY;
    message.line = line;
    message.mask = mask;
    message.id = 0;
    message.fixed = 1;
    for (int index = 0; index < 16; index++) if (mask[index]) ready_due.delete(page_in_line(line, index));
    hp_queue.push_back(message);
  endfunction

  function automatic void send_unknown(input logic [39:0] line);
    host_msg_t message;
    message.op = 4'(random.range(4, 15));
    message.line = line;
    message.mask = 16'hFFFF;
    message.id = 0;
    message.fixed = 1;
    hp_queue.push_back(message);
  endfunction

  function automatic int invalidations_in_queue();
    int count;
    count = 0;
    foreach (hp_queue[index]) if (hp_queue[index].op == HOST_INVALIDATE) count++;
    return count;
  endfunction

  // the host keeps at most four invalidations outstanding
  function automatic bit may_invalidate();
    return model.invalidations_outstanding() + invalidations_in_queue() < 4;
  endfunction

  function automatic int send_invalidate(input logic [39:0] line, input logic [15:0] mask);
    host_msg_t message;
    message.op = HOST_INVALIDATE;
    message.line = line;
    message.mask = mask;
    message.id = next_invalidation;
    message.fixed = 1;
    next_invalidation = (next_invalidation + 1) % 65536;
    hp_queue.push_back(message);
    return message.id;
  endfunction

  function automatic bit invalidation_in_queue(input int id);
    foreach (hp_queue[index]) if (hp_queue[index].op == HOST_INVALIDATE && hp_queue[index].id == id) return 1;
    return 0;
  endfunction

  task automatic wait_invalidation(input int id, input int limit, input string what);
    int count;
    count = 0;
    while ((model.invalidation_pending(id) || invalidation_in_queue(id)) && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (model.invalidation_pending(id) || invalidation_in_queue(id)) begin
      model.error($sformatf("%s: invalidation %0d not completed in %0d cycles", what, id, limit));
    end
  endtask

  task automatic unmap(input logic [39:0] line, input logic [15:0] mask, input string what);
    int id;
    id = send_invalidate(line, mask);
    wait_invalidation(id, 3000, what);
  endtask

  task automatic wait_host_sent(input int limit);
    int count;
    count = 0;
    while ((hp_queue.size() > 0 || hp_valid) && count < limit) begin
      @(posedge clk);
      count++;
    end
  endtask

  task automatic wait_fill_request(input logic [39:0] line, input int limit, input string what);
    int count;
    count = 0;
    while (!model.fill_pending.exists(line) && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (!model.fill_pending.exists(line)) model.error($sformatf("%s: no fill request for line %h", what, line));
  endtask

  task automatic wait_page_request(input logic [43:0] key, input longint since, input int limit, input string what);
    int count;
    count = 0;
    while (model.page(key).last_request <= since && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (model.page(key).last_request <= since) model.error($sformatf("%s: no page request for page %h", what, key));
  endtask

  // Lines are handed out once per run, each in a set of its own where possible.
  int line_serial [8];

  function automatic logic [39:0] fresh_line(input int bank, input int region);
    logic [39:0] base;
    int serial;
    serial = line_serial[bank]++;
    base = (40'(region) << 32) | (40'(serial / 256 + 1) << (bank_bits + 8)) | (40'((serial * 37) % 256) << bank_bits);
    return with_bank(base, bank);
  endfunction

  // the line whose low bits put it in the bank, keeping its set and tag
  function automatic logic [39:0] with_bank(input logic [39:0] base, input int bank);
    logic [39:0] line;
    base = base & ~40'(num_banks - 1);
    for (int low = 0; low < num_banks; low++) begin
      line = base | 40'(low);
      if (bank_of(line, bank_bits) == bank) return line;
    end
    return base;
  endfunction

  // a line of the same bank and set as another
  function automatic logic [39:0] set_sibling(input logic [39:0] line, input int serial);
    return with_bank(line + (40'(serial + 1) << 32), bank_of(line, bank_bits));
  endfunction

  function automatic void preload_line(input logic [39:0] line, input logic [15:0] mask);
    for (int index = 0; index < 16; index++) if (mask[index]) model.preload(page_in_line(line, index));
  endfunction

  function automatic logic [31:0] levels_word(input int levels [5]);
    return {22'd0, 2'(levels[4]), 2'(levels[3]), 2'(levels[2]), 2'(levels[1]), 2'(levels[0])};
  endfunction

  // a register write takes effect in the core within 1 us of its transfer
  task automatic set_levels(input int bank, input int levels [5]);
    reg_write(REG_ARB_PRIO + 12'(4 * bank), levels_word(levels));
    cycles(CROSSING_CYCLES);
  endtask

  task automatic wait_core_open(input int limit);
    int count;
    count = 0;
    while (!(all_core_inputs_ready() && !core_in_reset) && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (count >= limit) begin
      model.error("core ports did not open after reset");
      finish_run();
    end
  endtask

  // counts reach the registers within 1 us
  task automatic check_counters(input string what);
    cycles(CROSSING_CYCLES);
    reg_expect(REG_CNT_PLACEMENTS, 32'(model.count_accepted), {what, " CNT_PLACEMENTS"});
    reg_expect(REG_CNT_MISSES, 32'(model.count_fill_requests), {what, " CNT_MISSES"});
    reg_expect(REG_CNT_FAULTS, 32'(model.count_faults_absent), {what, " CNT_FAULTS"});
    reg_expect(REG_CNT_NAKS, 32'(model.count_naks), {what, " CNT_NAKS"});
    reg_expect(REG_CNT_REPLAYS, 32'(model.count_replays), {what, " CNT_REPLAYS"});
  endtask

  // ---------------------------------------------------------------------------
  // arbitration seen through the dirty log
  //
  // Each pipe writes pages that are present and clean in lines of one bank, so
  // every lookup sets a dirty bit and holds the bank for two cycles. The pipes'
  // slots stay full, and the order of the dirty records is the grant order.

  task automatic prime_lines(input logic [39:0] lines [$]);
    int tags [$];
    foreach (lines[index]) begin
      preload_line(lines[index], 16'hFFFF);
      tags.push_back(place(index % 4, page_in_line(lines[index], 15), 0, 64));
    end
    foreach (tags[index]) expect_kind(tags[index], KIND_WRITE, "priming placement");
    wait_idle(4000, "priming");
  endtask

  task automatic arbitration_burst(input int bank, input int levels [5], input int per_pipe, input bit host_busy,
                                   input string what);
    logic [39:0] lines [$];
    int owner [logic [43:0]];
    int order [$];
    int totals [4];
    int result;
    int needed;
    string shown;
    string asking;
    needed = (4 * per_pipe + 14) / 15;
    for (int index = 0; index < needed; index++) lines.push_back(fresh_line(bank, 16 + bank));
    prime_lines(lines);

    captured_dirty.delete();
    capture_dirty = 1;
    for (int pipe = 0; pipe < 4; pipe++) totals[pipe] = per_pipe;
    for (int count = 0; count < per_pipe; count++) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        int slot;
        logic [43:0] key;
        slot = count * 4 + pipe;
        key = page_in_line(lines[slot / 15], slot % 15);
        owner[key] = pipe;
        void'(place(pipe, key, 0, 64));
      end
    end

    // the host side asks throughout with page-ready updates of these lines
    while (host_busy && model.outstanding_all() + pl_queue[0].size() + pl_queue[1].size() + pl_queue[2].size() +
           pl_queue[3].size() > 0) begin
      if (hp_queue.size() < 2) send_ready(lines[random.below(lines.size())], 16'h7FFF);
      @(posedge clk);
    end
    wait_idle(8000, what);
    capture_dirty = 0;

    foreach (captured_dirty[index]) begin
      logic [43:0] key;
      key = {captured_dirty[index][55:16], 4'd0};
      for (int page_index = 0; page_index < 16; page_index++) begin
        if (captured_dirty[index][page_index]) begin
          key[3:0] = 4'(page_index);
          if (owner.exists(key)) order.push_back(owner[key]);
        end
      end
    end
    shown = "";
    for (int index = 0; index < order.size() && index < 32; index++) shown = {shown, $sformatf("%0d", order[index])};
    asking = "";
    if (host_busy) asking = ", host asking";
    $display("bench: %s, levels %0d %0d %0d %0d host %0d%s, pipe grants %s...", what, levels[0], levels[1], levels[2], levels[3],
             levels[4], asking, shown);
    if (order.size() != 4 * per_pipe) begin
      model.error($sformatf("%s: %0d dirty records for %0d writes of clean pages", what, order.size(), 4 * per_pipe));
    end
    else begin
      result = arbiter_match(levels, order, totals, 6, host_busy);
      if (result >= 0) model.error($sformatf("%s: grant order departs from the arbitration rules at grant %0d", what, result));
    end
  endtask

  // placements per ns accepted while the queues keep every plN_valid high
  real measured_rate;

  // ---------------------------------------------------------------------------
  // workload

  // Each pipe walks four consecutive lines of its own, so consecutive lines
  // fall in consecutive banks, and the host unmaps a page far ahead now and then.
  logic [39:0] walk_base [4];
  int walk_page [4];
  int walk_offset [4];
  int walk_pages_done [4];
  int walk_lines;
  int lengths [8] = '{64, 128, 256, 512, 1024, 1500, 300, 4096};

  function automatic logic [95:0] walk_next(input int pipe);
    int length;
    logic [95:0] desc;
    length = lengths[random.below(8)];
    if (walk_page[pipe] == 16 * walk_lines - 1 && walk_offset[pipe] + length > 4096) length = 4096 - walk_offset[pipe];
    desc = placement_desc(page_in_line(walk_base[pipe] + 40'(walk_page[pipe] / 16), walk_page[pipe] % 16), walk_offset[pipe], length);
    walk_offset[pipe] += length;
    while (walk_offset[pipe] >= 4096) begin
      walk_offset[pipe] -= 4096;
      walk_page[pipe] = (walk_page[pipe] + 1) % (16 * walk_lines);
      walk_pages_done[pipe]++;
    end
    return desc;
  endfunction

  function automatic void unmap_ahead(input int pipe);
    logic [43:0] key;
    int ahead;
    ahead = (walk_page[pipe] + 8 * walk_lines) % (16 * walk_lines);
    key = page_in_line(walk_base[pipe] + 40'(ahead / 16), ahead % 16);
    if (model.page_state(key) == PAGE_PRESENT && !invalidation_queued(key) && may_invalidate()) begin
      void'(send_invalidate(line_of(key), 16'(1) << key[3:0]));
    end
  endfunction

  task automatic walk(input int duration, input int unmap_every);
    longint start_count;
    longint start_cycle;
    start_count = model.count_accepted;
    start_cycle = cycle;
    for (int step = 0; step < duration; step++) begin
      for (int pipe = 0; pipe < 4; pipe++) if (pl_queue[pipe].size() < 3) void'(offer(pipe, walk_next(pipe)));
      if (unmap_every > 0 && step % unmap_every == unmap_every / 2) unmap_ahead((step / unmap_every) % 4);
      @(posedge clk);
    end
    measured_rate = real'(model.count_accepted - start_count) / (real'(cycle - start_cycle) * period_ns);
  endtask

  // every walked page present, with a dirty record since it last became present
  function automatic bit walk_settled();
    if (model.invalidations_outstanding() > 0) return 0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int page = 0; page < 16 * walk_lines; page++) begin
        logic [43:0] key;
        key = page_in_line(walk_base[pipe] + 40'(page / 16), page % 16);
        if (model.page_state(key) != PAGE_PRESENT || invalidation_queued(key)) return 0;
        if (model.page(key).last_logged == NEVER || model.page(key).last_logged < model.page(key).became_present) return 0;
      end
    end
    return 1;
  endfunction

  // Between windows the walk goes on without invalidations until every page
  // unmapped in the last window has faulted back in and been written again,
  // so that each window starts from the same state as the first.
  task automatic walk_settle(input string what);
    int count;
    walk(1000, 0);
    count = 1000;
    while (!walk_settled() && count < 4000) begin
      walk(100, 0);
      count += 100;
    end
    if (!walk_settled()) model.error($sformatf("%s: walked pages not present and written again after %0d cycles", what, count));
  endtask

  // one line per pipe, pipes 2 and 3 in one bank
  logic [39:0] stream_line [4];
  int stream_page [4];
  int stream_offset [4];

  function automatic logic [95:0] stream_next(input int pipe);
    int length;
    logic [95:0] desc;
    length = lengths[random.below(8)];
    if (stream_offset[pipe] + length > 4096 && stream_page[pipe] == 15) length = 4096 - stream_offset[pipe];
    desc = placement_desc(page_in_line(stream_line[pipe], stream_page[pipe]), stream_offset[pipe], length);
    stream_offset[pipe] += length;
    while (stream_offset[pipe] >= 4096) begin
      stream_offset[pipe] -= 4096;
      stream_page[pipe] = (stream_page[pipe] + 1) % 16;
    end
    return desc;
  endfunction

  task automatic stream(input int duration, input bit keep_full);
    longint start_count;
    longint start_cycle;
    start_count = model.count_accepted;
    start_cycle = cycle;
    for (int step = 0; step < duration; step++) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (pl_queue[pipe].size() < 3 && (keep_full || random.chance(40))) void'(offer(pipe, stream_next(pipe)));
      end
      @(posedge clk);
    end
    measured_rate = real'(model.count_accepted - start_count) / (real'(cycle - start_cycle) * period_ns);
  endtask

  task automatic test_workload();
    int worst;
    int samples;
    int windows;
    real lowest;
    if (!$value$plusargs("windows=%d", windows)) windows = 8;
    if (windows < 1) begin
      model.error($sformatf("+windows=%0d asks for no measured window", windows));
      windows = 1;
    end
    if (windows > 8) watchdog_cycles += 12000 * longint'(windows - 8);
    walk_lines = 4;
    for (int pipe = 0; pipe < 4; pipe++) begin
      walk_base[pipe] = (40'(pipe + 1) << 32) | (40'(pipe * 613 + 5) << 8);
      for (int line = 0; line < walk_lines; line++) preload_line(walk_base[pipe] + 40'(line), 16'hFFFF);
      walk_page[pipe] = 0;
      walk_offset[pipe] = 0;
      walk_pages_done[pipe] = 0;
    end
    fill_delay_min = 1;
    fill_delay_max = 4;
    ready_delay_min = 1;
    ready_delay_max = 4;

    // one pass writes every page once
    while (walk_pages_done[0] < 16 * walk_lines || walk_pages_done[1] < 16 * walk_lines ||
           walk_pages_done[2] < 16 * walk_lines || walk_pages_done[3] < 16 * walk_lines) walk(100, 0);
    walk(500, 0);

    // The measured windows, each with its own draw of lengths. The figures
    // around the first bound the power window, and the rate is the lowest.
    lowest = 0.0;
    for (int window = 1; window <= windows; window++) begin
      if (window == 1) $display("FIGURE window_start_ns %0d", longint'(real'(cycle) * period_ns));
      else walk_settle($sformatf("before window %0d", window));
      walk(10000, 1250);
      if (window == 1) $display("FIGURE window_end_ns %0d", longint'(real'(cycle) * period_ns));
      $display("bench: window %0d of %0d ends at cycle %0d, %0.3f placements per ns", window, windows, cycle, measured_rate);
      if (window == 1 || measured_rate < lowest) lowest = measured_rate;
    end
    measured_rate = lowest;
    $display("FIGURE placements_per_ns %0.3f", measured_rate);
    // The goal of 1.33 is judged by sign-off on this figure. A low rate is no
    // bench error, so that the runs that repeat this one on netlists and
    // mutants still judge everything else.
    if (measured_rate < 1.33) begin
      $display("bench: %0.3f placements per ns in the lowest of %0d windows, below the goal of 1.33", measured_rate, windows);
    end
    wait_idle(6000, "workload drain");
    case_done("rate_walking_lines");

    // one line per pipe with two pipes sharing a bank
    stream_line[0] = fresh_line(0, 1);
    stream_line[1] = fresh_line(1 % num_banks, 2);
    stream_line[2] = fresh_line(2 % num_banks, 3);
    stream_line[3] = fresh_line(2 % num_banks, 4);
    for (int pipe = 0; pipe < 4; pipe++) begin
      preload_line(stream_line[pipe], 16'hFFFF);
      stream_page[pipe] = pipe * 4;
      stream_offset[pipe] = 0;
    end
    stream(1200, 1);
    stream(2000, 1);
    $display("FIGURE line_per_pipe_placements_per_ns %0.3f", measured_rate);
    if (measured_rate < 1.33) model.error($sformatf("%0.3f placements per ns with one line per pipe", measured_rate));
    wait_idle(6000, "line per pipe drain");
    case_done("rate_line_per_pipe");

    // uncontended single-page hits
    worst = 0;
    samples = 0;
    for (int round = 0; round < 3; round++) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        logic [43:0] key;
        int tag;
        int latency;
        key = page_in_line(stream_line[pipe], (pipe * 3 + round * 5) % 16);
        if (model.page_state(key) != PAGE_PRESENT) continue;
        tag = place(pipe, key, 128, 256);
        expect_kind(tag, KIND_WRITE, "uncontended hit");
        if (!tag_valid_rise.exists(tag)) continue;
        latency = int'(tag_valid_rise[tag] - tag_accepted[tag]);
        samples++;
        if (latency > worst) worst = latency;
        cycles(30);
      end
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (samples == 0 || worst > HIT_LATENCY_LIMIT) model.error($sformatf("uncontended hit latency %0d cycles over %0d hits", worst,
                                                                         samples));

    // every output held back at some point, with faults and parking
    ready_delay_min = 20;
    ready_delay_max = 120;
    for (int pipe = 0; pipe < 4; pipe++) vd_ready_pct[pipe] = 60;
    rp_ready_pct = 50;
    pr_ready_pct = 50;
    dl_ready_pct = 40;
    pk_gap = 30;
    hp_gap = 30;
    for (int pipe = 0; pipe < 4; pipe++) pl_gap[pipe] = 20;
    for (int step = 0; step < 8; step++) begin
      walk(150, 0);
      unmap_ahead(step % 4);
    end
    vd_hold[random.below(4)] = 1;
    rp_hold = 1;
    dl_hold = 1;
    pr_hold = 1;
    walk(200, 0);
    defaults();
    wait_idle(8000, "workload tail");
    check_counters("after the workload");
  endtask

  // ---------------------------------------------------------------------------
  // arbitration

  task automatic test_arbitration();
    int levels [5];
    int bank;
    logic [39:0] line;
    logic [39:0] lines [$];
    longint start_count;
    longint start_cycle;
    real rate;
    bank = 5 % num_banks;

    // Table 1 of the reference, with the host asking at level 1 (shown only for the order)
    levels = '{3, 1, 1, 1, 1};
    set_levels(bank, levels);
    arbitration_burst(bank, levels, 24, 1, "table 1 with five requesters");
    levels = '{3, 1, 1, 1, 3};
    set_levels(bank, levels);
    arbitration_burst(bank, levels, 24, 0, "table 1 with the four pipes");
    levels = '{0, 1, 2, 3, 3};
    set_levels(bank, levels);
    arbitration_burst(bank, levels, 20, 0, "four levels");
    levels = '{2, 2, 0, 0, 2};
    set_levels(bank, levels);
    arbitration_burst(bank, levels, 20, 1, "two levels");
    levels = '{1, 1, 1, 1, 2};
    set_levels(bank, levels);
    arbitration_burst(bank, levels, 20, 0, "reset levels");
    case_done("arb_table1");

    // four pipes on one line of clean hits
    line = fresh_line(bank, 40);
    lines.push_back(line);
    prime_lines(lines);
    for (int index = 0; index < 15; index++) void'(place(index % 4, page_in_line(line, index), 0, 64));
    wait_idle(2000, "dirtying one line");
    start_count = model.count_accepted;
    start_cycle = cycle;
    for (int step = 0; step < 800; step++) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (pl_queue[pipe].size() < 3) void'(place(pipe, page_in_line(line, random.below(15)), 64 * random.below(32), 64));
      end
      @(posedge clk);
    end
    rate = real'(model.count_accepted - start_count) / (real'(cycle - start_cycle) * period_ns);
    $display("FIGURE one_line_placements_per_ns %0.3f", rate);
    if (rate < 0.97) model.error($sformatf("four pipes on one line give %0.3f placements per ns", rate));
    wait_idle(2000, "one line");

    // three pipes on three lines of one bank
    lines.delete();
    for (int index = 0; index < 3; index++) lines.push_back(fresh_line(bank, 41 + index));
    prime_lines(lines);
    for (int index = 0; index < 45; index++) void'(place(index % 4, page_in_line(lines[index / 15], index % 15), 0, 64));
    wait_idle(2000, "dirtying three lines");
    start_count = model.count_accepted;
    start_cycle = cycle;
    for (int step = 0; step < 800; step++) begin
      for (int pipe = 0; pipe < 3; pipe++) begin
        if (pl_queue[pipe].size() < 3) void'(place(pipe, page_in_line(lines[pipe], random.below(15)), 64 * random.below(32), 64));
      end
      @(posedge clk);
    end
    rate = real'(model.count_accepted - start_count) / (real'(cycle - start_cycle) * period_ns);
    $display("FIGURE three_pipes_one_bank_placements_per_ns %0.3f", rate);
    wait_idle(2000, "one bank");
    case_done("rate_one_bank");

    // the host at the lowest level the rule allows, pipes saturating a bank with misses and faults
    for (int host_level = 3; host_level >= 0; host_level -= 3) begin
      levels = '{host_level, host_level, host_level, host_level, host_level};
      for (int other = 0; other < num_banks; other++) reg_write(REG_ARB_PRIO + 12'(4 * other), levels_word(levels));
      cycles(CROSSING_CYCLES);
      lines.delete();
      for (int index = 0; index < 24; index++) begin
        lines.push_back(fresh_line(bank, 60 + index + 30 * host_level));
        preload_line(lines[index], 16'hEFFF);
      end
      fill_delay_min = 5;
      fill_delay_max = 30;
      ready_delay_min = 5;
      ready_delay_max = 30;
      for (int step = 0; step < 900; step++) begin
        for (int pipe = 0; pipe < 4; pipe++) begin
          if (pl_queue[pipe].size() < 3) void'(place(pipe, page_in_line(lines[random.below(24)], random.below(16)), 0, 200));
        end
        @(posedge clk);
      end
      defaults();
      wait_idle(8000, $sformatf("host at level %0d", host_level));
    end
    for (int other = 0; other < num_banks; other++) reg_write(REG_ARB_PRIO + 12'(4 * other), ARB_PRIO_RESET);
    case_done("arb_host_lowest");
    check_counters("after arbitration");
  endtask

  // ---------------------------------------------------------------------------
  // invalidations

  // Records of writes to bank 0 lines queue in the dirty chain behind a held log.
  // With own_record, a write to a bank 1 line adds a record at hop 1 and a bank 0
  // line is invalidated, so its fence reaches hop 1 from upstream. Without it a
  // bank 1 line is invalidated, and its fence enters at hop 1 behind the bank 0
  // records. The INV_DONE must follow all of those records, so the log then lets
  // out one record fewer than it waits for. chain_full is set once the writes stall.
  task automatic fence_round(input int upstream_count, input int extra_wait, input bit own_record, inout bit chain_full);
    logic [39:0] upstream [2];
    logic [39:0] own_line;
    int tags [$];
    int tag;
    int id;
    int waited;
    bit all_decided;
    upstream[0] = fresh_line(0, 18);
    upstream[1] = fresh_line(0, 18);
    own_line = fresh_line(1 % num_banks, 18);
    preload_line(upstream[0], 16'hFFFF);
    preload_line(upstream[1], 16'hFFFF);
    preload_line(own_line, 16'hFFFF);
    void'(place(0, page_in_line(upstream[0], 15), 0, 64));
    void'(place(1, page_in_line(upstream[1], 15), 0, 64));
    void'(place(2, page_in_line(own_line, 15), 0, 64));
    wait_idle(2000, "warming for a fence");

    dl_hold = 1;
    for (int index = 0; index < upstream_count; index++) begin
      tags.push_back(place(index % 4, page_in_line(upstream[index / 14], index % 14), 0, 64));
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      all_decided = 1;
      foreach (tags[index]) all_decided = all_decided && decided(tags[index]);
    end while (!all_decided && waited < 300);
    if (!all_decided) begin
      chain_full = 1;
      dl_hold = 0;
      wait_idle(3000, "dirty chain full");
      return;
    end
    foreach (tags[index]) expect_kind(tags[index], KIND_WRITE, "write behind a held dirty log");
    cycles(20);
    if (own_record) begin
      tag = place(3, page_in_line(own_line, 3), 0, 64);
      expect_kind(tag, KIND_WRITE, "write to the bank of hop 1");
      cycles(20);
      id = send_invalidate(upstream[1], 16'h4000);
    end
    else begin
      id = send_invalidate(own_line, 16'h0008);
    end
    wait_host_sent(200);
    cycles(150 + extra_wait);
    if (!model.invalidation_pending(id)) model.error("invalidation completed while older records waited for dl_ready");
    dl_budget = own_record ? upstream_count : upstream_count - 1;
    dl_hold = 0;
    cycles(100);
    dl_budget = -1;
    wait_invalidation(id, 2000, "fence and older records");
    send_ready(own_record ? upstream[1] : own_line, own_record ? 16'h4000 : 16'h0008);
    wait_idle(3000, $sformatf("fence with %0d records ahead", upstream_count));
  endtask

  // two rounds for each count, with the log released at successive edges
  task automatic fence_sweep(input bit own_record);
    bit chain_full;
    chain_full = 0;
    for (int upstream_count = 8; upstream_count <= 28 && !chain_full; upstream_count++) begin
      for (int extra_wait = 0; extra_wait < 2 && !chain_full; extra_wait++) fence_round(upstream_count, extra_wait, own_record, chain_full);
    end
    if (!chain_full) model.error("the dirty chain took 28 records behind a held log, so no fence met a record at hop 1");
  endtask

  // A fill's MARK waits in the host queue of the last bank while an invalidation
  // of a bank 0 line completes. Writes to lines of the last bank fill the dirty
  // chain behind a held log, so once the fill arrives its MARK finds no room for
  // its record. The INV_DONE must follow that record, since the fill's placement
  // was accepted before the INVALIDATE. chain_full is set once the writes stall.
  //
  // With replay_mark, a ticket on a line of the last bank is released behind the
  // held MARK, by the last of three PAGE_READYs that fill that bank's host queue,
  // so the ticket's own MARK cannot enter the queue yet. Its replay runs to the end,
  // and then four INVALIDATEs of the bank 0 line take the four invalidation slots.
  // The log also lets out the fill's record and then holds the replay's, which
  // every INV_DONE must follow as well.
  task automatic fence_mark_round(input int count, input bit replay_mark, inout bit chain_full);
    logic [39:0] written [2];
    logic [39:0] filled;
    logic [39:0] invalidated;
    logic [39:0] parked;
    logic [43:0] parked_page;
    int last_bank;
    int fill_tag;
    int ticket_tag;
    int tags [$];
    int ids [$];
    int waited;
    bit all_decided;
    last_bank = num_banks - 1;
    written[0] = fresh_line(last_bank, 24);
    written[1] = fresh_line(last_bank, 24);
    filled = fresh_line(last_bank, 24);
    invalidated = fresh_line(0, 24);
    preload_line(written[0], 16'hFFFF);
    preload_line(written[1], 16'hFFFF);
    preload_line(filled, 16'hFFFF);
    preload_line(invalidated, 16'hFFFF);
    void'(place(1, page_in_line(written[0], 15), 0, 64));
    void'(place(2, page_in_line(written[1], 15), 0, 64));
    void'(place(3, page_in_line(invalidated, 15), 0, 64));
    if (replay_mark) begin
      parked = fresh_line(last_bank, 31);
      parked_page = page_in_line(parked, 5);
      preload_line(parked, 16'hFFDF);
      void'(place(0, page_in_line(parked, 15), 0, 64));
    end
    wait_idle(2000, "warming for a held MARK");

    // the ticket, its page held
    if (replay_mark) begin
      hold_page[parked_page] = 1;
      ticket_tag = place(0, parked_page, 0, 64);
      expect_kind(ticket_tag, KIND_PARK, "ticket on the last bank");
    end

    // a write that misses, its fill kept back
    hold_line[filled] = 1;
    fill_tag = place(0, page_in_line(filled, 5), 0, 64);
    wait_fill_request(filled, 500, "write to a cold line");

    // the other pipes fill the dirty chain
    dl_hold = 1;
    for (int index = 0; index < count; index++) begin
      tags.push_back(place(1 + index % 3, page_in_line(written[index / 14], index % 14), 0, 64));
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      all_decided = 1;
      foreach (tags[index]) all_decided = all_decided && decided(tags[index]);
    end while (!all_decided && waited < 300);
    if (!all_decided) begin
      chain_full = 1;
      hold_line.delete(filled);
      if (replay_mark) hold_page.delete(parked_page);
      dl_hold = 0;
      wait_idle(3000, "dirty chain full");
      return;
    end

    // the fill and its MARK, then the invalidation; the log lets out only the older writes' records
    hold_line.delete(filled);
    expect_kind(fill_tag, KIND_WRITE, "write answered by the fill");
    cycles(20);
    if (replay_mark) begin
      send_ready(written[0], 16'h0001);
      send_ready(written[1], 16'h0001);
      hold_page.delete(parked_page);
      send_ready(parked, 16'h0020);
      wait_replay(ticket_tag, 300, "replay released behind a held MARK");
      cycles(4);
      for (int page = 0; page < 4; page++) ids.push_back(send_invalidate(invalidated, 16'd1 << page));
    end
    else begin
      ids.push_back(send_invalidate(invalidated, 16'h0008));
    end
    wait_host_sent(200);
    cycles(150);
    foreach (ids[index]) begin
      if (!model.invalidation_pending(ids[index])) model.error("invalidation completed while a MARK record waited for dl_ready");
    end
    dl_budget = replay_mark ? count + 1 : count;
    dl_hold = 0;
    cycles(100);
    dl_budget = -1;
    foreach (ids[index]) wait_invalidation(ids[index], 2000, "fence and a MARK of another bank");
    send_ready(invalidated, replay_mark ? 16'h000F : 16'h0008);
    wait_idle(3000, $sformatf("held MARK with %0d records ahead", count));
  endtask

  // Pipes 0 to 2 write clean pages of bank 1 lines without pause while dl_ready is high
  // on every third cycle, so bank 1 always has a record ready for hop 1. Pipe 3 writes
  // twelve clean pages of a bank 0 line, whose records reach hop 1 from upstream. The log
  // keeps taking records, so the bank 0 writes must all get their verdicts while bank 1
  // is still busy, well within DIRTY_SHARE_LIMIT cycles.
  localparam int DIRTY_SHARE_LIMIT = 600;

  task automatic dirty_chain_share();
    logic [39:0] lines [$];
    logic [39:0] upstream;
    int tags [$];
    int written;
    longint offered;
    longint latest;
    for (int index = 0; index < 36; index++) lines.push_back(fresh_line(1 % num_banks, 27));
    upstream = fresh_line(0, 27);
    lines.push_back(upstream);
    prime_lines(lines);
    void'(lines.pop_back());

    dl_period = 3;
    written = 0;
    offered = 0;
    for (int step = 0; step < 1500; step++) begin
      for (int pipe = 0; pipe < 3; pipe++) begin
        if (pl_queue[pipe].size() < 2 && written < 15 * lines.size()) begin
          void'(place(pipe, page_in_line(lines[written / 15], written % 15), 0, 64));
          written++;
        end
      end
      if (step == 100) begin
        offered = cycle;
        for (int index = 0; index < 12; index++) tags.push_back(place(3, page_in_line(upstream, index), 0, 64));
      end
      @(posedge clk);
    end
    latest = 0;
    foreach (tags[index]) begin
      if (!decided(tags[index]) || tag_verdict_time[tags[index]] - offered > DIRTY_SHARE_LIMIT) begin
        model.error($sformatf("bank 0 write %0d of 12 has no verdict %0d cycles after it was offered, with bank 1 writing and dl_ready high every third cycle",
                              index + 1, DIRTY_SHARE_LIMIT));
        break;
      end
      if (tag_verdict_time[tags[index]] - offered > latest) latest = tag_verdict_time[tags[index]] - offered;
    end
    $display("bench: %0d bank 1 writes offered, the last bank 0 verdict %0d cycles after its offer", written, latest);
    dl_period = 0;
    wait_idle(6000, "bank 1 writes behind a slow log");
  endtask

  // Pipes 1 to 3 hit eight cached lines of one bank and the host sends page-ready
  // updates for them, so the bank's host queue stays busy. In each round pipe 0
  // writes a cold line of that bank, and its fill is held until an INVALIDATE of
  // another line there has been taken. The INV_DONE must follow the fill's record
  // of the write, since the write was accepted before the INVALIDATE.
  //
  // In inval_fill_order the updates come on about one cycle in seven. In
  // inval_fill_starve the host keeps an update waiting on hp_ at all times, so the
  // bank's host queue is refilled at every freed slot. The fill's MARK takes turns
  // with the updates for the queue's room there, and the record and the INV_DONE
  // must both follow the FILL within FILL_STARVE_LIMIT cycles.
  localparam int FILL_ORDER_ROUNDS = 40;

  // Once taken, the FILL waits behind at most one update in the intake and four in
  // the host queue, and with turns its MARK waits behind at most four more. The bank
  // performs a host operation about every six cycles here, so the record leaves some
  // 60 cycles after the FILL, and the fence and pr_ add a few tens more. The limit
  // leaves three times that. A MARK that gets no room waits as long as the updates go on.
  localparam int FILL_STARVE_LIMIT = 400;

  bit fill_order_busy;
  bit fill_order_starved;
  int fill_order_updates;
  longint fill_order_done_max;
  longint fill_order_record_max;

  task automatic fill_order_traffic(input logic [39:0] lines [$], input bit flood);
    while (fill_order_busy) begin
      for (int pipe = 1; pipe < 4; pipe++) begin
        if (pl_queue[pipe].size() < 2) begin
          void'(place(pipe, page_in_line(lines[random.below(lines.size())], random.below(16)), 64 * random.below(64), 64));
        end
      end
      if (hp_queue.size() < 2 && (flood || random.chance(15))) begin
        send_ready(lines[random.below(lines.size())], 16'(1) << random.below(16));
        fill_order_updates++;
      end
      @(posedge clk);
    end
  endtask

  task automatic fill_order_round(input int round, input int bank, input logic [39:0] spare, input int limit, inout int late);
    logic [39:0] cold;
    logic [43:0] key;
    logic [15:0] mask;
    int tag;
    int id;
    int count;
    longint logged;
    longint taken;
    cold = fresh_line(bank, 29);
    preload_line(cold, 16'hFFFF);
    key = page_in_line(cold, round % 16);
    mask = 16'(1) << (round % 16);

    // a write that misses, its fill held
    hold_line[cold] = 1;
    tag = place(0, key, 0, 64);
    wait_fill_request(cold, 500, "write to a cold line of the busy bank");
    cycles(random.range(40, 80));

    // the INVALIDATE is taken, then the fill with every page present
    id = send_invalidate(spare, mask);
    count = 0;
    while (!model.invalidation_pending(id) && count < 500) begin
      @(posedge clk);
      count++;
    end
    cycles(random.range(10, 30));
    hold_line.delete(cold);
    send_fill(cold);
    expect_kind(tag, KIND_WRITE, "write answered by the fill");

    // record and INV_DONE within the limit; past it the updates stop
    taken = cycle;
    if (limit > 0) begin
      if (fill_taken.exists(cold)) taken = fill_taken[cold];
      else model.error($sformatf("round %0d: the write was answered before its FILL was taken", round));
      while ((!invalidation_done.exists(id) || model.page(key).last_logged < tag_accepted[tag]) && cycle - taken < limit) begin
        @(posedge clk);
      end
      if (!invalidation_done.exists(id) || model.page(key).last_logged < tag_accepted[tag]) begin
        model.error($sformatf("round %0d: %0d cycles after the FILL of line %h was taken, the record of its write %s and INV_DONE %0d %s",
                              round, cycle - taken, cold, model.page(key).last_logged < tag_accepted[tag] ? "is not sent" : "is sent",
                              id, invalidation_done.exists(id) ? "is sent" : "is not sent"));
        fill_order_starved = 1;
        fill_order_busy = 0;
      end
    end
    wait_invalidation(id, 2000, "invalidation behind an answered write");

    // record of the write ahead of the INV_DONE
    cycles(10);
    logged = model.page(key).last_logged;
    if (invalidation_done.exists(id) && (logged < tag_accepted[tag] || logged >= invalidation_done[id])) begin
      $display("bench: round %0d, INV_DONE %0d at cycle %0d, record of page %h %s", round, id, invalidation_done[id], key,
               logged < tag_accepted[tag] ? "not yet sent" : $sformatf("at cycle %0d", logged));
      late++;
    end
    if (limit > 0 && invalidation_done.exists(id) && logged >= tag_accepted[tag]) begin
      if (fill_order_starved) begin
        $display("bench: round %0d, FILL taken at cycle %0d, updates stopped at cycle %0d, record %0d and INV_DONE %0d cycles after the FILL",
                 round, taken, taken + limit, logged - taken, invalidation_done[id] - taken);
      end
      if (invalidation_done[id] - taken > fill_order_done_max) fill_order_done_max = invalidation_done[id] - taken;
      if (logged - taken > fill_order_record_max) fill_order_record_max = logged - taken;
    end
    send_ready(spare, mask);
  endtask

  task automatic inval_fill_order(input bit flood);
    logic [39:0] lines [$];
    logic [39:0] spare;
    int levels [5];
    int bank;
    int late;
    int rounds;
    longint start;
    string name;
    name = flood ? "inval_fill_starve" : "inval_fill_order";
    bank = 2 % num_banks;
    levels = '{1, 1, 1, 1, 1};
    set_levels(bank, levels);
    for (int index = 0; index < 8; index++) lines.push_back(fresh_line(bank, 28));
    spare = fresh_line(bank, 28);
    lines.push_back(spare);
    prime_lines(lines);
    void'(lines.pop_back());

    late = 0;
    rounds = 0;
    fill_order_starved = 0;
    fill_order_updates = 0;
    fill_order_done_max = 0;
    fill_order_record_max = 0;
    start = cycle;
    fill_order_busy = 1;
    fork
      fill_order_traffic(lines, flood);
      begin
        while (rounds < FILL_ORDER_ROUNDS && !fill_order_starved) begin
          fill_order_round(rounds, bank, spare, flood ? FILL_STARVE_LIMIT : 0, late);
          rounds++;
        end
        fill_order_busy = 0;
      end
    join
    $display("bench: %0d page-ready updates in %0d cycles of %0d rounds", fill_order_updates, cycle - start, rounds);
    wait_idle(4000, "after the fill order rounds");
    $display("bench: %0d of %0d rounds sent the INV_DONE before the record of the older write", late, rounds);
    if (late > 0) model.error($sformatf("%0d of %0d INV_DONEs left before the record of a write answered by a later fill", late,
                                        rounds));
    if (flood) begin
      $display("bench: after the FILL was taken, the record within %0d cycles and the INV_DONE within %0d (limit %0d)",
               fill_order_record_max, fill_order_done_max, FILL_STARVE_LIMIT);
    end
    reg_write(REG_ARB_PRIO + 12'(4 * bank), ARB_PRIO_RESET);
    case_done(name);
  endtask

  // The fence of an invalidation of a bank 1 line meets the records of older
  // writes to bank 0 lines that wait upstream of hop 1.
  task automatic test_fence_upstream();
    bit chain_full;
    fence_sweep(0);
    case_done("inval_fence_upstream");

    chain_full = 0;
    for (int count = 6; count <= 24 && !chain_full; count++) fence_mark_round(count, 0, chain_full);
    if (!chain_full) model.error("the dirty chain took 24 records behind a held log, so no MARK was held");
    case_done("inval_fence_held_mark");

    chain_full = 0;
    for (int count = 6; count <= 24 && !chain_full; count++) fence_mark_round(count, 1, chain_full);
    if (!chain_full) model.error("the dirty chain took 24 records behind a held log, so no replay MARK was held");
    case_done("inval_fence_replay_mark");

    dirty_chain_share();
    case_done("dirty_chain_share");

    inval_fill_order(0);
    inval_fill_order(1);
  endtask

  // Sixteen cold lines miss one after another, each when the FILL_REQ of the one
  // before has left, so that every miss entry holds one of them. Four of the lines
  // are invalidated while all sixteen fills are held, and the fills then carry bits
  // read before the INVALIDATEs. The invalidated pages must be installed absent. The
  // four rounds invalidate the lines that missed in turn, four at a time.
  task automatic inval_fill_entries(input int round);
    logic [39:0] lines [MISS_ENTRIES];
    int tags [MISS_ENTRIES];
    int ids [4];
    int faults [4];
    for (int index = 0; index < MISS_ENTRIES; index++) begin
      lines[index] = fresh_line(index % num_banks, 30);
      preload_line(lines[index], 16'hFFFF);
      hold_line[lines[index]] = 1;
      tags[index] = place(index % 4, page_in_line(lines[index], 1), 0, 256);
      wait_fill_request(lines[index], 500, "miss entries held by their fills");
    end

    for (int index = 0; index < 4; index++) ids[index] = send_invalidate(lines[4 * round + index], 16'h0020);
    for (int index = 0; index < MISS_ENTRIES; index++) begin
      hold_line.delete(lines[index]);
      send_stale_fill(lines[index], 16'hFFFF);
    end
    foreach (tags[index]) expect_kind(tags[index], KIND_WRITE, "miss answered by a held fill");
    foreach (ids[index]) wait_invalidation(ids[index], 2000, "invalidation of a line with a held fill");

    for (int index = 0; index < 4; index++) begin
      hold_page[page_in_line(lines[4 * round + index], 5)] = 1;
      faults[index] = place(index, page_in_line(lines[4 * round + index], 5), 0, 256);
    end
    for (int index = 0; index < 4; index++) begin
      expect_fault(faults[index], 2'b01, $sformatf("page invalidated under the fill of miss %0d of %0d", 4 * round + index + 1,
                                                   MISS_ENTRIES));
      hold_page.delete(page_in_line(lines[4 * round + index], 5));
    end
    wait_idle(3000, "after the held fills");
  endtask

  task automatic test_invalidation();
    int ids [$];
    logic [39:0] hot;
    logic [39:0] cold;
    logic [39:0] other_line;
    logic [43:0] key;
    int first;
    int second;
    int id;
    int tag;
    longint sent;
    longint count;
    hot = fresh_line(3 % num_banks, 5);
    preload_line(hot, 16'hFFFF);
    tag = place(0, page_in_line(hot, 0), 0, 128);
    expect_kind(tag, KIND_WRITE, "warming the hot line");
    wait_idle(2000, "warm");

    // an older miss holds a newer hit's verdict, and the completion waits for it
    cold = fresh_line(4 % num_banks, 6);
    preload_line(cold, 16'hFFFF);
    hold_line[cold] = 1;
    first = place(0, page_in_line(cold, 1), 0, 512);
    second = place(0, page_in_line(hot, 2), 0, 512);
    wait_fill_request(cold, 500, "held miss");
    cycles(40);
    id = send_invalidate(hot, 16'h0004);
    cycles(1000);
    if (decided(second)) model.error("a hit behind an unanswered miss got its verdict first");
    if (!model.invalidation_pending(id)) model.error("invalidation completed while an older hit was held behind a miss");
    hold_line.delete(cold);
    send_fill(cold);
    expect_kind(first, KIND_WRITE, "held miss");
    expect_kind(second, KIND_WRITE, "held hit");
    wait_invalidation(id, 2000, "behind a miss");
    send_ready(hot, 16'h0004);
    wait_idle(2000, "after the held miss");
    case_done("inval_hold_order");

    // the DMA engine holds vd1_ready low
    vd_hold[1] = 1;
    tag = place(1, page_in_line(hot, 3), 0, 256);
    cycles(40);
    id = send_invalidate(hot, 16'h0008);
    cycles(500);
    if (!model.invalidation_pending(id)) model.error("invalidation completed while its verdict waited for vd1_ready");
    vd_hold[1] = 0;
    expect_kind(tag, KIND_WRITE, "verdict held by ready");
    wait_invalidation(id, 2000, "behind vd_ready");
    send_ready(hot, 16'h0008);
    wait_idle(2000, "after vd_ready");

    // One placement more than the tracker holds, all accepted before the
    // invalidation. The eight tracked verdicts go, and the ninth is held back.
    vd_hold[2] = 1;
    for (int index = 0; index < 12; index++) second = place(2, page_in_line(hot, 4 + index % 3), 256 * index, 200);
    cycles(100);
    id = send_invalidate(hot, 16'h2000);
    wait_host_sent(200);
    cycles(300);
    if (!model.invalidation_pending(id)) model.error("invalidation completed while verdicts waited for vd2_ready");
    vd_budget[2] = model.outstanding(2) - 1;
    vd_hold[2] = 0;
    cycles(500);
    if (!model.invalidation_pending(id)) model.error("invalidation completed while the verdict of a placement accepted before it waited");
    vd_budget[2] = -1;
    wait_invalidation(id, 4000, "behind a full tracker");
    send_ready(hot, 16'h2000);
    wait_idle(2000, "after a full tracker");
    case_done("inval_verdict_stall");

    // Four invalidations wait for a verdict held by vd1_ready, and a fifth waits
    // for one of their slots and must still complete once the verdict has left.
    cold = fresh_line(2 % num_banks, 23);
    preload_line(cold, 16'hFFFF);
    tag = place(0, page_in_line(cold, 15), 0, 64);
    expect_kind(tag, KIND_WRITE, "warming");
    wait_idle(2000, "warming");
    vd_hold[1] = 1;
    tag = place(1, page_in_line(cold, 0), 0, 64);
    cycles(40);
    for (int index = 0; index < 5; index++) ids.push_back(send_invalidate(cold, 16'd2 << index));
    cycles(400);
    foreach (ids[index]) begin
      if (!model.invalidation_pending(ids[index]) && !invalidation_in_queue(ids[index])) begin
        model.error($sformatf("invalidation %0d completed while an older verdict waited for vd1_ready", ids[index]));
      end
    end
    vd_hold[1] = 0;
    expect_kind(tag, KIND_WRITE, "verdict ahead of five invalidations");
    foreach (ids[index]) wait_invalidation(ids[index], 2000, "five invalidations");
    send_ready(cold, 16'h003E);
    wait_idle(2000, "after five invalidations");
    case_done("inval_fifth_waits");

    // a replay already released holds the completion, for its own page and another
    key = page_in_line(hot, 6);
    unmap(hot, 16'h0040, "unmapping for the replay case");
    hold_page[key] = 1;
    tag = place(2, key, 0, 2048);
    expect_fault(tag, 2'b01, "placement on an unmapped page");
    wait_page_request(key, tag_accepted[tag] - 1, 500, "parked page");
    hold_page.delete(key);
    send_ready(hot, 16'h0040);
    while (!tag_replay_start.exists(tag)) @(posedge clk);
    rp_hold = 1;
    id = send_invalidate(hot, 16'h0140);
    cycles(500);
    if (!model.invalidation_pending(id)) model.error("invalidation completed during a released replay");
    rp_hold = 0;
    wait_replay(tag, 2000, "released replay");
    wait_invalidation(id, 2000, "behind a replay");
    send_ready(hot, 16'h0140);
    wait_idle(2000, "after the replay");
    case_done("inval_replay_release");

    // an invalidation during an outstanding fill, answered by a fill read before it
    cold = fresh_line(6 % num_banks, 7);
    preload_line(cold, 16'hFFFF);
    hold_line[cold] = 1;
    first = place(0, page_in_line(cold, 1), 0, 256);
    wait_fill_request(cold, 500, "fill to be overtaken");
    id = send_invalidate(cold, 16'h0020);
    wait_host_sent(200);
    cycles(60);
    if (!model.invalidation_pending(id)) model.error("invalidation completed before an older miss was answered");
    hold_line.delete(cold);
    send_stale_fill(cold, 16'hFFFF);
    expect_kind(first, KIND_WRITE, "miss before the invalidation");
    wait_invalidation(id, 2000, "during a fill");
    hold_page[page_in_line(cold, 5)] = 1;
    second = place(1, page_in_line(cold, 5), 0, 256);
    expect_fault(second, 2'b01, "page of the stale fill");
    wait_page_request(page_in_line(cold, 5), tag_accepted[second] - 1, 500, "page of the stale fill");
    hold_page.delete(page_in_line(cold, 5));
    wait_idle(3000, "after the stale fill");

    // the same with the fill accepted just before the invalidation
    cold = fresh_line(1 % num_banks, 7);
    preload_line(cold, 16'hFFFF);
    hold_line[cold] = 1;
    first = place(2, page_in_line(cold, 1), 0, 256);
    wait_fill_request(cold, 500, "fill just before the invalidation");
    hold_line.delete(cold);
    send_fill(cold);
    id = send_invalidate(cold, 16'h0100);
    expect_kind(first, KIND_WRITE, "miss before the invalidation");
    wait_invalidation(id, 2000, "just after a fill");
    hold_page[page_in_line(cold, 8)] = 1;
    second = place(3, page_in_line(cold, 8), 0, 256);
    expect_fault(second, 2'b01, "page invalidated behind its fill");
    hold_page.delete(page_in_line(cold, 8));
    wait_idle(3000, "after the fill and invalidation");
    case_done("inval_fill_race");

    for (int round = 0; round < MISS_ENTRIES / 4; round++) inval_fill_entries(round);
    case_done("inval_fill_every_entry");

    // a present page of a parked placement is invalidated before the replay
    cold = fresh_line(7 % num_banks, 8);
    preload_line(cold, 16'hFDFF);
    tag = place(0, page_in_line(cold, 8), 0, 64);
    expect_kind(tag, KIND_WRITE, "warming the line");
    hold_page[page_in_line(cold, 9)] = 1;
    hold_page[page_in_line(cold, 10)] = 1;
    tag = place(3, page_in_line(cold, 9), 3000, 2000);
    expect_fault(tag, 2'b01, "two pages, the first absent");
    cycles(100);
    sent = cycle;
    unmap(cold, 16'h0400, "present page of a parked placement");
    wait_page_request(page_in_line(cold, 10), sent, 600, "invalidated page of a parked placement");
    send_ready(cold, 16'h0200);
    cycles(300);
    if (tag_replay_start.exists(tag)) model.error("replay started while its invalidated page was absent");
    hold_page.delete(page_in_line(cold, 9));
    hold_page.delete(page_in_line(cold, 10));
    send_ready(cold, 16'h0400);
    wait_replay(tag, 2000, "parked placement after invalidation");
    wait_idle(2000, "after the parked invalidation");
    case_done("inval_parked_page");

    // a ticket made ready but waiting for its payload loses its page
    key = page_in_line(cold, 12);
    unmap(cold, 16'h1000, "unmapping for the payload case");
    hold_page[key] = 1;
    pk_hold = 1;
    tag = place(1, key, 0, 1024);
    expect_fault(tag, 2'b01, "ticket without its payload");
    send_ready(cold, 16'h1000);
    wait_host_sent(200);
    cycles(50);
    sent = cycle;
    unmap(cold, 16'h1000, "page of a ticket without its payload");
    wait_page_request(key, sent, 600, "page of a ticket without its payload");
    pk_hold = 0;
    cycles(400);
    if (tag_replay_start.exists(tag)) model.error("replay of a ticket whose page was invalidated before its payload was complete");
    hold_page.delete(key);
    send_ready(cold, 16'h1000);
    wait_replay(tag, 2000, "ticket without its payload");
    wait_idle(2000, "after the payload case");
    case_done("inval_incomplete_payload");

    // a page invalidated while its placement waits for the decision counts as absent
    other_line = cold + 40'd1;
    preload_line(other_line, 16'hFFFE);
    hold_line[other_line] = 1;
    hold_page[page_in_line(other_line, 0)] = 1;
    tag = place(2, page_in_line(cold, 15), 3500, 1000);
    wait_fill_request(other_line, 500, "second piece of a pending decision");
    cycles(30);
    hold_page[page_in_line(cold, 15)] = 1;
    id = send_invalidate(cold, 16'h8000);
    wait_host_sent(200);
    cycles(30);
    hold_line.delete(other_line);
    send_fill(other_line);
    expect_fault(tag, 2'b11, "decision with an invalidation in progress");
    wait_invalidation(id, 2000, "invalidation before a decision");
    wait_page_request(page_in_line(cold, 15), tag_accepted[tag], 600, "page invalidated before the decision");
    hold_page.delete();
    send_ready(cold, 16'h8000);
    send_ready(other_line, 16'h0001);
    wait_idle(3000, "after the pending decision");
    case_done("inval_pending_decision");

    // dirty bits go with the invalidation, so the next write is logged again
    key = page_in_line(hot, 11);
    tag = place(0, key, 0, 100);
    expect_kind(tag, KIND_WRITE, "first write");
    wait_idle(2000, "first write");
    count = model.total_dirty;
    tag = place(1, key, 100, 100);
    expect_kind(tag, KIND_WRITE, "second write");
    wait_idle(2000, "second write");
    if (model.total_dirty != count) model.error("a write to a dirty page was logged again");
    unmap(hot, 16'h0800, "clearing dirty");
    send_ready(hot, 16'h0800);
    wait_host_sent(200);
    cycles(20);
    count = model.total_dirty;
    tag = place(2, key, 200, 100);
    expect_kind(tag, KIND_WRITE, "write after the invalidation");
    wait_idle(2000, "write after the invalidation");
    if (model.total_dirty != count + 1) model.error($sformatf("a write after the invalidation gave %0d dirty records",
                                                              model.total_dirty - count));
    tag = place(3, key, 300, 100);
    expect_kind(tag, KIND_WRITE, "rewrite after the invalidation");
    wait_idle(2000, "rewrite");
    if (model.total_dirty != count + 1) model.error("a write to a page dirty again was logged twice");
    case_done("inval_clears_dirty");

    // a fence arriving from upstream follows a record queued at its hop
    fence_sweep(1);
    case_done("inval_fence_own_record");
    check_counters("after invalidations");
  endtask

  // ---------------------------------------------------------------------------
  // misses and fills

  task automatic test_misses();
    logic [39:0] line;
    logic [39:0] lines [$];
    int tags [$];
    int tag;

    // two pieces on one page of a cold line, from one pipe and from two
    line = fresh_line(1 % num_banks, 9);
    preload_line(line, 16'hFFFF);
    hold_line[line] = 1;
    tags.push_back(place(0, page_in_line(line, 5), 0, 512));
    tags.push_back(place(0, page_in_line(line, 5), 512, 512));
    tags.push_back(place(0, page_in_line(line, 4), 3000, 2000));
    wait_fill_request(line, 500, "cold line");
    cycles(80);
    hold_line.delete(line);
    send_fill(line);
    foreach (tags[index]) expect_kind(tags[index], KIND_WRITE, "two pieces on one page of a cold line");
    wait_idle(2000, "cold line");
    case_done("cold_line_same_page");

    line = fresh_line(2 % num_banks, 9);
    preload_line(line, 16'hFFFF);
    hold_line[line] = 1;
    tags.delete();
    tags.push_back(place(1, page_in_line(line, 5), 1024, 512));
    tags.push_back(place(2, page_in_line(line, 5), 0, 4096));
    tags.push_back(place(3, page_in_line(line, 9), 0, 100));
    tags.push_back(place(0, page_in_line(line, 15), 4000, 96));
    wait_fill_request(line, 500, "cold line, two pipes");
    cycles(80);
    hold_line.delete(line);
    send_fill(line);
    foreach (tags[index]) expect_kind(tags[index], KIND_WRITE, "pipes on one cold line");
    wait_idle(2000, "cold line, two pipes");
    case_done("cold_line_two_pipes");

    // a second lookup arriving around the fill's bank operation
    for (int shift = -8; shift <= 16; shift++) begin
      int early;
      int late;
      line = fresh_line((shift + 8) % num_banks, 10);
      preload_line(line, 16'hFFFF);
      hold_line[line] = 1;
      early = place(shift & 3, page_in_line(line, 2), 0, 256);
      wait_fill_request(line, 500, "fill race");
      cycles(20);
      hold_line.delete(line);
      if (shift < 0) begin
        late = place((shift + 1) & 3, page_in_line(line, 3), 0, 256);
        cycles(-shift);
        send_fill(line);
      end
      else begin
        send_fill(line);
        cycles(shift);
        late = place((shift + 1) & 3, page_in_line(line, shift % 2 == 0 ? 2 : 14), 2048, 3000);
      end
      expect_kind(early, KIND_WRITE, "lookup before the fill");
      expect_kind(late, KIND_WRITE, $sformatf("lookup %0d cycles from the fill", shift));
      wait_idle(2000, "fill race");
    end
    case_done("lookup_before_fill");

    // a cold cache with more lines than miss entries, and sets that overflow
    fill_delay_min = 150;
    fill_delay_max = 300;
    lines.delete();
    for (int index = 0; index < 40; index++) begin
      lines.push_back(fresh_line(index % num_banks, 11));
      preload_line(lines[index], 16'hFFFF);
    end
    for (int index = 0; index < 8; index++) begin
      lines.push_back(set_sibling(lines[index], 0));
      lines.push_back(set_sibling(lines[index], 1));
      preload_line(lines[40 + 2 * index], 16'hFFFF);
      preload_line(lines[41 + 2 * index], 16'hFFFF);
    end
    tags.delete();
    for (int index = 0; index < lines.size(); index++) tags.push_back(place(index % 4, page_in_line(lines[index], index % 16), 0, 1024));
    foreach (tags[index]) expect_kind(tags[index], KIND_WRITE, "cold cache");
    defaults();
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < lines.size(); index++) void'(place((index + round) % 4, page_in_line(lines[index], 3), 0, 64));
    end
    wait_idle(8000, "cold cache");
    case_done("cold_cache_miss_credit");

    // Page requests fill the request queue while pr_ready is low, and the misses
    // of fourteen cold lines then wait for their fill requests together.
    line = fresh_line(0, 21);
    preload_line(line, 16'h0001);
    tag = place(0, page_in_line(line, 0), 0, 64);
    expect_kind(tag, KIND_WRITE, "warming");
    wait_idle(2000, "warming");
    pr_hold = 1;
    tags.delete();
    for (int index = 1; index <= 10; index++) tags.push_back(place(index % 2, page_in_line(line, index), 0, 64));
    cycles(200);
    lines.delete();
    for (int index = 0; index < 14; index++) begin
      lines.push_back(fresh_line(index % num_banks, 22));
      preload_line(lines[index], 16'hFFFF);
      tags.push_back(place(2 + index % 2, page_in_line(lines[index], 5), 0, 128));
    end
    cycles(300);
    if (model.fill_pending.size() != 0) model.error("fill requests left while pr_ready was low");
    pr_hold = 0;
    foreach (tags[index]) expect_kind(tags[index], index < 10 ? KIND_PARK : KIND_WRITE, "behind a full request queue");
    wait_idle(6000, "queued fill requests");
    case_done("fill_requests_queued");
    check_counters("after misses");
  endtask

  // ---------------------------------------------------------------------------
  // parking and replay

  task automatic test_park();
    logic [39:0] line;
    logic [39:0] next_line;
    logic [39:0] lines [2];
    logic [43:0] key;
    int tag;
    int tags [$];
    int others [$];
    int first_id;
    int second_id;
    longint sent;
    int other;
    int late;
    line = fresh_line(2 % num_banks, 12);
    preload_line(line, 16'h0023);
    tag = place(0, page_in_line(line, 0), 0, 64);
    expect_kind(tag, KIND_WRITE, "warming");
    wait_idle(2000, "warming");

    // two absent pages, made ready one at a time
    hold_page[page_in_line(line, 7)] = 1;
    hold_page[page_in_line(line, 8)] = 1;
    tag = place(1, page_in_line(line, 7), 3000, 2000);
    expect_kind(tag, KIND_PARK, "two absent pages");
    if (absent_of(tag) != 2'b11) model.error("two absent pages not both named");
    wait_page_request(page_in_line(line, 7), 0, 500, "first absent page");
    wait_page_request(page_in_line(line, 8), 0, 500, "second absent page");
    cycles(100);
    send_ready(line, 16'h0080);
    cycles(300);
    if (tag_replay_start.exists(tag)) model.error("replay after only one of two pages was ready");
    send_ready(line, 16'h0100);
    wait_replay(tag, 2000, "two absent pages");
    hold_page.delete();
    wait_idle(2000, "two pages");

    // the same across a line boundary, into a cold line, ready in the other order
    next_line = line + 40'd1;
    preload_line(next_line, 16'hFFFE);
    hold_page[page_in_line(line, 15)] = 1;
    hold_page[page_in_line(next_line, 0)] = 1;
    tag = place(2, page_in_line(line, 15), 4000, 1000);
    expect_kind(tag, KIND_PARK, "two absent pages in two lines");
    if (absent_of(tag) != 2'b11) model.error("two absent pages in two lines not both named");
    cycles(100);
    send_ready(next_line, 16'h0001);
    cycles(300);
    if (tag_replay_start.exists(tag)) model.error("replay after only the second page was ready");
    send_ready(line, 16'h8000);
    wait_replay(tag, 2000, "two lines");
    hold_page.delete();
    wait_idle(2000, "two lines");
    case_done("fault_two_pages");

    // later placements on a page held by an open ticket wait for its replay
    hold_page[page_in_line(line, 4)] = 1;
    tag = place(0, page_in_line(line, 4), 3500, 1000);
    expect_fault(tag, 2'b01, "ticket holding a present page");
    other = place(0, page_in_line(line, 5), 100, 200);
    late = place(3, page_in_line(line, 5), 400, 200);
    expect_fault(other, 2'b00, "same pipe behind a ticket");
    expect_fault(late, 2'b00, "other pipe behind a ticket");
    cycles(200);
    if (tag_replay_start.exists(other) || tag_replay_start.exists(late)) model.error("held placement replayed before its ticket");
    case_done("held_write_order");
    hold_page.delete();
    send_ready(line, 16'h0010);
    wait_replay(tag, 3000, "ticket");
    wait_replay(other, 3000, "held placement");
    wait_replay(late, 3000, "held placement");
    wait_idle(2000, "held");
    case_done("held_replay_order");

    // page-ready around the park decision
    for (int shift = 0; shift <= 24; shift += 2) begin
      int first;
      int second;
      key = page_in_line(line, 6 + shift % 8);
      if (model.page_state(key) == PAGE_PRESENT) unmap(line, 16'(1) << key[3:0], "unmapping for the ready race");
      hold_page[key] = 1;
      first = place(0, key, 0, 64);
      if (shift % 4 == 0) begin
        wait_page_request(key, cycle - 1, 500, "ready race");
        second = place(1, key, 64, 64);
      end
      cycles(shift);
      hold_page.delete(key);
      send_ready(line_of(key), 16'(1) << key[3:0]);
      wait_idle(3000, $sformatf("ready %0d cycles into a decision", shift));
    end
    case_done("ready_before_decision");

    // A placement from page 15 of a line into page 0 of the next finds page 0 absent, with a
    // PAGE_REQ for it already outstanding for an older ticket. The PAGE_READY that answers that
    // request comes from before the new placement's decision to after its ticket opens, so at
    // one shift the new request merges into the answered one. The ticket must still replay.
    for (int shift = 4; shift <= 20; shift++) begin
      logic [39:0] first_line;
      logic [39:0] second_line;
      logic [43:0] second_key;
      first_line = fresh_line(0, 26);
      second_line = first_line + 40'd1;
      second_key = page_in_line(second_line, 0);
      preload_line(first_line, 16'hFFFF);
      preload_line(second_line, 16'hFFFE);
      tags.delete();
      tags.push_back(place(0, page_in_line(first_line, 3), 0, 64));
      tags.push_back(place(1, page_in_line(second_line, 3), 0, 64));
      foreach (tags[index]) expect_kind(tags[index], KIND_WRITE, "warming");
      wait_idle(2000, "warming");
      hold_page[second_key] = 1;
      other = place(2, second_key, 0, 64);
      expect_fault(other, 2'b01, "older ticket on an absent page");
      wait_page_request(second_key, tag_accepted[other] - 1, 500, "older ticket on an absent page");
      tag = place(3, page_in_line(first_line, 15), 4000, 1000);
      cycles(shift);
      hold_page.delete();
      send_ready(second_line, 16'h0001);
      wait_replay(other, 2000, "older ticket");
      wait_replay(tag, 2000, $sformatf("split placement with the PAGE_READY %0d cycles after it", shift));
      wait_idle(3000, $sformatf("PAGE_READY %0d cycles after a split placement", shift));
    end
    case_done("ready_at_split_open");

    // the store runs out of tickets
    tags.delete();
    line = fresh_line(3 % num_banks, 13);
    preload_line(line, 16'h0001);
    tag = place(0, page_in_line(line, 0), 0, 64);
    expect_kind(tag, KIND_WRITE, "warming");
    next_line = fresh_line(4 % num_banks, 13);
    preload_line(next_line, 16'h0001);
    tag = place(0, page_in_line(next_line, 0), 0, 64);
    expect_kind(tag, KIND_WRITE, "warming");
    for (int index = 1; index < 16; index++) hold_page[page_in_line(line, index)] = 1;
    for (int index = 1; index < 3; index++) hold_page[page_in_line(next_line, index)] = 1;
    for (int index = 0; index < 16; index++) begin
      key = index < 15 ? page_in_line(line, index + 1) : page_in_line(next_line, 1);
      tags.push_back(place(index % 4, key, 0, 64));
    end
    foreach (tags[index]) expect_kind(tags[index], KIND_PARK, "filling the tickets");
    reg_expect_bits(REG_IRQ_STATUS, 32'd0, 32'd1, "no NAK yet");
    reg_write(REG_IRQ_ENABLE, 32'd1);
    key = page_in_line(next_line, 2);
    tag = place(1, key, 0, 64);
    expect_kind(tag, KIND_NAK, "no ticket left");
    if (absent_of(tag) != 2'b01) model.error("NAK does not name its absent page");
    wait_page_request(key, tag_accepted[tag] - 1, 500, "NAK");
    cycles(CROSSING_CYCLES);
    reg_expect_bits(REG_IRQ_STATUS, 32'd1, 32'd1, "after a NAK");
    repeat (2) @(posedge hclk);
    if (irq !== 1'b1) model.error("irq low with a NAK recorded and enabled");
    reg_write(REG_IRQ_STATUS, 32'd1);
    reg_expect_bits(REG_IRQ_STATUS, 32'd0, 32'd1, "after clearing");
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0) model.error("irq still high after clearing");
    hold_page.delete();
    for (int index = 1; index < 16; index++) send_ready(line, 16'(1) << index);
    send_ready(next_line, 16'h0006);
    wait_idle(6000, "ticket store drain");

    // the store runs out of segments
    tags.delete();
    line = fresh_line(5 % num_banks, 14);
    preload_line(line, 16'h0001);
    tag = place(0, page_in_line(line, 0), 0, 64);
    expect_kind(tag, KIND_WRITE, "warming");
    for (int index = 1; index < 6; index++) hold_page[page_in_line(line, index)] = 1;
    for (int index = 0; index < 4; index++) tags.push_back(place(index, page_in_line(line, index + 1), 0, 4096));
    foreach (tags[index]) expect_kind(tags[index], KIND_PARK, "filling the segments");
    tag = place(0, page_in_line(line, 5), 0, 256);
    expect_kind(tag, KIND_NAK, "no segment left");
    wait_page_request(page_in_line(line, 5), tag_accepted[tag] - 1, 500, "NAK on segments");
    hold_page.delete();
    for (int index = 1; index < 6; index++) send_ready(line, 16'(1) << index);
    wait_idle(6000, "segment drain");

    // The NAK rule counts tickets replayed in the last READY_LAG cycles, so we
    // wait them out to make it exact for the next NAKs.
    cycles(int'(READY_LAG));

    // the segment count at its edges: 16 free against 1 and 16 needed, 15 against 15, none against 1
    line = fresh_line(5 % num_banks, 19);
    preload_line(line, 16'h0001);
    tag = place(0, page_in_line(line, 0), 0, 64);
    expect_kind(tag, KIND_WRITE, "warming");
    for (int index = 1; index < 8; index++) hold_page[page_in_line(line, index)] = 1;
    tags.delete();
    for (int index = 0; index < 3; index++) tags.push_back(place(index, page_in_line(line, index + 1), 0, 4096));
    foreach (tags[index]) expect_kind(tags[index], KIND_PARK, "three whole pages");
    tag = place(3, page_in_line(line, 4), 0, 256);
    expect_kind(tag, KIND_PARK, "one segment with sixteen free");
    tag = place(0, page_in_line(line, 5), 0, 3841);
    expect_kind(tag, KIND_NAK, "sixteen segments with fifteen free");
    tag = place(1, page_in_line(line, 6), 0, 3840);
    expect_kind(tag, KIND_PARK, "fifteen segments with fifteen free");
    tag = place(2, page_in_line(line, 7), 0, 1);
    expect_kind(tag, KIND_NAK, "one byte with no segment free");
    hold_page.delete();
    send_ready(line, 16'h00FE);
    wait_idle(6000, "segment edges");
    case_done("store_full_nak_request");

    // Sixteen tickets, each on two pages of a line with the first absent. A
    // placement on a ticket's second page is held by that ticket alone.
    lines[0] = fresh_line(0, 20);
    lines[1] = fresh_line(1 % num_banks, 20);
    for (int half = 0; half < 2; half++) begin
      preload_line(lines[half], 16'hAAAA);
      tag = place(half, page_in_line(lines[half], 1), 0, 64);
      expect_kind(tag, KIND_WRITE, "warming");
      for (int index = 0; index < 8; index++) hold_page[page_in_line(lines[half], 2 * index)] = 1;
    end
    tags.delete();
    for (int index = 0; index < 16; index++) tags.push_back(place(index % 4, page_in_line(lines[index / 8], 2 * (index % 8)), 4000, 200));
    foreach (tags[index]) begin
      expect_kind(tags[index], KIND_PARK, "ticket on two pages");
      if (absent_of(tags[index]) != 2'b01) model.error($sformatf("ticket on two pages names absent pages %b", absent_of(tags[index])));
    end
    others.delete();
    for (int index = 0; index < 16; index++) others.push_back(place(index % 4, page_in_line(lines[index / 8], 2 * (index % 8) + 1), 0, 64));
    foreach (others[index]) expect_fault(others[index], 2'b00, "placement on a ticket's second page");
    case_done("held_second_page");

    // Invalidating the second pages makes them absent for every ticket again, so
    // no ticket replays when its first page becomes ready.
    for (int index = 0; index < 16; index++) hold_page[page_in_line(lines[index / 8], 2 * (index % 8) + 1)] = 1;
    sent = cycle;
    first_id = send_invalidate(lines[0], 16'hAAAA);
    second_id = send_invalidate(lines[1], 16'hAAAA);
    wait_invalidation(first_id, 3000, "second pages of open tickets");
    wait_invalidation(second_id, 3000, "second pages of open tickets");
    for (int index = 0; index < 16; index++) begin
      wait_page_request(page_in_line(lines[index / 8], 2 * (index % 8) + 1), sent, 600, "second page of an open ticket");
    end
    send_ready(lines[0], 16'h5555);
    send_ready(lines[1], 16'h5555);
    wait_host_sent(200);
    cycles(400);
    foreach (tags[index]) begin
      if (tag_replay_start.exists(tags[index])) model.error($sformatf("ticket %0d replayed while its invalidated second page was absent",
                                                                      verdict_ticket(tag_verdict[tags[index]])));
    end
    hold_page.delete();
    foreach (tags[index]) wait_replay(tags[index], 4000, "ticket after its second page was ready again");
    wait_idle(6000, "second pages");
    case_done("inval_every_ticket");

    // a burst of one-beat payloads, then their replays
    tags.delete();
    line = fresh_line(6 % num_banks, 15);
    preload_line(line, 16'h0001);
    tag = place(0, page_in_line(line, 0), 0, 64);
    expect_kind(tag, KIND_WRITE, "warming");
    for (int index = 1; index < 16; index++) hold_page[page_in_line(line, index)] = 1;
    pk_hold = 1;
    for (int index = 0; index < 15; index++) tags.push_back(place(index % 4, page_in_line(line, index + 1), 32 * index, 32));
    foreach (tags[index]) expect_kind(tags[index], KIND_PARK, "one-beat payloads");
    pk_beats = 0;
    pk_hold = 0;
    while (pk_queue.size() > 0) @(posedge clk);
    $display("FIGURE park_write_beats_per_cycle %0.3f", real'(pk_beats) / real'(pk_last_beat - pk_first_beat + 1));
    // pk_tready is asserted on every other cycle
    if (pk_last_beat - pk_first_beat + 1 > 2 * longint'(pk_beats) - 1) model.error($sformatf("%0d one-beat payloads took %0d cycles",
                                                                                            pk_beats, pk_last_beat - pk_first_beat + 1));
    replay_beats = 0;
    hold_page.delete();
    send_ready(line, 16'hFFFE);
    wait_idle(4000, "one-beat replays");
    $display("bench: %0d one-beat replays in %0d cycles", replay_beats, replay_last - replay_first + 1);
    case_done("park_single_beat_rate");

    // long payloads and their replays stream at a beat a cycle
    tags.delete();
    unmap(line, 16'h001E, "unmapping for long payloads");
    for (int index = 1; index < 5; index++) hold_page[page_in_line(line, index)] = 1;
    for (int index = 0; index < 4; index++) tags.push_back(place(index, page_in_line(line, index + 1), 0, 4096));
    foreach (tags[index]) expect_kind(tags[index], KIND_PARK, "long payloads");
    while (pk_queue.size() > 0) @(posedge clk);
    replay_beats = 0;
    hold_page.delete();
    send_ready(line, 16'h001E);
    wait_idle(4000, "long replays");
    $display("FIGURE replay_beats_per_cycle %0.3f", real'(replay_beats) / real'(replay_last - replay_first + 1));
    for (int index = 0; index < 4; index++) begin
      if (!tag_replay_end.exists(tags[index]) || !tag_replay_start.exists(tags[index])) continue;
      if (tag_replay_end[tags[index]] - tag_replay_start[tags[index]] + 1 != 128) begin
        model.error($sformatf("a 128-beat replay took %0d cycles with rp_tready high", tag_replay_end[tags[index]] -
                              tag_replay_start[tags[index]] + 1));
      end
    end

    // a payload that ends early, and beats past the end
    unmap(line, 16'h0006, "unmapping for odd payloads");
    for (int index = 1; index < 3; index++) hold_page[page_in_line(line, index)] = 1;
    pk_hold = 1;
    tag = place(1, page_in_line(line, 1), 0, 300);
    other = place(2, page_in_line(line, 2), 0, 100);
    expect_kind(tag, KIND_PARK, "payload to end early");
    expect_kind(other, KIND_PARK, "payload with extra beats");
    foreach (pk_queue[index]) begin
      payload_job_t job;
      job = pk_queue[index];
      if (job.ticket == verdict_ticket(tag_verdict[tag])) job.length = 70;
      if (job.ticket == verdict_ticket(tag_verdict[other])) job.length = 200;
      pk_queue[index] = job;
    end
    pk_hold = 0;
    while (pk_queue.size() > 0) @(posedge clk);
    hold_page.delete();
    send_ready(line, 16'h0006);
    wait_replay(tag, 2000, "payload ended early");
    wait_replay(other, 2000, "payload with extra beats");
    wait_idle(2000, "odd payloads");
    check_counters("after parking");
  endtask

  // ---------------------------------------------------------------------------
  // traffic of every kind on a few lines with random readiness

  logic [39:0] mix_lines [$];

  task automatic mix_setup(input int count, input int region);
    mix_lines.delete();
    for (int index = 0; index < count; index++) begin
      mix_lines.push_back(index % 5 == 4 ? set_sibling(mix_lines[index - 1], index) : fresh_line(random.below(num_banks), region));
      preload_line(mix_lines[index], 16'(random.next()) | 16'h8421);
    end
  endtask

  function automatic logic [95:0] mix_placement();
    logic [39:0] line;
    int index;
    int offset;
    int length;
    line = mix_lines[random.below(mix_lines.size())];
    index = random.chance(15) ? 15 : random.below(16);
    offset = random.chance(30) ? random.range(3000, 4095) : 64 * random.below(48);
    case (random.below(10))
      0: length = 0;
      1: length = random.range(4097, 8191);
      2, 3: length = random.range(1, 64);
      4: length = 4096;
      default: length = random.range(65, 2000);
    endcase
    if (random.chance(90) && (length == 0 || length > 4096)) length = random.range(1, 1500);
    return placement_desc(page_in_line(line, index), offset, length);
  endfunction

  task automatic mix(input int duration, input int unmap_pct, input bit busy);
    for (int step = 0; step < duration; step++) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (pl_queue[pipe].size() < 2 && random.chance(busy ? 60 : 15)) void'(offer(pipe, mix_placement()));
      end
      if (random.chance(unmap_pct) && may_invalidate()) begin
        logic [39:0] line;
        logic [15:0] mask;
        line = mix_lines[random.below(mix_lines.size())];
        mask = '0;
        for (int index = 0; index < 16; index++) begin
          if (model.page_state(page_in_line(line, index)) == PAGE_PRESENT && !invalidation_queued(page_in_line(line, index)) &&
              random.chance(25)) mask[index] = 1'b1;
        end
        if (mask != 0) void'(send_invalidate(line, mask));
      end
      if (random.chance(2)) begin
        logic [43:0] key;
        key = page_in_line(mix_lines[random.below(mix_lines.size())], random.below(16));
        if (model.page_state(key) != PAGE_UNMAPPING && !invalidation_queued(key)) send_ready(line_of(key), 16'(1) << key[3:0]);
      end
      if (random.chance(1)) send_unknown(mix_lines[random.below(mix_lines.size())]);
      @(posedge clk);
    end
  endtask

  function automatic void random_readiness();
    for (int pipe = 0; pipe < 4; pipe++) begin
      vd_ready_pct[pipe] = random.range(30, 100);
      pl_gap[pipe] = random.range(0, 50);
    end
    rp_ready_pct = random.range(30, 100);
    pr_ready_pct = random.range(30, 100);
    dl_ready_pct = random.range(30, 100);
    pk_gap = random.range(0, 40);
    hp_gap = random.range(0, 40);
    fill_delay_min = random.range(2, 50);
    fill_delay_max = fill_delay_min + random.range(0, 300);
    ready_delay_min = random.range(2, 50);
    ready_delay_max = ready_delay_min + random.range(0, 300);
  endfunction

  task automatic test_random();
    mix_setup(12, 50 + seed);
    for (int phase = 0; phase < 6; phase++) begin
      random_readiness();
      if (phase == 3) begin
        vd_hold[random.below(4)] = 1;
        rp_hold = 1;
        dl_hold = 1;
      end
      mix(900, random.range(1, 4), phase != 5);
      defaults();
    end
    wait_idle(10000, "random drain");
    check_counters("after random traffic");
  endtask

  // ---------------------------------------------------------------------------
  // core reset alone, in mid-traffic and in mid-handshake

  task automatic core_reset_pulse(input int length, input string where);
    int count;
    count = 0;
    do begin
      @(posedge clk);
      #(period_ns * 0.2);
      count++;
    end while (!(pl_valid[0] && pl_ready[0]) && count < 200);
    #(period_ns * 0.1);
    $display("bench: core reset %s at cycle %0d (pl0 %0d%0d, vd0 %0d%0d, rp %0d%0d, pk %0d%0d, hp %0d%0d, pr %0d%0d, dl %0d%0d)", where,
             cycle, pl_valid[0], pl_ready[0], vd_valid[0], vd_ready[0], rp_tvalid, rp_tready, pk_tvalid, pk_tready, hp_valid,
             hp_ready, pr_valid, pr_ready, dl_valid, dl_ready);
    rst_n = 1'b0;
    core_alone = 1;
    while (!core_in_reset) @(posedge clk);

    // offers already waiting when the reset ends
    for (int pipe = 0; pipe < 4; pipe++) void'(place(pipe, page_in_line(mix_lines[pipe], pipe), 0, 128));
    begin
      payload_job_t job;
      job.ticket = 3;
      job.length = 64;
      job.stray = 1;
      pk_queue.push_back(job);
    end
    send_ready(mix_lines[0], 16'h0001);
    cycles(length);
    #(period_ns * 0.55);
    rst_n = 1'b1;
    wait_core_open(3000);
  endtask

  task automatic test_core_reset();
    int bank;
    int levels [5];
    bank = 3 % num_banks;
    levels = '{0, 1, 2, 3, 3};
    set_levels(bank, levels);
    reg_write(REG_IRQ_ENABLE, 32'd1);
    mix_setup(10, 70);

    // mid-traffic, with every output slowed so that many transfers wait
    random_readiness();
    for (int pipe = 0; pipe < 4; pipe++) pl_gap[pipe] = 0;
    mix(700, 2, 1);
    core_reset_pulse(20, "during mixed traffic");
    mix(500, 2, 1);
    defaults();
    wait_idle(8000, "after the first core reset");
    case_done("reset_core_entry");

    // during a replay held back by rp_tready, with other payloads in flight
    hold_page[page_in_line(mix_lines[1], 9)] = 1;
    if (model.page_state(page_in_line(mix_lines[1], 9)) == PAGE_PRESENT) unmap(mix_lines[1], 16'h0200, "unmapping before the reset");
    void'(place(2, page_in_line(mix_lines[1], 9), 0, 4096));
    cycles(60);
    pk_gap = 50;
    mix(100, 0, 1);
    rp_ready_pct = 20;
    hold_page.delete();
    send_ready(mix_lines[1], 16'h0200);
    for (int step = 0; step < 3000 && !model.replay_active; step++) mix(1, 0, 1);
    mix(10, 0, 1);
    core_reset_pulse(5, "during a replay");
    defaults();
    mix(400, 1, 1);
    wait_idle(8000, "after the second core reset");

    // the registers kept their values and the counters restarted
    reg_expect(REG_ARB_PRIO + 12'(4 * bank), levels_word(levels), "ARB_PRIO after a core reset");
    reg_expect_bits(REG_IRQ_ENABLE, 32'd1, 32'd1, "IRQ_ENABLE after a core reset");
    check_counters("after core resets");

    // the core took the levels from the registers again
    arbitration_burst(bank, levels, 20, 0, "levels after a core reset");
    case_done("reset_core_alone");
  endtask

  // ---------------------------------------------------------------------------
  // AHB reset alone and the register map

  // the first access after hresetn, in the first cycle, behind another slave's wait states
  task automatic ahb_first_access(input int waits, input int kind);
    int id;
    logic [31:0] data;
    while (ahb_queue.size() > 0 || address_valid || data_valid) @(posedge hclk);
    #(ahb_period_ns * 0.4);
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    void'(ahb_push(0, 0, 12'h000, '0, waits, 3'd2));
    case (kind)
      0: id = ahb_push(1, 0, REG_ID, '0, 0, 3'd2);
      1: id = ahb_push(1, 1, REG_IRQ_ENABLE, 32'd1, 0, 3'd2);
      2: id = ahb_push(1, 0, REG_ARB_PRIO, '0, 0, 3'd2);
      default: id = ahb_push(1, 0, REG_CNT_PLACEMENTS, '0, 0, 3'd2);
    endcase
    do begin
      @(posedge hclk);
      #(0.1);
    end while (!(hsel && htrans == 2'b10));
    #(ahb_period_ns * 0.3);
    hresetn = 1'b1;
    ahb_wait(id, data);
    case (kind)
      0: if (data !== ID_VALUE) model.error($sformatf("first read of ID after hresetn returns %h", data));
      1: reg_expect_bits(REG_IRQ_ENABLE, 32'd1, 32'd1, "write in the first cycle after hresetn");
      2: if (data[9:0] !== ARB_PRIO_RESET[9:0]) model.error($sformatf("first read of ARB_PRIO[0] after hresetn returns %h", data));
      default: if (data !== 32'd0) model.error($sformatf("first read of CNT_PLACEMENTS after hresetn returns %h", data));
    endcase
  endtask

  // an access that arrives while the AHB side is in reset waits and is then performed
  longint ahb_released;
  longint naks_at_release;

  task automatic ahb_access_in_reset();
    int write_id;
    int read_id;
    logic [31:0] data;
    while (ahb_queue.size() > 0 || address_valid || data_valid) @(posedge hclk);
    #(ahb_period_ns * 0.4);
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    write_id = ahb_push(1, 1, REG_IRQ_ENABLE, 32'd1, 0, 3'd2);
    read_id = ahb_push(1, 0, REG_IRQ_ENABLE, '0, 0, 3'd2);
    repeat (6) @(posedge hclk);
    #(ahb_period_ns * 0.6);
    hresetn = 1'b1;
    ahb_released = cycle;
    naks_at_release = model.count_naks;
    ahb_wait(write_id, data);
    ahb_wait(read_id, data);
    if (data[0] !== 1'b1) model.error("a write made during hresetn did not land after it");
  endtask

  task automatic test_ahb_reset();
    int bank;
    int levels [5];
    logic [31:0] data;
    bank = 6 % num_banks;

    // register map
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, CTRL_BITS, "CTRL after writing ones");
    if (CTRL_BITS != 0) reg_write(REG_CTRL, 32'd0);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect_bits(REG_IRQ_ENABLE, 32'd1, 32'd1, "IRQ_ENABLE");
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect_bits(REG_IRQ_STATUS, 32'd0, 32'd1, "IRQ_STATUS");
    reg_write(REG_IRQ_ENABLE, 32'd0);
    if (irq !== 1'b0) model.error("irq high with nothing recorded");
    reg_write(REG_ARB_PRIO + 12'(4 * bank), 32'hFFFF_FFFF);
    reg_expect_bits(REG_ARB_PRIO + 12'(4 * bank), 32'h0000_03FF, 32'h3FF, "ARB_PRIO with ones written");
    reg_write(REG_ARB_PRIO + 12'(4 * bank), 32'h0000_0123);
    reg_expect_bits(REG_ARB_PRIO + 12'(4 * bank), 32'h0000_0123, 32'h3FF, "ARB_PRIO");
    ahb_wait(ahb_push(1, 1, REG_ARB_PRIO + 12'(4 * bank) + 12'd1, 32'h0000_02E4, 0, 3'd0), data);
    reg_expect_bits(REG_ARB_PRIO + 12'(4 * bank), 32'h0000_02E4, 32'h3FF, "ARB_PRIO after a byte write");
    for (int other = num_banks; other < 8; other++) begin
      reg_write(REG_ARB_PRIO + 12'(4 * other), 32'h0000_0155);
      reg_expect(REG_ARB_PRIO + 12'(4 * other), 32'd0, "ARB_PRIO of an absent bank");
    end
    reg_write(REG_CNT_PLACEMENTS, 32'h1234_5678);
    reg_expect(REG_CNT_PLACEMENTS, 32'(model.count_accepted), "CNT_PLACEMENTS after a write");
    reg_expect(12'h030, 32'd0, "unused offset");
    reg_write(12'h054, 32'hFFFF_FFFF);
    reg_expect(12'h054, 32'd0, "unused offset");
    reg_expect(12'hFFC, 32'd0, "unused offset");

    // back-to-back transfers, ours and another slave's, and a read straight after a write
    begin
      int burst [$];
      burst.push_back(ahb_push(1, 1, REG_ARB_PRIO + 12'(4 * bank), 32'h0000_0255, 0, 3'd2));
      burst.push_back(ahb_push(1, 0, REG_ARB_PRIO + 12'(4 * bank), '0, 0, 3'd2));
      for (int index = 0; index < 6; index++) burst.push_back(ahb_push(index % 2 == 0, 0, REG_ID, '0, index % 3, 3'd2));
      foreach (burst[index]) begin
        ahb_wait(burst[index], data);
        if (index == 1 && data[9:0] !== 10'h255) model.error($sformatf("read after a write returns %h", data));
        if (index >= 2 && index % 2 == 0 && data !== ID_VALUE) model.error($sformatf("ID reads %h in a pipelined burst", data));
      end
    end

    // program levels and cause a NAK so that irq is high
    levels = '{3, 2, 1, 0, 3};
    set_levels(bank, levels);
    reg_write(REG_IRQ_ENABLE, 32'd1);
    mix_setup(8, 90);
    begin
      logic [39:0] line;
      int tags [$];
      line = fresh_line(0, 91);
      preload_line(line, 16'h0001);
      void'(place(0, page_in_line(line, 0), 0, 64));
      wait_idle(2000, "warming");
      for (int index = 1; index < 6; index++) hold_page[page_in_line(line, index)] = 1;
      for (int index = 0; index < 4; index++) tags.push_back(place(index, page_in_line(line, index + 1), 0, 4096));
      foreach (tags[index]) expect_kind(tags[index], KIND_PARK, "filling the segments");
      tags.push_back(place(0, page_in_line(line, 5), 0, 256));
      expect_kind(tags[4], KIND_NAK, "NAK for irq");
      hold_page.delete();
      cycles(CROSSING_CYCLES);
      repeat (2) @(posedge hclk);
      if (irq !== 1'b1) model.error("irq low after an enabled NAK");
    end

    // hresetn alone in mid-traffic, falling while a transfer of ours is on the bus
    random_readiness();
    fork
      mix(2500, 2, 1);
      begin
        cycles(300);
        void'(ahb_push(1, 1, REG_IRQ_STATUS, 32'd1, 0, 3'd2));
        do begin
          @(posedge hclk);
          #(0.1);
        end while (!(hsel && htrans == 2'b10));
        #(ahb_period_ns * 0.2);
        hresetn = 1'b0;
        repeat (8) @(posedge hclk);
        #(ahb_period_ns * 0.3);
        hresetn = 1'b1;
        while (ahb_queue.size() > 0 || address_valid || data_valid) @(posedge hclk);
        repeat (2) @(posedge hclk);
        if (irq !== 1'b0) model.error("irq high after hresetn");
        reg_expect_bits(REG_IRQ_ENABLE, 32'd0, 32'd1, "IRQ_ENABLE after hresetn");
        case_done("reset_ahb_entry");
        ahb_first_access(0, 0);
        ahb_first_access(3, 0);
        ahb_first_access(0, 1);
        ahb_first_access(2, 1);
        ahb_first_access(1, 2);
        ahb_first_access(0, 3);
        ahb_access_in_reset();
        case_done("ahb_first_access");
      end
    join
    defaults();
    wait_idle(8000, "after AHB resets");

    // registers are at reset values, the counters still count, and the core follows
    reg_expect(REG_ID, ID_VALUE, "ID");
    for (int other = 0; other < num_banks; other++) reg_expect_bits(REG_ARB_PRIO + 12'(4 * other), ARB_PRIO_RESET, 32'h3FF,
                                                                    "ARB_PRIO after hresetn");
    if (model.count_naks == naks_at_release) reg_expect_bits(REG_IRQ_STATUS, 32'd0, 32'd1, "IRQ_STATUS after hresetn");
    else if (model.last_nak_accepted > ahb_released) reg_expect_bits(REG_IRQ_STATUS, 32'd1, 32'd1, "IRQ_STATUS after a later NAK");
    check_counters("after AHB resets");
    levels = '{1, 1, 1, 1, 2};
    arbitration_burst(bank, levels, 20, 0, "levels after hresetn");
    case_done("reset_ahb_alone");
  endtask

  // ---------------------------------------------------------------------------
  // ECO 1, invalidations first
`ifdef ODP_ECO1

  // All five requesters of one bank share a level, and each pipe writes three
  // clean pages of one line, so the pipes take turns and each lookup holds the
  // bank for two cycles. An INVALIDATE follows the placements by 0 to 13 cycles,
  // and a PAGE_READY just before each round leaves the level's pointer after the
  // host and the host granted last. Each offset has two rounds. In the first the
  // INVALIDATE takes the twelve pages, so a lookup granted ahead of it gives WRITE
  // and a dirty record and one granted after it finds its page absent, and the
  // records count the pipe grants ahead of it. In the second it takes three pages
  // that no pipe writes, so every lookup is logged and the records show whether
  // the pipes kept their turns through its grant.
  localparam int INVAL_OFFSETS = 14;

  // one round: the pages logged, in order, and the pipes' tags by pipe and turn
  task automatic inval_round(input logic [39:0] line, input int offset, input logic [15:0] mask, input string what,
                             output int tags [4][3], output int pages [$]);
    int id;
    send_ready(line, 16'h8000);
    wait_host_sent(100);
    cycles(20);

    captured_dirty.delete();
    capture_dirty = 1;
    for (int count = 0; count < 3; count++) begin
      for (int pipe = 0; pipe < 4; pipe++) tags[pipe][count] = place(pipe, page_in_line(line, 4 * count + pipe), 0, 64);
    end
    cycles(offset);
    id = send_invalidate(line, mask);

    // the INV_DONE follows the records of the writes ahead of it, and the replays come later
    wait_invalidation(id, 3000, what);
    capture_dirty = 0;
    wait_idle(4000, what);

    pages.delete();
    foreach (captured_dirty[index]) begin
      if (captured_dirty[index][55:16] != line) continue;
      for (int page_index = 0; page_index < 12; page_index++) begin
        if (captured_dirty[index][page_index]) pages.push_back(page_index);
      end
    end
  endtask

  task automatic inval_first_level(input int bank, input int level);
    int levels [5];
    int order [$];
    logic [39:0] lines [$];
    int ahead [INVAL_OFFSETS];
    int predicted [13];
    bit possible [13];
    bit seen [4];
    string shown;
    for (int requester = 0; requester < 5; requester++) levels[requester] = level;
    for (int position = 0; position < 4; position++) seen[position] = 0;
    set_levels(bank, levels);
    for (int index = 0; index < 2 * INVAL_OFFSETS; index++) lines.push_back(fresh_line(bank, 120 + level));
    prime_lines(lines);
    for (int arrival = 0; arrival <= 12; arrival++) predicted[arrival] = grants_ahead_of_invalidation(3, arrival, order);
    ready_delay_min = 5;
    ready_delay_max = 10;

    for (int offset = 0; offset < INVAL_OFFSETS; offset++) begin
      int tags [4][3];
      int pages [$];
      int writes;
      int arrival;
      int turns [4];
      string what;

      // pipe grants ahead of the INVALIDATE
      what = $sformatf("level %0d, INVALIDATE %0d cycles after the placements", level, offset);
      inval_round(lines[2 * offset], offset, 16'h0FFF, what, tags, pages);
      writes = 0;
      for (int pipe = 0; pipe < 4; pipe++) begin
        for (int count = 0; count < 3; count++) begin
          if (kind_of(tags[pipe][count]) == KIND_WRITE) begin
            writes++;
            if (count > 0 && kind_of(tags[pipe][count - 1]) != KIND_WRITE) begin
              model.error($sformatf("%s: pipe %0d wrote after its older placement found the page invalidated", what, pipe));
            end
          end
          else if (kind_of(tags[pipe][count]) != KIND_PARK && kind_of(tags[pipe][count]) != KIND_NAK) begin
            model.error($sformatf("%s: pipe %0d placement %0d got verdict %h", what, pipe, count, tag_verdict[tags[pipe][count]]));
          end
        end
      end
      if (pages.size() != writes) model.error($sformatf("%s: %0d dirty records for %0d writes", what, pages.size(), writes));
      foreach (pages[index]) begin
        if (pages[index] != index) begin
          model.error($sformatf("%s: grant %0d of the pipes went to pipe %0d out of turn", what, index, pages[index] % 4));
          break;
        end
      end
      ahead[offset] = writes;
      if (writes > 0) seen[(writes - 1) % 4] = 1;

      // the turns through its grant, against the model's order for that many grants ahead
      what = $sformatf("level %0d, INVALIDATE of other pages %0d cycles after the placements", level, offset);
      inval_round(lines[2 * offset + 1], offset, 16'h7000, what, tags, pages);
      arrival = 0;
      while (arrival < 12 && predicted[arrival] != writes) arrival++;
      void'(grants_ahead_of_invalidation(3, arrival, order));
      for (int pipe = 0; pipe < 4; pipe++) turns[pipe] = 0;
      if (pages.size() != 12) model.error($sformatf("%s: %0d dirty records for 12 writes", what, pages.size()));
      foreach (order[index]) begin
        int page_index;
        page_index = 4 * turns[order[index]] + order[index];
        turns[order[index]]++;
        if (index < pages.size() && pages[index] != page_index) begin
          model.error($sformatf("%s: grant %0d of the pipes went to pipe %0d, expected pipe %0d", what, index, pages[index] % 4,
                                order[index]));
          break;
        end
      end
    end
    defaults();

    shown = "";
    foreach (ahead[offset]) shown = {shown, $sformatf(" %0d", ahead[offset])};
    $display("bench: level %0d, pipe grants ahead of an INVALIDATE sent 0 to %0d cycles after the placements:%s", level,
             INVAL_OFFSETS - 1, shown);

    // Sent a cycle later, the INVALIDATE becomes eligible after the same number
    // of pipe grants or one more. The model gives the grants ahead of it for each
    // such number, and some sequence of them must match every round.
    for (int arrival = 0; arrival <= 12; arrival++) possible[arrival] = predicted[arrival] == ahead[0];
    for (int offset = 1; offset < INVAL_OFFSETS; offset++) begin
      bit next [13];
      bit any;
      any = 0;
      for (int arrival = 0; arrival <= 12; arrival++) begin
        next[arrival] = predicted[arrival] == ahead[offset] && (possible[arrival] || (arrival > 0 && possible[arrival - 1]));
        any = any | next[arrival];
      end
      if (!any) begin
        model.error($sformatf("level %0d: an INVALIDATE sent %0d cycles after the placements has %0d pipe grants ahead of it, one sent a cycle earlier %0d",
                              level, offset, ahead[offset], ahead[offset - 1]));
        break;
      end
      possible = next;
    end
    for (int position = 0; position < 4; position++) begin
      if (!seen[position]) model.error($sformatf("level %0d: no INVALIDATE was granted with the pointer after pipe %0d", level,
                                                 position));
    end
  endtask

  // An INVALIDATE sent right behind a PAGE_READY of the same bank meets the pipes
  // with the pointer after the host and the host granted last. The pipes place
  // the same twelve pages as above, pipe 0 on clean present pages that the
  // INVALIDATE takes away and pipes 1 to 3 on pages absent until the PAGE_READY.
  // So a lookup of pipe 0 writes only ahead of the INVALIDATE and one of the other
  // pipes only after the PAGE_READY, and the twelve verdicts must be those of the
  // model's order for some arrival of the PAGE_READY.
  task automatic inval_after_host(input int bank, input int level);
    int levels [5];
    for (int requester = 0; requester < 5; requester++) levels[requester] = level;
    for (int round = 0; round < 4; round++) begin
      logic [39:0] line;
      int tags [12];
      int order [$];
      int ready_ahead;
      int inval_ahead;
      bit matched;
      string shown;
      int tag;
      int id;
      string what;
      what = $sformatf("level %0d, PAGE_READY and INVALIDATE %0d cycles after the placements", level, 2 * round + 1);
      line = fresh_line(bank, 124 + level);
      preload_line(line, 16'h8111);
      tag = place(round, page_in_line(line, 15), 0, 64);
      expect_kind(tag, KIND_WRITE, "warming");
      wait_idle(2000, "warming");

      for (int index = 0; index < 12; index++) tags[index] = place(index % 4, page_in_line(line, index), 0, 64);
      cycles(2 * round + 1);
      send_ready(line, 16'h0EEE);
      id = send_invalidate(line, 16'h0111);
      wait_invalidation(id, 3000, what);
      wait_idle(4000, what);

      shown = "";
      for (int index = 0; index < 12; index++) begin
        if (kind_of(tags[index]) != KIND_WRITE && kind_of(tags[index]) != KIND_PARK && kind_of(tags[index]) != KIND_NAK) begin
          model.error($sformatf("%s: the placement on page %0d got verdict %h", what, index, tag_verdict[tags[index]]));
        end
        shown = {shown, kind_of(tags[index]) == KIND_WRITE ? "W" : "F"};
      end

      // the verdicts that the model gives for each arrival
      matched = 0;
      for (int arrival = 0; arrival <= 12 && !matched; arrival++) begin
        int turns [4];
        bit same;
        ready_and_invalidation_order(levels, 3, arrival, ready_ahead, inval_ahead, order);
        for (int pipe = 0; pipe < 4; pipe++) turns[pipe] = 0;
        same = 1;
        foreach (order[position]) begin
          int page_index;
          bit writes;
          page_index = 4 * turns[order[position]] + order[position];
          turns[order[position]]++;
          writes = order[position] == 0 ? position < inval_ahead : position >= ready_ahead;
          same = same && writes == (kind_of(tags[page_index]) == KIND_WRITE);
        end
        matched = same;
      end
      if (matched) begin
        $display("bench: %s: verdicts %s by page, PAGE_READY after %0d pipe grants and INVALIDATE after %0d", what, shown,
                 ready_ahead, inval_ahead);
      end
      else begin
        model.error($sformatf("%s: verdicts %s by page fit no arrival of the PAGE_READY", what, shown));
      end
    end
  endtask

  // With pipe 0 at level 3 above the others (ARB_PRIO = 0x157, the setting of
  // Table 1), pipe 0 still comes first whenever it does not sit out, so an
  // INVALIDATE goes only directly after a grant to pipe 0. The rounds are those of
  // the first sweep, and the writes ahead of the INVALIDATE must be the start of
  // the model's order for some arrival.
  task automatic inval_below_pipe(input int bank);
    int levels [5];
    int order [$];
    logic [39:0] lines [$];
    levels = '{3, 1, 1, 1, 1};
    set_levels(bank, levels);
    for (int offset = 0; offset < 6; offset++) lines.push_back(fresh_line(bank, 128));
    prime_lines(lines);
    ready_delay_min = 5;
    ready_delay_max = 10;
    for (int offset = 0; offset < 6; offset++) begin
      int tags [4][3];
      int pages [$];
      bit matched;
      string what;
      what = $sformatf("pipe 0 above the host, INVALIDATE %0d cycles after the placements", 2 * offset);
      inval_round(lines[offset], 2 * offset, 16'h0FFF, what, tags, pages);
      matched = 0;
      for (int arrival = 0; arrival <= 12; arrival++) begin
        if (invalidation_order(levels, 3, arrival, order) == pages.size()) begin
          bit same;
          same = 1;
          foreach (pages[index]) same = same && pages[index] % 4 == order[index];
          matched = matched | same;
        end
      end
      $display("bench: %s: %0d pipe grants ahead of it", what, pages.size());
      if (!matched) model.error($sformatf("%s: the %0d writes ahead of it fit no arrival", what, pages.size()));
    end
    defaults();
  endtask

  task automatic inval_first();
    int bank;
    bank = 1 % num_banks;
    for (int level = 0; level < 4; level++) begin
      inval_first_level(bank, level);
      inval_after_host(bank, level);
    end
    inval_below_pipe(bank);
    reg_write(REG_ARB_PRIO + 12'(4 * bank), ARB_PRIO_RESET);
    cycles(CROSSING_CYCLES);
    case_done("inval_first");
  endtask
`endif

  // ---------------------------------------------------------------------------
  // ECO 2, PARK_OFF
`ifdef ODP_ECO2

  // the tag of a single-page placement offered in the core cycle after the next
  // CTRL write or AHB reset end
  function automatic int arm_offer(input int pipe, input logic [43:0] key);
    offer_desc = placement_desc(key, 0, 64);
    offer_pipe = pipe;
    offer_armed = 1;
    return int'(offer_desc[26:0]);
  endfunction

  // either verdict is allowed while the write crosses, and the model judges which
  task automatic expect_either(input int tag, input string what);
    expect_fault(tag, 2'b01, what);
    $display("bench: %s: accepted %0d cycles after the event, %s", what, tag_accepted[tag] - offer_cycle,
             kind_name(kind_of(tag)));
  endtask

  task automatic park_off_tickets();
    logic [39:0] line;
    int parked;
    int waiting;
    int first_set;
    int refused;
    int behind;
    int hit;
    int first_clear;
    int parks;
    int spanning;
    int held;
    line = fresh_line(2 % num_banks, 130);
    preload_line(line, 16'h0041);
    hit = place(0, page_in_line(line, 0), 0, 64);
    expect_kind(hit, KIND_WRITE, "warming");
    wait_idle(2000, "warming");
    for (int index = 1; index < 9; index++) hold_page[page_in_line(line, index)] = 1;

    // one ticket with its payload in, one still waiting for it, and one on an absent and a present page
    parked = place(1, page_in_line(line, 1), 0, 1000);
    expect_kind(parked, KIND_PARK, "ticket opened before PARK_OFF");
    spanning = place(0, page_in_line(line, 5), 3000, 2000);
    expect_kind(spanning, KIND_PARK, "ticket on pages 5 and 6 opened before PARK_OFF");
    if (absent_of(spanning) != 2'b01) model.error("the ticket on pages 5 and 6 does not name page 5 alone absent");
    while (pk_queue.size() > 0) @(posedge clk);
    pk_hold = 1;
    waiting = place(2, page_in_line(line, 2), 0, 2000);
    expect_kind(waiting, KIND_PARK, "ticket opened before PARK_OFF, payload held");

    // set, with a fault in the first cycle after the write
    first_set = arm_offer(3, page_in_line(line, 3));
    reg_write(REG_CTRL, 32'h0000_0002);
    reg_expect(REG_CTRL, 32'h0000_0002, "CTRL with PARK_OFF");
    expect_either(first_set, "fault in the first cycle after PARK_OFF is set");
    cycles(CROSSING_CYCLES);
    case_done("park_off_first_cycle");

    // faults are refused and requested, also behind an open ticket, and hits go on
    refused = place(0, page_in_line(line, 4), 0, 64);
    expect_kind(refused, KIND_NAK, "fault with PARK_OFF set");
    wait_page_request(page_in_line(line, 4), tag_accepted[refused] - 1, 500, "fault with PARK_OFF set");
    behind = place(1, page_in_line(line, 1), 2000, 64);
    expect_kind(behind, KIND_NAK, "fault on the page of an open ticket with PARK_OFF set");
    held = place(3, page_in_line(line, 6), 0, 64);
    expect_fault(held, 2'b00, "present page held by an open ticket with PARK_OFF set");
    if (kind_of(held) != KIND_NAK) model.error("a placement held back only by an open ticket parks with PARK_OFF set");
    hit = place(2, page_in_line(line, 0), 64, 64);
    expect_kind(hit, KIND_WRITE, "hit with PARK_OFF set");
    reg_expect(REG_IRQ_STATUS, 32'd1, "IRQ_STATUS after a NAK with PARK_OFF set");
    reg_write(REG_IRQ_STATUS, 32'd1);

    // the open tickets take their payload and replay with PARK_OFF still set
    pk_hold = 0;
    hold_page.delete();
    send_ready(line, 16'h00FE);
    wait_replay(parked, 3000, "ticket opened before PARK_OFF");
    wait_replay(waiting, 3000, "ticket that took its payload after PARK_OFF");
    wait_replay(spanning, 3000, "ticket on pages 5 and 6");
    if (kind_of(first_set) == KIND_PARK) wait_replay(first_set, 3000, "ticket of the first cycle");
    wait_idle(4000, "open tickets with PARK_OFF set");
    case_done("park_off_open_tickets");

    // clear, with a fault in the first cycle after the write, and the store parks again
    for (int index = 9; index < 12; index++) hold_page[page_in_line(line, index)] = 1;
    first_clear = arm_offer(0, page_in_line(line, 9));
    reg_write(REG_CTRL, 32'd0);
    expect_either(first_clear, "fault in the first cycle after PARK_OFF is cleared");
    cycles(CROSSING_CYCLES);
    parks = place(1, page_in_line(line, 10), 0, 64);
    expect_kind(parks, KIND_PARK, "fault after PARK_OFF is cleared");
    hold_page.delete();
    send_ready(line, 16'h0E00);
    wait_idle(4000, "PARK_OFF cleared");
    case_done("park_off_cleared");
  endtask

  // verdicts of placements accepted in a window
  function automatic int verdicts_between(input longint first, input longint last, input int kind);
    int count;
    count = 0;
    foreach (tag_accepted[tag]) begin
      if (tag_accepted[tag] >= first && tag_accepted[tag] <= last && kind_of(tag) == kind) count++;
    end
    return count;
  endfunction

  task automatic park_off_traffic();
    longint set_at [2];
    longint clear_at [2];
    int naks;
    int parks;
    mix_setup(12, 140);
    random_readiness();
    fork
      mix(6000, 3, 1);
      begin
        for (int round = 0; round < 2; round++) begin
          cycles(400);
          reg_write(REG_CTRL, 32'h0000_0002);
          set_at[round] = cycle;
          cycles(1200);
          reg_write(REG_CTRL, 32'd0);
          clear_at[round] = cycle;
          cycles(1200);
        end
      end
    join
    defaults();
    wait_idle(10000, "PARK_OFF in mid-traffic");

    // the model judges every verdict; here we only make sure that both states were met
    naks = 0;
    parks = 0;
    for (int round = 0; round < 2; round++) begin
      naks += verdicts_between(set_at[round] + CROSSING_CYCLES, clear_at[round], KIND_NAK);
      parks += verdicts_between(clear_at[round] + CROSSING_CYCLES, round == 0 ? set_at[1] : cycle, KIND_PARK);
    end
    $display("bench: PARK_OFF in mid-traffic: %0d NAK while set, %0d PARK while clear", naks, parks);
    if (naks == 0 || parks == 0) model.error("PARK_OFF in mid-traffic: a window had no fault");
    case_done("park_off_traffic");
  endtask

  task automatic park_off_core_reset();
    logic [39:0] line;
    int tag;
    int later;
    line = fresh_line(3 % num_banks, 150);
    reg_write(REG_CTRL, 32'h0000_0002);
    cycles(CROSSING_CYCLES);
    mix_setup(10, 151);
    random_readiness();
    for (int pipe = 0; pipe < 4; pipe++) pl_gap[pipe] = 0;
    mix(600, 2, 1);

    // rst_n alone in mid-traffic, with a fault waiting on pl0 when the ports open
    $display("bench: core reset with PARK_OFF set at cycle %0d", cycle);
    rst_n = 1'b0;
    core_alone = 1;
    while (!core_in_reset) @(posedge clk);
    defaults();
    tag = place(0, page_in_line(line, 3), 0, 64);
    cycles(20);
    #(period_ns * 0.55);
    rst_n = 1'b1;
    wait_core_open(3000);
    cycles(1);
    if (!tag_accepted.exists(tag)) model.error("the fault waiting on pl0 was not taken when the core ports opened");
    expect_kind(tag, KIND_NAK, "fault in the first cycle after a core reset with PARK_OFF set");
    reg_expect(REG_CTRL, 32'h0000_0002, "CTRL after a core reset");
    later = place(1, page_in_line(line, 4), 0, 64);
    expect_kind(later, KIND_NAK, "fault after a core reset with PARK_OFF set");
    random_readiness();
    mix(400, 2, 1);
    defaults();
    wait_idle(8000, "after a core reset with PARK_OFF set");
    case_done("park_off_core_reset");
  endtask

  task automatic park_off_ahb_reset();
    logic [39:0] line;
    int during;
    int first_after;
    int later;
    longint reset_end;
    line = fresh_line(0, 160);
    preload_line(line, 16'h0001);
    later = place(0, page_in_line(line, 0), 0, 64);
    expect_kind(later, KIND_WRITE, "warming");
    wait_idle(2000, "warming");
    for (int index = 1; index < 8; index++) hold_page[page_in_line(line, index)] = 1;

    // The core keeps PARK_OFF while the AHB side is in reset, and takes the reset
    // value after it. The reset is long enough for a decision on a cached line.
    reg_write(REG_CTRL, 32'h0000_0002);
    cycles(CROSSING_CYCLES);
    #(ahb_period_ns * 0.4);
    hresetn = 1'b0;
    while (!ahb_in_reset) @(posedge hclk);
    during = place(1, page_in_line(line, 1), 0, 64);
    repeat (40) @(posedge hclk);
    first_after = arm_offer(2, page_in_line(line, 2));
    #(ahb_period_ns * 0.3);
    hresetn = 1'b1;
    while (ahb_in_reset || offer_armed) @(posedge hclk);
    reset_end = cycle;
    expect_kind(during, KIND_NAK, "fault while the AHB side is in reset with PARK_OFF set");
    if (tag_verdict_time[during] >= reset_end) model.error("the fault during the AHB reset was decided only after it");
    expect_either(first_after, "fault in the first cycle after an AHB reset with PARK_OFF set");
    reg_expect(REG_CTRL, 32'd0, "CTRL after hresetn");
    cycles(CROSSING_CYCLES);
    later = place(3, page_in_line(line, 3), 0, 64);
    expect_kind(later, KIND_PARK, "fault after an AHB reset has cleared PARK_OFF");
    hold_page.delete();
    send_ready(line, 16'h00FE);
    wait_idle(4000, "after the quiet AHB reset");

    // hresetn alone in mid-traffic, with PARK_OFF set before it
    mix_setup(10, 161);
    reg_write(REG_CTRL, 32'h0000_0002);
    random_readiness();
    fork
      mix(2500, 2, 1);
      begin
        cycles(1200);
        #(ahb_period_ns * 0.4);
        hresetn = 1'b0;
        repeat (8) @(posedge hclk);
        #(ahb_period_ns * 0.3);
        hresetn = 1'b1;
      end
    join
    defaults();
    wait_idle(8000, "after an AHB reset in mid-traffic");
    reg_expect(REG_CTRL, 32'd0, "CTRL after hresetn in mid-traffic");
    case_done("park_off_ahb_reset");
  endtask

`endif

  // +case=NAME runs one ECO case alone
  function automatic bit eco_case(input string name);
    string only;
    if (!$value$plusargs("case=%s", only)) return 1;
    return only == name;
  endfunction

  task automatic test_eco();
    int cases;
    cases = 0;
`ifdef ODP_ECO1
    if (eco_case("inval_first")) begin
      inval_first();
      cases++;
    end
`endif
`ifdef ODP_ECO2
    if (eco_case("park_off_tickets")) begin
      park_off_tickets();
      cases++;
    end
    if (eco_case("park_off_traffic")) begin
      park_off_traffic();
      cases++;
    end
    if (eco_case("park_off_core_reset")) begin
      park_off_core_reset();
      cases++;
    end
    if (eco_case("park_off_ahb_reset")) begin
      park_off_ahb_reset();
      cases++;
    end
`endif
    if (cases == 0) model.error("test eco: no ECO case of this revision was run");
    check_counters("after the ECO cases");
  endtask

  // ---------------------------------------------------------------------------
  // sequence

  initial begin
    logic [31:0] data;
    model = new(3);
    cycle = 0;
    hcycle = 0;
    next_tag = 1;
    next_invalidation = 1;
    ahb_next_id = 0;
    capture_dirty = 0;
    core_started = 0;
    core_alone = 0;
    core_fall_edges = 0;
    core_rise_edges = 0;
    core_in_reset = 0;
    ahb_fall_edges = 0;
    ahb_rise_edges = 0;
    ahb_in_reset = 0;
    replay_beats = 0;
    pk_beats = 0;
    pk_beat = 0;
    offer_armed = 0;
    for (int bank = 0; bank < 8; bank++) line_serial[bank] = 0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      pl_valid[pipe] = 1'b0;
      pl_desc[pipe] = '0;
      vd_ready[pipe] = 1'b0;
      prev_vd_pending[pipe] = 0;
    end
    pk_tvalid = 1'b0;
    pk_tdata = '0;
    pk_tkeep = '0;
    pk_tlast = 1'b0;
    pk_tid = '0;
    rp_tready = 1'b0;
    hp_valid = 1'b0;
    hp_data = '0;
    pr_ready = 1'b0;
    dl_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    address_valid = 0;
    data_valid = 0;
    data_waits = 0;
    data_in_reset = 0;
    prev_rp_pending = 0;
    prev_pr_pending = 0;
    prev_dl_pending = 0;
    defaults();
    rst_n = 1'b0;
    hresetn = 1'b0;
    watchdog_cycles = 150000;
    #(20.3);
    hresetn = 1'b1;
    #(7.1);
    rst_n = 1'b1;
    wait_core_open(5000);

    // bank count from the registers: an absent bank's ARB_PRIO reads 0
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_read(REG_ARB_PRIO + 12'd16, data);
    num_banks = data[9:0] == ARB_PRIO_RESET[9:0] ? 8 : 4;
    bank_bits = num_banks == 8 ? 3 : 2;
    model.bank_bits = bank_bits;
    for (int bank = 0; bank < 8; bank++) begin
      reg_expect_bits(REG_ARB_PRIO + 12'(4 * bank), bank < num_banks ? ARB_PRIO_RESET : 32'd0, bank < num_banks ? 32'h3FF : '1,
                      "ARB_PRIO at reset");
    end
    reg_expect(REG_CTRL, 32'd0, "CTRL at reset");
    reg_expect_bits(REG_IRQ_STATUS, 32'd0, 32'd1, "IRQ_STATUS at reset");
    reg_expect_bits(REG_IRQ_ENABLE, 32'd0, 32'd1, "IRQ_ENABLE at reset");
    $display("bench: test %s, seed %0d, %0d banks, AHB phase %0.3f ns", test_name, seed, num_banks, ahb_phase_ns);

    case (test_name)
      "workload": test_workload();
      "arbitration": test_arbitration();
      "invalidation": test_invalidation();
      "misses": test_misses();
      "park": test_park();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "random": test_random();
      "fence_upstream": test_fence_upstream();
      "inval_fill_order": inval_fill_order(0);
      "inval_fill_starve": inval_fill_order(1);
      "eco": test_eco();
      default: model.error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #(1.0);
    while (real'(cycle) < real'(watchdog_cycles)) #(1000.0 * period_ns);
    model.error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

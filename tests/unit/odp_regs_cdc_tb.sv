`timescale 1ps/1ps

// Registers, crossings and their wrappers on two unrelated clocks
module odp_regs_cdc_tb;

  parameter int NUM_BANKS = 8;

  localparam logic [31:0] BLOCK_ID = 32'h0D70_0100;
  localparam logic [9:0] PRIO_RESET = 10'h255;
  localparam int HISTORY_DEPTH = 4000;

  // run settings
  int unsigned hclk_period;
  int unsigned clk_period;
  int unsigned hclk_phase;
  int unsigned clk_phase;
  int unsigned reset_rounds;
  int unsigned clk_stretch = 0;
  int errors = 0;
  logic checking = 1'b0;

  initial begin
    if (!$value$plusargs("hclk_ps=%d", hclk_period)) hclk_period = 4000;
    if (!$value$plusargs("clk_ps=%d", clk_period)) clk_period = 1000;
    if (!$value$plusargs("rounds=%d", reset_rounds)) reset_rounds = 10;
    hclk_phase = $urandom_range(hclk_period - 1, 1);
    clk_phase = $urandom_range(clk_period - 1, 1);
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // clocks
  logic hclk = 1'b0;
  logic clk = 1'b0;

  initial begin
    #1;
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      #(hclk_period / 2);
      hclk = 1'b0;
      #(hclk_period - hclk_period / 2);
    end
  end

  initial begin
    #1;
    #(clk_phase);
    forever begin
      clk = 1'b1;
      #(clk_period / 2);
      clk = 1'b0;
      #(clk_period - clk_period / 2 + clk_stretch);
      clk_stretch = 0;
    end
  end

  // pins and design
  logic hresetn = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic hrst;
  logic hrst_next;
  logic rst;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic [9:0]  prio [8];
  logic [31:0] ctrl;
  logic [31:0] counters_ahb [5];
  logic        counters_valid;
  logic [9:0]  levels [8];
  logic [31:0] ctrl_core;
  logic        cfg_loaded;

  logic [3:0]  placement_accepted = '0;
  logic        miss_allocated = 1'b0;
  logic        fault_decided = 1'b0;
  logic        nak_sent = 1'b0;
  logic        replayed = 1'b0;

  odp_reset_sync u_ahb_reset (
    .clk       (hclk),
    .rst_n     (hresetn),
    .scan_mode (scan_mode),
    .rst       (hrst),
    .rst_next  (hrst_next)
  );

  odp_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst),
    .rst_next  ()
  );

  odp_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_regs (
    .hclk           (hclk),
    .hrst           (hrst),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .prio           (prio),
    .ctrl           (ctrl),
    .counters       (counters_ahb),
    .counters_valid (counters_valid)
  );

  odp_cdc u_cdc (
    .hclk               (hclk),
    .hrst               (hrst),
    .prio               (prio),
    .ctrl               (ctrl),
    .counters_ahb       (counters_ahb),
    .counters_valid     (counters_valid),
    .clk                (clk),
    .rst                (rst),
    .levels             (levels),
    .ctrl_core          (ctrl_core),
    .cfg_loaded         (cfg_loaded),
    .placement_accepted (placement_accepted),
    .miss_allocated     (miss_allocated),
    .fault_decided      (fault_decided),
    .nak_sent           (nak_sent),
    .replayed           (replayed)
  );

  // The interconnect selects our hreadyout in our data phase and the other slave's otherwise.
  logic other_ready = 1'b1;
  logic ours_data_phase = 1'b0;
  logic data_write;
  logic [9:0] data_word;

  assign hready = ours_data_phase ? hreadyout : other_ready;

  // master: a queue of address phases, driven on hclk
  localparam logic [1:0] KIND_OURS = 2'd0;
  localparam logic [1:0] KIND_QUIET = 2'd1;
  localparam logic [1:0] KIND_OTHER = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    logic [2:0]  wait_states;
  } transfer_t;

  transfer_t pending [$];
  transfer_t address;
  logic address_valid = 1'b0;
  int other_wait = 0;
  logic engine_paused = 1'b0;

  task automatic drive_idle();
    hsel <= $urandom_range(1, 0) == 1;
    htrans <= 2'b00;
    haddr <= 12'($urandom);
    hwrite <= $urandom_range(1, 0) == 1;
    hsize <= 3'($urandom_range(2, 0));
  endtask

  always @(posedge hclk) begin
    if (!engine_paused) begin
      if (!hresetn) begin
        pending.delete();
        address_valid = 1'b0;
        other_wait = 0;
        other_ready <= 1'b1;
        drive_idle();
      end else if (hready) begin
        other_ready <= 1'b1;
        hwdata <= $urandom;
        if (address_valid) begin
          if (address.kind == KIND_OTHER && address.wait_states != 0) begin
            other_ready <= 1'b0;
            other_wait = int'(address.wait_states);
          end
          if (address.kind == KIND_OURS && address.write) begin
            hwdata <= address.wdata;
          end
        end
        if (pending.size() != 0) begin
          address = pending.pop_front();
          address_valid = 1'b1;
          hsel <= address.kind != KIND_OTHER;
          haddr <= address.addr;
          hwrite <= address.write;
          hsize <= address.size;
          htrans <= address.trans;
        end else begin
          address_valid = 1'b0;
          drive_idle();
        end
      end else if (other_wait != 0) begin
        other_wait--;
        if (other_wait == 0) begin
          other_ready <= 1'b1;
        end
      end
    end
  end

  function automatic transfer_t ours(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    transfer_t item;
    item.kind = KIND_OURS;
    item.write = write;
    item.addr = addr;
    item.size = 3'($urandom_range(2, 0));
    item.trans = $urandom_range(3, 0) == 0 ? 2'b11 : 2'b10;
    item.wdata = wdata;
    item.wait_states = '0;
    return item;
  endfunction

  function automatic transfer_t other(input int wait_states);
    transfer_t item;
    item.kind = KIND_OTHER;
    item.write = $urandom_range(1, 0) == 1;
    item.addr = 12'($urandom);
    item.size = 3'd2;
    item.trans = 2'b10;
    item.wdata = $urandom;
    item.wait_states = 3'(wait_states);
    return item;
  endfunction

  function automatic transfer_t quiet();
    transfer_t item;
    item.kind = KIND_QUIET;
    item.write = $urandom_range(1, 0) == 1;
    item.addr = 12'($urandom);
    item.size = 3'd2;
    item.trans = 2'($urandom_range(1, 0));
    item.wdata = $urandom;
    item.wait_states = '0;
    return item;
  endfunction

  task automatic drain();
    int guard;
    guard = 0;
    while (pending.size() != 0 || address_valid || ours_data_phase || !other_ready) begin
      @(posedge hclk);
      guard++;
      if (guard > 5000) begin
        fail("bus did not drain");
        return;
      end
    end
    repeat (2) @(posedge hclk);
  endtask

  // register model and bus monitor
  logic [9:0]  prio_model [8];
  logic        enable_model = 1'b0;
  logic        status_model = 1'b0;
  logic        irq_model = 1'b0;
  logic        reference_valid_model = 1'b0;
  logic [31:0] reference_model = '0;
  logic hresetn_before = 1'b0;
  int completed_reads = 0;
  int completed_writes = 0;
  int reset_stretches = 0;

  function automatic logic grew(input logic [31:0] current, input logic [31:0] previous);
    logic [31:0] growth;
    growth = current - previous;
    return (growth != 0) && !growth[31];
  endfunction

  function automatic logic [31:0] expected_read(input logic [9:0] word);
    logic [31:0] value;
    value = '0;
    if (word == 10'd0) value = BLOCK_ID;
    if (word == 10'd2) value = {31'd0, status_model};
    if (word == 10'd3) value = {31'd0, enable_model};
    for (int bank = 0; bank < 8; bank++) begin
      if (word == 10'(4 + bank) && bank < NUM_BANKS) value = {22'd0, prio_model[bank]};
    end
    for (int counter = 0; counter < 5; counter++) begin
      if (word == 10'(16 + counter)) value = counters_ahb[counter];
    end
    return value;
  endfunction

  always @(posedge hclk) begin
    logic nak_event;
    logic clear;

    if (checking) begin
      if (hresp !== 1'b0) fail("hresp not OKAY");
      if (!hreadyout && !hrst) fail("hreadyout low outside reset");
      if (ours_data_phase && !hready) reset_stretches++;
      if (!(ours_data_phase && hready) && hresetn_before && hrdata !== '0) fail("hrdata not zero outside a read");
    end

    if (hrst) begin
      if (checking && ours_data_phase && hready) fail("transfer completed while the AHB side is in reset");
      for (int bank = 0; bank < 8; bank++) prio_model[bank] = bank < NUM_BANKS ? PRIO_RESET : 10'd0;
      enable_model = 1'b0;
      status_model = 1'b0;
      irq_model = 1'b0;
      reference_valid_model = 1'b0;
      reference_model = '0;
    end else if (checking) begin
      if (irq !== irq_model) fail($sformatf("irq %0b, expected %0b", irq, irq_model));
      irq_model = status_model & enable_model;

      clear = 1'b0;
      if (ours_data_phase && hready) begin
        if (data_write) begin
          completed_writes++;
          if (data_word == 10'd2 && hwdata[0]) clear = 1'b1;
          if (data_word == 10'd3) enable_model = hwdata[0];
          for (int bank = 0; bank < NUM_BANKS; bank++) begin
            if (data_word == 10'(4 + bank)) prio_model[bank] = hwdata[9:0];
          end
        end else begin
          completed_reads++;
          if (hrdata !== expected_read(data_word)) begin
            fail($sformatf("read of 0x%03x gave 0x%08x, expected 0x%08x", {data_word, 2'b00}, hrdata, expected_read(data_word)));
          end
        end
      end

      nak_event = counters_valid && reference_valid_model && grew(counters_ahb[3], reference_model);
      if (nak_event) status_model = 1'b1;
      else if (clear) status_model = 1'b0;
      if (counters_valid) begin
        reference_valid_model = 1'b1;
        reference_model = counters_ahb[3];
      end
    end

    hresetn_before <= hresetn;
    if (!hresetn) begin
      ours_data_phase <= 1'b0;
    end else if (hready) begin
      ours_data_phase <= hsel & htrans[1];
      data_write <= hwrite;
      data_word <= haddr[11:2];
    end
  end

  // event pulses and counter reference
  logic pulses_on = 1'b0;
  logic naks_on = 1'b0;
  logic [31:0] reference [5];
  logic [159:0] history [$];
  longint history_base = 0;
  longint last_match = 0;
  int snapshots = 0;
  int stale_limit;

  // a snapshot is at most a few ahb_clk cycles old when it arrives
  initial begin
    #1;
    stale_limit = int'(12 * hclk_period / clk_period) + 8;
  end

  function automatic logic [159:0] packed_counters(input logic [31:0] value [5]);
    return {value[4], value[3], value[2], value[1], value[0]};
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      for (int counter = 0; counter < 5; counter++) reference[counter] = '0;
    end else begin
      reference[0] = reference[0] + 32'($countones(placement_accepted));
      reference[1] = reference[1] + 32'(miss_allocated);
      reference[2] = reference[2] + 32'(fault_decided);
      reference[3] = reference[3] + 32'(nak_sent);
      reference[4] = reference[4] + 32'(replayed);
    end
    history.push_back(packed_counters(reference));
    if (history.size() > HISTORY_DEPTH) begin
      void'(history.pop_front());
      history_base++;
    end

    if (pulses_on && !rst) begin
      placement_accepted <= 4'($urandom);
      miss_allocated <= $urandom_range(3, 0) == 0;
      fault_decided <= $urandom_range(3, 0) == 0;
      nak_sent <= naks_on && $urandom_range(7, 0) == 0;
      replayed <= $urandom_range(5, 0) == 0;
    end else begin
      placement_accepted <= '0;
      miss_allocated <= 1'b0;
      fault_decided <= 1'b0;
      nak_sent <= 1'b0;
      replayed <= 1'b0;
    end
  end

  // every snapshot is the counter state of one recent core cycle, and they come in order
  always @(posedge hclk) begin
    longint found;
    if (checking && counters_valid && !hrst) begin
      snapshots++;
      found = -1;
      for (int index = history.size() - 1; index >= 0; index--) begin
        if (history[index] == packed_counters(counters_ahb)) begin
          found = history_base + longint'(index);
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("snapshot %0d/%0d/%0d/%0d/%0d matches no recent counter state",
                       counters_ahb[0], counters_ahb[1], counters_ahb[2], counters_ahb[3], counters_ahb[4]));
      end else begin
        if (found < last_match) fail("snapshot older than the one before");
        if (history_base + longint'(history.size()) - found > longint'(stale_limit)) begin
          fail("snapshot is stale");
        end
        last_match = found;
      end
    end
  end

  // crossing monitors
  logic [9:0] seen_prio [8][$];
  logic [3:0] word_index_before;
  logic [9:0] word_data_before;
  logic request_before = 1'b0;
  logic [159:0] snapshot_before;
  logic status_request_before = 1'b0;
  logic status_takeable;
  logic takeable_before = 1'b0;
  logic rst_before = 1'b0;
  logic loaded_before = 1'b0;
  logic [9:0] levels_before [8];
  logic apply_before = 1'b0;
  int request_count = 0;
  int applied_request = -1;

  always @(posedge u_cdc.config_request) request_count++;
  time last_apply = 0;
  time last_valid = 0;
  time last_core_reset = 0;
  time last_ahb_reset = 0;

  // The AHB side loads the snapshot at an hclk edge that sees sync_q high and status_ack and hrst
  // low, so a request already in the two flops is taken at the next edge (first term) or the one
  // after (second term), and every later take answers a request sampled from now on.
  assign status_takeable =
      (u_cdc.u_status_request_sync.sync_q & ~u_cdc.status_ack & ~hrst)
    | (u_cdc.u_status_request_sync.meta_q & (~u_cdc.u_status_request_sync.sync_q | hrst) & ~hrst_next);

  // every value a register held, so that a core level is always one of them
  always @(posedge hclk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (seen_prio[bank].size() == 0 || seen_prio[bank][$] != prio[bank]) begin
        seen_prio[bank].push_back(prio[bank]);
      end
    end
  end

  // configuration word held from request to acknowledge
  always @(posedge hclk) begin
    if (hrst || !hresetn) last_ahb_reset = $time;
    if (counters_valid) last_valid = $time;
    if (checking && !hrst && request_before && u_cdc.config_request) begin
      if (u_cdc.config_word_index != word_index_before || u_cdc.config_word_data != word_data_before) begin
        fail("configuration word changed while its request was high");
      end
    end
    request_before <= u_cdc.config_request;
    word_index_before <= u_cdc.config_word_index;
    word_data_before <= u_cdc.config_word_data;
  end

  always @(posedge clk) begin
    logic allowed;
    if (rst || !rst_n) begin
      last_core_reset = $time;
      applied_request = -1;
    end
    if (u_cdc.config_apply && !rst) begin
      last_apply = $time;
      if (checking && apply_before) fail("configuration word taken on two cycles in a row");
      if (checking && applied_request == request_count) fail("one configuration request taken twice");
      applied_request = request_count;
    end
    apply_before <= u_cdc.config_apply;

    // status snapshot held from request to acknowledge
    if (checking && !rst && status_request_before && u_cdc.status_request && packed_counters(u_cdc.status_snapshot) != snapshot_before) begin
      fail("status snapshot changed while its request was high");
    end
    status_request_before <= u_cdc.status_request;

    // and while the AHB side can still take it, in a core reset too
    if (checking && takeable_before && packed_counters(u_cdc.status_snapshot) != snapshot_before) begin
      fail("status snapshot changed while the AHB side could still take it");
    end
    takeable_before <= status_takeable;
    snapshot_before <= packed_counters(u_cdc.status_snapshot);

    // the core takes exactly the word that is held
    if (checking && u_cdc.config_apply && $time - last_ahb_reset > 2 * hclk_period) begin
      if (u_cdc.config_capture_index != u_cdc.config_word_index || u_cdc.config_capture_data != u_cdc.config_word_data) begin
        fail("core took a configuration word that was not the one held");
      end
    end

    // loaded only after a full sweep since reset, and cleared by reset only
    if (!checking) begin
      // power-up
    end else if (rst_before) begin
      if (cfg_loaded) fail("cfg_loaded high in reset");
      for (int bank = 0; bank < 8; bank++) begin
        if (levels[bank] != PRIO_RESET) fail("level not at its reset value in reset");
      end
      if (ctrl_core != '0) fail("ctrl_core not zero in reset");
    end else if (loaded_before && !cfg_loaded) begin
      fail("cfg_loaded fell without a core reset");
    end
    if (checking && ctrl_core != '0) fail("ctrl_core not zero");

    // a level only ever takes a value its register held
    for (int bank = 0; bank < 8; bank++) begin
      if (checking && levels[bank] != levels_before[bank] && !rst_before) begin
        allowed = levels[bank] == PRIO_RESET;
        foreach (seen_prio[bank][entry]) begin
          if (seen_prio[bank][entry] == levels[bank]) allowed = 1'b1;
        end
        if (!allowed) fail($sformatf("level %0d took 0x%03x, which its register never held", bank, levels[bank]));
      end
    end
    rst_before <= rst;
    loaded_before <= cfg_loaded;
    levels_before <= levels;
  end

  // both handshakes keep running outside resets
  always @(posedge hclk) begin
    if (hresetn && rst_n && $time > 20000000) begin
      if ($time - last_apply > 2000000 && $time - last_core_reset > 2000000 && $time - last_ahb_reset > 2000000) begin
        fail("configuration sweep stalled");
        last_apply = $time;
      end
      if ($time - last_valid > 2000000 && $time - last_core_reset > 2000000 && $time - last_ahb_reset > 2000000) begin
        fail("status snapshots stalled");
        last_valid = $time;
      end
    end
  end

  // core reset in the snapshot window
  logic window_case = 1'b0;
  logic [159:0] counts_before_reset;
  int window_resets = 0;
  int synchronizer_resets = 0;

  always @(posedge clk) begin
    if (window_case && rst && !rst_before && u_cdc.status_request && !u_cdc.status_ack) begin
      window_resets++;
      if (u_cdc.u_status_request_sync.meta_q || u_cdc.u_status_request_sync.sync_q) synchronizer_resets++;
    end
  end

  always @(posedge hclk) begin
    if (window_case && packed_counters(counters_ahb) != counts_before_reset
        && packed_counters(counters_ahb) != packed_counters(reference)) begin
      fail($sformatf("counters %0d/%0d/%0d/%0d/%0d are neither the old values nor the core's counts",
                     counters_ahb[0], counters_ahb[1], counters_ahb[2], counters_ahb[3], counters_ahb[4]));
    end
  end

  // test steps
  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_core_follows(input string step);
    int guard;
    logic match;
    guard = 0;
    do begin
      @(posedge clk);
      match = cfg_loaded;
      for (int bank = 0; bank < 8; bank++) begin
        if (levels[bank] != prio[bank]) match = 1'b0;
      end
      guard++;
    end while (!match && guard < 5000);
    if (!match) fail($sformatf("%s: core levels did not follow the registers", step));
  endtask

  task automatic read_all();
    for (int word = 0; word < 24; word++) begin
      pending.push_back(ours(1'b0, 12'(word * 4), '0));
    end
    pending.push_back(ours(1'b0, 12'hFFC, '0));
    pending.push_back(ours(1'b0, 12'h100, '0));
    drain();
  endtask

  task automatic random_traffic(input int count, input logic writes);
    logic [11:0] addr;
    int choice;
    for (int item = 0; item < count; item++) begin
      choice = $urandom_range(9, 0);
      if (choice < 2) begin
        pending.push_back(other($urandom_range(3, 0)));
      end else if (choice < 3) begin
        pending.push_back(quiet());
      end else begin
        if ($urandom_range(4, 0) == 0) addr = 12'($urandom);
        else addr = 12'($urandom_range(23, 0) * 4 + $urandom_range(3, 0));
        pending.push_back(ours(writes && $urandom_range(1, 0) == 1, addr, $urandom));
      end
    end
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] value);
    pending.push_back(ours(1'b1, addr, value));
  endtask

  task automatic program_levels();
    for (int bank = 0; bank < 8; bank++) begin
      write_register(12'(16 + 4 * bank), $urandom);
    end
    drain();
  endtask

  task automatic read_counters();
    for (int counter = 0; counter < 5; counter++) begin
      pending.push_back(ours(1'b0, 12'(64 + 4 * counter), '0));
    end
  endtask

  // rst_n falls a given number of core edges after the status acknowledge falls, so that the
  // core reset meets the next request at every step of its way to the AHB side.
  task automatic reset_in_snapshot_window(input int delay, input int length);
    int guard;
    int arrived;

    // fresh counts, already on the AHB side
    pulses_on = 1'b1;
    repeat (16) @(posedge clk);
    pulses_on = 1'b0;
    guard = 0;
    while (packed_counters(counters_ahb) != packed_counters(reference) && guard < 200) begin
      @(posedge hclk);
      guard++;
    end
    counts_before_reset = packed_counters(reference);
    if (guard == 200 || counts_before_reset == '0) fail("no fresh counts on the AHB side before the core reset");
    window_case = 1'b1;

    // core reset
    @(negedge u_cdc.status_ack);
    repeat (delay) @(posedge clk);
    #(clk_period / 4);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(clk_period / 4);
    rst_n = 1'b1;
    read_counters();

    // reload, then a snapshot of the new counts
    guard = 0;
    while (!cfg_loaded && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (!cfg_loaded) fail("cfg_loaded did not rise after a core reset in the snapshot window");
    arrived = snapshots;
    guard = 0;
    while (snapshots == arrived && guard < 200) begin
      @(posedge hclk);
      guard++;
    end
    @(posedge hclk);
    if (snapshots == arrived) fail("no snapshot after the reload");
    if (packed_counters(counters_ahb) != packed_counters(reference)) begin
      fail("counters after a core reset in the snapshot window are not the core's counts");
    end
    read_counters();
    drain();
    window_case = 1'b0;
  endtask

  // An access presented in the cycle in which hresetn rises, with hready high from another slave.
  task automatic first_access(input logic write, input logic [11:0] addr, input logic [31:0] value, input int offset);
    int stretch;
    engine_paused = 1'b1;
    @(posedge hclk);
    #(offset);
    hresetn = 1'b1;
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    other_ready = 1'b1;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? value : $urandom;
    stretch = 0;
    while (1) begin
      @(negedge hclk);
      if (hready) break;
      stretch++;
      if (stretch > 10) begin
        fail("first access after hresetn never completed");
        break;
      end
    end
    @(posedge hclk);
    #1;
    hwdata = $urandom;
    engine_paused = 1'b0;
    if (stretch == 0 && offset < int'(hclk_period) / 4) fail("first access after hresetn was not held by the reset");
  endtask

  // wrappers
  logic sync_d = 1'b0;
  logic sync_q;
  logic icg_en = 1'b0;
  logic icg_test_en = 1'b0;
  logic gclk;
  int gated_edges = 0;

  odp_sync u_sync_probe (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  odp_icg u_icg_probe (
    .clk     (clk),
    .en      (icg_en),
    .test_en (icg_test_en),
    .gclk    (gclk)
  );

  always @(posedge gclk) gated_edges++;

  task automatic check_wrappers();
    int edges;

    // synchronizer: two edges
    @(negedge clk);
    sync_d = ~sync_q;
    edges = 0;
    while (sync_q != sync_d && edges < 5) begin
      @(posedge clk);
      #1;
      edges++;
    end
    if (edges != 2) fail($sformatf("odp_sync took %0d edges", edges));

    // reset synchronizer: three edges each way, and the pin itself in scan mode
    @(negedge clk);
    #(clk_period / 8);
    rst_n = 1'b0;
    edges = 0;
    while (!rst && edges < 5) begin
      @(posedge clk);
      #1;
      edges++;
    end
    if (edges != 3) fail($sformatf("reset asserted after %0d edges", edges));
    @(negedge clk);
    rst_n = 1'b1;
    edges = 0;
    while (rst && edges < 5) begin
      @(posedge clk);
      #1;
      edges++;
    end
    if (edges != 3) fail($sformatf("reset released after %0d edges", edges));
    scan_mode = 1'b1;
    #1;
    if (rst) fail("scan mode: reset high with the pin high");
    @(negedge clk);
    #3;
    rst_n = 1'b0;
    #1;
    if (!rst) fail("scan mode: reset does not follow the pin");
    rst_n = 1'b1;
    #1;
    if (rst) fail("scan mode: reset does not release with the pin");
    scan_mode = 1'b0;

    // clock gate: enable sampled while the clock is low, test enable overrides
    @(posedge clk);
    #(clk_period / 4);
    icg_en = 1'b0;
    icg_test_en = 1'b0;
    gated_edges = 0;
    repeat (10) @(posedge clk);
    if (gated_edges != 0) fail("gated clock ran while disabled");
    #(clk_period / 4);
    icg_en = 1'b1;
    gated_edges = 0;
    repeat (10) @(posedge clk);
    #(clk_period / 4);
    if (gated_edges != 10) fail($sformatf("gated clock gave %0d of 10 edges", gated_edges));
    icg_en = 1'b0;
    icg_test_en = 1'b1;
    gated_edges = 0;
    repeat (10) @(posedge clk);
    #(clk_period / 4);
    if (gated_edges != 10) fail($sformatf("test enable gave %0d of 10 edges", gated_edges));
    icg_test_en = 1'b0;
    gated_edges = 0;
    repeat (5) @(posedge clk);
    #(clk_period / 4);
    if (gated_edges != 0) fail("gated clock ran after both enables fell");
  endtask

  // sequence
  initial begin
    int first_offset;
    int loaded_rises;
    logic [31:0] naks_before;

    #1;
    $display("odp_regs_cdc_tb: NUM_BANKS %0d, hclk %0d ps (phase %0d), clk %0d ps (phase %0d)",
             NUM_BANKS, hclk_period, hclk_phase, clk_period, clk_phase);

    // power-up with both resets
    repeat (6) @(posedge hclk);
    repeat (6) @(posedge clk);
    checking = 1'b1;
    #($urandom_range(hclk_period, 1));
    rst_n = 1'b1;
    #($urandom_range(3 * hclk_period, 1));
    hresetn = 1'b1;
    wait_core_follows("power-up");
    for (int bank = 0; bank < 8; bank++) begin
      if (levels[bank] != (bank < NUM_BANKS ? PRIO_RESET : 10'd0)) fail("level after power-up");
    end

    // reset values, then every register written and read with stretches and back-to-back
    read_all();
    pulses_on = 1'b1;
    for (int word = 0; word < 24; word++) begin
      pending.push_back(ours(1'b1, 12'(word * 4), $urandom));
      pending.push_back(ours(1'b0, 12'(word * 4), '0));
      pending.push_back(other($urandom_range(4, 1)));
      pending.push_back(ours(1'b0, 12'(word * 4), '0));
      pending.push_back(ours(1'b1, 12'(word * 4), $urandom));
      pending.push_back(ours(1'b1, 12'(word * 4), $urandom));
      pending.push_back(ours(1'b0, 12'(word * 4), '0));
    end
    drain();
    random_traffic(600, 1'b1);
    drain();
    read_all();

    // configuration reaches the core and follows changes
    for (int round = 0; round < 4; round++) begin
      program_levels();
      wait_core_follows("level change");
    end
    random_traffic(100, 1'b1);
    wait_hclk($urandom_range(80, 1));
    program_levels();
    drain();
    wait_core_follows("level change under traffic");

    // counters: exact after the pulses stop
    naks_on = 1'b1;
    wait_hclk(400);
    pulses_on = 1'b0;
    wait_hclk(100);
    for (int counter = 0; counter < 5; counter++) begin
      if (counters_ahb[counter] != reference[counter]) fail($sformatf("counter %0d is %0d, expected %0d", counter, counters_ahb[counter], reference[counter]));
    end
    read_all();
    if (snapshots < 20) fail("too few snapshots");

    // interrupt: status set by NAKs, enable, write-one-to-clear
    if (reference[3] == 0) fail("no NAK was sent");
    read_all();
    if (!status_model) fail("NAKs did not set IRQ_STATUS");
    write_register(12'h00C, 32'h1);
    drain();
    wait_hclk(3);
    if (!irq) fail("irq low with status and enable set");
    write_register(12'h008, 32'h0);
    drain();
    if (!irq) fail("writing zero cleared IRQ_STATUS");
    write_register(12'h008, 32'h1);
    drain();
    wait_hclk(3);
    if (irq || status_model) fail("IRQ_STATUS did not clear");
    wait_hclk(100);
    read_all();
    if (irq) fail("irq without a new NAK");
    pulses_on = 1'b1;
    wait_hclk(200);
    pulses_on = 1'b0;
    wait_hclk(50);
    if (!irq) fail("a new NAK did not raise irq");
    write_register(12'h008, 32'h1);
    write_register(12'h00C, 32'h0);
    drain();

    // AHB reset alone, in mid-sweep and mid-traffic, then an access in its first cycle
    pulses_on = 1'b1;
    for (int round = 0; round < int'(reset_rounds); round++) begin
      program_levels();
      wait_core_follows("before AHB reset");
      random_traffic(40, 1'b1);
      #($urandom_range(20 * hclk_period, 1));
      hresetn = 1'b0;
      #($urandom_range(5 * hclk_period, hclk_period / 2));
      while (pending.size() != 0) @(posedge hclk);
      first_offset = round % 2 == 0 ? $urandom_range(hclk_period / 5, 1) : $urandom_range(hclk_period - 1, 1);
      case (round % 4)
        0: first_access(1'b1, 12'(16 + 4 * $urandom_range(7, 0)), $urandom, first_offset);
        1: first_access(1'b0, 12'h000, '0, first_offset);
        2: first_access(1'b1, 12'h00C, 32'h1, first_offset);
        default: first_access(1'b0, 12'(16 + 4 * $urandom_range(7, 0)), '0, first_offset);
      endcase
      read_all();
      wait_core_follows("after AHB reset");
      if (!cfg_loaded) fail("cfg_loaded lost by an AHB reset");
      write_register(12'h00C, 32'h0);
      drain();
    end
    if (reset_stretches == 0) fail("no access was held by the AHB reset");

    // core reset alone: configuration reloaded, counters cleared, no interrupt
    for (int round = 0; round < int'(reset_rounds); round++) begin
      program_levels();
      naks_on = 1'b1;
      wait_core_follows("before core reset");
      wait_hclk(30);
      naks_on = 1'b0;
      wait_hclk(50);
      write_register(12'h008, 32'h1);
      drain();
      naks_before = counters_ahb[3];
      random_traffic(40, 1'b0);
      #($urandom_range(20 * clk_period, 1));
      rst_n = 1'b0;
      #($urandom_range(40 * clk_period, clk_period + 1));
      rst_n = 1'b1;
      loaded_rises = 0;
      while (!cfg_loaded && loaded_rises < 20000) begin
        @(posedge clk);
        loaded_rises++;
      end
      for (int bank = 0; bank < 8; bank++) begin
        if (levels[bank] != prio[bank]) fail($sformatf("level %0d not reloaded when cfg_loaded rose", bank));
      end
      if (!cfg_loaded) fail("cfg_loaded did not rise after a core reset");
      drain();
      wait_hclk(100);
      read_all();
      if (naks_before != 0 && counters_ahb[3] >= naks_before) fail("core reset did not clear the counters");
      if (status_model || irq) fail("core reset set IRQ_STATUS");
    end

    // core reset while a snapshot crosses, at four phases of the core clock
    for (int phase = 0; phase < 4; phase++) begin
      clk_stretch = clk_period / 4;
      for (int length = 4; length <= 12; length++) begin
        for (int delay = 0; delay < 14; delay++) begin
          reset_in_snapshot_window(delay, length);
        end
      end
    end
    if (window_resets == 0 || synchronizer_resets == 0) fail("no core reset met a snapshot on its way to the AHB side");
    pulses_on = 1'b1;

    // both resets, overlapping in either order
    naks_on = 1'b1;
    for (int round = 0; round < int'(reset_rounds); round++) begin
      program_levels();
      random_traffic(20, 1'b1);
      #($urandom_range(10 * hclk_period, 1));
      if (round % 2 == 0) begin
        hresetn = 1'b0;
        #($urandom_range(2 * hclk_period, 1));
        rst_n = 1'b0;
      end else begin
        rst_n = 1'b0;
        #($urandom_range(2 * hclk_period, 1));
        hresetn = 1'b0;
      end
      #($urandom_range(6 * hclk_period, hclk_period));
      if (round % 3 == 0) begin
        hresetn = 1'b1;
        #($urandom_range(3 * hclk_period, 1));
        rst_n = 1'b1;
      end else begin
        rst_n = 1'b1;
        #($urandom_range(3 * hclk_period, 1));
        hresetn = 1'b1;
      end
      wait_core_follows("after both resets");
      read_all();
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (prio[bank] != PRIO_RESET) fail("register not at reset value after both resets");
      end
    end
    pulses_on = 1'b0;
    drain();

    check_wrappers();

    $display("odp_regs_cdc_tb: %0d reads, %0d writes, %0d snapshots, %0d reset-held cycles, %0d core resets in a snapshot window (%0d in the synchronizer)",
             completed_reads, completed_writes, snapshots, reset_stretches, window_resets, synchronizer_resets);
    if (errors == 0) begin
      $display("PASS odp_regs_cdc_tb");
      $finish;
    end else begin
      $display("FAIL odp_regs_cdc_tb: %0d errors", errors);
      $fatal(1, "odp_regs_cdc_tb failed");
    end
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL odp_regs_cdc_tb: time-out");
    $fatal(1, "time-out");
  end

endmodule

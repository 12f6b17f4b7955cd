// Placement pipe: intake, page split, lookup issue, in-order tracker and verdict.
// A descriptor waits in the input register until it holds a tracker entry and each of its one or two
// pieces has gone to its bank, one lookup a cycle and only against a credit for that bank. Bank
// responses and miss answers mark pieces done in their entry. The oldest entry without a verdict then
// gets WRITE or ERROR at once, or sends one fault report and takes its verdict from the decision.
module odp_pipe
  import odp_pkg::*;
#(
  parameter int PIPE_ID = 0,
  parameter int BANK_BITS = 3,
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 run,
  input  logic                 test_en,

  input  logic                 pl_valid,
  input  logic [DESC_BITS-1:0] pl_desc,
  output logic                 pl_ready,

  output logic                 vd_valid,
  output logic [15:0]          vd_verdict,
  input  logic                 vd_ready,

  output odp_lookup_t          lookup,
  input  odp_bankrsp_t         rsp [NUM_BANKS],
  input  logic [NUM_BANKS-1:0] credit,

  input  odp_answer_t          answer,
  input  logic [HELD_BITS-1:0] held,
  output odp_fault_t           fault,
  input  logic                 fault_ready,

  output logic [3:0]           tail,
  output logic [3:0]           head,
  output logic                 accepted
);

  localparam int ENTRY_BITS = $clog2(TRACKER_DEPTH);
  localparam int CREDIT_BITS = $clog2(PIPE_SLOT_DEPTH + 1);
  localparam int SOURCES = NUM_BANKS + 1;
  localparam logic [1:0] PIPE = 2'(PIPE_ID);

  typedef struct packed {
    odp_desc_t desc;
    logic malformed;
    logic two;
    logic split;
    logic [5:0] held_first;
    logic [5:0] held_second;
  } entry_record_t;

  typedef enum logic [1:0] {
    JUDGE_IDLE,
    JUDGE_REPORT,
    JUDGE_WAIT,
    JUDGE_DECIDED
  } judge_state_t;

  logic [3:0] tail_count;
  logic [3:0] head_count;
  logic full;

  assign full = (tail_count[3] != head_count[3]) && (tail_count[2:0] == head_count[2:0]);

  // input register
  logic intake_valid;
  odp_desc_t intake_desc;
  logic intake_placed;
  logic [ENTRY_BITS-1:0] intake_entry;
  logic intake_piece;
  logic [2:0] intake_bank_second;
  logic take;
  logic intake_clock;

  // A spare register beside the input register takes a descriptor while the input register is
  // still issuing, so that a pipe can accept one placement a cycle. pl_ready comes from flops only.
  logic spare_valid;
  odp_desc_t spare_desc;
  logic spare_clock;
  logic release_intake;
  logic intake_open;
  logic load_intake;
  logic load_spare;

  assign pl_ready = run & ~spare_valid;
  assign take = pl_valid & pl_ready;
  assign intake_open = ~intake_valid | release_intake;
  assign load_intake = intake_open & (spare_valid | take);
  assign load_spare = take & ~intake_open;

  // The spare register takes pl_desc in every cycle in which it is empty and the input register
  // is busy, so its gate enable comes from flops and not from pl_valid. An empty spare is not read.
  odp_icg u_spare_gate (
    .clk     (clk),
    .en      ((~spare_valid & intake_valid) | rst),
    .test_en (test_en),
    .gclk    (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    if (rst) begin
      spare_desc <= '0;
    end else begin
      spare_desc <= pl_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else if (load_spare) begin
      spare_valid <= 1'b1;
    end else if (load_intake) begin
      spare_valid <= 1'b0;
    end
  end

  // The input register's gate opens whenever the register may be released, which flops tell
  // ahead of the credit check, and the register holds through its data input until it loads.
  // pl_valid and the credit check then reach only data inputs.
  logic intake_may_open;

  assign intake_may_open = ~intake_valid | intake_placed | ~full;

  odp_icg u_intake_gate (
    .clk     (clk),
    .en      (intake_may_open | rst),
    .test_en (test_en),
    .gclk    (intake_clock)
  );

  always_ff @(posedge intake_clock) begin
    if (rst) begin
      intake_desc <= '0;
    end else if (load_intake) begin
      intake_desc <= spare_valid ? spare_desc : pl_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
    end else begin
      accepted <= take;
    end
  end

  // page split
  logic malformed_in;
  logic two_in;
  logic split_in;
  logic [35:0] vpn_second;
  logic [KEY_BITS-1:0] key_first;
  logic [KEY_BITS-1:0] key_second;
  logic [2:0] bank_first;
  logic [2:0] bank_now;
  logic [5:0] held_first_in;
  logic [5:0] held_second_in;

  assign malformed_in = malformed(intake_desc);
  assign two_in = two_pages(intake_desc);
  assign split_in = two_in & (&intake_desc.vpn[3:0]);
  assign vpn_second = next_vpn(intake_desc);
  assign key_first = line_key(intake_desc.region, intake_desc.vpn);
  assign key_second = line_key(intake_desc.region, vpn_second);
  assign bank_first = bank_of(key_first, BANK_BITS);
  assign bank_now = intake_piece ? intake_bank_second : bank_first;
  assign held_first_in = held_index(page_key(intake_desc.region, intake_desc.vpn));
  assign held_second_in = held_index(page_key(intake_desc.region, vpn_second));

  // The second piece never leaves in the first cycle of a descriptor, so its bank is taken from a
  // register to keep the 36-bit increment out of the credit check.
  always_ff @(posedge clk) begin
    if (rst) begin
      intake_bank_second <= '0;
    end else begin
      intake_bank_second <= bank_of(key_second, BANK_BITS);
    end
  end

  // credits
  logic [CREDIT_BITS-1:0] credit_count [NUM_BANKS];
  logic [NUM_BANKS-1:0] credit_free;
  logic credit_ok;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      credit_free[bank] = credit_count[bank] != '0;
    end
  end

  assign credit_ok = credit_free[bank_now[BANK_BITS-1:0]];

  // issue
  logic place;
  logic send;
  logic last_piece;

  assign place = intake_valid & ~intake_placed & ~full;
  assign send = intake_valid & ~malformed_in & (intake_placed | ~full) & credit_ok;
  assign last_piece = intake_piece == split_in;
  assign release_intake = malformed_in ? place : send & last_piece;

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_valid <= 1'b0;
      intake_placed <= 1'b0;
      intake_entry <= '0;
      intake_piece <= 1'b0;
    end else if (load_intake) begin
      intake_valid <= 1'b1;
      intake_placed <= 1'b0;
      intake_piece <= 1'b0;
    end else begin
      if (release_intake) begin
        intake_valid <= 1'b0;
      end
      if (place) begin
        intake_placed <= 1'b1;
        intake_entry <= tail_count[ENTRY_BITS-1:0];
      end
      if (send) begin
        intake_piece <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        credit_count[bank] <= CREDIT_BITS'(PIPE_SLOT_DEPTH);
      end
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        credit_count[bank] <= credit_count[bank] + CREDIT_BITS'(credit[bank]) - CREDIT_BITS'(send && (bank_now == 3'(bank)));
      end
    end
  end

  // The data fields load every cycle and only valid follows send, which keeps the credit check off
  // the data flops. They change only when the input register does.
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup <= '0;
    end else begin
      lookup.valid <= send;
      lookup.bank <= bank_now;
      lookup.key <= intake_piece ? key_second : key_first;
      lookup.page <= intake_piece ? 4'd0 : intake_desc.vpn[3:0];
      lookup.two <= ~intake_piece & two_in & ~split_in;
      lookup.entry <= intake_placed ? intake_entry : tail_count[ENTRY_BITS-1:0];
      lookup.piece <= intake_piece;
    end
  end

  // tracker entries
  logic [TRACKER_DEPTH-1:0] place_entry;
  logic [TRACKER_DEPTH-1:0] entry_clock;
  entry_record_t record_in;
  entry_record_t entry_record [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0] entry_done_first;
  logic [TRACKER_DEPTH-1:0] entry_done_second;
  logic [1:0] entry_absent_first [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0] entry_absent_second;

  always_comb begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      place_entry[entry] = place && (tail_count[ENTRY_BITS-1:0] == ENTRY_BITS'(entry));
    end
  end

  assign record_in.desc = intake_desc;
  assign record_in.malformed = malformed_in;
  assign record_in.two = two_in;
  assign record_in.split = split_in;
  assign record_in.held_first = held_first_in;
  assign record_in.held_second = held_second_in;

  // The stores have no reset term of their own. Their gates open during rst and load from the input
  // register, which clears on the first reset edge, so a reset of two cycles or more sets them to
  // the record of an all-zero descriptor.
  for (genvar entry = 0; entry < TRACKER_DEPTH; entry++) begin : g_entry
    odp_icg u_store_gate (
      .clk     (clk),
      .en      (place_entry[entry] | rst),
      .test_en (test_en),
      .gclk    (entry_clock[entry])
    );

    entry_record_t store;

    always_ff @(posedge entry_clock[entry]) begin
      store <= record_in;
    end

    assign entry_record[entry] = store;
  end

  // response decode
  logic [SOURCES-1:0] source_valid;
  logic [ENTRY_BITS-1:0] source_entry [SOURCES];
  logic [SOURCES-1:0] source_piece;
  logic [1:0] source_absent [SOURCES];
  logic [TRACKER_DEPTH-1:0] done_first_set;
  logic [TRACKER_DEPTH-1:0] done_second_set;
  logic [1:0] absent_first_set [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0] absent_second_set;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      source_valid[bank] = rsp[bank].valid && (rsp[bank].pipe == PIPE) && !rsp[bank].miss;
      source_entry[bank] = rsp[bank].entry;
      source_piece[bank] = rsp[bank].piece;
      source_absent[bank] = rsp[bank].absent;
    end
    source_valid[NUM_BANKS] = answer.valid && (answer.pipe == PIPE) && (answer.kind == ANSWER_PIECE);
    source_entry[NUM_BANKS] = answer.entry;
    source_piece[NUM_BANKS] = answer.piece;
    source_absent[NUM_BANKS] = answer.absent;
  end

  always_comb begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      done_first_set[entry] = 1'b0;
      done_second_set[entry] = 1'b0;
      absent_first_set[entry] = '0;
      absent_second_set[entry] = 1'b0;
      for (int source = 0; source < SOURCES; source++) begin
        if (source_valid[source] && (source_entry[source] == ENTRY_BITS'(entry))) begin
          if (source_piece[source]) begin
            done_second_set[entry] = 1'b1;
            absent_second_set[entry] = absent_second_set[entry] | source_absent[source][0];
          end else begin
            done_first_set[entry] = 1'b1;
            absent_first_set[entry] = absent_first_set[entry] | source_absent[source];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_absent_second <= '0;
      entry_done_first <= '0;
      entry_done_second <= '0;
      for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
        entry_absent_first[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
        if (place_entry[entry]) begin
          entry_done_first[entry] <= malformed_in;
          entry_done_second[entry] <= malformed_in | ~split_in;
          entry_absent_first[entry] <= '0;
          entry_absent_second[entry] <= 1'b0;
        end else begin
          entry_done_first[entry] <= entry_done_first[entry] | done_first_set[entry];
          entry_done_second[entry] <= entry_done_second[entry] | done_second_set[entry];
          entry_absent_first[entry] <= entry_absent_first[entry] | absent_first_set[entry];
          entry_absent_second[entry] <= entry_absent_second[entry] | absent_second_set[entry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_count <= '0;
    end else if (place) begin
      tail_count <= tail_count + 4'd1;
    end
  end

  // verdict stage
  logic [3:0] judge;
  logic [TRACKER_DEPTH-1:0] judge_select;
  logic [TRACKER_DEPTH-1:0] report_select;
  judge_state_t judge_state;
  logic judge_busy;
  logic judge_done;
  logic judge_malformed;
  logic judge_two;
  logic judge_split;
  logic [1:0] judge_absent_first;
  logic judge_absent_second;
  logic [1:0] judge_absent;
  logic [5:0] judge_held_first;
  logic [5:0] judge_held_second;
  logic next_two;
  logic [5:0] next_held_first;
  logic [5:0] next_held_second;
  logic [5:0] lookup_first;
  logic [5:0] lookup_second;
  logic lookup_two;
  logic judge_held;
  logic judge_clean;
  logic judge_ready;
  logic raise_fault;
  logic decision;
  logic [1:0] report_absent;
  logic report_held;
  logic [DESC_BITS-1:0] report_desc;
  logic [7:0] decision_fields;
  logic [7:0] sequence_count;
  logic [15:0] verdict_next;
  logic verdict_valid;
  logic [15:0] verdict_data;
  logic leave;
  logic room;
  logic judged;
  logic load;

  // The entry fields are picked with a one-hot copy of the judge pointer, and the fault report's
  // descriptor with a second copy, so neither select drives all 96 descriptor bits and the fields.
  always_comb begin
    judge_done = 1'b0;
    judge_malformed = 1'b0;
    judge_two = 1'b0;
    judge_split = 1'b0;
    judge_absent_first = '0;
    judge_absent_second = 1'b0;
    judge_held_first = '0;
    judge_held_second = '0;
    next_two = 1'b0;
    next_held_first = '0;
    next_held_second = '0;
    report_desc = '0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (judge_select[entry]) begin
        judge_done = judge_done | (entry_done_first[entry] & entry_done_second[entry]);
        judge_malformed = judge_malformed | entry_record[entry].malformed;
        judge_two = judge_two | entry_record[entry].two;
        judge_split = judge_split | entry_record[entry].split;
        judge_absent_first = judge_absent_first | entry_absent_first[entry];
        judge_absent_second = judge_absent_second | entry_absent_second[entry];
        judge_held_first = judge_held_first | entry_record[entry].held_first;
        judge_held_second = judge_held_second | entry_record[entry].held_second;
      end
      if (judge_select[(entry + TRACKER_DEPTH - 1) % TRACKER_DEPTH]) begin
        next_two = next_two | entry_record[entry].two;
        next_held_first = next_held_first | entry_record[entry].held_first;
        next_held_second = next_held_second | entry_record[entry].held_second;
      end
      if (report_select[entry]) begin
        report_desc = report_desc | entry_record[entry].desc;
      end
    end
  end

  // A piece's second bit counts only when the piece covers two pages.
  assign judge_absent = judge_split ? {judge_absent_second, judge_absent_first[0]} : judge_absent_first & {judge_two, 1'b1};
  assign judge_busy = judge != tail_count;

  // The held filter is looked up a cycle ahead, which keeps the 64-way select out of the verdict
  // path. It is safe because a decision never arrives before held shows the pages of its ticket.
  // In the cycle the pointer moves the lookup already takes the next entry's pages, so the first
  // cycle at a new entry sees its own held flag.
  assign lookup_first = load ? next_held_first : judge_held_first;
  assign lookup_second = load ? next_held_second : judge_held_second;
  assign lookup_two = load ? next_two : judge_two;

  always_ff @(posedge clk) begin
    if (rst) begin
      judge_held <= 1'b0;
    end else begin
      judge_held <= held[lookup_first] | (lookup_two & held[lookup_second]);
    end
  end

  assign judge_clean = (judge_absent == 2'b00) & ~judge_held;

  // A malformed entry is done from allocation and never leaves the idle state. Once judged, the
  // entry waits a cycle for its load with the held lookup still running, so no report is raised
  // in that cycle.
  assign judge_ready = (judge_busy & judge_malformed) | (judge_busy & judge_done & (judge_state == JUDGE_IDLE) & judge_clean) | (judge_state == JUDGE_DECIDED);
  assign raise_fault = judge_busy & ~judge_malformed & judge_done & (judge_state == JUDGE_IDLE) & ~judge_clean & ~judged;
  assign decision = answer.valid && (answer.pipe == PIPE) && (answer.kind == ANSWER_DECISION);

  always_comb begin
    verdict_next = {sequence_count, 8'(VERDICT_WRITE)};
    if (judge_state == JUDGE_DECIDED) begin
      verdict_next[7:0] = decision_fields;
    end else if (judge_malformed) begin
      verdict_next[7:0] = 8'(VERDICT_ERROR);
    end
  end

  // The judgement is registered and the verdict register, pointers and sequence count load from
  // that flop a cycle later, so the entry select and state decode never meet the wide load fanout.
  // A verdict is judged only when the register will be empty at its load, and never in the cycle
  // of a load, which still gives one verdict every other cycle, above the specified rate of one
  // placement in three cycles.
  assign vd_valid = verdict_valid & run;
  assign leave = vd_valid & vd_ready;
  assign room = ~verdict_valid | leave;
  assign load = judged;

  always_ff @(posedge clk) begin
    if (rst) begin
      judged <= 1'b0;
    end else begin
      judged <= judge_ready & room & ~judged;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      judge_state <= JUDGE_IDLE;
      report_absent <= '0;
      report_held <= 1'b0;
      decision_fields <= '0;
    end else begin
      case (judge_state)
        JUDGE_IDLE: begin
          if (raise_fault) begin
            judge_state <= JUDGE_REPORT;
            report_absent <= judge_absent;
            report_held <= judge_held;
          end
        end
        JUDGE_REPORT: begin
          if (fault_ready) begin
            judge_state <= JUDGE_WAIT;
          end
        end
        JUDGE_WAIT: begin
          if (decision) begin
            judge_state <= JUDGE_DECIDED;
            decision_fields[7:6] <= answer.absent;
            decision_fields[5:2] <= (answer.verdict == VERDICT_PARK) ? answer.ticket : 4'd0;
            decision_fields[1:0] <= answer.verdict;
          end
        end
        default: begin
          if (load) begin
            judge_state <= JUDGE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      judge <= '0;
      judge_select <= TRACKER_DEPTH'(1);
      report_select <= TRACKER_DEPTH'(1);
      sequence_count <= '0;
    end else if (load) begin
      judge <= judge + 4'd1;
      judge_select <= {judge_select[TRACKER_DEPTH-2:0], judge_select[TRACKER_DEPTH-1]};
      report_select <= {report_select[TRACKER_DEPTH-2:0], report_select[TRACKER_DEPTH-1]};
      sequence_count <= sequence_count + 8'd1;
    end
  end

  // fault report
  assign fault.valid = judge_state == JUDGE_REPORT;
  assign fault.pipe = PIPE;
  assign fault.entry = judge[ENTRY_BITS-1:0];
  assign fault.desc = report_desc;
  assign fault.absent = report_absent;
  assign fault.held = report_held;

  // verdict register
  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_valid <= 1'b0;
      verdict_data <= '0;
    end else begin
      if (load) begin
        verdict_valid <= 1'b1;
        verdict_data <= verdict_next;
      end else if (leave) begin
        verdict_valid <= 1'b0;
      end
    end
  end

  assign vd_verdict = verdict_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_count <= '0;
    end else if (leave) begin
      head_count <= head_count + 4'd1;
    end
  end

  assign tail = tail_count;
  assign head = head_count;

endmodule

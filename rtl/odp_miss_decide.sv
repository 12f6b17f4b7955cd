// Park-or-NAK decision for fault reports
//
// Reports wait in a 4-deep queue and are decided one at a time. We query park for open tickets on
// the placement's pages, add the pages of invalidations still in progress to its absent pages, and
// give WRITE, PARK or NAK. A PARK opens its ticket in the next cycle, and the DECISION answer
// leaves only once park's held filter shows that ticket (PARK_HELD_DELAY cycles after the open).
// Absent pages become page requests, one per line.
module odp_miss_decide
  import odp_pkg::*;
#(
  parameter int PARK_HELD_DELAY = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  // the report's held flag is not needed, since park is queried for every report
  /* verilator lint_off UNUSEDSIGNAL */
  input  odp_fault_t           fault,
  /* verilator lint_on UNUSEDSIGNAL */

  // park
  input  logic                 tk_free,
  input  logic [3:0]           tk_next,
  input  logic [6:0]           seg_free,
  output logic                 query_valid,
  output logic [DESC_BITS-1:0] query_desc,
  input  logic                 query_overlap,
  output logic                 open_valid,
  output logic [3:0]           open_ticket,
  output logic [DESC_BITS-1:0] open_desc,
  output logic [1:0]           open_absent,

  // invalidations in progress
  input  logic [INVAL_SLOTS-1:0] slot_active,
  input  logic [KEY_BITS-1:0]  slot_key [INVAL_SLOTS],
  input  logic [15:0]          slot_mask [INVAL_SLOTS],
  output logic                 deciding,

  // page requests, one per line
  output logic [1:0]           request_valid,
  output logic [KEY_BITS-1:0]  request_key [2],
  output logic [15:0]          request_mask [2],
  input  logic [1:0]           request_take,

  // answer, taken in the cycle it is offered
  output logic                 decision_valid,
  output odp_answer_t          decision,
  output logic                 decided,
  output logic                 refused
);

  localparam int QUEUE_DEPTH = 4;

  // Half of a line number plus one, as a log-depth prefix AND. The whole 32-bit increment is split
  // over two cycles because flat synthesis of the unit maps it to a chain that misses the cycle.
  function automatic logic [15:0] increment(input logic [15:0] value);
    logic [15:0] ones;
    ones = value;
    for (int span = 1; span < 16; span = span * 2) begin
      ones = ones & ((ones << span) | ((16'd1 << span) - 16'd1));
    end
    increment = value ^ {ones[14:0], 1'b1};
  endfunction
  localparam int HOLD_CYCLES = (PARK_HELD_DELAY > 2) ? PARK_HELD_DELAY - 2 : 0;

  typedef struct packed {
    logic [1:0] pipe;
    logic [2:0] entry;
    odp_desc_t desc;
    logic [1:0] absent;
  } report_t;

  typedef enum logic [2:0] {
    DECIDE_IDLE,
    DECIDE_QUERY,
    DECIDE_PREPARE,
    DECIDE_JUDGE,
    DECIDE_OPEN,
    DECIDE_HOLD,
    DECIDE_ANSWER
  } decide_state_t;

  // Report queue. Each pipe has at most one report outstanding, so it never overflows.
  report_t fault_report;
  report_t queue [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic start;

  assign fault_report.pipe = fault.pipe;
  assign fault_report.entry = fault.entry;
  assign fault_report.desc = fault.desc;
  assign fault_report.absent = fault.absent;

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic entry_clk;
    report_t entry_q;

    odp_icg u_gate (
      .clk     (clk),
      .en      (rst | (fault.valid & (queue_write == 2'(index)))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_q <= '0;
      end else begin
        entry_q <= fault_report;
      end
    end

    assign queue[index] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (fault.valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (start) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(fault.valid) - 3'(start);
    end
  end

  // current report
  decide_state_t state;
  logic ready_q;
  logic [1:0] hold_count;
  report_t current;
  logic current_clk;

  // A report may start in the answer cycle of the one before, and straight from the fault bus when
  // the queue is empty, so a decision takes five cycles and a lone report waits for none.
  logic ready_to_start;
  logic queue_empty;

  // The state register drives much of the unit, so whether it will be IDLE or ANSWER is kept in
  // a flop of its own for the start and the gate enable of the current report.
  assign ready_to_start = ready_q;
  assign queue_empty = queue_count == '0;
  assign start = ready_to_start & (~queue_empty | fault.valid) & (request_valid == '0);

  odp_icg u_current_gate (
    .clk     (clk),
    .en      (rst | start),
    .test_en (test_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (rst) begin
      current <= '0;
    end else begin
      current <= queue_empty ? fault_report : queue[queue_read];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DECIDE_IDLE;
      ready_q <= 1'b1;
      hold_count <= '0;
    end else begin
      case (state)
        DECIDE_IDLE: begin
          if (start) begin
            state <= DECIDE_QUERY;
            ready_q <= 1'b0;
          end
        end
        DECIDE_QUERY: begin
          state <= DECIDE_PREPARE;
        end
        DECIDE_PREPARE: begin
          state <= DECIDE_JUDGE;
        end
        DECIDE_JUDGE: begin
          state <= DECIDE_OPEN;
        end
        DECIDE_OPEN: begin
          if (HOLD_CYCLES == 0) begin
            state <= DECIDE_ANSWER;
            ready_q <= 1'b1;
          end else begin
            state <= DECIDE_HOLD;
            hold_count <= 2'(HOLD_CYCLES - 1);
          end
        end
        DECIDE_HOLD: begin
          if (hold_count == '0) begin
            state <= DECIDE_ANSWER;
            ready_q <= 1'b1;
          end else begin
            hold_count <= hold_count - 2'd1;
          end
        end
        default: begin
          state <= start ? DECIDE_QUERY : DECIDE_IDLE;
          ready_q <= ~start;
        end
      endcase
    end
  end

  // Query, then the pages of the placement. The second line is ready one cycle later. Park keeps
  // the overlap of the query until the next one, so the judge may come two cycles after it.
  typedef struct packed {
    logic [KEY_BITS-1:0] line_first;
    logic [3:0] index_first;
    logic [3:0] index_second;
    logic two;
    logic split;
    logic [4:0] segments;
    logic [15:0] low_next;
    logic low_carry;
  } pages_t;

  pages_t pages_in;
  pages_t pages;
  logic pages_clk;
  logic second_clk;
  logic [KEY_BITS-1:0] second_in;
  logic [KEY_BITS-1:0] line_first;
  logic [KEY_BITS-1:0] line_second;
  logic [3:0] index_first;
  logic [3:0] index_second;
  logic two;
  logic split;
  logic [4:0] segments;

  assign query_valid = state == DECIDE_QUERY;
  assign query_desc = current.desc;
  assign pages_in.line_first = line_key(current.desc.region, current.desc.vpn);
  assign pages_in.index_first = current.desc.vpn[3:0];
  assign pages_in.index_second = current.desc.vpn[3:0] + 4'd1;
  assign pages_in.low_next = increment(current.desc.vpn[19:4]);
  assign pages_in.low_carry = &current.desc.vpn[19:4];
  assign pages_in.two = two_pages(current.desc);
  assign pages_in.split = two_pages(current.desc) & (&current.desc.vpn[3:0]);
  assign pages_in.segments = current.desc.length[12:8] + 5'(current.desc.length[7:0] != '0);

  odp_icg u_pages_gate (
    .clk     (clk),
    .en      (rst | query_valid),
    .test_en (test_en),
    .gclk    (pages_clk)
  );

  always_ff @(posedge pages_clk) begin
    if (rst) begin
      pages <= '0;
    end else begin
      pages <= pages_in;
    end
  end

  // only a split placement has its second page in the next line
  assign second_in[39:32] = pages.line_first[39:32];
  assign second_in[31:16] = (pages.split & pages.low_carry) ? increment(pages.line_first[31:16]) : pages.line_first[31:16];
  assign second_in[15:0] = pages.split ? pages.low_next : pages.line_first[15:0];

  odp_icg u_second_gate (
    .clk     (clk),
    .en      (rst | (state == DECIDE_PREPARE)),
    .test_en (test_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (rst) begin
      line_second <= '0;
    end else begin
      line_second <= second_in;
    end
  end

  assign line_first = pages.line_first;
  assign index_first = pages.index_first;
  assign index_second = pages.index_second;
  assign two = pages.two;
  assign split = pages.split;
  assign segments = pages.segments;

  // judge, with invalidations in progress counted as absent
  logic [INVAL_SLOTS-1:0] inval_first;
  logic [INVAL_SLOTS-1:0] inval_second;
  logic [1:0] absent;
  logic held_back;
  logic park_allowed;
  logic [1:0] verdict;

  always_comb begin
    for (int slot = 0; slot < INVAL_SLOTS; slot++) begin
      inval_first[slot] = slot_active[slot] & (slot_key[slot] == line_first) & slot_mask[slot][index_first];
      inval_second[slot] = slot_active[slot] & (slot_key[slot] == line_second) & slot_mask[slot][index_second];
    end
  end

  assign absent[0] = current.absent[0] | (inval_first != '0);
  assign absent[1] = current.absent[1] | (two & (inval_second != '0));
  assign held_back = (absent != '0) | query_overlap;

  // the park-or-NAK choice
  assign park_allowed = tk_free & (seg_free >= {2'b00, segments});

  always_comb begin
    if (!held_back) begin
      verdict = VERDICT_WRITE;
    end else if (park_allowed) begin
      verdict = VERDICT_PARK;
    end else begin
      verdict = VERDICT_NAK;
    end
  end

  assign deciding = state == DECIDE_JUDGE;

  logic [1:0] verdict_q;
  logic [3:0] ticket_q;
  logic [1:0] absent_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_q <= '0;
      ticket_q <= '0;
      absent_q <= '0;
      decided <= 1'b0;
      refused <= 1'b0;
    end else begin
      decided <= deciding & (absent != '0);
      refused <= deciding & (verdict == VERDICT_NAK);
      if (deciding) begin
        verdict_q <= verdict;
        ticket_q <= (verdict == VERDICT_PARK) ? tk_next : 4'd0;
        absent_q <= absent;
      end
    end
  end

  // open
  assign open_valid = (state == DECIDE_OPEN) & (verdict_q == VERDICT_PARK);
  assign open_ticket = ticket_q;
  assign open_desc = current.desc;
  assign open_absent = absent_q;

  // Page requests, one per line. They become valid with the open, so a PAGE_READY that answers a
  // request they merge into reaches park after the ticket. Their lines and pages stay in the
  // registers above until both are taken, because no report starts before that.
  logic [15:0] bit_first;
  logic [15:0] bit_second;

  assign bit_first = {15'd0, absent_q[0]} << index_first;
  assign bit_second = {15'd0, absent_q[1]} << index_second;
  assign request_key[0] = line_first;
  assign request_key[1] = line_second;
  assign request_mask[0] = bit_first | (bit_second & {16{~split}});
  assign request_mask[1] = bit_second & {16{split}};

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
    end else if (deciding) begin
      request_valid[0] <= absent[0] | (absent[1] & ~split);
      request_valid[1] <= absent[1] & split;
    end else begin
      request_valid <= request_valid & ~request_take;
    end
  end

  // answer
  assign decision_valid = state == DECIDE_ANSWER;
  assign decision.valid = decision_valid;
  assign decision.pipe = current.pipe;
  assign decision.entry = current.entry;
  assign decision.kind = ANSWER_DECISION;
  assign decision.piece = 1'b0;
  assign decision.absent = absent_q;
  assign decision.verdict = verdict_q;
  assign decision.ticket = ticket_q;

endmodule

// odp_pipe's judge state and decision fields, with the design's load and the mutant's
// (JUDGE_WAIT loads the fields in every cycle); the rest of the pipe reads the fields only
// through verdict_next, so the inputs that drive this part are left free
module pair (
  input logic clk,
  input logic rst,
  input logic raise_fault,
  input logic fault_ready,
  input logic decision,
  input logic load,
  input logic [1:0] answer_absent,
  input logic [1:0] answer_verdict,
  input logic [3:0] answer_ticket,
  input logic judge_malformed,
  input logic [7:0] sequence_count
);
  localparam logic [1:0] JUDGE_IDLE = 2'd0, JUDGE_REPORT = 2'd1, JUDGE_WAIT = 2'd2, JUDGE_DECIDED = 2'd3;
  localparam logic [1:0] VERDICT_PARK = 2'd1, VERDICT_WRITE = 2'd0, VERDICT_ERROR = 2'd3;
  logic [1:0] judge_state;
  logic [7:0] decision_fields;
  logic [7:0] mutant_fields;
  logic [15:0] verdict_next;
  logic [15:0] mutant_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      judge_state <= JUDGE_IDLE;
      decision_fields <= '0;
      mutant_fields <= '0;
    end else begin
      case (judge_state)
        JUDGE_IDLE: begin
          if (raise_fault) judge_state <= JUDGE_REPORT;
        end
        JUDGE_REPORT: begin
          if (fault_ready) judge_state <= JUDGE_WAIT;
        end
        JUDGE_WAIT: begin
          if (decision) begin
            judge_state <= JUDGE_DECIDED;
            decision_fields[7:6] <= answer_absent;
            decision_fields[5:2] <= (answer_verdict == VERDICT_PARK) ? answer_ticket : 4'd0;
            decision_fields[1:0] <= answer_verdict;
          end
          mutant_fields[7:6] <= answer_absent;
          mutant_fields[5:2] <= (answer_verdict == VERDICT_PARK) ? answer_ticket : 4'd0;
          mutant_fields[1:0] <= answer_verdict;
        end
        default: begin
          if (load) judge_state <= JUDGE_IDLE;
          mutant_fields[1:0] <= answer_verdict;
        end
      endcase
    end
  end

  always_comb begin
    verdict_next = {sequence_count, 8'(VERDICT_WRITE)};
    mutant_next = {sequence_count, 8'(VERDICT_WRITE)};
    if (judge_state == JUDGE_DECIDED) begin
      verdict_next[7:0] = decision_fields;
      mutant_next[7:0] = mutant_fields;
    end else if (judge_malformed) begin
      verdict_next[7:0] = 8'(VERDICT_ERROR);
      mutant_next[7:0] = 8'(VERDICT_ERROR);
    end
  end

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb begin
    if (!started) assume (rst);
    if (started) assert (verdict_next == mutant_next);
  end
endmodule

// Two-entry intake queue whose head is a register of its own, so consumers see flop outputs. It
// also shows what the head takes at the next edge, for compares made a cycle ahead.
module odp_miss_intake #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic             push,
  input  logic [WIDTH-1:0] data_in,
  output logic             ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  input  logic             pop,
  output logic             head_load,
  output logic [WIDTH-1:0] head_next
);

  logic skid_valid;
  logic [WIDTH-1:0] skid;
  logic head_free;
  logic skid_load;
  logic head_open;
  logic head_clk;
  logic skid_clk;

  // a push is taken only while the skid register is empty
  assign ready = ~skid_valid;
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (skid_valid | push);
  assign skid_load = ~head_free & push;
  assign head_next = skid_valid ? skid : data_in;

  // pop comes late from the consumers, so it stays off both gate enables. The head gate opens
  // whenever a message could move in, and the head then keeps its value through its data input.
  // The skid register takes the input in every cycle in which it is empty.
  assign head_open = skid_valid | push;

  odp_icg u_head_gate (
    .clk     (clk),
    .en      (rst | head_open),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  odp_icg u_skid_gate (
    .clk     (clk),
    .en      (rst | ~skid_valid),
    .test_en (test_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head <= '0;
    end else if (head_load) begin
      head <= head_next;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (rst) begin
      skid <= '0;
    end else begin
      skid <= data_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | push;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (head_free) begin
        skid_valid <= 1'b0;
      end
    end
  end

endmodule

// Register slice for a valid/ready stream that crosses the outline: both
// directions leave from flops, and a second entry keeps full throughput.
module odp_slice #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_next,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             empty
);

  // Each slice keeps its own copy of the port enable, so the copy sits beside
  // its port. It follows the reset in step (see odp_reset_sync). Synthesis
  // would merge the equal copies into one flop; keep on the process reaches
  // the flop cell and stops that, where keep on the variable does not.
  logic run_q;

  (* keep *)
  always_ff @(posedge clk) begin
    run_q <= ~rst & ~rst_next & enable;
  end

  logic             main_valid_q;
  logic [WIDTH-1:0] main_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_q;
  logic             take;
  logic             give;
  logic             main_free;

  assign in_ready = run_q & ~spare_valid_q;
  assign out_valid = run_q & main_valid_q;
  assign out_data = main_q;
  assign take = in_valid & in_ready;
  assign give = out_valid & out_ready;
  assign main_free = give | ~main_valid_q;
  assign empty = ~main_valid_q & ~spare_valid_q;

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (main_free) begin
      main_valid_q <= spare_valid_q | take;
      spare_valid_q <= 1'b0;
    end else if (take) begin
      spare_valid_q <= 1'b1;
    end
  end

  // Data loads whenever its entry is free, whatever the valid says, so the
  // valid input does not fan out to every data bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      main_q <= '0;
      spare_q <= '0;
    end else begin
      if (main_free) begin
        main_q <= spare_valid_q ? spare_q : in_data;
      end
      if (~spare_valid_q) begin
        spare_q <= in_data;
      end
    end
  end

endmodule

// Dirty log queue: records from the last bank hop out to dl_ through an output
// slice. A record with an empty mask is an invalidation's fence marker: it is
// never sent; it is dropped at the head of the queue once the slice is empty,
// when every record queued ahead of it has left on dl_.
module odp_dirty_log
  import odp_pkg::odp_dirty_t;
  import odp_pkg::DL_DIRTY;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        enable,
  input  odp_dirty_t  dirty,
  input  logic        dirty_valid,
  output logic        dirty_ready,
  output logic        dl_valid,
  output logic [63:0] dl_data,
  input  logic        dl_ready,
  output logic [3:0]  fence_done
);

  localparam int DEPTH = 8;

  odp_dirty_t entry [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic       empty;
  logic       full;
  logic       push;
  logic       pop;
  logic       head_is_marker;
  odp_dirty_t head;

  assign empty = write_pointer == read_pointer;
  assign full = (write_pointer[2:0] == read_pointer[2:0]) & (write_pointer[3] != read_pointer[3]);
  assign dirty_ready = ~full;
  assign push = dirty_valid & ~full;

  logic head_valid;
  logic head_ready;
  logic slice_empty;
  logic drop_marker;

  assign head_valid = ~empty & ~head_is_marker;
  assign drop_marker = ~empty & head_is_marker & slice_empty;
  assign pop = (head_valid & head_ready) | drop_marker;

  odp_slice #(
    .WIDTH (64)
  ) u_out_slice (
    .clk       (clk),
    .rst       (rst),
    .rst_next  (rst_next),
    .enable    (enable),
    .in_valid  (head_valid),
    .in_data   ({DL_DIRTY, 4'd0, head.key, head.mask}),
    .in_ready  (head_ready),
    .out_valid (dl_valid),
    .out_data  (dl_data),
    .out_ready (dl_ready),
    .empty     (slice_empty)
  );

  // Storage. The free entry at the write pointer takes the chain's record in every cycle, valid
  // or not, and only the pointer follows push, so dirty_valid does not fan out to the entries.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < DEPTH; index++) begin
        entry[index] <= '0;
      end
    end else if (~full) begin
      entry[write_pointer[2:0]] <= dirty;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // output record
  assign head = entry[read_pointer[2:0]];
  assign head_is_marker = head.mask == 16'd0;

  // fence markers carry their invalidation slot in the key
  always_ff @(posedge clk) begin
    if (rst) begin
      fence_done <= '0;
    end else begin
      fence_done <= '0;
      if (drop_marker) begin
        fence_done[head.key[1:0]] <= 1'b1;
      end
    end
  end

endmodule

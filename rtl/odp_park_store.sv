// Park store: parked payload intake, segment chains in four SRAMs, and the replay stream
//
// A parked beat arrives as two 128-bit halves on consecutive cycles, and with the second half it is
// written straight into its half of a 512-bit row (SRAMs 0 and 1 take even beats, 2 and 3 odd ones).
// Each ticket's rows live in a chain of 256-byte segments, taken from the free map when the first
// beat of a segment arrives. A replay reads one row per access into the output beat and a held
// second beat, and a skid register behind them keeps a beat that the port has not yet taken.
// Writes have the SRAM port first, and replay reads fill the cycles between them.
module odp_park_store
  import odp_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                run,
  input  logic                test_en,

  // parked payload
  input  logic                pk_half_valid,
  input  logic                pk_half_last,
  input  logic [3:0]          pk_half_tid,
  input  logic [127:0]        pk_half_data,

  // replay
  output logic                rp_tvalid,
  input  logic                rp_tready,
  output logic [255:0]        rp_tdata,
  output logic [31:0]         rp_tkeep,
  output logic                rp_tlast,
  output logic [3:0]          rp_tid,
  output logic [95:0]         rp_tuser,

  // ticket table
  input  logic                open_valid,
  input  logic [3:0]          open_ticket,
  input  logic [12:0]         open_length,
  input  logic [TICKETS-1:0]  awaiting,
  output logic [TICKETS-1:0]  stored,
  input  logic                start_valid,
  input  logic [3:0]          start_ticket,
  input  odp_desc_t           start_desc,
  output logic                replay_idle,
  output logic                finished,
  output logic                replayed,
  output logic [6:0]          seg_free
);

  localparam int ROWS_PER_SEGMENT = 4;

  // lowest set bit of a 64-bit map as {found, index}, from groups of eight searched side by side
  function automatic logic [6:0] first_set(input logic [63:0] map);
    logic [7:0] group_any;
    logic [2:0] group_first [8];
    logic [2:0] first_group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |map[8*g +: 8];
      group_first[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (map[8*g+b]) begin
          group_first[g] = 3'(b);
        end
      end
    end
    first_group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 3'(g);
      end
    end
    first_set = {|group_any, first_group, group_first[first_group]};
  endfunction

  // per-ticket payload state
  logic [7:0] beats_q [TICKETS];
  logic [TICKETS-1:0] complete_q;
  logic [6:0] last_beat_q [TICKETS];
  logic [5:0] head_seg_q [TICKETS];
  logic [5:0] tail_seg_q [TICKETS];

  // segments
  logic [SEGMENTS-1:0] free_map_q;
  logic [5:0] next_ptr_q [SEGMENTS];
  logic [5:0] next_free;
  logic next_free_valid;
  logic link_valid_q;
  logic [5:0] link_from_q;
  logic [5:0] link_to_q;
  logic [7:0] available_q;

  // Beat arrival. The low half comes with the beat's id and is kept, the high half follows on the
  // next cycle, and the row write takes both then. Beats are at least two cycles apart.
  logic beat_valid_q;
  logic beat_last_q;
  logic [TICKETS-1:0] selected;
  logic low_clk;
  logic [127:0] low_q;

  // Whether the ticket takes the beat, and whether it is its last, is looked up as the low half
  // arrives. The beat before has updated the ticket by then, and a ticket never gets a beat in the
  // cycle of its open, as the payload follows the PARK verdict.
  logic accepting;
  logic at_last_q;
  logic [TICKETS-1:0] at_last;

  always_comb begin
    for (int t = 0; t < TICKETS; t++) begin
      at_last[t] = beats_q[t][6:0] == last_beat_q[t];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
      beat_last_q <= 1'b0;
      selected <= '0;
      accepting <= 1'b0;
      at_last_q <= 1'b0;
    end else begin
      beat_valid_q <= pk_half_valid;
      beat_last_q <= pk_half_last;
      selected <= TICKETS'(1) << pk_half_tid;
      accepting <= awaiting[pk_half_tid] & !complete_q[pk_half_tid];
      at_last_q <= at_last[pk_half_tid];
    end
  end

  odp_icg u_low_gate (
    .clk     (clk),
    .en      (rst | pk_half_valid),
    .test_en (test_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (rst) begin
      low_q <= '0;
    end else begin
      low_q <= pk_half_data;
    end
  end

  // beat against its ticket
  logic [7:0] beat;
  logic accept;
  logic last_beat;
  logic new_segment;
  logic [5:0] segment;
  logic [5:0] tail_segment;
  logic [6:0] ticket_last_beat;
  logic allocate;
  logic complete;

  always_comb begin
    beat = '0;
    tail_segment = '0;
    ticket_last_beat = '0;
    for (int t = 0; t < TICKETS; t++) begin
      if (selected[t]) begin
        beat = beat | beats_q[t];
        tail_segment = tail_segment | tail_seg_q[t];
        ticket_last_beat = ticket_last_beat | last_beat_q[t];
      end
    end
  end

  // A beat of an open ticket always finds a free segment, as the open reserved its segments. The
  // check only keeps a stray beat from writing over a segment in use.
  assign accept = beat_valid_q & accepting & (!new_segment | next_free_valid);
  assign last_beat = beat_last_q | at_last_q;
  assign new_segment = beat[2:0] == 3'd0;
  assign segment = new_segment ? next_free : tail_segment;
  assign allocate = accept & new_segment;
  assign complete = accept & last_beat;

  // A new segment enters its ticket's head and tail a cycle after the allocation. The next beat
  // that reads the tail segment is the next even one, at least two cycles later.
  logic seg_write_q;
  logic seg_first_q;
  logic [TICKETS-1:0] seg_select_q;
  logic [5:0] seg_new_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_write_q <= 1'b0;
      seg_first_q <= 1'b0;
      seg_select_q <= '0;
      seg_new_q <= '0;
    end else begin
      seg_write_q <= allocate;
      seg_first_q <= beat == 8'd0;
      seg_select_q <= selected;
      seg_new_q <= next_free;
    end
  end

  // ticket payload updates
  for (genvar t = 0; t < TICKETS; t++) begin : g_ticket
    logic opening;
    logic taking;

    assign opening = open_valid & (open_ticket == 4'(t));
    assign taking = accept & selected[t];

    always_ff @(posedge clk) begin
      if (rst) begin
        beats_q[t] <= '0;
        complete_q[t] <= 1'b0;
        last_beat_q[t] <= '0;
      end else if (opening) begin
        beats_q[t] <= '0;
        complete_q[t] <= 1'b0;
        last_beat_q[t] <= 7'((open_length - 13'd1) >> 5);
      end else if (taking) begin
        beats_q[t] <= beat + 8'd1;
        complete_q[t] <= last_beat;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        head_seg_q[t] <= '0;
        tail_seg_q[t] <= '0;
      end else if (seg_write_q & seg_select_q[t]) begin
        tail_seg_q[t] <= seg_new_q;
        if (seg_first_q) begin
          head_seg_q[t] <= seg_new_q;
        end
      end
    end

    assign stored[t] = complete_q[t];
  end

  // replay reads
  typedef struct packed {
    logic [6:0] row;
    logic rows_left;
    logic data_left;
    logic [5:0] seg;
  } read_point_t;

  logic replay_active_q;
  logic [6:0] replay_last_q;
  logic [6:0] last_data_row_q;
  read_point_t read_q;
  read_point_t read_back_q;
  read_point_t read_next;
  logic in_flight_q;
  logic frees_q;
  logic [5:0] flight_seg_q;
  logic restore_q;
  logic lost_q;
  logic out_valid_q;
  logic held_valid_q;
  logic [6:0] out_beat_q;
  logic out_last_q;
  logic next_last_q;
  logic [3:0] replay_ticket_q;
  odp_desc_t replay_desc_q;
  logic [31:0] keep_last_q;
  logic finished_q;
  logic replayed_q;
  logic free_pending_q;
  logic [5:0] free_seg_q;
  logic read_pending;
  logic read_want;
  logic grant_read;
  logic data_row;
  logic issue;
  logic capture;
  logic leave_segment;
  logic last_data_row;
  logic transfer;
  logic skid_valid_q;
  logic port_done;
  logic [7:0] start_beats;

  assign start_beats = beats_q[start_ticket];

  // The output beat moves on whenever the skid register behind it is empty, whatever rp_tready
  // says, so the late ready reaches no clock gate enable.
  assign transfer = run & out_valid_q & !skid_valid_q;

  // A read is issued before the output has room for its row, on the chance that both beats
  // leave in time. If they do not, the row is not captured, the read position steps back a
  // cycle later and the row is read again. After such a loss the next read waits for a beat
  // to leave, so a stopped replay wastes one access. The read position moves at the issue,
  // so that a beat leaving reaches only the output registers.
  assign read_pending = read_q.rows_left & !in_flight_q & !restore_q & (!out_valid_q | !lost_q);
  assign data_row = read_q.data_left;
  assign read_want = read_pending & data_row;
  assign issue = read_pending & (!data_row | grant_read);
  assign capture = in_flight_q & (!out_valid_q | (!held_valid_q & transfer));
  assign leave_segment = read_q.row[1:0] == 2'(ROWS_PER_SEGMENT - 1);
  assign last_data_row = read_q.row == last_data_row_q;

  always_comb begin
    read_next.row = read_q.row + 7'd1;
    read_next.rows_left = read_q.row != {1'b0, replay_last_q[6:1]};
    read_next.data_left = data_row & !last_data_row;
    read_next.seg = (data_row & leave_segment) ? next_ptr_q[read_q.seg] : read_q.seg;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_active_q <= 1'b0;
      replay_last_q <= '0;
      last_data_row_q <= '0;
      read_q <= '0;
      read_back_q <= '0;
      replay_ticket_q <= '0;
      in_flight_q <= 1'b0;
      frees_q <= 1'b0;
      flight_seg_q <= '0;
      restore_q <= 1'b0;
      lost_q <= 1'b0;
      free_pending_q <= 1'b0;
      free_seg_q <= '0;
    end else begin
      in_flight_q <= issue;
      restore_q <= in_flight_q & !capture;
      // a segment is free once its last row is captured
      free_pending_q <= capture & frees_q;
      free_seg_q <= flight_seg_q;
      if (transfer) begin
        lost_q <= 1'b0;
      end else if (in_flight_q & !capture) begin
        lost_q <= 1'b1;
      end
      if (start_valid) begin
        replay_active_q <= 1'b1;
        replay_last_q <= last_beat_q[start_ticket];
        last_data_row_q <= 7'((start_beats - 8'd1) >> 1);
        read_q.row <= '0;
        read_q.rows_left <= 1'b1;
        read_q.data_left <= 1'b1;
        read_q.seg <= head_seg_q[start_ticket];
        replay_ticket_q <= start_ticket;
      end else begin
        if (port_done) begin
          replay_active_q <= 1'b0;
        end
        if (issue) begin
          read_back_q <= read_q;
          read_q <= read_next;
          frees_q <= data_row & (leave_segment | last_data_row);
          flight_seg_q <= read_q.seg;
        end else if (restore_q) begin
          read_q <= read_back_q;
        end
      end
    end
  end

  logic replay_desc_clk;

  odp_icg u_desc_gate (
    .clk     (clk),
    .en      (rst | start_valid),
    .test_en (test_en),
    .gclk    (replay_desc_clk)
  );

  always_ff @(posedge replay_desc_clk) begin
    if (rst) begin
      replay_desc_q <= '0;
    end else begin
      replay_desc_q <= start_desc;
    end
  end

  // tkeep of a last beat, ready a cycle after the start, before any row is captured
  always_ff @(posedge clk) begin
    if (rst) begin
      keep_last_q <= '0;
    end else begin
      for (int b = 0; b < 32; b++) begin
        keep_last_q[b] <= (replay_desc_q.length[4:0] == 5'd0) | (5'(b) < replay_desc_q.length[4:0]);
      end
    end
  end

  // SRAMs: 0 and 1 hold the even beat of a row, 2 and 3 the odd beat
  logic [7:0] sram_addr;
  logic low_ce;
  logic high_ce;
  logic [511:0] sram_rdata;

  // Writes take the port whenever a beat's high half arrives, at most every other cycle, and a
  // replay read waits a cycle behind one. Reads are at most every other cycle too, so after one
  // such wait they fall between the writes and each direction keeps its full rate.
  assign grant_read = read_want & !beat_valid_q;
  assign sram_addr = beat_valid_q ? {segment, beat[2:1]} : {read_q.seg, read_q.row[1:0]};
  assign low_ce = (accept & !beat[0]) | grant_read;
  assign high_ce = (accept & beat[0]) | grant_read;

  odp_sram_256x128 u_sram_0 (
    .clk   (clk),
    .ce    (low_ce),
    .we    (accept),
    .addr  (sram_addr),
    .wdata (low_q),
    .rdata (sram_rdata[127:0])
  );

  odp_sram_256x128 u_sram_1 (
    .clk   (clk),
    .ce    (low_ce),
    .we    (accept),
    .addr  (sram_addr),
    .wdata (pk_half_data),
    .rdata (sram_rdata[255:128])
  );

  odp_sram_256x128 u_sram_2 (
    .clk   (clk),
    .ce    (high_ce),
    .we    (accept),
    .addr  (sram_addr),
    .wdata (low_q),
    .rdata (sram_rdata[383:256])
  );

  odp_sram_256x128 u_sram_3 (
    .clk   (clk),
    .ce    (high_ce),
    .we    (accept),
    .addr  (sram_addr),
    .wdata (pk_half_data),
    .rdata (sram_rdata[511:384])
  );

  // output beat and the held odd beat of its row; rows past the received payload are captured
  // without a read and carry whatever the SRAMs last returned (the specification leaves them undefined)
  logic out_load;
  logic from_sram;
  logic out_clk;
  logic held_clk;
  logic [255:0] out_q;
  logic [255:0] held_q;

  assign out_load = capture | (transfer & held_valid_q);
  // with a held beat waiting no row can be captured, so the source follows from flops alone
  assign from_sram = in_flight_q & !held_valid_q;

  odp_icg u_out_gate (
    .clk     (clk),
    .en      (rst | out_load),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  odp_icg u_held_gate (
    .clk     (clk),
    .en      (rst | capture),
    .test_en (test_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_q <= '0;
    end else begin
      out_q <= from_sram ? sram_rdata[255:0] : held_q;
    end
  end

  always_ff @(posedge held_clk) begin
    if (rst) begin
      held_q <= '0;
    end else begin
      held_q <= sram_rdata[511:256];
    end
  end

  // The output registers load on a capture or a transfer. With a row in flight and no held beat
  // every load is a capture, otherwise none is, so their source follows from flops.
  logic out_step;
  logic cap_last;
  logic cap_next_last;
  logic keep_clk;
  logic [31:0] keep_q;

  assign out_step = capture | transfer;
  assign cap_last = {read_back_q.row, 1'b0} == {1'b0, replay_last_q};
  assign cap_next_last = {read_back_q.row, 1'b1} == {1'b0, replay_last_q};

  odp_icg u_keep_gate (
    .clk     (clk),
    .en      (rst | out_step),
    .test_en (test_en),
    .gclk    (keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    if (rst) begin
      keep_q <= '0;
    end else if (from_sram) begin
      keep_q <= cap_last ? keep_last_q : '1;
    end else begin
      keep_q <= next_last_q ? keep_last_q : '1;
    end
  end

  // the row being read back sits at read_back_q while its data is in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      held_valid_q <= 1'b0;
      out_beat_q <= '0;
      out_last_q <= 1'b0;
      next_last_q <= 1'b0;
      finished_q <= 1'b0;
      replayed_q <= 1'b0;
    end else begin
      finished_q <= port_done;
      // the replay counter's pulse, a cycle after finished, so that it leaves from its own flop
      replayed_q <= finished_q;
      if (out_step) begin
        if (from_sram) begin
          out_valid_q <= 1'b1;
          held_valid_q <= {read_back_q.row, 1'b1} <= {1'b0, replay_last_q};
          out_beat_q <= {read_back_q.row[5:0], 1'b0};
          out_last_q <= cap_last;
          next_last_q <= cap_next_last;
        end else begin
          out_valid_q <= held_valid_q;
          held_valid_q <= 1'b0;
          out_beat_q <= out_beat_q + 7'd1;
          out_last_q <= next_last_q;
          next_last_q <= out_beat_q + 7'd2 == replay_last_q;
        end
      end
    end
  end

  // replay skid register
  // A beat that moved on while rp_tready was low waits here, and the port shows it ahead of the
  // output registers. The register loads in every cycle in which it is empty, so its gate enable
  // comes from its own valid flop. The replay ends, and its ticket and descriptor may change, only
  // when the last beat has left at the port.
  logic skid_clk;
  logic skid_last_q;
  logic [255:0] skid_data_q;
  logic [31:0] skid_keep_q;

  odp_icg u_skid_gate (
    .clk     (clk),
    .en      (rst | !skid_valid_q),
    .test_en (test_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (rst) begin
      skid_data_q <= '0;
      skid_keep_q <= '0;
      skid_last_q <= 1'b0;
    end else begin
      skid_data_q <= out_q;
      skid_keep_q <= keep_q;
      skid_last_q <= out_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= !rp_tready & (skid_valid_q | transfer);
    end
  end

  assign rp_tvalid = run & (out_valid_q | skid_valid_q);
  assign rp_tdata = skid_valid_q ? skid_data_q : out_q;
  assign rp_tkeep = skid_valid_q ? skid_keep_q : keep_q;
  assign rp_tlast = skid_valid_q ? skid_last_q : out_last_q;
  assign port_done = rp_tvalid & rp_tready & rp_tlast;
  assign rp_tid = replay_ticket_q;
  assign rp_tuser = replay_desc_q;
  assign replay_idle = !replay_active_q;
  assign finished = finished_q;
  assign replayed = replayed_q;

  // Segment map and chains. The lowest free segment of the map is registered each cycle. Beats
  // are at least two cycles apart, so the register has dropped a taken segment before the next
  // allocation can come.
  logic [6:0] first_free_q;
  logic [6:0] reserve;
  logic complete_q2;
  logic [3:0] reserved_q;
  logic [3:0] used_q;
  logic [3:0] unused;

  assign next_free_valid = first_free_q[6];
  assign next_free = first_free_q[5:0];
  // ceil(length / 256) for a length of 1 to 4096
  assign reserve = open_valid ? {2'd0, open_length[12:8]} + 7'(open_length[7:0] != 8'd0) : 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map_q <= '1;
      first_free_q <= '0;
      available_q <= 8'd64;
      complete_q2 <= 1'b0;
      reserved_q <= '0;
      used_q <= '0;
    end else begin
      // Segments that a ticket reserved and its payload did not use go back a cycle after the
      // payload ends, which only delays them.
      complete_q2 <= complete;
      reserved_q <= ticket_last_beat[6:3];
      used_q <= beat[6:3];
      first_free_q <= first_set(free_map_q);
      if (allocate) begin
        free_map_q[next_free] <= 1'b0;
      end
      if (free_pending_q) begin
        free_map_q[free_seg_q] <= 1'b1;
      end
      available_q <= available_q - {1'b0, reserve} + {4'd0, unused} + 8'(free_pending_q);
    end
  end

  // The link from a ticket's tail segment to its new one is written a cycle after the
  // allocation. The replay follows it only after the payload is complete and marked.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid_q <= 1'b0;
      link_from_q <= '0;
      link_to_q <= '0;
    end else begin
      link_valid_q <= allocate & (beat != 8'd0);
      link_from_q <= tail_segment;
      link_to_q <= next_free;
    end
  end

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_next
    always_ff @(posedge clk) begin
      if (rst) begin
        next_ptr_q[s] <= '0;
      end else if (link_valid_q & (link_from_q == 6'(s))) begin
        next_ptr_q[s] <= link_to_q;
      end
    end
  end

  // free minus reserved segments, negative only if a ticket was opened without room
  assign unused = complete_q2 ? reserved_q - used_q : 4'd0;
  assign seg_free = available_q[7] ? 7'd0 : available_q[6:0];

endmodule

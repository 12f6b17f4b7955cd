// On-demand-paging receive page tracker. Four placement pipes look up a cached
// page-present bitmap held in NUM_BANKS SRAM banks; misses, faults, parking and
// replay are handled at the east end, and registers sit on the AHB clock.
module odp_tracker
  import odp_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // placement pipes (west)
  input  logic         pl0_valid,
  output logic         pl0_ready,
  input  logic [95:0]  pl0_desc,
  input  logic         pl1_valid,
  output logic         pl1_ready,
  input  logic [95:0]  pl1_desc,
  input  logic         pl2_valid,
  output logic         pl2_ready,
  input  logic [95:0]  pl2_desc,
  input  logic         pl3_valid,
  output logic         pl3_ready,
  input  logic [95:0]  pl3_desc,

  // parked payload (west)
  input  logic         pk_tvalid,
  output logic         pk_tready,
  input  logic [255:0] pk_tdata,
  input  logic [31:0]  pk_tkeep,
  input  logic         pk_tlast,
  input  logic [3:0]   pk_tid,

  // verdicts (east)
  output logic         vd0_valid,
  input  logic         vd0_ready,
  output logic [15:0]  vd0_verdict,
  output logic         vd1_valid,
  input  logic         vd1_ready,
  output logic [15:0]  vd1_verdict,
  output logic         vd2_valid,
  input  logic         vd2_ready,
  output logic [15:0]  vd2_verdict,
  output logic         vd3_valid,
  input  logic         vd3_ready,
  output logic [15:0]  vd3_verdict,

  // replay (east)
  output logic         rp_tvalid,
  input  logic         rp_tready,
  output logic [255:0] rp_tdata,
  output logic [31:0]  rp_tkeep,
  output logic         rp_tlast,
  output logic [3:0]   rp_tid,
  output logic [95:0]  rp_tuser,

  // host port, page requests, dirty log (east)
  input  logic         hp_valid,
  output logic         hp_ready,
  input  logic [127:0] hp_data,
  output logic         pr_valid,
  input  logic         pr_ready,
  output logic [63:0]  pr_data,
  output logic         dl_valid,
  input  logic         dl_ready,
  output logic [63:0]  dl_data,

  // AHB-Lite (north, west end)
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  // scan (north, west end); chains are stitched in the flow
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);

  // resets
  logic rst;
  logic rst_next;
  logic hrst;

  odp_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst),
    .rst_next  (rst_next)
  );

  odp_reset_sync u_ahb_reset (
    .clk       (hclk),
    .rst_n     (hresetn),
    .scan_mode (scan_mode),
    .rst       (hrst),
    .rst_next  ()
  );

  // Local copies of the reset's last stage, one for each pipe, each bank, the miss unit, the park
  // unit and the dirty log. They load in step with rst, so every unit leaves reset in the same
  // cycle, and each drives the resets and clock gate enables of its own unit only. Scan takes the
  // pin through rst.
  localparam int RESET_MISS = 4 + NUM_BANKS;
  localparam int RESET_PARK = RESET_MISS + 1;
  localparam int RESET_DIRTY = RESET_PARK + 1;
  localparam int RESET_COPIES = RESET_DIRTY + 1;

  logic [RESET_COPIES-1:0] unit_rst;

  for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : g_reset_copy
    logic copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      copy_q <= rst_next;
    end

    assign unit_rst[copy] = scan_mode ? rst : copy_q;
  end

  // scan outputs are reconnected when the chains are stitched
  assign scan_out = '0;

  // port bundles
  logic        pl_valid [4];
  logic        pl_ready [4];
  logic [95:0] pl_desc [4];
  logic        vd_valid [4];
  logic        vd_ready [4];
  logic [15:0] vd_verdict [4];
  logic        pipe_vd_valid [4];
  logic        pipe_vd_ready [4];
  logic [15:0] pipe_vd_verdict [4];

  assign pl_valid[0] = pl0_valid;
  assign pl_valid[1] = pl1_valid;
  assign pl_valid[2] = pl2_valid;
  assign pl_valid[3] = pl3_valid;
  assign pl_desc[0] = pl0_desc;
  assign pl_desc[1] = pl1_desc;
  assign pl_desc[2] = pl2_desc;
  assign pl_desc[3] = pl3_desc;
  assign pl0_ready = pl_ready[0];
  assign pl1_ready = pl_ready[1];
  assign pl2_ready = pl_ready[2];
  assign pl3_ready = pl_ready[3];

  assign vd_ready[0] = vd0_ready;
  assign vd_ready[1] = vd1_ready;
  assign vd_ready[2] = vd2_ready;
  assign vd_ready[3] = vd3_ready;
  assign vd0_valid = vd_valid[0];
  assign vd1_valid = vd_valid[1];
  assign vd2_valid = vd_valid[2];
  assign vd3_valid = vd_valid[3];
  assign vd0_verdict = vd_verdict[0];
  assign vd1_verdict = vd_verdict[1];
  assign vd2_verdict = vd_verdict[2];
  assign vd3_verdict = vd_verdict[3];

  // configuration and status
  logic [9:0]  prio [8];
  logic [31:0] ctrl;
  logic [31:0] counters_ahb [5];
  logic        counters_valid;
  logic [9:0]  levels [8];
  logic [31:0] ctrl_core;
  logic        cfg_loaded;
  logic [3:0]  placement_accepted;
  logic        miss_allocated;
  logic        fault_decided;
  logic        nak_sent;
  logic        replayed;

  // core init and port enables
  // Each edge has its own enable flop, loaded from the reset synchronizer one
  // stage ahead, so ports close in the cycle in which the flops see rst and no
  // transfer lands on the edge that resets the logic behind it. Being flops
  // near their ports, the enables reach the pins within the port budgets.
  logic [NUM_BANKS-1:0] bank_init_done;
  logic initialised;
  logic run_west;
  logic run_east;

  assign initialised = cfg_loaded & (&bank_init_done);

  (* keep *)
  always_ff @(posedge clk) begin
    run_west <= ~rst & ~rst_next & initialised;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    run_east <= ~rst & ~rst_next & initialised;
  end

  // pipes
  odp_lookup_t  pipe_lookup [4];
  odp_bankrsp_t pipe_rsp [NUM_BANKS];
  logic [NUM_BANKS-1:0] pipe_credit [4];
  odp_answer_t  pipe_answer;
  logic [63:0]  pipe_held;
  odp_fault_t   pipe_fault [4];
  logic [3:0]   pipe_fault_ready;

  for (genvar pipe = 0; pipe < 4; pipe++) begin : g_pipe
    odp_pipe #(
      .PIPE_ID   (pipe),
      .BANK_BITS (BANK_BITS),
      .NUM_BANKS (NUM_BANKS)
    ) u_pipe (
      .clk         (clk),
      .rst         (unit_rst[pipe]),
      .run         (run_west),
      .test_en     (scan_en),
      .pl_valid    (pl_valid[pipe]),
      .pl_desc     (pl_desc[pipe]),
      .pl_ready    (pl_ready[pipe]),
      .vd_valid    (pipe_vd_valid[pipe]),
      .vd_verdict  (pipe_vd_verdict[pipe]),
      .vd_ready    (pipe_vd_ready[pipe]),
      .lookup      (pipe_lookup[pipe]),
      .rsp         (pipe_rsp),
      .credit      (pipe_credit[pipe]),
      .answer      (pipe_answer),
      .held        (pipe_held),
      .fault       (pipe_fault[pipe]),
      .fault_ready (pipe_fault_ready[pipe]),
      .tail        (),
      .head        (),
      .accepted    (placement_accepted[pipe])
    );

    // Verdicts run the length of the block to the east edge: one slice
    // beside the pipe and one at the pins, with a cycle of wire between.
    logic        carry_valid;
    logic        carry_ready;
    logic [15:0] carry_verdict;

    odp_slice #(
      .WIDTH (16)
    ) u_verdict_west (
      .clk       (clk),
      .rst       (rst),
      .rst_next  (rst_next),
      .enable    (initialised),
      .in_valid  (pipe_vd_valid[pipe]),
      .in_data   (pipe_vd_verdict[pipe]),
      .in_ready  (pipe_vd_ready[pipe]),
      .out_valid (carry_valid),
      .out_data  (carry_verdict),
      .out_ready (carry_ready),
      .empty     ()
    );

    odp_slice #(
      .WIDTH (16)
    ) u_verdict_east (
      .clk       (clk),
      .rst       (rst),
      .rst_next  (rst_next),
      .enable    (initialised),
      .in_valid  (carry_valid),
      .in_data   (carry_verdict),
      .in_ready  (carry_ready),
      .out_valid (vd_valid[pipe]),
      .out_data  (vd_verdict[pipe]),
      .out_ready (vd_ready[pipe]),
      .empty     ()
    );
  end

  // request crossbar
  odp_hostop_t hostop;
  logic [NUM_BANKS-1:0] miss_credit;
  odp_lookup_t bank_lookup [NUM_BANKS][4];
  odp_hostop_t bank_hostop [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_miss_credit;

  odp_req_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_req_xbar (
    .clk              (clk),
    .rst              (rst),
    .pipe_lookup      (pipe_lookup),
    .bank_lookup      (bank_lookup),
    .hostop           (hostop),
    .bank_hostop      (bank_hostop),
    .miss_credit      (miss_credit),
    .bank_miss_credit (bank_miss_credit)
  );

  // banks, chained west to east for notices and dirty records
  odp_bankrsp_t bank_rsp [NUM_BANKS];
  logic [3:0]   bank_slot_free [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_host_free;
  odp_note_t  note_chain [NUM_BANKS+1];
  logic       note_chain_valid [NUM_BANKS+1];
  logic       note_chain_ready [NUM_BANKS+1];
  odp_dirty_t dirty_chain [NUM_BANKS+1];
  logic       dirty_chain_valid [NUM_BANKS+1];
  logic       dirty_chain_ready [NUM_BANKS+1];
  logic [3:0] fence_west [NUM_BANKS+1];

  assign note_chain[0] = '0;
  assign note_chain_valid[0] = 1'b0;
  assign dirty_chain[0] = '0;
  assign dirty_chain_valid[0] = 1'b0;
  assign fence_west[NUM_BANKS] = '0;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    odp_bank #(
      .BANK_ID   (bank),
      .BANK_BITS (BANK_BITS)
    ) u_bank (
      .clk             (clk),
      .rst             (unit_rst[4 + bank]),
      .test_en         (scan_en),
      .init_done       (bank_init_done[bank]),
      .lookup          (bank_lookup[bank]),
      .hostop          (bank_hostop[bank]),
      .host_free       (bank_host_free[bank]),
      .miss_credit     (bank_miss_credit[bank]),
      .levels          (levels[bank]),
      .rsp             (bank_rsp[bank]),
      .slot_free       (bank_slot_free[bank]),
      .note_in         (note_chain[bank]),
      .note_in_valid   (note_chain_valid[bank]),
      .note_in_ready   (note_chain_ready[bank]),
      .note_out        (note_chain[bank+1]),
      .note_out_valid  (note_chain_valid[bank+1]),
      .note_out_ready  (note_chain_ready[bank+1]),
      .dirty_in        (dirty_chain[bank]),
      .dirty_in_valid  (dirty_chain_valid[bank]),
      .dirty_in_ready  (dirty_chain_ready[bank]),
      .dirty_out       (dirty_chain[bank+1]),
      .dirty_out_valid (dirty_chain_valid[bank+1]),
      .dirty_out_ready (dirty_chain_ready[bank+1]),
      .fence_from_east (fence_west[bank+1]),
      .fence_to_west   (fence_west[bank])
    );
  end

  // the dirty log reports each invalidation's fence marker once it is at the head
  logic [3:0] fence_done;

  // response crossbar
  odp_answer_t answer;
  logic [63:0] held;
  odp_fault_t  fault;
  logic [3:0]  tail [4];
  logic [3:0]  head [4];
  logic [NUM_BANKS-1:0] host_free;

  // placements taken and verdicts given at the ports, counted for the invalidation
  // completion: a placement counts from its transfer on plN_ and until its verdict has
  // left on vdN_, including the time it waits in the verdict slice
  logic [3:0] port_tail [4];
  logic [3:0] port_head [4];

  // Each transfer is registered beside its pins and counted a cycle later, because
  // plN_valid and vdN_ready arrive late and the counters sit near the crossbar.
  for (genvar pipe = 0; pipe < 4; pipe++) begin : g_port_count
    logic placement_taken;
    logic verdict_given;

    always_ff @(posedge clk) begin
      if (rst) begin
        placement_taken <= 1'b0;
        verdict_given <= 1'b0;
      end else begin
        placement_taken <= pl_valid[pipe] & pl_ready[pipe];
        verdict_given <= vd_valid[pipe] & vd_ready[pipe];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        port_tail[pipe] <= '0;
        port_head[pipe] <= '0;
      end else begin
        port_tail[pipe] <= port_tail[pipe] + 4'(placement_taken);
        port_head[pipe] <= port_head[pipe] + 4'(verdict_given);
      end
    end
  end

  odp_rsp_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_rsp_xbar (
    .clk              (clk),
    .rst              (rst),
    .bank_rsp         (bank_rsp),
    .bank_slot_free   (bank_slot_free),
    .pipe_rsp         (pipe_rsp),
    .pipe_credit      (pipe_credit),
    .answer           (answer),
    .held             (held),
    .pipe_answer      (pipe_answer),
    .pipe_held        (pipe_held),
    .pipe_fault       (pipe_fault),
    .pipe_fault_ready (pipe_fault_ready),
    .fault            (fault),
    .pipe_tail        (port_tail),
    .pipe_head        (port_head),
    .tail             (tail),
    .head             (head),
    .bank_host_free   (bank_host_free),
    .host_free        (host_free)
  );

  // miss and fault unit
  logic        tk_free;
  logic [3:0]  tk_next;
  logic [6:0]  seg_free;
  logic [15:0] busy;
  logic [63:0] park_held;
  logic        open_valid;
  logic [3:0]  open_ticket;
  logic [95:0] open_desc;
  logic [1:0]  open_absent;
  logic        query_valid;
  logic [95:0] query_desc;
  logic        query_overlap;
  logic        event_valid;
  logic        event_inval;
  logic [39:0] event_key;
  logic [15:0] event_mask;
  logic [15:0] event_covered;
  logic        mark_valid;
  logic [39:0] mark_key;
  logic [15:0] mark_mask;
  logic        mark_ready;

  // host port and request port, each through a slice at the east pins
  logic         host_valid;
  logic         host_ready;
  logic [127:0] host_data;
  logic         request_valid;
  logic         request_ready;
  logic [63:0]  request_data;

  odp_slice #(
    .WIDTH (128)
  ) u_host_slice (
    .clk       (clk),
    .rst       (rst),
    .rst_next  (rst_next),
    .enable    (initialised),
    .in_valid  (hp_valid),
    .in_data   (hp_data),
    .in_ready  (hp_ready),
    .out_valid (host_valid),
    .out_data  (host_data),
    .out_ready (host_ready),
    .empty     ()
  );

  odp_slice #(
    .WIDTH (64)
  ) u_request_slice (
    .clk       (clk),
    .rst       (rst),
    .rst_next  (rst_next),
    .enable    (initialised),
    .in_valid  (request_valid),
    .in_data   (request_data),
    .in_ready  (request_ready),
    .out_valid (pr_valid),
    .out_data  (pr_data),
    .out_ready (pr_ready),
    .empty     ()
  );

  odp_miss #(
    .NUM_BANKS (NUM_BANKS),
    .BANK_BITS (BANK_BITS)
  ) u_miss (
    .clk            (clk),
    .rst            (unit_rst[RESET_MISS]),
    .run            (run_east),
    .test_en        (scan_en),
    .hp_valid       (host_valid),
    .hp_data        (host_data),
    .hp_ready       (host_ready),
    .pr_valid       (request_valid),
    .pr_data        (request_data),
    .pr_ready       (request_ready),
    .hostop         (hostop),
    .host_free      (host_free),
    .miss_credit    (miss_credit),
    .note           (note_chain[NUM_BANKS]),
    .note_valid     (note_chain_valid[NUM_BANKS]),
    .note_ready     (note_chain_ready[NUM_BANKS]),
    .fence_done     (fence_done),
    .answer         (answer),
    .held           (held),
    .fault          (fault),
    .tail           (tail),
    .head           (head),
    .tk_free        (tk_free),
    .tk_next        (tk_next),
    .seg_free       (seg_free),
    .busy           (busy),
    .park_held      (park_held),
    .open_valid     (open_valid),
    .open_ticket    (open_ticket),
    .open_desc      (open_desc),
    .open_absent    (open_absent),
    .query_valid    (query_valid),
    .query_desc     (query_desc),
    .query_overlap  (query_overlap),
    .event_valid    (event_valid),
    .event_inval    (event_inval),
    .event_key      (event_key),
    .event_mask     (event_mask),
    .event_covered  (event_covered),
    .mark_valid     (mark_valid),
    .mark_key       (mark_key),
    .mark_mask      (mark_mask),
    .mark_ready     (mark_ready),
    .miss_allocated (miss_allocated),
    .fault_decided  (fault_decided),
    .nak_sent       (nak_sent)
  );

  // parked-packet store
  // parked payload: a beat every other cycle at the west edge, carried east in 128-bit halves
  logic         park_half_valid;
  logic         park_half_last;
  logic [3:0]   park_half_tid;
  logic [127:0] park_half_data;

  odp_park_intake u_park_intake (
    .clk        (clk),
    .rst        (rst),
    .rst_next   (rst_next),
    .enable     (initialised),
    .pk_tvalid  (pk_tvalid),
    .pk_tready  (pk_tready),
    .pk_tdata   (pk_tdata),
    .pk_tkeep   (pk_tkeep),
    .pk_tlast   (pk_tlast),
    .pk_tid     (pk_tid),
    .half_valid (park_half_valid),
    .half_last  (park_half_last),
    .half_tid   (park_half_tid),
    .half_data  (park_half_data)
  );

  odp_park u_park (
    .clk           (clk),
    .rst           (unit_rst[RESET_PARK]),
    .run           (run_east),
    .test_en       (scan_en),
    .pk_half_valid (park_half_valid),
    .pk_half_last  (park_half_last),
    .pk_half_tid   (park_half_tid),
    .pk_half_data  (park_half_data),
    .rp_tvalid     (rp_tvalid),
    .rp_tready     (rp_tready),
    .rp_tdata      (rp_tdata),
    .rp_tkeep      (rp_tkeep),
    .rp_tlast      (rp_tlast),
    .rp_tid        (rp_tid),
    .rp_tuser      (rp_tuser),
    .tk_free       (tk_free),
    .tk_next       (tk_next),
    .seg_free      (seg_free),
    .busy          (busy),
    .held          (park_held),
    .open_valid    (open_valid),
    .open_ticket   (open_ticket),
    .open_desc     (open_desc),
    .open_absent   (open_absent),
    .query_valid   (query_valid),
    .query_desc    (query_desc),
    .query_overlap (query_overlap),
    .event_valid   (event_valid),
    .event_inval   (event_inval),
    .event_key     (event_key),
    .event_mask    (event_mask),
    .event_covered (event_covered),
    .mark_valid    (mark_valid),
    .mark_key      (mark_key),
    .mark_mask     (mark_mask),
    .mark_ready    (mark_ready),
    .replayed      (replayed)
  );

  // dirty log
  odp_dirty_log u_dirty_log (
    .clk         (clk),
    .rst         (unit_rst[RESET_DIRTY]),
    .rst_next    (rst_next),
    .enable      (initialised),
    .dirty       (dirty_chain[NUM_BANKS]),
    .dirty_valid (dirty_chain_valid[NUM_BANKS]),
    .dirty_ready (dirty_chain_ready[NUM_BANKS]),
    .dl_valid    (dl_valid),
    .dl_data     (dl_data),
    .dl_ready    (dl_ready),
    .fence_done  (fence_done)
  );

  // registers and crossings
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

endmodule

// Four-state reset check: no control output of odp_tracker is X or Z after reset (Icarus)
`timescale 1ns/1ps

module odp_tracker_fourstate_tb;

  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 20;
  localparam int WATCH_CYCLES = 600;

  // clocks, with the AHB clock out of phase with the core clock
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #2.0 hclk = ~hclk;
  end

  // Handshake and bus control inputs are held idle. Payloads, descriptors, the
  // AHB address phase fields behind hsel low and the scan data stay X, as a real
  // driver may leave them while its valid is low.
  logic         pl0_valid = 1'b0;
  logic         pl1_valid = 1'b0;
  logic         pl2_valid = 1'b0;
  logic         pl3_valid = 1'b0;
  logic [95:0]  pl0_desc;
  logic [95:0]  pl1_desc;
  logic [95:0]  pl2_desc;
  logic [95:0]  pl3_desc;
  logic         pk_tvalid = 1'b0;
  logic [255:0] pk_tdata;
  logic [31:0]  pk_tkeep;
  logic         pk_tlast;
  logic [3:0]   pk_tid;
  logic         vd0_ready = 1'b0;
  logic         vd1_ready = 1'b0;
  logic         vd2_ready = 1'b0;
  logic         vd3_ready = 1'b0;
  logic         rp_tready = 1'b0;
  logic         hp_valid = 1'b0;
  logic [127:0] hp_data;
  logic         pr_ready = 1'b0;
  logic         dl_ready = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in;

  wire          pl0_ready;
  wire          pl1_ready;
  wire          pl2_ready;
  wire          pl3_ready;
  wire          pk_tready;
  wire          vd0_valid;
  wire          vd1_valid;
  wire          vd2_valid;
  wire          vd3_valid;
  wire [15:0]   vd0_verdict;
  wire [15:0]   vd1_verdict;
  wire [15:0]   vd2_verdict;
  wire [15:0]   vd3_verdict;
  wire          rp_tvalid;
  wire [255:0]  rp_tdata;
  wire [31:0]   rp_tkeep;
  wire          rp_tlast;
  wire [3:0]    rp_tid;
  wire [95:0]   rp_tuser;
  wire          hp_ready;
  wire          pr_valid;
  wire [63:0]   pr_data;
  wire          dl_valid;
  wire [63:0]   dl_data;
  wire [31:0]   hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;
  wire [7:0]    scan_out;

  odp_tracker dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .pl0_valid   (pl0_valid),
    .pl0_ready   (pl0_ready),
    .pl0_desc    (pl0_desc),
    .pl1_valid   (pl1_valid),
    .pl1_ready   (pl1_ready),
    .pl1_desc    (pl1_desc),
    .pl2_valid   (pl2_valid),
    .pl2_ready   (pl2_ready),
    .pl2_desc    (pl2_desc),
    .pl3_valid   (pl3_valid),
    .pl3_ready   (pl3_ready),
    .pl3_desc    (pl3_desc),
    .pk_tvalid   (pk_tvalid),
    .pk_tready   (pk_tready),
    .pk_tdata    (pk_tdata),
    .pk_tkeep    (pk_tkeep),
    .pk_tlast    (pk_tlast),
    .pk_tid      (pk_tid),
    .vd0_valid   (vd0_valid),
    .vd0_ready   (vd0_ready),
    .vd0_verdict (vd0_verdict),
    .vd1_valid   (vd1_valid),
    .vd1_ready   (vd1_ready),
    .vd1_verdict (vd1_verdict),
    .vd2_valid   (vd2_valid),
    .vd2_ready   (vd2_ready),
    .vd2_verdict (vd2_verdict),
    .vd3_valid   (vd3_valid),
    .vd3_ready   (vd3_ready),
    .vd3_verdict (vd3_verdict),
    .rp_tvalid   (rp_tvalid),
    .rp_tready   (rp_tready),
    .rp_tdata    (rp_tdata),
    .rp_tkeep    (rp_tkeep),
    .rp_tlast    (rp_tlast),
    .rp_tid      (rp_tid),
    .rp_tuser    (rp_tuser),
    .hp_valid    (hp_valid),
    .hp_ready    (hp_ready),
    .hp_data     (hp_data),
    .pr_valid    (pr_valid),
    .pr_ready    (pr_ready),
    .pr_data     (pr_data),
    .dl_valid    (dl_valid),
    .dl_ready    (dl_ready),
    .dl_data     (dl_data),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // control outputs under watch
  localparam int WATCHED = 18;

  string watched_name [WATCHED] = '{
    "pl0_ready", "pl1_ready", "pl2_ready", "pl3_ready", "pk_tready",
    "vd0_valid", "vd1_valid", "vd2_valid", "vd3_valid",
    "rp_tvalid", "rp_tlast", "hp_ready", "pr_valid", "dl_valid",
    "hreadyout", "hresp", "irq", "scan_out"
  };

  logic watched_unknown [WATCHED];

  // A reduction XOR is X when any bit is X or Z.
  always_comb begin
    watched_unknown[0] = (^pl0_ready) === 1'bx;
    watched_unknown[1] = (^pl1_ready) === 1'bx;
    watched_unknown[2] = (^pl2_ready) === 1'bx;
    watched_unknown[3] = (^pl3_ready) === 1'bx;
    watched_unknown[4] = (^pk_tready) === 1'bx;
    watched_unknown[5] = (^vd0_valid) === 1'bx;
    watched_unknown[6] = (^vd1_valid) === 1'bx;
    watched_unknown[7] = (^vd2_valid) === 1'bx;
    watched_unknown[8] = (^vd3_valid) === 1'bx;
    watched_unknown[9] = (^rp_tvalid) === 1'bx;
    watched_unknown[10] = (^rp_tlast) === 1'bx;
    watched_unknown[11] = (^hp_ready) === 1'bx;
    watched_unknown[12] = (^pr_valid) === 1'bx;
    watched_unknown[13] = (^dl_valid) === 1'bx;
    watched_unknown[14] = (^hreadyout) === 1'bx;
    watched_unknown[15] = (^hresp) === 1'bx;
    watched_unknown[16] = (^irq) === 1'bx;
    watched_unknown[17] = (^scan_out) === 1'bx;
  end

  // sampling
  // Outputs are sampled just before each core edge and each AHB edge, where
  // they have settled from the previous edge.
  int failures = 0;
  int first_fail_cycle [WATCHED];
  int fail_count [WATCHED];
  bit watching = 1'b0;
  int cycle = 0;

  task automatic sample(input string clock_name);
    for (int index = 0; index < WATCHED; index++) begin
      if (watched_unknown[index]) begin
        if (fail_count[index] == 0) begin
          first_fail_cycle[index] = cycle;
          $display("FOURSTATE unknown %s at %0t ps before a rising %s clock edge, core cycle %0d after release",
                   watched_name[index], $time, clock_name, cycle);
        end
        fail_count[index]++;
        failures++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (watching) begin
      cycle++;
    end
  end

  always @(negedge clk) begin
    #0.45;
    if (watching) begin
      sample("core");
    end
  end

  always @(negedge hclk) begin
    #1.95;
    if (watching) begin
      sample("AHB");
    end
  end

  // sequence
  initial begin
    for (int index = 0; index < WATCHED; index++) begin
      fail_count[index] = 0;
      $display("FOURSTATE watch %s", watched_name[index]);
    end

    repeat (RESET_CYCLES) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #0.2;
    rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);
    watching = 1'b0;

    $display("FOURSTATE ready at the end: pl %b%b%b%b pk %b hp %b hreadyout %b",
             pl0_ready, pl1_ready, pl2_ready, pl3_ready, pk_tready, hp_ready, hreadyout);
    if (failures != 0) begin
      for (int index = 0; index < WATCHED; index++) begin
        if (fail_count[index] != 0) begin
          $display("FOURSTATE %s unknown in %0d samples from core cycle %0d",
                   watched_name[index], fail_count[index], first_fail_cycle[index]);
        end
      end
      $display("FOURSTATE FAIL: %0d unknown samples of control outputs in %0d core cycles after reset",
               failures, WATCH_CYCLES);
      $fatal(1);
    end
    $display("FOURSTATE PASS: %0d control outputs known in every sample of %0d core cycles after reset",
             WATCHED, WATCH_CYCLES);
    $finish;
  end

endmodule

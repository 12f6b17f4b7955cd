// Crossings between ahb_clk and core_clk, and the core's event counters
//
// The register values go to the core as an endless sweep of nine words (ARB_PRIO 0 to 7, then the
// low CTRL bits) through one four-phase handshake, and the five counters come back as snapshots
// through a second one. Each handshake holds its word in a register from the rise of its request
// until the acknowledge is back, and the receiver loads it with an enable taken from its
// synchronized request. A side in reset holds its request or acknowledge low, and the other side
// returns to idle when it sees that, so either reset alone lets both handshakes start again.
module odp_cdc (
  input  logic        hclk,
  input  logic        hrst,
  input  logic [9:0]  prio [8],
  // Only the low ten CTRL bits fit a configuration word, and the upper ones are reserved.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ctrl,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] counters_ahb [5],
  output logic        counters_valid,
  input  logic        clk,
  input  logic        rst,
  output logic [9:0]  levels [8],
  output logic [31:0] ctrl_core,
  output logic        cfg_loaded,
  input  logic [3:0]  placement_accepted,
  input  logic        miss_allocated,
  input  logic        fault_decided,
  input  logic        nak_sent,
  input  logic        replayed
);

  localparam logic [3:0] CTRL_INDEX = 4'd8;
  localparam logic [9:0] PRIO_RESET = 10'h255;

  // configuration words, ahb_clk side

  logic [3:0] config_index;
  logic [9:0] config_next;
  logic       config_request;
  logic [3:0] config_word_index;
  logic [9:0] config_word_data;
  logic       config_ack_ahb;

  assign config_next = (config_index == CTRL_INDEX) ? ctrl[9:0] : prio[config_index[2:0]];

  always_ff @(posedge hclk) begin
    if (hrst) begin
      config_request <= 1'b0;
      config_index <= '0;
    end else if (!config_request && !config_ack_ahb) begin
      config_request <= 1'b1;
    end else if (config_request && config_ack_ahb) begin
      config_request <= 1'b0;
      config_index <= (config_index == CTRL_INDEX) ? '0 : config_index + 4'd1;
    end
  end

  // The word is loaded on the edge that raises the request, and the core loads it two core edges
  // after its synchronizer first sees the request. A reset clears the word only one edge after it
  // drops the request, because a core that leaves its own reset may still take the word on the
  // old request. Index 15 names no word.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      if (!config_request) begin
        config_word_index <= '1;
        config_word_data <= '0;
      end
    end else if (!config_request && !config_ack_ahb) begin
      config_word_index <= config_index;
      config_word_data <= config_next;
    end
  end

  // configuration words, core_clk side

  logic       config_request_core;
  logic       config_ack;
  logic       config_take;
  logic       config_apply;
  logic [3:0] config_capture_index;
  logic [9:0] config_capture_data;
  logic [8:0] config_seen;
  logic [9:0] ctrl_level;

  odp_sync u_config_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_core)
  );

  assign config_take = config_request_core & ~config_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_request_core;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_apply <= 1'b0;
      config_capture_index <= '0;
      config_capture_data <= '0;
    end else begin
      config_apply <= config_take;
      if (config_take) begin
        config_capture_index <= config_word_index;
        config_capture_data <= config_word_data;
      end
    end
  end

  // apply the word
  for (genvar bank = 0; bank < 8; bank++) begin : g_level
    always_ff @(posedge clk) begin
      if (rst) begin
        levels[bank] <= PRIO_RESET;
      end else if (config_apply && config_capture_index == 4'(bank)) begin
        levels[bank] <= config_capture_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_level <= '0;
    end else if (config_apply && config_capture_index == CTRL_INDEX) begin
      ctrl_level <= config_capture_data;
    end
  end

  assign ctrl_core = {22'd0, ctrl_level};

  // loaded once every word has arrived since the core's reset
  always_ff @(posedge clk) begin
    if (rst) begin
      config_seen <= '0;
      cfg_loaded <= 1'b0;
    end else begin
      if (config_apply && config_capture_index <= CTRL_INDEX) begin
        config_seen[config_capture_index] <= 1'b1;
      end
      cfg_loaded <= &config_seen;
    end
  end

  // event counters

  logic [3:0]  placement_q;
  logic        miss_q;
  logic        fault_q;
  logic        nak_q;
  logic        replay_q;
  logic [2:0]  placement_count;
  logic [31:0] counter [5];

  always_ff @(posedge clk) begin
    if (rst) begin
      placement_q <= '0;
      miss_q <= 1'b0;
      fault_q <= 1'b0;
      nak_q <= 1'b0;
      replay_q <= 1'b0;
    end else begin
      placement_q <= placement_accepted;
      miss_q <= miss_allocated;
      fault_q <= fault_decided;
      nak_q <= nak_sent;
      replay_q <= replayed;
    end
  end

  assign placement_count = 3'(placement_q[0]) + 3'(placement_q[1]) + 3'(placement_q[2]) + 3'(placement_q[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < 5; index++) begin
        counter[index] <= '0;
      end
    end else begin
      counter[0] <= counter[0] + 32'(placement_count);
      counter[1] <= counter[1] + 32'(miss_q);
      counter[2] <= counter[2] + 32'(fault_q);
      counter[3] <= counter[3] + 32'(nak_q);
      counter[4] <= counter[4] + 32'(replay_q);
    end
  end

  // status snapshot, core_clk side

  logic        status_request;
  logic        status_ack_core;
  logic [31:0] status_snapshot [5];

  // After a core reset the next request waits for the configuration reload. Its handshakes
  // take many hclk edges, so by then the AHB side has taken or let go of a request that the reset
  // dropped. The snapshot has no reset for the same reason: it changes only as a request rises.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_ack_core && cfg_loaded) begin
      status_request <= 1'b1;
    end else if (status_request && status_ack_core) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !status_request && !status_ack_core && cfg_loaded) begin
      status_snapshot <= counter;
    end
  end

  // status snapshot, ahb_clk side

  logic status_request_ahb;
  logic status_ack;
  logic status_take;

  odp_sync u_status_request_sync (
    .clk (hclk),
    .d   (status_request),
    .q   (status_request_ahb)
  );

  assign status_take = status_request_ahb & ~status_ack;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      status_ack <= 1'b0;
      counters_valid <= 1'b0;
      for (int index = 0; index < 5; index++) begin
        counters_ahb[index] <= '0;
      end
    end else begin
      status_ack <= status_request_ahb;
      counters_valid <= status_take;
      if (status_take) begin
        counters_ahb <= status_snapshot;
      end
    end
  end

  // acknowledges
  odp_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_core)
  );

  odp_sync u_config_ack_sync (
    .clk (hclk),
    .d   (config_ack),
    .q   (config_ack_ahb)
  );

endmodule

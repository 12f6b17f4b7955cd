// AHB-Lite register slave of the page tracker
//
// Transfers take no wait state. The address phase is captured whenever hready is high, and the
// register is written or read in the data phase. The capture register has no reset, because the
// synchronized reset ends three edges after hresetn rises and the master may start a transfer in
// between.
// Such a transfer waits with hreadyout low and is performed in the first cycle out of reset.
module odp_regs #(
  parameter int NUM_BANKS = 8
) (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        hsel,
  // Byte and halfword writes write the whole word, so hsize and the byte lanes are not read.
  // No register is wider than ten bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  output logic [9:0]  prio [8],
  output logic [31:0] ctrl,
  input  logic [31:0] counters [5],
  input  logic        counters_valid
);

  localparam logic [31:0] BLOCK_ID = 32'h0D70_0100;
  localparam logic [9:0] PRIO_RESET = 10'h255;
  localparam int NAK_COUNTER = 3;

  // word offsets
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'd2;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'd3;
  localparam logic [9:0] WORD_ARB_PRIO = 10'd4;
  localparam logic [9:0] WORD_COUNTERS = 10'd16;

  // address phase
  logic       phase_valid;
  logic       phase_write;
  logic [9:0] phase_word;

  always_ff @(posedge hclk) begin
    if (hready) begin
      phase_valid <= hsel & htrans[1];
      phase_write <= hwrite;
      phase_word <= haddr[11:2];
    end
  end

  // data phase
  logic perform;
  logic write_enable;
  logic read_enable;

  assign perform = phase_valid & ~hrst;
  assign write_enable = perform & phase_write;
  assign read_enable = perform & ~phase_write;
  assign hreadyout = ~(phase_valid & hrst);
  assign hresp = 1'b0;

  // write decode
  logic status_write;
  logic enable_write;

  assign status_write = write_enable & (phase_word == WORD_IRQ_STATUS);
  assign enable_write = write_enable & (phase_word == WORD_IRQ_ENABLE);

  // arbitration levels
  for (genvar bank = 0; bank < 8; bank++) begin : g_prio
    if (bank < NUM_BANKS) begin : g_present
      logic       level_write;
      logic [9:0] level;

      assign level_write = write_enable & (phase_word == WORD_ARB_PRIO + 10'(bank));

      always_ff @(posedge hclk) begin
        if (hrst) begin
          level <= PRIO_RESET;
        end else if (level_write) begin
          level <= hwdata[9:0];
        end
      end

      assign prio[bank] = level;
    end else begin : g_absent
      assign prio[bank] = '0;
    end
  end

  // Bit 1 of CTRL is kept for a later revision, so the base stores no CTRL bit.
  assign ctrl = '0;

  // NAK interrupt
  logic        irq_status;
  logic        irq_enable;
  logic        nak_reference_valid;
  logic [31:0] nak_reference;
  logic [31:0] nak_growth;
  logic        nak_event;

  // A core reset clears the counters, which would look like a change, so only a count that grew
  // (by less than half the range) sets the status. The first snapshot after hrst is only taken
  // as the reference.
  assign nak_growth = counters[NAK_COUNTER] - nak_reference;
  assign nak_event = counters_valid & nak_reference_valid & (nak_growth != '0) & ~nak_growth[31];

  always_ff @(posedge hclk) begin
    if (hrst) begin
      nak_reference_valid <= 1'b0;
      nak_reference <= '0;
    end else if (counters_valid) begin
      nak_reference_valid <= 1'b1;
      nak_reference <= counters[NAK_COUNTER];
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      irq_status <= 1'b0;
    end else if (nak_event) begin
      irq_status <= 1'b1;
    end else if (status_write & hwdata[0]) begin
      irq_status <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      irq_enable <= 1'b0;
    end else if (enable_write) begin
      irq_enable <= hwdata[0];
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_status & irq_enable;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (phase_word)
      WORD_ID: read_value = BLOCK_ID;
      WORD_CTRL: read_value = ctrl;
      WORD_IRQ_STATUS: read_value = {31'd0, irq_status};
      WORD_IRQ_ENABLE: read_value = {31'd0, irq_enable};
      default: read_value = '0;
    endcase
    for (int bank = 0; bank < 8; bank++) begin
      if (phase_word == WORD_ARB_PRIO + 10'(bank)) begin
        read_value = {22'd0, prio[bank]};
      end
    end
    for (int counter = 0; counter < 5; counter++) begin
      if (phase_word == WORD_COUNTERS + 10'(counter)) begin
        read_value = counters[counter];
      end
    end
  end

  assign hrdata = read_enable ? read_value : '0;

endmodule

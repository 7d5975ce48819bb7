// =============================================================================
// scan_shift_tb.sv         Shift through every scan chain of a netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS  = `SCAN_CHAINS;
  localparam int FLUSH   = `SCAN_FLUSH;
  localparam int PATTERN = `SCAN_PATTERN;
  localparam int CYCLES  = 2 * FLUSH + PATTERN;

  localparam int MACRO_PINS  = `SCAN_MACRO_PINS;
  localparam int MACRO_WIDTH = MACRO_PINS > 0 ? MACRO_PINS : 1;

  logic              clk       = 1'b0;
  logic              tck       = 1'b0;
  logic              trst_n    = 1'b1;
  logic              tms       = 1'b1;
  logic              tdi       = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en   = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  // ===========================================================================
  // Macro enables
  // ===========================================================================

  // Every read, write and chip enable of a macro, found in the netlist by
  // its cell, must stay low while scan_en is high
  wire [MACRO_WIDTH-1:0] macro_enable;

  `include "scan_shift_macros.svh"

  // The watch opens once scan_en has settled high. Each rise of the alert
  // counts, so an enable that pulses between the cycle samples is caught, as
  // is one that is already high when the watch opens.
  bit  macro_watch = 1'b0;
  wire macro_alert = macro_watch & scan_en & (|macro_enable);
  int  macro_rises = 0;
  int  macro_active [MACRO_WIDTH] = '{default: 0};
  int  macro_first  [MACRO_WIDTH] = '{default: -1};

  always @(posedge macro_alert) begin
    macro_rises++;
  end

  task automatic sample_macro_enables(input int cycle);
    for (int pin = 0; pin < MACRO_PINS; pin++) begin
      if (scan_en && macro_enable[pin] !== 1'b0) begin
        if (macro_active[pin] == 0) begin
          macro_first[pin] = cycle;
        end
        macro_active[pin]++;
      end
    end
  endtask

  // ===========================================================================
  // Test mode
  // ===========================================================================

  task automatic tap_step(input bit tms_value, input bit tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    #10 tck = 1'b1;
    #10 tck = 1'b0;
  endtask

  // SCAN (0010) goes into the IR from Test-Logic-Reset, least significant
  // bit first, and test_mode loads at the edge that leaves Update-IR
  task automatic enter_test_mode();
`ifdef SCAN_TAP
    #5 trst_n = 1'b0;
    #20 trst_n = 1'b1;
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b1);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
`else
    test_mode = 1'b1;
`endif
    #20;
  endtask

  // ===========================================================================
  // Streams
  // ===========================================================================

  // Each chain gets FLUSH zeros, a one and then its own pseudo-random bits
  bit stream_in  [CHAINS][CYCLES];
  bit stream_out [CHAINS][CYCLES];

  task automatic fill_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h9e37_79b9 ^ (32'(chain) * 32'h0101_0101 + 32'd1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        if (cycle < FLUSH) begin
          stream_in[chain][cycle] = 1'b0;
        end
        else if (cycle == FLUSH) begin
          stream_in[chain][cycle] = 1'b1;
        end
        else begin
          stream_in[chain][cycle] = state[7];
        end
      end
    end
  endtask

  // ===========================================================================
  // Shift
  // ===========================================================================

  // The inputs change and the outputs are read while the clock is low, so a
  // lockup latch at either end of a chain is transparent and adds no cycle.
  // Bit k of the output then equals input bit k - length, inverted when the
  // chain has an odd number of inversions.
  int length [CHAINS];
  bit parity [CHAINS];

  initial begin
    int last;
    int cycle;
    int longest;

    fill_streams();
    enter_test_mode();
`ifdef SCAN_TEST_MODE_PROBE
    $display("test_mode %b", `SCAN_TEST_MODE_PROBE);
`else
    $display("test_mode %b", test_mode);
`endif
    scan_en = 1'b1;
    #5;
    macro_watch = 1'b1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    last = CYCLES;
    cycle = 0;
    while (cycle < last) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_in[chain][cycle];
      end
      #2;
      sample_macro_enables(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_out[chain][cycle] = scan_out[chain];
        if (cycle == FLUSH - 1) begin
          parity[chain] = scan_out[chain];
        end
        else if (cycle >= FLUSH && cycle < 2 * FLUSH && length[chain] < 0 && scan_out[chain] != parity[chain]) begin
          length[chain] = cycle - FLUSH;
        end
      end

      // Stop once every chain has shown its marker and its whole pattern
      if (last == CYCLES && cycle >= FLUSH) begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (length[chain] < 0) begin
            longest = -1;
            break;
          end
          longest = length[chain] > longest ? length[chain] : longest;
        end
        if (longest >= 0) begin
          last = FLUSH + longest + PATTERN;
        end
      end

      #3 clk = 1'b1;
      #5 clk = 1'b0;
      cycle++;
    end
    #2;
    macro_watch = 1'b0;

    // Every output bit from the chain's length on, across flush, marker and
    // pattern, must be its input bit delayed and inverted by the parity
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches = 0;
      int first = -1;
      if (length[chain] < 0) begin
        $display("chain %0d no_marker %0d", chain, FLUSH);
        continue;
      end
      for (int bit_index = length[chain]; bit_index < FLUSH + length[chain] + PATTERN; bit_index++) begin
        if (stream_out[chain][bit_index] != (stream_in[chain][bit_index - length[chain]] ^ parity[chain])) begin
          mismatches++;
          if (first < 0) begin
            first = bit_index - length[chain];
          end
        end
      end
      $display("chain %0d length %0d parity %0d mismatches %0d first %0d",
               chain, length[chain], parity[chain], mismatches, first);
    end
    $display("macro_enables %0d watched %0d cycles rises %0d", MACRO_PINS, cycle, macro_rises);
    for (int pin = 0; pin < MACRO_PINS; pin++) begin
      if (macro_active[pin] != 0) begin
        $display("macro_enable %0d active %0d cycles first %0d", pin, macro_active[pin], macro_first[pin]);
      end
    end
    $display("scan_shift_tb: done after %0d shift cycles", cycle);
    $finish;
  end

endmodule

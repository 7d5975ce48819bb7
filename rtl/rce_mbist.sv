// =============================================================================
// rce_mbist.sv             March C- memory BIST engine
// =============================================================================

module rce_mbist #(
  parameter int ADDRESS_BITS = 7
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    bist_mode,
  input  logic                    start,
  output logic                    bist_read,
  output logic                    bist_write,
  output logic [ADDRESS_BITS-1:0] bist_address,
  output logic                    bist_data,
  output logic                    bist_expect,
  output logic                    bist_clear,
  output logic                    done
);

  // March elements in order
  localparam logic [2:0] W0_UP     = 3'd0;
  localparam logic [2:0] R0W1_UP   = 3'd1;
  localparam logic [2:0] R1W0_UP   = 3'd2;
  localparam logic [2:0] R0W1_DOWN = 3'd3;
  localparam logic [2:0] R1W0_DOWN = 3'd4;
  localparam logic [2:0] R0_UP     = 3'd5;

  localparam logic [ADDRESS_BITS-1:0] TOP_ADDRESS = '1;

  logic                    start_previous;
  logic                    launch;
  logic                    running;
  logic                    draining;
  logic                    settling;
  logic                    settled;
  logic [2:0]              element;
  logic                    second_operation;
  logic                    single_operation;
  logic                    descending;
  logic                    address_end;
  logic                    hold_address;
  logic                    next_running;
  logic                    next_draining;
  logic [2:0]              next_element;
  logic                    next_second;
  logic [ADDRESS_BITS-1:0] next_address;
  logic                    next_write;

  // Start edge
  // The edge is only armed in BIST mode, so a start that arrives through
  // its synchronizer one cycle ahead of bist_mode still launches a run.
  assign launch = bist_mode & start & ~start_previous;

  // Element decode
  assign single_operation = (element == W0_UP) | (element == R0_UP);
  assign descending       = (element == R0W1_DOWN) | (element == R1W0_DOWN);
  assign address_end      = descending ? (bist_address == '0) : (bist_address == TOP_ADDRESS);

  // The down elements start where the element before them ended, so the
  // address is held across those two boundaries and wraps across the others.
  assign hold_address = address_end & ((element == R1W0_UP) | (element == R1W0_DOWN));

  // Sequencer
  always_comb begin
    next_running  = running;
    next_draining = 1'b0;
    next_element  = element;
    next_second   = second_operation;
    next_address  = bist_address;

    if (launch) begin
      next_running = 1'b1;
      next_element = W0_UP;
      next_second  = 1'b0;
      next_address = '0;
    end
    else if (!bist_mode) begin
      next_running = 1'b0;
    end
    else if (running) begin
      if (!single_operation && !second_operation) begin
        next_second = 1'b1;
      end
      else begin
        next_second = 1'b0;

        if (!hold_address) begin
          next_address = descending ? bist_address - 1'b1 : bist_address + 1'b1;
        end

        if (address_end) begin
          next_element = element + 3'd1;
        end

        if (address_end && element == R0_UP) begin
          next_running  = 1'b0;
          next_draining = 1'b1;
        end
      end
    end
  end

  assign next_write = (next_element == W0_UP) | next_second;

  // Control state and strobes
  // bist_clear is held during reset as well, so the wrappers' fail flops,
  // which have no reset of their own, leave reset cleared.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_previous <= 1'b0;
      running        <= 1'b0;
      draining       <= 1'b0;
      settling       <= 1'b0;
      settled        <= 1'b0;
      bist_read      <= 1'b0;
      bist_write     <= 1'b0;
      bist_clear     <= 1'b1;
      done           <= 1'b0;
    end
    else begin
      start_previous <= bist_mode & start;
      running        <= next_running;
      draining       <= next_draining;
      settling       <= draining;
      settled        <= settling;
      bist_read      <= next_running & ~next_write;
      bist_write     <= next_running & next_write;
      bist_clear     <= launch;

      // Done rises one cycle after the last fail flop update, so a TCK-side
      // sample that sees done also sees every fail bit settled. The wrappers'
      // control registers put that update one cycle after the comparator.
      if (launch) begin
        done <= 1'b0;
      end
      else if (settled) begin
        done <= 1'b1;
      end
    end
  end

  // Element, address and backgrounds
  always_ff @(posedge clk) begin
    element          <= next_element;
    second_operation <= next_second;
    bist_address     <= next_address;
    bist_data        <= (next_element == R0W1_UP) | (next_element == R0W1_DOWN);
    bist_expect      <= (next_element == R1W0_UP) | (next_element == R1W0_DOWN);
  end

endmodule

// =============================================================================
// rce_addrgen.sv           Tile walk and line address FIFO
// =============================================================================

module rce_addrgen (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_data,
  output logic         line_valid,
  input  logic         line_ready,
  output logic [40:0]  line_address,
  output logic [2:0]   line_tag,
  output logic         line_fmt,
  output logic         line_op,
  output logic         line_last,
  input  logic         complete,
  output logic [15:0]  completed_count,
  output logic [15:0]  completed_id,
  output logic [3:0]   open_count
);

  // ===========================================================================
  // Descriptor fields
  // ===========================================================================

  logic [40:0] desc_base;
  logic        desc_fmt;
  logic        desc_op;
  logic [24:0] desc_stride0;
  logic [24:0] desc_stride1;
  logic [24:0] desc_stride2;
  logic [15:0] desc_extent0;
  logic [15:0] desc_extent1;
  logic [15:0] desc_extent2;
  logic [15:0] desc_id;

  // Byte bits 6:0 of the base and of every stride are ignored, so the walk
  // runs on 41-bit line addresses and wraps modulo 2^41 lines.
  assign desc_base    = desc_data[47:7];
  assign desc_fmt     = desc_data[48];
  assign desc_op      = desc_data[49];
  assign desc_stride0 = desc_data[95:71];
  assign desc_stride1 = desc_data[127:103];
  assign desc_stride2 = desc_data[159:135];
  assign desc_extent0 = desc_data[175:160];
  assign desc_extent1 = desc_data[191:176];
  assign desc_extent2 = desc_data[207:192];
  assign desc_id      = desc_data[239:224];

  // ===========================================================================
  // Walk, low address bits
  // ===========================================================================

  // The walk steps bits 20:0 of the three addresses each cycle. Bits 40:21
  // follow one cycle later with the registered carry, so no carry chain is
  // longer than 21 bits.
  logic        busy;
  logic [20:0] address_low;
  logic [20:0] row_low;
  logic [20:0] plane_low;
  logic [24:0] stride0;
  logic [24:0] stride1;
  logic [24:0] stride2;
  logic [15:0] extent0;
  logic [15:0] extent1;
  logic [15:0] remain0;
  logic [15:0] remain1;
  logic [15:0] remain2;
  logic        single0;
  logic        single1;
  logic        walk_fmt;
  logic        walk_op;
  logic [2:0]  walk_tag;
  logic [2:0]  issue_tag;
  logic [19:0] base_high;

  logic        end0;
  logic        end1;
  logic        end2;
  logic        walk_last;
  logic [21:0] sum0_low;
  logic [21:0] sum1_low;
  logic [21:0] sum2_low;
  logic [1:0]  step_kind;
  logic        step_carry;
  logic        push;
  logic        accept;
  logic [3:0]  fifo_level;

  localparam logic [1:0] STEP_INNER = 2'd0;
  localparam logic [1:0] STEP_ROW   = 2'd1;
  localparam logic [1:0] STEP_PLANE = 2'd2;
  localparam logic [1:0] STEP_LAST  = 2'd3;

  assign walk_last = end0 & end1 & end2;
  assign sum0_low  = {1'b0, address_low} + {1'b0, stride0[20:0]};
  assign sum1_low  = {1'b0, row_low} + {1'b0, stride1[20:0]};
  assign sum2_low  = {1'b0, plane_low} + {1'b0, stride2[20:0]};

  always_comb begin
    if (~end0) begin
      step_kind  = STEP_INNER;
      step_carry = sum0_low[21];
    end else if (~end1) begin
      step_kind  = STEP_ROW;
      step_carry = sum1_low[21];
    end else if (~end2) begin
      step_kind  = STEP_PLANE;
      step_carry = sum2_low[21];
    end else begin
      step_kind  = STEP_LAST;
      step_carry = 1'b0;
    end
  end

  // One line per cycle while the FIFO and the step register have room
  assign push = busy & ~fifo_level[3];

  // The next descriptor is taken in the cycle that pushes the last line, so
  // back-to-back single-line descriptors still give one line per cycle.
  assign desc_ready = (~busy | (push & walk_last)) & ~open_count[3];
  assign accept     = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (push & walk_last) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      address_low <= desc_base[20:0];
      row_low     <= desc_base[20:0];
      plane_low   <= desc_base[20:0];
      base_high   <= desc_base[40:21];
      stride0     <= desc_stride0;
      stride1     <= desc_stride1;
      stride2     <= desc_stride2;
      extent0     <= desc_extent0;
      extent1     <= desc_extent1;
      remain0     <= desc_extent0;
      remain1     <= desc_extent1;
      remain2     <= desc_extent2;
      walk_fmt    <= desc_fmt;
      walk_op     <= desc_op;
      walk_tag    <= issue_tag;
    end else if (push) begin
      if (step_kind == STEP_INNER) begin
        address_low <= sum0_low[20:0];
        remain0     <= remain0 - 16'd1;
      end else if (step_kind == STEP_ROW) begin
        address_low <= sum1_low[20:0];
        row_low     <= sum1_low[20:0];
        remain0     <= extent0;
        remain1     <= remain1 - 16'd1;
      end else if (step_kind == STEP_PLANE) begin
        address_low <= sum2_low[20:0];
        row_low     <= sum2_low[20:0];
        plane_low   <= sum2_low[20:0];
        remain0     <= extent0;
        remain1     <= extent1;
        remain2     <= remain2 - 16'd1;
      end
    end
  end

  // The end flags are registered a step ahead, so the zero tests of the
  // 16-bit counters stay off the select path of the address registers.
  always_ff @(posedge clk) begin
    if (accept) begin
      single0 <= (desc_extent0 == 16'd0);
      single1 <= (desc_extent1 == 16'd0);
      end0    <= (desc_extent0 == 16'd0);
      end1    <= (desc_extent1 == 16'd0);
      end2    <= (desc_extent2 == 16'd0);
    end else if (push) begin
      if (step_kind == STEP_INNER) begin
        end0 <= (remain0 == 16'd1);
      end else if (step_kind == STEP_ROW) begin
        end0 <= single0;
        end1 <= (remain1 == 16'd1);
      end else if (step_kind == STEP_PLANE) begin
        end0 <= single0;
        end1 <= single1;
        end2 <= (remain2 == 16'd1);
      end
    end
  end

  // ===========================================================================
  // Step register and high address bits
  // ===========================================================================

  logic        step_valid;
  logic [20:0] step_low;
  logic [1:0]  step_kind_q;
  logic        step_carry_q;
  logic        step_last;
  logic [2:0]  step_tag;
  logic        step_fmt;
  logic        step_op;
  logic [19:0] address_high;
  logic [19:0] row_high;
  logic [19:0] plane_high;
  logic [19:0] sum0_high;
  logic [19:0] sum1_high;
  logic [19:0] sum2_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      step_low     <= address_low;
      step_kind_q  <= step_kind;
      step_carry_q <= step_carry;
      step_last    <= walk_last;
      step_tag     <= walk_tag;
      step_fmt     <= walk_fmt;
      step_op      <= walk_op;
    end
  end

  assign sum0_high = address_high + {16'd0, stride0[24:21]} + {19'd0, step_carry_q};
  assign sum1_high = row_high + {16'd0, stride1[24:21]} + {19'd0, step_carry_q};
  assign sum2_high = plane_high + {16'd0, stride2[24:21]} + {19'd0, step_carry_q};

  // An idle walk takes the new base at once. A descriptor taken with the
  // last push gets its base when that last line leaves the step register.
  always_ff @(posedge clk) begin
    if (accept & ~busy) begin
      address_high <= desc_base[40:21];
      row_high     <= desc_base[40:21];
      plane_high   <= desc_base[40:21];
    end else if (step_valid) begin
      if (step_kind_q == STEP_INNER) begin
        address_high <= sum0_high;
      end else if (step_kind_q == STEP_ROW) begin
        address_high <= sum1_high;
        row_high     <= sum1_high;
      end else if (step_kind_q == STEP_PLANE) begin
        address_high <= sum2_high;
        row_high     <= sum2_high;
        plane_high   <= sum2_high;
      end else begin
        address_high <= base_high;
        row_high     <= base_high;
        plane_high   <= base_high;
      end
    end
  end

  // ===========================================================================
  // Line FIFO
  // ===========================================================================

  logic [7:0][46:0] fifo_entry;
  logic [2:0]       fifo_write;
  logic [2:0]       fifo_read;
  logic [3:0]       fifo_count;
  logic             pop;

  assign line_valid = (fifo_count != 4'd0);
  assign pop        = line_valid & line_ready;

  assign {line_address, line_tag, line_fmt, line_op, line_last} = fifo_entry[fifo_read];

  // The level counts the step register too, so a step always finds room
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= 3'd0;
      fifo_read  <= 3'd0;
      fifo_count <= 4'd0;
      fifo_level <= 4'd0;
    end else begin
      fifo_write <= fifo_write + {2'd0, step_valid};
      fifo_read  <= fifo_read + {2'd0, pop};
      fifo_count <= fifo_count + {3'd0, step_valid} - {3'd0, pop};
      fifo_level <= fifo_level + {3'd0, push} - {3'd0, pop};
    end
  end

  // One clock gate per entry
  for (genvar i = 0; i < 8; i++) begin : g_entry

    logic        entry_clk;
    logic [46:0] entry;

    rce_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (step_valid & (fifo_write == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {address_high, step_low, step_tag, step_fmt, step_op, step_last};
    end

    assign fifo_entry[i] = entry;

  end

  // ===========================================================================
  // Open descriptors and completion
  // ===========================================================================

  logic [7:0][15:0] open_id;
  logic [2:0]       done_tag;

  always_ff @(posedge clk) begin
    if (accept) begin
      open_id[issue_tag] <= desc_id;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_tag       <= 3'd0;
      done_tag        <= 3'd0;
      open_count      <= 4'd0;
      completed_count <= 16'd0;
      completed_id    <= 16'd0;
    end else begin
      issue_tag  <= issue_tag + {2'd0, accept};
      done_tag   <= done_tag + {2'd0, complete};
      open_count <= open_count + {3'd0, accept} - {3'd0, complete};
      if (complete) begin
        completed_count <= completed_count + 16'd1;
        completed_id    <= open_id[done_tag];
      end
    end
  end

endmodule

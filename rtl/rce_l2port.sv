// =============================================================================
// rce_l2port.sv            L2 read, fill and writeback channels
// =============================================================================

module rce_l2port (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         reset,
  input  logic         scan_en,

  output logic         l2_rd_valid,
  input  logic         l2_rd_ready,
  output logic [42:0]  l2_rd_addr,
  output logic [5:0]   l2_rd_tag,
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [5:0]   l2_fill_tag,
  input  logic [255:0] l2_fill_data,
  output logic         l2_wb_valid,
  input  logic         l2_wb_ready,
  output logic [42:0]  l2_wb_addr,
  output logic [255:0] l2_wb_data,
  output logic         lnk_retire,
  output logic [2:0]   lnk_retire_tag,

  input  logic         read_push,
  input  logic [5:0]   read_push_tag,
  output logic         read_queue_full,
  output logic [5:0]   read_tag,
  input  logic [40:0]  read_line,
  input  logic         read_wait,

  output logic         hold_valid,
  output logic [5:0]   hold_tag,
  input  logic         fill_accept,

  input  logic         operand_fill,
  input  logic [2:0]   operand_buffer_index,
  output logic [255:0] stored_value,

  input  logic         meta_valid,
  input  logic [2:0]   meta_index,
  input  logic [3:0]   meta_entry,
  input  logic [1:0]   meta_sector,
  input  logic [2:0]   meta_tag,

  input  logic         result_valid,
  input  logic [2:0]   result_index,
  input  logic [255:0] result_data,

  output logic [3:0]   writeback_entry,
  input  logic [40:0]  writeback_line,
  output logic         result_release,
  output logic         writeback_accept,
  output logic [3:0]   writeback_sequence
);

  // The L2 ready inputs are flopped for the control logic, and also hold the
  // output registers of their channel in the same cycle. A valid/ready
  // sender cannot keep both the transfer rate and the rule that valid and
  // data stay until accepted without this.

  // ---------------------------------------------------------------------------
  // Read request queue
  // ---------------------------------------------------------------------------

  logic [5:0] queue_tag [8];
  logic [2:0] queue_read;
  logic [2:0] queue_write;
  logic [3:0] queue_count;
  logic       queue_pop;
  logic       read_load;
  logic       read_send;

  assign read_queue_full = queue_count == 4'd8;
  assign read_tag        = queue_tag[queue_read];
  assign read_load       = !l2_rd_valid || l2_rd_ready;
  assign read_send       = queue_count != 4'd0 && !read_wait;
  assign queue_pop       = read_load && read_send;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      queue_read  <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_read  <= queue_read + 3'(queue_pop);
      queue_write <= queue_write + 3'(read_push);
      queue_count <= queue_count + 4'(read_push) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_push) begin
      queue_tag[queue_write] <= read_push_tag;
    end
  end

  // Read channel output register
  always_ff @(posedge clk_core) begin
    if (rst_core || reset) begin
      l2_rd_valid <= 1'b0;
    end else if (read_load) begin
      l2_rd_valid <= read_send;
    end
  end

  always_ff @(posedge clk_core) begin
    if (queue_pop) begin
      l2_rd_addr <= {read_line, read_tag[1:0]};
      l2_rd_tag  <= read_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill holding register
  // ---------------------------------------------------------------------------

  // The two entries are the input registers of the fill channel. An entry is
  // full from arrival until its slot-0 replay issues, and is read once more
  // in the operand cycle that follows, when it may already be written again.
  logic [1:0]   hold_full;
  logic         hold_oldest;
  logic         hold_select;
  logic         operand_hold;
  logic [5:0]   hold_entry_tag  [2];
  logic [255:0] hold_entry_data [2];
  logic [1:0]   hold_write;
  logic [1:0]   hold_release;
  logic [1:0]   hold_next;

  assign hold_select = hold_full[0];
  assign hold_valid  = hold_full[hold_oldest];
  assign hold_tag    = hold_entry_tag[hold_oldest];

  for (genvar k = 0; k < 2; k++) begin : g_hold
    logic         hold_clock;
    logic [5:0]   stored_tag;
    logic [255:0] stored_data;

    assign hold_write[k]   = l2_fill_valid && l2_fill_ready && hold_select == 1'(k);
    assign hold_release[k] = fill_accept && hold_oldest == 1'(k);

    rce_clock_gate u_hold_gate (
      .clk         (clk_core),
      .enable      (hold_write[k]),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      stored_tag  <= l2_fill_tag;
      stored_data <= l2_fill_data;
    end

    assign hold_entry_tag[k]  = stored_tag;
    assign hold_entry_data[k] = stored_data;
  end

  assign hold_next = hold_write | (hold_full & ~hold_release);

  always_ff @(posedge clk_core) begin
    if (reset) begin
      hold_full   <= 2'b00;
      hold_oldest <= 1'b0;
    end else begin
      hold_full <= hold_next;
      if (hold_full[hold_oldest] && !fill_accept) begin
        hold_oldest <= hold_oldest;
      end else if (hold_full[!hold_oldest]) begin
        hold_oldest <= !hold_oldest;
      end else begin
        hold_oldest <= hold_select;
      end
    end
  end

  // Ready from the next occupancy
  always_ff @(posedge clk_core) begin
    if (rst_core || reset) begin
      l2_fill_ready <= 1'b0;
    end else begin
      l2_fill_ready <= !(&hold_next);
    end
  end

  always_ff @(posedge clk_core) begin
    operand_hold <= hold_oldest;
  end

  // ---------------------------------------------------------------------------
  // Result buffer
  // ---------------------------------------------------------------------------

  logic [255:0] buffer_data   [8];
  logic [3:0]   buffer_entry  [8];
  logic [1:0]   buffer_sector [8];
  logic [2:0]   buffer_tag    [8];
  logic [7:0]   buffer_written;
  logic [2:0]   send_pointer;
  logic [3:0]   accept_sequence;
  logic         send_written;
  logic         send_bypass;
  logic         send_valid;
  logic         writeback_load;
  logic         writeback_take;
  logic [2:0]   writeback_tag;
  logic         output_clock;

  for (genvar k = 0; k < 8; k++) begin : g_buffer
    logic         data_clock;
    logic         meta_clock;
    logic [255:0] stored_data;
    logic [3:0]   stored_entry;
    logic [1:0]   stored_sector;
    logic [2:0]   stored_tag;

    rce_clock_gate u_data_gate (
      .clk         (clk_core),
      .enable      (result_valid && result_index == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    rce_clock_gate u_meta_gate (
      .clk         (clk_core),
      .enable      (meta_valid && meta_index == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (meta_clock)
    );

    always_ff @(posedge data_clock) begin
      stored_data <= result_data;
    end

    always_ff @(posedge meta_clock) begin
      stored_entry  <= meta_entry;
      stored_sector <= meta_sector;
      stored_tag    <= meta_tag;
    end

    assign buffer_data[k]   = stored_data;
    assign buffer_entry[k]  = stored_entry;
    assign buffer_sector[k] = stored_sector;
    assign buffer_tag[k]    = stored_tag;
  end

  // Operand source for updates that do not take the forwarded result
  assign stored_value = operand_fill ? hold_entry_data[operand_hold] : buffer_data[operand_buffer_index];

  // Writeback in allocation order
  // A result may go to the output register in the cycle it is written. The
  // entry is free as soon as it has moved there, and stays readable until
  // the next result overwrites it.
  assign send_written    = buffer_written[send_pointer];
  assign send_bypass     = result_valid && result_index == send_pointer;
  assign send_valid      = send_written || send_bypass;
  assign writeback_load  = !l2_wb_valid || l2_wb_ready;
  assign writeback_take  = writeback_load && send_valid;
  assign writeback_entry = buffer_entry[send_pointer];
  assign result_release  = writeback_take;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      buffer_written <= 8'd0;
      send_pointer   <= 3'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (writeback_take && send_pointer == 3'(k)) begin
          buffer_written[k] <= 1'b0;
        end else if (result_valid && result_index == 3'(k)) begin
          buffer_written[k] <= 1'b1;
        end
      end
      send_pointer <= send_pointer + 3'(writeback_take);
    end
  end

  // Writeback channel output register
  always_ff @(posedge clk_core) begin
    if (rst_core || reset) begin
      l2_wb_valid <= 1'b0;
    end else if (writeback_load) begin
      l2_wb_valid <= send_valid;
    end
  end

  rce_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (writeback_take),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    l2_wb_addr    <= {writeback_line, buffer_sector[send_pointer]};
    l2_wb_data    <= send_written ? buffer_data[send_pointer] : result_data;
    writeback_tag <= buffer_tag[send_pointer];
  end

  // Retire on acceptance
  always_ff @(posedge clk_core) begin
    if (rst_core || reset) begin
      lnk_retire <= 1'b0;
    end else begin
      lnk_retire <= l2_wb_valid && l2_wb_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    lnk_retire_tag <= writeback_tag;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      accept_sequence <= 4'd0;
    end else begin
      accept_sequence <= accept_sequence + 4'(lnk_retire);
    end
  end

  assign writeback_accept   = lnk_retire;
  assign writeback_sequence = accept_sequence;

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  // Checked only after a reset of eight cycles or more. A simulation may
  // start from any state, and random synchronizer flops at the top can give
  // a shorter reset pulse, after which the link still carries random state.
  bit [3:0] reset_run    = 4'd0;
  bit       checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    reset_run <= reset ? reset_run + 4'(!reset_run[3]) : 4'd0;
    if (reset_run[3]) checks_armed <= 1'b1;
  end

  // A result entry is never written while its previous result waits to be sent
  always_ff @(posedge clk_core) begin
    if (checks_armed && !reset && result_valid) begin
      assert (!buffer_written[result_index]);
    end
  end

  // A fill is never written into a full holding entry
  always_ff @(posedge clk_core) begin
    if (checks_armed && !reset && l2_fill_valid && l2_fill_ready) begin
      assert (!hold_full[hold_select]);
    end
  end

endmodule

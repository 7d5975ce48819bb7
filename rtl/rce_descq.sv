// =============================================================================
// rce_descq.sv             Descriptor queue and core-side handshakes
// =============================================================================

module rce_descq (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         desc_req,
  input  logic [255:0] desc_words,
  output logic         desc_ack,
  input  logic         snap_req,
  output logic         snap_ack,
  output logic [63:0]  snap_data,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [255:0] desc_data,
  input  logic [15:0]  completed_count,
  input  logic [15:0]  completed_id,
  input  logic [3:0]   open_count,
  input  logic         noc_last_error,
  input  logic         bist_mode,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  // ===========================================================================
  // Synchronizers
  // ===========================================================================

  logic desc_req_sync;
  logic snap_req_sync;

  rce_sync #(.WIDTH(1)) u_sync_desc_req (
    .clk (clk),
    .d   (desc_req),
    .q   (desc_req_sync)
  );

  rce_sync #(.WIDTH(1)) u_sync_snap_req (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  // ===========================================================================
  // Queue control
  // ===========================================================================

  logic [6:0]  write_pointer;
  logic [6:0]  fetch_pointer;
  logic [6:0]  occupancy;
  logic [15:0] pushed;
  logic        head_valid;
  logic        read_pending;
  logic        push;
  logic        pop;
  logic        unread;
  logic        prefetch;

  // Occupancy counts every descriptor not yet popped, including the head
  // register and a read in flight, so 64 (bit 6) means full.
  assign push     = ~rst & desc_req_sync & ~desc_ack & ~occupancy[6];
  assign pop      = head_valid & desc_ready;
  assign unread   = (write_pointer != fetch_pointer);

  // The head slot is free next cycle if it is empty or popped now. A push
  // takes the single port, so the prefetch retries in a later cycle.
  assign prefetch = ~rst & ~push & unread & ~read_pending & (~head_valid | pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      occupancy     <= '0;
      pushed        <= '0;
      head_valid    <= 1'b0;
      read_pending  <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 7'd1;
        pushed        <= pushed + 16'd1;
      end
      if (prefetch) begin
        fetch_pointer <= fetch_pointer + 7'd1;
      end
      if (push && !pop) begin
        occupancy <= occupancy + 7'd1;
      end else if (pop && !push) begin
        occupancy <= occupancy - 7'd1;
      end
      read_pending <= prefetch;
      if (read_pending) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Descriptor handshake
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ack <= 1'b0;
    end else if (push) begin
      desc_ack <= 1'b1;
    end else if (!desc_req_sync) begin
      desc_ack <= 1'b0;
    end
  end

  // ===========================================================================
  // Queue memory
  // ===========================================================================

  logic         queue_enable;
  logic [5:0]   queue_address;
  logic [255:0] queue_read_data;

  assign queue_enable  = push | prefetch;
  assign queue_address = push ? write_pointer[5:0] : fetch_pointer[5:0];

  // Descriptor words come straight from the register clock domain. They are
  // held stable while the synchronized request is high, which is the only
  // time a push writes them.
  rce_sram_1rw_64x256 u_queue (
    .clk          (clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .enable       (queue_enable),
    .write_enable (push),
    .address      (queue_address),
    .write_data   (desc_words),
    .read_data    (queue_read_data),
    .bist_mode    (bist_mode),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // ===========================================================================
  // Head register
  // ===========================================================================

  logic         head_clk;
  logic [255:0] head_data;

  rce_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= queue_read_data;
  end

  assign desc_valid = head_valid;
  assign desc_data  = head_data;

  // ===========================================================================
  // Snapshot
  // ===========================================================================

  logic        snap_capture;
  logic        snap_clk;
  logic [15:0] snap_pushed;
  logic [15:0] snap_completed_count;
  logic [15:0] snap_completed_id;
  logic [6:0]  snap_occupancy;
  logic [3:0]  snap_open_count;
  logic        snap_noc_error;

  // No capture during reset, to keep the data stable for an acknowledge
  // that the register side may still see from before the reset
  assign snap_capture = ~rst & snap_req_sync & ~snap_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_ack <= 1'b0;
    end else if (snap_capture) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_sync) begin
      snap_ack <= 1'b0;
    end
  end

  rce_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_capture),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_pushed          <= pushed;
    snap_completed_count <= completed_count;
    snap_completed_id    <= completed_id;
    snap_occupancy       <= occupancy;
    snap_open_count      <= open_count;
    snap_noc_error       <= noc_last_error;
  end

  // Lanes of PUSHED, COMPLETED and LEVEL as read, error flag in bit 63
  assign snap_data = {snap_noc_error, 3'd0, snap_open_count, 1'b0, snap_occupancy, snap_completed_id, snap_completed_count, snap_pushed};

endmodule

// =============================================================================
// rce_regport.sv           Register port and descriptor assembly
// =============================================================================

module rce_regport (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         rst_core_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         desc_req,
  output logic [255:0] desc_words,
  input  logic         desc_ack,
  output logic         snap_req,
  input  logic         snap_ack,
  input  logic [63:0]  snap_data
);

  // ===========================================================================
  // Register map and constants
  // ===========================================================================

  localparam logic [3:0]  ADDR_DESC7     = 4'h7;
  localparam logic [3:0]  ADDR_STATUS    = 4'h8;
  localparam logic [3:0]  ADDR_PUSHED    = 4'h9;
  localparam logic [3:0]  ADDR_COMPLETED = 4'hA;
  localparam logic [3:0]  ADDR_LEVEL     = 4'hB;
  localparam logic [3:0]  ADDR_INFO      = 4'hC;

  // "RC", version 1, four slices, eight lanes
  localparam logic [31:0] INFO_VALUE     = 32'h5243_1408;

  // Cycles of synchronized acknowledge at 0 before the first request
  localparam logic [1:0]  SETTLE_CYCLES  = 2'd2;

  // ===========================================================================
  // Synchronizers
  // ===========================================================================

  logic core_reset_n_sync;
  logic desc_ack_sync;
  logic snap_ack_sync;
  logic core_in_reset;

  rce_sync #(.WIDTH(1)) u_sync_core_reset (
    .clk (clk),
    .d   (rst_core_n),
    .q   (core_reset_n_sync)
  );

  rce_sync #(.WIDTH(1)) u_sync_desc_ack (
    .clk (clk),
    .d   (desc_ack),
    .q   (desc_ack_sync)
  );

  rce_sync #(.WIDTH(1)) u_sync_snap_ack (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  assign core_in_reset = ~core_reset_n_sync;

  // ===========================================================================
  // Transfer decode
  // ===========================================================================

  logic         desc_busy;
  logic         snap_busy;
  logic         accept;
  logic         write_access;
  logic         desc_write;
  logic         push_write;
  logic         status_clear;
  logic         core_address;
  logic         snapshot_read;
  logic         immediate;

  assign accept        = ~rst & reg_req & ~reg_ack & ~desc_busy & ~snap_busy;
  assign write_access  = accept & reg_we;
  assign desc_write    = write_access & ~reg_addr[3];
  assign push_write    = write_access & (reg_addr == ADDR_DESC7);
  assign status_clear  = write_access & (reg_addr == ADDR_STATUS) & reg_wdata[1];

  // STATUS needs a snapshot only while the core runs, because its core bit is
  // cleared by the core reset. It answers at once during a core reset.
  assign core_address  = (reg_addr == ADDR_PUSHED) | (reg_addr == ADDR_COMPLETED) | (reg_addr == ADDR_LEVEL);
  assign snapshot_read = accept & ~reg_we & (core_address | ((reg_addr == ADDR_STATUS) & ~core_in_reset));
  assign immediate     = accept & ~push_write & ~snapshot_read;

  // ===========================================================================
  // Descriptor words
  // ===========================================================================

  logic [7:0][31:0] desc_word;

  always_ff @(posedge clk) begin
    if (desc_write) begin
      desc_word[reg_addr[2:0]] <= reg_wdata;
    end
  end

  assign desc_words = desc_word;

  // ===========================================================================
  // Handshake settling after reset
  // ===========================================================================

  logic [1:0] settle_count;
  logic       settled;

  assign settled = (settle_count == SETTLE_CYCLES);

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (!settled) begin
      if (desc_ack_sync || snap_ack_sync) begin
        settle_count <= '0;
      end else begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

  // ===========================================================================
  // Four-phase handshakes to the core
  // ===========================================================================

  logic handshake_open;
  logic desc_raise;
  logic desc_done;
  logic snap_raise;
  logic snap_done;

  // A request rises only after the previous acknowledge has fallen, and is
  // finished only by an acknowledge seen outside a core reset.
  assign handshake_open = settled & ~core_in_reset;
  assign desc_raise     = desc_busy & ~desc_req & ~desc_ack_sync & handshake_open;
  assign desc_done      = desc_req & desc_ack_sync & ~core_in_reset;
  assign snap_raise     = snap_busy & ~snap_req & ~snap_ack_sync & handshake_open;
  assign snap_done      = snap_req & snap_ack_sync & ~core_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_busy <= 1'b0;
      desc_req  <= 1'b0;
    end else if (push_write) begin
      desc_busy <= 1'b1;
    end else if (desc_raise) begin
      desc_req  <= 1'b1;
    end else if (desc_done) begin
      desc_busy <= 1'b0;
      desc_req  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_busy <= 1'b0;
      snap_req  <= 1'b0;
    end else if (snapshot_read) begin
      snap_busy <= 1'b1;
    end else if (snap_raise) begin
      snap_req  <= 1'b1;
    end else if (snap_done) begin
      snap_busy <= 1'b0;
      snap_req  <= 1'b0;
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================

  logic core_reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_reset_seen <= 1'b0;
    end else if (core_in_reset) begin
      core_reset_seen <= 1'b1;
    end else if (status_clear) begin
      core_reset_seen <= 1'b0;
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic [31:0] read_value;
  logic [31:0] desc_value;
  logic [31:0] status_value;
  logic [31:0] pushed_value;
  logic [31:0] completed_value;
  logic [31:0] level_value;
  logic        desc_address;
  logic        snap_noc_error;

  // Core bit is taken from the snapshot, and is 0 while the core is in reset
  assign snap_noc_error  = snap_data[63] & ~core_in_reset;

  assign desc_address    = ~reg_addr[3];
  assign desc_value      = desc_word[reg_addr[2:0]];
  assign status_value    = {29'd0, snap_noc_error, core_reset_seen, core_in_reset};
  assign pushed_value    = {16'd0, snap_data[15:0]};
  assign completed_value = snap_data[47:16];
  assign level_value     = {17'd0, snap_data[62:48]};

  always_comb begin
    case (reg_addr)
      ADDR_STATUS:    read_value = status_value;
      ADDR_PUSHED:    read_value = pushed_value;
      ADDR_COMPLETED: read_value = completed_value;
      ADDR_LEVEL:     read_value = level_value;
      ADDR_INFO:      read_value = INFO_VALUE;
      default:        read_value = desc_address ? desc_value : 32'd0;
    endcase
  end

  // ===========================================================================
  // Acknowledge
  // ===========================================================================

  logic respond;
  logic ack_flop;

  assign respond = immediate | desc_done | snap_done;

  // Cleared by the early reset, so that no acknowledge is seen in the first
  // cycle of a reset
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      ack_flop <= 1'b0;
    end else begin
      ack_flop <= respond;
    end
  end

  assign reg_ack = ack_flop;

  always_ff @(posedge clk) begin
    if (respond) begin
      reg_rdata <= reg_we ? 32'd0 : read_value;
    end
  end

endmodule
